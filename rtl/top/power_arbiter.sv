// Activate grants for all eight channels against the stack's rolling-window budget.
// Requests for row slot r are registered at r-3 and granted at r-2, which is
// where our own phase counter, realigned by the div_sync pipeline, reads 2.
// A slot grants up to act_budget less the grants of the previous
// act_window - 1 slots, in rotating order from the channel after the last
// one granted. Nothing is granted during a sync freeze or in the first
// STARTUP_SLOTS slots after reset, and a frozen slot is left out of the window.
module power_arbiter
  import mce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_enable,
  input  logic                sync_notice,
  input  logic                freeze,
  input  logic                cfg_valid,
  input  logic [3:0]          cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0] act_req,
  output logic [CHANNELS-1:0] act_grant
);

  // Checks start after eight cycles of reset, because the power-up state is random
  int reset_cycles = 0;

  always @(posedge clk)
    if (reset_cycles < 8)
      reset_cycles <= (!rst_n) ? reset_cycles + 1 : 0;

  localparam int HISTORY = 15;
  localparam int GROUPS = 4;
  localparam int STARTUP_SLOTS = 16;
  localparam int COUNT_W = $clog2(CHANNELS + 1);
  localparam int GROUP_W = $clog2(4 * CHANNELS + 1);
  localparam int SUM_W = $clog2(HISTORY * CHANNELS + 1);
  localparam int POINTER_W = $clog2(CHANNELS);

  // Row phase
  // The notice is seen at t+3, like the partitions' own, and phase 0 must
  // fall on the realigned row edge at t+SYNC_LAT, hence the load value. A
  // grant at t+2 is charged on the old phase at t+3, before the jump.
  logic [1:0] phase_q;
  logic decide;
  logic settle;
  logic open;

  always_ff @(posedge clk) begin
    if (sync_notice) begin
      phase_q <= 2'(4 - SYNC_LAT);
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign decide = phase_q == 2'd2;
  assign settle = phase_q == 2'd3;
  assign open = decide && !freeze;

  // Request input register
  logic [CHANNELS-1:0] request_q;

  always_ff @(posedge clk) begin
    request_q <= act_req;
  end

  // Budget parameters
  // A packet on the bus at edge B is in force for decisions from B+5, which
  // is a+6 from its acceptance. We register the bus and load the parameters
  // at B+2, and the two allowance stages carry them to the decision at B+5,
  // never earlier, because a raised budget must not act early either.
  logic cfg_valid_q;
  logic [3:0] cfg_addr_q;
  logic [6:0] cfg_value_q;
  logic [6:0] budget_q;
  logic [4:0] window_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
    cfg_addr_q <= cfg_addr;
    cfg_value_q <= cfg_data[6:0];
  end

  logic budget_clk;
  logic window_clk;

  clock_gate u_budget_gate (
    .clk(clk),
    .enable((cfg_valid_q && cfg_addr_q == 4'(CFG_ACT_BUDGET)) || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(budget_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable((cfg_valid_q && cfg_addr_q == 4'(CFG_ACT_WINDOW)) || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge budget_clk) begin
    if (!rst_n) begin
      budget_q <= 7'(RST_ACT_BUDGET);
    end else begin
      budget_q <= cfg_value_q;
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_q <= 5'(RST_ACT_WINDOW);
    end else begin
      window_q <= cfg_value_q[4:0];
    end
  end

  // Window history, most recent slot first
  logic [COUNT_W-1:0] history_q [HISTORY];

  // Window sum and allowance, two stages
  // budget_used_q and window_used_q are the values behind the current
  // allowance, kept for the budget check at the end.
  logic [GROUP_W-1:0] group_sum [GROUPS];
  logic [GROUP_W-1:0] group_sum_q [GROUPS];
  logic [SUM_W-1:0] previous_sum;
  logic [COUNT_W-1:0] allowance_q;
  logic [6:0] budget_stage_q;
  logic [6:0] budget_used_q;
  logic [4:0] window_stage_q;
  logic [4:0] window_used_q;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < HISTORY && 4 * group + member + 1 < int'(window_q)) begin
          group_sum[group] = group_sum[group] + GROUP_W'(history_q[4 * group + member]);
        end
      end
    end
  end

  always_comb begin
    previous_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      previous_sum = previous_sum + SUM_W'(group_sum_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum_q[group] <= group_sum[group];
    end
    budget_stage_q <= budget_q;
    window_stage_q <= window_q;
    if (SUM_W'(budget_stage_q) <= previous_sum) begin
      allowance_q <= '0;
    end else if (SUM_W'(budget_stage_q) - previous_sum >= SUM_W'(CHANNELS)) begin
      allowance_q <= COUNT_W'(CHANNELS);
    end else begin
      allowance_q <= COUNT_W'(SUM_W'(budget_stage_q) - previous_sum);
    end
    budget_used_q <= budget_stage_q;
    window_used_q <= window_stage_q;
  end

  // Rotating selection
  logic [POINTER_W-1:0] pointer_q;
  logic [CHANNELS-1:0] rotated;
  logic [CHANNELS-1:0] rotated_grant;
  logic [COUNT_W-1:0] ahead;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      rotated[i] = request_q[POINTER_W'(i) + pointer_q];
    end
    ahead = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      rotated_grant[i] = rotated[i] && ahead < allowance_q;
      ahead = ahead + COUNT_W'(rotated[i]);
    end
  end

  // Grant register
  logic [CHANNELS-1:0] grant_next;
  logic [CHANNELS-1:0] grant_q;
  logic [4:0] startup_q;
  logic granting;
  logic charge_q;
  logic [COUNT_W-1:0] granted_count;
  logic [POINTER_W-1:0] last_rotated;

  assign granting = open && startup_q == '0;

  always_comb begin
    grant_next = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      grant_next[POINTER_W'(i) + pointer_q] = granting && rotated_grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      pointer_q <= '0;
      charge_q <= 1'b0;
    end else begin
      grant_q <= grant_next;
      if (charge_q && grant_q != '0) begin
        pointer_q <= pointer_q + last_rotated + 1'b1;
      end
      charge_q <= open;
    end
  end

  // Startup count
  logic startup_clk;

  clock_gate u_startup_gate (
    .clk(clk),
    .enable((open && startup_q != '0) || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(startup_clk)
  );

  always_ff @(posedge startup_clk) begin
    if (!rst_n) begin
      startup_q <= 5'(STARTUP_SLOTS);
    end else begin
      startup_q <= startup_q - 1'b1;
    end
  end

  assign act_grant = grant_q;

  // Charge the slot and move the pointer on the settle edge
  always_comb begin
    granted_count = '0;
    last_rotated = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      granted_count = granted_count + COUNT_W'(grant_q[i]);
      if (grant_q[POINTER_W'(i) + pointer_q]) begin
        last_rotated = POINTER_W'(i);
      end
    end
  end

  logic history_clk;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(charge_q || !rst_n),
    .scan_enable(scan_enable),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_q[slot] <= '0;
      end
    end else begin
      history_q[0] <= granted_count;
      for (int slot = 1; slot < HISTORY; slot++) begin
        history_q[slot] <= history_q[slot - 1];
      end
    end
  end

  // Grant checks
  logic [COUNT_W-1:0] grant_count_next;
  logic [SUM_W-1:0] window_total;

  always_comb begin
    grant_count_next = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      grant_count_next = grant_count_next + COUNT_W'(grant_next[i]);
    end
    window_total = SUM_W'(grant_count_next);
    for (int slot = 0; slot < HISTORY; slot++) begin
      if (slot + 1 < int'(window_used_q)) begin
        window_total = window_total + SUM_W'(history_q[slot]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) (grant_next & ~request_q) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !freeze || grant_next == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) grant_next == '0 || window_total <= SUM_W'(budget_used_q));
  assert property (@(posedge clk) disable iff (!rst_n || reset_cycles < 8) !charge_q || settle);

endmodule
