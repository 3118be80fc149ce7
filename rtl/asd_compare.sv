// Compare unit. It visits the result registers in pixel order, lane 0 first,
// copies one result out and frees its register, then tests
// R_b * THR_DEN > R_bt * THR_NUM with a bit-serial difference of the two
// products, most significant threshold bit first. Filler lanes and a pending
// filler from the input stage give the filler word instead.
module asd_compare #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES-1:0]    result_last,
  input  logic [LANES-1:0]    result_sat,
  input  logic [LANES-1:0]    result_fill,
  input  logic [15*LANES-1:0] result_b,
  input  logic [15*LANES-1:0] result_bt,
  output logic [LANES-1:0]    result_take,

  input  logic [15:0]         thr_num,
  input  logic [15:0]         thr_den,

  input  logic                filler_pending,
  output logic                filler_done,
  input  logic [1:0]          half_full,
  input  logic                pipeline_busy,
  input  logic [LANES-1:0]    lane_holding,

  output logic                word_valid,
  output logic [31:0]         word_data,
  output logic                word_last,
  input  logic                word_ready,

  input  logic                output_empty,
  output logic                datapath_empty
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // Unit state
  logic                 computing;
  logic                 ready;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           bit_index;
  logic signed [31:0]   difference;
  logic                 current_last;
  logic                 current_sat;
  logic                 current_fill;
  logic                 current_extra;
  logic [14:0]          current_b;
  logic [14:0]          current_bt;
  logic                 filler_wait;

  logic                 idle;
  logic                 start_result;
  logic                 start_filler;
  logic                 hand_over;
  logic                 active;
  logic                 unit_clk;

  assign idle         = !computing && !ready;
  assign start_result = idle && result_valid[lane];
  assign start_filler = idle && !result_valid[lane] && filler_pending && !filler_wait
                        && half_full == 2'b00 && !pipeline_busy && !(|lane_holding) && !(|result_valid);
  assign hand_over    = ready && word_ready;
  assign active       = !idle || result_valid[lane] || start_filler || filler_wait;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_take[l] = start_result && lane == LANE_BITS'(l);
    end
  end

  // Sequence: take a result, 16 serial steps, wait for the output stage
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      computing   <= 1'b0;
      ready       <= 1'b0;
      lane        <= '0;
      bit_index   <= 4'd0;
      filler_wait <= 1'b0;
    end else begin
      if (start_result) begin
        computing <= !result_fill[lane];
        ready     <= result_fill[lane];
        bit_index <= 4'd15;
      end else if (start_filler) begin
        ready <= 1'b1;
      end else if (computing) begin
        bit_index <= bit_index - 4'd1;
        if (bit_index == 4'd0) begin
          computing <= 1'b0;
          ready     <= 1'b1;
        end
      end else if (hand_over) begin
        ready <= 1'b0;
        if (!current_extra) begin
          lane <= lane == LANE_BITS'(LANES - 1) ? '0 : lane + 1'b1;
        end
      end

      if (start_filler) begin
        filler_wait <= 1'b1;
      end else if (!filler_pending) begin
        filler_wait <= 1'b0;
      end
    end
  end

  // Result copy
  always_ff @(posedge unit_clk) begin
    if (start_result) begin
      current_last  <= result_last[lane];
      current_sat   <= result_sat[lane];
      current_fill  <= result_fill[lane];
      current_extra <= 1'b0;
      current_b     <= result_b[15*lane +: 15];
      current_bt    <= result_bt[15*lane +: 15];
    end else if (start_filler) begin
      current_fill  <= 1'b1;
      current_extra <= 1'b1;
    end
  end

  // Serial threshold test: difference = R_b * THR_DEN - R_bt * THR_NUM
  logic signed [31:0] term_b;
  logic signed [31:0] term_bt;

  assign term_b  = thr_den[bit_index] ? 32'(current_b) : 32'sd0;
  assign term_bt = thr_num[bit_index] ? 32'(current_bt) : 32'sd0;

  always_ff @(posedge unit_clk) begin
    if (start_result) begin
      difference <= 32'sd0;
    end else if (computing) begin
      difference <= (difference <<< 1) + term_b - term_bt;
    end
  end

  // Word toward the output stage
  logic flag;

  assign flag       = !difference[31] && difference != 32'sd0;
  assign word_valid = ready;
  assign word_data  = current_fill ? 32'h0000_0001 : {flag, current_sat, current_b, current_bt};
  assign word_last  = current_fill || current_last;

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filler_done    <= 1'b0;
      datapath_empty <= 1'b1;
    end else begin
      filler_done    <= start_filler;
      datapath_empty <= !pipeline_busy && !(|lane_holding) && !(|result_valid) && idle && output_empty;
    end
  end

endmodule
