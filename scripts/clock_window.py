#!/usr/bin/env python3
# =============================================================================
# clock_window.py -- lowest clk_core latest leaf that the windows allow
# =============================================================================
"""Reads clock_sinks.tcl tables (func and shift, one corner) and the
crossing report's func tables at SS and FF, and finds the lowest latest
clk_core leaf that a common shift of the clk_core tree plus a delay of zero
or more on each clk_core sink can reach while every leaf of the shift tree
stays within the shift window of the latest divided leaf, every crossing
pair stays within the crossing window at SS and FF, and no sink is made
earlier.  The delays are taken as continuous, so the figure is a bound on
what delay stages can reach, not a design."""

import argparse
import csv
import sys


def fail(message):
    print(f"CLOCK_WINDOW ERROR: {message}")
    sys.exit(1)


def read_sinks(path):
    trees = {}
    with open(path) as table:
        for number, row in enumerate(csv.reader(table, delimiter="\t"), 1):
            if len(row) != 8:
                fail(f"{path}:{number}: {len(row)} fields, not 8")
            try:
                trees.setdefault(row[0], {})[row[1].replace("\\", "")] = float(row[3])
            except ValueError:
                fail(f"{path}:{number}: arrival '{row[3]}' is no number")
    for tree in ("clk_core", "clk_half", "clk_quarter"):
        if not trees.get(tree):
            fail(f"{path}: no sink of {tree}")
    return trees


def read_pairs(path, window, scale):
    """Bounds on the delay added to each clk_core sink, in SS picoseconds."""
    low, high = {}, {}
    with open(path) as table:
        rows = [row for row in csv.reader(table, delimiter="\t") if row and not row[0].startswith("#")]
    if not rows or rows[0][:3] != ["kind", "launch_clock", "capture_clock"]:
        fail(f"{path}: no crossing table header")
    head = rows[0]
    for number, row in enumerate(rows[1:], 2):
        entry = dict(zip(head, row))
        if len(row) != len(head):
            fail(f"{path}: row {number} has {len(row)} fields")
        if entry["kind"] != "sync":
            continue
        for key in ("late", "early"):
            if entry[key] == "-":
                continue
            difference = float(entry[key])
            if entry["launch_clock"] == "clk_core":
                name, lower, upper = entry["launch"], difference - window, difference + window
            elif entry["capture_clock"] == "clk_core":
                name, lower, upper = entry["capture"], -window - difference, window - difference
            else:
                continue
            name = name.replace("\\", "")
            low[name] = max(low.get(name, -1e9), lower / scale)
            high[name] = min(high.get(name, 1e9), upper / scale)
    return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--pairs-ss", required=True)
    parser.add_argument("--pairs-ff", required=True)
    parser.add_argument("--ff-ratio", type=float, default=0.65,
                        help="delay of one stage at FF over its delay at SS")
    parser.add_argument("--crossing", type=float, default=45.0)
    parser.add_argument("--shift-skew", type=float, default=75.0)
    parser.add_argument("--list", type=int, default=8)
    parser.add_argument("--tree-only", action="store_true",
                        help="shift the whole clk_core tree only, with no delay on single sinks")
    arguments = parser.parse_args()

    func = read_sinks(arguments.func)
    shift = read_sinks(arguments.shift)
    core = func["clk_core"]
    divided = [arrival for tree in ("clk_half", "clk_quarter") for arrival in shift[tree].values()]
    earliest, latest = min(divided), max(divided)
    low_ss, high_ss = read_pairs(arguments.pairs_ss, arguments.crossing, 1.0)
    low_ff, high_ff = read_pairs(arguments.pairs_ff, arguments.crossing, arguments.ff_ratio)
    crossing = set(low_ss) | set(low_ff)
    missing = sorted(name for name in crossing if name not in core)
    if missing:
        fail(f"{len(missing)} crossing clk_core sinks not in {arguments.func}, first {missing[0]}")
    low = {name: max(low_ss.get(name, -1e9), low_ff.get(name, -1e9)) for name in crossing}
    high = {name: min(high_ss.get(name, 1e9), high_ff.get(name, 1e9)) for name in crossing}

    def solve(offset):
        result = []
        for name, arrival in core.items():
            need = max(offset, latest - arguments.shift_skew - arrival, low.get(name, -1e9))
            if arguments.tree_only and need > offset + 1e-9:
                return None
            limit = min(earliest + arguments.shift_skew - arrival, high.get(name, 1e9))
            if need > limit + 1e-9:
                return None
            reason = "crossing" if need == low.get(name) else ("shift" if need > offset else "tree")
            result.append((arrival + need, arrival, name, reason))
        return sorted(result, reverse=True)

    best = None
    for step in range(-2000, 1001):
        result = solve(step / 10.0)
        if result is not None and (best is None or result[0][0] <= best[1][0][0] + 1e-9):
            best = (step / 10.0, result)

    print(f"divided shift leaves   {earliest:7.1f} to {latest:7.1f} ps")
    print(f"clk_core sinks         {min(core.values()):7.1f} to {max(core.values()):7.1f} ps, "
          f"{len(crossing)} in crossing pairs")
    print(f"windows                crossing {arguments.crossing} ps at SS and FF, shift {arguments.shift_skew} ps")
    if best is None:
        print("no tree shift and sink delays meet every window")
        print("CLOCK_WINDOW none")
        return
    offset, result = best
    print(f"tree shift             {offset:+7.1f} ps")
    print(f"sinks delayed          {sum(1 for entry in result if entry[0] > entry[1] + offset + 1e-9)}")
    print("latest sinks (ps): after, before, reason, sink")
    for after, before, name, reason in result[:arguments.list]:
        print(f"  {after:7.1f} {before:7.1f}  {reason:8s} {name}")
    print(f"CLOCK_WINDOW {result[0][0]:.1f}")


if __name__ == "__main__":
    main()
