Design review
=============

The plan was reviewed against the requirements before design work began.
Each case below was worked through the plan by hand and its budgets were
recomputed, and nothing was run for the review. DR-18 to DR-21 come from the
same review of later changes to the plan. Bench runs belong to ``bf_top_tb``.
An entry marked planned has no test or script yet, and an open one has not
passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With S = 1 every beat needs two words from bank 0, not only the first
       beat. Reading the single word last made beat 0 wait for a second
       read, so the first 16 words took 6 cycles to the pins with no bank
       conflict.
     - high
     - The single first word is read first, then 16 words a read, and the
       last word of each read is kept for the next beat. Only the kept word
       takes 6 cycles.
     - ``bf_top_tb +test=schedule`` (S mod 4 = 0 to 3, all 16 start banks,
       every sample), ``make check-latency`` (four registers from every SRAM
       output to the pins, five through the kept word), model test
   * - DR-2
     - A 24-entry circular deskew line gave delays of 0 to 23 only. A spread
       of exactly 24 passed training and came out 24 cycles off.
     - high
     - A zero-delay bypass, delays 0 to D, and an error when the spread
       exceeds D. Extended by DR-19 with one more entry.
     - ``bf_top_tb +test=training`` (spreads of 0, D + 1 and D + 2)
   * - DR-3
     - Marks taken after the deskew line included the delays already set.
       After a port reset and retraining one lane stayed 10 cycles out of
       step while training reported a spread of 1.
     - high
     - Arming clears every delay, marks are taken ahead of the deskew line,
       and a second mark must arrive in all lanes in one cycle before the
       lanes count as trained.
     - ``bf_top_tb +test=port_reset`` (reset one port in mid-traffic,
       retrain, check every sample), ``bf_top_tb +test=training``
   * - DR-4
     - A core reset shorter than an ``apb_clk`` cycle could be missed by the
       APB side. A write could land after its access had ended with
       PSLVERR, and a read could return reset values as OKAY.
     - high
     - The core reset state reaches the APB domain through a reset
       synchronizer, the access in flight ends with PSLVERR, the core side
       waits for the request low after release, and the APB side waits for
       the acknowledge low before a new request. DR-20 added the two plain
       stages to every reset synchronizer.
     - ``bf_top_tb +test=core_reset`` (pulses of one core cycle and of
       many, at each phase of a read and a write, then an access in the
       first cycle after release)
   * - DR-5
     - The synchronized fill trails the true fill by 2 to 3 entries. A start
       at 8 left 4 entries of headroom, and at a synchronized 14 the writer
       was already overwriting unread entries without a slip being counted.
     - medium
     - Start at synchronized fill 6 by loading the read pointer from the
       synchronized write pointer, slip outside 1 to 12. DR-21 narrowed the
       window to 4 to 8.
     - ``bf_top_tb +test=workload`` (every port clock at its wander
       extremes, no slip), ``bf_top_tb +test=buffer`` (forced slip
       detected)
   * - DR-6
     - With a port clock stopped for 20 cycles the reader replayed
       16-cycle-old entries into the ring with ``fft_valid`` high. A port
       reset that cleared the Gray pointer in one step could be sampled torn
       and counted as a slip.
     - medium
     - A slip or a stopped clock takes the lane down like a port reset, the
       write pointer holds while the core side learns of a port reset, and
       slips are not counted while the lane is down.
     - ``bf_top_tb +test=buffer`` (port clock stopped for 20 cycles),
       ``bf_top_tb +test=port_reset`` (no slip counted, recovery by
       retraining)
   * - DR-7
     - One port-domain chain held about 1,160 flops against a plan of 700,
       and location stitching could put a rising-edge flop ahead of a
       falling-edge one, so that a bit passed two flops in one shift.
     - medium
     - Two port chains a partition, with falling-edge flops at the head of
       their chain.
     - ``make scan-shift-port`` and ``make scan-shift-top`` (every chain of
       both levels, with the falling-edge flops at the head), and
       ``make scan-selftest``
   * - DR-8
     - The area estimate used plain flop area, so a partition would have
       been 62 to 68% full in its planned core and the top over its 52%.
     - high
     - Area redone with scan flop area (partition about 47 x 95 um, die
       about 406 x 203 um), outline set from the trial layout.
     - trial placements of ``bf_port`` and ``bf_top`` (runs/, port trial 1
       and top trial 1), utilization as defined in the specification; the
       final outline is open
   * - DR-9
     - With 550 ps of insertion planned and clock paths splitting near the
       root, 5% OCV alone took about 52 ps of skew, and the tree sat only
       23 ps under the 600 ps cap.
     - medium
     - One spine shared up to the die centre, 450 ps planned, insertion
       taken at the slow corner with late derate, skew as the spread of
       arrivals without derate.
     - clock insertion and skew script (not built yet), planned
   * - DR-10
     - The SRAM's 50 ps hold at every corner needs delay cells on about
       1,250 input pins, so the top lands near 18,000 to 21,000 placed cells
       rather than 18,000.
     - medium
     - SRAM clock pins may be tapped up to 40 ps early inside the skew
       budget, and the planned count is corrected from the trial layout,
       with nothing padded or cut.
     - trial placement of ``bf_top`` (runs/, top trial 1: 29,615 placed
       cells before the tree and hold repair)
   * - DR-11
     - With no stated lag window, a low-latency restart put the lag at its
       lower bound, so the first advance after the restart was refused.
     - medium
     - A lag window, a start at its centre after every restart, and a
       collision flag in the SRAM model. The refusal at the window's ends
       was replaced by interval regulation (DR-18).
     - ``bf_top_tb +test=commands`` (an advance and a retard right after a
       restart), SRAM model flag in every run
   * - DR-12
     - Clearing the command count at a block decision dropped a command that
       arrived in that very cycle.
     - medium
     - The decision cycle's command counts, and the specification states in
       pin cycles which block a command moves.
     - ``bf_top_tb +test=commands`` (commands one cycle before, in and after
       the decision cycle, and back-to-back bursts)
   * - DR-13
     - Port clocks that were only "not faster" than the core could average
       889 ps against 888.9 ps and drain a buffer in about 53,000 cycles,
       a slip with no design fault.
     - medium
     - In the testbench the port clocks share the core clock's time base and
       mean period exactly, and wander as a bounded phase offset of up to
       one period, which the testbench asserts.
     - ``bf_top_tb +test=workload``
   * - DR-14
     - A pattern repeating within the lanes' spread let a late lane catch an
       earlier copy.
     - low
     - Training uses the first mark after arming, and the pattern must not
       repeat within twice the deskew range, which DR-19 set to
       2 x (D + 1).
     - ``bf_top_tb +test=training`` (arming at several phases of a repeating
       pattern)
   * - DR-15
     - Software and hardware writing one register in one cycle (a counter
       cleared while it counts, the training arm) had no stated outcome.
     - low
     - Interface states each outcome.
     - ``bf_top_tb +test=registers``
   * - DR-16
     - One deskew entry is about 130 cells, so depth 30 reaches only about
       800 cells more than 24.
     - low
     - If the partition is still off 21,000 cells at the chosen depth, the
       planned size is corrected and recorded, never padded or cut.
     - cell count of the first synthesis and trial placement of ``bf_port``
       (runs/, port trial 1: 17,667 placed cells at depth 30)
   * - DR-17
     - The case took the 445 ps output delay from the clock at the block
       pin, which left the output band 110 to 230 ps short.
     - none
     - Not accepted. Port budgets count from the mean clock arrival at the
       registers, because the receiving block's registers are balanced with
       this block's at chip level, and sign-off times them that way.
     - no change to cover
   * - DR-18
     - Under a long one-sided stream of timing-recovery commands the lag
       drifts by one sample per net command until it reaches the window's
       end. From then on every further command was refused, so the block
       start stopped following timing recovery.
     - high
     - Commands are never refused. The sequencer chooses a 7-cycle interval
       when the lag would fall below 192 and a 5-cycle interval when it
       would rise above 3,968, which holds the lag within 160 to 4,000
       inside the safe window of 128 to 4,035. ``INTERVALS`` counts both.
     - ``bf_top_tb +test=commands`` (one-sided streams to both thresholds,
       every sample checked), model test
   * - DR-19
     - A lane spread of exactly D + 1 cycles, with a pattern period just
       over 2D, could pair a late lane with the next copy of the pattern.
       The wrong pairing measured a spread within D, and the periodic
       pattern then passed the second-mark check, leaving a lane trained
       one pattern period out.
     - high
     - One more storage entry, so delays run from 0 to D + 1, a spread limit
       of D + 1, and a pattern period of more than 2 x (D + 1) cycles.
     - ``bf_top_tb +test=training`` (spreads of D + 1 and D + 2, arming at
       every phase of a pattern of the shortest allowed period)
   * - DR-20
     - The reset synchronizer's asynchronous assertion reached
       synchronous-reset logic at any instant in a cycle, so registers of
       one domain could enter reset at different edges and leave a state
       machine or handshake half reset.
     - medium
     - Two plain flops follow the two-flop reset synchronizer in every
       domain, and the logic uses only the last, so assertion and release
       both reach every register at one edge.
     - ``bf_top_tb +test=port_reset``, ``bf_top_tb +test=core_reset``,
       ``bf_top_tb +test=apb_reset`` (each reset alone in mid-traffic, and an
       access in the first cycle after it ends)
   * - DR-21
     - A port clock that missed a few edges without a reset moved its lane
       by as many words while the synchronized fill stayed within 1 to 12.
       The lane stayed up, out of step with the other seven, and no fault
       was reported.
     - medium
     - A slip when the synchronized fill leaves 4 to 8, the range that one
       period of wander and the synchronizer lag can reach from the start
       value 6. One or two missed edges can still go unseen, so the port
       reset must be asserted around any interruption of a port clock.
     - ``bf_top_tb +test=buffer`` (missed port edges at both ends of the
       wander)
