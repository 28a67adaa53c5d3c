// Step log port

module salal_step_log #(
  parameter SLOTS = 5
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,

  // writes from the matcher
  input                         matcher_busy,
  input                         write_valid,
  input  [7:0]                  write_step,
  input  [3*(1<<(SLOTS-1))-1:0] write_word,

  // trace reads
  input                         read_request,
  input  [7:0]                  read_step,
  input  [SLOTS-2:0]            read_index,
  output                        read_valid,
  output [2:0]                  read_pointer,

  // back-pointer memory
  output                        bp_men,
  output                        bp_wen,
  output                        bp_ren,
  output [7:0]                  bp_addr,
  output [63:0]                 bp_din,
  input  [63:0]                 bp_rdata
);

  // sixteen pointers per word, so SLOTS = 6 takes two words per step
  localparam ENTRIES = 1 << (SLOTS - 1);
  localparam WORDS = (ENTRIES > 16) ? 2 : 1;
  localparam WORD_BITS = (ENTRIES > 16) ? 48 : 3 * ENTRIES;

  reg  [1:0]              write_pending;
  reg                     read_pending;
  reg  [7:0]              pending_step;
  reg  [SLOTS-2:0]        pending_index;
  reg  [SLOTS-2:0]        data_index;
  reg  [3:0]              entry_index;
  reg  [2:0]              read_stage;
  reg                     men_reg;
  reg                     wen_reg;
  reg                     ren_reg;
  reg  [7:0]              addr_reg;
  reg  [63:0]             din_reg;
  reg  [63:0]             word_part;
  reg  [7:0]              write_address;
  reg  [7:0]              read_address;
  wire                    read_wanted;
  wire                    read_issue;
  wire                    write_issue;
  wire [7:0]              wanted_step;
  wire [SLOTS-2:0]        wanted_index;
  wire                    pending_clk;
  wire                    write_data_clk;
  wire                    address_clk;
  wire                    index_clk;

  // writes go first, and no read passes a step still in the matcher
  assign write_issue = write_pending != 2'd0;
  assign read_wanted = read_request | read_pending;
  assign read_issue = read_wanted & ~write_issue & ~write_valid & ~matcher_busy;
  assign wanted_step = read_request ? read_step : pending_step;
  assign wanted_index = read_request ? read_index : pending_index;

  // place the word and pick the address
  always @* begin
    word_part = 64'd0;
    if (WORDS == 2 && write_pending == 2'd1) begin
      word_part[WORD_BITS-1:0] = write_word[3*ENTRIES-1 -: WORD_BITS];
      write_address = {write_step[6:0], 1'b1};
    end else begin
      word_part[WORD_BITS-1:0] = write_word[WORD_BITS-1:0];
      write_address = (WORDS == 2) ? {write_step[6:0], 1'b0} : write_step;
    end
    if (WORDS == 2) begin
      read_address = {wanted_step[6:0], wanted_index[SLOTS-2]};
    end else begin
      read_address = wanted_step;
    end
  end

  // count the words still to write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 2'd0;
    end else if (write_valid) begin
      write_pending <= WORDS[1:0];
    end else if (write_issue) begin
      write_pending <= write_pending - 2'd1;
    end
  end

  // hold a read that has to wait
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_wanted & ~read_issue;
    end
  end

  salal_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (read_request),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= 8'd0;
      pending_index <= {SLOTS-1{1'b0}};
    end else begin
      pending_step <= read_step;
      pending_index <= read_index;
    end
  end

  // memory controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_reg <= 1'b0;
      wen_reg <= 1'b0;
      ren_reg <= 1'b0;
    end else begin
      men_reg <= write_issue | read_issue;
      wen_reg <= write_issue;
      ren_reg <= read_issue;
    end
  end

  salal_clock_gate u_gate_write_data (
    .clk       (clk),
    .enable    (write_issue),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_reg <= 64'd0;
    end else begin
      din_reg <= word_part;
    end
  end

  salal_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (write_issue | read_issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_reg <= 8'd0;
    end else begin
      addr_reg <= write_issue ? write_address : read_address;
    end
  end

  // follow each read to its data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  salal_clock_gate u_gate_data_index (
    .clk       (clk),
    .enable    (read_issue),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_index <= {SLOTS-1{1'b0}};
    end else begin
      data_index <= wanted_index;
    end
  end

  always @* begin
    if (WORDS == 2) begin
      entry_index = data_index[3:0];
    end else begin
      entry_index = 4'd0;
      entry_index[SLOTS-2:0] = data_index;
    end
  end

  assign read_valid = read_stage[2];
  assign read_pointer = bp_rdata[entry_index*3 +: 3];

  assign bp_men = men_reg;
  assign bp_wen = wen_reg;
  assign bp_ren = ren_reg;
  assign bp_addr = addr_reg;
  assign bp_din = din_reg;

endmodule
