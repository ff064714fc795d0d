Glendive specification
======================

Glendive is a two-branch space-diversity combiner for a receiver whose far end uses Tomlinson-Harashima precoding.
Each branch equalizes its own antenna with a folded complex feedforward equalizer (FFE). The two branch sums are
added, rounded and saturated to one combined symbol, and a modulo slicer folds that symbol and decides it. An LMS
engine adapts the FFE coefficients in a shadow bank, and a postcursor estimator measures the residual intersymbol
interference that the far-end precoder must cancel. Frame control moves the adapted coefficients into use on frame
strobes and sends the postcursor taps down a report chain that runs through a column of stacked instances.

The same RTL is built as two products. Only the number of taps per branch (``TAPS``) differs, and it is set by the
package ``glendive_cfg_pkg`` of each product. The plan put ``TAPS`` at 12 and 8. The first synthesis at those values
gave about 67,000 and 55,000 cells against the planned 46,000 and 29,000, and 8 and 4 gave about 52,000 and 37,000,
so each product uses the accepted value that comes nearest its planned size (run record *Choice of TAPS*).

.. list-table:: Products
   :header-rows: 1

   * - level
     - kit
     - compute clock ``clk``
     - fabric clock ``hclk``
     - shift clock
     - TAPS (accepted)
     - symbol rate
   * - ``glendive_asap7``
     - asap7
     - 1.000 ns
     - 2.5 ns
     - 10 ns
     - 8 (8, 12, 16)
     - 250 Mbaud
   * - ``glendive_ihp``
     - ihp-sg13g2
     - 6.024 ns
     - 20 ns
     - 40 ns
     - 4 (4, 8, 12)
     - 41.5 Mbaud

Ports and registers are given in the interface description (*Glendive interface*). This document gives the function,
the timing of every observable event in clock edges, the resets and the physical plan.

Conventions
-----------

Edges are rising edges of ``clk`` unless ``hclk`` is named. An input is *sampled at edge k* when its value just
before edge ``k`` is taken. An output *changes at edge k* when the register that drives it is loaded at edge ``k``.
All values are two's complement integers. ``sat_w(v)`` stands for ``v`` limited to the range of a signed ``w``-bit
number and ``rnd(v, s)`` for ``floor((v + 2^(s-1)) / 2^s)`` when ``s`` is at least 1 and for ``v`` when ``s`` is 0
(round half up). ``>>>`` is an arithmetic shift right.

Complex values have an I rail and a Q rail. For complex ``a`` and ``b``:

* ``a * b``: I is ``a.i*b.i - a.q*b.q`` and Q is ``a.i*b.q + a.q*b.i``
* ``a * conj(b)``: I is ``a.i*b.i + a.q*b.q`` and Q is ``a.q*b.i - a.i*b.q``

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - format and range
   * - branch sample ``x`` (I, Q)
     - 10
     - Q0.9, -512 to 511
   * - shadow coefficient (I, Q)
     - 20
     - Q1.18, -524288 to 524287
   * - staged and active coefficient (I, Q)
     - 12
     - Q1.10, -2047 to 2047 (the value -2048 never occurs)
   * - one rail of one complex product ``c * x``
     - 22
     - at most 2 x 2047 x 512 = 2,096,128 in magnitude, below 2^21
   * - branch sum (per rail)
     - 26
     - at most 16 x 2,096,128 = 33,538,048 in magnitude, below 2^25
   * - combined sum ``S``
     - 27
     - branch 0 sum plus branch 1 sum, exact
   * - combined symbol ``y``
     - 12
     - Q0.11, -2048 to 2047
   * - folded symbol ``f``
     - 11
     - -1024 to 1023
   * - decision ``dec``
     - 6
     - the top ``m`` bits of ``f``, left-aligned
   * - error ``e``
     - 12
     - ``-2^(10-m)`` to ``2^(10-m) - 1``
   * - decision value ``v`` for the postcursor estimator
     - 7
     - the centre of the decision region divided by 16
   * - postcursor accumulator
     - 24
     - per rail, saturating; reported as its top 16 bits

The clamp of staged and active coefficients to plus or minus 2047 is what keeps the product and the branch sum
exact. With a coefficient of -2048 on both rails and both sample rails at -512, the Q rail of one product would
be exactly 2^21 and wrap a 22-bit register, and sixteen such taps would wrap the 26-bit branch sum.

Data path
---------

Input stage
~~~~~~~~~~~

A symbol is a pair of complex samples, one per branch (``rx0_i``, ``rx0_q``, ``rx1_i``, ``rx1_q``), qualified by
``rx_valid``. It is *accepted* at edge ``k`` when ``rx_valid`` is sampled high at ``k``, the compute domain is out of
reset at ``k`` (see `Resets`_) and no symbol was accepted at edges ``k-1``, ``k-2`` or ``k-3``. A symbol offered with
``rx_valid`` high that is not accepted for the spacing reason is an *input overrun*: it is dropped, the sticky
overrun flag is set and the 16-bit overrun count increments, saturating at 65535. Both change at edge ``k + 1``. The first symbol after reset is
never an overrun.

Symbols are numbered ``n = 0, 1, 2, ...`` in order of acceptance since the last reset, and ``k_n`` is the edge at
which symbol ``n`` was accepted. For each branch ``b`` the sample history is ``x_b[n]``, with ``x_b[j] = 0`` for
``j < 0`` (the delay line is cleared by reset).

FFE and combiner
~~~~~~~~~~~~~~~~

Each symbol is computed with one active bank, chosen by its acceptance edge as `Activation`_ states. For
branch ``b``:

``z_b[n] = sum over k = 0 .. TAPS-1 of A_b[k] * x_b[n-k]``

so tap 0 multiplies the newest sample. The combined sum is ``S = z_0[n] + z_1[n]``, per rail. The combined symbol
rounds ``S / 2^8`` half to even and saturates:

``q = S >>> 8``, ``r = S - 256*q`` (0 to 255); ``q`` is incremented when ``r > 128``, or when ``r = 128`` and ``q`` is
odd; then ``y = sat_12(q)``.

Example: ``S = 384`` gives ``q = 1, r = 128``, ``q`` is odd, so ``y = 2``. ``S = 640`` gives ``q = 2, r = 128``, so
``y = 2``. ``S = -128`` gives ``q = -1, r = 128``, so ``y = 0``.

Modulo slicer
~~~~~~~~~~~~~

The far end's modulo interval is exactly the lower 11 bits of ``y``, so the folded symbol ``f`` is ``y`` with bit 11
dropped and bit 10 read as the sign: ``f = ((y + 1024) mod 2048) - 1024``.

The QAM order field ``m`` (1 to 6) selects ``2^m`` levels per dimension, from 4-QAM to 4096-QAM. Per rail, with
``h = 11 - m``:

* ``dec = (f >>> h) mod 2^m``, placed in the top ``m`` bits of the 6-bit ``sym_dec`` output, lower bits zero
* the centre of the decision region is ``c = (f >>> h) * 2^h + 2^(h-1)``
* the error is ``e = f - c``
* the decision value is ``v = c / 16`` (exact, because ``h`` is at least 5)

Example with ``m = 2``: ``f = 300`` gives ``f >>> 9 = 0``, so ``dec = 0b000000``, ``c = 256``, ``e = 44`` and ``v = 16``.
``f = -1`` gives ``f >>> 9 = -1``, ``dec`` bits ``11`` so ``sym_dec = 0b110000``, ``c = -256``, ``e = 255`` and ``v = -16``.

Output timing
~~~~~~~~~~~~~

Symbol ``n`` appears on ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_dec_i`` and ``sym_dec_q`` at edge ``k_n + 16``
(latency 16). ``sym_valid`` is high for that one cycle. The data outputs hold their value until the next symbol.
The latency is the same on both products. It is four symbol periods, which leaves one pipeline step each for the
operand select, two multiplier halves, the product sum, four accumulate cycles, the carry-propagate add, the
branch add, the rounding and saturation, the slicer and the output register at 1 GHz.

LMS engine
~~~~~~~~~~

When LMS is enabled (``CTRL.LMS_EN`` as it stands at edge ``t = k_n + 16``), the error of symbol ``n`` updates four
shadow coefficients. The ``2 x TAPS`` complex shadow coefficients are numbered ``j = 0 .. 2*TAPS-1``: ``j < TAPS`` is
branch 0 tap ``j``, and the rest is branch 1 tap ``j - TAPS``. They form ``TAPS/2`` groups of four, group ``g``
holding ``j = 4g .. 4g+3``. A group pointer starts at 0 after reset. Each used error updates the group under the
pointer, and the pointer then advances by one, wrapping after ``TAPS/2 - 1``. Errors that arrive while LMS is
disabled are not used and do not move the pointer.

Update ``i`` (0 to 3) of the error output at edge ``t`` handles coefficient ``j = 4g + i`` of branch ``b`` and tap
``k``:

``C_b[k] := sat_20(C_b[k] - rnd(e[n] * conj(x_b[n-k]), s + 2))`` per rail,

with ``s`` the LMS step field (0 to 15) at edge ``t``. The step is ``2^-s`` in the coefficient's own scale, since
``e * x`` is in units of 2^-20 and the shadow coefficient in units of 2^-18.

Update ``i`` reads its coefficient as it stands between edges ``t + i`` and ``t + i + 1`` and writes the result at
edge ``t + 6 + i``. Here and below, a register field "at edge ``t``" is its value just before that edge, so a host write
that commits at ``t`` is not yet seen. It is always paired with ``x_b[n-k]``, however many symbols were accepted after symbol ``n``,
including symbols accepted during the four updates. The delay line is long enough for the worst case, which is
derived under `Sizes and margins`_.

A host write to one rail of a shadow coefficient that commits at an edge ``h`` with ``t + i + 1 <= h <= t + 6 + i``
cancels update ``i`` of that rail, so the rail keeps the host's value. The other rail takes its update as usual. A host write that commits at or before
edge ``t + i`` is read by the update. A host write is therefore never lost.

Postcursor estimator
~~~~~~~~~~~~~~~~~~~~

The estimator keeps the decision values of the six symbols before the current one, ``v[n-1]`` to ``v[n-6]`` (zero
after reset), and six complex accumulators ``P_1`` to ``P_6`` of 24 bits per rail. When the postcursor estimator is
enabled (``CTRL.PC_EN`` at edge ``t = k_n + 16``), every tap is updated from the error of symbol ``n``:

``P_j := sat_24(P_j + rnd(e[n] * conj(v[n-j]), p))`` per rail, for ``j = 1 .. 6``,

with ``p`` the postcursor step field (0 to 15) at edge ``t``. All twelve rails are written at edge ``t + 7``, and each
adds to its accumulator as it stands just before that edge, so the updates of consecutive symbols follow one another. The
history then moves on to hold ``v[n]`` as its newest entry, whether or not the estimator is enabled. A tap's
reported value is its accumulator's top 16 bits, ``P_j >>> 8``.

Activation
----------

Three coefficient banks exist per branch. The LMS engine and the host write the *shadow* bank (20 bits). The
*staged* bank (12 bits) holds the coefficients that will be used from the next activation on, together with the
postcursor taps that were reported with them. The FFE reads only the *active* bank (12 bits).

A frame strobe is ``frm_in`` sampled high at an edge ``f``. When ``CTRL.ACT_EN`` is 1 at ``f``, the strobe makes an
activation pending, due at edge ``f + 1 + d``, where ``d`` is the activation delay register (0 to 63) at ``f``. Up to
two activations can be pending. A strobe that finds two pending after edge ``f`` (neither has taken place at or before
``f``), or that comes with ``ACT_EN`` at 0, has no effect on this instance (it is still forwarded on ``frm_out``). The
chip drives the strobe as a single-cycle pulse, with strobes at least 64 cycles apart. A strobe can then arrive before
the activation of the one before it, when ``d`` is near 63 and that activation waits for a symbol slot, which is why a
second place is needed. A strobe held high counts as a strobe at each edge that samples it high. Clearing ``ACT_EN``
leaves pending activations in place, so they still take place and count, and only a compute reset clears them.

Pending activations take place in the order of their strobes. An activation takes place at edge ``A``, the first edge
at or after its due edge that is later than the edge of the activation before it and does not lie within
``k + 2 .. k + 4`` for any accepted symbol's edge ``k``. Since accepted symbols are at least four cycles apart, an activation waits
at most three edges for a symbol slot, and with strobes at least 64 cycles apart and a fixed ``d`` two activations are
at least 61 edges apart. Symbols accepted at edges up to ``A - 5`` use the old active bank and symbols accepted from
edge ``A - 1`` on use the new one, so no symbol is computed with coefficients from both banks. At edge ``A``, with
every right-hand side taken as it stood just before ``A``:

#. the active bank is loaded from the staged bank
#. the activation count increments (16 bits, wrapping) to its new value ``N``
#. if no report is leaving (see `Report chain`_), the staged bank is loaded from the shadow bank, each rail as
   ``max(-2047, min(2047, rnd(C, 8)))``, and the report register is loaded with the tag ``N + 1`` (16 bits, so the
   activation that brings the count to 65535 sends tag 0) and the six postcursor taps ``P_j >>> 8``, and the report
   starts to leave
#. if a report is still leaving, the new report is dropped, the sticky report overrun flag is set and the staged bank
   keeps its contents. The count advances in both cases.

LMS and host writes to the shadow bank at edge ``A`` are not part of the staged copy, and postcursor updates written
at ``A`` are not part of the report. The shadow bank and the accumulators are never changed by an activation.

The staging step is what lets the far end change its precoder on the same frame boundary as the FFE. The report
with tag ``N + 1`` leaves one frame ahead of activation ``N + 1``, which is the activation that puts the staged
coefficients captured with those taps into use. The far-end precoder applies a report's taps at the boundary whose
count equals the tag. A dropped report leaves the staged bank alone, so the coefficients that the FFE puts into use
at the next activation are still the ones whose taps the far end last received. The cost is one more frame of delay
between adaptation and use, and a bank of ``4 x TAPS`` 12-bit registers. The extra frame doubles the delay in the LMS
loop as seen frame by frame, so the step must keep the coefficient change per frame well below what one frame of delay
would allow (a per-frame loop gain below 1 instead of 2).

Both ends must count the same activations. The count restarts at 0 after a compute reset (the first tag sent is then
2), and strobes ignored while ``ACT_EN`` is 0 do not count, so the chip tells the far end the count after either event. After reset the staged and active banks are zero, so a host that loads the shadow bank
must see two activations before the FFE uses its coefficients.

Report chain
------------

Instances stack in a column. ``frm_out`` is ``frm_in`` registered once, so the instance ``k`` places below the head
sees the strobe ``k`` cycles late, and the chip programs the activation delay of instance ``k`` of ``N`` to
``N - 1 - k`` to line them up. The chip ties the head's chain inputs to 0.

The report chain carries 32-bit transfers, each with the chain position of the instance that sent it (``rpt_*_pos``,
the chain position register of the sender) and a flag on the first transfer of a report (``rpt_*_first``).

* A transfer sampled on ``rpt_in_*`` with ``rpt_in_valid`` high at edge ``u`` is driven on ``rpt_out_*`` from edge
  ``u + 1``, unchanged, so the next instance samples it at edge ``u + 2``. Every upstream transfer is forwarded in
  exactly two cycles, never later, and none is dropped.
* An own transfer may be driven at an edge ``t`` only when ``rpt_in_valid`` was sampled low at edge ``t - 1``, so
  that the slot is free. Own transfers leave in order at the first such edges from ``A + 1`` on.
* ``rpt_out_valid`` is low at every other edge.

A report is seven transfers. The first carries the tag in bits 15:0 and zero in bits 31:16, and has ``rpt_out_first``
high. Then come ``P_1`` to ``P_6``, one tap a transfer, with I in bits 15:0 and Q in bits 31:16. Each report is sent
once. A report is *leaving* from edge ``A`` until and including the edge at which its last transfer is driven, so an
activation at that edge drops its report. Reports from different instances may interleave, and the chip sorts the
transfers by position.

The chain is sized for the full columns, eight instances on ASAP7 and two on IHP, at the closest strobe spacing. When
every instance of an ``N``-high column activates at edge ``A``, each output of the chain is busy from ``A + 1`` on
until the reports from above it and its own have passed, so instance ``k`` drives its last transfer by
``A + 7(k + 1)``, and the last instance of the ASAP7 column by ``A + 56``. The next activation comes at ``A + 61`` at
the earliest, so no report is dropped. Activations up to three edges apart, because the instances are offered symbols
at different edges, move these edges by at most three.

The strobe and chain pass-through registers have no reset, so a column keeps forwarding while one instance is held
in reset. An instance in reset inserts nothing of its own, and a report that was leaving when the reset came is
abandoned.

Registers
---------

The host reaches the registers over AHB-Lite in the ``hclk`` domain. The identification and bridge status registers
live in the fabric domain. Every other register lives in the compute domain and is reached through a request and
acknowledge bridge, so a transfer to it takes wait states. A write *commits* at the compute edge at which the register
changes, and a read samples the register at one compute edge between the start of its data phase and the end of the
transfer. The register map, the field encodings and the outcome of every collision are in *Glendive interface*.

Clocks
------

``clk`` drives the whole data path, frame control and the chain. ``hclk`` drives the AHB-Lite slave and the fabric
side of the bridge. The two clocks are asynchronous. Only these signals cross:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - bridge request
     - hclk
     - clk
     - two-flop synchronizer
   * - bridge acknowledge
     - clk
     - hclk
     - two-flop synchronizer
   * - address, write flag, write data
     - hclk
     - clk
     - held stable while the request is high, qualified by the synchronized request
   * - read data
     - clk
     - hclk
     - held stable while the acknowledge is high, qualified by the synchronized acknowledge
   * - compute domain ready
     - clk
     - hclk
     - two-flop synchronizer
   * - fabric reset
     - hclk
     - clk
     - two-flop synchronizer

The handshake is four-phase: the fabric raises the request with the transfer held, the compute side acts once and
raises the acknowledge, the fabric completes the transfer and lowers the request, and the compute side lowers the
acknowledge. The compute side copies the transfer at one edge, registers its address decode at the next and acts at
the third. The decode has a cycle of its own because it reaches every coefficient word of the die.

Clock gating
~~~~~~~~~~~~

The compute tree has a trunk from the clock entry to one root gate per unit, and each gate drives a balanced subtree
of its own. A closed gate stops its whole subtree, buffers included. The flow stacks the root gates beside the clock
pin before the tree is built, and in the built tree each stands near the centre of the registers below it, where the
trunk meets its subtree (``scripts/root_gates.tcl``). A root gate is open while its unit has work, and it closes when
the unit has drained.

.. list-table::
   :header-rows: 1

   * - root gate
     - registers behind it
     - open in a cycle with
   * - ``u_cg_ffe0``, ``u_cg_ffe1``
     - the branch's delay line and FFE
     - an accepted symbol, or one of the next nine cycles
   * - ``u_cg_out``
     - combiner and slicer
     - the symbol in the combiner or slicer stages
   * - ``u_cg_lms``
     - LMS engine
     - a slicer output with ``LMS_EN`` set, or an update in progress
   * - ``u_cg_pc``
     - postcursor estimator
     - the symbol's slicer error, or an accumulation in progress
   * - ``u_cg_report``
     - frame control's report register, report tag, activation count and the state of the report being sent
     - a strobe seen with ``ACT_EN`` set, an activation pending, or a report leaving
   * - ``u_cg_regs``
     - the compute side of the register interface: the bridge's copy of the transfer and its read data, and the
       register file's address decode, ``CTRL``, ``ACT_DELAY``, ``CHAIN_POS``, the status flags, the overrun count
       and the read data register
     - a synchronized request or a transfer in the bridge's decode, act or capture stage, an input overrun, or a
       report leaving while an activation is pending

Each gate also opens while its unit's reset distribution register is set, and while ``scan_en`` is high. A gate
only saves power: every register behind it keeps its own load condition, and the enable is a superset of the cycles
in which one of them can change. For the report gate these are an activation (which needs a strobe seen with
``ACT_EN`` set or a pending activation) and the cycles in which a transfer of the report is sent. For the register gate
they are the three edges of a host access (copy, address decode, act with read data), the edge at which the bridge
captures the read data, an input overrun and a report overrun (an activation while a report leaves). The activation
count and the report tag that the register file reads live behind the report gate, and the pending flag that it reads
is ungated.

Each enable is an OR of compute-domain registers through at most two gates, and no enable comes from a port. The
enables still have a short budget. They start at registers whose clock arrives at the leaves, and they end at the
latch of a root gate, where the clock arrives earlier by the gate's own subtree. The path gets the period less the
setup uncertainty, the gate's setup and the difference between the two arrivals (see *Clock budgets*). The enables
open from the strobe on, some cycles ahead of the activation, rather than from the activation decision itself, to
keep that path short.

Leaf gates serve the coefficient banks, three per group of four taps: the shadow gate opens for LMS or host writes to
the group, the active gate for an activation, and the staged gate for an activation whose report is sent. Frame control
decides an activation in the cycle before its edge and drives these enables directly. With ``ACT_DELAY`` at 0 the
activation can come one edge after the strobe is sampled, which leaves no cycle for a registered copy of the enable.

These stay on the ungated clock: the input stage and fold counter, the output registers, the strobe and chain
pass-through registers, frame control's activation timing (the configuration seen at the strobe, the pending flags and
the wait counters), the bridge's handshake state and its synchronizers, the reset synchronizer and the reset
distribution registers. The port registers hang on ungated leaves balanced with the gated ones, so that they arrive
within their bound of the mean. The pass-through registers must forward every upstream transfer in exactly two cycles,
also while the instance is in reset, so no enable stands in their path. The input stage samples ``rx_valid`` every
cycle, and gating its sample registers would need an enable from a port.

An idle block (no valid input, ``LMS_EN``, ``PC_EN`` and ``ACT_EN`` low, no bus transfer) has every gate closed and
clocks only the ungated registers above. This is the case that the testbench's idle run holds for 5,000 cycles and
that the idle power figure measures. With ``ACT_EN`` high and strobes arriving, the report gate is open from each
strobe until its report has left, at least 8 cycles a frame. Scan shift reaches every gated register, since
``scan_en`` opens every gate, and a chain holds the registers of one gate subtree where the placement allows.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - behaviour
   * - ``rst_n``
     - compute
     - 16 ``clk`` periods and 6 ``hclk`` periods, whichever is longer, holding at least 6 rising ``hclk`` edges
       while a transfer waits on the bridge
     - asserted asynchronously, released through a two-stage synchronizer and one distribution register
   * - ``hresetn``
     - fabric
     - 4 ``hclk`` periods
     - synchronous to ``hclk``, resets the fabric domain directly

Let ``f`` be the first edge after ``rst_n`` falls and ``r`` the first edge at which ``rst_n`` is sampled high. The
compute domain is in reset at edges ``f + 1`` to ``r + 2`` and runs normally from edge ``r + 3``. Every register with a
reset takes its reset value at edge ``f + 1``, so outputs hold their reset values from then on. When ``rst_n`` falls
within the synchronizer's setup window before ``f``, all of this happens one edge later. A symbol sampled at
edge ``f`` may be accepted but is lost with the rest of the pipeline. No symbol is accepted at ``f + 1 .. r + 2``, and
a symbol offered at edge ``r + 3`` is accepted. Strobes and chain transfers are forwarded throughout. With ``test_mode``
high the synchronizer is bypassed and ``rst_n`` acts at the next edge, so the domain is in reset at edges ``f + 1`` to
``r`` and a symbol offered at edge ``r + 1`` is accepted.

The minimum low time covers the synchronizer, the distribution register, the latch of every clock gate (which the
reset opens) and the fabric side's two-flop view of the compute domain's ready flag, so that a transfer waiting on the
bridge is always ended (see *Glendive interface*). That view moves only on ``hclk`` edges, which is why ``hclk`` must
run during the reset while a transfer waits. With ``hclk`` stopped for the whole low time, the fabric side never sees
the compute domain leave ready, and a waiting write would commit after the reset.

``hresetn`` sampled low at an ``hclk`` edge resets the fabric domain at that edge: ``hreadyout`` is high and ``hresp``
is OKAY, and any transfer is abandoned. A transfer whose address phase is sampled at the first ``hclk`` edge at which
``hresetn`` is sampled high is taken. The compute side learns of the fabric reset through its synchronizer, clears its
half of the handshake, and does nothing else.

A reset of one domain alone leaves the other domain running. The effect on a transfer in flight is given in
*Glendive interface*.

Test
----

Scan replaces every flop but the synchronizer and reset-synchronizer stages. Chains 0 to 6 hold the compute domain
and chain 7 the fabric domain, so no chain crosses clocks. In shift mode both clocks run at the shift period with
``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset synchronizer. The RTL ties ``scan_out`` low, and
the flow stitches the chains by placement after global placement. On ASAP7 the scan flop has only an inverted output,
so a chain may invert its data.

RTL freeze
----------

The RTL is frozen at commit 661b77a, the last change being the register interface's decode cycle. The testbench,
model, constraints and flow may still change. A later change to ``rtl/`` needs a reason from a report, a review or
a failing test, and is listed in this section with that reason.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - root gates ``u_cg_report`` and ``u_cg_regs`` for frame control's report register and the compute side of the
       register interface (see *Clock gating*)
     - The idle power of release 1.0, measured by the sign-off command on the routed IHP layout, was 14.88% of the
       workload power against the bound of 15% (run record *Idle power measured by the sign-off command*). Of its
       10.51 mW, frame control's registers and their share of the clock tree took 4.65 mW, and the compute side of the
       bridge and the register file 2.84 mW (``scripts/power_by_unit`` on that run). The function at every port and
       register is unchanged.
   * - 32-bit report transfers, seven to a report, and a queue of two pending activations in frame control (see
       `Activation`_ and `Report chain`_)
     - Two failing cases in release 1.1's RTL, each a simulation of input that this specification allows. An
       eight-high ASAP7 column with strobes 64 cycles apart must pass 104 one-word transfers through its last
       instance between activations, so reports were dropped (35 of 96 in 12 frames) or left after the activation
       that their tag names. With ``ACT_DELAY`` at 63 and strobes 64 cycles apart, each second strobe found the
       previous activation pending and was ignored, so ``ACT_COUNT`` advanced 4 for 8 strobes. The testbench's
       ``chain`` and ``activation`` runs fail on release 1.1's RTL and pass on this one.

Sizes and margins
-----------------

Delay line depth
~~~~~~~~~~~~~~~~

The delay line of each branch holds ``TAPS + D`` samples. The FFE needs ``x[n]`` to ``x[n-TAPS+1]`` during the four
cycles after the shift. The LMS needs ``x_b[n-k]`` up to the read of its last update, at edge ``t + 4`` with
``t = k_n + 16``. The line shifts at edge ``k + 1`` for a symbol accepted at ``k``. Symbols after ``n`` are accepted at
``k_n + 4`` at the earliest and at least four edges apart, so by edge ``k_n + 20`` at most four further shifts (at
``k_n + 5, 9, 13, 17``) have happened. The oldest sample needed is therefore four places beyond the FFE's, and ``D = 4``.

Datapath widths
~~~~~~~~~~~~~~~

With the coefficient clamp, one rail of one product is at most ``2 x 2047 x 512 = 2,096,128 < 2^21`` in magnitude and
fits 22 bits. Sixteen taps give at most ``33,538,048 < 2^25``, so the 26-bit branch sum is exact for every accepted
``TAPS``, and the 27-bit combined sum is exact. The LMS product ``e * conj(x)`` is at most ``2 x 512 x 512 = 2^19`` in
magnitude and fits 21 bits. The postcursor product ``e * conj(v)`` is at most ``2 x 512 x 64 = 2^16`` and fits 18 bits.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - ASAP7
     - IHP
   * - period of ``clk``
     - 1000 ps
     - 6024 ps
   * - setup uncertainty, 3%
     - 30 ps
     - 181 ps
   * - hold uncertainty
     - 8 ps
     - 50 ps
   * - insertion delay of ``clk``, at most
     - 350 ps
     - 2.7 ns
   * - skew of ``clk``, at most
     - 80 ps
     - 0.6 ns
   * - port registers from the mean arrival, at most
     - 40 ps
     - 250 ps
   * - enable of a root gate from a leaf register: the period less the setup uncertainty and the clock's delay from
       the gate to the leaves (``u_cg_report`` in release 1.1, 122 ps and 0.92 ns), before the gate's own setup
     - 848 ps
     - 4.92 ns
   * - inputs ``rx*``: external delay 40%, left inside
     - 600 ps
     - 3.61 ns
   * - outputs ``sym*``: external delay 45%, left inside
     - 550 ps
     - 3.31 ns
   * - chain ``frm*``, ``rpt*``: own side of an abutted path, 35%
     - 350 ps
     - 2.11 ns
   * - setup uncertainty of ``hclk``, 3%
     - 75 ps
     - 600 ps
   * - AHB-Lite: 50% of ``hclk``
     - 1250 ps
     - 10 ns
   * - every port in shift mode: 40% of the shift period
     - 4 ns
     - 16 ns

Port budgets count from the mean clock arrival at the registers, not from the clock pin, so the insertion delay does
not eat into them. Between two abutted instances it cancels, as both trees have the same insertion delay. Minimum
input and output delays are zero. The chain's delays are set to 65% of the period in the SDC, so that each instance keeps its side of an abutted path
within the 35% that its neighbour assumes. Two abutted instances then close the path from ``rpt_out_*`` to ``rpt_in_*``
with the slow corner's wire between them.

Floorplan
---------

The die is a 2:1 rectangle, wide east-west, at 58% utilization. Data enters at the west edge and leaves at the east.
The first outlines (about 134 x 67 um on ASAP7 and 1,230 x 615 um on IHP) come from about 3,800 scan flops at
0.36 um2 and 0.09 um2 for each other cell on ASAP7, and about 2,800 scan flops at 63.5 um2 and 10 um2 for each other
cell on IHP. The flow sizes the outline again from the synthesized area with the flops counted as their scan twins,
and on ASAP7 without the synthesized buffers (run record *ASAP7 die sized without the synthesized buffers*).

The die area has an upper bound, set once the RTL was frozen. After global placement the floorplan check read the
placed cells (taps and scan flops included) at 59.6% of the 10,786 um2 ASAP7 core and 58.8% of the 988,530 um2 IHP
core, which is 6,429 um2 and 581,256 um2. At 58% those cells need a core of 11,084 um2 (148.9 x 74.4 um) on ASAP7
and 1,002,166 um2 (1,415.7 x 707.9 um) on IHP. With the core margin of 1.08 um and 7.56 um on every side, the dies
come to 11,572 um2 and 1,034,503 um2, so the bounds are 11,600 um2 and 1,035,000 um2. The routed dies of 150.12 x
75.06 um (11,268 um2) and 1,428.84 x 714.42 um (1,020,792 um2) lie 2.6% and 1.4% inside them.

.. list-table:: Regions (x from west, y from south, fractions of the die)
   :header-rows: 1

   * - region
     - contents
   * - x 0 to 0.12, y 0.55 to 1
     - branch 0 input registers
   * - x 0 to 0.12, y 0.35 to 0.65
     - clock entry, reset synchronizers, AHB-Lite slave and bridge
   * - x 0 to 0.12, y 0 to 0.45
     - branch 1 input registers
   * - x 0.1 to 0.55, y 0.5 to 1
     - branch 0 delay line, coefficient banks and FFE, banks beside their multipliers
   * - x 0.1 to 0.55, y 0 to 0.5
     - branch 1, mirrored about the centre line
   * - x 0.45 to 0.7, y 0.3 to 0.7
     - LMS engine, between the two branches that it reads and writes
   * - x 0.7 to 0.95, y 0.35 to 0.65
     - combiner, rounding and slicer, output registers at the east edge
   * - x 0.7 to 0.95, y 0.65 to 1 and 0 to 0.35
     - postcursor estimator and frame control, chain pins at x = 0.8 on north and south

The chain pins follow the report. Frame control's own-transfer multiplexer joins the chain between the north and south
pins and reads the 192-bit report register, which the postcursor estimator loads with its taps. The estimator works
from the slicer's error and decision, so it stays in the east quarter beside the slicer, and the register file, which
also reads the report, lies west of it. The pins are therefore centred on 0.8 of the width, in the western half of
that quarter (x 0.7 to 0.95). In the placed layouts of release 1.0 (``scripts/unit_positions.tcl`` on the placed
databases of the release run) the report register centres at x 0.80 on ASAP7 and 0.74 on IHP, the estimator at 0.87
and 0.81, and the chain registers at 0.79 to 0.81. The IHP chain input registers sit at y 0.42, not at the north
edge, so the north inputs carry about 0.4 mm of wire inside the 35% budget.

.. list-table:: Layers
   :header-rows: 1

   * - use
     - ASAP7
     - IHP
   * - signals
     - M1 to M6
     - Metal1 to Metal4
   * - left to the chip
     - M7, except via landings
     - TopMetal2
   * - power grid
     - rails M1 and M2, straps M5 and M6, mesh M8 and M9, block pins on M9
     - rails Metal1, grid Metal5 and TopMetal1, block pins on TopMetal1

On ASAP7, M8 runs parallel to M6 and M9 parallel to M5, so the mesh reaches the lower straps only through via stacks
with a landing on M7. M7 carries only those landings, on a fixed pitch aligned with the M5 straps, and the LEF
shows them as the only obstructions on M7.

On IHP, Metal5 runs parallel to the Metal1 rails, so the rails reach TopMetal1 through via stacks and the Metal5
straps (2 um wide, one pair every ten rows) join the grid only at their crossings with TopMetal1. Each Metal5 strap
is centred on a rail of its own net, which keeps it clear of the other net's via stacks.

The static IR drop is at most 3% on each of ``VDD`` and ``VSS``, fed from the block pins.
