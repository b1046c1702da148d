// We order the bank heads by arrival epoch and stamp in an antisymmetric
// matrix, one flop per pair, so that the choice stages read age as flops. A
// refill into a head is compared with every head in the cycle before it lands.
// A promoted head is compared one edge after the promotion, from a registered
// copy of its epoch and stamp, because which bank promotes is only known at
// the end of the column choice.
module age_matrix
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic [BANKS-1:0][SEQ_W-1:0] head_seq,
  input  logic [BANKS-1:0][EPOCH_W-1:0] head_epoch,
  input  logic [BANKS-1:0][SEQ_W-1:0] next_seq,
  input  logic [BANKS-1:0][EPOCH_W-1:0] next_epoch,
  input  logic [SEQ_W-1:0]            refill_seq,
  input  logic [EPOCH_W-1:0]          refill_epoch,
  input  logic [BANKS-1:0]            refill_head,
  input  logic                        refill_valid,
  input  logic [BANKS-1:0]            refill_bank,
  input  logic                        column_valid,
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
  logic [EPOCH_W-1:0] promote_epoch_q;
  logic [EPOCH_W-1:0] promote_epoch;
  logic [BANKS-1:0]   refill_older;
  logic [BANKS-1:0]   promote_older;
  logic [BANKS-1:0]   event_q;
  logic [BANKS-1:0]   event_from;
  logic               promote_clk;

  // Entry a is older than b when its epoch is older, or, in the same epoch,
  // when its stamp is. Epochs compare modulo 32, a being older when b trails
  // it by 1 to 15; stamps compare modulo 512, a being older when b trails it
  // by 1 to 255. Stamps of live entries of one epoch are distinct, so the
  // sign of the difference is enough.
  function automatic logic entry_older(input logic [EPOCH_W-1:0] a_epoch, input logic [SEQ_W-1:0] a_seq,
                                       input logic [EPOCH_W-1:0] b_epoch, input logic [SEQ_W-1:0] b_seq);
    logic [EPOCH_W-1:0] epoch_distance;
    logic [SEQ_W-1:0] distance;
    epoch_distance = b_epoch - a_epoch;
    distance = b_seq - a_seq;
    if (epoch_distance != '0)
      return ~epoch_distance[EPOCH_W-1];
    return ~distance[SEQ_W-1];
  endfunction

  // Promoted entry, muxed by the choice alone to keep it short
  always_comb begin
    promote_seq = '0;
    promote_epoch = '0;
    for (int b = 0; b < BANKS; b++) begin
      promote_seq = promote_seq | (next_seq[b] & {SEQ_W{consume[b]}});
      promote_epoch = promote_epoch | (next_epoch[b] & {EPOCH_W{consume[b]}});
    end
  end

  // The promoted stamp is read only while promote_q is set, so its register
  // may hold a stale stamp on the edges this gate skips. The enables are
  // taken from flops ahead of the choice, which keeps them off the column
  // issue path.
  clock_gate u_promote_gate (
    .clk(clk_core),
    .enable(in_reset | column_valid | (|promote_q)),
    .scan_enable(scan_enable),
    .gated_clk(promote_clk)
  );

  always_ff @(posedge promote_clk) begin
    promote_q <= promote;
    promote_seq_q <= promote_seq;
    promote_epoch_q <= promote_epoch;
  end

  // Compares against every head
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_older[b] = entry_older(refill_epoch, refill_seq, head_epoch[b], head_seq[b]);
      promote_older[b] = entry_older(promote_epoch_q, promote_seq_q, head_epoch[b], head_seq[b]);
    end
  end

  // Row events. A pair loads only when one of its two heads takes a refill
  // or a promotion, so row i of the matrix is gated by the events of heads
  // i and above. A landing refill stands in for the head refill it may
  // become.
  assign event_q = ({BANKS{refill_valid}} & refill_bank) | promote_q;

  always_comb begin
    event_from[BANKS-1] = event_q[BANKS-1];
    for (int b = BANKS - 2; b >= 0; b--)
      event_from[b] = event_q[b] | event_from[b + 1];
  end

  // Pair flops. pair_q of (i, j), i < j, is 1 when head j is older than head
  // i. A refill wins over a late promotion update, because on a shared edge
  // only the refill compared against the promoted stamp. The last rows are
  // too short for a gate of their own and share the gate of row LAST_ROW.
  localparam int LAST_ROW = BANKS - 5;

  for (genvar i = 0; i < BANKS; i++) begin : gen_row
    logic row_clk;

    if (i <= LAST_ROW) begin : gen_gate
      clock_gate u_row_gate (
        .clk(clk_core),
        .enable(in_reset | event_from[i]),
        .scan_enable(scan_enable),
        .gated_clk(row_clk)
      );
    end else begin : gen_shared
      assign row_clk = gen_row[LAST_ROW].row_clk;
    end

    for (genvar j = i + 1; j < BANKS; j++) begin : gen_pair
      logic pair_q;

      always_ff @(posedge row_clk) begin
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
