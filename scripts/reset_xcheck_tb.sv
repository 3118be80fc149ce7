// Four-state reset check: control outputs of asd_top known after both resets
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 128.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic hreadyout;
  logic hresp;
  logic [31:0] m_axis_tdata;
  logic [31:0] hrdata;
  logic [7:0] scan_out;

  always #4.255 clk = ~clk;

  initial begin
    #3.3;
    forever #8.0 hclk = ~hclk;
  end

  // Inputs idle, results always taken
  asd_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  wire [4:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp};
  bit checking = 1'b0;
  int unknown = 0;

  // Sampled mid-cycle on both clocks from the release on
  task automatic sample(string clock);
    if (checking && $isunknown(control)) begin
      if (unknown == 0) begin
        $display("reset_xcheck: first unknown at %0t on %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b",
                 $realtime, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge hclk) sample("hclk");

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown == 0) $display("reset_xcheck PASS: control outputs known in every sample for %0d clk cycles after both resets", CHECK_CYCLES);
    else $display("reset_xcheck FAIL: %0d samples with an unknown control output in %0d clk cycles after both resets", unknown, CHECK_CYCLES);
    $finish;
  end

endmodule
