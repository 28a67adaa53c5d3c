// Reset and crossing assertions

`timescale 1ns/1ps

module salal_reset_checks (
  input        clk_dec,
  input        clk_cfg,
  input        scan_mode,
  input        dec_rst_n,
  input        cfg_rst_n,
  input        syn_valid,
  input        syn_ready,
  input        cor_valid,
  input        cor_ready,
  input        cfg_req,
  input        cfg_ack,
  input        request_we,
  input [7:0]  request_addr,
  input [31:0] request_wdata,
  input [31:0] reply_data,
  input        request_stage1,
  input        request_stage2,
  input        done_stage1,
  input        done_stage2
);

  realtime dec_edge = -1.0;
  realtime cfg_edge = -1.0;

  task automatic report(input string signal, input string rule);
    $error("reset_check: %s at %0.3f ns: %s", signal, $realtime, rule);
  endtask

  // Note the last rising edge of each clock
  always @(posedge clk_dec)
    dec_edge = $realtime;

  always @(posedge clk_cfg)
    cfg_edge = $realtime;

  // Check that synchronized resets move with their own clock
  always @(dec_rst_n)
    if ($realtime > 0 && scan_mode === 1'b0 && $realtime != dec_edge)
      report("dec_rst_n", "changed away from a rising edge of clk_dec");

  always @(cfg_rst_n)
    if ($realtime > 0 && scan_mode === 1'b0 && $realtime != cfg_edge)
      report("cfg_rst_n", "changed away from a rising edge of clk_cfg");

  // Check for transfers into logic in reset
  always @(posedge clk_dec) begin
    if (syn_valid === 1'b1 && syn_ready === 1'b1 && dec_rst_n !== 1'b1)
      report("syn_valid & syn_ready", "beat transferred while dec_rst_n is low");
    if (cor_valid === 1'b1 && cor_ready === 1'b1 && dec_rst_n !== 1'b1)
      report("cor_valid & cor_ready", "record transferred while dec_rst_n is low");
  end

  always @(posedge clk_cfg)
    if (cfg_req === 1'b1 && cfg_ack === 1'b1 && cfg_rst_n !== 1'b1)
      report("cfg_req & cfg_ack", "handshake completed while cfg_rst_n is low");

  // Check that crossing data moves only while the far synchronizer holds 0
  always @(request_we)
    if (request_stage1 === 1'b1 || request_stage2 === 1'b1)
      report("request_we", "changed while u_regs.u_request_sync holds a 1");

  always @(request_addr)
    if (request_stage1 === 1'b1 || request_stage2 === 1'b1)
      report("request_addr", "changed while u_regs.u_request_sync holds a 1");

  always @(request_wdata)
    if (request_stage1 === 1'b1 || request_stage2 === 1'b1)
      report("request_wdata", "changed while u_regs.u_request_sync holds a 1");

  always @(reply_data)
    if (done_stage1 === 1'b1 || done_stage2 === 1'b1)
      report("reply_data", "changed while u_cfg_port.u_done_sync holds a 1");

endmodule

bind salal salal_reset_checks u_reset_checks (
  .clk_dec        (clk_dec),
  .clk_cfg        (clk_cfg),
  .scan_mode      (scan_mode),
  .dec_rst_n      (dec_rst_n),
  .cfg_rst_n      (cfg_rst_n),
  .syn_valid      (syn_valid),
  .syn_ready      (syn_ready),
  .cor_valid      (cor_valid),
  .cor_ready      (cor_ready),
  .cfg_req        (cfg_req),
  .cfg_ack        (cfg_ack),
  .request_we     (request_we),
  .request_addr   (request_addr),
  .request_wdata  (request_wdata),
  .reply_data     (reply_data),
  .request_stage1 (u_regs.u_request_sync.stage1),
  .request_stage2 (u_regs.u_request_sync.stage2),
  .done_stage1    (u_cfg_port.u_done_sync.stage1),
  .done_stage2    (u_cfg_port.u_done_sync.stage2)
);
