Integration notes
=================

Glendive is delivered as a hard macro for each product, with GDS, LEF, Liberty for every corner, the netlist and
the constraints. This note says what the chip must provide around it.

Stacking
--------

Instances stack in a column, eight high on ASAP7 and two high on IHP. The north and south chain pins share their x
offsets, so an instance placed directly below another abuts it pin to pin and the chain needs no routing at the
chip level. The head's ``frm_in`` and ``rpt_in_*`` are tied to 0, and the last instance's ``frm_out`` and
``rpt_out_*`` go to the chip's report collector.

Each instance of a column must be programmed with its own ``CHAIN_POS`` and with ``ACT_DELAY`` equal to
``N - 1 - k`` for instance ``k`` of ``N`` (the head is instance 0), so that all instances activate on the same edge.
The collector sorts report words by ``rpt_out_pos``. A report is thirteen words, starting with the word that has
``rpt_out_first`` high, and its tag names the activation at which the far-end precoder must apply its taps.

The chain's pass-through registers have no reset. A column keeps forwarding strobes and words while one of its
instances is held in reset, and that instance sends nothing of its own.

Clocks
------

``clk`` must reach every instance of a column with the insertion delay of the macro's Liberty model (at most 350 ps
on ASAP7 and 2.7 ns on IHP), balanced by the chip's tree. ``hclk`` is asynchronous to ``clk``.

An abutted pair was timed flat from the hand-off netlist and SPEF (``make check-stack``, on the layouts that
``make signoff`` rebuilt from clean checkouts of df563fc and 9931198, which are the same): through the chain in the functional mode, and through
the scan chains in shift mode with each ``scan_out[i]`` of the upper instance driving ``scan_in[i]`` of the lower
one. The slack is the skew that the chip's tree may leave between neighbours:

.. list-table::
   :header-rows: 1

   * - level, mode
     - lower instance's clock late (hold), fast corner
     - lower instance's clock early (setup), slow corner
   * - ASAP7, func
     - 58.5 ps
     - 619 ps
   * - ASAP7, shift
     - 63.1 ps
     - 9.31 ns
   * - IHP, func
     - 0.227 ns
     - 4.02 ns
   * - IHP, shift
     - 0.355 ns
     - 35.96 ns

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
block's derated figures, since a top's derates do not reach check arcs. The arcs start at the macro's ``clk`` and
``hclk`` pins and include the macro's own clock tree. The SDC's port budgets instead count from the mean arrival at
the block's registers, which lies that much later than the pin (``make check-liberty`` prints the offset at each
corner).

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and must stay low for at least 16 ``clk`` periods and 6
``hclk`` periods. ``hresetn`` is synchronous to ``hclk`` and must stay low for at least 4 ``hclk`` periods. After
``rst_n`` rises, software polls ``BRIDGE.READY`` before it accesses compute registers. After reset the staged and
active banks are zero, and the FFE uses coefficients loaded into the shadow bank from the second activation on.

Power
-----

The macro has ``VDD`` and ``VSS`` pins on M9 (ASAP7) or TopMetal1 (IHP). M7 on ASAP7 is left to the chip except
for the via landings that the LEF shows as obstructions, and TopMetal2 on IHP is left to the chip.

Antennas
--------

On IHP, each signal pin of the LEF carries the antenna figures of the cells on its net inside the macro, so that a
chip's router checks and repairs the nets that it routes to the macro: ``ANTENNAGATEAREA`` (with
``ANTENNAMODEL OXIDE1``) is the gate area of every cell input on the net, and ``ANTENNADIFFAREA`` the diffusion of
the cells that drive it, antenna diodes included. ``flow/views_antenna.py`` adds them to what ``write_abstract_lef``
writes, from the cell LEF as the final database holds it. On the layout rebuilt from a clean checkout of 9931198
they range from 0.1092 to 2.9016 um2 of gate area (``clk``) over the inputs. ``htrans[0]`` is read by no cell and has
none. The macro's own wire between a pin and its cells is not counted (no ``ANTENNAPARTIALMETALAREA``), so a chip
that checks a ratio close to its limit should allow for a few microns of Metal2 to Metal4 inside the edge. The
figures were read back from the LEF into a database, and no chip-level antenna check has been run on them. The
script stops the views with exit 1 when a LEF pin or a gate area is missing: given the LEF with ``frm_in`` cut out,
it reported 231 pins given figures for 232 signal pins and failed. ASAP7
has no antenna rules and its cells carry no antenna figures, so its LEF has none.
