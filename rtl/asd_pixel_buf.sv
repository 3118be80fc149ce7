// Pixel buffer of one lane: write port registered once, read data captured at the pins
module asd_pixel_buf (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] pixel
);

  // Write port register
  logic        write_clk;
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_data_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || write_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // Macro
  logic [15:0] read_data;

  sram_2p_256x16 u_sram (
    .clk           (clk),
    .write_enable  (write_q),
    .write_addr    (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_enable),
    .read_addr     (read_address),
    .read_data     (read_data)
  );

  // Read capture
  always_ff @(posedge lane_clk) begin
    pixel <= read_data;
  end

endmodule
