    // Cases at the ports of nio_top (run ports_slice), included in the host
    // class of nio_tb.
    task automatic run_ports_slice();
      fail("run ports_slice has no case yet");
    endtask
