// Matcher cost row

module salal_cost_row #(
  parameter SLOTS  = 5,
  parameter SUBSET = 1
) (
  input                        clk,
  input                        rst_n,
  input                        scan_en,
  input                        update,
  input  [SLOTS-1:0]           slot_onehot,
  input  [9:0]                 boundary_weight,
  input  [SLOTS*10-1:0]        pair_weight,
  input  [(10<<SLOTS)-1:0]        cost_table,
  output [9:0]                 cost,
  output [2:0]                 pointer
);

  localparam CANDIDATES = SLOTS + 1;
  localparam [SLOTS-1:0] MEMBERS = SUBSET;

  reg  [9:0]            cost_reg;
  reg  [10*SLOTS-1:0]   pair_operand;
  reg  [9:0]            boundary_operand;
  reg  [CANDIDATES-1:0] candidate_valid;
  reg  [10*CANDIDATES-1:0] candidate_sum;
  reg  [CANDIDATES-1:0] winner;
  reg  [9:0]            cost_next;
  reg  [2:0]            pointer_next;
  reg  [10:0]           sum;
  wire                  row_clk;
  wire                  row_enable;

  integer s;
  integer j;
  integer c;
  integer k;

  // select the operands of the new slot
  always @* begin
    boundary_operand = 10'd0;
    pair_operand = {10*SLOTS{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (MEMBERS[s]) begin
        boundary_operand = boundary_operand | ({10{slot_onehot[s]}} & cost_table[(SUBSET & ~(1 << s))*10 +: 10]);
        for (j = 0; j < SLOTS; j = j + 1) begin
          if (MEMBERS[j] && j != s) begin
            pair_operand[j*10 +: 10] = pair_operand[j*10 +: 10] | ({10{slot_onehot[s]}} & cost_table[(SUBSET & ~(1 << s) & ~(1 << j))*10 +: 10]);
          end
        end
      end
    end
  end

  // add the broadcast weights, saturating at 1023
  always @* begin
    candidate_valid = {CANDIDATES{1'b0}};
    candidate_sum = {10*CANDIDATES{1'b0}};
    candidate_valid[0] = 1'b1;
    sum = {1'b0, boundary_weight} + {1'b0, boundary_operand};
    candidate_sum[9:0] = sum[10] ? 10'd1023 : sum[9:0];
    for (j = 0; j < SLOTS; j = j + 1) begin
      if (MEMBERS[j]) begin
        candidate_valid[j+1] = ~slot_onehot[j];
        sum = {1'b0, pair_weight[j*10 +: 10]} + {1'b0, pair_operand[j*10 +: 10]};
        candidate_sum[(j+1)*10 +: 10] = sum[10] ? 10'd1023 : sum[9:0];
      end
    end
  end

  // compare every pair of candidates, an earlier one winning a tie
  always @* begin
    for (c = 0; c < CANDIDATES; c = c + 1) begin
      winner[c] = candidate_valid[c];
      for (k = 0; k < CANDIDATES; k = k + 1) begin
        if (k < c) begin
          winner[c] = winner[c] & (~candidate_valid[k] | (candidate_sum[c*10 +: 10] < candidate_sum[k*10 +: 10]));
        end
        if (k > c) begin
          winner[c] = winner[c] & (~candidate_valid[k] | (candidate_sum[c*10 +: 10] <= candidate_sum[k*10 +: 10]));
        end
      end
    end
  end

  // select the winning sum and its back-pointer
  always @* begin
    cost_next = 10'd0;
    pointer_next = 3'd0;
    for (c = 0; c < CANDIDATES; c = c + 1) begin
      cost_next = cost_next | ({10{winner[c]}} & candidate_sum[c*10 +: 10]);
      pointer_next = pointer_next | ({3{winner[c]}} & c[2:0]);
    end
  end

  // clock the row only when the new slot is a member
  assign row_enable = update & (|(slot_onehot & MEMBERS));

  salal_clock_gate u_gate (
    .clk       (clk),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_reg <= 10'd0;
    end else begin
      cost_reg <= cost_next;
    end
  end

  assign cost = cost_reg;
  assign pointer = pointer_next;

endmodule
