# Port groups of the hand-off checks

set port_groups [dict create \
  lane_a_rx {phy_a_rx_data[*] phy_a_rx_ctrl[*]} \
  lane_b_rx {phy_b_rx_data[*] phy_b_rx_ctrl[*]} \
  lane_tx {phy_a_tx_data[*] phy_a_tx_ctrl[*] phy_b_tx_data[*] phy_b_tx_ctrl[*]} \
  backend_in {be_req_ready be_rsp_data[*] be_rsp_last be_rsp_valid be_idle} \
  backend_out {be_req_data[*] be_req_last be_req_valid be_rsp_ready} \
  ahb_in {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
  ahb_out {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq} \
  scan {scan_in[*] scan_out[*]} \
  async_in {rst_n hresetn phy_a_lock phy_b_lock}]
