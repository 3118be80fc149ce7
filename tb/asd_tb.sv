// Self-checking top-level testbench of asd_top, one run per +test=NAME

// Read ports of the pixel buffers, as the probes see them
package pixel_read_probes;
  int          attached = 0;
  logic [15:0] read_enable = '0;
  string       path [16];

  function automatic int attach(string name);
    int slot;
    slot = attached;
    if (slot < 16) path[slot] = name;
    attached++;
    return slot;
  endfunction

  function automatic void sample(int slot, logic enable);
    if (slot < 16) read_enable[slot] = enable;
  endfunction
endpackage

// The sign-off bench may not look inside the design, so the probes are bound only in builds with
// PIXEL_READ_PROBES defined. They go in by the kit macro's module and pin names, which the RTL and every
// netlist keep. Icarus has no bind.
`ifdef PIXEL_READ_PROBES
module pixel_read_probe
  import pixel_read_probes::*;
(
  input logic B_CLK,
  input logic B_MEN,
  input logic B_REN
);

  int slot;

  initial slot = attach($sformatf("%m"));

  always @(negedge B_CLK) sample(slot, B_MEN || B_REN);

endmodule

bind RM_IHPSG13_2P_256x16_c2_bm_bist pixel_read_probe u_read_probe (
  .B_CLK (B_CLK),
  .B_MEN (B_MEN),
  .B_REN (B_REN)
);
`endif

module asd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES_EXPECTED = 8;
  localparam int GROUP_CYCLES = 9792;
  localparam int BANDS = 128;
  localparam int COEF_WORDS = 2560;
  localparam int COEF_USED = 2448;
  localparam int MEAN_WORDS = 256;
  localparam int BEATS_MAX = 32768;
  localparam int RESULTS_MAX = 1024;
  localparam int AHB_LOG = 16384;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam real HCLK_PERIOD_NS = 16.0;
  localparam real RESET_NS = 8 * HCLK_PERIOD_NS;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_MEAN_BANK = 16'h0010;
  localparam logic [15:0] ADDR_DROPPED = 16'h0014;
  localparam logic [15:0] ADDR_GROUPS = 16'h0018;
  localparam logic [15:0] ADDR_RESULTS = 16'h001C;
  localparam logic [15:0] ADDR_CONFIG = 16'h0020;
  localparam logic [15:0] ADDR_MEAN = 16'h1000;
  localparam logic [15:0] ADDR_COEF = 16'h8000;

  localparam logic [31:0] MASK_SHIFT = 32'h0000_3F1F;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_ACCESS_DROPPED = 32'h0000_0010;
  localparam logic [31:0] STATUS_FRAMING_ERROR = 32'h0000_0020;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY = 2'd2;
  localparam logic [1:0] RESP_ABORTED = 2'd3;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The data phase belongs to another slave after an address phase with hsel low.
  logic data_phase_ours = 1'b0;
  assign hready = data_phase_ours ? hreadyout : 1'b1;

  asd_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string       test_name = "workload";
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h1;
  real         clk_period_ns = 8.51;
  longint      clk_cycle = 0;
  longint      hclk_cycle = 0;
  int          lanes = LANES_EXPECTED;
  bit          quiet = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (clk cycle %0d, hclk cycle %0d, %0t)", test_name, message, clk_cycle, hclk_cycle,
             $realtime);
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an odd offset, and its phase drifts against clk since the periods have no common multiple.
  initial begin : ahb_clock
    int unsigned offset_seed;
    offset_seed = 1;
    void'($value$plusargs("seed=%d", offset_seed));
    #(3.3 + real'(offset_seed % 7) * 1.37);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Reset tracking: a domain leaves reset on the second rising edge after its pin rises, or with the pin in test_mode
  int core_reset_edges = 0;
  int ahb_reset_edges = 0;
  wire core_in_reset = test_mode ? !rst_n : (core_reset_edges < 2);
  wire ahb_in_reset = test_mode ? !hresetn : (ahb_reset_edges < 2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_reset_edges <= 0;
    else if (core_reset_edges < 2) core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) ahb_reset_edges <= 0;
    else if (ahb_reset_edges < 2) ahb_reset_edges <= ahb_reset_edges + 1;
  end

  // No group can run from a core reset, or from a STATUS read with IDLE set, until a write setting CTRL.ENABLE is posted
  bit          idle_known = 1'b0;
  bit          core_reset_seen = 1'b0;
  int unsigned enable_posts = 0;
  int unsigned enable_last_id = 0;

  // Pixel stream source

  logic [16:0] beat_word [BEATS_MAX];
  int          trace_origin_beat = -1;
  longint      trace_origin_cycle = 0;
  int          beat_total = 0;
  int          beat_sent = 0;
  int          beat_limit = BEATS_MAX;
  int          beat_gap = 0;
  int          beat_gap_random = 0;

  initial begin : stream_source
    bit take;
    bit accepted;
    int idle;
    idle = 0;
    forever begin
      @(negedge clk);
      take = s_axis_tvalid && s_axis_tready;
      if (!core_in_reset && $isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if (core_in_reset && s_axis_tready !== 1'b0) fail("s_axis_tready high while the core is in reset");

      @(posedge clk);
      accepted = take && rst_n;
      if (accepted) begin
        if (beat_sent == trace_origin_beat) trace_origin_cycle = clk_cycle;
        beat_sent++;
        idle = beat_gap + ((beat_gap_random > 0) ? random_range(0, beat_gap_random) : 0);
      end

      // A beat once offered stays until it is taken, across a core reset too
      #(DRIVE_DELAY_NS);
      if (!s_axis_tvalid || accepted) begin
        if (idle > 0) begin
          idle--;
          drive_stream_idle();
        end else if (beat_sent < beat_total && beat_sent < beat_limit) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beat_word[beat_sent][15:0];
          s_axis_tlast = beat_word[beat_sent][16];
        end else begin
          drive_stream_idle();
        end
      end
    end
  end

  // Idle inputs carry junk, so that logic taking them without TVALID shows up.
  function automatic void drive_stream_idle();
    logic [31:0] junk;
    junk = quiet ? 32'h0 : random_word();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = junk[15:0];
    s_axis_tlast = junk[16];
  endfunction

  task automatic queue_beat(logic last, logic [15:0] data);
    if (beat_total >= BEATS_MAX) fail("bench beat buffer full");
    beat_word[beat_total] = {last, data};
    beat_total++;
  endtask

  task automatic wait_beats(int count, int limit_cycles);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    while (beat_sent < count) begin
      @(posedge clk);
      if (clk_cycle > deadline)
        fail($sformatf("stream stalled: %0d of %0d beats accepted, s_axis_tready=%b", beat_sent, count,
                       s_axis_tready));
    end
  endtask

  // Result sink and checker

  logic [32:0] expect_word [RESULTS_MAX];
  int          expect_total = 0;
  int          result_count = 0;
  int          result_base = 0;
  longint      result_cycle [RESULTS_MAX];
  realtime     result_time [RESULTS_MAX];
  int          ready_mode = 0;
  int          ready_percent = 100;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  initial begin : result_sink
    bit          valid;
    bit          ready;
    bit          held;
    logic [32:0] word;
    logic [32:0] held_word;
    held = 1'b0;
    forever begin
      @(negedge clk);
      valid = m_axis_tvalid;
      ready = m_axis_tready;
      word = {m_axis_tlast, m_axis_tdata};
      if (core_in_reset) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
        held = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
        if (valid && $isunknown(word)) fail($sformatf("result word unknown: tdata=%h tlast=%b", m_axis_tdata,
                                                      m_axis_tlast));
        if (held && !valid) fail("m_axis_tvalid fell before the result was taken");
        if (held && valid && word !== held_word)
          fail($sformatf("result changed while waiting: %h then %h", held_word, word));
        if (valid && result_count >= expect_total)
          fail($sformatf("m_axis_tvalid with no result due (%0d received): tdata=%h tlast=%b", result_count,
                         m_axis_tdata, m_axis_tlast));
      end

      @(posedge clk);
      if (valid && rst_n && !core_in_reset) begin
        if (ready) begin
          if (word !== expect_word[result_count])
            fail($sformatf("result %0d: got tdata=%h tlast=%b, expected tdata=%h tlast=%b", result_count,
                           word[31:0], word[32], expect_word[result_count][31:0], expect_word[result_count][32]));
          result_cycle[result_count] = clk_cycle;
          result_time[result_count] = $realtime;
          result_count++;
          held = 1'b0;
        end else begin
          held = 1'b1;
          held_word = word;
        end
      end else begin
        held = 1'b0;
      end

      #(DRIVE_DELAY_NS);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = (random_range(1, 100) <= ready_percent);
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  task automatic expect_result(logic [32:0] word);
    if (expect_total >= RESULTS_MAX) fail("bench result buffer full");
    expect_word[expect_total] = word;
    expect_total++;
  endtask

  task automatic wait_results(int count, int limit_cycles);
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    while (result_count < count) begin
      @(posedge clk);
      if (clk_cycle > deadline)
        fail($sformatf("results missing: %0d of %0d received, m_axis_tvalid=%b m_axis_tready=%b", result_count,
                       count, m_axis_tvalid, m_axis_tready));
    end
  endtask

  // Result trace

  string       trace_file = "tests/cases/workload/trace.txt";
  bit          trace_record = 1'b0;
  longint      trace_cycle [RESULTS_MAX];
  logic [32:0] trace_word [RESULTS_MAX];
  int          trace_lines = 0;

  // Lines starting with # are comments. The others hold the clk cycle, the word in hex and TLAST.
  task automatic read_trace();
    int          file;
    int          line_number;
    string       line;
    longint      cycle;
    logic [31:0] word;
    int          last;
    file = $fopen(trace_file, "r");
    if (file == 0) begin
      fail($sformatf("trace %s cannot be read", trace_file));
      return;
    end
    line_number = 0;
    trace_lines = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %h %d", cycle, word, last) != 3 || last < 0 || last > 1) begin
        fail($sformatf("trace %s line %0d unreadable: %s", trace_file, line_number, line));
        return;
      end
      if (trace_lines >= RESULTS_MAX) begin
        fail($sformatf("trace %s longer than %0d results", trace_file, RESULTS_MAX));
        return;
      end
      trace_cycle[trace_lines] = cycle;
      trace_word[trace_lines] = {1'(last), word};
      trace_lines++;
    end
    $fclose(file);
  endtask

  // Every result taken, with its clk cycle counted from the origin beat's acceptance.
  // A process runs on after $finish in Verilator until it next waits, so each failure returns at once.
  task automatic check_trace(int first, int count);
    longint      cycle;
    logic [32:0] word;
    for (int index = 0; index < count; index++) begin
      cycle = result_cycle[first + index] - trace_origin_cycle;
      word = expect_word[first + index];
      $display("TRACE %0d %h %0d", cycle, word[31:0], word[32]);
      if (trace_record) continue;
      if (index >= trace_lines) begin
        fail($sformatf("trace %s ends after %0d results, result %0d taken at cycle %0d", trace_file, trace_lines,
                       index, cycle));
        return;
      end
      if (cycle != trace_cycle[index] || word !== trace_word[index]) begin
        fail($sformatf("trace result %0d: taken at cycle %0d as %h %0d, trace has cycle %0d, %h %0d", index, cycle,
                       word[31:0], word[32], trace_cycle[index], trace_word[index][31:0], trace_word[index][32]));
        return;
      end
    end
    if (!trace_record && trace_lines != count)
      fail($sformatf("trace %s holds %0d results, the run took %0d", trace_file, trace_lines, count));
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic        select;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  response;
    logic [31:0] read_mask;
    logic [31:0] read_value;
    logic [31:0] id;
  } ahb_command_t;

  ahb_command_t ahb_command [AHB_LOG];
  int unsigned  ahb_posted = 0;
  int unsigned  ahb_issued = 0;
  int unsigned  ahb_completed = 0;
  int unsigned  ahb_accepted = 0;
  logic [1:0]   ahb_done_response [AHB_LOG];
  logic [31:0]  ahb_done_data [AHB_LOG];
  longint       ahb_done_cycle [AHB_LOG];
  longint       ahb_accept_cycle [AHB_LOG];

  function automatic void ahb_complete(ahb_command_t command, logic [1:0] response, logic [31:0] data);
    int slot;
    string kind;
    slot = int'(command.id % AHB_LOG);
    kind = command.write ? "write" : "read";
    if (command.id != ahb_completed) fail("bench AHB bookkeeping out of order");
    ahb_done_response[slot] = response;
    ahb_done_data[slot] = data;
    ahb_done_cycle[slot] = hclk_cycle;
    ahb_completed++;
    if (response == RESP_ABORTED) return;
    if (command.response == RESP_OKAY && response == RESP_ERROR)
      fail($sformatf("AHB %s of %h (hsize %0d) ended with ERROR, OKAY was due", kind, command.address,
                     command.size));
    if (command.response == RESP_ERROR && response == RESP_OKAY)
      fail($sformatf("AHB %s of %h (hsize %0d) ended with OKAY, ERROR was due", kind, command.address,
                     command.size));
    if (!command.write && response == RESP_OKAY) begin
      if ($isunknown(data & command.read_mask))
        fail($sformatf("AHB read of %h returned unknown bits %h", command.address, data));
      if (((data ^ command.read_value) & command.read_mask) != 0)
        fail($sformatf("AHB read of %h returned %h, expected %h (mask %h)", command.address, data,
                       command.read_value, command.read_mask));
    end
  endfunction

  initial begin : ahb_engine
    ahb_command_t address_command;
    ahb_command_t data_command;
    bit           address_valid;
    bit           data_valid;
    bit           error_first;
    bit           ready;
    logic         readyout;
    logic         response;
    logic [31:0]  read_data;
    logic [31:0]  junk;
    int           waits;
    bit           next_select;
    int           edges_out_of_reset;
    edges_out_of_reset = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    waits = 0;
    address_command = '0;
    data_command = '0;
    forever begin
      @(negedge hclk);
      readyout = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (ahb_in_reset) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB in reset: hreadyout=%b hresp=%b, expected 1 and 0", hreadyout, hresp));
      end else if ($isunknown(readyout) || $isunknown(response)) begin
        fail($sformatf("AHB response unknown: hreadyout=%b hresp=%b", readyout, response));
      end

      @(posedge hclk);
      next_select = hsel;
      edges_out_of_reset = hresetn ? edges_out_of_reset + 1 : 0;
      if (!hresetn) begin
        if (data_valid) ahb_complete(data_command, RESP_ABORTED, '0);
        if (address_valid) ahb_complete(address_command, RESP_ABORTED, '0);
        while (ahb_issued < ahb_posted) begin
          ahb_complete(ahb_command[ahb_issued % AHB_LOG], RESP_ABORTED, '0);
          ahb_issued++;
        end
        data_valid = 1'b0;
        address_valid = 1'b0;
        error_first = 1'b0;
        waits = 0;
        ready = 1'b1;
        next_select = 1'b0;
      end else begin
        ready = data_phase_ours ? readyout : 1'b1;
        if (data_valid && data_phase_ours) begin
          if (readyout) begin
            if (response && !error_first) fail("ERROR response without its first cycle (hreadyout low, hresp high)");
            if (!response && error_first) fail("ERROR response ended with hresp low in its second cycle");
            ahb_complete(data_command, response ? RESP_ERROR : RESP_OKAY, read_data);
            error_first = 1'b0;
            waits = 0;
          end else begin
            if (error_first) fail("ERROR response longer than two cycles");
            error_first = response;
            waits++;
            if (waits > AHB_WAIT_LIMIT)
              fail($sformatf("AHB transfer to %h hangs: hreadyout low for %0d cycles", data_command.address,
                             waits));
          end
        end else if (data_valid) begin
          ahb_complete(data_command, RESP_OKAY, '0);
        end else if (data_phase_ours && (!readyout || response)) begin
          fail($sformatf("IDLE transfer answered with hreadyout=%b hresp=%b", readyout, response));
        end
        if (ready) begin
          if (address_valid) begin
            ahb_accept_cycle[address_command.id % AHB_LOG] = hclk_cycle;
            ahb_accepted = address_command.id + 1;
          end
          data_valid = address_valid;
          data_command = address_command;
          address_valid = 1'b0;
          if (edges_out_of_reset >= 2 && ahb_issued < ahb_posted) begin
            address_command = ahb_command[ahb_issued % AHB_LOG];
            address_valid = 1'b1;
            ahb_issued++;
          end
        end
      end

      #(DRIVE_DELAY_NS);
      data_phase_ours = ready ? next_select : data_phase_ours;
      if (!hresetn) data_phase_ours = 1'b0;
      if (ready) begin
        junk = quiet ? 32'h0 : random_word();
        if (address_valid) begin
          hsel = address_command.select;
          htrans = 2'b10;
          haddr = address_command.address;
          hwrite = address_command.write;
          hsize = address_command.size;
        end else begin
          hsel = junk[0];
          htrans = 2'b00;
          haddr = quiet ? 16'h0 : {junk[31:18], 2'b00};
          hwrite = junk[1];
          hsize = 3'd2;
        end
        junk = quiet ? 32'h0 : random_word();
        hwdata = (data_valid && data_command.write) ? data_command.data : junk;
      end
    end
  end

  task automatic ahb_post(bit write, logic [15:0] address, logic [31:0] data, logic [1:0] response,
                          logic [31:0] read_mask, logic [31:0] read_value, logic [2:0] size, bit select,
                          output int unsigned id);
    ahb_command_t command;
    command.select = select;
    command.write = write;
    command.address = address;
    command.data = data;
    command.size = size;
    command.response = response;
    command.read_mask = read_mask;
    command.read_value = read_value;
    command.id = ahb_posted;
    if (ahb_posted - ahb_completed >= AHB_LOG) fail("bench AHB command buffer full");
    if (write && select && address == ADDR_CTRL && data[0]) begin
      idle_known = 1'b0;
      enable_posts++;
      enable_last_id = command.id;
    end
    ahb_command[ahb_posted % AHB_LOG] = command;
    ahb_posted++;
    id = command.id;
  endtask

  task automatic ahb_wait(int unsigned id, output logic [1:0] response, output logic [31:0] data);
    wait (ahb_completed > id);
    response = ahb_done_response[id % AHB_LOG];
    data = ahb_done_data[id % AHB_LOG];
  endtask

  task automatic ahb_sync();
    wait (ahb_completed == ahb_posted);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data, logic [1:0] response = RESP_OKAY);
    int unsigned id;
    ahb_post(1'b1, address, data, response, '0, '0, 3'd2, 1'b1, id);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data, input logic [1:0] response = RESP_OKAY);
    int unsigned id;
    logic [1:0]  got;
    ahb_post(1'b0, address, '0, response, '0, '0, 3'd2, 1'b1, id);
    ahb_wait(id, got, data);
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1);
    int unsigned id;
    logic [1:0]  got;
    logic [31:0] data;
    ahb_post(1'b0, address, '0, RESP_OKAY, mask, value, 3'd2, 1'b1, id);
    ahb_wait(id, got, data);
  endtask

  // Register helpers

  bit     enable_shadow = 1'b0;
  int     groups_expected = 0;
  int     dropped_expected = 0;

  task automatic set_enable(bit value);
    enable_shadow = value;
    write_reg(ADDR_CTRL, {31'b0, value});
    check_reg(ADDR_CTRL, {31'b0, value});
  endtask

  // A STATUS read with IDLE set proves that every result was delivered before the read was served.
  task automatic read_status(output logic [31:0] value);
    bit          enabled;
    int unsigned posts;
    enabled = enable_shadow;
    posts = enable_posts;
    read_reg(ADDR_STATUS, value);
    if (value[0] && enable_posts == posts) idle_known = 1'b1;
    if ((value & ~(STATUS_IDLE | STATUS_ACCESS_DROPPED | STATUS_FRAMING_ERROR)) != 0)
      fail($sformatf("STATUS reserved bits set: %h", value));
    if (value[0] && enabled) fail("STATUS.IDLE read 1 with CTRL.ENABLE set");
    if (value[0] && result_count < expect_total)
      fail($sformatf("STATUS.IDLE read 1 with %0d of %0d results delivered", result_count, expect_total));
  endtask

  task automatic check_status(logic [31:0] value, logic [31:0] mask);
    logic [31:0] status;
    read_status(status);
    if (((status ^ value) & mask) != 0) fail($sformatf("STATUS read %h, expected %h (mask %h)", status, value, mask));
  endtask

  task automatic wait_idle(int limit_cycles);
    logic [31:0] status;
    longint deadline;
    deadline = clk_cycle + limit_cycles;
    status = '0;
    while (!status[0]) begin
      read_status(status);
      if (clk_cycle > deadline) fail("STATUS.IDLE never read 1");
    end
  endtask

  task automatic clear_access_dropped();
    write_reg(ADDR_STATUS, STATUS_ACCESS_DROPPED);
    check_status(32'h0, STATUS_ACCESS_DROPPED);
  endtask

  task automatic check_counters();
    check_reg(ADDR_DROPPED, 32'(dropped_expected));
    check_reg(ADDR_GROUPS, 32'(groups_expected));
    check_reg(ADDR_RESULTS, 32'(result_count - result_base));
  endtask

  task automatic check_zero(logic [15:0] address, string name, string when);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== 32'h0) fail($sformatf("%s read %h %s, reset value 0", name, value, when));
  endtask

  // Reset values, read before any write. The first read is retried until the AHB port answers OKAY again.
  task automatic check_reset_values(string when);
    logic [31:0] value;
    int          cycles;
    first_access(1'b0, ADDR_CTRL, '0, 12, value, cycles);
    if (value !== 32'h0) fail($sformatf("CTRL read %h %s, reset value 0", value, when));
    read_status(value);
    if (value !== STATUS_IDLE) fail($sformatf("STATUS read %h %s, expected IDLE alone", value, when));
    check_zero(ADDR_SHIFT, "SHIFT", when);
    check_zero(ADDR_THRESHOLD, "THRESHOLD", when);
    check_zero(ADDR_MEAN_BANK, "MEAN_BANK", when);
    check_zero(ADDR_DROPPED, "DROPPED", when);
    check_zero(ADDR_GROUPS, "GROUPS", when);
    check_zero(ADDR_RESULTS, "RESULTS", when);
  endtask

  // Transfers are retried back to back until one ends with OKAY. Its address phase must come within the given cycles.
  task automatic first_access(bit write, logic [15:0] address, logic [31:0] data, int limit_cycles,
                              output logic [31:0] read_data, output int cycles);
    int unsigned id;
    logic [1:0]  response;
    longint      start;
    start = hclk_cycle;
    response = RESP_ERROR;
    while (response != RESP_OKAY) begin
      ahb_post(write, address, data, RESP_ANY, '0, '0, 3'd2, 1'b1, id);
      ahb_wait(id, response, read_data);
      if (response == RESP_ABORTED) fail("bench: first access aborted");
      if (response != RESP_OKAY && ahb_accept_cycle[id % AHB_LOG] - start > limit_cycles)
        fail($sformatf("AHB port still answers ERROR %0d hclk cycles after reset",
                       ahb_accept_cycle[id % AHB_LOG] - start));
    end
    cycles = int'(ahb_accept_cycle[id % AHB_LOG] - start);
  endtask

  // Pixel-buffer reads

  longint pixel_read_cycles = 0;

  // An enable still on its way through the crossing could land after the reset.
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    if (enable_posts == 0 || ahb_completed > enable_last_id) idle_known = 1'b1;
  end

  function automatic string first_probe(logic [15:0] enables);
    for (int slot = 0; slot < 16; slot++) if (enables[slot] !== 1'b0) return pixel_read_probes::path[slot];
    return "none";
  endfunction

  initial begin : pixel_read_check
    bit          judged;
    bit          idle;
    logic [15:0] enables;
    logic [15:0] every;
    forever begin
      @(negedge clk);
      judged = core_reset_seen;
      idle = idle_known;

      @(posedge clk);
      if (!judged) continue;
      every = 16'((32'd1 << lanes) - 1);
      enables = pixel_read_probes::read_enable & every;
      if (idle && enables !== 16'h0)
        fail($sformatf("pixel-buffer read enabled while no group runs: %s (enables %b)", first_probe(enables),
                       enables));
      else if (enables !== 16'h0 && enables !== every)
        fail($sformatf("pixel buffers not read in the same cycles: enables %b, %s first", enables,
                       first_probe(enables)));
      else if (enables === every) pixel_read_cycles++;
    end
  end

  // Cases

  logic [63:0] case_coef [COEF_WORDS];
  logic [15:0] case_mean [MEAN_WORDS];
  logic [31:0] case_config [3];
  logic [16:0] case_beat [BEATS_MAX];
  logic [32:0] case_result [RESULTS_MAX];
  logic [31:0] case_size [3];
  int          case_beats = 0;
  int          case_results = 0;
  int          case_dropped = 0;

  logic [63:0] shadow_coef [COEF_WORDS];
  bit          coef_known [COEF_WORDS];
  int unsigned coef_write_id [COEF_WORDS];
  logic [15:0] shadow_mean [MEAN_WORDS];
  bit          mean_known [MEAN_WORDS];
  logic [31:0] shadow_config [3];

  // Case folder, from the project root unless +cases= names another (the ECO copy's)
  string       case_root = "tests/cases";

  task automatic read_case(string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "mean.hex"}, case_mean);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "sizes.hex"}, case_size);
    case_beats = int'(case_size[0]);
    case_results = int'(case_size[1]);
    case_dropped = int'(case_size[2]);
    if (case_beats <= 0 || case_beats > BEATS_MAX || case_results > RESULTS_MAX)
      fail($sformatf("case %s: sizes %0d beats, %0d results out of range", name, case_beats, case_results));
    $readmemh({folder, "pixels.hex"}, case_beat, 0, case_beats - 1);
    if (case_results > 0) $readmemh({folder, "results.hex"}, case_result, 0, case_results - 1);
  endtask

  // Memory words already known to hold the case's value are not written again.
  task automatic load_memories();
    int unsigned id;
    for (int word = 0; word < COEF_USED; word++) begin
      if (!coef_known[word] || shadow_coef[word] !== case_coef[word]) begin
        write_reg(ADDR_COEF + 16'(8 * word), case_coef[word][31:0]);
        ahb_post(1'b1, ADDR_COEF + 16'(8 * word + 4), case_coef[word][63:32], RESP_OKAY, '0, '0, 3'd2, 1'b1, id);
        coef_write_id[word] = id;
        shadow_coef[word] = case_coef[word];
        coef_known[word] = 1'b1;
      end
    end
    for (int word = 0; word < MEAN_WORDS; word++) begin
      if (!mean_known[word] || shadow_mean[word] !== case_mean[word]) begin
        write_reg(ADDR_MEAN + 16'(4 * word), {16'h0, case_mean[word]});
        shadow_mean[word] = case_mean[word];
        mean_known[word] = 1'b1;
      end
    end
  endtask

  task automatic load_config();
    write_reg(ADDR_SHIFT, case_config[0]);
    write_reg(ADDR_THRESHOLD, case_config[1]);
    write_reg(ADDR_MEAN_BANK, case_config[2]);
    check_reg(ADDR_SHIFT, case_config[0] & MASK_SHIFT);
    check_reg(ADDR_THRESHOLD, case_config[1]);
    check_reg(ADDR_MEAN_BANK, case_config[2] & 32'h1);
    shadow_config[0] = case_config[0] & MASK_SHIFT;
    shadow_config[1] = case_config[1];
    shadow_config[2] = case_config[2] & 32'h1;
  endtask

  task automatic setup_case(string name);
    read_case(name);
    load_memories();
    load_config();
  endtask

  // The priming line is sent while disabled, so the input stage has just seen TLAST when it is enabled.
  task automatic prime_and_enable();
    for (int band = 0; band < BANDS; band++) queue_beat(band == BANDS - 1, 16'(random_word()));
    wait_beats(beat_total, 20 * BANDS);
    set_enable(1'b1);
  endtask

  task automatic queue_case_beats(int first, int count);
    for (int beat = first; beat < first + count; beat++) queue_beat(case_beat[beat][16], case_beat[beat][15:0]);
  endtask

  // Single pixels of a case without framing errors, with TLAST as given
  task automatic queue_case_pixel(int pixel, logic last);
    for (int band = 0; band < BANDS; band++)
      queue_beat(band == BANDS - 1 ? last : 1'b0, case_beat[pixel * BANDS + band][15:0]);
  endtask

  task automatic expect_case_pixel(int pixel, logic last);
    expect_result({last, case_result[pixel][31:0]});
  endtask

  task automatic expect_case_results(int first, int count);
    for (int index = first; index < first + count; index++) expect_result(case_result[index]);
    groups_expected += count / lanes;
  endtask

  function automatic int case_line_end(int lines);
    int seen;
    seen = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (case_beat[beat][16]) seen++;
      if (seen == lines) return beat + 1;
    end
    return case_beats;
  endfunction

  function automatic int case_results_through_line(int lines);
    int seen;
    seen = 0;
    for (int index = 0; index < case_results; index++) begin
      if (case_result[index][32]) seen++;
      if (seen == lines) return index + 1;
    end
    return case_results;
  endfunction

  // Whole case: all beats, all results, disable at the end and the counters checked once idle.
  task automatic run_case(int limit_cycles);
    expect_case_results(0, case_results);
    queue_case_beats(0, case_beats);
    wait_beats(beat_total, limit_cycles);
    set_enable(1'b0);
    dropped_expected += case_dropped;
    wait_results(expect_total, limit_cycles);
    wait_idle(4 * GROUP_CYCLES);
    check_counters();
  endtask

  // Resets

  int resets_applied = 0;

  task automatic apply_reset(bit core, bit ahb, real length_ns = RESET_NS);
    if (core) begin
      rst_n = 1'b0;
      expect_total = result_count;
      result_base = result_count;
      enable_shadow = 1'b0;
      groups_expected = 0;
      dropped_expected = 0;
    end
    if (ahb) hresetn = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (ahb) hresetn = 1'b1;
    resets_applied++;
  endtask

  // Both reset pins fall after time 0, so that the synchronizers see an edge whatever the start state. A core
  // register on a gated clock is cleared only by a fall of the synchronized reset, so with a start in which that
  // is already low a two-state simulator leaves it at its start value.
  task automatic power_on();
    logic [31:0] value;
    int          cycles;
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    first_access(1'b0, ADDR_CONFIG, '0, 24, value, cycles);
    lanes = int'(value[3:0]);
    if (value !== 32'(LANES_EXPECTED)) fail($sformatf("CONFIG read %h, expected LANES = %0d", value, LANES_EXPECTED));
    if (pixel_read_probes::attached == 0)
      $display("asd_tb: no pixel-buffer read probes bound, so their check is off");
    else if (pixel_read_probes::attached != lanes)
      fail($sformatf("%0d pixel-buffer read probes bound, %0d lanes", pixel_read_probes::attached, lanes));
    check_reg(ADDR_CTRL, 32'h0);
    check_status(STATUS_IDLE, '1);
    check_reg(ADDR_SHIFT, 32'h0);
    check_reg(ADDR_THRESHOLD, 32'h0);
    check_reg(ADDR_MEAN_BANK, 32'h0);
    check_counters();
  endtask

  // Runs

  task automatic test_workload();
    int   groups;
    int   first;
    int   last;
    int   interval_min;
    int   interval_max;
    real  idle_start;
    real  idle_end;
    quiet = 1'b1;
    ready_mode = READY_ALWAYS;
    if (!trace_record) read_trace();
    setup_case("workload");
    prime_and_enable();
    trace_origin_beat = beat_total;
    expect_case_results(0, case_results);
    queue_case_beats(0, case_beats);
    wait_results(expect_total, (case_results / lanes + 2) * GROUP_CYCLES);
    check_trace(result_base, case_results);

    groups = case_results / lanes;
    if (groups < 4) fail("workload needs at least four groups");
    first = result_base + lanes;
    last = result_base + (groups - 1) * lanes;
    interval_min = GROUP_CYCLES * 2;
    interval_max = 0;
    for (int group = 1; group < groups - 1; group++) begin
      int interval;
      interval = int'(result_cycle[result_base + (group + 1) * lanes] - result_cycle[result_base + group * lanes]);
      if (interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
    end
    $display("group start interval from first results of groups 1 to %0d: min %0d, max %0d clk cycles", groups - 1,
             interval_min, interval_max);
    $display("FIGURE group_cycles %0d", int'((result_cycle[last] - result_cycle[first]) / longint'(groups - 2)));
    $display("FIGURE busy_start_ns %0d", longint'(result_time[first]));
    $display("FIGURE busy_end_ns %0d", longint'(result_time[last]));

    set_enable(1'b0);
    wait_idle(2 * GROUP_CYCLES);
    check_counters();
    check_status(STATUS_IDLE, '1);
    ahb_sync();
    #(1000.0);
    idle_start = $realtime;
    #(20000.0);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  task automatic test_line_rate();
    int          beats;
    int          results;
    logic [31:0] groups;
    logic [31:0] previous;
    setup_case("workload");
    prime_and_enable();
    beats = case_line_end(2);
    results = case_results_through_line(2);
    beat_gap = 9;
    expect_case_results(0, results);
    queue_case_beats(0, beats);
    previous = 0;
    for (int poll = 0; poll < 8; poll++) begin
      repeat (GROUP_CYCLES / 2) @(posedge clk);
      read_reg(ADDR_GROUPS, groups);
      if (groups < previous || groups > 32'(results / lanes))
        fail($sformatf("GROUPS read %0d after %0d", groups, previous));
      previous = groups;
    end
    wait_beats(beat_total, 12 * beats);
    wait_results(expect_total, 2 * GROUP_CYCLES + 2000);
    beat_gap = 0;
    repeat (2000) @(posedge clk);
    set_enable(1'b0);
    wait_idle(1000);
    check_counters();
  endtask

  task automatic test_backpressure();
    int beats;
    int results;
    longint release_cycle;
    setup_case("workload");
    prime_and_enable();
    beats = case_line_end(2);
    results = case_results_through_line(2);
    expect_case_results(0, results);
    queue_case_beats(0, beats);

    wait_results(3, 3 * GROUP_CYCLES);
    ready_mode = READY_LOW;
    release_cycle = clk_cycle + 2 * GROUP_CYCLES;
    while (clk_cycle < release_cycle - 200) @(posedge clk);
    check_reg(ADDR_GROUPS, 32'd2);
    while (clk_cycle < release_cycle) @(posedge clk);
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    wait_results(2 * lanes, 3 * GROUP_CYCLES);
    ready_mode = READY_LOW;
    wait_beats(beat_total, 3 * GROUP_CYCLES);
    release_cycle = clk_cycle + 5 * GROUP_CYCLES / 2;
    while (clk_cycle < release_cycle - 200) @(posedge clk);
    check_reg(ADDR_GROUPS, 32'(results / lanes));
    while (clk_cycle < release_cycle) @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait_results(expect_total, 2000);
    set_enable(1'b0);
    wait_idle(1000);
    check_counters();
  endtask

  // Table writes across rst_n

  localparam int BURST_RESETS = 40;
  localparam int BURST_MEAN_WORDS = 12;
  localparam int BURST_COEF_WORDS = 6;
  localparam int BURST_WORDS = 12;

  int      burst_okay_before = 0;
  int      burst_okay_after = 0;
  int      burst_okay_last_edge = 0;
  int      burst_errors = 0;
  realtime burst_hclk_phase [2] = '{HCLK_PERIOD_NS, 0.0};
  realtime burst_clk_phase [2] = '{HCLK_PERIOD_NS, 0.0};

  // Shared with the process that drops rst_n
  int unsigned burst_first_id = 0;
  realtime     burst_fall_delay = 0.0;
  longint      burst_fall_cycle = 0;
  realtime     burst_fall_time = 0.0;

  // The burst starts at a rising hclk edge, and clk first rises half a period after time zero.
  function automatic real phase_after(real time_ns, real first_rise_ns, real period_ns);
    real offset;
    offset = time_ns - first_rise_ns;
    return offset - period_ns * $floor(offset / period_ns);
  endfunction

  // Edges are counted from rst_n falling: edge 1 is the first rising hclk edge after it.
  function automatic int burst_edge(int unsigned id, longint fall_cycle);
    return int'(ahb_done_cycle[id % AHB_LOG] - fall_cycle) + 1;
  endfunction

  function automatic string burst_response(int unsigned id, longint fall_cycle);
    int edge_number;
    edge_number = burst_edge(id, fall_cycle);
    if (ahb_done_response[id % AHB_LOG] != RESP_OKAY)
      return $sformatf("ERROR at hclk edge %0d after rst_n fell", edge_number);
    if (edge_number > 0) return $sformatf("OKAY at hclk edge %0d after rst_n fell", edge_number);
    return $sformatf("OKAY %0d hclk edges before rst_n fell", 1 - edge_number);
  endfunction

  // Old values are loaded first. New values follow as zero-wait writes, one a cycle, and rst_n falls for
  // RESET_NS somewhere after the second of them. An OKAY write must land, before the reset or after it, and an
  // ERROR write must not. A COEF word is written low half first, so the reset may clear the staged low half
  // between the two: each landing point among the writes is tried, and one must give every word read back.
  task automatic reset_in_table_burst(bit coef);
    int          count;
    int          length;
    int          word [BURST_WORDS];
    logic [63:0] old_value [BURST_WORDS];
    logic [63:0] new_value [BURST_WORDS];
    logic [63:0] readback [BURST_WORDS];
    logic [63:0] landed [BURST_WORDS];
    logic [63:0] closest [BURST_WORDS];
    logic [15:0] address [2 * BURST_WORDS];
    logic [31:0] data [2 * BURST_WORDS];
    int unsigned id [2 * BURST_WORDS];
    int          resets;
    int          cycles;
    int          misses;
    int          fewest;
    int          okay_after;
    int          last_edge;
    longint      fall_cycle;
    longint      rise_cycle;
    realtime     hclk_phase;
    realtime     clk_phase;
    logic [31:0] staged;
    logic [31:0] value;
    string       table_name;

    count = coef ? BURST_COEF_WORDS : BURST_MEAN_WORDS;
    length = coef ? 2 * count : count;
    table_name = coef ? "COEF" : "MEAN";

    // Distinct words
    for (int index = 0; index < count; index++) begin
      bit fresh;
      fresh = 1'b0;
      while (!fresh) begin
        word[index] = random_range(0, (coef ? COEF_WORDS : MEAN_WORDS) - 1);
        fresh = 1'b1;
        for (int other = 0; other < index; other++) if (word[other] == word[index]) fresh = 1'b0;
      end
      old_value[index] = {random_word(), random_word()};
      new_value[index] = {random_word(), random_word()};
      if (!coef) begin
        old_value[index] = {48'h0, old_value[index][15:0]};
        new_value[index] = {48'h0, new_value[index][15:0]};
      end
    end

    for (int index = 0; index < count; index++) begin
      if (coef) begin
        address[2 * index] = ADDR_COEF + 16'(8 * word[index]);
        address[2 * index + 1] = ADDR_COEF + 16'(8 * word[index] + 4);
        data[2 * index] = new_value[index][31:0];
        data[2 * index + 1] = new_value[index][63:32];
      end else begin
        address[index] = ADDR_MEAN + 16'(4 * word[index]);
        data[index] = new_value[index][31:0];
      end
    end

    // Old values, landed once the read returns
    for (int index = 0; index < count; index++) begin
      if (coef) begin
        coef_write(word[index], 1'b0, old_value[index][31:0]);
        coef_write(word[index], 1'b1, old_value[index][63:32]);
      end else begin
        write_reg(address[index], old_value[index][31:0]);
      end
    end
    check_reg(address[length - 1], coef ? old_value[count - 1][63:32] : old_value[count - 1][31:0]);
    staged = old_value[count - 1][31:0];

    // Burst and reset
    resets = resets_applied;
    for (int index = 0; index < length; index++)
      ahb_post(1'b1, address[index], data[index], RESP_ANY, '0, '0, 3'd2, 1'b1, id[index]);
    burst_first_id = id[0];
    burst_fall_delay = real'(random_range(2000, 1000 * (length - 4))) * HCLK_PERIOD_NS / 1000.0;
    fork
      begin
        wait (ahb_accepted > burst_first_id);
        #(burst_fall_delay);
        burst_fall_cycle = hclk_cycle;
        burst_fall_time = $realtime;
        apply_reset(1'b1, 1'b0);
      end
    join_none
    wait (resets_applied > resets);
    rise_cycle = hclk_cycle;
    fall_cycle = burst_fall_cycle;
    hclk_phase = phase_after(burst_fall_delay, 0.0, HCLK_PERIOD_NS);
    clk_phase = phase_after(burst_fall_time, clk_period_ns / 2.0, clk_period_ns);
    first_access(1'b0, ADDR_CONFIG, '0, 12, value, cycles);

    for (int index = 0; index < count; index++) begin
      if (coef) begin
        read_reg(address[2 * index], value);
        readback[index][31:0] = value;
        read_reg(address[2 * index + 1], value);
        readback[index][63:32] = value;
      end else begin
        read_reg(address[index], value);
        readback[index] = {32'h0, value};
      end
    end

    // The AHB side sees the core in reset by the third hclk edge after rst_n falls, so no later transfer
    // ends with OKAY while rst_n is low
    for (int index = 0; index < length; index++) begin
      if (ahb_done_response[id[index] % AHB_LOG] != RESP_OKAY) continue;
      if (burst_edge(id[index], fall_cycle) <= 3 || ahb_done_cycle[id[index] % AHB_LOG] > rise_cycle) continue;
      fail($sformatf("%s write to %h ended with OKAY at hclk edge %0d after rst_n fell, while rst_n was low",
                     table_name, address[index], burst_edge(id[index], fall_cycle)));
      return;
    end

    // Landing points: the reset takes effect before transfer number cut, or after all of them
    fewest = count + 1;
    for (int cut = 0; cut <= length; cut++) begin
      logic [31:0] staging;
      staging = staged;
      for (int index = 0; index < count; index++) landed[index] = old_value[index];
      for (int index = 0; index < length; index++) begin
        if (index == cut) staging = '0;
        if (ahb_done_response[id[index] % AHB_LOG] != RESP_OKAY) continue;
        if (!coef) landed[index] = {32'h0, data[index]};
        else if (index % 2 == 0) staging = data[index];
        else landed[index / 2] = {data[index], staging};
      end
      misses = 0;
      for (int index = 0; index < count; index++) if (readback[index] !== landed[index]) misses++;
      if (misses < fewest) begin
        fewest = misses;
        foreach (landed[index]) closest[index] = landed[index];
      end
    end

    for (int index = 0; index < count && fewest > 0; index++) begin
      if (readback[index] === closest[index]) continue;
      if (coef)
        fail($sformatf("COEF word %0d read %h after rst_n, expected %h (old %h, new %h, low half %s, high half %s)",
                       word[index], readback[index], closest[index], old_value[index], new_value[index],
                       burst_response(id[2 * index], fall_cycle), burst_response(id[2 * index + 1], fall_cycle)));
      else
        fail($sformatf("MEAN word %0d read %h after rst_n, expected %h (old %h, new %h, write %s)", word[index],
                       readback[index][31:0], closest[index][31:0], old_value[index][15:0], new_value[index][15:0],
                       burst_response(id[index], fall_cycle)));
      return;
    end

    // Record of the phases and responses around the fall
    okay_after = 0;
    last_edge = 0;
    for (int index = 0; index < length; index++) begin
      if (ahb_done_response[id[index] % AHB_LOG] != RESP_OKAY) burst_errors++;
      else if (burst_edge(id[index], fall_cycle) <= 0) burst_okay_before++;
      else if (burst_edge(id[index], fall_cycle) <= 3) begin
        okay_after++;
        last_edge = burst_edge(id[index], fall_cycle);
      end
    end
    burst_okay_after += okay_after;
    if (last_edge > burst_okay_last_edge) burst_okay_last_edge = last_edge;
    if (hclk_phase < burst_hclk_phase[0]) burst_hclk_phase[0] = hclk_phase;
    if (hclk_phase > burst_hclk_phase[1]) burst_hclk_phase[1] = hclk_phase;
    if (clk_phase < burst_clk_phase[0]) burst_clk_phase[0] = clk_phase;
    if (clk_phase > burst_clk_phase[1]) burst_clk_phase[1] = clk_phase;
    $display("rst_n in a %s burst %0.3f ns after hclk and %0.3f ns after clk rose: %0d OKAY within 3 hclk edges",
             table_name, hclk_phase, clk_phase, okay_after);
  endtask

  task automatic test_reset_core();
    longint      release_cycle;
    int          line;
    int          results;
    int          cycles;
    logic [31:0] value;
    setup_case("workload");
    prime_and_enable();
    line = case_line_end(1);
    results = case_results_through_line(1);

    // Reset at band 57 of pixel 9, while group 0 runs and half 1 is filling
    beat_limit = beat_total + line;
    queue_case_beats(0, case_line_end(2));
    wait_beats(beat_total - case_line_end(2) + 9 * BANDS + 57, 4 * GROUP_CYCLES);
    #(DRIVE_DELAY_NS);
    apply_reset(1'b1, 1'b0);
    release_cycle = clk_cycle;
    fork
      begin
        wait_beats(beat_sent + 1, 8);
        $display("first beat after rst_n accepted %0d clk cycles after the pin rose", clk_cycle - release_cycle);
      end
      begin
        first_access(1'b1, ADDR_THRESHOLD, 32'hA5C3_0001, 12, value, cycles);
        $display("first AHB write after rst_n accepted %0d hclk cycles after the pin rose", cycles);
      end
    join
    check_reg(ADDR_THRESHOLD, 32'hA5C3_0001);
    check_reg(ADDR_CTRL, 32'h0);
    check_zero(ADDR_SHIFT, "SHIFT", "after rst_n");
    check_zero(ADDR_MEAN_BANK, "MEAN_BANK", "after rst_n");
    check_counters();

    // The rest of line 1 is dropped, line 2 must be right
    wait_beats(beat_limit, 4 * line);
    load_config();
    set_enable(1'b1);
    expect_case_results(results, case_results_through_line(2) - results);
    beat_limit = BEATS_MAX;
    wait_beats(beat_total, 4 * GROUP_CYCLES);
    wait_results(expect_total, 3 * GROUP_CYCLES);
    set_enable(1'b0);
    wait_idle(1000);
    check_counters();
    check_status(STATUS_IDLE, '1);

    // rst_n in each hclk cycle of a read
    for (int phase = 0; phase < 12; phase++) begin
      int unsigned id;
      longint      assert_cycle;
      logic [1:0]  response;
      logic [31:0] pattern;
      pattern = random_word();
      write_reg(ADDR_THRESHOLD, pattern);
      ahb_post(1'b0, ADDR_THRESHOLD, '0, RESP_ANY, '1, pattern, 3'd2, 1'b1, id);
      wait (ahb_accepted > id);
      repeat (phase) @(posedge hclk);
      #(DRIVE_DELAY_NS + 0.61 * real'(phase));
      assert_cycle = hclk_cycle;
      fork
        apply_reset(1'b1, 1'b0);
      join_none
      ahb_wait(id, response, value);
      if (ahb_done_cycle[id % AHB_LOG] - assert_cycle > 5)
        fail($sformatf("read waiting at rst_n ended %0d hclk cycles after it", ahb_done_cycle[id % AHB_LOG] -
                       assert_cycle));
      if (response == RESP_OKAY && ahb_done_cycle[id % AHB_LOG] - assert_cycle > 3)
        fail("read ended with OKAY after the AHB side saw the core in reset");
      $display("rst_n %0d hclk cycles into a read: %s after %0d cycles", phase, response == RESP_OKAY ? "OKAY" : "ERROR",
               ahb_done_cycle[id % AHB_LOG] - assert_cycle);
      repeat (4) @(posedge hclk);
      #(DRIVE_DELAY_NS);
      write_reg(ADDR_THRESHOLD, 32'h1234_5678, RESP_ERROR);
      ahb_sync();
      wait (rst_n);
      first_access(1'b0, ADDR_THRESHOLD, '0, 12, value, cycles);

      // The write ended with OKAY, so it landed either before the reset cleared THRESHOLD or after it
      if (value !== 32'h0 && value !== pattern)
        fail($sformatf("THRESHOLD read %h after rst_n, expected 0 or %h", value, pattern));
      check_status(STATUS_IDLE, '1);
    end

    // rst_n in the middle of table write bursts
    for (int trial = 0; trial < BURST_RESETS; trial++) reset_in_table_burst(trial % 2 == 1);
    $display("rst_n in %0d write bursts: %0d writes OKAY before it fell, %0d at hclk edges 1 to %0d after, %0d ERROR",
             BURST_RESETS, burst_okay_before, burst_okay_after, burst_okay_last_edge, burst_errors);
    $display("rst_n fell %0.3f to %0.3f ns after hclk rose and %0.3f to %0.3f ns after clk rose", burst_hclk_phase[0],
             burst_hclk_phase[1], burst_clk_phase[0], burst_clk_phase[1]);
    check_status(STATUS_IDLE, '1);
  endtask

  task automatic test_reset_ahb();
    int          line;
    int          stop_word;
    int          cycles;
    logic [31:0] value;
    logic [1:0]  response;
    int unsigned id;
    read_case("workload");

    // hresetn in the middle of the coefficient burst
    load_memories();
    wait (ahb_completed > coef_write_id[600]);
    #(DRIVE_DELAY_NS + 2.3);
    apply_reset(1'b0, 1'b1);
    stop_word = 0;
    for (int word = 0; word < COEF_USED; word++)
      if (ahb_done_response[coef_write_id[word] % AHB_LOG] == RESP_OKAY) stop_word = word;
    for (int word = 0; word < COEF_USED; word++) if (word > stop_word - 8) coef_known[word] = 1'b0;
    for (int word = 0; word < MEAN_WORDS; word++) mean_known[word] = 1'b0;
    first_access(1'b1, ADDR_THRESHOLD, 32'h0BAD_F00D, 10, value, cycles);
    $display("first AHB write accepted %0d hclk cycles after hresetn rose", cycles);
    check_reg(ADDR_THRESHOLD, 32'h0BAD_F00D);
    load_memories();
    load_config();
    for (int word = stop_word - 10; word < stop_word + 4; word++) begin
      check_reg(ADDR_COEF + 16'(8 * word), case_coef[word][31:0]);
      check_reg(ADDR_COEF + 16'(8 * word + 4), case_coef[word][63:32]);
    end

    // hresetn during a read waiting for data while group 0 runs, and again while results leave
    prime_and_enable();
    line = case_line_end(1);
    expect_case_results(0, case_results_through_line(1));
    queue_case_beats(0, line);
    wait_beats(beat_total - line + 9 * BANDS, 2 * GROUP_CYCLES);
    ahb_post(1'b0, ADDR_GROUPS, '0, RESP_ANY, '0, '0, 3'd2, 1'b1, id);
    wait (ahb_accepted > id);
    #(DRIVE_DELAY_NS + 4.1);
    apply_reset(1'b0, 1'b1);
    ahb_wait(id, response, value);
    if (response != RESP_ABORTED) fail("read of GROUPS ended before hresetn, so no read was waiting");
    first_access(1'b1, ADDR_THRESHOLD, ~case_config[1], 10, value, cycles);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED | STATUS_IDLE);
    check_reg(ADDR_THRESHOLD, case_config[1]);
    clear_access_dropped();

    wait_results(1, 2 * GROUP_CYCLES);
    for (int index = 0; index < 6; index++) read_reg(ADDR_RESULTS, value);
    #(DRIVE_DELAY_NS + 7.7);
    apply_reset(1'b0, 1'b1);
    first_access(1'b0, ADDR_CTRL, '0, 10, value, cycles);
    if (value !== 32'h1) fail($sformatf("CTRL read %h after hresetn", value));

    wait_results(expect_total, 2 * GROUP_CYCLES);
    set_enable(1'b0);
    wait_idle(1000);
    check_counters();
    check_status(STATUS_IDLE, '1);
  endtask

  // Every bit of SHIFT, THRESHOLD and MEAN_BANK is set, ENABLE and both sticky STATUS bits are set, the counters
  // are above 0 and a COEF low half is staged when the reset falls. The reset comes while the pixels after a
  // framing error stream in. The staged word is one that no case uses, so the loaded tables stay valid.
  task automatic reset_with_registers_set(bit ahb);
    int          word;
    int          band;
    logic [31:0] staged;
    logic [31:0] high;
    logic [31:0] value;
    string       when;
    if (dropped_expected == 0 || groups_expected == 0 || result_count == result_base)
      fail("bench: counters must be above 0 before the reset");
    check_counters();

    // Configuration and staging register while idle
    word = random_range(COEF_USED, COEF_WORDS - 1);
    staged = random_word() | 32'h1;
    high = random_word();
    write_reg(ADDR_SHIFT, MASK_SHIFT);
    write_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(ADDR_MEAN_BANK, 32'h1);
    write_reg(ADDR_COEF + 16'(8 * word), staged);
    check_reg(ADDR_SHIFT, MASK_SHIFT);
    check_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_reg(ADDR_MEAN_BANK, 32'h1);

    // Enabled, a dropped write and a framing error
    prime_and_enable();
    write_reg(ADDR_THRESHOLD, 32'h0);
    band = random_range(0, BANDS - 2);
    for (int beat = 0; beat <= band; beat++) queue_beat(beat == band, 16'(random_word()));
    wait_beats(beat_total, 4 * BANDS);
    for (int beat = 0; beat < (lanes - 2) * BANDS; beat++) queue_beat(1'b0, 16'(random_word()));
    check_status(STATUS_ACCESS_DROPPED | STATUS_FRAMING_ERROR, '1);
    check_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_reg(ADDR_CTRL, 32'h1);
    check_counters();

    // Reset at a random point
    ahb_sync();
    repeat (random_range(0, 200)) @(posedge clk);
    #(real'(random_range(0, 15999)) / 1000.0);
    $display("%s with every register set at clk cycle %0d, beat %0d of %0d", ahb ? "both resets" : "rst_n alone",
             clk_cycle, beat_sent, beat_total);
    apply_reset(1'b1, ahb);
    when = ahb ? "after both resets with every register set" : "after rst_n with every register set";
    check_reset_values(when);

    // A high half alone now stores a low half of 0
    write_reg(ADDR_COEF + 16'(8 * word + 4), high);
    read_reg(ADDR_COEF + 16'(8 * word), value);
    if (value !== 32'h0)
      fail($sformatf("COEF word %0d low half read %h after a high-half write %s, staging register reset value 0",
                     word, value, when));
    check_reg(ADDR_COEF + 16'(8 * word + 4), high);
    shadow_coef[word] = {high, 32'h0};
    coef_known[word] = 1'b1;
    wait_beats(beat_total, 4 * lanes * BANDS);
  endtask

  task automatic test_reset_both();
    int          start;
    int          cycles;
    int          line_end;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    setup_case("workload");
    prime_and_enable();
    start = beat_total;
    queue_case_beats(0, case_line_end(2));
    expect_case_results(0, case_results_through_line(2));

    // Both resets at a random point of the acquisition
    repeat (random_range(200, 3 * GROUP_CYCLES)) @(posedge clk);
    #(real'(random_range(0, 15999)) / 1000.0);
    line_end = start;
    while (line_end < beat_total && (line_end <= beat_sent || !beat_word[line_end - 1][16])) line_end++;
    beat_limit = line_end;
    $display("both resets at clk cycle %0d, beat %0d, result %0d", clk_cycle, beat_sent - start, result_count);
    apply_reset(1'b1, 1'b1);
    first_access(1'b0, ADDR_CONFIG, '0, 12, value, cycles);
    if (value !== 32'(lanes)) fail($sformatf("CONFIG read %h after both resets", value));
    check_counters();
    wait_beats(beat_limit, 8 * BANDS * lanes * 2);
    beat_total = beat_limit;
    beat_limit = BEATS_MAX;

    // Each reset alone at a random point of a write and read across the crossing
    previous = 32'h0;
    for (int trial = 0; trial < 6; trial++) begin
      bit core;
      int resets;
      core = random_word() % 2 == 0;
      resets = resets_applied;
      written = random_word();
      write_reg(ADDR_THRESHOLD, written, RESP_ANY);
      read_reg(ADDR_THRESHOLD, value, RESP_ANY);
      fork
        begin
          repeat (random_range(0, 12)) @(posedge hclk);
          #(real'(random_range(0, 15999)) / 1000.0);
          apply_reset(core, !core);
        end
      join_none
      wait (resets_applied > resets);
      ahb_sync();
      first_access(1'b0, ADDR_THRESHOLD, '0, 12, value, cycles);
      if (core && value !== 32'h0) fail($sformatf("THRESHOLD read %h after rst_n alone", value));
      if (!core && value !== previous && value !== written)
        fail($sformatf("THRESHOLD read %h after hresetn alone, expected %h or %h", value, previous, written));
      previous = value;
      check_status(STATUS_IDLE, STATUS_IDLE | STATUS_ACCESS_DROPPED);
      check_reg(ADDR_CTRL, 32'h0);
      check_counters();
      repeat (random_range(1, 40)) @(posedge clk);
    end

    // rst_n in each of 16 cycles from the last beat of a group's pixels, so once in the cycle after the group
    // starts. Odd offsets take hresetn too, and half of the resets come with test_mode high.
    for (int offset = 0; offset < 16; offset++) begin
      bit bypass;
      bypass = offset % 4 >= 2;
      prime_and_enable();
      for (int pixel = 0; pixel < lanes; pixel++) queue_case_pixel(pixel, pixel == lanes - 1);
      wait_beats(beat_total, 4 * lanes * BANDS);
      repeat (offset) @(posedge clk);
      #(DRIVE_DELAY_NS);
      test_mode = bypass;
      apply_reset(1'b1, offset % 2 == 1);

      // The synchronizers must have caught up before test_mode falls, or the domain would fall back into reset
      if (bypass) begin
        repeat (3) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        test_mode = 1'b0;
      end
      first_access(1'b0, ADDR_GROUPS, '0, 12, value, cycles);
      if (value !== 32'h0)
        fail($sformatf("GROUPS read %h after a reset %0d clk cycles from the group's last beat", value, offset));
      check_reset_values($sformatf("after a reset %0d clk cycles from the group's last beat", offset));
      repeat (random_range(20, 200)) @(posedge clk);
      check_counters();
      check_status(STATUS_IDLE, '1);
    end

    // A short case runs right afterwards
    setup_case("short");
    prime_and_enable();
    run_case(4 * GROUP_CYCLES);

    // rst_n alone, then both resets, each with every register away from its reset value
    reset_with_registers_set(1'b0);
    setup_case("short");
    prime_and_enable();
    run_case(4 * GROUP_CYCLES);
    reset_with_registers_set(1'b1);
  endtask

  task automatic test_disable();
    longint      deadline;
    int          line;
    logic [31:0] status;
    setup_case("short");
    prime_and_enable();
    expect_case_results(0, case_results);
    queue_case_beats(0, case_beats);
    wait_beats(beat_total, 4 * case_beats);
    set_enable(1'b0);
    dropped_expected += case_dropped;
    check_status(32'h0, STATUS_IDLE);
    wait_idle(2 * GROUP_CYCLES);
    check_counters();

    // Disable in mid-line while the rest of the line comes in slowly
    setup_case("workload");
    set_enable(1'b1);
    line = case_line_end(1);
    expect_case_results(0, case_results_through_line(1));
    beat_gap = 3;
    queue_case_beats(0, line);
    wait_beats(beat_total - line + 3 * BANDS + 40, 8 * line);
    set_enable(1'b0);
    write_reg(ADDR_SHIFT, ~case_config[0]);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED | STATUS_IDLE);
    check_reg(ADDR_SHIFT, case_config[0] & MASK_SHIFT);
    clear_access_dropped();
    status = '0;
    deadline = clk_cycle + 4 * GROUP_CYCLES;
    while (!status[0]) begin
      read_status(status);
      if (status[0] && beat_sent < beat_total) fail("STATUS.IDLE read 1 while the line was still coming in");
      if (clk_cycle > deadline) fail("STATUS.IDLE never read 1 after a disable in mid-line");
    end
    beat_gap = 0;
    check_counters();

    // Reload other settings and enable: the next acquisition uses them
    setup_case("clip");
    prime_and_enable();
    run_case(4 * GROUP_CYCLES);
  endtask

  task automatic test_config_busy();
    int          line;
    setup_case("workload");
    prime_and_enable();
    line = case_line_end(1);
    expect_case_results(0, case_results_through_line(1));
    queue_case_beats(0, line);
    wait_beats(beat_total - line + lanes * BANDS + 100, 4 * GROUP_CYCLES);

    // Writes while running are dropped
    check_status(32'h0, STATUS_ACCESS_DROPPED | STATUS_IDLE);
    check_reg(ADDR_SHIFT, shadow_config[0]);
    check_status(32'h0, STATUS_ACCESS_DROPPED);
    write_reg(ADDR_SHIFT, shadow_config[0] ^ 32'h0000_0101);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
    check_reg(ADDR_SHIFT, shadow_config[0]);
    clear_access_dropped();
    write_reg(ADDR_THRESHOLD, shadow_config[1] ^ 32'h0001_0001);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
    check_reg(ADDR_THRESHOLD, shadow_config[1]);
    clear_access_dropped();
    write_reg(ADDR_MEAN_BANK, shadow_config[2] ^ 32'h1);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
    check_reg(ADDR_MEAN_BANK, shadow_config[2]);
    clear_access_dropped();
    foreach (shadow_mean[word]) begin
      if (word == 0 || word == 128 + 5) begin
        write_reg(ADDR_MEAN + 16'(4 * word), {16'h0, ~shadow_mean[word]});
        check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
        clear_access_dropped();
        check_reg(ADDR_MEAN + 16'(4 * word), 32'h0);
        check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
        clear_access_dropped();
      end
    end
    for (int pick = 0; pick < 2; pick++) begin
      int word;
      word = (pick == 0) ? 0 : COEF_USED - 1;
      write_reg(ADDR_COEF + 16'(8 * word), ~shadow_coef[word][31:0]);
      check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
      clear_access_dropped();
      write_reg(ADDR_COEF + 16'(8 * word + 4), ~shadow_coef[word][63:32]);
      check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
      clear_access_dropped();
      check_reg(ADDR_COEF + 16'(8 * word + 4), 32'h0);
      check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED);
      clear_access_dropped();
    end

    // Disabled but not yet idle: still dropped
    wait_beats(beat_total, 4 * GROUP_CYCLES);
    set_enable(1'b0);
    write_reg(ADDR_SHIFT, 32'h0000_0000);
    check_status(STATUS_ACCESS_DROPPED, STATUS_ACCESS_DROPPED | STATUS_IDLE);
    check_reg(ADDR_SHIFT, shadow_config[0]);
    wait_results(expect_total, 3 * GROUP_CYCLES);
    wait_idle(1000);
    check_status(STATUS_IDLE | STATUS_ACCESS_DROPPED, '1);
    write_reg(ADDR_STATUS, STATUS_ACCESS_DROPPED);
    check_status(STATUS_IDLE, '1);

    // Memories kept their contents
    check_reg(ADDR_MEAN, {16'h0, shadow_mean[0]});
    check_reg(ADDR_MEAN + 16'(4 * 133), {16'h0, shadow_mean[133]});
    check_reg(ADDR_COEF, shadow_coef[0][31:0]);
    check_reg(ADDR_COEF + 4, shadow_coef[0][63:32]);
    check_reg(ADDR_COEF + 16'(8 * (COEF_USED - 1)), shadow_coef[COEF_USED - 1][31:0]);
    check_reg(ADDR_COEF + 16'(8 * (COEF_USED - 1) + 4), shadow_coef[COEF_USED - 1][63:32]);
    check_status(STATUS_IDLE, '1);
    check_counters();
  endtask

  task automatic test_framing();
    int slot_end;
    setup_case("framing");
    prime_and_enable();
    check_status(32'h0, STATUS_FRAMING_ERROR);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    slot_end = 0;
    while (slot_end < case_beats && (!case_beat[slot_end][16] || slot_end % BANDS == BANDS - 1)) slot_end++;
    if (slot_end >= case_beats) fail("case framing has no TLAST off band 127");

    for (int pass = 0; pass < 2; pass++) begin
      expect_case_results(0, case_results);
      queue_case_beats(0, case_beats);
      wait_beats(beat_total - case_beats + slot_end + 1, 4 * GROUP_CYCLES);
      repeat (20) @(posedge clk);
      check_status(STATUS_FRAMING_ERROR, STATUS_FRAMING_ERROR);
      wait_beats(beat_total, 4 * GROUP_CYCLES);
      wait_results(expect_total, 4 * GROUP_CYCLES);
      check_status(STATUS_FRAMING_ERROR, STATUS_FRAMING_ERROR | STATUS_IDLE);
      write_reg(ADDR_STATUS, STATUS_ACCESS_DROPPED);
      check_status(STATUS_FRAMING_ERROR, STATUS_FRAMING_ERROR);
      write_reg(ADDR_STATUS, STATUS_FRAMING_ERROR);
      check_status(32'h0, STATUS_FRAMING_ERROR);

      // One group of other pixels moves the broken slot into the other buffer half
      if (pass == 0) begin
        read_case("workload");
        if (case_config[0] != shadow_config[0] || case_config[1] != shadow_config[1] ||
            case_config[2] != shadow_config[2])
          fail("bench: cases workload and framing need the same settings");
        for (int pixel = 0; pixel < lanes; pixel++) begin
          queue_case_pixel(pixel, 1'b0);
          expect_case_pixel(pixel, 1'b0);
        end
        groups_expected++;
        read_case("framing");
      end
    end

    set_enable(1'b0);
    wait_idle(1000);
    check_counters();
    check_status(STATUS_IDLE, '1);
  endtask

  // The saturating pixels of the case once more, rotated so that each of them passes through every lane
  task automatic test_clip();
    int saturating [RESULTS_MAX];
    int found;
    int count;
    setup_case("clip");
    prime_and_enable();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    beat_gap_random = 1;
    expect_case_results(0, case_results);
    queue_case_beats(0, case_beats);

    found = 0;
    for (int pixel = 0; pixel < case_results; pixel++) begin
      if (case_result[pixel][30]) begin
        saturating[found] = pixel;
        found++;
      end
    end
    if (found == 0 || case_beats != case_results * BANDS) fail("case clip has no saturating pixel");
    if (found % 2 == 0) begin
      saturating[found] = saturating[0];
      found++;
    end
    count = found * lanes;
    for (int index = 0; index < count; index++) begin
      queue_case_pixel(saturating[index % found], index == count - 1);
      expect_case_pixel(saturating[index % found], index == count - 1);
    end
    groups_expected += count / lanes;

    wait_beats(beat_total, 12 * GROUP_CYCLES);
    set_enable(1'b0);
    wait_results(expect_total, 4 * GROUP_CYCLES);
    wait_idle(1000);
    check_counters();
    check_status(STATUS_IDLE, '1);
  endtask

  task automatic test_partial();
    int line;
    int waiting;
    setup_case("partial");
    prime_and_enable();
    ready_mode = READY_RANDOM;
    ready_percent = 50;

    // After line 1 the group of its last pixels must wait for the next line
    line = case_line_end(1);
    waiting = ((line / BANDS) / lanes) * lanes;
    queue_case_beats(0, line);
    expect_case_results(0, waiting);
    wait_results(expect_total, 3 * GROUP_CYCLES);
    repeat (GROUP_CYCLES / 3) @(posedge clk);
    check_reg(ADDR_GROUPS, 32'(waiting / lanes));
    queue_case_beats(line, case_beats - line);
    expect_case_results(waiting, case_results - waiting);
    wait_beats(beat_total, 4 * GROUP_CYCLES);
    set_enable(1'b0);
    wait_results(expect_total, 6 * GROUP_CYCLES);
    wait_idle(1000);
    check_counters();
  endtask

  task automatic coef_write(int word, logic high, logic [31:0] data);
    write_reg(ADDR_COEF + 16'(8 * word + (high ? 4 : 0)), data);
  endtask

  task automatic coef_check(int word, logic [63:0] value);
    check_reg(ADDR_COEF + 16'(8 * word), value[31:0]);
    check_reg(ADDR_COEF + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic test_coef_halves();
    logic [31:0] low [8];
    logic [31:0] high [8];
    int          spread [8];
    logic [15:0] error_address [14];
    int unsigned id;
    foreach (low[index]) begin
      low[index] = random_word();
      high[index] = random_word();
    end

    // Staging: low then high stores both halves
    coef_write(10, 1'b0, low[0]);
    coef_write(10, 1'b1, high[0]);
    coef_check(10, {high[0], low[0]});

    // High first takes the older staged low half
    coef_write(11, 1'b1, high[1]);
    coef_check(11, {high[1], low[0]});

    // A low write alone leaves memory unchanged, and the staged half goes with any later high write
    coef_write(12, 1'b0, low[2]);
    coef_write(12, 1'b1, high[2]);
    coef_write(12, 1'b0, low[3]);
    coef_check(12, {high[2], low[2]});
    coef_write(13, 1'b1, high[3]);
    coef_check(13, {high[3], low[3]});
    coef_check(12, {high[2], low[2]});
    coef_write(12, 1'b1, high[4]);
    coef_check(12, {high[4], low[3]});

    // Reads leave the staging register alone
    coef_write(14, 1'b0, low[5]);
    coef_check(12, {high[4], low[3]});
    coef_write(14, 1'b1, high[5]);
    coef_check(14, {high[5], low[5]});

    // Words in every macro and at the address ends
    spread = '{0, 511, 512, 1023, 1536, 2047, 2048, COEF_WORDS - 1};
    foreach (spread[index]) begin
      coef_write(spread[index], 1'b0, low[index] ^ 32'(spread[index]));
      coef_write(spread[index], 1'b1, high[index] ^ 32'(spread[index]));
    end
    foreach (spread[index]) coef_check(spread[index], {high[index] ^ 32'(spread[index]), low[index] ^ 32'(spread[index])});

    // Means: 16 bits, upper bits read 0
    for (int word = 0; word < MEAN_WORDS; word += 17) write_reg(ADDR_MEAN + 16'(4 * word), {16'hFFFF, 16'(word * 251 + 7)});
    write_reg(ADDR_MEAN + 16'(4 * 254), 32'hFFFF_5AA5);
    for (int word = 0; word < MEAN_WORDS; word += 17) check_reg(ADDR_MEAN + 16'(4 * word), {16'h0, 16'(word * 251 + 7)});
    check_reg(ADDR_MEAN + 16'(4 * 254), 32'h0000_5AA5);

    // Reserved bits
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_SHIFT, 32'hFFFF_FFFF);
    check_reg(ADDR_SHIFT, MASK_SHIFT);
    write_reg(ADDR_SHIFT, ~MASK_SHIFT);
    check_reg(ADDR_SHIFT, 32'h0);
    write_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(ADDR_THRESHOLD, 32'h8001_7FFE);
    check_reg(ADDR_THRESHOLD, 32'h8001_7FFE);
    write_reg(ADDR_MEAN_BANK, 32'hFFFF_FFFE);
    check_reg(ADDR_MEAN_BANK, 32'h0);
    write_reg(ADDR_MEAN_BANK, 32'hFFFF_FFFF);
    check_reg(ADDR_MEAN_BANK, 32'h1);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(STATUS_IDLE, '1);
    write_reg(ADDR_SHIFT, 32'h0000_2A15);
    check_reg(ADDR_SHIFT, 32'h0000_2A15);

    // Read-only registers keep their values
    write_reg(ADDR_DROPPED, 32'hFFFF_FFFF, RESP_ANY);
    write_reg(ADDR_GROUPS, 32'hFFFF_FFFF, RESP_ANY);
    write_reg(ADDR_RESULTS, 32'hFFFF_FFFF, RESP_ANY);
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFF, RESP_ANY);
    check_counters();
    check_reg(ADDR_CONFIG, 32'(LANES_EXPECTED));

    // Sizes other than a word end with ERROR and have no effect
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_post(1'b1, ADDR_CTRL, 32'h1, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b1, ADDR_THRESHOLD, 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b1, ADDR_MEAN + 16'(4 * 254), 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b1, ADDR_COEF + 16'(8 * 14), 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b1, ADDR_COEF + 16'(8 * 14 + 4), 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b0, ADDR_THRESHOLD, 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
      ahb_post(1'b0, ADDR_STATUS, 32'h0, RESP_ERROR, '0, '0, 3'(size), 1'b1, id);
    end
    check_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_THRESHOLD, 32'h8001_7FFE);
    check_reg(ADDR_MEAN + 16'(4 * 254), 32'h0000_5AA5);
    coef_check(14, {high[5], low[5]});

    // Unmapped addresses end with ERROR and have no effect
    error_address = '{16'h0024, 16'h0028, 16'h003C, 16'h0100, 16'h0FFC, 16'h1400, 16'h1800, 16'h2000, 16'h4000,
                      16'h7FFC, 16'hD000, 16'hD004, 16'hE000, 16'hFFFC};
    foreach (error_address[index]) begin
      ahb_post(1'b1, error_address[index], 32'hFFFF_FFFF, RESP_ERROR, '0, '0, 3'd2, 1'b1, id);
      ahb_post(1'b0, error_address[index], 32'h0, RESP_ERROR, '0, '0, 3'd2, 1'b1, id);
    end
    check_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_SHIFT, 32'h0000_2A15);
    check_reg(ADDR_THRESHOLD, 32'h8001_7FFE);
    check_reg(ADDR_MEAN_BANK, 32'h1);
    check_status(STATUS_IDLE, '1);
    coef_check(0, {high[0], low[0]});
    coef_check(COEF_WORDS - 1, {high[7] ^ 32'(COEF_WORDS - 1), low[7] ^ 32'(COEF_WORDS - 1)});
    check_reg(ADDR_MEAN, {16'h0, 16'd7});

    // Transfers addressed to another slave are ignored
    ahb_post(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY, '0, '0, 3'd2, 1'b0, id);
    ahb_post(1'b1, ADDR_THRESHOLD, 32'h0, RESP_OKAY, '0, '0, 3'd2, 1'b0, id);
    ahb_post(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, '0, '0, 3'd2, 1'b0, id);
    ahb_post(1'b0, ADDR_THRESHOLD, 32'h0, RESP_OKAY, '0, '0, 3'd2, 1'b0, id);
    check_reg(ADDR_CTRL, 32'h0);
    check_reg(ADDR_THRESHOLD, 32'h8001_7FFE);

    // ERROR followed at once by a write and a read
    ahb_post(1'b0, 16'h0030, 32'h0, RESP_ERROR, '0, '0, 3'd2, 1'b1, id);
    write_reg(ADDR_THRESHOLD, 32'h1357_9BDF);
    ahb_post(1'b1, 16'h0030, 32'h0, RESP_ERROR, '0, '0, 3'd2, 1'b1, id);
    check_reg(ADDR_THRESHOLD, 32'h1357_9BDF);

    // Enable and disable at a line boundary, back to idle
    for (int band = 0; band < BANDS; band++) queue_beat(band == BANDS - 1, 16'(band));
    wait_beats(beat_total, 4 * BANDS);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    enable_shadow = 1'b1;
    check_reg(ADDR_CTRL, 32'h1);
    check_status(32'h0, STATUS_IDLE);
    set_enable(1'b0);
    wait_idle(200);
    check_counters();
    ahb_sync();
  endtask

  // Main

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", case_root)) begin
      trace_file = {case_root, "/workload/trace.txt"};
    end
    void'($value$plusargs("trace_file=%s", trace_file));
    trace_record = $test$plusargs("trace_record");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) random_state = 32'h1;
    $timeformat(-9, 1, " ns", 12);
    foreach (coef_known[word]) coef_known[word] = 1'b0;
    foreach (mean_known[word]) mean_known[word] = 1'b0;
    $display("asd_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    fork
      begin
        #(1_200_000.0);
        fail("watchdog: run did not finish");
      end
    join_none

    power_on();
    if (test_name == "workload") test_workload();
    else if (test_name == "line_rate") test_line_rate();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_ahb") test_reset_ahb();
    else if (test_name == "reset_both") test_reset_both();
    else if (test_name == "disable") test_disable();
    else if (test_name == "config_busy") test_config_busy();
    else if (test_name == "clip") test_clip();
    else if (test_name == "coef_halves") test_coef_halves();
    else if (test_name == "framing") test_framing();
    else if (test_name == "partial") test_partial();
    else fail($sformatf("unknown test %s", test_name));

    // Nothing more may arrive
    ahb_sync();
    repeat (300) @(posedge clk);
    if (result_count != expect_total) fail($sformatf("%0d of %0d results received", result_count, expect_total));
    if (pixel_read_probes::attached > 0 && result_count > 0 && pixel_read_cycles == 0)
      fail("results arrived, but the probes saw no pixel-buffer read");
    $display("asd_tb: %0d results checked, %0d AHB transfers, %0d clk cycles", result_count, ahb_completed,
             clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
