Top ECO 1: bank enables held in scan, on the rebuilt routed top of release 1.0
=============================================================================

This is the first run of the bank gating stage (flow/bf_top/bank_gate.tcl) on
the routed top. It is not a clean run: the build folder was empty at 17:32 UTC
on 22 December, and the stages ran from the working tree of commits 313162a
to 711f5c3, whose partition and top inputs up to the top's detailed route
equal those of release 1.0 (fedb870). The commands were ``make route-top
gds-port THREADS=13``, then ``make port-views`` (2 threads),
``make gds-top synth-top-eco THREADS=13`` and the sign-off runs named below.

The rebuilt base
----------------

Partition. Every stage gave the figures of clean run 3: final setup +49.8 ps
at SS, hold +12.2 ps at FF, 20,251 cells, 58.1%. Detailed routing went through
the same passes (8,973, 1,704, 1,227, 45, 8, 8, none) in 6,224 s. Its
sign-off (``signoff run signoff/bf_port.toml -j 2``, without ``--record``)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with record 81 of 81; of the 79 partition figures in runs/signoff.csv, 74
came out equal and the other five equal to the file's rounding (cell area
3,063.71 um2, core 5,328.58, die 5,496.08, power 8.87014 mW, wire 118,969
um). The hand-off views' digest (scripts/view_digest.py) of this build is
runs/bf_port_views_1_0.digest, which ``make signoff`` now compares with.

Top, up to global route. The reports equal clean run 3's: after the tree
setup +15.7 ps at SS, hold +17.7 ps at FF, 38,280 cells, 52.2%; after global
route +9.2 ps and +18.0 ps, 38,583 cells, 52.3%.

Top, detailed route: not equal to release 1.0. At 13 threads the router's
passes left 12,390, 1,851, 1,167, 54, 10, 9, 9 and no violations, with
644,034 um of wire, in 2,755 s. These are the passes and the wire length of
top route 5, which ran at 8 threads, and not those of clean run 3 (12,328,
1,928, 1,212, 54, 7, 7, none; 644,024 um), which ran at 13 threads on the
machine that this project had before it was replaced. A run therefore
repeats exactly only at one thread count on one machine; why this machine at
13 threads follows the old machine's 8-thread route was not found. The base
read from its own extracted wires at the start of the gating stage: setup
+0.3 ps at SS (clean run 3: +0.3), hold +6.2 ps at FF (+6.3), 38,583 cells
(38,583), 52.3% (52.3%).

Bank gating stage
-----------------

From flow/bf_top/reports/gate_changes.rpt and logs/gate.log (1,969 s, most of
it in detailed route):

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - setup at SS, bank enable pins (worst of 32)
     - +560.6 ps
     - +552.9 ps
   * - hold at FF, bank enable pins (worst of 32)
     - +11.4 ps
     - +19.4 ps
   * - setup at SS, design
     - +0.3 ps
     - +0.3 ps
   * - hold at FF, design
     - +6.2 ps
     - +7.6 ps
   * - max slew and max capacitance violations
     - 0 and 0
     - 0 and 0
   * - cells (fill, taps and decap aside)
     - 38,583
     - 38,631
   * - wire length
     - 644,034 um
     - 644,087 um

- Cells added: 48, an INVx2 and two AND2x2 (LVT) at each of the 16 banks,
  named eco_<bank>_*. The inverter takes the nearest scan_en net found by
  walking buffers from the pin (329 such nets); its nearest pin lay 2.1 to
  6.5 um from the bank's enable pins.
- Cells moved: 0 (every other cell LOCKED around detailed_placement, and the
  stage stops if one moves). Cells resized: 0 (no enable path failed setup,
  so no gate was swapped to SLVT).
- Fill: 168 fill and decap cells removed nearest the enable pins, 162 placed
  again in the gaps that were left (FILLER_ECO_*).
- Nets rerouted: 94 (the 48 new nets, the 32 enable nets whose macro pin
  moved to an AND gate, and the 14 scan_en nets that gained an inverter).
  Detailed route, incremental on the routed base: 280, 36, 30, 1, 1 and no
  violations; check_antennas found none. It did not stop on DRT-1231.

SLVT setup ECO and final
------------------------

The existing SLVT stage then found one failing endpoint within its 10 ps
margin and swapped three cells to SLVT (178 s), as in release 1.0: setup
+15.1 ps at SS, hold +7.6 ps at FF. Final stage 422 s, the same figures;
GDS 21 s; worst register clock pin slew at TT 50.5 ps at u_bank_5's read
clock (release 1.0: 50.5 ps at the same pin).

Sign-off of the patched top
---------------------------

``signoff run signoff/bf_top.toml -j 13 --out build/signoff/bf_top_eco1``
on these databases, with files.synth the top synthesized from the patched
RTL (``make synth-top-eco``), 21:47 to 22:26 UTC::

    SIGNOFF FAIL bf_top (not signed off): 30 passed; failed: gatesim, frozen; not applicable: antenna, rebuilt

- equiv PASS (the layout against the patched synthesis, scan_en held at 0),
  rtl PASS (against the patched RTL), bench 22 of 22, coverage, mutants
  (survivors 25, 92 and 106), faults 2 of 2 (both planted gating faults
  caught by the bench's scan_hold run), DRC on 217 windows, LVS, routing,
  slack, electrical, IR, power, record 81 of 81.
- Setup +15.13 ps at SS, hold +7.56 ps at FF, die 102,536 um2, power 245.0
  mW, IR drop 0.90%, wire 644,087 um.
- frozen failed on its configuration alone: ``except = ["eco_*", "FILLER*"]``
  matched no change, because the check counts neither added cells nor fill
  as changes. Without except (the configuration now), ``signoff run
  signoff/bf_top.toml --only frozen`` passed 6 of 6 on the same databases:
  ports, pins, pin order, outline, placement and clock tree unchanged, with
  48 cells added, 0 removed, 3 resized (the SLVT stage), 0 moved and 118
  nets rerouted.
- gatesim failed on the final netlist, run test=scan_hold, from all four
  start states; the same run passed on the synthesized netlist and on RTL::

    CHECK bank enables in the shift: pass, 2000 cycles, wen high at 0 and ren high at 0 macro edges, fft_valid high on 1025 edges
    ERROR 21357.246 ns: 7 bank writes outside the shift after the snapshot
    ERROR 21357.246 ns: 7 of 1024 words changed in the shift
    CHECK bank contents after the shift: FAIL (2 errors), 1024 words compared, 7 changed, 7 writes outside the shift

  The gating holds the enables low through the shift. The seven writes
  happen at the first core clock edge after scan_en falls: the bank enable
  registers still hold what the last load shifted into them, and the scan
  flops have no asynchronous reset, so the core reset that the test holds
  across that edge acts only at it. The RTL and the synthesized netlist,
  whose flops take the reset during the shift, do not show it. The miss
  stands in signoff/pending.
