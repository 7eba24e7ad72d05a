# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

![skua_rs, routed, with the four partitions as abstracts](doc/images/skua_rs.png)

The specification, interface, integration notes, protocol models and the review table are in `doc/`. Run records are in `runs/`, with one table of all runs in `runs/runs.csv` and the sign-off figures in `runs/signoff.csv`.

## Status

**Not signed off.** Figures are from the layouts of commit cc606b1 (run 017) unless a row names another source; later commits change documents and sign-off settings only.

- **Closed:** the partition `filter_bank` gives SIGNOFF PASS with the current RTL (run 017). The protocol faults that the message model found (a snoop that overtakes its grant, a shared read that completes during a downgrade) and the review case on result credits are fixed in the RTL and covered by bench runs. The top routes globally (it overflowed by 268,000 track-gcells before the partitions left M6 to it in a strip along their pin edge and moved their centre-bound pins to the east edge, run 016) and reaches GDS.
- **Open:** the top's detailed routing ends with 2,980 violations at the crossing of the channels, so its sign-off fails on routing, shorts and opens (LVS), DRC, parasitics of five open nets and slew; its timing passes at every mode and corner, flat through the hierarchy too, and the ring clock meets its insertion, skew and port-register limits (run 017). The top's IR drop is 3.68% against its 2.0% share. Equivalence of the top stops at the first partition's scan inputs, which stitching rewires. The partition's RC correlation and stage margins miss their targets. The top's clock tree is balanced on estimated wires and corrected on the global routes. RTL freeze is not declared. Every open item stands in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload` |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency` |
| lookups with a quarter allocating into full sets | no retry at 1,600 offered | 1,600, 0 retries | bench `+test=full_sets` |
| partition cells (synthesis, PUT_ENTRIES 28) | about 25,000 | 25,821 | `synth/counts.txt` |
| top cells (synthesis, partitions as blocks) | about 11,000, ceiling 22,000 | 16,573 | `synth/counts.txt` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 017 |
| partition setup / hold, extracted | 0 or more | +96.5 ps (SS) / +10.2 ps (FF) | run 017 |
| partition insertion / skew / port registers | 300 ps share / 100 ps / 30 ps | 223 ps / 23.4 ps / 9.9 ps | run 017 |
| partition IR drop | 1.0% share | 0.52% | run 017 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing, LVS, DRC, equivalence, IR, parasitics, slew) | run 017 |
| top setup / hold, extracted, every mode and corner | 0 or more | +62.0 ps (SS) / +4.3 ps (FF) | run 017 |
| top router violations | 0 | 2,980 | run 017 |
| top global routing | no overflow beyond the physical tracks | 1,941 over the adjusted capacity, none over the tracks | run 017 |
| top IR drop, partitions at their own power | 2.0% share | 3.68% (VDD) / 3.16% (VSS) | run 017 |
| utilization at the floorplan, partition / top | 53% | 53.0% / 52.9% | `place.check` of both levels |
| core outline, partition / top | about 1.4:1, longer north-south | 116.7 x 163.4 um / 254.1 x 350.7 um | `place.check` |
| channels between partitions | at most 12 um | 11.82 / 11.95 um | `place.check` |
| SLVT share, partition / top (final) | at most 28% | 6.1% / 12.2% | `slvt_share.py` |
| flat timing through the hierarchy, setup / hold | 0 or more | +62.0 ps (SS) / +4.4 ps (FF), every mode | `make flat-timing` on run 017 |
| ring clock insertion / skew through the hierarchy / top port registers | 600 ps / 100 ps / 30 ps | 463.7 ps / 78.9 ps / 26.0 ps | `make clock-skew` on run 017 |
| RC correlation, partition / top | 90% of nets within 10% | 33.3% / 33.9% | `make rc-correlation` on run 017 |
| stage margins, place / tree, partition and top | no endpoint over margin + 15 ps | partition 23 / 25, top 10,129 / 4,821 endpoints over | `make stage-margins` on run 017 |
| mutants caught, skua_rs | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | CI mutant run |
| coverage, lines / branches | 90% | 99.4% / 98.8% | run 017 |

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
| `make flat-timing`, `make clock-skew`, `make rc-correlation`, `make stage-margins` | the own timing and correlation scripts |
| `make signoff` | both levels from RTL to GDS, the full sign-off of each, then every own script; fails if any step failed |

The test command for continuous integration is `make ci` (run by `.ci/run`). Tool-specific scripts, command lines and notes are kept in `tools/`.
