// We order the bank heads by arrival stamp in an antisymmetric matrix, one flop
// per pair, so that the choice stages read age as flops. A refill into a head
// is compared with every head in the cycle before it lands. A promoted head is
// compared one edge after the promotion, from a registered copy of its stamp,
// because which bank promotes is only known at the end of the column choice.
module age_matrix
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic [BANKS-1:0][SEQ_W-1:0] head_seq,
  input  logic [BANKS-1:0][SEQ_W-1:0] next_seq,
  input  logic [SEQ_W-1:0]            refill_seq,
  input  logic [BANKS-1:0]            refill_head,
  input  logic [BANKS-1:0]            consume,
  input  logic [BANKS-1:0]            promote,
  output logic [BANKS-1:0][BANKS-1:0] older
);

  // Checks start after eight cycles of reset, because the power-up state is random.
  // Shift stops them until eight more cycles of reset, because the RTL has no scan
  // chains and runs its functional logic on every shift edge.
  int reset_cycles = 0;

  always @(posedge clk_core)
    if (scan_enable)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= (&in_reset) ? reset_cycles + 1 : 0;

  logic [BANKS-1:0]   promote_q;
  logic [SEQ_W-1:0]   promote_seq_q;
  logic [SEQ_W-1:0]   promote_seq;
  logic [BANKS-1:0]   refill_older;
  logic [BANKS-1:0]   promote_older;

  // Stamp a is older than b when (b - a) mod 512 lies in 1 to 255. Stamps of
  // live heads are distinct, so the sign of the difference is enough.
  function automatic logic stamp_older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = b - a;
    return ~distance[SEQ_W-1];
  endfunction

  // Promoted stamp, muxed by the choice alone to keep it short
  always_comb begin
    promote_seq = '0;
    for (int b = 0; b < BANKS; b++)
      promote_seq = promote_seq | (next_seq[b] & {SEQ_W{consume[b]}});
  end

  always_ff @(posedge clk_core) begin
    promote_q <= promote;
    promote_seq_q <= promote_seq;
  end

  // Stamp compares
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_older[b] = stamp_older(refill_seq, head_seq[b]);
      promote_older[b] = stamp_older(promote_seq_q, head_seq[b]);
    end
  end

  // Pair flops. pair_q of (i, j), i < j, is 1 when head j is older than head
  // i. A refill wins over a late promotion update, because on a shared edge
  // only the refill compared against the promoted stamp.
  for (genvar i = 0; i < BANKS; i++) begin : gen_row
    for (genvar j = i + 1; j < BANKS; j++) begin : gen_pair
      logic pair_q;

      always_ff @(posedge clk_core) begin
        if (refill_head[j])
          pair_q <= refill_older[i];
        else if (refill_head[i])
          pair_q <= ~refill_older[j];
        else if (promote_q[j])
          pair_q <= promote_older[i];
        else if (promote_q[i])
          pair_q <= ~promote_older[j];
      end

      assign older[i][j] = pair_q;
      assign older[j][i] = ~pair_q;
    end

    assign older[i][i] = 1'b0;
  end

  // At most one head takes a refill, and never one promoted on the edge before
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (refill_head & (refill_head - 1'b1)) == '0);
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (refill_head & promote_q) == '0);

endmodule
