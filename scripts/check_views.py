#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import hashlib
import os
import re
import sys

from check_floorplan import PIN_SIDES, read_config

TOP = "pembroke_sgl"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
USED_LAYERS = ["M%d" % index for index in range(1, 10)]
CLOCKS = ("core_clk", "pclk")
SLACK_TOLERANCE = 0.5  # ps, between the database's timing and the views' own

failures = []


def report(passed, text):
    print("%s %s" % ("PASS" if passed else "FAIL", text))
    if not passed:
        failures.append(text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def present(path):
    found = os.path.isfile(path) and os.path.getsize(path) > 0
    report(found, "%s: %s" % (os.path.basename(path), "written" if found else "missing or empty"))
    return found


# NETLIST
def read_ports(path):
    text = open(path).read()
    module = re.search(r"^module %s\s*\((.*?)\);(.*?)^endmodule" % TOP, text, re.M | re.S)
    if not module:
        return None, text
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", module.group(2), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports, module.group(2)


def check_netlist(path, tap_master):
    ports, body = read_ports(path)
    report(ports is not None, "netlist: module %s" % TOP)
    if ports is None:
        return {}, set(), set()
    report(len(ports) > 0, "netlist: %d port bits" % len(ports))
    drivers = {}
    loaded = set()
    masters = []
    for master, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        masters.append(master)
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        if master.startswith(("TIEHI", "TIELO")):
            drivers[pins.get("H", pins.get("L"))] = None
        elif master.startswith("BUF"):
            drivers[pins.get("Y")] = pins.get("A")
            loaded.add(pins.get("A"))
        else:
            loaded.update(pins.values())
    physical = [m for m in masters if m.startswith("FILLER") or m == tap_master]
    report(masters and not physical, "netlist: %d instances, %d fillers or taps" % (len(masters), len(physical)))

    # Outputs driven by a tie cell, through buffers at most
    tied = set()
    for name, direction in ports.items():
        net = name
        for _ in range(4):
            if net not in drivers:
                break
            net = drivers[net]
            if net is None:
                tied.add(name)
                break
    return ports, tied, loaded


# LEF
def pin_side(name):
    for side, patterns in PIN_SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def read_macro(path):
    text = open(path).read() if os.path.isfile(path) else ""
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (TOP, TOP), text, re.M | re.S)
    return macro.group(1) if macro else None


def read_pins(body):
    """{pin: (use, direction, [(layer, [x1, y1, x2, y2])])} of a macro's body."""
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(v) for v in words[1:5]]))
        pins[name] = (use.group(1) if use else None, direction.group(1) if direction else None, shapes)
    return pins


def check_lef(path, ports, settings):
    body = read_macro(path)
    report(body is not None, "LEF: macro %s" % TOP)
    if body is None:
        return
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    report(bool(size) and re.search(r"^\s*CLASS BLOCK ;", body, re.M) is not None, "LEF: class BLOCK with a size")
    if not size:
        return
    width, height = float(size.group(1)), float(size.group(2))
    edge_layer = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                  "south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"]}

    pins = read_pins(body)

    # Supply pins
    for name, use in SUPPLIES.items():
        found = pins.get(name)
        layers = sorted({layer for layer, _ in found[2]}) if found else []
        report(found is not None and found[0] == use and layers == [SUPPLY_LAYER],
               "LEF: %s, use %s, %d shapes on %s" % (name, found[0] if found else "none",
                                                     len(found[2]) if found else 0, " ".join(layers) or "no layer"))

    # Signal pins
    wrong = []
    for name, direction in sorted(ports.items()):
        found = pins.get(name)
        if not found:
            wrong.append("%s missing" % name)
            continue
        use, lef_direction, shapes = found
        side = pin_side(name)
        if use != "SIGNAL" or (lef_direction or "").lower() != direction:
            wrong.append("%s is %s %s" % (name, use, lef_direction))
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            on_edge = {"west": x1 <= 0.0, "east": x2 >= width, "south": y1 <= 0.0, "north": y2 >= height}
            if side is None or layer != edge_layer[side] or not on_edge[side]:
                wrong.append("%s on %s at (%g, %g), wanted the %s edge on %s" % (
                    name, layer, x1, y1, side, edge_layer.get(side)))
                break
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    report(not wrong, "LEF: %d signal pins on their edges and layers%s" % (
        len(ports) - len(wrong), "; " + ", ".join(wrong[:5]) if wrong else ""))
    report(not extra, "LEF: no pin beyond the netlist's ports%s" % ("; " + ", ".join(extra[:5]) if extra else ""))

    # Obstructions
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in USED_LAYERS if layer not in layers]
    report(not missing, "LEF: obstructions on %s%s" % (
        "-".join([USED_LAYERS[0], USED_LAYERS[-1]]), "; none on " + " ".join(missing) if missing else ""))


def read_footprint(path):
    """SIZE and {pin: (direction, use, sorted shapes)} of the macro, in nm, or None."""
    body = read_macro(path)
    if body is None:
        return None
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {name: (direction, use, sorted((layer, tuple(round(v * 1000) for v in rect)) for layer, rect in shapes))
            for name, (use, direction, shapes) in read_pins(body).items()}
    return tuple(round(float(v) * 1000) for v in size.groups()) if size else None, pins


def size_text(size):
    return "%g by %g" % (size[0] / 1000.0, size[1] / 1000.0) if size else "missing"


def shape_text(shapes):
    return ", ".join("%s %s" % (layer, " ".join("%g" % (v / 1000.0) for v in rect)) for layer, rect in shapes[:2]) or "none"


def pin_difference(name, ours, theirs):
    if ours is None or theirs is None:
        return "%s %s" % (name, "missing" if ours is None else "extra")
    words = ["%s %s, not %s" % (label, mine, other)
             for label, mine, other in zip(("direction", "use"), ours[:2], theirs[:2]) if mine != other]
    if ours[2] != theirs[2]:
        words.append("%s, not %s" % (shape_text([s for s in ours[2] if s not in theirs[2]]),
                                     shape_text([s for s in theirs[2] if s not in ours[2]])))
    return "%s %s" % (name, "; ".join(words)) if words else None


def check_pins_like(path, reference):
    ours, theirs = read_footprint(path), read_footprint(reference)
    if ours is None or theirs is None:
        lacking = path if ours is None else reference
        report(False, "LEF: pins as in %s; %s %s" % (
            reference, lacking, "has no macro " + TOP if os.path.isfile(lacking) else "is missing"))
        return
    wrong = [text for text in (pin_difference(name, ours[1].get(name), theirs[1].get(name))
                               for name in sorted(set(ours[1]) | set(theirs[1]))) if text]
    size = ours[0] is not None and ours[0] == theirs[0]
    report(size and theirs[1] and not wrong, "LEF: size %s and %d pins as in %s%s%s" % (
        size_text(ours[0]), len(ours[1]), reference, "" if size else "; its size " + size_text(theirs[0]),
        "; %d differing pins: %s" % (len(wrong), " | ".join(wrong[:3])) if wrong else ""))


def edge_order(path):
    """{edge: [(pin, layer)] in order along the edge} of a LEF's signal pins, or None."""
    body = read_macro(path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M) if body else None
    if not size:
        return None
    width, height = float(size.group(1)), float(size.group(2))
    edges = {}
    for name, (use, _, shapes) in read_pins(body).items():
        if name in SUPPLIES or not shapes:
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        edge, along = min((x1, "west", y1), (width - x2, "east", y1), (y1, "south", x1), (height - y2, "north", x1))[1:]
        edges.setdefault(edge, []).append((along, name, layer))
    return {edge: [(name, layer) for _, name, layer in sorted(pins)] for edge, pins in edges.items()}


def check_pins_order_like(path, reference):
    ours, theirs = edge_order(path), edge_order(reference)
    if ours is None or theirs is None:
        report(False, "LEF: pin order as in %s; %s has no macro %s with a size" % (
            reference, path if ours is None else reference, TOP))
        return
    wrong = []
    for edge in sorted(set(ours) | set(theirs)):
        mine, other = ours.get(edge, []), theirs.get(edge, [])
        if mine != other:
            first = next((index for index, (a, b) in enumerate(zip(mine, other)) if a != b), min(len(mine), len(other)))
            wrong.append("%s edge: %d pins, not %d, first difference at place %d (%s, not %s)" % (
                edge, len(mine), len(other), first, " ".join(mine[first]) if first < len(mine) else "end",
                " ".join(other[first]) if first < len(other) else "end"))
    count = sum(len(pins) for pins in ours.values())
    report(bool(theirs) and not wrong, "LEF: %d pins on the edges and layers and in the order of %s%s" % (
        count, reference, "; " + " | ".join(wrong) if wrong else ""))


# LIBERTY
def liberty_groups(text, keyword):
    """Name and body of each top-level group of one keyword inside text, by brace depth."""
    groups = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups.append((match.group(1), text[match.end():index - 1], match.start()))
    return groups


def kit_nominal(config, corner):
    library = glob.glob(os.path.join(config["lib_dir"], "asap7sc7p5t_SEQ_LVT_%s_nldm_*.lib" % corner.upper()))
    if not library:
        return None
    text = open(library[0]).read(20000)
    return tuple(float(re.search(r"nom_%s : (\S+);" % key, text).group(1)) for key in ("voltage", "temperature"))


def check_liberty(path, corner, ports, tied, loaded, held, config):
    text = open(path).read()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    report(bool(library) and library.group(1) == "%s_%s" % (TOP, corner),
           "Liberty %s: library %s" % (corner, library.group(1) if library else "missing"))
    cells = liberty_groups(text, "cell")
    report(len(cells) == 1 and cells[0][0] == TOP, "Liberty %s: one cell %s" % (corner, TOP))
    if not cells:
        return None
    nominal = tuple(float(re.search(r"nom_%s : (\S+);" % key, text).group(1)) for key in ("voltage", "temperature"))
    expected = kit_nominal(config, corner)
    report(nominal == expected, "Liberty %s: %.2f V, %g C, the kit's %s" % (corner, nominal[0], nominal[1], expected))

    pins = {}
    for name, body, _ in liberty_groups(cells[0][1], "pin"):
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = (direction.group(1) if direction else None, body)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
    report(not missing and not wrong, "Liberty %s: %d of %d port bits as pins%s%s" % (
        corner, len(set(ports) & set(pins)) - len(wrong), len(ports),
        "; missing " + ", ".join(missing[:5]) if missing else "",
        "; wrong direction " + ", ".join(wrong[:5]) if wrong else ""))
    report(not extra, "Liberty %s: no pin beyond the ports%s" % (corner, "; " + ", ".join(extra[:5]) if extra else ""))
    unclocked = [clock for clock in CLOCKS if clock not in pins or "clock : true;" not in pins[clock][1]]
    report(not unclocked, "Liberty %s: clock pins %s%s" % (corner, " ".join(CLOCKS),
                                                            "; not clocks: " + " ".join(unclocked) if unclocked else ""))
    # A tied output has no arc, nor has an input that is unloaded or held by the constraints.
    silent = sorted(name for name, (direction, body) in pins.items() if direction == "output" and "timing" not in body)
    untied = [name for name in silent if name not in tied]
    report(not untied, "Liberty %s: an arc at every output but %d tied ones%s" % (
        corner, len(silent) - len(untied), "; none at " + ", ".join(untied[:5]) if untied else ""))
    unchecked = sorted(name for name, (direction, body) in pins.items()
                       if direction == "input" and name not in CLOCKS and "timing" not in body)
    live = [name for name in unchecked if name in loaded and name not in held]
    report(not live, "Liberty %s: a check at every input but %d unloaded or held ones%s" % (
        corner, len(unchecked) - len(live), "; none at " + ", ".join(live[:5]) if live else ""))

    # The mean clock-to-output over every output arc, to order the corners.
    values = []
    for name, (direction, body) in pins.items():
        if direction != "output":
            continue
        for arc in re.finditer(r"timing_type : rising_edge;(.*?)\n      \}", body, re.S):
            for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(([^)]*)\)", arc.group(1)):
                values.extend(float(v) for v in re.findall(r"[-0-9.]+", table))
    mean = sum(values) / len(values) if values else None
    period = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)",
                       pins.get(CLOCKS[0], (None, ""))[1])
    return mean, float(period.group(1)) if period else None


# SPEF
def check_spef(paths, ports):
    digests = {path: digest(path) for path in paths}
    report(len(set(digests.values())) == 1, "SPEF: the corners' files are %s" % (
        "the same extraction" if len(set(digests.values())) == 1 else "different"))
    text = open(paths[0]).read()
    design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
    report(bool(design) and design.group(1) == TOP, "SPEF: design %s" % (design.group(1) if design else "missing"))
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    section = re.search(r"^\*PORTS\s*$(.*?)^\*D_NET", text, re.M | re.S)
    listed = set()
    if section:
        for token in re.findall(r"^(\S+) [IOB]", section.group(1), re.M):
            listed.add(names.get(token.lstrip("*"), token).replace("\\", ""))
    missing = sorted(set(ports) - listed)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    report(not missing and nets > 0, "SPEF: %d nets, %d of %d port bits listed%s" % (
        nets, len(set(ports) & listed), len(ports), "; missing " + ", ".join(missing[:5]) if missing else ""))


# SDC
def read_slacks(log, label, corner):
    """{group: (setup, hold)} of one corner, from the lines that views.tcl prints."""
    pattern = r"^views: slack %s %s (\S+) setup (\S+) hold (\S+)$" % (re.escape(label), corner)
    return {group: (float(setup), float(hold)) for group, setup, hold in re.findall(pattern, log, re.M)}


def read_endpoints(path):
    """{(group, side, endpoint): worst slack} from a table that views.tcl writes."""
    found = {}
    if not os.path.isfile(path):
        return found
    for line in open(path):
        group, side, endpoint, slack = line.split()
        key = (group, side, endpoint)
        found[key] = min(float(slack), found.get(key, float("inf")))
    return found


def check_sdc(path, mode, corner, work, ports):
    name = "SDC %s %s" % (mode, corner)
    text = open(path).read()
    commands = re.sub(r"\\\n", " ", text).splitlines()
    report(not [c for c in commands if re.match(r"\s*source\b", c)], "%s: no source" % name)
    paths = sorted(set(re.findall(r"(?<![\w.\]}])(/[\w.-]+(?:/[\w.-]+)+|\.\.?/[\w./-]+|[\w-]+\.(?:lib|tcl|sdc|lef|db)(?:\.gz)?\b)", text)))
    report(not paths, "%s: no file named%s" % (name, "; found " + ", ".join(paths[:3]) if paths else ""))
    drivers = [c for c in commands if c.startswith("set_driving_cell")]
    named = [c for c in drivers if "-library" in c]
    report(drivers and not named, "%s: %d driving cells, %d naming a library" % (name, len(drivers), len(named)))
    clocks = [clock for clock in CLOCKS if not re.search(r"^create_clock -name %s " % clock, text, re.M)]
    report(not clocks, "%s: clocks %s%s" % (name, " ".join(CLOCKS), "; missing " + " ".join(clocks) if clocks else ""))
    ideal = [clock for clock in CLOCKS if not re.search(r"^set_propagated_clock \[get_clocks \{%s\}\]$" % clock, text, re.M)]
    report(not ideal, "%s: clocks propagated%s" % (name, "; not " + " ".join(ideal) if ideal else ""))

    # Port delays as numbers, with the mean insertion of each clock beside them
    delays = [c for c in commands if c.startswith(("set_input_delay", "set_output_delay"))]
    referenced = [c for c in delays if "-reference_pin" in c]
    report(delays and not referenced, "%s: %d port delays, %d with a reference pin%s" % (
        name, len(delays), len(referenced), "; " + referenced[0][:100] if referenced else ""))
    written = open(os.path.join(work, "sdc-%s.log" % mode)).read()
    means = dict(re.findall(r"^views: mean arrival (\S+) %s (\S+)$" % corner.upper(), written, re.M))
    noted = dict(re.findall(r"^# (\S+) mean insertion at %s (\S+)$" % corner.upper(), text, re.M))
    wrong = [clock for clock in CLOCKS if clock not in noted or clock not in means
             or abs(float(noted[clock]) - float(means[clock])) > 0.005]
    report(not wrong, "%s: mean insertion %s%s" % (name, ", ".join(
        "%s %s" % (clock, noted.get(clock, "missing")) for clock in CLOCKS),
        "; the session's is " + ", ".join("%s %s" % (c, means.get(c)) for c in wrong) if wrong else ""))

    # Every port has a delay, but the clocks, the ports under case analysis and those whose
    # paths have a bound of their own.
    delayed, excepted = set(), set(CLOCKS)
    for command in commands:
        names = re.findall(r"get_ports \{([^}]*)\}", command)
        if command.startswith(("set_input_delay", "set_output_delay")):
            delayed.update(names)
        elif command.startswith(("set_max_delay", "set_false_path", "set_case_analysis")):
            excepted.update(names)
    bare = sorted(set(ports) - delayed - excepted)
    unknown = sorted((delayed | excepted) - set(ports))
    report(not bare and not unknown, "%s: %d ports with delays%s%s" % (
        name, len(delayed & set(ports)), "; none at " + ", ".join(bare[:5]) if bare else "",
        "; not ports: " + ", ".join(unknown[:5]) if unknown else ""))

    # Read back alone, against the database's timing at the same corner
    log = os.path.join(work, "readback-%s-%s.log" % (mode, corner.upper()))
    readback = open(log).read() if os.path.isfile(log) else ""
    read = re.search(r"^views: read \S+$", readback, re.M)
    complaints = re.findall(r"^.*(?:WARNING|ERROR|Error).*$", readback, re.M)
    report(read is not None and not complaints, "%s: reads back alone on the views%s" % (
        name, "; " + complaints[0] if complaints else "" if read else "; no read"))
    before = read_slacks(written, mode, corner.upper())
    after = read_slacks(readback, "readback-" + mode, corner.upper())
    for group in ("all", "inputs", "outputs"):
        if group not in before or group not in after:
            report(False, "%s: %s slack missing" % (name, group))
            continue
        passed = max(abs(a - b) for a, b in zip(before[group], after[group])) <= SLACK_TOLERANCE
        report(passed, "%s: %s, setup/hold %.2f/%.2f ps alone, %.2f/%.2f on the database" % (
            name, {"all": "all paths", "inputs": "paths from the inputs", "outputs": "paths to the outputs"}[group],
            *after[group], *before[group]))

    # Every endpoint of a port path, so that a wrong delay at a port off the worst path shows too
    before = read_endpoints(os.path.join(work, "slacks-%s-%s.txt" % (mode, corner.upper())))
    after = read_endpoints(os.path.join(work, "slacks-readback-%s-%s.txt" % (mode, corner.upper())))
    if not before or not after:
        report(False, "%s: port path endpoints, no table from %s" % (name, "the database" if not before else "the session alone"))
        return
    missing = sorted(set(before) ^ set(after))
    worst = max(((abs(before[key] - after[key]), key) for key in set(before) & set(after)), default=(0.0, ("", "", "")))
    report(not missing and worst[0] <= SLACK_TOLERANCE,
           "%s: %d port path endpoints, largest gap %.2f ps (%s %s at %s)%s" % (
               name, len(before), worst[0], worst[1][0], worst[1][1], worst[1][2],
               "; in one session only: " + ", ".join(" ".join(key) for key in missing[:3]) if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True, action="append", help="settings file; a later one overrides")
    parser.add_argument("--pins-like", help="LEF whose pins the views' LEF must repeat")
    parser.add_argument("--pins-order-like", help="LEF whose pins' edges, layers and order along each edge the views' LEF must keep")
    args = parser.parse_args()
    settings = read_config(args.config)
    config = dict(settings, lib_dir=os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM"))

    def view(suffix):
        return os.path.join(args.views, TOP + suffix)

    if present(view(".gds")):
        source = os.path.join(args.work, "in", TOP + ".gds")
        report(digest(view(".gds")) == digest(source), "GDS: the same as the final GDS")
        with open(view(".gds"), "rb") as handle:
            stream = handle.read()
        report(stream[2:4] == b"\x00\x02" and b"\x06\x06" + TOP.encode() in stream,
               "GDS: stream file with the structure %s" % TOP)

    ports, tied, loaded = check_netlist(view(".v"), settings["tap_master"]) if present(view(".v")) else ({}, set(), set())
    held = set()
    if os.path.isfile(view("_func_ss.sdc")):
        held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", open(view("_func_ss.sdc")).read(), re.M))
    if present(view(".lef")):
        check_lef(view(".lef"), ports, settings)
    if args.pins_like:
        check_pins_like(view(".lef"), args.pins_like)
    if args.pins_order_like:
        check_pins_order_like(view(".lef"), args.pins_order_like)

    # The corners' figures must fall from SS to FF, or a model took another corner's delays.
    figures = {}
    for corner in CORNERS:
        if present(view("_%s.lib" % corner)):
            figures[corner] = check_liberty(view("_%s.lib" % corner), corner, ports, tied, loaded, held, config)
    for index, name in enumerate(("mean clock-to-output", "%s minimum period" % CLOCKS[0])):
        values = [(figures.get(corner) or (None, None))[index] for corner in CORNERS]
        ordered = None not in values and values[0] > values[1] > values[2]
        report(ordered, "Liberty: %s %s" % (name, ", ".join(
            "%s %s" % (corner, "%.1f ps" % value if value is not None else "missing") for corner, value in zip(CORNERS, values))))

    spefs = [view("_%s.spef" % corner) for corner in CORNERS]
    if all([present(path) for path in spefs]):
        check_spef(spefs, ports)

    for mode in MODES:
        for corner in CORNERS:
            if present(view("_%s_%s.sdc" % (mode, corner))):
                check_sdc(view("_%s_%s.sdc" % (mode, corner)), mode, corner, args.work, ports)
    stale = sorted(os.path.basename(path) for path in glob.glob(view("_*.sdc"))
                   if not re.search(r"_(%s)_(%s)\.sdc$" % ("|".join(MODES), "|".join(CORNERS)), path))
    report(not stale, "SDC: one file for each mode and corner%s" % ("; also " + ", ".join(stale) if stale else ""))

    print("check_views: %s" % ("%d failed" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
