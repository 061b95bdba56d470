Port route 2: chains by clock gate and a wider partition
========================================================

Port route 1 ended at 62.2% utilization against 58%, with 3,411 delay cells
on scan links between flops of different clock gates. Each deskew entry and
each buffer entry has its own gate, and a chain stitched by location alone
joined a flop of one entry to the neighbouring flop of the next, across the
skew of two gated branches. Two changes followed:

- the chains are stitched clock gate by clock gate, in bands within each
  gate and from each gate to the nearest next one, with the falling-edge
  flops still at the head;
- the outline grows from 930 to 1,010 sites (50.22 to 54.54 um of core
  width, 101.52 um tall), sized so that port route 1's 3,171 um2 of cells
  would stand at 57.3%.

The hold margin of repair went from 10 to 15 ps, because flat timing at the
top reads hold inside a partition a few picoseconds worse than the
partition alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - other
   * - clock tree
     - +14.0
     - +13.5
     - 19,825
     - 55.5%
     - core insertion 224.2 ps, port 198.5 ps
   * - global route
     - +31.3
     - +13.9
     - 20,039
     - 55.8%
     - no overflow
   * - final, extracted
     - +37.9
     - +12.5
     - 20,039
     - 55.8%
     - core insertion 219.4 ps, skew 39.1 ps; port 198.5 ps, skew 21.3 ps

Hold repair at the clock tree inserted 1,822 buffers with the 15 ps margin,
against 3,486 with 10 ps in port route 1; the final layout holds 2,036
HB1xp67 cells in all. A first attempt with the 15 ps margin and the old
chain order stopped in the clock-tree stage::

   [INFO RSZ-0032] Inserted 3825 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The longer scan links raise the wire length from 99,870 to 123,256 um.
Detailed routing took 13 passes and 102 minutes on 8 threads of a loaded
machine (9,095 violations after the first pass, 0 at the end), against 64
minutes in port route 1.

Sign-off
--------

``signoff run signoff/bf_port.toml --record`` read SIGNOFF PASS with 26
checks passed, and its figures replaced the partition's rows in
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - port route 1
     - port route 2
   * - setup slack
     - +58.2 ps
     - +37.9 ps
   * - hold slack
     - +4.4 ps
     - +12.5 ps
   * - cell area (sign-off's count)
     - 3,191 um2
     - 3,054 um2
   * - core area
     - 5,098 um2
     - 5,537 um2
   * - power on the workload
     - 8.77 mW
     - 8.93 mW
   * - static IR drop
     - 0.36%
     - 0.35%

The mutation check left five partition survivors (11, 14, 20, 95, 104),
each explained in the specification under Mutation survivors. DRC ran on 36
of the die's 66 windows, as the command draws them.
