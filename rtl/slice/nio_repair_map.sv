module nio_repair_map #(
  parameter int ENTRIES = nio_pkg::REPAIR_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        shift,
  input  logic        shift_bad,
  input  logic [14:0] shift_column,

  input  logic        lookup_load,
  input  logic [11:0] lookup_start,
  input  logic        lookup_step,
  output logic [11:0] lookup_addr,
  output logic [7:0]  bad_bytes,

  input  logic        start,
  input  logic [13:0] start_column,
  output logic        start_done,
  output logic [14:0] start_physical
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][14:0] column;

  // Entries enter at the top, so slot 0 ends in entry 0. The start search
  // rotates the map once through entry 0, which leaves it as it was.
  logic scanning;
  logic moving;

  assign moving = shift || scanning;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else if (moving) begin
      valid <= {scanning ? valid[0] : shift_bad, valid[ENTRIES-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (moving) begin
      column <= {scanning ? column[0] : shift_column, column[ENTRIES-1:1]};
    end
  end

  // bad bytes of one physical word, a cycle after its address
  logic [7:0] word_mask;

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_addr <= lookup_start;
    end else if (lookup_step) begin
      lookup_addr <= lookup_addr + 12'd1;
    end
  end

  // bytes that each entry marks bad in the word at lookup_addr; constant
  // entry indices, so that every simulator elaborates the packed store
  logic [7:0] entry_hit [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_hit[i] = valid[i] && column[i][14:3] == lookup_addr
                        ? 8'b1 << column[i][2:0] : 8'b0;
  end

  always_comb begin
    word_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word_mask = word_mask | entry_hit[i];
    end
  end

  always_ff @(posedge clk) begin
    bad_bytes <= word_mask;
  end

  // logical to physical start column
  // Entry i has column[i] - i good columns below it, so logical column L
  // lands on L plus the number of entries with at most L good columns below.
  localparam logic [6:0] LAST_ENTRY = 7'(ENTRIES - 1);

  logic [6:0]            scan_index;
  logic                  scan_valid;
  logic                  scan_last;
  logic                  finish;
  logic                  head_valid;
  logic [14:0]           head_good;
  logic [COUNT_BITS-1:0] scan_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_valid <= 1'b0;
      scan_last <= 1'b0;
      finish <= 1'b0;
      start_done <= 1'b0;
    end else begin
      if (start) begin
        scanning <= 1'b1;
      end else if (scanning && scan_index == LAST_ENTRY) begin
        scanning <= 1'b0;
      end
      scan_valid <= scanning;
      scan_last <= scanning && scan_index == LAST_ENTRY;
      finish <= scan_last;
      start_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_index <= '0;
    end else if (scanning) begin
      scan_index <= scan_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= valid[0];
    head_good <= column[0] - 15'(scan_index);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_count <= '0;
    end else if (scan_valid && head_valid && head_good <= {1'b0, start_column}) begin
      scan_count <= scan_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      start_physical <= {1'b0, start_column} + 15'(scan_count);
    end
  end

  // a search must run to the end to leave the map unrotated
  start_with_map_still: assert property (
    @(posedge clk) disable iff (!rst_n) (!start || !moving)
  );

endmodule
