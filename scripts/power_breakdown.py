#!/usr/bin/env python3
"""Power of a saved stage by kind of cell and by unit, in the full, idle and
quarter windows of the workload run.

Reads the folder that flow/scripts/power_breakdown.tcl wrote: cells.tsv (each
cell, its master and the pins that its outputs drive), cells_WINDOW.txt (the
power of every cell) and clock_pins_WINDOW.txt (the power of every flop with
its data pins and output held still, which is what its clock pin draws).

Kinds: the clock tree's buffers on the free clock (from a clock port up to a
clock gate, the SRAM clock chains among them) and behind clock gates, the
clock gates, the clock pins of the flops, the rest of the flops' power
(registers), hold buffers, other buffers, and combinational logic (inverters
among it). A cell with a unit in its name belongs to that unit; any other
(synthesis and layout give them plain names) to the unit that most of its
loads belong to, followed through buffers and logic.
"""
import argparse
import collections
import re
import sys

WINDOWS = ("full", "idle", "quarter")
CLOCK_PORTS = ("clk", "hclk")
UNIT_RULES = (
    (r"g_tile\[\d+\]\.u_tile\.u_lane\d", "lanes"),
    (r"g_tile\[\d+\]\.u_tile\.", "tiles"),
    (r"u_gather\.", "gather"),
    (r"u_reduce\.", "reduce"),
    (r"u_scoreboard\.", "scoreboard"),
    (r"u_host\.", "host"),
    (r"u_ahb_reset\.", "host"),
    (r"u_binner\.", "binner"),
    (r"u_cell_ram\.", "cell RAM"),
    (r"u_mp_port\.", "map-point port"),
    (r"u_drain\.", "drain"),
    (r"u_ctrl\.", "control"),
    (r"u_core_reset\.", "control"),
)
# Spare modules of release 1.4: spares and their tie cells.
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
SHORT = ("free tree", "gated tree", "gates", "clock pins", "registers", "logic", "hold bufs", "other bufs")
KINDS = ("clock tree, free clock", "clock tree, gated", "clock gates", "clock pins of flops",
         "registers", "combinational logic", "hold buffers", "other buffers")


def fail(message):
    print(f"power_breakdown FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3:
                fail(f"unparsed line in {path}: {line[:80]!r}")
            name, master, loads = parts
            cells[plain(name)] = (master, [plain(load).rsplit("/", 1) for load in loads.split()])
    return cells


def read_power(path):
    power = {}
    pattern = re.compile(r"^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                power[plain(match.group(5))] = [float(match.group(i)) * 1e3 for i in range(1, 5)]
    if not power:
        fail(f"no cell power in {path}")
    return power


def named_unit(name):
    for pattern, unit in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    return None


def is_flop(master):
    return re.match(r"^(SDF|DFF|DHL|DLL)", master) is not None


def is_macro(master):
    return master.startswith("fake")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_cells(f"{args.folder}/cells.tsv")
    power = {window: read_power(f"{args.folder}/cells_{window}.txt") for window in WINDOWS}
    clock_pins = {window: read_power(f"{args.folder}/clock_pins_{window}.txt") for window in WINDOWS}
    masters = {name: master for name, (master, _) in cells.items() if master != "PORT"}

    # CLOCK TREE: buffers reached from a clock port before any clock gate are
    # on the free clock, those behind a gate on a gated clock.
    tree = {}
    for port in CLOCK_PORTS:
        if f"PORT/{port}" not in cells:
            fail(f"no clock port {port}")
        stack = [(inst, False) for inst, _ in cells[f"PORT/{port}"][1]]
        while stack:
            inst, gated = stack.pop()
            master = masters.get(inst, "")
            if master.startswith("ICG"):
                tree[inst] = "clock gates"
                stack.extend((load, True) for load, _ in cells[inst][1])
            elif re.match(r"^(BUF|HB)", master) and inst not in tree:
                tree[inst] = "clock tree, gated" if gated else "clock tree, free clock"
                stack.extend((load, gated) for load, _ in cells[inst][1])
    if not any(kind == "clock tree, free clock" for kind in tree.values()):
        fail("no clock tree buffer found from the clock ports")

    def kind_of(name):
        master = masters[name]
        if SPARE.match(name):
            return "spare cells"
        if name in tree:
            return tree[name]
        if master.startswith("ICG"):
            return "clock gates"
        if is_flop(master):
            return "registers"
        if re.match(r"^(BUF|HB)", master):
            return "hold buffers" if name.startswith("hold") else "other buffers"
        return "combinational logic"

    # UNITS: by name, else by the loads, followed through unnamed cells.
    units = {}

    def unit_of(name):
        if name in units:
            return units[name]
        stack = [(name, False)]
        while stack:
            current, loads_done = stack.pop()
            if not loads_done:
                if current in units:
                    continue
                found = named_unit(current)
                if found:
                    units[current] = found
                    continue
                units[current] = None      # open: a loop back to it adds no vote
                stack.append((current, True))
                for load, _ in cells[current][1]:
                    if load != "PORT" and load not in units:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load, _ in cells[current][1]:
                unit = "ports" if load == "PORT" else units.get(load) or named_unit(load)
                if unit:
                    votes[unit] += 1
            units[current] = votes.most_common(1)[0][0] if votes else "other"
        return units[name]

    table = collections.defaultdict(lambda: {window: 0.0 for window in WINDOWS})
    for window in WINDOWS:
        for name, (internal, switching, leakage, total) in power[window].items():
            if name not in masters:
                fail(f"{name} of the power report is not in the cell table")
            master = masters[name]
            if is_macro(master) or master.startswith(("TAP", "FILL", "DECAP")):
                continue
            kind = kind_of(name)
            unit = "spares" if kind == "spare cells" else unit_of(name) or "other"
            if kind == "registers":
                if name not in clock_pins[window]:
                    fail(f"flop {name} has no clock-pin figure")
                clock = clock_pins[window][name][0]
                table[("clock pins of flops", unit)][window] += clock
                table[("registers", unit)][window] += total - clock
            else:
                table[(kind, unit)][window] += total

    totals = {window: sum(row[window] for row in table.values()) for window in WINDOWS}
    by_kind = collections.defaultdict(lambda: {window: 0.0 for window in WINDOWS})
    by_unit = collections.defaultdict(lambda: {window: 0.0 for window in WINDOWS})
    for (kind, unit), row in table.items():
        for window in WINDOWS:
            by_kind[kind][window] += row[window]
            by_unit[unit][window] += row[window]

    def constant(row):
        return (row["quarter"] - row["idle"] - 0.25 * (row["full"] - row["idle"])) / 0.75

    lines = [args.title, "", "Standard-cell power at the typical corner, mW (SRAM macros apart)", ""]
    header = f"{'':36s} {'full':>8s} {'share':>6s} {'idle':>8s} {'quarter':>8s} {'constant':>8s}"
    lines += ["BY KIND", header]
    for kind in KINDS + (("spare cells",) if "spare cells" in by_kind else ()):
        row = by_kind[kind]
        lines.append(f"{kind:36s} {row['full']:8.3f} {100 * row['full'] / totals['full']:5.1f}% "
                     f"{row['idle']:8.3f} {row['quarter']:8.3f} {constant(row):8.3f}")
    lines.append(f"{'total':36s} {totals['full']:8.3f} {100.0:5.1f}% {totals['idle']:8.3f} "
                 f"{totals['quarter']:8.3f} {constant(totals):8.3f}")
    lines += ["", "BY UNIT", header]
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["full"]):
        if max(abs(value) for value in row.values()) < 0.0005:
            continue
        lines.append(f"{unit:36s} {row['full']:8.3f} {100 * row['full'] / totals['full']:5.1f}% "
                     f"{row['idle']:8.3f} {row['quarter']:8.3f} {constant(row):8.3f}")
    lines += ["", "BY UNIT AND KIND (full window)",
              f"{'unit':18s}" + "".join(f" {short:>11s}" for short in SHORT)]
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["full"]):
        if max(abs(value) for value in row.values()) < 0.0005:
            continue
        lines.append(f"{unit:18s}" + "".join(f" {table[(kind, unit)]['full']:11.3f}" if (kind, unit) in table
                                               else f" {0.0:11.3f}" for kind in KINDS))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    if "spare cells" in by_kind:
        spares = by_kind["spare cells"]
        count = sum(1 for name in masters if SPARE.match(name))
        print(f"spare cells: {count} with their tie cells, full {1000 * spares['full']:.2f} uW, "
              f"idle {1000 * spares['idle']:.2f} uW, quarter {1000 * spares['quarter']:.2f} uW")
    print(f"power_breakdown PASS: full {totals['full']:.3f} mW, idle {totals['idle']:.3f} mW, "
          f"quarter {totals['quarter']:.3f} mW")


if __name__ == "__main__":
    main()
