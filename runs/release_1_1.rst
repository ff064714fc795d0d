Release 1.1 from a clean checkout
=================================

Release 1.1 is commit c219c6c. It carries the root gates for idle power (*Root gates for idle power (release
1.1)*), the flow changes that the new layouts needed, the idle goals and the ASAP7 ECO's slew margin of 20%. It was
cloned into a fresh folder beside the project's checkout, with ``build/`` a link to an empty folder, and built
with::

    nice make -j2 signoff RELEASE=1

That rebuilt both levels from the RTL to GDS, views and hand-off packages, ran the whole ``signoff run --release``
of each level, the idle run with its goals (``--only bench,placement,slack,power,goals`` on the configuration that
``scripts/idle_ratio_config`` writes) and the own checks. The stages ran on 4 threads, the two levels side by side
on a 15-core machine. The run started at 19:16 and ``make`` exited with status 0 at 21:32 (2 h 16 min).

Verdict
-------

Both levels are signed off, with the release bars, the lock and the record compared, and every own check of both
levels passed. Both idle runs passed their goals.

::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS glendive_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL glendive_ihp_idle_ratio (not signed off): 5 passed; not run: ...
    SIGNOFF PARTIAL glendive_asap7_idle_ratio (not signed off): 5 passed; not run: ...

The idle runs are ``--only`` runs, so their verdict is PARTIAL by design; their ``goals`` group passed (idle power
and the ratio against the whole run's workload). ASAP7's worst slew at the slow corner is 0.278 ns
(``output2088/A``, limit 0.32 ns), on the ``scan_out`` net that the first release run missed. Every stage's database
of both levels was compared with earlier runs: IHP's are byte for byte those of the release run of cef0633 below, and
ASAP7's are that run's up to detailed route and, from the ECO on, those of the development rebuild of 458b55d
(*Root gates for idle power (release 1.1)*). The hand-off packages name c219c6c in ``MANIFEST.txt``.

Stage times
-----------

Times are the ends of each stage's log (hours:minutes, from 19:16).

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7
     - IHP
   * - synthesis to global placement
     - 0:07
     - 0:01
   * - placement, clock tree, global route
     - 0:09
     - 0:04
   * - detailed route with antenna rounds
     - 0:41
     - 0:38
   * - extraction, ECO, final, GDS
     - 1:25
     - 0:43
   * - views, every corner and mode
     - 1:39
     - 0:50
   * - whole ``signoff run --release`` and the idle run
     - 1:48
     - 0:58
   * - own checks
     - 2:16
     - 1:14

The ASAP7 ECO takes 44 minutes, because its detailed route stops once on DRT-1231 (``u_lms/old_i3[15]``'s scan
enable, a net the ECO did not touch), and the second attempt, after that net is routed again, runs its full count of
iterations and ends at 204 violations against the clock nets' non-default spacing, which the sign-off router check
and the DRC deck pass.

First release run, of cef0633
-----------------------------

The first release run of 1.1, of commit cef0633 in the same way (16:01 to 18:33 the same day), exited with status 2:

::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL glendive_asap7 (not signed off): 27 passed; failed: electrical; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst output2087/A 0.3509 ns (at most 0.32), u_lms/_08101_/A 0.3452 ns

The three pins over the slew limit were the ends of one net, from ``u_lms/old_i1[14]`` (the last flop of a scan
chain, ``SDFHx1``) across 84 um to the ``scan_out`` buffer at the west edge. The flow read the same net's slew at
277 ps on route parasitics with the same capacitance (20.3 fF), where sign-off read 351 ps, so the ECO's slew repair
at a margin of 10% left it alone. Commit 458b55d raised the margin to 20%. Every other group and own check of both
levels passed in that run, and its IHP figures are those below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7, 1.0
     - ASAP7, 1.1
     - IHP, 1.0
     - IHP, 1.1
   * - setup, func, slow
     - +11.8 ps
     - +30.2 ps
     - +0.188 ns
     - +0.262 ns
   * - hold, worst mode and corner
     - +0.4 ps
     - +5.7 ps
     - +0.041 ns
     - +0.055 ns
   * - slew, worst pin at the slow corner (limit 0.32 ns on ASAP7)
     - 0.307 ns
     - 0.278 ns
     - passing
     - passing
   * - workload power, typical
     - 20.62 mW
     - 19.60 mW
     - 70.63 mW
     - 66.17 mW
   * - idle power by the command
     - 2.280 mW
     - 1.211 mW
     - 10.51 mW
     - 5.19 mW
   * - idle over workload
     - 11.06%
     - 6.18%
     - 14.88%
     - 7.85%
   * - idle ratio, ``check_power_ratio``
     - 9.78%
     - 5.23%
     - 13.39%
     - 7.22%
   * - clk insertion, skew, port registers at slow (``check_clock``)
     - 286.9, 27.8, 8.7 ps
     - 291.2, 28.3, 17.4 ps
     - 2.003, 0.528, 0.153 ns
     - 2.012, 0.512, 0.087 ns
   * - static IR drop, worst rail
     - 0.40%
     - 0.41%
     - 0.095%
     - 0.088%
   * - SLVT share
     - 23.5%
     - 23.7%
     - one flavour
     - one flavour
   * - cell area of the final layout
     - 6,640 um2
     - 6,638 um2
     - 636,161 um2
     - 637,148 um2
   * - Liberty views at the SDC's point, worst
     - 0.5 ps
     - 0.5 ps
     - 0.6 ps
     - 0.6 ps
   * - views in the abutted pair, and behind the weakest buffer, worst
     - 0.7 ps, 1.4 ps
     - 0.7 ps, 1.6 ps
     - 1.5 ps, 2.5 ps
     - 1.2 ps, 2.3 ps
   * - flat pair hold at fast (func, shift)
     - 59.0 ps, 63.6 ps
     - 72.6 ps, 53.3 ps
     - 0.224 ns, 0.349 ns
     - 0.224 ns, 0.351 ns
   * - mutants caught (all, control)
     - 29, 19
     - 29, 19
     - 28, 18
     - 28, 19
   * - line and branch coverage
     - 99.9%, 98.0%
     - 99.9%, 98.0%
     - 99.9%, 98.0%
     - 99.9%, 98.0%

Power by unit
-------------

The tables share out each clock buffer and gate among the units of the registers below it
(``scripts/power_by_unit`` on the command's ``power/instances.tsv`` and the final netlist of each run). Release
1.0's figures are from its release run, release 1.1's from this one (IHP's are equal to the run of cef0633's). The
idle rows are the idle run's window, the workload rows the whole workload run.

.. list-table:: IHP, idle, mW
   :header-rows: 1

   * - unit
     - clock tree, 1.0
     - clock tree, 1.1
     - flops, 1.0
     - flops, 1.1
   * - frame control
     - 2.570
     - 1.003
     - 2.077
     - 0.431
   * - bridge, compute side
     - 0.801
     - 0.167
     - 0.630
     - 0.074
   * - register file
     - 0.777
     - 0.013
     - 0.633
     - 0.000
   * - input stage and fold counter
     - 0.638
     - 0.913
     - 0.417
     - 0.416
   * - output and reset registers
     - 0.546
     - 0.783
     - 0.345
     - 0.344
   * - every other unit
     - 0.826
     - 0.798
     - 0.242
     - 0.242
   * - total
     - 6.158
     - 3.678
     - 4.345
     - 1.510

.. list-table:: IHP, workload, mW
   :header-rows: 1

   * - unit
     - clock tree, 1.0
     - clock tree, 1.1
     - flops, 1.0
     - flops, 1.1
   * - frame control
     - 2.570
     - 1.097
     - 1.856
     - 0.503
   * - bridge, compute side
     - 0.801
     - 0.247
     - 0.607
     - 0.122
   * - register file
     - 0.777
     - 0.107
     - 0.619
     - 0.053
   * - input stage and fold counter
     - 0.638
     - 0.913
     - 0.602
     - 0.589
   * - output and reset registers
     - 0.546
     - 0.783
     - 0.348
     - 0.345
   * - postcursor estimator
     - 8.278
     - 8.043
     - 7.800
     - 7.805
   * - LMS engine
     - 3.283
     - 3.394
     - 4.625
     - 4.629
   * - FFE, branch 1
     - 2.836
     - 2.913
     - 3.662
     - 3.723
   * - every other unit
     - 8.000
     - 8.091
     - 8.628
     - 8.613
   * - total
     - 27.730
     - 25.588
     - 28.747
     - 26.384

.. list-table:: ASAP7, idle, mW
   :header-rows: 1

   * - unit
     - clock tree, 1.0
     - clock tree, 1.1
     - flops, 1.0
     - flops, 1.1
   * - frame control
     - 0.457
     - 0.145
     - 0.363
     - 0.076
   * - bridge, compute side
     - 0.137
     - 0.033
     - 0.108
     - 0.011
   * - register file
     - 0.186
     - 0.004
     - 0.111
     - 0.000
   * - input stage and fold counter
     - 0.102
     - 0.142
     - 0.073
     - 0.073
   * - output and reset registers
     - 0.099
     - 0.094
     - 0.060
     - 0.060
   * - every other unit
     - 0.330
     - 0.315
     - 0.068
     - 0.068
   * - total
     - 1.311
     - 0.734
     - 0.782
     - 0.288

.. list-table:: ASAP7, workload, mW
   :header-rows: 1

   * - unit
     - clock tree, 1.0
     - clock tree, 1.1
     - flops, 1.0
     - flops, 1.1
   * - frame control
     - 0.457
     - 0.164
     - 0.351
     - 0.089
   * - bridge, compute side
     - 0.137
     - 0.048
     - 0.106
     - 0.023
   * - register file
     - 0.186
     - 0.024
     - 0.109
     - 0.014
   * - input stage and fold counter
     - 0.102
     - 0.142
     - 0.107
     - 0.104
   * - output and reset registers
     - 0.099
     - 0.094
     - 0.066
     - 0.065
   * - postcursor estimator
     - 1.319
     - 1.405
     - 1.474
     - 1.456
   * - FFE, branch 0
     - 0.639
     - 0.630
     - 1.012
     - 0.986
   * - FFE, branch 1
     - 0.644
     - 0.602
     - 0.979
     - 0.956
   * - every other unit
     - 1.952
     - 1.946
     - 1.960
     - 1.973
   * - total
     - 5.536
     - 5.055
     - 6.161
     - 5.664

Frame control's idle share falls by four fifths on IHP (4.65 to 1.43 mW) and ASAP7 (0.82 to 0.22 mW). What stays
is its 60 ungated registers (chain pass-through and activation timing) and their share of the trunk. The register
file's clock stops entirely, and the bridge keeps only its handshake and synchronizers. The ungated units (input
stage, output and reset registers) carry a larger share of the clock tree than before, because the trunk above
them is now shared among fewer open registers, not because they draw more. In the workload the report gate and the
register gate are open only around activations and host accesses, which saves 4.5 mW on IHP and 1.0 mW on ASAP7.

Idle power by case
------------------

``make power-cases``, run from the project's checkout after this run, measured three more idle cases with
``check_power_ratio`` on this run's final databases and typical SPEFs, beside the own check's idle case from the run
itself. Each is a 4,000-cycle window of the final netlist in Verilator, with the workload run's figure (ASAP7 20.36
mW, IHP 67.92 mW) as the reference:

.. list-table:: Idle power, ``check_power_ratio``, typical corner
   :header-rows: 1

   * - case
     - ASAP7
     - IHP
   * - both clocks running, ``ACT_EN`` low (the own check of this run)
     - 1.064 mW, 5.23%
     - 4.901 mW, 7.22%
   * - ``hclk`` held low from the end of configuration
     - 0.965 mW, 4.74%
     - 4.503 mW, 6.63%
   * - ``ACT_EN`` high, a frame strobe every 64 cycles (63 strobes, 63 own reports left)
     - 1.279 mW, 6.28%
     - 5.731 mW, 8.44%
   * - ``ACT_EN`` high, last of a full column: ASAP7 a strobe every 128 cycles and 7 upstream reports a frame (32
       strobes, 32 own reports, 220 forwarded); IHP a strobe every 64 cycles and 1 upstream report (63, 63, 63)
     - 1.740 mW, 8.55%
     - 6.447 mW, 9.49%

Stopping ``hclk`` saves the power of its tree and of the registers on it (0.10 mW on ASAP7, 0.40 mW on IHP). With a
strobe every 64 cycles, the closest spacing the specification allows, the report gate and the bank leaf gates open
for each activation, and idle power rises by a fifth on ASAP7 and a sixth on IHP. The last instance of a column
adds the forwarding of the upstream words (random data, 91 words of 128 cycles on ASAP7 and 13 of 64 on IHP) on its
free-running chain registers, and its own report leaves after them. Every case stays well inside the bound of 15%.

The check stops with a failure when strobes were asked for and no report left the chain: with a window of 3 cycles
it reported ``the idle run with strobes sent no report`` and exited 1. The stimulus checks its own strobe spacing:
the first version spaced strobes 65 cycles apart for a request of 64, and a copy with that fault stopped with
``strobes 65 cycles apart, not 64``; the figures above are from the corrected stimulus.

Timing paths before and after
-----------------------------

ASAP7 (sign-off, slow corner for setup, fast for hold):

::

    release 1.0  setup/func/SS  +0.011755 ns  u_regs/offset[4]$_DFF_P_/QN to u_bank1/g_group[1].shadow[1][76]/D
                 hold/shift/FF  +0.00041 ns   u_regs/lms_step[3]/QN to u_regs/lms_step[2]/SI
    1.1          setup/func/SS  +0.030245 ns  u_regs/shadow_index[3]$_DFF_P_/QN to u_bank1/g_group[1].u_cg_shadow/u_icg/ENA
                 hold/shift/FF  +0.005654 ns  u_ffe1/x_q[0][3]$_DFF_P_/QN to u_ffe1/x_i[0][8]$_DFF_P_/SI

The worst setup path is still the register file's coefficient select into bank 1's shadow group 1, now ending at
that group's leaf gate rather than at a shadow register. The register file now runs on the gated clock
``clk_regfile``, whose gate stands beside it. The worst hold at FF, the same path in both modes, is now a scan
path inside FFE branch 1, 5.2 ps better than release 1.0's, after the ECO's hold repair at a 6 ps margin.

IHP:

::

    release 1.0  setup/func/slow  +0.18794 ns  u_regs/shadow_index[0]/Q to u_regs/crdata[14]/D
                 hold/func/fast   +0.040989 ns rpt_in_data[3] to u_frame/in_data[3]/D
    1.1          setup/func/slow  +0.26187 ns  u_regs/shadow_index[0]$_DFF_P_/Q to u_regs/crdata[10]$_SDFFCE_PN0P_/D
                 hold/func/fast   +0.055468 ns u_pc/step_a[0]$_DFFE_PP_/Q to u_pc/rounded_q[0][9]$_DFFE_PP_/SCD

Release 1.0 rebuilt from its commit
-----------------------------------

To show that release 1.0 still builds from its own commit after 1.1, a fresh clone of e1b77c1 with an empty
``build/`` ran ``make ci`` (with an empty HOME; passed in 8 minutes, every level's function groups, the flow to
global placement, the early sign-off and the floorplan check) and then ``nice make -j2 final`` (22:28 to 23:26, 58
minutes). Every stage's database of both levels, from ``2_floorplan.odb`` to ``final.odb`` (11 a level), is byte
for byte the one of release 1.0's clean-checkout run, so the layouts are those that release 1.0 signed off. The
GDS files differ only as their time stamps do (not compared further). The views, the sign-off runs and the own
checks of 1.0 were not run again.

Not checked
-----------

No chip-level use of the package was tried, and ``make check-stack`` still leaves out the instances' own wire on the
joining nets, as in release 1.0. The sign-off command measured only the idle case with ``ACT_EN`` low and both
clocks running; the other three cases are the own check's. Glitch power is left out of every idle measure.
