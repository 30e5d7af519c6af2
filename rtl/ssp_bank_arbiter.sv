// Bank round-robin arbiter

module ssp_bank_arbiter #(
  parameter int REQUESTERS = 5,
  parameter int READER = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0] urgent,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic                  meet;
  logic                  reader_refused;
  logic                  reader_next;

  // requesters after the last grant go first
  assign after_last = ~((last_grant << 1) - REQUESTERS'(1));
  assign masked = request & after_last;
  assign grant = (masked != '0) ? (masked & (~masked + REQUESTERS'(1))) : (request & (~request + REQUESTERS'(1)));
  assign meet = (request & (request - REQUESTERS'(1))) != '0;
  assign reader_refused = request[READER] && !grant[READER];

  // The pointer may go to the place just before the reader, so that the
  // reader wins its next meeting, only if every requester refused in this
  // cycle is still served within REQUESTERS cycles from that place. A
  // requester is urgent when its refusals so far, the one taken here and the
  // requesters ahead of it in that order would add up to more than
  // REQUESTERS - 1; the requester's side counts that from its refusals.
  // Only the pointer changes; the grant is the plain rotation.
  assign reader_next = ((request & ~grant & urgent) & ~(REQUESTERS'(1) << READER)) == '0;

  // A meeting that the reader loses moves the pointer to the winner, so the
  // reader comes next in the rotation. Otherwise the pointer goes just before
  // the reader where that is safe, and the reader, once through, stays first
  // at this bank: the rotation alone gave every meeting of the reader and
  // lane B to lane B, with the reader in step with both lanes at half rate.
  // Where it is not safe, a meeting moves the pointer to the winner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else if (meet && reader_refused) begin
      last_grant <= grant;
    end else if (reader_next) begin
      last_grant <= REQUESTERS'(1) << ((READER + REQUESTERS - 1) % REQUESTERS);
    end else if (meet) begin
      last_grant <= grant;
    end
  end

endmodule
