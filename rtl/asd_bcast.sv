// Lane broadcast. A root stage beside the sequencer feeds one stage for each
// side of the coefficient column, and each of those feeds a stage at every
// lane, so every lane sees the controls at the same depth and no stage drives
// more than one side of the die. The coefficient enters at the side stages,
// since its root register sits in the coefficient memory. The accumulator
// clear and the dump leave the root later than the pixel read, so that they
// reach the lane in the cycle where the lane uses them.
module asd_bcast #(
  parameter int LANES = 8
) (
  input  logic                 lane_clk,
  input  logic                 rst_n,

  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  input  logic                 row_first,
  input  logic                 row_dump,
  input  logic [2:0]           dump_kind,
  input  logic [15:0]          coefficient,

  output logic [LANES-1:0]     lane_read_enable,
  output logic [8*LANES-1:0]   lane_read_address,
  output logic [16*LANES-1:0]  lane_coefficient,
  output logic [LANES-1:0]     lane_clear,
  output logic [LANES-1:0]     lane_dump,
  output logic [3*LANES-1:0]   lane_kind
);

  localparam int WEST = (LANES + 1) / 2;

  // Pixel reads reach the buffer pins 3 cycles after their position, the
  // coefficient the lane 5 cycles after, the clear 6 and the dump 7, so the
  // root holds the clear 4 stages deep and the dump 5.
  localparam int CLEAR_DEPTH = 4;
  localparam int DUMP_DEPTH  = 5;

  // Root stage
  logic                   root_read_enable;
  logic [7:0]             root_read_address;
  logic [CLEAR_DEPTH-1:0] root_clear;
  logic [DUMP_DEPTH-1:0]  root_dump;
  logic [2:0]             root_kind [DUMP_DEPTH];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_read_enable <= 1'b0;
      root_clear       <= '0;
      root_dump        <= '0;
    end else begin
      root_read_enable <= read_enable;
      root_clear       <= {root_clear[CLEAR_DEPTH-2:0], row_first};
      root_dump        <= {root_dump[DUMP_DEPTH-2:0], row_dump};
    end
  end

  always_ff @(posedge lane_clk) begin
    root_read_address <= read_address;
    root_kind[0]      <= dump_kind;
    for (int k = 1; k < DUMP_DEPTH; k++) begin
      root_kind[k] <= root_kind[k-1];
    end
  end

  // Side stages: 0 west, 1 east
  logic [1:0]        side_read_enable;
  logic [1:0][7:0]   side_read_address;
  logic [1:0][15:0]  side_coefficient;
  logic [1:0]        side_clear;
  logic [1:0]        side_dump;
  logic [1:0][2:0]   side_kind;

  // The copies of a stage have equal inputs, and synthesis would merge them
  // into one register with the whole die as its load, so they are kept.
  for (genvar side = 0; side < 2; side++) begin : g_side
    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        side_read_enable[side] <= 1'b0;
        side_clear[side]       <= 1'b0;
        side_dump[side]        <= 1'b0;
      end else begin
        side_read_enable[side] <= root_read_enable;
        side_clear[side]       <= root_clear[CLEAR_DEPTH-1];
        side_dump[side]        <= root_dump[DUMP_DEPTH-1];
      end
    end

    (* keep *)
    always_ff @(posedge lane_clk) begin
      side_read_address[side] <= root_read_address;
      side_coefficient[side]  <= coefficient;
      side_kind[side]         <= root_kind[DUMP_DEPTH-1];
    end
  end

  // Lane stages
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SIDE = lane < WEST ? 0 : 1;

    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_read_enable[lane] <= 1'b0;
        lane_clear[lane]       <= 1'b0;
        lane_dump[lane]        <= 1'b0;
      end else begin
        lane_read_enable[lane] <= side_read_enable[SIDE];
        lane_clear[lane]       <= side_clear[SIDE];
        lane_dump[lane]        <= side_dump[SIDE];
      end
    end

    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_read_address[8*lane +: 8]   <= side_read_address[SIDE];
      lane_coefficient[16*lane +: 16]  <= side_coefficient[SIDE];
      lane_kind[3*lane +: 3]           <= side_kind[SIDE];
    end
  end

endmodule
