    // Cases at the ports of nio_top (run ports_regs), included in the host
    // class of nio_tb.
    task automatic run_ports_regs();
      fail("run ports_regs has no case yet");
    endtask
