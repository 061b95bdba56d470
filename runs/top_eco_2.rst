Top ECO 2: bank enables held in scan and in the core reset
==========================================================

Top ECO 1 (top_eco_1.rst) left one miss: on the final netlist the first core
clock edge after scan_en falls wrote 7 of the 16 banks once, from what the
last scan load left in their enable registers. The patch now also holds both
enables low while the core's synchronized reset core_rst_sync_n is low
(eco/scan_bank_hold.patch at commit 6ee86ca), and the gating stage adds
AND3 gates whose third input takes that reset through one new buffer for
each row of banks.

The run restarted from the stage that changed: the gating stage read the
same routed base as top ECO 1 (build/flow/bf_top/5_2_route.odb, built in
that run), and the SLVT, final and GDS stages and the patched top's
synthesis followed (``make gds-top synth-top-eco THREADS=13``, from 22:33
UTC on 22 December). It is not a clean run.

On the patched RTL, before the layout: ``signoff run signoff/bf_top.toml
--only lock,design,bench,faults`` passed bench 22 of 22 (scan_hold among
them) and faults 2 of 2 (each planted fault, an enable left without the
scan_en term, caught by the scan_hold run). ``make check-xstate`` passed.

Bank gating stage
-----------------

From flow/bf_top/reports/gate_changes.rpt and logs/gate.log (2,508 s):

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - setup at SS, bank enable pins (worst of 32)
     - +560.6 ps
     - +282.0 ps (u_bank_15 read enable, through the reset branch)
   * - hold at FF, bank enable pins (worst of 32)
     - +11.4 ps
     - +17.7 ps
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
     - 38,633
   * - wire length
     - 644,034 um
     - 644,484 um

- Cells added: 50, an INVx2 and two AND3x2 (LVT) at each of the 16 banks
  and a BUFx4 for each of the two rows of banks (eco_reset_0_buf beside
  u_bank_3, eco_reset_1_buf beside u_bank_11), each fed from the nearest
  core_rst_sync_n net (net8629, 42.2 and 76.7 um from the buffer's bank)
  and driving the eight banks of its row.
- Cells moved: 0. Cells resized: 0.
- Fill: 178 fill and decap cells removed, 169 placed again.
- Nets rerouted: 97 (50 new nets, the 32 enable nets, 14 scan_en nets and
  one core_rst_sync_n net). Detailed route: 341, 40, 26, 1, 1 and no
  violations; check_antennas found none.

A dry run of the stage on a scratch top placed against early partition views
(no extraction or detailed route) had first tapped core_rst_sync_n at each
bank directly: the 32 long taps added 36 max-slew violations there, so the
stage takes the reset through one buffer a row; the same dry run then added
none.

SLVT setup ECO and final
------------------------

The SLVT stage found one failing endpoint and swapped three cells (218 s):
setup +15.1 ps at SS, hold +7.6 ps at FF. Final stage 588 s, GDS 29 s; worst
register clock pin slew at TT 50.5 ps at u_bank_5's read clock.

Sign-off of the patched top
---------------------------

``signoff run signoff/bf_top.toml -j 13 --out build/signoff/bf_top_eco2``,
23:32 to 00:15 UTC, with files.synth the top synthesized from this patch::

    SIGNOFF FAIL bf_top (not signed off): 31 passed; failed: gatesim; not applicable: antenna, rebuilt

The one failure was the pending row that top ECO 1 had left: every gatesim
run passed, scan_hold on the final netlist among them, and the check failed
only because "nothing fails under the pending row". With the row removed,
``signoff run signoff/bf_top.toml --only gatesim -j 2`` on the same
databases passed 20 of 20. The whole configuration has not been run again
with the row removed, so this run is not a SIGNOFF PASS.

- frozen PASS 6 of 6: ports, pins, pin order, outline, placement and clock
  tree unchanged against the base; 50 cells added, 0 removed, 3 resized
  (the SLVT stage), 0 moved, 127 nets rerouted.
- equiv PASS (layout against the patched synthesis, scan_en held at 0),
  rtl PASS (against the patched RTL), bench 22 of 22, coverage, mutants
  (survivors 25, 92 and 106), faults 2 of 2, DRC on 217 windows, LVS,
  routing, crossings, slack, electrical, IR, power, goals, record 81 of 81.
- Setup +15.14 ps at SS, hold +7.56 ps at FF, die 102,536 um2, utilization
  52.3%, 38,633 cells, power 245.0 mW, IR drop 0.90%, wire 644,485 um.
- gatesim, run test=scan_hold on the final netlist, from each of the four
  start states::

    CHECK bank enables in the shift: pass, 2000 cycles, wen high at 0 and ren high at 0 macro edges, fft_valid high on 1025 edges
    CHECK bank contents after the shift: pass, 1024 words compared, 0 changed, 0 writes outside the shift

Not run on these databases: the project's own checks across both levels
(flat timing, clocks, Gray bus, SLVT share, floorplan, latency, scan shift
through the chains) and the hand-off views of the top.
