// Data buffer bank

module ssp_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic        rvalid,
  output logic [63:0] rdata
);

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_addr;
  logic [63:0] mem_din;
  logic [1:0]  mem_mask;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout;
  logic        read_pending;

  // register every macro input
  always_ff @(posedge clk) begin
    mem_enable <= req;
    mem_write <= req & write;
    mem_read <= req & ~write;
    mem_addr <= addr;
    mem_din <= wdata;
    mem_mask <= wmask;
  end

  // expand the two half-word enables after the register
  assign mem_bm = {{32{mem_mask[1]}}, {32{mem_mask[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(mem_write),
    .A_REN(mem_read),
    .A_ADDR(mem_addr),
    .A_DIN(mem_din),
    .A_DLY(1'b1),
    .A_DOUT(mem_dout),
    .A_BM(mem_bm),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Capture the read data beside the macro pins, with no logic between the
  // output pins and the register. The word counts only with rvalid, so the
  // register may take whatever the pins hold between reads.
  always_ff @(posedge clk) begin
    read_pending <= mem_read;
    rvalid <= read_pending;
    rdata <= mem_dout;
  end

endmodule
