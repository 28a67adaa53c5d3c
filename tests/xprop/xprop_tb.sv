// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real DEC_HALF_NS = 3.57;
  localparam real CFG_HALF_NS = 10.0;
  localparam real POWER_UP_NS = 60.0;
  localparam real RESET_NS = 100.0;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 6;

  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  wire syn_ready;
  wire cor_valid;
  wire [31:0] cor_data;
  wire esc_flag;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  salal dut (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .syn_valid (1'b0),
    .syn_ready (syn_ready),
    .syn_bits  (112'd0),
    .syn_round (8'd0),
    .cor_valid (cor_valid),
    .cor_ready (1'b1),
    .cor_data  (cor_data),
    .esc_flag  (esc_flag),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (1'b0),
    .cfg_ack   (cfg_ack),
    .cfg_we    (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_rdata (cfg_rdata),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Run the functional clocks, asynchronous to each other
  always #(DEC_HALF_NS) clk_dec = ~clk_dec;

  initial begin
    #(CFG_HALF_NS / 3.0);
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  string names [OUTPUTS] = '{"syn_ready", "cor_valid", "esc_flag", "cor_data", "cfg_ack", "cfg_rdata"};
  bit on_cfg [OUTPUTS] = '{0, 0, 0, 0, 1, 1};
  int widths [OUTPUTS] = '{1, 1, 1, 32, 1, 32};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime known_since [OUTPUTS];
  int samples [2];
  bit checking = 0;
  int failures = 0;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return {31'd0, syn_ready};
      1: return {31'd0, cor_valid};
      2: return {31'd0, esc_flag};
      3: return cor_data;
      4: return {31'd0, cfg_ack};
      default: return cfg_rdata;
    endcase
  endfunction

  // Sample the outputs of one clock in mid-cycle
  task automatic sample(bit cfg_side);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_cfg[index] != cfg_side) continue;
      if ($isunknown(output_value(index))) begin
        known_since[index] = -1;
        if (checking) begin
          if (unknown_samples[index] == 0) begin
            string bits = $sformatf("%b", output_value(index));
            first_unknown[index] = $realtime;
            $display("xprop: %s is %s at %0.2f ns, after reset", names[index], bits.substr(32 - widths[index], 31), $realtime);
          end
          unknown_samples[index]++;
        end
      end else if (known_since[index] < 0) begin
        known_since[index] = $realtime;
      end
    end
    if (checking) samples[cfg_side]++;
  endtask

  always @(negedge clk_dec) sample(1'b0);
  always @(negedge clk_cfg) sample(1'b1);

  initial begin
    foreach (known_since[index]) known_since[index] = -1;

    // Power up with the clocks running and every register unknown
    $display("xprop: power up, both resets high for %0.0f ns", POWER_UP_NS);
    #(POWER_UP_NS);

    // Assert both resets, then release them away from either clock edge
    $display("xprop: both resets low at %0.2f ns", $realtime);
    rst_dec_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_dec_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1;
    $display("xprop: both resets released at %0.2f ns, idle inputs from here on", $realtime);

    // Watch the outputs for CHECK_CYCLES cycles of clk_dec
    repeat (CHECK_CYCLES) begin
      @(posedge clk_dec);
      if (samples[0] % 100 == 0 && samples[0] > 0) $display("xprop: %0d clk_dec cycles after reset", samples[0]);
    end
    @(negedge clk_dec);

    // Judge each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("xprop: %s known from %0.2f ns, never unknown in %0d samples after reset",
                 names[index], known_since[index], samples[on_cfg[index]]);
      end else begin
        $display("xprop: %s unknown in %0d of %0d samples after reset, first at %0.2f ns  <-- FAIL",
                 names[index], unknown_samples[index], samples[on_cfg[index]], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XPROP PASS: %0d outputs known after reset", OUTPUTS);
    end else begin
      $display("XPROP FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
      $error("outputs unknown after reset");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(100us);
    $display("XPROP FAIL: watchdog");
    $fatal(1);
  end

endmodule
