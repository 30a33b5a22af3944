#!/usr/bin/env python3
"""Draws a metal-only change: the placed cells faint, the used spare cells black, and the wires of the
change's nets by layer (M2 red, M3 blue, M4 green, M5 orange)."""
import argparse
import re
import struct
import zlib

LAYERS = {"M2": (220, 30, 30), "M3": (30, 60, 220), "M4": (20, 150, 40), "M5": (240, 140, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--used", required=True, help="the change's list of spare pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for name, x, y in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(x), float(y))
    touched = set(open(args.touched).read().split())
    used = {line.split("\t")[0] for line in open(args.used) if line.startswith("spare_")}
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def box(x0, y0, x1, y1, color):
        x0, x1 = sorted((int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)))
        y0, y1 = sorted((int((y0 - die[1]) * scale), int((y1 - die[1]) * scale)))
        for row in range(max(0, y0), min(height, y1 + 1)):
            start = ((height - 1 - row) * width + max(0, x0)) * 3
            count = min(width, x1 + 1) - max(0, x0)
            if count > 0:
                pixels[start:start + 3 * count] = bytes(color) * count

    # CELLS
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", components):
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        w, h = sizes[master]
        x, y = float(x) / units, float(y) / units
        color = (0, 0, 0) if name in used else (200, 200, 200) if master in ("cre_tile", "fakeram7_256x256") \
            else (225, 232, 225)
        box(x, y, x + w, y + h, color)

    # WIRES
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    count = 0
    for block in re.split(r"\n\s*- ", nets):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name not in touched:
            continue
        count += 1
        for layer, x0, y0, x1, y1 in re.findall(r"(M\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+)", block):
            if layer not in LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = 0.6 / scale
            box(int(x0) / units - half, int(y0) / units - half, int(x1) / units + half, int(y1) / units + half,
                LAYERS[layer])
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(args.out, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"change_picture: {count} nets drawn in {args.out}")


if __name__ == "__main__":
    main()
