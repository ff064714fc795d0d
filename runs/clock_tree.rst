First clock trees
=================

``flow/cts.tcl`` loads the slow and the fast corner, moves the five root gates (``u_cg_ffe0``,
``u_cg_ffe1``, ``u_cg_out``, ``u_cg_lms``, ``u_cg_pc``, the top level's clock gates fed straight from
``clk``) beside the ``clk`` pin, and builds the tree with ``clock_tree_synthesis``. The bank gates
(twelve on ASAP7, six on IHP) also hang on ``clk`` but are leaf gates, so they stay beside their
registers. The SDC is then read again with ``clock_tree_built`` set, and setup and hold are repaired at
both corners before the last detailed placement. Clock wires are estimated on M5 (ASAP7) and Metal4
(IHP).

Results
-------

Arrival is the rising edge at the registers' clock pins, slow corner, propagated, with placement
parasitics, from ``cts.odb`` (registers of ``clk`` only).

.. list-table::
   :header-rows: 1

   * - level
     - clk registers, min to max
     - mean
     - ungated registers
     - limit
     - setup WNS
     - hold WNS
   * - ``glendive_asap7``
     - 302 to 351 ps (49 ps)
     - 331.5 ps
     - 317 to 343 ps
     - 350 ps insertion, 80 ps skew
     - +1.7 ps
     - +5.1 ps
   * - ``glendive_ihp``
     - 1.762 to 2.083 ns (0.32 ns)
     - 1.966 ns
     - 1.835 to 2.008 ns
     - 2.7 ns insertion, 0.6 ns skew
     - -0.057 ns
     - +0.050 ns

The skew between registers is within its limit on both levels, and the ungated registers, which carry
the ports, lie within 15 ps (ASAP7) and 0.13 ns (IHP) of the mean. The gated groups are balanced
against each other and against the ungated leaves by the tree builder without help. On ASAP7 the latest
register arrives at 351 ps, 1 ps over the insertion limit, and the SLVT share after the tree is 21.9%.
Setup and hold close on ASAP7 (216 hold buffers) and nearly on IHP, where the same postcursor paths as
after placement remain (``build/ihp/reports/cts_worst.txt``).

The project's clock check (``scripts/check_clock.tcl`` on ``cts.odb``, wires estimated from placement)
agrees, and passes everything on IHP and everything but the slow-corner insertion on ASAP7::

   FAIL  SS: insertion delay of clk at most 350 ps: 350.7 at u_bank0/g_group[0].active[1][41]$_SDFF_PP0_, mean 331.5, 5365 registers
   PASS  SS: skew of clk at most 80 ps: 48.6, earliest 302.1 at u_comb/total_q[8]$_DFF_P_
   PASS  SS: port registers within 40 ps of the mean: worst 9.9 at sym_i[7]$_SDFFE_PP0P_ (sym_i[7]), 123 registers
   PASS  slow_1p08V_125C: insertion delay of clk at most 2.7 ns: 2.083 at u_ffe1/coef_i[0][11]$_DFF_P_, mean 1.966, 4138 registers
   PASS  slow_1p08V_125C: skew of clk at most 0.6 ns: 0.322, earliest 1.762 at u_pc/err_q[10]$_DFFE_PP_
   PASS  slow_1p08V_125C: port registers within 0.25 ns of the mean: worst -0.108 at u_frame/in_first$_DFF_P_ (rpt_in_first), 123 registers

The typical and fast corners pass on both levels.

What the tool's skew report says
--------------------------------

``report_clock_skew`` (``build/KIT/reports/cts_clock.txt``) gives 228 ps on ASAP7 and 1.52 ns on IHP::

   329.332 source latency u_rx/track[3]$_SDFF_PP0_/CLK ^
  -131.074 target latency u_cg_ffe0/u_icg/CLK ^

Its target is a root gate's own clock pin, which it counts as an endpoint of the gating check. The root
gates stand beside the clock entry on purpose, so their pins are early by a whole subtree. That figure
is not the skew between registers, and a check of the plan's skew limit has to leave the gates' pins
out. A first reading of these figures grouped the ``hclk`` registers with the ungated ``clk`` ones and
blamed the ungated leaves, which was wrong: ``-balance_levels`` was tried on the ASAP7 placement for
that reason and changed nothing.

Not done
--------

* The ASAP7 insertion misses the limit by 0.7 ps at the slow corner (350.7 ps). A shorter trunk (root
  buffer nearer the pin, or ``BUFx16f`` at the root) should give the margin, and must be checked again
  on the extracted layout. On the final layout of the clean rebuild the clock check reads 286.9 ps
  at SS (run record *Both levels rebuilt from a clean checkout by make signoff*).
* Timing after the tree is read with placement parasitics. Extraction and the fast corner's figures
  after routing came with the first passes to GDS (run records *ASAP7 level to GDS and its whole
  sign-off run* and *IHP level to GDS and its whole sign-off run*).
* The idle-power effect of the root gates has not been measured.
