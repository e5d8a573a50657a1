import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="the flow's results folder")
parser.add_argument("--placed", required=True, help="placed database")
parser.add_argument("--config", default="flow/config.mk")
args = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(args.placed)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# outline
check(die.dx() == 2 * die.dy(), f"outline is {um(die.dx())} x {um(die.dy())} um, not 2:1")

# starting utilization
# Standard cells come from the netlist after the scan swap, taps from the
# floorplan, both before any repair.
synthesized = load(f"{args.results}/1_synth.odb")
cell_area = sum(area(inst.getMaster()) for inst in synthesized.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in synthesized.getInsts() if inst.getMaster().isBlock())
tapped = load(f"{args.results}/2_3_floorplan_tapcell.odb")
tap_area = sum(area(inst.getMaster()) for inst in tapped.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
core_area = um(core.dx()) * um(core.dy())
utilization = 100 * (cell_area + tap_area + macro_area) / core_area
print(f"starting utilization {utilization:.2f}% = ({cell_area:.1f} cells + {tap_area:.1f} taps"
      f" + {macro_area:.1f} macros) / {core_area:.1f} um2 core")
check(abs(utilization - 54) <= 1, f"starting utilization {utilization:.2f}%, not 54 +- 1")

# macros
macros = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not inst.getMaster().isBlock():
        continue
    path = inst.getName().lower()
    bank = {"fakeram_256x128": "gradient"}.get(master) or ("weight" if "weight" in path else "moment" if "moment" in path else "?")
    parity = "even" if "even" in path else "odd" if "odd" in path else "?"
    check((bank, parity) not in macros, f"two macros for the {parity} {bank} bank")
    macros[(bank, parity)] = inst
check(len(macros) == 6 and not any("?" in key for key in macros), f"macros found: {sorted(macros)}")

orientation = {"even": "MY", "odd": "R0"}
STACK_GAP_UM = 0.576
halo_min = 2 * dbu
for (bank, parity), inst in macros.items():
    box = inst.getBBox()
    name = inst.getName()
    check(inst.getOrient() == orientation[parity], f"{name} stands {inst.getOrient()}, not {orientation[parity]}")
    if bank == "weight":
        below = macros.get(("moment", parity))
        if below:
            check(box.xMin() == below.getBBox().xMin() and box.yMin() == below.getBBox().yMax() + round(STACK_GAP_UM * dbu),
                  f"{name} is not stacked {STACK_GAP_UM} um above {below.getName()}")
    else:
        check(box.yMin() == core.yMin(), f"{name} is not flush with the south core edge")
    halo = inst.getHalo()
    check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= halo_min,
          f"{name} has no halo of 2 um")
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMin() < box.xMax() + halo_min and box.xMin() - halo_min < row_box.xMax()
                and row_box.yMin() < box.yMax() + halo_min and box.yMin() - halo_min < row_box.yMax()):
            check(False, f"row {row.getName()} enters the keep-out of {name}")
            break

if len(macros) == 6:
    left = {key: inst.getBBox().xMin() for key, inst in macros.items()}
    right = {key: inst.getBBox().xMax() for key, inst in macros.items()}
    check(left[("weight", "even")] < left[("weight", "odd")] < left[("gradient", "even")] < left[("gradient", "odd")],
          "macro columns are not W/M even, W/M odd, G even, G odd from west to east")
    memory_channel = (right[("moment", "even")], left[("moment", "odd")])
    gradient_channel = (right[("gradient", "even")], left[("gradient", "odd")])
    check(memory_channel[1] - memory_channel[0] >= 20 * dbu, "weights and moments channel narrower than 20 um")
    check(gradient_channel[1] - gradient_channel[0] >= 20 * dbu, "gradient channel narrower than 20 um")

# pins
north_prefixes = ("grad_", "weight_", "fill_", "drain_")
north = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not check(len(boxes) > 0, f"port {name} is not placed"):
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if box.yMax() == die.yMax():
        side = "north"
    elif box.xMin() == die.xMin():
        side = "west"
    elif box.yMin() == die.yMin():
        side = "south"
    else:
        side = "east"
    if name.startswith(north_prefixes):
        check(side == "north" and layer in ("M5", "M7"), f"{name} is on the {side} edge on {layer}")
        north.setdefault(name.split("_")[0], []).append((box.xMin() + box.xMax()) // 2)
    else:
        check(side == "west" and layer in ("M4", "M6"), f"{name} is on the {side} edge on {layer}")

order = ["fill", "drain", "weight", "grad"]
if check(all(group in north for group in order), "a north interface has no pins"):
    for west, east in zip(order, order[1:]):
        check(max(north[west]) < min(north[east]), f"{west} pins are not west of {east} pins")
    if len(macros) == 6:
        centre = sum(north["grad"]) / len(north["grad"])
        check(gradient_channel[0] < centre < gradient_channel[1], "gradient pins are not over the gradient channel")

# routing layers
settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", open(args.config).read(), re.M))
check(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
check(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")

# scan
# spare flops are held by the spare check
flops = [inst for inst in block.getInsts()
         if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def loads(net, inverted=False):
    # input pins reached from a net through buffers and inverters, with the
    # parity of the inverters passed on the way
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            flips = inst.getMaster().getName().startswith("INV")
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += loads(output.getNet(), inverted != flips)
        else:
            found.append((iterm, inverted))
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(iterm, through_gates=False):
    # the port or the first pin that is not a buffer, inverter or clock gate
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        if through_gates and inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif is_repeater(inst):
            iterm = next(pin for pin in inst.getITerms() if pin.isInputSignal())
        else:
            return out
    return None


clock = {inst.getName(): source(inst.findITerm("CLK"), through_gates=True) for inst in flops}

scan_enable = block.findBTerm("scan_en").getNet()
enabled = {iterm.getInst().getName() for iterm, _ in loads(scan_enable) if iterm.getMTerm().getName() == "SE"}
missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
check(not missing, f"{len(missing)} SE pins are not on scan_en, such as {missing[:3]}")


def first_stage(inst):
    # a data cone within four cells that starts at another clock or a reset pin
    own = clock[inst.getName()]
    frontier, seen = [inst.findITerm("D").getNet()], set()
    for _ in range(4):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(bterm.getName() in ("rst_core_n", "rst_cfg_n") for bterm in net.getBTerms()):
                return True
            out = driver(net)
            if out is None:
                continue
            origin = out.getInst()
            if origin.getName() in clock:
                if clock[origin.getName()] != own:
                    return True
                continue
            if origin.getMaster().isBlock():
                continue
            following += [pin.getNet() for pin in origin.getITerms() if pin.isInputSignal()]
        frontier = following
    return False


# Each flop inverts through its QN output, and so does each inverter on the
# chain's wires. The flush test needs the parity of every chain.
on_chain = set()
for chain in range(9):
    expected = "clk_cfg" if chain == 8 else "clk_core"
    members = []
    inversions = 0
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    while True:
        inputs = [(iterm, inverted) for iterm, inverted in loads(net) if iterm.getMTerm().getName() == "SI"]
        if len(inputs) != 1 or inputs[0][0].getInst().getName() in on_chain:
            break
        flop = inputs[0][0].getInst()
        members.append(flop)
        on_chain.add(flop.getName())
        inversions += 1 + inputs[0][1]
        net = flop.findITerm("QN").getNet()

    port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    origin = driver(port_net) if port_net else None
    while origin is not None and is_repeater(origin.getInst()):
        inversions += origin.getInst().getMaster().getName().startswith("INV")
        origin = driver(next(pin for pin in origin.getInst().getITerms() if pin.isInputSignal()).getNet())
    ends = origin is not None and members and origin.getInst().getName() == members[-1].getName()
    if not check(ends, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
        continue
    foreign = [flop.getName() for flop in members if clock[flop.getName()] != expected]
    check(not foreign, f"chain {chain} holds {len(foreign)} flops not on {expected}, such as {foreign[:3]}")
    check(not first_stage(members[-1]), f"chain {chain} ends on synchronizer input {members[-1].getName()}")
    parity = "inverted" if inversions % 2 else "not inverted"
    print(f"chain {chain}: {len(members)} flops on {expected}, scan_out {parity}")

check(len(on_chain) == len(flops), f"{len(flops) - len(on_chain)} flops are on no chain")

for failure in failures:
    print(f"FAIL {failure}")
print(f"floorplan check {'failed' if failures else 'passed'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
