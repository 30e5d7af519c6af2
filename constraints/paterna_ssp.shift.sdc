# paterna_ssp scan shift mode

source /opt/signoff/sdc.tcl

# clocks
# The tester drives one 25 MHz clock into every clock port. Each port keeps its
# own clock name, so that every tree is measured on its own.
set shift_period 40.0

create_clock -name rx_a -period $shift_period [get_ports rx_a_clk]
create_clock -name rx_b -period $shift_period [get_ports rx_b_clk]
create_clock -name core -period $shift_period [get_ports core_clk]
create_clock -name tgt -period $shift_period [get_ports tgt_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set all_domains [get_clocks {rx_a rx_b core tgt hclk}]

# uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 $all_domains
set_clock_uncertainty -hold 0.05 $all_domains

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Shift holds test_mode and scan_en high: clock gates are open, every reset pin
# follows rst_n, and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# tester timing
# Inputs and outputs get a quarter of the test period on the clock of the
# registers behind them.
set tester 10.0

# scan chains
# Chains 0 to 7 are on core, 8 on rx_a, 9 on rx_b, 10 on tgt and 11 on hclk.
set scan_clocks {core core core core core core core core rx_a rx_b tgt hclk}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_input_delay {*}[at_mean_arrival $clock] -max $tester [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $tester [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# functional ports
set port_clocks [dict create \
  rx_a {phy_a_rx_data[*] phy_a_rx_ctrl[*]} \
  rx_b {phy_b_rx_data[*] phy_b_rx_ctrl[*]} \
  core {phy_a_tx_data[*] phy_a_tx_ctrl[*] phy_b_tx_data[*] phy_b_tx_ctrl[*]} \
  tgt {be_req_ready be_rsp_data[*] be_rsp_last be_rsp_valid be_idle be_req_data[*] be_req_last be_req_valid be_rsp_ready} \
  hclk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
dict for {clock names} $port_clocks {
  set inputs [get_ports $names -filter "direction == input"]
  set outputs [get_ports $names -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}[at_mean_arrival $clock] -max $tester $inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}[at_mean_arrival $clock] -max $tester $outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $outputs
  }
}

# resets
# test_mode takes every reset pin straight from rst_n, so rst_n is a tester
# input here and gets a delay on every clock. The tester holds rst_n high
# while it shifts and changes it only between bursts, at least 1 ns after the
# test clock edge, which sets the removal check of every reset pin. hresetn
# stays on hclk.
set tester_reset_hold 1.0
foreach clock {rx_a rx_b core tgt hclk} {
  set_input_delay {*}[at_mean_arrival $clock] -max $tester -add_delay [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival $clock] -min $tester_reset_hold -add_delay [get_ports rst_n]
}
set_input_delay {*}[at_mean_arrival hclk] -max $tester [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports hresetn]

# asynchronous inputs
# The lock inputs only set pulse catchers. Bound their wires and drop the hold
# check, as in functional mode.
set async_in [get_ports {phy_a_lock phy_b_lock}]
set_max_delay 3.0 -from $async_in
set_false_path -hold -from $async_in

# crossings into synchronizers
# The functional crossings are not exercised while shifting, but they keep the
# bounds of functional mode so that both modes see the same exceptions.
set first_stages [get_pins -hierarchical {*.stage1*/D}]
set_max_delay 1.0 -ignore_clock_latency -from [all_registers] -to $first_stages

# crossings of stored words
foreach {from to} {rx_a core rx_b core core rx_a core rx_b core tgt tgt core core hclk hclk core} {
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
