    // Cases at the ports of nio_top (run ports_io), included in the host
    // class of nio_tb.
    task automatic run_ports_io();
      fail("run ports_io has no case yet");
    endtask
