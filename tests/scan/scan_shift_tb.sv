// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS = 13.0;
  localparam int MARGIN = 64;
  localparam int PROGRESS_EVERY = 500;

  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire syn_ready;
  wire cor_valid;
  wire [31:0] cor_data;
  wire esc_flag;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  salal dut (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .syn_valid (1'b0),
    .syn_ready (syn_ready),
    .syn_bits  (112'd0),
    .syn_round (8'd0),
    .cor_valid (cor_valid),
    .cor_ready (1'b0),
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
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks at 25 MHz, clk_cfg in a phase of its own
  always #(HALF_PERIOD_NS) clk_dec = ~clk_dec;

  initial begin
    #(CFG_PHASE_NS);
    forever #(HALF_PERIOD_NS) clk_cfg = ~clk_cfg;
  end

  int expected_length [CHAINS];
  int longest;
  int window;
  int cycles;
  logic [15:0] lfsr [CHAINS];
  logic stimulus [CHAINS][];
  logic response [CHAINS][];
  int errors = 0;

  // Build one chain's pattern
  function automatic void build_stimulus(int chain);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    stimulus[chain] = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      if (t < 2 * window) begin
        stimulus[chain][t] = (t == window);
      end else if (t < 3 * window) begin
        stimulus[chain][t] = t[0];
      end else begin
        stimulus[chain][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // Shift the chains of one clock, sampling and driving at the falling edge
  task automatic shift_dec();
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_dec);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain == CFG_CHAIN) continue;
        response[chain][t] = scan_out[chain];
        scan_in[chain] = stimulus[chain][t];
      end
      if (t > 0 && t % PROGRESS_EVERY == 0) $display("scan: clk_dec cycle %0d of %0d", t, cycles);
    end
  endtask

  task automatic shift_cfg();
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_cfg);
      response[CFG_CHAIN][t] = scan_out[CFG_CHAIN];
      scan_in[CFG_CHAIN] = stimulus[CFG_CHAIN][t];
      if (t > 0 && t % PROGRESS_EVERY == 0) $display("scan: clk_cfg cycle %0d of %0d", t, cycles);
    end
  endtask

  // Find the walking one at the output, then compare every later bit with the input delayed by that length
  function automatic int check_chain(int chain);
    int measured = -1;
    int mismatches = 0;
    int first_bad = -1;
    for (int t = window; t < 2 * window + MARGIN && t < cycles; t++) begin
      if (response[chain][t] === 1'b1) begin
        measured = t - window;
        break;
      end
    end
    if (measured < 0) begin
      $display("scan: chain %0d shows no walking one within %0d cycles (last output %b)",
               chain, window + MARGIN, response[chain][cycles - 1]);
      return 1;
    end
    for (int t = measured; t < cycles; t++) begin
      if (response[chain][t] !== stimulus[chain][t - measured]) begin
        if (first_bad < 0) first_bad = t;
        mismatches++;
      end
    end
    $display("scan: chain %0d on %s: measured %0d, stitched %0d, %0d mismatches in %0d bits%s",
             chain, chain == CFG_CHAIN ? "clk_cfg" : "clk_dec", measured, expected_length[chain],
             mismatches, cycles - measured, measured == expected_length[chain] && mismatches == 0 ? "" : "  <-- FAIL");
    if (first_bad >= 0) begin
      $display("scan: chain %0d first differs at cycle %0d: out %b, in %b", chain, first_bad,
               response[chain][first_bad], stimulus[chain][first_bad - measured]);
    end
    return (measured != expected_length[chain] || mismatches != 0) ? 1 : 0;
  endfunction

  initial begin
    // Read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("scan: no stitched length given for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    window = longest + MARGIN;
    cycles = 4 * window;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_stimulus(chain);
      response[chain] = new[cycles];
    end
    $display("scan: shift mode, %0d cycles a chain, longest stitched chain %0d", cycles, longest);

    // Shift both domains side by side
    fork
      shift_dec();
      shift_cfg();
    join

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors += check_chain(chain);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift with their stitched lengths", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan chains differ from the stitching");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(1ms);
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end

endmodule
