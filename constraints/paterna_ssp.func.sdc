# paterna_ssp functional mode

source /opt/signoff/sdc.tcl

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

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2 [get_clocks {rx_a rx_b core}]
set_clock_uncertainty -setup 0.3 [get_clocks tgt]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_a rx_b core tgt hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Functional mode holds both test pins low: clock gates follow their enables and
# every reset comes through its domain's synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# lane A receive, on rx_a
set lane_a_rx [get_ports {phy_a_rx_data[*] phy_a_rx_ctrl[*]}]
set_input_delay {*}[at_mean_arrival rx_a] -max 2.7 $lane_a_rx
set_input_delay {*}[at_mean_arrival rx_a] -min 0.4 $lane_a_rx

# lane B receive, on rx_b
set lane_b_rx [get_ports {phy_b_rx_data[*] phy_b_rx_ctrl[*]}]
set_input_delay {*}[at_mean_arrival rx_b] -max 2.7 $lane_b_rx
set_input_delay {*}[at_mean_arrival rx_b] -min 0.4 $lane_b_rx

# both lanes transmit, on core
set lane_tx [get_ports {phy_a_tx_data[*] phy_a_tx_ctrl[*] phy_b_tx_data[*] phy_b_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival core] -max 2.7 $lane_tx
set_output_delay {*}[at_mean_arrival core] -min 0.0 $lane_tx

# backend streams, on tgt
# be_idle comes from a backend register and carries the same input budget.
set backend_in [get_ports {be_req_ready be_rsp_data[*] be_rsp_last be_rsp_valid be_idle}]
set backend_out [get_ports {be_req_data[*] be_req_last be_req_valid be_rsp_ready}]
set_input_delay {*}[at_mean_arrival tgt] -max 5.0 $backend_in
set_input_delay {*}[at_mean_arrival tgt] -min 0.0 $backend_in
set_output_delay {*}[at_mean_arrival tgt] -max 5.0 $backend_out
set_output_delay {*}[at_mean_arrival tgt] -min 0.0 $backend_out

# AHB-Lite registers, on hclk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}[at_mean_arrival hclk] -max 6.0 $ahb_in
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_in
set_output_delay {*}[at_mean_arrival hclk] -max 6.0 $ahb_out
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_out

# scan ports
# Chains 0 to 7 are on core, 8 on rx_a, 9 on rx_b, 10 on tgt and 11 on hclk. They
# carry nothing in this mode, but the last flop of each chain still drives its
# scan_out, so the ports keep a delay on that flop's clock.
set scan_clocks {core core core core core core core core rx_a rx_b tgt hclk}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_input_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# rst_n, hresetn and the lock inputs only assert resets or set pulse catchers,
# and hresetn also clears the register file's held transfer flag. Bound each
# one's wire so that every synchronizer it feeds sees the change within the
# same cycle, and drop the hold check, which has no meaning there. The bound
# also covers the held flag's recovery, because hresetn rises at least 3 ns
# ahead of the hclk edge that takes the first address phase.
set async_in [get_ports {rst_n hresetn phy_a_lock phy_b_lock}]
set_max_delay 3.0 -from $async_in
set_false_path -hold -from $async_in

# crossings into synchronizers
# Every first stage of ssp_sync takes one register bit of another domain, either
# a Gray pointer bit or a handshake level. Hold each to 1.0 ns of data path so
# that a Gray word reaches its synchronizer within the pointer skew budget.
set first_stages [get_pins -hierarchical {*.stage1*/D}]
set_max_delay 1.0 -ignore_clock_latency -from [all_registers] -to $first_stages

# backend idle into core
# be_idle sets its core catch flop asynchronously and is held high for 300 ns,
# so its path only needs a bound. It carries the backend budget from the mean
# tgt arrival, so allow one tgt period for budget and wire.
set_max_delay $tgt_period -ignore_clock_latency -from [get_ports be_idle] -to [get_clocks core]

# crossings of stored words
# FIFO storage, the elastic buffers and the register copies are read on the
# other clock only once a synchronized pointer or handshake says they are
# stable, which takes at least two edges of the reading clock. One period of the
# reading clock is therefore a safe bound on their data paths.
set periods [dict create rx_a $rx_period rx_b $rx_period core $core_period tgt $tgt_period hclk $hclk_period]
foreach {from to} {rx_a core rx_b core core rx_a core rx_b core tgt tgt core core hclk hclk core} {
  set_max_delay [dict get $periods $to] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
