// Ready queues and window
module ccs_ready_window #(
  parameter READY_DEPTH = 32
) (
  input  wire                               clk,
  input  wire                               reset,
  input  wire                               scan_enable,

  input  wire                               push_valid,
  input  wire [5:0]                         push_step,
  input  wire [1:0]                         push_class,
  input  wire [5:0]                         push_comm,
  input  wire                               push_dir,
  input  wire [2:0]                         push_peer,
  input  wire [7:0]                         push_chunks,
  input  wire [26:0]                        push_end,

  input  wire [READY_DEPTH-1:0]             grant_onehot,
  input  wire [3:0]                         grant_class_onehot,
  input  wire                               grant_last,

  input  wire [5:0]                         lookup_step,
  output wire [5:0]                         lookup_comm,
  output wire [7:0]                         lookup_chunks,
  output wire [26:0]                        lookup_end,

  output wire [READY_DEPTH-1:0]             entry_valid,
  output wire [2*READY_DEPTH-1:0]           entry_class,
  output wire [READY_DEPTH-1:0]             entry_dir,
  output wire [3*READY_DEPTH-1:0]           entry_peer,
  output wire [6*READY_DEPTH-1:0]           entry_step,
  output wire [8*READY_DEPTH-1:0]           entry_remaining,
  output wire [READY_DEPTH-1:0]             entry_last,
  output wire [READY_DEPTH*READY_DEPTH-1:0] entry_older
);

  localparam FIELD_BITS = 45;
  localparam [5:0] DEPTH = READY_DEPTH[5:0];

  // Step fields, one gated word per step number
  wire [64*FIELD_BITS-1:0] step_fields;
  wire [FIELD_BITS-1:0]    push_fields = {push_end, push_chunks, push_peer, push_dir, push_comm};

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_step
      wire              gated_clk;
      reg [FIELD_BITS-1:0] fields;

      ccs_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push_valid & (push_step == s)) | reset),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (reset)
          fields <= {FIELD_BITS{1'b0}};
        else
          fields <= push_fields;
      end

      assign step_fields[FIELD_BITS*s +: FIELD_BITS] = fields;
    end
  endgenerate

  // Look up the granted step for the request
  wire [FIELD_BITS-1:0] lookup_fields = step_fields[FIELD_BITS*lookup_step +: FIELD_BITS];

  assign lookup_comm = lookup_fields[5:0];
  assign lookup_chunks = lookup_fields[17:10];
  assign lookup_end = lookup_fields[44:18];

  // Ready queues, one linked list per class
  reg [5:0] next_step [0:63];
  reg [5:0] head [0:3];
  reg [5:0] tail [0:3];
  reg [3:0] queued;

  // Window entries
  reg [READY_DEPTH-1:0] valid;
  reg [5:0]             step      [0:READY_DEPTH-1];
  reg [1:0]             level     [0:READY_DEPTH-1];
  reg                   dir       [0:READY_DEPTH-1];
  reg [2:0]             peer      [0:READY_DEPTH-1];
  reg [7:0]             remaining [0:READY_DEPTH-1];
  reg                   last      [0:READY_DEPTH-1];

  // Entries held by each class and free entries
  reg [5:0] held [0:3];
  reg [5:0] free_entries;
  reg [1:0] round_robin;

  // Admission rule: a class holding no entry may always take one, so
  // the others leave one free entry for each class that holds none
  reg [2:0] empty_classes;
  reg [3:0] admit_ok;
  integer c;

  always @(*) begin
    empty_classes = 3'd0;
    for (c = 0; c < 4; c = c + 1)
      empty_classes = empty_classes + {2'd0, held[c] == 6'd0};
    for (c = 0; c < 4; c = c + 1) begin
      if (held[c] == 6'd0)
        admit_ok[c] = free_entries != 6'd0;
      else
        admit_ok[c] = free_entries > {3'd0, empty_classes};
    end
  end

  // Choose the class to admit, round robin from the last one
  wire [3:0] candidate = queued & admit_ok;
  reg  [1:0] admit_class;
  reg        admit_valid;
  reg  [1:0] probe;
  integer n;

  always @(*) begin
    admit_valid = 1'b0;
    admit_class = 2'd0;
    for (n = 3; n >= 0; n = n - 1) begin
      probe = round_robin + n[1:0];
      if (candidate[probe]) begin
        admit_valid = 1'b1;
        admit_class = probe;
      end
    end
  end

  wire [5:0]            admit_step = head[admit_class];
  wire [FIELD_BITS-1:0] admit_fields = step_fields[FIELD_BITS*admit_step +: FIELD_BITS];
  wire                  admit_dir = admit_fields[6];
  wire [2:0]            admit_peer = admit_fields[9:7];
  wire [7:0]            admit_chunks = admit_fields[17:10];
  wire [5:0]            admit_next = next_step[admit_step];

  // Take the lowest free entry
  reg [READY_DEPTH-1:0] admit_onehot;
  reg                   found;
  integer f;

  always @(*) begin
    admit_onehot = {READY_DEPTH{1'b0}};
    found = 1'b0;
    for (f = 0; f < READY_DEPTH; f = f + 1) begin
      if (!valid[f] && !found) begin
        admit_onehot[f] = admit_valid;
        found = 1'b1;
      end
    end
  end

  // Keep the ready queues
  wire [3:0] pop_class  = {4{admit_valid}} & (4'b0001 << admit_class);
  wire [3:0] push_onehot = {4{push_valid}} & (4'b0001 << push_class);
  integer q;

  always @(posedge clk) begin
    if (reset) begin
      for (q = 0; q < 4; q = q + 1) begin
        head[q] <= 6'd0;
        tail[q] <= 6'd0;
      end
      queued <= 4'd0;
      round_robin <= 2'd0;
    end else begin
      for (q = 0; q < 4; q = q + 1) begin
        if (pop_class[q] && head[q] == tail[q]) begin
          head[q] <= push_step;
          tail[q] <= push_step;
          queued[q] <= push_onehot[q];
        end else begin
          if (pop_class[q])
            head[q] <= admit_next;
          if (push_onehot[q] && !queued[q])
            head[q] <= push_step;
          if (push_onehot[q]) begin
            tail[q] <= push_step;
            queued[q] <= 1'b1;
          end
        end
      end
      if (admit_valid)
        round_robin <= admit_class + 2'd1;
    end
  end

  // Link a pushed step behind its class tail
  integer t;
  always @(posedge clk) begin
    if (reset) begin
      for (t = 0; t < 64; t = t + 1)
        next_step[t] <= 6'd0;
    end else if (push_valid && queued[push_class]) begin
      next_step[tail[push_class]] <= push_step;
    end
  end

  // Admit into a free entry and count grants out of the window
  wire [3:0] leave_class = grant_class_onehot & {4{grant_last}};
  integer w;

  always @(posedge clk) begin
    if (reset) begin
      valid <= {READY_DEPTH{1'b0}};
      for (w = 0; w < READY_DEPTH; w = w + 1) begin
        step[w] <= 6'd0;
        level[w] <= 2'd0;
        dir[w] <= 1'b0;
        peer[w] <= 3'd0;
        remaining[w] <= 8'd0;
        last[w] <= 1'b0;
      end
    end else begin
      for (w = 0; w < READY_DEPTH; w = w + 1) begin
        if (admit_onehot[w]) begin
          valid[w] <= 1'b1;
          step[w] <= admit_step;
          level[w] <= admit_class;
          dir[w] <= admit_dir;
          peer[w] <= admit_peer;
          remaining[w] <= admit_chunks;
          last[w] <= admit_chunks == 8'd1;
        end else if (grant_onehot[w]) begin
          valid[w] <= ~last[w];
          remaining[w] <= remaining[w] - 8'd1;
          last[w] <= remaining[w] == 8'd2;
        end
      end
    end
  end

  integer h;
  always @(posedge clk) begin
    if (reset) begin
      for (h = 0; h < 4; h = h + 1)
        held[h] <= 6'd0;
      free_entries <= DEPTH;
    end else begin
      for (h = 0; h < 4; h = h + 1)
        held[h] <= held[h] + {5'd0, pop_class[h]} - {5'd0, leave_class[h]};
      free_entries <= free_entries - {5'd0, admit_valid} + {5'd0, grant_last & |grant_onehot};
    end
  end

  // Age matrix, upper triangle only: bit (i, j) is set when entry i
  // entered the window before entry j
  wire [READY_DEPTH*READY_DEPTH-1:0] older_bit;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < READY_DEPTH; i = i + 1) begin : g_row
      for (j = 0; j < READY_DEPTH; j = j + 1) begin : g_column
        if (i < j) begin : g_pair
          reg older;

          always @(posedge clk) begin
            if (reset)
              older <= 1'b0;
            else if (admit_onehot[j])
              older <= 1'b1;
            else if (admit_onehot[i])
              older <= 1'b0;
          end

          assign older_bit[i*READY_DEPTH + j] = older;
        end else begin : g_none
          assign older_bit[i*READY_DEPTH + j] = 1'b0;
        end
      end
    end
  endgenerate

  // Present the entries
  genvar x;
  genvar y;
  generate
    for (x = 0; x < READY_DEPTH; x = x + 1) begin : g_out
      assign entry_valid[x] = valid[x];
      assign entry_class[2*x +: 2] = level[x];
      assign entry_dir[x] = dir[x];
      assign entry_peer[3*x +: 3] = peer[x];
      assign entry_step[6*x +: 6] = step[x];
      assign entry_remaining[8*x +: 8] = remaining[x];
      assign entry_last[x] = last[x];
      for (y = 0; y < READY_DEPTH; y = y + 1) begin : g_older
        if (x < y) begin : g_upper
          assign entry_older[x*READY_DEPTH + y] = older_bit[x*READY_DEPTH + y];
        end else if (x > y) begin : g_lower
          assign entry_older[x*READY_DEPTH + y] = ~older_bit[y*READY_DEPTH + x];
        end else begin : g_self
          assign entry_older[x*READY_DEPTH + y] = 1'b0;
        end
      end
    end
  endgenerate

endmodule
