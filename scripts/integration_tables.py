#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py  Tables of the integration notes from the abstract check
# ==============================================================================
# Prints, as reStructuredText, the insertion-delay table (integration notes,
# section 4), the port-requirement table (section 5) and the abstract-check
# table (section 6.2) of one build. It reads what `make abstract_check` leaves
# in CHECKS (flat_slow.tsv, flat_fast.tsv, compare_slow.txt, compare_fast.txt)
# and the Liberty models in VIEWS (grodno_tc_slow.lib, grodno_tc_fast.lib).
#
#   python3 scripts/integration_tables.py CHECKS VIEWS
#
# A missing file, an unparsed line, a port in no group or a table cell
# without a figure stops the script with status 1 and prints no table.
import re
import sys

CORNERS = [("slow", "SS"), ("fast", "FF")]
CLOCKS = ["clk", "pclk"]

# Port groups of section 5, in table order: name, input or output, test
INPUT_GROUPS = [
    ("``in_*``", lambda port: port.startswith("in_")),
    ("``tod_*``", lambda port: port.startswith("tod_")),
    ("APB inputs", lambda port: port.startswith("apb_")),
    ("``scan_in[7]``", lambda port: port == "scan_in[7]"),
    ("other ``scan_in``", lambda port: port.startswith("scan_in[") and port != "scan_in[7]"),
]
OUTPUT_GROUPS = [
    ("``out_*``", lambda port: port.startswith("out_")),
    ("APB outputs", lambda port: port.startswith("apb_")),
    ("``scan_out``", lambda port: port.startswith("scan_out[")),
]
# Ports with figures that section 5 leaves out: the resets are bounded by
# their own constraint (section 5, first table)
LEFT_OUT = {"rst_n", "presetn"}

# Figures of the abstract check, in table order, as section 6.2 names them
COMPARED = [
    ("in", "setup"), ("in", "hold"), ("tod", "setup"), ("tod", "hold"),
    ("out", "output_max"), ("out", "output_min"),
    ("apb", "setup"), ("apb", "hold"), ("apb", "output_max"), ("apb", "output_min"),
    ("scan", "setup"), ("scan", "hold"), ("scan", "output_max"), ("scan", "output_min"),
]
FIGURE_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "latest clock-to-output",
    "output_min": "earliest clock-to-output",
}


class Unreadable(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def group_of(port, groups):
    names = [name for name, test in groups if test(port)]
    if len(names) != 1:
        raise Unreadable(f"port {port} is in {len(names)} groups")
    return names[0]


def read_flat(path):
    """Worst port requirement of each group and the clock insertion."""
    periods = {}
    rows = []
    insertion = {}
    for number, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        port, kind, transition, clock, value = fields
        if kind == "none":
            continue
        try:
            value = float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed value '{line}'")
        if kind == "period":
            periods[clock] = value
        elif kind == "insertion":
            if transition not in ("least", "mean", "greatest"):
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            insertion[(clock, transition)] = value
        elif kind in ("setup", "hold", "output_max", "output_min"):
            rows.append((number, port, kind, clock, value))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    worst = {}
    for number, port, kind, clock, value in rows:
        if port in LEFT_OUT:
            continue
        if clock not in periods:
            raise Unreadable(f"{path}:{number}: clock {clock} has no period")
        if kind in ("setup", "hold"):
            group = group_of(port, INPUT_GROUPS)
            # An input must arrive the setup figure before the capturing
            # edge, and hold for the hold figure after it.
            figure = periods[clock] - value if kind == "setup" else value
            key = (group, kind)
            if key not in worst or figure > worst[key]:
                worst[key] = figure
        else:
            group = group_of(port, OUTPUT_GROUPS)
            key = (group, "latest" if kind == "output_max" else "earliest")
            if key not in worst or (figure_is_later(kind, value, worst[key])):
                worst[key] = value
    return worst, insertion


def figure_is_later(kind, value, current):
    return value > current if kind == "output_max" else value < current


def read_tree_arcs(path):
    """Rising-edge clock-tree arcs of clk and pclk in a Liberty model."""
    arcs = {}
    pin = None
    kind = None
    cell_rise = False
    for number, line in enumerate(lines_of(path), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            kind = None
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            cell_rise = False
            continue
        if re.match(r"\s*cell_(rise|fall)\(scalar\)", line):
            cell_rise = "cell_rise" in line
            continue
        match = re.match(r'\s*values\("([-0-9.]+)"\);', line)
        if match and cell_rise and pin in CLOCKS and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs[(pin, kind)] = float(match.group(1))
            cell_rise = False
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in arcs:
                raise Unreadable(f"{path}: no rising {kind} arc on {clock}")
    return arcs


def read_compare(path):
    worst = {}
    lines = lines_of(path)
    if len(lines) < 3 or not lines[1].split()[:4] == ["group", "figure", "count", "worst"]:
        raise Unreadable(f"{path}: no comparison table")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if fields and fields[0] == "abstract_check":
            continue
        if len(fields) < 8:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        try:
            worst[(fields[0], fields[1])] = float(fields[3])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    return worst


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) + 2 for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 3:
        print("usage: integration_tables.py CHECKS VIEWS")
        return 2
    checks, views = sys.argv[1:]
    try:
        flat = {corner: read_flat(f"{checks}/flat_{corner}.tsv") for corner, _ in CORNERS}
        arcs = {corner: read_tree_arcs(f"{views}/grodno_tc_{corner}.lib") for corner, _ in CORNERS}
        compare = {corner: read_compare(f"{checks}/compare_{corner}.txt") for corner, _ in CORNERS}

        rows = []
        for clock in CLOCKS:
            for corner, label in CORNERS:
                insertion = flat[corner][1]
                figures = []
                for point in ("least", "mean", "greatest"):
                    if (clock, point) not in insertion:
                        raise Unreadable(f"{checks}/flat_{corner}.tsv: no {point} insertion of {clock}")
                    figures.append(f"{insertion[(clock, point)]:.1f} ps")
                low = arcs[corner][(clock, "min_clock_tree_path")]
                high = arcs[corner][(clock, "max_clock_tree_path")]
                rows.append([f"``{clock}``", label, *figures, f"{low:.1f} to {high:.1f} ps"])
        insertion_table = table(["Clock", "Corner", "Least", "Mean", "Greatest", "Liberty, min to max"], rows)

        rows = []
        order = [(name, kind) for name, _ in INPUT_GROUPS for kind in ("setup", "hold")]
        order += [(name, kind) for name, _ in OUTPUT_GROUPS for kind in ("latest", "earliest")]
        for name, kind in order:
            cells = []
            for corner, _ in CORNERS:
                worst = flat[corner][0]
                if (name, kind) not in worst:
                    raise Unreadable(f"{checks}/flat_{corner}.tsv: no {kind} figure for {name}")
                cells.append(f"{worst[(name, kind)]:.1f} ps")
            rows.append([name, kind, *cells])
        port_table = table(["Ports", "Figure", "SS", "FF"], rows)

        rows = []
        for group, kind in COMPARED:
            cells = []
            for corner, _ in CORNERS:
                if (group, kind) not in compare[corner]:
                    raise Unreadable(f"{checks}/compare_{corner}.txt: no {group} {kind} row")
                cells.append(f"{compare[corner][(group, kind)]:+.2f}")
            rows.append([f"``{group}``", FIGURE_NAMES[kind], *cells])
        compare_table = table(["Group", "Figure", "SS", "FF"], rows)
    except Unreadable as error:
        print(f"integration_tables: {error}")
        return 1

    print("Section 4, insertion delay\n")
    print(insertion_table)
    print("\nSection 5, port requirements\n")
    print(port_table)
    print("\nSection 6.2, abstract against flat timing\n")
    print(compare_table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
