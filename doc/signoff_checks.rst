Own sign-off checks
===================

The ``signoff`` command judges timing, layout, power and the decks, but a few limits of the specification are
not among its checks: the compute clock's insertion delay and skew as the specification states them, the ratio of
idle to working power, the share of SLVT cells on ASAP7, whether the scan chains shift at all, whether the Liberty
views match the layout's boundary timing, and the timing across two abutted instances. Short
scripts in ``scripts/`` measure these on the databases that the flow leaves. Each prints one ``FIGURE`` line per
measure and one ``PASS`` or ``FAIL`` line per item, and exits 1 on any failure. A script also fails when it cannot
run, for example on a missing file, a report line that it cannot parse, a crash, a time-out or a Liberty file that
it cannot find for a corner.

Every script takes the database (or netlist) as an argument, so that it can be pointed at the placed or clock-tree
database while the flow is being built and at ``final.odb`` for sign-off. Scratch files go to
``build/checks/KIT/``. Commands are run from the project's root.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit, ASAP7
     - limit, IHP
   * - ``check_clock.tcl``
     - insertion delay of ``clk`` (mean and max), skew, port registers from the mean arrival
     - 350 ps, 80 ps, 40 ps
     - 2.7 ns, 0.6 ns, 250 ps
   * - ``check_power_ratio``
     - idle power over workload power at the typical corner
     - 15%
     - 15%
   * - ``check_vt.tcl``
     - SLVT cells among all standard cells
     - 25%
     - N/A
   * - ``scan_shift``
     - data shifted through each of the eight chains
     - no wrong bit
     - no wrong bit
   * - ``check_liberty``
     - setup and hold at every port, Liberty model against the layout, at each view corner and mode
     - 5 ps
     - 50 ps
   * - ``check_stack.tcl``
     - setup and hold across two abutted instances, flat, at each view corner: the chain in the functional mode,
       the scan chains in shift mode
     - no negative slack
     - no negative slack
   * - ``check_liberty_pair``, ``check_liberty --weak``
     - the Liberty view in place of either instance of the abutted pair, and at the west and east ports with a
       weaker driver and a heavier load, against the layout at each view corner and mode
     - 5 ps
     - 50 ps

Clock tree (check_clock.tcl)
----------------------------

The script reads the database with the functional constraints (``constraints/glendive_func.sdc``, with the tree
marked as built, so that clocks are propagated and the derates of the SDC apply) in one OpenROAD session per corner:
SS, TT and FF on ASAP7, and ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` on IHP. The corners are
kept apart because a session with several corners mixes their latencies. The typical and fast Liberty files are
found by name from the slow ones that the flow uses.

For every register clocked by ``clk`` it takes the latest rising arrival at the clock pin, counted from the ``clk``
port, through the root gates and the leaf gates of the coefficient banks alike. The insertion delay is the largest
of these (the mean is printed beside it), and the skew is the largest less the smallest. Port registers are the
flops that the script finds by walking the netlist from ``rx_valid``, ``rx0_*``, ``rx1_*``, ``frm_in`` and
``rpt_in_*`` forward through logic to a data pin, and from ``sym_*``, ``frm_out`` and ``rpt_out_*`` back to the flop
that drives them. Each must lie within the limit of the mean arrival over all of the clock's registers. The scan
ports are left out, since their budget applies in shift mode at the shift period.

With ``SPEF`` set to a file, or to a folder holding one ``CORNER.spef`` per corner, the parasitics are extracted
ones. Without it, wires are estimated from placement with the clock wires on the layer that the flow assumes for
the tree (``CLOCK_RC_LAYER``), and the script says so in a ``NOTE`` line. ``SDC`` replaces the constraints, and
``LAYOUT`` may also be a placed DEF, which is read on the kit's LEFs.

::

    KIT=asap7 LAYOUT=build/asap7/final.odb SPEF=build/signoff/glendive_asap7/parasitics \
      openroad -no_init -exit scripts/check_clock.tcl

The bad input is ``tests/cases/check_clock/long_branch.def`` (written by ``gen_long_branch.py`` beside it) with its
own clock in ``long_branch.sdc``. Two of its four registers, among them the one behind ``rx_valid``, hang straight
on ``clk`` and two sit behind a chain of 30 buffers. The command in the DEF's header was run and failed all three
measures at every corner. At SS it gave an insertion delay of 739 ps, a skew of 739 ps and the input register
369 ps before the mean, and the script exited 1.

Idle power (check_power_ratio)
------------------------------

The ratio compares the power of the macro sitting idle with that of the testbench's workload. Idle means both
clocks running at their functional periods after reset and configuration, ``rx_valid`` low, LMS, the postcursor
estimator and activation disabled, and no strobes or chain transfers. The idle stimulus is the wrapper
``tests/power/power_idle.sv``. It resets both domains, waits for ``BRIDGE.READY``, writes ``CTRL`` with only
``QAM_M`` set, lets the pipeline drain for 200 cycles and then records 4,000 ``clk`` cycles. The workload is the
testbench's own run (``+test=workload``) under ``tests/power/power_workload.sv``, which records from the first
symbol offered to the end of the run. The testbench writes no file itself, so both dumps are started by the
wrappers.

The script writes the netlist of the database, builds cell models from the kit's Liberty with yosys (the clock
gates' latch models are written by ``scan_shift``, since yosys leaves them out) and builds both wrappers with
Verilator's toggle coverage on the netlist alone. Each wrapper zeroes the counts when it opens its window and
Verilator writes them at ``$finish``. Tracing is not used, because Verilator stops on a traced gate netlist under
this testbench's forked processes (first ``V3Localize``, then a segmentation fault). Each net's rises and falls
over the window give its toggle rate, which is set on every pin of the net with ``set_power_activity -density``.
OpenROAD then reads the database at the typical corner with the ports' drivers and loads from
``constraints/KIT.tcl`` but no clocks, and runs ``report_power``. The clocks are left out because the timer would
otherwise run every clock pin at the clock's rate and hide what the gates save. At least 95% of the netlist's pins
must be annotated from the simulation, counted by the script itself, and the workload run must end in ``BENCH
PASS``.

::

    scripts/check_power_ratio asap7 build/asap7/final.odb [--spef build/asap7/views/glendive_typ.spef]

Toggle counts give no time at each level, so every pin is taken at a duty of one half. That moves only
state-dependent leakage and internal power. The simulation has no delays, so glitch power is left out. Outputs
left open (mostly the clock tree's dummy loads) take the activity that OpenSTA propagates.

The bad input is ``tests/cases/check_power_ratio/busy_idle.sv``, an idle stimulus that streams symbols with LMS
and the postcursor estimator on, given to the script with ``--idle``. On the ASAP7 clock-tree database it failed
with ``FAIL  idle power 17.54 mW is 82.84% of the workload's 21.17 mW, at most 15%``. On the layouts that
``make signoff`` rebuilt from a clean checkout of 9931198 the check passed at 9.78% on ASAP7 (2.091 of 21.37 mW)
and 13.39% on IHP (9.661 of 72.17 mW), and on those of release 1.2 at 5.59% (1.141 of 20.4 mW) and
7.48% (5.107 of 68.3 mW). Each level takes 3 to 15 minutes, most of it in the two Verilator builds.

``make power-cases`` runs the same check three times more with plusargs of the idle stimulus (``--idle-args``):
``+hclk_stop=1`` holds ``hclk`` low from the end of configuration; ``+act_frame_cycles=64`` sets ``ACT_EN`` and
sends a frame strobe every 64 cycles of the window; and ``+upstream_reports=U`` with it makes the instance the last
of a column of ``U + 1`` (``CHAIN_POS`` set to ``U``), with ``U`` reports of seven transfers on its chain inputs in
each frame (7 on ASAP7 and 1 on IHP, with a strobe every 64 cycles on both). The stimulus stops when two
strobes are not the asked number of cycles apart, and prints the case and, with strobes, how many strobes it sent,
how many of its own reports left on the chain ports and how many upstream reports it forwarded. The script fails
when the case line is missing, when strobes sent no own report, or when upstream reports were asked for and none
was forwarded. Given ``+act_frame_cycles=64 +idle_cycles=3`` on the IHP layout of release 1.1, one strobe and no
report fell in the window and it failed with ``FAIL  check_power_ratio: the idle run with strobes sent no report``.
A copy of the stimulus with the strobe loop one cycle too long (as first written) stopped with ``strobes 65 cycles
apart, not 64``, and a copy that never raised ``rpt_in_valid``, given ``+upstream_reports=1``, failed with
``the idle run with upstream reports forwarded none``. The stimulus also stops when the upstream reports and the
instance's own seven transfers do not fit a frame (``7(U + 1) + 8`` cycles, which the eight-high ASAP7 column meets
at 64). The figures of the release 1.2 layouts are in the run record *Release 1.2* and the integration notes.

Idle power from the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's power group also measures the idle case. Its workload is the testbench's ``idle`` run,
given in ``signoff/glendive_KIT_idle.toml``, which holds the same limits and layout as the main configuration and
counts activity only between the run's ``idle_from_ns`` and ``idle_to_ns`` figures (5,000 ``clk`` cycles). The
command simulates the final netlist itself, with the SDC's clocks, drivers and loads and its own extraction at the
typical corner, and takes from the simulation both each pin's toggle rate and the share of time that it spends
at 1. ``make signoff`` runs it after the main configuration::

    signoff run signoff/glendive_asap7_idle.toml --only power --out build/signoff/glendive_asap7_idle

On the layouts rebuilt from 9931198, with the workload power of the whole sign-off run beside it:

.. list-table::
   :header-rows: 1

   * - level
     - idle, command
     - workload, command
     - ratio, command
     - ratio, check_power_ratio
   * - ASAP7
     - 2.280 mW
     - 20.62 mW
     - 11.06%
     - 9.78%
   * - IHP
     - 10.51 mW
     - 70.63 mW
     - 14.88%
     - 13.39%

The two methods differ by 1.3 and 1.5 points of the ratio, for two reasons. First, the own check takes every pin at
a duty of one half. With the command's own activity files set to a duty of one half, its power script was run again:
the idle figures fell to 2.091 mW on ASAP7 and 9.662 mW on IHP, within 0.01% of the own check's, and the workload
figures to 20.38 mW and 69.85 mW. The real duties raise idle power by about 9% on both levels. On IHP all of it is
internal power of the flip-flops (4.35 mW against 3.50 mW), whose clock-pin power in the kit's Liberty depends on
the state of D and Q, and idle flops mostly hold a fixed state. On ASAP7 leakage rises from 0.135 to 0.249 mW,
since its leakage is state-dependent too, and internal power by 0.074 mW. Second, the own check counts the workload
from the first symbol offered, while the command counts the whole run, reset and register set-up included. That
lowers the command's workload figure by 4.8% on ASAP7 and 3.3% on IHP, and so raises its ratio.

The command's figures are the sounder ones, because they use the real duties. ``check_power_ratio`` stays in
``make signoff`` as the check against the 15% limit. Both methods pass on both levels, but the command leaves IHP
only 0.12 points under the limit.

SLVT share (check_vt.tcl)
-------------------------

On ASAP7 the script counts every standard cell of the database by its threshold-voltage flavour (the ``_L``,
``_R`` or ``_SL`` suffix) and fails when SLVT cells are more than 25% of them. Cells without signal pins (taps,
fillers and decaps) are not counted, and a cell of no known flavour is a failure. The IHP SG13G2 library has only
one threshold voltage, so on IHP the script prints ``N/A`` with that reason and exits 0.

::

    KIT=asap7 LAYOUT=build/asap7/final.odb openroad -no_init -exit scripts/check_vt.tcl

The bad input is ``tests/cases/check_vt/slvt_heavy.def``, five logic cells of which three are SLVT, and a tap.
Run as its header says, the script reported a share of 60.0% and exited 1.

Scan shift (scan_shift)
-----------------------

The flow stitches eight chains after global placement and writes their map to ``build/KIT/scan_chains.txt``: one
line per chain (index, clock, length, ports and whether ``scan_out`` is inverted), then one line per flop. On
ASAP7 the scan flop has only ``QN``, so every second flop holds its data inverted and a chain of odd length inverts
at ``scan_out``.

The script writes the logical netlist of the database (without cells that have no signal pins), flattens it with
yosys on cell functions read from the kit's Liberty, and adds its own model of each clock gate: a latch that is
open while ``CLK`` is low and passes ``enable | test enable``, ANDed with ``CLK``. Verilator builds the netlist with
a small testbench that holds ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` high and runs ``clk`` and
``hclk`` together at the shift period (10 ns on ASAP7, 40 ns on IHP). Into every ``scan_in`` it shifts three
blocks of the chain's length plus 16 bits (a walking one, an alternating pattern and a pseudo-random one), and it
compares every bit that reaches ``scan_out``, the chain's length later and with the chain's polarity. Registers
start from random values, and the first bits out are not compared. A chain passes when every compared bit is right.

::

    scripts/scan_shift asap7 build/asap7/final.odb build/asap7/scan_chains.txt

The bad input is a chain map written by ``tests/cases/scan_shift/make_bad_map.py`` from the flow's own, in which
chain 2 is one flop short and chain 7 has its output polarity flipped. Run on the IHP clock-tree database, the
script failed chain 2 (886 of 1,818 bits wrong) and chain 7 (all 336 wrong), passed the other six and exited 1.

Liberty views (check_liberty)
-----------------------------

The specification asks for Liberty models that match the macro's own boundary timing within 5 ps (ASAP7) and
50 ps (IHP). For one kit and one view corner, ``scripts/check_liberty`` runs two OpenROAD sessions with the
functional constraints, sourced as ``flow/views.tcl`` sources them. The flat session reads the final database and
the view's SPEF. The model session reads ``glendive_CORNER.lib`` (and ``glendive_CORNER_early.lib`` with
``read_liberty -min``) in a top with one instance, generated from the netlist's port list. For every input the
script takes the worst setup and hold path from the port, and for every output the worst setup and hold path to
it. Each of the 517 port checks (518 in shift mode) must agree within the level's tolerance, and a port timed on
one side only fails.

The SDC's port budgets count from the mean clock arrival at the block's registers, which the model top does not
have. The model session is therefore given the flat session's arrival at each input and required time at each
output, so the comparison is of the block's own part of each path. The offset between the two clocks is printed.
The crossing bounds of the SDC name registers inside the block, so they are dropped in the model session (8 per
run) and counted. Each view corner is checked in both modes, ``func`` against ``glendive_CORNER.lib`` and
``shift`` against ``glendive_CORNER_shift.lib`` (``--mode shift``). The two models differ materially only at
``rst_n``, which has a hold check in shift mode, where ``test_mode`` bypasses the synchronizer. Pulse-width arcs are
not compared, because the timer reports no pulse-width check on either layout (``report_check_types
-min_pulse_width`` prints nothing, even with ``set_min_pulse_width`` on ``clk``), so the views carry none.

::

    scripts/check_liberty ihp slow --mode shift    # or make KIT=ihp check-liberty for every corner and mode

The model that ``write_timing_model`` writes failed this check at every corner: it leaves the SDC's OCV derates out
of the input checks (up to 145 ps on IHP), counts the clock latency against the ``rst_n`` and ``hresetn`` bounds
that ignore it (up to 1.59 ns), and keeps one clock-to-output value, the late one (output hold up to 20.7 ps on
ASAP7). ``flow/views_model.tcl`` now rewrites each input check from the derated layout and writes the early twin.

The bad input is written by ``tests/cases/check_liberty/shift_arc.py``: the view with one arc shifted. With the
clock-to-output arc of ``sym_valid`` 20 ps later in the ASAP7 slow view, the script failed that port's setup and
exited 1. A missing early Liberty ends in ``cannot run`` with exit 1.

Abutted pair (check_stack.tcl)
------------------------------

A column joins each instance's ``frm_out`` and ``rpt_out_*`` to the ``frm_in`` and ``rpt_in_*`` of the one below,
pin to pin. Each side is signed off against its own 35% of the period, and this check times the two sides
together. For one view corner, ``sta`` reads the hand-off netlist twice, as ``u_north`` and ``u_south`` in a
generated top, with the corner's SPEF on each copy (``read_spef -path``). Both clock pins hang on one top port, the
test pins are held low, and the clocks get the specification's uncertainty and the 5% OCV derates. For each of the 39
chain bits the worst setup and hold paths through the lower instance's pin must run from a register of
``u_north`` to one of ``u_south`` and have no negative slack. The worst hold slack is then the skew by which the
chip's tree may let the lower instance's clock lag, and the worst setup slack the skew by which it may lead.
``STACK_EXTRA`` names a Tcl file that is sourced after the constraints, for example to add the chip's skew as
uncertainty.

In shift mode (``MODE=shift``) the top also joins each ``scan_out[i]`` of ``u_north`` to ``scan_in[i]`` of
``u_south``, the way a chip may stitch a column's chains. Both clocks run at the shift period with the shift-mode
setup uncertainty, ``test_mode`` is held high, and the eight scan bits take the place of the 39 chain bits. The
timer passes no clock edge through an ASAP7 clock gate whose ``SE`` is held at 1, which left chain 0 with no path
at all on the first try, so the scan enable pins of the scan flops are held high instead of the ``scan_en`` port,
and the clock gates' scan enable stays free. The
functional run leaves the scan ports open, so that its figures keep the loads that they were first judged with.

::

    make KIT=asap7 check-stack      # every view corner and mode, logs in build/asap7/check_stack/

The other ports of both instances are left open, so this check says nothing of paths that start or end outside the
column.

The bad input is ``tests/cases/check_stack/skew_half_period.tcl``, a hold uncertainty of half a compute period.
With it at the IHP fast corner every chain bit missed hold (worst -2.737 ns on ``rpt_in_data[8]``) and the script
exited 1. A corner without a SPEF view ends in ``cannot run`` with exit 1. The shift mode's bad input is
``tests/cases/check_stack/shift_skew_half_period.tcl``, a hold uncertainty of half a shift period on both clocks.
With it at the ASAP7 fast corner every scan bit missed hold (worst -4.929 ns on ``scan_in[7]``) and the script
exited 1.

Liberty views in use (check_liberty_pair, check_liberty --weak)
---------------------------------------------------------------

``check_liberty`` compares a view with the layout at one point only. The view constraints leave the SDC's driving
cell out, so every data input sees an ideal edge, and every output carries the SDC's load. A chip uses the view
elsewhere, beside the layout of its neighbour in the column, behind its own drivers and in front of its own loads.
Two comparisons time the view there, at every view corner and mode and with the tolerance of ``check_liberty``
(5 ps on ASAP7, 50 ps on IHP). ``make check-liberty-use`` runs both, and the own checks include it.

In the column, ``scripts/check_liberty_pair`` times the abutted pair of ``check_stack.tcl`` three times: flat, with
the view in place of the upper instance (``VIEW=north``) and with the view in place of the lower one
(``VIEW=south``). The view is ``glendive_CORNER.lib`` in the functional mode and ``glendive_CORNER_shift.lib`` in
shift mode, each read with its early twin for min timing. A copy of the netlist names its module
``glendive_layout``, so that the view's cell ``glendive`` can sit beside it. For each of the 39 chain bits (the 8
scan bits in shift mode) the worst setup and hold slack through the lower instance's pin must agree with the flat
pair's. With the view below, the path ends at the view's pin, and a bit that the view leaves untimed fails.

The timer takes the parasitics of a net from the top of the hierarchy, and the nets of the pair's top have none. The
flat pair of ``check_stack`` therefore leaves out both instances' own wire on every net that crosses their boundary:
the chain, the scan chains in shift mode, ``clk``, ``hclk``, ``scan_en`` and ``test_mode``. On release 1.0's ASAP7
layout that was 11.2 fF of ``clk`` wire per instance. The view's arcs include its own part of these nets, so with
the view above every chain bit came out 5.3 ps late at the ASAP7 slow corner. The script therefore writes a SPEF of
the pair's top from the instance's SPEF, in which the two parts of each net meet at the pin (or one part meets the
view's pin), and ``check_stack.tcl`` reads it when ``SEAM_SPEF`` names it. ``make check-stack`` does not pass one.
On the release 1.2 layouts the seam moves the flat pair's worst slack by at most 4.1 ps on ASAP7 and 30.3 ps on IHP
(setup at the slow corner in shift mode), and the worst hold slack at the fast corner in the functional mode becomes
71.8 ps on ASAP7 and 0.302 ns on IHP.

At the west and east ports, ``scripts/check_liberty --weak`` runs the two sessions of ``check_liberty`` with the
kit's smallest buffer (``BUFx2_ASAP7_75t_R``, ``sg13g2_buf_1``) driving every input but the clocks, and with four
times the SDC's load on every output (16 fF and 0.04 pF). It compares the 147 west and 37 east ports, whose edges
it reads from the LEF, since the chain pins on the north and south edges are timed in the pair. Inputs compare the
setup and hold checks as the view gives them, outputs the clock-to-output delays.

::

    scripts/check_liberty_pair ihp slow --mode shift
    scripts/check_liberty ihp slow --mode shift --weak --work build/ihp/check_liberty_use/ports
    make KIT=ihp check-liberty-use      # every corner and mode, tables and logs in build/ihp/check_liberty_use/

A whole run takes about 13 min on ASAP7 and 6 min on IHP.

The views as first written held each input check as one number, measured with an ideal edge at the port. A real
edge takes longer through the first gates inside, so the check moved with the driver's slew. ``flow/views_model.tcl``
now writes each input check as a table over the pin's transition (``constrained_pin_transition``). Each entry is
measured on the derated layout with that transition at every data input, at an ideal edge and at the input slews
of the kit's delay tables (5 to 320 ps on ASAP7, 0.0186 to 2.507 ns on IHP). The ideal edge gives the old value, so
the figures of ``check_liberty`` do not move, and the views take about twice as long to write.

The shift views of ASAP7 had no arcs at ``scan_in[0]`` to ``scan_in[6]`` and ``scan_out[0]`` to ``scan_out[6]``,
because the timer passes no clock edge through an ASAP7 clock gate whose SE is held at 1. ``check_liberty`` passed
them as untimed on both sides (34 port checks against 7 in the functional mode), and the pair could not time
chains 0 to 6 through the view. In shift mode on ASAP7, ``flow/views_constraints.tcl`` now holds the scan enable of
each scan flop high in place of the port and cuts the port, as ``check_stack.tcl`` does, so that the shift views
gain these 14 checks and 7 clock-to-output arcs.

Worst difference, view less layout, in ps, before and after the two changes. Before is the views of release 1.0's
signed-off layouts, after is views written again from the same layouts with the changed scripts (on IHP with the
slow and fast capacitance scaling of ``flow/views.tcl``).

.. list-table::
   :header-rows: 1

   * - level, mode
     - view above, before / after
     - view below, before / after
     - inputs (``--weak``), before / after
     - outputs (``--weak``), before / after
   * - ASAP7, func
     - 0.2 / 0.2
     - 4.6 / 0.7
     - 4.6 / 0.9
     - 1.4 / 1.4
   * - ASAP7, shift
     - chains 0 to 6 untimed / 0.2
     - chains 0 to 6 untimed / 0.6
     - 4.6 / 0.9
     - 1.3 / 1.4
   * - IHP, func
     - 0.4 / 0.5
     - 35.1 / 0.6
     - 64.7 / 2.5
     - 1.1 / 1.3
   * - IHP, shift
     - 1.2 / 1.5
     - 60.7 / 1.2
     - 64.7 / 2.5
     - 1.1 / 1.3

Each figure is the worst over the three corners. On the release 1.2 layouts every comparison passes at every corner
and mode:

.. list-table::
   :header-rows: 1

   * - level, corner
     - view above, func / shift
     - view below, func / shift
     - inputs, func / shift
     - outputs, func / shift
   * - ASAP7, slow
     - 0.3 / 0.2
     - 0.7 / 0.6
     - 1.2 / 1.2
     - 1.2 / 1.2
   * - ASAP7, typ
     - 0.3 / 0.2
     - 0.5 / 0.4
     - 0.9 / 0.9
     - 1.2 / 1.2
   * - ASAP7, fast
     - 0.2 / 0.2
     - 0.3 / 0.3
     - 0.9 / 0.9
     - 1.2 / 1.2
   * - IHP, slow
     - 0.4 / 0.6
     - 0.5 / 0.9
     - 2.4 / 2.4
     - 1.3 / 1.3
   * - IHP, typ
     - 0.4 / 0.5
     - 0.4 / 0.5
     - 1.4 / 1.4
     - 1.3 / 1.3
   * - IHP, fast
     - 0.3 / 0.4
     - 0.2 / 0.2
     - 1.0 / 1.0
     - 1.2 / 1.2

The misses before the changes were the setup check of ``hresetn`` at the IHP slow corner in both modes (+64.7 ps
behind ``sg13g2_buf_1``), the setup checks of ``scan_in[3]`` and ``scan_in[2]`` with the view below at the IHP slow
corner in shift mode (+60.7 and +55.2 ps), and the untimed chains of ASAP7.

The bad inputs are views with arcs moved. For the pair, ``tests/cases/check_liberty/shift_arc.py`` moved the
clock-to-output arc of ``rpt_out_data[4]`` and the setup check of ``rpt_in_data[4]`` by 20 ps in the ASAP7 slow view.
``check_liberty_pair asap7 slow --lib`` on it gave ``view north: 1 beyond, worst rpt_in_data[4] setup -20.8 ps`` and
``view south: 1 beyond, worst rpt_in_data[4] setup -20.0 ps`` and exited 1. In shift mode the same script moved
``scan_out[5]`` and ``scan_in[3]`` by 0.1 ns in the IHP fast view, which failed by -104.6 and -100.2 ps. For the
ports, ``tests/cases/check_liberty_use/tilt_arc.py`` adds the slew times a factor to a check table, so that the
view keeps its value at an ideal edge. With the setup check of ``hwdata[6]`` tilted by 1 ns per ns in the IHP slow
view, ``check_liberty ihp slow --weak`` failed with ``1 beyond 50 ps of 361 port checks, worst hwdata[6] setup
-69.2 ps`` and exited 1, while ``check_liberty`` at the SDC's point passed it. A missing view file ends in
``cannot run`` with exit 1, and so does a seam SPEF that names a net or a pin that the pair does not have.
