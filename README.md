# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve fakeram_256x64 SRAM macros. Release 3.3 closes
the core clock `clk` at 833 ps (1.2 GHz), carries 42 clusters of spare cells
for metal-only fixes, and is signed off by run 056 (`SIGNOFF PASS
raker_ice: 28 passed`, every own check passed). It is a new build from RTL
with `STATUS[13]` `STORE_FULL` in the RTL and three mends: an invalidation
stays in force for fills until the core side sees its request fall, a
marked entry with missing planes asks for all three again, and a set locked
for a rewrite stays held through a core reset alone. Release 3.2, the same
flag as a metal-only fix on release 3.1 (ECO 2), was not signed off and is
replaced; its files run at commit `827d9ec`.

Release 3.4, in the head's RTL, keeps `LOCK` through a reset of either
domain alone and clears it only when both resets are in force together, so
that no read of `LOCK` and no other task's read-modify-write after a core
reset can release a set in the middle of its rewrite. It is not signed off
yet: its clean sign-off run 059 (commit `2efc289`) passed every check but
`electrical` (13 pins over the 320 ps slew limit at SS, left by the ECO
stage's new path straightening), and every own check. Commit `d582491`
mends that in the ECO stage, and its clean sign-off run, run 060, is in
progress. Until it passes, release 3.3 is the signed-off block.

![Final layout of run 056, release 3.3](runs/layout_small.png)

Logic is blue, buffers and inverters green, flops orange, clock gates red,
spare cells magenta and SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures are from run 056 (release 3.3, 833 ps, commit `ac7c8d6`). Release
3.1's figures from run 050 are given in brackets where they differ.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock period (goal `period_clk_ns`) | 0.833 ns at most | 0.833 ns | 056 |
| Core clock, setup | slack >= 0 | +8.0 ps SS (+7.5), +106.6 ps TT (+105.3), +156.2 ps FF (+154.6) | 056 |
| Hold, func | slack >= 0 | +11.1 ps SS (+15.1), +13.4 ps TT (+14.5), +10.0 ps FF | 056 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.79 ns; hold +12.1 ps SS (+13.8), +13.0 ps TT (+13.9), +0.4 ps FF (+10.0) | 056 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass, bounds of one core period (833 ps) | 056 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 056 |
| Skew, registers and SRAM clock pins | 80 ps | `clock_skew_ns` 54.6 ps (51.0); clk 65.0 ps SS, 37.3 ps FF (`clock_skew.tcl`; 59.1, 39.4) | 056 |
| Port registers from the mean arrival | 41.65 ps (5% of 833) | 33.7 ps (`port_skew_ns`; 32.7) | 056 |
| Clock-pin slew at TT | 60 ps | 56.4 ps (45.3) | 056 |
| Signal slew | 320 ps | 0 pins over at every corner | 056 |
| SLVT share | 25% of instances | 12.71% (11.93%) | 056 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.61% (11.3 mV) (1.20%) | 056 |
| Power, workload at TT at the SDC period (goal `power_mw`) | 58.0 mW at most | 51.38 mW (51.42) | 056 |
| Bin-to-LLR latency | 9 cycles | 8 | 056 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 056 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 056 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; locked bench 16 of 16 at 833 ps, coverage 99.63% and 99.66% (100% and 100% with the fifth case, `056/head_function.txt`), mutants 29 of 30 and 18 of 20 | 056 |
| Invalidation and lock cases | pass on the RTL, fail on release 3.2 | 4 of 4 pass, 4 of 4 fail on their LLRs (own checks); the fifth case of `cf40045` as well in CI | 056 |
| Abstract against release 1.3 (outline, every pin, pin table) | no difference | 444 pins, 0 differences | 056 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0 at the route, ECO and final stages | 056 |
| Scan chains | 8 balanced | 6 chains of 1,111 and 2 of 1,110 flops (8,886), all flush | 056 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 056 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 056 |
| Spare cells | every logic cell within 26 um of a cluster | 42 clusters, 630 cells, farthest logic cell 24.19 um; all fixed, tied, open and off the chains | 056 |
| Cells without a load | none but spares, ties, fill and taps | 0 | 056 |
| Starting utilization, outline | 52%, 4:1 | die 362.88 x 90.72 um, as release 3.1 | 056 |
| Placed cells | about 47,000 estimated | 61,520 synthesized with six lanes; 69,825 logic instances with tree, repair, hold and ECO cells (58.6%), and 630 spares | 056 |

The limits are in `signoff/raker_ice.limits.toml`. The goals and their
derivations are in `signoff/raker_ice.toml`.

## State

| Item | State | Commit | Run |
|---|---|---|---|
| Release 3.4, `LOCK` kept through either reset alone, ECO straightening | Not signed off yet: run 059 `SIGNOFF FAIL raker_ice: 27 passed; failed: electrical`, all eleven own checks passed; run 060 of `d582491` in progress | `2efc289` (059), `d582491` (060) | 057 to 060 |
| Release 3.3, `STORE_FULL` in the RTL, invalidation and `LOCK` mends, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all ten own checks passed (the invalidation and lock cases on the RTL and on release 3.2's RTL among them), views checked | `ac7c8d6`; the fifth case, records and documents after it | 056 |
| Release 3.2, ECO 2 (`STORE_FULL`) in metal on release 3.1 | Not signed off, replaced by release 3.3. It was open on the locked bench's former `STATUS` check; its ECO files stay outside the build and CI | `4e2741d`; runs at `827d9ec` | 054 |
| Release 3.1, 42 spare clusters, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed | `f248f0c` | 050, 054 |
| Release 3.0, `clk` at 833 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, all eight own checks passed | `a70e5ef` | 046 |
| Release 2.0, `clk` at 937 ps | Signed off: `SIGNOFF PASS raker_ice: 28 passed`, every own check passed | `6488b21` | 039 |

Run 056 ran at `ac7c8d6`, with four invalidation and lock cases. Commit
`cf40045` adds the fifth, `inval_during_transfer`, and changes no flow
input; its function checks (bench, coverage, mutants, gate simulation)
passed on run 056's databases, and the landing checks run it. The items
below are open, and none of them is a sign-off item. Each is explained in
the integration notes, section Open items.

| Open item | Figure | Run |
|---|---|---|
| Release 3.4 is not signed off: run 059 failed `electrical`, signal slew at SS on nets of gates that the ECO straightening moved; the fix (`d582491`, far inputs buffered beside their drivers) awaits run 060 | 13 pins over 320 ps, worst 412 ps | 059 |
| Hold in shift mode at FF in release 3.3 (the ECO stage's hold floor acted as 0; given in ps from `757308e`) | +0.4 ps in run 056; +8.5 ps in run 059 | 056, 059 |
| Clock-pin slew at TT and IR drop rose against release 3.1 | 56.4 ps against 60; 1.61% | 056 |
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
| Mutant survivors 21, 93 and 102 of the sign-off bench (102 is 056's 103) | each caught by `make probes` (`runs/057/probe_mutants.txt`) | 056, 057 |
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
`HOME`, pinned to seven cores) passed 12 of 12 steps at commit `acb40da` in
about 18 minutes: the `STORE_FULL` tests, the seven invalidation and lock
cases on the RTL, their failure on release 3.2's RTL and the two new lock
cases' failure on release 3.3's, placement 898 s and the function checks
1,022 s beside it. The commits after `acb40da` change no file that they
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
