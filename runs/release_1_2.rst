Release 1.2
===========

Release 1.2 mends two faults of release 1.1's frame control and one of its build. An eight-high ASAP7 column with
strobes 64 cycles apart dropped reports (35 of 96 in 12 frames) or sent them after the activation that their tag
names, because each report was thirteen one-word transfers and the last instance had to pass 104 of them between
activations. With ``ACT_DELAY`` near 63 a strobe found the previous activation still pending and was ignored, so
``ACT_COUNT`` fell behind the strobes. And ``make signoff`` ended with status 2 whatever its checks said. The chain
now carries 32-bit transfers, seven to a report, frame control queues up to two activations, and the Makefile is
the one from before the frame count ECO's macro (*Glendive specification*, *RTL freeze*; sixth table of the design
review). The two bench runs that show the faults, ``chain`` and ``activation``, fail on release 1.1's RTL and pass on
release 1.2's (``tb/README``).

The wider chain changes the ports' widths, so release 1.1's layouts could not be kept. Both levels were laid out
again from the RTL with release 1.1's flow and settings.

First layouts, of 75a4682
-------------------------

The first build of the new RTL (``make handoff`` in the project's checkout, stages on 4 threads and routes on 8)
reached the hand-off views of both levels. Every IHP stage database came out byte for byte equal to the later
release run's, and so did ASAP7's up to the detailed route.

IHP passed the whole sign-off at once::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

ASAP7 failed one group::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 74.834 ps (at most 60), rst_bank0$_DFF_P_/CLK; 1 of 5517 pins over
            fail slew/shift/TT: 74.834 ps (at most 60), rst_bank0$_DFF_P_/CLK; 1 of 5517 pins over

The tree builder had left one register, the bank 0 reset distribution register ``rst_bank0``, on a trunk net
(``clknet_1_0_0_clk_regs``) among the eleven leaf buffers that the net drives, 40 um from its driver. It was the only
register on a trunk net of the ASAP7 tree (IHP has 23, within its 150 ps limit). The ECO stage now moves such a
register to the net of the nearest buffer on the same trunk, one level deeper, where it arrives with the registers
around it (``ECO_TRUNK_SINKS``, set on ASAP7 only). Its paths had 261 ps of setup slack and 70 ps of hold slack
beforehand, so one buffer's delay more on its clock costs nothing.

The project's own checks on the first IHP layout failed ``check_stack`` and ``check_liberty_pair`` with "cannot run:
78 results for 23 chain bits": the stack check still counted the 23 chain bits of the 16-bit chain. It now counts
39, and both checks then passed.

Release run, of 69516d0
-----------------------

A fresh clone of the repository, beside the project's checkout and with ``build/`` a link to an empty folder, was
checked out at e0aeb56 (the RTL, bench and flow of release 1.2 before the ECO stage's fix) and built with
``nice make -j2 handoff`` from 14:36. It brought IHP to its hand-off package. At 15:42 the kernel's out-of-memory
killer stopped its ASAP7 detailed route (15 GB), which ran beside the development build's ECO (16 GB) and a
simulation. The clone was then checked out at 69516d0, whose flow inputs differ from e0aeb56 only in the ECO stage
(the trunk-sink move in ``flow/eco.tcl`` and its settings) and in ``check_stack``'s bit count, and::

    nice make -j2 signoff RELEASE=1

ran from 16:01. Make kept every stage database whose inputs had not changed (ASAP7 up to global route, IHP up to
detailed route), routed ASAP7, ran both levels' ECO stage again and went on to GDS, views, the hand-off packages, the
whole ``signoff run --release`` of each level, the idle runs and the own checks.

The ASAP7 half of that run then built its views and hand-off package and reached SIGNOFF PASS with the release bars
(28 groups, the lock and the record compared). The run was stopped while its ASAP7 idle run and own checks were
still running, so it has no exit status. Its ECO and final
databases are byte for byte those of the development build below, which was signed off in full.

Every stage database of the clone that was compared is byte for byte that of the development build in the project's
checkout: all of IHP's, including the ECO and final databases and the final DEF, and ASAP7's from the floorplan to
the detailed route, and its ECO and final databases, final DEF and final netlist.

Verdicts::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PARTIAL glendive_ihp_idle_ratio (not signed off): 5 passed; not run: ...

Every own check of IHP passed in that run: ``check_clock``, ``check_vt`` (not applicable, one flavour),
``scan_shift``, ``check_power_ratio``, ``reset_4state``, the floorplan check, and ``check_liberty``, ``check_stack``
and ``check_liberty_pair`` at every corner and mode.

The development build's ASAP7 layout with the fix, whose stage databases are those of the release run,
ran the same ``make signoff-asap7 RELEASE=1`` in the project's checkout::

    SIGNOFF PASS glendive_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL glendive_asap7_idle_ratio (not signed off): 5 passed; not run: ...

The same target then ran the idle run and every own check of ASAP7, all passing: ``check_clock`` (291.6 ps insertion,
39.4 ps skew, port registers within 13.9 ps), ``check_vt`` (23.9% SLVT), ``scan_shift``, ``check_power_ratio``
(5.59%), ``reset_4state``, the floorplan check (59.6%), and ``check_liberty``, ``check_stack`` and
``check_liberty_pair`` at every corner and mode. ``make`` exited with status 0, the status that the recipe returns
once every check has passed. Its views were built in the project's checkout while documents there had uncommitted
edits, so ``built_from.txt`` names 69516d0 with uncommitted changes; no flow input was among them.

``make power-cases`` on the same ASAP7 layout stopped on its last case with ``upstream_reports 7 does not fit a frame
of 64 cycles``: the idle stimulus's guard still counted thirteen words a report. With the guard at ``7(U + 1) + 8``
cycles the case ran and gave 1.893 mW (9.28%), with 63 strobes, 63 own reports and 438 upstream reports forwarded.

The idle runs are ``--only`` runs, so their verdict is PARTIAL by design; their ``goals`` group passed. The
sign-off's record check compared each level with ``runs/signoff.csv`` as 69516d0 holds it: IHP's rows were still
release 1.1's and ASAP7's came from the first layout of 75a4682, and every figure of both levels lay within 2% of
them. The commit after the release renews IHP's rows from the ``--record`` run of the first IHP layout, which is byte
for byte the release layout. ASAP7's rows were renewed later (d50bdc4) by a ``signoff run --record`` of the
development build's ASAP7 release layout, with the ECO's move, which gave SIGNOFF PASS (27 groups, the record
written rather than compared). A ``--record`` run of the IHP release layout at the same time wrote the figures
that ``runs/signoff.csv`` already held.

Clean release run, of 84cdc07
-----------------------------

The release run was then made again in one piece. The same clone was checked out at 84cdc07, whose design, flow,
constraints, bench and sign-off configurations are those of 69516d0 (the commits between change documents, run
records and the stimulus of ``make power-cases``), ``build/`` was pointed at a new empty folder, and::

    nice make -j2 signoff RELEASE=1

ran from 18:51 to 22:28 and exited with status 0. The machine ran the project's CI in another clone and two
``signoff run --record`` runs of the development build beside it, all of which fit in memory. The run built both
levels from synthesis to GDS, the views and the hand-off packages (``built_from.txt`` and ``MANIFEST.txt`` name
84cdc07 without uncommitted changes), and then ran the whole sign-off with the release bars, the idle runs and every
own check of each level, with signoff 1.6d::

    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PARTIAL glendive_ihp_idle_ratio (not signed off): 5 passed; not run: ...
    SIGNOFF PASS glendive_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL glendive_asap7_idle_ratio (not signed off): 5 passed; not run: ...

Every own check passed on both levels: ``check_clock``, ``check_vt`` (ASAP7 23.9% SLVT, IHP not applicable),
``scan_shift``, ``check_power_ratio`` (IHP 7.48%), ``reset_4state``, the floorplan check, and ``check_liberty``,
``check_stack`` and ``check_liberty_pair`` at every corner and mode.

Every stage database from placement to the final layout, and the final DEF and netlist, is byte for byte that of
the development build, on both levels. The synthesized netlists differ only in the source paths of their
attributes, and the GDS files only in their time stamps. The figures below are therefore the clean run's too. The
mutant draw of this run left 2 of 30 and 2 of 20 alive on IHP (the fabric-reset synchronizer, a delay-line reset
loop's constant, the bridge's fabric-running term and the report register's reset), and 1 and 1 on ASAP7 (the
synchronizer and the bridge's term). The IHP register gate's enable stuck at 1, which survived earlier runs of the
same RTL, was proved equivalent here (3 mutants proved equivalent against 2 in those runs) and so left out of the
30 (see below). Coverage was 99.86% of lines and 98.05% of branches on both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7, 1.1
     - ASAP7, 1.2
     - IHP, 1.1
     - IHP, 1.2
   * - setup, func, slow
     - +30.2 ps
     - +17.3 ps
     - +0.262 ns
     - +0.234 ns
   * - hold, worst mode and corner
     - +5.7 ps
     - +5.3 ps
     - +0.055 ns
     - +0.048 ns
   * - slew, worst pin at the slow corner (limit 0.32 ns on ASAP7)
     - 0.278 ns
     - 0.257 ns
     - passing
     - passing
   * - workload power, typical
     - 19.60 mW
     - 19.65 mW
     - 66.17 mW
     - 66.59 mW
   * - idle power by the command
     - 1.211 mW
     - 1.292 mW
     - 5.19 mW
     - 5.45 mW
   * - idle over workload
     - 6.18%
     - 6.57%
     - 7.85%
     - 8.19%
   * - clk insertion, skew, port registers at slow (``check_clock``)
     - 291.2, 28.3, 17.4 ps
     - 291.6, 39.4, 10.6 ps
     - 2.012, 0.512, 0.087 ns
     - 1.973, 0.508, 0.130 ns
   * - static IR drop, worst rail
     - 0.41%
     - 0.41%
     - 0.088%
     - 0.094%
   * - SLVT share
     - 23.7%
     - 23.9%
     - one flavour
     - one flavour
   * - cells at synthesis
     - 50,533
     - 50,356
     - 37,298
     - 37,236
   * - registers
     -
     - 5,517
     -
     - 4,290
   * - die
     - 11,268 um2
     - 11,268 um2
     - 1,020,792 um2
     - 1,031,622 um2
   * - cell area of the final layout
     - 6,638 um2
     - 6,653 um2
     - 637,148 um2
     - 642,996 um2
   * - mutants caught (all, control)
     - 29, 19
     - 29, 19
     - 28, 19
     - 28, 18 (27, 18 in the run of 69516d0)

The IHP die grows by 1.1% with the 37 new registers and 32 chain pins, since ``CORE_UTILIZATION`` sizes it from the
synthesized area, while the ASAP7 die stays at the same rounded size. ASAP7's setup slack is 13 ps less than in 1.1
and still positive. Its worst paths at the slow corner run from the register file's address decode
(``u_regs/offset[4]``) to bank 0's shadow registers (+17.3 ps), then within the LMS engine, the postcursor estimator
and the bridge (+26 to +28 ps); none runs through frame control. Mutants are drawn afresh for each RTL. The IHP
survivors are the register gate's enable stuck at 1 (only power can show it), the fabric-reset synchronizer, the
bridge's fabric-running term, a delay-line reset loop's constant and the report register's reset (it loads the
postcursor taps, which are reset on the same edges); the ASAP7 survivors are the second and third of these. The
register gate's enable stuck at 1 is the same mutant (number 10) in every IHP run of this RTL: it survived the run
of 69516d0 and the ``--record`` run of d50bdc4, and the clean run of 84cdc07 proved it equivalent (a clock gate's
enable held at 1 changes power only). The mutant file of each run gives the verdict, ``survived`` or
``equivalent``, so whether the equivalence proof ends differs from run to run on the same RTL, and with it the
IHP count.

The ASAP7 closure ECO's route stopped once on DRT-1231 (``u_bank0/g_group[1].active[1][35]``'s data input, net
``u_bank0/_0987_``, which the ECO did not touch), routed that net again and ended with 170 violations of the
clock nets' non-default spacing against the rails, of the kind that release 1.1 left (204). The sign-off router check
and the DRC deck pass them.
