`timescale 1ns/1ps

// Divider phase check of mce_top, for RTL and netlists: the sixteen forwarded clocks against the bond-side dividers
module divider_phase_tb;

  localparam int CHANNELS = 8;
  localparam int BANKS = 24;
  localparam int SYNC_LAT = 10;
  localparam real PERIOD_NS = 1.25;
  localparam int WINDOW = 32;
  localparam int MAX_EVENTS = 32;
  localparam int MAX_SYNCS = 64;
  localparam int WATCHDOG = 4000;

  // Design ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic req_valid [2];
  logic [63:0] req_data [2];
  wire req0_ready;
  wire req1_ready;
  wire [33:0] scan_out;
  wire [23:0] row_cmd [CHANNELS];
  wire [15:0] col_cmd [CHANNELS];
  wire [9:0] col_tag [CHANNELS];
  wire row_clk [CHANNELS];
  wire col_clk [CHANNELS];

  // The drop_sync fault hides one pulse from the design while the model still sees it
  logic drop_pulse = 1'b0;
  wire dut_div_sync = div_sync && !drop_pulse;

  mce_top dut (
    .clk_core(clk_core),
    .clk_shift(1'b0),
    .rst_n(rst_n),
    .div_sync(dut_div_sync),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(34'd0),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_ready(req0_ready),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req1_ready),
    .req1_data(req_data[1]),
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

  wire req_ready [2];
  assign req_ready[0] = req0_ready;
  assign req_ready[1] = req1_ready;

  // Run options
  string fault = "none";
  integer seed = 1;
  int errors = 0;
  int max_reports = 12;

  // Core clock and edge count
  int cycle = 0;
  realtime core_rise = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_reports)
      $display("DIVIDER ERROR cycle %0d: %s", cycle, message);
  endtask

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Bond-side divider model
  // Phase 0 is the common rising edge of both divided clocks. A div_sync sampled at
  // edge t forces both low after edge t + 9 and starts phase 0 at edge t + SYNC_LAT.
  // Reset does not touch it. With the model_late fault every realignment falls one
  // edge later than the rule.
  int realign_at [MAX_SYNCS];
  int realign_head = 0;
  int realign_tail = 0;
  int model_phase = 0;
  bit model_valid = 1'b0;
  bit model_was_valid = 1'b0;
  bit model_row = 1'b0;
  bit model_col = 1'b0;
  bit model_row_rise = 1'b0;
  bit model_col_rise = 1'b0;
  bit model_row_fall = 1'b0;
  bit model_col_fall = 1'b0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    core_rise = $realtime;
    if (div_sync) begin
      if (realign_tail == MAX_SYNCS)
        fail("too many sync pulses for the model");
      else begin
        realign_at[realign_tail] = cycle + SYNC_LAT + (fault == "model_late" ? 1 : 0);
        realign_tail++;
      end
    end
  end

  task automatic model_step();
    bit row_before;
    bit col_before;
    row_before = model_row;
    col_before = model_col;
    model_was_valid = model_valid;
    if (realign_head < realign_tail && realign_at[realign_head] == cycle) begin
      realign_head++;
      model_phase = 0;
    end else
      model_phase = (model_phase + 1) % 4;
    model_col = (model_phase % 2) == 0;
    model_row = model_phase < 2;
    if (realign_head < realign_tail && realign_at[realign_head] == cycle + 1) begin
      model_row = 1'b0;
      model_col = 1'b0;
      model_valid = 1'b1;
    end
    model_row_rise = model_was_valid && model_row && !row_before;
    model_col_rise = model_was_valid && model_col && !col_before;
    model_row_fall = model_was_valid && !model_row && row_before;
    model_col_fall = model_was_valid && !model_col && col_before;
  endtask

  // Forwarded clock edges
  int row_rises [CHANNELS];
  int row_falls [CHANNELS];
  int col_rises [CHANNELS];
  int col_falls [CHANNELS];
  int row_rises_seen [CHANNELS];
  int row_falls_seen [CHANNELS];
  int col_rises_seen [CHANNELS];
  int col_falls_seen [CHANNELS];
  realtime row_rise_time [CHANNELS];
  realtime col_rise_time [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      row_rises[c] = 0;
      row_falls[c] = 0;
      col_rises[c] = 0;
      col_falls[c] = 0;
      row_rises_seen[c] = 0;
      row_falls_seen[c] = 0;
      col_rises_seen[c] = 0;
      col_falls_seen[c] = 0;
    end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_edges
    always @(posedge row_clk[c]) begin
      row_rises[c]++;
      row_rise_time[c] = $realtime;
    end
    always @(negedge row_clk[c]) row_falls[c]++;
    always @(posedge col_clk[c]) begin
      col_rises[c]++;
      col_rise_time[c] = $realtime;
    end
    always @(negedge col_clk[c]) col_falls[c]++;
  end

  // Events and the windows checked after them
  string event_name [MAX_EVENTS];
  int event_first [MAX_EVENTS];
  int event_last [MAX_EVENTS];
  int event_edges [MAX_EVENTS];
  int event_misses [MAX_EVENTS];
  int events = 0;

  task automatic open_event(input string name, input int first);
    if (events == MAX_EVENTS)
      fail("too many events");
    else begin
      event_name[events] = name;
      event_first[events] = first;
      event_last[events] = -1;
      event_edges[events] = 0;
      event_misses[events] = 0;
      events++;
    end
  endtask

  task automatic close_event(input int last);
    event_last[events - 1] = last;
  endtask

  function automatic bit in_event(int index);
    return cycle >= event_first[index] && (event_last[index] < 0 || cycle <= event_last[index]);
  endfunction

  // Clock checks
  int compared_cycles = 0;
  int compared_edges = 0;
  int mismatches = 0;
  int set_rises = 0;
  int set_misses = 0;
  realtime widest_spread = 0;
  realtime latest_lag = 0;

  task automatic mismatch(input string message);
    mismatches++;
    for (int e = 0; e < events; e++)
      if (in_event(e))
        event_misses[e]++;
    fail(message);
  endtask

  task automatic check_one(input string name, input logic level, input bit model_level, input int rises,
                           input int falls, input bit model_rise, input bit model_fall, input realtime rise_time);
    if (level !== model_level)
      mismatch($sformatf("%s is %b after edge %0d, bond-side model %b", name, level, cycle, model_level));
    if (rises != int'(model_rise) || falls != int'(model_fall))
      mismatch($sformatf("%s made %0d rising and %0d falling edges after edge %0d, model %0d and %0d",
                         name, rises, falls, cycle, model_rise, model_fall));
    else if (model_rise && rise_time < core_rise)
      mismatch($sformatf("%s rose at %0.3f ns, before edge %0d at %0.3f ns", name, rise_time, cycle, core_rise));
    else if (model_rise && rise_time - core_rise > latest_lag)
      latest_lag = rise_time - core_rise;
  endtask

  // All sixteen rise on one core edge at phase 0, the eight column clocks at phase 2
  task automatic check_set();
    realtime first;
    realtime last;
    int risen;
    if (!model_col_rise)
      return;
    risen = 0;
    first = $realtime;
    last = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (col_rises[c] != col_rises_seen[c]) begin
        risen++;
        first = col_rise_time[c] < first ? col_rise_time[c] : first;
        last = col_rise_time[c] > last ? col_rise_time[c] : last;
      end
      if (model_row_rise && row_rises[c] != row_rises_seen[c]) begin
        risen++;
        first = row_rise_time[c] < first ? row_rise_time[c] : first;
        last = row_rise_time[c] > last ? row_rise_time[c] : last;
      end
    end
    set_rises++;
    if (risen != (model_row_rise ? 2 * CHANNELS : CHANNELS)) begin
      set_misses++;
      mismatch($sformatf("%0d of %0d divided clocks rose after edge %0d", risen,
                         model_row_rise ? 2 * CHANNELS : CHANNELS, cycle));
    end else if (last - first > widest_spread)
      widest_spread = last - first;
  endtask

  // Commands seen at the ports, so that traffic is known to flow
  int row_commands [CHANNELS];
  int col_commands [CHANNELS];
  int col_commands_total = 0;
  int last_col_command = -1000;

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      row_commands[c] = 0;
      col_commands[c] = 0;
    end

  always @(negedge clk_core) begin
    int edges_now;
    model_step();
    if (model_was_valid) begin
      compared_cycles++;
      check_set();
      edges_now = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        check_one($sformatf("row_clk_%0d", c), row_clk[c], model_row, row_rises[c] - row_rises_seen[c],
                  row_falls[c] - row_falls_seen[c], model_row_rise, model_row_fall, row_rise_time[c]);
        check_one($sformatf("col_clk_%0d", c), col_clk[c], model_col, col_rises[c] - col_rises_seen[c],
                  col_falls[c] - col_falls_seen[c], model_col_rise, model_col_fall, col_rise_time[c]);
        edges_now += int'(model_row_rise) + int'(model_row_fall) + int'(model_col_rise) + int'(model_col_fall);
        if (model_row_rise && row_cmd[c][23:21] != 3'd0)
          row_commands[c]++;
        if (model_col_rise && col_cmd[c][15:14] != 2'd0) begin
          col_commands[c]++;
          col_commands_total++;
          last_col_command = cycle;
        end
      end
      compared_edges += edges_now;
      for (int e = 0; e < events; e++)
        if (in_event(e))
          event_edges[e] += edges_now;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      row_rises_seen[c] = row_rises[c];
      row_falls_seen[c] = row_falls[c];
      col_rises_seen[c] = col_rises[c];
      col_falls_seen[c] = col_falls[c];
    end
  end

  // Request streams
  // A transfer takes place at the next rising edge when valid and ready are both 1
  // at the falling edge, because ready comes from a register.
  bit traffic_on = 1'b0;
  bit transfer_next [2];
  int accepted = 0;
  int last_accept = -1000;
  int next_tag = 0;
  logic [63:0] config_queue [16];
  int config_count = 0;
  int config_sent = 0;

  function automatic logic [63:0] config_packet(int index, int value);
    return {1'b1, 11'd0, 4'(index), 32'd0, 16'(value)};
  endfunction

  // Three requests in four go to the first of two rows of their bank
  function automatic logic [63:0] request_packet();
    int channel;
    int bank;
    int row;
    bit write;
    channel = {$random(seed)} % CHANNELS;
    bank = {$random(seed)} % BANKS;
    row = 100 * channel + 2 * bank + ({$random(seed)} % 4 == 0 ? 1 : 0);
    write = {$random(seed)} % 4 == 0;
    next_tag = (next_tag + 1) % 1024;
    return {1'b0, write, 10'(next_tag), 20'd0, 15'(row), 6'(bank), 3'(channel), 8'({$random(seed)} % 256)};
  endfunction

  initial begin
    for (int k = 0; k < 2; k++) begin
      req_valid[k] = 1'b0;
      req_data[k] = '0;
      transfer_next[k] = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    for (int k = 0; k < 2; k++) begin
      if (transfer_next[k]) begin
        if (!req_data[k][63]) begin
          accepted++;
          last_accept = cycle;
        end else
          config_sent++;
        req_valid[k] = 1'b0;
      end
      if (traffic_on && !req_valid[k]) begin
        req_valid[k] = 1'b1;
        if (k == 0 && config_sent < config_count)
          req_data[k] = config_queue[config_sent];
        else
          req_data[k] = request_packet();
      end
      transfer_next[k] = req_valid[k] && req_ready[k] === 1'b1;
    end
  end

  // Sequence steps
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_sync(input bit hidden);
    div_sync = 1'b1;
    drop_pulse = hidden;
    @(negedge clk_core);
    div_sync = 1'b0;
    drop_pulse = 1'b0;
  endtask

  // Waits for the falling edge after which a pulse is sampled on an edge of the given model phase
  task automatic wait_phase(input int phase);
    while ((model_phase + 1) % 4 != phase)
      @(negedge clk_core);
  endtask

  int sync_phases_done [4];
  bit traffic_at_reset = 1'b0;

  task automatic sync_at_phase(input int phase);
    wait_cycles(18 + {$random(seed)} % 12);
    wait_phase(phase);
    open_event($sformatf("div_sync sampled at model phase %0d", phase), cycle + 1);
    pulse_sync(fault == "drop_sync" && phase == 0);
    sync_phases_done[phase]++;
    wait_cycles(SYNC_LAT + WINDOW);
    close_event(cycle);
  endtask

  task automatic sync_pair(input int distance);
    wait_cycles(12 + {$random(seed)} % 8);
    open_event($sformatf("two div_sync pulses %0d edge(s) apart", distance), cycle + 1);
    pulse_sync(1'b0);
    wait_cycles(distance - 1);
    pulse_sync(1'b0);
    wait_cycles(SYNC_LAT + WINDOW);
    close_event(cycle);
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    if (fault != "none" && fault != "model_late" && fault != "drop_sync") begin
      $display("DIVIDER TB FAIL (unknown fault %s)", fault);
      $finish;
    end
    $display("DIVIDER TB start: fault %s, seed %0d, clk_core %0.3f ns", fault, seed, PERIOD_NS);
    for (int p = 0; p < 4; p++)
      sync_phases_done[p] = 0;

    // Faster DRAM timing, so that commands leave soon after the reset wait
    config_queue[0] = config_packet(0, 10);
    config_queue[1] = config_packet(1, 10);
    config_queue[2] = config_packet(2, 24);
    config_queue[3] = config_packet(3, 34);
    config_queue[4] = config_packet(4, 4);
    config_queue[5] = config_packet(5, 20);
    config_queue[6] = config_packet(6, 2);
    config_queue[7] = config_packet(7, 5);
    config_queue[8] = config_packet(8, 10);
    config_queue[9] = config_packet(9, 5);
    config_queue[10] = config_packet(10, 1200);
    config_queue[11] = config_packet(11, 160);
    config_queue[12] = config_packet(12, 48);
    config_count = 13;

    // Power-up: one pulse while reset is held
    wait_cycles(6);
    open_event("power-up div_sync under reset", cycle + 1);
    pulse_sync(1'b0);
    wait_cycles(30);
    rst_n = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(WINDOW);
    close_event(cycle);

    // Traffic until every channel sends column commands
    begin
      bit all_busy;
      all_busy = 1'b0;
      while (!all_busy && cycle < 1500) begin
        @(negedge clk_core);
        all_busy = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (col_commands[c] == 0)
            all_busy = 1'b0;
      end
      if (!all_busy)
        fail("some channel sent no column command by edge 1500");
      $display("DIVIDER NOTE cycle %0d: column commands on all channels, %0d requests accepted", cycle, accepted);
    end

    // One pulse at each model phase, which covers both column phases
    for (int p = 0; p < 4; p++)
      sync_at_phase(p);

    // Pulses close together
    sync_pair(1);
    sync_pair(2);
    sync_pair(3);

    // Reset in mid-traffic, with requests still offered
    wait_cycles(5);
    traffic_at_reset = last_accept >= cycle - 4 && last_col_command >= cycle - 16;
    open_event("reset of 20 cycles in mid-traffic", cycle + 1);
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(16 + WINDOW);
    close_event(cycle);
    if (!traffic_at_reset)
      fail("the mid-traffic reset found no request accepted in the last 4 cycles or no column command in the last 16");

    // rst_n falls 4 edges after a pulse, so the reset takes hold inside the partitions' notice
    wait_cycles(20);
    open_event("reset falling inside a sync notice", cycle + 1);
    pulse_sync(1'b0);
    wait_cycles(3);
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(16 + WINDOW);
    close_event(cycle);

    // rst_n rises 3 edges before a pulse, and the partitions leave reset 8 edges after the
    // pulse (in the RTL), inside the notice
    wait_cycles(20);
    open_event("reset released inside a sync notice", cycle + 1);
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(3);
    pulse_sync(1'b0);
    wait_cycles(SYNC_LAT + WINDOW);
    close_event(cycle);

    finish_run();
  end

  // Verdict
  task automatic finish_run();
    int commands;
    string missing;
    traffic_on = 1'b0;
    commands = 0;
    for (int c = 0; c < CHANNELS; c++)
      commands += row_commands[c] + col_commands[c];
    for (int e = 0; e < events; e++) begin
      $display("DIVIDER EVENT edges %0d-%0d: %0d edges compared on 16 clocks, %0d mismatches: %s",
               event_first[e], event_last[e], event_edges[e], event_misses[e], event_name[e]);
      if (event_edges[e] < 16 * 8)
        fail($sformatf("only %0d edges compared after: %s", event_edges[e], event_name[e]));
    end
    missing = "";
    for (int p = 0; p < 4; p++)
      if (sync_phases_done[p] == 0)
        missing = {missing, $sformatf(" %0d", p)};
    if (missing != "")
      fail({"no div_sync at model phase", missing});
    $display("DIVIDER TRAFFIC %0d requests accepted, %0d row and %0d column commands seen at the ports",
             accepted, commands - col_commands_total, col_commands_total);
    $display("DIVIDER SUMMARY %0d core cycles compared, %0d clock edges (16 clocks), %0d common rising edges as a set, %0d mismatches, set misses %0d, widest rise spread %0.3f ns, latest rise %0.3f ns after clk_core",
             compared_cycles, compared_edges, set_rises, mismatches, set_misses, widest_spread, latest_lag);
    if (compared_cycles == 0)
      fail("no cycle compared");
    if (errors == 0)
      $display("DIVIDER TB PASS");
    else
      $display("DIVIDER TB FAIL (%0d errors, %0d clock mismatches)", errors, mismatches);
    $finish;
  endtask

  // Watchdog
  always @(negedge clk_core)
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at edge %0d", cycle));
      finish_run();
    end

endmodule
