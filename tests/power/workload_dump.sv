// Workload activity dump

`timescale 1ns/1ps

module workload_dump;

  string dump_file = "workload.vcd";

  // Dump the block from the first accepted beat to the end of the run
  initial begin
    void'($value$plusargs("vcd=%s", dump_file));
    @(posedge salal_tb.clk_dec iff (salal_tb.syn_valid === 1'b1 && salal_tb.syn_ready === 1'b1));
    $dumpfile(dump_file);
    $dumpvars(0, salal_tb.dut);
    $display("workload: dump from the first beat at %0t into %s", $time, dump_file);
  end

  final
    $display("workload: dump ends at %0t", $time);

endmodule

bind salal_tb workload_dump u_workload_dump ();
