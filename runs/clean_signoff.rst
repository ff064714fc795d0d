Both levels rebuilt from a clean checkout by ``make signoff``
==============================================================

``make signoff`` was run in a fresh clone of df563fc, in a folder of its own with an empty ``build/``, as
``nice make -j2 signoff``. Every stage ran, from synthesis to GDS and views, then the whole ``signoff run`` and the
own checks of each level. The stages ran on 4 threads and detailed routing on 8, the two levels side by side on a
15-core machine with 48 GB.

Stage times
-----------

Times are from the end of one stage's log to the end of the next (hours:minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7
     - IHP
   * - synthesis
     - 0:02
     - 0:01
   * - floorplan, pins, scan swap, grid
     - 0:01
     - 0:00
   * - global placement and scan stitching
     - 0:07
     - 0:02
   * - placement, clock tree, global route
     - 0:04
     - 0:04
   * - detailed route with antenna rounds
     - 0:41
     - 0:47
   * - extraction, ECO, final, GDS
     - 0:21
     - 0:08
   * - views, every corner and mode
     - 0:06
     - 0:03
   * - whole ``signoff run``
     - 0:09
     - 0:24
   * - own checks
     - 0:19
     - 0:13
   * - total, start to end
     - 1:50
     - 1:40

The whole target took 1 h 50 min (01:24 to 03:14), against the five hours estimated from the stage-by-stage builds of earlier
sessions on another machine. The exit status of ``make`` was not kept in this run's log; the log holds no error
line from ``make``, and each level's last lines are its own checks' passes.

Verdicts
--------

Both whole runs ended in SIGNOFF PASS: ``glendive_asap7`` with 27 groups passed and ``glendive_ihp`` with 28. The
clone sat outside the project's folder, where the locked limits are not found, so the lock group was N/A in both.
The two whole runs were repeated from the project's own checkout on the same databases (at 1366996, which changed
only ``scripts/check_stack.tcl`` and documents): ``glendive_asap7`` ended in SIGNOFF PASS with 28 groups passed,
lock included, and ``glendive_ihp`` with 29 (see the table at the end). The IHP figures of ``runs/signoff.csv``
were then renewed from these layouts (``signoff run --only slack,power,routing --record``).

Worst paths by mode and corner
------------------------------

From the sign-off command's timing reports. Slack in ns.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - setup endpoint
     - hold
     - hold endpoint
   * - ASAP7
     - func
     - SS
     - +0.0118
     - ``u_bank1/g_group[1].shadow[1][76]`` from ``u_regs/offset[4]``
     - +0.0014
     - ``u_bank0/g_group[1].shadow[1][14]`` from ``scan_in[4]``
   * - ASAP7
     - func
     - TT
     - +0.1824
     - ``rpt_out_data[0]``
     - +0.0041
     - as at SS
   * - ASAP7
     - func
     - FF
     - +0.2229
     - ``rpt_out_data[0]``
     - +0.0004
     - ``u_regs/lms_step[2]`` from ``u_regs/lms_step[3]`` (scan input)
   * - ASAP7
     - shift
     - SS
     - +0.7578
     - ``u_ahb/hrdata[22]`` from ``u_bridge/resp_rdata[22]``
     - +0.0014
     - as in func
   * - ASAP7
     - shift
     - TT
     - +0.8387
     - as at SS
     - +0.0041
     - as in func
   * - ASAP7
     - shift
     - FF
     - +0.8821
     - as at SS
     - +0.0004
     - as in func
   * - IHP
     - func
     - slow
     - +0.1879
     - ``u_regs/crdata[14]`` from ``u_regs/shadow_index[0]``
     - +0.2249
     - ``u_frame/in_data[3]`` from ``rpt_in_data[3]``
   * - IHP
     - func
     - typ
     - +1.2571
     - ``frm_out``
     - +0.1166
     - as at slow
   * - IHP
     - func
     - fast
     - +1.5041
     - ``frm_out``
     - +0.0410
     - as at slow
   * - IHP
     - shift
     - slow
     - +4.5216
     - ``u_bridge/cwdata[0]`` from ``u_bridge/hold_wdata[0]``
     - +0.2249
     - as in func
   * - IHP
     - shift
     - typ
     - +5.1418
     - ``u_ahb/hrdata[25]`` from ``u_bridge/resp_rdata[25]``
     - +0.1166
     - as in func
   * - IHP
     - shift
     - fast
     - +5.4604
     - as at typ
     - +0.0410
     - as in func

Congestion
----------

Global routing had no overflow on either level. Usage by layer: ASAP7 M2 49.1%, M3 39.8%, M4 20.7%, M5 4.6%, M6
4.4% (293,250 um); IHP Metal2 62.2%, Metal3 47.2%, Metal4 16.2% (2,213,309 um). Detailed routing ended with no
violation on either level, and no antenna violation was left after the rounds.

Against the earlier signed-off layouts
--------------------------------------

The ASAP7 figures equal those of the run on 772ef82 to the last digit (setup +11.755 ps, hold +0.41 ps, 20.619 mW,
cell area 6,640.3 um2, IR drop 0.401%): the flow changes since then (ECO setup sizing, which ASAP7 does not use, the
views and the checks) did not move the layout. The IHP layout is the first with the Metal5 straps
(``ihp_grid_metal5.rst``):

.. list-table::
   :header-rows: 1

   * - IHP figure
     - fc56106, without Metal5
     - df563fc, with Metal5
   * - setup slack, func, slow
     - +0.199 ns
     - +0.188 ns
   * - hold slack, fast
     - +0.039 ns
     - +0.041 ns
   * - workload power, typical
     - 70.59 mW
     - 70.63 mW
   * - static IR drop
     - 0.09%
     - 0.0946%
   * - cell area
     - 636,161 um2
     - 636,161 um2

Own checks
----------

All passed on both levels: clock tree (ASAP7 insertion 286.9 ps, skew 27.8 ps, port registers within 8.7 ps at SS;
IHP 1.946 ns, 0.508 ns, 148 ps at slow), SLVT share 23.5% on ASAP7, scan shift through all eight chains (5,470 and
4,243 scan flops, none wrong), four-state reset, floorplan (utilization 59.6% and 58.8% after global placement),
idle power 9.78% (ASAP7) and 13.39% (IHP) of the workload's, Liberty views within 0.6 ps of the layout at every
corner and mode, and the abutted pair in the functional mode (hold at fast 58.5 ps and 0.227 ns). The pair's shift
mode was added afterwards and run on these layouts from 1366996 (hold at fast 63.1 ps and 0.355 ns, *Integration
notes*, Clocks).

Whole runs from the project's checkout
--------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - groups passed
     - not applicable
   * - ``glendive_asap7``
     - SIGNOFF PASS
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
   * - ``glendive_ihp``
     - SIGNOFF PASS
     - 29
     - frozen, macros, rebuilt, levels, faults

Second clean run, on 9931198
----------------------------

9931198 shares the antenna rounds of routing and the ECO in one procedure, adds the antenna figures to the IHP
LEF and times the abutted pair in shift mode too. ``nice make -j2 signoff`` ran again in a fresh clone of it, in
1 h 50 min (03:31 to 05:21), and ``make`` exited 0. Both whole runs ended in SIGNOFF PASS (lock N/A in the clone,
as before), and every own check passed, the pair in both modes included. The routed and final databases of both
levels are byte for byte those of the df563fc run, and the sign-off figures are equal to the last digit except the
RTL simulation's wall time, so every figure above stands for 9931198 as well. The IHP LEF's antenna figures range
from 0.1092 to 2.9016 um2 of gate area over the inputs; ``htrans[0]`` is read by no cell and has none.

The whole runs were then made from the project's checkout at f09e052 on the layouts of this second run: SIGNOFF
PASS for ``glendive_asap7`` (28 groups passed) and ``glendive_ihp`` (29), lock and record included.
