ECO 7 on releases 1.6 and 2.1
=============================

At power-up ``clk_lite`` has no edge while the core is in reset, so the register file can meet
its first edge on its power-up state. With a TILE_CTRL write with start set waiting in
``write_open`` and the write copies, and both stages of ``u_lite_reset`` at 1, that edge sends
``start_request`` to the core, which runs a whole-pixel store of buffer 0 to whatever
TILE_BASE holds; the register reset that follows clears the registers but not the job. ECO 7
resets the register file with ``axil_rst_n`` synchronized on ``clk`` as well
(*BICHIR-PLS specification*, section "ECO 7: register file reset at power-up"). Run ``eco-7``
is the 1.6 top with the change, released as 1.7; run ``grade-eco-7`` is the 2.1 top with it,
released as 2.2. Both keep their grade's released partition and come from ``make eco7-top`` and
``make eco7-grade-top`` on the released databases, about 40 s each on 8 threads.

.. image:: ../doc/images/pls_top_1120mhz_eco7_cells.png
   :width: 400

The picture shows run ``grade-eco-7`` in a window of 40 x 30 um at the south edge, with the
new cells marked (``make picture-eco7-grade``; the 1.7 window is
``doc/images/pls_top_eco7_cells.png``).

The test
--------

``test=power_up`` (patch ``eco/eco7_tb.patch``) sets the reported start state at time 0 and
powers up in the documented order with no register access. On the 1.6 sources, with the bench
patch alone:

.. code-block:: text

   test=power_up  FAIL  BENCH FAIL cycle 19: m_axi_arvalid 0 m_axi_awvalid 1 m_axi_wvalid 0
                        after a power-up with no register access
   BENCH FAIL cycle 40: STATUS 0x00000001 in the first read after power-up, expected 0
   BENCH FAIL cycle 446: 0 AR and 29 AW handshakes and 411 W beats after a power-up with no
                        register access
   four-state: BENCH FAIL 10 errors

2.1 fails the same way. With the change both grades pass it in both simulators, with every
other bench run, the four-state runs and the smoke benches. Five mutants of the changed lines
are killed; two (one synchronizer stage, the pin unsynchronized) survive every run and are
listed, since they change only whether a write in progress at a register reset is taken,
which the interface leaves open at 1.7.

The layout change
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - the register file's second reset
     - cells added
     - released nets changed
     - loads kept on the plain synchronizer
   * - ``eco-7``
     - synchronizer on ``clknet_leaf_76_clk``, 11.2 um away
     - 6: two ``SDFHx1``, ``INVx1``, ``OR2x2``, two ``HB1xp67`` for hold on scan hops
     - 4: the reset net ``_08728_``, the clk leaf, the scan enable leaf, the pin's net
     - none
   * - ``grade-eco-7``
     - the pin, through an ``INVx1``
     - 3: ``INVx1``, ``OR2x2``, ``INVx2`` for the kept load
     - 3: the reset net ``_08736_``, ``net56840``, the pin's net ``net64160``
     - ``_29264_`` pin C, an ``AND3`` of the register link's readies

In each top two loads of the synchronizer's output net carry the whole register-file reset
tree (505 and 522 flop-pin ends in ``u_regs``, by a trace of the released netlists); both
moved to the new ``OR2``. At 1.7 the scan chain behind ``u_lite_reset.stage2`` takes the two
new flops, so it is two flops longer. Ends that the change reaches (262 and 260, the whole
fan-out of the new cells), from the stage's reports:

.. list-table::
   :header-rows: 1

   * - run
     - at global route, least setup / hold (ps)
     - after routing, least setup / hold (ps)
   * - ``eco-7``
     - +64.2 / -11.4 (``u_lite_early_reset.stage1`` SI)
     - +96.2 / +10.4
   * - ``grade-eco-7``
     -
     - +25.3 (``s_axil_awready``) / +22.6

The grade took four runs. Its ``axil_rst_n`` is an input of the register link, launched on
``axil_clk`` within 600 ps:

#. The 1.7 form, a synchronizer on ``clk``, with the bound of one core period (892 ps) on the
   pin's path into it, as ``rst_n``'s synchronizer has. The pin's 600 ps of input delay after
   the forwarded clock count against that bound, and the sign-off's slack failed by 363 ps at
   SS; the project's flat timing passed it.
#. The same with the link's period (1,784 ps), the period that the path into
   ``u_lite_reset`` has: slack passed, and the sdc check failed, since the limits allow no
   ``set_max_delay`` above 892 ps. Not taken.
#. The pin itself into the register file's reset, timed as a link input, through a ``NOR2``
   with ``test_mode``: the crossings check failed on the configuration's ``[[crossing]]``,
   which still named ``axil_rst_n`` as a reset that only synchronizers take, and flat timing
   read the grade's listed setup miss at +18.09 ps, 0.01 ps worse than 2.1, after the router
   touched ``test_mode``. Stopped.
#. The pin itself through an inverter, with ``axil_rst_n`` out of the reset crossing (it is a
   timed input of the link at the grade): flat timing reads the listed miss at +18.10 ps, as
   2.1.

.. code-block:: text

   (run 1)
   FAIL  slack        51 of 54 items passed, 192 s
           fail setup/func/SS: -0.36293 ns (at least 0), axil_rst_n to u_lite_early_reset.stage1$_DFF_P_/D
   (run 2)
   FAIL  sdc          31 of 32 items passed, 685 s
           fail limits/func: set_max_delay: 1.784 (at most 0.892)
   (run 3)
   FAIL  crossings    6 of 7 items passed, 137 s
           fail reset/rst_n: axil_rst_n to u_regs.aborted_flag: stage 1 of 2 (u_regs.aborted_flag)
           must feed one flip-flop of its own clock and nothing else, ...

Own checks
----------

``make eco7-checks`` and ``eco7-grade-checks`` on this build; each check has its fault case,
and each fault case fails.

.. list-table::
   :header-rows: 1

   * - check
     - 1.7
     - 2.2
   * - flat timing, least setup / hold
     - +22.57 ps (func SS) / +9.48 ps (shift FF), as 1.6
     - +18.10 ps (the listed miss, not worse) / +10.24 ps, as 2.1
   * - clock balance, worst
     - 7.7 ps
     - 15.2 ps
   * - reset paths
     - 30, least slack 10.8 ps
     - 30, least slack 10.2 ps
   * - scan shift
     - SCAN PASS, 12 chains, 11,573 bits; chain 10 two flops longer
     - SCAN PASS, 12 chains, 11,491 bits; chains as released
   * - SLVT share
     - 6.590%
     - 19.275%
   * - pin order, LEF
     - as released
     - as released

Sign-off
--------

The whole sign-off of ``pls_top_eco7`` with ``--record`` on this build (commit ``d8a71b8``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 182 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  slack        54 of 54 items passed, 283 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS pls_top_eco7: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6 (``eco-6``)
     - 1.7 (``eco-7``)
   * - setup / hold slack
     - +23.0 / +9.4 ps
     - +23.0 / +8.5 ps
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 6, 0, 0, 0 (goals 12, 0, 0, 4)
   * - nets routed again
     - 8
     - 12 (goal 60)
   * - IR drop (estimate)
     - 1.15%
     - 1.145%
   * - synthesized cells
     - 27,796
     - 27,885
   * - line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.3%

Weaknesses and what was not checked
-----------------------------------

- ``lite_early_n`` can change on a ``clk`` edge that also raises ``clk_lite``, where every
  other ``clk``-domain signal that the register file reads changes on middle edges only. In
  RTL simulation the register file then sees the new value at that edge, in the netlist one
  ``clk_lite`` edge later (the path is timed with its hold check), so RTL and gates differ by
  one edge in when a register reset alone takes effect; *BICHIR-PLS interface*, section
  "Clocks and resets", gives both edges and which writes in progress are taken. Release
  still follows ``u_lite_reset``. Not changed.
- Two mutants of the changed lines survive and are listed (*BICHIR-PLS verification*,
  section "ECO 7 (releases 1.7 and 2.2)").
- ``test=power_up`` covers the reported start state only, and runs in the project's bench:
  the sign-off's bench allows no reach inside the design and at most twelve runs, so it
  keeps ECO 6's twelve.
- The project's flat timing passed the grade's first form, whose input path the sign-off
  failed by 363 ps; the two read the pin's input delay under ``-ignore_clock_latency``
  differently. Not mended.
- At 2.2 ``axil_rst_n`` reaches the register file's reset logic in scan capture as a timed
  input; the scan shift check passes, and no test pattern was generated for it.
- The spare check was not run again on either ECO 7 top; the new cells use free sites only.
- ``make release`` over every configuration did not run with ECO 7; of the ECO 6 and ECO 7
  configurations only the release bars of 1.7 and 2.2 ran, by hand, on the build of the whole
  run (section "The whole run from a clean checkout").

The whole sign-off of ``pls_top_1120mhz_eco7`` with ``--record`` on the same build, with the
grade's fourth form (commit ``1e69408``):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 132 s
   PASS  slack        54 of 54 items passed, 172 s
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  sdc          32 of 32 items passed, 704 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS pls_top_1120mhz_eco7: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (``grade-eco-6``)
     - 2.2 (``grade-eco-7``)
   * - setup / hold slack
     - +25.0 / +11.9 ps
     - +25.0 / +11.9 ps
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 3, 0, 0, 0 (goals 12, 0, 0, 4)
   * - nets routed again
     - 10
     - 8 (goal 60)
   * - IR drop (estimate)
     - 1.19%
     - 1.19%
   * - synthesized cells
     - 27,908
     - 27,995
   * - line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.3%

The whole run from a clean checkout
-----------------------------------

``make signoff`` ran once from a fresh clone of ``a6eb68e`` (ECO 7 and the documents after
it), with an empty ``HOME`` and ``build/`` empty, on this machine (15 cores): 4 h 30 min 11 s, exit 0. It rebuilt every release; the databases of
1.0 to 1.5, 2.0, 1.6, 2.1, 1.7 and 2.2 equalled the digests of ``runs/release_digests*.txt``
(each digest check with its fault case); every own check passed and every fault case failed,
but the grade's listed flat-setup miss (+18.10 ps at 2.0, 2.1 and 2.2, held as listed); both
ECO 7 benches with ``test=power_up``, the four-state runs and the smoke benches passed, and
the five ECO 7 mutants were killed. The lock was compared in every whole sign-off, and
``runs/signoff.csv`` came out unchanged from ``--record``, so every recorded figure was made
again:

.. code-block:: text

   SIGNOFF PASS pls_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_part_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_eco4: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_part_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_eco5: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_part_1120mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_1120mhz: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_top_eco6: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_top_1120mhz_eco6: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_top_eco7: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS pls_top_1120mhz_eco7: 31 passed; not applicable: antenna, faults, record

``pls_top_eco7`` gave setup +22.955 ps and hold +8.453 ps with 27,885 synthesized cells, and
``pls_top_1120mhz_eco7`` setup +24.979 ps and hold +11.851 ps with 27,995, as on the
development build.

On that build the release bars of the two current releases ran by hand, one after the other,
with the commands of ``make release``: ``signoff run signoff/pls_top_eco7.toml --release``
(12 min 28 s) and ``signoff run signoff/pls_top_1120mhz_eco7.toml --release`` (14 min 11 s).
Each compared its figures with the recorded row:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 148 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS pls_top_eco7: 32 passed; not applicable: antenna, faults
   PASS  slack        54 of 54 items passed, 142 s
   PASS  frozen       6 of 6 items passed, 145 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS pls_top_1120mhz_eco7: 32 passed; not applicable: antenna, faults

The whole ``make release`` (fifteen configurations, about three hours) did not run, so the
release bars of the other thirteen, 1.6 and 2.1 among them, have not run on this build.
