IHP setup closure, second pass
==============================

The first pass (``ihp_signoff.rst``) missed setup in func mode at the slow corner by 0.867 ns on 70
endpoints. This second pass reruns the IHP level from placement on the same netlist (RTL frozen at
661b77a). Each trial below ran from placement to global route on 4 threads, in a build folder of its own.
The slacks are the flow's own figures at the slow corner, each stage with its own parasitics estimate.

What the first pass showed
--------------------------

- Placement's ``repair_design`` built the select nets' fanout trees of ``sg13g2_buf_1``. Once routed, each
  level took 0.55 to 0.63 ns.
- Sign-off extracts with the platform's rules, as the flow does, but scales capacitance by 1.12 at the slow
  corner (0.88 at the fast one). Both SPEF files of the first pass hold 256.444 pF of total capacitance,
  and sign-off's slow one declares a unit of 1.12 pF. The flow's estimates also gave each via 2 ohm where
  the technology LEF gives 20. This is why the flow's extraction read -0.494 ns where sign-off read
  -0.867 ns: the buffer trees' delay is mostly load.
- The rest of the miss was the postcursor's rounding of all six taps: ``u_pc/stage[4]`` and the step
  registers select the shift, then 28 to 35 cells follow, most of them an 18-bit incrementer.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - clock tree, after repair
     - global route, before and after repair
     - finding
   * - e1
     - ``sg13g2_buf_1`` kept out of repair; setup margin 0.3 ns at the tree, 0.35 ns at global route
     - +0.194 ns (before hold repair)
     - -0.430 / -0.136 ns; the worst path after the stage was -0.677 ns, 49 cells deep
     - Repair strung up to 48 ``rebuffer`` cells of fanout 1 in series (174 at the tree, 454 after global route).
       One path through 20 such cells in a row was read with positive slack at the tree.
   * - e3
     - as e1, with ``sg13g2_buf_2`` kept out as well
     - \-
     - -0.362 ns after repair
     - Worse than e1, with more area at placement (-0.058 ns there against -0.031 ns).
   * - f1
     - as e1, setup repair without buffering (``-skip_buffering``)
     - -0.035 ns
     - -0.470 ns after repair
     - No chains, but sizing alone cannot reach the margin.
   * - f2
     - as f1, margin 0.5 ns at the tree
     - -0.035 ns
     - -0.478 ns after repair
     - The same: the logic depth binds.
   * - g
     - estimates scaled as sign-off's extraction; ``u_pc/stage[4]`` clocked five buffers up its gated tree;
       chains removed after each repair, then repair again without buffering; margin 0.3 ns at the tree,
       0.05 ns at global route
     - +0.254 ns; 47 chain cells removed
     - -0.428 / -0.080 ns; removing 27 chain cells then left -0.217 ns
     - After global route, the cells in series are repeaters on routed wires: removing them costs time.
       The worst start moved to ``u_pc/step_a[0]``.
   * - h
     - as g, margin 0.5 ns at the tree
     - +0.153 ns; 343 chain cells removed, then +0.293 ns
     - -0.206 / +0.010 ns; removing 36 chain cells then left -0.307 ns
     - Chains are removed only at the tree stage from here on.
   * - pass 2 (flow)
     - as h, with the four ``step_a`` and four ``step_b`` registers also on the early clock, and no chain
       removal at global route
     - +0.484 ns before hold repair, no chain found
     - -0.216 / +0.045 ns; +0.022 ns after the incremental route
     - Routed and signed off below.

The settings are in ``flow/ihp/config.mk`` (``ESTIMATE_CAP_SCALE``, ``ESTIMATE_VIA_RESISTANCE``,
``REPAIR_DONT_USE``, ``CTS_SETUP_MARGIN``, ``REMOVE_BUFFER_CHAINS``, ``EARLY_CLOCK_REGISTERS``,
``GRT_REPAIR_SETUP``, ``SETUP_MARGIN``). The ASAP7 configuration leaves each of them off. Its placement,
clock-tree and global-route databases were rebuilt with the new scripts and are byte for byte those of
commit 075ec17, so its sign-off stands.

Early clock
-----------

``flow/early_clock.tcl`` moves the clock pin of each named register from its leaf net to a buffer of its
own (``sg13g2_buf_4``), driven from the net five tree buffers up. This is useful skew within one clock
and changes no timing exception: every path stays timed at every corner, and hold repair follows.
The registers that these flops feed keep their own arrival. The spread of register arrivals at each
corner is measured by ``check_clock`` against the 0.6 ns skew limit (figures below).

Pass 2 route
------------

Detailed routing ended with 0 violations. Both antenna checks found no net or pin violation. The flow's
own extraction (platform rules, no scaling) read setup at +0.451 ns and hold at +0.216 ns on the routed
database.

Pass 2 sign-off (commit 2a04159)
--------------------------------

``signoff run signoff/glendive_ihp.toml --record --out build/signoff/glendive_ihp``, read when every group but
``drc`` had reported:

- ``slack``: setup in func mode at the slow corner passes at +0.160 ns (``u_lms/update[0]`` to
  ``u_lms/old_i1[17]``), then +0.186 ns on the register read data. No postcursor path is among the five worst.
  The first pass's pending row is now stale, and the command says so. Removal in shift mode at the fast
  corner misses by 10.5 ps, ``rst_n`` to ``u_rst_sync/stage1_reg`` (it passed by 6.6 ps in the first pass).
- ``electrical``: ``clkbuf_1_0_0_clk_pc`` drives 10 pins (at most 8) in every mode and corner. The early
  clock gave each of the eight step registers a buffer of its own on that net.
- Every other group that reported passed: structure, placement, bench, antenna, grid, crossings, coverage,
  equivalence, parasitics, corners, mutants, constrained, clocks, exceptions, sdc, gatesim, power, routing,
  ir, rtl and lvs.

Own checks on the same database: ``check_clock`` fails skew at the slow corner, 0.626 ns against 0.6 ns, with
the earliest register ``u_pc/stage[4]`` at 1.305 ns (typical 0.429 ns and fast 0.318 ns pass). Scan shift
passes on all eight chains.

Pass 3 (commit 7c86ff0)
-----------------------

The early clock now hangs the registers four buffers up the tree, and the flops that share a tree net share
one buffer (at most eight): three buffers for the nine flops. The ECO stage puts three ``sg13g2_buf_2`` before
the reset synchronizer's ``RESET_B`` pins, as on ASAP7. Pass 3 reran from the clock-tree stage. After the
tree, setup read +0.465 ns, and global route ended at +0.012 ns. Detailed routing cleared its last 7 violations,
and one antenna round left no violation. The ECO route of the reset chain ended with 0 violations. The flow's
own extraction then read setup at +0.308 ns and hold at +0.185 ns.

Whole sign-off run, ``signoff run signoff/glendive_ihp.toml --record --out build/signoff/glendive_ihp``:

- ``electrical`` passes: no pin drives more than 8.
- Removal in shift mode passes. Hold passes in every mode and at every corner.
- ``slack`` fails on setup in func mode at the slow corner: -0.090 ns on 2 of 8,507 endpoints,
  ``u_lms/update[0]`` to ``u_lms/old_q1[19]``. It is the LMS coefficient-select path that was fifth-worst
  (+0.28 ns) in pass 2. Moving the early clock one buffer down cost the postcursor paths about 0.12 ns, and
  this run's placement after the tree differs.
- ``antenna`` fails on one net: ``net10261`` on Metal3 into ``u_rst_sync/eco_reset_delay_010779/A``, with a
  ratio of 437.6 against 200. The ECO stage routes the reset chain after the flow's antenna rounds and
  checks no antenna.

The run ended ``SIGNOFF FAIL glendive_ihp (not signed off): 26 passed; failed: antenna, slack``. DRC (main and
extra rules) passed in 41 minutes, and power, IR, routing and LVS passed. The record gives 70.56 mW, hold
+0.0296 ns (func, fast, ``scan_in[0]`` into bank 0), 636,000 um2 of cells and 1,594,300 um of wire. With the two
misses written into ``signoff/pending``, ``--only slack,antenna`` reports both as open.

Own checks: ``check_clock`` passes at every corner: skew 0.509, 0.344 and 0.254 ns at slow, typical and fast,
with the earliest register ``u_pc/step_b[2]``. Scan shift, idle power (9.646 of 72.09 mW, 13.38%), the four-state reset and
the floorplan check pass.

Next, each needing the level rerouted from the clock-tree stage (about 1 hour 40 minutes with sign-off):

- Put the reset delay chain in before global route, where the antenna repair sees it. The flow's
  constraints leave ``rst_n`` hold untimed, so no repair removes it there.
- Add ``u_lms/update`` to the early-clock registers, or raise the clock-tree margin for the LMS select paths.

Pass 4 (commit 772ef82)
-----------------------

Two changes from the clock-tree stage on:

- The reset delay chain goes in at the clock-tree stage, ahead of global route and its antenna repair
  (``RESET_DELAY_STAGE = cts``). The ECO stage had also placed the chain at the wrong spot: it passed the
  synchronizer's location to ``insert_buffer`` in database units, which the command reads as microns, so the three
  buffers sat in the die's north-east corner and ``rst_n`` crossed the die twice. They now sit at (9.1, 330.8) um,
  beside ``u_rst_sync``.
- ``u_lms/update`` is on the early clock. Its two flops hang on ``clknet_0_clk_lms`` through one ``sg13g2_buf_4``.

The tree stage removed 77 rebuffer cells in series and read setup at +0.465 ns. Global route ended its repair at
+0.023 ns, and the incremental route left -0.073 ns on the postcursor's rounding paths. Detailed routing held two
Metal2 spacing violations for about 40 iterations before clearing them. One antenna round (8 nets) left none.

Whole sign-off run: ``SIGNOFF FAIL glendive_ihp: 26 passed; failed: antenna; open: slack``.

- ``antenna`` passes on every net. It failed only because the pending row of the third pass was left in place.
- ``slack``: setup in func mode at the slow corner misses by 0.046 ns on 2 endpoints, ``u_lms/update[0]`` to
  ``u_lms/old_q1[16]`` and ``old_q1[19]``. The postcursor paths pass.
- Hold +0.0376 ns, power 70.58 mW, 636,140 um2 of cells, 1,591,700 um of wire. DRC, LVS, routing and IR pass.

The early clock worked: ``update[0]`` launches at 1.486 ns instead of 1.846 ns. The data path lost it again:

.. list-table::
   :header-rows: 1

   * - cell on the path (slow corner, sign-off parasitics)
     - pass 3
     - pass 4
   * - ``u_lms/place8846`` into 0.12 pF
     - ``sg13g2_buf_2``, 0.483 ns
     - ``sg13g2_buf_1``, 0.760 ns
   * - ``u_lms/_06496_`` (``sg13g2_nand2_1``) into 0.13 pF
     - 1.217 ns
     - 1.361 ns
   * - launch clock at ``update[0]``
     - 1.846 ns
     - 1.486 ns
   * - slack
     - -0.090 ns
     - -0.046 ns

The flow's own timing of the routed database read +0.376 ns. Sign-off reads the same SPEF with a capacitance unit of
1.12 pF at the slow corner and 0.88 pF at the fast one. The flow's constraints on ``route.spef`` with that unit give
exactly sign-off's -0.0459 ns, so the gap is the scaling alone, and nets of 0.13 pF driven by single-drive gates
feel it most.

ECO sizing
----------

``flow/eco_size.tcl`` (IHP, ``ECO_SETUP_MARGIN = 0.05``) reads the routed SPEF at both corners with sign-off's
capacitance units. For every endpoint under the margin, it walks the gates of the worst path back to the launch
register and tries each larger size of the same function. A size is kept when the endpoint gains at least 1 ps,
the worst setup slack does not drop and the worst hold slack stays above the hold margin or where it was. The
resized gates are then legalized, their nets are routed again, and antennas are checked as after routing.
Registers are not resized, so the clock tree is unchanged.

Pass 5: ECO sizing, sign-off (commit fc56106)
---------------------------------------------

Only the ECO stage and those after it ran again, on the fourth pass's routed database. The sizing started from
-0.0459 ns, exactly sign-off's figure, and resized four gates on the one failing path:

.. list-table::
   :header-rows: 1

   * - gate
     - before
     - after
     - ``u_lms/old_q1[16]`` after the change
   * - ``u_lms/place8005``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
     - -0.020 ns
   * - ``u_lms/place8006``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_8``
     - +0.176 ns
   * - ``u_lms/_06498_``
     - ``sg13g2_inv_1``
     - ``sg13g2_inv_4``
     - +0.574 ns
   * - ``u_lms/place8846``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
     - +0.892 ns

No endpoint was then under the 0.05 ns margin: the worst setup slack read +0.132 ns, and hold stayed at +0.036 ns.
The incremental route ended with 0 violations, and the antenna check found no net or pin violation. A first
attempt crashed in OpenSTA, because the path ends found before the first change were read after it. The script
now finds each endpoint's path again.

Whole sign-off run, ``signoff run signoff/glendive_ihp.toml --record --out build/signoff/glendive_ihp``, with
``signoff/pending`` empty: ``SIGNOFF PASS glendive_ihp: 28 passed``. DRC took 46 minutes.

Worst slack of each mode, corner and check (``timing/MODE/CORNER/*.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.199 ns, ``u_regs/shadow_index[0]`` to ``u_regs/crdata[14]``
     - +0.219 ns, ``rpt_in_data[3]`` to ``u_frame/in_data[3]``
   * - func, typical
     - +1.260 ns, ``u_frame/frm_out`` to ``frm_out``
     - +0.113 ns, same path as slow
   * - func, fast
     - +1.506 ns, same path as typical
     - +0.039 ns, same path as slow
   * - shift, slow
     - +4.522 ns, ``u_bridge/hold_wdata[0]`` to ``u_bridge/cwdata[0]``
     - +0.219 ns, ``rpt_in_data[3]`` to ``u_frame/in_data[3]``
   * - shift, typical
     - +5.142 ns, ``u_bridge/resp_rdata[25]`` to ``u_ahb/hrdata[25]``
     - +0.113 ns
   * - shift, fast
     - +5.461 ns, same path as typical
     - +0.039 ns

Removal at the reset synchronizer in shift mode passes by 0.124 ns at the fast corner. The LMS select paths now
pass at the slow corner, with the early clock and the four larger gates. Global route left no overflow (Metal2 62%,
Metal3 47%, Metal4 16% of the resources used).

.. list-table::
   :header-rows: 1

   * - figure
     - pass 3 (7c86ff0)
     - pass 4 (772ef82)
     - pass 5 (fc56106)
   * - setup, func, slow
     - -0.090 ns
     - -0.046 ns
     - +0.199 ns
   * - hold, worst
     - +0.0296 ns
     - +0.0376 ns
     - +0.0392 ns
   * - antenna
     - 1 net
     - none
     - none
   * - power, typical corner
     - 70.56 mW
     - 70.58 mW
     - 70.59 mW
   * - cell area
     - 636,002 um2
     - 636,140 um2
     - 636,161 um2
   * - verdict
     - FAIL (slack, antenna)
     - FAIL (slack)
     - PASS

Own checks on the same database (``make KIT=ihp own-checks``) all pass: insertion delay 1.943 ns (mean 1.830 ns)
and skew 0.507 ns at the slow corner (0.353 and 0.269 ns at typical and fast, the earliest register
``u_lms/update[0]``), port registers within 0.147 ns of the mean, idle power 9.657 mW or 13.39% of 72.12 mW, scan
shift on all eight chains, the four-state reset, the floorplan, and the Liberty views at slow, typical and fast
(worst difference 0.6 ps against 50 ps).

The layout picture is ``glendive_ihp_final.png``.
