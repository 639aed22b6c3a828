# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz.

![Final layout of run 032](runs/layout_small.png)

Colours: logic blue, buffers and inverters green, flops orange, clock gates
red, SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures of run 032 (release 1.2) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup | slack >= 0 at 937 ps | +10.7 ps SS, +174.3 ps TT, +244.7 ps FF | 032 |
| Hold, func | slack >= 0 | +21.6 ps SS, +15.1 ps TT, +8.7 ps FF | 032 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.75 ns; hold +21.6 ps SS, +15.1 ps TT, +8.7 ps FF | 032 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass | 032 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 032 |
| Skew, registers and SRAM clock pins | 80 ps | clk 59.0 ps SS, 34.6 ps FF; reg_clk 41.3 ps SS, 15.0 ps FF (`clock_skew.tcl`) | 032 |
| Port registers from the mean arrival | 46.85 ps | 32.6 ps SS, 22.9 ps TT, 18.2 ps FF | 032 |
| Clock-pin slew at TT | 60 ps | 58.4 ps | 032 |
| Signal slew | 320 ps | 0 pins over at every corner | 032 |
| SLVT share | 25% of instances | 7.75% | 032 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.10% (7.7 mV, VSS) | 032 |
| Power, workload at TT | none | 82.22 mW | 032 |
| Bin-to-LLR latency | 9 cycles | 8 | 032 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 032 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 032 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; mutants 29 of 30 and 18 of 20 | 032 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0, 0, 0 | 032 |
| Scan chains | 8 balanced | 8 chains, all flush | 032 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 032 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 032 |
| Starting utilization, outline | 52%, 4:1 | 51.4%; die 362.88 x 90.72 um | 014 |
| Placed cells | about 47,000 estimated | 59,275 synthesized with six lanes (the eight-lane RTL gave 70,259, run 001); 65,798 logic instances with tree, repair and hold cells (57.1%) | 032 |

The limits are in `signoff/raker_ice.limits.toml`.

## State of the block

**The block is signed off at release 1.2:** every target is met. Run 032,
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
`ec1b0ba`, every stage from synthesis to the views in one command (3 h 14
min on 8 threads, on a shared machine), gave:

- Sign-off command: `SIGNOFF PASS raker_ice: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`. `record` is not
  applicable because `--record` writes `runs/signoff.csv` instead of
  comparing it.
- Own checks, all passed: scan flush (8 of 8 chains), four-state reset
  simulation, rule counts (clock layers 0, padding 0, reserved tracks 0),
  clock skew, physical targets, floorplan targets and the routed review.
- Views rebuilt and checked from the release database: `views: PASS`.

The release run's own summary line read "not signed off" although every
check had passed, because `scripts/signoff.sh` compared the command's whole
verdict line with `SIGNOFF PASS`. Commit `27d95b3` fixes the comparison;
run 033 re-ran the sign-off command and the own checks with the fixed
script on the release build (`--reuse`): `SIGNOFF PASS raker_ice: 29
passed` (its `record` check compared the figures with release 1.1's
`runs/signoff.csv`, then committed, and passed), every own check passed, and
the summary read "signoff: signed off".

The commits after `ec1b0ba` change only that summary line, records,
documents and the layout pictures. `signoff/pending` is empty. There is no
tag, because only the branch lands.

Open, none of them a sign-off item:

- Hold at FF is +8.7 ps in both modes, 0.3 ps under release 1.1's +9.0 ps,
  on one path into an SRAM write enable. It meets its limit; it moved with
  the clock routing of the preroute stage (run 031 gives the same figure).
- The trunk passes that follow each ECO pass can leak through a free track
  between two signal wires (one of two nets in a trial, run 030). Release
  1.2's ECO gave them nothing to route.
- The leaf buffers are not sized for their load when the tree is built; the
  ECO still takes a few a size up for clock-pin slew.
- Mutant survivors 16, 92 and 100 survive the sign-off command's own
  port-level bench; the probe bench (`make probes`) catches each.

The landing checks (`.ci/run` in a clean clone with an empty `HOME`)
passed 8 of 8 steps at commit `2c3599e`, whose checks are those of the
head.

## Release notes

### Release 1.2 (run 032, commit `ec1b0ba`)

The clock trunks now route in passes before the signals, each pass in a tool
session of its own. Pass 0 routes every trunk with M2 to M5 open only in a
0.33 um window at each trunk pin. Every shape that it left beyond 1.0 um of
its own pins ran through another trunk's window in the clock-gate columns
(57 of 57, run 030). Each later pass routes a group of those nets again,
with windows at least 0.1 um apart, with M2 to M5 blocked in a 0.5 um ring
around each window and the other nets keeping their wires: 49, 23, 11, 3
and 0 nets over five passes. After each ECO pass, any trunk net that the
ECO routed again and that left its pins' reach would be routed the same
way. How the flow closes the block is in the integration notes.

| Item | Release 1.1 (run 027) | Release 1.2 (run 032) |
|---|---|---|
| Own checks | rule counts fail | all pass |
| Clock-layer rule, nets and shapes | 85, 103 | 0, 0 (also 0 after the preroute, route and ECO stages) |
| Setup, func SS | +10.2 ps | +10.7 ps |
| Hold, FF, func and shift | +9.0 ps | +8.7 ps |
| Port registers from the mean, SS | 32.5 ps | 32.6 ps |
| clk skew, SS and FF (`clock_skew.tcl`) | 59.5 ps, 34.8 ps | 59.0 ps, 34.6 ps |
| `clock_skew_ns` of the sign-off command | 73.3 ps | 70.7 ps |
| Clock-pin slew, TT | 58.6 ps | 58.4 ps |
| IR drop, power | 1.10%, 82.25 mW | 1.10%, 82.22 mW |
| Wire length | 420,531 um | 419,700 um |
| Flow time, routing | route stage 21 min, on a machine of its own | preroute stage 34 min and route stage 32 min, on a machine shared with run 031 |

### Release 1.1 (run 027, commit `81f27a0`)

`SIGNOFF PASS` with 28 checks passed; the own clock-layer rule count failed
at 85 nets. Against release 1.0: shift hold at FF -0.3 to +9.0 ps, port
registers from the mean at SS 49.1 to 32.5 ps, clk skew 78.8 to 59.5 ps at
SS, IR drop 1.37% to 1.10%, clock-layer rule 138 to 85 nets. Its records
are in commit `df4e25f` and `runs/027_release_1_1.rst`.

### Release 1.0 (run 018, commit `8b53f7a`)

`SIGNOFF FAIL` with 26 checks passed: shift hold at FF missed by 0.3 ps on
one endpoint, the port registers at SS sat 49.1 ps from the mean against
46.85 ps, and the clock-layer rule counted 138 nets.

## Using it

You need the tools of this machine: Yosys with `read_slang`, OpenROAD, the
ORFS flow at `$FLOW_HOME` with its ASAP7 platform, KLayout, Verilator,
Icarus, rumur for the protocol models, and the sign-off command `signoff`,
which judges every check of the block. Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: reference model, RTL probes, bench with coverage and mutants beside the flow through placement and scan stitching, placed-database checks, `signoff run --early`, floorplan and scan targets |
| `make bench`, `make function` | The testbench on the RTL; with coverage and mutants |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, scan, cts, grt, preroute, route, eco, final); each reruns only when the content of its inputs changed |
| `make signoff` | Rebuild from a clean checkout to GDS, write the views, run `signoff` and the own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | Hand-off views: GDS, LEF, netlists, SPEF and a timing model per corner, standalone SDCs, rule report, pin table, each checked |
| `make scan-flush`, `make xstate`, `make rule-counts`, `make clock-skew`, `make physical-targets`, `make review-grt` | The own checks, one at a time |
| `make probes` | Hierarchical probes on the RTL: gated clocks idle, port reset edges, SRAM reads a slice |
| `make model` | Murphi models of the cache protocol and the scheduler pipeline (rumur) |
| `make picture` | The layout pictures of `runs/` from the final database |

`build/` holds every result and is not committed; point it at a cache folder
if you like. How the flow builds and closes the block is described in the
integration notes (`doc/integration.rst`, section "How the block is built").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking top-level testbench, scan, four-state and probe benches |
| `model/` | Reference model and Murphi models |
| `doc/` | Specification, interface, design review, integration notes |
| `flow/` | Restricted kit, stage settings, outline, floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, constraints, views |
| `scripts/` | Landing checks, sign-off driver, view checks and the own target checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, report excerpts and the layout pictures |
