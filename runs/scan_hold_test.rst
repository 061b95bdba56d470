Scan-hold test on the RTL of release 1.0 and of the ECO
=======================================================

The testbench's scan_hold test fills all 16 banks, stops the ring with a
training arm, takes a copy of every word, raises scan_en and shifts for 2,000
cycles at 10 ns with random scan inputs while training completes and the ring
restarts, then holds the core reset, lowers scan_en and compares every word
with the copy.

The bench names no path inside the design. The banks' simulation model
(tb/models/fakeregfile_64x64.sv, the model that the sign-off and every bench
use for the macro) keeps its own record in the package
fakeregfile_activity_pkg: the bench announces the phases (track the writes,
take the copy, shift, compare), and each macro instance counts its own clock
edges with wen_in or ren_in high while the shift flag has been high at this
edge and the one before, copies and compares its own contents, and reports
its totals to the package, which the bench reads. The first edge after
scan_en rises is not counted, which allows for scan_en's own propagation.

Release 1.0 RTL (rtl/ as frozen, the 1.0 wrapper and top)
----------------------------------------------------------

Built with the sign-off's own Verilator command line for the top bench, with
the two patched files replaced by rtl/bf_sram_64x64.sv and rtl/bf_top.sv,
and run with the sign-off's plusargs (+test=scan_hold, +period_ns=0.8889,
seed 1). The test fails as it must::

  bank bf_top_tb.dut.u_bank_0.u_macro: 64 words changed, wen high at 824 and ren high at 1056 edges in the shift
  (the same line for each of the 16 banks)
  ERROR 21357.246 ns: bank enables high in the shift: wen at 13184 edges, ren at 16896 edges
  CHECK bank enables in the shift: FAIL (1 errors), 2000 cycles, wen high at 13184 and ren high at 16896 macro edges, fft_valid high on 1050 edges
  ERROR 21357.246 ns: 1024 of 1024 words changed in the shift
  CHECK bank contents after the shift: FAIL (1 errors), 1024 words compared, 1024 changed, 0 writes outside the shift
  BENCH FAIL

Patched RTL (make eco-rtl, the files that design.json names)
------------------------------------------------------------

From ``signoff run signoff/bf_top.toml --only bench``, run test=scan_hold::

  CHECK ring stopped by a training arm: pass, 16 banks, 1024 words written since training, 16 banks full
  CHECK bank enables in the shift: pass, 2000 cycles, wen high at 0 and ren high at 0 macro edges, fft_valid high on 1050 edges
  CHECK bank contents after the shift: pass, 1024 words compared, 0 changed, 0 writes outside the shift
  BENCH PASS

The nine other tests pass in the same sign-off run. The run lasts 0.5 s of
the bench's time budget.

Mutants of the gating
---------------------

signoff/bf_top.toml plants two faults, each a patch of the ECO patch that
leaves one enable ungated (tests/faults/ungated_write_enable.patch,
tests/faults/ungated_read_enable.patch). ``signoff run signoff/bf_top.toml
--only faults`` at commit a14fc34 on this machine: faults PASS, 2 of 2, in
298 s, both caught by the bench's run test=scan_hold::

  ungated_read_enable: caught by bench:run/test=scan_hold: BENCH FAIL, after: ERROR 21357.246 ns: bank enables high in the shift: wen at 0 edges, ren at 16896 edges
  ungated_write_enable: caught by bench:run/test=scan_hold: BENCH FAIL, after: ERROR 21357.246 ns: bank enables high in the shift: wen at 13184 edges, ren at 0 edges

The sign-off's own mutant check (mutants) draws its mutants itself; its run
by ``make bench-top`` on this machine, on the RTL and model of commit
a14fc34, passed with the four survivors of release 1.0 (19, 25, 92 and 106, each
explained in the Specification, Mutation survivors), none of them in the
enables' gating: 19 is in the wrapper but inverts a bank's write clock. Whether it drew a mutant of the gating at
all was not read.

On the final netlists (gatesim)
-------------------------------

The sign-off's gatesim check runs every bench run on the synthesized and the
final netlist, from three random start states and from all ones.

- Top ECO 1 (top_eco_1.rst), gating by scan_en alone: passed on the
  synthesized netlist, failed on the final netlist from all four starts:
  no enable high in the 2,000 shift cycles, but 7 of 1,024 words changed,
  written at the first core clock edge after scan_en fell from the enable
  registers' last load.
- Top ECO 2 (top_eco_2.rst), gating by scan_en and the core's synchronized
  reset: passed on both netlists from all four starts::

    CHECK bank enables in the shift: pass, 2000 cycles, wen high at 0 and ren high at 0 macro edges, fft_valid high on 1025 edges
    CHECK bank contents after the shift: pass, 1024 words compared, 0 changed, 0 writes outside the shift

What the test does not show
---------------------------

- On RTL the only enable activity in the shift is the ring restarting, since
  the chains exist only in the netlist; the chains' own effect on the banks is
  seen only in the run on the final netlist (gatesim).
- Bank contents are checked for change against the copy, not against the
  written samples.
- The capture cycle (scan_en low for one pulse between shifts, with the
  core reset released) is not exercised: the test lowers scan_en only after
  the core reset is asserted, which is the session ending that
  doc/integration.rst asks for when the banks must keep their contents.
