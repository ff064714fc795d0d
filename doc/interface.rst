Glendive interface
==================

This is what a user of the macro sees at its ports and registers. The function behind them and the timing of each
event in clock edges are in *Glendive specification*, which also defines the terms *accepted*, *activation*, *commit* and *leaving*.

Ports
-----

Every input drives a register close to its pin and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - bits
     - clock
     - description
   * - west
     - ``clk``
     - in
     - 1
     -
     - compute clock
   * - west
     - ``rst_n``
     - in
     - 1
     - asynchronous
     - compute reset, active low
   * - west
     - ``hclk``
     - in
     - 1
     -
     - fabric clock, asynchronous to ``clk``
   * - west
     - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous
   * - west
     - ``rx_valid``
     - in
     - 1
     - ``clk``
     - a symbol is offered
   * - west
     - ``rx0_i``, ``rx0_q``
     - in
     - 10 each
     - ``clk``
     - branch 0 sample
   * - west
     - ``rx1_i``, ``rx1_q``
     - in
     - 10 each
     - ``clk``
     - branch 1 sample
   * - west
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - west
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - west
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - low in functional mode, high in scan shift
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - ``clk`` (0 to 6), ``hclk`` (7)
     - scan chains
   * - east
     - ``sym_valid``
     - out
     - 1
     - ``clk``
     - a combined symbol is on the outputs
   * - east
     - ``sym_i``, ``sym_q``
     - out
     - 12 each
     - ``clk``
     - combined symbol ``y``
   * - east
     - ``sym_dec_i``, ``sym_dec_q``
     - out
     - 6 each
     - ``clk``
     - decision, top ``m`` bits used
   * - north
     - ``frm_in``
     - in
     - 1
     - ``clk``
     - frame strobe from the instance above
   * - north
     - ``rpt_in_valid``, ``rpt_in_first``, ``rpt_in_pos[3:0]``, ``rpt_in_data[31:0]``
     - in
     -
     - ``clk``
     - report chain from the instance above
   * - south
     - ``frm_out``
     - out
     - 1
     - ``clk``
     - frame strobe to the instance below
   * - south
     - ``rpt_out_valid``, ``rpt_out_first``, ``rpt_out_pos[3:0]``, ``rpt_out_data[31:0]``
     - out
     -
     - ``clk``
     - report chain to the instance below

Reset values of the outputs: ``sym_valid``, ``sym_*``, ``hrdata`` and ``hresp`` are zero and ``hreadyout`` is high.
``frm_out`` and ``rpt_out_*`` come from registers without reset and follow their inputs two edges later (one edge for
``frm_out``), so they are defined once the inputs have been driven for two cycles.

AHB-Lite slave
--------------

The slave decodes a 4 KB window. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an
``hclk`` edge (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Bursts are taken beat by beat.

* Only 32-bit accesses are served (``hsize`` = 2) on word-aligned addresses. Any other size or a misaligned address
  gets an ERROR response and has no effect.
* An address that the map below does not list gets an ERROR response, including coefficient addresses of taps at or
  above ``TAPS``.
* A write to a read-only register is ignored and answered OKAY. A read-only compute register takes the bridge's
  wait states like any other compute register.
* The fabric registers (``ID`` and ``BRIDGE``) answer with no wait state.
* The two clocks may have any ratio from ``hclk`` 25 times slower than ``clk`` to ``hclk`` as fast as ``clk``. A
  faster ``hclk`` is not supported, because a short ``hresetn`` pulse during a compute access can then let the
  abandoned access's acknowledge end the next transfer.
* A compute register answers after at most 16 ``hclk`` cycles of wait states while both clocks run.
* An access to a compute register whose address phase finds ``BRIDGE.READY`` low gets an ERROR response and has no
  effect. This rule comes before the others, so a write to a read-only compute register then answers ERROR too.
* An ERROR response takes two cycles, the first with ``hreadyout`` low, as AHB-Lite requires. An access refused in
  its address phase (size, alignment, unlisted address or ``READY`` low) gets no wait state before them.
* Outside the wait states of a compute access and the two cycles of an ERROR response, ``hreadyout`` is high and
  ``hresp`` is OKAY, whether or not the slave is selected.
* ``hrdata`` holds the data of the last OKAY read, and zero after ``hresetn``.

Register map
------------

Offsets are byte addresses within the window. Coefficient words are indexed by
``w = (branch * 16 + tap) * 2 + rail``, with rail 0 for I and 1 for Q, so branch 1 tap 0 Q is ``w = 33``.
Signed fields read sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - ``0x474C01`` in bits 31:8 and ``TAPS`` in bits 7:0 (0x474C0108 on ``glendive_asap7``, 0x474C0104 on ``glendive_ihp``)
   * - 0x004
     - ``BRIDGE``
     - fabric
     - RO
     - bit 0 ``READY``: the compute domain is out of reset, as the fabric domain sees it. ``hresetn`` leaves
       ``READY`` as it is.
   * - 0x010
     - ``CTRL``
     - compute
     - RW
     - bit 0 ``LMS_EN``, bit 1 ``PC_EN``, bit 2 ``ACT_EN``, bits 6:4 ``QAM_M``, bits 11:8 ``LMS_STEP``, bits 15:12 ``PC_STEP``
   * - 0x014
     - ``STATUS``
     - compute
     - see fields
     - bit 0 ``RX_OVERRUN`` (W1C), bit 1 ``RPT_OVERRUN`` (W1C), bit 2 ``ACT_PENDING`` (RO), bits 31:16 ``ACT_COUNT`` (RO)
   * - 0x018
     - ``RX_OVERRUNS``
     - compute
     - RO
     - bits 15:0, input overruns since reset or since ``RX_OVERRUN`` was last cleared, saturating at 65535
   * - 0x01C
     - ``ACT_DELAY``
     - compute
     - RW
     - bits 5:0, activation delay in ``clk`` cycles
   * - 0x020
     - ``CHAIN_POS``
     - compute
     - RW
     - bits 3:0, chain position sent with this instance's report transfers
   * - 0x024
     - ``REPORT_TAG``
     - compute
     - RO
     - bits 15:0, the tag held in the report register
   * - 0x100 + 4w
     - ``SHADOW[w]``
     - compute
     - RW
     - bits 19:0, signed shadow coefficient; a write takes bits 19:0 of ``hwdata``
   * - 0x200 + 4w
     - ``STAGED[w]``
     - compute
     - RO
     - bits 11:0, signed staged coefficient
   * - 0x300 + 4w
     - ``ACTIVE[w]``
     - compute
     - RO
     - bits 11:0, signed active coefficient
   * - 0x400 + 4((j - 1) * 2 + rail)
     - ``REPORT[j]``
     - compute
     - RO
     - bits 15:0, signed postcursor tap ``j`` (1 to 6) held in the report register

Fields not listed read as zero and ignore writes.

.. list-table:: Reset values and field rules
   :header-rows: 1

   * - field
     - reset
     - rule
   * - ``LMS_EN``, ``PC_EN``, ``ACT_EN``
     - 0
     -
   * - ``QAM_M``
     - 6
     - a write of 0 stores 1 and a write of 7 stores 6, so the field always reads 1 to 6
   * - ``LMS_STEP``, ``PC_STEP``
     - 0
     - step of ``2^-LMS_STEP`` and ``2^-PC_STEP``
   * - ``RX_OVERRUN``, ``RPT_OVERRUN``
     - 0
     - set by the event, cleared by writing 1; writing 1 to ``RX_OVERRUN`` also clears ``RX_OVERRUNS``
   * - ``ACT_PENDING``
     - 0
     - 1 while an activation is pending (see below)
   * - ``ACT_COUNT``, ``REPORT_TAG``, ``ACT_DELAY``, ``CHAIN_POS``
     - 0
     -
   * - every coefficient and ``REPORT[j]``
     - 0
     -

A read samples its compute register at the edge at which the register file loads its read data register. This is
the third compute edge of the access, after the bridge's copy and the address decode, and the read returns the
register as it stood just before that edge. ``ACT_PENDING`` is 1 for a read whose sampling edge lies from ``f + 1``
to ``A`` for a strobe at ``f`` that made an activation pending, with ``A`` its activation edge. With two activations
pending it therefore stays 1 from the first strobe's ``f + 1`` to the second activation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write and LMS update of one shadow coefficient
     - The host value is kept. An update whose read came before the host write's commit edge and whose write-back is at
       or after it is cancelled. An update that reads after the commit starts from the host value.
   * - host write to the shadow bank at an activation edge
     - The staged copy takes the value from before that edge. The new value is staged at the next activation.
   * - host write to ``CTRL`` while symbols flow
     - Each field acts from a symbol boundary. A symbol whose output edge is four or more edges after the commit uses the
       new value, and one whose output edge is at or before the commit uses the old. A symbol in between may use either.
   * - clear of a sticky flag and its event at one edge
     - The event wins, and the flag stays set (``RX_OVERRUNS`` reads 1 after a clear that met an overrun).
   * - activation while a report is leaving
     - The new report is dropped, ``RPT_OVERRUN`` is set, the staged bank keeps its contents, and the count goes
       ahead. A full column whose strobes keep the specification's spacing never gets there with a fixed
       ``ACT_DELAY``, but a change of ``ACT_DELAY`` between strobes can.
   * - frame strobe while an activation is pending
     - With one activation pending, the strobe makes a second one pending, which takes place after the first. With
       two pending (neither has taken place at or before the strobe's edge), the strobe is ignored. It is forwarded in
       either case.
   * - ``ACT_EN`` cleared while activations are pending
     - The pending activations still take place and count. ``ACT_EN`` decides only whether a new strobe makes an
       activation pending, and only a compute reset clears those already pending.
   * - write to ``ACT_DELAY`` while activations are pending or strobes arrive
     - Each pending activation keeps the delay sampled with its own strobe, and strobes sampled after the commit edge
       use the new value. The chip programs ``ACT_DELAY`` once for the instance's place in the column. A change
       between strobes moves one activation and can bring two activations closer than a report needs, so a report
       may be dropped.
   * - write to ``CHAIN_POS`` while a report is leaving
     - Each transfer carries the position in force at the edge at which it is driven.
   * - read of a coefficient while the LMS updates it
     - Returns the value at the read's sampling edge, before or after the update.
   * - symbols offered less than four cycles apart
     - The later symbol is dropped as an input overrun. Accepted symbols are unaffected.
   * - compute access while the compute domain is in reset or not yet seen ready
     - ERROR, with no effect. ``BRIDGE.READY`` shows when compute accesses are served.
   * - compute access in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR, because ``READY`` is still low. ``READY`` rises within 3 ``clk`` plus 3 ``hclk`` cycles of the first ``clk``
       edge at which ``rst_n`` is sampled high.
   * - transfer waiting on the bridge when ``rst_n`` falls
     - It ends within 8 ``hclk`` cycles with OKAY or ERROR. With OKAY, a write had committed and a read returns the
       value that it sampled before the reset (the bridge's held data registers have no reset). Every compute register
       is at its reset value once the reset is over, whichever it was.
   * - transfer in flight when ``hresetn`` falls
     - The transfer is abandoned. A write that the compute side had already taken commits, and one that it had not is
       lost. Which of the two happens is free. A write that commits does so within 8 ``clk`` cycles of the ``hclk``
       edge that samples ``hresetn`` low, and before any transfer taken after it.
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Taken normally. A fabric register answers at once, and a compute register answers as usual if ``READY`` is high.
   * - ``rst_n`` and ``hresetn`` together
     - Each domain resets as it would alone. Compute accesses answer ERROR until ``READY`` is high again.
   * - either clock stopped during a transfer
     - The transfer waits and completes once both clocks run.
