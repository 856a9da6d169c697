import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import simulation
from simulation import CannotRun, ROOT

NAME = "mbist_gatesim"
TESTBENCH = Path(__file__).resolve().parent / "mbist_tb.sv"
RUN_CYCLES = 3000
IDCODE = 0x1B07E54B


def arguments():
    parser = argparse.ArgumentParser(
        description="MBIST through the TAP on every SRAM, clean and with one planted stuck bit.")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to simulate, the top's first and then the slice's; without one, the RTL")
    parser.add_argument("--design", default="designs/rob_top.json", help="design description that lists the RTL")
    parser.add_argument("--faulty-model", default=str(ROOT / "tests/cases/own_fakeram7_128x64_stuck.sv"),
                        help="fakeram7_128x64 model with a stuck bit")
    parser.add_argument("--stuck-macro", default="u_slice2.g_bank[1].u_sram.u_macro",
                        help="end of the instance path of the macro with the stuck bit")
    parser.add_argument("--expect-fail", type=int, default=13, help="the fail bit that the fault must set alone")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    parser.add_argument("--out", default=None, help="work folder (default: build/own/mbist_gatesim/rtl or netlist)")
    return parser.parse_args()


def simulate(label, design_files, models, plusargs, folder):
    output = simulation.icarus([TESTBENCH, *design_files, *models, simulation.cell_models()], "mbist_tb",
                               folder, plusargs)
    identity = re.search(r"IDCODE ([0-9a-fA-Fx]+)", output)
    status = re.search(r"STATUS done (\S) fail (\S+) after (\d+) clk cycles", output)
    if identity is None or status is None:
        raise CannotRun(f"the {label} run printed no status (see {folder}/simulation.log)")
    faults = re.findall(r"FAULT (.*)", output)
    return {"idcode": identity[1], "done": status[1], "fail": status[2], "cycles": int(status[3]), "faults": faults}


def judge(label, result, expected_fail, faults_planted):
    problems = []
    if result["idcode"].lower() != f"{IDCODE:08x}":
        problems.append(f"IDCODE read {result['idcode']}")
    if result["done"] != "1":
        problems.append(f"done not set after {result['cycles']} clk cycles")
    elif result["cycles"] > RUN_CYCLES + 8 * 20:
        problems.append(f"done seen after {result['cycles']} clk cycles")
    if len(result["faults"]) != faults_planted:
        problems.append(f"{len(result['faults'])} macros took the fault, expected {faults_planted}")
    fail = int(result["fail"], 16) if re.fullmatch(r"[0-9a-fA-F]+", result["fail"]) else None
    if fail != expected_fail:
        problems.append(f"fail bits {result['fail']}, expected {expected_fail:07x}")
    summary = f"{label}: done after {result['cycles']} clk cycles, fail {result['fail']}"
    for fault in result["faults"]:
        print(f"  {label}: planted {fault}")
    print(f"  {summary}{': ' + '; '.join(problems) if problems else ''}")
    return not problems


def check(args):
    level = "netlist" if args.netlist else "rtl"
    design = [simulation.need_file(path) for path in args.netlist] if args.netlist else simulation.rtl_files(args.design)
    folder = Path(args.out or ROOT / f"build/own/mbist_gatesim/{level}")
    clean_models = simulation.macro_models()
    faulty_models = [simulation.need_file(args.faulty_model) if model.stem == "fakeram7_128x64" else model
                     for model in clean_models]
    runs = [
        ("clean", clean_models, [], 0, 0),
        ("fault", faulty_models, [f"+stuck_macro={args.stuck_macro}"], 1 << args.expect_fail, 1),
    ]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        pending = [pool.submit(simulate, label, design, models, plusargs, folder / label)
                   for label, models, plusargs, _, _ in runs]
        results = [job.result() for job in pending]
    passed = [judge(f"{level} {label}", result, expected, planted)
              for (label, _, _, expected, planted), result in zip(runs, results)]
    return simulation.verdict(f"{NAME} {level}", all(passed),
                              f"clean fail {results[0]['fail']}, fault fail {results[1]['fail']} "
                              f"(bit {args.expect_fail} expected), done after {results[0]['cycles']} clk cycles")


if __name__ == "__main__":
    sys.exit(simulation.main_guard(NAME, lambda: check(arguments())))
