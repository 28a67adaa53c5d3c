// Idle activity testbench

`timescale 1ns/1ps

module idle_power_tb;

  localparam real DEC_HALF_NS = 3.57;
  localparam real CFG_HALF_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int TABLE_ENTRIES = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 1000;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam logic [7:0] ADDR_TBL_DATA = 8'h07;

  string dump_file = "idle.vcd";

  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  wire syn_ready;
  wire cor_valid;
  wire [31:0] cor_data;
  wire esc_flag;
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
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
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

  // Make one register access with the four-phase handshake
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < 1000) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("idle: no acknowledge for address %02h", address);
      $display("IDLE FAIL");
      $finish;
    end
    result = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
  endtask

  initial begin
    logic [31:0] data;
    void'($value$plusargs("vcd=%s", dump_file));

    // Reset both domains with the clocks running
    repeat (RESET_CYCLES) @(negedge clk_cfg);
    rst_dec_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_cfg);
    $display("idle: both domains out of reset at %0t", $time);

    // Configure: a few cost entries, then enable decoding
    access(1'b1, ADDR_TBL_ADDR, 32'h000, data);
    for (int index = 0; index < TABLE_ENTRIES; index++)
      access(1'b1, ADDR_TBL_DATA, 32'h10 + index, data);
    access(1'b1, ADDR_TBL_ADDR, 32'h100, data);
    for (int index = 0; index < TABLE_ENTRIES; index++)
      access(1'b1, ADDR_TBL_DATA, 32'h20 + index, data);
    access(1'b1, ADDR_CTRL, 32'h1, data);
    access(1'b0, ADDR_STATUS, 32'h0, data);
    $display("idle: enabled, STATUS %08h at %0t", data, $time);
    if (data[3] !== 1'b1 || syn_ready !== 1'b1) begin
      $display("idle: block not idle and ready after configuration (STATUS %08h, syn_ready %b)", data, syn_ready);
      $display("IDLE FAIL");
      $finish;
    end

    // Record the activity of an idle window with no beats and no register access
    repeat (SETTLE_CYCLES) @(posedge clk_dec);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("idle: window of %0d clk_dec cycles from %0t into %s", WINDOW_CYCLES, $time, dump_file);
    repeat (WINDOW_CYCLES) @(posedge clk_dec);
    $dumpflush;
    if (syn_ready !== 1'b1 || cor_valid !== 1'b0) begin
      $display("idle: the block left idle in the window (syn_ready %b, cor_valid %b)", syn_ready, cor_valid);
      $display("IDLE FAIL");
      $finish;
    end
    $display("idle: window ends at %0t", $time);
    $display("IDLE PASS");
    $finish;
  end

endmodule
