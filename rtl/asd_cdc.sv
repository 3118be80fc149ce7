// Crossing between the AHB slave (hclk) and the registers (clk). Commands pass
// through a four-entry FIFO with Gray pointers, and a read returns its data in
// a core-side register announced by a toggle. The core side owns the link: after
// its own reset, or after an AHB reset once the command in progress is done, it
// raises core_ready, and the AHB side answers with ahb_ready. Each domain learns
// of the other's reset only through these flags.
//
// The FIFO, its pointers and the command register follow the AHB reset alone, so
// writes that the AHB side has answered with OKAY outlast a core reset. Once the
// core is out of reset it takes those writes and drops a read that was waiting,
// which the AHB side has answered with ERROR, before it raises core_ready again.
//
// The registers see one command at a time on cmd_valid, held with cmd_write,
// cmd_addr and cmd_wdata until cmd_ready. Commands come in AHB order, and a
// read is answered by one rsp_valid pulse with rsp_rdata, at any later cycle.
module asd_cdc (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        link_rst_n,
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
  // ahb_ready stays up for the cycle of a last write pushed after the link dropped, so the clk
  // side sees the final pointer before it sees ahb_ready fall.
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
      ahb_ready <= core_ready_sync || (push && push_write);
      if (push) begin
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
  logic       ahb_ready_seen;

  for (genvar i = 0; i < 3; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk      (clk),
      .rst_n    (link_rst_n),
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
  // that step must not be read as new commands. ahb_ready_seen has the
  // pointer's depth: the AHB side pushes nothing for a cycle before it drops
  // ahb_ready, so once ahb_ready_seen is low the pointer seen here is final.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahb_ready_seen <= 1'b1;
    end else begin
      ahb_ready_seen <= ahb_ready_sync;
    end
  end

  // Link states
  // core_up link_up_core
  //    0         0        down: take the held writes, then wait for ahb_ready low
  //    1         0        requested, wait for ahb_ready high
  //    1         1        up
  //    0         1        draining after the AHB side left
  logic       cmd_held;
  logic       core_up;
  logic       core_up_next;
  logic       core_live;
  logic       link_up_core;
  logic       link_up_next;
  logic       read_pending;
  logic       drained;
  logic       held_empty;
  logic       clear;
  logic       pop_live;
  logic       pop_held;
  logic       pop;
  logic       discard;
  logic       take;
  logic [2:0] read_binary;

  assign read_binary = to_binary(read_gray);
  assign take = cmd_valid && cmd_ready;
  assign drained = !cmd_held && !read_pending;
  assign held_empty = (write_gray_seen == read_gray) && !cmd_held;
  assign clear = link_up_core && !(core_up && ahb_ready_sync) && drained;
  assign pop_live = core_up && link_up_core && ahb_ready_sync && (write_gray_seen != read_gray)
                 && (!cmd_held || take);
  assign pop_held = core_live && !core_up && (write_gray_seen != read_gray) && (!cmd_held || take);
  assign pop = pop_live || pop_held;

  // A read still held while the link is down was answered with ERROR on the
  // AHB side, so it is dropped rather than offered.
  assign discard = cmd_held && !cmd_write && !core_up;
  assign cmd_valid = cmd_held && core_live && !discard;

  always_comb begin
    core_up_next = core_up;
    link_up_next = link_up_core;
    case ({core_up, link_up_core})
      2'b00: core_up_next = !ahb_ready_seen && held_empty;
      2'b10: link_up_next = ahb_ready_sync;
      2'b11: begin
        core_up_next = ahb_ready_sync;
        link_up_next = ahb_ready_sync || !drained;
      end
      2'b01: link_up_next = !drained;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      core_live <= 1'b0;
      link_up_core <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      core_up <= core_up_next;
      core_live <= 1'b1;
      link_up_core <= link_up_next;

      if (rsp_valid) begin
        read_pending <= 1'b0;
      end else if (take && !cmd_write) begin
        read_pending <= 1'b1;
      end
    end
  end

  // core_ready copies core_up for the AHB side, and drops as soon as rst_n
  // falls, a cycle before the core enters reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_up_next;
    end
  end

  // Read pointer and held command
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_gray <= '0;
      cmd_held <= 1'b0;
    end else begin
      if (clear) begin
        read_gray <= '0;
      end else if (pop) begin
        read_gray <= to_gray(read_binary + 3'd1);
      end

      cmd_held <= pop || (cmd_held && !take && !discard);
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
