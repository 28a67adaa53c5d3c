// Salal hand-off top

module salal_host (
  input          clk_dec,
  input          rst_dec_n,
  input          syn_valid,
  output         syn_ready,
  input  [111:0] syn_bits,
  input  [7:0]   syn_round,
  output         cor_valid,
  input          cor_ready,
  output [31:0]  cor_data,
  output         esc_flag,
  input          clk_cfg,
  input          rst_cfg_n,
  input          cfg_req,
  output         cfg_ack,
  input          cfg_we,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output [31:0]  cfg_rdata,
  input          scan_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  salal u_salal (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .syn_valid (syn_valid),
    .syn_ready (syn_ready),
    .syn_bits  (syn_bits),
    .syn_round (syn_round),
    .cor_valid (cor_valid),
    .cor_ready (cor_ready),
    .cor_data  (cor_data),
    .esc_flag  (esc_flag),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
