import argparse
import csv
import json
import os
import re
import statistics
import struct
import sys
import zlib
from collections import Counter, defaultdict, deque
from pathlib import Path

try:
    import odb
except ImportError:
    # The database is read through OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_clock_buffers import TableError, clock_cells, open_block, plain, read_drops, supply_kinds, worst_drops
from ir_report import CannotRun, level_config

NAME = "ir_map"

# A bin is worth a strap when its drop on a rail is at least twice that rail's median bin and
# at least half the level's limit. Below twice the median the whole grid carries the drop, and
# below half the limit a strap would take tracks from the logic under it for no need.
STRAP_OVER_MEDIAN = 2.0
STRAP_SHARE_OF_LIMIT = 0.5

# Clock-tree cells carry their hierarchy after a clkbuf_N_M_ prefix
HIERARCHY = re.compile(r"^(?:clkbuf_[\d_]+(?:f_)?)?([^.]+)\.")
SMALL_NET = 16
PIXEL_UM = 1.0
COLOURS = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.6, (120, 210, 60)), (0.8, (250, 200, 0)), (1.0, (220, 20, 20))]


def arguments():
    parser = argparse.ArgumentParser(description="Map a level's static IR drop in bins, with its hottest regions and clock cells.")
    parser.add_argument("--db", required=True, help="the level's final database")
    parser.add_argument("--run", required=True, help="the sign-off run's output folder, with ir/ and power/")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--clock-limit", type=float, required=True, help="drop limit at clock cells, percent of the supply")
    parser.add_argument("--out", required=True, help="folder for ir_map.png, ir_map.txt and ir_map.json")
    parser.add_argument("--label", default="", help="level name")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--worst", type=int, default=8, help="worst bins and clock cells listed")
    return parser.parse_args()


# HIERARCHY
# A cell without a module in its name takes that of the nearest named cell through small nets,
# so that resets, scan enables and clocks do not spread one module over the die. Macros pass
# their name to no cell, since the logic around them belongs to other modules.
SHARED = "(large nets)"


def hierarchy(block):
    owner = {}
    queue = deque()
    for inst in block.getInsts():
        name = plain(inst.getName())
        match = HIERARCHY.match(name)
        if inst.getMaster().isBlock():
            owner[name] = match.group(1) if match else name
        elif match:
            owner[name] = match.group(1)
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        group = owner[plain(inst.getName())]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            others = net.getITerms()
            if len(others) > SMALL_NET:
                continue
            for other in others:
                name = plain(other.getInst().getName())
                if name not in owner:
                    owner[name] = group
                    queue.append(other.getInst())
    return owner


def macros(block):
    scale = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes[plain(inst.getName())] = tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def instance_power(path):
    power = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not {"instance", "total_w"} <= set(reader.fieldnames or []):
            raise TableError(f"{path} has no instance and total_w columns")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                raise TableError(f"{path} line {reader.line_num} cannot be read: {row}") from None
    return power


# PICTURE
def colour(values):
    stops = [stop for stop, _ in COLOURS]
    return numpy.stack([numpy.interp(values, stops, [rgb[channel] for _, rgb in COLOURS]) for channel in range(3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image.astype(numpy.uint8))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def panel(rows, boxes, width, height, scale, outlines, bin_um, zoom):
    columns = int(numpy.ceil(width / PIXEL_UM))
    lines = int(numpy.ceil(height / PIXEL_UM))
    drop = numpy.full((lines, columns), numpy.nan)
    seen = numpy.full((lines, columns), -1.0)
    for name, value, x, y in rows:
        column = min(int(x / PIXEL_UM), columns - 1)
        line = min(int(y / PIXEL_UM), lines - 1)
        seen[line, column] = max(seen[line, column], value)
        if name in boxes:
            x0, y0, x1, y1 = (int(edge / PIXEL_UM) for edge in boxes[name])
            seen[y0:y1, x0:x1] = numpy.maximum(seen[y0:y1, x0:x1], value)
    drop[seen >= 0] = seen[seen >= 0]
    image = colour(numpy.nan_to_num(drop / scale, nan=0.0))
    image[numpy.isnan(drop)] = (60, 60, 60)
    image = numpy.repeat(numpy.repeat(image, zoom, axis=0), zoom, axis=1)

    # Worst bins outlined in white
    step = int(bin_um / PIXEL_UM * zoom)
    for column, line in outlines:
        x0, y0 = column * step, line * step
        x1, y1 = min(x0 + step, image.shape[1]) - 1, min(y0 + step, image.shape[0]) - 1
        image[y0:y1 + 1, [x0, x1]] = 255
        image[[y0, y1], x0:x1 + 1] = 255
    return image[::-1]


def picture(path, rails, boxes, width, height, scale, outlines, bin_um):
    zoom = max(1, round(600 / width))
    panels = [panel(rows, boxes, width, height, scale, outlines, bin_um, zoom) for rows in rails.values()]
    gap = numpy.full((panels[0].shape[0], 8, 3), 255.0)
    body = numpy.concatenate([part for image in panels for part in (image, gap)][:-1], axis=1)
    bar = colour(numpy.linspace(0.0, 1.0, body.shape[1]))[numpy.newaxis].repeat(12, axis=0)
    spacer = numpy.full((6, body.shape[1], 3), 255.0)
    write_png(path, numpy.concatenate([body, spacer, bar], axis=0))


# BINS
def bin_drops(rails, bin_um):
    drops = defaultdict(dict)
    for net, rows in rails.items():
        for _, drop, x, y in rows:
            key = (int(x // bin_um), int(y // bin_um))
            drops[key][net] = max(drops[key].get(net, 0.0), drop)
    return drops


def bin_groups(rows, owner, power, boxes, bin_um):
    groups = defaultdict(Counter)
    for name, _, x, y in rows:
        if name not in boxes:
            groups[(int(x // bin_um), int(y // bin_um))][owner.get(name, SHARED)] += power.get(name, 0.0)
    return groups


def overlaps(key, boxes, bin_um):
    x0, y0 = key[0] * bin_um, key[1] * bin_um
    return sorted(name for name, (left, bottom, right, top) in boxes.items()
                  if left < x0 + bin_um and right > x0 and bottom < y0 + bin_um and top > y0)


def check(args):
    label = f"{NAME} {args.label}".strip()
    run = Path(args.run)
    tables = {net: run / "ir" / f"{net}.voltage.csv" for net in args.nets}
    inputs = [Path(args.db), Path(args.config), run / "power" / "instances.tsv", *tables.values()]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"{label}: FAIL cannot run: no file {', '.join(missing)}")
        return 2
    try:
        limit = float(level_config(args.config)["limits"]["ir_drop_pct"])
        power = instance_power(run / "power" / "instances.tsv")
        block = open_block(args.db)
        kinds = supply_kinds(block)
        unknown = [net for net in args.nets if net not in kinds]
        if unknown:
            raise CannotRun(f"{', '.join(unknown)} is no supply net of {args.db}")
        rails = {net: read_drops(table, kinds[net] == "GROUND", args.supply) for net, table in tables.items()}
    except (CannotRun, TableError, KeyError, ValueError) as error:
        print(f"{label}: FAIL cannot run: {error}")
        return 2

    owner = hierarchy(block)
    boxes = macros(block)
    cells = clock_cells(block)
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / scale, die.yMax() / scale
    millivolts = 1e3 * args.supply * limit / 100.0

    # Worst bins and the strap rule
    drops = bin_drops(rails, args.bin)
    groups = bin_groups(rails[args.nets[0]], owner, power, boxes, args.bin)
    medians = {net: statistics.median(spot[net] for spot in drops.values() if net in spot) for net in args.nets}
    worst = sorted(drops, key=lambda key: -max(drops[key].values()))[:args.worst]
    bins = []
    for key in worst:
        total = sum(groups[key].values()) or 1.0
        strap = any(drop >= STRAP_OVER_MEDIAN * medians[net] and 1e3 * drop >= STRAP_SHARE_OF_LIMIT * millivolts
                    for net, drop in drops[key].items())
        bins.append({
            "x_um": [key[0] * args.bin, min((key[0] + 1) * args.bin, width)],
            "y_um": [key[1] * args.bin, min((key[1] + 1) * args.bin, height)],
            "drop_mv": {net: 1e3 * drops[key].get(net, 0.0) for net in args.nets},
            "hierarchy": [[group, 100.0 * share / total] for group, share in groups[key].most_common(2)],
            "macros": overlaps(key, boxes, args.bin),
            "strap": strap,
        })

    # Worst clock cells over both rails
    clock = {}
    for net, rows in rails.items():
        for name, (drop, x, y) in worst_drops(rows, cells).items():
            if drop > clock.get(name, {"drop": -1.0})["drop"]:
                clock[name] = {"cell": name, "master": cells[name], "net": net, "drop": drop, "x_um": x, "y_um": y}
    clock = sorted(clock.values(), key=lambda cell: -cell["drop"])[:args.worst]
    for cell in clock:
        cell["drop_pct"] = 100.0 * cell.pop("drop") / args.supply
        cell["hierarchy"] = owner.get(cell["cell"], SHARED)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = max(drop for rows in rails.values() for _, drop, _, _ in rows)
    picture(out / "ir_map.png", rails, boxes, width, height, top, worst, args.bin)
    summary = {
        "label": args.label, "run": str(run), "db": str(args.db), "supply_v": args.supply, "limit_pct": limit,
        "clock_limit_pct": args.clock_limit, "bin_um": args.bin, "scale_mv": 1e3 * top,
        "rails": {net: {"worst_mv": 1e3 * max(drop for _, drop, _, _ in rows), "median_bin_mv": 1e3 * medians[net],
                        "bins": sum(net in spot for spot in drops.values())} for net, rows in rails.items()},
        "strap_rule": {"over_median": STRAP_OVER_MEDIAN, "share_of_limit": STRAP_SHARE_OF_LIMIT},
        "bins": bins, "clock_cells": clock,
    }
    (out / "ir_map.json").write_text(json.dumps(summary, indent=1) + "\n")
    text = summary_text(summary)
    (out / "ir_map.txt").write_text(text)
    print(text, end="")
    return 0


def summary_text(summary):
    limit = summary["limit_pct"]
    millivolts = 10.0 * summary["supply_v"] * limit
    lines = [f"{NAME} {summary['label']}: {summary['run']}, {summary['bin_um']:g} um bins, "
             f"limit {limit}% of {summary['supply_v']} V ({millivolts:.2f} mV)"]
    for net, rail in summary["rails"].items():
        lines.append(f"  {net}: worst {rail['worst_mv']:.3f} mV ({rail['worst_mv'] / (10.0 * summary['supply_v']):.3f}%), "
                     f"median bin {rail['median_bin_mv']:.3f} mV over {rail['bins']} bins with cells")
    lines.append(f"  map: {', '.join(summary['rails'])} from left to right, colour from 0 to {summary['scale_mv']:.3f} mV, "
                 f"grey where no cell is, worst bins outlined")
    rule = summary["strap_rule"]
    straps = sum(spot["strap"] for spot in summary["bins"])
    lines.append(f"  strap rule: drop at least {rule['over_median']:g} times the rail's median bin and at least "
                 f"{100 * rule['share_of_limit']:g}% of the limit; {straps} of the worst bins meet it")
    lines.append("worst bins (um, drop in mV per rail, hierarchy by cell power):")
    for spot in summary["bins"]:
        drops = " ".join(f"{net} {value:.3f}" for net, value in spot["drop_mv"].items())
        owners = ", ".join(f"{group} {share:.0f}%" for group, share in spot["hierarchy"]) or "no standard cells"
        over = f", over {' '.join(spot['macros'])}" if spot["macros"] else ""
        strap = ", strap" if spot["strap"] else ""
        lines.append(f"  x {spot['x_um'][0]:g}-{spot['x_um'][1]:g} y {spot['y_um'][0]:g}-{spot['y_um'][1]:g}: "
                     f"{drops}; {owners}{over}{strap}")
    lines.append(f"worst clock cells (limit {summary['clock_limit_pct']}%):")
    for cell in summary["clock_cells"]:
        lines.append(f"  {cell['drop_pct']:.3f}% {cell['net']} at {cell['cell']} ({cell['master']}, "
                     f"{cell['x_um']:.3f}, {cell['y_um']:.3f}) in {cell['hierarchy']}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(check(arguments()))
