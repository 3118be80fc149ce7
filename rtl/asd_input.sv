// Pixel input stage. Every beat of a line that starts while the stage is
// enabled is taken: its band mean is read, subtracted and saturated, and the
// difference is written to the current lane's buffer half three cycles later.
// Other beats are accepted and dropped, so the stage always knows where the
// line boundaries are. A half counts as full once its last write has left the
// pipeline, and it is free again after the sequencer releases it.
module asd_input #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,

  input  logic [15:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,

  input  logic               enable,
  input  logic               mean_bank,
  output logic               mean_rd_en,
  output logic [7:0]         mean_rd_addr,
  input  logic [15:0]        mean_rd_data,

  output logic [LANES-1:0]   buf_wr_en,
  output logic [7:0]         buf_wr_addr,
  output logic [15:0]        buf_wr_data,

  output logic [1:0]         half_full,
  input  logic               half_release,
  output logic [2*LANES-1:0] pix_last,
  output logic [2*LANES-1:0] pix_sat,
  output logic [2*LANES-1:0] pix_fill,

  output logic               input_stopped,
  output logic               filler_pending,
  input  logic               filler_done,
  output logic               framing_error,
  output logic               drop_valid,
  output logic [3:0]         drop_pixels
);

  localparam int LANE_BITS = $clog2(LANES);

  // Line and fill state
  logic                 enable_q;
  logic                 at_boundary;
  logic                 line_take;
  logic [6:0]           band;
  logic [LANE_BITS-1:0] lane;
  logic                 half;
  logic [1:0]           half_busy;
  logic                 release_half;

  // Pipeline
  logic                 stage1_valid;
  logic [15:0]          stage1_data;
  logic [6:0]           stage1_band;
  logic [LANE_BITS-1:0] stage1_lane;
  logic                 stage1_half;
  logic                 stage1_last;
  logic                 stage1_close;
  logic                 stage2_valid;
  logic [15:0]          stage2_data;
  logic [6:0]           stage2_band;
  logic [LANE_BITS-1:0] stage2_lane;
  logic                 stage2_half;
  logic                 stage2_last;
  logic                 stage2_close;
  logic                 stage3_valid;
  logic [15:0]          stage3_data;
  logic [6:0]           stage3_band;
  logic [LANE_BITS-1:0] stage3_lane;
  logic                 stage3_half;
  logic                 stage3_last;
  logic                 stage3_close;
  logic                 write_valid;
  logic                 write_first;
  logic                 write_last;
  logic                 write_fill;
  logic                 write_sat;
  logic                 write_close;
  logic                 write_half;

  // Beat decisions
  logic ready;
  logic accept;
  logic take;
  logic pixel_end;
  logic lane_last;
  logic close;
  logic drop;

  assign accept = s_axis_tvalid && ready;
  assign take = accept && (line_take || (at_boundary && enable_q));
  assign pixel_end = (band == 7'd127) || s_axis_tlast;
  assign lane_last = (lane == LANE_BITS'(LANES - 1));
  assign close = pixel_end && lane_last;

  // A partly filled half is dropped once the stage stops at a line boundary.
  assign drop = at_boundary && !enable_q && (lane != '0);

  // Ready for the next cycle
  // The prediction below is exact for every event the stage causes itself and
  // pessimistic for releases and filler_done, which only ever free the stage.
  logic at_boundary_next;
  logic line_take_next;
  logic next_half_busy;
  logic blocked_next;

  assign at_boundary_next = accept ? s_axis_tlast : at_boundary;
  assign line_take_next = accept ? (take && !s_axis_tlast) : line_take;
  assign next_half_busy = (take && close) ? half_busy[!half] : half_busy[half];
  assign blocked_next = ((line_take_next || (at_boundary_next && enable)) && next_half_busy)
                     || (at_boundary_next && enable && (filler_pending || drop));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      enable_q <= 1'b0;
      at_boundary <= 1'b0;
      line_take <= 1'b0;
    end else begin
      ready <= !blocked_next;
      enable_q <= enable;
      at_boundary <= at_boundary_next;
      line_take <= line_take_next;
    end
  end

  // Port copy of ready
  // It drops as soon as rst_n falls, a cycle before the stage itself enters reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !blocked_next;
    end
  end

  // Band, lane and half counters
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (take || drop),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      band <= '0;
      lane <= '0;
      half <= 1'b0;
    end else if (drop) begin
      lane <= '0;
    end else begin
      band <= pixel_end ? 7'd0 : band + 7'd1;
      lane <= close ? '0 : (pixel_end ? lane + LANE_BITS'(1) : lane);
      half <= half ^ close;
    end
  end

  // Half ownership
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_busy <= '0;
      half_full <= '0;
      release_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_release && (release_half == 1'(h))) begin
          half_busy[h] <= 1'b0;
          half_full[h] <= 1'b0;
        end else begin
          if (take && close && (half == 1'(h))) begin
            half_busy[h] <= 1'b1;
          end
          if (write_valid && write_close && (write_half == 1'(h))) begin
            half_full[h] <= 1'b1;
          end
        end
      end
      if (half_release) begin
        release_half <= !release_half;
      end
    end
  end

  // Events for the registers and the compare unit
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filler_pending <= 1'b0;
      framing_error <= 1'b0;
      drop_valid <= 1'b0;
      drop_pixels <= '0;
      input_stopped <= 1'b0;
    end else begin
      filler_pending <= drop || (filler_pending && !filler_done);
      framing_error <= take && s_axis_tlast && (band != 7'd127);
      drop_valid <= drop;
      drop_pixels <= 4'(lane);
      input_stopped <= !enable_q && !line_take && (lane == '0)
                    && !(stage1_valid || stage2_valid || stage3_valid || write_valid);
    end
  end

  // Pipeline clock
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (take || stage1_valid || stage2_valid || stage3_valid || write_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Accept stage and mean read
  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
    end
  end

  // The mean macro's enable is cleared at a clock edge, never by the reset's assertion.
  always_ff @(posedge clk) begin
    mean_rd_en <= core_rst_n && take;
  end

  always_ff @(posedge pipe_clk) begin
    mean_rd_addr <= {mean_bank, band};
    stage1_data <= s_axis_tdata;
    stage1_band <= band;
    stage1_lane <= lane;
    stage1_half <= half;
    stage1_last <= s_axis_tlast;
    stage1_close <= close;
  end

  // Mean read in flight
  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage2_data <= stage1_data;
    stage2_band <= stage1_band;
    stage2_lane <= stage1_lane;
    stage2_half <= stage1_half;
    stage2_last <= stage1_last;
    stage2_close <= stage1_close;
    stage3_data <= stage2_data;
    stage3_band <= stage2_band;
    stage3_lane <= stage2_lane;
    stage3_half <= stage2_half;
    stage3_last <= stage2_last;
    stage3_close <= stage2_close;
  end

  // Subtract and saturate
  logic [16:0] difference;
  logic        clipped;
  logic [15:0] saturated;

  assign difference = {1'b0, stage3_data} - {1'b0, mean_rd_data};
  assign clipped = difference[16] ^ difference[15];
  assign saturated = clipped ? {difference[16], {15{!difference[16]}}} : difference[15:0];

  // Buffer write
  always_ff @(posedge pipe_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      buf_wr_en <= '0;
    end else begin
      write_valid <= stage3_valid;
      for (int l = 0; l < LANES; l++) begin
        buf_wr_en[l] <= stage3_valid && (stage3_lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    buf_wr_addr <= {stage3_half, stage3_band};
    buf_wr_data <= saturated;
    write_first <= (stage3_band == 7'd0);
    write_last <= stage3_last;
    write_fill <= stage3_last && (stage3_band != 7'd127);
    write_sat <= clipped;
    write_close <= stage3_close;
    write_half <= stage3_half;
  end

  // Per-pixel flags
  logic flag_clk;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_last <= '0;
      pix_sat <= '0;
      pix_fill <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int l = 0; l < LANES; l++) begin
          if (buf_wr_en[l] && (write_half == 1'(h))) begin
            pix_last[h*LANES + l] <= (pix_last[h*LANES + l] && !write_first) || write_last;
            pix_sat[h*LANES + l] <= (pix_sat[h*LANES + l] && !write_first) || write_sat;
            pix_fill[h*LANES + l] <= (pix_fill[h*LANES + l] && !write_first) || write_fill;
          end
        end
      end
    end
  end

endmodule
