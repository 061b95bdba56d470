Clean run 6: release 1.2 from an empty build, every step passing
================================================================

``make signoff`` (13 threads, the Makefile's default) ran on a clean clone
of commit c41b7eb with an empty build folder, from 09:33 UTC on 23
December, on the machine of clean runs 4 and 5. Its flow, RTL, constraints
and tests are those of clean run 5 (runs/clean_run_5.rst) with the fault
patches of commit 658ad17; the commits between change only records and the
README. It ended after 2 h 1 min (7,248 s) with every step PASS, the top's
sign-off included::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

runs/signoff.csv is the ``--record`` of this run. The release bars then ran
in the same clone, side by side (``signoff run signoff/NAME.toml --release
--out build/release/NAME``, 11:42 UTC, 520 s and 1,079 s)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, antenna, rebuilt

with the record 81 of 81 at both levels. The lock passed (3 of 3) and
tb/ is unchanged.

This run is release 1.2's run. Clean run 5 stays as the record of the first
build of this flow, whose top sign-off passed only when run again.

The build is not the build of clean run 5
-----------------------------------------

The same flow on the same sources did not give the same layout. Synthesis,
floorplan, scan, power grid and placement of the partition gave databases
equal byte for byte to clean run 5's; the tree stage did not. Its log
differs in one line, the wire length after optimize_mirroring
(91,329.7 um against 91,329.4 um), and every later stage, the partition's
views and so the whole top, differ from there. The partition's tree stage
then ran twice more from this run's placement at one thread (``make
cts-port THREADS=1`` in two clones): both databases equal clean run 5's
byte for byte. So at 13 threads the stage does not repeat, and at one
thread it does; which command of the stage races was not isolated.
Release 1.2's view digest (runs/bf_port_views_1_2.digest, for ``make
check-port-views``) is now this run's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (clean run 4)
     - clean run 5
     - release 1.2 (clean run 6)
   * - ``bf_port`` setup SS / hold FF, sign-off
     - +49.85 / +12.23 ps
     - +76.2 / +9.54 ps
     - +82.9 / +9.89 ps
   * - ``bf_top`` setup SS / hold FF, sign-off
     - +15.31 / +7.74 ps
     - +12.59 / +8.79 ps
     - +16.54 / +7.98 ps
   * - cells, ``bf_port`` / ``bf_top``
     - 20,251 / 38,633
     - 18,654 / 34,376
     - 18,654 / 34,501
   * - block cells (8 partitions and the top)
     - 200,641
     - 183,608
     - 183,733
   * - cell area, sign-off, ``bf_port`` / ``bf_top``
     - 3,063.7 / 5,267.7 um2
     - 2,974.7 / 4,942.1 um2
     - 2,974.5 / 4,956.8 um2
   * - utilization, check-final
     - 58.1% / 52.3%
     - 58.1% / 52.2%
     - 58.1% / 52.2%
   * - die
     - 5,496.1 / 102,536 um2
     - 5,340.9 / 99,704 um2
     - 5,340.9 / 99,704 um2
   * - wire, sign-off
     - 118,969 / 644,478 um
     - 118,010 / 617,678 um
     - 117,878 / 621,285 um
   * - functional power at TT, sign-off (the top's with the partitions)
     - 8.870 / 245.03 mW
     - 8.877 / 244.43 mW
     - 8.875 / 244.51 mW
   * - IR drop, sign-off
     - 0.31% / 0.90%
     - 0.31% / 0.90%
     - 0.31% / 0.90%
   * - shift power at 100 MHz, estimate at TT (block)
     - 38.86 mW
     - 38.44 mW
     - 38.43 mW (2.822 mW a partition, 15.85 mW the top)

Hold buffers by class (``make hold-classes-port``, ``hold-classes-top``,
flow/common/hold.tcl on the final databases):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - port 1.1
     - port run 5
     - port 1.2
     - top 1.1
     - top run 5
     - top 1.2
   * - all hold buffers
     - 2,275
     - 639
     - 639
     - 7,053
     - 3,055
     - 3,169
   * - scan link
     - 2,086
     - 440
     - 440
     - 5,986
     - 215
     - 226
   * - of those, also delaying another input
     - 1
     - 0
     - 0
     - 1,912
     - 0
     - 0
   * - other register input
     - 66
     - 74
     - 74
     - 424
     - 1,925
     - 1,887
   * - input port to register
     - 123
     - 125
     - 125
     - 45
     - 43
     - 41
   * - SRAM input
     -
     -
     -
     - 538
     - 657
     - 619
   * - partition output to register
     -
     -
     -
     - 60
     - 215
     - 396
   * - area of all hold buffers
     - 132.68
     - 38.36
     - 38.20 um2
     - 514.16
     - 219.76
     - 227.96 um2

The scan-link buffers are 21.1% of release 1.1's in the partition and 3.8%
at the top, under the quarter that the release aimed at. The aim that no
other class rise above release 1.1 is missed:

- Partition outputs to top registers: 396 against 60. The top's balance
  loop (flow/bf_top/cts.tcl) read the partition registers at 413.3 ps and
  the top registers at 396.5 ps, put its delay buffer at the root of the
  register tree, and stopped at 412.7 and 421.0 ps, so the top registers
  are clocked 8.3 ps after the partitions' (release 1.1: 6.2 ps before).
  The buffer moved the registers by 24.5 ps for a nominal step of 18 ps.
  A trial that keeps the registers ahead instead (runs/top_trial_2.rst)
  brought this class from 215 to 72 on clean run 5's partition.
- SRAM inputs: 619 against 538, a single BUFx2 on each pin that needs one.
  Not traced in this run.
- The partition's input ports (125 against 123) and other register inputs
  (74 against 66), the same counts as in clean run 5, which also placed
  the same partition up to its tree stage.
- The top's other register inputs (1,887) are counted by what they delay;
  release 1.1 counted 1,912 buffers shared with a scan link as scan links,
  so it had up to 2,336 on other register inputs.

Margins against release 1.1: the top's setup (+16.54 ps) and hold
(+7.98 ps) are both above release 1.1's. The partition's hold (+9.89 ps)
is under release 1.1's +12.23 ps. Its worst hold path is a scan link
across two leaves of one branch, ``u_trim/g_lane[3].u_lane/result[5]`` to
the SI pin of ``u_trim/g_lane[7].u_lane/result[2]`` (leaves
``clkbuf_leaf_25`` and ``clkbuf_leaf_39`` under ``clkbuf_3_5_0``, clocked
106.3 and 125.6 ps at FF), with no delay cell: its hold stood above the
cross-leaf margin of 13 ps at global route, and the extracted wires took
the rest. The margin of 13 ps is the class margin of
runs/scan_link_hold.rst.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - stage, setup SS / hold FF
     - ``bf_port``
     - ``bf_top``
     - cells, port
     - cells, top
   * - tree
     - +90.8 / +12.5 ps
     - +13.5 / +9.5 ps
     - 18,630
     - 33,979
   * - global route
     - +80.4 / +12.1 ps
     - +30.6 / +12.0 ps
     - 18,654
     - 34,501
   * - extracted, before the eco stage
     - +85.1 / +9.9 ps
     - +16.5 / +8.0 ps
     - 18,654
     - 34,501
   * - final
     - +85.1 / +9.9 ps
     - +16.5 / +8.0 ps
     - 18,654
     - 34,501

The stage figures are those of the flow's reports (reports/NAME.rpt), at
the flow's corners; sign-off's differ slightly. Detailed routing took
2,590 s for the partition and 1,134 s for the top.

The project's checks
--------------------

All passed in the run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1
     - release 1.2 (clean run 6)
   * - flat timing, setup SS / hold FF
     - +12.5 / +7.7 ps
     - +37.7 / +6.9 ps (hold in shift; +8.0 ps in func)
   * - core_clk insertion, both levels
     - 493.9 ps
     - 502.5 ps
   * - core_clk skew, SS / FF
     - 61.5 / 58.2 ps
     - 56.1 / 62.4 ps
   * - port_clk insertion and skew at SS
     - 187.5 and 24.0 ps
     - 188.7 and 24.9 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF
     - 72.0 and 107.9 / 35.6 and 54.1 ps
     - 59.7 and 99.4 / 28.3 and 50.2 ps
   * - SLVT without taps, partition / top
     - 21.4% / 19.6%
     - 23.2% / 22.2%
   * - scan shift
     - 6 of 6, 59 of 59
     - 6 of 6, 59 of 59
   * - latency, four-state
     - 5 (6 through the kept word), PASS
     - 5 (6 through the kept word), PASS

Flat hold fell to +6.9 ps in shift mode, on ``scan_core_in[2]`` into the
SI pin of ``u_port_0/u_deskew/g_entry[10].data[62]`` (clean run 5: +8.8 ps);
the partition's own hold is +9.9 ps.

The layout pictures in doc/images (``*_final.png``) and doc/gray_bus_report.rst
come from this run.

Not run in this record: the scan-link step measurement
(scripts/scan_links.tcl) on this run's databases, and the tracing of the
SRAM-input buffers.
