# ============================================================================
# func.sdc : gmu_lane functional mode
# ============================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

if {[info exists ::scan_en_held]} {
    # Signoff holds scan_en low in this mode through its mode variables. The
    # flow leaves it free, so that the shift paths get hold repair as well.
    set_case_analysis $::scan_en_held [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The flow writes the partition's views with writing_views set to 1 and no
# driving cell, because write_timing_model would add the clock driver's
# delay (25 ps) to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}

# A partition output drives a top repeater up to 50 um away (9 fF of wire
# and 1 fF of pin).
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both sides of the boundary are registered. Outside the pin lie the top
# register's clock-to-q (55 ps at SS), up to 260 um of repeated wire from
# the ring node to lane 0 (270 ps) and 30 ps of tree mismatch, 355 ps in
# all. The outside share is 40% of the period (381 ps), and the top must
# reach or leave the pin within it. The partition keeps 541 ps after
# uncertainty for the hop between pin and register.
set inputs  [get_ports -filter "direction == input && full_name !~ scan_* && full_name != clk" *]
set outputs [get_ports -filter "direction == output && full_name !~ scan_*" *]
set_input_delay  {*}$outside -max 381 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 381 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports come from the south edge of the die. Outside the pin lie
# the top's own port budget (190 ps), up to 270 ps of top wire and 30 ps of
# tree mismatch, 490 ps in all, which 60% of the period (571 ps) covers.
set_input_delay  {*}$outside -max 571 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 571 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
