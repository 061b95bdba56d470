Runs
====

One row for each run that decided something. Slack is at SS in ``func``
with 5% OCV and the clock uncertainty, from the flow's report stage, with
ideal clocks before the clock tree and with extracted parasitics after
routing. Utilization counts standard cells
with taps, and at the top the partitions and SRAMs as hard blocks, over
the core.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 8 8 10 18

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area, utilization
   * - `port trial 1 <port_trial_1.rst>`_
     - placement
     - -13.0
     - -815.4
     - -7.4 (FF)
     - not routed
     - not routed
     - 17,667
     - 2,456 um2, 55.0%
   * - `port trial 2 <port_trial_2.rst>`_
     - placement
     - -12.8
     - -807.9
     - not read
     - not routed
     - not routed
     - 17,661
     - 2,456 um2, 55.0%
   * - `top trial 1 <top_trial_1.rst>`_
     - placement
     - -32.9
     - -16,711
     - not read
     - not routed
     - not routed
     - 36,526
     - 4,182 um2 of cells, 51.9%
   * - `port trial 3 <port_trial_3.rst>`_
     - placement, scan
     - -28.6
     - -1,826.9
     - not read
     - not routed
     - not routed
     - 18,104
     - 2,776 um2, 54.4%
   * - `port route 1 <port_route_1.rst>`_
     - GDS, sign-off
     - +58.2
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 21,536
     - 3,191 um2, 63.2%
   * - `top route 1 <top_route_1.rst>`_
     - GDS, sign-off
     - -141.1
     - -896.8
     - +0.9 (FF)
     - 0
     - 0
     - 32,923
     - 52.3%
   * - `port route 2 <port_route_2.rst>`_
     - GDS, sign-off
     - +37.9
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 20,039
     - 3,054 um2, 55.8%
   * - `top route 2 <top_route_2.rst>`_
     - GDS, ECO, sign-off
     - +15.4
     - 0
     - +4.4 (FF)
     - 0
     - 0 (router)
     - 36,526
     - 5,333 um2 of cells, 51.9%
   * - `views and tree trials <views_and_tree_trials.rst>`_
     - views, clock tree
     - see record
     - 
     - 
     - 
     - 
     - 
     - 
   * - `clean run 1 <clean_run_1.rst>`_, port route 3
     - GDS, sign-off
     - +49.8
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 20,251
     - 58.1%
   * - `clean run 1 <clean_run_1.rst>`_, top route 3
     - GDS, ECO, cut off in sign-off
     - +0.7
     - 0
     - +1.0 (FF)
     - 0
     - 0 (router)
     - 36,167 at global route
     - 52.1% at global route
   * - `clean run 2 <clean_run_2.rst>`_, port route 4
     - GDS, sign-off, release
     - +49.8
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 20,251
     - 58.1%
   * - `clean run 2 <clean_run_2.rst>`_, top route 4
     - clock tree, stopped at global route
     - +15.7
     - 0
     - +12.2 (FF)
     - not routed
     - not routed
     - 36,093
     - 52.1%
   * - `top route 5 <top_route_5.rst>`_
     - GDS, ECO, sign-off
     - +14.8
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 38,583
     - 52.3%
   * - `port trial 4 <port_trial_4.rst>`_
     - detailed route, stopped in its second pass
     - +43.4 at global route
     - 
     - +15.0 (FF) at global route
     - 0
     - 2,176 when stopped
     - 
     - 
   * - `clean run 3 <clean_run_3.rst>`_, port route 5
     - GDS, sign-off, release
     - +49.8
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 20,251
     - 58.1%
   * - `clean run 3 <clean_run_3.rst>`_, top route 6
     - GDS, ECO, sign-off, release
     - +14.3
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 38,583
     - 52.3%
   * - `top ECO 1 <top_eco_1.rst>`_, on the rebuilt base
     - bank gating (scan_en), SLVT ECO, GDS, sign-off
     - +15.1
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 38,631
     - 52.3%
   * - `top ECO 2 <top_eco_2.rst>`_, on the same base
     - bank gating (scan_en and core reset), SLVT ECO, GDS, sign-off
     - +15.1
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 38,633
     - 52.3%
   * - `clean run 4 <clean_run_4.rst>`_, bf_port
     - GDS, sign-off, release
     - +49.8
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 20,251
     - 58.1%
   * - `clean run 4 <clean_run_4.rst>`_, bf_top
     - base, bank gating, SLVT ECO, GDS, sign-off, release
     - +15.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 38,633
     - 52.3%
   * - `scan-link trials <scan_link_hold.rst>`_, bf_port
     - tree and global route from release 1.1's placement
     - +53.9
     - 0
     - +6.4 (FF)
     - 0
     - not routed
     - 18,556
     - 56.3% of the 972-site core
   * - `scan-link trials <scan_link_hold.rst>`_, bf_top
     - tree and global route from release 1.1's placement
     - +9.2
     - 0
     - +5.6 (FF)
     - 0
     - not routed
     - 34,060
     - 51.9%
   * - `clean run 5 <clean_run_5.rst>`_, bf_port
     - GDS, sign-off, release
     - +80.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 18,654
     - 58.1%
   * - `clean run 5 <clean_run_5.rst>`_, bf_top
     - GDS, sign-off (again after the fault patches), release
     - +12.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 34,376
     - 52.2%
   * - `clean run 6 <clean_run_6.rst>`_, bf_port
     - GDS, sign-off, release
     - +85.1
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 18,654
     - 58.1%
   * - `clean run 6 <clean_run_6.rst>`_, bf_top
     - GDS, sign-off, release
     - +16.5
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 34,501
     - 52.2%
   * - `hold-class trials <hold_class_margins.rst>`_, bf_port D
     - global route
     - +78.9
     - 0
     - +11.8 (FF)
     - not read
     - not routed
     - 18,628
     - 58.1%
   * - `hold-class trials <hold_class_margins.rst>`_, bf_top 3
     - final, no sign-off
     - +11.0
     - 0
     - +6.2 (FF)
     - 0
     - not read
     - 33,610
     - 52.1%
   * - `clean run 7 <clean_run_7.rst>`_, bf_port
     - GDS, sign-off, release
     - +86.2
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 18,628
     - 58.1%
   * - `clean run 7 <clean_run_7.rst>`_, bf_top
     - GDS, sign-off, release
     - +32.1
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 33,719
     - 52.1%
   * - `hold by flavour <hold_flavour_trials.rst>`_, bf_top 4
     - tree stage
     - +18.3
     - 0
     - +10.3 (FF)
     - not routed
     - not routed
     - 32,226
     - 52.0%
   * - `hold by flavour <hold_flavour_trials.rst>`_, bf_top 5
     - global route
     - +11.6
     - 0
     - +11.7 (FF)
     - 0 (first route)
     - not routed
     - 32,056
     - 52.0%
   * - `clean run 8 <clean_run_8.rst>`_, bf_port
     - GDS, sign-off
     - +84.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 18,628
     - 58.1%
   * - `clean run 8 <clean_run_8.rst>`_, bf_top
     - GDS, sign-off failed (clock slew at TT)
     - +37.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 32,138
     - 52.0%
   * - `clean run 9 <clean_run_9.rst>`_, bf_port
     - GDS, sign-off
     - +84.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 18,628
     - 58.1%
   * - `clean run 9 <clean_run_9.rst>`_, bf_top
     - GDS, sign-off failed (scan_en port buffer in shift)
     - +25.9
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 32,107
     - 52.0%
   * - `clean run 10 <clean_run_10.rst>`_, bf_port
     - GDS, sign-off (clean run 9's databases)
     - +84.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 18,628
     - 58.1%
   * - `clean run 10 <clean_run_10.rst>`_, bf_top
     - GDS, sign-off, release 1.3
     - +22.5
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 32,216
     - 52.0%
   * - `top trial 3 <top_trial_3.rst>`_, bf_top
     - GDS, flow report; rejected (core_clk skew 101.6 ps)
     - +19.9
     - 0
     - -3.1 (FF)
     - 0
     - 0
     - 32,216
     - 52.0%
   * - `top trial 4 <top_trial_4.rst>`_, bf_top
     - GDS, flow report; not signed off (core_clk skew 91.7 ps, check-clocks)
     - +21.7
     - 0
     - -0.4 (FF)
     - 0
     - 0
     - 32,234
     - 52.0%
