// x8 NV-LPDDR4 PHY, a black box
(* blackbox *)
module nio_phy (
  // strobe clocks and resets
  output wire        wstb_clk,
  output wire        rden_clk,
  output wire        wstb_rst_n,
  output wire        rden_rst_n,

  // write side, on wstb_clk
  output wire [63:0] phy_wr_data,
  output wire [7:0]  phy_wr_dbi,
  output wire        phy_wr_valid,
  input  wire [44:0] phy_wr_dly,

  // read side, on rden_clk
  output wire        phy_rd_en,
  input  wire [63:0] phy_rd_data,
  input  wire [7:0]  phy_rd_dbi,
  input  wire        phy_rd_valid,
  input  wire [44:0] phy_rd_dly
);
endmodule
