// Weight fetch

module salal_weight_fetch #(
  parameter SLOTS = 5
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,

  // queue reads
  input  [8:0]          queue_write_pointer,
  output                queue_request,
  output [7:0]          queue_index,
  input                 queue_grant,
  input                 queue_valid,
  input  [12:0]         queue_data,

  // open slots
  input  [SLOTS-1:0]    slot_occupied,
  input  [SLOTS*6-1:0]  slot_seq,
  input  [SLOTS*4-1:0]  slot_row,
  input  [SLOTS*4-1:0]  slot_column,

  // next arrival and its weights
  input                 head_take,
  output                head_valid,
  output [7:0]          head_index,
  output [6:0]          head_det,
  output [5:0]          head_seq,
  output [3:0]          head_row,
  output [3:0]          head_column,
  output [9:0]          head_boundary,
  output                head_side,
  output [SLOTS*10-1:0] pair_weight,
  output [SLOTS-1:0]    pair_ready,

  // table access from the register port
  input                 tbl_req,
  input                 tbl_we,
  input                 tbl_sel,
  input  [7:0]          tbl_index,
  input  [31:0]         tbl_wdata,
  output                tbl_done,
  output [31:0]         tbl_rdata,

  // cost memories
  output                pc_men,
  output                pc_wen,
  output                pc_ren,
  output [7:0]          pc_addr,
  output [31:0]         pc_din,
  input  [31:0]         pc_rdata,
  output                bc_men,
  output                bc_wen,
  output                bc_ren,
  output [7:0]          bc_addr,
  output [15:0]         bc_din,
  input  [15:0]         bc_rdata
);

  // arrivals buffered ahead of the matcher
  reg  [7:0]  entry_index [0:3];
  reg  [6:0]  entry_det [0:3];
  reg  [5:0]  entry_seq [0:3];
  reg  [3:0]  entry_row [0:3];
  reg  [3:0]  entry_column [0:3];
  reg  [9:0]  entry_boundary [0:3];
  reg  [3:0]  entry_side;
  reg  [3:0]  entry_ready;
  reg  [2:0]  entry_read;
  reg  [2:0]  entry_write;
  reg  [2:0]  boundary_next;
  reg  [8:0]  fetch_pointer;
  reg  [1:0]  queue_inflight;
  reg  [7:0]  arrival_pointer;

  // pair weights of the head
  reg  [SLOTS*10-1:0] weight_reg;
  reg  [SLOTS-1:0]    ready_reg;
  reg  [SLOTS-1:0]    inflight_reg;
  reg  [2:0]          pair_stage;
  reg  [3*3-1:0]      pair_stage_slot;
  reg  [2:0]          boundary_stage;
  reg  [3*2-1:0]      boundary_stage_position;

  // register port access
  reg                 tbl_pending;
  reg                 tbl_write;
  reg                 tbl_select;
  reg  [7:0]          tbl_address;
  reg  [31:0]         tbl_data;
  reg  [2:0]          tbl_stage;
  reg                 tbl_read_select;
  reg                 tbl_done_reg;
  reg  [31:0]         tbl_rdata_reg;

  // memory controls
  reg                 pc_men_reg;
  reg                 pc_wen_reg;
  reg                 pc_ren_reg;
  reg  [7:0]          pc_addr_reg;
  reg  [31:0]         pc_din_reg;
  reg                 bc_men_reg;
  reg                 bc_wen_reg;
  reg                 bc_ren_reg;
  reg  [7:0]          bc_addr_reg;
  reg  [15:0]         bc_din_reg;

  reg  [SLOTS-1:0]    pending;
  reg  [SLOTS-1:0]    pick;
  reg  [2:0]          pick_slot;
  reg  [7:0]          pick_address;
  reg  [5:0]          seq_gap;
  reg  [3:0]          time_gap;
  reg  [3:0]          row_gap;
  reg  [3:0]          column_gap;
  reg  [3:0]          space_gap;
  reg  [13:0]         row_product;
  reg  [3:0]          arrival_row;
  reg  [2:0]          arrival_position;
  reg  [3:0]          arrival_column;

  wire [1:0]          head_position;
  wire                head_present;
  wire [2:0]          entries_used;
  wire                queue_issue_wanted;
  wire                tbl_pair;
  wire                tbl_boundary;
  wire                pair_issue;
  wire                boundary_issue;
  wire [6:0]          arrival_det;
  wire                weight_load;
  wire                pointer_clk;
  wire                entry_clk;
  wire                boundary_clk;
  wire                control_clk;
  wire                table_clk;
  wire                weight_clk;
  wire                ready_clk;
  wire                reply_clk;
  wire                pc_address_clk;
  wire                pc_data_clk;
  wire                bc_address_clk;
  wire                bc_data_clk;

  reg  [SLOTS*10-1:0] weight_next;
  reg  [SLOTS-1:0]    ready_next;

  integer j;
  integer k;

  assign head_position = entry_read[1:0];
  assign head_present = entry_read != entry_write;
  assign entries_used = entry_write - entry_read;

  // request queue entries while the buffer has room
  assign queue_issue_wanted = (fetch_pointer != queue_write_pointer) & ({1'b0, entries_used} + {2'b0, queue_inflight} < 4'd4);
  assign queue_request = queue_issue_wanted;
  assign queue_index = fetch_pointer[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_inflight <= 2'd0;
    end else begin
      queue_inflight <= queue_inflight + {1'b0, queue_grant} - {1'b0, queue_valid};
    end
  end

  salal_clock_gate u_gate_pointers (
    .clk       (clk),
    .enable    (queue_grant | queue_valid),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 9'd0;
      arrival_pointer <= 8'd0;
    end else begin
      if (queue_valid) begin
        arrival_pointer <= arrival_pointer + 8'd1;
      end
      if (queue_grant) begin
        fetch_pointer <= fetch_pointer + 9'd1;
      end
    end
  end

  // locate the arriving detector on the lattice
  assign arrival_det = queue_data[12:6];

  always @* begin
    row_product = ({7'd0, arrival_det} + 14'd1) * 14'd73;
    arrival_row = row_product[12:9];
    arrival_position = arrival_det[2:0] + arrival_row[2:0];
    arrival_column = arrival_row[0] ? {arrival_position, 1'b0} : {arrival_position, 1'b1};
  end

  salal_clock_gate u_gate_entries (
    .clk       (clk),
    .enable    (queue_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_index[entry_write[1:0]] <= arrival_pointer;
    entry_det[entry_write[1:0]] <= arrival_det;
    entry_seq[entry_write[1:0]] <= queue_data[5:0];
    entry_row[entry_write[1:0]] <= arrival_row;
    entry_column[entry_write[1:0]] <= arrival_column;
  end

  salal_clock_gate u_gate_boundaries (
    .clk       (clk),
    .enable    (boundary_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (boundary_clk)
  );

  always @(posedge boundary_clk) begin
    entry_boundary[boundary_stage_position[5:4]] <= bc_rdata[9:0];
  end

  salal_clock_gate u_gate_entry_control (
    .clk       (clk),
    .enable    (queue_valid | boundary_issue | boundary_stage[2] | head_take),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_read <= 3'd0;
      entry_write <= 3'd0;
      boundary_next <= 3'd0;
      entry_side <= 4'd0;
      entry_ready <= 4'd0;
    end else begin
      if (queue_valid) begin
        entry_write <= entry_write + 3'd1;
        entry_ready[entry_write[1:0]] <= 1'b0;
      end
      if (boundary_issue) begin
        boundary_next <= boundary_next + 3'd1;
      end
      if (boundary_stage[2]) begin
        entry_side[boundary_stage_position[5:4]] <= bc_rdata[10];
        entry_ready[boundary_stage_position[5:4]] <= 1'b1;
      end
      if (head_take) begin
        entry_read <= entry_read + 3'd1;
      end
    end
  end

  // table access goes first on either memory
  assign tbl_pair = tbl_pending & ~tbl_select;
  assign tbl_boundary = tbl_pending & tbl_select;
  assign boundary_issue = (boundary_next != entry_write) & ~tbl_boundary;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
    end else begin
      if (tbl_req) begin
        tbl_pending <= 1'b1;
      end else begin
        tbl_pending <= 1'b0;
      end
    end
  end

  salal_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (tbl_req),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_select <= 1'b0;
      tbl_address <= 8'd0;
      tbl_data <= 32'd0;
    end else begin
      tbl_write <= tbl_we;
      tbl_select <= tbl_sel;
      tbl_address <= tbl_index;
      tbl_data <= tbl_wdata;
    end
  end

  // find the next slot whose weight is missing
  always @* begin
    pending = slot_occupied & ~ready_reg & ~inflight_reg;
    pick = {SLOTS{1'b0}};
    pick_slot = 3'd0;
    for (j = SLOTS - 1; j >= 0; j = j - 1) begin
      if (pending[j]) begin
        pick = {SLOTS{1'b0}};
        pick[j] = 1'b1;
        pick_slot = j[2:0];
      end
    end
  end

  assign pair_issue = head_present & ~head_take & (|pending) & ~tbl_pair;

  // pair-cost address from the time and lattice separation
  always @* begin
    seq_gap = 6'd0;
    row_gap = 4'd0;
    column_gap = 4'd0;
    for (j = 0; j < SLOTS; j = j + 1) begin
      if (pick[j]) begin
        seq_gap = seq_gap | (entry_seq[head_position] - slot_seq[j*6 +: 6]);
        row_gap = row_gap | ((entry_row[head_position] > slot_row[j*4 +: 4]) ? entry_row[head_position] - slot_row[j*4 +: 4] : slot_row[j*4 +: 4] - entry_row[head_position]);
        column_gap = column_gap | ((entry_column[head_position] > slot_column[j*4 +: 4]) ? entry_column[head_position] - slot_column[j*4 +: 4] : slot_column[j*4 +: 4] - entry_column[head_position]);
      end
    end
    time_gap = (seq_gap > 6'd15) ? 4'd15 : seq_gap[3:0];
    space_gap = (row_gap > column_gap) ? row_gap : column_gap;
    pick_address = {time_gap, space_gap};
  end

  // place an arriving pair weight at its slot
  // The slot is decoded here rather than in the register process, so that no loop
  // variable is assigned in a process with an asynchronous reset.
  always @* begin
    weight_next = weight_reg;
    ready_next = ready_reg;
    for (k = 0; k < SLOTS; k = k + 1) begin
      if (pair_stage_slot[8:6] == k[2:0]) begin
        weight_next[k*10 +: 10] = pc_rdata[9:0];
        ready_next[k] = 1'b1;
      end
    end
  end

  // collect pair weights for the head
  assign weight_load = ~head_take & pair_stage[2];

  salal_clock_gate u_gate_weights (
    .clk       (clk),
    .enable    (weight_load),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_reg <= {SLOTS*10{1'b0}};
    end else begin
      weight_reg <= weight_next;
    end
  end

  salal_clock_gate u_gate_ready (
    .clk       (clk),
    .enable    (head_take | pair_issue | pair_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= {SLOTS{1'b0}};
      inflight_reg <= {SLOTS{1'b0}};
    end else if (head_take) begin
      ready_reg <= {SLOTS{1'b0}};
      inflight_reg <= {SLOTS{1'b0}};
    end else begin
      if (pair_issue) begin
        inflight_reg <= inflight_reg | pick;
      end
      if (pair_stage[2]) begin
        ready_reg <= ready_next;
      end
    end
  end

  // follow each read to its data, dropping pair reads of an earlier head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stage <= 3'd0;
      pair_stage_slot <= 9'd0;
      boundary_stage <= 3'd0;
      boundary_stage_position <= 6'd0;
      tbl_stage <= 3'd0;
      tbl_read_select <= 1'b0;
    end else begin
      if (head_take) begin
        pair_stage <= 3'd0;
      end else begin
        pair_stage <= {pair_stage[1:0], pair_issue};
      end
      pair_stage_slot <= {pair_stage_slot[5:0], pick_slot};
      boundary_stage <= {boundary_stage[1:0], boundary_issue};
      boundary_stage_position <= {boundary_stage_position[3:0], boundary_next[1:0]};
      tbl_stage <= {tbl_stage[1:0], tbl_pending & ~tbl_write};
      if (tbl_pending) begin
        tbl_read_select <= tbl_select;
      end
    end
  end

  // table answers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_done_reg <= 1'b0;
    end else begin
      tbl_done_reg <= (tbl_pending & tbl_write) | tbl_stage[2];
    end
  end

  salal_clock_gate u_gate_reply (
    .clk       (clk),
    .enable    (tbl_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata_reg <= 32'd0;
    end else begin
      tbl_rdata_reg <= tbl_read_select ? {16'd0, bc_rdata} : pc_rdata;
    end
  end

  // pair-cost memory controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_men_reg <= 1'b0;
      pc_wen_reg <= 1'b0;
      pc_ren_reg <= 1'b0;
    end else begin
      pc_men_reg <= tbl_pair | pair_issue;
      pc_wen_reg <= tbl_pair & tbl_write;
      pc_ren_reg <= (tbl_pair & ~tbl_write) | pair_issue;
    end
  end

  salal_clock_gate u_gate_pc_data (
    .clk       (clk),
    .enable    (tbl_pair),
    .scan_en   (scan_en),
    .gated_clk (pc_data_clk)
  );

  always @(posedge pc_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_din_reg <= 32'd0;
    end else begin
      pc_din_reg <= tbl_data;
    end
  end

  salal_clock_gate u_gate_pc_address (
    .clk       (clk),
    .enable    (tbl_pair | pair_issue),
    .scan_en   (scan_en),
    .gated_clk (pc_address_clk)
  );

  always @(posedge pc_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_addr_reg <= 8'd0;
    end else begin
      pc_addr_reg <= tbl_pair ? tbl_address : pick_address;
    end
  end

  // boundary-cost memory controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_men_reg <= 1'b0;
      bc_wen_reg <= 1'b0;
      bc_ren_reg <= 1'b0;
    end else begin
      bc_men_reg <= tbl_boundary | boundary_issue;
      bc_wen_reg <= tbl_boundary & tbl_write;
      bc_ren_reg <= (tbl_boundary & ~tbl_write) | boundary_issue;
    end
  end

  salal_clock_gate u_gate_bc_data (
    .clk       (clk),
    .enable    (tbl_boundary),
    .scan_en   (scan_en),
    .gated_clk (bc_data_clk)
  );

  always @(posedge bc_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_din_reg <= 16'd0;
    end else begin
      bc_din_reg <= tbl_data[15:0];
    end
  end

  salal_clock_gate u_gate_bc_address (
    .clk       (clk),
    .enable    (tbl_boundary | boundary_issue),
    .scan_en   (scan_en),
    .gated_clk (bc_address_clk)
  );

  always @(posedge bc_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_addr_reg <= 8'd0;
    end else begin
      bc_addr_reg <= tbl_boundary ? tbl_address : {1'b0, entry_det[boundary_next[1:0]]};
    end
  end

  assign head_valid = head_present & entry_ready[head_position];
  assign head_index = entry_index[head_position];
  assign head_det = entry_det[head_position];
  assign head_seq = entry_seq[head_position];
  assign head_row = entry_row[head_position];
  assign head_column = entry_column[head_position];
  assign head_boundary = entry_boundary[head_position];
  assign head_side = entry_side[head_position];
  assign pair_weight = weight_reg;
  assign pair_ready = ready_reg;
  assign tbl_done = tbl_done_reg;
  assign tbl_rdata = tbl_rdata_reg;
  assign pc_men = pc_men_reg;
  assign pc_wen = pc_wen_reg;
  assign pc_ren = pc_ren_reg;
  assign pc_addr = pc_addr_reg;
  assign pc_din = pc_din_reg;
  assign bc_men = bc_men_reg;
  assign bc_wen = bc_wen_reg;
  assign bc_ren = bc_ren_reg;
  assign bc_addr = bc_addr_reg;
  assign bc_din = bc_din_reg;

endmodule
