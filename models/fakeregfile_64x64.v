module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // write port, mask bit one writes the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (nio_macro_fault_pkg::write_aliased($sformatf("%m"), int'(waddr_in))) begin
        mem[nio_macro_fault_pkg::alias_to] <= (wdata_in & wmask_in) | (mem[nio_macro_fault_pkg::alias_to] & ~wmask_in);
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | nio_macro_fault_pkg::stuck_mask($sformatf("%m"));
    end
  end

endmodule
