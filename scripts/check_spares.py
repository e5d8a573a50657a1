import argparse
import collections
import re
import sys

import odb

GROUP = {
    "NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "BUFx2": 2, "AOI21x1": 1, "OAI21x1": 1,
    "AO21x1": 1, "OA21x2": 1, "XOR2x2": 1, "XNOR2x2": 1, "SDFHx1": 2, "TIELOx1": 2,
}
REACH_UM = 25.0
PITCH_MAX_UM = 25.0
SHARE_PCT = (1.0, 3.0)
HALO_UM = 2.16
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="placed or routed database")
parser.add_argument("--list", help="write the spare cells with their places to this file")
args = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None or database.getChip() is None:
    sys.exit(f"FAIL cannot read {args.odb}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


groups = collections.defaultdict(list)
cells = 0
registers = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        box = inst.getBBox()
        macros.append([box.xMin() / dbu - HALO_UM, box.yMin() / dbu - HALO_UM,
                       box.xMax() / dbu + HALO_UM, box.yMax() / dbu + HALO_UM])
        continue
    if master.getName().startswith(PHYSICAL):
        continue
    cells += 1
    match = re.match(r"spare_g(\d+)_", inst.getName())
    if match:
        groups[int(match[1])].append(inst)
    elif master.isSequential():
        registers.append(inst)

if not check(groups, f"{args.odb} holds no spare cells"):
    print("\n".join(f"FAIL {failure}" for failure in failures))
    sys.exit(1)

# mix, flavour and ties
spares = [inst for members in groups.values() for inst in members]
clocks = {block.findBTerm(name).getNet(): name for name in ("clk_core", "clk_cfg")}
clocked = collections.Counter()


def clock_root(net, depth=0):
    # the clock port reached backwards through buffers and inverters of the tree
    if net is None or depth > 30:
        return None
    if net in clocks:
        return clocks[net]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if re.match(r"(BUF|INV|CKINV)", inst.getMaster().getName()):
                source = next(pin for pin in inst.getITerms() if pin.isInputSignal())
                return clock_root(source.getNet(), depth + 1)
    return None


for number, members in sorted(groups.items()):
    mix = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName()) for inst in members)
    check(mix == collections.Counter(GROUP), f"group {number} holds {dict(mix)}")
    for inst in members:
        name = inst.getName()
        master = inst.getMaster()
        check(master.getName().endswith("_ASAP7_75t_R"), f"{name} is {master.getName()}, not RVT")
        is_tie = master.getName().startswith("TIE")
        check(master.isSequential() or inst.isDoNotTouch(), f"{name} is not dont_touch")
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            if mterm.getIoType() == "OUTPUT" and not is_tie:
                check(net is None or len(net.getITerms()) + len(net.getBTerms()) == 1, f"{name}/{mterm.getName()} is not open")
            elif mterm.getSigType() == "CLOCK":
                root = clock_root(net)
                clocked[root] += 1
                check(root is not None, f"{name}/CLK is on no clock tree")
            elif mterm.getIoType() == "INPUT":
                drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()] if net else []
                check(len(drivers) == 1 and drivers[0].getName().startswith(f"spare_g{number:02d}_tie"),
                      f"{name}/{mterm.getName()} is not tied by its group")

# share of the standard cells
share = 100.0 * len(spares) / cells
check(SHARE_PCT[0] <= share <= SHARE_PCT[1], f"spares are {share:.2f}% of the standard cells")

# places
for inst in spares:
    x, y = centre(inst)
    check(not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros), f"{inst.getName()} is over a macro or its halo")
points = {}
for number, members in groups.items():
    places = [centre(inst) for inst in members]
    points[number] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
pitch = max(min(abs(ax - bx) + abs(ay - by) for other, (bx, by) in points.items() if other != number)
            for number, (ax, ay) in points.items())
check(pitch <= PITCH_MAX_UM, f"a group is {pitch:.1f} um from its nearest neighbour")
farthest = 0.0
far = []
for inst in registers:
    x, y = centre(inst)
    distance = min(abs(x - px) + abs(y - py) for px, py in points.values())
    farthest = max(farthest, distance)
    if distance > REACH_UM:
        far.append(inst.getName())
check(not far, f"{len(far)} registers are over {REACH_UM:g} um from a spare group, such as {far[:3]}")

if args.list:
    with open(args.list, "w") as listing:
        listing.write("instance,cell,x_um,y_um,orient\n")
        for inst in sorted(spares, key=lambda inst: inst.getName()):
            x, y = inst.getLocation()
            listing.write(f"{inst.getName()},{inst.getMaster().getName()},{x / dbu:.3f},{y / dbu:.3f},{inst.getOrient()}\n")

print(f"spares: {len(groups)} groups, {len(spares)} cells, {share:.2f}% of {cells} standard cells, "
      f"nearest neighbour at most {pitch:.1f} um, every one of {len(registers)} registers within {farthest:.1f} um of a group, "
      f"flops on {', '.join(f'{root} {count}' for root, count in sorted(clocked.items(), key=str))}")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
