Choice of TAPS
==============

The plan sets the taps per branch at 12 on ASAP7 and 8 on IHP, and accepts 8, 12 or 16 and 4, 8 or 12. The
full RTL was synthesized at the planned values first and then one step lower, with the same ORFS settings, and
the netlists counted with the floorplan stage's cell report (``build/KIT/reports/synth_cells.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - TAPS
     - cells
     - buffers
     - logic cells without buffers
     - flops
     - cell area with scan flops
     - planned cells
   * - ``glendive_asap7``
     - 12
     - 67,373
     - 6,202
     - 61,171
     - 6,830
     - 8,738 um2
     - 46,000
   * - ``glendive_asap7``
     - 8
     - 52,045
     - 4,822
     - 47,223
     - 5,465
     - 6,787 um2
     - 46,000
   * - ``glendive_ihp``
     - 8
     - 54,874
     - 3,856
     - 51,018
     - 5,451
     - 807,058 um2
     - 29,000
   * - ``glendive_ihp``
     - 4
     - 37,237
     - 2,402
     - 34,835
     - 4,238
     - 570,603 um2
     - 29,000

Both products are well above the plan at its own TAPS. The flop count is the main reason: the plan counted about
3,800 and 2,800 scan flops, and left out the staged bank and the pipeline registers that 1 GHz needs. Since the
RTL is shared, IHP carries the same pipeline at 166 MHz.

The accepted value nearest the planned size was taken on each product: TAPS = 8 on ASAP7 (52,045 cells against
46,000) and TAPS = 4 on IHP (37,237 against 29,000). Both counts stay below the ceilings of the limits (92,000 and
58,000 cells). The die at 58% follows from the cell area with scan flops: 156.6 x 78.3 um on ASAP7 and
1,391 x 696 um on IHP in these runs. The final figures come from the flow's own runs and are in the run table.

Not run here: placement and timing of the lower TAPS values (run next, *Placement of both levels*), and TAPS = 16.
