Clean run 2: one make signoff from an empty build
=================================================

``make signoff THREADS=8`` ran on a clean clone of commit 43b0747 with an
empty build folder, from 09:40 UTC. Against clean run 1 (commit 0a69fe0) the
commit carries:

- the stage bodies that both levels share, moved into flow/common, with every
  stage output unchanged but one mirrored cell in the partition's tree stage;
- the partition bench at its pins as an extra bench of the partition's
  sign-off, and the Gray-bus report, the view-arc comparison and the proof of
  the scan-input exception as steps of ``make signoff``;
- at the top's global route, hold repaired to 25 ps instead of 15 ps, because
  the step from the estimated to the extracted wires took 14 ps of hold at FF
  in clean run 1;
- at the top's ECO stage, the logic of every path within 10 ps of failing
  swapped to SLVT, instead of only failing paths, because clean run 1 kept
  +0.7 ps of setup at SS;
- the top's SRAM clock buffers in SLVT, because clean run 1 gave 60.0 ps of
  clock slew at TT on the clock pin of ``u_bank_10``, on the limit.

The partition's stages up to its tree gave the same figures as in clean run
1 (placement -28.83 ps; tree +89.9 ps setup, +13.5 ps hold, 20,091 cells,
57.9%).

The run was stopped by hand during the top's global route, at 14:21 UTC,
and did not reach the sign-off steps of ``make signoff``. The partition's
sign-off was run by hand in the same clone, on the databases that the run
had built, and its release bars after it. Both are below.

Port route 4
------------

The partition's stages gave the same figures as port route 3 of clean run 1,
stage by stage (flow reports, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
     - utilization
     - time (s)
   * - placement
     - -28.83
     - not read
     - 
     - 
     - 149
   * - clock tree
     - +89.9
     - +13.5
     - 20,091
     - 57.9%
     - 135
   * - global route
     - +69.4
     - +14.2
     - 20,251
     - 58.1%
     - 507
   * - detailed route
     - 
     - 
     - 
     - 
     - 12,308
   * - final, extracted
     - +49.8
     - +12.2
     - 20,251
     - 58.1%
     - 128

The core clock reached the partition's registers at 175.7 to 199.6 ps at SS
(insertion 217.8 ps, skew 23.9 ps) and the port clock at 160.5 to 179.9 ps
(insertion 194.5 ps, skew 19.4 ps). The scan chains are those of clean run
1: two port chains of 585 and 584 flops with 32 falling-edge heads each, and
four core chains of 714, 713, 713 and 713 flops.

Detailed routing went through the same passes as in clean run 1 (8,973
violations after the first, 1,704, 1,227, 45, 8, 8, none after the
seventh), but took 12,308 s instead of 5,539 s: the first pass alone took
41 minutes and the seventh about 60. The run shared the machine with a CI
run for 26 minutes of it; the rest of the difference is the machine, which
also ran the top's placement in 966 s and its tree in 342 s (179 s in clean
run 1).

``signoff run signoff/bf_port.toml --record -j 4`` (13:30 to 14:04 UTC) on
these databases::

    SIGNOFF PASS bf_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +49.85 ps at SS, hold +12.23 ps at FF, die 5,496.1 um2 (goal at
most 5,500), cell area 3,063.7 um2, wire length 118,970 um, power 8.87 mW,
and mutants at 90.0% (all) and 90.0% (control) by the design's own bench
alone; with the partition's pin bench as an extra bench the one survivor is
``bf_port`` 95, whose reason is in the Specification, Mutation survivors.
The lock check reads not applicable in a clone outside the project's home;
``signoff lock`` in the project reads LOCK PASS. runs/signoff.csv holds the
partition's figures of this run.

``signoff run signoff/bf_port.toml --release -j 4 --out build/release/bf_port``
(14:04 to 14:36 UTC), right after it on the same databases and the figures
that it recorded::

    SIGNOFF PASS bf_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The record check passed with 81 of 81 figures. At the release the extra
bench does not count, so the mutants read 27 of 30 and 18 of 20, above the
bars of 85% and 70%; the survivors are 11, 14, 20 (all) and 95, 104
(control), each with its reason in the Specification, Mutation survivors.
The top's release run was not made.

Top route 4, stopped at global route
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - utilization
     - other
   * - placement
     - -71.00
     - not read
     - 
     - 
     - 966 s
   * - clock tree
     - +15.7
     - +12.2
     - 36,093
     - 52.1%
     - insertion 467.4 ps, skew 55.4 ps SS / 52.5 ps FF, 4,827 hold buffers, 342 s

At the tree stage the core clock reached the top's registers at 386.7 to
436.5 ps, the SRAM clock pins at 381.1 to 395.0 ps and the partitions' pins
at 387.0 to 427.2 ps at SS. The bank clock pins ended within 10.4 ps of
their target of 385.9 ps, 20 ps ahead of the registers' mean. The hold
buffers by class were: scan link 4,136, SRAM input 426, other register input
224, top input port 33, partition output 8 (clean run 1: 3,961, 307, 169, 33
and 11).

At global route, the hold repair at 25 ps found 4,873 endpoints below the
margin in ``func``, nearly all scan links, and inserted about one buffer an
iteration: 1,417 in 17 minutes. At that rate the stage would have taken
over an hour, and the top's detailed routing on this machine another one
to one and a half, so the run could not have ended inside the session. It
was stopped.

Trials at global route
~~~~~~~~~~~~~~~~~~~~~~

Two copies of the top's global-route stage ran from the run's tree database
(``5_cts.odb``) at 4 threads each, with hold margins of 15 ps and 20 ps and
nothing else changed. At 4 threads the router and the repairs do not repeat
the 8-thread run exactly, so these show causes, not the run's figures.

.. list-table::
   :header-rows: 1

   * - hold margin
     - endpoints under it before repair
     - outcome
   * - 15 ps
     - 142
     - 957 s; setup -19.5 ps at SS, hold -4.4 ps at FF after the final
       reroute; 4,969 hold buffers (scan link 4,244, SRAM input 426, other
       255, top input port 35, partition output 9)
   * - 20 ps
     - 2,273
     - 2,462 s; setup -19.5 ps at SS, hold -4.4 ps at FF after the final
       reroute, as at 15 ps; 7,049 hold buffers (scan link 5,896, other
       644, SRAM input 426, top input port 48, partition output 35)
   * - 25 ps (clean run 2)
     - 4,873
     - stopped after 1,417 buffers in 17 minutes

Before any repair the routed estimate read +8.4 ps of setup and +1.8 ps of
hold at FF. The two misses of the 15 ps trial, read in its path report:

- Setup, -19.5 ps: ``u_port_7/scan_port_out[0]`` to the top's output
  ``scan_port_out[14]`` in ``func``, through three BUFx3 that placement put
  on the long wire from the partition to the west edge (783.4 ps of arrival
  against 763.9 ps, with the 100 ps output delay that ``func`` gives the
  scan outputs).
- Hold, -4.4 ps at FF: the scan link ``u_ring/u_rotate/bank_word[680]`` to
  ``bank_word[755]/SI``, whose capture clock arrives 48.7 ps after its
  launch clock (23.9 ps of it given back as reconvergence pessimism).

Both come from the scan chains, not from the functional paths: scan links
join registers that the clock tree, built after the chains, puts on leaves
up to about 50 ps apart, so most hold buffers are scan links and their
margin moves with every change of the tree; and the scan outputs carry a
functional budget although they are read only in ``shift``. A larger hold
margin at global route treats the symptom at a cost of one repair iteration
a buffer, and here it did not even do that: the 20 ps trial spent 2,080 more
buffers and ended on the same two paths with the same slacks. The hold
repair reported no path under its margin when it ended, which points to the
electrical repair and the reroute that follow it; that was not traced
further, and the stage's last figures are not checked against the margin. What follows is for the next run: order the chains by clock leaf
once the tree stands, and give the scan outputs' ``func`` budget the same
treatment as the scan inputs' (a written reason and the case analysis of
``scan_en`` as proof), then judge both at global route.
