#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?(?:{NUMBER}\s+){{3}}[v^] (\S+) \(\S+\)$")
TEXT_ROW = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:[v^] )?(clock \S+ \((?:rise|fall) edge\)"
                      r"|clock source latency|clock network delay \((?:ideal|propagated)\)|clock uncertainty"
                      r"|clock reconvergence pessimism|library (?:setup|hold) time|clock gating (?:setup|hold) time"
                      r"|input external delay|output external delay|max_delay|min_delay"
                      r"|data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
DESCRIPTION = re.compile(r"^\s+\((.+)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")

CHECKS = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


def read_report(path, path_type, scale):
    # Every line must be one that a full_clock_expanded report of OpenSTA
    # writes, and every slack must equal its required less its arrival time.
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        match = POINT.match(line)
        if match:
            kind, name, _ = match.groups()
            if kind == "Startpoint":
                if current is not None:
                    raise ReportError(f"{where}: new path before the slack of the last one")
                current = dict(start=name, line=number, pins=[], times={}, required=[], arrival=[])
            elif current is None or "end" in current:
                raise ReportError(f"{where}: endpoint out of place")
            else:
                current["end"] = name
            continue
        if not line.strip():
            continue
        if current is None:
            raise ReportError(f"{where}: cannot parse outside a path: {line.strip()}")
        if DESCRIPTION.match(line) or COLUMNS.match(line) or RULE.match(line):
            continue
        if line.startswith("Path Group: "):
            current["group"] = line.removeprefix("Path Group: ").strip()
            continue
        if line.startswith("Path Type: "):
            found = line.removeprefix("Path Type: ").strip()
            if found != path_type:
                raise ReportError(f"{where}: path type {found}, expected {path_type}")
            continue
        match = PIN_ROW.match(line)
        if match:
            current["pins"].append(match.group(1))
            continue
        match = TEXT_ROW.match(line)
        if match:
            _, value, text = match.groups()
            if text == "data arrival time":
                current["arrival"].append(float(value))
                current.setdefault("end_pin", current["pins"][-1] if current["pins"] else None)
            elif text == "data required time":
                current["required"].append(float(value))
            continue
        match = SLACK_ROW.match(line)
        if match:
            paths.append(finish(current, float(match.group(1)), path_type, where, scale))
            current = None
            continue
        raise ReportError(f"{where}: cannot parse: {line.strip()}")
    if current is not None:
        raise ReportError(f"{path}: the path at line {current['line']} has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def finish(current, slack, path_type, where, scale):
    missing = [key for key in ("end", "group", "end_pin") if not current.get(key)]
    if missing or not current["arrival"] or not current["required"]:
        raise ReportError(f"{where}: path without {', '.join(missing) or 'arrival or required time'}")
    # The summary repeats both times, with the arrival negated.
    arrival, required = abs(current["arrival"][-1]), current["required"][-1]
    expected = required - arrival if path_type == "max" else arrival - required
    if abs(expected - slack) > 2e-4 * max(1.0, abs(slack)):
        raise ReportError(f"{where}: slack {slack} does not match required {required} and arrival {arrival}")
    return dict(start=current["start"], end=current["end_pin"], group=current["group"], slack=slack * scale)


def worst_paths(folder, mode, corners, check, count, scale):
    # One path an endpoint, at the corner where it is worst. The reports list
    # the worst endpoints of each path group, so the worst few of the mode
    # are among them whenever a group lists at least that many.
    by_end = {}
    for corner in corners:
        for path in read_report(folder / "timing" / mode / corner / f"{check}.rpt", CHECKS[check], scale):
            path["corner"] = corner
            known = by_end.get(path["end"])
            if known is None or path["slack"] < known["slack"]:
                by_end[path["end"]] = path
    return sorted(by_end.values(), key=lambda path: path["slack"])[:count]


def simple_table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run folder, with timing/MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    scale = 1000.0 if args.unit == "ns" else 1.0
    sections = []
    try:
        for check in CHECKS:
            rows = []
            for mode in args.modes:
                for path in worst_paths(args.run, mode, args.corners, check, args.count, scale):
                    rows.append([mode, f"{path['slack']:+.1f}", path["corner"], path["group"],
                                 f"``{path['start']}``", f"``{path['end']}``"])
            title = f"Worst {check} paths"
            sections.append(f"{title}\n{'-' * len(title)}\n\n"
                            + simple_table(["mode", "slack (ps)", "corner", "group", "start point", "end point"], rows))
    except ReportError as error:
        print(f"release_paths FAIL: {error}")
        return 1

    text = "\n\n".join(sections) + "\n"
    if args.output:
        args.output.write_text(text)
        print(f"release_paths PASS: {args.output}, {args.count} paths a check and mode from {args.run}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
