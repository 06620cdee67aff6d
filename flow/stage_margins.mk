# STAGE SETUP MARGINS
# Each stage repairs setup until its own estimate shows this much slack, so that the extracted
# layout keeps what the stage saw. A margin is how far that stage's estimate of the routed layout
# read above the extracted worst slack, rounded up to a multiple of 5 ps, and never below zero.
#
# Worst setup slack at SS in func mode on the final layout of closure-2 (the flow of commit
# 07ff421, with the RC set fitted on release-4), from make stage-correlation, each stage's
# estimate made by the flow's router with that set, the extraction with the platform's rules in
# openroad (ps):
#   placement estimate, ideal clocks         36.9
#   placement estimate, propagated clocks    -1.0
#   global-route estimate                    -1.1
#   extracted with OpenRCX                   31.0
#
# Placement: 36.9 - 31.0 = 5.9, rounded up to 10 ps.
# Clock tree: -1.0 - 31.0 = -32.0, an estimate below the extraction, so 0 ps.
# Global route: -1.1 - 31.0 = -32.1, so 0 ps.
#
# On release-3 the same data gave 0, 0 and 0 ps (placement 67.8 against 71.8 ps extracted), and
# on release-4 5, 0 and 0 ps (34.0 against 32.1 ps).

PLACE_SETUP_SLACK_MARGIN := 10
CTS_SETUP_SLACK_MARGIN := 0
GLOBAL_ROUTE_SETUP_SLACK_MARGIN := 0

do-3_5_place_dp: export SETUP_SLACK_MARGIN = $(PLACE_SETUP_SLACK_MARGIN)
do-4_1_cts: export SETUP_SLACK_MARGIN = $(CTS_SETUP_SLACK_MARGIN)
do-5_1_grt: export SETUP_SLACK_MARGIN = $(GLOBAL_ROUTE_SETUP_SLACK_MARGIN)
