# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![routed layout, run signoff_3](runs/signoff_3.png)

The picture is the routed block of run signoff_3: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge.

## Targets and results

Layout figures come from run signoff_3, built by `make signoff` from commit
608df29 (RTL of c96497b), with the leakage recovery stage run again from the
script of commit 5610c7c on the same ECO database; timing, power, IR and
clock figures are the sign-off command's. Bench, coverage and mutant figures
come from the same sign-off runs. SRAM timing rests on the macros' typical
view and is an estimate. The run record is runs/signoff_3.rst.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | signoff_3 |
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.032 / +0.010 ns | signoff_3 |
| hold at SS, TT, FF | 0 ns | +0.0007 / +0.008 ns worst (FF) | signoff_3 |
| shift mode (100 MHz) | setup and hold met | +3.73 / +3.61 ns setup, hold as in func | signoff_3 |
| clock-pin slew at TT | 60 ps | 58.2 / 58.0 ps (one register on a long mid-level clock net; see the run record) | signoff_3 |
| port register skew, clk_core | 5% of the period or 30 ps | 40 ps against 58.8 ps | signoff_3 |
| data-pin slew | Liberty's 320 ps | 288 / 281 ps worst at SS | signoff_3 |
| routing | no violation | 0 / 0 | signoff_3 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | signoff_3 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD, 1.02% VSS at 62.0 mW | signoff_3 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 24.7%, RVT 55.5% before; SLVT 5.9%, RVT 89.9% after | signoff_3 (own check) |
| leakage at TT | recovered | 0.995 mW before, 0.831 mW after | signoff_3 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 72,274 placed with hold buffers | signoff_3 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 56.8% after routing | CI, signoff_3 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | signoff_3 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | signoff_3 |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off**: each
ended in SIGNOFF PASS on the database of run signoff_3, with signoff/pending
empty and their figures recorded in runs/signoff.csv. RTL freeze is declared
at commit c96497b: the RTL has not changed since, every full run was made
from it, and any later RTL change needs a reason from a report, a review or a
failing test.

- Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
  design review table (doc/design_review.rst, rows DR, SR, BR, CR and RR),
  the bit-exact reference model, both Murphi models, the complete RTL at full
  size (LANES = 4), the twelve-run testbench, constraints for the func and
  shift modes, and `make signoff`: scan, clock tree, routing, an ECO stage,
  leakage recovery, GDS, the hand-off views, both sign-off runs in func and
  shift at every corner, and the project's own checks.
- Open: no sign-off item. The figures of signoff_3 come from two steps (the
  whole flow of 608df29, then recovery of 5610c7c); a single `make signoff`
  of the current commit has not yet been run through. Thin margins stand
  as listed in runs/signoff_3.rst: clock-pin slew 2 ps under its limit, and
  hold at FF 0.7 ps on the closed block.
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
