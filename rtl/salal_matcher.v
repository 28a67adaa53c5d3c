// Subset cost matcher

module salal_matcher #(
  parameter SLOTS = 5
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,

  // step request, one cycle ahead of the update
  input                         load,
  input  [SLOTS-1:0]            load_slot,
  input  [9:0]                  load_boundary,
  input  [SLOTS*10-1:0]         load_pair,
  input  [7:0]                  load_step,
  output                        busy,

  // back-pointers of the step
  output                        log_valid,
  output [7:0]                  log_step,
  output [3*(1<<(SLOTS-1))-1:0] log_word
);

  localparam SUBSETS = 1 << SLOTS;
  localparam ENTRIES = 1 << (SLOTS - 1);

  reg                    update;
  reg  [SLOTS-1:0]       slot_onehot;
  reg  [9:0]             boundary_weight;
  reg  [SLOTS*10-1:0]    pair_weight;
  reg  [7:0]             step;
  reg                    log_valid_reg;
  reg  [7:0]             log_step_reg;
  reg  [3*ENTRIES-1:0]   log_word_reg;
  reg  [3*ENTRIES-1:0]   log_word_next;
  wire [10*SUBSETS-1:0]  cost_table;
  wire [3*SUBSETS-1:0]   pointer_table;
  wire                   step_clk;
  wire                   log_clk;

  integer i;
  integer s;

  // register the step and its weights at the centre of the matcher
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= load;
    end
  end

  salal_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_onehot <= {SLOTS{1'b0}};
      boundary_weight <= 10'd0;
      pair_weight <= {SLOTS*10{1'b0}};
      step <= 8'd0;
    end else begin
      slot_onehot <= load_slot;
      boundary_weight <= load_boundary;
      pair_weight <= load_pair;
      step <= load_step;
    end
  end

  // cost rows, one per non-empty subset
  assign cost_table[9:0] = 10'd0;
  assign pointer_table[2:0] = 3'd0;

  genvar subset;
  generate
    for (subset = 1; subset < SUBSETS; subset = subset + 1) begin : g_row
      salal_cost_row #(
        .SLOTS  (SLOTS),
        .SUBSET (subset)
      ) u_row (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .update          (update),
        .slot_onehot     (slot_onehot),
        .boundary_weight (boundary_weight),
        .pair_weight     (pair_weight),
        .cost_table      (cost_table),
        .cost            (cost_table[subset*10 +: 10]),
        .pointer         (pointer_table[subset*3 +: 3])
      );
    end
  endgenerate

  // gather the pointers of the subsets that hold the new slot
  always @* begin
    log_word_next = {3*ENTRIES{1'b0}};
    for (i = 0; i < ENTRIES; i = i + 1) begin
      for (s = 0; s < SLOTS; s = s + 1) begin
        log_word_next[i*3 +: 3] = log_word_next[i*3 +: 3] | ({3{slot_onehot[s]}} & pointer_table[(((i >> s) << (s + 1)) | (i & ((1 << s) - 1)) | (1 << s))*3 +: 3]);
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid_reg <= 1'b0;
    end else begin
      log_valid_reg <= update;
    end
  end

  salal_clock_gate u_gate_log (
    .clk       (clk),
    .enable    (update),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_step_reg <= 8'd0;
      log_word_reg <= {3*ENTRIES{1'b0}};
    end else begin
      log_step_reg <= step;
      log_word_reg <= log_word_next;
    end
  end

  assign busy = update;
  assign log_valid = log_valid_reg;
  assign log_step = log_step_reg;
  assign log_word = log_word_reg;

endmodule
