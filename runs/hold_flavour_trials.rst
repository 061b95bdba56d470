Hold repair by flavour and SRAM delay cells
===========================================

Trials of the top's hold repair at the tree stage and at global route, not
releases: they decide the flow change that clean run 8 builds. Each started
from clean run 7's top placement and partition views (runs/clean_run_7.rst)
in a clone of its commit with the changed scripts, and ran the top's tree
stage and global route at 13 threads, the Makefile's count. The partition's
flow did not change.

Cause
-----

Clean run 7 missed two of release 1.2's class aims at the top: 1,587 hold
buffers on other register inputs against release 1.1's 424, and 46 on the
input ports against 45. On its tree database 1,557 of the 2,281 hold
buffers counted as other register inputs, and 1,516 of those started at a
flop of ``u_ring`` (a probe that follows each buffer back to its cell and
forward to its loads, run on ``5_cts.odb``).

Two kinds of path took them:

- SRAM inputs behind an inverter. The scan flops have only a QN output, so
  an inverter stands between each write register of ``u_ring/u_write`` and
  its SRAM pin, and repair_timing put its buffers at the flop's output,
  ahead of the inverter, where flow/common/hold.tcl counts them as other
  register inputs. On clean run 7's final top, 903 of the 2,272 SRAM input
  pins had hold buffers on their path, 1,620 in all (up to four a pin): 464
  counted as SRAM inputs and the rest as other register inputs. The SRAM
  model's hold time is 50 ps. In release 1.1 the same buffers sat on the
  flop's output net, which fed the scan link too, so most of them counted
  as scan links there (1,912 of its scan-link buffers also delayed another
  input).
- Short register paths, a flop and an inverter, such as
  ``u_join/ring_words[227]`` to ``u_ring/u_write/g_bank[3].data[35]``: 40.4
  ps of data path against 4.6 ps of hold time, 10 ps of uncertainty and 5.4
  ps of clock skew after pessimism removal, so 20.4 ps of slack with no
  buffer, on the margin of 20 ps.

On the tree database, the flop that launches that path swapped to its RVT
twin (same outline and pins) gave the path 7.3 ps more hold at FF and took
28.6 ps of its setup at SS (738.5 to 709.9 ps); the capturing flop swapped
gave 2.8 ps of hold and took 9.7 ps of setup.

The step in hold from the tree stage's estimates / the global routes to the
extracted wires of clean run 7's final top (scripts/scan_links.tcl,
``SCAN_MEASURE=wires``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - endpoints
     - count
     - mean
     - worst
     - 1st percentile
   * - SRAM input
     - 1,248
     - -0.45 / -2.91
     - -18.21 / -31.89
     - -11.58 / -13.42
   * - input port to register
     - 45
     - 1.57 / -1.44
     - -1.31 / -8.27
     - -1.31 / -8.27
   * - register paths on one leaf
     - 792
     - -0.53 / -1.99
     - -7.24 / -9.52
     - -4.10 / -6.70
   * - register paths across leaves
     - 4,194
     - -1.07 / -2.87
     - -39.00 / -55.20
     - -24.39 / -34.57

Change
------

- flow/common/flavour.tcl, ``hold_by_flavour``: before any buffer, each flop
  that launches a functional hold path under the stage's margin at FF swaps
  to its RVT twin where every setup path that it launches or captures keeps
  a floor of 60 ps at SS; the synchronizers keep their flavour. It runs at
  the tree stage only: at global route repair_timing refused the estimate
  after the swaps (EST-0104), as it refuses it after the delay cells that
  odb adds.
- flow/bf_top/hold.tcl: the functional input ports (not the scan inputs)
  and the register paths on one clock leaf take 10 ps at both stages, from
  the table above; ``sram_hold_repair`` mends each SRAM input still under
  15 ps with one delay cell beside the SRAM's pin, as the scan links are
  mended (the delay-cell step is shared with flow/common/scan.tcl). At global
  route the SRAM inputs leave repair_timing (margin 0 ps there) for that
  repair, which runs last, with the scan links.
- flow/bf_top/cts.tcl: the banks' clock pins stand 25 ps ahead of the top
  registers' mean at SS, up from 20 ps. After the flavour repair, with the
  SRAM inputs' hold buffers taken out of top trial 4's tree database, 636
  of the 2,272 SRAM inputs stood under 15 ps and 399 under 10 ps.

Trials
------

Top trial 4 had the flavour repair and the class margins of the input ports
and the paths on one leaf; top trial 5 added the SRAM delay cells and the
bank offset of 25 ps, and is the flow's change. Hold buffers by class
(flow/common/hold.tcl) at the tree stage, and at global route where it ran:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - class
     - clean run 7, tree
     - top trial 4, tree
     - top trial 5, tree
     - top trial 5, global route
   * - all
     - 2,281
     - 1,140
     - 646
     - 713
   * - scan link
     - 198
     - 198
     - 203
     - 216
   * - SRAM input
     - 464
     - 217
     - 381
     - 392
   * - other register input
     - 1,557
     - 706
     - 35
     - 58
   * - partition output to register
     - 16
     - 16
     - 24
     - 44
   * - input port to register
     - 46
     - 3
     - 3
     - 3
   * - flops swapped to RVT
     - 0
     - 1,375
     - 1,228
     - 0 more
   * - setup SS / hold FF, ps
     - +18.3 / +10.4
     - +18.3 / +10.3
     - +10.3 / +9.2
     - +11.6 / +11.7

At top trial 5's global route the worst setup was +37.1 ps on core_clk
(clean run 7: +7.3 ps) and +11.6 ps on the port clocks (+28.2 ps), and the
top held 32,056 cells against 33,719 (utilization 52.0% against 52.1%). The
end of the stage added 13 scan-link delay cells and 11 SRAM delay cells.
Its first run of the stage stopped at the first repair_timing after the
flavour repair there (EST-0104), so the stage now leaves the flavour
repair to the tree stage; the figures are those of the stage as committed.

Top trial 4's first run stopped at its first repair_timing after the swaps
(EST-0104, the estimate not taken again after replace_cell); the flow now
estimates again after each round of swaps. Top trial 4 was stopped at global
route once top trial 5 had been started. Top trial 5's tree stage ran the
committed scripts but for the sharing of ``delay_cell_step``, which was
written after it with the same cells, names and order; its global route ran
the committed scripts, by the stage's command line rather than make. Release 1.1's counts for the
comparison are 538 SRAM inputs, 424 other register inputs, 60 partition
outputs and 45 input ports (runs/clean_run_5.rst).

Not run on these trials: detailed routing, the eco and final stages and
sign-off; clean run 8 builds the change from an empty build folder.
