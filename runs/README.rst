Runs
====

Each row is one run of the flow on one level, at the slow corner with 5% derates and 3% setup
uncertainty from the flow SDC. Slack is in ps on ASAP7 and in ns on IHP, as each kit's Liberty gives
it. Until the clock tree is built, clocks are ideal and hold is only indicative. Overflow and DRC are
left empty until routing runs. The first five runs are at TAPS = 12 (ASAP7) and 8 (IHP), the later
ones at 8 and 4. The records named in the last column say what each run decided. ``signoff.csv`` holds the main
figures of the signed-off layouts, as ``signoff run --record`` writes them, and the sign-off command compares each
later run with it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - scan enable chained by repair
     - asap7
     - global placement
     - -1786 ps
     - -5.1e6 ps
     -
     -
     -
     - 9,202 um2
     - ``scan_enable_tree.rst``
   * - first placement
     - ihp
     - placement
     - -0.043 ns
     - -0.097 ns
     - 0.229 ns
     -
     -
     - 827,196 um2
     - ``placement.rst``
   * - every placer buffer stripped
     - ihp
     - placement
     - -0.445 ns
     - -13.568 ns
     - 0.228 ns
     -
     -
     - 833,902 um2
     - ``scan_enable_tree.rst``
   * - trees on high-fanout nets only
     - asap7
     - placement
     - -1.4 ps
     - -3.1 ps
     - 11.9 ps
     -
     -
     - 8,550 um2
     - ``placement.rst``
   * - trees on high-fanout nets only
     - ihp
     - placement
     - -0.107 ns
     - -0.478 ns
     - 0.228 ns
     -
     -
     - 833,902 um2
     - ``placement.rst``
   * - TAPS 8 and 4, tree threshold 64
     - ihp
     - placement
     - -0.358 ns
     - -2.186 ns
     - 0.228 ns
     -
     -
     - 589,036 um2
     - ``placement.rst``
   * - TAPS 8 and 4, tree threshold 64
     - ihp
     - clock tree
     - -0.241 ns
     - -1.400 ns
     - 0.050 ns
     -
     -
     -
     - ``clock_tree.rst``
   * - TAPS 8 and 4
     - asap7
     - placement
     - +0.4 ps
     - 0
     - 11.9 ps
     -
     -
     - 6,606 um2
     - ``placement.rst``
   * - TAPS 8 and 4
     - asap7
     - clock tree
     - +1.7 ps
     - 0
     - 5.1 ps
     -
     -
     - 6,827 um2
     - ``clock_tree.rst``
   * - TAPS 8 and 4, tree threshold 256
     - ihp
     - placement
     - -0.060 ns
     - -0.108 ns
     - 0.228 ns
     -
     -
     - 580,768 um2
     - ``placement.rst``
   * - TAPS 8 and 4, tree threshold 256
     - ihp
     - clock tree
     - -0.057 ns
     - -0.448 ns
     - 0.050 ns
     -
     -
     -
     - ``clock_tree.rst``
   * - TAPS 8 and 4, tree threshold 256
     - ihp
     - global route
     - -0.586 ns
     - -81.027 ns
     - 0.208 ns
     - 0
     -
     -
     - ``routing.rst``
   * - TAPS 8 and 4, tree threshold 256
     - ihp
     - detailed route
     - (not extracted)
     -
     -
     - 0
     - 0 router markers, 10 nets with antenna violations
     -
     - ``routing.rst``
   * - TAPS 8 and 4
     - asap7
     - global route, detailed route stopped
     - -26.7 ps
     - -344 ps
     - 5.3 ps
     - 0
     - 15,696 markers after the first pass
     -
     - ``routing.rst``

   * - die sized without synthesized buffers
     - asap7
     - placement
     - +2.1 ps
     - 0
     - 11.8 ps
     -
     -
     - 6,598 um2
     - ``asap7_die_sizing.rst``
   * - sign-off groups on the routed database
     - ihp
     - detailed route
     - -0.838 ns
     - -32.6 ns
     - +0.010 ns
     - 0
     - 0 (10 antenna nets)
     - 630,442 um2
     - ``ihp_route_signoff.rst``
   * - frozen RTL, global route with repair
     - asap7
     - global route
     - +6.2 ps
     - 0
     - +5.0 ps
     - 0
     -
     -
     - ``asap7_signoff.rst``
   * - frozen RTL, first whole sign-off run
     - asap7
     - GDS
     - +12.1 ps
     - 0
     - -44.2 ps (removal, shift)
     - 0
     - 21,645 router markers, 12,767 deck markers
     - 6,640 um2
     - ``asap7_signoff.rst``
   * - ECO, second whole sign-off run
     - asap7
     - GDS, SIGNOFF PASS
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``asap7_signoff.rst``
   * - frozen RTL, global route with hold repair only
     - ihp
     - global route
     - -0.577 ns
     - -45.8 ns
     - +0.051 ns
     - 0
     -
     -
     - ``ihp_signoff.rst``
   * - frozen RTL, whole sign-off run
     - ihp
     - GDS, slack fails
     - -0.867 ns
     - -10.9 ns
     - +0.0066 ns
     - 0
     - 0
     - 633,921 um2
     - ``ihp_signoff.rst``
   * - trials e1 to h: buffer sizes, margins, chain removal, calibrated estimates
     - ihp
     - global route
     - -0.478 to +0.010 ns
     -
     -
     - 0
     -
     -
     - ``ihp_setup_closure.rst``
   * - second pass: calibrated estimates, early select clock, repair at global route
     - ihp
     - GDS, slack and electrical fail
     - +0.160 ns
     - 0
     - -0.0105 ns (removal)
     - 0
     - 0
     - 635,460 um2
     - ``ihp_setup_closure.rst``
   * - third pass: grouped early clock four buffers up, reset delay chain
     - ihp
     - GDS, slack and antenna fail
     - -0.090 ns
     - -0.161 ns
     - +0.030 ns
     - 0
     - 0
     - 636,000 um2
     - ``ihp_setup_closure.rst``
   * - reset chain beside the synchronizer (ECO stage)
     - asap7
     - GDS, SIGNOFF PASS
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``asap7_signoff.rst``
   * - fourth pass: reset chain at the clock tree, early clock for the LMS select
     - ihp
     - GDS, slack fails
     - -0.046 ns
     - -0.058 ns
     - +0.038 ns
     - 0
     - 0
     - 636,140 um2
     - ``ihp_setup_closure.rst``
   * - fifth pass: ECO sizing on sign-off's parasitics
     - ihp
     - GDS, SIGNOFF PASS
     - +0.199 ns
     - 0
     - +0.039 ns
     - 0
     - 0
     - 636,161 um2
     - ``ihp_setup_closure.rst``
   * - clean checkout of df563fc, ``make signoff``
     - asap7
     - GDS, SIGNOFF PASS
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``clean_signoff.rst``
   * - clean checkout of df563fc, ``make signoff`` (Metal5 straps)
     - ihp
     - GDS, SIGNOFF PASS
     - +0.188 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 636,161 um2
     - ``clean_signoff.rst``
   * - clean checkout of 9931198, ``make signoff``
     - asap7
     - GDS, SIGNOFF PASS
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``clean_signoff.rst``
   * - clean checkout of 9931198, ``make signoff``
     - ihp
     - GDS, SIGNOFF PASS
     - +0.188 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 636,161 um2
     - ``clean_signoff.rst``
   * - whole sign-off with the outline bound, record short of the idle run's figures
     - asap7
     - sign-off, record fails
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``outline_goal_signoff.rst``
   * - whole sign-off with the outline bound
     - ihp
     - SIGNOFF PASS
     - +0.188 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 636,161 um2
     - ``outline_goal_signoff.rst``
   * - whole sign-off with the outline bound, idle figures recorded
     - asap7
     - SIGNOFF PASS
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``outline_goal_signoff.rst``
   * - idle run as the power group's workload (2.280 mW, 11.06%)
     - asap7
     - power only
     -
     -
     -
     -
     -
     - 6,640 um2
     - ``idle_power.rst``
   * - idle run as the power group's workload (10.51 mW, 14.88%)
     - ihp
     - power only
     -
     -
     -
     -
     -
     - 636,161 um2
     - ``idle_power.rst``
   * - release 1.0, clean checkout of e1b77c1, ``make signoff RELEASE=1``
     - asap7
     - GDS, SIGNOFF PASS (release)
     - +11.8 ps
     - 0
     - +0.4 ps
     - 0
     - 0
     - 6,640 um2
     - ``release_1_0.rst``
   * - release 1.0, clean checkout of e1b77c1, ``make signoff RELEASE=1``
     - ihp
     - GDS, SIGNOFF PASS (release)
     - +0.188 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 636,161 um2
     - ``release_1_0.rst``
   * - 1.1 first tree: tree builder stopped on the gated clock's name ``clk_regs``
     - both
     - clock tree (crash)
     -
     -
     -
     -
     -
     -
     - ``idle_gating.rst``
   * - 1.1, chains of 35, 17 and 10 rebuffer cells left by global route's repair, stopped
     - ihp
     - global route
     - -0.509 ns
     - -0.868 ns
     - +0.053 ns
     - 0
     -
     -
     - ``idle_gating.rst``
   * - 1.1, chains of three or more removed at global route (development, 5c9e74c)
     - ihp
     - GDS, SIGNOFF PASS
     - +0.262 ns
     - 0
     - +0.055 ns
     - 0
     - 0
     - 637,148 um2
     - ``idle_gating.rst``
   * - 1.1, ECO with DRT-1231 retry (development, 98b8c10)
     - asap7
     - GDS, SIGNOFF FAIL (slew 0.348 ns, hold -0.9 ps)
     - +31.2 ps
     - 0
     - -0.9 ps
     - 0
     - 0
     - 6,635 um2
     - ``idle_gating.rst``
   * - release 1.1 candidate, clean checkout of cef0633, ``make signoff RELEASE=1``
     - asap7
     - GDS, SIGNOFF FAIL (slew 0.351 ns)
     - +24.7 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 6,637 um2
     - ``release_1_1.rst``
   * - release 1.1 candidate, clean checkout of cef0633, ``make signoff RELEASE=1``
     - ihp
     - GDS, SIGNOFF PASS (release)
     - +0.262 ns
     - 0
     - +0.055 ns
     - 0
     - 0
     - 637,148 um2
     - ``release_1_1.rst``
   * - 1.1, ECO slew margin 20% on the route of cef0633 (development)
     - asap7
     - GDS, SIGNOFF PASS
     - +30.2 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 6,638 um2
     - ``idle_gating.rst``
   * - release 1.1, clean checkout of c219c6c, ``make signoff RELEASE=1``
     - asap7
     - GDS, SIGNOFF PASS (release)
     - +30.2 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 6,638 um2
     - ``release_1_1.rst``
   * - release 1.1, clean checkout of c219c6c, ``make signoff RELEASE=1``
     - ihp
     - GDS, SIGNOFF PASS (release)
     - +0.262 ns
     - 0
     - +0.055 ns
     - 0
     - 0
     - 637,148 um2
     - ``release_1_1.rst``
   * - release 1.0 rebuilt from e1b77c1 after 1.1, ``make ci`` and ``make final``
     - both
     - GDS, every database equal to release 1.0's
     - as release 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - as 1.0
     - ``release_1_1.rst``
   * - frame count ECO, new cells at their neighbours' mean and legalized
     - ihp
     - ECO placement, stopped
     - -1.118 ns (placement estimate)
     -
     - +0.061 ns
     - congested (GRT-0273)
     -
     -
     - ``frame_count_eco.rst``
   * - frame count ECO, new cells spread by the placer, timing repair
     - ihp
     - GDS, sign-off FAIL (1,832 nets open, fanout)
     - +0.030 ns (placement estimate, after repair)
     -
     - +0.061 ns
     -
     - 0
     -
     - ``frame_count_eco.rst``
   * - frame count ECO, guides made for the patch's nets only
     - ihp
     - detailed route, stopped after three passes
     -
     -
     -
     -
     - 25,756
     -
     - ``frame_count_eco.rst``
   * - frame count ECO, guides made for the patch's nets only
     - asap7
     - detailed route, stopped after two passes
     - +57.7 ps (placement estimate)
     -
     - +5.5 ps
     -
     - 17,179
     -
     - ``frame_count_eco.rst``
   * - frame count ECO, guides made for every net without wires
     - ihp
     - detailed route, stopped at the end of the session (the ECO was then deferred)
     -
     -
     -
     - 3,438 (global route of the same nets)
     - 13,393 after six passes
     -
     - ``frame_count_eco.rst``
   * - first layouts of the 32-bit chain and activation queue (75a4682), ``make handoff``
     - asap7
     - GDS, sign-off FAIL (clocks: clock-pin slew 74.8 ps of 60 on ``rst_bank0``)
     - +19.3 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 6,653 um2
     - ``release_1_2.rst``
   * - first layouts of the 32-bit chain and activation queue (75a4682), ``make handoff``
     - ihp
     - GDS, SIGNOFF PASS
     - +0.234 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 642,996 um2
     - ``release_1_2.rst``
   * - release 1.2, development build of 69516d0, ``make signoff-asap7 RELEASE=1``
     - asap7
     - GDS, SIGNOFF PASS (release)
     - +17.3 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 6,653 um2
     - ``release_1_2.rst``
   * - release 1.2, clean checkout of e0aeb56 then 69516d0, ``make -j2 signoff RELEASE=1``
     - ihp
     - GDS, SIGNOFF PASS (release)
     - +0.234 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 642,996 um2
     - ``release_1_2.rst``
   * - release 1.2, clean checkout of e0aeb56 then 69516d0, ``make -j2 signoff RELEASE=1``
     - asap7
     - GDS, SIGNOFF PASS (release); stopped during the idle run and own checks, no exit status
     - +17.3 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 6,653 um2
     - ``release_1_2.rst``
   * - release 1.2, clean checkout of 84cdc07, ``make -j2 signoff RELEASE=1`` (exit 0)
     - ihp
     - GDS, SIGNOFF PASS (release), idle goals and own checks passed
     - +0.234 ns
     - 0
     - +0.048 ns
     - 0
     - 0
     - 642,996 um2
     - ``release_1_2.rst``
   * - release 1.2, clean checkout of 84cdc07, ``make -j2 signoff RELEASE=1`` (exit 0)
     - asap7
     - GDS, SIGNOFF PASS (release), idle goals and own checks passed
     - +17.3 ps
     - 0
     - +5.3 ps
     - 0
     - 0
     - 6,653 um2
     - ``release_1_2.rst``

Pictures of the placed levels, with the eight largest units coloured (FFE branches, banks, LMS,
postcursor, frame control, core registers), are ``glendive_asap7_placed.png`` and
``glendive_ihp_placed.png``. The final layouts with their wires are ``glendive_asap7_final.png`` and
``glendive_ihp_final.png``. The placed layouts of the deferred frame count ECO, with its cells marked, are
``glendive_asap7_eco_placed.png`` and ``glendive_ihp_eco_placed.png``. From the frozen RTL on, slack is from the sign-off command's extraction once a run
reaches GDS.
