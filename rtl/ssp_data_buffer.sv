// Data buffer and bank crossbar

module ssp_data_buffer
  import ssp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // write A
  input  logic                      lane_a_wr_valid,
  output logic                      lane_a_wr_ready,
  input  logic [WORD_ADDR_BITS-1:0] lane_a_wr_addr,
  input  logic [63:0]               lane_a_wr_data,
  input  logic [1:0]                lane_a_wr_mask,

  // write B
  input  logic                      lane_b_wr_valid,
  output logic                      lane_b_wr_ready,
  input  logic [WORD_ADDR_BITS-1:0] lane_b_wr_addr,
  input  logic [63:0]               lane_b_wr_data,
  input  logic [1:0]                lane_b_wr_mask,

  // response write
  input  logic                      rsp_wr_valid,
  output logic                      rsp_wr_ready,
  input  logic [WORD_ADDR_BITS-1:0] rsp_wr_addr,
  input  logic [63:0]               rsp_wr_data,
  input  logic [1:0]                rsp_wr_mask,

  // data read
  input  logic                      data_rd_valid,
  output logic                      data_rd_ready,
  input  logic [WORD_ADDR_BITS-1:0] data_rd_addr,
  output logic                      data_rd_data_valid,
  output logic [63:0]               data_rd_data,

  // response read
  input  logic                      rsp_rd_valid,
  output logic                      rsp_rd_ready,
  input  logic [WORD_ADDR_BITS-1:0] rsp_rd_addr,
  output logic                      rsp_rd_data_valid,
  output logic [63:0]               rsp_rd_data
);

  localparam int PORTS = 5;
  localparam int WRITERS = 3;
  localparam int DATA_READER = 3;
  localparam int RESPONSE_READER = 4;
  localparam int WAIT_BITS = 3;
  localparam int WRITE_WIDTH = WORD_ADDR_BITS + 64 + 2;
  localparam int PAIRS = BANKS / 2;

  logic [WRITE_WIDTH-1:0]    write_in [WRITERS];
  logic [WRITERS-1:0]        write_in_valid;
  logic [WRITERS-1:0]        write_in_ready;
  logic [WRITE_WIDTH-1:0]    write_head [WRITERS];
  logic [WORD_ADDR_BITS-1:0] read_in [2];
  logic [1:0]                read_in_valid;
  logic [1:0]                read_in_ready;
  logic [WORD_ADDR_BITS-1:0] read_head [2];

  logic [PORTS-1:0]          head_valid;
  logic [BANKS-1:0]          head_request [PORTS];
  logic [PORTS-1:0]          head_pop;
  logic [PORTS*WAIT_BITS-1:0] head_waited;
  logic [PORTS-1:0]          head_urgent;
  logic [PORTS-1:0]          bank_request [BANKS];
  logic [PORTS-1:0]          bank_grant [BANKS];

  logic [BANKS-1:0]          bank_req;
  logic [BANKS-1:0]          bank_write;
  logic [7:0]                bank_row [BANKS];
  logic [63:0]               bank_wdata [BANKS];
  logic [1:0]                bank_wmask [BANKS];
  logic [BANKS-1:0]          bank_rvalid;
  logic [63:0]               bank_rdata [BANKS];
  logic [PORTS-1:0]          grant_held [BANKS];
  logic [WRITE_WIDTH-1:0]    write_held [WRITERS];
  logic [WORD_ADDR_BITS-1:0] read_held [2];
  logic [WORD_ADDR_BITS-1:0] held_addr [PORTS];
  logic [WRITERS-1:0]        write_held_clk;
  logic [1:0]                read_held_clk;
  logic [BANKS-1:0]          owner_sampled;
  logic [BANKS-1:0]          owner_read;
  logic [BANKS-1:0]          owner_out;

  logic [BANKS-1:0]          data_return;
  logic [BANKS-1:0]          rsp_return;
  logic [PAIRS-1:0]          pair_data_valid;
  logic [PAIRS-1:0]          pair_rsp_valid;
  logic [63:0]               pair_data_word [PAIRS];
  logic [63:0]               pair_rsp_word [PAIRS];
  logic [63:0]               data_return_word;
  logic [63:0]               rsp_return_word;

  // port queues at the column edge
  assign write_in[0] = {lane_a_wr_addr, lane_a_wr_mask, lane_a_wr_data};
  assign write_in[1] = {lane_b_wr_addr, lane_b_wr_mask, lane_b_wr_data};
  assign write_in[2] = {rsp_wr_addr, rsp_wr_mask, rsp_wr_data};
  assign write_in_valid = {rsp_wr_valid, lane_b_wr_valid, lane_a_wr_valid};
  assign lane_a_wr_ready = write_in_ready[0];
  assign lane_b_wr_ready = write_in_ready[1];
  assign rsp_wr_ready = write_in_ready[2];

  for (genvar port = 0; port < WRITERS; port++) begin : g_write_queue
    ssp_buffer_queue #(
      .WIDTH(WRITE_WIDTH),
      .BANKS(BANKS),
      .BANK_LSB(WRITE_WIDTH - WORD_ADDR_BITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(write_in_valid[port]),
      .in_ready(write_in_ready[port]),
      .in_data(write_in[port]),
      .out_valid(head_valid[port]),
      .out_data(write_head[port]),
      .out_request(head_request[port]),
      .out_pop(head_pop[port])
    );
  end

  assign read_in[0] = data_rd_addr;
  assign read_in[1] = rsp_rd_addr;
  assign read_in_valid = {rsp_rd_valid, data_rd_valid};
  assign data_rd_ready = read_in_ready[0];
  assign rsp_rd_ready = read_in_ready[1];

  for (genvar port = 0; port < 2; port++) begin : g_read_queue
    ssp_buffer_queue #(
      .WIDTH(WORD_ADDR_BITS),
      .BANKS(BANKS),
      .BANK_LSB(0)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(read_in_valid[port]),
      .in_ready(read_in_ready[port]),
      .in_data(read_in[port]),
      .out_valid(head_valid[WRITERS+port]),
      .out_data(read_head[port]),
      .out_request(head_request[WRITERS+port]),
      .out_pop(head_pop[WRITERS+port])
    );
  end

  // one arbiter per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign bank_request[bank][port] = head_request[port][bank];
    end

    ssp_bank_arbiter #(
      .REQUESTERS(PORTS),
      .READER(DATA_READER)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(bank_request[bank]),
      .urgent(head_urgent),
      .grant(bank_grant[bank])
    );

    // The grant is held for one cycle in the channel, and the bank inputs are
    // selected from the held heads in the next cycle. The long wires from the
    // column edge then end at registers: the arbiter to the held grant, the
    // queue heads to their held copies, and the held values to the bank input
    // registers.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_held[bank] <= '0;
      end else begin
        grant_held[bank] <= bank_grant[bank];
      end
    end

    always_comb begin
      bank_req[bank] = grant_held[bank] != '0;
      bank_write[bank] = grant_held[bank][WRITERS-1:0] != '0;
      bank_row[bank] = '0;
      bank_wdata[bank] = '0;
      bank_wmask[bank] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (grant_held[bank][port]) begin
          bank_row[bank] = held_addr[port][WORD_ADDR_BITS-1:3];
        end
      end
      for (int port = 0; port < WRITERS; port++) begin
        if (grant_held[bank][port]) begin
          bank_wdata[bank] = write_held[port][63:0];
          bank_wmask[bank] = write_held[port][65:64];
        end
      end
    end

    ssp_sram_256x64 u_bank (
      .clk(clk),
      .req(bank_req[bank]),
      .write(bank_write[bank]),
      .addr(bank_row[bank]),
      .wdata(bank_wdata[bank]),
      .wmask(bank_wmask[bank]),
      .rvalid(bank_rvalid[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  always_comb begin
    head_pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      head_pop = head_pop | bank_grant[bank];
    end
  end

  // Count the refusals of each head. A head stays on its bank until it is
  // popped, so the count is that bank's refusals of the head. The counts lie
  // in one vector, port p's in bits WAIT_BITS * p and up, so that each flop
  // keeps one name from the RTL to the netlist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_waited <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (!head_valid[port] || head_pop[port]) begin
          head_waited[port*WAIT_BITS +: WAIT_BITS] <= '0;
        end else if (head_waited[port*WAIT_BITS +: WAIT_BITS] != '1) begin
          head_waited[port*WAIT_BITS +: WAIT_BITS] <= head_waited[port*WAIT_BITS +: WAIT_BITS] + 1'b1;
        end
      end
    end
  end

  // A head is urgent when one more refusal, with the requesters that stand
  // between it and the data reader in the rotation, would take it past
  // PORTS - 1 refusals: the bank arbiters then keep their pointer off the
  // place before the reader. The flag comes from the count register alone,
  // so it is ready early in the cycle, ahead of the grant.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_urgent[port] = int'(head_waited[port*WAIT_BITS +: WAIT_BITS]) + 1 + (port - DATA_READER + PORTS) % PORTS > PORTS - 1;
    end
  end

  // Each queue head is copied as it is popped. A port is granted at most one
  // bank a cycle, so the copy is the word that its held grant selects.
  for (genvar port = 0; port < WRITERS; port++) begin : g_write_held
    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(head_pop[port]),
      .test_enable(test_mode),
      .gclk(write_held_clk[port])
    );

    logic [WRITE_WIDTH-1:0] held;

    always_ff @(posedge write_held_clk[port]) begin
      held <= write_head[port];
    end

    assign write_held[port] = held;

    assign held_addr[port] = write_held[port][WRITE_WIDTH-1 -: WORD_ADDR_BITS];
  end

  for (genvar port = 0; port < 2; port++) begin : g_read_held
    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(head_pop[WRITERS+port]),
      .test_enable(test_mode),
      .gclk(read_held_clk[port])
    );

    logic [WORD_ADDR_BITS-1:0] held;

    always_ff @(posedge read_held_clk[port]) begin
      held <= read_head[port];
    end

    assign read_held[port] = held;

    assign held_addr[WRITERS+port] = read_held[port];
  end

  // Carry the reader of each bank access along the macro pipeline, so the
  // read data can be steered at the east end without a tag on the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_sampled <= '0;
      owner_read <= '0;
      owner_out <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        owner_sampled[bank] <= grant_held[bank][RESPONSE_READER];
      end
      owner_read <= owner_sampled;
      owner_out <= owner_read;
    end
  end

  // east read mux, in two stages: the two banks of a pair meet in a register
  // at the east end of their channel, and the four pairs in the return
  // register
  assign data_return = bank_rvalid & ~owner_out;
  assign rsp_return = bank_rvalid & owner_out;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        data_clk;
    logic        rsp_clk;
    logic [63:0] data_word;
    logic [63:0] rsp_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_data_valid[pair] <= 1'b0;
        pair_rsp_valid[pair] <= 1'b0;
      end else begin
        pair_data_valid[pair] <= data_return[2*pair+:2] != 2'b00;
        pair_rsp_valid[pair] <= rsp_return[2*pair+:2] != 2'b00;
      end
    end

    ssp_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_return[2*pair+:2] != 2'b00),
      .test_enable(test_mode),
      .gclk(data_clk)
    );

    ssp_clock_gate u_rsp_gate (
      .clk(clk),
      .enable(rsp_return[2*pair+:2] != 2'b00),
      .test_enable(test_mode),
      .gclk(rsp_clk)
    );

    always_ff @(posedge data_clk) begin
      data_word <= data_return[2*pair] ? bank_rdata[2*pair] : bank_rdata[2*pair+1];
    end

    always_ff @(posedge rsp_clk) begin
      rsp_word <= rsp_return[2*pair] ? bank_rdata[2*pair] : bank_rdata[2*pair+1];
    end

    assign pair_data_word[pair] = data_word;
    assign pair_rsp_word[pair] = rsp_word;
  end

  always_comb begin
    data_return_word = '0;
    rsp_return_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      data_return_word = data_return_word | (pair_data_word[pair] & {64{pair_data_valid[pair]}});
      rsp_return_word = rsp_return_word | (pair_rsp_word[pair] & {64{pair_rsp_valid[pair]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rd_data_valid <= 1'b0;
      rsp_rd_data_valid <= 1'b0;
    end else begin
      data_rd_data_valid <= pair_data_valid != '0;
      rsp_rd_data_valid <= pair_rsp_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_data_valid != '0) begin
      data_rd_data <= data_return_word;
    end
    if (pair_rsp_valid != '0) begin
      rsp_rd_data <= rsp_return_word;
    end
  end

  // at most one bank returns to each reader in a cycle
  // The wrappers' read flags have no reset and clear three cycles into a
  // reset, while the reader of each access is reset at once, so the rule
  // holds only outside reset.
  assert property (@(posedge clk) disable iff (!rst_n) data_return != '0 |-> (data_return & (data_return - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) rsp_return != '0 |-> (rsp_return & (rsp_return - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) pair_data_valid != '0 |-> (pair_data_valid & (pair_data_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) pair_rsp_valid != '0 |-> (pair_rsp_valid & (pair_rsp_valid - 1'b1)) == '0);

endmodule
