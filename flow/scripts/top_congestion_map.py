"""Congestion map of the top from the global router's congestion report.

Run as: python3 top_congestion_map.py REPORT PNG ZONES DIE_WIDTH DIE_HEIGHT

Every gcell over capacity is summed into 2 um tiles of the die, horizontal
overflow in red and vertical in blue, at full colour from FULL units a
tile, so that maps of different runs compare. ZONES names a file of
"name x0 x1" lines, whose edges are drawn in grey and whose overflow is
printed by direction.
"""
import re
import struct
import sys
import zlib

TILE = 2.0
FULL = 20

box_re = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
comment_re = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)")


def read_report(path):
    cells = []
    kind = None
    overflow = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif "comment:" in line:
                match = comment_re.search(line)
                if not match:
                    raise SystemExit(f"congestion_map: unparsed line: {line.strip()}")
                overflow = int(match.group(3))
            elif "bbox =" in line:
                match = box_re.search(line)
                if not match or kind is None:
                    raise SystemExit(f"congestion_map: unparsed line: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                cells.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, overflow))
                kind = None
    if not cells:
        raise SystemExit(f"congestion_map: no gcells in {path}")
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: top_congestion_map.py REPORT PNG ZONES DIE_WIDTH DIE_HEIGHT")
    report, png, zone_path = sys.argv[1:4]
    die_width, die_height = float(sys.argv[4]), float(sys.argv[5])
    cells = read_report(report)
    print(f"congestion_map: {len(cells)} gcells over capacity in {report}")
    with open(zone_path) as zone_file:
        zones = [line.split() for line in zone_file if line.strip()]
    if not zones or any(len(zone) != 3 for zone in zones):
        raise SystemExit(f"congestion_map: unparsed zone file {zone_path}")

    # sum into tiles
    width = int(die_width / TILE) + 1
    height = int(die_height / TILE) + 1
    tiles = {"H": [[0] * width for _ in range(height)], "V": [[0] * width for _ in range(height)]}
    for kind, x, y, overflow in cells:
        if not (0 <= x <= die_width and 0 <= y <= die_height):
            raise SystemExit(f"congestion_map: gcell at {x}, {y} lies outside the die")
        tiles[kind][int(y / TILE)][int(x / TILE)] += overflow
    peak = max(max(max(row) for row in grid) for grid in tiles.values())
    edges = {int(float(edge) / TILE) for _, x0, x1 in zones for edge in (x0, x1)}

    # draw north up
    scale = 2
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            red = min(255, 255 * tiles["H"][row][column] // FULL)
            blue = min(255, 255 * tiles["V"][row][column] // FULL)
            if red or blue:
                pixel = [255 - blue, max(0, 255 - red - blue), 255 - red]
            elif column in edges:
                pixel = [170, 170, 170]
            else:
                pixel = [255, 255, 255]
            line.extend(pixel * scale)
        for _ in range(scale):
            pixels.append(line)
    write_png(png, width * scale, height * scale, pixels)
    print(f"congestion_map: wrote {png}, {width} x {height} tiles of {TILE} um, worst tile {peak}")

    # overflow by zone
    for name, x0, x1 in zones:
        x0, x1 = float(x0), float(x1)
        sums = {"H": [0, 0], "V": [0, 0]}
        for kind, x, y, overflow in cells:
            if x0 <= x < x1:
                sums[kind][0] += 1
                sums[kind][1] += overflow
        print(f"congestion_map: zone {name:12s} x {x0:7.2f} to {x1:7.2f}: horizontal {sums['H'][0]:6d} gcells"
              f" {sums['H'][1]:7d}, vertical {sums['V'][0]:6d} gcells {sums['V'][1]:7d}")


if __name__ == "__main__":
    main()
