// Aulla-CCS collective chunk scheduler
module aulla_ccs #(
  parameter READY_DEPTH = 48
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         intake_valid,
  output wire         intake_ready,
  input  wire [127:0] intake_desc,

  output wire         dma_rd_valid,
  input  wire         dma_rd_ready,
  output wire [26:0]  dma_rd_addr,
  output wire [7:0]   dma_rd_slot,
  input  wire         dma_rx_valid,
  output wire         dma_rx_ready,
  input  wire [255:0] dma_rx_data,
  input  wire [7:0]   dma_rx_slot,
  input  wire [1:0]   dma_rx_beat,
  output wire         dma_tx_valid,
  output wire [255:0] dma_tx_data,
  output wire [26:0]  dma_tx_addr,
  output wire [1:0]   dma_tx_beat,
  output wire [1:0]   dma_tx_class,
  input  wire         dma_credit_valid,
  input  wire [1:0]   dma_credit_class,

  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [5:0]   cpl_step,
  output wire [5:0]   cpl_comm,
  output wire [1:0]   cpl_status,

  output wire         link_req_valid,
  input  wire         link_req_ready,
  output wire [2:0]   link_req_peer,
  output wire [5:0]   link_req_comm,
  output wire [5:0]   link_req_step,
  output wire [7:0]   link_req_chunk,
  output wire [1:0]   link_req_class,
  output wire [7:0]   link_req_slot,
  input  wire         link_rx_valid,
  output wire         link_rx_ready,
  input  wire [255:0] link_rx_data,
  input  wire [7:0]   link_rx_slot,
  input  wire [1:0]   link_rx_beat,
  output wire         link_tx_valid,
  output wire [255:0] link_tx_data,
  output wire [1:0]   link_tx_beat,
  output wire [2:0]   link_tx_peer,
  output wire [5:0]   link_tx_comm,
  output wire [5:0]   link_tx_step,
  output wire [7:0]   link_tx_chunk,
  output wire [1:0]   link_tx_class,
  input  wire         credit_valid,
  input  wire [2:0]   credit_peer,
  input  wire [1:0]   credit_class,

  input  wire [11:0]  apb_addr,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr
);

  // Chains are stitched by the layout flow
  assign scan_out = 16'd0;

  // Resets
  wire core_reset;
  wire core_reset_n;
  wire apb_reset;
  wire apb_reset_n;

  ccs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset),
    .reset_n   (core_reset_n)
  );

  ccs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset),
    .reset_n   (apb_reset_n)
  );

  // Configuration crossing
  wire        core_request;
  wire [9:0]  core_word;
  wire        core_write;
  wire [31:0] core_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        core_up;

  ccs_apb u_apb (
    .pclk         (pclk),
    .reset        (apb_reset),
    .reset_n      (apb_reset_n),
    .core_rst_n   (rst_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .core_request (core_request),
    .core_word    (core_word),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_error   (core_error),
    .core_up      (core_up)
  );

  // Core signals
  wire        enable;
  wire        fatal;
  wire        walk_active;
  wire [1:0]  phase;

  wire        range_write;
  wire [1:0]  range_class;
  wire [7:0]  range_base;
  wire [8:0]  range_size;
  wire [3:0]  class_empty;
  wire        credit_write;
  wire [5:0]  credit_index;
  wire [7:0]  credit_value;
  wire [15:0] credit_read_data;
  wire [35:0] credit_available;
  wire [35:0] credit_empty;

  wire        settings_request;
  wire        settings_write;
  wire [5:0]  settings_index;
  wire [26:0] settings_wdata;
  wire        settings_grant;
  wire [26:0] settings_rdata;

  wire        state_error_valid;
  wire [5:0]  state_error_addr;
  wire        succ_error_valid;
  wire [5:0]  succ_error_addr;
  wire        chunk_error_valid;
  wire [7:0]  chunk_error_addr;
  wire        settings_error_valid;
  wire [5:0]  settings_error_addr;
  wire        dma_rx_error;
  wire        link_rx_error;
  wire        granted;

  ccs_config u_config (
    .clk                  (clk),
    .reset                (core_reset),
    .reset_n              (core_reset_n),
    .apb_request          (core_request),
    .apb_word             (core_word),
    .apb_write            (core_write),
    .apb_wdata            (core_wdata),
    .core_ack             (core_ack),
    .core_rdata           (core_rdata),
    .core_error           (core_error),
    .core_up              (core_up),
    .walk_active          (walk_active),
    .granted              (granted),
    .state_error_valid    (state_error_valid),
    .state_error_addr     (state_error_addr),
    .succ_error_valid     (succ_error_valid),
    .succ_error_addr      (succ_error_addr),
    .chunk_error_valid    (chunk_error_valid),
    .chunk_error_addr     (chunk_error_addr),
    .settings_error_valid (settings_error_valid),
    .settings_error_addr  (settings_error_addr),
    .rx_error             (dma_rx_error | link_rx_error),
    .enable               (enable),
    .fatal                (fatal),
    .range_write          (range_write),
    .range_class          (range_class),
    .range_base           (range_base),
    .range_size           (range_size),
    .class_empty          (class_empty),
    .credit_write         (credit_write),
    .credit_index         (credit_index),
    .credit_value         (credit_value),
    .credit_read_data     (credit_read_data),
    .settings_request     (settings_request),
    .settings_write       (settings_write),
    .settings_index       (settings_index),
    .settings_wdata       (settings_wdata),
    .settings_grant       (settings_grant),
    .settings_rdata       (settings_rdata)
  );

  // Intake
  wire        head_valid;
  wire [97:0] head_desc;
  wire        head_rejected;
  wire        head_pop;

  ccs_intake u_intake (
    .clk           (clk),
    .reset         (core_reset),
    .reset_n       (core_reset_n),
    .accept        (enable & ~walk_active & ~fatal),
    .intake_valid  (intake_valid),
    .intake_ready  (intake_ready),
    .intake_desc   (intake_desc),
    .class_empty   (class_empty),
    .credit_empty  (credit_empty),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_rejected (head_rejected),
    .head_pop      (head_pop)
  );

  // Step table
  wire        decrement_valid;
  wire [5:0]  decrement_step;
  wire        decrement_ready;
  wire        release_valid;
  wire [5:0]  release_step;
  wire        succ_read_enable;
  wire [5:0]  succ_read_step;
  wire [63:0] succ_read_data;
  wire        push_valid;
  wire [5:0]  push_step;
  wire [1:0]  push_class;
  wire [5:0]  push_comm;
  wire        push_dir;
  wire [2:0]  push_peer;
  wire [7:0]  push_chunks;
  wire [26:0] push_end;
  wire        finish_valid;
  wire [5:0]  finish_step;

  ccs_step_table u_step_table (
    .clk                  (clk),
    .reset                (core_reset),
    .intake_enable        (~fatal),
    .head_valid           (head_valid),
    .head_desc            (head_desc),
    .head_rejected        (head_rejected),
    .head_pop             (head_pop),
    .decrement_valid      (decrement_valid),
    .decrement_step       (decrement_step),
    .decrement_ready      (decrement_ready),
    .release_valid        (release_valid),
    .release_step         (release_step),
    .succ_read_enable     (succ_read_enable),
    .succ_read_step       (succ_read_step),
    .succ_read_data       (succ_read_data),
    .settings_request     (settings_request),
    .settings_write       (settings_write),
    .settings_index       (settings_index),
    .settings_wdata       (settings_wdata),
    .settings_grant       (settings_grant),
    .settings_rdata       (settings_rdata),
    .push_valid           (push_valid),
    .push_step            (push_step),
    .push_class           (push_class),
    .push_comm            (push_comm),
    .push_dir             (push_dir),
    .push_peer            (push_peer),
    .push_chunks          (push_chunks),
    .push_end             (push_end),
    .finish_valid         (finish_valid),
    .finish_step          (finish_step),
    .walk_active          (walk_active),
    .state_error_valid    (state_error_valid),
    .state_error_addr     (state_error_addr),
    .settings_error_valid (settings_error_valid),
    .settings_error_addr  (settings_error_addr)
  );

  // Ready window and allocator
  wire [READY_DEPTH-1:0]             entry_valid;
  wire [2*READY_DEPTH-1:0]           entry_class;
  wire [READY_DEPTH-1:0]             entry_dir;
  wire [3*READY_DEPTH-1:0]           entry_peer;
  wire [6*READY_DEPTH-1:0]           entry_step;
  wire [8*READY_DEPTH-1:0]           entry_remaining;
  wire [READY_DEPTH-1:0]             entry_last;
  wire [READY_DEPTH*READY_DEPTH-1:0] entry_older;

  wire [READY_DEPTH-1:0] grant_onehot;
  wire                   grant_valid;
  wire [3:0]             grant_class_onehot;
  wire [35:0]            grant_credit_onehot;
  wire [5:0]             grant_step;
  wire [7:0]             grant_remaining;
  wire [1:0]             grant_class;
  wire                   grant_dir;
  wire [2:0]             grant_peer;
  wire                   grant_last;
  wire [7:0]             grant_slot;

  wire [5:0]  lookup_step;
  wire [5:0]  lookup_comm;
  wire [7:0]  lookup_chunks;
  wire [26:0] lookup_end;

  wire [3:0]  slot_available;
  wire        link_start_valid;
  wire [1:0]  link_start_class;
  wire        dma_start_valid;
  wire [1:0]  dma_start_class;

  ccs_ready_window #(.READY_DEPTH(READY_DEPTH)) u_ready_window (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .push_valid         (push_valid),
    .push_step          (push_step),
    .push_class         (push_class),
    .push_comm          (push_comm),
    .push_dir           (push_dir),
    .push_peer          (push_peer),
    .push_chunks        (push_chunks),
    .push_end           (push_end),
    .grant_onehot       (grant_onehot),
    .grant_class_onehot (grant_class_onehot),
    .grant_last         (grant_last),
    .lookup_step        (lookup_step),
    .lookup_comm        (lookup_comm),
    .lookup_chunks      (lookup_chunks),
    .lookup_end         (lookup_end),
    .entry_valid        (entry_valid),
    .entry_class        (entry_class),
    .entry_dir          (entry_dir),
    .entry_peer         (entry_peer),
    .entry_step         (entry_step),
    .entry_remaining    (entry_remaining),
    .entry_last         (entry_last),
    .entry_older        (entry_older)
  );

  ccs_allocator #(.READY_DEPTH(READY_DEPTH)) u_allocator (
    .clk                 (clk),
    .reset               (core_reset),
    .grant_enable        (enable & ~fatal),
    .entry_valid         (entry_valid),
    .entry_class         (entry_class),
    .entry_dir           (entry_dir),
    .entry_peer          (entry_peer),
    .entry_step          (entry_step),
    .entry_remaining     (entry_remaining),
    .entry_last          (entry_last),
    .entry_older         (entry_older),
    .slot_available      (slot_available),
    .credit_available    (credit_available),
    .link_start_valid    (link_start_valid),
    .link_start_class    (link_start_class),
    .dma_start_valid     (dma_start_valid),
    .dma_start_class     (dma_start_class),
    .grant_onehot        (grant_onehot),
    .grant_valid         (grant_valid),
    .grant_class_onehot  (grant_class_onehot),
    .grant_credit_onehot (grant_credit_onehot),
    .grant_step          (grant_step),
    .grant_remaining     (grant_remaining),
    .grant_class         (grant_class),
    .grant_dir           (grant_dir),
    .grant_peer          (grant_peer),
    .grant_last          (grant_last)
  );

  ccs_credits u_credits (
    .clk              (clk),
    .reset            (core_reset),
    .enable           (enable),
    .credit_valid     (credit_valid),
    .credit_peer      (credit_peer),
    .credit_class     (credit_class),
    .dma_credit_valid (dma_credit_valid),
    .dma_credit_class (dma_credit_class),
    .write_valid      (credit_write),
    .write_index      (credit_index),
    .write_value      (credit_value),
    .grant_onehot     (grant_credit_onehot),
    .read_index       (credit_index),
    .read_data        (credit_read_data),
    .available        (credit_available),
    .initial_zero     (credit_empty)
  );

  // Slot pool; the send ports return slots in different phases
  wire        link_return_valid;
  wire [7:0]  link_return_slot;
  wire [1:0]  link_return_class;
  wire        dma_return_valid;
  wire [7:0]  dma_return_slot;
  wire [1:0]  dma_return_class;

  ccs_slot_pool u_slot_pool (
    .clk                (clk),
    .reset              (core_reset),
    .range_write        (range_write),
    .range_class        (range_class),
    .range_base         (range_base),
    .range_size         (range_size),
    .grant_class_onehot (grant_class_onehot),
    .return_valid       (link_return_valid | dma_return_valid),
    .return_slot        (link_return_valid ? link_return_slot : dma_return_slot),
    .return_class       (link_return_valid ? link_return_class : dma_return_class),
    .available          (slot_available),
    .grant_slot         (grant_slot)
  );

  // Requests
  wire        table_write_valid;
  wire [7:0]  table_write_slot;
  wire [51:0] table_write_header;
  wire        link_insert_valid;
  wire        dma_insert_valid;
  wire [7:0]  insert_slot;
  wire [1:0]  insert_class;

  ccs_request u_request (
    .clk                (clk),
    .reset              (core_reset),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .grant_valid        (grant_valid),
    .grant_step         (grant_step),
    .grant_remaining    (grant_remaining),
    .grant_class        (grant_class),
    .grant_dir          (grant_dir),
    .grant_peer         (grant_peer),
    .grant_slot         (grant_slot),
    .lookup_step        (lookup_step),
    .lookup_comm        (lookup_comm),
    .lookup_chunks      (lookup_chunks),
    .lookup_end         (lookup_end),
    .granted            (granted),
    .table_write_valid  (table_write_valid),
    .table_write_slot   (table_write_slot),
    .table_write_header (table_write_header),
    .link_insert_valid  (link_insert_valid),
    .dma_insert_valid   (dma_insert_valid),
    .insert_slot        (insert_slot),
    .insert_class       (insert_class),
    .dma_rd_valid       (dma_rd_valid),
    .dma_rd_ready       (dma_rd_ready),
    .dma_rd_addr        (dma_rd_addr),
    .dma_rd_slot        (dma_rd_slot),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_peer      (link_req_peer),
    .link_req_comm      (link_req_comm),
    .link_req_step      (link_req_step),
    .link_req_chunk     (link_req_chunk),
    .link_req_class     (link_req_class),
    .link_req_slot      (link_req_slot)
  );

  // Chunk table
  wire        link_header_read;
  wire [7:0]  link_header_slot;
  wire        dma_header_read;
  wire [7:0]  dma_header_slot;
  wire [51:0] header_data;
  wire        header_error;

  ccs_chunk_table u_chunk_table (
    .clk             (clk),
    .reset           (core_reset),
    .write_valid     (table_write_valid),
    .write_slot      (table_write_slot),
    .write_header    (table_write_header),
    .link_read_valid (link_header_read),
    .link_read_slot  (link_header_slot),
    .dma_read_valid  (dma_header_read),
    .dma_read_slot   (dma_header_slot),
    .read_header     (header_data),
    .read_error      (header_error),
    .read_slot       (chunk_error_addr)
  );

  assign chunk_error_valid = header_error;

  // Staging buffer and ports
  wire         dma_rx_write;
  wire [7:0]   dma_rx_write_slot;
  wire [255:0] dma_rx_write_data;
  wire         dma_rx_arrive;
  wire [7:0]   dma_rx_arrive_slot;
  wire         link_rx_write;
  wire [7:0]   link_rx_write_slot;
  wire [255:0] link_rx_write_data;
  wire         link_rx_arrive;
  wire [7:0]   link_rx_arrive_slot;
  wire         link_tx_read;
  wire [7:0]   link_tx_read_slot;
  wire [255:0] link_tx_read_data;
  wire         dma_tx_read;
  wire [7:0]   dma_tx_read_slot;
  wire [255:0] dma_tx_read_data;

  ccs_stage_buffer u_stage_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .phase         (phase),
    .dma_rx_write  (dma_rx_write),
    .dma_rx_slot   (dma_rx_write_slot),
    .dma_rx_data   (dma_rx_write_data),
    .link_rx_write (link_rx_write),
    .link_rx_slot  (link_rx_write_slot),
    .link_rx_data  (link_rx_write_data),
    .link_tx_read  (link_tx_read),
    .link_tx_slot  (link_tx_read_slot),
    .link_tx_data  (link_tx_read_data),
    .dma_tx_read   (dma_tx_read),
    .dma_tx_slot   (dma_tx_read_slot),
    .dma_tx_data   (dma_tx_read_data)
  );

  ccs_rx_port #(.PORT(0)) u_dma_rx (
    .clk          (clk),
    .reset        (core_reset),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .phase        (phase),
    .enable       (enable),
    .rx_valid     (dma_rx_valid),
    .rx_ready     (dma_rx_ready),
    .rx_data      (dma_rx_data),
    .rx_slot      (dma_rx_slot),
    .rx_beat      (dma_rx_beat),
    .write_enable (dma_rx_write),
    .write_slot   (dma_rx_write_slot),
    .write_data   (dma_rx_write_data),
    .arrive_valid (dma_rx_arrive),
    .arrive_slot  (dma_rx_arrive_slot),
    .order_error  (dma_rx_error)
  );

  ccs_rx_port #(.PORT(2)) u_link_rx (
    .clk          (clk),
    .reset        (core_reset),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .phase        (phase),
    .enable       (enable),
    .rx_valid     (link_rx_valid),
    .rx_ready     (link_rx_ready),
    .rx_data      (link_rx_data),
    .rx_slot      (link_rx_slot),
    .rx_beat      (link_rx_beat),
    .write_enable (link_rx_write),
    .write_slot   (link_rx_write_slot),
    .write_data   (link_rx_write_data),
    .arrive_valid (link_rx_arrive),
    .arrive_slot  (link_rx_arrive_slot),
    .order_error  (link_rx_error)
  );

  // Send steps go out on link_tx, receive steps on dma_tx
  wire [51:0] link_tx_header;
  wire [51:0] dma_tx_header;
  wire        link_leave_valid;
  wire [5:0]  link_leave_step;
  wire        dma_leave_valid;
  wire [5:0]  dma_leave_step;

  ccs_tx_port #(.PORT(1)) u_link_tx (
    .clk               (clk),
    .reset             (core_reset),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .phase             (phase),
    .insert_valid      (link_insert_valid),
    .insert_slot       (insert_slot),
    .insert_class      (insert_class),
    .arrive_valid      (dma_rx_arrive),
    .arrive_slot       (dma_rx_arrive_slot),
    .read_enable       (link_tx_read),
    .read_slot         (link_tx_read_slot),
    .read_data         (link_tx_read_data),
    .header_read_valid (link_header_read),
    .header_read_slot  (link_header_slot),
    .header_data       (header_data),
    .header_error      (header_error),
    .tx_valid          (link_tx_valid),
    .tx_data           (link_tx_data),
    .tx_beat           (link_tx_beat),
    .tx_header         (link_tx_header),
    .start_valid       (link_start_valid),
    .start_class       (link_start_class),
    .leave_valid       (link_leave_valid),
    .leave_step        (link_leave_step),
    .return_valid      (link_return_valid),
    .return_slot       (link_return_slot),
    .return_class      (link_return_class)
  );

  ccs_tx_port #(.PORT(3)) u_dma_tx (
    .clk               (clk),
    .reset             (core_reset),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .phase             (phase),
    .insert_valid      (dma_insert_valid),
    .insert_slot       (insert_slot),
    .insert_class      (insert_class),
    .arrive_valid      (link_rx_arrive),
    .arrive_slot       (link_rx_arrive_slot),
    .read_enable       (dma_tx_read),
    .read_slot         (dma_tx_read_slot),
    .read_data         (dma_tx_read_data),
    .header_read_valid (dma_header_read),
    .header_read_slot  (dma_header_slot),
    .header_data       (header_data),
    .header_error      (header_error),
    .tx_valid          (dma_tx_valid),
    .tx_data           (dma_tx_data),
    .tx_beat           (dma_tx_beat),
    .tx_header         (dma_tx_header),
    .start_valid       (dma_start_valid),
    .start_class       (dma_start_class),
    .leave_valid       (dma_leave_valid),
    .leave_step        (dma_leave_step),
    .return_valid      (dma_return_valid),
    .return_slot       (dma_return_slot),
    .return_class      (dma_return_class)
  );

  // Headers: step [5:0], comm [11:6], class [13:12], peer [16:14],
  // chunk [24:17], address [51:25]
  assign link_tx_step = link_tx_header[5:0];
  assign link_tx_comm = link_tx_header[11:6];
  assign link_tx_class = link_tx_header[13:12];
  assign link_tx_peer = link_tx_header[16:14];
  assign link_tx_chunk = link_tx_header[24:17];
  assign dma_tx_class = dma_tx_header[13:12];
  assign dma_tx_addr = dma_tx_header[51:25];

  // Completions
  ccs_completion u_completion (
    .clk              (clk),
    .reset            (core_reset),
    .reset_n          (core_reset_n),
    .init_valid       (push_valid),
    .init_step        (push_step),
    .init_chunks      (push_chunks),
    .finish_valid     (finish_valid),
    .finish_step      (finish_step),
    .link_leave_valid (link_leave_valid),
    .link_leave_step  (link_leave_step),
    .dma_leave_valid  (dma_leave_valid),
    .dma_leave_step   (dma_leave_step),
    .succ_read_enable (succ_read_enable),
    .succ_read_step   (succ_read_step),
    .succ_read_data   (succ_read_data),
    .decrement_valid  (decrement_valid),
    .decrement_step   (decrement_step),
    .decrement_ready  (decrement_ready),
    .release_valid    (release_valid),
    .release_step     (release_step),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_step         (cpl_step),
    .cpl_comm         (cpl_comm),
    .cpl_status       (cpl_status),
    .succ_error_valid (succ_error_valid),
    .succ_error_addr  (succ_error_addr)
  );

endmodule
