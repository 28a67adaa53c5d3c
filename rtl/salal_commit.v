// Round commit

module salal_commit (
  input          clk,
  input          rst_n,
  input          scan_en,

  // aged rounds
  input  [6:0]   aged_pointer,
  output [6:0]   commit_pointer,
  input  [5:0]   commit_seq,
  input  [6:0]   commit_count,
  output         idle,

  // pair-store row
  output         ps_rd_req,
  output [5:0]   ps_rd_seq,
  input          ps_rd_grant,
  input          ps_rd_valid,
  input  [223:0] ps_rd_codes,
  input  [7:0]   ps_rd_round,

  // queue entries of the round
  output         queue_request,
  output [7:0]   queue_index,
  input          queue_grant,
  input          queue_valid,
  input  [27:6]  queue_data,
  input          result_empty,
  output [8:0]   free_pointer,

  // correction link
  output         cor_valid,
  input          cor_ready,
  output [31:0]  cor_data,
  output         round_emitted
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_ROW  = 3'd1;
  localparam [2:0] STATE_LOAD = 3'd2;
  localparam [2:0] STATE_EMIT = 3'd3;
  localparam [2:0] STATE_END  = 3'd4;

  // detectors in odd rows
  localparam [111:0] ODD_ROWS = {8{14'b11111110000000}};

  reg  [2:0]   state;
  reg  [6:0]   commit_pointer_reg;
  reg          ps_request_reg;
  reg  [5:0]   ps_seq_reg;
  reg  [7:0]   round_number;
  reg  [223:0] codes;
  reg  [111:0] pending_mask;
  reg          head_valid;
  reg  [6:0]   head_det;
  reg  [1:0]   head_code;
  reg          head_odd;
  reg  [8:0]   read_pointer;
  reg  [6:0]   requested;
  reg  [6:0]   remaining;
  reg  [1:0]   inflight;

  // entries read ahead
  reg  [21:0]  entry_buffer [0:3];
  reg  [2:0]   entry_read;
  reg  [2:0]   entry_write;

  // output register
  reg          cor_valid_reg;
  reg  [31:0]  cor_data_reg;
  reg          emitted_reg;

  reg  [111:0] group_below;
  reg  [111:0] first_onehot;
  reg  [6:0]   first_det;
  reg  [1:0]   first_code;
  reg          first_odd;
  reg  [13:0]  group_any;
  reg  [13:0]  group_prior;
  reg  [111:0] code_nonzero;
  reg  [31:0]  record;
  reg  [6:0]   code_partner;

  wire [2:0]   entries_held;
  wire         entry_present;
  wire [21:0]  entry_head;
  wire [2:0]   entry_kind;
  wire [6:0]   entry_det;
  wire         output_free;
  wire         entry_skip;
  wire         emit_code;
  wire         emit_entry;
  wire         head_advance;
  wire         round_ready;
  wire         round_start;
  wire         row_load;
  wire         count_load;
  wire         round_end;
  wire         request_clk;
  wire         read_pointer_clk;
  wire         entry_clk;
  wire         count_clk;
  wire         row_clk;
  wire         mask_clk;
  wire         head_clk;
  wire         commit_pointer_clk;
  wire         record_clk;

  integer i;
  integer g;

  assign round_ready = commit_pointer_reg != aged_pointer;
  assign output_free = ~cor_valid_reg | cor_ready;
  assign round_start = (state == STATE_IDLE) & round_ready;
  assign row_load = (state == STATE_ROW) & ps_rd_valid;
  // take the unused state codes with STATE_END, as the default arm of the state step does
  assign round_end = (state >= STATE_END) & output_free;

  // request the round's pair-store row
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_request_reg <= 1'b0;
    end else if (round_start) begin
      ps_request_reg <= 1'b1;
    end else if (ps_rd_grant) begin
      ps_request_reg <= 1'b0;
    end
  end

  salal_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (round_start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_seq_reg <= 6'd0;
    end else begin
      ps_seq_reg <= commit_seq;
    end
  end

  // read the round's queue entries once every result is written
  assign entries_held = entry_write - entry_read;
  assign queue_request = (state != STATE_IDLE) & (state != STATE_END) & (requested != commit_count) & ({1'b0, entries_held} + {2'b0, inflight} < 4'd4) & result_empty;
  assign queue_index = read_pointer[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 2'd0;
    end else begin
      inflight <= inflight + {1'b0, queue_grant} - {1'b0, queue_valid};
    end
  end

  salal_clock_gate u_gate_read_pointer (
    .clk       (clk),
    .enable    (queue_grant),
    .scan_en   (scan_en),
    .gated_clk (read_pointer_clk)
  );

  always @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // buffer the entries as they arrive
  salal_clock_gate u_gate_entries (
    .clk       (clk),
    .enable    (queue_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 3'd0;
    end else begin
      entry_write <= entry_write + 3'd1;
    end
  end

  always @(posedge entry_clk) begin
    entry_buffer[entry_write[1:0]] <= queue_data;
  end

  // entry fields: kind, partner, back, side, detector
  assign entry_present = entries_held != 3'd0;
  assign entry_head = entry_buffer[entry_read[1:0]];
  assign entry_kind = entry_head[21:19];
  assign entry_det = entry_head[6:0];

  // first pair code left in the row, in two levels of fourteen groups
  always @* begin
    for (g = 0; g < 14; g = g + 1) begin
      group_any[g] = |pending_mask[g*8 +: 8];
    end
    group_prior[0] = 1'b0;
    for (g = 1; g < 14; g = g + 1) begin
      group_prior[g] = group_prior[g-1] | group_any[g-1];
    end
    for (g = 0; g < 14; g = g + 1) begin
      group_below[g*8] = group_prior[g];
      for (i = 1; i < 8; i = i + 1) begin
        group_below[g*8+i] = group_below[g*8+i-1] | pending_mask[g*8+i-1];
      end
    end
    first_onehot = pending_mask & ~group_below;
    first_det = 7'd0;
    first_code = 2'd0;
    for (i = 0; i < 112; i = i + 1) begin
      if (first_onehot[i]) begin
        first_det = first_det | i[6:0];
      end
      first_code = first_code | ({2{first_onehot[i]}} & codes[i*2 +: 2]);
    end
    first_odd = |(first_onehot & ODD_ROWS);
  end

  always @* begin
    for (i = 0; i < 112; i = i + 1) begin
      code_nonzero[i] = |ps_rd_codes[i*2 +: 2];
    end
  end

  // merge pair codes and queue entries in detector order
  assign entry_skip = (state == STATE_EMIT) & entry_present & (entry_kind == 3'd0);
  assign emit_code = (state == STATE_EMIT) & ~entry_skip & output_free & head_valid & ((remaining == 7'd0) | (entry_present & (head_det < entry_det)));
  assign emit_entry = (state == STATE_EMIT) & ~entry_skip & output_free & ~emit_code & entry_present;
  assign head_advance = (state == STATE_LOAD) | emit_code;

  always @* begin
    case (head_code)
      2'd1:    code_partner = head_det + (head_odd ? 7'd6 : 7'd7);
      2'd2:    code_partner = head_det + (head_odd ? 7'd7 : 7'd8);
      default: code_partner = head_det;
    endcase
    if (emit_code) begin
      record = {1'b0, head_code, round_number, head_det, code_partner, 3'd0, head_code == 2'd3, 1'b0, 2'd0};
    end else begin
      record = {entry_kind, round_number, entry_det, entry_head[18:12], entry_head[11:8], entry_head[7], 2'd0};
    end
  end

  // step through the round
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (round_ready) begin
            state <= STATE_ROW;
          end
        end
        STATE_ROW: begin
          if (ps_rd_valid) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          state <= STATE_EMIT;
        end
        STATE_EMIT: begin
          if (!head_valid && remaining == 7'd0) begin
            state <= STATE_END;
          end
        end
        default: begin
          if (output_free) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // count requested and remaining entries
  assign count_load = queue_grant | entry_skip | emit_entry | round_start;

  salal_clock_gate u_gate_counts (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 7'd0;
      remaining <= 7'd0;
      entry_read <= 3'd0;
    end else begin
      if (queue_grant) begin
        requested <= requested + 7'd1;
      end
      if (entry_skip || emit_entry) begin
        entry_read <= entry_read + 3'd1;
        remaining <= remaining - 7'd1;
      end
      if (round_start) begin
        requested <= 7'd0;
        remaining <= commit_count;
      end
    end
  end

  // take the round's row
  salal_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_number <= 8'd0;
    end else begin
      round_number <= ps_rd_round;
    end
  end

  always @(posedge row_clk) begin
    codes <= ps_rd_codes;
  end

  // take pair codes from the row one at a time
  salal_clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (head_advance | row_load),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mask <= 112'd0;
    end else if (row_load) begin
      pending_mask <= code_nonzero;
    end else begin
      pending_mask <= pending_mask & ~first_onehot;
    end
  end

  salal_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_advance),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_det <= 7'd0;
      head_code <= 2'd0;
      head_odd <= 1'b0;
    end else begin
      head_valid <= |pending_mask;
      head_det <= first_det;
      head_code <= first_code;
      head_odd <= first_odd;
    end
  end

  // release the round at its end
  salal_clock_gate u_gate_commit_pointer (
    .clk       (clk),
    .enable    (round_end),
    .scan_en   (scan_en),
    .gated_clk (commit_pointer_clk)
  );

  always @(posedge commit_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer_reg <= 7'd0;
    end else begin
      commit_pointer_reg <= commit_pointer_reg + 7'd1;
    end
  end

  // correction link register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid_reg <= 1'b0;
      emitted_reg <= 1'b0;
    end else begin
      if (emit_code || emit_entry) begin
        cor_valid_reg <= 1'b1;
      end else if (cor_ready) begin
        cor_valid_reg <= 1'b0;
      end
      emitted_reg <= (state == STATE_END) & output_free;
    end
  end

  salal_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (emit_code | emit_entry),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_data_reg <= 32'd0;
    end else begin
      cor_data_reg <= record;
    end
  end

  assign commit_pointer = commit_pointer_reg;
  assign idle = (state == STATE_IDLE) & ~cor_valid_reg;
  assign ps_rd_req = ps_request_reg;
  assign ps_rd_seq = ps_seq_reg;
  assign free_pointer = read_pointer;
  assign cor_valid = cor_valid_reg;
  assign cor_data = cor_data_reg;
  assign round_emitted = emitted_reg;

endmodule
