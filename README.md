# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, run signoff_1](runs/signoff_1.png)

The picture is the routed and recovered block of run signoff_1: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge.

## Targets and results

Layout figures come from run signoff_1, built by `make signoff` from commit
b1a23a4, with the ECO and recovery stages of commit a2d1f89; timing, power,
IR and clock figures are the sign-off command's. Bench, coverage and mutant
figures come from the same sign-off runs (testbench of commit 80d5506). SRAM
timing rests on the macros' typical view and is an estimate.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.016 / +0.010 ns | signoff_1 |
| hold at SS, TT, FF | 0 ns | +0.0002 / +0.011 ns worst (FF) | signoff_1 |
| shift mode (100 MHz) | setup and hold met | +3.72 / +3.59 ns setup, hold as in func | signoff_1 |
| clock-pin slew at TT | 60 ps | 24.1 / 24.0 ps | signoff_1 |
| port register skew, clk_core | 5% of the period or 30 ps | 33 ps against 58.8 ps | signoff_1 |
| routing | no violation | 2 M4 spacing markers at the weight macros' rd_out[0]; floorplan fixed since (RR-1), not yet rerouted | signoff_1 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | signoff_1 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD, 1.02% VSS at 62.0 mW | signoff_1 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 24.6%, RVT 55.6% before; SLVT 5.8%, RVT 90.1% after | signoff_1 (own check) |
| leakage at TT | recovered | 0.995 mW before, 0.830 mW after | signoff_1 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 72,578 placed with hold buffers | signoff_1 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 56.9% after routing | CI, signoff_1 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff_1 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | signoff_1 |

## Status

The block is **not signed off**. RTL freeze is declared at commit c96497b:
the RTL has not changed since, every full run was made from it, and any later
RTL change needs a reason from a report, a review or a failing test.

- Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
  design review table (doc/design_review.rst, rows DR, SR, BR, CR and RR),
  the bit-exact reference model, both Murphi models, the complete RTL at full
  size (LANES = 4), the twelve-run testbench, constraints for the func and
  shift modes, and a full pass of `make signoff`: scan, clock tree, routing,
  an ECO stage, leakage recovery, GDS, the hand-off views and both sign-off
  runs (signoff_1). Every sign-off check of the closed and the recovered block
  passes except those in signoff/pending.
- Open: the routing check (2 markers at the weight macros, whose floorplan
  fix has not yet been routed: run signoff_2 stopped on off-grid pins, and
  the run from the corrected gap, signoff_3, had not finished), the record
  check (runs/signoff.csv is written from the first clean run), and the
  recovered block's frozen check, whose table named a layer wrongly and has
  not been run again. Each stands in signoff/pending.

## Repository

| folder | contents |
|---|---|
| doc/ | specification (`interface.rst`), plan (`plan.rst`), design review (`design_review.rst`), integration notes |
| rtl/ | SystemVerilog, one module per file, top `wue` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python reference model and the two Murphi models |
| tests/cases/ | testbench vectors and their generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and stage scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |

## Tools and commands

The block needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog and rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants, model self-test, vector check, flow through global placement with its checks and the early sign-off run |
| `make model` | the Murphi models (outside CI) |
| `make place`, `make cts`, `make route`, `make final` | flow stages into build/flow |
| `make eco`, `make recover` | the ECO and leakage recovery stages on the routed block, each with its final report and GDS |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and per-Vt cell counts before and after recovery, into build/views |
| `make signoff` | the whole flow from a clean checkout through ECO and recovery to GDS and views, both sign-off runs and the project's own scripts |
