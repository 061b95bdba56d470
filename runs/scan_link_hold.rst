Scan-link hold: cause and fix
=============================

Release 1.1 places 2,275 hold buffers in each partition and 7,053 in the
top, and 2,086 and 5,986 of them delay a scan link (flow/common/hold.tcl on
the final databases of clean run 4). Each one hangs on a flop's output and
switches in functional operation too. This record measures why they were
inserted, on the databases of clean run 4, and then trials the fix on
release 1.1's placements.

Cause
-----

The measurements come from scripts/scan_links.tcl (``SCAN_MEASURE=modes``,
``links`` and ``wires``) on ``5_cts.odb`` and ``6_final.odb`` of both
levels, at FF in ``func``, with the constraints' 10 ps hold uncertainty and
no repair margin. Every SI pin has a timed hold check in ``func``. In
``shift`` the partition times only 948 of its 4,022 SI pins, because
OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1.

A link's slack starts from the flop's clock-to-QN of about 30 ps, less the
uncertainty and the SI hold time of about 5 ps, so about 15 ps before any
skew. The wire from QN to SI is at most 0.4 ps. On one leaf the analysis
removes the whole on-chip variation of the clock (skew after reconvergence
0.0 to 0.6 ps). Across leaves it keeps the part below their common point,
typically 3 to 8 ps. A sample of buffered links, in ps at FF, with the
launch clock's early and the capture clock's late arrival at the clock
pins (from the falling edge for the capture flops), and the slack with
every scan-link buffer of the level removed:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 10 10 8 8 7 7

   * - level
     - link (launch, capture)
     - leaf
     - launch clock
     - capture clock
     - CRPR
     - SI hold
     - QN to SI
     - slack
   * - ``bf_port``
     - ``u_capture/captured[9]$_DFF_N_``, ``u_capture/captured[10]$_DFF_N_``
     - one
     - 95.3
     - 111.0
     - 15.6
     - 8.9
     - 0.0
     - 13.7
   * - ``bf_port``
     - ``u_deskew/g_entry[12].data[4]$_DFF_P_``, ``u_deskew/g_entry[12].data[5]$_DFF_P_``
     - one
     - 104.2
     - 122.6
     - 18.0
     - 5.1
     - 0.1
     - 14.9
   * - ``bf_port``
     - ``u_deskew/g_entry[19].data[8]$_DFF_P_``, ``u_deskew/g_entry[19].data[1]$_DFF_P_``
     - one
     - 103.6
     - 122.2
     - 18.2
     - 5.1
     - 0.0
     - 14.0
   * - ``bf_port``
     - ``u_capture/captured[11]$_DFF_N_``, ``u_capture/captured[12]$_DFF_N_``
     - two
     - 95.3
     - 110.7
     - 13.5
     - 9.0
     - 0.0
     - 11.9
   * - ``bf_port``
     - ``u_deskew/g_entry[13].data[14]$_DFF_P_``, ``u_deskew/g_entry[13].data[4]$_DFF_P_``
     - two
     - 103.5
     - 122.3
     - 14.6
     - 5.0
     - 0.3
     - 14.1
   * - ``bf_port``
     - ``u_deskew/g_entry[1].data[30]$_DFF_P_``, ``u_deskew/g_entry[1].data[47]$_DFF_P_``
     - two
     - 102.7
     - 120.9
     - 14.5
     - 5.2
     - 0.4
     - 14.6
   * - ``bf_top``
     - ``u_apb/apb_prdata[7]$_SDFFE_PP0P_``, ``u_apb/apb_prdata[0]$_SDFFE_PP0P_``
     - one
     - 34.2
     - 40.3
     - 5.9
     - 4.0
     - 0.2
     - 18.7
   * - ``bf_top``
     - ``u_join/ring_words[469]$_DFF_P_``, ``u_join/ring_words[471]$_DFF_P_``
     - one
     - 267.9
     - 307.4
     - 39.1
     - 7.0
     - 0.1
     - 14.9
   * - ``bf_top``
     - ``u_ring/u_rotate/bank_word[536]$_DFF_P_``, ``u_ring/u_rotate/bank_word[517]$_DFF_P_``
     - one
     - 245.0
     - 281.4
     - 36.2
     - 5.4
     - 0.0
     - 13.1
   * - ``bf_top``
     - ``u_join/ring_words[250]$_DFF_P_``, ``cmd_advance$_SDFF_PN0_``
     - two
     - 251.0
     - 287.8
     - 30.6
     - 5.3
     - 0.1
     - 8.9
   * - ``bf_top``
     - ``u_regs/response_rdata[22]$_DFFE_PP_``, ``u_regs/response_rdata[7]$_DFFE_PP_``
     - two
     - 267.7
     - 304.9
     - 33.5
     - 5.1
     - 0.1
     - 11.3
   * - ``bf_top``
     - ``u_ring/u_write/g_bank[10].enable$_DFF_P_``, ``u_ring/u_rotate/bank_word[693]$_DFF_P_``
     - two
     - 256.1
     - 293.4
     - 34.1
     - 5.7
     - 0.1
     - 11.8

With every scan-link buffer removed from the tree databases, the links
fall under each limit as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 9 9 9 9 9

   * - level
     - links
     - count
     - buffered
     - < 0
     - < 5
     - < 10
     - < 15
     - < 20
   * - ``bf_port``
     - one leaf
     - 2,830
     - 1,060
     - 0
     - 0
     - 0
     - 1,062
     - 2,571
   * - ``bf_port``
     - two leaves
     - 1,186
     - 856
     - 8
     - 47
     - 150
     - 866
     - 1,106
   * - ``bf_top``
     - one leaf
     - 3,749
     - 2,829
     - 0
     - 0
     - 0
     - 1,802
     - 2,833
   * - ``bf_top``
     - two leaves
     - 2,820
     - 2,373
     - 59
     - 249
     - 774
     - 1,967
     - 2,373

The buffered links match the repair margin, 15 ps at the partition and
20 ps at the top's tree stage, and not real misses: no link on one leaf
lies under 10 ps, and 8 and 59 links across leaves lie under 0 ps. The
chains, stitched gate by gate before the tree was built, crossed leaves on
30% and 43% of their links. At the top 1,912 of the scan-link buffers also
delay a functional input, since repair put them on the flop's output.

The step in hold from the estimates to the extracted wires of the final
databases (one netlist, three parasitic models) is far smaller for the scan
links than for the functional paths. Figures are in ps, negative where the
extracted slack is lower, as extracted minus placement estimate / extracted
minus global routes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 18 18 18

   * - level
     - endpoints
     - mean
     - worst
     - 1st percentile
     - 5th percentile
   * - ``bf_port``
     - links on one leaf
     - 0.1 / -0.6
     - -5.1 / -5.3
     - -1.9 / -2.9
     - -0.9 / -2.1
   * - ``bf_port``
     - links across leaves
     - 0.0 / -0.7
     - -12.3 / -13.5
     - -5.3 / -6.5
     - -2.6 / -3.1
   * - ``bf_port``
     - functional
     - -0.5 / -2.4
     - -15.2 / -20.3
     - -9.2 / -12.9
     - -5.9 / -8.5
   * - ``bf_top``
     - links on one leaf
     - -0.3 / -1.3
     - -12.7 / -16.2
     - -6.3 / -6.6
     - -2.2 / -2.9
   * - ``bf_top``
     - links across leaves
     - -0.5 / -1.2
     - -21.1 / -39.6
     - -9.1 / -9.6
     - -4.7 / -5.4
   * - ``bf_top``
     - functional
     - -1.0 / -2.1
     - -256.3 / -119.4
     - -27.5 / -34.3
     - -14.2 / -17.8

The few links that step furthest were not examined one by one.

Fix
---

The chains are stitched again once the trees stand (scan_restitch in
flow/common/scan.tcl, from each level's cts.tcl). The flops of a leaf form
one run, and the next leaf costs its distance plus 10 um for every ps that
its clock arrives later at FF. Each chain keeps its ports, length and
falling-edge head. A link under its class margin gets one HB1xp67 cell
beside its SI pin, grown a size a round while it stays short
(scan_hold_repair). The functional repair then runs with the links between
flops out of its view (repair_functional_hold), at its own margin as
before. The margins follow the steps above: at the partition 6 ps on one
leaf, which no observed step reaches, and 13 ps across leaves; at the top
6 and 12 ps, the 99th percentile, with the few links beyond left to the eco
stage, which swaps a launching flop under 1 ps of hold at FF to its RVT twin
on the extracted wires. At global route the scan-link repair comes last,
because repair_timing stops with EST-0104 on global-route parasitics once
cells have been added by odb.

Trials on release 1.1's placements (``4_place.odb`` of clean run 4), at
4 to 8 threads, with the margins of the first trial (3 ps on one leaf, 8 ps
across leaves at the tree, 2 and 5 ps at global route). Release 1.1's chain
links total 15,436 um at the partition and 13,828 um at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - links across leaves
     - delay cells at the tree
     - chain links
   * - ``bf_port``, 1 um a ps
     - 507
     - 393
     - 15,072 um
   * - ``bf_port``, 3 um a ps
     - 506
     - 385
     - 15,745 um
   * - ``bf_port``, 10 um a ps
     - 507
     - 370
     - 15,666 um
   * - ``bf_top``, 10 um a ps
     - 550
     - 33 (12 more at the scan inputs by repair_timing)
     - 18,801 um

The partition then routed globally with setup +53.9 ps and hold +6.4 ps
and 580 hold buffers (393 scan link, 121 input port, 66 other register
input), and the top with +9.2 and +5.6 ps and 2,474 hold buffers (47 scan
link, 540 SRAM input, 1,786 other register input, 56 partition output, 45
input port). The top's cells were 34,060 against 38,583, and its own cell
area grew 14% from synthesis (4,340.2 to 4,940.9 um2) against 21%.

At the top the class of other register inputs rose from 424 to 1,786. The
buffers that release 1.1 shared between a scan link and a functional input
(1,912) counted as scan links there, and those functional inputs now get
buffers of their own. Counted by what they delay, release 1.1 had 2,336
buffers on other register inputs.

The partition's cells then took 56.3% of its 972-site core, more than a
point under the specification's 58%. The outline was derived again from
that cell area (3,000 um2 with taps at 58%, so 944 sites); on it the tree
stage gave 58.0% and global route 58.1%.

Not run here: detailed routing and sign-off of these trials; the steps of
the new chains' links on extracted wires are measured on the release run.
