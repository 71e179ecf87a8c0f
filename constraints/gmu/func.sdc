# ============================================================================
# func.sdc : gmu functional mode
# ============================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 952  [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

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

# The result banks have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The hand-off's views are written with writing_views set to 1 and no
# driving cell, because write_timing_model would add the clock driver's
# delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" out_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# West edge: receive pipeline, abutting
# ----------------------------------------------------------------------------

set west_inputs  [get_ports -filter "direction == input" in_*]
set west_outputs [get_ports -filter "direction == output" in_*]
set_input_delay  {*}$core -max 430 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 430 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East edge: transmit pipeline, across a channel
# ----------------------------------------------------------------------------

set east_inputs  [get_ports -filter "direction == input" out_*]
set east_outputs [get_ports -filter "direction == output" out_*]
set_input_delay  {*}$core -max 475 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 475 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ----------------------------------------------------------------------------
# North edge: register ring, 40% of ring_clk outside
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {ring_in_valid ring_in_data*}]
set north_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 3200 $north_inputs
set_input_delay  {*}$ring -min 0    $north_inputs
set_output_delay {*}$ring -max 3200 $north_outputs
set_output_delay {*}$ring -min 0    $north_outputs

# ----------------------------------------------------------------------------
# South edge: scan, 20% of the chain's clock outside
# ----------------------------------------------------------------------------

# The ring_clk flops have chains of their own. A scan port is timed against
# the clock of the flops it reaches, and one that reaches none yet (before
# stitching) against clk.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_flops [get_full_name $cell] 1
}

proc chain_clock {cells ring_flops} {
    foreach cell $cells {
        if {[dict exists $ring_flops [get_full_name $cell]]} {
            return ring_clk
        }
    }
    return clk
}

set scan_ports [dict create clk {} ring_clk {}]
foreach port [get_ports scan_in*] {
    set reached [get_fanout -from $port -flat -only_cells -endpoints_only]
    dict lappend scan_ports [chain_clock $reached $ring_flops] $port
}
foreach port [get_ports scan_out*] {
    set reached [get_fanin -to $port -flat -only_cells -startpoints_only]
    dict lappend scan_ports [chain_clock $reached $ring_flops] $port
}

foreach {clock budget} {clk 191 ring_clk 1600} {
    set ports [dict get $scan_ports $clock]
    if {![llength $ports]} continue
    set inputs  [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0       $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0       $outputs
}

set_input_delay {*}$core -max 191 [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]

if {![info exists ::scan_en_held]} {
    # With scan_en free in the flow, its clk-launched paths into the ring_clk
    # flops would be timed over the 8 ps that the two periods allow. scan_en
    # settles before either clock runs, so one clk period bounds them.
    set_max_delay -ignore_clock_latency 952 -from [get_ports scan_en] -to [all_registers -clock ring_clk -data_pins]
    set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock ring_clk -data_pins]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and reaches only the first stage of its
# clk synchronizer, which has one clk period to see it. The port budget
# only gives the path a start, since the timer ignores a bound from an
# input without a delay.
set_input_delay {*}$core -max 191 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
set_max_delay -ignore_clock_latency 952 -from [get_ports rst_n] -to [get_pins u_core_reset_sync.meta_q*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset_sync.meta_q*/D]

# ring_rst_n is asynchronous at the pin and reaches only the first stage of
# its ring_clk synchronizer, which has one ring_clk period to see it.
set_input_delay {*}$ring -max 3200 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0    [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 8000 -from [get_ports ring_rst_n] -to [get_pins u_ring.u_reset_sync.meta_q*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring.u_reset_sync.meta_q*/D]

# ----------------------------------------------------------------------------
# Crossings from ring_clk to clk
# ----------------------------------------------------------------------------

# The ring's run flag, commit request and clear request enter two-flop
# synchronizers. One clk period keeps each within a cycle of its launch.
set ring_to_core_sync [get_pins {u_config.u_ring_sync.meta_q*/D u_config.u_req_sync.meta_q*/D u_config.u_clear_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 952 -from [get_clocks ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# The configuration word and the clear mask are held while their request
# is high, and clk takes them two cycles after the request reaches the
# first stage. One clk period leaves a cycle of margin.
set ring_to_core_held [get_pins {u_config.capture_*_q*/D u_config.status*/D}]
set_max_delay -ignore_clock_latency 952 -from [get_clocks ring_clk] -to $ring_to_core_held
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_held

# ----------------------------------------------------------------------------
# Crossings from clk to ring_clk
# ----------------------------------------------------------------------------

# The core's run flag, both acknowledges and the sticky status bits enter
# two-flop synchronizers. One ring_clk period keeps a status bit visible
# within the three ring_clk cycles that the ring promises.
set core_to_ring_sync [get_pins {u_ring.u_core_sync.meta_q*/D u_ring.u_ack_sync.meta_q*/D u_ring.u_clear_ack_sync.meta_q*/D u_ring.u_status_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 8000 -from [get_clocks clk] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync

# The apply chunk and the accepted flag are held while the acknowledge is
# high, and ring_clk takes them two cycles after it reaches the first
# stage. One ring_clk period leaves a cycle of margin.
set core_to_ring_held [get_pins {u_ring.apply_q*/D u_ring.good_config_q*/D u_ring.refused_q*/D}]
set_max_delay -ignore_clock_latency 8000 -from [get_clocks clk] -to $core_to_ring_held
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_held
