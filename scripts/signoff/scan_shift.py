import argparse
import json
import random
import re
import sys
from pathlib import Path

import simulation
from simulation import CannotRun, ROOT

NAME = "scan_shift"
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--top", required=True, help="top module, such as rob_top or rob_slice")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; give the top's first and then every block that it instantiates")
    parser.add_argument("--chains", action="append", default=[],
                        help="scan chain record of a level (the flow's scan_chains.txt)")
    parser.add_argument("--clock", action="append", default=None, help="shift clock ports (default: clk rp_clk)")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a constant (default: scan_en=1 test_mode=1 trst_n=0, others 0)")
    parser.add_argument("--compare", type=int, default=128, help="random bits checked at each scan output")
    parser.add_argument("--out", default=None, help="work folder (default: build/own/scan_shift/TOP)")
    return parser.parse_args()


# NETLIST
# Yosys reads the netlists over black boxes of the cells and SRAMs and flattens the blocks,
# so that a chain is traced from the top's ports through every level.
def flat_netlist(args, folder):
    simulation.need_tool("yosys")
    libraries = simulation.liberty_files()
    libraries += [simulation.need_file(simulation.LIBERTY / f"{name}.lib") for name in simulation.MACROS]
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {simulation.need_file(path)}" for path in args.netlist]
    script += [f"hierarchy -check -top {args.top}", "flatten", f"write_json {folder / 'flat.json'}"]
    (folder / "flat.ys").write_text("\n".join(script) + "\n")
    simulation.run(["yosys", "-q", "-s", str(folder / "flat.ys")], folder / "flat.log")
    return json.loads((folder / "flat.json").read_text())["modules"][args.top]


def records(paths):
    chains = []
    for path in paths:
        chain = None
        for line in simulation.need_file(path).read_text().splitlines():
            found = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", line)
            if found:
                chain = {"index": int(found[1]), "length": int(found[5]), "flops": [], "file": str(path)}
                chains.append(chain)
            elif line.strip() and chain is not None:
                chain["flops"].append(line.strip().replace("\\", ""))
        if not chains:
            raise CannotRun(f"no chain in {path}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise CannotRun(f"{chain['file']}: chain {chain['index']} lists {len(chain['flops'])} flops "
                            f"against its length {chain['length']}")
    return chains


# TRACE
# From a scan output back to its scan input: each scan flop adds one to the length, and its
# inverted output and any inverter flip the pattern.
def trace(module, index):
    ports = module["ports"]
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell, port)
    inputs = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for position, bit in enumerate(port["bits"]):
                inputs[bit] = (name, position + port.get("offset", 0))

    bit = ports["scan_out"]["bits"][index - ports["scan_out"].get("offset", 0)]
    flops = []
    inverted = 0
    seen = set()
    while True:
        if isinstance(bit, str):
            return None, f"runs into the constant {bit}"
        if bit in inputs:
            if inputs[bit] == ("scan_in", index):
                return (list(reversed(flops)), inverted % 2), ""
            return None, f"starts at input {inputs[bit][0]}[{inputs[bit][1]}], not scan_in[{index}]"
        if bit in seen or bit not in drivers:
            return None, f"is {'a loop' if bit in seen else 'undriven'} after {len(flops)} flops"
        seen.add(bit)
        name, cell, port = drivers[bit]
        kind = cell["type"]
        if SCAN_FLOP.match(kind):
            flops.append(name)
            inverted += port == "QN"
            bit = cell["connections"]["SI"][0]
        elif BUFFER.match(kind):
            bit = cell["connections"]["A"][0]
        elif INVERTER.match(kind):
            inverted += 1
            bit = cell["connections"]["A"][0]
        else:
            return None, f"passes {name} ({kind}) after {len(flops)} flops"


# The record that lists exactly these flops, under the instance prefix of its level
def matching_record(flops, chains):
    for chain in chains:
        last = chain["flops"][-1] if chain["flops"] else None
        if last is None or not flops or not flops[-1].endswith(last):
            continue
        prefix = flops[-1][: len(flops[-1]) - len(last)]
        if prefix and not prefix.endswith("."):
            continue
        if [prefix + name for name in chain["flops"]] == flops:
            return chain, prefix
    return None, None


# TESTBENCH
# Every flop starts unknown, so a chain's output must stay unknown until the pattern's first
# bit has passed all its flops, and must then repeat the pattern. The scan inputs change with
# the clocks low, and the outputs are read just before the rising edge.
def testbench(args, module, chains):
    clocks = args.clock or [port for port in ("clk", "rp_clk") if port in module["ports"]]
    held = {port: value for port, value in (("scan_en", 1), ("test_mode", 1), ("trst_n", 0)) if port in module["ports"]}
    for setting in args.set:
        port, value = setting.split("=")
        held[port] = int(value, 0)
    for port in list(held) + clocks + ["scan_en", "test_mode"]:
        if port not in module["ports"]:
            raise CannotRun(f"{args.top} has no port {port}")

    cycles = max(chain["length"] for chain in chains) + args.compare
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        vector = f"[{width - 1 + port.get('offset', 0)}:{port.get('offset', 0)}] " if width > 1 or "offset" in port else ""
        if port["direction"] == "input":
            value = 0 if name in clocks or name == "scan_in" else held.get(name, 0)
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {args.top} dut ({', '.join(connections)});")

    lines += [
        f"  localparam CHAINS = {len(chains)};",
        f"  localparam CYCLES = {cycles};",
        "  integer chain_index [0:CHAINS-1];",
        "  integer chain_length [0:CHAINS-1];",
        "  reg chain_invert [0:CHAINS-1];",
        "  reg [CYCLES-1:0] pattern [0:CHAINS-1];",
        "  integer early [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer first_wrong [0:CHAINS-1];",
        "  integer cycle, k;",
        "  initial begin",
    ]
    generator = random.Random(1)
    for k, chain in enumerate(chains):
        lines.append(f"    chain_index[{k}] = {chain['index']}; chain_length[{k}] = {chain['length']}; "
                     f"chain_invert[{k}] = {chain['inverted']};")
        lines.append(f"    pattern[{k}] = {cycles}'h{generator.getrandbits(cycles):x};")
    clock_rise = " ".join(f"{clock} = 1;" for clock in clocks)
    clock_fall = " ".join(f"{clock} = 0;" for clock in clocks)
    lines += [
        "    for (k = 0; k < CHAINS; k = k + 1) begin early[k] = 0; wrong[k] = 0; first_wrong[k] = -1; end",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (k = 0; k < CHAINS; k = k + 1) scan_in[chain_index[k]] = pattern[k][cycle];",
        "      #4;",
        "      for (k = 0; k < CHAINS; k = k + 1) begin",
        "        if (cycle < chain_length[k]) begin",
        "          if (scan_out[chain_index[k]] !== 1'bx) early[k] = early[k] + 1;",
        "        end else if (scan_out[chain_index[k]] !== (pattern[k][cycle - chain_length[k]] ^ chain_invert[k])) begin",
        "          wrong[k] = wrong[k] + 1;",
        "          if (first_wrong[k] < 0) first_wrong[k] = cycle;",
        "        end",
        "      end",
        f"      #1 {clock_rise}",
        f"      #5 {clock_fall}",
        "    end",
        "    for (k = 0; k < CHAINS; k = k + 1)",
        "      $display(\"CHAIN %0d length %0d known_early %0d wrong %0d first_wrong %0d\",",
        "               chain_index[k], chain_length[k], early[k], wrong[k], first_wrong[k]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def check(args):
    folder = Path(args.out or ROOT / f"build/own/scan_shift/{args.top}")
    folder.mkdir(parents=True, exist_ok=True)
    module = flat_netlist(args, folder)
    recorded = records(args.chains)
    if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
        raise CannotRun(f"{args.top} has no scan_in or scan_out port")

    out_port = module["ports"]["scan_out"]
    indexes = [out_port.get("offset", 0) + i for i in range(len(out_port["bits"]))]
    chains = []
    problems = []
    for index in indexes:
        traced, reason = trace(module, index)
        if traced is None:
            problems.append(f"chain {index} {reason}")
            continue
        flops, inverted = traced
        record, prefix = matching_record(flops, recorded)
        if recorded and record is None:
            problems.append(f"chain {index}: its {len(flops)} flops match no record")
            continue
        source = f"record {record['index']}{' in ' + prefix.rstrip('.') if prefix else ''}" if record else "netlist"
        chains.append({"index": index, "length": len(flops), "inverted": inverted, "source": source})
    if not chains:
        raise CannotRun("no chain could be traced: " + "; ".join(problems))

    (folder / "scan_shift_tb.sv").write_text(testbench(args, module, chains))
    sources = [folder / "scan_shift_tb.sv", simulation.cell_models(), *args.netlist, *simulation.macro_models()]
    output = simulation.icarus(sources, "scan_shift_tb", folder)

    results = {int(found[1]): found for found in re.finditer(
        r"CHAIN (\d+) length (\d+) known_early (\d+) wrong (\d+) first_wrong (-?\d+)", output)}
    flushed = 0
    for chain in chains:
        found = results.get(chain["index"])
        if found is None:
            problems.append(f"chain {chain['index']}: no result from the simulation")
            continue
        early, wrong, first = int(found[3]), int(found[4]), int(found[5])
        line = f"chain {chain['index']}: {chain['length']} flops ({chain['source']}), " \
               f"{'inverted' if chain['inverted'] else 'upright'}"
        if early or wrong:
            problems.append(f"{line}: {early} known bits before the pattern arrived, "
                            f"{wrong} wrong bits from cycle {first}")
        else:
            flushed += 1
            print(f"  {line}: flushed")
    for problem in problems:
        print(f"  {problem}")
    longest = max(chain["length"] for chain in chains)
    return simulation.verdict(f"{NAME} {args.top}", not problems,
                              f"{flushed} of {len(indexes)} chains flushed, longest {longest} flops")

if __name__ == "__main__":
    options = arguments()
    sys.exit(simulation.main_guard(f"{NAME} {options.top}", lambda: check(options)))
