# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

The specification, interface, integration notes, protocol models and the review table are in `doc/`.

## Status

Not signed off. The layout runs through placement at both levels; clock tree, routing and sign-off are in progress. Figures below come from the runs named in `runs/runs.csv`.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload` |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency` |
| partition cells (first synthesis, PUT_ENTRIES 32) | about 25,000 | 30,627 | runs/001 |
| top cells (first synthesis, banks as blocks) | about 11,000 | 15,756 | runs/001 |
| placed WNS, filter_bank, clk_ring | -47 ps or better | -56.9 ps | runs/004 |
| placed WNS, skua_rs, clk_ring | -47 ps or better | -437.9 ps | runs/005 |

## Building

Tools needed on the machine: the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the checks run on every change: bench and mutants at both levels, the partition's flow through placement with its floorplan check, equivalence of the placed netlist, and the early sign-off of both levels |
| `make filter_bank-place`, `make skua_rs-place` | synthesis, floorplan, power grid and placement of one level |
| `make model` | the Murphi protocol and pipeline models (needs the `rumur` package) |
| `make signoff` | both levels from RTL to GDS, then the full sign-off |

The test command for continuous integration is `make ci` (run by `.ci/run`).

Tool-specific scripts, command lines and notes are kept in `tools/`.
