Clean run 9: shift timing behind the clock gates, scan shift on the final netlists, split clock leaves
======================================================================================================

Both levels were built from an empty build folder on a new machine (15
cores at 2.0 GHz), at 13 threads, the Makefile's default. The partition's
stages and views were built from 17:30 UTC on 24 December by ``make gds-port
abstract-port gds-top`` on a clean clone of commit 5ce567b. The top's
flow was stopped in its detailed route when the leaf split below was
written, and ``make signoff`` then ran on the same clone at commit 7d65e20
from 20:47 UTC. Between the two commits no input of the partition's stages
changed, so their keys held and make did not run them again. The top ran
again from its tree stage, whose script changed. The run's steps:

It ended at 23:28 UTC with 28 of its 29 steps PASS, all but the top's
sign-off. The hand-off views were written from this run's databases
(``make handoff`` PASS), but since the top did not sign off they are not a
release and their digest was not committed.

Its sign-off verdicts::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

The release bars ran in the same clone, the partition's once
``signoff-port`` had written its rows of runs/signoff.csv (a first start
before that failed only the record, 7 exceptions recorded as 6), and the
top's after ``signoff-top``::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release bar was not run, since its sign-off failed. This run is
therefore not a release, and release 1.2 stays commit b4d2771.

The top's failed item::

    FAIL  electrical   12 of 13 items passed, 230 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

It follows from the shift fix below. With ``scan_en`` held by case analysis
in both modes, sign-off counted its port as a constant. Now that ``shift``
leaves it free, it judges the port there, and at the top ``scan_en`` meets
logic without an input buffer. The top's flow reads ``func``, where the
port is still a constant, and buffer_ports skips an input under case
analysis. The partition's ``scan_en`` has its buffer and passes. The mend
is an insert_buffer on ``scan_en`` in the top's placement stage and a new
top layout, which did not fit in this session. signoff/pending lists the
item

The three faults
----------------

Shift timing. In ``shift`` the constraints of both levels held ``scan_en``
at 1 by case analysis. OpenSTA passes no clock edge through an ICG whose
SE is held at 1, so every register behind a clock gate had no clock. On a
case of one ICGx1 and two SDFHx1 (a probe), the second flop's SI pin
reports a hold path with SE held at the flops and "No paths found" with
the port held. The constraints now leave ``scan_en`` free in ``shift`` and
hold the scan flops' SE pins at 1, which the flat session used to do on
its own. ``make check-shift-si-port`` and ``check-shift-si-top`` count
the SI pins without a timed hold check at FF or setup check at SS in
``shift``:

.. list-table::
   :header-rows: 1

   * - database and constraints
     - SI pins with a timed hold check
   * - partition placed by 5ce567b, constraints before the fix
     - 952 of 4,022 (FAIL)
   * - partition, final, the fixed constraints with ``scan_en`` held at 1 added (``shift-si-selftest``)
     - 929 of 4,022 (FAIL)
   * - partition, final, fixed constraints
     - 4,022 of 4,022, the same for setup (PASS)
   * - top, final, constraints before the fix (a probe)
     - 6,580 of 6,580 (the top's own scan flops sit behind no clock gate, so only the partitions' copies lost their clock, and flat timing sees those)
   * - top, final, fixed constraints
     - 6,580 of 6,580, the same for setup (PASS)

In ``shift`` the partition's sign-off now reads setup +362.93 ps at SS
(the 700 ps bound of the port-to-core crossing) and hold +8.94 ps at FF,
on the SI pin of ``u_deskew/g_entry[24].data[4]``, a register behind a
deskew entry's clock gate that the old constraints left without a clock.
Flat timing in ``shift`` reads setup +362.9 ps at SS and hold +4.7 ps at
FF. The shift figures of earlier runs were not read again.

Scan shift. ``make scan-shift-port`` and ``scan-shift-top`` now simulate
the netlists written from each level's ``6_final.odb`` (taps, fill and
decap left out), and ``scan-selftest`` breaks the middle link of
``scan_core_in[1]`` in the partition's final database. The old targets
read ``4_place.odb``, so a link broken in the final database changed
nothing that they read. CI keeps the placed partition's shift as an early
check of the first stitch (``scan-shift-port-placed``,
``scan-selftest-placed``). In this run 6 of 6 and 59 of 59 chains shift on
the final netlists, and the selftest fails the broken chain alone.

Synchronizer flavour. The eco stage's hold repair by flavour now keeps
every flop of a synchronizer, as the tree stage's did. ``make
flavour-selftest`` runs it on a synchronizer pair and a plain pair, both
under its margin. With the exception taken out it failed ("FLAVOUR FAIL
u_gray_sync\/stage_1 is DFFHQNx1_ASAP7_75t_R, expected the _L flavour").
Both flavour repairs also skip a path launched at a port now. Before, they
took the instances that ``get_cells`` returns for a port startpoint, which
are its loads, so a capturing flop could be swapped. In this run the eco
stage swapped no cell at either level.

The clock slew
--------------

The partition came out with clean run 8's flow-report figures (+84.8 /
+8.9 ps) and sign-off figures (+80.73 / +8.94 ps), so the top was placed
as in clean run 8. Its tree database, before the leaf split, had
``clknet_leaf_179`` again, 12 registers over 65.7 by 3.2 um, the leaf that
failed the TT clock slew in clean run 8 (65.6 ps). 14 of its 551 leaves
spanned more than 45 um (width plus height), though the tree builder is
asked for a 30 um diameter. The top's tree stage now splits every leaf of
registers wider than 50 um. A second buffer of the leaf's cell, fed from
the leaf buffer's input, takes the upper half of the registers along the
longer side. In this run it split 13 leaves. At TT on the extracted wires
(reports/clock_slew.rpt) the worst register clock pin reads 31.7 ps
(``clknet_leaf_183``), and leaf 179's two halves read 27.8 and 17.1 ps. The
worst clock pin of all is an SRAM's read clock at 54.4 ps
(``u_bank_10/u_macro/rclk``, clean run 7's worst was 50.7 ps on an SRAM).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - clean run 7 (release 1.2)
     - clean run 8
     - clean run 9
   * - ``bf_port`` setup SS / hold FF, sign-off
     - +82.86 / +9.96 ps
     - +80.73 / +8.94 ps
     - +80.73 / +8.94 ps
   * - ``bf_top`` setup SS / hold FF, sign-off
     - +32.10 / +1.50 ps
     - +37.83 / +6.04 ps
     - +25.94 / +4.72 ps
   * - cells, ``bf_port`` / ``bf_top``
     - 18,628 / 33,719
     - 18,628 / 32,138
     - 18,628 / 32,107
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
     - 117,911 / 627,771 um
     - 117,911 / 627,154 um
   * - functional power at TT, sign-off (the top's with the partitions)
     - 8.872 / 244.19 mW
     - 8.874 / 243.74 mW
     - 8.874 / 243.79 mW
   * - IR drop, sign-off
     - 0.31% / 0.90%
     - 0.31% / 0.90%
     - 0.31% / 0.90%
   * - flat timing, setup SS / hold FF
     - +39.6 / +1.5 ps
     - +40.7 / +6.0 ps
     - +28.4 / +4.7 ps (func), +362.9 / +4.7 ps (shift)
   * - core_clk insertion, skew SS / FF
     - 499.0, 81.4 / 76.2 ps
     - 501.7, 93.8 / 83.5 ps
     - 500.7, 93.2 / 81.8 ps
   * - port_clk insertion and skew at SS
     - 188.7 and 24.8 ps
     - 188.6 and 24.8 ps
     - 188.8 and 24.8 ps
   * - view clock arcs against the routed partition
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Gray buses, skew and delay at SS / FF
     - 61.2 and 102.4 / 28.7 and 51.8 ps
     - 60.0 and 102.0 / 27.7 and 51.4 ps
     - 60.0 and 102.0 / 27.7 and 51.4 ps
   * - SLVT without taps, partition / top
     - 23.3% / 22.7%
     - 23.3% / 23.8%
     - 23.3% / 23.9%
   * - worst register clock pin slew at TT, top
     - not read
     - 65.6 ps
     - 31.7 ps
   * - scan shift, final netlists
     - placed netlists only
     - placed netlists only
     - 6 of 6, 59 of 59
   * - top hold buffers, all (SRAM, scan, other, partition output, input)
     - 2,377 (464, 223, 1,587, 57, 46)
     - 675 (380, 236, 40, 14, 5)
     - 645 (359, 231, 30, 22, 3)

The stage figures of the top, from the flow's reports at its corners: tree
+8.3 / +11.0 ps (625 hold buffers, 358 of them SRAM delay cells and 201
scan-link delay cells), global route +10.2 / +11.9 ps (645), final +25.9 /
+4.7 ps. Clean run 8 had +17.5 / +12.0 ps at global route and +37.8 / +6.0
ps at the end; the split leaves move 13 leaves' registers earlier and are
not the only change, since the flavour repair (1,266 flops to RVT in three
rounds, 13 kept for setup) now skips port-launched paths. Which paths
took the setup was not traced. The top's detailed route took 2,743 s, the
partition's 7,383 s.

The final top's hold buffers (``make hold-classes-top``) are 645: SRAM
inputs 359, scan links 231, other register inputs 30, partition outputs 22,
input ports 3, each class under release 1.1's count. The partition's are
clean run 8's 613. The shift power estimate is 38.41 mW for the block
(15.83 mW the top, 2.823 mW a partition).

The top's sign-off in ``shift`` reads setup +453.91 ps at SS and hold
+4.72 ps at FF, the same hold path as in ``func`` (a ring word into an
SRAM write register). In ``func`` its worst hold is that path and its
worst setup +25.94 ps, a partition's status read data into the top's
response register.

The layout pictures, doc/gray_bus_report.rst, the partition's view digest
and the release table stay those of release 1.2. runs/signoff.csv takes
the partition's rows that this run's ``signoff-port`` wrote (exceptions 7
against 6, setup +80.73 and hold +8.94 ps), against which its release bar
passed. Its top rows stay release 1.2's, since the top did not sign off.

After the run
-------------

Commit 05fdada puts one buffer between the top's ``scan_en`` port and its
loads in the place stage, ahead of global placement. On a copy of this
run's build the top's placement then drives three buffers from the port
(the new one, grown to BUFx8 by repair, and two repair buffers) and no
other cell, with the placement's worst setup unchanged at -71.76 ps. The
top was not laid out or signed off with it in this session.
