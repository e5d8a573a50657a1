import argparse
import re
import sys

FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT_MAX = 32.0
RVT_MIN = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb) or netlist (.v)")
parser.add_argument("--require", action="store_true", help="hold the mix to SLVT at most 32% and RVT at least 30%")
args = parser.parse_args()

if args.design.endswith(".odb"):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.design)
    masters = [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]
else:
    # cells of each module, then the instances of the top module with those
    # of its submodules expanded
    contents = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", open(args.design).read(), re.M | re.S):
        contents[name.lstrip("\\")] = [master.lstrip("\\") for master in re.findall(r"^[ \t]*(\\?[A-Za-z_][^\s(]*)[ \t]+\S+[ \t]*\(", body, re.M)
                                      if master not in ("module", "input", "output", "inout", "wire", "assign")]
    used = {master for masters in contents.values() for master in masters}
    tops = [name for name in contents if name not in used]

    def expand(module):
        cells = []
        for master in contents[module]:
            cells += expand(master) if master in contents else [master]
        return cells

    masters = expand(tops[0]) if len(tops) == 1 else []

counts = {name: 0 for name, _ in FLAVOURS}
others = []
for master in masters:
    if "_ASAP7_75t_" not in master or master.startswith(PHYSICAL):
        continue
    flavour = next((name for name, suffix in FLAVOURS if master.endswith("_ASAP7_75t" + suffix)), None)
    if flavour:
        counts[flavour] += 1
    else:
        others.append(master)

total = sum(counts.values())
if total == 0 or others:
    print(f"FAIL Vt mix: {total} cells counted, {len(others)} of no flavour such as {sorted(set(others))[:3]}")
    sys.exit(1)

share = {name: 100.0 * count / total for name, count in counts.items()}
print(f"{args.design}, standard cells without taps, fill and decap")
print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
for name, _ in FLAVOURS:
    print(f"{name:<8} {counts[name]:>8} {share[name]:>6.1f}%")
print(f"{'total':<8} {total:>8}")

figures = f"SLVT {share['SLVT']:.1f}%, LVT {share['LVT']:.1f}%, RVT {share['RVT']:.1f}% of {total} cells"
if not args.require:
    print(f"Vt mix: {figures}")
    sys.exit(0)
if share["SLVT"] <= SLVT_MAX and share["RVT"] >= RVT_MIN:
    print(f"PASS Vt mix: {figures} (SLVT at most {SLVT_MAX:.0f}%, RVT at least {RVT_MIN:.0f}%)")
    sys.exit(0)
print(f"FAIL Vt mix: {figures} (SLVT at most {SLVT_MAX:.0f}%, RVT at least {RVT_MIN:.0f}%)")
sys.exit(1)
