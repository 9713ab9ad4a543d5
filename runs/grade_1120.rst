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
