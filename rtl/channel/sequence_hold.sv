// We mirror the mapper's stamp counter from the push notices and raise
// seq_hold while a request of the open epoch trails it by SEQ_HOLD or more,
// which keeps every stamp compare of that epoch inside its window. A hold
// that lasts HOLD_LIMIT cycles ends by freezing the order: the epoch count
// steps, every queued request is then in a closed epoch whose stamps no
// longer move apart, and pushes go on, so a head starved by a zero activate
// budget cannot stop the channel for good.
module sequence_hold
  import mce_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          scan_enable,
  input  logic                          in_reset,
  input  logic                          push,
  input  logic [BANKS-1:0]              pushed,
  input  logic [BANKS-1:0]              queued,
  input  logic [BANKS-1:0]              head_valid,
  input  logic [BANKS-1:0][SEQ_W-1:0]   head_seq,
  input  logic [BANKS-1:0][EPOCH_W-1:0] head_epoch,
  output logic                          seq_hold
);

  // Checks start after eight cycles of reset, because the power-up state is random.
  // Shift stops them until eight more cycles of reset, because the RTL has no scan
  // chains and runs its functional logic on every shift edge.
  int reset_cycles = 0;

  always @(posedge clk_core)
    if (scan_enable)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= in_reset ? reset_cycles + 1 : 0;

  localparam logic [EPOCH_W-1:0] EPOCH_SPAN = EPOCH_W'(1 << (EPOCH_W - 1));

  logic [SEQ_W-1:0]   mirror_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic [SEQ_W-1:0]   behind_seq_q;
  logic [BANKS-1:0]   behind_q;
  logic               seq_hold_out_q;
  logic [BANKS-1:0]   head_current;
  logic [BANKS-1:0]   reached;
  logic [BANKS-1:0]   at_edge;
  logic               late;
  logic               hold_next;
  logic               freeze;
  logic               freeze_ok;
  logic               mirror_clk;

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

  // Heads of the open epoch
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_current[b] = head_valid[b] & (head_epoch[b] == epoch_q);
      reached[b] = head_current[b] & (SEQ_W'(mirror_q - head_seq[b]) >= SEQ_W'(SEQ_HOLD));
      at_edge[b] = head_valid[b] & (head_epoch[b] == epoch_q + 1'b1 - EPOCH_SPAN);
    end
  end

  // Requests of the open epoch behind a closed one
  // Such a request is not a head, so its stamp is out of reach. A bank is
  // marked when a push joins it behind a closed head, or behind entries that
  // have no head yet, and the mark stays until its head is of the open epoch.
  // We keep the mirror of the last push seen while no bank was marked, which
  // is no younger than any request behind a closed one, and hold on that.
  always_ff @(posedge clk_core) begin
    if (in_reset || freeze)
      behind_q <= '0;
    else
      behind_q <= (behind_q | (pushed & ((head_valid & ~head_current) | (~head_valid & queued))))
                & ~head_current;
  end

  always_ff @(posedge mirror_clk) begin
    if (in_reset || behind_q == '0)
      behind_seq_q <= mirror_q;
  end

  assign late = (behind_q != '0) & (SEQ_W'(mirror_q - behind_seq_q) >= SEQ_W'(SEQ_HOLD));
  assign hold_next = (|reached) | late;

  // Hold limit
  // HOLD_LIMIT is longer than an ACT can wait for a grant while the budget is
  // not zero (eight channels in turn, each window up to 64 cycles, and a
  // refresh), so only a starved request outlasts it. A hold that has lasted
  // HOLD_LIMIT cycles ends only by a freeze, which the mapper counts from
  // seq_hold to number the epochs it writes. Epochs compare modulo
  // 2 ** EPOCH_W, so a freeze waits while a head still holds the epoch that
  // the new one would alias, and while a bank's entries have no head yet.
  logic [$clog2(HOLD_LIMIT)-1:0] hold_cycles_q;
  logic                          expired;

  assign expired = seq_hold_out_q & (&hold_cycles_q);
  assign freeze_ok = (at_edge == '0) & ((~head_valid & queued) == '0);
  assign freeze = expired & freeze_ok;

  always_ff @(posedge clk_core) begin
    if (in_reset || !seq_hold_out_q)
      hold_cycles_q <= '0;
    else if (!expired)
      hold_cycles_q <= hold_cycles_q + 1'b1;
  end

  // Epoch count
  always_ff @(posedge clk_core) begin
    if (in_reset)
      epoch_q <= '0;
    else if (freeze)
      epoch_q <= epoch_q + 1'b1;
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (in_reset)
      seq_hold_out_q <= 1'b0;
    else
      seq_hold_out_q <= (hold_next | expired) & ~freeze;
  end

  assign seq_hold = seq_hold_out_q;

  // Epochs of live heads stay inside the compare window
  for (genvar b = 0; b < BANKS; b++) begin : gen_window
    logic [EPOCH_W-1:0] epoch_age;

    assign epoch_age = epoch_q - head_epoch[b];

    assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable)
                     !head_valid[b] || epoch_age < EPOCH_SPAN);
  end

  // No push reaches a freeze, since the mapper has stopped writing long before
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) !(freeze && push));

endmodule
