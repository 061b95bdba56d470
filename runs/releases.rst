Releases
========

A release is named by its commit. Figures come from the release's clean run:
one ``make signoff THREADS=13`` from a clean checkout with an empty build
folder, followed by ``signoff run signoff/NAME.toml --release`` at each level,
and runs/signoff.csv from that run's ``--record``. To rebuild a release,
check out its commit and run the same command.
Release 1.3's run began on the build folder of clean run 9 instead of an
empty one; its row says which stages it ran.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - verdicts
     - main figures
     - change
   * - 1.0
     - fedb870 (records of clean run 3 on 2d69261)
     - clean run 3 (runs/clean_run_3.rst), 5 h 30 min; a second clean run of
       fedb870 repeated it exactly in 4 h 32 min
     - bf_port SIGNOFF PASS 26, release 27, record 81 of 81; bf_top SIGNOFF
       PASS 28, release 29, record 81 of 81
     - bf_port: setup +49.85 ps SS, hold +12.23 ps FF, die 5,496.1 um2, wire
       118,969 um. bf_top: setup +14.30 ps SS, hold +6.34 ps FF, die 102,536
       um2, IR drop 0.90%, wire 644,024 um
     - first release
   * - 1.1
     - ad35c36 (records of clean run 4 on 76d4bca)
     - clean run 4 (runs/clean_run_4.rst), 2 h 37 min; the ECO's trials
       on earlier bases are top ECO 1 and 2 (runs/top_eco_1.rst,
       runs/top_eco_2.rst)
     - bf_port SIGNOFF PASS 27, release 28, record 81 of 81; bf_top SIGNOFF
       PASS 31 (frozen, equiv and rtl among them), release 32, record 81 of 81
     - bf_port: unchanged, its views equal to release 1.0's. bf_top: setup
       +15.31 ps SS, hold +7.74 ps FF, die 102,536 um2, IR drop 0.90%, wire
       644,478 um, 38,633 cells, 245.0 mW
     - functional ECO on the routed top of release 1.0: the banks' write and
       read enables held low while scan_en is high or the core's
       synchronized reset is low (doc/spec.rst, RTL freeze); 50 cells
       added, none moved or resized, 97 nets rerouted; the partition
       unchanged
   * - 1.2
     - b4d2771 (records of clean run 7 on 37ea83d); clean run 6's
       records were 66d338a, clean run 5's 232fb06
     - clean run 7 (runs/clean_run_7.rst), 4 h 56 min on a slower
       machine, every step PASS; clean runs 5 and 6
       (runs/clean_run_5.rst, runs/clean_run_6.rst) built the release
       before the hold margins by class; the cause and the trials of the
       fixes are in runs/scan_link_hold.rst and runs/hold_class_margins.rst
     - bf_port SIGNOFF PASS 27, release 28, record 81 of 81; bf_top
       SIGNOFF PASS 30, release 31, record 81 of 81
     - bf_port: setup +82.86 ps SS, hold +9.96 ps FF, die 5,340.9 um2, wire
       117,860 um, 18,628 cells, 436 scan-link hold buffers. bf_top: setup
       +32.10 ps SS, hold +1.50 ps FF, die 99,704 um2, IR drop 0.90%, wire
       619,670 um, 33,719 cells, 223 scan-link hold buffers, 244.2 mW
     - both levels re-implemented from rtl/ with release 1.1's gating
       folded in; scan chains stitched again by clock leaf after the tree,
       scan-link hold repaired per class with one delay cell, functional
       hold margins by class, eco stage of hold and setup by flavour at
       both levels; partition outline 944 sites and the die 99,704 um2
   * - 1.3
     - 57dafa4 (records of clean run 10 on 15aac5b, with the
       pending row removed in d6b22e2)
     - clean run 10 (runs/clean_run_10.rst), 2 h 38 min for ``make
       signoff`` on clean run 9's build folder, whose content keys reran
       the top from its place stage; the partition's stages are clean run
       9's, built from an empty folder at 5ce567b (runs/clean_run_9.rst).
       The top's sign-off in the run failed only on the stale pending row
       and passed when run again after d6b22e2 on the same databases
     - bf_port SIGNOFF PASS 27, release 28, record 81 of 81; bf_top
       SIGNOFF PASS 30, release 31, record 81 of 81
     - bf_port: setup +80.73 ps SS, hold +8.94 ps FF, die 5,340.9 um2,
       wire 117,911 um, 18,628 cells. bf_top: setup +22.49 ps SS, hold
       +5.71 ps FF, die 99,704 um2, IR drop 0.90%, wire 626,525 um, 32,216
       cells, 772 hold buffers, 243.8 mW
     - ``shift`` constraints leave scan_en free and hold the scan flops'
       SE pins, so every SI pin has a timed check; scan shift simulated on
       the final netlists; the eco stage keeps synchronizer flavours; the
       top's tree stage splits wide register leaves and its place stage
       buffers the scan_en port; the top's hold repair by flavour before
       any buffer
