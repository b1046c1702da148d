`timescale 1ns/1ps

// Four-state check: no control output of mce_top is unknown once reset has acted
module xcheck_tb;

  localparam int CHANNELS = 8;
  localparam int RUN_CYCLES = 700;

  logic clk_core = 1'b0;
  logic clk_shift = 1'b0;
  logic rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;
  logic req0_valid = 1'b0;
  logic req1_valid = 1'b0;
  logic [63:0] req0_data = '0;
  logic [63:0] req1_data = '0;
  wire req0_ready;
  wire req1_ready;
  wire [23:0] row_cmd [CHANNELS];
  wire [15:0] col_cmd [CHANNELS];
  wire [9:0] col_tag [CHANNELS];
  wire row_clk [CHANNELS];
  wire col_clk [CHANNELS];

  mce_top dut (
    .clk_core(clk_core),
    .clk_shift(clk_shift),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .row_cmd_0(row_cmd[0]), .row_cmd_1(row_cmd[1]), .row_cmd_2(row_cmd[2]), .row_cmd_3(row_cmd[3]),
    .row_cmd_4(row_cmd[4]), .row_cmd_5(row_cmd[5]), .row_cmd_6(row_cmd[6]), .row_cmd_7(row_cmd[7]),
    .col_cmd_0(col_cmd[0]), .col_cmd_1(col_cmd[1]), .col_cmd_2(col_cmd[2]), .col_cmd_3(col_cmd[3]),
    .col_cmd_4(col_cmd[4]), .col_cmd_5(col_cmd[5]), .col_cmd_6(col_cmd[6]), .col_cmd_7(col_cmd[7]),
    .col_tag_0(col_tag[0]), .col_tag_1(col_tag[1]), .col_tag_2(col_tag[2]), .col_tag_3(col_tag[3]),
    .col_tag_4(col_tag[4]), .col_tag_5(col_tag[5]), .col_tag_6(col_tag[6]), .col_tag_7(col_tag[7]),
    .row_clk_0(row_clk[0]), .row_clk_1(row_clk[1]), .row_clk_2(row_clk[2]), .row_clk_3(row_clk[3]),
    .row_clk_4(row_clk[4]), .row_clk_5(row_clk[5]), .row_clk_6(row_clk[6]), .row_clk_7(row_clk[7]),
    .col_clk_0(col_clk[0]), .col_clk_1(col_clk[1]), .col_clk_2(col_clk[2]), .col_clk_3(col_clk[3]),
    .col_clk_4(col_clk[4]), .col_clk_5(col_clk[5]), .col_clk_6(col_clk[6]), .col_clk_7(col_clk[7])
  );

  always #0.625 clk_core = ~clk_core;

  int cycle = 0;
  int unknowns = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic report_unknown(string name);
    unknowns++;
    if (unknowns <= 10)
      $display("XCHECK unknown: %s at cycle %0d", name, cycle);
  endtask

  // Every control output sampled mid-cycle
  always @(negedge clk_core)
    if (checking) begin
      checked++;
      if ($isunknown(req0_ready))
        report_unknown("req0_ready");
      if ($isunknown(req1_ready))
        report_unknown("req1_ready");
      for (int c = 0; c < CHANNELS; c++) begin
        if ($isunknown(row_cmd[c]))
          report_unknown($sformatf("row_cmd_%0d", c));
        if ($isunknown(col_cmd[c]) || $isunknown(col_tag[c]))
          report_unknown($sformatf("col_cmd_%0d or col_tag_%0d", c, c));
        if ($isunknown(row_clk[c]) || $isunknown(col_clk[c]))
          report_unknown($sformatf("row_clk_%0d or col_clk_%0d", c, c));
      end
    end

  // Reset, sync pulse and a few requests from stream 0
  initial begin
    repeat (6) @(negedge clk_core);

    // without the pulse the dividers never leave X, which the check must catch
    if (!$test$plusargs("no_sync")) begin
      div_sync = 1'b1;
      @(negedge clk_core);
      div_sync = 1'b0;
    end
    repeat (30) @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);
    checking = 1'b1;

    for (int i = 0; i < 16; i++) begin
      req0_valid = 1'b1;
      req0_data = {1'b0, i[0], 10'(i), 20'd0, 15'(i / 4), 6'(i % 5), 3'(i % 8), 8'(i)};
      @(posedge clk_core);
      while (req0_ready !== 1'b1 && cycle < RUN_CYCLES)
        @(posedge clk_core);
      @(negedge clk_core);
    end
    req0_valid = 1'b0;
    while (cycle < RUN_CYCLES)
      @(negedge clk_core);

    $display("XCHECK %0d samples of ready, command and forwarded clock outputs, %0d unknown", checked, unknowns);
    if (unknowns == 0 && checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
