#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict

# spare cells: share of the cell area in percent, and the largest distance in um from a point of
# the core to the centre of the nearest group
SPARE_SHARE = (0.8, 1.2)
# a row end beside a macro must have a strap of each supply this near
ROW_END_FEED = 1.5
SPARE_REACH = 25.0
# largest extent in um of one group, and the least clearance in um along a row from a clock cell
SPARE_SPAN = 9.0
SPARE_CLEARANCE = 1.0
ROW_HEIGHT = 0.27
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_lef_sizes(paths):
    sizes, pin_sides, inputs, outputs = {}, {}, {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            inputs[name] = {pin.group(1) for pin in re.finditer(r"PIN (\S+)\s+DIRECTION INPUT ;(.*?)END \1", body, re.S)
                            if "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2)}
            outputs[name] = {pin.group(1) for pin in re.finditer(r"PIN (\S+)\s+DIRECTION OUTPUT ;", body)}
            if "CLASS BLOCK" in body:
                xs = []
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" in pin.group(2) or "USE CLOCK" in pin.group(2) or "USE" not in pin.group(2):
                        for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin.group(2)):
                            xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
                width = sizes[name][0]
                pin_sides[name] = "west" if xs and max(xs) < width / 2 else "east"
    return sizes, pin_sides, inputs, outputs


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    die = [int(v) / scale for v in area.groups()] if area else None
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for comp in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", section):
        name, master, x, y, orient = comp.groups()
        placed = None if x is None else (int(x) / scale, int(y) / scale, orient)
        components[name.replace("\\", "")] = (master, placed)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for pin in re.split(r"\n\s*- ", section.group(1) if section else ""):
        head = re.match(r"\s*-?\s*(\S+) \+ NET", pin)
        layer = re.search(r"\+ LAYER (\S+)", pin)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
        if head and layer and place and "+ SPECIAL" not in pin:
            pins[head.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for rect in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([int(v) / scale for v in rect.groups()])
    nets, clock_nets = defaultdict(list), set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in re.split(r"\n\s*- ", section.group(1) if section else ""):
        head = re.match(r"\s*-?\s*(\S+)", entry)
        if not head:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]):
            nets[head.group(1)].append((inst.replace("\\", ""), pin.replace("\\", "")))
        if re.search(r"\+ USE CLOCK", entry):
            clock_nets.add(head.group(1))
    return die, rows, components, pins, blockages, nets, clock_nets


def read_straps(path, layer="M5"):
    """Supply stripes of one layer in a DEF: net, x, low y, high y, in um."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = []
    for entry in re.split(r"\n\s*- ", section.group(1) if section else ""):
        head = re.match(r"\s*-?\s*(\S+)", entry)
        if not head:
            continue
        pattern = rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for x, y0, x1, y1 in re.findall(pattern, entry):
            if x1 not in ("*", x):
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((int(y0), int(y1)))
            straps.append((head.group(1), int(x) / scale, low / scale, high / scale))
    return straps


def unfed_row_ends(rows, core, straps):
    """Row ends inside the core with no strap of a supply within ROW_END_FEED."""
    unfed = []
    for x0, y, x1 in rows:
        for end, inward in ((x0, 1), (x1, -1)):
            if end <= core[0] + 0.1 or end >= core[2] - 0.1:
                continue
            for net in ("VDD", "VSS"):
                if not any(name == net and low < y + 0.27 and high > y
                           and 0 <= (x - end) * inward <= ROW_END_FEED
                           for name, x, low, high in straps):
                    unfed.append((net, end, y))
    return unfed


def read_settings(path):
    """Exported settings of the flow's configuration and of the stage files that it includes."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            included = re.match(r"\s*include\s+\$\(flow_dir\)/(\S+)", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
    return settings


def read_order(path):
    groups = [[]]
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line == "--":
                groups.append([])
            else:
                groups[-1].append(line)
    return groups


def covered(strip, blockages, tolerance=0.01):
    """True when the blockages cover the strip's area, edges clipped to the core aside."""
    x0, y0, x1, y1 = strip
    area = (x1 - x0) * (y1 - y0)
    if area <= 0:
        return True
    inside = 0.0
    for bx0, by0, bx1, by1 in blockages:
        w = min(x1, bx1) - max(x0, bx0)
        h = min(y1, by1) - max(y0, by0)
        if w > 0 and h > 0:
            inside += w * h
    return inside >= area * (1 - tolerance)


def check_spares(path, core, settings, sizes, pin_sides, lef_inputs, lef_outputs):
    """Spare groups after the clock tree: the whole mix in each, every input on the group's tie
    cell, outputs open, each group compact, no point of the core farther from a group than the
    specification allows, and every spare cell clear of the clock cells."""
    faults = []
    _, _, components, _, _, nets, clock_nets = read_def(path)
    by_pin = {member: net for net, members in nets.items() for member in members}
    spare_text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_cells.tcl")).read()
    spare_list = re.search(r"set ::spare_mix \{([^}]*)\}", spare_text)
    if not spare_list:
        faults.append("spares: no cell mix in spare_cells.tcl")
    words = spare_list.group(1).split() if spare_list else []
    mix = {role: f"{cell}_ASAP7_75t_R" for role, cell in zip(words[0::2], words[1::2])}
    groups = defaultdict(dict)
    for name, (master, placed) in components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, placed)
        elif name.startswith("spare_"):
            faults.append(f"spares: {name} belongs to no group")
    spare_pins = {(inst, pin): net for (inst, pin), net in by_pin.items() if inst.startswith("spare_")}
    centres, spare_area, largest = [], 0.0, 0.0
    for group, cells in sorted(groups.items()):
        if {role: master for role, (master, _) in cells.items()} != mix:
            faults.append(f"spares: group {group} holds {len(cells)} cells, not the mix of {len(mix)}")
            continue
        if any(placed is None for _, placed in cells.values()):
            faults.append(f"spares: group {group} is not placed")
            continue
        tie = f"spare_{group}_zero"
        wanted = {(f"spare_{group}_{role}", pin) for role, master in mix.items() for pin in lef_inputs.get(master, ())}
        wanted.add((f"spare_{group}_tie_low", "L"))
        found = {key for key, net in spare_pins.items() if key[0].startswith(f"spare_{group}_")}
        if any(spare_pins[key] != tie for key in found) or found != wanted:
            faults.append(f"spares: group {group} has pins off its tie net or inputs not tied")
        xs = [placed[0] for _, placed in cells.values()] + [placed[0] + sizes[master][0] for master, placed in cells.values()]
        ys = [placed[1] for _, placed in cells.values()]
        span = max(max(xs) - min(xs), max(ys) - min(ys) + ROW_HEIGHT)
        largest = max(largest, span)
        if span > SPARE_SPAN:
            faults.append(f"spares: group {group} spreads over {span:.1f} um, over {SPARE_SPAN} um")
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys) + ROW_HEIGHT) / 2))
        spare_area += sum(sizes[master][0] * sizes[master][1] for master, _ in cells.values())
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, placed in components.values()
                    if master in sizes and master not in pin_sides and not master.startswith("FILLER"))
    spare_share = 100 * spare_area / cell_area if cell_area else 0.0
    if not SPARE_SHARE[0] <= spare_share <= SPARE_SHARE[1]:
        faults.append(f"spares: {spare_share:.2f}% of the cell area, not {SPARE_SHARE[0]}% to {SPARE_SHARE[1]}%")

    # the core sampled every micron; half the sample's diagonal is added, so the figure is a bound
    reach, farthest = 0.0, None
    width, height = core[2] - core[0], core[3] - core[1]
    if centres:
        for step_y in range(math.ceil(height)):
            y = min(core[1] + step_y + 0.5, core[3])
            for step_x in range(math.ceil(width)):
                x = min(core[0] + step_x + 0.5, core[2])
                distance = min((cx - x) ** 2 + (cy - y) ** 2 for cx, cy in centres) ** 0.5
                if distance > reach:
                    reach, farthest = distance, (x, y)
        reach += 0.5 * 2 ** 0.5
    if not centres or reach > SPARE_REACH:
        where = f" at ({farthest[0]:.1f}, {farthest[1]:.1f})" if farthest else ""
        faults.append(f"spares: a point of the core{where} lies {reach:.1f} um from the nearest group, over {SPARE_REACH} um")

    # clock cells are the drivers of the clock nets; no spare cell on their row or the rows next
    # to them may come nearer along the row than the flow's clearance
    clearance = float(settings.get("CXB_SPARE_CLEARANCE", "0"))
    if clearance < SPARE_CLEARANCE:
        faults.append(f"settings: spare clearance {clearance} um, under {SPARE_CLEARANCE} um")
    clock_rows = defaultdict(list)
    for net in clock_nets:
        for inst, pin in nets[net]:
            master, placed = components.get(inst, ("", None))
            if placed and pin in lef_outputs.get(master, ()):
                clock_rows[round((placed[1] - core[1]) / ROW_HEIGHT)].append((placed[0], placed[0] + sizes[master][0], inst))
    if not clock_rows:
        faults.append("spares: no clock net in the layout")
    nearest, crowded = math.inf, []
    for group, cells in sorted(groups.items()):
        for role, (master, placed) in cells.items():
            if placed is None or master not in sizes:
                continue
            row = round((placed[1] - core[1]) / ROW_HEIGHT)
            for other in (row - 1, row, row + 1):
                for x0, x1, inst in clock_rows.get(other, ()):
                    gap = max(x0 - placed[0] - sizes[master][0], placed[0] - x1)
                    nearest = min(nearest, gap)
                    if gap < clearance - 0.001:
                        crowded.append(f"spare_{group}_{role} {gap:.2f} um from {inst}")
    if crowded:
        faults.append(f"spares: {len(crowded)} spare cells within {clearance} um of a clock cell, first {crowded[0]}")

    summary = (f"{len(centres)} complete spare groups of {len(mix)} cells, {len(centres) * len(mix)} cells, {spare_area:.1f} um2, "
               f"{spare_share:.2f}% of {cell_area:.1f} um2 of cells; every point of the core within {reach:.1f} um of a group; "
               f"groups at most {largest:.1f} um across; nearest clock cell {nearest:.2f} um along a row")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF of the synthesized netlist, before scan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--west", required=True)
    parser.add_argument("--east", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", help="DEF with the spare groups, from global routing")
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.config)
    utilization = float(settings.get("CXB_UTILIZATION", "0"))
    aspect = float(settings.get("CXB_ASPECT", "0"))
    channel = float(settings.get("CXB_CHANNEL", "0"))
    keepout = float(settings.get("CXB_KEEPOUT", "0"))
    chain_target = int(settings.get("CXB_SCAN_CHAINS", "0"))
    lefs = [path for pattern in args.lef for path in glob.glob(pattern)]
    sizes, pin_sides, lef_inputs, lef_outputs = read_lef_sizes(lefs)
    die, rows, components, pins, blockages, nets, _ = read_def(args.placed)

    # outline and utilization
    if utilization != 54 or aspect != 1.5:
        faults.append(f"settings: utilization {utilization}% and aspect {aspect}, not 54% and 1.5")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(height / width - 1.5) > 0.01:
        faults.append(f"outline: height/width {height / width:.3f}")
    # the floorplan counts each plain flop at its scan twin's area, from the same table as the swap
    twin_text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_twins.tcl")).read()
    twin_list = re.search(r"set ::cxb_scan_twins \{([^}]*)\}", twin_text)
    if not twin_list:
        faults.append("start: no scan twin table in scan_twins.tcl")
        twins = {}
    else:
        words = twin_list.group(1).split()
        twins = dict(zip(words[0::2], words[1::2]))
    start_components = read_def(args.start)[2]
    start_area = 0.0
    for master, _ in start_components.values():
        plain = re.match(r"(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$", master)
        if plain and plain.group(1) in twins:
            master = f"{twins[plain.group(1)]}_ASAP7_75t_{plain.group(2)}"
        if master not in sizes:
            faults.append(f"start: no size for {master}")
            break
        start_area += sizes[master][0] * sizes[master][1]
    start_utilization = 100 * start_area / (width * height)
    if abs(start_utilization - 54) > 1.0:
        faults.append(f"utilization at the start {start_utilization:.1f}%, not 54%")

    # macros: orientation with the pins to a channel, keep-outs on the other edges
    macros = {}
    for name, (master, placed) in components.items():
        if master in pin_sides:
            if placed is None:
                faults.append(f"macro {name} is not placed")
                continue
            w, h = sizes[master]
            x, y, orient = placed
            orient = ORIENT.get(orient, orient)
            if orient not in ("R0", "MY"):
                faults.append(f"macro {name} has orientation {orient}")
            side = pin_sides[master] if orient == "R0" else ("east" if pin_sides[master] == "west" else "west")
            macros[name] = (x, y, x + w, y + h, side)
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros placed, not 9")
    for name, (x0, y0, x1, y1, side) in macros.items():
        room = (x0 - core[0]) if side == "west" else (core[2] - x1)
        for other, (ox0, oy0, ox1, oy1, _) in macros.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if side == "west" and ox1 <= x0:
                room = min(room, x0 - ox1)
            if side == "east" and ox0 >= x1:
                room = min(room, ox0 - x1)
        if room < channel - 0.01 or channel < 5:
            faults.append(f"macro {name}: pins face {room:.2f} um of room, channel {channel} um")
        strips = [(x0, y1, x1, min(y1 + keepout, core[3])), (x0, max(y0 - keepout, core[1]), x1, y0)]
        if side == "west":
            strips.append((x1, y0, min(x1 + keepout, core[2]), y1))
        else:
            strips.append((max(x0 - keepout, core[0]), y0, x0, y1))
        if keepout < 2 or not all(covered(strip, blockages) for strip in strips):
            faults.append(f"macro {name}: no {keepout} um keep-out on the edges without pins")

    # pins: sides and layers by prefix, groups in their halves, clk_root near the middle
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    for name, (layer, x, y) in pins.items():
        if name.startswith("ilk_"):
            want, layers = "west", ("M4", "M6")
        elif name.startswith("cxl_"):
            want, layers = "east", ("M4", "M6")
        else:
            want, layers = "south", ("M5",)
        at = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        if at != want or layer not in layers:
            faults.append(f"pin {name} on the {at} edge on {layer}")
    for path, edge in ((args.west, "west"), (args.east, "east")):
        north, south = read_order(path)
        for group, half in ((north, "north"), (south, "south")):
            positions = [pins[name][2] for name in group if name in pins]
            if len(positions) != len(group):
                faults.append(f"{edge}: {len(group) - len(positions)} ordered pins missing")
            if any((p < middle_y) == (half == "north") for p in positions):
                faults.append(f"{edge}: the {half} group leaves the {half} half")
            if positions != sorted(positions, reverse=True):
                faults.append(f"{edge}: the {half} group is out of order")
    if "clk_root" not in pins or abs(pins["clk_root"][1] - middle_x) > 0.05 * width:
        faults.append("clk_root is not near the middle of the south edge")

    # scan chains: count, balance, ends
    by_pin = {}
    for net, members in nets.items():
        for member in members:
            by_pin[member] = net
    lengths = []
    seen = set()
    flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    def loads(net):
        """Pins on a net, seen through the buffers, inverters and port gates that the flow adds."""
        found, queue, visited = [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("", None))[0]
                passes = master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))
                # the gate that holds a chain's port low in the functional mode
                passes = passes or (master.startswith("AND2") and inst.startswith("scan_out_chain"))
                if passes and pin == "A":
                    queue.append(by_pin.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    for chain in range(chain_target):
        start = by_pin.get(("PIN", f"scan_in[{chain}]"))
        members = loads(start) if start else []
        length, last = 0, None
        while True:
            if ("PIN", f"scan_out[{chain}]") in members:
                break
            nexts = [inst for inst, pin in members if pin == "SI"]
            if len(nexts) != 1 or nexts[0] in seen:
                faults.append(f"scan chain {chain} breaks after {length} flops")
                break
            last = nexts[0]
            seen.add(last)
            length += 1
            members = loads(by_pin.get((last, "QN")))
        if last and re.search(r"u_sync\.meta", last):
            faults.append(f"scan chain {chain} ends on a synchronizer's first stage {last}")
        lengths.append(length)
    if chain_target != 16:
        faults.append(f"settings: {chain_target} scan chains, not 16")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains of {min(lengths)} to {max(lengths)} flops")
    if seen != flops:
        faults.append(f"{len(flops - seen)} scan flops on no chain")

    # spare cell groups come after the clock tree, so the placed layout has none yet
    share_setting = float(settings.get("CXB_SPARE_SHARE", "0"))
    if not SPARE_SHARE[0] <= share_setting <= SPARE_SHARE[1]:
        faults.append(f"settings: spare share {share_setting}%, not {SPARE_SHARE[0]}% to {SPARE_SHARE[1]}%")
    early = [name for name in components if name.startswith("spare_")]
    if early:
        faults.append(f"spares: {len(early)} spare cells in the placed layout, before the clock tree")
    spare_summary = "no spare groups in the placed layout; they are added after the clock tree"
    strap_summary = "row end straps are added after the clock tree"
    if args.spares:
        spare_faults, spare_summary = check_spares(args.spares, core, settings, sizes, pin_sides, lef_inputs, lef_outputs)
        faults += spare_faults

        # supply: every row end beside a macro fed by a strap pair close by
        straps = read_straps(args.spares)
        if not straps:
            faults.append("supply: no M5 straps in the DEF with the spare groups")
        unfed = unfed_row_ends(rows, core, straps)
        if unfed:
            net, x, y = unfed[0]
            faults.append(f"supply: {len(unfed)} row ends beside macros without a strap within {ROW_END_FEED} um, "
                          f"first {net} at ({x:.3f}, {y:.3f})")
        strap_summary = (f"{len(straps)} M5 supply straps, {len(unfed)} row ends beside macros without a strap "
                         f"within {ROW_END_FEED} um")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "M7" or settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        faults.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")

    print(f"core {width:.3f} x {height:.3f} um, height/width {height / width:.3f}, "
          f"utilization at the start {start_utilization:.1f}%")
    print(f"{len(macros)} macros, {len(pins)} pins, {len(lengths)} scan chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    print(spare_summary)
    print(strap_summary)
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
