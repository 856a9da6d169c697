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
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


class TableError(Exception):
    pass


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


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def supply_kinds(block):
    return {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}


# CLOCK CELLS
# Buffers, inverters and gates with a pin on a net that the tree builder marked as a clock;
# the registers and SRAMs that the tree ends on are not clock cells.
def clock_cells(block):
    cells = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not master.isBlock() and CLOCK_CELL.match(master.getName()):
                cells[plain(inst.getName())] = master.getName()
    return cells


# VOLTAGE TABLES
# One row per supply pin: instance, drop from the ideal rail in volts, and the pin's place in um
def read_drops(table, ground, supply):
    rows = []
    with open(table, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise TableError(f"{table} has no column {', '.join(missing)}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                voltage = None
            if voltage is None or None in row or not row["Instance"]:
                raise TableError(f"{table} line {reader.line_num} cannot be read: {row}")
            rows.append((plain(row["Instance"]), voltage if ground else supply - voltage, x, y))
    if not rows:
        raise TableError(f"{table} has no rows")
    return rows


def worst_drops(rows, cells):
    worst = {}
    for name, drop, x, y in rows:
        if name in cells and drop > worst.get(name, (-1.0,))[0]:
            worst[name] = (drop, x, y)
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

    block = open_block(database)
    cells = clock_cells(block)
    kinds = supply_kinds(block)
    if not cells:
        print(f"{label}: FAIL cannot run: {database} has no cell on a clock net")
        return 2

    failed = False
    worst_overall = 0.0
    for net, table in tables.items():
        if net not in kinds:
            print(f"{label}: FAIL cannot run: {net} is no supply net of {database}")
            return 2
        try:
            drops = worst_drops(read_drops(table, kinds[net] == "GROUND", args.supply), cells)
        except TableError as error:
            print(f"{label}: FAIL cannot run: {error}")
            return 2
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
        print(f"  {net}: worst {share:.3f}% ({1e3 * drop:.2f} mV) at {name} ({cells[name]}, {x:.4f}, {y:.4f}), "
              f"{len(over)} of {len(drops)} clock cells over {args.limit}%")
    print(f"{label}: {'FAIL' if failed else 'PASS'} worst drop at a clock cell {worst_overall:.3f}% of "
          f"{args.supply} V, limit {args.limit}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(check(arguments()))
