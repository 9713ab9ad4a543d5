# BICHIR-PLS

BICHIR-PLS is the pixel local storage and format engine of one shader core of a tile-based
GPU, in ASAP7 at 1.06 GHz. It holds two 32 x 32-pixel tile buffers of 128 bits a pixel,
serves typed per-pixel reads, writes and read-modify-writes of whole quads from the shader,
converts between FP32 or int32 and thirteen stored formats, and moves tiles to and from the
L2 over AXI4 while shading continues in the other buffer. The top `pls_top` holds the shader
port, steering and merge, descriptors, the register interface and the tile load/store
engine with four `fakeregfile_128x64`. The partition `pls_part`, placed four times, owns one
pixel of every 2 x 2 quad and holds four `fakeram_256x64`.

![pls_top of release 1.5, run eco-5, with the cells that ECO 5 changed marked](doc/images/pls_top_eco5_power.png)

Release 1.5 is the current release. It is release 1.4 with ECO 5, which recovers power at
both levels on their routed layouts: traced hold chains that no mode or corner needs come out,
and cells go to smaller drives, to the kit's delay cells or to slower thresholds in their own
sites, and at the top the clock leaves one or more sizes down, wherever every path keeps its
margins. The standard cells' power at TT falls 6.8% in the partition (3.607 to 3.3625 mW) and
5.1% at the top (17.394 to 16.502 mW), and the engine's from 159.221 to 157.349 mW. The
function, ports, pins, pin order, outline, spare groups, ID, clocks and modes are those of
1.4, no cell was added or moved, and every target of 1.4 is met. Release 1.4 was release 1.3
with ECO 4, which adds groups of spare cells to both levels for a later fix in metal only: 12 groups of 15 cells in each partition
and 21 at the top, tied off and unused, every flop within 25 um (partition) or 40 um (top) of
a complete group. Release 1.3 was release 1.2 with ECO 3, which brings the shader port
and the register link under the reset rule that ECO 2 gave the L2 link: `sh_req_ready` and
`sh_rsp_valid` are low from the cycle in which `rst_n` falls until the core has left reset,
and the register link's readies and valids from the cycle in which `axil_rst_n` falls until
the register interface has left reset. STATUS.error reads with done after a failing job
whatever register reset came during it, and ID reads 0x504C5304. Release 1.2 was release 1.1
with ECO 2 (the L2 link's reset entry and STATUS busy and done after a register reset), and
release 1.1 was release 1.0 with ECO 1 (TILE_PITCH bits 19:4). Each ECO was made on the
routed layout of the release before as one scripted stage, and the released RTL and scripts
still rebuild releases 1.0 to 1.4 byte for byte. One whole `make signoff` from a clean
checkout of commit `bd6529e` built the 1.0 levels, the 1.1, 1.2 and 1.3 tops and both 1.4 and
1.5 levels, found the 1.0 to 1.4 databases equal to their releases', ran every check of the
project on every release, and ended with SIGNOFF PASS for both 1.5 levels (runs `part-eco-5`
and `eco-5`), both 1.4 levels and the 1.0 partition, in 90 min 52 s, with every earlier figure
in `runs/signoff.csv` repeated.

| release | reset entry of the L2 link | shader port after `rst_n` falls | register link after `axil_rst_n` falls | STATUS after a register reset during a job |
|---|---|---|---|---|
| 1.0, 1.1 | the valids may stay high until the core enters reset, 5 or 6 cycles after `rst_n` falls; hold `rst_n` low at least 7 cycles while the L2 port may be busy | `sh_req_ready` and `sh_rsp_valid` may stay high until the core enters reset; a shader core that resets with `rst_n` must leave reset no earlier than the core | `s_axil_rvalid` and `s_axil_bvalid` may stay high until the register interface enters reset | one read at the job's end returns neither busy nor done, and every read does if the job ends while the register interface is in reset; an error response before or during the register reset is lost |
| 1.2 | the valids are low from the cycle of the fall until the core has left reset; the general minimum of 4 cycles is safe | as 1.0 | as 1.0 | busy until the job's end, done from then on; an error response before or during the register reset is lost |
| 1.3 to 1.5 | as 1.2 | both low from the cycle of the fall until the core has left reset | readies and valids low from the cycle of the fall until the register interface has left reset; held low in scan test | busy until the job's end, then done, with error if the job had an error response |

## Targets and results

The figures of release 1.5 come from the whole run of `make signoff` at commit `bd6529e`
(record *ECO 5 on release 1.4*), those of 1.4 from the whole run at `b7a2c6c` (record *ECO 4
on release 1.3*), and those of 1.3 and the 1.0 partition from the whole run at `0b8ba6f`
(record *ECO 3 on release 1.2*), which the later runs rebuilt byte for byte;
1.0, 1.1 and 1.2 are in their records (*Whole sign-off run from a clean checkout, and release
1.0*, *ECO 1 on release 1.0*, *ECO 2 on release 1.1*). Sources are the sign-off reports, flat
timing and the reset paths' table (`make eco5-checks`, `make eco4-checks`, `make eco3-checks`), the hold-buffer
trace, the spare check and the testbench runs of the sign-off command. Paths through the SRAM
macros, their power and the IR drop rest on the macros' abstract, typical-only views, so
those figures are estimates.

| target | limit | `pls_part` 1.0 to 1.3 | `pls_part` 1.4 | `pls_top` 1.3 | `pls_top` 1.4 | `pls_part` 1.5 | `pls_top` 1.5 | status |
|---|---|---|---|---|---|---|---|---|
| core clock, setup | 0.943 ns at SS, 28 ps uncertainty, 5% OCV | +49.3 ps | +49.2 ps | +23.1 ps (`axil_rst_n` to the register link's readies and valids; `clk` paths +40.1 ps) | +23.1 ps (the same path) | +43.6 ps | +23.0 ps (the same path) | met |
| hold | 8 ps uncertainty, SS and FF, every mode | +12.8 ps | +12.8 ps | +12.3 ps | +12.3 ps | +12.4 ps | +9.4 ps | met |
| flat timing across both levels | setup and hold, `func`, `shift` and `capture`, SS and FF, at least +20 ps and +5 ps | | | setup +22.68 ps (`axil_rst_n` to the register link; `clk` +33.41 ps), hold +10.51 ps | setup +22.68 ps (the same paths), hold +10.81 ps | | setup +22.57 ps (the same paths; `clk` +28.87 ps), hold +9.48 ps | met |
| `rst_n` to the L2 valids | 145 ps inside the top (`rst_n` within 300 ps of `clk`, L2 budget 470 ps) | | | 119.7 ps at SS, +25.3 ps | unchanged | | 119.0 ps at SS, +26.0 ps | met |
| `rst_n` to `sh_req_ready` and `sh_rsp_valid` | 285 ps inside the top (shader budget 330 ps) | | | 138.4 ps at SS, +146.6 ps | unchanged | | 137.8 ps at SS, +147.2 ps | met |
| `axil_rst_n` to the register link's readies and valids | 93 ps inside the top (one core period, the link's 850 ps) | | | 70.3 ps at SS, +22.7 ps | unchanged | | 70.4 ps at SS, +22.6 ps | met |
| clock balance across the levels | each partition's mean within 30 ps of the top's, SS and FF | | | +9.1 ps worst (`u_part0` at SS) | +9.1 ps | | -7.7 ps worst (`u_part2` at SS) | met |
| clock slew at the registers | 60 ps at TT | 31.9 ps | 31.9 ps | 27.0 ps | 27.0 ps | 31.9 ps | 33.2 ps | met |
| AXI4-Lite clock `clk_lite` | 530 MHz, divided from the core clock | | | flat setup +215.55 ps (SS), hold +17.77 ps (FF) | flat setup +215.18 ps, hold +17.77 ps | | flat setup +121.60 ps, hold +14.26 ps | met |
| forwarded clock `axil_clk` | the register interface's budgets at its pin | | | flat setup +657.82 ps (SS), hold +19.68 ps (FF) | unchanged | | flat setup +564.99 ps, hold +25.36 ps | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains, every flop | 2 chains, every flop but the 24 spare flops | 12 chains, every flop (chain 10 at 2,218) | 12 chains, every flop but the 42 spare flops | as 1.4 | as 1.4 | met (shift simulation of every chain) |
| port budgets | shader 330 ps, L2 470 ps, AXI4-Lite 850 ps | derived budgets | derived budgets | as limited | as limited | derived budgets | as limited | met |
| partition utilization | 54% at the floorplan | 53.4% | 53.4% (floorplan of 1.0) | | | 53.4% (floorplan of 1.0) | | met |
| channels between partitions | at most 12 um | | | 2.16 um | 2.16 um | | 2.16 um | met |
| layers | partition M1-M6, top to M7, M8-M9 power | M6 | M6 | M7, grid to M9 | M7, grid to M9 | M6 | M7, grid to M9 | met |
| static IR drop (estimate) | 1% partition, 2% top | 0.59% | 0.59% | 1.16% | 1.16% | 0.59% | 1.15% | met |
| SLVT share | at most 28% of cells | 2.9% of 11,808 routed cells | 2.9% of 11,988 | 8.5% of 38,095 routed cells | 8.4% of 38,410 | 2.9% of 11,807 | 6.1% of 38,157 | met |
| hold buffers at the top | fewer than 3,000, each traced | | | 2,531, in 24 classes | 2,531, the same | | 2,278 in 926 chains | met |
| cells | ceilings 44,000 and 36,000 | 10,054 synthesized | 10,054 synthesized; 11,988 routed with spares, 11,808 without | 27,843 synthesized, 38,095 placed | 27,843 synthesized; 38,410 routed with spares, 38,095 without | 10,054 synthesized; 11,807 routed with spares | 27,843 synthesized; 38,157 routed with spares | met |
| spare cells (specification, "ECO 4: spare cells") | every flop within 25 um (partition) or 40 um (top) of a complete group | none | 180 in 12 groups, worst flop 23.65 um | none | 315 in 21 groups, worst flop 37.91 um | the same groups, worst flop 23.65 um | the same groups, worst flop 37.91 um | met (spare check) |
| ECO 3 change (frozen table and goals of its sign-off) | no 1.2 cell moved; at most 27 cells added, 2 removed, 7 resized, 60 nets rerouted | | | 24 cells added, 0 moved, 2 removed, 0 resized, 47 nets rerouted | | |  | met |
| ECO 4 change (frozen tables and goals of both sign-offs) | no 1.3 cell moved, removed or resized; at most 180 and 315 cells added, 84 and 102 nets rerouted | | 168 cells added as sign-off counts them (the 12 open tie-high cells aside), 33 nets rerouted | | 294 added, 88 rerouted | |  | met |
| ECO 5 change (frozen tables and goals of both sign-offs) | no 1.4 cell moved or added; at most 181 and 253 cells removed, 1,473 and 5,834 resized, 2,983 and 10,542 nets rerouted | | | | | 0 added, 0 moved, 181 removed, 1,473 resized, 2,602 nets rerouted | 0 added, 0 moved, 253 removed, 5,834 resized, 9,710 nets rerouted | met |
| standard cells' power at TT (specification, "ECO 5: power recovery"; `power_mw` less `macro_power_mw`) | 5% under 1.4: at most 3.427 mW (partition) and 16.524 mW (top's own cells) | 3.607 mW | 3.607 mW | | 17.394 mW | 3.3625 mW (-6.78%) | 16.502 mW (-5.13%) | met |
| read and write throughput | 1 quad a cycle | | | 1.000 | 1.000 | | 1.000 | met (testbench) |
| read-modify-write throughput | 1 quad every 2 cycles | | | 2.000 | 2.000 | | 2.000 | met (testbench) |
| read latency | at most 11 cycles | | | 9 | 9 | | 9 | met (testbench) |
| tile traffic | 1 pixel a cycle with shading | | | 1.000 | 1.000 | | 1.000 | met (testbench) |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.7%, 98.9% | 99.9%, 99.5% | 99.9%, 99.5% | 99.7%, 98.9% | 99.9%, 99.5% | met |

The spares leak 0.28% of the partition's standard-cell leakage and 0.07% of the top's
(`make eco4-spare-leakage`, from each 1.4 run's power at TT).

## Closed and open

Closed: the specification with its interface, protocol models and review tables; the
reference model; the full RTL of both levels, frozen with the outline, notch and pin sides
(*BICHIR-PLS specification*, section "RTL freeze", which lists the changes made since: the
divider's clock select, ECO 1, ECO 2 and ECO 3, and the layout-only ECO 4 and ECO 5); the testbenches with coverage and mutants;
synthesis, floorplans, power grids, placement, scan, clock trees, routing and GDS of both
levels; the whole sign-off of the partition and of the 1.3 top from one `make signoff` on a
clean checkout; flat timing with the clock balance between the levels; the trace of every
hold buffer at the top (run record *Hold buffers, clock balance and margins*); ECO 1, ECO 2
and ECO 3, each with its review (*BICHIR-PLS design review*, sections "ECO 1" to "ECO 3"),
patches, netlist change proved equal to the patched RTL and to its synthesis, layout stage and
own sign-off configuration with a frozen table (run records *ECO 1 on release 1.0*, *ECO 2 on
release 1.1* and *ECO 3 on release 1.2*); ECO 4, the spare groups of both levels, with its
plan, review, layout stage, spare check and the sign-off of both 1.4 levels with their frozen
tables (record *ECO 4 on release 1.3*); ECO 5, the power recovery of both levels, with its
plan, review, layout stage, the hold-buffer trace of the partition, and the sign-off of both
1.5 levels with their frozen tables and the power goal (record *ECO 5 on release 1.4*); the
reset entry of all three links and STATUS after
a register reset (release 1.3, runs `test=reset_entry` and `test=reset_ports`); the hand-off
views of both levels, of the 1.1 to 1.5 tops and of the 1.4 and 1.5 partitions, whose LEF
and pin order equal 1.0's, with the spare lists of 1.4 and 1.5;
the shader-port pin order for the core team, held to the built one by sign-off.
`signoff/pending` is empty.

Open, or left as it is:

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
- The partition's latency files (`pls_part_*.latency`) read `-inf` in releases 1.4 and 1.5,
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

| release | layouts | built by | release bars |
|---|---|---|---|
| 1.0 | `part-route-3`, `top-route-3` | one whole `make signoff` from a clean checkout of `83b3dbf`, SIGNOFF PASS at both levels, 21 min 37 s | `make release` at `b2436b3`, SIGNOFF PASS at both levels, 15 min 15 s |
| 1.1 | `part-route-3`, `eco-1` | one whole `make signoff` from a clean checkout of `e2d1c7c`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 37 min 6 s | `make release` at `5106df1`, SIGNOFF PASS for `pls_part`, the 1.0 `pls_top` and the 1.1 `pls_top`, 27 min 34 s |
| 1.2 | `part-route-3`, `eco-2` | one whole `make signoff` from a clean checkout of `44c43db`, SIGNOFF PASS for `pls_part` and the 1.2 `pls_top`, 34 min 10 s; `make signoff-releases` on that build, SIGNOFF PASS for the 1.0 and 1.1 tops, 21 min 34 s | `make release` at `0147882`, SIGNOFF PASS for `pls_part` and the 1.0, 1.1 and 1.2 `pls_top`, 35 min 5 s |
| 1.3 | `part-route-3`, `eco-3` | one whole `make signoff` from a clean checkout of `0b8ba6f`, SIGNOFF PASS for `pls_part` and the 1.3 `pls_top`, 63 min 20 s | `make release` at `8059409`, on the build of its repeated whole run, SIGNOFF PASS for `pls_part` and the 1.0, 1.1, 1.2 and 1.3 `pls_top`, 57 min 30 s |
| 1.4 | `part-eco-4`, `eco-4` | one whole `make signoff` from a clean checkout of `b7a2c6c`, SIGNOFF PASS for the 1.4 `pls_part` and `pls_top` and the 1.0 `pls_part`, 73 min 10 s | `make release` at `b7a2c6c`, on the build of its whole run, SIGNOFF PASS for the 1.0 and 1.4 `pls_part` and the 1.0 to 1.4 `pls_top`, 71 min 11 s |
| 1.5 | `part-eco-5`, `eco-5` | one whole `make signoff` from a clean checkout of `bd6529e`, SIGNOFF PASS for the 1.5 and 1.4 `pls_part` and `pls_top` and the 1.0 `pls_part`, 90 min 52 s | `make release` at `6339556`, on the build of its whole run, SIGNOFF PASS for the 1.0, 1.4 and 1.5 `pls_part` and the 1.0 to 1.5 `pls_top`, 91 min 26 s |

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

Release 1.3 (record *ECO 3 on release 1.2*) is the partition of 1.0 and the top of ECO 3,
built on the 1.2 top by the same stage. It keeps the 1.0 ports, pins, pin order, outline and
LEF, and the 1.2 placement, but for the two gates of earlier IDs that it removes, and clock
tree. The whole run of `0b8ba6f` rebuilt the 1.0, 1.1 and 1.2 databases equal to their
releases' digests. After a machine replacement one whole `make signoff` from a clean
checkout of `8059409`, which adds that run's rows to `runs/signoff.csv`, repeated it with
exit status 0 in 56 min 51 s and left `runs/signoff.csv` unchanged, so every recorded figure
repeated; `make release` on that build passed the release bars of `pls_part` and of the
1.0, 1.1, 1.2 and 1.3 tops, with the lock and the recorded figures compared for all five.
The commits after `8059409` change documents and run records alone.

Release 1.4 (record *ECO 4 on release 1.3*) is the partition of ECO 4 and the top of ECO 4,
each built by the spare stage `flow/eco4_spares.tcl` on the routed 1.3 layout of its level,
the top with the 1.4 partition. It keeps the 1.3 netlist, placement and clock tree of both
levels, the spare cells aside, and the 1.0 ports, pins, pin order, outline and LEF of both.
The whole run of `b7a2c6c` rebuilt the 1.0 to 1.3 databases equal to their releases' digests,
the 1.3 digests now among them, and left `runs/signoff.csv` unchanged; `make release` on that
build passed the release bars of all seven configurations, with the lock and the recorded
figures compared for each. The commits after `b7a2c6c` change documents, run records,
pictures and the output of `make eco4-spare-leakage`, which also gives the standard cells'
share, alone.

Release 1.5 (record *ECO 5 on release 1.4*) is the partition of ECO 5 and the top of ECO 5,
each built by the power stage `flow/eco5_power.tcl` on the routed 1.4 layout of its level, the
top with the 1.5 partition. It keeps the 1.4 function, ports, pins, pin order, outline,
spare groups and the placement of every kept cell, and the 1.0 LEF of both levels.
The whole run of `bd6529e` rebuilt the 1.0 to 1.4 databases equal to their releases'
digests, the 1.4 digests now among them, and added only the rows of the two 1.5
configurations to `runs/signoff.csv`; `make release` on that build, from the checkout at
`6339556` that records those rows, passed the release bars of all nine configurations. The
commits after `bd6529e` change documents, run records, pictures and `runs/signoff.csv` alone.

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
slack at each partition pin, and CI does not build the top.

`make signoff` rebuilds both levels of release 1.0 from a clean `build/` to GDS, applies ECO 1
to the routed 1.0 top, ECO 2 to the routed 1.1 top, ECO 3 to the routed 1.2 top, ECO 4 to
the routed 1.0 partition and 1.3 top and ECO 5 to both 1.4 levels, and checks the 1.0 to 1.4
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
nine configurations. `make model` runs the protocol models, outside CI, with `rumur`.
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
