// Register port, clk_cfg side

module salal_cfg_port (
  input         clk,
  input         rst_n,
  input         scan_en,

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

  localparam [1:0] PORT_DRAIN = 2'd0;
  localparam [1:0] PORT_IDLE  = 2'd1;
  localparam [1:0] PORT_WAIT  = 2'd2;
  localparam [1:0] PORT_ACK   = 2'd3;

  localparam [2:0] DRAIN_EDGES = 3'd7;

  reg  [1:0]  state;
  reg  [2:0]  quiet_count;
  reg         request_reg;
  reg         we_reg;
  reg  [7:0]  addr_reg;
  reg  [31:0] wdata_reg;
  reg         ack_reg;
  reg  [31:0] rdata_reg;

  wire done_sync;
  wire request_clk;
  wire reply_clk;

  salal_sync #(.WIDTH(1)) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reply_done),
    .q     (done_sync)
  );

  wire launch = (state == PORT_IDLE) & cfg_req & ~done_sync;
  wire reply  = (state == PORT_WAIT) & done_sync;

  // step the handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= PORT_DRAIN;
      quiet_count <= 3'd0;
      request_reg <= 1'b0;
      ack_reg     <= 1'b0;
    end else begin
      request_reg <= launch | (request_reg & ~((state == PORT_WAIT) & done_sync));
      case (state)
        // Wait after a reset until the reply has been low for eight edges, because
        // the clk_dec side may still finish a request that the reset cut off.
        PORT_DRAIN: begin
          if (done_sync) begin
            quiet_count <= 3'd0;
          end else if (quiet_count == DRAIN_EDGES) begin
            state <= PORT_IDLE;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end
        // Start only once the last reply has fallen.
        PORT_IDLE: begin
          if (launch) begin
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_sync) begin
            ack_reg     <= 1'b1;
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

  // take the reply data with the acknowledge
  salal_clock_gate u_gate_reply (
    .clk       (clk),
    .enable    (reply),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_reg <= 32'd0;
    end else begin
      rdata_reg <= reply_data;
    end
  end

  // hold the request fields for clk_dec
  // These registers have no reset, so that a clk_cfg reset never changes
  // fields that clk_dec may be capturing.
  salal_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    we_reg    <= cfg_we;
    addr_reg  <= cfg_addr;
    wdata_reg <= cfg_wdata;
  end

  assign cfg_ack       = ack_reg;
  assign cfg_rdata     = rdata_reg;
  assign request       = request_reg;
  assign request_we    = we_reg;
  assign request_addr  = addr_reg;
  assign request_wdata = wdata_reg;

endmodule
