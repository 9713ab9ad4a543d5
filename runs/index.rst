Runs
====

Each row is one run of the flow that decided something. Slack is at SS with the run's
clocks (ideal before the clock tree), in ps. Area is the standard-cell area of the level in
um2, macros and partitions aside. A record of the run, where there is one, gives the reports
and the diagnosis.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - 8894e17
     - ``pls_part``
     - detailed placement
     - +49.9
     - 0
     - -5.0 (ideal clocks, before hold repair)
     - not run
     - not run
     - 1,701
     - *First placement of both levels*
   * - place-1
     - 8894e17
     - ``pls_top``
     - detailed placement
     - +72.2
     - 0
     - -4.9 (ideal clocks, before hold repair)
     - not run
     - not run
     - 6,084
     - *First placement of both levels*
   * - part-route-1a
     - 1a22641
     - ``pls_part``
     - routed, GDS
     - +25.5
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router; deck not run)
     - 1,766
     - *First routed partition*
   * - part-route-1
     - 0cef8ea
     - ``pls_part``
     - sign-off passed
     - +63.0
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 1,799
     - *First routed partition*
   * - part-route-2
     - 26a5bd3
     - ``pls_part``
     - sign-off passed
     - +35.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 1,840
     - *First routed partition*
   * - top-route-1a
     - 69012a2
     - ``pls_top``
     - routed, GDS, sign-off without function and decks
     - +33.6
     - 0
     - +13.4 (FF)
     - 0
     - 0 (router; deck not run)
     - 6,704
     - *First routed top*
   * - top-route-1
     - 14e9ccf
     - ``pls_top``
     - sign-off open on the gate-level runs
     - +49.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 6,717
     - *First routed top*
   * - top-route-2
     - 03bc720
     - ``pls_top``
     - sign-off passed (layout of top-route-1)
     - +49.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 6,717
     - *Top sign-off after the bench's reset fix*
   * - part-route-2
     - 721298c
     - ``pls_part``
     - sign-off passed again, same layout
     - +35.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 1,840
     - *First routed partition*
   * - part-route-3
     - 83b3dbf
     - ``pls_part``
     - sign-off passed, whole run from a clean checkout, release bars passed
     - +49.3
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 1,810
     - *Whole sign-off run from a clean checkout, and release 1.0*
   * - top-route-3
     - 83b3dbf
     - ``pls_top``
     - sign-off passed, whole run from a clean checkout, release bars passed
     - +62.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,971
     - *Hold buffers, clock balance and margins*; *Whole sign-off run from a clean checkout, and release 1.0*
   * - part-route-3
     - e2d1c7c
     - ``pls_part``
     - rebuilt unchanged in the whole run of release 1.1, sign-off passed
     - +49.3
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 1,810
     - *ECO 1 on release 1.0*
   * - top-route-3
     - e2d1c7c
     - ``pls_top``
     - rebuilt unchanged in the whole run of release 1.1, sign-off passed
     - +62.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,971
     - *ECO 1 on release 1.0*
   * - eco-1
     - e2d1c7c
     - ``pls_top`` 1.1
     - ECO 1 on the routed 1.0 top, sign-off passed, whole run from a clean checkout
     - +40.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,992
     - *ECO 1 on release 1.0*
   * - part-route-3
     - 44c43db
     - ``pls_part``
     - rebuilt unchanged in the whole run of release 1.2 (digests equal), sign-off passed
     - +49.3
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 1,810
     - *ECO 2 on release 1.1*
   * - top-route-3
     - 44c43db
     - ``pls_top``
     - rebuilt unchanged in the whole run of release 1.2 (digests equal), sign-off passed
       (``make signoff-releases``)
     - +62.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,971
     - *ECO 2 on release 1.1*
   * - eco-1
     - 44c43db
     - ``pls_top`` 1.1
     - rebuilt unchanged in the whole run of release 1.2 (digests equal), sign-off passed
       (``make signoff-releases``)
     - +40.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,992
     - *ECO 2 on release 1.1*
   * - eco-2
     - 44c43db
     - ``pls_top`` 1.2
     - ECO 2 on the routed 1.1 top, sign-off passed, whole run from a clean checkout
     - +27.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,993
     - *ECO 2 on release 1.1*
   * - part-route-3
     - 0b8ba6f
     - ``pls_part``
     - rebuilt unchanged in the whole run of release 1.3 (digests equal), sign-off passed
     - +49.3
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 1,810
     - *ECO 3 on release 1.2*
   * - eco-2
     - 0b8ba6f
     - ``pls_top`` 1.2
     - rebuilt unchanged in the whole run of release 1.3 (digests equal)
     - +27.4
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,993
     - *ECO 3 on release 1.2*
   * - eco-3
     - 0b8ba6f
     - ``pls_top`` 1.3
     - ECO 3 on the routed 1.2 top, sign-off passed, whole run from a clean checkout
     - +23.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 5,996
     - *ECO 3 on release 1.2*
   * - part-eco-4
     - b7a2c6c
     - ``pls_part`` 1.4
     - spare groups on the routed ``part-route-3``, sign-off passed, whole run from a clean
       checkout
     - +49.2
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 1,832
     - *ECO 4 on release 1.3*
   * - eco-4
     - b7a2c6c
     - ``pls_top`` 1.4
     - spare groups on the routed 1.3 top with the partition of ``part-eco-4``, sign-off
       passed, whole run from a clean checkout
     - +23.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 6,035
     - *ECO 4 on release 1.3*
   * - part-eco-5
     - bd6529e
     - ``pls_part`` 1.5
     - power recovery on the routed 1.4 partition, sign-off passed, whole run from a clean
       checkout
     - +43.6
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 1,799
     - *ECO 5 on release 1.4*
   * - eco-5
     - bd6529e
     - ``pls_top`` 1.5
     - power recovery on the routed 1.4 top with the partition of ``part-eco-5``, sign-off
       passed, whole run from a clean checkout
     - +23.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 5,906
     - *ECO 5 on release 1.4*
   * - part-grade-1120
     - 5582b32
     - ``pls_part`` 2.0 (1.12 GHz)
     - the grade built anew at 892 ps with its spare groups (build 8 of the record), sign-off
       passed; rebuilt equal (same digests and figures) in the whole run from a clean
       checkout of 49f7bec
     - +58.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 1,776
     - *1.12 GHz grade of release 1.5*
   * - grade-1120
     - 5582b32
     - ``pls_top`` 2.0 (1.12 GHz)
     - the grade built anew at 892 ps with the partition of ``part-grade-1120``, spare groups
       and the scripted ECO (build 17), sign-off passed; flat setup +18.10 ps, a listed miss;
       rebuilt equal in the whole run from a clean checkout of 49f7bec
     - +25.0
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 6,149
     - *1.12 GHz grade of release 1.5*
   * - eco-6
     - c5a6541
     - ``pls_top`` 1.6 (1.06 GHz)
     - ECO 6 on the 1.5 top, metal only: 2 spares of ``g03`` and one ``D`` moved, 8 nets routed
       again on M2 to M4 with every other wire held; SIGNOFF PASS with ``--record`` on the
       development build; flat setup +22.57 ps, hold +9.48 ps
     - +23.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 5,906
     - *ECO 6 on releases 1.5 and 2.0*
   * - grade-eco-6
     - c5a6541
     - ``pls_top`` 2.1 (1.12 GHz)
     - ECO 6 on the 2.0 top, metal only: 4 spares of ``g03``, 10 nets routed again on M2 to M4
       with every other wire held; SIGNOFF PASS with ``--record`` on the development build;
       flat setup +18.10 ps (the grade's listed miss, not worse), hold +10.24 ps
     - +25.0
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 6,149
     - *ECO 6 on releases 1.5 and 2.0*
   * - eco-7
     - d8a71b8
     - ``pls_top`` 1.7 (1.06 GHz)
     - ECO 7 on the 1.6 top: the register file's second reset synchronizer, 6 cells added in
       free sites with every 1.6 cell locked, 12 nets routed again; SIGNOFF PASS with
       ``--record``; flat setup +22.57 ps, hold +9.48 ps
     - +23.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,907
     - *ECO 7 on releases 1.6 and 2.1*
   * - grade-eco-7
     - 1e69408
     - ``pls_top`` 2.2 (1.12 GHz)
     - ECO 7 on the 2.1 top in its fourth form: the pin itself into the register file's reset,
       3 cells added in free sites with every 2.1 cell locked, 8 nets routed again; SIGNOFF
       PASS with ``--record``; flat setup +18.10 ps (the grade's listed miss, not worse), hold
       +10.24 ps. The first three forms failed: a synchronizer on ``clk`` missed its bound by
       363 ps, a longer bound broke the SDC limit, and a gate with ``test_mode`` failed the
       crossings configuration and moved the listed miss by 0.01 ps
     - +25.0
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 6,149
     - *ECO 7 on releases 1.6 and 2.1*
