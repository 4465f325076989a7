#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

# TARGETS
SLICE_UTILIZATION_PCT = 63.0   # partition utilization, judged on the routed slice
SLICE_UTILIZATION_SPAN = 2.0   # points either side that still count as the target
CHANNEL_LIMIT_UM = 12.0        # channels between partitions
SLVT_LIMIT_PCT = 35.0          # share of cells at each level
TOP_LAYER = {"lce_slice": "M6", "chintz_lce": "M7"}
SUPPLY_PIN_LAYER = {"lce_slice": "M6", "chintz_lce": "M9"}
SLICE_HALO_UM = 0.54           # rows stop this far from a bank or a slice
CHANNEL_BAND_UM = (135.0, 215.0)
CORNER_UM = 70.0               # reach of the south-west corner
SCAN_CHAINS = {"lce_slice": {"clk": [0, 1, 2, 3]},
               "chintz_lce": {"clk": [32, 33, 34], "cfg_clk": [35]}}
SLICE_CHAINS = 4

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None and macros[name]["class"] == "BLOCK":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF
def def_sections(path):
    sections = defaultdict(list)
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    current = words[0]
                elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                    sections[words[0]].append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[current].append(statement)
                statement = []
    return sections


def read_def(path):
    sections = def_sections(path)
    units = float(sections["UNITS"][0][3])
    die = [int(v) / units for v in sections["DIEAREA"][0] if v.lstrip("-").isdigit()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    for row in sections["ROW"]:
        x, y = int(row[3]) / units, int(row[4]) / units
        count, step = int(row[7]), int(row[11]) / units
        design["rows"].append((x, y, x + count * step))
    for words in sections["COMPONENTS"]:
        name, master = plain(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        design["components"][name] = (master, place)
    for words in sections["PINS"]:
        pin = {"layers": [], "place": None, "use": "SIGNAL", "net": None, "rects": []}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["rects"].append([int(words[index + k]) / units for k in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = plain(words[index + 1])
        design["pins"][plain(words[1])] = pin
    for words in sections["NETS"]:
        members = []
        # Connections come before the first '+'; the wiring after it holds
        # coordinate pairs of the same shape.
        connections = words[2:words.index("+")] if "+" in words else words[2:]
        text = " ".join(connections)
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            members.append((plain(component), plain(pin)))
        design["nets"][plain(words[1])] = members
    for words in sections["SPECIALNETS"]:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def edge_of(point, die, tolerance=1.0):
    x, y = point
    if x <= die[0] + tolerance:
        return "west"
    if x >= die[2] - tolerance:
        return "east"
    if y <= die[1] + tolerance:
        return "south"
    if y >= die[3] - tolerance:
        return "north"
    return "inside"


def box(design, macros, name):
    master, place = design["components"][name]
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# UTILIZATION AND THRESHOLDS
def check_cells(report, level, design, macros):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    block_area = 0.0
    cells = 0
    slvt = 0
    for name, (master, place) in design["components"].items():
        if master not in macros:
            report.item("cells", False, f"{name} is a {master}, which no LEF given has")
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"].startswith("BLOCK"):
            block_area += width * height
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += width * height
        if master.startswith("TAPCELL"):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    utilization = 100.0 * (cell_area + block_area) / core_area
    detail = f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f} um2, macros {block_area:.0f} um2)"
    if level == "lce_slice":
        report.item("utilization", abs(utilization - SLICE_UTILIZATION_PCT) <= SLICE_UTILIZATION_SPAN,
                    detail + f", planned {SLICE_UTILIZATION_PCT}% +/- {SLICE_UTILIZATION_SPAN}")
    else:
        report.item("utilization", True, detail)
    share = 100.0 * slvt / max(cells, 1)
    report.item("slvt share", share <= SLVT_LIMIT_PCT, f"{slvt} of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT}%)")
    return core


# KEEP-OUTS
def check_keepouts(report, design, macros):
    blocks = [name for name, (master, _) in design["components"].items()
              if macros.get(master, {}).get("class", "").startswith("BLOCK")]
    zones = []
    for name in blocks:
        x0, y0, x1, y1 = box(design, macros, name)
        zones.append((name, (x0 - SLICE_HALO_UM + 0.01, y0 - SLICE_HALO_UM + 0.01, x1 + SLICE_HALO_UM - 0.01, y1 + SLICE_HALO_UM - 0.01)))
    intruders = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in macros or macros[master]["class"].startswith("BLOCK"):
            continue
        width, height = macros[master]["size"]
        cell = (place[0], place[1], place[0] + width, place[1] + height)
        for block, zone in zones:
            if overlaps(cell, zone):
                intruders.append(f"{name} in the halo of {block}")
                break
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    report.item("keep-outs", not intruders, f"{len(intruders)} cells inside a macro or its {SLICE_HALO_UM} um halo "
                + ("; " + ", ".join(intruders[:3]) if intruders else ""))
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances")


# PINS AND LAYERS
def check_pins(report, level, design, settings):
    die = design["die"]
    wrong = []
    layers = set()
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layers.update(pin["layers"])
        side = edge_of(pin["place"], die)
        x, y = pin["place"]
        if level == "lce_slice":
            wanted = "east" if re.match(r"(tx_out_|rx_in_)", name) else "west"
            ok = side == wanted and pin["layers"][0] in ("M4", "M6")
            if name == "clk":
                ok = ok and abs(y - (die[1] + die[3]) / 2) <= 0.1 * (die[3] - die[1])
        elif name.startswith("mesh_"):
            ok = side == "west" and y > CORNER_UM
        elif name.startswith("link_"):
            ok = side == "east"
        elif name.startswith("chan_in"):
            ok = side == "north" and CHANNEL_BAND_UM[0] <= x <= CHANNEL_BAND_UM[1] and pin["layers"][0] == "M7"
        elif name.startswith("chan_out"):
            ok = side == "south" and CHANNEL_BAND_UM[0] <= x <= CHANNEL_BAND_UM[1] and pin["layers"][0] == "M7"
        elif name.startswith(("reg_", "scan_", "cfg_")):
            ok = (side == "south" and x <= CORNER_UM) or (side == "west" and y <= CORNER_UM)
        elif name in ("clk", "rst_n"):
            ok = side == "west" and abs(y - (die[1] + die[3]) / 2) <= 0.1 * (die[3] - die[1])
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} on the {side} edge at ({x:.2f}, {y:.2f}) on {pin['layers']}")
    report.item("pin edges", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced"
                + ("; " + "; ".join(wrong[:3]) if wrong else ""))

    top = TOP_LAYER[level]
    high = sorted(layer for layer in layers if layer_rank(layer) > layer_rank(top))
    flow_top = settings.get("signal_layers", "").split("-")[-1]
    report.item("routing layers", not high and flow_top == top,
                f"signal pins on {sorted(layers)}, flow routes signals up to {flow_top} (at most {top})")
    supply = SUPPLY_PIN_LAYER[level]
    grid_high = sorted(layer for layer in design["special_layers"] if layer_rank(layer) > layer_rank(supply))
    report.item("supply layers", supply_layers == {supply} and not grid_high,
                f"supply pins on {sorted(supply_layers)}, grid up to "
                f"{max(design['special_layers'], key=layer_rank) if design['special_layers'] else 'none'} (pins on {supply})")


# MACROS
def check_banks(report, design, macros):
    width = design["die"][2] - design["die"][0]
    lef = macros["fakeregfile_128x64"]
    pins_west_in_r0 = sum(lef["pin_x"]) / len(lef["pin_x"]) < lef["size"][0] / 2
    banks = [name for name, (master, _) in design["components"].items() if master == "fakeregfile_128x64"]
    boxes = {name: box(design, macros, name) for name in banks}
    sides = {}
    problems = []
    for name in banks:
        orient = design["components"][name][1][2]
        if orient not in ("N", "FN"):
            problems.append(f"{name} turned {orient}")
        sides[name] = "west" if pins_west_in_r0 == (orient == "N") else "east"
        half = re.search(r"(?:^|[./])u_(tx|rx)", name)
        centre = (boxes[name][0] + boxes[name][2]) / 2
        if not half or (half.group(1) == "tx") != (centre < width / 2):
            problems.append(f"{name} in the wrong half")
    for name in banks:
        if sides[name] == "west":
            ahead = [other for other in banks if boxes[other][2] <= boxes[name][0]]
            nearest = max(ahead, key=lambda other: boxes[other][2], default=None)
        else:
            ahead = [other for other in banks if boxes[other][0] >= boxes[name][2]]
            nearest = min(ahead, key=lambda other: boxes[other][0], default=None)
        if nearest is None or sides[nearest] == sides[name]:
            problems.append(f"the pin edge of {name} faces no pin edge")
    rows = {round(b[1], 3) for b in boxes.values()}
    channels = sorted({round(boxes[b][0] - boxes[a][2], 2) for a in banks for b in banks
                       if sides[a] == "east" and sides[b] == "west" and 0 < boxes[b][0] - boxes[a][2] < 40})
    report.item("bank orientation", len(banks) == 8 and len(rows) == 1 and not problems,
                f"{len(banks)} banks in {len(rows)} row(s), lane channels of {channels} um"
                + ("; " + "; ".join(problems[:3]) if problems else ""))


def check_slices(report, design, macros, settings):
    slices = {}
    for name, (master, place) in design["components"].items():
        if master == "lce_slice":
            slices[int(re.search(r"(\d+)\D*$", name).group(1))] = name
    problems = []
    boxes = {number: box(design, macros, name) for number, name in slices.items()}
    for number, name in slices.items():
        orient = design["components"][name][1][2]
        wanted = "N"
        if orient != wanted:
            problems.append(f"slice {number} is {orient}, not {wanted}")
    order = sorted(boxes, key=lambda number: -boxes[number][1])
    if order != sorted(slices):
        problems.append(f"slices from north to south are {order}")
    if len({round(b[0], 3) for b in boxes.values()}) != 1:
        problems.append("slices are not in one column")
    report.item("slice orientation", len(slices) == 8 and not problems,
                f"{len(slices)} slices, all R0, numbered from the north"
                + ("; " + "; ".join(problems[:3]) if problems else ""))
    limit = float(settings.get("channel_limit", CHANNEL_LIMIT_UM))
    gaps = [boxes[order[i]][1] - boxes[order[i + 1]][3] for i in range(len(order) - 1)]
    report.item("channels", bool(gaps) and max(gaps) <= CHANNEL_LIMIT_UM and limit <= CHANNEL_LIMIT_UM and min(gaps) > 0,
                "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {CHANNEL_LIMIT_UM})")


# SCAN CHAINS
def check_chains(report, level, design, macros, synchronizers):
    sinks = defaultdict(list)     # net -> (component, pin) loads
    drivers = {}
    output_net = {}
    pin_net = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            if component == "PIN":
                continue
            master = design["components"].get(component, (None, None))[0]
            direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
            pin_net[(component, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
                output_net[(component, pin)] = net
            else:
                sinks[net].append((component, pin))
    port_nets = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["net"]:
            port_nets[pin["net"]].append(name)

    def master(component):
        return design["components"][component][0]

    def is_buffer(component):
        pins = macros.get(master(component), {}).get("pins", {})
        directions = [direction for direction in pins.values() if direction in ("INPUT", "OUTPUT")]
        return sorted(directions) == ["INPUT", "OUTPUT"]

    def clock_source(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if port_nets.get(net):
                return port_nets[net][0]
            driver = drivers.get(net)
            if driver is None:
                return None
            if (driver[0], "CLK") in pin_net:
                net = pin_net.get((driver[0], "CLK"))
            elif is_buffer(driver[0]):
                inputs = [name for name, direction in macros[master(driver[0])]["pins"].items() if direction == "INPUT"]
                net = pin_net.get((driver[0], inputs[0]))
            else:
                return None
        return None

    def next_stage(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", name) for name in port_nets.get(current, []) if name.startswith("scan_out")]
            for component, pin in sinks.get(current, []):
                if pin == "SI" or pin.startswith("scan_in"):
                    found.append((component, pin))
                elif is_buffer(component):
                    output = [name for name, direction in macros[master(component)]["pins"].items() if direction == "OUTPUT"]
                    queue.append(output_net.get((component, output[0])))
        return found

    flops = {name for name, (m, _) in design["components"].items() if m.startswith("SDFH")}
    plain_flops = [name for name, (m, _) in design["components"].items()
                   if re.match(r"DFF[HL]Q", m) and not any(name.startswith(prefix + ".") for prefix in synchronizers)]
    chained = set()
    problems = []
    lengths = {}
    domains = SCAN_CHAINS[level]
    expected = {chain: clock for clock, chains in domains.items() for chain in chains}
    if level == "chintz_lce":
        expected.update({chain: "slice" for chain in range(8 * SLICE_CHAINS)})
    for chain, clock in sorted(expected.items()):
        start = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        stages = next_stage(start) if start else []
        members = []
        end = None
        for _ in range(len(flops) + 2):
            if len(stages) != 1:
                break
            component, pin = stages[0]
            if component == "port":
                end = pin
                break
            if pin.startswith("scan_in"):
                bit = pin[pin.index("[") + 1:-1]
                members.append(component)
                stages = next_stage(output_net.get((component, f"scan_out[{bit}]")))
                continue
            members.append(component)
            stages = next_stage(output_net.get((component, "QN")))
        if end != f"scan_out[{chain}]":
            last = members[-1] if members else f"scan_in[{chain}]"
            problems.append(f"chain {chain} stops after {len(members)} stages, behind {last}, at {end or stages[:2]}")
        clocks = {clock_source(member) for member in members if member in flops}
        if clock != "slice" and clocks != {clock}:
            problems.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {clock}")
        if clock == "slice" and not (len(members) == 1 and master(members[0]) == "lce_slice"):
            problems.append(f"chain {chain} does not pass one slice")
        chained.update(members)
        lengths[chain] = len(members)
    loose = flops - chained
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan outside the synchronizers, such as {plain_flops[0]}")
    own = [lengths[c] for c in lengths if expected[c] != "slice"]
    report.item("scan chains", not problems,
                f"{len(lengths)} chains, {len(chained & flops)} flops, own chains of {min(own, default=0)} to "
                f"{max(own, default=0)} flops" + ("; " + "; ".join(problems[:3]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lce_slice", "chintz_lce"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modules", required=True, help="kept module instances from synthesis")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    with open(args.modules) as handle:
        synchronizers = [line.split()[1] for line in handle if line.split()[:1] in (["lce_sync"], ["lce_reset_sync"])]

    report = Report()
    print(f"Floorplan and scan of {args.level} in {args.def_file}")
    check_cells(report, args.level, design, macros)
    check_keepouts(report, design, macros)
    check_pins(report, args.level, design, settings)
    if args.level == "lce_slice":
        check_banks(report, design, macros)
    else:
        check_slices(report, design, macros, settings)
    check_chains(report, args.level, design, macros, synchronizers)
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} of the checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)
