BICHIR-PLS verification
=======================

The top-level testbench ``pls_tb`` checks ``pls_top`` against *BICHIR-PLS interface* alone.
The design is instantiated once, as ``dut``, with its default parameters, and the bench reads
nothing inside it. Four models surround it.

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``pls_tb_shader``
     - request driver and response checker of the shader port
   * - ``pls_tb_lite``
     - AXI4-Lite master on ``axil_clk``, reset with ``axil_rst_n``
   * - ``pls_tb_l2``
     - AXI4 slave memory on the L2 port, reset with ``rst_n``, with random ready and valid
       gaps, a set latency, and error and wrong-ID responses on demand
   * - ``pls_tb_ref``
     - reference package: the conversions of the pixel format rules, the two tile buffers,
       the L2 memory and the bound descriptors

Every input of the design but the two resets changes at a falling edge of ``clk``, and every
output is sampled in the rising edge's active region, before the design's registers update.
The resets change at other points between edges, as an outside reset may. A transfer on an
AXI4-Lite channel is counted only at a rising edge of ``axil_clk``, but the master may raise a
valid at any ``clk`` cycle, so a request can wait at the port while the divided clock is held
low. Random numbers come from the bench's own generator, seeded by ``+seed``, so a run is the
same in every simulator.

Reference model
---------------

The conversions are written from *BICHIR-PLS interface*, section *Pixel format rules*, in
integer arithmetic, so that every rounding to nearest even is exact. Unpack of a normalized
code divides the code by ``2^n - 1`` with a remainder, and pack scales the FP32 mantissa by
``2^n - 1`` before rounding. At the start of ``test=formats`` the reference is checked against
values worked out by hand (for example UNORM8 code 1 unpacks to 0x3B808081, FP32 65520 packs
to FLOAT16 infinity, SNORM8 0.5 packs to 64), and then against every line of
``tests/cases/conv_pack.hex`` and ``tests/cases/conv_unpack.hex``. A missing or empty vector
file fails the run.

The reference tile buffers hold 128 bits and a written flag for each byte of each pixel. A
request is applied to them when it is accepted, with the descriptor and buffer that it is
bound to, so every response is known at acceptance. A read whose variable covers an unwritten
byte fails the run. Every run therefore writes both buffers whole first, and the core reset
run writes them again after each reset, because the page does not say whether the buffers
keep their contents.

A descriptor or BUF_SEL write changes the binding of new requests only after its B response.
The driver offers no new request from the start of such a write, and the reference takes the
new value when the B handshake is done. The eager form, used in ``test=swap``, resumes as soon
as ``s_axil_bvalid`` is seen high, so the first new request is accepted in the cycle after the
B response is offered.

Checks
------

.. list-table::
   :header-rows: 1

   * - where
     - check
   * - shader response
     - quad, coverage, variable, tag, ``sh_rsp_err`` and all 512 data bits of each response,
       in order of acceptance; no response without a request; valid and payload held until
       taken
   * - tile store
     - every surface byte against the reference taken when the job started, and no byte
       written outside the surface
   * - tile load
     - every pixel read back through the shader port after the job
   * - L2 port
     - INCR bursts of 16-byte beats, 1 to 16 beats, aligned, within a 4 KB page; read ID 0,
       write ID 1; strobes all ones; ``m_axi_wlast`` on the last beat only; address and data
       valids held with their payload until ready; ``m_axi_rready`` high outside reset
   * - AXI4-Lite port
     - the response of every transfer; ``s_axil_bvalid`` and ``s_axil_rvalid`` held with
       their payload until taken
   * - core reset
     - ``sh_req_ready``, the L2 valids and readies and the AXI4-Lite readies low, and
       ``axil_clk`` low, while the core is in reset
   * - register reset
     - the AXI4-Lite readies and response valids low while the register interface is in
       reset
   * - unknown values
     - no control output is unknown at any edge once both resets have acted, valid or not,
       and no payload is unknown while its valid is high (four-state simulation only)

The core is taken to be in reset once ``rst_n`` has been sampled low five and six edges
earlier, and out of reset once it has been sampled high at those edges, because the core
leaves reset five or six cycles after its pin rises. The register interface is taken to be in
reset after four ``axil_clk`` edges with ``axil_rst_n`` low.

Runs
----

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A failure prints the transaction, the
pixel and the edge at which it was accepted. A watchdog ends a run that passes 400,000 cycles,
or whose oldest shader request or AXI4-Lite transfer waits 30,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - covers
   * - ``test=workload``
     - back-to-back 16- and 8-byte writes, reads of eight formats, read-modify-writes on
       distinct pixels and on one pixel, a store and a load of 1,024 pixels at 16 bytes a
       pixel with reads and whole-word writes at full rate on the other buffer, single reads,
       then mixed traffic with a store and a load for the power figure
     - the figures below, R3, R4, R5
   * - ``test=random +seed=N``
     - ten phases of random reads and writes with random response back-pressure and request
       gaps, partial coverage, invalid variables, hot sets of 1 to 256 quads, random
       descriptors, buffer swaps, and a store or load of the other buffer in each phase with
       random surface formats, bases and pitches and a randomly slow L2
     - R7, R8, shader and tile paths against the reference
   * - ``test=formats``
     - every format with four channels at its rounding and clamping edges (values around each
       rounding boundary, NaNs, infinities, subnormals, integer limits), then every vector of
       the converter files; each quad is read back through its format and raw, and each
       buffer of results is stored whole to the L2; then each format is loaded into the upper
       bytes of a pixel from a 4 x FLOAT32 surface of its edge values and stored back to one
     - R11, the pixel format rules, stored bits, the tile engine's converter
   * - ``test=swap``
     - writes to buffer 0 held in the core with ``sh_rsp_ready`` low, BUF_SEL set to 1, a
       store of buffer 0 started, then the responses released; requests held in the port
       during a BUF_SEL switch and during a rewrite of their descriptor; rebinds at full rate;
       whole-pixel reads at full rate on the buffer of a running store
     - R6, S1; the store moves no data while its buffer has requests in flight; the tile
       port and the shader never share a bank in one cycle
   * - ``test=core_reset``
     - ``rst_n`` alone for 10 cycles during a store with W beats owed and shader traffic in
       flight, then for 4 cycles during a load with R beats owed, the L2 model reset with it;
       a shader request and an AXI4-Lite write wait through each reset
     - R2, S3; STATUS.aborted, registers kept, the job not restarted, the first request and
       write taken at the first edge their readies are high, a new job after the reset
   * - ``test=lite_reset``
     - ``axil_rst_n`` alone with requests held in the core, and again during a store and
       during a load; an AXI4-Lite write waits through the reset
     - registers back to reset values, held requests finished with their old bindings,
       requests refused while the descriptors read invalid, jobs run to their end
   * - ``test=errors``
     - refused descriptors (codes 13 to 15, channel code 3, packed formats without four
       channels, misaligned and overrunning offsets), descriptors without the valid bit,
       requests to invalid variables and with no coverage, unmapped and unaligned addresses,
       partial strobes, writes to ID and STATUS, writes while busy, refused starts, L2 error
       and wrong-ID responses on stores and loads
     - SLVERR and DECERR with nothing changed, ``sh_rsp_err``, STATUS.error with the job run
       to its end
   * - ``test=mapping``
     - every pixel shaded with its own coordinates, stored whole and at 1, 2, 4 and 8 bytes a
       pixel with pitches that cross 4 KB pages inside a row, then loaded back the same ways
     - R10; the first store is also checked against the pixel formula alone
   * - ``test=order``
     - back-to-back writes and read-modify-writes of overlapping variables on one pixel, each
       followed by a read, then random chains on two quads under back-pressure
     - the rules for requests on one pixel
   * - ``test=reset_entry``
     - core resets at every AXI phase and STATUS around the end of a job after a register
       reset; given in section "ECO 2 (release 1.2)"
     - the L2 link's reset entry and STATUS by release; a listed miss of releases 1.0 and
       1.1, and not among the sign-off runs of those releases
   * - ``test=reset_ports``
     - resets of each domain at every phase of the shader port, the register link and a tile
       start; given in section "Reset of each port"
     - the reset entry of the shader port and the register link, and STATUS.error through
       register resets; a listed miss of releases 1.0, 1.1 and 1.2

The four-state run uses ``test=order``. Its control outputs are every valid and ready of the
three ports, ``sh_rsp_err``, ``m_axi_wlast``, ``s_axil_bresp``, ``s_axil_rresp`` and
``axil_clk``. The check was seen to fail on a copy of the RTL whose ``s_axil_bresp`` register
had lost its reset.

Figures
-------

The workload run prints these lines. A rate is the number of cycles between the first and the
last transfer of a stream, over one less than the number of transfers. A stream of more than
64 transfers leaves out its first 16, because buffers take them faster, or a pipeline fills
slower, than the sustained rate.

.. list-table::
   :header-rows: 1

   * - figure
     - measured on
     - limit
   * - ``rd_cycles_per_quad``
     - 512 reads of eight formats and the raw variable, back to back
     - 1.0
   * - ``wr_cycles_per_quad``
     - the larger of 256 16-byte writes and 256 8-byte writes, also printed as
       ``wr16_cycles_per_quad`` and ``wr8_cycles_per_quad``
     - 1.0
   * - ``rmw_cycles_per_quad``
     - the larger of 256 four-byte writes to distinct quads and 256 alternating four- and
       two-byte writes to one quad, also printed as ``rmw_distinct_cycles_per_quad`` and
       ``rmw_same_pixel_cycles_per_quad``
     - 2.0
   * - ``rd_latency_cycles``
     - the largest number of edges from the acceptance edge to the edge after which the
       response is first offered, over the reads that the run times: reads in streams of
       reads and whole-word writes on one buffer, with ``sh_rsp_ready`` held at 1 and tile
       traffic only on the other buffer, so that they meet the conditions of *BICHIR-PLS
       interface*, section "Latency and throughput" (the smallest is
       ``rd_latency_min_cycles``)
     - 11
   * - ``tile_cycles_per_pixel``
     - the larger of the store's rate of W beats and the load's rate of R beats, one beat a
       pixel, also printed as ``tile_store_cycles_per_pixel`` and
       ``tile_load_cycles_per_pixel``
     - 1.0

The cycles from the start's B response to the last B response of a store, or the last R beat
of a load, over 1,024 are printed as ``tile_store_job_cycles_per_pixel`` and
``tile_load_job_cycles_per_pixel``, so the start of each job is seen too, and the shading rate
during both jobs as ``tile_shading_cycles_per_quad``. These have no limit.

Coverage and mutants
--------------------

Coverage and mutants are judged by the sign-off command over every run of each level's
bench, with the default draw of mutants. The figures below come from the whole sign-off
runs ``part-route-3`` and ``top-route-3``, and CI repeats the coverage and mutant runs of
both levels (``make function-top`` and ``make function-part``). The partition's figures come from the partition bench's six runs.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - ``pls_top``
     - 99.9 % (1,238 of 1,239)
     - 99.5 % (570 of 573)
     - 30 of 30
     - 18 of 20
   * - ``pls_part``
     - 99.7 % (608 of 610)
     - 98.9 % (269 of 272)
     - 28 of 30
     - 20 of 20

No code is excluded. What stays uncovered is the default arm of the converters' format
decode, which takes only the codes 13 to 15 that the top refuses in every descriptor, the
saturation of the tile wait counter at 15, which the wait bound of 7 keeps out of reach, and
the hold of the tile engine's converter stages. A load holds its converter only when the partitions' tile ports wait behind shader
traffic on its own banks, and the bench sends no request to the buffer of a load.

No survivor can be told apart at the ports, for the reasons below. The proof behind the
mutant check cuts the SRAM macros out and counts their pins as outputs, and on the top it
gives up on some mutants within its time, so these stay in the count.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no port shows it
   * - ``pls_part``
     - bit 4 of ``norm_max`` in the RGB10A2 alpha arm of ``g_channel[3]`` of pack
     - the stored variable takes bits 1 and 0 of that field only. The field register is loaded
       again by every write that converts, so the extra bit reaches no more than the SRAM's
       write-data pins in a read cycle.
   * - ``pls_part``
     - one bit of ``float_infinity`` in the 6-bit-mantissa arm of ``g_channel[1]`` of pack
     - the inverted constant bit belongs to bits 14 to 11 of the field (those set only for
       FLOAT16), and R11G11B10F stores bits 10 to 0 of channel 1, so as above
   * - ``pls_top``
     - ``u_part1.u_tile.partial[1]`` stuck at 0 in the write enable of an upper bank
     - the tile RMW then writes its unmerged word at the grant, but its write-back, which
       always follows in the next cycle with the bank reserved, writes the merged word over
       it from the word that the SRAM read before the write. Only a core reset between the
       two leaves the unmerged word, and the interface leaves the buffers' contents after a
       core reset open. The partition bench checks that case in ``run=reset``.
   * - ``pls_top``
     - ``u_part3.u_pack.b_last`` stuck at 1
     - at ``CONV_CH`` 4 no request takes two passes, so ``b_last`` is 1 whenever pack B is
       valid. The partition's own proof finds this mutant equivalent.

The busy check (``pls_part_busy``) can only raise ``shader_busy`` or ``tile_busy`` on a bank
whose ``pending`` bit is set, and the arbiter uses both only ORed with ``pending``. A mutant
that lowers a busy bit therefore changes no grant. The partition's proof shows this for
``shader_match`` stuck at 0. A mutant that raises a busy bit without a write-back holds
requests that would otherwise go, and the benches see that.

ECO 1 (release 1.1)
-------------------

The bench of release 1.1 is the released bench with the patches of ``eco/`` applied
(``make eco1-src``). The reference model takes the pitch in bits 19:4 and every address
modulo 2^40, the 1.0 runs expect ID 0x504C5302, and two runs are added, so the bench has the
twelve runs that the sign-off command allows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - covers
   * - ``test=pitch``
     - ID; TILE_PITCH after reset, after all ones and under walking ones and zeros; whole-tile
       stores and loads, whole pixel and variable, at pitches 0x10000, 122,880 (with a slow
       L2) and 0xFFFF0; writes while busy; rows across 2^40 at base 0xFF_FF00_0000 and at
       pitch 0x10000 to address 0; carries that meet at bit 16 (base 0x0E_FFF0, pitch
       0x1_0010) and base 0x1_0000 at pitch 0xFFFF0
     - every L2 beat against the model as it passes, each address in the surface and moved
       once, the surface and buffer after each job; review rows E2, E4, E5, E6, E12
   * - ``test=pitch_hold``
     - ``axil_rst_n`` held low during a store and a load at pitch 0xFFFF0; each reset alone
       with TILE_PITCH at 0xF0000 and a job after it; a TILE_PITCH write of 0x30000 at each
       ``clk_lite`` edge from 7 before the fall of busy to 4 after it
     - the job keeps its pitch through a register reset; the response is OKAY exactly when
       the value changed; STATUS.busy where writes are refused, and the one STATUS read with
       neither busy nor done after a register reset; review rows E3, E5

Both runs also pass in the four-state simulator (``make eco1-bench-four-state``, with
``test=order``). ``make eco1-mutants-changed`` applies each of 14 hand-made mutants of the
changed lines (``eco/mutants/``) to its own copy of the patched RTL and requires a failing
run; all 14 are caught. ``make eco1-top-smoke`` runs the top's smoke bench on the patched
sources. CI runs these and sign-off's source checks on the patched sources
(``make eco1-function``). In the whole run ``eco-1`` the bench of release 1.1 reached 99.9 %
of lines (1,238 of 1,239) and 99.5 % of branches (570 of 573), with 30 of 30 mutants of the
draw over all modules and 18 of 20 in control logic caught, the survivors being the two of
``pls_top`` above.

ECO 2 (release 1.2)
-------------------

The bench of release 1.2 is the released bench with the patches of ECO 1 and then those of
ECO 2 applied (``make eco2-src``). The model and the runs expect ID 0x504C5303, and
``test=pitch_hold`` no longer allows the one read with neither busy nor done. The run
``test=reset_entry`` is part of the released bench, so it runs on every release.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - covers
   * - ``test=reset_entry``
     - A store with ``axil_rst_n`` pulsed in its middle, repeated with the STATUS reads one
       ``clk_lite`` cycle later until every cycle around its end has been read; a store
       whose register reset lasts past its end; ``rst_n`` pulses of 2 to 7 cycles falling at
       an AR handshake, at the first, eighth and last R beat of a 16-beat burst, at an AW
       handshake, at the first, eighth and last W beat and while a B is awaited, each with
       10 to 15 shader requests held in the core; after each pulse a load and a store
     - At every edge with ``rst_n`` low the three valids are 0; no AR or AW handshake from
       the fall to the sixth edge after the rise; then the L2 model, reset with the pin,
       holds no burst, beat or response that the core forgot, and any later R or B without
       its burst fails; STATUS aborted and nothing in flight after each pulse, the dropped
       requests answered by nothing, the next jobs' data and every beat moved once; each
       STATUS read busy or done and never both, done not before the last B nor long after
       it; review rows E15 to E20, E24, E33, E42, E43, E48

Pulses of 2 and 3 cycles are shorter than the interface's minimum. They stand for pulses of
3 and 4 cycles whose first edge the synchronizer loses to metastability, and they are what
makes each register term of the gate matter.

The run fails on releases 1.0 and 1.1, where it is a listed miss. On both the first failure
is the STATUS read at edge 3592 (cycle 3594) that returns neither busy nor done, the second
the same after the register reset held past the store's end (cycle 6978). At cycle 7023 the
first core reset (2 cycles, at an AR handshake) finds ``m_axi_arvalid`` high with ``rst_n``
low and the L2 model takes the AR; at cycle 7030 the L2 holds a read burst that the core has
forgotten, at cycle 7036 its first beat reaches the core with no burst open, and the tile
engine's ``no_overflow`` assertion on the load queue stops the run. ``make reset-entry-1.0``
and ``make reset-entry-1.1`` build each release's bench, run it, and pass only while the
first failure is still that read, so a change in either release's behaviour shows.

On 1.2 all 13 runs pass (``make eco2-bench``), ``test=reset_entry`` in 2.8 s, and
``test=order``, ``test=pitch_hold`` and ``test=reset_entry`` pass in the four-state
simulator (``make eco2-bench-four-state``). ``make eco2-mutants-changed`` applies each of 10
hand-made mutants of the changed lines (``eco/mutants2/``) to its own copy of the patched RTL
and requires a failing run of ``test=reset_entry``, ``test=lite_reset`` or
``test=pitch_hold``. The sign-off bench of release 1.2 keeps twelve runs: ``test=random`` with
seed 2 runs in ``make eco2-bench`` only.

Reset of each port
------------------

The run ``test=reset_ports`` is written to the reset entry of release 1.3, which extends the
rule that release 1.2 gives the L2 link to the other two ports. ``sh_req_ready`` and
``sh_rsp_valid`` are low at every ``clk`` edge from the first after ``rst_n`` falls to the sixth
after it rises. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low at every ``axil_clk`` edge whose
cycle before it had ``axil_rst_n`` low, and no AW, W or AR handshake takes place from the fall
of ``axil_rst_n`` to the third ``axil_clk`` edge after its rise. STATUS.error is read with done
when the job's L2 error response or its end falls in a register reset.

Both reset pins are driven from registers of their own clocks, so they change just after an
edge and the value sampled at an edge is the one of the cycle before it. The shader driver and
the AXI4-Lite master are reset with their pins as registered masters are. Their valids fall
after the first edge that samples the pin low. The shader driver offers its next request in
the cycle in which ``rst_n`` rises, and the master its next transfer after the first
``axil_clk`` edge that samples ``axil_rst_n`` high. The L2 model can hold its readies high
while it is in reset. ``+case=N`` runs part N alone.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - part
     - stimulus
     - checks
   * - 1
     - ``rst_n`` pulses of 2 to 7 cycles in random reads and writes of four variables, each
       width at response back-pressure of 0, 40 and 70 %, falling after 20 to 60 requests
     - the two windows above; the first request after a pulse taken at the first edge
       ``sh_req_ready`` is high; requests taken once the core has left reset answered once
       and in order with the right data, those taken before the fall at most once, and no
       other response; the pixels of writes in flight at the fall, or offered at the first
       edge after it, read back raw, each of which must hold a value that some prefix of
       those writes leaves, and every other pixel of the buffer as the reference holds it
   * - 2
     - ``axil_rst_n`` pulses of 2 to 7 ``axil_clk`` cycles at an AW offered alone (its W
       four edges later), a W alone, a B awaited with ``s_axil_bready`` low, an AR offered
       and an R awaited with ``s_axil_rready`` low; then at 0 to 4 edges after a TILE_CTRL
       start write is offered, with pulses of 2, 4 and 7 cycles
     - the two windows above; the transfer dropped; a write, its read-back and an ID read
       offered in the next cycle and answered normally, the write taken at the first edge
       its readies are high; after a start, either every STATUS read 0 and no L2 traffic,
       or busy until the last B response and done at most 32 cycles after it, and the
       surface
   * - 3
     - a store of 256 beats and a whole-pixel load with one L2 error response, which comes
       in a held register reset that outlasts the job, in a held register reset that ends
       before the job, or before a register reset of 5 cycles; STATUS read back to back and
       the job run again with the reads one ``clk_lite`` cycle later until every cycle
       around its end has been read; then a register reset after done and error are read,
       and the start of the next job
     - each read busy or done, never both and never aborted, done not before the last B
       response or R beat and busy at most 32 cycles after the one or 64 after the other,
       and done with error; STATUS 0 after the register reset; the next start reads busy
       alone, and its end done without error
   * - 4
     - ``rst_n`` pulses of 2 to 7 cycles in loads and stores with the L2 model's readies
       high in reset; both resets falling together, the core first, the register
       interface first (ending first), and a core reset inside a register reset; a core
       reset in a store that outlived a register reset; ``rst_n`` falling from two cycles
       before to two after the edge that offers a tile start's B response, pulses of 4
       and 7 cycles
     - no AR, AW or W handshake from the fall to the sixth edge after the rise, and the L2
       link checks of ``test=reset_entry``; a load and a store after each pulse; a shader
       request and a register write offered as each reset ends and taken at the first
       edge their readies are high, then the buffer and a store; STATUS aborted alone
       after the core reset in the store; after a start near its B response, STATUS
       aborted or never started, never done, and no L2 handshake after the fall
   * - 5
     - last, ``test_mode`` set to 1 and a write and a read of ID held at the register link,
       with its ready inputs low, for 32 ``clk`` cycles
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_rvalid`` and
       ``s_axil_bvalid`` low at every edge

A register pulse cannot lie inside a core reset, because the pin changes only at edges of
``axil_clk``, which stops in core reset. The variable of part 4's shader traffic has an
invalid descriptor before and after every register reset, so no request's binding depends on
when the register reset takes effect. The end of a load is taken as its last R beat, because
its pixel writes cannot be seen at the ports.

The run fails on releases 1.0, 1.1 and 1.2, where it is a listed miss, and passes on release
1.3 in about 2 s, also in the four-state simulator. ``make reset-ports-1.0``,
``make reset-ports-1.1`` and ``make reset-ports-1.2`` build each release's bench, run it, and
pass only while the first failure is still the one below. CI runs all three.

.. list-table:: First failure by release
   :header-rows: 1
   :widths: 12 44 44

   * - release
     - first failure of the run
     - first failure of each part
   * - 1.0, 1.1
     - cycle 360: ``sh_req_ready`` 1 at edge 1 after ``rst_n`` fell, in the first 2-cycle
       pulse of part 1
     - part 2, cycle 478: ``s_axil_bvalid`` 1 at the first ``axil_clk`` edge after the fall;
       part 3, cycle 1446: STATUS 0x00000000, neither busy nor done; part 4, cycle 701:
       ``sh_req_ready`` 1 at edge 1
   * - 1.2
     - the same
     - parts 2 and 4 as above; part 3, cycle 1446: STATUS 0x00000002, done without error

On 1.2 part 4 fails on the shader port alone, and the L2 link passes every check with the
L2 model's readies high in reset.

Each check was seen to fail with its expectation turned the wrong way on a copy of the bench,
one at a time: the two core windows and the L2 handshakes in them, the purge of requests held
before the fall, the open pixels (with the old value refused), the first request after a pulse,
both register windows, the answer after a register pulse, a start that never began, error with
done, STATUS after a register reset and after the next start, and the three STATUS checks and
the L2 count of part 4.

ECO 3 (release 1.3)
-------------------

The bench of release 1.3 is the released bench with the patches of ECO 1, ECO 2 and then
ECO 3 applied (``make eco3-src``). The ECO 3 patches of the bench and the model only change
ID to 0x504C5304, since ``test=reset_ports`` is part of the released bench and is written to
the reset entry of 1.3 (section "Reset of each port"). On 1.3 all 15 runs pass (``make
eco3-bench``), and ``test=order``, ``test=pitch_hold``, ``test=reset_entry`` and
``test=reset_ports`` pass in the four-state simulator (``make eco3-bench-four-state``). Part 5
is seen to fail on 1.2, where the readies open with ``test_mode`` 1.

``make eco3-mutants-changed`` applies each of 15 hand-made mutants of the changed lines
(``eco/mutants3/``) to its own copy of the patched RTL and requires a failing run of
``test=reset_ports``, ``test=reset_entry``, ``test=lite_reset`` or ``test=errors``; all 15 are
caught, each by the first failure named in the run record *ECO 3 on release 1.2*. The
sign-off bench of release 1.3 keeps twelve runs, the most that sign-off takes:
``test=random`` with seed 2 and ``test=pitch`` run in ``make eco3-bench`` only, which CI runs.

ECO 4 (release 1.4)
-------------------

ECO 4 adds spare cells at both levels and changes no RTL, model, test or constraint, so the
bench, its four-state runs and the mutants of 1.3 stand for 1.4 unchanged. The RTL has no
spares, and neither do those runs. The netlist runs account for them by name:

- The scan shift of each 1.4 level (``make eco4-checks``) counts the netlist's scan flops as
  the chain lengths plus the spare flops ``spare_gNN_flop0`` and ``flop1``, listed by name
  with the reason, 24 in the partition and 40 at the top. The spare flops are outside the
  chains so that the tester's chain lengths stay those of 1.3, and their ``CLK``, ``D``,
  ``SE`` and ``SI`` are tied low, so in the four-state simulator they hold X from the start
  and drive nothing. An unlisted flop or a spare flop taken off the list fails the count.
- The spare check reads each routed DEF and finds every spare input on its own group's tie
  cell, every output open and every flop within reach of a complete group. A group taken out,
  an input moved onto VSS and a statement that does not read each fail it.
- Flat timing of the 1.4 top leaves out the spare flops' ``CLK`` pins from its
  unconstrained endpoints, each by name and only on its own group's tie net, and a spare
  clock moved to another group's tie net fails.

ECO 5 (release 1.5)
-------------------

ECO 5 recovers power in the layouts and changes no RTL, model, test or constraint; the bench
is locked, so the bench, its four-state runs and the mutants of 1.3 stand for 1.5 unchanged.
The netlists change only in buffers, sizes and thresholds, which the sign-off's equivalence
and RTL checks compare register by register, and its gate-level runs pass on both 1.5
netlists. The project's own checks of 1.5 (``make eco5-checks``) run the scan shift of every
chain with the 1.5 netlists, whose scan paths now pass delay cells where hold buffers were,
flat timing, the reset paths, the hold-buffer classes before and after against the stage's
change list, the pin order, the spare check with every 1.4 flop in its own sites, the SLVT
share and the hand-off views, each with a fault case. The lever table of the record fails on a
cell whose master changed without a line in the stage's list, and on a power table cut short.
The savings are those of the sign-off's workloads, without cell delays.

1.12 GHz grade (release 2.0)
----------------------------

The grade changes RTL in ``pls_top`` (the reset gates of the L2 valids and of the register
link as kit ``AND2x2_ASAP7_75t_SL`` cells with the pin on the last input, a kit
``BUFx6f_ASAP7_75t_SL`` at every port that a reset gates) and ``pls_clock_gate`` (the
SLVT clock gate), all with the function of 1.5, and adds the models of those cells to
``macros/asap7_cells.v``. The bench is locked and unchanged. ``make grade-equal-1.5`` proves
the grade partition's RTL equal to the synthesized 1.5 partition with eqcheck, scan held off
(the kit cells from Liberty, not as black boxes). The same proof at the top ends undecided
either way round (1.5's netlist against the grade's RTL, and the grade's netlist against
1.5's RTL): eqcheck finds no relation between the registers, so the top's equality with 1.5
rests on the review of the patch, the bench and the mutants, and is listed open. ``make
grade-function-checks`` runs the sign-off's source checks on both grade configurations, the
top bench's 14 runs at ``+period_ns=0.892``, the four-state runs of ``test=order``,
``pitch_hold``, ``reset_entry`` and ``reset_ports``, 35 mutants of the grade's changed lines
(``grade/mutants``: each gate's pin input tied high, a held term bypassed or short of a
synchronizer stage, ``~test_mode`` or the pin dropped, the two pins swapped, bits crossed, the
port buffers fed from the wrong gate, the shader port ungated), every one caught by
``test=reset_ports``, ``reset_entry``, ``lite_reset``, ``core_reset`` or ``errors``, the smoke
bench, and the scan shift of every chain of both grade netlists with its fault cases. The
partition's own draw of the sign-off's mutants on the grade's sources leaves mutants 18 and 30
alive, 28 of 30 against its bar: bit 10 of ``norm_max`` set in the ``WIDTH_2`` arm of
``g_channel[3]`` (RGB10A2's alpha, which stores bits 1 and 0) and bit 11 of
``float_infinity`` set in the ``MANTISSA_6`` arm of ``g_channel[1]`` (R11G11B10F's green,
which stores bits 10 to 0) of pack, read off the draw's netlist (``mutants/rtl.json``: the
draw numbers the bit within the multiplexer's slice), the same two constants that survive
the 1.0 partition's draw (table above). Their changed
bits lie above the field bits that the format stores, so they reach only the SRAM's
write-data pins in read cycles, which no port and no requirement sees; no test at the ports
can catch them, and none was written. They stay listed. The cell-name changes (R to SL, the
gates' drive) have no mutant that changes function with these models, so none was written for them.

ECO 6 (releases 1.6 and 2.1)
----------------------------

ECO 6 answers a write to ID or STATUS with SLVERR and reads ID as 0x504C5305, on both grades.
Its patches (``eco/eco6_*.patch``) go onto copies of 1.5's sources (``make eco6-src``, in
``build/eco6/src``) and of the grade's (``make eco6-grade-src``, in ``build/eco6_grade/src``);
the RTL, model and bench are the same in both. The model's write response takes the new rule.
In ``test=errors`` the writes to ID and STATUS expect SLVERR, with full strobes and with 0x3,
and again while a store runs with STATUS still busy; a refused STATUS write lies between two
good TILE_BASE writes, which both take effect; ID and then BUF_SEL are written back to back,
and BUF_SEL is read back and followed by the shader traffic; a refused ID write comes right
before a TILE_CTRL start, whose job runs; a STATUS write after an error job leaves done and
error set; and a read and a write of ID are taken on one edge, the read returning 0x504C5305
and the write SLVERR. ``test=lite_reset`` writes ID in the first cycle after ``axil_rst_n``
rises and expects SLVERR at the first ready. The smoke bench expects the new ID and SLVERR for
writes to ID and STATUS. No run's name changes.

``make eco6-bench`` and ``eco6-grade-bench`` run all 14 runs at each grade's period,
``eco6-bench-four-state`` and ``eco6-grade-bench-four-state`` the four-state runs of ECO 3 and
``test=errors``, and ``eco6-mutants-changed`` the 11 mutants in ``eco/mutants6`` (the arm back
to 0, only ID or only STATUS refused, refused as DECERR, refused only while busy or only while
idle, only for non-zero data, the refusal reaching BUF_SEL, and three ID bits), each killed by
``test=errors``, and all but two (only ID refused, refused only while busy) also by
``test=lite_reset``. A mutant that lets
``write_taken`` ignore the refusal cannot be written in the changed lines; tried once on the
``write_taken`` line, it survives every run, because it changes nothing at the ports (the arm
of ID and STATUS stores nothing and a start needs 0x0C). The ECO 6 bench fails on the unpatched
1.5 RTL (``test=errors`` with 14 errors, ``test=lite_reset`` on the write after the reset).
The sign-off runs the bench on the RTL and on each ECO netlist, and proves each ECO netlist
equal to the resynthesized patched RTL. Line coverage of 1.6 is 99.8%: the register update's
empty arm for ID and STATUS can no longer be reached, since ``write_taken`` stays low for those
writes. The arm stays, because without it the default arm would write a descriptor. CI runs the lock, design and bench checks of the 1.6
sources (``make eco6-function-ci``); the rest runs in ``make signoff``.

Running
-------

``make bench`` builds the bench in Verilator under ``build/bench`` and runs every run from the
repository root with ``+period_ns=0.943`` last, printing each run's result, time and figures.
``make bench-run RUN=test=random,seed=3`` runs one. ``make bench-four-state`` runs
``test=order`` in the four-state simulator, in the simulation lane of CI; the simulator and
its options are named in ``tools/``. It passed in the whole sign-off runs of both releases.

Open points
-----------

*BICHIR-PLS interface* leaves these open, and the bench does not check them.

- Whether the tile buffers keep their contents through a core reset. The bench writes them
  again.
- The order of a tile load and shader requests to its buffer. The bench sends none while a
  load runs, and no shader write to the buffer of a store.
- The binding of requests accepted between a descriptor or BUF_SEL write and the cycle after
  its B response. The bench offers none then.
- When the core enters reset after ``rst_n`` falls. The bench takes the same five or six
  cycles as for leaving it, and its resets of four cycles do not meet an L2 handshake in that
  time. A trial run that did (a 4-cycle reset at each of several R beats of a load) overflowed
  the load queue; *BICHIR-PLS interface*, section "Clocks and resets", gives the limit that
  avoids it.

ECO 7 (releases 1.7 and 2.2)
----------------------------

ECO 7 resets the register file with ``axil_rst_n`` synchronized on ``clk`` as well as on
``clk_lite``, and at the 1.12 GHz grade with the pin itself in place of the ``clk``
synchronizer. Its patches (``eco/eco7_*.patch``) go onto copies of the ECO 6
sources of both grades (``make eco7-src`` and ``eco7-grade-src``); the grade's copy also takes
``eco/eco7_rtl_grade.patch``. ``test=power_up`` powers the top up in the documented order with no register access,
from a start state set at time 0: the core's reset flops and the divider at 0, both stages of
every other reset synchronizer at 1, and in the register file a TILE_CTRL write with start
set (whole pixel, store, buffer 0) waiting in ``write_open`` and its copies. In the four-state
run every other flop starts unknown. The run fails on any L2 valid that is high or unknown
from time 0, on any L2 handshake, and unless STATUS reads 0 with OKAY right after the
register reset and 400 cycles later. Without the change it fails on 1.6 and 2.1 in both
simulators (an AW valid at cycle 19, STATUS 0x00000001, 29 AW handshakes and 411 W beats).

``make eco7-bench`` and ``eco7-grade-bench`` run all 15 runs at each grade's period,
``eco7-bench-four-state`` and ``eco7-grade-bench-four-state`` the four-state runs of ECO 6 and
``test=power_up``, and ``eco7-mutants-changed`` five mutants in ``eco/mutants7`` (the register
file reset by either synchronizer alone, the new synchronizer on ``clk_lite`` or fed by
``rst_n``, OR in place of AND), each killed by ``test=power_up``, ``test=lite_reset`` or
``test=core_reset``. Two mutants survive every run and are listed: a single synchronizer
stage, and the pin used unsynchronized (the grade's form). For a fall of ``axil_rst_n`` just
after an ``axil_clk`` edge both reset the register file in simulation of the RTL at the same
edge as 1.7 does there, the first after the fall. They reset it one ``clk_lite`` edge earlier
than 1.7 in the gates, and in the RTL too for a fall just after a ``clk`` edge between two
``axil_clk`` edges. That changes only whether a write in progress at the reset is taken,
which *BICHIR-PLS interface*, section "Clocks and resets", leaves open at 1.7. At 1.06 GHz,
where the pin may change at any time, their faults are metastability and, for the second,
the pin reaching register-file flops in scan, which no RTL simulation shows. The mutants run
on the 1.06 GHz copy. ``make eco7-mutants-surviving`` fails once a run catches either. The test covers only the start
state above; a power-up with the core's synchronizer at 1 or unknown, in which ``clk_lite``
runs for a few edges before the core reset arrives, is not simulated. CI runs the lock, design
and bench checks of the 1.7 sources (``make eco7-function-ci``); the rest runs in ``make
signoff``.
