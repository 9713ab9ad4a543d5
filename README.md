# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel, serves typed
per-pixel reads, writes and read-modify-writes of whole quads from the shader, converts
between FP32 or int32 and thirteen stored formats, and moves tiles to and from the L2 over
AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader port,
steering and merge, descriptors, the register interface and the tile load/store engine with
four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one pixel of every
2 x 2 quad and holds four `fakeram_256x64`.

![pls_top of release 2.2, run grade-eco-7](doc/images/pls_top_1120mhz_eco7.png)

The engine comes in two grades with the same function, outline, pins and shader-port pin
order. The current release of each is a top with ECO 7 (the register file reset from the first
`axil_clk` edge after power-up, so that no tile job starts from its power-up state), made as an
ECO on the released ECO 6 top beside its grade's unchanged partition:

| grade | clocks (`clk`; `clk_lite`, `axil_clk`) | partition | top | earlier releases |
|---|---|---|---|---|
| 1.06 GHz | 943 ps; 1,886 ps | 1.5 (`part-eco-5`) | 1.7 (`eco-7`) | 1.0 to 1.5 (record *Releases 1.0 to 1.5*), 1.6 (record *ECO 6 on releases 1.5 and 2.0*) |
| 1.12 GHz | 892 ps; 1,784 ps | 2.0 (`part-grade-1120`) | 2.2 (`grade-eco-7`) | 2.0 (record *1.12 GHz grade of release 1.5*), 2.1 (record *ECO 6 on releases 1.5 and 2.0*) |

The grade changes two reset launch rules of the GPU's reset controller (*BICHIR-PLS
integration notes*, section "The 1.12 GHz grade (release 2.0)"). Every figure below comes
from the whole `make signoff` from a clean checkout of `a6eb68e`, which rebuilt every release
equal to its digests and wrote `runs/signoff.csv` unchanged (record *ECO 7 on releases 1.6 and
2.1*, section "The whole run from a clean checkout"); the same figures were first made on the
development builds (1.7 at `d8a71b8`, 2.2 at `1e69408`).
Paths through the SRAM macros, their power and the IR drop rest on the macros' abstract,
typical-only views, so those figures are estimates.

## Targets and results

| target | limit | `pls_part` 1.5 | `pls_top` 1.7 | `pls_part` 2.0 | `pls_top` 2.2 | status |
|---|---|---|---|---|---|---|
| core clock, setup | 943 or 892 ps at SS, 28 ps uncertainty, 5% OCV | +43.6 ps | +23.0 ps | +58.7 ps | +25.0 ps | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.4 ps | +8.5 ps | +9.7 ps | +11.9 ps | met |
| flat timing across both levels | every mode, SS and FF, at least +20 ps setup and +5 ps hold, each clock alone | | setup +22.57 ps, hold +9.48 ps | | setup +18.10 ps (`m_axi_wready` to the store queue's staging macro), hold +10.24 ps | 1.7 met; 2.2 setup missed by 1.90 ps, listed, not worse than 2.0 |
| reset paths against their bounds | the specification's bounds of each grade | | 30 paths, least slack 10.8 ps | | 30 paths, least slack 10.2 ps | met |
| clock balance across the levels | within 30 ps, SS and FF | | 7.7 ps worst | | 15.2 ps worst | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains | 12 chains, 11,573 bits | 2 chains | 12 chains, 11,491 bits | met (shift of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived | as limited | derived at 892 ps | as limited | met |
| outline, notch, pins, pin order, LEF | frozen at RTL freeze | 105.408 x 86.400 um | L of 383.616 x 254.880 um, LEF equal to 1.6's | as 1.5 | as 2.1, LEF equal | met |
| ECO 7 change | no released cell moved or removed; at most 12 cells added, 4 resized, 60 nets routed again | | 6 added, 0 resized, 12 nets | | 3 added, 0 resized, 8 nets | met (frozen, goals) |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 1.15% | 0.68% | 1.19% | met |
| SLVT share | at most 28% of cells | 2.8% | 6.6% | 4.1% | 19.3% | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 27,885 synthesized | 9,962 synthesized | 27,995 synthesized | met |
| spare groups | every flop within 25 or 40 um of a complete group | 12 groups, 23.65 um | as 1.6 (20 complete of 21), not checked again | 11 groups, 23.97 um | as 2.1 (20 complete of 21, one flop at 41.5 um), not checked again | met at release 1.4 and 2.0; after a change no target |
| throughput and latency | 1 quad a cycle, RMW every 2, read within 11 cycles, tile 1 pixel a cycle | | 1.000, 2.000, 9, 1.000 | | 1.000, 2.000, 9, 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.8%, 99.3% | 99.7%, 98.9% | 99.8%, 99.3% | met |

## Closed and open

- Closed through release 1.5: record *Releases 1.0 to 1.5*, section "Closed and open at
  release 1.5".
- Closed for the 1.12 GHz grade (release 2.0): record *1.12 GHz grade of release 1.5*.
- Closed for ECO 6: plan (*BICHIR-PLS specification*, section "ECO 6: metal-only change"),
  review (*BICHIR-PLS design review*, section "ECO 6"), patches, both ECO tops with their own
  checks, SIGNOFF PASS of `pls_top_eco6` (1.6) and `pls_top_1120mhz_eco6` (2.1) with
  `--record` on the development build, and the digests of 1.6 and 2.1 (record *ECO 6 on
  releases 1.5 and 2.0*).
- Closed for ECO 7: plan (*BICHIR-PLS specification*, section "ECO 7: register file reset at
  power-up"), patches, `test=power_up` (fails on 1.6 and 2.1, passes on 1.7 and 2.2 in both
  simulators), both ECO tops with their own checks, SIGNOFF PASS of `pls_top_eco7` (1.7) and
  `pls_top_1120mhz_eco7` (2.2) with `--record` on the development build, and the digests of 1.7
  and 2.2 (record *ECO 7 on releases 1.6 and 2.1*). At 1.7 a second synchronizer of
  `axil_rst_n` on `clk` resets the register file; at 2.2, where the pin is launched on
  `axil_clk` and timed, the pin itself does.
- Closed for ECO 6 and ECO 7: one whole `make signoff` from a clean checkout of `a6eb68e`
  (4 h 30 min, exit 0, SIGNOFF PASS of all eleven levels that it signs off, every digest
  equal), and on its build the release bars of 1.7 and 2.2 (SIGNOFF PASS, `record` 30 of
  30 items), run by hand.
- Open, ECO 6 and ECO 7: `make release` over every configuration has not run with ECO 6 or
  ECO 7, so the release bars of 1.6 and 2.1 have not run on a recorded build.
- Open, ECO 7: two mutants of the changed lines survive every bench run and are listed (one
  synchronizer stage, the pin unsynchronized), since they change only whether a write in
  progress at a register reset is taken, which the interface leaves open; the power-up test covers one start state; 1.7 and 2.2 keep
  the ID of 1.6 and 2.1. Releases before 1.7 and 2.2 keep the fault, and the integration
  notes give the software rule for them.
- Open and left as they are: record *Releases 1.0 to 1.5*, sections "Closed and open at release
  1.5" and "Open at release 2.0 and after" (among them the grade's flat setup miss of 1.90 ps,
  its reset launch rules, the top RTL's proof against 1.5 and the listed misses of earlier
  releases). `signoff/pending` is empty.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. In three lanes it runs the source checks
of the sign-off command on the current sources (the partition and the 1.3 top) and the lock,
design and bench checks of the 1.7 sources, the unit tests, the 1.3 bench with its four-state
runs and mutants, the smoke benches and listed misses of earlier releases, synthesis, the
partition through placement with its checks and equivalence, on to its routed views and spare
stage, early sign-off, the floorplan and pin-order checks, and the 1.12 GHz grade's partition
through placement with early sign-off of both grade levels.

`make signoff` rebuilds every release from a clean `build/` (1.0, ECO 1 to ECO 5, the 1.12 GHz
grade, ECO 6 and ECO 7 on both grades), checks each database against its release's digests
(`runs/release_digests*.txt`), runs the source checks, benches, four-state runs and mutants of
every patched release, the project's own checks of every release with their fault cases, the
whole sign-off of every level that a release brought with `--record`, and writes the hand-off
views (GDS, LEF, Liberty, netlists, SPEF, SDC, pin order and spare lists). `make release` runs
the release bars of every configuration. `DEVELOPERS.md` gives every command and its time.

The project needs the tools named in `tools/README.rst` (synthesis, place and route,
four-state simulation and equivalence), Verilator, OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the sign-off command `signoff`, whose verdict SIGNOFF
PASS is the only sign-off.

## Documents

The documents in `doc/` are reStructuredText: the specification with its interface, partition,
top, tile engine, format converter, floorplan and budget pages, the shader port page for the
core team, the protocol models, the verification plan, the design review and the integration
notes. Run records and the run table are in `runs/`.
