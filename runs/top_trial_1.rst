Top trial 1: first placement of bf_top
======================================

The top was synthesized with the eight partitions as hard blocks (views
written from the placed partition, one corner a session, without a driving
cell on the clock pins), floorplanned from the data flow and placed.

The outline follows from the partition row and the 52% target::

   row     8 x 48.06 + 7 x 4.02 = 412.62 um, 4.05 um above the south edge
   area    8 x 4,619.5 + 16 x 234.1 + 1.10 x 3,855.0 = 44,942 um2
   core    44,942 / 0.52 = 86,427 um2, 420.66 x 205.47 um
   die     421.74 x 206.55 um, aspect 2.04, top region 105.84 um

The SRAMs stand in two rows of eight as facing pairs (MY and R0) with
12.38 um pin channels, and bands of 108 M7 tracks every 324 (34.4%) are
blocked for the equalizer buses.

The top's own logic is far larger than planned: 27,370 cells at synthesis
(3,855 um2) and 29,615 placed plus 6,882 taps, against 16,000 and 18,000
to 21,000. The rotator alone is 19,864 cells. The planned top size is
corrected from these figures.

Worst setup slack was -32.9 ps, all on the 512 ADC paths from the top's pins
into the partitions' capture flops, which wait for the port clock trees.
The worst core_clk path had +157.1 ps::

   157.1  u_regs/read_partition[7] -> u_regs/response_rdata[23]

A one-off global route had no overflow at 13.7% usage, so the 105.84 um
region is set by utilization rather than wiring.
