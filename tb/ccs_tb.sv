// Aulla-CCS top-level testbench

`timescale 1ns/1ps

module ccs_tb;
  import ccs_model_pkg::*;
  import ccs_bench_pkg::*;

  // Clocks

  real period_ns = 1.30;
  real pclk_period_ns = 10.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the APB clock at an odd offset so its edges drift against the core clock
  initial begin
    #3.217;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Ports

  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic intake_valid = 0;
  wire intake_ready;
  logic [127:0] intake_desc = '0;

  wire dma_rd_valid;
  logic dma_rd_ready = 0;
  wire [26:0] dma_rd_addr;
  wire [7:0] dma_rd_slot;
  logic dma_rx_valid = 0;
  wire dma_rx_ready;
  logic [255:0] dma_rx_data = '0;
  logic [7:0] dma_rx_slot = '0;
  logic [1:0] dma_rx_beat = '0;
  wire dma_tx_valid;
  wire [255:0] dma_tx_data;
  wire [26:0] dma_tx_addr;
  wire [1:0] dma_tx_beat;
  wire [1:0] dma_tx_class;
  logic dma_credit_valid = 0;
  logic [1:0] dma_credit_class = '0;

  wire cpl_valid;
  logic cpl_ready = 0;
  wire [5:0] cpl_step;
  wire [5:0] cpl_comm;
  wire [1:0] cpl_status;

  wire link_req_valid;
  logic link_req_ready = 0;
  wire [2:0] link_req_peer;
  wire [5:0] link_req_comm;
  wire [5:0] link_req_step;
  wire [7:0] link_req_chunk;
  wire [1:0] link_req_class;
  wire [7:0] link_req_slot;
  logic link_rx_valid = 0;
  wire link_rx_ready;
  logic [255:0] link_rx_data = '0;
  logic [7:0] link_rx_slot = '0;
  logic [1:0] link_rx_beat = '0;
  wire link_tx_valid;
  wire [255:0] link_tx_data;
  wire [1:0] link_tx_beat;
  wire [2:0] link_tx_peer;
  wire [5:0] link_tx_comm;
  wire [5:0] link_tx_step;
  wire [7:0] link_tx_chunk;
  wire [1:0] link_tx_class;
  logic credit_valid = 0;
  logic [2:0] credit_peer = '0;
  logic [1:0] credit_class = '0;

  logic [11:0] apb_addr = '0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  aulla_ccs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .intake_valid     (intake_valid),
    .intake_ready     (intake_ready),
    .intake_desc      (intake_desc),
    .dma_rd_valid     (dma_rd_valid),
    .dma_rd_ready     (dma_rd_ready),
    .dma_rd_addr      (dma_rd_addr),
    .dma_rd_slot      (dma_rd_slot),
    .dma_rx_valid     (dma_rx_valid),
    .dma_rx_ready     (dma_rx_ready),
    .dma_rx_data      (dma_rx_data),
    .dma_rx_slot      (dma_rx_slot),
    .dma_rx_beat      (dma_rx_beat),
    .dma_tx_valid     (dma_tx_valid),
    .dma_tx_data      (dma_tx_data),
    .dma_tx_addr      (dma_tx_addr),
    .dma_tx_beat      (dma_tx_beat),
    .dma_tx_class     (dma_tx_class),
    .dma_credit_valid (dma_credit_valid),
    .dma_credit_class (dma_credit_class),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_step         (cpl_step),
    .cpl_comm         (cpl_comm),
    .cpl_status       (cpl_status),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (link_req_ready),
    .link_req_peer    (link_req_peer),
    .link_req_comm    (link_req_comm),
    .link_req_step    (link_req_step),
    .link_req_chunk   (link_req_chunk),
    .link_req_class   (link_req_class),
    .link_req_slot    (link_req_slot),
    .link_rx_valid    (link_rx_valid),
    .link_rx_ready    (link_rx_ready),
    .link_rx_data     (link_rx_data),
    .link_rx_slot     (link_rx_slot),
    .link_rx_beat     (link_rx_beat),
    .link_tx_valid    (link_tx_valid),
    .link_tx_data     (link_tx_data),
    .link_tx_beat     (link_tx_beat),
    .link_tx_peer     (link_tx_peer),
    .link_tx_comm     (link_tx_comm),
    .link_tx_step     (link_tx_step),
    .link_tx_chunk    (link_tx_chunk),
    .link_tx_class    (link_tx_class),
    .credit_valid     (credit_valid),
    .credit_peer      (credit_peer),
    .credit_class     (credit_class),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr)
  );

`ifdef GRANT_ORDER_CHECK
  ccs_grant_order u_grant_order ();
`endif

  // Register map

  localparam int REG_ID = 12'h000;
  localparam int REG_CTRL = 12'h004;
  localparam int REG_STATUS = 12'h008;
  localparam int REG_GRANTS = 12'h00C;
  localparam bit [31:0] ID_VALUE = 32'h0CC5_0100;

  function automatic int class_range_reg(int buffer_class);
    return 12'h010 + 4 * buffer_class;
  endfunction

  function automatic int credit_reg(int dest, int buffer_class);
    return 12'h040 + 4 * (4 * dest + buffer_class);
  endfunction

  function automatic int comm_base_reg(int comm);
    return 12'h100 + 4 * comm;
  endfunction

  // Bench state

  string test_name = "workload";
  int seed = 1;
  bit random_start = 0;
  ccs_random rng;
  ccs_model model;
  ccs_host host;
  ccs_planner planner;
  ccs_source memory_source;
  ccs_source link_source;
  ccs_sink link_sink;
  ccs_sink dma_sink;
  ccs_credit_port peer_credits;
  ccs_credit_port local_credits;
  chunk_t memory[addr_t];

  longint cycle = 0;
  longint pclk_cycle = 0;
  int bench_errors = 0;

  int intake_gap_pct = 0;
  int intake_pause_pct = 0;
  int intake_pause_max = 0;
  int cpl_stall_pct = 0;
  int rd_stall_pct = 0;
  int req_stall_pct = 0;
  int long_stall_pct = 0;
  int long_stall_min = 0;
  int long_stall_max = 0;
  int credit_delay_min = 1;
  int credit_delay_max = 2;

  int intake_id = -1;
  bit intake_stale = 0;
  bit first_descriptor_due = 0;
  int intake_pause_left = 0;
  int rd_stall_left = 0;
  int req_stall_left = 0;

  bit enable_started = 0;
  bit strict_rx = 0;
  bit quiet_expected = 0;
  bit fatal_seen = 0;
  longint drop_check_from = -1;
  longint core_reset_cycle = -1;
  int core_resets = 0;
  longint last_progress = 0;
  longint max_cycles = 400000;

  int intakes = 0;
  int rd_requests = 0;
  int link_requests = 0;
  int completions_seen = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_requests = 0;
  int window_reads = 0;
  longint first_request_cycle = -1;
  longint link_tx_previous_last = -1;
  longint dma_tx_previous_last = -1;

  longint completion_edge[STEP_COUNT] = '{default: 0};
  longint staged_from[SLOT_COUNT] = '{default: -1};
  int staged_pairs[8] = '{default: 0};
  int immediate_reuses = 0;
  int latency_hits[2][4];
  int latency_checked = 0;
  int latency_worst = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR [%0d] %s", cycle, text);
  endfunction

  function automatic string send_port_name(int dir);
    if (dir)
      return "dma_tx";
    return "link_tx";
  endfunction

  function automatic int total_errors();
    int errors = bench_errors + model.error_count;
`ifdef GRANT_ORDER_CHECK
    errors += u_grant_order.errors;
`endif
    return errors;
  endfunction

  function automatic chunk_t memory_read(addr_t addr);
    if (memory.exists(addr))
      return memory[addr];
    return memory_chunk(addr);
  endfunction

  // Check reset gating

  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  function automatic void check_reset_outputs();
    logic [7:0] handshakes = {intake_ready, dma_rd_valid, dma_rx_ready, dma_tx_valid, cpl_valid,
                              link_req_valid, link_rx_ready, link_tx_valid};
    if (rst_n && drop_check_from >= 0 && cycle >= drop_check_from && $isunknown(handshakes))
      fail($sformatf("ready or valid output unknown at cycle %0d after the core reset", cycle));
    if (rst_n)
      return;
    core_reset_edges++;
    if (handshakes !== 8'h00)
      fail($sformatf("core port offered or accepted a transfer at cycle %0d while rst_n was low (intake_ready %b dma_rd_valid %b dma_rx_ready %b dma_tx_valid %b cpl_valid %b link_req_valid %b link_rx_ready %b link_tx_valid %b)",
                     cycle, intake_ready, dma_rd_valid, dma_rx_ready, dma_tx_valid, cpl_valid,
                     link_req_valid, link_rx_ready, link_tx_valid));
  endfunction

  // Observed transfers

  function automatic void observe_intake();
    if (!(intake_valid && intake_ready))
      return;
    last_progress = cycle;
    if (!enable_started)
      fail($sformatf("descriptor taken at cycle %0d before CTRL.ENABLE was set", cycle));
    if (fatal_seen)
      fail($sformatf("descriptor taken at cycle %0d after a fatal error", cycle));
    if (intake_stale || intake_id < 0) begin
      fail($sformatf("descriptor taken at cycle %0d that was presented before a reset", cycle));
      return;
    end
    model.on_intake(intake_id, cycle);
    intakes++;
    intake_id = -1;
  endfunction

  function automatic void count_request();
    last_progress = cycle;
    if (first_request_cycle < 0)
      first_request_cycle = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_requests++;
    if (quiet_expected)
      fail($sformatf("request issued at cycle %0d after a core reset and before ENABLE", cycle));
    if (fatal_seen)
      fail($sformatf("request issued at cycle %0d after the fatal error had stopped granting", cycle));
  endfunction

  function automatic void observe_requests();
    if (dma_rd_valid && dma_rd_ready) begin
      chunk_t expected;
      chunk_t stored = memory_read(dma_rd_addr);
      int id = model.on_read_request(dma_rd_addr, dma_rd_slot, cycle, expected);
      int buffer_class = (id >= 0) ? model.steps[id].level : 0;
      if (id >= 0 && stored != expected)
        model.error($sformatf("local memory at %h does not hold the data step %0d must read when its dma_rd was accepted at cycle %0d",
                              dma_rd_addr, model.steps[id].number, cycle));
      memory_source.push(dma_rd_slot, stored, buffer_class, cycle);
      rd_requests++;
      if (cycle >= window_start && cycle < window_end)
        window_reads++;
      count_request();
    end
    if (link_req_valid && link_req_ready) begin
      int id = model.on_link_request(link_req_peer, link_req_comm, link_req_step, link_req_chunk,
                                     link_req_class, link_req_slot, cycle);
      link_source.push(link_req_slot, model.link_answer(link_req_peer, link_req_comm, link_req_step, link_req_chunk),
                       link_req_class, cycle);
      link_requests++;
      count_request();
    end
  endfunction

  // Check the latency from a request edge to beat 0 registered at the send port
  function automatic void check_latency(int flow, int slot, longint beat0_cycle, longint previous_last, ccs_source source);
    longint request = source.slot_request[slot];
    longint present = source.slot_present[slot];
    longint take = source.slot_take[slot];
    longint latency;
    longint wait_cycles;
    if (slot < 0 || request < 0 || present < 0 || take < 0)
      return;
    if (present != request + 1 || previous_last > request || request <= core_reset_cycle)
      return;
    latency = (beat0_cycle - 1) - request;
    wait_cycles = take - present;
    latency_checked++;
    if (latency > latency_worst)
      latency_worst = int'(latency);
    if (latency > 7)
      fail($sformatf("%s flow: beat 0 of slot %0d registered %0d edges after its request at cycle %0d (idle port, beat 0 waited %0d), limit 7",
                     flow_name(flow), slot, latency, request, wait_cycles));
    else if (wait_cycles >= 0 && wait_cycles < 4)
      latency_hits[flow][wait_cycles]++;
  endfunction

  // Count chunks taken at a receive port while a chunk whose slot differs
  // in one bit is still between its receive and send ports
  function automatic void note_staging(ccs_source source, bit ready);
    int slot;
    if (!(source.valid && ready && source.beat == 0 && rst_n))
      return;
    slot = source.current.slot;
    for (int k = 0; k < 8; k++)
      if (staged_from[slot ^ (1 << k)] >= 0)
        staged_pairs[k]++;
    staged_from[slot] = cycle;
  endfunction

  function automatic void observe_sends();
    bit [63:0] link_header = {39'h0, link_tx_peer, link_tx_comm, link_tx_step, link_tx_chunk, link_tx_class};
    bit [63:0] dma_header = {35'h0, dma_tx_addr, dma_tx_class};
    if (quiet_expected && (link_tx_valid || dma_tx_valid))
      fail($sformatf("send port active at cycle %0d after a core reset and before ENABLE", cycle));
    if (link_tx_valid || dma_tx_valid)
      last_progress = cycle;

    if (link_sink.take(link_tx_valid, link_tx_beat, link_header, link_tx_data, cycle)) begin
      int peer = int'(link_sink.header[24:22]);
      int comm = int'(link_sink.header[21:16]);
      int step = int'(link_sink.header[15:10]);
      int chunk = int'(link_sink.header[9:2]);
      int buffer_class = int'(link_sink.header[1:0]);
      int slot = model.on_link_tx(peer, comm, step, chunk, buffer_class, link_sink.data, cycle);
      check_latency(0, slot, link_sink.first_cycle, link_tx_previous_last, memory_source);
      if (slot >= 0)
        staged_from[slot] = -1;
      link_tx_previous_last = cycle;
      peer_credits.push(peer, buffer_class, cycle + rng.between(credit_delay_min, credit_delay_max), model.epoch);
    end

    if (dma_sink.take(dma_tx_valid, dma_tx_beat, dma_header, dma_tx_data, cycle)) begin
      addr_t addr = addr_t'(dma_sink.header[28:2]);
      int buffer_class = int'(dma_sink.header[1:0]);
      int slot = model.on_dma_tx(addr, buffer_class, dma_sink.data, cycle);
      memory[addr] = dma_sink.data;
      check_latency(1, slot, dma_sink.first_cycle, dma_tx_previous_last, link_source);
      if (slot >= 0)
        staged_from[slot] = -1;
      dma_tx_previous_last = cycle;
      local_credits.push(LOCAL_DEST, buffer_class, cycle + rng.between(credit_delay_min, credit_delay_max), model.epoch);
    end
  endfunction

  function automatic void observe_completion();
    int id;
    if (!(cpl_valid && cpl_ready))
      return;
    last_progress = cycle;
    if (quiet_expected)
      fail($sformatf("completion offered at cycle %0d after a core reset and before ENABLE", cycle));
    id = model.on_completion(cpl_step, cpl_comm, cpl_status, cycle);
    completions_seen++;
    if (id >= 0) begin
      host.free_number(id);
      completion_edge[cpl_step] = cycle;
    end
  endfunction

  // Driven inputs

  function automatic void present(int id);
    desc_t desc = model.descriptor(id);
    ccs_step s = model.steps[id];
    intake_id = id;
    intake_stale = 0;
    intake_valid <= 1;
    intake_desc <= desc;
    if (completion_edge[s.number] == cycle)
      immediate_reuses++;
    else
      foreach (s.succs[i])
        if (completion_edge[model.steps[s.succs[i]].number] == cycle) begin
          immediate_reuses++;
          break;
        end
  endfunction

  // Present a one-chunk step from the first cycle after every core reset
  function automatic void present_first_descriptor();
    ccs_step s = model.add_step(0, 0, 0, 0, 1);
    s.number = host.take_number();
    present(s.id);
  endfunction

  function automatic void drive_intake();
    bit busy = intake_valid && !(intake_valid && intake_ready);
    if (!rst_n)
      return;
    if (first_descriptor_due) begin
      first_descriptor_due = 0;
      present_first_descriptor();
      return;
    end
    if (busy && !intake_stale)
      return;
    if (intake_pause_left > 0) begin
      intake_pause_left--;
      intake_valid <= 0;
      return;
    end
    if (rng.percent(intake_pause_pct))
      intake_pause_left = rng.between(1, intake_pause_max);
    if (!enable_started || rng.percent(intake_gap_pct)) begin
      intake_valid <= 0;
      return;
    end
    begin
      int id = host.next();
      if (id >= 0)
        present(id);
      else
        intake_valid <= 0;
    end
  endfunction

  function automatic bit stall(ref int left, input int short_pct);
    if (left > 0) begin
      left--;
      return 1;
    end
    if (rng.percent(long_stall_pct)) begin
      left = rng.between(long_stall_min, long_stall_max);
      return 1;
    end
    return rng.percent(short_pct);
  endfunction

  function automatic void drive_ports();
    ccs_credit credit;
    dma_rd_ready <= !stall(rd_stall_left, rd_stall_pct);
    link_req_ready <= !stall(req_stall_left, req_stall_pct);
    cpl_ready <= !rng.percent(cpl_stall_pct);

    dma_rx_valid <= memory_source.valid;
    dma_rx_slot <= 8'(memory_source.out_slot);
    dma_rx_beat <= 2'(memory_source.out_beat);
    dma_rx_data <= memory_source.out_data;
    link_rx_valid <= link_source.valid;
    link_rx_slot <= 8'(link_source.out_slot);
    link_rx_beat <= 2'(link_source.out_beat);
    link_rx_data <= link_source.out_data;

    credit = peer_credits.pop(cycle);
    credit_valid <= (credit != null);
    if (credit != null) begin
      credit_peer <= 3'(credit.dest);
      credit_class <= 2'(credit.buffer_class);
      if (credit.epoch == model.epoch)
        model.on_credit(credit.dest, credit.buffer_class);
    end
    credit = local_credits.pop(cycle);
    dma_credit_valid <= (credit != null);
    if (credit != null) begin
      dma_credit_class <= 2'(credit.buffer_class);
      if (credit.epoch == model.epoch)
        model.on_credit(credit.dest, credit.buffer_class);
    end
  endfunction

  // One core edge

  always @(posedge clk) begin
    cycle++;
    check_reset_outputs();
    if (rst_n && drop_check_from >= 0 && cycle >= drop_check_from && !enable_started && !(dma_rx_ready && link_rx_ready))
      fail($sformatf("receive port not ready at cycle %0d after a core reset and before ENABLE (dma_rx_ready %b link_rx_ready %b)",
                     cycle, dma_rx_ready, link_rx_ready));
    observe_intake();
    observe_requests();
    note_staging(memory_source, dma_rx_ready);
    note_staging(link_source, link_rx_ready);
    memory_source.step(dma_rx_ready, cycle, strict_rx && rst_n);
    link_source.step(link_rx_ready, cycle, strict_rx && rst_n);
    observe_sends();
    observe_completion();
    drive_intake();
    drive_ports();
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > 20000 && (model.live_steps() > 0 || !host.idle())) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles at cycle %0d with %0d live steps", cycle, model.live_steps()));
      finish_run();
    end
  end

  // APB master

  bit apb_request = 0;
  bit apb_request_write = 0;
  int apb_request_addr = 0;
  bit [31:0] apb_request_wdata = '0;
  bit apb_done = 0;
  bit apb_done_ok = 0;
  bit [31:0] apb_done_rdata = '0;
  bit apb_done_slverr = 0;
  realtime apb_done_time = 0;
  int apb_state = 0;
  int apb_waited = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!presetn)
      apb_reset_edges++;
    if (!presetn && apb_ready !== 1'b0)
      fail($sformatf("apb_ready %b at pclk cycle %0d while presetn was low", apb_ready, pclk_cycle));
    case (apb_state)
      0: if (apb_request && presetn) begin
        apb_request = 0;
        apb_addr <= 12'(apb_request_addr);
        apb_write <= apb_request_write;
        apb_wdata <= apb_request_wdata;
        apb_sel <= 1;
        apb_enable <= 0;
        if (apb_request_write && apb_request_addr == REG_CTRL && apb_request_wdata[0]) begin
          enable_started = 1;
          quiet_expected = 0;
          strict_rx = 1;
        end
        apb_state = 1;
      end
      1: begin
        apb_enable <= 1;
        apb_waited = 0;
        apb_state = 2;
      end
      default: begin
        if (apb_ready) begin
          apb_done_rdata = apb_rdata;
          apb_done_slverr = apb_slverr;
          apb_done_time = $realtime;
          apb_done_ok = 1;
          apb_done = 1;
          apb_sel <= 0;
          apb_enable <= 0;
          apb_state = 0;
        end else if (++apb_waited > 400) begin
          fail($sformatf("APB access to %h got no apb_ready in 400 pclk cycles", apb_request_addr));
          apb_done_ok = 0;
          apb_done = 1;
          apb_sel <= 0;
          apb_enable <= 0;
          apb_state = 0;
        end
      end
    endcase
  end

  // Drop the access in flight, because the master shares the APB reset
  always @(negedge presetn) begin
    apb_sel = 0;
    apb_enable = 0;
    if (apb_state != 0 || apb_request) begin
      apb_state = 0;
      apb_request = 0;
      apb_done_ok = 0;
      apb_done = 1;
    end
  end

  task automatic apb_access(input bit write, input int addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit done);
    while (!presetn)
      @(posedge pclk);
    apb_done = 0;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request = 1;
    wait (apb_done);
    rdata = apb_done_rdata;
    slverr = apb_done_slverr;
    done = apb_done_ok;
  endtask

  task automatic reg_write(int addr, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, addr, data, rdata, slverr, done);
    if (!done)
      fail($sformatf("APB write of %h to %h did not finish", data, addr));
    else if (slverr != expect_error)
      fail($sformatf("APB write of %h to %h answered slverr %0d, expected %0d", data, addr, slverr, expect_error));
  endtask

  task automatic reg_read(int addr, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit done;
    apb_access(0, addr, '0, data, slverr, done);
    if (!done)
      fail($sformatf("APB read of %h did not finish", addr));
    else if (slverr != expect_error)
      fail($sformatf("APB read of %h answered slverr %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic reg_expect(int addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // Resets

  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;

  function automatic void core_reset_asserted();
    core_reset_fall = $realtime;
    model.core_reset();
    host.reset();
    link_sink.drop();
    dma_sink.drop();
    enable_started = 0;
    strict_rx = 0;
    quiet_expected = 1;
    fatal_seen = 0;
    drop_check_from = -1;
    core_reset_cycle = cycle;
    intake_stale = intake_valid;
    intake_id = -1;
    intake_pause_left = 0;
    core_resets++;
    rx_error_expected = 0;
    foreach (staged_from[slot])
      staged_from[slot] = -1;
  endfunction

  function automatic void core_reset_released();
    drop_check_from = cycle + 4;
    first_descriptor_due = 1;
  endfunction

  task automatic wait_minimum_reset();
    real length = (32.0 * period_ns > 4.0 * pclk_period_ns) ? 32.0 * period_ns : 4.0 * pclk_period_ns;
    #(length);
    #(period_ns * 0.05 * real'(rng.below(6)));
  endtask

  task automatic core_reset_pulse();
    rst_n = 0;
    core_reset_asserted();
    wait_minimum_reset();
    rst_n = 1;
    core_reset_rise = $realtime;
    core_reset_released();
  endtask

  task automatic apb_reset_pulse();
    presetn = 0;
    wait_minimum_reset();
    presetn = 1;
  endtask

  task automatic both_resets_pulse();
    rst_n = 0;
    presetn = 0;
    core_reset_asserted();
    wait_minimum_reset();
    if (rng.percent(50)) begin
      presetn = 1;
      #(pclk_period_ns * 0.1 * real'(rng.below(10)));
      rst_n = 1;
      core_reset_rise = $realtime;
    end else begin
      rst_n = 1;
      core_reset_rise = $realtime;
      #(pclk_period_ns * 0.1 * real'(rng.below(10)));
      presetn = 1;
    end
    core_reset_released();
  endtask

  task automatic mid_cycle();
    @(posedge clk);
    #(period_ns * (0.1 + 0.08 * real'(rng.below(10))));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Bring-up

  ccs_config plan_cfg;

  // Expect the first access after a core reset to fall in the table clear
  task automatic expect_clear_refusal();
    bit [31:0] data;
    reg_read(REG_ID, data, 1);
  endtask

  task automatic wait_clear();
    bit [31:0] data;
    bit slverr;
    bit done;
    int tries = 0;
    forever begin
      apb_access(0, REG_ID, '0, data, slverr, done);
      tries++;
      if (done && !slverr)
        break;
      if (tries > 40) begin
        fail("APB still refused 40 accesses after a core reset");
        return;
      end
    end
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
  endtask

  task automatic load_config(ccs_config cfg, bit all_credits = 1);
    for (int c = 0; c < CLASS_COUNT; c++) begin
      reg_write(class_range_reg(c), {15'h0, 9'(cfg.class_size[c]), 8'(cfg.class_base[c])});
      model.cfg.class_base[c] = cfg.class_base[c];
      model.cfg.class_size[c] = cfg.class_size[c];
    end
    for (int d = 0; d < DEST_COUNT; d++)
      for (int c = 0; c < CLASS_COUNT; c++)
        if (all_credits || cfg.credit_init[d][c] != 0) begin
          reg_write(credit_reg(d, c), 32'(cfg.credit_init[d][c]));
          model.cfg.credit_init[d][c] = cfg.credit_init[d][c];
        end
    for (int m = 0; m < COMM_COUNT; m++)
      if (all_credits || cfg.comm_base[m] != 0 || m == 0) begin
        reg_write(comm_base_reg(m), 32'(cfg.comm_base[m]));
        model.cfg.comm_base[m] = cfg.comm_base[m];
      end
  endtask

  task automatic set_enable();
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
  endtask

  task automatic bring_up(ccs_config cfg, bit all_registers = 1);
    $display("[%0d] bring-up", cycle);
    wait_clear();
    load_config(cfg, all_registers);
    set_enable();
  endtask

  function automatic ccs_config traffic_config(int credits = 32, int local_credits_per_class = 48);
    ccs_config cfg = new();
    for (int c = 0; c < CLASS_COUNT; c++) begin
      cfg.class_base[c] = 64 * c;
      cfg.class_size[c] = 64;
      for (int d = 0; d < 8; d++)
        cfg.credit_init[d][c] = credits;
      cfg.credit_init[LOCAL_DEST][c] = local_credits_per_class;
    end
    // Keep every buffer clear of the low addresses that communicator 63 wraps into
    for (int m = 0; m < COMM_COUNT; m++)
      cfg.comm_base[m] = addr_t'((m << 20) + (1 << 18) + rng.below(1 << 18));
    cfg.comm_base[63] = addr_t'((1 << 27) - 24);
    return cfg;
  endfunction

  // Wait for the traffic to drain

  function automatic bit drained();
    return host.idle() && intake_id < 0 && model.live_steps() == 0 &&
           memory_source.pending() == 0 && link_source.pending() == 0 &&
           peer_credits.items.size() == 0 && local_credits.items.size() == 0;
  endfunction

  task automatic quiesce(string label, int limit = 100000);
    longint start = cycle;
    longint next_report = cycle + 5000;
    while (!drained()) begin
      @(posedge clk);
      if (cycle >= next_report) begin
        $display("[%0d] %s: %0d steps live, %0d waiting, %0d chunks sent", cycle, label,
                 model.live_steps(), host.plan.size(), model.chunks_sent);
        next_report = cycle + 5000;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not finish in %0d cycles (%0d steps live, %0d waiting)",
                       label, limit, model.live_steps(), host.plan.size()));
        return;
      end
    end
    cycles(20);
  endtask

  // Compare the counters once the block is idle
  bit rx_error_expected = 0;

  task automatic check_accounting(bit credits_too = 0);
    bit [31:0] data;
    reg_expect(REG_STATUS, {19'h0, rx_error_expected, 8'h0, 2'h0, 1'b0, 1'b1}, 32'h1003);
    reg_read(REG_GRANTS, data);
    if (data != 32'(model.requests_since_reset))
      fail($sformatf("GRANTS reads %0d, but %0d requests were issued since the core reset", data, model.requests_since_reset));
    if (credits_too)
      for (int d = 0; d < DEST_COUNT; d++)
        for (int c = 0; c < CLASS_COUNT; c++)
          if (model.cfg.credit_init[d][c] != 0)
            reg_expect(credit_reg(d, c), {16'h0, 8'(model.cfg.credit_init[d][c]), 8'(model.cfg.credit_init[d][c])}, 32'hFFFF);
    model.final_check();
  endtask

  task automatic finish_traffic(string label, bit credits_too = 0);
    quiesce(label);
    check_accounting(credits_too);
    $display("[%0d] %s: done, %0d steps completed, %0d chunks sent, %0d errors so far",
             cycle, label, model.completions, model.chunks_sent, total_errors());
  endtask

  // Stall profiles

  function automatic void prompt_profile();
    intake_gap_pct = 0;
    intake_pause_pct = 0;
    intake_pause_max = 0;
    cpl_stall_pct = 0;
    rd_stall_pct = 0;
    req_stall_pct = 0;
    long_stall_pct = 0;
    credit_delay_min = 1;
    credit_delay_max = 2;
    foreach (memory_source.hold_class[c]) begin
      memory_source.hold_class[c] = 0;
      link_source.hold_class[c] = 0;
    end
    memory_source.delay_min = 0;
    memory_source.delay_max = 0;
    memory_source.gap_max = 0;
    memory_source.shuffle = 0;
    link_source.delay_min = 0;
    link_source.delay_max = 0;
    link_source.gap_max = 0;
    link_source.shuffle = 0;
  endfunction

  function automatic void stall_profile();
    prompt_profile();
    intake_gap_pct = 30;
    cpl_stall_pct = 40;
    rd_stall_pct = 35;
    req_stall_pct = 35;
    credit_delay_min = 1;
    credit_delay_max = 16;
    memory_source.gap_max = 5;
    link_source.gap_max = 5;
    memory_source.delay_max = 6;
    link_source.delay_max = 6;
  endfunction

  function automatic void answer_profile();
    prompt_profile();
    memory_source.shuffle = 1;
    link_source.shuffle = 1;
    memory_source.delay_max = 60;
    link_source.delay_max = 60;
    memory_source.gap_max = 2;
    link_source.gap_max = 2;
    req_stall_pct = 5;
    rd_stall_pct = 5;
    long_stall_pct = 3;
    long_stall_min = 6;
    long_stall_max = 40;
    intake_pause_pct = 2;
    intake_pause_max = 120;
    credit_delay_max = 8;
  endfunction

  function automatic int_queue_t comm_range(int first, int count);
    int_queue_t comms;
    for (int m = first; m < first + count; m++)
      comms.push_back(m);
    return comms;
  endfunction

  // Tests

  // Assert both resets with a falling edge before the first clock edge, so
  // that flops starting at any value see the asynchronous reset.
  task automatic power_up();
    if (random_start) begin
      random_power_up();
      return;
    end
    $display("[%0d] power-up", cycle);
    #0.2;
    rst_n = 0;
    presetn = 0;
    core_reset_asserted();
    wait_minimum_reset();
    #(period_ns * 3.3);
    presetn = 1;
    #(period_ns * 2.6);
    rst_n = 1;
    core_reset_rise = $realtime;
    core_reset_released();
    expect_clear_refusal();
  endtask

  function automatic void report_reset(string label, int core_edges, int apb_edges);
    $display("[%0d] power-up: %s held for %0d core and %0d APB edges, %0d errors so far",
             cycle, label, core_reset_edges - core_edges, apb_reset_edges - apb_edges, total_errors());
  endfunction

  // Start from the contents that the simulator and the macro models drew
  // from the seed, and apply the core reset alone, the APB reset alone and
  // then both, each at the minimum length. The APB reset follows the core
  // reset within the table clear, so a request that the APB side's start
  // state sent across is refused and has no effect.
  task automatic random_power_up();
    int core_edges;
    int apb_edges;
    $display("[%0d] power-up: random register and macro contents from seed %0d", cycle, seed);
    #0.2;
    core_edges = core_reset_edges;
    apb_edges = apb_reset_edges;
    rst_n = 0;
    core_reset_asserted();
    wait_minimum_reset();
    rst_n = 1;
    core_reset_rise = $realtime;
    core_reset_released();
    report_reset("core reset alone", core_edges, apb_edges);

    mid_cycle();
    core_edges = core_reset_edges;
    apb_edges = apb_reset_edges;
    apb_reset_pulse();
    report_reset("APB reset alone", core_edges, apb_edges);

    mid_cycle();
    core_edges = core_reset_edges;
    apb_edges = apb_reset_edges;
    both_resets_pulse();
    report_reset("both resets", core_edges, apb_edges);
    expect_clear_refusal();
  endtask

  task automatic test_workload();
    plan_cfg = traffic_config();
    bring_up(plan_cfg);
    prompt_profile();
    planner.pipelines(host, comm_range(0, 14), 24, 4, 12, 0, 1);
    $display("[%0d] workload: %0d steps planned", cycle, host.plan.size());
    while (first_request_cycle < 0)
      @(posedge clk);
    window_start = first_request_cycle + 500;
    window_end = window_start + 8000;
    while (cycle < window_end) begin
      @(posedge clk);
      if (cycle % 2000 == 0)
        $display("[%0d] workload: %0d chunks sent, %0d steps waiting", cycle, model.chunks_sent, host.plan.size());
    end
    if (host.idle() && model.live_steps() == 0)
      fail("workload ran out of steps before the end of the measuring window");
    $display("[%0d] workload: %0d requests in the 8000-cycle window from cycle %0d (%0d on dma_rd, %0d on link_req)",
             cycle, window_requests, window_start, window_reads, window_requests - window_reads);
    $display("FIGURE grants_per_kcycle %0d", (window_requests + 4) / 8);
    finish_traffic("workload", 1);
  endtask

  task automatic test_stalls();
    plan_cfg = traffic_config(12, 16);
    bring_up(plan_cfg);
    stall_profile();
    model.next_offset[62] = 65500;
    planner.random_graph(host, 160, comm_range(50, 14), 1, 12, 10, 3, 15, 20);
    planner.pipelines(host, comm_range(20, 6), 6, 1, 10, 20, 0);
    $display("[%0d] stalls: %0d steps planned", cycle, host.plan.size());
    finish_traffic("stalls", 1);
  endtask

  task automatic test_answers();
    plan_cfg = traffic_config(40, 64);
    bring_up(plan_cfg);
    answer_profile();
    planner.pipelines(host, comm_range(0, 8), 8, 4, 16, 0, 0);
    planner.random_graph(host, 120, comm_range(10, 20), 1, 16, 5, 2, 0, 0);
    begin
      ccs_step long_send = model.add_step(63, 2, 0, 5, 255);
      ccs_step long_receive = model.add_step(62, 3, 1, 6, 255);
      host.add(long_send.id);
      host.add(long_receive.id);
    end
    $display("[%0d] answers: %0d steps planned", cycle, host.plan.size());
    finish_traffic("answers", 1);
    $display("[%0d] answers: %0d answers on dma_rx and %0d on link_rx, out of order and delayed",
             cycle, memory_source.chunks_answered, link_source.chunks_answered);
  endtask

  task automatic measure_butterfly(int width, int layers, int chunks, output int rate);
    int start_requests = model.requests;
    longint start;
    int total = width * layers * chunks;
    int low_mark;
    int high_mark;
    longint low_cycle = -1;
    longint high_cycle = -1;
    planner.butterfly(host, width, layers, chunks);
    low_mark = start_requests + total / 10;
    high_mark = start_requests + total * 9 / 10;
    start = cycle;
    while (high_cycle < 0 && cycle - start < 200000) begin
      @(posedge clk);
      if (low_cycle < 0 && model.requests >= low_mark)
        low_cycle = cycle;
      if (model.requests >= high_mark)
        high_cycle = cycle;
    end
    if (low_cycle < 0 || high_cycle <= low_cycle)
      rate = 0;
    else
      rate = int'((real'(high_mark - low_mark) * 1000.0) / real'(high_cycle - low_cycle) + 0.5);
    finish_traffic("small");
  endtask

  task automatic test_small();
    int rate_small;
    int rate_bound;
    plan_cfg = traffic_config();
    bring_up(plan_cfg);
    prompt_profile();
    $display("[%0d] small: one-chunk steps, two predecessors each", cycle);
    measure_butterfly(24, 40, 1, rate_small);
    $display("[%0d] small: two-chunk steps, two predecessors each", cycle);
    measure_butterfly(24, 20, 2, rate_bound);
    $display("small: 1-chunk steps with 2 predecessors: %0d grants per kcycle; stated bound 1000 / (1 + 2) = 333", rate_small);
    $display("small: 2-chunk steps with 2 predecessors (at least (1 + 2) / 2 chunks): %0d grants per kcycle; stated full rate 500", rate_bound);
    $display("FIGURE small_grants_per_kcycle %0d", rate_small);
    if (rate_small > 340)
      fail($sformatf("one-chunk steps with two predecessors granted at %0d per kcycle, above the stated table bound of 333", rate_small));
  endtask

  task automatic test_latency();
    plan_cfg = traffic_config();
    bring_up(plan_cfg);
    prompt_profile();
    for (int i = 0; i < 96; i++) begin
      ccs_step s = model.add_step(i % 6, i % 4, i % 2, (i / 2) % 8, 1);
      int settle = rng.between(0, 11);
      host.add(s.id);
      while (!s.completed) begin
        @(posedge clk);
        if (cycle - core_reset_cycle > max_cycles)
          break;
      end
      cycles(settle);
    end
    finish_traffic("latency");
    $display("latency: %0d chunks checked, worst %0d edges from request to beat 0 registered, limit 7", latency_checked, latency_worst);
    for (int flow = 0; flow < 2; flow++)
      $display("latency: %s flow, beat 0 waited 0/1/2/3 cycles: %0d %0d %0d %0d", flow_name(flow),
               latency_hits[flow][0], latency_hits[flow][1], latency_hits[flow][2], latency_hits[flow][3]);
    for (int flow = 0; flow < 2; flow++)
      for (int w = 0; w < 4; w++)
        if (latency_hits[flow][w] == 0)
          fail($sformatf("latency case not reached: %s flow with a %0d-cycle phase wait", flow_name(flow), w));
    slot_turnaround();
  endtask

  // Give each class a single slot, so that every chunk of a step waits for
  // the slot of the chunk before it. The slot returns at the edge that
  // registers beat 3 and can be granted in the next cycle, and the request
  // transfers at the third edge after the grant, so it must come at most
  // two cycles after the cycle in which beat 3 is on the send port.
  task automatic slot_turnaround();
    int worst = 0;
    int checked = 0;
    plan_cfg = traffic_config();
    for (int c = 0; c < CLASS_COUNT; c++) begin
      plan_cfg.class_base[c] = 40 * c + 7;
      plan_cfg.class_size[c] = 1;
    end
    restart(plan_cfg);
    for (int c = 0; c < CLASS_COUNT; c++)
      for (int flow = 0; flow < 2; flow++) begin
        ccs_step s = model.add_step(c + 4, c, flow, c + 2 * flow, 6);
        int requested = 0;
        host.add(s.id);
        while (!s.completed && cycle - core_reset_cycle < max_cycles) begin
          @(posedge clk);
          if (s.next_request == requested)
            continue;
          if (requested > 0) begin
            int gap = int'(cycle - s.sent_cycle[requested - 1]);
            checked++;
            if (gap > worst)
              worst = gap;
            if (gap > 2)
              fail($sformatf("class %0d %s flow: request for chunk %0d at cycle %0d came %0d cycles after the slot's last beat left, limit 2",
                             c, flow_name(flow), requested, cycle, gap));
          end
          requested = s.next_request;
        end
      end
    finish_traffic("slot turnaround");
    $display("latency: %0d chunks waited for their class's only slot, worst %0d cycles from beat 3 to the next request, limit 2",
             checked, worst);
  endtask

  task automatic test_core_reset();
    ccs_config second;
    int late_credits;
    int late_beats;
    bit [31:0] data;
    plan_cfg = traffic_config(16, 24);
    bring_up(plan_cfg);
    prompt_profile();
    memory_source.delay_min = 4;
    memory_source.delay_max = 40;
    link_source.delay_min = 4;
    link_source.delay_max = 40;
    memory_source.shuffle = 1;
    link_source.shuffle = 1;
    credit_delay_min = 20;
    credit_delay_max = 60;
    planner.pipelines(host, comm_range(0, 10), 10, 4, 12, 0, 1);
    cycles(1500);
    $display("[%0d] core_reset: reset in mid-traffic with %0d answers and %0d credits outstanding", cycle,
             memory_source.pending() + link_source.pending(), peer_credits.items.size() + local_credits.items.size());
    if (memory_source.pending() + link_source.pending() == 0 || peer_credits.items.size() + local_credits.items.size() == 0)
      fail("core_reset: nothing was in flight at the reset");

    // Hold late credits back until the new credits are loaded
    foreach (peer_credits.hold[d, c]) begin
      peer_credits.hold[d][c] = 1;
      local_credits.hold[d][c] = 1;
    end
    mid_cycle();
    core_reset_pulse();
    late_beats = memory_source.beats_taken + link_source.beats_taken;
    expect_clear_refusal();
    wait_clear();

    second = traffic_config(20, 28);
    for (int c = 0; c < CLASS_COUNT; c++) begin
      second.class_base[c] = 32 + 48 * c;
      second.class_size[c] = 48;
    end
    load_config(second);
    late_credits = peer_credits.items.size() + local_credits.items.size();
    peer_credits.clear_holds();
    local_credits.clear_holds();
    $display("[%0d] core_reset: returning %0d late credits and %0d late answers before ENABLE", cycle, late_credits,
             memory_source.pending() + link_source.pending());
    while (peer_credits.items.size() + local_credits.items.size() + memory_source.pending() + link_source.pending() > 0)
      @(posedge clk);
    cycles(10);
    late_beats = memory_source.beats_taken + link_source.beats_taken - late_beats;
    $display("[%0d] core_reset: %0d late beats taken and dropped, %0d late credits returned", cycle, late_beats, late_credits);
    if (late_beats == 0 || late_credits == 0)
      fail("core_reset: no late beat or credit reached the block between the reset and ENABLE");
    for (int d = 0; d < DEST_COUNT; d++)
      for (int c = 0; c < CLASS_COUNT; c++)
        reg_expect(credit_reg(d, c), {16'h0, 8'(second.credit_init[d][c]), 8'(second.credit_init[d][c])}, 32'hFFFF);
    reg_read(REG_GRANTS, data);
    if (data != 0)
      fail($sformatf("GRANTS reads %0d after a core reset, before any grant", data));

    set_enable();
    credit_delay_min = 1;
    credit_delay_max = 4;
    planner.pipelines(host, comm_range(0, 12), 14, 4, 12, 0, 1);
    planner.random_graph(host, 60, comm_range(20, 8), 1, 8, 10, 3, 10, 0);
    finish_traffic("core_reset", 1);
  endtask

  task automatic apb_write_with_reset(int comm, bit [31:0] value, int reset_after, output bit [31:0] old_value);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    reg_read(comm_base_reg(comm), old_value);
    fork
      apb_access(1, comm_base_reg(comm), value, rdata, slverr, done);
      begin
        @(posedge pclk);
        repeat (reset_after) @(posedge pclk);
        #(pclk_period_ns * (0.1 + 0.08 * real'(rng.below(10))));
        apb_reset_pulse();
      end
    join
    if (done && slverr)
      fail($sformatf("COMM_BASE write finished with slverr before an APB reset at cycle %0d of the access", reset_after));
  endtask

  task automatic check_after_apb_reset(int comm, bit [31:0] old_value, bit [31:0] new_value);
    bit [31:0] data;
    reg_read(comm_base_reg(comm), data);
    if (data != old_value && data != new_value)
      fail($sformatf("COMM_BASE[%0d] reads %h after an APB reset, neither the old %h nor the new %h", comm, data, old_value, new_value));
    model.cfg.comm_base[comm] = addr_t'(data);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic test_apb_reset();
    bit [31:0] old_value;
    bit [31:0] value;
    int start_requests;
    plan_cfg = traffic_config(16, 24);
    bring_up(plan_cfg);
    stall_profile();
    planner.pipelines(host, comm_range(0, 10), 14, 2, 10, 10, 0);
    for (int k = 0; k < 7; k++) begin
      value = 32'(rng.below(1 << 26));
      start_requests = model.requests;
      apb_write_with_reset(40 + k, value, k, old_value);
      check_after_apb_reset(40 + k, old_value, value);
      $display("[%0d] apb_reset: APB reset %0d pclk cycles into an access; core issued %0d requests meanwhile",
               cycle, k, model.requests - start_requests);
      if (model.requests == start_requests && !host.idle())
        fail("apb_reset: the core stopped while the APB side was in reset");
    end
    finish_traffic("apb_reset alone");

    $display("[%0d] apb_reset: both resets together", cycle);
    planner.pipelines(host, comm_range(0, 8), 10, 2, 10, 0, 0);
    cycles(800);
    mid_cycle();
    both_resets_pulse();
    expect_clear_refusal();
    plan_cfg = traffic_config(16, 24);
    bring_up(plan_cfg);
    planner.random_graph(host, 80, comm_range(0, 12), 1, 10, 10, 3, 10, 10);
    finish_traffic("after both resets", 1);
  endtask

  // Add steps that the reduced configuration of the sweep accepts
  function automatic void sweep_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int kind = rng.below(3);
      ccs_step s;
      case (kind)
        0: s = model.add_step(0, 0, 1, rng.below(8), rng.between(1, 6));
        1: s = model.add_step(0, 1, 0, 1, rng.between(1, 6));
        default: s = model.add_step(0, 0, 0, 0, rng.between(1, 6));
      endcase
      host.add(s.id);
    end
  endfunction

  // Accesses that the sweep puts a core reset into
  localparam int SWEEP_READ_ID = 0;
  localparam int SWEEP_READ_BASE = 1;
  localparam int SWEEP_WRITE_BASE = 2;
  localparam int SWEEP_WRITE_ENABLE = 3;

  int sweep_before[4] = '{default: 0};
  int sweep_refused[4] = '{default: 0};
  int sweep_after[4] = '{default: 0};

  function automatic string sweep_access_name(int access);
    case (access)
      SWEEP_READ_ID: return "read of ID";
      SWEEP_READ_BASE: return "read of COMM_BASE[1]";
      SWEEP_WRITE_BASE: return "write of COMM_BASE[1]";
      default: return "write of CTRL.ENABLE";
    endcase
  endfunction

  // Reset inside an APB access that crosses to the core
  task automatic sweep_core_point(int access, real reset_at, bit both);
    bit write;
    int addr;
    bit [31:0] wdata;
    bit [31:0] old_base;
    bit [31:0] new_base;
    bit [31:0] before_value;
    bit [31:0] after_value;
    bit [31:0] expected;
    bit [31:0] rdata;
    bit [31:0] data;
    bit slverr;
    bit done;
    bit took_effect;
    realtime setup;
    realtime answered;
    string label;
    ccs_config cfg;
    sweep_traffic(rng.between(2, 8));

    // Give COMM_BASE[1] a known word, other than the one the access writes
    old_base = 32'h0100_0000 | 32'(rng.below(1 << 24));
    new_base = 32'h0200_0000 | 32'(rng.below(1 << 24));
    reg_write(comm_base_reg(1), old_base);
    cycles(rng.between(0, 120));

    write = access >= SWEEP_WRITE_BASE;
    wdata = '0;
    before_value = old_base;
    after_value = '0;
    case (access)
      SWEEP_READ_ID: begin
        addr = REG_ID;
        before_value = ID_VALUE;
        after_value = ID_VALUE;
      end
      SWEEP_READ_BASE: addr = comm_base_reg(1);
      SWEEP_WRITE_BASE: begin
        addr = comm_base_reg(1);
        wdata = new_base;
      end
      default: begin
        addr = REG_CTRL;
        wdata = 32'h1;
      end
    endcase
    label = sweep_access_name(access);

    fork
      apb_access(write, addr, wdata, rdata, slverr, done);
      begin
        @(posedge pclk);
        setup = $realtime;
        #(reset_at);
        if (both)
          both_resets_pulse();
        else
          core_reset_pulse();
      end
    join
    if (!both && !done)
      fail($sformatf("%s did not finish around a core reset %0.2f ns into it", label, reset_at));

    // Judge the answer by the pclk edge that registered it, the one before
    // the master saw apb_ready. A register keeps its word until the clear
    // that follows the release, so a read answered while rst_n is low may
    // still return the old word.
    answered = apb_done_time - pclk_period_ns;
    took_effect = 0;
    if (done && answered < core_reset_fall) begin
      sweep_before[access]++;
      if (slverr)
        fail($sformatf("%s answered slverr 1 at %0.2f ns, before rst_n fell at %0.2f ns",
                       label, answered - setup, core_reset_fall - setup));
      else if (!write && rdata != before_value)
        fail($sformatf("%s answered %h with slverr 0 at %0.2f ns, before rst_n fell at %0.2f ns, expected %h",
                       label, rdata, answered - setup, core_reset_fall - setup, before_value));
    end else if (done && slverr) begin
      sweep_refused[access]++;
    end else if (done) begin
      sweep_after[access]++;
      took_effect = write;
      expected = (answered < core_reset_rise) ? before_value : after_value;
      if (!write && rdata != expected)
        fail($sformatf("%s answered %h with slverr 0 at %0.2f ns, after rst_n fell at %0.2f ns, expected %h or slverr 1",
                       label, rdata, answered - setup, core_reset_fall - setup, expected));
    end

    expect_clear_refusal();
    cfg = traffic_config(8, 8);
    wait_clear();

    // Read back the write, which the clear undoes unless the core performed it after the reset
    if (access == SWEEP_WRITE_BASE) begin
      reg_read(comm_base_reg(1), data);
      if (took_effect && data != new_base)
        fail($sformatf("COMM_BASE[1] reads %h after the clear, but the write of %h was answered as done after rst_n fell",
                       data, new_base));
      else if (!took_effect && data != 0)
        fail($sformatf("COMM_BASE[1] reads %h after the clear, expected 0, because the write of %h was not answered as done after rst_n fell",
                       data, new_base));
    end
    if (access == SWEEP_WRITE_ENABLE) begin
      reg_read(REG_CTRL, data);
      if (took_effect && !data[0])
        fail("CTRL.ENABLE reads 0 after the clear, but the write of 1 was answered as done after rst_n fell");
      else if (!took_effect && data[0])
        fail("CTRL.ENABLE reads 1 after the clear, although the write of 1 was not answered as done after rst_n fell");

      // Reset again, because the ranges and credits below are refused while ENABLE is set
      if (data[0]) begin
        core_reset_pulse();
        expect_clear_refusal();
        wait_clear();
      end
    end

    reg_write(class_range_reg(0), {15'h0, 9'd32, 8'd0});
    model.cfg.class_size[0] = 32;
    reg_write(class_range_reg(1), {15'h0, 9'd32, 8'd32});
    model.cfg.class_base[1] = 32;
    model.cfg.class_size[1] = 32;
    for (int d = 0; d < DEST_COUNT; d++)
      for (int c = 0; c < 2; c++)
        model.cfg.credit_init[d][c] = 0;
    reg_write(credit_reg(0, 0), 32'd8);
    model.cfg.credit_init[0][0] = 8;
    reg_write(credit_reg(LOCAL_DEST, 0), 32'd8);
    model.cfg.credit_init[LOCAL_DEST][0] = 8;
    reg_write(credit_reg(1, 1), 32'd8);
    model.cfg.credit_init[1][1] = 8;
    reg_write(comm_base_reg(0), 32'(cfg.comm_base[0]));
    model.cfg.comm_base[0] = cfg.comm_base[0];
    set_enable();
    begin
      ccs_step a = model.add_step(0, 0, 1, 3, 2);
      ccs_step b = model.add_step(0, 1, 0, 1, 2);
      model.link(a.id, b.id);
      host.add(a.id);
      host.add(b.id);
    end
    quiesce("reset_sweep");
    check_accounting();
  endtask

  task automatic measure_access(output int clk_cycles, output int pclk_cycles);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    longint start_cycle;
    longint start_pclk_cycle;
    @(posedge pclk);
    start_cycle = cycle;
    start_pclk_cycle = pclk_cycle;
    apb_access(1, comm_base_reg(1), 32'h0, rdata, slverr, done);
    clk_cycles = int'(cycle - start_cycle);
    pclk_cycles = int'(pclk_cycle - start_pclk_cycle);
    if (!done || slverr)
      fail($sformatf("COMM_BASE[1] write that times an access answered done %0d, slverr %0d, expected done with slverr 0", done, slverr));
  endtask

  task automatic test_reset_sweep();
    int access_clk;
    int access_pclk;
    int points;
    bit [31:0] old_value;
    bit [31:0] value;
    plan_cfg = traffic_config(8, 8);
    bring_up(plan_cfg, 0);
    prompt_profile();
    credit_delay_max = 6;
    memory_source.delay_max = 3;
    link_source.delay_max = 3;
    measure_access(access_clk, access_pclk);
    $display("[%0d] reset_sweep: an APB access lasts %0d core cycles, %0d pclk cycles", cycle, access_clk, access_pclk);

    // Step the core reset across each access by three quarters of a core cycle
    points = access_clk * 4 / 3 + 2;
    for (int k = 0; k < points; k++) begin
      for (int access = SWEEP_READ_ID; access <= SWEEP_WRITE_ENABLE; access++)
        sweep_core_point(access, period_ns * (0.1 + 0.75 * real'(k)), 0);
      if (k % 16 == 15)
        $display("[%0d] reset_sweep: core reset %0.2f ns into each access, %0d errors so far",
                 cycle, period_ns * (0.1 + 0.75 * real'(k)), total_errors());
    end
    for (int access = SWEEP_READ_ID; access <= SWEEP_WRITE_ENABLE; access++)
      $display("[%0d] reset_sweep: %s with a core reset at %0d points %0.2f ns apart: %0d answered before rst_n fell, %0d refused, %0d answered after it",
               cycle, sweep_access_name(access), points, 0.75 * period_ns,
               sweep_before[access], sweep_refused[access], sweep_after[access]);

    for (int k = 0; k <= access_pclk; k++) begin
      sweep_traffic(10);
      value = 32'(rng.below(1 << 26));
      apb_write_with_reset(2, value, k, old_value);
      check_after_apb_reset(2, old_value, value);
      quiesce("reset_sweep");
    end
    $display("[%0d] reset_sweep: APB reset at each of %0d pclk cycles of an access", cycle, access_pclk + 1);

    for (int k = 0; k <= access_pclk; k += 2)
      sweep_core_point((k / 2) % 4, period_ns * (8.0 * real'(k) + 0.1 + 0.08 * real'(rng.below(10))), 1);
    $display("[%0d] reset_sweep: both resets at %0d points of an access", cycle, access_pclk / 2 + 1);
  endtask

  // Inject a decoder fault into one control table
  task automatic fault_phase(string macro, int table_code, int addr);
    bit [31:0] status;
    bit [31:0] grants_first;
    bit [31:0] grants_after;
    ccs_step background;
    ccs_step trigger;
    int trigger_step = addr;
    longint start;

    plan_cfg = traffic_config(8, 8);
    plan_cfg.class_base[0] = 0;
    plan_cfg.class_size[0] = 4;
    plan_cfg.class_base[1] = 200;
    plan_cfg.class_size[1] = 8;
    plan_cfg.class_base[3] = 208;
    plan_cfg.class_size[3] = 48;
    plan_cfg.credit_init[0][1] = 2;
    bring_up(plan_cfg);
    prompt_profile();

    // Run clean traffic first
    planner.random_graph(host, 12, comm_range(8, 4), 1, 6, 10, 2, 0, 0);
    finish_traffic($sformatf("fault %s: before", macro));

    // Keep a slow step granting while the fault hits
    credit_delay_min = 20;
    credit_delay_max = 30;
    background = model.add_step(7, 1, 0, 0, 200);
    host.claim(background, 60);
    host.add(background.id);
    while (background.next_request < 4)
      @(posedge clk);

    model.tolerant = 1;
    ccs_fault_pkg::fault_macro = macro;
    ccs_fault_pkg::fault_addr = addr;
    $display("[%0d] fault: decoder fault armed in %s at word %0d", cycle, macro, addr);
    case (table_code)
      0: begin
        trigger = model.add_step(9, 0, 0, 1, 2);
        host.claim(trigger, addr);
      end
      1: begin
        ccs_step successor = model.add_step(9, 0, 0, 1, 1);
        trigger = model.add_step(9, 0, 0, 1, 2);
        host.claim(trigger, addr);
        host.claim(successor, addr + 2);
        model.link(trigger.id, successor.id);
        host.add(successor.id);
      end
      2: begin
        trigger = model.add_step(9, 0, 0, 1, 8);
        host.claim(trigger, 11);
      end
      default: begin
        trigger = model.add_step(addr, 0, 0, 1, 2);
        host.claim(trigger, 12);
      end
    endcase
    host.plan.push_front(trigger.id);

    start = cycle;
    status = 0;
    while (!status[1] && cycle - start < 20000)
      reg_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("fault in %s at word %0d: STATUS.FATAL never set", macro, addr));
    end else begin
      fatal_seen = 1;
      if (int'(status[3:2]) != table_code)
        fail($sformatf("fault in %s: FATAL_TABLE %0d, expected %0d", macro, status[3:2], table_code));
      if (int'(status[11:4]) != addr)
        fail($sformatf("fault in %s: FATAL_ADDR %0d, expected %0d", macro, status[11:4], addr));
      $display("[%0d] fault: STATUS %h (FATAL_TABLE %0d, FATAL_ADDR %0d)", cycle, status, status[3:2], status[11:4]);
      reg_read(REG_GRANTS, grants_first);
      cycles(400);
      reg_read(REG_GRANTS, grants_after);
      if (grants_after != grants_first)
        fail($sformatf("fault in %s: GRANTS moved from %0d to %0d after the fatal error", macro, grants_first, grants_after));
      begin
        ccs_step late = model.add_step(9, 0, 0, 1, 1);
        host.add(late.id);
        cycles(50);
        if (intake_ready)
          fail($sformatf("fault in %s: intake_ready high after the fatal error", macro));
      end
    end

    ccs_fault_pkg::fault_macro = "";
    ccs_fault_pkg::fault_addr = -1;
    foreach (peer_credits.hold[d, c]) begin
      peer_credits.hold[d][c] = 0;
      local_credits.hold[d][c] = 0;
    end
    mid_cycle();
    core_reset_pulse();
    model.tolerant = 0;
    expect_clear_refusal();
    while (peer_credits.items.size() + local_credits.items.size() + memory_source.pending() + link_source.pending() > 0)
      @(posedge clk);
    credit_delay_min = 1;
    credit_delay_max = 4;
  endtask

  task automatic test_fault();
    fault_phase("u_state_mem", 0, 21);
    fault_phase("u_succ_mem", 1, 22);
    fault_phase("u_chunk_mem0", 2, 0);
    fault_phase("u_settings_mem", 3, 13);
    $display("[%0d] fault: recovery workload", cycle);
    plan_cfg = traffic_config();
    bring_up(plan_cfg);
    prompt_profile();
    planner.pipelines(host, comm_range(0, 8), 8, 2, 10, 10, 0);
    finish_traffic("fault recovery", 1);
  endtask

  task automatic test_reject();
    bit [31:0] data;
    ccs_step slow;
    ccs_step waiting;
    ccs_step after;
    int unlisted[$] = '{12'h020, 12'h03C, 12'h0D0, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};

    // Check refusals during the clear
    wait_clear();
    mid_cycle();
    core_reset_pulse();
    reg_write(class_range_reg(1), {15'h0, 9'd16, 8'd40}, 1);
    wait_clear();
    reg_read(class_range_reg(1), data);
    if (data[16:0] == {9'd16, 8'd40})
      fail("CLASS_RANGE write during the table clear took effect");
    mid_cycle();
    core_reset_pulse();
    reg_write(REG_CTRL, 32'h1, 1);
    enable_started = 0;
    quiet_expected = 1;
    strict_rx = 0;
    wait_clear();
    reg_expect(REG_STATUS, 32'h0, 32'h1);

    // Check the register map rules
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], data, 1);
      reg_write(unlisted[i], 32'h5, 1);
    end
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'h0, 1);
    reg_write(REG_GRANTS, 32'h0, 1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ID | 3, ID_VALUE);
    reg_write(class_range_reg(0), {15'h0, 9'd100, 8'd200}, 1);
    reg_write(class_range_reg(0), {15'h0, 9'd257, 8'd0}, 1);
    reg_write(class_range_reg(2), {15'h0, 9'd64, 8'd192});
    reg_expect(class_range_reg(2), {15'h0, 9'd64, 8'd192}, 32'h1FFFF);
    reg_write(class_range_reg(1), {15'h0, 9'd256, 8'd0});
    reg_expect(class_range_reg(1), {15'h0, 9'd256, 8'd0}, 32'h1FFFF);

    plan_cfg = traffic_config(4, 8);
    plan_cfg.class_size[3] = 0;
    plan_cfg.credit_init[5][1] = 0;
    plan_cfg.credit_init[LOCAL_DEST][2] = 0;
    plan_cfg.credit_init[0][0] = 2;
    load_config(plan_cfg);
    reg_expect(class_range_reg(0), {15'h0, 9'd64, 8'd0}, 32'h1FFFF);
    reg_expect(class_range_reg(3), {15'h0, 9'd0, 8'd192}, 32'h1FFFF);
    reg_expect(credit_reg(5, 1), 32'h0, 32'hFFFF);
    reg_expect(credit_reg(2, 1), 32'h0404, 32'hFFFF);
    reg_expect(comm_base_reg(5), 32'(plan_cfg.comm_base[5]), 32'h07FF_FFFF);
    set_enable();

    // Check refusals while enabled
    reg_write(class_range_reg(0), {15'h0, 9'd8, 8'd0}, 1);
    reg_write(credit_reg(1, 0), 32'd9, 1);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(class_range_reg(0), {15'h0, 9'd64, 8'd0}, 32'h1FFFF);
    reg_expect(credit_reg(1, 0), 32'h0404, 32'hFFFF);
    reg_write(comm_base_reg(33), 32'(plan_cfg.comm_base[33]));

    // Hold rejected steps behind a slow predecessor
    prompt_profile();
    credit_delay_min = 25;
    credit_delay_max = 30;
    slow = model.add_step(2, 0, 0, 0, 40);
    waiting = model.add_step(2, 3, 0, 1, 4);
    after = model.add_step(2, 1, 1, 2, 3);
    model.link(slow.id, waiting.id);
    model.link(waiting.id, after.id);
    host.add(slow.id);
    host.add(waiting.id);
    host.add(after.id);
    begin
      ccs_step s;
      s = model.add_step(3, 3, 1, 4, 2);
      host.add(s.id);
      s = model.add_step(3, 1, 0, 5, 5);
      host.add(s.id);
      s = model.add_step(3, 2, 1, 6, 1);
      host.add(s.id);
      s = model.add_step(3, 3, 0, 6, 0);
      host.add(s.id);
    end
    planner.random_graph(host, 60, comm_range(10, 6), 1, 6, 10, 3, 10, 0);
    finish_traffic("reject", 1);
    $display("reject: rejected step %0d taken at cycle %0d, its predecessor's last chunk left at cycle %0d, it completed at cycle %0d",
             waiting.number, waiting.intake_cycle, slow.sent_cycle[39], waiting.completion_cycle);
    if (waiting.intake_cycle >= slow.sent_cycle[39])
      fail("reject: the rejected step arrived after its predecessor had finished, so the wait was not exercised");
    $display("reject: %0d steps completed with status 1", model.rejected_completions);
    if (model.rejected_completions < 4)
      fail($sformatf("only %0d rejected completions seen", model.rejected_completions));

    // Send a misnumbered beat, which leaves the chunk's data undefined
    begin
      ccs_step s = model.add_step(4, 0, 1, 2, 1);
      bit [31:0] status;
      model.tolerant = 1;
      link_source.misnumber_next = 1;
      host.add(s.id);
      quiesce("receive error");
      model.tolerant = 0;
      reg_read(REG_STATUS, status);
      $display("[%0d] reject: STATUS %h after a beat numbered 1 in place of 2", cycle, status);
      if (!status[12])
        fail("STATUS.RX_ERROR not set by a misnumbered beat");
      rx_error_expected = 1;
      check_accounting();
    end
  endtask

  // Fill the window and each send queue with one class
  task automatic test_reserve();
    ccs_step blocked;
    ccs_step probe;
    longint start;
    int held_requests;
    plan_cfg = traffic_config(8, 8);
    plan_cfg.class_base[0] = 0;
    plan_cfg.class_size[0] = 16;
    plan_cfg.class_base[1] = 16;
    plan_cfg.class_size[1] = 64;
    plan_cfg.class_base[2] = 80;
    plan_cfg.class_size[2] = 16;
    plan_cfg.class_base[3] = 96;
    plan_cfg.class_size[3] = 16;
    plan_cfg.credit_init[1][1] = 1;
    plan_cfg.credit_init[3][1] = 40;
    plan_cfg.credit_init[LOCAL_DEST][1] = 40;
    bring_up(plan_cfg);
    prompt_profile();

    $display("[%0d] reserve: window full of class-1 steps without credits", cycle);
    peer_credits.hold[1][1] = 1;
    blocked = model.add_step(4, 1, 0, 1, 2);
    host.add(blocked.id);
    while (blocked.sent_count < 1)
      @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      ccs_step s = model.add_step(5 + i % 8, 1, 0, 1, 1);
      host.add(s.id);
    end
    cycles(300);
    probe = model.add_step(20, 0, 0, 2, 2);
    host.add(probe.id);
    start = cycle;
    while (!probe.completed && cycle - start < 2000)
      @(posedge clk);
    if (!probe.completed)
      fail("reserve: a class-0 step did not pass a window full of class-1 steps");
    else
      $display("[%0d] reserve: class-0 step completed %0d cycles after it was issued", cycle, cycle - start);
    peer_credits.hold[1][1] = 0;
    finish_traffic("reserve window");

    for (int flow = 0; flow < 2; flow++) begin
      ccs_source source = flow ? link_source : memory_source;
      int start_requests = model.requests;
      $display("[%0d] reserve: %s queue full of class-1 chunks whose data is held", cycle, send_port_name(flow));
      source.hold_class[1] = 1;
      for (int i = 0; i < 24; i++) begin
        ccs_step s = model.add_step(30 + i % 8, 1, flow, 3, 1);
        host.add(s.id);
      end
      cycles(300);
      held_requests = model.requests - start_requests;
      $display("[%0d] reserve: %0d class-1 chunks granted while their data is held", cycle, held_requests);
      if (held_requests > 13)
        fail($sformatf("reserve: class 1 took %0d of the 16 %s queue places while three classes held none",
                       held_requests, send_port_name(flow)));
      probe = model.add_step(21, 0, flow, 2, 2);
      host.add(probe.id);
      start = cycle;
      while (!probe.completed && cycle - start < 2000)
        @(posedge clk);
      if (!probe.completed)
        fail($sformatf("reserve: a class-0 step did not pass a %s queue full of class-1 chunks", send_port_name(flow)));
      else
        $display("[%0d] reserve: class-0 step completed %0d cycles after it was issued", cycle, cycle - start);
      source.hold_class[1] = 0;
      finish_traffic("reserve queue", flow == 1);
    end

    deep_window(0);
    deep_window(1);
    age_drain(0);
    age_drain(1);
    age_pair();
    class_edges();
  endtask

  // Start again from a core reset with a new configuration
  task automatic restart(ccs_config cfg);
    mid_cycle();
    core_reset_pulse();
    expect_clear_refusal();
    bring_up(cfg);
    prompt_profile();
    quiesce("first descriptor");
  endtask

  function automatic bit drained_except_credits();
    return host.idle() && intake_id < 0 && model.live_steps() == 0 &&
           memory_source.pending() == 0 && link_source.pending() == 0;
  endfunction

  // Use up the single credit of every counter and keep the returns
  task automatic hold_every_credit();
    foreach (peer_credits.hold[d, c]) begin
      peer_credits.hold[d][c] = 1;
      local_credits.hold[d][c] = 1;
    end
    for (int dest = 0; dest < DEST_COUNT; dest++)
      for (int c = 0; c < CLASS_COUNT; c++) begin
        ccs_step plug = model.add_step(40 + c, c, dest == LOCAL_DEST, dest % 8, 1);
        host.add(plug.id);
      end
    while (!drained_except_credits())
      @(posedge clk);
  endtask

  // Fill all 48 window entries, with eight more steps waiting to enter,
  // while every credit is held back, then return the credits. Each variant
  // mixes direction, class and chunk count in its own pattern.
  task automatic deep_window(int variant);
    int start_requests;
    bit [31:0] grants_held;
    bit [31:0] grants_filled;
    plan_cfg = traffic_config(1, 1);
    restart(plan_cfg);
    $display("[%0d] reserve: deep window, variant %0d", cycle, variant);

    hold_every_credit();
    reg_read(REG_GRANTS, grants_held);

    // Fill the window and expect no grant
    start_requests = model.requests;
    for (int k = 0; k < 56; k++) begin
      int receive = (variant == 0) ? (k % 3 != 0) : (k % 3 == 0);
      int chunks = ((k % 2) == variant) ? 2 + (k / 2) % 2 : 1;
      ccs_step s = model.add_step(k % 16, (k + variant) % 4, receive, (k / 4) % 3 + 2 * variant, chunks);
      host.add(s.id);
    end
    while (!host.idle() || intake_id >= 0)
      @(posedge clk);
    cycles(100);
    reg_read(REG_GRANTS, grants_filled);
    $display("[%0d] reserve: 56 steps taken with every credit held, %0d requests, GRANTS %0d then %0d",
             cycle, model.requests - start_requests, grants_held, grants_filled);
    if (model.requests != start_requests || grants_filled != grants_held)
      fail("reserve: a chunk was granted while every credit was held");

    // Return the credits and let the scoreboard check the grant order
    peer_credits.clear_holds();
    local_credits.clear_holds();
    finish_traffic($sformatf("reserve deep window %0d", variant), 1);
  endtask

  // Place each class range at an edge of the pool and churn it. Then hold
  // its answers, and the block must grant until every slot is taken.
  task automatic class_edges();
    int base[CLASS_COUNT] = '{0, 61, 128, 250};
    int size[CLASS_COUNT] = '{5, 3, 4, 6};
    plan_cfg = traffic_config(16, 16);
    foreach (base[c]) begin
      plan_cfg.class_base[c] = base[c];
      plan_cfg.class_size[c] = size[c];
    end
    restart(plan_cfg);
    for (int c = 0; c < CLASS_COUNT; c++) begin
      int held;
      $display("[%0d] reserve: class %0d on slots %0d to %0d", cycle, c, base[c], base[c] + size[c] - 1);

      // Space the steps out, so that slots return while others are free
      intake_gap_pct = 90;
      for (int i = 0; i < 60; i++) begin
        ccs_step s = model.add_step(20 + i % 8, c, rng.below(2), rng.below(8), rng.between(1, 2));
        host.add(s.id);
      end
      quiesce("reserve class churn");
      intake_gap_pct = 0;

      // Hold the answers and expect every slot to be taken
      memory_source.hold_class[c] = 1;
      link_source.hold_class[c] = 1;
      for (int i = 0; i < 6; i++) begin
        ccs_step s = model.add_step(30 + i, c, i % 2, i, 3);
        host.add(s.id);
      end
      cycles(300);
      held = model.slots_held(c);
      $display("[%0d] reserve: class %0d holds %0d of its %0d slots while its answers are held", cycle, c, held, size[c]);
      if (held != size[c])
        fail($sformatf("reserve: class %0d holds %0d of its %0d slots with ready steps, credits and queue places to spare",
                       c, held, size[c]));
      memory_source.hold_class[c] = 0;
      link_source.hold_class[c] = 0;
      finish_traffic("reserve class edge", c == CLASS_COUNT - 1);
    end
  endtask

  // Fill all 48 window entries behind a full send queue, whose requests are
  // held, then let the queue drain. Every class holds a queue place and
  // credits and slots are plentiful, so each freed place makes every entry
  // eligible and the window must empty oldest first. The low entries are
  // refilled midway, which makes them younger than the high ones.
  task automatic age_drain(int flow);
    bit [31:0] grants_before;
    bit [31:0] grants_held;
    int start_requests;
    plan_cfg = traffic_config(32, 48);
    restart(plan_cfg);
    $display("[%0d] reserve: window drain behind a full %s queue", cycle, send_port_name(flow));
    reg_read(REG_GRANTS, grants_before);
    if (flow)
      req_stall_pct = 100;
    else
      rd_stall_pct = 100;
    for (int k = 0; k < 64; k++) begin
      ccs_step s = model.add_step(16 + k % 8, k % 4, flow, (k / 4) % 8, 1);
      host.add(s.id);
    end
    while (!host.idle() || intake_id >= 0)
      @(posedge clk);
    cycles(50);
    reg_read(REG_GRANTS, grants_held);
    $display("[%0d] reserve: %0d chunks granted into the held %s queue, 48 steps waiting in the window",
             cycle, grants_held - grants_before, send_port_name(flow));
    if (grants_held - grants_before != 16)
      fail($sformatf("reserve: %0d chunks granted into a held %s queue of 16 places that all four classes use",
                     grants_held - grants_before, send_port_name(flow)));

    // Drain part of the window and refill it
    start_requests = model.requests;
    rd_stall_pct = 0;
    req_stall_pct = 0;
    while (model.requests - start_requests < 36)
      @(posedge clk);
    if (flow)
      req_stall_pct = 100;
    else
      rd_stall_pct = 100;
    for (int k = 0; k < 36; k++) begin
      ccs_step s = model.add_step(24 + k % 8, (k + 1) % 4, flow, (k / 4 + 3) % 8, 1);
      host.add(s.id);
    end
    while (!host.idle() || intake_id >= 0)
      @(posedge clk);
    cycles(50);
    rd_stall_pct = 0;
    req_stall_pct = 0;
    finish_traffic($sformatf("reserve drain %0d", flow), 1);
  endtask

  // Make two steps of different class and direction eligible in the same
  // cycle, with every other entry waiting for a credit, and expect the
  // older one granted first. The window fills from its lowest free entry,
  // so the older step is placed in entry 43 and the younger in entry 32 by
  // freeing those entries in turn, which puts the pair where the age
  // matrix reads its lower half.
  task automatic age_pair();
    ccs_step fill[$];
    ccs_step older;
    ccs_step younger;
    longint older_request = -1;
    longint younger_request = -1;
    plan_cfg = traffic_config(1, 1);
    restart(plan_cfg);
    $display("[%0d] reserve: two steps eligible in one cycle, the older in a higher entry", cycle);
    hold_every_credit();
    for (int k = 0; k < 47; k++) begin
      ccs_step s;
      if (k == 32)
        s = model.add_step(48, 1, 0, 5, 1);
      else if (k == 43)
        s = model.add_step(48, 2, 0, 6, 1);
      else
        s = model.add_step(49, 0, 0, 0, 1);
      host.add(s.id);
      fill.push_back(s);
    end
    while (!host.idle() || intake_id >= 0)
      @(posedge clk);
    cycles(50);

    // Free entry 43 and then entry 32, each for a new step
    peer_credits.hold[6][2] = 0;
    while (fill[43].next_request == 0)
      @(posedge clk);
    older = model.add_step(50, 3, 1, 4, 1);
    host.add(older.id);
    while (!older.issued)
      @(posedge clk);
    cycles(20);
    peer_credits.hold[5][1] = 0;
    while (fill[32].next_request == 0)
      @(posedge clk);
    younger = model.add_step(50, 2, 0, 7, 1);
    host.add(younger.id);
    while (!younger.issued)
      @(posedge clk);
    cycles(20);

    // Return both credits in one cycle, one on each credit port
    local_credits.hold[LOCAL_DEST][3] = 0;
    peer_credits.hold[7][2] = 0;
    while (younger_request < 0 || older_request < 0) begin
      @(posedge clk);
      if (older_request < 0 && older.next_request > 0)
        older_request = cycle;
      if (younger_request < 0 && younger.next_request > 0)
        younger_request = cycle;
    end
    $display("[%0d] reserve: the older step was requested at cycle %0d and the younger at cycle %0d",
             cycle, older_request, younger_request);
    if (younger_request <= older_request)
      fail($sformatf("reserve: %s requested at cycle %0d, not after the older %s at cycle %0d",
                     model.name(younger), younger_request, model.name(older), older_request));
    peer_credits.clear_holds();
    local_credits.clear_holds();
    finish_traffic("reserve age pair", 1);
  endtask

  task automatic test_barrier();
    ccs_step chain[$];
    ccs_step fan;
    ccs_step join_step;
    plan_cfg = traffic_config(16, 24);
    plan_cfg.class_size[3] = 0;
    for (int c = 0; c < CLASS_COUNT; c++)
      plan_cfg.credit_init[7][c] = 0;
    bring_up(plan_cfg);
    prompt_profile();
    host.lifo = 1;

    // Chain barriers between two data steps
    chain.push_back(model.add_step(1, 0, 1, 2, 4));
    for (int i = 0; i < 8; i++)
      chain.push_back(model.add_step(1, 3, i % 2, 7, 0));
    chain.push_back(model.add_step(1, 1, 0, 3, 4));
    for (int i = 1; i < chain.size(); i++)
      model.link(chain[i - 1].id, chain[i].id);
    foreach (chain[i])
      host.add(chain[i].id);

    // Fan out to eight steps and join them in a barrier
    fan = model.add_step(2, 3, 0, 7, 0);
    join_step = model.add_step(2, 3, 1, 7, 0);
    host.add(fan.id);
    for (int i = 0; i < 8; i++) begin
      ccs_step s = model.add_step(2, i % 3, i % 2, i % 7, (i % 3 == 0) ? 0 : 2);
      model.link(fan.id, s.id);
      model.link(s.id, join_step.id);
      host.add(s.id);
    end
    for (int i = 0; i < 7; i++) begin
      ccs_step s = model.add_step(2, 0, 0, 1, 1);
      model.link(s.id, join_step.id);
      host.add(s.id);
    end
    host.add(join_step.id);
    fan.extra_nsucc = 7;
    finish_traffic("barrier shapes");

    planner.random_graph(host, 260, comm_range(0, 10), 1, 4, 35, 4, 10, 30);
    finish_traffic("barrier", 1);
    $display("barrier: %0d barrier completions, %0d step numbers issued again in the cycle after their completion",
             model.barrier_completions, immediate_reuses);
    if (immediate_reuses < 10)
      fail($sformatf("only %0d immediate step-number reuses were made", immediate_reuses));
  endtask

  // Hold one flow's requests and then its answers while the other flow
  // streams through slots that differ from the held ones in one bit
  task automatic stage_round(int held_flow, int held_class, int other_class);
    ccs_source held_source = held_flow ? link_source : memory_source;
    $display("[%0d] stage_hold: %s flow of class %0d held against the %s flow of class %0d", cycle,
             flow_name(held_flow), held_class, flow_name(1 - held_flow), other_class);

    // Queue the held flow behind its request port
    if (held_flow)
      req_stall_left = 400;
    else
      rd_stall_left = 400;
    for (int i = 0; i < 3; i++) begin
      ccs_step s = model.add_step(i, held_class, held_flow, i + 1, 10);
      host.add(s.id);
    end
    for (int i = 0; i < 4; i++) begin
      ccs_step s = model.add_step(8 + i, other_class, 1 - held_flow, i + 4, 12);
      host.add(s.id);
    end
    cycles(120);

    // Release the requests but hold the answers, then return them late and out of order
    held_source.hold_class[held_class] = 1;
    held_source.shuffle = 1;
    held_source.delay_max = 30;
    rd_stall_left = 0;
    req_stall_left = 0;
    cycles(80);
    held_source.hold_class[held_class] = 0;
    for (int i = 0; i < 3; i++) begin
      ccs_step s = model.add_step(16 + i, other_class, 1 - held_flow, i + 1, 8);
      host.add(s.id);
    end
    quiesce("stage_hold round");
    held_source.shuffle = 0;
    held_source.delay_max = 0;
  endtask

  // Class 0 takes slots 0 to 31 and the others start at 32, 64 and 128, so
  // the rounds put live chunks in slots that differ in every address bit
  task automatic test_stage_hold();
    int base[CLASS_COUNT] = '{0, 32, 64, 128};
    int size[CLASS_COUNT] = '{32, 16, 16, 16};
    plan_cfg = traffic_config(32, 48);
    foreach (base[c]) begin
      plan_cfg.class_base[c] = base[c];
      plan_cfg.class_size[c] = size[c];
    end
    bring_up(plan_cfg);
    prompt_profile();
    for (int held_flow = 0; held_flow < 2; held_flow++)
      for (int other = 0; other < CLASS_COUNT; other++) begin
        stage_round(held_flow, 0, other);
        if (other > 0)
          stage_round(held_flow, other, 0);
      end
    finish_traffic("stage_hold", 1);
    for (int k = 0; k < 8; k++) begin
      $display("[%0d] stage_hold: %0d chunks taken while a chunk in a slot differing in bit %0d was staged",
               cycle, staged_pairs[k], k);
      if (staged_pairs[k] == 0)
        fail($sformatf("stage_hold: no two staged chunks differed in slot bit %0d alone", k));
    end
  endtask

  // Run control

  task automatic finish_run();
    int errors = total_errors();
    $display("summary: test=%s seed=%0d period_ns=%0.3f cycles %0d core resets %0d", test_name, seed, period_ns, cycle, core_resets);
    $display("summary: %0d descriptors, %0d completions (%0d rejected, %0d barriers), %0d dma_rd and %0d link_req requests, %0d chunks sent",
             intakes, completions_seen, model.rejected_completions, model.barrier_completions, rd_requests, link_requests, model.chunks_sent);
    $display("summary: %0d chunks cut short on link_tx and %0d on dma_tx", link_sink.cut_short, dma_sink.cut_short);
`ifdef GRANT_ORDER_CHECK
    $display("summary: %s", u_grant_order.summary());
`endif
    $display("summary: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_start = $test$plusargs("random_start");
    rng = new(64'(seed));
    model = new();
    host = new(model, rng);
    planner = new(model, rng);
    memory_source = new("dma_rx", model, rng);
    link_source = new("link_rx", model, rng);
    link_sink = new("link_tx", model);
    dma_sink = new("dma_tx", model);
    peer_credits = new();
    local_credits = new();
    foreach (completion_edge[n])
      completion_edge[n] = -1;
    foreach (latency_hits[flow, w])
      latency_hits[flow][w] = 0;
    prompt_profile();
    $display("[0] test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "answers": test_answers();
      "small": test_small();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "barrier": test_barrier();
      "fault": test_fault();
      "reject": test_reject();
      "reserve": test_reserve();
      "stage_hold": test_stage_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
