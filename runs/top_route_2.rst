Top route 2: the top on the signed-off partition
================================================

The top was built again from synthesis on the partition of port route 2,
with its views written from that routed partition one corner a session. The
changes after top route 1:

- ten top core chains of 650 flops on ``scan_core_in[41:32]``, against
  eight of 813;
- scan ports in ``func`` mode no longer take a tester's half period;
- clock buffer nets named apart from their buffers;
- hold margin 15 ps and slew margin 30% in repair;
- a power grid with four M7 straps at the edges of every free band, M8 at
  5.2 um pitch, an M9 pair in every band period, and wide M5, M6 and M7
  straps over the banks;
- the top's cells taken 25% above synthesis when the core is sized.

The floorplan gave a die of 482.49 x 220.32 um (aspect 2.19) with the
55.62 x 102.60 um partitions, and 113.13 um of top region above them::

   partition row: 8 x 55.62 + 7 x 4.04 = 473.27 um, first slot at x 4.61, y 4.05
   planned area: 8 x 5706.6 + 16 x 234.1 + 1.25 x 4340.2 = 54823.4 um2
   core at 52%: 105429.7 um2 / 481.41 um = 219.24 um high

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - slew violations
     - cells
     - utilization
   * - clock tree
     - +46.4
     - +12.5
     - 87
     - 35,900
     - 51.8%
   * - global route
     - +3.1
     - +12.0
     - 0
     - 36,526
     - 51.9%
   * - routed, extracted
     - -26.0 (2 endpoints)
     - +4.4
     - 0
     - 36,526
     - 51.9%
   * - ECO, extracted
     - +15.4
     - +4.4
     - 0
     - 36,526
     - 51.9%

Hold repair inserted 4,829 buffers at the clock tree, against 1,566 in top
route 1, for the larger margin and the inputs whose minimum delay is 0 ps
against a core tree of about 500 ps. Global routing had no overflow (14.1%
of the resources). Detailed routing took 51 minutes on 8 threads, from
13,892 violations after the first pass to none after the fourth.

The two setup misses after routing lay on one rotator path, whose launch
register is clocked 75.6 ps later than its capture register::

   -26.0   u_ring/u_rotate/g_word[13].lead[0] -> u_ring/u_rotate/word[865]
   -5.8    u_ring/u_rotate/g_word[13].lead[0] -> u_ring/u_rotate/word[993]

The ECO stage (flow/bf_top/eco.tcl) swaps the logic cells of every failing
path to the SLVT cell of the same name, which has the same outline and pins,
so the routed wires stand as they are. It swapped 11 cells in one round::

   eco: round 1, 2 failing endpoints, 11 cells to SLVT

Core insertion at SS was 528.4 ps (registers 433.1 to 492.8 ps, SRAM clock
pins 412.8 to 436.2 ps, partition registers 453.8 to 497.8 ps through the
views), with 85.0 ps of skew at SS and 74.9 ps at FF.

The place to route stages ran while the constraints gave the scan ports 0
ps in ``func`` mode. Sign-off refuses a budget of zero, so the constraints
now give 100 ps, and the final stage, the ECO and sign-off read that. The
scan paths had more than 300 ps of slack at 0 ps, and a rebuild from the
constraints as committed repeats the stages from placement.

The first sign-off of the routed top after the ECO failed LVS with six M2
shapes of the database missing from the GDS::

   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 296.394 117.603 um, ...

The ECO had written its database after extracting parasitics in the same
session, which the final stage avoids for the same reason. Extraction now
runs in a session of its own, and the ECO was run again.

Sign-off
--------

``signoff run signoff/bf_top.toml --record`` read SIGNOFF FAIL with 28
checks passed and one failed, and its figures are the top's rows in
runs/signoff.csv. The partition's own run on the same GDS (port route 2)
passed, so levels passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +15.4 ps at SS (shift +390.0 ps), hold +2.2 ps at FF
   * - ir
     - 0.91% (6.34 mV) against 1.5%, with each SRAM at 9.2 mW (its
       Liberty's 6.2 mW and the specification's 3 mW) and each partition at
       its own run's power, 244.1 mW in all
   * - drc, lvs, routing
     - clean; DRC ran on 226 of the die's 1,127 windows, as the command
       draws them
   * - mutants, coverage
     - 28 of 30 and 18 of 20 killed; 99.7% of lines and 99.6% of branches
   * - clocks
     - failed: 111.3 ps of clock slew at TT against 60 ps on 17 register
       clock pins of one leaf, a BUFx8 driving 20 flops over 59 um of a
       row above the SRAM cluster

The clock slew miss needs a new clock tree, which the ECO stage cannot give
without rerouting, so it stands in signoff/pending.

Flat timing and clocks across both levels
-----------------------------------------

``make check-flat-timing`` and ``make check-clocks`` read both levels'
netlists and extracted parasitics in one timer, one session a corner
(14 and 10 minutes on 4 threads). Both fail:

.. list-table::
   :header-rows: 1

   * - corner, mode, check
     - worst (ps)
     - endpoints
     - where
   * - SS, func, setup
     - -176.2
     - 14
     - ``scan_port_in`` to the partitions' falling-edge capture flops, and
       -42.3 ps from ``u_port_3`` ``sts_rdata`` to ``u_regs``
   * - FF, func, setup
     - -19.4
     - 1
     - ``scan_port_in[15]`` to ``u_port_7``
   * - FF, func, hold
     - -5.1
     - 94
     - top configuration registers to the partitions' register inputs
   * - FF, shift, hold
     - -10.5
     - 3
     - ``scan_core_in`` to partition flops

Core insertion across both levels is 596.0 ps at SS, under 600 ps, but the
skew is 141.2 ps at SS and 107.1 ps at FF against 100 ps. The SRAM clock
pins arrive at 412.5 to 435.9 ps, the top's registers at 432.6 to 492.3 ps
and the partitions' registers at 504.3 to 553.7 ps (mid arrivals at SS).
The port trees pass: 190.5 ps of insertion and 25.9 ps of skew at SS.

The cause is the partitions' insertion as the top's tree saw it. The views'
clock-tree arcs give 98.7 to 136.2 ps and 122.3 to 139.6 ps at SS, while
the partition's own tree is 162.1 to 201.2 ps (port route 2), so the
partitions' pins were fed about 60 ps too late. The same lateness costs the
partition-to-top status paths their setup and the top-to-partition
configuration paths their hold. The next top tree takes the partitions'
insertion from the partition's routed report instead of the views.
