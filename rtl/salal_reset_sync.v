// Reset synchronizer

module salal_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  reg stage1;
  reg stage2;

  // sample the pin on both edges of the reset
  // Assertion is synchronized as well as release, so that every register of
  // the domain enters reset just after a clock edge and together.
  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // bypass in scan test so that the tester controls every reset
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
