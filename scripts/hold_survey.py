import argparse
import math
import re
import statistics
import sys

CLASSES = {
    "scan_leaf": "scan input, launch on the same leaf net",
    "scan_gate": "scan input, another leaf under the same gate",
    "scan_across": "scan input, launch behind another gate",
    "sram": "SRAM input",
    "port": "register input from an input port",
    "functional": "functional register input",
    "scan_enable": "scan enable (SE pins)",
    "output_gate": "output port, clock gate enable",
}
HOP_CLASSES = {"scan_leaf": "same leaf", "scan_gate": "same gate", "scan_across": "across gates"}
SKEW_BINS = [(-math.inf, -5, "< -5"), (-5, 0, "-5..0"), (0, 5, "0..5"), (5, 10, "5..10"), (10, 20, "10..20"),
             (20, 40, "20..40"), (40, 80, "40..80"), (80, 200, "80..200"), (200, math.inf, ">= 200")]
UNCERTAINTY = 8.0
BARE_WIRE = 0.5
FIELDS = {"database": 3, "endpoint": 5, "hop": 7, "endpoints": 2, "buffer": 4, "buffers": 2, "report": 2, "end": 2}


def fail(message):
    print(f"FAIL hold survey: {message}", file=sys.stderr)
    sys.exit(1)


def read_stage(path, stage):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    data = {"endpoints": {}, "hops": {}, "buffers": {}, "report": [], "counts": {}}
    for number, line in enumerate(lines, 1):
        if line == "":
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            if kind == "database":
                if fields[1] != stage:
                    fail(f"{path} holds the {fields[1]} stage, not the {stage} stage")
                data["database"] = fields[2]
            elif kind == "endpoint":
                data["endpoints"][fields[3]] = (fields[1], float(fields[2]))
            elif kind == "hop":
                data["hops"][fields[6]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            elif kind in ("endpoints", "buffers"):
                data["counts"][kind] = int(fields[1])
            elif kind == "buffer":
                data["buffers"][fields[2]] = fields[1]
            elif kind == "report":
                data["report"].append(fields[1])
            elif kind == "end":
                data["end"] = fields[1]
        except ValueError:
            fail(f"{path}:{number}: unparsed number: {line[:80]}")
        if kind in ("endpoint", "hop", "buffer") and fields[1] not in CLASSES and fields[1] != "none":
            fail(f"{path}:{number}: unknown class {fields[1]}")
    for section in ("database", "end"):
        if section not in data:
            fail(f"{path} has no {section} line")
    if data["counts"].get("endpoints") != len(data["endpoints"]) or not data["endpoints"]:
        fail(f"{path}: {len(data['endpoints'])} endpoint lines against a count of {data['counts'].get('endpoints')}")
    if data["counts"].get("buffers") != len(data["buffers"]):
        fail(f"{path}: {len(data['buffers'])} buffer lines against a count of {data['counts'].get('buffers')}")
    if not data["hops"]:
        fail(f"{path} has no scan hop")
    return data


def tool_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = re.findall(r"^\[INFO RSZ-00(?:46|32)\] .*$", text, re.M)
    if not any("RSZ-0046" in line for line in lines) or not any("RSZ-0032" in line for line in lines):
        fail(f"{path} has no hold repair lines (RSZ-0046, RSZ-0032)")
    return lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100.0 * len(ordered)) - 1)]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def count(value):
    return f"{value:,}"


def ps(value):
    return f"{value:+.1f}" if value else "0.0"


parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="survey of the tree stage")
parser.add_argument("--routed", required=True, help="survey of the routed block")
parser.add_argument("--logs", required=True, help="the base flow's log folder")
args = parser.parse_args()

tree = read_stage(args.tree, "tree")
routed = read_stage(args.routed, "routed")
tree_lines = tool_lines(f"{args.logs}/4_1_cts.log")
route_lines = tool_lines(f"{args.logs}/5_1_grt.log")
if not tree["report"]:
    fail(f"{args.tree} has no report of a scan hop on one leaf")

print(f"Tree: {tree['database']}")
print(f"Routed: {routed['database']}")
print()
print("The tool's own lines, tree and global route::")
print()
for line in tree_lines + route_lines:
    print(f"   {line}")
print()

# endpoint classes and hold buffers
tree_counts = {name: 0 for name in CLASSES}
routed_counts = {name: 0 for name in CLASSES}
for endpoint_class, _ in tree["endpoints"].values():
    tree_counts[endpoint_class] += 1
for endpoint_class, _ in routed["endpoints"].values():
    routed_counts[endpoint_class] += 1
tree_buffers = {name: 0 for name in list(CLASSES) + ["none"]}
route_buffers = {name: 0 for name in list(CLASSES) + ["none"]}
for buffer, buffer_class in tree["buffers"].items():
    tree_buffers[buffer_class] += 1
for buffer, buffer_class in routed["buffers"].items():
    if buffer not in tree["buffers"]:
        route_buffers[buffer_class] += 1
rows = [[label, count(tree_counts[name]), count(routed_counts[name]), count(tree_buffers[name]), count(route_buffers[name])]
        for name, label in CLASSES.items()]
if tree_buffers["none"] or route_buffers["none"]:
    rows.append(["no timed endpoint", "", "", count(tree_buffers["none"]), count(route_buffers["none"])])
rows.append(["total", count(len(tree["endpoints"])), count(len(routed["endpoints"])),
             count(len(tree["buffers"])), count(sum(route_buffers.values()))])
print("Endpoint classes and hold buffers:")
print()
print(list_table(["class", "endpoints after the tree", "endpoints on the routed block", "hold buffers after the tree",
                  "hold buffers at global route"], rows))
print()

# scan hop requirement after the tree
rows = []
bins = []
for name, label in HOP_CLASSES.items():
    hops = [hop for hop in tree["hops"].values() if hop[0] == name]
    if not hops:
        rows.append([label, "0", "", "", "", "", ""])
        bins.append([label] + ["0"] * len(SKEW_BINS))
        continue
    skews = [hop[1] for hop in hops]
    outputs = [hop[2] for hop in hops]
    hold_times = [hop[3] for hop in hops]
    bare = [output + BARE_WIRE - skew - hold_time - UNCERTAINTY for _, skew, output, hold_time, _ in hops]

    def spread(values):
        return ", ".join(f"{value:.1f}" for value in
                         (percentile(values, 5), statistics.median(values), percentile(values, 95)))

    under = " / ".join(count(sum(1 for value in bare if value < limit)) for limit in (20, 10, 0))
    rows.append([label, count(len(hops)), spread(skews), spread(outputs), f"{statistics.median(hold_times):.1f}",
                 spread(bare), under])
    bins.append([label] + [count(sum(1 for skew in skews if low <= skew < high)) for low, high, _ in SKEW_BINS])
print("Scan hop requirement after the tree (ps; 5th percentile, median, 95th percentile):")
print()
print(list_table(["class", "hops", "effective skew", "clock-to-QN", "hold time, median", "slack without buffers",
                  "hops under 20 ps / 10 ps / 0 ps"], rows))
print()
print("Effective skew, hops per bin (ps):")
print()
shown = [index for index, (low, _, _) in enumerate(SKEW_BINS) if low < 200 or any(row[index + 1] != "0" for row in bins)]
print(simple_table(["class"] + [SKEW_BINS[index][2] for index in shown], [[row[0]] + [row[index + 1] for index in shown] for row in bins]))
print()
print("The worst hop on one leaf::")
print()
for line in tree["report"]:
    if line.strip():
        print(f"   {line}")
print()

# movement from the tree to the routed block
rows = []
for name, label in CLASSES.items():
    moves = [routed["endpoints"][pin][1] - slack for pin, (endpoint_class, slack) in tree["endpoints"].items()
             if endpoint_class == name and pin in routed["endpoints"]]
    least = [routed["endpoints"][pin][1] for pin, (endpoint_class, _) in tree["endpoints"].items()
             if endpoint_class == name and pin in routed["endpoints"]]
    if not moves:
        continue
    rows.append([label, ps(min(moves)), ps(percentile(moves, 1)), ps(percentile(moves, 5)),
                 ps(statistics.median(moves)), count(sum(1 for move in moves if move < -5.0)), f"{min(least):.1f}"])
missing = [pin for pin in tree["endpoints"] if pin not in routed["endpoints"]]
print("Movement from the tree to the routed block, routed less tree (ps), by class after the tree:")
print()
print(list_table(["class", "worst", "1st percentile", "5th percentile", "median", "endpoints that lost more than 5 ps",
                  "least hold on the routed block"], rows))
print()
print(f"Endpoints after the tree without a hold path on the routed block: {len(missing)}")
