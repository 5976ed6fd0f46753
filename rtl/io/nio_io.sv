module nio_io (
  input  logic                                core_clk,
  input  logic                                wstb_clk,
  input  logic                                rden_clk,
  input  logic                                core_rst_n,
  input  logic                                wstb_rst_n,
  input  logic                                rden_rst_n,

  input  logic                                test_mode,
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [nio_pkg::IO_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [nio_pkg::IO_SCAN_CHAINS-1:0]  scan_out,

  input  logic [63:0]                         phy_wr_data,
  input  logic [7:0]                          phy_wr_dbi,
  input  logic                                phy_wr_valid,
  input  logic                                phy_rd_en,
  output logic [63:0]                         phy_rd_data,
  output logic [7:0]                          phy_rd_dbi,
  output logic                                phy_rd_valid,
  output logic [44:0]                         phy_wr_dly,
  output logic [44:0]                         phy_rd_dly,

  input  logic                                sp_rd_valid,
  input  logic [63:0]                         sp_rd_data,
  input  logic [1:0]                          sp_rd_tag,
  input  logic [1:0]                          sp_rd_tag_cur,
  output logic                                sp_rd_credit,
  input  logic                                sp_rd_done,
  input  logic                                sp_rd_flush_req,
  output logic                                sp_rd_flush_ack,
  output logic                                sp_wr_avail,
  input  logic                                sp_wr_pop,
  output logic                                sp_wr_valid,
  output logic [63:0]                         sp_wr_data,
  input  logic                                sp_wr_flush_req,
  output logic                                sp_wr_flush_ack,
  output logic                                sp_wstb_down,
  output logic                                sp_rden_down,

  input  logic [26:0]                         cfg_rx_slip,
  input  logic [26:0]                         cfg_tx_slip,
  input  logic                                cfg_rx_dbi_en,
  input  logic                                cfg_tx_dbi_en,
  input  logic [1:0]                          cfg_train_mode,
  input  logic [63:0]                         cfg_train_pattern,
  input  logic                                cfg_wcap_en,
  input  logic [44:0]                         cfg_rx_dly,
  input  logic [44:0]                         cfg_tx_dly,
  input  logic                                cfg_update,
  output logic                                cfg_update_ack_wr,
  output logic                                cfg_update_ack_rd,
  input  logic [2:0]                          cfg_wcap_sel,
  output logic [63:0]                         cfg_wcap_word,
  output logic                                cfg_wcap_done,
  output logic                                stat_rd_ready,
  output logic                                evt_wr_overflow,
  output logic                                evt_rd_underrun,
  input  logic                                mbist_run,
  output logic                                mbist_done,
  output logic [3:0]                          mbist_fail
);

  // synchronizer stages reset asynchronously, every other flop synchronously
  // verilator lint_off SYNCASYNCNET
  logic        core_reset_n;
  logic        wstb_reset_n;
  logic        rden_reset_n;
  logic        wstb_pin_reset_n;
  logic        rden_pin_reset_n;
  logic        wstb_release_n;
  logic        rden_release_n;
  // verilator lint_on SYNCASYNCNET
  logic        strobe_hold;
  logic        strobe_release;

  logic        clock_select;
  logic [1:0]  core_selected;
  logic        wr_bank_clk;
  logic        rd_bank_clk;

  logic        wr_flush;
  logic        wr_flush_cleared;
  logic [7:0]  wr_write_gray;
  logic [7:0]  wr_read_gray;
  logic [1:0]  wr_write_enable;
  logic [5:0]  wr_write_address;
  logic [63:0] wr_write_data;
  logic [1:0]  wr_read_enable;
  logic [5:0]  wr_read_address;
  logic [63:0] wr_bank0_data;
  logic [63:0] wr_bank1_data;

  logic        rd_flush;
  logic        rd_flush_cleared;
  logic [7:0]  rd_write_gray;
  logic [7:0]  rd_read_gray;
  logic        rd_done;
  logic [1:0]  rd_write_enable;
  logic [5:0]  rd_write_address;
  logic [63:0] rd_write_data;
  logic [1:0]  rd_read_enable;
  logic [5:0]  rd_read_address;
  logic [63:0] rd_bank0_data;
  logic [63:0] rd_bank1_data;

  logic        engine_run;
  logic        engine_done;
  logic        bist_select;
  logic [5:0]  bist_address;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [63:0] bist_write_data;

  // resets
  // MBIST holds both strobe domains in reset through their synchronizers.
  // The event toggles are reset by the pins alone, because the register file
  // would read a toggle that an MBIST hold returns to zero as a new event.
  // Scan test takes the reset pins alone.
  // The hold gates each reset pin after a synchronizer of its own, so that
  // the falling edge of a pin held low from power-up reaches the stages while
  // the hold is set. A netlist simulation from random flop states needs that
  // edge to clear a domain whose clock is stopped.
  assign strobe_release = !strobe_hold || test_mode;

  nio_reset_sync u_wstb_hold_sync (
    .clk       (wstb_clk),
    .rst_n_in  (strobe_release),
    .test_mode (test_mode),
    .rst_n_out (wstb_release_n)
  );

  nio_reset_sync u_rden_hold_sync (
    .clk       (rden_clk),
    .rst_n_in  (strobe_release),
    .test_mode (test_mode),
    .rst_n_out (rden_release_n)
  );

  nio_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  nio_reset_sync u_wstb_reset_sync (
    .clk       (wstb_clk),
    .rst_n_in  (wstb_rst_n && wstb_release_n),
    .test_mode (test_mode),
    .rst_n_out (wstb_reset_n)
  );

  nio_reset_sync u_rden_reset_sync (
    .clk       (rden_clk),
    .rst_n_in  (rden_rst_n && rden_release_n),
    .test_mode (test_mode),
    .rst_n_out (rden_reset_n)
  );

  nio_reset_sync u_wstb_pin_reset_sync (
    .clk       (wstb_clk),
    .rst_n_in  (wstb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wstb_pin_reset_n)
  );

  nio_reset_sync u_rden_pin_reset_sync (
    .clk       (rden_clk),
    .rst_n_in  (rden_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rden_pin_reset_n)
  );

  // strobe clock pins of the fifo banks
  nio_clock_switch u_wr_clock_switch (
    .strobe_clk    (wstb_clk),
    .strobe_rst_n  (wstb_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .select_core   (clock_select),
    .test_mode     (test_mode),
    .core_selected (core_selected[0]),
    .clk_out       (wr_bank_clk)
  );

  nio_clock_switch u_rd_clock_switch (
    .strobe_clk    (rden_clk),
    .strobe_rst_n  (rden_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .select_core   (clock_select),
    .test_mode     (test_mode),
    .core_selected (core_selected[1]),
    .clk_out       (rd_bank_clk)
  );

  // write path
  nio_io_rx u_rx (
    .clk                (wstb_clk),
    .rst_n              (wstb_reset_n),
    .event_rst_n        (wstb_pin_reset_n),
    .scan_en            (scan_en),
    .phy_wr_data        (phy_wr_data),
    .phy_wr_dbi         (phy_wr_dbi),
    .phy_wr_valid       (phy_wr_valid),
    .phy_wr_dly         (phy_wr_dly),
    .cfg_rx_slip        (cfg_rx_slip),
    .cfg_rx_dbi_en      (cfg_rx_dbi_en),
    .cfg_wcap_en        (cfg_wcap_en),
    .cfg_rx_dly         (cfg_rx_dly),
    .cfg_update         (cfg_update),
    .cfg_update_ack_wr  (cfg_update_ack_wr),
    .cfg_wcap_sel       (cfg_wcap_sel),
    .cfg_wcap_word      (cfg_wcap_word),
    .cfg_wcap_done      (cfg_wcap_done),
    .evt_wr_overflow    (evt_wr_overflow),
    .flush              (wr_flush),
    .flush_cleared      (wr_flush_cleared),
    .read_gray          (wr_read_gray),
    .write_gray         (wr_write_gray),
    .bank_write_enable  (wr_write_enable),
    .bank_write_address (wr_write_address),
    .bank_write_data    (wr_write_data)
  );

  nio_fifo_bank u_wr_bank0 (
    .write_clk         (wr_bank_clk),
    .read_clk          (core_clk),
    .test_mode         (test_mode),
    .write_enable      (wr_write_enable[0]),
    .write_address     (wr_write_address),
    .write_data        (wr_write_data),
    .read_enable       (wr_read_enable[0]),
    .read_address      (wr_read_address),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (wr_bank0_data)
  );

  nio_fifo_bank u_wr_bank1 (
    .write_clk         (wr_bank_clk),
    .read_clk          (core_clk),
    .test_mode         (test_mode),
    .write_enable      (wr_write_enable[1]),
    .write_address     (wr_write_address),
    .write_data        (wr_write_data),
    .read_enable       (wr_read_enable[1]),
    .read_address      (wr_read_address),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (wr_bank1_data)
  );

  nio_io_wr_core u_wr_core (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sp_wr_pop         (sp_wr_pop),
    .sp_wr_avail       (sp_wr_avail),
    .sp_wr_valid       (sp_wr_valid),
    .sp_wr_data        (sp_wr_data),
    .sp_wr_flush_req   (sp_wr_flush_req),
    .sp_wr_flush_ack   (sp_wr_flush_ack),
    .sp_wstb_down      (sp_wstb_down),
    .strobe_rst_n      (wstb_reset_n),
    .flush_cleared     (wr_flush_cleared),
    .flush             (wr_flush),
    .write_gray        (wr_write_gray),
    .read_gray         (wr_read_gray),
    .bank_read_enable  (wr_read_enable),
    .bank_read_address (wr_read_address),
    .bank0_read_data   (wr_bank0_data),
    .bank1_read_data   (wr_bank1_data)
  );

  // read path
  nio_io_rd_core u_rd_core (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sp_rd_valid        (sp_rd_valid),
    .sp_rd_data         (sp_rd_data),
    .sp_rd_tag          (sp_rd_tag),
    .sp_rd_tag_cur      (sp_rd_tag_cur),
    .sp_rd_credit       (sp_rd_credit),
    .sp_rd_done         (sp_rd_done),
    .sp_rd_flush_req    (sp_rd_flush_req),
    .sp_rd_flush_ack    (sp_rd_flush_ack),
    .sp_rden_down       (sp_rden_down),
    .strobe_rst_n       (rden_reset_n),
    .flush_cleared      (rd_flush_cleared),
    .flush              (rd_flush),
    .read_gray          (rd_read_gray),
    .write_gray         (rd_write_gray),
    .read_done          (rd_done),
    .bank_write_enable  (rd_write_enable),
    .bank_write_address (rd_write_address),
    .bank_write_data    (rd_write_data)
  );

  nio_fifo_bank u_rd_bank0 (
    .write_clk         (core_clk),
    .read_clk          (rd_bank_clk),
    .test_mode         (test_mode),
    .write_enable      (rd_write_enable[0]),
    .write_address     (rd_write_address),
    .write_data        (rd_write_data),
    .read_enable       (rd_read_enable[0]),
    .read_address      (rd_read_address),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (rd_bank0_data)
  );

  nio_fifo_bank u_rd_bank1 (
    .write_clk         (core_clk),
    .read_clk          (rd_bank_clk),
    .test_mode         (test_mode),
    .write_enable      (rd_write_enable[1]),
    .write_address     (rd_write_address),
    .write_data        (rd_write_data),
    .read_enable       (rd_read_enable[1]),
    .read_address      (rd_read_address),
    .bist_select       (bist_select),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .read_data         (rd_bank1_data)
  );

  nio_io_tx u_tx (
    .clk               (rden_clk),
    .rst_n             (rden_reset_n),
    .event_rst_n       (rden_pin_reset_n),
    .scan_en           (scan_en),
    .phy_rd_en         (phy_rd_en),
    .phy_rd_data       (phy_rd_data),
    .phy_rd_dbi        (phy_rd_dbi),
    .phy_rd_valid      (phy_rd_valid),
    .phy_rd_dly        (phy_rd_dly),
    .cfg_tx_slip       (cfg_tx_slip),
    .cfg_tx_dbi_en     (cfg_tx_dbi_en),
    .cfg_train_mode    (cfg_train_mode),
    .cfg_train_pattern (cfg_train_pattern),
    .cfg_tx_dly        (cfg_tx_dly),
    .cfg_update        (cfg_update),
    .cfg_update_ack_rd (cfg_update_ack_rd),
    .stat_rd_ready     (stat_rd_ready),
    .evt_rd_underrun   (evt_rd_underrun),
    .flush             (rd_flush),
    .flush_cleared     (rd_flush_cleared),
    .write_gray        (rd_write_gray),
    .read_gray         (rd_read_gray),
    .read_done         (rd_done),
    .bank_read_enable  (rd_read_enable),
    .bank_read_address (rd_read_address),
    .bank0_read_data   (rd_bank0_data),
    .bank1_read_data   (rd_bank1_data)
  );

  // memory test
  nio_io_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .strobe_hold   (strobe_hold),
    .clock_select  (clock_select),
    .core_selected (core_selected),
    .engine_run    (engine_run),
    .engine_done   (engine_done)
  );

  nio_march #(
    .NUM_MACROS   (4),
    .ADDR_BITS    (6),
    .READ_LATENCY (1)
  ) u_march (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .run        (engine_run),
    .done       (engine_done),
    .fail       (mbist_fail),
    .owns       (bist_select),
    .addr       (bist_address),
    .write_en   (bist_write_enable),
    .read_en    (bist_read_enable),
    .write_data (bist_write_data),
    .read_data  ({rd_bank1_data, rd_bank0_data, wr_bank1_data, wr_bank0_data})
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
