// Scrambler sequence

module ssp_scrambler (
  input  logic [15:0] state,
  output logic [31:0] mask,
  output logic [15:0] next_state
);

  logic [15:0] shift;
  logic        feedback;

  // step the generator once per bit, bit 0 first
  always_comb begin
    shift = state;
    mask = '0;
    feedback = 1'b0;
    for (int i = 0; i < 32; i++) begin
      mask[i] = shift[15];
      feedback = shift[15] ^ shift[14] ^ shift[12] ^ shift[3];
      shift = {shift[14:0], feedback};
    end
    next_state = shift;
  end

endmodule
