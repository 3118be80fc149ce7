// Group sequencer. It walks the coefficient stream of a group (128 whitening
// rows of growing length, then 12 projection rows of 128) one position a
// cycle, and starts the next group in the same cycle that the last one ends
// when the other buffer half is full and every result register is free. The
// read of the next coefficient word is decided here one cycle ahead, and the
// three root clock gates take their enables straight from flip-flops, because
// their clock arrives about one insertion delay early.
module asd_seq #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         half_full,
  input  logic [LANES-1:0]   result_valid,
  input  logic [LANES-1:0]   lane_holding,
  input  logic               host_read,
  input  logic [2*LANES-1:0] pix_last,
  input  logic [2*LANES-1:0] pix_sat,
  input  logic [2*LANES-1:0] pix_fill,

  output logic               read_next,
  output logic [11:0]        read_word,

  output logic               lane_read,
  output logic [7:0]         lane_address,
  output logic               row_first,
  output logic               row_dump,
  output logic [2:0]         dump_kind,

  output logic [LANES-1:0]   group_last,
  output logic [LANES-1:0]   group_sat,
  output logic [LANES-1:0]   group_fill,

  output logic               group_start,
  output logic               half_release,
  output logic               pipeline_busy,

  output logic               lane_clk,
  output logic               norm_clk,
  output logic               coef_clk
);

  // Cycles that each gated unit keeps its clock after the last position of a
  // group. Lanes: the final dump leaves the lane stage of the broadcast 7
  // cycles later and must be cleared one edge after. Norm slices: the p_11
  // residual copy is taken 15 edges later, after the queue and the six steps
  // of its square, and from then on the holding flag keeps the clock.
  // Coefficients: the last coefficient is registered 3 edges later, and a
  // host read needs 7 edges to pass its word out one field a cycle.
  localparam logic [3:0] LANE_DRAIN = 4'd8;
  localparam logic [4:0] NORM_DRAIN = 5'd16;
  localparam logic [3:0] COEF_DRAIN = 4'd7;

  // Stream position
  logic        running;
  logic        half;
  logic [7:0]  row;
  logic [6:0]  column;
  logic [1:0]  field;
  logic [11:0] next_word;

  logic        projection;
  logic        row_end;
  logic        group_end;
  logic        next_half;
  logic        start_ok;
  logic        start_now;
  logic        running_next;

  assign projection = row[7];
  assign row_end    = projection ? (column == 7'd127) : (column == row[6:0]);
  assign group_end  = running && row == 8'd139 && column == 7'd127;

  // Run decision
  assign next_half    = running ? ~half : half;
  assign start_ok     = half_full[next_half] && !(|result_valid);
  assign start_now    = start_ok && (!running || group_end);
  assign running_next = start_now || (running && !group_end);

  // Next coefficient word, registered by each coefficient channel
  assign read_next = start_now || (running && field == 2'd3 && !group_end);
  assign read_word = start_now ? 12'd0 : next_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      half      <= 1'b0;
      row       <= 8'd0;
      column    <= 7'd0;
      field     <= 2'd0;
      next_word <= 12'd0;
    end else begin
      running <= running_next;

      if (group_end) begin
        half <= ~half;
      end

      if (start_now) begin
        row    <= 8'd0;
        column <= 7'd0;
        field  <= 2'd0;
      end else if (running) begin
        field <= field + 2'd1;
        if (row_end) begin
          row    <= row + 8'd1;
          column <= 7'd0;
        end else begin
          column <= column + 7'd1;
        end
      end

      if (read_next) begin
        next_word <= read_word + 12'd1;
      end
    end
  end

  // Lane controls for the current position
  assign lane_read    = running;
  assign lane_address = {half, column};
  assign row_first    = column == 7'd0;
  assign row_dump     = running && row_end;

  // Dump kind: [0] closes a sum (row 127, p_7, p_11), [1] projection, [2] p_11
  assign dump_kind[0] = row == 8'd127 || row == 8'd135 || row == 8'd139;
  assign dump_kind[1] = projection;
  assign dump_kind[2] = row == 8'd139;

  // Pixel flags of the half being run
  assign group_last = half ? pix_last[2*LANES-1:LANES] : pix_last[LANES-1:0];
  assign group_sat  = half ? pix_sat[2*LANES-1:LANES]  : pix_sat[LANES-1:0];
  assign group_fill = half ? pix_fill[2*LANES-1:LANES] : pix_fill[LANES-1:0];

  // Drain counters and root gate enables
  logic [3:0] lane_drain;
  logic [4:0] norm_drain;
  logic [3:0] coef_drain;
  logic       lane_enable;
  logic       norm_enable;
  logic       coef_enable;
  logic       coef_start;

  assign coef_start = running_next || host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain  <= 4'd0;
      norm_drain  <= 5'd0;
      coef_drain  <= 4'd0;
      lane_enable <= 1'b0;
      norm_enable <= 1'b0;
      coef_enable <= 1'b0;
    end else begin
      if (running_next) begin
        lane_drain <= LANE_DRAIN;
      end else if (lane_drain != 4'd0) begin
        lane_drain <= lane_drain - 4'd1;
      end

      if (running_next) begin
        norm_drain <= NORM_DRAIN;
      end else if (norm_drain != 5'd0) begin
        norm_drain <= norm_drain - 5'd1;
      end

      if (coef_start) begin
        coef_drain <= COEF_DRAIN;
      end else if (coef_drain != 4'd0) begin
        coef_drain <= coef_drain - 4'd1;
      end

      lane_enable <= running_next || lane_drain > 4'd1;
      norm_enable <= running_next || norm_drain > 5'd1 || (|lane_holding);
      coef_enable <= coef_start || coef_drain > 4'd1;
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_enable),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Status toward the registers and the input stage
  logic [3:0] release_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_start   <= 1'b0;
      release_delay <= 4'd0;
    end else begin
      group_start   <= start_now;
      release_delay <= {release_delay[2:0], group_end};
    end
  end

  // The last pixel read of a group reaches the buffers 4 edges after its
  // position, so the half is handed back only then.
  assign half_release = release_delay[3];

  // The coefficient drain is left out: it ends before the lane drain after a
  // group, and a host read of the coefficients must not clear the idle state.
  assign pipeline_busy = running || lane_drain != 4'd0 || norm_drain != 5'd0;

endmodule
