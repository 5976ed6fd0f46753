    // Cases at the ports of nio_top (run ports_io), included in the host
    // class of nio_tb.

    // strobe outputs and status, as the design shows them
    task automatic expect_strobes_down(string what);
      if (phy_wr_dly !== '0 || phy_rd_dly !== '0) begin
        fail($sformatf("%s: delay codes %012h %012h, expected zero", what, phy_wr_dly, phy_rd_dly));
      end
      if (phy_rd_valid !== 1'b0) begin
        fail($sformatf("%s: phy_rd_valid is %b", what, phy_rd_valid));
      end
      expect_status(32'h0000_2008, 32'h0000_0000, {what, ": read ready and capture done"});
    endtask

    // The strobe clocks stay stopped from time zero while AHB and core leave
    // reset, as the integration notes allow.
    task automatic strobes_stopped_at_power_up();
      wstb_running = 1'b0;
      rden_running = 1'b0;
      repeat (8) @(posedge ahb_clk);
      release_registers("power-up with strobe clocks stopped");
      repeat (200) @(negedge ahb_clk);
      expect_strobes_down("power-up with strobe clocks stopped");
      wstb_running = 1'b1;
      rden_running = 1'b1;
    endtask

    // The documented write training leaves nothing in the write FIFO: the
    // words that arrive while the capture is armed go to the capture alone.
    task automatic training_burst_kept_out();
      settings_t settings;
      word_t words[$];
      settings = programmed;
      settings.wcap = 1'b1;
      program_settings(settings);
      update("capture armed");
      random_words(16, words);
      phy_send(words, solid);
      wait_status(STATUS_CAPTURE, 1'b1, 2000.0, "training burst captured");
      for (int index = 0; index < 8; index++) begin
        expect_reg(REG_WCAP + 12'(8 * index), words[index][31:0], $sformatf("training word %0d low", index));
        expect_reg(REG_WCAP + 12'(8 * index + 4), words[index][63:32], $sformatf("training word %0d high", index));
      end
      settings.wcap = 1'b0;
      program_settings(settings);
      update("capture disarmed");
      write_transfer(0, 200, 64, 0, "first write after write training");
      write_transfer(1, 900, 40, 0, "second write after write training");
      check_errors(4'b0000, "write training");
    endtask

    // One overflow and one underrun leave both event toggles high. An MBIST
    // run holds the strobe domains in reset and must not raise their flags.
    task automatic events_kept_through_mbist();
      word_t words[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      random_words(129, words);
      phy_send(words, solid);
      repeat (20) @(negedge ahb_clk);
      check_errors(4'b0100, "one write word over a full FIFO");
      pattern.push_back(1'b1);
      phy_receive(pattern, actual, latency);
      repeat (20) @(negedge ahb_clk);
      check_errors(4'b1100, "one read enable with no read");
      clear_errors();
      mbist(20'd0, "MBIST after one overflow and one underrun");
      repeat (20) @(negedge ahb_clk);
      check_errors(4'b0000, "MBIST after one overflow and one underrun");
      update("settings after MBIST");
      write_transfer(2, 300, 100, 0, "write after MBIST");
      read_check(2, 300, 100, "read after MBIST");
      check_errors(4'b0000, "transfers after MBIST");
    endtask

    // A short read leaves words in the flop head with read ready set, the
    // capture is full, and both strobe resets assert with a word on
    // phy_rd_valid. Each clock stops at the edge of its reset.
    task automatic strobes_stopped_in_reset();
      settings_t settings;
      word_t words[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      settings = programmed;
      settings.wcap = 1'b1;
      settings.rx_dly = {$urandom, $urandom} | 45'd1;
      settings.tx_dly = {$urandom, $urandom} | 45'd1;
      program_settings(settings);
      update("capture armed before the strobe resets");
      random_words(8, words);
      phy_send(words, solid);
      wait_status(STATUS_CAPTURE, 1'b1, 2000.0, "capture before the strobe resets");

      command(OP_READ, 3, 1'b0, 40, 4);
      wait_read_ready();
      pattern = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      fork
        phy_receive(pattern, actual, latency);
        begin
          do begin
            @(negedge rden_clk);
          end while (phy_rd_valid !== 1'b1);
          set_reset(2, 1'b0);
          u_phy.rd_stop = 1'b1;
          rden_running = 1'b0;
          @(negedge wstb_clk);
          set_reset(1, 1'b0);
          wstb_running = 1'b0;
          #800.0;
          expect_strobes_down("strobe resets with the clocks stopped");
          wstb_running = 1'b1;
          rden_running = 1'b1;
          repeat (5) @(negedge rden_clk);
          u_phy.rd_stop = 1'b0;
          release_strobes();
        end
      join

      // back to work with the trained settings
      clear_errors();
      settings.wcap = 1'b0;
      program_settings(settings);
      update("settings after the strobe resets");
      write_transfer(3, 700, 60, 0, "write after the strobe resets");
      read_check(3, 700, 60, "read after the strobe resets");
      check_errors(4'b0000, "transfers after the strobe resets");
    endtask

    task automatic run_ports_io();
      strobes_stopped_at_power_up();
      setup(1'b1, 1'b1);
      training_burst_kept_out();
      events_kept_through_mbist();
      strobes_stopped_in_reset();
    endtask
