// Register port crossing check

`timescale 1ns/1ps

module crossing_tb;

  localparam int SLOTS = 5;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int MAX_REQUESTS = 20000;
  localparam int TABLE_ENTRIES = 32;
  localparam int SHOWN_FAILURES = 20;
  localparam int HISTORY = 48;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS   = 8'h02;
  localparam logic [7:0] ADDR_TBL_ADDR = 8'h06;
  localparam logic [7:0] ADDR_TBL_DATA = 8'h07;

  localparam logic [1:0] PORT_WAIT = 2'd2;

  // Run settings
  int seed = 1;
  int requests = 5000;
  int reset_percent = 40;
  int fast_percent = 60;
  real period_ns = 7.14;
  bit settings_ready = 1'b0;

  logic [31:0] random_state;

  function automatic int unsigned draw(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic longint common_divisor(input longint first, input longint second);
    while (second != 0) begin
      longint rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // Clocks
  // The phases are drawn so that no clk_dec edge ever meets a clk_cfg edge. They are offset by half the step on
  // which the edges of the two clocks could meet, 10 ps at 7.14 ns and 1 ps at 6.666 ns.
  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  longint dec_phase_ps;
  longint cfg_phase_ps;

  initial begin
    longint period_ps;
    longint step_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("requests=%d", requests))
      requests = 5000;
    if (!$value$plusargs("reset_percent=%d", reset_percent))
      reset_percent = 40;
    if (!$value$plusargs("fast_percent=%d", fast_percent))
      fast_percent = 60;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    if (requests > MAX_REQUESTS - 100)
      requests = MAX_REQUESTS - 100;
    random_state = 32'h9E3779B9 ^ seed;
    void'(draw(2));

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    step_ps = common_divisor(period_ps, longint'(CFG_PERIOD_NS * 1000.0));
    dec_phase_ps = 1000 + draw(period_ps);
    cfg_phase_ps = dec_phase_ps + step_ps * draw(20000 / step_ps) + step_ps / 2;
    $display("crossing: seed %0d, clk_dec %0.3f ns from %0d ps, clk_cfg %0.1f ns from %0d ps, %0d requests",
             seed, period_ns, dec_phase_ps, CFG_PERIOD_NS, cfg_phase_ps, requests);
    settings_ready = 1'b1;
  end

  initial begin
    wait (settings_ready);
    #(dec_phase_ps * 1ps);
    forever #(period_ns / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    wait (settings_ready);
    #(cfg_phase_ps * 1ps);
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

  // Recent edges of both clocks
  string history [0:HISTORY-1];
  int history_count = 0;

  task automatic note(input string line);
    history[history_count % HISTORY] = $sformatf("%10.3f %s", $realtime, line);
    history_count++;
  endtask

  // Failures by rule
  localparam int RULES = 9;
  localparam string RULE_NAMES [RULES] = '{
    "access carried out twice",
    "access carried out with other fields",
    "reply taken for another request",
    "reply data differ from the access",
    "reply level rises after the port finished",
    "reply to an access never carried out",
    "table write not selected or not due",
    "held data change under a synchronizer",
    "handshake stalls"
  };
  int failures = 0;
  int rule_failures [RULES];

  task automatic fail(input int rule, input string message);
    failures++;
    rule_failures[rule]++;
    if (failures <= SHOWN_FAILURES)
      $display("crossing: FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 1) begin
      $display("crossing: edges before it, as sampled at each edge");
      for (int line = history_count - HISTORY; line < history_count; line++)
        if (line >= 0)
          $display("crossing:   %s", history[line % HISTORY]);
    end
  endtask

  // Requests as the port launched them, counted from 1
  int launched = 0;
  logic request_write [0:MAX_REQUESTS];
  logic [7:0] request_address [0:MAX_REQUESTS];
  logic [31:0] request_data [0:MAX_REQUESTS];
  int carried [0:MAX_REQUESTS];
  logic [31:0] access_reply [0:MAX_REQUESTS];
  logic [31:0] taken_reply [0:MAX_REQUESTS];
  bit replied [0:MAX_REQUESTS];
  bit reply_known [0:MAX_REQUESTS];

  // Registers as the host must see them
  logic [1:0] model_control = 2'd0;
  logic [8:0] model_address = 9'd0;
  bit model_selected = 1'b0;
  logic [31:0] pair_model [0:255];
  logic [15:0] boundary_model [0:255];

  // Table write on its way to the memory
  bit landing_due = 1'b0;
  logic [8:0] landing_entry;
  logic [31:0] landing_data;
  int landing_id;

  // Cases that the run reached
  int resets = 0;
  int resets_in_disagreement = 0;
  int taken_sync_only = 0;
  int resets_taken = 0;
  int rise_sync_first = 0;
  int rise_level_first = 0;
  int fall_sync_first = 0;
  int fall_level_first = 0;
  int replies_again = 0;
  int replies_again_late = 0;
  int landings = 0;
  int fast_launches = 0;

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      ADDR_ID:       return 32'h5A1A0100 | SLOTS;
      ADDR_CTRL:     return {30'd0, model_control};
      ADDR_STATUS:   return 32'h8;
      ADDR_TBL_ADDR: return {23'd0, model_address};
      default:       return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] table_value(input logic [8:0] entry);
    if (entry[8])
      return {16'd0, boundary_model[entry[7:0]]};
    return pair_model[entry[7:0]];
  endfunction

  // Apply an access that the clk_dec side carries out, and note the reply that it owes
  task automatic carry_out(input int id);
    logic we;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] reply;
    we = dut.u_regs.request_we;
    address = dut.u_regs.request_addr;
    data = dut.u_regs.request_wdata;
    carried[id]++;
    if (carried[id] > 1)
      fail(0, $sformatf("request %0d (%s %02h) carried out %0d times", id, we ? "write" : "read", address,
                        carried[id]));
    if (we !== request_write[id] || address !== request_address[id] || data !== request_data[id])
      fail(1, $sformatf("request %0d carried out as %b %02h %08h, launched as %b %02h %08h", id, we, address, data,
                        request_write[id], request_address[id], request_data[id]));

    if (address == ADDR_TBL_DATA) begin
      if (we && model_selected) begin
        if (landing_due)
          fail(6, $sformatf("table write of request %0d starts before that of request %0d landed", id, landing_id));
        landing_due = 1'b1;
        landing_entry = model_address;
        landing_data = data;
        landing_id = id;
        reply = 32'd0;
      end else begin
        reply = table_value(model_address);
      end
      model_address[7:0] = model_address[7:0] + 8'd1;
    end else if (we) begin
      if (address == ADDR_CTRL)
        model_control = data[1:0];
      if (address == ADDR_TBL_ADDR) begin
        model_address = data[8:0];
        model_selected = 1'b1;
      end
      reply = 32'd0;
    end else begin
      reply = register_value(address);
    end
    access_reply[id] = reply;
  endtask

  // Match a write that reaches a cost table with the one access that may store it
  task automatic land(input logic [8:0] entry, input logic [31:0] data);
    landings++;
    if (!landing_due)
      fail(6, $sformatf("table entry %03h written with %08h, but no selected TBL_DATA write is due", entry, data));
    else if (entry !== landing_entry || (entry[8] ? data[15:0] !== landing_data[15:0] : data !== landing_data))
      fail(6, $sformatf("table entry %03h written with %08h, but request %0d stores %08h at entry %03h", entry, data,
                        landing_id, landing_data, landing_entry));
    landing_due = 1'b0;
    if (entry[8])
      boundary_model[entry[7:0]] = data[15:0];
    else
      pair_model[entry[7:0]] = data;
  endtask

  // clk_dec side, on the values from before each edge
  int rise_id = 0;
  bit rise_again = 1'b0;
  bit done_before = 1'b0;
  int edge_id = 0;
  bit edge_again = 1'b0;
  bit edge_late = 1'b0;
  bit levels_high = 1'b0;

  always @(posedge clk_dec) begin
    logic sync_level;
    logic free_level;
    note($sformatf("clk_dec request %b sync %b level %b taken %b state %0d done %b in reset %b", dut.request,
                   dut.u_regs.request_sync, dut.u_regs.request_level, dut.u_regs.request_taken, dut.u_regs.state,
                   dut.u_regs.done_reg, ~dut.dec_rst_n));

    // Note a rise of the reply level at the last edge
    if (dut.u_regs.done_reg === 1'b1 && !done_before) begin
      rise_id = edge_id;
      rise_again = edge_again;
      if (edge_again) begin
        replies_again++;
        if (carried[edge_id] == 0)
          fail(5, $sformatf("request %0d answered as taken before a reset, but never carried out", edge_id));
      end
      if (edge_late)
        fail(4, $sformatf("reply level rises for request %0d after the register port finished it", edge_id));
    end
    done_before = dut.u_regs.done_reg === 1'b1;
    edge_id = launched;
    edge_again = dut.dec_rst_n === 1'b1 && dut.u_regs.reply_again === 1'b1;
    edge_late = dut.u_cfg_port.state !== PORT_WAIT;
    if (edge_again && edge_late)
      replies_again_late++;

    // Sort the cycles in which the two request synchronizers disagree
    sync_level = dut.u_regs.request_sync;
    free_level = dut.u_regs.request_level;
    if (dut.dec_rst_n === 1'b1) begin
      if (sync_level === 1'b1 && free_level === 1'b1)
        levels_high = 1'b1;
      else if (sync_level === 1'b0 && free_level === 1'b0)
        levels_high = 1'b0;
      else if (!levels_high && sync_level === 1'b1)
        rise_sync_first++;
      else if (!levels_high && free_level === 1'b1)
        rise_level_first++;
      else if (levels_high && sync_level === 1'b0)
        fall_sync_first++;
      else if (levels_high && free_level === 1'b0)
        fall_level_first++;
      if (sync_level === 1'b1 && free_level === 1'b0 && dut.u_regs.request_taken === 1'b1 && dut.u_regs.state == 2'd0)
        taken_sync_only++;
    end

    // Follow the accesses and the table writes
    if (dut.dec_rst_n === 1'b1 && dut.u_regs.access === 1'b1)
      carry_out(launched);
    if (dut.pc_men === 1'b1 && dut.pc_wen === 1'b1)
      land({1'b0, dut.pc_addr}, dut.pc_din);
    if (dut.bc_men === 1'b1 && dut.bc_wen === 1'b1)
      land({1'b1, dut.bc_addr}, {16'd0, dut.bc_din});

    // Clear the registers as the reset takes effect just after this edge
    if (dut.u_dec_reset.stage1 === 1'b0) begin
      if (dut.dec_rst_n === 1'b1) begin
        resets++;
        if (sync_level !== free_level)
          resets_in_disagreement++;
        if (dut.u_regs.request_taken === 1'b1 || dut.u_regs.access === 1'b1)
          resets_taken++;
      end
      model_control = 2'd0;
      model_address = 9'd0;
      model_selected = 1'b0;
      landing_due = 1'b0;
    end
  end

  // clk_cfg side: launches and the replies that the port takes
  always @(posedge clk_cfg) begin
    note($sformatf("clk_cfg port %0d done_sync %b cfg_req %b cfg_ack %b request %0d", dut.u_cfg_port.state,
                   dut.u_cfg_port.done_sync, cfg_req, cfg_ack, launched));
    if (rst_cfg_n === 1'b1 && dut.u_cfg_port.reply === 1'b1) begin
      if (launched == 0 || replied[launched]) begin
        fail(8, "register port takes a reply with no request open");
      end else if (rise_id != launched) begin
        fail(2, $sformatf("request %0d takes the reply that the clk_dec side raised for request %0d", launched,
                          rise_id));
        replied[launched] = 1'b1;
        reply_known[launched] = 1'b0;
      end else begin
        taken_reply[launched] = rise_again ? 32'd0 : access_reply[launched];
        replied[launched] = 1'b1;
        reply_known[launched] = 1'b1;
        if (dut.reply_data !== taken_reply[launched])
          fail(3, $sformatf("request %0d (%s %02h) takes reply data %08h, expected %08h", launched,
                            request_write[launched] ? "write" : "read", request_address[launched], dut.reply_data,
                            taken_reply[launched]));
      end
    end
    if (rst_cfg_n === 1'b1 && dut.u_cfg_port.launch === 1'b1) begin
      launched++;
      request_write[launched] = cfg_we;
      request_address[launched] = cfg_addr;
      request_data[launched] = cfg_wdata;
      carried[launched] = 0;
      replied[launched] = 1'b0;
    end
  end

  // Check that held data change only while both synchronizers of their qualifier hold 0
  bit traffic = 1'b0;

  always @(dut.reply_data)
    if (traffic && (dut.u_cfg_port.u_done_sync.stage1 !== 1'b0 || dut.u_cfg_port.u_done_sync.stage2 !== 1'b0))
      fail(7, $sformatf("reply data change to %08h while the port's reply synchronizer holds %b%b", dut.reply_data,
                        dut.u_cfg_port.u_done_sync.stage1, dut.u_cfg_port.u_done_sync.stage2));

  always @(dut.request_we or dut.request_addr or dut.request_wdata)
    if (traffic && (dut.u_regs.u_request_sync.stage1 !== 1'b0 || dut.u_regs.u_request_sync.stage2 !== 1'b0 ||
                    dut.u_regs.u_request_level.stage1 !== 1'b0 || dut.u_regs.u_request_level.stage2 !== 1'b0))
      fail(7, "request fields change while a request synchronizer holds a 1");

  // Host that may raise the next request at the first clk_cfg edge after it sees cfg_ack low
  bit host_fast = 1'b0;

  task automatic host_access(input logic we, input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    int id;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    if (host_fast)
      fast_launches++;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > 2000) begin
        fail(8, $sformatf("no acknowledge for request %0d", launched));
        finish_run();
      end
    end
    id = launched;
    if (reply_known[id] && cfg_rdata !== taken_reply[id])
      fail(3, $sformatf("request %0d (%s %02h) returns %08h on cfg_rdata, expected %08h", id, we ? "write" : "read",
                        address, cfg_rdata, taken_reply[id]));

    // hold the request a little at random, then release it
    if (draw(100) < 20)
      repeat (1 + draw(3)) @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > 2000) begin
        fail(8, $sformatf("acknowledge stuck high after request %0d", id));
        finish_run();
      end
    end
    host_fast = draw(100) < fast_percent;
    if (!host_fast)
      repeat (1 + draw(4)) @(negedge clk_cfg);
  endtask

  // Decoder reset around one request: after one of its edges, at any phase
  // The pin is held from 2.1 cycles on. The synchronizer then sees it low on at least two edges, as it can see a
  // pulse of the minimum three cycles whose fall settles late.
  initial begin
    wait (traffic);
    forever begin
      if (draw(100) >= reset_percent) begin
        @(negedge dut.request);
      end else begin
        case (draw(6))
          0: @(posedge dut.request);
          1: @(posedge dut.u_regs.request_sync);
          2: @(posedge dut.u_regs.done_reg);
          3: @(negedge dut.request);
          4: @(negedge dut.u_regs.request_level);
          default: @(negedge cfg_ack);
        endcase
        repeat (draw(2) ? draw(3) : draw(12)) @(posedge clk_dec);
        #((0.05 + 0.9 * draw(1000) / 1000.0) * period_ns);
        rst_dec_n = 1'b0;
        repeat (3 + (draw(2) ? draw(3) : draw(9))) @(posedge clk_dec);
        #((0.05 + 0.9 * draw(1000) / 1000.0) * period_ns);
        rst_dec_n = 1'b1;
        repeat (draw(4)) @(posedge clk_dec);
      end
    end
  end

  task automatic finish_run;
    $display("crossing: %0d requests, %0d decoder resets, %0d of them with a request taken", launched, resets,
             resets_taken);
    $display("crossing: cycles of a rising request with request_sync ahead %0d, request_level ahead %0d",
             rise_sync_first, rise_level_first);
    $display("crossing: cycles of a falling request with request_sync ahead %0d, request_level ahead %0d",
             fall_sync_first, fall_level_first);
    $display("crossing: resets taking effect while the two disagree %0d", resets_in_disagreement);
    $display("crossing: idle cycles with a taken request that request_sync shows high and request_level low %0d",
             taken_sync_only);
    $display("crossing: replies to a request taken before a reset %0d, %0d of them after the port finished",
             replies_again, replies_again_late);
    $display("crossing: %0d table writes landed, %0d requests raised at the first edge after cfg_ack fell",
             landings, fast_launches);
    for (int rule = 0; rule < RULES; rule++)
      if (rule_failures[rule] > 0)
        $display("crossing: %0d %s: %s", rule_failures[rule], rule_failures[rule] == 1 ? "failure" : "failures",
                 RULE_NAMES[rule]);
    if (failures == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL");
    $finish;
  endtask

  // Traffic
  initial begin
    logic [7:0] address;
    logic we;
    logic [31:0] data;
    int choice;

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
    @(negedge clk_cfg);

    // load the first entries of both tables
    $display("crossing: loading %0d entries of each cost table", TABLE_ENTRIES);
    host_access(1'b1, ADDR_TBL_ADDR, 32'h000);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++)
      host_access(1'b1, ADDR_TBL_DATA, {16'(draw(65536)), 16'(draw(65536))});
    host_access(1'b1, ADDR_TBL_ADDR, 32'h100);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++)
      host_access(1'b1, ADDR_TBL_DATA, {16'(draw(65536)), 16'(draw(65536))});

    // random accesses with decoder resets among them
    traffic = 1'b1;
    for (int count = 1; count <= requests; count++) begin
      choice = draw(100);
      we = draw(2);
      data = {16'(draw(65536)), 16'(draw(65536))};
      if (choice < 30)
        address = ADDR_TBL_DATA;
      else if (choice < 50)
        address = ADDR_TBL_ADDR;
      else if (choice < 95)
        address = draw(6);
      else
        address = 8'h08 + draw(8);
      if (address == ADDR_TBL_ADDR)
        data = {23'd0, draw(2) == 1, 4'd0, 4'(draw(16))};
      if (address == ADDR_CTRL)
        data = data & 32'hFFFFFFFB;
      host_access(we, address, data);
      if (count % 1000 == 0)
        $display("crossing: %0d of %0d requests, %0d decoder resets, %0d replies after a reset, %0d failures",
                 count, requests, resets, replies_again, failures);
    end
    traffic = 1'b0;
    repeat (40) @(posedge clk_cfg);
    finish_run();
  end

endmodule
