import os
import re
import struct
import zlib

# Draws the placed cells of a DEF by kind as a PNG, with plain Python:
# OpenROAD's save_image fails offscreen, and KLayout's view of the DEF is
# covered by the grid at this size.
COLORS = {
    "macro": (205, 205, 205),
    "register": (31, 79, 191),
    "buffer": (224, 48, 42),
    "logic": (42, 157, 58),
}


def kind_of(master):
    if not master.endswith(("_R", "_L", "_SL")) or master.startswith("TAPCELL"):
        return "macro" if master in ("cre_tile", "fakeram7_256x256") else None
    if master.startswith(("SDFH", "DFF", "ICG")):
        return "register"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def main(def_path, lef_paths, out_path, width):
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for name, x, y in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(x), float(y))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
        kind = kind_of(master)
        if kind is None or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x0 = int((float(x) / units - die[0]) * scale)
        y0 = int((float(y) / units - die[1]) * scale)
        x1 = max(x0 + 1, int(x0 + w * scale))
        y1 = max(y0 + 1, int(y0 + h * scale))
        color = bytes(COLORS[kind])
        for row in range(max(0, y0), min(height, y1)):
            start = ((height - 1 - row) * width + max(0, x0)) * 3
            pixels[start:start + 3 * (min(width, x1) - max(0, x0))] = color * (min(width, x1) - max(0, x0))
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(os.environ["IMAGE_DEF"], os.environ["IMAGE_LEFS"].split(), os.environ["IMAGE_OUT"],
         int(os.environ.get("IMAGE_WIDTH", "900")))
