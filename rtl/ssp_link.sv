// Lane link layer

module ssp_link
  import ssp_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        lane_down,
  input  logic [31:0] phy_rx_data,
  input  logic [3:0]  phy_rx_ctrl,
  output logic [31:0] phy_tx_data,
  output logic [3:0]  phy_tx_ctrl,
  input  logic [63:0] cfg_sas_addr,
  input  logic [19:0] cfg_ack_timeout,
  input  logic [11:0] cfg_done_timeout,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_end,
  output logic        rx_good,
  input  logic        rx_credit_ok,
  output logic        rx_credit_granted,
  output logic [1:0]  credits_outstanding,
  input  logic        tx_req,
  output logic        tx_start,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  output logic        tx_ready,
  output logic        tx_acked,
  output logic        tx_naked,
  output logic        tx_timeout,
  output logic        identified,
  output logic        connected,
  output logic [23:0] peer_hashed_addr,
  output logic        ev_crc_error,
  output logic        ev_nak_received,
  output logic        ev_ack_timeout
);

  logic        write_enable;
  logic [35:0] write_dword;
  logic        read_valid;
  logic [35:0] read_dword;
  logic        frame_end;
  logic        frame_good;
  logic        prim_ack;
  logic        prim_nak;
  logic        prim_rrdy;
  logic        prim_open_accept;
  logic        prim_open_reject;
  logic        prim_done;
  logic        prim_close;
  logic        prim_break;
  logic        frame_receiving;
  logic        frame_accept;
  logic        identify_received;
  logic        open_received;
  logic        open_match;
  logic        peer_locked;
  logic [63:0] peer_addr;
  logic        ack_nak_request;
  logic        ack_nak_negative;
  logic        open_answer_request;
  logic        open_answer_accept;
  logic        rrdy_request;
  logic        close_request;
  logic        break_request;
  logic        done_request;
  logic        address_request;
  logic        address_open;
  logic        frame_permit;
  logic        take_ack_nak;
  logic        take_open_answer;
  logic        take_rrdy;
  logic        take_close;
  logic        take_break;
  logic        take_done;
  logic        take_address;
  logic        address_sent;
  logic        take_frame;
  logic        frame_sent;

  // receive on the rx clock
  ssp_rx_front u_rx_front (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .write_enable(write_enable),
    .write_dword(write_dword)
  );

  ssp_elastic_buffer u_elastic_buffer (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_down),
    .write_enable(write_enable),
    .write_dword(write_dword),
    .read_valid(read_valid),
    .read_dword(read_dword)
  );

  // frame and check on core
  ssp_rx_framer u_rx_framer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_down),
    .read_valid(read_valid),
    .read_dword(read_dword),
    .frame_accept(frame_accept),
    .peer_locked(peer_locked),
    .cfg_sas_addr(cfg_sas_addr),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_first(rx_first),
    .rx_end(rx_end),
    .rx_good(rx_good),
    .frame_end(frame_end),
    .frame_good(frame_good),
    .prim_ack(prim_ack),
    .prim_nak(prim_nak),
    .prim_rrdy(prim_rrdy),
    .prim_open_accept(prim_open_accept),
    .prim_open_reject(prim_open_reject),
    .prim_done(prim_done),
    .prim_close(prim_close),
    .prim_break(prim_break),
    .frame_receiving(frame_receiving),
    .identify_received(identify_received),
    .open_received(open_received),
    .open_match(open_match),
    .peer_addr(peer_addr),
    .crc_error(ev_crc_error)
  );

  assign peer_hashed_addr = peer_addr[23:0];

  // manage the connection
  ssp_connection u_connection (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_down(lane_down),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .tx_req(tx_req),
    .rx_credit_ok(rx_credit_ok),
    .rx_end(rx_end),
    .frame_end(frame_end),
    .frame_good(frame_good),
    .prim_ack(prim_ack),
    .prim_nak(prim_nak),
    .prim_rrdy(prim_rrdy),
    .prim_open_accept(prim_open_accept),
    .prim_open_reject(prim_open_reject),
    .prim_done(prim_done),
    .prim_close(prim_close),
    .prim_break(prim_break),
    .frame_receiving(frame_receiving),
    .identify_received(identify_received),
    .open_received(open_received),
    .open_match(open_match),
    .take_ack_nak(take_ack_nak),
    .take_open_answer(take_open_answer),
    .take_rrdy(take_rrdy),
    .take_close(take_close),
    .take_break(take_break),
    .take_done(take_done),
    .take_address(take_address),
    .address_sent(address_sent),
    .take_frame(take_frame),
    .frame_sent(frame_sent),
    .ack_nak_request(ack_nak_request),
    .ack_nak_negative(ack_nak_negative),
    .open_answer_request(open_answer_request),
    .open_answer_accept(open_answer_accept),
    .rrdy_request(rrdy_request),
    .close_request(close_request),
    .break_request(break_request),
    .done_request(done_request),
    .address_request(address_request),
    .address_open(address_open),
    .frame_permit(frame_permit),
    .identified(identified),
    .connected(connected),
    .frame_accept(frame_accept),
    .peer_locked(peer_locked),
    .rx_credit_granted(rx_credit_granted),
    .credits_outstanding(credits_outstanding),
    .tx_acked(tx_acked),
    .tx_naked(tx_naked),
    .tx_timeout(tx_timeout)
  );

  assign ev_nak_received = tx_naked;
  assign ev_ack_timeout = tx_timeout;

  // build the transmit stream
  ssp_tx_framer u_tx_framer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_down),
    .cfg_sas_addr(cfg_sas_addr),
    .peer_addr(peer_addr),
    .ack_nak_request(ack_nak_request),
    .ack_nak_negative(ack_nak_negative),
    .open_answer_request(open_answer_request),
    .open_answer_accept(open_answer_accept),
    .rrdy_request(rrdy_request),
    .close_request(close_request),
    .break_request(break_request),
    .done_request(done_request),
    .address_request(address_request),
    .address_open(address_open),
    .frame_permit(frame_permit),
    .tx_req(tx_req),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_ready(tx_ready),
    .tx_start(tx_start),
    .take_ack_nak(take_ack_nak),
    .take_open_answer(take_open_answer),
    .take_rrdy(take_rrdy),
    .take_close(take_close),
    .take_break(take_break),
    .take_done(take_done),
    .take_address(take_address),
    .address_sent(address_sent),
    .take_frame(take_frame),
    .frame_sent(frame_sent),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl)
  );

endmodule
