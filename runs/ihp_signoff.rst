IHP level to GDS and its whole sign-off run
===========================================

This is the first pass of ``glendive_ihp`` from synthesis to GDS on the frozen RTL (661b77a). The stages and their
settings are the ASAP7 pass's (``asap7_signoff.rst``), with 4 threads for every stage but detailed routing (8).

Register interface
------------------

After the decode got its own cycle, the worst paths after placement and after the clock tree are in the
postcursor estimator (-0.021 ns after the tree, ``u_pc/stage[4]`` to ``u_pc/rounded_i[0][17]``, 33 stages). No
register path is among the five worst there.

Global routing
--------------

Global routing on Metal2 to Metal4 (0.65, 0.15 and 0.15 derating) had no overflow and 2,210,222 um of wire. Its
parasitics read setup at -0.577 ns, on the same postcursor path. The repair on global-route parasitics first
worked on setup as on ASAP7, but after 1,600 passes it was still at -0.240 ns on 290 endpoints and was stopped::

    1580* |       0 |      69 |       63 |      0 |    37 |    +0.1% |   -0.240 |      -13.7 |      -12.3 |    290 |

The earlier routed run had read setup about 0.5 ns better at sign-off than at global route on these paths, so the
flow was set to repair only hold there on IHP (``GRT_REPAIR_SETUP = 0``). That repair added 11 hold buffers, and
the antenna repair 83 diodes with a 20% margin on the ratio. This choice was wrong, as the sign-off run shows below.

Detailed routing
----------------

Detailed routing went from 19,158 violations after the first pass to 8,137, 7,764, 652, 58 and 30, then needed
18 iterations to clear the last 30 (Metal2 shorts and spacing in a few tiles, each stubborn-tile pass taking about
6 minutes). ``check_antennas`` then found 7 nets over the ratio, the first antenna round added 13 diodes, and the
router cleared its 318 new violations in three passes. The second check found no antenna violation.

The first attempt at this route was lost at its very end. The route script was edited while the router ran, and
OpenROAD reads a script as it goes, so the session stopped on a broken line before it wrote its database::

    Error: route.tcl, 25 invalid command name "ntennas.rpt"

The route was run again unchanged on 8 threads. No flow script is to be edited while a stage runs it.

Whole sign-off run
------------------

::

   signoff run signoff/glendive_ihp.toml --record --out build/signoff/glendive_ihp

The run ended ``SIGNOFF FAIL glendive_ihp (not signed off): 27 passed; failed: slack``. Every check passed but
``slack``::

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.86667 ns (at least 0), u_regs/shadow_index[2]$_DFF_P_/Q to
         u_regs/crdata[14]$_SDFFCE_PN0P_/D; 70 of 8507 endpoints miss, by 10.89 ns in all

.. list-table:: Failing setup endpoints, func at the slow corner
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst
   * - ``u_regs/shadow_index`` (registered coefficient index)
     - ``u_regs/crdata`` (register read data)
     - 30
     - -0.867 ns
   * - ``u_pc/stage`` (postcursor tap select)
     - ``u_pc/rounded_i``, ``u_pc/rounded_q``
     - 24
     -
   * - ``u_lms/update`` (LMS coefficient select)
     - ``u_lms/old_i1``, ``u_lms/old_q1``
     - 16
     -

All three are a select register whose output fans out across the die to a wide multiplexer. Placement buffered
each such net as a tree of ``sg13g2_buf_1`` cells, five deep on the worst path, and each stage drives about 70 fF
of extracted wire and pins in 0.55 to 0.63 ns::

     5  209.0216    0.6776    0.8010    2.6560 ^ u_regs/shadow_index[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     8   73.1656    0.4680    0.6338    3.2898 ^ place9345/X (sg13g2_buf_1)
     8   69.6901    0.4442    0.5519    3.8417 ^ place9336/X (sg13g2_buf_1)
     8   76.4519    0.4889    0.5759    4.4176 ^ place9335/X (sg13g2_buf_1)
     6   62.4943    0.4012    0.5256    4.9433 ^ u_regs/place9333/X (sg13g2_buf_1)
     7   73.6680    0.4704    0.5576    5.5009 ^ u_regs/place9332/X (sg13g2_buf_1)

The flow's own extraction (OpenRCX with the platform's rules) read the worst path at -0.494 ns on 14 endpoints, and
the clock-tree stage's placement estimate at -0.021 ns. Global routing's parasitics, at -0.577 ns, were the
closest to sign-off's, so leaving setup unrepaired at global route was the cause of this miss.

An ECO was tried on a copy of the routed database: setup repair by sizing only, with a margin of 0.45 ns for the
difference between the two extractions. It sized 138 cells up and swapped pins on 53, which left the flow's own
extraction at +0.038 ns (so about -0.33 ns by sign-off's measure), and then the incremental global route of the
544 changed nets stopped with ``GRT-0116 Global routing finished with congestion``. With buffering allowed, the
repair stopped earlier on ``RSZ-0074 Failed to build tree from global routes``. Neither ECO is in the flow.

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hold slack, worst (shift, fast corner)
     - +0.0066 ns, ``rst_n`` to ``u_rst_sync/stage1_reg``
   * - hold slack, func, fast corner
     - +0.052 ns, ``scan_in[0]`` to ``u_bank0/g_group[0].staged[0][43]``
   * - setup slack, func, typical and fast corners
     - +1.195 ns and +1.483 ns, ``rpt_in_data[15]`` to ``u_frame/in_data[15]``
   * - setup slack, shift, slow corner
     - +4.592 ns
   * - antenna, routing, DRC (main and extra rules), LVS
     - pass (the deck took 33 minutes)
   * - workload power at the typical corner, static IR drop
     - 70.44 mW, 0.09%
   * - die, placed cells, cell area
     - 1428.84 x 714.42 um, 40,274 cells, 633,921 um2 (64.1% of the core)
   * - insertion delay, skew and port offset at the slow corner (``check_clock``)
     - 1.938 ns, 0.312 ns, 0.142 ns
   * - idle over workload power (``check_power_ratio``)
     - 9.637 of 71.97 mW, 13.39%

Next
----

Setup repair at global route goes back on for IHP, with a margin. The trees on the select nets should be built
of stronger buffers from placement on, for example by keeping ``sg13g2_buf_1`` out of placement's repair, since
resizing them once routed needs cells that no longer fit. Each would need the IHP level placed and
routed again, about three hours, which did not fit in this pass. Both are in the IHP settings from the second pass on
(*IHP setup closure, second pass*). The layout picture is ``glendive_ihp_final.png``.
