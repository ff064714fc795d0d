Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each fault below
was shown with a failing case, and the plan was fixed. A second reading of the plan raised the cases in the second
table, and the change that followed (the staged bank) was reviewed again, with the results in the third table. The
root gates added for idle power after release 1.0 were reviewed in the same way (fourth table), and so was the frame
count ECO (fifth table), which was deferred and is not part of the design. The wider report chain and the activation
queue of release 1.2 were reviewed last (sixth table). The last column names the test or run that covers each fault.
Where a run has not been made yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Configuration registers, the active bank and gated units sit behind clock gates that stay closed during reset,
       so a synchronous reset never reaches them. After the host sets ``LMS_EN``, a compute reset leaves it set, and a
       gate-level start from all ones leaves ``QAM_M`` at 7.
     - serious
     - Each domain's reset forces every clock gate of that domain open. The minimum reset length counts the gate's latch.
     - bench run ``reset_compute`` (every register read back in the first access after ``READY``), gate-level
       simulation of the synthesized netlist, the four-state reset simulation (``scripts/reset_4state``), all passing
   * - 2
     - The LMS read ``x[n-k]`` at a fixed index ``k + 3``. With inputs five cycles apart, ``e[n]`` is ready when only
       ``x[n+2]`` has entered, so it is paired with ``x[n-k-1]``, and after a burst ends with ``x[n-k-3]``.
     - serious
     - Each error carries the number of symbols accepted since its sample, and the LMS adds it to its sample index.
     - bench run ``gaps`` (random spacing of 4 to 7 cycles, idle bursts, shadow bank compared with the model),
       passing. The model's cases with the fixed-index pairing differ in 156 of 162 final words
   * - 3
     - The report was read live from a snapshot over 13 cycles while an activation could overwrite the snapshot, so a
       report carried count A in its header and taps from activation B, and B was never sent.
     - serious
     - The report is copied into a report register at activation and sent from it alone. An activation while the
       previous report is leaving drops the new report and sets a sticky overrun flag.
     - bench run ``activation`` (activations at every offset against a report in flight)
   * - 4
     - Reports carried only the activation count, and an instance with nothing new sent nothing, so with one instance of
       eight disabled the chip could not tell whose taps were whose.
     - serious
     - Every chain word carries the sender's chain position and a first-word flag.
     - bench run ``chain`` (emulated upstream positions, one silent)
   * - 5
     - An end token waited 13 cycles while the instance sent its report, so it crossed an instance in 15 cycles against
       the limit of three.
     - serious
     - No end token. Every upstream word is forwarded in exactly two cycles, and own words go only into free cycles.
     - bench run ``chain`` (every forwarded word checked at exactly two cycles, with a report pending)
   * - 6
     - The strobe and chain registers were held in reset with the compute domain, so resetting one instance of a column
       stopped activations and reports for every instance below it.
     - serious
     - The strobe and chain pass-through registers have no reset. An instance in reset inserts nothing.
     - bench run ``reset_compute`` (strobes and upstream words forwarded while ``rst_n`` is held low)
   * - 7
     - ``hresetn`` went through a two-flop synchronizer, so the slave acted two cycles after the master could start. A
       write in the first cycle after release ended OKAY and was lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk``, timed as an AHB-Lite input, and resets the fabric domain directly.
     - bench run ``reset_fabric`` (a write and a read in the first ``hclk`` cycle after release, both read back)
   * - 8
     - Case analysis on ``scan_en`` in the flow's SDC leaves the shift paths untimed during repair, so shift-mode hold
       between gate subtrees (about 32 ps of clock-to-output against 60 ps of skew on ASAP7) is never repaired.
     - serious
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the sign-off mode SDCs set case analysis. Chains
       are ordered within a gate subtree where possible.
     - sign-off timing, hold in ``shift`` at the fast corner: +0.4 ps on ASAP7 and +0.041 ns on IHP, both passing
       on the clean rebuild of df563fc and 9931198 (run record *Both levels rebuilt from a clean checkout by make
       signoff*)
   * - 9
     - On ASAP7, M8 runs parallel to M6 and M9 parallel to M5, so a mesh on M8 and M9 reaches the lower straps only
       through via stacks with landings on M7, which the plan had left empty.
     - blocking
     - M7 carries only those landings, on a fixed pitch aligned with the M5 straps.
     - ``check_power_grid`` on both nets in the power-grid stage, and the floorplan check (378 via landings on M7
       and nothing else, on the global placement of the clean rebuild), both passing. The LEF obstructs only the
       landings on M7 (``flow/views_obstructions.py``, 378 rectangles on the release rebuild)
   * - 10
     - The first outlines (113 x 57 um and 1,140 x 570 um) could not hold the planned cells at 58%. About 3,800 scan
       flops at 0.36 um2 and 0.09 um2 for each other cell fill 81% of the ASAP7 outline.
     - serious
     - Outlines of about 134 x 67 um and 1,230 x 615 um, sized again from the first synthesis with scan flops.
     - area after the scan swap, and the floorplan check in CI (59.6% on ASAP7 and 58.8% on IHP, passing). The
       signed-off dies are 150.12 x 75.06 um and 1428.84 x 714.42 um
   * - 11
     - Sign-off holds port registers within 50 ps (ASAP7) or 300 ps (IHP) of the mean clock arrival. With the input stage
       ungated at the clock entry and the outputs behind a root gate, 80 ps of skew put the input stage 65 ps early.
     - serious
     - Port registers hang on ungated leaves balanced with the gated ones, within 40 ps or 250 ps of the mean.
     - port skew in sign-off timing at every corner, passing on both levels (13.5 ps on ASAP7 and 0.145 ns on
       IHP). The project's clock check on the final layouts of release 1.0 gives 8.7 ps and 153 ps at the slow
       corner, with each corner's SPEF
   * - 12
     - With 35% input and output delays, each side of an abutted chain path may take 65% of the period, so a pair that
       passes alone can fail together.
     - minor
     - The SDC sets the chain's delays at 65%, so each side stays within the 35% that its neighbour assumes.
     - flat timing of two abutted instances at every corner (``make check-stack``), ``frm_out`` and ``rpt_out_*``
       into ``frm_in`` and ``rpt_in_*``, passing on both levels of release 1.0: setup slack at the slow corner
       616 ps (ASAP7) and 3.92 ns (IHP), hold slack at the fast corner 59.0 ps and 0.224 ns, with the instances'
       own wire on the joining nets (``make check-liberty-use``, *Integration notes*, Clocks)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 13
     - The report for activation ``N`` was sent only after activation ``N`` had happened, so the far-end precoder
       received its taps after the boundary that they named. From that boundary on, new FFE coefficients ran against
       old precoder taps.
     - serious
     - A staged bank sits between the shadow and active banks. Activation ``N`` stages the shadow bank with the
       postcursor taps and sends them tagged ``N + 1``, and activation ``N + 1`` puts the staged bank into use, so both
       ends change on the boundary that the tag names.
     - bench run ``activation`` (tags, staged and active banks against the model)
   * - 14
     - An error's four LMS updates take four cycles, and a symbol accepted during them shifts the delay line, so the last
       updates paired ``e[n]`` with ``x[n+1-k]``. At an error latency of 13 a fourth symbol arrives before the last update,
       beyond a depth of 3.
     - serious
     - The count in use increments whenever the line shifts during the updates. The depth is derived from the largest
       count at the last read, which gives ``D = 4`` at a latency of 16.
     - bench run ``gaps`` (case ``lmsgap``, symbols accepted during an error's updates)
   * - 15
     - The Q rail of a product, ``xi*cq + xq*ci``, reaches 2^21 with all four operands at their negative limits and wraps
       22 bits. Sixteen such taps wrap the 26-bit branch sum.
     - serious
     - Staged and active coefficients are clamped to plus or minus 2047 when the shadow value is rounded.
     - bench run ``extremes`` and the model's own unit tests
   * - 16
     - An LMS update reads its coefficient before it writes it back. A host write that commits between the two was
       overwritten by the update, although the transfer ended OKAY.
     - serious
     - A host write cancels every update of that coefficient whose read came before the write and whose write-back
       comes at or after it.
     - bench run ``ahb`` (a host write in each cycle of the window)

Review of the staged bank
-------------------------

The specification with the staged bank was reviewed again by a reviewer who had only the requirements and the
specification. The cases that held include the datapath widths, the depth ``D = 4``, the activation window, the
cancellation window and the chain's insertion rule.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 17
     - Counting the chain's 65% output delay from the clock pin leaves 320 ps on ASAP7 for the insertion delay, the
       clock-to-output and the wire, so the budget fails near the 350 ps insertion cap.
     - serious
     - None needed in the design. Port budgets count from the mean clock arrival at the registers (the sign-off
       command's ``at_mean_arrival``), so the insertion delay is not part of them. The specification now says so.
     - sign-off timing of the chain ports at every corner, passing on both levels
   * - 18
     - The far end cannot tell which boundary a tag names after a compute reset (the count restarts) or after strobes
       ignored with ``ACT_EN`` at 0, so the two ends can stay a frame apart.
     - serious
     - No change in the macro. Counting frames across a reset is the chip's link protocol. The specification now states
       that the count restarts, that the first tag is 2 and that ignored strobes do not count.
     - none (a system rule)
   * - 19
     - On a report overrun the staging still went ahead, so the FFE used coefficients whose taps the far end never got.
     - minor
     - A dropped report now leaves the staged bank unchanged.
     - bench run ``activation`` (reports dropped at the last word, staged and active banks against the model), and a
       unit test of the model
   * - 20
     - The staged bank doubles the LMS loop delay frame by frame, which halves the largest stable per-frame gain.
     - minor
     - Accepted as the cost of staging, and stated in the specification.
     - none
   * - 21
     - A strobe held high for several cycles activates twice on an instance with a short delay.
     - minor
     - The strobe is a single-cycle pulse at least 64 cycles apart, which the specification now states.
     - none (a rule for the chip)
   * - 22
     - The FFE section said a symbol used the bank in force at acceptance, against the activation rule.
     - minor
     - The FFE section now refers to the activation rule.
     - bench run ``activation``
   * - 23
     - The flop count behind the first outline leaves out the staged bank and the pipelines (at least 4,600 flops on
       ASAP7 against 3,800).
     - minor
     - The flow sizes the outline from the synthesized area with scan flops, and the figures come from that run.
     - area after the scan swap, floorplan check
   * - 24
     - ``rst_n`` falling just before an edge reaches the distribution register an edge late, so "reset at ``f + 1``"
       is not exact.
     - minor
     - The specification allows the one-edge slip.
     - none
   * - 25
     - A compute reset can turn the acknowledge into a short pulse, and the read data register was reset, so an OKAY
       read could return 0.
     - minor
     - The bridge's held data registers have no reset, and an OKAY read returns the value sampled before the reset.
     - bench run ``reset_compute`` (reset in each cycle of a transfer)
   * - 26
     - A write to a read-only compute register while ``READY`` is low matched two rules (OKAY and ERROR).
     - minor
     - The ``READY`` rule comes first.
     - bench run ``ahb``
   * - 27
     - The budget table lacked the setup uncertainty of ``hclk`` and the shift-mode port budgets.
     - minor
     - Rows added.
     - sign-off ``sdc`` check

Review of the idle-power root gates
-----------------------------------

The clocking section with the root gates ``u_cg_report`` and ``u_cg_regs`` was reviewed before the RTL changed, by a
reviewer who had only the requirements, the specification and the change. Rows 28 to 30 are the faults found. Rows 31
to 38 are the cases worked through that held, each with the test that covers it. The bad inputs named here are
patches in ``tests/cases/bad/rtl/``, each built in place of its RTL file as ``tb/README`` describes, and each run
named ended with BENCH FAIL on the ASAP7 build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - case
     - severity
     - fix or reason for none
     - test or run
   * - 28
     - The change put "every register of the register file" behind ``u_cg_regs``, and the register map counts the
       shadow, staged and active banks among them. Their leaf gates had no stated parent, and no root gate opens for
       LMS updates, host writes and activations alike, so under any root gate one of them would be lost.
     - blocking (text)
     - The banks' leaf gates hang on the trunk, as in the RTL, and the specification now says so and names the
       registers behind ``u_cg_regs`` one by one.
     - bench runs ``activation`` and ``gaps`` (both banks compared with the model), passing
   * - 29
     - The change said each enable is timed like an ordinary register's input. It is not: the enable starts at a leaf
       register in frame control at the east edge and ends at a root gate's latch at the west, whose clock arrives
       earlier by the gate's subtree, which leaves about 650 ps on ASAP7 and 3.5 ns on IHP for the activation logic
       and about 150 um (ASAP7) or 1.4 mm (IHP) of wire.
     - serious
     - The enables are ORs of registers through at most two gates (strobe register and ``ACT_EN``, pending flag,
       report leaving), a superset of the activation that opens from the strobe on. No enable comes from a port, so the
       chain inputs' 35% never meets a gate. The budget is in *Clock budgets*. In the built tree each root gate stands
       near the registers below it, not at the clock entry (``scripts/root_gates.tcl``), so the wire is shorter
       than the reviewer assumed. The earlier clock at the gate remains.
     - sign-off setup at the gates' enable pins, every corner (run record of release 1.1)
   * - 30
     - An idle block still clocks the input stage, the output registers, the chain and activation timing and the
       bridge's handshake, so the expected saving was an upper bound with no measured figure.
     - minor
     - The specification lists what stays clocked, and the figure is measured on the routed layouts.
     - idle power by the sign-off command on both levels (run record of release 1.1)
   * - 31
     - A chain word arriving while the report gate is closed, or while ``rst_n`` is low.
     - none
     - The pass-through registers are ungated, have no reset and no enable, and an own word is sent only when no
       upstream word was sampled.
     - bench runs ``chain`` and ``reset_compute``, passing
   * - 32
     - A strobe and an activation in the cycle the report gate opens, with ``ACT_DELAY`` at 0 and above, a deferred
       activation, and an activation while a report leaves (the count advances and ``RPT_OVERRUN`` is set).
     - none
     - The gate is open from the strobe until the report has left. The report overrun opens ``u_cg_regs``.
     - bench runs ``activation`` and ``counters``, passing. Bad inputs ``report_gate_late`` (gate open only while a
       report leaves) and ``regs_gate_no_report_overrun`` fail ``activation``
   * - 33
     - Every report word after the first needs an edge of the report gate.
     - none
     - The gate stays open while a report leaves.
     - bench run ``chain``, passing. Bad input ``report_gate_short`` (gate closes as the report starts) fails it
   * - 34
     - An input overrun while no transfer is in the bridge must still count.
     - none
     - The input overrun opens ``u_cg_regs``.
     - bench run ``counters``, passing. Bad input ``regs_gate_no_overrun`` fails it
   * - 35
     - An AHB-Lite write in the first ``hclk`` cycle after ``hresetn`` rises, and a compute access as soon as
       ``READY`` is high after ``rst_n``.
     - none
     - The fabric side is unchanged, and the register gate opens from the synchronized request on.
     - bench runs ``reset_fabric``, ``reset_compute`` and ``reset_both``, passing
   * - 36
     - ``hresetn`` falling between the bridge's copy and its act edge, with a gate that follows only the request.
     - none
     - The enable holds the decode, act and capture stage flags as well as the synchronized request, and those flags
       are cleared by the synchronized fabric reset, so the register file never acts on a stale decode. A write taken
       then may commit or be lost, as *Glendive interface* allows.
     - not seen by the bench: the synchronized request covers the stage flags in every order of events that the two
       synchronizers allow, so a bridge without the decode term passed ``ahb``, ``reset_fabric``, ``reset_compute``,
       ``reset_both`` and ``meet``
   * - 37
     - A compute reset alone, with both new gates closed before it: every register with a synchronous reset behind
       them takes its reset value, and the bridge's read data, which has no reset, keeps its own load condition.
     - none
     - Each gate's enable holds its unit's reset distribution register, and every gated register keeps its own load
       condition.
     - bench runs ``reset_compute`` and ``reset_both`` (every register read back after the reset), gate-level
       simulation from random starts and all ones, the four-state reset simulation
   * - 38
     - Scan shift through every register behind the new gates.
     - none
     - ``scan_en`` is each gate's test enable.
     - scan shift simulation through all eight chains (``make check-scan``)

Review of the frame count
-------------------------

The frame count (``FRAME_COUNT``) was reviewed before the ECO patch was applied to a layout, by a
reviewer who had only the requirements, the specification and the change (the RTL patch and the new text of the
specification and *Glendive interface*). The reviewer worked each case through the patched RTL in a simulation of
its own. Row 43 is the one fault that changes the design's implementation, and rows 40, 42, 46, 52 and 53 changed the
documents. In the table a strobe is sampled at edge ``s``, and ``f`` and ``r`` are the reset edges of the
specification. The frame count checks named here were in the ECO's bench patch (``eco/tb.patch``), at the end of the
``counters`` run and alone as ``+test=frame_count``, and the bad inputs are the patches in ``tests/cases/bad/eco/``.
The ECO was deferred, so none of these rows is part of the design or of its bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - case
     - severity
     - fix or reason for none
     - test or run
   * - 39
     - A read of ``FRAME_COUNT`` whose register file edge is ``s``, ``s + 1``, ``s + 2`` or ``s + 3``.
     - none
     - Edges ``s`` and ``s + 1`` return the old count, ``s + 2`` and later the new one.
     - frame count checks, reads swept across a strobe, passing. Bad input ``frame_count_late`` fails them
   * - 40
     - The interface defined the read's sampling edge as the edge at which the compute side takes the read, which can
       be read as the bridge's copy edge, two edges before the register file loads the data. On that reading the
       rule gives the wrong count.
     - low (text)
     - The sampling edge is now the edge at which the register file loads its read data register, the third
       compute edge of the access.
     - frame count checks (the sampling edge is found from ``ACT_COUNT``, which changes at the same edge)
   * - 41
     - A strobe at each edge from ``r - 1`` to ``r + 3``, with ``test_mode`` low and high.
     - none
     - Counted from ``r + 2``, and from ``r`` with ``test_mode`` high, as specified.
     - frame count checks, passing. Bad input ``frame_count_late`` fails the strobe at ``r + 1``
   * - 42
     - The new text used ``f`` for the strobe's edge and for the first edge after ``rst_n`` falls, a paragraph
       apart, and the row for the first cycles after ``rst_n`` rises gave only the ``test_mode`` low rule.
     - low (text)
     - The strobe's edge is now ``s``, and the row gives both rules.
     - none needed
   * - 43
     - The 16 count registers were to stay out of the scan chains. In shift, ``scan_en`` opens the report gate, so
       they would load from registers that carry shift data and reach capture in an unknown state, which the
       specification's scan rule (every flop but the synchronizer stages is scanned) does not allow.
     - medium
     - The ECO swaps every new register for its scan twin and stitches it into the chain of the register nearest to
       it under the same clock gate. The chain map of the hand-off is written again with the new positions.
     - scan shift simulation through every chain of the ECO layouts (``make ECO=1 check-scan``), not run yet
   * - 44
     - A strobe while the register gate ``u_cg_regs`` is closed (``ACT_EN`` low, no host access).
     - none
     - The count runs on the report gate's clock. The register file reads it at the act edge of a transfer, when
       its own gate is open.
     - frame count checks (six strobes 64 cycles apart with the bus idle), passing
   * - 45
     - A strobe while the report gate ``u_cg_report`` is closed, and the compute reset.
     - none
     - The gate's enable now holds the strobe register, so it opens for edge ``s + 1``, and the reset distribution
       register opens it through the reset. The other registers behind it keep their own load conditions.
     - frame count checks, passing. ``equiv`` of the ECO layouts against the patched RTL's netlist, passing on the
       first IHP ECO layout, which was not routed in full
   * - 46
     - ``rst_n`` alone while a read of ``FRAME_COUNT`` waits on the bridge, its register file edge at ``f - 2`` or
       earlier. The read ends OKAY with the count before the reset, about seven cycles after ``f + 1``, while the new
       row said that reads answer ERROR.
     - low (text)
     - The row now says that a read that sampled before ``f + 1`` may still end OKAY, as for any transfer waiting on
       the bridge when ``rst_n`` falls.
     - bench runs ``reset_compute`` and ``counters`` (reset among strobes, reads until ``READY``), passing
   * - 47
     - ``rst_n`` alone in mid-count with no read waiting, and ``hresetn`` alone.
     - none
     - The count is 0 from ``f + 1`` and counts from ``r + 2``. ``hresetn`` leaves it.
     - frame count checks, passing
   * - 48
     - The new registers in the scan chains: chain, clock and order.
     - none, if kept
     - They join a compute chain under their own gate's clock, shift hold closes at both corners, and on ASAP7 the
       chain map counts the inverting scan flops again.
     - scan shift simulation and shift-mode timing of the ECO layouts, not run yet
   * - 49
     - A strobe held for five cycles, with ``ACT_EN`` low and high.
     - none
     - Counts five. Activations behave as before.
     - frame count checks (holds of 1 to 300 cycles), passing
   * - 50
     - The wrap from 65535 to 0.
     - none
     - A plain 16-bit add, with no flag.
     - frame count checks (a hold of 65,535 cycles, then one more strobe), passing. Bad input ``frame_count_saturate``
       fails them
   * - 51
     - The widened report gate enable against its budget (the root gate sees its clock early), and the strobe
       register's output port path now that it has more loads.
     - none
     - The enable starts at the same registers through fewer gates. The port path is left to sign-off.
     - sign-off setup and port budgets of the ECO layouts, not run yet on a routed ECO layout
   * - 52
     - The specification's idle case has no strobe and says that every gate is closed, while a standby modem sees a
       strobe every frame, at which the report gate now opens for one edge.
     - low (text)
     - The idle case now says there is no strobe, and the specification says what a strobe opens. The sign-off idle
       run is unchanged.
     - idle power case with ``ACT_EN`` high and strobes every 64 cycles (``make power-cases``) on the ECO layouts,
       not run yet
   * - 53
     - The documents describe ``FRAME_COUNT`` while the RTL of release 1.1 answers ERROR at 0x028.
     - low (text)
     - The README and the integration notes say that ``FRAME_COUNT`` comes with release 1.2, whose sources are
       release 1.1's with the ECO patch applied.
     - bench on the patched sources (ECO configurations), passing

Review of the report chain width and the activation queue
---------------------------------------------------------

Two faults of release 1.1's frame control, each a simulation of input that the specification allows, led to
release 1.2's change (rows 54 and 55). The change was then reviewed by a reviewer who had only the requirements, the
specification and the change, and who worked the cases through the new RTL in a simulation of its own with a
checker that replays the specification edge by edge (rows 56 to 58). The cases that held include the eight-high
ASAP7 column and the two-high IHP column at strobes 64 to 67 cycles apart with symbols on the same edges, at a
different phase per instance and at random, ``ACT_DELAY`` at 0, 1, 62 and 63 at those spacings, strobes at the
edge of an activation, at the edge at which a queued activation becomes due and as the second place empties, held
strobes, a compute reset with two activations pending and with a report leaving, the root gates forced open against
their enables, ``ACT_PENDING``, the tag's wrap and the packing of a transfer. Scan shift through the new registers
was worked by hand only.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - case
     - severity
     - fix or reason for none
     - test or run
   * - 54
     - An eight-high ASAP7 column with strobes 64 cycles apart and every instance activating at ``A``. Each report
       was thirteen one-word transfers, so the last instance had to pass 104 transfers before ``A + 64``. In 12 frames
       35 of 96 reports were dropped with ``RPT_OVERRUN`` set, and 11 left in part after the activation that their
       tag names.
     - high
     - The chain carries 32-bit transfers and a report is seven of them, so the last instance drives its last
       transfer by ``A + 56`` and the next activation comes at ``A + 61`` at the earliest.
     - bench run ``chain``: a full column of each product at strobes 64 cycles apart, played one place at a time
       through the one instance that the sign-off allows, every report checked whole, in order and before the
       activation that its tag names. Fails on release 1.1's RTL. Column bench (``make column``): the same column
       of real instances, chained and on one bus. Fails on release 1.1's ASAP7 RTL
   * - 55
     - ``ACT_DELAY`` 63 and strobes 64 cycles apart. The activation of the strobe at ``f`` comes at ``f + 64``, and
       the strobe sampled at that edge found it still pending and was ignored, so ``ACT_COUNT`` advanced 4 for 8
       strobes. With symbols every fourth cycle deferring the activation by up to three edges, ``ACT_DELAY`` 60 to 63
       lost strobes at spacings of 64 to 67 cycles.
     - high
     - Frame control queues up to two activations, each with the delay seen at its strobe, taken in order.
     - bench run ``activation``: ``ACT_DELAY`` at 56 to 63 with strobes 64 to 67 cycles apart, with and without
       symbols, ``ACT_COUNT`` against the strobes. Fails on release 1.1's RTL
   * - 56
     - ``ACT_EN`` cleared with two activations pending: both still take place and ``ACT_COUNT`` goes up by 2, up to
       about 130 edges after the first strobe, while a compute reset clears them. Neither document said so.
     - low (text)
     - The specification (*Activation*) and *Glendive interface* (*Where requests meet*) now say so.
     - reviewer's simulation (1,063 such activations, the RTL agreeing with the reviewer's model); bench run ``ahb``
       clears ``ACT_EN`` with one activation pending; the column bench's queue run clears it with two pending at
       every place, and sets it again. Fails on a planted fault that clears the queue with ``ACT_EN``
   * - 57
     - The specification's *RTL freeze* list had no entry for this change.
     - text
     - Entry added with its reason.
     - none
   * - 58
     - Frame control's opening comment ran to five sentences.
     - text
     - Shortened.
     - none
