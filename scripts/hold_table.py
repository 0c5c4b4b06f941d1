#!/usr/bin/env python3
"""Hold buffers of a routed level by the pins that their trees end at, with each group's hold slack before repair
and the flow's hold slack against the sign-off's, from the tables of scripts/hold_table.tcl and a sign-off run."""

import argparse
import csv
import json
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  can't run: {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def signoff_hold(folder, mode):
    path = folder / "timing" / mode / "FF" / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    with path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 6 or number(fields[4]) is None:
                    fail(f"{path}: unparsed line {line.strip()}")
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6] if len(fields) > 6 else "")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def group_of(row):
    kind = row["kind"]
    if kind != "scan_in":
        return {"sram": "SRAM pins", "partition": "partition pins", "data_in": "data inputs (D)",
                "logic": "logic inputs", "flop_other": "other flop pins"}.get(kind, kind)
    if row["launch_clock_net"] == "port":
        return "scan inputs from ports"
    if row["launch_clock_net"] == "":
        return "scan inputs behind logic"
    same_unit = row["launch"].split(".")[0].split("/")[0] == row["end"].split(".")[0].split("/")[0]
    same_branch = row["launch_clock_net"] == row["capture_clock_net"]
    if same_unit and same_branch:
        return "scan inputs, one branch"
    if same_unit:
        return "scan stitches across branches"
    return "scan stitches across units"


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, type=Path, help="folder of scripts/hold_table.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off run folder")
    parser.add_argument("--margin", required=True, type=float, help="the flow's hold repair margin, ps")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    trees = read_tsv(args.tables / "trees.tsv")
    ends = read_tsv(args.tables / "ends.tsv")
    routed = {}
    routed_path = args.tables / "routed.tsv"
    if not routed_path.is_file():
        fail(f"{routed_path} is missing")
    with routed_path.open() as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            routed[name.replace("\\", "")] = float(value)
    func = signoff_hold(args.signoff, "func")
    shift = signoff_hold(args.signoff, "shift")
    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]

    # buffers of a tree shared out over its ends
    buffers = {}
    groups = {}
    for row in ends:
        group = group_of(row)
        row["group"] = group
        groups.setdefault(group, []).append(row)
        buffers[group] = buffers.get(group, 0.0) + float(row["tree_buffers"]) / float(row["tree_ends"])

    total = sum(int(tree["buffers"]) for tree in trees)
    print(f"{args.level}: {total} hold buffers in {len(trees)} trees, {len(ends)} ends")
    print(f"placed cells {figures['placed_cells']}, cell area {figures['cell_area_um2']:.1f} um2, "
          f"wire {figures['wire_length_um']:.0f} um, power {figures['power_mw']:.2f} mW "
          f"(without macros {figures['power_mw'] - figures['macro_power_mw']:.2f} mW)")
    header = ("group", "ends", "buffers", "slack<0", "0..margin", ">=margin", "slack med", "slack min",
              "launch", "capture", "skew", "crpr", "clk-q", "wire", "hold", "unc")
    print("\t".join(header))
    for group in sorted(groups, key=lambda name: -buffers[name]):
        rows = [row for row in groups[group] if number(row["slack"]) is not None]
        slacks = [float(row["slack"]) for row in rows]
        field = lambda name: median([float(row[name]) for row in rows])
        below = sum(1 for value in slacks if value < 0)
        band = sum(1 for value in slacks if 0 <= value < args.margin)
        print("\t".join([group, str(len(groups[group])), f"{buffers[group]:.0f}", str(below), str(band),
                         str(len(slacks) - below - band), f"{median(slacks):.1f}",
                         f"{min(slacks):.1f}" if slacks else "-", f"{field('launch_clock'):.1f}",
                         f"{field('capture_clock'):.1f}",
                         f"{median([float(r['capture_clock']) - float(r['launch_clock']) for r in rows]):.1f}",
                         f"{field('crpr'):.1f}", f"{field('clock_to_output'):.1f}", f"{field('data_delay'):.1f}",
                         f"{field('hold_time'):.1f}", f"{field('uncertainty'):.1f}"]))

    # the flow's hold slack on its own extraction of the routed layout against the sign-off's, at the ends that
    # both time, from input ports and from registers apart
    for mode, signoff in (("func", func), ("shift", shift)):
        pairs = [(routed[name] - slack, name, routed[name], slack, "/" not in start)
                 for name, (slack, start) in signoff.items() if name in routed]
        if not pairs:
            fail(f"no end of the sign-off's {mode} run is timed by the flow")
        print(f"{mode} FF: {len(pairs)} ends in both, flow minus sign-off median {median([p[0] for p in pairs]):+.1f} ps")
        for label, from_port in (("from ports", True), ("from registers", False)):
            near = sorted((pair for pair in pairs if pair[3] < 40 and pair[4] == from_port), reverse=True)
            if near:
                worst = near[0]
                print(f"  {label}, sign-off under 40 ps: {len(near)} ends, largest {worst[0]:+.1f} ps at {worst[1]} "
                      f"(flow {worst[2]:.1f}, sign-off {worst[3]:.1f}), median {median([p[0] for p in near]):+.1f} ps")
            else:
                print(f"  {label}, sign-off under 40 ps: no end")


if __name__ == "__main__":
    main()
