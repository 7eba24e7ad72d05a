# Skua-RS

Skua-RS is the snoop-filter ring stop of a 64-core server chip, built on the ASAP7 kit. It passes ring flits between its neighbours in one cycle, delivers copies to its core pair through two-clock queues, and homes 1/32 of the line addresses in a snoop filter of four identical hardened `filter_bank` partitions (four 256x128 SRAMs each) under the top level `skua_rs` (four 64x64 register files). The ring clock is 943 ps at SS, 0.63 V, 100 C.

![skua_rs, routed (run 026): the partitions drawn as their M6 abstract with the strips open, cells in the channels, register files at the north end of the vertical channel](doc/images/skua_rs.png)

The specification, interface, integration notes, protocol models and the review table are in `doc/`. Run records are in `runs/`, with one table of all runs in `runs/runs.csv` and the sign-off figures in `runs/signoff.csv`.

## Status

**ECO after release 1.1 (runs 027 to 037; RTL and bench from commit 44e11e7; layouts: partition from fec36c1 (run 029, rebuilt byte for byte in runs 032 to 036) and top from f779c3b (run 036, with the fourth change); the full-set seed sweep is run 031, on the ECO of run 030): the partition gives SIGNOFF PASS and passes the release bars; the top with the fourth change passes every sign-off check but the die area goal, which stands as a miss in `signoff/pending`, so its verdict is SIGNOFF OPEN and it is not signed off.** Seven faults found at the ports after sign-off (local request and local result starvation, the home stopping during an agent reset or stall, the lookup-number wrap, the order of owing eviction records, reset assertion through logic, and a home that did not recover from a burst) are mended as one ECO (runs 027 and 028, `runs/027-eco.rst`, `runs/028-eco-closure.rst`), three faults of that ECO in a second RTL change (run 029, `runs/029-eco-ports.rst`), and an own-request credit fault in a third (run 032, `runs/032-eco-credits.rst`). A fourth RTL change (run 033, `runs/033-eco-bank-chains.rst`) gives the flits of each bank that a ring bus passes on a chain of slot positions of their own, so a bank flit that finds room passes on only behind an older flit of its own bank. The bench's `bank_order` cases, which sign-off runs within the `burst` run, failed before it (seed 1: 405 counted passes against 401 copies taken after an agent stall, and 545 grants against a bound of 657 under the agent's reads of other homes) and pass with it (no counted pass after the stall; 85 of 1,327 and 79 of 1,297 copies counted and 712 and 714 grants before and after a stall of the agent's reads). The chains (about 690 um2 a bus) do not fit the frozen outline, and the top is laid out with a column of 8.64 um at each side beside the ring ports (`eco/eco.mk`, specification section Floorplan and clocking). Its routing is crowded where the vertical channel leaves the partitions' strips below the ring channel (run 034, `runs/034-eco-chain-layout.rst`). From the clock tree stage on, the top keeps the reset synchronizers' buffer trees as placement built them, which later repairs had taken apart on run 034's top, and the hold stage repairs setup under 25 ps on sign-off's kind of extraction; the top routes with no violation (run 035, `runs/035-eco-reset-trees.rst`). The hold stage first removes the hold buffers on paths under that margin, which the eco stage had put on the ring inputs' nets ahead of the bank compares, so that flat timing through the hierarchy, which takes the ring ports' budget from a later mean clock arrival than the top alone, is met (run 036, `runs/036-eco-hold-buffers.rst`). The frozen RTL, bench and scripts stay as signed off, and `make` still rebuilds the release's layouts byte for byte (both levels again in run 037, from a clean checkout of 3142e0f). The ECO's RTL and bench changes are the patches in `eco/`, which `make` applies to a copy of the sources. Each mend has a test that fails before it and passes after it. The ECO keeps 2,000 lookups per 1,000 cycles, the 7-cycle latency and the full-set run's 1,600 lookups without a retry on the bench's seed; on seeds 1 to 200 the full-set window saw at most 3 retries of 6,400 offered on the ECO of run 030 (run 031, not repeated since). With `signoff/eco/`, the partition gives SIGNOFF PASS on the current sources (setup +100.1 ps at SS, hold +13.7 ps at FF, mutants 27 of 30 and 19 of 20) in run 034, and passed `--release` in run 033. The top of run 036 passes 30 of sign-off's checks (setup +23.8 ps at SS, hold +10.1 ps at FF, no router violation, LVS and DRC clean, mutants 28 of 30 and 20 of 20, coverage 99.4% of lines) and fails the die area goal (100,652 um2 against at most 96,400); with `--release` it fails the die area goal alone, and every other release bar passes (31 checks). The last top that gave SIGNOFF PASS is run 032's, on the RTL of 88dd248, without the fourth change. The hand-off views in `views/eco/` are run 029's partition and run 036's top (`make eco-handoff-views`), and pictures of those layouts are `doc/images/*_eco.png`. `make ci` runs the ECO's function checks, reset structure check and partition through placement.

- **ECO, open:** The top with the fourth change misses the die area goal (100,652 um2 against 92,600 to 96,400 um2, which the limits fix for the frozen outline), the 53% starting utilization (40.7%, the floorplan check of `make signoff` fails) and the 1.4:1 shape (1.27:1); no floorplan tried that meets those three routed (`runs/033-eco-bank-chains.rst`, `runs/034-eco-chain-layout.rst`), and the goal needs about 355 um2 less of the top's own cells at 55% (about 550 um2 at 53%), against about 283 um2 in the cuts found that keep the partitions, the targets and the bank-order rule: the four of run 035 (about 260 um2) and at most 23 um2 in the home dispatch's registers, while the staging buffer has none (`runs/035-eco-reset-trees.rst`, `runs/036-eco-hold-buffers.rst`, `runs/037-clean-signoff.rst`). Its sign-off is therefore open (SIGNOFF OPEN), and the bank order fault that the fourth change mends is not in a signed-off top; the last signed-off top is run 032's. On run 036's top the stage margins miss on 2 endpoints at placement and 1 after the tree, within the release's 17 and 2, worst `u_register_block.increment[12]` (292.2 ps against 280 ps) and `g_results[3].u_local_buffer.g_entry[2].stored[35]` (251.9 ps against 245 ps). RC correlation misses at both levels (43.0% and 36.6% of nets within 10%), with the frozen layer tables. The bench's runs take 69 s in all (102 s within `make signoff`) against the 40 s that sign-off advises. Mutants in PUT entries 25 to 27, `bank_put.sv:440`, and at the top `bank_registers.sv:62` and `clock_gate.sv:8` survive. Streaming writes the time into the GDS, so a GDS streamed again from the same DEF differs in its bytes and needs its sign-off run again (run 030 did so for the partition). A bench fault: in the full-set window an allocating request of stop 30 can reuse the tag of a line that stop read to fill the sets, and the bench then flags its own request (Verilator, seed 193 of 200, run 031); the bench's own seeds don't meet it, and `make full-set-seeds` therefore ends with that seed named. Each open item of the own scripts stands in `signoff/pending`. `make signoff` ran to its end from a clean checkout of 3142e0f (run 037, `runs/037-clean-signoff.rst`; later commits change only run records, this README and the die area row's reason in `signoff/pending`), as it had on be6d0e0 in run 036: all four layouts came out byte for byte as in run 036, the frozen partition and top as released, the partitions and the frozen top gave SIGNOFF PASS and the ECO top SIGNOFF OPEN (open: the die area goal), and the failed steps were the RC correlation of all four layouts, the stage margins of both tops and the ECO top's floorplan check, each listed in `signoff/pending`.

**This is release 1.1 (commit fa04cb2; later commits leave its RTL, bench and layouts as they were).** Both levels are signed off (SIGNOFF PASS) and pass sign-off's release bars (`signoff run ... --release`) on the layouts of run 026. The release note is `doc/release-1.1.rst`; the repository holds no tags, so releases are named by commit. Figures are from run 026 unless a row names another source: its partition is run 024's (layout commit ebdb9dd), which run 026 rebuilt byte for byte on a new machine, and its top is run 024's with a hold stage after the eco stage (layout commit 446aa36). The commits after 446aa36 change the hand-off settings and views, the sign-off record, tables, records and documents only. The RTL was frozen at commit b4ed251, with one change since for review row A1.7 (the specification's section RTL freeze). The run records are `runs/024-stage-margins.rst` (stage margins and RC correlation at their causes) and `runs/026-hold-stage.rst` (the hold stage and the final sign-off); run 025 studied the top's layer assignment and the guides. Release 1.0 (commit 4f3afde, run 022) is described in `doc/release-1.0.rst`.

- **Closed:** `filter_bank` and `skua_rs` give SIGNOFF PASS on run 026 and pass the release bars. Setup and hold are met in both modes at SS, TT and FF at both levels, alone and in flat timing through the hierarchy. The top routes with no router violation. The top's hold stage times the routed top on an extraction made as sign-off's is and repairs hold at FF to 10 ps there: run 024's top had missed sign-off's hold by 2.2 ps, and flat timing by 7.5 ps, because the eco stage's repair timed on the router's own extraction. The partition meets the stage-margin target at both stages (0 / 0 endpoints over, run 024). The ring clock's port registers lie within 7.6 ps of their mean (30.9 ps in run 022), and the specification describes the trunk as built, with its measured insertion and skew. The surviving control mutant `filter_bank.sv:188` and the reset mutant `reset_sync.sv:12` are proved unable to change the top's ports (`make mutant-proofs`). The scan shift simulation, the four-state reset check, the floorplan and strip checks and the cell-list check pass, and every own check fails on its bad input.
- **Open:** RC correlation misses its target at both levels (43.1% and 36.0% of nets within 10%, against 90%), and neither layer table is a fixed point (a refit on the final layouts moves M2 resistance by 12.0% at the partition, M7 resistance by 11.0% and the vias by 10.8% at the top). The top's stage margins miss: 17 endpoints over at placement (16 register file inputs in `clk_agent`, mostly hold buffers added after placement) and 2 after the tree (register file read data into `u_agent_to_ring_queue.head_flit[102]` and `[100]`, whose nets the hold stage's routing drew round the channel's congestion; both keep 334 ps or more of setup slack). Four mutants survive without a test that catches them: `clock_gate.sv:8` at both levels (a sharers gate's clock stuck at 0 in the partition; `scan_en` inverted at a gate's SE pin at the top), `bank_put.sv:393` (`read_select` stuck at 1 in `read_owed`) in the partition, and `bank_registers.sv:62` (a lookup counter's bit 19 stuck at 0) at the top. Each open item of the own scripts stands in `signoff/pending`, and `make signoff` therefore ends with a failure on `rc-correlation-*` and `stage-margins-skua_rs` (as it did on the clean checkout).

| target | limit | measured | source |
|---|---|---|---|
| sustained lookups per 1,000 ring cycles | at least 1,995 | 2,000 | bench `+test=workload`, run 026 |
| lookup latency, ingress to egress | at most 7 cycles | 7 | bench `+test=latency`, run 026 |
| lookups with a quarter allocating into full sets | no retry at 1,600 offered on the bench's seeds 1 and 2; other traffic of that shape at most 3 retries of 6,400 offered | 1,600, 0 retries on seeds 1 and 2; on seeds 1 to 200, 9 windows with 1 or 2 retries | bench `+test=full_sets`, run 026; `make full-set-seeds`, run 031 |
| partition cells (synthesis, PUT_ENTRIES 28) | about 25,000 | 25,449 | `synth/counts.txt`, run 026 |
| top cells (synthesis, partitions as blocks) | about 11,000, ceiling 22,000 | 16,574 | `synth/counts.txt`, run 026 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 026 (= run 024) |
| partition setup / hold, extracted, every mode and corner | 0 or more | +72.5 ps (SS) / +14.3 ps (FF) | run 026 |
| partition insertion / skew / port registers | 300 ps share / 100 ps / 30 ps | 245.3 ps / 36.1 ps / 9.0 ps | run 026 |
| partition IR drop | 1.0% share | 0.49% (3.4 mV) | run 026 |
| partition die area | 19,900 to 20,700 um2 | 20,299 um2 | run 026 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 026 |
| top setup / hold, extracted, every mode and corner | 0 or more | +72.3 ps (SS) / +10.8 ps (FF) | run 026 |
| top router violations | 0 | 0 | run 026 |
| release bars, both levels | `signoff run ... --release` passes | SIGNOFF PASS at both levels | run 026 |
| clean rebuild, both levels | same layouts and figures | identical final DEFs; SIGNOFF PASS at both levels with all 98 and 113 figures equal but the simulators' run time; own checks give the figures of this table | `make signoff` from a clean checkout of 9185744, run 026 |
| hand-off views against sign-off's slack | within 0.5 ps, every mode and corner | 0.0 ps at both levels, every mode and corner (24 figures) | `make handoff-check`, run 026 |
| top IR drop, partitions at their own power | 2.0% share | 1.57% (11.0 mV); 39.1 mW of its own, 191.5 mW with the partitions | run 026 |
| top die area | 92,600 to 96,400 um2 | 94,479 um2 | run 026 |
| utilization at the floorplan, partition / top | 53% | 52.9% / 52.9% | `place.check` of both levels |
| core outline, partition / top | about 1.4:1, longer north-south | 116.7 x 163.4 um / 254.1 x 350.7 um | `place.check` |
| channels between partitions | at most 12 um | 11.82 / 11.95 um | `place.check` |
| SLVT share, partition / top (final) | at most 28% | 11.0% / 9.0% | `slvt_share.py`, run 026 |
| flat timing through the hierarchy, setup / hold | 0 or more | +65.6 ps (SS) / +10.7 ps (FF), both modes | `make flat-timing`, run 026 |
| ring clock insertion / skew through the hierarchy | 600 ps / 100 ps | 412.8 to 504.8 ps / 92.0 ps | `make clock-skew`, run 026 |
| top ring port registers from their mean | within 30 ps | 7.6 ps | `make clock-skew`, run 026 |
| top hold buffers | | 2,732, of them 33 from the hold stage (2,699 in run 024, 1,677 in run 022) | `make hold-buffers`, run 026 |
| RC correlation, partition / top | 90% of nets within 10% | 43.1% / 36.0% (**miss**) | `make rc-correlation`, runs 024 / 026 |
| stage margins, place / tree | no endpoint over margin + 15 ps | partition 0 / 0, top 17 / 2 endpoints over (**miss** at the top) | `make stage-margins`, runs 024 / 026 |
| ECO: sustained lookups / latency / full-set retries | 1,995 / 7 / 0 on the bench's seed 1; full-set retries at most 3 of 6,400 offered on other seeds | 2,000 / 7 / 0; on seeds 1 to 200, 14 windows with 1 to 3 retries (9 in Verilator) on the ECO of run 030 | ECO bench, run 032; `make full-set-seeds`, run 031 |
| ECO: each fault's test fails before and passes after | every item | 7 of 7 (starvation, backpressure, full_sets, burst, order check, `make reset-structure`) | `runs/027-eco.rst` |
| ECO, second change: each fault's test fails before and passes after | every item | 3 of 3 (burst: copy recovery; backpressure: blocked record, blocked own request) | `runs/029-eco-ports.rst` |
| ECO, third change: each fault's test fails before and passes after | every item | 1 of 2: eight own requests (backpressure) pass; the bank order (`bank_order`) failed | `runs/032-eco-credits.rst` |
| ECO, fourth change: the bank order's test fails before and passes after | every item | fails on the ECO of run 032, passes on commit 44e11e7 (seeds 1 to 3, both simulators) | `runs/033-eco-bank-chains.rst` |
| ECO top with the fourth change: sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass, the die area goal fails (100,652 um2, at most 96,400; **miss**, in `signoff/pending`); mutants 28 of 30, control 20 of 20; coverage 99.4% of lines, 98.5% of branches; `--release`: SIGNOFF FAIL on the die area goal alone (31 checks pass) | `signoff/eco/skua_rs.toml`, run 036 |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF PASS (mutants 27 of 30, control 19 of 20), and with `--release` (run 033) | `signoff/eco/filter_bank.toml`, runs 033, 034 and 036 (make signoff) on run 029's layout rebuilt byte for byte |
| ECO partition setup / hold | 0 or more | +100.1 ps (SS) / +13.7 ps (FF) | run 034 (= run 029) |
| ECO top without the fourth change: sign-off | SIGNOFF PASS | SIGNOFF PASS (mutants 28 of 30, control 19 of 20), and with `--release`, on the RTL of 88dd248 | `signoff/eco/skua_rs.toml`, run 032 |
| ECO top setup / hold | 0 or more | +23.8 ps (SS) / +10.1 ps (FF) | sign-off, run 036 |
| ECO top ring port registers / clock slew / worst slew | 47.2 ps at SS / 60 ps at TT / 0.32 ns | 11.4 ps / 34.4 ps / 0.297 ns | sign-off, run 036 |
| ECO top IR drop / router violations | 2.0% share / 0 | 1.52% (10.6 mV) / 0; 194.6 mW with the partitions | sign-off, run 036 |
| ECO flat timing, setup / hold | 0 or more | +5.7 ps (SS, func) / +10.2 ps (FF), both modes (run 035: -0.5 ps setup) | `make eco-flat-timing`, run 036 |
| ECO ring clock through the hierarchy, insertion / skew / port registers | 600 / 100 / 30 ps | 349.1 to 447.6 ps / 98.5 ps / 11.7 ps | `make eco-clock-skew`, run 036 |
| ECO: `make signoff` from a clean checkout | runs to its end; no failed step but those in `signoff/pending` | ran to its end on 3142e0f (20:11 to 23:03); four layouts byte for byte as in run 036; 7 failed steps, all in `signoff/pending`: RC correlation of the four layouts, stage margins of both tops, the ECO top's floorplan check (**miss**) | run 037 |
| ECO hand-off views against sign-off's slack | within 0.5 ps | 0.0 ps at both levels, every mode and corner (24 figures) | `make eco-handoff-check`, run 036 |
| ECO hold buffers, partition / top | | 1,936 / 2,300, of them 68 net from the top's hold stage | `make eco-hold-buffers`, run 036 |
| ECO RC correlation, partition / top | 90% of nets within 10% | 43.0% / 36.6% (**miss**) | `make eco-rc-correlation-*`, run 036 |
| ECO stage margins, place / tree | no endpoint over margin + 15 ps | partition 0 / 0, top 2 / 1 endpoints over (**miss** at the top, within the release's 17 / 2; 3 / 1 on run 035) | `make eco-stage-margins-*`, run 036 |
| ECO outline, pins and pin order, both levels | as frozen | partition kept (sign-off's frozen check); top of run 036 (run 035's floorplan): 281.772 x 357.21 um (die 100,652 um2, 40.7% utilization at the floorplan, **miss**), its pins moved with the partitions, ports and pin order kept (sign-off's frozen check) | runs 034 to 036, `place.check` |
| mutants caught, filter_bank | | 28 of 30, 20 of 20 control | run 026 |
| mutants caught, skua_rs | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | run 026 |
| coverage, lines / branches, skua_rs | 90% | 99.2% / 98.8% | run 026 |

The SRAM and register-file timing and power rest on the macros' typical-only views, so slack and power are estimates in that respect. The layer tables, margin tables and hold-buffer classes of the final layouts are in `tables/` (generated; each file names its generator and run), and the committed hand-off views in `views/`.

## Building

Tools needed on the machine: the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Everything else is built from this checkout.

| command | what it does |
|---|---|
| `make ci` | the checks run on every change: bench, coverage and mutants at both levels, the partition's flow through placement with its floorplan and scan checks, equivalence of the placed netlist, the early sign-off of both levels, and the mutant proofs, for the frozen design and for the ECO, with the ECO's reset structure check |
| `make filter_bank-place`, `make skua_rs-place` | synthesis, floorplan, power grid and placement of one level |
| `make filter_bank-final`, `make skua_rs-final` | a level to GDS, the partition with its views for the top |
| `make model` | the Murphi protocol and pipeline models (needs the `rumur` package) |
| `make mutant-proofs`, `make mutant-proofs-faults` | the proofs that two surviving top mutants cannot change the top's ports, and the same proofs on bad inputs, which must fail (`tests/mutants/`) |
| `make scan-check-filter_bank`, `make scan-check-skua_rs`, `make reset-check` | the scan shift simulation and the four-state reset check |
| `make strips-check` | the top's M6 over the partitions stays in their strips (routed top) |
| `make flat-timing`, `make clock-skew`, `make rc-correlation`, `make stage-margins`, `make hold-buffers` | the own timing and correlation scripts, and the hold buffers by path class |
| `make strip-coupling`, `make clock-study` | the coupling in a partition's strip from a flat extraction (run 019), and the top's clock at the result buffers (run 020) |
| `make tech-lists`, `make tech-lists-check` | the cell lists and layer limits of `tech/` written from the kit, and checked against the committed ones |
| `make checks-faults`, `make checks-faults-skua_rs`, `make analysis-faults`, `make tech-lists-faults` | each own check run on a bad input, which it must fail for the stated reason |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, standalone SDC of each mode and corner, manifest), and the check that they reproduce sign-off's slack (`doc/handoff.rst`) |
| `make handoff-views`, `make handoff-faults` | the committed views in `views/` renewed from the build, and the hand-off checks run on bad inputs |
| `make eco-source`, `make eco-filter_bank-final`, `make eco-skua_rs-final` | the ECO: the patches of `eco/` applied to a copy of the sources in `build/eco/src`, and each level laid out from it in `build/eco`, the partition with its frozen outline and pins and the top with a column of 8.64 um at each side and its pins moved with the partitions; any level target runs on the ECO as `make eco-TARGET` |
| `make eco-handoff-views` | the ECO's hand-off LEF, Liberty and standalone SDC of both levels renewed in `views/eco/` from its final layouts |
| `make reset-structure`, `make reset-structure-faults` | the check that no flop or memory that a reset does not clear sees that reset's asynchronous assertion through logic (on the ECO as `make eco-reset-structure`), and the same check on bad inputs and on the frozen RTL, which it must fail |
| `make full-set-seeds` | the full-set rate window on seeds 1 to 200 (`SEEDS=FIRST-LAST`), for the release and the ECO in the simulator and for the ECO in Verilator, with a table of each seed's retries in `build/checks/seeds/` (run 031); neither CI nor sign-off runs it |
| `make bank-order` | the ECO bench's `bank_order` run alone in the simulator on the bench's seed, with its figures; sign-off and CI run its cases within the `burst` run |
| `make signoff` | both levels from RTL to GDS, the full sign-off of each, then every own script, and the same for the ECO with `signoff/eco/`, the frozen levels and the ECO's side by side (four steps at a time, each step's own make alone); lists the failed steps in `build/signoff.failed` and fails if any step failed |

The test command for continuous integration is `make ci` (run by `.ci/run`). Tool-specific scripts, command lines and notes are kept in `tools/`.
