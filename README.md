# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with six
estimation lanes and twelve 256x64 SRAM macros, built for 1.067 GHz.

![Final layout](runs/layout.png)

The block is **not signed off**. It is built at full size (6 lanes, 12
macros, 937 ps) from RTL to GDS, with scan, scripted clock trees, routing and
an incremental ECO stage, and the whole sign-off has run on it. The last run,
run 015, gave `SIGNOFF FAIL` with 22 checks passed, with every miss listed in `signoff/pending`. The
remaining misses are setup at the slow corner in the lanes' second stage,
shift-mode hold on the scan inputs, a few slew pins, six M8 DRC markers at the
power grid's landings, and trunk wiring below M6 on 160 clock nets.

## Targets and results

Figures come from run 015, the stage-by-stage build of the flow scripts of
commit `44a95e8` with `scripts/signoff.sh --reuse`, unless the row names
another run. A `make signoff` of the release commit from a clean checkout is
running and will replace them.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup, slow corner | slack >= 0 at 937 ps | -47.2 ps on 270 endpoints (TT +135.1 ps, FF +204.5 ps) | 015 |
| Hold, func | slack >= 0 | +8.8 ps SS, +10.8 ps TT, +7.0 ps FF | 015 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.74 ns; hold -80.5 ps SS on the scan inputs; output hold +90.7 ps | 015 |
| Register port, 250 MHz | 2.0 ns each way | inside the figures above; crossings pass | 015 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; `sdc`, `constrained` and `exceptions` pass | 015 |
| Skew, registers and SRAM clock pins | 80 ps | clk 75.5 ps slow, 37.4 ps fast; reg_clk 46.0 ps, 16.9 ps (`clock_skew.tcl`) | 015 |
| Port registers from the mean arrival | 46.85 ps | 45.8 ps | 015 |
| Clock-pin slew at TT | 60 ps | 43.0 ps | 015 |
| Signal slew | 320 ps | 3 pins over at SS, 20 at FF, worst 342.2 ps | 015 |
| SLVT share | 25% of instances | 2.97% | 015 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 1.37% VDD, 1.16% VSS | 015 |
| Power, workload at TT | none | 82.0 mW | 015 |
| Bin-to-LLR latency | 9 cycles | 8 | 015 |
| Slice time, unstalled | 2,731 cycles | 2,731 | 015 |
| Die area | 34,507 um2 at most | 32,921 um2 | 014 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; mutants 29 of 30 and 18 of 20 | 015 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 160, 0, 0 | 015 |
| Scan chains | 8 balanced | 8 chains of 1,104 and 1,105 flops, all flush | 015 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 015 |
| Router checker, DRC deck, LVS | no marker | 0, 6 (M8.L.1 and M8.S.1), pass | 015 |
| Starting utilization, outline | 52%, 4:1 | 51.4%; die 362.88 x 90.72 um | 014 |
| Placed cells | about 47,000 estimated | 59,287 synthesized, 65,736 placed with tree, repair and hold cells (57.1%) | 014, 015 |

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

## What is open

- Setup at the slow corner: -47.2 ps on 270 endpoints, in the lanes'
  second stage (cell offset through the 64:1 plane-window select), which met
  timing at placement with ideal clocks and loses to the local skew between
  the stage gates' branches. The ECO repairs hold only, because setup repair
  on the routed database crashed in every form tried (run 013).
- Shift-mode hold on the `scan_in` paths into each chain's first flop:
  -80.5 ps at SS (run 015, before those ports had buffers).
- Signal slew on 3 pins at SS and 20 at FF, up to 342.2 ps against 320.
- Six DRC markers (M8.L.1, M8.S.1) at the power grid's M8 landings.
- The clock-layer rule: 160 trunk nets keep 255 um of wiring below M6 away
  from their pins, mostly clock-gate outputs in the crowded parameter area.
- Mutant survivors 16, 92 and 100 change no port in any cycle (a clock-gate
  enable held on, a reset stage that is masked by the logic reset, repeated
  reads of unchanged data), so no port-level test can catch them.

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
