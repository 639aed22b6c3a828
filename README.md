# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with
twelve 256x64 SRAM macros, built for 1.067 GHz.

![Final layout](runs/layout.png)

The block is **not signed off**. It is built at full size (8 lanes, 12
macros, 937 ps) from RTL to GDS, with scan, clock trees, routing and an ECO
stage, and the whole sign-off has run on it (runs 011 and 012, the second
from a clean checkout, with equal figures): `SIGNOFF FAIL`,
with 21 checks passed and every miss listed in `signoff/pending`. The main
misses are clock skew after routing (about 150 ps against 80 ps) and the
setup and hold misses that follow from it, the clock-pin slew of the fill
registers' leaf nets, router-checker and DRC markers, and 172 clock trunk
nets with some wiring below M6.

## Targets and results

Figures come from run 011, built with the flow scripts of commit `cd9f329`
(two stage databases of that run were taken by hand, see its record), unless
the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup, slow corner | slack >= 0 at 937 ps | -281.7 ps, 1,348 endpoints (TT +8.8 ps, FF +127.8 ps) | 011 |
| Hold, func | slack >= 0 | -100.4 ps SS, -126.8 ps FF | 011 |
| Scan shift, 100 MHz | slack >= 0 | setup +4.90 ns; hold -337.8 ps between the two trees | 011 |
| Register port, 250 MHz | 2.0 ns each way | budgets set; `reg_clk` paths are within the setup and hold figures above; crossings pass | 011 |
| Port budgets, request and sense 420 ps, fill 375 ps, egress 375 ps | as given | set in the SDC; the check `sdc` passes | 011 |
| Skew, registers and SRAM clock pins | 80 ps | clk 185.0 ps slow, 167.1 ps fast; reg_clk 33.2 ps, 6.5 ps (`clock_skew.tcl`) | 011 |
| Port registers from the mean arrival | 46.85 ps | 139.0 ps | 011 |
| Clock-pin slew at TT | 60 ps | 311.4 ps | 011 |
| SLVT share | 25% of instances | 1.58% | 011 |
| Static IR drop per rail, 2 mW per SRAM | 3% | 2.52% (17.6 mV) | 011 |
| Bin-to-LLR latency | 9 cycles | 7 | 011 |
| Slice time, unstalled | 2,048 cycles | 2,048 | 011 |
| Bench, coverage, mutants, gate simulation, equivalence, crossings | pass | pass; lines and branches 100%; mutants 30/30 and 18/20 | 011 |
| Rule counts (clock layers, padding, reserved tracks) | 0 each | 172, 0, 0 | 011 |
| Scan chains | 8 balanced | 8 chains of 1,106 and 1,107 flops, all flush | 011 |
| Four-state reset simulation | no unknown control output | pass on RTL and final netlist | 011 |
| Router checker, DRC deck, LVS | no marker | 35,313, 25,540, 4 missing GDS shapes | 011 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written and checked for ports (`make views`) | 011 |
| Starting utilization, outline | 52%, 4:1 | 52.3%; die 371.52 x 92.88 um | 002 |
| Placed cells | about 47,000 estimated | 79,835 with repair, tree and hold buffers (59.2%) | 011 |

The limits are in `signoff/raker_ice.limits.toml`. The cell count is well
above the estimate of about 47,000 instances. Six lanes would come nearer,
but would miss the 2,048-cycle slice, so the design keeps eight (run 001).

## RTL freeze and outline

The RTL is frozen at commit `fa12a3a`, the last RTL change (the egress port
data hold, asked for by the four-state simulation). The outline follows from
52% starting utilization at a 4:1 aspect:

| Quantity | Value |
|---|---|
| Synthesized chip area | 16,836.8 um2, of which synthesis counts 688.0 um2 per macro |
| Standard-cell area | 8,581.1 um2 |
| Macro area | 8,426.9 um2 (12 x 16.72 x 42.00 um) |
| Core at 52% | 32,707.7 um2 wanted, 367.20 x 88.56 um built (32,519 um2, 52.3%) |
| Die | 371.52 x 92.88 um with 2.16 um margins |

`flow/outline.tcl` derives these figures from the synthesized netlist at the
floorplan stage. Scan adds about 646 um2 on top, after the outline is fixed.

## What is open

- Clock skew after routing. The tree is balanced on placement estimates
  (50 ps there), but routed and extracted the `clk` arrivals spread over
  185 ps at the slow corner. Balancing again on the routed database, before the ECO's timing
  repair, is the next step and has not been run.
- Setup and hold misses that follow from the skew, and shift-mode hold
  between the `reg_clk` and `clk` trees, which one tester clock reaches about
  330 ps apart.
- Clock-pin slew on the fill registers' leaf nets, and signal slew on long
  repair-buffer nets.
- Router-checker markers (mostly M2 minimum area) and DRC deck markers
  (mostly V1 enclosure and power-grid V8 spacing), and 4 GDS shapes missing
  for LVS.
- Buffers on the scan ports, and `runs/signoff.csv` for the check `record`.
- `make signoff` from a clean checkout of `cd9f329` (run 012) rebuilt the
  block to GDS and views and gave the same figures as run 011. Its sign-off
  step met files that an earlier, stopped run had left in its output folder,
  so the command was run once more by hand on the same build.

## Using it

You need the tools of this machine: Yosys with `read_slang`, OpenROAD, the
ORFS flow at `$FLOW_HOME` with its ASAP7 platform, KLayout, Verilator,
Icarus, rumur for the protocol models, and the sign-off command `signoff`,
which judges every check of the block. Only its verdict SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: reference model, bench with coverage and mutants, flow through placement and scan stitching, placed-database checks, `signoff run --early`, floorplan and scan targets |
| `make bench`, `make function` | The testbench on the RTL; with coverage and mutants |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, scan, cts, grt, route, eco, final); each reruns only when the content of its inputs changed |
| `make signoff` | Rebuild from a clean checkout to GDS, write the views, run `signoff` and the own checks |
| `make views` | Hand-off views: GDS, LEF, DEF, netlists, SPEF and a timing model per corner, SDCs, pin order |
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
| `flow/` | Restricted kit, stage settings, floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, constraints |
| `scripts/` | Landing checks, sign-off driver and the own target checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, report excerpts and the layout picture |
