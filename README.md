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
reports/final.png of each level) and reduced to 64 colours: the routed top
of top route 5 (runs/top_route_5.rst), with the partitions drawn as their
abstracts and the power grid left out, and the routed partition of port
route 4 in clean run 2 (runs/clean_run_2.rst).

## Status

Both levels read SIGNOFF PASS on their own layouts, but the design is not
released: one clean `make signoff` through both levels has not completed,
and release 1.0 is not made.

- `bf_port` signs off. `signoff run signoff/bf_port.toml --record` on the
  databases that clean run 2 built from an empty build folder at commit
  43b0747 reads SIGNOFF PASS with 26 checks passed, at the specified outline
  (die 5,496.1 um2 against the goal of 5,500). Its release run
  (`signoff run signoff/bf_port.toml --release`) on the same databases reads
  SIGNOFF PASS with 27 checks passed (runs/clean_run_2.rst).
- `bf_top` signs off. Top route 5 rebuilt the top's tree, global route,
  routing, ECO, final and GDS stages with `make gds-top THREADS=8` at commit
  b895732, on clean run 2's partition and top placement, which the build
  folder kept; `signoff run signoff/bf_top.toml --record` at commit b8f8f6a
  reads SIGNOFF PASS with 29 checks passed: setup +14.76 ps at SS, hold
  +6.15 ps at FF, die 102,536 um2 against the goal of 103,000, IR drop 0.90%
  (runs/top_route_5.rst). Its release bars (`signoff run
  signoff/bf_top.toml --release`) on the same databases read SIGNOFF PASS
  with 30 checks passed, the record 81 of 81. This is not a clean run: the
  partition and the top's placement were not rebuilt.
- The project's own checks pass on the same databases: flat timing across
  both levels, core_clk and port_clk insertion and skew across both levels,
  the partition views' clock-tree arcs against the routed partition, the
  Gray bus, SLVT share, floorplan and utilization on the final databases,
  and scan shift through all 59 chains. signoff/pending is empty.
- One clean `make signoff` has not completed. On this machine the
  partition's detailed routing alone took 3 h 25 min (clean run 2), and the
  whole run takes about 7 hours with its steps in order (partition 3.7 h,
  top 2.6 h, top sign-off 0.7 h), longer than a working session allows.
  `make signoff` now runs the sign-off steps beside the builds (commit
  e039f7b, not yet run for real), which leaves about 6 hours; a trial of
  other global-route layer adjustments cut the router's first pass by 11%
  only (runs/port_trial_4.rst).

The partition's figures below come from commit 43b0747 (clean run 2), the
top's and the flat figures from top route 5 (flow at commit b895732,
sign-off at commit b8f8f6a) unless the row says otherwise; runs/runs.rst
has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload`, RTL and both `bf_port` netlists, 43b0747 (doc/wander.rst) |
| elastic-buffer slips in the sustained run | 0 | 0 | same |
| misaligned blocks in the sustained run | 0 | 0 of 500 | same |
| sample errors in the sustained run | 0 | 0 of 128,000 checked | same |
| setup slack, bf_port, extracted | 0 or more | +49.85 ps at SS | clean run 2, signoff |
| hold slack, bf_port, extracted | 0 or more | +12.23 ps at FF | clean run 2, signoff |
| die, bf_port | at most 5,500 um2 | 5,496.1 um2 | clean run 2, signoff goals |
| power, bf_port | | 8.87 mW | clean run 2, signoff |
| setup slack, bf_top, extracted, partition views | 0 or more | +14.76 ps at SS | top route 5, signoff |
| hold slack, bf_top, extracted, partition views | 0 or more | +6.15 ps at FF | top route 5, signoff |
| die, bf_top | at most 103,000 um2 | 102,536 um2 | top route 5, signoff goals |
| power, bf_top | | 245.0 mW with the eight partitions at 8.87 mW and the 16 SRAMs at 9.2 mW each (an estimate) | top route 5, signoff |
| flat timing across both levels | 0 or more | setup +11.6 ps at SS, hold +6.2 ps at FF | top route 5, `make check-flat-timing` |
| core_clk insertion, both levels | at most 600 ps | 494.0 ps at SS | top route 5, `make check-clocks` |
| core_clk skew, both levels | at most 100 ps | 61.9 ps at SS, 58.2 ps at FF | top route 5, `make check-clocks` |
| port_clk insertion and skew | 350 ps, 80 ps | 187.5 ps and 24.0 ps at SS | top route 5, `make check-clocks` |
| partition view clock arcs against the routed partition | within 5 ps | 0.0 ps at SS, TT and FF | top route 5, `make check-clocks` |
| clock slew at the clock pins at TT | 60 ps | within at both levels (signoff clocks); top worst 50.5 ps at the SRAM clock pins | signoff, top route 5 reports/clock_slew.rpt |
| Gray pointer skew and delay | 150 ps, 700 ps | 72.0 ps and 107.9 ps at SS, 35.6 and 54.1 ps at FF, each copy flat (doc/gray_bus_report.rst) | top route 5, `make gray-report` |
| static IR drop | 0.5% partition, 1.5% top | 0.32% partition (clean run 2); 0.90% top (top route 5) | signoff |
| DRC, LVS, routing | clean | partition clean (clean run 2, 36 of 66 DRC windows); top clean (top route 5, 217 of 1,081 DRC windows) | signoff |
| utilization | 58% partition, 52% top, within a point | 58.1% partition (clean run 2); 52.3% top (top route 5) | `make check-final-port`, `check-final-top` |
| SLVT share | at most 28% | 21.4% bf_port, 19.7% bf_top, counted without taps | top route 5, `make check-slvt` |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 59 of 59 (bf_top with partitions) | `make scan-shift-port` (CI), `make scan-shift-top` (top route 5) |
| scan chain length | about 700 flops | 585 and 714 (bf_port), 650 (bf_top) | scan stitch |
| mutants | 85% of 30, 70% of 20 | bf_port 30 of 30 and 19 of 20 with its pin bench (survivor 95), 90.0% and 90.0% by the top's bench alone, which binds at a release; bf_top 28 of 30 and 18 of 20 (top route 5; survivors 19, 25, 92 and 106, each explained in doc/spec.rst) | signoff mutants |
| coverage, lines and branches | 90% | 100% and 100% (bf_port, clean run 2); 99.7% and 99.6% (bf_top, top route 5) | signoff coverage |
| cells, bf_port | 21,000 planned | 17,334 synthesized, 20,251 final | clean run 2 |
| cells, bf_top | 18,000 planned | 27,430 synthesized, 38,583 final (7,053 of them hold buffers) | top route 5 |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, frozen, the testbench with all nine runs
passing, the partition's pin bench, constraints for `func` and `shift` at
both levels, scan at both levels with its shift simulation, the partition's
sign-off at the specified outline, the top's sign-off at the specified
outline on top route 5, flat timing and the core clock across both levels,
the Gray-bus report (doc/gray_bus_report.rst, generated by `make
gray-report` from top route 5), the wander results (doc/wander.rst), and
the project's own checks with their failing cases.

Open: one clean `make signoff` from an empty build folder that runs through
both levels, which does not fit a working session on this machine; the
hand-off views and the Gray-bus report from that run (`make handoff` last
ran on top route 5 and clean run 2's partition); and release 1.0 with its
tag, which waits for that run. The release bars of both levels pass on the
present layouts (clean run 2, top route 5), which are not those of such a
run.

CI (`bash .ci/run`) passed in 27 min 58 s in a clean clone of e039f7b with
an empty home, and in 31 min 4 s on f842cf6, each beside the top's release
run on the other cores; on an idle machine it took 13 min 45 s (03a9ccc).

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
