First placement of both levels
==============================

The first floorplans and placements of ``pls_part`` and ``pls_top`` were run on the
synthesized netlists as they landed, with ``make place-part``, ``make abstract-part`` and
``make place-top``. Timing is estimated from the placement at SS with ideal clocks. Three
runs of the top decided a setting, each on one netlist with only that setting changed.

Repeaters during spreading
--------------------------

Timing-driven global placement buffered and sized the netlist while it spread the cells.
At the top it strung repeaters along the L2 and link nets, and detailed placement then
ended far from closure:

::

   [INFO GPL-1013] Total timing-driven delta area: 1260.78 (+22.47%)
   worst slack max -202.541
   tns max -2683.812

Many of the 9,342 ``rebuffer`` cells stood on nets that repair after spreading buffers
anyway. With spreading told to leave the netlist alone, repair after it left 2,264 fewer
cells, and the slack improved on the same netlist.

L2 handshake pins
-----------------

The worst paths ran from ``m_axi_wready`` into the store queue's ``count`` and ``reserved``
counters. The pin sat under ``u_part2``, where no row allows a buffer, so the first 88 um of
the net ran unbuffered on M7 with a slew of 153 ps at the pin:

::

   1   18.898  152.731   54.574  524.574 ^ m_axi_wready (in)

The south pins now start at the west end of the edge with the L2 handshakes and burst
controls, over the rows between the strip and ``u_part1``, and the address and data buses
follow over the partitions.

Logic rebuilt by repair
-----------------------

The rest of that path is a ripple carry of seven full adders behind the handshake. Setup
repair that keeps the logic as synthesized left it at -72 ps. At the top, repair may now
rebuild logic. The partition, which meets, keeps its logic.

.. list-table:: Top, placed, SS
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - placed cells
   * - buffering during spreading
     - -202.5 ps
     - -2,684 ps
     - 37,284
   * - no buffering during spreading
     - -95.9 ps
     - -627 ps
     - 35,020
   * - L2 handshakes at the west end of the south edge
     - -29.9 ps
     - -172 ps
     - not counted
   * - two tracks between shader pins on one layer (logic kept)
     - -72.3 ps
     - -512 ps
     - not counted
   * - logic rebuilt by repair
     - -22.1 ps
     - -65 ps
     - not counted

The step from -29.9 to -72.3 ps came from a small change of the west pins alone, so the
top's placed slack moves by about 40 ps between placements that differ in detail. The last
row's remaining misses were ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``,
driven from a register on ``clk`` against the forwarded ``axil_clk``. On a later netlist
they meet, and so do both levels: the partition with +50 ps and the top with +52 ps, with
34,919 placed cells at the top.

Top power grid
--------------

The first top grid had M5, M6 and M7 straps at 10.8 um and M8 at 21.6 um. Its estimated
drop was worst at the staging macros, 8.36 um wide, which the M5 straps of the core hardly
crossed:

::

   u_tile.u_storeq.u_hi.u_macro,VDD,M1,185.4580,235.1040,0.592115

.. list-table:: Top grid, estimated VDD drop on one placement
   :header-rows: 1

   * - grid
     - partitions' power
     - drop
   * - M5, M6, M7 at 10.8 um, M8 at 21.6 um
     - left out
     - 6.01%
   * - M5 at 5.4 um, M5 straps of their own over the staging macros
     - counted
     - 3.88%
   * - M6 and M7 at 5.4 um too, M8 at 10.8 um
     - counted
     - 1.25%

The flow's own run of ``make ir-estimate`` then read 1.61% at the top and 0.58% in the
partition, against limits of 2% and 1%. These are estimates from placement power at
default activity. Sign-off's IR check was not run.

Floorplan check
---------------

``make check-floorplan`` passed on both levels. It failed, as it must, on a copy of the
placed partition DEF with ``u_bank2`` mirrored and ``u_bank3`` moved to (40, 30) um:

::

   FAIL  bank orientation: u_bank2.u_macro is MY
   FAIL  bank halo: u_bank3.u_macro keeps 1.08 um free, 164 rows reach in
   FAIL  bank pin channel: u_bank3.u_macro has a 4.32 um soft keep-out on its pin side
   FAIL  bank edge: u_bank3.u_macro stands on the core's south edge
   check_floorplan part place_detail_bad: 24 passed, 4 failed

It also fails on the wrong settings of ``make check-floorplan-fault``. Early sign-off
(``--early``) passed on the placed DEF of both levels, taps included.

Not done yet: scan chains are unstitched, and the clock tree, hold repair and routing are
still to come. The top's 34,919 placed cells stand close to its ceiling of 36,000 before
those add theirs.
