Integration
===========

A 200G metro DSP carries two instances of ``bf_top``, one for each
polarization. The two are independent, each with its own eight ADC
sub-ports, port clocks, resets, APB select and output to its FFT. Pins and
registers are specified in Interface, and the structure and budgets in the
Specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - clock
     - source
     - requirement
   * - ``core_clk``
     - sampling synthesizer, 1.125 GHz
     - the reference of the block
   * - ``port_clk_0`` to ``port_clk_7``
     - divider of each ADC slice, 1.125 GHz
     - exactly the mean rate of ``core_clk``, phase free, wander at most
       one period. The block takes each sub-port's divided clock itself at
       its pin, with the data.
   * - ``apb_clk``
     - control fabric, 100 MHz
     - none beyond its period

Insertion delay at the clock pins, from the block's pin to its sinks, as
``make check-clocks`` measured it flat over both levels in clean run 3, the
release run (runs/clean_run_3.rst), arrivals midway between early and late, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - sinks
     - SS
     - FF
   * - ``core_clk``
     - the top's 6,504 registers
     - 396.8 to 440.7, mean 416.8
     - 271.6 to 304.9, mean 285.3
   * - ``core_clk``
     - the 32 SRAM clock pins
     - 396.8 to 416.3, mean 407.7
     - 262.9 to 273.4, mean 268.0
   * - ``core_clk``
     - each partition's 2,865 registers
     - 427.9 to 458.6, means 440.6 to 447.5
     - 296.3 to 321.2, means 305.3 to 311.5
   * - ``port_clk_N``
     - the partition's 1,173 registers
     - 35.6 in the top, then up to 187.5 (late, derated) in the
       partition, skew 24.0
     - 19.7 in the top, then up to 108.1, skew 12.4
   * - ``apb_clk``
     - the top's 92 registers
     - 61.6 to 65.4 (flow report)
     - 35.5 to 38.7 (flow report)

The latest ``core_clk`` arrival is 494.0 ps at SS with the 5% late derate,
and the skew over all 29,456 sinks is 61.9 ps at SS and 58.2 ps at FF. Every
budget but the ADC ports' refers to the mean arrival at the block's
registers, so the chip's tree must bring its own registers that exchange
data with the block (``tr_valid``, ``tr_advance``, ``fft_*``) to about 417 ps
after the ``core_clk`` pin at SS and 285 ps at FF, or take the difference
out of the budgets. The ADC ports refer to ``port_clk_N`` at the pin, so
the chip need not match the port clocks' insertion.

A port clock that wanders by more than one period makes its elastic buffer
slip. A port clock that stops, glitches or relocks must have its
``port_rst_n_N`` asserted around the interruption, because one or two
missed edges can go unseen by the slip check and leave the lane out of step.
In scan shift every root runs at 100 MHz from its own pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - pins
     - edge
     - layer
     - placement
   * - ``core_clk``
     - west
     - M4
     - at mid-height of the die
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - west
     - M4
     - above ``core_clk``, four M4 tracks apart
   * - ``core_rst_n``, ``tr_valid``, ``tr_advance``, ``scan_*``
     - west
     - M4
     - below ``core_clk``, four M4 tracks apart
   * - ``adc_data_N[63:0]``, ``port_clk_N``, ``port_rst_n_N``
     - south
     - M5
     - straight under the pins of partition N, which stand in the order
       I0 Q0 I1 Q1 I2 Q2 I3 Q3 from the west
   * - ``fft_valid``, ``fft_sob``, ``fft_data[1023:0]``
     - north
     - M5
     - spread evenly over the die width in that order, sample 0 at the
       west

Resets and bring-up
-------------------

Every reset pin is active low and releases synchronously to its own clock.
A reset asserts at the first stages of its synchronizer at once, but acts on
the logic two or three edges of its own clock later, so its clock must run
for the assertion to take effect as for the release. The order at power-up
is as follows.

#. Assert ``core_rst_n``, ``apb_rst_n`` and every ``port_rst_n_N``.
#. Start ``core_clk`` and ``apb_clk``, hold ``core_rst_n`` and ``apb_rst_n``
   for at least three rising edges of their own clocks, then release them in
   either order.
#. Release each ``port_rst_n_N`` once ``port_clk_N`` runs at its final rate
   and has risen at least three times in the reset. The port writes from its
   fifth ``port_clk`` edge after the release, and its lane restarts 8 core
   cycles after the core side sees the port up.
#. Write the alignment pattern to all eight partitions by broadcast,
   ``PATTERN_LO`` at 0x320 and ``PATTERN_HI`` at 0x324. Trim values may be
   written here too, by broadcast at 0x300 to 0x31C or per partition. Their
   reset value is a gain of 1.0 and an offset of 0.
#. With the front end sending the pattern, write 1 to ``TRAIN.ARM``
   (0x000) and poll ``TRAIN`` until bit 1 (trained) or bit 2 (error) is
   set. After an error, ``SPREAD``, ``LANES`` and each partition's
   ``STATUS`` show the cause, and training is armed again once it is
   corrected.
#. When training completes the ring restarts, the first block is on the
   pins 71 core cycles later, and ``TRAIN`` bit 3 shows that blocks are
   running.

When any ``lane_up`` falls, shown in ``LANES``, the output stops after the
block in flight, and steps 5 and 6 are repeated once the port runs again. A
core reset alone also needs training afterwards. An APB reset alone leaves
the data path running.

Alignment pattern
-----------------

The pattern is one 64-bit word (eight samples) on each sub-port, sent by the
front end in all eight sub-ports for the same sample instant. Its copies
must stand more than 2 x (``DESKEW_DEPTH`` + 1) + 1 cycles apart, that is 64
cycles or more at the chosen depth of 30. The pattern must not occur in the
sample data. The spread of the lanes as they reach the core, from the pins
through the elastic buffers, must be at most ``DESKEW_DEPTH`` + 1 core
cycles, 27.6 ns at depth 30.

Block output
------------

Each block is four beats of 64 samples on consecutive cycles, with
``fft_sob`` on the first, and repeats the last 64 samples of the block
before. The interval from one ``fft_sob`` to the next is normally 6 cycles,
and 7 or 5 cycles when the block holds its ring lag inside its window, so
``fft_valid`` is low for 1 to 3 cycles between blocks. The FFT must accept
any sequence of 5-, 6- and 7-cycle intervals. Once the lag has reached its
threshold, a sustained stream of net advances gives one 7-cycle interval
for every 32 net advances, and net retards give 5-cycle intervals at the
same rate. ``fft_valid`` stays low while the core is in reset, while the
lanes are untrained or training, and after a lane loss once the block in
flight has ended.

Timing recovery
---------------

``tr_valid`` and ``tr_advance`` are inputs synchronous to ``core_clk``,
one command per cycle at most, with advance when ``tr_advance`` is 1. Each
command moves the start of a later block by one sample and is never
refused. With B the edge at which the first beat of block n is on the pins,
commands sampled from the end of the previous window up to edge B-5 move
block n+1, and a command at B-4 moves block n+2. Commands count only while
blocks are being issued, so a command sampled while ``TRAIN`` bit 3 is low,
or during the last block before the ring stops, has no effect.

Pin timing
----------

Budgets count from the clock at the block pin for the ADC ports, and from
the mean arrival of the clock at the block's registers for every other
port, as the receiving or sending registers of the chip are balanced with
the block's. In ``shift`` every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - pins
     - ``func``
     - ``shift``
   * - ``adc_data_N[63:0]``
     - change 50 to 400 ps after ``port_clk_N`` rises at the pin. The data
       are captured on the falling edge, so the port clock's duty cycle
       must stay near 50%.
     - input delay 0 to 2 ns
   * - ``tr_valid``, ``tr_advance``
     - input delay 400 ps
     - input delay 5 ns
   * - ``fft_data``, ``fft_valid``, ``fft_sob``
     - output delay 445 ps
     - output delay 5 ns
   * - ``apb_p*``
     - input and output delay 5 ns
     - input and output delay 5 ns
   * - ``scan_en``
     - held at 0
     - input delay 5 ns
   * - ``scan_core_in*``, ``scan_core_out*``, ``scan_apb_in``,
       ``scan_apb_out``, ``scan_port_out*``
     - input and output delay 100 ps, for the chip's wiring
     - input and output delay 5 ns
   * - ``scan_port_in*``
     - hold only, because no flop takes SI while ``scan_en`` is 0
     - input delay 2 ns, to the falling-edge capture flops at the chain
       heads

Routing and power above the block
---------------------------------

The block routes signals up to M7. A third of the M7 tracks over its whole
area stay free for the equalizer buses that pass above it, as bands of 108
tracks in every 324, each over a gap between the bank columns and running
the full height of the die. The hand-off LEF of ``bf_top`` blocks M7
everywhere but in those bands, so the bands are what the chip may use; in
clean run 1 they hold 2,484 of the 7,281 M7 tracks. Their tracks were not
counted again in later runs, but ``make check-floorplan-top`` passes the M7
bands in clean run 3, the release run. The block's own power
grid ends in an M8 and M9 mesh, where the chip's supply connects.

The block's static drop budget of 2% a rail is shared out as 0.5% in a
partition and 1.5% at the top, counted from the M9 mesh, and the chip
grid's own drop adds to it. The top's sign-off analyses each SRAM at its
kit Liberty's power plus the specification's 3 mW (9.2 mW a bank in top
route 2), so its drop is pessimistic against an SRAM of 3 mW.

Scan
----

``scan_en`` is 0 in functional mode and 1 while the chains shift at 100 MHz.
Every chain stays inside one clock domain and shifts on the rising edge of
its own clock, but for the falling-edge ADC capture flops at the head of
each port chain, which take the falling edge so that no bit passes two
flops in one shift cycle. The flops' scan output is the inverted QN, so a
chain inverts at every flop. The lengths have stayed those of clean run 1.
From release 1.2 the order inside a chain follows the clock leaves of the
built tree, so it differs from release 1.1's. The order of each chain is
that of the hand-off netlist, from the scan input through QN to SI, and
the final layout's report (reports/scan_chains.txt of each level's build)
lists each chain with its length, its falling-edge head and its link length.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 34 30

   * - level
     - domain
     - chains
     - pins at the top
     - flops a chain
   * - ``bf_port``, each
     - ``port_clk_N``
     - 2
     - ``scan_port_in[2N+1:2N]``, ``scan_port_out[2N+1:2N]``
     - 585 and 584, each starting with 32 falling-edge flops
   * - ``bf_port``, each
     - ``core_clk``
     - 4
     - ``scan_core_in[4N+3:4N]``, ``scan_core_out[4N+3:4N]``
     - 714, 713, 713 and 713
   * - ``bf_top``
     - ``core_clk``
     - 10
     - ``scan_core_in[41:32]``, ``scan_core_out[41:32]``
     - 650 (eight) and 649 (two)
   * - ``bf_top``
     - ``apb_clk``
     - 1
     - ``scan_apb_in``, ``scan_apb_out``
     - 82

In release 1.0 the SRAM banks' write and read enables are not blocked while
the chains shift, so the banks are written with whatever the shifting
registers hold, and their read data are unknown to a pattern generator.
Patterns must mask the bank outputs, or the bank registers that capture them,
in the capture cycle.

From release 1.1 on, both enables of every bank are held low while scan_en
is high, and also while the core's synchronized reset (core_rst_sync_n) is
low. Release 1.1 added this gating as an ECO on the routed top of release
1.0, and from release 1.2 it is part of the RTL (doc/spec.rst, RTL freeze).
A bank is then neither written nor read during a shift, draws no access
power there, and keeps its contents through a scan session that ends with
the core reset held: core_rst_n low from at least two core clock edges
before scan_en falls until after the first edge that follows, so that the
reset synchronizer's output is low at that edge. Without that term, top
ECO 1 (in the run records) showed the need: on its final netlist the first
core clock edge after scan_en fell wrote 7 of the 16 banks once, from what the last scan
load left in their enable registers, because the scan flops have no
asynchronous reset. On the final netlist of release 1.1 (clean run 4,
runs/clean_run_4.rst), the testbench's scan_hold run sees no enable high at
any macro in 2,000 shift cycles with random chain data and every one of the
1,024 words unchanged afterwards, from all four start states.

A pattern generator may therefore assume that the banks keep their contents
through the shift. In a capture cycle with the core reset released, the
enables follow the shifted-in state of the sequencer: each bank may be
written once there, at an address and with data from the load, and the read
data depend on bank contents that the patterns do not set, so the bank
outputs must still be masked in the capture cycle.

Release 1.1 is signed off from clean run 4 (runs/clean_run_4.rst), and
release 1.2, whose RTL holds the same gating, from clean run 7
(runs/clean_run_7.rst), and release 1.3, with the same RTL, from clean run
10 (runs/clean_run_10.rst).

Estimates
---------

The SRAM model is abstract and has a typical view only, which the flow and
the sign-off use at every corner with a 10% derate. Every figure that
depends on it is an estimate: the SRAM paths' slack at SS and FF, the top's
power, and its IR drop.

Hand-off
--------

``make handoff`` writes the views below into ``build/handoff/bf_port`` and
``build/handoff/bf_top``. They come from each level's routed database
(``6_final.odb``) and layout (``6_final.gds``), and from the partition views
that ``make abstract-port`` writes for the top. A view is written again only
when the content of one of its inputs changes. The make variables
``HANDOFF_PORT_ODB``, ``HANDOFF_PORT_GDS``, ``HANDOFF_PORT_VIEWS``,
``HANDOFF_TOP_ODB`` and ``HANDOFF_TOP_GDS`` name other sources, for
example copies taken while the flow rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - file
     - level
     - mode or corner
     - how it is made
   * - ``bf_port.gds``
     - ``bf_port``
     - none
     - copy of the partition's layout
   * - ``bf_top.gds``
     - ``bf_top``
     - none
     - copy of the top's layout, into which the partition's layout is merged
   * - ``bf_port.lef``
     - ``bf_port``
     - none
     - ``write_abstract_lef`` by ``make abstract-port``, with M1 to M6
       blocked over the whole outline
   * - ``bf_top.lef``
     - ``bf_top``
     - none
     - ``write_abstract_lef`` on the top's database, with M1 to M6 blocked
       over the whole outline and M7 blocked except in the reserved bands,
       which stay open. M8 and M9 are as drawn, and the supply pins are the
       M9 straps.
   * - ``bf_port_slow.lib``, ``bf_port_typical.lib``, ``bf_port_fast.lib``
     - ``bf_port``
     - ``func`` at SS, TT and FF
     - ``write_timing_model`` by ``make abstract-port``
   * - ``bf_top_slow.lib``, ``bf_top_typical.lib``, ``bf_top_fast.lib``
     - ``bf_top``
     - ``func`` at SS, TT and FF
     - ``write_timing_model`` on the top's database and SPEF, with the
       partition's view of the same corner and the SRAM's typical view
   * - ``bf_port.v``, ``bf_top.v``
     - each
     - none
     - ``write_verilog`` of the routed database with scan inserted, without
       supply pins, taps, fill or decap
   * - ``bf_port.spef``, ``bf_top.spef``
     - each
     - SS, TT and FF
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``bf_port_func.sdc``, ``bf_port_shift.sdc``, ``bf_top_func.sdc``,
       ``bf_top_shift.sdc``
     - each
     - ``func``, ``shift``
     - ``write_sdc`` after the level's constraints are read in that mode on
       the routed database and its SPEF

Every timing view is written in an OpenROAD session of its own corner,
because with several corners loaded the fast view takes the slow
clock-to-output. The timing views are written from the functional
constraints without the driving cell on the clock ports, which
``write_timing_model`` would otherwise count into every arc. The kit has one
set of extraction rules, so one SPEF serves all three corners. The SDC files
are self-contained. Their clocks are propagated, and each port delay refers
(``-reference_pin``) to the register nearest the mean clock arrival at SS
and FF, as the level's constraints do once its clock trees are built.

``make signoff`` (flow/signoff.sh) builds ``bf_port`` to GDS and writes its
views, then builds ``bf_top`` to GDS while ``signoff run`` judges
``signoff/bf_port.toml`` and the partition's own checks run beside it on the
machine's other cores. Once the top is built, ``signoff run`` judges
``signoff/bf_top.toml`` while the checks across both levels run. Each
level is placed from its netlist synthesized from rtl/, and its build ends
with the eco stage, a hold and setup repair by flavour on the extracted
wires of the routed database. In clean run 4 (release 1.1) the build also
held a gating stage on the routed top of release 1.0, and the top was
synthesized a second time from the patched RTL for the equivalence check.
``make handoff`` writes the views, and the run then writes the digest of the
partition's views (``make port-views-digest``), the hold buffers by class
(``make hold-classes-port``, ``hold-classes-top``) and the shift power of
both levels (``make shift-power-port``, ``shift-power-top``). A failed step
does not stop the later ones, but a step that reads a level that did not
build is not run and counts as failed. The run ends with a list of the steps, each PASS or FAIL, also kept
in ``build/signoff_steps/summary.txt`` with a log a step, and fails if any
step failed. A sign-off run counts as passed only with the verdict SIGNOFF
PASS. Clean runs 3 and 4 (runs/clean_run_3.rst, runs/clean_run_4.rst) ran
it in this order from an empty build folder.

``make handoff`` ran as the last step of clean run 3 (runs/clean_run_3.rst),
the run of release 1.0, and of clean run 4 (runs/clean_run_4.rst), the run
of release 1.1, each time on the databases and layouts that the run built
and signed off, and wrote every file in the table. The partition's views of
release 1.1 equal those of release 1.0. In clean run 7 (runs/clean_run_7.rst),
the run of release 1.2, it wrote the views of both re-implemented levels,
and the digest of the partition's views is kept in
runs/bf_port_views_1_2.digest for ``make check-port-views``. Clean runs 5
and 6 built release 1.2 before the hold margins by class, so their views
differ from these.
In clean run 10 (runs/clean_run_10.rst), the run of release 1.3, it wrote
the views of both levels again; the partition, implemented anew with the
shift constraints of that release, has its digest in
runs/bf_port_views_1_3.digest, the default of ``make check-port-views``.

The Gray-bus skew report is also handed over. For every elastic buffer
write pointer it gives the bit-to-bit skew (limit 150 ps) and the delay from
launch to the first synchronizer flop (limit 700 ps) at both corners. The
testbench results of the sustained run, which show that no elastic buffer
slips and the eight ports stay aligned with every port clock wandering,
come with it.
