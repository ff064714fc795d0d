ASAP7 level to GDS and its whole sign-off run
=============================================

This is the first pass of ``glendive_asap7`` from synthesis to GDS on the frozen RTL (661b77a), with the flow's
stages ``grt``, ``route``, ``extract``, ``eco`` and ``final`` added in this pass. Every run below used 4 threads,
except detailed routing, which used 8.

Register interface
------------------

The routed IHP level had missed setup by 0.838 ns on the bridge's address register, whose decode reached every
coefficient word of the die in the same cycle as the read multiplexer and the shadow write enables. The bridge now
copies the access a cycle ahead of ``creq``, and ``core_regs`` registers the decode in that cycle. On ASAP7 the
same paths led the placed worst list at +2.1 ps before the change. After it they start at the registered decode,
and the worst path after placement is +10.7 ps (``u_regs/offset[4]`` to a shadow coefficient, 16 stages).

Global and detailed routing
---------------------------

Global routing on M2 to M6 (0.25 derating on every layer) had no overflow, with 293,250 um of wire and M2 at 49%
usage. The repair on global-route parasitics then took setup from -34.9 ps to +6.2 ps with four resized cells, one
buffer and one clone, and left hold at +5.0 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.912 |    -1374.3 |     -903.6 |     69 |
    final |       0 |       4 |        1 |      1 |     0 |    +0.0% |    6.184 |    -1312.9 |        0.0 |      0 |

Detailed routing on 8 threads converged in about 75 minutes, from 14,246 violations after the first pass to 1,821
after the second and none at the end. ASAP7 has no antenna rules, so no antenna round ran.

First whole sign-off run
------------------------

The first ``signoff run`` on the final database failed five checks:

.. list-table::
   :header-rows: 1

   * - check
     - what it found
     - cause
   * - ``routing``, ``drc``, ``lvs``
     - 16,309 M2 minimum-area markers, 3,099 M3 corner-spacing markers, five database wires missing from the GDS,
       11,853 V1 enclosure markers in the deck
     - "no wire has a patch". The ECO stage had extracted parasitics and then written its database, and extraction
       drops the router's patches.
   * - ``slack``
     - removal in shift mode, -44.2 ps at SS, -34.6 ps at TT and -33.7 ps at FF, ``rst_n`` to both reset
       synchronizer flops
     - in shift mode ``rst_n`` is timed from the clock's mean arrival, and the synchronizer hangs on a leaf 300 ps
       into the tree. The flow's constraints leave ``rst_n`` untimed for hold, as the functional mode does, so no
       stage repaired it.
   * - ``structure``
     - ``htrans[0]`` unread
     - AHB-Lite's ``htrans[0]`` only tells SEQ from NONSEQ, and the slave treats both alike

Fixes
-----

Extraction now runs alone in the ``extract`` stage, and the ECO reads its SPEF. The ECO stage on the routed
database hangs six ``BUFx2_ASAP7_75t_R`` before the synchronizer's reset pins, legalizes them, and routes the
changed nets again, incrementally. The same stage swaps SLVT cells with slack back to LVT, those with the most
slack first, because the placement and repair had brought SLVT to 27.9% of the cells after the clock tree
(limit 25%). It swapped 2,500 cells and kept the worst slack at +12.1 ps. ``htrans[0]`` is listed under
``[[allow]]`` with its reason. The ECO's detailed route took 27 minutes and ended with no violation.

Second whole sign-off run
-------------------------

::

   signoff run signoff/glendive_asap7.toml --record --out build/signoff/glendive_asap7
   ...
   SIGNOFF PASS glendive_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS
     - +12.1 ps
     - +11.8 ps
   * - hold slack, worst (func, FF)
     - -44.2 ps (removal, shift, SS)
     - +0.4 ps
   * - router violations
     - 21,645
     - 0
   * - DRC markers judged (the deck on 36 of 128 windows)
     - 12,767
     - 0
   * - clock latency, skew, port skew (sign-off's measure, SS)
     - 254.0, 25.7, 13.4 ps
     - 254.3, 25.4, 13.5 ps
   * - power on the workload, typical corner
     - 20.62 mW
     - 20.62 mW
   * - static IR drop
     - 0.40%
     - 0.40%

The deck's markers in the 18 rules that stock blocks also break (13,606) are not judged. Die 150.12 x 75.06 um,
core 147.96 x 72.9 um, 49,304 placed cells with 6,640 um2 of cell area (61.9% of the core), 217,085 um of signal
wire.

Worst paths of the second run, one per mode, corner and check (``timing/MODE/CORNER/*.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +11.8 ps, ``u_regs/offset[4]`` to ``u_bank1/g_group[1].shadow[1][76]``
     - +1.3 ps, ``scan_in[4]`` to ``u_bank0/g_group[1].shadow[1][14]``
   * - func, TT
     - +182.5 ps, ``u_frame/rpt_out_data[0]`` to ``rpt_out_data[0]``
     - +4.0 ps, ``scan_in[4]`` to ``u_bank0/g_group[1].shadow[1][14]``
   * - func, FF
     - +223.0 ps, ``u_frame/rpt_out_data[0]`` to ``rpt_out_data[0]``
     - +0.4 ps, ``u_regs/lms_step[3]`` to ``u_regs/lms_step[2]``
   * - shift, SS
     - +757.8 ps, ``u_bridge/resp_rdata[22]`` to ``u_ahb/hrdata[22]``
     - +1.3 ps, ``scan_in[4]`` to ``u_bank0/g_group[1].shadow[1][14]``
   * - shift, TT
     - +838.7 ps, same path
     - +4.0 ps, same path as SS
   * - shift, FF
     - +882.1 ps, same path
     - +0.4 ps, ``u_regs/lms_step[3]`` to ``u_regs/lms_step[2]``

Hold closes with almost nothing to spare at FF. The flow repairs hold with a 5 ps margin on estimated parasitics,
and extraction takes most of it back. Flat timing of two abutted instances came later (``make check-stack``). On the
clean rebuild of both levels it leaves 58.5 ps of hold at FF through the chain and 63.1 ps through the joined scan
chains, and it times only the paths between the two instances (*Integration notes*, Clocks).

The layout picture is ``glendive_asap7_final.png``.

Reset chain beside the synchronizer (commit 772ef82)
----------------------------------------------------

The ECO stage passed the synchronizer's location to ``insert_buffer`` in database units, which the command
reads as microns. The six ``BUFx2_ASAP7_75t_R`` of the reset delay chain were therefore placed in the die's
north-east corner, at about (148.1, 73.4) um, and ``rst_n`` crossed the die twice to reach
``u_rst_sync`` at (1.3, 38.2) um. About 0.1 ns of the chain's delay at FF came from that wire.
``flow/reset_delay.tcl`` now takes the mean location of the reset pins in microns, and the ECO stage calls it.
The placement, clock-tree and global-route databases were rebuilt byte for byte, and only the ECO stage ran
again.

Whole run, ``signoff run signoff/glendive_asap7.toml --record --out build/signoff/glendive_asap7``:
``SIGNOFF PASS glendive_asap7: 27 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - chain in the corner (075ec17)
     - chain beside the synchronizer (772ef82)
   * - removal, shift, FF
     - +134.5 ps
     - +33.4 ps
   * - removal, shift, SS
     - +282.3 ps
     - +89.3 ps
   * - setup, func, SS
     - +11.8 ps
     - +11.8 ps (11.755 ps)
   * - hold, worst
     - +0.41 ps
     - +0.41 ps
   * - power
     - 20.619 mW
     - 20.619 mW
   * - signal wire
     - 217,085 um
     - 216,732 um
