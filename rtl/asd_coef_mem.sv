// Coefficient memory: five 512x64 macros in three channels (A serves C0 and
// C1, B serves C2 and C3, C serves C4). Each channel has its own copy of the
// read address and enables, loaded from the sequencer's next-word decision,
// so that the floorplan can put it beside its macros' pins. A word read lands
// in a 64-bit capture register at the pins of its macro; the four fields are
// then taken from it one a cycle into the registered coefficient.
module asd_coef_mem (
  input  logic        clk,
  input  logic        coef_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_next,
  input  logic [11:0] read_word,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_word,
  input  logic [63:0] host_wdata,
  output logic [63:0] host_rdata,
  output logic        host_rvalid,

  output logic [15:0] coefficient
);

  // Next access, one enable a macro
  logic [4:0] macro_next;
  logic [8:0] address_next;
  logic       host_write_now;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macro_next[m] = (read_next && read_word[11:9] == 3'(m)) || (host_req && host_word[11:9] == 3'(m));
    end
  end

  assign address_next   = host_req ? host_word[8:0] : read_word[8:0];
  assign host_write_now = host_req && host_write;

  // Channel registers. An address only moves when its own channel is accessed.
  // The enables and writes have no reset, because a reset's assertion must not change a macro's
  // pins between edges or cut short a host write already on its way. Their inputs are held at 0
  // in reset, so they are 0 from the second edge of a reset on.
  logic [1:0] channel_a_enable;
  logic [1:0] channel_b_enable;
  logic       channel_c_enable;
  logic       channel_a_write;
  logic       channel_b_write;
  logic       channel_c_write;
  logic [8:0] channel_a_address;
  logic [8:0] channel_b_address;
  logic [8:0] channel_c_address;

  always_ff @(posedge clk) begin
    channel_a_enable <= macro_next[1:0];
    channel_b_enable <= macro_next[3:2];
    channel_c_enable <= macro_next[4];
    channel_a_write  <= host_write_now && (|macro_next[1:0]);
    channel_b_write  <= host_write_now && (|macro_next[3:2]);
    channel_c_write  <= host_write_now && macro_next[4];
  end

  always_ff @(posedge clk) begin
    if (|macro_next[1:0]) begin
      channel_a_address <= address_next;
    end
    if (|macro_next[3:2]) begin
      channel_b_address <= address_next;
    end
    if (macro_next[4]) begin
      channel_c_address <= address_next;
    end
  end

  // Host write data
  logic        write_data_clk;
  logic [63:0] write_data;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (host_write_now),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= host_wdata;
  end

  // Macros
  logic [4:0]  macro_enable;
  logic [4:0]  macro_write;
  logic [8:0]  macro_address [5];
  logic [63:0] macro_rdata [5];

  assign macro_enable     = {channel_c_enable, channel_b_enable, channel_a_enable};
  assign macro_write      = {channel_c_write, {2{channel_b_write}}, {2{channel_a_write}}};
  assign macro_address[0] = channel_a_address;
  assign macro_address[1] = channel_a_address;
  assign macro_address[2] = channel_b_address;
  assign macro_address[3] = channel_b_address;
  assign macro_address[4] = channel_c_address;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    sram_1p_512x64 u_sram (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (macro_write[m]),
      .addr   (macro_address[m]),
      .wdata  (write_data),
      .rdata  (macro_rdata[m])
    );
  end

  // Capture at the pins, one gated register a macro
  logic [4:0]  capture_enable;
  logic [63:0] capture [5];

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 5'd0;
    end else begin
      capture_enable <= macro_enable & ~macro_write;
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_capture
    logic        capture_clk;
    logic [63:0] captured;

    clock_gate u_capture_gate (
      .clk         (coef_clk),
      .enable      (capture_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_rdata[m];
    end

    assign capture[m] = captured;
  end

  // Macro and field select. The select follows the captures: the macro last
  // captured gives the word, and the field counts from 0 at each capture.
  logic [4:0] word_select;
  logic [1:0] field;

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= 5'd0;
      field       <= 2'd0;
    end else begin
      if (|capture_enable) begin
        word_select <= capture_enable;
        field       <= 2'd0;
      end else begin
        field <= field + 2'd1;
      end
    end
  end

  // Each macro's field is picked next to its capture register, so only 16
  // bits a channel travel to the coefficient register. Taking the whole
  // 64-bit words out of the channels first overflowed global routing there.
  logic [15:0] macro_field [5];
  logic [15:0] channel_a_field;
  logic [15:0] channel_b_field;
  logic [15:0] channel_c_field;

  for (genvar m = 0; m < 5; m++) begin : g_field
    assign macro_field[m] = capture[m][16*field +: 16] & {16{word_select[m]}};
  end

  assign channel_a_field = macro_field[0] | macro_field[1];
  assign channel_b_field = macro_field[2] | macro_field[3];
  assign channel_c_field = macro_field[4];

  always_ff @(posedge coef_clk) begin
    coefficient <= channel_a_field | channel_b_field | channel_c_field;
  end

  // Host read return. The word leaves one field a cycle through the
  // coefficient register, and the first three fields are collected here.
  logic [6:0]  host_read_delay;
  logic        host_fields_clk;
  logic [47:0] host_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_delay <= 7'd0;
    end else begin
      host_read_delay <= {host_read_delay[5:0], host_req && !host_write};
    end
  end

  clock_gate u_host_fields_gate (
    .clk         (clk),
    .enable      (|host_read_delay[5:3]),
    .test_enable (scan_en),
    .gated_clk   (host_fields_clk)
  );

  always_ff @(posedge host_fields_clk) begin
    host_fields <= {coefficient, host_fields[47:16]};
  end

  assign host_rdata  = {coefficient, host_fields};
  assign host_rvalid = host_read_delay[6];

endmodule
