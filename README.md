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

The design is not signed off. The RTL, the reference model, the testbench
and both levels through placement are built. Clock trees, routing, GDS and
the full sign-off run are open. The figures below come from commit 7dc2cc7
and the runs named with them.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload` (signoff bench) |
| elastic-buffer slips in the sustained run | 0 | 0 | bench `+test=workload` |
| sample errors in the sustained run | 0 | 0 of 165,120 checked | bench `+test=workload` |
| setup slack at SS, bf_port, placed | within 5% of the period (-45 ps) | -12.8 ps, ideal clocks, ADC capture only | port trial 2 |
| setup slack at SS, bf_top, placed | within 5% of the period (-45 ps) | -32.9 ps, ideal clocks, ADC paths only | top trial 1 |
| utilization, partition | 58% | 55.0% placed, before scan and tree | port trial 2 |
| utilization, top | 52% | 51.9% placed | top trial 1 |
| channels between partitions | at most 12 um | 4.02 um | top trial 1 |
| SLVT share | at most 28% | 24.0% (bf_port), 20.8% (bf_top), placed | port trial 1, top trial 1 |
| cells, bf_port | 21,000 planned | 17,667 placed at `DESKEW_DEPTH` 30 | port trial 1 |
| cells, bf_top | 18,000 planned | 36,526 placed (6,882 taps) | top trial 1 |
| setup and hold with parasitics, both modes and corners | no negative slack | not run | open |
| clock insertion and skew, core and port | 600/100 ps, 350/80 ps | not built | open |
| Gray pointer skew and delay | 150 ps, 700 ps | 19.7 ps and 92.8 ps placed, ideal clocks | port trial 2 |
| read latency, SRAM address to output register | 5 cycles | 5 cycles in directed RTL simulation | not yet a committed check |
| static IR drop | 0.5% partition, 1.5% top | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | signoff mutants on bf_top |
| coverage | 90% lines and branches | not run | open |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels, the testbench with all nine runs passing,
constraints for `func` and `shift` at both levels, the flow through
placement at both levels on a designed floorplan, and the flow gate and
floorplan checks with their failing cases.

Open: scan insertion and the scan shift simulation, clock trees, routing,
GDS and the full sign-off run at both levels, the hand-off views, the
project's own timing, clock, Gray-bus, utilization, SLVT and four-state
scripts, one mutant short of the bar, coverage, and the outline of the
partition, which scan flops will take to about 61.6% against 58%.

## Use

The project needs these tools on the PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`
built in), Verilator 5, Python 3 with pytest, and the ASAP7 platform of the
flow. The sign-off verdict is only that of `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, sign-off bench checks, partition flow to placement with its gate, floorplan checks, early sign-off of both levels |
| `make help` | every flow stage and check |
| `make report-port`, `make report-top` | each level through placement, with its report and picture |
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
