// Register reads across a decoder reset

`timescale 1ns/1ps

module regs_reset_tb;

  localparam int SLOTS = 5;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int PHASE_STEPS = 8;
  localparam int OFFSETS = 16;
  localparam int RESET_CYCLES = 4;
  localparam real PIN_FRACTION = 0.4;
  localparam int HANDSHAKE_LIMIT = 2000;
  localparam int SHOWN_FAILURES = 20;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam logic [7:0] ADDR_TBL_DATA = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h5A1A0100 | SLOTS;

  // Entries loaded before the sweeps
  // Pair-cost entry 0 is what a TBL_DATA read carried out after the reset returns, so it must differ from the
  // boundary-cost entry that the read selects before the reset.
  localparam logic [8:0]  READ_ENTRY  = 9'h127;
  localparam logic [31:0] READ_VALUE  = 32'h0000_d8b9;
  localparam logic [31:0] PAIR_FIRST  = 32'h3c5a_0f96;

  // How a decoder reset met the read
  localparam int MET_NONE     = 0;
  localparam int MET_UNTAKEN  = 1;
  localparam int MET_IN_TABLE = 2;
  localparam int MET_LOADED   = 3;
  localparam int MET_SAMPLED  = 4;

  // Run settings
  real period_ns = 7.14;
  int phase = 0;
  int watchdog_us = 3000;
  bit settings_ready = 1'b0;

  function automatic longint common_divisor(input longint first, input longint second);
    while (second != 0) begin
      longint rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // Clocks
  // The first rising edge of clk_cfg follows one of clk_dec by an eighth of a clk_dec cycle for each phase step, plus
  // half the step on which rising edges of the two clocks could meet (10 ps at 7.14 ns, 1 ps at 6.666 ns), so that
  // they never meet.
  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  longint dec_start_ps = 1000;
  longint cfg_start_ps;

  initial begin
    longint period_ps;
    longint step_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 3000;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    step_ps = common_divisor(period_ps, longint'(CFG_PERIOD_NS * 1000.0));
    cfg_start_ps = dec_start_ps + 5 * period_ps / 2 - longint'(CFG_PERIOD_NS * 500.0) +
                   step_ps * ((period_ps * (phase % PHASE_STEPS) / PHASE_STEPS) / step_ps) + step_ps / 2;
    $display("regs_reset: clk_dec %0.3f ns from %0d ps, clk_cfg %0.1f ns from %0d ps (phase %0d)", period_ns,
             dec_start_ps, CFG_PERIOD_NS, cfg_start_ps, phase);
    settings_ready = 1'b1;
  end

  initial begin
    wait (settings_ready);
    #(dec_start_ps * 1ps);
    forever #(period_ns / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    wait (settings_ready);
    #(cfg_start_ps * 1ps);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Block with an idle decoder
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

  salal #(.SLOTS(SLOTS)) dut (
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

  // Failures
  int failures = 0;
  string case_name = "start";

  task automatic fail(input string message);
    failures++;
    if (failures <= SHOWN_FAILURES)
      $display("regs_reset: FAIL at %0.3f ns, %s: %s", $realtime, case_name, message);
  endtask

  // Registers and tables as the host must see them
  logic [31:0] pair_model [0:255];
  logic [15:0] boundary_model [0:255];
  logic [8:0] model_address = 9'd0;
  bit model_selected = 1'b0;
  logic [1:0] model_control = 2'd0;

  function automatic logic [31:0] table_value(input logic [8:0] entry);
    if (entry[8])
      return {16'd0, boundary_model[entry[7:0]]};
    return pair_model[entry[7:0]];
  endfunction

  // Apply an access that the clk_dec side carries out, and return the reply that it owes
  function automatic logic [31:0] carry_out(input logic we, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    reply = 32'd0;
    case (address)
      ADDR_ID:
        if (!we)
          reply = ID_VALUE;
      ADDR_CTRL:
        if (we)
          model_control = data[1:0];
        else
          reply = {30'd0, model_control};
      ADDR_TBL_ADDR:
        if (we) begin
          model_address = data[8:0];
          model_selected = 1'b1;
        end else begin
          reply = {23'd0, model_address};
        end
      ADDR_TBL_DATA: begin
        if (we && model_selected) begin
          if (model_address[8])
            boundary_model[model_address[7:0]] = data[15:0];
          else
            pair_model[model_address[7:0]] = data;
        end else begin
          reply = table_value(model_address);
        end
        model_address[7:0] = model_address[7:0] + 8'd1;
      end
      default: ;
    endcase
    return reply;
  endfunction

  // Request in hand, as the two sides handle it
  bit open = 1'b0;
  logic request_we;
  logic [7:0] request_address;
  logic [31:0] request_data;
  int carried = 0;
  realtime take_time;
  int take_resets = 0;
  logic [31:0] owed;
  bit loaded = 1'b0;
  realtime load_time;
  bit met_after_take = 1'b0;
  bit loaded_when_met = 1'b0;
  bit level_when_met = 1'b0;
  bit sampled = 1'b0;
  logic [31:0] expected;

  // Resets and settle-count replies
  int resets = 0;
  realtime reset_time = -1.0;
  int settle_replies = 0;
  int cleared = 0;
  bit clear_pending = 1'b0;
  int sweep_cleared = 0;

  // clk_dec side, on the values from before each edge
  always @(posedge clk_dec) begin
    if (dut.dec_rst_n === 1'b1) begin
      if (dut.u_regs.access === 1'b1) begin
        if (!open) begin
          fail("access with no request open");
        end else begin
          carried++;
          if (carried > 1)
            fail($sformatf("request %s %02h carried out %0d times", request_we ? "write" : "read", request_address,
                           carried));
          if (dut.u_regs.request_we !== request_we || dut.u_regs.request_addr !== request_address ||
              (request_we && dut.u_regs.request_wdata !== request_data))
            fail($sformatf("access carried out as %b %02h, launched as %b %02h", dut.u_regs.request_we,
                           dut.u_regs.request_addr, request_we, request_address));
          take_time = $realtime;
          take_resets = resets;
          owed = carry_out(request_we, request_address, request_data);
          loaded = request_address != ADDR_TBL_DATA;
          load_time = $realtime;
        end
      end
      if (dut.u_regs.table_end === 1'b1 && open) begin
        loaded = 1'b1;
        load_time = $realtime;
      end
      if (dut.u_regs.reply_again === 1'b1) begin
        settle_replies++;
        if (!open || carried == 0 || !met_after_take)
          fail("reply after the settle count to a request that no reset met after it was taken");
        if (sampled)
          fail("reply after the settle count to a request whose reply the port has sampled");
        clear_pending = dut.u_regs.reply_reg !== 32'd0;
      end
    end
  end

  // Count the settle-count replies that took nonzero data to 0
  always @(negedge clk_dec) begin
    if (clear_pending) begin
      if (dut.u_regs.reply_reg === 32'd0)
        cleared++;
      else
        fail($sformatf("reply data %08h after the reply of 0 after the settle count", dut.u_regs.reply_reg));
    end
    clear_pending = 1'b0;
  end

  // Reset taking effect
  always @(negedge dut.dec_rst_n) begin
    resets++;
    reset_time = $realtime;
    model_address = 9'd0;
    model_selected = 1'b0;
    model_control = 2'd0;
    if (open && carried > 0 && !sampled && !met_after_take) begin
      met_after_take = 1'b1;
      loaded_when_met = loaded;
      level_when_met = loaded && $realtime > load_time;
    end
  end

  // Rise of the port's request level
  realtime request_rise = -1.0;

  always @(posedge dut.request)
    request_rise = $realtime;

  // First stage of the port's reply synchronizer
  always @(posedge clk_cfg) begin
    if (open && carried > 0 && !sampled && dut.u_regs.done_reg === 1'b1) begin
      sampled = 1'b1;
      expected = met_after_take ? 32'd0 : owed;
    end
  end

  // Host that raises a request at the first clk_cfg edge after it sees cfg_ack low
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] reply);
    int waited = 0;
    @(negedge clk_cfg);
    request_we = we;
    request_address = address;
    request_data = data;
    carried = 0;
    loaded = 1'b0;
    met_after_take = 1'b0;
    sampled = 1'b0;
    open = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no acknowledge for %s %02h", we ? "write" : "read", address));
        finish_run();
      end
    end
    reply = cfg_rdata;
    if (!sampled)
      fail($sformatf("%s %02h acknowledged before the port sampled a reply to it", we ? "write" : "read", address));
    else if (reply !== expected)
      fail($sformatf("%s %02h returns %08h, expected %08h", we ? "write" : "read", address, reply, expected));
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("acknowledge stuck high after %s %02h", we ? "write" : "read", address));
        finish_run();
      end
    end
    open = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    access(1'b1, address, data, reply);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // Drop the pin a fraction of a cycle after a clk_dec edge, for four cycles
  task automatic pulse_reset;
    #(PIN_FRACTION * period_ns);
    rst_dec_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_dec);
    #(PIN_FRACTION * period_ns);
    rst_dec_n = 1'b1;
  endtask

  function automatic string kind_name(input logic [7:0] address);
    case (address)
      ADDR_TBL_DATA: return "TBL_DATA read";
      ADDR_CTRL:     return "CTRL read";
      default:       return "ID read";
    endcase
  endfunction

  // Reply of a read from before the reset and from after it
  function automatic logic [31:0] value_before(input logic [7:0] address);
    case (address)
      ADDR_TBL_DATA: return READ_VALUE;
      ADDR_CTRL:     return 32'h1;
      default:       return ID_VALUE;
    endcase
  endfunction

  function automatic logic [31:0] value_after(input logic [7:0] address);
    case (address)
      ADDR_TBL_DATA: return PAIR_FIRST;
      ADDR_CTRL:     return 32'h0;
      default:       return ID_VALUE;
    endcase
  endfunction

  // Select the boundary-cost entry, or set CTRL.ENABLE
  task automatic prepare(input logic [7:0] address);
    if (address == ADDR_TBL_DATA)
      write_register(ADDR_TBL_ADDR, {23'd0, READ_ENTRY});
    if (address == ADDR_CTRL)
      write_register(ADDR_CTRL, 32'h1);
    resets = 0;
    cleared = 0;
  endtask

  // Judge a read that decoder resets met, and the requests after it
  task automatic judge(input logic [7:0] address, input int met, input bit taken_after_reset,
                       input logic [31:0] reply, input realtime read_take);
    logic [31:0] value;
    logic [31:0] index;
    if (met == MET_LOADED || met == MET_IN_TABLE)
      value = 32'd0;
    else
      value = taken_after_reset ? value_after(address) : value_before(address);
    if (reply !== value)
      fail($sformatf("cfg_rdata %08h, expected %08h", reply, value));

    read_register(ADDR_TBL_ADDR, index);
    if (index !== ((address == ADDR_TBL_DATA && read_take > reset_time) ? 32'd1 : 32'd0))
      fail($sformatf("TBL_ADDR reads %08h afterwards", index));
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read afterwards returns %08h", value));
  endtask

  // Read met by one reset, or two (gap >= 0)
  // The pin falls after the offset-th clk_dec edge from the last one before the port's request level rises, which
  // is half a clk_cfg cycle after cfg_req. The synchronizer then takes the request on edge 2 and the access is
  // carried out on edge 3, whatever the phase of the two clocks.
  task automatic reset_case(input logic [7:0] address, input int offset, input int gap, output int met,
                            output bit level_high, output bit clear_due, output int case_cleared);
    logic [31:0] reply;
    logic [31:0] ignored;
    bit taken_after_reset;
    realtime read_take;
    realtime read_rise;
    realtime request_time;
    prepare(address);
    fork
      begin
        access(1'b0, address, 32'd0, reply);
        read_rise = request_rise;
        read_take = take_time;
        taken_after_reset = take_resets > 0;
        clear_due = met_after_take && loaded_when_met && owed !== 32'd0;
        level_high = met_after_take && level_when_met;
        if (met_after_take)
          met = loaded_when_met ? MET_LOADED : MET_IN_TABLE;
        else if (taken_after_reset)
          met = MET_UNTAKEN;
        else if (resets > 0 || !rst_dec_n)
          met = MET_SAMPLED;
        else
          met = MET_NONE;

        // raise the next request at once, whatever the reset is doing
        read_register(ADDR_ID, ignored);
      end
      begin
        @(posedge cfg_req);
        request_time = $realtime + CFG_PERIOD_NS / 2.0;
        @(posedge clk_dec);
        while ($realtime + period_ns < request_time)
          @(posedge clk_dec);
        repeat (offset) @(posedge clk_dec);
        pulse_reset();
        if (gap >= 0) begin
          repeat (gap) @(posedge clk_dec);
          pulse_reset();
        end
      end
    join
    if (read_rise < request_time - 0.001 || read_rise > request_time + 0.001)
      fail($sformatf("request level rises at %0.3f ns, not at %0.3f ns as the reset was placed", read_rise,
                     request_time));
    judge(address, met, taken_after_reset, reply, read_take);
    case_cleared = cleared;
  endtask

  // Sweep the reset over every clk_dec edge from the request's rise
  task automatic sweep(input logic [7:0] address, input int gap);
    int counts [5];
    int met;
    bit level_high;
    int level_count = 0;
    bit clear_due;
    int case_cleared;
    int total_cleared = 0;
    counts = '{0, 0, 0, 0, 0};
    for (int offset = 0; offset < OFFSETS; offset++) begin
      case_name = $sformatf("%s, reset after edge %0d of the request%s", kind_name(address), offset,
                            gap >= 0 ? $sformatf(", again %0d edges after its release", gap) : "");
      reset_case(address, offset, gap, met, level_high, clear_due, case_cleared);
      counts[met]++;
      level_count += level_high;
      total_cleared += case_cleared;
      if (clear_due && case_cleared == 0)
        fail("no reply after the settle count cleared the read's data");
    end
    $display("regs_reset: %s, %s: %0d offsets, %0d not taken, %0d in the table access, %0d after the data were loaded (%0d with the reply level high), %0d after the port sampled, %0d after the acknowledge, %0d cleared by the settle-count reply",
             kind_name(address), gap >= 0 ? $sformatf("two resets %0d edges apart", gap) : "one reset", OFFSETS,
             counts[MET_UNTAKEN], counts[MET_IN_TABLE], counts[MET_LOADED], level_count, counts[MET_SAMPLED],
             counts[MET_NONE], total_cleared);

    // Fail a sweep whose offsets miss a case
    if (counts[MET_LOADED] == 0)
      fail($sformatf("%s sweep has no reset after the data were loaded", kind_name(address)));
    if (gap < 0 && (counts[MET_UNTAKEN] == 0 || counts[MET_SAMPLED] == 0))
      fail($sformatf("%s sweep misses the reset before the access or after the port sampled", kind_name(address)));
    sweep_cleared += total_cleared;
  endtask

  // Read raised during the reset (edges < 0) or at a clk_cfg edge after the pin rises
  task automatic release_case(input logic [7:0] address, input int edges);
    logic [31:0] reply;
    case_name = edges < 0 ? $sformatf("%s raised during the reset", kind_name(address)) :
                            $sformatf("%s raised %0d clk_cfg edges after the release", kind_name(address), edges);
    prepare(address);
    fork
      begin
        @(posedge clk_dec);
        pulse_reset();
      end
      begin
        if (edges < 0) begin
          @(negedge rst_dec_n);
          @(posedge clk_cfg);
        end else begin
          @(posedge rst_dec_n);
          repeat (edges) @(posedge clk_cfg);
        end
        access(1'b0, address, 32'd0, reply);
      end
    join
    if (resets != 1 || met_after_take)
      fail("the read was met by the reset");
    judge(address, MET_UNTAKEN, 1'b1, reply, take_time);
  endtask

  task automatic finish_run;
    $display("regs_reset: %0d replies after the settle count, %0d of them cleared nonzero data", settle_replies,
             sweep_cleared);
    if (sweep_cleared == 0)
      fail("no reply after the settle count cleared a nonzero reply");
    $display("regs_reset: %0d failures", failures);
    if (failures == 0)
      $display("REGS RESET PASS");
    else
      $display("REGS RESET FAIL");
    $finish;
  endtask

  initial begin
    wait (settings_ready);
    #(watchdog_us * 1us);
    fail($sformatf("time-out after %0d us", watchdog_us));
    finish_run();
  end

  // Sweeps
  localparam logic [7:0] KINDS [3] = '{ADDR_TBL_DATA, ADDR_CTRL, ADDR_ID};

  initial begin
    logic [31:0] value;

    for (int entry = 0; entry < 256; entry++) begin
      pair_model[entry] = 'x;
      boundary_model[entry] = 'x;
    end

    // start from both resets, with both clocks running
    wait (settings_ready);
    repeat (6) @(posedge clk_cfg);
    rst_dec_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (12) @(posedge clk_cfg);

    // load the entries that the reads return
    case_name = "table load";
    write_register(ADDR_TBL_ADDR, 32'h000);
    write_register(ADDR_TBL_DATA, PAIR_FIRST);
    write_register(ADDR_TBL_ADDR, {23'd0, READ_ENTRY});
    write_register(ADDR_TBL_DATA, READ_VALUE);
    write_register(ADDR_TBL_ADDR, {23'd0, READ_ENTRY});
    read_register(ADDR_TBL_DATA, value);
    if (value !== READ_VALUE)
      fail($sformatf("boundary-cost entry 39 reads %08h after the load", value));

    for (int kind = 0; kind < 3; kind++)
      sweep(KINDS[kind], -1);
    for (int kind = 0; kind < 3; kind++) begin
      sweep(KINDS[kind], 6);
      sweep(KINDS[kind], 15);
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int edges = -1; edges < 4; edges++)
        release_case(KINDS[kind], edges);
      $display("regs_reset: %s raised during a reset and 0 to 3 clk_cfg edges after its release: 5 cases",
               kind_name(KINDS[kind]));
    end

    finish_run();
  end

endmodule
