# Layout picture

import struct
import sys
import zlib

import odb

# Colors by unit prefix, first match wins
UNITS = [
    ("u_tags", (214, 39, 40)),
    ("u_queue", (31, 119, 180)),
    ("u_input", (31, 119, 180)),
    ("u_scheduler", (255, 127, 14)),
    ("g_buffer", (255, 127, 14)),
    ("u_alu", (44, 160, 44)),
    ("u_draw_state", (148, 103, 189)),
    ("u_transfer", (140, 86, 75)),
    ("u_fill_queue", (140, 86, 75)),
    ("u_distributor", (31, 119, 180)),
    ("u_collector", (44, 160, 44)),
    ("u_engine", (140, 86, 75)),
    ("u_west", (23, 190, 207)),
    ("u_east", (188, 189, 34)),
    ("u_reg", (148, 103, 189)),
    ("g_link", (227, 119, 194)),
    ("clkbuf", (0, 0, 0)),
    ("clkload", (0, 0, 0)),
    ("delaybuf", (0, 0, 0)),
]
OTHER = (127, 127, 127)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def color(inst):
    if inst.getMaster().isBlock():
        return MACRO
    name = inst.getName()
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(database, picture, long_side):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = long_side / max(die.dx(), die.dy())
    width = max(1, int(die.dx() * scale))
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # Paint macros first, then cells over the free area
    instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in instances:
        if not inst.isPlaced() or inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        rgb = color(inst)
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = y * width * 3
            for x in range(max(0, x0), min(width, x1)):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(rgb)

    # Frame the die
    for x in range(width):
        pixels[3 * x:3 * x + 3] = bytes(OUTLINE)
        pixels[((height - 1) * width + x) * 3:((height - 1) * width + x) * 3 + 3] = bytes(OUTLINE)
    for y in range(height):
        pixels[y * width * 3:y * width * 3 + 3] = bytes(OUTLINE)
        pixels[(y * width + width - 1) * 3:(y * width + width) * 3] = bytes(OUTLINE)

    write_png(picture, width, height, pixels)
    print(f"layout_picture: {database} -> {picture} ({width} x {height} px)")


main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
