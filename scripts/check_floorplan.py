#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

PIN_SIDES = [
    ("west", ["cmd_*", "desc_*", "axi_*"]),
    ("east", ["media_*", "cpl_*"]),
    ("south", ["apb_*", "pclk", "presetn", "core_clk", "core_rst_n", "scan_*"]),
]
SPARE_GATES = 8
LOGIC_SHARE = 0.1  # a square is logic when cells cover a tenth of it
FILL_MASTERS = ("FILLER", "DECAP")


def is_fill(master):
    return master.startswith(FILL_MASTERS)


def read_config(paths):
    """Plain settings of the flow's configuration, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line)
            if match and (match.group(2).startswith("{") or not re.search(r"[\[$]", match.group(2))):
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path, nets=True):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.rows = []
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in row.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for comp in re.finditer(r"^    - (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", section, re.M):
            name, master, status, x, y, orient = comp.groups()
            self.components[name] = (master, status or "UNPLACED", int(x or 0) / self.unit, int(y or 0) / self.unit, orient)
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for pin in re.split(r"^    - ", section, flags=re.M)[1:]:
            name = pin.split()[0]
            layer = re.search(r"LAYER (\S+)", pin)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.unit, int(place.group(2)) / self.unit)
        # A routed DEF's nets hold wires as well as pins, so they are read only where the chains are traced.
        if nets:
            section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
            for net in re.split(r"^    - ", section, flags=re.M)[1:]:
                name = net.split()[0]
                self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", net)
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        for net in re.split(r"^    - ", section.group(1) if section else "", flags=re.M)[1:]:
            self.special_layers[net.split()[0]].update(re.findall(r"\b(M\d)\b", net))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


class Checker:
    def __init__(self, open_items=()):
        self.failed = 0
        self.open_items = set(open_items)

    def report(self, name, passed, detail):
        """A miss listed as open is printed as OPEN and does not fail the check."""
        if passed:
            print(f"PASS {name}: {detail}")
        elif name in self.open_items:
            print(f"OPEN {name}: {detail} (listed in tb/pending)")
        else:
            print(f"FAIL {name}: {detail}")
            self.failed += 1


def macro_boxes(design, sizes, macro_names):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in macro_names:
            width, height = sizes[master]
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def utilization(sizes, design):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
               if not master.startswith("TAPCELL") and not is_fill(master))
    return 100 * area / core_area


def check_floorplan(check, settings, sizes, design):
    macro_names = settings["macro_names"].split()
    utilization_start = utilization(sizes, design)
    target = 100 * float(settings["utilization"])
    check.report("utilization", abs(utilization_start - target) <= 0.5,
                 f"{utilization_start:.2f}% of the core at the floorplan, target {target:.0f}%")

    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    ratio = float(settings["aspect_ratio"])
    check.report("outline", abs(width / height - ratio) <= 0.01 * ratio and width > height,
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1, long side "
                 f"{'east-west' if width > height else 'north-south'}")
    die_size = [float(v) for v in settings["die_size"].split()]
    check.report("die size", all(abs(a - b) < 0.001 for a, b in zip((width, height), die_size)),
                 f"{width * height:.1f} um2, set {die_size[0]:g} x {die_size[1]:g} um")

    boxes = macro_boxes(design, sizes, macro_names)
    check.report("macro count", len(boxes) == 12, f"{len(boxes)} macros")
    channel = float(settings["macro_channel"])
    pairs = 0
    for name, (master, orient, x0, y0, x1, y1) in sorted(boxes.items()):
        problems = []
        for other, (_, other_orient, ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if ox0 >= x1:
                gap = ox0 - x1
                # Pins face east on MY (FN in DEF) and west on R0 (N).
                if abs(gap - channel) < 0.05 and orient == "FN" and other_orient == "N" and (oy0, oy1) == (y0, y1):
                    pairs += 1
                elif orient == "N" and other_orient == "FN":
                    pass  # back to back, no pins between them
                elif gap < channel - 0.05:
                    problems.append(f"{gap:.2f} um from {other} ({orient}, {other_orient})")
        if orient not in ("N", "FN"):
            problems.append(f"orientation {orient}")
        check.report(f"macro {name}", not problems, "; ".join(problems) or f"{orient} at ({x0:.2f}, {y0:.2f})")
    check.report("macro pairs", pairs == 6, f"{pairs} facing pairs with {channel:g} um channels")
    check_gaps(check, settings, design, boxes)
    check_pins(check, settings, design)


def check_gaps(check, settings, design, boxes):
    """Gaps between facing macro edges, and between a macro and the core edge, hold rows only
    where a row gets its taps."""
    channel = float(settings["macro_channel"])
    strip = float(settings["tap_row_min"]) + float(settings["row_halo"])
    closed = 4.0
    core = design.core()
    problems = []

    def between(low, high, axis, span):
        # Another macro that lies between two positions along the axis and overlaps the span.
        for _, _, x0, y0, x1, y1 in boxes.values():
            lo, hi, so, sh = (x0, x1, y0, y1) if axis == 0 else (y0, y1, x0, x1)
            if lo >= low - 0.001 and hi <= high + 0.001 and so < span[1] and sh > span[0]:
                return True
        return False

    for name, (_, _, x0, y0, x1, y1) in sorted(boxes.items()):
        for axis, (low, high), span, edges in ((0, (x0, x1), (y0, y1), (core[0], core[2])),
                                               (1, (y0, y1), (x0, x1), (core[1], core[3]))):
            for other, (_, _, ox0, oy0, ox1, oy1) in boxes.items():
                (olow, _), ospan = ((ox0, ox1), (oy0, oy1)) if axis == 0 else ((oy0, oy1), (ox0, ox1))
                if other == name or olow < high or ospan[0] >= span[1] or ospan[1] <= span[0]:
                    continue
                gap = olow - high
                if closed < gap < channel - 0.05 and not between(high, olow, axis, (max(span[0], ospan[0]), min(span[1], ospan[1]))):
                    problems.append(f"{name} to {other} {gap:.2f} um")
            for gap, low_end, high_end in ((low - edges[0], edges[0], low), (edges[1] - high, high, edges[1])):
                if closed < gap < strip - 0.06 and not between(low_end, high_end, axis, span):
                    problems.append(f"{name} to the core edge {gap:.2f} um")
    check.report("macro gaps", not problems, "; ".join(problems) or
                 f"every gap at most {closed:g} um or at least {channel:g} um, every strip to the core edge at least {strip:g} um")


def check_pins(check, settings, design, stage=""):
    width = design.die[2] - design.die[0]
    wrong = 0
    for name, (layer, x, y) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = {0: "west", 1: "south", 2: "east", 3: "north"}[
            min(range(4), key=lambda i: abs([x, y, x, y][i] - design.die[i]))]
        wanted = next((s for s, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        layer_wanted = settings["pin_layer_vertical"] if side in ("south", "north") else settings["pin_layer_horizontal"]
        if side != wanted or layer != layer_wanted:
            check.report(f"pin {name}{stage}", False, f"{side} edge on {layer}, wanted {wanted} on {layer_wanted}")
            wrong += 1
    ports = len(design.pins) - len({"VDD", "VSS"} & set(design.pins))
    check.report(f"pin sides{stage}", wrong == 0, f"{ports - wrong} of {ports} ports on their edge and layer")
    clock = design.pins.get("core_clk")
    check.report(f"core_clk corner{stage}", bool(clock) and clock[1] < 0.05 * width and clock[2] < 1,
                 f"core_clk at {clock[1:] if clock else 'nowhere'}")


def check_layers(check, settings, design):
    top = max(int(layer[1:]) for layer in re.findall(r"M\d", settings["signal_layers"]))
    check.report("signal layers", top <= 7, f"signals routed on {settings['signal_layers']}")
    high_pins = [name for name, (layer, _, _) in design.pins.items()
                 if name not in ("VDD", "VSS") and int(layer[1:]) > 7]
    check.report("pin layers", not high_pins, f"{len(high_pins)} signal pins above M7")
    for net in ("VDD", "VSS"):
        layers = design.special_layers.get(net, set())
        check.report(f"grid {net}", {"M1", "M2", "M8", "M9"} <= layers and design.pins.get(net, ("",))[0] == "M9",
                     f"layers {' '.join(sorted(layers))}, pins on {design.pins.get(net, ('none',))[0]}")


def check_placement(check, settings, sizes, design, stage=""):
    macro_names = settings["macro_names"].split()
    halo = float(settings["row_halo"])
    boxes = macro_boxes(design, sizes, macro_names)
    intruders = 0
    cells = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in macro_names or master not in sizes or is_fill(master):
            continue
        width, height = sizes[master]
        cells[name] = (master, x, y, width * height)
        for _, _, x0, y0, x1, y1 in boxes.values():
            if x < x1 + halo - 0.001 and x + width > x0 - halo + 0.001 and y < y1 + halo - 0.001 and y + height > y0 - halo + 0.001:
                intruders += 1
    check.report(f"keep-outs{stage}", intruders == 0, f"{intruders} cells within {halo:g} um of a macro")

    logic = {n: c for n, c in cells.items() if not c[0].startswith("TAPCELL")}
    slvt = sum(1 for c in logic.values() if c[0].endswith("_SL"))
    limit = 100 * float(settings["slvt_share_limit"])
    check.report(f"SLVT share{stage}", 100 * slvt / len(logic) <= limit, f"{100 * slvt / len(logic):.1f}% of {len(logic)} cells")

    spares = {n: c for n, c in logic.items() if n.startswith("spare_")}
    instances = sum(1 for master, *_ in design.components.values() if not is_fill(master))
    share = 100 * len(spares) / instances
    check.report(f"spare share{stage}", share >= 100 * float(settings["spare_share"]),
                 f"{len(spares)} spares, {share:.2f}% of {instances} instances")
    square = float(settings["spare_square"])
    core = design.core()
    cover = defaultdict(float)
    flops = defaultdict(int)
    gates = defaultdict(int)
    for name, (master, x, y, area) in logic.items():
        key = (int((x - core[0]) / square), int((y - core[1]) / square))
        if name.startswith("spare_"):
            if master.startswith("SDFH"):
                flops[key] += 1
            else:
                gates[key] += 1
        else:
            cover[key] += area
    bare = [k for k, a in cover.items() if a >= LOGIC_SHARE * square * square and (flops[k] < 1 or gates[k] < SPARE_GATES)]
    check.report(f"spare squares{stage}", not bare, f"{len(bare)} of {len(cover)} squares of logic lack a spare flop and {SPARE_GATES} gates")


def check_end(check, settings, sizes, floorplan, final):
    start = utilization(sizes, floorplan)
    end = utilization(sizes, final)
    moved = [name for name, a, b in (("die", floorplan.die, final.die), ("core", floorplan.core(), final.core()))
             if any(abs(x - y) > 0.001 for x, y in zip(a, b))]
    check.report("utilization at the end", not moved,
                 f"{end:.1f}% of the core at the end, {start:.1f}% at the floorplan"
                 + (f"; the {' and '.join(moved)} changed since the floorplan" if moved else ", same die and core"))
    check_pins(check, settings, final, " at the end")
    check_placement(check, settings, sizes, final, " at the end")


def check_chains(check, settings, design):
    driver = {}
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            master = design.components.get(inst, ("",))[0]
            if (inst == "PIN" and pin.startswith("scan_in")) or (master.startswith(("SDFH", "DFF", "BUF", "ICG", "INV")) and pin in ("QN", "Q", "Y", "GCLK")):
                driver[net] = (inst, pin)
    pin_net = {(inst, pin): net for net, terms in design.nets.items() for inst, pin in terms}
    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDFH")}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        while net:
            source = driver.get(net)
            ports = [p for i, p in loads[net] if i == "PIN"]
            if ports:
                return ports[0]
            if not source:
                return None
            master = design.components[source[0]][0]
            net = pin_net.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def reached(net, wanted):
        """Loads matching wanted on a net or behind the buffers and inverters that it drives."""
        found, todo, visited = [], [net], set()
        while todo:
            net = todo.pop()
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if wanted(inst, pin):
                    found.append(inst)
                elif pin == "A" and design.components.get(inst, ("",))[0].startswith(("BUF", "INV")):
                    after = pin_net.get((inst, "Y"))
                    if after and after not in visited:
                        todo.append(after)
        return found

    chains = int(settings["core_chains"]) + 1
    seen = set()
    lengths = []
    problems = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net:
            nexts = reached(net, lambda inst, pin: pin == "SI" and inst in scan_flops)
            if len(nexts) != 1 or nexts[0] in members:
                break
            members.append(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
        if not reached(net, lambda inst, pin: (inst, pin) == ("PIN", f"scan_out[{chain}]")):
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        clocks = {clock_of(m) for m in members}
        wanted = {"pclk"} if chain == chains - 1 else {"core_clk"}
        if clocks != wanted:
            problems.append(f"chain {chain} clocks {sorted(c or 'none' for c in clocks)}")
        seen.update(members)
        lengths.append(len(members))
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    first_stages = [n for n in scan_flops if fnmatch.fnmatchcase(n, settings["sync_first_stage"])]
    if first_stages:
        problems.append(f"synchronizer first stages in chains: {first_stages[:3]}")
    core_lengths = lengths[:-1] or [0]
    if max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains unbalanced")
    check.report("scan chains", not problems, "; ".join(problems) or f"lengths {' '.join(map(str, lengths))}")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, action="append", help="settings file; a later one overrides")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--final", help="the finished layout, held to the same cell, spare and pin rules")
    parser.add_argument("--open", action="append", default=[], help="an item whose miss is listed as open")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()
    if not args.placed and not args.final:
        parser.error("give --placed, --final or both")
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    check = Checker(args.open)
    floorplan = Def(args.floorplan)
    check_floorplan(check, settings, sizes, floorplan)
    if args.placed:
        placed = Def(args.placed)
        check_layers(check, settings, placed)
        check_placement(check, settings, sizes, placed)
        check_chains(check, settings, placed)
    if args.final:
        check_end(check, settings, sizes, floorplan, Def(args.final, nets=False))
    print(f"check_floorplan: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
