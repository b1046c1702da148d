// Queue SRAM of one channel, each port clock behind its own gate
module queue_sram
  import mce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  input  logic               write_enable,
  input  logic [QADDR_W-1:0] write_address,
  input  logic [63:0]        write_data,

  input  logic               read_enable,
  input  logic [QADDR_W-1:0] read_address,
  output logic [63:0]        read_data
);

  logic write_clk;
  logic read_clk;

  // Port clock gates, open while reset is held
  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(read_clk)
  );

  // Every entry is written whole
  fakeregfile_128x64 u_ram (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
