Release 1.1 from a clean checkout
=================================

Release 1.1 is commit cef0633. It carries the root gates for idle power (*Root gates for idle power (release
1.1)*), the flow changes that the new layouts needed, and the idle goals. It was cloned into a fresh folder beside
the project's checkout, with ``build/`` a link to an empty folder, and built with::

    nice make -j2 signoff RELEASE=1

That rebuilt both levels from the RTL to GDS, views and hand-off packages, ran the whole ``signoff run --release``
of each level, the idle run with its goals (``--only bench,placement,slack,power,goals`` on the configuration that
``scripts/idle_ratio_config`` writes) and the own checks. The stages ran on 4 threads, the two levels side by side
on a 15-core machine. An earlier start of the same run, at 98b8c10, was stopped after global route, because the
ASAP7 ECO of that commit was already known to leave two hold misses (see the development record).

Verdict
-------

``make`` exited with status 2 at 18:33 (2 h 32 min), because ASAP7's whole run failed. IHP is signed off, and ASAP7
missed one item. Every own check of both levels passed.

::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL glendive_asap7 (not signed off): 27 passed; failed: electrical; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst output2087/A 0.3509 ns (at most 0.32), u_lms/_08101_/A 0.3452 ns

IHP's ``report.json`` holds ``"release": true``, with the lock and the record compared, and every own check of IHP
passed. The idle runs of both levels passed their goals. On ASAP7 the three pins over the slew limit are the ends of
one net, from ``u_lms/old_i1[14]`` (the last flop of a scan chain, ``SDFHx1``) across 84 um to the ``scan_out``
buffer at the west edge. The flow read the same net's slew at 277 ps on route parasitics with the same
capacitance (20.3 fF), where sign-off read 351 ps, so the ECO's slew repair at a margin of 10% left it alone. In
release 1.0 the worst pin was a net of the same kind, at 0.307 ns. Every other ASAP7 group passed, the hold misses
of the first layout included. So release 1.1 is not complete: the IHP product has its release, and the ASAP7 product
stays at release 1.0. The development record gives the fix that followed (a slew margin of 20%) and its result.

Stage times
-----------

Times are the ends of each stage's log (hours:minutes, from 16:01).

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7
     - IHP
   * - synthesis to global placement
     - 0:10
     - 0:02
   * - placement, clock tree, global route
     - 0:14
     - 0:05
   * - detailed route with antenna rounds
     - 0:55
     - 0:51
   * - extraction, ECO, final, GDS
     - 1:41
     - 0:57
   * - views, every corner and mode
     - 1:55
     - 1:05
   * - whole ``signoff run --release`` and the idle run
     - 2:06
     - 1:13
   * - own checks
     - 2:32
     - 1:26

The ASAP7 ECO takes 46 minutes, because its detailed route stops once on DRT-1231 and the second attempt runs its
full count of iterations at 179 violations against the clock nets' non-default spacing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7, 1.0
     - ASAP7, 1.1 candidate
     - IHP, 1.0
     - IHP, 1.1
   * - setup, func, slow
     - +11.8 ps
     - +24.7 ps
     - +0.188 ns
     - +0.262 ns
   * - hold, worst mode and corner
     - +0.4 ps
     - +5.9 ps
     - +0.041 ns
     - +0.055 ns
   * - slew, worst pin at the slow corner (limit 0.32 ns on ASAP7)
     - 0.307 ns
     - 0.351 ns (miss)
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
     - 5.22%
     - 13.39%
     - 7.22%
   * - clk insertion, skew, port registers at slow (``check_clock``)
     - 286.9, 27.8, 8.7 ps
     - 290.5, 28.6, 17.0 ps
     - 2.003, 0.528, 0.153 ns
     - 2.012, 0.512, 0.087 ns
   * - SLVT share
     - 23.5%
     - 23.7%
     - one flavour
     - one flavour
   * - cell area of the final layout
     - 6,640 um2
     - 6,637 um2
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
     - 72.8 ps, 53.9 ps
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

IHP's layouts are byte for byte those of the development run in the project's checkout (every stage's database was
compared), so the development figures in *Root gates for idle power (release 1.1)* are this run's.

Power by unit
-------------

The tables share out each clock buffer and gate among the units of the registers below it
(``scripts/power_by_unit`` on the command's ``power/instances.tsv`` and the final netlist of each run). Release
1.0's figures are from its release run, release 1.1's from this one. The idle rows are the idle run's window, the
workload rows the whole workload run.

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
     - 0.314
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
     - 1.404
     - 1.474
     - 1.458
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
     - 1.976
   * - total
     - 5.536
     - 5.055
     - 6.161
     - 5.669

Frame control's idle share falls by four fifths on IHP (4.65 to 1.43 mW) and ASAP7 (0.82 to 0.22 mW). What stays
is its 60 ungated registers (chain pass-through and activation timing) and their share of the trunk. The register
file's clock stops entirely, and the bridge keeps only its handshake and synchronizers. The ungated units (input
stage, output and reset registers) carry a larger share of the clock tree than before, because the trunk above
them is now shared among fewer open registers, not because they draw more. In the workload the report gate and the
register gate are open only around activations and host accesses, which saves 4.5 mW on IHP and 1.0 mW on ASAP7.

Timing paths before and after
-----------------------------

ASAP7 (sign-off, slow corner for setup, fast for hold):

::

    release 1.0  setup/func/SS  +0.011755 ns  u_regs/offset[4]$_DFF_P_/QN to u_bank1/g_group[1].shadow[1][76]/D
                 hold/shift/FF  +0.00041 ns   u_regs/lms_step[3]/QN to u_regs/lms_step[2]/SI
    1.1          setup/func/SS  +0.024707 ns  u_regs/shadow_index[3]$_DFF_P_/QN to u_bank1/g_group[1].u_cg_shadow/u_icg/ENA
                 hold/shift/FF  +0.005891 ns  u_pc/part_sum[73]$_DFF_P_/QN to u_pc/part_sum[91]$_DFF_P_/SI

The worst setup path is still the register file's coefficient select into bank 1's shadow group 1, now ending at
that group's leaf gate rather than at a shadow register. The register file now runs on the gated clock
``clk_regfile``, whose gate stands beside it. The shift-mode hold at FF moved from the register file's scan path
to the postcursor's, 5.5 ps better, after the ECO's hold repair at a 6 ps margin.

IHP:

::

    release 1.0  setup/func/slow  +0.18794 ns  u_regs/shadow_index[0]/Q to u_regs/crdata[14]/D
                 hold/func/fast   +0.040989 ns rpt_in_data[3] to u_frame/in_data[3]/D
    1.1          setup/func/slow  +0.26187 ns  u_regs/shadow_index[0]$_DFF_P_/Q to u_regs/crdata[10]$_SDFFCE_PN0P_/D
                 hold/func/fast   +0.055468 ns u_pc/step_a[0]$_DFFE_PP_/Q to u_pc/rounded_q[0][9]$_DFFE_PP_/SCD

Not checked
-----------

ASAP7's slew miss is not closed by this run. No chip-level use of the package was tried, and ``make check-stack``
still leaves out the instances' own wire on the joining nets, as in release 1.0. The idle case has ``ACT_EN`` low and
both clocks running, and glitch power is left out of both idle measures.
