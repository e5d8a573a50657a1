import argparse
import json
import os
import subprocess
import sys

import simulation

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="netlist (.v) or database (.odb) to simulate instead of the RTL")
parser.add_argument("--reset-ns", type=float, help="reset length, by default the specification's minimum")
parser.add_argument("--work", default="build/checks/reset")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
scripts = os.path.dirname(os.path.abspath(__file__))
models = simulation.build_models("build/checks/models")

# the assertion blocks of the RTL use constructs that Icarus does not compile
if args.netlist:
    label = args.netlist
    sources = [args.netlist]
    if args.netlist.endswith(".odb"):
        sources = [simulation.write_netlist(args.netlist, f"{args.work}/netlist.v")]
    options = []
else:
    label = "RTL"
    sources = json.load(open("design.json"))["files"]
    options = ["-DSYNTHESIS", "-gno-assertions"]

binary = f"{args.work}/reset_x.vvp"
compile_run = subprocess.run(["iverilog", "-g2012", *options, "-s", "reset_x_tb", "-o", binary,
                              f"{scripts}/reset_x_tb.sv", *sources, *models], capture_output=True, text=True)
errors = [line for line in compile_run.stderr.splitlines() if "constant selects" not in line]
if compile_run.returncode != 0:
    print("\n".join(errors))
    print(f"FAIL reset X check: {label} does not compile")
    sys.exit(1)

plusargs = [f"+reset_ns={args.reset_ns}"] if args.reset_ns is not None else []
run = subprocess.run(["vvp", "-n", binary, *plusargs], capture_output=True, text=True)
with open(f"{args.work}/reset_x.log", "w") as log:
    log.write(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.strip() and "$finish" not in line]
print(f"{label}:")
print("\n".join(lines))
verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
if not verdicts:
    print("FAIL reset X check: the simulation gave no verdict")
sys.exit(0 if verdicts == lines[-1:] and verdicts[0].startswith("PASS") else 1)
