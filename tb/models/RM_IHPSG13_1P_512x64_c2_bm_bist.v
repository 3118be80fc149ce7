// Single-port 512x64 SRAM with bit mask and BIST port: function of the kit's model, plus a pin-timing check
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam WIDTH = 64;
  localparam ADDRESS_BITS = 9;
  localparam DEPTH = 512;

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [WIDTH-1:0] read_data;

  // Port select
  wire                    bist = (A_BIST_EN == 1'b1);
  wire                    port_clk = bist ? A_BIST_CLK : A_CLK;
  wire                    port_men = bist ? A_BIST_MEN : A_MEN;
  wire                    port_wen = bist ? A_BIST_WEN : A_WEN;
  wire                    port_ren = bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] port_addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        port_din = bist ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]        port_bm = bist ? A_BIST_BM : A_BM;

  // Damage left by a pin change between edges: a damaged word or read-out reads back inverted.
  reg damaged [0:DEPTH-1];
  reg read_damaged;

  integer index;

  initial begin
    for (index = 0; index < DEPTH; index = index + 1) damaged[index] = 1'b0;
    read_damaged = 1'b0;
  end

  // Pin timing. A change of A_MEN, A_WEN, A_REN or A_ADDR is allowed only in the time step of a rising A_CLK
  // edge, and so is a change of A_DIN or A_BM when the edge before it or the edge after it writes. A change is
  // judged at the next rising edge, because a netlist without delays makes the change and the edge in the same
  // time step in either order. A judged change spoils the access of the edge before it, which may lose its hold
  // time, and that of the edge after it, which may lose its setup time. Changes before the first rising edge
  // and while the BIST port is selected are not judged.
  realtime               rise_time;
  realtime               change_time;
  reg                    clock_seen;
  reg                    change_seen;
  string                 change_text;
  reg                    last_men;
  reg                    last_wen;
  reg                    last_ren;
  reg [ADDRESS_BITS-1:0] last_addr;
  reg                    edge_write;
  reg                    edge_access;
  reg [ADDRESS_BITS-1:0] edge_addr;
  reg                    spoiled;
  realtime               data_change_time;
  reg                    data_change_seen;
  string                 data_change_text;
  reg [WIDTH-1:0]        last_din;
  reg [WIDTH-1:0]        last_bm;

  initial begin
    clock_seen = 1'b0;
    change_seen = 1'b0;
    data_change_seen = 1'b0;
    edge_write = 1'b0;
    edge_access = 1'b0;
  end

  always @(A_MEN or A_WEN or A_REN or A_ADDR) begin
    if (clock_seen && !change_seen && A_BIST_EN !== 1'b1 && $realtime != rise_time) begin
      change_seen = 1'b1;
      change_time = $realtime;
      if (A_MEN !== last_men)
        change_text = $sformatf("A_MEN changed from %b to %b", last_men, A_MEN);
      else if (A_WEN !== last_wen)
        change_text = $sformatf("A_WEN changed from %b to %b", last_wen, A_WEN);
      else if (A_REN !== last_ren)
        change_text = $sformatf("A_REN changed from %b to %b", last_ren, A_REN);
      else
        change_text = $sformatf("A_ADDR changed from %h to %h", last_addr, A_ADDR);
    end
    last_men = A_MEN;
    last_wen = A_WEN;
    last_ren = A_REN;
    last_addr = A_ADDR;
  end

  always @(A_DIN or A_BM) begin
    if (clock_seen && !data_change_seen && A_BIST_EN !== 1'b1 && $realtime != rise_time) begin
      data_change_seen = 1'b1;
      data_change_time = $realtime;
      if (A_DIN !== last_din)
        data_change_text = $sformatf("A_DIN changed from %h to %h", last_din, A_DIN);
      else
        data_change_text = $sformatf("A_BM changed from %h to %h", last_bm, A_BM);
    end
    last_din = A_DIN;
    last_bm = A_BM;
  end

  // Access
  always @(posedge port_clk) begin
    spoiled = 1'b0;
    if (!bist) begin
      if (change_seen && change_time != $realtime && change_time != rise_time) begin
        $error("%m: %s at %0t, between rising A_CLK edges", change_text, change_time);
        spoiled = 1'b1;
        if (edge_write !== 1'b0 && ^edge_addr !== 1'bx) damaged[edge_addr] = 1'b1;
        if (edge_access !== 1'b0) read_damaged = 1'b1;
      end
      if (data_change_seen && data_change_time != $realtime && data_change_time != rise_time &&
          (edge_write !== 1'b0 || (port_men & port_wen) !== 1'b0)) begin
        $error("%m: %s at %0t, between rising A_CLK edges next to a write", data_change_text, data_change_time);
        spoiled = 1'b1;
        if (edge_write !== 1'b0 && ^edge_addr !== 1'bx) damaged[edge_addr] = 1'b1;
      end
      change_seen = 1'b0;
      data_change_seen = 1'b0;
      rise_time = $realtime;
      clock_seen = 1'b1;
    end
    if (port_men == 1'b1 && port_wen == 1'b1) begin
      memory[port_addr] <= (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      damaged[port_addr] <= spoiled;
      if (port_ren == 1'b1) begin
        read_data <= (memory[port_addr] & ~port_bm) | (port_din & port_bm);
        read_damaged <= spoiled;
      end
    end else if (port_men == 1'b1 && port_ren == 1'b1) begin
      read_data <= memory[port_addr];
      read_damaged <= spoiled || damaged[port_addr];
    end
    edge_write = port_men & port_wen;
    edge_access = port_men & (port_wen | port_ren);
    edge_addr = port_addr;
  end

  assign A_DOUT = read_damaged ? ~read_data : read_data;

endmodule
