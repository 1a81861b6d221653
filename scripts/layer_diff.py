import argparse
import sys

parser = argparse.ArgumentParser(description="layers whose lines differ between two layer records")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("report")
parser.add_argument("--names", nargs=2, metavar=("BEFORE", "AFTER"), help="layouts to name in the report")
parser.add_argument("--same", action="store_true", help="exit 1 if any layer differs")
arguments = parser.parse_args()


def read_record(path):
    layers = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, numbers, count, digest = line.split()
            number, datatype = numbers.split("/")
            layers[(int(number), int(datatype))] = (name, int(count), digest)
    return layers


before = read_record(arguments.before)
after = read_record(arguments.after)

changed = []
for numbers in sorted(set(before) | set(after)):
    old = before.get(numbers)
    new = after.get(numbers)
    if old == new:
        continue
    name = (old or new)[0]
    changed.append((name, f"{numbers[0]}/{numbers[1]}", old[1] if old else "absent", new[1] if new else "absent"))
masks = sorted({name.split(".")[0] for name, _, _, _ in changed})

with open(arguments.report, "w") as report:
    before_name, after_name = arguments.names or (arguments.before, arguments.after)
    report.write(f"before {before_name}\nafter  {after_name}\n")
    report.write(f"{len(changed)} of {len(set(before) | set(after))} layers differ\n")
    if changed:
        report.write(f"\n{'layer':<22} {'gds':>7} {'before':>8} {'after':>8}\n")
        for name, numbers, old_count, new_count in changed:
            report.write(f"{name:<22} {numbers:>7} {old_count:>8} {new_count:>8}\n")
        report.write(f"\nmasks: {' '.join(masks)}\n")

print(f"layer_diff: {len(changed)} layers differ{': ' + ' '.join(masks) if masks else ''}, see {arguments.report}")
if arguments.same and changed:
    sys.exit(1)
