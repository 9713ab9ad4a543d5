BICHIR-PLS integration notes
============================

``pls_top`` is placed once in each of the ten shader cores of the GPU. Its west edge abuts
the shader core, and the notch in its northeast corner is left to the core's texture unit.
The ports are defined in *BICHIR-PLS interface*, and the register map is given in the same
document, section "Register interface (AXI4-Lite slave)", table "Registers".

A figure that a layout run made names that run, and the run table *Runs* gives the commit of
each run. Figures that rest on the views of the SRAM and register-file macros are marked as
estimates. Section "Macros" says what those views lack.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - L in a box of 383.616 x 254.880 um, 97,776 um2
   * - notch
     - the northeast quarter, from the corner at (191.808, 127.440) um to the north and east
       edges
   * - partitions
     - four ``pls_part`` of 105.408 x 86.400 um inside the outline
   * - signal pins
     - west and south edges only, none east of the notch corner

.. list-table:: Pin sides, from *BICHIR-PLS floorplan*, section "Pins"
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
     - L2 handshakes and burst controls (74)
     - M7
     - 6.5 to 31.7
   * -
     - register interface (100), ``axil_clk`` and ``axil_rst_n`` among them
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

The shader port interleaves the four lanes bit by bit, so that each steering and merge
multiplexer sits next to its own pins. The core's pins must follow that order, which is given
in *BICHIR-PLS floorplan*, section "Shader-port pin order". The floorplan stage writes the
layer and position of every shader pin to a list, which is part of the hand-off views.

.. list-table:: Layers
   :header-rows: 1

   * - use
     - ``pls_top``
     - inside each ``pls_part``
   * - signals
     - M2 to M7
     - M2 to M6
   * - clocks
     - M4 to M7
     - M4 to M6
   * - power grid
     - M1 to M9, with M8 and M9 for power alone
     - M1 to M6
   * - signal pins
     - M4 and M6 (west), M7 (south)
     - M5
   * - supply pins
     - M8 and M9
     - M6

The south pins east of the west edge of ``u_part1`` lie under partitions and reach the band
across them on M7.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the routed layouts of release 1.0,
``make eco1-handoff`` those of the release 1.1 top (``pls_top`` after ECO 1) into
``build/handoff/pls_top_eco1``, ``make eco2-checks`` those of the release 1.2 top (after
ECO 2) into ``build/handoff/pls_top_eco2``, and ``make eco3-checks`` those of the release 1.3
top (after ECO 3) into ``build/handoff/pls_top_eco3``, each with the release's patched
constraints. ``make eco4-checks`` collects both levels of release 1.4 into
``build/handoff/pls_part_eco4`` and ``build/handoff/pls_top_eco4``, each with the spare list
of section "Spare cells". The 1.1 to 1.4 tops have the same LEF and pin order as 1.0, and the
1.4 partition the same LEF as 1.0's, which the targets check. The partition views of 1.1 to
1.3 are those of 1.0, since the partition did not change there.

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``pls_top``
     - GDS with the partitions merged in, netlist, SPEF, abstract LEF, Liberty at SS, TT and
       FF, the constraints of the three modes, shader pin list
   * - ``pls_part``
     - GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, the constraints of the
       three modes

The abstract LEF and the Liberty views of ``pls_top`` are written from the routed top of
``top-route-3``, and each file names that run in its first line. The LEF gives the L outline
as obstructions on every layer in use, M1 to M9 and the threshold implants, in two
rectangles that leave the notch open. Its signal pins lie on the west (1,080) and south
(536) edges, on the layers of the table above, and VDD and VSS each have pins on the M8 and
the M9 straps. The Liberty views are timed on the router's extraction from the ``func``
constraints without ``set_driving_cell``, because the view would count the clock port's
driver into every arc. Each corner is written in a session of its own, so that no view takes
the slow corner's clock-to-output. An arc whose path runs through a register-file macro is an
estimate (section "Macros"). The chip may time the block from these views, or from its
netlist, SPEF and constraints.

Power
-----

The supply enters on the top's M9 straps. The abstract view also gives the M8 straps as
supply pins, and M8 and M9 carry power alone. M7 runs over the whole block and joins the
partitions' M6 supply pins. The chip's grid must feed every M9 strap.

.. list-table:: Top grid (width and pitch in um, each pitch holding one VDD and one VSS strap)
   :header-rows: 1

   * - layer
     - width
     - pitch
     - use
   * - M7
     - 0.544
     - 5.4
     - over the top's cells and the partitions, joins their M6 pins
   * - M8
     - 1.6
     - 10.8
     - power only, supply pins of the abstract view
   * - M9
     - 1.6
     - 21.6
     - power only, supply pins

The static IR-drop limit of the block is 3% of the supply, shared as 1% inside each
partition and 2% in the top's grid, and the two drops add at a partition's cells. The top's
analysis loads each partition at its M6 pins with the power of the partition's own sign-off
run, so the top's figure covers the current of the whole block. The top's drop is measured
from its M9 pins and the partition's from its M6 pins, each taken as an ideal supply. The
chip's grid adds its own drop up to the M9 pins, which is counted in neither share. If the
chip holds the block's cells to 3% in all, the measured drops below leave 1.25% for its own
grid, an estimate like the drops themselves.

.. list-table:: Power and static drop of release 1.5, all estimates (macro power assumed)
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - power at the workload, whole block
     - 157.3 mW (1.4: 159.2 mW)
     -
     - ``eco-5``
   * - of which macros and partitions
     - 140.8 mW
     -
     - ``eco-5``
   * - of which the top's standard cells
     - 16.50 mW (1.4: 17.39 mW)
     -
     - ``eco-5``
   * - power at the workload, one partition
     - 27.35 mW (1.4: 27.59 mW)
     -
     - ``part-eco-5``
   * - of which its standard cells
     - 3.36 mW (1.4: 3.61 mW)
     -
     - ``part-eco-5``
   * - static drop, top grid
     - 1.15% (8.0 mV)
     - 2%
     - ``eco-5``
   * - static drop, inside a partition
     - 0.59%
     - 1%
     - ``part-eco-5``

For the chip's power budget, one engine takes 157.3 mW at the workload of release 1.5, and
the GPU's ten shader cores 1.573 W. Each partition copy takes 27.35 mW, 24.0 mW of it its
four SRAMs as assumed; its standard cells take 3.36 mW, of which 0.63 mW is its clock tree and
1.49 mW its flops. Release 1.5's power recovery (*BICHIR-PLS specification*, section "ECO 5:
power recovery") kept the partition's clock tree, so its clock latency and the balance that
the top was closed with stand; the partition's port paths changed only within the slack that
the top has on them, so a top that reuses the 1.5 partition views sees the same paths
within those bounds. The workloads have no cell delays, so glitch power is not in the figures.

Sign-off counts each ``fakeram_256x64`` as 3.0 mW and each ``fakeregfile_128x64`` as
2.0 mW, the values that *BICHIR-PLS specification*, section "Power and layers", assumes. The
block holds 16 of the first and 4 of the second.

Clocks
------

``clk`` is the only clock input. It enters mid-way up the west edge, beside ``rst_n``, and
the block's own tree starts at the pin with a ``BUFx16f_ASAP7_75t_L`` root and LVT buffers.
The register interface runs on ``clk_lite``, ``clk`` divided by 2 inside the block, which is
forwarded to the output ``axil_clk``. The AXI4-Lite master must be clocked by ``axil_clk``.
It stops low while the core is in reset, and in both test modes it is ``clk`` itself.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - ``func``
   * - ``clk``
     - 10 ns (at most 100 MHz)
     - ``shift``, ``capture``
   * - ``axil_clk``
     - 1,886 ps, ``clk`` in the test modes
     - all

Each partition's clock pin is driven from a leaf of the top's tree through a clock buffer of
its own (``BUFx4_ASAP7_75t_L``). The partition's SS view brings the mean latency of its
registers, 174.0 ps, and the buffer takes up what the tree leaves between that and the
top's mean, so that the partitions' registers are clocked with the top's. Timed flat, their
mean arrivals lie +1.8 to +9.1 ps from the top's at SS and -0.5 to +8.3 ps at FF
(*BICHIR-PLS partition budgets*, section "Flat timing"). The divider flop is clocked through
a buffer of its own near the root of the tree, so that ``clk_lite`` arrives with ``clk``.
It is the earliest register of the top, and it sets the skew below.

.. list-table:: Clock tree of the top, all at SS unless named
   :header-rows: 1

   * - figure
     - value
     - run
   * - insertion delay of ``clk`` from the pin (sign-off's clock latency)
     - 379.5 ps
     - ``top-route-3``
   * - mean arrival at the top's registers, ``clk`` and ``clk_lite`` (flat timing)
     - 374.8 ps, 371.1 ps
     - ``top-route-3``
   * - skew of the top's registers, the divider flop included
     - 221.4 ps
     - ``top-route-3``
   * - port skew
     - 12.5 ps
     - ``top-route-3``
   * - clock slew at the registers, TT
     - 27.0 ps, limit 60 ps
     - ``top-route-3``
   * - insertion delay inside a partition, shortest and longest clock tree path of its SS
       view
     - 151 to 222 ps
     - ``part-route-3``

The chip's tree must bring ``clk`` to the pin ahead of the shader core's registers on the
``sh_*`` ports and the L2's registers on the ``m_axi_*`` ports by the block's mean arrival,
so that both sides count from the same edge. Their skew to that edge counts against their
own share of the port budgets. The block was timed with a ``BUFx2_ASAP7_75t_R`` driving
``clk``, as every input, and with 28 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the jitter of the chip's clock. ``axil_clk`` was timed with a load
of 10 fF, as every output, so the chip must buffer it before the master's tree.

Port budgets
------------

A budget is the input or output delay that the outside takes. The minimum delay is 0 ps on
every port, so an input may change at the reference edge and an output may not change
before it.

.. list-table::
   :header-rows: 1

   * - ports
     - reference edge
     - ``func``
     - ``shift``, ``capture``
   * - ``sh_*``
     - ``clk``, mean arrival
     - 330 ps
     - 3 ns
   * - ``m_axi_*``
     - ``clk``, mean arrival
     - 470 ps
     - 3 ns
   * - ``scan_in*``, ``scan_out*``
     - ``clk``, mean arrival
     - 470 ps, no setup check from ``scan_in``
     - 3 ns
   * - ``s_axil_*``
     - ``axil_clk`` at its pin
     - 850 ps
     - 3 ns, on ``clk``
   * - ``rst_n``, ``axil_rst_n``
     - none in ``func``
     - at most 943 ps to the first synchronizer stage, clock latency ignored, no hold check
     - 3 ns, on ``clk``

Budgets on ``clk`` count from the mean arrival of ``clk`` at the top's registers, macros and
clock gates aside. The constraints take the register nearest that mean as the reference pin,
so the reference moves with each layout (374.8 ps after the pin at SS in ``top-route-3``).
Budgets of the register interface count from the edge of ``axil_clk`` at its own pin. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` and every output has a load of 10 fF.

``scan_en`` and ``test_mode`` are set as constants in every mode.

The budgets are met in the sign-off of ``top-route-3``, with +62.4 ps of setup at SS and
+12.3 ps of hold at FF, and in flat timing across both levels of the same layout, with
+38.45 ps of setup at SS and +11.82 ps of hold at FF in every mode. Paths through the macros
count as estimates there. The thinnest margin, flat hold at FF, lies on a scan hop inside
the partitions and at no port. Flat timing reports the worst paths of each group alone, so
the shader outputs of the same layout were timed flat once more outside sign-off, by the same
script with a report of those ends added. Hold there has +34.3 ps at FF
(``sh_rsp_data[178]``). A register of the shader core on ``sh_rsp_*`` that is clocked after
the reference edge, or needs hold time of its own, may take no more than that in all.

Resets
------

Both resets are active low and may change at any time, because each enters a two-flop
synchronizer on its own clock (``axil_rst_n`` in release 1.7 also one on ``clk``). Each is the ARESETn of its link, so the far end must be reset
with it, and transfers outstanding at a reset are dropped at both ends.

In release 1.2 ``rst_n`` also reaches ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` through gates, so that they are low in every cycle in which it is low. This
path is timed in ``func`` for a ``rst_n`` launched by a ``clk`` register of the reset
controller that reaches the pin within 300 ps: the block then takes 145 ps or less to the
valid pins, and the L2 keeps its 470 ps (*BICHIR-PLS partition budgets*, section "Top
budgets"). In releases 1.0 and 1.1 the valids can stay high until the core enters reset, and
``rst_n`` must be held low for at least seven ``clk`` cycles while the L2 port may be busy
(*BICHIR-PLS interface*, table "Reset entry of the L2 link by release"). An L2 that
synchronizes ARESETn itself sees the valids fall without a handshake while it still runs,
so it must treat the link as in reset from the edge at which it takes ARESETn low.

In release 1.3 ``rst_n`` gates ``sh_req_ready`` and ``sh_rsp_valid`` in the same way, within
the same 300 ps launch (285 ps or less inside the block, the shader core keeping its 330 ps),
and ``axil_rst_n`` gates the register link's readies and valids. That path is timed in
``func`` for an ``axil_rst_n`` launched by a register of the reset controller on the rising
edge of ``axil_clk``: the block takes 93 ps or less, the master keeps the link's 850 ps, and
the reset may reach the pin up to 915 ps after the edge. A master that synchronizes
``axil_rst_n`` itself must likewise treat the link as in reset from the edge at which it takes
it low. In both test modes ``test_mode`` holds the register link's readies and valids low. Software that resets the register
link during a TILE_CTRL write reads STATUS before it starts a job, because the write may
have started one (*BICHIR-PLS interface*, section "Clocks and resets").

.. list-table:: Shader core reset with ``rst_n``, by release
   :header-rows: 1

   * - release
     - rule for the integrator
   * - 1.0, 1.1, 1.2
     - the shader port is not gated by ``rst_n``: if the shader core resets with ``rst_n``,
       its reset must end no earlier than the core's, five or six ``clk`` cycles after
       ``rst_n`` rises, or a request that it sends in between is taken and then dropped by
       the core's reset
   * - 1.3
     - none: ``sh_req_ready`` is low from the fall of ``rst_n`` until the core has left reset,
       so the shader core may leave reset at any time after ``rst_n`` rises

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clock
     - asserted for at least
     - domain leaves reset
     - reset with it
   * - ``rst_n``
     - core, everything but the register interface
     - ``clk``
     - 4 ``clk`` cycles
     - 5 or 6 ``clk`` cycles after release
     - the L2 side
   * - ``axil_rst_n``
     - register interface
     - ``axil_clk``
     - 4 ``axil_clk`` cycles
     - 2 or 3 ``axil_clk`` cycles after release
     - the AXI4-Lite master

``axil_clk`` runs only while the core is out of reset, so at power-up the resets must be
released in this order:

#. Assert ``rst_n`` and ``axil_rst_n`` with ``clk`` running.
#. Release ``rst_n`` after at least four ``clk`` cycles. ``axil_clk`` starts once the core
   is out of reset.
#. Release ``axil_rst_n`` after at least four further cycles of ``axil_clk``.
#. Send no shader request before the register interface is out of reset, because its
   ``s_axil_*`` outputs and the descriptors are unknown until then. A request to a
   descriptor that has not been written returns ``sh_rsp_err``.

In release 1.7 ``axil_rst_n`` also enters a synchronizer on ``clk``, which runs while the core
is in reset, and in release 2.2, where the pin is launched on ``axil_clk``, it reaches the
register file's reset directly. The register file is reset by either path, so in this order
it is reset at the first ``axil_clk`` edge. In earlier releases that first edge can find the register file
in its power-up state, which can start a tile job on whatever TILE_BASE and TILE_PITCH hold;
on those releases STATUS must be read before the first register write, and an unexpected job
left to end.

After power-up either reset may be asserted alone. What each does alone is given in
*BICHIR-PLS interface*, section "Reset of one domain alone". While the core is in reset the
register interface accepts nothing, and a running tile job ends with STATUS.aborted.

Scan test
---------

Every flop of both levels is on a scan chain, and every clock gate takes ``scan_en`` as its
test enable. ``test_mode`` is 1 throughout a test. It runs the register interface on
``clk`` and forwards ``clk`` on ``axil_clk``. The reset synchronizers have no test bypass.
Their stages are on the chains, so the tester sets each domain's reset by shifting, and the
reset pins reach only the first stages (in release 2.2 ``axil_rst_n`` also reaches the
register file's reset logic, as a timed input).

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clock
     - timed for
   * - ``func``
     - 0
     - 0
     - ``clk`` at 943 ps
     - setup and hold
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns
     - setup and hold
   * - ``capture``
     - 0
     - 1
     - ``clk`` at 10 ns
     - hold

There are twelve chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched from
each flop's QN to the next SI, so every stage inverts and a chain of odd length returns its
input inverted. No lockup latch is used.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - runs through
     - flops
     - run
   * - ``2p``, ``2p + 1`` (0 to 7)
     - partition ``u_part<p>``, its chains 0 and 1
     - 1,161 each
     - ``part-route-3``
   * - 8, 9
     - the top's own registers
     - 2,210 each
     - ``top-route-3``, ``eco-1``, ``eco-2``, ``eco-3``
   * - 10
     - the top's own registers
     - 2,210 in release 1.0, 2,218 in releases 1.1 to 1.3
     - ``top-route-3``, ``eco-1``, ``eco-2``, ``eco-3``
   * - 11
     - the top's own registers
     - 2,211
     - ``top-route-3``, ``eco-1``, ``eco-2``, ``eco-3``

Sign-off compares the netlist with the RTL at ``scan_en`` 0, so the chains are checked by
the shift simulation of all twelve chains on the routed netlists alone, which passed in
``top-route-3`` and ``eco-1``. Test patterns written for chain 10 of release 1.0 do not fit
release 1.1, whose chain 10 holds the eight new flops of ECO 1 after ``job_pitch[15]`` and
``row_pitch[11]``. ECO 2 and ECO 3 add no flop, so releases 1.2 and 1.3 have the chains of
1.1.

Cells
-----

.. list-table::
   :header-rows: 1

   * - figure
     - ``pls_top``
     - run
     - ``pls_part``
     - run
   * - placed cells (no fill, decap or tap)
     - 37,888
     - ``top-route-3``
     - 11,808
     - ``part-route-3``
   * - hold buffers among them
     - 2,531
     - ``top-route-3``
     - 1,367
     - ``part-route-3``

``make hold-buffers`` traces every hold buffer of the top to the path that it serves, and
*Hold buffers, clock balance and margins* gives their classes for ``top-route-3``. The top's
placed cells stand 1,888 over the 36,000 that the floorplan assumed, fewer than its hold
buffers. Sign-off's size check, which leaves buffers and ties aside, counts 27,804 cells,
under the 36,000 planned and its limit of 54,000.

Spare cells
-----------

Release 1.4 holds groups of spare cells at both levels for a later fix in metal only
(*BICHIR-PLS specification*, section "ECO 4: spare cells"). A group is two ``INVx1``, one
each of ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``AOI21x1``, ``OAI21x1``,
``XOR2x2`` and ``AO22x1``, and two ``SDFHx1``, all RVT, with two ``TIELOx1`` and one
``TIEHIx1``. The logic inputs hang on ``spare_gNN_low_logic``, the flops' ``CLK``, ``D``,
``SE`` and ``SI`` on ``spare_gNN_low_flop``, and every output is open. The spare flops are in
no scan chain and on no clock tree, and hold an unknown value in simulation.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - reach
     - worst flop distance
     - run
   * - ``pls_part`` (each copy)
     - 12
     - 180
     - 25 um
     - 23.65 um
     - ``part-eco-4``
   * - ``pls_top``
     - 21
     - 315
     - 40 um
     - 37.91 um
     - ``eco-4``

``make eco4-spare-check-part`` and ``make eco4-spare-check-top`` write the spare list of each
level (``reports/spare_list.tsv``: instance, cell, role, group, place, orientation and tie
net), which the hand-off carries. The partition's places are in the partition's own
coordinates, and each copy at the top has all 180 cells, under its instance name.

A fix made with the spares starts from ``final.odb``, which holds the spares' ``dont_touch``,
keeps every cell where it is and changes M2 to M4 and the vias V1 to V3 only. ECO 6 made the
first such fix (section "Releases 1.6 and 2.1" below): the spare's inputs leave the tie net,
and every net whose pins change is routed again on M2 to M4 in a session where every other
wire is held, so that no neighbour moves. The sign-off of such a change keeps ``base_layers``
in its ``[frozen]`` table and holds the wires of M5 and above. One wire of the full reach into an x1 spare adds about 17 to 32 ps
(partition) or 27 to 52 ps (top) at SS, an estimate from the kit's wire values and Liberty
slopes, so a fix on a path with less than about 30 ps (partition) or 50 ps (top) of setup
slack takes an x2 or x4 spare or a nearer group (*BICHIR-PLS specification*, section "ECO 4:
spare cells").

Macros
------

The block holds 16 ``fakeram_256x64`` (four in each partition) and 4 ``fakeregfile_128x64``
in the tile engine. The kit gives each an abstract LEF and one typical Liberty view, and no
layout. The following rest on those views:

* Timing through the macros uses the typical view at every corner. Each level's own
  constraints derate its macros by 10% early and late. Every slack of a path through a
  macro is an estimate.
* Power and static drop count the assumed macro power above, so both are estimates.
* The macros are empty cells in the GDS and black boxes in DRC and LVS, so their DRC and LVS
  were not checked.

The DRC deck also ran on sampled windows (203 of 1,014 at the top in ``top-route-3``, 36 of
99 in the partition in ``part-route-3``), and left unjudged the markers of rules that
stock blocks break too. The chip's own DRC and LVS, with the real macros, decide.

The 1.12 GHz grade (release 2.0)
--------------------------------

Release 2.0 drops in where release 1.5 stands: the same outline, notch, pins, pin sides and
shader-port pin order, the same function and ``ID`` (0x504C5304), and the same partition
outline and pins. What the chip must do differently is below (*BICHIR-PLS specification*,
section "1.12 GHz grade").

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - clock
     - period
     - modes
   * - ``clk``
     - 892 ps (1.12 GHz)
     - ``func``
   * - ``clk``
     - 10 ns (at most 100 MHz)
     - ``shift``, ``capture``
   * - ``axil_clk``
     - 1,784 ps (560.5 MHz), ``clk`` in the test modes
     - all

The port budgets are 1.5's: ``sh_*`` 330 ps, ``m_axi_*`` 470 ps, ``scan_in*`` and
``scan_out*`` 470 ps in ``func``, ``s_axil_*`` 850 ps against ``axil_clk``, 3 ns in the test
modes, with the same reference edges, driver and load. The uncertainty (28 ps of setup, 8 ps
of hold) must still cover the chip clock's jitter, now of a 892 ps period.

The reset timing of the grade differs from 1.5's in two rules, both for the GPU's reset
controller:

.. list-table:: Reset launch by grade
   :header-rows: 1

   * - reset
     - 1.06 GHz (releases 1.2 to 1.5)
     - 1.12 GHz (release 2.0)
   * - ``rst_n``
     - launched by a ``clk`` register, reaches the pin within 300 ps; the block takes 145 ps
       or less to the L2 valids and 285 ps or less to the shader port's ready and response
       valid
     - within 250 ps; the block takes 144 ps or less to the L2 valids and 284 ps or less to
       the shader port
   * - ``axil_rst_n``
     - launched by a register on the rising edge of ``axil_clk``, may reach the pin up to
       915 ps after the edge; the block takes 93 ps or less to the register link's readies
       and valids
     - launched by a register of the reset controller on the rising edge of ``axil_clk``,
       reaches the pin within 600 ps of the edge of ``axil_clk`` at its pin, the reference of
       the link's other budgets; the block's path to the register link's readies and valids
       is timed against ``axil_clk`` from that launch, and the 600 ps with its path to the
       synchronizer within one core period of 892 ps

Derivation: the master takes the register link's readies and valids with the link's 850 ps at
the next rising edge of ``axil_clk``, 1,784 ps after the launch. Under 1.5's rule, a bound of
one core period from the pin, 892 less 850 would leave 42 ps inside the block, less than the
pin's driver, one buffer and one gate into the port's 10 fF take at SS (about 50 ps). With the
launch within 600 ps, 1,784 less 28, 850 and 600 leaves 306 ps, from which the constraints
still take the clock latencies of the reference registers. For ``rst_n`` the L2 valid gates
lie 130 um from the pin, at the west end of the south edge, and the 50 ps of launch that the
grade takes from the reset controller keep the block's share at 144 ps (145 ps in 1.5). A
reset controller that cannot meet 600 ps on ``axil_rst_n`` must register the reset on
``axil_clk`` once more near the block. While ``axil_clk`` is stopped, in core reset, the
reset is asynchronous, and the gates hold the outputs low with no edge for the master to
take. ``axil_rst_n`` has a hold check in ``func`` at the grade, with a minimum delay of 0 ps
after the edge, as the link's other inputs.

Releases 1.6 and 2.1 (ECO 6)
----------------------------

Release 1.6 is the 1.5 top and release 2.1 the 2.0 top with one metal-only change: a write to
ID or STATUS is answered with SLVERR and still changes nothing, and ID reads 0x504C5305
(*BICHIR-PLS interface*, section "Register interface"). Each keeps its grade's partition,
clocks, constraints and reset rules unchanged, so 1.6 drops in where 1.5 stands and 2.1 where
2.0 stands.

The change uses spare gates of group ``g03`` at each top and moves pins of existing cells. No
cell is added, moved, resized or removed. The masks that change are V1, M2, V2, M3, V3 and M4;
every base layer and M1 (compared as drawn in the GDS) and every mask from V4 up stay as
released. The top's LEF, its pins and the shader-port pin order are the released ones, checked
against them. The partitions' views are those of 1.5 and 2.0.

.. list-table::
   :header-rows: 1

   * - release
     - spares used
     - groups left complete
     - flops beyond 40 um of a complete group
   * - 1.6
     - ``spare_g03_aoi21``, ``spare_g03_inv0``
     - 20 of 21
     - none
   * - 2.1
     - ``spare_g03_aoi21``, ``spare_g03_inv0``, ``spare_g03_nor2``, ``spare_g03_inv1``
     - 20 of 21
     - ``u_tile.u_axi.write_beat[0]`` (41.5 um from ``g05``)

The hand-off views of each ECO top (``make eco6-checks`` and ``eco6-grade-checks``) carry the
spare list after the change. At the 1.6 top ECO 1's ``eco1_read_data_clear0`` and
``eco1_read_id_strobe`` no longer drive anything observable; they stay in place. Scan chains,
their order and lengths are the released ones.

Releases 1.7 and 2.2 (ECO 7)
----------------------------

Release 1.7 is the 1.6 top and release 2.2 the 2.1 top with the register file reset at
power-up (section "Resets"). Each keeps its grade's partition, pins, pin order, outline,
LEF and clock rules, and the ID of 1.6 and 2.1 (0x504C5305), so software cannot tell 1.7 from
1.6 by ID. At 1.7 the change adds two scan flops on a ``clk`` leaf, an inverter, an ``OR2`` and
two hold buffers, and the chain that holds ``u_lite_reset`` is two flops longer. At 2.2 it adds
an inverter of the pin, an ``OR2`` and an inverter for a gate of the register link; the chains
are as released, and the pin's path into the register file is timed as a
link input. No released cell moves, and the reset controller's rules are unchanged. The spare groups are those of 1.6 and 2.1.
