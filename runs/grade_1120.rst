1.12 GHz grade of release 1.5
=============================

Runs ``part-grade-1120`` and ``grade-1120`` build the function of release 1.5 anew at both
levels with ``clk`` at 892 ps and ``clk_lite`` and ``axil_clk`` at 1,784 ps, with 1.5's
outline, notch, pins and shader-port pin order (plan and reasons: *BICHIR-PLS
specification*, section "1.12 GHz grade"; review: *BICHIR-PLS design review*, section
"1.12 GHz grade"). ``flow/grade.mk`` copies the 1.5 sources, applies ``grade/constraints.patch``
and ``grade/rtl.patch``, runs the 1.0 stages with ``grade/settings_part.tcl`` and
``grade/settings_top.tcl`` and puts the spare groups in with ECO 4's stage. The whole grade
takes about 5 minutes on 8 threads (``make grade``): synthesis 12 s, the partition 30 s, its
spare stage and views 30 s, the top 3 min, its spare stage 1 min.

Builds
------

Each build ran the whole grade from its committed inputs; slack is the router's extraction of
the routed top at SS in ``func`` (``final_scenes.rpt``) and the worst end of each class that
failed (``scripts/grade_paths.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - build
     - change
     - result
   * - 1
     - 1.5's sources and settings with the periods and the reset bounds of the same rules
       (``rst_n`` launched within 300 ps: 94 ps inside to the L2 valids, 234 ps to the shader
       port; ``axil_rst_n`` under one core period: 42 ps)
     - partition +65.5 ps (sign-off +72.6 ps); top -67.8 ps: ``axil_rst_n`` to
       ``s_axil_rvalid`` 85.5 ps against 42 ps (synthesis folded the pin into an ``AND4``
       behind a ``BUFx6f`` and in front of another); row adder ``next_row`` -1.1 ps; ``rst_n``
       to the L2 valids +0.6 ps; ``m_axi_wready`` to the store queue's read gate +6.9 ps;
       ``u_part3/scan_out[1]`` to ``scan_out[7]`` +21.7 ps
   * - 2
     - the reset gates as kit cells beside the ports (the pin on the last input); setup
       repair to 25 ps at the top
     - top -41.5 ps: ``axil_rst_n`` 83.5 ps, of which the flow's ``BUFx2`` port buffer took
       44.9 ps driving the five gates (6 fF) and the gate 33.2 ps; L2 valids 95.7 ps (-1.7);
       the tile engine's paths above +7 ps
   * - 3
     - port buffers ``BUFx12f`` at ``rst_n`` and ``BUFx6f`` at ``axil_rst_n``;
       ``axil_rst_n`` timed against ``axil_clk``, launched within 813 ps
     - top -27.9 ps: the bound of one core period from the pin now held the 813 ps too
       (-27.9 ps at the synchronizer); the outputs -27.4 ps, since the forwarded clock's
       latency differs by 63 ps between launch and capture; L2 valids 109.2 ps; shift hold
       -13.9 ps at the synchronizer
   * - 4
     - ``axil_rst_n`` within 750 ps and its bound ending at registers; ``rst_n`` within
       250 ps (144 ps inside); ``rst_n``'s port buffer back to the flow's
     - top -9.8 ps: the store queue's read gate -7.2 ps (the RVT clock gate's 61 ps of
       setup); L2 valids 125.6 ps (+18.4), with hold buffers of the shift mode on the shared
       net; the register link +17.5 ps
   * - 5
     - ``axil_rst_n`` within 700 ps
     - top +4.4 ps: the synchronizer +4.4 ps (700 ps and 163 ps of buffer and hold delay);
       read gate -3.8 ps; L2 valids +10.5 ps
   * - 6
     - SLVT clock gates at both levels; ``BUFx12f`` at ``rst_n`` again; ``axil_rst_n``
       within 250 ps
     - top +12.3 ps (row adder +14.5, ``scan_out[7]`` +14.5, L2 valids +21.4, ``ren_in``
       of the staging macros +22.7); the partition fell to +19.6 ps, since its repair works
       to 0 ps
   * - 7
     - setup repair to 25 ps in the partition too
     - partition +41.0 ps; top -15.2 ps: ``u_part3/scan_out[1]`` to ``scan_out[7]``
       -22.5 ps, the partition now spending its whole side of the link budget on the scan
       output (370 ps from its clock pin) and 154 ps of the top's wire after it
   * - 8
     - the partition's ``scan_out*`` budgeted 630 ps for the top's wire
     - partition +43.8 ps (sign-off +58.7 ps, SIGNOFF PASS); top +20.7 ps, worst
       ``scan_out[4]`` +12.8 ps on the spare stage's routes; the top's sign-off failed on the
       ports that the reset gates drove without a buffer (``electrical``), on the
       synchronizer's bound (-93.7 ps: 250 ps of input delay and the hold delay) and on
       ``axil_rst_n``'s hold cut on a timed input (``sdc``, ``constrained``)
   * - 9
     - a kit ``BUFx6f`` behind every reset-gated port, kept in layout; ``axil_rst_n`` within
       600 ps with its hold check and a budget in the top's sign-off configuration; a
       scripted ECO behind the spare stage
     - top +20.5 ps; the ECO found one end under its 30 ps, repaired none of it and added
       80 hold buffers, so builds 10 to 12 tried its variants and dropped it
   * - 12
     - build 9 without the ECO
     - top +20.5 ps: the grade's layout
   * - 13
     - ``axil_rst_n`` a timed input of the register link with no bound of its own
     - the sign-off of build 12 had timed the 600 ps of launch against the bound of one core
       period to the synchronizer with the forwarded clock's latency added (-331 ps at SS),
       which laypnr's timing had not; top +15.9 ps (``sh_req_var`` to the shader port's
       register +13.5 ps)
   * - 14
     - top repair to 40 ps
     - top +21.8 ps on the router's extraction, every class above +21 ps; flat timing
       +10.98 ps (``sh_req_var[0]`` to ``u_shader_in.port_fields[5]`` through three hold
       buffers, with the flat reference among the partitions' registers), the partitions'
       clocks +15 to +22 ps after the top's, from latency views that read -inf
   * - 15
     - the partition's latency views without the spare flops (160.80 ps at SS)
     - top +25.2 ps; the gap buffers leave the partitions within 3.5 ps of the top's mean by
       the tree builder's estimate; flat timing +18.10 ps; the top's sign-off failed only
       ``electrical``: an ``INVx1`` of the constant ``scan_en`` tree drove 25 fF with 363 ps
       of slew at SS against 320 ps, which timing and repair do not see on a constant net
   * - 16, 17
     - a scripted ECO behind the spare stage (``flow/grade_eco.tcl``): the case analysis of
       ``scan_en`` and ``test_mode`` lifted, slew and load repaired on the extracted wires,
       the constants put back for the reports (build 16 read the constraints again instead,
       which left the reports wrong but not the layout)
     - one cell resized, one buffer added; SIGNOFF PASS of ``pls_top_1120mhz``; flat timing
       +18.10 ps: the grade's layout

The three attempts at the flat margin of +20 ps are builds 6 to 13 (repair to 25 ps: worst
+12 to +21 ps, a different class in each build), build 9 (a scripted repair to 30 ps on the
routed wires: laypnr's repair of routed timing aims its rounds at 0 ps whatever margin its
repair is given, and OpenROAD's repair found the one end under 30 ps beyond reach and added
80 hold buffers) and builds 14 to 17 (repair to 40 ps and finite latency views: +18.10 ps).
What limits the last: the worst end, ``m_axi_wready`` to the read enable of the store
queue's staging macro ``u_storeq.u_lo``, carries a hold delay cell for the port's minimum
delay of 0 ps and the macro's hold, and flat timing takes its reference at the mean of all
registers, the partitions' among them, which lie +12 to +15 ps after the top's. The
sign-off's own slack of the same end, with the top's reference, is +26.3 ps.

Sign-off
--------

The grade's sign-off runs, first on the build at commit ``5582b32`` and then in the whole
``make signoff`` from a clean checkout of ``49f7bec`` (below), which wrote the same figures
into ``runs/signoff.csv`` (the file came out unchanged)::

   SIGNOFF PASS pls_part_1120mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS pls_top_1120mhz: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       4 of 4 items passed    (ports, pins, pin_order, outline: 0 changes)
   PASS  levels       1 of 1 items passed    (pls_part: build/signoff/pls_part_1120mhz/report.json says PASS)
   PASS  slack        54 of 54 items passed  (output_setup/func/SS +24.97 ps, axil_rst_n to
                                              s_axil_awready; setup/func/SS +26.35 ps, m_axi_wready
                                              to u_tile.u_storeq.u_lo.u_macro/ren_in)
   PASS  electrical   19 of 19 items passed

.. figure:: ../doc/images/pls_top_1120mhz.png

   ``pls_top`` of run ``grade-1120`` (``make picture-grade``).

.. figure:: ../doc/images/pls_part_1120mhz.png

   ``pls_part`` of run ``part-grade-1120``.

The whole run from a clean checkout
-----------------------------------

``make signoff`` ran once from a fresh clone of ``49f7bec`` with an empty ``HOME`` on a new
machine (15 cores), with ``build/`` empty: 145 min 23 s, exit 0. It rebuilt every release;
the 1.0 to 1.5 databases equalled the digests in ``runs/release_digests.txt``, written on the
machine before; every own check of every release passed but the grade's listed flat-setup
miss, which ``grade-flat-timing-miss`` holds as listed, and every fault case failed; the
whole sign-off passed for ``pls_part``, ``pls_part_eco4``, ``pls_top_eco4``, ``pls_part_eco5``,
``pls_top_eco5``, ``pls_part_1120mhz`` and ``pls_top_1120mhz``. Both grade levels came out of
it with the same digests as an earlier ``make grade`` in a second build folder on that
machine (``d07ef59e...`` for the top's ``final.odb``); those digests are now
``runs/release_digests_2.0.txt``, written by ``make release-digests-2.0-write`` from the
run's build folder. ``make release-digests-2.0`` checks them in later runs of ``make
signoff``; it was added after this run, and ran on the second build folder: six of six
equal, and its fault case failed as it must. Lines of that run's log::

   release-digests: the 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 databases equal their releases'
   grade-checks: every check passed and every fault case failed on build/pnr/pls_part_1120mhz and build/pnr/pls_top_1120mhz
   SIGNOFF PASS pls_part_1120mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top_1120mhz: 31 passed; not applicable: antenna, faults, record

``make release`` then ran on the run's build folder (the same checkout): exit 0 in 138 min
55 s, SIGNOFF PASS with the release bars (``record`` included) for all eleven configurations,
``pls_part``, ``pls_top``, ``pls_top_eco1`` to ``pls_top_eco3``, both levels of 1.4 and 1.5,
and::

   SIGNOFF PASS pls_part_1120mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top_1120mhz: 32 passed; not applicable: antenna, faults

CI (``.ci/run``) from a fresh clone of ``d4635e5`` with an empty ``HOME``: 38 of 38 steps
passed in 22 min 4 s, run beside ``make release`` on the same machine; alone, at
``2871f55``, it took 14 min 26 s.

The grade's own checks in that run, and 1.5's in the same run (``eco5-checks``), with the
grade's one miss:

.. list-table:: Own checks of the whole run of 49f7bec, 1.5 against the grade
   :header-rows: 1

   * - check
     - 1.5
     - 2.0
   * - flat setup, ``func`` SS / FF (at least +20 ps)
     - +22.57 / +51.65 ps
     - +18.10 (miss, listed) / +81.73 ps
   * - flat hold, ``func`` SS / FF (at least +5 ps)
     - +29.28 / +10.14 ps
     - +23.79 / +11.82 ps
   * - flat, ``shift`` and ``capture``, setup SS / hold FF
     - +3,773.09 / +9.48 ps
     - +3,756.58 / +10.24 ps
   * - ``clk`` alone, setup SS / hold FF
     - +28.87 / +10.14 ps
     - +18.10 / +11.82 ps
   * - ``clk_lite`` alone, setup SS / hold FF
     - +121.60 / +14.26 ps
     - +258.08 / +18.67 ps
   * - ``axil_clk`` alone, setup SS / hold FF
     - +564.99 / +25.36 ps
     - +25.23 / +20.55 ps
   * - ``rst_n`` to the L2 valids, ``func`` SS
     - 119.0 ps, +26.0 (145 ps inside)
     - 94.9 ps, +49.1 (144 ps inside)
   * - ``rst_n`` to ``sh_req_ready`` / ``sh_rsp_valid``, ``func`` SS
     - 135.3 / 137.8 ps, +149.7 / +147.2
     - 156.5 / 158.3 ps, +127.5 / +125.7
   * - ``axil_rst_n`` to the register link, ``func`` SS
     - 70.4 ps worst, +22.6 (93 ps inside)
     - 220.6 ps worst, +25.2 (timed on ``axil_clk`` from 600 ps)
   * - clock balance, worst partition from the top's mean, SS / FF
     - -7.7 / +4.5 ps
     - +15.2 / +9.3 ps
   * - SLVT share, partition / top
     - 2.820% of 11,807 / 6.591% of 38,157
     - 4.146% of 11,312 / 19.276% of 38,804
   * - hold buffers, partition / top (top under 3,000)
     - 1,186 in 447 / 2,278 in 926
     - 887 in 418 / 2,922 in 1,213
   * - spare groups, partition / top
     - 180 in 12 / 315 in 21
     - 165 in 11 / 315 in 21
   * - scan chains, partition / top's own (shift simulation of every chain)
     - 1,161 + 1,161 / 2,210 + 2,210 + 2,218 + 2,211
     - 1,161 + 1,161 / 2,212 + 2,212 + 2,212 + 2,213
   * - pin order, floorplan, LEF against 1.5
     - reference
     - equal (the top's LEF below its head)

Hold buffers by class, from the class tables of both runs of the trace
(``scripts/grade_hold_compare.py`` on ``hold_summary.rst`` of ``eco5-checks``' after-state and
of ``grade-hold-buffers``; generated, eight classes by name at each level). 1.5's counts are
those after ECO 5's power stage, which took 253 hold buffers out of the top (110 to 12 on the
divided-clock registers into gated ones) and made others delay cells; the grade has no power
stage. At the top the grade holds 178 more buffers in the same 537 chains of the shader
port's inputs, which ``shift`` at SS asks for:

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - 1.5 buffers (chains)
     - 2.0 buffers (chains)
   * - ``pls_part``
     - port rq
     - register root
     - 555 (150)
     - 458 (150)
   * - ``pls_part``
     - register gated
     - macro
     - 296 (187)
     - 156 (146)
   * - ``pls_part``
     - port tc
     - register root
     - 270 (74)
     - 218 (73)
   * - ``pls_part``
     - port tile
     - register root
     - 35 (18)
     - 18 (18)
   * - ``pls_part``
     - register root
     - register SI root
     - 3 (3)
     - 11 (11)
   * - ``pls_part``
     - register root
     - macro
     - 9 (6)
     - 6 (6)
   * - ``pls_part``
     - register gated
     - register SI gated
     - 4 (4)
     - 9 (9)
   * - ``pls_part``
     - port rst_n
     - register root
     - 4 (1)
     - 3 (1)
   * - ``pls_part``
     - 4 other classes
     - 
     - 10 (4)
     - 8 (4)
   * - ``pls_part``
     - all
     - 
     - 1,186 (447)
     - 887 (418)
   * - ``pls_top``
     - port sh
     - register gated
     - 1,562 (537)
     - 1,740 (537)
   * - ``pls_top``
     - register gated
     - macro
     - 326 (144)
     - 330 (186)
   * - ``pls_top``
     - register divided
     - register gated
     - 12 (8)
     - 286 (126)
   * - ``pls_top``
     - port m_axi
     - register gated
     - 114 (77)
     - 177 (116)
   * - ``pls_top``
     - port s_axil
     - register divided
     - 87 (42)
     - 89 (43)
   * - ``pls_top``
     - register gated
     - register SI gated
     - 34 (31)
     - 68 (67)
   * - ``pls_top``
     - register root
     - macro
     - 44 (24)
     - 67 (19)
   * - ``pls_top``
     - register gated
     - register gated
     - 0 (0)
     - 47 (41)
   * - ``pls_top``
     - 16 other classes
     - 
     - 99 (63)
     - 118 (78)
   * - ``pls_top``
     - all
     - 
     - 2,278 (926)
     - 2,922 (1,213)

Against 1.5
-----------

From the sign-off reports of both grade levels and of the 1.5 levels in the whole run of
``bd6529e`` (``scripts/grade_compare.py``); the whole run of ``49f7bec`` wrote the same
figures for all four. Power is at TT with each level's workload of 1.5,
which runs 5.4% shorter at the faster clock; the grade has no power recovery.

.. list-table:: Sign-off figures, 1.5 (whole run of bd6529e) against the grade
   :header-rows: 1

   * - figure
     - ``pls_part`` 1.5
     - ``pls_part`` 2.0
     - ``pls_top`` 1.5
     - ``pls_top`` 2.0
   * - ``setup_slack_func_SS_ps``
     - 43.57
     - 58.73 (+15.16 (+34.8%))
     - 22.95
     - 24.97 (+2.016 (+8.8%))
   * - ``hold_slack_func_FF_ps``
     - 12.43
     - 9.697 (-2.737 (-22.0%))
     - 9.389
     - 11.85 (+2.462 (+26.2%))
   * - ``setup_slack_shift_SS_ps``
     - 6623
     - 6721 (+97.35 (+1.5%))
     - 3836
     - 3812 (-23.97 (-0.6%))
   * - ``hold_slack_shift_FF_ps``
     - 12.43
     - 9.697 (-2.737 (-22.0%))
     - 9.389
     - 11.85 (+2.462 (+26.2%))
   * - ``hold_slack_capture_FF_ps``
     - 12.43
     - 9.697 (-2.737 (-22.0%))
     - 9.389
     - 11.85 (+2.462 (+26.2%))
   * - ``clock_latency_ps``
     - 175.6
     - 162.3 (-13.31 (-7.6%))
     - 387.6
     - 383.5 (-4.047 (-1.0%))
   * - ``clock_skew_ps``
     - 13.24
     - 16.69 (+3.45 (+26.1%))
     - 231.7
     - 259.5 (+27.81 (+12.0%))
   * - ``clock_slew_ps``
     - 31.88
     - 32.13 (+0.251 (+0.8%))
     - 33.2
     - 28.53 (-4.666 (-14.1%))
   * - ``synth_cells``
     - 1.005e+04
     - 9962 (-92 (-0.9%))
     - 2.784e+04
     - 2.817e+04 (+326 (+1.2%))
   * - ``placed_cells``
     - 1.181e+04
     - 1.131e+04 (-495 (-4.2%))
     - 3.816e+04
     - 3.88e+04 (+647 (+1.7%))
   * - ``cell_area_um2``
     - 1799
     - 1776 (-23.02 (-1.3%))
     - 5906
     - 6149 (+243.3 (+4.1%))
   * - ``utilisation_pct``
     - 56.19
     - 55.92 (-0.2775 (-0.5%))
     - 45.88
     - 46.14 (+0.256 (+0.6%))
   * - ``wire_length_um``
     - 1.003e+05
     - 1.016e+05 (+1335 (+1.3%))
     - 6.141e+05
     - 6.089e+05 (-5232 (-0.9%))
   * - ``power_mw``
     - 27.35
     - 28.34 (+0.9955 (+3.6%))
     - 157.3
     - 165.1 (+7.787 (+4.9%))
   * - ``macro_power_mw``
     - 23.99
     - 24.65 (+0.6595 (+2.7%))
     - 140.8
     - 146.1 (+5.294 (+3.8%))
   * - ``clock_power_mw``
     - 0.6256
     - 0.626 (+0.000448 (+0.1%))
     - 3.104
     - 3.536 (+0.4315 (+13.9%))
   * - ``sequential_power_mw``
     - 1.487
     - 1.571 (+0.08429 (+5.7%))
     - 6.507
     - 7.108 (+0.6003 (+9.2%))
   * - ``combinational_power_mw``
     - 1.25
     - 1.501 (+0.2512 (+20.1%))
     - 6.89
     - 8.351 (+1.461 (+21.2%))
   * - ``internal_power_mw``
     - 13.47
     - 14.38 (+0.9108 (+6.8%))
     - 31.39
     - 34.18 (+2.797 (+8.9%))
   * - ``switching_power_mw``
     - 1.355
     - 1.437 (+0.08244 (+6.1%))
     - 8.015
     - 8.948 (+0.933 (+11.6%))
   * - ``leakage_power_mw``
     - 0.5223
     - 0.5245 (+0.002275 (+0.4%))
     - 0.5495
     - 0.624 (+0.07453 (+13.6%))
   * - ``ir_drop_pct``
     - 0.588
     - 0.6809 (+0.09286 (+15.8%))
     - 1.145
     - 1.186 (+0.04114 (+3.6%))
   * - ``workload_ns``
     - 4814
     - 4554 (-260.4 (-5.4%))
     - 9494
     - 8981 (-513.5 (-5.4%))
   * - ``standard_cell_power_mw``
     - 3.362
     - 3.698 (+0.336 (+10.0%))
     - 16.5
     - 18.99 (+2.493 (+15.1%))
