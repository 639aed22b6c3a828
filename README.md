# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve fakeram_256x64 SRAM macros. Release 3.1 closes
the core clock `clk` at 833 ps (1.2 GHz) and carries 42 clusters of spare
cells for metal-only fixes. Timed at 937 ps, the 1.067 GHz grade, release
3.1 passes every setup and hold item in both modes and at every corner (run
051). Release 3.2 adds `STATUS[13]` `STORE_FULL` as a metal-only fix on
release 3.1's routed database (ECO 2); it is open on a conflict between the
required bit and the locked testbench, and release 3.1 stays the signed-off
block (run 054: `SIGNOFF PASS raker_ice`, `SIGNOFF OPEN raker_ice_eco2`). The
layout of release 3.2 with its used spares is `runs/054/layout.png`.

![Final layout of run 050, release 3.1](runs/layout_small.png)

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures are from run 050 (release 3.1, 833 ps, commit `f248f0c`). Release
3.0's figures from run 046 are given in brackets where they differ.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock period (goal `period_clk_ns`) | 0.833 ns at most | 0.833 ns | 050 |
| Core clock, setup | slack >= 0 | +7.5 ps SS (+4.3), +105.3 ps TT (+101.4), +154.6 ps FF (+157.0) | 050 |
| Hold, func | slack >= 0 | +15.1 ps SS (+11.4), +14.5 ps TT (+12.1), +10.0 ps FF | 050 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.79 ns; hold +13.8 ps SS (+10.5), +13.9 ps TT (+12.8), +10.0 ps FF (+8.2) | 050 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass, bounds of one core period (833 ps) | 050 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 050 |
| Skew, registers and SRAM clock pins | 80 ps | `clock_skew_ns` 51.0 ps (76.5); clk 59.1 ps SS, 39.4 ps FF (`clock_skew.tcl`) | 050 |
| Port registers from the mean arrival | 41.65 ps (5% of 833) | 32.7 ps (`port_skew_ns`; 35.7) | 050 |
| Clock-pin slew at TT | 60 ps | 45.3 ps (55.0) | 050 |
| Signal slew | 320 ps | 0 pins over at every corner | 050 |
| SLVT share | 25% of instances | 11.93% (12.18%) | 050 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.20% (8.4 mV) (1.53%) | 050 |
| Power, workload at TT at the SDC period (goal `power_mw`) | 58.0 mW at most | 51.42 mW (51.45) | 050 |
| Bin-to-LLR latency | 9 cycles | 8 | 050 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 050 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 050 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; bench 16 of 16 at 833 ps, coverage 100% and 100%, mutants 29 of 30 and 18 of 20 | 050 |
| Abstract against release 1.3 (outline, every pin, pin table) | no difference | 444 pins, 0 differences | 050 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0 at the preroute, ECO and final stages; at the route stage 1 clock-layer violation (one trunk net), mended by the ECO stage (0 at every stage in run 046) | 050 |
| Scan chains | 8 balanced | 3 chains of 1,109 and 5 of 1,108 flops (8,867), all flush | 050 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 050 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 050 |
| Spare cells | every logic cell within 26 um of a cluster | 42 clusters, 630 cells, farthest logic cell 24.23 um; all fixed, tied, open and off the chains | 050 |
| Cells without a load | none but spares, ties, fill and taps | 0 (30 `BUFx2` in release 3.0) | 050 |
| Starting utilization, outline | 52%, 4:1 | 51.8%; die 362.88 x 90.72 um | 050 |
| Placed cells | about 47,000 estimated | 60,263 synthesized with six lanes; 69,540 logic instances with tree, repair, hold and ECO cells (58.5%), and 630 spares | 050 |

The limits are in `signoff/raker_ice.limits.toml`. The goals and their
derivations are in `signoff/raker_ice.toml`.

## State

| Item | State | Commit | Run |
|---|---|---|---|
| Release 3.2, ECO 2 (`STATUS[13]` `STORE_FULL`) in metal on release 3.1 | Open: `SIGNOFF OPEN raker_ice_eco2: 25 passed; open: bench, coverage, mutants, gatesim`. The locked bench's `STATUS` check fails on the required bit in 1 of 16 runs, which the other three checks need (section below); frozen, goals, equivalence, routing, DRC and all 11 own checks of the level pass; only M1 to M5 and V1 to V4 change | `4e2741d`, records and documents after it | 054 (053) |
| Release 3.1, rebuilt by the same run | Signed off again: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed; final database equal to run 050's | `4e2741d` | 054 |
| Release 3.1, 42 spare clusters, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed, views checked, `signoff/pending` empty | `f248f0c`, records and documents after it | 050 |
| Release 3.0, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed, views checked, `signoff/pending` empty | `a70e5ef`, records and documents to `dddb7dd` | 046 |
| Release 2.0, `clk` at 937 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, every own check passed | `6488b21` | 039 |

Release 3.0 stays buildable from `a70e5ef`. The first clean build of release
3.1 failed setup by 22.4 ps on one `llr_ready` path and the rule counts on one
trunk net (run 048). The ECO stage's fixes were judged on that build with
`--reuse` (run 049) before the release run. The items below are open, and
none of them is a sign-off item. Each is explained in the integration notes,
section Open items.

| Open item | Figure | Run |
|---|---|---|
| Release 3.2: the locked bench fails any `STATUS` read with bits 31:13 not 0, and in its run `core_reset+gear_resets+shift_reset` the required `STORE_FULL` bit is 1 at such a read; the gate-level, coverage and mutant checks stop on the same run. In `signoff/pending` for the ECO level | `STATUS 00002801` at 6588.0 ns; 15 of 16 bench items | 053, 054 |
| Release 3.2: port paths moved by up to 1.8 ps against release 3.1, not traced | setup +7.9 ps at SS (+7.5) | 053, 054 |
| The ECO slew repair does not judge the input of the buffer that it places | 416 ps at SS behind the `scan_mode` port buffer, now sized to `BUFx6f` | 044, 045 |
| The signal route moves one trunk net below M6, so the route stage's database has 1 clock-layer violation until the ECO stage's trunk pass | 7 shapes, 3.32 um on `clock_trunk_clkaaaaaa_2_net` | 048, 050 |
| The ECO moves one gate a failing endpoint a round, which took two rounds in run 050 | two egress `OA211` gates moved, 94.7 and 85.8 um off their paths | 048 to 050 |
| Spare cells are known by their names, `spare_NN_KIND` | the checks would miss a renamed spare | 050 |
| Cache read into the plane windows, the class to watch first | +63.0 ps setup at SS (+43.0 in run 046) | 050 |
| Setup and hold margins | setup +7.5 ps at SS; hold at FF +10.0 ps in both modes | 050 |
| Lane instance names use `/` after `u_lane` | accepted in both forms by the project's scripts | 046 |
| Clock-tree leaf buffers not sized for their load | -0.30 mW clock power and 170 more hold buffers when sized; not taken | 038 |
| Static IR drop rose in release 2.0 while the power fell | 1.10% to 1.34%, worst point 9.36 mV on VSS | 039 |
| A late plane strobe reaches the locked bench only through word 0 | 11 of 12 runs fail; the probe bench judges every load | 037 |
| Mid-stream parameter write under a sustained workload, `swap_delay` depth | as specified | - |
| Mutant `!next_locked` stuck at 1, alive with another seed | caught by the probe bench's late lock probe | 040 |
| A trunk pass after an ECO pass can leak through a free track | one of two nets in a trial | 030 |
| Mutant survivors 16, 92 and 100 of the sign-off bench | each caught by `make probes` | 023 |
| Release 1.3's timing models are not kept | release 2.0's not compared arc by arc | 039 |
| `runs/signoff.csv` keeps release 1.3's `raker_ice_eco1` rows | no configuration names that level | - |

## Using the repository

You need the installed sign-off command `signoff`, which judges every check
of the block. Only its verdict `SIGNOFF PASS` counts as signed off. The build
and the checks also need OpenROAD, Yosys with `read_slang`, the ORFS flow
scripts at `$FLOW_HOME` with their ASAP7 platform, the ASAP7 kit at
`$PDK_ROOT`, KLayout, Icarus, Verilator, python3 and rumur (for the protocol
models).

| Command | What it does |
|---|---|
| `make ci` | The test command, called by `.ci/run`: reference model, RTL probes, the `STORE_FULL` tests, the invalidation and lock cases on the RTL and on release 3.2's RTL, bench with coverage and mutants beside the flow through placement and scan stitch, placed-database checks, `signoff run --early`, floorplan targets |
| `make signoff` | Builds release 3.3 from a clean checkout to GDS, writes its views, and runs `signoff` and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make store-full-tests`, `make case-tests` | The project's benches on the RTL: eleven `STORE_FULL` tests (`tb/raker_ice_store_full_tb.sv`); five invalidation and lock cases (`tb/raker_ice_cases_tb.sv`), each judged on its LLRs |
| `make cases-on-3-2` | The five cases on release 3.2's RTL (`tests/cases/release_3_2_rtl.patch` on a copy of `rtl/`), where each must fail on its LLRs |
| `make bench`, `make function` | The locked testbench on the RTL; with the project's benches, coverage and mutants |
| `make kit`, `make synth` ... `make final` | Flow stages (kit, synth, floorplan, place, scan, cts, grt, preroute, route, eco, final); each reruns only when the content of its inputs changed |
| `make views` | Hand-off views: GDS, LEF, netlists, SPEF and a timing model per corner, standalone SDCs, rule report, pin table, each checked |
| `make abstract-check`, `make abstract-moved-pin` | The views' outline, pins and pin table against release 1.3's (`signoff/release_1_3_abstract.txt`); the same check on a copy with one pin moved, which must fail |
| `make spare-cases` | The spare checks on edited copies of the stitched database (a cluster removed, an output loaded, inputs untied, a spare chained and unfixed, a bad spare list line), each of which must fail |
| `make scan-flush`, `make xstate`, `make rule-counts`, `make clock-skew`, `make physical-targets`, `make review-grt` | The own checks, one at a time |
| `make early`, `make check-placed`, `make check-floorplan` | Constraints and taps, then constraints, macros and supplies on the placed database; floorplan and scan targets on the stitched one |
| `make probes` | Hierarchical probes on the RTL: gated clocks idle, port reset edges, SRAM reads a slice, no slice admitted under a `LOCK` bit set after its shadow load, the registered last-beat flag against the beat count and a one-hot queue read pointer |
| `make model-check`, `make model` | Self-test of the reference model; Murphi models of the cache protocol and the scheduler pipeline (rumur) |
| `make picture` | The layout pictures of `runs/` from the final database |

Every result goes to `build/`, which is not committed and can point to a
cache folder. The landing checks (`.ci/run` in a clean clone with an empty
`HOME`, pinned to six cores) passed 12 of 12 steps at commit `36df25a` in
about 21 minutes: the ECO level's locked bench on the patched copy (open on
the one pending run, as `SIGNOFF PARTIAL` with exit 0), the `STORE_FULL`
tests on the patch and on release 3.1's RTL, placement 987 s and the function
checks 1,125 s beside it. The commits after `36df25a` change no file that
they read.

| Folder or document | Contents |
|---|---|
| `doc/specification.rst`, `doc/interface.rst` | Structure, pipeline, clocking and floorplan; ports and registers |
| `doc/integration.rst` | Views, clocks, budgets, how the block is built, open items, pin order |
| `doc/design_review.rst`, `doc/release_notes.rst` | Review findings and mutant survivors; the changes and figures of each release |
| `runs/index.rst` | Run table; run records, report excerpts and the layout pictures beside it |
| `rtl/`, `tb/`, `model/` | Verilog, one module per file; self-checking top-level, scan, four-state and probe benches; reference and Murphi models |
| `flow/` | Restricted kit, stage settings, outline, floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, constraints, views |
| `scripts/` | Landing checks, sign-off driver, view checks, the own target checks and the functional-ECO patch finder |
| `tests/cases/` | Bad inputs that the checks must fail on: RTL patches for the probe bench, a moved pin for the abstract check, edited databases for the spare, loadless-cell and placed-database checks, a moved cell for the mask comparison (run at `827d9ec`), release 3.2's RTL as a patch for the invalidation and lock cases |
| `eco/`, `flow/eco2*`, `signoff/raker_ice_eco2.toml` | ECO 2 of release 3.2 (the RTL, model and bench patch, the spare table, the used spares, the ECO stages and the level's configuration). The new layout of release 3.3 no longer needs them, and they are outside the build and CI; they run at commit `827d9ec` (`make signoff` there builds release 3.1 and applies ECO 2) |
| `signoff/` | Sign-off configuration with the power goal, locked limits, release 1.3's abstract reference, open items |
