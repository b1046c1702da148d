// Channel timers: tCCD, tWTR, tRRD, the four-activate window, refresh and the
// wait after reset
module channel_timer
  import mce_pkg::*;
(
  input  logic              clk_core,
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
  localparam int REFRESH_STAGGER = RST_TREFI / 8;

  logic [3:0]       ccd_wait_q;
  logic [4:0]       wtr_wait_q;
  logic [5:0]       rrd_wait_q;
  logic [3:0][7:0]  faw_wait_q;
  logic [9:0]       rfc_wait_q;
  logic [12:0]      refi_q;
  logic             refresh_due_q;
  logic [8:0]       reset_wait_q;
  logic             init_pending_q;
  logic [12:0]      refresh_first;
  logic [3:0]       window_open;
  logic [3:0]       window_free;
  logic             ccd_long;
  logic             wtr_long;

  // Channel N first refreshes (N + 1) * tREFI / 8 after reset, with tREFI at
  // its reset value, so the eight channels never refresh together.
  assign refresh_first = 13'((32'(channel_id) + 1) * REFRESH_STAGGER);

  // Counters
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      ccd_wait_q <= '0;
      wtr_wait_q <= '0;
      rrd_wait_q <= '0;
      faw_wait_q <= '0;
      rfc_wait_q <= '0;
      refi_q <= refresh_first;
      refresh_due_q <= 1'b0;
      reset_wait_q <= 9'(RESET_WAIT);
      init_pending_q <= 1'b1;
    end else begin
      ccd_wait_q <= ccd_wait_q - 4'(ccd_wait_q != '0);
      wtr_wait_q <= wtr_wait_q - 5'(wtr_wait_q != '0);
      rrd_wait_q <= rrd_wait_q - 6'(rrd_wait_q != '0);
      for (int slot = 0; slot < 4; slot++)
        faw_wait_q[slot] <= faw_wait_q[slot] - 8'(faw_wait_q[slot] != '0);
      rfc_wait_q <= rfc_wait_q - 10'(rfc_wait_q != '0);
      refi_q <= refi_q - 13'(refi_q != '0);
      reset_wait_q <= reset_wait_q - 9'(reset_wait_q != '0);

      if (column_leaving)
        ccd_wait_q <= ccd_load;

      if (column_leaving && column_leaving_write)
        wtr_wait_q <= wtr_load;

      if (activate) begin
        rrd_wait_q <= rrd_load;
        faw_wait_q[window_slot] <= faw_load;
      end

      if (cancel)
        faw_wait_q[window_slot] <= '0;

      if (refresh) begin
        rfc_wait_q <= rfc_load;
        refi_q <= refi_load;
        refresh_due_q <= 1'b0;
      end else if (refi_q <= 13'd1) begin
        refresh_due_q <= 1'b1;
      end

      if (precharge_initial)
        init_pending_q <= 1'b0;
    end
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
