    // Cases at the ports of nio_top (run ports_slice), included in the host
    // class of nio_tb.

    // Reads chained across planes, the first ones written before the host
    // starts and the rest during the burst, with phy_rd_en held for every
    // word.
    task automatic chained_burst(int planes[$], int starts[$], int counts[$], int early, string what);
      word_t wanted[$];
      word_t segment[$];
      word_t actual[$];
      bit pattern[$];
      int latency;
      int underruns;
      int wrong;
      int first_wrong;
      logic [31:0] errors;

      wanted.delete();
      foreach (planes[index]) begin
        expected[planes[index]].read_words(starts[index], counts[index], segment);
        wanted = {wanted, segment};
      end
      for (int index = 0; index < early; index++) begin
        command(OP_READ, planes[index], index > 0, starts[index], counts[index]);
      end
      wait_status(STATUS_READ_READY, 1'b1, 4000.0, what);
      enable_pattern(wanted.size(), 0, pattern);
      fork
        phy_receive(pattern, actual, latency);
        begin
          for (int index = early; index < planes.size(); index++) begin
            command(OP_READ, planes[index], 1'b1, starts[index], counts[index]);
          end
        end
      join

      underruns = 0;
      wrong = 0;
      first_wrong = -1;
      foreach (wanted[index]) begin
        if (index >= actual.size() || actual[index] !== wanted[index]) begin
          wrong++;
          underruns += int'(index < actual.size() && actual[index] === '0);
          if (first_wrong < 0) begin
            first_wrong = index;
          end
        end
      end
      reg_read(REG_ERRORS, errors);
      if (wrong > 0 || errors[3] || actual.size() != wanted.size() || latency != 3) begin
        fail($sformatf("%s: %0d of %0d words wrong from word %0d, %0d of them zero, ERRORS %08h, latency %0d",
                       what, wrong, wanted.size(), first_wrong, underruns, errors, latency));

        // words left behind by an underrun are flushed for the next case
        command(OP_END, planes[planes.size() - 1], 1'b0, 0, 1);
        wait_status(STATUS_ACTIVE, 1'b0, 4000.0, {what, ", end after the failure"});
        reg_write(REG_ERRORS, 32'h1F);
      end
      wait_status(STATUS_ACTIVE, 1'b0, 4000.0, what);
    endtask

    task automatic run_ports_slice();
      int counts [4];
      int columns[$];
      int firsts[$];
      int seconds[$];
      int lengths[$];

      // plane 2 has whole bad words just after word 0, which slows its fill
      setup(1'b1, 1'b1);
      counts = '{20, REPAIR_ENTRIES, -1, 31};
      setup_maps(counts);
      for (int word = 2; word < 12; word += 3) begin
        for (int lane = 0; lane < 8; lane++) begin
          columns.push_back(8 * word + lane);
        end
      end
      columns.push_back(8 * 530 + 1);
      columns.push_back(8 * 700 + 6);
      expected[2].put_map(columns);
      repair_load(2, "clustered map");
      all_idle(1'b1);

      // first-read lengths against a second read of 256 to 1,024 words
      firsts = '{64, 64, 128, 1, 2, 3, 20, 32, 100, 200, 255, 64};
      seconds = '{256, 512, 512, 512, 512, 512, 512, 700, 512, 512, 512, 1024};
      foreach (firsts[index]) begin
        int first_plane;
        int second_plane;
        int starts[$];
        first_plane = index % 4;
        second_plane = (index % 2 == 0) ? 2 : (first_plane + 1) % 4;
        if (second_plane == first_plane) begin
          second_plane = 3;
        end
        starts = '{random_start(first_plane, firsts[index]), (second_plane == 2) ? 0 : 512 * (index % 3)};
        lengths = '{firsts[index], seconds[index]};
        chained_burst('{first_plane, second_plane}, starts, lengths, 2,
                      $sformatf("plane %0d %0d words, then plane %0d %0d words", first_plane, firsts[index],
                                second_plane, seconds[index]));
      end

      // a short read in the middle, the third read written during the burst
      chained_burst('{0, 1, 2}, '{300, 1200, 0}, '{64, 64, 512}, 2, "planes 0, 1 and 2 with 64, 64 and 512 words");
      chained_burst('{3, 2, 0}, '{40, 5, 900}, '{1, 128, 600}, 2, "planes 3, 2 and 0 with 1, 128 and 600 words");
      check_errors(4'b0000, "chained reads across planes");
    endtask
