// We keep two queue entries per bank, the head and the next, behind their own
// clock gates. A chosen head is replaced by the next entry on the same edge, and
// a refill lands in the head when the head is empty or leaving, else in the next.
// The row-hit bit of the head, and the same-row bit of the next against its head,
// are set when an entry is written, so no row compare sits on the choice path.
module bank_head
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic [BANKS-1:0]            in_reset,
  input  logic                        refill_valid,
  input  logic [BANKS-1:0]            refill_bank,
  input  logic [SEQ_W-1:0]            refill_seq,
  input  logic [EPOCH_W-1:0]          refill_epoch,
  input  logic                        refill_write,
  input  logic [TAG_W-1:0]            refill_tag,
  input  logic [ROW_W-1:0]            refill_row,
  input  logic [COL_W-1:0]            refill_column,
  input  logic [BANKS-1:0]            consume,
  input  logic [BANKS-1:0]            activate,
  input  logic [BANKS-1:0]            bank_open,
  output logic [BANKS-1:0]            head_valid,
  output logic [BANKS-1:0]            head_hit,
  output logic [BANKS-1:0]            head_write,
  output logic [BANKS-1:0][SEQ_W-1:0] head_seq,
  output logic [BANKS-1:0][EPOCH_W-1:0] head_epoch,
  output logic [BANKS-1:0][TAG_W-1:0] head_tag,
  output logic [BANKS-1:0][ROW_W-1:0] head_row,
  output logic [BANKS-1:0][COL_W-1:0] head_column,
  output logic [BANKS-1:0]            next_valid,
  output logic [BANKS-1:0][SEQ_W-1:0] next_seq,
  output logic [BANKS-1:0][EPOCH_W-1:0] next_epoch,
  output logic [BANKS-1:0]            refill_head,
  output logic [BANKS-1:0]            promote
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

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic             head_clk;
    logic             next_clk;
    logic             row_match;
    logic             refill_here;
    logic             to_head;
    logic             to_next;
    logic             head_valid_q;
    logic             head_hit_q;
    logic             head_write_q;
    logic [SEQ_W-1:0] head_seq_q;
    logic [EPOCH_W-1:0] head_epoch_q;
    logic [TAG_W-1:0] head_tag_q;
    logic [ROW_W-1:0] head_row_q;
    logic [COL_W-1:0] head_column_q;
    logic             next_valid_q;
    logic             next_same_q;
    logic             next_write_q;
    logic [SEQ_W-1:0] next_seq_q;
    logic [EPOCH_W-1:0] next_epoch_q;
    logic [TAG_W-1:0] next_tag_q;
    logic [ROW_W-1:0] next_row_q;
    logic [COL_W-1:0] next_column_q;

    // An empty head still holds the row of the last head that left, which is
    // the open row whenever the bank is open, so one compare serves both
    // entries.
    assign row_match = refill_row == head_row_q;

    // Refill target
    assign refill_here = refill_valid & refill_bank[b];
    assign to_head = refill_here & (~head_valid_q | consume[b]);
    assign to_next = refill_here & head_valid_q & ~consume[b];
    assign promote[b] = consume[b] & next_valid_q;
    assign refill_head[b] = to_head;

    // Clock gates. The choice only reaches the gate enables and the valid
    // bits. A head is written from the next entry whenever that is valid,
    // else from a landing refill, so the data muxes select on flops.
    clock_gate u_head_gate (
      .clk(clk_core),
      .enable(in_reset[b] | consume[b] | to_head),
      .scan_enable(scan_enable),
      .gated_clk(head_clk)
    );

    clock_gate u_next_gate (
      .clk(clk_core),
      .enable(in_reset[b] | to_next | promote[b]),
      .scan_enable(scan_enable),
      .gated_clk(next_clk)
    );

    // Head entry. A head that leaves with no entry behind it keeps its row.
    always_ff @(posedge head_clk) begin
      head_valid_q <= ~in_reset[b] & (next_valid_q | refill_here);
      if (next_valid_q) begin
        head_write_q <= next_write_q;
        head_seq_q <= next_seq_q;
        head_epoch_q <= next_epoch_q;
        head_tag_q <= next_tag_q;
        head_row_q <= next_row_q;
        head_column_q <= next_column_q;
      end else if (refill_here) begin
        head_write_q <= refill_write;
        head_seq_q <= refill_seq;
        head_epoch_q <= refill_epoch;
        head_tag_q <= refill_tag;
        head_row_q <= refill_row;
        head_column_q <= refill_column;
      end
    end

    // Row-hit bit of the head, set again when its bank opens
    always_ff @(posedge clk_core) begin
      if (activate[b])
        head_hit_q <= 1'b1;
      else if (promote[b])
        head_hit_q <= next_same_q;
      else if (to_head)
        head_hit_q <= bank_open[b] & row_match;
    end

    // Next entry
    always_ff @(posedge next_clk) begin
      next_valid_q <= ~in_reset[b] & ~consume[b];
      next_same_q <= row_match;
      next_write_q <= refill_write;
      next_seq_q <= refill_seq;
      next_epoch_q <= refill_epoch;
      next_tag_q <= refill_tag;
      next_row_q <= refill_row;
      next_column_q <= refill_column;
    end

    assign head_valid[b] = head_valid_q;
    assign head_hit[b] = head_hit_q;
    assign head_write[b] = head_write_q;
    assign head_seq[b] = head_seq_q;
    assign head_epoch[b] = head_epoch_q;
    assign head_tag[b] = head_tag_q;
    assign head_row[b] = head_row_q;
    assign head_column[b] = head_column_q;
    assign next_valid[b] = next_valid_q;
    assign next_seq[b] = next_seq_q;
    assign next_epoch[b] = next_epoch_q;

    // Entry invariants
    assert property (@(posedge clk_core) disable iff (in_reset[b] || reset_cycles < 8 || scan_enable) !(refill_here && head_valid_q && next_valid_q));
    assert property (@(posedge clk_core) disable iff (in_reset[b] || reset_cycles < 8 || scan_enable) !(next_valid_q && !head_valid_q));
    assert property (@(posedge clk_core) disable iff (in_reset[b] || reset_cycles < 8 || scan_enable) !(consume[b] && !head_valid_q));
    assert property (@(posedge clk_core) disable iff (in_reset[b] || reset_cycles < 8 || scan_enable) !(activate[b] && (consume[b] || to_head)));
  end

endmodule
