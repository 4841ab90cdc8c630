#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+)_(start|end)_ns ([0-9.]+)")
SPECIAL = re.compile(r"([^A-Za-z0-9_])")
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_windows(log_path, names):
    bounds = {}
    with open(log_path) as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                bounds.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    windows = []
    for name in names:
        edges = bounds.get(name, {})
        if "start" not in edges or "end" not in edges:
            sys.exit(f"vcd_windows: no {name}_start_ns and {name}_end_ns in {log_path}")
        if edges["end"] <= edges["start"]:
            sys.exit(f"vcd_windows: window {name} is empty")
        windows.append((name, edges["start"], edges["end"]))
    ordered = sorted(windows, key=lambda window: window[1])
    for first, second in zip(ordered, ordered[1:]):
        if second[1] < first[2]:
            sys.exit(f"vcd_windows: windows {first[0]} and {second[0]} overlap")
    return windows


def saif_name(name):
    return SPECIAL.sub(r"\\\1", name)


# One bit: its value, when it last changed, and its totals in each window.
class Signal:
    __slots__ = ("value", "since", "high", "unknown", "toggles")

    def __init__(self, count):
        self.value = "x"
        self.since = 0
        self.high = [0] * count
        self.unknown = [0] * count
        self.toggles = [0] * count


# Bits are kept per identifier code, since every alias of a net shares one.
def parse_header(vcd, scope):
    stack = []
    aliases = {}
    timescale = 1.0
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(vcd).strip()
            number, unit = re.match(r"(\d+)\s*(\w+)", text).groups()
            timescale = int(number) * TIME_UNITS[unit]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            path = stack[len(scope):]
            if stack[:len(scope)] != scope or words[1] in ("parameter", "real", "event"):
                continue
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                bits = [name]
            else:
                match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                high, low = (int(match.group(1)), int(match.group(2))) if match else (width - 1, 0)
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            aliases.setdefault(code, []).append((tuple(path), bits))
        elif words[0] == "$enddefinitions":
            break
    return aliases, timescale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("log", help="simulation log with the FIGURE lines of the windows")
    parser.add_argument("--scope", default="egilsay_fm_tb.dut")
    parser.add_argument("--windows", default="full,idle,quarter")
    parser.add_argument("--out", required=True, help="prefix of the SAIF files, one per window")
    args = parser.parse_args()

    windows = read_windows(args.log, args.windows.split(","))
    scope = args.scope.split(".")
    with open(args.vcd) as vcd:
        aliases, timescale = parse_header(vcd, scope)
        if not aliases:
            sys.exit(f"vcd_windows: no signals under {args.scope} in {args.vcd}")
        starts = [start * 1000 / timescale for _, start, _ in windows]
        ends = [end * 1000 / timescale for _, _, end in windows]
        count = len(windows)
        signals = {code: [Signal(count) for _ in aliases[code][0][1]] for code in aliases}

        # Every signal is settled at each window edge, so that between edges a
        # value only ever counts toward the one window that is open.
        edges = sorted(set(starts + ends))
        window = -1

        def settle_all(edge):
            for bits in signals.values():
                for signal in bits:
                    if window >= 0 and signal.value != "0":
                        totals = signal.high if signal.value == "1" else signal.unknown
                        totals[window] += edge - signal.since
                    signal.since = edge

        def change(signal, value, now):
            old = signal.value
            if value == old:
                return
            if window >= 0:
                if old == "1":
                    signal.high[window] += now - signal.since
                elif old == "x":
                    signal.unknown[window] += now - signal.since
                if old != "x" and value != "x":
                    signal.toggles[window] += 1
            signal.value = value
            signal.since = now

        # VALUE CHANGES
        now = 0
        last_time = max(ends)
        for line in vcd:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                while edges and edges[0] <= now:
                    settle_all(edges[0])
                    window = next((index for index in range(count) if starts[index] <= edges[0] < ends[index]), -1)
                    edges.pop(0)
                if now >= last_time:
                    break
            elif head in "01xXzZ":
                bits = signals.get(line[1:-1].strip())
                if bits is not None:
                    value = head.lower()
                    change(bits[0], "x" if value == "z" else value, now)
            elif head in "bB":
                value, code = line[1:].split()
                bits = signals.get(code)
                if bits is None:
                    continue
                value = value.lower().rjust(len(bits), value[0].lower() if value[0] in "xXzZ" else "0")
                for signal, bit in zip(bits, value[-len(bits):]):
                    change(signal, "x" if bit == "z" else bit, now)
        if now < last_time:
            sys.exit(f"vcd_windows: the dump ends at {now * timescale / 1000:.3f} ns, "
                     f"before the last window ends at {last_time * timescale / 1000:.3f} ns")

    # SAIF PER WINDOW
    # Pins are listed under their instances, since the reader looks each name
    # up as a pin of the instance that holds it.
    tree = {}
    for code, places in aliases.items():
        for path, bits in places:
            node = tree
            for name in path:
                node = node.setdefault(name, {})
            node.setdefault(None, []).extend(zip(bits, signals[code]))

    # Times are written in picoseconds, whatever the unit of the dump.
    for index, (name, start, end) in enumerate(windows):
        duration = round((ends[index] - starts[index]) * timescale)
        with open(f"{args.out}{name}.saif", "w") as saif:
            saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n'
                       f'(DESIGN )\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')

            def write(node, label, depth):
                saif.write(f"{' ' * depth}(INSTANCE {label}\n")
                if None in node:
                    saif.write(f"{' ' * depth} (NET\n")
                    for bit, signal in node[None]:
                        high = round(signal.high[index] * timescale)
                        unknown = round(signal.unknown[index] * timescale)
                        saif.write(f"{' ' * depth}  ({saif_name(bit)} (T0 {duration - high - unknown}) "
                                   f"(T1 {high}) (TX {unknown}) (TC {signal.toggles[index]}) (IG 0))\n")
                    saif.write(f"{' ' * depth} )\n")
                for child, subtree in node.items():
                    if child is not None:
                        write(subtree, saif_name(child), depth + 1)
                saif.write(f"{' ' * depth})\n")

            for depth, label in enumerate(scope[:-1]):
                saif.write(f"{' ' * depth}(INSTANCE {saif_name(label)}\n")
            write(tree, saif_name(scope[-1]), len(scope) - 1)
            saif.write(")" * len(scope) + "\n")
        print(f"{name}: {start:.3f} to {end:.3f} ns, {args.out}{name}.saif")


if __name__ == "__main__":
    main()
