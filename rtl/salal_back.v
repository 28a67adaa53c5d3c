// Back half: queue, weight fetch, matcher and commit

module salal_back #(
  parameter SLOTS = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // compaction stream
  input          cmp_valid,
  output         cmp_ready,
  input          cmp_marker,
  input  [5:0]   cmp_seq,
  input  [6:0]   cmp_det,

  // flush and round accounting
  input          flush_drain,
  output         flush_done,
  output         round_emitted,

  // pair-store reads
  output         ps_rd_req,
  output [5:0]   ps_rd_seq,
  input          ps_rd_grant,
  input          ps_rd_valid,
  input  [223:0] ps_rd_codes,
  input  [7:0]   ps_rd_round,

  // table access from the register port
  input          tbl_req,
  input          tbl_we,
  input          tbl_sel,
  input  [7:0]   tbl_index,
  input  [31:0]  tbl_wdata,
  output         tbl_done,
  output [31:0]  tbl_rdata,

  output         esc_event,

  // correction link
  output         cor_valid,
  input          cor_ready,
  output [31:0]  cor_data,

  // memories
  output         rq_men,
  output         rq_wen,
  output         rq_ren,
  output [7:0]   rq_addr,
  output [31:0]  rq_din,
  input  [31:0]  rq_rdata,
  output         pc_men,
  output         pc_wen,
  output         pc_ren,
  output [7:0]   pc_addr,
  output [31:0]  pc_din,
  input  [31:0]  pc_rdata,
  output         bc_men,
  output         bc_wen,
  output         bc_ren,
  output [7:0]   bc_addr,
  output [15:0]  bc_din,
  input  [15:0]  bc_rdata,
  output         bp_men,
  output         bp_wen,
  output         bp_ren,
  output [7:0]   bp_addr,
  output [63:0]  bp_din,
  input  [63:0]  bp_rdata
);

  localparam LOG_BITS = 3 * (1 << (SLOTS - 1));

  // rounds
  wire                  marker_push;
  wire                  defect_push;
  wire [6:0]            round_write_pointer;
  wire [6:0]            current_pointer;
  wire [5:0]            current_seq;
  wire [6:0]            current_count;
  wire [6:0]            aged_pointer;
  wire [5:0]            aged_seq;
  wire [6:0]            aged_count;
  wire [6:0]            commit_pointer;
  wire [5:0]            commit_seq;
  wire [6:0]            commit_count;
  reg                   round_space;

  // queue
  wire [8:0]            queue_write_pointer;
  wire [8:0]            queue_free_pointer;
  wire                  fetch_request;
  wire [7:0]            fetch_index;
  wire                  fetch_grant;
  wire                  fetch_valid;
  wire                  commit_request;
  wire [7:0]            commit_index;
  wire                  commit_grant;
  wire                  commit_valid;
  wire                  result_push_first;
  wire [7:0]            result_index_first;
  wire [27:0]           result_data_first;
  wire                  result_push_second;
  wire [7:0]            result_index_second;
  wire [27:0]           result_data_second;
  wire                  result_space;
  wire                  result_empty;

  // arrivals
  wire                  head_take;
  wire                  head_valid;
  wire [7:0]            head_index;
  wire [6:0]            head_det;
  wire [5:0]            head_seq;
  wire [3:0]            head_row;
  wire [3:0]            head_column;
  wire [9:0]            head_boundary;
  wire                  head_side;
  wire [SLOTS*10-1:0]   pair_weight;
  wire [SLOTS-1:0]      pair_ready;
  wire [SLOTS-1:0]      slot_occupied;
  wire [SLOTS*6-1:0]    slot_seq;
  wire [SLOTS*4-1:0]    slot_row;
  wire [SLOTS*4-1:0]    slot_column;

  // matcher and step log
  wire                  matcher_load;
  wire [SLOTS-1:0]      matcher_slot;
  wire [7:0]            matcher_step;
  wire                  matcher_busy;
  wire                  log_write_valid;
  wire [7:0]            log_write_step;
  wire [LOG_BITS-1:0]   log_word;
  wire                  log_request;
  wire [7:0]            log_step;
  wire [SLOTS-2:0]      log_index;
  wire                  log_valid;
  wire [2:0]            log_pointer;

  // flush
  wire                  flush_aged;
  wire                  commit_idle;
  reg                   flush_done_reg;

  salal_marker_fifo u_marker_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (marker_push),
    .push_seq        (cmp_seq),
    .count_up        (defect_push),
    .write_pointer   (round_write_pointer),
    .current_pointer (current_pointer[5:0]),
    .current_seq     (current_seq),
    .current_count   (current_count),
    .aged_pointer    (aged_pointer[5:0]),
    .aged_seq        (aged_seq),
    .aged_count      (aged_count),
    .commit_pointer  (commit_pointer[5:0]),
    .commit_seq      (commit_seq),
    .commit_count    (commit_count)
  );

  // keep two marker entries spare for the registered ready
  wire [6:0] rounds_held = round_write_pointer - commit_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_space <= 1'b0;
    end else begin
      round_space <= rounds_held < 7'd62;
    end
  end

  salal_rqueue_ctrl u_rqueue_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cmp_valid           (cmp_valid),
    .cmp_ready           (cmp_ready),
    .cmp_marker          (cmp_marker),
    .cmp_det             (cmp_det),
    .cmp_seq             (cmp_seq),
    .round_space         (round_space),
    .marker_push         (marker_push),
    .defect_push         (defect_push),
    .write_pointer       (queue_write_pointer),
    .free_pointer        (queue_free_pointer),
    .result_push_first   (result_push_first),
    .result_index_first  (result_index_first),
    .result_data_first   (result_data_first),
    .result_push_second  (result_push_second),
    .result_index_second (result_index_second),
    .result_data_second  (result_data_second),
    .result_space        (result_space),
    .result_empty        (result_empty),
    .fetch_request       (fetch_request),
    .fetch_index         (fetch_index),
    .fetch_grant         (fetch_grant),
    .fetch_valid         (fetch_valid),
    .commit_request      (commit_request),
    .commit_index        (commit_index),
    .commit_grant        (commit_grant),
    .commit_valid        (commit_valid),
    .rq_men              (rq_men),
    .rq_wen              (rq_wen),
    .rq_ren              (rq_ren),
    .rq_addr             (rq_addr),
    .rq_din              (rq_din)
  );

  salal_weight_fetch #(
    .SLOTS (SLOTS)
  ) u_weight_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .queue_write_pointer (queue_write_pointer),
    .queue_request       (fetch_request),
    .queue_index         (fetch_index),
    .queue_grant         (fetch_grant),
    .queue_valid         (fetch_valid),
    .queue_data          (rq_rdata[12:0]),
    .slot_occupied       (slot_occupied),
    .slot_seq            (slot_seq),
    .slot_row            (slot_row),
    .slot_column         (slot_column),
    .head_take           (head_take),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_det            (head_det),
    .head_seq            (head_seq),
    .head_row            (head_row),
    .head_column         (head_column),
    .head_boundary       (head_boundary),
    .head_side           (head_side),
    .pair_weight         (pair_weight),
    .pair_ready          (pair_ready),
    .tbl_req             (tbl_req),
    .tbl_we              (tbl_we),
    .tbl_sel             (tbl_sel),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_done            (tbl_done),
    .tbl_rdata           (tbl_rdata),
    .pc_men              (pc_men),
    .pc_wen              (pc_wen),
    .pc_ren              (pc_ren),
    .pc_addr             (pc_addr),
    .pc_din              (pc_din),
    .pc_rdata            (pc_rdata),
    .bc_men              (bc_men),
    .bc_wen              (bc_wen),
    .bc_ren              (bc_ren),
    .bc_addr             (bc_addr),
    .bc_din              (bc_din),
    .bc_rdata            (bc_rdata)
  );

  salal_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_pointer       (round_write_pointer),
    .current_pointer     (current_pointer),
    .current_seq         (current_seq),
    .current_count       (current_count),
    .aged_pointer        (aged_pointer),
    .aged_seq            (aged_seq),
    .aged_count          (aged_count),
    .flush_drain         (flush_drain),
    .flush_aged          (flush_aged),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_det            (head_det),
    .head_seq            (head_seq),
    .head_row            (head_row),
    .head_column         (head_column),
    .head_side           (head_side),
    .pair_ready          (pair_ready),
    .head_take           (head_take),
    .slot_occupied       (slot_occupied),
    .slot_seq_flat       (slot_seq),
    .slot_row_flat       (slot_row),
    .slot_column_flat    (slot_column),
    .matcher_load        (matcher_load),
    .matcher_slot        (matcher_slot),
    .matcher_step        (matcher_step),
    .log_request         (log_request),
    .log_step            (log_step),
    .log_index           (log_index),
    .log_valid           (log_valid),
    .log_pointer         (log_pointer),
    .result_push_first   (result_push_first),
    .result_index_first  (result_index_first),
    .result_data_first   (result_data_first),
    .result_push_second  (result_push_second),
    .result_index_second (result_index_second),
    .result_data_second  (result_data_second),
    .result_space        (result_space),
    .esc_event           (esc_event)
  );

  salal_matcher #(
    .SLOTS (SLOTS)
  ) u_matcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (matcher_load),
    .load_slot     (matcher_slot),
    .load_boundary (head_boundary),
    .load_pair     (pair_weight),
    .load_step     (matcher_step),
    .busy          (matcher_busy),
    .log_valid     (log_write_valid),
    .log_step      (log_write_step),
    .log_word      (log_word)
  );

  salal_step_log #(
    .SLOTS (SLOTS)
  ) u_step_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .matcher_busy  (matcher_busy),
    .write_valid   (log_write_valid),
    .write_step    (log_write_step),
    .write_word    (log_word),
    .read_request  (log_request),
    .read_step     (log_step),
    .read_index    (log_index),
    .read_valid    (log_valid),
    .read_pointer  (log_pointer),
    .bp_men        (bp_men),
    .bp_wen        (bp_wen),
    .bp_ren        (bp_ren),
    .bp_addr       (bp_addr),
    .bp_din        (bp_din),
    .bp_rdata      (bp_rdata)
  );

  salal_commit u_commit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .aged_pointer   (aged_pointer),
    .commit_pointer (commit_pointer),
    .commit_seq     (commit_seq),
    .commit_count   (commit_count),
    .idle           (commit_idle),
    .ps_rd_req      (ps_rd_req),
    .ps_rd_seq      (ps_rd_seq),
    .ps_rd_grant    (ps_rd_grant),
    .ps_rd_valid    (ps_rd_valid),
    .ps_rd_codes    (ps_rd_codes),
    .ps_rd_round    (ps_rd_round),
    .queue_request  (commit_request),
    .queue_index    (commit_index),
    .queue_grant    (commit_grant),
    .queue_valid    (commit_valid),
    .queue_data     (rq_rdata[27:6]),
    .result_empty   (result_empty),
    .free_pointer   (queue_free_pointer),
    .cor_valid      (cor_valid),
    .cor_ready      (cor_ready),
    .cor_data       (cor_data),
    .round_emitted  (round_emitted)
  );

  // flush ends once every held round has left
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done_reg <= 1'b0;
    end else begin
      flush_done_reg <= flush_drain & flush_aged & commit_idle & result_empty & (commit_pointer == round_write_pointer);
    end
  end

  assign flush_done = flush_done_reg;

endmodule
