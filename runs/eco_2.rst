ECO 2 on release 1.1
====================

Run ``eco-2`` makes the L2 link's valids fall with ``rst_n`` and stay low until the core has
left reset, makes STATUS read busy until a job's end and done from then on after a register
reset, and gives ID 0x504C5303, as a functional ECO on the routed 1.1 top of ``eco-1`` (plan
and reasons: *BICHIR-PLS specification*, section "ECO 2: L2 reset entry and STATUS"). The
released RTL, testbench, model and constraints stay as they are. The change is five patches
in ``eco/`` (RTL, model, testbench, constraints, and the design file ``design_eco2.json``),
applied after ECO 1's by ``make eco2-src`` to a copy under ``build/eco2/src``, and the layout
stage ``flow/top_eco.tcl`` that ECO 1 uses too, which sources the netlist change
``eco/eco2_netlist.tcl`` on the 1.1 database. Both netlist scripts take their procedures from
``eco/eco_procs.tcl``. The partition is the released ``part-route-3`` layout.

The figures below come from one whole ``make signoff`` from a fresh clone of commit
``44c43db``, with ``build/`` linked to an empty folder. It rebuilt both 1.0 levels, the 1.1
top and the 1.2 top, found the 1.0 and 1.1 databases equal to the digests of their releases
(``make release-digests``), ran every check of the project on every release, the whole
sign-off of ``pls_part`` and of the 1.2 top (``signoff/pls_top_eco2.toml``), and the hand-off
views, and ended with exit status 0 after 34 min 10 s on 8 threads. ``make
signoff-releases`` then ran the whole sign-off of the 1.0 and 1.1 tops on the same build.

::

   git clone <working checkout> <project folder>/<run checkout>
   cd <project folder>/<run checkout>
   ln -sfn <empty build folder> build
   make signoff

The clone stood beside the working checkout, so the lock check had the locked copy to
compare with, and passed. The run was started without ``RUN=top-route-3``, so the head
comments of the 1.0 top's rebuilt views name the run "unnamed"; the 1.2 views name
``eco-2``, and the LEF comparison leaves the head out.

.. image:: ../doc/images/pls_top_eco2_cells.png
   :width: 400
   :alt: the cells of ECO 2 marked in a 70 x 132 um window of the top's west side

The new cells (marked) lie on the west side of the top: the buffer at the ``rst_n`` pin at
the top left, the ``NOR2`` of the reset registers in the middle, the gates of STATUS and
``done_held`` beside the register interface, and the gates and port buffers of the valids
at the pins on the south edge.

What was added
--------------

.. list-table:: Cells of ECO 2
   :header-rows: 1

   * - group
     - cells
   * - A: ``NOR2x2`` of ``stage2`` and ``late``
     - 1
   * - B: ``BUFx12f`` at ``rst_n``; per valid an ``AND3x1`` and a ``BUFx6f`` at the pin
     - 7
   * - C: STATUS busy, ``NAND2x1`` and ``AND2x2``
     - 2
   * - E: ``done_held``, ``INVx1`` and ``OA21x2``
     - 2
   * - D: ID, ``AO21x1``
     - 1
   * - all
     - 13

No flop was added and no hold cell needed. 14 1.1 nets changed pins: the ``QN`` nets of
``u_core_reset.stage2``, ``core_rst_late_n``, ``busy_held``, ``done_held``, ``done_flag`` and
``u_tile.job_done``, ``rst_n``, the three valid ports, the decode nets ``net58005`` and
``_13189_``, and ``s_axil_rdata[0]``'s input ``eco1_net_read_data0``. Setup on the new path
from ``rst_n`` was met by giving the seven new cells on it their SLVT twins; no 1.1 cell was
resized. The stage found 258 ends in the change's fan-out (the D pins of the register file
that read ``busy``, ``done_held`` and ``s_axil_rdata[0]``, and the three valid ports) and
lists them with their slack at global route, after padding, after routing and at the end
(``reports/eco2_ends_*.tsv``), and the cells, nets and swaps in ``eco2_cells.txt``,
``eco2_nets.txt`` and ``eco2_swapped.txt``. The stage takes about 13 s on 8 threads.

The new path's worst report at SS in ``func`` (sign-off, ``timing/func/SS/setup.rpt``):

::

   Startpoint: rst_n (input port)
   Endpoint: m_axi_arvalid (output port clocked by clk)
   Path Group: path delay
        0.0219    0.0219 ^ rst_n (in)
        0.0238    0.0458 ^ eco2_reset_buffer/Y (BUFx12f_ASAP7_75t_SL)
        0.0459    0.0917 ^ eco2_arvalid_gate/Y (AND3x1_ASAP7_75t_SL)
        0.0242    0.1159 ^ eco2_arvalid_port/Y (BUFx6f_ASAP7_75t_SL)
        0.0017    0.1176 ^ m_axi_arvalid (out)
        0.6150    0.6150   max_delay
       -0.4700    0.1450   output external delay
                  0.0274   slack (MET)

Of the 145 ps, the gate takes the most because it sits at the far end of the 125 um from the
``rst_n`` pin. The ``clk`` group's worst path is the 1.1 one, ``row_pitch[0]`` to
``next_row[33]``, at +40.1 ps.

Results against eco-1
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-1`` (1.1)
     - ``eco-2`` (1.2)
   * - sign-off setup, SS
     - +40.1 ps
     - +27.4 ps (``rst_n`` to the valids); ``clk`` group +40.1 ps
   * - sign-off hold, FF
     - +12.3 ps
     - +12.3 ps
   * - flat setup, SS (every mode)
     - +33.41 ps
     - +27.77 ps (``rst_n`` to the valids); ``clk`` +33.41 ps
   * - flat hold, FF (every mode)
     - +11.82 ps
     - +11.82 ps
   * - ``clk_lite`` paths, flat: setup SS, hold FF
     - +268.00 ps, +17.77 ps
     - +218.14 ps, +17.77 ps
   * - ``axil_clk`` paths, flat: setup SS, hold FF
     - +657.20 ps, +19.70 ps
     - +655.98 ps, +19.69 ps
   * - clock balance, partitions from the top's mean, SS / FF
     - +1.7 to +9.1 / -0.5 to +8.3 ps
     - +1.7 to +9.1 / -0.5 to +8.3 ps
   * - hold buffers at the top
     - 2,531 in 1,116 chains
     - 2,531 in 1,116 chains
   * - DRC violations, router and deck
     - 0, 0
     - 0, 0
   * - static IR drop (estimate)
     - 1.16%
     - 1.16% (8.1 mV)
   * - power, TT, workload (estimate)
     - 159.2 mW
     - 159.2 mW
   * - synthesized cells (buffers and ties aside)
     - 27,935 (27,829)
     - 28,039 (27,933)
   * - placed cells, SLVT share
     - 38,060, 8.5%
     - 38,073, 8.5%
   * - cell area
     - 5,992 um2
     - 5,993 um2
   * - clock skew, port skew (SS)
     - 221.4 ps, 13.0 ps
     - 221.4 ps, 13.1 ps

``clk_lite`` setup fell by 50 ps because ``done_flag`` now reaches ``done_held`` at the next
middle edge, one ``clk`` period after the ``clk_lite`` edge that sets it; the path has
+218.14 ps. The resynthesized patched RTL has 104 cells more than the 1.1 netlist
(``synth-eco2``); the ECO adds 13 beside the 1.1 logic.

Sign-off
--------

::

   SIGNOFF PASS pls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_eco2: 31 passed; not applicable: antenna, faults, record

.. list-table:: Frozen table and goals of ``signoff/pls_top_eco2.toml``
   :header-rows: 1

   * - item or figure
     - plan
     - result
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes each
   * - ``cells_added``
     - 13, at most 14
     - 13
   * - ``cells_moved``, ``cells_removed``
     - 0
     - 0, 0
   * - ``cells_resized``
     - at most 3
     - 0
   * - ``nets_rerouted``
     - 30 derived, at most 40
     - 29

The frozen table keeps the placement of every 1.1 cell and the whole clock tree with no
exception, since ECO 2 adds no flop. Equivalence (``equiv``) and the RTL proof (``rtl``)
passed with 8,849 registers matched, ``crossings`` with ``rst_n`` still listed as a reset
into its synchronizer, ``electrical`` with a buffer at every port, and ``mutants`` with 30 of
30 drawn and 18 of 20 in control logic caught (the survivors are the two of the partition
that survive in every release). Coverage is 99.9% of lines and 99.5% of branches.

The bench run on 1.1 and on 1.2
-------------------------------

``make reset-entry-1.1`` in the same run (the 1.0 target gives the same lines):

::

   reset-entry-1.1: listed miss reproduced, BENCH FAIL cycle 3594: STATUS 0x00000000 taken at edge 3592, neither busy nor done, in a store after a register reset

and the first lines of its log:

::

   BENCH FAIL cycle 3594: STATUS 0x00000000 taken at edge 3592, neither busy nor done, in a store after a register reset
   BENCH FAIL cycle 6978: STATUS 0x00000000 taken at edge 6976, neither busy nor done, after a register reset that outlasted a store
   BENCH FAIL cycle 7023: rst_n low at edge 1 of its pulse with m_axi_arvalid 1 m_axi_awvalid 0 m_axi_wvalid 0
   BENCH FAIL cycle 7023: AR taken at edge 1 after rst_n fell, with rst_n low, before the core has left reset
   BENCH FAIL cycle 7030: the core has left reset, and the L2 holds 1 read bursts, 0 write bursts, 0 write beats and 0 B responses that the core forgot
   BENCH FAIL cycle 7036: R beat with rlast 0 and no read burst open on the link
   %Error: build/eco1/src/rtl/pls_tile_queue.sv:80: Assertion failed in pls_tb.dut.u_tile.u_loadq.no_overflow

On 1.2 (``make eco2-bench`` in the same run) all 13 runs passed in 8.3 s, ``test=reset_entry``
among them with 54 core resets and 130,537 cycles; the sign-off bench of ``pls_top_eco2``
passed its 12 runs on the RTL, and ``gatesim`` passed them on the synthesized and the final
netlists. The four-state runs of ``test=order``, ``test=pitch_hold`` and ``test=reset_entry``
passed, and all 10 hand-made mutants of the changed lines were caught.

What failed on the way
----------------------

Each of these was found in the working build before the whole run, and each fix went into the
committed scripts.

- The first netlist placed every new cell at the mean of its pins. The valids' gates landed
  about 35 um from their pins and the path from ``rst_n`` crossed 190 um of wire through four
  cells: -113 ps at global route and -24 ps after routing. The gates and port buffers now
  stand at their pins, with a buffer at the ``rst_n`` pin.
- A form with the ``AND3`` driving each port directly met timing (+21 ps) but failed
  sign-off's ``electrical`` item ``port_buffers`` ("3 ports meet logic with no buffer or pad
  between"), so each valid got its own port buffer. A repeater halfway down the ``rst_n``
  wire instead of at the pin was 6 ps slower.
- The first STATUS change moved every functional load of ``busy_held``'s ``QN``, which
  included the flop's own hold multiplexer; ``equiv`` failed on ``u_lite_cross.busy_held``.
  The script now names the two pins that compute ``busy``.
- The review found that a job ending while the register interface is in reset lost its
  one-cycle ``done_held``, so every read after the reset showed neither busy nor done (row
  E24). ``done_held`` now holds until ``done_flag`` takes it, and the bench holds a register
  reset past a store's end.
- The first gate also took the first distribution register, which adds nothing for any pulse
  that the synchronizer sees at two edges; it was left out. With pulses of 4 to 7 cycles only,
  mutants without ``stage2`` or without ``late`` survived, so the run also pulses for 2 and 3
  cycles, which stand for longer pulses that lose an edge in the synchronizer.
- The first form of the held-reset STATUS check failed at every one of 40 reads on 1.1, and the
  bench's error limit then ended the run before the core resets; it now stops at the first such
  read, so the listed miss shows both faults.

Not checked: metastability itself, an L2 that holds its readies high during reset, both resets
pulsed together after power-up, a core reset during a job that outlived a register reset, and
a core reset at a tile start (review rows E18, E19, E22, E25, E26).

Release 1.2
-----------

``make release`` ran on the build of the whole run, from the same checkout moved to commit
``0147882``, which adds the run's rows to ``runs/signoff.csv`` and changes nothing else that
the build reads but ``tools/README.rst``. It ended with exit status 0 after 35 min 5 s, with
the lock and the recorded figures compared for every configuration:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pls_top_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco2: 32 passed; not applicable: antenna, faults

CI (``.ci/run`` with an empty ``HOME``) from a fresh clone of ``4d5995d``, which holds every
script of this record: 29 steps passed in 20 min 5 s, the 1.2 source checks, four-state runs,
smoke bench and mutants and the listed misses of ``test=reset_entry`` on 1.0 and 1.1 among
them.
