Clean run 1: one make signoff from an empty build
=================================================

``make signoff THREADS=8`` ran on a clean clone of commit 0a69fe0 with an
empty build folder, from 06:28 UTC. It built ``bf_port`` to GDS (port route
3), wrote its views, built ``bf_top`` to GDS with its ECO stage (top route
3), then ran the sign-off of both levels, the project's own checks and the
hand-off views. The commit carries the changes after port route 2 and top
route 2:

- the partition at 972 sites (52.49 x 101.52 um of core, outline 53.57 x
  102.60 um), the outline that the specification derives for 58%;
- scan chains ordered within each clock gate as a path, nearest flop first
  and then shortened by reversing segments, instead of in bands;
- partition views timed on the SPEF read back after extraction, which moves
  their clock-tree arcs by 30 to 45 ps (views_and_tree_trials.rst);
- the top's clock trunk in SLVT, leaves of at most 12 registers within 30
  um, banks 20 ps ahead of the registers' mean, and a partition balance that
  delays only the early side;
- the setup of the port chains' scan inputs not timed in ``func`` at either
  level, under the case analysis of ``scan_en``;
- the top's core sized with 20% growth of its synthesized cells, for the
  specified outline.

Port route 3
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - other
   * - placement
     - -28.8
     - not read
     - 
     - 
     - TNS -1,827.0 ps
   * - clock tree
     - +89.9
     - +13.5
     - 20,091
     - 57.9%
     - 2,115 hold buffers
   * - global route
     - +69.4
     - +14.2
     - 20,251
     - 58.1%
     - no overflow
   * - final, extracted
     - +49.8
     - +12.2
     - 20,251
     - 58.1%
     - core insertion 217.8 ps, skew 23.9 ps; port 194.5 ps, skew 19.4 ps

The six chains' links add up to 15,436 um at stitching. On the placement of
port route 2 the new order shortens the four core chains' links from 14,549
to 11,981 um. The routed wire length fell from 123,256 to 118,969 um on a
core 4% narrower, and detailed routing took 7 passes and 92 minutes
(8,973 violations after the first, none after the last), against 13 passes
and 102 minutes in port route 2.

The hold buffers rose. By class on the final databases (flow/common/hold.tcl):

.. list-table::
   :header-rows: 1

   * - class
     - port route 2
     - port route 3
   * - scan link
     - 1,878
     - 2,086
   * - input port to register
     - 101
     - 123
   * - other register input
     - 57
     - 66
   * - all
     - 2,036
     - 2,275

The path order keeps neighbours together but does not follow the clock
tree's leaves, which are built after the chains. The partition's core clock
spread at SS fell from 43 ps to 37 ps on the view arcs (142.0 to 179.1 ps).

Top route 3
-----------

The die follows from the partition's outline at 52%: 465.97 x 220.05 um
(102,536 um2), with the 4 um channels and the same pin plan.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - other
   * - placement
     - -71.0
     - not read
     - 
     - 
     - 
   * - clock tree
     - +15.6
     - +12.2
     - 35,744
     - 52.0%
     - insertion 468.3 ps, skew 59.2 ps SS / 55.7 ps FF, 4,481 hold buffers
   * - global route
     - +7.7
     - +15.0
     - 36,167
     - 52.1%
     - no overflow, insertion 507.9 ps, skew 66.8 / 64.3 ps, 4,641 hold buffers
   * - final, extracted
     - +0.7
     - +1.0
     - 
     - 
     - insertion 483.8 ps, skew 69.1 ps SS / 64.1 ps FF

At the tree stage the hold buffers by class were: scan link 3,961, SRAM
input 307, other register input 169, top input port 33, partition output 11.
After routing the core clock reached the top's registers at 397 to 440 ps,
the SRAM clock pins at 388 to 424 ps and the partitions' clock pins at 411
to 457 ps at SS. The worst clock pin slew at TT was 60.0 ps at the clock pin
of SRAM ``u_bank_10``; register clock pins stayed at 42 ps or less
(reports/clock_slew.rpt). Detailed routing took 2,467 s (12,404 violations
after the first pass, none after the last); the ECO stage swapped no cell.

The step from the global route's estimated wires to the extracted routed
wires took 14 ps of hold at FF (+15.0 to +1.0 ps) and 7 ps of setup at SS
(+7.7 to +0.7 ps). Both margins were too thin to hand to sign-off with
confidence: the next run repairs hold at global route to 25 ps instead of 15
ps, and the ECO stage swaps the logic of every path within 10 ps of failing
to SLVT instead of only the failing ones.

Outcome
-------

The run was cut off while ``signoff-top`` ran, when its machine was shut
down; the build folder was lost with it. Of the sign-off it gave one verdict:
``bf_port`` read SIGNOFF PASS with 26 checks passed (setup +49.85 ps at SS,
hold +12.23 ps at FF, die 5,496.1 um2, power 8.87 mW). The top's verdict,
the flat timing, the clock checks, the Gray-bus check and the hand-off views
were not reached. Clean run 2 repeats the whole run from the commit that
carries the two margin changes above.
