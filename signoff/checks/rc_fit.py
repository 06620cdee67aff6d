import argparse
import re

import numpy

from rc_data import DataError, fail, long_nets, read_layer_lengths, read_lengths, read_spef_caps, read_spef_parts

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True, help="folder written by rc_extract.tcl and by rc_flow_estimate.tcl with BASIS_LAYERS")
parser.add_argument("--layers", required=True, nargs="+", help="routing layers to fit")
parser.add_argument("--base", required=True, help="RC set that gives resistances, vias and other layers")
parser.add_argument("--run", required=True, help="run named in the output's first line")
parser.add_argument("--min-length", type=float, required=True, help="um")
parser.add_argument("--tolerance", type=float, required=True, help="relative error, as a fraction")
parser.add_argument("--clock-layer", required=True, help="layer for the clock wire estimate")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# BASE SET
layer_rc = {}
via_rc = {}
with open(arguments.base) as base:
    for line in base:
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layer_rc[match[1]] = [float(match[2]), float(match[3])]
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            via_rc[match[1]] = float(match[2])
for layer in arguments.layers:
    if layer not in layer_rc:
        fail(f"{arguments.base} has no RC for {layer}")

# NET DATA
try:
    extracted = read_spef_caps(f"{arguments.data}/extracted.spef")
    extracted_parts = read_spef_parts(f"{arguments.data}/extracted.spef")
    lengths = read_lengths(f"{arguments.data}/routed_lengths.txt")
    basis = {layer: read_spef_caps(f"{arguments.data}/basis_{layer}.spef") for layer in arguments.layers}
    routed_by_layer = read_layer_lengths(f"{arguments.data}/routed_lengths.txt", arguments.layers)
except DataError as error:
    fail(str(error))
nets = [name for name in long_nets(lengths, extracted, arguments.min_length)
        if all(name in basis[layer] for layer in arguments.layers)]
if len(nets) < 100:
    fail(f"only {len(nets)} nets longer than {arguments.min_length} um with an estimate")
lengths_by_layer = numpy.array([[basis[layer][name] for layer in arguments.layers] for name in nets])
targets = numpy.array([extracted[name] for name in nets])


# FIT
# Least squares on the relative error, with capacitances kept positive. The nets that the estimate
# cannot follow (detours of the router, pin access) are trimmed in rounds, and the round that puts
# the most nets within the tolerance wins.
def positive_fit(rows, values):
    active = list(range(rows.shape[1]))
    while active:
        solution, *_ = numpy.linalg.lstsq(rows[:, active], values, rcond=None)
        if solution.min() > 0.0:
            capacitance = numpy.zeros(rows.shape[1])
            capacitance[active] = solution
            return capacitance
        del active[int(numpy.argmin(solution))]
    fail("no positive fit")


def within_share(capacitance, rows=lengths_by_layer):
    error = rows @ capacitance / targets - 1.0
    return 100.0 * numpy.mean(numpy.abs(error) <= arguments.tolerance), error


def best_fit(rows):
    """Share-maximising positive capacitances for these per-layer lengths, and the share."""
    weighted = rows / targets[:, None]
    used = numpy.ones(len(nets), dtype=bool)
    best_share = -1.0
    best = None
    for trim in range(12):
        capacitance = positive_fit(weighted[used], numpy.ones(used.sum()))
        for scale in numpy.linspace(0.9, 1.1, 101):
            share, error = within_share(capacitance * scale, rows)
            if share > best_share:
                best_share = share
                best = capacitance * scale
        share, error = within_share(capacitance, rows)
        used = numpy.abs(error) <= numpy.quantile(numpy.abs(error), 0.95 - 0.05 * trim)
    return best, best_share


best, best_share = best_fit(lengths_by_layer)

# FIT ON THE ROUTED LENGTHS
# The same fit on each net's routed length per layer shows how far values per layer and micron
# follow the extraction where lengths and layers are those of the routed wires. It is reported
# beside the fit and does not enter the set.
routed_rows = numpy.array([routed_by_layer[name] for name in nets])
_, routed_share = best_fit(routed_rows)
start_share, _ = within_share(numpy.array([layer_rc[layer][1] for layer in arguments.layers]))

for index, layer in enumerate(arguments.layers):
    if lengths_by_layer[:, index].sum() > 0.0:
        print(f"INFO {layer}: {layer_rc[layer][1]:.5f} -> {best[index]:.5f} fF/um")
        layer_rc[layer][1] = best[index]
    else:
        print(f"INFO {layer}: no estimated wire, {layer_rc[layer][1]:.5f} fF/um kept")
print(f"INFO {len(nets)} nets longer than {arguments.min_length:g} um, within "
      f"{100 * arguments.tolerance:g}%: {start_share:.2f}% with {arguments.base}, {best_share:.2f}% fitted")

# RESISTANCE
# Each net's summed wire resistance in the extraction is linear in its routed length on each layer.
# The extraction carries no cut resistance, so the vias keep the kit's values, which are those that
# sign-off gives the cut layers. The set is in the kit's Liberty units, kohm and fF.
resistances = numpy.array([extracted_parts[name][1] for name in nets]) * 1e-3
resistive = resistances > 0.0
fitted_resistance = positive_fit(routed_rows[resistive] / resistances[resistive, None], numpy.ones(resistive.sum()))
for index, layer in enumerate(arguments.layers):
    if fitted_resistance[index] > 0.0:
        print(f"INFO {layer}: {layer_rc[layer][0]:.5f} -> {fitted_resistance[index]:.5f} kohm/um")
        layer_rc[layer][0] = fitted_resistance[index]
resistance_error = routed_rows[resistive] @ fitted_resistance / resistances[resistive] - 1.0
print(f"INFO routed wire resistance with the fitted values over the extraction's: 10th percentile "
      f"{1 + numpy.quantile(resistance_error, 0.1):.3f}, 90th percentile {1 + numpy.quantile(resistance_error, 0.9):.3f}")

# SIGNAL WIRE ESTIMATE
# Placement has no layers, so its wire takes the average of the fitted layers over their use.
usage = lengths_by_layer.sum(axis=0)
signal_resistance = sum(u * layer_rc[layer][0] for u, layer in zip(usage, arguments.layers)) / usage.sum()
signal_capacitance = sum(u * layer_rc[layer][1] for u, layer in zip(usage, arguments.layers)) / usage.sum()

with open(arguments.output, "w") as output:
    output.write(f"# Fitted by signoff/checks/rc_fit.py on run {arguments.run}, capacitance on the flow's global route\n")
    for layer, (resistance, capacitance) in layer_rc.items():
        output.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
    for via, resistance in via_rc.items():
        output.write(f"set_layer_rc -via {via} -resistance {resistance:.5E}\n")
    output.write(f"set_wire_rc -signal -resistance {signal_resistance:.5E} -capacitance {signal_capacitance:.5E}\n")
    output.write(f"set_wire_rc -clock -layer {arguments.clock_layer}\n")
print(f"INFO with each net's routed length on each layer, the best per-layer set puts {routed_share:.2f}% "
      f"within {100 * arguments.tolerance:g}%")
print(f"FIGURE rc_fit_within_10pct_share {best_share:.2f}")
print(f"FIGURE rc_fit_routed_lengths_within_10pct_share {routed_share:.2f}")
print(f"PASS wrote {arguments.output}")
