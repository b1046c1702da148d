// Brocket-MCE top: request ports, mapper, queue SRAMs, arbiter and the eight partitions
module mce_top
  import mce_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_shift,
  input  logic        rst_n,
  input  logic        div_sync,
  input  logic        test_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0] scan_out,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,

  output logic [23:0] row_cmd_0,
  output logic [15:0] col_cmd_0,
  output logic [9:0]  col_tag_0,
  output logic        row_clk_0,
  output logic        col_clk_0,

  output logic [23:0] row_cmd_1,
  output logic [15:0] col_cmd_1,
  output logic [9:0]  col_tag_1,
  output logic        row_clk_1,
  output logic        col_clk_1,

  output logic [23:0] row_cmd_2,
  output logic [15:0] col_cmd_2,
  output logic [9:0]  col_tag_2,
  output logic        row_clk_2,
  output logic        col_clk_2,

  output logic [23:0] row_cmd_3,
  output logic [15:0] col_cmd_3,
  output logic [9:0]  col_tag_3,
  output logic        row_clk_3,
  output logic        col_clk_3,

  output logic [23:0] row_cmd_4,
  output logic [15:0] col_cmd_4,
  output logic [9:0]  col_tag_4,
  output logic        row_clk_4,
  output logic        col_clk_4,

  output logic [23:0] row_cmd_5,
  output logic [15:0] col_cmd_5,
  output logic [9:0]  col_tag_5,
  output logic        row_clk_5,
  output logic        col_clk_5,

  output logic [23:0] row_cmd_6,
  output logic [15:0] col_cmd_6,
  output logic [9:0]  col_tag_6,
  output logic        row_clk_6,
  output logic        col_clk_6,

  output logic [23:0] row_cmd_7,
  output logic [15:0] col_cmd_7,
  output logic [9:0]  col_tag_7,
  output logic        row_clk_7,
  output logic        col_clk_7
);

  // Clocks, reset and sync. Each top unit has its own reset copy, and each
  // channel's mapper lane and queue SRAM share one.
  localparam int RESET_STREAM_0 = 0;
  localparam int RESET_STREAM_1 = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_MAPPER = 3;
  localparam int RESET_ARBITER = 4;
  localparam int RESET_CHANNEL = 5;
  localparam int TOP_RESETS = RESET_CHANNEL + CHANNELS;

  logic core_clk;
  logic [TOP_RESETS-1:0] top_rst_n;
  logic ports_open;
  logic channel_rst_n;
  logic sync_pulse;
  logic arbiter_sync;
  logic arbiter_freeze;

  clock_reset #(
    .TOP_RESETS(TOP_RESETS)
  ) u_clock_reset (
    .clk_core(clk_core),
    .clk_shift(clk_shift),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .core_clk(core_clk),
    .top_rst_n(top_rst_n),
    .ports_open(ports_open),
    .channel_rst_n(channel_rst_n),
    .sync_pulse(sync_pulse),
    .arbiter_sync(arbiter_sync),
    .arbiter_freeze(arbiter_freeze)
  );

  // Top scan chains are stitched in the flow
  assign scan_out[33:32] = 2'b00;

  // Request streams
  logic [1:0] stored_0;
  logic [1:0] stored_1;
  logic arriving_0;
  logic arriving_1;
  logic [1:0] older_waiting_0;
  logic [1:0] older_waiting_1;
  logic [1:0] entry_valid_0;
  logic [1:0] entry_valid_1;
  logic [1:0][1:0] entry_older_0;
  logic [1:0][1:0] entry_older_1;
  logic [1:0][63:0] entry_packet_0;
  logic [1:0][63:0] entry_packet_1;
  logic [1:0] take_0;
  logic [1:0] take_1;
  logic stream_cfg_valid_0;
  logic stream_cfg_valid_1;
  logic [3:0] stream_cfg_index_0;
  logic [3:0] stream_cfg_index_1;
  logic [15:0] stream_cfg_value_0;
  logic [15:0] stream_cfg_value_1;

  stream_port u_stream_port_0 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_STREAM_0]),
    .scan_enable(scan_enable),
    .open_port(ports_open),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_data(req0_data),
    .older_waiting(older_waiting_0),
    .other_take(take_1),
    .stored(stored_0),
    .arriving(arriving_0),
    .entry_valid(entry_valid_0),
    .entry_older(entry_older_0),
    .entry_packet(entry_packet_0),
    .take(take_0),
    .cfg_valid(stream_cfg_valid_0),
    .cfg_index(stream_cfg_index_0),
    .cfg_value(stream_cfg_value_0)
  );

  stream_port u_stream_port_1 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_STREAM_1]),
    .scan_enable(scan_enable),
    .open_port(ports_open),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_data(req1_data),
    .older_waiting(older_waiting_1),
    .other_take(take_0),
    .stored(stored_1),
    .arriving(arriving_1),
    .entry_valid(entry_valid_1),
    .entry_older(entry_older_1),
    .entry_packet(entry_packet_1),
    .take(take_1),
    .cfg_valid(stream_cfg_valid_1),
    .cfg_index(stream_cfg_index_1),
    .cfg_value(stream_cfg_value_1)
  );

  // Configuration broadcast
  logic cfg_valid;
  logic [3:0] cfg_addr;
  logic [15:0] cfg_data;

  config_unit u_config_unit (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CONFIG]),
    .scan_enable(scan_enable),
    .cfg_valid_0(stream_cfg_valid_0),
    .cfg_index_0(stream_cfg_index_0),
    .cfg_value_0(stream_cfg_value_0),
    .cfg_valid_1(stream_cfg_valid_1),
    .cfg_index_1(stream_cfg_index_1),
    .cfg_value_1(stream_cfg_value_1),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // Queue traffic
  logic [CHANNELS-1:0] q_push_valid;
  logic [CHANNELS-1:0][BANK_W-1:0] q_push_bank;
  logic [CHANNELS-1:0] q_rd_en;
  logic [CHANNELS-1:0][QADDR_W-1:0] q_rd_addr;
  logic [CHANNELS-1:0][63:0] q_rd_data;
  logic [CHANNELS-1:0] q_pop_valid;
  logic [CHANNELS-1:0][BANK_W-1:0] q_pop_bank;
  logic [CHANNELS-1:0] seq_hold;
  logic [CHANNELS-1:0] sram_wen;
  logic [CHANNELS-1:0][QADDR_W-1:0] sram_waddr;
  logic [CHANNELS-1:0][63:0] sram_wdata;

  address_mapper u_address_mapper (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_MAPPER]),
    .lane_rst_n(top_rst_n[RESET_CHANNEL +: CHANNELS]),
    .scan_enable(scan_enable),
    .stored_0(stored_0),
    .arriving_0(arriving_0),
    .older_waiting_0(older_waiting_0),
    .entry_valid_0(entry_valid_0),
    .entry_older_0(entry_older_0),
    .entry_packet_0(entry_packet_0),
    .take_0(take_0),
    .stored_1(stored_1),
    .arriving_1(arriving_1),
    .older_waiting_1(older_waiting_1),
    .entry_valid_1(entry_valid_1),
    .entry_older_1(entry_older_1),
    .entry_packet_1(entry_packet_1),
    .take_1(take_1),
    .seq_hold(seq_hold),
    .pop_valid(q_pop_valid),
    .pop_bank(q_pop_bank),
    .push_valid(q_push_valid),
    .push_bank(q_push_bank),
    .sram_wen(sram_wen),
    .sram_waddr(sram_waddr),
    .sram_wdata(sram_wdata)
  );

  // Activate grants
  logic [CHANNELS-1:0] act_req;
  logic [CHANNELS-1:0] act_grant;

  power_arbiter u_power_arbiter (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_ARBITER]),
    .scan_enable(scan_enable),
    .sync_notice(arbiter_sync),
    .freeze(arbiter_freeze),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .act_req(act_req),
    .act_grant(act_grant)
  );

  // Queue SRAMs
  queue_sram u_queue_sram_0 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 0]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[0]),
    .write_address(sram_waddr[0]),
    .write_data(sram_wdata[0]),
    .read_enable(q_rd_en[0]),
    .read_address(q_rd_addr[0]),
    .read_data(q_rd_data[0])
  );

  queue_sram u_queue_sram_1 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 1]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[1]),
    .write_address(sram_waddr[1]),
    .write_data(sram_wdata[1]),
    .read_enable(q_rd_en[1]),
    .read_address(q_rd_addr[1]),
    .read_data(q_rd_data[1])
  );

  queue_sram u_queue_sram_2 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 2]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[2]),
    .write_address(sram_waddr[2]),
    .write_data(sram_wdata[2]),
    .read_enable(q_rd_en[2]),
    .read_address(q_rd_addr[2]),
    .read_data(q_rd_data[2])
  );

  queue_sram u_queue_sram_3 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 3]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[3]),
    .write_address(sram_waddr[3]),
    .write_data(sram_wdata[3]),
    .read_enable(q_rd_en[3]),
    .read_address(q_rd_addr[3]),
    .read_data(q_rd_data[3])
  );

  queue_sram u_queue_sram_4 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 4]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[4]),
    .write_address(sram_waddr[4]),
    .write_data(sram_wdata[4]),
    .read_enable(q_rd_en[4]),
    .read_address(q_rd_addr[4]),
    .read_data(q_rd_data[4])
  );

  queue_sram u_queue_sram_5 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 5]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[5]),
    .write_address(sram_waddr[5]),
    .write_data(sram_wdata[5]),
    .read_enable(q_rd_en[5]),
    .read_address(q_rd_addr[5]),
    .read_data(q_rd_data[5])
  );

  queue_sram u_queue_sram_6 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 6]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[6]),
    .write_address(sram_waddr[6]),
    .write_data(sram_wdata[6]),
    .read_enable(q_rd_en[6]),
    .read_address(q_rd_addr[6]),
    .read_data(q_rd_data[6])
  );

  queue_sram u_queue_sram_7 (
    .clk(core_clk),
    .rst_n(top_rst_n[RESET_CHANNEL + 7]),
    .scan_enable(scan_enable),
    .write_enable(sram_wen[7]),
    .write_address(sram_waddr[7]),
    .write_data(sram_wdata[7]),
    .read_enable(q_rd_en[7]),
    .read_address(q_rd_addr[7]),
    .read_data(q_rd_data[7])
  );

  // Channel partitions
  mce_channel u_channel_0 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .channel_id(3'd0),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[0]),
    .q_push_bank(q_push_bank[0]),
    .q_rd_en(q_rd_en[0]),
    .q_rd_addr(q_rd_addr[0]),
    .q_rd_data(q_rd_data[0]),
    .q_pop_valid(q_pop_valid[0]),
    .q_pop_bank(q_pop_bank[0]),
    .seq_hold(seq_hold[0]),
    .act_req(act_req[0]),
    .act_grant(act_grant[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_0),
    .col_cmd(col_cmd_0),
    .col_tag(col_tag_0),
    .row_clk(row_clk_0),
    .col_clk(col_clk_0)
  );

  mce_channel u_channel_1 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .channel_id(3'd1),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[1]),
    .q_push_bank(q_push_bank[1]),
    .q_rd_en(q_rd_en[1]),
    .q_rd_addr(q_rd_addr[1]),
    .q_rd_data(q_rd_data[1]),
    .q_pop_valid(q_pop_valid[1]),
    .q_pop_bank(q_pop_bank[1]),
    .seq_hold(seq_hold[1]),
    .act_req(act_req[1]),
    .act_grant(act_grant[1]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_1),
    .col_cmd(col_cmd_1),
    .col_tag(col_tag_1),
    .row_clk(row_clk_1),
    .col_clk(col_clk_1)
  );

  mce_channel u_channel_2 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .channel_id(3'd2),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[2]),
    .q_push_bank(q_push_bank[2]),
    .q_rd_en(q_rd_en[2]),
    .q_rd_addr(q_rd_addr[2]),
    .q_rd_data(q_rd_data[2]),
    .q_pop_valid(q_pop_valid[2]),
    .q_pop_bank(q_pop_bank[2]),
    .seq_hold(seq_hold[2]),
    .act_req(act_req[2]),
    .act_grant(act_grant[2]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_2),
    .col_cmd(col_cmd_2),
    .col_tag(col_tag_2),
    .row_clk(row_clk_2),
    .col_clk(col_clk_2)
  );

  mce_channel u_channel_3 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .channel_id(3'd3),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[3]),
    .q_push_bank(q_push_bank[3]),
    .q_rd_en(q_rd_en[3]),
    .q_rd_addr(q_rd_addr[3]),
    .q_rd_data(q_rd_data[3]),
    .q_pop_valid(q_pop_valid[3]),
    .q_pop_bank(q_pop_bank[3]),
    .seq_hold(seq_hold[3]),
    .act_req(act_req[3]),
    .act_grant(act_grant[3]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_3),
    .col_cmd(col_cmd_3),
    .col_tag(col_tag_3),
    .row_clk(row_clk_3),
    .col_clk(col_clk_3)
  );

  mce_channel u_channel_4 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .channel_id(3'd4),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[4]),
    .q_push_bank(q_push_bank[4]),
    .q_rd_en(q_rd_en[4]),
    .q_rd_addr(q_rd_addr[4]),
    .q_rd_data(q_rd_data[4]),
    .q_pop_valid(q_pop_valid[4]),
    .q_pop_bank(q_pop_bank[4]),
    .seq_hold(seq_hold[4]),
    .act_req(act_req[4]),
    .act_grant(act_grant[4]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_4),
    .col_cmd(col_cmd_4),
    .col_tag(col_tag_4),
    .row_clk(row_clk_4),
    .col_clk(col_clk_4)
  );

  mce_channel u_channel_5 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .channel_id(3'd5),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[5]),
    .q_push_bank(q_push_bank[5]),
    .q_rd_en(q_rd_en[5]),
    .q_rd_addr(q_rd_addr[5]),
    .q_rd_data(q_rd_data[5]),
    .q_pop_valid(q_pop_valid[5]),
    .q_pop_bank(q_pop_bank[5]),
    .seq_hold(seq_hold[5]),
    .act_req(act_req[5]),
    .act_grant(act_grant[5]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_5),
    .col_cmd(col_cmd_5),
    .col_tag(col_tag_5),
    .row_clk(row_clk_5),
    .col_clk(col_clk_5)
  );

  mce_channel u_channel_6 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .channel_id(3'd6),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[6]),
    .q_push_bank(q_push_bank[6]),
    .q_rd_en(q_rd_en[6]),
    .q_rd_addr(q_rd_addr[6]),
    .q_rd_data(q_rd_data[6]),
    .q_pop_valid(q_pop_valid[6]),
    .q_pop_bank(q_pop_bank[6]),
    .seq_hold(seq_hold[6]),
    .act_req(act_req[6]),
    .act_grant(act_grant[6]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_6),
    .col_cmd(col_cmd_6),
    .col_tag(col_tag_6),
    .row_clk(row_clk_6),
    .col_clk(col_clk_6)
  );

  mce_channel u_channel_7 (
    .clk_core(core_clk),
    .rst_n(channel_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .channel_id(3'd7),
    .sync_pulse(sync_pulse),
    .q_push_valid(q_push_valid[7]),
    .q_push_bank(q_push_bank[7]),
    .q_rd_en(q_rd_en[7]),
    .q_rd_addr(q_rd_addr[7]),
    .q_rd_data(q_rd_data[7]),
    .q_pop_valid(q_pop_valid[7]),
    .q_pop_bank(q_pop_bank[7]),
    .seq_hold(seq_hold[7]),
    .act_req(act_req[7]),
    .act_grant(act_grant[7]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .row_cmd(row_cmd_7),
    .col_cmd(col_cmd_7),
    .col_tag(col_tag_7),
    .row_clk(row_clk_7),
    .col_clk(col_clk_7)
  );

endmodule
