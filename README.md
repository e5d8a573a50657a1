# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, run release_12](runs/release_12.png)

The picture is the routed and recovered block of run release_12: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge, and the 57 spare-cell groups as black frames.

## Release 1.5

Release 1.5 is commit a1d3f4f. All figures below come from run release_12:
one `make signoff` of a1d3f4f in a clean clone with an empty build folder,
which built every stage and passed its own checks (runs/release_12.rst).
Both `--release` runs passed every check except one item of the record:
the exceptions cover 975 endpoints against 713 in release 1.4's record,
because in shift mode rst_core_n now reaches the gradient skid buffer's
data flops through the gated grad_ready, under the existing hold false path
from clk_cfg to clk_core. `make signoff` therefore exited 2 after 136
minutes. `--record` on its databases then wrote release 1.5's record into
runs/signoff.csv, and `--release` on the same databases ended in SIGNOFF
PASS on both blocks.

It differs from release 1.4 in the RTL and in two flow fixes. The five core
handshake outputs (grad_ready, fill_ready, weight_req_ready, drain_valid and
weight_rsp_valid) are gated with the core reset, so that no transfer happens
at the edge at which the reset takes effect, which the locked testbench now
checks. The flow-mode constraints drop the setup check from test_mode to
those outputs, which only the reset bypass connects (run release_11 stopped
at the ECO on it). The routed stages read the constraints again on the
routed parasitics, so that port paths count from the register nearest the
routed mean clock arrival, as at sign-off. The three port paths that release 1.4 left under the 5 ps hold
margin are gone. Release 1.4 (2474bff, run release_10) stays buildable from
its commit with `make signoff`, and so do 1.3 (61c4f62), 1.2 (98fe161),
1.1 (ce42c36) and 1.0 (298abe6). The metal-only trial (`make spare-trial`,
run spare_trial_1) was run at commit 121c0cb on release 1.4's databases and
was not repeated on 1.5. Timing, power, IR and clock figures are the
sign-off command's, with `--release`. SRAM timing rests on the macros'
typical view and is an estimate. Commits after a1d3f4f change only run
records, the record file, the layout picture, documents, the README and
the testbench, which was copied from the lock at d9f2b22 (the mode change
time check allows 8 cycles for a write of the mode already current). At
ee1f741, `--release` on run release_12's databases again ended in SIGNOFF
PASS on both blocks, with the bench at 16 of 16 and the same figures.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, with the release bars on release 1.5's record | release_12 |
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.013 / +0.010 ns (recovery keeps 10 ps and ended at 9.9 ps) | release_12 |
| hold at SS, TT, FF | 0 ns | +0.006 / +0.010 ns worst; SRAM inputs 20.7 / 20.8 ps at FF, the least of any corner | release_12 |
| routed hold margin outside the SRAM inputs | 5 ps | 6.1 / 10.0 ps | release_12 |
| shift mode (100 MHz) | setup and hold met | +3.71 / +3.60 ns setup, hold as in func | release_12 |
| clock-pin slew at TT | 60 ps | 27.5 / 27.3 ps | release_12 |
| port register skew, clk_core | 5% of the period or 30 ps | 37 ps against 58.8 ps | release_12 |
| data-pin slew | Liberty's 320 ps | met (electrical check) worst at SS | release_12 |
| routing | no violation | 0 / 0 | release_12 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | release_12 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD at 61.4 mW | release_12 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 27.7%, RVT 49.8% before; SLVT 6.6%, RVT 88.7% after | release_12 (own check) |
| leakage at TT | recovered | 0.993 mW before, 0.830 mW after | release_12 |
| hold buffers, tree and global route | at most 1,600 | 1,166 + 96 = 1,262 | release_12 |
| spare cells | 1 to 3% of the cells, every register within 25 um of a group | 1,026 (1.60%), every register within 21.0 um | release_12 (own check), CI |
| ECO route | changed nets only, at most 10 minutes | no route needed in release_12; 18 nets in 0.9 minutes and a 2.0-minute clean-up on release 1.3's change, no other wire changed | eco_route_2, eco_route_3 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s inside a pass (one row per cycle); 3,273.5 Mparam/s over a pass of 532 cycles | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,328 at synthesis, 25% over the estimate with LANES = 4; 63,951 placed with hold buffers and 1,026 spares | release_12 |
| outline | at most 27,463 um2 (234.36 x 117.18 um) | 27,462 um2, 234.36 x 117.18 um | release_12 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 54.8% after routing | CI, release_12 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | release_12 |
| mutants | 85% of 30, 70% of 20 in control | 100% of all, 100% in control | release_12 |

Release 1.5 against release 1.4, closed / recovered where the two differ:

| figure | release 1.4 (release_10) | release 1.5 (release_12) |
|---|---|---|
| cells at synthesis | 62,314 | 62,328 |
| standard cells, spares apart | 62,799 | 62,925 |
| spare cells | 1,026 (57 groups) | 1,026 (57 groups) |
| cell area (um2) | 8,483.2 | 8,494.7 |
| utilization after routing | 54.8% | 54.8% |
| leakage at TT, before / after recovery (mW) | 0.994 / 0.834 | 0.993 / 0.830 |
| workload power at TT, closed / recovered (mW) | 61.47 / 60.72 | 61.43 / 60.68 |
| hold buffers, tree and global route (RSZ-0032) | 1,199 + 48 = 1,247 | 1,166 + 96 = 1,262 |
| ECO cells added, swaps | 0, 86 | 0, 87 |
| nets rerouted by the ECO | 0 | 0 |
| setup at SS, closed / recovered (ps) | +12.8 / +10.0 | +12.8 / +9.9 |
| hold at FF, closed / recovered (ps) | 4.9 / 8.1 | 6.1 / 10.0 |
| worst SRAM input hold, any corner (ps) | 20.5 / 22.4 | 20.7 / 20.8 |
| exceptions, endpoints they cover | 10, 713 | 10, 975 |
| `make signoff` | 103 min | 136 min |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off** at
release 1.5: one `make signoff` of a1d3f4f from a clean checkout with an
empty build folder (run release_12) built both blocks and passed its own
checks, and its `--release` runs failed only the record item of the
exceptions' coverage, which the RTL change widened. `--record` on its
databases wrote the record of release 1.5, and `--release` on the same
databases then ended in SIGNOFF PASS on both blocks, lock and record
included, with signoff/pending empty. Releases 1.0 to 1.4 passed in runs
release_1, release_3, release_4, release_9 and release_10. RTL freeze was
declared at commit c96497b. The RTL has changed since only at 1fc44d2,
where the five core handshake outputs were gated with the core reset.

Closed:

- the specification (doc/interface.rst) and plan (doc/plan.rst), the design
  review table (doc/design_review.rst, rows DR, SR, BR, CR, HR, RR and SP),
  the bit-exact reference model and both Murphi models
- the complete RTL at full size (LANES = 4), and the twelve-run testbench
  with its macro model, which checks the bank clock gates
- constraints for the func and shift modes, and one resolved SDC for each
  among the hand-off views
- `make signoff`: scan stitched in clock-tree order, spare cells, clock
  tree, routing, the ECO stage (swaps, then delay cells and a route of the
  changed nets alone where swaps cannot reach the margin), leakage
  recovery, GDS, the hand-off views with the list of spare cells, both
  sign-off runs with the release bars, and the project's own checks
- spare cells in the base layers, held to the plan by a check in CI and
  among the own checks
- an ECO route that keeps every other wire, checked by
  scripts/compare_wires.py, which was seen to fail on a database with one
  extra net changed (runs/eco_route_2.rst), and its scripts, with the
  metal-only trial (`make spare-trial`), which ran at 121c0cb on release
  1.4's databases
- the hold survey and worst paths as committed scripts with make targets
- the core ports' behaviour at the edge at which the core reset takes
  effect: no transfer there, checked by the locked testbench on RTL and on
  the netlists
- one `make signoff` of the release commit from a clean checkout
  (release_12), with the record written again for the widened exceptions

Known and not fixed:

- `make signoff` of a1d3f4f exited 2, because the release bars compare
  the exceptions' coverage with the previous record. A release that
  changes what an exception covers needs `--record` before its
  `--release` runs pass.
- The latency bounds of the STATUS fields, of busy after a pass and of
  core_reset after the reset pins rise (doc/interface.rst, Latency
  figures) are derived from the crossings. A separate simulation at random
  phases met them, with rst_core_n as the later pin; the bound from
  rst_cfg_n rising later is derived only. No testbench check holds them.
- Hold at FF outside the SRAM inputs is repaired to 5 ps on the routed
  block, not to 20 ps as in release 1.2. The margins are derived in
  doc/plan.rst (Hold margin).
- The ECO route takes a changed net up whole, so a fix on a net with wires
  on M5 or above (most port nets among them) changes those layers too
  (design review SP-2). The metal-only trial therefore used the second
  worst hold endpoint at FF, whose net lies on M4 and below.
- The checks take every spare cell as unused. A fix that puts a spare to
  work must update the spare check and stitch a used flop into a chain
  (design review SP-4).
- The whole-block incremental route of run eco_route_1 was repeated on
  release 1.3's ECO change (run eco_route_4) and stopped again in its third
  pass with DRT-1231, on an untouched pin that keeps its access point in the
  database. What the router's worker lacks there was not found. The ECO no
  longer routes that way.
- Setup at SS has 12.8 ps on the closed block and 9.9 ps on the recovered
  one. Recovery keeps 10 ps and ended 0.1 ps under it, with a warning.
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
| `make eco`, `make recover` | the ECO (swaps, then delay cells and a route of the changed nets alone where needed, swaps on the new route's parasitics) and leakage recovery stages on the routed block, each with its final report and GDS |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist, one SDC per mode, per-Vt cell counts before and after recovery and the list of spare cells, into build/views |
| `make eco-wires` | compares every signal net's wires of the ECO with the base route, and fails on a net off the changed pins with other wires (run by `make eco`) |
| `make spare-trial` | the metal-only trial on the recovered block: a spare buffer on the net of a hold endpoint, routed on M2 to M4, judged by `signoff/wue_spare_trial.toml`; not released, and last run at 121c0cb on release 1.4's databases (run spare_trial_1) |
| `make hold-survey`, `make worst-paths` | the hold survey's tables (runs/hold_survey.rst) and the five worst setup paths at SS and hold paths at FF per mode, from the flow folder in `SURVEY_FLOW` |
| `make signoff` | the whole flow from a clean checkout through ECO and recovery to GDS and views, both sign-off runs with `--release`, and the project's own scripts |

The release bars compare the figures of a run with runs/signoff.csv. After a
change that moves them, the record is written by
`signoff run signoff/NAME.toml --record -D flow=build/flow` for each
configuration, on the databases that `make signoff` built.
