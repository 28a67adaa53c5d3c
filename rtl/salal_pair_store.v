// Pair-store port control

module salal_pair_store (
  input          clk,
  input          rst_n,
  input          scan_en,

  // row write from the engine
  input          write_valid,
  input  [5:0]   write_seq,
  input  [7:0]   write_round,
  input  [223:0] write_codes,

  // row read for the back half
  input          read_req,
  input  [5:0]   read_seq,
  output         read_grant,
  output         read_valid,
  output [223:0] read_codes,
  output [7:0]   read_round,

  // memory ports, one per macro
  output [3:0]   mem_men,
  output [3:0]   mem_wen,
  output [3:0]   mem_ren,
  output [23:0]  mem_addr,
  output [255:0] mem_din,
  input  [255:0] mem_rdata
);

  reg grant_reg;
  reg access_reg;
  reg valid_reg;

  // grant one read at a time when no row write needs the port
  wire read_busy  = grant_reg | access_reg | valid_reg;
  wire read_start = read_req & ~write_valid & ~read_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_reg  <= 1'b0;
      access_reg <= 1'b0;
      valid_reg  <= 1'b0;
    end else begin
      grant_reg  <= read_start;
      access_reg <= grant_reg;
      valid_reg  <= access_reg;
    end
  end

  // keep a copy of the controls beside each macro
  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : macros
      reg        men_reg;
      reg        wen_reg;
      reg        ren_reg;
      reg [5:0]  addr_reg;
      reg [63:0] din_reg;
      wire       address_clk;
      wire       row_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          men_reg <= 1'b0;
          wen_reg <= 1'b0;
          ren_reg <= 1'b0;
        end else begin
          men_reg <= write_valid | read_start;
          wen_reg <= write_valid;
          ren_reg <= read_start;
        end
      end

      salal_clock_gate u_gate_address (
        .clk       (clk),
        .enable    (write_valid | read_start),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
      );

      always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
          addr_reg <= 6'd0;
        end else begin
          addr_reg <= write_valid ? write_seq : read_seq;
        end
      end

      // row data needs no reset, as it reaches the macro only with a write
      salal_clock_gate u_gate_row (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        din_reg <= {write_round, write_codes[56*macro+55:56*macro]};
      end

      assign mem_men[macro]                 = men_reg;
      assign mem_wen[macro]                 = wen_reg;
      assign mem_ren[macro]                 = ren_reg;
      assign mem_addr[6*macro+5:6*macro]    = addr_reg;
      assign mem_din[64*macro+63:64*macro]  = din_reg;
      assign read_codes[56*macro+55:56*macro] = mem_rdata[64*macro+55:64*macro];
    end
  endgenerate

  assign read_grant = grant_reg;
  assign read_valid = valid_reg;
  assign read_round = mem_rdata[63:56];

endmodule
