// Request decode and take decision for the two streams, feeding one lane per channel.
// Arrival order is kept within each channel only. Each stream offers its two
// waiting requests, and one of them is taken when its channel has room and no
// older request for the same channel, in either stream, stays behind. A
// request that waits for a full channel therefore holds only younger requests
// for that channel. A lane judges room on a fill that already counts the
// requests in our lane input registers.
module address_mapper
  import mce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CHANNELS-1:0]        lane_rst_n,
  input  logic                       scan_enable,

  input  logic [1:0]                 stored_0,
  input  logic                       arriving_0,
  output logic [1:0]                 older_waiting_0,
  input  logic [1:0]                 entry_valid_0,
  input  logic [1:0][1:0]            entry_older_0,
  input  logic [1:0][63:0]           entry_packet_0,
  output logic [1:0]                 take_0,
  input  logic [1:0]                 stored_1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       arriving_1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 older_waiting_1,
  input  logic [1:0]                 entry_valid_1,
  input  logic [1:0][1:0]            entry_older_1,
  input  logic [1:0][63:0]           entry_packet_1,
  output logic [1:0]                 take_1,

  input  logic [CHANNELS-1:0]        seq_hold,
  input  logic [CHANNELS-1:0]        pop_valid,
  input  logic [CHANNELS-1:0][BANK_W-1:0] pop_bank,
  output logic [CHANNELS-1:0]        push_valid,
  output logic [CHANNELS-1:0][BANK_W-1:0] push_bank,

  output logic [CHANNELS-1:0]        sram_wen,
  output logic [CHANNELS-1:0][QADDR_W-1:0] sram_waddr,
  output logic [CHANNELS-1:0][63:0]  sram_wdata
);

  localparam int INDEX_W = $clog2(BANKS);

  // Older requests of the other stream
  // A request in a port's input register was accepted on the last edge. The
  // other stream's stored requests came before it, and so does stream 0's
  // request of the same edge for stream 1.
  assign older_waiting_0 = stored_1;
  assign older_waiting_1 = stored_0 + 2'(arriving_0);

  // Decode, entry k = 2 * stream + place, place 0 the older
  logic [63:0] packet [4];
  logic [CHAN_W-1:0] target [4];
  logic [INDEX_W-1:0] bank [4];
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload [4];
  logic [1:0] older [4];
  logic [3:0] valid;

  assign packet[0] = entry_packet_0[0];
  assign packet[1] = entry_packet_0[1];
  assign packet[2] = entry_packet_1[0];
  assign packet[3] = entry_packet_1[1];
  assign older[0] = entry_older_0[0];
  assign older[1] = entry_older_0[1];
  assign older[2] = entry_older_1[0];
  assign older[3] = entry_older_1[1];
  assign valid = {entry_valid_1, entry_valid_0};

  for (genvar k = 0; k < 4; k++) begin : gen_decode
    assign target[k] = packet[k][PKT_CHAN_LSB +: CHAN_W];
    assign bank[k] = INDEX_W'(packet[k][PKT_BANK_LSB +: BANK_W] % BANK_W'(BANKS));
    assign payload[k] = {packet[k][PKT_WRITE], packet[k][PKT_TAG_LSB +: TAG_W],
                         packet[k][PKT_ROW_LSB +: ROW_W], packet[k][PKT_COL_LSB +: COL_W]};
  end

  // Lane room
  logic [CHANNELS-1:0][2:0] fill;
  logic [CHANNELS-1:0] room_one;
  logic [CHANNELS-1:0] room_two;

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      room_one[index] = fill[index] <= 3'd3;
      room_two[index] = fill[index] <= 3'd2;
    end
  end

  // Order within a channel
  // The lead stream holds the oldest waiting request. It takes its oldest
  // request that has room and no older request to the same channel left in
  // either stream, reading room directly to keep the decision free of loops.
  // The other stream then does the same, except that an older request the
  // lead takes on this edge no longer holds it back.
  logic [3:0] first_of_channel;
  logic [7:0] same_as_other;
  logic [3:0] room_one_for;
  logic [3:0] room_two_for;
  logic [3:0] strict_ready;
  logic [3:0] follow_ready_for;

  for (genvar k = 0; k < 4; k++) begin : gen_order
    localparam int OTHER_FIRST = k < 2 ? 2 : 0;

    if (k % 2 == 0) begin : gen_older_place
      assign first_of_channel[k] = 1'b1;
    end else begin : gen_younger_place
      assign first_of_channel[k] = !(valid[k - 1] && target[k - 1] == target[k]);
    end

    for (genvar m = 0; m < 2; m++) begin : gen_other
      assign same_as_other[2 * k + m] = 2'(m) < older[k] && target[OTHER_FIRST + m] == target[k];
    end

    assign room_one_for[k] = room_one[target[k]];
    assign room_two_for[k] = room_two[target[k]];
    assign strict_ready[k] = valid[k] && first_of_channel[k] && same_as_other[2 * k +: 2] == 2'b00
                          && room_one_for[k];
  end

  logic lead;
  logic [1:0] lead_ready;
  logic [1:0] lead_pick;
  logic lead_took;
  logic [CHAN_W-1:0] lead_channel;
  logic [1:0] follow_ready;
  logic [1:0] follow_pick;

  assign lead = !(valid[0] && older[0] == 2'd0);
  assign lead_ready = lead ? strict_ready[3:2] : strict_ready[1:0];
  assign lead_pick = lead_ready[0] ? 2'b01 : {lead_ready[1], 1'b0};
  assign lead_took = |lead_ready;
  assign lead_channel = lead ? (lead_ready[0] ? target[2] : target[3])
                             : (lead_ready[0] ? target[0] : target[1]);

  for (genvar k = 0; k < 4; k++) begin : gen_follow
    assign follow_ready_for[k] = valid[k] && first_of_channel[k]
                              && (same_as_other[2 * k +: 2] & ~lead_pick) == 2'b00
                              && (lead_took && lead_channel == target[k] ? room_two_for[k] : room_one_for[k]);
  end

  assign follow_ready = lead ? follow_ready_for[1:0] : follow_ready_for[3:2];
  assign follow_pick = follow_ready[0] ? 2'b01 : {follow_ready[1], 1'b0};
  assign take_0 = lead ? follow_pick : lead_pick;
  assign take_1 = lead ? lead_pick : follow_pick;

  // Lane input registers, the older request first
  // Either may be empty, and a lane writes a lone second request like a first.
  // The lead's request is the older one whenever both go to one channel.
  logic staged_first_q;
  logic staged_second_q;
  logic [CHAN_W-1:0] first_channel_q;
  logic [CHAN_W-1:0] second_channel_q;
  logic [INDEX_W-1:0] first_bank_q;
  logic [INDEX_W-1:0] second_bank_q;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] first_payload_q;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] second_payload_q;
  logic [1:0] lead_entry;
  logic [1:0] follow_entry;

  assign lead_entry = {lead, !lead_ready[0]};
  assign follow_entry = {!lead, !follow_ready[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_first_q <= 1'b0;
      staged_second_q <= 1'b0;
    end else begin
      staged_first_q <= lead_took;
      staged_second_q <= |follow_ready;
    end
  end

  // The data registers load every cycle, so the take decision only has to
  // reach the two valid bits and the entry selects.
  always_ff @(posedge clk) begin
    first_channel_q <= target[lead_entry];
    first_bank_q <= bank[lead_entry];
    first_payload_q <= payload[lead_entry];
    second_channel_q <= target[follow_entry];
    second_bank_q <= bank[follow_entry];
    second_payload_q <= payload[follow_entry];
  end

  // Channel lanes
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lane
    mapper_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[channel]),
      .scan_enable(scan_enable),
      .push_0(staged_first_q && first_channel_q == CHAN_W'(channel)),
      .bank_0(first_bank_q),
      .payload_0(first_payload_q),
      .push_1(staged_second_q && second_channel_q == CHAN_W'(channel)),
      .bank_1(second_bank_q),
      .payload_1(second_payload_q),
      .fill(fill[channel]),
      .seq_hold(seq_hold[channel]),
      .pop_valid(pop_valid[channel]),
      .pop_bank(pop_bank[channel]),
      .push_valid(push_valid[channel]),
      .push_bank(push_bank[channel]),
      .sram_wen(sram_wen[channel]),
      .sram_waddr(sram_waddr[channel]),
      .sram_wdata(sram_wdata[channel])
    );
  end

endmodule
