Clean run 3: one make signoff from an empty build
=================================================

``make signoff THREADS=13`` ran on a clean clone of commit 2d69261 with an
empty build folder, from 20:54 UTC on 21 December. It is the first run of
``make signoff`` that went through both levels, their sign-off, the
project's own checks and the hand-off views in one command. Against clean
run 2 (commit 43b0747) the commit carries the top's hold margins of top
route 5 (20 ps at the tree stage, 18 ps at global route with a second
repair round), the port chains' scan inputs as a static crossing in the
top's sign-off, the final utilization checks within a point of the plan's
figures, and the sign-off steps run beside the builds (flow/signoff.sh).

The thread count was 13 instead of 8, so that the partition's detailed
route, which is most of the run, would fit a working session. With 13
threads the sign-off steps that run beside a build get the other 2 cores.

Port route 5
------------

Every stage of the partition gave the figures of clean run 2 (port route
4), and the partition's three timing views came out byte for byte equal to
those of clean run 2, so the top was built against the same views as top
route 5. The GDS files differ in their bytes and were not compared
otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - time (s)
   * - placement
     - -28.83
     - not read
     -
     -
     - 162
   * - clock tree
     - +89.9
     - +13.5
     - 20,091
     - 57.9%
     - 154
   * - global route
     - +69.4
     - +14.2
     - 20,251
     - 58.1%
     - 328
   * - detailed route
     -
     -
     -
     -
     - 8,253
   * - final, extracted
     - +49.8
     - +12.2
     - 20,251
     - 58.1%
     - 91

Detailed routing went through the passes of clean run 2 with the same
violation counts (8,973 after the first, 1,704, 1,227, 45, 8, 8, none
after the seventh) and the same wire length (118,968 um). At 13 threads
the passes took 23, 28, 26, 17, 6, 2 and 33 minutes, against 31, 41, 33,
22, 8, 3 and 61 at 8 threads, and the whole step 2 h 18 min against
3 h 25 min. Its memory peaked at 19.2 GB.

The partition's sign-off ran beside the top's build, on 2 cores
(``signoff run signoff/bf_port.toml --record -j 2``, 23:28 to 00:27 UTC)::

    SIGNOFF PASS bf_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv with the partition's rows of clean run 2
unchanged. The Gray-bus check, the floorplan and final utilization checks
and the scan shift through the partition's six chains passed after it.

Top route 6
-----------

The top's stages up to global route gave the reports of top route 5
unchanged, byte for byte (tree, both hold-repair rounds and the global
route). Detailed routing did not: at 13 threads its passes left 12,328,
1,928, 1,212, 54, 7, 7 and no violations (top route 5 at 8 threads:
12,390, 1,851, 1,167, 54, 10, 9, 9 and none), in 18.9, 21.5, 7.2, 3.6,
0.7, 0.2 and 2.8 minutes, 58 minutes for the step (95 at 8 threads) with a
memory peak of 26.6 GB. The wire length was 644,024 um (top route 5:
644,034 um).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - time (s)
   * - placement
     - -71.00
     - not read
     -
     -
     - 977
   * - clock tree
     - +15.7
     - +17.7
     - 38,280
     - 52.2%
     - 438
   * - global route, two rounds
     - +9.2
     - +18.0
     - 38,583
     - 52.3%
     - 862
   * - detailed route, extracted
     - +0.3
     - +6.3
     - 38,583
     - 52.3%
     - 3,497
   * - ECO, 3 cells to SLVT
     - +14.3
     - +6.3
     - 38,583
     - 52.3%
     - 188
   * - final, extracted
     - +14.3
     - +6.3
     - 38,583
     - 52.3%
     - 412

As in top route 5, the ECO stage found one failing endpoint on a port
clock's path after routing and swapped three cells to SLVT. The core clock
reached the top's registers at 397.2 to 441.1 ps at SS, the SRAM clock pins
at 397.1 to 416.6 ps and the partitions' clock pins at 415.0 to 457.9 ps
(insertion 484.7 ps, skew 60.8 ps at SS and 58.4 ps at FF in the flow's
report). The worst register clock pin slew at TT was 50.5 ps, at the clock
pin of ``u_bank_5``. The hold buffers are those of top route 5: 7,014
after the tree stage (5,959 on scan links, 560 at SRAM inputs) and 7,053
after global route.

The top's sign-off ran beside the checks across both levels, on 11 cores
(``signoff run signoff/bf_top.toml --record -j 11``, 01:21 to 02:11 UTC)::

    SIGNOFF PASS bf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +14.30 ps at SS (func), hold +6.34 ps at FF (both modes), die
102,536 um2 (goal at most 103,000), utilization 52.3%, power 245.0 mW with
the SRAMs at 9.2 mW each (an estimate), IR drop 0.90% at ``u_bank_2``,
DRC clean on 217 of the die's 1,081 windows (2,982 s), LVS and routing
clean, mutants 28 of 30 and 18 of 20 (survivors 19, 25, 92 and 106, as in
top route 5), coverage 99.7% of lines and 99.6% of branches. The lock check
reads not applicable in a clone outside the project's home, which is the
one check fewer than the 29 of top route 5; ``signoff lock`` in the project
reads LOCK PASS. The run rewrote the top's rows of runs/signoff.csv:
setup 14.755 to 14.303 ps, hold 6.151 to 6.341 ps and wire length 644,035
to 644,024 um, every other figure unchanged.

Checks across both levels
-------------------------

Every step of ``make signoff`` passed (build/signoff_steps/summary.txt):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-xstate``
     - XSTATE PASS: no control output unknown after reset
   * - ``check-gray``, ``gray-report``
     - GRAY PASS: 69.8 ps of skew and 107.9 ps of delay at SS, 34.1 and
       54.1 ps at FF in the partition; 72.0 and 107.9 ps at SS, 35.6 and
       54.1 ps at FF in each copy flat
   * - ``check-floorplan-port``, ``check-final-port``
     - FLOORPLAN PASS, utilization 58.1%, die 53.57 x 102.60 um
   * - ``scan-shift-port``
     - SCAN PASS, 6 of 6 chains
   * - ``check-flat-timing``
     - FLAT TIMING PASS: setup +11.5 ps at SS in func
       (``u_port_7/u_regs/sts_rdata[1]`` to ``u_regs/response_rdata[1]``),
       hold +6.3 ps at FF in both modes; the scan-input exception's case
       analysis holds
   * - ``check-clocks``
     - CLOCKS PASS: core_clk over 29,456 sinks of both levels, insertion
       493.9 ps at SS, skew 61.8 ps at SS and 58.2 ps at FF; port_clk
       187.5 ps and 24.0 ps at SS. VIEW CLOCKS PASS: the views' arcs equal
       the routed partition's trees (0.0 ps at SS, TT and FF)
   * - ``check-slvt``
     - SLVT PASS: 21.4% in ``bf_port``, 19.7% in ``bf_top``
   * - ``check-floorplan-top``, ``check-final-top``
     - FLOORPLAN PASS, utilization 52.3%, die 465.97 x 220.05 um
   * - ``check-latency``
     - LATENCY PASS: 5 cycles from the address register to the output
       register, 6 through the kept word
   * - ``scan-shift-top``
     - SCAN PASS: 59 of 59 chains, 38,756 flops

Hand-off and time
-----------------

``make handoff``, the last step (02:11 to 02:27 UTC), wrote all 18 views:
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of func and
of shift, for each level. ``make signoff`` ended with exit status 0 and
every step PASS after 5 h 30 min of wall time, at 843% of one core on
average, with 27.2 GB of resident memory at most (the top's detailed route).

.. list-table::
   :header-rows: 1

   * - part
     - UTC
     - time
   * - ``bf_port`` to GDS and its views
     - 20:54 to 23:28
     - 2 h 34 min, of which detailed route 2 h 18 min
   * - ``bf_top`` to GDS, beside the partition's sign-off and checks
     - 23:28 to 01:21
     - 1 h 53 min, of which detailed route 58 min
   * - the top's sign-off, beside the checks across both levels
     - 01:21 to 02:11
     - 50 min
   * - hand-off views
     - 02:11 to 02:27
     - 16 min

Against clean run 2's 3 h 25 min for the partition's detailed route at 8
threads, 13 threads took 2 h 18 min with the same result; the top's
detailed route took 58 minutes against 95 and gave a slightly different
route.

Release bars
------------

The release bars ran in the same clone on the databases and the records of
this run. ``signoff run signoff/bf_port.toml --release -j 2 --out
build/release/bf_port`` (00:28 to 01:27 UTC, beside the top's build)::

    SIGNOFF PASS bf_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with the record 81 of 81 and, at the release, mutants 27 of 30 and 18 of
20 by the design's own bench (survivors 11, 14, 20 and 95, 104, each with
its reason in the Specification, Mutation survivors).

A first top release run was started at 01:27 UTC with 4 cores beside the
top's sign-off and the checks. At 02:11 it had passed 21 checks and run the
deck on 20 of its 217 windows, too slowly to end in the session, so it was
stopped by hand and started again with 11 cores once the top's sign-off had
written its record. ``signoff run signoff/bf_top.toml --release -j 11
--out build/release/bf_top`` (02:11 to 02:54 UTC)::

    SIGNOFF PASS bf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the record 81 of 81, compared with the figures that the top's
sign-off of this run had written to runs/signoff.csv.
