// Result stream master with a two-entry skid buffer. The head entry drives the
// stream ports from flip-flops, and TREADY only steers the head's load, so the
// port timing is a short path either way.
module asd_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        empty,
  output logic        result_sent
);

  // Entries
  logic        head_valid;
  logic        port_valid;
  logic        head_last;
  logic [31:0] head;
  logic        tail_valid;
  logic [32:0] tail;
  logic        push;
  logic        head_load;
  logic        buffer_clk;

  assign word_ready = !tail_valid;
  assign push       = word_valid && !tail_valid;
  assign head_load  = !head_valid || m_axis_tready;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (head_valid || tail_valid || word_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= tail_valid || push;
      tail_valid <= 1'b0;
    end else if (push) begin
      tail_valid <= 1'b1;
    end
  end

  // Port copy of head_valid
  // It drops as soon as rst_n falls, a cycle before the rest of the unit enters reset.
  always_ff @(posedge buffer_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else if (head_load) begin
      port_valid <= tail_valid || push;
    end
  end

  // TLAST is a control output, so it has a known value from reset on
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else if (head_load) begin
      head_last <= tail_valid ? tail[32] : word_last;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (head_load) begin
      head <= tail_valid ? tail[31:0] : word_data;
    end else if (push) begin
      tail <= {word_last, word_data};
    end
  end

  assign m_axis_tvalid = port_valid;
  assign m_axis_tdata  = head;
  assign m_axis_tlast  = head_last;
  assign empty         = !head_valid && !tail_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= head_valid && m_axis_tready;
    end
  end

endmodule
