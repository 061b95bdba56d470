Specification
=============

Lizardite-BF is the overlap-save block former of one polarization of a
coherent optical receiver DSP. It takes eight ADC sub-ports, each delivering
eight 8-bit samples per cycle of its own port clock, and moves them into the
core clock. There it aligns and trims them, joins them into 32 complex
samples a cycle and keeps the latest 4,096 samples in a ring of 16 SRAM
banks. From the ring it sends 256-sample blocks to the FFT, 64 samples a
beat, one block every 6 core cycles at any start offset. Each block repeats
the last 64 samples of the one before, and a timing-recovery command moves
the start of a block by one sample. The target is ASAP7 at a core clock of
1.125 GHz (888.9 ps), signed off at SS (0.63 V, 100 C) for setup and hold
and at FF for hold, with 5% OCV.

The pins, the registers and all behaviour seen at them are specified in
Interface and are not repeated here.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 16 32

   * - level
     - module
     - instances
     - planned cells
     - sign-off configuration
   * - top
     - ``bf_top``
     - 1
     - 18,000
     - ``signoff/bf_top.toml``
   * - partition
     - ``bf_port``
     - 8, ``u_port_0`` to ``u_port_7``
     - 21,000 each
     - ``signoff/bf_port.toml``

The partition is hardened once and placed eight times. Partitions 0 to 3
carry the I tributary and partitions 4 to 7 the Q tributary. The 16 banks
``u_bank_0`` to ``u_bank_15`` stand in ``bf_top``, each a ``bf_sram_64x64``
wrapper around the kit's two-port ``fakeregfile_64x64`` (8.36 x 28 um, pins
on one long edge on M4). The kit gives that macro a typical Liberty view
only, so its timing carries a 10% derate, and a Verilog model with the wrong
ports, so the project keeps its own model. Clock gates, synchronizers, reset
synchronizers and the SRAM sit behind the wrappers ``bf_icg``, ``bf_sync``,
``bf_rst_sync`` and ``bf_sram_64x64``.

The one sizing parameter is ``DESKEW_DEPTH`` in ``bf_pkg``, 24 planned and
allowed from 12 to 30. It is set once from the first synthesis to bring the
partition nearest 21,000 placed cells, and the top instantiates ``bf_port``
with no override. The first synthesis gave 16,590 cells at 24 and 17,334 at
30, about 124 cells an entry, and placement at 30 gave 17,667 cells (runs,
first partition trial). The depth is therefore 30, and the planned partition
size is corrected to about 18,000 placed cells before the clock tree, hold
repair and scan. Nothing is padded or cut.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 12 10 10 10

   * - clock
     - source
     - pins (top, partition)
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - sampling synthesizer, 36 GS/s divided by 32
     - west at mid-height, north edge
     - 888.9 ps
     - 10 ns
     - 25 ps
     - 10 ps
   * - ``port_clk_0`` to ``port_clk_7``
     - divider of the ADC slice
     - south, south edge (``port_clk``)
     - 888.9 ps
     - 10 ns
     - 25 ps
     - 10 ps
   * - ``apb_clk``
     - control fabric
     - west, none
     - 10 ns
     - 10 ns
     - 300 ps
     - 10 ps

The three kinds of clock are asynchronous to each other, and the eight port
clocks are asynchronous to one another. A port clock has exactly the core
clock's mean rate, but its phase is unknown and wanders by up to one period.
Every register belongs to exactly one clock.

The modes are ``func`` and ``shift``. In ``shift`` the pin ``scan_en`` is 1,
every root runs at 100 MHz from its own pin, and each scan chain stays inside
one clock domain. Each level has its constraints for both modes. In
``shift`` they hold the scan flops' SE pins at 1 and leave ``scan_en`` free,
because OpenSTA passes no clock edge through a clock gate whose test enable
is held at 1, and the registers behind every gate would lose their clock.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - stage
     - clock
     - function
   * - capture
     - ``port_clk``, falling
     - 64 flops next to the south pins. The falling edge samples inside the
       data eye, as derived under ADC capture window below.
   * - retime
     - ``port_clk``, rising
     - half-cycle path to a rising-edge register
   * - buffer write
     - ``port_clk``
     - 16 entries of 64 bits, each entry behind its own ``bf_icg``, written
       every port cycle. A binary write counter drives a 5-bit Gray register
       (4 address bits and a wrap bit) that feeds nothing but the
       synchronizer.
   * - pointer synchronizer
     - ``core_clk``
     - ``bf_sync`` of two flops on the 5 Gray bits and on the port state
       ``port_up``
   * - buffer read
     - ``core_clk``
     - Gray to binary, synchronized fill, reader state, and a registered
       16 to 1 read of one entry a cycle
   * - pattern detect
     - ``core_clk``
     - the read word against the 64-bit alignment pattern, registered match
       flag, ahead of the deskew line
   * - deskew line
     - ``core_clk``
     - ``DESKEW_DEPTH`` + 1 clock-gated entries of data, valid and match,
       written every cycle, with a zero-delay bypass. The read at the
       trained delay of 0 to ``DESKEW_DEPTH`` + 1 cycles is pipelined to the
       same latency for every delay.
   * - trim
     - ``core_clk``
     - per lane, a multiply stage and a stage for rounding, offset and
       saturation. The offset estimate is taken from the raw samples.
   * - output
     - ``core_clk``
     - ``lane_data``, ``lane_valid``, ``lane_mark``, ``lane_up`` and
       ``sts_rdata`` registered at the north pins

The latency from the buffer read register to the lane pins is fixed and the
same in every partition and for every deskew delay. Words that leave the
eight buffers in one cycle with equal delays therefore leave the eight
partitions in one cycle.

Top pipeline
------------

Write side
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - stage
     - clock
     - function
   * - join
     - ``core_clk``
     - registers the eight lanes' outputs next to the partition row
   * - word build and write register
     - ``core_clk``
     - forms eight 64-bit words a cycle, word 2k+h holding lanes 4h to 4h+3
       of partitions k (I) and 4+k (Q), and registers them next to the banks
   * - bank write
     - ``core_clk``
     - banks 0 to 7 on even ring cycles and 8 to 15 on odd ones, so each
       bank's write port is busy every other cycle

Read side
~~~~~~~~~

A block n has its first read in the SRAM address registers at edge A_n.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - edge
     - stage
     - function
   * - A_n + r
     - address register
     - read r of the block (r = 0 to 4), one address per bank
   * - A_n + r + 1
     - SRAM read
     - the banks read the addressed words
   * - A_n + r + 2
     - bank register
     - 16 words, and the kept word from the read before
   * - A_n + r + 3
     - word rotation
     - the beat's words in order from the first word's bank
   * - A_n + r + 4
     - sample rotation
     - 64 consecutive samples from position S mod 4 of the first word
   * - A_n + r + 5
     - output register
     - ``fft_data``, ``fft_valid``, ``fft_sob``, driving the north pins
       directly

A block of start S is four beats of 64 samples. When S mod 4 is 0 every beat
needs 16 words, one from each bank. Otherwise each beat spans 17 words, two
of them in one bank, and its first word is the last word of the beat before.
The sequencer therefore uses read 0 for the single word w0 = floor(S/4), and
reads 1 to 4 for the 16 words from ceil(S/4) + 16(r - 1). The last word of
each read is kept for the next beat. With S mod 4 equal to 0, read 0 is not
made. Each 16-word read touches every bank once, so a block needs five read
cycles at most and one block every 6 cycles fits at any offset. The ring
is written with 32 samples a cycle, which is 192 samples in those 6 cycles,
the nominal step from one block start to the next. Beat b comes from read
b + 1 and reaches the pins at edge A_n + b + 6.

The sequencer decides block n + 1 at edge A_n + 2. The decision uses the lag
L of block n and the net count of timing-recovery commands since the last
decision, the decision cycle's own command included. Each advance adds one
sample to the step and each retard takes one away. The next block follows
6 cycles later, or 7 or 5 cycles when the lag regulation below applies. The
pins ``tr_valid`` and ``tr_advance`` are registered once near the west edge,
and the command rule in pin cycles is stated in Interface under Timing
recovery.

Registers
~~~~~~~~~

The APB3 slave runs on ``apb_clk``. It passes each access to the core domain
by a four-phase request and acknowledge, holding address, data and direction
while the request is high, and the core side holds read data and error while
the acknowledge is high. All registers, the partitions' included, are in
the core domain. The top's register file reaches each partition through a
registered configuration bus (``cfg_*`` in, ``sts_*`` out), and a broadcast
window writes all eight partitions at once. An access takes about 3
``apb_clk`` cycles with the core running.

Training
~~~~~~~~

Arming clears every deskew delay, arms pattern detection in all lanes and
stops the ring after the block in flight. The top records the cycle at which
each lane's first mark arrives, and sets each lane's delay to the latest
arrival less its own. Because marks are taken ahead of the deskew line, the
measured arrivals never include old delays. After the delays are set, the
next mark must arrive in all eight lanes in one cycle before the lanes count
as trained, and the ring then restarts. The full sequence and its error cases
are given in Interface under Training.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 26 14 32 28

   * - crossing
     - from, to
     - scheme
     - bound
   * - buffer write pointer, 5-bit Gray
     - port, core
     - ``bf_sync``, two flops
     - ``set_max_delay`` 0.7 ns, bit-to-bit skew 150 ps, both corners
   * - buffer storage words
     - port, core
     - read only once the synchronized pointer covers them
     - ``set_max_delay`` 0.7 ns
   * - port state ``port_up``
     - port, core
     - ``bf_sync``
     - ``set_max_delay`` 0.7 ns
   * - APB request, with address, data and direction
     - apb, core
     - ``bf_sync`` on the request, the rest held while it is high
     - ``set_max_delay`` 0.7 ns
   * - acknowledge, with read data and error
     - core, apb
     - ``bf_sync`` on the acknowledge, the rest held while it is high
     - ``set_max_delay`` 0.7 ns
   * - core reset state
     - core, apb
     - ``bf_rst_sync``
     - ``set_max_delay`` 0.7 ns
   * - reset pins
     - pin, each domain
     - ``bf_rst_sync``
     - ``set_max_delay`` 0.7 ns

No other signal crosses. Every bound is a ``set_max_delay`` without clock
latency, with the hold check removed, and carries a comment with its reason.
A multicycle or false path inside one clock needs a proof or a testbench
assertion.

The pointer advances at most once per port period and changes one bit per
step. With at most 700 ps from launch to the first synchronizer flop and
150 ps between its bits, one step has settled at the synchronizer before the
next one is launched 888.9 ps later, so a core edge samples either the old
or the new value. A storage word is launched at the same port edge as the
pointer step that announces it and has the same 0.7 ns bound, so it has
settled before the synchronized pointer lets the reader take it.
The project's own script measures the Gray-bus skew and delay at both
corners and writes the skew report. The Gray code and the two-flop chain
follow the General Cores Library, package gencores_pkg, sections "Gray
encoder" and "Synchronisation FF chain". Background on the held-word
handshake is in its section "Word synchroniser", and in the request and
acknowledge pairs (write and writeack, done and doneack) of the gigabit
receive and transmit records in the GRLIB VHDL IP library, package
grethpkg.

Scan chains never end on the first stage of a synchronizer.

One timing exception is not a crossing. In ``func`` the constraints hold
``scan_en`` at 0 by case analysis, and it reaches every SE pin through
buffers only, so every scan flop takes D and never SI. The port chains start
on the falling-edge capture flops, half a period after the rising edge, so
the setup of the ``scan_port_in`` pins to those flops is not timed in
``func``, at both levels and in the flat check. Their hold stays timed, and
in ``shift`` they are timed in full. The flat timing check shows the case
analysis on the SE pins of the flops that these pins reach.

Special cases
-------------

Loss of a lane
~~~~~~~~~~~~~~

A lane goes down on a port reset, on a slip and when its port clock stops,
since a stopped clock drains the buffer into a slip. The partition flushes
its buffer read side and deskew line and drops ``lane_up``, and the lane
fault stays set until the next arm, so the lane counts as down until it has
been trained again. When any ``lane_up`` falls, the top finishes the block
in flight so that the FFT only ever sees whole blocks, starts no new block,
and needs training again. A lost lane has lost its alignment, and only
training can restore it.

A port clock that misses one or two edges without a reset can leave the
fill inside the slip window (see the elastic buffer derivation), and its
lane is then out of step with no fault reported. The port reset must
therefore be asserted around any interruption of a port clock.

Resets
~~~~~~

The effect of each reset alone is given in the table under Resets in
Interface. The reasons are as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - reason
   * - port N
     - Clearing a Gray pointer changes several bits at once, and a torn
       sample would read as a false fill or a slip. The write pointer
       therefore holds for six port cycles, by which time ``port_up`` has
       crossed and the reader has stopped, and is cleared only then. The
       reader restarts 8 cycles after it sees the port up again, so the
       cleared pointer has passed the synchronizer before the start loads
       it. Slips are not counted while the lane fault is set, so that a
       port reset never shows as a slip. The deskew line is flushed so that
       no word from before the reset reaches the ring.
   * - core
     - The core reset state reaches the APB domain through a ``bf_rst_sync``
       of its own, whose asynchronous first stages catch even a pulse of one
       core cycle that no ``apb_clk`` edge would sample. An access in flight
       ends with an error because its answer may be lost or may come from
       reset values. After the release the core side waits for the request
       to be low, so a request raised before the reset is never performed
       after the APB side has already ended it with an error. The port sides
       keep writing their buffers, which are circular, and the readers start
       afresh once the core runs.
   * - apb
     - The core registers keep their values, so an APB reset never disturbs
       the data path. Address, data and direction are held while the request
       is high and the core side takes them at one edge, so a write in
       flight is done whole or not at all. The APB side waits for the
       acknowledge to be low before its next request, so an acknowledge
       left from before the reset is not taken as an answer, as long as the
       reset has the length that Interface requires under Resets.

Each reset pin passes a ``bf_rst_sync`` of two flops with asynchronous
assertion and synchronous release, followed by two plain flops, and the
logic uses only the last. The synchronizer's first stages assert at any
instant, and a net driven straight from them would reach synchronous-reset
registers at different edges, leaving a domain half reset for a cycle. The
plain stages make the assertion a timed path that every register of the
level sees at one edge. The scheme follows the General Cores Library,
package gencores_pkg, section "Multiple clock domain reset generator and
synchronizer with Asynchronous Assert and Synchronous Deassert". Logic behind
the synchronizer uses a synchronous reset because no ASAP7 scan flop has an
asynchronous one.

The core reset is synchronized once in ``bf_top`` and registered once by the
partition row and once more at each partition's input. The partitions'
core logic therefore enters and leaves reset two edges after the top's. No
register request can reach a partition in that gap, because the APB side
learns of the release through its own reset synchronizer, three or more
``apb_clk`` cycles (30 ns) after the pin.

Floorplan
---------

The die is a rectangle about twice as wide as tall, about 406 x 203 um. The
eight partitions stand in a row along the south edge, 4 um above the die
edge to leave rows for the top's port buffers. They are ordered so that
each I and Q pair is adjacent, because word 2k+h of the ring joins the I
lanes of partition k and the Q lanes of partition 4+k.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 28

   * - slot from the west
     - instance
     - tributary
     - x range (estimate)
   * - 0
     - ``u_port_0``
     - I0
     - 1 to 48 um
   * - 1
     - ``u_port_4``
     - Q0
     - 52 to 99 um
   * - 2
     - ``u_port_1``
     - I1
     - 103 to 150 um
   * - 3
     - ``u_port_5``
     - Q1
     - 154 to 201 um
   * - 4
     - ``u_port_2``
     - I2
     - 205 to 252 um
   * - 5
     - ``u_port_6``
     - Q2
     - 256 to 303 um
   * - 6
     - ``u_port_3``
     - I3
     - 307 to 354 um
   * - 7
     - ``u_port_7``
     - Q3
     - 358 to 405 um

Each partition is about 47 x 95 um, taller than wide, with 4 um channels
between neighbours. Inside it the port domain (capture and buffer storage)
fills the south part, the pointer synchronizers sit at the boundary, and the
core domain (buffer read, pattern detect, deskew, trim and output) fills the
north part.

The top region above the partitions is about 406 x 104 um. The 16 banks form
a cluster in its middle, two rows of eight, each row made of four facing
pairs (R0 and MY) that share a pin channel. The join and write registers sit
between the partition row and the cluster, the rotation stages above and
around it, and the output registers in a band under the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south (top)
     - ``port_clk_N``, ``port_rst_n_N`` and ``adc_data_N``, under partition N
   * - west (top)
     - ``core_clk`` and ``core_rst_n`` at mid-height, APB, ``tr_valid``,
       ``tr_advance``, ``scan_en`` and the scan ports around them, with the
       APB slave, the core reset synchronizer and the command register
       close by
   * - north (top)
     - the 1,026 pins ``fft_data``, ``fft_valid`` and ``fft_sob``, in lane
       order on vertical layers, about 0.4 um apart
   * - south (partition)
     - ``port_clk``, ``port_rst_n``, ``adc_data``
   * - north (partition)
     - ``core_clk``, ``core_rst_n``, lane outputs, ``cfg_*``, ``sts_rdata``,
       scan ports

Partitions route M1 to M6. The top routes M1 to M7, but a third of the M7
tracks over the whole block are reserved for the equalizer buses that pass
above it. The floorplan script places evenly spaced M7 obstructions over
those tracks, and the CI floorplan check reads them back.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - tree
     - insertion
     - skew
   * - ``core_clk``
     - at most 600 ps from the block pin to any flop or SRAM. Planned 450 ps,
       250 ps from the pin to the partition pin and 200 ps inside the
       partition.
     - at most 100 ps across both levels
   * - ``port_clk``
     - at most 350 ps from the partition pin
     - at most 80 ps
   * - ``apb_clk``
     - no target
     - no target

The core tree starts with one spine from the west pin to the centre of the
die, shared by every sink, so that the part of any two clock paths that OCV
can set apart stays short. From the centre it branches east and west just
above the partition row, with taps down to each partition's ``core_clk``
pin and up into the SRAM cluster and the register bands. A partition pin is
reached early by the partition's own insertion, so that partition and top
registers line up. The spine and branches are SLVT buffers, so that the
partition pins can be reached that early without delaying the top's
registers. The SRAM clock pins are balanced with the register tree, not
built as a separate macro tree. They may be tapped up to 40 ps early,
inside the skew budget, because the SRAM's 50 ps hold at every corner would
otherwise need delay cells on about 1,250 input pins (16 banks of 78
address, enable and data pins). They are tapped 25 ps early, near the
spread of the partitions' own registers (about 50 ps at SS); until the hold
repair by flavour (Hold margins) they were tapped 20 ps early, and 5 ps
more took the delay cells off about 240 SRAM inputs in a trial
(runs/hold_flavour_trials.rst), where the SRAM clock pins were already the
earliest sinks, 81.4 ps from the latest partition register in clean run 7.

Each port tree is built inside its partition from the south pin, and the top
adds only a short segment through its port buffer rows. The capture flops
stand within the sign-off port-register window of their mean arrival.

Insertion is the latest arrival at the slow corner with late derates. Skew
is the spread of arrivals at each corner without derates. Both are measured
across the two levels on flat timing by the project's clock insertion and
skew script.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - level
     - grid
     - static drop budget
   * - partition
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - 0.5% a rail
   * - top
     - M5 straps over the SRAMs (their supply pins are M4 stripes), M7
       straps in the unreserved tracks joining the partitions' M6 pins, and
       an M8 and M9 mesh
     - 1.5% a rail

The drops of the two levels add, so the 2% of each rail is shared out as in
the table. Each SRAM is analysed at 3 mW. That figure is an estimate,
because the SRAM model is abstract.

Test
----

Scan is muxed-D with the kit's scan flops, inserted by the project's own odb
script after synthesis. The chains are stitched inside one clock domain after
global placement, clock gate by clock gate, and stitched again once the clock
trees stand, leaf by leaf. The flops of one leaf buffer then form a contiguous
run, ordered as a short path from the flop nearest the end of the run before
(each next flop the nearest one left, with segments then reversed while that
shortens the path). The next leaf is the one with the lowest cost from there,
its distance in um plus 10 um for every ps that its clock arrives later at FF
than the current leaf's. A link inside one leaf shares the whole clock path of
its two flops, so the analysis removes all of the clock's on-chip variation
from it. A link to another leaf keeps the variation below their common point,
and a link to an earlier leaf gains hold. Each link that still needs delay
gets one delay cell beside its SI pin, grown a size a round while it stays
short, with a margin for its class (Hold margins). The platform marks the
scan flops and clock gates as do-not-use, and the flow lifts that. Clock
gates take ``scan_en`` as their test enable. Falling-edge flops stand at the
head of their chain, so that no bit passes two flops in one shift cycle. The
partition's scan ports stand in its RTL with the outputs tied low until
insertion.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 36 30

   * - level
     - domain
     - chains
     - pins
     - flops a chain (estimate)
   * - ``bf_port``
     - port
     - 2
     - ``scan_port_in[1:0]``, ``scan_port_out[1:0]``
     - about 600
   * - ``bf_port``
     - core
     - 4
     - ``scan_core_in[3:0]``, ``scan_core_out[3:0]``
     - about 700
   * - ``bf_top``
     - core
     - 10
     - ``scan_core_in[41:32]``, ``scan_core_out[41:32]``
     - about 650
   * - ``bf_top``
     - apb
     - 1
     - ``scan_apb_in``, ``scan_apb_out``
     - a few hundred at most

The estimates come from the flop counts under Area and outline. A scan shift
simulation through every chain at both levels checks the stitching.

Mutation survivors
~~~~~~~~~~~~~~~~~~

The sign-off mutation check runs the top's testbench against mutants of
both levels. The survivors of the last runs below change nothing that the
top's testbench can see at the top's pins. Each has its reason. The draw of
the top since release 1.1, whose banks are gated in scan, differs from
release 1.0's: it has another change under ``bf_top`` 19 (a bit of one
partition's offset sum stuck at 1, caught by ``test=registers``) and does
not draw the inverted bank clock; its survivors are 25, 92 and 106 (clean
runs 4 and 5).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level, mutant
     - change
     - reason it is not seen
   * - ``bf_top`` 19
     - write clock of one bank inverted
     - Each write lands half a cycle before the rising edge, with the same
       enable, address and data. A read could differ only on the address
       written at that edge, and the lag window keeps the ring from ever
       reading it there.
   * - ``bf_top`` 106
     - the write pointer is held but never cleared in a port reset
     - The binary and Gray pointers keep one count, and the reader works
       only from the synchronized pointer, so no word, fill or counter
       changes.
   * - ``bf_top`` 25, 92; ``bf_port`` 11, 14, 20, 104
     - ``lane_valid`` high when it should be low: one deskew entry stores
       valid in every write (25) or always reads as valid (11), the deskew
       read's valid is stuck high (14, 20), or the flush ignores the core
       reset (92, 104)
     - A mark is stored and passed only with valid, and the top reads
       ``lane_valid`` only together with ``lane_mark``, so a change of
       ``lane_valid`` alone reaches no top pin. The partition's pin bench
       ``tb/bf_port_tb.sv`` checks ``lane_valid`` against Interface, Lane
       outputs, and catches ``bf_port`` 11, 14, 20 and 104 when it runs as
       an extra bench of the partition's mutation check. The sign-off counts
       an extra bench outside a release only, and the top's check cannot
       run a bench of the partition.
   * - ``bf_port`` 95
     - one bit of the write index toggles in the first cycles of a port
       reset
     - The first write after the release loads the Gray pointer from the
       index, and the reader restarts from the synchronized Gray pointer,
       so it reads the same words at the same fill.

Sizes and margins
-----------------

Elastic buffer
~~~~~~~~~~~~~~

The buffer is written once per port cycle and read once per core cycle, at
the same mean rate. The reader sees the write pointer through two core flops
after up to 700 ps of wire, so the synchronized pointer trails the true one
by 2 or 3 entries. At a start at edge S the read pointer is loaded with the
synchronized write pointer of the cycle before S less 5, so the synchronized
fill after S is 6 when the port wrote one word in that cycle and 5 when its
clock has stopped. With the port running the true fill is then 8 or 9.

After the start two things move the synchronized fill. The port clock's
phase wanders by up to one period, which moves the true fill by at most one
entry, and the synchronizer lag can take the other of its two values. The
start may have caught either end of both ranges, so in normal running the
synchronized fill can read any value from 6 - 2 = 4 to 6 + 2 = 8. A value
of 3 or 9 is a slip.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - synchronized fill
     - true fill
   * - start
     - 6
     - 8 or 9
   * - normal running, one period of wander
     - 4 to 8
     - 6 to 11
   * - slip detected low
     - 3
     - 5 or 6
   * - slip detected high
     - 9
     - 11 or 12

A slip is therefore caught before any wrong word is read. At the low end the
word being read was written at least 4 port cycles earlier, and at the high
end the writer is still 4 entries short of the word being read in a
16-entry buffer. The window has no spare entry, so a port clock that wanders
by more than one period slips. A missed port edge lowers the fill by one,
and one or two missed edges can stay inside the window, depending on where
in the range the start fell.

Ring lag
~~~~~~~~

The lag L is defined in Interface under Lag regulation. Counted that way,
S + L samples are in the banks when the SRAM performs read 0 of a block at
edge A_n + 1, and the ring adds 32 samples at every edge. Read r is
performed at edge A_n + r + 1 and finds S + L + 32r samples written. A read
and a write of one address at one edge must never happen, so a word must be
written at an earlier edge than its read and must not be overwritten at or
before it.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - limit
     - case
     - bound
   * - newest word written
     - read 4 ends with word ceil(S/4) + 63, whose last sample is
       S + 255 + d, with d = ceil(S/4) x 4 - S, at most 3. It needs
       S + L + 128 > S + 255 + d.
     - L >= 128 + d, at most 131
   * - oldest word not overwritten
     - read 1 with S mod 4 = 0 starts at sample S, which is overwritten by
       sample S + 4,096. The writes up to and including the edge of read 1
       must not reach it, so S + L + 64 <= S + 4,096.
     - L <= 4,032
   * - read 0 and the other reads
     - looser than the two above
     -

These bounds ignore that writes come in whole ring cycles of 32 samples, so
that S + L is always a multiple of 32. The reference model simulates every
start offset edge by edge (``tests/test_model.py``) and finds every block
read correctly for 128 <= L <= 4,035, which is the window that Interface
states.

Each block start steps by 192 plus the net command count, while each cycle
adds 32 samples to the ring. With P = L less the net count, the next lag is
P after a 6-cycle interval, P + 32 after 7 cycles and P - 32 after 5. The
sequencer chooses 7 cycles when P < 192, 5 cycles when P > 3,968 and 6
cycles otherwise. One decision collects the commands of one interval, one
per edge at most, so the net count of a decision is at most 7 in size.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - P
     - interval
     - next lag, from L within 160 to 4,000
   * - 153 to 191
     - 7 cycles
     - 185 to 223
   * - 192 to 3,968
     - 6 cycles
     - 192 to 3,968
   * - 3,969 to 4,007
     - 5 cycles
     - 3,937 to 3,975

L therefore stays within 160 to 4,000, and it would do so for any net count
up to 32 a decision. The thresholds 192 and 3,968 stand 32 inside those
bounds, and the bounds leave 28 samples to the safe window at the bottom and
32 at the top. Each restart sets L to 2,080, the centre of 160 to 4,000 and
a whole number of ring cycles (65), so the first block's edge A_0 comes 65
cycles after the restart and its first beat 71 cycles after it. From a
restart, a one-sided stream of commands reaches a threshold after about
1,890 net commands, and then gives one 7-cycle (or 5-cycle) interval for
every 32 net commands more.

Deskew range and pattern period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deskew line has ``DESKEW_DEPTH`` + 1 storage entries and a zero-delay
bypass, so its delays run from 0 to ``DESKEW_DEPTH`` + 1 cycles. The lane
spread it corrects is ``DESKEW_DEPTH`` + 1 cycles, 31 x 888.9 ps = 27.6 ns
at the chosen depth of 30, and training reports a spread of
``DESKEW_DEPTH`` + 2 as an error. A wider spread, which Integration forbids,
is reported at every arm when the pattern period exceeds it by more than
``DESKEW_DEPTH`` + 1. Otherwise, depending on when the arm falls, it is
reported or trained with some lanes a whole number of pattern periods out.

Training pairs each lane with the first mark after arming. If arming falls
between two copies of the pattern, a late lane can catch one copy while an
early lane catches the next. That pairing measures a spread of at least the
pattern period less the true spread, which is the period less
``DESKEW_DEPTH`` + 1 at worst. It is reported as an error only if it exceeds
``DESKEW_DEPTH`` + 1, so the pattern period must exceed
2 x (``DESKEW_DEPTH`` + 1) cycles. A lane that is one cycle beyond the range
must also be reported rather than trained one period out, which takes one
cycle more, so the period must exceed 2 x (``DESKEW_DEPTH`` + 1) + 1 cycles,
that is at least 64 cycles at depth 30.
The check of the second mark cannot stand in for this rule, because a
periodic pattern arrives aligned even when a lane is trained one period out.

ADC capture window
~~~~~~~~~~~~~~~~~~

The ADC data change 50 to 400 ps after the port clock's rising edge at the
pin, so they are stable from 400 ps to T + 50 = 938.9 ps after it. The
capture flops take them on the falling edge, at T/2 = 444.4 ps with a 50%
duty cycle. Let I be the port clock's insertion from the block pin to a
capture flop and d the data path from the block pin to that flop, with the
5% OCV applied early to the clock and late to the data for setup, and the
other way for hold.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - check
     - condition
     - limit on I
   * - setup
     - 400 + 1.05 d_max + t_su + 25 <= 444.4 + 0.95 I
     - I >= (1.05 d_max + t_su - 19.4) / 0.95
   * - hold
     - 444.4 + 1.05 I + t_h + 10 <= 938.9 + 0.95 d_min
     - I <= (484.4 + 0.95 d_min - t_h) / 1.05

The insertion delay thus adds setup margin, and the hold side is bounded by
the next rising edge plus 50 ps. The flop's setup t_su and hold t_h are
taken from the kit's LVT Liberty for the falling-edge scan flop
``SDFLx1_ASAP7_75t_L`` at slews of 20 to 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - corner
     - t_su
     - t_h
     - lowest I
     - highest I
   * - SS
     - about 25 ps
     - about 20 ps
     - 1.11 d_max + 6 ps
     - 442 ps + 0.9 d_min
   * - FF
     - about 15 ps
     - about 12 ps
     - 1.11 d_max - 5 ps
     - 450 ps + 0.9 d_min

The capture flops stand next to the south pins, so d is short. With a 50 ps
data path, for example, the insertion may lie between about 61 and 487 ps at
SS and between 51 and 495 ps at FF. The port tree's 350 ps cap, plus the
short top segment, lies inside that range, and its 80 ps skew is small
against the window. Any duty-cycle error of the port clock moves the falling
edge and is taken from one side of these margins.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - value
   * - ``core_clk`` cap, block pin to any flop or SRAM
     - 600 ps
   * - plan, block pin to partition pin, spine included
     - 250 ps
   * - plan, partition pin to flop
     - 200 ps
   * - plan, total
     - 450 ps
   * - plan with the 5% late derate
     - 473 ps
   * - margin to the cap
     - 127 ps
   * - skew across both levels
     - 100 ps
   * - SRAM clock pins tapped early, at most
     - 40 ps
   * - left for the remaining spread of arrivals
     - 60 ps
   * - ``port_clk`` cap, partition pin to flop
     - 350 ps
   * - ``port_clk`` skew
     - 80 ps

Under early and late derates of 5%, every 100 ps of clock path that two
sinks do not share costs about 10 ps of timing margin between them. The
shared spine to the die centre keeps that part short for paths between the
partitions and the top.

Hold margins
~~~~~~~~~~~~

Each hold repair holds its endpoints to a margin over the fast corner's
slack, to cover the step from the stage's estimated wires to the extracted
ones. The margins come from that step on the final databases of release
1.1, measured for each class of endpoint (runs/scan_link_hold.rst). A scan
link on one clock leaf shares its whole clock path, so the analysis removes
the clock's on-chip variation from it, and its hold moved far less than a
functional path's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - class
     - worst and 1st percentile step, from placement estimates / global routes
     - margin at the tree / global route
   * - ``bf_port``
     - scan link, one leaf
     - -5.1 and -1.9 / -5.3 and -2.9 ps
     - 6 / 6 ps
   * - ``bf_port``
     - scan link, two leaves
     - -12.3 and -5.3 / -13.5 and -6.5 ps
     - 13 / 13 ps
   * - ``bf_port``
     - functional
     - -15.2 and -9.2 / -20.3 and -12.9 ps
     - 15 / 15 ps
   * - ``bf_port``
     - functional input ports to registers (since clean run 7)
     - -2.9 and -2.6 / -5.5 and -4.7 ps
     - 10 / 10 ps
   * - ``bf_port``
     - register to register, one leaf (since clean run 7)
     - -6.9 and -3.5 / -7.0 and -4.8 ps
     - 8 / 8 ps
   * - ``bf_top``
     - scan link, one leaf
     - -12.7 and -6.3 / -16.2 and -6.6 ps
     - 6 / 6 ps
   * - ``bf_top``
     - scan link, two leaves
     - -21.1 and -9.1 / -39.6 and -9.6 ps
     - 12 / 12 ps
   * - ``bf_top``
     - functional
     - -256.3 and -27.5 / -119.4 and -34.3 ps
     - 20 / 18 ps
   * - ``bf_top``
     - SRAM inputs (since clean run 7)
     - -14.6 and -10.9 / -25.1 and -14.5 ps
     - 15 / 15 ps
   * - ``bf_top``
     - partition outputs to registers (since clean run 7)
     - -21.3 and -10.9 / -18.8 and -11.3 ps
     - 20 / 12 ps
   * - ``bf_top``
     - functional input ports to registers (since clean run 8)
     - -1.3 and -1.3 / -8.3 and -8.3 ps
     - 10 / 10 ps
   * - ``bf_top``
     - register to register, one leaf (since clean run 8)
     - -7.2 and -4.1 / -9.5 and -6.7 ps
     - 10 / 10 ps

At the top the scan-link margins cover 99% of the measured steps, and the
few links beyond them are left to the eco stage on the extracted wires. At
both levels that stage swaps each flop that launches a path with under
1 ps of hold at FF to its RVT twin, whose clock-to-QN is slower and whose
outline and pins are the same, and then swaps the logic of each path
within 10 ps of failing setup at SS to SLVT. A scan link that still needs
delay gets one HB delay cell beside its SI pin, which grows a size a round
while the link stays short. The functional repair runs with the links
between scan flops out of its view, at its own margin. The functional
margins stay those of release 1.1, which signed off with +12.2 ps and
+7.7 ps of hold at FF (clean run 4), except for four classes whose steps
were measured apart on clean run 6's final databases
(runs/hold_class_margins.rst). The partition's functional input ports and
its register paths on one clock leaf move little from the estimates; the
scan inputs keep 15 ps, since their paths into the first flops of the
chains set the flat hold. At the top, the SRAM inputs take the worst step
from the tree stage's estimates, and the partition outputs the 1st
percentile of theirs at global route, which reads them 6.4 ps worse than
the extracted wires on average. The functional repair runs once for each
margin, from the highest down, with the classes of lower margin out of its
view (``repair_class_hold`` in flow/common/scan.tcl).

At global route the SRAM inputs' 15 ps covers the 1st percentile of that
class's step from global routes (-14.5 ps), not its worst (-25.1 ps). In
clean run 7, release 1.2's build, one SRAM input stood at +17.9 ps on the
global routes, took no buffer, and ended at +1.5 ps, the top's worst hold
(runs/clean_run_7.rst).

Since clean run 8 the top's tree stage repairs hold by flavour before any
buffer: each flop that launches a functional path under the margin at FF
swaps to its RVT twin where every setup path that it launches or captures
keeps 60 ps at SS (flow/common/flavour.tcl); on clean run 7's tree database
such a swap gave a flop-and-inverter path 7.3 ps of hold for 28.6 ps of
setup. The synchronizers keep their flavour. The SRAM inputs still under
their 15 ps then take one HB delay cell each beside the SRAM's pin, as the
scan links do (``sram_hold_repair`` in flow/bf_top/hold.tcl), since the
buffers of the functional repair sat at the write registers' outputs ahead
of their QN inverters, about 1.4 a pin, and counted as other register
inputs. At global route the SRAM inputs take only that repair, at the end
of the stage, and the flavour repair does not run there
(runs/hold_flavour_trials.rst, the numbers of the new top rows from clean
run 7's final top).

Read latency
~~~~~~~~~~~~

The required latency from an SRAM read address to its samples at the output
pins is at most 5 core cycles without a bank conflict. The read side table
above meets it exactly. From the address register the SRAM read, the bank
register, the word rotation, the sample rotation and the output register
take one edge each, and the output registers drive the pins directly. Only
a kept word, which shares a bank with another word of its beat, is read one
cycle earlier and takes 6 cycles.

The SRAM stage rests on the kit's typical-only view of the macro, 218 ps from
clock to read data, or 240 ps with the 10% derate, and 50 ps of setup and of
hold on its inputs. These figures are estimates, because the SRAM model is
abstract. The output stage has 888.9 - 445 - 25 = 419 ps from the output
register's clock to the north pins, counted from the mean clock arrival at
the registers.

Area and outline
~~~~~~~~~~~~~~~~

Utilization counts standard cells (taps included, fill and decap excluded)
and macros over the core, on the final database. A partition is at 58%. The
top is measured as the integrator sees it, with the eight partition
footprints and the 16 SRAMs as hard blocks, at 52%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - estimate
   * - partition flops at depth 30
     - 4,038 in the first synthesis (1,024 in the buffer, 2,077 in the
       deskew line, 128 in capture and retime, the rest in trim, estimator
       and registers)
   * - partition cells
     - 13,000 to 15,000 synthesized, 17,000 to 21,000 placed
   * - partition cell area, scan flops at 0.36 um2
     - 2,600 um2
   * - partition core at 58%
     - 2,600 / 0.58 = 4,480 um2, about 47 x 95 um
   * - row of partitions
     - 8 x 47 + 7 x 4 = 404 um wide, 4 + 95 = 99 um tall
   * - top flops and cells
     - about 6,000 flops, 18,000 to 21,000 placed cells with hold cells at
       the SRAM inputs and the clock tree
   * - top cell area and SRAMs
     - 3,300 + 16 x 8.36 x 28 = 3,300 + 3,750 um2
   * - die
     - about 406 x 203 um, 82,400 um2
   * - top region above the partitions
     - about 406 x 104 um
   * - top utilization
     - (8 x 4,480 + 3,750 + 3,300) / 82,400 = 52%

The top region is sparse by cell area. Its height is set by the wiring of
the 1,024-bit read path from the cluster to the north pins, which needs about
80 um or more. Every figure in this table is an estimate. The trial
placement of ``bf_port`` (runs/) corrects the partition figures, the trial
placement of ``bf_top`` (runs/) corrects the top and the die, and the outline
is fixed at RTL freeze.

The routed layouts of port route 2 and top route 2 (runs/) give the outline
below. The partition holds 3,086.8 um2 of cells, taps included, and the top
5,332.7 um2 of its own cells beside the 16 banks (3,745.3 um2).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - as built
     - at the targets
   * - partition core
     - 1,010 sites x 376 rows, 54.54 x 101.52 um, 55.8%
     - 3,086.8 / 0.58 = 5,322 um2, so 972 sites, 52.49 x 101.52 um, 57.9%
   * - partition outline
     - 55.62 x 102.60 um
     - 53.57 x 102.60 um
   * - partition row
     - 8 x 55.62 + 7 x 4.04 = 473.27 um
     - 8 x 53.57 + 7 x 4.03 = 456.77 um
   * - top core
     - 481.41 x 219.24 um, 51.9%
     - (8 x 5,496.3 + 3,745.3 + 5,332.7) / 0.52 = 102,015 um2, so
       464.89 x 219.51 um
   * - die
     - 482.49 x 220.32 um, 106,302 um2
     - 465.97 x 220.59 um, 102,788 um2, aspect 2.11

The die at the targets keeps 113.4 um of top region above the partitions,
more than the 80 um that the read path needs.

Release 1.2 removes most of the hold buffers on scan links (Hold margins),
and the partition's cells then took 56.3% of the 972-site core, more than a
point under 58%. Its outline was derived again in the same way. The
partition held 3,000 um2 of cells with taps after global route, so the core
became 944 sites (50.98 x 101.52 um), which the final partition of clean
run 5 fills to 58.1%. The top's cells grew 14% from synthesis to the global
routes instead of 21%, and the floorplan script's growth factor became
1.14, which gave the top 52.2% in clean run 5.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - release 1.2
   * - partition core
     - 972 sites x 376 rows, 52.49 x 101.52 um
     - 944 sites x 376 rows, 50.98 x 101.52 um
   * - partition outline
     - 53.57 x 102.60 um, 5,496.1 um2
     - 52.06 x 102.60 um, 5,340.9 um2
   * - partition row
     - 8 x 53.57 + 7 x 4.03 = 456.77 um
     - 8 x 52.06 + 7 x 4.01 = 444.50 um
   * - die
     - 465.97 x 220.05 um, 102,536 um2
     - 453.65 x 219.78 um, 99,704 um2

The die of release 1.2 keeps 112.6 um of top region above the partitions.

Other limits
------------

SLVT cells are at most 28% of the cells at each level, and LVT is the first
flavour, for flops and clock buffers, except the top's clock spine and
branches. Channels between partitions are at
most 12 um. The throughput of one block every 6 cycles at any offset holds
with every port clock wandering by up to one period.

The project's own scripts measure what the sign-off command does not:
utilization as defined above, clock insertion and skew across both levels,
flat timing across the hierarchy, Gray-bus skew and delay, SLVT share, scan
shift through every chain of each level's final netlist, a timed hold and
setup check on every SI pin in ``shift``, a four-state reset simulation of
the control outputs, and the floorplan and scan targets.

RTL freeze
----------

The RTL of both levels was frozen at commit 8aaa61e, which widened the top's
scan ports for ten top chains. The routed layouts of port route 2 and top
route 2 and their sign-off runs come from this RTL. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test,
and its commit names it.

Release 1.1 (commit ad35c36) made one functional change, as an ECO. The
integration notes left the chip a hazard in scan: the banks' write and read
enables were not blocked while the chains shift, so every shift cycle wrote
all 16 banks with the shifting registers' contents and read them at random.
The change holds both enables of every bank low while scan_en is high and
connects scan_en from the top's pin to the 16 bank wrappers. It also holds
them low while the core's synchronized reset (core_rst_sync_n) is low,
because the first ECO run without that term showed, on the final netlist,
that the first core clock edge after scan_en falls still writes each bank
whose enable register the last scan load left high. The scan flops have no
asynchronous reset, and the core reset acts only at that edge (top ECO 1 in
the run records). In functional operation the term drops at most the one
access at the first edge of a core reset, which an enable register set
before the reset would have made. The ring restarts from its reset, and the
testbench's runs, core_reset among them, passed on the changed RTL as on
release 1.0's. For that release rtl/ kept the frozen RTL, so that the flow
rebuilt the routed database of release 1.0 exactly. The change was a patch
(eco/scan_bank_hold.patch in that commit) that make applied to a copy of
rtl/, which the testbench and the sign-off read, and a scripted stage
(flow/bf_top/bank_gate.tcl) added the gating to the routed top of release
1.0, which the sign-off held to that database. Release 1.1 is rebuilt from
its own commit, ad35c36.

Release 1.2 re-implements both levels, so the released RTL is the source
again. The change of release 1.1 is part of rtl/ (bf_sram_64x64.sv and
bf_top.sv), both levels are synthesized, placed and routed from rtl/, and
the flow has no gating stage and no frozen database. The eco stage
(flow/common/eco.tcl), now at both levels, repairs hold and setup by
flavour on the extracted wires of the routed database. The sign-off's planted faults in tests/faults/ apply to
rtl/bf_sram_64x64.sv, and each leaves one of the two enables ungated while
scan_en is high.
