"""Points the equivalence search at the spare flops that hold the new registers.

Copies the synthesis stages of the patched RTL and rewrites the lines of their register ladder for the new
registers, so that each names the spare flop that the metal-only change used for it. The search believes no hint,
so a wrong line can cost time but cannot make a proof pass.
"""
import argparse
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f'metal_hints FAIL: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stages', help='stages folder of the synthesis of the patched RTL')
    parser.add_argument('registers', help='cells of the change and the registers they hold')
    parser.add_argument('used', help='used spares written by the layout step')
    parser.add_argument('output', help='stages folder to write')
    args = parser.parse_args()

    held = {}
    for line in Path(args.registers).read_text().splitlines():
        fields = line.split('#')[0].split()
        if fields:
            if len(fields) != 2:
                fail(f'cannot read "{line}" in {args.registers}')
            held[fields[0]] = fields[1]
    spares = {}
    for line in Path(args.used).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith('#'):
            spares[fields[0]] = fields[1]
    for cell in held:
        if cell not in spares:
            fail(f'the cell {cell} of the change is not in {args.used}')

    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.stages, output)
    ladder = output / 'ladder.txt'
    lines = ladder.read_text().splitlines()
    found = set()
    for index, line in enumerate(lines):
        fields = line.split('\t')
        for cell, register in held.items():
            if fields[0] == register and len(fields) >= 5 and fields[1] == 'kept':
                fields[2] = spares[cell]
                lines[index] = '\t'.join(fields)
                found.add(register)
    missing = set(held.values()) - found
    if missing:
        fail(f'no kept register {", ".join(sorted(missing))} in {ladder}')
    ladder.write_text('\n'.join(lines) + '\n')
    for cell, register in sorted(held.items()):
        print(f'hint {register} held by {spares[cell]} ({cell})')


if __name__ == '__main__':
    main()
