# Tile constraints

# Mode, from the sign-off session or the environment. The flow names none and
# gets the functional mode with scan_en left free, so that the scan enable tree
# and the chains get hold repair like any other path.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tia_tile.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]

# Clocks
if {$functional} {
  create_clock -name core_clk -period 7.518 [get_ports core_clk]
  create_clock -name cfg_clk -period 30.30 [get_ports cfg_clk]
  foreach lane {0 1 2 3} {
    create_clock -name fwd_clk$lane -period 7.518 [get_ports fwd_clk$lane]
  }

  # Hold the test clock mux and the reset bypass inactive in functional operation
  set_case_analysis 0 [get_ports test_mode]
  if {$mode eq "func"} {
    # Hold the scan enable inactive in functional operation
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]

  # Shift scan chains, with the test clock muxes passing core_clk to every tree
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # Hold the forwarded clocks low in shift. Each partition's test mux then
  # clocks its lane from core_clk, which its timing view does not show, so the
  # lane checks in the view are switched off with their clock.
  set_case_analysis 0 [get_ports {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}]
}
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The partition's timing view reads hold at its inputs up to 0.25 ns shorter
# than flat timing does at the fast corner, so the flow repairs the paths into
# the partitions to that much more
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 0.30 [get_pins -quiet {u_channel*/core_clk}]
}

# The flow holds every driver to 250 fF, under Liberty's 300 fF for the
# smallest buffers and registers, since long routed nets read up to twice the
# capacitance that the placement estimate gives them (T4: a 980 um net, 0.17 pF
# estimated, 0.33 pF once routed). Sign-off keeps Liberty's limits.
if {$mode eq "flow"} {
  set_max_capacitance 0.25 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Edge stream and time-base sync, at their specified budgets in functional mode.
# In shift only the chains matter, and every port takes the partition boundary's
# 4.0 ns on core_clk.
set stream_outputs [get_ports {stream_data[*] stream_keep[*] stream_valid}]
if {$functional} {
  set_output_delay {*}$outside -max 3.4 $stream_outputs
  set_input_delay {*}$outside -max 3.0 [get_ports stream_ready]
  set_input_delay {*}$outside -max 4.1 [get_ports tb_sync]
} else {
  set_output_delay {*}$outside -max 4.0 $stream_outputs
  set_input_delay {*}$outside -max 4.0 [get_ports {stream_ready tb_sync}]
}
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -min 0.0 [get_ports {stream_ready tb_sync}]

# Register port, on core_clk in shift, when the test mux clocks its front end from it
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
if {$functional} {
  set register_side [at_mean_arrival cfg_clk]
  set register_budget 12.0
} else {
  set register_side $outside
  set register_budget 4.0
}
set_input_delay {*}$register_side -max $register_budget $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max $register_budget $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# Sampler lanes, timed from each forwarded clock at its pin, where the sampler's window is specified
if {$functional} {
  foreach lane {0 1 2 3} {
    set lane_ports [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
    set_input_delay -clock fwd_clk$lane -min 0.8 $lane_ports
    set_input_delay -clock fwd_clk$lane -max 3.0 $lane_ports
  }
}

# Scan chains, on core_clk with the partition boundary's 4.0 ns
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
set core_reset_sync [get_pins -hierarchical u_core_reset_sync/stage*/RESET_B]
set cfg_reset_sync [get_pins -hierarchical u_cfg_reset_sync/stage*/RESET_B]

# Both resets assert asynchronously and release through two-stage synchronizers,
# so only the path from the pin to the synchronizer is bounded
set_max_delay 3.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 3.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_sync
# The synchronizers resolve any arrival, so neither reset has a hold requirement
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_sync

foreach lane {0 1 2 3} {
  set lane_reset [get_ports fwd_rst_n$lane]
  set lane_reset_pin [get_pins u_channel$lane/fwd_rst_n]

  # Each lane reset is synchronized inside its partition, which bounds its own
  # part at 3.0 ns. The tile's part, the port buffer and the wire up to the
  # partition, is bounded at 1.0 ns.
  set_max_delay 1.0 -ignore_clock_latency -from $lane_reset -to $lane_reset_pin
  # The synchronizer resolves any arrival against fwd_clk, so the reset has no hold requirement
  set_false_path -hold -from $lane_reset -to $lane_reset_pin
}

# Each partition's first chain starts in its forwarded-clock domain, so in
# functional mode the chain's input port reaches fwd_clk registers
if {$functional} {
  foreach lane {0 1 2 3} {
    set chain_input [get_ports "scan_in\[[expr {4 * $lane}]\]"]
    # Chain data moves only in shift, when core_clk drives both sides, so the
    # functional path is bounded at the shift period
    set_max_delay 40.0 -ignore_clock_latency -from $chain_input -to [get_clocks fwd_clk$lane]
    # The chain holds still in functional operation, so the path has no hold requirement
    set_false_path -hold -from $chain_input -to [get_clocks fwd_clk$lane]
  }
}

# Register port crossings, in functional mode only, since in shift one clock drives both sides
if {$functional} {
  set request_level [get_pins -hierarchical u_reg_port/request_level*/CLK]
  set request_sync [get_pins -hierarchical u_reg_port/u_sync_request/stage1*/D]
  set port_registers [get_pins -hierarchical {u_reg_port/port_we*/CLK u_reg_port/port_addr*/CLK u_reg_port/port_wdata*/CLK}]
  set access_registers [get_pins -hierarchical {u_reg_port/access_we*/D u_reg_port/access_addr*/D u_reg_port/access_wdata*/D}]
  set done_level [get_pins -hierarchical u_reg_port/done_level*/CLK]
  set done_sync [get_pins -hierarchical u_reg_port/u_sync_done/stage1*/D]
  set read_registers [get_pins -hierarchical u_reg_port/reg_rdata*/D]

  # The request level crosses through a two-flop synchronizer, bounded at one core period
  set_max_delay 7.518 -ignore_clock_latency -from $request_level -to $request_sync
  # The synchronizer resolves any arrival against core_clk, so the level has no hold requirement
  set_false_path -hold -from $request_level -to $request_sync

  # Address and data are held from before the request level rises until the
  # acknowledge, so they reach the core side at least two core cycles before it
  # loads them. The path is bounded at one core period.
  set_max_delay 7.518 -ignore_clock_latency -from $port_registers -to $access_registers
  # The port registers hold still while the core side loads them, so there is no hold requirement
  set_false_path -hold -from $port_registers -to $access_registers

  # The done level crosses back through a two-flop synchronizer, bounded at one cfg_clk period
  set_max_delay 30.30 -ignore_clock_latency -from $done_level -to $done_sync
  # The synchronizer resolves any arrival against cfg_clk, so the level has no hold requirement
  set_false_path -hold -from $done_level -to $done_sync

  # Read data is held by the core side from its done level until the next
  # access, so it is stable two cfg_clk cycles before the port register loads
  # it. The path from any core register is bounded at one cfg_clk period.
  set_max_delay 30.30 -ignore_clock_latency -from [get_clocks core_clk] -to $read_registers
  # The core side holds the read data while the port register loads it, so there is no hold requirement
  set_false_path -hold -from [get_clocks core_clk] -to $read_registers
}

# Scan lockup latches, where the first top chain enters and leaves the cfg_clk domain
set lockups [get_cells -quiet scan_lockup*]
if {$functional && [llength $lockups]} {
  # Chain data crosses between core_clk and cfg_clk only in shift, when one
  # clock drives both sides, so functional operation bounds each crossing at
  # one destination period like the register port's
  set_max_delay 30.30 -ignore_clock_latency -from $lockups -to [get_clocks cfg_clk]
  # The chain holds still in functional operation, so the crossing has no hold requirement
  set_false_path -hold -from $lockups -to [get_clocks cfg_clk]
  # The chain leaves cfg_clk through its second lockup latch, bounded at one core period
  set_max_delay 7.518 -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
  # The chain holds still in functional operation, so the crossing has no hold requirement
  set_false_path -hold -from $lockups -to [get_clocks core_clk]
}
