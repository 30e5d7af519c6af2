// Receive framing and CRC check

module ssp_rx_framer
  import ssp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        lane_down,
  input  logic        read_valid,
  input  logic [35:0] read_dword,
  input  logic        frame_accept,
  input  logic        peer_locked,
  input  logic [63:0] cfg_sas_addr,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_end,
  output logic        rx_good,
  output logic        frame_end,
  output logic        frame_good,
  output logic        prim_ack,
  output logic        prim_nak,
  output logic        prim_rrdy,
  output logic        prim_open_accept,
  output logic        prim_open_reject,
  output logic        prim_done,
  output logic        prim_close,
  output logic        prim_break,
  output logic        frame_receiving,
  output logic        identify_received,
  output logic        open_received,
  output logic        open_match,
  output logic [63:0] peer_addr,
  output logic        crc_error
);

  localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;
  localparam logic [8:0]  SSP_MAX_DWORDS = 9'd263;
  localparam logic [8:0]  ADDRESS_DWORDS = 9'd8;

  logic [31:0] raw_data;
  logic [3:0]  raw_ctrl;
  logic [7:0]  raw_code;
  logic        raw_primitive;
  logic        raw_data_dword;
  logic        raw_known;
  logic        raw_start;
  logic        raw_end;
  logic [15:0] scramble_state;
  logic [31:0] scramble_mask;
  logic [15:0] scramble_next;

  logic        d_valid;
  logic [31:0] d_data;
  logic        d_data_dword;
  logic        d_sof;
  logic        d_soaf;
  logic        d_eof;
  logic        d_eoaf;
  logic        d_ack;
  logic        d_nak;
  logic        d_rrdy;
  logic        d_open_accept;
  logic        d_open_reject;
  logic        d_done;
  logic        d_close;
  logic        d_break;
  logic        d_invalid;

  logic        in_ssp;
  logic        in_address;
  logic        in_frame;
  logic        deliver;
  logic        frame_bad;
  logic        too_long;
  logic [8:0]  dword_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        pending_valid;
  logic [31:0] pending_data;
  logic        first_pending;
  logic        next_known;
  logic        emit;
  logic [31:0] emit_data;
  logic        data_here;
  logic        end_here;
  logic        cut_here;
  logic        break_here;
  logic        crc_match;
  logic        ssp_good;
  logic        address_good;

  logic        hold_clock;
  logic        pending_load;
  logic        pending_clock;
  logic [2:0]  address_index;
  logic        peer_high_load;
  logic        peer_low_load;
  logic        peer_high_clock;
  logic        peer_low_clock;
  logic [31:0] peer_high;
  logic [31:0] peer_low;
  logic [7:0]  address_type;
  logic        dest_high_match;
  logic        dest_low_match;

  // decode the dword leaving the buffer
  assign raw_data = read_dword[31:0];
  assign raw_ctrl = read_dword[35:32];
  assign raw_code = raw_data[23:16];
  assign raw_primitive = (raw_ctrl == CTRL_PRIM) && (raw_data[31:24] == K28_5) && (raw_data[15:0] == PRIM_FILL);
  assign raw_data_dword = raw_ctrl == 4'b0000;
  assign raw_start = raw_primitive && ((raw_code == P_SOF) || (raw_code == P_SOAF));
  assign raw_end = raw_primitive && ((raw_code == P_EOF) || (raw_code == P_EOAF));

  always_comb begin
    case (raw_code)
      P_ALIGN0, P_ALIGN1, P_ALIGN2, P_ALIGN3, P_NOTIFY,
      P_SOF, P_EOF, P_SOAF, P_EOAF, P_ACK, P_NAK, P_RRDY,
      P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE, P_CLOSE, P_BREAK: raw_known = raw_primitive;
      default: raw_known = 1'b0;
    endcase
  end

  // descramble, restarting at each SOF and SOAF
  ssp_scrambler u_descrambler (
    .state(scramble_state),
    .mask(scramble_mask),
    .next_state(scramble_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble_state <= SCRAMBLE_SEED;
    end else if (read_valid && raw_start) begin
      scramble_state <= SCRAMBLE_SEED;
    end else if (read_valid && raw_data_dword) begin
      scramble_state <= scramble_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_data_dword <= 1'b0;
      d_sof <= 1'b0;
      d_soaf <= 1'b0;
      d_eof <= 1'b0;
      d_eoaf <= 1'b0;
      d_ack <= 1'b0;
      d_nak <= 1'b0;
      d_rrdy <= 1'b0;
      d_open_accept <= 1'b0;
      d_open_reject <= 1'b0;
      d_done <= 1'b0;
      d_close <= 1'b0;
      d_break <= 1'b0;
      d_invalid <= 1'b0;
    end else begin
      d_valid <= read_valid && !lane_down;
      d_data_dword <= raw_data_dword;
      d_sof <= raw_primitive && (raw_code == P_SOF);
      d_soaf <= raw_primitive && (raw_code == P_SOAF);
      d_eof <= raw_primitive && (raw_code == P_EOF);
      d_eoaf <= raw_primitive && (raw_code == P_EOAF);
      d_ack <= raw_primitive && (raw_code == P_ACK);
      d_nak <= raw_primitive && (raw_code == P_NAK);
      d_rrdy <= raw_primitive && (raw_code == P_RRDY);
      d_open_accept <= raw_primitive && (raw_code == P_OPEN_ACCEPT);
      d_open_reject <= raw_primitive && (raw_code == P_OPEN_REJECT);
      d_done <= raw_primitive && (raw_code == P_DONE);
      d_close <= raw_primitive && (raw_code == P_CLOSE);
      d_break <= raw_primitive && (raw_code == P_BREAK);
      d_invalid <= !raw_data_dword && !raw_known;
    end
  end

  always_ff @(posedge clk) begin
    d_data <= raw_data ^ scramble_mask;
  end

  // pass primitives to the connection manager
  assign prim_ack = d_valid && d_ack;
  assign prim_nak = d_valid && d_nak;
  assign prim_rrdy = d_valid && d_rrdy;
  assign prim_open_accept = d_valid && d_open_accept;
  assign prim_open_reject = d_valid && d_open_reject;
  assign prim_done = d_valid && d_done;
  assign prim_close = d_valid && d_close;
  assign prim_break = d_valid && d_break;

  // check the CRC over every data dword
  ssp_crc32 u_crc (
    .crc(crc),
    .data(d_data),
    .next_crc(crc_next)
  );

  assign in_frame = in_ssp || in_address;
  assign data_here = d_valid && d_data_dword && in_frame;
  assign end_here = d_valid && (d_eof || d_eoaf) && in_frame;
  assign cut_here = d_valid && (d_sof || d_soaf) && in_ssp;
  assign break_here = prim_break && in_frame;
  assign frame_receiving = in_ssp || (d_valid && d_sof);
  assign crc_match = crc == CRC_RESIDUE;
  assign ssp_good = crc_match && d_eof && !frame_bad && !too_long && (dword_count != 9'd0);
  assign address_good = crc_match && d_eoaf && !frame_bad && (dword_count == ADDRESS_DWORDS);

  // The last data dword is the CRC and is never passed on. A content dword
  // is passed on once the dword after it is seen, and the last one only when
  // EOF is next in the buffer, so rx_end always follows it by one cycle.
  assign next_known = read_valid && (raw_data_dword || raw_end);
  assign emit = in_frame && !break_here && (data_here ? (hold_valid && next_known) : (pending_valid && next_known));
  assign emit_data = data_here ? hold_data : pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ssp <= 1'b0;
      in_address <= 1'b0;
      deliver <= 1'b0;
      frame_bad <= 1'b0;
      too_long <= 1'b0;
      dword_count <= '0;
      crc <= CRC_SEED;
      hold_valid <= 1'b0;
      pending_valid <= 1'b0;
      first_pending <= 1'b0;
    end else if (lane_down) begin
      in_ssp <= 1'b0;
      in_address <= 1'b0;
      hold_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else if (d_valid && (d_sof || d_soaf)) begin
      in_ssp <= d_sof;
      in_address <= d_soaf;
      deliver <= d_sof && frame_accept;
      frame_bad <= 1'b0;
      too_long <= 1'b0;
      dword_count <= '0;
      crc <= CRC_SEED;
      hold_valid <= 1'b0;
      pending_valid <= 1'b0;
      first_pending <= 1'b1;
    end else if (end_here || break_here) begin
      in_ssp <= 1'b0;
      in_address <= 1'b0;
      hold_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (d_valid && d_invalid && in_frame) begin
        frame_bad <= 1'b1;
      end
      if (data_here) begin
        crc <= crc_next;
        hold_valid <= 1'b1;
        if (dword_count == SSP_MAX_DWORDS) begin
          too_long <= 1'b1;
        end else begin
          dword_count <= dword_count + 9'd1;
        end
        if (hold_valid && !next_known) begin
          pending_valid <= 1'b1;
        end
      end else if (emit) begin
        pending_valid <= 1'b0;
      end
      if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  assign pending_load = data_here && hold_valid && !next_known;

  ssp_clock_gate u_hold_gate (
    .clk(clk),
    .enable(data_here),
    .test_enable(test_mode),
    .gclk(hold_clock)
  );

  ssp_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(test_mode),
    .gclk(pending_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= d_data;
  end

  always_ff @(posedge pending_clock) begin
    pending_data <= hold_data;
  end

  // A frame cut by a new SOF or SOAF, after a lost EOF, is ended as bad, so
  // its credit is returned and the initiator gets a NAK for it. A frame cut
  // by BREAK also ends as bad towards the transport, which frees its tag,
  // but stays out of frame_end, so it gets no answer.
  assign frame_end = (end_here || cut_here) && in_ssp && deliver && !lane_down;
  assign frame_good = ssp_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_end <= 1'b0;
      rx_good <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      rx_valid <= emit && in_ssp && deliver && !lane_down;
      rx_first <= emit && first_pending && in_ssp && deliver && !lane_down;
      rx_end <= frame_end || (break_here && in_ssp && deliver && !lane_down);
      rx_good <= ssp_good;
      crc_error <= (end_here || cut_here) && !lane_down && (in_ssp ? (deliver && !ssp_good) : !address_good);
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= emit_data;
  end

  // capture the address frame fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_index <= '0;
      address_type <= '0;
      dest_high_match <= 1'b0;
      dest_low_match <= 1'b0;
    end else if (d_valid && d_soaf) begin
      address_index <= '0;
    end else if (emit && in_address) begin
      if (address_index != 3'd7) begin
        address_index <= address_index + 3'd1;
      end
      if (address_index == 3'd0) begin
        address_type <= emit_data[31:24];
      end
      if (address_index == 3'd1) begin
        dest_high_match <= emit_data == cfg_sas_addr[63:32];
      end
      if (address_index == 3'd2) begin
        dest_low_match <= emit_data == cfg_sas_addr[31:0];
      end
    end
  end

  // The peer address is taken from IDENTIFY frames only until one is good.
  assign peer_high_load = emit && in_address && (address_index == 3'd3) && (address_type == AF_IDENTIFY) && !peer_locked;
  assign peer_low_load = emit && in_address && (address_index == 3'd4) && (address_type == AF_IDENTIFY) && !peer_locked;

  ssp_clock_gate u_peer_high_gate (
    .clk(clk),
    .enable(peer_high_load),
    .test_enable(test_mode),
    .gclk(peer_high_clock)
  );

  ssp_clock_gate u_peer_low_gate (
    .clk(clk),
    .enable(peer_low_load),
    .test_enable(test_mode),
    .gclk(peer_low_clock)
  );

  always_ff @(posedge peer_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      peer_high <= '0;
    end else begin
      peer_high <= emit_data;
    end
  end

  always_ff @(posedge peer_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      peer_low <= '0;
    end else begin
      peer_low <= emit_data;
    end
  end

  assign peer_addr = {peer_high, peer_low};

  // report good address frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      identify_received <= 1'b0;
      open_received <= 1'b0;
      open_match <= 1'b0;
    end else begin
      identify_received <= end_here && in_address && address_good && (address_type == AF_IDENTIFY) && !lane_down;
      open_received <= end_here && in_address && address_good && (address_type == AF_OPEN) && !lane_down;
      open_match <= dest_high_match && dest_low_match;
    end
  end

endmodule
