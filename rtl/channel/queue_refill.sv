// We count each bank's entries in the queue SRAM from the push notices and
// refill a bank's head or next entry from it, one read per cycle, rotating the
// priority among banks. A bank is picked only when it has an entry waiting,
// a free place and no refill in flight. The read data is registered two edges
// after the pick and written into the bank on the edge after that.
module queue_refill
  import mce_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    scan_enable,
  input  logic                    in_reset,
  input  logic                    q_push_valid,
  input  logic [BANK_W-1:0]       q_push_bank,
  output logic                    q_rd_en,
  output logic [QADDR_W-1:0]      q_rd_addr,
  input  logic [63:0]             q_rd_data,
  output logic                    q_pop_valid,
  output logic [BANK_W-1:0]       q_pop_bank,
  input  logic [BANKS-1:0]        head_valid,
  input  logic [BANKS-1:0]        next_valid,
  output logic [BANKS-1:0]        pushed,
  output logic [BANKS-1:0]        queued,
  output logic                    push_seen,
  output logic                    refill_valid,
  output logic [BANKS-1:0]        refill_bank,
  output logic [SEQ_W-1:0]        refill_seq,
  output logic [EPOCH_W-1:0]      refill_epoch,
  output logic                    refill_write,
  output logic [TAG_W-1:0]        refill_tag,
  output logic [ROW_W-1:0]        refill_row,
  output logic [COL_W-1:0]        refill_column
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

  localparam int OCC_W = $clog2(EPB + 1);
  localparam int PTR_W = (EPB > 1) ? $clog2(EPB) : 1;

  logic                          push_valid_in_q;
  logic [BANK_W-1:0]             push_bank_in_q;
  logic [BANKS-1:0][OCC_W-1:0]   occupancy_q;
  logic [BANKS-1:0][PTR_W-1:0]   read_pointer_q;
  logic [BANKS-1:0]              in_flight_q;
  logic [BANKS-1:0]              candidate_q;
  logic [BANKS-1:0]              priority_q;
  logic                          rd_en_out_q;
  logic [QADDR_W-1:0]            rd_addr_out_q;
  logic                          pop_valid_out_q;
  logic [BANK_W-1:0]             pop_bank_out_q;
  logic                          read_valid_q;
  logic [BANK_W-1:0]             read_bank_q;
  logic                          refill_valid_q;
  logic [BANKS-1:0]              refill_bank_q;
  logic [SEQ_W-1:0]              refill_seq_q;
  logic [EPOCH_W-1:0]            refill_epoch_q;
  logic                          refill_write_q;
  logic [TAG_W-1:0]              refill_tag_q;
  logic [ROW_W-1:0]              refill_row_q;
  logic [COL_W-1:0]              refill_column_q;
  logic [BANKS-1:0]              writing;
  logic [BANKS-1:0]              candidate;
  logic [BANKS-1:0]              masked;
  logic [BANKS-1:0]              pick;
  logic [BANKS-1:0]              above_pick;
  logic [BANK_W-1:0]             pick_bank;
  logic [PTR_W-1:0]              pick_pointer;
  logic                          pick_clk;
  logic                          read_clk;
  logic                          refill_clk;

  // Lowest set bit, through a log-depth prefix OR
  function automatic logic [BANKS-1:0] lowest_one(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below = request << 1;
    for (int span = 1; span < BANKS; span = span * 2)
      below = below | (below << span);
    return request & ~below;
  endfunction

  // Push notice
  always_ff @(posedge clk_core) begin
    push_valid_in_q <= q_push_valid;
    push_bank_in_q <= q_push_bank;
  end

  assign push_seen = push_valid_in_q & ~in_reset;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pushed[b] = push_seen & (push_bank_in_q == BANK_W'(b));
      writing[b] = refill_valid_q & refill_bank_q[b];
    end
  end

  // The candidate vector is registered one edge ahead of the pick. It already
  // counts the refill landing on this edge, and the bank picked on this edge is
  // taken out of it here, so the pick itself only reads flops.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (writing[b])
        candidate[b] = (occupancy_q[b] != '0) & ~head_valid[b];
      else
        candidate[b] = (occupancy_q[b] != '0) & ~in_flight_q[b] & ~(head_valid[b] & next_valid[b]);
    end
  end

  // Rotating pick
  assign masked = candidate_q & priority_q;
  assign pick = (|masked) ? lowest_one(masked) : lowest_one(candidate_q);

  always_comb begin
    above_pick = pick << 1;
    for (int span = 1; span < BANKS; span = span * 2)
      above_pick = above_pick | (above_pick << span);
  end

  always_comb begin
    pick_bank = '0;
    pick_pointer = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_bank = pick_bank | (BANK_W'(b) & {BANK_W{pick[b]}});
      pick_pointer = pick_pointer | (read_pointer_q[b] & {PTR_W{pick[b]}});
    end
  end

  // Bank counters, one gate per bank
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_clk;

    assign queued[b] = (occupancy_q[b] != '0) | in_flight_q[b];

    clock_gate u_bank_gate (
      .clk(clk_core),
      .enable(in_reset | pushed[b] | pick[b] | writing[b]),
      .scan_enable(scan_enable),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (in_reset) begin
        occupancy_q[b] <= '0;
        read_pointer_q[b] <= '0;
        in_flight_q[b] <= 1'b0;
      end else begin

        occupancy_q[b] <= occupancy_q[b] + OCC_W'(pushed[b]) - OCC_W'(pick[b]);

        if (pick[b])
          read_pointer_q[b] <= (read_pointer_q[b] == PTR_W'(EPB - 1)) ? '0 : read_pointer_q[b] + 1'b1;

        if (pick[b])
          in_flight_q[b] <= 1'b1;
        else if (writing[b])
          in_flight_q[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_reset)
      candidate_q <= '0;
    else
      candidate_q <= candidate & ~pick;
  end

  // Pick registers
  clock_gate u_pick_gate (
    .clk(clk_core),
    .enable(in_reset | (|pick)),
    .scan_enable(scan_enable),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (in_reset) begin
      priority_q <= '1;
      rd_addr_out_q <= '0;
      pop_bank_out_q <= '0;
    end else begin
      priority_q <= above_pick;
      rd_addr_out_q <= QADDR_W'(32'(pick_bank) * EPB + 32'(pick_pointer));
      pop_bank_out_q <= pick_bank;
    end
  end

  // Read request and pop credit
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      rd_en_out_q <= 1'b0;
      pop_valid_out_q <= 1'b0;
    end else begin
      rd_en_out_q <= |pick;
      pop_valid_out_q <= |pick;
    end
  end

  assign q_rd_en = rd_en_out_q;
  assign q_rd_addr = rd_addr_out_q;
  assign q_pop_valid = pop_valid_out_q;
  assign q_pop_bank = pop_bank_out_q;

  // Read pipeline. The SRAM reads on the edge after the request, and its data
  // is registered one edge later.
  always_ff @(posedge clk_core) begin
    if (in_reset) begin
      read_valid_q <= 1'b0;
      refill_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_en_out_q;
      refill_valid_q <= read_valid_q;
    end
  end

  // Read bank and refill data
  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(in_reset | rd_en_out_q),
    .scan_enable(scan_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank_q <= pop_bank_out_q;
  end

  clock_gate u_refill_gate (
    .clk(clk_core),
    .enable(in_reset | read_valid_q),
    .scan_enable(scan_enable),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    for (int b = 0; b < BANKS; b++)
      refill_bank_q[b] <= read_bank_q == BANK_W'(b);
    refill_seq_q <= q_rd_data[ENT_SEQ_LSB +: SEQ_W];
    refill_epoch_q <= q_rd_data[ENT_EPOCH_LSB +: EPOCH_W];
    refill_write_q <= q_rd_data[ENT_WRITE];
    refill_tag_q <= q_rd_data[ENT_TAG_LSB +: TAG_W];
    refill_row_q <= q_rd_data[ENT_ROW_LSB +: ROW_W];
    refill_column_q <= q_rd_data[ENT_COL_LSB +: COL_W];
  end

  assign refill_valid = refill_valid_q;
  assign refill_bank = refill_bank_q;
  assign refill_seq = refill_seq_q;
  assign refill_epoch = refill_epoch_q;
  assign refill_write = refill_write_q;
  assign refill_tag = refill_tag_q;
  assign refill_row = refill_row_q;
  assign refill_column = refill_column_q;

  // Picks
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (pick & (pick - 1'b1)) == '0);
  assert property (@(posedge clk_core) disable iff (in_reset || reset_cycles < 8 || scan_enable) (pick & in_flight_q) == '0);

endmodule
