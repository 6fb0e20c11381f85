# Static drop map from the sign-off's voltage files: each rail in 1-um bins,
# the worst cell terminal of each bin, from dark blue (no drop) through green
# and yellow to red at the 3% limit, and white above it. VDD on top, VSS below.
#   $PYTHON_EXE scripts/drop_map.py VDD.voltage.csv VSS.voltage.csv PICTURE

import csv
import sys

import klayout.lay as klay

supply = 0.7
limit = 0.03 * supply
scale = 3
gap = 6


def read_drops(path, rail):
    drops = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            key = (int(float(row["X location"])), int(float(row["Y location"])))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
    if not drops:
        sys.exit(f"drop_map: no terminal in {path}")
    return drops


def colour(drop):
    if drop > limit:
        return 0xffffff
    stops = [(0.0, (0x10, 0x20, 0x80)), (0.35, (0x10, 0xa0, 0xa0)), (0.6, (0x40, 0xc0, 0x40)),
             (0.8, (0xf0, 0xe0, 0x20)), (1.0, (0xe0, 0x20, 0x20))]
    share = max(drop, 0.0) / limit
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            rgb = [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return 0xff000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xffe02020


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_map.py VDD.voltage.csv VSS.voltage.csv PICTURE")
    rails = [read_drops(sys.argv[1], "VDD"), read_drops(sys.argv[2], "VSS")]
    width = max(x for drops in rails for x, _ in drops) + 1
    height = max(y for drops in rails for _, y in drops) + 1
    picture = klay.PixelBuffer(width * scale, (2 * height) * scale + gap)
    picture.fill(0xff000000)
    for index, drops in enumerate(rails):
        top = index * (height * scale + gap)
        for (x, y), drop in drops.items():
            rgb = 0xff000000 | colour(drop)
            for dx in range(scale):
                for dy in range(scale):
                    picture.set_pixel(x * scale + dx, top + (height - 1 - y) * scale + dy, rgb)
        worst = max(drops.values())
        print(f"drop_map: {'VDD' if index == 0 else 'VSS'} worst {worst * 1000:.1f} mV ({100 * worst / supply:.2f}%)")
    picture.write_png(sys.argv[3])


main()
