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

The picture is the routed top of top route 2 (runs/top_route_2.rst), with
the partitions drawn as their abstracts and the power grid left out.

## Status

The design is not signed off. The partition `bf_port` signs off: its run
on the layout of port route 2 reads SIGNOFF PASS with 26 checks passed. The
top `bf_top` is routed to GDS with an ECO stage, and its run read SIGNOFF
FAIL with 28 checks passed and one failed, the clock slew at TT (111.3 ps
against 60 ps on the 17 register clock pins of one leaf). That miss now
stands in signoff/pending, so the check reads OPEN (`--only clocks`). The project's own
flat timing and cross-level clock checks fail too. The top's tree fed the
partitions about 60 ps late, because the partition views' clock-tree arcs
understate the partition's own insertion, so core_clk skew across both
levels is 141.2 ps against 100 ps and flat timing misses by up to 176.2 ps
(runs/top_route_2.rst).

The figures below come from commit 717a0be and the runs named with them;
runs/runs.rst has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload` |
| elastic-buffer slips in the sustained run | 0 | 0 | bench `+test=workload` |
| sample errors in the sustained run | 0 | 0 of 165,120 checked | bench `+test=workload` |
| setup slack, bf_port, extracted | 0 or more at SS | +37.9 ps func, +353.4 ps shift | port route 2, signoff |
| hold slack, bf_port, extracted | 0 or more at SS and FF | +12.5 ps at FF | port route 2, signoff |
| setup slack, bf_top, extracted, partition views | 0 or more at SS | +15.4 ps func, +390.0 ps shift | top route 2, signoff |
| hold slack, bf_top, extracted, partition views | 0 or more at SS and FF | +2.2 ps at FF | top route 2, signoff |
| flat timing across both levels | 0 or more | -176.2 ps setup at SS (scan inputs in func), -42.3 ps on a status path, -5.1 ps hold at FF, missed | top route 2, `make check-flat-timing` |
| core_clk insertion, both levels | at most 600 ps | 596.0 ps at SS | top route 2, `make check-clocks` |
| core_clk skew, both levels | at most 100 ps | 141.2 ps at SS, 107.1 ps at FF, missed | top route 2, `make check-clocks` |
| port_clk insertion and skew | 350 ps, 80 ps | 190.5 ps and 25.9 ps at SS | top route 2, `make check-clocks` |
| ADC capture registers about their mean arrival | 30 ps | 18.4 ps | port route 2, signoff clocks |
| clock slew at the registers | 60 ps | partition within; top 111.3 ps at TT on 17 pins, missed | top route 2, signoff clocks |
| Gray pointer skew and delay | 150 ps, 700 ps | 71.0 ps and 107.2 ps at SS, 34.9 and 54.0 ps at FF | port route 2, `make check-gray` |
| static IR drop | 0.5% partition, 1.5% top | 0.35% partition, 0.91% top | port route 2, top route 2, signoff |
| DRC, LVS, routing | clean | partition clean; top clean, on the 226 of 1,127 DRC windows that the command draws | signoff |
| utilization | 58% partition, 52% top | 55.8% partition, 51.9% top | `make check-final-port`, `make check-final-top` |
| channels between partitions | at most 12 um | 4.04 um | top route 2 |
| SLVT share | at most 28% | 21.6% bf_port, 20.6% bf_top, counted without taps | `make check-slvt` |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 59 of 59 (bf_top with partitions) | `make scan-shift-port`, `make scan-shift-top` |
| scan chain length | about 700 flops | 585 and 714 (bf_port), 650 (bf_top) | scan stitch |
| mutants, over the top bench | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (bf_top); 27 of 30, 18 of 20 (bf_port) | signoff mutants |
| coverage, lines and branches | 90% | 99.7% and 99.6% (bf_top); 100% and 100% (bf_port) | signoff coverage |
| cells, bf_port | 21,000 planned | 17,334 synthesized, 20,039 final at `DESKEW_DEPTH` 30 | port route 2 |
| cells, bf_top | 18,000 planned | 27,430 synthesized, 36,526 final with 7,698 taps | top route 2 |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, frozen, the testbench with all nine runs
passing, constraints for `func` and `shift` at both levels, scan at both
levels with its shift simulation, both levels through routing and GDS, the
partition's sign-off, the top's IR drop, DRC, LVS, slack and electrical
checks, the Gray-bus report, utilization and SLVT share on the final
databases, the hand-off views (`make handoff`), and the project's own checks
with their failing cases.

Open, each with its figure in signoff/pending: the top's clock slew at one
leaf (`bf_top:clocks`), flat timing across both levels (`flat_timing`), and
the core_clk skew across both levels (`clock_insertion_skew`). The four
partition mutants that only a testbench at the partition's pins could see
are explained in doc/spec.rst under Mutation survivors. `make signoff` has
been dry-run only; its steps were run one by one for the figures above.

CI (`bash .ci/run`) passed in 12 min 51 s in a clean clone of 8a0dea1 on an
otherwise idle machine.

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
