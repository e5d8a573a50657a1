import argparse
import os
import random
import re
import subprocess
import sys

import simulation

STAGES = ("6_final", "5_route", "4_cts", "3_place")
CHAINS = 9
MARGIN = 64

parser = argparse.ArgumentParser()
parser.add_argument("--results", default="build/flow/results/asap7/wue/base", help="the flow's results folder")
parser.add_argument("--odb", help="database to test, by default the latest stage in the results folder")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
scripts = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL scan flush: {message}")
    sys.exit(1)


odb = args.odb
if odb is None:
    found = [f"{args.results}/{stage}.odb" for stage in STAGES if os.path.exists(f"{args.results}/{stage}.odb")]
    if not found:
        fail(f"no placed database in {args.results}")
    odb = found[0]
print(f"database {odb}")

# netlist
netlist = args.netlist or simulation.write_netlist(odb, f"{args.work}/netlist.v")
print(f"netlist {netlist}")

# chain lengths and parities
# the floorplan check traces each chain in the database and prints both
trace = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python",
                        f"{scripts}/check_floorplan.py", "--results", args.results, "--placed", odb],
                       capture_output=True, text=True)
chains = {}
for match in re.finditer(r"^chain (\d+): (\d+) flops on (\w+), scan_out (inverted|not inverted)$", trace.stdout, re.M):
    chains[int(match[1])] = (int(match[2]), match[3], match[4] == "inverted")
missing = [chain for chain in range(CHAINS) if chain not in chains]
if missing:
    print(trace.stdout + trace.stderr)
    fail(f"chains {missing} could not be traced in {odb}")

# stimulus
cycles = max(length for length, _, _ in chains.values()) + MARGIN
generator = random.Random(args.seed)
pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
pattern_file = f"{args.work}/pattern.mem"
with open(pattern_file, "w") as out:
    for word in pattern:
        out.write("".join(str(bit) for bit in reversed(word)) + "\n")

# simulation
models = simulation.build_models("build/checks/models")
binary = f"{args.work}/scan_flush.vvp"
compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", f"-Pscan_flush_tb.CYCLES={cycles}", "-o",
                              binary, f"{scripts}/scan_flush_tb.sv", netlist, *models], capture_output=True, text=True)
if compile_run.returncode != 0:
    print(compile_run.stderr[-4000:])
    fail(f"{netlist} does not compile")
run = subprocess.run(["vvp", "-n", binary, f"+pattern={pattern_file}"], capture_output=True, text=True)
with open(f"{args.work}/scan_flush.log", "w") as log:
    log.write(run.stdout + run.stderr)
lines = re.findall(r"^out ([01xz]{9})$", run.stdout, re.M)
if len(lines) != cycles:
    print(run.stdout[-2000:] + run.stderr[-2000:])
    fail(f"simulation printed {len(lines)} of {cycles} cycles")
observed = [[line[CHAINS - 1 - chain] for chain in range(CHAINS)] for line in lines]


# compare
# a bit shifted in at cycle c reaches scan_out after the edge of cycle
# c + length - 1
def expected(chain, length, inverted, cycle):
    return str(pattern[cycle - length + 1][chain] ^ inverted)


def measured_delay(chain):
    # the shift length and parity that the output stream shows, for the message
    for delay in range(1, cycles - MARGIN + 1):
        for inverted in (0, 1):
            if all(observed[cycle][chain] == expected(chain, delay, inverted, cycle)
                   for cycle in range(delay - 1, cycles)):
                return f"{delay} cycles, {'inverted' if inverted else 'not inverted'}"
    return "no shift length and parity match it"


failed = []
flops = 0
for chain in range(CHAINS):
    length, clock, inverted = chains[chain]
    flops += length
    compared = range(length - 1, cycles)
    wrong = [cycle for cycle in compared if observed[cycle][chain] != expected(chain, length, inverted, cycle)]
    parity = "inverted" if inverted else "not inverted"
    if wrong:
        failed.append(chain)
        print(f"chain {chain}: {length} flops on {clock}, {parity}: {len(wrong)} of {len(compared)} bits wrong,"
              f" first after cycle {wrong[0]} (got {observed[wrong[0]][chain]});"
              f" scan_out shows {measured_delay(chain)}")
    else:
        print(f"chain {chain}: {length} flops on {clock}, {parity}: {len(compared)} bits arrived")

if failed:
    fail(f"chains {failed} of {CHAINS} do not shift")
# spare flops stay off the chains
names = re.findall(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s+(\S+)", open(netlist).read(), re.M)
spares = sum(1 for name in names if name.startswith("spare_"))
if len(names) - spares != flops:
    fail(f"the netlist has {len(names) - spares} flops besides {spares} spares and the chains {flops}")
print(f"PASS scan flush: {CHAINS} chains, {flops} flops, {cycles} cycles, at least {MARGIN + 1} bits each, {spares} spare flops off the chains")
