// Norm slice of one lane. Every row total from the lane is rounded and
// saturated to 20 bits, squared in two steps and added to a 48-bit energy,
// which is copied to E_z after row 127, to E_b after p_7 and to E_bt after
// p_11. Once the result register is free, both residuals are formed from the
// copies in turn, rounded by a bit-serial shift and written with the pixel's
// flags into the result register, so the next group can run meanwhile.
module asd_norm (
  input  logic               clk,
  input  logic               norm_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               dump,
  input  logic [2:0]         dump_kind,
  input  logic signed [39:0] accumulator,

  input  logic [4:0]         dump_shift,
  input  logic [5:0]         res_shift,

  input  logic               group_last,
  input  logic               group_sat,
  input  logic               group_fill,

  output logic               holding,

  input  logic               result_take,
  output logic               result_valid,
  output logic               result_last,
  output logic               result_sat,
  output logic               result_fill,
  output logic [14:0]        result_b,
  output logic [14:0]        result_bt
);

  // Stage valids
  logic valid_dump;
  logic valid_square;
  logic valid_energy;
  logic pending;

  // Round and saturate. The shift keeps one guard bit below the result, so
  // that half-up rounding is an increment and one more halving.
  logic signed [40:0] scaled;
  logic               sign;
  logic               upper_uniform;
  logic [22:0]        incremented;
  logic [21:0]        rounded;
  logic               fits;

  assign scaled        = $signed({accumulator, 1'b0}) >>> dump_shift;
  assign sign          = accumulator[39];
  assign upper_uniform = scaled[40:21] == {20{sign}};
  assign incremented   = {scaled[21], scaled[21:0]} + 23'd1;
  assign rounded       = incremented[22:1];
  assign fits          = upper_uniform && (rounded[21:19] == 3'b000 || rounded[21:19] == 3'b111);

  logic               dump_clk;
  logic signed [19:0] dump_value;
  logic               dump_clipped;
  logic [2:0]         kind_dump;

  clock_gate u_dump_gate (
    .clk         (norm_clk),
    .enable      (dump),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (fits) begin
      dump_value <= rounded[19:0];
    end else if (sign) begin
      dump_value <= 20'sh80000;
    end else begin
      dump_value <= 20'sh7ffff;
    end
    dump_clipped <= !fits;
    kind_dump    <= dump_kind;
  end

  // Square in parts: with d = h * 2^10 + l, d^2 = h^2 * 2^20 + h*l * 2^11 + l^2
  logic signed [9:0]  high;
  logic [9:0]         low;
  logic signed [19:0] high_square_full;
  logic signed [20:0] cross_term_full;

  assign high             = dump_value[19:10];
  assign low              = dump_value[9:0];
  assign high_square_full = high * high;
  assign cross_term_full       = high * $signed({1'b0, low});

  logic               square_clk;
  logic [18:0]        high_square;
  logic signed [19:0] cross_term;
  logic [19:0]        low_square;
  logic               square_clipped;
  logic [2:0]         kind_square;

  clock_gate u_square_gate (
    .clk         (norm_clk),
    .enable      (valid_dump),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    high_square    <= high_square_full[18:0];
    cross_term          <= cross_term_full[19:0];
    low_square     <= low * low;
    square_clipped <= dump_clipped;
    kind_square    <= kind_dump;
  end

  // Energy. A sum restarts after row 127 and after p_11; the dump clip flag
  // of the pixel restarts after p_11 only.
  logic        energy_clk;
  logic [47:0] energy;
  logic [47:0] square;
  logic        restart_sum;
  logic        restart_group;
  logic        group_clipped;
  logic [2:0]  kind_energy;

  assign square = {9'd0, high_square, 20'd0} + 48'($signed({cross_term, 11'd0})) + {28'd0, low_square};

  clock_gate u_energy_gate (
    .clk         (norm_clk),
    .enable      (valid_square),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_sum   <= 1'b1;
      restart_group <= 1'b1;
    end else begin
      restart_sum   <= kind_square[0] && (!kind_square[1] || kind_square[2]);
      restart_group <= kind_square[0] && kind_square[2];
    end
  end

  always_ff @(posedge energy_clk) begin
    energy        <= (restart_sum ? 48'd0 : energy) + square;
    group_clipped <= (restart_group ? 1'b0 : group_clipped) || square_clipped;
    kind_energy   <= kind_square;
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_dump   <= 1'b0;
      valid_square <= 1'b0;
      valid_energy <= 1'b0;
    end else begin
      valid_dump   <= dump;
      valid_square <= valid_dump;
      valid_energy <= valid_square;
    end
  end

  // Snapshots
  logic        take_z;
  logic        take_b;
  logic        take_bt;
  logic        snap_z_clk;
  logic        snap_b_clk;
  logic        snap_bt_clk;
  logic [47:0] snap_z;
  logic [47:0] snap_b;
  logic [47:0] snap_bt;
  logic        snap_last;
  logic        snap_input_sat;
  logic        snap_fill;
  logic        snap_dump_sat;

  assign take_z  = valid_energy && kind_energy[0] && !kind_energy[1];
  assign take_b  = valid_energy && kind_energy[0] && kind_energy[1] && !kind_energy[2];
  assign take_bt = valid_energy && kind_energy[0] && kind_energy[2];

  clock_gate u_snap_z_gate (
    .clk         (norm_clk),
    .enable      (take_z),
    .test_enable (scan_en),
    .gated_clk   (snap_z_clk)
  );

  clock_gate u_snap_b_gate (
    .clk         (norm_clk),
    .enable      (take_b),
    .test_enable (scan_en),
    .gated_clk   (snap_b_clk)
  );

  clock_gate u_snap_bt_gate (
    .clk         (norm_clk),
    .enable      (take_bt),
    .test_enable (scan_en),
    .gated_clk   (snap_bt_clk)
  );

  // The pixel flags are stable while the group's half is held, which lasts
  // well past row 127, so they are taken with E_z.
  always_ff @(posedge snap_z_clk) begin
    snap_z         <= energy;
    snap_last      <= group_last;
    snap_input_sat <= group_sat;
    snap_fill      <= group_fill;
  end

  always_ff @(posedge snap_b_clk) begin
    snap_b <= energy;
  end

  always_ff @(posedge snap_bt_clk) begin
    snap_bt       <= energy;
    snap_dump_sat <= group_clipped;
  end

  // Residual move, r_b first, then r_bt
  logic        moving;
  logic        move_clk;
  logic        shifting;
  logic        phase;
  logic [5:0]  count;
  logic [48:0] work;
  logic [47:0] subtrahend;
  logic [48:0] difference;
  logic        field_done;
  logic        field_clipped;
  logic [14:0] field_value;
  logic        write_b;
  logic        write_bt;

  assign moving     = pending && !result_valid;
  assign subtrahend = phase ? snap_bt : snap_b;
  assign difference = {1'b0, snap_z} - {1'b0, subtrahend};
  assign field_done = shifting && count == 6'd0;
  assign write_b    = moving && field_done && !phase;
  assign write_bt   = moving && field_done && phase;

  clock_gate u_move_gate (
    .clk         (norm_clk),
    .enable      (moving),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      phase    <= 1'b0;
    end else if (field_done) begin
      shifting <= 1'b0;
      phase    <= !phase;
    end else begin
      shifting <= 1'b1;
    end
  end

  // A negative difference is clamped to zero. The residual carries one guard
  // bit, so after RES_SHIFT halvings the rounded field is (work + 1) / 2.
  always_ff @(posedge move_clk) begin
    if (!shifting) begin
      work  <= difference[48] ? 49'd0 : {difference[47:0], 1'b0};
      count <= res_shift;
    end else if (count != 6'd0) begin
      work  <= work >> 1;
      count <= count - 6'd1;
    end
  end

  assign field_clipped = (|work[48:16]) || ((&work[15:1]) && work[0]);
  assign field_value   = field_clipped ? 15'h7fff : work[15:1] + 15'(work[0]);

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take_bt) begin
      pending <= 1'b1;
    end else if (write_bt) begin
      pending <= 1'b0;
    end
  end

  assign holding = pending;

  // Result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (write_b || write_bt || result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (write_bt) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge result_clk) begin
    if (write_b) begin
      result_b   <= field_value;
      result_sat <= field_clipped;
    end
    if (write_bt) begin
      result_bt   <= field_value;
      result_sat  <= result_sat || field_clipped || snap_input_sat || snap_dump_sat;
      result_last <= snap_last;
      result_fill <= snap_fill;
    end
  end

endmodule
