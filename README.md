# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and thirteen stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top of release 1.2 after routing, run eco-2](doc/images/pls_top_eco2_routed.png)

Release 1.2 is the current release. It is release 1.1 with ECO 2, which makes the L2 link's
valids fall with `rst_n` and stay low until the core has left reset, so that any core reset
of the general minimum is safe, and makes STATUS read busy until a job's end and done from
then on after a register-interface reset, with no read that shows neither; ID reads
0x504C5303. Release 1.1 was release 1.0 with ECO 1, which widened the row pitch of tile jobs
to TILE_PITCH bits 19:4. Both ECOs were made on the routed top of the release before as one
scripted stage each, and the released RTL and scripts still rebuild releases 1.0 and 1.1
byte for byte. One whole `make signoff` from a clean checkout of commit `44c43db` built the
1.0 levels, the 1.1 top and the 1.2 top, found the 1.0 and 1.1 databases equal to their
releases', ran every check of the project on every release, and ended with SIGNOFF PASS for
`pls_part` (run `part-route-3`) and for the 1.2 `pls_top` (run `eco-2`). `make
signoff-releases` on that build passed the 1.0 and 1.1 tops again, and `make release` at
`0147882` passed the release bars of all four configurations.

| release | reset entry of the L2 link | STATUS after a register reset during a job |
|---|---|---|
| 1.0, 1.1 | the valids may stay high until the core enters reset, 5 or 6 cycles after `rst_n` falls; hold `rst_n` low at least 7 cycles while the L2 port may be busy | one read at the job's end returns neither busy nor done, and every read does if the job ends while the register interface is in reset |
| 1.2 | the valids are low from the cycle of the fall until the core has left reset; the general minimum of 4 cycles is safe | busy until the job's end, done from then on |

## Targets and results

The figures of release 1.2 and of the partition come from the whole run of `make signoff` at
commit `44c43db` (record *ECO 2 on release 1.1*); those of 1.0 and 1.1 are in their records
(*Whole sign-off run from a clean checkout, and release 1.0*, *ECO 1 on release 1.0*), since
the run rebuilt their layouts byte for byte. Sources are the sign-off reports, flat timing
(`make eco2-checks`), the hold-buffer trace and the testbench runs of the sign-off command.
Paths through the SRAM macros, their power and the IR drop rest on the macros' abstract,
typical-only views, so those figures are estimates.

| target | limit | `pls_part` | `pls_top` 1.2 | status |
|---|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 28 ps uncertainty, 5% OCV | +49.3 ps | +27.4 ps (`rst_n` to the L2 valids; `clk` paths +40.1 ps) | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.8 ps | +12.3 ps | met |
| flat timing across both levels | setup and hold, `func`, `shift` and `capture`, SS and FF, at least +20 ps and +5 ps | | setup +27.77 ps (`rst_n` to the valids; `clk` +33.41 ps), hold +11.82 ps | met |
| `rst_n` to the L2 valids | 145 ps inside the top (`rst_n` within 300 ps of `clk`, L2 budget 470 ps) | | 117.6 ps at SS | met |
| clock balance across the levels | each partition's mean within 30 ps of the top's, SS and FF | | +9.1 ps worst (`u_part0` at SS) | met |
| clock slew at the registers | 60 ps at TT | 31.9 ps | 27.0 ps | met |
| AXI4-Lite clock `clk_lite` | 530 MHz, divided from the core clock | | flat setup +218.14 ps (SS), hold +17.77 ps (FF) | met |
| forwarded clock `axil_clk` | the register interface's budgets at its pin | | flat setup +655.98 ps (SS), hold +19.69 ps (FF) | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop | 12 chains, every flop (chain 10 at 2,218) | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived budgets | as limited | met |
| partition utilization | 54% at the floorplan | 53.4% | | met |
| channels between partitions | at most 12 um | | 2.16 um | met |
| layers | partition M1-M6, top to M7, M8-M9 power | M6 | M7, grid to M9 | met |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 1.16% | met |
| SLVT share | at most 28% of cells | 2.9% of 11,808 routed cells | 8.5% of 38,073 routed cells | met |
| hold buffers at the top | fewer than 3,000, each traced | | 2,531, in 24 classes | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 28,039 synthesized, 38,073 placed | met |
| ECO 2 change (frozen table and goals of its sign-off) | no 1.1 cell moved or removed; at most 14 cells added, 3 resized, 40 nets rerouted | | 13 cells added, 0 moved, 0 removed, 0 resized, 29 nets rerouted | met |
| read and write throughput | 1 quad a cycle | | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.9%, 99.5% | met |

## Closed and open

Closed: the specification with its interface, protocol models and review tables; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze", which lists the changes made since: the
divider's clock select, ECO 1 and ECO 2); the testbenches with coverage and mutants;
synthesis, floorplans, power grids, placement, scan, clock trees, routing and GDS of both
levels; the whole sign-off of the partition and of the 1.2 top from one `make signoff` on a
clean checkout, and of the 1.0 and 1.1 tops from `make signoff-releases` on the same build;
flat timing with the clock balance between the levels; the trace of every hold buffer at the
top (run record *Hold buffers, clock balance and margins*); ECO 1 and ECO 2, each with its
review (*BICHIR-PLS design review*, sections "ECO 1" and "ECO 2"), patches, netlist change
proved equal to the patched RTL and to its synthesis, layout stage and own sign-off
configuration with a frozen table (run records *ECO 1 on release 1.0* and *ECO 2 on release
1.1*); the L2 link's reset entry and STATUS after a register reset (release 1.2, run
`test=reset_entry`); the hand-off views of both levels and of the 1.1 and 1.2 tops, whose LEF
and pin order equal 1.0's; the shader-port pin order for the core team, held to the built one
by sign-off. `signoff/pending` is empty.

Open, or left as it is:

- `test=reset_entry` is a listed miss of releases 1.0 and 1.1: on both the first failure is a
  STATUS read with neither busy nor done at edge 3592, and from cycle 7023 the L2 valids are
  high with `rst_n` low and the L2 takes an AR that the core forgets, until the load queue
  overflows (*BICHIR-PLS verification*, section "ECO 2 (release 1.2)"). `make reset-entry-1.0`
  and `make reset-entry-1.1` keep both failures reproducible; 1.2 passes the run.
- The register link has the same kind of fault that ECO 2 mended on the L2 link:
  `s_axil_rvalid` and `s_axil_bvalid` can stay high for a few `axil_clk` cycles after
  `axil_rst_n` falls, and a short pulse can end at the master before the slave (review row
  E45). Likewise STATUS.error, like done in 1.1, is a one-cycle pulse that a register reset
  can swallow. Neither is part of ECO 2.
- The shader port is not gated by `rst_n`; a shader core that resets with `rst_n` must leave
  reset no earlier than the core (integration notes, section "Resets"; review row E44).
- Not simulated: metastability of the reset synchronizer (pulses of 2 and 3 cycles stand for
  lost edges), an L2 that holds its readies high during reset, and both resets pulsed together
  after power-up (review rows E18, E19, E22, E25, E26).
- 243 chains of hold buffers at the top (308 buffers) that the extracted wires show
  unneeded stay in the layout, since no pass takes hold buffers out of a routed design.
- The DRC deck runs on sampled windows, and markers of the rules that stock blocks break too
  are not judged. The staging macros and SRAMs are black boxes in DRC and LVS, with
  typical-only timing views, so their timing, power and the IR drop are estimates.
- The two scan shift benches (partition and top) share most of their lines.
- Two drawn mutants in partition code (92 in `pls_part_issue`, 109 in `pls_part_pack`) survive
  the top's control draw in every release, 18 of 20 caught against a bar of 14. Neither can be
  told apart at the ports (*BICHIR-PLS verification*, section "Coverage and mutants").
- Test patterns for the scan chains are not part of the project; chain 10 of releases 1.1
  and 1.2 is eight flops longer than in 1.0.

## Releases

| release | layouts | built by | release bars |
|---|---|---|---|
| 1.0 | `part-route-3`, `top-route-3` | one whole `make signoff` from a clean checkout of `83b3dbf`, SIGNOFF PASS at both levels, 21 min 37 s | `make release` at `b2436b3`, SIGNOFF PASS at both levels, 15 min 15 s |
| 1.1 | `part-route-3`, `eco-1` | one whole `make signoff` from a clean checkout of `e2d1c7c`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 37 min 6 s | `make release` at `5106df1`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 27 min 34 s |
| 1.2 | `part-route-3`, `eco-2` | one whole `make signoff` from a clean checkout of `44c43db`, SIGNOFF PASS for `pls_part` and the 1.2 `pls_top`, 34 min 10 s; `make signoff-releases` on that build, SIGNOFF PASS for the 1.0 and 1.1 tops, 21 min 34 s | `make release` at `0147882`, SIGNOFF PASS for `pls_part` and the 1.0, 1.1 and 1.2 `pls_top`, 35 min 5 s |

Release 1.0 (record *Whole sign-off run from a clean checkout, and release 1.0*) is the
layouts of both levels built from commit `83b3dbf`; the commit `b2436b3` that passed its
release bars differs from it in documents, run records, `runs/signoff.csv` and the usage text
of the cell-count script alone.

Release 1.1 (record *ECO 1 on release 1.0*) is the partition of 1.0 and the top of ECO 1,
built on the 1.0 layouts by the ECO stage (now `flow/top_eco.tcl`) from the committed patches
and script. It keeps the 1.0 ports, pins, pin order, outline and LEF.

Release 1.2 (record *ECO 2 on release 1.1*) is the partition of 1.0 and the top of ECO 2,
built on the 1.1 top by the same stage. It keeps the 1.0 ports, pins, pin order, outline and
LEF, and the 1.1 placement and clock tree. The whole run of `44c43db` rebuilt the 1.0 and 1.1
databases equal to their releases' digests. Its release bars ran on the build of that whole
run from the checkout at `0147882`, which adds the run's rows to `runs/signoff.csv`, so the
lock and the recorded figures were compared for all four configurations. The commits after
`0147882` change documents, run records, pictures and the picture window of the ECO's cells
alone.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on both levels and on the sources of releases 1.1 and 1.2 (lock, design,
bench, mutants and coverage), the converter, partition and tile-engine unit tests, the
four-state runs, the mutants of each ECO's changed lines, the smoke bench of releases 1.1 and
1.2, the listed misses of `test=reset_entry` on 1.0 and 1.1, synthesis of both levels, the
partition through placement (with its constraint and supply checks and its equivalence to the
RTL) and on to its routed views and scan shift simulation, early sign-off of both levels, the
floorplan checks and the check of the shader-port pin order, with its fault case.

`make signoff` rebuilds both levels of release 1.0 from a clean `build/` to GDS, applies ECO 1
to the routed 1.0 top and ECO 2 to the routed 1.1 top, and checks the 1.0 and 1.1 databases
against the digests of their releases (`runs/release_digests.txt`). It then runs the
project's own checks on every release (four-state runs, scan shift simulations, flat timing
with its clock balance table, the hold-buffer classes, the pin order, the mutants of the
changed lines, the smoke benches, and the fault case of each), the whole sign-off of
`pls_part` and of the 1.2 top with `--record`, and collects the hand-off views in
`build/handoff` (both levels of 1.0, and `pls_top_eco1` and `pls_top_eco2` for the 1.1 and 1.2
tops, each with its LEF and pin order checked equal to 1.0's). The views are GDS, LEF, Liberty
at SS, TT and FF, netlists, SPEF and the constraints of each mode, and the shader-port pin
order. `make signoff-releases` runs the whole sign-off of the 1.0 and 1.1 tops on that build
(21 min 34 s in the run of `44c43db`), and `make release` the release bars of all four configurations. `make model`
runs the protocol models, outside CI, with `rumur`. `DEVELOPERS.md` gives the build folder, the
commands and their times.

The project needs the tools named in `tools/README.rst` (synthesis, place and route,
four-state simulation and equivalence), Verilator, OpenROAD and KLayout, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME`, and the sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off.

## Documents

The documents in `doc/` are reStructuredText: the specification (*BICHIR-PLS
specification*) with its interface, partition, top, tile engine, format converter, floorplan
and budget pages, the shader port page for the core team, the protocol models, the
verification plan, the design review and the integration notes. Run records and the run
table are in `runs/`.
