Interface
=========

Lizardite-BF is seen from outside through the pins of ``bf_top``: eight ADC
sub-ports on the south edge, the block output to the FFT on the north edge,
and the clock, reset, APB3, timing-recovery and scan pins on the west edge.
The partition ``bf_port`` is hardened once and placed eight times, and its
pins are specified here as well because it is signed off on its own. Times
are given in ``core_clk`` cycles unless stated, and an *edge* is a rising
edge of ``core_clk``.

Top-level pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - pin
     - dir
     - edge
     - function
   * - ``core_clk``
     - in
     - west
     - core clock, 888.9 ps
   * - ``core_rst_n``
     - in
     - west
     - core reset, active low, asynchronous
   * - ``port_clk_0`` .. ``port_clk_7``
     - in
     - south
     - port clock of partition N, 888.9 ps, asynchronous to every other clock
   * - ``port_rst_n_0`` .. ``port_rst_n_7``
     - in
     - south
     - port reset of partition N, active low, asynchronous
   * - ``adc_data_0[63:0]`` .. ``adc_data_7[63:0]``
     - in
     - south
     - eight 8-bit two's complement samples per port cycle, sample j in
       bits [8j+7:8j]; they change 50 to 400 ps after ``port_clk_N`` rises
   * - ``apb_clk``
     - in
     - west
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - west
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - west
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - west
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - west
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - west
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - west
     - end of access and error response
   * - ``tr_valid``, ``tr_advance``
     - in
     - west
     - timing-recovery command: advance when ``tr_advance`` is 1, retard when 0
   * - ``fft_data[1023:0]``
     - out
     - north
     - 64 complex samples a beat, sample i in bits [16i+15:16i], I in the
       upper byte and Q in the lower
   * - ``fft_valid``
     - out
     - north
     - a beat is present
   * - ``fft_sob``
     - out
     - north
     - the beat is the first of a block, high only with ``fft_valid``
   * - ``scan_en``
     - in
     - west
     - scan shift enable, 0 in functional mode; from release 1.1 it also
       holds every bank's write and read enables low, as the core's
       synchronized reset does, so the banks keep their contents through a
       shift, and through the first edge after it when the core reset is
       held across that edge (doc/integration.rst, scan)
   * - ``scan_port_in[15:0]``, ``scan_port_out[15:0]``
     - in, out
     - west
     - port-domain chains, bits 2N+1 and 2N for partition N
   * - ``scan_core_in[41:0]``, ``scan_core_out[41:0]``
     - in, out
     - west
     - core-domain chains, bits 4N+3 to 4N for partition N, bits 41 to 32
       for the top
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - west
     - APB-domain chain

Scan outputs are held low until the chains are inserted. Every output except
the scan outputs comes straight from a register.

Partition pins
--------------

``bf_port`` has one port domain (``port_clk``) and one core domain
(``core_clk``). Its core-side pins are registered inside the partition and
at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - pin
     - dir
     - edge
     - function
   * - ``port_clk``, ``port_rst_n``, ``adc_data[63:0]``
     - in
     - south
     - as ``port_clk_N``, ``port_rst_n_N`` and ``adc_data_N`` of the top
   * - ``core_clk``
     - in
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - north
     - core-domain reset from the top, active low, synchronous to ``core_clk``
   * - ``cfg_valid``
     - in
     - north
     - register request, one cycle
   * - ``cfg_write``
     - in
     - north
     - 1 for a write
   * - ``cfg_addr[3:0]``
     - in
     - north
     - register word index
   * - ``cfg_wdata[31:0]``
     - in
     - north
     - write data
   * - ``cfg_arm``
     - in
     - north
     - training arm, one cycle; clears the lane fault
   * - ``cfg_delay[4:0]``
     - in
     - north
     - deskew delay in cycles, 0 to ``DESKEW_DEPTH`` + 1
   * - ``sts_rdata[31:0]``
     - out
     - north
     - read data of the last read request
   * - ``lane_data[63:0]``
     - out
     - north
     - trimmed samples, sample j in bits [8j+7:8j]
   * - ``lane_valid``
     - out
     - north
     - ``lane_data`` comes from a running elastic buffer
   * - ``lane_mark``
     - out
     - north
     - the word at ``lane_data`` matched the alignment pattern before its
       trim
   * - ``lane_up``
     - out
     - north
     - the elastic buffer runs and no fault has occurred since the last arm
   * - ``scan_en``, ``scan_port_in[1:0]``, ``scan_core_in[3:0]``
     - in
     - north
     - scan
   * - ``scan_port_out[1:0]``, ``scan_core_out[3:0]``
     - out
     - north
     - scan, held low until insertion

A request at the pins in cycle k (``cfg_valid`` sampled at edge k) is
registered at edge k, performed at edge k+1, and its read data is on
``sts_rdata`` from edge k+1 until the next read. A read of a word with
no register returns 0. ``cfg_delay`` and ``cfg_arm`` take effect one edge
after they are sampled. A request or ``cfg_arm`` sampled at edge P, the
first edge with ``core_rst_n`` sampled high, is ignored, and ``cfg_delay`` is
taken from edge P + 1. ``lane_data``, ``lane_valid`` and ``lane_mark``
have the same latency from the elastic buffer in every partition, so a word
that leaves the eight buffers in one cycle with equal deskew delays leaves
the eight partitions in one cycle.

Lane outputs
~~~~~~~~~~~~

The word on the lane pins at edge e left the elastic buffer at edge
e - 4 - D, where D is the ``cfg_delay`` sampled at edge e - 4. While
``lane_valid`` is high, consecutive edges carry consecutive words of the
port, trimmed, so that a change of ``cfg_delay`` by n repeats n words (a
longer delay) or skips them (a shorter one). ``lane_valid`` stays high
through such a change as long as the buffer has run for more cycles than the
new delay. ``lane_mark`` is high only with ``lane_valid``, for a word that
equals the pattern in effect when the word left the buffer. A ``TRIM_j``
write sampled at edge k applies its offset to words on the pins from edge
k+2 and its gain from edge k+4. ``lane_data`` is undefined while
``lane_valid`` is low.

The buffer starts 8 cycles after the core side sees both the core reset and
the port reset released, and 8 cycles after it stops on a slip. A start at
edge S (the first edge with the buffer running) puts its first word on the
pins at edge S + 5 + D. Every stop flushes the deskew line and the trim
stages, so that no word read before it reaches the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - ``lane_valid``, ``lane_mark``, ``lane_up``
   * - ``core_rst_n`` sampled low at edge k
     - all three low from edge k+1, whatever the delay, for as long as
       ``core_rst_n`` is sampled low. ``sts_rdata`` is 0 from edge k+1 until
       the first read after the release.
   * - ``core_rst_n`` sampled high again from edge P, the port running
     - the buffer starts at edge P+8 and ``lane_valid`` rises at edge
       P + 13 + D. ``lane_up`` stays low until an arm, because the core
       reset sets the lane fault.
   * - slip found in the cycle after edge s
     - all three low from edge s+1. The buffer starts again at edge s+9, so
       ``lane_valid`` rises 13 + D edges after it fell if the port runs.
   * - ``port_rst_n`` falls
     - all three low from the third or fourth ``core_clk`` edge after the
       third ``port_clk`` edge of the reset
   * - ``port_rst_n`` rises
     - the port side writes from its fifth ``port_clk`` edge, which the core
       side sees at the second or third ``core_clk`` edge after it (edge R).
       The buffer starts at edge R+8 and ``lane_valid`` rises at edge
       R + 13 + D.
   * - ``cfg_arm`` sampled at edge a
     - the lane fault is cleared if the core side sees both resets released
       and no slip found in the cycle after edge a. ``lane_up`` then rises
       at edge a+1 if the buffer runs, and otherwise at its start S, 5 + D
       edges before ``lane_valid``.

``lane_valid`` and ``lane_up`` fall on these events only, except that a
new delay longer than the buffer's run so far takes ``lane_valid`` low until
the line holds words of the run again. A stopped port clock drains the
buffer into a slip, and then into one slip after each start, each before the
start's first word reaches the pins, so ``lane_valid`` stays low until the
clock runs again.

Sample and ring numbering
-------------------------

Each core cycle carries 32 complex samples of one polarization. Partition k
(k = 0 to 3) carries I samples 8k to 8k+7 and partition 4+k carries the Q
samples of the same numbers, sample 8k+j in lane j. The ring holds 4,096
complex samples. Ring sample n is kept in bank (n/4) mod 16, at address
(n/64) mod 64, in bits [16p+15:16p] with p = n mod 4. After a restart, ring
cycle c (c = 0, 1, 2 ...) writes ring samples 32c to 32c+31, which is the
samples of one aligned core cycle, into banks 0 to 7 when c is even and 8 to
15 when c is odd, at address (c/2) mod 64.

Block output
------------

A block is 256 consecutive ring samples from its start S, sent as four beats
of 64 samples with ``fft_valid`` high and ``fft_sob`` high on the first beat.
Beat b carries samples S+64b to S+64b+63, sample S+64b+i on
``fft_data[16i+15:16i]``. The four beats of a block are on consecutive
cycles. Between blocks ``fft_valid`` is low for one to three cycles.

The nominal start step is 192 samples, so each block repeats the last 64
samples of the block before. The nominal interval from one ``fft_sob`` to
the next is 6 cycles, which matches the rate at which the ring is written.

Timing recovery
~~~~~~~~~~~~~~~

A command is ``tr_valid`` high at an edge, with ``tr_advance`` 1 to advance
or 0 to retard. Commands are never refused and add up. Commands are ignored while no
blocks are being issued. Let B be the edge at
which the output register loads the first beat of a block n. Every command sampled at
an edge from B-10 to B-5 (or, in general, after the previous block's
sampling window closed, up to and including B-5) moves the start of block
n+1: each advance adds one to its step and each retard takes one away. A
command sampled at B-4 moves block n+2. The decision for block n+1 is made
in the cycle after edge B-5, and that cycle's command is part of it.

Lag regulation
~~~~~~~~~~~~~~

The lag L of a block is the number of ring samples whose SRAM write edge
comes before the SRAM read edge of the block's read slot 0 (the single-word
read, counted whether or not it is needed), less the block's start S. Ring
cycle c is sampled into the write registers at edge R+c, where R is the
restart edge, and written at edge R+c+1. Every block is read correctly for
128 <= L <= 4,035, the window that the reference model finds by trying every
start offset. Each restart starts the first block at L = 2,080. Without commands L stays constant, each net advance shortens it by
one sample and each net retard lengthens it by one. The sequencer therefore
adjusts the interval to the next block: with P = L less the net command
count of the decision,

.. list-table::
   :header-rows: 1

   * - condition
     - interval to the next ``fft_sob``
     - next lag
   * - P < 192
     - 7 cycles
     - P + 32
   * - 192 <= P <= 3,968
     - 6 cycles
     - P
   * - P > 3,968
     - 5 cycles
     - P - 32

L therefore stays within 160 to 4,000. Long and short intervals are counted
in ``INTERVALS``. A sustained stream of net advances gives one 7-cycle
interval in every 32 net advances once the lower threshold is reached, which
is the rate that the FFT must accept.

Start-up and loss of alignment
------------------------------

After reset the output is invalid. Software writes the alignment pattern to
every partition, then arms training. Training completes as described under
``Training`` below, the ring restarts, and the first block is output 71
cycles after the restart edge R. When any ``lane_up`` falls, the block in
flight is finished, no new block starts, and training is needed again. A
block is in flight from its decision, at edge B - 4 of the block before
(Timing recovery). Every block decided up to one edge after ``lane_up``
falls at the partition pins is sent whole. Samples of that last block that
entered the ring after the lane went down are undefined.

Training
--------

Writing 1 to ``TRAIN.ARM`` arms training. Arming stops the ring after the
block in flight, sets every ``cfg_delay`` to 0, pulses ``cfg_arm`` to every
partition, and waits 8 cycles. It then records, for each lane, the cycle of
the first ``lane_mark`` with ``lane_valid`` and ``lane_up`` high. Once every
lane has a mark, the spread is the latest arrival less the earliest. A
measured spread above ``DESKEW_DEPTH`` + 1 (31 at the chosen depth of 30) is
a training error. Otherwise each lane's delay is set to the latest arrival
less its own, and after 8 more cycles the next ``lane_mark`` in any lane
must arrive in all eight lanes in the same cycle. If it does, the lanes are
trained and the ring restarts. If it does not, or if any ``lane_up`` is low
after the first 8 cycles (a lane already down at the arm counts), training
ends with an error. Training has no time-out: while a lane gives no mark,
``TRAIN`` stays armed. The alignment pattern must not repeat within 2 x
(``DESKEW_DEPTH`` + 1) + 1 cycles (63 at depth 30, so its period is at least
64), and must not occur in the sample data.

Writing ``TRAIN.ARM`` while armed or trained starts training again from the
beginning. With a spread that Integration allows, an arm that falls between
the lanes' copies of one pattern gives a training error, and software arms
again. Training reports a lane spread of ``DESKEW_DEPTH`` + 2 as an error. A
wider spread, which Integration forbids (Alignment pattern), is reported at
every arm when the pattern period exceeds it by more than
``DESKEW_DEPTH`` + 1. Otherwise, depending on when the arm falls, it is
reported or trained with some lanes a whole number of pattern periods out.
Commands sampled from the restart edge R up to the decision for block 1 all
move block 1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``port_rst_n_N``
     - The partition stops writing its elastic buffer. The write pointer
       holds for the first six port cycles of the reset, so the core side
       sees the reset before the pointer changes, and is then cleared. The
       core side sees the reset through a synchronizer, stops reading,
       clears its deskew line, sets the lane fault and drops ``lane_up``.
       After the reset ends the port side writes from the fifth
       ``port_clk`` edge on, and the core side restarts its buffer 8 cycles
       after it sees the reset end. Slips are not counted while the lane
       fault is set. The top behaves as under loss of alignment.
   * - ``core_rst_n``
     - Every core control register takes its reset value, the output is
       invalid, commands are ignored, and training is needed. An APB access
       in flight ends with ``apb_pslverr``, and accesses made while the core
       is in reset end with ``apb_pslverr`` without waiting. The core side
       holds its acknowledge high from its reset until 63 cycles after the
       release and until it has seen the request low, so that a request that
       the APB side raises before it sees the reset is never performed. The
       first access after a core reset can therefore have up to 8 wait
       states.
   * - ``apb_rst_n``
     - The APB slave idles and its handshake returns to idle. Core
       registers keep their values. A write that was in flight is either
       done completely or not at all.

Each reset pin is synchronized in its own domain (asynchronous assertion,
synchronous release) and then passes two more registers, so that every
register of the domain sees the reset assert and release at the same edge.
A reset therefore acts two or three cycles of its domain after the pin falls.
``core_rst_n`` and ``port_rst_n_N`` then last at least two cycles of their
domain, however short the pulse. ``apb_rst_n`` must stay low across at least
three rising edges of ``apb_clk``, and every reset pin must do so with its
own clock running at power-up.

APB3
----

A setup phase (``apb_psel`` high, ``apb_penable`` low) starts a request to
the core domain, and so does an access phase whose setup phase fell in the
APB reset, and ``apb_pready`` is low until the core domain has answered.
With the core running an access has 3 wait states, and 4 when it follows
another access directly, because a new request waits for the previous
acknowledge to be seen low. An access while the core is in reset ends with
``apb_pslverr`` and no wait state. An access whose setup phase fell in the
APB reset while the core is in reset ends with ``apb_pslverr`` at the sixth
``apb_clk`` edge after ``apb_rst_n`` rises. ``apb_pslverr`` is high with
``apb_pready`` for an unmapped address, a read of the broadcast window, or a
core domain that is in reset, or enters reset, while the access is in
flight. ``apb_prdata`` is 0 when an access ends with ``apb_pslverr``, read
or write, and when a write ends. Writes to read-only registers are ignored
without an error. A new request is not started until the previous
acknowledge has been seen low, so back-to-back accesses are served in order.

Registers
---------

Bits that a table does not name read 0, and writes to them change nothing.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``TRAIN``
     - RW
     - write: [0] ARM (1 arms). read: [0] armed, from the arm until
       training ends; [1] trained, until the next arm, a core reset or the
       fall of any ``lane_up``; [2] error, until the next arm or a core
       reset; [3] running (the ring runs, from the restart until the last
       read of the final block)
   * - 0x004
     - ``LANES``
     - RO
     - [7:0] ``lane_up`` of partitions 0 to 7
   * - 0x008
     - ``SPREAD``
     - RO
     - [5:0] spread of the last training, saturating at 63
   * - 0x00C
     - ``LAG``
     - RO
     - [12:0] lag L that the last block decision chose for the next block
       (2,080 after a restart, 0 after reset)
   * - 0x010
     - ``INTERVALS``
     - RW
     - [15:0] 7-cycle intervals, [31:16] 5-cycle intervals, each saturating;
       a write of any value clears both
   * - 0x020
     - ``DELAY_LO``
     - RO
     - deskew delays of partitions 0 to 3 in bits [4:0], [12:8], [20:16],
       [28:24]
   * - 0x024
     - ``DELAY_HI``
     - RO
     - deskew delays of partitions 4 to 7, same layout
   * - 0x100 + 0x40 N + 4 w
     - partition N
     - as below
     - word w of partition N, for w = 0 to 12
   * - 0x300 + 4 w
     - broadcast
     - WO
     - a write goes to word w of all eight partitions, w = 0 to 12

Every other address, and words 13 to 15 of a partition window, is unmapped.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - word
     - name
     - access
     - bits
   * - 0 to 7
     - ``TRIM_j``
     - RW
     - [8:0] gain of lane j, unsigned, 256 is 1.0 (reset 0x100); [23:16]
       offset of lane j, two's complement (reset 0)
   * - 8
     - ``PATTERN_LO``
     - RW
     - alignment pattern bits [31:0] (reset 0)
   * - 9
     - ``PATTERN_HI``
     - RW
     - alignment pattern bits [63:32] (reset 0)
   * - 10
     - ``STATUS``
     - RO
     - [0] ``lane_up``, [1] buffer running, [2] port out of reset, as the
       core side sees it (on a port reset it falls one edge before [0] and
       [1]), [3] lane fault, [7:4] synchronized fill while the buffer runs
       (low four bits; undefined while it is stopped), [12:8] deskew delay
   * - 11
     - ``SLIPS``
     - RW
     - [15:0] slips, saturating; a write of any value clears it
   * - 12
     - ``OFFSET``
     - RO
     - [23:0] running offset estimate, 19 bits in two's complement,
       sign-extended to bit 23 (reset 0; slips and port resets leave it)

Trim
~~~~

Lane j of a partition computes, from the sample x and its ``TRIM_j`` gain g
and offset o, y = sat(floor((x g + 128) / 256) + o), where sat limits to -128
to 127. The offset estimate A is updated every cycle in which the buffer
output is valid, by A = A + s - floor(A / 256), where s is the sum of the
eight raw samples of that word. A is 2,048 times the mean raw sample in the
steady state.

Elastic buffer
~~~~~~~~~~~~~~

The synchronized fill is the synchronized write pointer less the read
pointer. At a start at edge S the read pointer is loaded with the
synchronized write pointer of the cycle before S less 5, so the fill after S
is 6 when the port wrote one word in that cycle and 5 when its clock has
stopped. A synchronized fill outside 4 to 8 is a slip: the buffer stops,
the lane fault is set, ``SLIPS`` counts it if the fault was clear, and the
buffer restarts 8 cycles later. A port clock that misses a few edges without
a reset can leave the fill inside 4 to 8 (up to two edges for a port at the
far end of its wander), so ``port_rst_n`` must be asserted around any
interruption of the port clock.

Requests on one resource in one cycle
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write to ``SLIPS`` in the cycle of a counted slip
     - the counter is cleared and the slip is counted, so it reads 1
   * - a write to ``INTERVALS`` in the cycle of a long or short interval
     - cleared, and that interval is counted
   * - ``cfg_arm`` sampled at edge s, when a slip is found in the cycle
       after edge s
     - the fault stays set. An arm sampled at s + 1 clears it.
   * - a command in the decision cycle (sampled at B-5)
     - moves block n+1 (see timing recovery)
   * - ``TRAIN.ARM`` written while training or trained
     - training starts again; the ring stops after the block in flight
   * - an APB access during a core reset
     - ends with ``apb_pslverr``, returns 0 on a read, and writes nothing
   * - an APB access in the first cycle after a core reset ends
     - ``apb_pslverr`` if the core side has not yet seen its reset end
       through the synchronizer, otherwise served normally
   * - an APB access in flight when ``apb_rst_n`` asserts
     - the write is done completely or not at all; the access is not
       answered
   * - a ring write and an SRAM read of one address in one edge
     - cannot occur while L is within 128 to 4,035
