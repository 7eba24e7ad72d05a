# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

![filter_bank, routed](doc/images/filter_bank.png)

The specification, interface, integration notes, protocol models and the review table are in `doc/`. Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

**Not signed off.** The partition `filter_bank` gives SIGNOFF PASS (run 014), but its RC correlation and stage margins miss their targets. The top level `skua_rs` is placed and meets timing at placement, but it does not route: the horizontal wiring of the 12 um ring channel exceeds its tracks two to three times in every trial inside the channel limit (run 013), so the top has no GDS and no sign-off run. The protocol models found two faults in the protocol as planned (a snoop that overtakes its grant, and a shared read that completes while a downgrade is on the ring) whose fixes are written in `doc/models.rst` but are not yet in the RTL. RTL freeze is not declared. Every open item stands in `signoff/pending`.

Figures are from commit d81f746, as the runs named below measured them.

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload` |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency` |
| partition cells (synthesis, PUT_ENTRIES 28) | about 25,000 | 24,582 | run 014 |
| top cells (synthesis, banks as blocks) | about 11,000, ceiling 22,000 | 16,611 | `make skua_rs-counts` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 014 |
| partition setup / hold slack, extracted | 0 or more | +97.1 ps (SS) / +9.2 ps (FF) | run 014 |
| partition clock insertion / skew | 300 ps share / 100 ps | 213 ps / 30.1 ps | run 014 |
| partition IR drop | 1.0% share | 0.32% | run 014 |
| top placed WNS, clk_ring / clk_agent | -47 / -42 ps or better | +94.4 / +168.7 ps | run 015 |
| top global routing | no overflow | 267,935 track-gcells over | run 013 |
| utilization at the floorplan, partition / top | 53% | 53.0% / 52.8% | `place.check` of both levels |
| core outline, partition / top | about 1.4:1, longer north-south | 116.0 x 162.5 um / 252.6 x 349.4 um | run 014 / top `place.check` |
| channels between partitions | at most 12 um | 11.88 / 11.99 um | run 006 |
| SLVT share, partition final / top placed | at most 28% | 3.5% / 3.8% | `slvt_share.py` on run 014 and the top's placement |
| RC correlation, partition | 90% of nets within 10% | 35.7% | run 014 data, runs/011 method |
| stage margins, partition, place / tree | no endpoint over margin + 15 ps | 47 / 12 endpoints over | run 014 data, runs/012 method |
| mutants caught, skua_rs | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | CI mutant run |
| coverage, lines / branches | 90% | 100% / 99.4% | run 014 |

The SRAM timing rests on the macros' typical-only views, so partition slack and power are estimates in that respect.

## Building

Tools needed on the machine: the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the checks run on every change: bench and mutants at both levels, the partition's flow through placement with its floorplan and scan checks, equivalence of the placed netlist, and the early sign-off of both levels |
| `make filter_bank-place`, `make skua_rs-place` | synthesis, floorplan, power grid and placement of one level |
| `make filter_bank-final` | the partition to GDS, with its views for the top |
| `make model` | the Murphi protocol and pipeline models (needs the `rumur` package) |
| `make scan-check-filter_bank`, `make reset-check` | the scan shift simulation and the four-state reset check |
| `make flat-timing`, `make clock-skew`, `make rc-correlation`, `make stage-margins` | the own timing and correlation scripts |
| `make signoff` | both levels from RTL to GDS, then the full sign-off |

The test command for continuous integration is `make ci` (run by `.ci/run`). Tool-specific scripts, command lines and notes are kept in `tools/`.
