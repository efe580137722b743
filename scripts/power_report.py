#!/usr/bin/env python3
# Power by kind and by unit from sign-off's power runs

import csv
import json
import re
import sys
import tomllib

USAGE = "usage: power_report.py LABEL=SIGNOFF_OUT_DIR=LIMITS_TOML [...]"


def fail(text):
    print(f"power_report: FAIL {text}", file=sys.stderr)
    sys.exit(1)


# Name the unit of an instance, as the flow does
# Cells of the eight groups and windows count under one unit each; the tree,
# the memory branches and hold repair have their own lines.
def unit_of(name):
    name = name.replace("\\", "")
    if re.match(r"^(clkbuf|clkload|memory_clock)", name):
        return "clock tree and memory branches"
    if re.match(r"^hold[0-9]+$", name):
        return "hold buffers"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"^(FILLER|TAP|PHY)", name):
        return "fill and taps"
    parts = name.split(".")
    path = []
    for part in parts[:-1]:
        path.append(re.sub(r"\[[0-9]+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(path)
    return "top (ports, repair buffers)"


# Read one run: the figures, the memory estimates and every instance
def read_run(folder, limits_path):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{folder}/report.json lacks {', '.join(missing)}")
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{limits_path} has no [power] macro_mw")
    memory = {"estimate": 0.0, "leakage": 0.0, "clock pins": 0.0, "other": 0.0}
    units = {}
    rows = 0
    try:
        with open(f"{folder}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows += 1
                total = float(row["total_w"]) * 1e3
                if row["cell"] in estimates:
                    memory["estimate"] += estimates[row["cell"]]
                    memory["leakage"] += float(row["leakage_w"]) * 1e3
                    memory["clock pins"] += float(row["internal_w"]) * 1e3
                    memory["other"] += float(row["switching_w"]) * 1e3
                    continue
                unit = unit_of(row["instance"])
                units[unit] = units.get(unit, 0.0) + total
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {folder}/power/instances.tsv: {error}")
    if rows == 0:
        fail(f"{folder}/power/instances.tsv holds no instance")
    memory_total = sum(memory.values())
    if abs(memory_total - figures["macro_power_mw"]) > 0.05:
        fail(f"{folder}: memories sum to {memory_total:.2f} mW, sign-off gives {figures['macro_power_mw']:.2f}")
    logic_total = sum(units.values())
    logic_figure = figures["power_mw"] - figures["macro_power_mw"]
    if abs(logic_total - logic_figure) > 0.05:
        fail(f"{folder}: instances sum to {logic_total:.2f} mW of logic, sign-off gives {logic_figure:.2f}")
    kinds = {
        "memories, the specification's estimate": memory["estimate"],
        "memories, leakage": memory["leakage"],
        "memories, clock pins": memory["clock pins"],
        "memories, output nets": memory["other"],
        "clock network": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "total": figures["power_mw"],
        "leakage of the standard cells (within the above)": figures["leakage_power_mw"] - memory["leakage"],
    }
    return {"kinds": kinds, "units": units, "period": figures["workload_ns"]}


# Print one table in reStructuredText
def print_table(title, names, runs, labels, key):
    width = max(len(name) for name in names + [title])
    print(f"{'=' * width}  " + "  ".join("=" * max(10, len(label)) for label in labels))
    print(f"{title:<{width}}  " + "  ".join(f"{label:>{max(10, len(label))}}" for label in labels))
    print(f"{'=' * width}  " + "  ".join("=" * max(10, len(label)) for label in labels))
    for name in names:
        cells = []
        for run, label in zip(runs, labels):
            value = run[key].get(name)
            text = "" if value is None else f"{value:.2f}"
            cells.append(f"{text:>{max(10, len(label))}}")
        print(f"{name:<{width}}  " + "  ".join(cells))
    print(f"{'=' * width}  " + "  ".join("=" * max(10, len(label)) for label in labels))
    print()


def main():
    if len(sys.argv) < 2:
        fail(USAGE)
    labels = []
    runs = []
    for argument in sys.argv[1:]:
        parts = argument.split("=")
        if len(parts) != 3:
            fail(USAGE)
        label, folder, limits_path = parts
        print(f"power_report: reading {folder} as {label}", file=sys.stderr)
        labels.append(label)
        runs.append(read_run(folder, limits_path))
    kind_names = list(runs[0]["kinds"].keys())
    print_table("Power by kind (mW)", kind_names, runs, labels, "kinds")
    units = sorted({unit for run in runs for unit in run["units"]},
                   key=lambda unit: -max(run["units"].get(unit, 0.0) for run in runs))
    print_table("Logic power by unit (mW)", units, runs, labels, "units")


if __name__ == "__main__":
    main()
