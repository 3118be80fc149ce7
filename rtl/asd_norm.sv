// Norm slice of one lane. Every row total from the lane is rounded and
// saturated to 20 bits and queued, and the square of each queued value is
// added over six cycles, two radix-4 Booth digits a cycle, into a 47-bit sum
// that counts E_z up and the projection energies down, so that it holds r_b
// after p_7 and r_bt after p_11. Both residuals are copied there and, once
// the result register is free, rounded by shifting the copies in place and
// written with the pixel's flags into the result register.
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

  // Queued value kinds
  localparam logic [1:0] WHITEN  = 2'd0;
  localparam logic [1:0] PROJECT = 2'd1;
  localparam logic [1:0] LAST_B  = 2'd2;
  localparam logic [1:0] LAST_BT = 2'd3;

  // At a group boundary z_0 follows p_11 by one cycle and z_1 to z_3 come 2,
  // 3 and 4 cycles apart, so four entries are in use (one in service) when
  // z_3 arrives. Inside a group the queue holds at most three.
  localparam int DEPTH = 4;

  // The flow maps every + to a prefix adder of about twice the size of a
  // ripple chain, and ripple chains meet the clock here, so the adders of
  // this unit are spelt out.
  function automatic logic [21:0] increment_22(input logic [21:0] value, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 22; i++) begin
      increment_22[i] = value[i] ^ carry;
      carry           = value[i] && carry;
    end
  endfunction

  // Round and saturate. The shift keeps one guard bit below the result, and
  // half-up rounding adds it. The bits above the result are checked in the
  // accumulator itself, which saves the upper half of the shifter. The
  // shifter takes its largest step first, which maps smaller.
  logic [40:0]        shift_16;
  logic [40:0]        shift_8;
  logic [40:0]        shift_4;
  logic [40:0]        shift_2;
  logic [40:0]        scaled;
  logic [21:0]        guarded;
  logic               sign;
  logic               upper_uniform;
  logic               fits;
  logic [19:0]        rounded;
  logic signed [19:0] dump_value;
  logic               dump_clipped;
  logic [1:0]         dump_kind_code;

  // Local copy of DUMP_SHIFT
  // SHIFT is written only while the block idles, and this clock runs for
  // several cycles of a group before its first dump, so each slice keeps its
  // own copy and the register's wire no longer crosses the die.
  logic [4:0]         shift_amount;

  always_ff @(posedge norm_clk) begin
    shift_amount <= dump_shift;
  end

  always_ff @(posedge norm_clk) begin
    if (dump) begin
      assert (shift_amount == dump_shift);
    end
  end

  assign sign     = accumulator[39];
  assign shift_16 = shift_amount[4] ? {{16{sign}}, accumulator[39:15]} : {accumulator, 1'b0};
  assign shift_8  = shift_amount[3] ? {{8{sign}}, shift_16[40:8]} : shift_16;
  assign shift_4  = shift_amount[2] ? {{4{sign}}, shift_8[40:4]} : shift_8;
  assign shift_2  = shift_amount[1] ? {{2{sign}}, shift_4[40:2]} : shift_4;
  assign scaled   = shift_amount[0] ? {sign, shift_2[40:1]} : shift_2;
  assign guarded  = scaled[21:0];

  always_comb begin
    upper_uniform = 1'b1;
    for (int j = 20; j < 39; j++) begin
      if (j >= 20 + int'(shift_amount) && accumulator[j] != sign) begin
        upper_uniform = 1'b0;
      end
    end
  end

  // The rounded value fits when the guarded one lies in [-2^20 - 1, 2^20 - 2]
  assign fits         = upper_uniform && guarded[21] == (guarded[20] || (&guarded[19:0]));
  assign rounded      = 20'(increment_22(22'(guarded[20:1]), guarded[0]));
  assign dump_clipped = !fits;

  always_comb begin
    if (fits) begin
      dump_value = rounded;
    end else if (sign) begin
      dump_value = 20'sh80000;
    end else begin
      dump_value = 20'sh7ffff;
    end
  end

  always_comb begin
    if (!dump_kind[1]) begin
      dump_kind_code = WHITEN;
    end else if (!dump_kind[0]) begin
      dump_kind_code = PROJECT;
    end else if (!dump_kind[2]) begin
      dump_kind_code = LAST_B;
    end else begin
      dump_kind_code = LAST_BT;
    end
  end

  // Pixel flags, taken with p_7 while the group's half is still held, and
  // the dump clip flag of the group, taken with p_11
  logic dump_clk;
  logic group_clipped;
  logic snap_last;
  logic snap_input_sat;
  logic snap_fill;
  logic snap_dump_sat;

  clock_gate u_dump_gate (
    .clk         (norm_clk),
    .enable      (dump),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_clipped <= 1'b0;
    end else if (dump_kind_code == LAST_BT) begin
      group_clipped <= 1'b0;
    end else begin
      group_clipped <= group_clipped || dump_clipped;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (dump_kind_code == LAST_B) begin
      snap_last      <= group_last;
      snap_input_sat <= group_sat;
      snap_fill      <= group_fill;
    end
    if (dump_kind_code == LAST_BT) begin
      snap_dump_sat <= group_clipped || dump_clipped;
    end
  end

  // Queue. Entry 0 is the value in service, and the others move down when
  // it leaves.
  logic [2:0] count;
  logic       push;
  logic       pop;
  logic [2:0] step;

  assign push = dump;
  assign pop  = count != 3'd0 && step == 3'd5;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               enable;
    logic               entry_clk;
    logic signed [19:0] value;
    logic [1:0]         kind;

    if (e < DEPTH - 1) begin : g_shift
      assign enable = pop ? (e + 1 < count || (push && e + 1 == count)) : (push && e == count);
    end else begin : g_tail
      assign enable = push && (pop ? e + 1 == count : e == count);
    end

    clock_gate u_entry_gate (
      .clk         (norm_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (e < DEPTH - 1) begin : g_move
      always_ff @(posedge entry_clk) begin
        if (pop && e + 1 < count) begin
          value <= g_entry[e+1].value;
          kind  <= g_entry[e+1].kind;
        end else begin
          value <= dump_value;
          kind  <= dump_kind_code;
        end
      end
    end else begin : g_load
      always_ff @(posedge entry_clk) begin
        value <= dump_value;
        kind  <= dump_kind_code;
      end
    end
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      step  <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (pop) begin
        step <= 3'd0;
      end else if (count != 3'd0) begin
        step <= step + 3'd1;
      end
    end
  end

  // Queue never overflows
  always_ff @(posedge norm_clk) begin
    if (rst_n) begin
      assert (!push || pop || count < 3'(DEPTH));
    end
  end

  // Partial products. Step k takes Booth digits 2k and 2k+1 of the value v
  // and forms 4 * v * digit(2k) + 16 * v * digit(2k+1), which weighs
  // 2^(4k-2). A projection subtracts, so its digits change sign. A negative
  // row is its complement plus one. The plus one of the low row fits into a
  // free bit of the high row, while the one of the high row falls on the
  // lowest bit of the next step, so it goes in as that step's carry. Step 5
  // has no digits and only adds the carry of step 4.
  logic               service;
  logic [24:0]        extended;
  logic [4:0]         window;
  logic               subtract;
  logic [20:0]        low_row;
  logic [20:0]        high_row;
  logic               low_negative;
  logic               high_negative;
  logic [25:0]        low_operand;
  logic [25:0]        high_operand;
  logic [25:0]        partial_sum;
  logic               partial_clk;
  logic signed [25:0] partial;
  logic               carry_next;
  logic               partial_valid;
  logic [2:0]         partial_step;
  logic [1:0]         partial_kind;

  assign service  = count != 3'd0;
  assign extended = {{4{g_entry[0].value[19]}}, g_entry[0].value, 1'b0};
  assign subtract = g_entry[0].kind != WHITEN;

  always_comb begin
    window = extended[4:0];
    for (int k = 1; k < 6; k++) begin
      if (step == 3'(k)) begin
        window = extended[4*k +: 5];
      end
    end
  end

  function automatic logic [21:0] booth_row(input logic [2:0] bits, input logic signed [19:0] value,
                                            input logic negate);
    logic one;
    logic two;
    logic [20:0] row;
    one = bits[1] ^ bits[0];
    two = bits[2] ? !(bits[1] || bits[0]) : bits[1] && bits[0];
    if (two) begin
      row = {value, 1'b0};
    end else if (one) begin
      row = {value[19], value};
    end else begin
      row = 21'd0;
    end
    booth_row = {(bits[2] ^ negate) && (one || two), row};
  endfunction

  assign {low_negative, low_row}   = booth_row(window[2:0], g_entry[0].value, subtract);
  assign {high_negative, high_row} = booth_row(window[4:2], g_entry[0].value, subtract);
  assign low_operand               = {{3{low_row[20] ^ low_negative}}, low_row ^ {21{low_negative}}, 2'b00};
  assign high_operand              = {high_row[20] ^ high_negative, high_row ^ {21{high_negative}}, 1'b0, low_negative,
                                      2'b00};

  function automatic logic [25:0] ripple_26(input logic [25:0] a, input logic [25:0] b, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 26; i++) begin
      ripple_26[i] = a[i] ^ b[i] ^ carry;
      carry        = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
  endfunction

  assign partial_sum = ripple_26(low_operand, high_operand, carry_next);

  clock_gate u_partial_gate (
    .clk         (norm_clk),
    .enable      (service),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_next <= 1'b0;
    end else begin
      carry_next <= high_negative;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial      <= partial_sum;
    partial_step <= step;
    partial_kind <= g_entry[0].kind;
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= service;
    end
  end

  // Residual sum. It is split at bit 18 with the carry between the halves
  // held for one cycle. Step 5 adds nothing below bit 18, so the carry is
  // spent by the end of every value and the sum is exact there.
  logic               sum_clk;
  logic signed [46:0] sum;
  logic               sum_carry;
  logic               fresh;
  logic [46:0]        addend;
  logic [46:0]        base;
  logic [18:0]        low_sum;
  logic [28:0]        high_sum;
  logic [46:0]        next_sum;
  logic               value_done;
  logic               take_b;
  logic               take_bt;

  always_comb begin
    addend = 47'($signed(partial[25:2]));
    for (int k = 1; k < 6; k++) begin
      if (partial_step == 3'(k)) begin
        addend = 47'($signed(partial)) << (4 * k - 2);
      end
    end
  end

  function automatic logic [29:0] ripple_29(input logic [28:0] a, input logic [28:0] b, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 29; i++) begin
      ripple_29[i] = a[i] ^ b[i] ^ carry;
      carry        = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
    ripple_29[29] = carry;
  endfunction

  assign base       = fresh ? 47'd0 : sum;
  assign low_sum    = 19'(ripple_29({11'd0, base[17:0]}, {11'd0, addend[17:0]}, 1'b0));
  assign high_sum   = 29'(ripple_29(base[46:18], addend[46:18], sum_carry));
  assign next_sum   = {high_sum, low_sum[17:0]};
  assign value_done = partial_valid && partial_step == 3'd5;
  assign take_b     = value_done && partial_kind == LAST_B;
  assign take_bt    = value_done && partial_kind == LAST_BT;

  clock_gate u_sum_gate (
    .clk         (norm_clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh     <= 1'b1;
      sum_carry <= 1'b0;
    end else begin
      fresh     <= take_bt;
      sum_carry <= low_sum[18];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= next_sum;
  end

  // Residual copies with a guard bit. While moving, both shift right once a
  // cycle for RES_SHIFT cycles, so the rounded field is (copy + 1) / 2.
  logic        pending;
  logic        moving;
  logic        shifting;
  logic        write;
  logic        copy_b_clk;
  logic        copy_bt_clk;
  logic [47:0] copy_b;
  logic [47:0] copy_bt;
  logic [5:0]  count_down;

  assign moving   = pending && !result_valid;
  assign shifting = moving && count_down != 6'd0;
  assign write    = moving && count_down == 6'd0;

  clock_gate u_copy_b_gate (
    .clk         (norm_clk),
    .enable      (take_b || shifting),
    .test_enable (scan_en),
    .gated_clk   (copy_b_clk)
  );

  clock_gate u_copy_bt_gate (
    .clk         (norm_clk),
    .enable      (take_bt || shifting),
    .test_enable (scan_en),
    .gated_clk   (copy_bt_clk)
  );

  always_ff @(posedge copy_b_clk) begin
    if (take_b) begin
      copy_b <= {next_sum, 1'b0};
    end else begin
      copy_b <= {copy_b[47], copy_b[47:1]};
    end
  end

  always_ff @(posedge copy_bt_clk) begin
    if (take_bt) begin
      copy_bt    <= {next_sum, 1'b0};
      count_down <= res_shift;
    end else begin
      copy_bt    <= {copy_bt[47], copy_bt[47:1]};
      count_down <= count_down - 6'd1;
    end
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take_bt) begin
      pending <= 1'b1;
    end else if (write) begin
      pending <= 1'b0;
    end
  end

  assign holding = pending;

  // Copies are never retaken while they wait or move, since a group starts
  // only when every result register is free.
  always_ff @(posedge norm_clk) begin
    if (rst_n) begin
      assert (!(take_b || take_bt) || !pending);
    end
  end

  // Fields: a negative residual gives 0, an overflow the largest field
  logic        clipped_b;
  logic        clipped_bt;
  logic [14:0] field_b;
  logic [14:0] field_bt;

  function automatic logic [15:0] field(input logic [47:0] copy);
    logic clipped;
    clipped = !copy[47] && ((|copy[46:16]) || ((&copy[15:1]) && copy[0]));
    if (copy[47]) begin
      field = 16'd0;
    end else if (clipped) begin
      field = {1'b1, 15'h7fff};
    end else begin
      field = {1'b0, 15'(increment_22(22'(copy[15:1]), copy[0]))};
    end
  endfunction

  assign {clipped_b, field_b}   = field(copy_b);
  assign {clipped_bt, field_bt} = field(copy_bt);

  // Result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (write || result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (write) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge result_clk) begin
    if (write) begin
      result_b    <= field_b;
      result_bt   <= field_bt;
      result_sat  <= clipped_b || clipped_bt || snap_input_sat || snap_dump_sat;
      result_last <= snap_last;
      result_fill <= snap_fill;
    end
  end

endmodule
