// Crossing between the AHB slave (hclk) and the registers (clk). Commands pass
// through a four-entry FIFO with Gray pointers, and a read returns its data in
// a core-side register announced by a toggle. The core side owns the link: after
// its own reset, or after an AHB reset once the command in progress is done, it
// clears its side and raises core_ready, and the AHB side answers with
// ahb_ready. Each domain learns of the other's reset only through these flags.
//
// The registers see one command at a time on cmd_valid, held with cmd_write,
// cmd_addr and cmd_wdata until cmd_ready. Commands come in AHB order, and a
// read is answered by one rsp_valid pulse with rsp_rdata, at any later cycle.
module asd_cdc (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AHB side
  input  logic        push,
  input  logic        push_write,
  input  logic [15:2] push_addr,
  input  logic [31:0] push_wdata,
  output logic        link_up,
  output logic        room_one,
  output logic        room_two,
  output logic        read_done,
  output logic [31:0] read_data,

  // Core side
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  localparam int ENTRY_BITS = 1 + 14 + 32;

  function automatic logic [2:0] to_binary(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Cross-domain state
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic       core_ready;
  logic       ahb_ready;
  logic       rsp_toggle;

  // hclk side

  // Core state seen from hclk
  logic [2:0] read_gray_sync;
  logic       core_ready_sync;
  logic       toggle_sync;

  for (genvar i = 0; i < 3; i++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk      (hclk),
      .rst_n    (ahb_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  sync_cell u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (ahb_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  sync_cell u_toggle_sync (
    .clk      (hclk),
    .rst_n    (ahb_rst_n),
    .data_in  (rsp_toggle),
    .data_out (toggle_sync)
  );

  // Link and write pointer
  // While the core is not ready the write pointer is held at zero, which also
  // drops posted writes that the core has not taken.
  logic [2:0] write_binary;
  logic [2:0] used;

  assign write_binary = to_binary(write_gray);
  assign used = write_binary - to_binary(read_gray_sync);
  assign link_up = ahb_ready && core_ready_sync;
  assign room_one = !used[2];
  assign room_two = !used[2] && !(used[1] && used[0]);

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_ready <= 1'b0;
      write_gray <= '0;
    end else begin
      ahb_ready <= core_ready_sync;
      if (!core_ready_sync) begin
        write_gray <= '0;
      end else if (push) begin
        write_gray <= to_gray(write_binary + 3'd1);
      end
    end
  end

  // Command storage
  logic [ENTRY_BITS-1:0] entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (push && (write_binary[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_write, push_addr, push_wdata};
    end

    assign entry[i] = stored;
  end

  // Read return
  // The toggle passes one register more than core_ready, so a toggle that
  // flips because the core was reset is never seen before the core is seen
  // leaving the link.
  logic toggle_delay1;
  logic toggle_delay2;

  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      toggle_delay1 <= 1'b0;
      toggle_delay2 <= 1'b0;
    end else begin
      toggle_delay1 <= toggle_sync;
      toggle_delay2 <= toggle_delay1;
    end
  end

  assign read_done = toggle_delay1 ^ toggle_delay2;

  // clk side

  // AHB state seen from clk
  // ahb_ready resets to 1 here, so after a core reset the link is requested
  // only once the AHB side has really dropped it.
  logic [2:0] write_gray_sync;
  logic [2:0] write_gray_seen;
  logic       ahb_ready_sync;

  for (genvar i = 0; i < 3; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_ahb_ready_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (ahb_ready),
    .data_out (ahb_ready_sync)
  );

  // The write pointer passes one register more than ahb_ready for the same
  // reason as the toggle: an AHB reset clears the pointer in one step, and
  // that step must not be read as new commands.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Link states
  // core_ready link_up_core
  //     0          0        down, side clear, wait for ahb_ready low
  //     1          0        requested, wait for ahb_ready high
  //     1          1        up
  //     0          1        draining after the AHB side left
  logic       link_up_core;
  logic       read_pending;
  logic       drained;
  logic       clear;
  logic       pop;
  logic       take;
  logic [2:0] read_binary;

  assign read_binary = to_binary(read_gray);
  assign take = cmd_valid && cmd_ready;
  assign drained = !cmd_valid && !read_pending;
  assign clear = link_up_core && !(core_ready && ahb_ready_sync) && drained;
  assign pop = core_ready && link_up_core && ahb_ready_sync && (write_gray_seen != read_gray)
            && (!cmd_valid || cmd_ready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      link_up_core <= 1'b0;
      read_gray <= '0;
      cmd_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      case ({core_ready, link_up_core})
        2'b00: core_ready <= !ahb_ready_sync;
        2'b10: link_up_core <= ahb_ready_sync;
        2'b11: begin
          core_ready <= ahb_ready_sync;
          link_up_core <= ahb_ready_sync || !drained;
        end
        2'b01: link_up_core <= !drained;
      endcase

      if (clear) begin
        read_gray <= '0;
      end else if (pop) begin
        read_gray <= to_gray(read_binary + 3'd1);
      end

      cmd_valid <= pop || (cmd_valid && !cmd_ready);

      if (rsp_valid) begin
        read_pending <= 1'b0;
      end else if (take && !cmd_write) begin
        read_pending <= 1'b1;
      end
    end
  end

  // Command register
  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    {cmd_write, cmd_addr, cmd_wdata} <= entry[read_binary[1:0]];
  end

  // Read data
  // A read that the AHB side has given up is still answered here, but the
  // drain that follows clears the toggle before the link returns, so the
  // answer is never seen on the AHB side.
  logic response_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (clear) begin
      rsp_toggle <= 1'b0;
    end else if (rsp_valid) begin
      rsp_toggle <= !rsp_toggle;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= rsp_rdata;
  end

endmodule
