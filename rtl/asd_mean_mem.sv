// Mean memory: one 256x16 macro, set 0 at 0 to 127 and set 1 at 128 to 255
module asd_mean_mem (
  input  logic        clk,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [15:0] host_wdata,
  output logic [15:0] host_rdata,
  output logic        host_rvalid
);

  logic [15:0] macro_rdata;
  logic [15:0] capture;
  logic        host_read;

  // Host requests come only while the input stage is stopped, so a plain
  // select on host_req is enough.
  sram_1p_256x16 u_sram (
    .clk   (clk),
    .enable (rd_en || host_req),
    .write (host_req && host_write),
    .addr  (host_req ? host_addr : rd_addr),
    .wdata (host_wdata),
    .rdata (macro_rdata)
  );

  // The macro output holds its last read, so the capture register at its
  // pins loads on every edge.
  always_ff @(posedge clk) begin
    capture <= macro_rdata;
    host_read <= host_req && !host_write;
    host_rvalid <= host_read;
  end

  assign rd_data = capture;
  assign host_rdata = capture;

endmodule
