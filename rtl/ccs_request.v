// Request issue
module ccs_request (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_n,
  input  wire        scan_enable,

  input  wire        grant_valid,
  input  wire [5:0]  grant_step,
  input  wire [7:0]  grant_remaining,
  input  wire [1:0]  grant_class,
  input  wire        grant_dir,
  input  wire [2:0]  grant_peer,
  input  wire [7:0]  grant_slot,

  output wire [5:0]  lookup_step,
  input  wire [5:0]  lookup_comm,
  input  wire [7:0]  lookup_chunks,
  input  wire [26:0] lookup_end,

  output wire        granted,
  output wire        table_write_valid,
  output wire [7:0]  table_write_slot,
  output wire [51:0] table_write_header,
  output wire        link_insert_valid,
  output wire        dma_insert_valid,
  output wire [7:0]  insert_slot,
  output wire [1:0]  insert_class,

  output wire        dma_rd_valid,
  input  wire        dma_rd_ready,
  output wire [26:0] dma_rd_addr,
  output wire [7:0]  dma_rd_slot,

  output wire        link_req_valid,
  input  wire        link_req_ready,
  output wire [2:0]  link_req_peer,
  output wire [5:0]  link_req_comm,
  output wire [5:0]  link_req_step,
  output wire [7:0]  link_req_chunk,
  output wire [1:0]  link_req_class,
  output wire [7:0]  link_req_slot
);

  // Register the grant
  reg       grant_valid_q;
  reg [5:0] grant_step_q;
  reg [7:0] grant_remaining_q;
  reg [1:0] grant_class_q;
  reg       grant_dir_q;
  reg [2:0] grant_peer_q;
  reg [7:0] grant_slot_q;

  always @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= 1'b0;
      grant_step_q <= 6'd0;
      grant_remaining_q <= 8'd0;
      grant_class_q <= 2'd0;
      grant_dir_q <= 1'b0;
      grant_peer_q <= 3'd0;
      grant_slot_q <= 8'd0;
    end else begin
      grant_valid_q <= grant_valid;
      grant_step_q <= grant_step;
      grant_remaining_q <= grant_remaining;
      grant_class_q <= grant_class;
      grant_dir_q <= grant_dir;
      grant_peer_q <= grant_peer;
      grant_slot_q <= grant_slot;
    end
  end

  // Chunk index and address, counted back from the step's end
  wire [7:0]  chunk_index = lookup_chunks - grant_remaining_q;
  wire [26:0] chunk_addr = lookup_end - {19'd0, grant_remaining_q};
  wire [51:0] header = {chunk_addr, chunk_index, grant_peer_q, grant_class_q, lookup_comm, grant_step_q};

  assign lookup_step = grant_step_q;
  assign granted = grant_valid_q;

  // Queue the chunk on its send port
  assign link_insert_valid = grant_valid_q & ~grant_dir_q;
  assign dma_insert_valid = grant_valid_q & grant_dir_q;
  assign insert_slot = grant_slot_q;
  assign insert_class = grant_class_q;

  // Chunk table write one cycle later
  reg        table_valid;
  reg [7:0]  table_slot;
  reg [51:0] table_header;

  always @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      table_slot <= 8'd0;
      table_header <= 52'd0;
    end else begin
      table_valid <= grant_valid_q;
      table_slot <= grant_slot_q;
      table_header <= header;
    end
  end

  assign table_write_valid = table_valid;
  assign table_write_slot = table_slot;
  assign table_write_header = table_header;

  // Request ports
  wire [34:0] dma_out;
  wire [32:0] link_out;

  ccs_request_queue #(.WIDTH(35)) u_dma_queue (
    .clk         (clk),
    .reset       (reset),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .push_valid  (grant_valid_q & ~grant_dir_q),
    .push_data   ({chunk_addr, grant_slot_q}),
    .out_valid   (dma_rd_valid),
    .out_ready   (dma_rd_ready),
    .out_data    (dma_out)
  );

  ccs_request_queue #(.WIDTH(33)) u_link_queue (
    .clk         (clk),
    .reset       (reset),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .push_valid  (grant_valid_q & grant_dir_q),
    .push_data   ({grant_peer_q, lookup_comm, grant_step_q, chunk_index, grant_class_q, grant_slot_q}),
    .out_valid   (link_req_valid),
    .out_ready   (link_req_ready),
    .out_data    (link_out)
  );

  assign dma_rd_addr = dma_out[34:8];
  assign dma_rd_slot = dma_out[7:0];
  assign link_req_peer = link_out[32:30];
  assign link_req_comm = link_out[29:24];
  assign link_req_step = link_out[23:18];
  assign link_req_chunk = link_out[17:10];
  assign link_req_class = link_out[9:8];
  assign link_req_slot = link_out[7:0];

endmodule
