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

## Release 1.2, in progress

Release 1.2 adds `FRAME_COUNT` (0x028), a read-only count of the frame strobes that an instance samples, so that
firmware can check a standby instance (`doc/interface.rst`, *Frame count*). It is built as a functional ECO on
release 1.1's layouts, which the chip floorplans keep: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of
the sources in `build/eco/src/`, the ECO stages (`flow/eco_*.tcl`) patch the changed cones into release 1.1's final
database of each product, and `signoff/glendive_KIT_eco.toml` signs the result off with the locked limits, a
`[frozen]` table against release 1.1 and the ECO's own goals (`runs/release_1_2_eco.rst`). `make signoff` now signs
off these ECO levels, after building release 1.1's databases; `make signoff-base` signs off release 1.1's own
layouts. Release 1.1's databases still come out as before: a fresh clone of 4c046b1 rebuilt all 11 IHP stage
databases byte for byte those of the release 1.1 run, and every ASAP7 base stage has the same scripts and settings
as that run (the ASAP7 rebuild was not run). Release 1.2 is not released yet: no ECO layout is routed clean, because
copying the changed cones whole rebuilds the register file's read multiplexer and sends 3,146 nets (IHP) and 7,984
(ASAP7) across the die again through release 1.1's routing, so no ECO level has reached SIGNOFF PASS and no
clean-checkout run of release 1.2 has been made (see *What is closed and what is open*). Release 1.1 is rebuilt from
its own commit c219c6c with `make signoff RELEASE=1`, or from later commits with `make signoff-base RELEASE=1`,
which runs the same configurations, and release 1.0 from e1b77c1.

## Release 1.1

Release 1.1 is commit c219c6c, signed off for both products. It adds two root clock gates, one for frame control's
report register and one for the compute side of the register interface, which cut the idle power of both products
(specification, *Clock gating*, and `runs/idle_gating.rst`). The function at every port and register is that of
release 1.0, and the testbench is the same. `make signoff RELEASE=1` in a fresh clone of c219c6c, with an empty
`build/`, rebuilt both levels from the RTL to GDS, views and the hand-off packages, ran the whole
`signoff run --release` of each level, the idle run with its goals and the own checks in 2 h 16 min, and exited
with status 0 (`runs/release_1_1.rst`). Both levels ended in SIGNOFF PASS with the release bars, the lock and the
record compared (ASAP7 28 groups, IHP 29), both idle runs passed their goals, and every own check passed. An earlier
release run, of cef0633, signed IHP off but missed one ASAP7 slew item (0.351 ns of 0.32 ns on a `scan_out` net);
commit 458b55d raised the ASAP7 ECO's slew margin from 10% to 20%, which buffers that net. The IHP layout of
c219c6c is byte for byte that of cef0633. The commits after c219c6c change no RTL, flow, constraint, bench or
sign-off configuration; they add the idle-power cases (`make power-cases`) and the records.

Release 1.0 is commit e1b77c1 (`runs/release_1_0.rst`). Its RTL, scripts and configuration rebuild it: clone the
repository, check out e1b77c1 and run `make signoff RELEASE=1` with an empty `build/`. A fresh clone of e1b77c1,
on the tools installed when release 1.1 was made, passed `make ci` and rebuilt both levels to GDS with `make final`,
with every stage's database byte for byte that of release 1.0's run; its views, sign-off and own checks were not
run again (`runs/release_1_1.rst`, *Release 1.0 rebuilt from its commit*).

## Targets and results

The figures come from the release 1.1 run at c219c6c. Release 1.0's figures are in `runs/release_1_0.rst`. Slack is
at the slow corner with 5% derates and 3% setup uncertainty, and parasitics are extracted from the final layout.

| target | ASAP7 limit | ASAP7 measured | IHP limit | IHP measured |
|---|---|---|---|---|
| throughput (`FIGURE symbol_cycles`) | 4 cycles, 250 Mbaud | 4, 250 Mbaud | 4 cycles, 41.5 Mbaud | 4, 41.5 Mbaud |
| setup slack, func, slow corner | 0 | +30.2 ps | 0 | +0.262 ns |
| hold slack, worst mode and corner | 0 | +5.7 ps (FF) | 0 | +55.5 ps (fast) |
| clk insertion delay, slow corner (`check_clock`) | 350 ps | 291.2 ps | 2.7 ns | 2.012 ns |
| clk skew, slow corner (`check_clock`) | 80 ps | 28.3 ps | 0.6 ns | 0.512 ns |
| port registers from the mean arrival (`check_clock`) | 40 ps | 17.4 ps | 250 ps | 87 ps |
| SLVT share of cells (`check_vt`) | 25% | 23.7% | | one flavour |
| idle power over workload power, sign-off command (`idle` run) | 15% | 6.18% (1.211 of 19.60 mW) | 15% | 7.85% (5.19 of 66.17 mW) |
| idle power over workload power (`check_power_ratio`, duty 1/2) | 15% | 5.23% | 15% | 7.22% |
| static IR drop per rail (sign-off) | 3% | 0.41% | 3% | 0.088% |
| slew, worst pin at the slow corner (sign-off) | 0.32 ns | 0.278 ns | Liberty limits | passing |
| routing, antennas, DRC, LVS (sign-off) | clean | clean | clean | clean |
| Liberty views at the SDC's point, every corner and mode (`check_liberty`) | 5 ps | 0.5 ps | 50 ps | 0.6 ps |
| Liberty views in an abutted pair and behind a weak driver (`check-liberty-use`) | 5 ps | 0.7 ps, 1.6 ps | 50 ps | 1.2 ps, 2.3 ps |
| die, 2:1 (bound of the locked limits) | 11,600 um2 | 150.12 x 75.06 um, 11,268 um2 | 1,035,000 um2 | 1428.84 x 714.42 um, 1,020,792 um2 |
| utilization after global placement (`check_floorplan`) | 58% | 59.5% | 58% | 58.7% |
| cells at synthesis (planned) | 46,000 | 50,533 | 29,000 | 37,298 |
| cell area of the final layout | | 6,638 um2 | | 637,148 um2 |
| line and branch coverage | 90% | 99.9%, 98.0% | 90% | 99.9%, 98.0% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 19 | 26 of 30, 14 of 20 | 28, 19 |

Release 1.1's own targets for the change, held as goals in the idle and whole configurations:

| goal | ASAP7 | ASAP7 measured | IHP | IHP measured |
|---|---|---|---|---|
| idle power, sign-off command, typical corner | 2.280 mW (release 1.0) | 1.211 mW | 8.45 mW | 5.19 mW (10.51 in 1.0) |
| idle over the same layout's workload power | 11.06% (release 1.0) | 6.18% | 12.0% | 7.85% |
| workload power | 20.82 mW (1% over 1.0) | 19.60 mW (20.62 in 1.0) | 71.33 mW (1% over 1.0) | 66.17 mW (70.63 in 1.0) |

Hold is the sign-off command's worst over both modes and every corner. The clock rows are the project's own
measure over every register of `clk` at each corner, on the final database with the view corner's SPEF. No SDC
sets a transition limit on clock paths, so the own clock-slew measure does not apply.

## What is closed and what is open

Closed:

* Release 1.1 (c219c6c) signs off both products from a clean checkout in one `make` (`runs/release_1_1.rst`).
  Release 1.0 (e1b77c1) is recorded in `runs/release_1_0.rst`.
* Idle power is cut by gating the registers that hold still in idle: IHP's idle power fell from 10.51 to 5.19 mW and
  its ratio from 14.88% to 7.85%, and ASAP7's from 2.280 to 1.211 mW (`runs/idle_gating.rst`, with the
  before-and-after figures by unit). The change was reviewed before the RTL (fourth table of
  `doc/design_review.rst`), and four planted faults in the new enables each fail a bench run.
* Idle power in three more cases, measured by the project's own check on the release 1.1 layouts (`make
  power-cases`; integration notes, *Power*; `runs/release_1_1.rst`): with `hclk` held low, 0.965 mW on ASAP7 and
  4.503 mW on IHP; with `ACT_EN` high and a frame strobe every 64 cycles, 1.279 mW and 5.731 mW; as the last
  instance of a full column, forwarding the reports of the instances above it, 1.740 mW (a strobe every 128 cycles)
  and 6.447 mW; against 1.064 mW and 4.901 mW for the sign-off idle case.
* The Liberty views agree with the layout at the SDC's point and where a chip uses them: in place of either instance
  of an abutted pair and at the west and east ports behind the kit's smallest buffer with four times the load, every
  corner and mode (`make check-liberty`, `make check-liberty-use`).
* `make handoff` leaves each product's GDS, LEF, Liberty set, netlist, SPEF per corner, SDC per mode and chain map
  in `build/handoff/glendive_KIT/`, with the commit that built them. The integration notes (`doc/integration.rst`)
  list each file and cover clocks, resets, column programming, pin layers, supplies and the IR budget, antennas and
  test pins.
* The bench's twelve runs include the `RX_OVERRUNS` saturation, the `ACT_COUNT` wrap, the `test_mode` reset bypass
  and the idle run, each seen to fail on a planted fault in `tests/cases/bad/rtl/`.
* `make ci` passed in a fresh clone with an empty HOME on cef0633 (24 minutes beside the release run), on e8702d7
  (8 minutes) and on 9345b8f (9 minutes).

Open:

* Release 1.2 (`FRAME_COUNT`, a functional ECO on release 1.1's layouts) is not signed off. Its patches, review,
  bench checks, ECO stages and sign-off configurations have landed, and the bench passes on the patched sources at
  both levels with coverage and mutants (lock, design, bench, coverage, mutants). The ECO layouts have not yet
  reached SIGNOFF PASS: the first ECO runs and what each decided are in `runs/release_1_2_eco.rst`, with the state of
  the last one. No clean-checkout run of release 1.2 has been made.
* The bench cannot see three terms of the register gate's enable (the bridge's decode, act and capture stages),
  because the synchronized request covers them in every order of events that the two synchronizers allow. A bridge
  without the decode term passed every bench run. The terms are kept so that the register file never acts on a
  stale decode.
* Surviving mutants, none of which changes anything the ports can show: the fabric-reset synchronizer stuck at 1
  (the specification leaves free whether an access taken before `hresetn` commits), the fabric-running term of
  the bridge's start condition stuck at 1 (redundant, since the copy it enables is loaded again before use), and on
  IHP a loop bound of a delay-line reset (visible only after a reset shorter than its minimum). No better test was
  found for them, and the bench is locked for release 1.1.
* On ASAP7 the ECO's incremental route stops once on a pin it finds no access to (DRT-1231,
  `u_lms/old_i3[15]`'s scan enable), on a net the ECO did not touch. The stage routes that net again and goes on,
  but the route then ends with 204 spacing violations between clock nets with a non-default rule and the rails,
  which the sign-off router check (held to the LEF's spacing) and the DRC deck pass. They come from that route
  rerouting clock trunks in the south-west corner beside its buffers, and a trial outside the flow cleared them by
  routing the 49 clock nets with a rule there again, moving no cell (`runs/release_1_2_eco.rst`). The release 1.2
  ECO's routing step now takes those nets' wires off before its route, but no ECO route has run with it yet.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants on both levels, lock, design and bench on both ECO levels, the flow through global placement, `signoff run --early` on each placed database and the floorplan check (what `.ci/run` calls) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages for both levels, or one with `KIT=asap7` or `KIT=ihp`; `final` ends with the GDS |
| `make views` | the hand-off views in `build/KIT/views/`: GDS, LEF (with antenna figures on IHP), netlist, constraints of each mode, SPEF for the slow, typical and fast corners, and Liberty (with an early twin for hold) for each corner in modes `func` and `shift` |
| `make handoff` | the hand-off package of each product in `build/handoff/glendive_KIT/`, with `MANIFEST.txt` naming the commit |
| `make signoff` | release 1.2: each product's release 1.1 databases, the ECO on them and its hand-off package, then the whole `signoff run` of the ECO configuration, the idle power and the project's own checks (`make ECO=1 own-checks`); `RELEASE=1` applies the release bars |
| `make signoff-base` | the same for release 1.1's own layouts and configurations |
| `make ECO=1 KIT=asap7 final` (or `handoff`, `own-checks`, `image`) | the ECO level of one product in `build/KIT_eco/`: patched sources, resynthesis, the changed cones, patch, placement and route of the ECO, then the final database and GDS; `make eco-src` only applies the patches |
| `make power-cases` | the own idle-power check in three more cases on the final layout: `hclk` held low, `ACT_EN` high with a strobe every 64 cycles, and the last instance of a full column (not part of `make signoff`) |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's tests, and the vector cases in `tests/cases/` |

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`. Runs are recorded in `runs/`.
