Trial synthesis (synth-1, synth-2)
==================================

synth-1 ran the full RTL at ``SWEEP_CONTEXTS`` = 8 at the slow corner with register names and
clock gates kept. It gave 101,778 cells and 19,966 registers, with 3.7% of the instances in
SLVT. The synthesis tool's own worst slack with ideal clocks was -77.4 ps, from the window head
registers to the shadow write key, and +4 ps by its layout estimate.

The count is about twice the planned 50,000. A context costs about 2,550 cells, so synth-2
took ``SWEEP_CONTEXTS`` = 2, the value within 2 to 8 that comes nearest.

.. list-table::
   :header-rows: 1

   * - Run
     - Contexts
     - Cells
     - Registers
     - Worst slack (ps)
   * - synth-1
     - 8
     - 101,778
     - 19,966
     - -77.4
   * - synth-2
     - 2
     - 84,502
     - about 16,000
     - -98.1

The cells by unit are in the plan (*Orpiment-KSE plan*, section Trial synthesis). The shadow's
flop-held valid and cancel-sent bits (25,000 cells), the window (13,500) and the cancel queue
(11,900) account for most of the difference from the plan's estimates. The planned size is
corrected to about 85,000 cells, and no function was cut.

synth-2's worst path ends at the due store of the cancel queue, whose three write indexes fan
out to 32 entries. Placement repair closed it (place-1), so the RTL was left as it was.
