// Local rule engine cell

module salal_engine_cell (
  input        clk,
  input        rst_n,
  input        clear,
  input        defect,
  input  [3:0] near_newer,
  input  [3:0] near_middle,
  input  [3:0] near_single,
  output       newer,
  output       middle,
  output       single,
  output [1:0] code,
  output       survivor
);

  reg newer_bit;
  reg middle_bit;
  reg older_bit;
  reg paired_older;

  // count defect neighbours of rounds t-1 and t-2
  // The pair of round t-2 with round t-3 was found at the last step and is held in
  // paired_older, so round t-4 need not be kept.
  wire [2:0] newer_count = {2'd0, near_newer[0]} + {2'd0, near_newer[1]} +
                           {2'd0, near_newer[2]} + {2'd0, near_newer[3]} +
                           {2'd0, middle_bit} + {2'd0, defect};
  wire [2:0] middle_count = {2'd0, near_middle[0]} + {2'd0, near_middle[1]} +
                            {2'd0, near_middle[2]} + {2'd0, near_middle[3]} +
                            {2'd0, older_bit} + {2'd0, newer_bit};

  wire newer_single  = newer_bit & (newer_count == 3'd1);
  wire middle_single = middle_bit & (middle_count == 3'd1);

  // cancel a pair when both members are single
  wire paired_newer = middle_single & newer_single;
  wire cancelled    = middle_single & ((|near_single) | paired_older | newer_single);

  assign survivor = middle_bit & ~cancelled;
  assign code = paired_older                     ? 2'd3 :
                (middle_single & near_single[0]) ? 2'd1 :
                (middle_single & near_single[1]) ? 2'd2 :
                                                   2'd0;

  // shift the planes by one round
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_bit    <= 1'b0;
      middle_bit   <= 1'b0;
      older_bit    <= 1'b0;
      paired_older <= 1'b0;
    end else if (clear) begin
      newer_bit    <= 1'b0;
      middle_bit   <= 1'b0;
      older_bit    <= 1'b0;
      paired_older <= 1'b0;
    end else begin
      newer_bit    <= defect;
      middle_bit   <= newer_bit;
      older_bit    <= middle_bit;
      paired_older <= paired_newer;
    end
  end

  assign newer  = newer_bit;
  assign middle = middle_bit;
  assign single = middle_single;

endmodule
