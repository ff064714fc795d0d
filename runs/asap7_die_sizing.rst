ASAP7 die sized without the synthesized buffers
================================================

The floorplan check in CI held the ASAP7 level at 55.9% utilization after timing-driven global placement,
against 58% (allowed 57 to 63). The die had been sized on the synthesized cell area with scan flops, which on
ASAP7 includes 4,822 buffers (423 um2). Timing-driven placement removes most of them, and repair only adds back
what it needs, so the placed cells fill less of the core than the sizing assumed. A run of global placement
without its timing-driven passes kept more of them and read 57.8%. CI then disagreed with the flow about the same
check, so CI now places timing-driven, as the flow does.

Fix
---

``flow/floorplan.tcl`` now leaves the synthesized buffers out of the die area where ``DIE_COUNTS_BUFFERS`` is 0
(ASAP7). On IHP the ABC buffers are removed at the floorplan and repair puts about as many back, and sizing on
the area without them gave 61.9% (run ``ihp_fp2``), so IHP keeps counting them.

.. list-table::
   :header-rows: 1

   * - run
     - die
     - utilization after timing-driven global placement
   * - ASAP7, buffers counted (``build/asap7``)
     - 156.60 x 78.30 um
     - 55.9%
   * - ASAP7, buffers left out (``build/asap7_fp2``)
     - 151.74 x 75.87 um
     - 59.6%
   * - IHP, buffers counted (``build/ihp``)
     - 1428.84 x 714.42 um
     - 58.5%
   * - IHP, buffers left out (``build/ihp_fp2``)
     - 1391.04 x 695.52 um
     - 61.9%

Placement of the smaller ASAP7 die (``build/asap7_fp2``, ``flow/place.tcl``) gave::

   worst slack max 2.080
   tns max 0.000
   cells        50371
   cell area    6598.4 um2
   utilization  59.8%
   SL     11303  22.4%

with the worst paths now in the register interface (``u_bridge/caddr[5]`` to ``u_regs/crdata[30]``, 15
stages, +2.1 ps). Placement timing holds on the smaller die. The clock-tree and routing figures in the run table
and the README came from the larger die at the time. Every later pass sized the die this way, and the
signed-off die on the frozen RTL is 150.12 x 75.06 um, at 59.6% after global placement on the clean rebuild
(*Both levels rebuilt from a clean checkout by make signoff*).
