# Trunk plan tables

import argparse
import csv
import sys
import textwrap
from pathlib import Path

REGIONS = [
    ("clk_line", "gclk_ingress", "ingress write"),
    ("clk_line", "gclk_queue", "queues and scheduler"),
    ("clk_line", "gclk_encap", "encapsulator"),
    ("clk_line", "gclk_dist", "distributor"),
    ("clk_line", "ungated", "ungated leaves"),
    ("clk_line", "all", "whole clock"),
    ("clk_fab", "all", "whole tree"),
]
GATES = ["gclk_ingress", "gclk_queue", "gclk_encap", "gclk_dist"]
REGION_FIELDS = ["mode", "corner", "clock", "region", "sinks", "macros", "early_min", "late_min", "late_max",
                 "skew", "earliest", "latest"]
GATE_FIELDS = ["mode", "corner", "region", "gate", "clock_early", "clock_late", "output_late", "enable_slack"]
CELL_FIELDS = ["mode", "corner", "clock", "level", "instance", "cell", "flavour", "role", "driver", "feeds",
               "layers", "output_late"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the trunk plan's runs into its tables")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--corners", required=True, help="corner:process pairs, such as 'slow:SS fast:FF'")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--insertion-limit", required=True, type=float)
    parser.add_argument("--skew-limit", required=True, type=float)
    return parser.parse_args()


def read_run(path, mode, process, failures):
    figures = {"region": {}, "gate": {}, "cell": []}
    if not path.exists():
        failures.append(f"{mode} at {process}: no figures, the run wrote no {path.name}")
        return figures
    done = False
    with path.open() as table:
        for number, fields in enumerate(csv.reader(table, delimiter="\t"), 1):
            kind, rest = fields[0], fields[1:]
            if kind == "region" and len(rest) == len(REGION_FIELDS):
                row = dict(zip(REGION_FIELDS, rest))
                figures["region"][(row["clock"], row["region"])] = row
            elif kind == "gate" and len(rest) == len(GATE_FIELDS):
                row = dict(zip(GATE_FIELDS, rest))
                figures["gate"][row["region"]] = row
            elif kind == "cell" and len(rest) == len(CELL_FIELDS):
                figures["cell"].append(dict(zip(CELL_FIELDS, rest)))
            elif kind == "done":
                done = True
            else:
                failures.append(f"{mode} at {process}: line {number} of {path.name} can't be read")
    if not done:
        failures.append(f"{mode} at {process}: the run stopped before every figure was read (see its log)")
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def check(runs, processes, insertion_limit, skew_limit):
    failures = []
    for (mode, process), figures in runs.items():
        for clock, region, _ in REGIONS:
            row = figures["region"].get((clock, region))
            name = f"{clock} {region} at {process} in {mode}"
            if row is None or number(row["sinks"]) is None:
                failures.append(f"{name}: insertion can't be read")
                continue
            if int(row["sinks"]) == 0:
                failures.append(f"{name}: no sinks")
            late_max, skew = number(row["late_max"]), number(row["skew"])
            if late_max is None or skew is None:
                failures.append(f"{name}: insertion can't be read")
                continue
            if mode == "func" and region == "all":
                if late_max > insertion_limit:
                    failures.append(f"{clock} insertion at {process} in func {late_max:.1f} ps, "
                                    f"over {insertion_limit:g} ps")
                if skew > skew_limit:
                    failures.append(f"{clock} skew at {process} in func {skew:.1f} ps, over {skew_limit:g} ps")
        for region in GATES:
            row = figures["gate"].get(region)
            if row is None or number(row["clock_late"]) is None or number(row["output_late"]) is None:
                failures.append(f"gate of {region} at {process} in {mode}: clock arrival can't be read")
                continue
            if mode == "func":
                slack = number(row["enable_slack"])
                if slack is None:
                    failures.append(f"gate of {region} at {process}: enable slack can't be read")
                elif slack < 0:
                    failures.append(f"gate of {region} at {process}: enable slack {slack:.1f} ps, below 0")
    trunks = {key: [(cell["instance"], cell["cell"], cell["layers"]) for cell in figures["cell"]]
              for key, figures in runs.items() if figures["cell"]}
    if len(set(map(tuple, trunks.values()))) > 1:
        failures.append("the trunk cells differ between runs, so they did not read one database")
    if not trunks:
        failures.append("no trunk cells can be read")
    return failures


def write_tables(folder, runs, processes):
    with (folder / "trunk_plan.csv").open("w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["mode", "corner", "clock", "region", "sinks", "macros", "insertion_min_ps",
                        "leaf_late_min_ps", "insertion_max_ps", "skew_ps", "gate", "gate_clock_pin_ps",
                        "gate_output_ps", "enable_slack_ps", "earliest_pin", "latest_pin"])
        for (mode, process), figures in runs.items():
            for clock, region, _ in REGIONS:
                row = figures["region"].get((clock, region))
                if row is None:
                    continue
                gate = figures["gate"].get(region, {})
                table.writerow([mode, process, clock, region, row["sinks"], row["macros"], row["early_min"],
                                row["late_min"], row["late_max"], row["skew"], gate.get("gate", ""),
                                gate.get("clock_late", ""), gate.get("output_late", ""),
                                gate.get("enable_slack", ""), row["earliest"], row["latest"]])

    cells = trunk_cells(runs, processes)
    with (folder / "trunk_cells.csv").open("w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["clock", "level", "instance", "cell", "flavour", "role", "driver", "feeds", "layers_um"]
                       + [f"output_{mode}_{process}_ps" for mode in ("func", "shift") for process in processes])
        for cell in cells:
            table.writerow([cell[field] for field in ("clock", "level", "instance", "cell", "flavour", "role",
                                                      "driver", "feeds", "layers")]
                           + [cell["arrivals"].get((mode, process), "") for mode in ("func", "shift")
                              for process in processes])


def trunk_cells(runs, processes):
    cells = {}
    for (mode, process), figures in runs.items():
        for cell in figures["cell"]:
            entry = cells.setdefault(cell["instance"], dict(cell, arrivals={}))
            entry["arrivals"][(mode, process)] = cell["output_late"]
    return list(cells.values())


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def literal(text):
    return f"``{text}``" if text else ""


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def region_rows(runs, mode, processes):
    rows = []
    for clock, region, title in REGIONS:
        row = [clock, title if region in ("all", "ungated") else f"{title} ({region})"]
        sinks = ""
        for process in processes:
            figures = runs.get((mode, process), {"region": {}})["region"].get((clock, region))
            if figures is None:
                row += ["(not read)", ""]
                continue
            sinks = f"{int(figures['sinks']):,}"
            row += [f"{figures['early_min']} to {figures['late_max']}", figures["skew"]]
        rows.append(row[:2] + [sinks] + row[2:])
    return rows


def write_fragment(path, runs, processes, arguments, failures):
    spread = " and ".join(processes)
    lines = [
        f".. Generated by ``make trunk-plan CLOCK_DB={arguments.database}`` from the routed database and its "
        f"parasitics ({arguments.spef}). Do not edit.",
        "",
    ]
    lines += paragraph(
        "The figures below are read from the routed layout with its extracted parasitics, at the rising edge of "
        "every register and macro clock pin, one corner and one mode a run. Insertion runs from the earliest "
        "early arrival to the latest late arrival, and skew is their difference, so it carries the 5% derates.")
    lines += paragraph(
        f"In func the insertion of clk_line and of clk_fab must stay within {arguments.insertion_limit:g} ps and "
        f"their skew within {arguments.skew_limit:g} ps at {spread}, and every gate enable must meet setup. In "
        "shift the same trees are driven from scan_clk through the root muxes, and their figures are reported "
        "without a limit. There the plan fails only where a tree loses its clock, a region has no sinks or a gate "
        "is not held open. In both modes a figure that can't be read fails the plan.")
    header = ["Clock", "Region", "Sinks"]
    for process in processes:
        header += [f"Insertion at {process} (ps)", f"Skew at {process} (ps)"]
    widths = [10, 24, 8] + [17, 10] * len(processes)
    lines += list_table("Insertion and skew in func", widths, header, region_rows(runs, "func", processes))
    lines += list_table("Insertion and skew in shift", widths, header, region_rows(runs, "shift", processes))

    header = ["Gate"]
    rows = []
    for process in processes:
        header += [f"Clock pin at {process} (ps)", f"Output at {process} (ps)", f"Enable slack at {process} (ps)"]
    for region in GATES:
        row = [region]
        for process in processes:
            gate = runs.get(("func", process), {"gate": {}})["gate"].get(region)
            row += [gate["clock_late"], gate["output_late"], gate["enable_slack"]] if gate else ["(not read)"] * 3
        rows.append(row)
    lines += paragraph("Each gate's arrivals are late arrivals in func, at its clock pin on the trunk and at its "
                       "output. The enable slack is the setup slack of the path from the enable register to the gate.")
    lines += list_table("Regional gates in func", [14] + [12, 12, 12] * len(processes), header, rows)

    first = processes[0]
    rows = []
    for cell in trunk_cells(runs, processes):
        feeds = ["clk_fab tree" if region == "tree" else region for region in cell["feeds"].split()]
        driver = literal(cell["driver"]) or f"{cell['clock']} port"
        rows.append([cell["clock"], cell["level"], literal(cell["instance"]), literal(cell["cell"]), cell["flavour"],
                     cell["role"], driver, ", ".join(feeds), cell["layers"] or "(none)",
                     cell["arrivals"].get(("func", first), ""), cell["arrivals"].get(("shift", first), "")])
    lines += paragraph("The trunk runs from each root mux to every gate and, for the ungated leaves, down the path "
                       "they share as far as the flow keeps its cells untouched. The layers are those of the wire "
                       "that the cell drives, with their lengths in um, and the arrival is the late one at the "
                       f"cell's output at {first}.")
    lines += list_table("Trunk cells", [8, 5, 24, 18, 4, 9, 24, 18, 20, 8, 8],
                        ["Clock", "Level", "Instance", "Cell", "Vt", "Role", "Fed by", "Feeds", "Wire layers (um)",
                         f"Func at {first} (ps)", f"Shift at {first} (ps)"], rows)

    if failures:
        lines += paragraph("These figures miss their limits or could not be read:")
        lines.extend(f"- {failure}" for failure in failures)
        lines.append("")
    else:
        lines += paragraph("Every figure was read, and every limit is met.")
    path.write_text("\n".join(lines))


def main():
    arguments = parse_arguments()
    pairs = [pair.split(":") for pair in arguments.corners.split()]
    processes = [process for _, process in pairs]
    failures = []
    runs = {}
    for mode in ("func", "shift"):
        for corner, process in pairs:
            path = arguments.folder / f"trunk_plan_{mode}_{corner}.tsv"
            runs[(mode, process)] = read_run(path, mode, process, failures)
    failures += check(runs, processes, arguments.insertion_limit, arguments.skew_limit)

    write_tables(arguments.folder, runs, processes)
    write_fragment(arguments.folder / "trunk_plan.rst", runs, processes, arguments, failures)
    print(f"trunk plan: tables in {arguments.folder}/trunk_plan.csv and trunk_cells.csv, "
          f"fragment in {arguments.folder}/trunk_plan.rst")

    for failure in failures:
        print(f"trunk plan: FAIL {failure}")
    if failures:
        return 1
    print(f"trunk plan: PASS (func insertion at most {arguments.insertion_limit:g} ps and skew at most "
          f"{arguments.skew_limit:g} ps at {' and '.join(processes)}, every enable met, every figure read)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
