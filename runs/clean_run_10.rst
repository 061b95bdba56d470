Clean run 10: the top with its scan_en port buffer, release 1.3
===============================================================

``make signoff`` ran from 23:58 UTC on 24 December on a clean clone of
commit 15aac5b, at 13 threads, the Makefile's default, on the machine of
clean run 9 (15 cores at 2.0 GHz). Its build folder was a copy of clean
run 9's, whose stages were all built in that run from an empty folder
(the partition's at 5ce567b, the top's at 7d65e20). Stage keys are
content keys, so make ran again every stage whose inputs changed since
then: the top from its place stage on (05fdada changed flow/bf_top/place.tcl),
and no stage of the partition, whose inputs did not change. The
partition's databases, views and sign-off figures are therefore clean run
9's, which repeated clean run 8's route exactly.

The top's stages took 809 s (place), 531 s (tree), 882 s (global route),
3,215 s (detailed route), 183 s (eco), 386 s (final) and 19 s (GDS); the
top was at GDS at 01:40 and ``make signoff`` ended at 02:36 UTC with 28 of
its 29 steps PASS. The one that failed was the top's sign-off, on an item
of the pending list::

    FAIL  electrical   13 of 14 items passed, 246 s
            fail pending/port_buffers: nothing fails under the pending row bf_top:electrical:port_buffers: remove the row
    SIGNOFF FAIL bf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

The port buffer item itself passed ("0 ports meet logic with no buffer or
pad between"): the place stage's buffer on ``scan_en`` of 05fdada did what
clean run 9 lacked, and only the row that waited for it stood. Commit
d6b22e2 removes the row and changes no file that the build or a check
reads other than signoff/pending. ``make signoff-top`` then ran again on
the same clone, pulled to d6b22e2, and the same databases, from 02:25 to
03:05 UTC::

    SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

It wrote the top's rows of runs/signoff.csv, and the partition's rows
written by the run's ``signoff-port`` equal those already committed from
clean run 9. The release bars ran in the same clone, the partition's once
``signoff-port`` had written its rows, the top's after the second
``signoff-top``::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's release bar ran from 03:05 to 03:43 UTC. This run is release
1.3.

The partition's sign-off in ``make signoff``::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - clean run 7 (release 1.2)
     - clean run 9
     - clean run 10
   * - ``bf_port`` setup SS / hold FF, sign-off
     - +82.86 / +9.96 ps
     - +80.73 / +8.94 ps
     - +80.73 / +8.94 ps (clean run 9's databases)
   * - ``bf_top`` setup SS / hold FF, sign-off
     - +32.10 / +1.50 ps
     - +25.94 / +4.72 ps
     - +22.49 / +5.71 ps
   * - cells, ``bf_port`` / ``bf_top``
     - 18,628 / 33,719
     - 18,628 / 32,107
     - 18,628 / 32,216
   * - die
     - 5,340.9 / 99,704 um2
     - 5,340.9 / 99,704 um2
     - 5,340.9 / 99,704 um2
   * - utilization, check-final
     - 58.1% / 52.1%
     - 58.1% / 52.0%
     - 58.1% / 52.0%
   * - wire, sign-off
     - 117,860 / 619,670 um
     - 117,911 / 627,154 um
     - 117,911 / 626,525 um
   * - functional power at TT, sign-off (the top's with the partitions)
     - 8.872 / 244.19 mW
     - 8.874 / 243.79 mW
     - 8.874 / 243.79 mW
   * - IR drop, sign-off
     - 0.31% / 0.90%
     - 0.31% / 0.90%
     - 0.31% / 0.90%
   * - flat timing, setup SS / hold FF
     - +39.6 / +1.5 ps
     - +28.4 / +4.7 ps (func), +362.9 / +4.7 ps (shift)
     - +31.0 / +5.7 ps (func), +362.9 / +5.7 ps (shift)
   * - core_clk insertion, skew SS / FF
     - 499.0, 81.4 / 76.2 ps
     - 500.7, 93.2 / 81.8 ps
     - 514.2, 97.1 / 84.5 ps
   * - port_clk insertion and skew at SS
     - 188.7 and 24.8 ps
     - 188.8 and 24.8 ps
     - 188.8 and 24.8 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF
     - 61.2 and 102.4 / 28.7 and 51.8 ps
     - 60.0 and 102.0 / 27.7 and 51.4 ps
     - 62.2 and 102.0 / 29.2 and 51.4 ps
   * - SLVT without taps, partition / top
     - 23.3% / 22.7%
     - 23.3% / 23.9%
     - 23.3% / 23.8%
   * - register clock pin slew at TT, sign-off, partition / top
     - not read
     - not read / 31.7 ps (flow report)
     - 27.9 / 37.8 ps
   * - scan shift, final netlists
     - placed netlists only
     - 6 of 6, 59 of 59
     - 6 of 6, 59 of 59
   * - SI pins with a timed hold and setup check in ``shift``
     - not counted
     - 4,022 of 4,022 / 6,580 of 6,580
     - 4,022 of 4,022 / 6,580 of 6,580
   * - top hold buffers, all (SRAM, scan, other, partition output, input)
     - 2,377 (464, 223, 1,587, 57, 46)
     - 645 (359, 231, 30, 22, 3)
     - 772 (419, 220, 51, 79, 3)
   * - shift power at 100 MHz, estimate, the block
     - 38.43 mW
     - 38.41 mW
     - 38.38 mW

The figures come from the run's logs in build/signoff_steps and the
sign-off reports in build/signoff of the clone. The top's worst setup at
SS is an output path in ``func``, ``u_port_7/scan_port_out[1]`` to the
port ``scan_port_out[15]`` (+22.49 ps); its worst register path is a
partition's status read data into the top's response register,
``u_port_0/sts_rdata[2]`` to ``u_regs/response_rdata[2]`` (+27.92 ps), the
path that was worst in clean run 9 (+25.94 ps). That path crosses from a
partition on the south edge to the register block through two placement
buffers and an AND-OR tree, and its wire delay decides it; it was not
traced further. The worst hold at FF is an SRAM write input,
``u_ring/u_write/g_bank[15].data[28]`` to ``u_bank_15/u_macro/wdata_in[28]``
(+5.71 ps). In ``shift`` the top reads setup +382.26 ps at SS and the
same hold path.

The scan_en buffer
------------------

The place stage puts ``input_scan_en``, one BUFx2, between the top's
``scan_en`` port and every load before global placement, since
buffer_ports skips an input held by case analysis and the flow reads
``func``. Placement's repair grew it and added two buffers on the port's
net, which thus drives three buffers and no other cell; sign-off's
port_buffers item passed in both runs of ``signoff-top``.

The clock tree
--------------

The tree stage split 9 wide leaves (13 in clean run 9). At TT on the
extracted wires the top's worst register clock pin reads 37.8 ps at
sign-off (``u_ring/u_rotate/fft_sob``), within 60 ps; the flow's own
report (reports/clock_slew.rpt) puts the worst clock pin of all on an
SRAM's read clock at 54.6 ps (``u_bank_7/u_macro/rclk``). The core
clock's skew across both levels rose to 97.1 ps at SS (clean run 9: 93.2
ps), within its 100 ps limit by 2.9 ps: the spread is from an SRAM read
clock at 379.4 ps to a deskew register of ``u_port_1`` at 476.5 ps, the
banks standing 25 ps ahead by the tree stage's setting. In ``make
check-clocks`` the core clock reaches the partitions' pins at 257.1 to
266.8 ps (mid, SS), with u_port_0, 1, 4 and 5 the latest, where clean run
9 had 255.1 to 258.3 ps; the partitions' own trees are the same in both
runs, so the rise comes from the top's tree to the partition pins. The
earliest SRAM clock moved from 370.9 to 379.4 ps, which took back part of
it. The four nets from the last branch buffers to the partition pins
(``core_clock_west_0_output`` to ``core_clock_east_1_output``, each
driving two pins) have the same buffers at the same places in both runs,
but their extracted resistance, summed over the SPEF segments of
reports/final.spef, differs: in clean run 10 ``core_clock_west_1_output``
reads 2,120.6 ohm in 30 segments against 1,161.2 ohm in 8 in clean run 9,
and its pin slew at TT 51.6 against 40.4 ps; in clean run 9 it was
``core_clock_west_0_output`` that read 1,904.9 ohm and 47.2 ps. The
route of these nets has no non-default rule; their route guides span M1
to M5 in both runs (M1 to M6 for one net in clean run 10), though
flow/bf_top/timing.tcl gives clock nets M4 to M7, and their delay moves
from run to run. Why the guides reach below M4 was not traced. This margin is thin and was not worked on in this
run.

Hold buffers
------------

The top's final hold buffers (``make hold-classes-top``) are 772: SRAM
inputs 419, scan links 220, partition outputs to registers 79, other
register inputs 51, input ports 3. The tree stage put in 736 (SRAM 414,
scan 204, partition outputs 71, other 45, input 2), against clean run 9's
625, and global route 36 more. The partition-output class, 79, is over
release 1.1's 60 and release 1.2's 57, against the aim that no class but
the scan links rise above release 1.1's count; clean run 9 had 22. Why
this placement gives more short paths from the partitions' outputs was
not traced. Every other class is under release 1.1's count. The
partition's classes are clean run 9's (613: scan links 436, input ports
113, other 64).

Flavour and eco
---------------

The tree stage's flavour repair swapped 1,256 and then 11 flops to RVT and
kept 39 for setup (clean run 9: 1,266 and 13). The eco stage swapped no
flop to RVT and no cell to SLVT at the top.

Layout pictures and views
-------------------------

doc/images/bf_top_final.png and doc/images/bf_port_final.png are this
run's reports/final.png of each level, reduced to 64 colours with
``convert -colors 64``. The partition's hand-off views differ from
release 1.2's, since the partition was implemented anew in clean run 9
(its shift constraints changed); their digest is
runs/bf_port_views_1_3.digest, written by ``make port-views-digest`` in
this run (the partition's views were
written in clean run 9 and their keys held). doc/gray_bus_report.rst is this run's ``make gray-report``.
