# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz (release 2.0) and, from release 3.0, for 1.2 GHz.

Release 3.0 is the 1.2 GHz grade: `clk` at 833 ps with release 2.0's
ports, latency, slice time and outline, the lane arithmetic rebalanced over
the same registers. It is signed off: run 046, `make signoff` on a clean
clone of commit `a70e5ef`, gave `SIGNOFF PASS` and every own check passed.
The same block serves the 1.067 GHz grade, since the port delays are
absolute and hold does not depend on the period. Release 2.0, the earlier
1.067 GHz block, builds from commit `6488b21`.

![Final layout of run 046, release 3.0](runs/layout_small.png)

Colours: logic blue, buffers and inverters green, flops orange, clock gates
red, SRAM macros dark grey ([full size](runs/layout.png)).

## Targets and results

Figures of run 046 (release 3.0, 833 ps, commit `a70e5ef`), with release
2.0's (run 039, 937 ps) in brackets where they differ, unless the row names
another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock period (goal `period_clk_ns`) | 0.833 ns at most | 0.833 ns (0.937) | 046 |
| Core clock, setup | slack >= 0 | +4.3 ps SS (+10.1), +101.4 ps TT (+166.7), +157.0 ps FF (+236.7) | 046 |
| Hold, func | slack >= 0 | +11.4 ps SS (+16.0), +12.1 ps TT (+14.4), +10.0 ps FF (+7.2) | 046 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.75 ns; hold +10.5 ps SS, +12.8 ps TT, +8.2 ps FF | 046 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass, bounds of one core period (833 ps) | 046 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 046 |
| Skew, registers and SRAM clock pins | 80 ps | clk 63.8 ps SS (60.2), 35.4 ps FF (30.8); reg_clk 41.5 ps SS, 15.3 ps FF (`clock_skew.tcl`); `clock_skew_ns` 76.5 ps (51.2) | 046 |
| Port registers from the mean arrival | 41.65 ps (5% of 833) | 35.7 ps (`port_skew_ns`; 31.4) | 046 |
| Clock-pin slew at TT | 60 ps | 55.0 ps (56.7) | 046 |
| Signal slew | 320 ps | 0 pins over at every corner (one pin at 416 ps in run 044, mended by the ECO stage) | 046 |
| SLVT share | 25% of instances | 12.18% (6.70%) | 046 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.53% (10.7 mV) (1.34%) | 046 |
| Power, workload at TT at the SDC period (goal `power_mw`) | 58.0 mW at most | 51.45 mW at 833 ps (48.16 at 937 ps) | 046 |
| Bin-to-LLR latency | 9 cycles | 8 | 046 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 046 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 046 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; bench 16 of 16 at 833 ps, coverage 100% and 100%, mutants 29 of 30 and 18 of 20 | 046 |
| Abstract against release 1.3 (outline, every pin, pin table) | no difference | 444 pins, 0 differences | 046 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 0 at the preroute, route, ECO and final stages | 046 |
| Scan chains | 8 balanced | 3 chains of 1,109 and 5 of 1,108 flops (8,867), all flush | 046 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 046 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 046 |
| Starting utilization, outline | 52%, 4:1 | 51.8%; die 362.88 x 90.72 um | 046 |
| Placed cells | about 47,000 estimated | 60,263 synthesized with six lanes; 69,479 logic instances with tree, repair, hold and ECO cells (58.2%) | 046 |

The limits are in `signoff/raker_ice.limits.toml`; the goals, with their
derivations, are in `signoff/raker_ice.toml`.

## State of the block

**The block is signed off at release 3.0, the 1.2 GHz grade.** Run 046,
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit `a70e5ef`
(2 h 15 min on 8 threads), built the block from synthesis to its views and
gave:

- `SIGNOFF PASS raker_ice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record`; the five goals pass, `period_clk_ns`
  0.833 (at most 0.833) and `power_mw` 51.45 (at most 58.0) among them.
  `record` is not applicable because `--record` wrote `runs/signoff.csv`.
- Own checks, all passed: scan flush against the planned chain lengths
  (three of 1,109 and five of 1,108), four-state reset simulation, rule
  counts 0, 0 and 0, clock skew, physical targets, floorplan targets, the
  routed review and the abstract against release 1.3 (444 pins, 0
  differences).
- Views written and checked (`views: PASS`). `signoff/pending` is empty.

Its final database is byte for byte that of run 045 (the ECO stage of
`707af16` run again on run 044's routed database), so runs 044 to 046 agree
in every figure. The record is `runs/046_release_3_0.rst`: the tool's
lines, the failing classes at 833 ps before (run 041) and after, the worst
path of each class, hold at FF, the macro inputs, power by group against
release 2.0, rule counts at every stage and the timing models against
release 2.0's. What changed for release 3.0 is in the specification's
section 1.2 GHz grade; the trials behind it are runs 041 to 045. The commits
after `a70e5ef` change records, documents and two scripts that neither the
flow nor the sign-off runs.

**Release 2.0 was signed off** by run 039, `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit `6488b21` (2 h 17 min on
8 threads), which gave:

- `SIGNOFF PASS raker_ice: 28 passed`; `record` is not applicable because
  `--record` wrote `runs/signoff.csv`. The four goals pass, `power_mw` at
  48.161 against at most 58.
- Own checks, all passed: scan flush against the planned chain lengths,
  four-state reset simulation, rule counts 0, 0 and 0, clock skew, physical
  targets, floorplan targets, the routed review and the abstract against
  release 1.3.
- Views written and checked (`views: PASS`).

The commits after `6488b21` change records, documents, a test case, a make
target and the messages of the abstract check, which passes at the head on
the run's views (`runs/039_release_2_0.rst`). `signoff/pending` is empty.
Release 1.3 builds from commit `d3996c3` with `make signoff`.

The power respin: of release 1.3's 82.25 mW, 34.42 mW was the macros'
clock-edge charge, spent at every edge whether a macro was accessed or not
(run 036). Gated, the twelve macros draw 0.74 mW of internal power in the
workload; the power section's fixed 2 mW a macro (24 mW) stays. Three
recoveries for the logic and the clock tree were judged at placement and
after the tree, and none was taken (run 038).

Open for release 3.0 (runs 044 to 046), none of them a sign-off item:

- The ECO slew repair places a buffer at the centre of a net's far loads
  and does not judge that buffer's own input; behind the `BUFx2` port buffer
  of `scan_mode` it saw 416 ps at SS in run 044. The ECO stage now sizes
  such a driver up to `BUFx6f` (run 045); a driver that is not a buffer is
  still left as it is.
- `clock_skew_ns` is 76.5 ps against the 80 ps target (`clock_skew.tcl`
  63.8 ps over registers and SRAM pins at SS); port registers lie within
  35.7 ps of the mean against 41.65 ps (5% of 833 ps).
- The cache read into the plane windows has +43.0 ps at SS in run 046; its
  worst path starts at the read mux select, whose two
  `BUFx5` stages drive 50 and 79 loads, so it is the class to watch first
  if the floorplan or the macros change.
- Hold at FF is +10.0 ps in `func` and +8.2 ps in shift, within 2 ps of
  release 2.0's; setup at SS is +4.3 ps (release 2.0: +10.1 ps at 937 ps).
- `scripts/failing_classes.tcl` first read extracted parasitics without a
  SPEF round trip and then saw no failing endpoint on a routed database
  where the ECO saw 158; it now writes and reads the SPEF (run 044 record),
  or reads a given one. Its classes and stage tables are the project's own
  reading, not sign-off's: on the command's SS parasitics of run 046 it
  equals the command on register-to-register paths but reads -0.5 ps on the
  `llr_ready` path that the command times at +4.3 ps; the cause was not
  traced.
- 30 `BUFx2` buffers that placement repair put in front of scan inputs in
  the lanes drive nothing from the scan stitch stage on, and stay in the
  final netlist (run 046, read on the stage databases: 0 on the placed
  database, 30 on the stitched one and after). The stitch
  (`flow/scan_stitch.tcl`) disconnects each scan input from its net before
  the chain order and connects it to the previous flop of the chain, and
  leaves a buffer that drove only that input without a load. Each still
  loads the flop output that feeds it. Removing such buffers in the stitch
  would change every stage after it, so it waits for the next rebuild. The
  equivalence, gate simulation and scan flush checks pass.
- The lanes are modules in the netlist, so cell names inside a lane use
  `/` after `u_lane`; the project's scripts accept both forms.

Open from release 2.0, none of them a sign-off item:

- The leaf buffers of the clock tree are not sized for their load. Sized
  for it at the tree stage (run 038), the clock network drew 0.30 mW less
  in an estimate with default activity and the tree needed 170 more hold
  buffers; not taken.
- Hold at FF is +7.2 ps in both modes, on a macro address path, 1.5 ps
  under release 1.3's +8.7 ps; it meets its limit.
- Static IR drop rose from 1.10% to 1.34% while the power fell. The worst
  point (VSS, 9.36 mV) is the trunk buffer `clock_trunk_clkbbabba` (20.3 uW)
  at the first site of a row just east of the macro band; the worst VDD
  point is also a trunk buffer. Release 1.3's worst point was not recorded,
  so the rise was not traced further; it meets the 3% limit.
- The locked bench sees a plane strobe one edge late only through word 0 of
  a slice (11 of its 12 runs fail on it); the probe bench judges every load
  (run 037).
- Under a sustained workload, slice N's load window spans slice N - 1, so
  firmware cannot tell whether a write in mid-stream reaches slice N or
  N + 1 (as specified; the `LOCK` bit pins it only if set before that
  load starts). The four stages of `swap_delay` follow the lane pipeline's
  depth by the specification alone; a retimed lane needs them changed, which
  the bench would catch.
- A draw of the mutant check with another seed left `!next_locked` stuck at
  1 in `next_may_start` alive (scheduler), because the locked bench never
  locks a set after its slice's shadow is loaded. The probe bench's late
  lock probe does, and fails on that change (run 040).
- The trunk passes that follow each ECO pass can leak through a free track
  between two signal wires (one of two nets in a trial, run 030).
- Mutant survivors 16, 92 and 100 survive the sign-off command's own
  port-level bench; the probe bench (`make probes`) catches each.
- Release 1.3's timing models are not in the repository, so release 2.0's
  were not compared with them arc by arc.
- `runs/signoff.csv` keeps release 1.3's `raker_ice_eco1` rows, which the
  sign-off command left in place; no configuration of the head names that
  level.

The landing checks (`.ci/run` in a clean clone with an empty `HOME`) passed
8 of 8 steps at commit `1fd46b0` in about 16.5 minutes (placement 892 s, the
function checks 955 s beside it), and at `95b4e68` before; the commits after
`1fd46b0` change no file that they read.

## Release notes

### Release 3.0 (run 046, commit `a70e5ef`)

The 1.2 GHz grade. `clk` runs at 833 ps with release 2.0's ports, latency,
slice time, credit rule, register map, outline, pins, pin order and LEF
abstract, so the block is cycle-identical to release 2.0 at its ports; the
same block serves the 1.067 GHz grade at 937 ps. The lane arithmetic is
rebalanced over the same six registers: a one-hot cell select, the mean
select registered before the subtract, squares read from a table by the
signed difference, the scale recoded into a shift and one extra term, the
pairwise minima one stage earlier and the sign and magnitude of each raw LLR
one stage earlier. The queue's read pointer is one-hot, and the beat counter
and its last-beat flags are registers, so that `sense_valid` only selects
between held values. Each lane is mapped as its own module, placement gives
every gate on a path within 50 ps of zero its SLVT flavor, and the ECO stage
sizes up a weak buffer that drives one of its slew buffers. The constraints
put `clk` and every one-period bound at 833 ps; no exception inside `clk`.
Timing closes at 833 ps (setup +4.3 ps at SS, hold +10.0 ps at FF in
`func`, +8.2 ps in shift) at 51.45 mW (48.16 mW in release 2.0 at 937 ps),
SLVT 12.18%, `clock_skew_ns` 76.5 ps. New netlist, GDS, DEF, SPEF, timing
models and scan order; the integration notes list what changes for chip
integration. Records: runs 040 to 046; the release run is run 046.

### Release 2.0 (run 039, commit `6488b21`)

Each `raker_sram` now clocks its macro through `raker_clock_gate`, enabled
by the registered chip enable, with `scan_en` as the test enable, so a
macro sees a clock edge only in a cycle in which it reads or writes (the
specification's section Macro clock gates). The gate stands in the macro's
channel, one level below a tap, and drives the macro's own leaf buffer; the
tree balances it like every other gate. ECO 1's slice shift is ordinary RTL
now, and the block is built from RTL in one `make signoff`. The outline,
pins, pin order and LEF abstract equal release 1.3's; the scan chains keep
1,107 and 1,106 flops. The integration notes list what changes for you.

| Item | Release 1.3 (run 035) | Release 2.0 (run 039) |
|---|---|---|
| Power, workload at TT | 82.25 mW | 48.16 mW |
| Macro, combinational, sequential, clock network | 59.97, 11.34, 5.54, 5.39 mW | 26.29, 11.05, 5.55, 5.27 mW |
| Setup, func SS | +8.1 ps | +10.1 ps |
| Hold, FF, func and shift | +8.7 ps | +7.2 ps |
| Port registers from the mean, SS | 32.6 ps | 24.9 ps |
| clk skew, SS (`clock_skew.tcl`) | 59.0 ps | 60.2 ps |
| SRAM clock pins, SS | 413.0 to 437.3 ps | 421.3 to 440.5 ps |
| IR drop | 1.10% | 1.34% |
| Wire length | 420,586 um | 419,886 um |

### Release 1.3 (run 035, commit `3f6cff5`)

Release 1.3 builds from commit `d3996c3` with `make signoff`; the ECO 1
files named below are in that commit and no longer in the head.

ECO 1 changes when `CONTROL.LLR_SHIFT` takes effect: a slice takes it when
its shadow parameter load starts, the moment that fixes its parameter set,
and keeps it for every LLR, while a read returns the written value at once.
Sixteen flops in `raker_params` carry the shift (the specification's section
Slice shift). The change is `eco/eco1.patch` on a copy of the frozen RTL, bench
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
| `make ci` | The landing checks: reference model, RTL probes, bench with coverage and mutants beside the flow through placement and scan stitching, placed-database checks, `signoff run --early`, floorplan targets |
| `make bench`, `make function` | The testbench on the RTL; with coverage and mutants |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, scan, cts, grt, preroute, route, eco, final); each reruns only when the content of its inputs changed |
| `make signoff` | Build the block from a clean checkout to GDS, write its views, run `signoff` and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | Hand-off views: GDS, LEF, netlists, SPEF and a timing model per corner, standalone SDCs, rule report, pin table, each checked |
| `make abstract-check`, `make abstract-moved-pin` | The views' outline, pins and pin table against release 1.3's (`signoff/release_1_3_abstract.txt`); the same check on a copy with one pin moved, which must fail |
| `make scan-flush`, `make xstate`, `make rule-counts`, `make clock-skew`, `make physical-targets`, `make review-grt` | The own checks, one at a time |
| `make probes` | Hierarchical probes on the RTL: gated clocks idle, port reset edges, SRAM reads a slice, no slice admitted under a `LOCK` bit set after its shadow load, the registered last-beat flag against the beat count and a one-hot queue read pointer |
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
| `scripts/` | Landing checks, sign-off driver, view checks, the own target checks and the functional-ECO patch finder |
| `tests/cases/` | Bad inputs that the checks must fail on: RTL patches for the probe bench, a moved pin for the abstract check |
| `signoff/` | Sign-off configuration with the power goal, locked limits, release 1.3's abstract reference, open items |
| `runs/` | Run table, run records, report excerpts and the layout pictures |
