Frame count ECO, deferred

These files make the functional ECO that adds FRAME_COUNT (0x028) to release 1.1's routed layouts. The work was
deferred before its layouts were routed clean, and nothing here is part of the build or CI. The files run as they
stand at commit e40af7b, where the Makefile's ECO=1 mode, the README and the run record
runs/frame_count_eco.rst describe them:

  eco/rtl.patch, eco/tb.patch                  the RTL and bench change, applied to a copy of rtl/ and tb/
  flow/eco_cones.tcl, eco_extract.tcl,
    eco_patch.tcl, eco_place.tcl, eco_route.tcl  the ECO stages on release 1.1's final database
  flow/asap7/eco.mk, flow/ihp/eco.mk          their settings
  designs/asap7_eco.json, designs/ihp_eco.json  the ECO levels' design files
  signoff/glendive_KIT_eco*.toml               the ECO sign-off configurations, [frozen] tables included
  scripts/eco_frozen                           writes the [frozen] tables
  tests/cases/bad/eco/                         the two planted counter faults

The patch applies to release 1.1's sources (c219c6c), not to those of later commits, whose frame control differs.
