ECO 4 on release 1.3
====================

Runs ``part-eco-4`` and ``eco-4`` add groups of spare cells to both levels of release 1.3 as
placement ECOs on their routed databases (plan and reasons: *BICHIR-PLS specification*,
section "ECO 4: spare cells"). The partition's run starts from ``part-route-3``, and the
top's from ``eco-3`` with the partition of ``part-eco-4``. No RTL, model, test, constraint,
port, pin, clock or mode changed. Both runs are the stage ``flow/eco4_spares.tcl`` with the
settings of ``flow/spares_part.tcl`` and ``flow/spares_top.tcl``. It takes fill out, finds
the free sites by query, covers the level's flops with groups, lays each group in free sites
near its centre with every 1.3 cell locked, ties the inputs, places fill again and routes the
tie nets in the router's incremental mode. The partition takes about 10 s and the top about
30 s on 8 threads.

The figures below come from one whole ``make signoff RUN=eco-4`` from a fresh clone of commit
``b7a2c6c`` with ``build/`` linked to an empty folder. It rebuilt both 1.0 levels, the 1.1,
1.2 and 1.3 tops and both 1.4 levels, found the 1.0 to 1.3 databases equal to the digests of
their releases, ran the source checks of releases 1.0 to 1.2, every check of the project on
every release with the spare check and ``make eco4-checks`` on 1.4, the whole sign-off of
``pls_part`` (1.0), ``pls_part_eco4`` and ``pls_top_eco4`` with ``--record``, and the
hand-off views, and ended with exit status 0 after 73 min 10 s on 8 threads. ``--record``
left ``runs/signoff.csv`` unchanged, so every recorded figure repeated. ``make release`` on the
same build then passed the release bars of all seven configurations in 71 min 11 s:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pls_top_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco2: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_top_eco3: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS pls_part_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top_eco4: 32 passed; not applicable: antenna, faults

CI from a fresh clone with an empty ``HOME`` (``.ci/run``, 32 steps, the partition's spare
stage and check among them) passed in 14 min 24 s, beside the first part of that whole run. The sign-off figures and
the own checks were first taken on a build of the same stage in the working folder, whose
1.4 ``final.def`` files have the digests of the clean run's (section "Digests").

.. image:: ../doc/images/pls_part_eco4_spares.png
   :width: 400
   :alt: the partition of release 1.4 with its twelve spare groups marked

.. image:: ../doc/images/pls_top_eco4_spares.png
   :width: 600
   :alt: the top of release 1.4 with its twenty-one spare groups marked

In the partition (first picture, pins at the top edge) nine groups lie among the logic above
the banks, one at the left edge and two in the columns between the banks, which hold flops
that no group above the banks reaches within 25 um. At the top (second picture) the groups
follow the logic of the west strip, the band between the partitions and the column beside
the staging macros; one (``g08``) stands at the east end of the band for the one flop there.
The west groups stand 8.64 um in from the edge, past the port buffers.

Planned and built
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - ``part-eco-4``
     - ``eco-4``
   * - groups
     - 12 and 21 (the cover on the 1.3 databases)
     - 12, all complete
     - 21, all complete
   * - spare cells (cells added by the stage)
     - 180 and 315
     - 180
     - 315
   * - cells added, as sign-off counts them
     - at most 180 and 315
     - 168
     - 294
   * - worst distance from a flop to a group's centre
     - 25 um and 40 um
     - 23.65 um
     - 37.91 um
   * - tie nets (routed new)
     - 24 and 42
     - 24
     - 42
   * - nets rerouted (goal)
     - at most 84 and 102
     - 33
     - 88
   * - cells moved, removed, resized
     - 0
     - 0
     - 0

Sign-off counts a cell as added only where a signal pin is connected, so the open
``TIEHIx1`` of each group is left out of its figure: 168 = 180 - 12 and 294 = 315 - 21. The
spare check (``make eco4-spare-check-part``, ``-top``) counts all of them by type, finds every
spare input on its own group's tie net (348 and 609 inputs) and every output open (156 and
273). Of the rerouted nets 24 and 42 are the tie nets; the other 9 and 46 are neighbours whose
wires the detailed router moved.

Timing, area and power before and after
---------------------------------------

Sign-off figures, ``runs/signoff.csv`` (SS setup, FF hold, TT power):

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-route-3``
     - ``part-eco-4``
     - ``eco-3``
     - ``eco-4``
   * - setup slack
     - +49.254 ps
     - +49.247 ps
     - +23.093 ps
     - +23.093 ps
   * - hold slack
     - +12.761 ps
     - +12.752 ps
     - +12.276 ps
     - +12.276 ps
   * - cell area
     - 1,809.54 um2
     - 1,831.58 um2
     - 5,995.92 um2
     - 6,034.50 um2
   * - wire length
     - 100,156 um
     - 100,258 um
     - 611,800 um
     - 611,992 um
   * - power
     - 27.594 mW
     - 27.594 mW
     - 159.220 mW
     - 159.221 mW

Flat timing of the 1.4 top with the 1.4 partition (``make eco4-checks``) against the 1.3 top
with the 1.0 partition (``make eco3-checks``), both from the whole run, in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.3
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - ``func`` SS
     - +22.68
     - +22.68
     - +30.23
     - +30.23
   * - ``func`` FF
     - +51.68
     - +51.68
     - +11.82
     - +11.81
   * - ``shift`` and ``capture`` SS
     - +3,774.46
     - +3,774.96
     - +23.18
     - +23.68
   * - ``shift`` and ``capture`` FF
     - +3,865.88
     - +3,866.19
     - +10.51
     - +10.81

The worst setup path of the 1.4 top is that of 1.3, ``axil_rst_n`` to the register link, at
+22.68 ps against the +20 ps of the margin. The clock balance is unchanged (``u_part0`` +9.1 ps
at SS, the worst), and the hold-buffer trace finds the same 2,531 buffers in 1,116 chains.

Leakage (``make eco4-spare-leakage``, from each run's power by instance at TT): the 180 spares
of the partition leak 0.020 uW, 0.004% of its 522.8 uW and 0.28% of its standard cells'
7.22 uW; the 315 spares of the top 0.035 uW, 0.006% of 564.7 uW and 0.07% of its standard
cells' 49.1 uW. Most of each level's leakage is the macros'. In the same run the 1.0
partition leaks 522.800 uW and the 1.4 partition 522.820 uW, the 0.020 uW of its spares. The
1.3 top had no whole sign-off in this build (``make signoff-releases``), so its leakage
before is the 1.4 figure less the spares', 564.710 uW.

Verdicts
--------

::

   SIGNOFF PASS pls_part_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 24 changes
           note: logic: frozen.except allows 24 changes
   SIGNOFF PASS pls_top_eco4: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 42 changes
           note: logic: frozen.except allows 42 changes
   PASS  levels       1 of 1 items passed
   PASS  goals        12 of 12 items passed

Both frozen tables start from the 1.3 ``final.def`` and keep ports, pins, outline, placement,
clock tree and logic, and the top's also the pin order. The logic comparison takes the dead
gates as they are, but counts each spare flop as an added register and an added clock sink,
so the flops (``spare_g*_flop*``) are listed under ``except`` with that reason. The flops are
on no clock: their ``CLK`` is on the group's tie net, which the spare check and the flat
timing's list of spare clock pins confirm. The own checks of 1.4 (``make eco4-checks``)
passed, each fault case failing: the scan shift of every chain with the 24 and 42 spare flops
named outside the chains, flat timing, the hold-buffer trace, the reset paths, the pin order,
and the LEF of both levels equal to 1.0's.

What failed on the way
----------------------

- The first layouts kept groups 5.4 um from the edges with pins, and the review (row E69)
  found the top's four west groups one row from port cells and two port buffers up to
  7.56 um deep. The band is now 8.64 um; the top's west groups moved in, the cover laid one
  more group (21 for 20), and both sign-offs were run again. The partition's groups and
  sign-off figures did not change.
- A keep-out of 5.4 um on every side of the banks left the flops in the columns between the
  banks and at the partition's west edge beyond the reach of every candidate. The pin channel
  lies on one edge of a bank only and is a placement blockage already, so the keep-out is the
  1.08 um halo with every blockage.
- With the group's window tested against the keep-outs, no centre on a 1.08 um grid fitted
  the 1.86 um column between ``u_bank1``'s halo and ``u_bank2``'s pin channel. The stage now
  cuts the free sites at every keep-out and dense bin and asks only for free sites in the
  window, on a 0.54 um grid in the partition.
- A cell marked ``dont_touch`` can't be connected (ODB-0369), so the marks come after the ties.
- The first chain trace at the top stopped at an inverter of the ``CKINV`` kind at the end of
  chain 11.
- The released flat timing fails the 1.4 top on the spare flops' ``CLK`` pins, which it finds
  unconstrained. ``scripts/eco4_flat_timing.tcl`` leaves out those pins alone, only where the
  pin is on its own group's tie net, and lists each one; a spare clock moved to another
  group's tie net fails.
- At the top the first run found no free place for a group's second flop within 2.16 um of
  its centre, the window's width. The search now reaches 6.48 um, twice the window's half width
  and half height, and the cover repeats for any flop that a laid group's centre leaves out of
  reach (none was).

Not checked
-----------

- A metal-only change on 1.4 was not made. How it would be made, and the layers it may use,
  are in the specification; the cost near a group is an estimate from the wire values.
- DRC ran on sampled windows (36 of 99 in the partition, 203 of 1,014 at the top), which need
  not hold a group; the markers of rules that stock blocks break too are not judged.
- The spare flops hold an unknown value in every simulation and drive nothing, so neither the
  four-state runs of the bench (RTL, which has no spares) nor the scan shift observe them.

Digests
-------

The 1.4 databases of the whole run, for the digest list of the next change
(``make release-digests-write``)::

   build/pnr/pls_part_eco4/final.def f4d255d6445286dae1d64df608cefdd53141e384bdf620b5e985b0b0fd678139
   build/pnr/pls_part_eco4/final.v   3d1cf0cfa1db3a4661008c34f20adb908a11bc7d594bc7857bbbb5dfda3f8d62
   build/pnr/pls_part_eco4/final.odb 85717fae5796f07ed4e38f2974ea84030a986cb28dc37100a5b25981a9692bef
   build/pnr/pls_top_eco4/final.def  fcd8016115f243dff0fd02f59ba8f5296d457278948dc2d55f3ab9c8e924c3da
   build/pnr/pls_top_eco4/final.v    b7ce8ae59d47094e3ee14c70500b4944b40d6ac3988b9ff5050b6e71931a6fa5
   build/pnr/pls_top_eco4/final.odb  ae437bc45e1331bb507080cdee43422b44df2ebbc3f0a2da754e5878eae31868
