package nio_macro_fault_pkg;

  // set by the testbench: a macro whose hierarchical name contains
  // stuck_instance reads stuck_bit as one
  string stuck_instance = "";
  int stuck_bit = 0;

  // set by the testbench: in a macro whose hierarchical name contains
  // alias_instance, a write to word alias_from also writes word alias_to, as
  // a write decoder with two word lines shorted does
  string alias_instance = "";
  int alias_from = 0;
  int alias_to = 0;

  // Each dotted part of pattern must appear in the path, in order. A
  // netlist names the macro by an escaped identifier, which a simulator may
  // also rename (u_slice2.\u_bank1.u_ram  can become u_slice2.u_u_bank1.u_ram),
  // so the parts are searched for and not compared as one string.
  function automatic bit path_matches(input string pattern, input string path);
    string part;
    int from;
    int found;
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    from = 0;
    part = "";
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        found = -1;
        for (int start = from; start + part.len() <= path.len(); start++) begin
          if (found < 0 && path.substr(start, start + part.len() - 1) == part) begin
            found = start;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from = found + part.len();
        part = "";
      end else begin
        part = {part, pattern[i]};
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] stuck_mask(input string path);
    logic [63:0] mask;
    mask = '0;
    if (path_matches(stuck_instance, path)) begin
      mask[stuck_bit] = 1'b1;
    end
    return mask;
  endfunction

  function automatic bit write_aliased(input string path, input int address);
    return alias_instance.len() != 0 && address == alias_from && path_matches(alias_instance, path);
  endfunction

endpackage
