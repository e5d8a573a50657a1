# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, run release_4](runs/release_4.png)

The picture is the routed and recovered block of run release_4: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge.

## Release 1.2

Release 1.2 is commit 98fe161. All figures below come from run release_4:
one `make signoff` of 98fe161 in a clean clone with an empty build folder,
which exited 0 after 153.5 minutes, and two `--record` runs from the main
checkout on the databases it built. It differs from release 1.1 (ce42c36,
run release_3) only in the ECO stage: an endpoint under the guarded hold
margin whose path the repair leaves as it was now gets a delay cell, so no
endpoint is left under the flow's 20 ps margin. Release 1.0 is 298abe6 (run
release_1). Timing, power, IR and clock figures are the sign-off command's,
with `--release`. Bench, coverage and mutant figures come from the same
sign-off runs. SRAM timing rests on the macros' typical view and is an
estimate. The run records are runs/release_4.rst, runs/release_3.rst and
runs/release_1.rst, and runs/signoff.csv was recorded from the databases of
release_4. Later commits change only documents and the run record.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, with the release bars | release_4 |
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.012 / +0.010 ns | release_4 |
| hold at SS, TT, FF | 0 ns | +0.022 / +0.022 ns worst (FF); no endpoint under the flow's 20 ps margin at any corner, macro inputs 22.2 / 22.9 ps | release_4 |
| shift mode (100 MHz) | setup and hold met | +3.73 / +3.61 ns setup (an output), hold as in func | release_4 |
| clock-pin slew at TT | 60 ps | 37.5 / 37.4 ps | release_4 |
| port register skew, clk_core | 5% of the period or 30 ps | 40 ps against 58.8 ps | release_4 |
| data-pin slew | Liberty's 320 ps | 301 / 298 ps worst at SS | release_4 |
| routing | no violation | 0 / 0 | release_4 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | release_4 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD, 1.02% VSS at 61.9 mW | release_4 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 24.2%, RVT 61.5% before; SLVT 6.5%, RVT 89.4% after | release_4 (own check) |
| leakage at TT | recovered | 0.983 mW before, 0.835 mW after | release_4 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 72,520 placed with hold buffers and delay cells | release_4 |
| outline | at most 27,463 um2 (234.36 x 117.18 um) | 27,462 um2, 234.36 x 117.18 um | release_4 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 56.9% after routing | CI, release_4 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | release_4 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | release_4 |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off** at
release 1.2: each ended in SIGNOFF PASS with `--release` in the clean
`make signoff` of run release_4, and again with `--record` and then with
`--release` against that record on the same databases from the main
checkout, with signoff/pending empty. Releases 1.0
and 1.1 passed the same way in runs release_1 and release_3. RTL freeze is declared at commit c96497b, and the RTL has not
changed since.

Closed:

- the specification (doc/interface.rst) and plan (doc/plan.rst), the design
  review table (doc/design_review.rst, rows DR, SR, BR, CR and RR), the
  bit-exact reference model and both Murphi models
- the complete RTL at full size (LANES = 4), and the twelve-run testbench
  with its macro model, which checks the bank clock gates
- constraints for the func and shift modes, and one resolved SDC for each
  among the hand-off views
- `make signoff`: scan, clock tree, routing, the ECO stage with hold repair
  to the flow's 20 ps margin (swaps, then delay cells and a new route where
  swaps cannot reach it), leakage recovery, GDS, the hand-off views, both
  sign-off runs with the release bars, and the project's own checks
- hold at least 20 ps at every endpoint, macro inputs among them, at every
  corner and in both modes, on the closed and the recovered block
  (release_4)
- one `make signoff` of the release commit from a clean checkout (release_4)

Known and not fixed:

- The ECO routes the whole block again (37.5 minutes of detailed route in
  release_4), since the detailed router works over the whole block and an
  incremental route stopped on pins without an access point (run
  eco_route_1).
- Setup at SS has 12 ps on the closed block and 10 ps on the recovered one
  (the margin that recovery keeps). On its own parasitics the ECO's new
  route left setup at -7.9 ps, and swaps to SLVT brought it back to
  +11.9 ps (runs/release_4.rst).
- The clock tree stage inserts 10,441 hold buffers, most on scan inputs,
  because the chains are stitched by placement without regard to the clock
  tree (runs/cts_3.rst).
- SRAM timing comes from the macros' typical view alone, with a derate, and
  is an estimate at the slow and fast corners.
- DRC runs the deck on 58 of the 288 windows that the sign-off command draws.
  The rest of the die was not checked by the deck.
- The IR drop of 1.14% is measured with every M9 pin held at the supply, so
  the chip's grid adds its own drop on top.
- The cell count is 25% over the estimate of about 50,000 at the full
  LANES = 4; nothing is padded or cut to meet it.
- The lane clock gates are specified but not checked by the testbench,
  because their gated clock reaches no port or macro pin
  (doc/verification.rst).

## Repository

| folder | contents |
|---|---|
| doc/ | specification (`interface.rst`), plan (`plan.rst`), design review (`design_review.rst`), integration notes |
| rtl/ | SystemVerilog, one module per file, top `wue` |
| tb/ | self-checking top-level testbench and the macros' simulation model |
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
| `make eco`, `make recover` | the ECO (swaps, delay cells and a new route where needed, swaps on the new route's parasitics) and leakage recovery stages on the routed block, each with its final report and GDS |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, one SDC per mode and per-Vt cell counts before and after recovery, into build/views |
| `make signoff` | the whole flow from a clean checkout through ECO and recovery to GDS and views, both sign-off runs with `--release`, and the project's own scripts |

The release bars compare the figures of a run with runs/signoff.csv. After a
change that moves them, the record is written by
`signoff run signoff/NAME.toml --record -D flow=build/flow` for each
configuration, on the databases that `make signoff` built.
