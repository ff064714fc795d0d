Whole sign-off runs under the outline bound
===========================================

The limits of both levels gained an upper bound on ``die_area_um2`` once the RTL was frozen (11,600 um2 on ASAP7,
1,035,000 um2 on IHP, derived in the specification's floorplan section). The whole ``signoff run`` of each
level ran from the project's checkout at bc7e6d0, on the layouts that ``make signoff`` had rebuilt from a clean
checkout of 9931198, so that the lock, goals and record groups were all compared. The bench had just gained its
``idle`` run.

First attempt
-------------

IHP passed. ASAP7 failed on the record, because the new run prints two figures that ``runs/signoff.csv`` did not
hold yet::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_idle_from_ns, bench_idle_to_ns

They were written with ``signoff run signoff/glendive_KIT.toml --only bench --record`` on both levels, and no other
figure of the record changed. The ASAP7 run was then repeated.

Result
------

::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS glendive_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS glendive_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - die area
     - bound
     - setup
     - hold
     - workload power
   * - ASAP7
     - 11,268 um2 (150.12 x 75.06 um)
     - 11,600 um2
     - +11.8 ps
     - +0.4 ps
     - 20.62 mW
   * - IHP
     - 1,020,792 um2 (1,428.84 x 714.42 um)
     - 1,035,000 um2
     - +0.188 ns
     - +0.041 ns
     - 70.63 mW

Every other figure is the one recorded for the clean rebuild. Both dies lie inside their bounds, so the outline was
not sized again.
