# Lizardite-BF

Lizardite-BF is the overlap-save block former of one polarization of a
coherent optical receiver DSP, in ASAP7 at a core clock of 1.125 GHz
(888.9 ps). Eight ADC sub-ports, each on its own port clock, are captured,
moved into the core clock through elastic buffers, aligned by deskew lines
set at training and trimmed. The top joins them into 32 complex samples a
cycle, keeps the latest 4,096 samples in a ring of 16 two-port SRAM banks and
sends 256-sample blocks of 64 samples a beat to the FFT, one block every 6
cycles, each repeating the last 64 samples of the one before. Timing-recovery
commands move a block's start by one sample. The partition `bf_port` is
hardened once and placed eight times under the top `bf_top`.

![bf_top after routing: the eight partitions along the south edge as their abstracts, the SRAM cluster and the rotator wiring above them](doc/images/bf_top_final.png)
![bf_port after routing](doc/images/bf_port_final.png)

The pictures are written by the flow's final stage (flow/common/picture.tcl,
reports/final.png of each level) and reduced to 64 colours with
ImageMagick's `convert -colors 64`: the routed top of release 1.1 from
clean run 4 (runs/clean_run_4.rst), with the partitions drawn as their
abstracts and the power grid left out, and the routed partition of clean
run 3, which clean run 4 repeated.

## Status

Release 1.1 (commit ad35c36) signs off both levels. It is a functional
ECO on the routed top of release 1.0 that holds the SRAM banks' write and
read enables low while scan_en is high, and while the core's synchronized
reset is low (doc/spec.rst, RTL freeze), so that the banks keep their
contents through a scan session (doc/integration.rst, Scan). The partition
is unchanged. The RTL patch is eco/scan_bank_hold.patch, applied by
`make eco-rtl` to a copy (rtl/ stays as frozen, so that the base
rebuilds), and the layout change is the gating stage
flow/bf_top/bank_gate.tcl on the routed base, ahead of the SLVT setup
stage.

Its figures come from clean run 4 (runs/clean_run_4.rst): `make signoff`
(13 threads, the Makefile's default) on a clean clone of commit 76d4bca
with an empty build folder, followed by `signoff run signoff/NAME.toml
--release` at each level. Commit ad35c36 (release 1.1) adds this run's
records to 76d4bca and changes no file that the build or the sign-off
reads other than runs/signoff.csv, which the run wrote.

- The base repeats release 1.0: the partition gave every stage figure of
  clean run 3, its rows of runs/signoff.csv unchanged, and hand-off views
  equal to release 1.0's digest (`make check-port-views`, DIGEST PASS);
  the top's base gave clean run 3's stage reports, detailed-route passes,
  wire length (644,024 um) and cell count (38,583).
- The gating stage added 50 cells, moved and resized none and rerouted 97
  nets; enable-pin setup went from +558.3 to +275.8 ps at SS and hold from
  +11.6 to +18.0 ps at FF.
- `bf_port`: SIGNOFF PASS, 27 checks passed (`--record`); release bars
  SIGNOFF PASS, 28 passed, the record 81 of 81.
- `bf_top`: SIGNOFF PASS, 31 checks passed (`--record`), frozen, equiv and
  rtl among them; release bars
  SIGNOFF PASS, 32 passed, the record 81 of 81. Setup +15.31 ps at SS,
  hold +7.74 ps at FF, die 102,536 um2, IR drop 0.90%.
- Since equiv and rtl compare in functional mode, where the change is
  invisible, the testbench's `test=scan_hold` on the final netlist
  (gatesim) is the evidence for shift mode: no macro enable high in 2,000
  shift cycles with random chain data and all 1,024 words unchanged, from
  all four start states. The same test fails on the RTL of release 1.0
  (runs/scan_hold_test.rst), and the sign-off's planted faults, either
  enable left ungated, are both caught by it.
- Every step of `make signoff` passed, the project's checks across both
  levels on the patched top among them. It took 2 h 37 min on this
  machine, against 5 h 30 min for clean run 3 on an earlier one.

Release 1.0 (commit fedb870) is the first release, from clean run 3
(runs/clean_run_3.rst) on commit 2d69261. To rebuild it, check out
fedb870 and run `make signoff THREADS=13` (its Makefile's default is 8
threads, and the top's detailed route depends on the count) and then
`make release`. Both releases with
their runs, verdicts and main figures are in runs/releases.rst.

Every figure below comes from clean run 4 (commit 76d4bca, release 1.1)
unless the row says otherwise; runs/runs.rst has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload` in the sign-off of both levels, on RTL and on the synthesized and final netlists (doc/wander.rst) |
| elastic-buffer slips in the sustained run | 0 | 0 | same |
| misaligned blocks in the sustained run | 0 | 0 of 500 | same |
| sample errors in the sustained run | 0 | 0 of 128,000 checked | same |
| setup slack, bf_port, extracted | 0 or more | +49.85 ps at SS | signoff |
| hold slack, bf_port, extracted | 0 or more | +12.23 ps at FF | signoff |
| die, bf_port | at most 5,500 um2 | 5,496.1 um2 | signoff goals |
| power, bf_port | | 8.87 mW | signoff |
| setup slack, bf_top, extracted, partition views | 0 or more | +15.31 ps at SS (release 1.0: +14.30) | signoff |
| hold slack, bf_top, extracted, partition views | 0 or more | +7.74 ps at FF (release 1.0: +6.34) | signoff |
| die, bf_top | at most 103,000 um2 | 102,536 um2 | signoff goals |
| power, bf_top | | 245.0 mW with the eight partitions at 8.87 mW and the 16 SRAMs at 9.2 mW each (an estimate) | signoff |
| flat timing across both levels | 0 or more | setup +12.5 ps at SS, hold +7.7 ps at FF, in func and shift | `make check-flat-timing` |
| core_clk insertion, both levels | at most 600 ps | 493.9 ps at SS | `make check-clocks` |
| core_clk skew, both levels | at most 100 ps | 61.5 ps at SS, 58.2 ps at FF | `make check-clocks` |
| port_clk insertion and skew | 350 ps, 80 ps | 187.5 ps and 24.0 ps at SS | `make check-clocks` |
| partition view clock arcs against the routed partition | within 5 ps | 0.0 ps at SS, TT and FF | `make check-clocks` |
| clock slew at the register clock pins at TT | 60 ps | within at both levels; top worst 39.8 ps | signoff clocks |
| Gray pointer skew and delay | 150 ps, 700 ps | 72.0 ps and 107.9 ps at SS, 35.6 and 54.1 ps at FF, each copy flat (doc/gray_bus_report.rst, the same in clean runs 3 and 4) | `make gray-report` |
| static IR drop | 0.5% partition, 1.5% top | 0.32% partition, 0.90% top (SRAMs estimated) | signoff |
| DRC, LVS, routing | clean | partition clean (36 of 66 DRC windows), top clean (217 of 1,081 DRC windows) | signoff |
| utilization | 58% partition, 52% top, within a point | 58.1% partition, 52.3% top | `make check-final-port`, `check-final-top` |
| SLVT share | at most 28% | 21.4% bf_port, 19.6% bf_top, counted without taps | `make check-slvt` |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 59 of 59 (bf_top with partitions) | `make scan-shift-port`, `make scan-shift-top` |
| scan chain length | about 700 flops | 585 and 714 (bf_port), 650 (bf_top) | scan stitch |
| mutants | 85% of 30, 70% of 20 | bf_port 30 of 30 and 19 of 20 with its pin bench (survivor 95), 90.0% and 90.0% by the top's bench alone, which binds at a release; bf_top 29 of 30 and 18 of 20 (survivors 25, 92 and 106, each explained in doc/spec.rst) | signoff mutants |
| coverage, lines and branches | 90% | 100% and 100% (bf_port), 99.7% and 99.6% (bf_top) | signoff coverage |
| cells, bf_port | 21,000 planned | 17,334 synthesized, 20,251 final | flow reports |
| cells, bf_top | 18,000 planned | 27,430 synthesized for the base (27,478 from the patched RTL, for equiv), 38,633 final (7,053 of them hold buffers, 50 of them the ECO's gating) | flow reports |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, frozen, with the release 1.1 patch in eco/,
the testbench with all ten runs passing (scan_hold among them), the
partition's pin bench, constraints for `func` and `shift` at both levels,
scan at both levels with its shift simulation, the sign-off of both levels
at the specified outline from one clean `make signoff` for each release,
the functional ECO of release 1.1 with frozen, equiv and rtl passing on the
patched top, flat timing and the core clock across both levels, the
Gray-bus report (doc/gray_bus_report.rst, generated by `make gray-report`
from clean run 3 and written unchanged by clean run 4), the wander results
(doc/wander.rst), the hand-off views (`make handoff`, in clean runs 3 and
4), the integration notes (doc/integration.rst), and the project's own
checks with their failing cases.

Open: no target, and signoff/pending is empty. These are stated where they
matter and left as they are: the SRAM figures (power, IR drop, the macros'
timing) rest on an abstract, typical-only model and are estimates; in a
capture cycle with the core reset released a bank may still be written
once from the loaded state, so the bank outputs must be masked there
(doc/integration.rst, Scan), and no test runs that capture cycle; 85% of
the top's hold buffers sit on scan links; and a detailed route repeats
exactly only at the same thread count, and not always on another machine
(on the machine of top ECO 1 and 2 the top's route at 13 threads gave top
route 5's passes, on clean run 4's it gave clean run 3's,
runs/top_eco_1.rst and runs/clean_run_4.rst).

CI (`bash .ci/run`, on a clean clone with an empty home) passed in 13 min
3 s on c5ee50c on an otherwise idle machine, and in 12 min 2 s on 76d4bca,
the commit of clean run 4, beside that run's first hour (21 min 50 s on
2d69261 on an earlier machine).

The RTL is frozen at commit 8aaa61e (doc/spec.rst, RTL freeze). The
outline that the routed layouts give at 58% and 52% is derived in
doc/spec.rst under Area and outline.

## Use

The project needs these tools on the PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`
built in), Verilator 5, Python 3 with pytest, and the ASAP7 platform of the
flow. The sign-off verdict is only that of `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the sign-off bench, coverage and mutant checks, the partition flow to placement with its gate, floorplan checks, early sign-off of both levels, the four-state, latency and scan shift checks with their selftests |
| `make help` | every flow stage and check |
| `make gds-port`, `make gds-top` | each level to GDS; the top takes the partition's views from its routed database |
| `make handoff` | GDS, LEF, Liberty (one corner a session), netlist, SPEF and SDC (one a mode) of both levels, in build/handoff |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks and the hand-off views; it takes hours |
| `make release` | the release bars of both levels (`signoff run ... --release`) on the databases that `make signoff` built |
| `signoff run signoff/bf_top.toml` | the sign-off of the top; `signoff/bf_port.toml` for the partition, which must pass first |

Builds go to `build/`. A stage runs again only when the content of one of
its inputs changed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench and the SRAM model |
| model/ | the reference model of the block former |
| tests/ | model tests and test inputs (tests/cases/) |
| constraints/ | SDC of each level, for `func` and `shift` |
| flow/ | synthesis settings and the flow stages of each level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and a record of each run that decided something |
