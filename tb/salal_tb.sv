// Salal-QEC top-level testbench

`timescale 1ns/1ps

module salal_tb;

  localparam int MAX_OPS = 8192;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_BEATS = 1024;
  localparam int SLOTS = 5;
  localparam int HELD_LIMIT = 62;
  localparam int WARMUP_ROUNDS = 32;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_FLUSH = 8'h01;
  localparam logic [7:0] OP_CTRL = 8'h02;
  localparam logic [7:0] OP_GAP = 8'h03;
  localparam logic [7:0] OP_HOOK = 8'h04;
  localparam logic [7:0] OP_CHECK = 8'h05;
  localparam logic [7:0] OP_STOP = 8'h06;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ROUNDS = 8'h03;
  localparam logic [7:0] ADDR_RECORDS = 8'h04;
  localparam logic [7:0] ADDR_ESC_COUNT = 8'h05;
  localparam logic [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam logic [7:0] ADDR_TBL_DATA = 8'h07;

  // Clocks and resets
  real period_ns = 7.14;
  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    forever #(period_ns / 2.0) clk_dec = ~clk_dec;
  end

  // The register port clock starts off phase to keep the two domains apart
  localparam real CFG_PERIOD_NS = 20.0;

  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Ports
  logic syn_valid = 1'b0;
  wire syn_ready;
  logic [111:0] syn_bits = '0;
  logic [7:0] syn_round = '0;
  wire cor_valid;
  logic cor_ready = 1'b0;
  wire [31:0] cor_data;
  wire esc_flag;
  logic cfg_req = 1'b0;
  wire cfg_ack;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  salal dut (
    .clk_dec(clk_dec),
    .rst_dec_n(rst_dec_n),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_bits(syn_bits),
    .syn_round(syn_round),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .esc_flag(esc_flag),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name = "";
  string case_root = "tests/cases/";
  logic [127:0] ops [0:MAX_OPS-1];
  logic [47:0] expected_records [0:MAX_RECORDS-1];
  logic [31:0] expect_words [0:7];
  logic [31:0] pair_table [0:255];
  logic [15:0] boundary_table [0:255];

  // Run state
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  int beats_accepted = 0;
  longint accept_cycle [0:MAX_BEATS-1];
  int record_index = 0;
  int expected_count = 0;
  int records_total = 0;
  logic [31:0] control = 32'h0;
  logic [2:0] ready_mode = 3'd0;
  int flush_guard = -1;
  bit esc_check = 1'b1;
  bit flush_busy_seen = 1'b0;
  bit cfg_busy = 1'b0;
  bit watch_resets = 1'b0;
  bit w1c_running = 1'b0;
  bit cfg_task_running = 1'b0;
  bit cfg_abort = 1'b0;
  bit table_reply_open = 1'b0;
  bit dec_in_reset = 1'b1;
  bit cfg_in_reset = 1'b1;
  longint dec_fall_cycle = -10;

  // Each domain's reset as the ports see it: the pin through two stages on its
  // own clock, and the state one cycle earlier for the syn_ready release
  logic [1:0] dec_stages = 2'b11;
  logic dec_was_out = 1'b1;
  logic [1:0] cfg_stages = 2'b11;
  int phase_beat_base = 0;
  bit pending_offer = 1'b0;
  int offer_mark = 0;
  bit cor_pending = 1'b0;
  logic [31:0] cor_held = '0;
  int op_index = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (condition)
      $display("check ok: %s", message);
    else
      fail(message);
  endtask

  // Decoder side monitor
  always @(posedge clk_dec) begin
    cycle <= cycle + 1;

    // Judge this edge by the domain's state in the cycle before it
    if (watch_resets && !dec_stages[1]) begin
      if (syn_valid === 1'b1 && syn_ready === 1'b1)
        fail("beat transferred while the decoder domain is in reset");
      if (cor_valid !== 1'b0)
        fail("cor_valid high while the decoder domain is in reset");
    end
    if (watch_resets && (!dec_stages[1] || !dec_was_out) && syn_ready !== 1'b0)
      fail("syn_ready high before one edge has passed since the decoder domain left reset");

    if (syn_valid === 1'b1 && syn_ready === 1'b1 && dec_stages[1]) begin
      if (beats_accepted < MAX_BEATS)
        accept_cycle[beats_accepted] = cycle;
      beats_accepted = beats_accepted + 1;
    end
    if (flush_guard >= 0 && record_index < flush_guard && syn_ready !== 1'b0)
      fail($sformatf("syn_ready high during a flush, after %0d of %0d records", record_index, flush_guard));
    if (!dec_in_reset && (cor_valid === 1'bx || syn_ready === 1'bx || esc_flag === 1'bx))
      fail("unknown value on a decoder output");

    // Hold a record once offered until it is taken or the domain enters reset
    if (watch_resets && dec_stages[1]) begin
      if (cor_pending && (cor_valid !== 1'b1 || cor_data !== cor_held))
        fail($sformatf("record %08h withdrawn or changed before it was taken", cor_held));
      cor_pending = cor_valid === 1'b1 && cor_ready !== 1'b1;
      cor_held = cor_data;
      if (cor_valid === 1'b1 && cor_ready === 1'b1)
        take_record(cor_data);
    end else begin
      cor_pending = 1'b0;
    end

    dec_was_out = dec_stages[1];
    dec_stages = {dec_stages[0], rst_dec_n};
  end

  task automatic take_record(input logic [31:0] data);
    records_total++;
    if (record_index >= expected_count) begin
      fail($sformatf("extra record %08h, %0d expected", data, expected_count));
    end else if (data !== expected_records[record_index][31:0]) begin
      fail($sformatf("record %0d is %08h (%s), expected %08h (%s)", record_index, data,
                     describe(data), expected_records[record_index][31:0],
                     describe(expected_records[record_index][31:0])));
    end
    record_index++;
  endtask

  function automatic string describe(input logic [31:0] word);
    return $sformatf("kind %0d round %0d det %0d partner %0d back %0d side %0d", word[31:29],
                     word[28:21], word[20:14], word[13:7], word[6:3], word[2]);
  endfunction

  // An offer made outside send_beat is taken once
  always @(negedge clk_dec) begin
    if (pending_offer && beats_accepted != offer_mark) begin
      syn_valid = 1'b0;
      pending_offer = 1'b0;
    end
  end

  // Correction receiver
  always @(negedge clk_dec) begin
    case (ready_mode)
      3'd0: cor_ready <= 1'b1;
      3'd1: cor_ready <= ($urandom % 4) != 0;
      3'd2: cor_ready <= ($urandom % 8) == 0;
      default: cor_ready <= 1'b0;
    endcase
  end

  // Register port side monitor
  always @(posedge clk_cfg) begin
    if (!cfg_stages[1] && watch_resets && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail("cfg_ack or cfg_rdata not cleared while the register port is in reset");
    cfg_stages = {cfg_stages[0], rst_cfg_n};
  end

  // Register access
  task automatic cfg_lock;
    while (cfg_busy)
      @(negedge clk_cfg);
    cfg_busy = 1'b1;
  endtask

  task automatic cfg_unlock;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done);
    int waited = 0;
    done = 1'b0;
    result = 'x;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && !cfg_abort) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no acknowledge for address %02h", address));
        break;
      end
    end
    if (cfg_abort) begin
      cfg_req = 1'b0;
      return;
    end
    result = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && !cfg_abort) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("acknowledge stuck high for address %02h", address));
        break;
      end
    end
    done = !cfg_abort;

    // A TBL_DATA write that finds TBL_ADDR unselected returns the entry, and its caller checks that
    if (write && done && result !== 32'h0 && !(table_reply_open && address == ADDR_TBL_DATA))
      fail($sformatf("cfg_rdata is %08h after a write, not 0", result));
  endtask

  // Keep cfg_req high for hold cycles after cfg_ack rises, as a slow host may
  task automatic held_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input int hold, output logic [31:0] result);
    int waited = 0;
    bit dropped = 1'b0;
    cfg_lock();
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited <= 5000) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %02h", address));
    result = cfg_rdata;

    // Check the acknowledge and read data through the hold
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(negedge clk_cfg);
      if (!dropped && (cfg_ack !== 1'b1 || cfg_rdata !== result)) begin
        dropped = 1'b1;
        fail($sformatf("address %02h: cfg_ack %b, cfg_rdata %08h at cycle %0d of %0d with cfg_req still high",
                       address, cfg_ack, cfg_rdata, edge_count, hold));
      end
    end

    // Release and wait for the acknowledge to fall
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited <= 5000) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("acknowledge stuck high for address %02h", address));
    if (write && result !== 32'h0)
      fail($sformatf("cfg_rdata is %08h after a write, not 0", result));
    cfg_unlock();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    cfg_lock();
    cfg_access(1'b1, address, data, ignored, done);
    cfg_unlock();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    cfg_lock();
    cfg_access(1'b0, address, 32'h0, data, done);
    cfg_unlock();
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Table load and readback
  task automatic load_tables(input int boundary_entries);
    $display("loading the pair-cost table and %0d boundary-cost entries", boundary_entries);
    reg_write(ADDR_TBL_ADDR, 32'h000);
    for (int index = 0; index < 256; index++)
      reg_write(ADDR_TBL_DATA, pair_table[index]);
    reg_write(ADDR_TBL_ADDR, 32'h100);
    for (int index = 0; index < boundary_entries; index++)
      reg_write(ADDR_TBL_DATA, {16'h0, boundary_table[index]});
  endtask

  task automatic read_tables(input int boundary_entries, output int mismatches, input int skip_pair,
                             input int skip_boundary);
    logic [31:0] data;
    mismatches = 0;
    reg_write(ADDR_TBL_ADDR, 32'h000);
    for (int index = 0; index < 256; index++) begin
      reg_read(ADDR_TBL_DATA, data);
      if (index != skip_pair && data !== pair_table[index]) begin
        mismatches++;
        fail($sformatf("pair-cost entry %0d reads %08h, expected %08h", index, data, pair_table[index]));
      end
    end
    reg_write(ADDR_TBL_ADDR, 32'h100);
    for (int index = 0; index < boundary_entries; index++) begin
      reg_read(ADDR_TBL_DATA, data);
      if (index != skip_boundary && data !== {16'h0, boundary_table[index]}) begin
        mismatches++;
        fail($sformatf("boundary-cost entry %0d reads %08h, expected %08h", index, data,
                       boundary_table[index]));
      end
    end
  endtask

  task automatic read_table_entry(input logic [8:0] entry, output logic [31:0] data);
    reg_write(ADDR_TBL_ADDR, {23'h0, entry});
    reg_read(ADDR_TBL_DATA, data);
  endtask

  task automatic write_table_entry(input logic [8:0] entry, input logic [31:0] data);
    reg_write(ADDR_TBL_ADDR, {23'h0, entry});
    reg_write(ADDR_TBL_DATA, data);
  endtask

  // Case files
  task automatic load_case;
    string folder = {case_root, test_name, "/"};
    $readmemh({folder, "pair.hex"}, pair_table);
    $readmemh({folder, "boundary.hex"}, boundary_table);
  endtask

  task automatic load_phase_tables(input string phase);
    string folder = {case_root, test_name, "/"};
    $readmemh({folder, "pair_", phase, ".hex"}, pair_table);
    $readmemh({folder, "boundary_", phase, ".hex"}, boundary_table);
  endtask

  task automatic load_phase(input string phase);
    string folder = {case_root, test_name, "/"};
    $readmemh({folder, "ops_", phase, ".hex"}, ops);
    $readmemh({folder, "records_", phase, ".hex"}, expected_records);
    $readmemh({folder, "expect_", phase, ".hex"}, expect_words);
    expected_count = expect_words[0];
    record_index = 0;
    $display("phase %s: %0d operations, %0d records expected", phase, expect_words[5], expected_count);
  endtask

  // Syndrome beats
  task automatic offer_beat(input logic [111:0] bits, input logic [7:0] number);
    syn_bits = bits;
    syn_round = number;
    syn_valid = 1'b1;
    pending_offer = 1'b1;
    offer_mark = beats_accepted;
  endtask

  task automatic send_beat(input logic [111:0] bits, input logic [7:0] number);
    int mark;
    offer_beat(bits, number);
    mark = offer_mark;
    while (beats_accepted == mark)
      @(negedge clk_dec);
    pending_offer = 1'b0;
    syn_valid = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    syn_valid = 1'b0;
    pending_offer = 1'b0;
    repeat (count) @(negedge clk_dec);
  endtask

  task automatic wait_records(input int count, input int limit);
    int waited = 0;
    while (record_index < count && waited < limit) begin
      @(negedge clk_dec);
      waited++;
    end
    if (record_index < count)
      fail($sformatf("only %0d of %0d records arrived", record_index, count));
  endtask

  // Flush and quiescent checks
  task automatic do_flush(input int records_after);
    logic [31:0] data;
    int polls = 0;
    $display("flush with %0d records expected by its end", records_after);
    reg_write(ADDR_CTRL, control | 32'h4);
    flush_guard = records_after;
    do begin
      reg_read(ADDR_CTRL, data);
      if (data[2]) begin
        logic [31:0] status;
        reg_read(ADDR_STATUS, status);
        if (status[2])
          flush_busy_seen = 1'b1;
      end
      polls++;
    end while (data[2] === 1'b1 && polls < 20000);
    check(data[2] === 1'b0, "flush completes");
    check(record_index == records_after,
          $sformatf("all %0d records out when the flush completes (%0d seen)", records_after, record_index));
    flush_guard = -1;
  endtask

  // Flush with the next experiment's first beat offered from the cycle after
  // syn_ready falls, so that the beat must wait for the flush to complete
  task automatic do_flush_held(input int records_after);
    logic [127:0] next = ops[op_index];
    logic [31:0] data;
    bit write_done = 1'b0;
    bit taken_before;
    int polls = 0;
    int waited = 0;
    int mark;
    $display("flush with %0d records expected and the next beat held through it", records_after);

    // Wait for the ingress to empty so that syn_ready falls only for the flush
    while (syn_ready !== 1'b1 && waited < 5000) begin
      @(negedge clk_dec);
      waited++;
    end
    check(syn_ready === 1'b1, "syn_ready high before the flush");

    fork
      begin
        reg_write(ADDR_CTRL, control | 32'h4);
        write_done = 1'b1;
      end
      begin
        while (syn_ready !== 1'b0 && !write_done)
          @(negedge clk_dec);
        check(syn_ready === 1'b0, "syn_ready falls when the flush write is taken");
        offer_beat(next[111:0], next[119:112]);
        mark = offer_mark;
        flush_guard = records_after;
      end
    join

    // Poll the flush, with the beat still waiting while it reads 1
    do begin
      taken_before = beats_accepted != mark;
      reg_read(ADDR_CTRL, data);
      if (data[2] === 1'b1 && taken_before)
        fail("held beat transferred while CTRL.FLUSH still reads 1");
      polls++;
    end while (data[2] === 1'b1 && polls < 20000);
    check(data[2] === 1'b0, "flush with a held beat completes");
    check(record_index == records_after,
          $sformatf("all %0d records out when the flush completes (%0d seen)", records_after, record_index));
    flush_guard = -1;

    // Wait for the held beat, the new experiment's first
    waited = 0;
    while (beats_accepted == mark && waited < 20000) begin
      @(negedge clk_dec);
      waited++;
    end
    check(beats_accepted == mark + 1, "held beat transfers once after the flush");
    syn_valid = 1'b0;
    pending_offer = 1'b0;
    op_index++;
  endtask

  task automatic check_state(input logic [127:0] word, input bit with_records);
    logic [31:0] data;
    logic [3:0] status = word[99:96];
    if (with_records)
      wait_records(word[31:0], 200000);
    repeat (50) @(negedge clk_dec);
    expect_reg(ADDR_ROUNDS, word[63:32], 32'hFFFFFFFF, "ROUNDS");
    expect_reg(ADDR_RECORDS, word[31:0], 32'hFFFFFFFF, "RECORDS");
    expect_reg(ADDR_ESC_COUNT, word[95:64], 32'hFFFFFFFF, "ESC_COUNT");
    expect_reg(ADDR_STATUS, {28'h0, status}, esc_check ? 32'hF : 32'hE, "STATUS");
    reg_read(ADDR_STATUS, data);
    check(esc_flag === data[0], $sformatf("esc_flag %b equals STATUS.ESC %b", esc_flag, data[0]));
  endtask

  // Operation stream
  task automatic run_ops(input int start = 0);
    logic [127:0] word;
    op_index = start;
    forever begin
      word = ops[op_index];
      op_index++;
      case (word[127:120])
        OP_BEAT: send_beat(word[111:0], word[119:112]);
        OP_GAP: idle_cycles(word[31:0]);
        OP_CTRL: begin
          control = word[31:0];
          reg_write(ADDR_CTRL, control);
        end
        OP_FLUSH: if (word[64]) do_flush_held(word[31:0]); else do_flush(word[31:0]);
        OP_CHECK: check_state(word, 1'b0);
        OP_HOOK: hook(word[7:0], word[39:8]);
        OP_STOP: return;
        OP_END: begin
          end_phase();
          return;
        end
        default: begin
          fail($sformatf("unknown operation %02h", word[127:120]));
          return;
        end
      endcase
    end
  endtask

  task automatic end_phase;
    syn_valid = 1'b0;
    pending_offer = 1'b0;
    wait_records(expected_count, 300000);
    repeat (300) @(negedge clk_dec);
    check(record_index == expected_count,
          $sformatf("%0d records, equal to the model, and no extra one", expected_count));
    expect_reg(ADDR_ROUNDS, expect_words[1], 32'hFFFFFFFF, "ROUNDS at the end");
    expect_reg(ADDR_RECORDS, expect_words[2], 32'hFFFFFFFF, "RECORDS at the end");
    expect_reg(ADDR_ESC_COUNT, expect_words[3], 32'hFFFFFFFF, "ESC_COUNT at the end");
  endtask

  // Resets
  task automatic start_run;
    ready_mode = 3'd0;

    // Let both clocks run before the reset falls, so that every synchronizer
    // leaves its random start and the fall reaches the asynchronous resets
    repeat (4) @(posedge clk_cfg);
    #(period_ns * 0.29);
    rst_dec_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(period_ns * 0.37);
    rst_cfg_n = 1'b1;
    #(period_ns * 1.21);
    rst_dec_n = 1'b1;
    repeat (3) @(posedge clk_dec);
    dec_in_reset = 1'b0;
    repeat (3) @(posedge clk_cfg);
    cfg_in_reset = 1'b0;
    watch_resets = 1'b1;
    @(negedge clk_dec);
  endtask

  // Decoder reset pin moves at a fraction of the cycle after a rising edge
  task automatic dec_reset_fall(input real fraction = 0.3);
    @(posedge clk_dec);
    #(period_ns * fraction);
    rst_dec_n = 1'b0;
    dec_fall_cycle = cycle;
    dec_in_reset = 1'b1;
    $display("rst_dec_n falls at %0.2f of cycle %0d", fraction, cycle);
  endtask

  // Return just after the edge at which the domain leaves reset
  task automatic dec_reset_release(input real fraction);
    @(posedge clk_dec);
    #(period_ns * fraction);
    rst_dec_n = 1'b1;
    $display("rst_dec_n rises at %0.2f of cycle %0d", fraction, cycle);
    repeat (2) @(posedge clk_dec);
    dec_in_reset = 1'b0;
  endtask

  task automatic dec_reset_rise;
    dec_reset_release(0.6);
    @(negedge clk_dec);
  endtask

  task automatic pulse_dec_reset(input int length, input real fraction = 0.3);
    dec_reset_fall(fraction);
    repeat (length) @(posedge clk_dec);
    dec_reset_rise();
  endtask

  // Common start
  task automatic basic_start(input int boundary_entries);
    logic [31:0] data;
    start_run();
    check(esc_flag === 1'b0 && cor_valid === 1'b0 && syn_ready === 1'b0,
          "esc_flag, cor_valid and syn_ready low after reset");
    expect_reg(ADDR_ID, 32'h5A1A0100 | SLOTS, 32'hFFFFFFFF, "ID");
    load_tables(boundary_entries);
    control = 32'h1;
    reg_write(ADDR_CTRL, control);
  endtask

  task automatic finish_run;
    repeat (20) @(negedge clk_dec);
    $display("%0d checks, %0d failures, %0d records taken", checks, errors, records_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Test hooks
  task automatic hook(input logic [7:0] id, input logic [31:0] argument);
    case (test_name)
      "backpressure": case (id)
        1: fork stall_corrections(); join_none
        2: fork stall_full_load(); join_none
        default: fork stall_limit_flush(); join_none
      endcase
      "burst": begin
        ready_mode = 3'd0;
        fork table_port_reads(40); join_none
      end
      "escalate": if (id == 1) begin
        wait_records(1, 200000);
        check(esc_flag === 1'b1, "esc_flag high after forced matches");
      end
      "regs": regs_hook(id);
      "reset_cfg": reset_cfg_hook(id);
      "reset_dec": if (id == 1) fork spare_table_writes(); join_none
      default: fail($sformatf("hook %0d has no handler", id));
    endcase
  endtask

  // R2: long correction stall under sparse traffic
  task automatic stall_corrections;
    int low_cycles = 0;
    int stuck_round;
    int held;
    $display("cor_ready held low for 12000 cycles");
    ready_mode = 3'd3;
    repeat (12000) begin
      @(negedge clk_dec);
      if (syn_ready === 1'b0)
        low_cycles++;
    end
    stuck_round = expected_records[record_index][47:32];
    held = beats_accepted - stuck_round;
    check(low_cycles > 2000, $sformatf("syn_ready low for %0d cycles of the stall", low_cycles));
    check(held == HELD_LIMIT, $sformatf("%0d rounds held at the stall, %0d expected", held, HELD_LIMIT));
    check(syn_ready === 1'b0, "syn_ready low at the end of the stall");
    ready_mode = 3'd1;
    $display("cor_ready released after %0d records", record_index);
  endtask

  // Table reads from the register port, so that weight fetches wait for the table port
  task automatic table_port_reads(input int count);
    logic [31:0] data;
    bit done;
    cfg_lock();
    reg_write_unlocked(ADDR_TBL_ADDR, 32'h100 | 32'd112);
    repeat (count)
      cfg_access(1'b0, ADDR_TBL_DATA, 32'h0, data, done);
    cfg_unlock();
  endtask

  // Correction stall under 12 residual defects a round, until the queue
  // memory has filled and syn_ready has stayed low for a while
  task automatic stall_full_load;
    int low_run = 0;
    int waited = 0;
    int stuck_round;
    int held;
    $display("cor_ready held low under full load");
    ready_mode = 3'd3;
    while (low_run < 3000 && waited < 80000) begin
      @(negedge clk_dec);
      waited++;
      low_run = syn_ready === 1'b0 ? low_run + 1 : 0;
    end
    stuck_round = expected_records[record_index][47:32];
    held = beats_accepted - phase_beat_base - stuck_round;
    check(low_run >= 3000, $sformatf("syn_ready low for 3000 cycles in a row within %0d cycles", waited));
    $display("%0d rounds held when the full-load stall ends", held);
    ready_mode = 3'd0;
    $display("cor_ready released after %0d cycles and %0d records", waited, record_index);
  endtask

  // Stall corrections from the first beat, so that the flush is written with
  // 62 rounds held and finalizes the last two rounds while nothing leaves
  task automatic stall_limit_flush;
    int waited = 0;
    int held;
    $display("cor_ready held low through 62 rounds and the flush that follows");
    ready_mode = 3'd3;
    while (flush_guard < 0 && waited < 20000) begin
      @(negedge clk_dec);
      waited++;
    end
    held = beats_accepted - phase_beat_base - expected_records[record_index][47:32];
    check(held == HELD_LIMIT, $sformatf("%0d rounds held when the flush is written, %0d expected", held,
                                        HELD_LIMIT));
    repeat (3000) @(negedge clk_dec);
    check(flush_guard >= 0 && record_index == 0,
          "CTRL.FLUSH still reads 1 3000 cycles after its write, with no record taken");
    ready_mode = 3'd0;
    $display("cor_ready released 3000 cycles after the flush write");
  endtask

  // Register port checks
  task automatic register_checks;
    logic [31:0] data;
    int mismatches;
    int holds [3] = '{4, 12, 30};
    $display("register map and reset values");
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    expect_reg(ADDR_STATUS, 32'h8, 32'hFFFFFFFF, "STATUS after reset");
    expect_reg(ADDR_ROUNDS, 32'h0, 32'hFFFFFFFF, "ROUNDS after reset");
    expect_reg(ADDR_RECORDS, 32'h0, 32'hFFFFFFFF, "RECORDS after reset");
    expect_reg(ADDR_ESC_COUNT, 32'h0, 32'hFFFFFFFF, "ESC_COUNT after reset");
    expect_reg(ADDR_TBL_ADDR, 32'h0, 32'hFFFFFFFF, "TBL_ADDR after reset");
    unselected_table_writes("the power-up reset", 1'b0);

    // Unlisted addresses read 0 and ignore writes
    for (int address = 8; address < 256; address += 7) begin
      reg_write(address[7:0], 32'hFFFFFFFF);
      expect_reg(address[7:0], 32'h0, 32'hFFFFFFFF, $sformatf("unlisted address %02h", address));
    end
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_ROUNDS, 32'h12345678);
    reg_write(ADDR_RECORDS, 32'h12345678);
    reg_write(ADDR_ESC_COUNT, 32'h12345678);
    expect_reg(ADDR_ID, 32'h5A1A0100 | SLOTS, 32'hFFFFFFFF, "ID after a write");
    expect_reg(ADDR_ROUNDS, 32'h0, 32'hFFFFFFFF, "ROUNDS after a write");
    expect_reg(ADDR_RECORDS, 32'h0, 32'hFFFFFFFF, "RECORDS after a write");
    expect_reg(ADDR_ESC_COUNT, 32'h0, 32'hFFFFFFFF, "ESC_COUNT after a write");
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after writes elsewhere");

    // Control bits
    reg_write(ADDR_CTRL, 32'hFFFFFFF8);
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL other bits read 0");
    reg_write(ADDR_CTRL, 32'h2);
    expect_reg(ADDR_CTRL, 32'h2, 32'hFFFFFFFF, "CTRL.FIRST_REF");
    check(syn_ready === 1'b0, "syn_ready low while ENABLE is 0");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_STATUS, 32'h8, 32'hFFFFFFFF, "STATUS after writing ones while idle");

    // Flush while idle completes at once
    reg_write(ADDR_CTRL, 32'h4);
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after a flush while idle");

    // Table access, index wrap and the stored width
    load_tables(256);
    expect_reg(ADDR_TBL_ADDR, 32'h100, 32'hFFFFFFFF, "TBL_ADDR wraps to entry 0 after 256 writes");
    reg_write(ADDR_TBL_ADDR, 32'hFFFFFEFF);
    expect_reg(ADDR_TBL_ADDR, 32'h0FF, 32'hFFFFFFFF, "TBL_ADDR keeps bits 8:0 only");
    reg_read(ADDR_TBL_DATA, data);
    check(data === pair_table[255], $sformatf("pair-cost entry 255 reads %08h", data));
    expect_reg(ADDR_TBL_ADDR, 32'h000, 32'hFFFFFFFF, "TBL_ADDR wraps after a read");
    write_table_entry(9'h100 | 9'd77, 32'hFFFFFFFF);
    read_table_entry(9'h100 | 9'd77, data);
    check(data === 32'h0000FFFF, $sformatf("boundary-cost entry keeps bits 15:0 only (%08h)", data));
    write_table_entry(9'h100 | 9'd77, {16'h0, boundary_table[77]});
    read_tables(256, mismatches, -1, -1);
    check(mismatches == 0, "both tables read back in full");

    // Hold cfg_req long after the acknowledge
    $display("accesses with cfg_req held 4, 12 and 30 cycles after cfg_ack");
    reg_write(ADDR_TBL_ADDR, 32'h040);
    foreach (holds[step]) begin
      held_access(1'b0, ADDR_TBL_DATA, 32'h0, holds[step], data);
      check(data === pair_table[64 + step],
            $sformatf("pair-cost entry %0d reads %08h with cfg_req held %0d cycles", 64 + step, data, holds[step]));
      expect_reg(ADDR_TBL_ADDR, 32'h041 + step, 32'hFFFFFFFF,
                 $sformatf("TBL_ADDR steps once for a read held %0d cycles", holds[step]));
    end
    held_access(1'b1, ADDR_TBL_DATA, pair_table[67], 30, data);
    expect_reg(ADDR_TBL_ADDR, 32'h044, 32'hFFFFFFFF, "TBL_ADDR steps once for a write held 30 cycles");
    reg_read(ADDR_TBL_DATA, data);
    check(data === pair_table[68], $sformatf("pair-cost entry 68 keeps %08h after a held write", data));
    foreach (holds[step]) begin
      held_access(1'b1, ADDR_STATUS, 32'h3, holds[step], data);
      expect_reg(ADDR_STATUS, 32'h8, 32'hFFFFFFFF,
                 $sformatf("STATUS after a W1C held %0d cycles", holds[step]));
    end
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after the held accesses");

    // Read data is held from one acknowledge to the next
    reg_read(ADDR_ID, data);
    repeat (10) @(negedge clk_cfg);
    check(cfg_rdata === (32'h5A1A0100 | SLOTS), "cfg_rdata held after the acknowledge");
  endtask

  task automatic regs_hook(input logic [7:0] id);
    logic [31:0] data;
    logic [31:0] ignored;
    case (id)
      1: begin
        // W1C against escalation events under traffic
        w1c_running = 1'b1;
        fork
          begin
            logic [31:0] before_count, first_count, second_count, status, after_count;
            int quiet = 0;
            int busy = 0;
            esc_check = 1'b0;
            for (int attempt = 0; attempt < 12; attempt++) begin
              reg_read(ADDR_ESC_COUNT, before_count);
              reg_write(ADDR_STATUS, 32'h1);
              reg_read(ADDR_ESC_COUNT, first_count);
              reg_read(ADDR_ESC_COUNT, second_count);
              reg_read(ADDR_STATUS, status);
              reg_read(ADDR_ESC_COUNT, after_count);

              // No event across the clear leaves the bit clear
              if (after_count == before_count) begin
                quiet++;
                if (status[0])
                  fail("STATUS.ESC still set after a W1C with no event");
              end

              // An event counted after the clear leaves it set
              if (second_count != first_count) begin
                busy++;
                if (!status[0])
                  fail("STATUS.ESC clear although an event followed the W1C");
              end
            end
            $display("W1C of STATUS.ESC repeated under traffic, %0d times with no event, %0d with one after it",
                     quiet, busy);
            w1c_running = 1'b0;
          end
        join_none
      end
      2: begin
        while (w1c_running)
          @(negedge clk_dec);
        ready_mode = 3'd3;
        fork
          begin
            repeat (3000) @(negedge clk_dec);
            ready_mode = 3'd0;
          end
        join_none
      end
      3: begin
        check(flush_busy_seen, "CTRL.FLUSH and STATUS.FLUSH_BUSY seen during a stalled flush");
        reg_read(ADDR_STATUS, data);
        held_access(1'b1, ADDR_STATUS, 32'h2, 12, ignored);
        expect_reg(ADDR_STATUS, data & ~32'h2, 32'hF, "W1C of ROUND_GAP alone, with cfg_req held 12 cycles");
        reg_write(ADDR_STATUS, 32'h1);
        expect_reg(ADDR_STATUS, 32'h8, 32'hF, "W1C of ESC when idle");
        repeat (4) @(negedge clk_dec);
        check(esc_flag === 1'b0, "esc_flag low after the W1C");
        reg_write(ADDR_STATUS, 32'h0);
        expect_reg(ADDR_ROUNDS, expect_words[1], 32'hFFFFFFFF, "ROUNDS kept by the flush");
      end
      default: fail("unknown regs hook");
    endcase
  endtask

  // Register port reset checks
  task automatic cfg_reset_during(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  input int delay);
    logic [31:0] result;
    bit done;
    fork
      begin
        cfg_access(write, address, data, result, done);
      end
      begin
        @(posedge cfg_req);
        repeat (delay) @(posedge clk_cfg);
        #7;
        rst_cfg_n = 1'b0;
        cfg_abort = 1'b1;
        cfg_in_reset = 1'b1;
        $display("rst_cfg_n falls in mid-cycle during an access to %02h", address);
      end
    join
    @(negedge clk_cfg);
    cfg_req = 1'b0;

    // A request raised in reset must wait for the reset to end
    @(negedge clk_cfg);
    cfg_abort = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_req = 1'b1;
    repeat (6) @(negedge clk_cfg);
    check(cfg_ack === 1'b0, "no acknowledge while rst_cfg_n is low");
    #3;
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_cfg);
    cfg_in_reset = 1'b0;
    while (cfg_ack !== 1'b1) @(negedge clk_cfg);
    check(cfg_rdata === (32'h5A1A0100 | SLOTS), $sformatf("read held through the reset returns ID (%08h)",
                                                           cfg_rdata));
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) @(negedge clk_cfg);
  endtask

  task automatic reset_cfg_hook(input logic [7:0] id);
    logic [31:0] data;
    int mismatches;
    int earlier;
    case (id)
      1: fork
        begin
          cfg_task_running = 1'b1;
          cfg_lock();
          $display("rst_cfg_n in mid-traffic during a table rewrite");
          earlier = beats_accepted;
          reg_write_unlocked(ADDR_TBL_ADDR, 32'h100 | 32'd20);
          cfg_reset_during(1'b1, ADDR_TBL_DATA, {16'h0, boundary_table[20]}, 1);
          check(beats_accepted > earlier, "beats accepted across the register port reset");
          // Repeat the interrupted write, then read both tables back
          reg_write_unlocked(ADDR_TBL_ADDR, 32'h100 | 32'd20);
          reg_write_unlocked(ADDR_TBL_DATA, {16'h0, boundary_table[20]});
          cfg_unlock();
          read_tables(112, mismatches, -1, -1);
          check(mismatches == 0, "tables intact after the register port reset");
          cfg_task_running = 1'b0;
        end
      join_none
      2: begin
        logic [31:0] original;
        logic [31:0] changed;
        while (cfg_task_running)
          @(negedge clk_dec);
        read_table_entry(9'h037, original);
        changed = original ^ 32'h0A5A_0155;
        cfg_lock();
        reg_write_unlocked(ADDR_TBL_ADDR, 32'h037);
        cfg_reset_during(1'b1, ADDR_TBL_DATA, changed, 0);
        cfg_unlock();
        read_table_entry(9'h037, data);
        check(data === original || data === changed,
              $sformatf("entry written across the reset holds old or new data (%08h)", data));
        write_table_entry(9'h037, changed);
        read_table_entry(9'h037, data);
        check(data === changed, "repeated write takes effect");
        write_table_entry(9'h037, original);
        read_tables(112, mismatches, -1, -1);
        check(mismatches == 0, "tables intact after the idle register port reset");
      end
      3: fork cfg_reset_sweep(); join_none
      default: fail("unknown reset_cfg hook");
    endcase
  endtask

  // Register port resets at offsets spread over a whole handshake, under traffic
  task automatic cfg_reset_sweep;
    realtime span;
    cfg_task_running = 1'b1;
    cfg_lock();
    for (int pass = 0; pass < 2; pass++) begin
      timed_access(pass == 0, span);
      $display("%s handshake takes %0.1f ns", pass == 0 ? "table write" : "register write", span);
      for (int step = 0; step < 8; step++)
        cfg_cut_access(pass == 0, step, span * step / 8.0 + 0.9 * step);
    end
    cfg_unlock();
    cfg_task_running = 1'b0;
  endtask

  task automatic timed_access(input bit table_write, output realtime span);
    realtime start;
    logic [31:0] result;
    bit done;
    reg_write_unlocked(ADDR_TBL_ADDR, 32'h100 | 32'd112);
    fork
      cfg_access(1'b1, table_write ? ADDR_TBL_DATA : ADDR_TBL_ADDR, table_write ? 32'h0 : 32'h100 | 32'd112,
                 result, done);
      begin
        @(posedge cfg_req);
        start = $realtime;
      end
    join
    span = $realtime - start;
  endtask

  task automatic cfg_cut_access(input bit table_write, input int step, input realtime offset);
    logic [8:0] entry = 9'h100 | 9'(120 + step);
    logic [31:0] old_value, new_value, result, data;
    realtime fall_time;
    bit done;

    // Store a known old value, then start the write that the reset cuts
    if (table_write) begin
      old_value = {16'h0, 16'(step * 7919) ^ 16'h3C3C};
      new_value = old_value ^ 32'h0000_A5A5;
      reg_write_unlocked(ADDR_TBL_ADDR, {23'h0, entry});
      reg_write_unlocked(ADDR_TBL_DATA, old_value);
      reg_write_unlocked(ADDR_TBL_ADDR, {23'h0, entry});
    end else begin
      old_value = 32'h100 | 32'd200;
      new_value = {23'h0, entry};
      reg_write_unlocked(ADDR_TBL_ADDR, old_value);
    end
    fork
      cfg_access(1'b1, table_write ? ADDR_TBL_DATA : ADDR_TBL_ADDR, new_value, result, done);
      begin
        @(posedge cfg_req);
        #(offset);
        rst_cfg_n = 1'b0;
        fall_time = $realtime;
        cfg_abort = 1'b1;
        cfg_in_reset = 1'b1;
        $display("rst_cfg_n falls %0.1f ns into a %s write", offset, table_write ? "table" : "register");
      end
    join

    // Hold the pin low for just over the minimum three cycles
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    #(fall_time + 61.0 + 1.7 * step - $realtime);
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_cfg);
    cfg_abort = 1'b0;
    cfg_in_reset = 1'b0;

    // Read ID from the first cycle after the reset
    cfg_access(1'b0, ADDR_ID, 32'h0, result, done);
    check(done && result === (32'h5A1A0100 | SLOTS),
          $sformatf("read from the first cycle after the register port reset returns ID (%08h)", result));

    if (table_write) begin
      reg_write_unlocked(ADDR_TBL_ADDR, {23'h0, entry});
      cfg_access(1'b0, ADDR_TBL_DATA, 32'h0, data, done);
    end else begin
      cfg_access(1'b0, ADDR_TBL_ADDR, 32'h0, data, done);
    end
    check(data === old_value || data === new_value,
          $sformatf("%s write cut at %0.1f ns reads %08h, old %08h or new %08h", table_write ? "table" : "register",
                    offset, data, old_value, new_value));
  endtask

  task automatic reg_write_unlocked(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    cfg_access(1'b1, address, data, ignored, done);
  endtask

  // Decoder reset checks
  task automatic dec_reset_in_traffic;
    logic [127:0] last;
    $display("rst_dec_n in mid-traffic");
    ready_mode = 3'd1;

    // The last beat of the first phase is in flight when the reset falls
    last = ops[op_index];
    offer_beat(last[111:0], last[119:112]);
    wait_records(60, 100000);
    repeat (3) @(negedge clk_dec);
    fork
      begin
        dec_reset_fall();
        repeat (3) @(posedge clk_dec);
        check(1'b1, $sformatf("%0d records before the reset, each equal to the model", record_index));

        // Offer the next experiment's first beat through the reset
        load_phase("b");
        control = 32'h1;
        last = ops[0];
        @(negedge clk_dec);
        offer_beat(last[111:0], last[119:112]);
        repeat (16) @(posedge clk_dec);
        dec_reset_rise();
        while (pending_offer)
          @(negedge clk_dec);
      end
      begin
        // A request raised in reset is carried out after it
        @(negedge rst_dec_n);
        repeat (3) @(negedge clk_cfg);
        fork
          reg_write(ADDR_CTRL, 32'h1);
          begin
            while (!rst_dec_n) begin
              @(negedge clk_cfg);
              if (cfg_ack === 1'b1)
                fail("register write acknowledged while rst_dec_n is low");
            end
          end
        join
        expect_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL write from the reset applied after it");
      end
    join
    run_ops(1);
  endtask

  // Fall just before an edge while cor_ready holds a record, then start the
  // next experiment with a beat and a register write from the first cycle
  // after the domain leaves reset
  task automatic dec_reset_with_record_waiting;
    logic [127:0] last;
    int waited = 0;
    last = ops[op_index];
    offer_beat(last[111:0], last[119:112]);
    ready_mode = 3'd3;
    while (cor_valid !== 1'b1 && waited < 20000) begin
      @(negedge clk_dec);
      waited++;
    end
    check(cor_valid === 1'b1, "a record waits for cor_ready");
    repeat (4) @(negedge clk_dec);
    dec_reset_fall(0.97);
    repeat (12) @(posedge clk_dec);
    check(1'b1, $sformatf("%0d records before the reset, each equal to the model", record_index));
    load_phase("e");
    ready_mode = 3'd1;
    dec_reset_release(0.45);
    fork
      begin
        @(negedge clk_dec);
        last = ops[0];
        offer_beat(last[111:0], last[119:112]);
      end
      reg_write(ADDR_CTRL, control);
    join
    waited = 0;
    while (pending_offer && waited < 20000) begin
      @(negedge clk_dec);
      waited++;
    end
    check(!pending_offer, "beat offered in the first cycle after the decoder reset transfers");
    expect_reg(ADDR_CTRL, control, 32'hFFFFFFFF, "CTRL written in the first cycle after the decoder reset");
    run_ops(1);
  endtask

  // Pair-cost entry 0 of the reset_dec case is 0, and a TBL_DATA write that a decoder reset meets can
  // return that entry. Store a marker there while such writes run, so that the reply tells.
  localparam logic [31:0] PAIR_MARKER = 32'hA5C3_0E01;
  logic [31:0] pair_first;

  task automatic mark_pair_entry;
    pair_first = pair_table[0];
    pair_table[0] = PAIR_MARKER;
    write_table_entry(9'h000, PAIR_MARKER);
  endtask

  task automatic unmark_pair_entry;
    pair_table[0] = pair_first;
    write_table_entry(9'h000, pair_first);
  endtask

  // Write TBL_DATA, reply checked by the caller
  task automatic open_table_write(input logic [31:0] data, output logic [31:0] reply);
    bit done;
    cfg_lock();
    table_reply_open = 1'b1;
    cfg_access(1'b1, ADDR_TBL_DATA, data, reply, done);
    table_reply_open = 1'b0;
    cfg_unlock();
  endtask

  // Place a TBL_DATA write that met a decoder reset in one column of the table. TBL_ADDR, read
  // after the write, is 0 if it was taken before the reset and 1 if it was carried out after.
  task automatic judge_table_write(input string name, input logic [31:0] index, input logic [31:0] reply,
                                   input logic [31:0] entry_data, input logic [31:0] old_value,
                                   input logic [31:0] new_value, output bit taken);
    taken = index === 32'h0;
    if (taken) begin
      check(reply === 32'h0, $sformatf("%s taken before the reset returns 0 (%08h)", name, reply));
      check(entry_data === old_value || entry_data === new_value,
            $sformatf("%s taken before the reset leaves %08h, old %08h or new %08h", name, entry_data, old_value,
                      new_value));
    end else begin
      check(index === 32'h1 && reply === pair_table[0],
            $sformatf("%s carried out after the reset steps TBL_ADDR to 1 (%08h) and returns pair-cost entry 0 (%08h, expected %08h)",
                      name, index, reply, pair_table[0]));
      check(entry_data === old_value,
            $sformatf("%s carried out after the reset stores nothing (%08h, old %08h)", name, entry_data, old_value));
    end
  endtask

  task automatic dec_reset_during_table_write(input int delay, input real fraction);
    logic [31:0] boundary_old, pair_old, changed, data, index, reply;
    bit done, taken;
    $display("rst_dec_n during a table write, %0d cycles after the request", delay);
    read_table_entry(9'h100 | 9'd50, boundary_old);
    read_table_entry(9'h000, pair_old);
    changed = boundary_old ^ 32'h0000_0155;
    reg_write(ADDR_TBL_ADDR, 32'h100 | 32'd50);
    cfg_lock();
    table_reply_open = 1'b1;
    fork
      cfg_access(1'b1, ADDR_TBL_DATA, changed, reply, done);
      begin
        @(posedge cfg_req);
        repeat (delay) @(posedge clk_dec);
        pulse_dec_reset(12, fraction);
      end
    join
    table_reply_open = 1'b0;
    cfg_unlock();
    check(done, "table write across the decoder reset acknowledged");

    reg_read(ADDR_TBL_ADDR, index);
    read_table_entry(9'h100 | 9'd50, data);
    check(data === boundary_old || data === changed,
          $sformatf("boundary entry 50 holds old or new data (%08h)", data));
    judge_table_write($sformatf("table write cut %0d cycles after the request", delay), index, reply, data,
                      boundary_old, changed, taken);
    read_table_entry(9'h000, data);
    check(data === pair_old, $sformatf("pair entry 0 keeps its old data (%08h, old %08h)", data, pair_old));
    write_table_entry(9'h100 | 9'd50, boundary_old);
    write_table_entry(9'h000, pair_old);
    expect_reg(ADDR_ROUNDS, 32'h0, 32'hFFFFFFFF, "ROUNDS cleared by the decoder reset");
  endtask

  // Write cut by a decoder reset that takes effect just after the arrival-th clk_dec edge from the
  // request's rise. The pin falls two edges earlier, so for the first arrivals it falls before the request.
  task automatic cut_by_dec_reset(input logic [7:0] address, input logic [31:0] data, input int arrival,
                                  output logic [31:0] reply, output bit acked_first);
    realtime request_time, fall_time, ack_time;
    int waited = 0;
    bit done;
    cfg_lock();
    table_reply_open = 1'b1;
    fork
      begin
        repeat (2) @(negedge clk_cfg);
        cfg_access(1'b1, address, data, reply, done);
      end
      begin
        @(negedge clk_cfg);
        request_time = $realtime + 2.0 * CFG_PERIOD_NS;
        @(posedge clk_dec);
        while ($realtime + (4 - arrival) * period_ns < request_time)
          @(posedge clk_dec);
        dec_reset_fall();
        fall_time = $realtime;
        repeat (12) @(posedge clk_dec);
        dec_reset_rise();
      end
      begin
        @(posedge cfg_req);
        if ($realtime > request_time + 0.001 || $realtime < request_time - 0.001)
          fail($sformatf("request to %02h rises at %0.3f ns, not at %0.3f ns as the reset was placed", address,
                         $realtime, request_time));
        while (cfg_ack !== 1'b1 && waited <= 20000) begin
          @(posedge clk_dec);
          waited++;
        end
        ack_time = $realtime;
      end
    join
    table_reply_open = 1'b0;
    cfg_unlock();
    acked_first = ack_time < fall_time;
    check(done, $sformatf("write to %02h with the reset arriving at edge %0d acknowledged", address, arrival));
  endtask

  task automatic dec_reset_cut_table_write(input int arrival, output bit taken, output bit stored);
    logic [8:0] entry;
    logic [31:0] old_value, new_value, reply, index, data;
    bit acked_first;
    string name = $sformatf("TBL_DATA write with the reset arriving at edge %0d", arrival);
    entry = 9'h100 | 9'(64 + arrival % 48);
    old_value = {16'h0, boundary_table[entry[7:0]]};
    new_value = old_value ^ 32'h0000_2A4B;
    reg_write(ADDR_TBL_ADDR, {23'h0, entry});
    cut_by_dec_reset(ADDR_TBL_DATA, new_value, arrival, reply, acked_first);

    reg_read(ADDR_TBL_ADDR, index);
    read_table_entry(entry, data);
    judge_table_write(name, index, reply, data, old_value, new_value, taken);
    stored = taken && data === new_value;
    if (acked_first)
      check(stored, $sformatf("%s, acknowledged before rst_dec_n fell, is stored (%08h)", name, data));
    read_table_entry(9'h000, data);
    check(data === pair_table[0], $sformatf("%s leaves pair-cost entry 0 at %08h", name, data));
    if (stored)
      write_table_entry(entry, old_value);
  endtask

  task automatic dec_reset_cut_address_write(input int arrival, output bit taken);
    logic [8:0] entry;
    logic [31:0] old_value, new_value, reply, index, data;
    bit acked_first;
    string name = $sformatf("TBL_ADDR write with the reset arriving at edge %0d", arrival);
    entry = 9'h100 | 9'(64 + arrival % 48);
    reg_write(ADDR_TBL_ADDR, 32'h0FF);
    cut_by_dec_reset(ADDR_TBL_ADDR, {23'h0, entry}, arrival, reply, acked_first);

    // Sort by the TBL_ADDR value
    reg_read(ADDR_TBL_ADDR, index);
    taken = index === 32'h0;
    check(taken || index === {23'h0, entry},
          $sformatf("%s leaves TBL_ADDR at %08h, 0 or %08h", name, index, {23'h0, entry}));
    if (acked_first)
      check(taken, $sformatf("%s, acknowledged before rst_dec_n fell, is cleared by the reset", name));

    // Probe the selection with a TBL_DATA write
    old_value = {16'h0, boundary_table[entry[7:0]]};
    new_value = old_value ^ 32'h0000_5A96;
    open_table_write(new_value, reply);
    reg_read(ADDR_TBL_ADDR, index);
    if (taken)
      check(reply === pair_table[0] && index === 32'h1,
            $sformatf("TBL_DATA write after the %s, taken before the reset, returns pair-cost entry 0 (%08h) and steps TBL_ADDR to 1 (%08h)",
                      name, reply, index));
    else
      check(reply === 32'h0 && index === {23'h0, entry[8], entry[7:0] + 8'd1},
            $sformatf("TBL_DATA write after the %s, carried out after the reset, returns 0 (%08h) and steps TBL_ADDR (%08h)",
                      name, reply, index));
    read_table_entry(entry, data);
    check(data === (taken ? old_value : new_value),
          $sformatf("entry %03h holds %08h after the %s, expected %08h", entry, data, name,
                    taken ? old_value : new_value));
    read_table_entry(9'h000, data);
    check(data === pair_table[0], $sformatf("%s leaves pair-cost entry 0 at %08h", name, data));
    if (!taken)
      write_table_entry(entry, old_value);
  endtask

  // Decoder reset arriving at every clk_dec cycle from a write's request to its acknowledge
  task automatic dec_reset_sweep(input bit table_write);
    string name = table_write ? "TBL_DATA write" : "TBL_ADDR write";
    int span = 0;
    int taken_count = 0;
    int stored_count = 0;
    logic [31:0] result;
    bit done, taken, stored;

    // Time one undisturbed handshake
    reg_write(ADDR_TBL_ADDR, 32'h100 | 32'd64);
    cfg_lock();
    fork
      cfg_access(1'b1, table_write ? ADDR_TBL_DATA : ADDR_TBL_ADDR,
                 table_write ? {16'h0, boundary_table[64]} : 32'h100 | 32'd64, result, done);
      begin
        @(posedge cfg_req);
        while (cfg_ack !== 1'b1 && span < 1000) begin
          @(posedge clk_dec);
          span++;
        end
      end
    join
    cfg_unlock();
    $display("%s handshake takes %0d clk_dec cycles", name, span);

    // Sweep until the pin falls just after the acknowledge
    for (int arrival = 1; arrival <= span + 3; arrival++) begin
      if (table_write) begin
        dec_reset_cut_table_write(arrival, taken, stored);
        if (stored)
          stored_count++;
      end else begin
        dec_reset_cut_address_write(arrival, taken);
      end
      if (taken)
        taken_count++;
    end
    $display("SWEEP %s: %0d resets, %0d taken before the reset%s, %0d carried out after it", name, span + 3,
             taken_count, table_write ? $sformatf(" (%0d of them stored)", stored_count) : "",
             span + 3 - taken_count);
    check(taken_count > 0 && taken_count < span + 3,
          $sformatf("%s sweep reaches both columns (%0d taken, %0d carried out)", name, taken_count,
                    span + 3 - taken_count));
  endtask

  // TBL_DATA accesses before any TBL_ADDR write
  task automatic unselected_table_writes(input string after, input bit known);
    logic [31:0] reply [4];
    logic [31:0] data;
    string access [4] = '{"write", "write", "read", "write"};
    $display("TBL_DATA accesses after %s, before any TBL_ADDR write", after);
    for (int index = 0; index < 4; index++) begin
      if (access[index] == "read")
        reg_read(ADDR_TBL_DATA, reply[index]);
      else
        open_table_write(~pair_table[index], reply[index]);
      if (known)
        check(reply[index] === pair_table[index],
              $sformatf("TBL_DATA %s after %s returns pair-cost entry %0d (%08h)", access[index], after, index,
                        reply[index]));
      expect_reg(ADDR_TBL_ADDR, index + 1, 32'hFFFFFFFF,
                 $sformatf("TBL_ADDR after %0d TBL_DATA accesses after %s", index + 1, after));
    end

    // Read the entries back
    reg_write(ADDR_TBL_ADDR, 32'h000);
    for (int index = 0; index < 4; index++) begin
      reg_read(ADDR_TBL_DATA, data);
      check(data === reply[index] && data !== ~pair_table[index],
            $sformatf("pair-cost entry %0d reads %08h, as returned to the TBL_DATA %s after %s", index, data,
                      access[index], after));
    end
  endtask

  // TBL_DATA write raised during a decoder reset
  task automatic dec_reset_table_write_raised;
    logic [8:0] entry = 9'h100 | 9'd60;
    logic [31:0] old_value, reply, data;
    $display("TBL_DATA written with the request raised during rst_dec_n");
    read_table_entry(entry, old_value);
    fork
      pulse_dec_reset(16);
      begin
        @(negedge rst_dec_n);
        repeat (2) @(negedge clk_cfg);
        open_table_write(old_value ^ 32'h0000_0F0F, reply);
      end
    join
    check(reply === pair_table[0],
          $sformatf("TBL_DATA write raised during the reset returns pair-cost entry 0 (%08h)", reply));
    expect_reg(ADDR_TBL_ADDR, 32'h1, 32'hFFFFFFFF, "TBL_ADDR after a TBL_DATA write raised during the reset");
    read_table_entry(entry, data);
    check(data === old_value,
          $sformatf("boundary entry 60 keeps %08h through a TBL_DATA write raised during the reset", data));
    read_table_entry(9'h000, data);
    check(data === pair_table[0],
          $sformatf("pair-cost entry 0 keeps %08h through a TBL_DATA write raised during the reset", data));
  endtask

  // Registers written from inside a decoder reset
  task automatic dec_reset_register_write(input logic [7:0] address, input logic [31:0] data);
    $display("register %02h written with the request raised during rst_dec_n", address);
    fork
      pulse_dec_reset(16);
      begin
        @(negedge rst_dec_n);
        repeat (2) @(negedge clk_cfg);
        reg_write(address, data);
      end
    join
    expect_reg(address, data, 32'hFFFFFFFF, $sformatf("register %02h written across the reset", address));
  endtask

  // Boundary entries 112 to 255 are never read by the decoder, so they can
  // change under traffic while the weight fetch uses the table port.
  function automatic logic [15:0] spare_value(input int index);
    return 16'(index * 40503) ^ 16'h5A5A;
  endfunction

  bit spare_running = 1'b0;

  task automatic spare_table_writes;
    spare_running = 1'b1;
    $display("boundary entries 112 to 255 written under traffic");
    cfg_lock();
    reg_write_unlocked(ADDR_TBL_ADDR, 32'h100 | 32'd112);
    for (int index = 112; index < 256; index++)
      reg_write_unlocked(ADDR_TBL_DATA, {16'h0, spare_value(index)});
    cfg_unlock();
    spare_running = 1'b0;
  endtask

  task automatic check_spare_entries;
    logic [31:0] data;
    int mismatches = 0;
    while (spare_running)
      @(negedge clk_cfg);
    reg_write(ADDR_TBL_ADDR, 32'h100 | 32'd112);
    for (int index = 112; index < 256; index++) begin
      reg_read(ADDR_TBL_DATA, data);
      if (data !== {16'h0, spare_value(index)}) begin
        mismatches++;
        fail($sformatf("boundary entry %0d reads %08h after a write under traffic", index, data));
      end
    end
    check(mismatches == 0, "boundary entries written under traffic read back");
  endtask

  // Throughput figure
  task automatic report_workload;
    longint span;
    real mean;
    int last = beats_accepted - 1;
    span = accept_cycle[last] - accept_cycle[WARMUP_ROUNDS];
    mean = real'(span) / real'(last - WARMUP_ROUNDS);
    $display("FIGURE cycles_per_round %0.2f", mean);
    check(mean <= 100.0, $sformatf("%0.2f cycles per round in steady state, at most 100", mean));
  endtask

  // Watchdog
  int watchdog_us = 0;

  initial begin
    #1;
    case (test_name)
      "workload", "match", "regs", "reset_dec", "reset_cfg", "backpressure": watchdog_us = 1200;
      default: watchdog_us = 800;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("watchdog: run %s did not finish within %0d us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  int mismatches;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_root));
    $display("run %s from %s, clk_dec period %0.2f ns", test_name, case_root, period_ns);
    load_case();
    case (test_name)
      "workload": begin
        basic_start(112);
        load_phase("a");
        run_ops();
        report_workload();
      end
      "local", "match", "flush", "reference", "burst", "escalate", "backpressure": begin
        basic_start(112);
        load_phase("a");
        if (test_name == "flush" || test_name == "burst")
          ready_mode = 3'd1;
        run_ops();
        if (test_name == "backpressure") begin
          $display("full load with a correction stall, after a decoder reset");
          control = 32'h0;
          reg_write(ADDR_CTRL, control);
          pulse_dec_reset(8);
          control = 32'h1;
          reg_write(ADDR_CTRL, control);
          load_phase("b");
          phase_beat_base = beats_accepted;
          ready_mode = 3'd0;
          run_ops();

          $display("flush written at the held-round limit with cor_ready low, after a decoder reset");
          control = 32'h0;
          reg_write(ADDR_CTRL, control);
          pulse_dec_reset(8);
          control = 32'h1;
          reg_write(ADDR_CTRL, control);
          load_phase("c");
          phase_beat_base = beats_accepted;
          run_ops();
        end
        if (test_name == "match") begin
          $display("matching stress under tables of its own, after a decoder reset");
          control = 32'h0;
          reg_write(ADDR_CTRL, control);
          pulse_dec_reset(8);
          load_phase_tables("b");
          load_tables(112);
          control = 32'h1;
          reg_write(ADDR_CTRL, control);
          load_phase("b");
          ready_mode = 3'd1;
          run_ops();
        end
        if (test_name == "local") begin
          reg_write(ADDR_STATUS, 32'h2);
          expect_reg(ADDR_STATUS, 32'h9, 32'hF, "W1C of ROUND_GAP keeps ESC");
          reg_write(ADDR_STATUS, 32'h1);
          expect_reg(ADDR_STATUS, 32'h8, 32'hF, "W1C of ESC");
          check(esc_flag === 1'b0, "esc_flag follows STATUS.ESC");
        end
      end
      "regs": begin
        start_run();
        expect_reg(ADDR_ID, 32'h5A1A0100 | SLOTS, 32'hFFFFFFFF, "ID");
        register_checks();
        control = 32'h1;
        reg_write(ADDR_CTRL, control);
        load_phase("a");
        run_ops();
      end
      "reset_dec": begin
        basic_start(112);
        load_phase("a");
        run_ops();
        dec_reset_in_traffic();
        mark_pair_entry();
        for (int delay = 1; delay <= 10; delay += 3)
          dec_reset_during_table_write(delay, 0.3);
        dec_reset_during_table_write(2, 0.97);
        dec_reset_during_table_write(5, 0.97);
        dec_reset_during_table_write(3, 0.6);
        dec_reset_during_table_write(8, 0.02);
        dec_reset_sweep(1'b1);
        dec_reset_sweep(1'b0);
        pulse_dec_reset(8);
        unselected_table_writes("a decoder reset", 1'b1);
        dec_reset_table_write_raised();
        read_tables(112, mismatches, -1, -1);
        check(mismatches == 0, "tables keep their contents through the decoder resets");
        unmark_pair_entry();
        dec_reset_register_write(ADDR_TBL_ADDR, 32'h1A5);
        dec_reset_register_write(ADDR_CTRL, 32'h3);
        control = 32'h1;
        reg_write(ADDR_CTRL, control);
        load_phase("c");
        ready_mode = 3'd1;
        run_ops();
        check_spare_entries();

        $display("traffic with a record waiting when rst_dec_n falls, after a decoder reset");
        control = 32'h0;
        reg_write(ADDR_CTRL, control);
        pulse_dec_reset(8);
        control = 32'h1;
        reg_write(ADDR_CTRL, control);
        load_phase("d");
        ready_mode = 3'd1;
        run_ops();
        dec_reset_with_record_waiting();
      end
      "reset_cfg": begin
        basic_start(112);
        load_phase("a");
        ready_mode = 3'd1;
        run_ops();
      end
      "random": begin
        basic_start(112);
        load_phase("a");
        ready_mode = 3'd1;
        fork
          begin
            repeat (40) begin
              repeat (500 + $urandom % 1500) @(negedge clk_dec);
              ready_mode = ($urandom % 3 == 0) ? 3'd2 : 3'd1;
            end
          end
        join_none
        run_ops();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
