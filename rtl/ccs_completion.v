// Step completion
module ccs_completion (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_n,

  input  wire        init_valid,
  input  wire [5:0]  init_step,
  input  wire [7:0]  init_chunks,

  input  wire        finish_valid,
  input  wire [5:0]  finish_step,

  input  wire        link_leave_valid,
  input  wire [5:0]  link_leave_step,
  input  wire        dma_leave_valid,
  input  wire [5:0]  dma_leave_step,

  output wire        succ_read_enable,
  output wire [5:0]  succ_read_step,
  input  wire [63:0] succ_read_data,

  output wire        decrement_valid,
  output wire [5:0]  decrement_step,
  input  wire        decrement_ready,

  output wire        release_valid,
  output wire [5:0]  release_step,

  output wire        cpl_valid,
  input  wire        cpl_ready,
  output wire [5:0]  cpl_step,
  output wire [5:0]  cpl_comm,
  output wire [1:0]  cpl_status,

  output wire        succ_error_valid,
  output wire [5:0]  succ_error_addr
);

  // The two send ports finish chunks in different phases of the
  // staging rotation, so at most one chunk leaves in a cycle
  wire       leave_valid = link_leave_valid | dma_leave_valid;
  wire [5:0] leave_step = link_leave_valid ? link_leave_step : dma_leave_step;

  // Chunks still to leave, one counter per step
  wire [63:0] last_chunk;
  wire [63:0] pick_onehot;
  reg  [63:0] done;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_step
      reg [7:0] chunks_left;

      always @(posedge clk) begin
        if (reset)
          chunks_left <= 8'd0;
        else if (init_valid && init_step == s)
          chunks_left <= init_chunks;
        else if (leave_valid && leave_step == s)
          chunks_left <= chunks_left - 8'd1;
      end

      assign last_chunk[s] = leave_valid & (leave_step == s) & (chunks_left == 8'd1);
    end
  endgenerate

  wire [63:0] finished_onehot = {64{finish_valid}} & ({63'd0, 1'b1} << finish_step);

  // Walk: pick a done step and read its successor word
  reg        fetch_valid;
  reg  [5:0] fetch_step;
  reg        walk_valid;
  reg  [5:0] walk_step;
  reg  [5:0] walk_comm;
  reg        walk_rejected;
  reg        walk_bad;
  reg  [3:0] walk_count;
  reg  [3:0] walk_index;
  reg  [47:0] walk_list;
  reg        spare_valid;
  wire       walk_take;

  reg [5:0] pick;
  integer   n;

  always @(*) begin
    pick = 6'd0;
    for (n = 63; n >= 0; n = n - 1) begin
      if (done[n])
        pick = n[5:0];
    end
  end

  wire issue = (|done) & ~fetch_valid & (~walk_valid | walk_take);

  assign pick_onehot = {64{issue}} & ({63'd0, 1'b1} << pick);
  assign succ_read_enable = issue;
  assign succ_read_step = pick;

  always @(posedge clk) begin
    if (reset)
      done <= 64'd0;
    else
      done <= (done & ~pick_onehot) | last_chunk | finished_onehot;
  end

  // A successor word that fails parity releases nobody
  wire succ_bad = ^{succ_read_data, fetch_step};

  assign succ_error_valid = fetch_valid & succ_bad;
  assign succ_error_addr = fetch_step;

  // Issue the decrements, one per cycle
  wire       more = walk_index != walk_count;
  wire       final_decrement = (walk_index + 4'd1 == walk_count) & decrement_ready;
  wire       walk_done = ~more | final_decrement;

  assign decrement_valid = walk_valid & more;
  assign decrement_step = walk_list[6*walk_index[2:0] +: 6];
  assign walk_take = walk_valid & walk_done & ~spare_valid;

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_step <= 6'd0;
      walk_valid <= 1'b0;
      walk_step <= 6'd0;
      walk_comm <= 6'd0;
      walk_rejected <= 1'b0;
      walk_bad <= 1'b0;
      walk_count <= 4'd0;
      walk_index <= 4'd0;
      walk_list <= 48'd0;
    end else begin
      fetch_valid <= issue;
      if (issue)
        fetch_step <= pick;
      if (fetch_valid) begin
        walk_valid <= 1'b1;
        walk_step <= fetch_step;
        walk_comm <= succ_read_data[57:52];
        walk_rejected <= succ_read_data[58];
        walk_bad <= succ_bad;
        walk_count <= succ_bad ? 4'd0 : succ_read_data[51:48];
        walk_index <= 4'd0;
        walk_list <= succ_read_data[47:0];
      end else if (walk_take) begin
        walk_valid <= 1'b0;
      end else if (decrement_valid && decrement_ready) begin
        walk_index <= walk_index + 4'd1;
      end
    end
  end

  // Release the step, then offer the completion
  // A step whose successor word failed parity is not offered, because its communicator and status came from that word.
  assign release_valid = walk_take;
  assign release_step = walk_step;

  wire walk_offer = walk_take & ~walk_bad;

  // Output register with one spare entry behind it
  reg       out_valid;
  reg [5:0] out_step;
  reg [5:0] out_comm;
  reg       out_rejected;
  reg [5:0] spare_step;
  reg [5:0] spare_comm;
  reg       spare_rejected;

  wire       out_free = ~out_valid | cpl_ready;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_step <= 6'd0;
      out_comm <= 6'd0;
      out_rejected <= 1'b0;
      spare_valid <= 1'b0;
      spare_step <= 6'd0;
      spare_comm <= 6'd0;
      spare_rejected <= 1'b0;
    end else if (spare_valid) begin
      if (out_free) begin
        out_step <= spare_step;
        out_comm <= spare_comm;
        out_rejected <= spare_rejected;
        spare_valid <= 1'b0;
      end
    end else if (walk_offer) begin
      if (out_free) begin
        out_valid <= 1'b1;
        out_step <= walk_step;
        out_comm <= walk_comm;
        out_rejected <= walk_rejected;
      end else begin
        spare_valid <= 1'b1;
        spare_step <= walk_step;
        spare_comm <= walk_comm;
        spare_rejected <= walk_rejected;
      end
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  assign cpl_valid = out_valid & reset_n;
  assign cpl_step = out_step;
  assign cpl_comm = out_comm;
  assign cpl_status = {1'b0, out_rejected};

endmodule
