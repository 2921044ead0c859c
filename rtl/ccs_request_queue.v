// Request port queue
module ccs_request_queue #(
  parameter WIDTH = 35
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             reset_n,
  input  wire             scan_enable,

  input  wire             push_valid,
  input  wire [WIDTH-1:0] push_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  // Sixteen places behind the output register
  reg  [3:0]        read_pointer;
  reg  [3:0]        write_pointer;
  reg  [4:0]        stored;
  wire [16*WIDTH-1:0] store_bus;

  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;

  wire store_empty = stored == 5'd0;
  wire load_output = ~out_valid_q | out_ready;
  wire from_store = load_output & ~store_empty;
  wire direct = load_output & store_empty & push_valid;
  wire to_store = push_valid & ~direct;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_place
      wire             gated_clk;
      reg  [WIDTH-1:0] data;

      ccs_clock_gate u_gate (
        .clk         (clk),
        .enable      ((to_store & (write_pointer == e)) | reset),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (reset)
          data <= {WIDTH{1'b0}};
        else
          data <= push_data;
      end

      assign store_bus[WIDTH*e +: WIDTH] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      stored <= 5'd0;
    end else begin
      if (from_store)
        read_pointer <= read_pointer + 4'd1;
      if (to_store)
        write_pointer <= write_pointer + 4'd1;
      stored <= stored + {4'd0, to_store} - {4'd0, from_store};
    end
  end

  // Output register, loaded when empty or when its request transfers
  always @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= {WIDTH{1'b0}};
    end else if (load_output) begin
      out_valid_q <= from_store | direct;
      if (from_store)
        out_data_q <= store_bus[WIDTH*read_pointer +: WIDTH];
      else if (direct)
        out_data_q <= push_data;
    end
  end

  assign out_valid = out_valid_q & reset_n;
  assign out_data = out_data_q;

endmodule
