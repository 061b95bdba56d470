Clean run 5: release 1.2 from an empty build
============================================

``make signoff`` (13 threads, the Makefile's default) ran on a clean clone
of commit 713eb2f with an empty build folder, from 05:42 UTC on 23
December, on the machine of clean run 4. It re-implemented both levels from
rtl/, which now holds release 1.1's gating of the bank enables, with the
scan chains stitched again by clock leaf after the trees and the scan links'
hold mended per class (runs/scan_link_hold.rst), signed off both levels,
ran the project's own checks, wrote the hand-off views, the partition's
view digest, the hold buffers by class and the shift power. It ended after
2 h 19 min (8,329 s) with every step PASS but one: the top's sign-off
stopped on faults, because one of the two planted-fault patches no longer
applied to rtl/bf_sram_64x64.sv. The patches had been written against a
copy of the wrapper whose comment was worded differently, and the RTL as
committed is release 1.1's patch applied unchanged::

    ERROR faults       1 of 2 items passed, 70 s
            error ungated_write_enable: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL bf_top (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record

Commit 658ad17 wrote both patches again against the committed wrapper (each
applies with no fuzz and is caught, faults 2 of 2) and added faults to CI's
top bench step, so that a patch that stops applying fails there. It changes
only tests/faults/ and the CI target, which no stage of the build reads. The
top's sign-off then ran again on the same build in the same clone, at commit
658ad17 (``signoff run signoff/bf_top.toml --record -j 9``, 08:02 to
08:25 UTC)::

    PASS  faults       2 of 2 items passed, 72 s
    SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

with setup +12.59 ps at SS, hold +8.79 ps at FF, die 99,704 um2, cell area
4,942.1 um2, wire 617,678 um, power 244.43 mW, IR drop 0.90%, clock slew at
TT 41.6 ps at most, DRC clean on 203 of 1,012 windows, gatesim 20 of 20,
mutants 29 of 30 and 18 of 20 (survivors 25, 92 and 106, as in release
1.1), coverage 99.7% and 99.6%. Its ``--record`` wrote the top's rows of
runs/signoff.csv, and the partition's rows come from its sign-off inside
``make signoff``.

The release bars then ran in the same clone (``signoff run
signoff/NAME.toml --release``, the partition beside the top's second
sign-off and the top after it)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, antenna, rebuilt

with the record 81 of 81 at both levels. At the release the partition's
mutants are 27 of 30 and 18 of 20 by the top's bench alone (survivors 11,
14, 20, 95 and 104, as in release 1.1).

Not run in this record: a second ``make signoff`` from an empty build on
commit 658ad17 or later, in which the top's sign-off would run once with
the new fault patches.

The partition
-------------

The partition's outline is 944 sites by 376 rows (52.06 x 102.60 um,
5,340.9 um2), derived again from its recovered cell area. At placement,
before the clock trees, it held 53.7% of the core with ideal clocks and
setup at -29.0 ps on the ADC capture paths, as the outline of release 1.1
did (-28.8 ps), because their budget waits for the port tree.

.. image:: ../doc/images/bf_port_place.png
   :alt: bf_port after placement on its 944-site outline

The restitch moved 2,890 of the 4,022 links. Of the 4,016 links between
flops, 3,508 join two flops of one clock leaf and 508 cross leaves (release
1.1: 2,830 and 1,186). The tree stage added 429 delay cells on links across
leaves and grew 11, and global route added 9 and grew 64; no link on one
leaf took a cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - setup at SS
     - hold at FF
     - cells
     - utilization
   * - tree
     - +90.8 ps
     - +12.5 ps
     - 18,630
     - 58.1%
   * - global route
     - +80.4 ps
     - +12.2 ps
     - 18,654
     - 58.1%
   * - extracted, before the eco stage
     - +80.4 ps
     - +9.5 ps
     - 18,654
     - 58.1%
   * - final
     - +80.4 ps
     - +9.5 ps
     - 18,654
     - 58.1%

The eco stage found no flop under 1 ps of hold and no path within 10 ps of
failing setup, and changed nothing. Detailed routing went through nine
passes (9,379, 1,471, 1,208, 126, 49, 17, 1, 1, none) in 3,134 s.

Hold at FF fell from +12.2 ps in release 1.1 to +9.5 ps. The worst hold
path is now a scan link across clock gates, from the deskew line's output
register ``u_deskew/out_data[4]`` to ``u_deskew/g_entry[24].data[4]``,
clocked 94.9 and 120.7 ps at FF with no common clock path below the root,
and mended with one HB1xp67 (17.9 ps) to its class margin of 13 ps at
global route; it lost 3.5 ps to the extracted wires. Setup rose from
+49.8 to +80.4 ps. The core tree's skew at SS is 41.8 ps against 23.9 ps.
On the global routes the branch of deskew entry 10 arrived about 30 ps
after the mean. On the extracted wires of the final database the latest
registers are those of deskew entries 6 and 0 (218.0 and 217.2 ps at SS,
against a mean of 189.8 ps), and on entry 6 the second level of the gated
tree (``clkbuf_3_3_0_u_deskew/entry_clk[6]``, with the wire to it) takes
57.0 ps where the same stage of entries 10 and 11 takes 31.4 and 27.8 ps.
The wires of that stage were not traced further.

Its sign-off (``signoff run signoff/bf_port.toml --record``, beside the
top's build)::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +76.2 ps at SS, hold +9.54 ps at FF, die 5,340.9 um2, cell area
2,974.7 um2, wire 118,010 um, power 8.877 mW, mutants 90.0% and 90.0% by the
top's bench alone (survivor 95 among the control mutants), coverage 100%
and 100%. The project's checks on the partition passed: Gray buses,
floorplan at placement and final (58.1%), and the scan shift through its six
chains in their new order::

    SCAN PASS bf_port: 6 of 6 chains, 4022 flops, 971 cycles at 100 MHz, build 29 s, shift 0.0 s

The top
-------

The top took the partition's new footprint by query: the row of partitions
is 444.50 um wide (8 x 52.06 + 7 x 4.01), and with the growth factor of
1.14 the die is 453.65 x 219.78 um (99,704 um2, aspect 2.06), with 112.6 um
of top region above the partitions. At placement it held 51.9% of the core
with setup at -35.8 ps on the port_clk budgets, before the tree.

.. image:: ../doc/images/bf_top_place.png
   :alt: bf_top after placement on the narrower die

The restitch moved 5,093 links: 6,020 join two flops of one leaf and 549
cross leaves. The tree stage added 174 delay cells on links across leaves,
and global route 29 more and grew one.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - setup at SS
     - hold at FF
     - cells
     - utilization
   * - tree
     - +13.7 ps
     - +10.7 ps
     - 34,013
     - 52.1%
   * - global route
     - +10.7 ps
     - +12.0 ps
     - 34,376
     - 52.2%
   * - extracted, before the eco stage
     - -9.0 ps
     - +8.8 ps
     - 34,376
     - 52.2%
   * - final
     - +12.6 ps
     - +8.8 ps
     - 34,376
     - 52.2%

Detailed routing took nine passes (13,772, 2,065, 1,363, 63, 17, 13, 12,
12, none) in 1,559 s. The eco stage swapped no flop for hold and two cells
to SLVT for setup.

Setup at SS fell from +15.3 ps in release 1.1 to +12.6 ps. The worst path
is the functional-mode budget of a scan output, from ``u_port_7``'s
``scan_port_out[1]`` (327.6 ps after port_clk in the partition's view)
through three placement buffers to the top's ``scan_port_out[15]``. The
partition's port chain now ends on the last flop of its leaf order, which
stands farther from the partition's north edge than the gate order's did,
and the eco stage mends such a path only to its 10 ps margin. Hold at FF
rose from +7.7 ps to +8.8 ps.

Hold buffers by class
---------------------

From ``make hold-classes-port`` and ``hold-classes-top`` (flow/common/hold.tcl
on the final databases), against clean run 4's final databases:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - ``bf_port`` 1.1
     - ``bf_port`` 1.2
     - ``bf_top`` 1.1
     - ``bf_top`` 1.2
   * - all hold buffers
     - 2,275
     - 639
     - 7,053
     - 3,055
   * - scan link
     - 2,086
     - 440
     - 5,986
     - 215
   * - of those, also delaying another input
     - 1
     - 0
     - 1,912
     - 0
   * - other register input
     - 66
     - 74
     - 424
     - 1,925
   * - input port to register
     - 123
     - 125
     - 45
     - 43
   * - SRAM input
     -
     -
     - 538
     - 657
   * - partition output to register
     -
     -
     - 60
     - 215
   * - area of all hold buffers
     - 132.68 um2
     - 38.36 um2
     - 514.16 um2
     - 219.76 um2

The scan-link buffers fell to 21.1% of release 1.1's in the partition and
to 3.6% at the top, under the quarter that this release aimed at. The
other classes did not all stay at release 1.1's counts:

- At the top, the 1,912 buffers that release 1.1 shared between a scan
  link and a functional input counted as scan links, so its 424 other
  register inputs leave out most of the functional paths that needed hold.
  Counted by what they delay, release 1.1 had up to 2,336 buffers on other
  register inputs, against 1,925 now.
- The top's partition outputs to registers rose from 60 to 215. The top's
  tree balances the partition pins against its registers by the mean
  insertion that the partition's view gives, and that grew by 9.4 ps (176.2
  to 218.0 ps at SS against 175.7 to 199.6 ps), because the branches of
  deskew entries 6 and 0 in the partition's core tree arrive late. The balance
  loop then put its one 18 ps delay step at the root of the register tree
  (partition registers 413.7 ps, top registers 397.0 ps, then 413.2 and
  421.6 ps, in the tree stage's log), so the top's registers are now
  clocked 8.4 ps after the partitions' registers, where release 1.1 clocked
  them 6.2 ps before (407.6 and 401.4 ps). Each path from a partition
  output to a top register lost that much hold. This was read from the
  logs and the stage reports, not from the paths one by one.
- The top's SRAM inputs rose from 538 to 657. By the macro pins that they
  delay, they now reach 514 write data pins (440 in release 1.1), 90 write
  and 42 read address pins (77 and 21), and 7 write and 4 read enables,
  whose gating is now part of the synthesized netlist, where release 1.1
  added it after hold repair. The partition's input ports (123 to 125) and
  other register inputs (66 to 74) rose slightly. The functional margins
  are unchanged, so these follow the new placements and outlines; their
  paths were not traced in this run.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - ``bf_port`` 1.1
     - ``bf_port`` 1.2
     - ``bf_top`` 1.1
     - ``bf_top`` 1.2
   * - cells
     - 20,251
     - 18,654
     - 38,633
     - 34,376
   * - cell area, sign-off
     - 3,063.71 um2
     - 2,974.7 um2
     - 5,267.71 um2
     - 4,942.1 um2
   * - utilization, check-final
     - 58.1%
     - 58.1%
     - 52.3%
     - 52.2%
   * - die
     - 5,496.1 um2
     - 5,340.9 um2
     - 102,536 um2
     - 99,704 um2
   * - wire, sign-off
     - 118,969 um
     - 118,010 um
     - 644,478 um
     - 617,680 um
   * - functional power, sign-off at TT
     - 8.870 mW
     - 8.877 mW
     - 245.03 mW with the partitions (174.07 mW own)
     - 244.43 mW with the partitions (173.41 mW own)
   * - shift power at 100 MHz, estimate at TT
     - 2.847 mW
     - 2.823 mW
     - 16.08 mW own, 38.86 mW for the block
     - 15.85 mW own, 38.44 mW for the block
   * - shift power in hold buffers
     - 0.051 mW
     - 0.014 mW
     - 0.288 mW
     - 0.137 mW
   * - scan chain links, by placed location
     - 15,436 um
     - 15,215 um
     - 13,828 um
     - 19,126 um

The chain links are the Manhattan lengths between the placed flops that
reports/scan_chains.txt sums. At the top the leaf order made them 38%
longer, since the next leaf is chosen by clock arrival as well as
distance, while the routed wire of the whole top fell by 4%.

The block holds 8 x 18,654 + 34,376 = 183,608 cells against 200,641. The
shift power comes from scripts/shift_power.tcl, which assumes a random scan
pattern: every scan flop output and every data input toggles with
probability 0.5 a 10 ns shift cycle, resets stay released, scan_en is held
at 1, every clock runs at 100 MHz through every gate, and the logic takes
the activity that propagates from these, without glitches. At the top the
partitions' views carry no power, so the block's figure adds eight times
the partition's; the SRAMs count with their Liberty power only. Release
1.1's figures come from the same scripts run on clean run 4's final
databases. The functional power is the sign-off's at TT on its own
workload; it barely moved, since a scan-link buffer switches only with its
flop's output.

The project's checks across both levels all passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1
     - release 1.2
   * - flat timing, setup SS / hold FF
     - +12.5 / +7.7 ps
     - +20.9 / +8.8 ps
   * - core_clk insertion, both levels
     - 493.9 ps
     - 511.2 ps
   * - core_clk skew, SS / FF
     - 61.5 / 58.2 ps
     - 56.1 / 71.3 ps
   * - port_clk insertion and skew at SS
     - 187.5 and 24.0 ps
     - 188.8 and 24.5 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF
     - 72.0 and 107.9 / 35.6 and 54.1 ps
     - 59.8 and 101.3 / 27.8 and 51.2 ps
   * - SLVT without taps, partition / top
     - 21.4% / 19.6%
     - 23.2% / 22.3%
   * - scan shift
     - 6 of 6, 59 of 59
     - 6 of 6, 59 of 59
   * - latency, four-state
     - 5 (6 through the kept word), PASS
     - 5 (6 through the kept word), PASS

The core tree's skew at FF rose from 58.2 to 71.3 ps across both levels,
from an SRAM's read clock at 265.8 ps to a partition register at 337.1 ps
(``u_port_4/u_deskew/g_entry[6]``), within the specification's 100 ps.

Steps of the new links
----------------------

scripts/scan_links.tcl (``SCAN_MEASURE=wires``) on the final partition of
this run gives the steps of the leaf-ordered links, as extracted minus
placement estimate / extracted minus global routes:

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - endpoints
     - count
     - mean
     - worst
     - 1st percentile
     - 5th percentile
   * - links on one leaf
     - 3,508
     - 0.2 / -0.3
     - -8.4 / -7.7
     - -2.0 / -2.4
     - -0.9 / -1.4
   * - links across leaves
     - 508
     - -0.2 / -0.8
     - -35.1 / -33.4
     - -28.2 / -28.6
     - -9.9 / -17.9
   * - functional
     - 4,183
     - -1.0 / -1.1
     - -37.1 / -38.0
     - -28.4 / -28.0
     - -11.7 / -12.3

The worst 1% of the links across leaves and of the functional endpoints
stepped by about 28 ps, far more than in release 1.1. This fits the late
branches of the core tree above, whose arrivals differ by about 30 ps
between the global routes and the extracted wires, so that a path launched
from one of them loses that much. The final hold still held +9.5 ps; the branch was
not traced further, and the top's links were not measured this way.

The partition's views, written by ``make handoff``, have the digest in
runs/bf_port_views_1_2.digest (from build/handoff/bf_port_views.digest of
this run), against which ``make check-port-views`` holds a later release
that keeps the partition.

