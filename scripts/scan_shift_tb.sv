// Scan shift through every chain of an asd_top netlist, chain lengths from +length<N>=
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  // Shift mode, 25 MHz on both clocks, resets released and bypassed by test_mode
  always #20.0 clock = ~clock;

  asd_top dut (
    .clk           (clock),
    .hclk          (clock),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int cycles;
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][$];

  initial begin
    bit missing = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) missing = 1'b1;
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 32'h1234_5679 * (c + 1);
      compared[c] = 0;
      mismatches[c] = 0;
    end
    if (missing) begin
      $display("scan_shift FAIL: no length for every chain");
      $finish;
    end

    // Every bit travels a whole chain, and every flip-flop sees at least a chain's worth of bits
    cycles = 2 * longest + 100;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== history[c][k - length[c]]) begin
            if (mismatches[c] == 0) $display("scan_shift: chain %0d first differs at shift cycle %0d", c, k);
            mismatches[c]++;
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
        history[c].push_back(lfsr[c][0]);
      end
    end

    begin
      int failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("scan_shift: chain %0d, %0d flip-flops, %0d bits compared, %0d wrong", c, length[c], compared[c],
                 mismatches[c]);
        if (mismatches[c] != 0) failed++;
      end
      if (failed == 0) $display("scan_shift PASS: all %0d chains shift their own length with the right values", CHAINS);
      else $display("scan_shift FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
