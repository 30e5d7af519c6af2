# paterna_ssp as one cell of a top

# block clock arrival
# Set block_arrival(CLOCK) before reading this file, in ns: the block's mean
# clock arrival at its registers at this corner, as mean_clock_arrival gives it
# on the flat block.
foreach clock {rx_a rx_b core tgt hclk} {
  if {![info exists ::block_arrival($clock)]} {
    error "top.sdc: block_arrival($clock) is not set"
  }
}

# clocks
set rx_period 6.666
set core_period 6.666
set tgt_period 10.0
set hclk_period 13.333

create_clock -name rx_a -period $rx_period [get_ports rx_a_clk]
create_clock -name rx_b -period $rx_period [get_ports rx_b_clk]
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name tgt -period $tgt_period [get_ports tgt_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# The top has no tree, so propagated clocks reach the block's pins at the port
# edge plus the port driver, and the model's arcs keep the block's own latency.
# With ideal clocks OpenSTA takes the model's min or max clock tree path off
# every arc instead, which is not the mean that the budgets count from.
set_propagated_clock [all_clocks]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2 [get_clocks {rx_a rx_b core}]
set_clock_uncertainty -setup 0.3 [get_clocks tgt]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_a rx_b core tgt hclk}]

# on-chip variation
# The model's setup and hold arcs already hold these derates, but its delay
# arcs and clock tree paths do not. -cell_delay reaches only delay arcs, so the
# model is derated once and -cell_check stays unset.
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late $late_derate -net_delay

# test pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the block's registers
# Sign-off counts a -max budget from the late clock arrival at a register near
# the mean and a -min budget from its early arrival, both derated. The model's
# arcs count from the block's pin, so inputs add that arrival and outputs take
# it off.
proc register_arrival {clock side} {
  expr {$::block_arrival($clock) * ($side eq "-max" ? $::late_derate : $::early_derate)}
}
proc set_block_input_delay {clock side budget ports} {
  set_input_delay -clock $clock $side [expr {$budget + [register_arrival $clock $side]}] $ports
}
proc set_block_output_delay {clock side budget ports} {
  set_output_delay -clock $clock $side [expr {$budget - [register_arrival $clock $side]}] $ports
}

# lane A receive, on rx_a
set lane_a_rx [get_ports {phy_a_rx_data[*] phy_a_rx_ctrl[*]}]
set_block_input_delay rx_a -max 2.7 $lane_a_rx
set_block_input_delay rx_a -min 0.4 $lane_a_rx

# lane B receive, on rx_b
set lane_b_rx [get_ports {phy_b_rx_data[*] phy_b_rx_ctrl[*]}]
set_block_input_delay rx_b -max 2.7 $lane_b_rx
set_block_input_delay rx_b -min 0.4 $lane_b_rx

# both lanes transmit, on core
set lane_tx [get_ports {phy_a_tx_data[*] phy_a_tx_ctrl[*] phy_b_tx_data[*] phy_b_tx_ctrl[*]}]
set_block_output_delay core -max 2.7 $lane_tx
set_block_output_delay core -min 0.0 $lane_tx

# backend streams, on tgt
set backend_in [get_ports {be_req_ready be_rsp_data[*] be_rsp_last be_rsp_valid be_idle}]
set backend_out [get_ports {be_req_data[*] be_req_last be_req_valid be_rsp_ready}]
set_block_input_delay tgt -max 5.0 $backend_in
set_block_input_delay tgt -min 0.0 $backend_in
set_block_output_delay tgt -max 5.0 $backend_out
set_block_output_delay tgt -min 0.0 $backend_out

# AHB-Lite registers, on hclk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_block_input_delay hclk -max 6.0 $ahb_in
set_block_input_delay hclk -min 0.0 $ahb_in
set_block_output_delay hclk -max 6.0 $ahb_out
set_block_output_delay hclk -min 0.0 $ahb_out

# scan ports, each on its chain's clock
set scan_clocks {core core core core core core core core rx_a rx_b tgt hclk}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_block_input_delay $clock -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_block_input_delay $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_block_output_delay $clock -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_block_output_delay $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
set async_in [get_ports {rst_n hresetn phy_a_lock phy_b_lock}]
set_max_delay 3.0 -from $async_in
set_false_path -hold -from $async_in

# backend idle into core
# -ignore_clock_latency cannot reach the core latency that the model holds
# inside its be_idle check, so the bound is cut by the early mean core arrival.
set_max_delay [expr {$tgt_period - [register_arrival core -min]}] -ignore_clock_latency \
  -from [get_ports be_idle] -to [get_clocks core]

# clock crossings
# The model holds no register-to-register path, so the crossing bounds of the
# block have nothing to reach. be_idle is the only port that crosses, and its
# own bound above wins over the clock pair's, so only the hold exceptions stay.
foreach {from to} {rx_a core rx_b core core rx_a core rx_b core tgt tgt core core hclk hclk core} {
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
