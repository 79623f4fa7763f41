#!/usr/bin/env python3
"""Read the hand-off views back: pins on each edge, timing arcs, and the timing views against the routed block."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLIES = ("VDD", "VSS")
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
EDGES = ("west", "east", "south")
TOLERANCE_PS = 3.0
# standalone SDCs against the signed-off ones, worst slack of each port group
SDC_TOLERANCE_PS = 1.0
MODES = ("func", "shift", "capture")
# the figures that the top reads from the view; hold is printed beside them
JUDGED = ("setup", "late", "early")
SHOWN_FAULTS = 20
LOAD_FF = 4.0
SAMPLE_SKIP = re.compile(r"^rst_")


class CheckError(Exception):
    pass


def bits(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# abstract
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else "", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blocked.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    found = [edge for edge, touches in (("west", x0 <= 0.0005), ("east", x1 >= width - 0.0005),
                                        ("south", y0 <= 0.0005), ("north", y1 >= height - 0.0005)) if touches]
    return found[0] if len(found) == 1 else None


# netlists
def read_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+cxb\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path} has no module cxb")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;",
                             module.group(1), re.M):
        direction, high, low, name = match.groups()
        width = None if high is None else abs(int(high) - int(low)) + 1
        for bit in bits(name, width):
            ports[bit] = direction
    if not ports:
        raise CheckError(f"{path} declares no ports")
    return ports


# layout
def read_gds_labels(path, layer_file):
    import klayout.db as db

    text = open(layer_file).read()
    mapping = re.search(r"layer_map\(('BOUNDARY[^)]*)\)", text)
    if not mapping:
        raise CheckError(f"{layer_file} has no layer map")
    label_layers = {}
    for entry in re.findall(r"'([^']+)'", mapping.group(1)):
        name, number = [part.strip() for part in entry.split(":")]
        if name.endswith(".LABEL"):
            layer, datatype = map(int, number.split("/"))
            label_layers[(layer, datatype)] = name[:-len(".LABEL")]
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != "cxb":
        raise CheckError(f"{path} has top cells {[cell.name for cell in tops]}, not cxb alone")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            label = shape.text
            point = (label.x * layout.dbu, label.y * layout.dbu)
            labels.setdefault(label.string, []).append((metal, *point))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram") and cell.bbox().empty())
    return labels, empty


# pin orders
def read_order(path):
    groups = [[]]
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line == "--":
            groups.append([])
        else:
            groups[-1].append(line)
    return groups


# timing views
def read_liberty(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indexes = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = [(variable, indexes[number]) for number, variable in variables]
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        capacitance = re.search(r"\n      capacitance : (\S+);", body)
        arcs = []
        for group in re.finditer(r"\n      timing\(\) \{(.*?)\n      \}", body, re.S):
            group_text = group.group(1)
            kind = re.search(r"timing_type : (\w+);", group_text)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?(?:index_2\("([^"]*)"\);\s*)?'
                                     r'values\(([^;]*)\);', group_text):
                table_name, template, index_1, index_2, values = table.groups()
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                axes = list(templates.get(template, []))
                for number, index in ((0, index_1), (1, index_2)):
                    if index is not None and number < len(axes):
                        axes[number] = (axes[number][0], [float(value) for value in index.split(",")])
                tables[table_name] = (axes, rows)
            arcs.append({"type": kind.group(1) if kind else "", "early": "sdf_cond" in group_text, "tables": tables})
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    if not pins:
        raise CheckError(f"{path} has no pins")
    return pins


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    share = (point - low) / (high - low)
    return values[at] + share * (values[at + 1] - values[at])


def look_up(table, point):
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[axes[0][0]])
    first = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], first, point[axes[0][0]])


def arc_figure(pin, kinds, early, names, point, pick):
    values = []
    for arc in pin["arcs"]:
        if arc["type"] in kinds and arc["early"] == early:
            values += [look_up(arc["tables"][name], point) for name in names if name in arc["tables"]]
    return pick(values) if values else None


def has_arc(pin, direction):
    wanted = {"setup_rising", "setup_falling"} if direction == "input" else {"rising_edge", "falling_edge"}
    return any(arc["type"] in wanted for arc in pin["arcs"])


def run_timing(corner, args, libs, no_arc, samples):
    log = os.path.join(args.work, f"timing_{corner}.log")
    env = dict(os.environ, CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=" ".join(libs),
               CHECK_NETLIST=os.path.join(args.views, "cxb.v"), CHECK_SPEF=os.path.join(args.views, "cxb.spef"),
               CHECK_SDC=args.sdc, CHECK_NO_ARC=" ".join(no_arc), CHECK_SAMPLES=" ".join(samples),
               CHECK_LOAD=str(LOAD_FF))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "check_handoff.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} timing session timed out after {args.timeout} s, see {log}")
    text = open(log).read()
    if status != 0 or "\ndone\n" not in text or re.search(r"^\[ERROR|^Error", text, re.M):
        raise CheckError(f"{corner} timing session failed (exit {status}), see {log}")
    lines = [line for line in text.splitlines() if re.match(r"^(budget|paths|sample) ", line)]
    return lines


def run_standalone(mode, corner, args, libs):
    name = f"{mode}_{corner}"
    log = os.path.join(args.work, f"sdc_{name}.log")
    env = dict(os.environ, CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=" ".join(libs),
               CHECK_NETLIST=os.path.join(args.views, "cxb.v"),
               CHECK_SPEF=os.path.join(args.views, "cxb.spef"), CHECK_SDC=os.path.join(args.views, f"cxb_{name}.sdc"),
               CHECK_GROUPS=os.path.join(args.signed, f"sdc_{name}_signed.txt"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "check_handoff_sdc.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"standalone SDC session {name} timed out after {args.timeout} s, see {log}")
    text = open(log).read()
    if status != 0 or "\ndone\n" not in text or re.search(r"^\[ERROR|^Error|^\[WARNING.*(?:not found|no match|matches nothing)", text, re.M | re.I):
        raise CheckError(f"standalone SDC session {name} failed (exit {status}), see {log}")
    return read_groups(text.splitlines(), log)


def read_groups(lines, source):
    groups = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["group"]:
            continue
        if len(words) != 5:
            raise CheckError(f"{source}: can't read the line '{line}'")
        groups[words[1]] = (int(words[2]), *[None if word == "none" else float(word) for word in words[3:5]])
    if not groups:
        raise CheckError(f"{source}: no port group")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True, help="the functional constraints the timing views were written from")
    parser.add_argument("--signed", required=True, help="port group slacks of the signed-off SDCs, by mode and corner")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology, for the GDS label layers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"check-handoff: {error} FAIL")
        return 1


def check(args):
    views = {name: os.path.join(args.views, name) for name in
             ("cxb.lef", "cxb.v", "cxb_lvs.v", "cxb.gds", "cxb.spef", "cxb_slow.lib", "cxb_fast.lib",
              "pins_west.txt", "pins_east.txt", "pins_south.txt",
              *[f"cxb_{mode}_{corner}.sdc" for mode in MODES for corner in ("slow", "fast")])}
    signed = [os.path.join(args.signed, f"sdc_{mode}_{corner}_signed.txt") for mode in MODES for corner in ("slow", "fast")]
    inputs = [*views.values(), *signed, args.sdc, args.layers, *args.lef, *args.slow_libs, *args.fast_libs]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise CheckError(f"no {missing[0]}")
    os.makedirs(args.work, exist_ok=True)
    faults = []

    # abstract
    (width, height), lef_pins, blocked = read_lef(views["cxb.lef"])
    for layer in BLOCKED_LAYERS:
        if (0.0, 0.0, width, height) not in blocked.get(layer, []):
            faults.append(f"abstract: {layer} is not blocked over the whole block")
    for layer in blocked:
        if layer in SUPPLY_LAYERS:
            faults.append(f"abstract: {layer} is blocked, but it carries the supply pins")
    for supply in SUPPLIES:
        layers = {shape[0] for shape in lef_pins.get(supply, {"shapes": []})["shapes"]}
        if layers != SUPPLY_LAYERS:
            faults.append(f"abstract: {supply} has pins on {sorted(layers) or 'no layer'}, not on M8 and M9")
    signal_pins = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    lef_edges = {}
    for name, pin in signal_pins.items():
        if len(pin["shapes"]) != 1:
            faults.append(f"abstract: {name} has {len(pin['shapes'])} shapes")
            continue
        layer, *rect = pin["shapes"][0]
        edge = edge_of(rect, width, height)
        if edge is None:
            faults.append(f"abstract: {name} is not on one edge of the block")
            continue
        lef_edges[name] = (edge, layer, rect)
    print(f"check-handoff: abstract {width} x {height} um, {len(signal_pins)} signal pins, "
          f"M1 to M7 blocked, supplies on M8 and M9")

    # netlists
    ports = read_ports(views["cxb.v"])
    lvs_ports = {name: direction for name, direction in read_ports(views["cxb_lvs.v"]).items() if name not in SUPPLIES}
    if lvs_ports != ports:
        faults.append(f"netlists: the LVS netlist's ports differ from the simulation netlist's in "
                      f"{len(set(lvs_ports.items()) ^ set(ports.items()))} bits")
    only_netlist = sorted(set(ports) - set(signal_pins))
    only_lef = sorted(set(signal_pins) - set(ports))
    if only_netlist or only_lef:
        faults.append(f"netlist and abstract: {len(only_netlist)} ports without a pin (such as {only_netlist[:3]}), "
                      f"{len(only_lef)} pins without a port (such as {only_lef[:3]})")
    turned = [name for name in ports if name in signal_pins and signal_pins[name]["direction"] != ports[name]]
    if turned:
        faults.append(f"netlist and abstract: {len(turned)} pins differ in direction, such as {turned[0]}")
    print(f"check-handoff: netlists {len(ports)} port bits")

    # layout
    labels, empty_macros = read_gds_labels(views["cxb.gds"], args.layers)
    for name, (edge, layer, rect) in sorted(lef_edges.items()):
        found = labels.get(name, [])
        if len(found) != 1:
            faults.append(f"layout: {name} has {len(found)} labels")
            continue
        metal, x, y = found[0]
        if metal != layer or not (rect[0] - 0.001 <= x <= rect[2] + 0.001 and rect[1] - 0.001 <= y <= rect[3] + 0.001):
            faults.append(f"layout: the label of {name} is on {metal} at {x:.3f}, {y:.3f}, "
                          f"outside its pin on {layer} at {rect}")
    unknown = sorted(set(labels) - set(lef_pins))
    if unknown:
        faults.append(f"layout: {len(unknown)} labels name no pin, such as {unknown[0]}")
    for supply in SUPPLIES:
        if not labels.get(supply):
            faults.append(f"layout: no label of {supply}")
    print(f"check-handoff: layout {sum(len(found) for found in labels.values())} pin labels")
    if empty_macros:
        print(f"check-handoff: note: the macro cells {', '.join(empty_macros)} are empty in the GDS, "
              f"because the kit has no layout of them")

    # pin orders
    listed = {}
    for edge in EDGES:
        groups = read_order(views[f"pins_{edge}.txt"])
        names = [name for group in groups for name in group]
        for name in names:
            if name in listed:
                faults.append(f"pin orders: {name} is listed twice")
            listed[name] = edge
        placed = [name for name in names if name in lef_edges]
        wrong = [name for name in placed if lef_edges[name][0] != edge]
        if wrong:
            faults.append(f"pin orders: {len(wrong)} pins of the {edge} list are on another edge, such as "
                          f"{wrong[0]} ({lef_edges[wrong[0]][0]})")
            continue
        if edge == "south":
            along = [(lef_edges[name][2][0] + lef_edges[name][2][2]) / 2 for name in placed]
        else:
            along = [-(lef_edges[name][2][1] + lef_edges[name][2][3]) / 2 for name in placed]
        out_of_order = [placed[index] for index in range(1, len(placed)) if along[index] <= along[index - 1]]
        if out_of_order:
            faults.append(f"pin orders: {len(out_of_order)} pins of the {edge} list are out of order, such as "
                          f"{out_of_order[0]}")
        print(f"check-handoff: pin order {edge} {len(names)} pins in {len(groups)} groups")
    unlisted = sorted(set(lef_edges) - set(listed))
    unplaced = sorted(set(listed) - set(lef_edges))
    if unlisted or unplaced:
        faults.append(f"pin orders: {len(unlisted)} pins in no list (such as {unlisted[:3]}), "
                      f"{len(unplaced)} listed names without a pin (such as {unplaced[:3]})")

    # timing views
    liberty = {corner: read_liberty(views[f"cxb_{corner}.lib"]) for corner in ("slow", "fast")}
    for corner, pins in liberty.items():
        if set(pins) != set(ports):
            faults.append(f"timing view {corner}: its pins differ from the netlist's ports")
    lacking = {corner: {name for name, direction in ports.items()
                        if not has_arc(pins.get(name, {"arcs": []}), direction)} for corner, pins in liberty.items()}
    no_arc = sorted(lacking["slow"] | lacking["fast"])
    samples = []
    for edge in EDGES:
        names = [name for group in read_order(views[f"pins_{edge}.txt"]) for name in group]
        for bus in dict.fromkeys(bus_name(name) for name in names):
            members = sorted((name for name in names if bus_name(name) == bus and name not in no_arc
                              and not SAMPLE_SKIP.match(name) and name in ports), key=bit_index)
            samples += list(dict.fromkeys([members[0], members[-1]])) if members else []
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(run_timing, corner, args, libs[corner], no_arc, samples) for corner in libs}
        results = {corner: job.result() for corner, job in jobs.items()}

    budgets = {}
    for line in results["slow"]:
        words = line.split()
        if words[0] == "budget":
            budgets[words[1]] = (words[2], words[3] if len(words) > 3 else "")
    if not budgets:
        raise CheckError("the functional constraints give no port a budget")
    for corner, lines in results.items():
        paths = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("paths ")}
        missing_arcs = [name for name in budgets if name in lacking[corner] and paths.get(name, 1) > 0]
        if missing_arcs:
            faults.append(f"timing view {corner}: {len(missing_arcs)} budgeted ports with timed paths have no arc, "
                          f"such as {missing_arcs[0]}")
    without_path = [name for name in budgets if name in no_arc]
    print(f"check-handoff: {len(budgets)} budgeted ports, {len(budgets) - len(without_path)} with arcs in both "
          f"timing views; {len(without_path)} have no timed path in the block ({', '.join(sorted(without_path)[:4])}, ...)")

    worst = 0.0
    widest_hold = 0.0
    compared = 0
    for corner, lines in results.items():
        pins = liberty[corner]
        figures = {}
        for line in lines:
            words = line.split()
            if words[0] != "sample":
                continue
            if words[2:4] == ["no", "path"]:
                faults.append(f"timing {corner}: sample port {words[1]} has no path in the block")
                continue
            figures[words[1]] = dict(zip(words[2::2], map(float, words[3::2])))
        for name in samples:
            if name not in figures:
                faults.append(f"timing {corner}: no figure for sample port {name}")
                continue
            pin = pins[name]
            if ports[name] == "input":
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                view = {"setup": arc_figure(pin, {"setup_rising"}, False, ("rise_constraint", "fall_constraint"), point, max),
                        "hold": arc_figure(pin, {"hold_rising"}, False, ("rise_constraint", "fall_constraint"), point, max)}
            else:
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"] + LOAD_FF}
                view = {"late": arc_figure(pin, {"rising_edge"}, False, ("cell_rise", "cell_fall"), point, max),
                        "early": arc_figure(pin, {"rising_edge"}, True, ("cell_rise", "cell_fall"), point, min)}
            for figure, value in view.items():
                if value is None or figure not in figures[name]:
                    faults.append(f"timing {corner}: {name} has no {figure} figure in the view or the timing run")
                    continue
                gap = value - figures[name][figure]
                if figure not in JUDGED:
                    widest_hold = max(widest_hold, abs(gap))
                    print(f"check-handoff: {corner} {name} {figure} view {value:.1f} block "
                          f"{figures[name][figure]:.1f} ps (not judged)")
                    continue
                compared += 1
                worst = max(worst, abs(gap))
                if abs(gap) > TOLERANCE_PS:
                    faults.append(f"timing {corner}: {name} {figure} {value:.1f} ps in the view, "
                                  f"{figures[name][figure]:.1f} ps in the routed block ({gap:+.1f})")
                print(f"check-handoff: {corner} {name} {figure} view {value:.1f} block {figures[name][figure]:.1f} ps")
    print(f"check-handoff: {compared} setup and clock-to-output figures at {len(samples)} sample ports and two "
          f"corners, largest gap {worst:.1f} ps (limit {TOLERANCE_PS:.0f}); hold figures up to {widest_hold:.1f} ps apart")

    # standalone SDCs
    # Each is read alone in a session of its own with the netlist and parasitics, and every port group
    # must show the worst setup and hold slack that the signed-off SDC gives at that mode and corner.
    with ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {(mode, corner): pool.submit(run_standalone, mode, corner, args, libs[corner])
                for mode in MODES for corner in ("slow", "fast")}
        standalone = {key: job.result() for key, job in jobs.items()}
    widest = 0.0
    group_count = 0
    for (mode, corner), groups in standalone.items():
        name = f"{mode}_{corner}"
        signed_lines = open(os.path.join(args.signed, f"sdc_{name}_signed.txt")).read().splitlines()
        reference = read_groups(signed_lines, f"sdc_{name}_signed.txt")
        unsearched = [line.split()[1] for line in signed_lines if line.startswith("unsearched ")]
        if unsearched:
            print(f"check-handoff: standalone SDC {name}: {', '.join(unsearched)} budgeted and not searched, "
                  f"as in the generator")
        if set(groups) != set(reference):
            faults.append(f"standalone SDC {name}: port groups {sorted(set(groups) ^ set(reference))} "
                          f"are in only one of the two timings")
        for group in sorted(set(groups) & set(reference)):
            group_count += 1
            for side, index in (("setup", 1), ("hold", 2)):
                mine, theirs = groups[group][index], reference[group][index]
                if (mine is None) != (theirs is None):
                    faults.append(f"standalone SDC {name}: {group} {side} slack {mine} against {theirs} signed off")
                    continue
                if mine is None:
                    continue
                widest = max(widest, abs(mine - theirs))
                if abs(mine - theirs) > SDC_TOLERANCE_PS:
                    faults.append(f"standalone SDC {name}: {group} {side} slack {mine:.1f} ps, "
                                  f"{theirs:.1f} ps signed off")
            print(f"check-handoff: standalone SDC {name} {group} ({groups[group][0]} ports) setup "
                  f"{groups[group][1]} hold {groups[group][2]} ps")
    print(f"check-handoff: standalone SDCs, {group_count} port groups in {len(MODES)} modes and two corners, largest "
          f"slack gap {widest:.2f} ps (limit {SDC_TOLERANCE_PS:.0f})")

    for fault in faults[:SHOWN_FAULTS]:
        print(f"check-handoff: {fault} FAIL")
    if len(faults) > SHOWN_FAULTS:
        print(f"check-handoff: and {len(faults) - SHOWN_FAULTS} faults more FAIL")
    if faults:
        return 1
    print("check-handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
