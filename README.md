# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz.

![Final layout of run 027](runs/027/layout.png)

## State of the block

**The block is not signed off.** The sign-off command gives `SIGNOFF PASS`
for release 1.1, but one own check still fails: the clock-layer rule
count (85 trunk nets).

Release 1.1 is the flow of commit `81f27a0`, with the records of its
release run committed on top. Its figures come from run 027, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of `81f27a0`, every stage from
synthesis to the views in one command (2 h 19 min on 8 threads). There is
no tag, because only the branch lands.

- Sign-off command: `SIGNOFF PASS raker_ice: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`. `record` is not
  applicable because `--record` writes `runs/signoff.csv` instead of
  comparing it.
- Own checks passed: scan flush (8 of 8 chains), four-state reset
  simulation, clock skew, physical targets, floorplan targets and the
  routed review.
- Own check failed: the rule counts. 85 clock trunk nets keep 144.9 um of
  wiring below M6 away from their pins, in 103 short wires and vias.
  Padding and reserved-track counts are 0. Three attempts aimed at the
  causes that run 019 classified gave 93, 85 and 86 nets (runs 021, 022,
  024), and the item is listed in `signoff/pending`. Run 029 showed that
  the shapes left are pin-to-pin joins of one trunk net on M2 to M4, not
  escapes around signal wires: the trunks routed with no signal at all
  gave 83 nets. The head's preroute stage routes the trunks first with M2
  to M5 blocked outside each pin's window, which gives 49 nets and 57
  shapes at routing (run 029); no ECO or sign-off has run on it yet.

Also open:

- In release 1.1 the ECO's printed func output hold is the worst path of
  the `reg_clk` group, not the design's worst (61.5 ps printed against
  sign-off's 48.3 ps at FF). The decision to repair again counts every
  group, so no repair was missed. The head prints the least slack over the
  groups, which agrees with sign-off (run 028); no full build of the head
  has been run since.
- Mutant survivors 16, 92 and 100 survive the sign-off command's own
  port-level bench; the probe bench (`make probes`) catches each.

The head of this branch differs from release 1.1 in the preroute stage
(run 029), in the ECO's printed timing figures (run 028) and in the rule
script, which now also reads the router's patches (the same 85 nets and
103 shapes on run 027's database). The head has been built only up to
detailed routing, so a clean `make signoff` of the head is the next run.
The landing checks (`.ci/run` in a clean clone with an empty `HOME`)
passed 8 of 8 steps at commit `19276c2`, whose checks are those of the
head.

## Release 1.1

Changes since release 1.0, with the release runs' figures (run 018 for
1.0, run 027 for 1.1):

| Item | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| Verdict of the sign-off command | `SIGNOFF FAIL`, 26 passed | `SIGNOFF PASS`, 28 passed | |
| Shift hold, FF | -0.3 ps | +9.0 ps | The ECO times each mode and corner in a session of its own, with the SDC read after the parasitics, and mends each endpoint under 3 ps with delay buffers |
| Port registers from the mean, SS | 49.1 ps | 32.5 ps (23.3 TT, 18.5 FF) | Leaf buffers beside their gates, and the ECO balances the port registers' leaves on the routed clock nets |
| clk skew, SS and FF (`clock_skew.tcl`) | 78.8 ps, 40.6 ps | 59.5 ps, 34.8 ps | as above |
| `clock_skew_ns` of the sign-off command | 92.4 ps | 73.3 ps | as above |
| Setup, func SS | +9.9 ps | +10.2 ps | |
| Clock-layer rule | 138 nets, 599 shapes | 85 nets, 103 shapes | Leaf buffers beside their gates, rail stacks on alternate M9 straps |
| Clock-pin slew, TT | 44.9 ps | 58.6 ps | The leaf buffers beside their gates gave 63.8 ps on 14 pins in run 022; the ECO's TT session now finds such pins and takes their leaf buffer a size up |
| IR drop | 1.37% | 1.10% | Rail stacks on alternate M9 straps |
| Die area limit | none | 32,921 um2 (32,920.5 um2 used) | Locked limit added |
| Mutant survivors 16, 92, 100 | no test | each caught by the probe bench on the RTL | `make probes`, in CI |

Release 1.0 is commit `8b53f7a`, with figures from run 018 (clean checkout
of `406d73f`). Its verdict was `SIGNOFF FAIL` with 26 checks passed: shift
hold at FF missed by 0.3 ps on one endpoint, the port registers at SS sat
49.1 ps from the mean against 46.85 ps, and the clock-layer rule counted
138 nets.

## Targets and results

Figures of run 027 (release 1.1) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup | slack >= 0 at 937 ps | +10.2 ps SS, +172.8 ps TT, +240.0 ps FF | 027 |
| Hold, func | slack >= 0 | +21.6 ps SS, +15.4 ps TT, +9.0 ps FF | 027 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.75 ns; hold +21.6 ps SS, +15.4 ps TT, +9.0 ps FF | 027 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass | 027 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 027 |
| Skew, registers and SRAM clock pins | 80 ps | clk 59.5 ps SS, 34.8 ps FF; reg_clk 41.6 ps SS, 15.4 ps FF (`clock_skew.tcl`) | 027 |
| Port registers from the mean arrival | 46.85 ps | 32.5 ps SS, 23.3 ps TT, 18.5 ps FF | 027 |
| Clock-pin slew at TT | 60 ps | 58.6 ps | 027 |
| Signal slew | 320 ps | 0 pins over at every corner | 027 |
| SLVT share | 25% of instances | 7.99% | 027 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.10% (7.7 mV, VSS) | 027 |
| Power, workload at TT | none | 82.25 mW | 027 |
| Bin-to-LLR latency | 9 cycles | 8 | 027 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 027 |
| Die area | 32,921 um2 at most | 32,920.5 um2 | 027 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; mutants 29 of 30 and 18 of 20 | 027 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | **85**, 0, 0 | 027 |
| Scan chains | 8 balanced | 8 chains of 1,104 and 1,105 flops, all flush | 027 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 027 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 027 |
| Starting utilization, outline | 52%, 4:1 | 51.4%; die 362.88 x 90.72 um | 014 |
| Placed cells | about 47,000 estimated | 59,275 synthesized, 65,792 logic instances with tree, repair and hold cells (57.1%) | 027 |

The limits are in `signoff/raker_ice.limits.toml`.

## Six lanes, RTL freeze and outline

The first synthesis of the complete eight-lane RTL gave 70,259 cells against
an estimate of about 47,000. The block is therefore built with six lanes, the
lane count in the accepted range nearest the estimate, and throughput scales
with it: six cells a cycle, 2,731 cycles a slice. An ingress and an egress
gearbox keep the ports' eight-cell beats. The six-lane synthesis, 59,287 cells
against the plan's 60,000, is the planned size (run 014).

The RTL is frozen at commit `9b10ba6`. The outline follows from 52% starting
utilization at a 4:1 aspect and is committed as `flow/outline.mk`:

| Quantity | Value |
|---|---|
| Synthesized chip area | 15,761.3 um2, of which synthesis counts 688.0 um2 per macro |
| Standard-cell area | 7,505.6 um2 |
| Macro area | 8,426.9 um2 (12 x 16.72 x 42.00 um) |
| Core | 358.56 x 86.40 um at 51.4% |
| Die | 362.88 x 90.72 um (32,921 um2) with 2.16 um margins |

## How the block is closed

- Clock trees: `flow/clock_tree.tcl` builds an H-tree from each clock pin on
  M6 and M7, with the clock gates of the lanes, cache and parameter words at
  one level and the twelve SRAM clock pins as sinks from the start. The
  trunk nets get a non-default rule and the first pick of M6 and M7 in
  global routing (runs 015, 016). Each gate's leaf buffers stand in the rows
  beside it, inputs under its output, so that the gate net stays within pin
  reach (run 021).
- ECO on the routed database (`flow/eco.tcl`), one pass a mode. The func
  pass first balances the port registers' clock leaves on the extracted
  clock nets: a late leaf changes to LVT, an early one gets a delay stage
  beside it. It then swaps the cells of paths under 10 ps of setup slack to
  their SLVT flavor, which keeps every footprint and wire, buffers nets over
  the slew limit and repairs hold. The shift pass repairs hold with the
  shift constraints. `flow/eco_timing.tcl` then times each mode and corner
  in a session of its own, as sign-off does. A mode with an endpoint under
  3 ps of hold, func setup under zero at SS, or a clock pin over 59 ps of
  slew at TT gets another pass, which puts delay buffers in front of those
  endpoints and takes the leaf buffers of those clock pins a size up, for
  up to three rounds. Each pass legalizes only what it changed and routes
  only the touched nets (runs 016 to 025).
- Clock pre-route (`flow/preroute_stage.tcl`, from commit `731074a`, after
  release 1.1): the trunk nets route alone before the signals, with M2 to
  M5 blocked outside a 0.33 um window at each trunk pin, so that pins of
  one trunk a few microns apart join on M6 and M7. It runs as a stage of
  its own because the detailed router keeps the obstructions of its first
  run in a session (run 029).
- Power grid (`flow/pdn.tcl`): M1 and M2 rails, M8 and M9 straps, and via
  stacks that keep off the reserved M6 and M7 tracks and land wholly on, or
  clear of, their own M8 straps. Successive rails of a net join alternate M9
  straps (run 022).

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

`build/` holds every result and is not committed; point it at a cache folder
if you like.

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
| `runs/` | Run table, run records, report excerpts and the layout picture |
