Scan-hold test on the RTL of release 1.0 and of the ECO
=======================================================

The testbench's scan_hold test fills all 16 banks, stops the ring with a
training arm, snapshots every word, raises scan_en and shifts for 2,000 cycles
with random scan inputs while training completes and the ring restarts, then
holds the core reset, lowers scan_en and compares every word. A checker bound
to every macro counts enable edges while scan_en is high.

Run on this machine with Verilator, built as tb/bench.mk builds the top bench,
once with the frozen RTL (rtl/, release 1.0) and once with the patched copy
(make eco-rtl). The nine other tests were run on the same 1.0 build and pass.
The test has not yet run on a netlist, and the sign-off does not run it yet,
because design.json still names the 1.0 RTL.

Release 1.0 RTL, the test fails as it must::

  ERROR 21357.246 ns: bank enables high in the shift: wen at 13184 edges, ren at 16896 edges
  CHECK bank enables in the shift: FAIL (1 errors), 2000 cycles, 13184 wen and 16896 ren violations, fft_valid high on 1050 edges
  ERROR 21357.246 ns: 1024 of 1024 words changed in the shift
  CHECK bank contents after the shift: FAIL (1 errors), 1024 words compared, 1024 changed, 0 writes outside the shift
  BENCH FAIL

Patched RTL::

  CHECK bank enables in the shift: pass, 2000 cycles, 0 wen and 0 ren violations, fft_valid high on 1050 edges
  CHECK bank contents after the shift: pass, 1024 words compared, 0 changed, 0 writes outside the shift
  BENCH PASS

On RTL the only enable activity during the shift is the ring restarting,
since the chains exist only in the netlist. Bank contents are checked for
change, not against the written samples.
