Top trial 3: the core_clk trunk held on M4 by its route guides
==============================================================

Question
--------

Release 1.3's core_clk skew across both levels is 97.1 ps at SS against
its 100 ps limit. Its latest sinks are the partitions' registers, and the
four west partitions' pins took the clock about 9 ps after the east ones
in clean run 10. That run's final top carried 40.4 um of M2 on
``core_clock_west_1_output`` (2,120.6 ohm, against 1,161.2 in clean run 9)
and 112.1 um on ``core_clock_centre_output``, although
flow/bf_top/timing.tcl gives clock nets M4 to M7. Does holding the trunk
on M4 and M5 bring the partitions' clock earlier and the skew down?

Cause of the M2
---------------

Probes on clean run 10's databases at 4 to 8 threads:

- ``isNonLeafClock`` of the global router is false for the four last
  nodes of the trunk, whose loads are the partitions' ``core_clk`` pins,
  so the router gives them the signal layers, M2 to M7. In one first pass
  from clean run 10's 5_cts.odb it put 46.7 um of M2 guides on
  ``core_clock_west_1_output``.
- The nets that drive only buffers stay on M4 and above in the first
  pass. In a replay of the global-route stage at 8 threads, the reroute
  after the first setup repair took ``core_clock_centre_output`` to 129.4
  um of M2 guides, and in clean run 10 it ended with 112.1 um of M2 wire.
  A detailed placement or a ``repair_design`` alone, each followed by an
  incremental reroute, left it on M4 and above, so which step of that
  repair reroutes it was not isolated.

The change
----------

Commit 0a375cf: before the global-route stage writes its database,
flow/bf_top/trunk.tcl replaced the guides of the 12 nets that the trunk
buffers of flow/bf_top/cts.tcl drive with a comb: one M4 run along the
driver's gcell row, M5 from that row to each load outside it, and each cell
pin's gcell stacked from M1 to M4. The router's own routes, which the
stage's repairs read, were left as they were. scripts/check_trunk.tcl
(``make check-trunk-top``) failed a final top with more than 2 um of M1 to
M3 a pin on any trunk net; it failed on the final tops of clean runs 9 and
10 (``core_clock_west_0_output`` 50.1 um, ``core_clock_centre_output``
24.3 and 118.7 um, ``core_clock_west_1_output`` 43.7 um).

At global route
---------------

The global-route stage ran at 13 threads on clean run 10's 5_cts.odb in
814.5 s, and its log repeated clean run 10's line for line, with the
trunk line added. Timed from the new guides in a fresh session (4
threads), against the same database's guides without the comb:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, global-route estimate
     - clean run 10's guides
     - with the comb
   * - partition pins' mid arrival at SS
     - 271.4 to 287.8 ps
     - 254.5 to 258.1 ps
   * - core_clk skew, SS / FF (flow figures)
     - 81.8 / 81.2 ps
     - 71.9 / 66.3 ps
   * - worst hold on partition outputs at FF
     - +12.2 ps
     - +11.5 ps
   * - worst setup / hold, whole top
     - not read
     - +9.39 ps / +10.63 ps

On that estimate the change looked worth a route.

After routing
-------------

Detailed route (3,090 s, 0 violations), eco (186 s), final (400 s) and GDS
ran at 13 threads in the development build, on the machine of clean run
10. The trunk came out as designed: ``make check-trunk-top`` passed on
5_2_route.odb, each trunk net with at most 1.1 um of M1 to M3
(``core_clock_west_1_output``: M4 56.1, M5 2.9 um). The extracted
figures (flow/bf_top final report, and the pin arrivals from final.spef
read at each corner):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, extracted
     - clean run 10
     - this trial
   * - partition pins' mid arrival at SS, west / east
     - 276.9 to 280.7 / 267.1 to 272.1 ps
     - 281.6 to 283.1 / 270.9 to 273.5 ps
   * - ``core_clock_centre/A``, SS
     - 120.9 ps
     - 124.2 ps
   * - ``core_clock_west_1/Y`` to ``u_port_1/core_clk``, SS
     - 14.2 ps
     - 9.6 ps
   * - core_clk skew, SS / FF (flow report)
     - 96.5 / 85.3 ps
     - 101.8 / 88.7 ps
   * - setup at SS / hold at FF (flow report)
     - +22.5 / +4.2 ps
     - +19.9 / -3.1 ps
   * - cells
     - 32,216
     - 32,216
   * - core_clk skew SS / FF, ``make check-clocks`` (flat)
     - 97.1 / 84.5 ps
     - 101.6 / 87.5 ps, CLOCKS FAIL
   * - flat timing in ``func``, setup SS / hold FF, ``make check-flat-timing``
     - +31.0 / +5.7 ps
     - +19.9 / +5.9 ps, FLAT TIMING PASS

The comb took 4.6 ps off the wire from ``core_clock_west_1`` to its
partition, but the spine, whose routes were on M4 in both runs, came out
3.3 ps slower, the node's own delay rose by 1.9 ps, and every partition pin took the clock 1 to 6 ps later than in
clean run 10, while the top's registers took it about 3 ps earlier. The
west partitions still took it about 9 ps after the east ones, as in clean
run 10, where the west partitions on the node without M2 (276.9 and
277.3 ps) took it within 4 ps of those on the node with it (279.8 and
280.7 ps). The M2 wire was therefore not the cause of the
west partitions' lateness, and the global-route estimate had made it much
slower than the extracted wire is. The flow report's hold miss of -3.1
ps at FF is the scan input ``scan_core_in[0]`` into ``u_port_0``, whose
pin took the clock 4.8 ps later at FF while the input's reference did not
move; flat timing read +5.9 ps of hold at FF, and the two were not
compared path by path. The flat skew's ends were ``u_bank_8/u_macro/rclk``
(376.5 ps) and a deskew register of ``u_port_0`` (478.1 ps).

Where the west side loses its time
----------------------------------

On clean run 10's final top (final.spef at each corner, mid arrivals at
SS), the two sides part at the first net after the centre buffer:
``core_clock_centre/Y`` at 150.1 ps reaches ``core_clock_west_repeater_1/A``
at 168.7 ps and ``core_clock_east_repeater_1/A`` at 162.6 ps, 6.1 ps apart,
although both repeaters stand 56 um from the centre buffer (x 170.8 and
283.0 um against 226.9 um). The repeaters then add 26.3 ps (west) and
24.4 ps (east), and the nodes end at 266.5 to 268.6 ps west and 258.8 to
262.6 ps east. The same net feeds the register tree's root
``core_clock_registers``, which stands 9.3 um west of the centre buffer
(x 217.6 um) and 53 um north of it, in the tree stage's output already,
although flow/bf_top/cts.tcl creates it 2 um above the centre buffer at
the die's centre. A replay of the tree stage up to the tree builder, at
8 threads on clean run 10's 4_place.odb, read the buffer at (226.8, 111.9)
um before ``clock_tree_synthesis`` and at (217.6, 163.5) um after it: the
tree builder moves the driver of the net that it is given as a root.
Whether that branch is the cause of the west side's lateness was not
tested, nor was a root buffer that the tree builder cannot move.

Verdict
-------

Rejected: the change raised the skew over its limit (``make
check-clocks`` failed at 101.6 ps), and commit 0a375cf is reverted,
check-trunk-top with it. No sign-off ran on this trial; its databases
were not kept in the repository. The west partitions' lateness is not explained; the spread
between the partitions' pins moved by up to 6 ps between two routes of
the same trunk, which is the noise that the skew margin of release 1.3
has to absorb.
