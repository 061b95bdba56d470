Top route 1: the first routed top and its first full sign-off
==============================================================

The top of top trial 1 was taken through its clock tree, global routing,
detailed routing on M2 to M7, fill and GDS, with the partition views written
from the partition after its clock tree (the route of port route 1), and
then through ``signoff run signoff/bf_top.toml`` with every check. The
outline was 447.93 x 218.97 um with the 51.30 x 102.60 um partitions of
port route 1.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - slew violations
     - cells
     - utilization
   * - clock tree
     - -135.7
     - +8.5
     - 34
     - 32,365
     - 52.2%
   * - global route
     - -124.5
     - +10.0
     - 0
     - 32,923
     - 52.3%
   * - final, extracted
     - -141.1
     - +0.9
     - 21
     - 32,923
     - 52.3%

The core tree reached the registers at 416.8 to 467.5 ps, the SRAM clock
pins at 389.8 to 424.0 ps and the partitions' registers at 433.9 to
461.8 ps at SS, so 500.4 ps of insertion and 77.7 ps of skew across both
levels, read through the partition views. Hold repair inserted 1,566
buffers at the clock tree and 423 at global route. Detailed routing ended
with no violation after 45 minutes on 8 threads.

Every setup miss was on a scan port in ``func`` mode, where the constraints
gave the scan pins half of the period like a tester::

   -54.6   scan_core_in[14] -> u_port_3 (scan_core_in[2])
   -141.1  u_port_7 (scan_port_out[1]) -> scan_port_out[15]

The scan inputs are held and the scan outputs unobserved in functional
operation, so the constraints now give them the whole cycle in ``func``.
The top's own core paths met timing.

Sign-off
--------

``signoff run signoff/bf_top.toml`` read SIGNOFF FAIL with 21 checks
passed. The failures and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and fix
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` unread
     - word-aligned registers and an access started on ``apb_psel``,
       listed under ``[[allow]]`` with that reason
   * - crossings
     - 92 crossings without an entry, and a second run stopped on a
       netlist in which a clock buffer and its output net shared a name
     - the APB request and acknowledge, their held data and the resets are
       listed, and the tree's nets are named apart from their buffers
   * - slack
     - setup -141.1 ps (scan ports in ``func``), hold -4.7 ps at FF from
       ``scan_core_in[39]``
     - scan budgets as above, hold margin 15 ps
   * - electrical
     - 2 pins over the 320 ps slew limit at SS and 19 at FF, on a 109-pin
       select net in the rotator and two long nets into the partitions
     - slew margin 30% at global route, and a repair stage on the
       extracted wires of the routed database
   * - ir
     - 5.98% on VDD and 6.09% on VSS against 1.5%, at the SRAM
       ``u_bank_14``
     - the drop gathers over the SRAM cluster: denser M8 and M9, more M7
       straps and stronger straps over the banks
   * - drc, lvs
     - 68 to 2,492 markers each on M4 rules inside the partition outlines,
       and the partition's layout differed from its abstract
     - the partition's GDS had been rebuilt after the top's merge, so the
       top's GDS held another partition than its views. The M4 markers were
       not traced further; the next top is merged from the partition that
       its views come from, which shows whether they stay
   * - levels, record
     - no run of the partition on this GDS, no row in runs/signoff.csv
     - the partition is signed off again on its new layout before the top,
       and the top's run is recorded

Left unchecked here: flat timing and the cross-level clock check were not
run on this top, because its partition views and layout did not match.
