# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

![skua_rs, routed (run 022): the partitions drawn as their M6 abstract with the strips open, cells in the channels, register files at the north end of the vertical channel](doc/images/skua_rs.png)

The specification, interface, integration notes, protocol models and the review table are in `doc/`. Run records are in `runs/`, with one table of all runs in `runs/runs.csv` and the sign-off figures in `runs/signoff.csv`.

## Status

**This is release 1.0 (tag `v1.0`).** Both levels are signed off (SIGNOFF PASS, run 022) and pass sign-off's release bars (`signoff run ... --release`) on the final layouts. The release note is `doc/release-1.0.rst`, and the release is recorded in `runs/023-release.rst`. Figures are from the layouts of commit eaad4e4 (run 022, second pass, five threads) unless a row names another source; the commits after it change checks, hand-off scripts, the Makefile's default thread count (to the five of run 022), documents, records, committed views and pictures only. A clean checkout of commit ffa6a05 with an empty build folder rebuilt both layouts identically with `make signoff`, and sign-off gave every figure of its report the same, apart from the simulators' run times. The RTL was frozen at commit b4ed251, and one change has been made since for review row A1.7 (the specification's section RTL freeze). The run is recorded in `runs/022-closure.rst`; the studies behind it are runs 019 (coupling in the strips), 020 (the top's clock at the result buffers) and 021 (the global-route estimate of the top's clock).

- **Closed:** `filter_bank` and `skua_rs` give SIGNOFF PASS on run 022, with the fitted layer table read by every estimating stage (`tables/rc/`), the top's clock trunk on M6 and M7, the partition clock offset set at the tree stage, and no clock buffers or hold repair on the top's global routes. The top routes with no router violation. Its hold buffers fell from 4,628 to 1,677, with none left on the paths from the partitions' result ports. Flat timing through the hierarchy passes in every mode. The scan shift simulation, the four-state reset check, the floorplan and strip checks and the cell-list check pass, and every own check fails on its bad input. The hand-off views check (`make handoff-check`) reproduces sign-off's slack to 0.0 ps at every mode and corner of both levels (tolerance 0.5 ps), with one standalone SDC a mode and corner that names the port budgets' reference registers as sign-off does. The coupling between the top's wires in a strip and the partition's wiring (review row A1.4) is bounded on run 022 and leaves positive slack at both levels. Review rows A1.6 and A1.7 are closed. A probe of the final top at eight threads gave the same layout, and one with another router seed also routed clean.
- **Open:** RC correlation misses its target at both levels (43.6% and 35.6% of nets within 10%, against 90%). The stage margins miss at both levels: the partition by 5 endpoints at placement and 3 after the tree, the top by 6,096 and 2,891. The top's ring port registers spread 30.9 ps from their mean, against 30 ps (`make clock-skew`; sign-off's own port-skew check passes). The top's layer table moved by up to 8.3% on refitting, so it is not yet a fixed point. The top's trunk still branches from the crossing of the channels rather than from the west end of the ring channel. A control mutant at `filter_bank.sv:188` survives, because no input at the top's ports reaches it. Every open item of the own scripts stands in `signoff/pending`, and `make signoff` therefore ends with a failure on `clock-skew`, `rc-correlation-*` and `stage-margins-*`.

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload`, run 022 |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency`, run 022 |
| lookups with a quarter allocating into full sets | no retry at 1,600 offered | 1,600, 0 retries | bench `+test=full_sets`, run 022 |
| partition cells (synthesis, PUT_ENTRIES 28) | about 25,000 | 25,449 | `synth/counts.txt`, run 022 |
| top cells (synthesis, partitions as blocks) | about 11,000, ceiling 22,000 | 16,574 | `synth/counts.txt`, run 022 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 022 |
| partition setup / hold, extracted | 0 or more | +101.8 ps (SS) / +12.3 ps (FF) | run 022 |
| partition insertion / skew / port registers | 300 ps share / 100 ps / 30 ps | 213.4 ps / 25.2 ps / 10.4 ps | run 022 |
| partition IR drop | 1.0% share | 0.49% | run 022 |
| partition die area | 19,900 to 20,700 um2 | 20,299 um2 | run 022 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 022 |
| top setup / hold, extracted, every mode and corner | 0 or more | +20.4 ps (SS) / +4.3 ps (FF) | run 022 |
| top router violations | 0 | 0 | run 022 |
| release bars, both levels | `signoff run ... --release` passes | SIGNOFF PASS, nothing held open | run 023 on run 022's layouts, commit 202d0dd |
| clean rebuild, both levels | same layouts and figures | identical DEFs; every sign-off figure equal but the simulators' run times | `make signoff` from a clean checkout of ffa6a05, run 023 |
| hand-off views against sign-off's slack | within 0.5 ps, every mode and corner | 0.0 ps at both levels | `make handoff-check` on run 022's views, run 023 |
| top IR drop, partitions at their own power | 2.0% share | 1.57%, 190.6 mW in all | run 022 |
| top die area | 92,600 to 96,400 um2 | 94,479 um2 | run 022 |
| utilization at the floorplan, partition / top | 53% | 53.0% / 52.9% | `place.check` of both levels |
| core outline, partition / top | about 1.4:1, longer north-south | 116.7 x 163.4 um / 254.1 x 350.7 um | `place.check` |
| channels between partitions | at most 12 um | 11.82 / 11.95 um | `place.check` |
| SLVT share, partition / top (final) | at most 28% | 15.0% / 2.3% | `slvt_share.py`, run 022 |
| flat timing through the hierarchy, setup / hold | 0 or more | +22.4 ps (SS) / +2.0 ps (FF), every mode | `make flat-timing`, run 022 |
| ring clock insertion / skew through the hierarchy | 600 ps / 100 ps | 448.4 ps / 51.0 ps | `make clock-skew`, run 022 |
| top ring port registers from their mean | within 30 ps | 30.9 ps (**miss**) | `make clock-skew`, run 022 |
| top hold buffers | | 1,677 (4,628 in run 018) | `make hold-buffers`, run 022 |
| RC correlation, partition / top | 90% of nets within 10% | 43.6% / 35.6% (**miss**) | `make rc-correlation`, run 022 |
| stage margins, place / tree | no endpoint over margin + 15 ps | partition 5 / 3, top 6,096 / 2,891 endpoints over (**miss**) | `make stage-margins`, run 022 |
| mutants caught, skua_rs | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | run 022 |
| coverage, lines / branches, skua_rs | 90% | 99.2% / 98.8% | run 022 |

The SRAM and register-file timing and power rest on the macros' typical-only views, so slack and power are estimates in that respect. The layer tables, margin tables and hold-buffer classes of the final run are in `tables/` (generated; each file names its generator), and the committed hand-off views in `views/`.

## Building

Tools needed on the machine: the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the checks run on every change: bench, coverage and mutants at both levels, the partition's flow through placement with its floorplan and scan checks, equivalence of the placed netlist, and the early sign-off of both levels |
| `make filter_bank-place`, `make skua_rs-place` | synthesis, floorplan, power grid and placement of one level |
| `make filter_bank-final`, `make skua_rs-final` | a level to GDS, the partition with its views for the top |
| `make model` | the Murphi protocol and pipeline models (needs the `rumur` package) |
| `make scan-check-filter_bank`, `make scan-check-skua_rs`, `make reset-check` | the scan shift simulation and the four-state reset check |
| `make strips-check` | the top's M6 over the partitions stays in their strips (routed top) |
| `make flat-timing`, `make clock-skew`, `make rc-correlation`, `make stage-margins`, `make hold-buffers` | the own timing and correlation scripts, and the hold buffers by path class |
| `make strip-coupling`, `make clock-study` | the coupling in a partition's strip from a flat extraction (run 019), and the top's clock at the result buffers (run 020) |
| `make tech-lists`, `make tech-lists-check` | the cell lists and layer limits of `tech/` written from the kit, and checked against the committed ones |
| `make checks-faults`, `make checks-faults-skua_rs`, `make analysis-faults`, `make tech-lists-faults` | each own check run on a bad input, which it must fail for the stated reason |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, standalone SDC of each mode and corner, manifest), and the check that they reproduce sign-off's slack (`doc/handoff.rst`) |
| `make handoff-views`, `make handoff-faults` | the committed views in `views/` renewed from the build, and the hand-off checks run on bad inputs |
| `make signoff` | both levels from RTL to GDS, the full sign-off of each, then every own script; fails if any step failed |

The test command for continuous integration is `make ci` (run by `.ci/run`). Tool-specific scripts, command lines and notes are kept in `tools/`.
