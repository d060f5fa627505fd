"""Replaces the NETS entries of the named nets in a DEF by those of routed DEFs."""
import argparse
import sys


def net_entries(path):
    """Returns the lines before NETS, the entries by name in order, and the lines after END NETS."""
    head, entries, tail = [], {}, []
    order = []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head:
                head.append(line)
                if line.startswith('NETS '):
                    part = entries
                continue
            if part is entries:
                if line.startswith('END NETS'):
                    part = tail
                    tail.append(line)
                    continue
                if line.startswith('    - '):
                    current = line.split()[1]
                    order.append(current)
                    entries[current] = [line]
                elif current is None:
                    sys.exit(f'splice: {path}: line outside a net entry: {line.strip()}')
                else:
                    entries[current].append(line)
                continue
            tail.append(line)
    if part is not tail:
        sys.exit(f'splice: {path}: no complete NETS section')
    return head, order, entries, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', action='append', nargs=2, metavar=('DEF', 'NETS'), required=True,
                        help='a routed DEF and a file of the net names to take from it')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    head, order, entries, tail = net_entries(args.base)
    taken = {}
    for routed, names_file in args.routed:
        names = open(names_file).read().split()
        _, _, routed_entries, _ = net_entries(routed)
        for name in names:
            if name not in routed_entries:
                sys.exit(f'splice: {routed} has no net {name}')
            if name in taken:
                sys.exit(f'splice: net {name} is taken from both {taken[name]} and {routed}')
            if 'ROUTED' not in ''.join(routed_entries[name]):
                sys.exit(f'splice: net {name} has no wiring in {routed}')
            taken[name] = routed
            if name not in entries:
                order.append(name)
            entries[name] = routed_entries[name]

    with open(args.output, 'w') as out:
        for line in head:
            if line.startswith('NETS '):
                line = f'NETS {len(order)} ;\n'
            out.write(line)
        for name in order:
            out.writelines(entries[name])
        out.writelines(tail)
    print(f'splice: {len(taken)} nets taken into {args.output}')


if __name__ == '__main__':
    main()
