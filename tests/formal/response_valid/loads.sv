// Transport's uses of the response read valid flag

// The control RAW_FLAG watches the flag itself in place of the frame builds'
// valid, as a load that took it unmasked would see it.
bind ssp_transport response_valid_loads u_loads (
  .rst_n(core_rst_n),
`ifdef RAW_FLAG
  .rd_data_valid({2{rsp_rd_data_valid}}),
`else
  .rd_data_valid(rd_data_valid),
`endif
  .flight_head(flight_head)
);
