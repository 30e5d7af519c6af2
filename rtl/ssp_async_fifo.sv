// Gray pointer FIFO

module ssp_async_fifo #(
  parameter int WIDTH = 65,
  parameter int ADDR_BITS = 4
) (
  input  logic                 test_mode,

  // write side
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_sync_rst_n,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_rewind,
  output logic [ADDR_BITS:0]   wr_free,

  // read side
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_sync_rst_n,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  input  logic                 rd_pop
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0]   wr_ptr;
  logic [ADDR_BITS:0]   wr_ptr_next;
  logic [ADDR_BITS:0]   wr_gray;
  logic [ADDR_BITS:0]   rd_gray_seen;
  logic [ADDR_BITS:0]   rd_ptr_seen;
  logic [ADDR_BITS:0]   rd_ptr;
  logic [ADDR_BITS:0]   rd_ptr_next;
  logic [ADDR_BITS:0]   rd_gray;
  logic [ADDR_BITS:0]   wr_gray_seen;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     storage [DEPTH];

  // read pointer as seen on the write side
  ssp_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_sync_rst_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  always_comb begin
    rd_ptr_seen[ADDR_BITS] = rd_gray_seen[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_ptr_seen[i] = rd_ptr_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  assign wr_free = (ADDR_BITS + 1)'(DEPTH) - (wr_ptr - rd_ptr_seen);

  // write pointer, Gray copy straight from a register
  assign wr_ptr_next = wr_ptr + (ADDR_BITS + 1)'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_rewind) begin
      wr_ptr <= rd_ptr_seen;
      wr_gray <= rd_gray_seen;
    end else if (wr_valid) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    ssp_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_valid && !wr_rewind && wr_ptr[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable(test_mode),
      .gclk(entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // write pointer as seen on the read side
  ssp_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_sync_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  // read pointer
  assign rd_ptr_next = rd_ptr + (ADDR_BITS + 1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  assign rd_valid = rd_gray != wr_gray_seen;
  assign rd_data = storage[rd_ptr[ADDR_BITS-1:0]];

  // pointer discipline
  assert property (@(posedge wr_clk) wr_valid |-> wr_free != '0);
  assert property (@(posedge rd_clk) rd_pop |-> rd_valid);

endmodule
