    // Cases at the ports of nio_top (run ports_ctrl), included in the host
    // class of nio_tb.

    // Write bursts for a list of commands. A burst starts once its command
    // has left CMD and the burst before it has gone, so bursts run back to
    // back wherever CMD_FULL allows it. With end_after set, an end follows
    // the last burst after 9 to 12 quiet strobe cycles.
    task automatic chained_writes(int planes[$], int starts[$], int counts[$], bit chains[$], bit end_after,
                                  string what);
      bit taken [8];
      word_t bursts[$][$];
      taken = '{default: 1'b0};
      foreach (planes[index]) begin
        word_t words[$];
        random_words(counts[index], words);
        bursts.push_back(words);
      end
      fork
        begin
          foreach (planes[index]) begin
            wait_taken();
            if (index > 0) begin
              taken[index - 1] = 1'b1;
            end
            command(OP_WRITE, planes[index], chains[index], starts[index], counts[index]);
          end
          wait_taken();
          taken[planes.size() - 1] = 1'b1;
        end
        begin
          foreach (planes[index]) begin
            wait (taken[index]);
            phy_send(bursts[index], solid);
          end
        end
      join
      if (end_after) begin
        quiet_strobes(9, 12);
        command(OP_END, planes[planes.size() - 1], 1'b0, 0, 1);
      end
      foreach (planes[index]) begin
        expected[planes[index]].write_words(starts[index], bursts[index]);
      end
      foreach (planes[index]) begin
        wait_page(planes[index], what);
      end
    endtask

    task automatic quiet_strobes(int low, int high);
      repeat ($urandom_range(high, low)) @(negedge wstb_clk);
    endtask

    // the next write holds its own words only, and nothing was dropped
    task automatic write_after(int plane, string what);
      write_transfer(plane, $urandom_range(900, 0), 64, 0, {what, ", next write"});
      wait_status(STATUS_ACTIVE, 1'b0, 4000.0, what);
      check_errors(4'b0000, what);
    endtask

    // The host reads part of a read, the read is ended or retargeted, and the
    // host starts read enable at the first STATUS read with bit 3 set. It
    // must get the new read's words only.
    task automatic read_after_stop(int step);
      word_t wanted[$];
      word_t actual[$];
      bit pattern[$];
      logic [31:0] status;
      int latency;
      int start;
      int count;
      realtime begun;
      string what;

      start = $urandom_range(1000, 0);
      count = $urandom_range(120, 40);
      what = $sformatf("read of plane 1 after a stop, step %0d", step);
      clear_errors();
      command(OP_READ, 0, 1'b0, 0, 1000);
      if (step % 4 == 3) begin
        wait_taken();
        repeat (step) @(negedge ahb_clk);
      end else begin
        wait_read_ready();
        enable_pattern(20, 0, pattern);
        phy_receive(pattern, actual, latency);
      end
      case (step % 4)
        1: begin
          command(OP_END, 0, 1'b0, 0, 1);
          command(OP_READ, 1, 1'b0, start, count);
        end
        2: begin
          command(OP_READ, 1, 1'b0, start, count);
          wait_taken();
        end
        default: command(OP_READ, 1, 1'b0, start, count);
      endcase

      begun = $realtime;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_READ_READY]) begin
          break;
        end
        if ($realtime - begun > 20000.0) begin
          fail($sformatf("%s: no read ready (STATUS %08h)", what, status));
          return;
        end
      end
      expected[1].read_words(start, count, wanted);
      enable_pattern(count, 0, pattern);
      phy_receive(pattern, actual, latency);
      void'(compare_words(what, actual, wanted));
      check_errors(4'b0000, what);
    endtask

    // read ready and the end or retarget of a read
    task automatic ports_ctrl_read_ready();
      for (int step = 0; step < 12; step++) begin
        read_after_stop(step);
      end
    endtask

    // An end meets a chained write on the plane of the write before it, and
    // an end meets a write given right after the end of a partial write on
    // its plane.
    task automatic ports_ctrl_end_waiting_write();
      for (int turn = 0; turn < 4; turn++) begin
        int planes[$];
        int starts[$];
        int counts[$];
        bit chains[$];
        int plane;
        string what;
        plane = turn;
        what = $sformatf("end after a chained write on plane %0d", plane);
        clear_errors();
        planes = '{plane, plane};
        counts = '{$urandom_range(500, 300), $urandom_range(20, 4)};
        starts = '{$urandom_range(400, 0), 1200 + $urandom_range(300, 0)};
        chains = '{1'b0, 1'b1};
        chained_writes(planes, starts, counts, chains, 1'b1, what);
        write_after((plane + 1) % 4, what);
      end

      for (int turn = 0; turn < 2; turn++) begin
        word_t first[$];
        word_t second[$];
        int plane;
        int start;
        string what;
        plane = 2 * turn;
        start = $urandom_range(1800, 1000);
        what = $sformatf("end of a write given after a partial write on plane %0d", plane);
        clear_errors();
        random_words($urandom_range(532, 513), first);
        random_words(20, second);
        command(OP_WRITE, plane, 1'b0, 0, 2048);
        wait_taken();
        phy_send(first, solid);
        quiet_strobes(9, 14);
        command(OP_END, plane, 1'b0, 0, 1);
        command(OP_WRITE, plane, 1'b0, start, $urandom_range(200, 100));
        wait_taken();
        phy_send(second, solid);
        quiet_strobes(9, 14);
        command(OP_END, plane, 1'b0, 0, 1);
        expected[plane].write_words(0, first);
        expected[plane].write_words(start, second);
        wait_page(plane, what);
        write_after(plane + 1, what);
      end
    endtask

    // A write whose plane is still busy with a commit or a map load when the
    // write is given. Its burst starts as soon as CMD_FULL clears.
    task automatic ports_ctrl_busy_plane();
      int planes[$];
      int starts[$];
      int counts[$];
      bit chains[$];
      int columns[$];
      word_t first[$];
      word_t second[$];
      int plane;

      // a full write, then a write with chain clear on its plane
      random_words(537, first);
      random_words(170, second);
      command(OP_WRITE, 3, 1'b0, 0, 537);
      wait_taken();
      phy_send(first, solid);
      quiet_strobes(9, 12);
      command(OP_WRITE, 3, 1'b0, 1200, 170);
      wait_taken();
      phy_send(second, solid);
      expected[3].write_words(0, first);
      expected[3].write_words(1200, second);
      wait_page(3, "write after a full write on its plane");
      write_after(0, "write after a full write on its plane");

      // chained writes to planes a, b, c, b
      clear_errors();
      planes = '{0, 1, 2, 1};
      starts = '{100, 50, 1500, 1000};
      counts = '{$urandom_range(600, 300), $urandom_range(500, 450), $urandom_range(8, 1), $urandom_range(400, 250)};
      chains = '{1'b0, 1'b1, 1'b1, 1'b1};
      chained_writes(planes, starts, counts, chains, 1'b0, "chained writes to planes 0, 1, 2, 1");
      write_after(3, "chained writes to planes 0, 1, 2, 1");

      // a retarget to the plane of the partial write that it ends
      clear_errors();
      random_words($urandom_range(480, 380), first);
      random_words(170, second);
      command(OP_WRITE, 2, 1'b0, 200, $urandom_range(1200, 600));
      wait_taken();
      phy_send(first, solid);
      quiet_strobes(9, 12);
      command(OP_WRITE, 2, 1'b0, 1300, 170);
      wait_taken();
      phy_send(second, solid);
      expected[2].write_words(200, first);
      expected[2].write_words(1300, second);
      wait_page(2, "retarget to the plane of a partial write");
      write_after(1, "retarget to the plane of a partial write");

      // A write straight after a repair load of its plane, with the load
      // given while the plane is idle and while it commits a full write. The
      // second write is chained, because chain clear would drop the load.
      for (int turn = 0; turn < 2; turn++) begin
        string what;
        plane = 1 - turn;
        what = $sformatf("write after a repair load of plane %0d, turn %0d", plane, turn);
        clear_errors();
        random_columns(30 + 20 * turn, columns);
        expected[plane].put_map(columns);
        load_page(plane);
        if (turn == 1) begin
          random_words(400, first);
          command(OP_WRITE, plane, 1'b0, 580, 400);
          wait_taken();
          phy_send(first, solid);
          expected[plane].write_words(580, first);
          quiet_strobes(9, 12);
        end
        random_words(300, second);
        command(OP_REPAIR, plane, 1'b0, 0, 1);
        command(OP_WRITE, plane, turn == 1, 1100, 300);
        expected[plane].load_map();
        wait_taken();
        phy_send(second, solid);
        expected[plane].write_words(1100, second);
        wait_page(plane, what);
        write_after(2, what);
      end
    endtask

    // reads shorter than the flop head's four words, each after a longer read
    task automatic ports_ctrl_short_reads();
      for (int count = 1; count <= 3; count++) begin
        read_check(0, 100, 64, "read before a short read");
        read_check(count, 40 + count, count, $sformatf("read of %0d words after a longer one", count));
      end
    endtask

    // reads with pauses of the read enable, which leave the flop head full at
    // each of its write positions
    task automatic ports_ctrl_paused_reads();
      int correct;
      for (int gap = 1; gap <= 12; gap++) begin
        read_transfer(gap % 4, 64 * gap, 97 + gap, gap, $sformatf("read with pauses of up to %0d cycles", gap),
                      correct);
      end
    endtask

    task automatic run_ports_ctrl();
      int only;
      int counts [4];
      if (!$value$plusargs("case=%d", only)) begin
        only = 0;
      end
      setup($urandom_range(1, 0), $urandom_range(1, 0));
      counts = '{20, 8, -1, 33};
      setup_maps(counts);
      if (only == 0 || only == 1) begin
        ports_ctrl_read_ready();
      end
      if (only == 0 || only == 2) begin
        ports_ctrl_end_waiting_write();
      end
      if (only == 0 || only == 3) begin
        ports_ctrl_busy_plane();
      end
      if (only == 0 || only == 4) begin
        ports_ctrl_short_reads();
      end
      if (only == 0 || only == 5) begin
        ports_ctrl_paused_reads();
      end
      wait_quiet(100, 20000.0, "ports_ctrl");
      expect_status(32'h0000_000E, 32'h0, "ports_ctrl");
      check_errors(4'b0000, "ports_ctrl");
    endtask
