# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and eleven stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top after placement](doc/images/pls_top_placed.png)

The design is not signed off. It is placed at both levels on designed floorplans; clock
trees, routing and the sign-off runs are the open work listed below.

## Targets and results

Figures are from commit `8894e17` (run `place-1` of *Runs*, and the testbench runs of that
commit), unless the row says otherwise. Timing at placement uses ideal clocks, so it is an
estimate, and so is every figure that rests on the SRAMs' abstract views.

| target | limit | `pls_part` | `pls_top` | status |
|---|---|---|---|---|
| core clock | 0.943 ns at SS, 28 ps setup uncertainty, 5% OCV | WNS +49.9 ps placed | WNS +72.2 ps placed | open: not routed |
| hold | 8 ps, SS and FF | -5.0 ps placed, before repair | -4.9 ps placed, before repair | open: no clock tree |
| AXI4-Lite clock | 530 MHz, divided at the top | | in the placed timing above | open: not routed |
| scan shift | 100 MHz | every flop a scan flop | every flop a scan flop | open: chains not stitched |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | | early sign-off passes | open: not routed |
| partition utilization | 54% at the floorplan | 53.41% | | met |
| channels between partitions | at most 12 um | | 2.16 um | met |
| layers | partition M1-M6, top M7, M8-M9 power | M2-M6 used | M2-M7 signals, grid to M9 | met at placement |
| static IR drop | 1% partition, 2% top | 0.58% estimated | 1.61% estimated | open: estimate from placement |
| SLVT share | at most 28% | 4.7% | 4.2% | met at placement |
| cells | estimate 22,000 and 18,000 | 10,058 (`CONV_CH` 4) | 27,810 own | see *Synthesis cell counts* |
| read and write throughput | 1 quad a cycle | 1.000 | | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | 2.000 | | met (testbench) |
| read latency | at most 11 cycles | 9 | | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | 1.000 | | met (testbench) |

## Closed and open

Closed at this commit: the specification and interface pages, the protocol models, the
reference model, the full RTL of both levels, the testbenches (all runs pass, mutants pass
at the top), synthesis, floorplans, power grids and placement of both levels, early sign-off
of both levels and the floorplan checks.

Open: scan stitching, clock trees, routing, GDS and the whole sign-off runs of both levels,
flat timing across the hierarchy, coverage and the RTL freeze. Each miss that sign-off
reports stands in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on both levels (lock, design, bench, and mutants at the top), the converter,
partition and tile-engine unit tests, synthesis of both levels, the partition through
placement with its constraint and supply checks, equivalence of the placed partition with
the RTL, early sign-off of both levels and the floorplan checks. It takes about 15 minutes
on 15 cores.

`make signoff` rebuilds every level from a clean checkout and runs the whole sign-off of
each. `make model` runs the protocol models (outside CI, with `rumur`).

The project needs the tools named in `tools/README.rst` (synthesis, place and route,
four-state simulation and equivalence), Verilator, OpenROAD and KLayout, the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME`, and the sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off.

## Documents

The documents in `doc/` are reStructuredText: the specification (*BICHIR-PLS
specification*) with its interface, partition, top, tile engine, format converter, floorplan
and budget pages, the protocol models, the verification plan, the design review and the
integration notes. Run records are in `runs/`.
