module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // read before write; data shows after the access edge (0.218 ns in the
  // timing view), so a register on the same clock takes it one edge later
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | nio_macro_fault_pkg::stuck_mask($sformatf("%m"));
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (nio_macro_fault_pkg::write_aliased($sformatf("%m"), int'(addr_in))) begin
          mem[nio_macro_fault_pkg::alias_to] <= wd_in;
        end
      end
    end
  end

endmodule
