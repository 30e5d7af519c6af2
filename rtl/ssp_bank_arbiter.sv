// Bank round-robin arbiter

module ssp_bank_arbiter #(
  parameter int REQUESTERS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;

  // requesters after the last grant go first
  assign after_last = ~((last_grant << 1) - REQUESTERS'(1));
  assign masked = request & after_last;
  assign grant = (masked != '0) ? (masked & (~masked + REQUESTERS'(1))) : (request & (~request + REQUESTERS'(1)));

  // Move the pointer only when two or more requesters meet. Moving it on a
  // lone request let a lane writer that was refused once win every later
  // meeting with the page reader on each bank, which then read at half rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else if ((request & (request - REQUESTERS'(1))) != '0) begin
      last_grant <= grant;
    end
  end

endmodule
