Clean run 8: the top's hold repair by flavour, not signed off
==============================================================

``make signoff`` (13 threads, the Makefile's default) ran on a clean clone
of commit a007bb5 with an empty build folder, from 02:33 UTC on 24
December. Its flow is that of a007bb5: clean run 7's, with the top's hold
repair by flavour, the SRAM inputs' delay cells, the margins of 10 ps for
the top's functional input ports and its register paths on one clock leaf,
and the banks' clock pins 25 ps ahead of the top registers
(runs/hold_flavour_trials.rst). It ended after 4 h 52 min (17,522 s, to
07:26 UTC) with 24 of its 25 steps PASS, all but the top's sign-off::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bf_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record

The one failed item is the clock slew at TT: 65.6 ps at
``u_ring/u_rotate/bank_word[742]$_DFF_P_/CLK`` against the limit of 60 ps,
in func and in shift, 1 of 6,596 register clock pins over. So this run is
not a release, and release 1.2 stays commit b4d2771 (clean run 7,
runs/clean_run_7.rst). runs/signoff.csv is not taken from this run.

The release bars ran in the same clone while the run went on, each once its
level's databases were final (``signoff run signoff/NAME.toml --release -j
N --out build/release/NAME``): the partition's from 04:38 UTC at 2 cores
(72 minutes, beside the top's flow), the top's from 06:38 UTC at 6 cores
(73 minutes, beside the run's own steps)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bf_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, rebuilt

The top's bar failed the same item, the clock slew at TT, and passed the
rest; its mutants' survivors are 25, 92 and 106, those of clean run 7.

The lock passed (3 of 3) and tb/ is unchanged.

The clock slew
--------------

The pin hangs on ``clknet_leaf_179_core_clock_registers_output``, a leaf of
12 registers that the tree builder made 66 um wide (x from 226.7 to 292.4
um at y 180 to 183 um, its BUFx8 at x 263.8 um), against the clustering
diameter of 30 um that flow/bf_top/cts.tcl asks for. The registers sat
there from placement and did not move in the tree stage or after; the leaf
was built so in ``5_cts.odb``. Its farthest register, 37 um from the
buffer, reads 65.6 ps at TT on the extracted wires, and the next worst
register clock pin of the top 38.6 ps (clean run 7's worst was an SRAM
clock pin at 50.7 ps). The wire sets it: on the routed database a larger
driver of the same leaf gave 63.2 ps (BUFx8 in SLVT), 58.8 ps (BUFx12f),
57.3 ps (BUFx12f in SLVT) and 55.6 ps (BUFx16f in SLVT), in a TT session
with the run's SPEF (a probe, not a flow stage).

Width alone does not set it: on the tree databases 11 leaves of clean run 8
and 10 of clean run 7 span more than 40 um (clean run 7's widest 64.5 um),
and clean run 8's ``clknet_leaf_183``, 61 um wide, reads 38.6 ps. On the
extracted wires leaf 179 carries 23.6 fF of wire against 13.9 fF on leaf
183, so its route is longer than its span asks; where it runs was not
traced.

The top's placement differs from clean run 7's because the partition's
views do (below), and the tree builder is unchanged; this run's hold
changes act after the tree. The flow has no step that holds a leaf to the
clustering diameter or reads the register clock slew at TT before routing;
the TT figure is first read at the GDS stage (reports/clock_slew.rpt) and
judged by the sign-off.

The machine
-----------

The run ran on the machine of clean run 7 (15 cores at 2.0 GHz). A CI run
(``.ci/run`` on a clean clone of a007bb5, 26 min 30 s, passed) shared the
machine with the partition's global route and first half hour of its
detailed route, and the release bars shared it as above.

The partition's flow did not change, and up to global route it repeated
clean run 7 (tree +106.9 / +10.8 ps, global route +78.9 / +11.8 ps, 613
hold buffers, 18,628 cells). Its detailed route, at the same 13 threads on
the same machine, did not: the flow's final report gives setup +84.8 ps
and hold +8.9 ps against clean run 7's +86.2 and +10.0 ps, with the same
cells. The partition's views therefore differ from clean run 7's, and
``make check-port-views`` would not pass against release 1.2's digest on
this run's views (not run).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (clean run 4)
     - clean run 7
     - clean run 8
   * - ``bf_port`` setup SS / hold FF, sign-off
     - +49.85 / +12.23 ps
     - +82.86 / +9.96 ps
     - +80.73 / +8.94 ps
   * - ``bf_top`` setup SS / hold FF, sign-off
     - +15.31 / +7.74 ps
     - +32.10 / +1.50 ps
     - +37.83 / +6.04 ps
   * - cells, ``bf_port`` / ``bf_top``
     - 20,251 / 38,633
     - 18,628 / 33,719
     - 18,628 / 32,138
   * - block cells (8 partitions and the top)
     - 200,641
     - 182,743
     - 181,162
   * - cell area, sign-off, ``bf_port`` / ``bf_top``
     - 3,063.7 / 5,267.7 um2
     - 2,972.9 / 4,893.7 um2
     - 2,972.9 / 4,791.3 um2
   * - utilization, check-final
     - 58.1% / 52.3%
     - 58.1% / 52.1%
     - 58.1% / 52.0%
   * - die
     - 5,496.1 / 102,536 um2
     - 5,340.9 / 99,704 um2
     - 5,340.9 / 99,704 um2
   * - wire, sign-off
     - 118,969 / 644,478 um
     - 117,860 / 619,670 um
     - 117,911 / 627,771 um
   * - functional power at TT, sign-off (the top's with the partitions)
     - 8.870 / 245.03 mW
     - 8.872 / 244.19 mW
     - 8.874 / 243.74 mW
   * - IR drop, sign-off
     - 0.31% / 0.90%
     - 0.31% / 0.90%
     - 0.31% / 0.90%
   * - shift power at 100 MHz, estimate at TT (block)
     - 38.86 mW
     - 38.43 mW
     - 38.41 mW (2.823 mW a partition, 15.83 mW the top)

Hold buffers by class (``make hold-classes-port``, ``hold-classes-top``,
flow/common/hold.tcl on the final databases, in this run):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - port 1.1
     - port run 7
     - port run 8
     - top 1.1
     - top run 7
     - top run 8
   * - all hold buffers
     - 2,275
     - 613
     - 613
     - 7,053
     - 2,377
     - 675
   * - scan link
     - 2,086
     - 436
     - 436
     - 5,986
     - 223
     - 236
   * - of those, also delaying another input
     - 1
     - 0
     - 0
     - 1,912
     - 0
     - 0
   * - other register input
     - 66
     - 64
     - 64
     - 424
     - 1,587
     - 40
   * - input port to register
     - 123
     - 113
     - 113
     - 45
     - 46
     - 5
   * - SRAM input
     -
     -
     -
     - 538
     - 464
     - 380
   * - partition output to register
     -
     -
     -
     - 60
     - 57
     - 14
   * - area of all hold buffers
     - 132.68
     - 36.60
     - 36.60 um2
     - 514.16
     - 170.22
     - 40.46 um2

At the top every class now stands under release 1.1's count, and the
scan-link buffers are 3.9% of release 1.1's (236 of 5,986). The SRAM
inputs' 380 are 375 delay cells of the tree stage and 5 of global route,
one HB cell beside each pin that needed one; the flavour repair had
swapped 1,241 flops to RVT first. Since the top is not signed off in this
run, none of these is a release figure.

Margins against release 1.1
---------------------------

The partition's setup (+80.73 ps) is above release 1.1's and its hold
(+8.94 ps) under release 1.1's +12.23 ps and clean run 7's +9.96 ps. Its
worst hold path is a scan link from the register tree into a deskew entry's
gated clock, ``u_deskew/out_data[4]`` to the SI pin of
``u_deskew/g_entry[24].data[4]``: launched at 96.0 ps through
``clkbuf_leaf_3_core_clk_regs``, captured at 122.0 ps through the entry's
clock gate and two buffers of its own tree, at FF in sign-off's report,
with one HB1 delay cell (17.9 ps). The partition's flow is clean run 7's;
its detailed route differs (above).

The top's setup (+37.83 ps) is above release 1.1's +15.31 ps and clean
run 7's +32.10 ps. Its hold (+6.04 ps) is under release 1.1's +7.74 ps and
above clean run 7's +1.50 ps. The worst hold path is again an SRAM input,
``u_ring/u_write/g_bank[10].data[37]`` (an LVT flop, not swapped) through
one INVx1 and a placement buffer into ``u_bank_10/u_macro/wdata_in[37]``,
with no delay cell: the bank's clock pin at 279.9 ps against the flop's
256.0 ps at FF in sign-off's report, after four delay buffers of the
bank's clock feed; it was not read at global route. The extracted wires
left one other top endpoint at -0.6 ps at FF before the eco stage, which
swapped its launching flop to RVT.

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
     - +2.6 / +9.9 ps
     - 18,584
     - 31,846
   * - global route
     - +78.9 / +11.8 ps
     - +17.5 / +12.0 ps
     - 18,628
     - 32,138
   * - extracted, before the eco stage
     - +84.8 / +8.9 ps
     - +37.8 / -0.6 ps
     - 18,628
     - 32,138
   * - final
     - +84.8 / +8.9 ps
     - +37.8 / +6.0 ps
     - 18,628
     - 32,138

The stage figures are those of the flow's reports (reports/NAME.rpt and
the stage logs), at the flow's corners; sign-off's differ slightly. The
partition's detailed route took 5,641 s and the top's 2,895 s. The eco
stage swapped no cell in the partition; at the top it swapped one flop to
RVT, the launch of the one endpoint that the extracted wires left at
-0.6 ps at FF, and no cell to SLVT.

At the top's tree stage the balance loop read the partition registers at
411.9 ps and the top registers at 397.4 ps at SS and put no buffer at the
register root. The flavour repair swapped 1,241 flops to RVT in three
rounds and kept 16 for setup (a setup path under 60 ps at SS), and the
SRAM repair put 375 delay cells beside SRAM pins (two grown a size); at
global route it added 5 more, and the scan repair 20 (one grown).

The project's checks
--------------------

All other steps passed in the run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - clean run 7 (release 1.2)
     - clean run 8
   * - flat timing, setup SS / hold FF
     - +39.6 / +1.5 ps (func and shift)
     - +40.7 / +6.0 ps (func and shift)
   * - core_clk insertion, both levels
     - 499.0 ps
     - 501.7 ps
   * - core_clk skew, SS / FF
     - 81.4 / 76.2 ps
     - 93.8 / 83.5 ps
   * - port_clk insertion and skew at SS
     - 188.7 and 24.8 ps
     - 188.6 and 24.8 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF, the partition alone
     - 61.2 and 102.4 / 28.7 and 51.8 ps
     - 60.0 and 102.0 / 27.7 and 51.4 ps
   * - SLVT without taps, partition / top
     - 23.3% / 22.7%
     - 23.3% / 23.8%
   * - scan shift
     - 6 of 6, 59 of 59
     - 6 of 6, 59 of 59
   * - latency, four-state
     - PASS
     - PASS

The core clock's skew across both levels rose to 93.8 ps at SS, within the
specification's 100 ps, from an SRAM's read clock
(``u_bank_14/u_macro/rclk``, 371.3 ps) to a register of a partition's
deskew line (``u_port_0/u_deskew/g_entry[23]``): the banks' clock pins now
stand 25 ps ahead of the top registers' mean, and each bank's feed moves in
steps of one delay buffer (18 ps), so the earliest bank came 10.1 ps
earlier than in clean run 7, twice the change of target. Only 6.2 ps of the
skew budget is left.

The layout pictures in doc/images, doc/gray_bus_report.rst, the
partition's view digest (runs/bf_port_views_1_2.digest) and
runs/signoff.csv stay those of clean run 7, release 1.2's run.

Not run in this record: the step measurement of scripts/scan_links.tcl on
this run's databases, and a trace of which endpoint the top's eco stage
mended.
