ECO 3 on release 1.2
====================

Run ``eco-3`` gates the shader port's ready and response valid with ``rst_n`` and the
synchronized core reset, gates the register link's readies and valids with ``axil_rst_n`` and
its synchronized reset, holds STATUS.error with done across a register reset, and gives ID
0x504C5304, as a functional ECO on the routed 1.2 top of ``eco-2`` (plan and reasons:
*BICHIR-PLS specification*, section "ECO 3: shader port and register link reset entry"). The
released RTL, model and constraints stay as they are; the released bench gained the run
``test=reset_ports`` before the change. The change is five patches in ``eco/`` (RTL, model,
testbench, constraints, and the design file ``design_eco3.json``), applied after those of
ECO 1 and ECO 2 by ``make eco3-src`` to a copy under ``build/eco3/src``, and the shared layout
stage ``flow/top_eco.tcl``, which sources the netlist change ``eco/eco3_netlist.tcl`` on the
1.2 database. The partition is the released ``part-route-3`` layout.

The figures below come from one whole ``make signoff RUN=top-route-3`` from a fresh clone of
commit ``0b8ba6f``, with ``build/`` linked to an empty folder. It rebuilt both 1.0 levels and
the 1.1, 1.2 and 1.3 tops, found the 1.0, 1.1 and 1.2 databases equal to the digests of their
releases (``make release-digests``; the 1.2 digests were taken from a rebuild whose
``final.def`` equals the one that release 1.2's sign-off read), ran the source checks of
releases 1.0 to 1.2 and every check of the project on every release, the whole sign-off of
``pls_part`` and of the 1.3 top (``signoff/pls_top_eco3.toml``), and the hand-off views, and
ended with exit status 0 after 63 min 20 s on 8 threads. The clone stood beside the working
checkout, so the lock check had the locked copy to compare with. The reset paths' table
(``make eco3-reset-paths``, added after the run) and the pictures were made from a build of
the same commit in the working folder, whose 1.3 ``final.def`` has the same digest as the
run's.

::

   git clone <working checkout> <project folder>/<run checkout>
   cd <project folder>/<run checkout>
   ln -sfn <empty build folder> build
   make signoff RUN=top-route-3

.. image:: ../doc/images/pls_top_eco3_cells.png
   :width: 400
   :alt: the cells of ECO 3 marked in a 70 x 140 um window of the top's west side

The new cells (marked) lie on the west side of the top: the gates and port buffers of
``sh_req_ready`` and ``sh_rsp_valid`` beside their pins at the top left, next to ECO 2's
buffer at ``rst_n``; the ``NOR2`` of the core reset registers in the middle, between the
two reset registers and the pins; the ``error_held`` gate and the ``NOR2`` of the register
reset beside the register interface; and the buffer at ``axil_rst_n``, the register link's
gates and drivers and the ID gate at the pins on the south edge.

What was added
--------------

.. list-table:: Cells of ECO 3
   :header-rows: 1

   * - group
     - cells
   * - A: shader port, a ``NOR2x2`` of ``stage2`` and ``late``; per port an ``AND3x1`` and a
       ``BUFx6f`` at the pin
     - 5
   * - B: register link, a ``NOR2x1`` of ``stage2`` and ``test_mode``, a ``BUFx12f`` at
       ``axil_rst_n``; per port an ``AND2x2``, a ``NAND2x1p5`` and an ``INVx4`` at the pin
     - 17
   * - C: ``error_held``, an ``OA21x2``
     - 1
   * - D: ID, an ``AO21x1`` for bit 2
     - 1
   * - all added
     - 24
   * - removed: the ID set gates of bit 1 (ECO 1) and bit 0 (ECO 2)
     - 2

No flop was added and no hold cell needed. 21 1.2 nets changed pins: the ``QN`` nets of the
two core reset registers, of ``u_lite_reset.stage2``, ``error_held`` and
``u_tile.u_axi.error``, ECO 2's ``rst_n`` buffer net and ``done_flag`` inverter net, the
seven gated port nets, ``axil_rst_n`` and ``test_mode``, the read strobe ``net58005`` and
decode ``_13189_``, and the D nets of ``s_axil_rdata`` bits 0 to 2. The stage gave the eleven
new cells on the path from ``axil_rst_n`` their SLVT twins; no 1.2 cell was resized. It lists
16 ends with their slack at global route, after padding, after routing and at the end
(``reports/eco3_ends_*.tsv``), and the cells, nets and swaps in ``eco3_cells.txt``,
``eco3_nets.txt`` and ``eco3_swapped.txt``. The stage takes about 15 s on 8 threads.

The new paths' worst report at SS in ``func`` (sign-off, ``timing/func/SS/setup.rpt``), the
worst path of the design:

::

   Startpoint: axil_rst_n (input port)
   Endpoint: s_axil_awready (output port clocked by axil_clk)
   Path Group: path delay
        0.0124    0.0124 v axil_rst_n (in)
        0.0218    0.0342 v eco3_lite_reset_buffer/Y (BUFx12f_ASAP7_75t_SL)
        0.0180    0.0522 ^ eco3_awready_gate/Y (NAND2x1p5_ASAP7_75t_SL)
        0.0160    0.0682 v eco3_awready_port/Y (INVx4_ASAP7_75t_SL)
        0.0017    0.0699 v s_axil_awready (out)
        0.9430    0.9430   max_delay
       -0.8500    0.0930   output external delay
                  0.0231   slack (MET)

The paths from both pins to every gated port (``reports/reset_paths.txt``, the flow's timing
on the final SPEF):

.. list-table::
   :header-rows: 1

   * - from, to
     - bound, inside
     - arrival at SS, setup slack
     - hold slack in ``shift`` and ``capture`` at FF
   * - ``rst_n``, the three L2 valids
     - 615 ps, 145 ps
     - 119.7 ps, +25.3 ps
     - +15.0 ps
   * - ``rst_n``, ``sh_req_ready`` and ``sh_rsp_valid``
     - 615 ps, 285 ps
     - 138.4 ps, +146.6 ps
     - +11.1 ps
   * - ``axil_rst_n``, the register link's three readies and two valids
     - 943 ps, 93 ps
     - 70.3 ps, +22.7 ps
     - no path: ``test_mode`` holds the ports low

ECO 2's path to the L2 valids lost 2 ps to the two new loads on its ``rst_n`` buffer (1.2:
117.6 ps). The ``clk`` group's worst path is the 1.1 one, ``row_pitch[0]`` to
``next_row[33]``, at +40.1 ps.

Results against eco-2
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-2`` (1.2)
     - ``eco-3`` (1.3)
   * - sign-off setup, SS
     - +27.4 ps (``rst_n`` to the valids); ``clk`` group +40.1 ps
     - +23.1 ps (``axil_rst_n`` to the register link); ``clk`` group +40.1 ps
   * - sign-off hold, FF
     - +12.3 ps
     - +12.3 ps
   * - flat setup, SS (every mode)
     - +27.77 ps (``rst_n`` to the valids); ``clk`` +33.41 ps
     - +22.68 ps (``axil_rst_n`` to the register link); ``clk`` +33.41 ps
   * - flat hold, FF (every mode)
     - +11.82 ps
     - +10.51 ps (``rst_n`` to ``sh_req_ready`` in ``shift`` and ``capture``); ``func``
       +11.82 ps
   * - ``clk_lite`` paths, flat: setup SS, hold FF
     - +218.14 ps, +17.77 ps
     - +215.55 ps, +17.77 ps
   * - ``axil_clk`` paths, flat: setup SS, hold FF
     - +655.98 ps, +19.69 ps
     - +657.82 ps, +19.68 ps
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
     - 1.16% (8.1 mV)
     - 1.16% (8.1 mV)
   * - power, TT, workload (estimate)
     - 159.2 mW
     - 159.2 mW
   * - synthesized cells (sign-off's count)
     - 28,039
     - 27,843
   * - placed cells, SLVT share
     - 38,073, 8.5%
     - 38,095, 8.5%
   * - cell area
     - 5,993 um2
     - 5,996 um2
   * - clock skew, port skew (SS)
     - 221.4 ps, 13.1 ps
     - 221.4 ps, 13.0 ps

The resynthesized patched RTL has fewer cells than 1.2's synthesis, since the ports' gates
and the changed next states map differently; the ECO adds 24 cells beside the 1.2 logic and
removes two.

Sign-off
--------

::

   SIGNOFF PASS pls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_eco3: 31 passed; not applicable: antenna, faults, record

.. list-table:: Frozen table and goals of ``signoff/pls_top_eco3.toml``
   :header-rows: 1

   * - item or figure
     - plan
     - result
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - 0 changes each
   * - placement
     - unchanged but the two removed ID gates (listed under ``except``)
     - 2 changes, both allowed
   * - ``cells_added``
     - 24, at most 27
     - 24
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 2
     - 2
   * - ``cells_resized``
     - at most 7
     - 0
   * - ``nets_rerouted``
     - 45 derived, at most 60
     - 47

Equivalence (``equiv``) and the RTL proof (``rtl``) passed with 8,849 registers matched,
``crossings`` with both reset pins still listed as resets into their synchronizers, since
their new paths end at ports, ``electrical`` with a buffer or inverter at every port,
``sdc`` with no bound over the specification's 943 ps, and ``mutants`` with 30 of 30 drawn
and 18 of 20 in control logic caught (the survivors are the two of the partition that survive
in every release). Coverage is 99.9% of lines and 99.5% of branches. The earlier releases'
source checks (lock, design, bench, mutants, coverage) passed in the same run.

The bench run on 1.0 to 1.2 and on 1.3
--------------------------------------

``test=reset_ports`` was added to the released bench before the change and fails on every
earlier release at its first core reset; ``make reset-ports-1.2`` in the same run (the 1.0
and 1.1 targets give the same line):

::

   reset-ports-1.2: listed miss reproduced, BENCH FAIL cycle 360: sh_req_ready 1 at edge 1 after rst_n fell, with rst_n low

Run part by part (``+case=N``) on 1.2, the register link fails at cycle 478 with
``s_axil_bvalid`` high at the first ``axil_clk`` edge after ``axil_rst_n`` fell, the error
case at a STATUS read of 0x00000002 (done without error after an L2 error response in the
store), and the review cases at the shader port again; with the L2 model's readies held high
in reset the L2 link passes every check on 1.2. Part 5 fails on 1.2 with the readies open
while ``test_mode`` is 1. On 1.3 all 15 runs pass, ``test=reset_ports`` in about 2 s, and the
15 hand-made mutants of the changed lines are all caught:

::

   01_ready_ungated: caught, BENCH FAIL cycle 360: sh_req_ready 1 at edge 1 after rst_n fell, with rst_n low
   04_rsp_valid_pin_only: caught, BENCH FAIL cycle 7032: response fields: got tag 0xcd quad 0x79 ...
   06_lite_open_without_stage2: caught, BENCH FAIL cycle 2355: s_axil_bvalid or bresp changed before the response was taken
   12_error_not_held: caught, BENCH FAIL cycle 21457: STATUS 0x00000002 taken at edge 21455, done without error after an L2 error response in the store
   15_lite_open_without_test_mode: caught, BENCH FAIL cycle 86370: register link ready or valid not low with test_mode 1: 111 00
   mutants of the changed lines: 15, 0 surviving

Repeat of the whole run, and the release bars
---------------------------------------------

The machine was replaced after the run of ``0b8ba6f``, with an empty ``/var/cache``. One
whole ``make signoff`` from a fresh clone of commit ``8059409`` (which adds the run's rows to
``runs/signoff.csv`` and changes no source, script or configuration), with ``build/`` linked
to an empty folder, ended with exit status 0 after 56 min 51 s on 8 threads:

::

   release-digests: the 1.0, 1.1 and 1.2 databases equal their releases'
   SIGNOFF PASS pls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_eco3: 31 passed; not applicable: antenna, faults, record

Both ``--record`` runs wrote their figures to the clone's ``runs/signoff.csv``, and the file
was left byte for byte as committed, so every recorded figure of the partition and of the
1.3 top repeated. The 1.3 top's databases of that run have these SHA-256 digests:

::

   build/pnr/pls_top_eco3/final.def 7c7e86f4644cca5470edf1a9de246d171750e6e67d49f36e5763ad317aef4a7a
   build/pnr/pls_top_eco3/final.v   e1a0765af03dcdcd8d4b574fbfeee4723720d814acb1c7faa2ba7cb46d61d84d
   build/pnr/pls_top_eco3/final.odb 7ac4dd2b67f3a20e9e917755f7b5bcf7940fe6e2971d6bb9193c6a7ad617b4f3

The mutant check numbers its draw per configuration: the survivor in ``pls_part_pack``
(``u_part3.u_pack.b_last`` stuck at 1) is number 109 in the draws of 1.0 to 1.2 and number
110 in that of 1.3; the survivor in ``pls_part_issue`` is number 92 in all four.

``make release`` in the same clone, on that build, ran the release bars of all five
configurations and ended with exit status 0 after 57 min 30 s:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pls_top_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco2: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco3: 32 passed; not applicable: antenna, faults

What failed on the way
----------------------

- The first draft also gated the core's accept with the synchronized reset. At the ports it
  changes nothing: a shader that resets with ``rst_n`` presents nothing at the edges that the
  gate closes, and one that does not keeps its request until it is taken after the reset, so
  a mutant of that gate could not be caught. The accept was left as it is and only the ports
  are gated (review row E59).
- The first layout of the register link gated the ports with an ``AND3x1`` and a ``BUFx6f``
  straight from the pin. In ``shift`` and ``capture`` the path from pin to port needs about
  41 ps for hold at FF, and had 35.6: hold -5.2 ps at all five ports.
- An ``HB2xp67`` at the pin mended hold (+15 ps) and broke setup against the 1,008 ps that
  the link's 850 ps then left (-10.3 ps at ``s_axil_wready``). The next version took the reset
  from the controller at 300 ps with a bound of 1,558 ps; the quick sign-off run then failed
  ``sdc`` (``set_max_delay: 1.558 (at most 0.943)``), since the specification caps every bound
  at one core period (review row E51).
- With 943 ps only 93 remain inside, and no chain that gives 41 ps at FF stays under 93 at
  SS, so ``test_mode`` now holds the five outputs low in scan test (review row E60). Gate
  choices on that path, at the ECO stage's estimate: ``OA211x2`` and ``BUFx6f`` +16.9 ps,
  ``OAI211xp5`` and ``INVx3`` +10, ``NAND3x1`` and ``INVx3`` +11.7, the same behind a
  ``BUFx6f`` +13.7, a ``NAND2`` and ``INVx3`` on the raw pin +20 to +27. The last failed
  sign-off ``electrical``: the pin met logic with no buffer. A ``BUFx12f`` at the pin, a
  ``NAND2x1p5`` and an ``INVx4`` give +22.7 ps.
- One quick sign-off run compared the netlist with a synthesis of the draft's RTL and failed
  ``equiv`` on 559 registers; after ``make synth-eco3`` it passed.
- The sign-off bench takes at most twelve runs (``design``: 14 runs, at most 12). The check
  of ``test_mode`` became part 5 of ``test=reset_ports`` instead of a run of its own, and
  ``test=pitch`` runs in the project's bench only, as ``test=random`` with seed 2 does.

Not checked
-----------

Metastability of the reset synchronizers is not simulated; pulses of 2 and 3 cycles stand for
longer pulses whose first edge is lost. The register link's phantom write at the fall (review
row E49) and the lost outcome of a job when a core reset comes inside a register reset (row
E55) are stated in the interface and covered by the bench as allowed outcomes; no change in
this ECO removes them.
