Port trial 4: global-route layer adjustments for the partition's detailed routing
==================================================================================

The partition's detailed routing took 12,308 s on 8 threads in clean run 2,
most of a clean ``make signoff`` on this machine. Its global route left M4
to M6 lightly used (M2 39%, M3 51%, M4 21%, M5 21%, M6 2% of their
resources at the flat adjustment of 0.25), and the first pass ended with
8,973 violations, so the trial asked whether moving wires off M2 and M3,
where the cells' pins are reached, makes the router's passes shorter.

The trial ran the partition's global-route and detailed-route stages of
commit b895732 from clean run 2's ``5_cts.odb``, at 4 threads (the other
cores ran top route 5), with the adjustments M2 0.6, M3 0.5, M4 0.2, M5 0.15
and M6 0.15 set after flow/bf_port/timing.tcl in a scratch copy of the
tree. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - figure
     - clean run 2, 8 threads, flat 0.25
     - trial, 4 threads
   * - global-route usage M2 / M3 / M4 / M5 / M6
     - 39 / 51 / 21 / 21 / 2%
     - 51 / 59 / 31 / 33 / 6% (of the reduced resources)
   * - global route, setup at SS / hold at FF
     - +69.4 / +14.2 ps
     - +43.4 / +15.0 ps
   * - violations after pass 1 of detailed routing
     - 8,973
     - 6,802
   * - pass 1, CPU time / elapsed
     - 3 h 42 min / 31 min
     - 3 h 17 min / 51 min
   * - pass 2, violations at 90%
     - 3,168 (pass ended at 1,704 after 41 min, 4 h 55 min of CPU)
     - 2,176 after 61 min, when the trial was stopped

The first pass used 11% less CPU time and left 24% fewer violations, and
the second was no quicker per thread. That does not approach the halving
that a clean run inside one session would need, and the global route's
setup slack fell by 26 ps (at another thread count, so not a like-for-like
figure). The trial was stopped in its second pass, at 17:51 UTC, to give its
cores to the top's sign-off; the adjustments were not adopted.
