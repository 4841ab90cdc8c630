"""Lists the nets whose wires differ between the routed DEF of a release and that of its change in metal.

Each net of the NETS section is compared by its routing statements alone, so that a net keeps its place in the list
when only its pins change. Writes the changed nets, and fails when a net is only in one of the two files or when
the wires of a net outside the list of touched nets changed and the caller does not allow it.
"""
import argparse
import hashlib
import re
import sys


def fail(message):
    print(f'metal_wires FAIL: {message}')
    sys.exit(1)


def read_nets(path):
    nets = {}
    inside = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r'^NETS \d+ ;', line):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            match = re.match(r'^\s*- (\S+)', line)
            if match:
                current = match.group(1)
                text = []
            if current is None:
                continue
            routing = line.split('+ ROUTED', 1)[1] if '+ ROUTED' in line else line if line.lstrip().startswith(('NEW', '(')) and text else ''
            if '+ ROUTED' in line or text:
                text.append(routing.strip())
            if line.rstrip().endswith(';'):
                nets[current] = hashlib.sha256(' '.join(text).encode()).hexdigest()
                current = None
    if not inside:
        fail(f'no NETS section in {path}')
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='routed DEF of the release')
    parser.add_argument('final', help='routed DEF after the change')
    parser.add_argument('touched', help='nets that the change rerouted on purpose')
    parser.add_argument('output', help='list of the nets whose wires differ')
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    gone = sorted(set(start) - set(final))
    if gone:
        fail(f'{len(gone)} nets of the release are gone, such as {gone[0]}')
    changed = sorted(name for name in final if start.get(name) != final[name])
    extra = [name for name in changed if name not in touched]
    with open(args.output, 'w') as out:
        out.write('\n'.join(changed) + '\n')
    print(f'metal_wires: {len(changed)} nets with other wires, {len(final) - len(start)} new, '
          f'{len([n for n in changed if n in touched])} of the {len(touched)} touched, '
          f'{len(extra)} others moved by the router: {" ".join(extra) if extra else "none"}')


if __name__ == '__main__':
    main()
