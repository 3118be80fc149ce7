// Adaptive subspace detector, top level
module asd_top #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  // The core's registers enter reset at the clk edge after rst_n falls, so that the macros' pins
  // change only at clock edges. The stream ports' ready and valid and the crossing's core flag
  // drop at once on port_rst_n. The crossing's clk side follows hresetn alone (link_rst_n), so
  // that the writes it holds outlast a core reset.
  logic core_rst_n;
  logic port_rst_n;
  logic ahb_rst_n;
  logic link_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (port_rst_n),
    .rst_edge_n (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .test_mode  (test_mode),
    .rst_out_n  (ahb_rst_n),
    .rst_edge_n ()
  );

  reset_sync u_link_reset (
    .clk        (clk),
    .rst_in_n   (hresetn),
    .test_mode  (test_mode),
    .rst_out_n  (),
    .rst_edge_n (link_rst_n)
  );

  // Host access
  logic        push;
  logic        push_write;
  logic [15:2] push_addr;
  logic [31:0] push_wdata;
  logic        link_up;
  logic        room_one;
  logic        room_two;
  logic        read_done;
  logic [31:0] read_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;

  asd_ahb u_ahb (
    .hclk       (hclk),
    .ahb_rst_n  (ahb_rst_n),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .push       (push),
    .push_write (push_write),
    .push_addr  (push_addr),
    .push_wdata (push_wdata),
    .link_up    (link_up),
    .room_one   (room_one),
    .room_two   (room_two),
    .read_done  (read_done),
    .read_data  (read_data)
  );

  asd_cdc u_cdc (
    .hclk       (hclk),
    .ahb_rst_n  (ahb_rst_n),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_write (push_write),
    .push_addr  (push_addr),
    .push_wdata (push_wdata),
    .link_up    (link_up),
    .room_one   (room_one),
    .room_two   (room_two),
    .read_done  (read_done),
    .read_data  (read_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata)
  );

  // Registers
  logic        enable;
  logic [4:0]  dump_shift;
  logic [5:0]  res_shift;
  logic [15:0] thr_num;
  logic [15:0] thr_den;
  logic        mean_bank;
  logic        input_stopped;
  logic [1:0]  half_full;
  logic        filler_pending;
  logic        datapath_empty;
  logic        framing_error;
  logic        drop_valid;
  logic [3:0]  drop_pixels;
  logic        group_start;
  logic        result_sent;
  logic        mean_host_req;
  logic        mean_host_write;
  logic [7:0]  mean_host_addr;
  logic [15:0] mean_host_wdata;
  logic [15:0] mean_host_rdata;
  logic        mean_host_rvalid;
  logic        coef_host_req;
  logic        coef_host_write;
  logic [11:0] coef_host_word;
  logic [63:0] coef_host_wdata;
  logic [63:0] coef_host_rdata;
  logic        coef_host_rvalid;

  asd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .enable           (enable),
    .dump_shift       (dump_shift),
    .res_shift        (res_shift),
    .thr_num          (thr_num),
    .thr_den          (thr_den),
    .mean_bank        (mean_bank),
    .input_stopped    (input_stopped),
    .half_full        (half_full),
    .filler_pending   (filler_pending),
    .datapath_empty   (datapath_empty),
    .framing_error    (framing_error),
    .drop_valid       (drop_valid),
    .drop_pixels      (drop_pixels),
    .group_start      (group_start),
    .result_sent      (result_sent),
    .mean_host_req    (mean_host_req),
    .mean_host_write  (mean_host_write),
    .mean_host_addr   (mean_host_addr),
    .mean_host_wdata  (mean_host_wdata),
    .mean_host_rdata  (mean_host_rdata),
    .mean_host_rvalid (mean_host_rvalid),
    .coef_host_req    (coef_host_req),
    .coef_host_write  (coef_host_write),
    .coef_host_word   (coef_host_word),
    .coef_host_wdata  (coef_host_wdata),
    .coef_host_rdata  (coef_host_rdata),
    .coef_host_rvalid (coef_host_rvalid)
  );

  // Input stage and mean memory
  logic                 mean_rd_en;
  logic [7:0]           mean_rd_addr;
  logic [15:0]          mean_rd_data;
  logic [LANES-1:0]     buf_wr_en;
  logic [7:0]           buf_wr_addr;
  logic [15:0]          buf_wr_data;
  logic                 half_release;
  logic [2*LANES-1:0]   pix_last;
  logic [2*LANES-1:0]   pix_sat;
  logic [2*LANES-1:0]   pix_fill;
  logic                 filler_done;

  asd_input #(
    .LANES (LANES)
  ) u_input (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .enable         (enable),
    .mean_bank      (mean_bank),
    .mean_rd_en     (mean_rd_en),
    .mean_rd_addr   (mean_rd_addr),
    .mean_rd_data   (mean_rd_data),
    .buf_wr_en      (buf_wr_en),
    .buf_wr_addr    (buf_wr_addr),
    .buf_wr_data    (buf_wr_data),
    .half_full      (half_full),
    .half_release   (half_release),
    .pix_last       (pix_last),
    .pix_sat        (pix_sat),
    .pix_fill       (pix_fill),
    .input_stopped  (input_stopped),
    .filler_pending (filler_pending),
    .filler_done    (filler_done),
    .framing_error  (framing_error),
    .drop_valid     (drop_valid),
    .drop_pixels    (drop_pixels)
  );

  asd_mean_mem u_mean_mem (
    .clk         (clk),
    .rd_en       (mean_rd_en),
    .rd_addr     (mean_rd_addr),
    .rd_data     (mean_rd_data),
    .host_req    (mean_host_req),
    .host_write  (mean_host_write),
    .host_addr   (mean_host_addr),
    .host_wdata  (mean_host_wdata),
    .host_rdata  (mean_host_rdata),
    .host_rvalid (mean_host_rvalid)
  );

  // Sequencer
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] lane_holding;
  logic             read_next;
  logic [11:0]      read_word;
  logic             lane_read;
  logic [7:0]       lane_address;
  logic             row_first;
  logic             row_dump;
  logic [2:0]       dump_kind;
  logic [LANES-1:0] group_last;
  logic [LANES-1:0] group_sat;
  logic [LANES-1:0] group_fill;
  logic             pipeline_busy;
  logic             lane_clk;
  logic             norm_clk;
  logic             coef_clk;

  asd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .half_full     (half_full),
    .result_valid  (result_valid),
    .lane_holding  (lane_holding),
    .host_read     (coef_host_req && !coef_host_write),
    .pix_last      (pix_last),
    .pix_sat       (pix_sat),
    .pix_fill      (pix_fill),
    .read_next     (read_next),
    .read_word     (read_word),
    .lane_read     (lane_read),
    .lane_address  (lane_address),
    .row_first     (row_first),
    .row_dump      (row_dump),
    .dump_kind     (dump_kind),
    .group_last    (group_last),
    .group_sat     (group_sat),
    .group_fill    (group_fill),
    .group_start   (group_start),
    .half_release  (half_release),
    .pipeline_busy (pipeline_busy),
    .lane_clk      (lane_clk),
    .norm_clk      (norm_clk),
    .coef_clk      (coef_clk)
  );

  // Coefficients and broadcast
  logic [15:0]          coefficient;
  logic [LANES-1:0]     lane_read_enable;
  logic [8*LANES-1:0]   lane_read_address;
  logic [16*LANES-1:0]  lane_coefficient;
  logic [LANES-1:0]     lane_clear;
  logic [LANES-1:0]     lane_dump;
  logic [3*LANES-1:0]   lane_kind;

  asd_coef_mem u_coef_mem (
    .clk         (clk),
    .coef_clk    (coef_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .read_next   (read_next),
    .read_word   (read_word),
    .host_req    (coef_host_req),
    .host_write  (coef_host_write),
    .host_word   (coef_host_word),
    .host_wdata  (coef_host_wdata),
    .host_rdata  (coef_host_rdata),
    .host_rvalid (coef_host_rvalid),
    .coefficient (coefficient)
  );

  asd_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .lane_clk          (lane_clk),
    .rst_n             (core_rst_n),
    .read_enable       (lane_read),
    .read_address      (lane_address),
    .row_first         (row_first),
    .row_dump          (row_dump),
    .dump_kind         (dump_kind),
    .coefficient       (coefficient),
    .lane_read_enable  (lane_read_enable),
    .lane_read_address (lane_read_address),
    .lane_coefficient  (lane_coefficient),
    .lane_clear        (lane_clear),
    .lane_dump         (lane_dump),
    .lane_kind         (lane_kind)
  );

  // Lanes
  logic [LANES-1:0]    result_take;
  logic [LANES-1:0]    result_last;
  logic [LANES-1:0]    result_sat;
  logic [LANES-1:0]    result_fill;
  logic [15*LANES-1:0] result_b;
  logic [15*LANES-1:0] result_bt;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]        pixel;
    logic signed [39:0] accumulator;

    asd_pixel_buf u_pixel_buf (
      .clk           (clk),
      .lane_clk      (lane_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_enable  (buf_wr_en[lane]),
      .write_address (buf_wr_addr),
      .write_data    (buf_wr_data),
      .read_enable   (lane_read_enable[lane]),
      .read_address  (lane_read_address[8*lane +: 8]),
      .pixel         (pixel)
    );

    asd_lane u_lane (
      .lane_clk    (lane_clk),
      .coefficient (lane_coefficient[16*lane +: 16]),
      .pixel       (pixel),
      .clear       (lane_clear[lane]),
      .accumulator (accumulator)
    );

    asd_norm u_norm (
      .clk          (clk),
      .norm_clk     (norm_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .dump         (lane_dump[lane]),
      .dump_kind    (lane_kind[3*lane +: 3]),
      .accumulator  (accumulator),
      .dump_shift   (dump_shift),
      .res_shift    (res_shift),
      .group_last   (group_last[lane]),
      .group_sat    (group_sat[lane]),
      .group_fill   (group_fill[lane]),
      .holding      (lane_holding[lane]),
      .result_take  (result_take[lane]),
      .result_valid (result_valid[lane]),
      .result_last  (result_last[lane]),
      .result_sat   (result_sat[lane]),
      .result_fill  (result_fill[lane]),
      .result_b     (result_b[15*lane +: 15]),
      .result_bt    (result_bt[15*lane +: 15])
    );
  end

  // Compare and output
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        output_empty;

  asd_compare #(
    .LANES (LANES)
  ) u_compare (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_sat     (result_sat),
    .result_fill    (result_fill),
    .result_b       (result_b),
    .result_bt      (result_bt),
    .result_take    (result_take),
    .thr_num        (thr_num),
    .thr_den        (thr_den),
    .filler_pending (filler_pending),
    .filler_done    (filler_done),
    .half_full      (half_full),
    .pipeline_busy  (pipeline_busy),
    .lane_holding   (lane_holding),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_ready     (word_ready),
    .output_empty   (output_empty),
    .datapath_empty (datapath_empty)
  );

  asd_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .empty         (output_empty),
    .result_sent   (result_sent)
  );

endmodule
