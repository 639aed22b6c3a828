# Raker-ICE

Raker-ICE is the wordline interference canceller of a TLC SSD controller. It
streams the soft-sense bins of a 16,384-cell slice and returns 4-bit LLRs for
the slice's three pages, correcting each cell for the charge that a
later-programmed neighbor wordline added. It is one flat ASAP7 block with
twelve 256x64 SRAM macros, built for 1.067 GHz.

![Placed layout](runs/layout.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place at full size (8 lanes, 12 macros, 937 ps), and
placed timing meets the clock at the slow corner. The clock tree, scan
stitching, routing, GDS and the full sign-off run are still open.

## Targets and results

Figures come from commit `6fdbe99` (runs 001 to 006 in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, placed, slow corner | WNS no worse than -47 ps (5%) | WNS +0.2 ps, TNS 0 | run 006 |
| Slice time, unstalled | 2,048 cycles | 2,048 | `test=workload` |
| Bin-to-LLR latency | 9 cycles | 7 | every bench run |
| Bench, coverage, mutants | pass | pass; mutants 30 of 30 and 18 of 20, 2 survivors argued equivalent | run 003 |
| Synthesized cells | 141,000 (1.5 x 94,000) | 70,093 (first synthesis 70,259) | runs 001, 002 |
| Placed cells | about 47,000 estimated | 74,981 | run 006 |
| Starting utilization | 52% | 52.4% (55.6% placed) | runs 002, 006 |
| Outline | 4:1 | die 371.52 x 92.88 um, core 367.20 x 88.56 um | run 002 |
| SLVT share | 25% of instances | 0.1% at placement | run 006 |
| Constraints and taps (`signoff --early`) | pass | PARTIAL, every judged check passed | run 004 |
| Hold, skew, routed timing, IR drop, DRC, LVS, rule counts, gate-level simulation | see the limits | not run yet | |

The limits are in `signoff/raker_ice.limits.toml`. A placed cell count of
74,981 is well above the estimate of about 47,000 instances. Six lanes would
come nearer, but would miss the 2,048-cycle slice, so the design keeps eight
(run 001).

## Using it

You need the tools of this machine: Yosys with `read_slang`, OpenROAD, the
ORFS flow at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus, and the
sign-off command `signoff`, which judges every check of the block. Only its
verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: reference model, bench with coverage and mutants, flow through placement, placed-database checks, `signoff run --early`, floorplan and scan targets |
| `make bench` | The testbench on the RTL, through `signoff` |
| `make function` | Bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | Flow stages; each reruns only when the content of its inputs changed |
| `make model` | Murphi models of the cache protocol and the scheduler pipeline (rumur) |
| `make signoff` | Rebuild from a clean checkout and run the full sign-off |

`build/` holds every result and is not committed; point it at a cache folder
if you like.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and Murphi models |
| `doc/` | Specification, interface, design review |
| `flow/` | Restricted kit, flow settings, floorplan, pins, power grid, scan and constraints |
| `scripts/` | Landing checks and the project's own target checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and the layout picture |
