// We divide clk_core by 2 and by 4 with two flops that follow our own phase
// counter, and pass both through test muxes so that scan shift sees the clk_core
// pin. phase_q holds the phase of the coming edge, 0 on the edges where both
// divided clocks rise. A sync notice freezes command loading for six edges and
// then realigns both clocks so that they rise together on the seventh.
module clock_divider (
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       sync_pulse,
  output logic       clk_col,
  output logic       clk_row,
  output logic [1:0] phase,
  output logic       frozen
);

  logic       sync_in_q;
  logic [4:0] sync_shift_q;
  logic       freeze_hold_q;
  logic [1:0] phase_q;
  logic       realign;

  (* keep *) logic col_div_q;
  (* keep *) logic row_div_q;

  // Nothing here is reset. The divided clocks keep running through reset so
  // that every command register loads NOP while reset is held.

  // Sync notice and freeze window
  always_ff @(posedge clk_core) begin
    sync_in_q <= sync_pulse;
    sync_shift_q <= {sync_shift_q[3:0], sync_in_q};
    freeze_hold_q <= sync_in_q | (|sync_shift_q[3:0]);
  end

  assign realign = sync_shift_q[4];
  assign frozen = sync_in_q | freeze_hold_q;

  // Phase counter
  always_ff @(posedge clk_core) begin
    if (realign)
      phase_q <= 2'd0;
    else
      phase_q <= phase_q + 2'd1;
  end

  assign phase = phase_q;

  // Divider flops, clock generation only
  // col_div_q toggles from its own output. Taken from phase_q[0] it would be
  // the same function as that bit, and synthesis would merge the two, so the
  // clock would leave a flop that also drives the phase logic.
  always_ff @(posedge clk_core) begin
    if (realign) begin
      col_div_q <= 1'b0;
      row_div_q <= 1'b0;
    end else begin
      col_div_q <= ~col_div_q;
      row_div_q <= ~phase_q[1];
    end
  end

  // Test muxes
  clock_mux u_col_mux (
    .select(test_mode),
    .clk_when_high(clk_core),
    .clk_when_low(col_div_q),
    .clk_out(clk_col)
  );

  clock_mux u_row_mux (
    .select(test_mode),
    .clk_when_high(clk_core),
    .clk_when_low(row_div_q),
    .clk_out(clk_row)
  );

endmodule
