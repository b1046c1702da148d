// Timing parameters, held as the counter loads that the channel uses
module config_regs
  import mce_pkg::*;
(
  input  logic        clk_core,
  input  logic        scan_enable,
  input  logic        in_reset,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]  rcd_load,
  output logic [6:0]  rp_load,
  output logic [7:0]  ras_load,
  output logic [7:0]  rc_load,
  output logic [5:0]  rrd_load,
  output logic [7:0]  faw_load,
  output logic [3:0]  ccd_load,
  output logic [4:0]  wtr_load,
  output logic [5:0]  wr_load,
  output logic [4:0]  rtp_load,
  output logic [12:0] refi_load,
  output logic [9:0]  rfc_load
);

  logic        cfg_valid_in_q;
  logic [3:0]  cfg_addr_in_q;
  logic [12:0] cfg_data_in_q;
  logic        load_clk;

  // Input registers. No field is wider than 13 bits.
  always_ff @(posedge clk_core) begin
    cfg_valid_in_q <= cfg_valid;
    cfg_addr_in_q <= cfg_addr;
    cfg_data_in_q <= cfg_data[12:0];
  end

  // Load registers
  clock_gate u_load_gate (
    .clk(clk_core),
    .enable(in_reset | cfg_valid_in_q),
    .scan_enable(scan_enable),
    .gated_clk(load_clk)
  );

  // Row command loads carry 3 extra cycles because a row command is applied to
  // the timers three edges before it leaves. Column loads are applied on the
  // edge the column leaves, so they carry none. act_budget and act_window
  // belong to the arbiter and are not kept here.
  always_ff @(posedge load_clk) begin
    if (in_reset) begin
      rcd_load <= 7'(RST_TRCD + 3);
      rp_load <= 7'(RST_TRP + 3);
      ras_load <= 8'(RST_TRAS + 3);
      rc_load <= 8'(RST_TRC + 3);
      rrd_load <= 6'(RST_TRRD + 3);
      faw_load <= 8'(RST_TFAW + 3);
      ccd_load <= 4'(RST_TCCD);
      wtr_load <= 5'(RST_TWTR);
      wr_load <= 6'(RST_TWR);
      rtp_load <= 5'(RST_TRTP);
      refi_load <= 13'(RST_TREFI);
      rfc_load <= 10'(RST_TRFC + 3);
    end else if (cfg_valid_in_q) begin
      case (cfg_addr_in_q)
        4'(CFG_TRCD): rcd_load <= 7'(cfg_data_in_q[5:0]) + 7'd3;
        4'(CFG_TRP): rp_load <= 7'(cfg_data_in_q[5:0]) + 7'd3;
        4'(CFG_TRAS): ras_load <= 8'(cfg_data_in_q[6:0]) + 8'd3;
        4'(CFG_TRC): rc_load <= 8'(cfg_data_in_q[6:0]) + 8'd3;
        4'(CFG_TRRD): rrd_load <= 6'(cfg_data_in_q[4:0]) + 6'd3;
        4'(CFG_TFAW): faw_load <= 8'(cfg_data_in_q[6:0]) + 8'd3;
        4'(CFG_TCCD): ccd_load <= cfg_data_in_q[3:0];
        4'(CFG_TWTR): wtr_load <= cfg_data_in_q[4:0];
        4'(CFG_TWR): wr_load <= cfg_data_in_q[5:0];
        4'(CFG_TRTP): rtp_load <= cfg_data_in_q[4:0];
        4'(CFG_TREFI): refi_load <= cfg_data_in_q[12:0];
        4'(CFG_TRFC): rfc_load <= 10'(cfg_data_in_q[8:0]) + 10'd3;
        default: ;
      endcase
    end
  end

endmodule
