// Marker FIFO

module salal_marker_fifo (
  input        clk,
  input        rst_n,
  input        scan_en,

  // markers and defect counts from compaction
  input        push,
  input  [5:0] push_seq,
  input        count_up,
  output [6:0] write_pointer,

  // rounds seen by the matcher and by commit
  input  [5:0] current_pointer,
  output [5:0] current_seq,
  output [6:0] current_count,
  input  [5:0] aged_pointer,
  output [5:0] aged_seq,
  output [6:0] aged_count,
  input  [5:0] commit_pointer,
  output [5:0] commit_seq,
  output [6:0] commit_count
);

  reg  [6:0] write_pointer_reg;
  wire [5:0] last;
  wire [5:0] entry_seq [0:63];
  wire [6:0] entry_count [0:63];
  wire       pointer_clk;

  assign last = write_pointer_reg[5:0] - 6'd1;

  // open a round at its marker, then count its defects
  // The entries have no reset, because an entry is read only after its marker wrote it.
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : entries
      localparam [5:0] INDEX = entry;

      reg  [5:0] round_seq;
      reg  [6:0] round_count;
      wire       opening  = push & (write_pointer_reg[5:0] == INDEX);
      wire       counting = ~push & count_up & (last == INDEX);
      wire       entry_clk;

      salal_clock_gate u_gate (
        .clk       (clk),
        .enable    (opening | counting),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (opening) begin
          round_seq   <= push_seq;
          round_count <= 7'd0;
        end else begin
          round_count <= round_count + 7'd1;
        end
      end

      assign entry_seq[entry]   = round_seq;
      assign entry_count[entry] = round_count;
    end
  endgenerate

  // step the write pointer at each marker
  salal_clock_gate u_gate_write_pointer (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_reg <= 7'd0;
    end else begin
      write_pointer_reg <= write_pointer_reg + 7'd1;
    end
  end

  assign write_pointer = write_pointer_reg;
  assign current_seq = entry_seq[current_pointer];
  assign current_count = entry_count[current_pointer];
  assign aged_seq = entry_seq[aged_pointer];
  assign aged_count = entry_count[aged_pointer];
  assign commit_seq = entry_seq[commit_pointer];
  assign commit_count = entry_count[commit_pointer];

endmodule
