Idle power measured by the sign-off command
===========================================

Until this run the idle figure rested only on ``check_power_ratio``, which takes toggle counts from Verilator and
gives every pin a duty of one half. The testbench gained the run ``idle`` (both banks loaded by two activations,
then ``LMS_EN``, ``PC_EN`` and ``ACT_EN`` low and 5,000 ``clk`` cycles with no symbol, strobe, chain word or bus
transfer, every output and register checked to hold still) and gave it to the command's power group in
``signoff/glendive_KIT_idle.toml``, with the window between the run's ``idle_from_ns`` and ``idle_to_ns``
figures. The layouts are those that ``make signoff`` rebuilt from a clean checkout of 9931198.

::

    signoff run signoff/glendive_asap7_idle.toml --only power --out build/signoff/idle_asap7
    PASS  power        4 of 4 items passed, 250 s
            note: activity is counted from 3977 to 8977 ns of the run's 11266
    figures: power_mw=2.2795

    signoff run signoff/glendive_ihp_idle.toml --only power --out build/signoff/idle_ihp
    PASS  power        4 of 4 items passed, 156 s
            note: activity is counted from 16403 to 46523 ns of the run's 55842.5
    figures: power_mw=10.508

Results
-------

The workload figures are those of the whole sign-off runs of the same layouts, whose power group runs the
``workload`` test over the whole run.

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - level
     - idle
     - workload
     - ratio
     - own check (duty 1/2)
   * - ASAP7
     - 2.280
     - 20.62
     - 11.06%
     - 9.78% (2.091 of 21.37)
   * - IHP
     - 10.51
     - 70.63
     - 14.88%
     - 13.39% (9.661 of 72.17)

Both levels are under the specification's 15%, IHP by 0.12 points. Of the IHP idle power, 6.16 mW is the clock
network and 4.35 mW the flip-flops, almost all of it internal power. By instance (``power/instances.tsv``), the
289 flops of frame control (chain pass-through, report register and activation) take 2.08 mW, the bridge 0.74 mW,
the core registers 0.63 mW and the input stage 0.42 mW. Frame control is the first place to gate further if the
ratio ever has to fall.

Why the two methods differ
--------------------------

The methods differ by more than one point of the ratio on both levels, so the cause was looked for. With the duty
of every pin in the command's activity file set to 0.5 and its toggle rates kept, its power script ran again on the
same database and parasitics:

.. list-table:: Command's power script with duties of 0.5, mW
   :header-rows: 1

   * - case
     - real duties
     - duty 0.5
     - own check
   * - ASAP7 idle
     - 2.2795
     - 2.0910
     - 2.0909
   * - ASAP7 workload
     - 20.619
     - 20.382
     - 21.37
   * - IHP idle
     - 10.508
     - 9.662
     - 9.661
   * - IHP workload
     - 70.633
     - 69.850
     - 72.17

With duties of one half the command's idle figures match the own check's to 0.01%, so the toggle counts and the
power calculation agree and the idle difference is the duty alone. On IHP it lies wholly in the flip-flops' internal
power (4.343 against 3.497 mW), since the kit's Liberty makes their clock-pin power depend on the state of D and Q.
On ASAP7 leakage rises from 0.135 to 0.249 mW and internal power from 1.542 to 1.616 mW. The workload difference is
mostly the window: the own check counts from the first symbol offered, the command counts reset and register set-up
too, which lowers the average by 4.8% on ASAP7 and 3.3% on IHP.

Not done
--------

The command leaves glitch power out, as the own check does. The idle window has both clocks running, and no case
with ``hclk`` stopped was measured. No change to the clock gating followed, because both levels are under the limit.
