# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![placed layout, run place_2](runs/place_2.png)

The picture is the placed block of run place_2: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, macros (blue) flush south, register file (red) at the west edge.

## Targets and results

Figures come from the runs named in the last column, on the committed RTL of
the commit given in runs/runs.csv. Timing before the sign-off run is the
flow's own (slow corner with 35 ps uncertainty and 5% derates), not sign-off.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.078 ns placed, +0.014 ns after the clock tree, +0.021 ns routed (flow); func passes sign-off timing at every corner on the routed trial | place_2, cts_2, route_2 |
| hold at FF | 0 ns | +0.0001 ns routed (flow); func passes sign-off; shift misses by 34 ps at the reset synchronizer | route_2 |
| routing | no violation | 17,566 router violations after two passes, no global overflow | route_2 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 63,600 at synthesis, 27% over the estimate with LANES = 4 | synth_2 |
| starting utilization | 54% in a 2:1 outline | 53.8%, die 234.90 x 117.45 um | place_2 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 24.8%, RVT 56.3% on the routed trial, before recovery (recovery not run) | route_2 (own check) |
| static IR drop | 2% per rail (14 mV) | 18.8 mV VDD, 15.0 mV VSS by the flow's own analysis with default activity; sign-off not run | route_2 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | signoff mutants |

## Status

The block is **not signed off**. What stands:

- Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
  design review table (doc/design_review.rst), the bit-exact reference model,
  both Murphi models (accumulate pipeline, mode protocol), the complete RTL at
  full size (LANES = 4), the twelve-run testbench (all passing, both
  throughput targets met), coverage, constraints for the func and shift modes,
  and the flow through placement with setup met at the slow corner (run
  place_2), which CI repeats.
- Open (issue of the first full pass): the routed database is a trial with
  two router passes and 17,566 violations, so DRC, LVS, the layout checks,
  power and IR drop of the sign-off command have not been run on a clean
  layout. Sign-off timing on that trial passes in func at every corner and
  lists three misses (shift-mode hold at the reset synchronizer, clock-pin
  slew at three registers, scan-output buffers), each in signoff/pending with
  its figure. The flow's own IR analysis reads above the 2% target. Leakage
  recovery, the ECO stage, `make signoff` end to end and RTL freeze have not
  been done.

Bench, coverage and mutant figures come from commit 5545b7b. The layout runs (place_2 to route_2) were made from the RTL before commit c96497b, which changed STATUS after a core reset and the drain row count, so the next full run must rebuild the layout from the current RTL.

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
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off run and the project's own scripts |
