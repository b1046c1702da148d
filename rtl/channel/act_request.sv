// We decide one row command on every phase-0 edge, four edges before its row
// slot, hold it until it has left, and raise act_req for an ACT. When the grant
// does not come back, or a sync freeze drops the command at its staging edge,
// we decide it again on the next decision edge ahead of anything else, unless
// it is an ACT and a refresh has become due, in which case we cancel it. The
// decision reaches the bank and channel timers one edge later from registers,
// so the row loads carry three extra cycles, not four.
module act_request
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic [1:0]                  phase,
  input  logic                        frozen,
  input  logic                        act_grant,
  output logic                        act_req,
  output logic                        grant,
  input  logic                        row_valid,
  input  logic                        row_activate,
  input  logic [BANKS-1:0]            row_pick,
  input  logic [BANKS-1:0][ROW_W-1:0] head_row,
  input  logic                        prea_ready,
  input  logic                        ref_ready,
  input  logic                        prea_ready_cancel,
  input  logic                        ref_ready_cancel,
  input  logic                        refresh_due,
  input  logic                        init_pending,
  input  logic                        init_ready,
  input  logic                        column_leaving,
  input  logic [1:0]                  free_slot,
  output logic [23:0]                 row_stage,
  output logic [BANKS-1:0]            activate,
  output logic [BANKS-1:0]            precharge,
  output logic                        precharge_initial,
  output logic [BANKS-1:0]            cancel,
  output logic                        channel_activate,
  output logic                        channel_cancel,
  output logic [1:0]                  window_slot,
  output logic                        refresh,
  output logic [BANKS-1:0]            activate_unconfirmed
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

  logic              grant_in_q;
  logic              act_req_out_q;
  logic              held_valid_q;
  logic              held_staged_q;
  logic [2:0]        held_op_q;
  logic [BANKS-1:0]  held_onehot_q;
  logic [BANK_W-1:0] held_bank_q;
  logic [ROW_W-1:0]  held_row_q;
  logic              held_initial_q;
  logic [1:0]        held_slot_q;
  logic              decided_q;
  logic              cancelled_q;
  logic              decision_edge;
  logic              staging_edge;
  logic              deciding;
  logic              held_act;
  logic              granted;
  logic              retry;
  logic              cancelling;
  logic              choice_valid;
  logic [2:0]        choice_op;
  logic [BANKS-1:0]  choice_onehot;
  logic              choice_initial;
  logic [1:0]        choice_slot;
  logic [BANK_W-1:0] held_bank;
  logic [ROW_W-1:0]  held_row;

  // Edges
  assign decision_edge = phase == 2'd0;
  assign staging_edge = phase == 2'd3;
  assign deciding = decision_edge & ~frozen & ~in_reset;

  // Grant input register. It loads only on the edge before the row slot and is
  // held across the slot, because the clk_row register samples it there.
  always_ff @(posedge clk_core) begin
    if (staging_edge)
      grant_in_q <= act_grant;
  end

  assign grant = grant_in_q;

  // Outcome of the held command
  assign held_act = held_op_q == ROW_ACT;
  assign granted = held_valid_q & held_staged_q & held_act & grant_in_q;
  assign retry = held_valid_q & ~granted;
  assign cancelling = retry & held_act & refresh_due;

  // Choice, in order: the held command again, the precharge-all after reset,
  // refresh, then the oldest head that needs a row command. A PREA waits one
  // slot when a column is leaving, because that column is not in the bank
  // timers yet. On the edge that cancels an ACT for a refresh, the refresh is
  // judged without that ACT's bank, whose timers are cleared on the next edge.
  always_comb begin
    choice_valid = 1'b0;
    choice_op = ROW_NOP;
    choice_onehot = '0;
    choice_initial = 1'b0;
    choice_slot = free_slot;

    if (retry && !cancelling) begin
      choice_valid = 1'b1;
      choice_op = held_op_q;
      choice_onehot = held_onehot_q;
      choice_initial = held_initial_q;
      choice_slot = held_slot_q;
    end else if (init_pending) begin
      if (init_ready) begin
        choice_valid = 1'b1;
        choice_op = ROW_PREA;
        choice_initial = 1'b1;
      end
    end else if (refresh_due) begin
      if ((cancelling ? prea_ready_cancel : prea_ready) && !column_leaving) begin
        choice_valid = 1'b1;
        choice_op = ROW_PREA;
      end else if (cancelling ? ref_ready_cancel : ref_ready) begin
        choice_valid = 1'b1;
        choice_op = ROW_REF;
      end
    end else if (row_valid) begin
      choice_valid = 1'b1;
      choice_op = row_activate ? ROW_ACT : ROW_PRE;
      choice_onehot = row_pick;
    end
  end

  // Held command
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      held_valid_q <= 1'b0;
      held_staged_q <= 1'b0;
    end else if (deciding) begin
      held_valid_q <= choice_valid;
      held_staged_q <= 1'b0;
    end else if (decision_edge) begin
      if (granted)
        held_valid_q <= 1'b0;
      held_staged_q <= 1'b0;
    end else if (staging_edge && held_valid_q && !frozen) begin
      held_staged_q <= 1'b1;
      if (!held_act)
        held_valid_q <= 1'b0;
    end
  end

  // A cancelled ACT keeps its bank and window slot here for the edge after
  // Held choice
  clock_gate u_choice_gate (
    .clk(clk_core),
    .enable(in_reset | deciding),
    .scan_enable(scan_enable),
    .gated_clk(choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (deciding) begin
      held_op_q <= choice_op;
      held_onehot_q <= cancelling ? held_onehot_q : choice_onehot;
      held_initial_q <= choice_initial;
      held_slot_q <= cancelling ? held_slot_q : choice_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      decided_q <= 1'b0;
      cancelled_q <= 1'b0;
    end else begin
      decided_q <= deciding & choice_valid;
      cancelled_q <= deciding & cancelling;
    end
  end

  // Bank and row of the held command, taken one edge after the decision. The
  // head of a bank waiting for its ACT does not change, so a retry gives the
  // same values.
  always_comb begin
    held_bank = '0;
    held_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      held_bank = held_bank | (BANK_W'(b) & {BANK_W{held_onehot_q[b]}});
      held_row = held_row | (head_row[b] & {ROW_W{held_onehot_q[b]}});
    end
  end

  // Held bank and row
  clock_gate u_target_gate (
    .clk(clk_core),
    .enable(in_reset | decided_q),
    .scan_enable(scan_enable),
    .gated_clk(target_clk)
  );

  // After a cancel the one-hot still names the cancelled bank, so a PREA or
  // REF chosen on that edge must not take it.
  always_ff @(posedge target_clk) begin
    if (decided_q) begin
      held_bank_q <= (held_act || held_op_q == ROW_PRE) ? held_bank : '0;
      held_row_q <= held_act ? held_row : '0;
    end
  end

  // Effects on banks and channel timers, one edge after the decision
  assign activate = (decided_q && held_act) ? held_onehot_q : '0;
  assign precharge = (decided_q && held_op_q == ROW_PRE) ? held_onehot_q :
                     (decided_q && held_op_q == ROW_PREA) ? '1 : '0;
  assign precharge_initial = decided_q & (held_op_q == ROW_PREA) & held_initial_q;
  assign refresh = decided_q & (held_op_q == ROW_REF);
  assign channel_activate = decided_q & held_act;
  assign cancel = cancelled_q ? held_onehot_q : '0;
  assign channel_cancel = cancelled_q;
  assign window_slot = held_slot_q;

  // The bank of a held or just cancelled ACT is still marked open, so we keep
  // columns away from it
  assign activate_unconfirmed = ((held_valid_q && held_act) || cancelled_q) ? held_onehot_q : '0;

  // Row staging value, taken by command_out on phase-3 edges
  assign row_stage = (held_valid_q && !held_staged_q && !frozen && !in_reset) ? {held_op_q, held_bank_q, held_row_q} : '0;

  // Activate request
  always_ff @(posedge clk_core) begin
    if (in_reset)
      act_req_out_q <= 1'b0;
    else
      act_req_out_q <= deciding & choice_valid & (choice_op == ROW_ACT);
  end

  assign act_req = act_req_out_q;

  // Only an ACT stays held once it has been staged
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) !(held_valid_q && held_staged_q && !held_act));

endmodule
