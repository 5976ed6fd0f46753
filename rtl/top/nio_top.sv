module nio_top
  import nio_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       wstb_clk,
  input  logic                       rden_clk,
  input  logic                       ahb_clk,
  input  logic                       core_rst_n,
  input  logic                       wstb_rst_n,
  input  logic                       rden_rst_n,
  input  logic                       ahb_rst_n,

  // test
  input  logic                       test_mode,
  input  logic                       scan_en,
  // the inputs of the top's own chains connect once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DIE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DIE_SCAN_CHAINS-1:0] scan_out,

  // page buffer of plane 0
  output logic [11:0]                pb0_addr,
  output logic                       pb0_rd_en,
  output logic                       pb0_wr_en,
  output logic [63:0]                pb0_wr_data,
  output logic [7:0]                 pb0_wr_be,
  input  logic [63:0]                pb0_rd_data,
  input  logic                       pb0_rd_valid,

  // page buffer of plane 1
  output logic [11:0]                pb1_addr,
  output logic                       pb1_rd_en,
  output logic                       pb1_wr_en,
  output logic [63:0]                pb1_wr_data,
  output logic [7:0]                 pb1_wr_be,
  input  logic [63:0]                pb1_rd_data,
  input  logic                       pb1_rd_valid,

  // page buffer of plane 2
  output logic [11:0]                pb2_addr,
  output logic                       pb2_rd_en,
  output logic                       pb2_wr_en,
  output logic [63:0]                pb2_wr_data,
  output logic [7:0]                 pb2_wr_be,
  input  logic [63:0]                pb2_rd_data,
  input  logic                       pb2_rd_valid,

  // page buffer of plane 3
  output logic [11:0]                pb3_addr,
  output logic                       pb3_rd_en,
  output logic                       pb3_wr_en,
  output logic [63:0]                pb3_wr_data,
  output logic [7:0]                 pb3_wr_be,
  input  logic [63:0]                pb3_rd_data,
  input  logic                       pb3_rd_valid,

  // AHB-Lite slave
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hresp,

  // PHY
  input  logic [63:0]                phy_wr_data,
  input  logic [7:0]                 phy_wr_dbi,
  input  logic                       phy_wr_valid,
  input  logic                       phy_rd_en,
  output logic [63:0]                phy_rd_data,
  output logic [7:0]                 phy_rd_dbi,
  output logic                       phy_rd_valid,
  output logic [44:0]                phy_wr_dly,
  output logic [44:0]                phy_rd_dly
);

  // resets
  // The AHB side keeps its own view of each other domain reset. The logic
  // that faces a domain is held by that view alone, so an AHB reset leaves
  // a command in flight and the status synchronizers untouched.
  logic core_rst_sync_n;
  logic ahb_rst_sync_n;
  logic ahb_core_rst_n;
  logic ahb_wstb_rst_n;
  logic ahb_rden_rst_n;

  nio_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  nio_reset_sync u_ahb_rst_sync (
    .clk       (ahb_clk),
    .rst_n_in  (ahb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_sync_n)
  );

  nio_reset_sync u_ahb_core_rst_sync (
    .clk       (ahb_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_core_rst_n)
  );

  nio_reset_sync u_ahb_wstb_rst_sync (
    .clk       (ahb_clk),
    .rst_n_in  (wstb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_wstb_rst_n)
  );

  nio_reset_sync u_ahb_rden_rst_sync (
    .clk       (ahb_clk),
    .rst_n_in  (rden_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_rden_rst_n)
  );

  assign scan_out[4*SLICE_SCAN_CHAINS+IO_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // register file
  logic        cmd_req;
  logic [27:0] cmd_word;
  logic        cmd_ack;
  logic        transfer_active;
  logic        rd_abort_toggle;
  logic        wr_abort_toggle;
  logic        mbist_request;
  logic        hold_transfers;
  logic        mbist_run;
  logic        mbist_done;
  logic        mbist_results_stable;
  logic [19:0] mbist_fail;

  logic [26:0] cfg_rx_slip;
  logic [26:0] cfg_tx_slip;
  logic        cfg_rx_dbi_en;
  logic        cfg_tx_dbi_en;
  logic [1:0]  cfg_train_mode;
  logic [63:0] cfg_train_pattern;
  logic        cfg_wcap_en;
  logic [44:0] cfg_rx_dly;
  logic [44:0] cfg_tx_dly;
  logic        cfg_update;
  logic        cfg_update_ack_wr;
  logic        cfg_update_ack_rd;
  logic [2:0]  cfg_wcap_sel;
  logic [63:0] cfg_wcap_word;
  logic        cfg_wcap_done;
  logic        stat_rd_ready;
  logic        evt_wr_overflow;
  logic        evt_rd_underrun;

  // slices and stations
  logic [3:0]       slice_cmd_valid;
  logic [3:0][1:0]  slice_cmd_op;
  logic [3:0][10:0] slice_cmd_col;
  logic [3:0][11:0] slice_cmd_len;
  logic [3:0]       slice_cmd_ready;
  logic [3:0]       slice_credit_valid;
  logic [3:0][9:0]  slice_credit_words;
  logic [3:0]       slice_rd_req;
  logic [3:0][1:0]  slice_rd_req_tag;
  logic [3:0]       slice_rd_valid;
  logic [3:0][63:0] slice_rd_data;
  logic [3:0][1:0]  slice_rd_tag;
  logic [3:0]       slice_wr_valid;
  logic [3:0][63:0] slice_wr_data;
  // bit 3 (MBIST owns the banks) is not used at this level
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]  slice_status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       slice_mbist_done;
  logic [15:0]      slice_mbist_fail;

  logic [3:0]       seq_cmd_valid;
  logic [1:0]       seq_cmd_op;
  logic [10:0]      seq_cmd_col;
  logic [11:0]      seq_cmd_len;
  logic [3:0]       seq_rd_req;
  logic [1:0]       seq_rd_req_tag;
  logic [3:0]       station_cmd_ready;
  logic [3:0]       station_credit_valid;
  logic [3:0][9:0]  station_credit_words;
  logic [3:0][2:0]  station_status;
  logic [3:0]       station_idle;
  logic [3:0]       station_map_loaded;
  logic [3:0]       station_map_error;
  logic [3:0]       station_rd_valid;
  logic [3:0][63:0] station_rd_data;
  logic [3:0][1:0]  station_rd_tag;
  logic [3:0]       xbar_wr_valid;
  logic [63:0]      xbar_wr_data;
  logic [3:0]       route_slice;

  for (genvar slice = 0; slice < 4; slice++) begin : g_status
    assign station_map_loaded[slice] = station_status[slice][0];
    assign station_map_error[slice] = station_status[slice][1];
    assign station_idle[slice] = station_status[slice][2];
  end

  // I/O partition core side
  logic        io_rd_valid;
  logic [63:0] io_rd_data;
  logic [1:0]  io_rd_tag;
  logic [1:0]  io_rd_tag_cur;
  logic        io_rd_credit;
  logic        io_rd_done;
  logic        io_rd_flush_req;
  logic        io_rd_flush_ack;
  logic        io_wr_avail;
  logic        io_wr_pop;
  logic        io_wr_valid;
  logic [63:0] io_wr_data;
  logic        io_wstb_down;
  logic        io_rden_down;
  logic        io_mbist_done;
  logic [3:0]  io_mbist_fail;

  nio_ahb_regs u_regs (
    .clk                  (ahb_clk),
    .rst_n                (ahb_rst_sync_n),
    .core_rst_n           (ahb_core_rst_n),
    .wstb_rst_n           (ahb_wstb_rst_n),
    .rden_rst_n           (ahb_rden_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .cmd_req              (cmd_req),
    .cmd_word             (cmd_word),
    .cmd_ack              (cmd_ack),
    .transfer_active      (transfer_active),
    .map_loaded           (station_map_loaded),
    .map_error            (station_map_error),
    .rd_abort_toggle      (rd_abort_toggle),
    .wr_abort_toggle      (wr_abort_toggle),
    .mbist_request        (mbist_request),
    .mbist_done           (mbist_done),
    .mbist_results_stable (mbist_results_stable),
    .mbist_fail           (mbist_fail),
    .cfg_rx_slip          (cfg_rx_slip),
    .cfg_tx_slip          (cfg_tx_slip),
    .cfg_rx_dbi_en        (cfg_rx_dbi_en),
    .cfg_tx_dbi_en        (cfg_tx_dbi_en),
    .cfg_train_mode       (cfg_train_mode),
    .cfg_train_pattern    (cfg_train_pattern),
    .cfg_wcap_en          (cfg_wcap_en),
    .cfg_rx_dly           (cfg_rx_dly),
    .cfg_tx_dly           (cfg_tx_dly),
    .cfg_update           (cfg_update),
    .cfg_update_ack_wr    (cfg_update_ack_wr),
    .cfg_update_ack_rd    (cfg_update_ack_rd),
    .cfg_wcap_sel         (cfg_wcap_sel),
    .cfg_wcap_word        (cfg_wcap_word),
    .cfg_wcap_done        (cfg_wcap_done),
    .stat_rd_ready        (stat_rd_ready),
    .evt_wr_overflow      (evt_wr_overflow),
    .evt_rd_underrun      (evt_rd_underrun)
  );

  nio_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cmd_req            (cmd_req),
    .cmd_word           (cmd_word),
    .cmd_ack            (cmd_ack),
    .mbist_active       (hold_transfers),
    .slice_cmd_valid    (seq_cmd_valid),
    .slice_cmd_op       (seq_cmd_op),
    .slice_cmd_col      (seq_cmd_col),
    .slice_cmd_len      (seq_cmd_len),
    .slice_cmd_ready    (station_cmd_ready),
    .slice_idle         (station_idle),
    .slice_credit_valid (station_credit_valid),
    .slice_credit_words (station_credit_words),
    .slice_rd_req       (seq_rd_req),
    .slice_rd_req_tag   (seq_rd_req_tag),
    .sp_rd_tag_cur      (io_rd_tag_cur),
    .sp_rd_credit       (io_rd_credit),
    .sp_rd_done         (io_rd_done),
    .sp_rd_flush_req    (io_rd_flush_req),
    .sp_rd_flush_ack    (io_rd_flush_ack),
    .sp_wr_avail        (io_wr_avail),
    .sp_wr_pop          (io_wr_pop),
    .sp_wstb_down       (io_wstb_down),
    .sp_rden_down       (io_rden_down),
    .route_slice        (route_slice),
    .transfer_active    (transfer_active),
    .rd_abort_toggle    (rd_abort_toggle),
    .wr_abort_toggle    (wr_abort_toggle)
  );

  nio_crossbar u_crossbar (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .station_rd_valid (station_rd_valid),
    .station_rd_data  (station_rd_data),
    .station_rd_tag   (station_rd_tag),
    .sp_rd_valid      (io_rd_valid),
    .sp_rd_data       (io_rd_data),
    .sp_rd_tag        (io_rd_tag),
    .sp_wr_valid      (io_wr_valid),
    .sp_wr_data       (io_wr_data),
    .route_slice      (route_slice),
    .station_wr_valid (xbar_wr_valid),
    .station_wr_data  (xbar_wr_data)
  );

  nio_mbist_manager u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .run_request    (mbist_request),
    .slice_done     (slice_mbist_done),
    .slice_fail     (slice_mbist_fail),
    .io_done        (io_mbist_done),
    .io_fail        (io_mbist_fail),
    .hold_transfers (hold_transfers),
    .mbist_run      (mbist_run),
    .done           (mbist_done),
    .results_stable (mbist_results_stable),
    .fail           (mbist_fail)
  );

  nio_spine_station u_station0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .seq_cmd_valid    (seq_cmd_valid[0]),
    .seq_cmd_op       (seq_cmd_op),
    .seq_cmd_col      (seq_cmd_col),
    .seq_cmd_len      (seq_cmd_len),
    .seq_cmd_ready    (station_cmd_ready[0]),
    .seq_credit_valid (station_credit_valid[0]),
    .seq_credit_words (station_credit_words[0]),
    .seq_rd_req       (seq_rd_req[0]),
    .seq_rd_req_tag   (seq_rd_req_tag),
    .seq_status       (station_status[0]),
    .xbar_wr_valid    (xbar_wr_valid[0]),
    .xbar_wr_data     (xbar_wr_data),
    .xbar_rd_valid    (station_rd_valid[0]),
    .xbar_rd_data     (station_rd_data[0]),
    .xbar_rd_tag      (station_rd_tag[0]),
    .sp_cmd_valid     (slice_cmd_valid[0]),
    .sp_cmd_op        (slice_cmd_op[0]),
    .sp_cmd_col       (slice_cmd_col[0]),
    .sp_cmd_len       (slice_cmd_len[0]),
    .sp_cmd_ready     (slice_cmd_ready[0]),
    .sp_credit_valid  (slice_credit_valid[0]),
    .sp_credit_words  (slice_credit_words[0]),
    .sp_rd_req        (slice_rd_req[0]),
    .sp_rd_req_tag    (slice_rd_req_tag[0]),
    .sp_rd_valid      (slice_rd_valid[0]),
    .sp_rd_data       (slice_rd_data[0]),
    .sp_rd_tag        (slice_rd_tag[0]),
    .sp_wr_valid      (slice_wr_valid[0]),
    .sp_wr_data       (slice_wr_data[0]),
    .sp_status        (slice_status[0][2:0])
  );

  nio_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .pb_addr         (pb0_addr),
    .pb_rd_en        (pb0_rd_en),
    .pb_wr_en        (pb0_wr_en),
    .pb_wr_data      (pb0_wr_data),
    .pb_wr_be        (pb0_wr_be),
    .pb_rd_data      (pb0_rd_data),
    .pb_rd_valid     (pb0_rd_valid),
    .sp_cmd_valid    (slice_cmd_valid[0]),
    .sp_cmd_op       (slice_cmd_op[0]),
    .sp_cmd_col      (slice_cmd_col[0]),
    .sp_cmd_len      (slice_cmd_len[0]),
    .sp_cmd_ready    (slice_cmd_ready[0]),
    .sp_credit_valid (slice_credit_valid[0]),
    .sp_credit_words (slice_credit_words[0]),
    .sp_rd_req       (slice_rd_req[0]),
    .sp_rd_req_tag   (slice_rd_req_tag[0]),
    .sp_rd_valid     (slice_rd_valid[0]),
    .sp_rd_data      (slice_rd_data[0]),
    .sp_rd_tag       (slice_rd_tag[0]),
    .sp_wr_valid     (slice_wr_valid[0]),
    .sp_wr_data      (slice_wr_data[0]),
    .sp_status       (slice_status[0]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[0*4 +: 4])
  );

  nio_spine_station u_station1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .seq_cmd_valid    (seq_cmd_valid[1]),
    .seq_cmd_op       (seq_cmd_op),
    .seq_cmd_col      (seq_cmd_col),
    .seq_cmd_len      (seq_cmd_len),
    .seq_cmd_ready    (station_cmd_ready[1]),
    .seq_credit_valid (station_credit_valid[1]),
    .seq_credit_words (station_credit_words[1]),
    .seq_rd_req       (seq_rd_req[1]),
    .seq_rd_req_tag   (seq_rd_req_tag),
    .seq_status       (station_status[1]),
    .xbar_wr_valid    (xbar_wr_valid[1]),
    .xbar_wr_data     (xbar_wr_data),
    .xbar_rd_valid    (station_rd_valid[1]),
    .xbar_rd_data     (station_rd_data[1]),
    .xbar_rd_tag      (station_rd_tag[1]),
    .sp_cmd_valid     (slice_cmd_valid[1]),
    .sp_cmd_op        (slice_cmd_op[1]),
    .sp_cmd_col       (slice_cmd_col[1]),
    .sp_cmd_len       (slice_cmd_len[1]),
    .sp_cmd_ready     (slice_cmd_ready[1]),
    .sp_credit_valid  (slice_credit_valid[1]),
    .sp_credit_words  (slice_credit_words[1]),
    .sp_rd_req        (slice_rd_req[1]),
    .sp_rd_req_tag    (slice_rd_req_tag[1]),
    .sp_rd_valid      (slice_rd_valid[1]),
    .sp_rd_data       (slice_rd_data[1]),
    .sp_rd_tag        (slice_rd_tag[1]),
    .sp_wr_valid      (slice_wr_valid[1]),
    .sp_wr_data       (slice_wr_data[1]),
    .sp_status        (slice_status[1][2:0])
  );

  nio_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .pb_addr         (pb1_addr),
    .pb_rd_en        (pb1_rd_en),
    .pb_wr_en        (pb1_wr_en),
    .pb_wr_data      (pb1_wr_data),
    .pb_wr_be        (pb1_wr_be),
    .pb_rd_data      (pb1_rd_data),
    .pb_rd_valid     (pb1_rd_valid),
    .sp_cmd_valid    (slice_cmd_valid[1]),
    .sp_cmd_op       (slice_cmd_op[1]),
    .sp_cmd_col      (slice_cmd_col[1]),
    .sp_cmd_len      (slice_cmd_len[1]),
    .sp_cmd_ready    (slice_cmd_ready[1]),
    .sp_credit_valid (slice_credit_valid[1]),
    .sp_credit_words (slice_credit_words[1]),
    .sp_rd_req       (slice_rd_req[1]),
    .sp_rd_req_tag   (slice_rd_req_tag[1]),
    .sp_rd_valid     (slice_rd_valid[1]),
    .sp_rd_data      (slice_rd_data[1]),
    .sp_rd_tag       (slice_rd_tag[1]),
    .sp_wr_valid     (slice_wr_valid[1]),
    .sp_wr_data      (slice_wr_data[1]),
    .sp_status       (slice_status[1]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[1*4 +: 4])
  );

  nio_spine_station u_station2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .seq_cmd_valid    (seq_cmd_valid[2]),
    .seq_cmd_op       (seq_cmd_op),
    .seq_cmd_col      (seq_cmd_col),
    .seq_cmd_len      (seq_cmd_len),
    .seq_cmd_ready    (station_cmd_ready[2]),
    .seq_credit_valid (station_credit_valid[2]),
    .seq_credit_words (station_credit_words[2]),
    .seq_rd_req       (seq_rd_req[2]),
    .seq_rd_req_tag   (seq_rd_req_tag),
    .seq_status       (station_status[2]),
    .xbar_wr_valid    (xbar_wr_valid[2]),
    .xbar_wr_data     (xbar_wr_data),
    .xbar_rd_valid    (station_rd_valid[2]),
    .xbar_rd_data     (station_rd_data[2]),
    .xbar_rd_tag      (station_rd_tag[2]),
    .sp_cmd_valid     (slice_cmd_valid[2]),
    .sp_cmd_op        (slice_cmd_op[2]),
    .sp_cmd_col       (slice_cmd_col[2]),
    .sp_cmd_len       (slice_cmd_len[2]),
    .sp_cmd_ready     (slice_cmd_ready[2]),
    .sp_credit_valid  (slice_credit_valid[2]),
    .sp_credit_words  (slice_credit_words[2]),
    .sp_rd_req        (slice_rd_req[2]),
    .sp_rd_req_tag    (slice_rd_req_tag[2]),
    .sp_rd_valid      (slice_rd_valid[2]),
    .sp_rd_data       (slice_rd_data[2]),
    .sp_rd_tag        (slice_rd_tag[2]),
    .sp_wr_valid      (slice_wr_valid[2]),
    .sp_wr_data       (slice_wr_data[2]),
    .sp_status        (slice_status[2][2:0])
  );

  nio_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .pb_addr         (pb2_addr),
    .pb_rd_en        (pb2_rd_en),
    .pb_wr_en        (pb2_wr_en),
    .pb_wr_data      (pb2_wr_data),
    .pb_wr_be        (pb2_wr_be),
    .pb_rd_data      (pb2_rd_data),
    .pb_rd_valid     (pb2_rd_valid),
    .sp_cmd_valid    (slice_cmd_valid[2]),
    .sp_cmd_op       (slice_cmd_op[2]),
    .sp_cmd_col      (slice_cmd_col[2]),
    .sp_cmd_len      (slice_cmd_len[2]),
    .sp_cmd_ready    (slice_cmd_ready[2]),
    .sp_credit_valid (slice_credit_valid[2]),
    .sp_credit_words (slice_credit_words[2]),
    .sp_rd_req       (slice_rd_req[2]),
    .sp_rd_req_tag   (slice_rd_req_tag[2]),
    .sp_rd_valid     (slice_rd_valid[2]),
    .sp_rd_data      (slice_rd_data[2]),
    .sp_rd_tag       (slice_rd_tag[2]),
    .sp_wr_valid     (slice_wr_valid[2]),
    .sp_wr_data      (slice_wr_data[2]),
    .sp_status       (slice_status[2]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[2*4 +: 4])
  );

  nio_spine_station u_station3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .seq_cmd_valid    (seq_cmd_valid[3]),
    .seq_cmd_op       (seq_cmd_op),
    .seq_cmd_col      (seq_cmd_col),
    .seq_cmd_len      (seq_cmd_len),
    .seq_cmd_ready    (station_cmd_ready[3]),
    .seq_credit_valid (station_credit_valid[3]),
    .seq_credit_words (station_credit_words[3]),
    .seq_rd_req       (seq_rd_req[3]),
    .seq_rd_req_tag   (seq_rd_req_tag),
    .seq_status       (station_status[3]),
    .xbar_wr_valid    (xbar_wr_valid[3]),
    .xbar_wr_data     (xbar_wr_data),
    .xbar_rd_valid    (station_rd_valid[3]),
    .xbar_rd_data     (station_rd_data[3]),
    .xbar_rd_tag      (station_rd_tag[3]),
    .sp_cmd_valid     (slice_cmd_valid[3]),
    .sp_cmd_op        (slice_cmd_op[3]),
    .sp_cmd_col       (slice_cmd_col[3]),
    .sp_cmd_len       (slice_cmd_len[3]),
    .sp_cmd_ready     (slice_cmd_ready[3]),
    .sp_credit_valid  (slice_credit_valid[3]),
    .sp_credit_words  (slice_credit_words[3]),
    .sp_rd_req        (slice_rd_req[3]),
    .sp_rd_req_tag    (slice_rd_req_tag[3]),
    .sp_rd_valid      (slice_rd_valid[3]),
    .sp_rd_data       (slice_rd_data[3]),
    .sp_rd_tag        (slice_rd_tag[3]),
    .sp_wr_valid      (slice_wr_valid[3]),
    .sp_wr_data       (slice_wr_data[3]),
    .sp_status        (slice_status[3][2:0])
  );

  nio_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .pb_addr         (pb3_addr),
    .pb_rd_en        (pb3_rd_en),
    .pb_wr_en        (pb3_wr_en),
    .pb_wr_data      (pb3_wr_data),
    .pb_wr_be        (pb3_wr_be),
    .pb_rd_data      (pb3_rd_data),
    .pb_rd_valid     (pb3_rd_valid),
    .sp_cmd_valid    (slice_cmd_valid[3]),
    .sp_cmd_op       (slice_cmd_op[3]),
    .sp_cmd_col      (slice_cmd_col[3]),
    .sp_cmd_len      (slice_cmd_len[3]),
    .sp_cmd_ready    (slice_cmd_ready[3]),
    .sp_credit_valid (slice_credit_valid[3]),
    .sp_credit_words (slice_credit_words[3]),
    .sp_rd_req       (slice_rd_req[3]),
    .sp_rd_req_tag   (slice_rd_req_tag[3]),
    .sp_rd_valid     (slice_rd_valid[3]),
    .sp_rd_data      (slice_rd_data[3]),
    .sp_rd_tag       (slice_rd_tag[3]),
    .sp_wr_valid     (slice_wr_valid[3]),
    .sp_wr_data      (slice_wr_data[3]),
    .sp_status       (slice_status[3]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[3*4 +: 4])
  );

  // test clock select
  // In test_mode the strobe clock pins of u_io hang on the core tree, so that
  // every clock pin of the die is on one balanced tree in shift and capture.
  logic io_wstb_clk;
  logic io_rden_clk;

  nio_test_clock_select u_wstb_test_select (
    .functional_clk (wstb_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (io_wstb_clk)
  );

  nio_test_clock_select u_rden_test_select (
    .functional_clk (rden_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (io_rden_clk)
  );

  // The strobe reset pins gate the delay codes and read valid at the die's
  // ports as well. Inside u_io each strobe domain's reset synchronizer takes
  // its pin behind the MBIST hold, and clears the domain's outputs while its
  // clock is stopped; a netlist simulation from random flop states can start
  // that hold's gate low, which leaves the synchronizer no edge to clear.
  logic [44:0] io_wr_dly;
  logic [44:0] io_rd_dly;
  logic        io_phy_rd_valid;

  assign phy_wr_dly = io_wr_dly & {45{wstb_rst_n}};
  assign phy_rd_dly = io_rd_dly & {45{rden_rst_n}};
  assign phy_rd_valid = io_phy_rd_valid && rden_rst_n;

  // the write FIFO is flushed only by a reset, which u_io does on its own
  nio_io u_io (
    .core_clk          (core_clk),
    .wstb_clk          (io_wstb_clk),
    .rden_clk          (io_rden_clk),
    .core_rst_n        (core_rst_n),
    .wstb_rst_n        (wstb_rst_n),
    .rden_rst_n        (rden_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*SLICE_SCAN_CHAINS +: IO_SCAN_CHAINS]),
    .scan_out          (scan_out[4*SLICE_SCAN_CHAINS +: IO_SCAN_CHAINS]),
    .phy_wr_data       (phy_wr_data),
    .phy_wr_dbi        (phy_wr_dbi),
    .phy_wr_valid      (phy_wr_valid),
    .phy_rd_en         (phy_rd_en),
    .phy_rd_data       (phy_rd_data),
    .phy_rd_dbi        (phy_rd_dbi),
    .phy_rd_valid      (io_phy_rd_valid),
    .phy_wr_dly        (io_wr_dly),
    .phy_rd_dly        (io_rd_dly),
    .sp_rd_valid       (io_rd_valid),
    .sp_rd_data        (io_rd_data),
    .sp_rd_tag         (io_rd_tag),
    .sp_rd_tag_cur     (io_rd_tag_cur),
    .sp_rd_credit      (io_rd_credit),
    .sp_rd_done        (io_rd_done),
    .sp_rd_flush_req   (io_rd_flush_req),
    .sp_rd_flush_ack   (io_rd_flush_ack),
    .sp_wr_avail       (io_wr_avail),
    .sp_wr_pop         (io_wr_pop),
    .sp_wr_valid       (io_wr_valid),
    .sp_wr_data        (io_wr_data),
    .sp_wr_flush_req   (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .sp_wr_flush_ack   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .sp_wstb_down      (io_wstb_down),
    .sp_rden_down      (io_rden_down),
    .cfg_rx_slip       (cfg_rx_slip),
    .cfg_tx_slip       (cfg_tx_slip),
    .cfg_rx_dbi_en     (cfg_rx_dbi_en),
    .cfg_tx_dbi_en     (cfg_tx_dbi_en),
    .cfg_train_mode    (cfg_train_mode),
    .cfg_train_pattern (cfg_train_pattern),
    .cfg_wcap_en       (cfg_wcap_en),
    .cfg_rx_dly        (cfg_rx_dly),
    .cfg_tx_dly        (cfg_tx_dly),
    .cfg_update        (cfg_update),
    .cfg_update_ack_wr (cfg_update_ack_wr),
    .cfg_update_ack_rd (cfg_update_ack_rd),
    .cfg_wcap_sel      (cfg_wcap_sel),
    .cfg_wcap_word     (cfg_wcap_word),
    .cfg_wcap_done     (cfg_wcap_done),
    .stat_rd_ready     (stat_rd_ready),
    .evt_wr_overflow   (evt_wr_overflow),
    .evt_rd_underrun   (evt_rd_underrun),
    .mbist_run         (mbist_run),
    .mbist_done        (io_mbist_done),
    .mbist_fail        (io_mbist_fail)
  );

endmodule
