# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve fakeram_256x64 SRAM macros. Release 3.4 closes
the core clock `clk` at 833 ps (1.2 GHz), carries 42 clusters of spare cells
for metal-only fixes, and is signed off by run 060 (`SIGNOFF PASS
raker_ice: 28 passed`, every own check passed). It is a new build from RTL
that keeps `LOCK` through a reset of either domain alone and clears it only
when both resets are in force together, so that no read of `LOCK` and no
other task's read-modify-write after a core reset can release a set in the
middle of its rewrite. Release 3.3 (`STATUS[13]` `STORE_FULL` in the RTL and
the invalidation mends) is the release before it. Release 3.2, the same
flag as a metal-only fix on release 3.1 (ECO 2), was not signed off; its
files run at commit `827d9ec`.

![Final layout of run 060, release 3.4](runs/layout_small.png)

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures are from run 060 (release 3.4, 833 ps, commit `d582491`). Release
3.3's figures from run 056 are given in brackets where they differ.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock period (goal `period_clk_ns`) | 0.833 ns at most | 0.833 ns | 060 |
| Core clock, setup | slack >= 0 | +3.4 ps SS (+8.0), +98.0 ps TT (+106.6), +147.0 ps FF (+156.2) | 060 |
| Hold, func | slack >= 0 | +10.1 ps SS (+11.1), +12.5 ps TT (+13.4), +9.9 ps FF (+10.0) | 060 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.79 ns; hold +12.0 ps SS (+12.1), +13.6 ps TT (+13.0), +8.9 ps FF (+0.4) | 060 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass, bounds of one core period (833 ps) | 060 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 060 |
| Skew, registers and SRAM clock pins | 80 ps | `clock_skew_ns` 49.1 ps (54.6); clk 58.3 ps SS, 34.2 ps FF (`clock_skew.tcl`; 65.0, 37.3) | 060 |
| Port registers from the mean arrival | 41.65 ps (5% of 833) | 30.7 ps (`port_skew_ns`; 33.7) | 060 |
| Clock-pin slew at TT | 60 ps | 55.6 ps (56.4) | 060 |
| Signal slew | 320 ps | 0 pins over at every corner (run 059: 13 at SS) | 060 |
| SLVT share | 25% of instances | 12.91% (12.71%) | 060 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.41% (9.85 mV) (1.61%) | 060 |
| Power, workload at TT at the SDC period (goal `power_mw`) | 58.0 mW at most | 51.66 mW (51.38) | 060 |
| Bin-to-LLR latency | 9 cycles | 8 | 060 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 060 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 060 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; locked bench 16 of 16 at 833 ps, coverage 100% and 100%, mutants 29 of 30 and 18 of 20 | 060 |
| Invalidation and lock cases | pass on the RTL; fail on release 3.2, and the two new ones on release 3.3 | 7 of 7 pass, 7 of 7 fail on release 3.2's RTL and 2 of 2 on release 3.3's, each on its LLRs (own checks) | 060 |
| Abstract against release 1.3 (outline, every pin, pin table) | no difference | 444 pins, 0 differences | 060 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0 at the route, ECO and final stages | 060 |
| Scan chains | 8 balanced | 2 chains of 1,110 and 6 of 1,109 flops (8,874), all flush | 060 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 060 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 060 |
| Spare cells | every logic cell within 26 um of a cluster | 42 clusters, 630 cells, farthest logic cell 24.26 um; all fixed, tied, open and off the chains | 060 |
| Cells without a load | none but spares, ties, fill and taps | 0 | 060 |
| Starting utilization, outline | 52%, 4:1 | die 362.88 x 90.72 um, as release 3.1 | 060 |
| Placed cells | about 47,000 estimated | 60,557 synthesized with six lanes; 69,686 logic instances with tree, repair, hold and ECO cells (58.5%), and 630 spares | 060 |

The limits are in `signoff/raker_ice.limits.toml`. The goals and their
derivations are in `signoff/raker_ice.toml`.

## State

| Item | State | Commit | Run |
|---|---|---|---|
| Release 3.4, `LOCK` kept through either reset alone, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eleven own checks passed (the seven invalidation and lock cases on the RTL, on release 3.2's RTL and the two new ones on release 3.3's among them), views checked | `d582491`; records and documents after it | 060 |
| Release 3.3, `STORE_FULL` in the RTL, invalidation and `LOCK` mends, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all ten own checks passed; replaced by release 3.4, whose lock cases it fails | `ac7c8d6` | 056 |
| Release 3.2, ECO 2 (`STORE_FULL`) in metal on release 3.1 | Not signed off, replaced by release 3.3. It was open on the locked bench's former `STATUS` check; its ECO files stay outside the build and CI | `4e2741d`; runs at `827d9ec` | 054 |
| Release 3.1, 42 spare clusters, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed | `f248f0c` | 050, 054 |
| Release 3.0, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed | `a70e5ef` | 046 |
| Release 2.0, `clk` at 937 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, every own check passed | `6488b21` | 039 |

Run 059, the first clean sign-off run of release 3.4's ECO stage (commit
`2efc289`), failed only on signal slew, which `d582491` mends; run 060 is
the clean run of `d582491`. The items below are open, and none of them is a
sign-off item. Each is explained in the integration notes, section Open
items.

| Open item | Figure | Run |
|---|---|---|
| Setup at SS is the thinnest since release 3.0, after the ECO straightening and its input buffers; the ECO timing script does not judge signal slew, so a slew miss that an ECO pass makes shows only at sign-off | +3.4 ps (`sense_valid` to `u_queue.count[1]`); run 059: 13 slew pins | 059, 060 |
| Clock-pin slew at TT close to its limit | 55.6 ps against 60 | 060 |
| A plane read after the erase and sent before the command's edge can meet older planes (review V3-6) | not covered by a test | - |
| The ECO slew repair does not judge the input of the buffer that it places | 416 ps at SS behind the `scan_mode` port buffer, now sized to `BUFx6f` | 044, 045 |
| The ECO moves (straightened stretches, detoured gates) look at one path a failing endpoint a round, and placement does not keep the egress `OA211` gates near the port registers | four `llr_ready` paths at -24.1 ps after three rounds in run 057; nine straightened in one round in run 058 | 048 to 058 |
| Spare cells are known by their names, `spare_NN_KIND` | the checks would miss a renamed spare | 050 |
| Lane instance names use `/` after `u_lane` | accepted in both forms by the project's scripts | 046 |
| Clock-tree leaf buffers not sized for their load | -0.30 mW clock power and 170 more hold buffers when sized; not taken | 038 |
| A late plane strobe reaches the locked bench only through word 0 | 11 of 12 runs fail; the probe bench judges every load | 037 |
| Mid-stream parameter write under a sustained workload, `swap_delay` depth | as specified | - |
| Mutant `!next_locked` stuck at 1, alive with another seed | caught by the probe bench's late lock probe | 040 |
| A trunk pass after an ECO pass can leak through a free track | one of two nets in a trial | 030 |
| Mutant survivors 21, 93 and 102 of the sign-off bench | each caught by `make probes` (`runs/057/probe_mutants.txt`) | 060 |
| Release 1.3's timing models are not kept | release 2.0's not compared arc by arc | 039 |
| `runs/signoff.csv` keeps the rows of `raker_ice_eco1` and `raker_ice_eco2` | no delivered level has those names | - |

## Using the repository

You need the installed sign-off command `signoff`, which judges every check
of the block. Only its verdict `SIGNOFF PASS` counts as signed off. The build
and the checks also need OpenROAD, Yosys with `read_slang`, the ORFS flow
scripts at `$FLOW_HOME` with their ASAP7 platform, the ASAP7 kit at
`$PDK_ROOT`, KLayout, Icarus, Verilator, python3 and rumur (for the protocol
models).

| Command | What it does |
|---|---|
| `make ci` | The test command, called by `.ci/run`: reference model, RTL probes, the `STORE_FULL` tests, the invalidation and lock cases on the RTL, on release 3.2's RTL and on release 3.3's RTL, bench with coverage and mutants beside the flow through placement and scan stitch, placed-database checks, `signoff run --early`, floorplan targets |
| `make signoff` | Builds release 3.4 from a clean checkout to GDS, writes its views, and runs `signoff` and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make store-full-tests`, `make case-tests` | The project's benches on the RTL: eleven `STORE_FULL` tests (`tb/raker_ice_store_full_tb.sv`); seven invalidation and lock cases (`tb/raker_ice_cases_tb.sv`), each judged on its LLRs |
| `make cases-on-3-2`, `make cases-on-3-3` | The seven cases on release 3.2's RTL, and the two lock cases of release 3.4 (`lock_rmw_core_reset`, `lock_read_core_reset`) on release 3.3's RTL (`tests/cases/release_3_2_rtl.patch`, `release_3_3_rtl.patch` on a copy of `rtl/`, by `scripts/cases_on_release.sh`), where each must fail on its LLRs |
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
`HOME`, pinned to eight cores) passed 12 of 12 steps at commit `d5d8b22` in
about 18 minutes: the `STORE_FULL` tests, the seven invalidation and lock
cases on the RTL, their failure on release 3.2's RTL and the two new lock
cases' failure on release 3.3's, placement 945 s and the function checks
1,067 s beside it. The commits after `d5d8b22` change no file that they
read.

| Folder or document | Contents |
|---|---|
| `doc/specification.rst`, `doc/interface.rst` | Structure, pipeline, clocking and floorplan; ports and registers |
| `doc/integration.rst` | Views, clocks, budgets, how the block is built, open items, pin order |
| `doc/design_review.rst`, `doc/release_notes.rst` | Review findings and mutant survivors; the changes and figures of each release |
| `runs/index.rst` | Run table; run records, report excerpts and the layout pictures beside it |
| `rtl/`, `tb/`, `model/` | Verilog, one module per file; self-checking top-level, scan, four-state and probe benches; reference and Murphi models |
| `flow/` | Restricted kit, stage settings, outline, floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, constraints, views |
| `scripts/` | Landing checks, sign-off driver, view checks, the own target checks and the functional-ECO patch finder |
| `tests/cases/` | Bad inputs that the checks must fail on: RTL patches for the probe bench, a moved pin for the abstract check, edited databases for the spare, loadless-cell and placed-database checks, a moved cell for the mask comparison (run at `827d9ec`), release 3.2's and release 3.3's RTL as patches for the invalidation and lock cases |
| `eco/`, `flow/eco2*`, `signoff/raker_ice_eco2.toml`, `scripts/eco2_*`, `scripts/compare_gds_layers.py` | ECO 2 of release 3.2 (the RTL, model and bench patch, the spare table, the used spares, the ECO stages, the level's configuration, its tests, new-path timing and mask comparison). The new layouts of releases 3.3 and 3.4 no longer need them, and they are outside the build and CI; they run at commit `827d9ec` (`make signoff` there builds release 3.1 and applies ECO 2) |
| `signoff/` | Sign-off configuration with the power goal and the project's benches, locked limits, release 1.3's abstract reference |
