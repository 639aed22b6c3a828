# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz.

![Final layout](runs/layout.png)

## Release 1.0

Tag `v1.0`. Every figure below comes from run 018, the release run: `make
signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `406d73f`, every
stage from synthesis to the views in one command, unless a row names another
run. The commits after `406d73f` add this README, the run records, the sign-off
record `runs/signoff.csv`, the layout picture, the pin table, the integration
notes' figures and the pending list, and change no input of the flow.

**The block is not signed off.** The sign-off command's verdict for the
release run is `SIGNOFF FAIL` with 26 checks passed: every functional,
structural, layout and power check passes, and two timing items miss by small
amounts. The project's clock-layer rule count is not zero.

Passed in the release run: lock, design, bench, coverage, mutants, gate
simulation, equivalence, RTL, structure, crossings, size, placement, macros,
grid, routing, DRC (0 markers), LVS, power, IR drop, corners, parasitics,
electrical (slew, capacitance and fanout at every corner), constraints,
exceptions, SDC, goals; setup and hold in `func` at SS, TT and FF; the views
and their checks; the own checks for scan flush, four-state reset simulation,
clock skew, SLVT share and utilization, floorplan and scan targets.

Open, each in `signoff/pending` with its figure and attempts. The run itself
also failed one stale pending row, whose name did not match its item; with
the corrected list, `signoff run --only slack,clocks` on the run-018 build
reports both timing misses as open (`SIGNOFF PARTIAL`, open: slack, clocks).

- Shift-mode hold at FF: -0.3 ps on one endpoint (`read_hold_q[5]` to
  `reg_rdata[5]`); SS and TT pass.
- Port registers from the mean clock arrival at SS: 49.1 ps against 46.85 ps,
  4 of 376 registers (the egress port registers' leaf branch); TT and FF pass.
- Clock-layer rule: 138 trunk nets keep 261.7 um of wiring below M6 away from
  their pins, in 599 short wires and vias. Padding and reserved-track counts
  are 0.
- Mutant survivors 16, 92 and 100 change no port in any cycle (a clock-gate
  enable held on, a reset stage masked by the logic reset, repeated reads of
  unchanged data), so no port-level test can catch them.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup | slack >= 0 at 937 ps | +9.9 ps SS, +144.7 ps TT, +212.9 ps FF | 018 |
| Hold, func | slack >= 0 | +11.3 ps SS, +10.8 ps TT, +7.6 ps FF | 018 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.75 ns; hold +10.5 ps SS, +11.5 ps TT, **-0.3 ps FF** (1 endpoint); output hold +36.6 ps | 018 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass | 018 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 018 |
| Skew, registers and SRAM clock pins | 80 ps | clk 78.8 ps SS, 40.6 ps FF; reg_clk 46.9 ps, 16.9 ps (`clock_skew.tcl`) | 018 |
| Port registers from the mean arrival | 46.85 ps | **49.1 ps SS** (4 of 376), 33.6 ps TT, 25.3 ps FF | 018 |
| Clock-pin slew at TT | 60 ps | 44.9 ps | 018 |
| Signal slew | 320 ps | 0 pins over at every corner | 018 |
| SLVT share | 25% of instances | 8.14% | 018 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.37% (9.56 mV) | 018 |
| Power, workload at TT | none | 82.25 mW | 018 |
| Bin-to-LLR latency | 9 cycles | 8 | 018 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 018 |
| Die area | 34,507 um2 at most | 32,921 um2 | 018 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; mutants 29 of 30 and 18 of 20 | 018 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | **138**, 0, 0 | 018 |
| Scan chains | 8 balanced | 8 chains of 1,104 and 1,105 flops, all flush | 018 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 018 |
| Router checker, DRC deck, LVS | no marker | 0, 0, pass | 018 |
| Starting utilization, outline | 52%, 4:1 | 51.4%; die 362.88 x 90.72 um | 014 |
| Placed cells | about 47,000 estimated | 59,275 synthesized, 65,653 logic instances with tree, repair and hold cells (57.1%) | 018 |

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
  one level and the twelve SRAM clock pins as sinks from the start; the trunk
  nets get a non-default rule and the first pick of M6 and M7 in global
  routing (runs 015, 016).
- ECO on the routed database (`flow/eco.tcl`), one pass a mode. The func pass
  swaps the cells of paths under 10 ps of setup slack to their SLVT flavor,
  which keeps every footprint and wire, buffers the far loads of nets over
  the slew limit and repairs hold; the shift pass repairs hold with the shift
  constraints. Each pass legalizes only what it changed and routes only the
  touched nets, and reads the Liberty as sign-off does, without the clock
  gates' enable condition (runs 016 to 018).
- Power grid (`flow/pdn.tcl`): M1 and M2 rails, M8 and M9 straps, and via
  stacks that keep off the reserved M6 and M7 tracks and land wholly on, or
  clear of, their own M8 straps.

## Using it

You need the tools of this machine: Yosys with `read_slang`, OpenROAD, the
ORFS flow at `$FLOW_HOME` with its ASAP7 platform, KLayout, Verilator,
Icarus, rumur for the protocol models, and the sign-off command `signoff`,
which judges every check of the block. Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: reference model, bench with coverage and mutants beside the flow through placement and scan stitching, placed-database checks, `signoff run --early`, floorplan and scan targets |
| `make bench`, `make function` | The testbench on the RTL; with coverage and mutants |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, scan, cts, grt, route, eco, final); each reruns only when the content of its inputs changed |
| `make signoff` | Rebuild from a clean checkout to GDS, write the views, run `signoff` and the own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | Hand-off views: GDS, LEF, netlists, SPEF and a timing model per corner, standalone SDCs, rule report, pin table, each checked |
| `make scan-flush`, `make xstate`, `make rule-counts`, `make clock-skew`, `make physical-targets`, `make review-grt` | The own checks, one at a time |
| `make model` | Murphi models of the cache protocol and the scheduler pipeline (rumur) |

`build/` holds every result and is not committed; point it at a cache folder
if you like.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking top-level testbench, scan and four-state benches |
| `model/` | Reference model and Murphi models |
| `doc/` | Specification, interface, design review, integration notes |
| `flow/` | Restricted kit, stage settings, outline, floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, constraints, views |
| `scripts/` | Landing checks, sign-off driver, view checks and the own target checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, report excerpts and the layout picture |
