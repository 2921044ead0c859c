// Scan shift test
`timescale 1ns/10ps

module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 128;
  localparam int MAX_SHIFTS = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional outputs are left open
  aulla_ccs dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (pclk),
    .presetn          (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .intake_valid     (1'b0),
    .intake_ready     (),
    .intake_desc      (128'd0),
    .dma_rd_valid     (),
    .dma_rd_ready     (1'b0),
    .dma_rd_addr      (),
    .dma_rd_slot      (),
    .dma_rx_valid     (1'b0),
    .dma_rx_ready     (),
    .dma_rx_data      (256'd0),
    .dma_rx_slot      (8'd0),
    .dma_rx_beat      (2'd0),
    .dma_tx_valid     (),
    .dma_tx_data      (),
    .dma_tx_addr      (),
    .dma_tx_beat      (),
    .dma_tx_class     (),
    .dma_credit_valid (1'b0),
    .dma_credit_class (2'd0),
    .cpl_valid        (),
    .cpl_ready        (1'b0),
    .cpl_step         (),
    .cpl_comm         (),
    .cpl_status       (),
    .link_req_valid   (),
    .link_req_ready   (1'b0),
    .link_req_peer    (),
    .link_req_comm    (),
    .link_req_step    (),
    .link_req_chunk   (),
    .link_req_class   (),
    .link_req_slot    (),
    .link_rx_valid    (1'b0),
    .link_rx_ready    (),
    .link_rx_data     (256'd0),
    .link_rx_slot     (8'd0),
    .link_rx_beat     (2'd0),
    .link_tx_valid    (),
    .link_tx_data     (),
    .link_tx_beat     (),
    .link_tx_peer     (),
    .link_tx_comm     (),
    .link_tx_step     (),
    .link_tx_chunk    (),
    .link_tx_class    (),
    .credit_valid     (1'b0),
    .credit_peer      (3'd0),
    .credit_class     (2'd0),
    .apb_addr         (12'd0),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_wdata        (32'd0),
    .apb_rdata        (),
    .apb_ready        (),
    .apb_slverr       ()
  );

  bit   pattern  [CHAIN_COUNT][MAX_SHIFTS];
  logic observed [CHAIN_COUNT][MAX_SHIFTS];
  int   shifts   [CHAIN_COUNT];
  int   held_changes [CHAIN_COUNT];
  int   failures = 0;

  // Build each chain's own pattern: alternating bits, a walking one, a walking zero, then a pseudo-random tail.
  // The walking bits sit at a place that depends on the chain, so two crossed chains do not match each other.
  function automatic void make_pattern(int chain, int length);
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);

    for (int k = 0; k < length; k++) begin
      if (k < 16)
        pattern[chain][k] = ~k[0];
      else if (k < 48)
        pattern[chain][k] = (k == 16 + chain);
      else if (k < 80)
        pattern[chain][k] = (k != 48 + chain);
      else begin
        pattern[chain][k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  function automatic int domain_shifts(bit on_pclk);
    int longest = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_ON_PCLK[chain] == on_pclk && chain_length(chain) > longest)
        longest = chain_length(chain);
    return longest == 0 ? 0 : longest + MARGIN;
  endfunction

  // Shift one clock domain while the other clock stays low, and note any change on the other domain's outputs
  task automatic shift_domain(bit on_pclk);
    int count = domain_shifts(on_pclk);
    logic [15:0] start_out;

    if (count == 0)
      return;
    if (count >= MAX_SHIFTS) begin
      $display("scan shift: %0d shifts do not fit the record of %0d, FAIL", count, MAX_SHIFTS);
      failures++;
      return;
    end
    $display("scan shift: %0d shifts on %s at %.1f ns", count, on_pclk ? "pclk" : "clk", PERIOD);
    start_out = scan_out;

    // Sample and drive in the middle of the low phase
    for (int k = 0; k <= count; k++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] == on_pclk) begin
          observed[chain][k] = scan_out[chain];
          if (k < count)
            scan_in[chain] = pattern[chain][k];
        end else if (scan_out[chain] !== start_out[chain]) begin
          held_changes[chain]++;
        end
      end
      if (k == count)
        break;

      #(PERIOD / 4);
      if (on_pclk)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #(PERIOD / 2);
      if (on_pclk)
        pclk = 1'b0;
      else
        clk = 1'b0;
      #(PERIOD / 4);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_ON_PCLK[chain] == on_pclk)
        shifts[chain] = count;
  endtask

  // Find the delay and polarity that the output actually shows, for the report of a broken chain
  function automatic string find_delay(int chain);
    int count = shifts[chain];

    for (int delay = 1; delay + 32 <= count; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit matched = 1'b1;

        for (int k = delay; k <= count && matched; k++)
          if (observed[chain][k] !== (pattern[chain][k - delay] ^ invert[0]))
            matched = 1'b0;
        if (matched)
          return $sformatf("the output matches a chain of %0d, %s", delay, invert ? "inverted" : "not inverted");
      end
    end
    return "no chain length matches the output";
  endfunction

  // Compare each output with its input, delayed by the chain length and inverted once a stage
  task automatic check_chain(int chain);
    int length = chain_length(chain);
    bit invert = length[0];
    int unknown = 0;
    int wrong = 0;
    int first_known = shifts[chain] + 1;

    // Find where the unknown power-up state has left the chain
    while (first_known > 0 && !$isunknown(observed[chain][first_known - 1]))
      first_known--;

    for (int k = length; k <= shifts[chain]; k++) begin
      if ($isunknown(observed[chain][k]))
        unknown++;
      else if (observed[chain][k] !== (pattern[chain][k - length] ^ invert))
        wrong++;
    end

    if (unknown == 0 && wrong == 0 && held_changes[chain] == 0) begin
      $display("scan shift: chain %0d on %s, %0d flops, known from shift %0d, %0d bits compared, %s, pass", chain,
               CHAIN_ON_PCLK[chain] ? "pclk" : "clk", length, first_known, shifts[chain] - length + 1,
               invert ? "inverted" : "not inverted");
      return;
    end
    failures++;
    $display("scan shift: chain %0d on %s, %0d flops, %0d unknown and %0d wrong bits, %0d changes while stopped, FAIL",
             chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk", length, unknown, wrong, held_changes[chain]);
    $display("scan shift: chain %0d known from shift %0d, %s", chain, first_known, find_delay(chain));
  endtask

  initial begin
    $display("scan shift: %0d chains, test_mode and scan_en high", CHAIN_COUNT);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      make_pattern(chain, MAX_SHIFTS);

    // Let the clock gates settle with both clocks low
    #(PERIOD);

    shift_domain(1'b0);
    shift_domain(1'b1);

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      check_chain(chain);

    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAIN_COUNT);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAIN_COUNT);
    $finish;
  end
endmodule
