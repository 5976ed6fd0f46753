module nio_sequencer
  import nio_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // command from the register file
  input  logic            cmd_req,
  input  logic [27:0]     cmd_word,
  output logic            cmd_ack,
  input  logic            mbist_active,

  // slices through their stations
  output logic [3:0]      slice_cmd_valid,
  output logic [1:0]      slice_cmd_op,
  output logic [10:0]     slice_cmd_col,
  output logic [11:0]     slice_cmd_len,
  input  logic [3:0]      slice_cmd_ready,
  input  logic [3:0]      slice_idle,
  input  logic [3:0]      slice_credit_valid,
  input  logic [3:0][9:0] slice_credit_words,
  output logic [3:0]      slice_rd_req,
  output logic [1:0]      slice_rd_req_tag,

  // I/O partition
  output logic [1:0]      sp_rd_tag_cur,
  input  logic            sp_rd_credit,
  output logic            sp_rd_done,
  output logic            sp_rd_flush_req,
  input  logic            sp_rd_flush_ack,
  input  logic            sp_wr_avail,
  output logic            sp_wr_pop,
  input  logic            sp_wstb_down,
  input  logic            sp_rden_down,

  // target slice of the word that u_io returns in this cycle
  output logic [3:0]      route_slice,

  // status
  output logic            transfer_active,
  output logic            rd_abort_toggle,
  output logic            wr_abort_toggle
);

  // A slice status seen through the station and the input register below is
  // stale for a few cycles after a command. HOLDOFF covers a slice that
  // registers both its command input and its status outputs.
  localparam logic [2:0] HOLDOFF = 3'd7;
  localparam logic [4:0] QUIET_CYCLES = 5'd16;
  localparam int POP_STAGES = IO_WR_POP_LATENCY + 2;
  localparam logic [7:0] RD_CREDITS = 8'd128;

  // A stopped write counts its words SETTLE_CYCLES after the take, so that a
  // word delivered just before CMD was written is in wr_count: 3 strobe
  // cycles to the write pointer (under 8 core cycles), 3 in the synchronizer,
  // 3 to an avail pulse queued behind another word and 2 to wr_count. The
  // wait must stay below about 28 cycles, the earliest that a word of a burst
  // started once CMD_FULL has cleared can be counted.
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  // inputs from the stations, registered again because the stations sit
  // far along the spine
  logic [3:0]      ready_in;
  logic [3:0]      idle_in;
  logic [3:0]      credit_valid_in;
  logic [3:0][9:0] credit_add_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= 4'd0;
      idle_in <= 4'd0;
      credit_valid_in <= 4'd0;
    end else begin
      ready_in <= slice_cmd_ready;
      idle_in <= slice_idle;
      credit_valid_in <= slice_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_add_in[slice] <= slice_credit_valid[slice] ? slice_credit_words[slice] : 10'd0;
    end
  end

  // inputs from the I/O partition
  logic rd_credit_in;
  logic wr_avail_in;
  logic flush_ack_in;
  logic wstb_down;
  logic rden_down;
  logic wstb_down_prev;
  logic rden_down_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit_in <= 1'b0;
      wr_avail_in <= 1'b0;
      flush_ack_in <= 1'b0;
      wstb_down <= 1'b0;
      rden_down <= 1'b0;
      wstb_down_prev <= 1'b0;
      rden_down_prev <= 1'b0;
    end else begin
      rd_credit_in <= sp_rd_credit;
      wr_avail_in <= sp_wr_avail;
      flush_ack_in <= sp_rd_flush_ack;
      wstb_down <= sp_wstb_down;
      rden_down <= sp_rden_down;
      wstb_down_prev <= wstb_down;
      rden_down_prev <= rden_down;
    end
  end

  // queue of two entries, head is the active one
  // The head is also kept one-hot to split its fanout.
  logic              head;
  logic [1:0]        entry_is_active;
  logic [1:0]        entry_valid;
  logic [1:0][1:0]   entry_op;
  logic [1:0][1:0]   entry_plane;
  logic [1:0][3:0]   entry_slice;
  logic [1:0][10:0]  entry_col;
  logic [1:0][11:0]  entry_left;
  logic [1:0]        entry_last;
  logic [1:0]        entry_second;
  logic [1:0]        entry_sent;
  logic              active_settling;
  logic [4:0]        settle_left;
  logic              settle_over;
  logic              active_draining;
  logic [7:0]        drain_left;
  logic              drain_last;
  logic              drain_second;

  logic        active_valid;
  logic [1:0]  active_op;
  logic [1:0]  active_plane;
  logic [3:0]  active_slice;
  logic [10:0] active_col;
  logic [11:0] active_left;
  logic        active_last;
  logic        active_sent;
  logic        queued_valid;
  logic [1:0]  queued_op;
  logic [1:0]  queued_plane;
  logic [3:0]  queued_slice;
  logic [10:0] queued_col;
  logic [11:0] queued_left;
  logic        queued_sent;

  assign active_valid = |(entry_valid & entry_is_active);
  assign active_op = entry_op[head];
  assign active_plane = entry_plane[head];
  assign active_slice = entry_slice[head];
  assign active_col = entry_col[head];
  assign active_left = entry_left[head];
  assign active_last = entry_last[head];
  assign active_sent = |(entry_sent & entry_is_active);
  assign queued_valid = |(entry_valid & ~entry_is_active);
  assign queued_op = entry_op[~head];
  assign queued_plane = entry_plane[~head];
  assign queued_slice = entry_slice[~head];
  assign queued_col = entry_col[~head];
  assign queued_left = entry_left[~head];
  assign queued_sent = |(entry_sent & ~entry_is_active);

  logic active_is_read;
  logic active_is_write;
  logic active_is_repair;
  logic queued_is_read;
  logic queued_is_write;
  logic queued_is_repair;

  assign active_is_read = active_op == OP_READ;
  assign active_is_write = active_op == OP_WRITE;
  assign active_is_repair = active_op == OP_REPAIR;
  assign queued_is_read = queued_op == OP_READ;
  assign queued_is_write = queued_op == OP_WRITE;
  assign queued_is_repair = queued_op == OP_REPAIR;

  // per-slice state
  logic [3:0]       end_pending;
  logic [3:0]       ending;
  logic [3:0]       busy;
  logic [3:0][2:0]  holdoff;
  logic [3:0][10:0] segment_credit;
  logic [3:0]       segment_nonzero;
  logic [3:0]       holdoff_done;

  // read and write state
  logic [7:0] rd_credit;
  logic       rd_credit_nonzero;
  logic [1:0] tag;
  logic       rd_live;
  logic       flush_release;
  logic       flush_busy;
  logic       rd_blocked;
  logic [4:0] quiet;
  logic [7:0] wr_count;
  logic       wr_nonzero;
  logic       wr_taken;
  logic       wr_plural;
  logic [7:0] wr_available;
  logic [POP_STAGES-1:0][3:0] pop_slice;

  assign flush_busy = sp_rd_flush_req | flush_release;
  assign rd_blocked = flush_busy | rden_down;

  // command intake
  // The command word is captured once the request has crossed, so the
  // decode below starts from core flops.
  logic        cmd_req_synced;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [1:0]  command_plane;
  logic [3:0]  command_slice;
  logic [10:0] command_col;
  logic [11:0] command_len;
  logic        command_last;
  logic        command_second;
  logic        command_stops;
  logic        command_waits;
  logic        command_transfer;
  logic        command_write;

  nio_sync2 u_cmd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (cmd_req_synced)
  );

  logic        capture;
  logic        ack_held;
  logic [1:0]  word_op;
  logic [11:0] word_len;
  logic        word_transfer;
  logic        word_nop;
  logic        word_stops;

  assign capture = cmd_req_synced & ~cmd_ack & ~command_valid & ~ack_held;
  assign word_op = cmd_word[1:0];
  assign word_len = cmd_word[27:16];
  assign word_transfer = ~word_op[1];
  assign word_nop = word_transfer & (word_len == 12'd0);
  assign word_stops = ~word_nop & ((word_op == OP_END) | (word_transfer & ~cmd_word[4]));

  always_ff @(posedge clk) begin
    if (capture) begin
      command_op <= word_op;
      command_plane <= cmd_word[3:2];
      command_slice <= 4'b0001 << cmd_word[3:2];
      command_col <= cmd_word[15:5];
      command_len <= word_len;
      command_last <= word_len == 12'd1;
      command_second <= word_len == 12'd2;
      command_stops <= word_stops;
      command_waits <= ~word_nop & ~word_stops;
      command_transfer <= word_transfer & ~word_nop;
      command_write <= (word_op == OP_WRITE) & ~word_nop;
    end
  end

  // cycle kinds
  // Take and abort cycles send no slice command and issue nothing, so the
  // queue changes from one source at a time. A chained take only fills a
  // free entry and may share its cycle with an issue that does not end the
  // active entry, which keeps a take next to a plane crossing bubble-free.
  // A take is armed a cycle ahead. Only a take fills the queued entry, so an
  // armed take stays possible.
  logic rd_abort;
  logic wr_abort;
  logic abort_cycle;
  logic take_armed;
  logic take;
  logic normal_cycle;
  logic chained_issue;

  assign abort_cycle = rd_abort | wr_abort;
  assign take = take_armed & ~mbist_active & ~abort_cycle;
  assign normal_cycle = ~mbist_active & ~abort_cycle & ~take;
  assign chained_issue = take & command_waits & ~active_draining & ~active_settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_abort <= 1'b0;
      wr_abort <= 1'b0;
      take_armed <= 1'b0;
    end else begin
      rd_abort <= rden_down & ~rden_down_prev;
      wr_abort <= wstb_down & ~wstb_down_prev;
      take_armed <= command_valid & ~take_armed & (~command_waits | ~queued_valid);
    end
  end

  // A command that stops a live read is answered once the read flush is
  // over, so read ready never shows the old read after CMD_FULL clears. A
  // write is answered once it has gone to its slice, because its burst may
  // follow at once and the write FIFO holds only 128 words.
  logic flush_hold;
  logic send_hold;
  logic hold_slot;
  logic flush_needed;
  logic ack_release;

  assign flush_needed = command_stops & (rd_live | flush_busy);
  assign ack_held = flush_hold | send_hold;
  assign ack_release = ack_held & (~flush_hold | ~flush_busy | rden_down)
                     & (~send_hold | entry_sent[hold_slot] | ~entry_valid[hold_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      cmd_ack <= 1'b0;
      flush_hold <= 1'b0;
      send_hold <= 1'b0;
      hold_slot <= 1'b0;
    end else begin
      if (capture) begin
        command_valid <= 1'b1;
      end else if (take) begin
        command_valid <= 1'b0;
      end

      if (take) begin
        flush_hold <= flush_needed;
        send_hold <= command_write;
        hold_slot <= ~head;
      end else if (ack_release) begin
        flush_hold <= 1'b0;
        send_hold <= 1'b0;
      end

      if ((take && !flush_needed && !command_write) || ack_release) begin
        cmd_ack <= 1'b1;
      end else if (!cmd_req_synced) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // request and pop issue
  // readiness comes from each entry's own flops, the head picks at the end
  logic [1:0] entry_reads;
  logic [1:0] entry_writes;
  logic [1:0] entry_ready;
  logic [1:0] entry_issue;
  logic       rd_go;
  logic       wr_go;
  logic       issue;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_reads[entry] = entry_op[entry] == OP_READ;
      entry_writes[entry] = entry_op[entry] == OP_WRITE;
      entry_ready[entry] = entry_valid[entry] & entry_sent[entry]
                         & (|(segment_nonzero & entry_slice[entry]))
                         & ((entry_reads[entry] & rd_credit_nonzero & ~rd_blocked)
                            | (entry_writes[entry] & wr_nonzero & ~wstb_down));
    end
  end

  // nothing is popped while a stopped write settles, so its count stays exact
  assign entry_issue = entry_ready & entry_is_active & ~{2{active_settling}}
                     & ({2{normal_cycle}} | ({2{chained_issue}} & ~entry_last));
  assign rd_go = |(entry_issue & entry_reads);
  assign wr_go = |(entry_issue & entry_writes);
  assign issue = |entry_issue;

  // slice commands, one a cycle
  // An end to a write slice waits until the words popped for it have passed
  // the crossbar and the station, so it reaches the slice after them.
  logic [3:0] words_in_flight;
  logic [3:0] slice_free;
  logic [3:0] end_ready;
  logic [3:0] end_pick;
  logic       active_can_send;
  logic       queued_can_send;
  logic       send_end;
  logic       send_active;
  logic       send_queued;
  logic       send_any;
  logic [3:0] send_slice;

  always_comb begin
    words_in_flight = 4'd0;
    for (int stage = 0; stage < POP_STAGES; stage++) begin
      words_in_flight = words_in_flight | pop_slice[stage];
    end
  end

  assign slice_free = ready_in & idle_in & holdoff_done & ~end_pending;
  assign end_ready = end_pending & ready_in & holdoff_done & ~words_in_flight;
  assign end_pick = end_ready & (~end_ready + 4'd1);
  assign active_can_send = active_valid & ~active_sent & (|(slice_free & active_slice));
  assign queued_can_send = queued_valid & ~queued_sent & (queued_plane != active_plane)
                         & (|(slice_free & queued_slice));
  assign send_end = normal_cycle & (|end_ready);
  assign send_active = normal_cycle & ~(|end_ready) & active_can_send;
  assign send_queued = normal_cycle & ~(|end_ready) & ~active_can_send & queued_can_send;
  assign send_any = send_end | send_active | send_queued;

  always_comb begin
    if (send_end) begin
      send_slice = end_pick;
    end else if (send_active) begin
      send_slice = active_slice;
    end else begin
      send_slice = queued_slice;
    end
  end

  // queue control
  logic abort_hits_active;
  logic abort_hits_queued;
  logic keep_draining;
  logic start_settle;
  logic settle_done;
  logic settle_empty;
  logic stop_take;
  logic drain_done;
  logic active_done;
  logic queued_done;
  logic remove_active;
  logic remove_queued;
  logic promote;
  logic start_drain;
  logic end_active;
  logic end_queued;
  logic [3:0] end_mark;

  assign abort_hits_active = active_valid & ((rd_abort & active_is_read) | (wr_abort & active_is_write));
  assign abort_hits_queued = queued_valid & ((rd_abort & queued_is_read) | (wr_abort & queued_is_write));

  // A stopped write settles, then drains the words counted by then. A write
  // not yet sent goes to its slice before it drains, and one that has no
  // word to drain leaves with no end.
  assign keep_draining = active_valid & active_is_write;
  assign stop_take = take & command_stops;
  assign start_settle = stop_take & keep_draining & ~active_settling & ~active_draining;
  assign settle_done = normal_cycle & active_settling & settle_over;
  assign start_drain = settle_done & wr_nonzero;
  assign settle_empty = settle_done & ~wr_nonzero;

  // a repair load leaves the queue in the cycle after it was sent, which
  // keeps the send choice off the promotion path
  assign drain_done = wr_go & active_draining & drain_last & ~active_last;
  assign active_done = (issue & active_last) | drain_done | settle_empty | (active_is_repair & active_sent);
  assign queued_done = queued_is_repair & queued_sent;

  assign remove_active = mbist_active
                       | (abort_cycle & abort_hits_active)
                       | (stop_take & ~keep_draining)
                       | (normal_cycle & active_done);
  assign remove_queued = mbist_active
                       | (abort_cycle & abort_hits_queued)
                       | stop_take
                       | (normal_cycle & queued_done);
  assign promote = remove_active & queued_valid & ~remove_queued;

  assign end_active = active_valid & active_sent & ~active_is_repair
                    & ((abort_cycle & abort_hits_active) | (stop_take & ~keep_draining));
  assign end_queued = queued_valid & queued_sent & ~queued_is_repair
                    & ((abort_cycle & abort_hits_queued) | stop_take);
  assign end_mark = ({4{end_active | drain_done | (settle_empty & active_sent)}} & active_slice)
                  | ({4{end_queued}} & queued_slice);

  // repair loads enter the queue as well
  logic new_entry;
  logic new_entry_active;

  assign new_entry = take & (command_transfer | command_waits);
  assign new_entry_active = new_entry & ~(active_valid & (command_waits | keep_draining));

  // entries
  // A promotion only moves the head. A new command always loads the slot
  // behind the head, which the head then takes if the command is to start
  // at once, so neither choice sits in front of the wide load.
  logic [1:0] entry_load;
  logic [1:0] entry_clear;
  logic [1:0] entry_mark_sent;

  assign entry_load = {2{new_entry}} & ~entry_is_active;
  assign entry_clear = ({2{remove_active}} & entry_is_active) | ({2{remove_queued}} & ~entry_is_active);
  assign entry_mark_sent = ({2{send_active}} & entry_is_active) | ({2{send_queued}} & ~entry_is_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      entry_is_active <= 2'b01;
      entry_valid <= 2'b00;
      entry_op <= '0;
      entry_sent <= 2'b00;
    end else begin
      if (promote || new_entry_active) begin
        head <= ~head;
        entry_is_active <= ~entry_is_active;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_op[entry] <= command_op;
          entry_sent[entry] <= 1'b0;
        end else if (entry_clear[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_sent[entry] <= 1'b0;
        end else if (entry_mark_sent[entry]) begin
          entry_sent[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_load[entry]) begin
        entry_plane[entry] <= command_plane;
        entry_slice[entry] <= command_slice;
        entry_col[entry] <= command_col;
        entry_left[entry] <= command_len;
        entry_last[entry] <= command_last;
        entry_second[entry] <= command_second;
      end else if (entry_issue[entry]) begin
        entry_left[entry] <= entry_left[entry] - 12'd1;
        entry_last[entry] <= entry_second[entry];
        entry_second[entry] <= entry_left[entry] == 12'd3;
      end
    end
  end

  // drain state belongs to whichever entry is active
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_settling <= 1'b0;
      active_draining <= 1'b0;
    end else if (new_entry_active || remove_active) begin
      active_settling <= 1'b0;
      active_draining <= 1'b0;
    end else if (start_settle) begin
      active_settling <= 1'b1;
    end else if (start_drain) begin
      active_settling <= 1'b0;
      active_draining <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_left <= 5'd0;
      settle_over <= 1'b0;
    end else if (start_settle) begin
      settle_left <= SETTLE_CYCLES - 5'd1;
      settle_over <= 1'b0;
    end else if (settle_left != 5'd0) begin
      settle_left <= settle_left - 5'd1;
      settle_over <= settle_left == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_drain) begin
      drain_left <= wr_available;
      drain_last <= wr_available == 8'd1;
      drain_second <= wr_available == 8'd2;
    end else if (wr_go) begin
      drain_left <= drain_left - 8'd1;
      drain_last <= drain_second;
      drain_second <= drain_left == 8'd3;
    end
  end

  // per-slice state
  // Counters take an issued word a cycle late, from the registered request
  // or pop, so no adder waits for the issue decision. The nonzero flags
  // look ahead and stay exact.
  logic [3:0] slice_taken;
  logic [3:0] credit_plural;

  assign slice_taken = slice_rd_req | pop_slice[0];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_taken[slice]) begin
        credit_plural[slice] = segment_credit[slice] > 11'd2;
      end else begin
        credit_plural[slice] = segment_credit[slice] > 11'd1;
      end
    end
  end

  // Credits sent before a slice took an end arrive during the holdoff and
  // are dropped, because the end voids them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 4'd0;
      ending <= 4'd0;
      busy <= 4'd0;
      holdoff <= '0;
      holdoff_done <= 4'hF;
      segment_credit <= '0;
      segment_nonzero <= 4'd0;
    end else begin
      if (mbist_active) begin
        end_pending <= 4'd0;
      end else begin
        end_pending <= (end_pending & ~(end_pick & {4{send_end}})) | end_mark;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (send_any && send_slice[slice]) begin
          holdoff[slice] <= HOLDOFF;
          holdoff_done[slice] <= 1'b0;
          ending[slice] <= send_end;
        end else if (!holdoff_done[slice]) begin
          holdoff[slice] <= holdoff[slice] - 3'd1;
          holdoff_done[slice] <= holdoff[slice] == 3'd1;
        end

        if (mbist_active) begin
          busy[slice] <= 1'b0;
        end else if (send_any && send_slice[slice]) begin
          busy[slice] <= 1'b1;
        end else if (holdoff_done[slice] && idle_in[slice]) begin
          busy[slice] <= 1'b0;
        end

        if (mbist_active || (ending[slice] && !holdoff_done[slice])) begin
          segment_credit[slice] <= 11'd0;
          segment_nonzero[slice] <= 1'b0;
        end else begin
          segment_credit[slice] <= segment_credit[slice]
                                 + {1'b0, credit_add_in[slice]}
                                 - {10'd0, slice_taken[slice]};
          if (issue && active_slice[slice]) begin
            segment_nonzero[slice] <= credit_valid_in[slice] | credit_plural[slice];
          end else begin
            segment_nonzero[slice] <= credit_valid_in[slice] | segment_nonzero[slice];
          end
        end
      end
    end
  end

  // read credits, tag and flush
  logic tag_step;
  logic flush_start;

  assign flush_start = stop_take & rd_live;
  assign tag_step = flush_start | rd_abort;

  logic rd_taken;
  logic rd_credit_plural;

  assign rd_taken = |slice_rd_req;
  assign rd_credit_plural = rd_taken ? (rd_credit > 8'd2) : (rd_credit > 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit <= RD_CREDITS;
      rd_credit_nonzero <= 1'b1;
    end else if (rd_blocked) begin
      rd_credit <= RD_CREDITS;
      rd_credit_nonzero <= 1'b1;
    end else begin
      rd_credit <= rd_credit + {7'd0, rd_credit_in} - {7'd0, rd_taken};
      if (rd_go) begin
        rd_credit_nonzero <= rd_credit_in | rd_credit_plural;
      end else begin
        rd_credit_nonzero <= rd_credit_in | rd_credit_nonzero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 2'd0;
      rd_live <= 1'b0;
      sp_rd_flush_req <= 1'b0;
      flush_release <= 1'b0;
    end else begin
      if (tag_step) begin
        tag <= tag + 2'd1;
        rd_live <= 1'b0;
      end else if ((send_active && active_is_read) || (send_queued && queued_is_read)) begin
        rd_live <= 1'b1;
      end

      // a stop during a flush needs no second one: nothing was requested
      // since the first, and words in flight carry an old tag
      if (flush_start && !flush_busy) begin
        sp_rd_flush_req <= 1'b1;
      end else if (sp_rd_flush_req && flush_ack_in) begin
        sp_rd_flush_req <= 1'b0;
        flush_release <= 1'b1;
      end else if (flush_release && !flush_ack_in) begin
        flush_release <= 1'b0;
      end
    end
  end

  assign sp_rd_tag_cur = tag;

  // read done
  logic read_pending;

  assign read_pending = (active_valid & active_is_read) | (queued_valid & queued_is_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= QUIET_CYCLES;
      sp_rd_done <= 1'b1;
    end else begin
      if (rd_go) begin
        quiet <= 5'd0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 5'd1;
      end
      sp_rd_done <= ~read_pending & (quiet == QUIET_CYCLES);
    end
  end

  // write count and pops
  assign wr_taken = sp_wr_pop;
  assign wr_plural = wr_taken ? (wr_count > 8'd2) : (wr_count > 8'd1);
  assign wr_available = wr_count - {7'd0, wr_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 8'd0;
      wr_nonzero <= 1'b0;
    end else if (wstb_down) begin
      wr_count <= 8'd0;
      wr_nonzero <= 1'b0;
    end else begin
      wr_count <= wr_count + {7'd0, wr_avail_in} - {7'd0, wr_taken};
      if (wr_go) begin
        wr_nonzero <= wr_avail_in | wr_plural;
      end else begin
        wr_nonzero <= wr_avail_in | wr_nonzero;
      end
    end
  end

  // pop history, stage 0 is the pop itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_slice <= '0;
    end else begin
      pop_slice[0] <= active_slice & {4{wr_go}};
      for (int stage = 1; stage < POP_STAGES; stage++) begin
        pop_slice[stage] <= pop_slice[stage-1];
      end
    end
  end

  assign sp_wr_pop = |pop_slice[0];
  assign route_slice = pop_slice[IO_WR_POP_LATENCY];

  // outputs to the stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cmd_valid <= 4'd0;
      slice_cmd_op <= OP_READ;
      slice_rd_req <= 4'd0;
    end else begin
      slice_cmd_valid <= send_slice & {4{send_any}};
      if (send_end) begin
        slice_cmd_op <= OP_END;
      end else if (send_active) begin
        slice_cmd_op <= active_op;
      end else begin
        slice_cmd_op <= queued_op;
      end
      slice_rd_req <= active_slice & {4{rd_go}};
    end
  end

  always_ff @(posedge clk) begin
    slice_rd_req_tag <= tag;
    if (send_active) begin
      slice_cmd_col <= active_col;
      slice_cmd_len <= active_left;
    end else begin
      slice_cmd_col <= queued_col;
      slice_cmd_len <= queued_left;
    end
  end

  // status and abort events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_active <= 1'b0;
      rd_abort_toggle <= 1'b0;
      wr_abort_toggle <= 1'b0;
    end else begin
      transfer_active <= active_valid | queued_valid | (|end_pending) | (|busy) | flush_busy;
      if (rd_abort && (active_valid && active_is_read || queued_valid && queued_is_read)) begin
        rd_abort_toggle <= ~rd_abort_toggle;
      end
      if (wr_abort && (active_valid && active_is_write || queued_valid && queued_is_write)) begin
        wr_abort_toggle <= ~wr_abort_toggle;
      end
    end
  end

endmodule
