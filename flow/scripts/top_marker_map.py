"""Map of the detailed router's markers over the top.

Run as: python3 top_marker_map.py REPORT PNG ZONES DIE_WIDTH DIE_HEIGHT [BAND]

REPORT is a marker report of the router (-output_drc, or one iteration's
copy from -drc_report_iter_step). Every marker is counted in the 4 um tile
that holds its centre, at full colour from FULL markers a tile, so that maps
of different runs compare. ZONES names a file of "name x0 x1" lines, whose
edges are drawn in grey; the markers are printed by zone and layer group, and
by zone and horizontal band of BAND um (default 71.25, one partition's
height). A line that the script cannot read stops it.
"""
import re
import sys

from top_congestion_map import write_png

TILE = 4.0
FULL = 40

box_re = re.compile(r"bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)")
GROUPS = [("M1-V2", {"M1", "V1", "M2", "V2"}), ("M3-V4", {"M3", "V3", "M4", "V4"}),
          ("M5-M7", {"M5", "V5", "M6", "V6", "M7"})]


def read_report(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("comment:"):
                continue
            elif text.startswith("bbox ="):
                match = box_re.search(text)
                if not match or kind is None:
                    raise SystemExit(f"marker_map: unparsed line: {text}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
                kind = None
            else:
                raise SystemExit(f"marker_map: unparsed line: {text}")
    return markers


def group_of(layer):
    for name, layers in GROUPS:
        if layer in layers:
            return name
    return "other"


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit("usage: top_marker_map.py REPORT PNG ZONES DIE_WIDTH DIE_HEIGHT [BAND]")
    report, png, zone_path = sys.argv[1:4]
    die_width, die_height = float(sys.argv[4]), float(sys.argv[5])
    band = float(sys.argv[6]) if len(sys.argv) == 7 else 71.25
    markers = read_report(report)
    print(f"marker_map: {len(markers)} markers in {report}")
    with open(zone_path) as zone_file:
        zones = [line.split() for line in zone_file if line.strip()]
    if not zones or any(len(zone) != 3 for zone in zones):
        raise SystemExit(f"marker_map: unparsed zone file {zone_path}")
    zones = [(name, float(x0), float(x1)) for name, x0, x1 in zones]

    width = int(die_width / TILE) + 1
    height = int(die_height / TILE) + 1
    tiles = [[0] * width for _ in range(height)]
    for _, x, y, _ in markers:
        if not (0 <= x <= die_width and 0 <= y <= die_height):
            raise SystemExit(f"marker_map: marker at {x}, {y} lies outside the die")
        tiles[int(y / TILE)][int(x / TILE)] += 1
    peak = max(max(row) for row in tiles)
    edges = {int(edge / TILE) for _, x0, x1 in zones for edge in (x0, x1)}

    scale = 2
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            count = tiles[row][column]
            if count:
                level = min(255, 255 * count // FULL)
                pixel = [255, 255 - level, 255 - level]
            elif column in edges:
                pixel = [170, 170, 170]
            else:
                pixel = [255, 255, 255]
            line.extend(pixel * scale)
        for _ in range(scale):
            pixels.append(line)
    write_png(png, width * scale, height * scale, pixels)
    print(f"marker_map: wrote {png}, {width} x {height} tiles of {TILE} um, worst tile {peak}")

    def zone_of(x):
        for name, x0, x1 in zones:
            if x0 <= x < x1:
                return name
        return "outside"

    names = [name for name, _, _ in zones] + ["outside"]
    by_group = {name: {group: 0 for group, _ in GROUPS} | {"other": 0} for name in names}
    bands = int(die_height / band) + 1
    by_band = {name: [0] * bands for name in names}
    for _, x, y, layer in markers:
        zone = zone_of(x)
        by_group[zone][group_of(layer)] += 1
        by_band[zone][int(y / band)] += 1
    print("marker_map: zone          " + " ".join(f"{group:>8s}" for group, _ in GROUPS) + "    other    total")
    for name in names:
        counts = by_group[name]
        total = sum(counts.values())
        if total or name != "outside":
            print(f"marker_map: {name:13s} " + " ".join(f"{counts[group]:8d}" for group, _ in GROUPS)
                  + f" {counts['other']:8d} {total:8d}")
    print(f"marker_map: by band of {band} um from the south edge")
    for name in names:
        if sum(by_band[name]):
            print(f"marker_map: {name:13s} " + " ".join(f"{count:7d}" for count in by_band[name]))


if __name__ == "__main__":
    main()
