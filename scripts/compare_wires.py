import argparse
import os
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_wires: cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"compare_wires: cannot read {path}")
    return db.getChip().getBlock()


# The encoding is compared entry by entry, with block via and terminal ids
# replaced by names, because those ids differ between two databases.
OPCODE_MASK = 0x1F
VIA = 7
ITERM = 9
BTERM = 10


def encoding(block, wire):
    entries = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        data = wire.getData(index)
        kind = opcode & OPCODE_MASK
        if kind == VIA:
            data = odb.dbVia.getVia(block, data).getName()
        elif kind == ITERM:
            iterm = odb.dbITerm.getITerm(block, data)
            data = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        elif kind == BTERM:
            data = odb.dbBTerm.getBTerm(block, data).getName()
        entries.append((opcode, data))
    return entries


def signal_wires(block):
    wires = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        wires[net.getName()] = encoding(block, wire) if wire is not None else []
    return wires


def footprint(inst):
    master = FLAVOUR.sub("", inst.getMaster().getName())
    return master, inst.getLocation(), inst.getOrient()


def connections(block):
    pins = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins[net.getName()] = sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                                     + [bterm.getName() for bterm in net.getBTerms()])
    return pins


# nets on a cell that is new, removed, moved or of another footprint, and
# nets whose pins changed
def changed_nets(base, eco):
    base_cells = {inst.getName(): inst for inst in base.getInsts()}
    eco_cells = {inst.getName(): inst for inst in eco.getInsts()}
    changed = set()
    for cells, others in ((eco_cells, base_cells), (base_cells, eco_cells)):
        for name, inst in cells.items():
            other = others.get(name)
            if other is not None and footprint(inst) == footprint(other):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and not net.isSpecial():
                    changed.add(net.getName())
    base_pins = connections(base)
    eco_pins = connections(eco)
    changed |= {name for name in base_pins.keys() | eco_pins.keys() if base_pins.get(name) != eco_pins.get(name)}
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--list", action="store_true", help="print every rerouted net")
    args = parser.parse_args()

    base = read(args.base)
    eco = read(args.eco)
    base_wires = signal_wires(base)
    eco_wires = signal_wires(eco)
    if not base_wires or not eco_wires:
        sys.exit("compare_wires: a database has no signal nets")
    changed = changed_nets(base, eco)

    differing = sorted(name for name in base_wires.keys() | eco_wires.keys()
                       if base_wires.get(name) != eco_wires.get(name))
    outside = [name for name in differing if name not in changed]
    rerouted = [name for name in differing if name in changed]
    unrouted = sorted(name for name, wire in eco_wires.items() if not wire and base_wires.get(name))

    print(f"compare_wires: {len(eco_wires)} signal nets, {len(changed)} on new, removed, moved or resized cells or with other pins")
    print(f"compare_wires: {len(rerouted)} of them rerouted")
    if args.list:
        for name in rerouted:
            print(f"rerouted {name}")
    for name in outside:
        print(f"differs {name}")
    for name in unrouted:
        print(f"unrouted {name}")
    if outside or unrouted:
        print(f"FAIL wires: {len(outside)} nets differ outside the changed nets, {len(unrouted)} lost their wires")
        sys.exit(1)
    print("PASS wires: every other signal net has the wires of the base route")


main()
