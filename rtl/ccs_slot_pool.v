// Staging slot pool
module ccs_slot_pool (
  input  wire       clk,
  input  wire       reset,

  input  wire       range_write,
  input  wire [1:0] range_class,
  input  wire [7:0] range_base,
  input  wire [8:0] range_size,

  input  wire [3:0] grant_class_onehot,

  input  wire       return_valid,
  input  wire [7:0] return_slot,
  input  wire [1:0] return_class,

  output wire [3:0] available,
  output wire [7:0] grant_slot
);

  // Lowest set bit of sixteen
  function [3:0] first_of_16;
    input [15:0] bits;
    integer n;
    begin
      first_of_16 = 4'd0;
      for (n = 15; n >= 0; n = n - 1) begin
        if (bits[n])
          first_of_16 = n[3:0];
      end
    end
  endfunction

  // Slots of a newly written range
  wire [8:0]   range_end = {1'b0, range_base} + range_size;
  reg  [255:0] range_mask;
  integer i;

  always @(*) begin
    for (i = 0; i < 256; i = i + 1)
      range_mask[i] = (i >= range_base) && (i < range_end);
  end

  wire [255:0] return_onehot = {255'd0, 1'b1} << return_slot;
  wire [31:0]  prepared_bus;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_class
      reg  [255:0] free;
      reg  [1:0]   count;
      reg  [7:0]   first;
      reg  [7:0]   second;

      // Find a free slot, group of sixteen first
      wire [15:0] group_any;
      genvar b;
      for (b = 0; b < 16; b = b + 1) begin : g_group
        assign group_any[b] = |free[16*b +: 16];
      end

      wire [3:0]   group = first_of_16(group_any);
      wire [15:0]  group_bits = free[16*group +: 16];
      wire [7:0]   found_slot = {group, first_of_16(group_bits)};
      wire         found = |group_any;
      wire [255:0] found_onehot = {255'd0, 1'b1} << found_slot;

      // Refill the two prepared slots from the free bits, or take a
      // returned slot directly when none is free, so that it can be
      // granted in the next cycle
      wire         has_room = count != 2'd2;
      wire         refill = has_room & found;
      wire         returned = return_valid & (return_class == c);
      wire         direct = has_room & ~found & returned;
      wire         insert = refill | direct;
      wire [7:0]   insert_slot = refill ? found_slot : return_slot;
      wire         take = grant_class_onehot[c];
      wire         configure = range_write & (range_class == c);

      always @(posedge clk) begin
        if (reset) begin
          free <= 256'd0;
        end else if (configure) begin
          free <= range_mask;
        end else begin
          free <= (free & ~({256{refill}} & found_onehot)) | ({256{returned & ~direct}} & return_onehot);
        end
      end

      always @(posedge clk) begin
        if (reset || configure) begin
          count <= 2'd0;
          first <= 8'd0;
          second <= 8'd0;
        end else begin
          case (count)
            2'd0: begin
              if (insert) begin
                first <= insert_slot;
                count <= 2'd1;
              end
            end
            2'd1: begin
              if (take && insert) begin
                first <= insert_slot;
              end else if (take) begin
                count <= 2'd0;
              end else if (insert) begin
                second <= insert_slot;
                count <= 2'd2;
              end
            end
            default: begin
              if (take) begin
                first <= second;
                count <= 2'd1;
              end
            end
          endcase
        end
      end

      assign available[c] = count != 2'd0;
      assign prepared_bus[8*c +: 8] = first;
    end
  endgenerate

  // Slot of the granted class
  reg [7:0] slot_or;
  integer g;

  always @(*) begin
    slot_or = 8'd0;
    for (g = 0; g < 4; g = g + 1)
      slot_or = slot_or | ({8{grant_class_onehot[g]}} & prepared_bus[8*g +: 8]);
  end

  assign grant_slot = slot_or;

endmodule
