#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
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


def simple_table(text):
    # The first reStructuredText simple table in the text, as its header and
    # rows, each cell cut out by the columns of the rules.
    lines = text.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(rules) < 3:
        return None, []
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end if index + 1 < len(spans) else None].strip()
                for index, (start, end) in enumerate(spans)]

    header = cells(lines[rules[0] + 1])
    rows = [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    return header, rows


def report_sections(text):
    parts = re.split(r"^(\S[^\n]*)\n-+\n", text, flags=re.M)
    return dict(zip(parts[1::2], parts[2::2]))


def check_power(path, windows):
    # Every window needs a figure in every column of both tables, and every
    # limit a result.
    sections = report_sections(path.read_text())
    faults = []
    totals = {}
    for section in ("Standard cells", "SRAMs (estimate)"):
        header, rows = simple_table(sections.get(section, ""))
        if header is None:
            faults.append(f"no table under {section}")
            continue
        by_window = {row[0]: dict(zip(header, row)) for row in rows}
        for window in windows:
            row = by_window.get(window)
            empty = [] if row is None else [name for name in header[1:]
                                            if not re.fullmatch(r"-?[0-9.]+%?", row.get(name, ""))]
            if row is None or empty:
                faults.append(f"no figure for the {window} window under {section}"
                              + (f" ({', '.join(empty)})" if row is not None else ""))
            elif section == "Standard cells":
                totals[window] = row.get("total", "?")
    header, rows = simple_table(sections.get("Limits", ""))
    limits = {row[0]: dict(zip(header, row)) for row in rows}
    for figure in ("idle / full", "quarter / full", "constant match power", "flops behind a clock gate"):
        row = limits.get(figure, {})
        if row.get("result") not in ("pass", "fail") or not row.get("value") or not row.get("limit"):
            faults.append(f"no value, limit and result for {figure}")
    if not faults:
        print(f"  {path.name}: standard cells " + ", ".join(f"{window} {total} mW" for window, total in totals.items())
              + ", limits " + ", ".join(f"{figure} {row['value']} ({row['limit']}) {row['result']}"
                                        for figure, row in limits.items()))
    return faults


# A plain timer session of one corner: the corner's libraries, the netlist,
# the parasitics and the corner's SDC. Every object query that finds nothing
# is reported, quiet or not.
TIMER_SCRIPT = """\
proc step {name} {
  puts "STEP $name"
}
if {[catch {
  step libraries
  foreach lib {%(libraries)s} {
    read_liberty $lib
  }
  step netlist
  read_verilog {%(netlist)s}
  link_design %(top)s
  step parasitics
  read_spef {%(spef)s}
  step constraints
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command args [format {
      set found [uplevel 1 [linsert $args 0 ::unchecked_%%1$s]]
      if {![llength $found]} {
        puts "EMPTY %%1$s $args"
      }
      return $found
    } $command]
  }
  read_sdc {%(sdc)s}
  step check_setup
  check_setup -verbose
  step slack
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
} message]} {
  puts "ERROR $message"
  exit 1
}
puts "STEP done"
"""


def start_timer(folder, top, corner, libraries, sta):
    work = folder / "work"
    work.mkdir(exist_ok=True)
    names = [line.strip() for line in libraries.read_text().splitlines() if line.strip()]
    script = work / f"timing_{corner}.tcl"
    script.write_text(TIMER_SCRIPT % dict(
        libraries=" ".join(names), netlist=(folder / f"{top}.v").resolve(), top=top,
        spef=(folder / f"{top}.spef").resolve(), sdc=(folder / f"{top}_{corner}.sdc").resolve()))
    log = work / f"timing_{corner}.log"
    process = subprocess.Popen([sta, "-no_init", "-no_splash", "-exit", str(script)],
                               stdout=log.open("w"), stderr=subprocess.STDOUT)
    return process, log, len(names)


def tied_spare_clocks(netlist):
    # Release 1.4: the clock pin of a spare flop is tied low by a tie cell of
    # its module, so the timer lists it as unclocked. Only such pins are set
    # apart, and only where the netlist shows the tie.
    text = netlist.read_text()
    ties = {}
    clocks = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(spare_\d+_\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^\s()]+)\s*\)", pins))
        module = re.match(r"spare_(\d+)_", name).group(1)
        if cell.startswith("TIELO") and "L" in connections:
            ties[connections["L"]] = module
        elif re.match(r"spare_\d+_flop_\d+$", name) and "CLK" in connections:
            clocks[f"{name}/CLK"] = (connections["CLK"], module)
    return {pin for pin, (net, module) in clocks.items() if ties.get(net) == module}


def timer_faults(log, status, tied_clocks=frozenset()):
    # Library warnings are counted only. Any warning after them, every
    # report of check_setup included, is a fault, but for the tied clock
    # pins of spare flops in the list of unclocked register pins.
    faults = []
    step = None
    library_warnings = 0
    slack = {}
    lines = log.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("STEP "):
            step = line.split()[1]
        elif line.startswith("EMPTY "):
            faults.append(f"{line[6:]} matches nothing")
        elif line.startswith(("ERROR ", "Error")):
            faults.append(line.removeprefix("ERROR ").strip())
        elif line.startswith("Warning"):
            if step == "libraries":
                library_warnings += 1
                continue
            listed = []
            for item in lines[index + 1:]:
                if not item.startswith("  "):
                    break
                listed.append(item.strip())
            if "unclocked register" in line:
                listed = [pin for pin in listed if pin not in tied_clocks]
                if not listed:
                    continue
            shown = ", ".join(listed[:3]) + (", ..." if len(listed) > 3 else "")
            faults.append(line.strip() + (f" ({shown})" if listed else ""))
        else:
            match = re.match(r"^worst slack (max|min) (-?[0-9.]+)", line)
            if match:
                slack[match.group(1)] = float(match.group(2))
    if step != "done":
        faults.append(f"stopped at the step {step or 'before the libraries'} (exit {status})")
    elif status != 0:
        faults.append(f"exit {status}")
    elif "max" not in slack or "min" not in slack:
        faults.append("no worst slack reported")
    else:
        # The views must meet timing as they stand: a path that misses
        # under the hand-off constraints is a fault of the views.
        for side, name in (("max", "setup"), ("min", "hold")):
            if slack[side] < 0:
                faults.append(f"worst {name} slack {slack[side]:.2f} ps is negative")
    return faults, library_warnings, slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("top")
    parser.add_argument("--size", nargs=2, type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--windows", nargs="+", default=["full", "idle", "quarter"])
    parser.add_argument("--libraries", type=Path, required=True,
                        help="folder with libs_CORNER.txt, the Liberty files of each corner, one a line")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    folder, top = args.folder, args.top
    names = [f"{top}.{suffix}" for suffix in ("gds", "lef", "v", "spef")] + [f"{top}_power.rst"]
    names += [f"{top}_{corner}.{suffix}" for corner in args.corners for suffix in ("lib", "sdc")]
    failed = False

    # FILES
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"  {name}: missing or empty")
            failed = True
    sta = shutil.which(args.sta)
    if sta is None:
        print(f"  no timer: {args.sta} is not on the PATH")
        failed = True
    for corner in args.corners:
        if not (args.libraries / f"libs_{corner}.txt").is_file():
            print(f"  libs_{corner}.txt: missing from {args.libraries}")
            failed = True
    if failed:
        print("handoff FAIL")
        return 1

    # The timer sessions run beside the other checks.
    timers = {corner: start_timer(folder, top, corner, args.libraries / f"libs_{corner}.txt", sta)
              for corner in args.corners}

    ports = netlist_ports(folder / f"{top}.v", top)
    if not ports:
        print(f"  {top}.v: no ports of module {top}")
        failed = True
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

    # POWER REPORT
    for fault in check_power(folder / f"{top}_power.rst", args.windows):
        print(f"  {top}_power.rst: {fault}")
        failed = True

    # CONSTRAINTS IN A PLAIN TIMER SESSION
    tied_clocks = tied_spare_clocks(folder / f"{top}.v")
    if tied_clocks:
        print(f"  {top}.v: {len(tied_clocks)} spare flops with their clock pins tied low, set apart from the unclocked registers")
    for corner, (process, log, libraries) in timers.items():
        status = process.wait()
        faults, library_warnings, slack = timer_faults(log, status, tied_clocks)
        for fault in faults:
            print(f"  {top}_{corner}.sdc: {fault}")
            failed = True
        if not faults:
            print(f"  {top}_{corner}.sdc: read clean with {libraries} libraries ({library_warnings} library warnings), "
                  f"check_setup clean, worst setup {slack['max']:.2f} ps, worst hold {slack['min']:.2f} ps")

    print("handoff FAIL" if failed else f"handoff PASS: {len(names)} views, {len(ports)} port bits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
