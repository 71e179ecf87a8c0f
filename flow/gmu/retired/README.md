# Retired top patch stage

These files are not part of the build, `make ci` or `make signoff`. They
are kept as they ran, from the Makefile of commit 6557df7
(`make rtl-eco-top`), which read them at `flow/gmu/`:

| File | At commit 6557df7 | What it did |
|---|---|---|
| `rtl_cone.tcl` | `flow/gmu/rtl_cone.tcl` | wrote the fan-in cones of the named ingress registers from the current RTL's netlist |
| `rtl_eco.tcl` | `flow/gmu/rtl_eco.tcl` | copied those cones into the fix stage's routed top, swept the old cones, sized and legalized the new gates |
| `gmu_ingress.sv` | `flow/gmu/eco/gmu_ingress.sv` | the ingress of commit 1a39b5c, before the chunk window and the commit landing were mended, from which that top was laid out |

The top is now laid out from the RTL in `rtl/` by the stages of the
Makefile, so the patch stage is no longer needed. Run at commit 6557df7,
it needs that commit's build folder of the top through the fix stage.
