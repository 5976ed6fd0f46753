module nio_slice #(
  parameter int REPAIR_ENTRIES = nio_pkg::REPAIR_ENTRIES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic [11:0] pb_addr,
  output logic        pb_rd_en,
  output logic        pb_wr_en,
  output logic [63:0] pb_wr_data,
  output logic [7:0]  pb_wr_be,
  input  logic [63:0] pb_rd_data,
  input  logic        pb_rd_valid,

  input  logic        sp_cmd_valid,
  input  logic [1:0]  sp_cmd_op,
  input  logic [10:0] sp_cmd_col,
  input  logic [11:0] sp_cmd_len,
  output logic        sp_cmd_ready,
  output logic        sp_credit_valid,
  output logic [9:0]  sp_credit_words,
  input  logic        sp_rd_req,
  input  logic [1:0]  sp_rd_req_tag,
  output logic        sp_rd_valid,
  output logic [63:0] sp_rd_data,
  output logic [1:0]  sp_rd_tag,
  input  logic        sp_wr_valid,
  input  logic [63:0] sp_wr_data,
  output logic [3:0]  sp_status,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [nio_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [nio_pkg::SLICE_SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  logic rst_n;

  nio_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // spine input registers
  logic        host_rd_req;
  logic [1:0]  host_rd_tag;
  logic        host_wr_valid;
  logic [63:0] host_wr_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_rd_req <= 1'b0;
      host_wr_valid <= 1'b0;
    end else begin
      host_rd_req <= sp_rd_req;
      host_wr_valid <= sp_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    host_rd_tag <= sp_rd_req_tag;
    host_wr_data <= sp_wr_data;
  end

  // control
  logic        mbist_owns;
  logic        host_read;
  logic        host_write;
  logic [9:0]  host_index;
  logic        idle;
  logic        write_mode;
  logic [1:0]  host_owns;
  logic        map_start;
  logic [13:0] start_column;
  logic        start_done;
  logic [14:0] start_physical;
  logic        fill_start;
  logic        fill_stop;
  logic [10:0] last_index;
  logic        fill_valid;
  logic [10:0] fill_index;
  logic [63:0] fill_data;
  logic        drain_start;
  logic        drain_stop;
  logic        segment_go;
  logic        segment_half;
  logic [9:0]  segment_words;
  logic        segment_ready;
  logic        segment_done;
  logic        repair_start;
  logic        repair_done;

  nio_slice_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .sp_cmd_valid    (sp_cmd_valid),
    .sp_cmd_op       (sp_cmd_op),
    .sp_cmd_col      (sp_cmd_col),
    .sp_cmd_len      (sp_cmd_len),
    .sp_cmd_ready    (sp_cmd_ready),
    .sp_credit_valid (sp_credit_valid),
    .sp_credit_words (sp_credit_words),
    .mbist_run       (mbist_run),
    .mbist_owns      (mbist_owns),
    .host_rd_req     (host_rd_req),
    .host_wr_valid   (host_wr_valid),
    .host_read       (host_read),
    .host_write      (host_write),
    .host_index      (host_index),
    .idle            (idle),
    .write_mode      (write_mode),
    .host_owns       (host_owns),
    .map_start       (map_start),
    .start_column    (start_column),
    .start_done      (start_done),
    .fill_start      (fill_start),
    .fill_stop       (fill_stop),
    .last_index      (last_index),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .drain_start     (drain_start),
    .drain_stop      (drain_stop),
    .segment_go      (segment_go),
    .segment_half    (segment_half),
    .segment_words   (segment_words),
    .segment_ready   (segment_ready),
    .segment_done    (segment_done),
    .repair_start    (repair_start),
    .repair_done     (repair_done)
  );

  // repair map
  logic        map_clear;
  logic        map_shift;
  logic        map_shift_bad;
  logic [14:0] map_shift_column;
  logic        drain_lookup_load;
  logic [11:0] drain_lookup_start;
  logic        drain_lookup_step;
  logic [11:0] lookup_addr;
  logic [7:0]  bad_bytes;
  logic        ret_arrive;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        map_loaded;
  logic        map_error;

  nio_repair_map #(
    .ENTRIES (REPAIR_ENTRIES)
  ) u_map (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .clear          (map_clear),
    .shift          (map_shift),
    .shift_bad      (map_shift_bad),
    .shift_column   (map_shift_column),
    .lookup_load    (fill_start || drain_lookup_load),
    .lookup_start   (fill_start ? start_physical[14:3] : drain_lookup_start),
    .lookup_step    (ret_arrive || drain_lookup_step),
    .lookup_addr    (lookup_addr),
    .bad_bytes      (bad_bytes),
    .start          (map_start),
    .start_column   (start_column),
    .start_done     (start_done),
    .start_physical (start_physical)
  );

  // page-buffer port
  logic        repair_rd_issue;
  logic [11:0] repair_rd_addr;
  logic        fill_rd_issue;
  logic [11:0] fill_rd_addr;
  logic        fill_abandon;
  logic        drain_wr_issue;
  logic [11:0] drain_wr_addr;
  logic [63:0] drain_wr_data;
  logic [7:0]  drain_wr_be;

  nio_pb_port u_pb_port (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .rd_issue    (fill_rd_issue || repair_rd_issue),
    .rd_addr     (repair_rd_issue ? repair_rd_addr : fill_rd_addr),
    .wr_issue    (drain_wr_issue),
    .wr_addr     (drain_wr_addr),
    .wr_data     (drain_wr_data),
    .wr_be       (drain_wr_be),
    .abandon     (fill_abandon),
    .ret_arrive  (ret_arrive),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .pb_addr     (pb_addr),
    .pb_rd_en    (pb_rd_en),
    .pb_wr_en    (pb_wr_en),
    .pb_wr_data  (pb_wr_data),
    .pb_wr_be    (pb_wr_be),
    .pb_rd_data  (pb_rd_data),
    .pb_rd_valid (pb_rd_valid)
  );

  nio_repair_load #(
    .ENTRIES (REPAIR_ENTRIES)
  ) u_repair_load (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .start            (repair_start),
    .done             (repair_done),
    .rd_issue         (repair_rd_issue),
    .rd_addr          (repair_rd_addr),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .map_clear        (map_clear),
    .map_shift        (map_shift),
    .map_shift_bad    (map_shift_bad),
    .map_shift_column (map_shift_column),
    .loaded           (map_loaded),
    .error            (map_error)
  );

  // skip unit, page buffer to cache
  nio_skip_read u_skip_read (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (fill_start),
    .first_column (start_physical),
    .stop         (fill_stop),
    .last_index   (last_index),
    .half_free    (~host_owns),
    .rd_issue     (fill_rd_issue),
    .rd_addr      (fill_rd_addr),
    .abandon      (fill_abandon),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_bad      (bad_bytes),
    .out_valid    (fill_valid),
    .out_data     (fill_data),
    .out_index    (fill_index)
  );

  // skip unit, cache to page buffer
  logic        drain_rd;
  logic [1:0]  drain_bank;
  logic [7:0]  drain_row;
  logic [63:0] bank_data;

  nio_skip_write u_skip_write (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (drain_start),
    .first_column  (start_physical),
    .stop          (drain_stop),
    .segment_go    (segment_go),
    .segment_half  (segment_half),
    .segment_words (segment_words),
    .segment_ready (segment_ready),
    .segment_done  (segment_done),
    .lookup_load   (drain_lookup_load),
    .lookup_start  (drain_lookup_start),
    .lookup_step   (drain_lookup_step),
    .lookup_addr   (lookup_addr),
    .lookup_bad    (bad_bytes),
    .cache_rd      (drain_rd),
    .cache_bank    (drain_bank),
    .cache_row     (drain_row),
    .cache_data    (bank_data),
    .wr_issue      (drain_wr_issue),
    .wr_addr       (drain_wr_addr),
    .wr_data       (drain_wr_data),
    .wr_be         (drain_wr_be)
  );

  // MBIST engine
  logic [7:0]   mbist_addr;
  logic         mbist_we;
  logic         mbist_re;
  logic [63:0]  mbist_wdata;
  logic [255:0] bank_rd_data;

  nio_march #(
    .NUM_MACROS   (4),
    .ADDR_BITS    (8),
    .READ_LATENCY (1)
  ) u_march (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run        (mbist_run),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .owns       (mbist_owns),
    .addr       (mbist_addr),
    .write_en   (mbist_we),
    .read_en    (mbist_re),
    .write_data (mbist_wdata),
    .read_data  (bank_rd_data)
  );

  // bank requests
  // Word w is in bank {w[9], w[0]} at row w[8:1]. A read credits each word as
  // it is filled, so the host side reads a half that is still filling. A fill
  // word that meets a host read in its bank is held for one cycle. Host reads
  // and fill words both step one word at a time, so in that cycle the next of
  // each is in the other bank of the half.
  logic [1:0]  host_bank;
  logic [1:0]  fill_bank;
  logic [3:0]  host_ce;
  logic [3:0]  fill_ce;
  logic [3:0]  held_ce;
  logic [1:0]  held_parity;
  logic [7:0]  held_row;
  logic [63:0] held_data;
  logic [3:0]  pb_ce;
  logic [7:0]  pb_row [4];
  logic [63:0] bank_wdata [4];
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];
  logic [3:0]  bank_rd_valid;

  assign host_bank = {host_index[9], host_index[0]};
  assign fill_bank = {fill_index[9], fill_index[0]};
  assign held_parity = held_ce[1:0] | held_ce[3:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      host_ce[b] = (host_read || host_write) && host_bank == 2'(b);
      fill_ce[b] = fill_valid && fill_bank == 2'(b);
      pb_ce[b] = write_mode ? (drain_rd && drain_bank == 2'(b))
                            : ((fill_ce[b] && !host_ce[b]) || held_ce[b]);
      pb_row[b] = write_mode ? drain_row : (held_parity[b % 2] ? held_row : fill_index[8:1]);
      bank_ce[b] = host_ce[b] || pb_ce[b];
      bank_we[b] = write_mode ? host_ce[b] : pb_ce[b];
      bank_addr[b] = host_ce[b] ? host_index[8:1] : pb_row[b];
      bank_wdata[b] = write_mode ? host_wr_data : (held_parity[b % 2] ? held_data : fill_data);
    end
  end

  // held fill word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_ce <= '0;
    end else begin
      held_ce <= fill_ce & host_ce;
    end
  end

  always_ff @(posedge core_clk) begin
    held_row <= fill_index[8:1];
    held_data <= fill_data;
  end

  held_word_has_its_bank: assert property (
    @(posedge core_clk) disable iff (!rst_n) (held_ce & (host_ce | fill_ce)) == '0
  );

  nio_cache_bank u_bank0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[0]),
    .mbist_owns  (mbist_owns),
    .mbist_ce    (mbist_we || mbist_re),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rd_data     (bank_rdata[0]),
    .rd_valid    (bank_rd_valid[0])
  );

  nio_cache_bank u_bank1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[1]),
    .mbist_owns  (mbist_owns),
    .mbist_ce    (mbist_we || mbist_re),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rd_data     (bank_rdata[1]),
    .rd_valid    (bank_rd_valid[1])
  );

  nio_cache_bank u_bank2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata[2]),
    .mbist_owns  (mbist_owns),
    .mbist_ce    (mbist_we || mbist_re),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rd_data     (bank_rdata[2]),
    .rd_valid    (bank_rd_valid[2])
  );

  nio_cache_bank u_bank3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata[3]),
    .mbist_owns  (mbist_owns),
    .mbist_ce    (mbist_we || mbist_re),
    .mbist_we    (mbist_we),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .rd_data     (bank_rdata[3]),
    .rd_valid    (bank_rd_valid[3])
  );

  assign bank_rd_data = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // bank select, one read in flight per cycle
  always_comb begin
    bank_data = '0;
    for (int b = 0; b < 4; b++) begin
      bank_data = bank_data | (bank_rdata[b] & {64{bank_rd_valid[b]}});
    end
  end

  // host read response, SLICE_RD_LATENCY after the request register
  localparam int RESPONSE_STAGES = nio_pkg::SLICE_RD_LATENCY - 1;

  logic [RESPONSE_STAGES-1:0] response_valid;
  logic [1:0]                 response_tag [RESPONSE_STAGES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      for (int s = 0; s < RESPONSE_STAGES; s++) begin
        response_tag[s] <= '0;
      end
      sp_rd_valid <= 1'b0;
      sp_rd_tag <= '0;
    end else begin
      response_valid <= {response_valid[RESPONSE_STAGES-2:0], host_read};
      response_tag[0] <= host_rd_tag;
      for (int s = 1; s < RESPONSE_STAGES; s++) begin
        response_tag[s] <= response_tag[s - 1];
      end
      sp_rd_valid <= response_valid[RESPONSE_STAGES-1];
      sp_rd_tag <= response_tag[RESPONSE_STAGES-1];
    end
  end

  always_ff @(posedge core_clk) begin
    sp_rd_data <= bank_data;
  end

  // status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sp_status <= '0;
    end else begin
      sp_status <= {mbist_owns, idle, map_error, map_loaded};
    end
  end

endmodule
