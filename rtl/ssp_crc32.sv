// CRC-32 of one dword

module ssp_crc32
  import ssp_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next_crc
);

  logic feedback;

  // shift in the dword, bit 31 first
  always_comb begin
    next_crc = crc;
    feedback = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      feedback = next_crc[31] ^ data[i];
      next_crc = {next_crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
  end

endmodule
