#!/usr/bin/env python3
# ==================================================================
# check_arcs.py    Timing view against the block's own timing
# ==================================================================

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!$]+|[(){}:;,]|\\\n')


def fail(message):
    print(f"ARCS FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in TOKEN.findall(text) if token != "\\\n"]


def parse_group(tokens, index, kind, args):
    group = Group(kind, args)
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            group.attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"unexpected '{tokens[index + 1]}' after {name}")
        end = tokens.index(")", index)
        values = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
        index = end + 1
        if tokens[index] == "{":
            child, index = parse_group(tokens, index + 1, name, values)
            group.groups.append(child)
        else:
            group.complex[name] = values
            if tokens[index] == ";":
                index += 1
    return group, index + 1


def read_liberty(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    end = tokens.index(")")
    library, _ = parse_group(tokens, end + 2, "library", tokens[2:end])
    return library


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table_value(table, load):
    if "index_1" not in table.complex:
        return numbers(table.complex["values"])[0]
    index = numbers(table.complex["index_1"])
    values = numbers(table.complex["values"])
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def arcs_of(library, load_of):
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, one expected")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")

    kinds = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
             "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
             "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall")}
    arcs = {}
    for pin in pins:
        port = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type.endswith("clock_tree_path"):
                continue
            if timing_type not in kinds:
                arcs[("unexpected " + timing_type, port, timing.attributes.get("related_pin", ""), "", "")] = None
                continue
            kind, edge = kinds[timing_type]
            clock = timing.attributes["related_pin"]
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    transition = table.kind.split("_")[0]
                    value = table_value(table, 0.0)
                elif table.kind in ("cell_rise", "cell_fall"):
                    transition = table.kind.split("_")[1]
                    value = table_value(table, load_of.get((port, transition), 0.0))
                else:
                    continue
                arcs[(kind, port, clock, edge, transition)] = value
    return arcs


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.reference) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"no reference figures: {error}")
    if not rows:
        fail(f"{arguments.reference} holds no figures")

    reference = {}
    load_of = {}
    for row in rows:
        key = (row["kind"], row["port"], row["clock"], row["clock_edge"], row["transition"])
        reference[key] = float(row["value_ps"])
        if row["load_ff"]:
            load_of[(row["port"], row["transition"])] = float(row["load_ff"])

    try:
        library = read_liberty(arguments.liberty)
        arcs = arcs_of(library, load_of)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{arguments.liberty} could not be read: {error}")

    lines = []
    errors = []
    worst = {}
    for key in sorted(set(reference) | set(arcs)):
        kind, port, clock, edge, transition = key
        label = f"{kind} {port} {transition} to {clock} {edge}"
        if key not in arcs:
            errors.append(f"{label}: the block has {reference[key]:.1f} ps, the view no arc")
            continue
        if key not in reference:
            value = "" if arcs[key] is None else f" of {arcs[key]:.1f} ps"
            errors.append(f"{label}: the view has an arc{value}, the block no path")
            continue
        difference = arcs[key] - reference[key]
        lines.append(f"{kind:16s} {port:16s} {transition:4s} {clock:9s} "
                     f"{reference[key]:10.2f} {arcs[key]:10.2f} {difference:+8.2f}")
        if abs(difference) > arguments.tolerance:
            errors.append(f"{label}: view {arcs[key]:.1f} ps, block {reference[key]:.1f} ps")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label)

    with open(arguments.report, "w") as handle:
        handle.write(f"{'kind':16s} {'port':16s} {'edge':4s} {'clock':9s} "
                     f"{'block_ps':>10s} {'view_ps':>10s} {'diff_ps':>8s}\n")
        handle.write("\n".join(lines) + "\n")

    corner = arguments.corner.upper()
    print(f"ARCS {corner} {len(lines)} arcs compared, tolerance {arguments.tolerance:.1f} ps, "
          f"table in {arguments.report}")
    for kind in ("setup", "hold", "clock_to_output"):
        count = sum(1 for key in reference if key[0] == kind)
        if kind in worst:
            difference, label = worst[kind]
            print(f"ARCS {corner} {kind:16s} {count:5d} arcs, largest difference {difference:+.2f} ps at {label}")
        else:
            print(f"ARCS {corner} {kind:16s} {count:5d} arcs")
    for kind in ("setup", "clock_to_output"):
        if not any(key[0] == kind for key in reference):
            errors.append(f"the block has no {kind} figure at all")
    if errors:
        for error in errors[:20]:
            print(f"ARCS {corner} {error}")
        fail(f"{corner}: {len(errors)} arcs disagree or are missing")
    print(f"ARCS PASS {corner}")


if __name__ == "__main__":
    main()
