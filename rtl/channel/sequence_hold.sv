// We mirror the mapper's stamp counter from the push notices and raise seq_hold
// while the oldest head trails it by SEQ_HOLD or more. Instead of finding the
// oldest head, we compare every valid head with the mirror and OR the results,
// which is the same test because the oldest head trails by the most.
module sequence_hold
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_enable,
  input  logic                        in_reset,
  input  logic                        push,
  input  logic [BANKS-1:0]            head_valid,
  input  logic [BANKS-1:0][SEQ_W-1:0] head_seq,
  output logic                        seq_hold
);

  logic [SEQ_W-1:0] mirror_q;
  logic             seq_hold_out_q;
  logic [BANKS-1:0] trailing;
  logic             mirror_clk;

  // Stamp mirror
  // Stamp mirror
  clock_gate u_mirror_gate (
    .clk(clk_core),
    .enable(in_reset | push),
    .scan_enable(scan_enable),
    .gated_clk(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (in_reset)
      mirror_q <= '0;
    else
      mirror_q <= mirror_q + 1'b1;
  end

  // Distance of each head
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      trailing[b] = head_valid[b] & (SEQ_W'(mirror_q - head_seq[b]) >= SEQ_W'(SEQ_HOLD));
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (in_reset)
      seq_hold_out_q <= 1'b0;
    else
      seq_hold_out_q <= |trailing;
  end

  assign seq_hold = seq_hold_out_q;

endmodule
