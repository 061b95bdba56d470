Top route 5: the top's tree and routing stages again, with the hold margins moved
==================================================================================

Top route 5 ran ``make gds-top THREADS=8`` at commit b895732 in the project's
own build folder, from 15:33 to 17:50 UTC. The folder held the databases of
clean run 2 (commit 43b0747): the partition of port route 4 with its views,
and the top's stages up to placement. Their inputs had the same content at
b895732, so the stages' keys held and only the top's tree, global route,
routing, ECO, final and GDS stages ran. This is therefore not a clean run:
the partition and the top's placement come from clean run 2's build, not from
an empty folder.

Against clean run 2 the commit changes two files:

- flow/bf_top/cts.tcl: hold repaired at the tree stage to 20 ps instead of
  15 ps, 2 ps over the global route's margin, because the paths repaired at
  the tree stage to 15 ps read 15 to 20 ps on the global routes, where the
  20 ps trial found 2,273 endpoints under its margin and the router's hold
  repair inserted one buffer an iteration;
- flow/bf_top/grt.tcl: hold repaired to 18 ps at global route (clean run 2:
  25 ps, which did not end), to cover the 14 ps of hold at FF that the step
  to extracted wires took in top route 3 with 4 ps in hand; and a second
  round of setup and hold repair with its own reroute after the first,
  because in both trials of clean run 2 the reroute after the hold repair
  moved the timing to -19.5 ps setup and -4.4 ps hold after the repair had
  left nothing under its margin.

Stages
------

Flow reports, ``func``, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
     - utilization
     - other
   * - clock tree
     - +15.7
     - +17.7
     - 38,280
     - 52.2%
     - 466 s; insertion 467.3 ps, skew 55.2 ps SS / 52.4 ps FF, 7,014 hold
       buffers
   * - global route, routed estimate before repair
     - +5.1
     - +9.3
     - 
     - 
     - 
   * - global route, after round 1
     - +9.2
     - +18.0
     - 
     - 
     - 41 endpoints under 18 ps in ``func``, none in ``shift``
   * - global route, after round 2
     - +9.2
     - +18.0
     - 38,583
     - 52.3%
     - 1,093 s; no overflow; insertion 503.2 ps, skew 63.3 ps SS / 60.5 ps
       FF; 7,053 hold buffers
   * - detailed route
     - 
     - 
     - 
     - 
     - 5,706 s; violations after each pass 12,390, 1,851, 1,167, 54, 10,
       9, 9, 0; 644,034 um of wire
   * - ECO, extracted, at its start
     - +0.3
     - +6.2
     - 
     - 
     - 227 s; one failing endpoint within the 10 ps margin, 3 cells to SLVT
   * - final, extracted
     - +14.8
     - +6.2
     - 38,583
     - 52.3%
     - 454 s; insertion 484.8 ps, skew 60.9 ps SS / 58.3 ps FF

The second round at global route found nothing to repair: with the tree
stage at 20 ps, round 1's reroute already left +9.2 ps of setup and +18.0 ps
of hold, so this run does not show whether the second round is needed, and
it stays as a guard that costs one timing update when it finds nothing. The
step from the global routes to the extracted wires took 11.8 ps of hold at
FF (+18.0 to +6.2 ps) and 8.9 ps of setup at SS before the ECO stage (+9.2
to +0.3 ps), as in top route 3 (14 ps and 7 ps).

Hold buffers by class at the tree stage: scan link 5,959, SRAM input 560,
other register input 395, partition output 55, top input port 45 (clean run
2, at 15 ps: 4,136, 426, 224, 8 and 33). After global route: scan link
5,986, SRAM input 560, other register input 402, partition output 60, top
input port 45. The scan links take 85% of them, as before.

The core clock after routing (final report, SS): the top's registers at
397.3 to 441.0 ps, the SRAM clock pins at 397.1 to 416.5 ps, the
partitions' clock pins at 415.1 to 458.0 ps (FF: 271.9 to 305.1, 263.2 to
273.6, 290.2 to 321.6 ps). The worst clock pin slew at TT is 50.5 ps, at
the SRAM clock pins (``u_bank_5/u_macro/rclk``), against 60 ps
(reports/clock_slew.rpt).

The project's checks
--------------------

Run by hand on the run's final databases, one after another at 4 threads,
from 17:51 to 18:31 UTC, while the first sign-off ran:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make check-flat-timing``
     - FLAT TIMING PASS
     - setup +11.6 ps at SS in ``func`` (``u_port_7/u_regs/sts_rdata[1]``
       to ``u_regs/response_rdata[1]``), +364.4 ps in ``shift``; hold
       +6.2 ps at FF in both modes, +32.0 ps at SS; the proof of the scan
       input exception holds: in ``func`` the 16 ports at the top and the 2
       of the partition reach only SI pins whose SE the case analysis holds
       at 0, with no setup path timed and every hold path timed
   * - ``make check-clocks``
     - CLOCKS PASS, VIEW CLOCKS PASS
     - core_clk over 29,456 sinks of both levels: insertion 494.0 ps at SS,
       skew 61.9 ps at SS and 58.2 ps at FF; port_clk insertion 187.5 ps,
       skew 24.0 ps at SS; the views' clock-tree arcs equal the partition's
       own trees at SS, TT and FF (0.0 ps apart)
   * - ``make gray-report``
     - GRAY PASS
     - skew 69.8 ps and delay 107.9 ps at SS in the partition alone, 72.0 and
       107.9 ps in each of the eight copies flat; 34.1 / 54.1 and 35.6 /
       54.1 ps at FF (doc/gray_bus_report.rst)
   * - ``make check-slvt``
     - SLVT PASS
     - 21.4% of the partition's cells, 19.7% of the top's, without taps
   * - ``make check-floorplan-top``
     - FLOORPLAN PASS
     - 51.6% at placement
   * - ``make check-final-port``, ``check-final-top``
     - FLOORPLAN FAIL, then PASS
     - 58.1% and 52.3%: the script held the final databases to at most 58%
       and 52%, where the plan asks for the figure within a point; after the
       fix (commit b8f8f6a) both pass, and the final check fails on the
       placed partition at 52.1%
   * - ``make scan-shift-top``
     - SCAN PASS
     - 59 of 59 chains, 38,756 flops

Core clock by group after routing (flat, SS, arrivals midway between early
and late): the top's registers 396.9 to 440.6 ps (mean 416.7), the SRAM
clock pins 396.8 to 416.2 ps (mean 407.7), the partitions' registers 428.0
to 458.7 ps (means 440.7 to 447.6). The partitions are fed about 27 ps
after the top's registers on average, within the 100 ps.

Sign-off
--------

``make signoff-top`` (``signoff run signoff/bf_top.toml --record``) ran
twice on the run's databases.

The first, from 17:51 UTC with the configuration of commit b895732, read
SIGNOFF FAIL with 27 checks passed and two failed:

- ``crossings``: ``unlisted/func: 16 crossings with no [[crossing]] entry:
  scan_port_in[11] (asynchronous) to u_port_5.scan_port_in[1]
  (port_clk_5) ...``. The ``func`` false path for setup on the port chains'
  scan inputs, added after top route 2, makes them asynchronous inputs to
  the check, which cannot see inside the partition's view to the SI pins
  behind them. Commit 8b5750d lists them as a ``static`` crossing in
  ``func`` with the reason and the proof that the exception already has;
  ``signoff run signoff/bf_top.toml --only crossings`` then passed (9 of 9).
- ``levels``: ``bf_port: no run of its own has judged this GDS``. The
  partition's sign-off of clean run 2 had been written to another folder
  (``--out``), so the build folder had no run of the partition under
  build/signoff. Its report (SIGNOFF PASS, 26 checks, on the same GDS,
  netlist and database by their SHA-256 in the report) was copied to
  build/signoff/bf_port; the partition was not judged again.

The second, from 18:39 UTC at commit b8f8f6a, read::

    SIGNOFF PASS bf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +14.76 ps at SS and hold +6.15 ps at FF in both modes, die
102,536 um2 (goal at most 103,000), utilization 52.3%, power 245.0 mW (the
eight partitions at the 8.87 mW of their own run, the 16 SRAMs at 9.2 mW
each, so an estimate), IR drop 0.90% (limit 1.5%), the check's clock slew
figure 39.5 ps (limit 60 ps at TT), DRC clean on 217 of the die's 1,081 windows, LVS and
routing clean, mutants 28 of 30 and 18 of 20 (survivors 19, 25, 92 and 106,
each explained in the Specification under Mutation survivors), coverage
99.7% of lines and 99.6% of branches. runs/signoff.csv holds these figures.
The run took 2,600 s, most of it in DRC (2,572 s).

``make handoff`` then wrote all 18 views of both levels from these
databases (build/handoff).

Release bars
------------

``signoff run signoff/bf_top.toml --release --out build/release/bf_top``
then ran at commit f842cf6 on the same databases, from 19:29 to 20:29 UTC
beside a CI run::

    SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record check at 81 of 81 figures against runs/signoff.csv, and the
same slack, mutant and coverage figures as above. The partition's release
bars passed in clean run 2 (27 checks). Both levels' release bars thus pass
on the present layouts; release 1.0 still waits for a clean run.

What is left
------------

The result signs off both levels, but not from one ``make signoff`` on an
empty build folder: the partition and the top's placement are clean run 2's,
and the top's later stages ran from them. Release 1.0 waits for such a run.
