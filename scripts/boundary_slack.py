#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SESSION = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "boundary_slack.tcl"
PATH_LINE = re.compile(r"^PATH (min|max) (\w+) (\w+) (-?[0-9.]+) (\d+) (\S+) (\S+)$")
WORST_LINE = re.compile(r"^WORST (min|max) (-?[0-9.]+)$")

KIND_NAMES = {"input": "input", "output": "output", "register": "register", "sram": "SRAM",
              "clock_gate": "clock gate", "other": "other cell"}
KIND_ORDER = list(KIND_NAMES)
GROUP_ORDER = ["input", "output", "internal", "feedthrough"]

# Rows that the table always shows, with or without a path.
NAMED_ROWS = [("input", "register"), ("input", "sram"), ("register", "output"),
              ("register", "register"), ("register", "sram")]


def group_of(start, end):
    if start == "input":
        return "feedthrough" if end == "output" else "input"
    return "output" if end == "output" else "internal"


def start_session(args, corner, work):
    environment = dict(os.environ,
                       BOUNDARY_LIBRARIES=str(args.libraries / f"libs_{corner}.txt"),
                       BOUNDARY_NETLIST=str(args.folder / f"{args.top}.v"),
                       BOUNDARY_TOP=args.top,
                       BOUNDARY_SPEF=str(args.folder / f"{args.top}.spef"),
                       BOUNDARY_SDC=str(args.folder / f"{args.top}_{corner}.sdc"))
    log = work / f"boundary_{corner}.log"
    process = subprocess.Popen([args.sta, "-no_init", "-no_splash", "-exit", str(args.script)],
                               env=environment, stdout=log.open("w"), stderr=subprocess.STDOUT)
    return process, log, time.monotonic()


def read_session(log, status):
    # Library warnings are expected. Any other warning or error, a missing
    # step or a worst slack that no group explains is a fault.
    faults = []
    paths = {}
    worst = {}
    step = None
    for line in log.read_text().splitlines():
        if line.startswith("STEP "):
            step = line.split()[1]
        elif line.startswith(("ERROR", "Error")):
            faults.append(line.removeprefix("ERROR ").strip())
        elif line.startswith("Warning") and step != "libraries":
            faults.append(line.strip())
        elif line.startswith("PATH "):
            match = PATH_LINE.match(line)
            if not match:
                faults.append(f"cannot parse: {line.strip()}")
                continue
            side, start, end, slack, count, start_name, end_name = match.groups()
            paths[side, start, end] = dict(slack=float(slack), count=int(count), start=start_name, end=end_name)
        elif line.startswith("WORST "):
            match = WORST_LINE.match(line)
            if not match:
                faults.append(f"cannot parse: {line.strip()}")
                continue
            worst[match.group(1)] = float(match.group(2))
    if step != "done":
        return faults + [f"stopped at the step {step or 'before the libraries'} (exit {status})"], paths
    if status != 0:
        return faults + [f"exit {status}"], paths
    for side in ("min", "max"):
        found = [path["slack"] for key, path in paths.items() if key[0] == side]
        if side not in worst or not found:
            faults.append(f"no {side} paths or no worst {side} slack")
        elif abs(min(found) - worst[side]) > 0.002:
            faults.append(f"worst {side} slack {worst[side]:.3f} ps is in no group (lowest group {min(found):.3f} ps)")
    return faults, paths


def simple_table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def side_table(results, corners, side, key_corner):
    keys = set(NAMED_ROWS)
    for paths in results.values():
        keys |= {(start, end) for path_side, start, end in paths if path_side == side}
    keys = sorted(keys, key=lambda key: (GROUP_ORDER.index(group_of(*key)),
                                         KIND_ORDER.index(key[0]), KIND_ORDER.index(key[1])))
    rows = []
    for start, end in keys:
        row = [group_of(start, end), f"{KIND_NAMES[start]} to {KIND_NAMES[end]}"]
        worst = results[key_corner].get((side, start, end))
        row.append(str(worst["count"]) if worst else "0")
        for corner in corners:
            path = results[corner].get((side, start, end))
            row.append(f"{path['slack']:+.1f}" if path else "none")
        row.append(f"``{worst['start']}`` to ``{worst['end']}``" if worst else "")
        rows.append(row)
    header = ["group", "paths", f"endpoints at {key_corner.upper()}"] + [corner.upper() for corner in corners] \
        + [f"worst path at {key_corner.upper()}"]
    return simple_table(header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="hand-off folder with TOP.v, TOP.spef and TOP_CORNER.sdc")
    parser.add_argument("top")
    parser.add_argument("--libraries", type=Path, required=True,
                        help="folder with libs_CORNER.txt, the Liberty files of each corner, one a line")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--hold-corner", default="ff")
    parser.add_argument("--setup-corner", default="ss")
    parser.add_argument("--work", type=Path, required=True, help="folder for the session logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", type=Path, default=SESSION)
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    # INPUTS
    missing = [path for path in [args.script, args.folder / f"{args.top}.v", args.folder / f"{args.top}.spef"]
               + [args.folder / f"{args.top}_{corner}.sdc" for corner in args.corners]
               + [args.libraries / f"libs_{corner}.txt" for corner in args.corners] if not path.is_file()]
    missing += [args.sta] if shutil.which(args.sta) is None else []
    for corner in (args.hold_corner, args.setup_corner):
        if corner not in args.corners:
            missing.append(f"corner {corner} among --corners")
    if missing:
        print(f"boundary_slack FAIL: missing {', '.join(map(str, missing))}")
        return 1

    # SESSIONS
    args.work.mkdir(parents=True, exist_ok=True)
    sessions = {corner: start_session(args, corner, args.work) for corner in args.corners}
    results = {}
    seconds = {}
    failed = False
    for corner, (process, log, started) in sessions.items():
        status = process.wait()
        seconds[corner] = time.monotonic() - started
        faults, results[corner] = read_session(log, status)
        for fault in faults:
            print(f"  {corner}: {fault}")
            failed = True
        if faults:
            continue
        for side in ("min", "max"):
            for group in ("input", "output", "internal"):
                if not any(group_of(start, end) == group for path_side, start, end in results[corner]
                           if path_side == side):
                    print(f"  {corner}: no {side} path in the {group} group")
                    failed = True
    if failed:
        print("boundary_slack FAIL")
        return 1

    # TABLES
    text = "\n\n".join([
        "Hold slack (ps)\n---------------\n\n" + side_table(results, args.corners, "min", args.hold_corner),
        "Setup slack (ps)\n----------------\n\n" + side_table(results, args.corners, "max", args.setup_corner),
    ]) + "\n"
    times = ", ".join(f"{corner} {seconds[corner]:.0f} s" for corner in args.corners)
    if args.output:
        args.output.write_text(text)
        print(f"boundary_slack PASS: {args.output} ({times})")
    else:
        sys.stdout.write(text)
        print(f"boundary_slack PASS ({times})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
