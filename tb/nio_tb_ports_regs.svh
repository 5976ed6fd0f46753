    // Cases at the ports of nio_top (run ports_regs), included in the host
    // class of nio_tb.
    task automatic expect_setting_registers(settings_t settings, string what);
      logic [11:0] addresses [9];
      logic [31:0] wanted [9];
      logic [31:0] value;
      string wrong;
      addresses = '{REG_TX_SLIP, REG_RX_SLIP, REG_IO_CFG, REG_TRAIN_PAT_LO, REG_TRAIN_PAT_HI, REG_RX_DLY_LO,
                    REG_RX_DLY_HI, REG_TX_DLY_LO, REG_TX_DLY_HI};
      wanted = '{{5'd0, settings.tx_slip}, {5'd0, settings.rx_slip},
                 {27'd0, settings.wcap, settings.train_mode, settings.tx_dbi, settings.rx_dbi},
                 settings.pattern[31:0], settings.pattern[63:32], {2'd0, settings.rx_dly[29:0]},
                 {17'd0, settings.rx_dly[44:30]}, {2'd0, settings.tx_dly[29:0]}, {17'd0, settings.tx_dly[44:30]}};
      wrong = "";
      for (int index = 0; index < 9; index++) begin
        reg_read(addresses[index], value);
        if (value !== wanted[index]) begin
          wrong = {wrong, $sformatf(" %03h reads %08h, expected %08h;", addresses[index], value, wanted[index])};
        end
      end
      if (wrong != "") begin
        fail($sformatf("%s: setting registers:%s", what, wrong));
      end
    endtask

    // An AHB reset 0 to 4 cycles after an UPDATE write leaves the update to
    // complete, so the PHY and the registers hold the new settings.
    task automatic update_over_ahb_reset();
      int counts [4];
      settings_t previous;
      settings_t wanted;

      setup(1'b1, 1'b0);
      counts = '{6, 11, 3, 9};
      setup_maps(counts);

      for (int delay = 0; delay <= 4; delay++) begin
        string what;
        what = $sformatf("AHB reset %0d cycles after UPDATE", delay);
        previous = programmed;
        wanted = random_settings(delay % 2 == 0, delay % 2 == 1);
        program_settings(wanted);
        reg_write(REG_UPDATE, 32'h1);
        repeat (delay) @(posedge ahb_clk);
        #0.3;
        set_reset(3, 1'b0);
        repeat (2) @(posedge ahb_clk);
        #0.3;
        set_reset(3, 1'b1);
        wait_update_done(what);
        repeat (4) @(negedge rden_clk);
        expect_setting_registers(wanted, what);
        write_side_follows();
        read_side_follows();
        if (phy_wr_dly !== wanted.rx_dly || phy_rd_dly !== wanted.tx_dly) begin
          fail($sformatf("%s: delay codes %012h %012h, expected %012h %012h (before the update %012h %012h)", what,
                         phy_wr_dly, phy_rd_dly, wanted.rx_dly, wanted.tx_dly, previous.rx_dly, previous.tx_dly));
          break;
        end
      end

      // slips and DBI of the last update
      write_transfer(2, 300, 200, 0, "write after an AHB reset in an update");
      read_check(2, 280, 240, "read after an AHB reset in an update");
      check_errors(4'b0000, "AHB resets in updates");
    endtask

    // MBIST_CTRL is a core register: an AHB reset leaves a run going to done,
    // and a core reset ends the run, so the repair loads of the recovery run.
    task automatic mbist_over_resets();
      int counts [4];
      logic [31:0] value;

      setup(1'b1, 1'b1);
      counts = '{4, 0, 17, 8};
      setup_maps(counts);
      write_transfer(1, 100, 300, 0, "write before MBIST");

      // core reset in a run
      all_idle(1'b1);
      reg_write(REG_MBIST_CTRL, 32'h1);
      repeat (700) @(negedge core_clk);
      set_reset(0, 1'b0);
      repeat (12) @(posedge ahb_clk);
      #0.3;
      set_reset(0, 1'b1);
      for (int plane = 0; plane < 4; plane++) begin
        expected[plane].map.clear();
      end
      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset in a run");
      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a core reset in a run");
      expect_reg(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a core reset in a run");
      command(OP_REPAIR, 0, 1'b0, 0, 1);
      wait_status(STATUS_CMD_FULL, 1'b0, 5000.0, "repair load after a core reset in a run");

      // end a run left going, so that the steps below still run
      reg_read(REG_MBIST_CTRL, value);
      if (value[0]) begin
        reg_write(REG_MBIST_CTRL, 32'h0);
      end
      wait_quiet(200, 20000.0, "repair load after a core reset in a run");

      // recovery
      update("update after a core reset in MBIST");
      setup_maps(counts);
      write_transfer(3, 500, 400, 0, "write after a core reset in MBIST");
      read_check(3, 450, 500, "read after a core reset in MBIST");

      // AHB reset in a run
      all_idle(1'b1);
      reg_write(REG_MBIST_CTRL, 32'h1);
      #1000.0;
      set_reset(3, 1'b0);
      repeat (4) @(posedge ahb_clk);
      #0.3;
      set_reset(3, 1'b1);
      expect_reg(REG_MBIST_CTRL, 32'h1, "MBIST_CTRL after an AHB reset in a run");
      wait_mbist_done(10000.0, "MBIST run over an AHB reset");
      expect_reg(REG_MBIST_STATUS, 32'h1, "MBIST_STATUS of a run over an AHB reset");
      expect_reg(REG_MBIST_FAIL, 32'h0, "MBIST_FAIL of a run over an AHB reset");
      reg_write(REG_MBIST_CTRL, 32'h0);
      repeat (8) @(negedge ahb_clk);
      expect_reg(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a run over an AHB reset");
      repeat (40) @(negedge wstb_clk);
      expect_setting_registers(programmed, "settings after an AHB reset in MBIST");
      update("update after MBIST over an AHB reset");
      read_check(1, 100, 300, "read of a plane written before both runs");
      read_check(3, 500, 400, "read of a plane written between the runs");
      check_errors(4'b0000, "MBIST over resets");
    endtask

    task automatic run_ports_regs();
      update_over_ahb_reset();
      mbist_over_resets();
    endtask
