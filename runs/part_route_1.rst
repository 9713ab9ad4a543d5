First routed partition
======================

``pls_part`` was taken from its detailed placement through scan stitching, the clock tree,
global and detailed routing and the finish to ``final.def`` and ``final.gds``, and its
views were written from the routed layout. The flow is ``make final-part abstract-part``,
and each whole sign-off run was ``signoff run signoff/pls_part.toml --out build/signoff_part``.
Three layouts were signed off in turn. The last, built by commit 26a5bd3, ended with
``SIGNOFF PASS pls_part`` in a run with ``--record``, which wrote ``runs/signoff.csv``.

.. list-table:: Routed partition, last whole sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` at SS
     - +35.7 ps
   * - setup TNS
     - 0
   * - hold WNS, every mode at FF
     - +13.1 ps
   * - global-route overflow
     - 0
   * - router violations, DRC markers judged
     - 0, 0
   * - standard-cell area (no fill, decap or tap)
     - 1,839.7 um2
   * - placed cells (no fill, decap or tap), utilization
     - 12,263, 56.7%
   * - clock latency at SS, skew, port skew
     - 176 ps, 13.9 ps, 9.9 ps
   * - clock slew at the registers, TT
     - 31.5 ps
   * - wire length
     - 99,564 um
   * - power at the workload, static drop
     - 27.6 mW, 0.59%

The worst setup path runs from the input queue's ``stored[135]`` of entry 1 to the pack
significand of channel 0, as at placement. The worst hold paths are a link input
(``rq_data[61]`` into ``u_inq.in_data[61]``) and ``u_outq.first[129]`` into ``first[130]``.

Port buffers
------------

The first routed layout met timing but failed the electrical check of sign-off:

::

   FAIL  electrical   18 of 19 items passed, 98 s
           fail port_buffers: 18 ports meet logic with no buffer or pad between: rq_valid, rs_credit, tc_valid, tile_buf, tile_mask[0] and 13 more

These inputs drove ``AND2x2`` gates straight from the pin. A first fix buffered every input
that met any cell other than a buffer or inverter, which put 242 buffers on the link inputs
that end in registers. Sign-off does not ask for those, so the rule now leaves out
registers too, and 23 inputs get a ``BUFx2`` beside their pin.

Hold on extracted wires
-----------------------

With hold repaired on the global routes at a margin of 10 ps, sign-off read +5.0 ps of
hold at FF, on ``tile_write`` into ``u_tile.job_write``, and the flow's own extraction
read +0.3 ps at a bank input (``u_bank0.u_macro/ce_in``), against 10 ps on the global
routes.
Detailed routing is now followed by the router's repair on extracted wires, with the same
10 ps margin and ``scan_en`` free. In the second layout it added 295 hold buffers and
routed them clean:

::

   [INFO RCX-0910] Routed: setup slack 53.757, total 0.000, hold slack 8.785, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 53.758, total 0.000, hold slack 13.100, pins at or over limits 0.

The worst hold path at sign-off is now a link input, ``rq_data[125]`` into
``u_inq.in_data[125]``, and the worst setup path runs from ``u_outq.first[128]`` to the
unpack window of channel 1.

Clock port
----------

The rule for port buffers first looked only at the loads of each input, and ``clk`` meets
the clock gates and the banks, so it got a ``BUFx2`` before the tree was built. Sign-off
passed that layout, clocks included, but the trunk ran through the small buffer:

::

   11.1   14.3 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   13.0   27.3 ^ port_buffer275/Y (BUFx2_ASAP7_75t_R)
   16.1   43.4 ^ clkbuf_0_port_net275/Y (BUFx16f_ASAP7_75t_L)

The clock ports are now left out, and the tree's own skew fell from 23.4 to 5.7 ps. Setup
at sign-off came out 27 ps lower, on the input queue to pack path that was also the worst
at placement, and repair after the tree added 1,133 hold buffers where it had added 790.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - layout
     - setup WNS
     - hold WNS
     - clock skew
     - electrical
   * - first routed layout
     - +25.5 ps
     - +5.0 ps
     - not read
     - 18 ports without a buffer
   * - port buffers, repair on extracted wires
     - +63.0 ps
     - +11.5 ps
     - 29.4 ps
     - passed
   * - clock port left to the tree
     - +35.7 ps
     - +13.1 ps
     - 13.9 ps
     - passed

Banks on the clock tree
-----------------------

The banks were first hung on the nearest leaf net of the register tree. That put up to 44 um
of wire on one leaf, and the registers on it arrived 33 ps late:

::

   34.2   96.7 ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
   32.8  129.4 ^ u_issue.read_chan[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

Each bank now has a buffer of its own beside its clock pin, fed from the net that feeds the
nearest leaf. On the same placement and tree settings and a hold margin of 15 ps, repair
after the tree then took 1,176 hold buffers instead of 2,255. These runs still had the port
buffer in the trunk.

Not checked
-----------

The DRC deck ran on 36 of the die's 99 windows, and 13,593 markers in ten rules that stock
blocks break too were not judged. The banks are black boxes in LVS and DRC, since the kit
has no layout for ``fakeram_256x64``, and paths through them rest on its typical view. The
scan chains are checked by ``make scan-sim-part`` alone, since sign-off compares the
netlist with ``scan_en`` at 0. No lockup latch was needed, so none is inserted, and the
partition's views have not yet been timed by the top against flat timing.

The flow's own report after extraction reads about -2 ps of hold at a bank input at FF
(``u_bank1.u_macro/wd_in[50]``), where the router's repair and sign-off read over +13 ps on
the same layout. The cause was not found.

The first whole run failed ``record`` only, because ``runs/signoff.csv`` had no row for
``pls_part``:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pls_part: run once with --record, and commit it
