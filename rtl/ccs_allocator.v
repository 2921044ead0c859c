// Chunk allocator
module ccs_allocator #(
  parameter READY_DEPTH = 32
) (
  input  wire                               clk,
  input  wire                               reset,
  input  wire                               grant_enable,

  input  wire [READY_DEPTH-1:0]             entry_valid,
  input  wire [2*READY_DEPTH-1:0]           entry_class,
  input  wire [READY_DEPTH-1:0]             entry_dir,
  input  wire [3*READY_DEPTH-1:0]           entry_peer,
  input  wire [6*READY_DEPTH-1:0]           entry_step,
  input  wire [8*READY_DEPTH-1:0]           entry_remaining,
  input  wire [READY_DEPTH-1:0]             entry_last,
  input  wire [READY_DEPTH*READY_DEPTH-1:0] entry_older,

  input  wire [3:0]                         slot_available,
  input  wire [35:0]                        credit_available,

  input  wire                               link_start_valid,
  input  wire [1:0]                         link_start_class,
  input  wire                               dma_start_valid,
  input  wire [1:0]                         dma_start_class,

  output wire [READY_DEPTH-1:0]             grant_onehot,
  output wire                               grant_valid,
  output wire [3:0]                         grant_class_onehot,
  output wire [35:0]                        grant_credit_onehot,
  output wire [5:0]                         grant_step,
  output wire [7:0]                         grant_remaining,
  output wire [1:0]                         grant_class,
  output wire                               grant_dir,
  output wire [2:0]                         grant_peer,
  output wire                               grant_last
);

  localparam QUEUE_PLACES = 5'd16;

  // Send queue places held by each class, link_tx then dma_tx
  reg  [4:0] link_held [0:3];
  reg  [4:0] dma_held  [0:3];
  reg  [3:0] link_room;
  reg  [3:0] dma_room;

  wire [READY_DEPTH-1:0] eligible;
  wire [READY_DEPTH-1:0] blocked;

  // Select each entry's flags by its class and destination
  genvar e;
  generate
    for (e = 0; e < READY_DEPTH; e = e + 1) begin : g_entry
      wire [1:0] class_e = entry_class[2*e +: 2];
      wire [3:0] dest_e  = entry_dir[e] ? 4'd8 : {1'b0, entry_peer[3*e +: 3]};
      wire       slot_ok   = slot_available[class_e];
      wire       credit_ok = credit_available[{dest_e, class_e}];
      wire       room_ok   = entry_dir[e] ? dma_room[class_e] : link_room[class_e];

      assign eligible[e] = grant_enable & entry_valid[e] & slot_ok & credit_ok & room_ok;
    end
  endgenerate

  // Pick the oldest eligible entry
  generate
    for (e = 0; e < READY_DEPTH; e = e + 1) begin : g_age
      wire [READY_DEPTH-1:0] older_than_e;
      genvar j;
      for (j = 0; j < READY_DEPTH; j = j + 1) begin : g_column
        assign older_than_e[j] = entry_older[j*READY_DEPTH + e];
      end
      assign blocked[e] = |(eligible & older_than_e);
    end
  endgenerate

  assign grant_onehot = eligible & ~blocked;
  assign grant_valid = |eligible;

  // Read out the granted entry
  reg [5:0] step_or;
  reg [7:0] remaining_or;
  reg [1:0] class_or;
  reg       dir_or;
  reg [2:0] peer_or;
  reg       last_or;
  integer   k;

  always @(*) begin
    step_or = 6'd0;
    remaining_or = 8'd0;
    class_or = 2'd0;
    dir_or = 1'b0;
    peer_or = 3'd0;
    last_or = 1'b0;
    for (k = 0; k < READY_DEPTH; k = k + 1) begin
      step_or = step_or | ({6{grant_onehot[k]}} & entry_step[6*k +: 6]);
      remaining_or = remaining_or | ({8{grant_onehot[k]}} & entry_remaining[8*k +: 8]);
      class_or = class_or | ({2{grant_onehot[k]}} & entry_class[2*k +: 2]);
      dir_or = dir_or | (grant_onehot[k] & entry_dir[k]);
      peer_or = peer_or | ({3{grant_onehot[k]}} & entry_peer[3*k +: 3]);
      last_or = last_or | (grant_onehot[k] & entry_last[k]);
    end
  end

  assign grant_step = step_or;
  assign grant_remaining = remaining_or;
  assign grant_class = class_or;
  assign grant_dir = dir_or;
  assign grant_peer = peer_or;
  assign grant_last = last_or;

  // Decode the counters that the grant takes
  wire [8:0] dest_onehot;
  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_peer_dest
      assign dest_onehot[d] = grant_valid & ~dir_or & (peer_or == d);
    end
  endgenerate
  assign dest_onehot[8] = grant_valid & dir_or;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_class_onehot
      assign grant_class_onehot[c] = grant_valid & (class_or == c);
    end
    for (d = 0; d < 9; d = d + 1) begin : g_credit_dest
      for (c = 0; c < 4; c = c + 1) begin : g_credit_class
        assign grant_credit_onehot[4*d + c] = dest_onehot[d] & grant_class_onehot[c];
      end
    end
  endgenerate

  // Queue room rule for one send queue: a class holding no place may
  // always take one, so the others leave one free place for each class
  // that holds none
  function [3:0] room_flags;
    input [19:0] held;
    integer n;
    reg [4:0] total;
    reg [4:0] free;
    reg [2:0] empty_classes;
    begin
      total = 5'd0;
      empty_classes = 3'd0;
      for (n = 0; n < 4; n = n + 1) begin
        total = total + held[5*n +: 5];
        empty_classes = empty_classes + {2'd0, held[5*n +: 5] == 5'd0};
      end
      free = QUEUE_PLACES - total;
      for (n = 0; n < 4; n = n + 1) begin
        if (held[5*n +: 5] == 5'd0)
          room_flags[n] = free != 5'd0;
        else
          room_flags[n] = free > {2'd0, empty_classes};
      end
    end
  endfunction

  // Free a started chunk's place one cycle late, to keep the send
  // port's choice out of the grant loop
  reg       link_started;
  reg [1:0] link_started_class;
  reg       dma_started;
  reg [1:0] dma_started_class;

  always @(posedge clk) begin
    if (reset) begin
      link_started <= 1'b0;
      link_started_class <= 2'd0;
      dma_started <= 1'b0;
      dma_started_class <= 2'd0;
    end else begin
      link_started <= link_start_valid;
      link_started_class <= link_start_class;
      dma_started <= dma_start_valid;
      dma_started_class <= dma_start_class;
    end
  end

  // Places after the starts, then each possible grant
  reg [19:0] link_after_start;
  reg [19:0] dma_after_start;
  reg [19:0] link_after_grant [0:3];
  reg [19:0] dma_after_grant  [0:3];
  integer m;
  integer g;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      link_after_start[5*m +: 5] = link_held[m] - {4'd0, link_started & (link_started_class == m[1:0])};
      dma_after_start[5*m +: 5] = dma_held[m] - {4'd0, dma_started & (dma_started_class == m[1:0])};
    end
    for (g = 0; g < 4; g = g + 1) begin
      link_after_grant[g] = link_after_start;
      dma_after_grant[g] = dma_after_start;
      link_after_grant[g][5*g +: 5] = link_after_start[5*g +: 5] + 5'd1;
      dma_after_grant[g][5*g +: 5] = dma_after_start[5*g +: 5] + 5'd1;
    end
  end

  wire [3:0] link_grant_class = grant_class_onehot & {4{~dir_or}};
  wire [3:0] dma_grant_class  = grant_class_onehot & {4{dir_or}};

  reg [3:0] link_room_next;
  reg [3:0] dma_room_next;
  integer r;

  always @(*) begin
    link_room_next = {4{~|link_grant_class}} & room_flags(link_after_start);
    dma_room_next = {4{~|dma_grant_class}} & room_flags(dma_after_start);
    for (r = 0; r < 4; r = r + 1) begin
      link_room_next = link_room_next | ({4{link_grant_class[r]}} & room_flags(link_after_grant[r]));
      dma_room_next = dma_room_next | ({4{dma_grant_class[r]}} & room_flags(dma_after_grant[r]));
    end
  end

  // Update the place counts and room flags
  integer p;
  always @(posedge clk) begin
    if (reset) begin
      for (p = 0; p < 4; p = p + 1) begin
        link_held[p] <= 5'd0;
        dma_held[p] <= 5'd0;
      end
      link_room <= 4'hf;
      dma_room <= 4'hf;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        link_held[p] <= link_after_start[5*p +: 5] + {4'd0, link_grant_class[p]};
        dma_held[p] <= dma_after_start[5*p +: 5] + {4'd0, dma_grant_class[p]};
      end
      link_room <= link_room_next;
      dma_room <= dma_room_next;
    end
  end

endmodule
