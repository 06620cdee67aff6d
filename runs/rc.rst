RC set against extraction (rc-fit-1 to rc-fit-3)
================================================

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

rc-fit-3: the flow's own global route on release-4
---------------------------------------------------

The first two fits left one figure unexplained. A per-layer set fitted on each net's routed
per-layer lengths scored below one fitted on the router's estimated lengths (53.6% against 65.5%),
although the routed lengths are the true ones. We split every miss into a length part and a
capacitance-per-micron part to find what the routed-length model leaves out.

Method. The check and the fit no longer route the final placement again. They read the
database that the flow wrote after global route and its repairs (``5_1_grt.odb`` of the base
run, from which the ECO run starts), estimate those routes in the flow's router as the flow did
(``signoff/checks/rc_flow_estimate.tcl``, which replaces ``rc_estimate.tcl``), and match each
net by name to the extraction of the final layout. Both sides write the pins of each net, and nets that repair or the ECO made or
rewired after global route are counted as misses where they have no estimate and reported as
a group of their own. On release-4 none of the 10,596 nets over 20 um is such a net. With the
same set, the flow's own global route puts 64.37% of them within 10%, where the route of the
final placement again had put 63.01% (release record). In the
whole block the ECO made one net (``net14370``, its hold buffer) and rewired one
(``u_descriptor_pipe._0156_``), both shorter than 20 um.

Split. For each net the committed set applied to the estimated per-layer lengths, over the
same set applied to the routed per-layer lengths, is the length part, and the set on the routed
lengths over the extraction is the capacitance-per-micron part. Each part is divided by its
median first, so that the 5% by which the set offsets the longer estimated lengths counts
against neither. A miss is laid to the larger part (``make rc-split`` on release-4, committed
rc-fit-2 set):

.. code-block:: text

   INFO all: 10596 nets, 64.4% within, 3775 misses, 14.5% length, 85.5% capacitance per micron, 21.5% mended by exact lengths, 74.6% by exact capacitance per micron, length 0.885 to 1.107, per micron 0.850 to 1.224
   INFO 2 pins: 1605 nets, 51.3% within, 781 misses, 15.9% length, 84.1% capacitance per micron, 19.3% mended by exact lengths, 62.0% by exact capacitance per micron, length 0.825 to 1.088, per micron 0.852 to 1.345
   INFO 3 to 10 pins: 3618 nets, 59.5% within, 1465 misses, 14.2% length, 85.8% capacitance per micron, 21.2% mended by exact lengths, 73.9% by exact capacitance per micron, length 0.871 to 1.106, per micron 0.842 to 1.244
   INFO over 10 pins: 5373 nets, 71.5% within, 1529 misses, 14.1% length, 85.9% capacitance per micron, 22.8% mended by exact lengths, 81.7% by exact capacitance per micron, length 0.925 to 1.111, per micron 0.855 to 1.175
   INFO over 100 um: 319 nets, 74.0% within, 83 misses, 12.0% length, 88.0% capacitance per micron, 26.5% mended by exact lengths, 86.7% by exact capacitance per micron, length 0.871 to 1.039, per micron 0.895 to 1.204
   INFO clock-tree nets: 518 nets, 30.1% within, 362 misses, 2.8% length, 97.2% capacitance per micron, 5.2% mended by exact lengths, 85.4% by exact capacitance per micron, length 0.841 to 1.047, per micron 1.105 to 1.304
   INFO within 10% if only the lengths were exact: 49.1%, if only the capacitance per micron were exact: 75.5%
   INFO best per-layer set on estimated lengths: 64.9% within, on routed lengths: 52.3%
   INFO best per-layer set on estimated lengths, signal nets alone: 66.8%, clock-tree nets alone: 91.9%
   INFO coupling share of extracted capacitance: median 0.493, signal nets 0.500, clock-tree nets 0.273
   INFO correlation of the capacitance-per-micron error with the coupling share -0.84, of the estimated length excess with it 0.54

With the refitted set below the split is the same (15.4% of 3,716 misses laid to length). The
capacitance per micron of the routed wires causes most misses in every class. What the
routed-length model leaves out is the coupling to neighbouring signal wires. Half of each net's
extracted capacitance is coupling (30% to 62% from the 10th to the 90th percentile), and the
error of the set on routed lengths follows that share closely. Global route adds length where
routing is crowded, and the crowded wires couple most, so part of the coupling is carried by the
extra estimated length. With exact lengths that part is lost, and the fit drops from 64.9% to
52.3%. The other suspects were checked on the same data. The per-cut-layer counts, segments
and pins come from a parse of the final DEF, which was not committed:

- Vias and pin-access metal: a value per via on each cut layer raises the routed-length fit
  from 52.3% to 54.9%. Wire ends and pins as two more terms give 56.1%.
- M1: the nets have no routed M1 wire. Pins are reached by VIA12 landings, which the via terms
  cover.
- Fill: the layout has no metal fill (filler cells only, no FILLS in the DEF).
- Nets made or rewired after global route: none among the nets over 20 um, as above.
- With each net's extracted coupling taken as known, ground values per layer on the routed
  lengths put 86.0% of the nets within 10% (88.1% with the via terms). With the ground part
  known and the coupling per layer, 37.3%.

The clock-tree nets read about 14% high because the detailed routes leave them more room (27% of
their capacitance is coupling). A set of their own would put 91.9% of them within 10%, about 3
points on the whole. It cannot be given: the router estimates clock wires at global route with
the layer values, and a clock wire value changed no estimate. A capacitance per via on each cut
layer did not change the estimate either, so neither extension of the set acts on this estimate.
The router can also estimate from the platform's extraction rules instead of a set, which puts
57.1% of the nets within 10% on the same routes.

Flow change. The length part explains 15% of the misses, and a global route that matched the
detailed routes in length would lower the figure, not raise it (49.1% with exact lengths). We
therefore changed no global-route setting. We tried once to make the detailed routes less
crowded instead, with a rule of double spacing on M4 to M7 for every signal net
(``rc-layout-3b``, below). Double spacing on M2 to M7 reported an overflow of 716,023 tracks in
the first rounds of global route and was stopped.

Resistance. The set's wire resistances were the kit's. Fitted on the summed wire resistance of
each net in the extraction, M2 comes out 30% lower. The via values stay the kit's, which are
also the cut resistances that sign-off gives the extraction. Vias carry 44% of each net's
resistance in sign-off's SS SPEF (median over the nets over 20 um):

.. code-block:: text

   INFO M2: 0.04623 -> 0.03251 kohm/um
   INFO M3: 0.03633 -> 0.03347 kohm/um
   INFO M4: 0.02031 -> 0.01890 kohm/um
   INFO M5: 0.01930 -> 0.01944 kohm/um
   INFO M6: 0.01186 -> 0.01219 kohm/um
   INFO M7: 0.01253 -> 0.01302 kohm/um
   INFO routed wire resistance with the fitted values over the extraction's: 10th percentile 0.969, 90th percentile 1.025

The 39 ps by which the global-route estimate read below the extracted slack on release-3 came
from the stage correlation, which routes the final placement again. On release-4 the same
measure reads 3.8 ps against 32.1 ps extracted. The refitted resistances recover 3.5 ps of that,
and setting every via resistance to zero moves the flow's own global-route slack by only 3.2 ps.
The rest is detours and the clock tree. On the worst path of the new route, the estimated
arrival is 63 ps later than the extracted one on the same path. 15 ps of that is the launch clock,
whose nets are estimated high. 26 ps comes from one net (``u_compiler._05258_``), which the new
route takes over 61.6 um where the detailed route has 22.9 um and the flow's own global route
had 30.8 um, for 11.0 fF estimated against 6.0 fF extracted. Repair had worked on the detours of
the flow's own global route, but not on the new ones. On its own global route the flow reads
within 2.7 ps of the extraction of the same netlist (base run, before the ECO).

Results
~~~~~~~

The refitted set (capacitance by ``make rc-fit`` on the flow's global route of release-4,
resistance on its routed wires) is the new ``flow/layer_rc.tcl``. The check and the timing below
are on release-4's own global route and final extraction (``make check-rc-correlation`` with
release-4's build as input). Slacks are worst setup at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-fit-2 set
     - rc-fit-3 set
   * - Nets over 20 um within 10%
     - 64.37%
     - 64.93%
   * - Estimated over extracted, median (10th, 90th percentile)
     - 1.005 (0.884, 1.166)
     - 0.994 (0.874, 1.154)
   * - 2 pins / 3 to 10 / over 10 / over 100 um / clock, within
     - 51.3 / 59.5 / 71.5 / 74.0 / 30.1%
     - 52.2 / 60.3 / 71.9 / 74.3 / 34.6%
   * - Flow's global-route slack (extraction of the same netlist 20.3 ps)
     - 15.8 ps
     - 17.6 ps
   * - Route of the final placement again (extracted 32.1 ps)
     - 3.8 ps
     - 7.3 ps

The check with the refitted set, on release-4:

.. code-block:: text

   FIGURE rc_within_10pct_share 64.93
   INFO 10596 nets longer than 20 um, 6880 within 10%, 0 without an estimate
   INFO estimated over extracted: median 0.994, 10th percentile 0.874, 90th percentile 1.154
   INFO 0 of these nets made (0) or rewired (0) after global route
   INFO clock-tree nets: 518 nets, median 1.129, 10th percentile 1.040, 90th percentile 1.223, 34.6% within
   FAIL 64.93% of nets within 10% (at least 90%)

The check still fails on its bad input (estimate halved): ``FAIL 0.05% of nets within 10%``.

Because the router weighs layer resistance when it assigns layers, the new set can change the
routes themselves. In ``rc-layout-3a`` release-4's clock-tree database was routed again from
global route to the final report of the base run with the new set. It gave 65.92% within 10%
(10,572 nets, clock-tree nets 49.5%), a global-route slack of 13.3 ps against 15.3 ps extracted
in the flow's final report, and 0 nets made or rewired after global route.

In ``rc-layout-3b`` the same database was routed with the double-spacing rule on M4 to M7 added to
``flow/global_route.tcl`` for every signal net, and the set fitted on that run. The spacing makes
the routed wires more regular: a per-layer set on the routed lengths now puts 72.8% of the nets
within 10%. The global route, however, no longer follows the detailed routes, which moved much of
the wire down to M2 and M3 (M2 and M3 carry 476,000 um against 299,000 um on release-4, and the
block 791,000 um against 731,000 um). The fit on the flow's estimate falls to 48.3%. The run from
global route to the final report took 8 min against 1.3 min, and the final report read +21.6 ps.
Even with a global route that matched it exactly, this route would stay below 90%, so the rule was
not kept:

.. code-block:: text

   INFO 11141 nets longer than 20 um, within 10%: 30.06% with the kit's set, 48.34% fitted
   FIGURE rc_fit_routed_lengths_within_10pct_share 72.81

Not checked, and open:

- The 90% target is missed. The best figure on release-4 is 64.93% with the refitted set, and
  65.92% on the rc-layout-3a route with it. The cause is the spread of coupling to neighbouring
  wires, which no value per layer and micron follows, and which global route cannot know.
- The refitted set was not taken through the ECO, GDS and sign-off. Its effect on the stage
  margins and on the slack at SS is known only from the figures above.
- A fresh route of the final placement, as the stage correlation makes it, reads 25 to 39 ps
  below the extraction because of new detours. The flow's own global-route figure (``FLW-0761``)
  lay 4.5 ps below the base run's extracted slack on release-4 (2.7 ps with the new set) and
  15.6 ps below on release-3 (41.3 against 56.9 ps), which was not examined. The stage
  correlation was not changed here.
- Via capacitance, and clock-tree values of their own, cannot be given to the router's
  global-route estimate. A rule for the clock nets that the estimate follows was not tried.
- The split and the coupling figures come from ``make rc-split``. The per-cut-layer fits, the
  fits with known coupling, the resistance shares from sign-off's SPEF, the path comparison and
  the runs with via resistance at zero come from a short analysis in Python and in the router,
  which was not committed.

On release-6 (commit a022569, the refitted set and the flow of closure-3) the check gave:

.. code-block:: text

   FIGURE rc_within_10pct_share 67.72
   INFO 10513 nets longer than 20 um, 7119 within 10%, 0 without an estimate
   INFO estimated over extracted: median 0.989, 10th percentile 0.874, 90th percentile 1.137
   INFO 0 of these nets made (0) or rewired (0) after global route
   INFO clock-tree nets: 477 nets, median 1.108, 10th percentile 1.000, 90th percentile 1.213, 45.5% within
   FAIL 67.72% of nets within 10% (at least 90%)

The third attempt thus ends at 67.7% against 90%. The row stays in ``signoff/pending`` with
this figure and the coupling as its cause, and the block is not signed off by our own bar.
