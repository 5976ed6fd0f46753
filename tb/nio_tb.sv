`timescale 1ns/1ps

module nio_tb;

  import nio_pkg::*;
  import nio_model_pkg::*;
  import nio_tb_pkg::*;

  typedef struct {
    logic [26:0] rx_slip;
    logic [26:0] tx_slip;
    logic        rx_dbi;
    logic        tx_dbi;
    logic [1:0]  train_mode;
    logic        wcap;
    logic [63:0] pattern;
    logic [44:0] rx_dly;
    logic [44:0] tx_dly;
  } settings_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic wstb_clk = 1'b0;
  logic rden_clk = 1'b0;
  logic ahb_clk = 1'b0;
  // The pins start high and fall just after time zero, so that the falling
  // edge clears the reset synchronizers before the first clock edge also in
  // a netlist that starts from random flop states.
  logic core_rst_n = 1'b1;
  logic wstb_rst_n = 1'b1;
  logic rden_rst_n = 1'b1;
  logic ahb_rst_n = 1'b1;
  logic [3:0] reset_levels = 4'b0000;
  event reset_change;

  initial begin
    #0.010;
    -> reset_change;
  end
  bit wstb_running = 1'b1;
  bit rden_running = 1'b1;
  real core_period = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.113;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // a stopped strobe clock rests low
  initial begin
    #0.371;
    forever begin
      #1.1111;
      wstb_clk = wstb_running ? ~wstb_clk : 1'b0;
    end
  end

  initial begin
    #0.829;
    forever begin
      #1.1111;
      rden_clk = rden_running ? ~rden_clk : 1'b0;
    end
  end

  initial begin
    #1.297;
    forever #2.0 ahb_clk = ~ahb_clk;
  end

  // Reset and test pins change only in these processes, because the design
  // does not see a pin written from class code until something else wakes
  // its logic.
  always @(reset_change) begin
    core_rst_n = reset_levels[0];
    wstb_rst_n = reset_levels[1];
    rden_rst_n = reset_levels[2];
    ahb_rst_n = reset_levels[3];
  end

  logic test_mode = 1'b0;
  bit test_level = 1'b0;
  event test_change;

  always @(test_change) begin
    test_mode = test_level;
  end

  // test_mode may change only while all four resets are asserted, and they
  // stay asserted for two cycles of every running clock before and after.
  wire all_resets = !core_rst_n && !wstb_rst_n && !rden_rst_n && !ahb_rst_n;
  string clock_names [4] = '{"core_clk", "wstb_clk", "rden_clk", "ahb_clk"};
  int reset_edges [4] = '{0, 0, 0, 0};
  int mode_edges [4] = '{1000, 1000, 1000, 1000};
  logic mode_seen = 1'b0;

  function automatic void count_edge(int clock);
    reset_edges[clock] = all_resets ? reset_edges[clock] + 1 : 0;
    mode_edges[clock] = mode_edges[clock] < 1000 ? mode_edges[clock] + 1 : 1000;
  endfunction

  function automatic bit clock_running(int clock);
    return clock == 1 ? wstb_running : clock == 2 ? rden_running : 1'b1;
  endfunction

  always @(posedge core_clk) count_edge(0);
  always @(posedge wstb_clk) count_edge(1);
  always @(posedge rden_clk) count_edge(2);
  always @(posedge ahb_clk) count_edge(3);

  always @(test_mode) begin
    if (test_mode !== mode_seen) begin
      if (!all_resets) begin
        fail($sformatf("test_mode changed to %b with resets core %b wstb %b rden %b ahb %b", test_mode,
                       core_rst_n, wstb_rst_n, rden_rst_n, ahb_rst_n));
      end else begin
        for (int clock = 0; clock < 4; clock++) begin
          if (clock_running(clock) && reset_edges[clock] < 2) begin
            fail($sformatf("test_mode changed %0d %s cycles after all resets were asserted", reset_edges[clock],
                           clock_names[clock]));
          end
        end
      end
      mode_seen = test_mode;
      mode_edges = '{0, 0, 0, 0};
    end
  end

  always @(posedge core_rst_n or posedge wstb_rst_n or posedge rden_rst_n or posedge ahb_rst_n) begin
    for (int clock = 0; clock < 4; clock++) begin
      if (clock_running(clock) && mode_edges[clock] < 2) begin
        fail($sformatf("reset released %0d %s cycles after test_mode changed", mode_edges[clock],
                       clock_names[clock]));
      end
    end
  end

  // Core reset per level for the reset skew check, whose wrapper forces the
  // core reset of each level from these (0 slices, 1 u_io, 2 the top's own
  // synchronizers). While forced, a set bit holds that level in reset and a
  // clear bit holds it released, whatever the die pin does.
  logic [2:0] levels_held = 3'b000;
  bit levels_forced = 1'b0;
  bit levels_wrapped = 1'b0;
  event levels_change;

  // no page-buffer port moves while the slices are held in reset
  int slices_reset_cycles = 0;

  always @(negedge core_clk) begin
    slices_reset_cycles = (core_rst_n && !levels_held[0]) ? 0 : slices_reset_cycles + 1;
    for (int plane = 0; plane < 4; plane++) begin
      if (u_page0.checking && slices_reset_cycles >= 2 && (pb_rd_en[plane] || pb_wr_en[plane])) begin
        fail($sformatf("plane %0d: page-buffer port driven while the slices are in core reset", plane));
      end
    end
  end

  // ports
  logic scan_en = 1'b0;
  logic [DIE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [DIE_SCAN_CHAINS-1:0] scan_out;
  logic [63:0] phy_wr_data;
  logic [7:0] phy_wr_dbi;
  logic phy_wr_valid;
  logic phy_rd_en;
  logic [63:0] phy_rd_data;
  logic [7:0] phy_rd_dbi;
  logic phy_rd_valid;
  logic [44:0] phy_wr_dly;
  logic [44:0] phy_rd_dly;
  logic [11:0] pb_addr [4];
  logic pb_rd_en [4];
  logic pb_wr_en [4];
  logic [63:0] pb_wr_data [4];
  logic [7:0] pb_wr_be [4];
  logic [63:0] pb_rd_data [4];
  logic pb_rd_valid [4];
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  nio_top dut (
    .core_clk      (core_clk),
    .wstb_clk      (wstb_clk),
    .rden_clk      (rden_clk),
    .ahb_clk       (ahb_clk),
    .core_rst_n    (core_rst_n),
    .wstb_rst_n    (wstb_rst_n),
    .rden_rst_n    (rden_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .phy_wr_data   (phy_wr_data),
    .phy_wr_dbi    (phy_wr_dbi),
    .phy_wr_valid  (phy_wr_valid),
    .phy_rd_en     (phy_rd_en),
    .phy_rd_data   (phy_rd_data),
    .phy_rd_dbi    (phy_rd_dbi),
    .phy_rd_valid  (phy_rd_valid),
    .phy_wr_dly    (phy_wr_dly),
    .phy_rd_dly    (phy_rd_dly),
    .pb0_addr      (pb_addr[0]),
    .pb0_rd_en     (pb_rd_en[0]),
    .pb0_wr_en     (pb_wr_en[0]),
    .pb0_wr_data   (pb_wr_data[0]),
    .pb0_wr_be     (pb_wr_be[0]),
    .pb0_rd_data   (pb_rd_data[0]),
    .pb0_rd_valid  (pb_rd_valid[0]),
    .pb1_addr      (pb_addr[1]),
    .pb1_rd_en     (pb_rd_en[1]),
    .pb1_wr_en     (pb_wr_en[1]),
    .pb1_wr_data   (pb_wr_data[1]),
    .pb1_wr_be     (pb_wr_be[1]),
    .pb1_rd_data   (pb_rd_data[1]),
    .pb1_rd_valid  (pb_rd_valid[1]),
    .pb2_addr      (pb_addr[2]),
    .pb2_rd_en     (pb_rd_en[2]),
    .pb2_wr_en     (pb_wr_en[2]),
    .pb2_wr_data   (pb_wr_data[2]),
    .pb2_wr_be     (pb_wr_be[2]),
    .pb2_rd_data   (pb_rd_data[2]),
    .pb2_rd_valid  (pb_rd_valid[2]),
    .pb3_addr      (pb_addr[3]),
    .pb3_rd_en     (pb_rd_en[3]),
    .pb3_wr_en     (pb_wr_en[3]),
    .pb3_wr_data   (pb_wr_data[3]),
    .pb3_wr_be     (pb_wr_be[3]),
    .pb3_rd_data   (pb_rd_data[3]),
    .pb3_rd_valid  (pb_rd_valid[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  nio_tb_phy u_phy (
    .wstb_clk     (wstb_clk),
    .rden_clk     (rden_clk),
    .rden_rst_n   (rden_rst_n),
    .phy_wr_data  (phy_wr_data),
    .phy_wr_dbi   (phy_wr_dbi),
    .phy_wr_valid (phy_wr_valid),
    .phy_rd_en    (phy_rd_en),
    .phy_rd_data  (phy_rd_data),
    .phy_rd_dbi   (phy_rd_dbi),
    .phy_rd_valid (phy_rd_valid)
  );

  nio_tb_ahb u_ahb (
    .ahb_clk   (ahb_clk),
    .ahb_rst_n (ahb_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  nio_tb_page_buffer #(.PLANE(0)) u_page0 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .addr     (pb_addr[0]),
    .rd_en    (pb_rd_en[0]),
    .wr_en    (pb_wr_en[0]),
    .wr_data  (pb_wr_data[0]),
    .wr_be    (pb_wr_be[0]),
    .rd_data  (pb_rd_data[0]),
    .rd_valid (pb_rd_valid[0])
  );

  nio_tb_page_buffer #(.PLANE(1)) u_page1 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .addr     (pb_addr[1]),
    .rd_en    (pb_rd_en[1]),
    .wr_en    (pb_wr_en[1]),
    .wr_data  (pb_wr_data[1]),
    .wr_be    (pb_wr_be[1]),
    .rd_data  (pb_rd_data[1]),
    .rd_valid (pb_rd_valid[1])
  );

  nio_tb_page_buffer #(.PLANE(2)) u_page2 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .addr     (pb_addr[2]),
    .rd_en    (pb_rd_en[2]),
    .wr_en    (pb_wr_en[2]),
    .wr_data  (pb_wr_data[2]),
    .wr_be    (pb_wr_be[2]),
    .rd_data  (pb_rd_data[2]),
    .rd_valid (pb_rd_valid[2])
  );

  nio_tb_page_buffer #(.PLANE(3)) u_page3 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .addr     (pb_addr[3]),
    .rd_en    (pb_rd_en[3]),
    .wr_en    (pb_wr_en[3]),
    .wr_data  (pb_wr_data[3]),
    .wr_be    (pb_wr_be[3]),
    .rd_data  (pb_rd_data[3]),
    .rd_valid (pb_rd_valid[3])
  );

  // reference state
  page_model expected [4];
  settings_t programmed;
  bit solid[$];
  string test_name;

  // host side of the bench; class methods keep Verilator from inlining every call
  class host;

    // page-buffer back door
    function automatic logic [63:0] page_word(int plane, int address);
      case (plane)
        0: return u_page0.memory[address];
        1: return u_page1.memory[address];
        2: return u_page2.memory[address];
        default: return u_page3.memory[address];
      endcase
    endfunction

    function automatic void set_page_word(int plane, int address, logic [63:0] value);
      case (plane)
        0: u_page0.memory[address] = value;
        1: u_page1.memory[address] = value;
        2: u_page2.memory[address] = value;
        default: u_page3.memory[address] = value;
      endcase
    endfunction

    function automatic void set_expect_idle(int plane, bit value);
      case (plane)
        0: u_page0.expect_idle = value;
        1: u_page1.expect_idle = value;
        2: u_page2.expect_idle = value;
        default: u_page3.expect_idle = value;
      endcase
    endfunction

    function automatic longint idle_cycles(int plane);
      case (plane)
        0: return u_page0.cycle - u_page0.last_activity;
        1: return u_page1.cycle - u_page1.last_activity;
        2: return u_page2.cycle - u_page2.last_activity;
        default: return u_page3.cycle - u_page3.last_activity;
      endcase
    endfunction

    function automatic int page_reads(int plane);
      case (plane)
        0: return u_page0.read_count;
        1: return u_page1.read_count;
        2: return u_page2.read_count;
        default: return u_page3.read_count;
      endcase
    endfunction

    function automatic void load_page(int plane);
      for (int address = 0; address < PHYS_WORDS; address++) begin
        set_page_word(plane, address, expected[plane].physical_word(address));
      end
    endfunction

    task automatic set_reset(int which, bit level);
      reset_levels[which] = level;
      -> reset_change;
    endtask

    task automatic set_test_mode(bit level);
      test_level = level;
      -> test_change;
    endtask

    function automatic void set_checking(bit value);
      u_phy.checking = value;
      u_ahb.checking = value;
      u_page0.checking = value;
      u_page1.checking = value;
      u_page2.checking = value;
      u_page3.checking = value;
    endfunction

    function automatic void all_idle(bit value);
      for (int plane = 0; plane < 4; plane++) begin
        set_expect_idle(plane, value);
      end
    endfunction

    // page contents against the model
    function automatic int compare_page(int plane, string what);
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int address = 0; address < PHYS_WORDS; address++) begin
        if (page_word(plane, address) !== expected[plane].physical_word(address)) begin
          mismatches++;
          if (first < 0) begin
            first = address;
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("%s: plane %0d page word %0d is %016h, expected %016h (%0d words differ)", what, plane, first,
                       page_word(plane, first), expected[plane].physical_word(first), mismatches));
      end
      return mismatches;
    endfunction

    // logical words of a write that reached the page buffer intact
    function automatic int count_written(int plane, int start, word_t words[$]);
      int correct;
      correct = 0;
      foreach (words[index]) begin
        bit good;
        good = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          int physical;
          logic [63:0] actual;
          physical = expected[plane].map.physical(8 * (start + index) + lane);
          actual = page_word(plane, physical / 8);
          if (actual[8 * (physical % 8) +: 8] !== words[index][8 * lane +: 8]) begin
            good = 1'b0;
          end
        end
        correct += int'(good);
      end
      return correct;
    endfunction

    function automatic int compare_words(string what, word_t actual[$], word_t wanted[$]);
      int correct;
      int mismatches;
      int first;
      correct = 0;
      mismatches = 0;
      first = 0;
      if (actual.size() != wanted.size()) begin
        fail($sformatf("%s: %0d words, expected %0d", what, actual.size(), wanted.size()));
      end
      foreach (wanted[index]) begin
        if (index < actual.size() && actual[index] === wanted[index]) begin
          correct++;
        end else if (index < actual.size()) begin
          mismatches++;
          if (mismatches == 1) begin
            first = index;
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("%s: word %0d is %016h, expected %016h (%0d of %0d words wrong)", what, first, actual[first],
                       wanted[first], mismatches, wanted.size()));
      end
      return correct;
    endfunction

    function automatic void random_words(int count, ref word_t words[$]);
      words.delete();
      repeat (count) words.push_back({$urandom, $urandom});
    endfunction

    function automatic void enable_pattern(int count, int max_gap, ref bit pattern[$]);
      pattern.delete();
      while (count > 0) begin
        int run;
        run = (max_gap == 0) ? count : $urandom_range(40, 1);
        if (run > count) begin
          run = count;
        end
        repeat (run) pattern.push_back(1'b1);
        count -= run;
        if (count > 0) begin
          repeat ($urandom_range(max_gap, 1)) pattern.push_back(1'b0);
        end
      end
    endfunction

    // register access
    task automatic reg_write(logic [11:0] address, logic [31:0] value);
      u_ahb.write(address, value);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
      u_ahb.read(address, value);
    endtask

    task automatic ahb_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      u_ahb.access(write, address, size, wdata, rdata, error);
    endtask

    task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata);
      u_ahb.expect_error(write, address, size, wdata);
    endtask

    task automatic phy_send(word_t words[$], bit pattern[$]);
      u_phy.send(words, pattern);
    endtask

    task automatic phy_receive(bit pattern[$], output word_t data[$], output int latency);
      u_phy.receive(pattern, data, latency);
    endtask

    task automatic expect_reg(logic [11:0] address, logic [31:0] wanted, string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== wanted) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, wanted));
      end
    endtask

    task automatic wait_status(int field, bit value, real limit_ns, string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[field] === value) begin
          return;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: STATUS[%0d] stayed %b for %0.0f ns (STATUS %08h)", what, field, !value, limit_ns, status));
          return;
        end
      end
    endtask

    task automatic expect_status(logic [31:0] mask, logic [31:0] wanted, string what);
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if ((value & mask) !== wanted) begin
        fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, wanted, mask));
      end
    endtask

    // ERRORS[4] as the AHB master has seen the refusals
    task automatic check_errors(logic [3:0] wanted, string what);
      logic [31:0] value;
      logic [31:0] full;
      full = {27'd0, u_ahb.refused_flag, wanted};
      reg_read(REG_ERRORS, value);
      if (value !== full) begin
        fail($sformatf("%s: ERRORS %08h, expected %08h", what, value, full));
      end
    endtask

    task automatic clear_errors();
      reg_write(REG_ERRORS, 32'h1F);
      check_errors(4'b0000, "ERRORS after clearing");
    endtask

    // commands
    task automatic command(logic [1:0] op, int plane, bit chain, int start, int count);
      wait_status(STATUS_CMD_FULL, 1'b0, 20000.0, "CMD_FULL before a command");
      if (op != OP_END) begin
        set_expect_idle(plane, 1'b0);
      end
      reg_write(REG_CMD, command_word(op, plane, chain, start, count));
    endtask

    task automatic wait_taken();
      wait_status(STATUS_CMD_FULL, 1'b0, 20000.0, "command taken");
    endtask

    // ready after a new read, looked for after a fall or 200 ns
    task automatic wait_read_ready();
      logic [31:0] status;
      realtime start;
      start = $realtime;
      wait_taken();
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_READ_READY] || $realtime - start > 200.0) begin
          break;
        end
      end
      wait_status(STATUS_READ_READY, 1'b1, 20000.0, "read ready");
    endtask

    // every page-buffer port quiet for a while
    task automatic wait_quiet(int cycles, real limit_ns, string what);
      realtime start;
      start = $realtime;
      forever begin
        bit quiet;
        @(negedge core_clk);
        quiet = 1'b1;
        for (int plane = 0; plane < 4; plane++) begin
          if (idle_cycles(plane) < cycles) begin
            quiet = 1'b0;
          end
        end
        if (quiet) begin
          return;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: page buffer still busy after %0.0f ns", what, limit_ns));
          return;
        end
      end
    endtask

    // the page buffer reaches the model's contents, then stays quiet
    task automatic wait_page(int plane, string what);
      realtime start;
      start = $realtime;
      while (!page_matches(plane, expected[plane], 0, PHYS_WORDS - 1) && $realtime - start < 20000.0) begin
        repeat (16) @(negedge core_clk);
      end
      wait_quiet(64, 20000.0, what);
      void'(compare_page(plane, what));
    endtask

    task automatic after_burst_margin();
      repeat (2) @(negedge wstb_clk);
    endtask

    // settings
    task automatic program_settings(settings_t settings);
      logic [31:0] io_cfg;
      programmed = settings;
      io_cfg = {27'd0, settings.wcap, settings.train_mode, settings.tx_dbi, settings.rx_dbi};
      reg_write(REG_TX_SLIP, {5'd0, settings.tx_slip});
      reg_write(REG_RX_SLIP, {5'd0, settings.rx_slip});
      reg_write(REG_IO_CFG, io_cfg);
      reg_write(REG_TRAIN_PAT_LO, settings.pattern[31:0]);
      reg_write(REG_TRAIN_PAT_HI, settings.pattern[63:32]);
      reg_write(REG_RX_DLY_LO, {2'd0, settings.rx_dly[29:0]});
      reg_write(REG_RX_DLY_HI, {17'd0, settings.rx_dly[44:30]});
      reg_write(REG_TX_DLY_LO, {2'd0, settings.tx_dly[29:0]});
      reg_write(REG_TX_DLY_HI, {17'd0, settings.tx_dly[44:30]});
    endtask

    function automatic void write_side_follows();
      u_phy.rx_slip = programmed.rx_slip;
      u_phy.rx_dbi = programmed.rx_dbi;
    endfunction

    function automatic void read_side_follows();
      u_phy.tx_slip = programmed.tx_slip;
      u_phy.tx_dbi = programmed.tx_dbi;
    endfunction

    task automatic wait_update_done(string what);
      logic [31:0] value;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_UPDATE, value);
        if (!value[0]) begin
          break;
        end
        if ($realtime - start > 5000.0) begin
          fail($sformatf("%s: update still pending", what));
          break;
        end
      end
    endtask

    task automatic update(string what);
      reg_write(REG_UPDATE, 32'h1);
      wait_update_done(what);
      write_side_follows();
      read_side_follows();
      repeat (4) @(negedge rden_clk);
      if (phy_wr_dly !== programmed.rx_dly || phy_rd_dly !== programmed.tx_dly) begin
        fail($sformatf("%s: delay codes %012h %012h, expected %012h %012h", what, phy_wr_dly, phy_rd_dly,
                       programmed.rx_dly, programmed.tx_dly));
      end
    endtask

    function automatic settings_t random_settings(bit rx_dbi, bit tx_dbi);
      settings_t settings;
      settings.rx_slip = 27'($urandom);
      settings.tx_slip = 27'($urandom);
      settings.rx_dbi = rx_dbi;
      settings.tx_dbi = tx_dbi;
      settings.train_mode = 2'd0;
      settings.wcap = 1'b0;
      settings.pattern = {$urandom, $urandom};
      settings.rx_dly = {$urandom, $urandom};
      settings.tx_dly = {$urandom, $urandom};
      return settings;
    endfunction

    // maps
    function automatic void random_columns(int count, ref int columns[$]);
      int candidate;
      columns.delete();
      while (columns.size() < count) begin
        bit fresh;
        candidate = $urandom_range(PHYS_COLUMNS - 1, 0);
        fresh = 1'b1;
        foreach (columns[index]) begin
          if (columns[index] == candidate) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          columns.push_back(candidate);
        end
      end
      columns.sort();
    endfunction

    // ROM copies already in the model's page; load, then compare the status
    task automatic repair_loads(bit planes[4], string what);
      logic [31:0] status;
      int reads_before [4];
      for (int plane = 0; plane < 4; plane++) begin
        reads_before[plane] = page_reads(plane);
        if (planes[plane]) begin
          load_page(plane);
        end
      end
      for (int plane = 0; plane < 4; plane++) begin
        if (planes[plane]) begin
          command(OP_REPAIR, plane, 1'b0, 0, 1);
        end
      end
      wait_taken();
      for (int plane = 0; plane < 4; plane++) begin
        realtime start;
        start = $realtime;
        while (planes[plane] && page_reads(plane) < reads_before[plane] + MAP_COPIES) begin
          @(negedge core_clk);
          if ($realtime - start > 10000.0) begin
            fail($sformatf("%s: plane %0d read no repair map", what, plane));
            break;
          end
        end
      end
      wait_quiet(200, 20000.0, what);
      repeat (4) @(negedge ahb_clk);
      for (int plane = 0; plane < 4; plane++) begin
        if (planes[plane]) begin
          expected[plane].load_map();
        end
      end
      reg_read(REG_STATUS, status);
      for (int plane = 0; plane < 4; plane++) begin
        if (status[4 + plane] !== expected[plane].map.loaded || status[8 + plane] !== expected[plane].map.error) begin
          fail($sformatf("%s: plane %0d map loaded %b error %b, expected %b %b", what, plane, status[4 + plane],
                         status[8 + plane], expected[plane].map.loaded, expected[plane].map.error));
        end
      end
    endtask

    task automatic repair_load(int plane, string what);
      bit planes[4];
      planes = '{default: 1'b0};
      planes[plane] = 1'b1;
      repair_loads(planes, what);
    endtask

    // transfers
    task automatic read_transfer(int plane, int start, int count, int max_gap, string what, output int correct);
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      expected[plane].read_words(start, count, wanted);
      command(OP_READ, plane, 1'b0, start, count);
      wait_read_ready();
      enable_pattern(count, max_gap, pattern);
      phy_receive(pattern, actual, latency);
      if (latency != 3) begin
        fail($sformatf("%s: read latency %0d cycles", what, latency));
      end
      correct = compare_words(what, actual, wanted);
    endtask

    task automatic read_check(int plane, int start, int count, string what);
      int correct;
      read_transfer(plane, start, count, 0, what, correct);
    endtask

    task automatic write_transfer(int plane, int start, int count, int max_gap, string what);
      word_t words[$];
      bit pattern[$];
      random_words(count, words);
      enable_pattern(count, max_gap, pattern);
      command(OP_WRITE, plane, 1'b0, start, count);
      wait_taken();
      phy_send(words, pattern);
      expected[plane].write_words(start, words);
      wait_page(plane, what);
    endtask

    // The host stops after some words and ends the transfer. With quick set
    // the end is written as soon as the last word has gone to the PHY, so it
    // meets words still in the write FIFO. Every word sent must be committed.
    task automatic write_then_end(int plane, int start, int count, int sent, bit quick, string what);
      word_t words[$];
      random_words(sent, words);
      command(OP_WRITE, plane, 1'b0, start, count);
      wait_taken();
      phy_send(words, solid);
      if (quick) begin
        reg_write(REG_CMD, command_word(OP_END, plane, 1'b0, 0, 1));
      end else begin
        after_burst_margin();
        command(OP_END, plane, 1'b0, 0, 1);
      end
      expected[plane].write_words(start, words);
      wait_page(plane, what);
    endtask

    function automatic int random_start(int plane, int count);
      return $urandom_range(expected[plane].map.end_limit() - count, 0);
    endfunction

    // reset and common set-up
    task automatic reset_all();
      set_reset(0, 1'b0);
      set_reset(1, 1'b0);
      set_reset(2, 1'b0);
      set_reset(3, 1'b0);
      repeat (8) @(posedge ahb_clk);
      #0.7;
      set_reset(0, 1'b1);
      #1.3;
      set_reset(1, 1'b1);
      #0.9;
      set_reset(2, 1'b1);
      #1.1;
      set_reset(3, 1'b1);
      set_checking(1'b1);
      repeat (20) @(negedge wstb_clk);
      expect_reg(REG_ID, ID_VALUE, "ID after reset");
      expect_reg(REG_STATUS, 32'h0000_0000, "STATUS after reset");
      all_idle(1'b1);
    endtask

    task automatic setup(bit rx_dbi, bit tx_dbi);
      for (int plane = 0; plane < 4; plane++) begin
        expected[plane] = new();
        load_page(plane);
      end
      reset_all();
      program_settings(random_settings(rx_dbi, tx_dbi));
      update("first settings");
    endtask

    task automatic setup_maps(int counts[4]);
      bit planes[4];
      for (int plane = 0; plane < 4; plane++) begin
        int columns[$];
        planes[plane] = counts[plane] >= 0;
        if (planes[plane]) begin
          random_columns(counts[plane], columns);
          expected[plane].put_map(columns);
        end
      end
      repair_loads(planes, "map set-up");
    endtask

    // Sustained traffic: a write burst and a read burst, each chained over all
    // four planes with no idle cycle, while the page buffers fill and drain
    // the other cache halves.
    task automatic run_workload();
      int starts [4];
      int lengths [4];
      int offsets [4];
      int write_order [4];
      int read_order [4];
      word_t words[$];
      word_t segment[$];
      word_t actual[$];
      word_t wanted[$];
      bit pattern[$];
      int latency;
      int correct;
      int counts [4];
      int offset;
      real read_pct;
      real write_pct;

      setup(1'b1, 1'b1);
      counts = '{24, 31, 17, 40};
      setup_maps(counts);

      // plane 0 takes three segments, so a drained half comes back with a credit
      write_order = '{0, 1, 2, 3};
      read_order = '{2, 3, 0, 1};
      lengths = '{1500, 1024, 900, 672};
      starts[0] = expected[0].map.end_limit() - lengths[0];
      starts[1] = 0;
      starts[2] = 512;
      starts[3] = 301;

      // write
      random_words(4096, words);
      offset = 0;
      for (int index = 0; index < 4; index++) begin
        offsets[write_order[index]] = offset;
        offset += lengths[write_order[index]];
      end
      command(OP_WRITE, write_order[0], 1'b0, starts[write_order[0]], lengths[write_order[0]]);
      wait_taken();
      fork
        phy_send(words, solid);
        begin
          for (int index = 1; index < 4; index++) begin
            command(OP_WRITE, write_order[index], 1'b1, starts[write_order[index]], lengths[write_order[index]]);
          end
        end
      join
      correct = 0;
      for (int plane = 0; plane < 4; plane++) begin
        segment = words[offsets[plane] : offsets[plane] + lengths[plane] - 1];
        expected[plane].write_words(starts[plane], segment);
        wait_page(plane, "workload write");
        correct += count_written(plane, starts[plane], segment);
      end
      write_pct = $floor(10000.0 * correct / words.size()) / 100.0;

      // read back in another plane order
      wanted.delete();
      for (int index = 0; index < 4; index++) begin
        expected[read_order[index]].read_words(starts[read_order[index]], lengths[read_order[index]], segment);
        wanted = {wanted, segment};
      end
      command(OP_READ, read_order[0], 1'b0, starts[read_order[0]], lengths[read_order[0]]);
      wait_read_ready();
      enable_pattern(wanted.size(), 0, pattern);
      fork
        phy_receive(pattern, actual, latency);
        begin
          for (int index = 1; index < 4; index++) begin
            command(OP_READ, read_order[index], 1'b1, starts[read_order[index]], lengths[read_order[index]]);
          end
        end
      join
      correct = compare_words("workload read", actual, wanted);
      read_pct = $floor(10000.0 * correct / wanted.size()) / 100.0;
      if (latency != 3) begin
        fail($sformatf("workload read latency %0d cycles", latency));
      end
      check_errors(4'b0000, "workload");

      $display("FIGURE read_throughput_pct %0.2f", read_pct);
      $display("FIGURE write_throughput_pct %0.2f", write_pct);
      $display("FIGURE read_latency_cycles %0d", latency);
    endtask

    // maps for traffic: plane 0 random, plane 1 full, plane 2 none, plane 3
    // clustered with eight bad bytes in one word and bad columns at segment ends
    task automatic traffic_setup();
      int counts [4];
      int columns[$];
      setup($urandom_range(1, 0), $urandom_range(1, 0));
      counts = '{20, REPAIR_ENTRIES, -1, -1};
      setup_maps(counts);
      for (int lane = 0; lane < 8; lane++) begin
        columns.push_back(8 * 300 + lane);
      end
      columns.push_back(8 * 511 + 7);
      columns.push_back(8 * 512);
      columns.push_back(8 * 1700 + 3);
      columns.push_back(8 * 1700 + 4);
      expected[3].put_map(columns);
      repair_load(3, "clustered map");
    endtask

    // transfers ended early: retargets and write ends at awkward moments
    task automatic run_ends();
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      int latency;

      traffic_setup();

      // retarget to word 502, reading on past the segment end
      command(OP_READ, 0, 1'b0, 1200, 300);
      wait_read_ready();
      enable_pattern(40, 0, pattern);
      phy_receive(pattern, actual, latency);
      expected[0].read_words(1200, 40, wanted);
      void'(compare_words("read before retarget", actual, wanted));
      read_check(0, 502, 600, "retarget to word 502");
      check_errors(4'b0000, "retarget to word 502");

      // a read replaced while its first segment is still filling, on the same plane
      for (int delay = 0; delay < 12; delay++) begin
        command(OP_READ, 3, 1'b0, 413 + 37 * delay, 1000);
        repeat (3 * delay) @(negedge core_clk);
        read_check(3, 1500 + delay, 31, $sformatf("read retargeted %0d cycles into a fill", 3 * delay));
      end

      // a read stopped while page-buffer reads are out, then a new read on the same plane
      for (int step = 0; step < 8; step++) begin
        int reads_before;
        int reads_wanted;
        realtime start;
        string what;
        reads_wanted = (step < 4) ? 2 + 90 * step : 780 + 30 * step;
        what = $sformatf("read stopped after %0d page-buffer reads", reads_wanted);
        reads_before = page_reads(1);
        command(OP_READ, 1, 1'b0, 100 + 50 * step, 1500);
        start = $realtime;
        while (page_reads(1) < reads_before + reads_wanted && $realtime - start < 10000.0) begin
          @(negedge core_clk);
        end
        if (step % 2 == 1) begin
          command(OP_END, 1, 1'b0, 0, 1);
        end
        read_check(1, 1200 - 70 * step, 40, what);
      end

      // a read replaced while its fill is running, so that page-buffer reads of
      // one to four cycles are still out when the new read starts
      for (int step = 0; step < 16; step++) begin
        int reads_before;
        realtime start;
        reads_before = page_reads(1);
        command(OP_READ, 1, 1'b0, 40 * step, 1500);
        start = $realtime;
        while (page_reads(1) < reads_before + 5 + 7 * step && $realtime - start < 10000.0) begin
          @(negedge core_clk);
        end
        read_check(1, 1300 + 11 * step, 24, $sformatf("read replaced %0d page-buffer reads into its fill", 5 + 7 * step));
      end

      // write end with words still on their way, at every phase of the AHB clock
      for (int sent = 77; sent < 86; sent++) begin
        write_then_end(1, 300, 500, sent, 1'b1, $sformatf("write end after %0d words", sent));
      end
      write_then_end(2, 40, 100, 1, 1'b1, "write end after one word");
      for (int plane = 0; plane < 4; plane++) begin
        write_then_end(plane, 1700, 100, 0, 1'b0, $sformatf("plane %0d write end before any word", plane));
        wait_status(STATUS_ACTIVE, 1'b0, 2000.0, $sformatf("plane %0d write end before any word", plane));
      end
      // A write with a chained write queued behind it is replaced by a write
      // to a third plane. The first commits what it received, the queued one
      // ends with nothing, and the new one runs.
      for (int turn = 0; turn < 2; turn++) begin
        word_t sent[$];
        word_t fresh[$];
        int first;
        int second;
        int third;
        string what;
        first = turn;
        second = (turn + 1) % 4;
        third = (turn + 2) % 4;
        what = $sformatf("write on plane %0d with plane %0d queued, replaced by plane %0d", first, second, third);
        random_words(40 + 13 * turn, sent);
        random_words(60, fresh);
        command(OP_WRITE, first, 1'b0, 200, 400);
        command(OP_WRITE, second, 1'b1, 600, 300);
        wait_taken();
        phy_send(sent, solid);
        after_burst_margin();
        repeat (20 * turn) @(negedge core_clk);
        command(OP_WRITE, third, 1'b0, 900, 60);
        wait_taken();
        phy_send(fresh, solid);
        expected[first].write_words(200, sent);
        expected[third].write_words(900, fresh);
        wait_page(first, what);
        wait_page(third, what);
        void'(compare_page(second, what));
        wait_status(STATUS_ACTIVE, 1'b0, 4000.0, what);
      end
      write_then_end(0, 0, 1200, 512, 1'b1, "write end on a segment boundary");
      write_then_end(1, 1000, 1000, 700, 1'b0, "write end in the second segment");
      wait_quiet(100, 20000.0, "early ends");
      expect_status(32'h0000_000E, 32'h0, "early ends");
      check_errors(4'b0000, "early ends");
    endtask

    // Short bursts at scattered columns, partial transfers ended or retargeted,
    // chained pairs and reads straight after writes.
    task automatic run_random();
      word_t words[$];
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      int correct;

      traffic_setup();
      all_idle(1'b1);

      for (int step = 0; step < 22; step++) begin
        int plane;
        int count;
        int start;
        int kind;
        string what;
        plane = $urandom_range(3, 0);
        count = ($urandom_range(3, 0) == 0) ? $urandom_range(1600, 100) : $urandom_range(48, 1);
        start = random_start(plane, count);
        kind = $urandom_range(7, 0);
        if (count < 2 && (kind == 3 || kind == 4)) begin
          kind = 1;
        end
        what = $sformatf("random step %0d (kind %0d, plane %0d, word %0d, count %0d)", step, kind, plane, start, count);
        case (kind)
          0: begin
            read_transfer(plane, start, count, $urandom_range(1, 0) ? 3 : 0, what, correct);
          end
          1: begin
            write_transfer(plane, start, count, $urandom_range(1, 0) ? 2 : 0, what);
          end
          2: begin
            // partial read, then a read elsewhere with chain clear
            int taken;
            int next_plane;
            int next_count;
            taken = $urandom_range(count, 0);
            command(OP_READ, plane, 1'b0, start, count);
            if ($urandom_range(2, 0) == 0) begin
              // ended while the page buffer is still filling
              taken = 0;
            end else begin
              wait_read_ready();
            end
            enable_pattern(taken, 0, pattern);
            phy_receive(pattern, actual, latency);
            expected[plane].read_words(start, taken, wanted);
            void'(compare_words({what, " first part"}, actual, wanted));
            if ($urandom_range(1, 0)) begin
              command(OP_END, plane, 1'b0, 0, 1);
            end
            next_plane = $urandom_range(3, 0);
            next_count = $urandom_range(64, 1);
            read_check(next_plane, random_start(next_plane, next_count), next_count, {what, " after retarget"});
          end
          3: begin
            write_then_end(plane, start, count, $urandom_range(count - 1, 1), 1'b0, what);
          end
          4: begin
            // partial write, then a write elsewhere with chain clear
            int sent;
            int next_plane;
            int next_count;
            int next_start;
            word_t next_words[$];
            sent = $urandom_range(count - 1, 1);
            next_plane = $urandom_range(3, 0);
            next_count = $urandom_range(64, 1);
            next_start = random_start(next_plane, next_count);
            random_words(sent, words);
            random_words(next_count, next_words);
            command(OP_WRITE, plane, 1'b0, start, count);
            wait_taken();
            phy_send(words, solid);
            after_burst_margin();
            command(OP_WRITE, next_plane, 1'b0, next_start, next_count);
            wait_taken();
            phy_send(next_words, solid);
            expected[plane].write_words(start, words);
            expected[next_plane].write_words(next_start, next_words);
            wait_page(plane, what);
            wait_page(next_plane, what);
          end
          6: begin
            // two reads chained across planes, one burst with no gap
            int other;
            int first_count;
            int first_start;
            int next_count;
            int next_start;
            word_t part[$];
            other = (plane + $urandom_range(3, 1)) % 4;
            first_count = $urandom_range(700, 300);
            first_start = random_start(plane, first_count);
            next_count = $urandom_range(300, 1);
            next_start = random_start(other, next_count);
            expected[plane].read_words(first_start, first_count, wanted);
            expected[other].read_words(next_start, next_count, part);
            wanted = {wanted, part};
            command(OP_READ, plane, 1'b0, first_start, first_count);
            command(OP_READ, other, 1'b1, next_start, next_count);
            wait_read_ready();
            enable_pattern(first_count + next_count, 0, pattern);
            phy_receive(pattern, actual, latency);
            void'(compare_words({what, " chained reads"}, actual, wanted));
          end
          7: begin
            // two writes chained across planes, one burst with no gap
            int other;
            int next_count;
            int next_start;
            word_t part[$];
            other = (plane + $urandom_range(3, 1)) % 4;
            next_count = $urandom_range(300, 1);
            next_start = random_start(other, next_count);
            random_words(count, words);
            random_words(next_count, part);
            command(OP_WRITE, plane, 1'b0, start, count);
            command(OP_WRITE, other, 1'b1, next_start, next_count);
            wait_taken();
            phy_send({words, part}, solid);
            expected[plane].write_words(start, words);
            expected[other].write_words(next_start, part);
            wait_page(plane, what);
            wait_page(other, what);
          end
          default: begin
            // read straight after a write of the same words
            random_words(count, words);
            command(OP_WRITE, plane, 1'b0, start, count);
            wait_taken();
            phy_send(words, solid);
            after_burst_margin();
            expected[plane].write_words(start, words);
            read_check(plane, start, count, {what, " read after write"});
            wait_page(plane, what);
          end
        endcase
        wait_quiet(100, 20000.0, what);
        all_idle(1'b1);
        expect_status(32'h0000_000E, 32'h0, what);
      end
      check_errors(4'b0000, "random traffic");
    endtask

    // One domain reset at a time in mid-traffic, each followed by an access in
    // the first cycle after release.
    task automatic run_resets();
      int counts [4];
      word_t words[$];
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      logic [31:0] value;
      bit error;
      settings_t trained;

      setup(1'b1, 1'b1);
      counts = '{12, 9, 21, 5};
      setup_maps(counts);
      trained = programmed;

      // AHB reset during a write burst with trained slips
      begin
        random_words(700, words);
        command(OP_WRITE, 0, 1'b0, 200, 700);
        wait_taken();
        fork
          phy_send(words, solid);
          begin
            repeat (200) @(negedge wstb_clk);
            #0.37;
            set_reset(3, 1'b0);
            repeat (6) @(posedge ahb_clk);
            #0.3;
            set_reset(3, 1'b1);
            ahb_access(1'b1, REG_TRAIN_PAT_LO, 3'd2, 32'h5A5A_C3C3, value, error);
            if (error) begin
              fail("first AHB access after AHB reset got ERROR");
            end
            expect_reg(REG_TRAIN_PAT_LO, 32'h5A5A_C3C3, "write in the first cycle after AHB reset");
            expect_reg(REG_ID, ID_VALUE, "ID after AHB reset");
            expect_reg(REG_TX_SLIP, {5'd0, trained.tx_slip}, "TX_SLIP after AHB reset");
            expect_reg(REG_RX_SLIP, {5'd0, trained.rx_slip}, "RX_SLIP after AHB reset");
            expect_reg(REG_IO_CFG, 32'h3, "IO_CFG after AHB reset");
            expect_reg(REG_TRAIN_PAT_HI, trained.pattern[63:32], "TRAIN_PAT_HI after AHB reset");
            expect_reg(REG_RX_DLY_LO, {2'd0, trained.rx_dly[29:0]}, "RX_DLY_LO after AHB reset");
            reg_read(REG_STATUS, value);
            if (!value[STATUS_ACTIVE]) begin
              fail("AHB reset: the write transfer no longer shows active");
            end
          end
        join
        expected[0].write_words(200, words);
        wait_page(0, "AHB reset during a write");
        if (phy_wr_dly !== trained.rx_dly || phy_rd_dly !== trained.tx_dly) begin
          fail("AHB reset changed the delay codes");
        end
        read_check(0, 180, 300, "read with shadows kept over AHB reset");

        // AHB reset in the first cycle of an ERROR response, just before the master samples it
        fork
          u_ahb.access(1'b0, 12'h044, 3'd2, 32'h0, value, error);
          begin
            wait (u_ahb.program_running);
            @(posedge ahb_clk);
            #1.5;
            set_reset(3, 1'b0);
          end
        join
        repeat (3) @(posedge ahb_clk);
        #0.3;
        set_reset(3, 1'b1);
        expect_reg(REG_ID, ID_VALUE, "ID after AHB reset in an ERROR response");

        // the update handshake still works, with only the AHB side reset
        trained.rx_dly = {$urandom, $urandom};
        trained.tx_dly = {$urandom, $urandom};
        program_settings(trained);
        update("update after AHB reset");
        check_errors(4'b0000, "AHB reset");
      end

      // core reset during a read burst
      begin
        int enabled_before;
        int good;
        expected[1].read_words(0, 1024, wanted);
        command(OP_READ, 1, 1'b0, 0, 1024);
        wait_read_ready();
        enable_pattern(1024, 0, pattern);
        fork
          phy_receive(pattern, actual, latency);
          begin
            repeat (300) @(negedge rden_clk);
            #0.51;
            set_reset(0, 1'b0);
            enabled_before = 300;
            repeat (4) @(negedge ahb_clk);
            reg_read(REG_STATUS, value);
            if (!value[STATUS_CORE_RESET]) begin
              fail("STATUS[0] clear during core reset");
            end
            expect_error(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 2, 1'b0, 0, 8));
            expect_error(1'b0, REG_MBIST_FAIL, 3'd2, 32'h0);
            expect_error(1'b0, REG_MBIST_STATUS, 3'd2, 32'h0);
            expect_error(1'b1, REG_MBIST_CTRL, 3'd2, 32'h1);
            expect_reg(REG_ID, ID_VALUE, "ID during core reset");
            random_words(4, words);
            phy_send(words, solid);
            repeat (10) @(negedge ahb_clk);
          end
        join
        // words still correct up to the reset, zero after it
        good = good_then_zero(actual, wanted);
        $display("core reset during a read: %0d words enabled before it, %0d correct words then zeros", enabled_before, good);
        if (good < enabled_before - 4) begin
          fail($sformatf("core reset during a read: %0d correct words before stale or missing ones", good));
        end

        // first access after release, ERROR allowed while the synchronizer still shows reset
        @(posedge ahb_clk);
        #0.3;
        set_reset(0, 1'b1);
        for (int plane = 0; plane < 4; plane++) begin
          expected[plane].map.clear();
        end
        ahb_access(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 1, 1'b0, 64, 100), value, error);
        $display("core reset: CMD in the first cycle after release got %s", error ? "ERROR" : "OKAY");
        if (error) begin
          wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset release");
          reg_write(REG_CMD, command_word(OP_READ, 1, 1'b0, 64, 100));
        end
        set_expect_idle(1, 1'b0);
        wait_read_ready();
        expected[1].read_words(64, 100, wanted);
        enable_pattern(100, 0, pattern);
        phy_receive(pattern, actual, latency);
        void'(compare_words("first read after core reset", actual, wanted));
        reg_read(REG_STATUS, value);
        if (value[11:4] !== 8'h00) begin
          fail($sformatf("core reset left map status %02h", value[11:4]));
        end
        check_errors(4'b1100, "core reset");
        clear_errors();
        write_transfer(0, 10, 20, 0, "write after core reset");
        setup_maps(counts);
      end

      // write-strobe reset during a write burst, clock stopped under reset
      begin
        int sent;
        int sent_before;
        int first_good;
        word_t late[$];
        page_model page_before;
        page_before = new();
        page_before.copy_from(expected[2]);
        random_words(1024, words);
        command(OP_WRITE, 2, 1'b0, 0, 1024);
        wait_taken();
        sent_before = u_phy.wr_sent;
        fork
          phy_send(words, solid);
          begin
            repeat (300) @(negedge wstb_clk);
            #0.6;
            set_reset(1, 1'b0);
            u_phy.wr_stop = 1'b1;
            sent = u_phy.wr_sent - sent_before;
          end
        join
        repeat (4) @(negedge wstb_clk);
        if (phy_wr_dly !== '0) begin
          fail("phy_wr_dly not zero in write-strobe reset");
        end
        @(negedge wstb_clk);
        wstb_running = 1'b0;
        #80.3;
        wstb_running = 1'b1;
        repeat (5) @(negedge wstb_clk);
        u_phy.wr_stop = 1'b0;
        @(posedge ahb_clk);
        #0.3;
        set_reset(1, 1'b1);
        u_phy.rx_slip = '0;
        u_phy.rx_dbi = 1'b0;
        random_words(200, late);
        ahb_access(1'b1, REG_CMD, 3'd2, command_word(OP_WRITE, 2, 1'b0, 1100, 200), value, error);
        if (error) begin
          fail("first AHB access after write-strobe reset got ERROR");
        end
        wait_taken();
        repeat (16) @(negedge wstb_clk);
        if (phy_wr_dly !== '0) begin
          fail("phy_wr_dly not zero after write-strobe reset");
        end
        phy_send(late, solid);
        begin
          int first_word;
          int last_word;
          realtime start;
          expected[2].copy_from(page_before);
          expected[2].write_words(1100, late);
          expected[2].write_span(1100, 200, first_word, last_word);
          start = $realtime;
          while (!page_matches(2, expected[2], first_word, last_word) && $realtime - start < 20000.0) begin
            repeat (16) @(negedge core_clk);
          end
          wait_quiet(64, 20000.0, "write after write-strobe reset");
        end
        check_errors(4'b0010, "write-strobe reset");

        // some prefix of the aborted burst was committed
        begin
          word_t seen[];
          seen = new[PHYS_WORDS];
          for (int address = 0; address < PHYS_WORDS; address++) begin
            seen[address] = page_word(2, address);
          end
          expected[2].copy_from(page_before);
          expected[2].write_words(1100, late);
          page_before.copy_from(expected[2]);
          first_good = page_before.committed_prefix(0, words, sent - 160, sent, seen);
        end
        $display("write-strobe reset after %0d words sent, %0d committed", sent, first_good);
        if (first_good < 0) begin
          expected[2].write_words(0, words[0:sent - 1]);
          void'(compare_page(2, $sformatf("write abort after %0d words: no committed prefix", sent)));
          load_page(2);
        end else if (first_good > 0) begin
          expected[2].write_words(0, words[0:first_good - 1]);
        end
        clear_errors();
        update("update after write-strobe reset");
        write_transfer(2, 1500, 40, 0, "trained write after write-strobe reset");
      end

      // read-enable reset during a read burst, clock stopped under reset
      begin
        expected[3].read_words(0, 1024, wanted);
        command(OP_READ, 3, 1'b0, 0, 1024);
        wait_read_ready();
        enable_pattern(1024, 0, pattern);
        fork
          phy_receive(pattern, actual, latency);
          begin
            repeat (200) @(negedge rden_clk);
            #0.45;
            set_reset(2, 1'b0);
            u_phy.rd_stop = 1'b1;
          end
        join
        foreach (actual[index]) begin
          if (actual[index] !== wanted[index]) begin
            fail($sformatf("read before read-enable reset: word %0d is %016h, expected %016h", index, actual[index], wanted[index]));
            break;
          end
        end
        if (actual.size() < 150) begin
          fail($sformatf("read before read-enable reset: only %0d words", actual.size()));
        end
        repeat (4) @(negedge rden_clk);
        if (phy_rd_dly !== '0) begin
          fail("phy_rd_dly not zero in read-enable reset");
        end
        @(negedge rden_clk);
        rden_running = 1'b0;
        #64.9;
        rden_running = 1'b1;
        repeat (5) @(negedge rden_clk);
        u_phy.rd_stop = 1'b0;
        @(posedge ahb_clk);
        #0.3;
        set_reset(2, 1'b1);
        u_phy.tx_slip = '0;
        u_phy.tx_dbi = 1'b0;
        ahb_access(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b0, 500, 300), value, error);
        if (error) begin
          fail("first AHB access after read-enable reset got ERROR");
        end
        repeat (16) @(negedge rden_clk);
        wait_read_ready();
        expected[3].read_words(500, 300, wanted);
        enable_pattern(300, 0, pattern);
        phy_receive(pattern, actual, latency);
        void'(compare_words("first read after read-enable reset", actual, wanted));
        if (phy_rd_dly !== '0) begin
          fail("phy_rd_dly not zero after read-enable reset");
        end
        check_errors(4'b0001, "read-enable reset");
        clear_errors();
        update("update after read-enable reset");
        read_check(3, 20, 64, "trained read after read-enable reset");
      end

      // Read-enable reset during a fill, with a repair load queued behind the
      // read. The repair load reaches the slice at the sequencer's minimum
      // command spacing, while the reads abandoned by the abort return.
      for (int trial = 0; trial < 6; trial++) begin
        int columns[$];
        string what;
        what = $sformatf("repair load behind a read abort %0d", trial);
        random_columns(4 + 3 * trial, columns);
        expected[1].put_map(columns);
        load_page(1);
        command(OP_READ, 1, 1'b0, 8 * trial, 1500);
        command(OP_REPAIR, 1, 1'b0, 0, 1);
        repeat (150 + 120 * trial) @(negedge core_clk);
        #0.45;
        set_reset(2, 1'b0);
        repeat (8) @(negedge rden_clk);
        @(posedge ahb_clk);
        #0.3;
        set_reset(2, 1'b1);
        wait_quiet(200, 20000.0, what);
        repeat (4) @(negedge ahb_clk);
        expected[1].load_map();
        reg_read(REG_STATUS, value);
        if (value[STATUS_ACTIVE] || value[5] !== expected[1].map.loaded || value[9] !== expected[1].map.error) begin
          fail($sformatf("%s: STATUS %08h, map loaded %b error %b expected", what, value, expected[1].map.loaded,
                         expected[1].map.error));
        end
        check_errors(4'b0001, what);
        clear_errors();
      end
      u_phy.tx_slip = '0;
      u_phy.tx_dbi = 1'b0;
      update("update after the repair loads behind read aborts");
      read_check(1, 0, 700, "read with the map loaded behind a read abort");
      check_errors(4'b0000, "resets");
    endtask

    // Core reset in mid-traffic, released to the slices, u_io and the top on
    // different core cycles. Release offsets of 0 to 2 steps cover every
    // order of the three levels at spreads of one and two steps, and a step
    // is one core cycle unless +release_step says otherwise.
    task automatic run_reset_skew();
      int counts [4];
      int step;
      int release_step;
      if (!levels_wrapped) begin
        fail("reset_skew runs only with the level reset forces of the reset skew check");
        return;
      end
      if (!$value$plusargs("release_step=%d", release_step)) begin
        release_step = 1;
      end
      setup(1'b1, 1'b1);
      counts = '{12, 9, 21, 5};
      setup_maps(counts);
      step = 0;
      for (int code = 0; code < 27; code++) begin
        int offsets [3];
        offsets[0] = release_step * (code % 3);
        offsets[1] = release_step * ((code / 3) % 3);
        offsets[2] = release_step * (code / 9);
        if (offsets[0] != 0 && offsets[1] != 0 && offsets[2] != 0) begin
          continue;
        end
        if (offsets[0] == 0 && offsets[1] == 0 && offsets[2] == 0) begin
          continue;
        end
        skewed_reset(offsets, step);
        step++;
      end
      check_errors(4'b0000, "reset skew");
    endtask

    task automatic hold_levels(bit forced, logic [2:0] held);
      levels_forced = forced;
      levels_held = held;
      -> levels_change;
    endtask

    // first stream word that the page holds ahead of the fresh words, or -1
    function automatic int kept_from(int plane, int start, word_t stream[$], word_t fresh[$]);
      page_model trial;
      trial = new();
      for (int first = 0; first <= stream.size(); first++) begin
        word_t kept[$];
        kept = fresh;
        for (int index = stream.size() - 1; index >= first; index--) begin
          kept.push_front(stream[index]);
        end
        trial.copy_from(expected[plane]);
        trial.write_words(start, kept);
        if (page_matches(plane, trial, 0, PHYS_WORDS - 1)) begin
          return first;
        end
      end
      return -1;
    endfunction

    task automatic skewed_reset(int offsets [3], int step);
      string what;
      int plane;
      int other;
      int start;
      int last;
      int cut_at;
      int io_sent;
      int stream_base;
      int first_kept;
      word_t words[$];
      word_t stream[$];
      word_t fresh[$];
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      logic [31:0] value;
      bit error;

      what = $sformatf("release to slices +%0d, u_io +%0d, top +%0d cycles", offsets[0], offsets[1], offsets[2]);
      plane = step % 4;
      other = (step + 1) % 4;
      start = 40 * step;
      last = offsets[0];
      for (int level = 1; level < 3; level++) begin
        if (offsets[level] > last) begin
          last = offsets[level];
        end
      end
      cut_at = 450 + 7 * step;

      // core reset in the middle of a write burst, or of a read burst
      if (step % 2 == 0) begin
        page_model page_before;
        word_t seen[];
        int sent_base;
        int sent;
        int committed;
        page_before = new();
        page_before.copy_from(expected[plane]);
        random_words(700, words);
        command(OP_WRITE, plane, 1'b0, 100, 700);
        wait_taken();
        sent_base = u_phy.wr_sent;
        fork
          phy_send(words, solid);
          begin
            repeat (cut_at) @(negedge wstb_clk);
            #0.6;
            set_reset(0, 1'b0);
            hold_levels(1'b1, 3'b111);
            sent = u_phy.wr_sent - sent_base;
          end
        join

        // a prefix of the words sent before the reset, and none after it
        repeat (8) @(negedge core_clk);
        seen = new[PHYS_WORDS];
        for (int address = 0; address < PHYS_WORDS; address++) begin
          seen[address] = page_word(plane, address);
        end
        committed = page_before.committed_prefix(100, words, 0, sent, seen);
        $display("%s: write cut after %0d words sent, %0d committed", what, sent, committed);
        if (committed < 0) begin
          expected[plane].write_words(100, words[0:sent - 1]);
          void'(compare_page(plane, $sformatf("%s: write cut after %0d words, no committed prefix", what, sent)));
          load_page(plane);
        end else if (committed > 0) begin
          expected[plane].write_words(100, words[0:committed - 1]);
        end
      end else begin
        int good;
        expected[plane].read_words(0, 700, wanted);
        command(OP_READ, plane, 1'b0, 0, 700);
        wait_read_ready();
        enable_pattern(700, 0, pattern);
        fork
          phy_receive(pattern, actual, latency);
          begin
            repeat (cut_at) @(negedge rden_clk);
            #0.51;
            set_reset(0, 1'b0);
            hold_levels(1'b1, 3'b111);
          end
        join
        good = good_then_zero(actual, wanted);
        $display("%s: read cut after %0d enables, %0d correct words then zeros", what, cut_at, good);
        if (good < cut_at - 4) begin
          fail($sformatf("%s: read cut after %0d enables gave %0d correct words before stale or missing ones", what, cut_at, good));
        end
      end
      for (int index = 0; index < 4; index++) begin
        expected[index].map.clear();
      end

      // Words arrive all through the release. The write FIFO drops them until
      // u_io has left reset and keeps every later one in order.
      random_words(48, stream);
      stream_base = u_phy.wr_sent;
      io_sent = -1;
      fork
        phy_send(stream, solid);
        begin
          repeat (12) @(negedge wstb_clk);
          @(negedge core_clk);
          #0.1;
          set_reset(0, 1'b1);
          for (int cycle = 0; cycle <= last; cycle++) begin
            logic [2:0] held;
            held = levels_held;
            for (int level = 0; level < 3; level++) begin
              if (offsets[level] == cycle) begin
                held[level] = 1'b0;
              end
            end
            hold_levels(1'b1, held);
            if (offsets[1] == cycle) begin
              io_sent = u_phy.wr_sent - stream_base;
            end
            if (cycle < last) begin
              @(negedge core_clk);
              #0.1;
            end
          end
          @(negedge core_clk);
          #0.1;
          hold_levels(1'b0, 3'b000);

          // first access after the last release, ERROR allowed while STATUS still shows reset
          set_expect_idle(other, 1'b0);
          @(posedge ahb_clk);
          #0.3;
          ahb_access(1'b1, REG_CMD, 3'd2, command_word(OP_WRITE, other, 1'b0, start, 200), value, error);
          if (error) begin
            wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, what);
            reg_write(REG_CMD, command_word(OP_WRITE, other, 1'b0, start, 200));
          end
        end
      join
      wait_taken();
      random_words(32, fresh);
      phy_send(fresh, solid);
      after_burst_margin();
      command(OP_END, other, 1'b0, 0, 1);
      begin
        realtime begun;
        begun = $realtime;
        while (kept_from(other, start, stream, fresh) < 0 && $realtime - begun < 20000.0) begin
          repeat (64) @(negedge core_clk);
        end
      end
      wait_quiet(64, 20000.0, what);
      first_kept = kept_from(other, start, stream, fresh);
      $display("%s: %0d stream words sent before u_io left reset, first kept word %0d", what, io_sent, first_kept);
      if (first_kept < 0) begin
        fail($sformatf("%s: page %0d is not a suffix of the stream and the fresh words (lost, repeated or reordered word)", what, other));
        expected[other].write_words(start, {stream, fresh});
        load_page(other);
      end else begin
        word_t kept[$];
        if (first_kept < io_sent) begin
          fail($sformatf("%s: stream word %0d kept, sent while u_io was in reset", what, first_kept));
        end
        // the bench's allowance for the flush that the reset leaves behind
        if (first_kept > io_sent + 16) begin
          fail($sformatf("%s: stream words dropped up to %0d, 16 write-strobe cycles after u_io left reset", what, first_kept));
        end
        kept = fresh;
        for (int index = stream.size() - 1; index >= first_kept; index--) begin
          kept.push_front(stream[index]);
        end
        expected[other].write_words(start, kept);
      end
      for (int index = 0; index < 4; index++) begin
        void'(compare_page(index, what));
      end
      all_idle(1'b1);
      clear_errors();

      // traffic resumes
      write_transfer(plane, 1200, 64, 0, {what, ", write after release"});
      read_check(plane, 1190, 80, {what, ", read after release"});
      read_check(other, start, 48, {what, ", read of the words kept over release"});
      wait_quiet(64, 20000.0, what);
      all_idle(1'b1);
      check_errors(4'b0000, what);
    endtask

    function automatic bit page_matches(int plane, page_model model, int first, int last);
      for (int address = first; address <= last; address++) begin
        if (page_word(plane, address) !== model.physical_word(address)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task automatic wait_mbist_done(real limit_ns, string what);
      logic [31:0] value;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(REG_MBIST_STATUS, value);
        if (value[0]) begin
          break;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: MBIST not done", what));
          break;
        end
        repeat (20) @(negedge ahb_clk);
      end
    endtask

    // March C- over AHB; with a stuck bit only that macro may fail
    task automatic mbist(logic [19:0] wanted_fail, string what);
      realtime start;
      realtime least;
      logic [31:0] value;
      all_idle(1'b1);
      reg_write(REG_MBIST_CTRL, 32'h1);
      start = $realtime;
      expect_reg(REG_MBIST_CTRL, 32'h1, what);

      // A cache bank takes 2,560 operations at one a core cycle, and the run
      // reaches the partitions six core cycles after the request.
      least = (2560.0 + 6.0) * core_period;
      forever begin
        reg_read(REG_MBIST_STATUS, value);
        if (value[0] || $realtime - start > 60000.0) begin
          break;
        end
      end
      $display("%s: done seen %0.1f ns after the request", what, $realtime - start);
      if (!value[0]) begin
        fail($sformatf("%s: MBIST not done", what));
      end else if ($realtime - start < least) begin
        fail($sformatf("%s: done %0.1f ns after the request, before the %0.1f ns of a cache bank's March", what,
                       $realtime - start, least));
      end
      expect_reg(REG_MBIST_STATUS, {30'd0, wanted_fail != '0, 1'b1}, what);
      expect_reg(REG_MBIST_FAIL, {12'd0, wanted_fail}, what);
      reg_write(REG_MBIST_CTRL, 32'h0);
      repeat (8) @(negedge ahb_clk);
      expect_reg(REG_MBIST_STATUS, {30'd0, wanted_fail != '0, 1'b0}, {what, " after the run"});
      expect_reg(REG_MBIST_FAIL, {12'd0, wanted_fail}, {what, " after the run"});
      repeat (40) @(negedge wstb_clk);
    endtask

    // test_mode changes with all four resets asserted, three edges of the
    // slowest clock on each side
    task automatic change_test_mode(bit level);
      for (int which = 0; which < 4; which++) begin
        set_reset(which, 1'b0);
      end
      repeat (3) @(posedge ahb_clk);
      #0.4;
      set_test_mode(level);
      repeat (3) @(posedge ahb_clk);
      #0.7;
      for (int plane = 0; plane < 4; plane++) begin
        expected[plane].map.clear();
      end
    endtask

    // bring-up after a test mode change, AHB and core first
    task automatic release_registers(string what);
      set_reset(3, 1'b1);
      #1.3;
      set_reset(0, 1'b1);
      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, what);
      expect_reg(REG_STATUS, 32'h0000_0000, {what, ": STATUS after reset"});
    endtask

    // strobe domains last, 16 strobe cycles before the first word
    task automatic release_strobes();
      set_reset(1, 1'b1);
      #0.9;
      set_reset(2, 1'b1);
      repeat (16) @(negedge wstb_clk);
      repeat (16) @(negedge rden_clk);
    endtask

    task automatic run_mbist(bit inject);
      logic [31:0] value;
      setup(1'b1, 1'b1);
      write_transfer(1, 0, 600, 0, "write before MBIST");

      // a run stopped at once
      reg_write(REG_MBIST_CTRL, 32'h1);
      reg_write(REG_MBIST_CTRL, 32'h0);
      repeat (40) @(negedge wstb_clk);
      reg_read(REG_MBIST_STATUS, value);
      if (value[0]) begin
        fail("MBIST done after a run stopped at once");
      end

      // a read left waiting is abandoned by the next run
      command(OP_READ, 0, 1'b0, 100, 900);
      wait_read_ready();
      wait_quiet(100, 20000.0, "read left waiting");
      if (inject) begin
        nio_macro_fault_pkg::stuck_instance = "u_slice2.u_bank1";
        nio_macro_fault_pkg::stuck_bit = 5;
        mbist(20'h00200, "MBIST with a stuck bit");
        nio_macro_fault_pkg::stuck_instance = "u_io.u_rd_bank0";
        nio_macro_fault_pkg::stuck_bit = 44;
        mbist(20'h40000, "MBIST with a stuck bit in a read FIFO bank");
        nio_macro_fault_pkg::stuck_instance = "";

        // a decoder fault with the aggressor above the victim, which only the
        // descending elements find
        nio_macro_fault_pkg::alias_instance = "u_io.u_wr_bank1";
        nio_macro_fault_pkg::alias_from = 12;
        nio_macro_fault_pkg::alias_to = 4;
        mbist(20'h20000, "MBIST with a write decoder fault in a write FIFO bank");

        // the same in a cache bank, found only if the down elements write
        // word 6 before they read word 2
        nio_macro_fault_pkg::alias_instance = "u_slice0.u_bank2";
        nio_macro_fault_pkg::alias_from = 6;
        nio_macro_fault_pkg::alias_to = 2;
        mbist(20'h00004, "MBIST with a write decoder fault in a cache bank");
        nio_macro_fault_pkg::alias_instance = "";
        mbist(20'h00000, "MBIST after the fault is gone");
      end else begin
        mbist(20'h00000, "MBIST");
      end

      // MBIST held both strobe domains in reset, which cleared their shadows
      if (phy_wr_dly !== '0 || phy_rd_dly !== '0) begin
        fail($sformatf("delay codes %012h %012h after MBIST, expected zero", phy_wr_dly, phy_rd_dly));
      end
      expect_reg(REG_UPDATE, 32'h0, "UPDATE after MBIST");

      // strobe domains back on their own clocks, a new read replaces the old one
      reg_write(REG_ERRORS, 32'h1F);
      update("update after MBIST");
      read_check(0, 100, 300, "read after MBIST abandoned a read");
      write_transfer(2, 100, 600, 0, "write after MBIST");
      read_check(2, 100, 600, "read after MBIST");
      read_check(1, 0, 64, "read of a plane written before MBIST");

      // In test mode every compare reads a scan bypass register, so the fail
      // bits mean nothing, but the clock-switch handshake and the run must end.
      // MBIST runs with the PHY still down, as in the bring-up order.
      if (!inject) begin
        settings_t kept;
        kept = programmed;
        change_test_mode(1'b1);
        release_registers("MBIST in test mode");
        all_idle(1'b1);
        reg_write(REG_MBIST_CTRL, 32'h1);
        wait_mbist_done(20000.0, "MBIST in test mode");
        reg_write(REG_MBIST_CTRL, 32'h0);
        repeat (8) @(negedge ahb_clk);
        reg_read(REG_MBIST_STATUS, value);
        if (value[0]) begin
          fail("MBIST in test mode: done still set after the run");
        end
        repeat (40) @(negedge wstb_clk);

        // once more with the strobe domains out of reset, which scan test
        // leaves to the reset pins; each switch must still hand over
        release_strobes();
        reg_write(REG_MBIST_CTRL, 32'h1);
        wait_mbist_done(20000.0, "MBIST in test mode with the strobe domains running");
        reg_write(REG_MBIST_CTRL, 32'h0);
        repeat (8) @(negedge ahb_clk);
        reg_read(REG_MBIST_STATUS, value);
        if (value[0]) begin
          fail("MBIST in test mode with the strobe domains running: done still set after the run");
        end
        repeat (40) @(negedge wstb_clk);
        change_test_mode(1'b0);
        release_registers("leaving test mode");
        release_strobes();
        program_settings(kept);
        update("update after MBIST in test mode");
        read_check(3, 200, 300, "read after MBIST in test mode");
        write_transfer(3, 700, 300, 0, "write after MBIST in test mode");
      end
      check_errors(4'b0000, "MBIST");
    endtask

    // read and write training, DBI, slips and shadow loading
    task automatic run_training();
      word_t actual[$];
      word_t words[$];
      bit pattern[$];
      int latency;
      word_t value;
      logic [31:0] register;
      settings_t settings;
      logic [26:0] true_slip;

      setup(1'b0, 1'b0);

      // fixed pattern, no FIFO read and no underrun
      settings = programmed;
      settings.train_mode = 2'd1;
      settings.tx_dbi = 1'b0;
      program_settings(settings);
      update("fixed pattern");
      enable_pattern(16, 0, pattern);
      phy_receive(pattern, actual, latency);
      if (latency != 3 || actual.size() != 16) begin
        fail($sformatf("training burst: %0d words, latency %0d", actual.size(), latency));
      end
      foreach (actual[index]) begin
        if (actual[index] !== settings.pattern) begin
          fail($sformatf("fixed pattern word %0d is %016h", index, actual[index]));
          break;
        end
      end

      // LFSR, restarted by every burst
      settings.train_mode = 2'd2;
      settings.tx_slip = 27'($urandom);
      program_settings(settings);
      update("LFSR pattern");
      for (int burst = 0; burst < 2; burst++) begin
        enable_pattern(burst == 0 ? 24 : 9, 0, pattern);
        phy_receive(pattern, actual, latency);
        if (actual.size() != pattern.size()) begin
          fail($sformatf("LFSR burst %0d: %0d words", burst, actual.size()));
        end
        value = settings.pattern;
        foreach (actual[index]) begin
          if (actual[index] !== value) begin
            fail($sformatf("LFSR burst %0d word %0d is %016h, expected %016h", burst, index, actual[index], value));
            break;
          end
          value = phy_code::lfsr_step(value);
        end
        repeat (10) @(negedge rden_clk);
      end
      check_errors(4'b0000, "read training");

      // data again, DBI on then off
      settings.train_mode = 2'd0;
      settings.tx_dbi = 1'b1;
      program_settings(settings);
      update("transmit DBI on");
      read_check(0, 7, 200, "read with DBI");
      settings.tx_dbi = 1'b0;
      settings.tx_slip = 27'($urandom);
      program_settings(settings);
      update("transmit DBI off");
      read_check(0, 7, 200, "read without DBI");

      // write capture with the slips still wrong
      true_slip = 27'($urandom);
      settings.rx_slip = true_slip ^ 27'o1_0_0_3_0_0_5_0_0;
      settings.rx_dbi = 1'b1;
      settings.wcap = 1'b1;
      program_settings(settings);
      update("write capture armed");
      u_phy.rx_slip = true_slip;
      random_words(16, words);
      phy_send(words, solid);
      begin
        word_t captured[$];
        for (int index = 0; index < 16; index++) begin
          captured.push_back(phy_code::dbi_decode(phy_code::gearbox(u_phy.wr_log[index], u_phy.wr_log[index + 1], settings.rx_slip)));
        end
        wait_status(STATUS_CAPTURE, 1'b1, 2000.0, "capture done");
        for (int index = 0; index < 8; index++) begin
          expect_reg(REG_WCAP + 12'(8 * index), captured[index][31:0], $sformatf("capture word %0d low", index));
          expect_reg(REG_WCAP + 12'(8 * index + 4), captured[index][63:32], $sformatf("capture word %0d high", index));
        end

        // disarm, rearm and capture the inverse with trained slips, so every capture bit takes both values
        settings.rx_slip = true_slip;
        settings.wcap = 1'b0;
        program_settings(settings);
        update("write capture disarmed");
        settings.wcap = 1'b1;
        program_settings(settings);
        update("write capture armed again");
        random_words(16, words);
        for (int index = 0; index < 8; index++) begin
          words[index] = ~captured[index];
        end
        phy_send(words, solid);
        wait_status(STATUS_CAPTURE, 1'b1, 2000.0, "second capture done");
        for (int index = 0; index < 8; index++) begin
          expect_reg(REG_WCAP + 12'(8 * index), words[index][31:0], $sformatf("second capture word %0d low", index));
          expect_reg(REG_WCAP + 12'(8 * index + 4), words[index][63:32], $sformatf("second capture word %0d high", index));
        end
      end

      // trained slips, DBI on then off with a noisy DBI lane
      settings.rx_slip = true_slip;
      settings.wcap = 1'b0;
      program_settings(settings);
      update("receive trained");
      write_transfer(1, 33, 150, 0, "write with trained slips");
      settings.rx_dbi = 1'b0;
      settings.rx_slip = 27'($urandom);
      program_settings(settings);
      update("receive DBI off");
      write_transfer(1, 400, 150, 0, "write without DBI");

      // a write-side update waits for the burst to end
      begin
        settings_t next;
        next = settings;
        next.rx_slip = 27'($urandom);
        next.rx_dly = {$urandom, $urandom};
        random_words(600, words);
        command(OP_WRITE, 3, 1'b0, 100, 600);
        wait_taken();
        fork
          phy_send(words, solid);
          begin
            repeat (100) @(negedge wstb_clk);
            program_settings(next);
            reg_write(REG_UPDATE, 32'h1);
            repeat (40) @(negedge wstb_clk);
            reg_read(REG_UPDATE, register);
            if (!register[0]) begin
              fail("write-side update completed during a burst");
            end
            reg_read(REG_STATUS, register);
            if (!register[STATUS_UPDATE]) begin
              fail("STATUS[12] clear while an update waits");
            end
            if (phy_wr_dly !== settings.rx_dly) begin
              fail("phy_wr_dly changed during a burst");
            end

            // a second request while the first waits, the later values win
            next.rx_dly = {$urandom, $urandom};
            program_settings(next);
            reg_write(REG_UPDATE, 32'h1);
          end
        join
        wait_update_done("write-side update after the burst");
        write_side_follows();
        expected[3].write_words(100, words);
        wait_page(3, "write during an update");
        if (phy_wr_dly !== next.rx_dly) begin
          fail("phy_wr_dly not loaded after the burst");
        end
        write_transfer(3, 900, 100, 0, "write with the new slips");
        settings = next;
      end

      // a read-side update waits for the burst to end
      begin
        settings_t next;
        word_t wanted[$];
        next = settings;
        next.tx_slip = 27'($urandom);
        next.tx_dbi = 1'b1;
        next.tx_dly = {$urandom, $urandom};
        expected[3].read_words(100, 600, wanted);
        command(OP_READ, 3, 1'b0, 100, 600);
        wait_read_ready();
        enable_pattern(600, 0, pattern);
        fork
          phy_receive(pattern, actual, latency);
          begin
            repeat (100) @(negedge rden_clk);
            program_settings(next);
            reg_write(REG_UPDATE, 32'h1);
            repeat (40) @(negedge rden_clk);
            reg_read(REG_UPDATE, register);
            if (!register[0]) begin
              fail("read-side update completed during a burst");
            end
            if (phy_rd_dly !== settings.tx_dly) begin
              fail("phy_rd_dly changed during a burst");
            end
          end
        join
        void'(compare_words("read during an update", actual, wanted));
        wait_update_done("read-side update after the burst");
        read_side_follows();
        if (phy_rd_dly !== next.tx_dly) begin
          fail("phy_rd_dly not loaded after the burst");
        end
        read_check(3, 0, 100, "read with the new slips");
      end
      check_errors(4'b0000, "training");
    endtask

    // repair-map edges
    task automatic run_repair();
      int columns[$];
      int full[$];
      bit planes[4];
      int correct;

      setup(1'b1, 1'b0);

      // empty map, full map, one entry too many, corrupted first copies
      columns = '{};
      expected[0].put_map(columns);

      full = '{0, 8 * 511 + 7, 8 * 512, 8 * 700, 8 * 700 + 1, 8 * 700 + 2, 8 * 700 + 3, 8 * 700 + 4, 8 * 700 + 5,
               8 * 700 + 6, 8 * 700 + 7, 8 * 1023 + 7, 8 * 1024, 8 * 1536, 16383, 16384, PHYS_COLUMNS - 1};
      while (full.size() < REPAIR_ENTRIES) begin
        int candidate;
        bit fresh;
        candidate = $urandom_range(PHYS_COLUMNS - 1, 1);
        fresh = 1'b1;
        foreach (full[index]) begin
          if (full[index] == candidate) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          full.push_back(candidate);
        end
      end
      full.sort();
      expected[1].put_map(full);
      if (REPAIR_ENTRIES < MAP_SLOTS) begin
        expected[1].corrupt_slot(0, REPAIR_ENTRIES, 1'b0);
      end

      if (REPAIR_ENTRIES < MAP_SLOTS) begin
        random_columns(REPAIR_ENTRIES + 1, columns);
      end else begin
        random_columns(REPAIR_ENTRIES, columns);
      end
      expected[2].put_map(columns);

      random_columns(30, columns);
      expected[3].put_map(columns);
      expected[3].corrupt_slot(0, 5, 1'b1);
      expected[3].corrupt_slot(0, 9, 1'b0);
      expected[3].corrupt_slot(1, 9, 1'b1);
      expected[3].corrupt_slot(0, 30, 1'b1);
      expected[3].corrupt_slot(1, 30, 1'b1);
      expected[3].corrupt_slot(2, 30, 1'b0);

      planes = '{default: 1'b1};
      repair_loads(planes, "first maps");
      if (!expected[0].map.loaded || !expected[1].map.loaded || !expected[3].map.loaded) begin
        fail("model rejected a map it should take");
      end
      if (REPAIR_ENTRIES < MAP_SLOTS && expected[2].map.loaded) begin
        fail("model took a map with one entry too many");
      end
      read_check(0, 0, 64, "empty map");
      read_check(1, 0, expected[1].map.end_limit(), "full map, whole page");
      write_transfer(1, 0, 900, 0, "full map, clustered and segment-end columns");
      write_transfer(1, expected[1].map.end_limit() - 300, 300, 0, "full map, page end");
      read_check(1, 480, 300, "full map, read back");
      read_check(2, 2000, 48, "rejected map, no skip");
      write_transfer(2, 1990, 58, 0, "rejected map, no skip");
      read_transfer(3, 0, 1024, 2, "map from later copies", correct);
      write_transfer(3, 500, 700, 0, "map from later copies");

      // out of order, column out of range, no good copy, duplicate
      columns = '{100, 200, 150, 300};
      expected[0].put_map(columns);
      columns = '{5, 77, PHYS_COLUMNS};
      expected[1].put_map(columns);
      random_columns(10, columns);
      expected[2].put_map(columns);
      for (int copy = 0; copy < MAP_COPIES; copy++) begin
        expected[2].corrupt_slot(copy, 3, copy[0]);
      end
      columns = '{64, 65, 65, 900};
      expected[3].put_map(columns);
      repair_loads(planes, "rejected maps");
      for (int plane = 0; plane < 4; plane++) begin
        if (expected[plane].map.loaded) begin
          fail($sformatf("model took bad map on plane %0d", plane));
        end
      end
      read_check(0, 0, 64, "out-of-order map, no skip");
      write_transfer(0, 2, 40, 0, "out-of-order map, no skip");
      read_check(3, 0, 200, "duplicate entry, no skip");

      // a good map after a rejected one, its end marker taken from copy 1
      random_columns(8, columns);
      expected[2].put_map(columns);
      expected[2].corrupt_slot(0, 8, 1'b1);
      repair_load(2, "good map after a rejected one");
      read_check(2, 0, 600, "good map after a rejected one");

      // full maps with one bad column a word, so that each entry takes every byte position once
      for (int turn = 0; turn < 8; turn++) begin
        int base;
        string what;
        base = $urandom_range(1800, 1);
        columns.delete();
        for (int entry = 0; entry < REPAIR_ENTRIES; entry++) begin
          columns.push_back(8 * (base + entry) + (entry + turn) % 8);
        end
        what = $sformatf("packed map %0d at word %0d", turn, base);
        expected[0].put_map(columns);
        repair_load(0, what);
        read_check(0, base - 1, REPAIR_ENTRIES + 16, what);
        if (turn % 2 == 1) begin
          write_transfer(0, base, REPAIR_ENTRIES + 8, 0, what);
        end
      end

      // runs of two to seven bad bytes below good ones, on every plane, read
      // from each byte offset of the first word
      begin
        byte unsigned masks[$];
        int base [4];
        masks = '{8'h03, 8'h07, 8'h3F, 8'h7F, 8'h0C, 8'h1B, 8'h36, 8'h6C, 8'h19, 8'h0E, 8'h33, 8'h5A};
        for (int plane = 0; plane < 4; plane++) begin
          base[plane] = $urandom_range(1900, 8);
          columns.delete();
          foreach (masks[word]) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (masks[word][lane]) begin
                columns.push_back(8 * (base[plane] + 2 * word) + lane);
              end
            end
          end
          expected[plane].put_map(columns);
        end
        planes = '{default: 1'b1};
        repair_loads(planes, "clustered bad bytes");
        for (int plane = 0; plane < 4; plane++) begin
          read_check(plane, base[plane] - 2, 40, $sformatf("plane %0d clustered bad bytes", plane));
          for (int offset = 1; offset < 8; offset++) begin
            read_check(plane, base[plane] + 3 * offset - 1, 5, $sformatf("plane %0d clustered bad bytes from word %0d", plane, offset));
          end
          write_transfer(plane, base[plane] - 1, 30, 0, $sformatf("plane %0d clustered bad bytes", plane));
        end
      end
      check_errors(4'b0000, "repair");
    endtask

    // flags and AHB error responses
    task automatic run_errors();
      logic [31:0] value;
      logic [31:0] other;
      bit error;
      word_t words[$];
      word_t actual[$];
      word_t wanted[$];
      bit pattern[$];
      int latency;

      setup(1'b1, 1'b1);

      // read-write registers keep their fields only
      reg_write(REG_TX_SLIP, 32'hFFFF_FFFF);
      expect_reg(REG_TX_SLIP, 32'h07FF_FFFF, "TX_SLIP field");
      reg_write(REG_RX_SLIP, 32'hFFFF_FFFF);
      expect_reg(REG_RX_SLIP, 32'h07FF_FFFF, "RX_SLIP field");
      reg_write(REG_IO_CFG, 32'hFFFF_FFF0);
      expect_reg(REG_IO_CFG, 32'h0000_0010, "IO_CFG field");
      reg_write(REG_RX_DLY_LO, 32'hFFFF_FFFF);
      expect_reg(REG_RX_DLY_LO, 32'h3FFF_FFFF, "RX_DLY_LO field");
      reg_write(REG_RX_DLY_HI, 32'hFFFF_FFFF);
      expect_reg(REG_RX_DLY_HI, 32'h0000_7FFF, "RX_DLY_HI field");
      reg_write(REG_TX_DLY_LO, 32'hFFFF_FFFF);
      expect_reg(REG_TX_DLY_LO, 32'h3FFF_FFFF, "TX_DLY_LO field");
      reg_write(REG_TX_DLY_HI, 32'hFFFF_FFFF);
      expect_reg(REG_TX_DLY_HI, 32'h0000_7FFF, "TX_DLY_HI field");
      reg_write(REG_TRAIN_PAT_HI, 32'hDEAD_BEEF);
      expect_reg(REG_TRAIN_PAT_HI, 32'hDEAD_BEEF, "TRAIN_PAT_HI");
      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL");
      program_settings(programmed);

      // back to back
      u_ahb.access_pair(1'b1, REG_TRAIN_PAT_LO, 32'h1234_5678, 1'b0, REG_TRAIN_PAT_LO, 32'h0, value, other);
      if (other !== 32'h1234_5678) begin
        fail($sformatf("pipelined read after write got %08h", other));
      end
      u_ahb.access_pair(1'b0, REG_ID, 32'h0, 1'b0, REG_TX_SLIP, 32'h0, value, other);
      if (value !== ID_VALUE || other !== {5'd0, programmed.tx_slip}) begin
        fail($sformatf("pipelined reads got %08h %08h", value, other));
      end

      // sizes, unmapped addresses, read-only registers
      expect_error(1'b0, REG_ID, 3'd0, 32'h0);
      expect_error(1'b0, REG_STATUS, 3'd1, 32'h0);
      expect_error(1'b1, REG_TX_SLIP, 3'd1, 32'h0);
      expect_error(1'b1, REG_RX_SLIP, 3'd3, 32'h0);
      expect_error(1'b1, REG_CMD, 3'd0, command_word(OP_READ, 0, 1'b0, 0, 4));
      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
      expect_error(1'b1, 12'h07C, 3'd2, 32'h0);
      expect_error(1'b0, 12'h0C0, 3'd2, 32'h0);
      expect_error(1'b1, 12'hFFC, 3'd2, 32'h0);
      expect_error(1'b0, 12'h002, 3'd2, 32'h0);
      expect_error(1'b1, REG_ID, 3'd2, 32'h0);
      expect_error(1'b1, REG_STATUS, 3'd2, 32'hFFFF_FFFF);
      expect_error(1'b1, REG_MBIST_STATUS, 3'd2, 32'h1);
      expect_error(1'b1, REG_MBIST_FAIL, 3'd2, 32'h1);
      expect_error(1'b1, REG_WCAP + 12'h8, 3'd2, 32'h1);
      expect_reg(REG_TX_SLIP, {5'd0, programmed.tx_slip}, "TX_SLIP after refused writes");
      expect_reg(REG_RX_SLIP, {5'd0, programmed.rx_slip}, "RX_SLIP after refused writes");
      expect_reg(REG_ID, ID_VALUE, "ID after refused writes");

      // another slave holding hready low, transfers not for this slave
      u_ahb.access_behind_wait(1'b0, 12'h048, 32'h0, 3, value, error);
      if (!error) begin
        fail("unmapped read behind a wait state got OKAY");
      end
      u_ahb.access_behind_wait(1'b1, REG_TRAIN_PAT_HI, 32'h0BAD_F00D, 2, value, error);
      if (error) begin
        fail("write behind a wait state got ERROR");
      end
      u_ahb.not_selected(1'b1, REG_TRAIN_PAT_HI, 32'h1111_1111, 1'b0);
      u_ahb.not_selected(1'b1, REG_TRAIN_PAT_HI, 32'h2222_2222, 1'b1);
      expect_reg(REG_TRAIN_PAT_HI, 32'h0BAD_F00D, "transfers not selected");
      program_settings(programmed);
      repeat (50) @(negedge core_clk);

      // underrun with no read
      check_errors(4'b0000, "before underrun");
      enable_pattern(4, 0, pattern);
      phy_receive(pattern, actual, latency);
      foreach (actual[index]) begin
        if (actual[index] !== '0) begin
          fail($sformatf("underrun word %0d is %016h", index, actual[index]));
        end
      end
      if (actual.size() != 4 || latency != 3) begin
        fail($sformatf("underrun burst: %0d words, latency %0d", actual.size(), latency));
      end
      check_errors(4'b1000, "underrun");
      reg_write(REG_ERRORS, 32'h7);
      check_errors(4'b1000, "ERRORS after writing zero to the set bit");
      reg_write(REG_ERRORS, 32'h8);
      check_errors(4'b0000, "ERRORS after clearing underrun");

      // overflow with no write: 128 words kept, the rest dropped
      random_words(140, words);
      phy_send(words, solid);
      repeat (20) @(negedge core_clk);
      check_errors(4'b0100, "overflow");
      command(OP_WRITE, 1, 1'b0, 100, 128);
      wait_taken();
      expected[1].write_words(100, words[0:127]);
      wait_page(1, "words kept over an overflow");
      clear_errors();

      // a second overflow sets the flag again
      random_words(131, words);
      phy_send(words, solid);
      repeat (20) @(negedge core_clk);
      check_errors(4'b0100, "second overflow");
      command(OP_WRITE, 3, 1'b0, 700, 128);
      wait_taken();
      expected[3].write_words(700, words[0:127]);
      wait_page(3, "words kept over a second overflow");
      clear_errors();

      // Words that arrive with no write wait in the FIFO for the next one.
      // Each round moves 24 words, so the second round's waiting words sit
      // at other FIFO addresses.
      for (int round = 0; round < 2; round++) begin
        word_t early[$];
        word_t late[$];
        string what;
        what = $sformatf("write behind 12 waiting words, round %0d", round);
        random_words(12, early);
        random_words(12, late);
        phy_send(early, solid);
        repeat (40) @(negedge core_clk);
        command(OP_WRITE, 2, 1'b0, 300 + 24 * round, 24);
        wait_taken();
        repeat (100) @(negedge core_clk);
        phy_send(late, solid);
        expected[2].write_words(300 + 24 * round, {early, late});
        wait_page(2, what);
      end
      check_errors(4'b0000, "waiting words");

      // CMD while CMD_FULL: fill the queue behind a read that nobody takes
      fill_queue(wanted);
      expect_error(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300));
      drain_queue(wanted, "errors");
      check_errors(4'b0000, "errors");
    endtask

    // chained reads until CMD_FULL stays set behind a read that nobody takes
    task automatic fill_queue(output word_t wanted[$]);
      logic [31:0] value;
      int accepted;
      bit full;
      wanted.delete();
      accepted = 0;
      full = 1'b0;
      for (int index = 0; index < 7 && !full; index++) begin
        int plane;
        plane = index % 4;
        full = 1'b1;
        for (int poll = 0; poll < 8; poll++) begin
          reg_read(REG_STATUS, value);
          if (!value[STATUS_CMD_FULL]) begin
            full = 1'b0;
            break;
          end
          repeat (4) @(negedge ahb_clk);
        end
        if (!full) begin
          word_t part[$];
          set_expect_idle(plane, 1'b0);
          reg_write(REG_CMD, command_word(OP_READ, plane, index > 0, 200 * index, 300));
          expected[plane].read_words(200 * index, 300, part);
          wanted = {wanted, part};
          accepted++;
        end
      end
      if (!full) begin
        fail("CMD_FULL never stayed set behind a stalled read");
      end
      $display("CMD_FULL stayed set after %0d commands behind a stalled read", accepted);
    endtask

    // the queued reads return their words, and a refused command never runs
    task automatic drain_queue(word_t wanted[$], string what);
      logic [31:0] value;
      word_t actual[$];
      bit pattern[$];
      int latency;
      wait_status(STATUS_READ_READY, 1'b1, 20000.0, {what, ": read ready behind a full queue"});
      enable_pattern(wanted.size(), 0, pattern);
      phy_receive(pattern, actual, latency);
      void'(compare_words({what, ": chained reads behind a full queue"}, actual, wanted));
      repeat (400) @(negedge core_clk);
      reg_read(REG_STATUS, value);
      if (value[STATUS_READ_READY] || value[STATUS_CMD_FULL]) begin
        fail($sformatf("%s: refused command ran: STATUS %08h", what, value));
      end
    endtask

    // a refusal sets ERRORS[4], a write of zero keeps it and a write of one clears it
    task automatic refusal_sets_flag(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                                     string what);
      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS before"});
      expect_error(write, address, size, wdata);
      expect_reg(REG_ERRORS, 32'h10, {what, ": ERRORS after the refusal"});
      reg_write(REG_ERRORS, 32'h0F);
      expect_reg(REG_ERRORS, 32'h10, {what, ": ERRORS after a write of zero to bit 4"});
      reg_write(REG_ERRORS, 32'h10);
      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS after a write of one to bit 4"});
    endtask

    // ERRORS[3] from a read enable that finds no word
    task automatic underrun();
      word_t actual[$];
      bit pattern[$];
      int latency;
      enable_pattern(4, 0, pattern);
      phy_receive(pattern, actual, latency);
      repeat (20) @(negedge ahb_clk);
    endtask

    task automatic ahb_reset_pulse();
      set_reset(3, 1'b0);
      repeat (4) @(posedge ahb_clk);
      #0.3;
      set_reset(3, 1'b1);
    endtask

    // AHB reset alone with ERRORS[4] set, then a refused access in the first
    // cycle after the pin rises and a legal write at once behind it. Both
    // are answered OKAY, the refused one changes nothing and sets no flag.
    task automatic refused_after_reset(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                                       string what);
      logic [31:0] rdata[$];
      logic [31:0] word;
      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
      word = $urandom;
      ahb_reset_pulse();
      u_ahb.back_to_back({transfer(write, address, size, wdata, 1'b0),
                          transfer(1'b1, REG_TRAIN_PAT_LO, 3'd2, word, 1'b0)}, what, rdata);
      expect_reg(REG_TRAIN_PAT_LO, word, {what, ": the write behind it"});
      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS"});
      expect_reg(REG_TX_SLIP, {5'd0, programmed.tx_slip}, {what, ": TX_SLIP"});
      expect_reg(REG_ID, ID_VALUE, {what, ": ID"});
    endtask

    // ERRORS[4], the refused-access flag, and the first cycles after an AHB reset
    task automatic run_refused();
      logic [31:0] value;
      logic [31:0] rdata[$];
      bit error;
      word_t words[$];
      word_t wanted[$];

      setup(1'b1, 1'b1);
      expect_reg(REG_ID, 32'h4E49_4F03, "ID of release 1.2");

      // every cause of refusal sets the flag
      refusal_sets_flag(1'b0, REG_ID, 3'd0, 32'h0, "byte read");
      refusal_sets_flag(1'b1, REG_TX_SLIP, 3'd1, 32'hFFFF_FFFF, "halfword write");
      refusal_sets_flag(1'b0, REG_STATUS, 3'd3, 32'h0, "doubleword read");
      refusal_sets_flag(1'b0, 12'h044, 3'd2, 32'h0, "read of an unlisted address");
      refusal_sets_flag(1'b1, 12'h10C, 3'd2, 32'h1F, "write above the register map");
      refusal_sets_flag(1'b1, REG_ID, 3'd2, 32'h0, "write to ID");
      refusal_sets_flag(1'b1, REG_MBIST_FAIL, 3'd2, 32'h1, "write to MBIST_FAIL");
      refusal_sets_flag(1'b1, REG_WCAP + 12'h4, 3'd2, 32'h1, "write to WCAP");
      expect_reg(REG_TX_SLIP, {5'd0, programmed.tx_slip}, "TX_SLIP after refused writes");

      // core registers while the core is in reset
      set_reset(0, 1'b0);
      wait_status(STATUS_CORE_RESET, 1'b1, 1000.0, "core reset");
      refusal_sets_flag(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 0, 1'b0, 0, 8), "CMD in core reset");
      refusal_sets_flag(1'b1, REG_MBIST_CTRL, 3'd2, 32'h1, "MBIST_CTRL write in core reset");
      refusal_sets_flag(1'b0, REG_MBIST_STATUS, 3'd2, 32'h0, "MBIST_STATUS read in core reset");
      @(posedge ahb_clk);
      #0.3;
      set_reset(0, 1'b1);
      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset release");
      for (int plane = 0; plane < 4; plane++) begin
        expected[plane].map.clear();
      end
      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a refused write");

      // CMD behind a CMD write still in its data phase, and CMD while
      // CMD_FULL stays set behind a stalled read
      u_ahb.back_to_back({transfer(1'b1, REG_CMD, 3'd2, command_word(OP_END, 0, 1'b0, 0, 1), 1'b0),
                          transfer(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 1, 1'b0, 0, 8), 1'b1)},
                         "CMD behind CMD", rdata);
      expect_reg(REG_ERRORS, 32'h10, "ERRORS after CMD behind CMD");
      reg_write(REG_ERRORS, 32'h10);
      wait_taken();
      fill_queue(wanted);
      refusal_sets_flag(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300), "CMD while CMD_FULL");
      drain_queue(wanted, "CMD while CMD_FULL");

      // refused accesses to ERRORS itself clear nothing
      underrun();
      expect_reg(REG_ERRORS, 32'h08, "underrun");
      expect_error(1'b1, REG_ERRORS, 3'd0, 32'h1F);
      expect_reg(REG_ERRORS, 32'h18, "ERRORS after a refused byte write of ones to it");
      expect_error(1'b0, REG_ERRORS, 3'd1, 32'h0);
      expect_reg(REG_ERRORS, 32'h18, "ERRORS after a refused halfword read of it");
      reg_write(REG_ERRORS, 32'h1F);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS cleared");

      // transfers that do not reach this slave set nothing
      u_ahb.not_selected(1'b1, 12'hFFC, 32'h1, 1'b0);
      u_ahb.not_selected(1'b1, REG_ID, 32'h1, 1'b1);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS after transfers not for this slave");
      u_ahb.access_behind_wait(1'b0, 12'h048, 32'h0, 3, value, error);
      if (!error) begin
        fail("unlisted read behind a wait state got OKAY");
      end
      expect_reg(REG_ERRORS, 32'h10, "ERRORS after a refusal behind a wait state");
      reg_write(REG_ERRORS, 32'h10);
      u_ahb.cancelled_behind_wait(1'b0, 12'h044, 3'd2, 3);
      u_ahb.cancelled_behind_wait(1'b1, REG_ID, 3'd0, 1);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS after refused transfers dropped behind a wait state");

      // HRDATA means nothing in an ERROR response, but this slave drives the
      // addressed register on it, so a refused read of ERRORS shows the flag
      // already set in the response's first cycle.
      u_ahb.back_to_back({transfer(1'b0, REG_ERRORS, 3'd1, 32'h0, 1'b1)}, "refused read of ERRORS", rdata);
      if (rdata[0] !== 32'h10) begin
        fail($sformatf("refused read of ERRORS: %08h in the first ERROR cycle, the flag not set on its edge",
                       rdata[0]));
      end
      reg_write(REG_ERRORS, 32'h10);

      // A write of one to bit 4 in its data phase while the next address
      // phase is refused: the event wins on the shared edge.
      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0),
                          transfer(1'b0, 12'h044, 3'd2, 32'h0, 1'b1)}, "clear of bit 4 on the edge of a refusal",
                         rdata);
      expect_reg(REG_ERRORS, 32'h10, "ERRORS[4] set, cleared on the edge of a refusal");
      underrun();
      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h1F, 1'b0),
                          transfer(1'b1, REG_ERRORS, 3'd0, 32'h1F, 1'b1)},
                         "clear of ERRORS on the edge of a refused write to it", rdata);
      expect_reg(REG_ERRORS, 32'h10, "ERRORS cleared on the edge of a refused write to it");
      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0),
                          transfer(1'b1, REG_ERRORS, 3'd2, 32'h0, 1'b0)}, "clear of bit 4, then a write of zero",
                         rdata);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS[4] cleared before a write of zero");
      u_ahb.back_to_back({transfer(1'b0, REG_STATUS, 3'd1, 32'h0, 1'b1),
                          transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0)}, "write of one behind a refusal", rdata);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS[4] cleared behind a refusal");

      // AHB reset alone during a write burst clears the flags, read in the
      // first cycle after the pin rises
      random_words(700, words);
      command(OP_WRITE, 0, 1'b0, 200, 700);
      wait_taken();
      fork
        phy_send(words, solid);
        begin
          repeat (100) @(negedge wstb_clk);
          expect_error(1'b1, REG_STATUS, 3'd2, 32'h0);
          expect_reg(REG_ERRORS, 32'h10, "ERRORS before the AHB reset in a write");
          ahb_reset_pulse();
          ahb_access(1'b0, REG_ERRORS, 3'd2, 32'h0, value, error);
          if (error || value !== 32'h0) begin
            fail($sformatf("ERRORS in the first cycle after AHB reset: %08h, response error %b", value, error));
          end
          reg_read(REG_STATUS, value);
          if (!value[STATUS_ACTIVE]) begin
            fail("AHB reset with ERRORS[4] set: the write transfer no longer shows active");
          end
        end
      join
      expected[0].write_words(200, words);
      wait_page(0, "AHB reset during a write with ERRORS[4] set");
      underrun();
      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
      expect_reg(REG_ERRORS, 32'h18, "ERRORS before an AHB reset");
      ahb_reset_pulse();
      ahb_access(1'b0, REG_ERRORS, 3'd2, 32'h0, value, error);
      if (error || value !== 32'h0) begin
        fail($sformatf("ERRORS in the first cycle after AHB reset: %08h, response error %b", value, error));
      end

      // each refusal possible in the first cycle after an AHB reset alone
      refused_after_reset(1'b1, REG_TX_SLIP, 3'd1, 32'hFFFF_FFFF, "halfword write after AHB reset");
      refused_after_reset(1'b0, 12'h044, 3'd2, 32'h0, "unlisted read after AHB reset");
      refused_after_reset(1'b1, 12'h10C, 3'd2, 32'h1F, "unlisted write after AHB reset");
      refused_after_reset(1'b1, REG_ID, 3'd2, 32'h0, "write to ID after AHB reset");

      // the second cycle after the pin rises is still before the release
      begin
        logic [31:0] word;
        word = $urandom;
        expect_error(1'b0, 12'h044, 3'd2, 32'h0);
        ahb_reset_pulse();
        u_ahb.back_to_back({transfer(1'b1, REG_TRAIN_PAT_HI, 3'd2, word, 1'b0),
                            transfer(1'b0, REG_STATUS, 3'd0, 32'h0, 1'b0),
                            transfer(1'b1, REG_TRAIN_PAT_LO, 3'd2, ~word, 1'b0)},
                           "refusal in the second cycle after AHB reset", rdata);
        expect_reg(REG_TRAIN_PAT_HI, word, "write in the first cycle after AHB reset");
        expect_reg(REG_TRAIN_PAT_LO, ~word, "write behind a refusal in the second cycle after AHB reset");
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after a refusal in the second cycle after AHB reset");
      end

      // a core register with the core held in reset over the AHB reset
      set_reset(0, 1'b0);
      wait_status(STATUS_CORE_RESET, 1'b1, 1000.0, "core reset");
      refused_after_reset(1'b1, REG_MBIST_CTRL, 3'd2, 32'h1, "MBIST_CTRL write in core reset after AHB reset");
      @(posedge ahb_clk);
      #0.3;
      set_reset(0, 1'b1);
      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset release");
      for (int plane = 0; plane < 4; plane++) begin
        expected[plane].map.clear();
      end
      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a write refused after AHB reset");
      expect_reg(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a write refused after AHB reset");

      // CMD with CMD_FULL held over the AHB reset
      fill_queue(wanted);
      refused_after_reset(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300),
                          "CMD while CMD_FULL after AHB reset");
      expect_status(32'h0000_0002, 32'h0000_0002, "CMD_FULL held over the AHB reset");
      drain_queue(wanted, "CMD refused after AHB reset");

      program_settings(programmed);
      write_transfer(2, 100, 200, 0, "write after the refusals");
      read_check(2, 100, 200, "read after the refusals");
      check_errors(4'b0000, "refused");
    endtask

    // cases at the ports of nio_top, one file a group of the design's units
    `include "nio_tb_ports_ctrl.svh"
    `include "nio_tb_ports_slice.svh"
    `include "nio_tb_ports_io.svh"
    `include "nio_tb_ports_regs.svh"

  endclass

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %s still running after %0.0f us", test_name, limit_us);
    $fatal(1);
  end

  initial begin
    host bench;
    bench = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": bench.run_workload();
      "random": bench.run_random();
      "ends": bench.run_ends();
      "resets": bench.run_resets();
      "reset_skew": bench.run_reset_skew();
      "mbist": bench.run_mbist(1'b0);
      "mbist_fault": bench.run_mbist(1'b1);
      "training": bench.run_training();
      "repair": bench.run_repair();
      "errors": bench.run_errors();
      "refused": bench.run_refused();
      "ports": begin
        bench.run_ports_ctrl();
        bench.run_ports_slice();
        bench.run_ports_regs();
      end
      "ports_ctrl": bench.run_ports_ctrl();
      "ports_slice": bench.run_ports_slice();
      "ports_io": bench.run_ports_io();
      "ports_regs": bench.run_ports_regs();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    repeat (10) @(negedge core_clk);
    if (switch_checks > 0) begin
      $display("break-before-make checked at %0d clock switches, %0d handovers to core_clk", switch_checks,
               switch_handovers);
    end
    if (errors == 0) begin
      $display("%s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
