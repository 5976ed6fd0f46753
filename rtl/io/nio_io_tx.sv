module nio_io_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,
  input  logic        scan_en,

  input  logic        phy_rd_en,
  output logic [63:0] phy_rd_data,
  output logic [7:0]  phy_rd_dbi,
  output logic        phy_rd_valid,
  output logic [44:0] phy_rd_dly,

  input  logic [26:0] cfg_tx_slip,
  input  logic        cfg_tx_dbi_en,
  input  logic [1:0]  cfg_train_mode,
  input  logic [63:0] cfg_train_pattern,
  input  logic [44:0] cfg_tx_dly,
  input  logic        cfg_update,
  output logic        cfg_update_ack_rd,
  output logic        stat_rd_ready,
  output logic        evt_rd_underrun,

  input  logic        flush,
  output logic        flush_cleared,
  input  logic [7:0]  write_gray,
  output logic [7:0]  read_gray,
  input  logic        read_done,

  output logic [1:0]  bank_read_enable,
  output logic [5:0]  bank_read_address,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data
);

  logic        update_level;
  logic [2:0]  update_settled;
  logic        path_idle;
  logic        shadow_load;
  logic [26:0] tx_slip;
  logic        tx_dbi_en;
  logic [1:0]  train_mode;
  logic [63:0] train_pattern;
  logic [44:0] rd_dly;

  logic        flush_seen;
  logic [7:0]  write_gray_seen;
  logic        done_synced;
  logic        done_seen;
  logic        fifo_empty;
  logic        fetch;
  logic [7:0]  read_pointer;
  logic [7:0]  read_next;
  logic        access_valid;
  logic        access_bank;
  logic        register_valid;
  logic        register_bank;
  logic [63:0] fetched;

  logic [2:0]  head_count;
  logic [2:0]  reserved;
  logic [1:0]  head_write;
  logic [1:0]  head_read;
  logic [3:0]  head_clk;
  logic [63:0] head [4];
  logic        training;
  logic        pop;
  logic        underrun;

  logic        pop_valid;
  logic        pop_taken;
  logic [1:0]  pop_slot;
  logic [63:0] popped;
  logic [7:0]  invert;
  logic [63:0] encode_data;
  logic [7:0]  encode_dbi;
  logic        encode_valid;

  logic [63:0] stepped;
  logic [63:0] training_word;
  logic [71:0] selected;
  logic [71:0] current;
  logic [71:0] previous;
  logic        previous_valid;
  logic [71:0] shifted;
  logic [71:0] gear_word;
  logic        gear_valid;
  logic        rd_valid;

  // settings shadows
  // a load is due while the acknowledge differs from the request level. For
  // three cycles after reset the acknowledge takes the level found, so an
  // update pending at the reset is dropped.
  nio_sync2 u_update_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_update),
    .q     (update_level)
  );

  assign path_idle = !phy_rd_en && !pop_valid && !encode_valid && !gear_valid && !rd_valid;
  assign shadow_load = update_settled[2] && update_level != cfg_update_ack_rd && path_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_settled <= '0;
      cfg_update_ack_rd <= 1'b0;
      tx_slip <= '0;
      tx_dbi_en <= 1'b0;
      train_mode <= '0;
      train_pattern <= '0;
      rd_dly <= '0;
    end else begin
      update_settled <= {update_settled[1:0], 1'b1};
      if (!update_settled[2] || shadow_load) begin
        cfg_update_ack_rd <= update_level;
      end
      if (shadow_load) begin
        tx_slip <= cfg_tx_slip;
        tx_dbi_en <= cfg_tx_dbi_en;
        train_mode <= cfg_train_mode;
        train_pattern <= cfg_train_pattern;
        rd_dly <= cfg_tx_dly;
      end
    end
  end

  // the reset gates the code, because its flops see no reset while the clock is stopped
  assign phy_rd_dly = rd_dly & {45{rst_n}};

  // read fifo, read side
  nio_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush),
    .q     (flush_seen)
  );

  nio_sync2 #(
    .WIDTH (8)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // the third stage keeps done behind the last write pointer
  nio_sync2 u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_done),
    .q     (done_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_synced;
    end
  end

  // fetch into the head while a slot is free for the word
  assign fifo_empty = read_gray == write_gray_seen;
  assign reserved = head_count + {2'd0, access_valid} + {2'd0, register_valid};
  assign fetch = !fifo_empty && reserved < 3'd4 && !flush_seen;
  assign read_next = read_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign bank_read_enable = {fetch && read_pointer[0], fetch && !read_pointer[0]};
  assign bank_read_address = read_pointer[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush_seen) begin
      access_valid <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      access_valid <= fetch;
      register_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_pointer[0];
    register_bank <= access_bank;
  end

  assign fetched = register_bank ? bank1_read_data : bank0_read_data;

  // flop head
  assign training = train_mode != 2'd0;
  assign pop = phy_rd_en && !training && head_count != 3'd0;
  assign underrun = phy_rd_en && !training && head_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_seen) begin
      head_count <= '0;
      head_write <= '0;
      head_read <= '0;
    end else begin
      head_count <= head_count + {2'd0, register_valid} - {2'd0, pop};
      if (register_valid) begin
        head_write <= head_write + 2'd1;
      end
      if (pop) begin
        head_read <= head_read + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_head
    nio_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_valid && head_write == 2'(slot)),
      .test_enable (scan_en),
      .clk_gated   (head_clk[slot])
    );

    logic [63:0] stored;

    always_ff @(posedge head_clk[slot]) begin
      stored <= fetched;
    end

    assign head[slot] = stored;
  end

  nio_io_event u_underrun (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (underrun && rst_n),
    .toggle (evt_rd_underrun)
  );

  // edge 0, pop
  // the popped slot is read in the next cycle. It cannot be refilled before
  // then, because a fetch takes three edges to reach the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_taken <= 1'b0;
    end else begin
      pop_valid <= phy_rd_en;
      pop_taken <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_slot <= head_read;
  end

  // edge 1, dbi encode
  assign popped = pop_taken ? head[pop_slot] : '0;

  always_comb begin
    for (int ui = 0; ui < 8; ui++) begin
      logic [3:0] ones;
      ones = '0;
      for (int lane = 0; lane < 8; lane++) begin
        ones = ones + {3'd0, popped[8 * ui + lane]};
      end
      invert[ui] = tx_dbi_en && ones > 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    for (int ui = 0; ui < 8; ui++) begin
      encode_data[8 * ui +: 8] <= popped[8 * ui +: 8] ^ {8{invert[ui]}};
    end
    encode_dbi <= invert;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= pop_valid;
    end
  end

  // edge 2, training select and gearbox
  // the gearbox keeps the previous word for the slipped bits, and training
  // reuses it as the LFSR state. Training words carry no DBI.
  assign stepped = {previous[62:0], previous[63] ^ previous[62] ^ previous[60] ^ previous[59]};
  assign training_word = train_mode[1] && previous_valid ? stepped : train_pattern;
  assign selected = training ? {8'd0, training_word} : {encode_dbi, encode_data};
  assign current = encode_valid ? selected : '0;

  nio_io_gearbox u_gearbox (
    .current  (current),
    .previous (previous),
    .slip     (tx_slip),
    .shifted  (shifted)
  );

  always_ff @(posedge clk) begin
    previous <= current;
    gear_word <= shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      gear_valid <= 1'b0;
    end else begin
      previous_valid <= encode_valid;
      gear_valid <= encode_valid || (previous_valid && tx_slip != '0);
    end
  end

  // edge 3, phy output register
  always_ff @(posedge clk) begin
    phy_rd_data <= gear_word[63:0];
    phy_rd_dbi <= gear_word[71:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= gear_valid;
    end
  end

  // gated like the delay code
  assign phy_rd_valid = rd_valid && rst_n;

  // read ready
  always_ff @(posedge clk) begin
    if (!rst_n || flush_seen) begin
      stat_rd_ready <= 1'b0;
    end else begin
      stat_rd_ready <= head_count == 3'd4 || (head_count != 3'd0 && fifo_empty && !access_valid && !register_valid && done_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_cleared <= 1'b0;
    end else begin
      flush_cleared <= flush_seen;
    end
  end

endmodule
