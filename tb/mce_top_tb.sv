`timescale 1ns/1ps

// Self-checking top-level testbench of mce_top
module mce_top_tb;

  // Sizes and values of the interface
  localparam int CHANNELS = 8;
  localparam int BANKS = mce_pkg::BANKS;
  localparam int EPB = 128 / BANKS;
  localparam int SYNC_LAT = 10;
  localparam int RESET_WAIT = 480;
  localparam int SEQ_HOLD = 224;
  localparam int HOLD_LIMIT = 1024;
  localparam int NUM_PARAMS = 14;
  localparam int TAGS = 1024;

  localparam int P_TRCD = 0;
  localparam int P_TRP = 1;
  localparam int P_TRAS = 2;
  localparam int P_TRC = 3;
  localparam int P_TRRD = 4;
  localparam int P_TFAW = 5;
  localparam int P_TCCD = 6;
  localparam int P_TWTR = 7;
  localparam int P_TWR = 8;
  localparam int P_TRTP = 9;
  localparam int P_TREFI = 10;
  localparam int P_TRFC = 11;
  localparam int P_BUDGET = 12;
  localparam int P_WINDOW = 13;

  localparam logic [2:0] ROW_NOP = 3'd0;
  localparam logic [2:0] ROW_ACT = 3'd1;
  localparam logic [2:0] ROW_PRE = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REF = 3'd4;
  localparam logic [1:0] COL_NOP = 2'd0;
  localparam logic [1:0] COL_RD = 2'd1;
  localparam logic [1:0] COL_WR = 2'd2;

  // Bench limits
  localparam longint NEVER = -64'sd1000000000;
  localparam longint FOREVER = 64'sd1000000000000;
  localparam int MAX_REQ = 1 << 17;
  // rst_n reaches the logic through a synchronizer and a pipeline of unstated depth, but the
  // internal reset lasts at least 8 cycles. So we require ready low on edges fall + 8 and
  // fall + 9, take every request accepted up to then as caught by the reset, and allow
  // commands already under way to leave until fall + 12.
  localparam int READY_GRACE = 8;
  localparam int COMMAND_GRACE = 12;
  localparam int SETTLE = 48;
  localparam int MARGIN = 8;
  localparam int AGE_LIMIT = 8000;
  int max_errors = 20;
  int trace_channel = -1;

  // Parameter fields and reset values
  function automatic int param_bits(int index);
    case (index)
      P_TRCD: return 6;
      P_TRP: return 6;
      P_TRAS: return 7;
      P_TRC: return 7;
      P_TRRD: return 5;
      P_TFAW: return 7;
      P_TCCD: return 4;
      P_TWTR: return 5;
      P_TWR: return 6;
      P_TRTP: return 5;
      P_TREFI: return 13;
      P_TRFC: return 9;
      P_BUDGET: return 7;
      default: return 5;
    endcase
  endfunction

  function automatic int param_reset(int index);
    case (index)
      P_TRCD: return 32;
      P_TRP: return 32;
      P_TRAS: return 64;
      P_TRC: return 96;
      P_TRRD: return 16;
      P_TFAW: return 64;
      P_TCCD: return 8;
      P_TWTR: return 16;
      P_TWR: return 32;
      P_TRTP: return 16;
      P_TREFI: return 6240;
      P_TRFC: return 480;
      P_BUDGET: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int param_low(int index);
    case (index)
      P_TRCD: return 4;
      P_TRP: return 4;
      P_TRAS: return 8;
      P_TRC: return 12;
      P_TRRD: return 4;
      P_TFAW: return 16;
      P_TCCD: return 2;
      P_TWTR: return 2;
      P_TWR: return 4;
      P_TRTP: return 2;
      P_TREFI: return 512;
      P_TRFC: return 64;
      P_BUDGET: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic string param_name(int index);
    case (index)
      P_TRCD: return "tRCD";
      P_TRP: return "tRP";
      P_TRAS: return "tRAS";
      P_TRC: return "tRC";
      P_TRRD: return "tRRD";
      P_TFAW: return "tFAW";
      P_TCCD: return "tCCD";
      P_TWTR: return "tWTR";
      P_TWR: return "tWR";
      P_TRTP: return "tRTP";
      P_TREFI: return "tREFI";
      P_TRFC: return "tRFC";
      P_BUDGET: return "act_budget";
      default: return "act_window";
    endcase
  endfunction

  // Design ports
  logic clk_core = 1'b0;
  logic clk_shift = 1'b0;
  logic rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  logic req_valid [2] = '{1'b0, 1'b0};
  logic [63:0] req_data [2] = '{64'd0, 64'd0};
  wire req0_ready;
  wire req1_ready;
  wire req0_valid = req_valid[0];
  wire req1_valid = req_valid[1];
  wire [63:0] req0_data = req_data[0];
  wire [63:0] req1_data = req_data[1];

  wire [23:0] row_cmd_0, row_cmd_1, row_cmd_2, row_cmd_3, row_cmd_4, row_cmd_5, row_cmd_6, row_cmd_7;
  wire [15:0] col_cmd_0, col_cmd_1, col_cmd_2, col_cmd_3, col_cmd_4, col_cmd_5, col_cmd_6, col_cmd_7;
  wire [9:0] col_tag_0, col_tag_1, col_tag_2, col_tag_3, col_tag_4, col_tag_5, col_tag_6, col_tag_7;
  wire row_clk_0, row_clk_1, row_clk_2, row_clk_3, row_clk_4, row_clk_5, row_clk_6, row_clk_7;
  wire col_clk_0, col_clk_1, col_clk_2, col_clk_3, col_clk_4, col_clk_5, col_clk_6, col_clk_7;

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
    .row_cmd_0(row_cmd_0), .row_cmd_1(row_cmd_1), .row_cmd_2(row_cmd_2), .row_cmd_3(row_cmd_3),
    .row_cmd_4(row_cmd_4), .row_cmd_5(row_cmd_5), .row_cmd_6(row_cmd_6), .row_cmd_7(row_cmd_7),
    .col_cmd_0(col_cmd_0), .col_cmd_1(col_cmd_1), .col_cmd_2(col_cmd_2), .col_cmd_3(col_cmd_3),
    .col_cmd_4(col_cmd_4), .col_cmd_5(col_cmd_5), .col_cmd_6(col_cmd_6), .col_cmd_7(col_cmd_7),
    .col_tag_0(col_tag_0), .col_tag_1(col_tag_1), .col_tag_2(col_tag_2), .col_tag_3(col_tag_3),
    .col_tag_4(col_tag_4), .col_tag_5(col_tag_5), .col_tag_6(col_tag_6), .col_tag_7(col_tag_7),
    .row_clk_0(row_clk_0), .row_clk_1(row_clk_1), .row_clk_2(row_clk_2), .row_clk_3(row_clk_3),
    .row_clk_4(row_clk_4), .row_clk_5(row_clk_5), .row_clk_6(row_clk_6), .row_clk_7(row_clk_7),
    .col_clk_0(col_clk_0), .col_clk_1(col_clk_1), .col_clk_2(col_clk_2), .col_clk_3(col_clk_3),
    .col_clk_4(col_clk_4), .col_clk_5(col_clk_5), .col_clk_6(col_clk_6), .col_clk_7(col_clk_7)
  );

  // Channel views
  wire [23:0] row_cmd [CHANNELS];
  wire [15:0] col_cmd [CHANNELS];
  wire [9:0] col_tag [CHANNELS];
  wire row_clk [CHANNELS];
  wire col_clk [CHANNELS];
  wire req_ready [2];

  assign row_cmd[0] = row_cmd_0;
  assign row_cmd[1] = row_cmd_1;
  assign row_cmd[2] = row_cmd_2;
  assign row_cmd[3] = row_cmd_3;
  assign row_cmd[4] = row_cmd_4;
  assign row_cmd[5] = row_cmd_5;
  assign row_cmd[6] = row_cmd_6;
  assign row_cmd[7] = row_cmd_7;
  assign col_cmd[0] = col_cmd_0;
  assign col_cmd[1] = col_cmd_1;
  assign col_cmd[2] = col_cmd_2;
  assign col_cmd[3] = col_cmd_3;
  assign col_cmd[4] = col_cmd_4;
  assign col_cmd[5] = col_cmd_5;
  assign col_cmd[6] = col_cmd_6;
  assign col_cmd[7] = col_cmd_7;
  assign col_tag[0] = col_tag_0;
  assign col_tag[1] = col_tag_1;
  assign col_tag[2] = col_tag_2;
  assign col_tag[3] = col_tag_3;
  assign col_tag[4] = col_tag_4;
  assign col_tag[5] = col_tag_5;
  assign col_tag[6] = col_tag_6;
  assign col_tag[7] = col_tag_7;
  assign row_clk[0] = row_clk_0;
  assign row_clk[1] = row_clk_1;
  assign row_clk[2] = row_clk_2;
  assign row_clk[3] = row_clk_3;
  assign row_clk[4] = row_clk_4;
  assign row_clk[5] = row_clk_5;
  assign row_clk[6] = row_clk_6;
  assign row_clk[7] = row_clk_7;
  assign col_clk[0] = col_clk_0;
  assign col_clk[1] = col_clk_1;
  assign col_clk[2] = col_clk_2;
  assign col_clk[3] = col_clk_3;
  assign col_clk[4] = col_clk_4;
  assign col_clk[5] = col_clk_5;
  assign col_clk[6] = col_clk_6;
  assign col_clk[7] = col_clk_7;
  assign req_ready[0] = req0_ready;
  assign req_ready[1] = req1_ready;

  // Run state and errors
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.25;
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // Scan shift clock, 10 ns, only while a shift run asks for it
  bit shift_clock_on = 1'b0;

  initial
    forever begin
      #5.0;
      clk_shift = shift_clock_on ? ~clk_shift : 1'b0;
    end

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Parameter history
  // Every value that was in force is kept with the edge it took effect, so that a pair of
  // commands across a change can be held to the smaller (or for upper bounds the larger) value.
  // Sized 16 rather than NUM_PARAMS, because Verilator 5.046 loses pushes made inside a
  // function to a queue in an array whose size is not a power of two.
  longint param_from [16][$];
  int param_value [16][$];

  function automatic void param_set(int index, int value, longint from);
    int position;
    position = param_from[index].size();
    while (position > 0 && param_from[index][position - 1] > from)
      position--;
    param_from[index].insert(position, from);
    param_value[index].insert(position, value);
  endfunction

  function automatic void param_reset_all(longint from);
    for (int i = 0; i < NUM_PARAMS; i++)
      param_set(i, param_reset(i), from);
  endfunction

  function automatic int param_now(int index, longint at);
    for (int i = param_from[index].size() - 1; i >= 0; i--)
      if (param_from[index][i] <= at)
        return param_value[index][i];
    return param_reset(index);
  endfunction

  function automatic bit param_changed(int index, longint first, longint last);
    for (int i = param_from[index].size() - 1; i >= 0; i--) begin
      if (param_from[index][i] <= first)
        return 1'b0;
      if (param_from[index][i] <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int param_min(int index, longint first, longint last);
    int result;
    int size;
    longint stop;
    size = param_from[index].size();
    if (param_from[index][size - 1] <= first)
      return param_value[index][size - 1];
    result = 1 << 30;
    for (int i = size - 1; i >= 0; i--) begin
      stop = (i == size - 1) ? FOREVER : param_from[index][i + 1];
      if (stop <= first)
        break;
      if (param_from[index][i] <= last && param_value[index][i] < result)
        result = param_value[index][i];
    end
    return result;
  endfunction

  function automatic int param_max(int index, longint first, longint last);
    int result;
    int size;
    longint stop;
    size = param_from[index].size();
    if (param_from[index][size - 1] <= first)
      return param_value[index][size - 1];
    result = 0;
    for (int i = size - 1; i >= 0; i--) begin
      stop = (i == size - 1) ? FOREVER : param_from[index][i + 1];
      if (stop <= first)
        break;
      if (param_from[index][i] <= last && param_value[index][i] > result)
        result = param_value[index][i];
    end
    return result;
  endfunction

  initial param_reset_all(NEVER);

  // Requests
  int req_chan [MAX_REQ];
  int req_bank [MAX_REQ];
  int req_bank_field [MAX_REQ];
  int req_row [MAX_REQ];
  int req_col [MAX_REQ];
  bit req_write [MAX_REQ];
  int req_tag [MAX_REQ];
  int req_junk [MAX_REQ];
  longint req_arrival [MAX_REQ];
  longint req_issue [MAX_REQ];
  longint req_delivered [MAX_REQ];
  int req_stream [MAX_REQ];
  byte req_state [MAX_REQ];
  bit req_doomed [MAX_REQ];
  int next_id = 0;

  localparam byte WAITING = 0;
  localparam byte OUTSTANDING = 1;
  localparam byte ISSUED = 2;
  localparam byte LOST = 3;

  // A request can sit in its stream's pipeline behind a request to a busy channel. We only
  // count it as arrived in its channel once a request taken after it on the same stream issues.
  int stream_order [2][$];

  // bank_order is sized for every bank field value, a power of two (see param_from)
  int chan_order [CHANNELS][$];
  int bank_order [CHANNELS][64][$];
  int tag_owner [CHANNELS][TAGS];
  bit tag_busy [CHANNELS][TAGS];
  int tag_next [CHANNELS];
  int front_id [CHANNELS];
  longint front_since [CHANNELS];
  longint last_bank_issue [CHANNELS][BANKS];
  longint last_chan_issue [CHANNELS];
  int issue_log [CHANNELS][$];

  int outstanding = 0;
  int accepted_total = 0;
  int issued_total = 0;
  int lost_total = 0;
  int max_in_flight [CHANNELS];
  int in_flight [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      tag_next[c] = 0;
      front_id[c] = -1;
      front_since[c] = 0;
      last_chan_issue[c] = NEVER;
      in_flight[c] = 0;
      max_in_flight[c] = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[c][t] = -1;
        tag_busy[c][t] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++)
        last_bank_issue[c][b] = NEVER;
    end
  end

  // New request with its own tag
  function automatic int new_request(int chan, int bank_field, int row, int col, bit write);
    int id;
    int tag;
    int tries;
    id = next_id;
    if (id >= MAX_REQ) begin
      fail("bench request table is full");
      return 0;
    end
    next_id++;
    tag = tag_next[chan];
    tries = 0;
    while (tag_busy[chan][tag] && tries < TAGS) begin
      tag = (tag + 1) % TAGS;
      tries++;
    end
    if (tries == TAGS)
      fail($sformatf("no free tag in channel %0d", chan));
    tag_next[chan] = (tag + 1) % TAGS;
    tag_busy[chan][tag] = 1'b1;
    req_chan[id] = chan;
    req_bank_field[id] = bank_field;
    req_bank[id] = bank_field % BANKS;
    req_row[id] = row;
    req_col[id] = col;
    req_write[id] = write;
    req_tag[id] = tag;
    req_junk[id] = 0;
    req_arrival[id] = NEVER;
    req_issue[id] = NEVER;
    req_delivered[id] = FOREVER;
    req_stream[id] = 0;
    req_state[id] = WAITING;
    req_doomed[id] = 1'b0;
    return id;
  endfunction

  function automatic logic [63:0] request_packet(int id);
    logic [63:0] data;
    data = '0;
    data[62] = req_write[id];
    data[61:52] = req_tag[id][9:0];
    data[51:32] = req_junk[id][19:0];
    data[31:17] = req_row[id][14:0];
    data[16:11] = req_bank_field[id][5:0];
    data[10:8] = req_chan[id][2:0];
    data[7:0] = req_col[id][7:0];
    return data;
  endfunction

  function automatic logic [63:0] config_packet(int index, int value, int junk);
    logic [63:0] data;
    data = '0;
    data[63] = 1'b1;
    data[62:52] = junk[10:0];
    data[51:48] = index[3:0];
    data[47:16] = {junk[15:0], junk[31:16]};
    data[15:0] = value[15:0];
    return data;
  endfunction

  // Oldest outstanding request of a channel
  function automatic int channel_front(int c);
    while (chan_order[c].size() > 0 && req_state[chan_order[c][0]] != OUTSTANDING)
      void'(chan_order[c].pop_front());
    if (chan_order[c].size() == 0) begin
      front_id[c] = -1;
      return -1;
    end
    if (chan_order[c][0] != front_id[c]) begin
      front_id[c] = chan_order[c][0];
      front_since[c] = cycle;
    end
    return front_id[c];
  endfunction

  function automatic void accept_request(int id, int stream, longint at, bit doomed);
    int c;
    c = req_chan[id];
    req_stream[id] = stream;
    stream_order[stream].push_back(id);
    if (req_state[id] != WAITING)
      fail($sformatf("request %0d accepted twice", id));
    req_state[id] = OUTSTANDING;
    req_arrival[id] = at;
    req_doomed[id] = doomed;
    chan_order[c].push_back(id);
    bank_order[c][req_bank[id]].push_back(id);
    if (tag_owner[c][req_tag[id]] >= 0)
      fail($sformatf("bench reused tag %0d in channel %0d", req_tag[id], c));
    tag_owner[c][req_tag[id]] = id;
    outstanding++;
    accepted_total++;
    in_flight[c]++;
    if (in_flight[c] > max_in_flight[c])
      max_in_flight[c] = in_flight[c];
  endfunction

  function automatic void retire_request(int id, longint at);
    int c;
    int b;
    c = req_chan[id];
    b = req_bank[id];
    req_state[id] = ISSUED;
    req_issue[id] = at;
    if (req_delivered[id] == FOREVER)
      while (stream_order[req_stream[id]].size() > 0) begin
        int earlier;
        earlier = stream_order[req_stream[id]].pop_front();
        req_delivered[earlier] = at;
        if (earlier == id)
          break;
      end
    tag_owner[c][req_tag[id]] = -1;
    tag_busy[c][req_tag[id]] = 1'b0;
    for (int i = 0; i < bank_order[c][b].size(); i++)
      if (bank_order[c][b][i] == id) begin
        bank_order[c][b].delete(i);
        break;
      end
    last_bank_issue[c][b] = at;
    last_chan_issue[c] = at;
    issue_log[c].push_back(id);
    outstanding--;
    issued_total++;
    in_flight[c]--;
  endfunction

  // Requests caught by a reset are dropped from the bench's view
  function automatic void purge_reset(longint fall);
    int kept [$];
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      kept.delete();
      foreach (chan_order[c][i]) begin
        int id;
        id = chan_order[c][i];
        if (req_state[id] != OUTSTANDING)
          continue;
        if (req_arrival[id] < fall || req_doomed[id]) begin
          req_state[id] = LOST;
          tag_owner[c][req_tag[id]] = -1;
          tag_busy[c][req_tag[id]] = 1'b0;
          outstanding--;
          lost_total++;
          in_flight[c]--;
          count++;
        end else
          kept.push_back(id);
      end
      chan_order[c] = kept;
      for (int b = 0; b < BANKS; b++) begin
        kept.delete();
        foreach (bank_order[c][b][i])
          if (req_state[bank_order[c][b][i]] == OUTSTANDING)
            kept.push_back(bank_order[c][b][i]);
        bank_order[c][b] = kept;
      end
      front_id[c] = -1;
    end
    for (int k = 0; k < 2; k++) begin
      kept.delete();
      foreach (stream_order[k][i])
        if (req_state[stream_order[k][i]] != LOST)
          kept.push_back(stream_order[k][i]);
      stream_order[k] = kept;
    end
    note($sformatf("reset dropped %0d requests that had not issued", count));
  endfunction

  // Reset and sync bookkeeping
  bit in_reset = 1'b1;
  longint reset_fall = 1;
  longint reset_rise = FOREVER;
  int reset_count = 0;
  bit purge_pending = 1'b0;
  byte chan_mode [CHANNELS];
  longint reset_prea [CHANNELS];
  bit prea_late_flagged [CHANNELS];
  longint sync_edges [$];
  longint realign_queue [$];
  longint first_sync = NEVER;

  localparam byte RUNNING = 0;
  localparam byte GRACE = 1;
  localparam byte QUIET = 2;

  longint sync_hit = 0;

  // Launches from t + 5 to the realigned edge t + SYNC_LAT must be NOP. A command register
  // that loaded on edge t + 3, as the partition registered the notice, still launches at t + 4.
  function automatic bit sync_quiet(longint at);
    for (int i = sync_edges.size() - 1; i >= 0 && sync_edges[i] >= at - 40; i--)
      if (at >= sync_edges[i] + 5 && at <= sync_edges[i] + SYNC_LAT) begin
        sync_hit = sync_edges[i];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit sync_act_edge(longint at);
    for (int i = sync_edges.size() - 1; i >= 0 && sync_edges[i] >= at - 40; i--)
      if (at == sync_edges[i] + SYNC_LAT)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_sync(longint at, int span);
    for (int i = sync_edges.size() - 1; i >= 0 && sync_edges[i] >= at - span - 40; i--)
      if (at >= sync_edges[i] && at <= sync_edges[i] + span)
        return 1'b1;
    return 1'b0;
  endfunction

  // DRAM die state, never reset
  bit bank_open [CHANNELS][BANKS];
  int open_row [CHANNELS][BANKS];
  longint t_act [CHANNELS][BANKS];
  longint t_pre [CHANNELS][BANKS];
  longint t_wr [CHANNELS][BANKS];
  longint t_rd [CHANNELS][BANKS];
  longint t_last_act [CHANNELS];
  longint act_history [CHANNELS][4];
  longint t_col [CHANNELS];
  longint t_wr_any [CHANNELS];
  longint t_ref [CHANNELS];
  longint t_prea [CHANNELS];
  bit refresh_prea [CHANNELS];
  bit ref_late_flagged [CHANNELS];

  typedef struct packed {
    longint at;
    int op;
    int bank;
    int row;
  } row_event_t;
  row_event_t row_log [CHANNELS][$];

  int count_act = 0;
  int count_pre = 0;
  int count_prea = 0;
  int count_ref = 0;
  int count_rd = 0;
  int count_wr = 0;
  int acts_this_slot = 0;
  int acts_by_channel [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_mode[c] = QUIET;
      reset_prea[c] = NEVER;
      prea_late_flagged[c] = 1'b0;
      acts_by_channel[c] = 0;
      t_last_act[c] = NEVER;
      t_col[c] = NEVER;
      t_wr_any[c] = NEVER;
      t_ref[c] = NEVER;
      t_prea[c] = NEVER;
      refresh_prea[c] = 1'b0;
      ref_late_flagged[c] = 1'b0;
      for (int i = 0; i < 4; i++)
        act_history[c][i] = NEVER;
      for (int b = 0; b < BANKS; b++) begin
        bank_open[c][b] = 1'b0;
        open_row[c][b] = 0;
        t_act[c][b] = NEVER;
        t_pre[c][b] = NEVER;
        t_wr[c][b] = NEVER;
        t_rd[c][b] = NEVER;
      end
    end
  end

  // "A to B is at least T", with the smaller value across a change
  function automatic void check_gap(int c, string rule, longint first, longint second, int index);
    int limit;
    if (first == NEVER)
      return;
    limit = param_min(index, first - 16, second);
    if (second - first < limit)
      fail($sformatf("channel %0d: %s is %0d cycles (edges %0d to %0d), %s is %0d",
                     c, rule, second - first, first, second, param_name(index), limit));
  endfunction

  function automatic int bank_head(int c, int b);
    if (bank_order[c][b].size() == 0)
      return -1;
    return bank_order[c][b][0];
  endfunction

  // Margins for the looser order checks in random traffic
  longint last_denial_edge = NEVER;

  function automatic longint settled_at(int id);
    int c;
    longint at;
    c = req_chan[id];
    at = req_arrival[id];
    if (front_since[c] > at)
      at = front_since[c];
    if (last_bank_issue[c][req_bank[id]] > at)
      at = last_bank_issue[c][req_bank[id]];
    if (req_delivered[id] > at)
      at = req_delivered[id];
    return at + SETTLE;
  endfunction

  function automatic bit order_checks_on(int c, longint at);
    if (chan_mode[c] != RUNNING)
      return 1'b0;
    if (reset_prea[c] != NEVER && at < reset_prea[c] + 200)
      return 1'b0;
    if (near_sync(at, 30))
      return 1'b0;
    return 1'b1;
  endfunction

  // The oldest request of a channel is surely a ready head at this column slot
  function automatic bit surely_ready(int id, longint at, bit for_idle);
    int c;
    int b;
    c = req_chan[id];
    b = req_bank[id];
    if (!order_checks_on(c, at) || at < settled_at(id))
      return 1'b0;
    if (!bank_open[c][b] || open_row[c][b] != req_row[id])
      return 1'b0;
    if (at < t_act[c][b] + param_max(P_TRCD, t_act[c][b] - 16, at) + MARGIN)
      return 1'b0;
    if (!req_write[id] && t_wr_any[c] != NEVER && at < t_wr_any[c] + param_max(P_TWTR, t_wr_any[c] - 16, at) + MARGIN)
      return 1'b0;
    if (for_idle && t_col[c] != NEVER && at < t_col[c] + param_max(P_TCCD, t_col[c] - 16, at) + MARGIN / 2)
      return 1'b0;
    return 1'b1;
  endfunction

  // Row slot given to another bank while the oldest request surely needed it
  function automatic void check_row_order(int c, int op, int bank, longint at);
    int id;
    int b;
    longint decided;
    id = channel_front(c);
    if (id < 0 || req_bank[id] == bank)
      return;
    b = req_bank[id];
    decided = at - 4;
    if (!order_checks_on(c, decided) || decided < settled_at(id))
      return;
    if (bank_open[c][b] && open_row[c][b] == req_row[id])
      return;
    if (last_denial_edge >= settled_at(id) - 16)
      return;
    if (bank_open[c][b]) begin
      if (at < t_act[c][b] + param_max(P_TRAS, t_act[c][b] - 16, at) + MARGIN)
        return;
      if (t_wr[c][b] != NEVER && at < t_wr[c][b] + param_max(P_TWR, t_wr[c][b] - 16, at) + MARGIN)
        return;
      if (t_rd[c][b] != NEVER && at < t_rd[c][b] + param_max(P_TRTP, t_rd[c][b] - 16, at) + MARGIN)
        return;
      fail($sformatf("channel %0d: row slot %0d went to bank %0d (op %0d) while the oldest request (tag %0d, bank %0d) waited for a PRE that its timing allowed",
                     c, at, bank, op, req_tag[id], b));
    end else begin
      if (t_pre[c][b] != NEVER && at < t_pre[c][b] + param_max(P_TRP, t_pre[c][b] - 16, at) + MARGIN)
        return;
      if (t_act[c][b] != NEVER && at < t_act[c][b] + param_max(P_TRC, t_act[c][b] - 16, at) + MARGIN)
        return;
      if (t_ref[c] != NEVER && at < t_ref[c] + param_max(P_TRFC, t_ref[c] - 16, at) + MARGIN)
        return;
      if (op != ROW_ACT) begin
        if (t_last_act[c] != NEVER && at < t_last_act[c] + param_max(P_TRRD, t_last_act[c] - 16, at) + MARGIN)
          return;
        if (act_history[c][3] != NEVER && at < act_history[c][3] + param_max(P_TFAW, act_history[c][3] - 16, at) + MARGIN)
          return;
      end
      fail($sformatf("channel %0d: row slot %0d went to bank %0d (op %0d) while the oldest request (tag %0d, bank %0d) waited for an ACT that its timing allowed",
                     c, at, bank, op, req_tag[id], b));
    end
  endfunction

  // Row command launched on a row edge
  function automatic void row_launch(int c, logic [23:0] command, longint at);
    int op;
    int bank;
    int row;
    int head;
    row_event_t entry;
    op = command[23:21];
    bank = command[20:15];
    row = command[14:0];
    if (op == ROW_NOP) begin
      if (command != '0)
        fail($sformatf("channel %0d: row NOP with nonzero fields %h", c, command));
      return;
    end
    if (op > ROW_REF) begin
      fail($sformatf("channel %0d: illegal row op %0d", c, op));
      return;
    end
    if (c == trace_channel)
      $display("TRACE %0d channel %0d row op %0d bank %0d row %0d", at, c, op, bank, row);
    entry.at = at;
    entry.op = op;
    entry.bank = bank;
    entry.row = row;
    row_log[c].push_back(entry);
    if (sync_quiet(at))
      fail($sformatf("channel %0d: row op %0d launched at %0d, %0d cycles after div_sync", c, op, at, at - sync_hit));
    if (t_ref[c] != NEVER && at - t_ref[c] < param_min(P_TRFC, t_ref[c] - 16, at))
      fail($sformatf("channel %0d: row op %0d only %0d cycles after REF at %0d, tRFC %0d",
                     c, op, at - t_ref[c], t_ref[c], param_min(P_TRFC, t_ref[c] - 16, at)));

    // after reset only PREA may leave, and not before RESET_WAIT
    if (chan_mode[c] == QUIET) begin
      if (op != ROW_PREA)
        fail($sformatf("channel %0d: row op %0d before the precharge-all that follows reset", c, op));
      else begin
        if (in_reset || at < reset_rise + RESET_WAIT)
          fail($sformatf("channel %0d: PREA after reset at %0d, %0d cycles after rst_n rose (RESET_WAIT %0d)",
                         c, at, at - reset_rise, RESET_WAIT));
        chan_mode[c] = RUNNING;
        reset_prea[c] = at;
        refresh_prea[c] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[c][b])
            check_gap(c, "ACT to PREA", t_act[c][b], at, P_TRAS);
          check_gap(c, "WR to PREA", t_wr[c][b], at, P_TWR);
          check_gap(c, "RD to PREA", t_rd[c][b], at, P_TRTP);
          bank_open[c][b] = 1'b0;
          t_pre[c][b] = at;
        end
        t_prea[c] = at;
        count_prea++;
        if (command[20:0] != '0)
          fail($sformatf("channel %0d: PREA with nonzero fields %h", c, command));
        return;
      end
    end

    case (op)
      ROW_ACT: begin
        count_act++;
        acts_by_channel[c]++;
        acts_this_slot++;
        if (bank >= BANKS) begin
          fail($sformatf("channel %0d: ACT to bank %0d", c, bank));
          return;
        end
        if (bank_open[c][bank])
          fail($sformatf("channel %0d: ACT to bank %0d, which is open on row %0d", c, bank, open_row[c][bank]));
        if (sync_act_edge(at))
          fail($sformatf("channel %0d: ACT on the realigned edge %0d, whose grant loop fell in the sync window", c, at));
        if (refresh_prea[c])
          fail($sformatf("channel %0d: ACT after a refresh PREA and before its REF", c));
        if (reset_prea[c] != NEVER && at - reset_prea[c] < param_reset(P_TRP))
          fail($sformatf("channel %0d: first ACT %0d cycles after the reset PREA, tRP reset value %0d",
                         c, at - reset_prea[c], param_reset(P_TRP)));
        check_gap(c, "PRE to ACT", t_pre[c][bank], at, P_TRP);
        check_gap(c, "ACT to ACT, same bank", t_act[c][bank], at, P_TRC);
        check_gap(c, "ACT to ACT", t_last_act[c], at, P_TRRD);
        check_gap(c, "fifth ACT in window", act_history[c][3], at, P_TFAW);
        head = bank_head(c, bank);
        if (head < 0)
          fail($sformatf("channel %0d: ACT to bank %0d row %0d with no request waiting there", c, bank, row));
        else if (req_row[head] != row)
          fail($sformatf("channel %0d: ACT to bank %0d row %0d, the bank's oldest request (tag %0d) is for row %0d",
                         c, bank, row, req_tag[head], req_row[head]));
        check_row_order(c, op, bank, at);
        bank_open[c][bank] = 1'b1;
        open_row[c][bank] = row;
        t_act[c][bank] = at;
        t_last_act[c] = at;
        for (int i = 3; i > 0; i--)
          act_history[c][i] = act_history[c][i - 1];
        act_history[c][0] = at;
      end

      ROW_PRE: begin
        count_pre++;
        if (bank >= BANKS || row != 0) begin
          fail($sformatf("channel %0d: malformed PRE %h", c, command));
          return;
        end
        if (!bank_open[c][bank])
          fail($sformatf("channel %0d: PRE to closed bank %0d", c, bank));
        check_gap(c, "ACT to PRE", t_act[c][bank], at, P_TRAS);
        check_gap(c, "WR to PRE", t_wr[c][bank], at, P_TWR);
        check_gap(c, "RD to PRE", t_rd[c][bank], at, P_TRTP);
        head = bank_head(c, bank);
        if (head < 0)
          fail($sformatf("channel %0d: PRE to bank %0d with no request waiting there", c, bank));
        else if (bank_open[c][bank] && req_row[head] == open_row[c][bank])
          fail($sformatf("channel %0d: PRE to bank %0d whose oldest request (tag %0d) hits the open row %0d",
                         c, bank, req_tag[head], open_row[c][bank]));
        check_row_order(c, op, bank, at);
        bank_open[c][bank] = 1'b0;
        t_pre[c][bank] = at;
      end

      ROW_PREA: begin
        bit any_open;
        count_prea++;
        if (command[20:0] != '0)
          fail($sformatf("channel %0d: PREA with nonzero fields %h", c, command));
        any_open = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[c][b]) begin
            any_open = 1'b1;
            check_gap(c, "ACT to PREA", t_act[c][b], at, P_TRAS);
          end
          check_gap(c, "WR to PREA", t_wr[c][b], at, P_TWR);
          check_gap(c, "RD to PREA", t_rd[c][b], at, P_TRTP);
          bank_open[c][b] = 1'b0;
          t_pre[c][b] = at;
        end
        if (!any_open)
          fail($sformatf("channel %0d: refresh PREA with every bank closed", c));
        refresh_prea[c] = 1'b1;
        t_prea[c] = at;
      end

      ROW_REF: begin
        longint lower;
        int interval;
        int previous;
        count_ref++;
        if (command[20:0] != '0)
          fail($sformatf("channel %0d: REF with nonzero fields %h", c, command));
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[c][b])
            fail($sformatf("channel %0d: REF with bank %0d open", c, b));
          check_gap(c, "PRE to REF", t_pre[c][b], at, P_TRP);
        end
        // each channel is due when the common refresh counter reaches its own eighth of tREFI
        interval = param_min(P_TREFI, reset_rise - 16, at);
        if (t_ref[c] == NEVER || reset_fall > t_ref[c]) begin
          lower = reset_rise + c * (interval / 8);
          if (at < lower)
            fail($sformatf("channel %0d: first REF after reset at %0d, due no earlier than %0d", c, at, lower));
        end else if (t_ref[c] > reset_rise + RESET_WAIT + 200 && !param_changed(P_TREFI, t_ref[c] - 16, at)) begin
          lower = t_ref[c] + param_min(P_TREFI, t_ref[c] - 16, at) - 168;
          if (at < lower)
            fail($sformatf("channel %0d: REF %0d cycles after the previous one, tREFI %0d",
                           c, at - t_ref[c], param_min(P_TREFI, t_ref[c] - 16, at)));
        end

        // an eighth of tREFI after the channel before it, in steady state
        previous = (c + CHANNELS - 1) % CHANNELS;
        interval = param_now(P_TREFI, at);
        if (interval / 8 > 170 && t_ref[previous] > reset_rise + RESET_WAIT + 200
            && !param_changed(P_TREFI, t_ref[previous] - 16, at)
            && (at - t_ref[previous] < interval / 8 - 160 || at - t_ref[previous] > interval / 8 + 160))
          fail($sformatf("channel %0d: REF %0d cycles after channel %0d's, an eighth of tREFI is %0d",
                         c, at - t_ref[previous], previous, interval / 8));
        refresh_prea[c] = 1'b0;
        t_ref[c] = at;
        ref_late_flagged[c] = 1'b0;
      end

      default: ;
    endcase
  endfunction

  // Column command launched on a column edge
  function automatic void col_launch(int c, logic [15:0] command, logic [9:0] tag, longint at);
    int op;
    int bank;
    int column;
    int id;
    int oldest;
    op = command[15:14];
    bank = command[13:8];
    column = command[7:0];
    if (op == COL_NOP) begin
      if (command != '0 || tag != '0)
        fail($sformatf("channel %0d: column NOP with nonzero bits %h tag %h", c, command, tag));
      return;
    end
    if (op > COL_WR) begin
      fail($sformatf("channel %0d: illegal column op %0d", c, op));
      return;
    end
    if (c == trace_channel)
      $display("TRACE %0d channel %0d column op %0d bank %0d column %0d tag %0d", at, c, op, bank, column, tag);
    if (op == COL_RD)
      count_rd++;
    else
      count_wr++;
    if (sync_quiet(at))
      fail($sformatf("channel %0d: column op %0d launched at %0d, %0d cycles after div_sync", c, op, at, at - sync_hit));
    if (chan_mode[c] == QUIET)
      fail($sformatf("channel %0d: column command (tag %0d) before the precharge-all that follows reset", c, tag));
    if (bank >= BANKS) begin
      fail($sformatf("channel %0d: column command to bank %0d", c, bank));
      return;
    end

    // DRAM rules
    if (!bank_open[c][bank])
      fail($sformatf("channel %0d: %s to closed bank %0d (tag %0d)", c, op == COL_RD ? "RD" : "WR", bank, tag));
    check_gap(c, "ACT to RD/WR", t_act[c][bank], at, P_TRCD);
    check_gap(c, "column to column", t_col[c], at, P_TCCD);
    if (op == COL_RD)
      check_gap(c, "WR to RD", t_wr_any[c], at, P_TWTR);

    // scoreboard
    id = tag_owner[c][tag];
    if (id < 0)
      fail($sformatf("channel %0d: column command with tag %0d, which no waiting request carries", c, tag));
    else begin
      if (req_bank[id] != bank || req_col[id] != column || req_write[id] != (op == COL_WR))
        fail($sformatf("channel %0d: tag %0d issued as op %0d bank %0d column %0d, request was %s bank %0d column %0d",
                       c, tag, op, bank, column, req_write[id] ? "WR" : "RD", req_bank[id], req_col[id]));
      if (bank_open[c][bank] && open_row[c][bank] != req_row[id])
        fail($sformatf("channel %0d: tag %0d issued to bank %0d open on row %0d, request row %0d",
                       c, tag, bank, open_row[c][bank], req_row[id]));
      if (bank_head(c, bank) != id)
        fail($sformatf("channel %0d: tag %0d issued ahead of older tag %0d in bank %0d",
                       c, tag, req_tag[bank_head(c, bank)], bank));
      oldest = channel_front(c);
      if (oldest >= 0 && oldest != id && surely_ready(oldest, at, 1'b0))
        fail($sformatf("channel %0d: tag %0d overtook the oldest request, tag %0d, a ready row hit waiting since %0d",
                       c, tag, req_tag[oldest], req_arrival[oldest]));
      retire_request(id, at);
      void'(channel_front(c));
    end

    t_col[c] = at;
    if (op == COL_WR) begin
      t_wr[c][bank] = at;
      t_wr_any[c] = at;
    end else
      t_rd[c][bank] = at;
  endfunction

  // Activate budget over all channels
  longint slot_edge [$];
  int slot_acts [$];
  int budget_peak = 0;

  function automatic void budget_slot(longint at, int acts);
    int window;
    int budget;
    int sum;
    slot_edge.push_back(at);
    slot_acts.push_back(acts);
    if (slot_edge.size() > 40) begin
      void'(slot_edge.pop_front());
      void'(slot_acts.pop_front());
    end
    // the grant register for this slot loaded at at - 2, under the values in force then
    window = param_min(P_WINDOW, at - 96, at - 2);
    budget = param_max(P_BUDGET, at - 96, at - 2);
    sum = 0;
    for (int i = 0; i < window && i < slot_acts.size(); i++)
      sum += slot_acts[slot_acts.size() - 1 - i];
    if (sum > budget_peak)
      budget_peak = sum;
    if (sum > budget)
      fail($sformatf("activate budget: %0d ACTs in the %0d row slots ending at %0d, act_budget %0d",
                     sum, window, at, budget));

    // could the next slot see a denial
    window = param_max(P_WINDOW, at - 96, at + 8);
    budget = param_min(P_BUDGET, at - 96, at + 8);
    sum = 0;
    for (int i = 0; i < window - 1 && i < slot_acts.size(); i++)
      sum += slot_acts[slot_acts.size() - 1 - i];
    if (sum + CHANNELS > budget)
      last_denial_edge = at + 4;
    if (near_sync(at, 24))
      last_denial_edge = at + 4;
  endfunction

  // Bond-side divider model
  // Phase 0 is the common rising edge of both divided clocks. A div_sync sampled at edge t
  // forces both low after edge t + 9 and restarts phase 0 at edge t + SYNC_LAT.
  int model_phase = 0;
  bit model_valid = 1'b0;
  bit model_was_valid = 1'b0;
  bit model_row = 1'b0;
  bit model_col = 1'b0;
  bit model_row_rise = 1'b0;
  bit model_col_rise = 1'b0;
  bit model_row_fall = 1'b0;
  bit model_col_fall = 1'b0;
  longint phase_cycles = 0;
  longint phase_edges = 0;
  int phase_realigns = 0;
  int phase_errors = 0;
  longint realign_base = 0;

  int row_rises [CHANNELS];
  int row_falls [CHANNELS];
  int col_rises [CHANNELS];
  int col_falls [CHANNELS];
  int row_rises_seen [CHANNELS];
  int row_falls_seen [CHANNELS];
  int col_rises_seen [CHANNELS];
  int col_falls_seen [CHANNELS];

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      row_rises[c] = 0;
      row_falls[c] = 0;
      col_rises[c] = 0;
      col_falls[c] = 0;
    end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_clock_edges
    always @(posedge row_clk[c]) row_rises[c]++;
    always @(negedge row_clk[c]) row_falls[c]++;
    always @(posedge col_clk[c]) col_rises[c]++;
    always @(negedge col_clk[c]) col_falls[c]++;
  end

  function automatic void phase_mismatch(string message);
    phase_errors++;
    fail(message);
  endfunction

  function automatic void model_step();
    bit row_before;
    bit col_before;
    row_before = model_row;
    col_before = model_col;
    model_was_valid = model_valid;
    if (realign_queue.size() > 0 && realign_queue[0] == cycle) begin
      void'(realign_queue.pop_front());
      model_phase = 0;
      realign_base = cycle;
      phase_realigns++;
    end else
      model_phase = (model_phase + 1) % 4;
    model_col = (model_phase % 2) == 0;
    model_row = model_phase < 2;
    if (realign_queue.size() > 0 && realign_queue[0] == cycle + 1) begin
      model_row = 1'b0;
      model_col = 1'b0;
      model_valid = 1'b1;
    end
    model_row_rise = model_was_valid && model_row && !row_before;
    model_col_rise = model_was_valid && model_col && !col_before;
    model_row_fall = model_was_valid && !model_row && row_before;
    model_col_fall = model_was_valid && !model_col && col_before;
  endfunction

  // Forwarded clocks against the model, edge by edge
  function automatic void check_clocks(int c);
    int rises;
    int falls;
    if (model_was_valid) begin
      phase_cycles++;
      if (row_clk[c] !== model_row)
        phase_mismatch($sformatf("row_clk_%0d is %b after edge %0d, bond-side model %b", c, row_clk[c], cycle, model_row));
      if (col_clk[c] !== model_col)
        phase_mismatch($sformatf("col_clk_%0d is %b after edge %0d, bond-side model %b", c, col_clk[c], cycle, model_col));
      rises = row_rises[c] - row_rises_seen[c];
      falls = row_falls[c] - row_falls_seen[c];
      if (rises != int'(model_row_rise) || falls != int'(model_row_fall))
        phase_mismatch($sformatf("row_clk_%0d made %0d rising and %0d falling edges at edge %0d, model %0d and %0d",
                                 c, rises, falls, cycle, model_row_rise, model_row_fall));
      rises = col_rises[c] - col_rises_seen[c];
      falls = col_falls[c] - col_falls_seen[c];
      if (rises != int'(model_col_rise) || falls != int'(model_col_fall))
        phase_mismatch($sformatf("col_clk_%0d made %0d rising and %0d falling edges at edge %0d, model %0d and %0d",
                                 c, rises, falls, cycle, model_col_rise, model_col_fall));
      phase_edges += int'(model_row_rise) + int'(model_row_fall) + int'(model_col_rise) + int'(model_col_fall);
    end
    row_rises_seen[c] = row_rises[c];
    row_falls_seen[c] = row_falls[c];
    col_rises_seen[c] = col_rises[c];
    col_falls_seen[c] = col_falls[c];
  endfunction

  // Column slots that a surely ready head left empty; judged later, once refresh is ruled out
  int idle_chan [$];
  longint idle_at [$];
  int idle_id [$];
  longint last_reset_fall_seen = NEVER;

  function automatic void judge_idle_slots();
    int c;
    int id;
    longint at;
    while (idle_at.size() > 0 && idle_at[0] + 240 <= cycle) begin
      c = idle_chan.pop_front();
      at = idle_at.pop_front();
      id = idle_id.pop_front();
      if (t_prea[c] >= at - 8 || t_ref[c] >= at - 8 || reset_fall >= at - 16)
        continue;
      fail($sformatf("channel %0d: column slot %0d left empty while the oldest request (tag %0d bank %0d row %0d %s, accepted %0d, issued %0d) was a ready row hit",
                     c, at, req_tag[id], req_bank[id], req_row[id], req_write[id] ? "WR" : "RD", req_arrival[id], req_issue[id]));
    end
  endfunction

  // Refresh deadline
  function automatic void check_refresh_due(int c);
    longint deadline;
    int interval;
    if (in_reset || ref_late_flagged[c] || reset_rise == FOREVER)
      return;
    if (t_ref[c] == NEVER) begin
      interval = param_max(P_TREFI, reset_rise - 16, cycle);
      deadline = reset_rise + c * (interval / 8) + RESET_WAIT + 240;
    end else if (reset_fall > t_ref[c]) begin
      interval = param_max(P_TREFI, t_ref[c] - 16, cycle);
      deadline = t_ref[c] + 2 * interval + (reset_rise - reset_fall) + 16 + 200;
    end else if (param_changed(P_TREFI, t_ref[c] - 16, cycle)) begin
      interval = param_max(P_TREFI, t_ref[c] - 16, cycle);
      deadline = t_ref[c] + 2 * interval + 176;
    end else begin
      interval = param_max(P_TREFI, t_ref[c] - 16, cycle);
      deadline = t_ref[c] + interval + 160 + 16;
    end
    if (cycle > deadline) begin
      ref_late_flagged[c] = 1'b1;
      fail($sformatf("channel %0d: no REF since %0d, tREFI %0d", c, t_ref[c], interval));
    end
  endfunction

  // Held command values between divided edges
  logic [23:0] row_held [CHANNELS];
  logic [15:0] col_held [CHANNELS];
  logic [9:0] tag_held [CHANNELS];
  longint age_flagged [CHANNELS];
  bit prea_alignment_checked = 1'b0;

  initial
    for (int c = 0; c < CHANNELS; c++) begin
      age_flagged[c] = -1;
    end

  bit shift_mode = 1'b0;

  always @(negedge clk_core) begin
    if (shift_mode) begin
      model_valid = 1'b0;
      realign_queue.delete();
    end else if (!finished) begin
      model_step();

      // reset takes hold
      if (purge_pending && cycle >= reset_fall + COMMAND_GRACE) begin
        purge_pending = 1'b0;
        purge_reset(reset_fall);
        for (int c = 0; c < CHANNELS; c++) begin
          chan_mode[c] = QUIET;
          prea_late_flagged[c] = 1'b0;
        end
        prea_alignment_checked = 1'b0;
      end

      acts_this_slot = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int front;
        front = channel_front(c);
        check_clocks(c);
        if (model_was_valid) begin
          if (model_row_rise) begin
            row_launch(c, row_cmd[c], cycle);
            row_held[c] = row_cmd[c];
          end else if (row_cmd[c] !== row_held[c])
            fail($sformatf("row_cmd_%0d changed to %h between row edges", c, row_cmd[c]));
          if (model_col_rise) begin
            col_launch(c, col_cmd[c], col_tag[c], cycle);
            col_held[c] = col_cmd[c];
            tag_held[c] = col_tag[c];
            front = channel_front(c);
            if (col_cmd[c][15:14] == COL_NOP && front >= 0 && surely_ready(front, cycle, 1'b1)) begin
              idle_chan.push_back(c);
              idle_at.push_back(cycle);
              idle_id.push_back(front);
            end
          end else if (col_cmd[c] !== col_held[c] || col_tag[c] !== tag_held[c])
            fail($sformatf("col_cmd_%0d or col_tag_%0d changed between column edges", c, c));
        end else begin
          row_held[c] = row_cmd[c];
          col_held[c] = col_cmd[c];
          tag_held[c] = col_tag[c];
        end

        // precharge-all after reset
        if (chan_mode[c] == QUIET && !in_reset && !prea_late_flagged[c]
            && cycle > (reset_rise > reset_fall + 8 ? reset_rise : reset_fall + 8) + RESET_WAIT + 48) begin
          prea_late_flagged[c] = 1'b1;
          fail($sformatf("channel %0d: no PREA %0d cycles after reset", c, cycle - reset_rise));
        end

        check_refresh_due(c);

        // request age
        if (front >= 0 && front != age_flagged[c] && cycle > req_arrival[front] + AGE_LIMIT) begin
          age_flagged[c] = front;
          fail($sformatf("channel %0d: tag %0d waiting since %0d", c, req_tag[front], req_arrival[front]));
        end
      end
      if (model_was_valid && model_row_rise)
        budget_slot(cycle, acts_this_slot);

      // all partitions leave reset together
      if (!prea_alignment_checked) begin
        bit all_done;
        all_done = 1'b1;
        for (int c = 0; c < CHANNELS; c++)
          if (chan_mode[c] == QUIET)
            all_done = 1'b0;
        if (all_done) begin
          prea_alignment_checked = 1'b1;
          for (int c = 1; c < CHANNELS; c++)
            if (reset_prea[c] != reset_prea[0])
              fail($sformatf("reset PREA of channel %0d at %0d, channel 0 at %0d", c, reset_prea[c], reset_prea[0]));
          note($sformatf("reset PREA at edge %0d, %0d cycles after rst_n rose", reset_prea[0], reset_prea[0] - reset_rise));
        end
      end

      judge_idle_slots();
    end
  end

  // Stream queues: packet, bench id (-1 for configuration) and idle cycles before it
  logic [63:0] stream_data [2][$];
  int stream_ids [2][$];
  int stream_gap [2][$];
  int stream_current [2];
  int stream_accepts [2];
  bit ready_back [2];
  int first_after_reset [$];
  int config_accepts = 0;

  // Throughput window
  longint window_start = FOREVER;
  longint window_stop = FOREVER;
  int window_accepts = 0;
  int window_stalls = 0;
  int window_idle = 0;

  initial begin
    stream_current[0] = -1;
    stream_current[1] = -1;
    stream_accepts[0] = 0;
    stream_accepts[1] = 0;
    ready_back[0] = 1'b0;
    ready_back[1] = 1'b0;
  end

  function automatic void push_packet(int stream, logic [63:0] data, int id, int gap);
    stream_data[stream].push_back(data);
    stream_ids[stream].push_back(id);
    stream_gap[stream].push_back(gap);
  endfunction

  function automatic void push_request(int stream, int id, int gap);
    push_packet(stream, request_packet(id), id, gap);
  endfunction

  function automatic void push_config(int stream, int index, int value, int gap);
    push_packet(stream, config_packet(index, value, $urandom), -1, gap);
  endfunction

  function automatic bit streams_idle();
    return stream_data[0].size() == 0 && stream_data[1].size() == 0 && !req_valid[0] && !req_valid[1];
  endfunction

  function automatic bit ready_must_be_low();
    if (cycle < reset_fall + READY_GRACE)
      return 1'b0;
    if (in_reset)
      return 1'b1;
    return cycle <= reset_rise + 1 || cycle <= reset_fall + READY_GRACE + 1;
  endfunction

  always @(posedge clk_core) begin
    bit both_config;
    cycle = cycle + 1;

    // reset edges
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_fall = cycle;
      reset_rise = FOREVER;
      reset_count++;
      purge_pending = 1'b1;
      ready_back[0] = 1'b0;
      ready_back[1] = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        chan_mode[c] = GRACE;
      param_reset_all(cycle);
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_rise = cycle;
      if (last_denial_edge < cycle + 96)
        last_denial_edge = cycle + 96;
    end

    // sync pulse sampled
    if (div_sync) begin
      sync_edges.push_back(cycle);
      realign_queue.push_back(cycle + SYNC_LAT);
      if (first_sync == NEVER)
        first_sync = cycle;
    end

    // ready in and after reset
    for (int k = 0; k < 2; k++) begin
      if (ready_must_be_low() && !shift_mode && req_ready[k] !== 1'b0)
        fail($sformatf("req%0d_ready is %b %0d cycles after rst_n fell (rose at %0d)", k, req_ready[k],
                       cycle - reset_fall, reset_rise));
      if (!ready_back[k] && !in_reset && cycle > reset_fall + READY_GRACE + 1 && req_ready[k] === 1'b1) begin
        ready_back[k] = 1'b1;
        note($sformatf("req%0d_ready back %0d cycles after rst_n rose", k, cycle - reset_rise));
        if (req_valid[k] && stream_current[k] >= 0)
          first_after_reset.push_back(stream_current[k]);
      end
      if (!ready_back[k] && !in_reset && cycle == reset_rise + 1000)
        fail($sformatf("req%0d_ready still low 1000 cycles after reset", k));
    end

    for (int k = 0; k < 2; k++)
      if (cycle >= window_start && cycle < window_stop) begin
        if (req_valid[k] && !req_ready[k])
          window_stalls++;
        if (!req_valid[k])
          window_idle++;
      end

    // transfers, stream 0 first
    both_config = req_valid[0] && req_ready[0] && req_data[0][63] && req_valid[1] && req_ready[1] && req_data[1][63];
    for (int k = 0; k < 2; k++)
      if (req_valid[k] && req_ready[k]) begin
        if (req_data[k][63]) begin
          int index;
          index = req_data[k][51:48];
          config_accepts++;
          note($sformatf("stream %0d configuration %0d = %0d accepted", k, index, req_data[k][15:0]));
          if (index < NUM_PARAMS)
            param_set(index, int'(req_data[k][15:0]) % (1 << param_bits(index)),
                      cycle + 6 + ((k == 1 && both_config) ? 1 : 0));
        end else begin
          accept_request(stream_current[k], k, cycle, purge_pending && cycle <= reset_fall + READY_GRACE + 1);
          if (req_chan[stream_current[k]] == trace_channel)
            $display("TRACE %0d channel %0d accepted tag %0d bank %0d row %0d %s", cycle, trace_channel,
                     req_tag[stream_current[k]], req_bank[stream_current[k]], req_row[stream_current[k]],
                     req_write[stream_current[k]] ? "WR" : "RD");
          stream_accepts[k]++;
          if (cycle >= window_start && cycle < window_stop)
            window_accepts++;
        end
        stream_current[k] = -1;
      end

    // next offers
    for (int k = 0; k < 2; k++)
      if (!req_valid[k] || req_ready[k]) begin
        if (stream_data[k].size() > 0 && stream_gap[k][0] > 0) begin
          stream_gap[k][0]--;
          req_valid[k] <= 1'b0;
        end else if (stream_data[k].size() > 0) begin
          req_valid[k] <= 1'b1;
          req_data[k] <= stream_data[k].pop_front();
          stream_current[k] = stream_ids[k].pop_front();
          void'(stream_gap[k].pop_front());
        end else
          req_valid[k] <= 1'b0;
      end
  end

  // Traffic generators
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_ONE_BANK = 3;

  int gen_mode = GEN_NONE;
  int gen_streams = 2;
  int gen_count [2] = '{0, 0};
  int visit [CHANNELS][BANKS];
  int current_row [CHANNELS][BANKS];
  int last_chan [2] = '{0, 0};
  int last_bank [2] = '{0, 0};
  int hit_percent = 70;
  int gap_percent = 20;
  int write_percent = 30;
  int one_bank = 5;

  initial
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < BANKS; b++) begin
        visit[c][b] = 0;
        current_row[c][b] = c * 4096 + b * 128;
      end

  function automatic void generate_packet(int stream);
    int n;
    int i;
    int c;
    int b;
    int bank_field;
    int row;
    int col;
    int gap;
    int id;
    int v;
    bit write;
    n = gen_count[stream];
    gen_count[stream]++;
    gap = 0;
    case (gen_mode)
      // request i goes to channel i mod 8 and, within it, to banks in turn;
      // every fourth visit to a bank opens a new row, every fourth is a write
      GEN_WORKLOAD: begin
        i = 2 * n + stream;
        c = i % CHANNELS;
        b = (i / CHANNELS) % BANKS;
        v = visit[c][b];
        visit[c][b]++;
        bank_field = b;
        row = (c * 4096 + b * 128 + v / 4) % 32768;
        col = v % 256;
        write = (v % 4) == 1;
      end
      GEN_ONE_BANK: begin
        i = 2 * n + stream;
        c = i % CHANNELS;
        b = one_bank;
        bank_field = b;
        row = 300 + c;
        col = (i / CHANNELS) % 256;
        write = 1'b0;
      end
      default: begin
        c = ($urandom_range(99) < 20) ? last_chan[stream] : $urandom_range(CHANNELS - 1);
        b = ($urandom_range(99) < 30) ? last_bank[stream] : $urandom_range(BANKS - 1);
        last_chan[stream] = c;
        last_bank[stream] = b;
        if ($urandom_range(99) >= hit_percent)
          current_row[c][b] = $urandom_range(32767);
        row = current_row[c][b];
        col = $urandom_range(255);
        write = $urandom_range(99) < write_percent;
        bank_field = ($urandom_range(99) < 10 && b + BANKS < 64) ? b + BANKS : b;
        if ($urandom_range(99) < gap_percent)
          gap = $urandom_range(4, 1);
      end
    endcase
    id = new_request(c, bank_field, row, col, write);
    if (gen_mode == GEN_RANDOM)
      req_junk[id] = $urandom_range(1048575);
    push_request(stream, id, gap);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic traffic_until(longint stop_at);
    while (cycle < stop_at) begin
      @(negedge clk_core);
      if (gen_mode != GEN_NONE)
        for (int k = 0; k < gen_streams; k++)
          while (stream_data[k].size() < 3)
            generate_packet(k);
    end
  endtask

  task automatic flush_streams();
    longint start;
    start = cycle;
    while (!streams_idle() && cycle < start + 20000)
      @(negedge clk_core);
  endtask

  task automatic wait_drain(int limit);
    longint start;
    int shown;
    start = cycle;
    gen_mode = GEN_NONE;
    while (!(streams_idle() && outstanding == 0) && cycle < start + limit)
      @(negedge clk_core);
    if (!(streams_idle() && outstanding == 0)) begin
      fail($sformatf("%0d requests not issued %0d cycles after traffic stopped", outstanding, limit));
      shown = 0;
      for (int c = 0; c < CHANNELS; c++)
        foreach (chan_order[c][i])
          if (req_state[chan_order[c][i]] == OUTSTANDING && shown < 8) begin
            shown++;
            $display("  waiting: channel %0d bank %0d row %0d tag %0d %s, accepted at %0d", c,
                     req_bank[chan_order[c][i]], req_row[chan_order[c][i]], req_tag[chan_order[c][i]],
                     req_write[chan_order[c][i]] ? "WR" : "RD", req_arrival[chan_order[c][i]]);
          end
    end
  endtask

  task automatic pulse_sync();
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    wait_cycles(6);
    pulse_sync();
    wait_cycles(30);
    rst_n = 1'b1;
  endtask

  task automatic set_timing(int trcd, int trp, int tras, int trc, int trrd, int tfaw, int tccd, int twtr,
                            int twr, int trtp, int trefi, int trfc, int budget, int window);
    push_config(0, P_TRCD, trcd, 0);
    push_config(0, P_TRP, trp, 0);
    push_config(0, P_TRAS, tras, 0);
    push_config(0, P_TRC, trc, 0);
    push_config(0, P_TRRD, trrd, 0);
    push_config(0, P_TFAW, tfaw, 0);
    push_config(0, P_TCCD, tccd, 0);
    push_config(0, P_TWTR, twtr, 0);
    push_config(0, P_TWR, twr, 0);
    push_config(0, P_TRTP, trtp, 0);
    push_config(0, P_TREFI, trefi, 0);
    push_config(0, P_TRFC, trfc, 0);
    push_config(0, P_BUDGET, budget, 0);
    push_config(0, P_WINDOW, window, 0);
    flush_streams();
    wait_cycles(8);
  endtask

  task automatic configure(int index, int value);
    push_config(0, index, value, 0);
    flush_streams();
    wait_cycles(8);
  endtask

  task automatic wait_reset_prea();
    longint start;
    start = cycle;
    while ((chan_mode[0] != RUNNING || cycle < reset_prea[0] + 40) && cycle < start + 2000)
      @(negedge clk_core);
  endtask

  // Channel with the longest time to its next refresh
  function automatic int quiet_channel();
    int best;
    longint best_due;
    longint due;
    int interval;
    best = 0;
    best_due = NEVER;
    interval = param_now(P_TREFI, cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      if (t_ref[c] == NEVER || reset_fall > t_ref[c])
        due = reset_rise + c * (interval / 8);
      else
        due = t_ref[c] + interval;
      if (due > best_due) begin
        best_due = due;
        best = c;
      end
    end
    return best;
  endfunction

  // Directed-case helpers
  task automatic touch(int c, int b, int row);
    push_request(0, new_request(c, b, row, 0, 1'b0), 0);
  endtask

  function automatic void expect_order(string name, int ids [$]);
    for (int i = 0; i < ids.size(); i++) begin
      if (req_state[ids[i]] != ISSUED) begin
        fail($sformatf("%s: request %0d (tag %0d) did not issue", name, i, req_tag[ids[i]]));
        return;
      end
      if (i > 0 && req_issue[ids[i]] <= req_issue[ids[i - 1]])
        fail($sformatf("%s: request %0d issued at %0d, not after request %0d at %0d",
                       name, i, req_issue[ids[i]], i - 1, req_issue[ids[i - 1]]));
    end
  endfunction

  function automatic void expect_spacing(string name, int first, int second, int spacing);
    if (req_state[first] == ISSUED && req_state[second] == ISSUED && req_issue[second] - req_issue[first] != spacing)
      fail($sformatf("%s: column commands %0d cycles apart (%0d, %0d), expected %0d",
                     name, req_issue[second] - req_issue[first], req_issue[first], req_issue[second], spacing));
  endfunction

  function automatic string issue_list(int ids [$]);
    string text;
    text = "";
    foreach (ids[i])
      text = {text, $sformatf(" %0d", req_issue[ids[i]])};
    return text;
  endfunction

  // Bank 0 holds A then B, bank 1 holds C, and a write holds all three back for tWTR; then
  // A, B and C leave in consecutive column slots
  task automatic case_fcfs_next_entry();
    int c;
    int w;
    int a;
    int b;
    int x;
    c = quiet_channel();
    touch(c, 0, 100);
    touch(c, 1, 200);
    touch(c, 2, 300);
    wait_drain(2000);
    w = new_request(c, 2, 300, 1, 1'b1);
    a = new_request(c, 0, 100, 2, 1'b0);
    b = new_request(c, 0, 100, 3, 1'b0);
    x = new_request(c, 1, 200, 4, 1'b0);
    push_request(0, w, 0);
    push_request(1, a, 0);
    push_request(0, b, 0);
    push_request(1, x, 0);
    wait_drain(2000);
    expect_order("fcfs_next_entry", '{w, a, b, x});
    expect_spacing("fcfs_next_entry A to B", a, b, 2);
    expect_spacing("fcfs_next_entry B to C", b, x, 2);
    $display("CASE fcfs_next_entry channel %0d: W A B C at%s", c, issue_list('{w, a, b, x}));
  endtask

  task automatic case_four_same_bank();
    int c;
    int ids [$];
    c = quiet_channel();
    for (int i = 0; i < 4; i++) begin
      ids.push_back(new_request(c, 7, 50, 10 + i, i == 2));
      push_request(0, ids[i], 0);
    end
    flush_streams();
    for (int i = 4; i < 8; i++) begin
      ids.push_back(new_request(c, 7, 50 + i / 6, 10 + i, i == 5));
      push_request(i % 2, ids[i], 0);
    end
    wait_drain(2000);
    expect_order("four_same_bank", ids);
    $display("CASE four_same_bank channel %0d: issued at%s", c, issue_list(ids));
  endtask

  task automatic case_same_address();
    int c;
    int ids [$];
    c = quiet_channel();
    ids.push_back(new_request(c, 4, 60, 9, 1'b1));
    ids.push_back(new_request(c, 4, 60, 9, 1'b0));
    ids.push_back(new_request(c, 4, 60, 9, 1'b1));
    push_request(0, ids[0], 0);
    push_request(0, ids[1], 0);
    push_request(0, ids[2], 0);
    wait_drain(2000);
    ids.push_back(new_request(c, 4, 60, 9, 1'b1));
    ids.push_back(new_request(c, 4, 60, 9, 1'b0));
    push_request(0, ids[3], 0);
    push_request(1, ids[4], 0);
    wait_drain(2000);
    ids.push_back(new_request(c, 4, 60, 9, 1'b0));
    ids.push_back(new_request(c, 4, 60, 9, 1'b1));
    push_request(0, ids[5], 0);
    push_request(1, ids[6], 0);
    wait_drain(2000);
    expect_order("same_address", ids);
    $display("CASE same_address channel %0d: WR RD WR, WR|RD, RD|WR at%s", c, issue_list(ids));
  endtask

  task automatic case_two_same_bank();
    int c;
    int ids [$];
    c = quiet_channel();
    ids.push_back(new_request(c, 9, 10, 1, 1'b0));
    ids.push_back(new_request(c, 9, 20, 2, 1'b0));
    ids.push_back(new_request(c, 9, 10, 3, 1'b1));
    foreach (ids[i])
      push_request(0, ids[i], 0);
    wait_drain(2000);
    expect_order("two_same_bank", ids);
    $display("CASE two_same_bank channel %0d: rows 10, 20, 10 at%s", c, issue_list(ids));
  endtask

  task automatic case_both_streams_one_channel();
    int c;
    int first;
    int second;
    int b;
    c = quiet_channel();
    for (int i = 0; i < 40; i++) begin
      b = (12 + i % 6) % BANKS;
      first = new_request(c, b, 700 + (i / 20), i, i % 3 == 0);
      second = new_request(c, (i % 2) ? b : (b + 6) % BANKS, 700, i + 64, i % 5 == 0);
      push_request(0, first, 0);
      push_request(1, second, 0);
    end
    wait_drain(4000);
    $display("CASE both_streams_one_channel channel %0d: 80 requests, %0d left", c, outstanding);
  endtask

  // A row miss must not hold up a younger row hit
  task automatic case_hit_ahead_of_miss();
    int c;
    int base;
    int miss;
    int hit;
    longint base_latency;
    c = quiet_channel();
    touch(c, 11, 70);
    touch(c, 12, 80);
    wait_drain(2000);
    base = new_request(c, 12, 80, 1, 1'b0);
    push_request(0, base, 0);
    wait_drain(2000);
    base_latency = req_issue[base] - req_arrival[base];
    miss = new_request(c, 11, 71, 2, 1'b0);
    hit = new_request(c, 12, 80, 3, 1'b0);
    push_request(0, miss, 0);
    push_request(0, hit, 0);
    wait_drain(2000);
    expect_order("hit_ahead_of_miss", '{hit, miss});
    if (req_issue[hit] - req_arrival[hit] > base_latency + 4)
      fail($sformatf("hit_ahead_of_miss: hit took %0d cycles behind a miss, %0d alone",
                     req_issue[hit] - req_arrival[hit], base_latency));
    $display("CASE hit_ahead_of_miss channel %0d: hit latency %0d (alone %0d), miss issued %0d cycles later",
             c, req_issue[hit] - req_arrival[hit], base_latency, req_issue[miss] - req_issue[hit]);
  endtask

  // Row commands go to the oldest head that needs one
  task automatic case_row_order();
    int c;
    int ids [$];
    longint start;
    longint first_pre [2];
    longint first_act [2];
    int base;
    base = BANKS - 6;
    c = quiet_channel();
    for (int b = base; b < BANKS; b++)
      touch(c, b, 900);
    wait_drain(2000);
    start = cycle;
    for (int b = base; b < BANKS; b++) begin
      ids.push_back(new_request(c, b, 901 + b, b, 1'b0));
      push_request(0, ids[ids.size() - 1], 0);
    end
    wait_drain(2000);
    for (int i = 0; i < 2; i++) begin
      first_pre[i] = NEVER;
      first_act[i] = NEVER;
    end
    foreach (row_log[c][i])
      if (row_log[c][i].at >= start && row_log[c][i].bank >= BANKS - 2 && row_log[c][i].bank < BANKS) begin
        if (row_log[c][i].op == ROW_PRE && first_pre[row_log[c][i].bank - BANKS + 2] == NEVER)
          first_pre[row_log[c][i].bank - BANKS + 2] = row_log[c][i].at;
        if (row_log[c][i].op == ROW_ACT && first_act[row_log[c][i].bank - BANKS + 2] == NEVER)
          first_act[row_log[c][i].bank - BANKS + 2] = row_log[c][i].at;
      end
    if (first_pre[0] == NEVER || first_pre[1] == NEVER || first_pre[0] >= first_pre[1]
        || first_act[0] == NEVER || first_act[1] == NEVER || first_act[0] >= first_act[1])
      fail($sformatf("row_order: PRE at %0d and %0d, ACT at %0d and %0d for the older and the younger miss",
                     first_pre[0], first_pre[1], first_act[0], first_act[1]));
    $display("CASE row_order channel %0d: older miss PRE %0d ACT %0d, younger PRE %0d ACT %0d",
             c, first_pre[0], first_act[0], first_pre[1], first_act[1]);
  endtask

  // A write blocks reads for tWTR; four reads to open banks then leave at the tCCD spacing
  task automatic case_spacing(string name, int spacing);
    int c;
    int w;
    int reads [$];
    int base;
    base = BANKS - 5;
    c = quiet_channel();
    for (int b = base; b < BANKS; b++)
      touch(c, b, 500 + b);
    wait_drain(2000);
    w = new_request(c, base, 500 + base, 0, 1'b1);
    for (int i = 0; i < 4; i++)
      reads.push_back(new_request(c, base + 1 + i, 501 + base + i, i, 1'b0));
    push_request(0, w, 0);
    push_request(1, reads[0], 0);
    push_request(0, reads[1], 0);
    push_request(1, reads[2], 0);
    push_request(0, reads[3], 0);
    wait_drain(2000);
    expect_order(name, '{w, reads[0], reads[1], reads[2], reads[3]});
    for (int i = 0; i < 3; i++)
      expect_spacing(name, reads[i], reads[i + 1], spacing);
    $display("CASE %s channel %0d: W and four reads at%s", name, c, issue_list('{w, reads[0], reads[1], reads[2], reads[3]}));
  endtask

  task automatic case_config_among_requests();
    int c;
    c = quiet_channel();
    push_request(0, new_request(c, 8, 40, 1, 1'b0), 0);
    push_config(0, P_TCCD, 6, 0);
    push_request(0, new_request(c, 9, 40, 2, 1'b1), 0);
    push_request(1, new_request(c, 8, 40, 3, 1'b0), 0);
    push_request(1, new_request(c, 10, 40, 4, 1'b0), 0);
    push_config(1, P_TRCD, 10, 0);
    push_request(1, new_request(c, 10, 40, 5, 1'b0), 0);
    wait_drain(2000);

    // both streams on one edge: stream 1's value is applied last
    push_config(0, P_TCCD, 4, 0);
    push_config(1, P_TCCD, 2, 0);
    flush_streams();
    wait_cycles(10);
    case_spacing("config_both_streams", 2);
  endtask

  // Promotion and refill on one edge: C's arrival is swept across A's issue
  task automatic case_crossed_stamps();
    int c;
    int w;
    int a;
    int b;
    int x;
    int misses;
    misses = 0;
    for (int offset = 0; offset < 24; offset++) begin
      c = quiet_channel();
      touch(c, 0, 100);
      touch(c, 1, 200);
      touch(c, 2, 300);
      wait_drain(2000);
      w = new_request(c, 2, 300, 5, 1'b1);
      a = new_request(c, 0, 100, 6, 1'b0);
      b = new_request(c, 0, 100, 7, 1'b0);
      x = new_request(c, 1, 200, 8, 1'b0);
      push_request(0, w, 0);
      push_request(1, a, 0);
      push_request(0, b, 0);
      push_request(1, x, offset);
      wait_drain(2000);
      expect_order($sformatf("crossed_stamps offset %0d", offset), '{a, b, x});
      expect_spacing($sformatf("crossed_stamps offset %0d", offset), a, b, 2);
      if (req_issue[x] < req_issue[b])
        misses++;
    end
    $display("CASE crossed_stamps: 24 offsets of C against A's issue, %0d out of order", misses);
  endtask

  // Stream 1 holds a request for a channel whose queue is full and, behind it, R2 for another
  // channel. R3, to R2's bank, then arrives on stream 0. When the full channel takes again, R3
  // must not enter its channel ahead of R2. A bank takes EPB SRAM entries, its head and next
  // entry and the four staging places before its stream stops, and the sweep of the request
  // count around that figure gives one pass with exactly the picture above.
  task automatic case_stream_order();
    int full;
    int bank;
    int r2;
    int r3;
    int formed;
    longint limit;
    formed = 0;
    for (int count = EPB + 6; count <= EPB + 8; count++) begin
      full = quiet_channel();
      bank = (5 * count) % BANKS;
      configure(P_BUDGET, 0);
      for (int i = 0; i < count; i++)
        push_request(1, new_request(full, 20, 7100 + count, i, 1'b0), 3);
      // R2 and R3 go to the full channel, because a request for a channel
      // with room is taken past the held ones
      r2 = new_request(full, bank, 7200 + count, 1, 1'b0);
      r3 = new_request(full, bank, 7200 + count, 2, 1'b1);
      push_request(1, r2, 3);
      limit = cycle + 4 * count + 60;
      while (req_state[r2] == WAITING && cycle < limit)
        @(negedge clk_core);

      // R3 only once R2 is in, so that it is the younger of the two
      if (req_state[r2] != WAITING) begin
        push_request(0, r3, 0);
        limit = cycle + 20;
        while (req_state[r3] == WAITING && cycle < limit)
          @(negedge clk_core);
        wait_cycles(8);
        if (req1_ready || req_state[r3] == WAITING || req_state[r2] == ISSUED)
          note($sformatf("stream_order: %0d requests did not leave R2 alone behind the full channel", count));
        else
          formed++;
        push_config(0, P_BUDGET, 32, 0);
      end else begin
        push_config(0, P_BUDGET, 32, 0);
        while (req_state[r2] == WAITING)
          @(negedge clk_core);
        push_request(0, r3, 0);
      end
      wait_drain(2000);
      expect_order($sformatf("stream_order count %0d", count), '{r2, r3});
    end
    if (formed == 0)
      fail("stream_order: no pass left R2 behind a held request on stream 1 with R3 after it on stream 0");
    $display("CASE stream_order: %0d of 3 counts held R2 behind the full channel's request, R2 before R3 in each", formed);
  endtask

  // Every bank of every channel: a write holds reads back for tWTR, and with tCCD at its
  // slowest every later read is in its head long before its turn, so the reads must leave
  // in arrival order, tCCD apart. Each bank gets a head and a next entry. The second pass
  // shifts every stamp by one, and the banks run both ways, so that both parities and both
  // bank orders meet in the age compare.
  task automatic case_order_sweep(int pass, bit descending);
    int order [CHANNELS][$];
    int w [CHANNELS];
    int longest;
    int skipped;
    longint first;
    longint last;
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < BANKS; b++)
        push_request(c / 4, new_request(c, b, 2000 + b, 0, 1'b0), 0);
    wait_drain(4000);
    for (int c = 0; c < CHANNELS; c++) begin
      order[c].delete();
      w[c] = new_request(c, BANKS - 1, 1999 + BANKS, 1, 1'b1);
      if (pass == 1)
        void'(new_request(c, BANKS - 1, 1999 + BANKS, 2, 1'b0));
      for (int g = 0; 4 * g < BANKS - 1; g++)
        for (int copy = 0; copy < 2; copy++)
          for (int i = 4 * g; i < 4 * g + 4 && i < BANKS - 1; i++) begin
            int b;
            b = descending ? BANKS - 2 - i : i;
            order[c].push_back(new_request(c, b, 2000 + b, 64 * copy + b, 1'b0));
          end
    end
    longest = order[0].size();
    for (int i = -2; i < longest; i++)
      for (int c = 0; c < CHANNELS; c++) begin
        if (i == -2)
          push_request(c / 4, w[c], 0);
        else if (i == -1) begin
          if (pass == 1)
            push_request(c / 4, w[c] + 1, 0);
        end else
          push_request(c / 4, order[c][i], 0);
      end
    wait_drain(8000);
    skipped = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      first = req_issue[w[c]];
      last = req_issue[order[c][longest - 1]];
      if (t_ref[c] >= first - 8 || t_prea[c] >= first - 8) begin
        skipped++;
        continue;
      end
      expect_order($sformatf("order_sweep pass %0d channel %0d", pass, c), order[c]);
      for (int i = 1; i < longest; i++)
        expect_spacing($sformatf("order_sweep pass %0d channel %0d read %0d", pass, c, i),
                       order[c][i - 1], order[c][i], param_now(P_TCCD, last));
    end
    $display("CASE order_sweep pass %0d%s: %0d reads in each channel after a write, %0d channels checked, %0d crossed by refresh",
             pass, descending ? " descending" : "", longest, CHANNELS - skipped, skipped);
  endtask

  task automatic run_directed();
    set_timing(8, 8, 20, 28, 4, 16, 2, 16, 8, 4, 6240, 120, 32, 16);
    wait_reset_prea();
    wait_cycles(60);
    case_fcfs_next_entry();
    case_four_same_bank();
    case_same_address();
    case_two_same_bank();
    case_both_streams_one_channel();
    case_hit_ahead_of_miss();
    case_row_order();
    case_config_among_requests();
    configure(P_TCCD, 3);
    case_spacing("tccd_3", 4);
    configure(P_TCCD, 6);
    case_spacing("tccd_6", 6);
    configure(P_TCCD, 2);
    case_crossed_stamps();
    case_stream_order();
    configure(P_TCCD, 8);
    case_order_sweep(0, 1'b0);
    case_order_sweep(1, 1'b0);
    case_order_sweep(0, 1'b1);
    case_order_sweep(1, 1'b1);
    stalls_held_stream();
  endtask

  // Sustained workload
  task automatic run_workload();
    real figure;
    int acts;
    int columns;
    int refs;
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    gen_mode = GEN_WORKLOAD;
    window_start = reset_rise + 2400;
    window_stop = window_start + 3 * 1560;
    traffic_until(window_start);
    acts = count_act;
    columns = count_rd + count_wr;
    refs = count_ref;
    traffic_until(window_stop);
    acts = count_act - acts;
    columns = count_rd + count_wr - columns;
    refs = count_ref - refs;
    gen_mode = GEN_NONE;
    figure = real'(window_accepts) / real'(window_stop - window_start);
    $display("workload: edges %0d to %0d, %0d requests accepted, %0d stream-cycles stalled, %0d column commands, %0d ACTs (row-hit share %0.3f), %0d REFs",
             window_start, window_stop, window_accepts, window_stalls, columns, acts, 1.0 - real'(acts) / real'(columns), refs);
    $display("FIGURE requests_per_cycle %0.4f", figure);
    wait_drain(4000);
  endtask

  task automatic run_random();
    real figure;
    set_timing(10, 10, 24, 34, 4, 20, 2, 5, 10, 5, 1200, 160, 48, 16);
    hit_percent = 65;
    gap_percent = 25;
    write_percent = 30;
    gen_mode = GEN_RANDOM;
    window_start = reset_rise + 1500;
    window_stop = window_start + 3000;
    traffic_until(window_stop);
    figure = real'(window_accepts) / real'(window_stop - window_start);
    $display("random: %0d requests over %0d cycles, %0d stream-cycles stalled and %0d idle, largest channel backlog %0d",
             window_accepts, window_stop - window_start, window_stalls, window_idle, max_in_flight.max()[0]);
    $display("FIGURE random_requests_per_cycle %0.4f", figure);
    wait_drain(6000);
  endtask

  // Every channel streams one open row of one bank. The requests are all reads, so a bank
  // that issues every 4 cycles just meets two requests per cycle. Refresh stalls both streams
  // in this pattern, so the figure is taken over three windows that lie between refreshes.
  task automatic run_one_bank();
    real figure;
    int total;
    int span;
    longint ref_seen;
    int refs;
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 6240, 160, 64, 16);
    gen_mode = GEN_ONE_BANK;
    traffic_until(reset_rise + 1500);
    total = 0;
    span = 0;
    for (int w = 0; w < 3; w++) begin
      refs = count_ref;
      while (count_ref == refs)
        traffic_until(cycle + 1);
      ref_seen = cycle;
      traffic_until(ref_seen + 300);
      window_accepts = 0;
      window_start = cycle + 1;
      window_stop = window_start + 380;
      refs = count_ref + count_prea;
      traffic_until(window_stop);
      if (count_ref + count_prea != refs)
        note("one_bank: a refresh fell inside the window");
      total += window_accepts;
      span += window_stop - window_start;
      check_one_bank_spacing(window_start, window_stop);
    end
    gen_mode = GEN_NONE;
    figure = real'(total) / real'(span);
    $display("one_bank: %0d requests over %0d cycles in three windows clear of refresh", total, span);
    $display("FIGURE one_bank_requests_per_cycle %0.4f", figure);
    if (figure < 2.0)
      fail($sformatf("one_bank: %0.4f requests per cycle, two are required", figure));
    wait_drain(4000);
  endtask

  // A bank streaming one row issues every 4 cycles or better while requests wait
  function automatic void check_one_bank_spacing(longint first, longint last);
    int previous;
    int current;
    int gap;
    int limit;
    int checked;
    int gaps [5];
    checked = 0;
    gaps = '{0, 0, 0, 0, 0};
    for (int c = 0; c < CHANNELS; c++) begin
      previous = -1;
      foreach (issue_log[c][i]) begin
        current = issue_log[c][i];
        if (req_issue[current] < first || req_issue[current] >= last)
          continue;
        if (previous >= 0) begin
          gap = req_issue[current] - req_issue[previous];
          gaps[gap <= 2 ? 0 : gap <= 4 ? 1 : gap <= 6 ? 2 : gap <= 8 ? 3 : 4]++;
        end
        if (previous >= 0 && req_arrival[current] <= req_issue[previous] - 24) begin
          gap = req_issue[current] - req_issue[previous];
          limit = (req_write[previous] && !req_write[current]) ? 2 * ((param_now(P_TWTR, last) + 1) / 2) : 4;
          if (limit < 4)
            limit = 4;
          checked++;
          if (gap > limit)
            fail($sformatf("one_bank: channel %0d column commands %0d cycles apart at %0d with requests waiting",
                           c, gap, req_issue[current]));
        end
        previous = current;
      end
    end
    $display("one_bank: edges %0d to %0d, column gaps of 2, 4, 6, 8 and more cycles: %0d %0d %0d %0d %0d, %0d checked",
             first, last, gaps[0], gaps[1], gaps[2], gaps[3], gaps[4], checked);
  endfunction

  // Reset in mid-traffic and around single commands
  task automatic reset_for(int low);
    rst_n = 1'b0;
    wait_cycles(low);
    rst_n = 1'b1;
  endtask

  // The access taken first after a reset must issue before the next reset can drop it
  task automatic wait_first_access();
    longint start;
    bit waiting;
    start = cycle;
    waiting = 1'b1;
    while (waiting && cycle < start + 3000) begin
      traffic_until(cycle + 1);
      waiting = 1'b0;
      foreach (first_after_reset[i])
        if (req_state[first_after_reset[i]] != ISSUED)
          waiting = 1'b1;
    end
  endtask

  task automatic restart_traffic();
    flush_streams();
    gen_mode = GEN_NONE;
    flush_streams();
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    gen_mode = GEN_RANDOM;
  endtask

  function automatic void replace_streams(int c, int b, int row);
    for (int k = 0; k < 2; k++) begin
      foreach (stream_ids[k][i])
        if (stream_ids[k][i] >= 0)
          tag_busy[req_chan[stream_ids[k][i]]][req_tag[stream_ids[k][i]]] = 1'b0;
      stream_data[k].delete();
      stream_ids[k].delete();
      stream_gap[k].delete();
      for (int i = 0; i < 12; i++)
        push_request(k, new_request(c, b, row, 16 * k + i, 1'b0), 0);
    end
  endfunction

  task automatic run_reset();
    int found;
    int first_count;
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    hit_percent = 50;
    gap_percent = 20;
    write_percent = 30;
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 1500);

    // mid-traffic, 20 cycles
    note("reset in mid-traffic");
    reset_for(20);
    traffic_until(cycle + 20);
    restart_traffic();
    traffic_until(cycle + 800);
    wait_first_access();

    // short pulses at arbitrary points
    for (int i = 0; i < 2; i++) begin
      traffic_until(cycle + $urandom_range(40, 1));
      note($sformatf("reset of %0d cycles in mid-traffic", 4 * i + 1));
      reset_for(4 * i + 1);
      traffic_until(cycle + 20);
      restart_traffic();
      traffic_until(cycle + 650);
      wait_first_access();
    end

    // ACT and RD in the output registers
    found = -1;
    while (found < 0) begin
      traffic_until(cycle + 1);
      for (int c = 0; c < CHANNELS; c++)
        if (row_held[c][23:21] == ROW_ACT && col_held[c][15:14] == COL_RD)
          found = c;
    end
    note($sformatf("reset with an ACT and a RD on channel %0d's ports", found));
    reset_for(10);
    traffic_until(cycle + 20);
    restart_traffic();
    traffic_until(cycle + 800);
    wait_first_access();

    // one-cycle reset right after an ACT, then the same bank first
    found = -1;
    while (found < 0) begin
      traffic_until(cycle + 1);
      for (int c = 0; c < CHANNELS; c++)
        if (model_row_rise && row_held[c][23:21] == ROW_ACT)
          found = c;
    end
    note($sformatf("one-cycle reset after an ACT to channel %0d bank %0d", found, row_held[found][20:15]));
    gen_mode = GEN_NONE;
    replace_streams(found, row_held[found][20:15], row_held[found][14:0]);
    first_count = first_after_reset.size();
    reset_for(1);
    traffic_until(cycle + 40);
    wait_drain(3000);
    for (int i = first_count; i < first_after_reset.size(); i++)
      if (req_chan[first_after_reset[i]] != found)
        note("the first access after the one-cycle reset was not to the ACT's bank");
    restart_traffic();
    traffic_until(cycle + 800);
    wait_first_access();

    // right after a REF
    found = -1;
    while (found < 0) begin
      traffic_until(cycle + 1);
      for (int c = 0; c < CHANNELS; c++)
        if (model_row_rise && row_held[c][23:21] == ROW_REF)
          found = c;
    end
    note($sformatf("reset right after a REF on channel %0d", found));
    reset_for(3);
    traffic_until(cycle + 20);
    restart_traffic();
    traffic_until(cycle + 900);
    gen_mode = GEN_NONE;
    wait_drain(4000);

    reset_burst();
    reset_burst();
  endtask

  // Stamp counts start again at reset, so right after one every channel takes EPB requests to
  // each of its banks while nothing issues, without a stall: no head can trail the count by
  // SEQ_HOLD. The two bursts are EPB * BANKS pushes apart in every channel, and a count kept
  // across the reset would stall one of them.
  task automatic reset_burst();
    int stalls;
    int first;
    first = next_id;
    reset_for(10);
    traffic_until(cycle + 20);
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    for (int i = 0; i < EPB * BANKS; i++)
      for (int c = 0; c < CHANNELS; c++)
        push_request(c / 4, new_request(c, i % BANKS, 8000 + 24 * c + i % BANKS, i / BANKS, i % 7 == 3), 0);
    stalls = 0;
    while (!streams_idle()) begin
      @(negedge clk_core);
      for (int k = 0; k < 2; k++)
        if (req_valid[k] && !req_ready[k])
          stalls++;
    end
    if (stalls > 0)
      fail($sformatf("reset burst: %0d stream-cycles stalled while %0d requests entered %0d empty channels",
                     stalls, EPB * BANKS * CHANNELS, CHANNELS));
    wait_drain(3000);
    $display("CASE reset burst: %0d requests after reset, %0d stream-cycles stalled, reset PREA at edge %0d",
             next_id - first, stalls, reset_prea[0]);
  endtask

  // div_sync at every row phase with traffic in flight
  task automatic run_sync();
    set_timing(10, 10, 24, 34, 4, 20, 2, 5, 10, 5, 1200, 160, 48, 16);
    hit_percent = 45;
    gap_percent = 10;
    write_percent = 30;
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 800);
    for (int i = 0; i < 16; i++) begin
      traffic_until(cycle + $urandom_range(160, 30));
      while ((model_phase + 1) % 4 != i % 4)
        traffic_until(cycle + 1);
      div_sync = 1'b1;
      traffic_until(cycle + 1);
      div_sync = 1'b0;
    end
    traffic_until(cycle + 600);
    wait_drain(4000);

    // a pulse while reset is held, which reset must not disturb
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 300);
    rst_n = 1'b0;
    traffic_until(cycle + 5);
    div_sync = 1'b1;
    traffic_until(cycle + 1);
    div_sync = 1'b0;
    traffic_until(cycle + 30);
    rst_n = 1'b1;
    traffic_until(cycle + 20);
    restart_traffic();
    traffic_until(cycle + 900);
    wait_drain(4000);
  endtask

  // Activate budget and back-to-back ACT demand
  task automatic run_budget();
    int acts_before [CHANNELS];
    int fewest;
    int most;
    set_timing(8, 8, 20, 28, 5, 24, 2, 6, 8, 4, 512, 64, 6, 4);
    hit_percent = 0;
    gap_percent = 0;
    write_percent = 25;
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 1000);
    push_config(1, P_TRRD, 4, 0);
    push_config(1, P_TFAW, 16, 0);
    push_config(1, P_BUDGET, 3, 0);
    push_config(1, P_WINDOW, 2, 0);
    traffic_until(cycle + 800);
    push_config(1, P_BUDGET, 127, 0);
    push_config(1, P_WINDOW, 16, 0);
    push_config(1, P_TRRD, 5, 0);
    push_config(1, P_TFAW, 24, 0);
    traffic_until(cycle + 800);
    push_config(1, P_BUDGET, 20, 0);
    push_config(1, P_WINDOW, 16, 0);
    traffic_until(cycle + 800);

    // one ACT per row slot for the whole block: every channel must get its turn
    push_config(1, P_BUDGET, 1, 0);
    push_config(1, P_WINDOW, 1, 0);
    traffic_until(cycle + 100);
    for (int c = 0; c < CHANNELS; c++)
      acts_before[c] = acts_by_channel[c];
    traffic_until(cycle + 640);
    fewest = 1 << 30;
    most = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (acts_by_channel[c] - acts_before[c] < fewest)
        fewest = acts_by_channel[c] - acts_before[c];
      if (acts_by_channel[c] - acts_before[c] > most)
        most = acts_by_channel[c] - acts_before[c];
    end
    $display("budget: one ACT per slot over 160 slots, %0d to %0d ACTs per channel", fewest, most);
    if (fewest < 4)
      fail($sformatf("budget: a channel got %0d ACTs in 160 slots of one grant each", fewest));
    push_config(1, P_BUDGET, 20, 0);
    push_config(1, P_WINDOW, 16, 0);
    traffic_until(cycle + 200);

    // budget closed and reopened at each row phase; stream 1 stays free for the packets,
    // because with no ACT granted the misses on stream 0 soon stall it
    gen_streams = 1;
    traffic_until(cycle + 10);
    for (int i = 0; i < 8; i++) begin
      push_config(1, P_BUDGET, 0, 0);
      traffic_until(cycle + 80 + i);
      push_config(1, P_BUDGET, 20, 0);
      traffic_until(cycle + 60);
    end
    gen_streams = 2;
    wait_drain(6000);
    $display("budget: %0d ACTs, %0d REFs, at most %0d ACTs in one window", count_act, count_ref, budget_peak);
    case_rotation();
    case_cancelled_act();
    stalls_refresh();
    case_closed_epochs();
  endtask

  // Rotating grants (interface, "Activate loop and budget"). Under a zero budget every channel
  // takes six row misses to closed banks, then act_budget 1 with act_window 1 lets one ACT leave
  // in each row slot. From then on a channel that still holds a miss asks in every slot, unless
  // a refresh is due or its tRFC runs, and the arbiter starts each slot's scan after the channel
  // it granted last. So between two ACTs of a channel, or before its first, no other channel may
  // get two, unless the channel sent PREA or REF in between or within tRFC before. tREFI is
  // 6240 for the case, so that few refreshes cross it, and with tRRD 4 and tFAW 16 a channel's
  // own timing never holds its ACT for more than the slot after its own.
  task automatic case_rotation();
    int ids [CHANNELS][$];
    int chan_of [$];
    longint act_at [$];
    longint restored_at;
    longint from;
    int count [CHANNELS];
    int checked;
    int skipped;
    int place;
    bit refreshed;
    int previous_trefi;
    string granted;
    previous_trefi = param_now(P_TREFI, cycle);
    configure(P_TREFI, 6240);
    configure(P_TRRD, 4);
    configure(P_TFAW, 16);
    configure(P_WINDOW, 1);
    configure(P_BUDGET, 0);
    for (int c = 0; c < CHANNELS; c++)
      for (int b = 0; b < BANKS && ids[c].size() < 6; b++)
        if (!bank_open[c][(b + 3 * c) % BANKS])
          ids[c].push_back(new_request(c, (b + 3 * c) % BANKS, 7200 + 8 * c + ids[c].size(), b, 1'b0));
    for (int i = 0; i < 6; i++)
      for (int c = 0; c < CHANNELS; c++)
        if (i < ids[c].size())
          push_request(c % 2, ids[c][i], 0);
    flush_streams();
    wait_cycles(60);
    send_config(0, P_BUDGET, 1, 100, restored_at);
    if (restored_at == NEVER) begin
      fail("rotation: act_budget 1 not taken in 100 cycles");
      restored_at = cycle;
    end
    wait_drain(3000);

    // every ACT from the packet on, in time order; one row slot carries one at most
    for (int c = 0; c < CHANNELS; c++)
      foreach (row_log[c][i])
        if (row_log[c][i].at > restored_at && row_log[c][i].op == ROW_ACT) begin
          place = act_at.size();
          while (place > 0 && act_at[place - 1] > row_log[c][i].at)
            place--;
          act_at.insert(place, row_log[c][i].at);
          chan_of.insert(place, c);
        end
    for (int i = 1; i < act_at.size(); i++)
      if (act_at[i] == act_at[i - 1])
        fail($sformatf("rotation: two ACTs in the row slot %0d under act_budget 1 and act_window 1", act_at[i]));

    checked = 0;
    skipped = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int last;
      last = -1;
      for (int i = 0; i < act_at.size(); i++) begin
        if (chan_of[i] != c)
          continue;
        from = last < 0 ? restored_at : act_at[last];
        refreshed = 1'b0;
        foreach (row_log[c][j])
          if (row_log[c][j].at > from - param_now(P_TRFC, from) - 8 && row_log[c][j].at < act_at[i]
              && (row_log[c][j].op == ROW_PREA || row_log[c][j].op == ROW_REF))
            refreshed = 1'b1;
        if (refreshed)
          skipped++;
        else begin
          checked++;
          for (int d = 0; d < CHANNELS; d++)
            count[d] = 0;
          for (int j = last + 1; j < i; j++) begin
            count[chan_of[j]]++;
            if (count[chan_of[j]] == 2)
              fail($sformatf("rotation: channel %0d got two ACTs (the second at %0d) while channel %0d, which asked in every slot, waited from %0d to %0d",
                             chan_of[j], act_at[j], c, from, act_at[i]));
          end
        end
        last = i;
      end
    end
    granted = "";
    for (int i = 0; i < act_at.size() && i < 16; i++)
      granted = {granted, $sformatf(" %0d", chan_of[i])};
    configure(P_BUDGET, 20);
    configure(P_WINDOW, 16);
    configure(P_TRRD, 5);
    configure(P_TFAW, 24);
    configure(P_TREFI, previous_trefi);
    $display("CASE rotation: %0d ACTs from edge %0d, %0d waits checked, %0d crossed by refresh, first channels%s",
             act_at.size(), restored_at, checked, skipped, granted);
  endtask

  // A zero budget leaves a miss waiting in every channel through two refreshes. Each refresh
  // cancels the waiting ACT, and from the second on no bank has been opened since the last PREA,
  // so REF must follow with no PREA ahead of it.
  task automatic case_cancelled_act();
    longint start;
    int ids [CHANNELS];
    int direct;
    int refs;
    bit seen_prea;
    configure(P_BUDGET, 0);
    start = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      ids[c] = new_request(c, (5 * c + 2) % BANKS, 6500 + c, c, 1'b0);
      push_request(c / 4, ids[c], 0);
    end
    traffic_until(cycle + 2 * param_now(P_TREFI, cycle) + 200);
    direct = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      seen_prea = 1'b0;
      refs = 0;
      foreach (row_log[c][i])
        if (row_log[c][i].at >= start) begin
          if (row_log[c][i].op == ROW_PREA)
            seen_prea = 1'b1;
          if (row_log[c][i].op == ROW_REF) begin
            if (refs > 0 && seen_prea)
              fail($sformatf("cancelled ACT: channel %0d sent PREA before its REF at %0d with no ACT since the last one",
                             c, row_log[c][i].at));
            else if (refs > 0)
              direct++;
            refs++;
            seen_prea = 1'b0;
          end
        end
      if (refs < 2)
        fail($sformatf("cancelled ACT: channel %0d made %0d REFs in two tREFI", c, refs));
      if (req_state[ids[c]] != OUTSTANDING)
        fail($sformatf("cancelled ACT: channel %0d issued its miss with a zero budget", c));
    end
    push_config(1, P_BUDGET, 20, 0);
    wait_drain(3000);
    $display("CASE cancelled_act: %0d REFs with no PREA ahead while the only request waited for its ACT", direct);
  endtask

  // Configuration changes in mid-traffic
  function automatic int random_legal(int index);
    case (index)
      P_TRCD: return $urandom_range(32, 4);
      P_TRP: return $urandom_range(32, 4);
      P_TRAS: return $urandom_range(64, 8);
      P_TRC: return $urandom_range(96, 12);
      P_TRRD: return $urandom_range(16, 4);
      P_TFAW: return $urandom_range(64, 16);
      P_TCCD: return $urandom_range(8, 2);
      P_TWTR: return $urandom_range(16, 2);
      P_TWR: return $urandom_range(32, 4);
      P_TRTP: return $urandom_range(16, 2);
      P_TREFI: return $urandom_range(6240, 1024);
      P_TRFC: return $urandom_range(240, 64);
      P_BUDGET: return $urandom_range(127, 4);
      default: return $urandom_range(16, 1);
    endcase
  endfunction

  task automatic run_config();
    int index;
    set_timing(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    hit_percent = 60;
    gap_percent = 15;
    write_percent = 30;
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 600);
    for (int i = 0; i < 14; i++) begin
      traffic_until(cycle + $urandom_range(400, 200));
      index = $urandom_range(NUM_PARAMS - 1);
      if (i % 4 == 3) begin
        gen_mode = GEN_NONE;
        flush_streams();
        push_config(0, index, random_legal(index), 0);
        push_config(1, index, random_legal(index), 0);
        gen_mode = GEN_RANDOM;
      end else if (i % 5 == 4)
        push_config(1, 14 + (i % 2), $urandom_range(65535), 0);
      else
        push_config(1, index, random_legal(index), 0);
    end
    traffic_until(cycle + 400);
    wait_drain(8000);
    config_reset_values();
  endtask

  // A reset brings back every reset value, whatever the last packet before it wrote. tRFC goes
  // last and low, and after the reset channel 0's first ACT must keep the reset tRFC from its
  // first REF, and leave exactly then: the channel resumes tRFC after the REF (interface,
  // "Refresh"), its two reads wait from before the REF, and the other channels' ACTs leave
  // within about 100 cycles of the reset PREA, so neither the budget nor any other rule holds
  // the ACT. A tRFC one cycle longer moves it to the next row slot.
  task automatic config_reset_values();
    longint released;
    longint first_ref;
    longint first_act;
    configure(P_TRFC, 64);
    wait_cycles(20);
    reset_for(10);
    released = cycle;
    traffic_until(cycle + 20);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 2; i++)
        push_request(c / 4, new_request(c, (c + 7 * i) % BANKS, 6100 + c, i, 1'b0), 0);
    wait_drain(3000);
    first_ref = NEVER;
    first_act = NEVER;
    foreach (row_log[0][i])
      if (row_log[0][i].at > released) begin
        if (row_log[0][i].op == ROW_REF && first_ref == NEVER)
          first_ref = row_log[0][i].at;
        if (row_log[0][i].op == ROW_ACT && first_ref != NEVER && first_act == NEVER)
          first_act = row_log[0][i].at;
      end
    if (first_ref == NEVER || first_act == NEVER)
      fail("config reset: channel 0 made no REF and ACT after the reset");
    else if (first_act - first_ref != param_reset(P_TRFC))
      fail($sformatf("config reset: channel 0's first ACT %0d cycles after its REF at %0d, the reset tRFC is %0d",
                     first_act - first_ref, first_ref, param_reset(P_TRFC)));
    $display("CASE config reset: channel 0 REF at %0d and first ACT %0d cycles later, tRFC reset value %0d",
             first_ref, first_act - first_ref, param_reset(P_TRFC));
  endtask

  // First row and column slot at or after an edge
  function automatic longint row_slot(longint at);
    longint edge_at;
    edge_at = at;
    while (((edge_at - realign_base) % 4 + 4) % 4 != 0)
      edge_at++;
    return edge_at;
  endfunction

  function automatic longint col_slot(longint at);
    return (((at - realign_base) % 2 + 2) % 2 == 0) ? at : at + 1;
  endfunction

  function automatic longint max3(longint a, longint b, longint c);
    longint m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  // Exact command timing in one bank of every channel: with one bank busy per channel, each
  // command must leave on the first slot that its own timing rules allow
  int timing_checked = 0;
  int timing_skipped = 0;

  task automatic timing_step(int b, int trcd, int trp, int tras, int trc, int twtr, int twr, int trtp);
    int x [CHANNELS][4];
    longint events [$];
    longint start;
    longint act1;
    longint pre2;
    longint act2;
    longint pre4;
    longint act4;
    start = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      x[c][0] = new_request(c, b, 3000 + b, 1, 1'b0);
      x[c][1] = new_request(c, b, 3100 + b, 2, 1'b1);
      x[c][2] = new_request(c, b, 3100 + b, 3, 1'b0);
      x[c][3] = new_request(c, b, 3200 + b, 4, 1'b0);
      for (int i = 0; i < 4; i++)
        push_request(c % 2, x[c][i], 0);
    end
    wait_drain(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (t_ref[c] >= start || t_prea[c] >= start) begin
        timing_skipped++;
        continue;
      end
      events.delete();
      foreach (row_log[c][i]) begin
        if (row_log[c][i].at < start || row_log[c][i].bank != b)
          continue;
        if (row_log[c][i].op != ROW_ACT && row_log[c][i].op != ROW_PRE)
          continue;

        // a PRE ahead of the first ACT closes the row left by the previous sweep
        if (events.size() == 0 && row_log[c][i].op == ROW_PRE)
          continue;
        events.push_back(row_log[c][i].at);
      end
      if (events.size() != 5) begin
        fail($sformatf("timing: channel %0d bank %0d saw %0d row commands after the first ACT, expected 5", c, b, events.size()));
        continue;
      end
      act1 = events[0];
      pre2 = events[1];
      act2 = events[2];
      pre4 = events[3];
      act4 = events[4];
      timing_checked++;
      if (req_issue[x[c][0]] != col_slot(act1 + trcd))
        fail($sformatf("timing: channel %0d bank %0d RD at %0d, ACT at %0d and tRCD %0d give %0d",
                       c, b, req_issue[x[c][0]], act1, trcd, col_slot(act1 + trcd)));
      if (pre2 != row_slot(max3(act1 + tras, req_issue[x[c][0]] + trtp, 0)))
        fail($sformatf("timing: channel %0d bank %0d PRE at %0d, expected %0d from tRAS and tRTP",
                       c, b, pre2, row_slot(max3(act1 + tras, req_issue[x[c][0]] + trtp, 0))));
      if (act2 != row_slot(max3(pre2 + trp, act1 + trc, 0)))
        fail($sformatf("timing: channel %0d bank %0d ACT at %0d, expected %0d from tRP and tRC",
                       c, b, act2, row_slot(max3(pre2 + trp, act1 + trc, 0))));
      if (req_issue[x[c][1]] != col_slot(act2 + trcd))
        fail($sformatf("timing: channel %0d bank %0d WR at %0d, expected %0d from tRCD",
                       c, b, req_issue[x[c][1]], col_slot(act2 + trcd)));
      if (req_issue[x[c][2]] != col_slot(req_issue[x[c][1]] + twtr))
        fail($sformatf("timing: channel %0d bank %0d RD at %0d, expected %0d from tWTR",
                       c, b, req_issue[x[c][2]], col_slot(req_issue[x[c][1]] + twtr)));
      if (pre4 != row_slot(max3(act2 + tras, req_issue[x[c][1]] + twr, req_issue[x[c][2]] + trtp)))
        fail($sformatf("timing: channel %0d bank %0d PRE at %0d, expected %0d from tRAS, tWR and tRTP",
                       c, b, pre4, row_slot(max3(act2 + tras, req_issue[x[c][1]] + twr, req_issue[x[c][2]] + trtp))));
      if (act4 != row_slot(max3(pre4 + trp, act2 + trc, 0)))
        fail($sformatf("timing: channel %0d bank %0d ACT at %0d, expected %0d from tRP and tRC",
                       c, b, act4, row_slot(max3(pre4 + trp, act2 + trc, 0))));
      if (req_issue[x[c][3]] != col_slot(act4 + trcd))
        fail($sformatf("timing: channel %0d bank %0d RD at %0d, expected %0d from tRCD",
                       c, b, req_issue[x[c][3]], col_slot(act4 + trcd)));
    end
  endtask

  task automatic timing_sweep(int trcd, int trp, int tras, int trc, int twtr, int twr, int trtp);
    set_timing(trcd, trp, tras, trc, 4, 16, 2, twtr, twr, trtp, 6240, 120, 64, 16);
    timing_checked = 0;
    timing_skipped = 0;
    for (int b = 0; b < BANKS; b++)
      timing_step(b, trcd, trp, tras, trc, twtr, twr, trtp);
    $display("CASE timing tRCD %0d tRP %0d tRAS %0d tRC %0d tWTR %0d tWR %0d tRTP %0d: %0d bank sequences checked, %0d crossed by refresh",
             trcd, trp, tras, trc, twtr, twr, trtp, timing_checked, timing_skipped);
  endtask

  // Five row misses to closed banks of one channel: each ACT on the first slot that tRRD
  // and tFAW allow
  function automatic int act_spacing_check(int c, longint start, int first_bank, int trrd, int tfaw);
    longint acts [$];
    longint expected;
    if (t_ref[c] >= start || t_prea[c] >= start)
      return 0;
    foreach (row_log[c][i])
      if (row_log[c][i].at >= start && row_log[c][i].op == ROW_ACT)
        acts.push_back(row_log[c][i].at);
    if (acts.size() != 5) begin
      fail($sformatf("act spacing: channel %0d made %0d ACTs for five misses", c, acts.size()));
      return 0;
    end
    for (int i = 1; i < 5; i++) begin
      expected = row_slot(max3(acts[i - 1] + trrd, i >= 4 ? acts[i - 4] + tfaw : 0, 0));
      if (acts[i] != expected)
        fail($sformatf("act spacing: channel %0d ACT %0d at %0d, tRRD %0d and tFAW %0d give %0d",
                       c, i, acts[i], trrd, tfaw, expected));
    end
    return 1;
  endfunction

  task automatic act_spacing(int c, int first_bank, int trrd, int tfaw, inout int checked);
    longint start;
    start = cycle;
    for (int i = 0; i < 5; i++)
      push_request(0, new_request(c, first_bank + i, 5000 + 7 * i + c, i, 1'b0), 0);
    wait_drain(3000);
    checked += act_spacing_check(c, start, first_bank, trrd, tfaw);
  endtask

  // Refresh in a quiet block: every REF a whole number of tREFI after the channel's first,
  // and an eighth of tREFI after the channel before it, to within a row slot
  task automatic refresh_exact(int interval);
    longint start;
    longint refs [CHANNELS][$];
    longint low;
    longint high;
    int checked;
    configure(P_TRFC, 64);
    configure(P_TREFI, interval);
    traffic_until(cycle + interval + 200);
    start = cycle;
    traffic_until(cycle + 4 * interval + 8);
    checked = 0;
    for (int c = 0; c < CHANNELS; c++)
      foreach (row_log[c][i])
        if (row_log[c][i].at >= start && row_log[c][i].op == ROW_REF)
          refs[c].push_back(row_log[c][i].at);
    for (int c = 0; c < CHANNELS; c++) begin
      if (refs[c].size() < 4) begin
        fail($sformatf("refresh: channel %0d made %0d REFs in four tREFI of %0d", c, refs[c].size(), interval));
        continue;
      end
      for (int k = 1; k < refs[c].size(); k++) begin
        low = refs[c][0] + k * interval - 3;
        high = refs[c][0] + k * interval + 3;
        checked++;
        if (refs[c][k] < low || refs[c][k] > high)
          fail($sformatf("refresh: channel %0d REF %0d at %0d, %0d tREFI of %0d after %0d", c, k, refs[c][k], k, interval, refs[c][0]));
      end
      if (c > 0)
        foreach (refs[c][k]) begin
          longint preceding;
          preceding = NEVER;
          foreach (refs[c - 1][j])
            if (refs[c - 1][j] <= refs[c][k])
              preceding = refs[c - 1][j];
          if (preceding == NEVER)
            continue;
          checked++;
          if (refs[c][k] - preceding < interval / 8 - 3 || refs[c][k] - preceding > interval / 8 + 3)
            fail($sformatf("refresh: channel %0d REF at %0d, %0d cycles after channel %0d's, an eighth of tREFI is %0d",
                           c, refs[c][k], refs[c][k] - preceding, c - 1, interval / 8));
        end
    end
    $display("CASE refresh tREFI %0d: %0d REF times checked", interval, checked);
  endtask

  // Reset values first, while nothing is configured: one bank sequence in every channel,
  // twice so that the early refreshes (tRFC 480) leave every channel one clean pass; then
  // five misses per channel in turn. The first set of configured values rounds up to slots,
  // with tRTP, tRP and tWR binding and their low bits set, and its tRCD of 13 takes the bank
  // timers past 15 cycles. In the second, tRTP, tRC, tWR and tRP each bind and end exactly on
  // a slot, so one cycle more or less moves the command.
  task automatic run_timing();
    int checked;
    int order [CHANNELS];
    wait_reset_prea();
    timing_checked = 0;
    timing_skipped = 0;
    timing_step(0, 32, 32, 64, 96, 16, 32, 16);
    traffic_until(reset_rise + 1350);
    timing_step(1, 32, 32, 64, 96, 16, 32, 16);
    $display("CASE timing at reset values: %0d bank sequences checked, %0d crossed by refresh", timing_checked, timing_skipped);
    checked = 0;
    order = '{3, 4, 5, 6, 7, 0, 1, 2};
    for (int i = 0; i < CHANNELS; i++) begin
      if (order[i] == 2)
        traffic_until(reset_rise + 2 * 780 + 560);
      act_spacing(order[i], 10, 16, 64, checked);
    end
    $display("CASE act spacing at reset values: %0d channels checked", checked);

    timing_sweep(13, 7, 23, 27, 3, 23, 15);
    timing_sweep(8, 4, 8, 28, 6, 24, 12);

    // the quiet refresh phase also closes every bank for the spacing check after it
    refresh_exact(514);
    configure(P_TREFI, 6240);
    configure(P_TRRD, 4);
    configure(P_TFAW, 20);
    checked = 0;
    for (int c = 0; c < CHANNELS; c++)
      act_spacing(c, 15, 4, 20, checked);
    $display("CASE act spacing tRRD 4 tFAW 20: %0d channels checked", checked);
  endtask

  // Stamp headroom: a row miss starved by a zero budget while row hits stream past it
  task automatic stamp_case(int c, int hits);
    int miss_bank;
    int bank;
    int miss;
    int ids [$];
    int stalled;
    int low;
    longint act_at;
    longint limit;
    int early;
    int passed;
    miss_bank = (5 * c + 3) % BANKS;
    for (int b = 0; b < BANKS; b++)
      if (b != miss_bank)
        touch(c, b, 1000 + b);
    wait_drain(3000);
    configure(P_BUDGET, 0);
    miss = new_request(c, miss_bank, 4242 + c, 0, 1'b0);
    push_request(0, miss, 0);
    for (int i = 0; i < hits; i++) begin
      bank = (miss_bank + 1 + i % (BANKS - 1)) % BANKS;
      ids.push_back(new_request(c, bank, 1000 + bank, i % 256, i % 5 == 4));
      push_request(0, ids[i], 0);
    end
    low = 0;
    limit = cycle + 6000;
    while (stream_data[0].size() > 0 && cycle < limit && low < 100) begin
      @(negedge clk_core);
      low = (req_valid[0] && !req0_ready) ? low + 1 : 0;
    end

    // stamping stops once the miss trails the count by SEQ_HOLD, within 8 cycles, and the
    // staging and stream registers then take a few more
    stalled = 0;
    foreach (ids[i])
      if (req_state[ids[i]] != WAITING)
        stalled++;
    if (low < 100 || stalled < SEQ_HOLD - 1 || stalled > SEQ_HOLD + 26)
      fail($sformatf("stamp: channel %0d stream 0 stalled after %0d requests behind the miss, expected %0d to %0d",
                     c, stalled, SEQ_HOLD - 1, SEQ_HOLD + 26));
    passed = 0;
    foreach (ids[i])
      if (req_state[ids[i]] == ISSUED)
        passed++;
    if (req_state[miss] != OUTSTANDING)
      fail($sformatf("stamp: channel %0d row miss issued with a zero budget", c));
    push_config(1, P_BUDGET, 32, 0);
    wait_drain(8000);

    // once the miss is open and ready, nothing younger goes first
    act_at = NEVER;
    foreach (row_log[c][i])
      if (row_log[c][i].op == ROW_ACT && row_log[c][i].bank == miss_bank && row_log[c][i].row == 4242 + c)
        act_at = row_log[c][i].at;
    early = 0;
    foreach (ids[i])
      if (req_issue[ids[i]] >= act_at + 8 + 4 && req_issue[ids[i]] < req_issue[miss])
        early++;
    if (act_at == NEVER || early > 0)
      fail($sformatf("stamp: channel %0d miss ACT at %0d, %0d younger requests issued after it was ready", c, act_at, early));
    $display("CASE stamp_wrap channel %0d: stall after %0d requests, %0d hits past the miss, miss ACT %0d, issued %0d",
             c, stalled, passed, act_at, req_issue[miss]);
  endtask

  // Every bank of one channel in turn as the oldest head. Row misses starved by a zero budget are
  // placed 33 requests apart, with row hits to the other half of the banks between them. Once
  // stamping has stalled on the oldest miss, that miss alone gets an ACT, and the next one must
  // then stall stamping after its own SEQ_HOLD younger requests. Missing the stall by one bank
  // lets 33 more requests in, and stalling early lets fewer than SEQ_HOLD in.
  task automatic stamp_chain(int c, int first_miss, int first_hit, int miss_row, int hit_row);
    int half;
    int order [$];
    int misses [$];
    int place [$];
    int hits;
    int low;
    int count;
    string counts;
    longint limit;
    half = BANKS / 2;
    hits = 0;
    counts = "";
    for (int i = 0; i < half; i++)
      touch(c, first_hit + i, hit_row + first_hit + i);
    wait_drain(3000);
    configure(P_BUDGET, 0);
    for (int m = 0; m < half; m++) begin
      misses.push_back(new_request(c, first_miss + m, miss_row + first_miss + m, 0, 1'b0));
      place.push_back(order.size());
      order.push_back(misses[m]);
      for (int i = 0; i < (m == half - 1 ? SEQ_HOLD + 40 : 32); i++) begin
        int b;
        b = first_hit + hits % half;
        order.push_back(new_request(c, b, hit_row + b, hits % 256, i % 5 == 4));
        hits++;
      end
    end
    foreach (order[i])
      push_request(0, order[i], 0);

    for (int m = 0; m < half; m++) begin
      low = 0;
      limit = cycle + 3000;
      while (cycle < limit && low < 24 && !(stream_data[0].size() == 0 && !req_valid[0])) begin
        @(negedge clk_core);
        low = (req_valid[0] && !req0_ready) ? low + 1 : 0;
      end
      count = 0;
      for (int i = place[m] + 1; i < order.size(); i++)
        if (req_state[order[i]] != WAITING)
          count++;
      counts = {counts, $sformatf(" %0d", count)};
      if (low < 24)
        fail($sformatf("stamp chain: channel %0d stream 0 did not stall with %0d requests behind the miss in bank %0d",
                       c, count, first_miss + m));
      else if (count < SEQ_HOLD - 1 || count > SEQ_HOLD + 26)
        fail($sformatf("stamp chain: channel %0d stream 0 stalled after %0d requests behind the miss in bank %0d, expected %0d to %0d",
                       c, count, first_miss + m, SEQ_HOLD - 1, SEQ_HOLD + 26));
      if (req_state[misses[m]] != OUTSTANDING)
        fail($sformatf("stamp chain: channel %0d miss in bank %0d issued with a zero budget", c, first_miss + m));

      // one ACT, which must go to the oldest miss
      push_config(1, P_BUDGET, 1, 0);
      limit = cycle + 400;
      while (cycle < limit && !(bank_open[c][first_miss + m] && open_row[c][first_miss + m] == req_row[misses[m]]))
        @(negedge clk_core);
      push_config(1, P_BUDGET, 0, 0);
      if (cycle >= limit)
        fail($sformatf("stamp chain: channel %0d miss in bank %0d got no ACT from a budget of one", c, first_miss + m));
    end
    configure(P_BUDGET, 32);
    wait_drain(4000);
    $display("CASE stamp_chain channel %0d banks %0d to %0d: stalls after%s requests", c, first_miss,
             first_miss + half - 1, counts);
  endtask

  // Every bank of channel 0 first, both halves inside one refresh interval, then every other
  // channel in turn, each soon after its own refresh so that its rows stay open
  task automatic run_stamp();
    bit done [CHANNELS];
    int c;
    longint due;
    set_timing(8, 8, 20, 28, 4, 16, 2, 6, 8, 4, 6240, 120, 32, 16);
    wait_reset_prea();
    while (t_ref[0] == NEVER || t_ref[0] < reset_rise)
      wait_cycles(4);
    stamp_chain(0, 0, BANKS / 2, 4300, 1000);
    stamp_chain(0, BANKS / 2, 0, 4400, 4300);
    for (int i = 0; i < CHANNELS; i++)
      done[i] = i == 0;
    for (int n = 1; n < CHANNELS; n++) begin
      c = -1;
      while (c < 0) begin
        for (int i = 0; i < CHANNELS; i++) begin
          due = (t_ref[i] == NEVER) ? reset_rise + i * 780 : t_ref[i] + 6240;
          if (!done[i] && due > cycle + 1200 && c < 0)
            c = i;
        end
        if (c < 0)
          wait_cycles(50);
      end
      done[c] = 1'b1;
      stamp_case(c, n == 1 ? 600 : 270);
    end
    stalls_starved_miss();
    for (int pass = 0; pass < 2; pass++)
      case_behind_closed(pass == 1);
  endtask

  // Scan shift: every forwarded clock follows clk_shift; then reset and a functional run
  int shift_samples = 0;
  int shift_errors = 0;

  always @(clk_shift)
    if (shift_mode && test_mode) begin
      #2.5;
      for (int c = 0; c < CHANNELS; c++) begin
        shift_samples++;
        if (row_clk[c] !== clk_shift || col_clk[c] !== clk_shift) begin
          shift_errors++;
          fail($sformatf("shift mode: row_clk_%0d %b and col_clk_%0d %b, clk_shift %b", c, row_clk[c], c, col_clk[c], clk_shift));
        end
      end
    end

  task automatic run_shift();
    set_timing(10, 10, 24, 34, 4, 20, 2, 5, 10, 5, 1200, 160, 48, 16);
    hit_percent = 60;
    gap_percent = 20;
    write_percent = 30;
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 700);
    wait_drain(4000);

    // reset is held through the shift, because the RTL has no chains and would otherwise run
    // its functional logic on clk_shift from whatever state the clock switch leaves
    rst_n = 1'b0;
    wait_cycles(COMMAND_GRACE + 8);
    shift_mode = 1'b1;
    test_mode = 1'b1;
    scan_enable = 1'b1;
    shift_clock_on = 1'b1;
    for (int i = 0; i < 48; i++) begin
      scan_in = {$urandom, $urandom};
      @(negedge clk_shift);
    end
    shift_clock_on = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("shift: %0d samples of the forwarded clocks against clk_shift, %0d wrong", shift_samples, shift_errors);
    if (shift_samples == 0)
      fail("shift: forwarded clocks never sampled");

    wait_cycles(COMMAND_GRACE + 8);
    shift_mode = 1'b0;
    pulse_sync();
    wait_cycles(30);
    rst_n = 1'b1;
    set_timing(10, 10, 24, 34, 4, 20, 2, 5, 10, 5, 1200, 160, 48, 16);
    gen_mode = GEN_RANDOM;
    traffic_until(cycle + 1200);
    wait_drain(4000);
  endtask

  // Stalls that must stay local: a stream held by a full channel, a row miss starved by a
  // zero budget, and an ACT denied and cancelled for a refresh

  // Packets not yet offered are dropped, and their tags freed
  function automatic void drop_streams();
    for (int k = 0; k < 2; k++) begin
      foreach (stream_ids[k][i])
        if (stream_ids[k][i] >= 0)
          tag_busy[req_chan[stream_ids[k][i]]][req_tag[stream_ids[k][i]]] = 1'b0;
      stream_data[k].delete();
      stream_ids[k].delete();
      stream_gap[k].delete();
    end
  endfunction

  // A case that left the block hung ends with a reset, so that the cases after it start clean
  task automatic free_block();
    if (outstanding == 0 && streams_idle())
      return;
    note($sformatf("%0d requests still waiting, reset to free the block", outstanding));
    drop_streams();
    power_up();
    wait_drain(3000);
  endtask

  // A reset restarts the refresh counters, and channel 7 is then first due seven eighths of
  // tREFI later. The cases reset every few thousand cycles, so a channel that has not been
  // refreshed lately is refreshed under a short tREFI ahead of the reset, to keep the DRAM's
  // refresh interval.
  task automatic refresh_all();
    longint start;
    longint limit;
    bit done;
    done = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      if (t_ref[c] < cycle - 2000)
        done = 1'b0;
    if (done)
      return;
    start = cycle;
    configure(P_TREFI, 512);
    limit = cycle + 1500;
    done = 1'b0;
    while (!done && cycle < limit) begin
      @(negedge clk_core);
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (t_ref[c] < start)
          done = 1'b0;
    end
    if (!done)
      fail("refresh round ahead of a reset: a channel made no REF in 1500 cycles under tREFI 512");
  endtask

  // The power-up sequence of the integration notes, then one timing set
  task automatic fresh_start(int trcd, int trp, int tras, int trc, int trrd, int tfaw, int tccd, int twtr,
                             int twr, int trtp, int trefi, int trfc, int budget, int window);
    refresh_all();
    power_up();
    set_timing(trcd, trp, tras, trc, trrd, tfaw, tccd, twtr, twr, trtp, trefi, trfc, budget, window);
    wait_reset_prea();
  endtask

  // Edge at which the next configuration packet on a stream is taken, or NEVER
  task automatic send_config(int stream, int index, int value, int limit, output longint taken);
    int accepts_before;
    longint stop;
    accepts_before = config_accepts;
    push_config(stream, index, value, 0);
    stop = cycle + limit;
    while (config_accepts == accepts_before && cycle < stop)
      @(negedge clk_core);
    taken = (config_accepts == accepts_before) ? NEVER : cycle;
  endtask

  // Requests in the order of their transfer edges, stream 0 first on one edge
  function automatic longint transfer_key(int id);
    return 2 * req_arrival[id] + req_stream[id];
  endfunction

  function automatic void sort_by_arrival(inout int ids [$]);
    int id;
    int j;
    for (int i = 1; i < ids.size(); i++) begin
      id = ids[i];
      j = i;
      while (j > 0 && transfer_key(ids[j - 1]) > transfer_key(id)) begin
        ids[j] = ids[j - 1];
        j--;
      end
      ids[j] = id;
    end
  endfunction

  // First ACT of a channel to one bank and row after an edge, or NEVER
  function automatic longint act_after(int c, int bank, int row, longint after);
    foreach (row_log[c][i])
      if (row_log[c][i].at > after && row_log[c][i].op == ROW_ACT && row_log[c][i].bank == bank
          && row_log[c][i].row == row)
        return row_log[c][i].at;
    return NEVER;
  endfunction

  // Last ACT of a channel to one bank and row at or before an edge, or NEVER
  function automatic longint act_before(int c, int bank, int row, longint at);
    for (int i = row_log[c].size() - 1; i >= 0; i--)
      if (row_log[c][i].at <= at && row_log[c][i].op == ROW_ACT && row_log[c][i].bank == bank
          && row_log[c][i].row == row)
        return row_log[c][i].at;
    return NEVER;
  endfunction

  // Requests of one channel, all reads: one that leaves while an older one is surely a ready
  // head took that head's column slot. A request is in its partition once a younger one of its
  // channel has issued, and is then in its bank's head or next entry within 32 edges of that and
  // of the departure of the request two ahead of it in its bank. It is the head from the slot
  // after the one ahead of it leaves, and ready once tRCD has passed since the ACT of its row.
  function automatic int check_column_order(string name, int ids [$]);
    int order [$];
    longint landed [$];
    longint earliest;
    int last [BANKS];
    int before_last [BANKS];
    int overtakes;
    string first;
    order = ids;
    sort_by_arrival(order);
    earliest = FOREVER;
    for (int i = order.size() - 1; i >= 0; i--) begin
      landed.push_front(earliest);
      if (req_state[order[i]] == ISSUED && req_issue[order[i]] < earliest)
        earliest = req_issue[order[i]];
    end
    for (int b = 0; b < BANKS; b++) begin
      last[b] = -1;
      before_last[b] = -1;
    end
    overtakes = 0;
    first = "";
    for (int i = 0; i < order.size(); i++) begin
      int x;
      int bank;
      longint act;
      longint settled;
      longint ready;
      x = order[i];
      bank = req_bank[x];
      if (req_state[x] == ISSUED) begin
        settled = landed[i];
        if (before_last[bank] >= 0 && req_issue[before_last[bank]] > settled)
          settled = req_issue[before_last[bank]];
        ready = settled + 32 + 3;
        act = act_before(req_chan[x], bank, req_row[x], req_issue[x]);
        if (act == NEVER)
          ready = FOREVER;
        else if (act + param_now(P_TRCD, act) > ready)
          ready = act + param_now(P_TRCD, act);
        if (last[bank] >= 0 && req_issue[last[bank]] + 1 > ready)
          ready = req_issue[last[bank]] + 1;
        for (int j = i + 1; j < order.size(); j++) begin
          int y;
          y = order[j];
          if (req_state[y] == ISSUED && req_issue[y] >= ready && req_issue[y] < req_issue[x]) begin
            if (overtakes == 0)
              first = $sformatf("tag %0d (bank %0d) left at %0d while the older tag %0d (bank %0d, issued %0d) was a ready head from %0d",
                                req_tag[y], req_bank[y], req_issue[y], req_tag[x], bank, req_issue[x], ready);
            overtakes++;
            break;
          end
        end
      end
      before_last[bank] = last[bank];
      last[bank] = x;
    end
    if (overtakes > 0)
      fail($sformatf("%s: %0d requests were overtaken while ready heads, first %s; the oldest ready head takes the column slot",
                     name, overtakes, first));
    return overtakes;
  endfunction

  // Heads that all need an ACT after an edge, and whose timing allows it, get them in arrival order
  function automatic void check_act_order(string name, int ids [$], longint after);
    int order [$];
    longint act;
    longint previous;
    int previous_id;
    order = ids;
    sort_by_arrival(order);
    previous = NEVER;
    previous_id = -1;
    foreach (order[i]) begin
      act = act_after(req_chan[order[i]], req_bank[order[i]], req_row[order[i]], after);
      if (act == NEVER)
        fail($sformatf("%s: no ACT to bank %0d row %0d for tag %0d after edge %0d", name, req_bank[order[i]],
                       req_row[order[i]], req_tag[order[i]], after));
      else if (act <= previous)
        fail($sformatf("%s: ACT to bank %0d for tag %0d at %0d, not after the ACT to bank %0d for the older tag %0d at %0d",
                       name, req_bank[order[i]], req_tag[order[i]], act, req_bank[previous_id], req_tag[previous_id],
                       previous));
      if (act > previous) begin
        previous = act;
        previous_id = order[i];
      end
    end
  endfunction

  // Stream `held` offers 20 reads to a closed bank of channel 1 under a zero budget, and
  // stalls once the bank's places are full. Stream `flowing` then offers 20 reads to channel
  // 5, whose banks 0 to 3 are open on their row, and act_budget 127 behind them. Only the
  // stream whose next request is for channel 1 may stop. The reads take five credits of each
  // bank, no more than the bank holds, so `flowing` must take one packet on every edge.
  task automatic case_held_stream(int held, int flowing);
    int blocked [$];
    int passing [$];
    int accepts_before;
    int stalls;
    int taken;
    int entered;
    int issued;
    longint zero_at;
    longint limit;
    bit restored;
    string name;
    string outcome;
    name = $sformatf("held_stream %0d", held);
    fresh_start(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 6240, 208, 64, 16);
    for (int b = 0; b < 4; b++)
      push_request(flowing, new_request(5, b, 55, 0, 1'b0), 0);
    wait_drain(2000);

    send_config(flowing, P_BUDGET, 0, 100, zero_at);
    if (zero_at == NEVER) begin
      fail($sformatf("%s: act_budget 0 on stream %0d not taken in 100 cycles", name, flowing));
      free_block();
      return;
    end

    // offers start on edges zero_at + 30 and zero_at + 90
    while (cycle < zero_at + 28)
      @(negedge clk_core);
    for (int i = 0; i < 20; i++) begin
      blocked.push_back(new_request(1, 5, 77, i, 1'b0));
      push_request(held, blocked[i], 0);
    end
    while (cycle < zero_at + 88)
      @(negedge clk_core);
    entered = 0;
    foreach (blocked[i])
      if (req_state[blocked[i]] != WAITING)
        entered++;
    for (int i = 0; i < 20; i++) begin
      passing.push_back(new_request(5, i % 4, 55, 1 + i, 1'b0));
      push_request(flowing, passing[i], 0);
    end
    accepts_before = config_accepts;
    push_config(flowing, P_BUDGET, 127, 0);

    stalls = 0;
    limit = cycle + 400;
    while (config_accepts == accepts_before && cycle < limit) begin
      @(negedge clk_core);
      if (req_valid[flowing] && !req_ready[flowing])
        stalls++;
    end
    restored = config_accepts != accepts_before;
    taken = 0;
    foreach (passing[i])
      if (req_state[passing[i]] != WAITING)
        taken++;
    if (stalls > 0)
      fail($sformatf("%s: stream %0d stalled %0d cycles with reads for channel 5, which had room, while stream %0d waited for channel 1 (%0d of %0d taken); only a stream whose next request is for a blocked channel may stop",
                     name, flowing, stalls, held, taken, passing.size()));
    if (!restored)
      fail($sformatf("%s: act_budget 127 on stream %0d behind the reads for channel 5 was not taken in 400 cycles", name, flowing));

    // the reads hit an open row, so they issue whatever the budget
    limit = cycle + 300;
    issued = 0;
    while (issued < passing.size() && cycle < limit) begin
      @(negedge clk_core);
      issued = 0;
      foreach (passing[i])
        if (req_state[passing[i]] == ISSUED)
          issued++;
    end
    if (issued < passing.size())
      fail($sformatf("%s: %0d of %0d reads to channel 5's open rows issued", name, issued, passing.size()));
    if (restored) begin
      wait_drain(3000);
      outcome = "taken";
    end else begin
      free_block();
      outcome = "not taken";
    end
    $display("CASE %s: stream %0d took %0d of %0d reads for channel 5 with %0d stalls, %0d issued, stream %0d took %0d of 20 for channel 1, act_budget 127 %s",
             name, flowing, taken, passing.size(), stalls, issued, held, entered, outcome);
  endtask

  // A refresh of channel `busy` stops it, and stream 1's reads to one of its banks fill the
  // bank's places and the staging FIFO. Stream 0's reads for the channel across the block
  // must still go in on every edge.
  task automatic case_refresh_staging();
    int busy;
    int other;
    int blocked [$];
    int passing [$];
    int stalls;
    int taken;
    int entered;
    longint start;
    longint prea_at;
    longint limit;
    // four channels apart, so the two never refresh together
    busy = 4;
    other = 0;
    fresh_start(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 1560, 208, 64, 16);
    touch(busy, 3, 60);
    wait_drain(2000);
    start = cycle;
    limit = cycle + 2000;
    while (t_prea[busy] < start && cycle < limit)
      @(negedge clk_core);
    prea_at = t_prea[busy];
    if (prea_at < start) begin
      fail($sformatf("refresh_staging: channel %0d sent no refresh PREA in 2000 cycles", busy));
      return;
    end

    for (int i = 0; i < 20; i++) begin
      blocked.push_back(new_request(busy, 3, 61, i, 1'b0));
      push_request(1, blocked[i], 0);
    end
    wait_cycles(40);
    entered = 0;
    foreach (blocked[i])
      if (req_state[blocked[i]] != WAITING)
        entered++;
    for (int i = 0; i < 20; i++) begin
      passing.push_back(new_request(other, 8 + i % 4, 62, i, 1'b0));
      push_request(0, passing[i], 0);
    end
    stalls = 0;
    while (!(stream_data[0].size() == 0 && !req_valid[0])) begin
      @(negedge clk_core);
      if (req_valid[0] && !req_ready[0])
        stalls++;
    end
    taken = 0;
    foreach (passing[i])
      if (req_state[passing[i]] != WAITING)
        taken++;
    if (stalls > 0)
      fail($sformatf("refresh_staging: stream 0 stalled %0d cycles with reads for channel %0d, which had room, while stream 1 waited for channel %0d in refresh (PREA at %0d); only a stream whose next request is for a blocked channel may stop",
                     stalls, other, busy, prea_at));
    wait_drain(3000);
    $display("CASE refresh_staging: channel %0d PREA at %0d, stream 1 took %0d of 20 for it, stream 0 took %0d reads for channel %0d with %0d stalls, done at %0d",
             busy, prea_at, entered, taken, other, stalls, cycle);
  endtask

  // Stream `held` offers 12 reads to bank 5 of channel 1 under a zero budget. Eleven fill the
  // bank's places and channel 1's staging FIFO, and the twelfth waits in the port with the first
  // of `crossing` reads to bank 3 of channel 0 behind it. About 100 edges later stream `flowing`
  // offers `reads` reads to bank 4 of channel 0 and act_budget 127 behind them. Channel 0 has
  // room for all of them (seven places in bank 4, four in staging), so they would go in on
  // consecutive edges, and we allow two edges a packet. With the budget back every bank gets its
  // ACT, and each channel's reads leave in the order of their transfer edges, so in channel 0
  // the reads to bank 3 that went in first also leave first.
  task automatic case_crossed_streams(int held, int flowing, int crossing, int reads);
    int full [$];
    int early [$];
    int late [$];
    int order [$];
    int taken;
    int bound;
    int accepts_before;
    longint zero_at;
    longint pushed_at;
    longint restored_at;
    longint act_at;
    string name;
    name = $sformatf("crossed_streams %0d, %0d then %0d reads for channel 0", held, crossing, reads);
    fresh_start(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 6240, 208, 64, 16);
    send_config(flowing, P_BUDGET, 0, 100, zero_at);
    if (zero_at == NEVER) begin
      fail($sformatf("%s: act_budget 0 on stream %0d not taken in 100 cycles", name, flowing));
      free_block();
      return;
    end

    // offers start on edge zero_at + 30, and on stream `flowing` 100 edges after the last one
    while (cycle < zero_at + 28)
      @(negedge clk_core);
    for (int i = 0; i < 12; i++) begin
      full.push_back(new_request(1, 5, 77, i, 1'b0));
      push_request(held, full[i], 0);
    end
    for (int i = 0; i < crossing; i++) begin
      early.push_back(new_request(0, 3, 88, i, 1'b0));
      push_request(held, early[i], 0);
    end
    while (cycle < zero_at + 28 + 12 + crossing + 100)
      @(negedge clk_core);
    for (int i = 0; i < reads; i++) begin
      late.push_back(new_request(0, 4, 99, 16 + i, 1'b0));
      push_request(flowing, late[i], 0);
    end

    // the first packet can go in on edge pushed_at + 2
    pushed_at = cycle;
    bound = 2 * (reads + 1);
    accepts_before = config_accepts;
    send_config(flowing, P_BUDGET, 127, bound + 1, restored_at);
    taken = 0;
    foreach (late[i])
      if (req_state[late[i]] != WAITING)
        taken++;
    if (restored_at == NEVER) begin
      fail($sformatf("%s: stream %0d took %0d of %0d reads for channel 0, and not the act_budget 127 packet behind them, in the %0d edges after edge %0d; channel 0 had room, so the stream must not stop behind stream %0d's read for the full channel 1",
                     name, flowing, taken, reads, bound, pushed_at + 1, held));
      while (config_accepts == accepts_before && cycle < pushed_at + 400)
        @(negedge clk_core);
      if (config_accepts != accepts_before)
        restored_at = cycle;
    end
    if (restored_at == NEVER) begin
      free_block();
      $display("CASE %s: stream %0d took %0d of %0d reads for channel 0, act_budget 127 not taken in 400 cycles",
               name, flowing, taken, reads);
      return;
    end
    wait_drain(2000);

    // a refresh can hold a channel's ACT for tRP and tRFC, 220 cycles here, so we allow 300
    if (crossing > 0) begin
      act_at = act_after(0, 3, 88, restored_at);
      if (act_at == NEVER || act_at > restored_at + 300)
        fail($sformatf("%s: no ACT to channel 0 bank 3 row 88 within 300 cycles of act_budget 127 at %0d (%0d)",
                       name, restored_at, act_at));
    end
    act_at = act_after(0, 4, 99, restored_at);
    if (act_at == NEVER || act_at > restored_at + 300)
      fail($sformatf("%s: no ACT to channel 0 bank 4 row 99 within 300 cycles of act_budget 127 at %0d (%0d)",
                     name, restored_at, act_at));
    act_at = act_after(1, 5, 77, restored_at);
    if (act_at == NEVER || act_at > restored_at + 300)
      fail($sformatf("%s: no ACT to channel 1 bank 5 row 77 within 300 cycles of act_budget 127 at %0d (%0d)",
                     name, restored_at, act_at));

    order = full;
    sort_by_arrival(order);
    expect_order($sformatf("%s channel 1", name), order);
    order = early;
    foreach (late[i])
      order.push_back(late[i]);
    sort_by_arrival(order);
    expect_order($sformatf("%s channel 0", name), order);
    free_block();
    $display("CASE %s: stream %0d took %0d of %0d reads for channel 0 and act_budget 127 at %0d, channel 0 reads issued at%s",
             name, flowing, taken, reads, restored_at, issue_list(order));
  endtask

  // Take order within a channel when the lead stream's second request is younger than both of
  // the other stream's (specification, "Request path at the top"). Under a zero budget stream 1
  // fills channel 1 with twelve reads, the twelfth waiting in its port, and stream 0 offers a
  // read for channel 1, which waits behind it. Then stream 0's next read and stream 1's next read,
  // both row hits to bank 3 of channel 0, land on the same edge, which makes stream 0's the
  // older. Stream 1 leads, since it holds the oldest request, but its read must not be taken
  // ahead of stream 0's: stream 0's read goes in first, or both on one edge with stream 0's as
  // the older, and it leaves first. The case follows crossed_streams and keeps its timing set.
  task automatic case_paired_arrivals();
    int full [$];
    int waiting;
    int older;
    int younger;
    int order [$];
    longint zero_at;
    longint restored_at;
    string name;
    name = "paired_arrivals";
    touch(0, 3, 91);
    wait_drain(2000);
    send_config(0, P_BUDGET, 0, 100, zero_at);
    if (zero_at == NEVER) begin
      fail($sformatf("%s: act_budget 0 on stream 0 not taken in 100 cycles", name));
      free_block();
      return;
    end
    while (cycle < zero_at + 28)
      @(negedge clk_core);
    for (int i = 0; i < 12; i++) begin
      full.push_back(new_request(1, 5, 77, i, 1'b0));
      push_request(1, full[i], 0);
    end
    wait_cycles(60);
    waiting = new_request(1, 5, 77, 12, 1'b0);
    push_request(0, waiting, 0);
    wait_cycles(20);
    older = new_request(0, 3, 91, 1, 1'b0);
    younger = new_request(0, 3, 91, 2, 1'b0);
    push_request(0, older, 0);
    push_request(1, younger, 0);
    wait_cycles(20);
    // the case stands only if both streams hold a read for channel 1 and the pair landed together
    if (req_state[full[11]] != OUTSTANDING || req_state[waiting] != OUTSTANDING
        || req_arrival[waiting] >= req_arrival[older] || req_arrival[older] != req_arrival[younger])
      fail($sformatf("%s: the case did not form: channel 1's twelfth read accepted at %0d and %s, stream 0's read for channel 1 accepted at %0d and %s, the reads for channel 0 accepted at %0d and %0d",
                     name, req_arrival[full[11]], req_state[full[11]] == OUTSTANDING ? "waiting" : "not waiting",
                     req_arrival[waiting], req_state[waiting] == OUTSTANDING ? "waiting" : "not waiting",
                     req_arrival[older], req_arrival[younger]));
    send_config(0, P_BUDGET, 64, 100, restored_at);
    if (restored_at == NEVER)
      fail($sformatf("%s: act_budget 64 on stream 0 not taken in 100 cycles", name));
    wait_drain(3000);
    order = '{older, younger};
    expect_order(name, order);
    free_block();
    $display("CASE %s: reads for channel 0 accepted at %0d on both streams, stream 0's issued at %0d, stream 1's at %0d",
             name, req_arrival[older], req_issue[older], req_issue[younger]);
  endtask

  // A row miss of channel 0 starved by a zero budget, 300 row hits behind it from both streams
  // in turn, then act_budget 127 on each stream. The budget packets must be taken and the miss
  // must issue. With `same_bank`, three of the hits are further requests to the miss's bank.
  task automatic case_starved_miss(bit same_bank);
    int miss;
    int hits [$];
    int bank;
    int row;
    int accepts_before;
    int early;
    int passed;
    longint start;
    longint act_at;
    longint limit;
    bit restored;
    string name;
    string outcome;
    name = same_bank ? "starved_miss same_bank" : "starved_miss";
    act_at = NEVER;
    fresh_start(12, 12, 27, 39, 5, 24, 2, 6, 12, 6, 6240, 208, 127, 16);
    while (t_ref[0] == NEVER || t_ref[0] < reset_rise)
      wait_cycles(4);
    for (int b = 1; b < BANKS; b++)
      touch(0, b, 5);
    wait_drain(3000);

    start = cycle;
    push_config(0, P_BUDGET, 0, 0);
    miss = new_request(0, 0, 7, 0, 1'b0);
    push_request(0, miss, 20);
    while (req_state[miss] == WAITING)
      @(negedge clk_core);
    for (int i = 0; i < 300; i++) begin
      bank = 1 + i % (BANKS - 1);
      row = 5;
      if (same_bank && (i == 1 || i == 120 || i == 240)) begin
        bank = 0;
        row = (i == 120) ? 9 : 7;
      end
      hits.push_back(new_request(0, bank, row, i % 256, 1'b0));
      push_request(i % 2, hits[i], (i < 2) ? i : 1);
    end
    accepts_before = config_accepts;
    push_config(0, P_BUDGET, 127, 1);
    push_config(1, P_BUDGET, 127, 1);
    limit = cycle + 2500;
    while (config_accepts < accepts_before + 2 && cycle < limit)
      @(negedge clk_core);
    restored = config_accepts == accepts_before + 2;
    passed = 0;
    foreach (hits[i])
      if (req_state[hits[i]] != WAITING)
        passed++;
    if (!restored)
      fail($sformatf("%s: %0d of 2 act_budget packets taken in 2500 cycles, %0d of 300 requests behind the starved miss taken; the block must take the packet that restores the budget",
                     name, config_accepts - accepts_before, passed));

    outcome = "not taken";
    if (restored) begin
      outcome = "taken";
      wait_drain(4000);
      act_at = NEVER;
      foreach (row_log[0][i])
        if (row_log[0][i].at > start && row_log[0][i].op == ROW_ACT && row_log[0][i].bank == 0
            && row_log[0][i].row == 7 && act_at == NEVER)
          act_at = row_log[0][i].at;

      // once the miss is open and ready, nothing younger goes first
      early = 0;
      foreach (hits[i])
        if (req_issue[hits[i]] >= act_at + param_now(P_TRCD, act_at) + 4 && req_issue[hits[i]] < req_issue[miss])
          early++;
      if (act_at == NEVER || req_state[miss] != ISSUED)
        fail($sformatf("%s: the miss got no ACT (%0d) or did not issue after act_budget 127", name, act_at));
      else if (early > 0)
        fail($sformatf("%s: miss ACT at %0d, %0d younger requests issued after it was ready", name, act_at, early));
    end else
      free_block();
    $display("CASE %s: %0d of 300 taken before the budget packets, packets %s, miss ACT %0d, issued %0d",
             name, passed, outcome, act_at, req_issue[miss]);
  endtask

  // Under a zero budget A and A2 wait in bank 0 of channel 0 and B in bank 1, all row misses,
  // with 400 row hits to banks 2 to 23 behind them on stream 0, until seq_hold stops the stream.
  // `pause` edges after the stop stream 1 sets tCCD 8 and restores the budget; a pause of 1500
  // lets the hold run out first. A2 becomes the head of bank 0 when A's read is chosen, and is
  // then older than B and ready, so the reads leave as A, A2, B. Every hit is a ready head on an
  // open row long before any younger one, so the hits leave in arrival order too.
  task automatic case_trailing_order(int pause);
    int a;
    int a2;
    int b;
    int hits [$];
    int all [$];
    longint ready [3];
    int low;
    int passed;
    int crossed;
    int first_crossed;
    longint start;
    longint stop_at;
    longint restored_at;
    longint limit;
    longint act_a;
    longint act_b;
    string name;
    name = $sformatf("trailing_order %0d", pause);
    fresh_start(12, 12, 27, 39, 4, 16, 2, 6, 12, 6, 6240, 208, 127, 16);
    while (t_ref[0] == NEVER || t_ref[0] < reset_rise)
      wait_cycles(4);
    for (int bank = 2; bank < BANKS; bank++)
      touch(0, bank, 5);
    wait_drain(3000);

    start = cycle;
    push_config(0, P_BUDGET, 0, 0);
    a = new_request(0, 0, 7, 0, 1'b0);
    a2 = new_request(0, 0, 7, 1, 1'b0);
    b = new_request(0, 1, 9, 2, 1'b0);
    push_request(0, a, 20);
    push_request(0, a2, 0);
    push_request(0, b, 0);
    all = '{a, a2, b};
    for (int i = 0; i < 400; i++) begin
      hits.push_back(new_request(0, 2 + i % (BANKS - 2), 5, i % 256, 1'b0));
      push_request(0, hits[i], 0);
      all.push_back(hits[i]);
    end

    // stream 0 stops once channel 0 holds and its staging is full
    low = 0;
    limit = cycle + 2000;
    while (low < 24 && cycle < limit && !(stream_data[0].size() == 0 && !req_valid[0])) begin
      @(negedge clk_core);
      low = (req_valid[0] && !req0_ready) ? low + 1 : 0;
    end
    stop_at = cycle - low;
    passed = 0;
    foreach (hits[i])
      if (req_state[hits[i]] != WAITING)
        passed++;
    if (low < 24)
      note($sformatf("%s: stream 0 did not stop, %0d of 400 hits taken", name, passed));

    while (cycle < stop_at + pause)
      @(negedge clk_core);
    push_config(1, P_TCCD, 8, 0);
    send_config(1, P_BUDGET, 127, 100, restored_at);
    if (restored_at == NEVER) begin
      fail($sformatf("%s: act_budget 127 on stream 1 not taken in 100 cycles", name));
      free_block();
      return;
    end

    // tCCD back to 2 once A, A2 and B have left, to keep the drain short
    limit = cycle + 1000;
    while (!(req_state[a] == ISSUED && req_state[a2] == ISSUED && req_state[b] == ISSUED) && cycle < limit)
      @(negedge clk_core);
    push_config(1, P_TCCD, 2, 0);
    wait_drain(4000);
    expect_order(name, '{a, a2, b});

    // A younger request that leaves while an older one is a ready head took its column slot.
    // A and B are ready tRCD after their ACTs, A2 from the slot after A's.
    act_a = act_after(0, 0, 7, start);
    act_b = act_after(0, 1, 9, start);
    ready[0] = (act_a == NEVER) ? FOREVER : act_a + param_now(P_TRCD, act_a);
    ready[1] = (req_state[a] == ISSUED) ? req_issue[a] + 1 : FOREVER;
    ready[2] = (act_b == NEVER) ? FOREVER : act_b + param_now(P_TRCD, act_b);
    for (int k = 0; k < 3; k++) begin
      if (req_state[all[k]] != ISSUED)
        continue;
      for (int i = k + 1; i < all.size(); i++)
        if (req_state[all[i]] == ISSUED && req_issue[all[i]] >= ready[k] && req_issue[all[i]] < req_issue[all[k]]) begin
          fail($sformatf("%s: tag %0d (bank %0d) left at %0d while the older tag %0d (bank %0d, issued %0d) was a ready head from %0d; the oldest ready head takes the column slot",
                         name, req_tag[all[i]], req_bank[all[i]], req_issue[all[i]], req_tag[all[k]], req_bank[all[k]],
                         req_issue[all[k]], ready[k]));
          break;
        end
    end

    // the hits' rows stay open unless channel 0 refreshed in between
    crossed = 0;
    first_crossed = -1;
    for (int i = 1; i < hits.size(); i++)
      if (req_state[hits[i]] == ISSUED && req_state[hits[i - 1]] == ISSUED
          && req_issue[hits[i]] <= req_issue[hits[i - 1]]) begin
        crossed++;
        if (first_crossed < 0)
          first_crossed = i;
      end
    if (t_ref[0] > start)
      note($sformatf("%s: channel 0 refreshed at %0d, hit order not judged", name, t_ref[0]));
    else if (crossed > 0)
      fail($sformatf("%s: %0d hits left ahead of an older hit, first tag %0d at %0d before tag %0d at %0d, both row hits on open banks",
                     name, crossed, req_tag[hits[first_crossed]], req_issue[hits[first_crossed]],
                     req_tag[hits[first_crossed - 1]], req_issue[hits[first_crossed - 1]]));
    free_block();
    $display("CASE %s: stream 0 stopped at %0d after %0d of 400 hits, act_budget 127 at %0d, ACTs %0d and %0d, A A2 B issued at%s",
             name, stop_at, passed, restored_at, act_a, act_b, issue_list('{a, a2, b}));
  endtask

  // Under a zero budget M waits in bank 0 of channel 0 and B in bank 1, both row misses, with row
  // hits to banks 2 to 23 behind them on stream 0. Stamping stops SEQ_HOLD requests after M, and
  // after HOLD_LIMIT the channel takes requests again. M2, a miss to another row of bank 0, then
  // queues behind M, with 600 more hits behind it, so the stamps wrap. Stamping must stop again
  // SEQ_HOLD requests after M2. Stream 1 restores the budget as stream 0 resumes after that second
  // stop, or with `early` 200 edges into it. M and B are older than every request taken after
  // the first stop and M2 than every hit behind it, so the ACTs go to M, B and M2 in turn, and no
  // request leaves while an older one is a ready head.
  task automatic case_behind_closed(bit early);
    int m;
    int b;
    int m2;
    int id;
    int all [$];
    longint stop_from [$];
    longint stop_to [$];
    int after_miss [2];
    int low;
    int accepts_before;
    int taken;
    int overtakes;
    longint start;
    longint limit;
    longint restored_at;
    bit sent;
    bit stuck;
    string name;
    string stops;
    name = early ? "behind_closed early" : "behind_closed";
    fresh_start(12, 12, 27, 39, 4, 16, 2, 6, 12, 6, 6240, 208, 127, 16);
    while (t_ref[0] == NEVER || t_ref[0] < reset_rise)
      wait_cycles(4);
    for (int bank = 2; bank < BANKS; bank++)
      touch(0, bank, 5);
    wait_drain(3000);

    start = cycle;
    push_config(0, P_BUDGET, 0, 0);
    m = new_request(0, 0, 7, 0, 1'b0);
    b = new_request(0, 1, 9, 1, 1'b0);
    push_request(0, m, 20);
    push_request(0, b, 0);
    all = '{m, b};
    for (int i = 0; i < 900; i++) begin
      if (i == 300) begin
        m2 = new_request(0, 0, 11, 2, 1'b0);
        push_request(0, m2, 0);
        all.push_back(m2);
      end
      id = new_request(0, 2 + i % (BANKS - 2), 5, i % 256, 1'b0);
      push_request(0, id, 0);
      all.push_back(id);
    end

    // stops of stream 0 longer than 24 edges
    low = 0;
    sent = 1'b0;
    stuck = 1'b0;
    restored_at = NEVER;
    accepts_before = config_accepts;
    limit = cycle + 8000;
    while (cycle < limit && !stuck && !(stream_data[0].size() == 0 && !req_valid[0])) begin
      @(negedge clk_core);
      if (req_valid[0] && !req0_ready)
        low++;
      else begin
        if (low >= 24) begin
          stop_from.push_back(cycle - low);
          stop_to.push_back(cycle);
        end
        low = 0;
      end
      stuck = low > HOLD_LIMIT + 100;
      if (!sent && (early ? stop_from.size() == 1 && low == 200 : stop_to.size() == 2)) begin
        push_config(1, P_BUDGET, 127, 0);
        sent = 1'b1;
      end
      if (sent && restored_at == NEVER && config_accepts != accepts_before)
        restored_at = cycle;
    end
    taken = 0;
    foreach (all[i])
      if (req_state[all[i]] != WAITING)
        taken++;
    if (stuck)
      fail($sformatf("%s: stream 0 stopped at %0d for more than HOLD_LIMIT + 100 edges with %0d of %0d requests taken; a hold ends after HOLD_LIMIT",
                     name, cycle - low, taken, all.size()));
    if (stop_from.size() < 2 && !stuck)
      fail($sformatf("%s: stream 0 stopped %0d times for the %0d requests behind M, M2 among them; stamping must stop SEQ_HOLD requests after each of M and M2",
                     name, stop_from.size(), all.size()));
    if (!sent)
      push_config(1, P_BUDGET, 127, 0);
    limit = cycle + 200;
    while (restored_at == NEVER && cycle < limit) begin
      @(negedge clk_core);
      if (config_accepts != accepts_before)
        restored_at = cycle;
    end
    if (restored_at == NEVER) begin
      fail($sformatf("%s: act_budget 127 on stream 1 not taken", name));
      free_block();
      return;
    end
    flush_streams();
    wait_drain(4000);

    // each stop comes SEQ_HOLD requests after its miss and lasts HOLD_LIMIT
    stops = "";
    after_miss = '{0, 0};
    for (int k = 0; k < stop_from.size(); k++) begin
      stops = {stops, $sformatf(" %0d to %0d", stop_from[k], stop_to[k])};
      if (stop_to[k] - stop_from[k] > HOLD_LIMIT + 40)
        fail($sformatf("%s: stream 0 stopped from %0d to %0d, longer than a hold", name, stop_from[k], stop_to[k]));
    end
    for (int k = 0; k < 2 && k < stop_from.size(); k++) begin
      after_miss[k] = 0;
      foreach (all[i])
        if (req_state[all[i]] != WAITING && req_arrival[all[i]] > req_arrival[k == 0 ? m : m2]
            && req_arrival[all[i]] <= stop_from[k])
          after_miss[k]++;
      if (after_miss[k] < SEQ_HOLD - 1 || after_miss[k] > SEQ_HOLD + 26)
        fail($sformatf("%s: stream 0 stopped at %0d after %0d requests behind %s, expected %0d to %0d",
                       name, stop_from[k], after_miss[k], k == 0 ? "M" : "M2", SEQ_HOLD - 1, SEQ_HOLD + 26));
      if ((k == 0 || !early) && stop_to[k] - stop_from[k] < HOLD_LIMIT - 40)
        fail($sformatf("%s: stream 0 stopped only from %0d to %0d behind %s, which could not issue under a zero budget",
                       name, stop_from[k], stop_to[k], k == 0 ? "M" : "M2"));
    end
    check_act_order(name, '{m, b, m2}, restored_at);
    overtakes = check_column_order(name, all);
    free_block();
    $display("CASE %s: stops%s, %0d and %0d requests behind M and M2 before the first two, act_budget 127 at %0d, ACTs %0d %0d %0d, M B M2 issued at%s, %0d overtaken",
             name, stops, after_miss[0], after_miss[1], restored_at, act_after(0, 0, 7, restored_at),
             act_after(0, 1, 9, restored_at), act_after(0, 0, 11, restored_at), issue_list('{m, b, m2}), overtakes);
  endtask

  // behind_closed, shortened, in one channel that was refreshed lately, so that its rows stay
  // open. Under a zero budget M (bank 0) and B (bank 1) wait as row misses with 260 row hits
  // behind them on stream 0; the first stop must come SEQ_HOLD requests after M and last
  // HOLD_LIMIT, which closes M's epoch. M2, a miss to another row of bank 0, then queues behind
  // M with 260 hits behind it, and stamping must stop again SEQ_HOLD requests after M2, though
  // M2 is not a head. Stream 1 restores the budget 24 edges into that second stop. The ACTs go
  // to M, B and M2 in turn, and no request leaves while an older one is a ready head.
  task automatic case_behind_closed_in(int c);
    int m;
    int b;
    int m2;
    int id;
    int all [$];
    longint stop_from [$];
    longint stop_to [$];
    int after_miss [2];
    int low;
    int accepts_before;
    int taken;
    int overtakes;
    longint limit;
    longint restored_at;
    bit sent;
    bit stuck;
    string name;
    string stops;
    name = $sformatf("behind_closed channel %0d", c);
    for (int bank = 2; bank < BANKS; bank++)
      touch(c, bank, 5);
    wait_drain(3000);
    configure(P_BUDGET, 0);
    m = new_request(c, 0, 7, 0, 1'b0);
    b = new_request(c, 1, 9, 1, 1'b0);
    push_request(0, m, 0);
    push_request(0, b, 0);
    all = '{m, b};
    for (int i = 0; i < 520; i++) begin
      if (i == 260) begin
        m2 = new_request(c, 0, 11, 2, 1'b0);
        push_request(0, m2, 0);
        all.push_back(m2);
      end
      id = new_request(c, 2 + i % (BANKS - 2), 5, i % 256, 1'b0);
      push_request(0, id, 0);
      all.push_back(id);
    end

    // stops of stream 0 longer than 24 edges
    low = 0;
    sent = 1'b0;
    stuck = 1'b0;
    restored_at = NEVER;
    accepts_before = config_accepts;
    limit = cycle + 6000;
    while (cycle < limit && !stuck && !(stream_data[0].size() == 0 && !req_valid[0])) begin
      @(negedge clk_core);
      if (req_valid[0] && !req0_ready)
        low++;
      else begin
        if (low >= 24) begin
          stop_from.push_back(cycle - low);
          stop_to.push_back(cycle);
        end
        low = 0;
      end
      stuck = low > HOLD_LIMIT + 100;
      if (!sent && stop_from.size() == 1 && low == 24) begin
        push_config(1, P_BUDGET, 127, 0);
        sent = 1'b1;
      end
      if (sent && restored_at == NEVER && config_accepts != accepts_before)
        restored_at = cycle;
    end
    taken = 0;
    foreach (all[i])
      if (req_state[all[i]] != WAITING)
        taken++;
    if (stuck)
      fail($sformatf("%s: stream 0 stopped at %0d for more than HOLD_LIMIT + 100 edges with %0d of %0d requests taken; a hold ends after HOLD_LIMIT",
                     name, cycle - low, taken, all.size()));
    if (stop_from.size() < 2 && !stuck)
      fail($sformatf("%s: stream 0 stopped %0d times for the %0d requests behind M, M2 among them; stamping must stop SEQ_HOLD requests after each of M and M2",
                     name, stop_from.size(), all.size()));
    if (!sent)
      push_config(1, P_BUDGET, 127, 0);
    limit = cycle + 200;
    while (restored_at == NEVER && cycle < limit) begin
      @(negedge clk_core);
      if (config_accepts != accepts_before)
        restored_at = cycle;
    end
    if (restored_at == NEVER) begin
      fail($sformatf("%s: act_budget 127 on stream 1 not taken", name));
      free_block();
      return;
    end
    flush_streams();
    wait_drain(4000);

    // each stop comes SEQ_HOLD requests after its miss, and the first lasts HOLD_LIMIT
    stops = "";
    after_miss = '{0, 0};
    for (int k = 0; k < stop_from.size(); k++) begin
      stops = {stops, $sformatf(" %0d to %0d", stop_from[k], stop_to[k])};
      if (stop_to[k] - stop_from[k] > HOLD_LIMIT + 40)
        fail($sformatf("%s: stream 0 stopped from %0d to %0d, longer than a hold", name, stop_from[k], stop_to[k]));
    end
    for (int k = 0; k < 2 && k < stop_from.size(); k++) begin
      foreach (all[i])
        if (req_state[all[i]] != WAITING && req_arrival[all[i]] > req_arrival[k == 0 ? m : m2]
            && req_arrival[all[i]] <= stop_from[k])
          after_miss[k]++;
      if (after_miss[k] < SEQ_HOLD - 1 || after_miss[k] > SEQ_HOLD + 26)
        fail($sformatf("%s: stream 0 stopped at %0d after %0d requests behind %s, expected %0d to %0d",
                       name, stop_from[k], after_miss[k], k == 0 ? "M" : "M2", SEQ_HOLD - 1, SEQ_HOLD + 26));
      if (k == 0 && stop_to[k] - stop_from[k] < HOLD_LIMIT - 40)
        fail($sformatf("%s: stream 0 stopped only from %0d to %0d behind M, which could not issue under a zero budget",
                       name, stop_from[k], stop_to[k]));
    end
    check_act_order(name, '{m, b, m2}, restored_at);
    overtakes = check_column_order(name, all);
    free_block();
    $display("CASE %s: stops%s, %0d and %0d requests behind M and M2 before the first two, act_budget 127 at %0d, M B M2 issued at%s, %0d overtaken",
             name, stops, after_miss[0], after_miss[1], restored_at, issue_list('{m, b, m2}), overtakes);
  endtask

  // behind_closed in channels 1 to 7 (channel 0 has the full case in run stamp), each soon
  // after its own refresh, with no reset between them
  task automatic run_behind();
    bit done [CHANNELS];
    int c;
    longint due;
    set_timing(12, 12, 27, 39, 4, 16, 2, 6, 12, 6, 6240, 208, 127, 16);
    wait_reset_prea();
    for (int i = 0; i < CHANNELS; i++)
      done[i] = i == 0;
    for (int n = 1; n < CHANNELS; n++) begin
      c = -1;
      while (c < 0) begin
        for (int i = 0; i < CHANNELS; i++) begin
          due = (t_ref[i] == NEVER || t_ref[i] < reset_rise) ? NEVER : t_ref[i] + 6240;
          if (!done[i] && due != NEVER && due > cycle + 2600 && c < 0)
            c = i;
        end
        if (c < 0)
          wait_cycles(50);
      end
      done[c] = 1'b1;
      case_behind_closed_in(c);
    end
  endtask

  // Closed epochs under a zero budget. Each round sends a row miss to a bank of its own of
  // channel 1 (bank 0, then 1, and so on) and 260 row hits to its open banks 6 to 23 on stream 0.
  // Each miss stops stamping SEQ_HOLD requests later, and after HOLD_LIMIT the channel takes
  // requests again with one more closed epoch. Only five holds fit between two refreshes (tREFI
  // is at most 6240), so the 15 live closed epochs at which a channel stops taking pushes are out
  // of reach. After the refresh nothing issues, the places fill and stream 0 stops. Channel 1 is
  // used because its first refresh after reset does not wait for the reset's precharge-all. Once
  // stream 0 has not moved for HOLD_LIMIT / 2 edges after that refresh, stream 1 sends reads for
  // channel 5 and act_budget 127, which must be taken. The oldest request of each bank then gets
  // its ACT in arrival order, every request issues, and no request leaves while an older one is
  // a ready head.
  task automatic case_closed_epochs();
    int c;
    int rounds;
    int made;
    int hits;
    int id;
    int misses [$];
    int all [$];
    int heads [$];
    int side [$];
    longint stop_from [$];
    longint stop_to [$];
    int stop_count [$];
    int low;
    int count;
    int last_miss;
    int held;
    int runs_out;
    int overtakes;
    longint start;
    longint limit;
    longint stuck_at;
    longint restored_at;
    bit stuck;
    string counts;
    c = 1;
    rounds = 6;
    fresh_start(12, 12, 27, 39, 4, 16, 2, 6, 12, 6, 6240, 208, 127, 16);
    while (t_ref[c] == NEVER || t_ref[c] < reset_rise)
      wait_cycles(4);
    for (int bank = rounds; bank < BANKS; bank++)
      touch(c, bank, 5);
    wait_drain(3000);

    // rounds are queued as stream 0 runs short, to keep the tags in use below TAGS
    start = cycle;
    push_config(0, P_BUDGET, 0, 0);
    made = 0;
    hits = 0;
    low = 0;
    stuck = 1'b0;
    limit = cycle + 12000;
    while (cycle < limit && !stuck && !(made == rounds && stream_data[0].size() == 0 && !req_valid[0])) begin
      if (made < rounds && stream_data[0].size() < 40) begin
        misses.push_back(new_request(c, made, 400 + made, 0, 1'b0));
        push_request(0, misses[made], made == 0 ? 20 : 0);
        all.push_back(misses[made]);
        for (int i = 0; i < 260; i++) begin
          id = new_request(c, rounds + hits % (BANKS - rounds), 5, hits % 256, 1'b0);
          push_request(0, id, 0);
          all.push_back(id);
          hits++;
        end
        made++;
      end
      @(negedge clk_core);
      if (req_valid[0] && !req0_ready)
        low++;
      else begin
        if (low >= 24) begin
          stop_from.push_back(cycle - low);
          stop_to.push_back(cycle);
        end
        low = 0;
      end

      // requests taken since the last miss that went in
      if (low == 24) begin
        last_miss = -1;
        foreach (misses[k])
          if (req_state[misses[k]] != WAITING)
            last_miss = misses[k];
        count = 0;
        foreach (all[i])
          if (last_miss >= 0 && req_state[all[i]] != WAITING && req_arrival[all[i]] > req_arrival[last_miss])
            count++;
        stop_count.push_back(count);
      end
      // a stop that began after the channel's refresh is not waited out, to keep the misses
      // inside AGE_LIMIT
      stuck = low > HOLD_LIMIT + 50 || (low > HOLD_LIMIT / 2 && t_ref[c] > start && cycle - low > t_ref[c]);
    end
    stuck_at = cycle - low;
    held = 0;
    foreach (all[i])
      if (req_state[all[i]] != WAITING)
        held++;
    if (!stuck)
      fail($sformatf("closed_epochs: stream 0 took %0d of %0d requests and did not stop after channel %0d's refresh at %0d closed its hit banks",
                     held, all.size(), c, t_ref[c]));

    // the packet goes behind reads for another channel, which has room
    for (int b = 0; b < BANKS; b++)
      if (bank_head(c, b) >= 0 && !bank_open[c][b])
        heads.push_back(bank_head(c, b));
    for (int i = 0; i < 4; i++) begin
      side.push_back(new_request(5, i, 44, 1 + i, 1'b0));
      push_request(1, side[i], 0);
    end
    send_config(1, P_BUDGET, 127, 40, restored_at);
    if (restored_at == NEVER) begin
      fail($sformatf("closed_epochs: act_budget 127 on stream 1 behind 4 reads for channel 5 not taken in 40 edges while stream 0 waited for channel %0d (stopped since %0d)",
                     c, stuck_at));
      free_block();
      return;
    end
    flush_streams();
    wait_drain(6000);

    // every stop before the last one is a hold that ran out
    counts = "";
    runs_out = 0;
    for (int k = 0; k < stop_from.size(); k++) begin
      counts = {counts, $sformatf(" %0d", k < stop_count.size() ? stop_count[k] : -1)};
      if (stop_to[k] - stop_from[k] > HOLD_LIMIT + 40)
        fail($sformatf("closed_epochs: stream 0 stopped from %0d to %0d, longer than a hold", stop_from[k], stop_to[k]));
      else if (stop_to[k] - stop_from[k] >= HOLD_LIMIT - 40)
        runs_out++;
      if (k < stop_count.size() && (stop_count[k] < SEQ_HOLD - 1 || stop_count[k] > SEQ_HOLD + 26))
        fail($sformatf("closed_epochs: stream 0 stopped at %0d after %0d requests behind the last miss, expected %0d to %0d",
                       stop_from[k], stop_count[k], SEQ_HOLD - 1, SEQ_HOLD + 26));
    end
    if (runs_out < 5)
      fail($sformatf("closed_epochs: %0d holds ran out before stream 0 stopped at %0d, expected 5 around channel %0d's refresh",
                     runs_out, stuck_at, c));
    check_act_order("closed_epochs", heads, restored_at);
    overtakes = check_column_order("closed_epochs", all);
    free_block();
    $display("CASE closed_epochs: %0d holds ran out (stops after%s requests behind their miss, the last ending %0d), channel %0d REF at %0d, stream 0 stopped at %0d with %0d of %0d taken, act_budget 127 at %0d, %0d bank heads got their ACTs, misses issued at%s, %0d overtaken",
             runs_out, counts, stop_to.size() > 0 ? stop_to[stop_to.size() - 1] : NEVER, c, t_ref[c], stuck_at, held,
             all.size(), restored_at, heads.size(), issue_list(misses), overtakes);
  endtask

  // Refresh under a zero budget. Misses wait in the odd channels, each raising an ACT that is
  // denied, and the even channels stay empty. A REF of an odd channel must leave an eighth of
  // tREFI after the even channel before it, as if no ACT had been raised.
  task automatic case_refresh_after_denial();
    longint start;
    longint stop;
    longint previous;
    int checked;
    int late;
    int late_in_channel;
    int interval;
    int refs [CHANNELS];
    fresh_start(12, 4, 8, 96, 5, 24, 2, 6, 12, 6, 512, 64, 0, 16);
    interval = param_now(P_TREFI, cycle);
    for (int c = 1; c < CHANNELS; c += 2)
      for (int i = 0; i < 4; i++)
        push_request(c / 4, new_request(c, $urandom_range(BANKS - 1), $urandom_range(32767), i, 1'b0), 0);

    // the first two rounds after reset follow the reset's own PREA and REF
    start = reset_rise + 1000;
    stop = reset_rise + 1700;
    traffic_until(stop);
    checked = 0;
    late = 0;
    for (int c = 1; c < CHANNELS; c += 2) begin
      refs[c] = 0;
      late_in_channel = 0;
      foreach (row_log[c][i])
        if (row_log[c][i].at >= start && row_log[c][i].at < stop && row_log[c][i].op == ROW_REF) begin
          refs[c]++;
          previous = NEVER;
          foreach (row_log[c - 1][j])
            if (row_log[c - 1][j].op == ROW_REF && row_log[c - 1][j].at <= row_log[c][i].at
                && row_log[c - 1][j].at > row_log[c][i].at - interval / 2)
              previous = row_log[c - 1][j].at;
          if (previous == NEVER)
            continue;
          checked++;
          if (row_log[c][i].at != previous + interval / 8) begin
            if (late_in_channel == 0)
              fail($sformatf("refresh_after_denial: channel %0d REF at %0d, %0d cycles after idle channel %0d's, an eighth of tREFI is %0d; an ACT that was denied and taken out again must not hold the REF (tRC %0d)",
                             c, row_log[c][i].at, row_log[c][i].at - previous, c - 1, interval / 8, param_now(P_TRC, row_log[c][i].at)));
            late_in_channel++;
            late++;
          end
        end
      if (refs[c] == 0)
        fail($sformatf("refresh_after_denial: channel %0d made no REF in %0d cycles of tREFI %0d", c, stop - start, interval));
    end
    configure(P_BUDGET, 20);
    wait_drain(2000);
    $display("CASE refresh_after_denial: %0d REFs of starved channels checked against the idle channel before each, %0d late",
             checked, late);
  endtask

  // One ACT leaves about 40 cycles before channel 3's refresh is due, and with `misses` at 2
  // a second miss keeps raising an ACT that is denied and cancelled when the refresh comes.
  // The REF must wait tRC after the ACT that left, and nothing more. This follows the timing
  // set of case_refresh_after_denial. Of two REFs, the first closes any open bank, so the
  // second falls on the channel's own refresh slot and gives the next one.
  task automatic case_refresh_after_act(int misses);
    int ids [$];
    longint start;
    longint due;
    longint act_at;
    longint prea_at;
    longint ref_at;
    longint expected;
    int trc;
    int trp;
    trc = param_now(P_TRC, cycle);
    trp = param_now(P_TRP, cycle);
    configure(P_BUDGET, 0);
    for (int k = 0; k < 2; k++) begin
      start = cycle;
      while (t_ref[3] < start)
        @(negedge clk_core);
    end
    due = t_ref[3] + param_now(P_TREFI, cycle);
    ids.push_back(new_request(3, 2, 300, 0, 1'b0));
    if (misses > 1)
      ids.push_back(new_request(3, 9, 301, 1, 1'b0));
    foreach (ids[i])
      push_request(0, ids[i], 0);
    while (cycle < due - 52)
      @(negedge clk_core);
    // a budget of one over the window lets exactly one ACT through
    push_config(0, P_BUDGET, 1, 0);
    push_config(0, P_BUDGET, 0, 20);
    traffic_until(due + 300);
    act_at = NEVER;
    prea_at = NEVER;
    ref_at = NEVER;
    foreach (row_log[3][i])
      if (row_log[3][i].at > due - 100) begin
        if (row_log[3][i].op == ROW_ACT && act_at == NEVER)
          act_at = row_log[3][i].at;
        if (row_log[3][i].op == ROW_PREA && prea_at == NEVER)
          prea_at = row_log[3][i].at;
        if (row_log[3][i].op == ROW_REF && ref_at == NEVER)
          ref_at = row_log[3][i].at;
      end
    if (act_at == NEVER || act_at >= due || prea_at == NEVER || ref_at == NEVER) begin
      fail($sformatf("refresh_after_act with %0d misses: ACT %0d, PREA %0d and REF %0d around the refresh due for %0d",
                     misses, act_at, prea_at, ref_at, due));
    end else begin
      expected = row_slot(max3(act_at + trc, prea_at + trp, 0));
      if (ref_at < act_at + trc)
        fail($sformatf("refresh_after_act with %0d misses: REF at %0d, %0d cycles after the ACT at %0d that left, tRC %0d",
                       misses, ref_at, ref_at - act_at, act_at, trc));
      else if (ref_at != expected)
        fail($sformatf("refresh_after_act with %0d misses: REF at %0d, the first row slot that tRC after the ACT at %0d and tRP after the PREA at %0d allow is %0d; a denied and cancelled ACT must not hold it",
                       misses, ref_at, act_at, prea_at, expected));
      if (prea_at != due)
        fail($sformatf("refresh_after_act with %0d misses: PREA at %0d, the refresh's first row slot is %0d; the decision edge of a cancelled ACT must still choose the PREA",
                       misses, prea_at, due));
    end
    configure(P_BUDGET, 20);
    wait_drain(2000);
    $display("CASE refresh_after_act with %0d misses: ACT %0d, refresh slot %0d, PREA %0d, REF %0d (%0d after the ACT)",
             misses, act_at, due, prea_at, ref_at, ref_at - act_at);
  endtask

  task automatic stalls_held_stream();
    case_held_stream(1, 0);
    case_held_stream(0, 1);
    case_refresh_staging();
    for (int pass = 0; pass < 2; pass++)
      case_crossed_streams(1 - pass, pass, pass ? 3 : 1, pass ? 3 : 8);
    case_paired_arrivals();
  endtask

  task automatic stalls_starved_miss();
    case_starved_miss(1'b0);
    case_starved_miss(1'b1);
    for (int pass = 0; pass < 2; pass++)
      case_trailing_order(pass ? 1500 : 200);
  endtask

  task automatic stalls_refresh();
    case_refresh_after_denial();
    case_refresh_after_act(1);
    case_refresh_after_act(2);
  endtask

  // All of the above on their own, which the directed, stamp and budget runs each take a part of
  task automatic run_stalls();
    stalls_held_stream();
    stalls_starved_miss();
    stalls_refresh();
  endtask

  // Summary and verdict
  function automatic void finish_run();
    finished = 1'b1;
    foreach (first_after_reset[i])
      if (req_state[first_after_reset[i]] != ISSUED)
        fail($sformatf("the access taken in the first cycle after reset (channel %0d tag %0d, accepted %0d) did not issue",
                       req_chan[first_after_reset[i]], req_tag[first_after_reset[i]], req_arrival[first_after_reset[i]]));
    $display("requests: %0d accepted, %0d issued, %0d dropped by %0d resets, %0d configuration packets",
             accepted_total, issued_total, lost_total, reset_count, config_accepts);
    $display("commands: %0d ACT, %0d PRE, %0d PREA, %0d REF, %0d RD, %0d WR", count_act, count_pre, count_prea,
             count_ref, count_rd, count_wr);
    $display("divider phase check: 16 divided clocks against the bond-side model, %0d clock-cycles, %0d edges, %0d realignments, %0d mismatches: %s",
             phase_cycles, phase_edges, phase_realigns, phase_errors, (phase_errors == 0 && phase_cycles > 0) ? "PASS" : "FAIL");
    if (phase_cycles == 0)
      fail("divider phase check compared nothing");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Watchdog and error limit
  longint watchdog_cycles = 40000;

  always @(negedge clk_core)
    if (!finished && (cycle > watchdog_cycles || errors >= max_errors)) begin
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_channel=%d", trace_channel));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "one_bank": run_one_bank();
      "directed": run_directed();
      "reset": run_reset();
      "sync": run_sync();
      "budget": run_budget();
      "config": run_config();
      "stamp": run_stamp();
      "timing": run_timing();
      "shift": run_shift();
      "behind": run_behind();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain(4000);
    wait_cycles(20);
    finish_run();
  end
endmodule
