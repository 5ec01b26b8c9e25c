  // RESET CONTROL
  localparam real RESET_MIN_NS = 20.0;

  task automatic assert_resets(input bit main, input bit fabric);
    if (main) begin
      rst_n = 1'b0;
      sb_main_reset();
    end
    if (fabric)
      hresetn = 1'b0;
  endtask

  // Releases at the current time; the model restarts at the next clk edge
  task automatic release_resets(input bit main, input bit fabric);
    if (fabric)
      hresetn = 1'b1;
    if (main) begin
      rst_n = 1'b1;
      @(posedge clk);
      sb_main_release(cycle);
    end
  endtask

  // Waits for the end of the sweep, which cmd_ready shows on an empty block
  task automatic wait_sweep_end();
    longint start = cycle;
    while (!cmd_ready) begin
      @(posedge clk);
      if (cycle - start > 600) begin
        fail("cmd_ready still low 600 cycles after rst_n rose");
        return;
      end
    end
    if (!cpl_ready)
      fail("cpl_ready low after the sweep");
  endtask

  task automatic power_on();
    assert_resets(1'b1, 1'b1);
    #(40.3);
    hresetn = 1'b1;
    #(1.1);
    release_resets(1'b1, 1'b0);
    wait_sweep_end();
    wait_cycles(4);
  endtask
