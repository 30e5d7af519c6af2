// Clock tree race testbench

`timescale 1ns / 1ps

module clock_race_tb;

  localparam int DEPTH = 20;

  logic clock = 1'b0;
  logic data = 1'b0;
  wire [DEPTH:0] tree;
  wire launch;
  wire capture;
  wire shift;

  // A flop at the root launches into two flops behind twenty zero-delay buffers.
  // The gate-level checks give the flops no Q delay, which is only sound if
  // the simulator holds the capture order here.
  assign tree[0] = clock;
  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_buffer
    sg13g2_buf_1 u_buffer (.A(tree[stage]), .X(tree[stage + 1]));
  end

  sg13g2_sdfrbpq_1 u_launch (.Q(launch), .CLK(clock), .D(data), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_capture (.Q(capture), .CLK(tree[DEPTH]), .D(launch), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_shift (.Q(shift), .CLK(tree[DEPTH]), .D(1'b0), .RESET_B(1'b1), .SCD(launch), .SCE(1'b1));

  initial begin
    #5 clock = 1'b1;
    #5 clock = 1'b0;
    data = 1'b1;
    #5 clock = 1'b1;
    #1;
    if (launch !== 1'b1 || capture !== 1'b0 || shift !== 1'b0) begin
      $error("CLOCK RACE FAIL: launch %b, capture %b, shift %b after one edge behind %0d buffers", launch, capture,
             shift, DEPTH);
    end else begin
      $display("CLOCK RACE PASS: capture order held behind %0d buffers", DEPTH);
    end
    $finish;
  end

endmodule
