Root gates for idle power (release 1.1)
=======================================

Release 1.0 left IHP's idle power at 14.88% of the workload's by the sign-off command, 0.12 points inside the
specification's 15% (*Idle power measured by the sign-off command*). Frame control's report register and the compute
side of the register interface sat on the ungated clock and changed only at an activation or a host access. Release
1.1 puts them behind two new root gates, ``u_cg_report`` and ``u_cg_regs`` (specification, *Clock gating*), after
the change had been reviewed (fourth table of the design review). This record covers the development runs in the project's
checkout, from the first synthesis of the new RTL to both levels' whole sign-off runs. The release run that
followed is *Release 1.1 from a clean checkout*.

Targets of the change
---------------------

These are the change's own targets, not locked limits. The idle configurations hold the first two as goals, and
``make signoff`` adds the ratio against the whole run's workload power (``scripts/idle_ratio_config``), so the idle
run fails when one is missed. The whole configurations hold the workload bound.

.. list-table::
   :header-rows: 1

   * - target
     - ASAP7
     - IHP
   * - idle power by the sign-off command, typical corner
     - at most 2.280 mW (release 1.0)
     - at most 8.45 mW
   * - idle power over the same layout's workload power
     - at most 11.06% (release 1.0)
     - at most 12.0%
   * - workload power
     - at most 20.82 mW (1% over release 1.0)
     - at most 71.33 mW (1% over release 1.0)

What went wrong on the way
--------------------------

The first clock-tree run stopped in the tree builder on both levels with a segmentation fault in
``forkRegisterClockNetwork`` (``odb::dbNet::setSigType``). The tree builder splits the registers that a clock port
drives directly onto a new net named after the clock with ``_regs`` appended, and the new gated clock had been named
``clk_regs``, so the net could not be created. It is now ``clk_regfile``.

On IHP the next run reached global route at -0.509 ns, against -0.073 ns in release 1.0. The worst path
(``u_pc/acc_i[1][0]`` to ``acc_i[1][2]``, 43 stages) ran through 35 ``sg13g2_buf_2`` rebuffer cells in series, each
driving the next alone, within 60 um:

::

       0.221    3.323 ^ u_pc/rebuffer10821/X (sg13g2_buf_2)
       0.133    3.456 ^ u_pc/rebuffer10820/X (sg13g2_buf_2)
       ...
       0.113    7.421 ^ u_pc/rebuffer10787/X (sg13g2_buf_2)
      -0.509   slack (VIOLATED)

Global route's setup repair had left chains of 35, 17 and 10 such cells (release 1.0's layout had chains of 6, 4
and 3). The clock-tree stage already removes chains, but global route did not, because pairs there had been
repeaters on long wires. The run was stopped before detailed routing. Global route now removes chains of three or
more (``GRT_BUFFER_CHAIN_MIN``) and repairs again without buffering. The next run reached global route at
-0.023 ns and routed to +0.262 ns at sign-off.

On ASAP7 the ECO stage (SLVT cells back to LVT and the reset synchronizer's delay chain, routed incrementally)
stopped in its detailed route with ``[ERROR DRT-1231] Pin u_lms/old_i3\[15\]$_DFF_P_/SE does not have access
point``, on a net that the ECO had not touched. The stage now catches that error, removes the wires of the named
pin's net (``tree_scan_en_0_136_net``) and routes again. The route then ended with 177 spacing violations between
clock nets with a non-default rule and the rails, which the sign-off router check (held to the LEF's spacing) and
the DRC deck both passed. The whole sign-off run of that layout failed three items:

::

    FAIL  electrical   slew/func/SS: 3 pins over; worst output2087/A 0.3483 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.000275 ns, scan_in[3] to u_bank0/g_group[0].staged[1][36]$_SDFF_PP0_/SI
                       hold/shift/FF: -0.000942 ns, rst_n to rst_bridge$_DFF_P_/D

The slew was on the 84 um net from the last flop of a scan chain to its ``scan_out`` buffer. The flow's constraints
saw the ``scan_in[3]`` path at +4.4 ps, because they count port budgets from their own estimate of the clock's
arrival, and they do not time hold from ``rst_n`` at all, which only shift mode needs. The ECO stage now repairs
slew (10% margin) and hold (6 ps, which takes 24 endpoints at the fast corner) on the routed parasitics of both
corners, times hold from ``rst_n`` as shift mode does, and removes the wires of every net whose pins the edits
changed or moved before the incremental route.

The release run of cef0633 (*Release 1.1 from a clean checkout*) signed IHP off and closed ASAP7's hold (+5.9 ps),
but the slew of the ``scan_out`` net stayed over its limit (0.351 ns): the flow read it at 277 ps on the same
capacitance, and a margin of 10% starts repair only above 288 ps. The ECO's slew margin is now 20% (repair above
256 ps, five nets on the routed parasitics). Rerun on the same routed database in the project's checkout, the ECO
buffered the net (its far end is now driven from 45 um), inserted 20 hold buffers, routed 194 nets again and ended
its route with 204 violations of the clock nets' non-default spacing. The whole sign-off run of that layout ended in
SIGNOFF PASS:

::

    SIGNOFF PASS glendive_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    electrical  slew/func/SS: 0 pins over; worst output2088/A 0.2783 ns (at most 0.32)
    slack       setup/func/SS: 0.030245 ns; hold/shift/FF: 0.005654 ns
    figures: power_mw=19.6 cell_area_um2=6637.6 wire_length_um=2.1643e+05

The idle run of that layout passed its goals (1.211 mW, 6.18% of the workload's 19.60 mW). Its views and the own
checks were not run in the project's checkout. The clean-checkout release run of c219c6c rebuilt the same databases,
byte for byte, and ran the views, the whole sign-off and the own checks on them (*Release 1.1 from a clean
checkout*).

Clock tree at CTS
-----------------

The tree was judged on the clock-tree databases before routing, with ``scripts/check_clock.tcl`` (wires estimated
from placement) on each level, against the same figures on release 1.0's databases.

.. list-table:: ``clk`` at CTS, insertion (max), skew and worst port register from the mean
   :header-rows: 1

   * - level, corner
     - release 1.0
     - 1.1
   * - ASAP7, SS
     - 301.9, 25.5, 11.6 ps
     - 310.7, 34.1, 18.6 ps
   * - ASAP7, TT
     - 224.9, 20.2, 7.9 ps
     - 234.9, 28.7, 18.6 ps
   * - ASAP7, FF
     - 184.8, 18.2, 7.9 ps
     - 194.9, 26.7, 18.4 ps
   * - IHP, slow
     - 2.015, 0.499, 0.142 ns
     - 2.009, 0.464, 0.071 ns
   * - IHP, typical
     - 1.332, 0.352, 0.096 ns
     - 1.310, 0.314, 0.056 ns
   * - IHP, fast
     - 0.935, 0.268, 0.058 ns
     - 0.924, 0.249, 0.035 ns

Every figure is inside the specification's bounds (350 ps, 80 ps and 40 ps on ASAP7, 2.7 ns, 0.6 ns and 250 ps on
IHP). The flow stacks the root gates beside the clock pin, and in the built tree each stands near the centre of the
registers below it (``scripts/root_gates.tcl`` on the clock-tree databases, distances in um):

::

    ASAP7 (die 150.1 x 75.1 um)        IHP (die 1428.8 x 714.4 um)
    gate          x      y   sinks dist   gate          x       y    sinks dist
    u_cg_ffe0    57.6   49.4   778  20.2   u_cg_ffe0    391.7   567.0   527  23.0
    u_cg_ffe1    53.8   22.4   778   8.1   u_cg_ffe1    494.9   347.8   527  43.3
    u_cg_lms     74.7   21.9   494  13.5   u_cg_lms     657.1   347.8   489  80.6
    u_cg_out    116.9   27.0   251   3.4   u_cg_out     815.0   544.3   235  68.4
    u_cg_pc     127.3   37.5  1100   6.4   u_cg_pc     1148.6   355.3  1100  40.2
    u_cg_regs    53.0   40.8   165   2.8   u_cg_regs    314.4   249.5   165 165.7
    u_cg_report 114.4   54.0   229   5.5   u_cg_report  873.1   139.9   229 151.4

The enables of the new gates arrive in time with room to spare. On the final layouts of the release run of c219c6c
at the slow corner (each view's slow SPEF), the setup slack at the enable pin is 498 ps for ``u_cg_report`` and 264 ps for
``u_cg_regs`` on ASAP7, with the clock at the gates 152 and 149 ps after the port against a mean leaf arrival of
274 ps, and 2.20 and 1.08 ns on IHP, with the clock at the gates 0.96 and 0.89 ns after the port against 1.88 ns.
