Hold margins by class
=====================

Trials of the hold repair at the tree stage and at global route, not
releases: they decide the flow change that clean run 7 builds. Each
started from clean run 6's placement (runs/clean_run_6.rst) in a clone of
that run's commit with the changed scripts. The partition trials ran
``make grt-port`` at 4 threads, and so placed the partition again at that
count; the top trial ran the top's stages by their scripts at 7 and 10
threads against clean run 6's partition and views.

Cause
-----

Release 1.2's first build (clean run 6) missed the aim that no class of hold
buffer other than the scan links rise above release 1.1. At the partition
the input ports took 125 buffers against 123 and the other register inputs
74 against 66; at the top the SRAM inputs took 619 against 538 and the
paths from the partitions' outputs to top registers 396 against 60.

Each class was repaired to the functional margin (15 ps in the partition, 20
and 18 ps at the top's tree stage and global route), which was set from the
worst step of all functional paths. scripts/scan_links.tcl
(``SCAN_MEASURE=wires``) now splits the functional endpoints by the class of
hold buffer that they take, and by whether the two flops of a register path
share a clock leaf. On clean run 6's final databases, the step in hold at
FF, extracted minus estimate / extracted minus global routes, in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 14 14 14

   * - level
     - endpoints
     - count
     - mean
     - worst
     - 1st percentile
   * - bf_port
     - input port to register
     - 109
     - 0.90 / 2.78
     - -2.94 / -5.51
     - -2.57 / -4.73
   * - bf_port
     - register paths on one leaf
     - 325
     - -0.06 / -1.45
     - -6.90 / -6.96
     - -3.45 / -4.76
   * - bf_port
     - register paths across leaves
     - 3,644
     - -1.07 / -0.99
     - -35.20 / -39.70
     - -27.66 / -25.70
   * - bf_top
     - SRAM input
     - 1,248
     - -1.93 / -4.82
     - -14.64 / -25.08
     - -10.88 / -14.47
   * - bf_top
     - partition output to register
     - 1,555
     - 2.69 / 6.44
     - -21.26 / -18.83
     - -10.93 / -11.28
   * - bf_top
     - register paths on one leaf
     - 751
     - -0.48 / -1.91
     - -18.54 / -15.31
     - -3.11 / -5.93
   * - bf_top
     - register paths across leaves
     - 4,239
     - -0.90 / -2.89
     - -31.78 / -55.91
     - -21.33 / -32.03

The input ports' paths and the paths on one leaf move far less than the
functional margin allows, and all 619 SRAM-input buffers of clean run 6
came from the tree stage, at 20 ps, for a class whose worst step from those
estimates is -14.6 ps. At the top, the balance loop of flow/bf_top/cts.tcl
left the registers 8.3 ps after the partitions (runs/top_trial_2.rst).

Change
------

flow/common/scan.tcl gains ``repair_class_hold``: it runs the functional
repair once for each margin, from the highest down, with the paths of each
class whose margin lies under the pass's taken out of its view by
``set_false_path -hold``. ``same_leaf_paths`` names the worst path of each
endpoint whose two flops hang on one clock net.

- bf_port, tree stage and global route: paths from the functional input
  ports 10 ps, register paths on one leaf 8 ps, the rest, the scan inputs
  among them, 15 ps.
- bf_port, tree stage: one thread (``STAGE_THREADS_bf_port_cts`` in the
  Makefile), since at 13 it did not repeat (runs/clean_run_6.rst).
- bf_top, tree stage: SRAM inputs 15 ps, the rest 20 ps.
- bf_top, global route: SRAM inputs 15 ps, partition outputs to registers
  12 ps, the rest 18 ps.
- bf_top, balance loop: the top registers may stand up to one step (18 ps)
  ahead of the partitions, as in top trial 2.

Trials
------

Hold buffers by class at global route (the tree stage in brackets):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - class
     - port, clean run 6
     - port A
     - port C
     - port D
     - top, clean run 6
     - top trial 3
   * - all
     - 639 (615)
     - 618 (574)
     - 612 (568)
     - 613 (569)
     - 3,169 (2,940)
     - 2,260 (2,210)
   * - scan link
     - 440 (431)
     - 436 (431)
     - 436 (431)
     - 436 (431)
     - 226 (201)
     - 226 (200)
   * - input port to register
     - 125 (122)
     - 112 (86)
     - 112 (86)
     - 113 (87)
     - 41 (41)
     - 44 (43)
   * - other register input
     - 74 (62)
     - 70 (57)
     - 64 (51)
     - 64 (51)
     - 1,887 (1,869)
     - 1,499 (1,480)
   * - SRAM input
     -
     -
     -
     -
     - 619 (619)
     - 456 (456)
   * - partition output to register
     -
     -
     -
     -
     - 396 (210)
     - 35 (31)
   * - setup SS / hold FF at global route, ps
     - +80.4 / +12.1
     - +78.9 / +10.3
     - +78.9 / +10.3
     - +78.9 / +11.8
     - +30.6 / +12.0
     - +19.8 / +12.0

Port A has the margin of 10 ps for every input port alone, port C adds the
margin for paths on one leaf, and port D, the flow's change, keeps the scan
inputs at 15 ps: their paths into the chains' first flops set clean run 6's
flat hold (+6.9 ps in shift, ``scan_core_in[2]`` into ``u_port_0``). A third partition trial, B, let the functional repair use the
delay cells HB2xp67 to HB4xp67 as well: it took the input ports from 86 to
48 buffers at the tree stage, but at global route its hold repair broke
setup (-29.7 ps) and the other register inputs rose from 12 to 71, so it
was dropped.

In top trial 3 the balance loop read the partitions at 413.3 ps and the top
registers at 396.5 ps and put no buffer at the register root; at global
route the core clock spread over 67.7 ps at SS (registers 408.9 to 459.3,
SRAM 399.4 to 418.9, partition 402.2 to 467.1 ps) and 75.5 ps at FF.

Top trial 3 was then taken through detailed route, the eco stage and the
final stage at 10 threads. The eco stage swapped no cell, so the classes
stayed those of global route. The flow's final report gave setup +11.0 ps
at SS (worst on the port clocks; +51.8 ps on core_clk) and hold +6.2 ps at
FF (``u_bank_14/u_macro/wdata_in[60]``). Its core clock spread was 87.0 ps
at SS and 82.1 ps at FF, against 63.2 and 64.1 ps in clean run 6's report:
registers 391.4 to 434.2, SRAM 385.0 to 411.8 and partition 407.4 to
471.9 ps at SS. On the extracted wires no path through a partition output
had under 15 ps of hold, and the SRAM inputs' worst was +6.2 ps. Sign-off,
flat timing and ``make check-clocks`` were not run on this trial.

Release build
-------------

Clean run 7 (runs/clean_run_7.rst) built this flow from an empty build
folder and signed off both levels. On its final databases the partition's
input ports took 113 hold buffers and its other register inputs 64, the
top's SRAM inputs 464 and its partition outputs to registers 57, each
under release 1.1's count. The top's hold at FF came out at +1.5 ps, on an
SRAM input that stood 2.9 ps above its 15 ps margin at global route.
