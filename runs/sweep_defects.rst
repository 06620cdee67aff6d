Sweep defects of release 2.0 (sim21, t21a)
==========================================

Release 2.0's RTL had two defects in the sweep logic, and a third instance of the first one's
kind in the cancel queue. Release 2.1 mends all three in the RTL, and the block is built again
from the RTL (t21a, then release-11). The testbench has one directed section for each case,
and each section fails on release 2.0's RTL and passes on release 2.1's (sim21).

Start committed in a protocol reset cycle
-----------------------------------------

*Orpiment-KSE interface*, section Resets, has every cancel-all that waits in its compile
register or sweeps when ``os_rst_n`` alone falls end with its SWEEP_DONE. With a cancel-all
INSTALL accepted into a free slot, a context free and the due store empty, an ``os_rst_n``
falling four cycles later left the slot without a SWEEP_DONE for ever. The slot stayed a
cancel-all, rejected every order in its scope, refused RELEASE and INSTALL, and held a place in
the INSTALL burst limit until ``core_rst_n``.

The start's commit (``commit`` in ``kse_sweep``, which is also ``sweep_request_ready``) was not
qualified by ``protocol_reset``. In the first protocol reset cycle the compiler, which keeps its
registers over ``os_rst_n`` alone, took the request: its compile register was freed or marked
taken and the slot marked sweeping. The context's state register gives ``protocol_reset``
priority over its load and stayed free. After the reset nothing held the slot and nothing
offered it to the sweep again. The same happened when a context freed by a credit was taken as
the reset arrived, and when a start that waited for due-store room committed as leaving
CANCELs made room.

We then checked each transfer between a unit that the protocol reset clears and one that
``os_rst_n`` alone leaves as it is, for being taken by both sides or by neither in a reset
cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - In the first protocol reset cycle
   * - Compiler's sweep request to the start sequence
     - Taken by the compiler only (the defect). Now neither.
   * - Cancel queue's pending STATUS word to the output register
     - Taken by the STATUS register (pending cleared), dropped by the output register, so a
       STATUS word that the interface keeps over ``os_rst_n`` alone was lost. Now neither.
   * - Cancel queue's SWEEP_DONE to the compiler (``sweep_done_valid``)
     - A registered word already on the port, taken by the compiler. Consistent.
   * - Cancel queue's context release to the sweep context
     - The context's reset has priority and it walks again. With the mend no release is given.
   * - Sweep context's end to the cancel queue (``context_end``)
     - Dropped by the cancel queue, and the context walks again. Consistent.
   * - Compiler's STATUS event and status clear to the sticky bits
     - Registered before the reset, taken by the sticky bits, which the reset keeps. Consistent.
   * - L0 INSTALL, RELEASE and CONFIG to the compiler
     - Flushed at L0, masked in the compiler. Consistent.

The mend qualifies ``commit`` in ``kse_sweep`` and ``send`` in ``kse_cancel_queue`` with
``!protocol_reset``.

Lane room in a dense shadow
---------------------------

The interface's Sweep bound gives a cancel-all with no REST during its sweep at most 8 cycles
to its start and 264 cycles to its SWEEP_DONE, plus one cycle for each other word on the cancel
port and each cycle without a credit. With 1,020 orders resting (RESTs over all four banks),
every 64th in scope, the sweep took 301 cycles against 288, and with every 16th in scope 377
against 336.

The registered lane room flag needed ``lane_queue_free >= candidates + 8``, where
``candidates`` counted every read in R1 and every R2 entry that was valid and not cancel-sent,
whether or not a context matched it. In a dense shadow that is 8, so the lanes read only with
the lane queue and its input stage empty, and every CANCEL stopped all four lanes until it had
left the port. The mend counts the R2 entries that produce a CANCEL (``lane_cancel``) in place
of every valid R2 entry. The room still covers every read that can produce one: the reads
granted in the two cycles ahead (8), the R1 reads of valid unsent entries, and the CANCELs that
enter the queue at the next edge.

Directed tests (sim21)
----------------------

Six sections in ``tb/kse_tb.sv``, in the runs ``os_reset`` and ``event_banks``, built in
Verilator and run with seed 1, on release 2.0's RTL and on release 2.1's. The two runs failed on
release 2.0's RTL in the simulator as well, and the same failures came with seeds 2 to 8:

.. code-block:: text

   ERROR os_rst_n falling 4 cycles after the INSTALL of slot 20 left the cancel-all without a SWEEP_DONE
   ERROR os_rst_n falling after edge 8711, with the credit that freed a context in cycle 8710, left the waiting cancel-all in slot 23 without a SWEEP_DONE
   ERROR os_rst_n falling after edge 11247, with credits back from cycle 11236, left the cancel-all in slot 26, which waited for due-store room, without a SWEEP_DONE
   ERROR a STATUS word pending over os_rst_n falling after edge 12925, with one credit in cycle 12927, was sent 0 times
   ERROR dense shadow, 16 in scope: SWEEP_DONE of slot 14 came 301 cycles after its INSTALL, the bound is 288
   ERROR dense shadow, 64 in scope: SWEEP_DONE of slot 15 came 377 cycles after its INSTALL, the bound is 336

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Release 2.0
     - Release 2.1
   * - Cancel-all INSTALL, ``os_rst_n`` falling 0 to 19 cycles after it
     - no SWEEP_DONE at offset 4
     - SWEEP_DONE 265 to 268 cycles after the reset's end (bound 289), slot free again
   * - Context freed by a credit as the reset arrives (two contexts)
     - no SWEEP_DONE
     - every SWEEP_DONE sent
   * - Start waiting for due-store room as the reset arrives
     - no SWEEP_DONE
     - every SWEEP_DONE sent
   * - STATUS word pending, one credit around the fall
     - sent 0 times
     - sent once
   * - Dense shadow, 16 CANCELs
     - 301 cycles (bound 288)
     - 269 cycles
   * - Dense shadow, 64 CANCELs
     - 377 cycles (bound 336)
     - 269 cycles

Built with one mend at a time, release 2.0's RTL with the ``commit`` qualification alone fails
only the STATUS section and the dense shadow, and with the ``send`` qualification alone only the
three sweep sections, so each section sees its own mend. All twelve runs pass on release 2.1's
RTL; the ten runs without new sections run the same cycle counts as before. ``os_reset`` now
runs 19,769 cycles and ``event_banks`` 8,609, both under a second.

The bound after the reset in the first section is our reading of the interface, which gives no
figure for it: 8 cycles until the block is up, 8 to the start, 264 for the walk and 8 before the
receiver's first credit, plus the usual additions. The section with a context freed by a credit
relies on the bench's two contexts (the top's default); with more contexts it still passes but
no longer reaches the reset window.

Layout (t21a)
-------------

t21a built release 2.1's RTL from synthesis to GDS with release 2.0's flow. The flow's final
report after the timing ECO stage gave setup +25.2 ps at SS and hold +10.1 ps at FF (release
2.0: +28.6 ps). ``signoff run --only slack,electrical`` on it gave setup +35.9 ps at SS and hold
+8.9 ps at FF (release-10: +37.0 and +8.6), and every electrical item passed.

Open
----

- An INSTALL beyond the burst limit that waits at L0 when ``os_rst_n`` alone falls is flushed
  there, where the interface's Resets section has every INSTALL accepted before the fall take
  effect. It needs a host that breaks its limit, and no test covers it. Since the limit is the
  host's own rule, the interface was corrected after release 2.1 to state the flush (sections
  INSTALL burst, Resets and Session layer), with the RTL unchanged. That correction held
  only while the wait outlasts the reset's way to the compiler: ``install_go`` in
  ``rtl/kse_compiler.sv`` takes the INSTALL from L0 in any cycle with a free compile register
  and ``protocol_reset`` low, and ``protocol_reset`` (``rtl/kse.sv``, registered after the two
  synchronizer stages) is first sampled at the fourth core_clk edge after the fall, or the
  fifth when the first stage resolves late. An INSTALL that a register frees for by the
  fourth edge may therefore take effect, and the interface now says so. Both findings come
  from reading the RTL; the case was not run.
- A credit given in the cycle after the reset pin falls is still counted before the reset
  reaches the credit counter. The interface says credits are ignored while the block is in
  reset, without an edge count as the other rows of that table give.
