// SSP target proxy

module paterna_ssp #(
  parameter int RESEQ_DEPTH = 8
) (
  // clocks and resets
  input  logic        rx_a_clk,
  input  logic        rx_b_clk,
  input  logic        core_clk,
  input  logic        tgt_clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  // lane A
  input  logic [31:0] phy_a_rx_data,
  input  logic [3:0]  phy_a_rx_ctrl,
  input  logic        phy_a_lock,
  output logic [31:0] phy_a_tx_data,
  output logic [3:0]  phy_a_tx_ctrl,

  // lane B
  input  logic [31:0] phy_b_rx_data,
  input  logic [3:0]  phy_b_rx_ctrl,
  input  logic        phy_b_lock,
  output logic [31:0] phy_b_tx_data,
  output logic [3:0]  phy_b_tx_ctrl,

  // backend requests
  output logic [63:0] be_req_data,
  output logic        be_req_last,
  output logic        be_req_valid,
  input  logic        be_req_ready,

  // backend responses
  input  logic [63:0] be_rsp_data,
  input  logic        be_rsp_last,
  input  logic        be_rsp_valid,
  output logic        be_rsp_ready,
  input  logic        be_idle,

  // registers
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // test
  input  logic        test_mode,
  // scan ports are joined to the chains when the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  import ssp_pkg::*;

  // resets and lane state
  logic core_rst_n;
  logic rx_a_rst_n;
  logic rx_b_rst_n;
  logic tgt_rst_n;
  logic tgt_ptr_rst_n;
  logic hclk_rst_n;
  logic lane_a_down;
  logic lane_b_down;
  logic backend_idle;

  // configuration
  logic [1:0]  cfg_lane_enable;
  logic [2:0]  cfg_max_burst;
  logic [4:0]  cfg_reseq_limit;
  logic [19:0] cfg_ack_timeout;
  logic [11:0] cfg_done_timeout;
  logic [63:0] cfg_port_a_addr;
  logic [63:0] cfg_port_b_addr;

  // link to transport, lane A
  logic        a_rx_valid;
  logic [31:0] a_rx_data;
  logic        a_rx_first;
  logic        a_rx_end;
  logic        a_rx_good;
  logic        a_rx_credit_ok;
  logic        a_rx_credit_granted;
  logic [1:0]  a_credits_outstanding;
  logic        a_tx_req;
  logic        a_tx_start;
  logic        a_tx_valid;
  logic [31:0] a_tx_data;
  logic        a_tx_last;
  logic        a_tx_ready;
  logic        a_tx_acked;
  logic        a_tx_naked;
  logic        a_tx_timeout;
  logic        a_identified;
  logic        a_connected;
  logic [23:0] a_peer_hashed_addr;

  // link to transport, lane B
  logic        b_rx_valid;
  logic [31:0] b_rx_data;
  logic        b_rx_first;
  logic        b_rx_end;
  logic        b_rx_good;
  logic        b_rx_credit_ok;
  logic        b_rx_credit_granted;
  logic [1:0]  b_credits_outstanding;
  logic        b_tx_req;
  logic        b_tx_start;
  logic        b_tx_valid;
  logic [31:0] b_tx_data;
  logic        b_tx_last;
  logic        b_tx_ready;
  logic        b_tx_acked;
  logic        b_tx_naked;
  logic        b_tx_timeout;
  logic        b_identified;
  logic        b_connected;
  logic [23:0] b_peer_hashed_addr;

  // data buffer ports
  logic                      a_wr_valid;
  logic                      a_wr_ready;
  logic [WORD_ADDR_BITS-1:0] a_wr_addr;
  logic [63:0]               a_wr_data;
  logic [1:0]                a_wr_mask;
  logic                      b_wr_valid;
  logic                      b_wr_ready;
  logic [WORD_ADDR_BITS-1:0] b_wr_addr;
  logic [63:0]               b_wr_data;
  logic [1:0]                b_wr_mask;
  logic                      rsp_wr_valid;
  logic                      rsp_wr_ready;
  logic [WORD_ADDR_BITS-1:0] rsp_wr_addr;
  logic [63:0]               rsp_wr_data;
  logic [1:0]                rsp_wr_mask;
  logic                      data_rd_valid;
  logic                      data_rd_ready;
  logic [WORD_ADDR_BITS-1:0] data_rd_addr;
  logic                      data_rd_data_valid;
  logic [63:0]               data_rd_data;
  logic                      rsp_rd_valid;
  logic                      rsp_rd_ready;
  logic [WORD_ADDR_BITS-1:0] rsp_rd_addr;
  logic                      rsp_rd_data_valid;
  logic [63:0]               rsp_rd_data;

  // transport to target port
  logic                  cmd_rec_valid;
  logic                  cmd_rec_ready;
  logic [TAG_BITS-1:0]   cmd_rec_tag;
  logic                  cmd_rec_lane;
  logic [31:0]           cmd_rec_length;
  logic                  data_rec_valid;
  logic                  data_rec_ready;
  logic [TAG_BITS-1:0]   data_rec_tag;
  logic                  data_rec_lane;
  logic [PAGE_BITS-1:0]  data_rec_page;
  logic [31:0]           data_rec_offset;
  logic [10:0]           data_rec_bytes;
  logic                  abort_rec_valid;
  logic                  abort_rec_ready;
  logic [TAG_BITS-1:0]   abort_rec_tag;
  logic                  abort_rec_lane;
  logic                  rec_done_valid;
  logic [3:0]            rec_done_type;
  logic [TAG_BITS-1:0]   rec_done_tag;
  logic [PAGE_BITS-1:0]  rec_done_page;
  logic                  rsp_valid;
  logic                  rsp_ready;
  logic [TAG_BITS-1:0]   rsp_tag;
  logic [3:0]            rsp_slot;
  logic [7:0]            rsp_bytes;
  logic                  abort_done_valid;
  logic                  abort_done_ready;
  logic [TAG_BITS-1:0]   abort_done_tag;
  logic                  rsp_slot_free_valid;
  logic [3:0]            rsp_slot_free;

  // target port to backend port
  logic        fifo_req_valid;
  logic [63:0] fifo_req_data;
  logic        fifo_req_last;
  logic        fifo_req_rewind;
  logic [4:0]  fifo_req_free;
  logic        fifo_rsp_valid;
  logic [63:0] fifo_rsp_data;
  logic        fifo_rsp_last;
  logic        fifo_rsp_first;
  logic        fifo_rsp_pop;
  logic [3:0]  accepted_records;

  // events and status
  logic [1:0] ev_crc_error;
  logic [1:0] ev_nak_received;
  logic [1:0] ev_ack_timeout;
  logic [1:0] ev_command;
  logic [1:0] ev_xfer_rdy;
  logic [1:0] ev_data_frame;
  logic [1:0] ev_task_set_full;
  logic [1:0] ev_data_dropped;
  logic       ev_response_cut;
  logic       ev_record_resent;
  logic [6:0] tags_in_use;
  logic [3:0] pages_free;
  logic [4:0] reseq_in_use;

  ssp_resets u_resets (
    .rx_a_clk(rx_a_clk),
    .rx_b_clk(rx_b_clk),
    .core_clk(core_clk),
    .tgt_clk(tgt_clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .phy_a_lock(phy_a_lock),
    .phy_b_lock(phy_b_lock),
    .be_idle(be_idle),
    .cfg_lane_enable(cfg_lane_enable),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .rx_a_rst_n(rx_a_rst_n),
    .rx_b_rst_n(rx_b_rst_n),
    .tgt_rst_n(tgt_rst_n),
    .tgt_ptr_rst_n(tgt_ptr_rst_n),
    .hclk_rst_n(hclk_rst_n),
    .lane_a_down(lane_a_down),
    .lane_b_down(lane_b_down),
    .backend_idle(backend_idle)
  );

  ssp_link u_link_a (
    .rx_clk(rx_a_clk),
    .rx_rst_n(rx_a_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_a_down),
    .phy_rx_data(phy_a_rx_data),
    .phy_rx_ctrl(phy_a_rx_ctrl),
    .phy_tx_data(phy_a_tx_data),
    .phy_tx_ctrl(phy_a_tx_ctrl),
    .cfg_sas_addr(cfg_port_a_addr),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .rx_valid(a_rx_valid),
    .rx_data(a_rx_data),
    .rx_first(a_rx_first),
    .rx_end(a_rx_end),
    .rx_good(a_rx_good),
    .rx_credit_ok(a_rx_credit_ok),
    .rx_credit_granted(a_rx_credit_granted),
    .credits_outstanding(a_credits_outstanding),
    .tx_req(a_tx_req),
    .tx_start(a_tx_start),
    .tx_valid(a_tx_valid),
    .tx_data(a_tx_data),
    .tx_last(a_tx_last),
    .tx_ready(a_tx_ready),
    .tx_acked(a_tx_acked),
    .tx_naked(a_tx_naked),
    .tx_timeout(a_tx_timeout),
    .identified(a_identified),
    .connected(a_connected),
    .peer_hashed_addr(a_peer_hashed_addr),
    .ev_crc_error(ev_crc_error[0]),
    .ev_nak_received(ev_nak_received[0]),
    .ev_ack_timeout(ev_ack_timeout[0])
  );

  ssp_link u_link_b (
    .rx_clk(rx_b_clk),
    .rx_rst_n(rx_b_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_b_down),
    .phy_rx_data(phy_b_rx_data),
    .phy_rx_ctrl(phy_b_rx_ctrl),
    .phy_tx_data(phy_b_tx_data),
    .phy_tx_ctrl(phy_b_tx_ctrl),
    .cfg_sas_addr(cfg_port_b_addr),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .rx_valid(b_rx_valid),
    .rx_data(b_rx_data),
    .rx_first(b_rx_first),
    .rx_end(b_rx_end),
    .rx_good(b_rx_good),
    .rx_credit_ok(b_rx_credit_ok),
    .rx_credit_granted(b_rx_credit_granted),
    .credits_outstanding(b_credits_outstanding),
    .tx_req(b_tx_req),
    .tx_start(b_tx_start),
    .tx_valid(b_tx_valid),
    .tx_data(b_tx_data),
    .tx_last(b_tx_last),
    .tx_ready(b_tx_ready),
    .tx_acked(b_tx_acked),
    .tx_naked(b_tx_naked),
    .tx_timeout(b_tx_timeout),
    .identified(b_identified),
    .connected(b_connected),
    .peer_hashed_addr(b_peer_hashed_addr),
    .ev_crc_error(ev_crc_error[1]),
    .ev_nak_received(ev_nak_received[1]),
    .ev_ack_timeout(ev_ack_timeout[1])
  );

  ssp_transport #(
    .RESEQ_DEPTH(RESEQ_DEPTH)
  ) u_transport (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_a_down(lane_a_down),
    .lane_b_down(lane_b_down),
    .a_rx_valid(a_rx_valid),
    .a_rx_data(a_rx_data),
    .a_rx_first(a_rx_first),
    .a_rx_end(a_rx_end),
    .a_rx_good(a_rx_good),
    .a_rx_credit_ok(a_rx_credit_ok),
    .a_rx_credit_granted(a_rx_credit_granted),
    .a_credits_outstanding(a_credits_outstanding),
    .a_tx_req(a_tx_req),
    .a_tx_start(a_tx_start),
    .a_tx_valid(a_tx_valid),
    .a_tx_data(a_tx_data),
    .a_tx_last(a_tx_last),
    .a_tx_ready(a_tx_ready),
    .a_tx_acked(a_tx_acked),
    .a_tx_naked(a_tx_naked),
    .a_tx_timeout(a_tx_timeout),
    .a_identified(a_identified),
    .a_connected(a_connected),
    .a_peer_hashed_addr(a_peer_hashed_addr),
    .b_rx_valid(b_rx_valid),
    .b_rx_data(b_rx_data),
    .b_rx_first(b_rx_first),
    .b_rx_end(b_rx_end),
    .b_rx_good(b_rx_good),
    .b_rx_credit_ok(b_rx_credit_ok),
    .b_rx_credit_granted(b_rx_credit_granted),
    .b_credits_outstanding(b_credits_outstanding),
    .b_tx_req(b_tx_req),
    .b_tx_start(b_tx_start),
    .b_tx_valid(b_tx_valid),
    .b_tx_data(b_tx_data),
    .b_tx_last(b_tx_last),
    .b_tx_ready(b_tx_ready),
    .b_tx_acked(b_tx_acked),
    .b_tx_naked(b_tx_naked),
    .b_tx_timeout(b_tx_timeout),
    .b_identified(b_identified),
    .b_connected(b_connected),
    .b_peer_hashed_addr(b_peer_hashed_addr),
    .a_wr_valid(a_wr_valid),
    .a_wr_ready(a_wr_ready),
    .a_wr_addr(a_wr_addr),
    .a_wr_data(a_wr_data),
    .a_wr_mask(a_wr_mask),
    .b_wr_valid(b_wr_valid),
    .b_wr_ready(b_wr_ready),
    .b_wr_addr(b_wr_addr),
    .b_wr_data(b_wr_data),
    .b_wr_mask(b_wr_mask),
    .rsp_rd_valid(rsp_rd_valid),
    .rsp_rd_ready(rsp_rd_ready),
    .rsp_rd_addr(rsp_rd_addr),
    .rsp_rd_data_valid(rsp_rd_data_valid),
    .rsp_rd_data(rsp_rd_data),
    .cmd_rec_valid(cmd_rec_valid),
    .cmd_rec_ready(cmd_rec_ready),
    .cmd_rec_tag(cmd_rec_tag),
    .cmd_rec_lane(cmd_rec_lane),
    .cmd_rec_length(cmd_rec_length),
    .data_rec_valid(data_rec_valid),
    .data_rec_ready(data_rec_ready),
    .data_rec_tag(data_rec_tag),
    .data_rec_lane(data_rec_lane),
    .data_rec_page(data_rec_page),
    .data_rec_offset(data_rec_offset),
    .data_rec_bytes(data_rec_bytes),
    .abort_rec_valid(abort_rec_valid),
    .abort_rec_ready(abort_rec_ready),
    .abort_rec_tag(abort_rec_tag),
    .abort_rec_lane(abort_rec_lane),
    .rec_done_valid(rec_done_valid),
    .rec_done_type(rec_done_type),
    .rec_done_tag(rec_done_tag),
    .rec_done_page(rec_done_page),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_slot(rsp_slot),
    .rsp_bytes(rsp_bytes),
    .abort_done_valid(abort_done_valid),
    .abort_done_ready(abort_done_ready),
    .abort_done_tag(abort_done_tag),
    .rsp_slot_free_valid(rsp_slot_free_valid),
    .rsp_slot_free(rsp_slot_free),
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .cfg_port_a_addr(cfg_port_a_addr),
    .cfg_port_b_addr(cfg_port_b_addr),
    .ev_command(ev_command),
    .ev_xfer_rdy(ev_xfer_rdy),
    .ev_data_frame(ev_data_frame),
    .ev_task_set_full(ev_task_set_full),
    .ev_data_dropped(ev_data_dropped),
    .tags_in_use(tags_in_use),
    .pages_free(pages_free),
    .reseq_in_use(reseq_in_use)
  );

  ssp_data_buffer u_data_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_a_wr_valid(a_wr_valid),
    .lane_a_wr_ready(a_wr_ready),
    .lane_a_wr_addr(a_wr_addr),
    .lane_a_wr_data(a_wr_data),
    .lane_a_wr_mask(a_wr_mask),
    .lane_b_wr_valid(b_wr_valid),
    .lane_b_wr_ready(b_wr_ready),
    .lane_b_wr_addr(b_wr_addr),
    .lane_b_wr_data(b_wr_data),
    .lane_b_wr_mask(b_wr_mask),
    .rsp_wr_valid(rsp_wr_valid),
    .rsp_wr_ready(rsp_wr_ready),
    .rsp_wr_addr(rsp_wr_addr),
    .rsp_wr_data(rsp_wr_data),
    .rsp_wr_mask(rsp_wr_mask),
    .data_rd_valid(data_rd_valid),
    .data_rd_ready(data_rd_ready),
    .data_rd_addr(data_rd_addr),
    .data_rd_data_valid(data_rd_data_valid),
    .data_rd_data(data_rd_data),
    .rsp_rd_valid(rsp_rd_valid),
    .rsp_rd_ready(rsp_rd_ready),
    .rsp_rd_addr(rsp_rd_addr),
    .rsp_rd_data_valid(rsp_rd_data_valid),
    .rsp_rd_data(rsp_rd_data)
  );

  ssp_target_port u_target_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .backend_idle(backend_idle),
    .cmd_rec_valid(cmd_rec_valid),
    .cmd_rec_ready(cmd_rec_ready),
    .cmd_rec_tag(cmd_rec_tag),
    .cmd_rec_lane(cmd_rec_lane),
    .cmd_rec_length(cmd_rec_length),
    .data_rec_valid(data_rec_valid),
    .data_rec_ready(data_rec_ready),
    .data_rec_tag(data_rec_tag),
    .data_rec_lane(data_rec_lane),
    .data_rec_page(data_rec_page),
    .data_rec_offset(data_rec_offset),
    .data_rec_bytes(data_rec_bytes),
    .abort_rec_valid(abort_rec_valid),
    .abort_rec_ready(abort_rec_ready),
    .abort_rec_tag(abort_rec_tag),
    .abort_rec_lane(abort_rec_lane),
    .rec_done_valid(rec_done_valid),
    .rec_done_type(rec_done_type),
    .rec_done_tag(rec_done_tag),
    .rec_done_page(rec_done_page),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_slot(rsp_slot),
    .rsp_bytes(rsp_bytes),
    .abort_done_valid(abort_done_valid),
    .abort_done_ready(abort_done_ready),
    .abort_done_tag(abort_done_tag),
    .rsp_slot_free_valid(rsp_slot_free_valid),
    .rsp_slot_free(rsp_slot_free),
    .rd_valid(data_rd_valid),
    .rd_ready(data_rd_ready),
    .rd_addr(data_rd_addr),
    .rd_data_valid(data_rd_data_valid),
    .rd_data(data_rd_data),
    .wr_valid(rsp_wr_valid),
    .wr_ready(rsp_wr_ready),
    .wr_addr(rsp_wr_addr),
    .wr_data(rsp_wr_data),
    .wr_mask(rsp_wr_mask),
    .fifo_req_valid(fifo_req_valid),
    .fifo_req_data(fifo_req_data),
    .fifo_req_last(fifo_req_last),
    .fifo_req_rewind(fifo_req_rewind),
    .fifo_req_free(fifo_req_free),
    .fifo_rsp_valid(fifo_rsp_valid),
    .fifo_rsp_data(fifo_rsp_data),
    .fifo_rsp_last(fifo_rsp_last),
    .fifo_rsp_first(fifo_rsp_first),
    .fifo_rsp_pop(fifo_rsp_pop),
    .accepted_records(accepted_records),
    .ev_response_cut(ev_response_cut),
    .ev_record_resent(ev_record_resent)
  );

  ssp_backend_port u_backend_port (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tgt_clk(tgt_clk),
    .tgt_rst_n(tgt_rst_n),
    .tgt_ptr_rst_n(tgt_ptr_rst_n),
    .test_mode(test_mode),
    .be_idle(be_idle),
    .req_valid(fifo_req_valid),
    .req_data(fifo_req_data),
    .req_last(fifo_req_last),
    .req_rewind(fifo_req_rewind),
    .req_free(fifo_req_free),
    .rsp_valid(fifo_rsp_valid),
    .rsp_data(fifo_rsp_data),
    .rsp_last(fifo_rsp_last),
    .rsp_first(fifo_rsp_first),
    .rsp_pop(fifo_rsp_pop),
    .accepted_records(accepted_records),
    .be_req_data(be_req_data),
    .be_req_last(be_req_last),
    .be_req_valid(be_req_valid),
    .be_req_ready(be_req_ready),
    .be_rsp_data(be_rsp_data),
    .be_rsp_last(be_rsp_last),
    .be_rsp_valid(be_rsp_valid),
    .be_rsp_ready(be_rsp_ready)
  );

  ssp_register_file #(
    .RESEQ_DEPTH(RESEQ_DEPTH)
  ) u_registers (
    .hclk(hclk),
    .hresetn(hresetn),
    .hclk_rst_n(hclk_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .cfg_port_a_addr(cfg_port_a_addr),
    .cfg_port_b_addr(cfg_port_b_addr),
    .ev_crc_error(ev_crc_error),
    .ev_nak_received(ev_nak_received),
    .ev_ack_timeout(ev_ack_timeout),
    .ev_command(ev_command),
    .ev_xfer_rdy(ev_xfer_rdy),
    .ev_data_frame(ev_data_frame),
    .ev_task_set_full(ev_task_set_full),
    .ev_data_dropped(ev_data_dropped),
    .ev_response_cut(ev_response_cut),
    .ev_record_resent(ev_record_resent),
    .lane_identified({b_identified, a_identified}),
    .lane_connected({b_connected, a_connected}),
    .lane_a_down(lane_a_down),
    .lane_b_down(lane_b_down),
    .backend_idle(backend_idle),
    .tags_in_use(tags_in_use),
    .pages_free(pages_free),
    .reseq_in_use(reseq_in_use)
  );

  // The scan chains are stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
