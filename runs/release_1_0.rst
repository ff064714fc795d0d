Release 1.0 from a clean checkout
=================================

Release 1.0 is commit e1b77c1. It was cloned into a fresh folder beside the project's checkout, with ``build/`` a
link to an empty folder, and built with::

    nice make -j2 signoff RELEASE=1

That rebuilt both levels from the RTL to GDS, views and hand-off packages, ran the whole ``signoff run --release``
of each level, the idle power of each (``signoff/glendive_KIT_idle.toml --only power``) and the own checks. The
stages ran on 4 threads, the two levels side by side on a 15-core machine. This was the first attempt, and no
attempt failed. CI (``.ci/run`` with an empty HOME in a fresh clone) passed on the same commit in 8 min 18 s.

Verdict
-------

``make`` exited with status 0 (08:21 to 10:46).

::

    SIGNOFF PASS glendive_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both ``report.json`` files hold ``"release": true``, and the lock group compared the locked limits (the clone
sat beside the project's checkout, where they are found). ``signoff/pending`` is empty. The routed and final
databases are byte for byte those of the clean rebuild of 9931198, so every sign-off figure is the one recorded in
``signoff.csv``.

Stage times
-----------

Times are the ends of each stage's log (hours:minutes, from 08:21).

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7
     - IHP
   * - synthesis to global placement
     - 0:07
     - 0:02
   * - placement, clock tree, global route
     - 0:10
     - 0:05
   * - detailed route with antenna rounds
     - 0:51
     - 0:50
   * - extraction, ECO, final, GDS
     - 1:15
     - 1:00
   * - views, every corner and mode
     - 1:34
     - 1:10
   * - whole ``signoff run --release`` and idle power
     - 1:47
     - 1:20
   * - own checks
     - 2:25
     - 1:44

The views take twice as long as before (19 min on ASAP7, 10 on IHP), since the input checks are now characterized
over slew.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - setup, func, slow
     - +11.8 ps
     - +0.188 ns
   * - hold, worst mode and corner
     - +0.4 ps
     - +0.041 ns
   * - die (bound)
     - 11,268 um2 (11,600)
     - 1,020,792 um2 (1,035,000)
   * - workload power, typical
     - 20.62 mW
     - 70.63 mW
   * - idle power by the command, and ratio
     - 2.280 mW, 11.06%
     - 10.51 mW, 14.88%
   * - idle ratio, ``check_power_ratio``
     - 9.78%
     - 13.39%
   * - clk insertion, skew, port registers at slow
     - 286.9 ps, 27.8 ps, 8.7 ps
     - 2.003 ns, 0.528 ns, 153 ps
   * - SLVT share
     - 23.5%
     - one flavour
   * - scan shift, eight chains
     - none wrong
     - none wrong
   * - utilization after global placement
     - 59.6%
     - 58.8%
   * - Liberty views at the SDC's point, worst
     - 0.5 ps
     - 0.6 ps
   * - views in the abutted pair, worst
     - 0.7 ps
     - 1.5 ps
   * - views behind the smallest buffer with four times the load, worst
     - 1.4 ps
     - 2.5 ps
   * - flat pair hold at fast (func, shift), with the joining nets' own wire
     - 59.0 ps, 63.6 ps
     - 0.224 ns, 0.349 ns
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 99.9%, 98.0%
     - 99.9%, 98.0%

On IHP the clock figures moved from 1.946, 0.508 and 0.148 ns, and the flat pair's hold from 0.227 ns, because the
own checks now read each corner's SPEF, and the IHP slow and fast SPEF carry sign-off's capacitance spread (1.12
and 0.88). Before, every corner read one unscaled extraction.

Hand-off
--------

Each ``build/handoff/glendive_KIT/`` holds 22 files: GDS, LEF, netlist, the SPEF of each corner, the twelve
Liberty files, the SDC of each mode, the chain map and ``MANIFEST.txt``, which names commit e1b77c1 and gives each
file's SHA-256. The ASAP7 LEF obstructs 378 rectangles on M7, the grid's via landings, and no other part of M7. The
IHP LEF has no obstruction on TopMetal2 and gives 232 signal pins their antenna figures.

Not checked
-----------

No chip-level use of the package was tried: no top was placed and routed around the LEF, and no chip-level antenna
check was run. ``make check-stack`` still leaves out the instances' own wire on the joining nets (its figures are
0.2229 ns and 0.3425 ns of hold at the IHP fast corner), which the pair inside ``make check-liberty-use`` includes.
