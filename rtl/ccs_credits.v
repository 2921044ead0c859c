// Credit counters
module ccs_credits (
  input  wire        clk,
  input  wire        reset,
  input  wire        enable,

  input  wire        credit_valid,
  input  wire [2:0]  credit_peer,
  input  wire [1:0]  credit_class,
  input  wire        dma_credit_valid,
  input  wire [1:0]  dma_credit_class,

  input  wire        write_valid,
  input  wire [5:0]  write_index,
  input  wire [7:0]  write_value,

  input  wire [35:0] grant_onehot,

  input  wire [5:0]  read_index,
  output wire [15:0] read_data,

  output wire [35:0] available,
  output wire [35:0] initial_zero
);

  // Register the returns at the port
  reg       peer_return;
  reg [2:0] peer_return_peer;
  reg [1:0] peer_return_class;
  reg       local_return;
  reg [1:0] local_return_class;

  always @(posedge clk) begin
    if (reset) begin
      peer_return <= 1'b0;
      peer_return_peer <= 3'd0;
      peer_return_class <= 2'd0;
      local_return <= 1'b0;
      local_return_class <= 2'd0;
    end else begin
      peer_return <= credit_valid;
      peer_return_peer <= credit_peer;
      peer_return_class <= credit_class;
      local_return <= dma_credit_valid;
      local_return_class <= dma_credit_class;
    end
  end

  // Returns count only once the block is enabled
  wire [5:0] peer_index  = {1'b0, peer_return_peer, peer_return_class};
  wire [5:0] local_index = {4'd8, local_return_class};

  // Buses padded to 64 counters so that every read index is defined
  wire [8*64-1:0] initial_bus;
  wire [8*64-1:0] count_bus;

  assign initial_bus[8*64-1:8*36] = {8*28{1'b0}};
  assign count_bus[8*64-1:8*36] = {8*28{1'b0}};

  genvar k;
  generate
    for (k = 0; k < 36; k = k + 1) begin : g_counter
      reg  [7:0] initial_count;
      reg  [7:0] count;
      reg        nonzero;
      wire       returned = enable & ((peer_return & (peer_index == k)) | (local_return & (local_index == k)));
      wire [7:0] with_return = count + {7'd0, returned};
      wire [7:0] with_grant  = returned ? count : count - 8'd1;

      // The grant is late in the cycle, so it only selects between the two sums
      always @(posedge clk) begin
        if (reset) begin
          initial_count <= 8'd0;
          count <= 8'd0;
          nonzero <= 1'b0;
        end else if (write_valid && write_index == k) begin
          initial_count <= write_value;
          count <= write_value;
          nonzero <= write_value != 8'd0;
        end else if (grant_onehot[k]) begin
          count <= with_grant;
          nonzero <= with_grant != 8'd0;
        end else begin
          count <= with_return;
          nonzero <= with_return != 8'd0;
        end
      end

      assign initial_zero[k] = initial_count == 8'd0;
      assign available[k] = nonzero;
      assign initial_bus[8*k +: 8] = initial_count;
      assign count_bus[8*k +: 8] = count;
    end
  endgenerate

  // Register read for the configuration port
  assign read_data = {count_bus[8*read_index +: 8], initial_bus[8*read_index +: 8]};

endmodule
