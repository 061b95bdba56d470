Port route 1: the partition to GDS and its first full sign-off
==============================================================

The partition of port trial 3 (scan flops, 930 sites by 376 rows) was taken
through its clock trees, hold repair at FF, global routing on M2 to M6,
detailed routing, fill and GDS by the stages after placement, then through
``signoff run signoff/bf_port.toml`` with every check.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - other
   * - clock tree
     - +29.7 (first outline)
     - +9.6
     - 18,012
     - 59.6%
     - core insertion 219.7 ps, port 199.2 ps
   * - global route
     - +48.4
     - +5.4
     - 21,536
     - 63.2%
     - no overflow, M3 at 45.2%
   * - final
     - +58.2
     - +4.4
     - 21,536
     - 63.2%
     - 0 routing violations, 0 antenna violations

Hold repair at FF inserted 3,486 buffers on 3,238 endpoints, nearly all on
the scan links between neighbouring flops, which shift-mode hold needs::

   [INFO RSZ-0046] Found 3238 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3486 hold buffers.

They take the final utilization to 63.2%, over the 58% target, while
placement stood at 54.4%. The delay cells that the platform bars (its
``*xp*`` list) would mend the same links with fewer cells, and the next
pass frees them for hold repair before the outline is grown again.

The detailed router needed 7 optimization passes and about 90 minutes on 8
threads of a loaded machine, from 5,816 violations to none.

Sign-off
--------

``signoff run signoff/bf_port.toml`` passed every check but three:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - gatesim
     - failed from the all-ones start, then passed
     - the SRAM model flagged a read and a write of one address in the
       cycles before reset had acted; the model now checks only after 16
       idle edges (``--only gatesim``: 18 of 18)
   * - electrical
     - ``port_buffers``: ``scan_port_in[0]``, ``scan_port_in[1]``
     - the port chains are stitched after the input buffers are placed, so
       their heads hang on the pins; the stitch must buffer them
   * - record
     - error
     - no recorded run yet; recorded by the run that followed

The recorded run that followed (``--record``) passed 25 checks and failed
only ``electrical``, which signoff/pending lists, so that the partition
reads SIGNOFF OPEN. Port route 2 then buffered the scan inputs that reach no buffer in the
clock-tree stage, and used the HB1xp67 delay cell for hold repair (hold cell
area from 254 to about 199 um2). Its sign-off run read SIGNOFF PASS with 27
checks passed: setup +68.2 ps at SS, hold +2.9 ps at FF, port clock
insertion 193.5 ps with 22.6 ps of skew, core skew 24.7 ps, IR drop 0.34%,
8.72 mW, DRC and LVS clean, utilization 62.2%. The worst hold paths are scan
links between flops behind different clock gates. Figures of the first run: setup +58.2 ps (SS), hold +4.4 ps (FF) in func,
+382.3 and +4.4 ps in shift; core clock latency 188.2 ps and skew 23.6 ps;
port register spread 12.4 ps; clock slew 21.3 ps at TT; static IR drop
0.36% against 0.5%; DRC and LVS clean; 8.77 mW on the workload; mutants
86.7% and 80.0%; lines and branches 100% of the partition's modules. The
Gray buses of the routed partition have 61.1 ps of skew and 108.5 ps of
delay at SS (``make check-gray``).
