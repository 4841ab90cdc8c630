#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

WINDOWS = ("full", "idle", "quarter")
FIGURES = ("idle / full", "quarter / full", "constant match power")
NUMBER = r"\d+(?:\.\d+)?"
WINDOW_ROW = re.compile(r"^(full|idle|quarter)\s+" + r"\s+".join([rf"(-?{NUMBER})"] * 7) + rf"\s+({NUMBER})%\s*$")
FIGURE_ROW = re.compile(rf"^({'|'.join(FIGURES)})\s+({NUMBER})(%| mW)\s+at most ({NUMBER})(%| mW)\s+(pass|FAIL)\s*$")
# A row of a window or figure by its name alone, so that a row it cannot read
# fails. "idle / full" is not the idle window, and "quarter / full, goal" is
# another figure.
ROW_NAME = re.compile(rf"^({'|'.join(FIGURES + WINDOWS)})(?=\s*$|\s+[^\s/])")
GATING = re.compile(r"^gating (PASS|FAIL): ([0-9.]+)% of flops behind a clock gate \(at least ([0-9.]+)%\)")
FLOPS = re.compile(r"^flops (\d+), behind a clock gate (\d+)")

# The specification's SRAM figures for IR analysis, by macro
SRAM_SPEC_MW = {"fakeram7_64x256": 3.0, "fakeram_256x64": 2.0, "fakeregfile_128x64": 2.0}


def fail(message):
    print(f"handoff_power FAIL: {message}")
    sys.exit(1)


def read_power(path):
    windows = {}
    figures = {}
    stage = None
    for line in path.read_text().splitlines():
        if line.startswith("stage "):
            stage = line.split(",")[0].split()[1]
        row = ROW_NAME.match(line)
        if not row:
            continue
        name = row.group(1)
        match = (WINDOW_ROW if name in WINDOWS else FIGURE_ROW).match(line)
        if not match:
            fail(f"cannot read the '{name}' line of {path}: {line.strip()}")
        if name in windows or name in figures:
            fail(f"two '{name}' lines in {path}")
        if name in WINDOWS:
            internal, switching, leakage, cells, clock_port, total, macros = map(float, match.groups()[1:8])
            windows[name] = dict(internal=internal, switching=switching, leakage=leakage, clock_port=clock_port,
                                 total=total, macros=macros, annotated=float(match.group(9)))
        else:
            _, value, unit, limit, _, result = match.groups()
            figures[name] = dict(value=float(value), unit=unit.strip(), limit=float(limit), result=result)
    missing = [window for window in WINDOWS if window not in windows]
    if missing:
        fail(f"no figure for the {', '.join(missing)} window in {path}")
    for name in FIGURES:
        if name not in figures:
            fail(f"no '{name}' line in {path}")
    return stage, windows, figures


def read_limits(path):
    # The power report prints its limits rounded, so they are taken from the
    # check's own settings.
    limits = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (idle_ratio_max|quarter_ratio_max|constant_budget_mw)\s+([0-9.]+)", line)
        if match:
            limits[match.group(1)] = float(match.group(2))
    missing = {"idle_ratio_max", "quarter_ratio_max", "constant_budget_mw"} - set(limits)
    if missing:
        fail(f"no {', '.join(sorted(missing))} in {path}")
    return {"idle / full": 100 * limits["idle_ratio_max"], "quarter / full": 100 * limits["quarter_ratio_max"],
            "constant match power": limits["constant_budget_mw"]}


def read_gating(path):
    flops = None
    for line in path.read_text().splitlines():
        match = FLOPS.match(line)
        if match:
            flops = tuple(int(value) for value in match.groups())
        match = GATING.match(line)
        if match:
            if flops is None:
                fail(f"no flop count in {path}")
            return dict(result=match.group(1).lower(), share=float(match.group(2)), limit=float(match.group(3)),
                        flops=flops[0], gated=flops[1])
    fail(f"no gating result in {path}")


def sram_counts(netlist):
    counts = dict.fromkeys(SRAM_SPEC_MW, 0)
    pattern = re.compile(r"^\s*(" + "|".join(SRAM_SPEC_MW) + r")\s")
    with open(netlist) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    if not any(counts.values()):
        fail(f"no SRAM instance in {netlist}")
    return counts


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", type=Path)
    parser.add_argument("gating", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limits", type=Path, required=True, help="the power check's script, which sets the limits")
    parser.add_argument("-o", "--out", type=Path, required=True)
    parser.add_argument("--top", default="egilsay_fm")
    args = parser.parse_args()

    for path in (args.power, args.gating, args.netlist, args.limits):
        if not path.is_file():
            fail(f"no {path}")
    stage, windows, figures = read_power(args.power)
    limits = read_limits(args.limits)
    for name, limit in limits.items():
        printed = figures[name]["limit"]
        if abs(limit - printed) > 0.5 * 10 ** -len(f"{printed:g}".partition(".")[2]):
            fail(f"the limit of '{name}' is {printed:g} in {args.power} and {limit:g} in {args.limits}")
    full = windows["full"]["total"]
    figures["idle / full"]["value"] = 100 * windows["idle"]["total"] / full
    figures["quarter / full"]["value"] = 100 * windows["quarter"]["total"] / full
    gating = read_gating(args.gating)
    counts = sram_counts(args.netlist)

    title = f"{args.top} power"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"The figures are for the routed database ({stage}) at TT, with the activity of the "
                       "testbench's workload run on the final netlist and the extracted parasitics, in milliwatts. "
                       "Full load is the match phase of the sustained batch, idle is 2,000 cycles with the clocks "
                       "running and no traffic, and quarter load is the match phase of a batch with one keypoint "
                       "every 16 cycles.")

    # Standard cells
    lines += ["Standard cells", "--------------", ""]
    rows = [[window] + [f"{windows[window][key]:.3f}" for key in ("internal", "switching", "leakage", "clock_port",
                                                                    "total")]
            + [f"{windows[window]['annotated']:.1f}%"] for window in WINDOWS]
    lines += table(["window", "internal", "switching", "leakage", "clock ports", "total", "annotated"], rows)
    lines += [""] + paragraph("The clock port nets belong to no cell, so their switching is added apart. "
                              "The ratios below are of the totals.")

    # Limits
    lines += ["Limits", "------", ""]
    rows = []
    for name in FIGURES:
        figure, limit = figures[name], limits[name]
        if figure["unit"] == "%":
            value, margin = f"{figure['value']:.1f}%", f"{limit - figure['value']:.1f} points"
            limit = f"at most {limit:g}%"
        else:
            value, margin = f"{figure['value']:.3f} mW", f"{limit - figure['value']:.3f} mW"
            limit = f"at most {limit:g} mW"
        rows.append([name, value, limit, margin, figure["result"].lower()])
    rows.append(["flops behind a clock gate", f"{gating['share']:.1f}%", f"at least {gating['limit']:g}%",
                 f"{gating['share'] - gating['limit']:.1f} points", gating["result"]])
    lines += table(["figure", "value", "limit", "margin", "result"], rows)
    lines += ["", f"{gating['gated']:,} of {gating['flops']:,} flops are behind a clock gate.", ""]

    # SRAMs
    spec_total = sum(SRAM_SPEC_MW[master] * count for master, count in counts.items())
    parts = ", ".join(f"{count} x {master} at {SRAM_SPEC_MW[master]:g} mW" for master, count in counts.items() if count)
    lines += ["SRAMs (estimate)", "----------------", ""]
    lines += paragraph("The SRAM figures are estimates and are left out of every ratio above. The first column "
                       "is what the SRAMs' Liberty views give in each window. Those views are characterized at TT "
                       f"only. The second column is the specification's figure for IR analysis ({parts}).")
    rows = [[window, f"{windows[window]['macros']:.2f}", f"{spec_total:g}"] for window in WINDOWS]
    lines += table(["window", "Liberty views", "specification for IR"], rows)
    lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"handoff_power: {args.out}, full {windows['full']['total']:.3f} mW, idle {windows['idle']['total']:.3f} mW, "
          f"quarter {windows['quarter']['total']:.3f} mW, SRAMs {windows['full']['macros']:.2f} mW "
          f"(specification {spec_total:g} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
