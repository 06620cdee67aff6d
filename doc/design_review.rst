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
       start (see S1). A lane reads only when the queue has room for every read in flight.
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
     - The synchronized reset forces every enable register to 1. The ingress register has
       a leaf gate enabled by ``ingress_valid``. The minimum reset length counts both.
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
       waiting cancel-all may start at once.
     - test=os_reset, test=both_resets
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
       cycle reads in the next. The order-state block rotates the bank of consecutive
       RESTs.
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
