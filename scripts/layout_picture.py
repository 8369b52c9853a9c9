# -----------------------------------------------------------------------------
# layout_picture.py : placement picture of a DEF, cells coloured by unit
# -----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

# Unit colours, first match wins
UNITS = [
    (r"^u_decoder",             (230, 159,   0)),
    (r"^u_fifo",                ( 86, 180, 233)),
    (r"^u_write\.g_lane",       (  0, 158, 115)),
    (r"^u_write\.u_crossbar",   (240, 228,  66)),
    (r"^u_write\.u_allocator",  (204, 121, 167)),
    (r"^u_bank",                (255, 255, 255)),
    (r"^u_readout",             (213,  94,   0)),
    (r"^(u_config|u_fast_cmd|u_reset)", (170, 170, 255)),
    (r"^clk",                   (255,  60,  60)),
]
OTHER    = (110, 110, 110)
MACRO    = ( 40,  60, 150)
OUTLINE  = (200, 200, 200)
PIN      = (255, 255,   0)
MARK     = (255,   0, 255)
SKIPPED  = re.compile(r"fill|tap|decap", re.IGNORECASE)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [number / units for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry, pending = pending, ""
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if not place:
                    continue
                x, y = int(place.group(2)) / units, int(place.group(3)) / units
                fields = entry.split()
                if section == "COMPONENTS":
                    components.append((fields[1], fields[2], x, y, place.group(4)))
                else:
                    pins.append((x, y))
    if die is None:
        sys.exit("layout_picture: no DIEAREA in " + path)
    return die, components, pins


def colour(name):
    for pattern, rgb in UNITS:
        if re.match(pattern, name):
            return rgb
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-against", help="DEF of the start layout: cells not in it are marked")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    image = [bytearray(3 * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        column0 = max(0, int((x0 - die[0]) / args.scale))
        column1 = min(width - 1, int((x1 - die[0]) / args.scale))
        row0 = max(0, int((y0 - die[1]) / args.scale))
        row1 = min(height - 1, int((y1 - die[1]) / args.scale))
        for row in range(row0, row1 + 1):
            line = image[height - 1 - row]
            for column in range(column0, column1 + 1):
                line[3 * column:3 * column + 3] = bytes(rgb)

    missing = set()
    drawn = 0
    for name, master, x, y, orient in components:
        if SKIPPED.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        rgb = MACRO if size_x > 50 and size_y > 50 else colour(name)
        fill(x, y, x + size_x, y + size_y, rgb)
        drawn += 1
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))

    # Cells that the start layout lacks get a square of five pixels, since
    # most are a pixel or two wide at this scale.
    marked = 0
    if args.new_against:
        start = {name for name, *_ in read_def(args.new_against)[1]}
        for name, master, x, y, orient in components:
            if name in start or SKIPPED.search(master):
                continue
            size_x, size_y = sizes[master]
            centre_x, centre_y = x + size_x / 2, y + size_y / 2
            fill(centre_x - 2 * args.scale, centre_y - 2 * args.scale,
                 centre_x + 2 * args.scale, centre_y + 2 * args.scale, MARK)
            marked += 1

    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(x0, y0, x1, y1, OUTLINE)
    for x, y in pins:
        fill(x - 2 * args.scale, y - 2 * args.scale, x + 2 * args.scale, y + 2 * args.scale, PIN)

    raw = b"".join(b"\x00" + bytes(line) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.out, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
    text = f", {marked} new cells marked" if args.new_against else ""
    print(f"layout_picture: {args.out}, {width} x {height} pixels, {drawn} cells{text}")


if __name__ == "__main__":
    main()
