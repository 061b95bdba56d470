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
ImageMagick's `convert -colors 64`: the routed top and partition of release
1.3, the top from clean run 10 (runs/clean_run_10.rst) and the partition
from clean run 9, whose databases that run kept, with the partitions drawn
as their abstracts at the top and the power grid left out.

## Status

Release 1.3 (commit 57dafa4, which adds clean run 10's records to
15aac5b and d6b22e2) is signed off at both levels. Against release 1.2
(commit b4d2771) it changes:

- In `shift` the constraints of both levels leave `scan_en` free and hold
  the scan flops' SE pins at 1, because OpenSTA passes no clock edge
  through a clock gate whose test enable is held at 1. Every SI pin now has
  a timed hold and setup check in `shift` (`make check-shift-si-port`,
  `check-shift-si-top`), against 952 of 4,022 in the partition with
  release 1.2's constraints, and the hand-off shift SDC carries the fix.
- The scan shift simulation runs on each level's final netlist, and CI
  keeps a run on the placed partition as an early check of the first
  stitch.
- The eco stage's hold repair by flavour keeps every synchronizer flop's
  flavour (`make flavour-selftest`), and neither flavour repair takes a
  path launched at a port.
- The top's tree stage swaps the flops that launch short hold paths to RVT
  before any buffer, the SRAM inputs take one delay cell beside the pin,
  the functional input ports and the register paths on one clock leaf take
  10 ps of hold margin, and the banks' clock pins stand 25 ps ahead of the
  registers instead of 20 (commit a007bb5, runs/hold_flavour_trials.rst).
  It also splits every clock leaf of registers wider than 50 um (commit
  7d65e20).
- The top's place stage puts a buffer between the `scan_en` port and its
  loads (commit 05fdada).

Both levels were implemented anew for it. The top's hold buffers fell
from 2,377 to 772, and its die stays 99,704 um2.

Its figures come from clean run 10 (runs/clean_run_10.rst): `make
signoff` (13 threads, the Makefile's default) on a clean clone of commit
15aac5b, 2 h 38 min, started on the build folder of clean run 9
(runs/clean_run_9.rst). The content keys ran the top again from its place
stage on and kept every stage of the partition, which clean run 9 built
from an empty folder at 5ce567b with the same inputs; no run built
release 1.3 from an empty folder in one go. The run's top sign-off failed
only on the pending row that the scan_en buffer had made stale; d6b22e2
removes the row and changes nothing else, and `make signoff-top` passed
on the same databases. The records commit changes no file that the build
or the sign-off reads other than runs/signoff.csv, which the run wrote;
it also points `make check-port-views` at the new partition digest.

- `bf_port`: SIGNOFF PASS, 27 checks passed (`--record`, in `make
  signoff`); release bars SIGNOFF PASS, 28 passed, the record 81 of 81.
  Setup +80.73 ps at SS, hold +8.94 ps at FF (in `shift` +362.93 / +8.94
  ps), die 5,340.9 um2, IR drop 0.31%.
- `bf_top`: SIGNOFF PASS, 30 checks passed (`--record`, `make signoff-top`
  on the run's databases; faults, equiv, rtl and gatesim among them);
  release bars SIGNOFF PASS, 31 passed, the record 81 of 81. Setup +22.49 ps at SS, hold +5.71 ps at
  FF, die 99,704 um2, IR drop 0.90%.
- The project's checks across both levels passed in the run: flat timing
  (setup +31.0 ps at SS, hold +5.7 ps at FF in `func`; +362.9 / +5.7 ps in
  `shift`), core_clk insertion 514.2 ps and skew 97.1 ps at SS and 84.5
  ps at FF, port_clk 188.8 and 24.8 ps, view clock arcs, Gray buses,
  SLVT, latency, four-state, SI pins timed in `shift`, and the scan shift
  through 6 of 6 and 59 of 59 chains of the final netlists.

| figure | bf_port 1.1 | bf_port 1.2 | bf_port 1.3 | bf_top 1.1 | bf_top 1.2 | bf_top 1.3 |
|---|---|---|---|---|---|---|
| hold buffers, all | 2,275 | 613 | 613 | 7,053 | 2,377 | 772 |
| on scan links | 2,086 | 436 | 436 | 5,986 | 223 | 220 |
| on other register inputs | 66 | 64 | 64 | 424 (1,912 more shared with a scan link) | 1,587 (none shared) | 51 (none shared) |
| on input ports to registers | 123 | 113 | 113 | 45 | 46 | 3 |
| on SRAM inputs | | | | 538 | 464 | 419 |
| on partition outputs to registers | | | | 60 | 57 | 79 |
| cells | 20,251 | 18,628 | 18,628 | 38,633 | 33,719 | 32,216 |
| cell area | 3,063.7 um2 | 2,972.9 um2 | 2,972.9 um2 | 5,267.7 um2 | 4,893.7 um2 | 4,788.3 um2 |
| utilization | 58.1% | 58.1% | 58.1% | 52.3% | 52.1% | 52.0% |
| die | 5,496.1 um2 | 5,340.9 um2 | 5,340.9 um2 | 102,536 um2 | 99,704 um2 | 99,704 um2 |
| wire length | 118,969 um | 117,860 um | 117,911 um | 644,478 um | 619,670 um | 626,525 um |
| functional power, sign-off at TT | 8.870 mW | 8.872 mW | 8.874 mW | 245.03 mW with the partitions | 244.19 mW with the partitions | 243.79 mW with the partitions |
| shift power at 100 MHz, estimate | 2.847 mW | 2.822 mW | 2.823 mW | 38.86 mW for the block | 38.43 mW for the block | 38.38 mW for the block |

The 1.1 columns come from clean run 4's final databases, the 1.2 columns
from clean run 7's and the 1.3 columns from clean run 10's (the
partition's from clean run 9's), with the same scripts
(flow/common/hold.tcl by `make hold-classes-port` and `hold-classes-top`,
scripts/shift_power.tcl by `make shift-power-port` and `shift-power-top`,
which states the random scan pattern that it assumes). The block now holds
181,240 cells, against 182,743 in release 1.2 and the statement's
estimate of 186,000.

Releases 1.2 (commit b4d2771), 1.1 (commit ad35c36) and 1.0 (commit
fedb870) rebuild from their own commits: check out the commit and run
`make signoff THREADS=13` (release 1.0's Makefile defaults to 8 threads,
and the detailed route depends on the count), then `make release`. The
releases with their runs, verdicts and main figures are in
runs/releases.rst, and runs/runs.rst has the table of runs. The hand-off
shift SDC of releases 1.2 and earlier leaves the registers behind every
clock gate without a clock in `shift`.

Every figure below comes from clean run 10 (release 1.3) unless the row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| block interval, sustained, port clocks wandering | 6 cycles | 6.000 | bench `+test=workload` in the sign-off of both levels, on RTL and on the synthesized and final netlists (doc/wander.rst) |
| elastic-buffer slips in the sustained run | 0 | 0 | same |
| misaligned blocks in the sustained run | 0 | 0 of 500 | same |
| sample errors in the sustained run | 0 | 0 of 128,000 checked | same |
| setup slack, bf_port, extracted | 0 or more | +80.73 ps at SS (release 1.2: +82.86) | signoff |
| hold slack, bf_port, extracted | 0 or more | +8.94 ps at FF (release 1.2: +9.96) | signoff |
| die, bf_port | at most 5,500 um2 | 5,340.9 um2 | signoff goals |
| power, bf_port | | 8.87 mW | signoff |
| setup slack, bf_top, extracted, partition views | 0 or more | +22.49 ps at SS, an output path in `func`; the worst register path +27.92 ps (release 1.2: +32.10) | signoff |
| hold slack, bf_top, extracted, partition views | 0 or more | +5.71 ps at FF, an SRAM write input (release 1.2: +1.50) | signoff |
| die, bf_top | at most 103,000 um2 | 99,704 um2 | signoff goals |
| power, bf_top | | 243.8 mW with the eight partitions at 8.87 mW and the 16 SRAMs at about 9.2 mW each (an estimate) | signoff |
| flat timing across both levels | 0 or more | setup +31.0 ps at SS, hold +5.7 ps at FF in func; +362.9 and +5.7 ps in shift | `make check-flat-timing` |
| core_clk insertion, both levels | at most 600 ps | 514.2 ps at SS | `make check-clocks` |
| core_clk skew, both levels | at most 100 ps | 97.1 ps at SS, 84.5 ps at FF | `make check-clocks` |
| port_clk insertion and skew | 350 ps, 80 ps | 188.8 ps and 24.8 ps at SS | `make check-clocks` |
| partition view clock arcs against the routed partition | within 5 ps | 0.0 ps at SS, TT and FF | `make check-clocks` |
| clock slew at the register clock pins at TT | 60 ps | 27.9 ps bf_port, 37.8 ps bf_top | signoff clocks |
| Gray pointer skew and delay | 150 ps, 700 ps | 62.2 ps and 102.0 ps at SS, 29.2 and 51.4 ps at FF, each copy flat (doc/gray_bus_report.rst) | `make gray-report` |
| static IR drop | 0.5% partition, 1.5% top | 0.31% partition, 0.90% top (SRAMs estimated) | signoff |
| DRC, LVS, routing | clean | partition clean (36 of 66 DRC windows), top clean (203 of 1,012 DRC windows) | signoff |
| utilization | 58% partition, 52% top, within a point | 58.1% partition, 52.0% top | `make check-final-port`, `check-final-top` |
| SLVT share | at most 28% | 23.3% bf_port, 23.8% bf_top, counted without taps | `make check-slvt` |
| read latency, SRAM address to output register | 5 cycles | 5 (6 through the kept word) | `make check-latency` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xstate` |
| scan shift through every chain | every chain | 6 of 6 (bf_port), 59 of 59 (bf_top with partitions), on the final netlists | `make scan-shift-port`, `make scan-shift-top` |
| SI pins with a timed hold and setup check in `shift` | every SI pin | 4,022 of 4,022 bf_port, 6,580 of 6,580 bf_top; release 1.2's constraints time 952 of 4,022 in the partition | `make check-shift-si-port`, `check-shift-si-top` |
| scan chain length | about 700 flops | 585 and 714 (bf_port), 650 (bf_top) | scan stitch |
| scan-link hold buffers | a quarter of release 1.1's | 436 of 2,086 (20.9%) bf_port, 220 of 5,986 (3.7%) bf_top | `make hold-classes-port`, `hold-classes-top` |
| mutants | 85% of 30, 70% of 20 | bf_port 27 of 30 and 18 of 20 by the top's bench alone, which binds at a release (survivors 11, 14, 20, 95 and 104); bf_top 29 of 30 and 18 of 20 (survivors 25, 92 and 106); each explained in doc/spec.rst | signoff mutants |
| coverage, lines and branches | 90% | 100% and 100% (bf_port), 99.7% and 99.6% (bf_top) | signoff coverage |
| cells, bf_port | 21,000 planned | 17,334 synthesized, 18,628 final | flow reports |
| cells, bf_top | 18,000 planned | 27,478 synthesized, 32,216 final (772 of them hold buffers) | flow reports |

Closed: the specification (doc/spec.rst, doc/interface.rst, the review
table doc/design_review.rst with DR-1 to DR-21), the reference model and its
tests, the RTL of both levels with release 1.1's change folded in, the
testbench with all ten runs passing (scan_hold among them), the partition's
pin bench, constraints for `func` and `shift` at both levels with every
SI pin timed in `shift`, scan at both levels with its chains ordered by
clock leaf and its shift simulation on the final netlists, the sign-off of
both levels at the re-derived outline, flat timing and the core clock
across both levels, the Gray-bus report (doc/gray_bus_report.rst,
generated by `make gray-report`), the wander results (doc/wander.rst), the
hand-off views (`make handoff`, in clean run 10, with the partition's
digest in runs/bf_port_views_1_3.digest), the integration notes
(doc/integration.rst), the scan-link recovery with its cause and margins
(runs/scan_link_hold.rst), the functional hold margins by class
(runs/hold_class_margins.rst), and the project's own checks with their
failing cases.

Open, and stated where they matter:

- The core clock's skew across both levels is 97.1 ps at SS against its
  100 ps limit, 2.9 ps of margin (93.2 ps in clean run 9, 81.4 ps in
  release 1.2). Its ends are an SRAM read clock, 25 ps ahead by the top's
  tree setting, and a deskew register in a partition. The four west
  partitions take the clock about 9 ps after the east ones, and the two
  sides part at the net from the trunk's centre buffer, which reaches the
  west repeater 6.1 ps after the east one at equal distance; the register
  tree's root hangs on that net 9.3 um west and 53 um north of the buffer,
  where the tree builder moves it from the spot that flow/bf_top/cts.tcl
  gives it. Top trial 4 held the root in place for the tree builder: the
  skew fell to 91.7 ps at SS (`make check-clocks`), but neither flat timing
  nor sign-off ran on it, and the flow does not carry the change
  (runs/top_trial_4.rst). Two trunk nets of clean run 10 ran on M2, because
  the global router keeps clock nets on their layers only in its first
  pass and only where they drive no clock pin. Top trial 3 held the trunk
  on M4 by its guides: the partitions took the clock 1 to 6 ps later, the
  west ones still about 9 ps late, and the skew rose to 101.6 ps, so the
  change was reverted (runs/top_trial_3.rst).
- The top's hold buffers on partition outputs to registers are 79, over
  release 1.1's 60, against the aim that no class but the scan links rise
  above release 1.1's count; clean run 9's top had 22. Why this placement
  gives more short paths from the partitions was not traced. Paths beyond
  their 12 ps margin can't be repaired by the eco stage, which sees only
  the partition's views.
- The top's setup at SS fell from +32.10 ps in release 1.2 to +22.49 ps,
  an output path in `func` from a partition's scan output to the port
  `scan_port_out[15]`; its worst register path, a partition's status read
  data into the top's response register (+27.92 ps), is decided by the
  wire from the partitions to the register block. Neither was traced
  further.
- Hold at FF in the partition fell from +12.2 ps in release 1.1 to +8.94
  ps (a scan link across two leaves, at its class margin at global route).
  The partition's core tree has late branches under the deskew entries'
  clock gates, whose wires were not traced.
- The delay cells HB2 to HB4 are used only on scan links: a trial that let
  the functional repair use them broke setup (runs/hold_class_margins.rst).
- The partition's tree stage runs at one thread, since at 13 it did not
  repeat (runs/clean_run_6.rst); which command races was not isolated.
  The top's tree stage at 13 threads was not tested for repeatability.
- The SRAM figures (power, IR drop, the macros' timing) rest on an
  abstract, typical-only model and are estimates. In a capture cycle with
  the core reset released a bank may still be written once from the
  loaded state, so the bank outputs must be masked there (doc/integration.rst,
  Scan), and no test runs that capture cycle.
- A detailed route repeats exactly only at the same thread count, and not
  always on another machine (runs/top_eco_1.rst, runs/clean_run_4.rst).
  Clean runs 8 and 9 gave the same partition route on one machine; release
  1.3's partition comes from clean run 9 and was not rebuilt in clean run
  10.

signoff/pending is empty.

CI (`bash .ci/run`, on a clean clone with an empty home) passed in 19 min
58 s on 57dafa4, release 1.3, on a machine of 15 cores at 2.0 GHz with no
other build running, in 20 min 21 s on a53eb22, which changes two
sentences of the specification and the interface, and in 23 min 33 s on
07fc087, with no other build running, over the 20 minutes that it is kept
to; the cause of the longer run was not traced. The commits after
release 1.3 change documents, records and the top's clock slew report
(its headline now names flops, SRAMs and partition pins together, and a
second line gives the worst flop), and add and revert top trial 3's
trunk guides. Of the files that `make signoff` reads, only
flow/bf_top/clock_slew.tcl differs from 57dafa4, and it reads the final
top without changing it. It
passed in 25 min 56 s on cfa05b2 beside clean run 9's partition flow at
13 threads. On the earlier machines it passed in
10 min 57 s on d08c67b and in 11 min 34 s on 9dffdc3 when idle, within
the 20 minutes that it is kept to, and in 38 min 4 s on 37ea83d beside
both release bars of clean run 7. It runs the sign-off's planted faults
too.

The RTL was frozen at commit 8aaa61e and changed once since, for release
1.1's gating, which release 1.2 folds in (doc/spec.rst, RTL freeze). The
outline that the routed layouts give at 58% and 52% is derived in
doc/spec.rst under Area and outline.

## Use

The project needs these tools on the PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`
built in), Verilator 5, Python 3 with pytest, and the ASAP7 platform of the
flow. The sign-off verdict is only that of `signoff`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the sign-off bench, coverage and mutant checks, the partition flow to placement with its gate, floorplan checks, early sign-off of both levels, the four-state and latency checks, the scan shift and shift timing checks on the placed partition, the flavour selftest |
| `make help` | every flow stage and check |
| `make gds-port`, `make gds-top` | each level to GDS; the top takes the partition's views from its routed database |
| `make handoff` | GDS, LEF, Liberty (one corner a session), netlist, SPEF and SDC (one a mode) of both levels, in build/handoff |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks and the hand-off views; it takes hours |
| `make release` | the release bars of both levels (`signoff run ... --release`) on the databases that `make signoff` built |
| `make hold-classes-port`, `make hold-classes-top` | hold buffers by class on a level's final database |
| `make shift-power-port`, `make shift-power-top` | the estimated power while the chains shift at 100 MHz, with the activity that it assumes |
| `make check-port-views` | the partition's hand-off views against a release's digest (`PORT_VIEWS_DIGEST`, release 1.3's by default) |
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
