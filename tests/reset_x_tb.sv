// Reset from unknown state
`timescale 1ns/10ps

module reset_x_tb;
  localparam real CLK_PERIOD = 1.30;
  localparam real PCLK_PERIOD = 10.0;
  localparam real ASSERT_TIME = 1.0;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int AFTER_CLK_CYCLES = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  wire         intake_ready;
  wire         dma_rd_valid;
  wire [26:0]  dma_rd_addr;
  wire [7:0]   dma_rd_slot;
  wire         dma_rx_ready;
  wire         dma_tx_valid;
  wire [255:0] dma_tx_data;
  wire [26:0]  dma_tx_addr;
  wire [1:0]   dma_tx_beat;
  wire [1:0]   dma_tx_class;
  wire         cpl_valid;
  wire [5:0]   cpl_step;
  wire [5:0]   cpl_comm;
  wire [1:0]   cpl_status;
  wire         link_req_valid;
  wire [2:0]   link_req_peer;
  wire [5:0]   link_req_comm;
  wire [5:0]   link_req_step;
  wire [7:0]   link_req_chunk;
  wire [1:0]   link_req_class;
  wire [7:0]   link_req_slot;
  wire         link_rx_ready;
  wire         link_tx_valid;
  wire [255:0] link_tx_data;
  wire [1:0]   link_tx_beat;
  wire [2:0]   link_tx_peer;
  wire [5:0]   link_tx_comm;
  wire [5:0]   link_tx_step;
  wire [7:0]   link_tx_chunk;
  wire [1:0]   link_tx_class;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [15:0]  scan_out;

  // Hold every input idle, with the send ports ready
  aulla_ccs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .intake_valid     (1'b0),
    .intake_ready     (intake_ready),
    .intake_desc      (128'd0),
    .dma_rd_valid     (dma_rd_valid),
    .dma_rd_ready     (1'b1),
    .dma_rd_addr      (dma_rd_addr),
    .dma_rd_slot      (dma_rd_slot),
    .dma_rx_valid     (1'b0),
    .dma_rx_ready     (dma_rx_ready),
    .dma_rx_data      (256'd0),
    .dma_rx_slot      (8'd0),
    .dma_rx_beat      (2'd0),
    .dma_tx_valid     (dma_tx_valid),
    .dma_tx_data      (dma_tx_data),
    .dma_tx_addr      (dma_tx_addr),
    .dma_tx_beat      (dma_tx_beat),
    .dma_tx_class     (dma_tx_class),
    .dma_credit_valid (1'b0),
    .dma_credit_class (2'd0),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (1'b1),
    .cpl_step         (cpl_step),
    .cpl_comm         (cpl_comm),
    .cpl_status       (cpl_status),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (1'b1),
    .link_req_peer    (link_req_peer),
    .link_req_comm    (link_req_comm),
    .link_req_step    (link_req_step),
    .link_req_chunk   (link_req_chunk),
    .link_req_class   (link_req_class),
    .link_req_slot    (link_req_slot),
    .link_rx_valid    (1'b0),
    .link_rx_ready    (link_rx_ready),
    .link_rx_data     (256'd0),
    .link_rx_slot     (8'd0),
    .link_rx_beat     (2'd0),
    .link_tx_valid    (link_tx_valid),
    .link_tx_data     (link_tx_data),
    .link_tx_beat     (link_tx_beat),
    .link_tx_peer     (link_tx_peer),
    .link_tx_comm     (link_tx_comm),
    .link_tx_step     (link_tx_step),
    .link_tx_chunk    (link_tx_chunk),
    .link_tx_class    (link_tx_class),
    .credit_valid     (1'b0),
    .credit_peer      (3'd0),
    .credit_class     (2'd0),
    .apb_addr         (12'd0),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_wdata        (32'd0),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr)
  );

  // Control outputs of each domain, and the data that leaves with each valid
  localparam int CORE_COUNT = 8;
  localparam int APB_COUNT = 2;
  localparam int VALID_COUNT = 5;

  // Bit n of each vector is the output named by entry n of its list
  wire [CORE_COUNT-1:0] core_controls = {cpl_valid, link_tx_valid, link_rx_ready, link_req_valid, dma_tx_valid,
                                         dma_rx_ready, dma_rd_valid, intake_ready};
  wire [APB_COUNT-1:0]  apb_controls  = {apb_slverr, apb_ready};
  string core_names [CORE_COUNT] = '{"intake_ready", "dma_rd_valid", "dma_rx_ready", "dma_tx_valid",
                                     "link_req_valid", "link_rx_ready", "link_tx_valid", "cpl_valid"};
  string apb_names  [APB_COUNT]  = '{"apb_ready", "apb_slverr"};

  // A set bit must be low while its reset is asserted, or after release where nothing was asked for
  localparam bit [CORE_COUNT-1:0] CORE_LOW_IN_RESET = 8'b1111_1111;
  localparam bit [CORE_COUNT-1:0] CORE_LOW_AFTER    = 8'b1101_1011;
  localparam bit [APB_COUNT-1:0]  APB_LOW_IN_RESET  = 2'b01;
  localparam bit [APB_COUNT-1:0]  APB_LOW_AFTER     = 2'b00;

  wire [VALID_COUNT-1:0] valids = {cpl_valid, link_tx_valid, link_req_valid, dma_tx_valid, dma_rd_valid};
  wire [VALID_COUNT-1:0] data_known = {
    !$isunknown({cpl_step, cpl_comm, cpl_status}),
    !$isunknown({link_tx_data, link_tx_beat, link_tx_peer, link_tx_comm, link_tx_step, link_tx_chunk,
                 link_tx_class}),
    !$isunknown({link_req_peer, link_req_comm, link_req_step, link_req_chunk, link_req_class, link_req_slot}),
    !$isunknown({dma_tx_data, dma_tx_addr, dma_tx_beat, dma_tx_class}),
    !$isunknown({dma_rd_addr, dma_rd_slot})
  };
  string valid_names [VALID_COUNT] = '{"dma_rd_valid", "dma_tx_valid", "link_req_valid", "link_tx_valid",
                                       "cpl_valid"};

  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int failures = 0;
  int core_samples [2];
  int apb_samples [2];

  // Report only the first few faults, then count the rest
  function automatic void fault(string message);
    if (failures < 20)
      $display("reset x: %t %s", $realtime, message);
    failures++;
  endfunction

  function automatic int unknown_controls();
    int count = 0;

    for (int index = 0; index < CORE_COUNT; index++)
      count += $isunknown(core_controls[index]);
    for (int index = 0; index < APB_COUNT; index++)
      count += $isunknown(apb_controls[index]);
    return count;
  endfunction

  function automatic string phase_name();
    return in_reset ? "in reset" : "after release";
  endfunction

  // Check the core side between clk edges
  always @(negedge clk) begin
    if (checking) begin
      core_samples[in_reset]++;
      for (int index = 0; index < CORE_COUNT; index++) begin
        if ($isunknown(core_controls[index]))
          fault($sformatf("%s is %b %s", core_names[index], core_controls[index], phase_name()));
        else if (core_controls[index] && (in_reset ? CORE_LOW_IN_RESET[index] : CORE_LOW_AFTER[index]))
          fault($sformatf("%s is high %s", core_names[index], phase_name()));
      end
      for (int index = 0; index < VALID_COUNT; index++)
        if (valids[index] === 1'b1 && !data_known[index])
          fault($sformatf("%s is high with unknown data", valid_names[index]));
    end
  end

  // Check the APB side between pclk edges
  always @(negedge pclk) begin
    if (checking) begin
      apb_samples[in_reset]++;
      for (int index = 0; index < APB_COUNT; index++) begin
        if ($isunknown(apb_controls[index]))
          fault($sformatf("%s is %b %s", apb_names[index], apb_controls[index], phase_name()));
        else if (apb_controls[index] && (in_reset ? APB_LOW_IN_RESET[index] : APB_LOW_AFTER[index]))
          fault($sformatf("%s is high %s", apb_names[index], phase_name()));
      end
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    $display("reset x: clk %.2f ns, pclk %.1f ns, every register and memory starts unknown", CLK_PERIOD, PCLK_PERIOD);

    // Count the outputs still unknown just ahead of the reset
    #(ASSERT_TIME / 2);
    $display("reset x: %t before reset, %0d of %0d control outputs unknown", $realtime, unknown_controls(),
             CORE_COUNT + APB_COUNT);

    // Assert both resets from the unknown state, then check from the next edge of each clock
    #(ASSERT_TIME / 2);
    rst_n = 1'b0;
    presetn = 1'b0;
    in_reset = 1'b1;
    checking = 1'b1;
    $display("reset x: %t both resets asserted", $realtime);

    // Hold them for the shortest length the interface allows
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    join
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 1'b0;
    $display("reset x: %t both resets released after %0d clk and %0d pclk samples", $realtime, core_samples[1],
             apb_samples[1]);

    // Run past the synchronizers and the table clear
    repeat (AFTER_CLK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("reset x: %t stopped after %0d clk and %0d pclk samples since release", $realtime, core_samples[0],
             apb_samples[0]);

    if (failures != 0) begin
      $display("reset x: FAIL, %0d faults", failures);
      $fatal(1);
    end
    $display("reset x: PASS, %0d control outputs known in reset and after release", CORE_COUNT + APB_COUNT);
    $finish;
  end
endmodule
