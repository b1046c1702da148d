// One DRAM channel of Brocket-MCE. We refill two entries per bank from the
// channel's queue SRAM, choose the oldest ready head for each column slot and the
// oldest head that needs a row command for each row slot, and launch the
// commands on our own divided clocks.
module mce_channel
  import mce_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [CHAN_W-1:0]      channel_id,
  input  logic                   sync_pulse,
  input  logic                   q_push_valid,
  input  logic [BANK_W-1:0]      q_push_bank,
  output logic                   q_rd_en,
  output logic [QADDR_W-1:0]     q_rd_addr,
  input  logic [63:0]            q_rd_data,
  output logic                   q_pop_valid,
  output logic [BANK_W-1:0]      q_pop_bank,
  output logic                   seq_hold,
  output logic                   act_req,
  input  logic                   act_grant,
  input  logic                   cfg_valid,
  input  logic [3:0]             cfg_addr,
  input  logic [15:0]            cfg_data,
  output logic [23:0]            row_cmd,
  output logic [15:0]            col_cmd,
  output logic [9:0]             col_tag,
  output logic                   row_clk,
  output logic                   col_clk
);

  logic                        rst_n_in_q;
  logic                        config_reset_q;
  logic                        refill_reset_q;
  logic                        hold_reset_q;
  logic                        choice_reset_q;
  logic                        row_reset_q;
  logic                        timer_reset_q;
  logic                        command_reset_q;
  logic [BANKS-1:0]            bank_reset_q;
  logic                        clk_col;
  logic                        clk_row;
  logic [1:0]                  phase;
  logic                        frozen;

  logic [6:0]                  rcd_load;
  logic [6:0]                  rp_load;
  logic [7:0]                  ras_load;
  logic [7:0]                  rc_load;
  logic [5:0]                  rrd_load;
  logic [7:0]                  faw_load;
  logic [3:0]                  ccd_load;
  logic [4:0]                  wtr_load;
  logic [5:0]                  wr_load;
  logic [4:0]                  rtp_load;
  logic [12:0]                 refi_load;
  logic [9:0]                  rfc_load;

  logic                        push_seen;
  logic                        refill_valid;
  logic [BANKS-1:0]            refill_bank;
  logic [SEQ_W-1:0]            refill_seq;
  logic [EPOCH_W-1:0]          refill_epoch;
  logic                        refill_write;
  logic [TAG_W-1:0]            refill_tag;
  logic [ROW_W-1:0]            refill_row;
  logic [COL_W-1:0]            refill_column;

  logic [BANKS-1:0]            head_valid;
  logic [BANKS-1:0]            head_hit;
  logic [BANKS-1:0]            head_write;
  logic [BANKS-1:0][SEQ_W-1:0] head_seq;
  logic [BANKS-1:0][EPOCH_W-1:0] head_epoch;
  logic [BANKS-1:0][TAG_W-1:0] head_tag;
  logic [BANKS-1:0][ROW_W-1:0] head_row;
  logic [BANKS-1:0][COL_W-1:0] head_column;
  logic [BANKS-1:0]            next_valid;
  logic [BANKS-1:0][SEQ_W-1:0] next_seq;
  logic [BANKS-1:0][EPOCH_W-1:0] next_epoch;
  logic [BANKS-1:0]            refill_head;
  logic [BANKS-1:0]            promote;
  logic [BANKS-1:0][BANKS-1:0] older;

  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0]            bank_activate_allowed;
  logic [BANKS-1:0]            bank_precharge_allowed;
  logic [BANKS-1:0]            bank_column_allowed;

  logic                        column_read_allowed;
  logic                        column_write_allowed;
  logic                        channel_activate_allowed;
  logic                        refresh_allowed;
  logic [1:0]                  free_slot;
  logic                        refresh_due;
  logic                        init_pending;
  logic                        init_ready;

  logic [BANKS-1:0]            consume;
  logic [BANKS-1:0]            pushed;
  logic [BANKS-1:0]            queued;
  logic                        column_valid;
  logic                        column_write;
  logic [BANK_W-1:0]           column_bank;
  logic [COL_W-1:0]            column_address;
  logic [TAG_W-1:0]            column_tag;
  logic                        row_valid;
  logic                        row_activate;
  logic [BANKS-1:0]            row_pick;
  logic                        prea_ready;
  logic                        ref_ready;
  logic                        prea_ready_cancel;
  logic                        ref_ready_cancel;

  logic                        grant;
  logic [23:0]                 row_stage;
  logic [BANKS-1:0]            activate;
  logic [BANKS-1:0]            precharge;
  logic                        precharge_initial;
  logic [BANKS-1:0]            cancel;
  logic                        channel_activate;
  logic                        channel_cancel;
  logic [1:0]                  window_slot;
  logic                        refresh;
  logic [BANKS-1:0]            activate_unconfirmed;

  logic                        column_leaving;
  logic                        column_leaving_write;
  logic [BANKS-1:0]            column_leaving_bank;

  // Reset input register
  always_ff @(posedge clk_core) begin
    rst_n_in_q <= rst_n;
  end

  // Reset copies. Each unit, and each bank with its head entries, takes its
  // reset from its own copy of the input register so that no net spans the
  // partition. Synthesis would merge the copies, so they are kept.
  (* keep *) always_ff @(posedge clk_core) config_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) refill_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) hold_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) choice_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) row_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) timer_reset_q <= ~rst_n_in_q;
  (* keep *) always_ff @(posedge clk_core) command_reset_q <= ~rst_n_in_q;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_reset
    (* keep *) always_ff @(posedge clk_core) bank_reset_q[b] <= ~rst_n_in_q;
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Clocks
  clock_divider u_clock_divider (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .sync_pulse(sync_pulse),
    .clk_col(clk_col),
    .clk_row(clk_row),
    .phase(phase),
    .frozen(frozen)
  );

  assign row_clk = clk_row;
  assign col_clk = clk_col;

  // Configuration
  config_regs u_config_regs (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(config_reset_q),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rcd_load(rcd_load),
    .rp_load(rp_load),
    .ras_load(ras_load),
    .rc_load(rc_load),
    .rrd_load(rrd_load),
    .faw_load(faw_load),
    .ccd_load(ccd_load),
    .wtr_load(wtr_load),
    .wr_load(wr_load),
    .rtp_load(rtp_load),
    .refi_load(refi_load),
    .rfc_load(rfc_load)
  );

  // Queue refill
  queue_refill u_queue_refill (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(refill_reset_q),
    .q_push_valid(q_push_valid),
    .q_push_bank(q_push_bank),
    .q_rd_en(q_rd_en),
    .q_rd_addr(q_rd_addr),
    .q_rd_data(q_rd_data),
    .q_pop_valid(q_pop_valid),
    .q_pop_bank(q_pop_bank),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .pushed(pushed),
    .queued(queued),
    .push_seen(push_seen),
    .refill_valid(refill_valid),
    .refill_bank(refill_bank),
    .refill_seq(refill_seq),
    .refill_epoch(refill_epoch),
    .refill_write(refill_write),
    .refill_tag(refill_tag),
    .refill_row(refill_row),
    .refill_column(refill_column)
  );

  // Bank heads and their order
  bank_head u_bank_head (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(bank_reset_q),
    .refill_valid(refill_valid),
    .refill_bank(refill_bank),
    .refill_seq(refill_seq),
    .refill_epoch(refill_epoch),
    .refill_write(refill_write),
    .refill_tag(refill_tag),
    .refill_row(refill_row),
    .refill_column(refill_column),
    .consume(consume),
    .activate(activate),
    .bank_open(bank_open),
    .head_valid(head_valid),
    .head_hit(head_hit),
    .head_write(head_write),
    .head_seq(head_seq),
    .head_epoch(head_epoch),
    .head_tag(head_tag),
    .head_row(head_row),
    .head_column(head_column),
    .next_valid(next_valid),
    .next_seq(next_seq),
    .next_epoch(next_epoch),
    .refill_head(refill_head),
    .promote(promote)
  );

  age_matrix u_age_matrix (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(choice_reset_q),
    .head_seq(head_seq),
    .head_epoch(head_epoch),
    .next_seq(next_seq),
    .next_epoch(next_epoch),
    .refill_seq(refill_seq),
    .refill_epoch(refill_epoch),
    .refill_head(refill_head),
    .refill_valid(refill_valid),
    .refill_bank(refill_bank),
    .column_valid(column_valid),
    .consume(consume),
    .promote(promote),
    .older(older)
  );

  sequence_hold u_sequence_hold (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(hold_reset_q),
    .push(push_seen),
    .pushed(pushed),
    .queued(queued),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .head_epoch(head_epoch),
    .seq_hold(seq_hold)
  );

  // Bank state machines
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    bank_fsm u_bank_fsm (
      .clk_core(clk_core),
      .scan_enable(scan_enable),
      .in_reset(bank_reset_q[b]),
      .rcd_load(rcd_load),
      .rp_load(rp_load),
      .ras_load(ras_load),
      .rc_load(rc_load),
      .wr_load(wr_load),
      .rtp_load(rtp_load),
      .activate(activate[b]),
      .precharge(precharge[b]),
      .precharge_initial(precharge_initial),
      .cancel(cancel[b]),
      .column(column_leaving_bank[b]),
      .column_write(column_leaving_write),
      .bank_open(bank_open[b]),
      .activate_allowed(bank_activate_allowed[b]),
      .precharge_allowed(bank_precharge_allowed[b]),
      .column_allowed(bank_column_allowed[b])
    );
  end

  // Channel timers
  channel_timer u_channel_timer (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(timer_reset_q),
    .channel_id(channel_id),
    .ccd_load(ccd_load),
    .wtr_load(wtr_load),
    .rrd_load(rrd_load),
    .faw_load(faw_load),
    .rfc_load(rfc_load),
    .refi_load(refi_load),
    .column_leaving(column_leaving),
    .column_leaving_write(column_leaving_write),
    .activate(channel_activate),
    .cancel(channel_cancel),
    .window_slot(window_slot),
    .refresh(refresh),
    .precharge_initial(precharge_initial),
    .column_read_allowed(column_read_allowed),
    .column_write_allowed(column_write_allowed),
    .activate_allowed(channel_activate_allowed),
    .refresh_allowed(refresh_allowed),
    .free_slot(free_slot),
    .refresh_due(refresh_due),
    .init_pending(init_pending),
    .init_ready(init_ready)
  );

  // Choice
  issue_select u_issue_select (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(choice_reset_q),
    .odd_edge(phase[0]),
    .frozen(frozen),
    .head_valid(head_valid),
    .head_hit(head_hit),
    .head_write(head_write),
    .head_tag(head_tag),
    .head_column(head_column),
    .older(older),
    .bank_open(bank_open),
    .activate_allowed(bank_activate_allowed),
    .precharge_allowed(bank_precharge_allowed),
    .column_allowed(bank_column_allowed),
    .activate_unconfirmed(activate_unconfirmed),
    .column_read_allowed(column_read_allowed),
    .column_write_allowed(column_write_allowed),
    .channel_activate_allowed(channel_activate_allowed),
    .refresh_allowed(refresh_allowed),
    .refresh_due(refresh_due),
    .init_pending(init_pending),
    .column_leaving_bank(column_leaving_bank),
    .consume(consume),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_bank(column_bank),
    .column_address(column_address),
    .column_tag(column_tag),
    .row_valid(row_valid),
    .row_activate(row_activate),
    .row_pick(row_pick),
    .prea_ready(prea_ready),
    .ref_ready(ref_ready),
    .prea_ready_cancel(prea_ready_cancel),
    .ref_ready_cancel(ref_ready_cancel)
  );

  // Row decision and activate loop
  act_request u_act_request (
    .clk_core(clk_core),
    .scan_enable(scan_enable),
    .in_reset(row_reset_q),
    .phase(phase),
    .frozen(frozen),
    .act_grant(act_grant),
    .act_req(act_req),
    .grant(grant),
    .row_valid(row_valid),
    .row_activate(row_activate),
    .row_pick(row_pick),
    .head_row(head_row),
    .prea_ready(prea_ready),
    .ref_ready(ref_ready),
    .prea_ready_cancel(prea_ready_cancel),
    .ref_ready_cancel(ref_ready_cancel),
    .refresh_due(refresh_due),
    .init_pending(init_pending),
    .init_ready(init_ready),
    .column_leaving(column_leaving),
    .free_slot(free_slot),
    .row_stage(row_stage),
    .activate(activate),
    .precharge(precharge),
    .precharge_initial(precharge_initial),
    .cancel(cancel),
    .channel_activate(channel_activate),
    .channel_cancel(channel_cancel),
    .window_slot(window_slot),
    .refresh(refresh),
    .activate_unconfirmed(activate_unconfirmed)
  );

  // Command registers
  command_out u_command_out (
    .clk_core(clk_core),
    .clk_col(clk_col),
    .clk_row(clk_row),
    .in_reset(command_reset_q),
    .phase(phase),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_bank(column_bank),
    .column_address(column_address),
    .column_tag(column_tag),
    .row_stage(row_stage),
    .grant(grant),
    .column_leaving(column_leaving),
    .column_leaving_write(column_leaving_write),
    .column_leaving_bank(column_leaving_bank),
    .row_cmd(row_cmd),
    .col_cmd(col_cmd),
    .col_tag(col_tag)
  );

endmodule
