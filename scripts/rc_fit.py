#!/usr/bin/python3
"""Per-layer wire RC fitted to the extracted signal nets of the routed database."""
import itertools
import os
import re
import sys
import textwrap

import numpy as np


def fail(message):
    print(f"FAIL rc_fit: {message}")
    sys.exit(1)


def read_nets(path, parasitics):
    if not os.path.exists(path):
        fail(f"no net file {path}")
    meta = {}
    header = None
    names = []
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if line.startswith("# signal nets of "):
                meta["database"] = re.match(r"# signal nets of (\S+):", line)[1]
            elif line.startswith("# directions "):
                meta["directions"] = dict(zip(fields[2::2], fields[3::2]))
            elif line.startswith("# clock layers "):
                meta["clock_layers"] = fields[3].split("-")
            elif header is None:
                header = fields
                if header[0] != "net" or parasitics != any(name.endswith("_ff") for name in header):
                    fail(f"{path}:{number}: not the header of a {'routed' if parasitics else 'global-route'} net table")
            elif len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            else:
                try:
                    rows.append([float(value) for value in fields[1:]])
                except ValueError:
                    fail(f"{path}:{number}: unreadable value in '{line.strip()}'")
                names.append(fields[0])
    for key in ("database", "directions", "clock_layers"):
        if key not in meta:
            fail(f"{path}: no '{key}' line")
    if not rows:
        fail(f"{path}: no nets")
    return meta, header[1:], names, np.array(rows)


def nnls(matrix, target):
    """The best of the least-squares fits over column subsets whose coefficients are all non-negative.

    The non-negative optimum is the plain fit on its own support, so this finds it exactly; a few
    columns keep the search small.
    """
    best = (np.inf, np.zeros(matrix.shape[1]))
    for size in range(1, matrix.shape[1] + 1):
        for subset in itertools.combinations(range(matrix.shape[1]), size):
            columns = list(subset)
            solution, *_ = np.linalg.lstsq(matrix[:, columns], target, rcond=None)
            if np.any(solution < 0):
                continue
            residual = np.sum((matrix[:, columns] @ solution - target) ** 2)
            if residual < best[0]:
                coefficients = np.zeros(matrix.shape[1])
                coefficients[columns] = solution
                best = (residual, coefficients)
    return best[1]


def fit(lengths, vias, capacitance, resistance, metals, cuts, label):
    """Capacitance and resistance per um of each metal, and resistance per via, with a report."""
    net_length = lengths.sum(axis=1)

    # A net's error grows with its length, so each net is weighted by the inverse of its length.
    # The fitted totals over all nets then equal the extracted ones.
    weight = 1.0 / np.sqrt(np.maximum(net_length, 1.0))
    cap_per_um = nnls(lengths * weight[:, None], capacitance * weight)
    terms = np.hstack([lengths, vias])
    res_terms = nnls(terms * weight[:, None], resistance * weight)
    res_per_um, res_per_via = res_terms[:len(metals)], res_terms[len(metals):]
    for name, cap, res in zip(metals, cap_per_um, res_per_um):
        if cap <= 0 or res <= 0:
            fail(f"{label}: {name} fitted to zero")

    predicted = lengths @ cap_per_um
    long_nets = net_length > 10
    spread = np.std((predicted - capacitance)[long_nets] / capacitance[long_nets]) * 100
    report = [f"{label}: wire capacitance {capacitance.sum() / 1e3:.3f} pF extracted, {predicted.sum() / 1e3:.3f} pF"
              f" fitted ({(predicted.sum() / capacitance.sum() - 1) * 100:+.2f}%), per-net spread {spread:.1f}%"
              " over nets above 10 um",
              f"  resistance {resistance.sum() / 1e3:.1f} kohm extracted, {(terms @ res_terms).sum() / 1e3:.1f} kohm fitted",
              f"  {'fF/um':8}" + "".join(f"{value:10.4f}" for value in cap_per_um),
              f"  {'ohm/um':8}" + "".join(f"{value:10.4f}" for value in res_per_um),
              "  ohm/via " + "  ".join(f"{name}:{value:.3f}" for name, value in zip(cuts, res_per_via))]
    return (cap_per_um, res_per_um, res_per_via), report


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: rc_fit.py ROUTED_NETS TABLE REPORT [GLOBAL_NETS]")
    nets_path, table_path, report_path = sys.argv[1:4]
    meta, columns, names, data = read_nets(nets_path, True)

    # A run named in RC_SOURCE stands in the table's header for the folder of its databases.
    def label(database):
        run = os.environ.get("RC_SOURCE", "")
        return f"{os.path.basename(database)} of {run}" if run else database

    directions = meta["directions"]
    corners = [name[:-3] for name in columns if name.endswith("_ff")]
    metals = [name for name in columns if name in directions and data[:, columns.index(name)].sum() > 0]
    cuts = [name for name in columns if name not in directions and not name.endswith(("_ff", "_ohm"))
            and data[:, columns.index(name)].sum() > 0]
    lengths = data[:, [columns.index(name) for name in metals]]
    vias = data[:, [columns.index(name) for name in cuts]]

    report = [f"RC fit over {len(data)} signal nets of {meta['database']}",
              f"  {'':8}" + "".join(f"{name:>10}" for name in metals),
              f"  {'um':8}" + "".join(f"{length:10.0f}" for length in lengths.sum(axis=0)),
              "  vias    " + "  ".join(f"{name}:{count:.0f}" for name, count in zip(cuts, vias.sum(axis=0)))]
    routed_fits = {}
    for corner in corners:
        routed_fits[corner], lines = fit(lengths, vias, data[:, columns.index(f"{corner}_ff")],
                                         data[:, columns.index(f"{corner}_ohm")], metals, cuts, f"{corner}, routed wire")
        report += lines

    # Global-route wire runs between gcell centres and is laid on other layers than the detailed
    # router's: in run 12 the global route had 1,322 mm of met1 against 854 mm routed, and 763 mm of
    # met2 against 790 mm. With global-route lengths given, each layer is fitted on its own. Its
    # share of the extraction (the routed fit's capacitance and resistance per um times its routed
    # wire) is divided by its global-route wire, so that the global route's estimate matches the
    # extraction on every layer and therefore in total. Vias and set_wire_rc, which serves placement
    # estimates, keep the fit to the routed wire.
    estimate_fits = routed_fits
    source = "routed wire"
    if len(sys.argv) == 5:
        global_meta, global_columns, global_names, global_data = read_nets(sys.argv[4], False)
        row = {name: index for index, name in enumerate(global_names)}
        both = [index for index, name in enumerate(names) if name in row]
        if len(both) < 0.9 * len(names):
            fail(f"only {len(both)} of {len(names)} routed nets are in {sys.argv[4]}")
        picked = global_data[[row[names[index]] for index in both]]
        global_lengths = picked[:, [global_columns.index(name) for name in metals]]
        global_um = global_lengths.sum(axis=0)
        routed_um = lengths[both].sum(axis=0)
        for name, length in zip(metals, global_um):
            if length <= 0:
                fail(f"{sys.argv[4]}: no global-route wire on {name}")
        report += [f"global route of {global_meta['database']}, {len(both)} of the nets",
                   "  The extracted capacitance is shared over the layers as the routed fit's capacitance per um",
                   "  times the routed wire. The global-route estimate is given against that share with one scale",
                   "  for every layer (one_pct, the table up to release 1.0) and with each layer fitted (layer_pct).",
                   f"  {'corner':8} {'layer':6} {'routed_mm':>10} {'global_mm':>10} {'extract_pF':>11}"
                   f" {'one_pct':>8} {'layer_pct':>9} {'fF/um':>8} {'ohm/um':>8}"]

        estimate_fits = {}
        net_lines = []
        long_nets = global_lengths.sum(axis=1) > 10
        for corner in corners:
            cap_per_um, res_per_um, res_per_via = routed_fits[corner]
            net_cap = data[both, columns.index(f"{corner}_ff")]
            layer_cap = cap_per_um * routed_um
            layer_cap *= net_cap.sum() / layer_cap.sum()
            estimate_fits[corner] = (layer_cap / global_um, res_per_um * routed_um / global_um, res_per_via)

            # one scale for every layer, for comparison
            one_scale = cap_per_um * net_cap.sum() / (global_um @ cap_per_um)
            for index, name in enumerate(metals):
                share = layer_cap[index]
                report.append(f"  {corner:8} {name:6} {routed_um[index] / 1e3:10.1f} {global_um[index] / 1e3:10.1f}"
                              f" {share / 1e3:11.3f} {(one_scale[index] * global_um[index] / share - 1) * 100:+8.1f}"
                              f" {(estimate_fits[corner][0][index] * global_um[index] / share - 1) * 100:+9.1f}"
                              f" {estimate_fits[corner][0][index]:8.4f} {estimate_fits[corner][1][index]:8.4f}")
            report.append(f"  {corner:8} {'total':6} {routed_um.sum() / 1e3:10.1f} {global_um.sum() / 1e3:10.1f}"
                          f" {net_cap.sum() / 1e3:11.3f} {((one_scale @ global_um) / net_cap.sum() - 1) * 100:+8.1f}"
                          f" {((estimate_fits[corner][0] @ global_um) / net_cap.sum() - 1) * 100:+9.1f}")
            # Short nets read far too high on gcell-centre wire, so the median, not the spread, is given.
            medians = [np.median(np.abs(global_lengths[long_nets] @ per_um / net_cap[long_nets] - 1)) * 100
                       for per_um in (one_scale, estimate_fits[corner][0])]
            net_lines.append(f"  {corner}: median per-net error of the global-route estimate {medians[0]:.1f}% with"
                             f" one scale, {medians[1]:.1f}% with each layer fitted, over nets above 10 um")

        report += net_lines
        source = (f"routed wire, with each layer's capacitance and resistance scaled to its wire in the global route of"
                  f" {label(global_meta['database'])}")

    # Placement estimates take the routed mix of layers for signals, and the clock layers for clocks.
    def mix(corner, chosen):
        cap_per_um, res_per_um, _ = routed_fits[corner]
        share = lengths[:, chosen].sum(axis=0) / lengths[:, chosen].sum()
        return share @ res_per_um[chosen], share @ cap_per_um[chosen]

    stack = list(directions)
    bottom, top = meta["clock_layers"]
    clock_layers = stack[stack.index(bottom):stack.index(top) + 1]

    def chosen(direction, among):
        return [index for index, name in enumerate(metals) if directions[name] == direction and name in among]

    def corner_lines(corner, option, indent):
        cap_per_um, res_per_um, res_per_via = estimate_fits[corner]
        result = [f"{indent}set_layer_rc{option} -layer {name} -resistance {res / 1e3:.4e}"
                  f" -capacitance {cap / 1e3:.4e}"
                  for name, res, cap in zip(metals, res_per_um, cap_per_um)]
        result += [f"{indent}set_layer_rc{option} -via {name} -resistance {res / 1e3:.4e}"
                   for name, res in zip(cuts, res_per_via) if res > 0]
        for kind, among in (("signal", metals), ("clock", clock_layers)):
            (h_res, h_cap), (v_res, v_cap) = (mix(corner, chosen(direction, among)) for direction in ("HORIZONTAL", "VERTICAL"))
            result.append(f"{indent}set_wire_rc{option} -{kind} -h_resistance {h_res / 1e3:.4e} -h_capacitance {h_cap / 1e3:.4e}"
                          f" -v_resistance {v_res / 1e3:.4e} -v_capacitance {v_cap / 1e3:.4e}")
        return result

    # Units are those of the first Liberty read, kohm and pF.
    lines = [f"# Generated by scripts/rc_fit.py from {label(meta['database'])}, do not edit"]
    lines += textwrap.wrap(f"Fitted to {len(data)} extracted signal nets on the {source}. Wire is in kohm/um"
                           " and pF/um, vias in kohm.", 98, initial_indent="# ", subsequent_indent="# ")
    lines += ["", f"# {corners[0]}, also the default of every scene and the database's layers"]
    lines += corner_lines(corners[0], "", "")
    lines += ["", f"# {', '.join(corners[1:])}", "foreach scene [sta::scenes] {", "    switch -glob $scene {"]
    for corner in corners[1:]:
        lines += [f"        *_{corner} {{"] + corner_lines(corner, " -corner $scene", "            ") + ["        }"]
    lines += ["    }", "}"]

    with open(table_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS rc_fit: {table_path} written")


main()
