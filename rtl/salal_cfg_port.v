// Register port, clk_cfg side

module salal_cfg_port (
  input         clk,
  input         rst_n,

  // host handshake
  input         cfg_req,
  output        cfg_ack,
  input         cfg_we,
  input  [7:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output [31:0] cfg_rdata,

  // held request into clk_dec
  output        request,
  output        request_we,
  output [7:0]  request_addr,
  output [31:0] request_wdata,

  // reply from clk_dec
  input         reply_done,
  input  [31:0] reply_data
);

  localparam [1:0] PORT_IDLE = 2'd0;
  localparam [1:0] PORT_WAIT = 2'd1;
  localparam [1:0] PORT_ACK  = 2'd2;

  reg  [1:0]  state;
  reg         request_reg;
  reg         we_reg;
  reg  [7:0]  addr_reg;
  reg  [31:0] wdata_reg;
  reg         ack_reg;
  reg  [31:0] rdata_reg;

  wire done_sync;

  salal_sync #(.WIDTH(1)) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reply_done),
    .q     (done_sync)
  );

  // step the handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= PORT_IDLE;
      request_reg <= 1'b0;
      we_reg      <= 1'b0;
      addr_reg    <= 8'd0;
      wdata_reg   <= 32'd0;
      ack_reg     <= 1'b0;
      rdata_reg   <= 32'd0;
    end else begin
      case (state)
        // Start only once the last reply has fallen, so that a reply left over
        // from before a reset is never taken for the new request.
        PORT_IDLE: begin
          if (cfg_req & ~done_sync) begin
            request_reg <= 1'b1;
            we_reg      <= cfg_we;
            addr_reg    <= cfg_addr;
            wdata_reg   <= cfg_wdata;
            state       <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_sync) begin
            request_reg <= 1'b0;
            ack_reg     <= 1'b1;
            rdata_reg   <= reply_data;
            state       <= PORT_ACK;
          end
        end
        default: begin
          if (~cfg_req & ~done_sync) begin
            ack_reg <= 1'b0;
            state   <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_ack       = ack_reg;
  assign cfg_rdata     = rdata_reg;
  assign request       = request_reg;
  assign request_we    = we_reg;
  assign request_addr  = addr_reg;
  assign request_wdata = wdata_reg;

endmodule
