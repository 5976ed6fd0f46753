package nio_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_TX_SLIP = 12'h010;
  localparam logic [11:0] REG_RX_SLIP = 12'h014;
  localparam logic [11:0] REG_IO_CFG = 12'h018;
  localparam logic [11:0] REG_TRAIN_PAT_LO = 12'h01C;
  localparam logic [11:0] REG_TRAIN_PAT_HI = 12'h020;
  localparam logic [11:0] REG_RX_DLY_LO = 12'h024;
  localparam logic [11:0] REG_RX_DLY_HI = 12'h028;
  localparam logic [11:0] REG_TX_DLY_LO = 12'h02C;
  localparam logic [11:0] REG_TX_DLY_HI = 12'h030;
  localparam logic [11:0] REG_UPDATE = 12'h034;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h038;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h03C;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h040;
  localparam logic [11:0] REG_WCAP = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h4E49_4F03;

  // STATUS fields
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CMD_FULL = 1;
  localparam int STATUS_ACTIVE = 2;
  localparam int STATUS_READ_READY = 3;
  localparam int STATUS_UPDATE = 12;
  localparam int STATUS_CAPTURE = 13;

  // ERRORS fields
  localparam int ERROR_READ_ABORT = 0;
  localparam int ERROR_WRITE_ABORT = 1;
  localparam int ERROR_OVERFLOW = 2;
  localparam int ERROR_UNDERRUN = 3;
  localparam int ERROR_REFUSED = 4;

  // one transfer of a back-to-back program, with the response it must get
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          error;
  } transfer_t;

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                                         bit error);
    transfer_t result;
    result.write = write;
    result.address = address;
    result.size = size;
    result.wdata = wdata;
    result.error = error;
    return result;
  endfunction

  int errors = 0;

  // clock switches under the break-before-make check, and their handovers
  int switch_checks = 0;
  int switch_handovers = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $fatal(1);
    end
  endfunction

endpackage
