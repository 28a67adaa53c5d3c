// Matcher step sequencer

module salal_sequencer #(
  parameter SLOTS = 5
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,

  // rounds in the marker FIFO
  input  [6:0]               write_pointer,
  output [6:0]               current_pointer,
  input  [5:0]               current_seq,
  input  [6:0]               current_count,
  output [6:0]               aged_pointer,
  input  [5:0]               aged_seq,
  input  [6:0]               aged_count,

  // flush
  input                      flush_drain,
  output                     flush_aged,

  // next arrival
  input                      head_valid,
  input  [7:0]               head_index,
  input  [6:0]               head_det,
  input  [5:0]               head_seq,
  input  [3:0]               head_row,
  input  [3:0]               head_column,
  input                      head_side,
  input  [SLOTS-1:0]         pair_ready,
  output                     head_take,

  // open slots
  output [SLOTS-1:0]         slot_occupied,
  output [SLOTS*6-1:0]       slot_seq_flat,
  output [SLOTS*4-1:0]       slot_row_flat,
  output [SLOTS*4-1:0]       slot_column_flat,

  // matcher step
  output                     matcher_load,
  output [SLOTS-1:0]         matcher_slot,
  output [7:0]               matcher_step,

  // step log reads
  output                     log_request,
  output [7:0]               log_step,
  output [SLOTS-2:0]         log_index,
  input                      log_valid,
  input  [2:0]               log_pointer,

  // results into the queue
  output                     result_push_first,
  output [7:0]               result_index_first,
  output [27:0]              result_data_first,
  output                     result_push_second,
  output [7:0]               result_index_second,
  output [27:0]              result_data_second,
  input                      result_space,

  output                     esc_event
);

  localparam [1:0] MODE_NONE   = 2'd0;
  localparam [1:0] MODE_MARKER = 2'd1;
  localparam [1:0] MODE_EARLY  = 2'd2;
  localparam [1:0] MODE_FLUSH  = 2'd3;

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_WAIT  = 2'd1;
  localparam [1:0] STATE_DONE  = 2'd2;

  localparam [2:0] KIND_NONE     = 3'd0;
  localparam [2:0] KIND_MATCHED  = 3'd4;
  localparam [2:0] KIND_BOUNDARY = 3'd5;
  localparam [2:0] KIND_FORCED   = 3'd6;
  localparam [6:0] NO_PARTNER    = 7'd127;
  localparam [8:0] PRESSURE_LIMIT = 9'd192;

  // slots
  reg  [SLOTS-1:0]       occupied;
  reg  [SLOTS-1:0]       slot_side;
  reg  [SLOTS*SLOTS-1:0] older;
  wire [SLOTS*7-1:0]     slot_det_flat;
  wire [SLOTS*8-1:0]     slot_index_flat;
  wire [SLOTS*8-1:0]     slot_step_flat;

  // rounds and steps
  reg  [6:0]             match_pointer;
  reg  [6:0]             aged_pointer_reg;
  reg                    current_valid;
  reg  [6:0]             taken;
  reg  [8:0]             pressure;
  reg  [7:0]             step_counter;
  reg  [1:0]             mode;
  reg  [1:0]             state;
  reg                    flush_aged_reg;
  reg                    esc_reg;

  // trace
  reg  [2:0]             target;
  reg  [SLOTS-1:0]       trace_set;
  reg  [2:0]             trace_newest;
  reg                    trace_boundary;
  reg  [2:0]             trace_partner;

  // decisions
  reg                    start_trace;
  reg                    age_round;
  reg                    do_forced;
  reg                    do_arrival;
  reg                    do_marker;
  reg                    mode_clear;
  reg                    mode_early;
  reg                    mode_flush;
  reg                    set_flush_aged;
  reg                    trace_finish;
  reg                    trace_continue;
  reg                    finish_boundary;
  reg  [2:0]             finish_partner;

  reg  [SLOTS-1:0]       oldest_onehot;
  reg  [2:0]             oldest_slot;
  reg  [SLOTS-1:0]       free_onehot;
  reg  [2:0]             free_slot;
  reg  [SLOTS-1:0]       target_onehot;
  reg  [SLOTS-1:0]       newest_onehot;
  reg  [SLOTS-1:0]       partner_onehot;
  reg  [SLOTS-1:0]       next_set;
  reg  [SLOTS-1:0]       request_set;
  reg  [2:0]             request_newest;
  reg  [SLOTS-2:0]       request_index;
  reg  [SLOTS-1:0]       remaining;

  wire                   any_open;
  wire                   all_full;
  wire                   defect_due;
  wire                   marker_due;
  wire                   rounds_open;
  wire [5:0]             oldest_gap;
  wire [5:0]             aged_gap;
  wire [5:0]             pair_gap;

  reg  [SLOTS*SLOTS-1:0] older_next;

  wire                   trace_load;
  wire                   round_load;
  wire                   trace_clk;
  wire                   order_clk;
  wire                   round_clk;

  integer i;
  integer a;
  integer b;
  integer m;

  // newest member of a set of slots
  function automatic [SLOTS-1:0] newest_of;
    input [SLOTS-1:0] members;
    input [SLOTS*SLOTS-1:0] order;
    integer x;
    integer y;
    begin
      for (x = 0; x < SLOTS; x = x + 1) begin
        newest_of[x] = members[x];
        for (y = 0; y < SLOTS; y = y + 1) begin
          if (y != x) begin
            newest_of[x] = newest_of[x] & (~members[y] | order[y*SLOTS+x]);
          end
        end
      end
    end
  endfunction

  // slot number of a one-hot vector
  function automatic [2:0] slot_number;
    input [SLOTS-1:0] onehot;
    integer x;
    begin
      slot_number = 3'd0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (onehot[x]) begin
          slot_number = slot_number | x[2:0];
        end
      end
    end
  endfunction

  // log index of a set without its newest member
  function automatic [SLOTS-2:0] log_index_of;
    input [SLOTS-1:0] members;
    input [2:0] newest;
    integer x;
    integer y;
    begin
      log_index_of = {SLOTS-1{1'b0}};
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (newest == x[2:0]) begin
          for (y = 0; y < SLOTS; y = y + 1) begin
            if (y < x) begin
              log_index_of[y] = members[y];
            end
            if (y > x) begin
              log_index_of[y-1] = members[y];
            end
          end
        end
      end
    end
  endfunction

  // fields of one slot; a slot number past the last slot reads 0
  function automatic [5:0] seq_in;
    input [2:0] slot;
    input [SLOTS*6-1:0] fields;
    integer x;
    begin
      seq_in = 6'd0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (slot == x[2:0]) begin
          seq_in = fields[x*6 +: 6];
        end
      end
    end
  endfunction

  function automatic [6:0] det_in;
    input [2:0] slot;
    input [SLOTS*7-1:0] fields;
    integer x;
    begin
      det_in = 7'd0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (slot == x[2:0]) begin
          det_in = fields[x*7 +: 7];
        end
      end
    end
  endfunction

  function automatic [7:0] index_in;
    input [2:0] slot;
    input [SLOTS*8-1:0] fields;
    integer x;
    begin
      index_in = 8'd0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (slot == x[2:0]) begin
          index_in = fields[x*8 +: 8];
        end
      end
    end
  endfunction

  function automatic [7:0] step_in;
    input [2:0] slot;
    input [SLOTS*8-1:0] fields;
    integer x;
    begin
      step_in = 8'd0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (slot == x[2:0]) begin
          step_in = fields[x*8 +: 8];
        end
      end
    end
  endfunction

  function automatic side_in;
    input [2:0] slot;
    input [SLOTS-1:0] fields;
    integer x;
    begin
      side_in = 1'b0;
      for (x = 0; x < SLOTS; x = x + 1) begin
        if (slot == x[2:0]) begin
          side_in = fields[x];
        end
      end
    end
  endfunction

  assign any_open = |occupied;
  assign all_full = &occupied;
  assign defect_due = current_valid & (taken != current_count);
  assign marker_due = match_pointer != write_pointer;
  assign rounds_open = aged_pointer_reg != match_pointer;

  // oldest open defect and lowest free slot
  always @* begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      oldest_onehot[i] = occupied[i];
      for (m = 0; m < SLOTS; m = m + 1) begin
        if (m != i) begin
          oldest_onehot[i] = oldest_onehot[i] & (~occupied[m] | older[i*SLOTS+m]);
        end
      end
    end
    oldest_slot = slot_number(oldest_onehot);
    free_onehot = {SLOTS{1'b0}};
    free_slot = 3'd0;
    for (i = SLOTS - 1; i >= 0; i = i - 1) begin
      if (!occupied[i]) begin
        free_onehot = {SLOTS{1'b0}};
        free_onehot[i] = 1'b1;
        free_slot = i[2:0];
      end
    end
  end

  assign oldest_gap = current_seq - seq_in(oldest_slot, slot_seq_flat);
  assign aged_gap = current_seq - aged_seq;

  // choose the next step
  always @* begin
    start_trace = 1'b0;
    age_round = 1'b0;
    do_forced = 1'b0;
    do_arrival = 1'b0;
    do_marker = 1'b0;
    mode_clear = 1'b0;
    mode_early = 1'b0;
    mode_flush = 1'b0;
    set_flush_aged = 1'b0;
    if (state == STATE_IDLE) begin
      case (mode)
        MODE_MARKER: begin
          if (any_open && oldest_gap >= 6'd16) begin
            start_trace = 1'b1;
          end else if (rounds_open && aged_gap >= 6'd16) begin
            age_round = 1'b1;
          end else begin
            mode_clear = 1'b1;
          end
        end
        MODE_EARLY: begin
          if (any_open && seq_in(oldest_slot, slot_seq_flat) == aged_seq) begin
            start_trace = 1'b1;
          end else begin
            age_round = 1'b1;
            mode_clear = 1'b1;
          end
        end
        MODE_FLUSH: begin
          if (any_open) begin
            start_trace = 1'b1;
          end else if (rounds_open) begin
            age_round = 1'b1;
          end else begin
            mode_clear = 1'b1;
            set_flush_aged = 1'b1;
          end
        end
        default: begin
          if (defect_due) begin
            if (head_valid) begin
              if (pressure >= PRESSURE_LIMIT) begin
                mode_early = 1'b1;
              end else if (all_full) begin
                do_forced = result_space;
              end else if ((occupied & ~pair_ready) == {SLOTS{1'b0}}) begin
                do_arrival = 1'b1;
              end
            end
          end else if (marker_due) begin
            do_marker = 1'b1;
          end else if (flush_drain && !flush_aged_reg) begin
            mode_flush = 1'b1;
          end
        end
      endcase
    end
  end

  // follow the back-pointers from the newest member
  always @* begin
    target_onehot = {SLOTS{1'b0}};
    target_onehot[target] = 1'b1;
    newest_onehot = {SLOTS{1'b0}};
    newest_onehot[trace_newest] = 1'b1;
    partner_onehot = {SLOTS{1'b0}};
    if (log_pointer != 3'd0) begin
      partner_onehot[log_pointer - 3'd1] = 1'b1;
    end
    next_set = trace_set & ~newest_onehot & ~partner_onehot;
    trace_finish = 1'b0;
    trace_continue = 1'b0;
    finish_boundary = 1'b0;
    finish_partner = 3'd0;
    if (state == STATE_WAIT && log_valid) begin
      if (trace_newest == target) begin
        trace_finish = 1'b1;
        finish_boundary = log_pointer == 3'd0;
        finish_partner = log_pointer - 3'd1;
      end else if (log_pointer != 3'd0 && log_pointer - 3'd1 == target) begin
        trace_finish = 1'b1;
        finish_partner = trace_newest;
      end else if (next_set == target_onehot) begin
        trace_finish = 1'b1;
        finish_boundary = 1'b1;
      end else begin
        trace_continue = 1'b1;
      end
    end
  end

  // read request for the first or the next trace step
  always @* begin
    if (start_trace) begin
      request_set = occupied;
    end else begin
      request_set = next_set;
    end
    request_newest = slot_number(newest_of(request_set, older));
    request_index = log_index_of(request_set, request_newest);
  end

  always @* begin
    remaining = occupied & ~oldest_onehot;
  end

  // trace state
  assign trace_load = start_trace | trace_continue | trace_finish | ((state == STATE_DONE) & result_space);

  salal_clock_gate u_gate_trace (
    .clk       (clk),
    .enable    (trace_load),
    .scan_en   (scan_en),
    .gated_clk (trace_clk)
  );

  always @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      target <= 3'd0;
      trace_set <= {SLOTS{1'b0}};
      trace_newest <= 3'd0;
      trace_boundary <= 1'b0;
      trace_partner <= 3'd0;
    end else begin
      // a lone open defect goes to its boundary without a log read
      if (start_trace) begin
        target <= oldest_slot;
        trace_set <= request_set;
        trace_newest <= request_newest;
        if (remaining == {SLOTS{1'b0}}) begin
          state <= STATE_DONE;
          trace_boundary <= 1'b1;
        end else begin
          state <= STATE_WAIT;
        end
      end else if (trace_continue) begin
        trace_set <= request_set;
        trace_newest <= request_newest;
      end else if (trace_finish) begin
        state <= STATE_DONE;
        trace_boundary <= finish_boundary;
        trace_partner <= finish_partner;
      end else begin
        state <= STATE_IDLE;
      end
    end
  end

  assign log_request = (start_trace & (remaining != {SLOTS{1'b0}})) | trace_continue;
  assign log_step = step_in(request_newest, slot_step_flat);
  assign log_index = request_index;

  // results of a finished trace or a forced match
  wire finish_write;
  wire [3:0] back_gap;

  assign finish_write = (state == STATE_DONE) & result_space;
  assign pair_gap = seq_in(trace_partner, slot_seq_flat) - seq_in(target, slot_seq_flat);
  assign back_gap = (pair_gap > 6'd15) ? 4'd15 : pair_gap[3:0];

  assign result_push_first = finish_write | do_forced;
  assign result_index_first = do_forced ? head_index : index_in(target, slot_index_flat);
  assign result_data_first = do_forced ? {KIND_FORCED, NO_PARTNER, 4'd0, head_side, head_det, head_seq} :
                             trace_boundary ? {KIND_BOUNDARY, NO_PARTNER, 4'd0, side_in(target, slot_side), det_in(target, slot_det_flat), seq_in(target, slot_seq_flat)} :
                             {KIND_NONE, 7'd0, 4'd0, 1'b0, det_in(target, slot_det_flat), seq_in(target, slot_seq_flat)};
  assign result_push_second = finish_write & ~trace_boundary;
  assign result_index_second = index_in(trace_partner, slot_index_flat);
  assign result_data_second = {KIND_MATCHED, det_in(target, slot_det_flat), back_gap, 1'b0, det_in(trace_partner, slot_det_flat), seq_in(trace_partner, slot_seq_flat)};

  // mark every other slot older than the arriving one
  // The order is decoded here rather than in the register process, so that no loop
  // variable is assigned in a process with an asynchronous reset.
  always @* begin
    older_next = older;
    for (a = 0; a < SLOTS; a = a + 1) begin
      for (b = 0; b < SLOTS; b = b + 1) begin
        if (a != b && b[2:0] == free_slot) begin
          older_next[a*SLOTS+b] = 1'b1;
        end
        if (a != b && a[2:0] == free_slot) begin
          older_next[a*SLOTS+b] = 1'b0;
        end
      end
    end
  end

  // arrival order and occupancy
  salal_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (do_arrival | finish_write),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= {SLOTS{1'b0}};
      slot_side <= {SLOTS{1'b0}};
      older <= {SLOTS*SLOTS{1'b0}};
      step_counter <= 8'd0;
    end else begin
      if (do_arrival) begin
        occupied[free_slot] <= 1'b1;
        slot_side[free_slot] <= head_side;
        older <= older_next;
        step_counter <= step_counter + 8'd1;
      end else begin
        occupied[target] <= 1'b0;
        if (!trace_boundary) begin
          occupied[trace_partner] <= 1'b0;
        end
      end
    end
  end

  // round pointers and pressure
  assign round_load = do_marker | do_forced | do_arrival | age_round;

  salal_clock_gate u_gate_rounds (
    .clk       (clk),
    .enable    (round_load),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_pointer <= 7'd0;
      aged_pointer_reg <= 7'd0;
      current_valid <= 1'b0;
      taken <= 7'd0;
      pressure <= 9'd0;
    end else begin
      if (do_marker) begin
        match_pointer <= match_pointer + 7'd1;
        current_valid <= 1'b1;
        taken <= 7'd0;
      end else if (do_forced || do_arrival) begin
        taken <= taken + 7'd1;
      end
      if (do_forced || do_arrival) begin
        pressure <= pressure + 9'd1;
      end else if (age_round) begin
        pressure <= pressure - {2'd0, aged_count};
      end
      if (age_round) begin
        aged_pointer_reg <= aged_pointer_reg + 7'd1;
      end
    end
  end

  // step mode and escalation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_NONE;
      flush_aged_reg <= 1'b0;
      esc_reg <= 1'b0;
    end else begin
      esc_reg <= do_forced | (age_round & (mode == MODE_EARLY));
      if (do_marker) begin
        mode <= MODE_MARKER;
      end else if (mode_early) begin
        mode <= MODE_EARLY;
      end else if (mode_flush) begin
        mode <= MODE_FLUSH;
      end else if (mode_clear) begin
        mode <= MODE_NONE;
      end
      if (set_flush_aged) begin
        flush_aged_reg <= 1'b1;
      end else if (!flush_drain) begin
        flush_aged_reg <= 1'b0;
      end
    end
  end

  // slot contents, with a clock gate for each slot
  genvar g;
  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : g_slot
      localparam [2:0] SLOT = g;

      reg  [6:0] slot_det;
      reg  [5:0] slot_seq;
      reg  [7:0] slot_index;
      reg  [7:0] slot_step;
      reg  [3:0] slot_row;
      reg  [3:0] slot_column;
      wire       arrival = do_arrival & (free_slot == SLOT);
      wire       slot_clk;

      salal_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrival),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_det <= head_det;
        slot_seq <= head_seq;
        slot_index <= head_index;
        slot_step <= step_counter;
        slot_row <= head_row;
        slot_column <= head_column;
      end

      // flat slot views for weight fetch and the field reads
      assign slot_seq_flat[g*6 +: 6] = slot_seq;
      assign slot_det_flat[g*7 +: 7] = slot_det;
      assign slot_index_flat[g*8 +: 8] = slot_index;
      assign slot_step_flat[g*8 +: 8] = slot_step;
      assign slot_row_flat[g*4 +: 4] = slot_row;
      assign slot_column_flat[g*4 +: 4] = slot_column;
    end
  endgenerate

  assign slot_occupied = occupied;
  assign current_pointer = match_pointer - 7'd1;
  assign aged_pointer = aged_pointer_reg;
  assign flush_aged = flush_aged_reg;
  assign head_take = do_forced | do_arrival;
  assign matcher_load = do_arrival;
  assign matcher_slot = free_onehot;
  assign matcher_step = step_counter;
  assign esc_event = esc_reg;

endmodule
