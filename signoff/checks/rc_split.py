import argparse
import re

import numpy

from rc_data import (DataError, fail, long_nets, read_layer_lengths, read_lengths, read_net_pins,
                     read_pin_counts, read_spef_caps, read_spef_parts)

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True, help="folder written by rc_extract.tcl and by rc_flow_estimate.tcl with BASIS_LAYERS")
parser.add_argument("--layers", required=True, nargs="+", help="routing layers")
parser.add_argument("--layer-rc", required=True, help="RC set whose capacitances weigh the layers")
parser.add_argument("--min-length", type=float, required=True, help="um")
parser.add_argument("--tolerance", type=float, required=True, help="relative error, as a fraction")
arguments = parser.parse_args()

capacitance = {}
with open(arguments.layer_rc) as layer_rc:
    for line in layer_rc:
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match:
            capacitance[match[1]] = float(match[2])
if any(layer not in capacitance for layer in arguments.layers):
    fail(f"{arguments.layer_rc} lacks a capacitance for one of {' '.join(arguments.layers)}")

try:
    extracted = read_spef_caps(f"{arguments.data}/extracted.spef")
    coupling = read_spef_parts(f"{arguments.data}/extracted.spef")
    estimated = read_spef_caps(f"{arguments.data}/estimated.spef")
    lengths = read_lengths(f"{arguments.data}/routed_lengths.txt")
    pins = read_pin_counts(f"{arguments.data}/routed_lengths.txt")
    routed_by_layer = read_layer_lengths(f"{arguments.data}/routed_lengths.txt", arguments.layers)
    basis = {layer: read_spef_caps(f"{arguments.data}/basis_{layer}.spef") for layer in arguments.layers}
    routed_pins = read_net_pins(f"{arguments.data}/routed_pins.txt")
    global_pins = read_net_pins(f"{arguments.data}/global_pins.txt")
except DataError as error:
    fail(str(error))

# NETS
# Only nets that global route saw with the same pins can be split. The others are counted here
# and judged with the rest by the correlation check.
nets = long_nets(lengths, extracted, arguments.min_length)
later = {name for name in nets if global_pins.get(name) != routed_pins.get(name) or name not in estimated}
nets = [name for name in nets if name not in later]
if len(nets) < 100:
    fail(f"only {len(nets)} nets longer than {arguments.min_length:g} um to split")
print(f"INFO {len(nets)} nets longer than {arguments.min_length:g} um split, "
      f"{len(later)} made or rewired after global route left out")

weights = numpy.array([capacitance[layer] for layer in arguments.layers])
estimated_lengths = numpy.array([[basis[layer][name] for layer in arguments.layers] for name in nets])
routed_lengths = numpy.array([routed_by_layer[name] for name in nets])
target = numpy.array([extracted[name] for name in nets])
estimate = numpy.array([estimated[name] for name in nets])
coupling_share = numpy.array([coupling[name][0] for name in nets]) / target
pin_count = numpy.array([pins[name] for name in nets])
routed_total = numpy.array([lengths[name] for name in nets])
clock = numpy.array([name.startswith("clknet_") for name in nets])

# SPLIT
# The estimate over the extraction is the product of two parts: the set applied to the estimated
# per-layer lengths over the set applied to the routed ones (length), and the set applied to the
# routed lengths over the extraction (capacitance per micron). Each part is divided by its median
# over all nets first, so that the scale that the set carries between the two does not count as
# an error of either. A miss is laid to the part whose error is larger.
routed_estimate = routed_lengths @ weights
length_part = estimate / routed_estimate
per_micron_part = routed_estimate / target
length_part /= numpy.median(length_part)
per_micron_part /= numpy.median(per_micron_part)
tolerance = arguments.tolerance
miss = numpy.abs(estimate / target - 1.0) > tolerance
classes = [
    ("all", numpy.ones(len(nets), dtype=bool)),
    ("2 pins", pin_count == 2),
    ("3 to 10 pins", (pin_count >= 3) & (pin_count <= 10)),
    ("over 10 pins", pin_count > 10),
    ("over 100 um", routed_total > 100.0),
    ("clock-tree nets", clock),
]
print("INFO class: nets, within, misses, misses laid to length, to capacitance per micron, "
      "misses that exact lengths would mend, that exact capacitance per micron would mend, "
      "10th to 90th percentile of the length part, of the capacitance-per-micron part")
for label, member in classes:
    missed = member & miss
    length_larger = numpy.abs(numpy.log(length_part[missed])) > numpy.abs(numpy.log(per_micron_part[missed]))
    mended_by_length = numpy.abs(per_micron_part[missed] - 1.0) <= tolerance
    mended_by_per_micron = numpy.abs(length_part[missed] - 1.0) <= tolerance
    print(f"INFO {label}: {member.sum()} nets, {100 * numpy.mean(~miss[member]):.1f}% within, {missed.sum()} misses, "
          f"{100 * length_larger.mean():.1f}% length, {100 * (1 - length_larger.mean()):.1f}% capacitance per micron, "
          f"{100 * mended_by_length.mean():.1f}% mended by exact lengths, "
          f"{100 * mended_by_per_micron.mean():.1f}% by exact capacitance per micron, "
          f"length {numpy.percentile(length_part[member], 10):.3f} to {numpy.percentile(length_part[member], 90):.3f}, "
          f"per micron {numpy.percentile(per_micron_part[member], 10):.3f} to {numpy.percentile(per_micron_part[member], 90):.3f}")
print(f"INFO within {100 * tolerance:g}% if only the lengths were exact: "
      f"{100 * numpy.mean(numpy.abs(per_micron_part - 1.0) <= tolerance):.1f}%, if only the capacitance per micron "
      f"were exact: {100 * numpy.mean(numpy.abs(length_part - 1.0) <= tolerance):.1f}%")


# BEST PER-LAYER SETS
# Least squares on the relative error, trimmed in rounds and rescaled, as the fit does.
def best_share(rows, values):
    weighted = rows / values[:, None]
    used = numpy.ones(len(values), dtype=bool)
    best = 0.0
    for trim in range(12):
        solution, *_ = numpy.linalg.lstsq(weighted[used], numpy.ones(used.sum()), rcond=None)
        for scale in numpy.linspace(0.9, 1.1, 41):
            best = max(best, numpy.mean(numpy.abs(rows @ (solution * scale) / values - 1.0) <= tolerance))
        error = numpy.abs(rows @ solution / values - 1.0)
        used = error <= numpy.quantile(error, 0.95 - 0.05 * trim)
    return 100.0 * best


print(f"INFO best per-layer set on estimated lengths: {best_share(estimated_lengths, target):.1f}% within, "
      f"on routed lengths: {best_share(routed_lengths, target):.1f}%")
print(f"INFO best per-layer set on estimated lengths, signal nets alone: "
      f"{best_share(estimated_lengths[~clock], target[~clock]):.1f}%, clock-tree nets alone: "
      f"{best_share(estimated_lengths[clock], target[clock]):.1f}%")

# COUPLING
# The share of each net's extracted capacitance that couples to other nets, against the error of
# the set on routed lengths and against the excess of estimated over routed length.
length_excess = numpy.log(estimated_lengths.sum(axis=1) / routed_lengths.sum(axis=1))
per_micron_error = numpy.log(per_micron_part)
print(f"INFO coupling share of extracted capacitance: median {numpy.median(coupling_share):.3f}, "
      f"signal nets {numpy.median(coupling_share[~clock]):.3f}, clock-tree nets {numpy.median(coupling_share[clock]):.3f}")
print(f"INFO correlation of the capacitance-per-micron error with the coupling share "
      f"{numpy.corrcoef(per_micron_error, coupling_share)[0, 1]:.2f}, of the estimated length excess with it "
      f"{numpy.corrcoef(length_excess, coupling_share)[0, 1]:.2f}")
print(f"FIGURE rc_split_length_miss_share {100 * numpy.mean(numpy.abs(numpy.log(length_part[miss])) > numpy.abs(numpy.log(per_micron_part[miss]))):.1f}")
print("PASS split written")
