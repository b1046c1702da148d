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

  // Decode
  logic [1:0][1:0][CHAN_W-1:0] target;
  logic [1:0][1:0][INDEX_W-1:0] bank;
  logic [1:0][1:0][ENT_SEQ_LSB-1:ENT_COL_LSB] payload;
  logic [1:0][1:0] valid;
  logic [1:0][1:0][1:0] older;

  assign valid = {entry_valid_1, entry_valid_0};
  assign older = {entry_older_1, entry_older_0};

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      target[0][entry] = entry_packet_0[entry][PKT_CHAN_LSB +: CHAN_W];
      target[1][entry] = entry_packet_1[entry][PKT_CHAN_LSB +: CHAN_W];
      bank[0][entry] = INDEX_W'(entry_packet_0[entry][PKT_BANK_LSB +: BANK_W] % BANK_W'(BANKS));
      bank[1][entry] = INDEX_W'(entry_packet_1[entry][PKT_BANK_LSB +: BANK_W] % BANK_W'(BANKS));
      payload[0][entry] = {entry_packet_0[entry][PKT_WRITE], entry_packet_0[entry][PKT_TAG_LSB +: TAG_W],
                           entry_packet_0[entry][PKT_ROW_LSB +: ROW_W], entry_packet_0[entry][PKT_COL_LSB +: COL_W]};
      payload[1][entry] = {entry_packet_1[entry][PKT_WRITE], entry_packet_1[entry][PKT_TAG_LSB +: TAG_W],
                           entry_packet_1[entry][PKT_ROW_LSB +: ROW_W], entry_packet_1[entry][PKT_COL_LSB +: COL_W]};
    end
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
  logic lead;
  logic [1:0][1:0] first_of_channel;
  logic [1:0][1:0][1:0] same_as_other;
  logic [1:0] lead_ready;
  logic [1:0] lead_pick;
  logic lead_took;
  logic [CHAN_W-1:0] lead_channel;
  logic [1:0] follow_ready;
  logic [1:0] follow_pick;

  assign lead = !(valid[0][0] && older[0][0] == 2'd0);

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      first_of_channel[side][0] = 1'b1;
      first_of_channel[side][1] = !(valid[side][0] && target[side][0] == target[side][1]);
      for (int entry = 0; entry < 2; entry++)
        for (int other = 0; other < 2; other++)
          same_as_other[side][entry][other] = 2'(other) < older[side][entry]
                                            && target[1 - side][other] == target[side][entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++)
      lead_ready[entry] = valid[lead][entry] && first_of_channel[lead][entry]
                       && same_as_other[lead][entry] == 2'b00 && room_one[target[lead][entry]];
    lead_pick = lead_ready[0] ? 2'b01 : {lead_ready[1], 1'b0};
    lead_took = |lead_ready;
    lead_channel = lead_ready[0] ? target[lead][0] : target[lead][1];

    for (int entry = 0; entry < 2; entry++)
      follow_ready[entry] = valid[!lead][entry] && first_of_channel[!lead][entry]
                         && (same_as_other[!lead][entry] & ~lead_pick) == 2'b00
                         && (lead_took && lead_channel == target[!lead][entry]
                             ? room_two[target[!lead][entry]] : room_one[target[!lead][entry]]);
    follow_pick = follow_ready[0] ? 2'b01 : {follow_ready[1], 1'b0};
  end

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
  logic lead_entry;
  logic follow_entry;

  assign lead_entry = !lead_ready[0];
  assign follow_entry = !follow_ready[0];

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
    first_channel_q <= target[lead][lead_entry];
    first_bank_q <= bank[lead][lead_entry];
    first_payload_q <= payload[lead][lead_entry];
    second_channel_q <= target[!lead][follow_entry];
    second_bank_q <= bank[!lead][follow_entry];
    second_payload_q <= payload[!lead][follow_entry];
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
