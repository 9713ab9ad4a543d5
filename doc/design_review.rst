BICHIR-PLS design review
========================

Each finding below is a fault of the plan, found by reading it against the requirements
before design work. Each was shown with a failing case and fixed in the plan before the RTL
was written. A second set of cases (S1 to S4) was found
later by reading the plan and the requirements. The last column names the test or run of
this repository that covers the finding; the results of those runs are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 3,100 um2 of cells and 2,809 um2 of SRAM in 97 x 88 um is 69% utilization, not
       54%, once macros are counted.
     - blocker
     - Utilization counts cells and macros over the core; the partition is sized from the
       first synthesis.
     - floorplan check in CI (utilization at the floorplan)
   * - R2
     - A core reset with W and R beats owed lets the L2 take the next burst's beats as the
       old burst's tail.
     - blocker
     - ``rst_n`` is the L2 link's ARESETn and ``axil_rst_n`` the register link's; both ends
       reset together and drop outstanding transfers.
     - testbench run ``test=core_reset`` (L2 model reset with the core, tile job in
       flight, access in the first cycle after reset)
   * - R3
     - An issue register in front of the SRAM and two unpack passes at ``CONV_CH`` 2 push
       read latency to 12.
     - blocker
     - Issue logic drives the SRAM pins; no repeater registers; issue holds one cycle after
       a four-channel read at ``CONV_CH`` below 4. Count: 9 edges, 10 at ``CONV_CH``
       below 4.
     - workload run (``FIGURE rd_latency_cycles``); partition bench at ``CONV_CH`` 4 and 2
   * - R4
     - Raster order visits a partition 1 to 6 cycles apart, so a 32-bit four-beat tile link
       falls behind at 1.32 cycles a pixel.
     - major
     - 64-bit links with the quad index, two beats a pixel, partition-order issue of each
       aligned group of four, two-pixel queues with credits at both ends.
     - workload run (``FIGURE tile_cycles_per_pixel``, shading at full rate)
   * - R5
     - Back-to-back RMWs to one pixel ran at one every three cycles.
     - major
     - Merge on the SRAM output, write back in the next cycle, busy per pixel and bank.
     - workload run (``FIGURE rmw_cycles_per_quad``, same pixel and distinct pixels);
       issue-pipeline model
   * - R6
     - The last write of a tile waits in a partition queue while the select flips, and the
       store of the old buffer misses it.
     - major
     - Buffer bit bound at acceptance; per-buffer in-flight counts; a select write applies
       after its B response; a tile pass starts only when its buffer has nothing in flight.
     - testbench run ``test=swap`` (store started with responses held back)
   * - R7
     - A quad with coverage 0001 writing RGBA8 overwrote lanes 1 to 3.
     - major
     - Each lane carries an enable (coverage and descriptor valid); a disabled lane makes no
       access but keeps its response slot; uncovered lanes return zero.
     - testbench runs ``test=random`` (partial coverage, invalid variables)
   * - R8
     - The response lacked quad, coverage and variable, and the pin counts were wrong.
     - major
     - ``sh_rsp_quad``, ``sh_rsp_cov`` and ``sh_rsp_var`` return from the tag queue; 539
       inputs and 539 outputs.
     - every testbench run checks all response fields; shader-port pin order in the hand-off
   * - R9
     - L2 pins east of the notch corner force 330 wires round the notch through a band at
       100% of its tracks.
     - major
     - L2 and register pins west of the notch corner, crossing partitions on M7; band height
       from a counted wire list at no more than 60% of M4 and M6 tracks.
     - top floorplan (*BICHIR-PLS floorplan*); global routes of run ``top-route-1``: the
       tightest gcell is 118% full just west of the notch corner, 0.9% of the die is over
       100%, and detailed routing ends with no violation
   * - R10
     - The lane rotation by the plain digit sum of the quad index fetched the wrong pixel
       (quad 1 needs rotation 2).
     - minor
     - ``s = (2q0 + q1 + 2q2 + q3 + q4 + 2q5 + q6 + 2q7) mod 4``, one function for steering,
       merge and tile engine.
     - testbench run ``test=mapping`` (all 1,024 pixels through a store)
   * - R11
     - UNORM8 1 is 1/255, which FP32 cannot hold.
     - minor
     - Unpack of UNORM, SNORM and RGB10A2 rounds to nearest even; SNORM -128 reads -1.0.
     - converter unit test (every 8- and 10-bit code, sampled 16-bit codes);
       testbench run ``test=formats``
   * - R12
     - RMW write-backs at t10 and t11 delay a tile access that has waited 8 cycles to t12.
     - minor
     - After 6 cycles of waiting, new shader issues to that bank are blocked; the bound
       is 8.
     - partition bench assertion on the tile wait under a full-rate RMW stream, and the
       full-rate read stream of run ``run=cases`` (worst wait 7); issue model
   * - S1
     - Two writes wait in the request skid buffer under response back-pressure while BUF_SEL
       flips; bound at steering they would go to the new buffer and be missed by the in-flight
       count of the old one.
     - major
     - The buffer bit and the descriptor fields are bound at acceptance and travel through
       the skid buffer; in-flight counts start at acceptance.
     - testbench run ``test=swap`` (requests waiting in the skid buffer during the switch and
       during a descriptor rewrite)
   * - S2
     - The top's IR analysis given only the four staging macros' power leaves out the
       partitions' 48 mW of SRAM and most of the cells.
     - major
     - The top's analysis loads each placed partition with the power of its own sign-off run
       at its M6 pins (the sign-off default for a hardened block).
     - top sign-off, check ``ir``, run ``top-route-1``: 1.16% with the partitions' power
   * - S3
     - A core reset alone during a tile job leaves the job undefined, and the register port
       could accept a start while the engine is in reset.
     - major
     - A core reset ends the job with STATUS.aborted and never restarts it;
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while the core is
       in reset.
     - testbench run ``test=core_reset``
   * - S4
     - In scan capture the bypassed register-interface clock arrives earlier than in
       ``func``, so a path repaired to a few picoseconds of hold in ``func`` fails in capture.
     - major
     - A third timing mode ``capture`` (``test_mode`` 1, ``scan_en`` 0) is held to hold at
       SS and FF, in repair and in flat timing.
     - sign-off timing in mode ``capture`` at SS and FF, and flat timing (run ``top-route-1``:
       capture hold met at both corners)
   * - S5
     - Synthesis builds the divider's select ``test_mode ? clk : divided`` with a consensus
       term, through which timing sees ``clk`` reach ``clk_lite`` in ``func`` too; the
       capture clock of ``clk_lite`` then came 51 ps late at FF, and repair padded about
       2,100 paths of ``clk_lite`` for it.
     - major
     - The select is built from kit cells behind its wrapper (an inverter and an AND-OR),
       so that ``test_mode`` blocks the unused input by case analysis.
     - hold-buffer classes of ``top-route-2`` and ``top-route-3`` (``make hold-buffers``)
   * - S6
     - The partition's timing views were written from an extraction that the timer did not
       see, so they had no wire delay: the view's clock tree paths read 118 to 156 ps at SS
       where the extracted partition needs 151 to 222 ps, and its registers came 17 to 29 ps
       after the top's in flat timing.
     - major
     - The views are timed on the extraction read back from its SPEF file.
     - flat timing and its clock balance table, runs ``top-route-2`` and ``top-route-3``
   * - S7
     - Chains stitched by location alone hop between registers of different clock gates,
       whose branches part near the root of the tree, so that skew and the derates'
       pessimism left 4,016 shift hops short of hold (4,725 buffers).
     - major
     - The stitch keeps the flops of each clock source together within each 40 um tile, and
       crosses sources once a tile.
     - hold-buffer classes of ``top-route-3``, and the scan shift simulation of every chain
   * - S8
     - The divider flop, moved up the tree to align ``clk_lite`` with ``clk``, took its clock
       from a trunk net, whose slow edge (59.0 ps at TT) left 1 ps of the clock-pin slew
       limit.
     - minor
     - The divider flop is clocked through a buffer of its own, which takes the trunk net.
     - sign-off check ``clocks``, run ``top-route-3``
   * - S9
     - The top's tree builder aims a partition's clock pin at the longest clock tree path of
       its view, longer than the mean latency of its registers, so that with correct views the
       partitions' registers came 18 to 26 ps before the top's.
     - minor
     - The partition's view brings the mean latency of its registers, and a buffer in front
       of each partition's clock pin takes up the gap.
     - flat timing's clock balance table, run ``top-route-3``
   * - S10
     - Flat timing read only the top's constraints, so the partitions' SRAMs, which have a
       typical view alone, got the 5% derate of the cells and not their own 10%.
     - minor
     - Flat timing derates the partitions' SRAMs as their own constraints do.
     - flat timing, run ``top-route-3``
   * - S11
     - Flat timing read the constraints before the parasitics, so the port budgets took their
       reference register on a tree without wires, 4.3 ps after the mean at SS and 6.7 ps
       before it at FF.
     - minor
     - The parasitics are read first, and again after the constraints.
     - flat timing on the layouts of ``top-route-3`` (worst slacks unchanged)

ECO 1
-----

The plan of ECO 1 (*BICHIR-PLS specification*, section "ECO 1: TILE_PITCH bits 19:4") was
read against the specification and the interface alone, by a reader who had no part in it,
before the patch was written. Each finding below gives its failing case; the last column
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A row step whose 1.0 value has bits 35:16 all ones and ``row_pitch[15:12]`` = 1 sends
       the new carry through the 4-bit adder and the 20-bit increment behind the 1.0 carry
       chain; the plan gave no slack for it, and no 1.0 cell may move.
     - blocker
     - The correction takes every carry from flop outputs and meets the late 1.0 bits in
       one ``XOR2``; the cells on the changed ends' worst paths take SLVT twins.
     - the ECO stage's end report, sign-off slack and flat timing of ``eco-1``
   * - E2
     - With base 0 and the three listed pitches no carry of the new adder passes
       ``next_row[16]``, so a wrong increment term above it passes the bench.
     - major
     - Cases whose rows carry through the whole increment and across the wrap.
     - ``test=pitch``: base 0xFF_FF00_0000 at pitch 0xFFFF0, pitch 0x10000 to address 0,
       base 0x0E_FFF0 at pitch 0x1_0010, base 0x1_0000 at pitch 0xFFFF0; mutant
       ``row_carry_16_lost``
   * - E3
     - A register-interface reset in the middle of a job clears ``job_pitch``; a design that
       reloads ``row_pitch[15:12]`` on every row step passes every listed case.
     - major
     - A case with ``axil_rst_n`` pulsed during a job, and one with each reset alone.
     - ``test=pitch_hold``; mutants ``row_pitch_high_not_held``, ``pitch_high_core_reset``
   * - E4
     - Writing all ones reads back 0x000FFFF0 also from a netlist that swaps two of the new
       read bits or reads bits 15:12 into 19:16.
     - major
     - Walking ones and zeros over all 32 bits, read back each time.
     - ``test=pitch``; mutants ``pitch_high_reads_field``, ``pitch_low_reads_field``,
       ``pitch_read_16_17_swapped``
   * - E5
     - A write of the new bits while busy, and a write in the cycles around the fall of busy,
       were not named.
     - major
     - Writes while busy that change only bits 19:16; writes swept across the end of a job.
     - ``test=pitch`` and ``test=pitch_hold`` (a write at each clk_lite edge from 7 before
       the fall of busy to 4 after it); mutants ``pitch_write_while_busy``,
       ``pitch_high_write_while_busy``, ``pitch_high_core_busy``
   * - E6
     - 1.0 runs expect ID 0x504C5301 and a 12-bit pitch, and the 1.0 model masks the pitch
       to bits 15:4, so "every 1.0 run passes" could only hold with a model that agrees with
       a broken design.
     - major
     - The model and the 1.0 runs' expectations of ID and TILE_PITCH change with the patch;
       the interface gives both registers for each release.
     - every run of the patched bench; model self-test ``check_pitch``; *BICHIR-PLS
       interface*, table "Registers that differ between releases"
   * - E7
     - The plan argued the ``clk_lite`` to ``clk`` path of the pitch from the write order,
       which invites an exception, and did not name hold in ``capture``.
     - minor
     - The path is an ordinary one-period path with no exception, timed in every mode.
     - sign-off ``slack`` and ``exceptions``, flat timing of ``eco-1`` (every mode, SS and FF)
   * - E8
     - The scan inputs of ``job_base[14]`` and ``next_row[24]`` change, and patterns for
       chain 10 no longer fit.
     - minor
     - The plan names both scan inputs; the integration notes say that chain 10 is longer.
     - scan shift simulation of every chain of ``eco-1`` (chain 10 at 2,218 flops)
   * - E9
     - Free sites on a routed top hold filler cells, and the nets of 30 flops must be routed
       again; the plan said nothing of fill, routing or DRC and LVS.
     - minor
     - Fill is taken out and placed again; only new cells move; sign-off DRC, LVS and the
       frozen table judge the result.
     - sign-off ``frozen``, ``placement``, ``drc`` and ``lvs`` of ``eco-1``
   * - E10
     - Four clock pins more on each of two leaves raise the latency and slew of the 1.0
       sinks there, and the plan gave no figures.
     - minor
     - The run record gives the leaf loads and slews before and after.
     - run record *ECO 1 on release 1.0*; sign-off ``clocks``
   * - E11
     - The formulation holds only if the addend is gated by the net that selects ``base``
       and every changed flop holds its true value.
     - major
     - Proof against the patched RTL and its synthesis, every register matched.
     - sign-off ``rtl`` and ``equiv`` of ``eco-1`` (8,849 registers)
   * - E12
     - A row that starts below 2^40 and ends above it was not defined or tested.
     - minor
     - Every address is taken modulo 2^40 (interface, section "Tile jobs").
     - ``test=pitch``: a row 16 split across the wrap, store and load
   * - E13
     - A 1.0 driver that writes bits 19:16 of TILE_PITCH gets a different step on 1.1.
     - minor
     - The interface says so beside the table of registers by release.
     - none needed
   * - E14
     - No mutant was named for the new logic.
     - minor
     - Hand-made mutants of the changed lines, each of which the bench must catch.
     - ``make eco1-mutants-changed``

ECO 2
-----

The plan of ECO 2 (*BICHIR-PLS specification*, section "ECO 2: L2 reset entry and STATUS")
was read against the specification alone, by a reader who had no part in it, before the
patch was written. The reader judged an earlier draft whose reset gate also took the first
distribution register and whose STATUS change was ``busy`` alone; 34 findings came back,
including cases that hold, so that the review's reach shows. Edge 1 is the first edge at
which the synchronizer takes ``rst_n`` low and ``P`` the number of such edges.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E15
     - ``rst_n`` falls in the cycle of an AR handshake; the core counts the AR as sent at
       edge 1 while the L2 takes nothing.
     - holds
     - none; the core's reset at edge 6 clears the count
     - ``test=reset_entry``, point AR, pulses of 2 to 7 cycles; mutant ``05_arvalid_ungated``
   * - E16
     - A fall on the first, eighth or last R beat of a burst; the core may issue its next AR
       in edges 1 to 5.
     - holds
     - none; the AR is gated
     - ``test=reset_entry``, points R first, R beat 8, R last
   * - E17
     - A fall at an AW handshake, during W beats or while a B is awaited.
     - holds
     - none; AW and W are gated and no B comes from an L2 in reset
     - ``test=reset_entry``, points AW, W first, W beat 8, W last, B; mutants
       ``06_awvalid_ungated``, ``07_wvalid_ungated``
   * - E18
     - An L2 that holds its readies high during reset lets the core's registers advance
       entries that the L2 never saw.
     - holds
     - none; the core reset clears them for every ``P`` of 1 or more
     - ``test=reset_ports`` part 4, the L2 model's readies high in reset (from ECO 3; passes
       on 1.2)
   * - E19
     - Metastability of the first stage at the fall or the rise delays the chain by one edge.
     - holds
     - The spec says that a four-cycle pulse leaves a cycle to spare for a lost edge.
     - ``test=reset_entry`` pulses of 2 and 3 cycles stand for pulses of 3 and 4 that lose
       their first edge; no simulation models metastability itself
   * - E20
     - Pulses of two and three cycles; the first draft's construction held from ``P`` of 2.
     - wording
     - The spec states the guarantee for ``P`` of 2 or more and why each register term is
       needed; the first distribution register, which added nothing, is left out.
     - ``test=reset_entry`` pulses of 2 and 3 cycles; mutants ``02_open_without_stage2``,
       ``03_open_without_late``, ``04_open_early_for_late``
   * - E21
     - A glitch or a pulse that no edge samples drops the valids for a moment; a handshake
       that the core took then is lost and the job can hang.
     - wording
     - The spec and the interface require ``rst_n`` free of glitches; such pulses stay
       outside the interface.
     - none: outside the interface
   * - E22
     - ``rst_n`` and ``axil_rst_n`` together, overlapping, or one inside the other.
     - holds
     - none; the L2 gate does not read the register domain
     - ``test=reset_ports`` part 4: both falling together, either first, and a core reset
       inside a register reset, with an access as each ends (from ECO 3); row E55
   * - E23
     - ``axil_rst_n`` entirely inside a core reset is never sampled, because ``clk_lite`` is
       stopped, while the master outside may have reset.
     - wording (1.0 behaviour)
     - The interface says that the four ``axil_clk`` cycles must fall while the core is out
       of reset.
     - none: unchanged since 1.0
   * - E24
     - A job that ends while the register interface is in reset loses its one-cycle
       ``done_held``, and every read after the reset returns neither busy nor done.
     - blocker
     - ``done_held`` holds until ``done_flag`` has taken it (group E).
     - ``test=reset_entry``, register reset held past a store's end; mutant
       ``10_done_not_held``; ``rtl`` and ``equiv`` of ``eco-2``
   * - E25
     - A core reset during a job that outlived a register reset.
     - wording
     - The interface says that the job is aborted as after any core reset.
     - ``test=reset_ports`` part 4, STATUS aborted alone (from ECO 3)
   * - E26
     - ``rst_n`` falls in the cycle of a tile start, or one ``clk_lite`` cycle before or
       after.
     - holds (1.0 behaviour)
     - none; ``busy_flag`` is 1 then, and the start ends aborted or refused as in 1.0
     - ``test=reset_ports`` part 4, ``rst_n`` falling two cycles before to two after the
       start's B response (from ECO 3)
   * - E27
     - In scan shift the valids toggle with the reset registers' chain data, and the spec
       still said that the raw pin reaches only the first stage.
     - wording
     - The spec names the path from ``rst_n`` to the valids.
     - scan shift of every chain on ``eco-2``
   * - E28
     - The budget of 145 ps depends on the pin positions, which the plan did not give.
     - minor
     - The budgets page gives the 125 um from ``rst_n`` to the valid pins; ``rst_n`` takes
       the gate's fastest pin.
     - sign-off ``slack`` and flat timing of ``eco-2``
   * - E29
     - The exception was given without ``-from`` and ``-to``; with an input delay on
       ``rst_n``, or with a full false path, it would time nothing or the wrong budget.
     - blocker
     - The spec and the budgets page write it in full; ``rst_n`` has no input delay and its
       other cut is ``-hold`` only.
     - sign-off ``slack``, ``constrained`` and ``exceptions`` of ``eco-2``
   * - E30
     - A fall more than 300 ps after an edge reaches the L2 after its next edge.
     - wording
     - The interface and the spec say that the valids then fall a cycle later, and that the
       L2 must treat the link as in reset from the edge at which it takes ARESETn low.
     - none: outside the budget
   * - E31
     - Hold on the new paths, with no flop added.
     - holds
     - none
     - sign-off ``slack`` and flat timing of ``eco-2`` at FF
   * - E32
     - Each valid passes two more cells; SLVT twins may not win them back.
     - minor
     - The gate and port buffer sit beside each pin; the stage reports the valids' slack.
     - ECO stage end report and sign-off ``slack`` of ``eco-2``
   * - E33
     - STATUS after a register reset with the job ending normally.
     - holds
     - none
     - ``test=reset_entry``, STATUS at every ``clk_lite`` cycle across the end;
       mutant ``08_busy_without_done``
   * - E34
     - STATUS.aborted and the TILE_PITCH refusal read the same ``busy``; a path that read
       ``busy_flag`` alone would differ.
     - holds
     - none; both read the combined ``busy``, as proved
     - ``test=pitch_hold``; sign-off ``rtl`` of ``eco-2``
   * - E35
     - The plan did not name which ``busy`` the tile-start refusal reads.
     - wording
     - The spec lists the start among the refusals that read the combined ``busy``.
     - sign-off ``rtl`` of ``eco-2``
   * - E36
     - ``done_held`` now reaches ``clk_lite`` registers.
     - holds
     - none; a synchronous path of one ``clk`` period
     - sign-off ``slack`` and flat timing of ``eco-2``
   * - E37
     - Moving every functional load of ``busy_held``'s ``QN`` also moves its own hold
       multiplexer and any term of ``done_held``.
     - major
     - The pins are named one by one: ``_29017_`` pin ``B`` and ``_29099_`` pin ``B3``. The
       first netlist script moved them all, and ``equiv`` failed on ``busy_held``.
     - sign-off ``equiv`` and ``rtl`` of ``eco-2`` (8,849 registers)
   * - E38
     - The plan claimed that no next-state function changes but ``s_axil_rdata[0]``'s.
     - wording
     - The spec lists the functions that read ``busy`` and ``done_held``'s.
     - sign-off ``rtl`` of ``eco-2``
   * - E39
     - The gates assume each ``QN`` net is the complement of its register.
     - minor
     - Each input was traced; the proof decides.
     - sign-off ``equiv`` and ``rtl`` of ``eco-2``
   * - E40
     - ID 0x504C5303 and the strobe of the new ``AO21``.
     - holds
     - The spec gives the ``AO21``'s inputs.
     - every run reads ID; mutant ``09_id_of_release_1_1``
   * - E41
     - Cell and net counts, chain lengths.
     - holds
     - The counts follow the final plan (13 cells, 30 nets).
     - sign-off ``goals`` and the chain report of ``eco-2``
   * - E42
     - The core needs no change only because its reset follows within six edges.
     - holds
     - none
     - ``test=reset_entry``
   * - E43
     - A valid may rise only after an edge with ARESETn high.
     - holds
     - none
     - ``test=reset_entry``, no handshake up to six edges after the rise
   * - E44
     - If the shader side resets with ``rst_n``, it can leave reset before the core and send
       a request that the core's reset then drops.
     - fixed in 1.3
     - ECO 3 gates ``sh_req_ready`` and ``sh_rsp_valid`` with ``l2_open``; the integration
       notes keep the ordering rule for 1.0 to 1.2.
     - ``test=reset_ports`` parts 1 and 4, a listed miss of 1.0 to 1.2; mutants
       ``01_ready_ungated`` to ``04_rsp_valid_pin_only``
   * - E45
     - The register link has the same kind of fault: ``s_axil_rvalid`` and ``s_axil_bvalid``
       can stay high for a few ``axil_clk`` cycles after ``axil_rst_n`` falls.
     - fixed in 1.3
     - ECO 3 gates the register link's readies and valids with ``axil_rst_n`` and its
       synchronized reset.
     - ``test=reset_ports`` part 2, a listed miss of 1.0 to 1.2; mutants
       ``05_lite_open_without_pin`` to ``11_bvalid_ungated``
   * - E46
     - An L2 with a synchronized ARESETn sees the valids fall without a handshake while it
       still runs.
     - wording
     - The integration notes say that the L2 treats the link as in reset from the edge at
       which it takes ARESETn low.
     - none
   * - E47
     - The second synchronizer stage now drives a gate as well.
     - holds
     - none
     - sign-off ``crossings`` of ``eco-2``
   * - E48
     - A bench that changes ``rst_n`` on an edge races with the L2 model in zero-delay runs.
     - minor
     - The bench changes ``rst_n`` between edges; the budget is left to timing.
     - ``test=reset_entry``

ECO 3
-----

The plan of ECO 3 (*BICHIR-PLS specification*, section "ECO 3: shader port and register link
reset entry") was read against the specification and the interface alone, by a reader who had
no part in it, after a first patch had been drafted. The reader judged a draft that also gated
the core's accept with the synchronized reset and that timed ``axil_rst_n`` to the register
link with a bound of 1,558 ps; eleven findings came back, none of them a rule broken in a legal
case, with a table of the cases that hold. Edges are counted as in ECO 2. Rows E59 and E60
were found after the review, while the layout was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E49
     - A master that resets on its clock keeps AW and W high at the first ``axil_clk`` edge
       after the fall; the register file takes the write there while the port shows no
       handshake. A TILE_CTRL start then runs its job, and a DESC or BUF_SEL write binds the
       shader requests of the next one or two ``axil_clk`` cycles.
     - medium
     - No change can stop it: the raw pin may reach no register, and the second stage falls
       after edge 2. The interface says so, and a driver polls STATUS.busy to 0 after a
       register reset before it programs a register or reuses memory.
     - ``test=reset_ports`` part 2, falls 0 to 4 edges into a start write (either never
       started or busy then done, and the surface checked)
   * - E50
     - A reset controller on ``clk`` that launches ``axil_rst_n`` at a middle edge leaves 943
       ps to the master's next edge, so the outputs may still be high there.
     - medium
     - The interface requires a launch at a rising edge of ``axil_clk``, and says that the
       pins are also the resets of the shader port and the register link.
     - timing: the bound of 943 ps from ``axil_rst_n`` in sign-off ``slack`` and flat timing
       of ``eco-3``; the bench drives both pins from registers of their clocks
   * - E51
     - If ``axil_rst_n`` kept a full false path, the new bound would not act.
     - holds
     - The pin's cut covers hold alone and it has no input delay in ``func``, so the bound is
       the path's setup check. The draft's 1,558 ps bound broke the specification's limit of
       943 ps on ``set_max_delay`` (sign-off ``sdc``), so the path is held to 943 ps, of
       which 93 remain inside.
     - sign-off ``sdc``, ``constrained`` and ``slack`` of ``eco-3``
   * - E52
     - If no reset cleared ``error_held``, a failing job aborted by a core reset would make the
       next clean job read error; if the register reset cleared it, the 1.2 fault would stay.
     - holds
     - The core's distributed reset clears ``error_held`` and ``error_early``, and nothing
       else does; the specification says so.
     - ``test=reset_ports`` part 3 (the next start reads busy alone and its end done without
       error); mutant ``13_error_held_until_reset``
   * - E53
     - "Cleared by a register reset once done has been read": a register reset clears done and
       error once the register file has taken the job's end, read or not.
     - wording
     - The specification and the interface say "once STATUS has shown the job's done".
     - ``test=reset_ports`` part 3, register reset after done and error
   * - E54
     - A register reset during a failing job leaves done without error in 1.2.
     - blocker (1.2)
     - ``error_held`` holds until ``done_flag`` is set (group C).
     - ``test=reset_ports`` part 3, error in a held register reset, before one and across one;
       mutant ``12_error_not_held``; ``rtl`` and ``equiv`` of ``eco-3``
   * - E55
     - A core reset while the register file is in reset, before it has taken a job's end,
       resets the held done and error, and STATUS.aborted is held at 0 in the register reset:
       STATUS reads 0 as if no job had run.
     - medium
     - none in this ECO; the interface says that the outcome is lost.
     - ``test=reset_ports`` part 4, a core reset inside a register reset
   * - E56
     - ``axil_rst_n`` falling so that the first stage takes it once and rising while
       ``clk_lite`` is stopped by a core reset leaves the register file unreset; the gate then
       reopens the link with its old state.
     - wording (1.0 rule)
     - The specification now repeats the interface's rule that the four ``axil_clk`` cycles
       fall while the core is out of reset.
     - none: outside the interface (row E23)
   * - E57
     - The hold of ``rst_n`` to the shader outputs in the test modes, and ECO 2's ``rst_n``
       buffer with two more loads, were not stated.
     - low
     - The specification gives both: hold to spare, and about 2 ps lost on the L2 valids.
     - flat timing of ``eco-3`` (``shift`` and ``capture`` hold, and the L2 valids' bound)
   * - E58
     - Wording: "for ``P`` of 2 or more" (a pulse of about one cycle can pass), "the shader
       presents it again" (it resets too), "reset two edges later" (one or two), "readies
       open at the edge before" (raised), and the valids rising "once a valid is seen" (after
       a handshake).
     - wording
     - rewritten in the specification
     - none
   * - E59
     - The draft's accept gate on the synchronized reset changes nothing at the ports: a
       shader that resets with ``rst_n`` presents nothing at the edges it closes, and one that
       does not keeps its request until it is taken after the reset.
     - design
     - The accept is left as it is and only the ports are gated, as ECO 2 gates the L2
       valids; the specification says what the core may take inside.
     - ``test=reset_ports`` part 1 (open pixels and answers), ``rtl`` of ``eco-3``
   * - E60
     - In ``shift`` and ``capture`` the pin-to-port path from ``axil_rst_n`` needs about 41 ps
       for hold at FF, and in ``func`` the bound leaves 93 ps at SS; the first layout missed
       hold by 5 ps, and a delay cell then missed the bound, which the specification caps
       at 943 ps.
     - design
     - ``test_mode`` holds the register link's outputs low in scan test, so the pin reaches
       only its synchronizer there; the specification and the interface say so.
     - sign-off ``slack`` of ``eco-3`` in every mode; ``test=reset_ports`` part 5 (readies
       and valids low with ``test_mode`` 1 and a write and a read held at the port); mutant
       ``15_lite_open_without_test_mode``

ECO 4
-----

The plan of ECO 4 (*BICHIR-PLS specification*, section "ECO 4: spare cells") was read against
the specification alone by a reader who had no part in it, who also measured the 1.3 and
1.4 layouts that the plan's stage had built. Twenty findings came back, seven of them cases
that hold, each with its figures. The measured figures of the rows are those of the first
1.4 layouts, with 20 groups at the top; row E69 moved the top's west groups and gave 21.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E61
     - The cost of a fix wire is understated. With the kit's wire values (M3 36 ohm and
       0.154 fF a micron, M4 20 ohm and 0.189 fF), 25 um is 0.5 to 0.9 kOhm and 3.8 to 4.7 fF,
       and 40 um is 0.8 to 1.5 kOhm and 6.2 to 7.6 fF. The x1 spares (``INVx1``, ``NAND2x1``,
       ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``SDFHx1``) add 4.4 to 6.9 ps a fF at
       SS (RVT Liberty, 20 ps input slew), so one 25 um wire costs 17 to 32 ps and one 40 um
       wire 27 to 52 ps, against the plan's 10 and 20 ps. A spare off the path also needs a
       second wire, out to the spare and back to the sink, and the old driver sees the first.
     - major
     - The specification gives the cost of both wires by the Liberty slopes, about 20 um of
       wire in all for an x1 spare within 20 ps, and sends a fix on a path with less than
       about 30 ps (partition) or 50 ps (top) of slack to an x2 or x4 spare or a nearer group.
     - none on 1.4: no run checks the estimate; flat timing of the release that makes the
       first metal-only fix
   * - E62
     - The router procedure named for the metal-only change does not keep M5 and above. ECO 4
       used the same incremental mode with the other nets' wires kept, and at the top 4 of the
       48 rerouted neighbour nets changed pieces above M4: ``net57244`` and ``_02872_`` on M5,
       ``_19437_`` on M5 and M6, ``_18983_`` on M6 and M7 (routed pieces of the eco-3 and eco-4
       ``final.def`` compared net by net). The partition's 9 neighbours changed on M2 to M4
       and V1 only.
     - major
     - The specification routes the metal-only change with the signal layers set to M2 to M4,
       and its sign-off keeps ``base_layers`` and names those layers.
     - sign-off frozen of the metal-only change (``base_layers`` and ``layers``); none on 1.4
   * - E63
     - The 1.3 scan shift check fails on 1.4 before it shifts: it compares the netlist's
       ``SDF`` flops with the chain total, 2,346 against 2,322 in the partition and 8,889
       against 8,849 at the top. It also reads the lengths from the stitch's ``cts.log``, which
       the ECO 4 folders do not have, and the top run links the 1.3 partition netlist.
     - minor
     - The 1.4 scan shift (``make eco4-checks``) takes the lengths from the stage's chain
       report, names the spare flops outside the chains and links the 1.4 partition netlist;
       the 1.3 check is left as it is for 1.3.
     - scan shift check of 1.4, with its fault case
   * - E64
     - The spare flops are registers without a clock. ``check_setup`` on the 1.4 partition
       (SS, func constraints, its SPEF) lists the 24 ``spare_gNN_flop0/1`` ``CLK`` pins and
       nothing else, and the top has 40 by the same construction. D, SE and SI are constant,
       so no endpoint is left unconstrained. The draft frozen table of part-eco-4 excepts them
       from the clock tree and the logic only, and the specification still says that every
       flop is on a scan chain. The crossings check was not run.
     - minor
     - The spare flops are excepted from the frozen clock tree and logic with the reason;
       sign-off's slack, structure, crossings and constrained checks passed both 1.4 levels
       with them as they are. Flat timing of 1.4 lists their ``CLK`` pins by name. The
       specification says that they are outside the chains.
     - sign-off slack, structure and crossings of part-eco-4 and eco-4
   * - E65
     - Fill and decap are placed again, so the 1.3 placement is not kept as a whole. 492 of
       the partition's 24,082 fill and decap cells and 1,186 of the top's 128,728 differ in name
       or place, and decap area falls by 25.0 um2 (0.9%) and 41.9 um2 (0.2%). A frozen
       placement from the 1.3 ``final.def`` that counts fill fails on them.
     - minor
     - The specification says that fill and decap are placed again and that the next change
       keeps the fill of 1.4; sign-off's placement comparison leaves fill out and passed.
     - sign-off frozen of part-eco-4 and eco-4
   * - E66
     - The counts are what the greedy rounds left, not what the reach needs. In the
       partition g01 (21 flops) and g06 reach no flop that another group misses, and at the
       top g02, g09 and g10, so 10 and 17 of the laid groups already reach every flop. The
       partition's g02 serves one flop alone (``u_tile.g_entry[1].high[17]``), and the top's
       g07 one (``part_rst_n[3]``), so 15 cells were laid for each. The top's cover also keeps
       more margin than stated, since it counts a flop within 17 squares of 2.16 um (36.7 to
       38.9 um) rather than 39 um.
     - minor
     - The specification states the margins and keeps the extra groups as reserve (two in the
       partition, four at the top after the run of the wider pin-edge band).
     - the spare check (counts and the worst reach, 23.65 and 37.91 um)
   * - E67
     - The reach of a group's cells, not of its centre, uses up the 1 um kept for them: the
       worst flop is 24.71 um from ``spare_g12_and2`` in the partition and 39.20 um from
       ``spare_g16_flop1`` at the top. The lower bound of three and five groups takes the
       whole reach; with the 1 um kept, discs of 24 and 39 um need four and six. The bin areas
       of 3,560 and 15,630 um2 count bins from the die's corner (122 and 536 bins), and from
       the core's corner they are 3,732 and 15,076 um2.
     - wording
     - The specification states the bound with the kept margin (four and six groups) and the
       bins' origin.
     - the spare check (worst reach)
   * - E68
     - ``BUFx4`` is not the most used buffer at the top (``BUFx2`` 4,861, ``BUFx4`` 605), only
       in the partition (745 against 662). The top's 37,838 cells leave out its 265 tie cells,
       while the 1.3 ``final.v`` holds 38,103 instances with partitions and macros; the
       partition's 11,812 counts its four banks. The shares stay 1.5% and 0.8%.
     - wording
     - The specification gives the counts as counted and the reason for ``BUFx4`` at the
       top.
     - none
   * - E69
     - The 5.4 um band along an edge with pins does not hold the port buffers. At the top 423
       of the 1,085 cells on west-edge port nets stand further in, up to 46.4 um (hold buffers
       of ``sh_req_quad``), and in the partition 145 of 449 stand more than 5.4 um from the
       north edge, up to 28.4 um. The top's g04, g09, g17 and g19 lie 0.054 um outside the
       band, g04 one row from the port inverter ``_28496_``, the partition's g08 one site from
       ``hold1351``, and routing moved the port net ``sh_rsp_data[50]`` (-0.07 fF).
     - minor
     - The pin-edge keep-out is now 8.64 um, past the deepest port buffer (7.56 um); the
       top's groups at the west edge moved in and the cover laid 21 groups in place of 20. The
       other cells on port nets stay among the logic, where fixes at the ports need spares,
       and the specification says so.
     - the stage's keep-outs; the spare check measures the reach, not the band
   * - E70
     - The pin channel keep-out stops at the macro's ends. The partition's g05 stands at x
       82.67 to 85.00 um, y 44.28 to 46.17 um, over the north end of ``u_bank3``'s channel
       (x 81.00 to 85.32 um, up to 44.16 um, the bank's top pin at 43.8 um). At the top g18
       stands 0.27 um below the halo of ``u_tile.u_loadq.u_lo`` at the south end of its
       channel, and g20 one site west of that channel. No stated keep-out is broken.
     - minor
     - none in this ECO: the channel ends are outside the stated keep-outs and passed DRC and
       routing; a later floorplan could lengthen the boxes.
     - the spare check, given the longer boxes
   * - E71
     - Halos, channels, partitions and the notch hold. The least clearances of a group cell
       are 1.262 um to a bank (halo 1.08 um), 4.96 um below and 5.45 um beside a staging macro
       (halo and channel 5.40 um), 3.240 um to a partition (g06, g07) and 13.8 um to the notch
       region (g12). No bin with a spare is above 70% after placement, but one partition bin
       (x 39.96 to 45.36 um, y 61.56 to 66.96 um) was at 69.9% in 1.3 and took a cell of g07.
       Detailed routing ended at 0 violations at both levels.
     - holds
     - none
     - the spare check; sign-off drc of part-eco-4 and eco-4
   * - E72
     - Manhattan reach ignores that banks, staging macros and partitions block M1 to M4 (M1
       to M6 for the partition's abstract). A grid search around them (0.27 um in the
       partition, 0.54 um at the top) gives a worst distance of 23.76 and 37.80 um, within the
       reach. The store queue's 9 control flops between the staging macro columns, reached by
       g20 alone, are in reach only through the 0.96 um gap between ``u_loadq.u_lo`` and
       ``u_loadq.u_hi`` (4 of 20 M4 tracks used). Around the column they would be about 72 um
       away.
     - holds
     - none; the spare check could measure the distance around blocked areas, so that a
       later floorplan cannot close the gap unseen
     - the spare check (Manhattan distance only)
   * - E73
     - The partition's cover is made on its own database, and Manhattan distance is unchanged
       by MX, so the worst reach of 23.65 um holds in ``u_part0`` as in the other three, and the
       north pin-edge keep-out turns with the partition. The 1.4 abstract LEF equals 1.3's. A
       fix on partition spares changes all four instances alike, so a fix for one instance
       alone must be made at the top.
     - holds
     - The specification says that a fix on partition spares changes every copy alike, and a
       fix for one copy is made at the top.
     - the spare check of part-eco-4
   * - E74
     - A top fix can reach a partition's input only through that net's own V4, because the
       pins are on M5 and V4 is not among the allowed vias. 1,775 top nets end at partition
       pins, 177 of them with more than one load and 21 at several partitions. On such a net a
       fix for one load must cut it where it branches, which may lie on M5 to M7. The branch
       layers were not traced net by net.
     - minor
     - The specification says that such a net can be split only where it branches, which may
       be on M5 or above; the nets are not listed.
     - none until a fix
   * - E75
     - The plan prices no clock connection for a spare flop. A fix that uses one joins a leaf
       with 25 to 40 um of wire (3.8 to 7.6 fF), which delays every sink of that leaf by 6 to
       13 ps at SS behind a ``BUFx4`` (1.4 to 1.7 ps a fF) and puts the new flop at the leaf's
       far end. Clock
       nets carry ``CTS_NDR_0`` (double spacing) and route on M4 and above, so the branch must
       be M4 at double spacing, while the trees were built to a 30 ps skew limit.
     - minor
     - The specification gives the cost of a spare flop's clock branch and asks for a leaf
       with skew to spare and the clock balance checked again.
     - none until a fix; clock balance of that release
   * - E76
     - Ties hold. The logic tie drives 21 inputs, 12.7 to 17.1 fF with 1.5 fF of wire on the
       longest tie net (``spare_g04_low_logic``, 7.8 um), the flop tie 8, and the timer shows no
       capacitance, slew or fanout violation. Every spare input is on its own group's tie net
       (348 and 580) and none is on a rail. Each input joins its tie by a V1 from M2, so a fix
       frees it within the allowed layers.
     - holds
     - none
     - the spare check
   * - E77
     - The kit's technology and cell LEFs hold no antenna rule and no diode cell, so neither
       the router nor sign-off's DRC checks the charge on a gate. The tie nets are short (at
       most 7.8 um), but a fix's 25 to 80 um of M2 to M4 into an x1 input is unchecked, and a
       metal-only change can neither add a diode nor jump to M5.
     - minor
     - The specification says that antenna effects are unchecked in this kit and fix wires
       into spares are kept short.
     - none: the kit has no antenna rule
   * - E78
     - The function is unchanged. Every 1.3 net has the same pins in 1.4 at both levels
       (12,351 and 40,030 nets compared in ``final.def``), the only new nets are the 24 and 40
       tie nets, and no spare pin is on another net. The spare outputs are constant or, for
       the flops' ``QN``, unknown in four-state simulation, with no load, so nothing reaches a
       port or a chain, and the scan testbench compares only ``scan_out``.
     - holds
     - none
     - sign-off equiv and rtl of part-eco-4 and eco-4, with row E64
   * - E79
     - Neighbour nets and IR hold. Routing moved 9 neighbour nets in the partition and 48 at
       the top (goals 84 and 100), by -0.07 to +0.35 fF. In the partition the worst hold slack
       through each of the 9 at FF in ``func`` moved by -0.005 to +0.34 ps (1.3 and 1.4 netlists
       with their SPEF), and at the top every scene's worst hold is unchanged (11.12 ps in
       ``shift`` and ``capture`` at FF). At default activity the spares add 24.2 uW to the
       partition's 27.98 mW (0.09%), since the timer toggles the tie nets and the unclocked
       flops, which the IR estimate's margin (0.62% against 1%) covers.
     - holds
     - none
     - flat timing of 1.4; sign-off slack and ir of part-eco-4 and eco-4
   * - E80
     - ``dont_touch`` of the spares and tie nets lives only in ``final.odb``. The DEF and
       Verilog that sign-off and the open tools read do not carry it, and the spares are
       ``PLACED``, not ``FIXED``, so a later step that starts from the DEF may resize, remove
       or move them.
     - minor
     - The specification starts the metal-only change from ``final.odb``.
     - the spare check of the metal-only change

ECO 5
-----

The plan of ECO 5 (*BICHIR-PLS specification*, section "ECO 5: power recovery") was read against
the specification alone by a reader who had no part in it, who also timed the 1.4 layouts and
a scratch run of the plan's stage in sessions of their own. Fifteen findings came back, four of
them cases that hold. The measured figures are those of the scratch run, before the fixes in
the fix column went into the plan and the stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E81
     - The hold chain removal cuts side loads. ``chain_of`` counts only hold-buffer loads, so a
       chain whose inner net also feeds logic is taken as a line, and that net is destroyed.
       In the 1.5 partition (same DEF as the trial), 5 ``AO21`` pins lose their net, for
       example ``_11363_/A1`` (was ``net480`` of ``hold480``). That is 20 floating inputs in the
       flat top, so the function changes.
     - major
     - A chain is a line only if each inner net has exactly one load. Otherwise it stays as
       "branches". Once the removal is done, the stage must fail on any input that has no net.
       Taken: a chain is a line only where every net between its buffers feeds the next buffer
       alone; four chains of the partition stay for that, and the stage fails if a removal leaves
       an input on no net.
     - Sign-off ``equiv`` and ``[frozen]`` logic on the 1.5 partition. Today the stage itself and
       the flat timing only warn.
   * - E82
     - The top was never judged on the new partition views. The trial top read
       ``pls_part_eco4/abstract``. With the 1.5 views, 107 ends fail setup at func_SS: 76 at
       ``u_part3`` inputs, 24 at ``u_part2`` and 7 ``scan_out`` ports. The worst is
       ``scan_out[3]`` at -115.4 ps (1.4: +111.1). Flat SS gives WNS -119.34 ps and TNS -3,545.6
       (1.4: +22.68). ``u_part3/rq_data[53]`` reaches -52.9 ps with no top cell changed.
     - major
     - Judge the partition's port paths on each of the four placed contexts (the worst top arrival
       and required time per pin), not on the 520 ps budgets. The 1.4 top spends more than its
       budget. Alternatively, keep port-path cells at their 1.4 delay. Run the top on the 1.5
       views only. Taken: the top's 1.4 slack at each partition pin, worst over the four copies,
       bounds each port path of the partition (less 40 ps of setup, 14 ps of hold), and the top
       stage runs on the 1.5 views.
     - Flat timing (eco5-flat-timing) catches it. The stage needs a check that the views it
       read are those of ``ECO5_PART_VIEWS``.
   * - E83
     - Delay cells were used as buffers on long nets. 1,222 slew or length repair buffers
       (``load_slew*``, ``max_length*``) at the top and 62 in the partition became ``HB1xp67``,
       whose max capacitance is 23 fF against 92 to 369 fF. Four ``BUFx8`` went the same way.
       The routed top has 33 max-slew violations up to 360.5 ps against 320 (1.4: none), for
       example at ``rebuffer60503``, ``load_slew57876`` and ``max_length55188``. An HB1 stage
       takes 105 to 155 ps at SS.
     - major
     - Keep repair buffers and any driver of more than about 10 fF off the delay cells. In the
       routed rounds, also give back the drivers of slew or capacitance violators and of their
       loads. Taken: slew and length repair buffers and drivers of macro pins stay buffers, and
       after routing a change whose output breaks a slew or capacitance limit goes back.
     - ``final_scenes.rpt`` lists the violators, but nothing fails on them. Add a slew and
       capacitance gate to the stage and sign-off's limits.
   * - E84
     - The clock leaves move far more than the plan estimates (2 to 10 ps). At SS the top's
       registers are clocked +14.5 ps later on mean and up to +30.2 ps; at FF +6.4 and +15.6.
       ``u_steer`` is +16.0 ps on mean and ``u_merge`` +12.9. The flat balance moves from
       +9.1..+1.7 to -4.2..-11.5 ps at SS, which costs every top-to-partition setup path.
       Clock-pin slew reaches 53.1 ps at SS on 203 pins of 18 leaves, against 50 (TT max 36.8).
     - major
     - Judge leaves on the 1.5 partition views and on the routed slew. Cap the mean shift against
       the partitions (for example 5 ps) and do not downsize leaves of registers at the partition
       links. Partly taken: leaves are judged on the 1.5 views and on the routed slew (a leaf
       whose registers pass 50 ps at SS goes back). The mean shift is not capped; the balance
       stays inside its 30 ps and is checked by flat timing.
     - The clock balance table in flat timing. The 50 ps SS slew aim has no check after
       routing.
   * - E85
     - The hold trace's "unneeded" verdict uses a 10 ps margin, but changes are judged at 12 ps.
       Six top ends fall to 10.57 to 11.92 ps after chain removal, for example
       ``u_lite_cross.job_start/D``, which goes from 34.11 to 10.57 at func_FF
       (``hold67221``, 23.2 ps), and ``u_tile.u_conv.stage_field[3][6]/SI``, which goes from
       26.26 to 11.17 in all three modes at FF. Flat FF hold is 10.57.
     - minor
     - Set ``hold_trace_margin`` to the 12 ps hold margin, and re-time the paths of removed chains
       under the same undo rule as the other changes. Taken: the removal verdict uses the plan's
       12 ps margin.
     - eco5-hold-buffers (classes before and after) and flat timing at FF.
   * - E86
     - A cell with slack in func at SS but thin in shift or capture, or in hold at FF. On the
       trial, no end through a resized or swapped cell falls under 30/12 in any mode at either
       level. The worst is 35.80 setup and 17.51 hold (capture_FF) in the partition, and 35.26
       and 16.29 at the top on the 1.4 views. The shift and capture minima come only from the
       removed chains (E85).
     - none
     - none
     - Stage session over the three modes at SS and FF, and flat timing.
   * - E87
     - The reset paths lose their port drivers. ``eco3_ready_port`` and ``eco3_rsp_valid_port``
       (``BUFx6f``) became ``HB1xp67``, at 130 ps. ``rst_n`` to ``sh_req_ready`` falls from
       149.1 to 66.3 ps of its 615 ps bound, and to ``sh_rsp_valid`` from 146.6 to 64.8 ps.
       L2 valids are at 26.0 (was 25.3), and ``axil_rst_n`` paths are unchanged at 22.6.
     - minor
     - Keep the ECO 2 and ECO 3 reset gates and port drivers out of every change. Their bounds are
       figures of the interface. Taken: the gates and port drivers of ECO 1 to ECO 3 (eco1_* to
       eco3_*) stay.
     - eco5-reset-paths.
   * - E88
     - The partition views are void for balance. The partition's ``pls_part_*.latency`` files of
       1.4 and 1.5 hold ``-inf``, because the spare flops' CLK is tied low, so any balance taken
       from the view is void. Only the flat table is valid.
     - minor
     - Leave spare flops (CLK on a tie net) out of the mean latency in the abstract stage. Not
       taken here: the abstract stage is released. Listed as open; flat timing holds the balance.
     - Nothing today. Add a check that the latency file is a finite number.
   * - E89
     - Macro pins are timed on flat constraints. The ``fakeram_256x64`` and
       ``fakeregfile_128x64`` constraints are a flat 50 ps for slews of 9 to 227 ps, so a slow
       delay cell at a macro pin is not seen. 3 SRAM pins in the partition and 31 macro or
       partition pins at the top are now driven by changed cells (4 by HB). The worst SRAM hold
       is 12.03 ps (``u_bank2`` ``wd_in[48]``). ``addr_in[3]`` goes from 18.79 to 16.48.
     - minor
     - Keep drivers of macro pins off the delay cells, and check their slew against the macro's
       227 ps. Taken: drivers of macro pins stay buffers. No macro-pin slew report was added.
     - Not covered. Add a macro-pin slew report to the stage.
   * - E90
     - Clock gate enables. The partition has 2 downsized ENA drivers and the top has 16
       (``AND3x4`` to ``AND3x1`` among them). The worst ENA setup is 36.42 ps at func_SS
       (``u_tile.u_storeq.u_read_gate``), and the gates themselves are kept.
     - none
     - none
     - Stage session and flat timing.
   * - E91
     - Cells step down twice. The stage runs each kind twice, so "one step" becomes two: 456
       ``INVx3`` went to ``INVx1`` and ``AND3x4`` to ``AND3x1`` at the top, and 114
       ``INVx1_SL`` to ``_R`` and ``XOR2x2_SL`` to ``_R`` on the ECO 1 row step. The estimates
       assume one step.
     - minor
     - Either allow two steps in the plan and redo the estimate, or have ``candidates`` refuse a
       cell that has already changed that kind. Taken in the plan: each batch of sizes takes one
       step, and batches repeat.
     - Counts in ``power_changes.tsv``.
   * - E92
     - Activity and power figures. No 1.5 power was measured. The zero-delay workload leaves
       out the load-side internal power of slow HB edges (up to 360 ps), and the leaf saving
       rests on the clock-gate duty of a full-rate window. The input capacitance rises for
       ``BUFx4`` to ``HB3xp67`` and ``HB4xp67`` (0.51 to 0.57 and 0.68 fF; 652 partition cells).
     - minor
     - Take each saving from the sign-off power of the 1.5 netlist with the same windows, per
       class. Give the leaf saving on a second, mixed-traffic window. Taken: the records give the
       sign-off power of the 1.5 netlists; no second window was run.
     - Sign-off ``power_mw`` less ``macro_power_mw`` at both levels.
   * - E93
     - SLVT share and IR drop. The SLVT share goes from 2.90 to 2.86% in the partition and from
       8.44 to 5.93% at the top (limit 28%). IR drop was not run. The power only falls, and no
       cell moves.
     - none
     - none
     - eco5-slvt-share, and sign-off ``ir_drop_pct``.
   * - E94
     - Spare groups and tie cells. Neither level's change list holds a ``spare_*``, ``TIE*`` or
       ``ICG*`` cell (1,914 changes in the partition, 9,103 at the top), and the spare reports
       are copied from 1.4.
     - none
     - none
     - eco5-spare-check and its fault cases.
   * - E95
     - Router and goals. The router reroutes 12,080 nets at the top and 2,726 in the partition,
       against goals of about 4,500 and 2,000. The global router dropped the detailed wires of 2,563
       (top) and 122 (partition) kept nets. The whole level is refilled, not only the freed
       sites. ``cells_resized`` is "the stage's count", so it cannot fail. The ``[frozen]``
       clock tree must also accept the top's resized leaves.
     - minor
     - State the goals from the trial, and fix ``cells_resized`` in advance. Name the leaf resizes
       as an exception of the frozen clock tree. Taken: the goals state the scratch run's counts,
       and the top's frozen clock tree excepts the leaves.
     - Sign-off ``[frozen]`` and ``nets_rerouted``.

1.12 GHz grade
--------------

The plan of the grade (*BICHIR-PLS specification*, section "1.12 GHz grade") was read against
the specification alone by a reader who had no part in it and ran no tool. Twenty-four findings
came back; four are cases that hold. Figures in the last column are those of the grade's
final build (``grade-1120``) unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E96
     - Scan outputs of ``u_part3``. The top's side of ``u_part3/scan_out[1]`` to
       ``scan_out[7]`` is about 155 ps of wire and the L2's 470 ps against the partition's new
       630 ps, and the plan does not show that the partition meets the 234 ps that remain. The
       record of a 22 ps failure at 520 ps does not reconcile with the sum.
     - risk
     - At 520 ps the partition may spend 344 ps on its side, and in build 7 it did: the top's
       path then failed by 22 ps although the wire alone fits. At 630 ps the partition's
       sign-off holds its scan outputs to 234 ps. The plan's text now says so.
     - Partition sign-off (``scan_out*`` against 630 ps); flat timing of the grade (every scan
       output, each partition).
   * - E97
     - Scan inputs in ``func``. The same 360 um run from the south pins into ``u_part3``; at the
       L2's 470 ps the partition's 520 ps input budget does not add up.
     - gap
     - None needed: the top's constraints leave ``scan_in`` no setup path in ``func``
       (``scan_en`` holds every flop on D), as since 1.0; the hold check stays.
     - Flat timing, hold of every mode at FF.
   * - E98
     - Response link, tile return and the reset distribution to ``u_part3`` are not shown to
       fit 520 ps at 892 ps, and the clock balance is missing from the sums.
     - gap
     - The budget document now derives both directions; flat timing times every such path
       with the real clock arrivals.
     - Flat timing (``func`` at SS, +20 ps) and the clock balance (30 ps).
   * - E99
     - Hold at the partition boundary in the short ``u_part0`` context, with SLVT and stronger
       drivers at FF; ECO 5 saw a partition lose 4 to 6 ps of hold in flat timing.
     - risk
     - Hold repair keeps its 10 ps margin at both levels.
     - Flat timing, hold of every mode at FF (+5 ps).
   * - E100
     - The far partition beyond the notch: the corridor under the notch carries all of
       ``u_part3``'s links and the scan wires.
     - risk
     - As E96 to E98.
     - Flat timing; routing overflow of the top's global route (none).
   * - E101
     - The 25 ps repair margin is below the 30 ps that ECO 5 found the flat target to need, and
       the row adder has no fallback.
     - risk
     - The top's repair works to 40 ps, the partition's to 25 ps. A scripted ECO that repaired
       the top once more to 30 ps on the extracted wires was tried and dropped (one end under
       30 ps, not repaired, 80 hold buffers added). The row adder closes at repair without a
       fallback.
     - Flat timing (``next_row`` and the store queue's read gate among the reported ends).
   * - E102
     - The register link's row of the first table hides every other register-link path.
     - gap
     - None needed: the link's own paths have hundreds of picoseconds.
     - Flat timing of each clock alone (``clk_lite``, ``axil_clk``).
   * - E103
     - ``rst_n`` to the L2 valids: 144 ps inside against 95 to 133 ps in the first builds, with
       the shift mode's hold on the same wires; the first table's +0.6 ps does not match.
     - risk
     - The +0.6 ps is build 1's, under 1.5's launch of 300 ps (94 ps inside); the 95 to 133 ps
       are builds 2 to 5. The port buffer of ``rst_n`` is a ``BUFx12f``.
     - The grade's reset-path table, ``func`` at SS and ``shift`` and ``capture`` at FF.
   * - E104
     - ``rst_n``'s launch moves from 300 to 250 ps, an interface change that a reset controller
       built for 1.5 may miss by up to 50 ps; the text says 144 where 1.5 had 145.
     - gap
     - Stated as a change of the grade in the integration notes and the README's open list;
       144 is 892 less 28, 250 and 470.
     - Integration notes, section "The 1.12 GHz grade (release 2.0)".
   * - E105
     - ``axil_rst_n``'s launch rule is not a drop-in: the first rule (250 ps) asked far more
       than 1.5's 915 ps; ``axil_clk`` stops while the core is in reset; the reference of the
       launch is not stated; a looser rule would keep more of 1.5's interface.
     - gap
     - The rule is now 600 ps from the edge of ``axil_clk`` at its pin, the reference of every
       budget of the link, set by the synchronizer's bound of one core period with the pin's
       buffer and the shift mode's hold delay on it. While ``axil_clk`` is stopped the reset is
       asynchronous, and the gates hold the outputs low with no edge for the master to take.
     - The grade's reset-path table; integration notes.
   * - E106
     - The ``axil_rst_n`` constraints can conflict: a bound of one core period from the pin
       alone would override the ``axil_clk`` check on the outputs; a minimum input delay could
       open hold checks; the crossing check must still take the pin as a reset.
     - risk
     - The bound ends at registers (``-to [all_registers -data_pins]``), the hold cut from both
       reset pins stays, and the crossing of the sign-off configuration names the pin.
     - Sign-off ``exceptions``, ``crossings`` and ``slack``; the reset-path table.
   * - E107
     - ECO 3's gating inside ``pls_lite_cross`` or ``pls_shader_in`` could fold the pin into an
       ``AND4`` again in front of the new gates.
     - risk
     - None needed: ECO 3's gates of these ports are in ``pls_top``, which the grade replaces.
     - The reset-path reports: ``axil_rst_n``, its ``BUFx6f``, ``u_reset_gate_*``, the port.
   * - E108
     - Nothing in the plan puts the reset gates beside their pins or keeps an output buffer
       out.
     - gap
     - None needed: the flow buffers inputs only, and placement puts each gate beside its pin.
     - The reset-path reports (gate to port directly).
   * - E109
     - Case 3, read latency, order of responses on one pixel and the RMW interlock.
     - none
     - None: no stage is added.
     - The grade's bench runs (latency, throughput, RMW, order).
   * - E110
     - Case 4, the divided clock and the forwarded ``axil_clk`` at 560.5 MHz.
     - none
     - None: the divider and the forward are 1.5's; the master must close at 1784 ps.
     - Sign-off ``clocks``; flat timing of each clock alone.
   * - E111
     - Reset metastability, the shader gates and the scan modes.
     - none
     - None: as ECO 2 and ECO 3.
     - The grade's bench runs (``test=reset_entry``, ``test=reset_ports``), four-state runs.
   * - E112
     - No estimate of the SLVT share with repair to 25 ps at a shorter period.
     - risk
     - Measured.
     - The grade's SLVT share check at both levels.
   * - E113
     - IR drop with more current: the macros' power in the IR check is the limits', not scaled,
       and only static drop is checked.
     - risk
     - None in the grade: the sign-off's IR check takes the locked macro figures.
     - Sign-off ``ir`` of both levels; listed open in the README.
   * - E114
     - Scan is not a drop-in: new chains, new lengths and order, and no per-chain shift run is
       named.
     - gap
     - The shift of every chain is simulated on the grade's netlists; the chain report is part
       of the hand-off views. Test patterns are not part of the project.
     - The grade's scan shift runs.
   * - E115
     - No test list and no proof that the grade's RTL equals 1.5's; the new kit cells need
       simulation models and must not be black boxes in equivalence.
     - gap
     - The grade partition's RTL is proved equal to the synthesized 1.5 partition with
       eqcheck (the kit cells from Liberty); at the top the proof against 1.5 ends undecided
       either way round (no relation found between the registers), which stays open. The
       models of ``AND2x2_ASAP7_75t_SL``, ``BUFx6f_ASAP7_75t_SL`` and ``ICGx2_ASAP7_75t_SL``
       are in ``macros/asap7_cells.v``, the bench and 35 mutants of the changed lines run on
       the grade's RTL, and the sign-off's equivalence compares each grade netlist with the
       grade's RTL.
     - ``make grade-equal-1.5``; sign-off ``equiv``, ``rtl``, ``bench`` and ``gatesim``.
   * - E116
     - The frozen table leaves out the LEF and the power pins.
     - gap
     - The grade's LEF of both levels is compared with 1.5's.
     - ``make grade-lef-compare``.
   * - E117
     - Spares on denser databases: the cover may need more groups or miss its reach.
     - risk
     - Measured.
     - The grade's spare check at both levels; flat timing after the spare stage.
   * - E118
     - Skipping the power stage is weakly argued, and power has no bound.
     - note
     - The plan now says that ECO 5's stage needs a finished release's hold trace and port
       slacks, and that the grade's power is measured against 1.5's with no target.
     - The grade's record: sign-off power of both levels against 1.5.
   * - E119
     - Small inconsistencies: +0.6 ps against 95 to 133 ps, 144 against 145, "new" scan
       outputs that read as new ports, the ``ID`` that cannot tell the grades apart.
     - note
     - Text fixed; the ``ID`` stays 0x504C5304, since the function is the same.
     - This table.

ECO 6
-----

The plan of ECO 6 (*BICHIR-PLS specification*, section "ECO 6: metal-only change") was read
against the specification, the interface and the patched RTL by a reader who had no part in
it. The reader traced both released netlists and the query's reports, evaluated the joined
cones with the kit's Liberty functions on random vectors against the RTL before and after the
change, and read no DEF. Sixteen findings came back, eleven of them cases that hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E120
     - A write to ID with a bad strobe. ``_10093_`` (1.5) and ``_12100_`` (2.0) equal the
       RTL's ``write_resp[1]`` on every vector; a bad strobe already sets it, so the OR with
       the decode gives SLVERR either way, and ``s_axil_bresp[0]`` (not mapped) stays 0.
     - holds
     - None.
     - The ECO 6 register test (``test=errors``, strobe 0x3); sign-off ``equiv`` of both ECO
       tops.
   * - E121
     - A write to STATUS while a job runs. The decodes ``_08519_ & _10004_`` and
       ``_08527_ & _12010_`` are true for exactly 0x00 and 0x08 of the 256 addresses. Inside
       the netlist the old ``write_taken`` still rises for this write, because the register
       update keeps ``_10093_``, but the arm of ID and STATUS writes nothing and a start needs
       0x0C.
     - holds
     - None.
     - ``test=errors`` (STATUS and ID written during a store); ``equiv``.
   * - E122
     - A TILE_CTRL start right after a refused write: ``start_request`` and the job flags
       follow ``write_start_taken`` alone, and ``write_open`` opens again only after
       ``s_axil_bvalid`` falls, as in 1.5.
     - holds
     - None.
     - ``test=errors`` (refused ID write, then a start).
   * - E123
     - Back-to-back writes to ID and BUF_SEL: ``write_addr`` is held while ``write_open`` is
       1, so each handshake decodes its own write; for BUF_SEL the decode is 0.
     - holds
     - None.
     - ``test=errors`` (ID then BUF_SEL, BUF_SEL read back and followed by the shader traffic).
   * - E124
     - Resets: the ECO netlist gives ``stage2 & (fire ? write_resp[1] | decode : q)``. In the
       first cycle after ``axil_rst_n`` ends ``write_open`` is 0, so the write is served one
       edge later with SLVERR; a fall in mid-write clears the response with the synchronizer,
       and ECO 3's gate holds ``s_axil_bvalid`` low.
     - holds
     - None.
     - ``test=lite_reset`` (ID write in the first cycle after the reset);
       ``test=reset_ports``.
   * - E125
     - A read of ID beside a write to ID: separate registers and cones. ``_13172_`` is exactly
       ``read_addr`` equal to 0. At 1.5, ``_13217_`` gives the new read data on every address,
       with STATUS bit 0 from ECO 2's ``busy``; at 2.0 the new ``A2`` and ``A3`` equal
       ``_13172_ | _13198_`` under the read handshake on ``A1``.
     - holds
     - None.
     - ``test=errors`` (read and write of ID on one edge); ``equiv``.
   * - E126
     - The plan said that the new gates only lengthen the joined paths, so hold could only
       improve. At 1.5 the read join takes ECO 1's ``AND2`` out of every path into
       ``s_axil_rdata[0]`` (the hold loop through ``_28262_`` and ``_32201_/B1`` loses a gate),
       the write join replaces four cells behind ``_08519_`` by three, and ``_08519_`` and
       ``_08527_`` drive the scan inputs of ``buf_sel`` and ``tile_ctrl[4]``, so shift paths are
       rerouted too.
     - minor
     - The specification now measures instead: flat timing of each ECO top in every mode at
       SS and FF, with the two registers and the two scan hops before and after in the run
       record.
     - ``make eco6-checks`` and ``eco6-grade-checks`` (flat timing); run record *ECO 6 on
       releases 1.5 and 2.0*.
   * - E127
     - Whole nets are routed again: ``_08519_``, ``_10004_`` and ``_10093_`` lead to about 250
       ``clk_lite`` endpoints at 1.5, so every path through them gets new wire and one more
       load, not only coupling. A changed net that used M5 or above would lose those wires,
       and a held window too small for a net's far loads could let new wire cross released
       wire unseen.
     - major
     - The held window is the box of every pin of every changed net, widened by 20 um, so no
       pin of a changed net lies outside it. The frozen table holds M5 to M9 and V4 to V8, and
       the router's report on the changed nets must be empty before the splice. The spliced
       layout is judged by sign-off's DRC and LVS. The plan's timing text names the whole-net
       reroute.
     - Sign-off ``frozen``, ``drc``, ``lvs`` of both ECO tops; the stage's wire report
       (``reports/eco6_wires_before.tsv``, ``eco6_wires.tsv``).
   * - E128
     - The M1 mask claim. ``VIA12``'s M1 rectangle is 18 by 22 nm and M1 pin bars are 18 nm
       wide, so a V1 on a horizontal bar (``AOI21x1`` ``A1`` and ``B``) adds 2 nm of M1 above
       and below the pin. Nothing in the kit's settings keeps V1 off such bars, and removing
       released V1 vias of rerouted nets could change M1 too.
     - major
     - The own comparison of every GDS layer below V1 with the released GDS, M1 included,
       decides it. On both ECO tops every one of the 21 layers below V1 is equal after merging,
       M1 among them: the 1.6 top has one M1 shape more than 1.5, which lies inside a pin.
     - ``make eco6-checks`` and ``eco6-grade-checks`` (GDS layers below V1, with the fault case
       of a cell moved by one site).
   * - E129
     - Ties: every input of a used spare gets a functional net, ``spare_g03_low_logic`` keeps
       17 of its 21 loads at 1.5 and 14 at 2.0, the new outputs drive only the new nets, and
       the nets left behind keep loads (``_10093_`` 3, ``_12100_`` 4, ``_13198_`` the ``NOR2``).
     - holds
     - None.
     - The spare check after the ECO with the used spares named.
   * - E130
     - The same change in two netlists: each net named in the plan's table is what the plan
       says. In both tops the ``AO32``'s ``A3`` is the hold term under ``~fire``, harmless
       because ``B1`` carries the handshake.
     - holds
     - None.
     - ``equiv`` of both ECO tops.
   * - E131
     - A spare at the full wire budget of 150 um costs at most 195 ps and two gates about
       30 ps, under the 439.4 and 531.6 ps of setup slack. Slew and load of x1 cells on long
       wires are left to sign-off.
     - holds
     - None.
     - Sign-off ``electrical`` and ``slack``; flat timing.
   * - E132
     - Antenna: the kit has no rule, and the record should give the new lengths of the
       rerouted existing nets too, not only the new wires.
     - minor
     - The stage reports every changed net's wire by layer before and after.
     - ``reports/eco6_wires_before.tsv`` and ``eco6_wires.tsv``; run record.
   * - E133
     - Equivalence: the register next states match; the internal ``write_taken`` nets differ
       from the RTL's, which leaves the proof decidable; the spare flops are unmatched state,
       as in 1.4 and 1.5.
     - holds
     - None.
     - Sign-off ``equiv`` and ``rtl`` of both ECO tops.
   * - E134
     - At 1.5 only ``eco1_read_data_clear0`` loses its load; ``eco1_read_id_strobe`` still
       drives it. Both are dead logic, still load ``_13217_``, the read handshake and the ID
       select, and their stuck-at faults cannot be observed. LVS sees a net with a driver and
       no load.
     - minor
     - The specification says so.
     - Sign-off ``structure`` and ``lvs`` of ``pls_top_eco6``.
   * - E135
     - Scan: no ``CLK``, ``SE`` or ``SI`` pin moves, so every chain keeps its order and length
       (apart from the rerouted hops of row E126).
     - holds
     - None.
     - Scan shift of every chain on both ECO netlists.
