#!/usr/bin/env python3
# ==============================================================================
# abstract_check.py  Port figures of the abstract against the flat block
# ==============================================================================
import sys
from collections import defaultdict

# Tolerances, in ps or as a share of the period of the port's clock
PERIOD_SHARE = {"setup": 0.01, "output_max": 0.01}
TOLERANCE_PS = {"hold": 8.0, "output_min": 30.0}

GROUPS = ["in", "tod", "out", "apb", "scan", "reset"]
KINDS = ["setup", "hold", "output_max", "output_min"]

# The reset pins are bounded in the block by set_max_delay
# -ignore_clock_latency, which the model writer turns into a setup arc
# against the clock pin, so the two views give them different figures by
# design. They are printed and not judged.
UNJUDGED = {"reset"}


def group_of(port):
    if port in ("rst_n", "presetn"):
        return "reset"
    prefix = port.split("_")[0]
    if prefix not in GROUPS:
        raise ValueError(f"port {port} belongs to no group")
    return prefix


def read_figures(path):
    figures = {}
    empty = set()
    periods = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            port, kind, transition, clock, value = fields
            if kind == "insertion":
                continue
            if kind == "period":
                periods[clock] = float(value)
                continue
            if kind == "none":
                empty.add(port)
                continue
            if kind not in KINDS or transition not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            figures[(port, kind, transition)] = (clock, float(value))
    if not figures or not periods:
        raise ValueError(f"{path}: no figures or no clock periods")
    return figures, empty, periods


# Optimism in ps: positive where the abstract promises the chip more than
# the flat block gives
def optimism(kind, flat, abstract):
    if kind == "setup":
        return abstract - flat
    if kind == "hold":
        return flat - abstract
    if kind == "output_max":
        return flat - abstract
    return abstract - flat


def main():
    if len(sys.argv) != 4:
        print("usage: abstract_check.py FLAT.tsv ABSTRACT.tsv CORNER")
        return 2
    flat_path, abstract_path, corner = sys.argv[1:]
    try:
        flat, flat_empty, periods = read_figures(flat_path)
        abstract, abstract_empty, abstract_periods = read_figures(abstract_path)
    except (OSError, ValueError) as error:
        print(f"abstract_check: {error}")
        return 1

    faults = []
    if periods != abstract_periods:
        faults.append(f"clock periods {periods} flat and {abstract_periods} in the abstract")
    for key in sorted(set(flat) ^ set(abstract)):
        side = "flat" if key in flat else "abstract"
        faults.append(f"{' '.join(key)} only in the {side} view")
    for port in sorted(flat_empty ^ abstract_empty):
        side = "flat" if port in flat_empty else "abstract"
        faults.append(f"{port} has no figure in the {side} view only")

    worst = defaultdict(lambda: None)
    counts = defaultdict(int)
    for key in sorted(set(flat) & set(abstract)):
        port, kind, transition = key
        flat_clock, flat_value = flat[key]
        abstract_clock, abstract_value = abstract[key]
        if flat_clock != abstract_clock:
            faults.append(f"{' '.join(key)} on {flat_clock} flat and on {abstract_clock} in the abstract")
            continue
        try:
            group = group_of(port)
        except ValueError as error:
            faults.append(str(error))
            continue
        if flat_clock not in periods:
            faults.append(f"{' '.join(key)} on {flat_clock}, which has no period")
            continue
        if kind in PERIOD_SHARE:
            tolerance = PERIOD_SHARE[kind] * periods[flat_clock]
        else:
            tolerance = TOLERANCE_PS[kind]
        difference = optimism(kind, flat_value, abstract_value)
        counts[(group, kind)] += 1
        entry = worst[(group, kind)]
        if entry is None or abs(difference) / tolerance > abs(entry[0]) / entry[4]:
            worst[(group, kind)] = (difference, f"{port} {transition}", flat_value, abstract_value, tolerance)

    print(f"Abstract against flat timing at {corner}, in ps, positive where the abstract is optimistic")
    print(f"{'group':6} {'figure':11} {'count':>5} {'worst':>8} {'limit':>7}  {'flat':>9} {'abstract':>9}  pin")
    for group in GROUPS:
        for kind in KINDS:
            entry = worst[(group, kind)]
            if entry is None:
                continue
            difference, where, flat_value, abstract_value, tolerance = entry
            verdict = ""
            if group in UNJUDGED:
                verdict = "  (not judged)"
            elif abs(difference) > tolerance:
                verdict = "  FAIL"
                faults.append(f"{group} {kind} differs by {difference:+.2f} ps at {where}, limit {tolerance:.2f} ps")
            print(f"{group:6} {kind:11} {counts[(group, kind)]:5d} {difference:+8.2f} {tolerance:7.2f}  "
                  f"{flat_value:9.2f} {abstract_value:9.2f}  {where}{verdict}")

    for fault in faults:
        print(f"abstract_check: {fault}")
    print(f"abstract_check {corner}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
