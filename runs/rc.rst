RC set against extraction on the release-2 layout (rc-fit-1, rc-fit-2)
======================================================================

The correlation check on release-2 put 31.2% of the 10,801 nets over 20 um within 10% of the
extraction (estimate over extraction: median 1.165, 10th percentile 0.971, 90th 1.484). Both
fits below ran on release-2's final DEF (commit 3bc59b9), with ``make rc-fit``.

rc-fit-1: the old check, openroad's estimate
--------------------------------------------

The set in use had been fitted on a quick-routed copy of an earlier layout. That copy's
extraction read a median 0.183 fF a micron of routed wire over these nets; release-2 reads 0.165.
The copy had no fill cells and denser routing (1,816,019 coupling capacitors against 1,503,124).

.. code-block:: text

   INFO 10801 nets longer than 20 um, within 10%: 34.27% with the kit's set, 49.28% fitted

Diagnosis. The estimate came from openroad's global route of the final placement, which the flow
never uses: the flow's router routes and estimates by its own method. Comparing the two on the
same placement, openroad's global route put 170,200 um of these nets on M3 and 12,411 um on M7,
while the detailed routes have 97,035 um on M3 and 60,991 um on M7. The flow's own global route
(5_1_grt) had used M5 to M7 much as the detailed routes do.

Fix. The check and the fit now estimate in the flow's router, which reads the set and the
constraints as the flow does and routes the placement again with the flow's layer hook, pin
access and arguments (``signoff/checks/rc_estimate.tcl``). The extraction stays in openroad
with the platform's rules (``rc_extract.tcl``); its capacitances equal those of sign-off's
SPEF for every net of release-2.

rc-fit-2: the flow's estimate
-----------------------------

.. code-block:: text

   INFO M2: 0.18454 -> 0.15514 fF/um
   INFO M3: 0.15396 -> 0.14066 fF/um
   INFO M4: 0.18943 -> 0.16304 fF/um
   INFO M5: 0.17159 -> 0.15250 fF/um
   INFO M6: 0.17615 -> 0.15866 fF/um
   INFO M7: 0.14703 -> 0.15236 fF/um
   INFO 10801 nets longer than 20 um, within 10%: 43.04% with the kit's set, 65.45% fitted
   INFO with each net's routed length on each layer, the best per-layer set puts 53.59% within 10%

The fitted set is the committed ``flow/layer_rc.tcl``.

The correlation check with the committed set on the same layout (rc-check-2,
``make check-rc-correlation RC_DEF=<release-2 final DEF>``), which prints the groups of nets
where the estimate departs:

.. code-block:: text

   FIGURE rc_within_10pct_share 64.61
   INFO 10801 nets longer than 20 um, 6979 within 10%, 0 without an estimate
   INFO estimated over extracted: median 0.994, 10th percentile 0.873, 90th percentile 1.158
   INFO 2 pins: 1612 nets, median 1.008, 10th percentile 0.829, 90th percentile 1.208, 49.3% within
   INFO 3 to 10 pins: 3679 nets, median 0.986, 10th percentile 0.854, 90th percentile 1.166, 59.0% within
   INFO over 10 pins: 5510 nets, median 0.996, 10th percentile 0.894, 90th percentile 1.137, 72.8% within
   INFO over 100 um: 311 nets, median 0.966, 10th percentile 0.854, 90th percentile 1.078, 68.8% within
   INFO clock-tree nets: 561 nets, median 1.140, 10th percentile 1.056, 90th percentile 1.227, 26.4% within
   FAIL 64.61% of nets within 10% (at least 90%)

The check reads 0.8 points below the fit. The check routes again with the fitted set in force,
which the timing-driven global route can follow with other ways; this was not examined further.

The extraction itself spreads by about a tenth around any per-layer value: nets over 50 um with
more than 80% of their wire on M6 read 0.135 to 0.195 fF a micron from the 10th to the 90th
percentile (136 nets), and on M7 0.135 to 0.194 (51 nets). That spread is coupling to the
neighbours, which a value per layer and micron cannot follow; a least-squares fit on the routed
per-layer lengths themselves gave 49.5% (53.6% with the fit's trimming). The clock-tree nets
read 14% high; the cause was not examined (the tree's root nets are routed at double spacing,
the leaf nets were not looked at). The 90% target was not reached with any per-layer set tried
on this block; the item stays open in ``signoff/pending``.

The per-layer spreads of the extraction quoted above come from a short analysis of the
rc-fit-2 data (per-layer routed lengths against extracted capacitance), which was not
committed; every other line is the output of the committed scripts.
