// Root clock select, reset and div_sync distribution.
// We select clk_shift or clk_core at the root, synchronize rst_n, stretch it
// to at least RESET_STRETCH core cycles and release the top and every
// partition on the same edge. The div_sync pipeline has one register per
// stage for all eight partitions, so their sync_pulse input registers load
// together at t+3, and it also gives the arbiter its notice and freeze.
module clock_reset
  import mce_pkg::*;
#(
  parameter int TOP_RESETS = 1
)
(
  input  logic clk_core,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic rst_n,
  input  logic div_sync,
  output logic core_clk,
  output logic [TOP_RESETS-1:0] top_rst_n,
  output logic ports_open,
  output logic channel_rst_n,
  output logic sync_pulse,
  output logic arbiter_sync,
  output logic arbiter_freeze
);

  localparam int RESET_STRETCH = 8;

  // Grants registered from t+3 to t+9 would be used inside the partitions'
  // freeze, which runs from the edge after their notice (t+4) to the
  // realigned edge at t+SYNC_LAT. We hold the freeze from t+2 so that the
  // arbiter sees it on exactly those edges.
  localparam int FREEZE_HOLD = SYNC_LAT - 4;

  localparam int STRETCH_W = $clog2(RESET_STRETCH);
  localparam int FREEZE_W = $clog2(FREEZE_HOLD + 1);

  // Root clock select
  clock_mux u_core_mux (
    .select(test_mode),
    .clk_when_high(clk_shift),
    .clk_when_low(clk_core),
    .clk_out(core_clk)
  );

  // Reset synchronizer
  logic reset_sync_n;

  sync_2ff u_reset_sync (
    .clk(core_clk),
    .d(rst_n),
    .q(reset_sync_n)
  );

  // Reset stretch
  logic [STRETCH_W-1:0] stretch_count_q;
  logic release_q;

  always_ff @(posedge core_clk) begin
    if (!reset_sync_n) begin
      stretch_count_q <= '0;
    end else if (stretch_count_q != STRETCH_W'(RESET_STRETCH - 1)) begin
      stretch_count_q <= stretch_count_q + 1'b1;
    end
    release_q <= reset_sync_n && stretch_count_q == STRETCH_W'(RESET_STRETCH - 1);
  end

  // Reset pipeline
  // A partition registers rst_n at its edge and gives each of its units a
  // copy one register later, so the partitions take release_q as it is. The
  // top's units get their own copies at the same depth, through top_release_q.
  // The copies also follow the synchronizer and the stretch on the way in,
  // which puts the top into reset three edges after rst_n is sampled low. The
  // stream ports close one edge before that, so no transfer is taken on an
  // edge where the logic behind it is in reset.
  logic top_release_q;
  logic [TOP_RESETS-1:0] top_rst_q;

  always_ff @(posedge core_clk) begin
    top_release_q <= release_q;
  end

  // Synthesis would merge the copies, so they are kept
  for (genvar copy = 0; copy < TOP_RESETS; copy++) begin : gen_top_reset
    (* keep *) always_ff @(posedge core_clk) top_rst_q[copy] <= reset_sync_n && release_q && top_release_q;
  end

  assign ports_open = reset_sync_n;
  assign channel_rst_n = release_q;
  assign top_rst_n = top_rst_q;

  // div_sync pipeline
  logic div_sync_q;
  logic sync_stage_q;
  logic sync_pulse_q;

  always_ff @(posedge core_clk) begin
    div_sync_q <= div_sync;
    sync_stage_q <= div_sync_q;
    sync_pulse_q <= sync_stage_q;
  end

  assign sync_pulse = sync_pulse_q;
  assign arbiter_sync = sync_pulse_q;

  // Arbiter freeze
  logic [FREEZE_W-1:0] freeze_count_q;
  logic freeze_q;

  always_ff @(posedge core_clk) begin
    if (sync_stage_q) begin
      freeze_count_q <= FREEZE_W'(FREEZE_HOLD);
    end else if (freeze_count_q != '0) begin
      freeze_count_q <= freeze_count_q - 1'b1;
    end
    freeze_q <= sync_stage_q || freeze_count_q != '0;
  end

  assign arbiter_freeze = freeze_q;

endmodule
