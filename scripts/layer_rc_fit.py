# Wire RC fit from sign-off extraction

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Sign-off's cut resistances (ohm) and capacitance scales
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}

# Nets shorter than this carry mostly pin stubs and vias
MIN_LENGTH_UM = 5.0

# Layers with less routed wire than this take the tech LEF's values
MIN_LAYER_LENGTH_UM = 10000.0


def log(text):
    print(text, flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: use, non-default rule, wire length per layer (um), cuts per cut layer."""
    via_cut = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "VIAS":
                    section = "vias"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if section == "vias":
                if words[0] == "END":
                    section = None
                    continue
                if words[0] == "-" and "LAYERS" in words:
                    position = words.index("LAYERS")
                    rows = 1
                    if "ROWCOL" in words:
                        index = words.index("ROWCOL")
                        rows = int(words[index + 1]) * int(words[index + 2])
                    via_cut[words[1]] = (words[position + 2], rows)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                current = {
                    "use": "SIGNAL",
                    "ndr": False,
                    "length": dict.fromkeys(LAYERS, 0.0),
                    "cuts": dict.fromkeys(CUTS, 0.0),
                }
                nets[unescape(words[1])] = current
            if current is None:
                continue
            if "USE" in words:
                current["use"] = words[words.index("USE") + 1]
            if "NONDEFAULTRULE" in words:
                current["ndr"] = True
            if "ROUTED" in words or words[0] == "NEW":
                start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                add_segment(current, words[start:], units, via_cut)
            if words[-1] == ";":
                current = None
    return nets


def add_segment(net, words, units, via_cut):
    layer = words[0]
    points = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            index += 2 if word in ("TAPERRULE", "STYLE", "MASK") else 1
            continue
        if word == "RECT":
            return
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            index = close + 1
            continue
        if word == ";":
            break
        cut, count = via_name_cut(word, via_cut)
        if cut in net["cuts"]:
            net["cuts"][cut] += 1.0 / count
        index += 1
    if layer in net["length"]:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units


def via_name_cut(name, via_cut):
    if name in via_cut:
        return via_cut[name]
    match = re.match(r"(TopVia[12]|Via[1-4])", name)
    return (match.group(1), 1) if match else (None, 1)


def read_lef_layers(path):
    """Per routing layer: capacitance (pF/um) and resistance (ohm/um) of a default-width wire."""
    layers = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and ";" not in line:
                current = {} if words[1] in LAYERS else None
                if current is not None:
                    layers[words[1]] = current
            elif words[0] == "END" and current is not None:
                current = None
            elif current is not None and len(words) == 2 and words[0] in ("WIDTH", "EDGECAPACITANCE"):
                current.setdefault(words[0], float(words[1]))
            elif current is not None and len(words) == 3 and words[1] in ("RPERSQ", "CPERSQDIST"):
                current[words[1]] = float(words[2])
    values = {}
    for layer, data in layers.items():
        width = data["WIDTH"]
        values[layer] = (data["CPERSQDIST"] * width + 2 * data["EDGECAPACITANCE"], data["RPERSQ"] / width)
    return values


def read_spef(path):
    """Per net: total capacitance (pF) and summed resistance (ohm); the design and date."""
    names = {}
    header = {}
    nets = {}
    scale = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN ") or line.startswith("*DATE "):
                header[line.split()[0][1:]] = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                current = [float(words[2]), 0.0]
                nets[unescape(names.get(name, name))] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and line[:1].isdigit():
                current[1] += float(line.split()[3])
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT line")
    for value in nets.values():
        value[0] *= scale
    return nets, header


def fit(rows, values, columns, fixed=None):
    """Least squares without intercept; fixed columns are subtracted at their given value."""
    fixed = fixed or {}
    matrix = numpy.array(rows)
    target = numpy.array(values) - sum(matrix[:, columns.index(name)] * value for name, value in fixed.items())
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 0 and columns[index] not in fixed]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients = dict.fromkeys(columns, None)
    coefficients.update(fixed)
    for index, value in zip(used, solution):
        coefficients[columns[index]] = value
    predicted = matrix[:, used] @ solution
    target = numpy.array(values)
    for name, value in fixed.items():
        predicted = predicted + matrix[:, columns.index(name)] * value
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    r_squared = 1.0 - (residual ** 2).sum() / total if total > 0 else 1.0
    relative = residual / numpy.maximum(predicted, 1e-30)
    return coefficients, r_squared, predicted, relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "DEF", "SPEF"), required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True, help="runs named in the generated file, such as P8 and T6")
    options = parser.parse_args()

    # Pair routed wires with extracted nets
    samples = []
    sources = []
    for name, def_path, spef_path in options.run:
        log(f"Reading {def_path}")
        routed = read_def(def_path)
        log(f"Reading {spef_path}")
        extracted, header = read_spef(spef_path)
        sources.append(f"{name} ({header.get('DESIGN', '?')}, extracted {header.get('DATE', '?')})")
        paired = 0
        for net_name, net in routed.items():
            if net_name not in extracted or net["use"] in ("POWER", "GROUND"):
                continue
            length = sum(net["length"].values())
            if length < MIN_LENGTH_UM:
                continue
            capacitance, resistance = extracted[net_name]
            samples.append((name, net_name, net, capacitance, resistance))
            paired += 1
        if paired < len(extracted) / 2:
            sys.exit(f"{name}: only {paired} of {len(extracted)} extracted nets pair with routed wires")
        log(f"{name}: {len(routed)} nets in the layout, {len(extracted)} extracted, {paired} paired and at least {MIN_LENGTH_UM} um long")

    report = open(options.report, "w")

    def emit(text):
        log(text)
        report.write(text + "\n")

    # Fit default-width wires on every layer, both levels together
    plain = [sample for sample in samples if not sample[2]["ndr"]]
    rows = [[sample[2]["length"][layer] for layer in LAYERS] for sample in plain]
    via_ohms = [sum(sample[2]["cuts"][cut] * CUT_OHMS[cut] for cut in CUTS) for sample in plain]
    totals = numpy.array(rows).sum(axis=0)
    lef = read_lef_layers(options.tech_lef)
    sparse = [layer for index, layer in enumerate(LAYERS) if totals[index] < MIN_LAYER_LENGTH_UM]
    capacitance, c_r2, c_predicted, c_relative = fit(
        rows, [sample[3] for sample in plain], LAYERS, {layer: lef[layer][0] for layer in sparse})
    resistance, r_r2, r_predicted, r_relative = fit(
        rows, [sample[4] - ohms for sample, ohms in zip(plain, via_ohms)], LAYERS, {layer: lef[layer][1] for layer in sparse})
    negative = [layer for layer in LAYERS if (capacitance[layer] or 0) < 0 or (resistance[layer] or 0) < 0]
    if negative:
        sys.exit(f"negative fit on {' '.join(negative)}")

    # Fit each level alone to see how far they agree
    level_fits = {}
    for name, _, _ in options.run:
        chosen = [index for index, sample in enumerate(plain) if sample[0] == name]
        level_fits[name] = fit([rows[index] for index in chosen], [plain[index][3] for index in chosen], LAYERS)

    # Check the cut resistances by fitting them freely beside the layers
    free_rows = [row + [sample[2]["cuts"][cut] for cut in CUTS] for row, sample in zip(rows, plain)]
    free, free_r2, _, _ = fit(free_rows, [sample[4] for sample in plain], LAYERS + CUTS)

    emit(f"nets fitted: {len(plain)} default-width nets of at least {MIN_LENGTH_UM} um "
         + ", ".join(f"{name} {sum(1 for sample in plain if sample[0] == name)}" for name, _, _ in options.run))
    emit(f"capacitance fit R^2 {c_r2:.4f}; resistance fit (cuts at sign-off's values) R^2 {r_r2:.4f}; free cut fit R^2 {free_r2:.4f}")
    if sparse:
        emit(f"taken from the tech LEF, with under {MIN_LAYER_LENGTH_UM:.0f} um routed: {' '.join(sparse)}")
    long_nets = numpy.array([sum(row) for row in rows]) >= 100.0
    emit(f"relative error of nets of 100 um and more ({int(long_nets.sum())} nets): capacitance "
         f"p5 {numpy.percentile(c_relative[long_nets], 5):+.3f} p50 {numpy.percentile(c_relative[long_nets], 50):+.3f} "
         f"p95 {numpy.percentile(c_relative[long_nets], 95):+.3f}; resistance "
         f"p5 {numpy.percentile(r_relative[long_nets], 5):+.3f} p50 {numpy.percentile(r_relative[long_nets], 50):+.3f} "
         f"p95 {numpy.percentile(r_relative[long_nets], 95):+.3f}")
    emit("layer      length_um  fF_per_um  ohm_per_um  platform_fF_per_um  platform_ohm_per_um  lef_fF_per_um  lef_ohm_per_um")
    platform = {"Metal1": (1e-10, 8.54576e-03), "Metal2": (1.69121e-04, 2.53519e-03), "Metal3": (1.82832e-04, 1.54329e-03),
                "Metal4": (1.66454e-04, 6.31424e-04), "Metal5": (8.57431e-05, 6.84051e-04)}
    for index, layer in enumerate(LAYERS):
        c = capacitance[layer]
        r = resistance[layer]
        old = platform.get(layer)
        emit(f"{layer:10} {totals[index]:10.0f}  {c * 1e3 if c is not None else float('nan'):9.4f}  "
             f"{r if r is not None else float('nan'):10.4f}  "
             + (f"{old[0] * 1e3:18.4f}  {old[1] * 1e3:19.4f}" if old else f"{'-':>18}  {'-':>19}")
             + f"  {lef[layer][0] * 1e3:13.4f}  {lef[layer][1]:14.4f}")
    # Spread on nets routed mostly on one layer
    emit("layer      nets_80pct  capacitance extracted/fitted p10 p50 p90  resistance p10 p50 p90")
    lengths = numpy.array(rows)
    net_totals = lengths.sum(axis=1)
    c_values = numpy.array([sample[3] for sample in plain])
    r_values = numpy.array([sample[4] - ohms for sample, ohms in zip(plain, via_ohms)])
    for index, layer in enumerate(LAYERS):
        mostly = lengths[:, index] >= 0.8 * net_totals
        if mostly.sum() < 10:
            emit(f"{layer:10} {int(mostly.sum()):10d}  too few")
            continue
        c_ratio = c_values[mostly] / c_predicted[mostly]
        r_ratio = r_values[mostly] / numpy.maximum(r_predicted[mostly], 1e-30)
        emit(f"{layer:10} {int(mostly.sum()):10d}  " + " ".join(f"{numpy.percentile(c_ratio, q):.3f}" for q in (10, 50, 90))
             + "  " + " ".join(f"{numpy.percentile(r_ratio, q):.3f}" for q in (10, 50, 90)))
    emit("capacitance by level alone (fF/um), R^2 last")
    for name, (coefficients, r_squared, _, _) in level_fits.items():
        emit(f"{name:10} " + " ".join(f"{layer} {coefficients[layer] * 1e3:.4f}" for layer in LAYERS
                                      if coefficients[layer] is not None) + f" R^2 {r_squared:.4f}")
    emit("cut      sign-off_ohm  free_fit_ohm")
    for cut in CUTS:
        value = free[cut]
        emit(f"{cut:8} {CUT_OHMS[cut]:12.2f}  {value if value is not None else float('nan'):12.2f}")

    # Weigh the layers by each class's routed length for the placement estimate
    def class_average(selected):
        lengths = numpy.array([[sample[2]["length"][layer] for layer in LAYERS] for sample in selected]).sum(axis=0)
        share = lengths / lengths.sum()
        c = sum(share[index] * (capacitance[layer] or 0.0) for index, layer in enumerate(LAYERS))
        r = sum(share[index] * (resistance[layer] or 0.0) for index, layer in enumerate(LAYERS))
        measured_c = sum(sample[3] for sample in selected) / lengths.sum()
        return c, r, measured_c, lengths.sum(), len(selected)

    signal = class_average([sample for sample in samples if sample[2]["use"] != "CLOCK"])
    clock = class_average([sample for sample in samples if sample[2]["use"] == "CLOCK"])
    emit(f"signal nets ({signal[4]}, {signal[3]:.0f} um): {signal[0] * 1e3:.4f} fF/um by layer share, "
         f"{signal[2] * 1e3:.4f} fF/um extracted over routed length, {signal[1]:.4f} ohm/um")
    emit(f"clock nets ({clock[4]}, {clock[3]:.0f} um, non-default rules included): {clock[0] * 1e3:.4f} fF/um by layer share, "
         f"{clock[2] * 1e3:.4f} fF/um extracted over routed length, {clock[1]:.4f} ohm/um")
    report.close()

    # Write the flow's layer settings, in kohm and pF per um
    with open(options.output, "w") as stream:
        stream.write("# Generated by scripts/layer_rc_fit.py (make tia_tile-layer-rc), do not edit\n")
        stream.write(f"# Fitted to sign-off's nominal extraction of {options.label}:\n")
        for source in sources:
            stream.write(f"#   {source}\n")
        stream.write(f"# {len(plain)} nets; capacitance R^2 {c_r2:.4f}, resistance R^2 {r_r2:.4f}\n\n")
        stream.write("# Scale capacitance per corner as sign-off does, and resistance not at all\n")
        stream.write("set layer_rc_scales {" + " ".join(f"{corner} {scale}" for corner, scale in CORNER_SCALES.items()) + "}\n\n")
        stream.write("proc set_fitted_rc {corner scale} {\n")
        for layer in LAYERS:
            c = capacitance[layer]
            r = resistance[layer]
            if c is None or r is None:
                continue
            if layer in sparse:
                stream.write(f"  # {layer} from the tech LEF, too little routed to fit\n")
            stream.write(f"  set_layer_rc -corner $corner -layer {layer} -resistance {r * 1e-3:.5e} "
                         f"-capacitance [expr {{{c:.5e} * $scale}}]\n")
        stream.write(f"  set_wire_rc -corner $corner -signal -resistance {signal[1] * 1e-3:.5e} "
                     f"-capacitance [expr {{{signal[0]:.5e} * $scale}}]\n")
        stream.write(f"  set_wire_rc -corner $corner -clock -resistance {clock[1] * 1e-3:.5e} "
                     f"-capacitance [expr {{{clock[0]:.5e} * $scale}}]\n")
        for cut in CUTS:
            stream.write(f"  set_layer_rc -corner $corner -via {cut} -resistance {CUT_OHMS[cut] * 1e-3:.4e}\n")
        stream.write("}\n\n")
        stream.write("# Set every defined corner, by its name\n")
        stream.write("foreach corner [sta::scenes] {\n")
        stream.write("  set scale 1.0\n")
        stream.write("  if {[dict exists $layer_rc_scales $corner]} {\n")
        stream.write("    set scale [dict get $layer_rc_scales $corner]\n")
        stream.write("  }\n")
        stream.write("  set_fitted_rc $corner $scale\n")
        stream.write("}\n")
    log(f"Wrote {options.output} and {options.report}")


if __name__ == "__main__":
    main()
