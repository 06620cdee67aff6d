==========================
Orpiment-KSE design review
==========================

The plan was reviewed in two rounds before design work, by reviewers who had only the
requirements and the plan and who worked concrete cases through it. Rows R1 to R11 come
from the first round and S1 to S6 from the second. Each fix is part of *Orpiment-KSE
plan* and *Orpiment-KSE interface*, and no requirement was eased. The runs are those of
*Orpiment-KSE plan*, section Verification plan.

The clock gating of release 1.1 changed the clocking architecture, and it was reviewed in the
same way by a reviewer who had no part in it and had only the requirements and the changed
plan. Rows G1 to G6 come from that review. The reviewer also recomputed the enable budgets of
*Orpiment-KSE plan*, section Gate enables (520, 690 and 510 ps, or about 500, 665 and 500 ps
with 5% OCV on the unshared clock paths), and found every estimate within them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 38 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cancel-all starts while a matching order still waits in the egress queue. Its
       CANCEL reaches the order-state block before the order does and is ignored, and the
       order then rests marked as cancelled, so no sweep finds it.
     - high
     - The window check only marks entries cancel-due. The CANCEL leaves when the order's
       REST arrives, with its shadow index, and a DONE drops the mark (ordering rule 2).
     - test=window_races
   * - R2
     - A cancel-all that covers all 32 window orders puts 32 CANCELs into a 16-entry
       queue in one cycle. A lane's room check was also made before the matches of its
       reads in flight were known, so those reads could overrun the queue.
     - high
     - Due CANCELs leave one for each REST, from a due store whose room is reserved at the
       start (see S1). A lane reads only when the queue has room for every read in flight
       that can still produce a CANCEL.
     - test=window_races, test=credits
   * - R3
     - Two overlapping cancel-alls sweep together and one row holds four orders in both
       scopes, which gives eight CANCELs against four places. A single cancel-sent mark
       cannot give each action its own CANCEL.
     - high
     - Each lane ORs the matches of all contexts and queues one CANCEL with the lowest
       slot. Rule 2 asks for at least one CANCEL, from this or a concurrent cancel-all.
     - test=sweep_races
   * - R4
     - A REST moves an order from the window into the shadow in the cycle in which a
       matching cancel-all starts. The order gets two CANCELs, or none if its lane read the
       row just before the write.
     - medium
     - The start's check sees the window before that cycle's pops, and the popped entry
       carries its new mark into the shadow. A lane's start row is its first read after the
       start.
     - test=window_races, pipeline model trace
   * - R5
     - Every accepted order needs a REST or DONE, but one record per ``os_clk`` cycle is
       0.76 a core cycle. Back-to-back orders fill the window after about 130 cycles and
       the order rate falls to 76%.
     - high
     - Three 21-bit records a word (2.27 a core cycle), applied up to three a cycle.
     - test=workload, test=event_banks
   * - R6
     - With one read pointer for all banks, every event write holds the whole walk, so a
       sweep takes up to 1,056 cycles at full event rate. Overlapping actions multiply the
       CANCELs, so the sweep time depends on ``SWEEP_CONTEXTS``.
     - medium
     - A row pointer for each bank, so a write delays only its own lane, and the OR merge
       of R3. *Orpiment-KSE interface*, section Sweep bound, states the bound.
     - test=event_banks, test=sweep_races
   * - R7
     - INSTALL, INSTALL, NEW: the second INSTALL waits for the first one's compile and
       holds the order about 134 cycles past acceptance. Window full was judged five
       stages before the push, so five orders could be accepted into one free entry.
     - medium
     - Compile registers on one circular walk (eight after S6), window credits taken at
       acceptance, a cancel-all without a context keeps its register, and no message is
       held once accepted (rule 6).
     - test=install_burst, test=workload
   * - R8
     - An INSTALL into a slot whose cancel-all still sweeps is lost when the sweep ends
       and frees the slot. A RELEASE during the sweep lets orders in scope through.
     - high
     - A slot takes an INSTALL only when free, and a cancel-all cannot be released before
       its SWEEP_DONE. Both refusals are reported (rule 7, with the STATUS word of S3).
     - test=status, test=sweep_races
   * - R9
     - ``core_rst_n`` alone empties the window while the order-state block still reports
       earlier orders, which misaligns every later record. ``os_rst_n`` alone leaves window
       entries that never retire, and the ingress closes after 32 orders.
     - high
     - Either reset restarts the protocol state of both domains. The order-state block and
       the cancel receiver restart with it, and DONE carries the handle check.
     - test=core_reset, test=os_reset, test=both_resets
   * - R10
     - Enable registers computed a cycle ahead are 0 under reset, so the root-gated groups
       never take their synchronous reset. The first order after idle meets a gated
       ingress register and is lost.
     - medium
     - The synchronized reset forces every enable register to 1, and the minimum reset
       length counts it. The ingress register's gate stands at the root, enabled by
       ``ingress_valid`` and ``ingress_ready``.
     - four-state reset simulation, test=idle, test=core_reset
   * - R11
     - The latency count left out the table's own input register, six stages claimed and
       seven real.
     - low
     - The L0 decode drives the table addresses, so the table's input register is L1 and
       the egress register loads at the fifth edge after acceptance.
     - test=workload (verdict latency figure)
   * - S1
     - Event processing waits for cancel credits before it queues a due CANCEL. An
       order-state block that must send GONE to free a buffer before it returns credits
       then waits for the block, which waits for it.
     - high
     - A due store of 32 CANCELs whose room is reserved when a start marks window entries.
       A start that does not fit waits. Events never wait for credits or queue room.
     - test=credits, test=window_races
   * - S2
     - ``os_rst_n`` alone during a sweep leaves the cancel-all's slot busy for ever, and
       orders in the lookup pipeline and the egress are lost with no rule for the host.
     - high
     - Either reset restarts the protocol state of both domains and drops messages not yet
       transferred on the egress, which the session layer treats as lost. After
       ``os_rst_n`` alone each context restarts its walk and ends with SWEEP_DONE, and a
       waiting cancel-all may start at once. No start commits, and no word leaves the cancel
       port, in a protocol reset cycle, so the compiler and the contexts agree on every start.
     - test=os_reset (a reset in each cycle after a cancel-all INSTALL), test=both_resets
   * - S3
     - A refused INSTALL or RELEASE, or a protocol error, only sets a sticky bit that the
       host cannot read.
     - medium
     - STATUS word on the cancel port with reason, slot and the sticky bits, CONFIG
       status_report and status_clear, and ``status_lost`` when a STATUS is dropped.
     - test=status
   * - S4
     - Rules 1, 3 and 7 disagree: one ends a cancel-all at its RELEASE, one at its
       SWEEP_DONE, and one lets a compiling cancel-all be released at once.
     - medium
     - A cancel-all is active from its INSTALL until its SWEEP_DONE, and a RELEASE of it is
       refused all that time. Its slot frees in the cycle the SWEEP_DONE is sent, with two
       cycles of tolerance for the orders and messages that follow.
     - test=sweep_races, test=status
   * - S5
     - Event writes always win a bank over its lane, and GONE writes a bank too. At full
       event rate a lane can be held for long stretches, and bank conflicts halve the
       order rate.
     - medium
     - Valid and cancel-sent bits in flops, so only REST writes a bank. A lane denied in one
       cycle reads in the next. The order-state block rotates consecutive RESTs through
       all four banks.
     - test=event_banks, test=workload
   * - S6
     - Three INSTALLs in a row close the ingress for about 125 cycles. Latency was counted
       from acceptance, so an order waiting at the closed ingress was never measured
       against the limit of 8 from arrival.
     - high
     - Eight compile registers and a stated burst of 8 INSTALLs in any 128 cycles, within
       which a register is always free, so ``ingress_ready`` stays high. An INSTALL beyond
       the burst waits at L0 (rule 6's one exception). Latency is counted from the first
       edge at which the message is presented.
     - test=install_burst, test=workload
   * - G1
     - ``core_rst_n`` alone: the plan gave the compile registers' gate only the L0 INSTALL
       enable, which stays 0 while the ingress is closed, so the group would never see its
       reset.
     - medium
     - None in the RTL: that enable register is forced to 1 by the synchronized reset, and
       the group holds only scopes and kinds, whose valid and compiling flags are ungated and
       reset by ``core_reset``. The plan now says which enable carries which reset.
     - test=core_reset, four-state reset simulation
   * - G2
     - ``os_rst_n`` alone during a sweep: the plan named no reset term for the shadow's valid
       and cancel-sent gate or the context walk gate, so the valid bits and the walk counts
       would survive the reset, and a lane CANCEL with no record pending would not set its
       cancel-sent bit.
     - medium
     - None in the RTL: both enable registers take ``protocol_reset``, and the shadow's also
       takes every lane candidate. The plan's table now names these terms.
     - test=os_reset, test=sweep_races
   * - G3
     - A cancel-all starts in the cycle in which a REST retires a matching unmarked head.
       The due input's gate must open for the head's new mark, and an enable with the start
       decision in it was estimated at about 600 ps against 690.
     - medium
     - The enable is the record's own ``due_cancel_valid``, which takes the new mark. The
       mark comes from the registered window check and the registered mark counts, so the
       scope match is not in this cycle's path. Its slack is read on the final layout.
     - test=window_races, report-gate-enables
   * - G4
     - A bank gate's enable was thought to wait for the event record order logic, about
       400 ps, against an estimate of 40 to 150 ps.
     - low
     - None: the write side of the chip enable comes from the registered command stage, and
       the grant from the contexts' registered needs and the registered room. The plan's
       row now says so.
     - test=event_banks, report-gate-enables
   * - G5
     - The plan said that the row walk runs while a register is busy, and a cancel-all waiting
       for a context stays busy, but the walk's gate opens only while a register compiles.
     - low
     - The plan's text was wrong and now reads that the walk advances only while a register
       is compiling, as the RTL has done since release 1.0.
     - test=install_burst
   * - G6
     - The plan's ``send`` left out a pending STATUS, so a STATUS sent with empty queues
       would repeat the last word if the output gate were built from that text.
     - low
     - None in the RTL: ``send`` takes a pending STATUS first. The plan's row now names it.
     - test=status

Release 1.2
-----------

The verdict byte change of release 1.2 was reviewed in the same way, with the requirements, the
plan, the interface and the RTL with the ECO's patch applied, and concrete cases worked through
it: INSTALL and RELEASE of a block-new in the cycle of a lookup, both resets, and the timing of
the added logic in its stage. Rows E1 to E13 come from that review; the column "Covered by"
names the test or run that now covers each row. A message accepted in cycle n is sampled at L1
by the edge that ends cycle n + 1, and a NEW order's verdict register (L4) loads at the edge
that ends cycle n + 4. In the examples slot 5 holds a cancel-all of firm 1 and any trader, and
slot 6 a block-new of any firm and trader 2, both with every group and side, so a NEW order of
firm 1 and trader 2 matches both.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 37 16

   * - ID
     - Case examined
     - Finding
     - Conclusion
     - Covered by
   * - E1
     - The ECO's patch changes the lookup but not the reference model ``kse_ref``, which still
       expects the kind of the lowest matching slot in bit 6. A NEW order of firm 1 and trader 2
       accepted in cycle 727 of ``workload`` (seed 1) hits slots 5 and 6. The RTL gives
       8'hC5 at the egress in cycle 732, and the model expects 8'h85. On the patched sources the
       bench fails ``workload``, ``random_mix``, ``core_reset``, ``os_reset`` and
       ``both_resets`` at seed 1, and every error lies in bit 6 alone.
     - fault, high
     - The RTL is right and the model is not. The patch must carry the model's change, made by
       the bench's author from the interface, in which bit 6 is the OR of the kinds of every
       action that the order matches. A cancel-all inside the tolerance of ordering rule 1 changes only
       bits 7 and 5:0, since its kind is 0. With such a change in a scratch copy, all twelve runs
       passed at seeds 1, 2 and 3.
     - Done: the patch's model sets bit 6 from every slot that surely counts. Sign-off bench of
       the ECO configuration, all twelve runs (eco-bench-1)
   * - E2
     - *Orpiment-KSE interface*, section Verdict byte, still names bit 6 ``kind`` with the kind
       of the lowest-numbered matching slot, and says that only that slot is reported whatever
       the kinds of the others. *Orpiment-KSE plan*, sections Design and Pipeline, say that the
       lowest matching slot gives the verdict. The ECO's configuration names the interface as
       its specification.
     - fault, medium
     - The interface must change before the model. Bit 6 becomes the field ``block_new``, 1 when
       at least one active slot that matches the NEW order is block-new. Bits 7 and 5:0 and the zero byte
       keep their text. The plan's L4 row should read priority pick, block-new flag and verdict
       register.
     - Done: *Orpiment-KSE interface*, section Verdict byte (with a table of the rule by
       release), and *Orpiment-KSE plan*, sections Pipeline, Verdict stage and RTL freeze
   * - E3
     - INSTALL of a block-new in slot 6 accepted in cycle n, with NEW orders of firm 1 and
       trader 2 accepted in cycles n - 1 and n + 1. ``slot_kind``, ``slot_active`` and
       ``slot_compiling`` of slot 6 are all written at the edge that ends n + 1, because the
       enables of the install gate and the table gate are both high while the INSTALL is in L0.
       ``l1_kind`` loads under the same gated clock and in the same block as the table and
       compare terms, and so do ``l2_kind`` and ``l3_kind`` beside the hit.
     - no fault
     - The first order is sampled at the edge ending n and reads 8'h85. The second is sampled at
       the edge ending n + 2 and hits slot 6 through the compare term with kind 1, so it reads
       8'hC5. The kind and the hit of an order always come from the same edge.
     - Directed case "block-new INSTALL between two orders" of ``install_burst``
   * - E4
     - RELEASE of block-new slot 6 accepted in cycle n, with NEW orders of firm 1 and trader 2
       accepted in cycles n - 1 and n + 1. Bit 6 is the OR of ``l3_hit & l3_kind`` and bit 7
       the OR of the same ``l3_hit`` flops.
     - no fault
     - The first order reads 8'hC5 and the second 8'h85, as ordering rule 1 states. A slot that
       is not in the hit vector cannot set bit 6, so bit 6 is never 1 while bit 7 is 0. The
       RELEASE leaves ``slot_kind`` as it is, which no term reads without the hit.
     - Directed cases "block-new RELEASE between two orders" and "cancel-all below a
       block-new" of ``install_burst``
   * - E5
     - Slot re-installed with the other kind while a lookup is in flight. NEW order A in slot
       6's scope accepted in cycle n - 1, RELEASE of slot 6 in n, INSTALL of slot 6 as a
       cancel-all with the same scope in n + 1, NEW order B in n + 2. ``slot_kind[6]`` falls at
       the edge ending n + 2, before A's L4 edge at the end of n + 3.
     - action, medium
     - The RTL gives A 8'hC6 from ``l3_kind`` and B 8'h86, which is right. No run contains this
       sequence, however. In a scratch copy a flag that read ``slot_kind`` in place of
       ``l3_kind`` passed all twelve runs at seeds 1 to 3 with the model of E1. A directed case
       is needed, and *Orpiment-KSE interface*, section Where requests meet, should get a row
       for it, which states that bit 6 follows the slot states at the order's acceptance.
     - Done: directed case "block-new RELEASE and cancel-all INSTALL of one slot between two
       orders" of ``install_burst``, which fails with the live-kind flag at seeds 1 and 2; a row
       of *Orpiment-KSE interface*, section Where requests meet
   * - E6
     - A compiling block-new hits through the compare term and takes its kind from
       ``slot_kind``, and the compiling bit later clears and hands over to the table bit. An
       INSTALL is taken only into a free slot, and RELEASE and SWEEP_DONE never write
       ``slot_kind``.
     - no fault
     - The kind of an active slot never changes, so the compare term and the table bit count the
       same kind, and the handover changes no verdict. The ordering models carry no kind and
       need no change for the same reason.
     - Directed cases of ``install_burst``, whose orders are sent both while the slots compile
       and after they are in the tables
   * - E7
     - Resets. ``slot_kind`` and the L1 to L3 registers have no reset, so after ``core_rst_n``
       every slot keeps its last kind, and a slot never installed since power-up has an unknown
       kind. The lookup enables are forced to 1 by ``protocol_reset``, ``l4_new`` is cleared,
       and the egress merge gives 0 unless ``l4_new`` is 1.
     - no fault
     - ``core_reset`` clears ``slot_active``, so the AND with the hit masks every stale or
       unknown kind. No message in the pipeline at the reset reaches the egress, and the first
       NEW order after either reset is sampled afresh. After ``os_rst_n`` alone the slots and their
       kinds survive, as the interface states. The four-state reset simulation of the patched RTL
       passed at seeds 1 to 3 with the order returned with verdict 0.
     - Four-state reset run on the ECO's netlist; bench runs ``core_reset``, ``os_reset`` and
       ``both_resets`` with the patched model. No directed case puts a reset between a block-new
       and a cancel-all over the same orders.
   * - E8
     - OTHER messages, NEW orders that match nothing, and the verdict's use at the egress.
       Window push and credit return read ``l4_verdict[7]`` only, and the egress queue carries
       the byte without reading it.
     - no fault
     - A NEW order with no hit has every term at 0 and reads 0, and an OTHER message reads 0
       through the egress merge. Nothing else in the block reads bit 6.
     - bench run ``random_mix``, which compares every egress verdict with the model
   * - E9
     - The change is described as OAI22, NOR4, NAND4 and OR2 levels. The kit has NOR4 and NAND4
       only in the fractional drives, which are on the don't-use list that the ECO stage
       applies, as are OAI22xp33 and OAI22xp5.
     - action, low
     - The ECO script as reviewed builds the flag from OA22x2 on the QN outputs of two slots
       (neither slot is a block-new hit), two levels of AND4x1 and a NAND2x1, all approved
       cells and four levels, and it gives the same function. The description and the run
       record should name that structure.
     - Done: run record *Verdict byte ECO*, section The netlist edit; equivalence of the ECO's
       netlist with the patched RTL (sign-off equiv and rtl, our own check)
   * - E10
     - Removal of the old kind pick. In the base netlist the cone of ``l4_verdict[6]`` holds 156
       cells, and 122 of them also feed the other seven verdict bits (the first-in-group and
       group terms of the pick).
     - action, medium
     - Only the 34 cells that feed bit 6 alone may go. The ECO removes cells once their outputs
       have no load and reports 34 removed, which agrees. A removal that followed the RTL's kind
       terms instead of the loads would cut cells that ``pick_slot`` and ``pick_reject`` use.
     - Sign-off equiv and rtl of the ECO configuration, which compare every output, register
       and macro input; the sign-off's gatesim runs the bench on the ECO's netlist
   * - E11
     - Timing in L4. The flag is four levels from the L3 flops, against up to 14 levels in the
       old bit 6 cone and 13 in bits 0 and 1. The L3 flops hang on a buffered subtree of
       ``u_l3_gate`` and the L4 flops directly on ``u_l4_gate``. The ECO stage reports at
       ``l4_verdict[6]``/D 196.8 ps setup at SS before and 563.1 ps after, and 64.2 ps hold
       at FF before and 83.5 ps after. The figures after the edit rest on placement
       parasitics. Every ``l3_hit`` and ``l3_kind`` net gets a new load and is routed again.
     - action, medium
     - The new path is not the stage's limit, but the rerouted ``l3_hit`` nets feed the deep
       paths into bits 0 to 5 and 7. Their extracted slack must be compared before and after,
       and not only that of bit 6. On hold, bits 1 and 2 already have paths of two levels on
       the same pair of gates, so the four-level flag is not expected to be the stage's worst,
       which the FF figure must show.
     - Done: ``make report-verdict-paths`` reads all eight D pins, setup at SS and hold at FF,
       before and after (run record *Verdict byte ECO*, section Slack of the changed paths); the
       ECO's sign-off slack
   * - E12
     - The L4 gate. ``l4_verdict`` is one group under ``u_l4_gate``, enabled by ``l3_enable``,
       the registered ``protocol_reset`` or ``l2_valid``, which is high in every cycle in which
       L3 holds a NEW order and during reset.
     - no fault
     - The flag drives the D pin of the existing ``l4_verdict[6]`` flop, so its capture is
       covered, and no enable, clock or scan connection changes. The new cells switch only
       when the gated L3 flops do, so the idle power does not change.
     - gate enable report, idle check and scan shift on the ECO layout
   * - E13
     - The RTL comment above the flag starts with the release in which it came and strings its
       facts with a colon. The name ``pick_block_new`` is also the name of the ECO's flag net.
     - action, low
     - The comment should state only what a reader would not expect, for example that bit 6
       flags any block-new hit and not the kind of the picked slot. The name can stay, and the
       ECO's flag net already carries it.
     - Done: the comment in the patch now says that bit 6 flags a block-new among all the
       hits

The same review counted, outside the change, 17,721 cells of the kit's don't-use list (fractional
drives such as ``INVxp33`` and ``OAI22xp33``) in release 1.1's final netlist, where the
synthesized netlist has none: the placement's repair of release 1.1 sizes cells into them. The
layout routes and passes the sign-off with them; the frozen flow of release 1.2 keeps them, and
the README lists the point as open.
The flow of release 2.0 (commit d249f04 and its tools commits) fixes this: every stage loads the
don't-use list, and the approved-cell check counts barred cells in every stage database
(``runs/approved_cells.rst``).

Release 2.0
-----------

The plan of release 2.0 was reviewed once, before the first full layout, by one reviewer who
read the working tree (spare cells, the don't-use list in every stage, the clock rule, the input
hold allowance) against the flow, our own checks and the sign-off, timed the first trials in
sessions of their own and ran our equivalence job on release 1.1's netlist with the spare groups
added (equivalent). The review looked for what breaks between the parts. Rows R1 to R11 come
from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 37 16

   * - ID
     - Case examined
     - Finding
     - Conclusion
     - Covered by
   * - R1
     - With ``CLOCK_WIRE_RULE`` none the tree hook reported no rule, yet the tree builder had put
       its own double-spacing rule on 54 upper-level nets (t20b), and release 1.1 had 37 such nets
       beside its wide rule. Release 1.1's "+22.6 ps without the rule" had a rule too.
     - fault, high
     - The builder gets ``-apply_ndr none`` with the setting none, and the report line counts the
       rules that the database holds.
     - Done: t20d has no rule in its DEF; t20c's line reads CTS_NDR_0 on 41 nets and
       KSE_CLOCK_SPACING on 116
   * - R2
     - Setting the inputs' early arrival back called ``at_mean_arrival`` again after the hold
       repair had moved the arrivals, so the written constraints timed -min from another
       reference pin than -max (2.3 ps of hold at FF given away on t20a).
     - fault, high
     - The reference is taken once per clock and used for both steps.
     - Done in the tree hook (t20c)
   * - R3
     - The allowance covered ``egress_ready`` and ``cancel_credit``, whose port buffer also starts
       a setup path with +9.7 ps at SS on t20a's tree stage, and nothing judged the views' +5 ps.
     - hazard, medium
     - The allowance takes the ingress and event inputs only. The hand-off check judges the
       views' hold in the functional mode against 5 ps, with a bad case at 1 ns.
     - Done: hand-off check and its bad case; release-10's views hold +8.6 ps at FF
   * - R4
     - The plan said the spares cover a change of release 1.2's size within four groups. Four
       groups hold 12 OA22 and 8 AND4, and on t20a the 32nd nearest OA22 lies 54.8 um from the
       L3 registers.
     - fault, medium
     - The plan now states the real reach. No ECO was mapped onto the spares.
     - Plan, section Spare cells
   * - R5
     - The shift views' constraints set case 1 on every scan flop's enable, the spare flops'
       tied enables too.
     - fault, low
     - The spare flops are left out.
     - Done in the hand-off script
   * - R6
     - Nothing checked that the spares survive and stay tied to the end.
     - hazard, medium
     - The approved-cell check holds every database from global placement on to the planned
       spares by kind, master, tie, flop clock and open outputs, with a bad case.
     - Done: cells-2 to cells-5 on t20a, ``check-cells-spares-bad``
   * - R7
     - The 54 spare flops are scan flops outside the chains, and the scan check's exclusion by
       name had no bound.
     - hazard, medium
     - The plan states the exception, and the scan check fails unless exactly 54 flops are left
       out.
     - Done: scan shift on t20a (16 chains, 15,999 flops)
   * - R8
     - Every repair warns about the 54 spare ties' fanout (57 pins each), which can hide another
       tie's warning.
     - note, low
     - Kept, since one tie a group is the plan. The warning count is 54 in every stage log read.
     - Not judged by a check
   * - R9
     - The spare reach was measured from the planned group centres, before legalization.
     - note, low
     - The approved-cell check now also reports the reach from the placed cells on the final
       layout.
     - cells-2 (19.8 um on t20a)
   * - R10
     - The stock detailed-placement stage sources the platform's layer RC after our stage setup,
       so the repair in its hook estimates with the platform's values. This was so in release
       1.1 too.
     - hazard, low
     - Left as it is, since changing it would change the placement repair of every layout.
       Listed as open.
     - Not fixed
   * - R11
     - Smaller points: a group is 21 gates, a flop and a tie; the LVT spares lower the SLVT share
       by about 0.4 points; the issue's 10% idle power target lies under the specification's 15%.
     - note, low
     - The plan counts 23 cells a group. The SLVT and idle power figures are reported against
       both numbers.
     - release-10 (``runs/release.rst``)

