// Internal interface assertions

`timescale 1ns/1ps

// Check that pair-mask macros read only for a granted read
module salal_pair_store_checks (
  input       clk,
  input       rst_n,
  input       read_grant,
  input       read_valid,
  input [3:0] mem_men,
  input [3:0] mem_wen,
  input [3:0] mem_ren
);

  logic       armed = 1'b0;
  logic [3:0] read_one_ago = '0;
  logic [3:0] read_two_ago = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed = armed || rst_n === 1'b0;
      read_one_ago = '0;
      read_two_ago = '0;
    end else if (armed) begin
      for (int macro = 0; macro < 4; macro++) begin
        // check that the read follows a read start and meets no write
        if (mem_men[macro] === 1'b1 && mem_ren[macro] !== 1'b0 &&
            (read_grant !== 1'b1 || mem_wen[macro] !== 1'b0))
          $error("interface_check: pair-mask macro %0d read at %0.3f ns with no read started for it (grant %b, write %b)",
                 macro, $realtime, read_grant, mem_wen[macro]);

        // check that the read data is taken two edges later
        if (read_two_ago[macro] && read_valid !== 1'b1)
          $error("interface_check: pair-mask macro %0d read at %0.3f ns gave data that no read took",
                 macro, $realtime);
      end
      read_two_ago = read_one_ago;
      read_one_ago = mem_men & mem_ren;
    end
  end

endmodule

// Check that engine cells leave a clear with no pair held
module salal_engine_cell_checks (
  input clk,
  input rst_n,
  input clear,
  input paired_older
);

  logic armed = 1'b0;
  logic cleared = 1'b0;

  // The cell clock is gated and stops in reset, so arm at the reset itself, and read
  // the flag at the falling edge of the clearing pulse.
  always @(negedge rst_n)
    armed = 1'b1;

  always @(posedge clk)
    cleared = armed && rst_n === 1'b1 && clear === 1'b1;

  always @(negedge clk)
    if (cleared) begin
      if (paired_older !== 1'b0)
        $error("interface_check: %m: paired_older is %b at %0.3f ns after a clear", paired_older, $realtime);
      cleared = 1'b0;
    end

endmodule

// Check that cost rows open their clock gate only at a step into their subset
module salal_cost_row_checks #(
  parameter SLOTS  = 5,
  parameter SUBSET = 1
) (
  input             clk,
  input             rst_n,
  input             row_enable,
  input             step_load,
  input [SLOTS-1:0] step_slot
);

  localparam [SLOTS-1:0] MEMBERS = SUBSET;

  logic armed = 1'b0;
  logic step_into_row = 1'b0;

  // A step is loaded one edge before the rows take it.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed = armed || rst_n === 1'b0;
      step_into_row = 1'b0;
    end else if (armed) begin
      if (row_enable !== step_into_row)
        $error("interface_check: cost row %0d enable is %b at %0.3f ns, a step into its subset %s",
               SUBSET, row_enable, $realtime, step_into_row ? "is due" : "is not due");
      step_into_row = step_load === 1'b1 && (step_slot & MEMBERS) != '0;
    end
  end

endmodule

// Check residual queue words and the held-round limit
module salal_back_checks (
  input        clk,
  input        rst_n,
  input        cmp_valid,
  input        cmp_ready,
  input        cmp_marker,
  input [6:0]  cmp_det,
  input [5:0]  cmp_seq,
  input        round_emitted,
  input        round_space,
  input        rq_men,
  input        rq_wen,
  input [7:0]  rq_addr,
  input [31:0] rq_din
);

  localparam int HELD_LIMIT = 62;

  logic [6:0] entry_det [0:255];
  logic [5:0] entry_seq [0:255];
  logic [255:0] entry_known = '0;
  logic [7:0] next_entry = '0;
  int held = 0;
  int held_before = 0;
  logic space_due = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed = armed || rst_n === 1'b0;
      entry_known = '0;
      next_entry = '0;
      held = 0;
      held_before = 0;
      space_due = 1'b0;
    end else if (armed) begin
      // check every queue write against the defect that took its entry
      if (rq_men === 1'b1 && rq_wen === 1'b1) begin
        if (!entry_known[rq_addr])
          $error("interface_check: residual queue word at entry %0d written at %0.3f ns names no defect",
                 rq_addr, $realtime);
        else if (rq_din[12:6] !== entry_det[rq_addr] || rq_din[5:0] !== entry_seq[rq_addr])
          $error("interface_check: residual queue word at entry %0d written at %0.3f ns carries detector %0d of round %0d, the defect is detector %0d of round %0d",
                 rq_addr, $realtime, rq_din[12:6], rq_din[5:0], entry_det[rq_addr], entry_seq[rq_addr]);
      end

      // record defects in the order they take queue entries
      if (cmp_valid === 1'b1 && cmp_ready === 1'b1 && cmp_marker === 1'b0) begin
        entry_det[next_entry] = cmp_det;
        entry_seq[next_entry] = cmp_seq;
        entry_known[next_entry] = 1'b1;
        next_entry = next_entry + 8'd1;
      end

      // check round_space one edge behind the count of held rounds
      // round_emitted rises one edge after commit frees its round, so that round
      // leaves the count here, and this edge's marker counts from the next edge.
      if (round_space !== space_due)
        $error("interface_check: round_space is %b at %0.3f ns with %0d rounds held in the cycle before",
               round_space, $realtime, held_before);
      held_before = held - (round_emitted === 1'b1);
      space_due = held_before < HELD_LIMIT;
      held = held_before + (cmp_valid === 1'b1 && cmp_ready === 1'b1 && cmp_marker === 1'b1);
    end
  end

endmodule

// Check that the register reply changes only when a reply is produced
module salal_regs_checks (
  input        clk,
  input        rst_n,
  input        access,
  input        is_table,
  input        tbl_done,
  input        reply_again,
  input [31:0] reply_data
);

  logic        armed = 1'b0;
  logic        in_table = 1'b0;
  logic        reply_due = 1'b0;
  logic [31:0] last_reply;
  string       last_access = "no access";

  // end a table access at the reset itself
  always @(negedge rst_n)
    in_table = 1'b0;

  // The reply has no reset and must hold through a clk_dec reset, so judge it in
  // reset as well, once the first reset has been seen.
  always @(posedge clk) begin
    if (armed && !reply_due && reply_data !== last_reply)
      $error("interface_check: register reply data changed from %h to %h at %0.3f ns with no reply due (%s)",
             last_reply, reply_data, $realtime, last_access);
    armed = armed || rst_n === 1'b0;
    last_reply = reply_data;

    // record which reply this edge produces
    if (rst_n !== 1'b1) begin
      in_table = 1'b0;
      reply_due = 1'b0;
      last_access = "in reset";
    end else if (in_table) begin
      reply_due = tbl_done === 1'b1;
      last_access = reply_due ? "table access ended" : "table access in progress";
      in_table = !reply_due;
    end else if (access === 1'b1) begin
      reply_due = is_table === 1'b0;
      last_access = reply_due ? "register access" : "table access started";
      in_table = !reply_due;
    end else begin
      reply_due = reply_again === 1'b1;
      last_access = reply_due ? "reply of 0 after the settle count" : "no access";
    end
  end

endmodule

bind salal_pair_store salal_pair_store_checks u_interface_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_grant (read_grant),
  .read_valid (read_valid),
  .mem_men    (mem_men),
  .mem_wen    (mem_wen),
  .mem_ren    (mem_ren)
);

bind salal_engine_cell salal_engine_cell_checks u_interface_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .clear        (clear),
  .paired_older (paired_older)
);

// Take the step from the matcher's load port, not from the row's registered copy
bind salal_cost_row salal_cost_row_checks #(
  .SLOTS  (SLOTS),
  .SUBSET (SUBSET)
) u_interface_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .row_enable (row_enable),
  .step_load  (salal_matcher.load),
  .step_slot  (salal_matcher.load_slot)
);

bind salal_back salal_back_checks u_interface_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .cmp_valid     (cmp_valid),
  .cmp_ready     (cmp_ready),
  .cmp_marker    (cmp_marker),
  .cmp_det       (cmp_det),
  .cmp_seq       (cmp_seq),
  .round_emitted (round_emitted),
  .round_space   (round_space),
  .rq_men        (rq_men),
  .rq_wen        (rq_wen),
  .rq_addr       (rq_addr),
  .rq_din        (rq_din)
);

bind salal_regs salal_regs_checks u_interface_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .access      (access),
  .is_table    (is_table),
  .tbl_done    (tbl_done),
  .reply_again (reply_again),
  .reply_data  (reply_reg)
);
