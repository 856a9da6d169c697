import argparse
import json
import re
import shutil
import sys
import textwrap
import tomllib
from pathlib import Path

NAME = "ir_report"
NUMBER = r"(-?[\d.]+(?:e-?\d+)?)"
WINDOW = rf"activity is counted from {NUMBER} to {NUMBER} ns of the run's {NUMBER}"
TOTAL = rf"{NUMBER} mW on the run test=(\S+), mode (\S+), corner (\S+)"
PERIOD = rf"the workload test=\S+ runs (\S+) at {NUMBER} ns, and the mode \S+ signs it off at {NUMBER} ns"
DROP = rf"{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)"
FEED = r"(\S+) over its (\d+) (.+) on (\S+)|(\S+) at the (\d+) points of power\.sources"
GROUPS = [("macro_power_mw", "Macros"), ("clock_power_mw", "Clock network"), ("sequential_power_mw", "Logic, registers"),
          ("combinational_power_mw", "Logic, combinational"), ("pad_power_mw", "Pads")]


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Write a level's IR report for runs/ from a sign-off run and its IR map.")
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--map", required=True, help="ir_map.py's output folder for the same run")
    parser.add_argument("--clock-limit", type=float, required=True, help="drop limit at clock cells, percent of the supply")
    parser.add_argument("--out", required=True, help="report to write, such as runs/ir_rob_slice.rst")
    parser.add_argument("--label", required=True, help="level name")
    parser.add_argument("--origin", default="", help="sentence naming the database and checks, such as their commits")
    added = parser.add_mutually_exclusive_group()
    added.add_argument("--added", default="", help="what was added at the hot spots")
    added.add_argument("--added-file", help="file saying what was added at the hot spots")
    return parser.parse_args()


# CONFIGURATION
# The included limits first, then the level's own tables over them
def level_config(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    base = level_config(config["include"]) if "include" in config else {}
    return merge(base, config)


def merge(base, extra):
    result = dict(base)
    for key, value in extra.items():
        both = isinstance(value, dict) and isinstance(result.get(key), dict)
        result[key] = merge(result[key], value) if both else value
    return result


# REPORT SECTIONS
def check(report, name):
    section = report["checks"].get(name)
    if not section:
        raise CannotRun(f"the run's report has no {name} check")
    if section["status"] not in ("pass", "fail"):
        raise CannotRun(f"the run's {name} check did not give a result (status {section['status']})")
    return section


def items(section, name, prefix, pattern):
    found = [item for item in section["items"] if item["name"].startswith(prefix)]
    if not found:
        raise CannotRun(f"the run's {name} check has no item {prefix}")
    for item in found:
        match = re.fullmatch(pattern, item["text"])
        if not match:
            raise CannotRun(f"cannot parse the {name} item {item['name']}: {item['text']}")
        yield item["name"][len(prefix):], match


def note(section, name, prefix, pattern):
    for text in section["notes"]:
        if text.startswith(prefix):
            match = re.fullmatch(pattern, text)
            if not match:
                raise CannotRun(f"cannot parse the {name} note: {text}")
            return match
    raise CannotRun(f"the run's {name} check has no note that starts '{prefix}'")


def figure(report, name):
    if name not in report["figures"]:
        raise CannotRun(f"the run's report has no figure {name}")
    return float(report["figures"][name])


def paragraph(text):
    return textwrap.wrap(text.strip(), 100, break_on_hyphens=False) + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write(args):
    run = Path(args.run)
    paths = [run / "report.json", Path(args.map) / "ir_map.json", Path(args.map) / "ir_map.png"]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CannotRun(f"no file {', '.join(missing)}")
    config = level_config(args.config)
    report = json.loads(paths[0].read_text())
    survey = json.loads(paths[1].read_text())
    power = check(report, "power")
    ir = check(report, "ir")
    limit = float(config["limits"]["ir_drop_pct"])
    supply = survey["supply_v"]

    # Virus window
    window = note(power, "power", "activity is counted", WINDOW)
    start, end, length = (float(value) for value in window.groups())
    if (start, end) != (float(config["power"]["from_ns"]), float(config["power"]["to_ns"])):
        raise CannotRun(f"the run counted activity from {start:g} to {end:g} ns, not over the configuration's window")
    _, total = next(items(power, "power", "total", TOTAL))
    periods = [match for _, match in items(power, "power", "period/", PERIOD)]
    bench = [name for name in ("bench_virus_start_ns", "bench_virus_end_ns") if name in report["figures"]]
    if bench and (figure(report, bench[0]), figure(report, bench[-1])) != (start, end):
        raise CannotRun(f"the testbench measured its steady window at {figure(report, bench[0]):g} to "
                        f"{figure(report, bench[-1]):g} ns, not the configuration's {start:g} to {end:g} ns")

    # Drop per rail
    rails = dict(items(ir, "ir", "drop/", DROP))
    for net, match in rails.items():
        if not (run / "ir" / f"{net}.voltage.csv").is_file():
            raise CannotRun(f"no voltage table {run / 'ir' / f'{net}.voltage.csv'}")
        if float(match.group(2)) != limit:
            raise CannotRun(f"the run judged {net} against {match.group(2)}%, the configuration gives {limit}%")
        mapped = survey["rails"].get(net, {}).get("worst_mv")
        if mapped is None or abs(mapped - float(match.group(3))) > 0.006:
            raise CannotRun(f"the map in {args.map} does not match the run's worst {net} drop ({match.group(3)} mV)")
    sources = note(ir, "ir", "static", r"static, with ideal supplies: (.+)").group(1)
    if not all(re.fullmatch(FEED, part) for part in sources.split("; ")):
        raise CannotRun(f"cannot parse the ir note: static, with ideal supplies: {sources}")

    # Power by group
    groups = [(label, figure(report, name)) for name, label in GROUPS]
    total_mw = figure(report, "power_mw")
    if abs(sum(value for _, value in groups) - total_mw) > 0.01:
        raise CannotRun(f"the power groups add up to {sum(value for _, value in groups):.3f} mW, "
                        f"not the total {total_mw:.3f} mW")
    if not survey["clock_cells"]:
        raise CannotRun(f"the map in {args.map} lists no clock cell")
    added = Path(args.added_file).read_text().strip() if args.added_file else args.added.strip()

    # DOCUMENT
    picture = Path(args.out).with_suffix(".png")
    picture.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(paths[2], picture)
    database = ", ".join(f"``{name}``" for name in report["inputs"] if name.endswith(".odb"))
    period = float(periods[0].group(2))
    clocks = ", ".join(f"``{match.group(1)}`` at {float(match.group(2)):g} ns" for match in periods)
    title = f"IR drop of {args.label} at virus power"
    lines = [f".. Generated by scripts/signoff/ir_report.py from {run} and {args.map}.", "",
             title, "=" * len(title), ""]
    lines += paragraph(f"Power and static IR drop are taken over the testbench's ``{total.group(2)}`` run from "
                       f"{start:g} to {end:g} ns, the configuration's power window, which is {(end - start) / period:g} "
                       f"cycles of ``{periods[0].group(1)}`` out of the run's {length:g} ns. The run has {clocks}, "
                       f"and power is taken in mode ``{total.group(3)}`` at the {total.group(4)} corner. "
                       + (f"The bench check of the same run measured the steady window at {start:g} to {end:g} ns."
                          if bench else "The bench check did not run in this output folder, so the testbench's "
                          "own measure of the window is not in it."))
    lines += paragraph(f"The figures come from ``signoff`` {report['version']} (checks {', '.join(report['checks'])}, "
                       f"verdict {report['verdict']}) with its output in ``{run}``, on {database}. {args.origin}")

    lines += ["Power", "-----", ""]
    macros = ", ".join(macro["name"] for macro in config.get("macro", []))
    rated = ", ".join(f"{name} {value:g} mW" for name, value in config["power"].get("macro_mw", {}).items())
    lines += table(["Group", "Power (mW)", "Share"],
                   [[label, f"{value:.3f}", f"{100 * value / total_mw:.1f}%"] for label, value in groups]
                   + [["Total", f"{total_mw:.3f}", "100%"]])
    lines += paragraph(f"The groups are the power tool's own, as the command's report gives them, and they add up "
                       f"to the total. The macros are {macros}, counted at their Liberty power plus {rated} "
                       f"(``power.macro_mw``), so the power and the drop are estimates.")

    lines += ["Static IR drop", "--------------", ""]
    rows = []
    for net, match in rails.items():
        share = float(match.group(1))
        rows.append([net, f"{share:.3f}% ({match.group(3)} mV)", f"``{match.group(4)}`` ({match.group(5)}, {match.group(6)})",
                     f"{limit}%", f"{limit - share:.3f}%, {100 * share / limit:.0f}% of the limit used"])
    lines += table(["Rail", "Worst drop", "At (um)", "Limit", "Margin"], rows)
    worst_clock = survey["clock_cells"][0]
    lines += paragraph(f"The limit at clock cells is {args.clock_limit}% at virus power. The worst clock cell is "
                       f"``{worst_clock['cell']}`` ({worst_clock['master']}), {worst_clock['drop_pct']:.3f}% on "
                       f"{worst_clock['net']}, a margin of {args.clock_limit - worst_clock['drop_pct']:.3f}%.")
    lines += table(["Clock cell", "Cell", "Rail", "Drop", "At (um)", "Hierarchy"],
                   [[f"``{cell['cell']}``", cell["master"], cell["net"], f"{cell['drop_pct']:.3f}%",
                     f"{cell['x_um']:.3f}, {cell['y_um']:.3f}", cell["hierarchy"]] for cell in survey["clock_cells"][:5]])
    feeds = sources.replace("; ", " and ")
    bumps = config["power"].get("sources", {})
    if bumps:
        counted = " and ".join(f"{len(places)} {net} bumps on {', '.join(sorted({place[0] for place in places}))}"
                               for net, places in bumps.items())
        lines += paragraph(f"The level takes its supply from {counted} (the configuration's ``[power]`` sources). "
                           f"The ir check feeds {feeds}, each an ideal source.")
    else:
        lines += paragraph(f"The level takes its supply from its pins. The ir check feeds {feeds}, each an ideal source.")

    lines += ["Hot spots", "---------", ""]
    rule = survey["strap_rule"]
    medians = " and ".join(f"{rail['median_bin_mv']:.3f} mV on {net}" for net, rail in survey["rails"].items())
    straps = sum(spot["strap"] for spot in survey["bins"])
    lines += paragraph(f"The die is cut into {survey['bin_um']:g} um bins, and each bin takes the worst drop of the "
                       f"cells in it. The median bin drops {medians}. A bin is worth a strap when its drop on a rail "
                       f"is at least {rule['over_median']:g} times that rail's median and at least "
                       f"{100 * rule['share_of_limit']:g}% of the limit ({10 * supply * limit * rule['share_of_limit']:.2f} mV). "
                       f"{straps or 'None'} of the {len(survey['bins'])} worst bins {'meets' if straps == 1 else 'meet'} it. "
                       f"A cell without a module in its name is counted in the module of the nearest named cell "
                       f"that it connects to through small nets.")
    rows = []
    for spot in survey["bins"]:
        worst = max(spot["drop_mv"].values())
        rows.append([f"x {spot['x_um'][0]:g} to {spot['x_um'][1]:g}, y {spot['y_um'][0]:g} to {spot['y_um'][1]:g}",
                     *(f"{value:.3f}" for value in spot["drop_mv"].values()),
                     f"{100 * worst / (10 * supply * limit):.0f}%",
                     ", ".join(f"{group} {share:.0f}%" for group, share in spot["hierarchy"]) or "no standard cells",
                     ", ".join(spot["macros"]) or "none", "yes" if spot["strap"] else "no"])
    lines += table(["Bin (um)", *(f"{net} (mV)" for net in survey["rails"]), "Of the limit",
                    "Hierarchy by cell power", "Macros", "Strap"], rows)
    lines += [f".. image:: {picture.name}", ""]
    lines += paragraph(f"The map shows {' and '.join(survey['rails'])} from left to right, coloured from 0 to "
                       f"{survey['scale_mv']:.3f} mV (blue to red, as in the bar below it), grey where no cell is, "
                       f"with the worst bins outlined in white.")
    lines += paragraph(f"Added at the hot spots: {added}" if added else "Nothing was added at the hot spots.")

    lines += ["Lines from the report", "---------------------", "", "::", ""]
    for name, section in (("power", power), ("ir", ir)):
        lines += [f"   {name} {item['name']}: {item['text']}" for item in section["items"]]
        lines += [f"   {name} note: {text}" for text in section["notes"]]
    return "\n".join(lines) + "\n"


def main(args):
    label = f"{NAME} {args.label}"
    try:
        text = write(args)
    except KeyError as error:
        print(f"{label}: FAIL cannot run: no entry {error} in the configuration, the run's report or the map")
        return 2
    except (CannotRun, ValueError, OSError) as error:
        print(f"{label}: FAIL cannot run: {error}")
        return 2
    Path(args.out).write_text(text)
    print(f"{label}: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(arguments()))
