// Local rule engine

module salal_engine (
  input          clk,
  input          rst_n,
  input          scan_en,

  // beat from ingress
  input          beat_valid,
  input          beat_real,
  input  [111:0] beat_defects,
  input  [5:0]   beat_seq,
  input  [7:0]   beat_round,
  input          clear,
  input          compactor_free,
  output         take,

  // finalized round
  output         final_valid,
  output [5:0]   final_seq,
  output [7:0]   final_round,
  output [223:0] final_codes,
  output [111:0] final_survivors
);

  wire [111:0] newer;
  wire [111:0] middle;
  wire [111:0] single;
  wire [15:0]  row_clk;
  wire         rounds_clk;

  reg          newer_valid;
  reg          middle_valid;
  reg  [5:0]   newer_seq;
  reg  [5:0]   middle_seq;
  reg  [7:0]   newer_round;
  reg  [7:0]   middle_round;

  assign take = beat_valid & compactor_free;

  // gate each row of cells
  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : rows
      salal_clock_gate u_gate (
        .clk       (clk),
        .enable    (take | clear),
        .scan_en   (scan_en),
        .gated_clk (row_clk[row])
      );
    end
  endgenerate

  // wire each cell to its diagonal neighbours
  genvar det;
  generate
    for (det = 0; det < 112; det = det + 1) begin : cells
      localparam ROW  = det / 7;
      localparam POS  = det % 7;
      localparam ODD  = ROW % 2;
      localparam HAS_NEXT_LOWER  = (ROW < 15) && (ODD == 0 || POS > 0);
      localparam HAS_NEXT_HIGHER = (ROW < 15) && (ODD == 1 || POS < 6);
      localparam HAS_PREV_LOWER  = (ROW > 0) && (ODD == 1 || POS < 6);
      localparam HAS_PREV_HIGHER = (ROW > 0) && (ODD == 0 || POS > 0);
      localparam NEXT_LOWER  = HAS_NEXT_LOWER  ? (ODD == 0 ? det + 7 : det + 6) : det;
      localparam NEXT_HIGHER = HAS_NEXT_HIGHER ? (ODD == 0 ? det + 8 : det + 7) : det;
      localparam PREV_LOWER  = HAS_PREV_LOWER  ? (ODD == 1 ? det - 7 : det - 6) : det;
      localparam PREV_HIGHER = HAS_PREV_HIGHER ? (ODD == 1 ? det - 8 : det - 7) : det;

      wire [3:0] present = {HAS_PREV_HIGHER  ? 1'b1 : 1'b0,
                            HAS_PREV_LOWER   ? 1'b1 : 1'b0,
                            HAS_NEXT_HIGHER  ? 1'b1 : 1'b0,
                            HAS_NEXT_LOWER   ? 1'b1 : 1'b0};
      wire [3:0] near_newer  = present & {newer[PREV_HIGHER], newer[PREV_LOWER],
                                          newer[NEXT_HIGHER], newer[NEXT_LOWER]};
      wire [3:0] near_middle = present & {middle[PREV_HIGHER], middle[PREV_LOWER],
                                          middle[NEXT_HIGHER], middle[NEXT_LOWER]};
      wire [3:0] near_single = present & {single[PREV_HIGHER], single[PREV_LOWER],
                                          single[NEXT_HIGHER], single[NEXT_LOWER]};

      salal_engine_cell u_cell (
        .clk         (row_clk[ROW]),
        .rst_n       (rst_n),
        .clear       (clear),
        .defect      (beat_defects[det]),
        .near_newer  (near_newer),
        .near_middle (near_middle),
        .near_single (near_single),
        .newer       (newer[det]),
        .middle      (middle[det]),
        .single      (single[det]),
        .code        (final_codes[2*det+1:2*det]),
        .survivor    (final_survivors[det])
      );
    end
  endgenerate

  // follow the rounds held in the planes
  salal_clock_gate u_gate_rounds (
    .clk       (clk),
    .enable    (take | clear),
    .scan_en   (scan_en),
    .gated_clk (rounds_clk)
  );

  always @(posedge rounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid  <= 1'b0;
      middle_valid <= 1'b0;
      newer_seq    <= 6'd0;
      middle_seq   <= 6'd0;
      newer_round  <= 8'd0;
      middle_round <= 8'd0;
    end else if (clear) begin
      newer_valid  <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      newer_valid  <= beat_real;
      middle_valid <= newer_valid;
      newer_seq    <= beat_seq;
      middle_seq   <= newer_seq;
      newer_round  <= beat_round;
      middle_round <= newer_round;
    end
  end

  assign final_valid = take & middle_valid;
  assign final_seq   = middle_seq;
  assign final_round = middle_round;

endmodule
