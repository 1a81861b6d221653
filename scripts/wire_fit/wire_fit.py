"""usage: wire_fit.py DEF SIGNOFF_JSON LENGTHS_DIR PLATFORM_VALUES FITTED_VALUES

Fits resistance and capacitance a micron of each layer to the sign-off's typical extraction, against the
routed lengths of DEF and the estimate's lengths in LENGTHS_DIR (summaries of layer_lengths.tcl), prints them
beside the platform's values and writes the fitted table to FITTED_VALUES."""
import json
import re
import sys

import numpy as np

layers = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
cuts = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
cut_ohms = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0}
def_file, signoff_json, lengths_dir, platform_file, fitted_file = sys.argv[1:6]

# routed length by layer, cuts and pins of every net
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
nets, net, inside = {}, None, False
with open(def_file) as file:
    for line in file:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = {"pins": text.count("( "), "clock": False, "length": dict.fromkeys(layers, 0.0),
                   "cuts": dict.fromkeys(cut_ohms, 0)}
            nets[text.split()[1].replace("\\", "")] = net
        elif text.startswith("(") and "ROUTED" not in text:
            net["pins"] += text.count("( ")
        if "+ USE CLOCK" in text:
            net["clock"] = True
        found = re.search(r"(?:\+ ROUTED|NEW) (\w+) (.*)", text)
        if not found or "RECT" in found.group(2):
            continue
        layer, rest = found.groups()
        points = []
        for x, y in point.findall(rest):
            points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if layer in net["length"]:
                net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000
        words = point.sub("", rest).replace(";", "").split()
        if words and not words[0].startswith("+") and layer in cuts:
            net["cuts"][cuts[layer]] += 1

signoff = json.load(open(signoff_json))
estimate = {name: json.load(open(f"{lengths_dir}/{name}.json")) for name in layers + ["none", "steiner"]}

# platform's table, per micron in ohm and aF
platform = {}
for line in open(platform_file):
    words = line.split()
    if words[:2] == ["set_layer_rc", "-layer"]:
        values = dict(zip(words[3::2], words[4::2]))
        platform[words[2]] = (float(values["-resistance"]) * 1000, float(values["-capacitance"]) * 1e6)
    elif words[:2] == ["set_wire_rc", "-signal"]:
        values = dict(zip(words[2::2], words[3::2]))
        platform["signal"] = (float(values["-resistance"]) * 1000, float(values["-capacitance"]) * 1e6)


def solve(features, target):
    return np.linalg.lstsq(features, target, rcond=None)[0]


# routed lengths: every signal and clock net that the sign-off extracted
names = [n for n in signoff if n in nets and sum(nets[n]["length"].values()) > 0]
wire = np.array([[nets[n]["length"][l] for l in layers] for n in names])
cut_count = np.array([[nets[n]["cuts"][c] for c in cut_ohms] for n in names])
pins = np.array([nets[n]["pins"] for n in names], dtype=float)
cap = np.array([signoff[n]["total"] for n in names])
res = np.array([signoff[n]["resistance"] for n in names])
with_terms = solve(np.column_stack([wire, cut_count.sum(axis=1), pins, np.ones(len(names))]), cap)
alone = solve(wire, cap)
long = wire.sum(axis=1) >= 300
alone_long = solve(wire[long], cap[long])
resistance = solve(wire, res - cut_count @ np.array(list(cut_ohms.values())))

# global-route lengths of the same nets
routed = [n for n in estimate["none"] if n in signoff and sum(estimate[l][n]["total"] for l in layers) > 0]
global_wire = np.array([[estimate[l][n]["total"] for l in layers] for n in routed])
global_fit = solve(global_wire, np.array([signoff[n]["total"] for n in routed]))

print(f"{len(names)} routed nets, {long.sum()} of 300 um and more; {len(routed)} nets with global routes")
print(f"{'layer':10s} {'routed um':>10s} {'global um':>10s} {'R platform':>10s} {'R fit':>7s} "
      f"{'C platform':>10s} {'C terms':>8s} {'C alone':>8s} {'C long':>7s} {'C global':>8s}")
for at, layer in enumerate(layers):
    r_platform, c_platform = (f"{platform[layer][0]:10.3f}", f"{platform[layer][1]:10.1f}") if layer in platform \
        else (f"{'-':>10s}", f"{'-':>10s}")
    print(f"{layer:10s} {wire[:, at].sum():10.0f} {global_wire[:, at].sum():10.0f} {r_platform} "
          f"{resistance[at]:7.3f} {c_platform} {with_terms[at] * 1000:8.1f} {alone[at] * 1000:8.1f} "
          f"{alone_long[at] * 1000:7.1f} {global_fit[at] * 1000:8.1f}")
print(f"capacitance terms beside the lengths: {with_terms[5] * 1000:.0f} aF a cut, {with_terms[6] * 1000:.0f} aF a pin,"
      f" {with_terms[7] * 1000:.0f} aF a net")

# Steiner lengths of signal nets, for the placement estimate
steiner_names = [n for n in estimate["steiner"] if n in signoff and n in nets and not nets[n]["clock"]
                 and estimate["steiner"][n]["total"] > 0]
steiner = np.array([estimate["steiner"][n]["total"] for n in steiner_names])
steiner_cap = np.array([signoff[n]["total"] for n in steiner_names])
steiner_res = np.array([signoff[n]["resistance"] for n in steiner_names])
steiner_long = steiner >= 300
signal_cap = solve(steiner[:, None], steiner_cap)[0]
signal_res = steiner_res[steiner_long].sum() / steiner[steiner_long].sum()
clock_names = [n for n in names if nets[n]["clock"]]
clock_length = sum(sum(nets[n]["length"].values()) for n in clock_names)
clock_cap = sum(signoff[n]["total"] for n in clock_names) / clock_length
clock_res = sum(signoff[n]["resistance"] for n in clock_names) / clock_length
print(f"signal nets by Steiner length: {signal_cap * 1000:.1f} aF/um, {signal_res:.3f} ohm/um on nets of 300 um"
      f" and more (platform {platform['signal'][1]:.1f} aF/um, {platform['signal'][0]:.3f} ohm/um)")
print(f"clock nets by routed length: {clock_cap * 1000:.1f} aF/um, {clock_res:.3f} ohm/um")

# The fitted table takes capacitance from the global routes and resistance from the routed lengths.
# TopMetal1's resistance is too small beside the cuts for the fit, so it is the LEF's 0.021 ohm a square
# over the layer's 1.64 um width.
with open(fitted_file, "w") as out:
    for at, layer in enumerate(layers):
        ohms = resistance[at] if layer != "TopMetal1" else 0.021 / 1.64
        out.write(f"set_layer_rc -layer {layer} -resistance {ohms / 1000:.3E} -capacitance {global_fit[at] / 1000:.4E}\n")
    out.write(f"set_wire_rc -signal -resistance {signal_res / 1000:.3E} -capacitance {signal_cap / 1000:.3E}\n")
    out.write(f"set_wire_rc -clock -resistance {clock_res / 1000:.3E} -capacitance {clock_cap / 1000:.3E}\n")
