IHP grid and its Metal5 straps
==============================

The IHP grid is meant to have Metal1 rails, straps on Metal5 and TopMetal1, and its block pins on
TopMetal1. Metal5 is horizontal on this kit, parallel to the Metal1 rails, so it can only join the grid
through TopMetal1. The grid is written that way: Metal1 rails connected to TopMetal1 through via stacks, and
Metal5 straps (2 um on a 37.8 um pitch, each on a rail of its own net) connected to TopMetal1.

What the tool reported
----------------------

``pdngen`` stopped on both placements of the straps, on the rails themselves and on a rail of each
net::

   [WARNING PDN-0178] Remaining channel (7.6800, 476.0600) - (1428.4800, 491.6200) on Metal1 for nets: VSS
   ...                                     (38 channels, each the full core width)
   [ERROR PDN-0179] Unable to repair all channels.

The channels are exactly the bands between Metal5 straps. ``pdngen`` treats the next strap layer above
the rails as the one the rails must reach, finds whole bands of rails without it, and cannot fill them
with further Metal5 straps. A second grid with ``-existing`` to add Metal5 afterwards is refused
(``PDN-0188 Existing grid does not support adding Strap``).

Decision at the time
--------------------

The grid was built with Metal1 rails and TopMetal1 straps only (4 um wide, 75.6 um pitch per net), and the
Metal5 straps of the plan were left open.

Metal5 as a grid of its own
---------------------------

Two core grids for the one voltage domain are accepted. The first holds the rails and the TopMetal1 straps with
the block pins, as before. The second holds the Metal5 straps and the same TopMetal1 straps, connected Metal5 to
TopMetal1 only, so no rail looks for Metal5 and no channel is reported. ``pdngen`` merges the TopMetal1 straps of
the two grids (19 shapes a net, as with one grid).

The first placement of the straps, at an offset of 5 um, put each VDD strap edge to edge with a VSS rail, and a
scan of the Metal5 shapes found 1,332 overlaps of a strap with the other net's via stacks. Centring each strap on a
rail of its own net (VSS on the second rail of every ten, VDD five rails further on, both offsets taken from the
row height) left no overlap and no shape of the other net within 0.3 um. ``check_power_grid`` passes on both
nets. Each net has 18 or 19 Metal5 straps, 2 um wide on a 37.8 um pitch, with 342 (VDD) and 361 (VSS) TopVia1
arrays at their crossings with TopMetal1.

Placement was not changed by the new grid: all 38,832 instances of the placed database stood exactly where they
had stood with the old grid.

Result on the rebuilt level
---------------------------

The clean rebuild of df563fc (``clean_signoff.rst``) is the first routed IHP level with these straps. The sign-off
command read a static drop of 0.0946% (1.135 mV) on the worst rail, against 0.09% on the layout without Metal5
signed off at fc56106, so the straps did not lower the drop that sign-off reads. Worst setup slack moved from
+0.199 ns to +0.188 ns and hold from +0.039 ns to +0.041 ns, with the same cell area (636,161 um2). The old and new
layouts were not compared net by net, so the share of these moves that comes from the straps is not known.
