ECO 1 on release 1.0
====================

Run ``eco-1`` widens TILE_PITCH to bits 19:4 and gives ID 0x504C5302, as a functional ECO on
the routed 1.0 top of ``top-route-3`` (plan and reasons: *BICHIR-PLS specification*, section
"ECO 1: TILE_PITCH bits 19:4"). The released RTL, testbench and model stay as they are. The
change is four patches in ``eco/`` (RTL, model, testbench, and the design file of the ECO),
applied by ``make eco1-src`` to a copy under ``build/eco1/src``, and one layout stage,
``flow/top_eco1.tcl`` (since ECO 2 ``flow/top_eco.tcl``, run with ``ECO=eco1``), which
sources the netlist change ``eco/eco1_netlist.tcl`` on the 1.0 database. The partition is the released ``part-route-3`` layout.

The figures below come from one whole ``make signoff`` from a fresh clone of commit
``e2d1c7c``, with ``build/`` linked to an empty folder. It rebuilt both 1.0 levels, the ECO
top on them, every check of the project on both tops, the whole sign-off of ``pls_part``,
of the 1.0 ``pls_top`` and of the ECO top (``signoff/pls_top_eco1.toml``), and the hand-off
views of both tops, and ended with exit status 0 after 37 min 6 s on 8 threads.

::

   git clone <working checkout> <project folder>/<run checkout>
   cd <project folder>/<run checkout>
   ln -sfn <empty build folder> build
   make signoff RUN=top-route-3

The clone stood beside the working checkout, so the lock check had the locked copy to
compare with, and passed at every level.

.. image:: ../doc/images/pls_top_eco1_cells.png
   :width: 400
   :alt: the cells of ECO 1 marked in a 40 x 45 um window of the top's southwest corner

The new cells (marked) sit in a 15 x 28 um area in the southwest of the top, among the 1.0
cells of the register interface and the AXI4 master that they join, west of ``u_part1``.

What was added
--------------

.. list-table:: Cells of ECO 1
   :header-rows: 1

   * - kind
     - cells
   * - ``SDFHx1`` (``job_pitch[19:16]``, ``row_pitch[15:12]``)
     - 8
   * - ``XOR2x2`` and ``XNOR2x2`` (row step's correction, carries)
     - 35
   * - ``NOR2x1``, ``NOR3x1``, ``NAND2x1`` (addend, lookahead, flips)
     - 48
   * - ``AND2x2``, ``AND3x1``, ``AND4x1``, ``OR2x2``, ``OR3x1``, ``OR4x1``
     - 37
   * - ``AO21x1``, ``AO32x1``, ``AOI22x1``, ``MAJx2``
     - 30
   * - ``INVx1``, ``BUFx4``
     - 14
   * - all
     - 172

No hold cell was needed: every end that the change reaches had at least 10 ps of hold on
the global routes. 96 1.0 nets changed pins, 2 of them scan inputs (``job_base[14]`` and
``next_row[24]``) and 2 clock leaves, which took four new sinks each. Setup on the changed
ends was met by giving 15 cells on their worst paths the SLVT twin of the same footprint,
among them the flops ``next_row[0]``, ``next_row[17]``, ``next_row[32]`` and ``row_pitch[2]``
and two ``FAx1`` of the 1.0 carry chain. No wire changed for that. The stage lists the cells,
the nets and the swapped cells in ``reports/eco1_cells.txt``, ``eco1_nets.txt`` and
``eco1_swapped.txt``. The stage takes about 13 s on 8 threads (timed in the working build,
whose result is the same ``final.def``).

.. list-table:: Clock leaves that took the new flops, SS
   :header-rows: 1

   * - leaf
     - sinks, 1.0 to 1.1
     - worst slew at a sink, ps
   * - ``clknet_leaf_8_u_clock_div_clk_div`` (``clk_lite``, ``job_pitch``)
     - 20 to 24
     - 28.5 to 32.3
   * - ``clknet_leaf_0__09891_`` (behind ``u_row_gate``, ``row_pitch``)
     - 16 to 20
     - 25.0 to 30.7

Results against top-route-3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-3`` (1.0)
     - ``eco-1`` (1.1)
   * - sign-off setup, SS
     - +62.4 ps
     - +40.1 ps (``row_pitch[0]`` to ``next_row[33]``)
   * - sign-off hold, FF
     - +12.3 ps
     - +12.3 ps
   * - flat setup, SS (every mode)
     - +38.45 ps
     - +33.41 ps
   * - flat hold, FF (every mode)
     - +11.82 ps
     - +11.82 ps
   * - ``clk_lite`` paths, flat: setup SS, hold FF
     - +267.92 ps, +18.38 ps
     - +268.00 ps, +17.77 ps
   * - ``axil_clk`` paths, flat: setup SS, hold FF
     - +658.37 ps, +19.58 ps
     - +657.20 ps, +19.70 ps
   * - clock balance, partitions from the top's mean, SS / FF
     - +1.8 to +9.1 / -0.5 to +8.3 ps
     - +1.7 to +9.1 / -0.5 to +8.3 ps
   * - hold buffers at the top
     - 2,531 in 1,116 chains
     - 2,531 in 1,116 chains
   * - DRC violations, router and deck
     - 0, 0
     - 0, 0
   * - static IR drop (estimate)
     - 1.16%
     - 1.16%
   * - power, TT, workload (estimate)
     - 159.2 mW
     - 159.2 mW
   * - synthesized cells (buffers and ties aside)
     - 27,910 (27,804)
     - 27,935 (27,829)
   * - placed cells
     - 37,888
     - 38,060
   * - cell area
     - 5,971 um2
     - 5,992 um2
   * - clock skew, port skew (SS)
     - 221.4 ps, 12.5 ps
     - 221.4 ps, 13.0 ps

The 1.1 worst setup path is the row step's upper bits, which in 1.0 had +55.6 ps at
``next_row[35]``; the correction's last ``XOR2`` costs about 30 ps there, and the SLVT twins
won back 48 ps of it. The resynthesized patched RTL has 25 cells more than the 1.0 netlist
(``synth-eco1``), against 172 added by the ECO, because the ECO keeps every 1.0 cell and
adds the correction beside the 1.0 adder rather than rebuilding it.

Sign-off
--------

::

   SIGNOFF PASS pls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pls_top_eco1: 31 passed; not applicable: antenna, faults, record

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
   PASS  rtl          6 of 6 items passed
           pass registers: 8849 of 8849 registers' next states proved equal to the RTL
   PASS  equiv        6 of 6 items passed
           pass registers: 8849 of 8849 registers' next states proved equal to the synthesised netlist
   PASS  goals
           pass cells_added 172 (at most 180)
           pass cells_moved 0 (at most 0)
           pass cells_removed 0 (at most 0)
           pass cells_resized 15 (at most 20)
           pass nets_rerouted 273 (at most 300)

The frozen table starts from the 1.0 ``final.def`` and keeps ports, pins, pin order,
outline, placement and the clock tree; the eight new flops, as new sinks, are its only
exceptions. Of the 273 rerouted nets, 268 are those the plan derives (172 new, 96 1.0) and
5 are neighbours that the router moved. ``record`` wrote the ECO's rows into
``runs/signoff.csv``; the release run compares them.

The project's own checks on the ECO top printed:

::

   mutants of the changed lines: 14, 0 surviving
   8871 passed, 0 failed
   clock func_SS      clk        setup    33.41  hold    30.23
   clock func_FF      clk        setup   194.57  hold    11.82
   eco1-flat-timing-fault: the cut parasitics fail, as they must: 37481 loaded nets without parasitics
   eco1-flat-timing-fault: a limit of 0 ps fails, as it must: FAIL balance u_part0 +9.1 ps from the top's mean, limit 0 ps
   2531 hold buffers in 1116 chains
   SCAN PASS: 12 chains, 11551 bits compared
   eco1-scan-sim-fault: the short report fails, as it must: scan-sim-top: 8848 flops in the chains, 8849 in the netlist
   eco1-check-pin-order: doc/shader_pin_order.txt equals the order of build/pnr/pls_top_eco1/final.def
   eco1-handoff: build/pnr/pls_top_eco1/abstract/pls_top.lef equals build/pnr/pls_top/abstract/pls_top.lef below the head
   eco1-checks: every check passed and every fault case failed on build/pnr/pls_top_eco1

The LEF heads differ only in the run and database that they name. The four-state runs
(``test=order``, ``test=pitch``, ``test=pitch_hold``) printed BENCH PASS, and the top's
smoke bench on the patched sources passed 8,871 of 8,871 checks.

The 1.0 databases rebuilt exactly: ``final.def``, ``final.v`` and ``final.odb`` of both
levels are byte for byte those of the release 1.0 build from ``83b3dbf``. The ECO top's
``final.def`` is the same as in a build from the working checkout, so the stage repeats.

Release 1.1
-----------

``make release`` ran the release bars on the build of the whole run, from that checkout
brought to commit ``5106df1``, which adds the run's rows to ``runs/signoff.csv``. It ended
with exit status 0 after 27 min 34 s:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pls_top_eco1: 32 passed; not applicable: antenna, faults

``lock`` and ``record`` passed for all three: every recorded figure was measured again within
2%, ``setup_slack_ns`` 0.040067 and ``hold_slack_ns`` 0.012276 for the 1.1 top exactly as
recorded. The 1.0 top passed its bars again on layouts identical to those of release 1.0.

What failed on the way
----------------------

- The first form of the row step added ``row_pitch[15:12]`` to the 1.0 input with a ripple
  adder and an increment of the upper bits. Behind the 1.0 carry chain it missed setup by
  186 ps on the global routes. The correction now takes every carry from flop outputs, with
  a lookahead for the 1.0 carry into bit 12, and meets the late 1.0 bits in one ``XOR2``.
- The addend first took ``busy`` from the repair tree of the multiplexers (at 988 ps, SS)
  and the increment's prefix was a ripple of 18 ``OR2`` (43 ps each): -354 ps, then
  -80.8 ps. ``busy`` now comes from its flop's own output, and the prefix is built in blocks
  of four with the last ``OR`` folded into a ``NOR3``.
- With both, bits 32 to 35 still missed by 3 to 15 ps on extracted wires, because their 1.0
  input arrives late (two of them through 1.0 hold buffers). The stage now gives the cells
  on those ends' worst paths their SLVT twins until each end has 30 ps.
- A bracket error in the script read the flop outputs' net names wrongly and created
  unconnected nets. The script now refuses to create any net without the ``eco1_`` prefix.
- A procedure of the stage shadowed the timer's ``worst_slack`` command; it was renamed.
- Sign-off's netlist reader stopped on a new cell and a new net of one name. New nets are
  named ``eco1_net_*``.
- The frozen exceptions were first written with bracket patterns, which matched nothing;
  they are now the flops' names with a trailing ``*``.
- The pin-order file named the DEF it came from (``floorplan.def``) in its first line, so
  the one written from the ECO's ``final.def`` differed there. The generator names no file
  now, and the committed copy changed in that line alone.
- A trial run of the ECO checks on a copy of the 1.0 top, whose files were links, ran the
  ECO stage into that folder through the make variable that the stage also reads, and so
  overwrote the 1.0 ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` of the
  working build for about two minutes. They were rebuilt with the 1.0 final stage and found
  equal to the release's files. The checks now read ``ECO1_RESULTS``, and the whole run
  above rebuilt everything from nothing.
- One hand-made mutant no longer applied after a comment of the RTL patch changed; it was
  made again, and the target stops on a mutant that does not apply.

Not checked, and weaknesses
---------------------------

- Test patterns for the chains are not part of the project; chain 10 is eight flops longer
  than in 1.0 (integration notes, section "Scan test").
- After a register-interface reset in the middle of a job, STATUS shows neither busy nor
  done for one ``clk_lite`` cycle at the job's end (1.0 logic, seen by ``test=pitch_hold``;
  the interface states it). The ECO does not change it.
- The sign-off mutants drew no mutant on a changed line; the 14 hand-made ones cover them.
  Two drawn mutants in the partition's code (92 in ``pls_part_issue``, 109 in
  ``pls_part_pack``) survive in the control draw of both tops, 18 of 20 caught, as in 1.0.
- A trial bench run (not committed) applied a 4-cycle core reset at each of several R beats
  of a load and overflowed the load queue on both releases: the core enters reset five or
  six cycles after ``rst_n`` falls, while the L2 resets with the pin. The interface now asks
  for at least seven cycles; the fix needs an RTL change and is not part of ECO 1.
- The SRAM and register-file macros are black boxes with typical-only views, as in 1.0, so
  their timing, the power and the IR drop are estimates.
