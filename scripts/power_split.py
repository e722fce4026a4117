#!/usr/bin/env python3
"""Power split of a whole sign-off run, from its power folder.

Reads the run's report.json (figures), power/instances.tsv (each instance's internal, switching
and leakage power), the activity that the power was computed with (activity/activity.tcl), the
macros' Liberty views in the power folder and the fixed macro powers of a limits file, and
prints the power at the workload split into:

  macro clock pins     Liberty energy of each macro clock pin at its simulated toggle rate,
                       and the same if the pin were clocked only in its access cycles (the
                       duty of its enable pin in the same workload)
  macro other pins     the rest of the macros' internal and switching power
  macro leakage        the macros' Liberty leakage
  macro fixed          the specification's power per macro, added by the sign-off run
  clock network        clock buffers, clock gates and clock inverters (instance names clkbuf_*,
                       clock_*, cells ICG*)
  registers            flip-flops and latches
  combinational        every other cell
  leakage              of the cells above (already inside their rows)

and the logic power (everything but the macros) of each unit, by the first level of instance
names. Every figure is in mW. A missing file, an unparsed line or a total that does not add up
to the run's power_mw stops it with an error. With --gated, every macro clock pin must toggle in
no more cycles than its enable is high (within 0.5% of the cycles), or the script fails: an
enable that is wider than the access changes no output, so only the power shows it.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def fail(text):
    sys.exit(f"power split: {text}")


def read_activity(path):
    """Transition density (per second) and duty of each pin, by its dotted name."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_energy(path):
    """Library name and, for each clock pin, its rise and fall energy in pJ."""
    text = Path(path).read_text()
    match = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
    if not match:
        fail(f"{path}: no library name")
    library = match.group(1)
    pins = {}
    for pin_match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        start = pin_match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        energies = {}
        for kind in ("rise_power", "fall_power"):
            power = re.search(kind + r"\s*\([^)]*\)\s*\{\s*[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            if not power:
                fail(f"{path}: clock pin {pin_match.group(1)} has no {kind}")
            values = [float(value) for value in power.group(1).split(",")]
            if max(values) - min(values) > 1e-9:
                fail(f"{path}: clock pin {pin_match.group(1)} {kind} depends on the slew")
            energies[kind] = values[0]
        pins[pin_match.group(1)] = energies
    if not pins:
        fail(f"{path}: no clock pin")
    return library, pins


# The access enable that goes with each macro clock pin.
ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}


def classify(instance, cell):
    if cell.startswith("ICG") or instance.startswith(("clkbuf_", "clock_")):
        return "clock network"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a whole sign-off run's folder")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--name", default="", help="label of the run in the output")
    parser.add_argument("--json", help="also write the split to this file")
    parser.add_argument("--period-ps", default="909", help="core_clk period of the run")
    parser.add_argument("--gated", action="store_true",
                        help="fail unless each macro clock pin toggles only in its enable's cycles")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{run}/report.json has no power_mw")
    with open(args.limits, "rb") as source:
        macro_mw = tomllib.load(source).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} has no [power] macro_mw")

    activity = read_activity(run / "activity" / "activity.tcl")
    clock_pins = {}
    for lib in sorted((run / "power").glob("macro*.lib")):
        library, pins = read_clock_energy(lib)
        clock_pins[library] = pins
    if set(clock_pins) != set(macro_mw):
        fail(f"macro views {sorted(clock_pins)} against fixed powers {sorted(macro_mw)}")

    rows = defaultdict(float)
    leakage = 0.0
    units = defaultdict(float)
    macros = []
    gated = defaultdict(float)
    shares = []
    clock_hz = 1e3 / float(args.period_ps) * 1e9
    with open(run / "power" / "instances.tsv") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instances.tsv: unexpected header {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv: unparsed line: {line[:80]}")
            instance, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) * 1e3 for value in fields[2:])
            if cell in clock_pins:
                clock = 0.0
                for pin, energy in clock_pins[cell].items():
                    name = f"{instance}.{pin}"
                    if name not in activity:
                        fail(f"no activity for the macro clock pin {name}")
                    # Half of the transitions rise and half fall.
                    pin_power = activity[name][0] / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-9
                    clock += pin_power
                    enable = f"{instance}.{ENABLES[pin]}"
                    if enable not in activity:
                        fail(f"no activity for the macro enable pin {enable}")
                    gated[instance] += (energy["rise_power"] + energy["fall_power"]) * clock_hz * activity[enable][1] * 1e-9
                    shares.append((name, activity[name][0] / 2 / clock_hz, activity[enable][1]))
                rows["macro clock pins"] += clock
                rows["macro other pins"] += internal + switching - clock
                rows["macro leakage"] += leak
                rows["macro fixed"] += macro_mw[cell]
                macros.append((instance, clock, macro_mw[cell]))
                continue
            kind = classify(instance, cell)
            rows[kind] += total
            leakage += leak
            if kind == "clock network":
                continue
            unit = instance.split(".")[0] if instance.startswith("u_") else "top level"
            units[unit] += total

    total = sum(rows.values())
    if abs(total - figures["power_mw"]) > 0.05:
        fail(f"rows add up to {total:.2f} mW, the run's power_mw is {figures['power_mw']:.2f}")

    label = args.name or run.name
    order = ["macro clock pins", "macro other pins", "macro leakage", "macro fixed",
             "clock network", "registers", "combinational"]
    print(f"power split of {label}: {figures['power_mw']:.2f} mW at the workload"
          f" ({figures.get('workload_ns', 0):.0f} ns)")
    for row in order:
        print(f"  {row:18s} {rows[row]:8.2f}")
    print(f"  {'(cell leakage)':18s} {leakage:8.2f}")
    print(f"  sign-off figures: macro {figures.get('macro_power_mw', 0):.2f}, clock"
          f" {figures.get('clock_power_mw', 0):.2f}, sequential {figures.get('sequential_power_mw', 0):.2f},"
          f" combinational {figures.get('combinational_power_mw', 0):.2f}")
    print("macro clock pins, now and if each pin were clocked only in the cycles of its access"
          " (the enable's duty in the same workload):")
    for instance, clock, fixed in macros:
        print(f"  {instance:42s} {clock:6.2f} {gated[instance]:6.2f}")
    print(f"  {'total':42s} {rows['macro clock pins']:6.2f} {sum(gated.values()):6.2f}")
    print("macro clock pins, share of cycles with an edge against share with the enable high:")
    wide = []
    for name, toggles, enable in shares:
        print(f"  {name:46s} {100 * toggles:6.2f}% {100 * enable:6.2f}%")
        if toggles > enable + 0.005:
            wide.append(name)
    print("logic power by unit, clock network aside (top level: port, repair and spare cells):")
    for unit, power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:20s} {power:8.2f}")
    if args.json:
        Path(args.json).write_text(json.dumps({
            "run": label, "power_mw": figures["power_mw"], "rows": {row: rows[row] for row in order},
            "cell_leakage": leakage, "macros": {instance: clock for instance, clock, _ in macros},
            "macros_access_clocked": dict(gated),
            "units": dict(units)}, indent=1) + "\n")


    if args.gated and wide:
        fail(f"{len(wide)} macro clock pins toggle in more cycles than their enables are high: {', '.join(wide[:4])}")


if __name__ == "__main__":
    main()
