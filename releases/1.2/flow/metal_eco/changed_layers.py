"""Lists the mask layers whose wiring differs between two DEFs of one design, from their NETS and SPECIALNETS
sections, with each via counted on its cut layer and both metal layers."""
import argparse
import collections
import re
import sys



def via_layers(lef_paths, def_path):
    """Layers of every via, from the LEFs and the DEF's own VIAS section."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == 'VIA':
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == 'LAYER':
                layers[name].append(words[1])
            elif name and words[:2] == ['END', name]:
                name = None
    section = False
    name = None
    for line in open(def_path):
        if line.startswith('VIAS '):
            section = True
        elif line.startswith('END VIAS'):
            break
        elif section:
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1)
                layers[name] = []
            for layer in re.findall(r'\+ (?:RECT|POLYGON) (\S+)', line):
                layers[name].append(layer)
            match = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', line)
            if match:
                layers[name].extend(match.groups())
    return layers


def wiring(path, vias):
    """Wiring statements of each net, by layer."""
    shapes = collections.defaultdict(collections.Counter)
    section = None
    net = None
    text = open(path).read()
    for kind in ('SPECIALNETS', 'NETS'):
        match = re.search(rf'^{kind} \d+ ;\n(.*?)^END {kind}', text, re.S | re.M)
        if not match:
            sys.exit(f'changed_layers: {path} has no {kind} section')
        for entry in re.split(r'^\s*- ', match.group(1), flags=re.M)[1:]:
            name = entry.split()[0]
            body = entry.split('+ ROUTED', 1)
            if len(body) < 2:
                continue
            for statement in re.split(r'\s(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER)\s', ' ' + body[1]):
                statement = ' '.join(statement.replace(';', ' ').split())
                statement = re.sub(r'\s*\+ (SHAPE|USE|WEIGHT|SOURCE|PROPERTY)\b.*$', '', statement)
                if not statement:
                    continue
                words = statement.split()
                layer = words[0]
                via = next((word for word in words[1:] if word in vias), None)
                for each in (vias[via] if via else [layer]):
                    shapes[(kind, name, each)][statement] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    vias = via_layers(args.lef, args.before)
    vias.update(via_layers([], args.after))
    before = wiring(args.before, vias)
    after = wiring(args.after, vias)
    changed = collections.defaultdict(set)
    for key in set(before) | set(after):
        if before.get(key, collections.Counter()) != after.get(key, collections.Counter()):
            kind, name, layer = key
            changed[layer].add(name)
    order = [layer for names in vias.values() for layer in names]
    with open(args.report, 'w') as report:
        for layer in sorted(changed, key=lambda layer: (order.index(layer) if layer in order else 99, layer)):
            report.write(f'{layer}\n')
            print(f'changed_layers: {layer} differs on {len(changed[layer])} nets')
    if not changed:
        print('changed_layers: no layer differs')


if __name__ == '__main__':
    main()
