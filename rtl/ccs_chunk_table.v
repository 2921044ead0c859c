// Chunk table
module ccs_chunk_table (
  input  wire        clk,
  input  wire        reset,

  input  wire        write_valid,
  input  wire [7:0]  write_slot,
  input  wire [51:0] write_header,

  input  wire        link_read_valid,
  input  wire [7:0]  link_read_slot,
  input  wire        dma_read_valid,
  input  wire [7:0]  dma_read_slot,

  output wire [51:0] read_header,
  output wire        read_error,
  output wire [7:0]  read_slot
);

  // Word: header, spare bits, parity over the word and the slot
  wire [62:0] write_body = {11'd0, write_header};
  wire [63:0] write_word = {^{write_body, write_slot}, write_body};

  // The send ports start chunks in different phases, so one read
  // port per macro serves both
  wire       read_valid = link_read_valid | dma_read_valid;
  wire [7:0] read_address = link_read_valid ? link_read_slot : dma_read_slot;

  wire [63:0] low_data;
  wire [63:0] high_data;

  ccs_rf_128x64 u_chunk_mem0 (
    .clk           (clk),
    .read_enable   (read_valid & ~read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (low_data),
    .write_enable  (write_valid & ~write_slot[7]),
    .write_address (write_slot[6:0]),
    .write_data    (write_word)
  );

  ccs_rf_128x64 u_chunk_mem1 (
    .clk           (clk),
    .read_enable   (read_valid & read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (high_data),
    .write_enable  (write_valid & write_slot[7]),
    .write_address (write_slot[6:0]),
    .write_data    (write_word)
  );

  // Check the word in the cycle after the read
  reg       pending;
  reg [7:0] pending_slot;

  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_slot <= 8'd0;
    end else begin
      pending <= read_valid;
      pending_slot <= read_address;
    end
  end

  wire [63:0] word = pending_slot[7] ? high_data : low_data;

  assign read_header = word[51:0];
  assign read_error = pending & (^{word, pending_slot});
  assign read_slot = pending_slot;

endmodule
