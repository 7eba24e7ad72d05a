# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

![skua_rs, routed (run 018): the partitions drawn as their M6 abstract with the strips open, cells in the channels, register files at the north end of the vertical channel](doc/images/skua_rs.png)

The specification, interface, integration notes, protocol models and the review table are in `doc/`. Run records are in `runs/`, with one table of all runs in `runs/runs.csv` and the sign-off figures in `runs/signoff.csv`.

## Status

**Both levels are signed off (SIGNOFF PASS, run 018).** Figures are from the layouts of commit 964d698 (run 018) unless a row names another source; a clean rebuild of that commit at five threads (`make signoff THREADS=5`) gives the same final DEF at both levels, and later commits change documents, records and pictures only. The RTL is frozen at commit b4ed251.

- **Closed:** the partition `filter_bank` and the top `skua_rs` give SIGNOFF PASS (run 018). The top routes with no router violation: the crossing of the channels and the end of the south pin spans, where detailed routing failed in run 017, now leave room (runs/018). The top's sign-off passes routing, LVS, parasitics, slew, slack in every mode and corner, equivalence and the RTL comparison (the scan chains now enter the partitions as the RTL joins them), and the IR drop at the register files (a denser M7/M8/M9 grid there). Flat timing through the hierarchy and the ring clock's insertion, skew and port-register spread pass. The room in front of the partition pins (floorplan check) and the top's M6 over the partitions, which stays in their strips (strip check of the routed top), pass on run 018 (review row A1.6). The scan chains are re-ordered by clock leaf after the tree, which took most hold buffers off the scan paths at both levels.
- **Open:** RC correlation (34.9% and 36.6% of nets within 10%, against 90%) and the stage margins miss their targets at both levels. The top's clock tree is balanced on estimated wires and corrected on the global routes, and its hold repair inserts 4,628 buffers, most of them on the paths from the partitions' result ports into the result buffers. A control mutant at `filter_bank.sv:188` survives: it changes only the head multiplexer's branch for a lone second lookup lane, which the dispatch never sends, so no bench at the top's ports can catch it. Coupling in the strips is modelled at neither level (A1.4). Every open item of the sign-off and of the own scripts stands in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload` |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency` |
| lookups with a quarter allocating into full sets | no retry at 1,600 offered | 1,600, 0 retries | bench `+test=full_sets` |
| partition cells (synthesis, PUT_ENTRIES 28) | about 25,000 | 25,821 | `synth/counts.txt` |
| top cells (synthesis, partitions as blocks) | about 11,000, ceiling 22,000 | 16,573 | `synth/counts.txt` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 018 |
| partition setup / hold, extracted | 0 or more | +98.0 ps (SS) / +12.6 ps (FF) | run 018 |
| partition insertion / skew / port registers | 300 ps share / 100 ps / 30 ps | 224.6 ps / 22.6 ps / 9.4 ps | run 018 |
| partition IR drop | 1.0% share | 0.52% | run 018 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 018 |
| top setup / hold, extracted, every mode and corner | 0 or more | +44.5 ps (SS) / +8.3 ps (FF) | run 018 |
| top router violations | 0 | 0 | run 018 |
| top IR drop, partitions at their own power | 2.0% share | 1.57% (VDD) / 1.49% (VSS), 190.4 mW in all | run 018 |
| utilization at the floorplan, partition / top | 53% | 53.0% / 52.9% | `place.check` of both levels |
| core outline, partition / top | about 1.4:1, longer north-south | 116.7 x 163.4 um / 254.1 x 350.7 um | `place.check` |
| channels between partitions | at most 12 um | 11.82 / 11.95 um | `place.check` |
| SLVT share, partition / top (final) | at most 28% | 4.6% / 12.1% | `slvt_share.py` on run 018 |
| flat timing through the hierarchy, setup / hold | 0 or more | +44.1 ps (SS) / +1.4 ps (FF), every mode | `make flat-timing` on run 018 |
| ring clock insertion / skew through the hierarchy / top port registers | 600 ps / 100 ps / 30 ps | 477.1 ps / 70.0 ps / 10.0 ps | `make clock-skew` on run 018 |
| RC correlation, partition / top | 90% of nets within 10% | 34.9% / 36.6% | `make rc-correlation` on run 018 |
| stage margins, place / tree, partition and top | no endpoint over margin + 15 ps | partition 89 / 10, top 7,488 / 4,187 endpoints over | `make stage-margins` on run 018 |
| mutants caught, skua_rs | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | run 018 |
| coverage, lines / branches, skua_rs | 90% | 99.2% / 98.8% | run 018 |

The SRAM timing and power rest on the macros' typical-only views, so the partition's slack and both levels' power are estimates in that respect.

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
| `make checks-faults`, `make checks-faults-skua_rs` | each own check run on a bad input, which it must fail for the stated reason |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, standalone SDC, manifest), and the check that they reproduce sign-off's slack (`doc/handoff.rst`) |
| `make handoff-views`, `make handoff-faults` | the committed views in `views/` renewed from the build, and the hand-off checks run on bad inputs |
| `make signoff` | both levels from RTL to GDS, the full sign-off of each, then every own script; fails if any step failed |

The test command for continuous integration is `make ci` (run by `.ci/run`). Tool-specific scripts, command lines and notes are kept in `tools/`.
