import argparse
import re
import sys
from pathlib import Path

import simulation
from simulation import CannotRun, ROOT

NAME = "reset_x"
TESTBENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
SCAN_OUT_REASON = ("it carries the last flop of each chain, is defined only while shifting and is not a "
                   "control output")


def arguments():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of the three resets with tck stopped: no control output may stay unknown.")
    parser.add_argument("--design", default="designs/rob_top.json", help="design description that lists the RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="also simulate this netlist; give the top's first and then the slice's")
    parser.add_argument("--out", default=str(ROOT / "build/own/reset_x"), help="work folder")
    return parser.parse_args()


def simulate(label, design_files, folder):
    sources = [TESTBENCH, *design_files, *simulation.macro_models(), simulation.cell_models()]
    output = simulation.icarus(sources, "reset_x_tb", folder)
    result = re.search(r"RESULT checked (\d+) cycles, (\d+) with an unknown control output", output)
    if result is None:
        raise CannotRun(f"the {label} simulation printed no result (see {folder}/simulation.log)")
    scan = re.search(r"SCAN_OUT unknown bits at the end: (.*)", output)
    if scan is None:
        raise CannotRun(f"the {label} simulation printed no scan_out line (see {folder}/simulation.log)")
    for line in re.findall(r"UNKNOWN at .*", output):
        print(f"  {label}: {line}")
    print(f"  {label}: scan_out not judged, since {SCAN_OUT_REASON}; bits unknown after the resets: {scan[1]}")
    checked, failed = int(result[1]), int(result[2])
    print(f"  {label}: {failed} of {checked} cycles after the resets with an unknown control output")
    return failed == 0 and checked > 0


def check(args):
    out = Path(args.out)
    views = [("RTL", simulation.rtl_files(args.design), out / "rtl")]
    if args.netlist:
        views.append(("netlist", [simulation.need_file(path) for path in args.netlist], out / "netlist"))
    passed = [simulate(label, files, folder) for label, files, folder in views]
    return simulation.verdict(NAME, all(passed),
                              " and ".join(f"{label} {'clean' if ok else 'unknown'}"
                                           for (label, _, _), ok in zip(views, passed)))


if __name__ == "__main__":
    sys.exit(simulation.main_guard(NAME, lambda: check(arguments())))
