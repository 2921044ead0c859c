// Descriptor intake
module ccs_intake (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_n,
  input  wire        accept,

  input  wire        intake_valid,
  output wire        intake_ready,
  input  wire [127:0] intake_desc,

  input  wire [3:0]  class_empty,
  input  wire [35:0] credit_empty,

  output wire        head_valid,
  output wire [97:0] head_desc,
  output wire        head_rejected,
  input  wire        head_pop
);

  reg [1:0]  count;
  reg        ready;
  reg [97:0] entry0;
  reg [97:0] entry1;

  wire push = intake_valid & ready;

  // Two-entry buffer; entry0 is the head
  always @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      entry0 <= 98'd0;
      entry1 <= 98'd0;
    end else begin
      case (count)
        2'd0: begin
          if (push) begin
            entry0 <= intake_desc[97:0];
            count <= 2'd1;
          end
        end
        2'd1: begin
          if (push && head_pop) begin
            entry0 <= intake_desc[97:0];
          end else if (push) begin
            entry1 <= intake_desc[97:0];
            count <= 2'd2;
          end else if (head_pop) begin
            count <= 2'd0;
          end
        end
        default: begin
          if (head_pop) begin
            entry0 <= entry1;
            count <= 2'd1;
          end
        end
      endcase
    end
  end

  // Ready assumes a transfer on this edge, so it never depends on intake_valid
  wire [1:0] worst_count = count + {1'b0, ready} - {1'b0, head_pop};

  always @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= accept & (worst_count <= 2'd1);
  end

  assign intake_ready = ready & reset_n;
  assign head_valid = count != 2'd0;
  assign head_desc = entry0;

  // Reject a step whose class has no slots or whose destination no credit
  wire [1:0] head_level  = entry0[17:16];
  wire       head_dir    = entry0[18];
  wire [2:0] head_peer   = entry0[21:19];
  wire [7:0] head_chunks = entry0[29:22];
  wire [3:0] head_dest   = head_dir ? 4'd8 : {1'b0, head_peer};

  assign head_rejected = (head_chunks != 8'd0) & (class_empty[head_level] | credit_empty[{head_dest, head_level}]);

endmodule
