module nio_tb_switch_check (
  input logic strobe_enable,
  input logic core_enable
);

  initial nio_tb_pkg::switch_checks++;

  always @(posedge core_enable) nio_tb_pkg::switch_handovers++;

  // break before make
  always @(strobe_enable or core_enable) begin
    if (strobe_enable === 1'b1 && core_enable === 1'b1) begin
      nio_tb_pkg::fail($sformatf("%m: strobe and core enables of the clock switch high together"));
    end
  end

endmodule

// The bind reaches into the design, which the sign-off bench may not do, so
// only the project's own RTL simulations add this file to the bench. A
// netlist has no nio_clock_switch module and goes without the check.
bind nio_clock_switch nio_tb_switch_check u_break_before_make (
  .strobe_enable (strobe_enable),
  .core_enable   (core_enable)
);
