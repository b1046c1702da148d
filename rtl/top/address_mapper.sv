// Request decode and arrival order across the two streams, feeding one lane per channel.
// Each request leaving a stream port's input register gets the number of
// the edge it arrived on, and requests enter the lanes only in that order,
// stream 0 first on a tie. Both stream heads can go on one edge when the
// younger one is next in line, so the streams keep two a cycle even when
// their arrivals interleave. A lane judges room on a fill that already
// counts the requests in our lane input registers.
module address_mapper
  import mce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CHANNELS-1:0]        lane_rst_n,
  input  logic                       scan_enable,

  input  logic                       arriving_0,
  input  logic                       arriving_1,
  output logic [3:0]                 arrival,

  input  logic                       head_valid_0,
  input  logic [3:0]                 head_arrival_0,
  input  logic                       next_valid_0,
  input  logic [3:0]                 next_arrival_0,
  input  logic [63:0]                head_packet_0,
  output logic                       head_take_0,
  input  logic                       head_valid_1,
  input  logic [3:0]                 head_arrival_1,
  input  logic                       next_valid_1,
  input  logic [3:0]                 next_arrival_1,
  input  logic [63:0]                head_packet_1,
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

  // Arrival numbers
  // At most six requests wait in the two stream ports, and none leaves
  // ahead of an older one, so the numbers in use span fewer than eight
  // and a four-bit count compares safely.
  logic [3:0] arrival_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
    end else if (arriving_0 || arriving_1) begin
      arrival_q <= arrival_q + 1'b1;
    end
  end

  assign arrival = arrival_q;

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

  // Arrival order between the heads
  // The younger head may go on the same edge as the older one only when the
  // older one's port holds nothing else that is due first. On a tie, stream
  // 0's request is due first.
  logic [3:0] head_gap;
  logic [3:0] follow_gap_1;
  logic [3:0] follow_gap_0;
  logic first_0;
  logic follow_1;
  logic follow_0;

  assign head_gap = head_arrival_1 - head_arrival_0;
  assign first_0 = head_gap < 4'd8;
  assign follow_gap_1 = next_arrival_0 - head_arrival_1;
  assign follow_gap_0 = next_arrival_1 - head_arrival_0;
  assign follow_1 = !next_valid_0 || (follow_gap_1 != 4'd0 && follow_gap_1 < 4'd8);
  assign follow_0 = !next_valid_1 || follow_gap_0 < 4'd8;

  // Take decision
  logic same_channel;
  logic lead_0;
  logic take_0;
  logic take_1;

  assign same_channel = channel_1 == channel_0;
  assign lead_0 = head_valid_0 && (!head_valid_1 || first_0);

  always_comb begin
    take_0 = 1'b0;
    take_1 = 1'b0;
    if (lead_0) begin
      take_0 = room_one[channel_0];
      take_1 = head_valid_1 && take_0 && follow_1 && (same_channel ? room_two[channel_1] : room_one[channel_1]);
    end else if (head_valid_1) begin
      take_1 = room_one[channel_1];
      take_0 = head_valid_0 && take_1 && follow_0 && (same_channel ? room_two[channel_0] : room_one[channel_0]);
    end
  end

  assign head_take_0 = take_0;
  assign head_take_1 = take_1;

  // Lane input registers, the older request first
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
      staged_first_q <= take_0 || take_1;
      staged_second_q <= take_0 && take_1;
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
