import argparse
import csv
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database is read through OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

NAME = "ir_clock_buffers"
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")


def arguments():
    parser = argparse.ArgumentParser(description="Static IR drop at every clock buffer and gate, from the sign-off voltage tables.")
    parser.add_argument("--db", required=True, help="the level's final database")
    parser.add_argument("--voltages", required=True, help="folder of the sign-off run's NET.voltage.csv tables")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--limit", type=float, required=True, help="drop limit, percent of the supply")
    parser.add_argument("--label", default="", help="level name in the verdict")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# CLOCK CELLS
# Buffers, inverters and gates with a pin on a net that the tree builder marked as a clock;
# the registers and SRAMs that the tree ends on are not clock cells.
def clock_cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    cells = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not master.isBlock() and CLOCK_CELL.match(master.getName()):
                cells[plain(inst.getName())] = master.getName()
    kinds = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    return cells, kinds


def worst_drops(table, ground, supply, cells):
    worst = {}
    with open(table) as stream:
        for row in csv.DictReader(stream):
            name = plain(row["Instance"])
            if name not in cells:
                continue
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            if drop > worst.get(name, (-1.0,))[0]:
                worst[name] = (drop, row["X location"], row["Y location"])
    return worst


def check(args):
    label = f"{NAME} {args.label}".strip()
    database = Path(args.db)
    if not database.is_file():
        print(f"{label}: FAIL cannot run: no file {database}")
        return 2
    tables = {net: Path(args.voltages) / f"{net}.voltage.csv" for net in args.nets}
    missing = [str(path) for path in tables.values() if not path.is_file()]
    if missing:
        print(f"{label}: FAIL cannot run: no voltage table {', '.join(missing)} (run signoff's ir check first)")
        return 2

    cells, kinds = clock_cells(database)
    if not cells:
        print(f"{label}: FAIL cannot run: {database} has no cell on a clock net")
        return 2

    failed = False
    worst_overall = 0.0
    for net, table in tables.items():
        if net not in kinds:
            print(f"{label}: FAIL cannot run: {net} is no supply net of {database}")
            return 2
        drops = worst_drops(table, kinds[net] == "GROUND", args.supply, cells)
        unread = sorted(set(cells) - set(drops))
        if unread:
            print(f"  {net}: {len(unread)} clock cells have no voltage in {table}, such as {unread[0]}")
            failed = True
        if not drops:
            continue
        name, (drop, x, y) = max(drops.items(), key=lambda item: item[1][0])
        share = 100.0 * drop / args.supply
        over = [cell for cell, (value, _, _) in drops.items() if 100.0 * value / args.supply > args.limit]
        worst_overall = max(worst_overall, share)
        failed |= bool(over)
        print(f"  {net}: worst {share:.3f}% ({1e3 * drop:.2f} mV) at {name} ({cells[name]}, {x}, {y}), "
              f"{len(over)} of {len(drops)} clock cells over {args.limit}%")
    print(f"{label}: {'FAIL' if failed else 'PASS'} worst drop at a clock cell {worst_overall:.3f}% of "
          f"{args.supply} V, limit {args.limit}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(check(arguments()))
