module nio_io_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,
  input  logic        scan_en,

  input  logic [63:0] phy_wr_data,
  input  logic [7:0]  phy_wr_dbi,
  input  logic        phy_wr_valid,
  output logic [44:0] phy_wr_dly,

  input  logic [26:0] cfg_rx_slip,
  input  logic        cfg_rx_dbi_en,
  input  logic        cfg_wcap_en,
  input  logic [44:0] cfg_rx_dly,
  input  logic        cfg_update,
  output logic        cfg_update_ack_wr,
  input  logic [2:0]  cfg_wcap_sel,
  output logic [63:0] cfg_wcap_word,
  output logic        cfg_wcap_done,
  output logic        evt_wr_overflow,

  input  logic        flush,
  output logic        flush_cleared,
  input  logic [7:0]  read_gray,
  output logic [7:0]  write_gray,

  output logic [1:0]  bank_write_enable,
  output logic [5:0]  bank_write_address,
  output logic [63:0] bank_write_data
);

  logic [63:0] in_data;
  logic [7:0]  in_dbi;
  logic        in_valid;
  logic [63:0] last_data;
  logic [7:0]  last_dbi;
  logic [71:0] aligned;
  logic [63:0] decoded;
  logic [63:0] rx_word;
  logic        rx_valid;

  logic        update_level;
  logic [2:0]  update_settled;
  logic        path_idle;
  logic        shadow_load;
  logic [26:0] rx_slip;
  logic        rx_dbi_en;
  logic        wcap_en;
  logic [44:0] wr_dly;

  logic [3:0]  capture_count;
  logic        capture_word;
  logic [7:0]  capture_clk;
  logic [63:0] capture [8];

  logic        flush_seen;
  logic [7:0]  read_gray_seen;
  logic        fifo_full;
  logic        accept;
  logic        dropped;
  logic [7:0]  write_pointer;
  logic [7:0]  write_next;

  // input register
  always_ff @(posedge clk) begin
    in_data <= phy_wr_data;
    in_dbi <= phy_wr_dbi;
    last_data <= in_data;
    last_dbi <= in_dbi;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      in_valid <= phy_wr_valid;
      rx_valid <= in_valid;
    end
  end

  // gearbox and dbi decode
  nio_io_gearbox u_gearbox (
    .current  ({in_dbi, in_data}),
    .previous ({last_dbi, last_data}),
    .slip     (rx_slip),
    .shifted  (aligned)
  );

  for (genvar ui = 0; ui < 8; ui++) begin : g_decode
    assign decoded[8 * ui +: 8] = aligned[8 * ui +: 8] ^ {8{rx_dbi_en && aligned[64 + ui]}};
  end

  always_ff @(posedge clk) begin
    rx_word <= decoded;
  end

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

  assign path_idle = !phy_wr_valid && !in_valid && !rx_valid;
  assign shadow_load = update_settled[2] && update_level != cfg_update_ack_wr && path_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_settled <= '0;
      cfg_update_ack_wr <= 1'b0;
      rx_slip <= '0;
      rx_dbi_en <= 1'b0;
      wcap_en <= 1'b0;
      wr_dly <= '0;
    end else begin
      update_settled <= {update_settled[1:0], 1'b1};
      if (!update_settled[2] || shadow_load) begin
        cfg_update_ack_wr <= update_level;
      end
      if (shadow_load) begin
        rx_slip <= cfg_rx_slip;
        rx_dbi_en <= cfg_rx_dbi_en;
        wcap_en <= cfg_wcap_en;
        wr_dly <= cfg_rx_dly;
      end
    end
  end

  // the reset gates the code, because its flops see no reset while the clock is stopped
  assign phy_wr_dly = wr_dly & {45{rst_n}};

  // write training capture
  // the capture stays full until wcap_en is loaded low, so a repeated load of
  // the same settings does not rearm it.
  assign capture_word = wcap_en && !capture_count[3] && rx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !wcap_en) begin
      capture_count <= '0;
    end else if (capture_word) begin
      capture_count <= capture_count + 4'd1;
    end
  end

  assign cfg_wcap_done = capture_count[3];

  for (genvar word = 0; word < 8; word++) begin : g_capture
    nio_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_word && capture_count[2:0] == 3'(word)),
      .test_enable (scan_en),
      .clk_gated   (capture_clk[word])
    );

    logic [63:0] stored;

    always_ff @(posedge capture_clk[word]) begin
      stored <= rx_word;
    end

    assign capture[word] = stored;
  end

  assign cfg_wcap_word = capture[cfg_wcap_sel];

  // write fifo, write side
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
  ) u_read_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign fifo_full = write_gray == {~read_gray_seen[7:6], read_gray_seen[5:0]};
  // words that arrive while the capture is armed are training words, and
  // only the capture takes them
  assign accept = rx_valid && !wcap_en && !fifo_full && !flush_seen;
  assign dropped = rx_valid && !wcap_en && !accept && rst_n;
  assign write_next = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_seen) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_cleared <= 1'b0;
    end else begin
      flush_cleared <= flush_seen;
    end
  end

  assign bank_write_enable = {accept && write_pointer[0], accept && !write_pointer[0]};
  assign bank_write_address = write_pointer[6:1];
  assign bank_write_data = rx_word;

  nio_io_event u_overflow (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (dropped),
    .toggle (evt_wr_overflow)
  );

endmodule
