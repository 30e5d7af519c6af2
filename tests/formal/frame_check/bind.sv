// Frame assembly checker binding

bind ssp_frame_assembly frame_ghost u_ghost (
  .clk(clk),
  .rst_n(rst_n),
  .lane_down(lane_down),
  .rx_valid(rx_valid),
  .rx_type(rx_data[31:24]),
  .rx_offset(rx_data),
  .rx_first(rx_first),
  .rx_end(rx_end),
  .rx_good(rx_good),
  .pick_ok(pick_ok),
  .req_valid(req_valid),
  .req_ready(req_ready),
  .req_op(req_op),
  .req_value(req_value),
  .check_valid(check_valid),
  .check_accept(check_accept),
  .check_next_rel(check_next_rel),
  .check_bytes(check_bytes),
  .resolve(resolve),
  .push(push),
  .pop(pop),
  .queue_count(queue_count)
);
