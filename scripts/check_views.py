"""Hand-off views against each other and against sign-off's reports, run by make check-views."""

import argparse
import collections
import hashlib
import math
import re
import sys
import tomllib
from fractions import Fraction
from pathlib import Path

import klayout.db as kdb

PLANNED_EDGES = {
    "west": ["clk_dpd", "rst_n", "tx_*"],
    "east": ["dac_*", "env_*"],
    "south": ["fb_*", "test_mode", "scan_*"],
    "north": ["hclk", "hresetn", "ahb_*"],
}

# With the kit's view of the clock gate the timer passes no clock edge through a gate whose
# test enable is held, as it is in scan mode.
HELD_GATE_MODES = {"scan"}
DIVIDED_CLOCKS = {"clk_half", "clk_qtr", "env_clk"}

failures = 0


def verdict(part, problems, summary):
    global failures
    if not problems:
        print(f"PASS {part}: {summary}")
        return
    failures += 1
    print(f"FAIL {part}: {summary}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  ... {len(problems) - 20} more")


def missing(paths):
    return [f"no file {path}" for path in paths if not Path(path).is_file()]


def planned_edge(name):
    for edge, patterns in PLANNED_EDGES.items():
        for pattern in patterns:
            if pattern.endswith("*") and name.startswith(pattern[:-1]) or name == pattern:
                return edge
    return None


def rect_edge(rect, width, height, slack=0.001):
    x0, y0, x1, y1 = rect
    if x0 <= slack:
        return "west"
    if x1 >= width - slack:
        return "east"
    if y0 <= slack:
        return "south"
    if y1 >= height - slack:
        return "north"
    return "inside"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Readers

def read_lef(path):
    """Size, pins {name: (direction, use, [(layer, rect)])} and obstructions {layer: [rect]}."""
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions[layer].append(rect)
            elif pin:
                pins[pin][2].append((layer, rect))
    return size, pins, obstructions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports {name: direction}, nets, connections {net: count} with a port counting as one,
    and instance names."""
    text = open(path).read()
    ports = {}
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+?)\s*;", re.M)
    for match in declaration.finditer(text):
        kind, bus, high, low, name = match.groups()
        name = unescape(name)
        names = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if bus else [name]
        for bit in names:
            nets.add(bit)
            if kind != "wire":
                ports[bit] = kind
    instances = {unescape(name) for name in re.findall(r"^ \w+ (\\\S+ |\S+) \(", text, re.M)}
    connections = collections.Counter({port: 1 for port in ports})
    for match in re.finditer(r"\.\w+\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)\s*\)", text):
        expression = match.group(1)
        items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
        for item in items:
            item = item.strip()
            if item and "'" not in item:
                connections[unescape(item)] += 1
    return ports, nets, connections, instances


def read_spef_nets(path):
    names = {}
    nets = []
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                nets.append(names.get(token, token).replace("\\", ""))
    return nets


def spef_lines(path, escaped_divider):
    """Lines of a SPEF without its date and divider, with '/' in names unescaped."""
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DATE") or line.startswith("*DIVIDER"):
                continue
            yield line.replace("\\/", "/") if escaped_divider else line


def read_paths(path, signoff_format):
    """Timing paths as (side, slack in ps, endpoint, startpoint, launching clock, capturing clock)."""
    paths = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if signoff_format:
            if fields[0] == "slack":
                paths.append((fields[1], 1000 * float(fields[4]), fields[5], fields[6], "", ""))
        else:
            paths.append((fields[0], 1000 * float(fields[2]), fields[3], fields[4], *fields[5:7]))
    return paths


def port_slacks(paths, ports, leave_out=frozenset()):
    """Worst slack of each port and side over the paths that start or end there, and the
    ports with paths left out."""
    worst = {}
    left_out = collections.Counter()
    for side, slack, end, start, launch, capture in paths:
        for port in (start, end):
            if port not in ports:
                continue
            if (end, side) in leave_out:
                left_out[port] += 1
                continue
            key = (port, side)
            worst[key] = min(worst.get(key, math.inf), slack)
    return worst, left_out


# Checks

def check_outline(lef_size, gds_box, die, die_area_max):
    problems = []
    if lef_size is None:
        problems.append("the LEF has no SIZE")
    else:
        if abs(lef_size[0] - die[0]) > 0.0005 or abs(lef_size[1] - die[1]) > 0.0005:
            problems.append(f"LEF size {lef_size[0]} x {lef_size[1]} um, frozen die {die[0]} x {die[1]} um")
        if lef_size[0] * lef_size[1] > die_area_max:
            problems.append(f"LEF area {lef_size[0] * lef_size[1]:.0f} um2 over the goal of {die_area_max} um2")
    if gds_box is None:
        problems.append("the GDS has no top cell urmia_dpd")
    elif any(abs(a - b) > 0.0005 for a, b in zip(gds_box, (0, 0, die[0], die[1]))):
        problems.append(f"GDS top cell spans {gds_box}, frozen die (0, 0, {die[0]}, {die[1]}) um")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--die", required=True, nargs=2, type=float)
    parser.add_argument("--bands", required=True, type=int)
    parser.add_argument("--reserved", required=True, type=Fraction)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--ports", required=True)
    parser.add_argument("--interfaces", default="")
    parser.add_argument("--sdc-tolerance", required=True, type=float)
    parser.add_argument("--model-tolerance", required=True, nargs=2, type=float)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    slacks = Path(arguments.slacks)
    signoff = Path(arguments.signoff)
    die = tuple(arguments.die)
    timing_ports = arguments.ports.split()
    lef_path = views / "urmia_dpd.lef"
    gds_path = views / "urmia_dpd.gds"
    netlist_path = views / "urmia_dpd.v"

    # Inputs
    absent = missing([lef_path, gds_path, netlist_path, arguments.config, arguments.tech])
    if absent:
        verdict("inputs", absent, "views and settings")
        print(f"check_views: {failures} checks failed")
        return 1

    config = tomllib.load(open(arguments.config, "rb"))
    limits = tomllib.load(open(Path(arguments.config).parent.parent / config["include"], "rb"))
    die_area_max = next(goal["max"] for goal in limits["goal"] if goal["figure"] == "die_area_um2")

    lef_size, lef_pins, obstructions = read_lef(lef_path)
    ports, nets, connections, instances = read_netlist(netlist_path)

    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell("urmia_dpd")
    gds_box = None
    labels = collections.defaultdict(list)
    layer_names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(arguments.tech).read()):
        layer_names[(int(layer), int(datatype))] = name
    if top is not None:
        box = top.dbbox()
        gds_box = (box.left, box.bottom, box.right, box.top)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.dtext
                labels[text.string].append((name, text.x, text.y))

    # Outline
    verdict("outline", check_outline(lef_size, gds_box, die, die_area_max),
            f"LEF and GDS against the frozen die of {die[0]} x {die[1]} um ({die[0] * die[1]:.0f} um2, "
            f"goal at most {die_area_max})")

    # Pins, ports and labels
    width, height = die
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    signal_labels = {name: spots for name, spots in labels.items() if name not in supplies}
    problems = []
    for name in sorted(set(ports) - set(signal_pins)):
        problems.append(f"port {name} of the netlist has no LEF pin")
    for name in sorted(set(signal_pins) - set(ports)):
        problems.append(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) - set(signal_labels)):
        problems.append(f"port {name} of the netlist has no GDS label")
    for name in sorted(set(signal_labels) - set(ports)):
        problems.append(f"GDS label {name} is no port of the netlist")
    edges = collections.Counter()
    for name in sorted(set(ports) & set(signal_pins)):
        direction, use, shapes = signal_pins[name]
        if direction.lower() != ports[name]:
            problems.append(f"{name} is {ports[name]} in the netlist and {direction} in the LEF")
        if not shapes:
            problems.append(f"LEF pin {name} has no shape")
            continue
        pin_edges = {rect_edge(rect, width, height) for layer, rect in shapes}
        edge = planned_edge(name)
        if pin_edges != {edge}:
            problems.append(f"LEF pin {name} on the {'/'.join(sorted(pin_edges))} edge, planned {edge}")
        edges[edge] += 1
        for layer_name, x, y in signal_labels.get(name, []):
            if not any(layer_name == f"{layer}.LABEL" and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for layer, rect in shapes):
                problems.append(f"GDS label {name} on {layer_name} at ({x}, {y}) is not on its LEF pin")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    verdict("pins", problems, f"{len(ports)} netlist ports, {len(signal_pins)} LEF pins and "
            f"{len(signal_labels)} GDS labels ({summary})")

    # Supply pins
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies or supplies[name][1] != use:
            problems.append(f"no {use} pin {name} in the LEF")
            continue
        shapes = supplies[name][2]
        if not shapes or {layer for layer, rect in shapes} != {"M9"}:
            problems.append(f"LEF pin {name} not on M9 alone")
        spots = labels.get(name, [])
        if not spots:
            problems.append(f"no GDS label {name}")
        for layer_name, x, y in spots:
            if not any(layer_name == "M9.LABEL" and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for layer, rect in shapes):
                problems.append(f"GDS label {name} on {layer_name} at ({x}, {y}) is not on its LEF pin")
    verdict("supply", problems, "VDD and VSS as M9 straps, " +
            " and ".join(f"{len(supplies.get(name, ['', '', []])[2])} {name}" for name in ("VDD", "VSS")))

    # M7 reservation
    problems = []
    rects = sorted(obstructions.get("M7", []))
    open_bands = []
    x = 0.0
    for x0, y0, x1, y1 in rects:
        if y0 > 0.0005 or y1 < height - 0.0005:
            problems.append(f"M7 obstruction at x = {x0} to {x1} um does not span the die")
        if x0 > x + 0.0005:
            open_bands.append((x, x0))
        x = max(x, x1)
    if x < width - 0.0005:
        open_bands.append((x, width))
    share = sum(x1 - x0 for x0, x1 in open_bands) / width
    if not rects:
        problems.append("no M7 obstruction in the LEF")
    if len(open_bands) != arguments.bands:
        problems.append(f"{len(open_bands)} open M7 bands, planned {arguments.bands}")
    if share < arguments.reserved:
        problems.append(f"{100 * share:.2f}% of the M7 width open, under {arguments.reserved}")
    m7_layers = [index for index in layout.layer_indexes()
                 if layer_names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "").startswith("M7")]
    if not m7_layers:
        problems.append("no M7 layer in the GDS")
    shapes_in_bands = 0
    for x0, x1 in open_bands:
        band = kdb.DBox(x0, 0, x1, height)
        for index in m7_layers:
            found = top.begin_shapes_rec_touching(index, band) if top else None
            while found and not found.at_end():
                box = found.shape().dbbox().transformed(found.dtrans())
                if box.right > x0 and box.left < x1:
                    shapes_in_bands += 1
                    if shapes_in_bands <= 5:
                        problems.append(f"GDS M7 shape {box} inside the open band {x0} to {x1} um")
                found.next()
    if shapes_in_bands > 5:
        problems.append(f"{shapes_in_bands} GDS M7 shapes inside open bands in all")
    verdict("m7_reservation", problems, f"{len(open_bands)} open M7 bands, {100 * share:.1f}% of the width, "
            f"{shapes_in_bands} GDS M7 shapes inside them")

    # Netlist against sign-off's
    signoff_netlist = signoff / "layout" / "final.v"
    problems = missing([signoff_netlist])
    if not problems and sha256(signoff_netlist) != sha256(netlist_path):
        problems.append(f"{netlist_path.name} differs from sign-off's {signoff_netlist}")
    verdict("netlist", problems, f"{len(ports)} ports and {len(instances)} cells, against the netlist that sign-off read")

    # Scan chain order: a chain for each scan input, every element an instance of the netlist
    chains_path = views / "urmia_dpd_scan_chains.txt"
    problems = missing([chains_path])
    chains = collections.Counter()
    if not problems:
        for line in open(chains_path):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            chains[fields[0]] += 1
            name = fields[3].replace("\\", "")
            if name not in instances:
                problems.append(f"chain {fields[0]} position {fields[1]}: {name} is no instance of the netlist")
        scan_inputs = sum(1 for port in ports if port.startswith("scan_in["))
        if sorted(chains, key=int) != [str(chain) for chain in range(scan_inputs)]:
            problems.append(f"chains {sorted(chains, key=int)} for {scan_inputs} scan inputs")
    verdict("scan_chains", problems, f"{len(chains)} chains of {min(chains.values(), default=0)} to "
            f"{max(chains.values(), default=0)} elements, against the netlist")

    # Parasitics
    # A net with at most one connection has no wire and so no *D_NET.
    unwired = {net for net in nets if connections[net] <= 1}
    for corner in arguments.corners:
        spef_path = views / f"urmia_dpd_{corner}.spef"
        signoff_spef = signoff / "parasitics" / f"{corner}.spef"
        problems = missing([spef_path, signoff_spef])
        covered = 0
        if not problems:
            spef_nets = read_spef_nets(spef_path)
            covered = len(spef_nets)
            names = set(spef_nets)
            for net in sorted(nets - names - unwired):
                problems.append(f"net {net} with {connections[net]} connections has no *D_NET")
            for net in sorted(names - nets):
                problems.append(f"*D_NET {net} is no net of the netlist")
            for net in sorted(unwired & names):
                problems.append(f"net {net} with {connections[net]} connections has a *D_NET")
            for number, (ours, theirs) in enumerate(zip(spef_lines(spef_path, True), spef_lines(signoff_spef, False))):
                if ours != theirs:
                    problems.append(f"differs from sign-off's {signoff_spef} at line {number + 1} "
                                    f"without date and divider: {ours.strip()[:60]} / {theirs.strip()[:60]}")
                    break
            else:
                if sum(1 for _ in spef_lines(spef_path, True)) != sum(1 for _ in spef_lines(signoff_spef, False)):
                    problems.append(f"differs in length from sign-off's {signoff_spef}")
        verdict(f"parasitics {corner}", problems,
                f"{covered} *D_NET for {len(nets)} nets, {len(unwired)} nets of one connection without wire "
                f"(unread inputs, unused macro outputs, unloaded drivers), against sign-off's extraction")

    # Hand-off SDC: stands alone, and gives sign-off's port slacks on the netlist and SPEF
    # In scan mode the kit's view of the clock gate holds the gate shut for the timer, so the
    # divided clocks start at their gates without the tree ahead of them. Sign-off's timer traces
    # them through the held gates. Paths between a divided clock and another are therefore left
    # out in scan mode and counted, and the ports' other paths are judged.
    standalone = re.compile(r"^\s*(source|read_sdc|include)\b|\$::env|env\(|\[exec\b|at_mean_arrival"
                            r"|mean_clock_arrival|(^|[\s\"{\[])/\w[\w.-]*/")
    for mode in arguments.modes:
        for corner in arguments.corners:
            sdc_path = views / f"urmia_dpd_{mode}_{corner}.sdc"
            ours = slacks / f"sdc_{mode}_{corner}.tsv"
            theirs = signoff / "timing" / mode / corner / "sta.tsv"
            problems = missing([sdc_path, ours, f"{ours}.clocks", theirs])
            worst = 0.0
            compared = 0
            unjudged = []
            if not problems:
                lines = open(sdc_path).read().splitlines()
                if not lines or "written by" not in lines[0]:
                    problems.append("the first line does not say that the file is generated")
                for number, line in enumerate(lines):
                    if standalone.search(line):
                        problems.append(f"line {number + 1} needs this machine: {line.strip()}")
                view_paths = read_paths(ours, False)
                signoff_paths = read_paths(theirs, True)
                launches = {}
                captures = {}
                for side, slack, end, start, launch, capture in view_paths:
                    launches[start] = launch
                    captures[end] = capture
                register_clocks = {}
                for line in open(f"{ours}.clocks"):
                    instance, names = (line.rstrip("\n").split("\t") + [""])[:2]
                    register_clocks[instance] = set(names.split())

                def launched_on_divided(start):
                    if start in launches:
                        return launches[start] in DIVIDED_CLOCKS
                    return bool(register_clocks.get(start.rsplit("/", 1)[0], set()) & DIVIDED_CLOCKS)

                # An endpoint is left out, on both sides, where either timer's worst path to it
                # crosses between a divided clock and another.
                held = set()
                if mode in HELD_GATE_MODES:
                    for side, slack, end, start, launch, capture in view_paths + signoff_paths:
                        if launched_on_divided(start) != (captures.get(end) in DIVIDED_CLOCKS):
                            held.add((end, side))
                signoff_slacks, signoff_left_out = port_slacks(signoff_paths, ports, held)
                view_slacks, left_out = port_slacks(view_paths, ports, held)
                if not signoff_slacks or not view_slacks:
                    problems.append("no port slack read")
                for key in sorted(set(signoff_slacks) | set(view_slacks)):
                    if key not in view_slacks or key not in signoff_slacks:
                        timed_by = "sign-off" if key in signoff_slacks else "the views"
                        problems.append(f"{key[0]} {key[1]} timed by {timed_by} alone")
                        continue
                    difference = view_slacks[key] - signoff_slacks[key]
                    compared += 1
                    worst = max(worst, abs(difference))
                    if abs(difference) > arguments.sdc_tolerance:
                        problems.append(f"{key[0]} {key[1]}: {view_slacks[key]:.2f} ps, "
                                        f"sign-off {signoff_slacks[key]:.2f} ps")
                for port in sorted(set(left_out) | set(signoff_left_out)):
                    unjudged.append(f"{port}: {max(left_out[port], signoff_left_out[port])} endpoints "
                                    f"reached across a held clock gate")
            verdict(f"sdc {mode} {corner}", problems,
                    f"{compared} port slacks against sign-off's, worst difference {worst:.2f} ps (at most "
                    f"{arguments.sdc_tolerance}), {len(unjudged)} ports with paths across a held clock gate")
            for line in unjudged:
                print(f"  not judged: {line}")

    # Liberty models in a wrapper against sign-off's port slacks in functional mode
    # Beside the named ports, the tightest input and output of each interface (the name's
    # first word), setup and hold, at each corner, as sign-off's reports find them. A port
    # that the wrapper times against a clock leaving the block at one of its outputs (env_clk)
    # is judged against sign-off's slack less its clock reconvergence credit: sign-off credits
    # the clock tree that the data and that clock share inside the block, and a Liberty model
    # cannot. The credit is the port's slack with the removal less its slack without it, both
    # from the functional session on the netlist and SPEF at that corner.
    interfaces = arguments.interfaces.split()
    tightest = {}
    for corner in arguments.corners:
        theirs = signoff / "timing" / "func" / corner / "sta.tsv"
        if not Path(theirs).is_file():
            continue
        for (port, side), slack in port_slacks(read_paths(theirs, True), set(ports))[0].items():
            interface = port.split("_")[0]
            if interface not in interfaces:
                continue
            key = (corner, interface, ports[port], side)
            if key not in tightest or slack < tightest[key][1]:
                tightest[key] = (port, slack)
    added = sorted({port for port, slack in tightest.values()} - set(timing_ports))
    model_ports = timing_ports + added
    print(f"liberty: {len(timing_ports)} named ports and {len(added)} tightest of their interface: {' '.join(added)}")
    low, high = arguments.model_tolerance
    for corner in arguments.corners:
        ours = slacks / f"model_{corner}.tsv"
        theirs = signoff / "timing" / "func" / corner / "sta.tsv"
        with_removal = slacks / f"sdc_func_{corner}.tsv"
        without_removal = slacks / f"sdc_func_{corner}.tsv.nocrpr"
        problems = missing([views / f"urmia_dpd_{corner}.lib", views / f"urmia_dpd_{corner}_min.lib", ours, theirs,
                            with_removal, without_removal])
        rows = []
        extremes = []
        unjudged = []
        credits = []
        if not problems:
            view_paths = read_paths(ours, False)
            signoff_slacks = port_slacks(read_paths(theirs, True), set(model_ports))[0]
            view_slacks = port_slacks(view_paths, set(model_ports))[0]
            forwarded = {(end, side) for side, slack, end, start, launch, capture in view_paths
                         if capture in ports and ports[capture] == "output"}
            removed = port_slacks(read_paths(with_removal, False), set(model_ports))[0]
            kept = port_slacks(read_paths(without_removal, False), set(model_ports))[0]
            for port in model_ports:
                for side in ("max", "min"):
                    key = (port, side)
                    if key not in signoff_slacks:
                        # Sign-off reports each endpoint's worst path only, and the model's
                        # pin is an endpoint of its own.
                        unjudged.append(f"{port} {'setup' if side == 'max' else 'hold'}: on no worst path of sign-off")
                        continue
                    if key not in view_slacks:
                        problems.append(f"{port} {side}: timed by sign-off and not by the model")
                        continue
                    view_slack, signoff_slack = view_slacks[key], signoff_slacks[key]
                    difference = view_slack - signoff_slack
                    note = ""
                    if key in forwarded:
                        if key not in removed or key not in kept:
                            problems.append(f"{port} {side}: no reconvergence credit measured")
                            continue
                        credit = removed[key] - kept[key]
                        if credit < -0.05:
                            problems.append(f"{port} {side}: reconvergence credit {credit:.2f} ps, below zero")
                        credits.append(credit)
                        difference += credit
                        note = f"  (forwarded clock, after a reconvergence credit of {credit:.1f} ps)"
                    rows.append(f"{port:16} {'setup' if side == 'max' else 'hold':5} model {view_slack:8.1f}"
                                f"  sign-off {signoff_slack:8.1f}  difference {difference:+6.1f} ps{note}")
                    extremes.append(difference)
                    if not low <= difference <= high:
                        problems.append(rows[-1])
        spread = f", {min(extremes):+.1f} to {max(extremes):+.1f} ps measured" if extremes else ""
        credit_range = (f"; on the ports timed against the forwarded clock, sign-off's slack less its reconvergence "
                        f"credit of {min(credits):.1f} to {max(credits):.1f} ps" if credits else "")
        verdict(f"liberty {corner}", problems,
                f"{len(rows)} port slacks of the late and early models against sign-off's, {low:+g} to {high:+g} ps "
                f"allowed{credit_range}{spread}")
        for row in rows:
            print(f"  {row}")
        for line in unjudged:
            print(f"  not judged: {line}")

    if failures:
        print(f"check_views: {failures} checks failed")
        return 1
    print("check_views: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
