Clean run 4: release 1.1 from an empty build
============================================

``make signoff`` (13 threads, the Makefile's default) ran on a clean clone
of commit 76d4bca with an empty build folder, from 00:46 UTC on 23
December, on a machine of the same kind as the earlier runs, which ran
the partition's detailed route 2.6 times as fast as clean run 3's. It rebuilt the partition and the top's base of release 1.0 from
committed files, applied the functional ECO of release 1.1 (the banks'
enables held low in shift and in the core reset, eco/scan_bank_hold.patch
and flow/bf_top/bank_gate.tcl) and the SLVT setup ECO, signed off both
levels, ran the project's own checks and wrote the hand-off views. It ended
with exit status 0 and every step PASS after 2 h 37 min (9,444 s). The
release bars ran after it in the same clone.

The partition
-------------

Every stage report of ``bf_port`` gave the figures of clean run 3 (release
1.0): tree (setup +89.9 ps at SS, hold +13.5 ps at FF, 20,091 cells),
global route (+69.4 ps, +14.2 ps, 20,251 cells, 58.1%) and the final
extracted report (+49.8 ps, +12.2 ps). Detailed routing went through the
same passes (8,973, 1,704, 1,227, 45, 8, 8, none) in 3,169 s, against
8,253 s in clean run 3.

Its sign-off (``signoff run signoff/bf_port.toml --record -j 2``, beside the
top's build, 01:48 to 02:24 UTC)::

    SIGNOFF PASS bf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It rewrote the partition's rows of runs/signoff.csv unchanged, and
``make check-port-views`` found all nine hand-off views of the partition
equal to release 1.0's digest (runs/bf_port_views_1_0.digest)::

    DIGEST bf_port.gds              equal
    ...
    DIGEST bf_port_typical.lib      equal
    DIGEST PASS

One check more passes than in clean run 3 (26): the lock check, which read
not applicable there.

The top's base
--------------

The base is the top of release 1.0, built from its committed netlist. Its
stage reports equal those of clean run 3: tree +15.7 ps and +17.7 ps with
38,280 cells, global route +9.2 ps and +18.0 ps with 38,583 cells. Unlike
the base of top ECO 1 and 2, the detailed route at 13 threads
repeated clean run 3's passes (12,328, 1,928, 1,212, 54, 7, 7, none) and
wire length (644,024 um), in 1,451 s. The gating stage's report of the
base before its changes reads setup +0.3 ps at SS and hold +6.3 ps at FF
with 38,583 cells, the figures of clean run 3's detailed route. The base
therefore repeats release 1.0 in every figure read here.

The ECO stages
--------------

From build/flow/bf_top/reports/gate_changes.rpt (gating stage, 1,051 s)
and eco.rpt (SLVT stage, 94 s):

.. list-table::
   :header-rows: 1

   * - item
     - base
     - after gating
     - after the SLVT stage
   * - setup at SS, bank enable pins (worst of 32)
     - +558.3 ps
     - +275.8 ps (``u_bank_15`` read enable)
     -
   * - hold at FF, bank enable pins (worst of 32)
     - +11.6 ps
     - +18.0 ps
     -
   * - setup at SS, design
     - +0.3 ps
     - +0.3 ps
     - +15.3 ps
   * - hold at FF, design
     - +6.3 ps
     - +7.7 ps
     - +7.7 ps
   * - slew and capacitance violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - cells (fill, taps and decap aside)
     - 38,583
     - 38,633
     - 38,633
   * - wire length (router)
     - 644,024 um
     - 644,478 um
     - 644,478 um

The gating stage added 50 cells (an inverter and two AND3 at each bank, a
reset buffer for each row of banks), moved and resized none, removed 178
fill cells and placed 169, and rerouted 97 nets; its detailed route left
370, 48, 36, 2, 2 and no violations. These are the cell and net counts of
top ECO 2; the slacks differ by up to 6 ps from it, since its base had top
route 5's detailed route. The SLVT stage found one failing endpoint and
swapped three cells to SLVT, as in release 1.0 (build/flow/bf_top/logs/eco.log).

The top's sign-off
------------------

``signoff run signoff/bf_top.toml --record -j 11`` ran beside the checks
across both levels (02:55 to 03:18 UTC)::

    SIGNOFF PASS bf_top: 31 passed; not applicable: antenna, rebuilt, record

- frozen: 6 of 6, with no change to ports, pins, pin order, outline,
  placement or clock tree beyond the patch's cells and fill named under
  except.
- equiv and rtl pass on the patched netlist against the top resynthesized
  from the patched RTL (27,478 cells). Both compare with scan_en at 0.
- gatesim: 20 of 20, among them ``test=scan_hold`` on the synthesized and
  the final netlist from all four start states.
- faults: 2 of 2, each gating left out caught by ``test=scan_hold``
  (13,176 write-enable edges, or 16,880 read-enable edges, in the shift).
- mutants 29 of 30 and 18 of 20 (survivors 25, 92 and 106), coverage 99.7%
  of lines and 99.6% of branches.
- setup +15.31 ps at SS, hold +7.74 ps at FF, die 102,536 um2, IR drop
  0.90% at ``u_bank_2``, power 245.0 mW, wire 644,478 um, DRC clean on 217
  of 1,081 windows, LVS and routing clean.

The run rewrote the top's rows of runs/signoff.csv: setup 14.303 to
15.305 ps, hold 6.341 to 7.743 ps, wire 644,024 to 644,478 um, power
245.018 to 245.031 mW, cell area 5,263.31 to 5,267.71 um2, synthesized
cells 27,430 to 27,478, and timed endpoints 32,914 to 32,882. The last is
the 32 enable pins, which the shift mode's case analysis on scan_en now
holds at 0 (the sign-off's shift timing has no enable pin among its setup
endpoints, the func timing has all 32).

Checks across both levels
-------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-xstate``
     - XSTATE PASS: no control output unknown after reset
   * - ``check-gray``, ``gray-report``
     - GRAY PASS: 69.8 ps of skew and 107.9 ps of delay at SS, 34.1 and
       54.1 ps at FF
   * - ``check-floorplan-port``, ``check-final-port``
     - FLOORPLAN PASS, 58.1%, die 53.57 x 102.60 um
   * - ``scan-shift-port``
     - SCAN PASS, 6 of 6 chains
   * - ``check-flat-timing``
     - FLAT TIMING PASS: setup +12.5 ps at SS in func
       (``u_port_7/u_regs/sts_rdata[1]`` to ``u_regs/response_rdata[1]``),
       hold +7.7 ps at FF in both modes
   * - ``check-clocks``
     - CLOCKS PASS: core_clk over 29,456 sinks, insertion 493.9 ps at SS,
       skew 61.5 ps at SS and 58.2 ps at FF; port_clk 187.5 ps and 24.0 ps
       at SS. VIEW CLOCKS PASS
   * - ``check-slvt``
     - SLVT PASS: 21.4% in ``bf_port``, 19.6% in ``bf_top``
   * - ``check-floorplan-top``, ``check-final-top``
     - FLOORPLAN PASS, 52.3%, die 465.97 x 220.05 um
   * - ``check-latency``
     - LATENCY PASS
   * - ``scan-shift-top``
     - SCAN PASS: 59 of 59 chains, 38,756 flops
   * - ``handoff``
     - all 18 views of both levels written
   * - ``check-port-views``, ``view-digest-selftest``
     - DIGEST PASS; the selftest passes a copy whose dates alone changed
       and fails one with a GDS coordinate moved by one unit

.. list-table::
   :header-rows: 1

   * - part
     - UTC
     - time
   * - ``bf_port`` to GDS and its views
     - 00:46 to 01:48
     - 1 h 2 min, of which detailed route 53 min
   * - ``bf_top`` base, gating and SLVT stages to GDS, beside the
       partition's sign-off and checks
     - 01:48 to 02:55
     - 1 h 7 min, of which detailed route 24 min and gating 18 min
   * - the top's sign-off beside the checks across both levels
     - 02:55 to 03:18
     - 23 min
   * - hand-off views and the view digest
     - 03:18 to 03:24
     - 6 min

Release bars
------------

In the same clone, on this run's databases and records.
``signoff run signoff/bf_port.toml --release -j 2 --out
build/release/bf_port`` (02:30 to 03:03 UTC, beside the top's build)::

    SIGNOFF PASS bf_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the record 81 of 81, mutants 27 of 30 and 18 of 20 by the design's
own bench (survivors 11, 14, 20 and 95), coverage 100% and 100%.

``signoff run signoff/bf_top.toml --release -j 14 --out build/release/bf_top``
(03:31 to 03:56 UTC, once the top's sign-off had written its record)::

    SIGNOFF PASS bf_top: 32 passed; not applicable: antenna, rebuilt

with the record 81 of 81 against the figures that the top's sign-off of
this run had written to runs/signoff.csv, frozen 6 of 6, faults 2 of 2 and
mutants 29 of 30 and 18 of 20 (survivors 25, 92 and 106).
