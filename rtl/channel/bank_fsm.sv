// Open state and timers of one bank
module bank_fsm
  import mce_pkg::*;
(
  input  logic       clk_core,
  input  logic       scan_enable,
  input  logic       in_reset,
  input  logic [6:0] rcd_load,
  input  logic [6:0] rp_load,
  input  logic [7:0] ras_load,
  input  logic [7:0] rc_load,
  input  logic [5:0] wr_load,
  input  logic [4:0] rtp_load,
  input  logic       activate,
  input  logic       precharge,
  input  logic       precharge_initial,
  input  logic       cancel,
  input  logic       column,
  input  logic       column_write,
  output logic       bank_open,
  output logic       activate_allowed,
  output logic       precharge_allowed,
  output logic       column_allowed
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

  // Each timer holds the cycles left until the earliest legal launch edge. A
  // row choice reads them six edges before its launch, a column choice three.
  localparam int ROW_LEAD = 6;
  localparam int COL_LEAD = 3;

  logic       bank_clk;
  logic       busy;
  logic       open_q;
  logic [7:0] act_wait_q;
  logic [7:0] pre_wait_q;
  logic [6:0] col_wait_q;
  logic [7:0] act_wait_step;
  logic [7:0] pre_wait_step;
  logic [6:0] col_wait_step;
  logic [7:0] rp_value;
  logic [7:0] column_value;

  // Clock gate
  assign busy = (act_wait_q != '0) | (pre_wait_q != '0) | (col_wait_q != '0);

  clock_gate u_bank_gate (
    .clk(clk_core),
    .enable(in_reset | busy | activate | precharge | cancel | column),
    .scan_enable(scan_enable),
    .gated_clk(bank_clk)
  );

  // Timer steps
  assign act_wait_step = act_wait_q - 8'(act_wait_q != '0);
  assign pre_wait_step = pre_wait_q - 8'(pre_wait_q != '0);
  assign col_wait_step = col_wait_q - 7'(col_wait_q != '0);

  // The precharge-all after reset waits the reset value of tRP, whatever
  // has been configured since.
  assign rp_value = precharge_initial ? 8'(RST_TRP + 3) : 8'(rp_load);
  assign column_value = column_write ? 8'(wr_load) : 8'(rtp_load);

  // Bank state
  always_ff @(posedge bank_clk) begin
    if (in_reset) begin
      open_q <= 1'b0;
      act_wait_q <= '0;
      pre_wait_q <= '0;
      col_wait_q <= '0;
    end else begin
      act_wait_q <= act_wait_step;
      pre_wait_q <= pre_wait_step;
      col_wait_q <= col_wait_step;

      if (activate) begin
        open_q <= 1'b1;
        act_wait_q <= rc_load;
        pre_wait_q <= ras_load;
        col_wait_q <= rcd_load;
      end

      if (precharge) begin
        open_q <= 1'b0;
        act_wait_q <= (act_wait_step > rp_value) ? act_wait_step : rp_value;
      end

      // A cancelled ACT never left, so its timings go with it. The bank's own
      // waits from before it had run out when the ACT was chosen.
      if (cancel) begin
        open_q <= 1'b0;
        act_wait_q <= precharge ? rp_value : '0;
        pre_wait_q <= '0;
        col_wait_q <= '0;
      end

      if (column)
        pre_wait_q <= (pre_wait_step > column_value) ? pre_wait_step : column_value;
    end
  end

  assign bank_open = open_q;
  assign activate_allowed = act_wait_q <= 8'(ROW_LEAD);
  assign precharge_allowed = pre_wait_q <= 8'(ROW_LEAD);
  assign column_allowed = col_wait_q <= 7'(COL_LEAD);

  // A leaving column never meets a row command for its own bank
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) !(column && (activate || precharge || cancel)));

endmodule
