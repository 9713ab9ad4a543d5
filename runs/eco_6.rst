ECO 6 on releases 1.5 and 2.0
=============================

ECO 6 answers a write to ID or STATUS with SLVERR and moves the ID to ``0x504C5305``, as a
metal-only change on the routed tops of both grades (*BICHIR-PLS specification*, section
"ECO 6: metal-only change"). Run ``eco-6`` is the 1.5 top with the change, released as 1.6;
run ``grade-eco-6`` is the 2.0 top with it, released as 2.1. Both keep their grade's released
partition. Each comes from ``make eco6-top`` and ``make eco6-grade-top`` (``flow/eco6.mk``) on
the released database, which the build makes equal to its digests. Both tops take 69 s
together on 8 threads, GDS included.

.. image:: ../doc/images/pls_top_1120mhz_eco6_cells.png
   :width: 400

The picture shows run ``grade-eco-6`` in a window of 50 x 50 um round group ``g03``, with the
four spares and the two cells whose pins moved marked (``make picture-eco6-grade``; the 1.6
window is ``doc/images/pls_top_eco6_cells.png``).

Spares and joins
----------------

``scripts/eco6_plan.py`` found the joins in each released netlist by function and took one
group a top. The spares stay in their places.

.. list-table::
   :header-rows: 1

   * - run
     - spares used (group ``g03``)
     - cells whose pins moved
     - new nets
     - flops beyond 40 um of every other complete group
   * - ``eco-6``
     - ``aoi21``, ``inv0``
     - ``_32179_`` (``B2``), ``u_regs.s_axil_rdata[0]`` (``D`` to ``_13217_``)
     - ``eco6_write_n``, ``eco6_write``
     - 0 of 8,849
   * - ``grade-eco-6``
     - ``aoi21``, ``inv0``, ``nor2``, ``inv1``
     - ``_32392_`` (``B2``), ``_32414_`` (``A2``, ``A3``)
     - ``eco6_write_n``, ``eco6_write``, ``eco6_read_n``, ``eco6_read``
     - 1 of 8,849: ``u_tile.u_axi.write_beat[0]``, 41.465 um from ``g05``

The used spares' lower-left corners (um), from the spare list after the ECO:

.. list-table::
   :header-rows: 1

   * - run
     - ``spare_g03_aoi21``
     - ``spare_g03_inv0``
     - ``spare_g03_nor2``
     - ``spare_g03_inv1``
   * - ``eco-6``
     - 45.576, 28.350
     - 45.954, 28.080
     - not used
     - not used
   * - ``grade-eco-6``
     - 54.864, 31.050
     - 55.782, 30.510
     - 54.918, 31.320
     - 54.648, 31.050

The spare check after the ECO (``make eco6-checks``, ``eco6-grade-checks``) names the used
spares, finds ``g03`` no longer complete and 20 complete groups left at each top, and writes the
spare list of the hand-off. The reach beyond 40 um has no target after a metal-only change.

Routing
-------

The changed nets were routed on M2 to M4 in a session of their own, with 2,966 other nets
held as special wires in the window at the 1.5 top. The router's report on them was empty at
both tops. The stage's wire report gives every changed net by layer; the longest new wire at
the 1.5 top is ``eco6_write`` (3.75 um), and the rerouted existing nets are 1.2 to 7.1 um
long, against 0.6 to 6.7 um before. No wire of a changed net lies above M4.

.. list-table:: ``eco-6``, wire by layer (um), before and after
   :header-rows: 1

   * - net
     - before M2 / M3 / M4
     - after M2 / M3 / M4
   * - ``spare_g03_low_logic`` (tie)
     - 4.46 / 2.25 / 0
     - 1.75 / 2.15 / 2.68
   * - ``_08519_``
     - 1.94 / 1.15 / 0
     - 0.14 / 4.57 / 2.20
   * - ``_10004_``
     - 1.35 / 2.16 / 1.27
     - 0.37 / 3.95 / 2.77
   * - ``_10093_``
     - 3.70 / 2.72 / 0
     - 0.44 / 2.95 / 3.35
   * - ``eco6_write_n``, ``eco6_write``
     - new
     - 0.04 / 0.11 / 0 and 0.29 / 2.93 / 0.53
   * - ``eco1_net_read_data0``
     - 0.02 / 0.25 / 0
     - no wire (driver alone)
   * - ``_13217_``
     - 0.61 / 0 / 0
     - 0.05 / 0.54 / 0.62

The first runs of the stage showed four faults, each fixed before the figures here:

- The spares and their tie nets are ``dont_touch``, and the first move stopped with
  ``ODB-0370``. The stage lifts the mark for each move and sets it again.
- With the held shapes cut at the window's edge, the router listed 8 faults (minimum area and
  end-of-line spacing on M5 to M7) on the cut ends of a held clock net, none on a changed net.
  A held net now keeps all its shapes.
- A database read back from the spliced DEF listed the supply pins first, so the top's LEF
  differed from the released one in the order of its PIN blocks alone. The final database is
  now the released one with the joins made again and the routed wires encoded from the
  routing session, and its DEF must equal the released DEF with the routed nets spliced in.
- The first splice appended the new nets at the end, where the DEF writer lists nets by
  name; the splice now puts them in their place.

Frozen table and goals
----------------------

The first ``[frozen]`` table also held M1, and failed on the V1 landings of the changed nets:

::

    fail layer/M1: 8 changes: _08519_ (VIA12 new at 45.711 28.467), _10004_ (VIA12 new at
    45.788 28.467), _10093_ (VIA12 new at 45.657 28.431), _13217_ (VIA12 new at 43.011 6.291),
    eco1_net_read_data0 (VIA12 gone from 43.173 6.291) and 3 more

The comparison counts a ``VIA12``, whose bottom rectangle is on M1, as an M1 change. V1 is a
layer that the plan lets the change use, so M1 left the table, and the project's comparison of
the GDS holds M1 as drawn (below). With M5 to M9 and V4 to V8 held:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``eco-6``
     - ``grade-eco-6``
   * - cells added, removed, moved, resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - 8 and 10
     - 8
     - 10
   * - ports, pins, pin order, outline, base layers, clock tree
     - no change
     - 0 changes each
     - 0 changes each
   * - wires, vias and fill of M5 to M9 and V4 to V8
     - no change
     - 0 changes each
     - 0 changes each

GDS below V1
------------

``scripts/gds_layers_compare.py`` flattens both GDS files, merges each layer and XORs it. All
21 layer and datatype pairs below V1 (1/0, 1/251, 2/0, 3/251, 7/0, 10/0 to 13/0, 16/0 to
19/0, 19/251, 31/0, 32/0, 88/0, 97/0, 98/0, 100/0 and 235/0, named from the kit's layer
properties, M1 being 19) are equal at both tops; the 1.6 top holds one M1 shape more than 1.5,
which lies inside a pin. 27 layers, V1 and everything from M2 up, are left out. The fault
case, a standard cell moved by one site, fails:

::

    eco6-gds-compare-fault: _28238_ moved by one site fails, as it must: FAIL layer 1/0 well
    drawing: 1 differing shapes, 0.007290 um2

Timing
------

Slack at the joined registers and the two rerouted scan hops, before and after, from one
session a top with every mode at SS and FF (ps; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.5
     - 1.6
     - 2.0
     - 2.1
   * - ``s_axil_bresp[1]`` setup, ``func``
     - 439.4
     - 434.0
     - 531.6
     - 461.5
   * - ``s_axil_bresp[1]`` hold, ``func``
     - 67.0
     - 60.4
     - 70.2
     - 70.3
   * - ``s_axil_rdata[0]`` setup, ``func``
     - 467.4
     - 490.5
     - 583.3
     - 583.4
   * - ``s_axil_rdata[0]`` hold, ``func``
     - 74.1
     - 63.5
     - 62.9
     - 63.0
   * - scan hop into ``buf_sel`` (1.5) or ``tile_ctrl[4]`` (2.0), hold, ``shift``
     - 27.1
     - 33.7
     - 30.6
     - 40.9

At 1.6 the read join takes ECO 1's ``AND2`` off the path, so setup gains 23 ps and hold loses
10.6 ps, as review row E126 foresaw. At 2.1 the write join costs 70 ps of setup, within the
plan's estimate of 34 to 64 ps for the wire and about 30 ps for the two gates.

Flat timing with the grade's released partition (``make eco6-checks``, ``eco6-grade-checks``),
worst of each scene in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - 1.5 setup / hold
     - 1.6 setup / hold
     - 2.0 setup / hold
     - 2.1 setup / hold
   * - ``func`` SS
     - 22.57 / 29.28
     - 22.57 / 29.28
     - 18.10 / 23.79
     - 18.10 / 23.79
   * - ``shift`` and ``capture`` SS
     - 3773.09 / 20.90
     - 3777.70 / 25.50
     - 3756.58 / 12.64
     - 3756.47 / 12.53
   * - ``func`` FF
     - 51.65 / 10.14
     - 51.65 / 10.14
     - 81.73 / 11.82
     - 81.73 / 11.82
   * - ``shift`` and ``capture`` FF
     - 3865.45 / 9.48
     - 3865.45 / 9.48
     - 3838.81 / 10.24
     - 3838.81 / 10.24
   * - ``clk_lite`` alone, SS setup / FF hold
     - 121.60 / 14.26
     - 116.05 / 14.26
     - 258.08 / 18.67
     - 247.96 / 18.70

1.6 keeps +20 ps of setup and +5 ps of hold in every scene and clock, with the clock balance
within 7.7 ps. 2.1 keeps the grade's listed flat setup miss at +18.10 ps, not worse, on the same
path (``m_axi_wready`` to the store queue's staging macro); the check's fault case, the miss
0.01 ps worse, fails.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``eco-6``
     - ``grade-eco-6``
   * - reset paths against their bounds
     - 30 paths, least slack 10.8 ps
     - 30 paths, least slack 10.2 ps
   * - scan shift of every chain on the ECO netlist
     - 12 chains, 11,551 bits compared
     - 12 chains, 11,491 bits compared
   * - shader-port pin order
     - equal to the committed order
     - equal
   * - SLVT share
     - 6.591%
     - 19.276%
   * - top LEF against the released LEF
     - equal below the head
     - equal below the head
   * - GDS layers below V1
     - 21 of 21 equal
     - 21 of 21 equal

Each has its fault case, and each fault case fails. On the patched sources the bench passes
14 of 14 runs at each grade's period, the five four-state runs pass at each, the smoke bench
passes 8,881 checks at each, and the 11 mutants of the changed lines are all killed by
``test=errors`` or ``test=lite_reset``. The ECO 6 bench fails on the unpatched 1.5 RTL, first
on ``register write 0x00 = 0x00000000 strobe 1111: response 0, expected 2``.

Sign-off
--------

The whole sign-off of ``pls_top_eco6`` on the development build, first on a final database
read from the spliced DEF and again (20 min) on the final database as committed, passed every
check but ``record``, which needs a run with ``--record``; in the first run ``rebuilt`` also
failed, because the pin-order file was not yet written. Equivalence with the resynthesized
patched RTL, LVS, DRC, slack, electrical and frozen passed:

::

    PASS  equiv        6 of 6 items passed, 229 s
    PASS  frozen       16 of 16 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  drc          3 of 3 items passed, 1149 s
    figures: ... setup_slack_ns=0.022955 hold_slack_ns=0.009389 ...

Coverage of the 1.6 sources reads 99.8% of lines and 99.3% of branches; the new miss is the
register update's empty arm for ID and STATUS (``pls_regs.sv`` line 211 of the patched copy),
which ``write_taken`` no longer reaches.

The whole sign-off of ``pls_top_1120mhz_eco6`` on the same build, from the final database as
committed, passed every check but ``record`` (19 min):

::

    PASS  frozen       16 of 16 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  goals        12 of 12 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pls_top_1120mhz_eco6: run once with
            --record, and commit it
    figures: ... synth_cells=27908 ... setup_slack_ns=0.024967 hold_slack_ns=0.011851 ...

Its slack equals 2.0's (+25.0 and +11.9 ps), IR drop reads 1.19%, and coverage reads as at
1.6.

Both configurations then ran again with ``--record`` on the same build, one after the other
(19 min each), and passed, their figures written to ``runs/signoff.csv``:

::

    SIGNOFF PASS pls_top_eco6: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS pls_top_1120mhz_eco6: 31 passed; not applicable: antenna, faults, record

The run from a clean checkout
-----------------------------

One whole ``make signoff`` from a fresh clone of ``3b3703e`` with an empty ``HOME`` was started
and stopped by hand after 84 min, at its first whole sign-off (``pls_part``), because the rest
(about two and a half hours, ECO 6 last) could not end within the working session. Up to there
it had rebuilt releases 1.0 to 1.5 equal to their digests (``release-digests: the 1.0, 1.1,
1.2, 1.3, 1.4 and 1.5 databases equal their releases'``), and run the source checks of 1.0 to
1.2, the four-state runs, scan shift, flat timing, pin order and hand-off of 1.0, and the
checks of ECO 1 to ECO 3, every one passing and every fault case failing. The whole run with
ECO 6 and ECO 7, from a clean checkout of ``a6eb68e``, is in record *ECO 7 on releases 1.6 and
2.1*, section "The whole run from a clean checkout"; ``make release`` with the two ECO 6
configurations has not run.

Not checked
-----------

- The kit has no antenna rule, so the charge on the new wires into the spares' inputs is not
  checked; the longest is 3.75 um.
- The capture coverage of the new gates is not measured (no test patterns). ECO 1's two gates
  at the 1.6 top are dead logic whose faults cannot be detected.
- The slack table above comes from one session with both corners loaded, which the notes of
  the sign-off command warn can mix the corners of a generated clock; flat timing and the
  sign-off time each corner alone.
