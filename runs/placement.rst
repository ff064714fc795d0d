Placement of both levels
========================

Placement runs ``flow/global_place.tcl`` and ``flow/place.tcl`` on the floorplan with its pins, scan
flops and grid: timing-driven global placement, scan stitching by location, buffer trees on the
high-fanout nets, then port buffers, ``repair_design``, ``repair_timing -setup`` and detailed placement.
Timing is read at the slow corner from ``build/KIT/reports/place_timing.txt`` with the flow SDC, which
carries the 5% derates and 3% setup uncertainty, and ideal clocks. The target was a worst setup slack no
worse than -50 ps on ASAP7 and -0.30 ns on IHP.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - cells placed
     - utilization
     - WNS
     - TNS
     - SLVT share
   * - ``glendive_asap7``
     - 156.60 x 78.30 um
     - 50,577
     - 56.2%
     - +0.4 ps
     - 0
     - 22.4%
   * - ``glendive_ihp``
     - 1428.84 x 714.42 um
     - 38,774
     - 58.8%
     - -0.060 ns
     - -0.108 ns
     - (one flavour)

Both levels meet the target. These runs are on the RTL with TAPS = 8 (ASAP7) and 4 (IHP), smaller than
at the first synthesis (see ``first_synthesis.rst``): ASAP7 52,045 cells and 5,465 flops, IHP 37,237
cells and 4,238 flops.

Worst paths
-----------

ASAP7 (``build/asap7/reports/place_worst.txt``). All five are in the LMS engine, from the update phase
register to the registered old coefficient, 15 to 17 stages::

   slack     stages startpoint -> endpoint
   0.449     15     u_lms/update[0]$_SDFF_PP0_/QN -> u_lms/old_q1[12]$_DFF_P_/D
   2.099     15     u_lms/update[1]$_SDFF_PP0_/QN -> u_lms/old_q1[7]$_DFF_P_/D
   2.298     17     u_lms/update[1]$_SDFF_PP0_/QN -> u_lms/old_q1[4]$_DFF_P_/D
   4.450     15     u_lms/update[1]$_SDFF_PP0_/QN -> u_lms/old_q1[10]$_DFF_P_/D
   6.978     16     u_lms/update[1]$_SDFF_PP0_/QN -> u_lms/old_q1[9]$_DFF_P_/D

IHP (``build/ihp/reports/place_worst.txt``). All five run from the postcursor's stage register through
the tap select, an adder that ABC's area script maps as a ripple carry (nand2 and nor2b alternating for
about 12 bits), and the rounding into ``rounded_i`` or ``rounded_q``, 31 to 35 stages::

   slack     stages startpoint -> endpoint
   -0.060    31     u_pc/stage[4]$_SDFF_PP0_/Q -> u_pc/rounded_q[3][15]$_DFFE_PP_/D
   -0.034    31     u_pc/stage[4]$_SDFF_PP0_/Q -> u_pc/rounded_i[3][15]$_DFFE_PP_/D
   -0.007    35     u_pc/stage[4]$_SDFF_PP0_/Q -> u_pc/rounded_i[4][17]$_DFFE_PP_/D
   -0.007    33     u_pc/stage[4]$_SDFF_PP0_/Q -> u_pc/rounded_i[0][15]$_DFFE_PP_/D
    0.019    35     u_pc/stage[4]$_SDFF_PP0_/Q -> u_pc/rounded_q[4][17]$_DFFE_PP_/D

The postcursor path is the one to shorten in the RTL if IHP is to have margin: a register between the
tap accumulate and the rounding, or the rounding moved into the snapshot cycle, would take about half
of its 33 stages out.

How it got there
----------------

* The scan enable and the other high-fanout nets were strung into chains by repair, which cost 1.8 ns
  on ASAP7 (``scan_enable_tree.rst``). They now get balanced trees by location.
* On IHP, trees on nets of 64 to 256 sinks put two or three levels of about 0.18 ns each on the
  postcursor paths (the stage register itself fans out to more than 64 sinks). With trees only above 256
  sinks, the worst slack went from -0.358 ns to -0.060 ns on the same RTL.

.. list-table::
   :header-rows: 1

   * - IHP, same netlist
     - tree threshold 64
     - tree threshold 256
   * - WNS after placement
     - -0.358 ns
     - -0.060 ns
   * - TNS after placement
     - -2.186 ns
     - -0.108 ns

Where the units landed
----------------------

``build/KIT/reports/place_units.txt`` gives each unit's mean position and its 10% and 90% extent as
fractions of the die. No region guide was applied (``GUIDED_UNITS`` is empty on both kits), and the
placer follows the plan in its main lines: branch 0 north and branch 1 south, banks beside their FFE,
the postcursor and frame control in the east, the AHB-Lite slave and bridge at the west edge. Where it
strays:

* the postcursor estimator fills the whole east strip (x from 0.67 to 0.96) instead of two bands around
  the combiner, because it is the largest unit (10,000 to 11,500 cells, not the few thousand planned);
* on IHP the combiner sits north-centre (y 0.75 to 0.94) rather than at the centre line, next to FFE
  branch 0;
* on ASAP7 the banks sit between the FFE branches and the LMS engine (x 0.35 to 0.59), and the LMS
  engine lies south of the centre line (y 0.09 to 0.60).

The guides of the plan were written in ``flow/global_place.tcl`` and applied to the units named in
``GUIDED_UNITS``. No run applied them, and the flow dropped the unused table and setting before the clean
rebuild of both levels (see the clean sign-off record), so their effect on timing is not known.

What is not checked here
------------------------

* ASAP7 utilization after placement is 56.2%, 1.8 points below the 58% that the die was sized for.
  The die is sized on the synthesized cell area with scan flops, and placement then removes more buffers
  than repair adds back on this kit. ``scripts/check_floorplan.tcl`` accepts -1 to +5 points, so this
  item stood open for this level until the die was sized without the synthesized buffers (run record
  *ASAP7 die sized without the synthesized buffers*), and the clean rebuild reads 59.6%. Every other
  item of that check passes on both levels (pins and their sides, the matched chain pins at 0.8 of the
  width, the M7 landings, TopMetal2 left free, and the eight chains).
* The tree-building step is not timing-aware: it balances by location only.
* Hold is read with ideal clocks here and means little before the tree (see ``clock_tree.rst``).
