// Request decode and take decision for the two streams, feeding one lane per channel.
// Arrival order is kept within each channel only. A stream head is taken
// when its channel has room and no older request of the other stream for
// the same channel is left behind, so a stream whose head waits for a full
// channel never stops the other stream's requests for other channels. A lane
// judges room on a fill that already counts the requests in our lane input
// registers.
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
  input  logic                       head_valid_0,
  input  logic [1:0]                 head_older_0,
  input  logic [63:0]                head_packet_0,
  input  logic [2:0]                 entry_valid_0,
  input  logic [2:0][CHAN_W-1:0]     entry_channel_0,
  output logic                       head_take_0,
  input  logic [1:0]                 stored_1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       arriving_1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 older_waiting_1,
  input  logic                       head_valid_1,
  input  logic [1:0]                 head_older_1,
  input  logic [63:0]                head_packet_1,
  input  logic [2:0]                 entry_valid_1,
  input  logic [2:0][CHAN_W-1:0]     entry_channel_1,
  output logic                       head_take_1,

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
  logic [CHAN_W-1:0] channel_0;
  logic [CHAN_W-1:0] channel_1;
  logic [INDEX_W-1:0] bank_0;
  logic [INDEX_W-1:0] bank_1;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload_0;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] payload_1;

  assign channel_0 = head_packet_0[PKT_CHAN_LSB +: CHAN_W];
  assign channel_1 = head_packet_1[PKT_CHAN_LSB +: CHAN_W];
  assign bank_0 = INDEX_W'(head_packet_0[PKT_BANK_LSB +: BANK_W] % BANK_W'(BANKS));
  assign bank_1 = INDEX_W'(head_packet_1[PKT_BANK_LSB +: BANK_W] % BANK_W'(BANKS));
  assign payload_0 = {head_packet_0[PKT_WRITE], head_packet_0[PKT_TAG_LSB +: TAG_W],
                      head_packet_0[PKT_ROW_LSB +: ROW_W], head_packet_0[PKT_COL_LSB +: COL_W]};
  assign payload_1 = {head_packet_1[PKT_WRITE], head_packet_1[PKT_TAG_LSB +: TAG_W],
                      head_packet_1[PKT_ROW_LSB +: ROW_W], head_packet_1[PKT_COL_LSB +: COL_W]};

  // Lane room
  logic [CHANNELS-1:0][2:0] fill;
  logic [CHANNELS-1:0] room_one;
  logic [CHANNELS-1:0] room_two;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      room_one[channel] = fill[channel] <= 3'd3;
      room_two[channel] = fill[channel] <= 3'd2;
    end
  end

  // Order within a channel
  // The older head is the one with no older request in the other stream.
  // The younger head waits only for an older request of the other stream to
  // its own channel, unless that request is the older head and goes too. The
  // older head goes whenever its channel has room, which the blocking terms
  // read directly to keep the decision free of loops.
  logic lead_0;
  logic same_channel;
  logic blocked_0;
  logic blocked_1;
  logic take_0;
  logic take_1;

  assign lead_0 = head_valid_0 && head_older_0 == 2'd0;
  assign same_channel = channel_1 == channel_0;

  always_comb begin
    blocked_0 = 1'b0;
    blocked_1 = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      if (2'(entry) < head_older_0 && entry_valid_1[entry] && entry_channel_1[entry] == channel_0
          && !(entry == 0 && room_one[channel_1]))
        blocked_0 = 1'b1;
      if (2'(entry) < head_older_1 && entry_valid_0[entry] && entry_channel_0[entry] == channel_1
          && !(entry == 0 && room_one[channel_0]))
        blocked_1 = 1'b1;
    end
  end

  // Take decision
  always_comb begin
    take_0 = 1'b0;
    take_1 = 1'b0;
    if (lead_0) begin
      take_0 = room_one[channel_0];
      take_1 = head_valid_1 && !blocked_1 && (take_0 && same_channel ? room_two[channel_1] : room_one[channel_1]);
    end else if (head_valid_1) begin
      take_1 = room_one[channel_1];
      take_0 = head_valid_0 && !blocked_0 && (take_1 && same_channel ? room_two[channel_0] : room_one[channel_0]);
    end
  end

  assign head_take_0 = take_0;
  assign head_take_1 = take_1;

  // Lane input registers, the older request first
  // Either may be empty, and a lane writes a lone second request like a first.
  logic staged_first_q;
  logic staged_second_q;
  logic [CHAN_W-1:0] first_channel_q;
  logic [CHAN_W-1:0] second_channel_q;
  logic [INDEX_W-1:0] first_bank_q;
  logic [INDEX_W-1:0] second_bank_q;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] first_payload_q;
  logic [ENT_SEQ_LSB-1:ENT_COL_LSB] second_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_first_q <= 1'b0;
      staged_second_q <= 1'b0;
    end else begin
      staged_first_q <= lead_0 ? take_0 : take_1;
      staged_second_q <= lead_0 ? take_1 : take_0;
    end
  end

  // The data registers load every cycle, so the take decision only has to
  // reach the two valid bits.
  always_ff @(posedge clk) begin
    if (lead_0) begin
      first_channel_q <= channel_0;
      first_bank_q <= bank_0;
      first_payload_q <= payload_0;
      second_channel_q <= channel_1;
      second_bank_q <= bank_1;
      second_payload_q <= payload_1;
    end else begin
      first_channel_q <= channel_1;
      first_bank_q <= bank_1;
      first_payload_q <= payload_1;
      second_channel_q <= channel_0;
      second_bank_q <= bank_0;
      second_payload_q <= payload_0;
    end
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
