"""Violations of a detailed-route report (detailed_route -output_drc) by type and layer, with the
densest bins and a map.

Usage: route_violations.py REPORT [--step UM] [--png FILE] [--die WIDTH HEIGHT]
"""
import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from route_demand import write_png  # noqa: E402

BOX = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
MAP_LAYERS = ["all", "M2", "M3", "M4"]


def read_report(path):
    violations = []
    kind = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:") or line.startswith("congestion information:"):
                pass
            elif (match := BOX.match(line)) and kind is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--step", type=float, default=5.4, help="map bin in um")
    parser.add_argument("--die", type=float, nargs=2, default=(344.358, 247.32), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--png")
    args = parser.parse_args()

    try:
        violations = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"route_violations: {error}")
        return 1
    print(f"{len(violations)} violations in {args.report}")
    layers = sorted({layer for _, layer, _, _ in violations}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    counts = Counter((kind, layer) for kind, layer, _, _ in violations)
    kinds = sorted({kind for kind, _, _, _ in violations})
    print(f"{'type':26s}" + "".join(f"{layer:>7s}" for layer in layers))
    for kind in kinds:
        print(f"{kind:26s}" + "".join(f"{counts[(kind, layer)]:7d}" for layer in layers))

    columns = int(args.die[0] / args.step) + 1
    rows = int(args.die[1] / args.step) + 1
    grids = {name: [[0] * columns for _ in range(rows)] for name in MAP_LAYERS}
    for _, layer, x, y in violations:
        column = min(columns - 1, max(0, int(x / args.step)))
        row = min(rows - 1, max(0, int(y / args.step)))
        grids["all"][row][column] += 1
        if layer in grids:
            grids[layer][row][column] += 1
    bins = sorted(((grids["all"][row][column], column, row) for row in range(rows) for column in range(columns)), reverse=True)
    share = sum(count for count, _, _ in bins[: len(bins) // 10]) / max(1, len(violations))
    print(f"the densest tenth of the {args.step} um bins holds {100 * share:.1f}% of the violations; the densest ten:")
    for count, column, row in bins[:10]:
        print(f"  {count:5d} at x {column * args.step:6.1f} to {(column + 1) * args.step:6.1f} um, y {row * args.step:6.1f} to {(row + 1) * args.step:6.1f} um")

    # panels: all layers, M2, M3, M4, north up; white is none, red is the top 1% bin or more
    if args.png:
        top = max(1, bins[max(0, len(bins) // 100 - 1)][0])
        scale = 3
        border = 4
        panels = []
        for name in MAP_LAYERS:
            panel = []
            for row in reversed(grids[name]):
                line = [(255, 255, 255)] * border
                for count in row:
                    level = min(1.0, count / top)
                    pixel = (255, int(255 * (1 - level)), int(255 * (1 - level))) if count else (240, 240, 255)
                    line.extend([pixel] * scale)
                line.extend([(255, 255, 255)] * border)
                panel.extend([line] * scale)
            blank = [(255, 255, 255)] * len(panel[0])
            panels.append([blank] * border + panel + [blank] * border)
        pixels = []
        for first in (0, 2):
            for index in range(len(panels[first])):
                pixels.append(panels[first][index] + panels[first + 1][index])
        write_png(args.png, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
