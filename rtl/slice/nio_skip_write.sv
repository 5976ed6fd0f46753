module nio_skip_write (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [14:0] first_column,
  input  logic        stop,

  input  logic        segment_go,
  input  logic        segment_half,
  input  logic [9:0]  segment_words,
  output logic        segment_ready,
  output logic        segment_done,

  output logic        lookup_load,
  output logic [11:0] lookup_start,
  output logic        lookup_step,
  input  logic [11:0] lookup_addr,
  input  logic [7:0]  lookup_bad,

  output logic        cache_rd,
  output logic [1:0]  cache_bank,
  output logic [7:0]  cache_row,
  input  logic [63:0] cache_data,

  output logic        wr_issue,
  output logic [11:0] wr_addr,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_be
);

  // Cache data reaches the data stage three cycles after the request, so
  // control runs that far ahead of it through a delay line.
  localparam int DELAY = 3;

  typedef enum logic [2:0] {
    IDLE,
    PRIME0,
    PRIME1,
    RUN,
    CURSOR
  } state_t;

  state_t      state;
  logic        cursor_valid;
  logic [11:0] cursor_word;
  logic [2:0]  cursor_byte;
  logic        stream_run;
  logic [11:0] word_addr;
  logic [7:0]  range;
  // the top byte is always in range: only the lower seven are stored
  logic [6:0]  range_low;
  logic [2:0]  offset;
  logic [9:0]  words_left;
  logic        single;
  logic        many;
  logic        half;
  logic [9:0]  words;
  logic [9:0]  request_index;
  logic        starting;

  assign segment_ready = state == IDLE && cursor_valid;
  assign starting = state == IDLE && segment_go;

  // physical words in flight through the map lookup
  assign lookup_load = starting;
  assign lookup_start = cursor_word;
  assign lookup_step = stream_run;

  always_ff @(posedge clk) begin
    if (stream_run) begin
      word_addr <= lookup_addr;
    end
  end

  // good bytes of each word, ahead of the control step
  logic [7:0]  good;
  logic [3:0]  good_count;
  logic [7:0]  c_good;
  logic [7:0]  c_bad;
  logic [7:0]  c_range;
  logic [6:0]  c_range_low;
  logic [3:0]  c_count;
  logic [11:0] c_addr;

  assign range = {1'b1, range_low};
  assign good = range & ~lookup_bad;

  always_comb begin
    good_count = '0;
    for (int j = 0; j < 8; j++) begin
      good_count = good_count + 4'(good[j]);
    end
  end

  always_ff @(posedge clk) begin
    c_good <= good;
    c_bad <= range & lookup_bad;
    c_range_low <= range_low;
    c_count <= good_count;
    c_addr <= word_addr;
  end

  // control step for one physical word
  // Bad bytes after the last logical byte of the segment stay disabled,
  // so the next segment writes them before its own first byte.
  logic [2:0] good_before [8];
  logic [3:0] offset_sum;
  logic [7:0] enable;
  logic       last;
  logic       pop;
  logic       running;
  logic       priming;
  logic       request;

  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int j = 0; j < 8; j++) begin
      good_before[j] = count;
      count = count + 3'(c_good[j]);
    end
  end

  assign c_range = {1'b1, c_range_low};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      enable[j] = c_range[j] && (!single || ({1'b0, good_before[j]} + {1'b0, offset}) < 4'd8);
    end
  end

  assign offset_sum = {1'b0, offset} + c_count;
  assign last = single && offset_sum[3];
  assign pop = !single && offset_sum[3];
  assign running = state == RUN;
  assign priming = state == PRIME0 || state == PRIME1;
  assign request = priming || (running && pop);

  // segment sequence
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      state <= IDLE;
      stream_run <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (segment_go) begin
            state <= PRIME0;
            stream_run <= 1'b1;
          end
        end
        PRIME0: begin
          state <= PRIME1;
        end
        PRIME1: begin
          state <= RUN;
        end
        RUN: begin
          if (last) begin
            state <= CURSOR;
            stream_run <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      range_low <= 7'h7F << cursor_byte;
      offset <= '0;
      words_left <= segment_words;
      single <= segment_words == 10'd1;
      many <= segment_words > 10'd2;
      half <= segment_half;
      words <= segment_words;
      request_index <= '0;
    end else begin
      if (state == PRIME1) begin
        range_low <= 7'h7F;
      end
      if (running) begin
        offset <= offset_sum[2:0];
      end
      if (running && pop) begin
        words_left <= words_left - 10'd1;
        single <= words_left == 10'd2;
        many <= words_left > 10'd3;
      end
      if (request) begin
        request_index <= request_index + 10'd1;
      end
    end
  end

  // cache reads, two words ahead of the one in use
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      cache_rd <= 1'b0;
    end else if (priming) begin
      cache_rd <= request_index < words;
    end else begin
      cache_rd <= running && pop && many;
    end
  end

  always_ff @(posedge clk) begin
    cache_bank <= {half, request_index[0]};
    cache_row <= request_index[8:1];
  end

  // delay line
  logic        delay_valid [DELAY];
  logic        delay_pop   [DELAY];
  logic        delay_last  [DELAY];
  logic [11:0] delay_addr  [DELAY];
  logic [7:0]  delay_good  [DELAY];
  logic [7:0]  delay_bad   [DELAY];
  logic [2:0]  delay_offset [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      for (int s = 0; s < DELAY; s++) begin
        delay_valid[s] <= 1'b0;
        delay_pop[s] <= 1'b0;
        delay_last[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= running;
      delay_pop[0] <= request;
      delay_last[0] <= running && last;
      for (int s = 1; s < DELAY; s++) begin
        delay_valid[s] <= delay_valid[s - 1];
        delay_pop[s] <= delay_pop[s - 1];
        delay_last[s] <= delay_last[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_addr[0] <= c_addr;
    delay_good[0] <= c_good & enable;
    delay_bad[0] <= c_bad & enable;
    delay_offset[0] <= offset;
    for (int s = 1; s < DELAY; s++) begin
      delay_addr[s] <= delay_addr[s - 1];
      delay_good[s] <= delay_good[s - 1];
      delay_bad[s] <= delay_bad[s - 1];
      delay_offset[s] <= delay_offset[s - 1];
    end
  end

  // next segment starts just past the last byte written
  logic [7:0] written;
  logic [3:0] end_byte;

  assign written = delay_good[0] | delay_bad[0];

  always_comb begin
    end_byte = '0;
    for (int j = 0; j < 8; j++) begin
      if (written[j]) begin
        end_byte = 4'(j + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      cursor_valid <= 1'b0;
    end else if (start) begin
      cursor_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cursor_word <= first_column[14:3];
      cursor_byte <= first_column[2:0];
    end else if (state == CURSOR) begin
      cursor_word <= delay_addr[0] + 12'(end_byte[3]);
      cursor_byte <= end_byte[2:0];
    end
  end

  // data stage, window aligned to the word's first logical byte
  localparam int D = DELAY - 1;

  logic [63:0] current_word;
  logic [63:0] next_word;

  always_ff @(posedge clk) begin
    if (delay_pop[D]) begin
      current_word <= next_word;
      next_word <= cache_data;
    end
  end

  logic        e_valid;
  logic        e_last;
  logic [11:0] e_addr;
  logic [7:0]  e_good;
  logic [7:0]  e_bad;
  logic [63:0] e_aligned;
  logic [7:0][2:0] e_place;
  logic [7:0][2:0] place;

  // logical byte taken by each good column
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      place[j] = '0;
      for (int k = 0; k < 7; k++) begin
        if (k < j) begin
          place[j] = place[j] + 3'(delay_good[D][k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      e_valid <= 1'b0;
      e_last <= 1'b0;
    end else begin
      e_valid <= delay_valid[D];
      e_last <= delay_valid[D] && delay_last[D];
    end
  end

  always_ff @(posedge clk) begin
    e_addr <= delay_addr[D];
    e_good <= delay_good[D];
    e_bad <= delay_bad[D];
    e_aligned <= 64'({next_word, current_word} >> {delay_offset[D], 3'b000});
    e_place <= place;
  end

  // spread logical bytes over the good columns, filler on the bad ones
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (e_bad[j]) begin
        wr_data[8*j +: 8] = 8'hFF;
      end else begin
        wr_data[8*j +: 8] = e_aligned[8*e_place[j] +: 8];
      end
    end
  end

  assign wr_issue = e_valid;
  assign wr_addr = e_addr;
  assign wr_be = e_good | e_bad;
  assign segment_done = e_last;

endmodule
