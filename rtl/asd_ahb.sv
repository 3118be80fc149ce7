// AHB-Lite slave on hclk. Writes are posted into the crossing with no wait
// state while it has room, and a read pushes its command and waits for the
// data. A bad size or address, or a core that is not ready, ends the transfer
// with a two-cycle ERROR here, without a trip through the crossing.
module asd_ahb (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        push,
  output logic        push_write,
  output logic [15:2] push_addr,
  output logic [31:0] push_wdata,
  input  logic        link_up,
  input  logic        room_one,
  input  logic        room_two,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  // Data phase state
  logic        write_phase;
  logic        write_wait;
  logic        read_push;
  logic        read_wait;
  logic        error_first;
  logic [15:2] phase_addr;

  // Address decode
  logic start;
  logic in_map;
  logic accepted;

  assign start = hsel && hready && htrans[1];
  assign in_map = ((haddr[15:6] == '0) && (haddr[5:2] <= 4'd8))
               || (haddr[15:10] == 6'b000100)
               || (haddr[15] && (haddr[14:12] <= 3'd4));
  assign accepted = start && link_up && (hsize == 3'b010) && (haddr[1:0] == 2'b00) && in_map;

  // Crossing writes
  // A write's room was checked when its address phase was accepted, so its data phase pushes it
  // even if the link has dropped since: it ends with OKAY and must take effect.
  assign push = write_phase || (link_up && read_push && room_one);
  assign push_write = write_phase;
  assign push_addr = phase_addr;
  assign push_wdata = hwdata;

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_phase <= 1'b0;
      write_wait <= 1'b0;
      read_push <= 1'b0;
      read_wait <= 1'b0;
      error_first <= 1'b0;
    end else if (hreadyout) begin
      write_phase <= 1'b0;
      write_wait <= 1'b0;
      read_push <= 1'b0;
      read_wait <= 1'b0;
      error_first <= 1'b0;
      hresp <= 1'b0;
      hreadyout <= 1'b1;
      if (start && !accepted) begin
        error_first <= 1'b1;
        hresp <= 1'b1;
        hreadyout <= 1'b0;
      end else if (accepted && hwrite) begin
        if (write_phase ? room_two : room_one) begin
          write_phase <= 1'b1;
        end else begin
          write_wait <= 1'b1;
          hreadyout <= 1'b0;
        end
      end else if (accepted) begin
        read_push <= 1'b1;
        hreadyout <= 1'b0;
      end
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout <= 1'b1;
    end else if (!link_up) begin
      write_wait <= 1'b0;
      read_push <= 1'b0;
      read_wait <= 1'b0;
      error_first <= 1'b1;
      hresp <= 1'b1;
    end else if (write_wait) begin
      if (room_one) begin
        write_wait <= 1'b0;
        write_phase <= 1'b1;
        hreadyout <= 1'b1;
      end
    end else if (read_push) begin
      if (room_one) begin
        read_push <= 1'b0;
        read_wait <= 1'b1;
      end
    end else if (read_done) begin
      read_wait <= 1'b0;
      hreadyout <= 1'b1;
    end
  end

  // Transfer address
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    phase_addr <= haddr[15:2];
  end

  // Read data
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (read_wait && read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_data;
    end
  end

endmodule
