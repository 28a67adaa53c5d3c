// Survivor compactor

module salal_compactor (
  input          clk,
  input          rst_n,
  input          scan_en,

  // finalized round from the engine
  input          load,
  input  [5:0]   load_seq,
  input  [111:0] load_mask,
  output         free,
  output         empty,

  // compaction stream
  output         cmp_valid,
  input          cmp_ready,
  output         cmp_marker,
  output [5:0]   cmp_seq,
  output [6:0]   cmp_det
);

  reg          marker_pending;
  reg  [5:0]   job_seq;
  reg  [111:0] mask;
  reg          free_reg;
  reg          out_valid;
  reg          out_marker;
  reg  [5:0]   out_seq;
  reg  [6:0]   out_det;
  wire         job_clk;
  wire         mask_clk;

  // find the lowest surviving detector in a tree of pairs
  wire [127:0] leaves = {16'd0, mask};

  genvar level;
  genvar node;
  generate
    for (level = 0; level < 7; level = level + 1) begin : tree
      localparam NODES = 64 >> level;
      wire [NODES-1:0]           found;
      wire [NODES*(level+1)-1:0] index;
      for (node = 0; node < NODES; node = node + 1) begin : nodes
        if (level == 0) begin : leaf
          assign found[node] = leaves[2*node] | leaves[2*node+1];
          assign index[node] = ~leaves[2*node];
        end else begin : merge
          wire               low_found  = tree[level-1].found[2*node];
          wire               high_found = tree[level-1].found[2*node+1];
          wire [level-1:0]   low_index  = tree[level-1].index[2*node*level +: level];
          wire [level-1:0]   high_index = tree[level-1].index[(2*node+1)*level +: level];
          assign found[node] = low_found | high_found;
          assign index[node*(level+1) +: level+1] = low_found ? {1'b0, low_index} : {1'b1, high_index};
        end
      end
    end
  endgenerate

  wire       mask_any  = tree[6].found[0];
  wire [6:0] first     = tree[6].index[6:0];
  wire       advance   = ~out_valid | cmp_ready;
  wire       mask_load = load | (advance & (marker_pending | mask_any));

  // hold the round being compacted
  salal_clock_gate u_gate_job (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_seq <= 6'd0;
    end else begin
      job_seq <= load_seq;
    end
  end

  salal_clock_gate u_gate_mask (
    .clk       (clk),
    .enable    (mask_load),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  // Without a load the gate opens only on an advance with a marker or a survivor,
  // so the last arm always has a survivor to clear.
  always @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
      mask           <= 112'd0;
    end else if (load) begin
      marker_pending <= 1'b1;
      mask           <= load_mask;
    end else if (marker_pending) begin
      marker_pending <= 1'b0;
    end else begin
      mask <= mask & ~(112'd1 << first);
    end
  end

  // report a free job register one cycle late, to keep the search tree out of the engine's path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_reg <= 1'b0;
    end else begin
      free_reg <= ~load & ~marker_pending & ~mask_any;
    end
  end

  // send the marker, then each survivor in detector order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
      out_seq    <= 6'd0;
      out_det    <= 7'd0;
    end else if (advance) begin
      out_valid  <= marker_pending | mask_any;
      out_marker <= marker_pending;
      out_seq    <= job_seq;
      out_det    <= first;
    end
  end

  assign free       = free_reg;
  assign empty      = ~marker_pending & ~mask_any & ~out_valid;
  assign cmp_valid  = out_valid;
  assign cmp_marker = out_marker;
  assign cmp_seq    = out_seq;
  assign cmp_det    = out_det;

endmodule
