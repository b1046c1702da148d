// We register a column-ready and a row-ready bit per bank on every edge, so the
// choice in the following cycle reads only flops: a head is chosen when it is
// ready and no older head is. A column is taken on an odd-phase edge and leaves
// on the next edge. The row choice is used by act_request on phase-0 edges.
module issue_select
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic                        odd_edge,
  input  logic                        frozen,
  input  logic [BANKS-1:0]            head_valid,
  input  logic [BANKS-1:0]            head_hit,
  input  logic [BANKS-1:0]            head_write,
  input  logic [BANKS-1:0][TAG_W-1:0] head_tag,
  input  logic [BANKS-1:0][COL_W-1:0] head_column,
  input  logic [BANKS-1:0][BANKS-1:0] older,
  input  logic [BANKS-1:0]            bank_open,
  input  logic [BANKS-1:0]            activate_allowed,
  input  logic [BANKS-1:0]            precharge_allowed,
  input  logic [BANKS-1:0]            column_allowed,
  input  logic [BANKS-1:0]            activate_unconfirmed,
  input  logic                        column_read_allowed,
  input  logic                        column_write_allowed,
  input  logic                        channel_activate_allowed,
  input  logic                        refresh_allowed,
  input  logic                        refresh_due,
  input  logic                        init_pending,
  input  logic [BANKS-1:0]            column_leaving_bank,
  output logic [BANKS-1:0]            consume,
  output logic                        column_valid,
  output logic                        column_write,
  output logic [BANK_W-1:0]           column_bank,
  output logic [COL_W-1:0]            column_address,
  output logic [TAG_W-1:0]            column_tag,
  output logic                        row_valid,
  output logic                        row_activate,
  output logic [BANKS-1:0]            row_pick,
  output logic                        prea_ready,
  output logic                        ref_ready,
  output logic                        prea_ready_cancel,
  output logic                        ref_ready_cancel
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

  logic [BANKS-1:0] column_ready_q;
  logic [BANKS-1:0] row_ready_q;
  logic [BANKS-1:0] row_closed_q;
  logic             prea_ready_q;
  logic             ref_ready_q;
  logic [BANKS-1:0] column_ready;
  logic [BANKS-1:0] row_ready;
  logic [BANKS-1:0] column_pick;
  logic [BANKS-1:0] row_candidate;
  logic             column_edge;

  // Ready bits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      column_ready[b] = head_valid[b] & bank_open[b] & head_hit[b] & column_allowed[b] & ~activate_unconfirmed[b]
                      & (head_write[b] ? column_write_allowed : column_read_allowed)
                      & ~refresh_due & ~in_reset;
      row_ready[b] = head_valid[b] & ~refresh_due & ~init_pending & ~in_reset
                   & (bank_open[b] ? (~head_hit[b] & precharge_allowed[b]) : (activate_allowed[b] & channel_activate_allowed));
    end
  end

  always_ff @(posedge clk_core) begin
    column_ready_q <= column_ready;
    row_ready_q <= row_ready;
    row_closed_q <= ~bank_open;
    prea_ready_q <= refresh_due & (|bank_open) & (&(~bank_open | precharge_allowed)) & ~in_reset;
    ref_ready_q <= refresh_due & ~(|bank_open) & (&activate_allowed) & refresh_allowed & ~in_reset;
  end

  assign prea_ready = prea_ready_q;
  assign ref_ready = ref_ready_q;

  // Refresh readiness without the bank of a held ACT, for the decision edge
  // on which that ACT is cancelled
  logic prea_ready_cancel_q;
  logic ref_ready_cancel_q;
  logic [BANKS-1:0] open_kept;

  assign open_kept = bank_open & ~activate_unconfirmed;

  always_ff @(posedge clk_core) begin
    prea_ready_cancel_q <= refresh_due & (|open_kept) & (&(~open_kept | precharge_allowed)) & ~in_reset;
    ref_ready_cancel_q <= refresh_due & ~(|open_kept) & (&(activate_allowed | activate_unconfirmed)) & refresh_allowed
                        & ~in_reset;
  end

  assign prea_ready_cancel = prea_ready_cancel_q;
  assign ref_ready_cancel = ref_ready_cancel_q;

  // Column choice
  assign column_edge = odd_edge & ~frozen & ~in_reset;

  always_comb begin
    column_write = 1'b0;
    column_bank = '0;
    column_address = '0;
    column_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      column_pick[b] = column_ready_q[b] & ~(|(column_ready_q & older[b]));
      column_write = column_write | (head_write[b] & column_pick[b]);
      column_bank = column_bank | (BANK_W'(b) & {BANK_W{column_pick[b]}});
      column_address = column_address | (head_column[b] & {COL_W{column_pick[b]}});
      column_tag = column_tag | (head_tag[b] & {TAG_W{column_pick[b]}});
    end
  end

  assign consume = column_pick & {BANKS{column_edge}};
  assign column_valid = column_edge & (|column_ready_q);

  // Row choice. The ready bits were taken before the column staged on the last
  // edge, so that column's bank is kept out of a PRE here.
  assign row_candidate = row_ready_q & ~(column_leaving_bank & ~row_closed_q);

  always_comb begin
    row_activate = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      row_pick[b] = row_candidate[b] & ~(|(row_candidate & older[b]));
      row_activate = row_activate | (row_closed_q[b] & row_pick[b]);
    end
  end

  assign row_valid = |row_candidate;

  // Choices
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (column_pick & (column_pick - 1'b1)) == '0);
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (row_pick & (row_pick - 1'b1)) == '0);

endmodule
