`timescale 1ns/1ps

module nio_tb_page_buffer #(
  parameter int PLANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] addr,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_be,
  output logic [63:0] rd_data,
  output logic        rd_valid
);

  import nio_pkg::*;

  logic [63:0] memory [PHYS_WORDS];

  // set by the bench
  bit checking = 1'b0;
  bit expect_idle = 1'b0;

  // activity counters
  int read_count = 0;
  longint last_activity = 0;
  longint cycle = 0;

  // reads return in order, each 1 to 4 cycles after its request
  longint due[$];
  logic [63:0] due_data[$];
  longint last_due = 0;
  logic [15:0] latency_lfsr = 16'hACE1 ^ 16'(PLANE * 4099);
  int reset_cycles = 0;

  initial begin
    rd_data = '0;
    rd_valid = 1'b0;
  end

  // own LFSR for the latencies, so that the bench's random stream stays as it was
  function automatic int next_latency();
    latency_lfsr = {latency_lfsr[14:0], latency_lfsr[15] ^ latency_lfsr[13] ^ latency_lfsr[12] ^ latency_lfsr[10]};
    return 1 + int'(latency_lfsr[1:0]);
  endfunction

  // requests of the core edge just passed
  always @(negedge clk) begin
    cycle++;
    if (due.size() > 0 && due[0] == cycle) begin
      rd_valid <= 1'b1;
      rd_data <= due_data[0];
      void'(due.pop_front());
      void'(due_data.pop_front());
    end else begin
      rd_valid <= 1'b0;
      rd_data <= {$urandom, $urandom};
    end

    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    if (checking) begin
      if (rd_en && wr_en) begin
        nio_tb_pkg::fail($sformatf("plane %0d: pb_rd_en and pb_wr_en together", PLANE));
      end
      if (wr_en === 1'b0 && wr_be !== 8'h00) begin
        nio_tb_pkg::fail($sformatf("plane %0d: pb_wr_be %02h with pb_wr_en low", PLANE, wr_be));
      end
      if ((rd_en || wr_en) && int'(addr) >= PHYS_WORDS) begin
        nio_tb_pkg::fail($sformatf("plane %0d: page-buffer address %0d out of range", PLANE, addr));
      end
      if ((rd_en || wr_en) && reset_cycles >= 2) begin
        nio_tb_pkg::fail($sformatf("plane %0d: page-buffer port driven during core reset", PLANE));
      end
      if ((rd_en || wr_en) && expect_idle) begin
        nio_tb_pkg::fail($sformatf("plane %0d: page-buffer %s at word %0d with no transfer", PLANE, rd_en ? "read" : "write", addr));
      end
    end

    if (rd_en && int'(addr) < PHYS_WORDS) begin
      longint ready;
      ready = cycle + longint'(next_latency());
      last_due = (ready > last_due) ? ready : last_due + 1;
      due.push_back(last_due);
      due_data.push_back(memory[addr]);
      read_count++;
      last_activity = cycle;
    end
    if (wr_en && !rd_en && int'(addr) < PHYS_WORDS) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (wr_be[lane]) begin
          memory[addr][8 * lane +: 8] = wr_data[8 * lane +: 8];
        end
      end
      last_activity = cycle;
    end
  end

endmodule
