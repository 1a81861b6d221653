"""usage: spef_caps.py summary SPEF JSON | blend BASE.spef BASE.json OTHER.json K OUT.spef | table JSON... -- NET...

blend scales every capacitance of a net, so that its total becomes base + K (other - base)."""
import json
import sys


def plain(name):
    return name.replace("\\", "")


def summary(path):
    scale, ohms, names, nets = 1.0, 1.0, {}, {}
    section, net = None, None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                ohms = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif line.startswith("*D_NET"):
                words = line.split()
                net = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                nets[plain(names.get(words[1], words[1]))] = net
                section = "net"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CONN")):
                section = "net"
            elif section == "cap" and line.strip():
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * scale
            elif section == "res" and line.strip():
                net["resistance"] += float(line.split()[3]) * ohms
    return nets


def blend(base_spef, base_json, other_json, k, output):
    base, other = json.load(open(base_json)), json.load(open(other_json))
    names, section, factor = {}, None, 1.0
    with open(base_spef) as file, open(output, "w") as out:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                factor = 1.0
                if base.get(name, {}).get("total", 0) > 0 and name in other:
                    factor = 1 + k * (other[name]["total"] / base[name]["total"] - 1)
                line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
                section = "net"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                section = "net"
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:g}"
                line = " ".join(words) + "\n"
            out.write(line)


def table(files, nets):
    data = [json.load(open(path)) for path in files]
    heads = [path.rsplit("/", 1)[-1].removesuffix(".json") for path in files]
    widths = [max(10, len(head)) + 2 for head in heads]
    print("net".ljust(24) + "".join(head.rjust(width) for head, width in zip(heads, widths)))
    print("all nets, pF".ljust(24) + "".join(f"{sum(v['total'] for v in d.values()) / 1000:{width}.3f}"
                                             for d, width in zip(data, widths)))
    for name in nets:
        print(name.ljust(24) + "".join(f"{d[name]['total']:{width}.2f}" if name in d else "-".rjust(width)
                                       for d, width in zip(data, widths)))


if __name__ == "__main__":
    command, args = sys.argv[1], sys.argv[2:]
    if command == "summary":
        json.dump(summary(args[0]), open(args[1], "w"))
    elif command == "blend":
        blend(args[0], args[1], args[2], float(args[3]), args[4])
    elif command == "table":
        split = args.index("--")
        table(args[:split], args[split + 1:])
    else:
        sys.exit(__doc__)
