// Memory of 256 x 32

module salal_sram_256x32 (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          men,
  input          wen,
  input          ren,
  input  [7:0]   addr,
  input  [31:0]  din,
  output [31:0]  rdata
);

  wire [31:0]  macro_dout;
  reg          read_pending;
  wire         read_data_clk;
  reg  [31:0]  read_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // note each read taken by the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= men & ren;
    end
  end

  // capture read data one edge after the access
  salal_clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= {32{1'b0}};
    end else begin
      read_data <= macro_dout;
    end
  end

  assign rdata = read_data;

endmodule
