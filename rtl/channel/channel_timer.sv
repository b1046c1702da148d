// Channel timers: tCCD, tWTR, tRRD, the four-activate window, refresh and the
// wait after reset
module channel_timer
  import mce_pkg::*;
(
  input  logic              clk_core,
  input  logic              scan_enable,
  input  logic              in_reset,
  input  logic [CHAN_W-1:0] channel_id,
  input  logic [3:0]        ccd_load,
  input  logic [4:0]        wtr_load,
  input  logic [5:0]        rrd_load,
  input  logic [7:0]        faw_load,
  input  logic [9:0]        rfc_load,
  input  logic [12:0]       refi_load,
  input  logic              column_leaving,
  input  logic              column_leaving_write,
  input  logic              activate,
  input  logic              cancel,
  input  logic [1:0]        window_slot,
  input  logic              refresh,
  input  logic              precharge_initial,
  output logic              column_read_allowed,
  output logic              column_write_allowed,
  output logic              activate_allowed,
  output logic              refresh_allowed,
  output logic [1:0]        free_slot,
  output logic              refresh_due,
  output logic              init_pending,
  output logic              init_ready
);

  localparam int ROW_LEAD = 6;
  localparam int COL_LEAD = 3;

  logic [3:0]       ccd_wait_q;
  logic [4:0]       wtr_wait_q;
  logic [5:0]       rrd_wait_q;
  logic [3:0][7:0]  faw_wait_q;
  logic [9:0]       rfc_wait_q;
  logic [12:0]      refi_stage_q;
  logic [12:0]      refresh_interval_q;
  logic [12:0]      refresh_point_q;
  logic [12:0]      refresh_count_q;
  logic             refresh_wrap;
  logic             refresh_due_q;
  logic [8:0]       reset_wait_q;
  logic             init_pending_q;
  logic [3:0]       window_open;
  logic [3:0]       window_free;
  logic             ccd_long;
  logic             wtr_long;
  logic             interval_clk;
  logic             column_clk;
  logic             row_clk;
  logic             init_clk;

  // Refresh interval and due point. tREFI passes two more registers here, so a
  // change is in force from the same edge as in the arbiter, and the due point
  // N * floor(tREFI / 8) is computed on the way. These registers are flushed with
  // the reset value of tREFI while reset is held. They are clocked only while
  // a new tREFI moves through them.
  clock_gate u_interval_gate (
    .clk(clk_core),
    .enable(in_reset | (refi_load != refi_stage_q) | (refi_stage_q != refresh_interval_q)),
    .scan_enable(scan_enable),
    .gated_clk(interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    refi_stage_q <= refi_load;
    refresh_interval_q <= refi_stage_q;
    refresh_point_q <= 13'(channel_id) * 13'(refi_stage_q[12:3]);
  end

  // Refresh counter. Every partition leaves reset on the same edge and sees a
  // change of tREFI on the same edge, so the counters of all eight channels run
  // in step and the stagger holds for any tREFI. A counter left above a lowered
  // tREFI returns to 0 at once.
  assign refresh_wrap = 14'(refresh_count_q) + 14'd1 >= 14'(refresh_interval_q);

  always_ff @(posedge clk_core) begin
    if (in_reset || refresh_wrap)
      refresh_count_q <= '0;
    else
      refresh_count_q <= refresh_count_q + 13'd1;
  end

  // Column gap counters
  clock_gate u_column_gate (
    .clk(clk_core),
    .enable(in_reset | column_leaving | (ccd_wait_q != '0) | (wtr_wait_q != '0)),
    .scan_enable(scan_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (in_reset) begin
      ccd_wait_q <= '0;
      wtr_wait_q <= '0;
    end else begin
      ccd_wait_q <= ccd_wait_q - 4'(ccd_wait_q != '0);
      wtr_wait_q <= wtr_wait_q - 5'(wtr_wait_q != '0);

      if (column_leaving)
        ccd_wait_q <= ccd_load;

      if (column_leaving && column_leaving_write)
        wtr_wait_q <= wtr_load;
    end
  end

  // Activate and refresh gap counters
  clock_gate u_row_gate (
    .clk(clk_core),
    .enable(in_reset | activate | refresh | (rrd_wait_q != '0) | (rfc_wait_q != '0)),
    .scan_enable(scan_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (in_reset) begin
      rrd_wait_q <= '0;
      rfc_wait_q <= '0;
    end else begin
      rrd_wait_q <= rrd_wait_q - 6'(rrd_wait_q != '0);
      rfc_wait_q <= rfc_wait_q - 10'(rfc_wait_q != '0);

      if (activate)
        rrd_wait_q <= rrd_load;
      else if (cancel)
        rrd_wait_q <= '0;

      if (refresh)
        rfc_wait_q <= rfc_load;
    end
  end

  // Four-activate window, one gate per slot
  for (genvar slot = 0; slot < 4; slot++) begin : gen_window
    logic window_clk;
    logic window_here;

    assign window_here = (activate | cancel) & (window_slot == 2'(slot));

    clock_gate u_window_gate (
      .clk(clk_core),
      .enable(in_reset | window_here | (faw_wait_q[slot] != '0)),
      .scan_enable(scan_enable),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (in_reset)
        faw_wait_q[slot] <= '0;
      else if (cancel && window_slot == 2'(slot))
        faw_wait_q[slot] <= '0;
      else if (activate && window_slot == 2'(slot))
        faw_wait_q[slot] <= faw_load;
      else
        faw_wait_q[slot] <= faw_wait_q[slot] - 8'(faw_wait_q[slot] != '0);
    end
  end

  // Wait after reset
  clock_gate u_init_gate (
    .clk(clk_core),
    .enable(in_reset | (reset_wait_q != '0) | precharge_initial),
    .scan_enable(scan_enable),
    .gated_clk(init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (in_reset) begin
      reset_wait_q <= 9'(RESET_WAIT);
      init_pending_q <= 1'b1;
    end else begin
      reset_wait_q <= reset_wait_q - 9'(reset_wait_q != '0);

      if (precharge_initial)
        init_pending_q <= 1'b0;
    end
  end

  // Refresh due. A due point on the edge a REF is applied starts the next
  // refresh.
  always_ff @(posedge clk_core) begin
    if (in_reset)
      refresh_due_q <= 1'b0;
    else if (refresh_count_q == refresh_point_q)
      refresh_due_q <= 1'b1;
    else if (refresh)
      refresh_due_q <= 1'b0;
  end

  // Column gaps. A column staged on the last edge is not in the counters yet,
  // so we block the next slot directly when its gap is longer than two.
  assign ccd_long = ccd_load > 4'd2;
  assign wtr_long = wtr_load > 5'd2;
  assign column_write_allowed = (ccd_wait_q <= 4'(COL_LEAD)) & ~(column_leaving & ccd_long);
  assign column_read_allowed = column_write_allowed & (wtr_wait_q <= 5'(COL_LEAD)) & ~(column_leaving & column_leaving_write & wtr_long);

  // Activate window. A slot is free for the ACT decided now when it had run
  // out for the choice made on the edge before.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      window_open[slot] = faw_wait_q[slot] <= 8'(ROW_LEAD);
      window_free[slot] = faw_wait_q[slot] < 8'(ROW_LEAD);
    end
  end

  always_comb begin
    free_slot = 2'd3;
    for (int slot = 2; slot >= 0; slot--)
      if (window_free[slot])
        free_slot = 2'(slot);
  end

  assign activate_allowed = (rrd_wait_q <= 6'(ROW_LEAD)) & (|window_open) & (rfc_wait_q <= 10'(ROW_LEAD));
  assign refresh_allowed = rfc_wait_q <= 10'(ROW_LEAD);
  assign refresh_due = refresh_due_q;
  assign init_pending = init_pending_q;
  assign init_ready = init_pending_q & (reset_wait_q == '0);

endmodule
