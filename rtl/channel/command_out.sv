// We load the core-side staging registers on the core edge just before each
// divided edge and hold them, and the clk_row and clk_col registers sample them.
// An ACT is let through to row_cmd only when its grant came back, through one
// AND from the grant input register.
module command_out
  import mce_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_col,
  input  logic              clk_row,
  input  logic              in_reset,
  input  logic [1:0]        phase,
  input  logic              column_valid,
  input  logic              column_write,
  input  logic [BANK_W-1:0] column_bank,
  input  logic [COL_W-1:0]  column_address,
  input  logic [TAG_W-1:0]  column_tag,
  input  logic [23:0]       row_stage,
  input  logic              grant,
  output logic              column_leaving,
  output logic              column_leaving_write,
  output logic [BANKS-1:0]  column_leaving_bank,
  output logic [23:0]       row_cmd,
  output logic [15:0]       col_cmd,
  output logic [9:0]        col_tag
);

  logic [15:0] col_stage_q;
  logic [9:0]  tag_stage_q;
  logic        column_leaving_q;
  logic [23:0] row_stage_q;
  logic        row_stage_act_q;
  logic [23:0] row_launch;
  logic [15:0] col_cmd_out_q;
  logic [9:0]  col_tag_out_q;
  logic [23:0] row_cmd_out_q;

  // Column staging, on odd-phase edges
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      col_stage_q <= '0;
      tag_stage_q <= '0;
    end else if (phase[0]) begin
      col_stage_q <= column_valid ? {(column_write ? COL_WR : COL_RD), column_bank, column_address} : '0;
      tag_stage_q <= column_valid ? column_tag : '0;
    end
  end

  // The column timers take a column on the edge it leaves
  always_ff @(posedge clk_core) begin
    if (in_reset)
      column_leaving_q <= 1'b0;
    else
      column_leaving_q <= column_valid;
  end

  assign column_leaving = column_leaving_q;
  assign column_leaving_write = col_stage_q[15:14] == COL_WR;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      column_leaving_bank[b] = column_leaving_q & (col_stage_q[13:8] == BANK_W'(b));
  end

  // Row staging, on phase-3 edges
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      row_stage_q <= '0;
      row_stage_act_q <= 1'b0;
    end else if (phase == 2'd3) begin
      row_stage_q <= row_stage;
      row_stage_act_q <= row_stage[23:21] == ROW_ACT;
    end
  end

  assign row_launch = row_stage_q & {24{~row_stage_act_q | grant}};

  // Divided-clock registers. Each samples a core register that was loaded one
  // core cycle earlier and is held across this edge.
  always_ff @(posedge clk_col) begin
    col_cmd_out_q <= col_stage_q;
    col_tag_out_q <= tag_stage_q;
  end

  always_ff @(posedge clk_row) begin
    row_cmd_out_q <= row_launch;
  end

  assign col_cmd = col_cmd_out_q;
  assign col_tag = col_tag_out_q;
  assign row_cmd = row_cmd_out_q;

endmodule
