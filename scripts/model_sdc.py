#!/usr/bin/env python3
"""Constraints for the timing models of the hand-off, from the flow's final SDC.

Two kinds of command are left out, each whole, over its continuation lines:
- set_driving_cell, since the model writer would count the driver of the
  clock port into every arc;
- the speed grade flow's set_false_path -setup from scan_en into the
  scan-enable pins, so that the models keep the scan_en arcs, as those of
  release 1.0 do.
Every other command is copied unchanged.
"""
import argparse
import re
import sys
from pathlib import Path

SCAN_ENABLE_EXCEPTION = re.compile(r"^set_false_path -setup\s+-from \[get_ports \{scan_en\}\](\s|$)")


def commands(text):
    # A command runs over the lines that end in a backslash and the line
    # after them.
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_sdc", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.final_sdc.is_file():
        print(f"model_sdc FAIL: no file {args.final_sdc}")
        return 1
    kept = []
    dropped = {"set_driving_cell": 0, "scan_en setup exception": 0}
    for command in commands(args.final_sdc.read_text()):
        joined = " ".join(part.strip() for part in command.split("\\\n"))
        if joined.startswith("set_driving_cell"):
            dropped["set_driving_cell"] += 1
        elif SCAN_ENABLE_EXCEPTION.match(joined):
            dropped["scan_en setup exception"] += 1
        else:
            kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        print(f"model_sdc FAIL: no create_clock in {args.final_sdc}")
        return 1
    args.output.write_text("".join(kept))
    print(f"model_sdc: {len(kept)} commands kept, left out "
          + ", ".join(f"{count} {name}" for name, count in dropped.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
