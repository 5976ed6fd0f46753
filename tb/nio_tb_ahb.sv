`timescale 1ns/1ps

module nio_tb_ahb (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // one bus cycle as the master drives it
  typedef struct {
    logic        select;
    logic [11:0] address;
    logic [1:0]  transfer;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          other_wait;
    bit          data_phase;
  } bus_cycle_t;

  // what the slave showed in the middle of that cycle
  typedef struct {
    logic        ready;
    logic        error;
    logic [31:0] rdata;
  } bus_sample_t;

  bit checking = 1'b0;
  bit other_slave_wait = 1'b0;

  // ERRORS[4] as the slave must hold it: set by an ERROR response, cleared by
  // an OKAY write of one to it and by the AHB reset
  bit refused_flag = 1'b0;

  // Pins change only here. Tasks queue whole programs of cycles, so no pin
  // is written from the caller's process.
  bus_cycle_t program_cycles[$];
  bus_sample_t program_samples[$];
  bit program_running = 1'b0;
  int programs_done = 0;

  // another slave on the bus may stretch its own data phase
  assign hready = hreadyout && !other_slave_wait;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(negedge ahb_clk) begin
    bus_sample_t sample;
    bus_cycle_t next;
    bit popped;
    sample.ready = hreadyout;
    sample.error = hresp;
    sample.rdata = hrdata;
    popped = program_cycles.size() > 0;
    if (popped) begin
      next = program_cycles.pop_front();
    end else begin
      next = idle_cycle(32'($urandom), 1'b0);
    end

    // in reset, and outside our data phases, the slave must be ready with OKAY
    if (checking && !ahb_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      nio_tb_pkg::fail($sformatf("AHB slave in reset: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (checking && !next.data_phase && ahb_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      nio_tb_pkg::fail($sformatf("AHB slave not in a data phase: hreadyout %b hresp %b", hreadyout, hresp));
    end
    if (!ahb_rst_n) begin
      refused_flag = 1'b0;
    end

    if (program_running) begin
      program_samples.push_back(sample);
    end
    hsel <= next.select;
    haddr <= next.address;
    htrans <= next.transfer;
    hwrite <= next.write;
    hsize <= next.size;
    hwdata <= next.wdata;
    other_slave_wait <= next.other_wait;
    if (popped) begin
      program_running = 1'b1;
    end else if (program_running) begin
      program_running = 1'b0;
      programs_done++;
    end
  end

  function automatic bus_cycle_t idle_cycle(logic [31:0] wdata, bit data_phase);
    bus_cycle_t cycle;
    cycle.select = 1'b0;
    cycle.address = 12'($urandom);
    cycle.transfer = IDLE;
    cycle.write = 1'b0;
    cycle.size = 3'd2;
    cycle.wdata = wdata;
    cycle.other_wait = 1'b0;
    cycle.data_phase = data_phase;
    return cycle;
  endfunction

  function automatic bus_cycle_t address_cycle(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata);
    bus_cycle_t cycle;
    cycle = idle_cycle(wdata, 1'b0);
    cycle.select = 1'b1;
    cycle.address = address;
    cycle.transfer = NONSEQ;
    cycle.write = write;
    cycle.size = size;
    return cycle;
  endfunction

  task automatic run(input bus_cycle_t cycles[$], output bus_sample_t samples[$]);
    int target;
    target = programs_done + 1;
    program_samples.delete();
    program_cycles = cycles;
    wait (programs_done == target);
    samples = program_samples;
  endtask

  // Data phase response from two samples: OKAY with no wait state, or ERROR
  // over two cycles.
  function automatic bit response(logic [11:0] address, bus_sample_t first, bus_sample_t second);
    if (first.ready === 1'b1 && first.error === 1'b0) begin
      return 1'b0;
    end
    if (first.ready === 1'b0 && first.error === 1'b1) begin
      if (second.ready !== 1'b1 || second.error !== 1'b1) begin
        nio_tb_pkg::fail($sformatf("AHB %03h: second ERROR cycle has hreadyout %b hresp %b", address, second.ready, second.error));
      end
      return 1'b1;
    end
    nio_tb_pkg::fail($sformatf("AHB %03h: data phase with hreadyout %b hresp %b", address, first.ready, first.error));
    return 1'b1;
  endfunction

  function automatic void follow_errors(bit write, logic [11:0] address, logic [31:0] wdata, bit error);
    if (error) begin
      refused_flag = 1'b1;
    end else if (write && address == nio_tb_pkg::REG_ERRORS && wdata[nio_tb_pkg::ERROR_REFUSED]) begin
      refused_flag = 1'b0;
    end
  endfunction

  // one transfer with idle cycles around it
  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    cycles.push_back(address_cycle(write, address, size, 32'($urandom)));
    cycles.push_back(idle_cycle(write ? wdata : 32'($urandom), 1'b1));
    cycles.push_back(idle_cycle(32'($urandom), 1'b1));
    run(cycles, samples);
    error = response(address, samples[0], samples[1]);
    rdata = samples[0].rdata;
    follow_errors(write, address, wdata, error);
  endtask

  // two transfers back to back, the second address phase in the first data phase
  task automatic access_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_wdata,
                             input bit second_write, input logic [11:0] second_address, input logic [31:0] second_wdata,
                             output logic [31:0] first_rdata, output logic [31:0] second_rdata);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    bus_cycle_t cycle;
    cycles.push_back(address_cycle(first_write, first_address, 3'd2, 32'($urandom)));
    cycle = address_cycle(second_write, second_address, 3'd2, first_write ? first_wdata : 32'($urandom));
    cycle.data_phase = 1'b1;
    cycles.push_back(cycle);
    cycles.push_back(idle_cycle(second_write ? second_wdata : 32'($urandom), 1'b1));
    run(cycles, samples);
    if (samples[0].ready !== 1'b1 || samples[0].error !== 1'b0 || samples[1].ready !== 1'b1 || samples[1].error !== 1'b0) begin
      nio_tb_pkg::fail($sformatf("AHB %03h then %03h back to back: not two OKAY responses", first_address, second_address));
    end
    first_rdata = samples[0].rdata;
    second_rdata = samples[1].rdata;
    follow_errors(first_write, first_address, first_wdata, 1'b0);
    follow_errors(second_write, second_address, second_wdata, 1'b0);
  endtask

  // Transfers back to back, each address phase in the data phase of the one
  // before. Behind an ERROR the next address phase is held through the
  // response's first cycle, where hready is low. The response is checked in
  // every cycle up to two idle cycles after the last transfer, so a lone
  // ERROR cycle fails.
  task automatic back_to_back(input nio_tb_pkg::transfer_t transfers[$], input string what,
                              output logic [31:0] rdata[$]);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    bus_cycle_t cycle;
    bit ready[$];
    bit error[$];
    int taken[$];
    logic [31:0] wdata;
    wdata = 32'($urandom);
    foreach (transfers[index]) begin
      cycle = address_cycle(transfers[index].write, transfers[index].address, transfers[index].size, wdata);
      cycle.data_phase = index > 0;
      if (index > 0 && transfers[index - 1].error) begin
        cycles.push_back(cycle);
        ready.push_back(1'b1);
        error.push_back(1'b1);
        cycle.wdata = 32'($urandom);
      end
      taken.push_back(cycles.size());
      cycles.push_back(cycle);
      ready.push_back(!transfers[index].error);
      error.push_back(transfers[index].error);
      wdata = transfers[index].write && !transfers[index].error ? transfers[index].wdata : 32'($urandom);
    end
    if (transfers[transfers.size() - 1].error) begin
      cycles.push_back(idle_cycle(wdata, 1'b1));
      ready.push_back(1'b1);
      error.push_back(1'b1);
      wdata = 32'($urandom);
    end
    repeat (2) begin
      cycles.push_back(idle_cycle(wdata, 1'b1));
      ready.push_back(1'b1);
      error.push_back(1'b0);
      wdata = 32'($urandom);
    end
    run(cycles, samples);
    foreach (cycles[index]) begin
      if (samples[index].ready !== ready[index] || samples[index].error !== error[index]) begin
        nio_tb_pkg::fail($sformatf("%s: bus cycle %0d of %0d has hreadyout %b hresp %b, expected %b %b", what,
                                   index, cycles.size(), samples[index].ready, samples[index].error, ready[index],
                                   error[index]));
        break;
      end
    end
    rdata.delete();
    foreach (transfers[index]) begin
      rdata.push_back(samples[taken[index]].rdata);
      follow_errors(transfers[index].write, transfers[index].address, transfers[index].wdata,
                    transfers[index].error);
    end
  endtask

  // Our address phase is held while another slave's data phase waits, so
  // the slave must take it only once hready rises.
  task automatic access_behind_wait(input bit write, input logic [11:0] address, input logic [31:0] wdata, input int waits,
                                    output logic [31:0] rdata, output bit error);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    bus_cycle_t cycle;
    cycle = address_cycle(write, address, 3'd2, 32'($urandom));
    cycle.other_wait = 1'b1;
    repeat (waits) cycles.push_back(cycle);
    cycle.other_wait = 1'b0;
    cycles.push_back(cycle);
    cycles.push_back(idle_cycle(write ? wdata : 32'($urandom), 1'b1));
    cycles.push_back(idle_cycle(32'($urandom), 1'b1));
    run(cycles, samples);
    for (int index = 0; index < waits; index++) begin
      if (samples[index].error !== 1'b0) begin
        nio_tb_pkg::fail($sformatf("AHB %03h: slave responded while hready was low", address));
      end
    end
    error = response(address, samples[waits], samples[waits + 1]);
    rdata = samples[waits].rdata;
    follow_errors(write, address, wdata, error);
  endtask

  // Our address phase waits behind another slave's data phase and is then
  // dropped, as a master may do behind an ERROR. The slave must not answer.
  task automatic cancelled_behind_wait(input bit write, input logic [11:0] address, input logic [2:0] size,
                                       input int waits);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    bus_cycle_t cycle;
    cycle = address_cycle(write, address, size, 32'($urandom));
    cycle.other_wait = 1'b1;
    repeat (waits) cycles.push_back(cycle);
    repeat (2) cycles.push_back(idle_cycle(32'($urandom), 1'b0));
    run(cycles, samples);
  endtask

  // a transfer addressed to another slave, or an idle transfer to this one
  task automatic not_selected(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit selected);
    bus_cycle_t cycles[$];
    bus_sample_t samples[$];
    bus_cycle_t cycle;
    cycle = address_cycle(write, address, 3'd2, 32'($urandom));
    if (selected) begin
      cycle.transfer = IDLE;
    end else begin
      cycle.select = 1'b0;
    end
    cycles.push_back(cycle);
    cycles.push_back(idle_cycle(wdata, 1'b0));
    run(cycles, samples);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(1'b1, address, 3'd2, wdata, rdata, error);
    if (error) begin
      nio_tb_pkg::fail($sformatf("AHB write %03h = %08h got ERROR", address, wdata));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    access(1'b0, address, 3'd2, 32'h0, rdata, error);
    if (error) begin
      nio_tb_pkg::fail($sformatf("AHB read %03h got ERROR", address));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(write, address, size, wdata, rdata, error);
    if (!error) begin
      nio_tb_pkg::fail($sformatf("AHB %s %03h size %0d: OKAY where ERROR is due", write ? "write" : "read", address, size));
    end
  endtask

endmodule
