// Marker FIFO

module salal_marker_fifo (
  input        clk,
  input        rst_n,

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

  reg [5:0] round_seq [0:63];
  reg [6:0] round_count [0:63];
  reg [6:0] write_pointer_reg;
  wire [5:0] last;

  assign last = write_pointer_reg[5:0] - 6'd1;

  // open a round at its marker, then count its defects
  // The array has no reset, because an entry is read only after its marker wrote it.
  always @(posedge clk) begin
    if (push) begin
      round_seq[write_pointer_reg[5:0]] <= push_seq;
      round_count[write_pointer_reg[5:0]] <= 7'd0;
    end else if (count_up) begin
      round_count[last] <= round_count[last] + 7'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_reg <= 7'd0;
    end else if (push) begin
      write_pointer_reg <= write_pointer_reg + 7'd1;
    end
  end

  assign write_pointer = write_pointer_reg;
  assign current_seq = round_seq[current_pointer];
  assign current_count = round_count[current_pointer];
  assign aged_seq = round_seq[aged_pointer];
  assign aged_count = round_count[aged_pointer];
  assign commit_seq = round_seq[commit_pointer];
  assign commit_count = round_count[commit_pointer];

endmodule
