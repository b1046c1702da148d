// We mirror the mapper's stamp counter from the push notices and raise seq_hold
// while a head trails it by SEQ_HOLD or more, which keeps every stamp compare
// inside its window. Trailing is kept per head until the head leaves, and a
// hold that lasts HOLD_LIMIT cycles turns the trailing heads starved and ends.
// age_matrix ranks starved heads above trailing ones and trailing ones above
// the rest without a stamp compare, so a head starved by a zero activate
// budget cannot stop the channel for good.
module sequence_hold
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic                        push,
  input  logic [BANKS-1:0]            head_valid,
  input  logic [BANKS-1:0][SEQ_W-1:0] head_seq,
  input  logic [BANKS-1:0]            consume,
  input  logic [BANKS-1:0]            refill_head,
  input  logic                        refill_trailing,
  input  logic [BANKS-1:0]            promoted,
  input  logic                        promote_trailing,
  output logic [SEQ_W-1:0]            mirror,
  output logic [BANKS-1:0]            trailing,
  output logic [BANKS-1:0]            starved,
  output logic                        seq_hold
);

  logic [SEQ_W-1:0] mirror_q;
  logic             seq_hold_out_q;
  logic [BANKS-1:0] trailing_q;
  logic [BANKS-1:0] starved_q;
  logic [BANKS-1:0] reached;
  logic [BANKS-1:0] trailing_next;
  logic             mirror_clk;

  // Stamp mirror
  clock_gate u_mirror_gate (
    .clk(clk_core),
    .enable(in_reset | push),
    .scan_enable(scan_enable),
    .gated_clk(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (in_reset)
      mirror_q <= '0;
    else
      mirror_q <= mirror_q + 1'b1;
  end

  assign mirror = mirror_q;

  // Distance of each head
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      reached[b] = head_valid[b] & ~starved_q[b] & ~trailing_q[b]
                 & (SEQ_W'(mirror_q - head_seq[b]) >= SEQ_W'(SEQ_HOLD));
  end

  // Hold limit
  // HOLD_LIMIT is longer than an ACT can wait for a grant while the budget is
  // not zero (eight channels in turn, each window up to 64 cycles, and a
  // refresh), so only a starved head outlasts it.
  logic [$clog2(HOLD_LIMIT)-1:0] hold_cycles_q;
  logic                          hold_expired;

  assign hold_expired = seq_hold_out_q & (&hold_cycles_q);

  always_ff @(posedge clk_core) begin
    if (in_reset || !seq_hold_out_q)
      hold_cycles_q <= '0;
    else
      hold_cycles_q <= hold_cycles_q + 1'b1;
  end

  // Trailing and starved heads
  // A head written while it trails is marked on its own write edge, because
  // age_matrix ranked it that way on that edge. A refill can land in a head
  // on the edge its old head leaves, so the write marks go on after the clear.
  assign trailing_next = (((trailing_q & ~{BANKS{hold_expired}}) | reached) & ~consume)
                       | (refill_head & {BANKS{refill_trailing}}) | (promoted & {BANKS{promote_trailing}});

  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      trailing_q <= '0;
      starved_q <= '0;
    end else begin
      trailing_q <= trailing_next;
      starved_q <= (starved_q | (trailing_q & {BANKS{hold_expired}})) & ~consume;
    end
  end

  assign trailing = trailing_q;
  assign starved = starved_q;

  // Output register
  always_ff @(posedge clk_core) begin
    if (in_reset)
      seq_hold_out_q <= 1'b0;
    else
      seq_hold_out_q <= |trailing_next;
  end

  assign seq_hold = seq_hold_out_q;

endmodule
