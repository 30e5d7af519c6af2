// SSP proxy reference model

`timescale 1ns/1ps

package ssp_ref_model;

  // primitive codes
  localparam logic [7:0] P_ALIGN0 = 8'h01;
  localparam logic [7:0] P_ALIGN3 = 8'h04;
  localparam logic [7:0] P_NOTIFY = 8'h05;
  localparam logic [7:0] P_SOF = 8'h10;
  localparam logic [7:0] P_EOF = 8'h11;
  localparam logic [7:0] P_SOAF = 8'h12;
  localparam logic [7:0] P_EOAF = 8'h13;
  localparam logic [7:0] P_ACK = 8'h20;
  localparam logic [7:0] P_NAK = 8'h21;
  localparam logic [7:0] P_RRDY = 8'h22;
  localparam logic [7:0] P_OPEN_ACCEPT = 8'h30;
  localparam logic [7:0] P_OPEN_REJECT = 8'h31;
  localparam logic [7:0] P_DONE = 8'h32;
  localparam logic [7:0] P_CLOSE = 8'h33;
  localparam logic [7:0] P_BREAK = 8'h34;

  localparam logic [3:0] CTRL_PRIMITIVE = 4'b1000;
  localparam logic [3:0] CTRL_DATA = 4'b0000;

  // address and SSP frame types
  localparam logic [7:0] AF_IDENTIFY = 8'h00;
  localparam logic [7:0] AF_OPEN = 8'h01;
  localparam logic [7:0] FT_DATA = 8'h01;
  localparam logic [7:0] FT_XFER_RDY = 8'h05;
  localparam logic [7:0] FT_COMMAND = 8'h06;
  localparam logic [7:0] FT_RESPONSE = 8'h07;
  localparam logic [7:0] FT_TASK = 8'h16;

  // operation codes and status
  localparam logic [7:0] OP_TEST_UNIT_READY = 8'h00;
  localparam logic [7:0] OP_WRITE10 = 8'h2A;
  localparam logic [7:0] OP_WRITE16 = 8'h8A;
  localparam logic [7:0] STATUS_TASK_SET_FULL = 8'h28;

  // backend record types
  localparam logic [3:0] REC_COMMAND = 4'd1;
  localparam logic [3:0] REC_DATA = 4'd2;
  localparam logic [3:0] REC_ABORT = 4'd3;
  localparam logic [3:0] REC_RESPONSE = 4'd4;
  localparam logic [3:0] REC_ABORT_DONE = 4'd5;

  // sizes and limits
  localparam int TAGS = 64;
  localparam int DATA_PAGES = 12;
  localparam int PAGE_BYTES = 1024;
  localparam int CREDIT_MAX = 2;
  localparam int MAX_CONTENT_DWORDS = 262;
  localparam int ALIGN_INTERVAL = 2046;
  localparam int ACK_LATENCY_LIMIT = 16;
  localparam int TURNAROUND_LIMIT = 24;
  localparam int READY_LIMIT_RX_CYCLES = 256;
  localparam int RESPONSE_MAX_BYTES = 128;
  localparam int CLOSE_BOUND_FLOOR = 64;
  localparam int CLOSE_DRAIN_LIMIT = 64;
  localparam int BREAK_ANSWER_LIMIT = 16;
  localparam int REOPEN_LIMIT = 64;

  // register offsets
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CONTROL = 12'h004;
  localparam logic [11:0] R_MAX_BURST = 12'h008;
  localparam logic [11:0] R_RESEQ_LIMIT = 12'h00C;
  localparam logic [11:0] R_ACK_TIMEOUT = 12'h010;
  localparam logic [11:0] R_DONE_TIMEOUT = 12'h014;
  localparam logic [11:0] R_PORT_A_ADDR_LO = 12'h018;
  localparam logic [11:0] R_PORT_A_ADDR_HI = 12'h01C;
  localparam logic [11:0] R_PORT_B_ADDR_LO = 12'h020;
  localparam logic [11:0] R_PORT_B_ADDR_HI = 12'h024;
  localparam logic [11:0] R_STATUS = 12'h040;
  localparam logic [11:0] R_IRQ_STATUS = 12'h044;
  localparam logic [11:0] R_IRQ_ENABLE = 12'h048;
  localparam logic [11:0] R_COMMANDS = 12'h050;
  localparam logic [11:0] R_XFER_RDYS = 12'h054;
  localparam logic [11:0] R_DATA_FRAMES = 12'h058;
  localparam logic [11:0] R_CRC_ERRORS = 12'h05C;
  localparam logic [11:0] R_NAKS_RECEIVED = 12'h060;
  localparam logic [11:0] R_ACK_TIMEOUTS = 12'h064;
  localparam logic [11:0] R_TASK_SET_FULL = 12'h068;
  localparam logic [11:0] R_RESPONSES_CUT = 12'h06C;
  localparam logic [11:0] R_DATA_DROPPED = 12'h070;
  localparam logic [11:0] R_RECORDS_RESENT = 12'h074;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h5353_5001;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] MAX_BURST_RESET = 32'd4;
  localparam logic [31:0] ACK_TIMEOUT_RESET = 32'd150000;
  localparam logic [31:0] DONE_TIMEOUT_RESET = 32'd64;
  localparam logic [63:0] PORT_A_ADDR_RESET = 64'h5000_C500_1234_5670;
  localparam logic [63:0] PORT_B_ADDR_RESET = 64'h5000_C500_1234_5671;
  localparam int RESEQ_LIMIT_MIN = 8;
  localparam int RESEQ_DEPTH_MAX = 24;

  // interrupt bits
  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_NAK_RECEIVED = 1;
  localparam int IRQ_ACK_TIMEOUT = 2;
  localparam int IRQ_PORT_A_LOST = 3;
  localparam int IRQ_PORT_B_LOST = 4;
  localparam int IRQ_BACKEND_IDLE = 5;
  localparam int IRQ_RESPONSE_CUT = 6;
  localparam int IRQ_TASK_SET_FULL = 7;
  localparam int IRQ_DATA_DROPPED = 8;

  // initiator addresses
  localparam logic [63:0] INITIATOR_A_ADDR = 64'h5000_C500_A1A1_0001;
  localparam logic [63:0] INITIATOR_B_ADDR = 64'h5000_C500_B2B2_0002;

  // error reporting
  int errors = 0;
  int error_limit = 20;
  bit stop_requested = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("[%0t] BENCH FAIL %s", $realtime, message);
    if (errors >= error_limit) stop_requested = 1;
  endfunction

  // primitive dword
  function automatic logic [31:0] primitive_dword(logic [7:0] code);
    return {8'hBC, code, 16'h4A4A};
  endfunction

  function automatic bit is_primitive(logic [31:0] data, logic [3:0] ctrl);
    return ctrl == CTRL_PRIMITIVE && data[31:24] == 8'hBC && data[15:0] == 16'h4A4A;
  endfunction

  function automatic bit known_code(logic [7:0] code);
    case (code)
      8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h10, 8'h11, 8'h12, 8'h13,
      8'h20, 8'h21, 8'h22, 8'h30, 8'h31, 8'h32, 8'h33, 8'h34: return 1;
      default: return 0;
    endcase
  endfunction

  // CRC over one content dword
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(logic [31:0] content[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (content[i]) crc = crc_step(crc, content[i]);
    return ~crc;
  endfunction

  // scrambler mask for one data dword, and the state that follows it
  function automatic logic [31:0] scramble_mask(logic [15:0] state);
    logic [31:0] mask;
    logic feedback;
    for (int i = 0; i < 32; i++) begin
      mask[i] = state[15];
      feedback = state[15] ^ state[14] ^ state[12] ^ state[3];
      state = {state[14:0], feedback};
    end
    return mask;
  endfunction

  function automatic logic [15:0] scramble_next(logic [15:0] state);
    logic feedback;
    for (int i = 0; i < 32; i++) begin
      feedback = state[15] ^ state[14] ^ state[12] ^ state[3];
      state = {state[14:0], feedback};
    end
    return state;
  endfunction

  // write data and response payload patterns
  function automatic logic [31:0] data_dword(int unsigned serial, int unsigned offset);
    logic [31:0] x;
    x = serial * 32'h9E37_79B1 ^ offset * 32'h85EB_CA77 ^ 32'h5A5A_0F0F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [7:0] response_byte(int unsigned serial, int index);
    logic [31:0] word;
    if (index == 11) return 8'h00;
    word = data_dword(serial ^ 32'h00C0_FFEE, index);
    return word[7:0];
  endfunction

  // record header
  function automatic logic [63:0] record_header(logic [3:0] kind, bit lane, logic [5:0] index,
                                                logic [15:0] length, logic [31:0] offset);
    return {kind, lane, 1'b0, index, 4'h0, length, offset};
  endfunction

  // register map
  function automatic bit register_mapped(logic [11:0] address);
    case (address)
      R_ID, R_CONTROL, R_MAX_BURST, R_RESEQ_LIMIT, R_ACK_TIMEOUT, R_DONE_TIMEOUT,
      R_PORT_A_ADDR_LO, R_PORT_A_ADDR_HI, R_PORT_B_ADDR_LO, R_PORT_B_ADDR_HI,
      R_STATUS, R_IRQ_STATUS, R_IRQ_ENABLE, R_COMMANDS, R_XFER_RDYS, R_DATA_FRAMES,
      R_CRC_ERRORS, R_NAKS_RECEIVED, R_ACK_TIMEOUTS, R_TASK_SET_FULL,
      R_RESPONSES_CUT, R_DATA_DROPPED, R_RECORDS_RESENT: return 1;
      default: return 0;
    endcase
  endfunction

  // value read back after writing a configuration register
  function automatic logic [31:0] config_readback(logic [11:0] address, logic [31:0] value,
                                                  int reseq_depth);
    int field;
    case (address)
      R_CONTROL: return value & 32'h3;
      R_MAX_BURST: begin
        field = value[2:0];
        if (field == 0) field = 1;
        if (field > 4) field = 4;
        return field;
      end
      R_RESEQ_LIMIT: begin
        field = value[4:0];
        if (field < RESEQ_LIMIT_MIN) field = RESEQ_LIMIT_MIN;
        if (field > reseq_depth) field = reseq_depth;
        return field;
      end
      R_ACK_TIMEOUT: return value & 32'h000F_FFFF;
      R_DONE_TIMEOUT: return value & 32'h0000_0FFF;
      R_PORT_A_ADDR_LO, R_PORT_A_ADDR_HI, R_PORT_B_ADDR_LO, R_PORT_B_ADDR_HI: return value;
      R_IRQ_ENABLE: return value & 32'h1FF;
      default: return 32'h0;
    endcase
  endfunction

  // how a bench initiator answers the target's CLOSE and BREAK
  typedef enum int {CLOSE_ANSWER, CLOSE_DROP, CLOSE_IGNORE} close_answer_e;
  typedef enum int {REPLY_NOW, REPLY_LATE, REPLY_NEVER} break_reply_e;

  typedef logic [31:0] information_unit_t[7];

  // one command as the bench follows it
  typedef enum int {
    CMD_QUEUED, CMD_SENT, CMD_TASK_SET_FULL, CMD_DONE, CMD_LOST
  } command_state_e;

  class ssp_command;
    int unsigned serial;
    bit lane;
    logic [15:0] tag;
    logic [7:0] opcode;
    int unsigned length;
    command_state_e state = CMD_QUEUED;
    int frame_bytes = 1024;

    // initiator side
    realtime eof_time = 0;
    int next_burst_offset = 0;
    int burst_offset = -1;
    int burst_length = 0;
    logic [15:0] transfer_tag = 0;
    bit burst_valid = 0;
    int send_offset = 0;
    int target_offset = 0;
    int xfer_rdys = 0;
    realtime first_xfer_rdy_time = 0;
    bit retransmit_expected = 0;
    int acked_bytes = 0;
    bit response_ack_sent = 0;
    bit lost_after_response = 0;
    bit reset_lost = 0;
    bit turnaround_valid = 0;
    bit hold = 0;
    int eof_connection = 0;
    bit response_retransmit_expected = 0;
    bit response_retransmit_either = 0;
    realtime done_time = 0;
    realtime lost_time = 0;
    realtime abort_done_time = 0;
    realtime next_xfer_rdy_time = 0;
    int retries = 0;

    // backend side
    int index = -1;
    int command_records = 0;
    int data_next = 0;
    int abort_records = 0;
    bit response_sent = 0;
    realtime response_sent_time = 0;
    bit response_planned = 0;
    int response_length = 0;
    bit abort_done_sent = 0;
    bit index_busy = 0;

    function new(int unsigned serial, bit lane, logic [15:0] tag, logic [7:0] opcode,
                 int unsigned length);
      this.serial = serial;
      this.lane = lane;
      this.tag = tag;
      this.opcode = opcode;
      this.length = length;
    endfunction

    function bit has_data();
      return (opcode == OP_WRITE10 || opcode == OP_WRITE16) && length > 0;
    endfunction

    // COMMAND information unit, byte 0 first
    function information_unit_t information_unit();
      information_unit_t iu;
      logic [7:0] bytes[28];
      int unsigned blocks = length / 512;
      foreach (bytes[i]) bytes[i] = 8'h00;
      bytes[4] = serial[31:24];
      bytes[5] = serial[23:16];
      bytes[6] = serial[15:8];
      bytes[7] = serial[7:0];
      bytes[12] = opcode;
      if (opcode == OP_WRITE10) begin
        bytes[14] = serial[31:24];
        bytes[15] = serial[23:16];
        bytes[16] = serial[15:8];
        bytes[17] = serial[7:0];
        bytes[19] = blocks[15:8];
        bytes[20] = blocks[7:0];
      end else if (opcode == OP_WRITE16) begin
        bytes[18] = serial[31:24];
        bytes[19] = serial[23:16];
        bytes[20] = serial[15:8];
        bytes[21] = serial[7:0];
        bytes[22] = blocks[31:24];
        bytes[23] = blocks[23:16];
        bytes[24] = blocks[15:8];
        bytes[25] = blocks[7:0];
      end
      for (int i = 0; i < 7; i++) iu[i] = {bytes[4*i], bytes[4*i+1], bytes[4*i+2], bytes[4*i+3]};
      return iu;
    endfunction
  endclass

  // one frame sent by an initiator
  class ssp_frame;
    bit address;
    logic [7:0] kind;
    logic [31:0] content[$];
    ssp_command command;
    int offset = 0;
    int bytes = 0;
    logic [15:0] transfer_tag = 0;
    int flip_dword = -1;
    bit invalid_dword = 0;
    bit damaged = 0;
    bit lose_ack = 0;
    bit late_copy = 0;
    realtime eof_time = 0;

    function bit bad();
      return flip_dword >= 0 || invalid_dword || content.size() > MAX_CONTENT_DWORDS;
    endfunction

    function ssp_frame copy();
      ssp_frame other = new();
      other.address = address;
      other.kind = kind;
      other.content = content;
      other.command = command;
      other.offset = offset;
      other.bytes = bytes;
      other.transfer_tag = transfer_tag;
      return other;
    endfunction
  endclass

  // state that the initiators, backend and runs all see
  class ssp_model;
    ssp_command commands[int unsigned];
    ssp_command by_index[TAGS];
    int unsigned next_serial = 1;
    int max_burst = 4;
    int ack_timeout = 150000;
    int done_timeout = 64;
    int reseq_depth = 16;
    bit exact_bursts = 0;
    logic [63:0] port_addr[2];
    logic [9:0] last_generation[TAGS];
    bit generation_known[TAGS];
    int unsigned last_index_serial[TAGS];

    // event counts for the counters
    int unsigned count_commands;
    int unsigned count_xfer_rdys;
    int unsigned count_data_frames;
    int unsigned count_crc_errors;
    int unsigned count_naks_received;
    int unsigned count_ack_timeouts;
    int unsigned count_task_set_full;
    int unsigned count_responses_cut;
    int unsigned count_data_dropped;
    bit counters_exact = 1;

    // backend figures
    longint unsigned data_beats = 0;
    int unsigned duplicate_records = 0;
    int unsigned records_accepted = 0;

    function new();
      port_addr[0] = PORT_A_ADDR_RESET;
      port_addr[1] = PORT_B_ADDR_RESET;
      foreach (by_index[i]) begin
        by_index[i] = null;
        generation_known[i] = 0;
        last_index_serial[i] = 0;
      end
    endfunction

    function ssp_command new_command(bit lane, logic [15:0] tag, logic [7:0] opcode,
                                     int unsigned length);
      ssp_command command = new(next_serial, lane, tag, opcode, length);
      commands[next_serial] = command;
      next_serial++;
      return command;
    endfunction

    function ssp_command find(int unsigned serial);
      if (commands.exists(serial)) return commands[serial];
      return null;
    endfunction

    // a reset of the core domain forgets every command
    function void core_reset();
      foreach (commands[serial]) begin
        ssp_command command = commands[serial];
        if (command.state == CMD_SENT) begin
          command.state = CMD_LOST;
          command.reset_lost = 1;
        end
        if (command.state == CMD_LOST && command.abort_records == 0) command.reset_lost = 1;
        command.index_busy = 0;
      end
      foreach (by_index[i]) begin
        by_index[i] = null;
        generation_known[i] = 0;
      end
      counters_exact = 0;
    endfunction

    // close bound after the target's DONE and in its CLOSE wait
    function int close_bound();
      return ack_timeout > CLOSE_BOUND_FLOOR ? ack_timeout : CLOSE_BOUND_FLOOR;
    endfunction

    // XFER_RDY against the command and the burst rules
    function void check_xfer_rdy(ssp_command command, int offset, int length, logic [15:0] transfer_tag);
      int burst_end = offset + length;
      int index = transfer_tag[5:0];
      logic [9:0] generation = transfer_tag[15:6];
      string name = $sformatf("serial %0d lane %0d tag 0x%04h", command.serial, command.lane, command.tag);
      if (!command.has_data()) begin
        fail($sformatf("XFER_RDY for a command without data (%s)", name));
        return;
      end
      if (command.retransmit_expected && command.burst_offset >= 0) begin
        if (offset != command.burst_offset || length != command.burst_length)
          fail($sformatf("XFER_RDY sent again with offset %0d length %0d, first was %0d length %0d (%s)",
                         offset, length, command.burst_offset, command.burst_length, name));
        if (index != command.transfer_tag[5:0])
          fail($sformatf("XFER_RDY sent again with index %0d, first was %0d (%s)", index,
                         command.transfer_tag[5:0], name));
        if (generation != command.transfer_tag[15:6] + 10'd1)
          fail($sformatf("XFER_RDY sent again with generation %0d after %0d (%s)", generation,
                         command.transfer_tag[15:6], name));
        command.next_burst_offset = burst_end;
      end else begin
        if (offset != command.next_burst_offset)
          fail($sformatf("XFER_RDY offset %0d, expected %0d (%s)", offset, command.next_burst_offset, name));
        if (length <= 0 || length > max_burst * PAGE_BYTES)
          fail($sformatf("XFER_RDY length %0d with MAX_BURST %0d (%s)", length, max_burst, name));
        if (exact_bursts && length != ((command.length - offset < max_burst * PAGE_BYTES) ?
                                       command.length - offset : max_burst * PAGE_BYTES))
          fail($sformatf("XFER_RDY length %0d with MAX_BURST %0d and pages free (%s)", length, max_burst, name));
        if (burst_end > command.length)
          fail($sformatf("XFER_RDY ends at %0d beyond the write length %0d (%s)", burst_end,
                         command.length, name));
        if (offset % PAGE_BYTES != 0 || (burst_end != command.length && burst_end % PAGE_BYTES != 0))
          fail($sformatf("XFER_RDY offset %0d length %0d not on page boundaries (%s)", offset, length, name));
        if (command.burst_offset >= 0 && index != command.transfer_tag[5:0])
          fail($sformatf("XFER_RDY index %0d changed from %0d (%s)", index, command.transfer_tag[5:0], name));
        if (command.index >= 0 && index != command.index)
          fail($sformatf("XFER_RDY index %0d but the COMMAND record came on index %0d (%s)", index,
                         command.index, name));
        if (command.xfer_rdys == 0 && generation_known[index] &&
            last_index_serial[index] != command.serial && generation == last_generation[index])
          fail($sformatf("XFER_RDY of a new command on index %0d kept generation %0d (%s)", index,
                         generation, name));
        command.next_burst_offset = burst_end;
      end
      generation_known[index] = 1;
      last_generation[index] = generation;
      last_index_serial[index] = command.serial;
      command.retransmit_expected = 0;
      command.burst_offset = offset;
      command.burst_length = length;
      command.transfer_tag = transfer_tag;
    endfunction

    // backend COMMAND record
    function void backend_command(bit lane, int index, int length, int unsigned write_length,
                                  logic [63:0] payload[$]);
      int unsigned serial = payload[0][31:0];
      ssp_command command = find(serial);
      information_unit_t iu;
      if (command == null) begin
        fail($sformatf("COMMAND record with unknown serial %0d on index %0d, payload %016h %016h %016h %016h",
                       serial, index, payload[0], payload[1], payload[2], payload[3]));
        return;
      end
      command.command_records++;
      records_accepted++;
      if (command.command_records > 1) begin
        duplicate_records++;
        fail($sformatf("COMMAND record of serial %0d reached the backend %0d times", serial,
                       command.command_records));
      end
      if (command.state == CMD_TASK_SET_FULL)
        fail($sformatf("COMMAND answered with TASK SET FULL reached the backend (serial %0d)", serial));
      if (lane != command.lane)
        fail($sformatf("COMMAND record lane %0d, the command came on lane %0d (serial %0d)", lane,
                       command.lane, serial));
      if (length != 28) fail($sformatf("COMMAND record length %0d (serial %0d)", length, serial));
      if (write_length != (command.has_data() ? command.length : 0))
        fail($sformatf("COMMAND record write length %0d, expected %0d (serial %0d)", write_length,
                       command.has_data() ? command.length : 0, serial));
      iu = command.information_unit();
      for (int beat = 0; beat < 4; beat++) begin
        logic [63:0] expected = {iu[2*beat], (beat == 3) ? 32'h0 : iu[2*beat+1]};
        if (payload[beat] !== expected)
          fail($sformatf("COMMAND record beat %0d is %016h, expected %016h (serial %0d)", beat,
                         payload[beat], expected, serial));
      end
      if (by_index[index] != null && by_index[index].index_busy)
        fail($sformatf("COMMAND record on index %0d while serial %0d still holds it (serial %0d)",
                       index, by_index[index].serial, serial));
      if (command.burst_offset >= 0 && command.transfer_tag[5:0] != index)
        fail($sformatf("COMMAND record on index %0d, its XFER_RDY named index %0d (serial %0d)", index,
                       command.transfer_tag[5:0], serial));
      command.index = index;
      command.index_busy = 1;
      by_index[index] = command;
    endfunction

    // backend DATA record
    function void backend_data(bit lane, int index, int length, int unsigned offset,
                               logic [63:0] payload[$]);
      ssp_command command = by_index[index];
      int mismatches = 0;
      if (command == null || !command.index_busy) begin
        fail($sformatf("DATA record on index %0d with no command", index));
        return;
      end
      records_accepted++;
      if (lane != command.lane)
        fail($sformatf("DATA record lane %0d for serial %0d of lane %0d", lane, command.serial, command.lane));
      if (command.abort_records > 0)
        fail($sformatf("DATA record after ABORT (serial %0d)", command.serial));
      if (length != 512 && length != 1024)
        fail($sformatf("DATA record length %0d (serial %0d offset %0d)", length, command.serial, offset));
      if (offset < command.data_next) begin
        duplicate_records++;
        fail($sformatf("DATA record offset %0d repeated, next expected %0d (serial %0d)", offset,
                       command.data_next, command.serial));
      end else if (offset != command.data_next)
        fail($sformatf("DATA record offset %0d, expected %0d (serial %0d)", offset, command.data_next,
                       command.serial));
      if (offset + length > command.length)
        fail($sformatf("DATA record ends at %0d beyond write length %0d (serial %0d)", offset + length,
                       command.length, command.serial));
      for (int beat = 0; beat < length / 8; beat++) begin
        logic [63:0] expected = {data_dword(command.serial, offset + 8 * beat),
                                 data_dword(command.serial, offset + 8 * beat + 4)};
        if (payload[beat] !== expected) begin
          mismatches++;
          if (mismatches <= 2)
            fail($sformatf("DATA serial %0d offset %0d: %016h, expected %016h", command.serial,
                           offset + 8 * beat, payload[beat], expected));
        end
      end
      if (offset >= command.data_next) command.data_next = offset + length;
    endfunction

    // backend ABORT record
    function void backend_abort(bit lane, int index);
      ssp_command command = by_index[index];
      records_accepted++;
      if (command == null) begin
        fail($sformatf("ABORT record on index %0d with no command", index));
        return;
      end
      command.abort_records++;
      if (command.abort_records > 1) begin
        duplicate_records++;
        fail($sformatf("ABORT record of serial %0d reached the backend %0d times", command.serial,
                       command.abort_records));
      end
      if (lane != command.lane)
        fail($sformatf("ABORT record lane %0d for serial %0d of lane %0d", lane, command.serial, command.lane));
      if (command.state != CMD_LOST && !command.lost_after_response)
        fail($sformatf("ABORT record for serial %0d whose lane was not lost (state %s)", command.serial,
                       command.state.name()));
      command.index_busy = 1;
    endfunction

    // upper bound of the tags in use when a refused COMMAND arrived
    function int tags_possibly_held(ssp_command refused);
      realtime arrival = refused.eof_time;
      int count = 0;
      foreach (commands[serial]) begin
        ssp_command command = commands[serial];
        if (command == refused || command.eof_time == 0 || command.eof_time > arrival + 300.0) continue;
        if (command.state == CMD_TASK_SET_FULL || command.state == CMD_QUEUED) continue;
        if (command.state == CMD_DONE && command.done_time < arrival - 300.0) continue;
        if (command.state == CMD_LOST && command.abort_records == 0 && command.lost_time < arrival - 3000.0) continue;
        if (command.state == CMD_LOST && command.abort_done_sent && command.abort_done_time < arrival - 300.0) continue;
        count++;
      end
      return count;
    endfunction

    // index is free from the backend's side
    function void backend_index_free(int index);
      if (by_index[index] != null) by_index[index].index_busy = 0;
    endfunction
  endclass

  ssp_model model = new();

endpackage
