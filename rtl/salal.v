// Salal-QEC decoder block

module salal #(
  parameter SLOTS = 5
) (
  // decoder clock and reset
  input          clk_dec,
  input          rst_dec_n,

  // syndrome link
  input          syn_valid,
  output         syn_ready,
  input  [111:0] syn_bits,
  input  [7:0]   syn_round,

  // correction link
  output         cor_valid,
  input          cor_ready,
  output [31:0]  cor_data,
  output         esc_flag,

  // register port
  input          clk_cfg,
  input          rst_cfg_n,
  input          cfg_req,
  output         cfg_ack,
  input          cfg_we,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output [31:0]  cfg_rdata,

  // scan
  input          scan_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire         dec_rst_n;
  wire         cfg_rst_n;

  wire         enable_next;
  wire         first_ref;
  wire         flush_start;
  wire         flush_busy;
  wire         round_accepted;
  wire         round_gap;
  wire         idle;

  wire         beat_valid;
  wire         beat_real;
  wire [111:0] beat_defects;
  wire [5:0]   beat_seq;
  wire [7:0]   beat_round;
  wire         engine_take;
  wire         engine_clear;

  wire         final_valid;
  wire [5:0]   final_seq;
  wire [7:0]   final_round;
  wire [223:0] final_codes;
  wire [111:0] final_survivors;

  wire         compactor_free;
  wire         compactor_empty;
  wire         cmp_valid;
  wire         cmp_ready;
  wire         cmp_marker;
  wire [5:0]   cmp_seq;
  wire [6:0]   cmp_det;

  wire         flush_drain;
  wire         flush_done;
  wire         round_emitted;
  wire         esc_event;

  wire         ps_rd_req;
  wire [5:0]   ps_rd_seq;
  wire         ps_rd_grant;
  wire         ps_rd_valid;
  wire [223:0] ps_rd_codes;
  wire [7:0]   ps_rd_round;

  wire [3:0]   pm_men;
  wire [3:0]   pm_wen;
  wire [3:0]   pm_ren;
  wire [23:0]  pm_addr;
  wire [255:0] pm_din;
  wire [255:0] pm_rdata;

  wire         request;
  wire         request_we;
  wire [7:0]   request_addr;
  wire [31:0]  request_wdata;
  wire         reply_done;
  wire [31:0]  reply_data;

  wire         tbl_req;
  wire         tbl_we;
  wire         tbl_sel;
  wire [7:0]   tbl_index;
  wire [31:0]  tbl_wdata;
  wire         tbl_done;
  wire [31:0]  tbl_rdata;

  wire         rq_men;
  wire         rq_wen;
  wire         rq_ren;
  wire [7:0]   rq_addr;
  wire [31:0]  rq_din;
  wire [31:0]  rq_rdata;
  wire         pc_men;
  wire         pc_wen;
  wire         pc_ren;
  wire [7:0]   pc_addr;
  wire [31:0]  pc_din;
  wire [31:0]  pc_rdata;
  wire         bc_men;
  wire         bc_wen;
  wire         bc_ren;
  wire [7:0]   bc_addr;
  wire [15:0]  bc_din;
  wire [15:0]  bc_rdata;
  wire         bp_men;
  wire         bp_wen;
  wire         bp_ren;
  wire [7:0]   bp_addr;
  wire [63:0]  bp_din;
  wire [63:0]  bp_rdata;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // reset synchronizers
  salal_reset_sync u_dec_reset (
    .clk        (clk_dec),
    .rst_n      (rst_dec_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (dec_rst_n)
  );

  salal_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_n)
  );

  // register port
  salal_cfg_port u_cfg_port (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .reply_done    (reply_done),
    .reply_data    (reply_data)
  );

  salal_regs #(.SLOTS(SLOTS)) u_regs (
    .clk            (clk_dec),
    .rst_n          (dec_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .reply_done     (reply_done),
    .reply_data     (reply_data),
    .enable_next    (enable_next),
    .first_ref      (first_ref),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .idle           (idle),
    .round_accepted (round_accepted),
    .round_gap      (round_gap),
    .record_sent    (cor_valid & cor_ready),
    .esc_event      (esc_event),
    .esc_flag       (esc_flag),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_sel        (tbl_sel),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata)
  );

  // front half
  salal_ingress u_ingress (
    .clk             (clk_dec),
    .rst_n           (dec_rst_n),
    .scan_en         (scan_en),
    .syn_valid       (syn_valid),
    .syn_ready       (syn_ready),
    .syn_bits        (syn_bits),
    .syn_round       (syn_round),
    .enable_next     (enable_next),
    .first_ref       (first_ref),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .round_accepted  (round_accepted),
    .round_gap       (round_gap),
    .idle            (idle),
    .beat_valid      (beat_valid),
    .beat_real       (beat_real),
    .beat_defects    (beat_defects),
    .beat_seq        (beat_seq),
    .beat_round      (beat_round),
    .engine_take     (engine_take),
    .engine_clear    (engine_clear),
    .compactor_empty (compactor_empty),
    .round_emitted   (round_emitted),
    .flush_drain     (flush_drain),
    .flush_done      (flush_done)
  );

  salal_engine u_engine (
    .clk             (clk_dec),
    .rst_n           (dec_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_real       (beat_real),
    .beat_defects    (beat_defects),
    .beat_seq        (beat_seq),
    .beat_round      (beat_round),
    .clear           (engine_clear),
    .compactor_free  (compactor_free),
    .take            (engine_take),
    .final_valid     (final_valid),
    .final_seq       (final_seq),
    .final_round     (final_round),
    .final_codes     (final_codes),
    .final_survivors (final_survivors)
  );

  salal_pair_store u_pair_store (
    .clk         (clk_dec),
    .rst_n       (dec_rst_n),
    .scan_en     (scan_en),
    .write_valid (final_valid),
    .write_seq   (final_seq),
    .write_round (final_round),
    .write_codes (final_codes),
    .read_req    (ps_rd_req),
    .read_seq    (ps_rd_seq),
    .read_grant  (ps_rd_grant),
    .read_valid  (ps_rd_valid),
    .read_codes  (ps_rd_codes),
    .read_round  (ps_rd_round),
    .mem_men     (pm_men),
    .mem_wen     (pm_wen),
    .mem_ren     (pm_ren),
    .mem_addr    (pm_addr),
    .mem_din     (pm_din),
    .mem_rdata   (pm_rdata)
  );

  salal_compactor u_compactor (
    .clk        (clk_dec),
    .rst_n      (dec_rst_n),
    .scan_en    (scan_en),
    .load       (final_valid),
    .load_seq   (final_seq),
    .load_mask  (final_survivors),
    .free       (compactor_free),
    .empty      (compactor_empty),
    .cmp_valid  (cmp_valid),
    .cmp_ready  (cmp_ready),
    .cmp_marker (cmp_marker),
    .cmp_seq    (cmp_seq),
    .cmp_det    (cmp_det)
  );

  // back half
  salal_back #(.SLOTS(SLOTS)) u_back (
    .clk           (clk_dec),
    .rst_n         (dec_rst_n),
    .scan_en       (scan_en),
    .cmp_valid     (cmp_valid),
    .cmp_ready     (cmp_ready),
    .cmp_marker    (cmp_marker),
    .cmp_seq       (cmp_seq),
    .cmp_det       (cmp_det),
    .flush_drain   (flush_drain),
    .flush_done    (flush_done),
    .round_emitted (round_emitted),
    .ps_rd_req     (ps_rd_req),
    .ps_rd_seq     (ps_rd_seq),
    .ps_rd_grant   (ps_rd_grant),
    .ps_rd_valid   (ps_rd_valid),
    .ps_rd_codes   (ps_rd_codes),
    .ps_rd_round   (ps_rd_round),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_sel       (tbl_sel),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata),
    .esc_event     (esc_event),
    .cor_valid     (cor_valid),
    .cor_ready     (cor_ready),
    .cor_data      (cor_data),
    .rq_men        (rq_men),
    .rq_wen        (rq_wen),
    .rq_ren        (rq_ren),
    .rq_addr       (rq_addr),
    .rq_din        (rq_din),
    .rq_rdata      (rq_rdata),
    .pc_men        (pc_men),
    .pc_wen        (pc_wen),
    .pc_ren        (pc_ren),
    .pc_addr       (pc_addr),
    .pc_din        (pc_din),
    .pc_rdata      (pc_rdata),
    .bc_men        (bc_men),
    .bc_wen        (bc_wen),
    .bc_ren        (bc_ren),
    .bc_addr       (bc_addr),
    .bc_din        (bc_din),
    .bc_rdata      (bc_rdata),
    .bp_men        (bp_men),
    .bp_wen        (bp_wen),
    .bp_ren        (bp_ren),
    .bp_addr       (bp_addr),
    .bp_din        (bp_din),
    .bp_rdata      (bp_rdata)
  );

  // pair-store memories
  salal_sram_64x64 u_pmask0 (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (pm_men[0]),
    .wen     (pm_wen[0]),
    .ren     (pm_ren[0]),
    .addr    (pm_addr[5:0]),
    .din     (pm_din[63:0]),
    .rdata   (pm_rdata[63:0])
  );

  salal_sram_64x64 u_pmask1 (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (pm_men[1]),
    .wen     (pm_wen[1]),
    .ren     (pm_ren[1]),
    .addr    (pm_addr[11:6]),
    .din     (pm_din[127:64]),
    .rdata   (pm_rdata[127:64])
  );

  salal_sram_64x64 u_pmask2 (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (pm_men[2]),
    .wen     (pm_wen[2]),
    .ren     (pm_ren[2]),
    .addr    (pm_addr[17:12]),
    .din     (pm_din[191:128]),
    .rdata   (pm_rdata[191:128])
  );

  salal_sram_64x64 u_pmask3 (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (pm_men[3]),
    .wen     (pm_wen[3]),
    .ren     (pm_ren[3]),
    .addr    (pm_addr[23:18]),
    .din     (pm_din[255:192]),
    .rdata   (pm_rdata[255:192])
  );

  // back-half memories
  salal_sram_256x32 u_rqueue (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (rq_men),
    .wen     (rq_wen),
    .ren     (rq_ren),
    .addr    (rq_addr),
    .din     (rq_din),
    .rdata   (rq_rdata)
  );

  salal_sram_256x32 u_paircost (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (pc_men),
    .wen     (pc_wen),
    .ren     (pc_ren),
    .addr    (pc_addr),
    .din     (pc_din),
    .rdata   (pc_rdata)
  );

  salal_sram_256x16 u_bndcost (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (bc_men),
    .wen     (bc_wen),
    .ren     (bc_ren),
    .addr    (bc_addr),
    .din     (bc_din),
    .rdata   (bc_rdata)
  );

  salal_sram_256x64 u_backptr (
    .clk     (clk_dec),
    .rst_n   (dec_rst_n),
    .scan_en (scan_en),
    .men     (bp_men),
    .wen     (bp_wen),
    .ren     (bp_ren),
    .addr    (bp_addr),
    .din     (bp_din),
    .rdata   (bp_rdata)
  );

endmodule
