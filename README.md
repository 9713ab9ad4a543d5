# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and thirteen stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top after routing, run top-route-3](doc/images/pls_top_routed.png)

Both levels pass sign-off on the layouts that one whole `make signoff` built from a clean
checkout of commit `83b3dbf`: `pls_part` with SIGNOFF PASS in run `part-route-3` and
`pls_top` with SIGNOFF PASS in run `top-route-3`. Flat timing across both levels, the clock
balance between them, the four-state run, the scan shift simulations and the project's other
checks pass on the same layouts, and both levels pass the release bars (`signoff run
--release`): this is release 1.0.

## Targets and results

Every figure comes from the whole run of `make signoff` at commit `83b3dbf` (runs
`part-route-3` and `top-route-3`, record *Whole sign-off run from a clean checkout, and
release 1.0*): the sign-off reports of both levels, flat timing (`make flat-timing`),
`make hold-buffers` and the testbench runs of the sign-off command. Paths through the SRAM macros, their power and
the IR drop rest on the macros' abstract, typical-only views, so those figures are
estimates.

| target | limit | `pls_part` | `pls_top` | status |
|---|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 28 ps uncertainty, 5% OCV | +49.3 ps | +62.4 ps | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.8 ps | +12.3 ps | met |
| flat timing across both levels | setup and hold, `func`, `shift` and `capture`, SS and FF, at least +20 ps and +5 ps | | setup +38.45 ps, hold +11.82 ps | met |
| clock balance across the levels | each partition's mean within 30 ps of the top's, SS and FF | | +9.1 ps worst (`u_part0` at SS) | met |
| clock slew at the registers | 60 ps at TT | 31.9 ps | 27.0 ps | met |
| AXI4-Lite clock | 530 MHz, divided from the core clock | | in the slack above | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop | 12 chains, every flop | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived budgets | as limited | met |
| partition utilization | 54% at the floorplan | 53.4% | | met |
| channels between partitions | at most 12 um | | 2.16 um | met |
| layers | partition M1-M6, top to M7, M8-M9 power | M6 | M7, grid to M9 | met |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 1.16% | met |
| SLVT share | at most 28% of cells | 2.9% of 11,808 routed cells | 8.4% of 37,888 routed cells | met |
| hold buffers at the top | fewer than 3,000, each traced | | 2,531, in 24 classes | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 27,910 synthesized, 37,888 placed | met |
| read and write throughput | 1 quad a cycle | | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.9%, 99.5% | met |

## Closed and open

Closed: the specification with its interface, protocol models and review table; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze", which lists the one change made since,
in the divider's clock select); the testbenches with coverage and mutants; synthesis,
floorplans, power grids, placement, scan, clock trees, routing and GDS of both levels; the
whole sign-off of both levels from one `make signoff` on a clean checkout (run record
*Whole sign-off run from a clean checkout, and release 1.0*); flat timing with the clock
balance between the levels; the trace of every hold buffer at the top (run record *Hold
buffers, clock balance and margins*); the hand-off views of both levels, the top's LEF and
Liberty among them; the shader-port pin order for the core team, held to the built one by
sign-off. `signoff/pending` is empty.

Open, or left as it is:

- 243 chains of hold buffers at the top (308 buffers) that the extracted wires show
  unneeded stay in the layout, since no pass takes hold buffers out of a routed design.
- The DRC deck runs on sampled windows, and markers of the rules that stock blocks break too
  are not judged. The staging macros and SRAMs are black boxes in DRC and LVS, with
  typical-only timing views, so their timing, power and the IR drop are estimates.
- The two scan shift benches (partition and top) share most of their lines.

## Release 1.0

Release 1.0 is the layouts of both levels built from commit `83b3dbf` by one whole
`make signoff` from a clean checkout, which ended with SIGNOFF PASS at both levels in
21 min 37 s, and passed the release bars of both levels (`make release`, SIGNOFF PASS,
15 min 15 s) at commit `b2436b3`, which differs from `83b3dbf` in documents, run records,
`runs/signoff.csv` and the usage text of the cell-count script alone. The record is
*Whole sign-off run from a clean checkout, and release 1.0* in `runs/`. The commits after
it change documents, run records and two project scripts (the partition views' make rule
and the order in which flat timing reads its files), which leave the layouts and the
figures above as they are.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on both levels (lock, design, bench, mutants and coverage), the converter,
partition and tile-engine unit tests and the four-state run, synthesis of both levels, the
partition through placement (with its constraint and supply checks and its equivalence to
the RTL) and on to its routed views and scan shift simulation, early sign-off of both levels,
the floorplan checks and the check of the shader-port pin order, with its fault case.

`make signoff` rebuilds both levels from a clean `build/` to GDS, runs the project's own
checks (four-state run, scan shift simulations, flat timing with its clock balance table,
the hold-buffer classes, the pin order, and the fault case of each), the whole sign-off of
each level with `--record`, and collects the hand-off views in `build/handoff`: GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and the constraints of each mode for both levels,
and the shader-port pin order. `make release` then runs the release bars of both levels.
`make model` runs the protocol models, outside CI, with `rumur`. `DEVELOPERS.md` gives the
build folder, the commands and their times.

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
