import argparse
import json
import re

from rc_data import fail

parser = argparse.ArgumentParser()
parser.add_argument("--estimate-report", required=True,
                    help="the flow's post-route timing report, or setup_correlation.tcl's global-route log")
parser.add_argument("--extracted", required=True, help="setup_correlation.tcl's log, or sign-off's report.json")
parser.add_argument("--limit", type=float, required=True, help="ps")
arguments = parser.parse_args()

# FLOW ESTIMATE
try:
    with open(arguments.estimate_report) as report:
        found = re.findall(r"^(?:worst slack max|FIGURE setup_wns_ps_global_route)\s+(-?[0-9.]+)",
                           report.read(), re.MULTILINE)
except OSError as error:
    fail(f"cannot read {arguments.estimate_report}: {error}")
if not found:
    fail(f"no worst setup slack in {arguments.estimate_report}")
estimate = float(found[-1])

# EXTRACTED SLACK
# Sign-off's report gives nanoseconds, the project's own extraction picoseconds.
try:
    with open(arguments.extracted) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read {arguments.extracted}: {error}")
if arguments.extracted.endswith(".json"):
    try:
        figures = json.loads(text)
        extracted = 1000.0 * float(figures.get("figures", figures)["setup_slack_ns"])
    except (ValueError, KeyError, TypeError, AttributeError):
        fail(f"no setup_slack_ns in {arguments.extracted}")
else:
    found = re.findall(r"^FIGURE setup_wns_ps_extracted\s+(-?[0-9.]+)", text, re.MULTILINE)
    if not found:
        fail(f"no extracted setup slack in {arguments.extracted}")
    extracted = float(found[-1])

error = estimate - extracted
print(f"FIGURE setup_estimate_error_ps {error:.2f}")
print(f"INFO post-route estimate {estimate:.2f} ps, extracted {extracted:.2f} ps")
if abs(error) <= arguments.limit:
    print(f"PASS extracted worst setup slack within {abs(error):.2f} ps of the estimate (at most {arguments.limit:g})")
else:
    fail(f"extracted worst setup slack {abs(error):.2f} ps from the estimate (at most {arguments.limit:g})")
