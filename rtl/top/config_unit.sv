// Configuration broadcast to the partitions and the arbiter.
// A packet from either stream port is driven on the registered bus on the
// edge after it was accepted. When both streams carry one on the same edge,
// stream 0's goes first and stream 1's waits one cycle in the pending register.
module config_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        cfg_valid_0,
  input  logic [3:0]  cfg_index_0,
  input  logic [15:0] cfg_value_0,
  input  logic        cfg_valid_1,
  input  logic [3:0]  cfg_index_1,
  input  logic [15:0] cfg_value_1,

  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  // Checks start after eight cycles of reset, because the power-up state is random
  int reset_cycles = 0;

  always @(posedge clk)
    if (reset_cycles < 8)
      reset_cycles <= (!rst_n) ? reset_cycles + 1 : 0;

  logic pending_q;
  logic [3:0] pending_index_q;
  logic [15:0] pending_value_q;
  logic bus_valid_q;
  logic [3:0] bus_addr_q;
  logic [15:0] bus_data_q;

  // Oldest packet first
  logic [3:0] pick_index;
  logic [15:0] pick_value;
  logic park;

  always_comb begin
    pick_index = cfg_index_1;
    pick_value = cfg_value_1;
    park = 1'b0;
    if (pending_q) begin
      pick_index = pending_index_q;
      pick_value = pending_value_q;
      park = cfg_valid_1;
    end else if (cfg_valid_0) begin
      pick_index = cfg_index_0;
      pick_value = cfg_value_0;
      park = cfg_valid_1;
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      bus_valid_q <= pending_q || cfg_valid_0 || cfg_valid_1;
      pending_q <= park;
    end
  end

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk(clk),
    .enable(pending_q || cfg_valid_0 || cfg_valid_1 || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr_q <= pick_index;
    bus_data_q <= pick_value;
  end

  // Pending register
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(park || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index_q <= cfg_index_1;
    pending_value_q <= cfg_value_1;
  end

  assign cfg_valid = bus_valid_q;
  assign cfg_addr = bus_addr_q;
  assign cfg_data = bus_data_q;

  // The one-cycle gap after each configuration packet keeps the pending
  // register from being needed twice.
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !(pending_q && cfg_valid_0));

endmodule
