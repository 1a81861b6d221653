"""Hold slack of the flow's timer against the sign-off's, endpoint by endpoint.

usage: hold_correlation.py SIGNOFF_TIMING_DIR NAME=TABLE... [--near SLACK]

Each table comes from scripts/hold_slacks.tcl. An endpoint's sign-off slack is its worst over the modes.
"""

import argparse
import collections
import pathlib
import re
import statistics

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "mbist")
CLASSES = ("macro data", "macro other", "register", "removal", "port", "off the macros")


def endpoint_class(pin):
    if "/" not in pin:
        return "port"
    instance, name = pin.rsplit("/", 1)
    if instance.endswith("u_macro"):
        return "macro data" if re.match(r"A_(DIN|BM)\[", name) else "macro other"
    if name in ("RESET_B", "SET_B"):
        return "removal"
    return "register"


def signoff_slacks(timing_dir, corner):
    worst = {}
    for mode in MODES:
        path = pathlib.Path(timing_dir, mode, CORNERS[corner], "sta.tsv")
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] != ["slack", "min"]:
                    continue
                slack, pin = float(fields[4]), fields[5]
                worst[pin] = min(slack, worst.get(pin, slack))
    return worst


def flow_slacks(table):
    slacks = collections.defaultdict(dict)
    with open(table) as file:
        for line in file:
            corner, pin, slack = line.split("\t")
            slacks[corner][pin] = float(slack)
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir")
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--near", type=float, default=0.3,
                        help="also count only endpoints whose sign-off slack is below this (ns)")
    arguments = parser.parse_args()

    signoff = {corner: signoff_slacks(arguments.timing_dir, corner) for corner in CORNERS}
    print("flow slack minus sign-off slack (ns); positive means the flow is optimistic")
    print(f"{'timer':<14} {'corner':<5} {'endpoints':<20} {'count':>6} {'mean':>7} {'p1':>7} {'p99':>7} "
          f"{'worst':>7} {'over':>5}")
    for entry in arguments.tables:
        name, table = entry.split("=", 1)
        flow = flow_slacks(table)
        for corner in CORNERS:
            if corner not in flow:
                continue
            groups = collections.defaultdict(list)
            for pin, slack in flow[corner].items():
                if pin not in signoff[corner]:
                    continue
                difference = slack - signoff[corner][pin]
                near = signoff[corner][pin] < arguments.near
                kind = endpoint_class(pin)
                keys = [kind] + ([] if kind.startswith("macro") else ["off the macros"])
                for key in keys:
                    groups[key].append(difference)
                    if near:
                        groups[key + " near"].append(difference)
            for kind in CLASSES:
                for key in (kind, kind + " near"):
                    values = groups.get(key)
                    if not values:
                        continue
                    print(f"{name:<14} {corner:<5} {key:<20} {len(values):>6} {statistics.fmean(values):>7.3f} "
                          f"{percentile(values, 0.01):>7.3f} {percentile(values, 0.99):>7.3f} {max(values):>7.3f} "
                          f"{sum(value > 0 for value in values):>5}")
        missing = sum(pin not in signoff[corner] for corner in flow for pin in flow[corner] if corner in signoff)
        print(f"{name}: {missing} flow endpoints without a sign-off slack")


if __name__ == "__main__":
    main()
