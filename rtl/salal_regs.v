// Register file, clk_dec side

module salal_regs #(
  parameter SLOTS = 5
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  // held request from clk_cfg
  input         request,
  input         request_we,
  input  [7:0]  request_addr,
  input  [31:0] request_wdata,
  output        reply_done,
  output [31:0] reply_data,

  // control
  output        enable_next,
  output        first_ref,
  output        flush_start,
  input         flush_busy,
  input         idle,

  // events
  input         round_accepted,
  input         round_gap,
  input         record_sent,
  input         esc_event,
  output        esc_flag,

  // table access through the back half
  output        tbl_req,
  output        tbl_we,
  output        tbl_sel,
  output [7:0]  tbl_index,
  output [31:0] tbl_wdata,
  input         tbl_done,
  input  [31:0] tbl_rdata
);

  localparam [7:0] ADDR_ID       = 8'h00;
  localparam [7:0] ADDR_CTRL     = 8'h01;
  localparam [7:0] ADDR_STATUS   = 8'h02;
  localparam [7:0] ADDR_ROUNDS   = 8'h03;
  localparam [7:0] ADDR_RECORDS  = 8'h04;
  localparam [7:0] ADDR_ESC      = 8'h05;
  localparam [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam [7:0] ADDR_TBL_DATA = 8'h07;

  localparam [31:0] ID_VALUE = 32'h5A1A0100 | SLOTS;

  localparam [1:0] ACCESS_IDLE  = 2'd0;
  localparam [1:0] ACCESS_TABLE = 2'd1;
  localparam [1:0] ACCESS_DONE  = 2'd2;

  reg  [1:0]  state;
  reg         done_reg;
  reg  [31:0] reply_reg;
  reg         request_lost;
  reg         enable_reg;
  reg         first_ref_reg;
  reg         esc_reg;
  reg         gap_reg;
  reg  [31:0] rounds;
  reg  [31:0] records;
  reg  [31:0] esc_count;
  reg  [8:0]  tbl_addr;
  reg         tbl_req_reg;
  reg         tbl_we_reg;
  reg  [31:0] tbl_wdata_reg;
  reg  [31:0] read_value;
  reg         record_seen;
  reg         request_taken;
  reg         tbl_addr_set;
  reg  [3:0]  settle_count;

  wire request_sync;
  wire request_level;

  salal_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Follow the request level through a decoder reset
  // This synchronizer has no reset, so that a request taken before a decoder reset is known after it.
  salal_sync #(.WIDTH(1), .RESET(0)) u_request_level (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_level)
  );

  // Mark the request in hand once it is taken
  // The flag has no reset and falls only with the request.
  always @(posedge clk) begin
    request_taken <= (request_level & request_taken) | ((state == ACCESS_IDLE) & request_sync);
  end

  // Count 15 cycles from the release of a decoder reset
  wire settled = &settle_count;
  wire settle_clk;

  salal_clock_gate u_gate_settle (
    .clk       (clk),
    .enable    (~settled),
    .scan_en   (scan_en),
    .gated_clk (settle_clk)
  );

  always @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // Reply 0 to a request that was taken before a decoder reset, and carry out only the others
  // The reply waits for the full count. clk_cfg may have sampled the reply that the reset dropped, and then drops
  // the request within 40 ns. A reply raised earlier from the old request level would reach clk_cfg as the reply
  // to its next request, and its data load could change the reply data while clk_cfg captures them.
  wire request_again = request_taken & (state == ACCESS_IDLE);
  wire request_act   = request_sync & ~request_again;
  wire reply_again   = request_sync & request_again & settled;

  // decode the access
  wire access    = (state == ACCESS_IDLE) & request_act;
  wire is_table  = request_addr == ADDR_TBL_DATA;
  wire reg_write = access & request_we & ~is_table;
  wire reg_read  = access & ~request_we & ~is_table;
  wire table_go  = access & is_table;
  wire table_end = (state == ACCESS_TABLE) & tbl_done;

  wire write_ctrl     = reg_write & (request_addr == ADDR_CTRL);
  wire write_status   = reg_write & (request_addr == ADDR_STATUS);
  wire write_tbl_addr = reg_write & (request_addr == ADDR_TBL_ADDR);

  assign enable_next = write_ctrl ? request_wdata[0] : enable_reg;
  assign flush_start = write_ctrl & request_wdata[2] & ~flush_busy;

  // select the register to read
  always @* begin
    case (request_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTRL:     read_value = {29'd0, flush_busy, first_ref_reg, enable_reg};
      ADDR_STATUS:   read_value = {28'd0, idle, flush_busy, gap_reg, esc_reg};
      ADDR_ROUNDS:   read_value = rounds;
      ADDR_RECORDS:  read_value = records;
      ADDR_ESC:      read_value = esc_count;
      ADDR_TBL_ADDR: read_value = {23'd0, tbl_addr};
      default:       read_value = 32'd0;
    endcase
  end

  // step the access
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ACCESS_IDLE;
      done_reg     <= 1'b0;
      request_lost <= 1'b0;
    end else begin
      request_lost <= (state != ACCESS_IDLE) & (request_lost | ((state == ACCESS_TABLE) & ~request_act));
      case (state)
        ACCESS_IDLE: begin
          if (table_go) begin
            state <= ACCESS_TABLE;
          end else if (access | reply_again) begin
            done_reg <= 1'b1;
            state    <= ACCESS_DONE;
          end
        end
        // Drop the reply of a table access whose request fell meanwhile, because after
        // a clk_cfg reset a late reply could acknowledge the next request.
        ACCESS_TABLE: begin
          if (tbl_done) begin
            if (request_lost | ~request_act) begin
              state <= ACCESS_IDLE;
            end else begin
              done_reg <= 1'b1;
              state    <= ACCESS_DONE;
            end
          end
        end
        default: begin
          if (!request_act) begin
            done_reg <= 1'b0;
            state    <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // hold the reply data for clk_cfg
  // The reply has no reset, so that a clk_dec reset never changes data that
  // clk_cfg may be capturing.
  wire reply_load = (access & ~table_go) | table_end | reply_again;
  wire reply_clk;

  salal_clock_gate u_gate_reply (
    .clk       (clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk) begin
    reply_reg <= table_end ? (tbl_we_reg ? 32'd0 : tbl_rdata) : (reg_read ? read_value : 32'd0);
  end

  // issue one table access at a time
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req_reg <= 1'b0;
    end else begin
      tbl_req_reg <= table_go;
    end
  end

  wire table_clk;

  salal_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (table_go),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_we_reg    <= 1'b0;
      tbl_wdata_reg <= 32'd0;
    end else begin
      tbl_we_reg    <= request_we & tbl_addr_set;
      tbl_wdata_reg <= request_wdata;
    end
  end

  // update control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg    <= 1'b0;
      first_ref_reg <= 1'b0;
    end else begin
      enable_reg <= enable_next;
      if (write_ctrl) begin
        first_ref_reg <= request_wdata[1];
      end
    end
  end

  // set or step the table address
  wire address_clk;
  wire address_load = write_tbl_addr | table_end;

  salal_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  // Allow table writes once TBL_ADDR is written after a reset
  // The address clock runs in the idle state only for a TBL_ADDR write. Until then a TBL_DATA write stores
  // nothing and reads its entry instead, so that no write lands at the entry that the reset selected.
  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_addr_set <= 1'b0;
    end else begin
      tbl_addr_set <= tbl_addr_set | (state == ACCESS_IDLE);
    end
  end

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_addr <= 9'd0;
    end else if (write_tbl_addr) begin
      tbl_addr <= request_wdata[8:0];
    end else begin
      tbl_addr[7:0] <= tbl_addr[7:0] + 8'd1;
    end
  end

  // keep sticky status, set winning over clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      esc_reg <= 1'b0;
      gap_reg <= 1'b0;
    end else begin
      esc_reg <= esc_event | (esc_reg & ~(write_status & request_wdata[0]));
      gap_reg <= round_gap | (gap_reg & ~(write_status & request_wdata[1]));
    end
  end

  // count rounds, records and escalations
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_seen <= 1'b0;
    end else begin
      record_seen <= record_sent;
    end
  end

  wire rounds_clk;
  wire records_clk;
  wire esc_count_clk;

  salal_clock_gate u_gate_rounds (
    .clk       (clk),
    .enable    (round_accepted),
    .scan_en   (scan_en),
    .gated_clk (rounds_clk)
  );

  always @(posedge rounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds <= 32'd0;
    end else begin
      rounds <= rounds + 32'd1;
    end
  end

  salal_clock_gate u_gate_records (
    .clk       (clk),
    .enable    (record_seen),
    .scan_en   (scan_en),
    .gated_clk (records_clk)
  );

  always @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= 32'd0;
    end else begin
      records <= records + 32'd1;
    end
  end

  salal_clock_gate u_gate_esc_count (
    .clk       (clk),
    .enable    (esc_event),
    .scan_en   (scan_en),
    .gated_clk (esc_count_clk)
  );

  always @(posedge esc_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      esc_count <= 32'd0;
    end else begin
      esc_count <= esc_count + 32'd1;
    end
  end

  assign reply_done = done_reg;
  assign reply_data = reply_reg;
  assign first_ref  = first_ref_reg;
  assign esc_flag   = esc_reg;
  assign tbl_req    = tbl_req_reg;
  assign tbl_we     = tbl_we_reg;
  assign tbl_sel    = tbl_addr[8];
  assign tbl_index  = tbl_addr[7:0];
  assign tbl_wdata  = tbl_wdata_reg;

endmodule
