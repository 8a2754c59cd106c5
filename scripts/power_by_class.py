#!/usr/bin/env python3
"""Area and power by cell class"""

import argparse
import collections
import glob
import gzip
import json
import re
import sys


def fail(text):
    print(f"power: FAIL {text}", flush=True)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[: len(columns)] != columns:
                fail(f"{path} has columns {header}, not {columns}")
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"no rows in {path}")
    for number, row in enumerate(rows, 2):
        if len(row) < len(columns):
            fail(f"{path} line {number} has {len(row)} fields")
    return rows


def plain(name):
    return name.replace("\\", "")


def threshold_voltage(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "none"


def family(master):
    stem = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if stem.startswith(("DFF", "SDF")):
        return "DFF/SDF"
    if stem.startswith(("INV", "CKINV")):
        return "INV"
    for prefix in ("ICG", "HB", "BUF", "TAPCELL", "TIE", "XNOR", "XOR", "NAND", "NOR", "AND", "OAI", "AOI", "OA", "AO",
                   "OR", "MAJ", "DECAP", "FILLER"):
        if stem.startswith(prefix):
            return prefix
    return "other logic" if stem != master else "macro"


# Mean of the state leakage values of every cell, in W
# The kit gives no cell_leakage_power, only leakage per input state, so the states are weighted alike.
def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        in_group = False
        values = collections.defaultdict(list)
        unit = None
        try:
            with opener(path, "rt") as stream:
                for line in stream:
                    if unit is None:
                        match = re.search(r'leakage_power_unit\s*:\s*"?1?([a-zA-Z]+)"?', line)
                        if match:
                            unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(match.group(1))
                            if unit is None:
                                fail(f"unknown leakage unit in {path}")
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                        in_group = True
                        continue
                    if in_group:
                        match = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)\s*;", line)
                        if match and cell:
                            values[cell].append(float(match.group(1)))
                            in_group = False
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if unit is None or not values:
            fail(f"no leakage values in {path}")
        for name, states in values.items():
            leakage[name] = unit * sum(states) / len(states)
    return leakage


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def print_rows(title, groups, total_area, order=None):
    print(f"power: {title:<26} {'cells':>7} {'um2':>9} {'area%':>6} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total':>9} {'power%':>6}")
    keys = order if order else sorted(groups, key=lambda key: -groups[key]["total"])
    grand = sum(group["total"] for group in groups.values())
    for key in keys:
        if key not in groups:
            continue
        group = groups[key]
        area_share = 100.0 * group["area"] / total_area if total_area else 0.0
        power_share = 100.0 * group["total"] / grand if grand else 0.0
        print(f"power:   {key:<24} {group['cells']:7d} {group['area']:9.1f} {area_share:6.1f} "
              f"{milliwatts(group['internal'])} {milliwatts(group['switching'])} {milliwatts(group['leakage'])} "
              f"{milliwatts(group['total'])} {power_share:6.1f}")


def new_group():
    return {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(group, area, power):
    group["cells"] += 1
    group["area"] += area
    for key, value in power.items():
        group[key] += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance table of the cell breakdown")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off, in W")
    parser.add_argument("--figures", help="sign-off report with the total and macro power")
    parser.add_argument("--slacks", help="worst setup slack through every cell, in ps")
    parser.add_argument("--liberty", nargs="*", default=[], help="TT Liberty files of the LVT and RVT cells")
    parser.add_argument("--margins", default="0,30,60,100", help="slack margins of the threshold voltage estimate, ps")
    arguments = parser.parse_args()

    # Read the classes and the power of every instance
    classes = {}
    for name, master, cell_class, area in read_table(arguments.instances, ["instance", "master", "class", "area_um2"]):
        try:
            classes[plain(name)] = (master, cell_class, float(area))
        except ValueError:
            fail(f"bad area {area} for {name} in {arguments.instances}")
    print(f"power: {len(classes)} classified cells from {arguments.instances}", flush=True)
    power = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for row in read_table(arguments.power, columns):
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:6])
        except ValueError:
            fail(f"bad power values for {row[0]} in {arguments.power}")
        power[plain(row[0])] = (row[1], {"internal": internal, "switching": switching, "leakage": leakage,
                                         "total": total})
    print(f"power: {len(power)} instances with power from {arguments.power}", flush=True)

    # Check that both tables name the same standard cells
    missing = [name for name in classes if name not in power]
    if missing:
        fail(f"{len(missing)} classified cells have no power, first {missing[:5]}")
    mismatched = [name for name in classes if classes[name][0] != power[name][0]]
    if mismatched:
        fail(f"{len(mismatched)} cells have another master in the power table, first {mismatched[:5]}")

    # Sum by class, threshold voltage and family
    by_class = collections.defaultdict(new_group)
    by_class_vt = collections.defaultdict(new_group)
    by_class_family = collections.defaultdict(new_group)
    by_vt = collections.defaultdict(new_group)
    unclassified = collections.defaultdict(new_group)
    for name, (master, values) in power.items():
        if name in classes:
            _, cell_class, area = classes[name]
            if cell_class == "taps_ties" and master.startswith("TAPCELL"):
                cell_class = "taps"
            elif cell_class == "taps_ties":
                cell_class = "ties"
            add(by_class[cell_class], area, values)
            add(by_class_vt[f"{cell_class} {threshold_voltage(master)}"], area, values)
            add(by_class_family[f"{cell_class} {family(master)}"], area, values)
            add(by_vt[threshold_voltage(master)], area, values)
        else:
            kind = family(master)
            add(unclassified["macros" if kind == "macro" else "fill and decap"], 0.0, values)
    cell_area = sum(group["area"] for key, group in by_class.items() if key != "taps")
    cell_power = sum(group["total"] for group in by_class.values())
    macro_power = unclassified["macros"]["total"]
    print(f"power: standard cells without taps {cell_area:.1f} um2, standard cells {cell_power * 1e3:.3f} mW, "
          f"macros {macro_power * 1e3:.3f} mW, fill and decap {unclassified['fill and decap']['total'] * 1e3:.3f} mW, "
          f"total {(cell_power + macro_power + unclassified['fill and decap']['total']) * 1e3:.3f} mW")
    if arguments.figures:
        try:
            with open(arguments.figures) as stream:
                figures = json.load(stream)["figures"]
            total = figures["power_mw"]
            macros = figures["macro_power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"no power figures in {arguments.figures}: {error}")
        # The sign-off counts part of the macro power outside the instance table, so the gap is shown.
        print(f"power: the sign-off reports {total:.3f} mW in all and {macros:.3f} mW in the macros, "
              f"{macros - macro_power * 1e3:.3f} mW of it outside the instance table, "
              f"{total - macros:.3f} mW in the standard cells")
    print("power: power in mW, area shares of the cells without taps, power shares of the standard cells")
    order = ["function", "scan_swap", "taps", "ties", "clock_tree", "scan_en_tree", "setup_repair", "hold",
             "port_buffers", "spare", "other"]
    print_rows("by class", by_class, cell_area, order)
    print_rows("by threshold voltage", by_vt, cell_area)
    print_rows("by class and Vt", by_class_vt, cell_area,
               [f"{cell_class} {vt}" for cell_class in order for vt in ("LVT", "RVT", "SLVT", "none")])
    print_rows("by class and family", by_class_family, cell_area,
               sorted(by_class_family, key=lambda key: (order.index(key.split()[0]), -by_class_family[key]["total"])))
    print_rows("macros, fill and decap", unclassified, cell_area)

    # Leakage share of the LVT cells
    all_leakage = sum(group["leakage"] for group in by_class.values()) + sum(
        group["leakage"] for group in unclassified.values())
    lvt_leakage = by_vt["LVT"]["leakage"]
    print(f"power: LVT cells leak {lvt_leakage * 1e3:.3f} mW, {100.0 * lvt_leakage / all_leakage:.1f}% of all "
          f"leakage ({all_leakage * 1e3:.3f} mW) and {100.0 * lvt_leakage / by_vt['LVT']['total']:.1f}% of their own "
          f"power")

    if not arguments.slacks:
        return
    if not arguments.liberty:
        fail("the LVT estimate needs the TT Liberty files")

    # Estimate the leakage that RVT twins of the LVT non-clock cells would save
    libraries = sorted(set(path for pattern in arguments.liberty for path in glob.glob(pattern)))
    if not libraries:
        fail(f"no Liberty files match {' '.join(arguments.liberty)}")
    leakage = liberty_leakage(libraries)
    print(f"power: TT leakage of {len(leakage)} Liberty cells", flush=True)
    slacks = {}
    for name, slack in read_table(arguments.slacks, ["instance", "slack_ps"]):
        try:
            slacks[plain(name)] = float(slack) if slack else None
        except ValueError:
            fail(f"bad slack {slack} for {name} in {arguments.slacks}")
    margins = [float(margin) for margin in arguments.margins.split(",")]
    saved = collections.defaultdict(lambda: [0, 0.0, 0.0])
    no_twin = set()
    for name, (master, cell_class, area) in classes.items():
        if threshold_voltage(master) != "LVT" or cell_class == "clock_tree":
            continue
        twin = re.sub(r"_L$", "_R", master)
        if master not in leakage or twin not in leakage:
            no_twin.add(master)
            continue
        liberty_saving = leakage[master] - leakage[twin]
        measured = power[name][1]["leakage"]
        scaled_saving = measured * (1.0 - leakage[twin] / leakage[master]) if leakage[master] else 0.0
        slack = slacks.get(name)
        keys = ["every LVT non-clock cell"]
        if slack is None:
            keys.append("no timed path")
        else:
            keys += [f"slack over {margin:g} ps" for margin in margins if slack > margin]
        for key in keys:
            saved[key][0] += 1
            saved[key][1] += liberty_saving
            saved[key][2] += scaled_saving
    if no_twin:
        print(f"power: no TT leakage or RVT twin for {sorted(no_twin)}")
    print(f"power: {'LVT to RVT swap':<26} {'cells':>7} {'Liberty mW':>11} {'scaled mW':>10}")
    for key in ["every LVT non-clock cell", "no timed path"] + [f"slack over {margin:g} ps" for margin in margins]:
        cells, liberty_saving, scaled_saving = saved[key]
        print(f"power:   {key:<24} {cells:7d} {liberty_saving * 1e3:11.3f} {scaled_saving * 1e3:10.3f}")
    print("power: Liberty saving is the state mean at TT, the scaled saving applies the Liberty ratio to the "
          "sign-off leakage of each cell")


if __name__ == "__main__":
    main()
