// Configuration and status
module ccs_config (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_n,

  input  wire        apb_request,
  input  wire [9:0]  apb_word,
  input  wire        apb_write,
  input  wire [31:0] apb_wdata,
  output wire        core_ack,
  output wire [31:0] core_rdata,
  output wire        core_error,
  output wire        core_up,

  input  wire        walk_active,
  input  wire        granted,
  input  wire        state_error_valid,
  input  wire [5:0]  state_error_addr,
  input  wire        succ_error_valid,
  input  wire [5:0]  succ_error_addr,
  input  wire        chunk_error_valid,
  input  wire [7:0]  chunk_error_addr,
  input  wire        settings_error_valid,
  input  wire [5:0]  settings_error_addr,
  input  wire        rx_error,

  output wire        enable,
  output wire        fatal,

  output wire        range_write,
  output wire [1:0]  range_class,
  output wire [7:0]  range_base,
  output wire [8:0]  range_size,
  output wire [3:0]  class_empty,

  output wire        credit_write,
  output wire [5:0]  credit_index,
  output wire [7:0]  credit_value,
  input  wire [15:0] credit_read_data,

  output wire        settings_request,
  output wire        settings_write,
  output wire [5:0]  settings_index,
  output wire [26:0] settings_wdata,
  input  wire        settings_grant,
  input  wire [26:0] settings_rdata
);

  localparam [31:0] BLOCK_ID = 32'h0CC5_0100;

  localparam [1:0] IDLE          = 2'd0;
  localparam [1:0] SETTINGS      = 2'd1;
  localparam [1:0] SETTINGS_DATA = 2'd2;
  localparam [1:0] ACK           = 2'd3;

  // Request from the APB side
  wire request;

  ccs_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (apb_request),
    .q       (request)
  );

  // Core is up once the clear walk has ended
  reg up;

  always @(posedge clk) begin
    if (reset)
      up <= 1'b0;
    else
      up <= ~walk_active;
  end

  // Register decode
  wire        is_id       = apb_word == 10'd0;
  wire        is_ctrl     = apb_word == 10'd1;
  wire        is_status   = apb_word == 10'd2;
  wire        is_grants   = apb_word == 10'd3;
  wire        is_range    = apb_word[9:2] == 8'd1;
  wire        is_credit   = (apb_word >= 10'd16) && (apb_word <= 10'd51);
  wire        is_settings = apb_word[9:6] == 4'd1;
  wire [1:0]  word_class  = apb_word[1:0];
  wire [5:0]  word_credit = apb_word[5:0] - 6'd16;

  wire [8:0]  write_base = {1'b0, apb_wdata[7:0]};
  wire [8:0]  write_size = apb_wdata[16:8];
  wire [9:0]  write_end  = {1'b0, write_base} + {1'b0, write_size};
  wire        range_fits = write_end <= 10'd256;

  // Status and counters
  reg        enabled;
  reg        fatal_seen;
  reg [1:0]  fatal_table;
  reg [7:0]  fatal_addr;
  reg        rx_error_seen;
  reg [31:0] grants;
  reg [7:0]  base  [0:3];
  reg [8:0]  size  [0:3];

  // Access state machine
  reg [1:0]  state;
  reg        ack;
  reg        error;
  reg [31:0] rdata;
  reg        range_write_q;
  reg        credit_write_q;

  wire start = (state == IDLE) & request & ~ack;

  reg [31:0] read_value;
  reg        refused;

  always @(*) begin
    read_value = 32'd0;
    refused = 1'b0;
    if (is_id) begin
      read_value = BLOCK_ID;
      refused = apb_write;
    end else if (is_ctrl) begin
      read_value = {31'd0, enabled};
    end else if (is_status) begin
      read_value = {19'd0, rx_error_seen, fatal_addr, fatal_table, fatal_seen, enabled};
      refused = apb_write;
    end else if (is_grants) begin
      read_value = grants;
      refused = apb_write;
    end else if (is_range) begin
      read_value = {15'd0, size[word_class], base[word_class]};
      refused = apb_write & (enabled | ~range_fits);
    end else if (is_credit) begin
      read_value = {16'd0, credit_read_data};
      refused = apb_write & enabled;
    end else if (!is_settings) begin
      refused = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= 32'd0;
      enabled <= 1'b0;
      range_write_q <= 1'b0;
      credit_write_q <= 1'b0;
    end else begin
      range_write_q <= 1'b0;
      credit_write_q <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !up) begin
            error <= 1'b1;
            rdata <= 32'd0;
            ack <= 1'b1;
            state <= ACK;
          end else if (start && is_settings) begin
            state <= SETTINGS;
          end else if (start) begin
            error <= refused;
            rdata <= read_value;
            ack <= 1'b1;
            state <= ACK;
            if (!refused && apb_write && is_ctrl && apb_wdata[0])
              enabled <= 1'b1;
            range_write_q <= ~refused & apb_write & is_range;
            credit_write_q <= ~refused & apb_write & is_credit;
          end
        end
        SETTINGS: begin
          if (settings_grant && apb_write) begin
            error <= 1'b0;
            rdata <= 32'd0;
            ack <= 1'b1;
            state <= ACK;
          end else if (settings_grant) begin
            state <= SETTINGS_DATA;
          end
        end
        SETTINGS_DATA: begin
          error <= 1'b0;
          rdata <= {5'd0, settings_rdata};
          ack <= 1'b1;
          state <= ACK;
        end
        default: begin
          if (!request) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Class ranges
  integer c;
  always @(posedge clk) begin
    if (reset) begin
      for (c = 0; c < 4; c = c + 1) begin
        base[c] <= 8'd0;
        size[c] <= 9'd0;
      end
    end else if (range_write_q) begin
      base[word_class] <= write_base[7:0];
      size[word_class] <= write_size;
    end
  end

  // First fatal error, sticky receive error and the grant count
  always @(posedge clk) begin
    if (reset) begin
      fatal_seen <= 1'b0;
      fatal_table <= 2'd0;
      fatal_addr <= 8'd0;
      rx_error_seen <= 1'b0;
      grants <= 32'd0;
    end else begin
      if (!fatal_seen) begin
        if (state_error_valid) begin
          fatal_seen <= 1'b1;
          fatal_table <= 2'd0;
          fatal_addr <= {2'd0, state_error_addr};
        end else if (succ_error_valid) begin
          fatal_seen <= 1'b1;
          fatal_table <= 2'd1;
          fatal_addr <= {2'd0, succ_error_addr};
        end else if (chunk_error_valid) begin
          fatal_seen <= 1'b1;
          fatal_table <= 2'd2;
          fatal_addr <= chunk_error_addr;
        end else if (settings_error_valid) begin
          fatal_seen <= 1'b1;
          fatal_table <= 2'd3;
          fatal_addr <= {2'd0, settings_error_addr};
        end
      end
      if (rx_error)
        rx_error_seen <= 1'b1;
      if (granted)
        grants <= grants + 32'd1;
    end
  end

  assign core_ack = ack;
  assign core_rdata = rdata;
  assign core_error = error;
  assign core_up = up;

  assign enable = enabled;
  assign fatal = fatal_seen;

  // The range and credit writes act one cycle after the decode
  assign range_write = range_write_q;
  assign range_class = word_class;
  assign range_base = write_base[7:0];
  assign range_size = write_size;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_empty
      assign class_empty[k] = size[k] == 9'd0;
    end
  endgenerate

  assign credit_write = credit_write_q;
  assign credit_index = word_credit;
  assign credit_value = apb_wdata[7:0];

  assign settings_request = state == SETTINGS;
  assign settings_write = apb_write;
  assign settings_index = apb_word[5:0];
  assign settings_wdata = apb_wdata[26:0];

endmodule
