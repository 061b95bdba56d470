Port trial 2: domain guides in the partition floorplan
======================================================

Trial 1 placed the port and core domains mixed together. The floorplan now
guides the port domain (capture, retime, buffer write side and storage)
into a south band sized from its cell area at 58% with scan flop sizes
(about 18.4 um high), the Gray and port-state launch flops with their
synchronizers into a band of four rows at its top, and each ADC input
buffer and capture flop over its pin. The placers treat every region type
as a hard fence, so the guides are removed after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
   * - WNS, ADC capture only (ps)
     - -13.0
     - -12.8
   * - TNS (ps)
     - -815.4
     - -807.9
   * - worst core_clk path (ps)
     - +137.0
     - +147.1
   * - Gray pointer delay, bound 700 ps
     - 77.4
     - 92.8
   * - Gray bit-to-bit spread, bound 150 ps
     - 13.5
     - 19.7
   * - storage word delay, bound 700 ps
     - 246.3
     - 265.8
   * - wire after a trial global route (um)
     - 87,133
     - 92,976

The 1,024 storage-to-read-multiplexer wires now cross from the south band
to the read side in the north, which costs 6.7% more wire and stays well
inside the crossing bound. Swapping in scan flops will add about 295 um2,
which takes the partition to about 61.6% against the 58% target, so the
outline must grow once the scan and clock-tree figures are in.
