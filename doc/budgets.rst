BICHIR-PLS partition budgets
============================

The partition ``pls_part`` is placed four times, and one set of constraints serves every
placement. This works because every partition input is sampled by a register and every
output comes from a register (*BICHIR-PLS interface*, section "Partition ports"), so no
path inside the partition depends on where the partition stands. Each link between the top
and a partition is then one register-to-register path in ``clk``, split into a top-side
share and a partition-side share that together fit in one period.

The constraint files are in ``constraints/``, one for each level and mode:

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``pls_part_func.sdc``
     - partition
     - ``func``
   * - ``pls_part_shift.sdc``
     - partition
     - ``shift``
   * - ``pls_part_capture.sdc``
     - partition
     - ``capture``
   * - ``pls_top_func.sdc``
     - top
     - ``func``
   * - ``pls_top_shift.sdc``
     - top
     - ``shift``
   * - ``pls_top_capture.sdc``
     - top
     - ``capture``

Times are in ps and loads in fF, the units of the ASAP7 libraries.

Link budget
-----------

The longest link runs from the top's steering and merge registers in the west strip to the
far partition ``u_part3``, about 450 um along the band (*BICHIR-PLS floorplan*). It is
buffered, not registered, and takes about 370 ps at the SS corner. The same wire carries the
request and tile-command links east and the response and tile-response links west, so both
directions get the same split.

.. list-table:: Split of one 943 ps period, SS corner
   :header-rows: 1

   * - part
     - request link (top to partition)
     - response link (partition to top)
   * - top side
     - clock to output of the steering register (about 70 ps), 450 um of buffered wire
       (370 ps), 5% derate (22 ps)
     - 450 um of buffered wire (370 ps), setup of the merge register (about 25 ps), 5%
       derate (20 ps)
   * - top-side budget
     - 520 ps (about 60 ps to spare)
     - 520 ps (about 105 ps to spare)
   * - uncertainty
     - 28 ps
     - 28 ps
   * - partition side
     - 395 ps for the input buffer, the wire to the input register and its setup
     - 395 ps for the clock to output of the output register, the wire and the output
       buffer
   * - total
     - 943 ps
     - 943 ps

The top-side budget is the partition's input and output delay. It counts from the mean
clock arrival at the partition's registers, as every port budget of the project does, so the
top's clock tree must bring ``clk`` to each partition with the latency that the
partition's timing view gives. The spare time on the top side covers the skew between the
top's link registers and that mean arrival.

Hold has a minimum delay of 0 ps on both sides. A partition input may change right at the
partition's mean clock arrival, and a partition output must not change before it. This
needs nothing from the top's placement, and flat timing across both levels checks the real
margins.

Port groups
-----------

Every port group of the partition takes the link budget, whatever its far end, so that one
set of constraints serves every group and every placement. The far ends and wires below
come from the top floorplan (*BICHIR-PLS floorplan*, sections "Band", "Partitions" and
"Tile engine").

.. list-table:: Partition port groups
   :header-rows: 1

   * - group
     - ports (partition side)
     - far end at the top
     - longest wire
     - input and output delay (min, max)
   * - request link
     - ``rq_*`` in, ``rq_credit`` out
     - steering and credit registers, west strip
     - about 450 um to ``u_part3``, through the west mouth
     - 0, 520 ps
   * - response link
     - ``rs_*`` out, ``rs_credit`` in
     - response buffers and merge, west strip
     - as the request link
     - 0, 520 ps
   * - tile command
     - ``tc_*`` in, ``tc_credit`` out
     - tile engine
     - to ``u_part3``, no longer than the request link
     - 0, 520 ps
   * - tile response
     - ``tr_*`` out, ``tr_credit`` in
     - tile engine
     - as the tile command
     - 0, 520 ps
   * - tile job
     - ``tile_*`` in
     - tile engine
     - as the tile command
     - 0, 520 ps
   * - reset
     - ``rst_n`` in
     - a reset register next to each partition
     - short
     - 0, 520 ps
   * - test
     - ``test_mode`` in
     - the ``test_mode`` pin, constant in every mode
     - no path, the partition does not read it
     - 0, 520 ps
   * - scan
     - ``scan_in*`` in, ``scan_out*`` out
     - port buffers of the test pins on the south edge
     - from the pins at 65 to 73 um to each partition
     - 0, 520 ps
   * - every port above
     - in ``shift`` and ``capture``
     - the tester
     -
     - 0, 3000 ps

``clk`` is left to the top's clock tree and ``scan_en`` is a constant in every mode, so
neither has a budget.

The tile links start in the tile engine, which fills the space between ``u_part0``, the
staging macros and the band, and they do not pass the west mouth. The engine's logic lies
at least 105 um east of the west strip (east of ``u_part0`` at 127.9 um, against the strip's
22.5 um). On a partition's pin row the tile pins lie at most about 72 um east of the
request pins (447 pins over 101 um of the north edge, request pins from the 131st,
tile pins up to the last). The tile links to ``u_part3`` are therefore no longer than its
request link, and the request link's split covers them with more room on the top side.

``rst_n`` of a partition is synchronous. The top registers the core reset once more next to
each partition, so the reset has the same budget as the links. The partition does not read
``test_mode``. It takes the link budget only so that every input is constrained.

The scan ports do not fit the split. In ``func`` the top gives its scan pins the L2 budget of
470 ps, and the partition leaves the top 520 ps on the same path, so the 50 ps between them
would have to carry the wire from the south edge to the partition. For ``scan_in`` the top's constraints leave no setup path in ``func``, because ``scan_en``
holds every flop on D there, and keep its hold check. For ``scan_out`` the path from the
partition's last flop to the top's pin is timed at the top from the partition's view, which
gives the real clock to output in place of the budget, and flat timing checks it again. In
the test modes every port has 3000 ps of the 10 ns period.

Top budgets
-----------

The top's port budgets are set in its constraints from where the far end of each port
stands. The shader core abuts the west edge, the L2 lies across the GPU, and the register
interface runs on the divided clock. The scan pins stand on the south edge beside the L2
pins and take the L2 budget in ``func``, where the end of each chain is an ordinary flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - left inside the top in ``func``
     - ``shift``, ``capture``
   * - ``sh_*``
     - ``clk``
     - 330 ps
     - 585 ps
     - 3000 ps
   * - ``m_axi_*``, ``scan_in*``, ``scan_out*``
     - ``clk``
     - 470 ps
     - 445 ps
     - 3000 ps
   * - ``s_axil_*``
     - ``axil_clk`` (``clk`` in test modes)
     - 850 ps
     - 1008 ps of the 1886 ps period
     - 3000 ps

The share left inside is the period less the budget and 28 ps of uncertainty. The floorplan
spends it as follows:

* The shader pins are interleaved by lane, so that each steering and merge multiplexer sits
  next to its own pins. The descriptor lookup is the only logic in front of the port
  register, and the output register drives every ``sh_rsp_*`` port.
* The L2 handshakes and burst controls stand at the west end of the south edge, over the
  rows between the strip and ``u_part1``, because they end in the tile engine's counters
  within the cycle and need a buffer at the pin. The L2 address and data pins lie under
  partitions, and their first buffers are moved into the band straight north of each pin.
* The register interface copies the address, data and strobes into registers before the
  decode, and every ``s_axil_*`` output comes straight from a register (from release 1.3
  through one reset gate and a port buffer beside its pin).

``rst_n`` and ``axil_rst_n`` may change at any time in ``func``. Each enters a two-flop
synchronizer, so the constraints bound it by one core period (``set_max_delay`` with the
clock latency ignored) and cut its hold check. The synchronizers have no test bypass. In
the test modes the tester drives both resets on ``clk`` with the 3 ns budget, they reach
only the first synchronizer stages, and each domain's reset is set through the scanned
stages.

Release 1.2 adds a path from ``rst_n`` to ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid``, which fall with the pin (*BICHIR-PLS specification*, section "ECO 2: L2
reset entry and STATUS"). Release 1.3 adds paths from ``rst_n`` to ``sh_req_ready`` and
``sh_rsp_valid``, and from ``axil_rst_n`` to the register link's three readies and two valids
(section "ECO 3: shader port and register link reset entry"). For the cycle of the fall to
count, the GPU's reset controller must launch ``rst_n`` from a ``clk`` register and
``axil_rst_n`` from an ``axil_clk`` register. Each budget is a bound from pin to pin:

.. list-table::
   :header-rows: 1

   * - path
     - ``func``
     - left inside the top
     - ``shift``, ``capture``
   * - ``rst_n`` to the three L2 valids
     - ``rst_n`` within 300 ps of ``clk``, the valids with the L2's 470 ps:
       ``set_max_delay 615 -ignore_clock_latency``, from which the output delay is taken
     - 145 ps
     - 3000 ps in, 3000 ps out
   * - ``rst_n`` to ``sh_req_ready`` and ``sh_rsp_valid`` (1.3)
     - ``rst_n`` within 300 ps of ``clk``, the outputs with the shader port's 330 ps:
       ``set_max_delay 615 -ignore_clock_latency``
     - 285 ps
     - 3000 ps in, 3000 ps out
   * - ``axil_rst_n`` to ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_rvalid`` and ``s_axil_bvalid`` (1.3)
     - the bound of one core period that every path from ``axil_rst_n`` has, the outputs
       with the register link's 850 ps at the next rising edge of ``axil_clk``; the reset
       may reach the pin up to 915 ps after the edge
     - 93 ps
     - none: ``test_mode`` holds the outputs low

The 300 ps is less than the L2's 470 ps because both ends of the path are outside the top in
the same cycle; with 470 on each side nothing would be left. Inside, the 145 ps hold a buffer
at the ``rst_n`` pin, about 125 um of wire down the west edge, one gate and the port buffer
beside the valid pins. The path's hold check is cut in ``func`` with the rest of ``rst_n``,
because a fall that comes early only takes the valids low early. In the test modes the
tester budgets time it as any path from port to port.

The shader port's paths in 1.3 use ECO 2's buffer at the ``rst_n`` pin, which sits beside the
shader pins, and one gate and a port buffer at each pin. The register link's path cannot have
a bound longer than one core period, because the specification allows none, and the link's
850 ps at the master leave 93 ps of it inside: a wide buffer at the pin drives a ``NAND2``
beside each port, and an inverter drives the port, about 70 ps at SS on SLVT cells. In the test modes the tester's clock reference arrives
up to 33 ps later at the outputs than at the inputs at FF, so with 8 ps of uncertainty a path
from pin to port needs about 41 ps for hold, which a path of 93 ps at SS cannot also give;
``test_mode`` holds the five outputs low there instead.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 943 ps, 10 ns in the test modes
     - all
   * - ``clk_lite``
     - the gate after the divider flop, divided by 2 from ``clk``
     - 1886 ps
     - ``func``
   * - ``axil_clk``
     - port ``axil_clk``, divided by 1 from ``clk_lite`` (from ``clk`` in the test modes)
     - 1886 ps, 10 ns in the test modes
     - all

``clk_lite`` is created on the output of the divider's mux gate, not on the divider flop,
because the clock tree builder stops at a clock defined on a flop output. Synthesis keeps
the net ``clk_div`` of the divider by name, and the constraints find its driver there. In the
test modes ``test_mode`` selects ``clk`` in the divider, so no divided clock is defined.

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by
5% early and late. The SRAM and register-file macros have one typical timing view, so their
cells are derated by 10%, the SRAMs in the partition's constraints and the staging macros in
the top's.

Drivers and loads
-----------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output has a 10 fF load, at both
levels. The timing views of both levels are written from the same constraints without the
``set_driving_cell`` line, because the view would count the clock port's driver into every
arc.

Flat timing
-----------

The budgets are checked in three steps. The partition's sign-off holds it to its budgets
alone. The top's sign-off times every link from the partition's views, with each copy's
real clock arrival. Flat timing then times both levels as one netlist, so every copy of the
partition is timed in its own placed context, against its own clock arrival and the top's
real wires, with no budget between them.

``make flat-timing`` links the routed netlists of both levels against the Liberty files of
the kit's cells and the macros alone, so that each partition is its netlist and not its
timing view. It reads the top's SPEF and
puts the partition's extracted SPEF on each of the four copies, and times ``func``,
``shift`` and ``capture`` at SS and FF, one session for each corner, with the top's
constraints. A run fails on a negative slack, on a loaded net without parasitics and on an
endpoint that no constraint reaches. ``make flat-timing-fault`` must fail, and does, on a
partition SPEF cut after its first 200 nets.

.. list-table:: One constraint set in all four placed contexts
   :header-rows: 1

   * - run
     - what is timed
     - setup WNS, ``func`` at SS
     - hold WNS
   * - ``part-route-2``
     - partition alone, to its budgets (sign-off)
     - +35.7 ps
     - +13.1 ps at FF, every mode
   * - ``top-route-2``
     - top on the partition's views (sign-off)
     - +49.3 ps
     - +14.0 ps at FF, every mode
   * - ``top-route-1``
     - both levels flat, ``func``
     - +29.5 ps
     - +1.4 ps at FF
   * - ``top-route-1``
     - both levels flat, ``shift`` and ``capture``
     -
     - +32.7 ps at SS, +13.2 ps at FF
   * - ``part-route-3``
     - partition alone, to its budgets (sign-off)
     - +49.3 ps
     - +12.8 ps at FF, every mode
   * - ``top-route-3``
     - top on the partition's views (sign-off)
     - +62.4 ps
     - +12.3 ps at FF, every mode
   * - ``top-route-3``
     - both levels flat, ``func``
     - +38.45 ps
     - +30.23 ps at SS, +11.82 ps at FF
   * - ``top-route-3``
     - both levels flat, ``shift`` and ``capture``
     -
     - +30.23 ps at SS, +11.82 ps at FF

``top-route-2`` has the layout of ``top-route-1``. Every flat scene of ``top-route-3``
passes. Its worst flat hold, +11.82 ps at FF in every mode, is a scan hop inside the
partitions, from ``u_issue.shader_wb_bank[1]`` to the SI pin of
``u_pack.g_channel[0].u_channel.a_significand[22]``, the same in ``u_part0``, ``u_part2``
and ``u_part3``. The two flops sit behind different clock gates. Its worst flat setup,
+38.45 ps at SS, is inside the partitions too, from ``u_outq.first[130]`` to
``u_unpack.g_channel[1].u_channel.a_exponent[3]`` in ``u_part1``, ``u_part2`` and
``u_part3``. Neither is on a link.

Timed flat, the mean arrival that the budgets count from takes in the partitions' registers
too, and since these now lie within 10 ps of the top's, it moves by about 2 ps: 377.2 ps at
SS and 228.3 ps at FF, against 374.8 ps and 226.1 ps for the top's registers alone. Flat
timing reads the constraints before the parasitics, so the reference pin is chosen on the
tree without its wires. At SS it is ``u_part1/u_issue.u_arbiter.tile_wait[0]``, 4.3 ps
after the mean on the wires, and at FF
``u_tile.u_reorder.g_partition[2].g_entry[1].g_half[1].half[12]``, 6.7 ps before it. Hold at
the shader outputs, +34.3 ps at FF flat, is 1.8 ps less than on the top alone with the
partition's views (+36.1 ps). Both figures were timed outside sign-off, the flat one by the
flat timing script with a report of the shader ends added, because the flat report holds
only the three worst paths of each group.

Every slack of a path through a macro is an estimate, because it rests on the macro's
typical-only view. Flat timing derates the partitions' SRAMs by 10% early and late, as
their own constraints do, and the top's constraints derate the staging macros by as much.
The flat record gives the worst paths of each scene only, so the slack of each link in each
of the four copies is not recorded.

Flat timing also writes a table of the clock arrival at the register clock pins of the top
and of each placed partition, in ``func`` at SS and at FF, and fails a partition whose mean
lies more than 30 ps from the mean of the top's registers on ``clk``.
``make flat-timing-balance-fault`` shows a limit of 0 ps fail every partition.

.. list-table:: Partitions' mean clock arrival from the top's, ``top-route-3``
   :header-rows: 1

   * - partition
     - SS
     - FF
   * - ``u_part0``
     - +9.1 ps
     - +8.3 ps
   * - ``u_part1``
     - +4.4 ps
     - +4.8 ps
   * - ``u_part2``
     - +1.8 ps
     - -0.5 ps
   * - ``u_part3``
     - +2.7 ps
     - +3.6 ps

Each partition's port registers lie about 2 ps after its other registers.

The 1.12 GHz grade
------------------

The grade (*BICHIR-PLS specification*, section "1.12 GHz grade") runs ``clk`` at 892 ps and
``clk_lite`` and ``axil_clk`` at 1784 ps, with the same floorplan, so each split is derived
again from the same wires. Its constraints are those of 1.5 with ``grade/constraints.patch``
applied (``build/grade/src/constraints``).

.. list-table:: Split of one 892 ps period, SS corner
   :header-rows: 1

   * - part
     - request link (top to partition)
     - response link (partition to top)
   * - top side, as for 943 ps
     - 70 ps clock to output, 370 ps of buffered wire to ``u_part3``, 22 ps of derate: 462 ps
     - 370 ps of wire, 25 ps of setup, 20 ps of derate: 415 ps
   * - top-side budget
     - 520 ps (58 ps to spare for the skew to the partition's mean arrival)
     - 520 ps (105 ps to spare)
   * - uncertainty
     - 28 ps
     - 28 ps
   * - partition side
     - 344 ps
     - 344 ps
   * - total
     - 892 ps
     - 892 ps

The whole 51 ps that the period loses come off the partition's side, which had the room: the
grade's partition signs off with +58.7 ps of setup against these budgets (``grade-1120``).
Every port group keeps the link budget of 520 ps, except the scan outputs. In ``func`` they
reach the top's ``scan_out`` pins on the south edge, which take the L2 budget of 470 ps, across
up to 360 um of the top's wire from the north edge of ``u_part3`` to the pins at 65 to 73 um
(about 155 ps at SS in the grade's builds), so the partition's ``scan_out*`` get 630 ps of
output delay, and 234 ps remain inside the partition. With the link's 520 ps, one build left
``scan_out[7]`` 22 ps short at the top.

.. list-table:: Top budgets of the grade
   :header-rows: 1

   * - ports
     - ``func``
     - left inside the top in ``func``
   * - ``sh_*``
     - 330 ps
     - 534 ps
   * - ``m_axi_*``, ``scan_in*``, ``scan_out*``
     - 470 ps
     - 394 ps
   * - ``s_axil_*``
     - 850 ps
     - 906 ps of the 1784 ps period
   * - ``rst_n`` to the L2 valids
     - launch within 250 ps, L2 470 ps
     - 144 ps
   * - ``rst_n`` to ``sh_req_ready`` and ``sh_rsp_valid``
     - launch within 250 ps, shader 330 ps
     - 284 ps
   * - ``axil_rst_n`` to the register link's readies and valids
     - launch on ``axil_clk`` within 600 ps of its edge at the pin, link 850 ps
     - 306 ps less the spread of the forwarded clock's latency
   * - ``rst_n``, ``axil_rst_n`` to registers
     - none for ``rst_n``; 600 ps for ``axil_rst_n``
     - 892 ps; no hold check for ``rst_n``
