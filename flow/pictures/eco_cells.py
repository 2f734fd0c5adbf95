# ECO cell picture

"""Draw a window of a routed DEF with its cells, the cells that an ECO added in red.

Frozen cells are grey, hardened blocks are outlined, and fill is left out. The picture is a
plain PNG written with zlib, so that it needs no plotting package.
"""

import argparse
import re
import struct
import zlib


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def components(path):
    units = 1000.0
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--added", required=True, help="file with the added cells' names")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--resolution", type=float, default=0.25, help="microns per pixel")
    parser.add_argument("--mark", type=float, default=0.3, help="microns drawn around each added cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    added = set(open(arguments.added).read().split())
    x1, y1, x2, y2 = arguments.area
    width = int((x2 - x1) / arguments.resolution)
    height = int((y2 - y1) / arguments.resolution)
    rows = [[255] * (3 * width) for _ in range(height)]

    # Paint one rectangle in microns
    def paint(left, bottom, right, top, colour, outline=False):
        columns = range(max(0, int((left - x1) / arguments.resolution)), min(width, int((right - x1) / arguments.resolution) + 1))
        lines = range(max(0, int((y2 - top) / arguments.resolution)), min(height, int((y2 - bottom) / arguments.resolution) + 1))
        for row in lines:
            for column in columns:
                if outline and row not in (lines.start, lines.stop - 1) and column not in (columns.start, columns.stop - 1):
                    continue
                rows[row][3 * column:3 * column + 3] = colour

    # Draw the frozen cells, then the added ones on top
    count = 0
    for layer in ("frozen", "added"):
        for name, master, x, y, orient in components(arguments.design):
            if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            is_added = name in added
            if layer == "frozen" and not is_added:
                if cell_width > 50:
                    paint(x, y, x + cell_width, y + cell_height, (40, 40, 160), outline=True)
                else:
                    paint(x, y, x + cell_width, y + cell_height, (170, 170, 170))
            elif layer == "added" and is_added:
                mark = arguments.mark
                paint(x - mark, y - mark, x + cell_width + mark, y + cell_height + mark, (220, 0, 0))
                count += 1
    write_png(arguments.out, width, height, rows)
    print(f"picture: {count} added cells drawn in {arguments.out}")


if __name__ == "__main__":
    main()
