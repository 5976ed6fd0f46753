module nio_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sp_cmd_valid,
  input  logic [1:0]  sp_cmd_op,
  input  logic [10:0] sp_cmd_col,
  input  logic [11:0] sp_cmd_len,
  output logic        sp_cmd_ready,
  output logic        sp_credit_valid,
  output logic [9:0]  sp_credit_words,

  input  logic        mbist_run,
  input  logic        mbist_owns,

  input  logic        host_rd_req,
  input  logic        host_wr_valid,
  output logic        host_read,
  output logic        host_write,
  output logic [9:0]  host_index,

  output logic        idle,
  output logic        write_mode,
  output logic [1:0]  host_owns,

  output logic        map_start,
  output logic [13:0] start_column,
  input  logic        start_done,

  output logic        fill_start,
  output logic        fill_stop,
  output logic [10:0] last_index,
  input  logic        fill_valid,
  input  logic [10:0] fill_index,

  output logic        drain_start,
  output logic        drain_stop,
  output logic        segment_go,
  output logic        segment_half,
  output logic [9:0]  segment_words,
  input  logic        segment_ready,
  input  logic        segment_done,

  output logic        repair_start,
  input  logic        repair_done
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WRITE,
    COMMIT,
    REPAIR
  } state_t;

  state_t      state;
  logic [10:0] transfer_col;
  logic [11:0] words_seen;
  logic [1:0]  full;
  logic [2:0]  drain_segment;
  logic        drain_busy;
  logic        second_credit;
  logic        mapped;
  logic        searching;

  // words in segment k of the transfer
  function automatic logic [9:0] segment_size(input logic [1:0] segment, input logic [10:0] last);
    if (segment == last[10:9]) begin
      return {1'b0, last[8:0]} + 10'd1;
    end
    return 10'd512;
  endfunction

  // command intake
  logic        take;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [10:0] command_col;
  logic [11:0] command_len;
  logic        ready_state;

  assign take = sp_cmd_valid && sp_cmd_ready;
  assign ready_state = (state == IDLE && !searching) || state == READ || state == WRITE;

  // Ready drops for two cycles after a command, until its state is visible.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      sp_cmd_ready <= 1'b0;
    end else begin
      command_valid <= take;
      sp_cmd_ready <= !take && !command_valid && !mbist_run && !mbist_owns && ready_state;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_op <= sp_cmd_op;
      command_col <= sp_cmd_col;
      command_len <= sp_cmd_len;
    end
  end

  // decoded events
  logic command_live;
  logic begin_transfer;
  logic begin_write;
  logic read_end;
  logic write_end;
  logic begin_repair;
  logic abort;
  logic transfer_active;

  assign transfer_active = state == READ || state == WRITE || state == COMMIT;
  assign command_live = command_valid && !mbist_owns;
  assign begin_transfer = command_live && state == IDLE
                          && (command_op == nio_pkg::OP_READ || command_op == nio_pkg::OP_WRITE);
  assign begin_write = begin_transfer && command_op == nio_pkg::OP_WRITE;
  assign read_end = command_live && state == READ && command_op == nio_pkg::OP_END;
  assign write_end = command_live && state == WRITE && command_op == nio_pkg::OP_END;
  assign begin_repair = command_live && state == IDLE && command_op == nio_pkg::OP_REPAIR;
  assign abort = mbist_owns && transfer_active;

  // host side of the halves
  logic host_segment_end;
  logic host_last;

  assign host_read = host_rd_req && state == READ;
  assign host_write = host_wr_valid && state == WRITE;
  assign host_index = words_seen[9:0];
  assign host_last = words_seen[10:0] == last_index;
  assign host_segment_end = words_seen[8:0] == 9'd511 || host_last;

  // page-buffer side
  logic        fill_segment_end;
  logic        fill_credit;
  logic        drain_credit;
  logic [2:0]  credit_segment;
  logic        end_empty;
  logic        end_partial;
  logic [10:0] end_last;

  // A read word is credited in the cycle it is filled. The registers of the
  // credit, the sequencer and the request put the host read of that word at
  // least four cycles after its bank write, also when the write is held.
  assign fill_credit = fill_valid && state == READ && !read_end && !abort;
  assign fill_segment_end = fill_credit && (fill_index[8:0] == 9'd511 || fill_index == last_index);

  assign segment_go = (state == WRITE || state == COMMIT) && mapped && segment_ready
                      && !drain_busy && full[drain_segment[0]];
  assign segment_half = drain_segment[0];
  assign segment_words = segment_size(drain_segment[1:0], last_index);

  assign credit_segment = drain_segment + 3'd2;
  assign drain_credit = segment_done && state == WRITE && !write_end && !abort
                        && credit_segment <= {1'b0, last_index[10:9]};

  // a write end counts the word written in the same cycle
  logic [10:0] seen_less_one;

  assign seen_less_one = words_seen[10:0] - 11'd1;
  assign end_empty = words_seen == '0 && !host_write;
  assign end_partial = host_write ? words_seen[8:0] != 9'd511 : words_seen[8:0] != '0;
  assign end_last = host_write ? words_seen[10:0] : seen_less_one;

  // transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_mode <= 1'b0;
      words_seen <= '0;
      host_owns <= '0;
      full <= '0;
      drain_segment <= '0;
      drain_busy <= 1'b0;
      second_credit <= 1'b0;
      mapped <= 1'b0;
      last_index <= '0;
    end else begin
      if (host_read || host_write) begin
        words_seen <= words_seen + 12'd1;
        if (host_segment_end) begin
          host_owns[host_index[9]] <= 1'b0;
          if (host_write) begin
            full[host_index[9]] <= 1'b1;
          end
          if (host_read && host_last) begin
            state <= IDLE;
          end
        end
      end

      if (fill_segment_end) begin
        host_owns[fill_index[9]] <= 1'b1;
      end

      if (segment_go) begin
        full[drain_segment[0]] <= 1'b0;
        drain_busy <= 1'b1;
      end

      if (segment_done) begin
        drain_busy <= 1'b0;
        drain_segment <= drain_segment + 3'd1;
        if (drain_segment[1:0] == last_index[10:9]) begin
          state <= IDLE;
        end
      end

      if (drain_credit) begin
        host_owns[drain_segment[0]] <= 1'b1;
      end

      if (state == COMMIT && !drain_busy && drain_segment > {1'b0, last_index[10:9]}) begin
        state <= IDLE;
      end

      if (start_done) begin
        mapped <= 1'b1;
      end

      if (second_credit) begin
        second_credit <= 1'b0;
      end

      if (begin_transfer) begin
        if (begin_write) begin
          state <= WRITE;
        end else begin
          state <= READ;
        end
        write_mode <= begin_write;
        last_index <= 11'(command_len - 12'd1);
        words_seen <= '0;
        host_owns <= begin_write ? 2'b11 : 2'b00;
        full <= '0;
        drain_segment <= '0;
        drain_busy <= 1'b0;
        mapped <= 1'b0;
        second_credit <= begin_write && command_len > 12'd512;
      end

      if (read_end) begin
        state <= IDLE;
      end

      // a write end commits what has arrived
      if (write_end) begin
        second_credit <= 1'b0;
        if (end_empty) begin
          state <= IDLE;
        end else begin
          state <= COMMIT;
          last_index <= end_last;
          if (end_partial) begin
            full[words_seen[9]] <= 1'b1;
            host_owns[words_seen[9]] <= 1'b0;
          end
        end
      end

      if (begin_repair) begin
        state <= REPAIR;
      end

      if (state == REPAIR && repair_done) begin
        state <= IDLE;
      end

      if (abort) begin
        state <= IDLE;
        second_credit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_transfer) begin
      transfer_col <= command_col;
    end
  end

  assign start_column = {transfer_col, 3'b000};

  // The start search rotates the map once and is not restartable, because a
  // new start would count from a rotated map and leave it rotated. A
  // transfer ended during its search therefore keeps the slice busy until
  // the search has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (begin_transfer) begin
      searching <= 1'b1;
    end else if (start_done) begin
      searching <= 1'b0;
    end
  end

  // one-cycle strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_start <= 1'b0;
      repair_start <= 1'b0;
    end else begin
      map_start <= begin_transfer;
      repair_start <= begin_repair;
    end
  end

  assign fill_start = start_done && state == READ;
  assign drain_start = start_done && (state == WRITE || state == COMMIT);
  assign fill_stop = read_end || (abort && state == READ);
  assign drain_stop = abort && state != READ;

  // credits, at most one source in any cycle
  logic       credit_now;
  logic [9:0] credit_words;

  assign credit_now = (fill_credit || second_credit || drain_credit || begin_write)
                      && !write_end && !abort;

  always_comb begin
    if (begin_write) begin
      credit_words = (command_len > 12'd512) ? 10'd512 : command_len[9:0];
    end else if (state == READ) begin
      credit_words = 10'd1;
    end else if (second_credit) begin
      credit_words = segment_size(2'd1, last_index);
    end else begin
      credit_words = segment_size(credit_segment[1:0], last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_credit_valid <= 1'b0;
      sp_credit_words <= '0;
    end else begin
      sp_credit_valid <= credit_now;
      sp_credit_words <= credit_words;
    end
  end

  assign idle = state == IDLE && !searching && !begin_transfer && !begin_repair && !mbist_owns;

endmodule
