// SSP target proxy

module paterna_ssp #(
  parameter int RESEQ_DEPTH = 16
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
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // units are connected here

endmodule
