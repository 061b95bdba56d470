Releases
========

A release is named by its commit. Figures come from the release's clean run:
one ``make signoff THREADS=13`` from a clean checkout with an empty build
folder, followed by ``signoff run signoff/NAME.toml --release`` at each level,
and runs/signoff.csv from that run's ``--record``. To rebuild a release,
check out its commit and run the same command.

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
     - not yet released
     - no clean run yet; top ECO 2 (runs/top_eco_2.rst, commit 6ee86ca,
       not a clean run) is the candidate layout
     - top ECO 2: bf_top 31 checks passed, gatesim failed on a stale pending
       row alone (20 of 20 with the row removed); no release bars run
     - top ECO 2: bf_top setup +15.14 ps SS, hold +7.56 ps FF, die 102,536
       um2, IR drop 0.90%, wire 644,485 um, 38,633 cells
     - functional ECO on the routed top: the banks' write and read enables
       held low while scan_en is high (doc/spec.rst, RTL freeze); the
       partition unchanged
