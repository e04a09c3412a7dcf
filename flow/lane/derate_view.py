"""Puts the lane's own OCV derates into the check arcs of its timing view."""

import argparse
import gzip
import re
import sys

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", "")


def sdc_derates(path):
    """Early and late factors, which must be the same for cells and nets."""
    factors = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+(" + NUMBER + r")\s*$",
                             line)
            if match:
                factors[(match.group(1), match.group(2))] = float(match.group(3))
    for bound in ("early", "late"):
        cell = factors.get((bound, "cell_delay"))
        net = factors.get((bound, "net_delay"))
        if cell is None or net is None or cell != net:
            sys.exit(f"derate_view: {path} gives no single {bound} derate for cells and nets")
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def largest_hold(paths):
    """Largest hold constraint of any cell in the libraries."""
    largest = None
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"timing_type\s*:\s*\"?hold_(?:rising|falling)\"?\s*;(.*?)(?=timing_type|\Z)", text,
                                 re.S):
            for table in re.findall(r"values\s*\((.*?)\)\s*;", match.group(1), re.S):
                for value in re.findall(NUMBER, table):
                    largest = float(value) if largest is None else max(largest, float(value))
    if largest is None:
        sys.exit("derate_view: no hold constraint in the cell libraries")
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="view written by write_timing_model")
    parser.add_argument("output")
    parser.add_argument("--sdc", required=True, help="the lane's constraints, for the derates")
    parser.add_argument("--libraries", nargs="+", required=True, help="cell libraries of the corner")
    arguments = parser.parse_args()

    early, late = sdc_derates(arguments.sdc)
    hold_bound = largest_hold(arguments.libraries)
    with open(arguments.view) as handle:
        raw = handle.read().split("\n")

    # A table written over several lines is joined into one.
    lines = []
    for line in raw:
        if lines and re.match(r"\s*values\s*\(", lines[-1]) and not re.search(r"\)\s*;\s*$", lines[-1]):
            lines[-1] = lines[-1].rstrip().rstrip("\\") + " " + line.strip()
        else:
            lines.append(line)

    # CLOCK INSERTION
    # The largest insertion to any register, from the clock pin's
    # max_clock_tree_path. A view without a clock tree has ideal clocks.
    insertion = 0.0
    tree_arcs = 0
    for index, line in enumerate(lines):
        if re.match(r"\s*timing_type\s*:\s*max_clock_tree_path\s*;", line):
            tree_arcs += 1
            for following in lines[index:index + 12]:
                match = re.match(r"\s*values\s*\(\s*\"(" + NUMBER + r")\"\s*\)\s*;", following)
                if match:
                    insertion = max(insertion, float(match.group(1)))

    # CHECK ARCS
    # A setup arc is V = D - L + s for the pin's worst data delay D, clock
    # insertion L and setup time s, so the derated check late * D - early * L
    # + s is at most late * V + (late - early) * L for s >= 0. A hold arc is
    # H = L - D + h, and late * L - early * D + h is at most
    # early * H + (late - early) * L + (1 - early) * h with the largest h.
    # The largest L stands for every register's, which only adds margin.
    setup_offset = (late - early) * insertion
    hold_offset = (late - early) * insertion + (1.0 - early) * hold_bound
    kind = None
    counts = {"setup": 0, "hold": 0}
    output = []
    for line in lines:
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            kind = "setup" if timing_type.startswith("setup_") else "hold" if timing_type.startswith("hold_") else None
            if timing_type.startswith(("recovery_", "removal_", "skew_", "nochange_", "non_seq_")):
                sys.exit(f"derate_view: {arguments.view} has a {timing_type} arc, which this script does not derate")
        if re.match(r"\s*timing\s*\(\s*\)", line) or re.match(r"\s*pin\s*\(", line):
            kind = None
        values = re.match(r"(\s*values\s*\()(.*)(\)\s*;\s*)$", line)
        if kind and values:
            def scale(number):
                value = float(number.group(0))
                if kind == "setup":
                    return f"{late * value + setup_offset:.5f}"
                return f"{early * value + hold_offset:.5f}"
            line = values.group(1) + re.sub(NUMBER, scale, values.group(2)) + values.group(3)
            counts[kind] += 1
        elif kind and re.match(r"\s*values\s*\(", line):
            sys.exit(f"derate_view: unparsed table in {arguments.view}: {line.strip()}")
        output.append(line)

    if counts["setup"] == 0 or counts["hold"] == 0:
        sys.exit(f"derate_view: {arguments.view} has {counts['setup']} setup and {counts['hold']} hold tables")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"derate_view: early {early}, late {late}, clock insertion {insertion:.2f} ps from {tree_arcs} tree arcs, "
          f"largest hold {hold_bound:.2f} ps; {counts['setup']} setup tables +{setup_offset:.2f} ps and x{late}, "
          f"{counts['hold']} hold tables +{hold_offset:.2f} ps and x{early}")


main()
