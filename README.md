# Glendive

Glendive is a two-branch space-diversity combiner for a receiver whose far end uses Tomlinson-Harashima
precoding. Each branch has a folded complex FFE, the branch sums are combined, rounded and saturated, and a modulo
slicer decides up to 4096-QAM. An LMS engine adapts the coefficients in a shadow bank, a postcursor estimator
measures the taps for the far-end precoder, and frame control activates the adapted bank on a frame strobe and
sends the taps down a report chain through a column of stacked instances. Registers sit behind 32-bit AHB-Lite.
One SystemVerilog RTL is hardened as a stackable macro for two products:

| level | kit | compute clock | fabric clock | TAPS | stacked |
|---|---|---|---|---|---|
| `glendive_asap7` | asap7 | 1.0 GHz | 400 MHz | 8 | 8 high |
| `glendive_ihp` | ihp-sg13g2 | 166 MHz | 50 MHz | 4 | 2 high |

![ASAP7 level, final layout](runs/glendive_asap7_final.png)

## Release 1.0

Release 1.0 is commit e1b77c1. `make signoff RELEASE=1` in a fresh clone of it, with an empty `build/`, rebuilt
both levels from the RTL to GDS, views and the hand-off packages, ran the whole `signoff run --release` of each
level, the idle power and the own checks (`runs/release_1_0.rst`). `make` exited with status 0, both levels ended
in SIGNOFF PASS with the release bars and the lock compared (ASAP7 28 groups, IHP 29), and every own check passed.
The routed and final databases are byte for byte those of the earlier clean rebuild of 9931198. Later commits
change only records and documents.

## Targets and results

The figures come from that release run at e1b77c1 (RTL frozen at 661b77a). Slack is at the slow corner with 5%
derates and 3% setup uncertainty, and parasitics are extracted from the final layout.

| target | ASAP7 limit | ASAP7 measured | IHP limit | IHP measured |
|---|---|---|---|---|
| throughput (`FIGURE symbol_cycles`) | 4 cycles, 250 Mbaud | 4, 250 Mbaud | 4 cycles, 41.5 Mbaud | 4, 41.5 Mbaud |
| setup slack, func, slow corner | 0 | +11.8 ps | 0 | +0.188 ns |
| hold slack, worst mode and corner | 0 | +0.4 ps (FF) | 0 | +41.0 ps (fast) |
| clk insertion delay, slow corner (`check_clock`) | 350 ps | 286.9 ps | 2.7 ns | 2.003 ns |
| clk skew, slow corner (`check_clock`) | 80 ps | 27.8 ps | 0.6 ns | 0.528 ns |
| port registers from the mean arrival (`check_clock`) | 40 ps | 8.7 ps | 250 ps | 153 ps |
| SLVT share of cells (`check_vt`) | 25% | 23.5% | | one flavour |
| idle power over workload power, sign-off command (`idle` run) | 15% | 11.06% (2.280 of 20.62 mW) | 15% | 14.88% (10.51 of 70.63 mW) |
| idle power over workload power (`check_power_ratio`, duty 1/2) | 15% | 9.78% | 15% | 13.39% |
| static IR drop per rail (sign-off) | 3% | 0.40% | 3% | 0.095% |
| routing, antennas, DRC, LVS (sign-off) | clean | clean | clean | clean |
| Liberty views at the SDC's point, every corner and mode (`check_liberty`) | 5 ps | 0.5 ps | 50 ps | 0.6 ps |
| Liberty views in an abutted pair and behind a weak driver (`check-liberty-use`) | 5 ps | 0.7 ps, 1.4 ps | 50 ps | 1.5 ps, 2.5 ps |
| die, 2:1 (bound of the locked limits) | 11,600 um2 | 150.12 x 75.06 um, 11,268 um2 | 1,035,000 um2 | 1428.84 x 714.42 um, 1,020,792 um2 |
| utilization after global placement (`check_floorplan`) | 58% | 59.6% | 58% | 58.8% |
| cells at synthesis (planned) | 46,000 | 50,613 | 29,000 | 37,170 |
| cell area of the final layout | | 6,640 um2 | | 636,161 um2 |
| line and branch coverage | 90% | 99.9%, 98.0% | 90% | 99.9%, 98.0% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 19 | 26 of 30, 14 of 20 | 28, 18 |

Hold is the sign-off command's worst over both modes and every corner. The clock rows are the project's own
measure over every register of `clk` at each corner, on the final database with the view corner's SPEF. No SDC
sets a transition limit on clock paths, so the own clock-slew measure does not apply.

## What is closed and what is open

Closed:

* Release 1.0 signs off both levels from a clean checkout in one `make` (`runs/release_1_0.rst`). The outline
  bound of the locked limits holds on both levels, and whole runs from the project's checkout ended in SIGNOFF
  PASS with the lock, goals and record compared (`runs/outline_goal_signoff.rst`).
* Idle power is measured by the sign-off command too, from the bench's `idle` run (`signoff/glendive_KIT_idle.toml`,
  `runs/idle_power.rst`). Its ratio is higher than the own check's, by the real duties of the pins and the
  workload's window, and both pass on both levels.
* The Liberty views agree with the layout where a chip uses them: in place of either instance of an abutted pair
  and at the west and east ports behind the kit's smallest buffer with four times the load, every corner and mode
  (`make check-liberty-use`). For this the input checks became tables over slew, and the ASAP7 shift views gained
  the scan pins of chains 0 to 6, which they had left untimed.
* `make handoff` leaves each product's GDS, LEF, Liberty set, netlist, SPEF per corner, SDC per mode and chain map
  in `build/handoff/glendive_KIT/`, with the commit that built them. The ASAP7 LEF leaves M7 to the chip but for
  the grid's 378 via landings, the IHP slow and fast SPEF carry sign-off's capacitance spread, and the IHP LEF
  gives each signal pin its antenna figures. The integration notes (`doc/integration.rst`) list each file and
  cover clocks, resets, column programming, pin layers, supplies and the IR budget, antennas and test pins.
* The IHP level closed setup in five passes (`runs/ihp_setup_closure.rst`), and its grid has Metal5 straps
  (`runs/ihp_grid_metal5.rst`).
* The bench's twelve runs include the `RX_OVERRUNS` saturation, the `ACT_COUNT` wrap, the `test_mode` reset bypass
  and the idle run, each seen to fail on a planted fault in `tests/cases/bad/rtl/`.
* `make ci` passed in a fresh clone with an empty HOME on e1b77c1 in 8 minutes.

Open:

* ASAP7 hold closes at FF with 0.4 ps to spare, on the scan path from `u_regs/lms_step[3]` to `lms_step[2]`.
* IHP idle power is 14.88% of the workload's by the sign-off command, 0.12 points under the limit. Frame
  control's ungated flops are the first place to gate if that margin has to grow.
* `make check-stack` leaves out the instances' own wire on the nets that join them. The flat pair inside
  `make check-liberty-use` includes it, and its figures are the ones the integration notes give.
* The views carry no pulse-width arcs, because the timer reports no pulse-width check on either layout.
* The IHP LEF's antenna figures leave out the macro's own wire between a pin and its cells, and no chip-level
  antenna check has been run on them.
* Surviving mutants, none of which changes anything the ports can show: the fabric-reset synchronizer stuck at 1
  (the specification leaves free whether an access taken before `hresetn` commits), the fabric-running term of
  the bridge's start condition stuck at 1 (the term is redundant, since the copy it enables is loaded again before
  use), reset enables of the report register and a delay-line entry (each visible only after a reset shorter than
  its minimum). No better test was found for them.
* The idle run's planted fault is caught before its quiet window begins, so the window's own checks have not been
  seen to fail on a fault of their own. Glitch power is left out of both idle measures, and `hclk` stopped was
  not measured.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and the asap7 and ihp-sg13g2 kits (`$PDK_ROOT`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on both levels, the flow through global placement, `signoff run --early` on each placed database and the floorplan check (what `.ci/run` calls) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages for both levels, or one with `KIT=asap7` or `KIT=ihp`; `final` ends with the GDS |
| `make views` | the hand-off views in `build/KIT/views/`: GDS, LEF (with antenna figures on IHP), netlist, constraints of each mode, SPEF for the slow, typical and fast corners, and Liberty (with an early twin for hold) for each corner in modes `func` and `shift` |
| `make handoff` | the hand-off package of each product in `build/handoff/glendive_KIT/`, with `MANIFEST.txt` naming the commit |
| `make signoff` | every level to its hand-off package, then the whole `signoff run`, the idle power and the project's own checks (`make own-checks`); `RELEASE=1` applies the release bars |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's tests, and the vector cases in `tests/cases/` |

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`. Runs are recorded in `runs/`.
