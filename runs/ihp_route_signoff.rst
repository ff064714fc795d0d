Sign-off timing and layout checks on the routed IHP level
=========================================================

The IHP level was the first to finish detailed routing (``build/ihp/route.odb``, 0 router markers). The
sign-off command's timing and layout groups ran on it before any fill, final stage or GDS exists::

   signoff run signoff/glendive_ihp.toml -D layout=build/ihp/route.odb \
     --only timing,placement,grid,routing,antenna --out build/runs/ihp_route_so

Parasitics are extracted by the command itself, and every mode and corner is timed one session each.

Result
------

::

   PASS  placement    3 of 3 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   slack  setup/func/slow_1p08V_125C  -0.83789 ns, u_bridge/caddr[2]$_DFFE_PP_/Q to u_regs/crdata[7]$_SDFFCE_PN0P_/D;
          137 of 8477 endpoints miss, by 32.61 ns in all
   antenna  10 nets break an antenna rule: out_y_i[3] on Metal3 at _256_/A (ratio 271.49, at most 200.00), ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - -0.838 / +1.129 / +1.445 ns
   * - setup slack, shift, slow
     - +4.673 ns
   * - hold slack, worst (shift, fast)
     - +0.010 ns
   * - clock latency and skew (sign-off's own measure)
     - 1.867 ns, 0.323 ns
   * - port skew
     - 0.135 ns
   * - clock slew at the typical corner
     - 88 ps
   * - wire length
     - 1,586,355 um (Metal2 501,451, Metal3 803,385, Metal4 281,519)
   * - utilization
     - 63.8%

Diagnosis
---------

Every failing endpoint is in the register interface of the compute domain: the register file's read data and the
shadow bank's host-write path. Both start at the bridge's compute-side address register, whose output drives
235 fF through six levels of buffers to the address decode of every coefficient word, because the banks sit with
their multipliers across the west half of the die. The read multiplexer then adds about eight gates. Nothing in
the data path misses. The shift mode and the fast and typical corners pass.

Next
----

The decode needs its own cycle: ``core_regs`` registers the decoded word select and the bridge samples the read
data one cycle later. The bridge already takes about ten ``hclk`` cycles per transfer against the sixteen that the
interface allows, so the extra ``clk`` cycle changes no stated behaviour. The antenna nets need a repair pass after
detailed routing, which the flow did not yet run. Both came with the first passes to GDS (*ASAP7 level to GDS and
its whole sign-off run*, Register interface, and *IHP level to GDS and its whole sign-off run*, Detailed routing).
Not run here: the function, logic and deck groups, power and IR drop, since the level has no final database or GDS.
