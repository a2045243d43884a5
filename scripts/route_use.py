"""Global-route use by layer and region, and a congestion map, from scripts/route_use.tcl's table.

Occupancy is the router's saved use over its saved capacity, which includes the tracks that the layer
adjustments reserve and those under blockages, so an empty band gcell already reads the adjustment's share.
Adjusted use leaves the reserve out: use less capacity times adjustment, over the capacity that is left.
"""
import re
import struct
import sys
import zlib

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHANNEL_UM = 80.0


def read_table(path):
    core, macros, cells = None, [], []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = tuple(map(float, fields[1:5]))
            elif fields[0] == "macro":
                macros.append(tuple(map(float, fields[1:5])))
            elif fields[0] == "gcell":
                x1, y1, x2, y2, capacity, use = map(float, fields[2:8])
                cells.append((fields[1], x1, y1, x2, y2, capacity, use))
            else:
                sys.exit(f"route use: FAIL unparsed line in {path}: {line.strip()}")
    if core is None or len(macros) != 8 or not cells:
        sys.exit(f"route use: FAIL {path} lacks the core, the eight macros or the gcells")
    return core, macros, cells


def regions(core, macros):
    x1, y1, x2, y2 = core
    middle = (y1 + y2) / 2
    band_low = max(box[3] for box in macros if box[1] < middle)
    band_high = min(box[1] for box in macros if box[1] > middle)
    west_macro = min(box[0] for box in macros)
    east_macro = max(box[2] for box in macros)
    readout = x2 - (x2 - x1) / 8
    centre = (x1 + x2) / 2
    in_band = lambda x, y: band_low <= y < band_high
    return band_low, band_high, [
        ("band", lambda x, y: in_band(x, y)),
        ("lanes, west half of the band", lambda x, y: in_band(x, y) and x < centre),
        ("readout, east eighth of the band", lambda x, y: in_band(x, y) and x >= readout),
        (f"read data channels, {CHANNEL_UM:.0f} um along the pin edges",
         lambda x, y: in_band(x, y) and x < readout and (y < band_low + CHANNEL_UM or y >= band_high - CHANNEL_UM)),
        ("corner strips", lambda x, y: not in_band(x, y) and (x < west_macro or x >= east_macro)),
    ]


def read_adjustments(path):
    adjustments = {}
    with open(path) as script:
        for line in script:
            found = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)", line)
            if found:
                adjustments[found.group(1)] = float(found.group(2))
    missing = [layer for layer in LAYERS if layer not in adjustments]
    if missing:
        sys.exit(f"route use: FAIL no adjustment for {' '.join(missing)} in {path}")
    return adjustments


def adjusted_use(cell, adjustments):
    layer, capacity, use = cell[0], cell[5], cell[6]
    reserve = capacity * adjustments[layer]
    if capacity - reserve <= 0:
        return 1.0
    return max(0.0, use - reserve) / (capacity - reserve)


def write_png(path, width, height, pixels, scale=3):
    pixels = [[value for index in range(0, len(row), 3) for value in row[index:index + 3] * scale]
              for row in pixels for _ in range(scale)]
    width, height = width * scale, height * scale
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(
        ">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(occupancy):
    # grey up to 70%, then yellow to red at 100%, magenta over
    if occupancy > 1.0:
        return (200, 0, 200)
    if occupancy < 0.7:
        level = int(60 + 120 * occupancy / 0.7)
        return (level, level, level)
    step = (occupancy - 0.7) / 0.3
    return (255, int(255 * (1 - step)), 0)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: route_use.py TABLE ADJUSTMENTS_TCL REPORT PNG")
    table, adjustment_script, report, picture = sys.argv[1:]
    adjustments = read_adjustments(adjustment_script)
    core, macros, cells = read_table(table)
    band_low, band_high, named = regions(core, macros)
    lines = [f"band {band_low:.1f} to {band_high:.1f} um ({band_high - band_low:.1f} um high)",
             f"{'region':46s} {'layer':7s} {'occupancy':>9s} {'adjusted':>9s} {'over 90%':>9s} {'over':>5s}"]
    for name, inside in named:
        for layer in LAYERS:
            picked = [cell for cell in cells if cell[0] == layer
                      and inside((cell[1] + cell[3]) / 2, (cell[2] + cell[4]) / 2)]
            if not picked:
                sys.exit(f"route use: FAIL no gcell of {layer} in region {name}")
            capacity = sum(cell[5] for cell in picked)
            use = sum(cell[6] for cell in picked)
            adjusted = sum(adjusted_use(cell, adjustments) for cell in picked) / len(picked)
            busy = sum(1 for cell in picked if adjusted_use(cell, adjustments) > 0.9)
            over = sum(1 for cell in picked if cell[6] > cell[5])
            lines.append(f"{name:46s} {layer:7s} {100 * use / capacity:8.1f}% {100 * adjusted:8.1f}% "
                         f"{100 * busy / len(picked):8.1f}% {over:5d}")
    over_total = sum(1 for cell in cells if cell[6] > cell[5])
    lines.append(f"route use: {over_total} gcell layers over capacity")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # map: highest adjusted use of Metal2 to Metal4 in each gcell, macros in blue, north up
    xs = sorted({cell[1] for cell in cells})
    ys = sorted({cell[2] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    worst = [[0.0] * len(xs) for _ in ys]
    for layer, x1, y1, x2, y2, capacity, use in cells:
        if layer == "Metal5" or capacity <= 0:
            continue
        cell = (layer, x1, y1, x2, y2, capacity, use)
        worst[row[y1]][column[x1]] = max(worst[row[y1]][column[x1]], adjusted_use(cell, adjustments))
    under_macro = lambda x, y: any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in macros)
    pixels = []
    for y, line in reversed(list(zip(ys, worst))):
        pixels.append([channel for x, value in zip(xs, line)
                       for channel in ((40, 60, 140) if under_macro(x + 1, y + 1) else colour(value))])
    write_png(picture, len(xs), len(ys), pixels)


if __name__ == "__main__":
    main()
