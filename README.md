# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz.

Release 1.3 is release 1.2 with one functional ECO, ECO 1, made on its routed
database: each slice now takes `CONTROL.LLR_SHIFT` when its parameter set is
loaded, so firmware can change the shift under a sustained workload.

![Final layout of run 035, ECO 1 on release 1.2](runs/layout_small.png)

Colours: logic blue, buffers and inverters green, flops orange, clock gates
red, SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures of the ECO 1 database of run 035 (release 1.3), with release 1.2's
(run 032) in brackets where they differ, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup | slack >= 0 at 937 ps | +8.1 ps SS (+10.7), +174.4 ps TT, +245.4 ps FF | 035 |
| Hold, func | slack >= 0 | +20.0 ps SS (+21.6), +15.1 ps TT, +8.7 ps FF | 035 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.75 ns; hold +20.0 ps SS, +15.1 ps TT, +8.7 ps FF | 035 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass | 035 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 035 |
| Skew, registers and SRAM clock pins | 80 ps | clk 59.0 ps SS, 34.6 ps FF; reg_clk 41.3 ps SS, 15.0 ps FF (`clock_skew.tcl`) | 035 |
| Port registers from the mean arrival | 46.85 ps | 32.6 ps SS, 22.9 ps TT, 18.2 ps FF | 035 |
| Clock-pin slew at TT | 60 ps | 58.4 ps | 035 |
| Signal slew | 320 ps | 0 pins over at every corner | 035 |
| SLVT share | 25% of instances | 7.74% | 035 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.10% (7.7 mV, VSS) | 035 |
| Power, workload at TT | none | 82.25 mW (82.22) | 035 |
| Bin-to-LLR latency | 9 cycles | 8 | 035 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 035 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 035 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; mutants 29 of 30 and 18 of 20 | 035 |
| ECO 1 against release 1.2 | cells moved 0; added, removed, resized at most 93, 0, 32; nets rerouted at most 172 | 0; 53, 0, 0; 112; `frozen` passes on ports, pins, pin order, outline and placement | 035 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0, 0, 0 | 035 |
| Scan chains | 8 balanced | 8 chains of 1,107 and 1,106 flops, all flush | 035 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 035 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 035 |
| Starting utilization, outline | 52%, 4:1 | 51.4%; die 362.88 x 90.72 um | 014 |
| Placed cells | about 47,000 estimated | 59,275 synthesized with six lanes (the eight-lane RTL gave 70,259, run 001); 65,851 logic instances with tree, repair, hold and ECO cells (57.2%) | 035 |

The limits are in `signoff/raker_ice.limits.toml`; the ECO's budgets and
its goals on the release 1.2 figures are in `signoff/raker_ice_eco1.toml`.

## State of the block

**The block is signed off at release 1.3**, ECO 1 on release 1.2's database:
every target is met on both databases. Run 035, `make signoff
SIGNOFF_ARGS=--record` on a clean clone, rebuilt release 1.2 and then ECO 1
in one command (3 h 45 min on 8 threads) and gave:

- `SIGNOFF PASS raker_ice: 28 passed` and `SIGNOFF PASS raker_ice_eco1: 29
  passed`; `record` is not applicable in both because `--record` wrote
  `runs/signoff.csv`. `frozen` passes on ports, pins, pin order, outline and
  placement, and all 20 goals of the ECO pass, its budgets and release 1.2's
  figures within 2% among them.
- Own checks, all passed on both databases: scan flush against the planned
  chain lengths, four-state reset simulation, rule counts 0, 0 and 0, clock
  skew, physical targets, floorplan targets and the routed review.
- Views of both databases written and checked (`views: PASS`). The release
  1.2 database came out equal to run 032's in every figure of the sign-off
  command.

The run started at commit `d64fdf4`, and its clone was moved to `3f6cff5`
before the ECO stages began; no input of the release 1.2 stages differs
between the two (`runs/035_release_1_3.rst`). The commits after `3f6cff5`
change only records and documents. `signoff/pending` is empty.

Open, none of them a sign-off item:

- The ECO's detailed route stops once on a pin of an unchanged net
  (DRT-1231, `u_params.active_west[146]/SI`) and succeeds when that net is
  routed again, which `flow/eco1.mk` does by itself; the cause in the router
  was not found.
- Under a sustained workload, slice N's load window spans slice N - 1, so
  firmware cannot tell whether a write in mid-stream reaches slice N or
  N + 1 (as specified; the `LOCK` bit pins it only if set before that
  load starts). The four stages of `swap_delay` follow the lane pipeline's
  depth by the specification alone; a retimed lane needs them changed, which
  the bench would catch.
- A draw of the mutant check with another seed left `!next_locked` stuck at
  1 in `next_may_start` alive (scheduler, not ECO 1): no test locks a set
  after its slice's shadow is loaded.
- Hold at FF is +8.7 ps in both modes, 0.3 ps under release 1.1's +9.0 ps,
  on one path into an SRAM write enable; it meets its limit.
- The trunk passes that follow each ECO pass can leak through a free track
  between two signal wires (one of two nets in a trial, run 030).
- The leaf buffers are not sized for their load when the tree is built.
- Mutant survivors 16, 92 and 100 survive the sign-off command's own
  port-level bench; the probe bench (`make probes`) catches each.

The landing checks (`.ci/run` in a clean clone with an empty `HOME`),
which now also apply ECO 1 and run its testbench, passed 10 of 10 steps at
commit `805593c`, whose checks are those of the head, in about 18 minutes.

## Release notes

### Release 1.3 (run 035, commit `3f6cff5`)

ECO 1 changes when `CONTROL.LLR_SHIFT` takes effect: a slice takes it when
its shadow parameter load starts, the moment that fixes its parameter set,
and keeps it for every LLR, while a read returns the written value at once.
Sixteen flops in `raker_params` carry the shift (the specification's ECO 1
section). The change is `eco/eco1.patch` on a copy of the frozen RTL, bench
and model; `flow/eco1.mk` resynthesizes the copy with the release settings
and adds the new registers and the 37 gates in front of them to the routed
release 1.2 database, with every start cell fixed. The outline, pins, pin
order and LEF abstract are unchanged; the scan chains grow to 1,107 and
1,106 flops. The integration notes list what changes for you.

| Item | Release 1.2 (run 032) | Release 1.3 (run 035) |
|---|---|---|
| Setup, func SS | +10.7 ps | +8.1 ps |
| Hold, FF, func and shift | +8.7 ps | +8.7 ps |
| Port registers from the mean, SS | 32.6 ps | 32.6 ps |
| clk skew, SS (`clock_skew.tcl`) | 59.0 ps | 59.0 ps |
| IR drop, power | 1.10%, 82.22 mW | 1.10%, 82.25 mW |
| Cells added, removed, resized, moved | - | 53, 0, 0, 0 |
| Nets rerouted | - | 112 |
| Wire length | 419,700 um | 420,586 um |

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
| `make ci` | The landing checks: reference model, RTL probes, bench with coverage and mutants beside the flow through placement and scan stitching, the ECO 1 bench on the patched RTL, placed-database checks, `signoff run --early`, floorplan and scan targets |
| `make bench`, `make function` | The testbench on the RTL; with coverage and mutants |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, scan, cts, grt, preroute, route, eco, final); each reruns only when the content of its inputs changed |
| `make signoff` | Rebuild release 1.2 and then ECO 1 from a clean checkout to GDS, write the views of both, run `signoff` and the own checks on both; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make eco1`, `make eco1-views` | ECO 1 on the final release 1.2 database (`flow/eco1.mk`: patch, resynthesis, ECO, route, final stage), and its views |
| `make eco1-bench`, `make eco1-function` | The testbench on the patched RTL; with coverage and mutants |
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
| `eco/` | ECO 1: the patch to the RTL, bench and model, and the design file of the patched copy |
| `signoff/` | Sign-off configurations of release 1.2 and ECO 1, locked limits, open items |
| `runs/` | Run table, run records, report excerpts and the layout pictures |
