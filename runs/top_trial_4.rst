Top trial 4: the register tree's root held beside the centre buffer
====================================================================

Question
--------

Top trial 3 found that the four west partitions take core_clk about 9 ps
after the east ones, and that the two sides part at the net from the
trunk's centre buffer (runs/top_trial_3.rst). flow/bf_top/cts.tcl creates
the register tree's root buffer ``core_clock_registers`` 2 um above the
centre buffer, on that net, but ``clock_tree_synthesis`` moved it to
(217.6, 163.5) um, 53 um north and 9.3 um west, so that the net carries a
long branch on one side. Does holding the root in place bring the skew
down?

The change
----------

On a branch off ad43dbc, kept out of the flow: flow/bf_top/cts.tcl sets the root
buffer FIRM for ``clock_tree_synthesis`` and PLACED again after it, so
that the later legalization still places it. A replay of the tree stage up
to the tree builder showed the FIRM buffer kept at (226.8, 111.9) um. The
top ran again from its tree stage at 13 threads on a copy of clean run
10's build folder, on the machine of clean run 10: tree 502 s, global
route 959 s, detailed route (0 violations), eco 142 s, final and GDS.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, flow report
     - clean run 10
     - this trial
   * - tree stage: partitions / top registers, mean at SS (balance loop)
     - 411.9 / 398.7 ps
     - 408.2 / 400.6 ps
   * - tree stage estimate: core_clk skew SS / FF
     - 73.0 / 69.9 ps
     - 66.3 / 66.6 ps
   * - global route: setup SS / hold FF, hold buffers (partition output)
     - +9.4 / +10.6 ps, 772 (79)
     - +13.6 / +10.9 ps, 787 (93)
   * - final: core_clk insertion, skew SS / FF
     - 504.2, 96.5 / 85.3 ps
     - 495.6, 92.4 / 83.3 ps
   * - final: SRAM / partition clock range at SS
     - 379.7-417.3 / 409.3-476.2 ps
     - 376.1-413.3 / 412.2-468.5 ps
   * - final: setup SS / hold FF
     - +22.5 / +4.2 ps
     - +21.7 / -0.4 ps

The flow report's hold miss is the scan input ``scan_core_in[3]`` into
``u_port_0``, the kind of path that read -3.1 ps there in top trial 3 and
+5.9 ps in flat timing; flat timing did not run on this trial.

The root buffer held its place: the partitions' latest registers came 7.7
ps earlier and the SRAMs 3.6 ps earlier at SS, and the flow report's skew
fell by 4.1 ps at SS and 2.0 ps at FF, with 15 more hold buffers, 14 of
them on partition outputs. ``make check-clocks`` (flat, in the trial's
clone) passed: insertion 504.0 ps, skew 91.7 ps at SS and 81.9 ps at FF,
from ``u_bank_8/u_macro/rclk`` (375.8 ps) to a deskew register of
``u_port_0`` (467.5 ps), against 514.2 ps and 97.1 / 84.5 ps in clean run
10.

Verdict
-------

Promising but not judged: neither flat timing nor sign-off ran on this
trial, and the flow report shows a hold miss of -0.4
ps on a scan input. The flow does not carry the change; it is a candidate for the
next release, to be built and signed off in full. The trial's databases
were not kept in the repository.
