"""usage: correlation.py TIMING_DIR KIND COUNT [--internal] LABEL=DIR...

Slack of the sign-off's COUNT worst endpoints of KIND (setup_slow, hold_slow or hold_fast) in each case, and
the difference of each case from the first. TIMING_DIR holds the sign-off's func timing by corner, and each DIR
the endpoint lists of endpoint_slacks.tcl. --internal leaves out endpoints whose path starts at a port."""
import re
import sys

corner_dirs = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
end_line = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def flow_slacks(path):
    slacks = {}
    for line in open(path):
        found = end_line.match(line)
        if found:
            name, value = found.group(1).replace("\\", ""), float(found.group(4))
            slacks[name] = min(value, slacks.get(name, value))
    return slacks


def signoff_slacks(path, delay, internal):
    slacks = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or words[1] != delay or words[2] not in ("setup", "hold", "output"):
            continue
        if internal and (words[2] == "output" or "/" not in words[6]):
            continue
        name, value = words[5].replace("\\", ""), float(words[4])
        slacks[name] = min(value, slacks.get(name, value))
    return slacks


arguments = sys.argv[1:]
internal = "--internal" in arguments
arguments = [a for a in arguments if a != "--internal"]
timing_dir, kind, count = arguments[0], arguments[1], int(arguments[2])
cases = [(label, flow_slacks(f"{folder}/{kind}.end")) for label, folder in (a.split("=", 1) for a in arguments[3:])]
delay = "max" if kind.startswith("setup") else "min"
signoff = signoff_slacks(f"{timing_dir}/{corner_dirs[kind.split('_')[1]]}/sta.tsv", delay, internal)
worst = sorted(signoff, key=signoff.get)[:count]
reference_label, reference = cases[0]

print(f"{'endpoint':56s} {'sign-off':>8s}" + "".join(f" {label:>10s}" for label, _ in cases))
differences = {label: [] for label, _ in cases[1:]}
for name in worst:
    row = f"{name:56s} {signoff[name]:8.3f}"
    for label, slacks in cases:
        row += f" {slacks[name]:10.3f}" if name in slacks else f" {'-':>10s}"
        if label in differences and name in slacks and name in reference:
            differences[label].append(slacks[name] - reference[name])
    print(row)
for label, values in differences.items():
    if values:
        print(f"{label} - {reference_label}: mean {sum(values) / len(values):+.3f} ns,"
              f" largest {max(values, key=abs):+.3f} ns over {len(values)} endpoints")
