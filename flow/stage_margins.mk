# STAGE SETUP MARGINS
# Each stage repairs setup until its own estimate shows this much slack, so that the extracted
# layout keeps what the stage saw. A margin is how far that stage's estimate of the routed layout
# read above the extracted worst slack, rounded up to 5 ps, and never below zero.
#
# Worst setup slack at SS in func mode on the final layout of release-3 (commit 9d345c7), from
# make stage-correlation, each stage's estimate made by the flow's router with the committed RC
# set, the extraction with the platform's rules (ps):
#   placement estimate, ideal clocks         67.8
#   placement estimate, propagated clocks    63.9
#   global-route estimate                    32.7
#   extracted with OpenRCX                   71.8
#
# Placement: 67.8 - 71.8 = -4.0, an estimate below the extraction, so 0 ps.
# Clock tree: 63.9 - 71.8 = -7.9, so 0 ps.
# Global route: 32.7 - 71.8 = -39.1, so 0 ps.
#
# The margins before (60, 35 and 0 ps) came from openroad's estimates of a detailed-routed copy of
# the first run, which the flow's router does not make.

PLACE_SETUP_SLACK_MARGIN := 0
CTS_SETUP_SLACK_MARGIN := 0
GLOBAL_ROUTE_SETUP_SLACK_MARGIN := 0

do-3_5_place_dp: export SETUP_SLACK_MARGIN = $(PLACE_SETUP_SLACK_MARGIN)
do-4_1_cts: export SETUP_SLACK_MARGIN = $(CTS_SETUP_SLACK_MARGIN)
do-5_1_grt: export SETUP_SLACK_MARGIN = $(GLOBAL_ROUTE_SETUP_SLACK_MARGIN)
