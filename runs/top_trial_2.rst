Top trial 2: balance that keeps the top registers ahead of the partitions
=========================================================================

A trial of the top's tree stage, not a release: the final databases of the
top were built again from clean run 5's placement (runs/clean_run_5.rst),
with clean run 5's partition and views, in a clone of commit c41b7eb whose
flow/bf_top/cts.tcl differs in one condition of the balance loop. It was
not signed off, and the change is not in the committed flow.

Cause
-----

The balance loop compares the top registers' mean arrival at SS with the
partition pins' mean plus the partition's insertion from its view, and
puts delay buffers on the side that comes early until the two stand within
half a step (9 ps) or cross. In clean runs 5 and 6 it read the top
registers 16.7 and 16.8 ps early, put one buffer at the root of the
register tree, and the registers then stood 8.4 and 8.3 ps late, since
that buffer moved them by about 24.5 ps. The hold buffers on paths from
partition outputs to top registers rose from 60 (release 1.1, registers
6.2 ps early) to 215 and 396, while no path from a top register into a
partition took a hold buffer in any of these runs.

Change
------

The loop stops when the top registers stand between one step (18 ps)
ahead of the partitions and half a step after them::

    if {($error >= -$delay_step && $error <= $delay_step / 2) || ...

so that, with the figures above, no buffer goes to the register root.

Result
------

``make grt-top`` at 2 threads, then ``make final-top`` and ``make
check-clocks check-flat-timing`` at 13 threads, against clean run 5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clean run 5
     - trial
   * - partition output to register hold buffers, tree / global route / final
     - 144 / 215 / 215
     - 11 / 72 / 72
   * - all hold buffers, final
     - 3,055
     - 2,904
   * - SRAM input, other register input, input port, final
     - 657, 1,925, 43
     - 657, 1,920, 45
   * - cells, final
     - 34,376
     - 34,229
   * - setup SS / hold FF, final (flow's report)
     - +12.6 / +8.8 ps
     - +33.4 / +8.8 ps
   * - flat timing, setup SS / hold FF
     - +20.9 / +8.8 ps
     - +33.8 / +8.8 ps
   * - core_clk skew across both levels, SS / FF
     - 56.1 / 71.3 ps
     - 80.1 / 78.6 ps (limit 100)

The partition-output class fell to 72, still above release 1.1's 60, and
the skew across both levels rose by 24 ps at SS, from a top register at
385.9 ps to a partition register of deskew entry 6 at 465.9 ps: the late
branches of the partition's tree (runs/clean_run_5.rst) now set the spread
against the earlier top registers. CLOCKS PASS and FLAT TIMING PASS. The
SRAM inputs did not change, since the banks follow the registers' mean.
Not run: sign-off, the release bars and the scan shift on this trial.
