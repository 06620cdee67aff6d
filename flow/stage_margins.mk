# STAGE SETUP MARGINS
# Each stage repairs setup until its own estimate shows this much slack, so that the extracted
# layout keeps what the stage saw. A margin is how far that stage's estimate of the routed layout
# read above the extracted worst slack, rounded up to 5 ps, and never below zero.
#
# Worst setup slack at SS in func mode on the detailed-routed copy of the first run (ps), from
# make stage-correlation:
#   placement estimate, ideal clocks         22.9
#   placement estimate, propagated clocks    -6.5
#   global-route estimate                   -39.0
#   extracted with OpenRCX                  -36.6
#
# Placement: 22.9 - (-36.6) = 59.5, so 60 ps.
# Clock tree: -6.5 - (-36.6) = 30.1, so 35 ps.
# Global route: -39.0 - (-36.6) = -2.4, an estimate below the extraction, so 0 ps.

PLACE_SETUP_SLACK_MARGIN := 60
CTS_SETUP_SLACK_MARGIN := 35
GLOBAL_ROUTE_SETUP_SLACK_MARGIN := 0

do-3_5_place_dp: export SETUP_SLACK_MARGIN = $(PLACE_SETUP_SLACK_MARGIN)
do-4_1_cts: export SETUP_SLACK_MARGIN = $(CTS_SETUP_SLACK_MARGIN)
do-5_1_grt: export SETUP_SLACK_MARGIN = $(GLOBAL_ROUTE_SETUP_SLACK_MARGIN)
