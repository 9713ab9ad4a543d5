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

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - ``rst_n``, ``test_mode``, ``rq_*``, ``rs_credit``, ``tc_*``, ``tr_credit``, ``tile_*``,
       ``scan_in*``
     - ``func``
     - 0, 520 ps
     -
   * - ``rq_credit``, ``rs_*``, ``tc_credit``, ``tr_*``, ``scan_out*``
     - ``func``
     - 
     - 0, 520 ps
   * - every data port
     - ``shift``, ``capture``
     - 0, 3000 ps
     - 0, 3000 ps

``rst_n`` of a partition is synchronous. The top registers the core reset once more next to
each partition, so the reset has the same budget as the links.

Top budgets
-----------

The top's port budgets are the specification's. The scan pins stand on the south edge
beside the L2 pins and take the L2 budget in ``func``, where the end of each chain is an
ordinary flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``, ``capture``
   * - ``sh_*``
     - ``clk``
     - 330 ps
     - 3000 ps
   * - ``m_axi_*``, ``scan_in*``, ``scan_out*``
     - ``clk``
     - 470 ps
     - 3000 ps
   * - ``s_axil_*``
     - ``axil_clk`` (``clk`` in test modes)
     - 850 ps
     - 3000 ps

``rst_n`` and ``axil_rst_n`` may change at any time in ``func``. Each enters a two-flop
synchronizer, so the constraints bound it by one core period (``set_max_delay`` with the
clock latency ignored) and cut its hold check. In the test modes the synchronizers are
bypassed and the tester drives both resets on ``clk`` with the 3 ns budget.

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
cells are derated by 10%.

Drivers and loads
-----------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output has a 10 fF load, at both
levels. The timing views of the placed partition are written from the same constraints
without the ``set_driving_cell`` line, because the view would count the clock port's driver
into every arc.
