BICHIR-PLS floorplan
====================

The block is laid out in two levels. The partition ``pls_part`` is hardened once and placed
four times in the top ``pls_top`` as ``u_part0`` to ``u_part3``. The top is an L: a 3:2 box
whose northeast quarter is left to the shader core's texture unit. Both levels are built by
the same four stages (floorplan, power grid, global placement, detailed placement), each of
which saves a database and a DEF, and the top reads the partition as a block through its
abstract and timing views.

Every size below is worked out by the floorplan stage from the synthesized netlist and the
kit, so a new synthesis moves the outlines with it. The figures are those of the runs of
``make place-part`` and ``make place-top`` that the section names, whose reports are in
``build/pnr/pls_part/reports`` and ``build/pnr/pls_top/reports``.

Partition
---------

Size
~~~~

The core holds the standard cells of the scan netlist and the four banks at 54%
utilization, measured before taps, clock tree and repair. Each ``fakeram_256x64`` is
16.72 x 42.0 um (702.24 um2). The core keeps the aspect of the first estimate (height over
width 0.81), which leaves the north edge long enough for 447 pins and the south edge wide
enough for four banks with their channels.

.. list-table:: Partition size, run of ``make place-part`` (``floorplan.rpt``)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan flops included
     - 1,622.7 um2
   * - banks
     - 4 x 702.24 = 2,809.0 um2
   * - core area needed, (1,622.7 + 2,809.0) / 0.54
     - 8,206.9 um2
   * - core width, sqrt(8,206.9 / 0.81) on a 0.432 um grid
     - 101.088 um
   * - core height, 8,206.9 / 101.088 on a 2.16 um grid
     - 82.080 um
   * - utilization
     - 53.41%
   * - die, with a 2.16 um margin on each side
     - 105.408 x 86.400 um

The grids keep the block on the kit's tracks wherever it is placed: 0.432 um is 8 sites and
9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks.

Banks
~~~~~

The banks stand unrotated (R0) along the south edge, flush with the core, so no short row
is left under them. The core width is split into four equal slots and each bank is pushed
to the east end of its slot, from ``u_bank0`` in the west to ``u_bank3`` in the east. All
signal pins of a ``fakeram_256x64`` lie on its west edge on M4, so the space west of each
bank (8.2 to 8.8 um) is its pin channel. Rows are cut 1.08 um around each bank, and a soft
placement blockage 4.32 um wide fills the channel next to the halo. Global placement keeps
ordinary logic out of it, while repair can still put the hold buffers of the bank inputs
there (about five for each of its 74 data and control inputs).

.. list-table:: Banks, run of ``make place-part``
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_bank0.u_macro``
     - 10.368, 2.160
     - R0
   * - ``u_bank1.u_macro``
     - 35.856, 2.160
     - R0
   * - ``u_bank2.u_macro``
     - 60.912, 2.160
     - R0
   * - ``u_bank3.u_macro``
     - 86.400, 2.160
     - R0

Pins
~~~~

Every signal pin is on the north edge on M5, so that the pins of ``u_part1`` to
``u_part3`` face the band and those of the flipped ``u_part0`` face it from above. The pins
are spread evenly over the free M5 tracks between 2 um from each corner, skipping the tracks
under the M5 straps, about 0.22 um apart. From west to east:

.. list-table:: Partition pin groups
   :header-rows: 1

   * - group
     - ports
     - pins
   * - response link
     - ``rs_*``
     - 130
   * - request link
     - ``rq_*``
     - 151
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 8
   * - tile command
     - ``tc_*``
     - 74
   * - tile response
     - ``tr_*``
     - 66
   * - tile job
     - ``tile_*``
     - 18

The links from the west strip come first, so that in ``u_part2`` as many of them as possible
turn off the band before the notch corner. Bits of a bus are in ascending order.

Top
---

Outline
~~~~~~~

The width must hold the west strip and the south row of three partitions, and the height
must hold two partitions and the band at its west mouth, and one partition and the band
east of the notch corner under the notch. The 3:2 ratio then fixes the other side. The
wires east of the notch corner depend on where the corner falls, so the stage repeats the
sum until the outline settles. The notch corner is at half the width and half the height.

.. list-table:: Top outline, run of ``make place-top`` (``floorplan.rpt``)
   :header-rows: 1

   * - quantity
     - value
   * - partition die
     - 105.408 x 86.400 um
   * - south row, 2.16 + 20.3 strip + 3 x 105.408 + 2 x 2.16 channels + 2.16
     - 345.2 um wide, 230.1 um high at 3:2
   * - band east of the notch corner, 796 wires
     - 36.39 um
   * - height, 2 x (2 x 2.16 + 86.4 + 36.39) on a 4.32 um grid
     - 254.880 um
   * - width, 1.5 x 254.88 on a 1.728 um grid
     - 383.616 um (ratio 1.505)
   * - notch corner
     - 191.808, 127.440 um

The band east of the notch corner sets the outline here. The width left over beyond the
south row (38 um) lies between the strip and ``u_part1``.

Band
~~~~

The band runs between ``u_part0`` and ``u_part1`` and on east under the notch, over
``u_part2`` and ``u_part3``. It carries the partition links and their repeaters. Its height
comes from the wires that cross it at two places, at no more than 60% of the M4 and M6
tracks. With the M4 pitch of 0.048 um and the M6 pitch of 0.064 um (technology LEF), that
is 0.6 x (20.83 + 15.63) = 21.875 wires for each micron of height.

.. list-table:: Wires of one partition, counted from its pins (``clk`` runs as a tree)
   :header-rows: 1

   * - link
     - wires
     - through the west mouth
   * - request link and its credit
     - 151
     - yes
   * - response link and its credit
     - 130
     - yes
   * - reset and test
     - 7
     - yes
   * - tile command and its credit
     - 74
     - no
   * - tile response and its credit
     - 66
     - no
   * - tile job
     - 18
     - no
   * - all
     - 446
     - 288

.. list-table:: Band height, run of ``make place-top``
   :header-rows: 1

   * - place
     - wires
     - height needed
     - height given
   * - west mouth, all four partitions' strip links
     - 4 x 288 = 1,152
     - 52.66 um
     - 77.76 um
   * - east of the notch corner, ``u_part3`` and the pins of ``u_part2`` east of the corner
     - 446 + 350 = 796
     - 36.39 um
     - 36.72 um

The tile links of all partitions come from the tile engine, east of ``u_part0``, so they do
not pass the west mouth.

Partitions
~~~~~~~~~~

``u_part1``, ``u_part2`` and ``u_part3`` stand unflipped in a row on the south edge, on the
core's south edge and against its east edge, with their pins facing north into the band.
``u_part0`` stands in the northwest, flipped about the x axis (MX), flush with the north
edge and the strip, with its pins facing south. The stage finds the four by the master
``pls_part`` and places each by its instance name. The plain channels between the south
partitions are 2.16 um wide and hold no rows, since the 1.08 um halos of both neighbours
cover them.

.. list-table:: Partitions, run of ``make place-top``
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
   * - ``u_part0``
     - 22.464, 166.320
     - MX
   * - ``u_part1``
     - 60.480, 2.160
     - R0
   * - ``u_part2``
     - 168.048, 2.160
     - R0
   * - ``u_part3``
     - 275.616, 2.160
     - R0

West strip and southwest area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west strip is 20.3 um wide and runs the full height of the west edge. The shader port
registers, skid buffers, steering and merge are placed in it and in the band's west mouth
by the placer, next to their pins. South of the band, the strip widens to the 38 um that the
outline leaves west of ``u_part1``. The L2 handshakes and the register interface have their
pins there, so their first buffers stand right above the pins.

Tile engine
~~~~~~~~~~~

The four ``fakeregfile_128x64`` macros (8.36 x 33.6 um) of the tile engine stand in two
columns against the notch's west edge, unrotated, flush with the north edge. The load
queue's pair is the west column and the store queue's pair the east column, with the high
half above the low half. Their pins are on their west edges on M4, so each keeps the same
1.08 um halo and 4.32 um soft pin channel as the banks. The engine's logic fills the space
between ``u_part0``, the macros and the band.

.. list-table:: Staging macros, run of ``make place-top``
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_tile.u_loadq.u_hi.u_macro``
     - 166.428, 218.160
     - R0
   * - ``u_tile.u_loadq.u_lo.u_macro``
     - 166.428, 183.600
     - R0
   * - ``u_tile.u_storeq.u_hi.u_macro``
     - 181.278, 218.160
     - R0
   * - ``u_tile.u_storeq.u_lo.u_macro``
     - 181.278, 183.600
     - R0

Pins
~~~~

.. list-table:: Top pins, run of ``make place-top``
   :header-rows: 1

   * - edge
     - ports, in order
     - layers
     - span (um)
   * - west, south to north
     - shader port (1,078 pins), with ``clk`` and ``rst_n`` mid-edge
     - M4 and M6 in turn
     - 6.5 to 248.4
   * - south, west to east
     - L2 handshakes and burst controls (74): ``m_axi_*valid``, ``*ready``, ``*last``,
       IDs, responses, lengths, sizes, bursts, ``m_axi_wstrb``
     - M7
     - 6.5 to 31.7
   * -
     - register interface (100): handshakes and responses, ``axil_clk``, ``axil_rst_n``,
       then addresses and data
     - M7
     - 32.0 to 65.2
   * -
     - test (26): ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M7
     - 65.4 to 73.2
   * -
     - L2 addresses and data (336)
     - M7
     - 74.7 to 186.6

Every south pin lies west of the notch corner. The pins east of ``u_part1``'s west edge sit
under partitions, so they are on M7, above the partitions' layers, and their wires cross the
partitions to the band. The handshakes go first because they end in the tile engine's
counters within the cycle and need a buffer at the pin. The pins skip the tracks under the
top's straps of their own layer, and two pins on one layer are at least two tracks apart.

Shader-port pin order
~~~~~~~~~~~~~~~~~~~~~

The shader port is interleaved by bit across the four lanes, so that each steering and
merge multiplexer sits next to its own pins. From south to north the west edge holds:

1. bits 0 to 63, each as the eight pins ``sh_req_data[b]``, ``sh_req_data[b+128]``,
   ``sh_req_data[b+256]``, ``sh_req_data[b+384]``, ``sh_rsp_data[b]``,
   ``sh_rsp_data[b+128]``, ``sh_rsp_data[b+256]``, ``sh_rsp_data[b+384]``
2. the 27 request controls in name order (``sh_req_cov``, ``sh_req_quad``,
   ``sh_req_ready``, ``sh_req_tag``, ``sh_req_valid``, ``sh_req_var``, ``sh_req_write``)
3. ``clk`` and ``rst_n``
4. the 27 response controls in name order (``sh_rsp_cov``, ``sh_rsp_err``,
   ``sh_rsp_quad``, ``sh_rsp_ready``, ``sh_rsp_tag``, ``sh_rsp_valid``, ``sh_rsp_var``)
5. bits 64 to 127, as in item 1

Bits of a bus rise with the position. The pins alternate between M4 and M6. The pin order
that the core team gets is the generated file ``doc/shader_pin_order.txt``,
which sign-off holds to the one that the final top brings (*BICHIR-PLS shader port*).

Power grid
----------

The partition carries its grid up to M6, with its supply pins on the M6 straps. The top
owns M7 to M9: its M7 straps run over the partitions and join their M6 pins, and M8 and M9
carry power alone. The banks and the staging macros have their supply on M4 stripes, which
M5 straps join. Over the staging macros the top adds M5 straps of their own at 1.08 um,
because the core's M5 straps are too far apart to feed an 8.36 um wide macro. Vias between
M6 and M7 have a cut pitch of 0.078 um and vias between M8 and M9 one of 0.114 um, where the
tool's default arrays break the via spacing rules.

.. list-table:: Grid straps (width and pitch in um, each pitch holding one VDD and one VSS strap)
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - rails, 0.018
     - rails, 0.018
   * - M5
     - 0.12 at 5.4
     - 0.12 at 5.4 among the top's cells, 0.12 at 1.08 over the staging macros
   * - M6
     - 0.288 at 5.4, supply pins
     - 0.288 at 5.4 among the top's cells
   * - M7
     -
     - 0.544 at 5.4, over everything
   * - M8
     -
     - 1.6 at 10.8
   * - M9
     -
     - 1.6 at 21.6, supply pins

The drop was estimated on the placed designs by ``make ir-estimate``, from each level's
placement power at default activity and the bank and macro power of their Liberty views. At
the top each partition counts with its own estimate. M8 and M9 have no resistance in the
kit's extraction settings, so they take 8.4e-3 and 8.9e-3 ohm per um. These are estimates.
Sign-off's IR check, with its own resistances and feed points, decides.

.. list-table:: Estimated static drop, run of ``make ir-estimate``
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - limit
   * - partition
     - 20.9 mW
     - 0.54%
     - 0.62%
     - 1%
   * - top, partitions included
     - 136 mW
     - 1.29%
     - 1.38%
     - 2%

Before the top's M5, M6 and M7 straps were brought to 5.4 um and the staging macros got
straps of their own, the top read 6.0% with the M5 to M7 pitch at 10.8 um and M8 at 21.6 um,
worst at the staging macros.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - grid
     - signal pins
   * - partition
     - M2 to M6
     - M4 to M6
     - M1 to M6
     - M5
   * - top
     - M2 to M7
     - M4 to M7
     - M1 to M9 (M8 and M9 power only)
     - M4, M6 west and M7 south

Scan flops
----------

Synthesis maps every register to a plain flop, and the floorplan stage replaces each by its
scan twin before the constraints are read, since the constraints name register pins. The
twin takes the plain flop's name and connections, its SE pin joins ``scan_en``, and its SI
pin loops back to its own QN until the chains are stitched after detailed placement.
Repair may not bring plain flops back.

.. list-table::
   :header-rows: 1

   * - plain flop
     - scan twin
   * - ``DFFHQNx1``, ``x2``, ``x3``
     - ``SDFHx1``, ``x2``, ``x3``
   * - ``DFFLQNx1``, ``x2``, ``x3``
     - ``SDFLx1``, ``x2``, ``x3``
   * - ``DFFHQx4``, ``DFFLQx4``
     - ``SDFHx4``, ``SDFLx4`` with an ``INVx2`` on QN, since the twins have no Q

The threshold flavour of each flop is kept.

Scan chains
~~~~~~~~~~~

The chains are stitched at the start of the clock tree stage, before any clock or hold
buffer exists. Each ``scan_in[i]`` and ``scan_out[i]`` pair is one chain, except that a
level whose other scan ports serve its blocks names its own chains. A shift hop between
flops of two clock gates crosses branches of the tree that part near its root, where skew
and the derates' pessimism cost hold buffers, so the order keeps the flops of each clock
source together. The clock source of a flop is its clock gate, or its clock net where no
gate drives it. The die is cut into tiles of 40 um, which are taken in a serpentine along
the edge that holds the scan pins, away from it in one column and back in the next. Within
a tile the flops of each source follow each other, in strips of 10 um that run alternately
away from the edge and back. The order is then cut into equal runs, one a chain, in the
order of the chains' pins. A flop whose D comes straight from an input port, such as a
synchronizer's first stage, never ends a chain. The ``scan_out`` port keeps the buffer that synthesis put
behind the tie cell, now fed by the chain's last QN.

.. list-table:: Partition chains, run ``part-route-3``
   :header-rows: 1

   * - chain
     - flops
     - wire from pin to pin (Manhattan)
     - hops between clock sources
   * - 0
     - 1,161
     - 4,061 um
     - 24
   * - 1
     - 1,161
     - 4,093 um
     - 31

Every flop is an ``SDFH`` with only QN, so each stage inverts and a chain of odd length gives
back its input inverted. ``make scan-sim-part`` shifts a random stream through both chains
of the routed netlist with ``scan_en`` and ``test_mode`` at 1, and checks that each bit
comes out after exactly the chain's length, and that the lengths add up to the netlist's
scan flops. It must also fail on a copy of the netlist with one SI pin tied low.

The partition has one clock, and its gated branches are balanced by the tree builder, so
the chains need no lockup latch. Hold on the shift paths, from one QN to the next SI, is
repaired with the rest, since every repair after the tree leaves ``scan_en`` free.

Placement
---------

Global placement is timing-driven, at a target density of 0.68 in the partition and 0.55 at
the top, with one site of padding on each side of a cell. It leaves the netlist alone while
it spreads the cells. At the top, buffering during spreading left 37,284 cells and -202 ps,
where repair after spreading left 35,020 cells and -96 ps on the same netlist. Detailed
placement then runs after repair of slew, capacitance and long wires and a
setup repair. In the partition that repair keeps the logic as synthesized. At the top it
may rebuild logic, because the L2 write-ready path into the store queue's counters, through
a ripple carry, did not close otherwise (-72 ps with the logic kept and -22 ps rebuilt, on
one netlist). Timing is estimated from the placement at the SS corner with ideal clocks, the
constraints of the ``func`` mode, 5% derates and 28 ps of setup uncertainty.

.. list-table:: Placed results, runs of ``make place-part`` and ``make place-top``
   :header-rows: 1

   * - level
     - setup WNS
     - setup TNS
     - cells
     - SLVT share
     - worst path
   * - partition
     - +50 ps
     - 0
     - 10,157
     - 4.7%
     - ``u_inq`` entry to the pack significand of channel 3
   * - top
     - +72 ps
     - 0
     - 35,391
     - 4.2%
     - ``m_axi_wready`` to the read enable of the store queue's high macro

Cells count every placed cell but taps, macros and blocks. The top's count before the clock
tree and hold repair is already near its ceiling of 36,000, because the links and ports take
about 7,200 repeaters. The five worst paths of each path group are in
``place_detail_timing.rpt``.

Partition clock tree and routing
--------------------------------

The clock tree, global routing, detailed routing and the finish are stages of their own,
each saving a database and a DEF (``cts``, ``grt``, ``drt``, ``final``). Repair after the
tree loads the SS and FF corners together, reads the constraints again once
``::clock_tree_built`` is set, so that the port budgets count from the tree's mean arrival,
and leaves ``scan_en`` free.

.. list-table:: Clock tree settings of the partition
   :header-rows: 1

   * - setting
     - value
     - reason
   * - skew limit
     - 30 ps
     - registers on port paths must arrive within 30 ps of the mean
   * - slew aim at register pins
     - 50 ps at SS
     - the limit is 60 ps at TT
   * - cells
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` in LVT, ``BUFx16f`` at the root
     - LVT keeps the insertion delay, which the top balances against, short
   * - wire values
     - M5
     - the clock layers are M4 to M6
   * - hold margin
     - 10 ps
     - flat timing at the top reads hold inside a block 4 to 6 ps worse

The four banks are taken off ``clk`` while the tree is built, so that it is balanced on the
registers alone. Each bank then gets a clock buffer of its own, the size of the nearest leaf
buffer of the ungated tree, placed west of its clock pin and fed from the net that feeds
that leaf. A bank hung on the leaf net itself put up to 44 um of wire on the leaf, slowed
the registers there by up to 33 ps, and about doubled the hold buffers that repair added
after the tree (*First routed partition*).

An input port that meets logic gates straight from its pin gets a ``BUFx2`` beside the pin,
since sign-off wants a buffer at every port that switches. Registers and buffers at a pin
need none, and the clock port is left to the tree.

Global routing runs on M2 to M6 with clocks on M4 to M6, and must end without overflow.
Setup and hold are repaired on the global routes and again after detailed routing on the
extracted wires, where the repair routes its own changes. Every gap in the rows is then
filled with decap and filler cells of the neighbouring flavour.

``make final-part`` ends with ``final.gds``, which KLayout merges from ``final.def``, the
kit's cell layouts and the platform's layer map. The pin shapes are copied from the pin
datatype (251) to the drawn one (0), which the DRC deck reads. The kit has no layout of
``fakeram_256x64``, so it stays an empty cell, which sign-off takes as a black box.

.. image:: images/pls_part_routed.png
   :alt: routed partition, with the four banks along the south edge

Top clock tree and routing
--------------------------

The top has the same four stages as the partition. Its repair loads every mode (``func``,
``shift``, ``capture``) at the SS and FF corners in one session, six scenes, because the
capture mode alone shows ``clk_lite`` arriving through the bypassed divider. The
constraints are read again once ``::clock_tree_built`` is set.

Each partition's ``scan_out[1:0]`` takes over the port buffers of ``scan_out[2p+1:2p]``,
which the RTL ties low, so ``scan_in[2p+1:2p]`` runs through ``u_part<p>`` alone. The
top's own chains are stitched as in the partition, one for each of ``scan_in[11:8]``:

.. list-table:: Top chains, run ``top-route-3``
   :header-rows: 1

   * - chain
     - flops
     - wire from pin to pin (Manhattan)
     - hops between clock sources
   * - 8
     - 2,210
     - 7,574 um
     - 61
   * - 9
     - 2,210
     - 8,009 um
     - 53
   * - 10
     - 2,210
     - 7,090 um
     - 45
   * - 11
     - 2,211
     - 10,306 um
     - 113

The divider flop's QN is the root of ``clk_lite``, where repair adds no hold buffer, so the
chain leaves it through a ``BUFx2`` of its own. ``make scan-sim-top`` shifts through all
twelve chains of the routed top, the partitions' netlists included, and must fail on a copy
with one SI tied low.

The tree starts at the west ``clk`` pin and is built with the partition's cells and skew
limit, at a slew aim of 50 ps at SS, in clusters of at most 20 sinks within 40 um. The
partitions' ``clk`` pins are sinks that carry the insertion delay of their routed views.
The tree builder aims a partition's pin at the longest clock tree path of its view, which
is longer than the mean latency of the partition's registers, so the SS view brings that
mean too, and a clock buffer in front of each partition's ``clk`` pin takes up the gap in
the size whose delay comes nearest. Flat timing's balance table (``make flat-timing``)
shows the result. The staging macros are taken off ``clk`` while the tree is built and each
gets a ``BUFx12f`` beside its clock pins, fed from the net above the nearest ungated leaf.

``clk_lite`` runs through the divider flop's clock to output, the select gate and a tree of
its own, which put its registers about 240 ps after ``clk``'s on an ordinary leaf. The
divider flop is clocked through a buffer of its own, since the tree's high nets have its
slowest edges, and the cells from the flop to the select gate take the tree's LVT flavour,
so that ``clk_lite`` follows ``clk`` from corner to corner. The stage tries the tree nets
whose arrival comes nearest to what makes up the difference as the input of that buffer,
judges each by the larger of the gaps at SS and FF, and keeps the best. The select gate is
an inverter and an AND-OR cell of the kit behind the divider's wrapper, so that case
analysis on ``test_mode`` blocks the unused clock. In ``test_mode`` it passes ``clk``
itself.

Hold is repaired once, on the global routes, and only where it is missed by the 5 ps asked
there, with the kit's delay cells (``HB1xp67`` to ``HB4xp67``) freed for that repair alone.
The repair on the extracted wires then pads what still lacks the 10 ps margin. The session
holds SS and FF together. ``make hold-buffers`` traces every hold buffer to the path it
serves (run record *Hold buffers, clock balance and margins*).

Before global routing, the buffers and inverters behind each pin under a partition, up to
three deep, move into the band straight north of the pin. Those pins are reached on M7
alone, straight across the partition, and repair had put their buffers in the southwest,
which cost a wire across, along the band and back (up to 288 ps of setup). An input that
meets logic gates straight from its pin gets a ``BUFx2`` just inside it, as in the
partition.

Global routing runs on M2 to M7 with clocks on M4 to M7, and repair on the global routes
and on the extracted wires follows as in the partition. The merge takes the routed
partition's GDS for the four copies, and ``fakeregfile_128x64`` stays an empty cell.

.. image:: images/pls_top_routed.png
   :alt: routed top, with the M7 wires of the L2 pins crossing u_part1 to the band

Partition views
---------------

``make abstract-part`` writes the partition's abstract LEF, with every layer up to M6
blocked but for the pins, and one Liberty timing model for each of the SS, TT and FF corners.
Each model is written in a session of its own with only its corner loaded, from the
``func`` constraints without ``set_driving_cell``, so that no view takes another corner's
clock-to-output and no arc carries the clock port's driver. Once the routed partition
exists, the views come from it, with its wires extracted before the constraints are read
and the clock propagated. Until then they come from the placed partition with ideal clocks.

Floorplan check
---------------

``make check-floorplan`` reads the floorplan and placed DEF of each level with the flow's
settings and holds them to these targets:

.. list-table::
   :header-rows: 1

   * - target
     - rule
   * - partition utilization
     - standard cells and banks over the core at the floorplan, 54% within 2 points
   * - keep-outs
     - no row within the halo of a bank, staging macro or partition, and a soft blockage of
       the pin channel's width along each bank's and staging macro's pin edge
   * - macro placement
     - banks R0 on the south edge, ``u_part0`` MX in the northwest, ``u_part1`` to
       ``u_part3`` R0 in a row on the south edge, staging macros R0 between ``u_part0``
       and the notch
   * - channels
     - at most 12 um between south partitions, with no rows
   * - outline and band
     - six corners with the notch at half width and height, 3:2 within 1%, band heights at
       least the counted wires at 60% of the M4 and M6 tracks
   * - pin sides and order
     - partition pins on the north edge in the flow's order, shader pins, ``clk`` and
       ``rst_n`` west with each bit's four lanes together, all other top pins south and
       west of the notch corner
   * - scan
     - no plain flop or latch, and every SE pin connected
   * - layers
     - signal and clock layers and pins up to M6 (partition) or M7 (top), grid up to M6
       (partition) or M9 with straps on M8 and M9 (top)
   * - SLVT share
     - at most 28% of the cells

``make check-floorplan-fault`` runs the check on the partition with settings that break the
layer, pin-channel and pin-layer targets, and passes only if the check fails. The check also
failed on a placed partition DEF in which one bank was mirrored and another moved off the
south edge, with four failed items.
