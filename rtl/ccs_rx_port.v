// Receive port
module ccs_rx_port #(
  parameter PORT = 0
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_n,
  input  wire         scan_enable,
  input  wire [1:0]   phase,
  input  wire         enable,

  input  wire         rx_valid,
  output wire         rx_ready,
  input  wire [255:0] rx_data,
  input  wire [7:0]   rx_slot,
  input  wire [1:0]   rx_beat,

  output wire         write_enable,
  output wire [7:0]   write_slot,
  output wire [255:0] write_data,

  output wire         arrive_valid,
  output wire [7:0]   arrive_slot,

  output wire         order_error
);

  localparam [1:0] OFFSET = PORT;

  // Beat taken this cycle is written next cycle, into the pair owned then
  wire [1:0] take_beat = phase + 2'd1 - OFFSET;

  reg ready;
  reg streaming;

  wire taken = rx_valid & ready;
  wire first_taken = taken & enable & (take_beat == 2'd0);
  wire streaming_next = first_taken | (streaming & (take_beat != 2'd3));

  // Ready for beat 0 once in four cycles, then for the three beats
  // that follow a beat 0; always ready, dropping beats, until enabled
  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      streaming <= 1'b0;
    end else begin
      ready <= ~enable | (take_beat == 2'd3) | streaming_next;
      streaming <= streaming_next;
    end
  end

  assign rx_ready = ready & reset_n;

  // Capture every cycle that ready is high
  wire         capture_clk;
  reg  [255:0] capture_data;
  reg  [7:0]   capture_slot;
  reg  [1:0]   capture_beat;
  reg          capture_valid;
  reg          capture_expected;
  reg  [1:0]   capture_pair;

  ccs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ready | reset),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (reset) begin
      capture_data <= 256'd0;
      capture_slot <= 8'd0;
      capture_beat <= 2'd0;
    end else begin
      capture_data <= rx_data;
      capture_slot <= rx_slot;
      capture_beat <= rx_beat;
    end
  end

  wire expected = enable & ready & ((take_beat == 2'd0) | streaming);

  always @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_expected <= 1'b0;
      capture_pair <= 2'd0;
    end else begin
      capture_valid <= taken & expected;
      capture_expected <= expected & (take_beat != 2'd0);
      capture_pair <= take_beat;
    end
  end

  // Write the beat; beats 1 to 3 go to beat 0's slot
  reg [7:0] chunk_slot;
  wire      first_write = capture_valid & (capture_pair == 2'd0);

  always @(posedge clk) begin
    if (reset)
      chunk_slot <= 8'd0;
    else if (first_write)
      chunk_slot <= capture_slot;
  end

  assign write_enable = capture_valid;
  assign write_slot = (capture_pair == 2'd0) ? capture_slot : chunk_slot;
  assign write_data = capture_data;
  assign arrive_valid = first_write;
  assign arrive_slot = capture_slot;

  // Beat order check
  wire first_wrong = first_write & (capture_beat != 2'd0);
  wire later_wrong = capture_expected & (~capture_valid | (capture_beat != capture_pair) | (capture_slot != chunk_slot));

  assign order_error = first_wrong | later_wrong;

endmodule
