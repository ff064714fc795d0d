First routing of both levels
============================

``flow/route.tcl`` takes the clock-tree database, routes globally on the signal layers (M2 to M6 on
ASAP7, Metal2 to Metal4 on IHP), repairs antennas, places filler and runs the detailed router. Global
routing derates each layer by ``ROUTE_ADJUSTMENTS``.

Global routing
--------------

The first IHP attempt used 0.65 on Metal2 and 0.5 on Metal3. With Metal5 kept off the signal layers
that left too little room, and the router was still looping on overflow after 30 extra iterations::

   Metal2     Vertical       345762        112928          67.34%
   Metal3     Horizontal     330563        155656          52.91%
   [INFO GRT-0101] Running extra iterations to remove overflow.

With Metal3 and Metal4 at 0.15 it routed without overflow. ASAP7 routed at 0.25 on every layer.

.. list-table::
   :header-rows: 1

   * - level
     - usage by layer
     - overflow
     - wire length
     - WNS at global route
     - TNS
     - hold
   * - ``glendive_asap7``
     - M2 50%, M3 39%, M4 22%, M5 5%, M6 3%
     - 0
     - 317,728 um
     - -26.7 ps
     - -344 ps
     - +5.3 ps
   * - ``glendive_ihp``
     - Metal2 62%, Metal3 47%, Metal4 16%
     - 0
     - 2,213,057 um
     - -0.586 ns
     - -81.0 ns
     - +0.208 ns

Slack is read with global-route parasitics, which are known to read worse on IHP than the placement
estimate and than extraction. No timing repair runs at global route yet, so these figures are what the
clock-tree stage left.

Antennas
--------

On IHP ``repair_antennas`` found 45 violations after global routing, 1 after the first round and none
after the second. ASAP7 has no antenna rules. The first run placed the filler before the antenna
repair, which then had no room for its diodes (``DPL-0036 Detailed placement failed``), so the filler
now goes in after it. ASAP7's filler must include each threshold-voltage flavour, or the filler step
stops (``DPL-0050 No fillers found for LVTN``).

Detailed routing
----------------

IHP routed in about 70 minutes with 4 threads: 11,755 markers after the first pass, 15 in the
stubborn-tile passes and none at the end (``build/ihp/route.odb``). ``check_antennas`` on the routed
wires still finds 10 nets (11 pins) over the ratio, so antenna repair after detailed routing is still
to be added. Timing has not been read on the routed layout. Both came later: the routed IHP level was
timed in *Sign-off timing and layout checks on the routed IHP level*, and antenna rounds after detailed
routing came with *IHP level to GDS and its whole sign-off run*.

The ASAP7 detailed route was stopped after its first pass (15,696 markers, 35 minutes, 14 GB), since
it would not have ended within the time of this run. Its global route is clean. The first pass to GDS
routed it to the end in about 75 minutes on 8 threads (*ASAP7 level to GDS and its whole sign-off run*).
