#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def netlist_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*(endmodule|wire|assign|\w+\s+\S+\s*\()", line) and not DECLARATION.match(line):
                if ports:
                    break
                continue
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    return ports


def check_lef(path, top, width, height, ports):
    text = path.read_text()
    faults = []
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        return [f"no MACRO {top}"]
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        faults.append("no SIZE")
    elif abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        faults.append(f"SIZE {size.group(1)} BY {size.group(2)}, expected {width} BY {height}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        faults.append(f"{len(missing)} ports without a PIN, first {missing[0]}")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            faults.append(f"no PIN {supply}")
    print(f"  {path.name}: SIZE {size.group(1) if size else '?'} BY {size.group(2) if size else '?'}, "
          f"{len(pins)} pins, {len(set(ports) & pins)} of {len(ports)} ports")
    return faults


def liberty_pins(text):
    # Bit pins, and buses expanded by the bus_type's range.
    types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        kind, name = match.groups()
        body = text[match.end():match.end() + 400]
        clock = re.match(r"[^{}]*?\bclock\s*:\s*true", body, re.S) is not None
        if kind == "pin":
            pins[name.replace("\\", "")] = pins.get(name, False) or clock
            continue
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
        if bus_type and bus_type.group(1) in types:
            first, last = types[bus_type.group(1)]
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                pins.setdefault(f"{name}[{bit}]", clock)
    return pins


def check_liberty(path, top, ports, clocks):
    text = path.read_text()
    faults = []
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(top)}\"?\s*\)\s*\{{", text)
    if not cell:
        return [f"no cell {top}"]
    pins = liberty_pins(text[cell.end():])
    missing = sorted(set(ports) - set(pins))
    if missing:
        faults.append(f"{len(missing)} ports without a pin, first {missing[0]}")
    for clock in clocks:
        if not pins.get(clock):
            faults.append(f"pin {clock} not marked as a clock")
    arcs = len(re.findall(r"\btiming\s*\(", text))
    if arcs == 0:
        faults.append("no timing arcs")
    marked = [name for name in clocks if pins.get(name)]
    print(f"  {path.name}: cell {top}, {len(set(ports) & set(pins))} of {len(ports)} ports, "
          f"clocks {' '.join(marked) or 'none'}, {arcs} timing groups")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("top")
    parser.add_argument("--size", nargs=2, type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    folder, top = args.folder, args.top
    names = [f"{top}.{suffix}" for suffix in ("gds", "lef", "v", "spef", "sdc")]
    names += [f"{top}_{corner}.lib" for corner in args.corners]
    failed = False

    # FILES
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"  {name}: missing or empty")
            failed = True
    if failed:
        print("handoff FAIL")
        return 1

    ports = netlist_ports(folder / f"{top}.v", top)
    if not ports:
        print(f"  {top}.v: no ports of module {top}")
        print("handoff FAIL")
        return 1
    for clock in args.clocks:
        if clock not in ports:
            print(f"  {top}.v: no port {clock}")
            failed = True

    # ABSTRACT
    for fault in check_lef(folder / f"{top}.lef", top, *args.size, ports):
        print(f"  {top}.lef: {fault}")
        failed = True

    # TIMING MODELS
    for corner in args.corners:
        for fault in check_liberty(folder / f"{top}_{corner}.lib", top, ports, args.clocks):
            print(f"  {top}_{corner}.lib: {fault}")
            failed = True

    print("handoff FAIL" if failed else f"handoff PASS: {len(names)} views, {len(ports)} port bits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
