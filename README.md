# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, run signoff_4](runs/signoff_4.png)

The picture is the routed and recovered block of run signoff_4: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge.

## Targets and results

All figures come from run signoff_4, one `make signoff` from a clean build
folder on commit 3383e6a (RTL of c96497b). Timing, power, IR and clock figures
are the sign-off command's. Bench, coverage and mutant figures come from the
same sign-off runs. SRAM timing rests on the macros' typical view and is an
estimate. The run record is runs/signoff_4.rst.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | signoff_4 |
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.025 / +0.010 ns | signoff_4 |
| hold at SS, TT, FF | 0 ns | +0.0004 / +0.009 ns worst (FF) | signoff_4 |
| shift mode (100 MHz) | setup and hold met | +3.74 / +3.61 ns setup, hold as in func | signoff_4 |
| clock-pin slew at TT | 60 ps | 36.1 / 36.0 ps | signoff_4 |
| port register skew, clk_core | 5% of the period or 30 ps | 40 ps against 58.8 ps | signoff_4 |
| data-pin slew | Liberty's 320 ps | 285 / 281 ps worst at SS | signoff_4 |
| routing | no violation | 0 / 0 | signoff_4 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | signoff_4 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD, 1.02% VSS at 62.0 mW | signoff_4 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 24.6%, RVT 55.5% before; SLVT 5.9%, RVT 89.9% after | signoff_4 (own check) |
| leakage at TT | recovered | 0.995 mW before, 0.831 mW after | signoff_4 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 72,350 placed with hold buffers | signoff_4 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 56.8% after routing | CI, signoff_4 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff_4 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | signoff_4 |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off**: each
ended in SIGNOFF PASS on the database of run signoff_4, built by one
`make signoff` of commit 3383e6a, with signoff/pending empty and their
figures recorded in runs/signoff.csv. RTL freeze is declared at commit
c96497b: the RTL has not changed since, every full run was made from it, and
any later RTL change needs a reason from a report, a review or a failing
test.

- Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
  design review table (doc/design_review.rst, rows DR, SR, BR, CR and RR),
  the bit-exact reference model, both Murphi models, the complete RTL at full
  size (LANES = 4), the twelve-run testbench, constraints for the func and
  shift modes, and `make signoff`: scan, clock tree, routing, an ECO stage,
  leakage recovery, GDS, the hand-off views, both sign-off runs in func and
  shift at every corner, and the project's own checks.
- Open: no sign-off item. Hold at FF has 0.4 ps of margin on the closed
  block (9 ps after recovery), on a path into a macro whose hold requirement
  comes from its typical view; see runs/signoff_4.rst.
- The cell count is 25% over the estimate of about 50,000 at the full
  LANES = 4; nothing is padded or cut to meet it.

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
