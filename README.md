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

## Targets and results

Both levels are signed off. The figures come from `make signoff` run from clean checkouts of df563fc and of
9931198 (RTL frozen at 661b77a), whose layouts are byte for byte the same: both levels rebuilt to GDS and views,
and each whole sign-off run ended in SIGNOFF PASS (`runs/clean_signoff.rst`). Later commits change only records
and documents. Slack is at the slow corner with 5% derates and 3% setup
uncertainty, and parasitics are extracted from the final layout.

| target | ASAP7 limit | ASAP7 measured | IHP limit | IHP measured |
|---|---|---|---|---|
| throughput (`FIGURE symbol_cycles`) | 4 cycles, 250 Mbaud | 4, 250 Mbaud | 4 cycles, 41.5 Mbaud | 4, 41.5 Mbaud |
| setup slack, func, slow corner | 0 | +11.8 ps | 0 | +0.188 ns |
| hold slack, worst mode and corner | 0 | +0.4 ps (FF) | 0 | +41.0 ps (fast) |
| clk insertion delay, slow corner (`check_clock`) | 350 ps | 286.9 ps | 2.7 ns | 1.946 ns |
| clk skew, slow corner (`check_clock`) | 80 ps | 27.8 ps | 0.6 ns | 0.508 ns |
| port registers from the mean arrival (`check_clock`) | 40 ps | 8.7 ps | 250 ps | 148 ps |
| SLVT share of cells (`check_vt`) | 25% | 23.5% | | one flavour |
| idle power over workload power (`check_power_ratio`) | 15% | 9.78% | 15% | 13.39% |
| workload power, typical corner (sign-off) | | 20.62 mW | | 70.63 mW |
| static IR drop per rail (sign-off) | 3% | 0.40% | 3% | 0.095% |
| routing, antennas, DRC, LVS (sign-off) | clean | clean | clean | clean |
| Liberty views against the layout, every corner (`check_liberty`) | 5 ps | 0.5 ps | 50 ps | 0.6 ps |
| utilization after global placement (`check_floorplan`) | 58% | 59.6% | 58% | 58.8% |
| utilization of the final core, cells without filler | | 61.9% | | 64.3% |
| die, 2:1 | | 150.12 x 75.06 um | | 1428.84 x 714.42 um |
| cells at synthesis (planned) | 46,000 | 50,613 | 29,000 | 37,170 |
| cell area of the final layout | | 6,640 um2 | | 636,161 um2 |
| line and branch coverage | 90% | 99.9%, 98.0% | 90% | 99.9%, 98.0% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 19 | 26 of 30, 14 of 20 | 28, 18 |

Hold on IHP is the sign-off command's worst over both modes and every corner. The clock rows are the project's
own measure over every register of `clk` at each corner, on the final database with the extracted SPEF. No SDC
sets a transition limit on clock paths, so the own clock-slew measure does not apply. The sign-off command's own clock figures (latency 254 ps, skew 25.4 ps, port skew
13.5 ps on ASAP7) pass its checks too.

## What is closed and what is open

Closed:

* `make signoff` rebuilds both levels from a clean checkout in one go: fresh clones of df563fc and of 9931198 with
  an empty `build/` each went from synthesis to GDS, views, the whole `signoff run` (every group, modes `func` and
  `shift`, every corner) and the own checks in 1 h 50 min, and both levels ended in SIGNOFF PASS with
  `signoff/pending` empty (`runs/clean_signoff.rst`). The clones lay outside the project's folder, so the lock
  group was N/A there; the whole runs repeated from the project's checkout at f09e052 on the same layouts ended in
  SIGNOFF PASS with the lock and the record compared.
* The own checks pass on both levels: clock, SLVT on ASAP7, scan shift, four-state reset, floorplan, idle power,
  the Liberty views and the abutted pair.
* The IHP grid has its Metal5 straps, as a second core grid joined to the TopMetal1 straps
  (`runs/ihp_grid_metal5.rst`); `pdngen` had stopped with PDN-0179 while they shared the rails' grid. Sign-off reads
  0.095% of static drop on the rebuilt layout, against 0.09% without the straps.
* The IHP level closed setup in five passes (`runs/ihp_setup_closure.rst`). The first missed by 0.867 ns. Wire
  estimates scaled as sign-off scales its extraction, `sg13g2_buf_1` kept out of repair, rebuffer chains removed
  at the clock tree and an earlier clock for the postcursor and LMS select registers brought it to -0.046 ns. An
  ECO stage that times the routed SPEF with sign-off's capacitance scaling then resized four gates, for +0.199 ns
  (+0.188 ns with the Metal5 straps).
* The reset delay chain that closes shift-mode removal sits beside the synchronizer. It had been placed at the die's
  far corner, because its location was given in database units where microns were expected.
* The Liberty views (slow, typical and fast, each with an early twin for hold, in modes `func` and `shift`) match
  the layout's boundary timing within 0.6 ps at every port (`scripts/check_liberty`). As `write_timing_model`
  writes them, they missed by up to 1.59 ns, so `flow/views_model.tcl` rewrites the input checks from the derated
  layout. Each corner's view is written in a session of its own.
* The IHP LEF gives each signal pin the gate and diffusion areas of its cells (`flow/views_antenna.py`), which
  `write_abstract_lef` leaves out, so that a chip's router can check the nets it routes to the macro
  (`doc/integration.rst`).
* Two abutted instances timed flat from the hand-off netlist and SPEF (`make check-stack`, in the own checks),
  through the chain in the functional mode and through the scan chains in shift mode, leave at the fast corner
  58.5 ps (func) and 63.1 ps (shift) of hold slack on ASAP7, and 0.227 ns and 0.355 ns on IHP: the skew between
  neighbours that a column tolerates.
* The bench reaches `RX_OVERRUNS` saturation and its clears, the `ACT_COUNT` wrap with its report tags (run
  `counters`) and the `test_mode` reset bypass (run `reset_compute`). Each of the three was seen to fail on a planted
  fault in `tests/cases/bad/rtl/`. Branch coverage is 97.967% on both levels.
* The specification with its review, the reference model and its vector cases, the RTL at full size (frozen at
  661b77a), the testbench (eleven runs), coverage and mutants on both levels.
* `make ci` passed in a fresh clone with an empty HOME on commits df563fc and 6054161, in 12 and 14 minutes.

Open:

* ASAP7 hold closes at FF with 0.4 ps to spare, on the scan path from `u_regs/lms_step[3]` to `lms_step[2]`. Timed
  flat in a pair of instances, the same path keeps the same 0.4 ps, so the neighbour adds nothing to it.
* The views carry no pulse-width arcs, because the timer reports no pulse-width check on either layout.
* The IHP LEF's antenna figures leave out the macro's own wire between a pin and its cells, and no chip-level
  antenna check has been run on them.
* Surviving mutants, none of which changes anything the ports can show: the fabric-reset synchronizer stuck at 1
  (the specification leaves free whether an access taken before `hresetn` commits), the fabric-running term of
  the bridge's start condition stuck at 1 (the term is redundant, since the copy it enables is loaded again before
  use), reset enables of the report register, an LMS valid flag and a delay-line entry (each visible only after a
  reset shorter than its minimum), an out-of-range FFE select index that Verilator truncates, and a bit of the
  postcursor's lower saturation compare that cannot move a value across its threshold.
* The idle power check takes every pin at a duty of one half and leaves glitch power out.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and the asap7 and ihp-sg13g2 kits (`$PDK_ROOT`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants on both levels, the flow through global placement, `signoff run --early` on each placed database and the floorplan check (what `.ci/run` calls) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages for both levels, or one with `KIT=asap7` or `KIT=ihp`; `final` ends with the GDS |
| `make views` | the hand-off views in `build/KIT/views/`: GDS, LEF (with antenna figures on IHP), netlist, constraints of each mode, and SPEF for the slow, typical and fast corners, and Liberty (with an early twin for hold) for each corner in modes `func` and `shift` |
| `make signoff` | every level to its views, then the whole `signoff run` and the project's own checks (`make own-checks`) |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's tests, and the vector cases in `tests/cases/` |

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`. Runs are recorded in `runs/`.
