# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, run release_10](runs/release_10.png)

The picture is the routed and recovered block of run release_10: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge, and the 57 spare-cell groups as black frames.

## Release 1.4

Release 1.4 is commit 2474bff. All figures below come from run release_10:
one `make signoff` of 2474bff in a clean clone with an empty build folder,
which built every stage, passed its own checks and both sign-off runs with
`--release`, and exited 0 after 103 minutes (runs/release_10.rst). Its
`--release` runs compared the figures with release 1.3's record and passed.
`--record` on its databases then wrote release 1.4's record into
runs/signoff.csv.

It differs from release 1.3 in two ways. The base layers carry 57 groups of
spare cells (1,026 RVT cells on a grid of about 21 x 19 um, doc/plan.rst,
Spare cells), so that a late fix can be made in metal alone. The ECO routes
only the nets whose pins changed and keeps every other wire of the base
route, and its stage fails if any other net's wires change
(runs/eco_route_2.rst, runs/eco_route_3.rst). On release 1.4's base the
ECO's flavour swaps met both margins, so it added no cell and routed no
net. A metal-only trial with one spare buffer, not released, is recorded in
runs/spare_trial_1.rst. The RTL is unchanged. Release 1.3 (61c4f62, run
release_9) stays buildable from its commit with `make signoff`, and so do
1.2 (98fe161), 1.1 (ce42c36) and 1.0 (298abe6). Timing, power, IR and clock
figures are the sign-off command's, with `--release`. SRAM timing rests on
the macros' typical view and is an estimate. Commits after 2474bff change the
metal-only trial's target and scripts (which `make signoff` does not run,
and which the ECO uses only when it routes), one message of
scripts/compare_wires.py, the layout picture, documents, run records and
the record file.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, with the release bars | release_10 |
| clk_core at SS, setup | 1.176 ns (850 MHz), and +12 / +10 ps kept for release 1.4 | +0.013 / +0.010 ns | release_10 |
| hold at SS, TT, FF | 0 ns | +0.005 / +0.008 ns worst; SRAM inputs 20.5 / 22.4 ps at FF, the least of any corner | release_10 |
| routed hold margin outside the SRAM inputs | 5 ps | **missed on the closed block**: 4.81, 4.87 and 4.99 ps at three port paths; recovered block 8.1 ps | release_10 |
| shift mode (100 MHz) | setup and hold met | +3.66 / +3.61 ns setup, hold as in func | release_10 |
| clock-pin slew at TT | 60 ps | 36.4 / 36.3 ps | release_10 |
| port register skew, clk_core | 5% of the period or 30 ps | 30 ps against 58.8 ps | release_10 |
| data-pin slew | Liberty's 320 ps | met (electrical check) worst at SS | release_10 |
| routing | no violation | 0 / 0 | release_10 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | release_10 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD at 61.5 mW | release_10 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 27.9%, RVT 49.6% before; SLVT 7.2%, RVT 87.9% after | release_10 (own check) |
| leakage at TT | recovered | 0.994 mW before, 0.834 mW after | release_10 |
| hold buffers, tree and global route | at most 1,600 | 1,199 + 48 = 1,247 | release_10 |
| spare cells | 1 to 3% of the cells, every register within 25 um of a group | 1,026 (1.61%), every register within 21.0 um | release_10 (own check), CI |
| ECO route | changed nets only, at most 10 minutes | no route needed in release_10; 18 nets in 0.9 minutes and a 2.0-minute clean-up on release 1.3's change, no other wire changed | eco_route_2, eco_route_3 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s inside a pass (one row per cycle); 3,273.5 Mparam/s over a pass of 532 cycles | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 63,825 placed with hold buffers, delay cells and 1,026 spares | release_10 |
| outline | at most 27,463 um2 (234.36 x 117.18 um) | 27,462 um2, 234.36 x 117.18 um | release_10 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 54.8% after routing | CI, release_10 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | release_10 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | release_10 |

Release 1.4 against release 1.3, closed / recovered where the two differ:

| figure | release 1.3 (release_9) | release 1.4 (release_10) |
|---|---|---|
| standard cells, spares apart | 62,980 | 62,799 |
| spare cells | none | 1,026 (57 groups) |
| cell area (um2), of it spares | 8,373.9 | 8,483.2, 122.2 |
| utilization after routing | 54.3% | 54.8% |
| leakage at TT, before / after recovery (mW) | 0.994 / 0.832 | 0.994 / 0.834, of it spares 0.12 uW |
| workload power at TT, closed / recovered (mW) | 61.15 / 60.42 | 61.47 / 60.72 |
| hold buffers, tree and global route (RSZ-0032) | 1,260 + 186 = 1,446 | 1,199 + 48 = 1,247 |
| ECO cells added | 9 (4 repair, 5 delay cells), 247 swaps | 0, 86 swaps |
| ECO detailed route | 40.4 min, every net | none needed |
| nets rerouted by the ECO | all 63,255 | 0 |
| setup at SS, closed / recovered (ps) | +16.8 / +10.1 | +12.8 / +10.0 |
| hold at FF, closed / recovered (ps) | 8.3 / 10.3 | 4.9 / 8.1 |
| worst SRAM input hold, any corner (ps) | 23.0 / 24.1 | 20.5 / 22.4 |
| `make signoff` | 137.1 min | 103 min |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off** at
release 1.4: one `make signoff` of 2474bff from a clean checkout with an
empty build folder (run release_10) ended both `--release` runs in SIGNOFF
PASS, lock and record included, passed its own checks and exited 0, with
signoff/pending empty. `--record` on its databases then wrote the record of
release 1.4. Releases 1.0 to 1.3 passed in runs release_1, release_3,
release_4 and release_9. RTL freeze is declared at commit c96497b, and the
RTL has not changed since.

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
  extra net changed (runs/eco_route_2.rst)
- the hold survey and worst paths as committed scripts with make targets
- one `make signoff` of the release commit from a clean checkout, exit 0
  (release_10)

Known and not fixed:

- On the closed block three port paths have 4.81 to 4.99 ps of hold, under
  the routed margin of 5 ps, where the ECO's own timing read them as met.
  The handed-off recovered block has 8.1 ps or more. The cause of the
  difference between the flow's and sign-off's port timing was not found
  (runs/release_10.rst).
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
- Setup at SS has 12.8 ps on the closed block and 10.0 ps on the recovered
  one (the margin that recovery keeps).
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
| `make spare-trial` | the metal-only trial on the recovered block: a spare buffer on the net of a hold endpoint, routed on M2 to M4, judged by `signoff/wue_spare_trial.toml`; not released |
| `make hold-survey`, `make worst-paths` | the hold survey's tables (runs/hold_survey.rst) and the five worst setup paths at SS and hold paths at FF per mode, from the flow folder in `SURVEY_FLOW` |
| `make signoff` | the whole flow from a clean checkout through ECO and recovery to GDS and views, both sign-off runs with `--release`, and the project's own scripts |

The release bars compare the figures of a run with runs/signoff.csv. After a
change that moves them, the record is written by
`signoff run signoff/NAME.toml --record -D flow=build/flow` for each
configuration, on the databases that `make signoff` built.
