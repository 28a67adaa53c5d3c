// Residual queue control

module salal_rqueue_ctrl (
  input         clk,
  input         rst_n,
  input         scan_en,

  // compaction stream
  input         cmp_valid,
  output        cmp_ready,
  input         cmp_marker,
  input  [6:0]  cmp_det,
  input  [5:0]  cmp_seq,
  input         round_space,
  output        marker_push,
  output        defect_push,

  // pointers
  output [8:0]  write_pointer,
  input  [8:0]  free_pointer,

  // results, up to two per cycle
  input         result_push_first,
  input  [7:0]  result_index_first,
  input  [27:0] result_data_first,
  input         result_push_second,
  input  [7:0]  result_index_second,
  input  [27:0] result_data_second,
  output        result_space,
  output        result_empty,

  // reads for weight fetch and for commit
  input         fetch_request,
  input  [7:0]  fetch_index,
  output        fetch_grant,
  output        fetch_valid,
  input         commit_request,
  input  [7:0]  commit_index,
  output        commit_grant,
  output        commit_valid,

  // queue memory
  output        rq_men,
  output        rq_wen,
  output        rq_ren,
  output [7:0]  rq_addr,
  output [31:0] rq_din
);

  reg  [12:0] staging [0:1];
  reg  [1:0]  staging_count;
  reg  [35:0] result_buffer [0:3];
  reg  [1:0]  result_read;
  reg  [1:0]  result_write;
  reg  [2:0]  result_count;
  reg  [8:0]  write_pointer_reg;
  reg         ready_reg;
  reg         men_reg;
  reg         wen_reg;
  reg         ren_reg;
  reg  [7:0]  addr_reg;
  reg  [31:0] din_reg;
  reg  [2:0]  fetch_stage;
  reg  [2:0]  commit_stage;
  reg  [1:0]  staging_next;
  reg  [2:0]  result_next;
  wire        defect_take;
  wire        staging_issue;
  wire        result_issue;
  wire        fetch_issue;
  wire        commit_issue;
  wire [8:0]  write_pointer_next;
  wire [8:0]  used_next;
  wire [35:0] result_head;
  wire        memory_issue;
  wire        memory_write;
  wire        staging_clk;
  wire        pointer_clk;
  wire        result_clk;
  wire        address_clk;
  wire        write_data_clk;

  assign defect_take = cmp_valid & ready_reg & ~cmp_marker;
  assign marker_push = cmp_valid & ready_reg & cmp_marker;
  assign defect_push = defect_take;

  // fixed priority: compaction, results, weight fetch, commit
  assign staging_issue = staging_count != 2'd0;
  assign result_issue = ~staging_issue & (result_count != 3'd0);
  assign fetch_issue = ~staging_issue & ~result_issue & fetch_request;
  assign commit_issue = ~staging_issue & ~result_issue & ~fetch_request & commit_request;
  assign fetch_grant = fetch_issue;
  assign commit_grant = commit_issue;

  // stage defects until the port is free
  always @* begin
    staging_next = staging_count;
    if (staging_issue) begin
      staging_next = staging_next - 2'd1;
    end
    if (defect_take) begin
      staging_next = staging_next + 2'd1;
    end
  end

  salal_clock_gate u_gate_staging (
    .clk       (clk),
    .enable    (staging_issue | defect_take),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always @(posedge staging_clk) begin
    if (staging_issue) begin
      staging[0] <= staging[1];
    end
    if (defect_take) begin
      if (staging_count == 2'd0 || (staging_count == 2'd1 && staging_issue)) begin
        staging[0] <= {cmp_det, cmp_seq};
      end else begin
        staging[1] <= {cmp_det, cmp_seq};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_count <= 2'd0;
    end else begin
      staging_count <= staging_next;
    end
  end

  salal_clock_gate u_gate_write_pointer (
    .clk       (clk),
    .enable    (staging_issue),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_reg <= 9'd0;
    end else begin
      write_pointer_reg <= write_pointer_reg + 9'd1;
    end
  end

  // offer the next transfer only with room for it
  assign write_pointer_next = write_pointer_reg + {8'd0, staging_issue};
  assign used_next = write_pointer_next + {7'd0, staging_next} - free_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (staging_next <= 2'd1) & (used_next <= 9'd255) & round_space;
    end
  end

  // buffer result writes
  assign result_head = result_buffer[result_read];

  always @* begin
    result_next = result_count;
    if (result_issue) begin
      result_next = result_next - 3'd1;
    end
    if (result_push_first) begin
      result_next = result_next + 3'd1;
    end
    if (result_push_second) begin
      result_next = result_next + 3'd1;
    end
  end

  salal_clock_gate u_gate_results (
    .clk       (clk),
    .enable    (result_push_first | result_push_second),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // A second result comes only with a first, so the first is written on every edge.
  always @(posedge result_clk) begin
    result_buffer[result_write] <= {result_index_first, result_data_first};
    if (result_push_second) begin
      result_buffer[result_write + {1'b0, result_push_first}] <= {result_index_second, result_data_second};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 3'd0;
      result_read <= 2'd0;
      result_write <= 2'd0;
    end else begin
      result_count <= result_next;
      if (result_issue) begin
        result_read <= result_read + 2'd1;
      end
      result_write <= result_write + {1'b0, result_push_first} + {1'b0, result_push_second};
    end
  end

  assign result_space = result_count <= 3'd2;
  assign result_empty = result_count == 3'd0;

  // memory controls
  assign memory_issue = staging_issue | result_issue | fetch_issue | commit_issue;
  assign memory_write = staging_issue | result_issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_reg <= 1'b0;
      wen_reg <= 1'b0;
      ren_reg <= 1'b0;
    end else begin
      men_reg <= staging_issue | result_issue | fetch_issue | commit_issue;
      wen_reg <= staging_issue | result_issue;
      ren_reg <= fetch_issue | commit_issue;
    end
  end

  salal_clock_gate u_gate_write_data (
    .clk       (clk),
    .enable    (memory_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_reg <= 32'd0;
    end else begin
      din_reg <= staging_issue ? {19'd0, staging[0]} : {4'd0, result_head[27:0]};
    end
  end

  salal_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (memory_issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_reg <= 8'd0;
    end else begin
      addr_reg <= staging_issue ? write_pointer_reg[7:0] :
                  result_issue  ? result_head[35:28] :
                  fetch_issue   ? fetch_index : commit_index;
    end
  end

  // follow reads to their data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 3'd0;
      commit_stage <= 3'd0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], fetch_issue};
      commit_stage <= {commit_stage[1:0], commit_issue};
    end
  end

  assign fetch_valid = fetch_stage[2];
  assign commit_valid = commit_stage[2];
  assign cmp_ready = ready_reg;
  assign write_pointer = write_pointer_reg;
  assign rq_men = men_reg;
  assign rq_wen = wen_reg;
  assign rq_ren = ren_reg;
  assign rq_addr = addr_reg;
  assign rq_din = din_reg;

endmodule
