Integration notes
=================

Glendive is delivered as a hard macro for each product, with GDS, LEF, Liberty for every corner, the netlist and
the constraints. This note says what the chip must provide around it. Release 1.2 widens the report chain's data
to 32 bits and queues up to two activations (*Glendive specification*, *RTL freeze*). The ports keep their names,
but the north and south edges carry 39 pins each instead of 23, so the LEF and the chip floorplan change with it.
The figures in this note come from the release 1.2 layouts of both levels and their views, measured by the sign-off
command's whole runs and the project's own checks on them (run record *Release 1.2*). A figure that was not measured
again is marked as release 1.1's.

Hand-off package
----------------

``make handoff`` leaves one folder per product, ``build/handoff/glendive_asap7/`` and
``build/handoff/glendive_ihp/``. The files come from the commit that built them, which ``MANIFEST.txt`` names
together with the SHA-256 of every file, so the files of one folder belong together and can be checked against
it.

.. list-table:: Files of one product
   :header-rows: 1

   * - file
     - use
     - corner
     - mode
   * - ``glendive.gds``
     - layout, merged into the chip's GDS
     -
     -
   * - ``glendive.lef``
     - abstract for placement and routing: outline, pins, obstructions, and on IHP the pins' antenna figures
     -
     -
   * - ``glendive.v``
     - netlist of the final layout, without supply pins, for timing the macro flat with its SPEF
     -
     -
   * - ``glendive_slow.spef``, ``glendive_typ.spef``, ``glendive_fast.spef``
     - parasitics of the macro's nets, read with the netlist
     - slow, typ, fast
     - both
   * - ``glendive_CORNER.lib``
     - timing model with the late clock-to-output delays, the input checks and the clock-tree insertion
     - slow, typ, fast
     - ``func``
   * - ``glendive_CORNER_early.lib``
     - the same model with the early clock-to-output delays, for hold (``read_liberty -min``)
     - slow, typ, fast
     - ``func``
   * - ``glendive_CORNER_shift.lib``, ``glendive_CORNER_shift_early.lib``
     - the late and early models in scan shift
     - slow, typ, fast
     - ``shift``
   * - ``glendive_func.sdc``, ``glendive_shift.sdc``
     - the macro's own sign-off constraints of each mode, written for the netlist
     - every corner
     - one each
   * - ``glendive_scan_chains.txt``
     - chain map: for each of the eight chains its clock, length and pins, then each flop from ``scan_in`` with its
       polarity
     -
     - ``shift``
   * - ``MANIFEST.txt``
     - the commit that built the files and the SHA-256 of each
     -
     -

Liberty and SDC use the kit's units, ps and fF on ASAP7 and ns and pF on IHP.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - ASAP7 cells
     - IHP cells
     - parasitics in the SPEF
   * - slow
     - SS, 0.63 V, 100 C
     - ``slow_1p08V_125C``, 1.08 V, 125 C
     - nominal extraction, capacitance times 1.12 on IHP
   * - typ
     - TT, 0.70 V, 25 C
     - ``typ_1p20V_25C``, 1.20 V, 25 C
     - nominal extraction
   * - fast
     - FF, 0.77 V, 0 C
     - ``fast_1p32V_m40C``, 1.32 V, -40 C
     - nominal extraction, capacitance times 0.88 on IHP

The three SPEF files hold one extraction of the final layout, made with the kit's OpenRCX rules, which are the
same as sign-off's. ASAP7 has one set of rules for every corner, so its three files differ only in their date
line. IHP's rules are nominal, and sign-off times the slow and fast corners with the capacitance 1.12 and 0.88
times. The IHP files carry that spread in their ``*C_UNIT`` line (1.12 PF and 0.88 PF), so a chip that reads them
as they are times the macro at sign-off's RC corners, and the Liberty views of each corner were written from them.

Stacking
--------

Instances stack in a column, eight high on ASAP7 and two high on IHP. The north and south chain pins share their x
offsets, so an instance placed directly below another abuts it pin to pin and the chain needs no routing at the
chip level. The 39 chain pins of each edge are centred at 0.8 of the die's width, at a pitch of 0.432 um on ASAP7
and 4.8 um on average on IHP (steps of 4.62 and 5.04 um on the Metal2 tracks). The head's ``frm_in`` and
``rpt_in_*`` are tied to 0, and the last instance's ``frm_out`` and ``rpt_out_*`` go to the chip's report collector.

Each instance of a column must be programmed with its own ``CHAIN_POS`` and with ``ACT_DELAY`` equal to
``N - 1 - k`` for instance ``k`` of ``N`` (the head is instance 0). ``frm_out`` is ``frm_in`` registered once, so
instance ``k`` samples the head's strobe ``k`` edges late, and its activation falls due ``1 + ACT_DELAY`` edges after
that. With ``f`` the edge at which the head samples the strobe:

.. list-table:: Programming of a column
   :header-rows: 1

   * - column
     - instance ``k``
     - ``CHAIN_POS``
     - ``ACT_DELAY``
     - strobe sampled at
     - activation due at
   * - eight high (ASAP7)
     - 0, 1, ... 7
     - 0, 1, ... 7
     - 7, 6, ... 0
     - ``f``, ``f + 1``, ... ``f + 7``
     - ``f + 8`` on every instance
   * - two high (IHP)
     - 0, 1
     - 0, 1
     - 1, 0
     - ``f``, ``f + 1``
     - ``f + 2`` on both

``CHAIN_POS`` only has to differ between the instances of a column (it has 4 bits), and the position in the column
is the plain choice. Both registers and ``CTRL.ACT_EN`` reset to 0, so they are written after every compute reset,
before the first strobe, and ``ACT_DELAY`` is then left alone while strobes arrive. A change between strobes moves
one activation and can bring two activations closer than a report needs, which drops a report and sets
``RPT_OVERRUN``. Each instance still moves its activation past the edges ``k + 2`` to ``k + 4`` of its own
accepted symbols (*Glendive specification*, Activation), so the instances activate on the same edge when they
accept their symbols on the same edges.

With the programming above, a full column sends every report whole before the next activation at the closest
strobe spacing (*Glendive specification*, Report chain). A report is seven 32-bit transfers:

* the tag in bits 15:0 and zero in bits 31:16, with ``rpt_out_first`` high
* then ``P_1`` to ``P_6``, one tap a transfer, with I in bits 15:0 and Q in bits 31:16

Reports of different instances interleave on the chain, so the collector sorts the transfers by ``rpt_out_pos``
and starts a new report for a position at each transfer with ``rpt_out_first`` high. The tag names the activation
at which the far-end precoder must apply the report's taps.

The chain's pass-through registers have no reset. A column keeps forwarding strobes and transfers while one of its
instances is held in reset, and that instance sends nothing of its own.

Clocks
------

``clk`` and ``hclk`` enter at the west edge, and each drives a tree of the macro's own. The Liberty views give the
insertion delay of each tree as the clock-tree-path arcs of its pin, counted from an edge of zero transition at the
pin and without the SDC's derates. A chip tree that reads them balances the macro's registers against its own.
Every instance of a column must get the same insertion delay, within the neighbour skew in the second table below.
``hclk`` is asynchronous to ``clk`` and needs no balancing against it.

.. list-table:: Insertion delay of the macro's trees, rising edge, functional views of release 1.2
   :header-rows: 1

   * - level, corner
     - ``clk``, min to max
     - ``hclk``, min to max
   * - ASAP7, slow
     - 202.2 to 249.6 ps
     - 48.0 to 55.3 ps
   * - ASAP7, typ
     - 156.0 to 192.8 ps
     - 37.5 to 43.7 ps
   * - ASAP7, fast
     - 130.6 to 161.2 ps
     - 32.0 to 37.6 ps
   * - IHP, slow
     - 1.139 to 1.622 ns
     - 0.346 to 0.359 ns
   * - IHP, typ
     - 0.738 to 1.048 ns
     - 0.224 to 0.235 ns
   * - IHP, fast
     - 0.510 to 0.722 ns
     - 0.157 to 0.168 ns

The shift views give the same figures on both levels. The specification holds the tree of ``clk`` to
350 ps (ASAP7) and 2.7 ns (IHP) of insertion delay and to 80 ps and 0.6 ns of skew at the slow corner. The
project's clock check measured 291.6 ps and 39.4 ps on ASAP7 and 1.973 ns and 0.508 ns on IHP on the final layouts
of release 1.2, counted with the SDC's derates and the SDC's driver on the clock port, which the views leave out.

An abutted pair was timed flat from the hand-off netlist and SPEF of each corner: through the chain in the
functional mode, and through the scan chains in shift mode with each ``scan_out[i]`` of the upper instance driving
``scan_in[i]`` of the lower one. The figures are those of the flat pair in ``make check-liberty-use`` on the release
1.2 layouts, which also counts both instances' own wire on the nets that join them. The slack is the skew that the
chip's tree may leave between neighbours:

.. list-table::
   :header-rows: 1

   * - level, mode
     - lower instance's clock late (hold), fast corner
     - lower instance's clock early (setup), slow corner
   * - ASAP7, func
     - 71.8 ps
     - 578 ps
   * - ASAP7, shift
     - 55.1 ps
     - 9.29 ns
   * - IHP, func
     - 0.302 ns
     - 3.69 ns
   * - IHP, shift
     - 0.345 ns
     - 35.82 ns

Timing models
-------------

Each corner (slow, typical and fast) has two Liberty files. ``glendive_CORNER.lib`` holds the late
clock-to-output delays and the input checks, and ``glendive_CORNER_early.lib`` differs only in its
clock-to-output delays, which are the early ones. A top reads both::

    read_liberty glendive_slow.lib
    read_liberty -min glendive_slow_early.lib

Scan shift has its own pair, ``glendive_CORNER_shift.lib`` and ``glendive_CORNER_shift_early.lib``, for a top
that times its shift mode. They differ from the functional pair only at ``rst_n``, which ``test_mode`` takes past
the synchronizer, so it gets a hold check as well as a setup check.

The clock-to-output delays are written without OCV derates, so the top applies its own. The input checks hold the
block's derated figures, since a top's derates do not reach check arcs. Each input check is a table over the
transition at the pin, so that it follows the chip's own driver. The views were compared with the layout in an
abutted pair, in either position, and at the west and east ports behind the kit's smallest buffer and with four
times the SDC's load, and agreed within 5 ps (ASAP7) and 50 ps (IHP) at every corner and mode
(``make check-liberty-use``). The arcs start at the macro's ``clk`` and
``hclk`` pins and include the macro's own clock tree. The SDC's port budgets instead count from the mean arrival at
the block's registers, which lies that much later than the pin (``make check-liberty`` prints the offset at each
corner).

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and must stay low for at least 16 ``clk`` periods and 6
``hclk`` periods. While a transfer waits on the bridge, ``hclk`` must run for at least 6 rising edges of the low time,
so that the reset ends the transfer. ``hresetn`` is synchronous to ``hclk`` and must stay low for at least 4 ``hclk``
periods. After ``rst_n`` rises, software polls ``BRIDGE.READY`` before it accesses compute registers. After reset the
staged and active banks are zero, and the FFE uses coefficients loaded into the shadow bank from the second
activation on.

.. list-table:: Minimum low time at the functional periods
   :header-rows: 1

   * - reset
     - rule
     - ASAP7
     - IHP
   * - ``rst_n``
     - 16 ``clk`` and 6 ``hclk`` periods, the longer
     - 16 ns
     - 120 ns
   * - ``hresetn``
     - 4 ``hclk`` periods
     - 10 ns
     - 80 ns

Pins and layers
---------------

The signal pins lie on the edges that *Glendive interface* gives for each port, on one layer per pair of edges.
The layers below are read from the hand-off LEF. The report chain is 32 bits wide, so the LEF has 39 pins on each of
the north and south edges, where the LEF of release 1.1 has 23. A chip floorplan made for release 1.1 must be
changed to take the new pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - ASAP7
     - IHP
   * - west
     - clocks, resets, ``rx*``, AHB-Lite, test pins
     - 149
     - M4
     - Metal3
   * - east
     - ``sym*``
     - 37
     - M4
     - Metal3
   * - north
     - ``frm_in``, ``rpt_in_*``
     - 39
     - M5
     - Metal2
   * - south
     - ``frm_out``, ``rpt_out_*``
     - 39
     - M5
     - Metal2

Inside the macro the signals use M1 to M6 on ASAP7 and Metal1 to Metal4 on IHP. The layout keeps one layer free
for the chip's own routing over the macro. On IHP that is TopMetal2, which holds no shape of the macro, and the LEF
obstructs Metal1 to TopMetal1 and leaves TopMetal2 open. On ASAP7 it is M7, which holds nothing but 378 via
landings of the grid, each under an M8 strap and over an M5 strap of its net (the floorplan check on the global
placement of release 1.2). The LEF obstructs M1 to M6, M8 and M9 over the whole die and, on M7, only those
landings (``flow/views_obstructions.py`` replaces the whole-die rectangle that ``write_abstract_lef`` writes on
every layer that holds a shape). The chip may route M7 over the macro, keeping its spacing to the landings.

Power
-----

The supply pins are straps of the macro's top grid layer, running south to north over the core, with the ``VDD``
and ``VSS`` straps alternating:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps per net
     - width
     - pitch per net
     - ``VSS`` to ``VDD``
   * - ASAP7
     - M9
     - 14
     - 1.6 um
     - 10.8 um
     - 5.4 um
   * - IHP
     - TopMetal1
     - 19
     - 4 um
     - 75.6 um
     - 37.8 um

The specification allows a static IR drop of 3% on each rail. Sign-off measured the macro's own share on the release
1.2 layouts with the bench workload's power at the typical corner (19.65 mW on ASAP7, 66.59 mW on IHP), and it held
every pin strap at the supply voltage along its whole length. The rest of the 3% is left for the chip's grid up to
the pins:

.. list-table:: Static IR drop (whole sign-off runs of release 1.2)
   :header-rows: 1

   * - level, rail
     - 3% of the supply
     - drop inside the macro
     - left to the chip
   * - ASAP7, ``VDD``
     - 21 mV of 0.70 V
     - 2.88 mV (0.41%)
     - 18.1 mV (2.59%)
   * - ASAP7, ``VSS``
     - 21 mV
     - 2.78 mV (0.40%)
     - 18.2 mV (2.60%)
   * - IHP, ``VDD``
     - 36 mV of 1.20 V
     - 0.901 mV (0.075%)
     - 35.1 mV (2.92%)
   * - IHP, ``VSS``
     - 36 mV
     - 1.13 mV (0.094%)
     - 34.9 mV (2.91%)

The macro's share holds only when the chip's grid meets every strap along its length, as the analysis assumed, so
each strap should be fed at many points rather than from its ends. No dynamic drop and no drop at the slow corner
have been analysed.

A standby instance (no valid input, ``LMS_EN``, ``PC_EN`` and ``ACT_EN`` low, no bus transfer) closes every clock
gate and clocks only the registers that the specification's *Clock gating* leaves on the free clock. The sign-off
command measured its power from the bench's idle run at the typical corner on the release 1.2 layouts: 1.292 mW on
ASAP7 and 5.45 mW on IHP, 6.57% and 8.19% of the workload figures above. The project's own measure
(``make check-power`` and ``make power-cases``: toggles of the final netlist in Verilator over a 4,000-cycle window,
power at the typical corner with the typical SPEF and a duty of 0.5 on every pin) gives three more cases against its
own workload figure, 20.4 mW on ASAP7 and 68.3 mW on IHP:

.. list-table:: Idle power by case, ``check_power_ratio`` on the release 1.2 layouts
   :header-rows: 1

   * - case
     - ASAP7
     - IHP
   * - both clocks running, ``ACT_EN`` low (the sign-off idle case)
     - 1.141 mW (5.59%)
     - 5.107 mW (7.48%)
   * - ``hclk`` held low
     - 1.042 mW (5.11%)
     - 4.711 mW (6.90%)
   * - ``ACT_EN`` high, a frame strobe every 64 cycles, head of a column
     - 1.270 mW (6.22%)
     - 5.650 mW (8.27%)
   * - ``ACT_EN`` high, last instance of a full column (eight on ASAP7, two on IHP), whose chain inputs carry the
       reports of the instances above it
     - 1.893 mW (9.28%)
     - 6.105 mW (8.94%)

With ``ACT_EN`` high, each strobe makes an activation and a report, so frame control's report gate opens from the
strobe until the report has left; 64 cycles is the closest spacing of strobes that the specification allows, so
longer frames draw less. The last instance of a column forwards the other instances' reports through its chain
registers, which run on the free clock, and its own report waits for free slots, so its report gate stays open
longer. A column of eight sends 56 transfers a frame, which fit 64 cycles, so ``make power-cases`` runs this case
with a strobe every 64 cycles on both levels. The upstream transfers carry random data, which toggles more than the postcursor taps of a settled link.
Glitch power is left out of every figure.

Test
----

The macro has eight scan chains. Chains 0 to 6 hold the compute domain on ``clk`` and chain 7 the fabric domain on
``hclk``, so no chain crosses clocks. Sign-off covers two modes:

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, which also takes ``rst_n`` past the reset synchronizer
   * - ``scan_in[7:0]``
     - driven to a steady value
     - chain data, 40% of the shift period outside the macro
   * - ``scan_out[7:0]``
     - follows the last flop of each chain
     - chain data, 40% of the shift period outside the macro
   * - ``clk``, ``hclk``
     - functional periods
     - both at the shift period, 10 ns on ASAP7 and 40 ns on IHP
   * - ``rst_n``, ``hresetn``
     - as under Resets
     - held high, with ``rst_n`` timed as a shift-mode input

No capture mode (``scan_en`` low with ``test_mode`` high) is timed by sign-off.

.. list-table:: Chains of the release 1.2 layouts
   :header-rows: 1

   * - level
     - chains 0 to 5
     - chain 6
     - chain 7
     - scan flops
   * - ASAP7
     - 773 each, ``clk``
     - 773, ``clk``
     - 96, ``hclk``
     - 5,507
   * - IHP
     - 598 each, ``clk``
     - 596, ``clk``
     - 96, ``hclk``
     - 4,280

The ASAP7 scan flop has only an inverted output, so every second flop of a chain holds its bit inverted and a chain
of odd length inverts at ``scan_out``. On the release 1.2 ASAP7 layout chains 0 to 6 have odd length, so their
``scan_out`` inverts, while chain 7 and the IHP chains do not. The scan shift check passed all eight chains on both
release 1.2 layouts. The order and polarity of each chain's flops are in the chain map, ``glendive_scan_chains.txt``
in the hand-off package.

The scan pins are on the west edge, so a column's chains are joined by the chip's routing, each ``scan_out[i]`` to
``scan_in[i]`` of the instance below. The abutted pair was timed joined that way (the ``shift`` rows under Clocks).
A joined chain is ``N`` times as long, so loading a column of eight on ASAP7 takes 6,184 shift cycles (61.8 us at
10 ns), and a column of two on IHP 1,196 cycles (47.8 us at 40 ns).

Antennas
--------

On IHP, each signal pin of the LEF carries the antenna figures of the cells on its net inside the macro, so that a
chip's router checks and repairs the nets that it routes to the macro: ``ANTENNAGATEAREA`` (with
``ANTENNAMODEL OXIDE1``) is the gate area of every cell input on the net, and ``ANTENNADIFFAREA`` the diffusion of
the cells that drive it, antenna diodes included. ``flow/views_antenna.py`` adds them to what ``write_abstract_lef``
writes, from the cell LEF as the final database holds it. On the release 1.2 layout they range from 0.1092 to 2.9016
um2 of gate area (``clk``) over the inputs. ``htrans[0]`` is read by no cell and has none. The macro's own wire
between a pin and its cells is not counted (no ``ANTENNAPARTIALMETALAREA``), so a chip that checks a ratio close to
its limit should allow for a few microns of Metal2 to Metal4 inside the edge. The figures were read back from the
LEF into a database, and no chip-level antenna check has been run on them. The script stops the views with exit 1
when a LEF pin or a gate area is missing: given release 1.1's LEF with ``frm_in`` cut out, it reported 231 pins
given figures for 232 signal pins and failed. ASAP7 has no antenna rules and its cells carry no antenna figures, so
its LEF has none.
