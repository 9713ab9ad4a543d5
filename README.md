# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and thirteen stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top after routing](doc/images/pls_top_routed.png)

Both levels pass sign-off: `pls_part` with SIGNOFF PASS in run `part-route-2`, made again
unchanged at commit `721298c`, and `pls_top` with SIGNOFF PASS in run `top-route-2` (commit
`03bc720`, whose sources and layout are those of `721298c`). Flat timing across both levels
passes in every mode at SS and FF. The clean-checkout rebuild of `make signoff` has not been
run as one whole run yet, so the release is still open.

## Targets and results

Figures come from commit `03bc720`: the sign-off runs `part-route-2` of `pls_part` and
`top-route-2` of `pls_top` (see *Runs*), flat timing (`make flat-timing`) and the testbench
runs of that commit. Paths through the SRAM macros rest on their abstract, typical-only
timing views, so every timing figure here is an estimate in that respect.

| target | limit | `pls_part` | `pls_top` | status |
|---|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 28 ps uncertainty, 5% OCV | +35.7 ps | +49.3 ps | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +13.1 ps | +14.0 ps | met |
| flat timing across both levels | setup and hold, func, shift and capture, SS and FF | | setup +29.5 ps, hold +1.4 ps | met |
| AXI4-Lite clock | 530 MHz, divided from the core clock | | in the slack above | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop | 12 chains, every flop | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived budgets | as limited | met |
| partition utilization | 54% at the floorplan | 53.4% | | met |
| channels between partitions | at most 12 um | | 2.16 um | met |
| layers | partition M1-M6, top to M7, M8-M9 power | M6 | M7, grid to M9 | met |
| static IR drop | 1% partition, 2% top | 0.59% | 1.16% | met |
| SLVT share | at most 28% of cells | 3.1% of 12,267 routed cells | 3.4% of 46,798 routed cells | met |
| cells | estimate 22,000 and 18,000 | 10,058 (`CONV_CH` 4) | 27,810 own | far from estimate, see *Synthesis cell counts* |
| read and write throughput | 1 quad a cycle | | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.9%, 99.3% | met |

## Closed and open

Closed: the specification with its interface, protocol models and review table; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze"); the testbenches with coverage and
mutants; synthesis, floorplans, power grids, placement, scan, clock trees, routing and GDS of
both levels; the whole sign-off runs of both levels; flat timing, the four-state run and the
scan shift simulations.

Open: one whole run of `make signoff` from a clean checkout, and the release bars
(`signoff run --release`), neither of which has been made. Thin margins remain: flat hold at
FF is +1.4 ps at the shader outputs, and the top's clock slew is 59.0 ps against its limit of
60 ps at TT. The top carries about 11,500 hold buffers of its 46,790 cells, which have not
been traced to their paths. `signoff/pending` is empty.

Cell counts stay far from the plan's estimates at both levels (the partition under half its
22,000, the top half again over its 18,000), with `CONV_CH` at 4, the value nearest the
estimate. Nothing was cut or added to move them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on both levels (lock, design, bench, mutants and coverage), the converter,
partition and tile-engine unit tests and the four-state run, synthesis of both levels, the
partition through placement (with its constraint and supply checks and its equivalence to
the RTL) and on to its routed views and scan shift simulation, early sign-off of both levels
and the floorplan checks.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the project's own
checks (four-state run, scan shift simulations, flat timing), the whole sign-off of each
level and collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and the
shader-port pin order) in `build/handoff`. `make model` runs the protocol models, outside
CI, with `rumur`.

The project needs the tools named in `tools/README.rst` (synthesis, place and route,
four-state simulation and equivalence), Verilator, OpenROAD and KLayout, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME`, and the sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off.

## Documents

The documents in `doc/` are reStructuredText: the specification (*BICHIR-PLS
specification*) with its interface, partition, top, tile engine, format converter, floorplan
and budget pages, the protocol models, the verification plan, the design review and the
integration notes. Run records and the run table are in `runs/`.
