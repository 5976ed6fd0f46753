    // Cases at the ports of nio_top (run ports_ctrl), included in the host
    // class of nio_tb.
    task automatic run_ports_ctrl();
      fail("run ports_ctrl has no case yet");
    endtask
