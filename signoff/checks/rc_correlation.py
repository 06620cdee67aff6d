import argparse
import statistics

from rc_data import DataError, fail, long_nets, read_lengths, read_net_pins, read_pin_counts, read_spef_caps

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True, help="folder written by rc_extract.tcl and rc_flow_estimate.tcl")
parser.add_argument("--min-length", type=float, required=True, help="um")
parser.add_argument("--tolerance", type=float, required=True, help="relative error, as a fraction")
parser.add_argument("--min-share", type=float, required=True, help="percent of nets")
arguments = parser.parse_args()

try:
    extracted = read_spef_caps(f"{arguments.data}/extracted.spef")
    estimated = read_spef_caps(f"{arguments.data}/estimated.spef")
    lengths = read_lengths(f"{arguments.data}/routed_lengths.txt")
    pins = read_pin_counts(f"{arguments.data}/routed_lengths.txt")
    routed_pins = read_net_pins(f"{arguments.data}/routed_pins.txt")
    global_pins = read_net_pins(f"{arguments.data}/global_pins.txt")
except DataError as error:
    fail(str(error))

# NETS LONGER THAN THE MINIMUM
# A long net that the estimate leaves out counts as a miss.
nets = long_nets(lengths, extracted, arguments.min_length)
if not nets:
    fail(f"no routed nets longer than {arguments.min_length} um")
ratios = [estimated.get(name, 0.0) / extracted[name] for name in nets]
within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= arguments.tolerance)
missing = sum(1 for name in nets if name not in estimated)
share = 100.0 * within / len(nets)
deciles = statistics.quantiles(ratios, n=10)

print(f"FIGURE rc_within_10pct_share {share:.2f}")
print(f"INFO {len(nets)} nets longer than {arguments.min_length:g} um, {within} within "
      f"{100 * arguments.tolerance:g}%, {missing} without an estimate")
print(f"INFO estimated over extracted: median {statistics.median(ratios):.3f}, "
      f"10th percentile {deciles[0]:.3f}, 90th percentile {deciles[-1]:.3f}")

# NETS MADE OR REWIRED AFTER GLOBAL ROUTE
# The estimate comes from the flow's own global route, so a net that repair or the ECO made later,
# or whose pins it changed, has no estimate of its own. Such nets stay in the share and are also
# shown apart.
later = {name for name in nets if global_pins.get(name) != routed_pins.get(name)}
new_nets = sum(1 for name in later if name not in global_pins)
print(f"INFO {len(later)} of these nets made ({new_nets}) or rewired ({len(later) - new_nets}) after global route")

# GROUPS
# The same figures for groups of the nets, to show where the estimate departs. Clock-tree nets
# are those that the tree builder named clknet_.
groups = [
    ("2 pins", lambda name: pins.get(name, 0) == 2),
    ("3 to 10 pins", lambda name: 3 <= pins.get(name, 0) <= 10),
    ("over 10 pins", lambda name: pins.get(name, 0) > 10),
    ("over 100 um", lambda name: lengths[name] > 100.0),
    ("clock-tree nets", lambda name: name.startswith("clknet_")),
    ("made or rewired after global route", lambda name: name in later),
]
for label, member in groups:
    group = [ratio for name, ratio in zip(nets, ratios) if member(name)]
    if len(group) < 10:
        within_count = sum(1 for ratio in group if abs(ratio - 1.0) <= arguments.tolerance)
        print(f"INFO {label}: {len(group)} nets, {within_count} within, too few for figures")
        continue
    group_deciles = statistics.quantiles(group, n=10)
    group_within = 100.0 * sum(1 for ratio in group if abs(ratio - 1.0) <= arguments.tolerance) / len(group)
    print(f"INFO {label}: {len(group)} nets, median {statistics.median(group):.3f}, 10th percentile "
          f"{group_deciles[0]:.3f}, 90th percentile {group_deciles[-1]:.3f}, {group_within:.1f}% within")

if share >= arguments.min_share:
    print(f"PASS {share:.2f}% of nets within {100 * arguments.tolerance:g}% (at least {arguments.min_share:g}%)")
else:
    fail(f"{share:.2f}% of nets within {100 * arguments.tolerance:g}% (at least {arguments.min_share:g}%)")
