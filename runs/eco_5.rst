ECO 5 on release 1.4
====================

Runs ``part-eco-5`` and ``eco-5`` recover power at both levels of release 1.4 on their routed
databases (plan and reasons: *BICHIR-PLS specification*, section "ECO 5: power recovery";
review: *BICHIR-PLS design review*, section "ECO 5"). The partition's run starts from
``part-eco-4``, and the top's from ``eco-4`` with the partition of ``part-eco-5``. No RTL,
model, test, constraint, port, pin, clock or mode changed, and no cell was added or moved.
Both runs are the stage ``flow/eco5_power.tcl`` with the settings of ``flow/power_part.tcl``
and ``flow/power_top.tcl``. It reads the release's hold-buffer trace and, at the partition,
the top's 1.4 slack at each partition pin (``flow/eco5_part_ports.tcl``), takes the unneeded
hold chains out, changes cells in batches judged in every mode at SS and FF on the extracted
wires, routes the changed nets in the router's incremental mode, gives back what the routed
wires show short of the margins, and places fill again. The partition takes about 30 s and
the top about 2 min on 8 threads.

The figures below come from one whole ``make signoff`` from a fresh clone of commit
``bd6529e`` with ``build/`` linked to an empty folder. It rebuilt both 1.0 levels, the 1.1,
1.2 and 1.3 tops and both 1.4 and 1.5 levels, found the 1.0 to 1.4 databases equal to the
digests of their releases (1.4 now among them), ran the source checks of releases 1.0 to 1.2,
every check of the project on every release with ``make eco4-checks`` on 1.4 and ``make
eco5-checks`` on 1.5, the whole sign-off of ``pls_part`` (1.0), both 1.4 and both 1.5 levels
with ``--record``, the hand-off views and the record's tables, and ended with exit status 0
after 90 min 52 s on 8 threads. ``--record`` added the rows of the two 1.5 configurations to
``runs/signoff.csv`` and changed no other row, so every earlier figure repeated. The 1.5
databases of that run are byte for byte those of the stage's scratch build on which the
pictures and the review's fixes were checked. ``make release`` on the same build, from the checkout at ``6339556`` that records those rows, then passed the release bars of all nine configurations in 91 min 26 s:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pls_top_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco2: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco3: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_part_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top_eco4: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_part_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top_eco5: 32 passed; not applicable: antenna, faults

CI from a fresh clone of ``790b39f`` with an empty ``HOME`` passed 34 of 34 steps in 13 min 23 s; the later commits change the lever table's script, ``runs/signoff.csv`` and documents.

The sign-off runs of both 1.5 levels:

::

   SIGNOFF PASS pls_part_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS pls_top_eco5: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 653 changes
   PASS  levels       1 of 1 items passed
   PASS  goals        13 of 13 items passed

.. figure:: ../doc/images/pls_top_eco5_power.png

   ``pls_top`` of run ``eco-5`` with the cells that ECO 5 changed marked (``make
   picture-eco5``): the leaves, buffers and gates of the tile engine, the shader port and the
   merge west and north of the partitions.

.. figure:: ../doc/images/pls_part_eco5_power.png

   ``pls_part`` of run ``part-eco-5`` with its changed cells marked (``make
   picture-part-eco5``): most are the hold buffers in front of the SRAMs and of the
   partition's inputs.

Power before and after
----------------------

Sign-off power at TT with the workloads of 1.4 (the partition's rate run of 4.81 us, the
top's ``test=workload`` of 9.49 us), in mW. The standard cells' figure is ``power_mw`` less
``macro_power_mw``, the goal ``standard_cell_power_mw`` of both configurations. At the top
the macros are the four partition copies, each with its own run's power, and the register
files, so the top's own cells are the standard cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-eco-4``
     - ``part-eco-5``
     - ``eco-4``
     - ``eco-5``
   * - ``power_mw``
     - 27.594
     - 27.350
     - 159.221
     - 157.349
   * - ``macro_power_mw``
     - 23.987
     - 23.987
     - 141.827
     - 140.847
   * - standard cells
     - 3.6069
     - 3.3625 (-6.78%)
     - 17.3936
     - 16.5021 (-5.13%)
   * - goal (5% under 1.4)
     - 
     - at most 3.427
     - 
     - at most 16.524
   * - clock
     - 0.626
     - 0.626
     - 3.423
     - 3.104
   * - sequential
     - 1.492
     - 1.487
     - 6.617
     - 6.508
   * - combinational
     - 1.489
     - 1.250
     - 7.354
     - 6.890
   * - internal
     - 13.703
     - 13.472
     - 31.957
     - 31.386
   * - switching
     - 1.368
     - 1.355
     - 8.323
     - 8.015
   * - leakage
     - 0.523
     - 0.522
     - 0.565
     - 0.550

The engine as a whole (the top's ``power_mw``, four partitions included) falls from 159.221 to
157.349 mW, 1.87 mW, which is 18.7 mW over the GPU's ten shader cores. The static IR drop
stays at 0.59% in the partition and falls from 1.16% to 1.15% at the top.

Each lever's share, from the power of each instance in the two sign-off runs and the stage's
change list (``make eco5-power-levers``, ``scripts/power_levers.py``), against the plan's
estimate:

.. list-table:: Partition, 3.6069 mW of standard cells in 1.4
   :header-rows: 1

   * - change
     - cells
     - saved (mW)
     - share
     - plan's estimate
   * - delay cells for hold buffers
     - 1,102
     - 0.2142
     - 5.94%
     - 0.25 mW (7%)
   * - hold chains removed
     - 181
     - 0.0250
     - 0.69%
     - 0.03 mW (0.8%)
   * - one drive down
     - 310
     - 0.0084
     - 0.23%
     - 0.04 mW (1%)
   * - slower threshold
     - 39
     - 0.0005
     - 0.01%
     - 0.01 mW
   * - delay cells for other buffers
     - 22
     - 0.0003
     - 0.01%
     - (in the first row)
   * - cells not changed
     - 10,334
     - -0.0038
     - -0.11%
     - 
   * - all
     - 
     - 0.2444
     - 6.78%
     - 7 to 9%

.. list-table:: Top, 17.3936 mW of its own standard cells in 1.4
   :header-rows: 1

   * - change
     - cells
     - saved (mW)
     - share
     - plan's estimate
   * - clock leaves (size and threshold)
     - 653
     - 0.2789
     - 1.60%
     - 0.3 to 0.4 mW (2%)
   * - one drive down
     - 2,462
     - 0.2107
     - 1.21%
     - 0.1 mW (0.6%)
   * - delay cells for other buffers
     - 915
     - 0.1079
     - 0.62%
     - 0.2 mW (1.2%)
   * - delay cells for hold buffers
     - 820
     - 0.0665
     - 0.38%
     - 0.08 mW
   * - slower threshold
     - 984
     - 0.0310
     - 0.18%
     - 0.05 mW
   * - hold chains removed
     - 253
     - 0.0111
     - 0.06%
     - 0.05 mW (0.3%)
   * - cells not changed
     - 32,323
     - 0.1854
     - 1.07%
     - 
   * - all
     - 
     - 0.8915
     - 5.13%
     - 5 to 6%

Cells that did not change save 0.19 mW at the top and spend 4 uW more in the partition. They
are the loads of changed cells and the registers behind changed leaves, whose input edges and
loads changed; the table does not split that further. 653 of the 683 leaves changed, and the
repair buffers saved less than estimated because those of slew and length repair stay buffers
(review row E83).

Slack before and after
----------------------

Sign-off slack (``runs/signoff.csv``; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-eco-4``
     - ``part-eco-5``
     - ``eco-4``
     - ``eco-5``
   * - setup slack
     - +49.2 ps
     - +43.6 ps
     - +23.1 ps
     - +23.0 ps
   * - hold slack
     - +12.8 ps
     - +12.4 ps
     - +12.3 ps
     - +9.4 ps
   * - cell area
     - 1,831.6 um2
     - 1,799.4 um2
     - 6,034.5 um2
     - 5,905.5 um2
   * - wire length
     - 100,258 um
     - 100,287 um
     - 611,992 um
     - 614,125 um

Flat timing of the 1.5 top with the 1.5 partition (``make eco5-checks``) against 1.4 (``make
eco4-checks``), in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.4
     - setup 1.5
     - hold 1.4
     - hold 1.5
   * - ``func`` SS
     - +22.68
     - +22.57
     - +30.23
     - +29.28
   * - ``func`` FF
     - +51.68
     - +51.65
     - +11.81
     - +10.14
   * - ``shift`` and ``capture`` SS
     - +3,774.96
     - +3,773.09
     - +23.68
     - +20.90
   * - ``shift`` and ``capture`` FF
     - +3,866.19
     - +3,865.45
     - +10.81
     - +9.48

The worst setup path is still ``axil_rst_n`` to the register link's readies, which the stage
did not touch. The worst hold is a shift path at FF, +9.48 ps against the margin of +5 ps.
Each clock alone at SS: ``clk`` +28.87 ps setup, ``clk_lite`` +121.60, ``axil_clk`` +564.99.
The clock balance moves from +1.7 to +9.1 ps at SS in 1.4 to between -7.7 and +0.1 ps at SS
and -4.5 and +4.5 ps at FF, inside the 30 ps. The reset paths keep their bounds (the least
slack 13.6 ps).

Worst slack of each level alone in the stage's session, and the endpoints within 20 ps of the
flat margins (setup under 40 ps at SS, hold under 25 ps at FF), ``make eco5-margins``:

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func`` SS
     - endpoints under 40 ps
     - hold worst FF
     - endpoints under 25 ps (``func``, ``shift``)
   * - ``pls_part`` 1.4
     - +38.37
     - 1
     - +11.81
     - 925, 925
   * - ``pls_part`` 1.5
     - +28.87
     - 6
     - +11.58
     - 845, 845
   * - ``pls_top`` 1.4
     - +22.68
     - 10
     - +10.69
     - 2,969, 2,939
   * - ``pls_top`` 1.5
     - +22.57
     - 13
     - +9.29
     - 3,225, 3,252

The partition's session reads setup about 10 ps under the sign-off (+38.37 against +49.25 in
1.4). The partition has fewer endpoints near the hold margin because its hold buffers became
slower delay cells; the top has more, from its removed chains and slower leaves.

Hold buffers by class
---------------------

``make eco5-checks`` traces both levels before and after and checks the classes against the
stage's change list. The partition goes from 1,367 buffers in 610 chains to 1,186 in 447 (181
removed, 1,102 made delay cells); the top from 2,531 in 1,116 to 2,278 in 926 (253 removed,
820 made delay cells). The classes that changed:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - buffers before
     - buffers after
   * - ``pls_part``
     - register gated to macro
     - 472
     - 296
   * - ``pls_part``
     - register root to macro
     - 12
     - 9
   * - ``pls_part``
     - register root to register SI root
     - 5
     - 3
   * - ``pls_top``
     - port m_axi to register gated
     - 152
     - 114
   * - ``pls_top``
     - register divided to register gated
     - 110
     - 12
   * - ``pls_top``
     - register gated to register SI gated
     - 88
     - 34
   * - ``pls_top``
     - register root to register SI root
     - 54
     - 40
   * - ``pls_top``
     - register gated to register gated
     - 17
     - 0
   * - ``pls_top``
     - partition data to register gated
     - 11
     - 0
   * - ``pls_top``
     - six smaller classes
     - 25
     - 15

The classes of the ports (``port rq``, ``port tc`` and ``port sh`` to registers, 2,387
buffers) are needed at every corner and keep all their buffers.

Verdicts and frozen figures
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-eco-5``
     - goal
     - ``eco-5``
     - goal
   * - ``cells_added``
     - 0
     - at most 0
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
     - 0
     - at most 0
   * - ``cells_removed``
     - 181
     - at most 181
     - 253
     - at most 253
   * - ``cells_resized``
     - 1,473
     - at most 1,473
     - 5,834
     - at most 5,834
   * - ``nets_rerouted``
     - 2,602
     - at most 2,983
     - 9,710
     - at most 10,542
   * - ``standard_cell_power_mw``
     - 3.3625
     - at most 3.427
     - 16.502
     - at most 16.524

Every item of both frozen tables reads "0 changes"; the top's clock tree allows the 653
changed leaves by its exception.

Both frozen tables start from the 1.4 ``final.def`` and keep ports, pins, outline, clock tree
and logic, at the top also the pin order; the top excepts its clock leaves
(``clkbuf_leaf_*``), which the plan resizes. Placement is not in the tables, since the
comparison counts a removed hold buffer as moved; ``cells_moved`` 0 is a goal instead. The
spare check finds every group, tie net and reach of 1.4 (worst flop 23.647 and 37.913 um) with
each 1.4 flop in its own sites. The SLVT share falls to 2.87% of 11,807 cells in the
partition and 6.11% of 38,157 at the top. Both LEFs equal 1.0's.

What failed on the way
----------------------

- A first stage judged the partition's port paths only against its budgets (520 ps of 943).
  It made the partition's input hold buffers slower delay cells and broke the top through the
  new views: -51.8 ps on ``scan_out`` and -23.9 ps on an ``rq_data`` bit at SS. Keeping every
  port path of the partition as built kept only 1.2% of its saving. The stage now reads the
  top's 1.4 slack at each partition pin and lets each port path lose at most that less 40 ps.
- A limit of 20 ps on the setup that one change may cost left the top at -0.9%; the give-back
  on the routed wires replaced it.
- The review (rows E81 to E95) found a hold chain whose inner net fed two gates (removing it
  left five inputs open), delay cells on slew and length repair buffers (33 slew misses after
  routing), changed reset drivers, and the trace's verdict at 10 ps against the 12 ps margin.
  All went into the stage before these runs.
- The first sign-off of ``eco-5`` counted 508 cells moved in the partition: a narrower cell in
  a flipped orientation kept the old cell's origin, not its lower left corner. The stage now
  keeps the corner.
- The top's electrical check then failed twice: 3,724 pins of the ``scan_en`` tree at up to
  1.13 ns, and 55 pins behind constant address outputs. Case analysis holds both constant in
  every mode of the stage's session, which therefore saw no slew on them; the trees of the
  test controls and the drivers of outputs now stay. A third run failed 48 pins at up to
  0.388 ns that the session read under 320 ps; changes are now judged at 256 ps.
- A slower threshold on the whole clock trunk of the top (292 buffers) in one batch cost 25 ps
  of setup and 15 ps of hold and went back; it is not in the plan.
- The goal of ``nets_rerouted`` at a tenth above the stage's count was missed at the top (9,710
  against 9,664); it is a fifth now, as the specification says.
- The lever table's fault case with the resized cells taken out of the change list passed at
  first; the table now fails on a cell whose master changed without a line.

Not checked
-----------

- The savings rest on one workload at each level, with no cell delays, so glitches and the
  slower edges of the delay cells on their loads' internal power are left out; no second,
  mixed-traffic window was run (review row E92).
- The macros' power is the limits' ``macro_mw`` and their Liberty, the same in 1.4 and 1.5.
- No macro-pin slew report was added (review row E89); drivers of macro pins stay buffers.
- The partition's latency files hold ``-inf`` in 1.4 and 1.5 (review row E88), from the spare
  flops with their clock tied low; the flat balance does not read them.
- DRC ran on sampled windows, as in every run of the sign-off.

Digests
-------

The 1.5 databases of the whole run, for the digest list of the next change
(``make release-digests-write``)::

   build/pnr/pls_part_eco5/final.def 3d785b5edca2373772bd8a98b2ca10937d4b9deef856b2a848b7a7917a603fb7
   build/pnr/pls_part_eco5/final.v   1a74f0cbd2b5249acbdc74c734530e63cbcf43c3a854fce7870fb6e7c63a593c
   build/pnr/pls_part_eco5/final.odb c99961efc166914d3c371c821e97ebcb63e3c71a9c96cb36acd084c28021fd92
   build/pnr/pls_top_eco5/final.def  a186af54490b3e861f6a4262c9c7292ca5714c9728943f92de5582ad0f0bcd81
   build/pnr/pls_top_eco5/final.v    c9cf7cad82de1c1dfbd8b27f2589cbcd0afedf25b6c5c234075aba3e76c9ac61
   build/pnr/pls_top_eco5/final.odb  aa9c66676386621543a4955efb0cab46aa6f09865c8278ee2fafd19f511e9423
