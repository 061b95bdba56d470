Partition views and the top's clock tree
========================================

Top route 2 balanced the partition pins with the clock-tree arcs of the
partition's timing views, and flat timing then found the partition
registers about 60 ps later than the tree had planned. This record traces
the arcs to their cause and tries the top's new tree at the clock-tree
stage, on the placement of top route 2, before the clean run.

View arcs
---------

The partition's database of port route 2 was timed at SS in three ways,
with the constraints from which the views are written (no driving cell on
the clock ports). Figures are the arrivals at the 2,865 ``core_clk``
register clock pins, in ps, without derates:

.. list-table::
   :header-rows: 1

   * - parasitics
     - earliest
     - latest
   * - extracted in the session (as the view writer did)
     - 106.6
     - 136.2
   * - the same extraction written as SPEF and read back
     - 137.3
     - 180.1
   * - sign-off's SPEF
     - 137.3
     - 180.1

The view's arcs were 98.7 ps (``min_clock_tree_path``, the earliest arrival
with the early derate) and 136.2 ps (``max_clock_tree_path``), which are the
first row. The SPEF files that the flow and sign-off write are equal, so the
extraction itself agrees; only the session that times right after
``extract_parasitics`` reads the wires short. With the SPEF read back, the
new views give 128.3 and 180.1 ps at SS for ``core_clk`` (port_clk 137.0
and 161.4 ps) and 80.5 and 112.3 ps at FF. flow/bf_top/abstract.tcl now
writes the SPEF and reads it back before ``write_timing_model``.

The driving cell was not the cause: the views are written without one, and
with the constraints' BUFx4 on ``core_clk`` the arrivals rise by a further
30 to 32 ps, the cell's own delay.

The partition's own spread of 43 ps at SS (137 to 180 ps) comes from its
clock gates: the 819 ungated core registers arrive at 137 to 161 ps, and the
31 deskew entries, each behind its own gate, at 166 to 180 ps. The tree
builder had them within 15 ps at its stage, on estimated wires.

Hold buffers by class
---------------------

flow/common/hold.tcl follows each hold buffer to the pins that it delays.
On the clock-tree database of top route 2:

.. list-table::
   :header-rows: 1

   * - class
     - top route 2
     - trial 1
     - trial 2
   * - scan link
     - 3,878
     - 3,810
     - 3,973
   * - partition output to register
     - 835
     - 17
     - 0
   * - SRAM input
     - 0
     - 0
     - 285
   * - other register input
     - 96
     - 105
     - 207
   * - top input port to register
     - 18
     - 16
     - 18
   * - partition input
     - 2
     - 0
     - 1
   * - all
     - 4,829
     - 3,948
     - 4,484

The 835 buffers between the partitions' outputs and the top's registers
came from the short view arcs, which made the partitions launch 30 to 45 ps
early in the top's timing. With the views right they are gone. On the
scan links, 1,757 of the 3,679 links between two flops of one leaf had a
buffer in top route 2, and 1,936 of the 2,890 links between leaves. A link
from QN to SI has almost no wire or logic, and must still cover the 10 ps
hold uncertainty, the 15 ps hold margin of repair and the flop's hold time,
so about half of the links need a buffer even where both flops share a
leaf. The margin stays, because the step from
global routing to extracted parasitics took 8 to 10 ps of hold in top route
2 (+12.0 ps at global route, +2.2 ps at sign-off).

Tree trials
-----------

Both trials ran flow/bf_top/cts.tcl on the placement of top route 2 with
the new views of port route 2, 4 and 6 threads. Figures are from the
stage's report on estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 2
     - trial 1
     - trial 2
   * - trunk buffers
     - LVT
     - SLVT
     - SLVT
   * - leaf clusters
     - 20 within 50 um
     - 12 within 30 um
     - 12 within 30 um
   * - banks ahead of the registers' mean
     - 40 ps
     - 40 ps
     - 20 ps
   * - insertion at SS
     - 493.4 ps
     - 487.0 ps
     - 487.0 ps
   * - skew at SS
     - 67.0 ps
     - 81.1 ps
     - 62.0 ps
   * - skew at FF
     - 61.3 ps
     - 72.0 ps
     - 61.6 ps
   * - top registers at SS
     - 425.3 to 460.4 ps
     - 408.0 to 446.9 ps
     - 406.4 to 446.1 ps
   * - SRAM clock pins at SS
     - 394.0 to 408.6 ps
     - 378.1 to 393.8 ps
     - 397.2 to 410.9 ps
   * - partition registers at SS, from the views
     - 419.2 to 461.0 ps
     - 402.8 to 459.2 ps
     - 402.8 to 459.2 ps
   * - leaf buffers, levels
     - 326, 8
     - 544, 9
     - 544, 9
   * - hold buffers
     - 4,829
     - 3,948
     - 4,484

Top route 2's figures here rest on the old views, so its partition rows are
about 40 ps early. In trial 1 the partitions' own spread of 56 ps at SS set
the skew, with the banks 40 ps ahead of the registers' mean below it; with
the banks 20 ps ahead (trial 2) they stand inside that spread. The partition
balance first put a delay buffer on the partition branches, then one on the
register root, then another on the branches; it now stops once the early
side has passed the other. The first attempt at trial 1 stopped at its end
(``invalid command name "cts_paths.rpt"``) because the script was edited
while the session read it.

The clean run (runs/) uses trial 2's settings.
