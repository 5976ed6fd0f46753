module nio_clock_switch (
  input  logic strobe_clk,
  input  logic strobe_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic select_core,
  input  logic test_mode,
  output logic core_selected,
  output logic clk_out
);

  logic strobe_stage;
  logic strobe_enable;
  logic core_stage;
  logic core_enable;
  logic strobe_leg;
  logic core_leg;

  // strobe leg, closed only once the core leg is open (make before break)
  always_ff @(posedge strobe_clk or negedge strobe_rst_n) begin
    if (!strobe_rst_n) begin
      strobe_stage <= 1'b0;
      strobe_enable <= 1'b0;
    end else begin
      strobe_stage <= !select_core || !core_enable;
      strobe_enable <= strobe_stage;
    end
  end

  // core leg
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stage <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      core_stage <= select_core;
      core_enable <= core_stage;
    end
  end

  // scan test forces the strobe leg on and the core leg off
  nio_clock_gate u_strobe_gate (
    .clk         (strobe_clk),
    .enable      (strobe_enable),
    .test_enable (test_mode),
    .clk_gated   (strobe_leg)
  );

  nio_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable && !test_mode),
    .test_enable (1'b0),
    .clk_gated   (core_leg)
  );

  assign clk_out = strobe_leg || core_leg;
  assign core_selected = core_enable;

endmodule
