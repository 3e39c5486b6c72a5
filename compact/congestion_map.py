"""Picture of a global route's congestion report over the die, SRAMs in grey, north at the top."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()[2:]]
    macros = []
    sizes = {"RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78), "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78)}
    for master, x, y in re.findall(r"^\s*- \S+ (RM_IHPSG13_\S+) .*?\( (\d+) (\d+) \)", text, re.M):
        width, height = sizes[master]
        macros.append((int(x) / units, int(y) / units, width, height))
    if not macros:
        sys.exit(f"no SRAM in {path}")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=7.2)
    options = parser.parse_args()

    (width, height), macros = read_def(options.layout)
    tile = options.tile
    columns, lines = int(width / tile) + 1, int(height / tile) + 1
    excess = [[0] * columns for _ in range(lines)]
    text = Path(options.report).read_text()
    boxes = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    entries = text.count("violation type:")
    if len(boxes) != entries:
        sys.exit(f"{options.report}: {entries} entries, {len(boxes)} read")
    for capacity, usage, congestion, x0, y0, x1, y1 in boxes:
        column, line = int((float(x0) + float(x1)) / 2 / tile), int((float(y0) + float(y1)) / 2 / tile)
        excess[line][column] += int(congestion)

    pixels = []
    for line in reversed(range(lines)):
        y = (line + 0.5) * tile
        for column in range(columns):
            x = (column + 0.5) * tile
            value = excess[line][column]
            if value:
                level = min(255, 80 + 25 * value)
                pixels.append((level, 0, 0))
            elif any(mx <= x <= mx + mw and my <= y <= my + mh for mx, my, mw, mh in macros):
                pixels.append((90, 90, 90))
            else:
                pixels.append((20, 20, 40))
    ppm = Path(options.out).with_suffix(".ppm")
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns} {lines} 255\n".encode())
        handle.write(bytes(value for pixel in pixels for value in pixel))
    subprocess.run(["convert", str(ppm), "-scale", "400%", options.out], check=True)
    ppm.unlink()
    total = sum(map(sum, excess))
    print(f"{len(boxes)} congested gcell edges, {total} tracks over, picture {options.out}")


if __name__ == "__main__":
    main()
