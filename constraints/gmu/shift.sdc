# ============================================================================
# shift.sdc : gmu scan shift mode
# ============================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports -filter "direction == output" out_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# West edge: receive pipeline, 20% of clk outside
# ----------------------------------------------------------------------------

set west_inputs  [get_ports -filter "direction == input" in_*]
set west_outputs [get_ports -filter "direction == output" in_*]
set_input_delay  {*}$core -max 2000 $west_inputs
set_input_delay  {*}$core -min 0    $west_inputs
set_output_delay {*}$core -max 2000 $west_outputs
set_output_delay {*}$core -min 0    $west_outputs

# ----------------------------------------------------------------------------
# East edge: transmit pipeline, 20% of clk outside
# ----------------------------------------------------------------------------

set east_inputs  [get_ports -filter "direction == input" out_*]
set east_outputs [get_ports -filter "direction == output" out_*]
set_input_delay  {*}$core -max 2000 $east_inputs
set_input_delay  {*}$core -min 0    $east_inputs
set_output_delay {*}$core -max 2000 $east_outputs
set_output_delay {*}$core -min 0    $east_outputs

# ----------------------------------------------------------------------------
# North edge: register ring, 20% of ring_clk outside
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {ring_in_valid ring_in_data*}]
set north_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 2000 $north_inputs
set_input_delay  {*}$ring -min 0    $north_inputs
set_output_delay {*}$ring -max 2000 $north_outputs
set_output_delay {*}$ring -min 0    $north_outputs

# ----------------------------------------------------------------------------
# Scan enable, 20% of clk outside
# ----------------------------------------------------------------------------

# scan_en is left free, so that its tree to every scan flop and clock gate
# of both clocks is timed for setup and hold at the shift period, together
# with the shift and capture paths that it selects.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0    [get_ports scan_en]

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

foreach {clock budget} {clk 2000 ring_clk 2000} {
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

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both clocks run at 10 ns in shift and stay asynchronous to each other and
# to the reset pins. Every bound below is one period of the destination
# clock, for the same reasons as in the functional mode.

# rst_n reaches only the first stage of its clk synchronizer. The port
# budget only gives the path a start.
set_input_delay {*}$core -max 2000 [get_ports rst_n]
set_input_delay {*}$core -min 0    [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_pins u_core_reset_sync.meta_q*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset_sync.meta_q*/D]

# ring_rst_n reaches only the first stage of its ring_clk synchronizer.
set_input_delay {*}$ring -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0    [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n] -to [get_pins u_ring.u_reset_sync.meta_q*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring.u_reset_sync.meta_q*/D]

# ----------------------------------------------------------------------------
# Crossings from ring_clk to clk
# ----------------------------------------------------------------------------

# Run flag, commit request and clear request into their synchronizers
set ring_to_core_sync [get_pins {u_config.u_ring_sync.meta_q*/D u_config.u_req_sync.meta_q*/D u_config.u_clear_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# Configuration word and clear mask, held while their request is high
set ring_to_core_held [get_pins {u_config.capture_*_q*/D u_config.status*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to $ring_to_core_held
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_held

# ----------------------------------------------------------------------------
# Crossings from clk to ring_clk
# ----------------------------------------------------------------------------

# Run flag, both acknowledges and the status bits into their synchronizers
set core_to_ring_sync [get_pins {u_ring.u_core_sync.meta_q*/D u_ring.u_ack_sync.meta_q*/D u_ring.u_clear_ack_sync.meta_q*/D u_ring.u_status_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync

# Apply chunk and accepted flag, held while the acknowledge is high
set core_to_ring_held [get_pins {u_ring.apply_q*/D u_ring.good_config_q*/D u_ring.refused_q*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $core_to_ring_held
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_held
