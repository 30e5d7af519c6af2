// Core side of the registers

module ssp_core_registers
  import ssp_pkg::*;
#(
  parameter int RESEQ_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // configuration handshake from hclk
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic [1:0]  hclk_lane_enable,
  input  logic [2:0]  hclk_max_burst,
  input  logic [4:0]  hclk_reseq_limit,
  input  logic [19:0] hclk_ack_timeout,
  input  logic [11:0] hclk_done_timeout,
  input  logic [63:0] hclk_port_a_addr,
  input  logic [63:0] hclk_port_b_addr,

  // counter and status fetch from hclk
  input  logic        fetch_req,
  input  logic [4:0]  fetch_index,
  output logic        fetch_ack,
  output logic [31:0] fetch_data,

  // interrupt events to hclk
  output logic [8:0]  irq_req,
  input  logic [8:0]  irq_ack,
  output logic        core_active,

  // configuration
  output logic [1:0]  cfg_lane_enable,
  output logic [2:0]  cfg_max_burst,
  output logic [4:0]  cfg_reseq_limit,
  output logic [19:0] cfg_ack_timeout,
  output logic [11:0] cfg_done_timeout,
  output logic [63:0] cfg_port_a_addr,
  output logic [63:0] cfg_port_b_addr,

  // events
  input  logic [1:0]  ev_crc_error,
  input  logic [1:0]  ev_nak_received,
  input  logic [1:0]  ev_ack_timeout,
  input  logic [1:0]  ev_command,
  input  logic [1:0]  ev_xfer_rdy,
  input  logic [1:0]  ev_data_frame,
  input  logic [1:0]  ev_task_set_full,
  input  logic [1:0]  ev_data_dropped,
  input  logic        ev_response_cut,
  input  logic        ev_record_resent,

  // status
  input  logic [1:0]  lane_identified,
  input  logic [1:0]  lane_connected,
  input  logic        lane_a_down,
  input  logic        lane_b_down,
  input  logic        backend_idle,
  input  logic [6:0]  tags_in_use,
  input  logic [3:0]  pages_free,
  input  logic [4:0]  reseq_in_use
);

  localparam int COUNTERS = 10;

  logic               cfg_req_seen;
  logic               cfg_load;
  logic               cfg_clk;
  logic               fetch_req_seen;
  logic [8:0]         irq_ack_seen;
  logic [8:0]         irq_pending;
  logic [8:0]         irq_event;
  logic               lane_a_down_last;
  logic               lane_b_down_last;
  logic               backend_idle_last;
  logic [1:0]         event_pair [COUNTERS];
  logic [1:0]         event_held [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0]        counter [COUNTERS];
  logic [31:0]        status_word;
  logic [31:0]        selected;

  // handshake requests from hclk
  ssp_sync #(
    .WIDTH(11)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({irq_ack, fetch_req, cfg_req}),
    .q({irq_ack_seen, fetch_req_seen, cfg_req_seen})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // configuration copy
  assign cfg_load = cfg_req_seen && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_load) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // Gates of flops with a reset value also open in reset, for a simulator
  // that starts with the reset already low and so sees no reset edge.
  ssp_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_load || !rst_n),
    .test_enable(test_mode),
    .gclk(cfg_clk)
  );

  // The hclk values are held still from request to acknowledge, so they
  // are sampled here without a synchronizer.
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable <= 2'b11;
      cfg_max_burst <= DEFAULT_MAX_BURST;
      cfg_reseq_limit <= 5'(RESEQ_DEPTH);
      cfg_ack_timeout <= DEFAULT_ACK_TIMEOUT;
      cfg_done_timeout <= DEFAULT_DONE_TIMEOUT;
      cfg_port_a_addr <= DEFAULT_PORT_A_ADDR;
      cfg_port_b_addr <= DEFAULT_PORT_B_ADDR;
    end else begin
      cfg_lane_enable <= hclk_lane_enable;
      cfg_max_burst <= hclk_max_burst;
      cfg_reseq_limit <= hclk_reseq_limit;
      cfg_ack_timeout <= hclk_ack_timeout;
      cfg_done_timeout <= hclk_done_timeout;
      cfg_port_a_addr <= hclk_port_a_addr;
      cfg_port_b_addr <= hclk_port_b_addr;
    end
  end

  // register the events before counting
  assign event_pair[0] = ev_command;
  assign event_pair[1] = ev_xfer_rdy;
  assign event_pair[2] = ev_data_frame;
  assign event_pair[3] = ev_crc_error;
  assign event_pair[4] = ev_nak_received;
  assign event_pair[5] = ev_ack_timeout;
  assign event_pair[6] = ev_task_set_full;
  assign event_pair[7] = {1'b0, ev_response_cut};
  assign event_pair[8] = ev_data_dropped;
  assign event_pair[9] = {1'b0, ev_record_resent};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        event_held[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        event_held[index] <= event_pair[index];
      end
    end
  end

  // counters, each behind its own clock gate
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(event_held[index] != 2'b00 || !rst_n),
      .test_enable(test_mode),
      .gclk(counter_clk[index])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + {30'd0, event_held[index][1] & event_held[index][0], event_held[index][1] ^ event_held[index][0]};
      end
    end

    assign counter[index] = count;
  end

  // status word
  assign status_word = {3'd0, reseq_in_use, 4'd0, pages_free, 1'b0, tags_in_use, 2'd0, 1'b0, backend_idle, lane_connected, lane_identified};

  // fetch for an hclk read
  always_comb begin
    selected = '0;
    if (fetch_index == R_STATUS[6:2]) begin
      selected = status_word;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (fetch_index == 5'(R_CNT_COMMANDS[6:2] + 5'(index))) begin
        selected = counter[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ack <= 1'b0;
    end else if (fetch_req_seen && !fetch_ack) begin
      fetch_ack <= 1'b1;
    end else if (!fetch_req_seen) begin
      fetch_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req_seen && !fetch_ack) begin
      fetch_data <= selected;
    end
  end

  // interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_down_last <= 1'b1;
      lane_b_down_last <= 1'b1;
      backend_idle_last <= 1'b1;
    end else begin
      lane_a_down_last <= lane_a_down;
      lane_b_down_last <= lane_b_down;
      backend_idle_last <= backend_idle;
    end
  end

  assign irq_event[IRQ_CRC_ERROR] = |ev_crc_error;
  assign irq_event[IRQ_NAK_RECEIVED] = |ev_nak_received;
  assign irq_event[IRQ_ACK_TIMEOUT] = |ev_ack_timeout;
  assign irq_event[IRQ_LANE_A_LOST] = lane_a_down && !lane_a_down_last;
  assign irq_event[IRQ_LANE_B_LOST] = lane_b_down && !lane_b_down_last;
  assign irq_event[IRQ_BACKEND_IDLE] = backend_idle && !backend_idle_last;
  assign irq_event[IRQ_RESPONSE_CUT] = ev_response_cut;
  assign irq_event[IRQ_TASK_SET_FULL] = |ev_task_set_full;
  assign irq_event[IRQ_DATA_DROPPED] = |ev_data_dropped;

  // Each bit is a four-phase request, so a core reset only lowers it and
  // never looks like an event on hclk. Events in between are merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= '0;
      irq_req <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (!irq_req[bit_index] && !irq_ack_seen[bit_index] && (irq_pending[bit_index] || irq_event[bit_index])) begin
          irq_req[bit_index] <= 1'b1;
          irq_pending[bit_index] <= 1'b0;
        end else begin
          if (irq_req[bit_index] && irq_ack_seen[bit_index]) begin
            irq_req[bit_index] <= 1'b0;
          end
          if (irq_event[bit_index]) begin
            irq_pending[bit_index] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
