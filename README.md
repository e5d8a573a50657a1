# wue: weight-update engine

`wue` is the weight-update engine that abuts each matrix tile of the training
accelerator. It holds 2,048 parameters (512 rows of four) in six single-port
SRAMs, adds FP32 gradient partials from the tile into its gradient banks by
read-modify-write with same-row forwarding, and on command runs an update pass
that applies a momentum step with stochastic rounding to the BF16 moments and
weights. It is one flat ASAP7 block at 850 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl stages.

![recovered layout, runs release_8 and release_9](runs/release_8.png)

The picture is the routed and recovered block of runs release_8 and release_9, whose databases are equal byte for byte: update lanes (green) to the west and in the weights and moments channel, accumulate unit (orange) in the gradient channel, fill and drain ports (violet) under the north pins, macros (blue) flush south, register file (red) at the west edge.

## Release 1.3

Release 1.3 is commit 61c4f62. All figures below come from run release_9:
one `make signoff` of 61c4f62 in a clean clone with an empty build folder,
which built every stage, passed its own checks and both sign-off runs with
`--release`, and exited 0 after 137.1 minutes, then `--record` on its
databases, which left runs/signoff.csv unchanged (runs/release_9.rst).
61c4f62 has the flow of 9fc9d00, which run release_8 built first, and the
record that release_8 wrote; release_9 repeated release_8's databases byte
for byte (runs/release_8.rst).
It differs from release 1.2 in how hold is repaired: the scan chains are
stitched again in clock-tree order once the tree is built, hold is repaired
to 10 ps after the tree and to 5 ps on the routed block while the SRAM
inputs keep 20 ps, the tree's hold repair may use the HB delay cells, and
each scan_in port has a buffer of its own. The cause and the choice of
margins are in runs/hold_survey.rst. The RTL is unchanged. Release 1.2
(98fe161, run release_4) stays buildable from its commit with `make
signoff`, and so do 1.1 (ce42c36) and 1.0 (298abe6). Timing, power, IR and
clock figures are the sign-off command's, with `--release`. SRAM timing rests
on the macros' typical view and is an estimate. runs/signoff.csv was recorded
from the databases of release_8, and release_9's `--record` runs wrote the
same file. Later commits change only documents and run records.

| target | specification | measured (closed / recovered) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS, with the release bars | release_9 |
| clk_core at SS, setup | 1.176 ns (850 MHz) | +0.017 / +0.010 ns | release_9 |
| hold at SS, TT, FF | 0 ns | +0.008 / +0.010 ns worst (FF); SRAM inputs 23.0 / 24.1 ps at FF, the least of any corner | release_9 |
| shift mode (100 MHz) | setup and hold met | +3.66 / +3.60 ns setup, hold as in func | release_9 |
| clock-pin slew at TT | 60 ps | 25.8 / 25.7 ps | release_9 |
| port register skew, clk_core | 5% of the period or 30 ps | 36 ps against 58.8 ps | release_9 |
| data-pin slew | Liberty's 320 ps | met (electrical check) worst at SS | release_9 |
| routing | no violation | 0 / 0 | release_9 |
| DRC, LVS | no class of error beyond a stock block's | pass / pass | release_9 |
| static IR drop | 2% per rail (14 mV) | 1.14% VDD at 61.1 mW | release_9 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | SLVT 28.3%, RVT 49.2% before; SLVT 7.1%, RVT 88.1% after | release_9 (own check) |
| leakage at TT | recovered | 0.994 mW before, 0.832 mW after | release_9 |
| accumulate throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (one row per cycle) | bench run workload |
| update throughput | at least 3,400 Mparam/s | 3,401.4 Mparam/s (512 + 20 cycles a pass) | bench run workload |
| accumulate latency | at most 8 cycles | held by the RTL assertion in all twelve runs and by the pipeline model | bench, make model |
| cells | about 50,000 (ceiling 100,000) | 62,314 at synthesis, 25% over the estimate with LANES = 4; 62,980 placed with hold buffers and delay cells | release_9 |
| outline | at most 27,463 um2 (234.36 x 117.18 um) | 27,462 um2, 234.36 x 117.18 um | release_9 |
| starting utilization | 54% in a 2:1 outline | 53.8% (floorplan check), 54.3% after routing | CI, release_9 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | release_9 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | release_9 |

Release 1.3 against release 1.2, closed / recovered where the two differ:

| figure | release 1.2 (release_4) | release 1.3 (release_8, release_9) |
|---|---|---|
| hold buffers, tree and global route (RSZ-0032) | 10,260 + 616 = 10,876 | 1,260 + 186 = 1,446 |
| scan hops between clock leaf nets | 4,223 of 6,943 | 624 of 6,943 |
| standard cells | 72,520 | 62,980 |
| cell area (um2) | 9,031.4 | 8,373.9 |
| utilization after routing | 56.9% | 54.3% |
| leakage at TT, before / after recovery (mW) | 0.983 / 0.835 | 0.994 / 0.832 |
| workload power at TT, closed / recovered (mW) | 61.89 / 61.27 | 61.15 / 60.42 |
| ECO cells added | 170 (145 repair, 25 delay cells) | 9 (4 repair, 5 delay cells), and 247 swaps to RVT |
| ECO detailed route | 37.5 min | 39.6 min, 40.4 min |
| setup at SS, closed / recovered (ps) | +11.9 / +10.0 | +16.8 / +10.1 |
| hold at FF, closed / recovered (ps) | 21.8 / 21.5 | 8.3 / 10.3 |
| worst SRAM input hold, any corner (ps) | 22.2 / 22.9 | 23.0 / 24.1 |
| `make signoff` | 153.5 min | 137.1 min (release_9, exit 0) |

## Status

Both the closed block (`signoff/wue.toml`) and the leakage-recovered block
that is handed off (`signoff/wue_recovered.toml`) are **signed off** at
release 1.3: one `make signoff` of 61c4f62 from a clean checkout with an
empty build folder (run release_9) ended both `--release` runs in SIGNOFF
PASS, lock and record included, passed its own checks and exited 0, with
signoff/pending empty. `--record` on its databases then ended in SIGNOFF
PASS on each and left runs/signoff.csv as release_8 had written it. In run
release_8, the first build of the same flow (9fc9d00), the make exited 2
because its sign-off runs were cut short by others started beside them
(runs/release_8.rst).
Releases 1.0 to 1.2 passed in runs release_1, release_3 and release_4. RTL
freeze is declared at commit c96497b, and the RTL has not changed since.

Closed:

- the specification (doc/interface.rst) and plan (doc/plan.rst), the design
  review table (doc/design_review.rst, rows DR, SR, BR, CR, HR and RR), the
  bit-exact reference model and both Murphi models
- the complete RTL at full size (LANES = 4), and the twelve-run testbench
  with its macro model, which checks the bank clock gates
- constraints for the func and shift modes, and one resolved SDC for each
  among the hand-off views
- `make signoff`: scan stitched in clock-tree order, clock tree, routing,
  the ECO stage (swaps, then delay cells and a new route where swaps cannot
  reach the margin), leakage recovery, GDS, the hand-off views, both sign-off
  runs with the release bars, and the project's own checks
- hold buffers of the tree and global route cut from 10,876 to 1,446, at
  the cause (runs/hold_survey.rst), with setup at SS no worse than release
  1.2 and every SRAM input at 20 ps of hold or more at every corner
- one `make signoff` of the release commit from a clean checkout, exit 0
  (release_9), repeating release_8's databases byte for byte

Known and not fixed:

- Hold at FF outside the SRAM inputs is repaired to 5 ps on the routed
  block, not to 20 ps as in release 1.2, so the closed block has
  8.3 ps at FF. The margins are derived in doc/plan.rst (Hold
  margin).
- The ECO routes the whole block again (39.6 minutes of detailed route in
  release_8, 40.4 in release_9), since the detailed router works over the whole block and an
  incremental route stopped on pins without an access point (run
  eco_route_1).
- Setup at SS has 16.8 ps on the closed block and 10.1 ps on
  the recovered one (the margin that recovery keeps).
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
