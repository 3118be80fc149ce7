// Control and status registers, counters and host access to the mean and
// coefficient memories. Configuration registers and the memories take a
// command only while the block is idle; any other configuration access is
// dropped and sets ACCESS_DROPPED. A memory read holds off further commands
// until its data has returned.
module asd_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Commands from the crossing
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [15:2] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  // Configuration
  output logic        enable,
  output logic [4:0]  dump_shift,
  output logic [5:0]  res_shift,
  output logic [15:0] thr_num,
  output logic [15:0] thr_den,
  output logic        mean_bank,

  // Status and events
  input  logic        input_stopped,
  input  logic [1:0]  half_full,
  input  logic        filler_pending,
  input  logic        datapath_empty,
  input  logic        framing_error,
  input  logic        drop_valid,
  input  logic [3:0]  drop_pixels,
  input  logic        group_start,
  input  logic        result_sent,

  // Mean memory
  output logic        mean_host_req,
  output logic        mean_host_write,
  output logic [7:0]  mean_host_addr,
  output logic [15:0] mean_host_wdata,
  input  logic [15:0] mean_host_rdata,
  input  logic        mean_host_rvalid,

  // Coefficient memory
  output logic        coef_host_req,
  output logic        coef_host_write,
  output logic [11:0] coef_host_word,
  output logic [63:0] coef_host_wdata,
  input  logic [63:0] coef_host_rdata,
  input  logic        coef_host_rvalid
);

  localparam logic [3:0] CTRL      = 4'd0;
  localparam logic [3:0] STATUS    = 4'd1;
  localparam logic [3:0] SHIFT     = 4'd2;
  localparam logic [3:0] THRESHOLD = 4'd3;
  localparam logic [3:0] MEAN_BANK = 4'd4;
  localparam logic [3:0] DROPPED   = 4'd5;
  localparam logic [3:0] GROUPS    = 4'd6;
  localparam logic [3:0] RESULTS   = 4'd7;
  localparam logic [3:0] CONFIG    = 4'd8;

  logic        access_dropped;
  logic        framing_seen;
  logic [31:0] dropped_count;
  logic [31:0] group_count;
  logic [31:0] result_count;
  logic [31:0] coef_staging;
  logic [31:0] host_wdata;
  logic [11:0] host_addr;
  logic        busy;
  logic        coef_read;
  logic        coef_high;

  // Decode
  // The AHB side has already refused addresses outside the map, so a partial
  // decode is enough here.
  logic       idle;
  logic       take;
  logic       is_coef;
  logic       is_mean;
  logic       is_register;
  logic [3:0] index;
  logic       register_write;
  logic       config_write;
  logic       memory_access;
  logic       memory_read;
  logic       staging_write;
  logic       dropped;
  logic       memory_return;

  assign idle = !enable && input_stopped && (half_full == 2'b00) && !filler_pending && datapath_empty;
  assign take = cmd_valid && cmd_ready;
  assign is_coef = cmd_addr[15];
  assign is_mean = !cmd_addr[15] && cmd_addr[12];
  assign is_register = !cmd_addr[15] && !cmd_addr[12];
  assign index = cmd_addr[5:2];
  assign register_write = take && cmd_write && is_register;
  assign config_write = register_write && ((index == SHIFT) || (index == THRESHOLD) || (index == MEAN_BANK));
  assign memory_access = take && (is_coef || is_mean);
  assign memory_read = memory_access && !cmd_write && idle;
  assign staging_write = memory_access && cmd_write && is_coef && !cmd_addr[2] && idle;
  assign dropped = !idle && (config_write || memory_access);

  assign cmd_ready = !busy;

  // Control and sticky status
  logic clear_dropped;
  logic clear_framing;

  assign clear_dropped = register_write && (index == STATUS) && cmd_wdata[4];
  assign clear_framing = register_write && (index == STATUS) && cmd_wdata[5];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      access_dropped <= 1'b0;
      framing_seen <= 1'b0;
    end else begin
      if (register_write && (index == CTRL)) begin
        enable <= cmd_wdata[0];
      end
      access_dropped <= dropped || (access_dropped && !clear_dropped);
      framing_seen <= framing_error || (framing_seen && !clear_framing);
    end
  end

  // Configuration
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write && idle),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_shift <= '0;
      res_shift <= '0;
      thr_num <= '0;
      thr_den <= '0;
      mean_bank <= 1'b0;
    end else begin
      if (index == SHIFT) begin
        dump_shift <= cmd_wdata[4:0];
        res_shift <= cmd_wdata[13:8];
      end
      if (index == THRESHOLD) begin
        thr_num <= cmd_wdata[15:0];
        thr_den <= cmd_wdata[31:16];
      end
      if (index == MEAN_BANK) begin
        mean_bank <= cmd_wdata[0];
      end
    end
  end

  // Coefficient staging
  logic staging_clk;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // Cleared at the first edge of a reset, not at its assertion, because a high-half write taken
  // at the edge before still takes the staged low half into the macro at that first edge.
  always_ff @(posedge staging_clk) begin
    if (!core_rst_n) begin
      coef_staging <= '0;
    end else begin
      coef_staging <= cmd_wdata;
    end
  end

  // Memory requests
  logic host_clk;

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (memory_access && idle),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_addr <= is_coef ? cmd_addr[14:3] : {4'd0, cmd_addr[9:2]};
    host_wdata <= cmd_wdata;
    coef_high <= cmd_addr[2];
    mean_host_write <= cmd_write;
    coef_host_write <= cmd_write;
  end

  // Macro requests
  // A synchronous clear, so that a table write taken just before the core reset still reaches
  // the macro at the next edge and the macro's pins never change between edges.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mean_host_req <= 1'b0;
      coef_host_req <= 1'b0;
    end else begin
      mean_host_req <= memory_access && idle && is_mean;
      coef_host_req <= memory_access && idle && is_coef && !(cmd_write && !cmd_addr[2]);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      if (memory_read) begin
        busy <= 1'b1;
        coef_read <= is_coef;
      end else if (memory_return) begin
        busy <= 1'b0;
      end
    end
  end

  assign mean_host_addr = host_addr[7:0];
  assign mean_host_wdata = host_wdata[15:0];
  assign coef_host_word = host_addr;
  assign coef_host_wdata = {host_wdata, coef_staging};

  // Counters
  logic dropped_clk;
  logic group_clk;
  logic result_clk;

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop_valid),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_sent),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge dropped_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'(drop_pixels);
    end
  end

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + 32'd1;
    end
  end

  always_ff @(posedge result_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + 32'd1;
    end
  end

  // Read data
  logic        register_read;
  logic        refused_read;
  logic [31:0] register_value;
  logic        response_clk;

  assign register_read = take && !cmd_write && is_register;
  assign refused_read = take && !cmd_write && !is_register && !idle;
  assign memory_return = busy && (coef_read ? coef_host_rvalid : mean_host_rvalid);

  always_comb begin
    register_value = '0;
    case (index)
      CTRL:      register_value[0] = enable;
      STATUS:    register_value[5:0] = {framing_seen, access_dropped, 3'd0, idle};
      SHIFT:     register_value[13:0] = {res_shift, 3'd0, dump_shift};
      THRESHOLD: register_value = {thr_den, thr_num};
      MEAN_BANK: register_value[0] = mean_bank;
      DROPPED:   register_value = dropped_count;
      GROUPS:    register_value = group_count;
      RESULTS:   register_value = result_count;
      CONFIG:    register_value[3:0] = 4'(LANES);
      default:   register_value = '0;
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (register_read || refused_read || memory_return),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_rdata <= '0;
    end else if (memory_return && coef_read) begin
      rsp_rdata <= coef_high ? coef_host_rdata[63:32] : coef_host_rdata[31:0];
    end else if (memory_return) begin
      rsp_rdata <= {16'd0, mean_host_rdata};
    end else if (register_read) begin
      rsp_rdata <= register_value;
    end else begin
      rsp_rdata <= '0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= register_read || refused_read || memory_return;
    end
  end

endmodule
