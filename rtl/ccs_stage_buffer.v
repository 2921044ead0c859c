// Staging buffer and crossbar
module ccs_stage_buffer (
  input  wire         clk,
  input  wire         reset,
  output wire [1:0]   phase,

  input  wire         dma_rx_write,
  input  wire [7:0]   dma_rx_slot,
  input  wire [255:0] dma_rx_data,
  input  wire         link_rx_write,
  input  wire [7:0]   link_rx_slot,
  input  wire [255:0] link_rx_data,

  input  wire         link_tx_read,
  input  wire [7:0]   link_tx_slot,
  output wire [255:0] link_tx_data,
  input  wire         dma_tx_read,
  input  wire [7:0]   dma_tx_slot,
  output wire [255:0] dma_tx_data
);

  // Rotation: port p owns pair (phase - p), with dma_rx 0, link_tx 1,
  // link_rx 2 and dma_tx 3
  reg [1:0] phase_count;

  always @(posedge clk) begin
    if (reset)
      phase_count <= 2'd0;
    else
      phase_count <= phase_count + 2'd1;
  end

  assign phase = phase_count;

  // Pair controls
  wire [3:0]   pair_enable;
  wire [3:0]   pair_write;
  wire [31:0]  pair_address;
  wire [1023:0] pair_write_data;
  wire [1023:0] pair_read_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_pair
      wire [1:0] owner = phase_count - b;

      assign pair_enable[b] = ((owner == 2'd0) & dma_rx_write) | ((owner == 2'd1) & link_tx_read) | ((owner == 2'd2) & link_rx_write) | ((owner == 2'd3) & dma_tx_read);
      assign pair_write[b] = ~owner[0];
      assign pair_address[8*b +: 8] = (owner == 2'd0) ? dma_rx_slot : ((owner == 2'd1) ? link_tx_slot : ((owner == 2'd2) ? link_rx_slot : dma_tx_slot));
      assign pair_write_data[256*b +: 256] = owner[1] ? link_rx_data : dma_rx_data;
    end
  endgenerate

  // Macros: beat b of every slot sits in pair b at address slot
  ccs_sram_256x128 u_pair0_lo (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[7:0]),
    .write_data (pair_write_data[127:0]),
    .read_data  (pair_read_data[127:0])
  );

  ccs_sram_256x128 u_pair0_hi (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (pair_write[0]),
    .address    (pair_address[7:0]),
    .write_data (pair_write_data[255:128]),
    .read_data  (pair_read_data[255:128])
  );

  ccs_sram_256x128 u_pair1_lo (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[15:8]),
    .write_data (pair_write_data[383:256]),
    .read_data  (pair_read_data[383:256])
  );

  ccs_sram_256x128 u_pair1_hi (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (pair_write[1]),
    .address    (pair_address[15:8]),
    .write_data (pair_write_data[511:384]),
    .read_data  (pair_read_data[511:384])
  );

  ccs_sram_256x128 u_pair2_lo (
    .clk        (clk),
    .enable     (pair_enable[2]),
    .write      (pair_write[2]),
    .address    (pair_address[23:16]),
    .write_data (pair_write_data[639:512]),
    .read_data  (pair_read_data[639:512])
  );

  ccs_sram_256x128 u_pair2_hi (
    .clk        (clk),
    .enable     (pair_enable[2]),
    .write      (pair_write[2]),
    .address    (pair_address[23:16]),
    .write_data (pair_write_data[767:640]),
    .read_data  (pair_read_data[767:640])
  );

  ccs_sram_256x128 u_pair3_lo (
    .clk        (clk),
    .enable     (pair_enable[3]),
    .write      (pair_write[3]),
    .address    (pair_address[31:24]),
    .write_data (pair_write_data[895:768]),
    .read_data  (pair_read_data[895:768])
  );

  ccs_sram_256x128 u_pair3_hi (
    .clk        (clk),
    .enable     (pair_enable[3]),
    .write      (pair_write[3]),
    .address    (pair_address[31:24]),
    .write_data (pair_write_data[1023:896]),
    .read_data  (pair_read_data[1023:896])
  );

  // Select each send port's pair from last cycle: link_tx read pair
  // phase - 2, dma_tx pair phase
  wire [1:0]   link_pair = phase_count - 2'd2;
  reg  [255:0] link_select;
  reg  [255:0] dma_select;
  integer s;

  always @(*) begin
    link_select = 256'd0;
    dma_select = 256'd0;
    for (s = 0; s < 4; s = s + 1) begin
      link_select = link_select | ({256{link_pair == s[1:0]}} & pair_read_data[256*s +: 256]);
      dma_select = dma_select | ({256{phase_count == s[1:0]}} & pair_read_data[256*s +: 256]);
    end
  end

  assign link_tx_data = link_select;
  assign dma_tx_data = dma_select;

endmodule
