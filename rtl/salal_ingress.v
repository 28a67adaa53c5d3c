// Syndrome ingress and flush sequence

module salal_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,

  // syndrome link
  input          syn_valid,
  output         syn_ready,
  input  [111:0] syn_bits,
  input  [7:0]   syn_round,

  // control
  input          enable_next,
  input          first_ref,
  input          flush_start,
  output         flush_busy,
  output         round_accepted,
  output         round_gap,
  output         idle,

  // beat to the engine
  output         beat_valid,
  output         beat_real,
  output [111:0] beat_defects,
  output [5:0]   beat_seq,
  output [7:0]   beat_round,
  input          engine_take,
  output         engine_clear,

  // drain handshake with the back half
  input          compactor_empty,
  input          round_emitted,
  output         flush_drain,
  input          flush_done
);

  localparam [5:0] HELD_LIMIT = 6'd62;

  localparam [2:0] FLUSH_IDLE  = 3'd0;
  localparam [2:0] FLUSH_PAD   = 3'd1;
  localparam [2:0] FLUSH_EMPTY = 3'd2;
  localparam [2:0] FLUSH_DRAIN = 3'd3;
  localparam [2:0] FLUSH_CLEAR = 3'd4;

  reg          ready_reg;
  reg          first_pending;
  reg  [7:0]   last_round;
  reg  [5:0]   next_seq;
  reg  [5:0]   held;
  reg          valid_reg;
  reg          real_reg;
  reg  [111:0] defects_reg;
  reg  [5:0]   seq_reg;
  reg  [7:0]   round_reg;
  reg  [111:0] previous;
  reg  [2:0]   flush_state;
  reg          pad_second;
  reg          drain_reg;
  reg          accepted_reg;
  reg          gap_reg;

  wire         previous_clk;
  wire         defects_clk;

  // classify the beat on the link
  wire accept       = syn_valid & ready_reg;
  wire is_reference = first_pending & first_ref;
  wire accept_round = accept & ~is_reference;
  wire [7:0] expected_round = last_round + 8'd1;
  wire gap = accept & ~first_pending & (syn_round != expected_round);

  // decode the flush steps
  wire flush_finish = (flush_state == FLUSH_CLEAR) |
                      ((flush_state == FLUSH_DRAIN) & flush_done & (held == 6'd0));
  wire pad_load     = (flush_state == FLUSH_PAD) & ~valid_reg;
  wire drain_start  = (flush_state == FLUSH_EMPTY) & ~valid_reg & compactor_empty & ~flush_done;

  // count rounds held between acceptance and emission
  wire [5:0] held_next = held + {5'd0, accept_round} - {5'd0, round_emitted};

  wire valid_next = accept_round | pad_load | (valid_reg & ~engine_take);
  wire busy_next  = flush_start | ((flush_state != FLUSH_IDLE) & ~flush_finish);
  wire ready_next = enable_next & ~busy_next & ~valid_next & (held_next < HELD_LIMIT);

  // Compute syn_ready from next-state values, so that it falls on the very edge
  // that disables the block, starts a flush or takes the 62nd round.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // count held rounds and report events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= 6'd0;
      accepted_reg <= 1'b0;
      gap_reg      <= 1'b0;
    end else begin
      held         <= held_next;
      accepted_reg <= accept_round;
      gap_reg      <= gap;
    end
  end

  // hold one beat for the engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= valid_next;
    end
  end

  // difference each round against the previous one
  salal_clock_gate u_defects_gate (
    .clk       (clk),
    .enable    (accept_round | pad_load),
    .scan_en   (scan_en),
    .gated_clk (defects_clk)
  );

  always @(posedge defects_clk or negedge rst_n) begin
    if (!rst_n) begin
      defects_reg <= 112'd0;
    end else begin
      defects_reg <= (syn_bits ^ previous) & {112{~pad_load}};
    end
  end

  // load the beat's fields with the plane
  // A padding beat shares the gate but keeps the last sequence and round numbers.
  always @(posedge defects_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_reg  <= 1'b0;
      seq_reg   <= 6'd0;
      round_reg <= 8'd0;
    end else if (accept_round) begin
      real_reg  <= 1'b1;
      seq_reg   <= next_seq;
      round_reg <= syn_round;
    end else begin
      real_reg  <= 1'b0;
    end
  end

  salal_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (accept | flush_finish),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 112'd0;
    end else begin
      previous <= syn_bits & {112{~flush_finish}};
    end
  end

  // track round numbers and the first beat
  // These share the gate of the previous-round register. The sequence number keeps its
  // own condition, because a reference beat opens that gate without starting a round.
  always @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      last_round    <= 8'd0;
      next_seq      <= 6'd0;
    end else begin
      if (flush_finish) begin
        first_pending <= 1'b1;
        next_seq      <= 6'd0;
      end else begin
        first_pending <= 1'b0;
        last_round    <= syn_round;
      end
      if (accept_round) begin
        next_seq <= next_seq + 6'd1;
      end
    end
  end

  // step the flush sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      pad_second  <= 1'b0;
    end else begin
      pad_second <= pad_load | (pad_second & ~((flush_state == FLUSH_IDLE) & flush_start));
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            if (held_next == 6'd0) begin
              flush_state <= FLUSH_CLEAR;
            end else begin
              flush_state <= FLUSH_PAD;
            end
          end
        end
        FLUSH_PAD: begin
          if (pad_load & pad_second) begin
            flush_state <= FLUSH_EMPTY;
          end
        end
        FLUSH_EMPTY: begin
          if (drain_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        default: begin
          if (flush_finish) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // hold flush_drain until the back half has emitted every round
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_reg <= 1'b0;
    end else begin
      drain_reg <= drain_start | (drain_reg & ~flush_finish);
    end
  end

  assign syn_ready      = ready_reg;
  assign flush_busy     = flush_state != FLUSH_IDLE;
  assign flush_drain    = drain_reg;
  assign engine_clear   = flush_finish;
  assign round_accepted = accepted_reg;
  assign round_gap      = gap_reg;
  assign idle           = held == 6'd0;
  assign beat_valid     = valid_reg;
  assign beat_real      = real_reg;
  assign beat_defects   = defects_reg;
  assign beat_seq       = seq_reg;
  assign beat_round     = round_reg;

endmodule
