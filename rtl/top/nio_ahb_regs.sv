module nio_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        wstb_rst_n,
  input  logic        rden_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // sequencer
  output logic        cmd_req,
  output logic [27:0] cmd_word,
  input  logic        cmd_ack,
  input  logic        transfer_active,
  input  logic [3:0]  map_loaded,
  input  logic [3:0]  map_error,
  input  logic        rd_abort_toggle,
  input  logic        wr_abort_toggle,

  // MBIST manager
  output logic        mbist_request,
  input  logic        mbist_done,
  input  logic        mbist_results_stable,
  input  logic [19:0] mbist_fail,

  // settings and status of u_io
  output logic [26:0] cfg_rx_slip,
  output logic [26:0] cfg_tx_slip,
  output logic        cfg_rx_dbi_en,
  output logic        cfg_tx_dbi_en,
  output logic [1:0]  cfg_train_mode,
  output logic [63:0] cfg_train_pattern,
  output logic        cfg_wcap_en,
  output logic [44:0] cfg_rx_dly,
  output logic [44:0] cfg_tx_dly,
  output logic        cfg_update,
  input  logic        cfg_update_ack_wr,
  input  logic        cfg_update_ack_rd,
  output logic [2:0]  cfg_wcap_sel,
  input  logic [63:0] cfg_wcap_word,
  input  logic        cfg_wcap_done,
  input  logic        stat_rd_ready,
  input  logic        evt_wr_overflow,
  input  logic        evt_rd_underrun
);

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CMD = 6'd1;
  localparam logic [5:0] REG_STATUS = 6'd2;
  localparam logic [5:0] REG_ERRORS = 6'd3;
  localparam logic [5:0] REG_TX_SLIP = 6'd4;
  localparam logic [5:0] REG_RX_SLIP = 6'd5;
  localparam logic [5:0] REG_IO_CFG = 6'd6;
  localparam logic [5:0] REG_TRAIN_PAT_LO = 6'd7;
  localparam logic [5:0] REG_TRAIN_PAT_HI = 6'd8;
  localparam logic [5:0] REG_RX_DLY_LO = 6'd9;
  localparam logic [5:0] REG_RX_DLY_HI = 6'd10;
  localparam logic [5:0] REG_TX_DLY_LO = 6'd11;
  localparam logic [5:0] REG_TX_DLY_HI = 6'd12;
  localparam logic [5:0] REG_UPDATE = 6'd13;
  localparam logic [5:0] REG_MBIST_CTRL = 6'd14;
  localparam logic [5:0] REG_MBIST_STATUS = 6'd15;
  localparam logic [5:0] REG_MBIST_FAIL = 6'd16;
  localparam logic [23:0] ID_PREFIX = 24'h4E_494F;

  // status from other domains
  logic       cmd_ack_synced;
  logic       transfer_active_synced;
  logic [3:0] map_loaded_synced;
  logic [3:0] map_error_synced;
  logic       mbist_done_synced;
  logic       mbist_stable_synced;
  logic       rd_ready_synced;
  logic       wcap_done_synced;
  logic       ack_wr_synced;
  logic       ack_rd_synced;
  logic       rd_abort_event;
  logic       wr_abort_event;
  logic       wr_overflow_event;
  logic       rd_underrun_event;

  nio_sync2 #(.WIDTH(12)) u_core_status_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({cmd_ack, transfer_active, map_loaded, map_error, mbist_done, mbist_results_stable}),
    .q     ({cmd_ack_synced, transfer_active_synced, map_loaded_synced, map_error_synced,
             mbist_done_synced, mbist_stable_synced})
  );

  // each strobe status is held by the view of its own domain's reset, which
  // asserts with the pin while the strobe clock may be stopped
  nio_sync2 u_rd_ready_sync (
    .clk   (clk),
    .rst_n (rden_rst_n),
    .d     (stat_rd_ready),
    .q     (rd_ready_synced)
  );

  nio_sync2 u_wcap_done_sync (
    .clk   (clk),
    .rst_n (wstb_rst_n),
    .d     (cfg_wcap_done),
    .q     (wcap_done_synced)
  );

  nio_sync2 u_ack_wr_sync (
    .clk   (clk),
    .rst_n (wstb_rst_n),
    .d     (cfg_update_ack_wr),
    .q     (ack_wr_synced)
  );

  nio_sync2 u_ack_rd_sync (
    .clk   (clk),
    .rst_n (rden_rst_n),
    .d     (cfg_update_ack_rd),
    .q     (ack_rd_synced)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  nio_toggle_sync u_rd_abort_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .toggle_in (rd_abort_toggle),
    .level_out (),
    .pulse_out (rd_abort_event)
  );

  nio_toggle_sync u_wr_abort_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .toggle_in (wr_abort_toggle),
    .level_out (),
    .pulse_out (wr_abort_event)
  );

  nio_toggle_sync u_wr_overflow_sync (
    .clk       (clk),
    .rst_n     (wstb_rst_n),
    .toggle_in (evt_wr_overflow),
    .level_out (),
    .pulse_out (wr_overflow_event)
  );

  nio_toggle_sync u_rd_underrun_sync (
    .clk       (clk),
    .rst_n     (rden_rst_n),
    .toggle_in (evt_rd_underrun),
    .level_out (),
    .pulse_out (rd_underrun_event)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // address phase
  logic       access;
  logic [5:0] index;
  logic       listed;
  logic       read_only;
  logic       core_register;
  logic       cmd_full;
  logic       cmd_full_ahead;
  logic       refused;
  logic       error_start;

  logic       data_valid;
  logic       data_write;
  logic [5:0] data_index;
  logic       error_first;
  logic       error_second;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index = ahb_haddr[7:2];
  assign listed = (ahb_haddr[11:8] == 4'd0) & (ahb_haddr[1:0] == 2'd0)
                & ((index <= REG_MBIST_FAIL) | (index[5:4] == 2'b10));
  assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_MBIST_STATUS)
                   | (index == REG_MBIST_FAIL) | index[5];
  assign core_register = (index == REG_CMD) | (index == REG_MBIST_CTRL) | (index == REG_MBIST_STATUS)
                       | (index == REG_MBIST_FAIL);

  // a CMD write still in its data phase counts as full
  assign cmd_full = cmd_req | cmd_ack_synced;
  assign cmd_full_ahead = cmd_full | (data_valid & data_write & (data_index == REG_CMD));
  assign refused = (ahb_hsize != 3'd2)
                 | ~listed
                 | (ahb_hwrite & read_only)
                 | (core_register & ~core_rst_n)
                 | (ahb_hwrite & (index == REG_CMD) & cmd_full_ahead);

  // The bus phase flops carry no reset, because masters drive IDLE while the
  // bus is in reset. With writes winning over the synchronized reset, this
  // serves an access in the first cycle after ahb_rst_n rises. A refused
  // access sampled before the reset has released is answered OKAY, since
  // the second cycle of its ERROR response would stand alone.
  assign error_start = access & refused & rst_n;

  always_ff @(posedge clk) begin
    data_valid <= access & ~refused;
    data_write <= ahb_hwrite;
    data_index <= index;
    error_first <= error_start;
    error_second <= error_first;
  end

  always_ff @(posedge clk) begin
    if (access && !refused && index[5]) begin
      cfg_wcap_sel <= ahb_haddr[5:3];
    end else if (!rst_n) begin
      cfg_wcap_sel <= 3'd0;
    end
  end

  // two-cycle ERROR response, and OKAY with HREADYOUT high during reset
  assign ahb_hreadyout = ~(error_first & rst_n);
  assign ahb_hresp = (error_first | error_second) & rst_n;

  // data phase writes
  logic write_enable;
  logic [4:0] errors;
  logic [4:0] errors_clear;

  // A toggle synchronizer can pulse once when its reset asserts between two
  // edges, so each event is qualified by the reset view of its domain.
  logic [4:0] events;

  assign events = {error_start, rd_underrun_event & rden_rst_n, wr_overflow_event & wstb_rst_n,
                   wr_abort_event & core_rst_n, rd_abort_event & core_rst_n};
  assign write_enable = data_valid & data_write;
  assign errors_clear = (write_enable && data_index == REG_ERRORS) ? ahb_hwdata[4:0] : 5'd0;

  // An AHB reset alone leaves the settings and the update handshake as they
  // are, because a strobe side may still load them for an update in flight.
  // They clear when both strobe domains are in reset too, as at power-up.
  logic settings_reset;

  assign settings_reset = !rst_n && !wstb_rst_n && !rden_rst_n;

  always_ff @(posedge clk) begin
    if (settings_reset && !write_enable) begin
      cfg_tx_slip <= 27'd0;
      cfg_rx_slip <= 27'd0;
      cfg_rx_dbi_en <= 1'b0;
      cfg_tx_dbi_en <= 1'b0;
      cfg_train_mode <= 2'd0;
      cfg_wcap_en <= 1'b0;
      cfg_train_pattern <= 64'd0;
      cfg_rx_dly <= 45'd0;
      cfg_tx_dly <= 45'd0;
    end else if (write_enable) begin
      case (data_index)
        REG_TX_SLIP: cfg_tx_slip <= ahb_hwdata[26:0];
        REG_RX_SLIP: cfg_rx_slip <= ahb_hwdata[26:0];
        REG_IO_CFG: begin
          cfg_rx_dbi_en <= ahb_hwdata[0];
          cfg_tx_dbi_en <= ahb_hwdata[1];
          cfg_train_mode <= ahb_hwdata[3:2];
          cfg_wcap_en <= ahb_hwdata[4];
        end
        REG_TRAIN_PAT_LO: cfg_train_pattern[31:0] <= ahb_hwdata;
        REG_TRAIN_PAT_HI: cfg_train_pattern[63:32] <= ahb_hwdata;
        REG_RX_DLY_LO: cfg_rx_dly[29:0] <= ahb_hwdata[29:0];
        REG_RX_DLY_HI: cfg_rx_dly[44:30] <= ahb_hwdata[14:0];
        REG_TX_DLY_LO: cfg_tx_dly[29:0] <= ahb_hwdata[29:0];
        REG_TX_DLY_HI: cfg_tx_dly[44:30] <= ahb_hwdata[14:0];
        default: ;
      endcase
    end
  end

  // an event in the same cycle as its clear leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n && !write_enable) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~errors_clear) | events;
    end
  end

  // the run request, like the command request, follows the core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_request <= 1'b0;
    end else if (write_enable && data_index == REG_MBIST_CTRL) begin
      mbist_request <= ahb_hwdata[0];
    end
  end

  // command handshake, four-phase
  // Only a core reset clears the request, along with the queue.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_req <= 1'b0;
    end else if (write_enable && data_index == REG_CMD) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_synced) begin
      cmd_req <= 1'b0;
    end
  end

  // An end, or a read or write with chain clear, hides read ready while it
  // is in CMD, because the sequencer answers it only after the read flush.
  logic cmd_stops;

  always_ff @(posedge clk) begin
    if (write_enable && data_index == REG_CMD) begin
      cmd_word <= ahb_hwdata[27:0];
      cmd_stops <= (ahb_hwdata[1:0] == 2'd2) | (~ahb_hwdata[1] & ~ahb_hwdata[4] & (ahb_hwdata[27:16] != 12'd0));
    end
  end

  // shadow update
  // cfg_update is raised, then lowered once both sides have answered, so
  // every request makes two loads of the same values. A side held in reset
  // has no shadow to load and counts as answered.
  logic update_write;
  logic update_again;
  logic update_busy;
  logic update_pending;
  logic wr_side_loaded;
  logic rd_side_loaded;

  assign update_write = write_enable & (data_index == REG_UPDATE) & ahb_hwdata[0];
  assign update_busy = cfg_update | ack_wr_synced | ack_rd_synced;
  assign update_pending = update_busy | update_again;
  assign wr_side_loaded = ack_wr_synced | ~wstb_rst_n;
  assign rd_side_loaded = ack_rd_synced | ~rden_rst_n;

  always_ff @(posedge clk) begin
    if (settings_reset && !write_enable) begin
      cfg_update <= 1'b0;
      update_again <= 1'b0;
    end else begin
      if (cfg_update && wr_side_loaded && rd_side_loaded) begin
        cfg_update <= 1'b0;
      end else if (!update_busy && (update_write || update_again)) begin
        cfg_update <= 1'b1;
      end
      if (update_write && update_busy) begin
        update_again <= 1'b1;
      end else if (!update_busy) begin
        update_again <= 1'b0;
      end
    end
  end

  // read data
  logic [7:0] revision;

  nio_revision #(.VALUE(8'h03)) u_revision (.revision(revision));

  // MBIST fail bits are core flops read as static data, qualified by done
  // during a run and by the settled flag after it.
  logic        fail_valid;
  logic [19:0] fail_shown;
  logic [31:0] status;

  assign fail_valid = mbist_request ? mbist_done_synced : mbist_stable_synced;
  assign fail_shown = mbist_fail & {20{fail_valid}};
  assign status = {18'd0, wcap_done_synced, update_pending, map_error_synced, map_loaded_synced,
                   rd_ready_synced & ~(cmd_full & cmd_stops), transfer_active_synced, cmd_full, ~core_rst_n};

  always_comb begin
    case (data_index)
      REG_ID: ahb_hrdata = {ID_PREFIX, revision};
      REG_STATUS: ahb_hrdata = status;
      REG_ERRORS: ahb_hrdata = {27'd0, errors};
      REG_TX_SLIP: ahb_hrdata = {5'd0, cfg_tx_slip};
      REG_RX_SLIP: ahb_hrdata = {5'd0, cfg_rx_slip};
      REG_IO_CFG: ahb_hrdata = {27'd0, cfg_wcap_en, cfg_train_mode, cfg_tx_dbi_en, cfg_rx_dbi_en};
      REG_TRAIN_PAT_LO: ahb_hrdata = cfg_train_pattern[31:0];
      REG_TRAIN_PAT_HI: ahb_hrdata = cfg_train_pattern[63:32];
      REG_RX_DLY_LO: ahb_hrdata = {2'd0, cfg_rx_dly[29:0]};
      REG_RX_DLY_HI: ahb_hrdata = {17'd0, cfg_rx_dly[44:30]};
      REG_TX_DLY_LO: ahb_hrdata = {2'd0, cfg_tx_dly[29:0]};
      REG_TX_DLY_HI: ahb_hrdata = {17'd0, cfg_tx_dly[44:30]};
      REG_UPDATE: ahb_hrdata = {31'd0, update_pending};
      REG_MBIST_CTRL: ahb_hrdata = {31'd0, mbist_request};
      REG_MBIST_STATUS: ahb_hrdata = {30'd0, |fail_shown, mbist_done_synced};
      REG_MBIST_FAIL: ahb_hrdata = {12'd0, fail_shown};
      default: begin
        if (data_index[5]) begin
          ahb_hrdata = data_index[0] ? cfg_wcap_word[63:32] : cfg_wcap_word[31:0];
        end else begin
          ahb_hrdata = 32'd0;
        end
      end
    endcase
  end

endmodule
