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

## Release 1.2

Release 1.2 is commit 84cdc07. One `make -j2 signoff RELEASE=1` in a fresh clone at that commit, from an empty
`build/`, built both products to GDS and their hand-off packages, gave SIGNOFF PASS with the release bars at both
levels, passed the idle goals and every own check, and exited with status 0. Its design and flow are those of
69516d0, where both levels were first signed off. It mends three faults of release 1.1's frame control and build:

* The report chain carries 32-bit transfers, and a report is seven of them (the tag, then one postcursor tap a
  transfer), so the last of an eight-high ASAP7 column sends every report before the next activation at strobes 64
  cycles apart. With 16-bit words it needed 104 cycles and dropped or delayed reports.
* Frame control queues up to two activations, so a strobe that arrives before the previous activation (`ACT_DELAY`
  near 63, activation deferred to a symbol slot) makes its own activation instead of being ignored.
* `make signoff` exits with the status of its checks again. The frame count ECO's Makefile macro ended every run with
  status 2, because `exit $$status` reached the shell, which read `$$` as its own process number.

The ports keep their names, but `rpt_in_data` and `rpt_out_data` are 32 bits wide, so the LEF has 39 pins on the
north and south edges instead of 23 and the chip floorplan must take them (`doc/integration.rst`). The bench's
`chain` and `activation` runs check a full column of each product at the closest strobe spacing and `ACT_DELAY` 56 to
63 at spacings of 64 to 67 cycles; both fail on release 1.1's RTL and pass on 1.2's (`tb/README`). The change was
reviewed before layout (sixth table of `doc/design_review.rst`).

The release run is recorded in `runs/release_1_2.rst`, with the earlier, interrupted run of 69516d0. Its stage
databases from placement to the final layout are byte for byte those of the development build of 69516d0.

The column bench (`make column`, part of `make ci`, added after the release) plays the same column with real
instances side by side and the activation queue with `ACT_EN` cleared while two activations are pending. It
builds the RTL of release 1.2 unchanged.

The frame count ECO (`FRAME_COUNT` on release 1.1's layouts) was deferred before its layouts were routed clean and is
not part of release 1.2. Its patches, stages and configurations stay in the tree outside the build and CI
(`eco/README`) and run at commit e40af7b (`runs/frame_count_eco.rst`).

Release 1.1 is commit c219c6c (`runs/release_1_1.rst`) and release 1.0 is e1b77c1 (`runs/release_1_0.rst`). Each is
rebuilt from its own commit: clone the repository, check it out and run `make signoff RELEASE=1` with an empty
`build/`.

## Targets and results

The figures come from the clean-checkout release run of 84cdc07 (`runs/release_1_2.rst`), whose layouts are byte
for byte those on which release 1.2 was first signed off at 69516d0. Release 1.1's are in `runs/release_1_1.rst`.
Slack is at the slow corner with 5% derates and 3% setup uncertainty, and parasitics are extracted from the final
layout.

| target | ASAP7 limit | ASAP7 measured | IHP limit | IHP measured |
|---|---|---|---|---|
| throughput (`FIGURE symbol_cycles`) | 4 cycles, 250 Mbaud | 4, 250 Mbaud | 4 cycles, 41.5 Mbaud | 4, 41.5 Mbaud |
| setup slack, func, slow corner | 0 | +17.3 ps | 0 | +0.234 ns |
| hold slack, worst mode and corner | 0 | +5.3 ps (FF) | 0 | +47.8 ps (fast) |
| clk insertion delay, slow corner (`check_clock`) | 350 ps | 291.6 ps | 2.7 ns | 1.973 ns |
| clk skew, slow corner (`check_clock`) | 80 ps | 39.4 ps | 0.6 ns | 0.508 ns |
| port registers from the mean arrival (`check_clock`) | 40 ps | 13.9 ps | 250 ps | 130 ps |
| clock-pin slew at the typical corner (sign-off) | 60 ps | passing | 150 ps | passing |
| SLVT share of cells (`check_vt`) | 25% | 23.9% | | one flavour |
| idle power over workload power, sign-off command (`idle` run) | 15% | 6.57% (1.292 of 19.65 mW) | 15% | 8.19% (5.45 of 66.59 mW) |
| idle power over workload power (`check_power_ratio`, duty 1/2) | 15% | 5.59% | 15% | 7.48% |
| static IR drop per rail (sign-off) | 3% | 0.41% | 3% | 0.094% |
| slew, worst pin at the slow corner (sign-off) | 0.32 ns | 0.257 ns | Liberty limits | passing |
| routing, antennas, DRC, LVS (sign-off) | clean | clean | clean | clean |
| Liberty views at the SDC's point, every corner and mode (`check_liberty`) | 5 ps | 0.4 ps | 50 ps | 0.7 ps |
| Liberty views in an abutted pair and behind a weak driver (`check-liberty-use`) | 5 ps | 0.7 ps, 1.2 ps | 50 ps | 0.5 ps, 2.4 ps |
| die, 2:1 (bound of the locked limits) | 11,600 um2 | 150.12 x 75.06 um, 11,268 um2 | 1,035,000 um2 | 1436.40 x 718.20 um, 1,031,622 um2 |
| utilization after global placement (`check_floorplan`) | 58% | 59.6% | 58% | 58.7% |
| cells at synthesis (planned) | 46,000 | 50,356 | 29,000 | 37,236 |
| cell area of the final layout | | 6,653 um2 | | 642,996 um2 |
| line and branch coverage | 90% | 99.9%, 98.0% | 90% | 99.9%, 98.0% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 19 | 26 of 30, 14 of 20 | 28, 18 (27, 18 at 69516d0) |

The goals that release 1.1 set stay in the idle and whole configurations and hold for release 1.2:

| goal | ASAP7 | ASAP7 measured | IHP | IHP measured |
|---|---|---|---|---|
| idle power, sign-off command, typical corner | 2.280 mW | 1.292 mW (1.211 in 1.1) | 8.45 mW | 5.45 mW (5.19 in 1.1) |
| idle over the same layout's workload power | 11.06% | 6.57% | 12.0% | 8.19% |
| workload power | 20.82 mW | 19.65 mW (19.60 in 1.1) | 71.33 mW | 66.59 mW (66.17 in 1.1) |

Hold is the sign-off command's worst over both modes and every corner. The clock rows are the project's own
measure over every register of `clk` at each corner, on the final database with the view corner's SPEF. The
clock-pin slew row is the sign-off command's own limit, which the first ASAP7 layout of release 1.2 missed on one
register (74.8 ps).

## What is closed and what is open

Closed:

* Release 1.2 (84cdc07) is signed off on both products by one clean-checkout `make -j2 signoff RELEASE=1`, which
  exited 0 (`runs/release_1_2.rst`). Release 1.1 (c219c6c, `runs/release_1_1.rst`) and release 1.0 (e1b77c1,
  `runs/release_1_0.rst`) are recorded.
* Reports and activations at every strobe spacing that the specification allows: a full column of each product
  (eight on ASAP7, two on IHP) at strobes 64 cycles apart sends every report whole, in order and before the
  activation that its tag names, and `ACT_DELAY` 56 to 63 at spacings of 64 to 67 cycles makes one activation a
  strobe, with and without symbols (bench runs `chain` and `activation`, both failing on release 1.1's RTL). The
  column bench plays the same column with every instance at once, chained and on one bus, and fails on release
  1.1's ASAP7 RTL (36 of 96 reports dropped). The smallest margin on ASAP7 is 5 edges between the last transfer of
  the column's last instance and the next activation in both benches, as the specification derives. The column
  bench's queue run holds a strobe for three edges with `ACT_DELAY` 63, so that every instance has two activations
  pending, and clears `ACT_EN` (and sets it again) while they wait: both take place and count, and strobes that find
  two pending or `ACT_EN` low are ignored. It fails on a planted fault that clears the queue with `ACT_EN`.
* `make signoff` exits 0 only when every level and check passes; the release run of 84cdc07 exited 0.
* Idle power is cut by gating the registers that hold still in idle (release 1.1, `runs/idle_gating.rst`). The
  sign-off idle run of release 1.2 reads 1.292 mW on ASAP7 (6.57% of the workload) and 5.45 mW on IHP (8.19%).
* Idle power in three more cases, measured by the project's own check (`make power-cases`; integration notes,
  *Power*): with `hclk` held low, 1.042 mW on ASAP7 and 4.711 mW on IHP; with `ACT_EN` high and a frame strobe
  every 64 cycles, 1.270 mW and 5.650 mW; as the last instance of a full column, forwarding the reports of the
  instances above it at strobes 64 cycles apart, 1.893 mW (9.28%) and 6.105 mW (8.94%); against 1.141 mW and
  5.107 mW for the sign-off idle case.
* The Liberty views agree with the layout at the SDC's point and where a chip uses them: in place of either instance
  of an abutted pair and at the west and east ports behind the kit's smallest buffer with four times the load, every
  corner and mode (`make check-liberty`, `make check-liberty-use`).
* `make handoff` leaves each product's GDS, LEF, Liberty set, netlist, SPEF per corner, SDC per mode and chain map
  in `build/handoff/glendive_KIT/`, with the commit that built them. The integration notes (`doc/integration.rst`)
  list each file and cover clocks, resets, column programming, pin layers, supplies and the IR budget, antennas and
  test pins.
* The bench's twelve runs include the `RX_OVERRUNS` saturation, the `ACT_COUNT` wrap, the `test_mode` reset bypass
  and the idle run, each seen to fail on a planted fault in `tests/cases/bad/rtl/`.
* `make ci` (through `.ci/run`) passed in a fresh clone with an empty HOME on 6b5c832, the column bench included,
  in 842 s beside the release run.

Open:

* The column bench (`make column`) checks the chain timing, the forwarding and the tags of a real column, but not
  the tap values against the specification's formula (the sign-off bench's `chain` run does that one place at a
  time). It plays one reset and the same symbol edges at every place, no place is reset during the strobes, and
  the second of two pending activations is seen only through `ACT_COUNT` and `RPT_OVERRUN`, since its report is
  always dropped. On release 1.1's RTL its column run fails on ASAP7 only, since a two-high IHP column kept within
  its time there too, and its queue run fails on both (`tests/column/README`).
* The AHB-Lite slave is stated for `hclk` up to the frequency of `clk`. With `hclk` 2 to 4 times faster than
  `clk`, a simulation outside the bench showed a short `hresetn` pulse during a compute access letting the abandoned
  access's acknowledge end the next transfer (a read returned another register's value). Neither product runs
  `hclk` faster than `clk`, and the design was not changed.
* The bench cannot see three terms of the register gate's enable (the bridge's decode, act and capture stages),
  because the synchronized request covers them in every order of events that the two synchronizers allow. A bridge
  without the decode term passed every bench run. The terms are kept so that the register file never acts on a
  stale decode.
* Surviving mutants, none of which changes anything the ports can show: the fabric-reset synchronizer stuck at 1
  (the specification leaves free whether an access taken before `hresetn` commits), the fabric-running term of
  the bridge's start condition stuck at 1 (redundant, since the copy it enables is loaded again before use), on IHP
  a constant of a delay-line reset loop (visible only after a reset shorter than its minimum), and on IHP the report
  register loading the postcursor taps instead of zero during a compute reset (the accumulators are reset on the same
  edges, so the register holds zero once any legal reset is over). No test that could catch them was found. On IHP
  the register gate's enable stuck at 1 (only power shows it) survived two sign-off runs of release 1.2's RTL, and
  the clean release run's equivalence check proved it equivalent and left it out of the draw of 30. So the IHP
  count depends on whether that proof ends, which differs from run to run on the same RTL.
* On ASAP7 the closure ECO's incremental route stops once on a pin that it finds no access to (DRT-1231, a bank
  register's input, on a net that the ECO did not touch), routes that net again and ends with 170 spacing
  violations between clock nets with a non-default rule and the rails, which the sign-off router check (held to the
  LEF's spacing) and the DRC deck pass. Release 1.1 ended with 204 of the same kind; a trial on its layout cleared
  them by routing those clock nets again (`runs/frame_count_eco.rst`), which the flow does not do.
* The frame count ECO was deferred (`eco/README`); release 1.2 has no `FRAME_COUNT`.
* The flow stacks the root gates beside the clock pin before the tree is built, but in the built tree each stands
  near its registers. The idle figures are measured on that tree.
* `make check-stack` leaves out the instances' own wire on the nets that join them. The flat pair inside
  `make check-liberty-use` includes it, and its figures are the ones the integration notes give.
* The views carry no pulse-width arcs, because the timer reports no pulse-width check on either layout.
* The IHP LEF's antenna figures leave out the macro's own wire between a pin and its cells, and no chip-level
  antenna check has been run on them. No chip-level use of the package was tried.
* Glitch power is left out of every idle measure. The cases with `hclk` stopped, with `ACT_EN` high and at the end
  of a column were measured by the project's own check only, not by the sign-off command, and the column case
  drives random data on the chain.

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
| `make signoff` | each product's layout and hand-off package, then the whole `signoff run`, the idle power and the project's own checks (`make own-checks`); exits 0 only when every one passes; `RELEASE=1` applies the release bars |
| `make column` | an eight-high ASAP7 column and a two-high IHP column of real instances in RTL simulation, strobes 64 cycles apart, every report checked at every place and at the tail (`tests/column/README`; part of `make ci`) |
| `make power-cases` | the own idle-power check in three more cases on the final layout: `hclk` held low, `ACT_EN` high with a strobe every 64 cycles, and the last instance of a full column (not part of `make signoff`) |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's tests, and the vector cases in `tests/cases/` |

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`. Runs are recorded in `runs/`.
