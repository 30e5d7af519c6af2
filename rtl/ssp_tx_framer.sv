// Transmit framing

module ssp_tx_framer
  import ssp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        lane_down,
  input  logic [63:0] cfg_sas_addr,
  input  logic [63:0] peer_addr,
  input  logic        ack_nak_request,
  input  logic        ack_nak_negative,
  input  logic        open_answer_request,
  input  logic        open_answer_accept,
  input  logic        rrdy_request,
  input  logic        close_request,
  input  logic        break_request,
  input  logic        done_request,
  input  logic        address_request,
  input  logic        address_open,
  input  logic        frame_permit,
  input  logic        tx_req,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  output logic        tx_ready,
  output logic        tx_start,
  output logic        take_ack_nak,
  output logic        take_open_answer,
  output logic        take_rrdy,
  output logic        take_close,
  output logic        take_break,
  output logic        take_done,
  output logic        take_address,
  output logic        address_sent,
  output logic        take_frame,
  output logic        frame_sent,
  output logic [31:0] phy_tx_data,
  output logic [3:0]  phy_tx_ctrl
);

  localparam logic [10:0] ALIGN_SPACING = 11'd2045;

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    CRC_DWORD,
    END_DWORD
  } frame_state_t;

  frame_state_t state;

  logic        address_mode;
  logic        address_kind_open;
  logic [2:0]  address_index;
  logic        body_started;
  logic        discard;
  logic [10:0] align_count;
  logic [1:0]  align_left;
  logic [1:0]  align_code;
  logic [15:0] scramble_state;
  logic [31:0] scramble_mask;
  logic [15:0] scramble_next;
  logic [31:0] crc;
  logic [31:0] crc_next;

  logic        slot_free;
  logic        idle_slot;
  logic        frame_slot;
  logic        insert_ok;
  logic        inserting;
  logic        frame_dword;
  logic        start_wanted;
  logic        send_content;
  logic        frame_ready;
  logic        take_data;
  logic        fill;
  logic        send_check;
  logic        send_end;
  logic        last_content;
  logic        send_align;
  logic [31:0] address_dword;
  logic [31:0] address_next;
  logic        address_load;
  logic        address_clock;
  logic [31:0] content;
  logic [31:0] scrambled;
  logic        send_primitive;
  logic [7:0]  primitive_code;

  // choose this cycle's dword; BREAK goes first and cuts any frame
  assign take_break = break_request && !lane_down && (align_left == 2'd0);
  assign slot_free = !lane_down && (align_left == 2'd0) && !break_request;
  assign idle_slot = slot_free && (state == IDLE);
  assign frame_slot = slot_free && (state != IDLE);
  // ACK, NAK and RRDY go into SSP frames only, because an address frame is
  // sent outside the connection that they belong to.
  assign insert_ok = body_started && !address_mode && ((state == BODY) || (state == CRC_DWORD));
  assign inserting = frame_slot && insert_ok && (ack_nak_request || rrdy_request);
  assign start_wanted = tx_req && frame_permit;

  assign take_ack_nak = ack_nak_request && (idle_slot || (frame_slot && insert_ok));
  assign take_open_answer = idle_slot && !ack_nak_request && open_answer_request;
  assign take_rrdy = rrdy_request && !ack_nak_request && ((idle_slot && !open_answer_request) || (frame_slot && insert_ok));
  assign take_frame = idle_slot && !ack_nak_request && !open_answer_request && !rrdy_request && start_wanted;
  assign take_close = idle_slot && !ack_nak_request && !open_answer_request && !rrdy_request && !start_wanted && close_request;
  assign take_done = idle_slot && !ack_nak_request && !open_answer_request && !rrdy_request && !start_wanted && !close_request && done_request;
  assign take_address = idle_slot && !ack_nak_request && !open_answer_request && !rrdy_request && !start_wanted && !close_request && !done_request && address_request;

  assign frame_dword = frame_slot && !inserting;
  assign frame_ready = frame_dword && (state == BODY) && !address_mode;
  assign tx_ready = frame_ready || discard;
  assign take_data = frame_ready && tx_valid;
  assign fill = frame_ready && !tx_valid;
  assign send_content = take_data || (frame_dword && (state == BODY) && address_mode);
  assign send_check = frame_dword && (state == CRC_DWORD);
  assign send_end = frame_dword && (state == END_DWORD);
  assign last_content = address_mode ? (address_index == 3'd6) : tx_last;
  assign send_align = !lane_down && ((align_left != 2'd0) || fill);

  assign address_sent = send_end && address_mode;
  assign frame_sent = send_end && !address_mode;

  // Stage the next address frame dword in a register, which keeps the
  // address multiplexer out of the CRC path.
  always_comb begin
    case (address_index)
      3'd0: address_next = address_kind_open ? peer_addr[63:32] : 32'h0;
      3'd1: address_next = address_kind_open ? peer_addr[31:0] : 32'h0;
      3'd2: address_next = cfg_sas_addr[63:32];
      3'd3: address_next = cfg_sas_addr[31:0];
      default: address_next = 32'h0;
    endcase
  end

  assign address_load = take_address || (send_content && address_mode);

  ssp_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(test_mode),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (take_address) begin
      address_dword <= {(address_open ? AF_OPEN : AF_IDENTIFY), 24'h0};
    end else begin
      address_dword <= address_next;
    end
  end

  assign content = address_mode ? address_dword : tx_data;

  // extend the CRC and scramble
  ssp_crc32 u_crc (
    .crc(crc),
    .data(content),
    .next_crc(crc_next)
  );

  ssp_scrambler u_scrambler (
    .state(scramble_state),
    .mask(scramble_mask),
    .next_state(scramble_next)
  );

  assign scrambled = (send_check ? ~crc : content) ^ scramble_mask;

  // step through the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address_mode <= 1'b0;
      address_kind_open <= 1'b0;
      address_index <= '0;
      body_started <= 1'b0;
      crc <= CRC_SEED;
      scramble_state <= SCRAMBLE_SEED;
    end else if (lane_down) begin
      state <= IDLE;
      address_mode <= 1'b0;
      body_started <= 1'b0;
    end else if (take_break) begin
      state <= IDLE;
      address_mode <= 1'b0;
    end else if (take_frame || take_address) begin
      state <= BODY;
      address_mode <= take_address;
      address_kind_open <= address_open;
      address_index <= '0;
      body_started <= 1'b0;
      crc <= CRC_SEED;
      scramble_state <= SCRAMBLE_SEED;
    end else if (send_content) begin
      body_started <= 1'b1;
      address_index <= address_index + 3'd1;
      crc <= crc_next;
      scramble_state <= scramble_next;
      if (last_content) begin
        state <= CRC_DWORD;
      end
    end else if (send_check) begin
      state <= END_DWORD;
    end else if (send_end) begin
      state <= IDLE;
      address_mode <= 1'b0;
    end
  end

  // A frame cut by BREAK in its body is drained from the transport and
  // not sent, so the transport's frame ends as usual.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (lane_down) begin
      discard <= 1'b0;
    end else if (take_break) begin
      discard <= discard || ((state == BODY) && !address_mode);
    end else if (tx_valid && tx_last) begin
      discard <= 1'b0;
    end
  end

  // insert two ALIGNs after every 2,046 other dwords
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_count <= '0;
      align_left <= '0;
      align_code <= '0;
    end else if (lane_down) begin
      align_count <= '0;
      align_left <= '0;
    end else begin
      if (send_align) begin
        align_code <= align_code + 2'd1;
      end
      if (align_left != 2'd0) begin
        align_left <= align_left - 2'd1;
      end else if (!fill) begin
        if (align_count == ALIGN_SPACING) begin
          align_count <= '0;
          align_left <= 2'd2;
        end else begin
          align_count <= align_count + 11'd1;
        end
      end
    end
  end

  // pick the primitive code
  always_comb begin
    send_primitive = 1'b1;
    primitive_code = P_ALIGN0 + {6'd0, align_code};
    if (send_align) begin
      primitive_code = P_ALIGN0 + {6'd0, align_code};
    end else if (take_break) begin
      primitive_code = P_BREAK;
    end else if (take_ack_nak) begin
      primitive_code = ack_nak_negative ? P_NAK : P_ACK;
    end else if (take_rrdy) begin
      primitive_code = P_RRDY;
    end else if (take_open_answer) begin
      primitive_code = open_answer_accept ? P_OPEN_ACCEPT : P_OPEN_REJECT;
    end else if (take_frame) begin
      primitive_code = P_SOF;
    end else if (take_close) begin
      primitive_code = P_CLOSE;
    end else if (take_done) begin
      primitive_code = P_DONE;
    end else if (take_address) begin
      primitive_code = P_SOAF;
    end else if (send_end) begin
      primitive_code = address_mode ? P_EOAF : P_EOF;
    end else begin
      send_primitive = 1'b0;
    end
  end

  // register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
      phy_tx_ctrl <= '0;
      tx_start <= 1'b0;
    end else begin
      tx_start <= take_frame;
      if (send_primitive) begin
        phy_tx_data <= {K28_5, primitive_code, PRIM_FILL};
        phy_tx_ctrl <= CTRL_PRIM;
      end else if (send_content || send_check) begin
        phy_tx_data <= scrambled;
        phy_tx_ctrl <= 4'b0000;
      end else begin
        phy_tx_data <= '0;
        phy_tx_ctrl <= 4'b0000;
      end
    end
  end

endmodule
