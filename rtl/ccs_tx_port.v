// Send port
module ccs_tx_port #(
  parameter PORT = 1
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_n,
  input  wire         scan_enable,
  input  wire [1:0]   phase,

  input  wire         insert_valid,
  input  wire [7:0]   insert_slot,
  input  wire [1:0]   insert_class,

  input  wire         arrive_valid,
  input  wire [7:0]   arrive_slot,

  output wire         read_enable,
  output wire [7:0]   read_slot,
  input  wire [255:0] read_data,

  output wire         header_read_valid,
  output wire [7:0]   header_read_slot,
  input  wire [51:0]  header_data,
  input  wire         header_error,

  output wire         tx_valid,
  output wire [255:0] tx_data,
  output wire [1:0]   tx_beat,
  output wire [51:0]  tx_header,

  output wire         start_valid,
  output wire [1:0]   start_class,
  output wire         leave_valid,
  output wire [5:0]   leave_step,
  output wire         return_valid,
  output wire [7:0]   return_slot,
  output wire [1:0]   return_class
);

  localparam [1:0] OFFSET = PORT;

  // Pair owned this cycle; a chunk is chosen in the cycle before pair 0
  wire [1:0] own_pair = phase - OFFSET;
  wire       choose = own_pair == 2'd3;

  // Granted chunks in grant order, place 0 the oldest
  reg [15:0] place_valid;
  reg [15:0] place_arrived;
  reg [7:0]  place_slot  [0:15];
  reg [1:0]  place_class [0:15];
  reg [4:0]  count;

  // Beat 0 written this cycle counts as arrived
  reg [15:0] arrived_now;
  reg [15:0] candidate;
  integer i;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      arrived_now[i] = place_arrived[i] | (arrive_valid & place_valid[i] & (place_slot[i] == arrive_slot));
      candidate[i] = choose & place_valid[i] & arrived_now[i];
    end
  end

  // Oldest candidate
  reg [3:0]  chosen;
  reg [15:0] shift;
  integer k;

  always @(*) begin
    chosen = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (candidate[k])
        chosen = k[3:0];
    end
    shift[0] = candidate[0];
    for (k = 1; k < 16; k = k + 1)
      shift[k] = shift[k-1] | candidate[k];
  end

  wire       remove = |candidate;
  wire [4:0] insert_place = count - {4'd0, remove};

  // Each place's upper neighbour, for closing the gap
  reg [15:0] above_valid;
  reg [15:0] above_arrived;
  reg [7:0]  above_slot  [0:15];
  reg [1:0]  above_class [0:15];
  integer a;

  always @(*) begin
    for (a = 0; a < 15; a = a + 1) begin
      above_valid[a] = place_valid[a+1];
      above_arrived[a] = arrived_now[a+1];
      above_slot[a] = place_slot[a+1];
      above_class[a] = place_class[a+1];
    end
    above_valid[15] = 1'b0;
    above_arrived[15] = 1'b0;
    above_slot[15] = 8'd0;
    above_class[15] = 2'd0;
  end

  // Close the gap behind the chosen place and append the new grant
  integer p;
  always @(posedge clk) begin
    if (reset) begin
      place_valid <= 16'd0;
      place_arrived <= 16'd0;
      for (p = 0; p < 16; p = p + 1) begin
        place_slot[p] <= 8'd0;
        place_class[p] <= 2'd0;
      end
      count <= 5'd0;
    end else begin
      for (p = 0; p < 16; p = p + 1) begin
        if (insert_valid && insert_place == p[4:0]) begin
          place_valid[p] <= 1'b1;
          place_arrived[p] <= 1'b0;
          place_slot[p] <= insert_slot;
          place_class[p] <= insert_class;
        end else if (shift[p]) begin
          place_valid[p] <= above_valid[p];
          place_arrived[p] <= above_arrived[p];
          place_slot[p] <= above_slot[p];
          place_class[p] <= above_class[p];
        end else begin
          place_arrived[p] <= arrived_now[p];
        end
      end
      count <= insert_place + {4'd0, insert_valid};
    end
  end

  assign start_valid = remove;
  assign start_class = place_class[chosen];

  // Read the chunk's four pairs, one per cycle
  reg       reading;
  reg [7:0] reading_slot;
  reg [1:0] reading_class;

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      reading_slot <= 8'd0;
      reading_class <= 2'd0;
    end else if (choose) begin
      reading <= remove;
      reading_slot <= place_slot[chosen];
      reading_class <= place_class[chosen];
    end
  end

  assign read_enable = reading;
  assign read_slot = reading_slot;
  assign header_read_valid = reading & (own_pair == 2'd0);
  assign header_read_slot = reading_slot;

  // Read data arrives in the next cycle
  reg       pending;
  reg [1:0] pending_beat;
  reg [7:0] pending_slot;
  reg [1:0] pending_class;

  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_beat <= 2'd0;
      pending_slot <= 8'd0;
      pending_class <= 2'd0;
    end else begin
      pending <= reading;
      pending_beat <= own_pair;
      pending_slot <= reading_slot;
      pending_class <= reading_class;
    end
  end

  // Output register
  wire         data_clk;
  reg  [255:0] out_data;
  reg          out_valid;
  reg  [1:0]   out_beat;
  reg  [51:0]  out_header;
  reg          out_header_bad;

  ccs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pending | reset),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (reset)
      out_data <= 256'd0;
    else
      out_data <= read_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_beat <= 2'd0;
      out_header <= 52'd0;
      out_header_bad <= 1'b0;
    end else begin
      out_valid <= pending;
      out_beat <= pending_beat;
      if (pending && pending_beat == 2'd0) begin
        out_header <= header_data;
        out_header_bad <= header_error;
      end
    end
  end

  assign tx_valid = out_valid & reset_n;
  assign tx_data = out_data;
  assign tx_beat = out_beat;
  assign tx_header = out_header;

  // Beat 3 is being registered: return the slot and count the chunk
  wire final_beat = pending & (pending_beat == 2'd3);

  assign leave_valid = final_beat & ~out_header_bad;
  assign leave_step = out_header[5:0];
  assign return_valid = final_beat;
  assign return_slot = pending_slot;
  assign return_class = pending_class;

endmodule
