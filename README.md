# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and thirteen stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top of release 1.1 after routing, run eco-1](doc/images/pls_top_eco1_routed.png)

Release 1.1 is the current release. It is release 1.0 with ECO 1, which widens the row pitch
of tile jobs in TILE_PITCH to bits 19:4 (rows of up to 1,048,560 bytes) and reads ID
0x504C5302. ECO 1 was made on the routed 1.0 top as one scripted stage, and the released RTL
and scripts still rebuild release 1.0 exactly. One whole `make signoff` from a clean checkout
of commit `e2d1c7c` built both 1.0 levels and the 1.1 top on them: `pls_part` (run
`part-route-3`), the 1.0 `pls_top` (run `top-route-3`) and the 1.1 `pls_top` (run `eco-1`)
each ended with SIGNOFF PASS, with flat timing, the clock balance, the four-state runs, the
scan shift simulations and the project's other checks passing on both tops.

## Targets and results

The 1.1 figures come from the whole run of `make signoff` at commit `e2d1c7c` (record *ECO 1
on release 1.0*), and the 1.0 figures from the whole run at commit `83b3dbf` (record *Whole
sign-off run from a clean checkout, and release 1.0*); the run at `e2d1c7c` rebuilt the 1.0
layouts byte for byte and repeated its figures. The partition is the same in both releases.
Sources are the sign-off reports, flat timing (`make flat-timing`, `make eco1-flat-timing`),
the hold-buffer trace and the testbench runs of the sign-off command. Paths through the SRAM
macros, their power and the IR drop rest on the macros' abstract, typical-only views, so
those figures are estimates.

| target | limit | `pls_part` | `pls_top` 1.0 | `pls_top` 1.1 | status |
|---|---|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 28 ps uncertainty, 5% OCV | +49.3 ps | +62.4 ps | +40.1 ps | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.8 ps | +12.3 ps | +12.3 ps | met |
| flat timing across both levels | setup and hold, `func`, `shift` and `capture`, SS and FF, at least +20 ps and +5 ps | | setup +38.45 ps, hold +11.82 ps | setup +33.41 ps, hold +11.82 ps | met |
| clock balance across the levels | each partition's mean within 30 ps of the top's, SS and FF | | +9.1 ps worst (`u_part0` at SS) | +9.1 ps worst (`u_part0` at SS) | met |
| clock slew at the registers | 60 ps at TT | 31.9 ps | 27.0 ps | 27.0 ps | met |
| AXI4-Lite clock `clk_lite` | 530 MHz, divided from the core clock | | flat setup +267.92 ps (SS), hold +18.38 ps (FF) | flat setup +268.00 ps (SS), hold +17.77 ps (FF) | met |
| forwarded clock `axil_clk` | the register interface's budgets at its pin | | flat setup +658.37 ps (SS), hold +19.58 ps (FF) | flat setup +657.20 ps (SS), hold +19.70 ps (FF) | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop | 12 chains, every flop | 12 chains, every flop (chain 10 at 2,218) | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived budgets | as limited | as limited | met |
| partition utilization | 54% at the floorplan | 53.4% | | | met |
| channels between partitions | at most 12 um | | 2.16 um | 2.16 um | met |
| layers | partition M1-M6, top to M7, M8-M9 power | M6 | M7, grid to M9 | M7, grid to M9 | met |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 1.16% | 1.16% | met |
| SLVT share | at most 28% of cells | 2.9% of 11,808 routed cells | 8.4% of 37,888 routed cells | 8.5% of 38,060 routed cells | met |
| hold buffers at the top | fewer than 3,000, each traced | | 2,531, in 24 classes | 2,531, in 24 classes | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 27,910 synthesized, 37,888 placed | 27,935 synthesized, 38,060 placed | met |
| ECO 1 change (frozen table and goals of its sign-off) | no 1.0 cell moved or removed; at most 180 cells added, 300 nets rerouted | | | 172 cells added, 0 moved, 0 removed, 15 resized, 273 nets rerouted | met |
| read and write throughput | 1 quad a cycle | | 1.000 | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | 2.000 | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | 9 | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | 1.000 | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.9%, 99.5% | 99.9%, 99.5% | met |

## Closed and open

Closed: the specification with its interface, protocol models and review tables; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze", which lists the changes made since: the
divider's clock select, and ECO 1); the testbenches with coverage and mutants; synthesis,
floorplans, power grids, placement, scan, clock trees, routing and GDS of both levels; the
whole sign-off of both levels and of the 1.1 top from one `make signoff` on a clean checkout;
flat timing with the clock balance between the levels; the trace of every hold buffer at the
top (run record *Hold buffers, clock balance and margins*); ECO 1 with its review (*BICHIR-PLS
design review*, section "ECO 1"), RTL, model and testbench patches, its netlist change proved
equal to the patched RTL and to its synthesis, its layout stage and its own sign-off
configuration with a frozen table (run record *ECO 1 on release 1.0*); the hand-off views of
both levels and of the 1.1 top, whose LEF and pin order equal 1.0's; the shader-port pin order
for the core team, held to the built one by sign-off. `signoff/pending` is empty.

Open, or left as it is:

- 243 chains of hold buffers at the top (308 buffers) that the extracted wires show
  unneeded stay in the layout, since no pass takes hold buffers out of a routed design.
- The DRC deck runs on sampled windows, and markers of the rules that stock blocks break too
  are not judged. The staging macros and SRAMs are black boxes in DRC and LVS, with
  typical-only timing views, so their timing, power and the IR drop are estimates.
- The two scan shift benches (partition and top) share most of their lines.
- After a register-interface reset in the middle of a tile job, STATUS shows neither busy nor
  done for one `clk_lite` cycle at the job's end. This is 1.0 logic that ECO 1 leaves as it
  is; the interface states it, and run `test=pitch_hold` checks exactly that cycle.
- Two drawn mutants in partition code (92 in `pls_part_issue`, 109 in `pls_part_pack`) survive
  the top's control draw in both releases, 18 of 20 caught against a bar of 14. Neither can be
  told apart at the ports (*BICHIR-PLS verification*, section "Coverage and mutants").
- Test patterns for the scan chains are not part of the project; chain 10 of release 1.1 is
  eight flops longer than in 1.0.
- In both releases the core enters reset five or six cycles after `rst_n` falls, while the
  L2 resets with the pin. A core reset of four to six cycles (four is the general minimum),
  can let the L2 take a read burst that the core forgets (seen in a trial bench run as an
  overflow of the load queue), and the AXI4 valids may be high while the pin is low. The
  interface states this and asks for at least seven cycles; mending it needs an RTL change.

## Releases

| release | layouts | built by | release bars |
|---|---|---|---|
| 1.0 | `part-route-3`, `top-route-3` | one whole `make signoff` from a clean checkout of `83b3dbf`, SIGNOFF PASS at both levels, 21 min 37 s | `make release` at `b2436b3`, SIGNOFF PASS at both levels, 15 min 15 s |
| 1.1 | `part-route-3`, `eco-1` | one whole `make signoff` from a clean checkout of `e2d1c7c`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 37 min 6 s | `make release` at `5106df1`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 27 min 34 s |

Release 1.0 (record *Whole sign-off run from a clean checkout, and release 1.0*) is the
layouts of both levels built from commit `83b3dbf`; the commit `b2436b3` that passed its
release bars differs from it in documents, run records, `runs/signoff.csv` and the usage text
of the cell-count script alone.

Release 1.1 (record *ECO 1 on release 1.0*) is the partition of 1.0 and the top of ECO 1,
built on the 1.0 layouts by the stage `flow/top_eco1.tcl` from the committed patches and
script. It keeps the 1.0 ports, pins, pin order, outline and LEF. Its release bars ran on the
build of the whole run from the checkout at `5106df1`, which adds the run's rows to
`runs/signoff.csv`, so the lock and the recorded figures were compared for all three
configurations, and the 1.0 top passed its bars again. The commits after `5106df1` change
documents, run records and the list of packages that CI installs alone.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on both levels and on the sources of release 1.1 (lock, design, bench,
mutants and coverage), the converter, partition and tile-engine unit tests, the four-state
runs, the mutants of ECO 1's changed lines and the smoke bench of release 1.1, synthesis of
both levels, the partition through placement (with its constraint and supply checks and its
equivalence to the RTL) and on to its routed views and scan shift simulation, early sign-off
of both levels, the floorplan checks and the check of the shader-port pin order, with its
fault case.

`make signoff` rebuilds both levels of release 1.0 from a clean `build/` to GDS, runs the
project's own checks on them (four-state run, scan shift simulations, flat timing with its
clock balance table, the hold-buffer classes, the pin order, and the fault case of each), the
whole sign-off of each level with `--record`, and collects the hand-off views in
`build/handoff`. It then applies ECO 1 to the routed 1.0 top (`make eco1-top`), runs the same
checks and the ECO's function checks on the 1.1 top, its whole sign-off with `--record`, and
its hand-off views (`build/handoff/pls_top_eco1`, with the LEF and pin order checked equal to
1.0's). The views are GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the constraints of
each mode, and the shader-port pin order. `make release` then runs the release bars of the
partition, the 1.0 top and the 1.1 top. `make model` runs the protocol models, outside CI,
with `rumur`. `DEVELOPERS.md` gives the build folder, the commands and their times.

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
