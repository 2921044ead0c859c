// Step table
module ccs_step_table (
  input  wire        clk,
  input  wire        reset,

  input  wire        intake_enable,
  input  wire        head_valid,
  input  wire [97:0] head_desc,
  input  wire        head_rejected,
  output wire        head_pop,

  input  wire        decrement_valid,
  input  wire [5:0]  decrement_step,
  output wire        decrement_ready,

  input  wire        release_valid,
  input  wire [5:0]  release_step,

  input  wire        succ_read_enable,
  input  wire [5:0]  succ_read_step,
  output wire [63:0] succ_read_data,

  input  wire        settings_request,
  input  wire        settings_write,
  input  wire [5:0]  settings_index,
  input  wire [26:0] settings_wdata,
  output wire        settings_grant,
  output wire [26:0] settings_rdata,

  output wire        push_valid,
  output wire [5:0]  push_step,
  output wire [1:0]  push_class,
  output wire [5:0]  push_comm,
  output wire        push_dir,
  output wire [2:0]  push_peer,
  output wire [7:0]  push_chunks,
  output wire [26:0] push_end,

  output wire        finish_valid,
  output wire [5:0]  finish_step,

  output wire        walk_active,
  output wire        state_error_valid,
  output wire [5:0]  state_error_addr,
  output wire        settings_error_valid,
  output wire [5:0]  settings_error_addr
);

  // Clear walk after every core reset
  reg       walking;
  reg [5:0] walk_addr;

  always @(posedge clk) begin
    if (reset) begin
      walking <= 1'b1;
      walk_addr <= 6'd0;
    end else if (walking) begin
      walk_addr <= walk_addr + 6'd1;
      walking <= walk_addr != 6'd63;
    end
  end

  assign walk_active = walking;

  // Issue one table update per cycle, decrements first; a pending
  // settings access holds issue so that its port is free next cycle
  wire       issue_allowed = ~walking & ~settings_request;
  wire       issue_decrement = issue_allowed & decrement_valid;
  wire       issue_intake = issue_allowed & ~decrement_valid & head_valid & intake_enable;
  wire [5:0] head_step = head_desc[11:6];

  assign head_pop = issue_intake;
  assign decrement_ready = issue_allowed;

  // Successor word: list, count, communicator, rejected flag, parity
  wire [3:0]  head_nsucc = (head_desc[33:30] > 4'd8) ? 4'd8 : head_desc[33:30];
  wire [62:0] succ_body = {4'd0, head_rejected, head_desc[5:0], head_nsucc, head_desc[81:34]};
  wire [63:0] succ_word = {^{succ_body, head_step}, succ_body};
  wire [63:0] clear_word = {^walk_addr, 63'd0};

  // Macros
  wire [63:0] state_rdata;
  reg         stage2_valid;
  reg  [5:0]  stage2_step;
  reg  [42:0] stage2_word;

  ccs_rf_64x64 u_state_mem (
    .clk           (clk),
    .read_enable   (issue_decrement | issue_intake),
    .read_address  (issue_decrement ? decrement_step : head_step),
    .read_data     (state_rdata),
    .write_enable  (walking | stage2_valid),
    .write_address (walking ? walk_addr : stage2_step),
    .write_data    (walking ? clear_word : {stage2_word[42], 21'd0, stage2_word[41:0]})
  );

  ccs_rf_64x64 u_succ_mem (
    .clk           (clk),
    .read_enable   (succ_read_enable),
    .read_address  (succ_read_step),
    .read_data     (succ_read_data),
    .write_enable  (walking | issue_intake),
    .write_address (walking ? walk_addr : head_step),
    .write_data    (walking ? clear_word : succ_word)
  );

  // Stage 1: the state word arrives
  reg        stage1_valid;
  reg        stage1_intake;
  reg [5:0]  stage1_step;
  reg [3:0]  stage1_deps;
  reg [36:0] stage1_fields;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_intake <= 1'b0;
      stage1_step <= 6'd0;
      stage1_deps <= 4'd0;
      stage1_fields <= 37'd0;
    end else begin
      stage1_valid <= issue_decrement | issue_intake;
      stage1_intake <= issue_intake;
      stage1_step <= issue_decrement ? decrement_step : head_step;
      stage1_deps <= head_desc[15:12];
      stage1_fields <= {head_rejected, head_desc[97:82], head_desc[29:22], head_desc[21:19], head_desc[18], head_desc[17:16], head_desc[5:0]};
    end
  end

  // Take a word still in flight: stage 2 is being written, the last
  // word was written on the edge that read this one. The macro word is
  // checked unless that write hit it on the same edge.
  reg        written_valid;
  reg [5:0]  written_step;
  reg [42:0] written_word;

  wire        stage2_hit = stage2_valid & (stage2_step == stage1_step);
  wire        written_hit = written_valid & (written_step == stage1_step);
  wire [42:0] state_word = {state_rdata[63], state_rdata[41:0]};
  wire [42:0] word = stage2_hit ? stage2_word : (written_hit ? written_word : state_word);

  assign state_error_valid = stage1_valid & ~written_hit & (^{state_rdata, stage1_step});
  assign state_error_addr = stage1_step;

  // Apply the intake or decrement
  reg  [63:0] arrived;
  wire [4:0]  count_old = word[4:0];
  wire [4:0]  count_new = stage1_intake ? count_old + {1'b0, stage1_deps} : count_old - 5'd1;
  wire [36:0] fields = stage1_intake ? stage1_fields : word[41:5];
  wire        is_arrived = stage1_intake | arrived[stage1_step];
  wire        ready = is_arrived & (count_new == 5'd0);
  wire        no_chunks = fields[19:12] == 8'd0;
  wire        rejected = fields[36];
  wire        to_window = stage1_valid & ready & ~no_chunks & ~rejected;
  wire        to_finish = stage1_valid & ready & (no_chunks | rejected);
  wire [62:0] new_body = {21'd0, fields, count_new};

  always @(posedge clk) begin
    if (reset) begin
      arrived <= 64'd0;
    end else begin
      if (stage1_valid && stage1_intake)
        arrived[stage1_step] <= 1'b1;
      if (release_valid)
        arrived[release_step] <= 1'b0;
    end
  end

  // Stage 2: write back and release the ready step
  reg stage2_push;
  reg stage2_finish;

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_step <= 6'd0;
      stage2_word <= 43'd0;
      stage2_push <= 1'b0;
      stage2_finish <= 1'b0;
      written_valid <= 1'b0;
      written_step <= 6'd0;
      written_word <= 43'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_step <= stage1_step;
      stage2_word <= {^{new_body, stage1_step}, new_body[41:0]};
      stage2_push <= to_window;
      stage2_finish <= to_finish;
      written_valid <= stage2_valid;
      written_step <= stage2_step;
      written_word <= stage2_word;
    end
  end

  // Settings port: clear walk, the base for a step entering the
  // window, else a configuration access
  wire        settings_read = to_window;
  wire        config_turn = settings_request & ~walking & ~stage1_valid;
  wire [27:0] settings_word;
  wire [5:0]  settings_address = walking ? walk_addr : (stage1_valid ? fields[5:0] : settings_index);
  wire [27:0] config_word = {^{settings_wdata, settings_index}, settings_wdata};

  ccs_sram_64x28 u_settings_mem (
    .clk        (clk),
    .enable     (walking | settings_read | config_turn),
    .write      (walking | (config_turn & settings_write)),
    .address    (settings_address),
    .write_data (walking ? {^walk_addr, 27'd0} : config_word),
    .read_data  (settings_word)
  );

  assign settings_grant = config_turn;
  assign settings_rdata = settings_word[26:0];

  // Check every settings read on the next cycle
  reg       settings_pending;
  reg [5:0] settings_pending_addr;

  always @(posedge clk) begin
    if (reset) begin
      settings_pending <= 1'b0;
      settings_pending_addr <= 6'd0;
    end else begin
      settings_pending <= settings_read | (config_turn & ~settings_write);
      settings_pending_addr <= settings_address;
    end
  end

  assign settings_error_valid = settings_pending & (^{settings_word, settings_pending_addr});
  assign settings_error_addr = settings_pending_addr;

  // Chunk address past the step's last chunk
  wire [15:0] stage2_offset = stage2_word[40:25];
  wire [7:0]  stage2_chunks = stage2_word[24:17];

  assign push_valid = stage2_push;
  assign push_step = stage2_step;
  assign push_class = stage2_word[12:11];
  assign push_comm = stage2_word[10:5];
  assign push_dir = stage2_word[13];
  assign push_peer = stage2_word[16:14];
  assign push_chunks = stage2_chunks;
  assign push_end = settings_word[26:0] + {11'd0, stage2_offset} + {19'd0, stage2_chunks};

  assign finish_valid = stage2_finish;
  assign finish_step = stage2_step;

endmodule
