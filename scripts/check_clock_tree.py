#!/usr/bin/env python3
import argparse
import re
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
LIMITED_CLOCK = "core_clk"
CLOCK_PORTS = ("core_clk", "pclk")
TABLE_COLUMNS = ["clock", "corner", "sinks", "macros", "insertion_late", "mid_earliest", "mid_mean",
                 "mid_latest", "skew_mid"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != TABLE_COLUMNS:
        raise ValueError(f"{path}: the header is not {' '.join(TABLE_COLUMNS)}")
    rows = {}
    for words in lines[1:]:
        if len(words) != len(TABLE_COLUMNS):
            raise ValueError(f"{path}: unreadable line '{' '.join(words)}'")
        row = dict(zip(TABLE_COLUMNS, words))
        rows[(row["clock"], row["corner"])] = row
    return rows


def read_port_loads(path, ports, macro_names):
    """Masters and pins that each clock port's net reaches before any cell."""
    text = open(path).read()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^    - (\S+) (\S+)", section, re.M):
        masters[match.group(1)] = match.group(2)
    macros = sum(1 for master in masters.values() if master in macro_names)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    loads = {}
    for port in ports:
        match = re.search(rf"^    - {re.escape(port)} (.*?)(?:\+|;)", nets, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no net {port}")
        loads[port] = [(masters.get(inst, "port"), inst, pin)
                       for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(1)) if inst != "PIN"]
    return loads, macros


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Holds the clock tree to the insertion and skew targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--table", required=True, help="clock arrival table written by the flow after the tree")
    parser.add_argument("--layout", required=True, help="DEF of the same stage")
    args = parser.parse_args()
    settings = read_config(args.config)
    corners = [settings["slow_corner"], settings["fast_corner"]]
    macro_names = settings["macro_names"].split()
    check = Checker()

    # TREE
    # Without a tree the clock port drives the registers and macros itself.
    loads, macro_count = read_port_loads(args.layout, CLOCK_PORTS, macro_names)
    for port in CLOCK_PORTS:
        sinks = [f"{inst}/{pin}" for master, inst, pin in loads[port]
                 if master in macro_names or master.startswith(("SDF", "DFF"))]
        buffers = [inst for master, inst, pin in loads[port] if master.startswith(("BUF", "CKBUF", "INV", "CKINV"))]
        check.report(f"tree {port}", buffers and not sinks,
                     f"the port drives {len(buffers)} buffers and {len(sinks)} register or macro clock pins"
                     + (f", such as {sinks[0]}" if sinks else ""))

    # INSERTION AND SKEW
    # Skew is taken between the pins' arrivals midway between early and late, so that the 5%
    # derates do not count as skew; insertion is the latest late arrival.
    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        check.report("clock table", False, str(error))
        rows = {}
    for clock in CLOCK_PORTS:
        for corner in corners:
            row = rows.get((clock, corner))
            if not row:
                check.report(f"{clock} {corner}", False, f"no row in {args.table}")
                continue
            insertion = float(row["insertion_late"])
            skew = float(row["skew_mid"])
            sinks = int(row["sinks"])
            macros = int(row["macros"])
            detail = f"insertion {insertion:.1f} ps, skew {skew:.1f} ps over {sinks} clock pins, {macros} on macros"
            if clock != LIMITED_CLOCK:
                check.report(f"{clock} {corner}", sinks > 0, detail + " (no limit)")
                continue
            check.report(f"{clock} {corner} insertion", 0 < insertion <= INSERTION_LIMIT,
                         f"{insertion:.1f} ps, limit {INSERTION_LIMIT:.0f} ps")
            check.report(f"{clock} {corner} skew", sinks > 0 and skew <= SKEW_LIMIT,
                         f"{skew:.1f} ps over {sinks} clock pins, limit {SKEW_LIMIT:.0f} ps")
            check.report(f"{clock} {corner} macros", macros >= macro_count > 0,
                         f"{macros} macro clock pins in the table, {macro_count} macros in the layout")

    print(f"check_clock_tree: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
