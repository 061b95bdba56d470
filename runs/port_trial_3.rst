Port trial 3: scan flops and a larger partition
===============================================

Commit ebe4444 swaps every plain flop for its scan twin after the
floorplan (the synchronizer flops aside) and stitches two port chains and
four core chains by location after global placement. The scan flops took
the partition of trial 2 from 55.0% to 61.9%, over the 58% target, so the
core grows from 870 sites by 352 rows (46.98 x 95.04 um) to 930 by 376
(50.22 x 101.52 um).

.. list-table::
   :header-rows: 1

   * - figure
     - trial 2
     - trial 3
   * - WNS, ADC capture only (ps)
     - -12.8
     - -28.6
   * - TNS (ps)
     - -807.9
     - -1,826.9
   * - worst core_clk path (ps)
     - +147.1
     - +97.2
   * - cells (taps)
     - 17,661 (881)
     - 18,104 (1,130)
   * - cell area
     - 2,456 um2
     - 2,776 um2
   * - utilization
     - 55.0%
     - 54.4%
   * - SLVT share
     - 24.0%
     - 23.4%
   * - placement time
     - 68 s
     - 113 s

The ADC capture paths lose 16 ps to the scan flop's setup and still wait for
the port clock tree. The chains hold 585 and 584 flops (port, each with the
32 falling-edge capture flops at its head) and 714 and 713 (core). Before
the scan inputs of the port chains were given 200 ps in func mode, the
falling-edge heads read -224.8 ps from a 540 ps input delay, which was a
constraint fault and not a design one.

The partition runs of this trial were made by CI's flow steps in a clean
clone of ebe4444, under a loaded machine.
