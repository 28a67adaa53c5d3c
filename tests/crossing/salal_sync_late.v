// Two-stage synchronizer that settles late at random

module salal_sync #(
  parameter WIDTH = 1,
  parameter RESET = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;
  reg [WIDTH-1:0] held;
  reg [31:0]      random_state;
  integer         late_percent;

  // Seed this instance's own sequence
  // The seed mixes +seed with the instance's path, so that the synchronizers settle late independently.
  initial begin
    integer seed;
    string  path;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
    path = $sformatf("%m");
    random_state = 32'h811C9DC5 ^ seed;
    for (int position = 0; position < path.len(); position++)
      random_state = (random_state ^ path.getc(position)) * 32'h01000193;
    if (random_state == 32'd0)
      random_state = 32'h1;
    held = {WIDTH{1'b0}};
  end

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    next_random = value ^ (value << 5);
  endfunction

  // Take the input, or keep a changed bit for one more edge
  // A first stage that goes metastable on a change may settle to the old value. The output then follows the
  // input's edge after three clock edges instead of two. The model lets any change settle late, whatever its
  // distance from the edge, with the chance given by +late_percent.
  task automatic resolve;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== stage1[bit_index] && !held[bit_index]) begin
        random_state = next_random(random_state);
        if (random_state % 100 < late_percent)
          held[bit_index] = 1'b1;
        else
          stage1[bit_index] <= d[bit_index];
      end else begin
        held[bit_index] = 1'b0;
        stage1[bit_index] <= d[bit_index];
      end
    end
  endtask

  generate
    if (RESET) begin : reset_stages
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= {WIDTH{1'b0}};
          stage2 <= {WIDTH{1'b0}};
          held   = {WIDTH{1'b0}};
        end else begin
          resolve();
          stage2 <= stage1;
        end
      end
    end else begin : free_stages
      always @(posedge clk) begin
        resolve();
        stage2 <= stage1;
      end
    end
  endgenerate

  assign q = stage2;

endmodule
