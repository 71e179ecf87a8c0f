# ============================================================================
# pdn.tcl : gmu power grid, M8 and M9 fed from bumps on M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

# The first strap of each pair is VSS. M9 pairs stand 10 um apart, so the
# bump sites (VSS at x = 10 + 50i, VDD at x = 35 + 50i) fall on the centres
# of every fifth pair. M8 pairs stand 6.25 um apart, with VSS at
# y = 28.5 + 50j and VDD at y = 31.5 + 50j, so each bump row lies between a
# pair and overlaps both straps by 0.5 um. Both layers are at the deck's
# maximum width of 2 um, with 1 um of wide-metal spacing on M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 3.23
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break V6 and V8 spacing, so cuts get a pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The outermost rows of a channel lie 0.54 um from the partitions. A halo of
# 0.5 um north and south left their rails without M2 to M5 vias, fed only
# along M1 and M2 from the channel ends, so the halo is 0.2 um there.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells gmu_lane \
  -orient {R0 MX MY R180} -halo {0.5 0.2 0.5 0.2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Result banks
# ----------------------------------------------------------------------------

# Same as the partitions for the rows above and below each bank
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MX MY R180} -halo {1.0 0.2 1.0 0.2}
add_pdn_connect -grid banks -layers {M4 M5}
