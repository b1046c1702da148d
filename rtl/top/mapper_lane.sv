// One channel of the address mapper: staging FIFO, bank credits and SRAM write.
// Up to two requests a cycle enter the four-entry staging FIFO, the older
// first. The head is picked when its bank has a credit and the partition
// does not hold stamping. On the following edge it takes its credit, ring
// slot and arrival stamp and is set up on the SRAM write port together with
// the push notice. Each staging slot, each bank's credits and ring pointer,
// and the write-side registers sit behind their own clock gates.
module mapper_lane
  import mce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  input  logic               push_0,
  input  logic [$clog2(BANKS)-1:0] bank_0,
  input  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload_0,
  input  logic               push_1,
  input  logic [$clog2(BANKS)-1:0] bank_1,
  input  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload_1,
  output logic [2:0]         fill,

  input  logic               seq_hold,
  input  logic               pop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_W-1:0]  pop_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               push_valid,
  output logic [BANK_W-1:0]  push_bank,

  output logic               sram_wen,
  output logic [QADDR_W-1:0] sram_waddr,
  output logic [63:0]        sram_wdata
);

  // Checks start after eight cycles of reset, because the power-up state is random
  int reset_cycles = 0;

  always @(posedge clk)
    if (reset_cycles < 8)
      reset_cycles <= (!rst_n) ? reset_cycles + 1 : 0;

  localparam int DEPTH = 4;
  localparam int INDEX_W = $clog2(BANKS);
  localparam int POINTER_W = EPB > 2 ? $clog2(EPB) : 1;
  localparam int DATA_W = ENT_EPOCH_LSB + EPOCH_W;

  // Partition inputs
  logic hold_q;
  logic pop_valid_q;
  logic [INDEX_W-1:0] pop_index_q;

  always_ff @(posedge clk) begin
    hold_q <= seq_hold;
    pop_valid_q <= pop_valid;
    pop_index_q <= pop_bank[INDEX_W-1:0];
  end

  // Staging FIFO
  logic [DEPTH-1:0][ENT_SEQ_LSB-1:ENT_COL_LSB] slot_payload;
  logic [DEPTH-1:0][INDEX_W-1:0] slot_index;
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [1:0] tail_1;
  logic [1:0] pushes;

  assign tail_1 = tail_q + 2'(push_0);
  assign pushes = 2'(push_0) + 2'(push_1);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic slot_clk;
    logic write_first;
    logic write_second;
    logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload_q;
    logic [INDEX_W-1:0] index_q;

    assign write_first = push_0 && tail_q == 2'(slot);
    assign write_second = push_1 && tail_1 == 2'(slot);

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(write_first || write_second || !rst_n),
      .scan_enable(scan_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write_first) begin
        payload_q <= payload_0;
        index_q <= bank_0;
      end else begin
        payload_q <= payload_1;
        index_q <= bank_1;
      end
    end

    assign slot_payload[slot] = payload_q;
    assign slot_index[slot] = index_q;
  end

  // Head pick
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0] usable;
  logic [BANKS-1:0] has_credit;
  logic [INDEX_W-1:0] head_index;
  logic [2:0] waiting_q;
  logic [2:0] fill_q;
  logic pick;
  logic pick_q;
  logic [INDEX_W-1:0] pick_index_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      taken[bank] = pick_q && pick_index_q == INDEX_W'(bank);
    end
  end

  assign head_index = slot_index[head_q];
  assign pick = waiting_q != 3'd0 && usable[head_index] && !hold_q;
  assign fill = fill_q + 3'(pushes);

  // FIFO pointers and counts
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(push_0 || push_1 || pick || pick_q || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      waiting_q <= 3'd0;
      fill_q <= 3'd0;
    end else begin
      head_q <= head_q + 2'(pick);
      tail_q <= tail_q + pushes;
      waiting_q <= waiting_q + 3'(pushes) - 3'(pick);
      fill_q <= fill_q + 3'(pushes) - 3'(pick_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= 1'b0;
    end else begin
      pick_q <= pick;
    end
  end

  // Picked bank
  logic pick_clk;

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_index_q <= head_index;
  end

  // Bank credits and ring pointers
  // Credits are a thermometer code per bank, bit k set while more than k
  // entries of the bank are free.
  logic [BANKS-1:0][POINTER_W-1:0] write_pointer;
  logic [BANKS-1:0] returned;
  logic [BANKS-1:0] all_free;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      returned[bank] = pop_valid_q && pop_index_q == INDEX_W'(bank);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic bank_clk;
    logic [EPB-1:0] credit_q;
    logic [POINTER_W-1:0] write_pointer_q;

    clock_gate u_bank_gate (
      .clk(clk),
      .enable(returned[bank] || taken[bank] || !rst_n),
      .scan_enable(scan_enable),
      .gated_clk(bank_clk)
    );

    // A return and a take on the same edge leave the credits as they are
    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        credit_q <= '1;
        write_pointer_q <= '0;
      end else begin
        if (returned[bank] && !taken[bank]) begin
          credit_q <= {credit_q[EPB-2:0], 1'b1};
        end else if (taken[bank] && !returned[bank]) begin
          credit_q <= {1'b0, credit_q[EPB-1:1]};
        end
        if (taken[bank]) begin
          write_pointer_q <= write_pointer_q == POINTER_W'(EPB - 1) ? '0 : write_pointer_q + 1'b1;
        end
      end
    end

    assign has_credit[bank] = credit_q[0];
    assign all_free[bank] = credit_q[EPB-1];
    assign write_pointer[bank] = write_pointer_q;

    // A pick is only charged on the next edge, so a bank picked on the last
    // edge is usable again only while it holds a second credit.
    assign usable[bank] = credit_q[0] && (credit_q[1] || !taken[bank]);
  end

  // SRAM write and push notice
  // The SRAM takes its data straight from the picked FIFO slot, which is
  // only released for new claims on the edge that sets up the write. The
  // slot is found from the head (one behind it, two if another pick is
  // pending) and the stamp counts writes, so sram_wdata is valid only while
  // sram_wen is asserted.
  logic wen_q;
  logic [QADDR_W-1:0] waddr_q;
  logic [1:0] written_slot;
  logic [SEQ_W-1:0] stamp_q;
  logic [INDEX_W-1:0] push_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
    end else begin
      wen_q <= pick_q;
    end
  end

  // Write address and push index
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(pick_q || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr_q <= QADDR_W'(pick_index_q * EPB) + QADDR_W'(write_pointer[pick_index_q]);
    push_index_q <= pick_index_q;
  end

  // Arrival stamp
  logic stamp_clk;

  clock_gate u_stamp_gate (
    .clk(clk),
    .enable(wen_q || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 1'b1;
    end
  end

  // Arrival epoch
  // The partition ends a hold that has lasted HOLD_LIMIT cycles only by
  // moving every queued request into a closed epoch. We count the same
  // holds from the same register one edge later and step our epoch as the
  // hold ends, before the next write, so each entry carries the epoch that
  // the partition has when it sees the push.
  logic [$clog2(HOLD_LIMIT)-1:0] hold_run_q;
  logic hold_ending_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk(clk),
    .enable(hold_q || hold_run_q != '0 || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      hold_run_q <= '0;
      hold_ending_q <= 1'b0;
      epoch_q <= '0;
    end else if (!hold_q) begin
      hold_run_q <= '0;
      hold_ending_q <= 1'b0;
      if (hold_ending_q)
        epoch_q <= epoch_q + 1'b1;
    end else begin
      if (!(&hold_run_q))
        hold_run_q <= hold_run_q + 1'b1;
      if (&hold_run_q)
        hold_ending_q <= 1'b1;
    end
  end

  assign written_slot = head_q - 2'd1 - 2'(pick_q);
  assign sram_wen = wen_q;
  assign sram_waddr = waddr_q;
  assign sram_wdata = {{(64 - DATA_W){1'b0}}, epoch_q, stamp_q, slot_payload[written_slot], 1'b1};
  assign push_valid = wen_q;
  assign push_bank = BANK_W'(push_index_q);

  // Credit and FIFO checks
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !pick_q || has_credit[pick_index_q]);
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !(pick && hold_q));
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) 4'(fill_q) + 4'(pushes) <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) (returned & all_free & ~taken) == '0);

endmodule
