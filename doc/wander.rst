Port clock wander
=================

Each partition's port clock runs at the core clock's mean rate with a phase
that is unknown and wanders by up to one period, independently of the other
seven port clocks. The partition's elastic buffer takes up the wander
(Specification, Sizes and margins, Elastic buffer), and the deskew line,
set once at training, keeps the eight ports on one sample instant. The
sustained run of the top's testbench (``+test=workload`` in
``tb/bf_top_tb.sv``) holds every port clock wandering from power-up to its
end and shows that no elastic buffer slips and that the eight ports stay
aligned.

Wander model
------------

Port clock N rises in slot k at (k + 2) T + phi_N(k), with T = 888.9 ps, and
``core_clk`` rises at (m + 1/2) T. The phase phi_N moves by a fixed step in
every slot between two bounds one period apart and turns back at each bound.
The bounds of port N start at 0.03 N T, so that no two ports share them, and
each port starts at its own random phase between them and in its own random
direction. Every port starts at a rate of 1,800 + 400 N ppm of the period a
slot. Even ports keep that rate, and odd ports draw a new rate between 1,500
and 5,000 ppm at every turn.

These rates are far above those of a real clock's wander. They take every
port across its whole range five to twelve times in the sustained traffic,
and a buffer can slip only at the ends of the range. The ADC data change at
a random point 50 to 400 ps after each port edge. Port N sends in slot k the
word of sample instant k - s_N, with lane skews s_N of 5, 13, 0, 20, 10, 2,
16 and 6 cycles, so that training must align the ports before any block is
right.

The plusarg ``+wander_periods=A`` widens every port's bounds to A periods
about its present phase once training is done. It is used only for the run
beyond the tolerance below.

What the run checks
-------------------

The sustained traffic is the 500 blocks (3,000 core cycles) that follow
training. The run checks them as follows.

- Every sample of every beat equals the trimmed sample of the sample
  instant and position that the ring order gives it.
- Alignment. In each beat, the samples of each partition must come from the
  sample instant of their ring cycle, which is the instant of the other seven
  partitions. A block in which any partition is off that instant in any beat
  counts as misaligned, and the bench names the offset that it finds within
  48 cycles.
- Elastic buffers. ``STATUS`` of the partitions is read in turn all through
  the traffic. Every read must show ``lane_up`` and the buffer running, with
  a synchronized fill within 4 to 8. ``SLIPS`` of every partition is read at
  the end and must be 0, and ``LANES``, ``TRAIN``, ``LAG`` and
  ``INTERVALS`` must be unchanged.
- Every block starts at the edge that the reference predicts, which with no
  timing-recovery command is every 6 cycles.
- The stimulus itself. Each port's phase, measured at its pin against an
  ideal clock from its first edge, must not span more than its amplitude.
  The widest span reached is reported.

Results
-------

The figures below are the FIGURE lines of the sustained run in the
sign-off of release 1.0, clean run 3 (``make signoff`` on commit 2d69261,
runs/clean_run_3.rst), where ``signoff run signoff/bf_top.toml --record``
and ``signoff run signoff/bf_port.toml --record`` ran the testbench on the
RTL. Both gave the same lines, and they equal, figure by figure, those of the
earlier runs of this testbench on commits 016bc57 and 43b0747. The
partition's configuration (``signoff/bf_port.toml``) tests the eight copies
of ``bf_port`` where they stand in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - figure
     - value
     - meaning
   * - ``sustained_cycles``
     - 3,000
     - core cycles of the sustained traffic
   * - ``blocks_checked``
     - 500
     - blocks checked for alignment
   * - ``misaligned_blocks``
     - 0
     - blocks with a partition off the others' sample instant
   * - ``samples_checked``
     - 128,000
     - samples compared with the reference
   * - ``sample_errors``
     - 0
     - wrong or missing samples in the run
   * - ``eb_slips``
     - 0
     - slips of the eight elastic buffers
   * - ``block_interval_cycles``
     - 6.000
     - mean interval from one ``fft_sob`` to the next

Per port, the figures ``wander_amplitude_ps_N``, ``wander_rate_ppm_N``
(the mean rate over the run), ``wander_start_ps_N``,
``wander_reached_ps_N``, ``eb_slips_N``, ``eb_fill_low_N`` and
``eb_fill_high_N`` give the following.

.. list-table::
   :header-rows: 1
   :widths: 10 15 13 13 15 10 24

   * - port
     - amplitude (ps)
     - rate (ppm)
     - start (ps)
     - reached (ps)
     - slips
     - synchronized fill
   * - 0
     - 888.9
     - 1,800
     - 35.6
     - 888.7
     - 0
     - 5 to 6
   * - 1
     - 888.9
     - 3,065
     - 359.1
     - 888.6
     - 0
     - 5 to 6
   * - 2
     - 888.9
     - 2,600
     - 624.9
     - 888.7
     - 0
     - 6 to 7
   * - 3
     - 888.9
     - 2,432
     - 960.0
     - 888.8
     - 0
     - 6 to 7
   * - 4
     - 888.9
     - 3,400
     - 540.5
     - 888.7
     - 0
     - 6 to 7
   * - 5
     - 888.9
     - 2,853
     - 492.5
     - 888.6
     - 0
     - 6 to 7
   * - 6
     - 888.9
     - 4,200
     - 798.2
     - 888.7
     - 0
     - 6 to 7
   * - 7
     - 888.9
     - 2,795
     - 565.3
     - 888.8
     - 0
     - 5 to 6

Every port reached a wander within 0.3 ps of the full period.

On the netlists
~~~~~~~~~~~~~~~

The sign-off's gate-level check repeats the bench on the synthesized and the
final netlist, four times on each (with all ones and with seeds 1 to 3 for
the initial register values). In clean run 3 the partition's sign-off ran
it on ``bf_port``'s netlists placed eight times in the top's RTL, and the
top's sign-off on the top's netlists with the partitions in RTL. Each of
these 16 runs ended with BENCH PASS and with the FIGURE lines of the
RTL run above, unchanged.

Margin in simulation
~~~~~~~~~~~~~~~~~~~~

In an RTL or zero-delay gate simulation the first synchronizer flop takes
the new pointer whenever it changes before the core edge, so the
synchronized fill depends on the port phase alone, and one period of wander
moves it by one entry. The run therefore reads two adjacent fills in each
partition, 5 to 6 or 6 to 7 around the start value of 6. The window of 4 to
8 also allows for the synchronizer's other value on a pointer that changes
close to the core edge, which such a simulation never produces. The run
shows each buffer inside its window with an entry to spare at each side.
That silicon keeps to the window rests on the derivation in the
Specification.

Two more runs were made once with the same binary as the run beyond the
tolerance, widening the wander after training. Neither slips.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``+wander_periods``
     - synchronized fill over the eight ports
     - slips
   * - 2
     - 5 to 8
     - 0
   * - 3
     - 4 to 8
     - 0

Beyond the tolerance
--------------------

``make wander-selftest`` (``tb/bench.mk``) builds the top's bench with
Verilator and runs the sustained run with ``+wander_periods=6``. The phase
then moves three periods to either side of where training left it, which
moves the synchronized fill by three entries, past the window at one end of
the range at least. The target passes only when the run ends with
``BENCH FAIL``, the check of the elastic buffers fails, and ``eb_slips`` is
above 0.

The run made on commit 016bc57 with this testbench reported the
following. Seven of the eight buffers slipped (``eb_slips`` 7, with
``eb_slips_N`` 1 for ports 1 to 7 and 0 for port 0), each port reached a
wander of 5,218 to 5,333 ps, and ``LANES`` read 0 at the end. The first lane
loss stopped the output after the block in flight, as Start-up and loss of
alignment in Interface requires, so 71 blocks were checked, the next block
was reported missing (``sample_errors`` 256) and no block came after it.
``misaligned_blocks`` was 0, because every slip was found before a wrong
word reached the output.

Run time
--------

In the run on commit 016bc57, the sustained run took 1.1 s of simulation and the nine
runs of the bench 12.9 s together, against the 40 s that the sign-off
allows. Before the alignment, fill and wander figures were added to the
bench, the same command gave 0.9 s and 12.9 s. ``signoff run --only
design,bench`` took 98 s for the top and 95 s for the partition, builds
included, and ``make wander-selftest`` 70 to 95 s, most of it the
build.
