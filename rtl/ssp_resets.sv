// Resets and lane state

module ssp_resets (
  input  logic       rx_a_clk,
  input  logic       rx_b_clk,
  input  logic       core_clk,
  input  logic       tgt_clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       phy_a_lock,
  input  logic       phy_b_lock,
  input  logic       be_idle,
  input  logic [1:0] cfg_lane_enable,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       rx_a_rst_n,
  output logic       rx_b_rst_n,
  output logic       tgt_rst_n,
  output logic       tgt_ptr_rst_n,
  output logic       hclk_rst_n,
  output logic       lane_a_down,
  output logic       lane_b_down,
  output logic       backend_idle
);

  logic rx_a_arst_n;
  logic rx_b_arst_n;
  logic tgt_arst_n;
  logic lock_a_set_n;
  logic lock_b_set_n;
  logic idle_set_n;
  logic lock_a_caught;
  logic lock_b_caught;
  logic idle_caught;
  logic lock_a_lost;
  logic lock_b_lost;

  // domain resets
  assign rx_a_arst_n = rst_n & phy_a_lock;
  assign rx_b_arst_n = rst_n & phy_b_lock;
  assign tgt_arst_n = rst_n & ~be_idle;

  ssp_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  ssp_reset_sync u_rx_a_reset (
    .clk(rx_a_clk),
    .arst_n(rx_a_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(rx_a_rst_n)
  );

  ssp_reset_sync u_rx_b_reset (
    .clk(rx_b_clk),
    .arst_n(rx_b_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(rx_b_rst_n)
  );

  ssp_reset_sync u_tgt_reset (
    .clk(tgt_clk),
    .arst_n(tgt_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tgt_rst_n)
  );

  ssp_reset_sync u_tgt_ptr_reset (
    .clk(tgt_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tgt_ptr_rst_n)
  );

  ssp_reset_sync u_hclk_reset (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(test_mode),
    .test_rst_n(hresetn),
    .rst_n(hclk_rst_n)
  );

  // Catch lock loss and idle with an asynchronous set, so a drop shorter
  // than a core cycle still reaches core. Each catch flop holds until its
  // synchronized level is high, because a set just ahead of an edge could
  // otherwise be cleared before the first stage samples it. In test mode
  // the set pin follows rst_n like every other reset pin.
  assign lock_a_set_n = rst_n & (phy_a_lock | test_mode);
  assign lock_b_set_n = rst_n & (phy_b_lock | test_mode);
  assign idle_set_n = rst_n & (~be_idle | test_mode);

  always_ff @(posedge core_clk or negedge lock_a_set_n) begin
    if (!lock_a_set_n) begin
      lock_a_caught <= 1'b1;
    end else begin
      lock_a_caught <= lock_a_caught & ~lock_a_lost;
    end
  end

  always_ff @(posedge core_clk or negedge lock_b_set_n) begin
    if (!lock_b_set_n) begin
      lock_b_caught <= 1'b1;
    end else begin
      lock_b_caught <= lock_b_caught & ~lock_b_lost;
    end
  end

  always_ff @(posedge core_clk or negedge idle_set_n) begin
    if (!idle_set_n) begin
      idle_caught <= 1'b1;
    end else begin
      idle_caught <= idle_caught & ~backend_idle;
    end
  end

  // two flops behind each catch flop
  ssp_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b111)
  ) u_level_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({idle_caught, lock_b_caught, lock_a_caught}),
    .q({backend_idle, lock_b_lost, lock_a_lost})
  );

  // core levels, disabled lanes held down
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_a_down <= 1'b1;
      lane_b_down <= 1'b1;
    end else begin
      lane_a_down <= lock_a_lost | ~cfg_lane_enable[0];
      lane_b_down <= lock_b_lost | ~cfg_lane_enable[1];
    end
  end

endmodule
