// APB slave
module ccs_apb (
  input  wire        pclk,
  input  wire        reset,
  input  wire        reset_n,
  input  wire        core_rst_n,

  input  wire [11:0] apb_addr,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,

  output wire        core_request,
  output wire [9:0]  core_word,
  output wire        core_write,
  output wire [31:0] core_wdata,
  input  wire        core_ack,
  input  wire [31:0] core_rdata,
  input  wire        core_error,
  input  wire        core_up
);

  // Acknowledge and core state from the clk side
  wire ack;
  wire up;

  ccs_sync u_ack_sync (
    .clk     (pclk),
    .reset_n (reset_n),
    .d       (core_ack),
    .q       (ack)
  );

  // The core reset pin clears the core state at once, and an APB reset
  // alone leaves it, so the first access after an APB reset is served
  ccs_sync u_up_sync (
    .clk     (pclk),
    .reset_n (core_rst_n),
    .d       (core_up),
    .q       (up)
  );

  // Four-phase handshake: the request and its data stay still until
  // the acknowledge is seen, and a new request waits for it to fall
  reg        request;
  reg [9:0]  word;
  reg        write;
  reg [31:0] wdata;
  reg        ready;
  reg        slverr;
  reg [31:0] rdata;

  wire access = apb_sel & apb_enable & ~ready;

  always @(posedge pclk) begin
    if (reset) begin
      request <= 1'b0;
      word <= 10'd0;
      write <= 1'b0;
      wdata <= 32'd0;
      ready <= 1'b0;
      slverr <= 1'b0;
      rdata <= 32'd0;
    end else begin
      ready <= 1'b0;
      slverr <= 1'b0;
      if (request) begin
        // Refuse an answer taken while the core is down. A core reset
        // clears the answer before its acknowledge has crossed.
        if (ack) begin
          request <= 1'b0;
          ready <= 1'b1;
          slverr <= core_error | ~up;
          rdata <= core_rdata;
        end
      end else if (access && !up) begin
        ready <= 1'b1;
        slverr <= 1'b1;
        rdata <= 32'd0;
      end else if (access && !ack) begin
        request <= 1'b1;
        word <= apb_addr[11:2];
        write <= apb_write;
        wdata <= apb_wdata;
      end
    end
  end

  assign apb_ready = ready & reset_n;
  assign apb_slverr = slverr;
  assign apb_rdata = rdata;

  assign core_request = request;
  assign core_word = word;
  assign core_write = write;
  assign core_wdata = wdata;

endmodule
