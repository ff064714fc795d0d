The frame count ECO (deferred)
==============================

This ECO was to add ``FRAME_COUNT`` (0x028), a read-only count of the frame strobes that an instance samples, so that
firmware can see that strobes still reach a standby instance whose ``ACT_EN`` is low. It was made on each product's
release 1.1 final database, since release 1.1's layouts were what the chip floorplans used. The work was deferred
before any ECO layout was routed clean, so that the faults in frame control could be mended first, and release 1.2
carries no frame count. The patches, stages and configurations stay in the tree outside the build and CI
(``eco/README``), and they run at commit e40af7b, whose Makefile, README and documents this record describes. Release
1.1's RTL and bench were unchanged there, and the RTL and bench changes were the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applied to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src/``. Each product had its own
sign-off configuration (``signoff/glendive_KIT_eco.toml``) with the locked limits, a ``[frozen]`` table and the ECO's
own goals.

The change
----------

The count sits in frame control on the report gate's clock. It adds one at every edge whose strobe register
(``frm_out``) is high, so a strobe sampled at edge ``s`` counts at ``s + 1``, and the report gate's enable takes
the strobe register whatever ``ACT_EN`` is. The register file reads the count at 0x028, and the AHB-Lite slave's
decode accepts 0x028 among the compute registers. Nothing else at a port or register changes. The change was
reviewed before the patch was applied to a layout (fifth table of ``doc/design_review.rst``). The review's one
medium finding, the new registers left out of the scan chains, is fixed by the ECO's scan step below.

The bench checks the count after known numbers of single and held strobes with ``ACT_EN`` low and high, the wrap,
reads swept across a strobe, strobes around the release of ``rst_n`` with ``test_mode`` low and high, ``rst_n`` and
``hresetn`` alone among strobes, and strobes with the bus idle. These checks run at the end of the ``counters`` run
(the sign-off allows twelve runs) and alone with ``+test=frame_count``. Two planted faults in the counter (a count
one edge late, and a count that saturates) each fail the bench, and both are ``[[fault]]`` entries of the ECO
configurations. On the patched sources the bench passed on both levels (lock, design and bench), and coverage and
mutants passed (ASAP7 29 of 30 and 19 of 20 mutants caught, IHP 28 of 30 and 19 of 20, no survivor in the new
logic).

How the ECO is built
--------------------

``make ECO=1 KIT=asap7`` (or ``ihp``) runs these stages in ``build/KIT_eco/``, each a script that saves its result
and is redone when its inputs' content changes. The base level's own make first brings ``build/KIT/`` to its final
database, which is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - what it does
   * - synthesis
     - the patched RTL through the same ORFS synthesis as release 1.1; this netlist is ``files.synth``, which
       ``equiv`` proves the ECO layout against
   * - ``flow/eco_cones.tcl``
     - Yosys compares release 1.1's RTL with the patched RTL point by point (``equiv_make``, ``equiv_simple``). The
       19 points that differ (``compute_hit``, bits 15 to 0 of the register file's read value, and the report
       gate's enable) reach 53 registers and clock gates through logic: ``hrdata``, ``hresp``, ``hreadyout``,
       ``req_valid`` and ``waiting`` of the AHB-Lite slave, bits 15 to 0 of the register file's read data and the
       report gate ``u_cg_report``
   * - ``flow/eco_extract.tcl``
     - in the resynthesized netlist, the fan-in cone of each of those data pins and of every register that the base
       layout lacks (the 16 count registers and ``offset[5]`` of the register file's decode on ASAP7, which release
       1.1's synthesis had removed as unread), back to registers and ports. Registers are matched by name. A memory
       that one synthesis writes as ``report[word][bit]`` and the other as one wide word is matched by its running
       bit index
   * - ``flow/eco_patch.tcl``
     - the cones go into release 1.1's final database as new cells and nets, joined to the layout's registers and
       to its input ports behind their input and hold buffers. The patched pins let go of their old nets, and the
       gates that then drive nothing are removed, back through their inputs until none is left
   * - ``flow/eco_place.tcl``
     - the new cells start at the mean of the placed cells on their nets, the global placer spreads them (release
       1.1's cells held, density 0.66) and the legalizer places them. Each new register takes the clock leaf and
       scan enable of the nearest register under the same clock gate and joins that register's scan chain right
       after it, and the chain map is written again. Timing repair works on the new logic only, with release 1.1's
       cells marked do-not-touch. Nets whose pins changed lose their wires, and the incremental global route routes
       them
   * - ``flow/eco_route.tcl``
     - the clock nets with a rule that release 1.1's closure ECO left too close to the rails lose their wires (see
       below), every net without wires is made again inside an incremental global route so that it gets guides for
       its pins, then filler, the detailed route (with the DRT-1231 retry of release 1.1's closure ECO) and antenna
       rounds
   * - ``flow/final.tcl`` and the views
     - as for release 1.1: final database, DEF, netlists, GDS, then LEF, Liberty, SPEF and SDC, each corner and mode
       in a session of its own, and the hand-off package ``build/handoff/glendive_KIT_eco/``

Sizes
-----

The cones come from the resynthesized netlist, so most of the patch is the register file's read multiplexer, which
feeds bits 15 to 0 of the read data whole. Figures are from the ECO's netlist step (``eco_patch.log``, and the cone
split from ``eco_cones.txt``).

.. list-table::
   :header-rows: 1

   * - cone
     - ASAP7 cells
     - IHP cells
   * - read data bits 15 to 0 (16 endpoints)
     - 4,750
     - 1,411
   * - ``hrdata`` (32)
     - 178
     - 201
   * - ``hresp``, ``hreadyout``, ``req_valid``, ``waiting`` (4)
     - 49
     - 55
   * - report gate enable (1)
     - 6
     - 4
   * - new registers' inputs (16 or 17)
     - 63
     - 57
   * - cells added at the netlist step (cone cells and new registers)
     - 5,030
     - 1,703
   * - cells removed (the old cones, once dead)
     - 3,308
     - 1,132
   * - release 1.1 nets whose pins changed
     - 2,943
     - 1,263

The cones overlap, so the rows above the totals add up to more than the totals. The ECO's own goals in the ECO
configurations were set from the netlist step's figures before any ECO layout was built: cells added at most a tenth
over them (5,530 and 1,870), cells removed at most 2% over (3,375 and 1,155), nets rerouted at most a seventh over
the new and changed nets (9,170 and 3,400).

A metal-only version
--------------------

Release 1.1 has no spare cells, so this ECO places new cells on every layer. Of the patch as built, only the new
registers and their cones (63 cells on ASAP7, 6 of them buffers, and 57 on IHP, 2 of them buffers) are new function.
The rest rebuilds logic that release 1.1 already has. A metal-only version would keep the old read multiplexer and
put the count in front of it. From the patch's own cells, that needs on each product the new registers' cones (the
incrementer and its enable, about 60 gates of the kinds above: inverters, two- and three-input AND, OR, XNOR and
AND-OR), 16 AND-OR gates to put the count onto the read data ahead of the data registers, 4 to 6 gates for the 0x028
decode and the slave's address check, one OR for the report gate's enable, and 17 scan flops on ASAP7 (16 on IHP,
whose release 1.1 netlist already has ``offset[5]``), so about 85 spare gates and 17 spare flops. The flops and the
incrementer would have to stand in frame control, and the AND-OR gates beside the register file's read data
registers (the north middle of the ASAP7 die and the south-west of the IHP die, where the placed pictures show the
ECO's cells), with the decode gates near the AHB-Lite slave on the west edge.

First ECO runs
--------------

The ECO stages were developed on the development build, each run taken as far as it went. What each decided:

#. The first placement put each new cell at the mean of its placed neighbours and legalized it. On IHP the read
   multiplexer's cells piled up, global routing took the non-default rule off clock trunks to relieve congestion
   (GRT-0273), and setup was -1.1 ns at the placement estimate. The global placer now spreads the new cells with
   release 1.1's cells held (density 0.66), and timing repair works on the new logic.
#. ``repair_design`` with release 1.1's cells marked do-not-touch stopped at the first buffer it wanted in front of
   one of their pins (RSZ-3006), so no fanout was repaired. The slew, capacitance and fanout repair now holds
   release 1.1's unchanged nets instead of its cells, and gives any resized release 1.1 cell its master back (none
   was resized in either level).
#. The first IHP sign-off of an ECO layout failed fanout on the report gate's clock leaves (15 loads of 8) and on
   scan enable nets, where the new registers had joined their nearest neighbour's nets. Each new register now joins
   the nearest clock leaf under its gate, and the nearest scan enable net, that drives fewer than eight loads.
#. The same sign-off found 1,832 nets open (routing, LVS and parasitics). The incremental global route only routes
   nets that are made, or lose their wires, while it is open, and the patch's nets are made a stage earlier, so they
   had no guides and the detailed router left them alone. That run's other groups passed, ``equiv`` and ``frozen``
   among them, but it signs nothing off. The routing step now makes every net without wires again inside an
   incremental global route.
#. With only the guide-less nets made again, the detailed route started at 38,236 violations on IHP (mostly shorts
   on Metal2 and Metal3) and stood at 25,756 after three passes, and ASAP7 at 39,184 and 17,179. The release 1.1
   nets whose pins changed still had the guides of their old pins. Both runs were stopped, and the routing step now
   makes every net without wires again, so that those nets get guides for their new pins.
#. With every net without wires made again, the IHP global route of the 3,146 nets overflowed (a full global route
   of the same nets read 3,438 overflows, most on Metal3 between x = 200 and 500 um and y = 0 and 400 um, where the
   new cells stand), and the detailed route started at 36,141 violations and stood at 13,393 after six passes. A
   routability-driven placement of the new cells diverged (GPL-0305, with 373% of inflation). That route was left
   to run as the session ended (see *State* below).

What the first IHP sign-off showed
----------------------------------

The IHP layout of run 4 above (the patch's nets left unrouted) went through the sign-off command as far as LVS and
DRC, with the ECO configuration. It signs nothing off, but it checked the ECO's logic and bookkeeping on a real
layout: ``equiv`` against the resynthesized patched netlist, ``rtl``, ``gatesim``, ``frozen`` (7 of 7: ports,
pins, pin order, outline, placement and clock tree, with the removed cells and new sinks listed), ``structure``,
``crossings``, ``bench``, ``coverage``, ``mutants``, ``placement``, ``grid``, ``ir``, ``antenna``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` passed. ``slack`` and ``power`` passed too, but on parasitics that lacked
1,832 nets. It failed ``routing``, ``lvs`` and ``parasitics`` on the open nets and ``electrical`` on fanout (35 pins
over eight), which runs 3 and 4 above then addressed. DRC was stopped before it ended.

The release 1.1 LEF and the ECO's
---------------------------------

The LEF that ``make ECO=1 KIT=ihp views`` wrote from that IHP ECO layout is byte for byte release 1.1's, antenna
figures included. The ASAP7 ECO layout has not reached its views yet.

The 204 non-default-spacing violations of release 1.1 (ASAP7)
--------------------------------------------------------------

Release 1.1's ASAP7 closure ECO (``flow/eco.tcl``) ends its detailed route with 204 violations, all within
x < 140 um and y < 80 um, the south-west corner where the clocks enter and the root gates stand. 175 are metal
spacing, mostly between a clock net with a non-default rule (the trunks ``clknet_0_*`` of the root gates, of ``clk``
and ``hclk`` and of the bank gates) and the M1 or M2 rails, and the rest spacing and shorts among signal nets there
(``eco_drc.rpt`` of that stage). 87 nets are named, 49 of them with a rule ``CTS_NDR_*``. The main route of release
1.1 ended with none (``route_drc.rpt``). A comparison of the DEF of the routed database before and after the closure
ECO shows that 63 of the 87 nets were rerouted by it, 26 of them clock nets with a rule, although the pins of only
two changed: the router rips up and reroutes neighbours of the nets it must route, here the reset delay chain and
the slew and hold buffers that the closure ECO placed at the west edge, and could not then keep the trunks' double
spacing against the rails at the gates. The DRT-1231 stop made it route the whole block a second time, which ended
at the same 204.

Clearing them was tried on a copy of release 1.1's final ASAP7 database, outside the flow: the wires of the 49 nets
with a rule that the report names were taken off, with those of three signal nets (the two whose pins the closure
ECO changed, and one more, below), and the detailed router ran on the block (5 threads). It started at 147
violations, had 1 left (metal spacing on M4) after its second pass and none after its third. No cell moved. So
clearing them takes one detailed route of the block with the wires of the clock nets with a rule in that corner
taken off first, about 25 minutes here. The trial's layout went through no sign-off, so its timing with the trunks
routed again is not known. The ECO's routing step now does the same before its route: the clock nets with a rule
that the closure ECO's route report names lose their wires (49 on ASAP7, none on IHP). That step has not run through
a whole ECO route yet, and whether the ECO adds violations of its own is not known.

That trial's first attempt stopped at the router's pin access with DRT-1231 on
``u_bank0/g_group[1].shadow[0][36]``'s scan input, the same pin on which both ASAP7 ECO routes stopped. The stop
therefore comes from release 1.1's layout, not from the ECO's cells. Taking that pin's net
(``u_bank0/_0216_``) off as well let the router go on.

Release 1.1 still builds from the ECO's sources
-----------------------------------------------

The ECO may not change how release 1.1's databases are built. The base stages' scripts, RTL and constraints are
those of c219c6c (under ``flow/`` only the ECO's new files and the picture script differ), and the settings file
that make writes for every base stage of both levels equals the one of the release 1.1 run. A fresh clone of
4c046b1 with an empty ``build/`` then ran ``make KIT=ihp final``: all 11 IHP stage databases, the final DEF and the
final netlist are byte for byte those of the release 1.1 run, and the GDS differs only in the dates of its library
and structure records. The synthesized netlist differs only in the source paths of its attributes, which name the
checkout. The ASAP7 level was not rebuilt in this session.

State when the ECO was deferred
-------------------------------

Neither ECO level has a routed layout. The IHP route of run 5 stood at 13,393 violations after six passes
(36,141, 23,128, 20,342, 15,763 and 14,314 before) and was stopped there, and the ASAP7 route was
stopped at 17,179 violations after two passes, before the change of run 5. The design cause
is the size of the patch: cones copied whole from the resynthesized netlist rebuild the read multiplexer, so 3,146
(IHP) and 7,984 (ASAP7) nets cross the die again through routing that release 1.1 had already filled. The step
that was next is to stop each cone at the nets of the new netlist that are proved equal to a net of the layout, so
that the old multiplexer stays and only the logic that differs is copied, and to place and route that smaller patch.
