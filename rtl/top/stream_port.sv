// One request stream: input register, two-entry skid buffer and registered ready.
// A packet lands in the input register on the transfer edge. A configuration
// packet goes to the config unit on the next edge, and a request either
// passes straight to the mapper or waits in the skid buffer. At most two
// requests wait, and the mapper may take either, because order is kept only
// within a channel. Ready is set only while the buffer and the input register
// hold at most one request, so a request accepted under a stale ready always
// finds a place.
module stream_port
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        open_port,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,

  input  logic [1:0]  older_waiting,
  input  logic [1:0]  other_take,
  output logic [1:0]  stored,
  output logic        arriving,
  output logic [1:0]  entry_valid,
  output logic [1:0][1:0] entry_older,
  output logic [1:0][63:0] entry_packet,
  input  logic [1:0]  take,

  output logic        cfg_valid,
  output logic [3:0]  cfg_index,
  output logic [15:0] cfg_value
);

  // Checks start after eight cycles of reset, because the power-up state is random
  int reset_cycles = 0;

  always @(posedge clk)
    if (reset_cycles < 8)
      reset_cycles <= (!rst_n) ? reset_cycles + 1 : 0;

  // Packet bits 47:32 are ignored in both kinds, so we keep the rest
  localparam int HIGH_W = 64 - PKT_CFG_INDEX_LSB;
  localparam int LOW_W = 32;
  localparam int KEPT_W = PKT_KIND - PKT_TAG_LSB + LOW_W;
  localparam int SLOT_W = KEPT_W;

  logic transfer;
  logic ready_q;

  assign transfer = req_valid && ready_q;
  assign req_ready = ready_q;

  // Input register
  logic in_valid_q;
  logic [HIGH_W-1:0] in_high_q;
  logic [LOW_W-1:0] in_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= transfer;
    end
  end

  // The input register takes a packet on nearly every edge of the workload
  // and its enable comes from the port, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (transfer) begin
      in_high_q <= req_data[63:PKT_CFG_INDEX_LSB];
      in_low_q <= req_data[LOW_W-1:0];
    end
  end

  // Request and configuration split
  logic in_config;
  logic in_request;
  logic [SLOT_W-1:0] in_slot;

  assign in_config = in_high_q[HIGH_W-1];
  assign in_request = in_valid_q && !in_config;
  assign in_slot = {in_high_q[HIGH_W-2:PKT_TAG_LSB-PKT_CFG_INDEX_LSB], in_low_q};
  assign cfg_valid = in_valid_q && in_config;
  assign cfg_index = in_high_q[3:0];
  assign cfg_value = in_low_q[15:0];

  // Skid buffer
  // The waiting requests are listed oldest first: the stored ones from the
  // read pointer, then the input register. A stored request is only counted
  // in the buffer when the mapper did not take it on the way past, and the
  // free slot follows from the read pointer and the count, so the slot
  // enables do not wait for the mapper.
  logic [1:0][SLOT_W-1:0] slot;
  logic read_pointer_q;
  logic write_pointer;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic store;
  logic unload;
  logic [1:0][SLOT_W-1:0] entry_slot;

  assign write_pointer = read_pointer_q ^ (count_q == 2'd1);
  assign entry_valid = {count_q == 2'd2 || (count_q == 2'd1 && in_request), count_q != 2'd0 || in_request};
  assign entry_slot[0] = count_q != 2'd0 ? slot[read_pointer_q] : in_slot;
  assign entry_slot[1] = count_q == 2'd2 ? slot[!read_pointer_q] : in_slot;
  assign store = in_request && !(count_q == 2'd0 ? take[0] : take[1]);
  assign unload = count_q != 2'd0 && (take[0] || (count_q == 2'd2 && take[1]));
  assign count_next = count_q + 2'(store) - 2'(unload);

  for (genvar index = 0; index < 2; index++) begin : gen_slot
    logic slot_clk;
    logic [SLOT_W-1:0] slot_q;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable((in_request && write_pointer == 1'(index)) || !rst_n),
      .scan_enable(scan_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_slot;
    end

    assign slot[index] = slot_q;
  end

  // Taking the older stored request moves the read pointer to the newer one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      read_pointer_q <= read_pointer_q ^ (count_q != 2'd0 && take[0]);
      count_q <= count_next;
    end
  end

  // Waiting packets in the request layout
  for (genvar index = 0; index < 2; index++) begin : gen_packet
    assign entry_packet[index] = {1'b0, entry_slot[index][KEPT_W-1:LOW_W],
                                  {(PKT_TAG_LSB - LOW_W){1'b0}}, entry_slot[index][LOW_W-1:0]};
  end

  // Order against the other stream
  // Each request keeps the number of the other stream's waiting requests
  // that are older than it. Those are the first ones of the other stream's
  // list, so the count falls when the other stream takes one of them. The
  // mapper needs no arrival numbers then, and the count never wraps however
  // long one stream waits while the other moves.
  logic [1:0][1:0] older_q;
  logic [1:0] in_older;

  function automatic logic [1:0] after_take(input logic [1:0] count, input logic [1:0] taken);
    return count - 2'((taken[0] && count != 2'd0) || (taken[1] && count == 2'd2));
  endfunction

  assign in_older = after_take(older_waiting, other_take);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!rst_n) begin
        older_q[index] <= 2'd0;
      end else if (store && write_pointer == 1'(index)) begin
        older_q[index] <= in_older;
      end else begin
        older_q[index] <= after_take(older_q[index], other_take);
      end
    end
  end

  assign entry_older[0] = count_q != 2'd0 ? older_q[read_pointer_q] : older_waiting;
  assign entry_older[1] = count_q == 2'd2 ? older_q[!read_pointer_q] : older_waiting;
  assign stored = count_q;
  assign arriving = in_request;

  // Ready
  // A configuration packet costs its stream one idle cycle, so that the
  // config unit, which broadcasts one packet a cycle, never falls behind.
  logic incoming_request;
  logic incoming_config;

  assign incoming_request = transfer && !req_data[PKT_KIND];
  assign incoming_config = transfer && req_data[PKT_KIND];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open_port && 3'(count_next) + 3'(incoming_request) <= 3'd1 && !incoming_config;
    end
  end

  // Skid buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !(store && count_q == 2'd2 && !unload));

endmodule
