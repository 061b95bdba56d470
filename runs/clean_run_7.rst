Clean run 7: release 1.2 with hold repair by class
===================================================

``make signoff`` (13 threads, the Makefile's default) ran on a clean clone
of commit 37ea83d with an empty build folder, from 18:41 UTC on 23
December. Its flow is that of commit bb175fe, hold repair by class
(runs/hold_class_margins.rst); the commits between change only records.
It ended after 4 h 56 min (17,772 s, to 23:37 UTC) with every step PASS,
the top's sign-off included::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

runs/signoff.csv is the ``--record`` of this run. The release bars then ran
in the same clone, side by side (``signoff run signoff/NAME.toml --release
--out build/release/NAME``, from 23:38 UTC, 24 and 51 minutes)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, antenna, rebuilt

with the record 81 of 81 at both levels. The mutants' survivors are those
of clean run 6: 11, 14, 20, 95 and 104 in the partition (27 of 30 and 18
of 20 by the design's own bench), 25, 92 and 106 at the top.

The lock passed (3 of 3) and tb/ is unchanged.

This run is release 1.2's run. Clean run 6 (runs/clean_run_6.rst, commit
66d338a) was the first build of release 1.2 and stays as its record; it
missed the aim that no class of hold buffer other than the scan links rise
above release 1.1, which this flow change was made for.

The machine
-----------

The run ran on a machine with 15 cores at 2.0 GHz, slower than those of
the earlier clean runs: the partition's detailed route took 6,334 s (clean run 6:
2,590 s), the top's 2,904 s (1,134 s), and the partition's tree stage, at
one thread, 273 s against 116 s in the earlier start below.

An earlier start of the same flow (a clone of bb175fe, 16:52 UTC the same
day, on the machine of the previous working session) was ended by that
machine's shutdown
while the top was being placed; it is not counted. Its partition had
reached its final stage, with the flow report's setup +86.2 ps at SS and
hold +10.0 ps at FF and 613 hold buffers, as this run's partition has: on
two machines the partition came out with the same flow-report figures,
its tree stage at one thread and its detailed route at 13. The earlier
start's databases were lost with its machine and were not compared.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (clean run 4)
     - clean run 6
     - release 1.2 (clean run 7)
   * - ``bf_port`` setup SS / hold FF, sign-off
     - +49.85 / +12.23 ps
     - +82.9 / +9.89 ps
     - +82.86 / +9.96 ps
   * - ``bf_top`` setup SS / hold FF, sign-off
     - +15.31 / +7.74 ps
     - +16.54 / +7.98 ps
     - +32.10 / +1.50 ps
   * - cells, ``bf_port`` / ``bf_top``
     - 20,251 / 38,633
     - 18,654 / 34,501
     - 18,628 / 33,719
   * - block cells (8 partitions and the top)
     - 200,641
     - 183,733
     - 182,743
   * - cell area, sign-off, ``bf_port`` / ``bf_top``
     - 3,063.7 / 5,267.7 um2
     - 2,974.5 / 4,956.8 um2
     - 2,972.9 / 4,893.7 um2
   * - utilization, check-final
     - 58.1% / 52.3%
     - 58.1% / 52.2%
     - 58.1% / 52.1%
   * - die
     - 5,496.1 / 102,536 um2
     - 5,340.9 / 99,704 um2
     - 5,340.9 / 99,704 um2
   * - wire, sign-off
     - 118,969 / 644,478 um
     - 117,878 / 621,285 um
     - 117,860 / 619,670 um
   * - functional power at TT, sign-off (the top's with the partitions)
     - 8.870 / 245.03 mW
     - 8.875 / 244.51 mW
     - 8.872 / 244.19 mW
   * - IR drop, sign-off
     - 0.31% / 0.90%
     - 0.31% / 0.90%
     - 0.31% / 0.90%
   * - shift power at 100 MHz, estimate at TT (block)
     - 38.86 mW
     - 38.43 mW
     - 38.43 mW (2.822 mW a partition, 15.86 mW the top)

Hold buffers by class (``make hold-classes-port``, ``hold-classes-top``,
flow/common/hold.tcl on the final databases, in this run):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - port 1.1
     - port run 6
     - port 1.2
     - top 1.1
     - top run 6
     - top 1.2
   * - all hold buffers
     - 2,275
     - 639
     - 613
     - 7,053
     - 3,169
     - 2,377
   * - scan link
     - 2,086
     - 440
     - 436
     - 5,986
     - 226
     - 223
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
     - 64
     - 424
     - 1,887
     - 1,587
   * - input port to register
     - 123
     - 125
     - 113
     - 45
     - 41
     - 46
   * - SRAM input
     -
     -
     -
     - 538
     - 619
     - 464
   * - partition output to register
     -
     -
     -
     - 60
     - 396
     - 57
   * - area of all hold buffers
     - 132.68
     - 38.20
     - 36.60 um2
     - 514.16
     - 227.96
     - 170.22 um2

The scan-link buffers are 20.9% of release 1.1's in the partition (436 of
2,086) and 3.7% at the top (223 of 5,986), under the quarter that the
release aims at. Against release 1.1, class by class:

- Partition: input ports 113 against 123, other register inputs 64
  against 66, both lower, where clean run 6 had 125 and 74.
- Top: SRAM inputs 464 against 538 and partition outputs to registers 57
  against 60, both lower, where clean run 6 had 619 and 396.
- Top input ports to registers: 46 against 45, one more, a miss of the
  aim. They are 43 inputs of the APB port (``apb_pwdata[31:0]``,
  ``apb_paddr[11:2]``, ``apb_pwrite``) and three scan inputs
  (``scan_core_in[0]``, ``[2]`` and ``[3]``), read from this run's final
  database in a session of its own. Their margin (20 ps at the tree
  stage, 18 ps at global route) is that of clean run 6, which had 41; the
  46 were all placed at the tree stage (``cts_hold.rpt``). Release 1.1's
  database was not read again, so which ports differ was not traced.
- Top other register inputs: 1,587. Release 1.1 counted a buffer that
  delays a scan link and another input as a scan link, and 1,912 of its
  buffers did both, so it had 424 buffers on other register inputs alone
  and up to 2,336 that delay one. Counted the second way, by every class
  that a buffer delays, 1.2 is lower (1,587, none shared); counted the
  first way, 1,587 stands against 424. Both counts are given, and the aim
  is met only under the second.

Margins against release 1.1
---------------------------

The partition's setup (+82.86 ps) is above release 1.1's and its hold
(+9.96 ps) under release 1.1's +12.23 ps. Its worst hold path is the one
of clean run 6: a scan link across two leaves of one branch,
``u_trim/g_lane[3].u_lane/result[5]`` to the SI pin of
``u_trim/g_lane[7].u_lane/result[2]`` (leaves ``clkbuf_leaf_25`` and
``clkbuf_leaf_39`` under ``clkbuf_3_5_0``, clocked 106.6 and 125.9 ps at
FF in sign-off's report), with no delay cell: it stood above the
cross-leaf margin of 13 ps at global route, and the extracted wires took
the rest.

The top's setup (+32.10 ps) is above release 1.1's; its hold (+1.50 ps)
is under release 1.1's +7.74 ps. The worst hold path is an SRAM input,
``u_ring/u_write/g_bank[8].data[11]`` through one INVx1 into
``u_bank_8/u_macro/wdata_in[11]``, with no hold buffer. This flow gives
the SRAM inputs a margin of 15 ps at the tree stage and at global route
(20 and 18 ps in clean run 6), from the step measured on clean run 6
(runs/hold_class_margins.rst). The same path read in a session of its own
on this run's global-route database (``estimate_parasitics
-global_routing``) and on the final one (the run's SPEF), at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ps
     - global routes
     - extracted
     - step
   * - launch clock at the flop
     - 267.4
     - 249.9
     - -17.5
   * - clock to QN, then INVx1, then wire
     - 36.2 + 30.8 + 5.6
     - 32.9 + 24.7 + 4.5
     - -10.5
   * - capture clock at ``wclk``
     - 286.5
     - 274.3
     - -12.2
   * - hold slack
     - +17.9
     - +1.5
     - -16.4

At global route the pin stood 2.9 ps above its margin and took no buffer.
On the extracted wires the launch branch came 5.3 ps earlier against the
capture branch than the global routes gave, and the inverter, which drives
9.0 fF to the macro's pin, 6.1 ps faster. The step of -16.4 ps lies within
the SRAM inputs' steps measured on clean run 6 (worst -25.1 ps from global
routes, 1st percentile -14.5 ps), so a margin of 15 ps leaves a few pins
with almost nothing; the release 1.1 margin of 18 ps would have covered
this one. Top trial 3 (runs/hold_class_margins.rst) had +6.2 ps there, on
another SRAM input. The eco stage repairs hold only where it is missed, so
it left the path at +1.5 ps. Flat timing's worst hold is also +1.5 ps, in
func and in shift; its report names only the paths across the partition
boundary, whose worst at FF is +23.8 ps.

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
     - +106.9 / +10.8 ps
     - +18.3 / +10.4 ps
     - 18,584
     - 33,367
   * - global route
     - +78.9 / +11.8 ps
     - +7.3 / +12.0 ps
     - 18,628
     - 33,719
   * - extracted, before the eco stage
     - +86.2 / +10.0 ps
     - +32.1 / +1.5 ps
     - 18,628
     - 33,719
   * - final
     - +86.2 / +10.0 ps
     - +32.1 / +1.5 ps
     - 18,628
     - 33,719

The stage figures are those of the flow's reports (reports/NAME.rpt and
the stage logs), at the flow's corners; sign-off's differ slightly. The
eco stage swapped no cell at either level. The partition's figures up to
global route equal those of trial D in runs/hold_class_margins.rst, which
ran at 4 threads with its tree stage at one.

At the top's tree stage the balance loop read the partition registers at
411.2 ps and the top registers at 397.0 ps at SS, within the 18 ps that
the flow allows, and put no buffer at the register root.

The project's checks
--------------------

All passed in the run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1
     - release 1.2 (clean run 7)
   * - flat timing, setup SS / hold FF
     - +12.5 / +7.7 ps
     - +39.6 / +1.5 ps (func and shift)
   * - core_clk insertion, both levels
     - 493.9 ps
     - 499.0 ps
   * - core_clk skew, SS / FF
     - 61.5 / 58.2 ps
     - 81.4 / 76.2 ps
   * - port_clk insertion and skew at SS
     - 187.5 and 24.0 ps
     - 188.7 and 24.8 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF, each copy flat
     - 72.0 and 107.9 / 35.6 and 54.1 ps
     - 63.4 and 102.4 / 30.3 and 51.8 ps
   * - SLVT without taps, partition / top
     - 21.4% / 19.6%
     - 23.3% / 22.7%
   * - scan shift
     - 6 of 6, 59 of 59
     - 6 of 6, 59 of 59
   * - latency, four-state
     - 5 (6 through the kept word), PASS
     - 5 (6 through the kept word), PASS

The core clock's skew across both levels rose from 56.1 ps at SS in clean
run 6 to 81.4 ps, from an SRAM's read clock (``u_bank_1/u_macro/rclk``,
381.4 ps) to a register of a partition's deskew line
(``u_port_2/u_deskew/g_entry[23]``, 462.7 ps), within the specification's
100 ps. The top registers now stand ahead of the partitions (the balance
loop's change), and the SRAMs ahead of the top registers, so the spread
from the earliest SRAM to the latest partition register is wider; the
partition outputs' hold buffers fell from 396 to 57 with it.

The layout pictures in doc/images (``*_final.png``, reduced with
``convert -colors 64`` from each level's reports/final.png),
doc/gray_bus_report.rst and the partition's view digest
(runs/bf_port_views_1_2.digest, for ``make check-port-views``) come from
this run. The digest is re-based from clean run 6's, since the partition
differs from its tree stage on.

Not run in this record: the scan-link step measurement
(scripts/scan_links.tcl) on this run's databases, and a trace of the SRAM
inputs other than the worst.
