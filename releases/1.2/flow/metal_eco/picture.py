"""Draws the cells of a window of a DEF in grey, the named cells in yellow and the wiring of the named nets in
the colour of each layer, as SVG; ImageMagick turns it into PNG."""
import argparse
import re
import subprocess
import tempfile

COLOURS = {'Metal1': '#3060ff', 'Metal2': '#e03030', 'Metal3': '#20b040', 'Metal4': '#ff9000'}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and words[:1] == ['SIZE']:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--scale', type=float, default=2.0, help='pixels a micron')
    parser.add_argument('--nets', required=True, help='file of net names')
    parser.add_argument('--cell', action='append', default=[], dest='cells')
    parser.add_argument('output')
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    scale = args.scale
    width, height = (x1 - x0) * scale, (y1 - y0) * scale
    sizes = macro_sizes(args.lef)
    text = open(args.layout).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    nets = set(open(args.nets).read().split())

    def px(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
              f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    components = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or 'fill' in master:
            continue
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        left, top = px(x, y + h)
        colour = '#f0c000' if name in args.cells else '#e4e4e4'
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="{colour}"/>')

    section = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M).group(1)
    for entry in re.split(r'^\s*- ', section, flags=re.M)[1:]:
        if entry.split()[0] not in nets or '+ ROUTED' not in entry:
            continue
        body = entry.split('+ ROUTED', 1)[1]
        for statement in re.split(r'\s(?:NEW)\s', ' ' + body):
            words = statement.replace(';', ' ').split()
            if not words:
                continue
            layer = words[0]
            points = []
            for match in re.finditer(r'\( (\S+) (\S+)(?: \S+)? \)', statement):
                x = match.group(1)
                y = match.group(2)
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == '*' else int(x) / units, last[1] if y == '*' else int(y) / units))
            if 'RECT' in statement or not points:
                continue
            if len(points) == 1:
                cx, cy = px(*points[0])
                shapes.append(f'<rect x="{cx - 1.5:.1f}" y="{cy - 1.5:.1f}" width="3" height="3" fill="black"/>')
                continue
            (ax, ay), (bx, by) = px(*points[0]), px(*points[1])
            left, top = min(ax, bx) - 1.5, min(ay, by) - 1.5
            colour = COLOURS.get(layer, 'black')
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{abs(bx - ax) + 3:.1f}" '
                          f'height="{abs(by - ay) + 3:.1f}" fill="{colour}"/>')
    shapes.append('</svg>')
    with tempfile.NamedTemporaryFile('w', suffix='.svg') as svg:
        svg.write('\n'.join(shapes))
        svg.flush()
        subprocess.run(['convert', svg.name, '-strip', '-colors', '64', args.output], check=True)


if __name__ == '__main__':
    main()
