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
ImageMagick's `convert -colors 64`: the routed top of clean run 3
(runs/clean_run_3.rst), with the partitions drawn as their abstracts and
the power grid left out, and the routed partition of the same run.

## Status

Release 1.1 is in progress and not signed off. It is a functional ECO on
the routed top of release 1.0 that holds the SRAM banks' write and read
enables low while scan_en is high (doc/spec.rst, RTL freeze). The RTL patch
is eco/scan_bank_hold.patch, applied by `make eco-rtl` to a copy (rtl/ stays
as frozen, so that the base rebuilds); design.json names the patched wrapper
and top, so the testbench, coverage, mutants and planted faults run on it.

Top ECO 1 (runs/top_eco_1.rst, a build of the working tree of commits
313162a to 711f5c3, not a clean run) rebuilt the base and ran the gating
stage flow/bf_top/bank_gate.tcl on it with the scan_en term alone. Its
sign-off passed equiv, rtl, DRC, LVS and faults, but on the final netlist
the scan_hold run found that the first core clock edge after scan_en falls
wrote 7 of the 16 banks once, from the enable registers' last load, since
the scan flops have no asynchronous reset. The patch therefore also holds
the enables low while the core's synchronized reset is low (doc/spec.rst,
RTL freeze).

Top ECO 2 (runs/top_eco_2.rst, on the same base from commit 6ee86ca, not a
clean run): 50 cells added (an inverter and two AND3 at each bank, a reset
buffer for each row of banks), none moved or resized, 97 nets rerouted,
enable-pin setup +560.6 to +282.0 ps at SS and hold +11.4 to +17.7 ps at
FF, design setup +0.3 ps and hold +6.2 to +7.6 ps before the SLVT stage,
+15.1 ps and +7.6 ps after it. Its sign-off (`signoff run
signoff/bf_top.toml -j 13`) passed 31 checks, frozen, equiv and rtl among
them (setup +15.14 ps at SS, hold +7.56 ps at FF, record 81 of 81), and
failed only gatesim, on the stale pending row that top ECO 1 had left;
with the row removed, gatesim alone passed 20 of 20 on the same databases.
The whole configuration was not run again after that, so 1.1 has no SIGNOFF
PASS yet, and the project's checks across both levels were not run on it.
Since
equiv and rtl compare in functional mode, where the change is invisible,
the scan_hold run on the final netlist (gatesim) is the evidence for shift
mode: on top ECO 2 it sees no enable high in 2,000 shift cycles and all
1,024 words unchanged, from all four start states.

The rebuilt base: the partition equals release 1.0 (every stage figure and
detailed-route pass, all 79 partition figures of runs/signoff.csv, its
sign-off PASS with record 81 of 81, and the digest of its hand-off views in
runs/bf_port_views_1_0.digest, which `make signoff` now checks); the top
equals release 1.0 up to global route and in its cell count (38,583), but
its detailed route at 13 threads on this machine repeated top route 5's
passes (644,034 um of wire) rather than those of clean run 3 (644,024 um),
so the base is not byte-equal to release 1.0's.

Open for 1.1: the clean run of 1.1 (`make signoff` from an empty build)
with its release bars and runs/signoff.csv from its --record, and the
release table's 1.1 row (runs/releases.rst). The figures below are release
1.0's.

Release 1.0 (commit fedb870) signs off both levels. Its figures come from clean
run 3 (runs/clean_run_3.rst): `make signoff THREADS=13` on a clean clone of
commit 2d69261 with an empty build folder, which built both levels to GDS
with the ECO stage, ran the sign-off command and the project's own checks
on them and wrote the hand-off views, followed by `signoff run
signoff/NAME.toml --release` at each level. Commit fedb870 (release 1.0)
adds this run's records to 2d69261; it changes no file that the build or
the sign-off reads other than runs/signoff.csv, which the run wrote.

- `bf_port`: SIGNOFF PASS, 26 checks passed (`--record`), and its release
  bars SIGNOFF PASS, 27 checks passed, the record 81 of 81. Setup +49.85 ps
  at SS, hold +12.23 ps at FF, die 5,496.1 um2 against the goal of 5,500.
- `bf_top`: SIGNOFF PASS, 28 checks passed (`--record`), and its release
  bars SIGNOFF PASS, 29 checks passed, the record 81 of 81. Setup
  +14.30 ps at SS, hold +6.34 ps at FF, die 102,536 um2 against the goal
  of 103,000, IR drop 0.90%.
- The project's own checks in the run pass: flat timing across both
  levels, core_clk and port_clk insertion and skew across both levels, the
  partition views' clock-tree arcs against the routed partition, the Gray
  bus, SLVT share, floorplan and utilization on the final databases, read
  latency, four-state outputs after reset, and scan shift through all 59
  chains. signoff/pending is empty.
- `make signoff` took 5 h 30 min from an empty build folder to the
  hand-off views, on 13 threads, and ended with every step passed.
  The partition's detailed routing took 2 h 18 min of it.

Every figure below comes from clean run 3 (commit 2d69261) unless the row
says otherwise; runs/runs.rst has the table of runs.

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
| setup slack, bf_top, extracted, partition views | 0 or more | +14.30 ps at SS | signoff |
| hold slack, bf_top, extracted, partition views | 0 or more | +6.34 ps at FF | signoff |
| die, bf_top | at most 103,000 um2 | 102,536 um2 | signoff goals |
| power, bf_top | | 245.0 mW with the eight partitions at 8.87 mW and the 16 SRAMs at 9.2 mW each (an estimate) | signoff |
| flat timing across both levels | 0 or more | setup +11.5 ps at SS, hold +6.3 ps at FF, in func and shift | `make check-flat-timing` |
| core_clk insertion, both levels | at most 600 ps | 493.9 ps at SS | `make check-clocks` |
| core_clk skew, both levels | at most 100 ps | 61.8 ps at SS, 58.2 ps at FF | `make check-clocks` |
| port_clk insertion and skew | 350 ps, 80 ps | 187.5 ps and 24.0 ps at SS | `make check-clocks` |
| partition view clock arcs against the routed partition | within 5 ps | 0.0 ps at SS, TT and FF | `make check-clocks` |
| clock slew at the clock pins at TT | 60 ps | within at both levels (signoff clocks); top worst 50.5 ps at the SRAM clock pins | signoff, reports/clock_slew.rpt of the top |
| Gray pointer skew and delay | 150 ps, 700 ps | 72.0 ps and 107.9 ps at SS, 35.6 and 54.1 ps at FF, each copy flat (doc/gray_bus_report.rst) | `make gray-report` |
| static IR drop | 0.5% partition, 1.5% top | 0.32% partition, 0.90% top (SRAMs estimated) | signoff |
| DRC, LVS, routing | clean | partition clean (36 of 66 DRC windows), top clean (217 of 1,081 DRC windows) | signoff |
| utilization | 58% partition, 52% top, within a point | 58.1% partition, 52.3% top | `make check-final-port`, `check-final-top` |
| SLVT share | at most 28% | 21.4% bf_port, 19.7% bf_top, counted without taps | `make check-slvt` |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 59 of 59 (bf_top with partitions) | `make scan-shift-port`, `make scan-shift-top` |
| scan chain length | about 700 flops | 585 and 714 (bf_port), 650 (bf_top) | scan stitch |
| mutants | 85% of 30, 70% of 20 | bf_port 30 of 30 and 19 of 20 with its pin bench (survivor 95), 90.0% and 90.0% by the top's bench alone, which binds at a release; bf_top 28 of 30 and 18 of 20 (survivors 19, 25, 92 and 106, each explained in doc/spec.rst) | signoff mutants |
| coverage, lines and branches | 90% | 100% and 100% (bf_port), 99.7% and 99.6% (bf_top) | signoff coverage |
| cells, bf_port | 21,000 planned | 17,334 synthesized, 20,251 final | flow reports |
| cells, bf_top | 18,000 planned | 27,430 synthesized, 38,583 final (7,053 of them hold buffers) | flow reports |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, frozen, the testbench with all nine runs
passing, the partition's pin bench, constraints for `func` and `shift` at
both levels, scan at both levels with its shift simulation, the sign-off of
both levels at the specified outline from one clean `make signoff`, flat
timing and the core clock across both levels, the Gray-bus report
(doc/gray_bus_report.rst, generated by `make gray-report` from clean run
3), the wander results (doc/wander.rst), the hand-off views (`make
handoff`, in clean run 3), the integration notes (doc/integration.rst), and
the project's own checks with their failing cases.

Open: no target. These are stated where they matter and left as they are:
the SRAM figures (power, IR drop, the macros' timing) rest on an abstract,
typical-only model and are estimates; in release 1.0 the bank enables
are not blocked while the chains shift (doc/integration.rst; release 1.1
changes this); 85% of the top's hold buffers sit on scan links; and a run
repeats exactly only at the same thread count on the same machine (clean
run 3's top detailed route at 13 threads differs from top route 5's at 8,
by 0.5 ps of final setup, and on the present machine the top's route at 13
threads repeated top route 5's passes, runs/top_eco_1.rst).

CI (`bash .ci/run`) passed in 21 min 50 s on 2d69261, the commit of clean
run 3, and in 13 min 45 s on an idle machine (03a9ccc).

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
