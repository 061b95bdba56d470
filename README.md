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

![bf_top after placement: the eight partitions along the south edge, the SRAM cluster above them](doc/images/bf_top_place.png)

The picture is the placed top of top trial 1 (runs/top_trial_1.rst), with
the power grid drawn over it.

## Status

The design is not signed off. The partition `bf_port` is routed to GDS and
its last sign-off run reads SIGNOFF PASS with 27 checks passed (port route
2), with hold at FF only +2.9 ps and utilization 62.2% against 58%, which
the project's own floorplan check fails. The top `bf_top` is
placed with scan and has its clock tree; its routing, GDS and full sign-off
are open. The figures below come from commit ce353bf and the runs named
with them; runs/runs.rst has the table of runs.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload` |
| elastic-buffer slips in the sustained run | 0 | 0 | bench `+test=workload` |
| sample errors in the sustained run | 0 | 0 of 165,120 checked | bench `+test=workload` |
| setup slack, bf_port, extracted, func | 0 or more at SS | +58.2 ps (shift +382.3 ps) | port route 1 |
| hold slack, bf_port, extracted | 0 or more at SS and FF | +4.4 ps at FF (func and shift) | port route 1 |
| setup slack, bf_top | 0 or more at SS | -231.0 ps at global route (ADC paths), core -79.0 ps | top, not recorded yet |
| core_clk insertion, both levels | at most 600 ps | 514.0 ps at the top's global route, estimated | top, not recorded yet |
| core_clk skew, both levels | at most 100 ps | 81.1 ps at the top's global route, estimated | top, not recorded yet |
| port_clk insertion and skew in the partition | 350 ps, 80 ps | 195.1 ps, 23.6 ps at SS | port route 1 |
| ADC capture registers about their mean arrival | 30 ps | 12.4 ps | port route 1 (signoff clocks) |
| Gray pointer skew and delay | 150 ps, 700 ps | 61.1 ps and 108.5 ps at SS, 29.0 and 54.7 ps at FF | port route 1 (`make check-gray`) |
| static IR drop, partition | 0.5% | 0.36% | port route 1 |
| DRC, LVS, routing, partition | clean | clean, 0 router violations | port route 1 |
| utilization, partition | 58% | 63.2% final (54.4% placed) | port route 1, missed |
| utilization, top | 52% | 52.1% after the clock tree | top, not recorded yet |
| channels between partitions | at most 12 um | 4.02 um | top trial 1 |
| SLVT share | at most 28% | 19.0% bf_port final; bf_top not final | port route 1 (`make check-slvt`) |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 57 of 57 (bf_top) | port trial 3, `make scan-shift-top` |
| mutants, over the top bench | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff mutants on bf_top, CI |
| coverage, lines and branches | 90% | 99.7% and 99.6% | signoff coverage on bf_top, CI |
| cells, bf_port | 21,000 planned | 18,104 placed, 21,536 final at `DESKEW_DEPTH` 30 | port trial 3, port route 1 |
| cells, bf_top | 18,000 planned | 31,766 after the clock tree | top, not recorded yet |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, the testbench with all nine runs passing,
constraints for `func` and `shift` at both levels, scan at both levels with
its shift simulation, the partition through GDS with its sign-off run, the
top through its clock tree, and the project's own checks with their failing
cases.

Open, each with its figure in signoff/pending: the partition's unbuffered
scan inputs (`bf_port:electrical`), its final utilization (63.2% against
58%, from 3,486 hold buffers on the scan links), the length of the top's own
scan chains (813 flops against about 700), and everything that needs the
routed top: the top's setup slack, routing, GDS and sign-off, flat timing,
the clock insertion and skew across both levels on extracted parasitics, and
the top's SLVT share. The hand-off views and the RTL freeze are open too.

CI (`bash .ci/run`) passed in 16 min 48 s in a clean clone of ebe4444 on a
loaded machine.

## Use

The project needs these tools on the PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`
built in), Verilator 5, Python 3 with pytest, and the ASAP7 platform of the
flow. The sign-off verdict is only that of `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the sign-off bench, coverage and mutant checks, the partition flow to placement with its gate, floorplan checks, early sign-off of both levels, the four-state, latency and scan shift checks with their selftests |
| `make help` | every flow stage and check |
| `make report-port`, `make report-top` | each level through placement, with its report and picture |
| `make gds-port` | the partition through its clock tree and routing to GDS |
| `signoff run signoff/bf_top.toml` | the sign-off of the top; `signoff/bf_port.toml` for the partition |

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
