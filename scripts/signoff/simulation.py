import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram7_128x64", "fakeram7_256x34", "fakeram_256x64"]


class CannotRun(Exception):
    pass


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def cannot_run(name, reason):
    print(f"{name}: FAIL cannot run: {reason}")
    return 2


def need_file(path):
    if not Path(path).is_file():
        raise CannotRun(f"no file {path}")
    return Path(path)


def need_tool(tool):
    if shutil.which(tool) is None:
        raise CannotRun(f"{tool} is not installed")
    return tool


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} stopped with status {result.returncode} (see {log}):\n  " + "\n  ".join(tail))
    return Path(log).read_text(errors="replace")


# CELL MODELS
# Behavioural models of the standard cells are read from the slow Liberty views at run time.
# Yosys leaves out the clock gates, whose function is a state table, so their latch is
# written here. Flops update through nonblocking assignments, which keeps zero-delay clock
# buffers from racing the data in Icarus.
def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {threshold} SS Liberty under {LIBERTY}")
            files.append(found[0])
    return files


def clock_gate_models(files):
    names = set()
    for path in files:
        if "_SEQ_" in path.name:
            names.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", path.read_text()))
    models = []
    for name in sorted(names):
        models.append(f"""
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")
    return "".join(models)


def cell_models():
    target = ROOT / "build/own/cells/asap7_cells.v"
    if target.is_file():
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    need_tool("yosys")
    files = liberty_files()
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    partial = target.with_suffix(".part")
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {partial}"], target.with_suffix(".log"))
    with open(partial, "a") as stream:
        stream.write(clock_gate_models(files))
    partial.rename(target)
    return target


def macro_models():
    return [need_file(ROOT / f"tb/models/{name}.sv") for name in MACROS]


def rtl_files(design="designs/rob_top.json"):
    description = json.loads(need_file(ROOT / design).read_text())
    return [need_file(ROOT / path) for path in description["files"]]


# ICARUS
def icarus(sources, top, folder, plusargs=(), timeout=3600):
    need_tool("iverilog")
    need_tool("vvp")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / f"{top}.vvp"
    run(["iverilog", "-g2012", "-s", top, "-o", str(image), *map(str, sources)], folder / "compile.log")
    log = folder / "simulation.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["vvp", "-n", str(image), *plusargs], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {timeout} s (see {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        raise CannotRun(f"vvp stopped with status {result.returncode} (see {log})")
    return text


def main_guard(name, body):
    try:
        return body()
    except CannotRun as reason:
        return cannot_run(name, reason)


if __name__ == "__main__":
    sys.exit(main_guard("cell models", lambda: print(cell_models()) or 0))
