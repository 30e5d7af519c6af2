// Loads of the response read valid flag in a core reset

module response_valid_loads (
  input wire       rst_n,
  input wire [1:0] rd_data_valid,
  input wire [2:0] flight_head
);

  always @* begin
    if (!rst_n) begin
      loads_quiet: assert (rd_data_valid == 2'b00 && flight_head == 3'd0);
    end
  end

endmodule
