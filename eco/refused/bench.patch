--- a/tb/nio_tb.sv
+++ b/tb/nio_tb.sv
@@ -560,16 +560,19 @@
       end
     endtask
 
+    // ERRORS[4] as the AHB master has seen the refusals
     task automatic check_errors(logic [3:0] wanted, string what);
       logic [31:0] value;
+      logic [31:0] full;
+      full = {27'd0, u_ahb.refused_flag, wanted};
       reg_read(REG_ERRORS, value);
-      if (value[3:0] !== wanted) begin
-        fail($sformatf("%s: ERRORS %04b, expected %04b", what, value[3:0], wanted));
+      if (value !== full) begin
+        fail($sformatf("%s: ERRORS %08h, expected %08h", what, value, full));
       end
     endtask
 
     task automatic clear_errors();
-      reg_write(REG_ERRORS, 32'hF);
+      reg_write(REG_ERRORS, 32'h1F);
       check_errors(4'b0000, "ERRORS after clearing");
     endtask
 
@@ -1971,7 +1974,7 @@
       expect_reg(REG_UPDATE, 32'h0, "UPDATE after MBIST");
 
       // strobe domains back on their own clocks, a new read replaces the old one
-      reg_write(REG_ERRORS, 32'hF);
+      reg_write(REG_ERRORS, 32'h1F);
       update("update after MBIST");
       read_check(0, 100, 300, "read after MBIST abandoned a read");
       write_transfer(2, 100, 600, 0, "write after MBIST");
@@ -2518,51 +2521,293 @@
       check_errors(4'b0000, "waiting words");
 
       // CMD while CMD_FULL: fill the queue behind a read that nobody takes
-      begin
-        int accepted;
-        int planes[$];
-        int starts[$];
-        bit full;
-        wanted.delete();
-        accepted = 0;
-        full = 1'b0;
-        for (int index = 0; index < 7 && !full; index++) begin
-          int plane;
-          plane = index % 4;
-          full = 1'b1;
-          for (int poll = 0; poll < 8; poll++) begin
-            reg_read(REG_STATUS, value);
-            if (!value[STATUS_CMD_FULL]) begin
-              full = 1'b0;
-              break;
-            end
-            repeat (4) @(negedge ahb_clk);
-          end
-          if (!full) begin
-            word_t part[$];
-            set_expect_idle(plane, 1'b0);
-            reg_write(REG_CMD, command_word(OP_READ, plane, index > 0, 200 * index, 300));
-            expected[plane].read_words(200 * index, 300, part);
-            wanted = {wanted, part};
-            accepted++;
+      fill_queue(wanted);
+      expect_error(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300));
+      drain_queue(wanted, "errors");
+      check_errors(4'b0000, "errors");
+    endtask
+
+    // chained reads until CMD_FULL stays set behind a read that nobody takes
+    task automatic fill_queue(output word_t wanted[$]);
+      logic [31:0] value;
+      int accepted;
+      bit full;
+      wanted.delete();
+      accepted = 0;
+      full = 1'b0;
+      for (int index = 0; index < 7 && !full; index++) begin
+        int plane;
+        plane = index % 4;
+        full = 1'b1;
+        for (int poll = 0; poll < 8; poll++) begin
+          reg_read(REG_STATUS, value);
+          if (!value[STATUS_CMD_FULL]) begin
+            full = 1'b0;
+            break;
           end
+          repeat (4) @(negedge ahb_clk);
         end
         if (!full) begin
-          fail("CMD_FULL never stayed set behind a stalled read");
+          word_t part[$];
+          set_expect_idle(plane, 1'b0);
+          reg_write(REG_CMD, command_word(OP_READ, plane, index > 0, 200 * index, 300));
+          expected[plane].read_words(200 * index, 300, part);
+          wanted = {wanted, part};
+          accepted++;
         end
-        $display("CMD_FULL stayed set after %0d commands behind a stalled read", accepted);
-        expect_error(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300));
-        wait_status(STATUS_READ_READY, 1'b1, 20000.0, "read ready behind a full queue");
-        enable_pattern(wanted.size(), 0, pattern);
-        phy_receive(pattern, actual, latency);
-        void'(compare_words($sformatf("%0d chained reads behind a full queue", accepted), actual, wanted));
-        repeat (400) @(negedge core_clk);
-        reg_read(REG_STATUS, value);
-        if (value[STATUS_READ_READY] || value[STATUS_CMD_FULL]) begin
-          fail($sformatf("refused command ran: STATUS %08h", value));
+      end
+      if (!full) begin
+        fail("CMD_FULL never stayed set behind a stalled read");
+      end
+      $display("CMD_FULL stayed set after %0d commands behind a stalled read", accepted);
+    endtask
+
+    // the queued reads return their words, and a refused command never runs
+    task automatic drain_queue(word_t wanted[$], string what);
+      logic [31:0] value;
+      word_t actual[$];
+      bit pattern[$];
+      int latency;
+      wait_status(STATUS_READ_READY, 1'b1, 20000.0, {what, ": read ready behind a full queue"});
+      enable_pattern(wanted.size(), 0, pattern);
+      phy_receive(pattern, actual, latency);
+      void'(compare_words({what, ": chained reads behind a full queue"}, actual, wanted));
+      repeat (400) @(negedge core_clk);
+      reg_read(REG_STATUS, value);
+      if (value[STATUS_READ_READY] || value[STATUS_CMD_FULL]) begin
+        fail($sformatf("%s: refused command ran: STATUS %08h", what, value));
+      end
+    endtask
+
+    // a refusal sets ERRORS[4], a write of zero keeps it and a write of one clears it
+    task automatic refusal_sets_flag(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
+                                     string what);
+      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS before"});
+      expect_error(write, address, size, wdata);
+      expect_reg(REG_ERRORS, 32'h10, {what, ": ERRORS after the refusal"});
+      reg_write(REG_ERRORS, 32'h0F);
+      expect_reg(REG_ERRORS, 32'h10, {what, ": ERRORS after a write of zero to bit 4"});
+      reg_write(REG_ERRORS, 32'h10);
+      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS after a write of one to bit 4"});
+    endtask
+
+    // ERRORS[3] from a read enable that finds no word
+    task automatic underrun();
+      word_t actual[$];
+      bit pattern[$];
+      int latency;
+      enable_pattern(4, 0, pattern);
+      phy_receive(pattern, actual, latency);
+      repeat (20) @(negedge ahb_clk);
+    endtask
+
+    task automatic ahb_reset_pulse();
+      set_reset(3, 1'b0);
+      repeat (4) @(posedge ahb_clk);
+      #0.3;
+      set_reset(3, 1'b1);
+    endtask
+
+    // AHB reset alone with ERRORS[4] set, then a refused access in the first
+    // cycle after the pin rises and a legal write at once behind it. Both
+    // are answered OKAY, the refused one changes nothing and sets no flag.
+    task automatic refused_after_reset(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
+                                       string what);
+      logic [31:0] rdata[$];
+      logic [31:0] word;
+      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
+      word = $urandom;
+      ahb_reset_pulse();
+      u_ahb.back_to_back({transfer(write, address, size, wdata, 1'b0),
+                          transfer(1'b1, REG_TRAIN_PAT_LO, 3'd2, word, 1'b0)}, what, rdata);
+      expect_reg(REG_TRAIN_PAT_LO, word, {what, ": the write behind it"});
+      expect_reg(REG_ERRORS, 32'h0, {what, ": ERRORS"});
+      expect_reg(REG_TX_SLIP, 32'h0, {what, ": TX_SLIP"});
+      expect_reg(REG_ID, ID_VALUE, {what, ": ID"});
+    endtask
+
+    // ERRORS[4], the refused-access flag, and the first cycles after an AHB reset
+    task automatic run_refused();
+      logic [31:0] value;
+      logic [31:0] rdata[$];
+      bit error;
+      word_t words[$];
+      word_t wanted[$];
+
+      setup(1'b1, 1'b1);
+      expect_reg(REG_ID, 32'h4E49_4F03, "ID of release 1.2");
+
+      // every cause of refusal sets the flag
+      refusal_sets_flag(1'b0, REG_ID, 3'd0, 32'h0, "byte read");
+      refusal_sets_flag(1'b1, REG_TX_SLIP, 3'd1, 32'hFFFF_FFFF, "halfword write");
+      refusal_sets_flag(1'b0, REG_STATUS, 3'd3, 32'h0, "doubleword read");
+      refusal_sets_flag(1'b0, 12'h044, 3'd2, 32'h0, "read of an unlisted address");
+      refusal_sets_flag(1'b1, 12'h10C, 3'd2, 32'h1F, "write above the register map");
+      refusal_sets_flag(1'b1, REG_ID, 3'd2, 32'h0, "write to ID");
+      refusal_sets_flag(1'b1, REG_MBIST_FAIL, 3'd2, 32'h1, "write to MBIST_FAIL");
+      refusal_sets_flag(1'b1, REG_WCAP + 12'h4, 3'd2, 32'h1, "write to WCAP");
+      expect_reg(REG_TX_SLIP, {5'd0, programmed.tx_slip}, "TX_SLIP after refused writes");
+
+      // core registers while the core is in reset
+      set_reset(0, 1'b0);
+      wait_status(STATUS_CORE_RESET, 1'b1, 1000.0, "core reset");
+      refusal_sets_flag(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 0, 1'b0, 0, 8), "CMD in core reset");
+      refusal_sets_flag(1'b1, REG_MBIST_CTRL, 3'd2, 32'h1, "MBIST_CTRL write in core reset");
+      refusal_sets_flag(1'b0, REG_MBIST_STATUS, 3'd2, 32'h0, "MBIST_STATUS read in core reset");
+      @(posedge ahb_clk);
+      #0.3;
+      set_reset(0, 1'b1);
+      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset release");
+      for (int plane = 0; plane < 4; plane++) begin
+        expected[plane].map.clear();
+      end
+      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a refused write");
+
+      // CMD behind a CMD write still in its data phase, and CMD while
+      // CMD_FULL stays set behind a stalled read
+      u_ahb.back_to_back({transfer(1'b1, REG_CMD, 3'd2, command_word(OP_END, 0, 1'b0, 0, 1), 1'b0),
+                          transfer(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 1, 1'b0, 0, 8), 1'b1)},
+                         "CMD behind CMD", rdata);
+      expect_reg(REG_ERRORS, 32'h10, "ERRORS after CMD behind CMD");
+      reg_write(REG_ERRORS, 32'h10);
+      wait_taken();
+      fill_queue(wanted);
+      refusal_sets_flag(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300), "CMD while CMD_FULL");
+      drain_queue(wanted, "CMD while CMD_FULL");
+
+      // refused accesses to ERRORS itself clear nothing
+      underrun();
+      expect_reg(REG_ERRORS, 32'h08, "underrun");
+      expect_error(1'b1, REG_ERRORS, 3'd0, 32'h1F);
+      expect_reg(REG_ERRORS, 32'h18, "ERRORS after a refused byte write of ones to it");
+      expect_error(1'b0, REG_ERRORS, 3'd1, 32'h0);
+      expect_reg(REG_ERRORS, 32'h18, "ERRORS after a refused halfword read of it");
+      reg_write(REG_ERRORS, 32'h1F);
+      expect_reg(REG_ERRORS, 32'h0, "ERRORS cleared");
+
+      // transfers that do not reach this slave set nothing
+      u_ahb.not_selected(1'b1, 12'hFFC, 32'h1, 1'b0);
+      u_ahb.not_selected(1'b1, REG_ID, 32'h1, 1'b1);
+      expect_reg(REG_ERRORS, 32'h0, "ERRORS after transfers not for this slave");
+      u_ahb.access_behind_wait(1'b0, 12'h048, 32'h0, 3, value, error);
+      if (!error) begin
+        fail("unlisted read behind a wait state got OKAY");
+      end
+      expect_reg(REG_ERRORS, 32'h10, "ERRORS after a refusal behind a wait state");
+      reg_write(REG_ERRORS, 32'h10);
+      u_ahb.cancelled_behind_wait(1'b0, 12'h044, 3'd2, 3);
+      u_ahb.cancelled_behind_wait(1'b1, REG_ID, 3'd0, 1);
+      expect_reg(REG_ERRORS, 32'h0, "ERRORS after refused transfers dropped behind a wait state");
+
+      // HRDATA means nothing in an ERROR response, but this slave drives the
+      // addressed register on it, so a refused read of ERRORS shows the flag
+      // already set in the response's first cycle.
+      u_ahb.back_to_back({transfer(1'b0, REG_ERRORS, 3'd1, 32'h0, 1'b1)}, "refused read of ERRORS", rdata);
+      if (rdata[0] !== 32'h10) begin
+        fail($sformatf("refused read of ERRORS: %08h in the first ERROR cycle, the flag not set on its edge",
+                       rdata[0]));
+      end
+      reg_write(REG_ERRORS, 32'h10);
+
+      // A write of one to bit 4 in its data phase while the next address
+      // phase is refused: the event wins on the shared edge.
+      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
+      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0),
+                          transfer(1'b0, 12'h044, 3'd2, 32'h0, 1'b1)}, "clear of bit 4 on the edge of a refusal",
+                         rdata);
+      expect_reg(REG_ERRORS, 32'h10, "ERRORS[4] set, cleared on the edge of a refusal");
+      underrun();
+      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h1F, 1'b0),
+                          transfer(1'b1, REG_ERRORS, 3'd0, 32'h1F, 1'b1)},
+                         "clear of ERRORS on the edge of a refused write to it", rdata);
+      expect_reg(REG_ERRORS, 32'h10, "ERRORS cleared on the edge of a refused write to it");
+      u_ahb.back_to_back({transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0),
+                          transfer(1'b1, REG_ERRORS, 3'd2, 32'h0, 1'b0)}, "clear of bit 4, then a write of zero",
+                         rdata);
+      expect_reg(REG_ERRORS, 32'h0, "ERRORS[4] cleared before a write of zero");
+      u_ahb.back_to_back({transfer(1'b0, REG_STATUS, 3'd1, 32'h0, 1'b1),
+                          transfer(1'b1, REG_ERRORS, 3'd2, 32'h10, 1'b0)}, "write of one behind a refusal", rdata);
+      expect_reg(REG_ERRORS, 32'h0, "ERRORS[4] cleared behind a refusal");
+
+      // AHB reset alone during a write burst clears the flags, read in the
+      // first cycle after the pin rises
+      random_words(700, words);
+      command(OP_WRITE, 0, 1'b0, 200, 700);
+      wait_taken();
+      fork
+        phy_send(words, solid);
+        begin
+          repeat (100) @(negedge wstb_clk);
+          expect_error(1'b1, REG_STATUS, 3'd2, 32'h0);
+          expect_reg(REG_ERRORS, 32'h10, "ERRORS before the AHB reset in a write");
+          ahb_reset_pulse();
+          ahb_access(1'b0, REG_ERRORS, 3'd2, 32'h0, value, error);
+          if (error || value !== 32'h0) begin
+            fail($sformatf("ERRORS in the first cycle after AHB reset: %08h, response error %b", value, error));
+          end
+          reg_read(REG_STATUS, value);
+          if (!value[STATUS_ACTIVE]) begin
+            fail("AHB reset with ERRORS[4] set: the write transfer no longer shows active");
+          end
         end
+      join
+      expected[0].write_words(200, words);
+      wait_page(0, "AHB reset during a write with ERRORS[4] set");
+      underrun();
+      expect_error(1'b0, 12'h044, 3'd2, 32'h0);
+      expect_reg(REG_ERRORS, 32'h18, "ERRORS before an AHB reset");
+      ahb_reset_pulse();
+      ahb_access(1'b0, REG_ERRORS, 3'd2, 32'h0, value, error);
+      if (error || value !== 32'h0) begin
+        fail($sformatf("ERRORS in the first cycle after AHB reset: %08h, response error %b", value, error));
       end
-      check_errors(4'b0000, "errors");
+
+      // each refusal possible in the first cycle after an AHB reset alone
+      refused_after_reset(1'b1, REG_TX_SLIP, 3'd1, 32'hFFFF_FFFF, "halfword write after AHB reset");
+      refused_after_reset(1'b0, 12'h044, 3'd2, 32'h0, "unlisted read after AHB reset");
+      refused_after_reset(1'b1, 12'h10C, 3'd2, 32'h1F, "unlisted write after AHB reset");
+      refused_after_reset(1'b1, REG_ID, 3'd2, 32'h0, "write to ID after AHB reset");
+
+      // the second cycle after the pin rises is still before the release
+      begin
+        logic [31:0] word;
+        word = $urandom;
+        expect_error(1'b0, 12'h044, 3'd2, 32'h0);
+        ahb_reset_pulse();
+        u_ahb.back_to_back({transfer(1'b1, REG_TRAIN_PAT_HI, 3'd2, word, 1'b0),
+                            transfer(1'b0, REG_STATUS, 3'd0, 32'h0, 1'b0),
+                            transfer(1'b1, REG_TRAIN_PAT_LO, 3'd2, ~word, 1'b0)},
+                           "refusal in the second cycle after AHB reset", rdata);
+        expect_reg(REG_TRAIN_PAT_HI, word, "write in the first cycle after AHB reset");
+        expect_reg(REG_TRAIN_PAT_LO, ~word, "write behind a refusal in the second cycle after AHB reset");
+        expect_reg(REG_ERRORS, 32'h0, "ERRORS after a refusal in the second cycle after AHB reset");
+      end
+
+      // a core register with the core held in reset over the AHB reset
+      set_reset(0, 1'b0);
+      wait_status(STATUS_CORE_RESET, 1'b1, 1000.0, "core reset");
+      refused_after_reset(1'b1, REG_MBIST_CTRL, 3'd2, 32'h1, "MBIST_CTRL write in core reset after AHB reset");
+      @(posedge ahb_clk);
+      #0.3;
+      set_reset(0, 1'b1);
+      wait_status(STATUS_CORE_RESET, 1'b0, 1000.0, "core reset release");
+      for (int plane = 0; plane < 4; plane++) begin
+        expected[plane].map.clear();
+      end
+      expect_reg(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL after a write refused after AHB reset");
+      expect_reg(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a write refused after AHB reset");
+
+      // CMD with CMD_FULL held over the AHB reset
+      fill_queue(wanted);
+      refused_after_reset(1'b1, REG_CMD, 3'd2, command_word(OP_READ, 3, 1'b1, 1500, 300),
+                          "CMD while CMD_FULL after AHB reset");
+      expect_status(32'h0000_0002, 32'h0000_0002, "CMD_FULL held over the AHB reset");
+      drain_queue(wanted, "CMD refused after AHB reset");
+
+      program_settings(programmed);
+      write_transfer(2, 100, 200, 0, "write after the refusals");
+      read_check(2, 100, 200, "read after the refusals");
+      check_errors(4'b0000, "refused");
     endtask
 
   endclass
@@ -2593,6 +2838,7 @@
       "training": bench.run_training();
       "repair": bench.run_repair();
       "errors": bench.run_errors();
+      "refused": bench.run_refused();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     repeat (10) @(negedge core_clk);
--- a/tb/nio_tb_ahb.sv
+++ b/tb/nio_tb_ahb.sv
@@ -40,6 +40,10 @@
   bit checking = 1'b0;
   bit other_slave_wait = 1'b0;
 
+  // ERRORS[4] as the slave must hold it: set by an ERROR response, cleared by
+  // an OKAY write of one to it and by the AHB reset
+  bit refused_flag = 1'b0;
+
   // Pins change only here. Tasks queue whole programs of cycles, so no pin
   // is written from the caller's process.
   bus_cycle_t program_cycles[$];
@@ -80,6 +84,9 @@
     if (checking && !next.data_phase && ahb_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
       nio_tb_pkg::fail($sformatf("AHB slave not in a data phase: hreadyout %b hresp %b", hreadyout, hresp));
     end
+    if (!ahb_rst_n) begin
+      refused_flag = 1'b0;
+    end
 
     if (program_running) begin
       program_samples.push_back(sample);
@@ -148,6 +155,14 @@
     return 1'b1;
   endfunction
 
+  function automatic void follow_errors(bit write, logic [11:0] address, logic [31:0] wdata, bit error);
+    if (error) begin
+      refused_flag = 1'b1;
+    end else if (write && address == nio_tb_pkg::REG_ERRORS && wdata[nio_tb_pkg::ERROR_REFUSED]) begin
+      refused_flag = 1'b0;
+    end
+  endfunction
+
   // one transfer with idle cycles around it
   task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error);
@@ -159,6 +174,7 @@
     run(cycles, samples);
     error = response(address, samples[0], samples[1]);
     rdata = samples[0].rdata;
+    follow_errors(write, address, wdata, error);
   endtask
 
   // two transfers back to back, the second address phase in the first data phase
@@ -179,6 +195,67 @@
     end
     first_rdata = samples[0].rdata;
     second_rdata = samples[1].rdata;
+    follow_errors(first_write, first_address, first_wdata, 1'b0);
+    follow_errors(second_write, second_address, second_wdata, 1'b0);
+  endtask
+
+  // Transfers back to back, each address phase in the data phase of the one
+  // before. Behind an ERROR the next address phase is held through the
+  // response's first cycle, where hready is low. The response is checked in
+  // every cycle up to two idle cycles after the last transfer, so a lone
+  // ERROR cycle fails.
+  task automatic back_to_back(input nio_tb_pkg::transfer_t transfers[$], input string what,
+                              output logic [31:0] rdata[$]);
+    bus_cycle_t cycles[$];
+    bus_sample_t samples[$];
+    bus_cycle_t cycle;
+    bit ready[$];
+    bit error[$];
+    int taken[$];
+    logic [31:0] wdata;
+    wdata = 32'($urandom);
+    foreach (transfers[index]) begin
+      cycle = address_cycle(transfers[index].write, transfers[index].address, transfers[index].size, wdata);
+      cycle.data_phase = index > 0;
+      if (index > 0 && transfers[index - 1].error) begin
+        cycles.push_back(cycle);
+        ready.push_back(1'b1);
+        error.push_back(1'b1);
+        cycle.wdata = 32'($urandom);
+      end
+      taken.push_back(cycles.size());
+      cycles.push_back(cycle);
+      ready.push_back(!transfers[index].error);
+      error.push_back(transfers[index].error);
+      wdata = transfers[index].write && !transfers[index].error ? transfers[index].wdata : 32'($urandom);
+    end
+    if (transfers[transfers.size() - 1].error) begin
+      cycles.push_back(idle_cycle(wdata, 1'b1));
+      ready.push_back(1'b1);
+      error.push_back(1'b1);
+      wdata = 32'($urandom);
+    end
+    repeat (2) begin
+      cycles.push_back(idle_cycle(wdata, 1'b1));
+      ready.push_back(1'b1);
+      error.push_back(1'b0);
+      wdata = 32'($urandom);
+    end
+    run(cycles, samples);
+    foreach (cycles[index]) begin
+      if (samples[index].ready !== ready[index] || samples[index].error !== error[index]) begin
+        nio_tb_pkg::fail($sformatf("%s: bus cycle %0d of %0d has hreadyout %b hresp %b, expected %b %b", what,
+                                   index, cycles.size(), samples[index].ready, samples[index].error, ready[index],
+                                   error[index]));
+        break;
+      end
+    end
+    rdata.delete();
+    foreach (transfers[index]) begin
+      rdata.push_back(samples[taken[index]].rdata);
+      follow_errors(transfers[index].write, transfers[index].address, transfers[index].wdata,
+                    transfers[index].error);
+    end
   endtask
 
   // Our address phase is held while another slave's data phase waits, so
@@ -203,6 +280,21 @@
     end
     error = response(address, samples[waits], samples[waits + 1]);
     rdata = samples[waits].rdata;
+    follow_errors(write, address, wdata, error);
+  endtask
+
+  // Our address phase waits behind another slave's data phase and is then
+  // dropped, as a master may do behind an ERROR. The slave must not answer.
+  task automatic cancelled_behind_wait(input bit write, input logic [11:0] address, input logic [2:0] size,
+                                       input int waits);
+    bus_cycle_t cycles[$];
+    bus_sample_t samples[$];
+    bus_cycle_t cycle;
+    cycle = address_cycle(write, address, size, 32'($urandom));
+    cycle.other_wait = 1'b1;
+    repeat (waits) cycles.push_back(cycle);
+    repeat (2) cycles.push_back(idle_cycle(32'($urandom), 1'b0));
+    run(cycles, samples);
   endtask
 
   // a transfer addressed to another slave, or an idle transfer to this one
--- a/tb/nio_tb_pkg.sv
+++ b/tb/nio_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_MBIST_FAIL = 12'h040;
   localparam logic [11:0] REG_WCAP = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E49_4F02;
+  localparam logic [31:0] ID_VALUE = 32'h4E49_4F03;
 
   // STATUS fields
   localparam int STATUS_CORE_RESET = 0;
@@ -35,6 +35,27 @@
   localparam int ERROR_WRITE_ABORT = 1;
   localparam int ERROR_OVERFLOW = 2;
   localparam int ERROR_UNDERRUN = 3;
+  localparam int ERROR_REFUSED = 4;
+
+  // one transfer of a back-to-back program, with the response it must get
+  typedef struct {
+    bit          write;
+    logic [11:0] address;
+    logic [2:0]  size;
+    logic [31:0] wdata;
+    bit          error;
+  } transfer_t;
+
+  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
+                                         bit error);
+    transfer_t result;
+    result.write = write;
+    result.address = address;
+    result.size = size;
+    result.wdata = wdata;
+    result.error = error;
+    return result;
+  endfunction
 
   int errors = 0;
 
