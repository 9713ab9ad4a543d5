# Working on BICHIR-PLS

## Build folder

Every result goes to `build/`, which is never committed. Make it a link to an empty folder
outside the checkout before the first build, so that a fresh clone starts from nothing and
the layouts do not fill the checkout's disk:

    mkdir -p <cache folder>/build
    ln -sfn <cache folder>/build build

CI and the release run start from a clean checkout with an empty `build/`. A stage is
redone when the content of its inputs, its settings or a tool's version changes, not when
a file's date does (`scripts/stamp.sh`), so a kept `build/` is reused safely.

## Commands

| command | what it does | time on 8 threads |
|---|---|---|
| `make ci` | the test command: source checks of both levels' current sources (the partition and the 1.3 top), unit tests, the 1.3 bench, four-state runs and mutants of ECO 3's changed lines, the lock, design and bench checks of the 1.7 sources, the smoke benches of 1.1 to 1.3, the listed misses of `test=reset_entry` on 1.0 and 1.1 and of `test=reset_ports` on 1.0 to 1.2, synthesis, the partition to its routed views and its spare stage with the spare check, early sign-off, floorplan and pin-order checks; in a third lane the 1.12 GHz grade's partition through global placement with its checks and equivalence, and early sign-off of both grade levels | 19 min 22 s from a fresh clone of `36788ce` beside a whole `make signoff` and a top's sign-off (39 steps); 14 min 26 s alone at `2871f55` (38 steps) |
| `make final-part` | `pls_part` from synthesis to GDS | under 1 minute |
| `make final-top` | `pls_top` from synthesis to GDS, with the partition's views | 4 to 5 minutes |
| `make flat-timing` | timing across both levels, every mode at SS and FF, with the clock balance table | 1 minute |
| `make hold-buffers` | the top's hold buffers traced to their paths and classed | under 1 minute |
| `make release-digests` | the layouts of releases 1.0 to 1.5 against the digests of their releases in `runs/release_digests.txt` | seconds |
| `make release-digests-eco6` | both ECO 6 tops against the digests of releases 1.6 and 2.1 in `runs/release_digests_eco6.txt` (`make release-digests-eco6-write RELEASE_BUILD_ECO6=DIR` writes them) | seconds |
| `make release-digests-2.0` | both levels of the 1.12 GHz grade against release 2.0's digests in `runs/release_digests_2.0.txt` (`make release-digests-2.0-write RELEASE_BUILD_2.0=DIR` writes them) | seconds |
| `make signoff` | everything from a clean `build/`: both 1.0 layouts, the 1.1, 1.2 and 1.3 tops on them, both levels of 1.4 and 1.5, the digests, the source checks of releases 1.0 to 1.2, the project's own checks of every release, the whole sign-off of both levels of 1.4, 1.5 and the 1.12 GHz grade and of the 1.0 partition, the grade's build, digests, proof and checks, the hand-off views, then ECO 6 and ECO 7 on both grades with their digests, benches, mutants, own checks and the whole sign-off of the four ECO tops | 4 h 30 min from a fresh clone of `a6eb68e` (run record *ECO 7 on releases 1.6 and 2.1*); 145 minutes before ECO 6 (run record *1.12 GHz grade of release 1.5*) |
| `make signoff-releases` | the whole sign-off of the 1.0 to 1.3 tops on the layouts of `make signoff` | not run for releases 1.3 and 1.4; the 1.0 and 1.1 tops took 22 minutes in the run of ECO 2, a top about 13 minutes on this machine |
| `make release` | the release bars of `pls_part`, of the 1.0 to 1.3 tops and of both levels of 1.4, 1.5 and the 1.12 GHz grade, on the layouts of `make signoff` | 139 minutes for eleven configurations (run record *1.12 GHz grade of release 1.5*) |

ECO 1 (release 1.1) has its own targets, all on the routed 1.0 top:

| command | what it does |
|---|---|
| `make eco1-src` | the released RTL, testbench and model with the patches of `eco/` applied, in `build/eco1/src` |
| `make synth-eco1` | synthesis of the patched RTL, the reference of the ECO's equivalence proof |
| `make eco1-top` | the ECO stage on the routed 1.0 top (`flow/top_eco.tcl` with `eco/eco1_netlist.tcl`) and its GDS |
| `make eco1-function` | sign-off's source checks on the patched sources |
| `make eco1-bench-four-state eco1-mutants-changed eco1-top-smoke` | the four-state runs, the mutants of the changed lines and the top's smoke bench on the patched sources |
| `make eco1-checks` | flat timing, hold-buffer trace, scan shift, pin order and hand-off views of the ECO top, each with its fault case |

ECO 2 (release 1.2) has the same set on the routed 1.1 top: `make eco2-src` (ECO 1's patches and
then ECO 2's, with the constraints, in `build/eco2/src`), `synth-eco2`, `eco2-top` (the same
stage with `eco/eco2_netlist.tcl`), `eco2-function`, `eco2-bench` (all 13 runs),
`eco2-bench-four-state`, `eco2-mutants-changed`, `eco2-top-smoke` and `eco2-checks` (ECO 1's
checks on the 1.2 folder, hand-off views in `build/handoff/pls_top_eco2`). `make
reset-entry-1.0` and `make reset-entry-1.1` rerun the listed miss of `test=reset_entry` on each
earlier release.

ECO 3 (release 1.3) has the same set again on the routed 1.2 top: `make eco3-src` (the patches
of ECO 1, ECO 2 and ECO 3 in `build/eco3/src`), `synth-eco3`, `eco3-top` (`eco/eco3_netlist.tcl`),
`eco3-function`, `eco3-bench` (all 15 runs), `eco3-bench-four-state`, `eco3-mutants-changed` (15
mutants in `eco/mutants3/`), `eco3-top-smoke` and `eco3-checks` (hand-off views in
`build/handoff/pls_top_eco3`). `make reset-ports-1.0`, `reset-ports-1.1` and `reset-ports-1.2`
rerun the listed miss of `test=reset_ports` on each earlier release. The netlist scripts of the
three ECOs source `eco/eco_procs.tcl`.

ECO 4 (release 1.4) has no patch: `make part-eco4` runs the spare stage `flow/eco4_spares.tcl`
on the routed 1.0 partition (settings `flow/spares_part.tcl`) into
`build/pnr/pls_part_eco4`, `make abstract-part-eco4` writes its views, and `make eco4-top`
runs the same stage on the routed 1.3 top with those views (`flow/spares_top.tcl`) into
`build/pnr/pls_top_eco4`. `make eco4-spare-check-part`, `eco4-spare-check-top` and
`eco4-spare-check-fault` check the groups, their reach and their ties and write the spare
lists; `make eco4-checks` runs the project's own checks of both 1.4 levels and writes their
hand-off views; `make eco4-spare-leakage` reads the spares' leakage from the whole sign-off
runs; `make picture-part-eco4` and `picture-eco4` mark the groups.

ECO 5 (release 1.5) has no patch either. `make hold-buffers-part` traces the 1.4 partition's
hold buffers (`scripts/hold_buffers_part.tcl`, with `HOLD_PART_RESULTS` and `HOLD_PART_OUT`
for another database), and `flow/eco5.mk` traces the 1.4 top's and writes the top's slack at
each partition pin (`flow/eco5_part_ports.tcl`) under `build/eco5_work`. `make part-eco5` then
runs the power stage `flow/eco5_power.tcl` on the routed 1.4 partition (settings
`flow/power_part.tcl`) into `build/pnr/pls_part_eco5` in about 30 s, `make abstract-part-eco5`
writes its views, and `make eco5-top` runs it on the routed 1.4 top with those views
(`flow/power_top.tcl`) into `build/pnr/pls_top_eco5` in about 2 min. Each writes its change
list (`reports/power_changes.tsv`), the scene slacks before and after and the chains.
`make eco5-checks` runs the own checks of 1.5 in about 4 min; after the whole sign-off runs,
`make eco5-power-levers` and `eco5-margins` give the record's tables, and `make
picture-part-eco5` and `picture-eco5` mark the changed cells.

The 1.12 GHz grade lives in `flow/grade.mk`, `grade/` and `scripts/grade_*`. `make grade`
copies the 1.5 sources to `build/grade/src` with the grade's patches, synthesizes both levels
(12 s), runs the 1.0 stages with `grade/settings_part.tcl` into
`build/pnr/pls_part_1120mhz_route` (30 s), the spare stage into `build/pnr/pls_part_1120mhz`
and its views, the top's stages into `build/pnr/pls_top_1120mhz_route` (3 min), the spare
stage into `build/pnr/pls_top_1120mhz_spares` and the scripted ECO (`flow/grade_eco.tcl`) into
`build/pnr/pls_top_1120mhz`, about 5 min in all. `scripts/grade_paths.tcl` lists the worst
ends of a routed level by slack. `make grade-checks` (5 min) and `make grade-function-checks`
run its own checks, `make grade-equal-1.5` its proof against 1.5, `make picture-grade` its
pictures; `make early-grade` runs the early sign-off of both grade levels.

ECO 6 (releases 1.6 and 2.1) is a metal-only change on both grades' routed tops. `make
eco6-src` and `eco6-grade-src` copy 1.5's and the grade's sources to `build/eco6/src` and
`build/eco6_grade/src` with `eco/eco6_*.patch` applied, and `synth-eco6` and
`synth-eco6-grade` synthesize them as the references of the equivalence (10 s each). `make
eco6-top` and `eco6-grade-top` (`flow/eco6.mk`) run the stage on the released top into
`build/pnr/pls_top_eco6` and `build/pnr/pls_top_1120mhz_eco6`: `scripts/eco6_plan.py` finds
the joins and the group (`reports/eco6_plan.txt`, `eco6_joins.tsv`), `flow/eco6_netlist.tcl`
makes them, `flow/eco6_route.tcl` routes the changed nets on M2 to M4 with every other wire
held, and `flow/eco6_final.tcl` puts them on the released database, whose DEF must equal the
released DEF with those nets spliced in (`scripts/eco6_splice.py`); both tops take about a
minute. `make eco6-bench`, `eco6-grade-bench`, `eco6-bench-four-state`,
`eco6-grade-bench-four-state`, `eco6-top-smoke`, `eco6-grade-top-smoke` and
`eco6-mutants-changed` (4 min) test the patched sources, `eco6-function` and
`eco6-grade-function` run the sign-off's source checks, `eco6-checks` and `eco6-grade-checks`
(about 5 min each) the own checks with their hand-off views in `build/eco6_work/handoff` and
`build/eco6_grade_work/handoff`, `release-digests-eco6` compares both tops with
`runs/release_digests_eco6.txt`, and `picture-eco6` and `picture-eco6-grade` draw them.

ECO 7 (releases 1.7 and 2.2) changes the RTL of both grades' tops: the register file is reset
by `axil_rst_n` synchronized on `clk` as well. `make eco7-src` and `eco7-grade-src` copy the ECO 6
sources to `build/eco7/src` and `build/eco7_grade/src` with `eco/eco7_*.patch` applied (the
grade's copy also `eco/eco7_rtl_grade.patch`, the pin itself in place of the `clk` synchronizer), and `synth-eco7` and `synth-eco7-grade`
synthesize them as the references of the equivalence. `make eco7-top` and `eco7-grade-top`
(`flow/eco7.mk`) run the shared ECO stage `flow/top_eco.tcl` with `eco/eco7_netlist.tcl` on the
released 1.6 and 2.1 tops into `build/pnr/pls_top_eco7` and `build/pnr/pls_top_1120mhz_eco7`,
about 40 s each. `make eco7-bench`, `eco7-grade-bench`, `eco7-bench-four-state`,
`eco7-grade-bench-four-state`, `eco7-top-smoke` and `eco7-grade-top-smoke` test the patched
sources (the bench compiles `tb/pls_tb_power_up.sv` for `test=power_up`), `eco7-mutants-changed`
and `eco7-mutants-surviving` run the mutants in `eco/mutants7`, `eco7-function` and
`eco7-grade-function` the sign-off's source checks, `eco7-checks` and `eco7-grade-checks` the own
checks with their hand-off views in `build/eco7_work/handoff` and `build/eco7_grade_work/handoff`,
`release-digests-eco7` compares both tops with `runs/release_digests_eco7.txt`, and
`picture-eco7` and `picture-eco7-grade` draw them.

Each layout stage saves its database (`build/pnr/LEVEL/STAGE.odb` and `.def`), and a
changed input restarts the flow from the stage that reads it.

## Sign-off runs

Give every `signoff run` its own `--out` folder, because a run empties its folder first,
and run one whole sign-off at a time. `--only slack,electrical` takes a few minutes and
serves between layouts.

## Threads

The layout stages run on 8 threads (`tools/tools.mk`). Their results repeat exactly at a
fixed thread count, so the count is fixed in the make include and not taken from the
machine.
