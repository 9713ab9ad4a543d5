First routed top
================

``pls_top`` was taken from its detailed placement through the scan hookup, the clock tree,
global and detailed routing and the finish to ``final.def`` and ``final.gds``, with the
routed partition's views and GDS. The flow is ``make final-top``, and the top was timed
flat across both levels with ``make flat-timing``. The sign-off runs were
``signoff run signoff/pls_top.toml --out build/signoff_top_layout --only layout,timing,logic,lvs,levels``
on the first routed layout (run ``top-route-1a``) and the whole run
``signoff run signoff/pls_top.toml --out build/signoff_top`` on the second (``top-route-1``),
which was built again on the RTL with the reset shader error flag, once plainly and once with
``--record``.

.. list-table:: Routed top, run ``top-route-1``, whole sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, worst mode and corner (``func`` at SS)
     - +49.3 ps
   * - setup TNS
     - 0
   * - hold WNS, worst mode and corner (FF)
     - +14.0 ps
   * - flat timing, ``func`` at SS and FF (setup, hold)
     - +29.5 ps, +1.4 ps
   * - flat timing, ``shift`` and ``capture`` (hold at SS, FF)
     - +32.7 ps, +13.2 ps
   * - global-route overflow, first routes and final
     - 13,592 tracks, 0
   * - router violations, DRC markers judged
     - 0, 0
   * - standard-cell area (no fill, decap or tap)
     - 6,716.8 um2
   * - placed cells, of which hold buffers, utilization
     - 46,790, about 11,500, 46.7%
   * - clock latency at SS, skew, port skew
     - 346 ps, 270 ps, 13.7 ps
   * - clock slew at the registers, TT
     - 59.0 ps, against a limit of 60 ps
   * - power at the workload, static drop
     - 160.4 mW, 1.16%

Scan hookup
-----------

The RTL ties ``scan_out`` low and leaves the partitions' scan pins open. The stage first
hands each partition's ``scan_out[1:0]`` to the port buffers of ``scan_out[2p+1:2p]``, so
that ``scan_in[2p+1:2p]`` runs through ``u_part<p>`` alone. The stitch by location then takes
the top's own chains, which ``scan_chains`` in the top's settings limits to indices 8 to 11:

::

   scan stitch: chain 8: 2210 flops, 8543 um from pin to pin, 2 strips
   scan stitch: chain 9: 2210 flops, 9219 um from pin to pin, 2 strips
   scan stitch: chain 10: 2210 flops, 5601 um from pin to pin, 12 strips
   scan stitch: chain 11: 2211 flops, 4149 um from pin to pin, 18 strips

Every flop is on ``clk`` or on ``clk_lite``, which ``test_mode`` makes ``clk`` in both test
modes, and the tree is balanced across both. Hold in ``shift`` passes at every corner, so
no lockup latch is inserted. One hop of a chain ran from the divider flop's QN, the root of
``clk_lite``, into ``u_regs.tile_ctrl[3]``. Repair adds no hold buffer on a clock net, and
the hop stayed at -233 ps of hold until the chain was given a buffer of its own behind
that QN.

``make scan-sim-top`` shifts a random stream through all twelve chains of the routed
netlists in the four-state simulator and passed with 11,475 bits compared. The copy with
the first SI of the netlist tied low failed, as it must:

::

   scan-sim-top: the chain with a cut fails, as it must: chain 10, shift 2211: scan_out 1, expected 0

Clock tree
----------

The tree is built from the west ``clk`` pin with LVT buffers and a skew bound of 30 ps.
The staging macros leave the tree while it is built and then get a ``BUFx12f`` each beside
their clock pins, fed from the net above the nearest ungated leaf. The partitions' pins are
sinks with the insertion delay of their routed views (169 to 227 ps at SS), so their pins
are reached earlier than the top's registers, by about that much.

The first tree clocked ``clk_lite``'s registers 248 ps after ``clk``'s, because the
divider flop sat at an ordinary leaf and its clock to output, the select gate and
``clk_lite``'s own tree came on top. The stage now moves the divider flop's clock up the
tree, and takes again the net that the result calls for, since the wire to a higher net adds
delay of its own:

::

   clk_lite 257.9 ps after clk, divider clock wanted at 113.3 ps, from clknet_2_0_0_clk
   clk_lite 77.7 ps after clk, divider clock wanted at 102.6 ps, from clknet_1_0_0_clk
   clk_lite now 14.0 ps after clk

Sign-off then read a mean arrival of 336 ps for ``clk`` and 328 ps for ``clk_lite`` at SS,
and 11.9 ps of port skew.

Two faults of the constraints showed once the tree stood. The divider net's pattern
``*clk_div`` also matched the tree's nets below the select gate, so ``clk_lite`` landed on
several pins and ``axil_clk`` could not be created (STA-7640). The pattern now starts at
the instance. The select gate also carried an inferred clock gating check, which failed by
4.9 ns in the test modes and made hold repair start on it. The gate selects a clock and
gates none, so that check is turned off in every mode, with the reason beside it.

Scan inputs in the functional mode
----------------------------------

In ``func`` the scan inputs carry the L2 budget of 470 ps, and each partition's view asks
its ``scan_in`` 520 ps before its clock, which together exceed the 943 ps period. Placed
timing read -270 ps there. Since ``scan_en`` holds every flop on D in that mode, these
inputs now have no setup path in ``func`` (``set_false_path -setup``), their hold check
stays, and the crossing into the partitions' chain heads is listed in the sign-off
configuration.

Crosstalk buffers on the global routes
--------------------------------------

The first repair on global routes inserted 13,737 buffers:

::

   [INFO RSZ-9972] Found 12522 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13737 buffers in 12680 nets.

Only 89 of those nets broke a slew limit. The rest were the router's own cure of crosstalk
on nets over and into the partitions, which no sign-off limit asks for. The layout hook
``repair_settings`` turns it off, and the same repair then inserted 157 buffers.

L2 pins under the partitions
----------------------------

With placement estimates the top met setup after the tree, but on the first global routes
the L2 read data missed by up to 288 ps. The first buffer of ``m_axi_rdata[99]``, whose pin
is at x = 134.9 um under ``u_part1``, had been placed beside the pins in the southwest at
x = 59.2 um. M7 is the only layer across a partition, so the wire ran north over the
partition, along the band and back, 490 um of guides:

::

   1   54.4  450.4   97.1 1096.1 ^ m_axi_rdata[99] (in)
   1    3.9  189.2  344.3 1440.4 v rebuffer57831/Y (INVx1_ASAP7_75t_R)

Before global routing, the buffers and inverters behind each pin under a partition, up to
three deep, now move into the band straight north of the pin, and the placer makes them
legal (1,122 cells). Repair on the global routes then closed setup.

.. list-table:: Before and after, setup in ``func`` at SS, hold at FF
   :header-rows: 1

   * - layout
     - setup WNS
     - hold WNS
   * - ``top-route-1a``, global routes, buffers beside the pins
     - -250.8 ps
     - +11.4 ps
   * - ``top-route-1a``, global routes, buffers moved into the band
     - +30.0 ps
     - +11.4 ps
   * - ``top-route-1``, routed and extracted, before repair
     - +43.7 ps
     - +8.9 ps
   * - ``top-route-1``, after one round of repair on extracted wires
     - +43.4 ps
     - +14.2 ps

Congestion at the notch
-----------------------

The first global routes overflowed by 13,592 tracks, which the router's extra rounds took
to none. The tightest gcells lie at the band's lower edge over ``u_part2``, just west of
the notch corner at (191.8, 127.4) um:

::

   [INFO GRT-9011] Tightest area (173.3, 86.6) (175.6, 88.9) um: 118% of what detailed routing can fill; 0.9% of the die is above 100%.

The run before it had its tightest gcell at (194.9, 88.9) um, east of the corner, at 116%.
Detailed routing ended with no violation in both runs, so the band east of the corner,
sized for 796 wires at 60% of the M4 and M6 tracks, holds. M4 was the fullest layer, at
22.2% of its resources over the whole die.

Sign-off
--------

The first routed layout (``top-route-1a``) failed four checks of the partial run:

::

   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_part3.scan_in[1] (clk)
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 51 ports meet logic with no buffer or pad between: m_axi_bvalid, m_axi_rvalid, s_axil_araddr[0] ...
   FAIL  slack        54 of 55 items passed
           fail pending/*: nothing fails under the pending row pls_top:slack: remove the row
   FAIL  rtl          4 of 6 items passed
           fail outputs: 25 of 845 outputs differ from the RTL: sh_rsp_cov[0] ...

The crossing is now listed, 58 inputs get a ``BUFx2`` just inside their pin, the stale
pending row is gone, and the rebuilt layout follows the RTL with the reset error flag. In
the whole run of ``top-route-1`` every check but ``gatesim`` passed up to the decks:

::

   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: pls_part_tile.sv:198: Assertion failed in pls_tb.dut.u_u_part2.u_tile

A second whole run with ``--record`` wrote the top's first rows in ``runs/signoff.csv`` and
ended open on that check alone:

::

   OPEN  gatesim      0 of 20 items passed
   SIGNOFF OPEN pls_top (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

That assertion fires at time 0 in every run, with the synthesized netlist as with the
final one, so the layout is not its cause. In the gate-level runs the partitions are
simulated as RTL behind the top's netlist, from a random start, where a partition's
``rst_n`` need not be 0 at time 0 and the assertion's ``disable iff (rst_n !== 1'b1)`` does
not hold it off. It stands in ``signoff/pending`` for the RTL.

Flat timing
-----------

``make flat-timing`` links the routed netlists of both levels, with the partition's
extracted SPEF on each copy, and times every mode at SS and FF. Every scene passes. The
worst flat hold, +1.4 ps in ``func`` at FF, is at the shader outputs (``sh_rsp_data[303]``).
Timed flat, the mean clock arrival that the port budgets count from takes in the
partitions' registers too, so the reference pin is one of ``u_part3``'s, at 245 ps, and
output hold has about 13 ps less than the top timed on the partition's views (+14.0 ps at
worst).
It fails, as it must, on a partition SPEF cut after 200 nets (``make flat-timing-fault``):

::

   FAIL unannotated: u_part0/_10347_/Y u_part0/_10348_/Y ...
   flat-timing-fault: the cut parasitics fail, as they must

Not checked
-----------

The DRC deck ran on 203 of the die's 1,014 windows, and 199,504 markers in 13 rules that
stock blocks break too were not judged. The clock slew at the registers is 59.0 ps at TT,
1 ps under its limit, because the tree was built at a slew aim of 60 ps.

The staging macros are black boxes in LVS and DRC, since the kit has no layout for
``fakeregfile_128x64``, and the paths through them rest on its typical view. Sign-off
compares the netlist with ``scan_en`` at 0, so the chains are checked by
``make scan-sim-top`` alone. Sign-off does not time the top flat, and flat output hold at
FF has 1.4 ps left.
The 11,486 hold buffers were not traced to their paths. The chains are ordered by place
alone, so they hop between gated and ungated branches of the tree, and the SI paths are
timed in every mode, which makes these hops the likely cause. The buffers bring the placed
cells over the ceiling of 36,000 that the floorplan assumed.
