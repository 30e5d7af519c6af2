// Clock gate cell for the proofs

`ifdef GATED_CLOCKS
// The enable is caught by a latch that is open while the clock is low, as in
// the kit's gate, so a change of enable in the high phase never clips a pulse.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
`else
// Left as a black box where only ungated registers feed the properties.
(* blackbox *)
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
endmodule
`endif
