// We mirror the mapper's stamp counter from the push notices and raise
// seq_hold while a request of the open epoch trails it by SEQ_HOLD or more,
// which keeps every stamp compare of that epoch inside its window. A hold
// that lasts HOLD_LIMIT cycles freezes the order instead: the epoch count
// steps, every queued request is then in a closed epoch whose stamps no
// longer move apart, and the hold ends, so a head starved by a zero activate
// budget cannot stop the channel for good.
module sequence_hold
  import mce_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          scan_enable,
  input  logic                          in_reset,
  input  logic                          push,
  input  logic [BANKS-1:0]              head_valid,
  input  logic [BANKS-1:0][SEQ_W-1:0]   head_seq,
  input  logic [BANKS-1:0][EPOCH_W-1:0] head_epoch,
  input  logic [BANKS-1:0]              next_valid,
  input  logic [BANKS-1:0][EPOCH_W-1:0] next_epoch,
  input  logic [BANKS-1:0]              queued_current,
  input  logic [BANKS-1:0]              queued_old,
  input  logic                          refill_valid,
  input  logic [EPOCH_W-1:0]            refill_epoch,
  input  logic                          refill_old,
  output logic                          freeze,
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

  logic [SEQ_W-1:0]   mirror_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic [SEQ_W-1:0]   behind_seq_q;
  logic               seq_hold_out_q;
  logic [BANKS-1:0]   head_current;
  logic [BANKS-1:0]   reached;
  logic [BANKS-1:0]   behind;
  logic               late;
  logic               hold_next;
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
    end
  end

  // Requests of the open epoch behind a closed one
  // Such a request is not a head, so its stamp is out of reach. Requests
  // only join a bank behind a closed entry by a push, so we keep the mirror
  // of the last push seen while there were none, which is no younger than
  // the oldest of them, and hold on that.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      behind[b] = ~head_current[b] & (head_valid[b] | queued_old[b])
                & ((next_valid[b] & (next_epoch[b] == epoch_q)) | queued_current[b]);
  end

  always_ff @(posedge mirror_clk) begin
    if (in_reset || !(|behind))
      behind_seq_q <= mirror_q;
  end

  assign late = (|behind) & (SEQ_W'(mirror_q - behind_seq_q) >= SEQ_W'(SEQ_HOLD));
  assign hold_next = (|reached) | late;

  // Hold limit
  // HOLD_LIMIT is longer than an ACT can wait for a grant while the budget is
  // not zero (eight channels in turn, each window up to 64 cycles, and a
  // refresh), so only a starved request outlasts it. The mapper counts the
  // same holds from seq_hold to number the epochs it writes.
  logic [$clog2(HOLD_LIMIT)-1:0] hold_cycles_q;

  assign freeze = seq_hold_out_q & (&hold_cycles_q);

  always_ff @(posedge clk_core) begin
    if (in_reset || !seq_hold_out_q)
      hold_cycles_q <= '0;
    else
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
      seq_hold_out_q <= hold_next & ~freeze;
  end

  assign seq_hold = seq_hold_out_q;

  // Epochs of live heads stay inside the compare window, because a request
  // that starts an epoch waits for an ACT that no younger request can take
  // ahead of the oldest one.
  for (genvar b = 0; b < BANKS; b++) begin : gen_window
    logic [EPOCH_W-1:0] epoch_age;

    assign epoch_age = epoch_q - head_epoch[b];

    assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable)
                     !head_valid[b] || !epoch_age[EPOCH_W-1]);
  end

  // A landing entry is in a closed epoch exactly when it was queued before
  // the last freeze, so the mapper and we number the epochs alike
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable)
                   !refill_valid || refill_old == (refill_epoch != epoch_q));

  // No push reaches a freeze, since the mapper has stopped writing long before
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) !(freeze && push));

endmodule
