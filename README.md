# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel, serves typed
per-pixel reads, writes and read-modify-writes of whole quads from the shader, converts
between FP32 or int32 and thirteen stored formats, and moves tiles to and from the L2 over
AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader port,
steering and merge, descriptors, the register interface and the tile load/store engine with
four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one pixel of every
2 x 2 quad and holds four `fakeram_256x64`.

![pls_top of release 2.0, the 1.12 GHz grade, run grade-1120](doc/images/pls_top_1120mhz.png)

The engine comes in two grades with the same function, ID (0x504C5304), outline, notch, pins
and shader-port pin order, so that either drops in where the other stands:

- Release 1.5, the 1.06 GHz grade (`clk` 943 ps, `clk_lite` and `axil_clk` 1,886 ps): release
  1.0 with ECO 1 to ECO 5, each made on the routed layout of the release before (run records
  *ECO 1 on release 1.0* to *ECO 5 on release 1.4*; the release history and the figures of
  1.0 to 1.4 are in the record *Releases 1.0 to 1.5*).
- Release 2.0, the 1.12 GHz grade (`clk` 892 ps, `clk_lite` and `axil_clk` 1,784 ps): the
  function of 1.5 built anew at both levels (*BICHIR-PLS specification*, section "1.12 GHz
  grade"; record *1.12 GHz grade of release 1.5*). Its RTL is 1.5's with the reset gates of
  the L2 valids and the register link as kit cells whose last input is the reset pin, a kit
  buffer at every port that a reset gates, and SLVT clock gates; the function is 1.5's (the
  partition proved equal to 1.5's netlist). Two reset launch rules of the reset controller
  change (`rst_n` within 250 ps of
  `clk`, 300 ps at 1.06 GHz; `axil_rst_n` within 600 ps of `axil_clk` at its pin, 915 ps at
  1.06 GHz; *BICHIR-PLS integration notes*, section "The 1.12 GHz grade"), and the
  partition's scan outputs take a budget of their own.

The figures below come from the whole `make signoff` from a clean checkout of commit
`49f7bec` (record *1.12 GHz grade of release 1.5*, section "The whole run from a clean
checkout"), which rebuilt the 1.5 layouts equal to their digests with the same sign-off
figures as the earlier run of 1.5 at `bd6529e`, and the grade's layouts equal to those of its
build at `5582b32`. Paths through the SRAM macros, their power and the IR drop rest on the
macros' abstract, typical-only views, so those figures are estimates.

## Targets and results

| target | limit | `pls_part` 1.5 | `pls_top` 1.5 | `pls_part` 2.0 | `pls_top` 2.0 | status |
|---|---|---|---|---|---|---|
| core clock, setup | 1.5: 0.943 ns, 2.0: 0.892 ns, at SS, 28 ps uncertainty, 5% OCV | +43.6 ps | +23.0 ps (`axil_rst_n` to the register link) | +58.7 ps | +25.0 ps (`axil_rst_n` to `s_axil_awready`; `clk` paths +26.3 ps) | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.4 ps | +9.4 ps | +9.7 ps | +11.9 ps | met |
| flat timing across both levels | setup and hold, `func`, `shift` and `capture`, SS and FF, at least +20 ps and +5 ps | | setup +22.57 ps (`clk` +28.87 ps), hold +9.48 ps | | setup +18.10 ps (`m_axi_wready` to the store queue's staging macro), hold +10.24 ps | 1.5 met; 2.0 setup missed by 1.90 ps (listed) |
| each clock alone, flat, SS setup / FF hold | as above | | `clk_lite` +121.60 / +14.26 ps, `axil_clk` +564.99 / +25.36 ps | | `clk` +18.10 / +11.82, `clk_lite` +258.08 / +18.67, `axil_clk` +25.23 / +20.55 ps | met but `clk` setup of 2.0 |
| `rst_n` to the L2 valids | 1.5: 145 ps inside (launch 300 ps); 2.0: 144 ps (launch 250 ps) | | 119.0 ps, +26.0 ps | | 94.9 ps, +49.1 ps (worst of three) | met |
| `rst_n` to `sh_req_ready` and `sh_rsp_valid` | 1.5: 285 ps; 2.0: 284 ps inside | | 137.8 ps, +147.2 ps | | 158.3 ps, +125.7 ps | met |
| `axil_rst_n` to the register link's readies and valids | 1.5: 93 ps inside (one core period); 2.0: launch within 600 ps of `axil_clk`, timed against it | | 70.4 ps, +22.6 ps | | 220.6 ps worst (with the hold delay of its timed input), +25.2 ps | met |
| clock balance across the levels | each partition's mean within 30 ps of the top's, SS and FF | | -7.7 ps worst | | +15.2 ps worst (`u_part0` at SS) | met |
| clock slew at the registers | 60 ps at TT | 31.9 ps | 33.2 ps | 32.1 ps | 28.5 ps | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop but the spares | 12 chains, every flop but the spares | 2 chains of 1,161 flops | 12 chains (top's 2,212 to 2,213 flops) | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived | as limited | derived again at 892 ps (links 520 ps, scan outputs 630 ps) | as limited | met |
| partition outline, top outline, pins, pin order | 1.5's | 105.408 x 86.400 um | L of 383.616 x 254.880 um | equal to 1.5's | equal to 1.5's, pin order and LEF too | met (frozen tables, own checks) |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 1.15% | 0.68% | 1.19% | met |
| SLVT share | at most 28% of cells | 2.8% of 11,807 | 6.6% of 38,157 | 4.1% of 11,312 | 19.3% of 38,804 | met |
| hold buffers at the top | fewer than 3,000, each traced | | 2,278 in 926 chains | 887 in 418 chains | 2,922 in 1,213 chains | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 27,843 synthesized | 9,962 synthesized, 11,312 routed | 28,169 synthesized, 38,804 routed | met |
| spare cells | every flop within 25 um (partition) or 40 um (top) of a complete group | 180 in 12 groups, 23.65 um | 315 in 21 groups, 37.91 um | 165 in 11 groups, 23.97 um | 315 in 21 groups, 39.12 um | met (spare check) |
| power at TT, standard cells (`power_mw` less `macro_power_mw`) | no target at 2.0 | 3.3625 mW | 16.502 mW | 3.698 mW | 18.99 mW (+15.1% on 1.5, +9.2% on 1.4) | measured |
| read and write throughput | 1 quad a cycle | | 1.000 | | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | 2.000 | | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | 9 | | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | 1.000 | | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.9%, 99.5% | 99.7%, 98.9% | 99.9%, 99.5% | met |

## Closed and open

Closed: the specification with its interface, protocol models and review tables; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze", which lists every change since, the
grade's among them); the testbenches with coverage and mutants; both levels of release 1.5
to GDS with their sign-off, own checks and release bars (record *ECO 5 on release 1.4*);
releases 1.0 to 1.5 rebuilt equal to their digests, on a new machine of the kind that
wrote them; the 1.12 GHz grade's plan with its
review (*BICHIR-PLS design review*, section "1.12 GHz grade"), patches, proof of its
partition's RTL against 1.5's netlist, build of both levels to GDS with the spare groups, SIGNOFF PASS of
`pls_part_1120mhz` and `SIGNOFF PASS` of `pls_top_1120mhz` with frozen tables against 1.5,
and every own check of the grade but the listed miss below: the reset paths against their
bounds, the clock balance, the hold-buffer traces, the scan shift of every chain, the
four-state runs, 35 mutants of the changed lines, the pin order, the spare check, the SLVT
share, the floorplan checks, outline, pins and LEF of both levels against 1.5's, and the
hand-off views; one whole `make signoff` from a clean checkout with both grades, whose grade
layouts are now release 2.0's digests (`runs/release_digests_2.0.txt`), and `make release` on
its build, SIGNOFF PASS with the release bars for all eleven configurations. `signoff/pending`
is empty.

Open, or left as it is:

- Flat setup of the grade misses its +20 ps margin by 1.90 ps: +18.10 ps in `func` at SS on
  `m_axi_wready` to the read enable of the store queue's staging macro (`u_storeq.u_lo`),
  with a hold delay cell for the port's 0 ps minimum delay on the same path. Three attempts
  (record *1.12 GHz grade of release 1.5*): repair to 25 ps (worst +12 to +21 ps, a different
  class each build), a scripted ECO repairing to 30 ps on the routed wires (nothing repaired,
  dropped), repair to 40 ps with the partitions' latency views made finite (+18.10 ps).
  `make grade-flat-timing-miss` holds the miss as listed. The sign-off's own slack of the top
  passes.
- The grade asks more of the GPU's reset controller than 1.5: `rst_n` within 250 ps of `clk`
  (300 ps) and `axil_rst_n` within 600 ps of `axil_clk` at its pin (915 ps), with a hold check
  on `axil_rst_n` (review rows E104, E105). A controller built for 1.5 does not meet them.
- The grade's SLVT share at the top is 19.3% of 38,804 against 1.5's 6.6%, from setup repair to
  40 ps; its power is measured, with no target and no power recovery (review row E118).
- The partition's own mutant draw on the grade's sources leaves mutants 18 and 30 alive
  (constants of `pls_pack_channel` in the packing of RGB10A2 and R11G11B10F), 28 of 30 caught
  against its bar. They are the two constants that survive the 1.0 partition's draw: their
  changed bits are never stored and reach only the SRAM's write-data pins in read cycles, so
  no port test can catch them (*BICHIR-PLS verification*, section "Coverage and mutants").
- The grade's top RTL is not proved equal to 1.5's: eqcheck ends undecided either way round
  (no relation found between the registers of the two netlists). Its equality rests on the
  patch, the bench, four-state runs and 35 mutants of the changed lines; the sign-off's
  equivalence compares the grade's netlist with the grade's RTL (review row E115).
- The IR drop of both grades takes the macros' currents from the locked limits (review row
  E113).

- `test=reset_entry` is a listed miss of releases 1.0 and 1.1, and `test=reset_ports` of
  releases 1.0, 1.1 and 1.2 (*BICHIR-PLS verification*, sections "ECO 2 (release 1.2)" and
  "Reset of each port"). On 1.0 and 1.1 the first failure of `test=reset_entry` is a STATUS
  read with neither busy nor done at edge 3592, and from cycle 7023 the L2 valids are high
  with `rst_n` low. On 1.0 to 1.2 the first failure of `test=reset_ports` is `sh_req_ready`
  high at the first edge after `rst_n` falls (cycle 360); the register link's valids are high
  with `axil_rst_n` low, and on 1.2 a register reset during a failing job leaves done without
  error. `make reset-entry-1.0`, `reset-entry-1.1` and `reset-ports-1.0` to `reset-ports-1.2`
  keep the failures reproducible; 1.3 passes both runs.
- The register file and the core are unchanged behind the gated ports, because the raw reset
  pins may reach no register but their synchronizers. A write whose readies were raised just
  before `axil_rst_n` falls can still be taken inside without a handshake at the port, and a
  TILE_CTRL start among them runs its job; a request presented when `rst_n` falls can be taken
  inside and then dropped by the core's reset (review rows E49 and E59; the interface says so
  and tells drivers to poll STATUS.busy after a register reset).
- A core reset while the register interface is in reset, before it has taken a running job's
  end, loses the job's outcome: STATUS reads 0 afterwards (review row E55).
- In scan test the register link's readies and valids are held low (release 1.3), because the
  path from `axil_rst_n` to them cannot meet both the 93 ps of its functional bound and the
  tester's hold (review row E60).
- Not simulated: metastability of the reset synchronizers (pulses of 2 and 3 cycles stand for
  lost edges, review row E19).
- Release 1.5 takes out the hold chains that the trace finds unneeded at the 12 ps margin
  (181 buffers in the partition, 253 at the top); chains that branch, feed another cell
  between their buffers or drive a port stay, and no chain was shortened in part.
- ECO 5's savings rest on one workload at each level, without cell delays; the slower edges
  of the delay cells on their loads' internal power and a second, mixed-traffic window were
  not measured (review row E92). No slew report of the macro pins was added (E89); drivers of
  macro pins stay buffers. The top's clock leaves clock its registers about 15 ps later at SS
  on the mean, which the balance takes (-7.7 ps worst), and the mean shift is not capped
  (E84). The top's margin on its power goal is small: 16.502 mW against 16.524.
- The partition's latency files (`pls_part_*.latency`) read `-inf` in releases 1.4 and 1.5 (the grade's are finite),
  because the spare flops' clock pins are tied low; the top's tree of 1.0 was balanced on the
  1.0 view, and flat timing measures the balance, so nothing reads them now (review row E88).
- The DRC deck runs on sampled windows, and markers of the rules that stock blocks break too
  are not judged. The staging macros and SRAMs are black boxes in DRC and LVS, with
  typical-only timing views, so their timing, power and the IR drop are estimates.
- The two scan shift benches (partition and top) share most of their lines.
- Two drawn mutants in partition code (92 in `pls_part_issue`, 109 in `pls_part_pack`,
  numbered 110 in the draw of 1.3) survive the top's control draw in every release, 18 of 20
  caught against a bar of 14. Neither can be told apart at the ports (*BICHIR-PLS
  verification*, section "Coverage and mutants").
- Test patterns for the scan chains are not part of the project; chain 10 of releases 1.1 to
  1.3 is eight flops longer than in 1.0.
- `make signoff-releases` (the whole sign-off of the 1.0 to 1.3 tops) was not run for
  releases 1.3 to 1.5; `make release` ran their release bars on the build of the whole run.
- No metal-only change has been made on 1.4, so reaching a spare in the router's incremental
  mode with M2 to M4 alone is planned, not tried. The cost of a spare at the full reach (17 to
  32 ps in the partition and 27 to 52 ps at the top for one wire to an x1 spare, at SS) is an
  estimate from the kit's wire values and Liberty slopes, and exceeds the 20 ps of setup
  margin, so such a fix takes a stronger spare or a nearer group (review row E61).
- The spare flops hold an unknown value in every simulation and drive nothing: no run
  observes them. They are outside the scan chains, so a fix that uses one leaves it
  unscanned unless the fix also stitches it.
- One group of the top (`g08`) serves a single flop at the east end of the band, which no
  other group reaches within 40 um.
- Sign-off counts a cell as added only where a signal pin is connected, so its figures leave
  out the open tie-high cell of each group (168 of 180 and 294 of 315); the spare check counts
  all of them.
- Left as they are from the review of ECO 4 (*BICHIR-PLS design review*, section "ECO 4"):
  the pin channels' keep-outs end at their macros' ends, where two groups stand (E70); the
  store queue's flops between the staging macros are in reach of their group only through a
  0.96 um gap, since the reach is measured in a straight Manhattan line (E72); a top net with
  loads in several partitions can be split only where it branches (E74); and the kit has no
  antenna rule, so fix wires into spare inputs are not checked for charge (E77). Two groups
  in the partition and four at the top reach no flop that another misses, and are kept as
  reserve (E66).

## Releases

| release | grade | layouts | built by | release bars |
|---|---|---|---|---|
| 1.0 to 1.4 | 1.06 GHz | | record *Releases 1.0 to 1.5* | |
| 1.5 | 1.06 GHz | `part-eco-5`, `eco-5` | one whole `make signoff` from a clean checkout of `bd6529e`, 90 min 52 s | `make release` at `6339556`, all nine configurations, 91 min 26 s |
| 2.0 | 1.12 GHz | `part-grade-1120`, `grade-1120` | one whole `make signoff` from a clean checkout of `49f7bec`, 145 min 23 s, with every release before | `make release` on that build, all eleven configurations SIGNOFF PASS with their release bars, 138 min 55 s |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the source checks of the
sign-off command on the current sources of both levels, the partition and the 1.3 top, whose
sources release 1.4 keeps (lock, design, bench, mutants and coverage), the converter,
partition and tile-engine unit tests, all 15 bench runs of 1.3, its four-state runs and the
mutants of ECO 3's changed lines, the smoke bench of releases 1.1 to 1.3, the listed misses of
`test=reset_entry` on 1.0 and 1.1 and of `test=reset_ports` on 1.0 to 1.2, synthesis of both
levels, the partition through placement (with its constraint and supply checks and its
equivalence to the RTL) and on to its routed views, its spare stage of ECO 4 with the spare
check and its fault cases, and its scan shift simulation, early sign-off of both levels, the
floorplan checks and the check of the shader-port pin order, with its fault case. The source
checks of releases 1.0, 1.1 and 1.2, their four-state runs and the mutants of ECO 1's and
ECO 2's changed lines run in `make signoff`, as do the top's spare stage and check. CI also
traces the hold buffers of the 1.4 partition, with the trace's fault cases. The power stage of
ECO 5 and its checks run in `make signoff` alone: the partition's stage reads the 1.4 top's
slack at each partition pin, and CI does not build the top. A third lane of CI runs the 1.12
GHz grade's partition through global placement with its constraint and supply checks and its
equivalence to the grade's RTL, and the early sign-off of both grade levels, the top's with
the views of the grade's routed partition; the grade's top build, its function and layout
checks and its whole sign-off run in `make signoff`.

`make signoff` rebuilds both levels of release 1.0 from a clean `build/` to GDS, applies ECO 1
to the routed 1.0 top, ECO 2 to the routed 1.1 top, ECO 3 to the routed 1.2 top, ECO 4 to
the routed 1.0 partition and 1.3 top and ECO 5 to both 1.4 levels, and checks the 1.0 to 1.5
databases against the digests of their releases (`runs/release_digests.txt`). It then runs the source checks of releases
1.0 to 1.2, the project's own checks on every release (four-state runs, scan shift
simulations, flat timing with its clock balance table, the hold-buffer classes, the pin
order, the mutants of the changed lines, the smoke benches, the listed misses, the spare check
of both 1.4 levels, `make eco5-checks` on 1.5, and the fault case of each), the whole
sign-off of both 1.5 levels, both 1.4 levels and the 1.0 partition, which the release bars of the 1.0 to 1.3 tops take as their level, with
`--record`, and collects the hand-off views in `build/handoff` (both levels of 1.0,
`pls_top_eco1` to `pls_top_eco3` for the 1.1, 1.2 and 1.3 tops, and `pls_part_eco4` and
`pls_top_eco4` for release 1.4 with their spare lists, each LEF and pin order checked equal
to 1.0's; those of 1.5 go to `build/eco5_work/checks/handoff`). The views are GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the
constraints of each mode, and the shader-port pin order. `make eco3-reset-paths` tables the
paths from both reset pins to the ports that they gate, and `make eco4-spare-leakage` gives
the spares' share of each 1.4 level's leakage. After the sign-off runs, `make
eco5-power-levers` splits each 1.5 level's saving by kind of change and `make eco5-margins`
gives each level's slack and the endpoints near the margins before and after. `make signoff-releases` runs the whole
sign-off of the 1.0 to 1.3 tops on that build, and `make release` the release bars of all
eleven configurations, both levels of the 1.12 GHz grade among them. After the releases,
`make signoff` builds the grade (`make grade`), checks both grade levels against the 2.0
digests (`make release-digests-2.0`, `runs/release_digests_2.0.txt`), proves its partition against 1.5
(`make grade-equal-1.5`), runs `make grade-function-checks` and `make grade-checks` (the
latter holds the listed miss of flat setup with `make grade-flat-timing-miss`) and the whole
sign-off of `pls_part_1120mhz` and `pls_top_1120mhz` with `--record`; the grade's hand-off
views go to `build/grade_work/handoff`. `make model` runs the protocol models, outside CI, with `rumur`.
`DEVELOPERS.md` gives the build folder, the commands and their times.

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
