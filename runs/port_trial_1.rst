Port trial 1: first synthesis and the deskew depth
==================================================

The partition was synthesized by ORFS at the slow corner (LVT first, RVT and
SLVT allowed, no adder map, ``-noabc``, hierarchy kept) at the planned
``DESKEW_DEPTH`` of 24 and again at 30, then floorplanned at 46.98 x 95.04 um
and placed with timing repair.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - flops
     - clock gates
     - placed cells
   * - 24
     - 16,590
     - 3,636
     - 41
     - not placed
   * - 30
     - 17,334
     - 4,038
     - 47
     - 17,667 (881 taps)

One deskew entry costs about 124 cells, so the allowed range of 12 to 30
cannot reach the planned 21,000 placed cells. The depth was set to 30, the
nearest, and the planned size is corrected to about 18,000 placed cells
before the clock tree, hold repair and scan. Nothing was padded.

Placement at depth 30 gave a worst setup slack of -13.0 ps, all on the 64
ADC capture flops::

   -13.1  adc_data[11] -> u_capture/captured[11]$_DFF_N_/D

With ideal clocks the 400 ps input delay, the input buffer (18 ps), setup
(13 ps) and 25 ps of uncertainty do not fit in the 444 ps half period. The
port tree's insertion delay adds that margin, as the specification derives,
so these endpoints are judged after the clock tree. The worst core path had
+137 ps, from the deskew delay register into the read selection. The SLVT
share was 29.6% after synthesis and 24.0% after placement. Hold at FF missed
by 7.4 ps on 29 core-side input pins with a minimum input delay of 0, which
hold repair after the tree is expected to mend.
