// ----------------------------------------------------------------------------
// tb_dhb_phase.sv : DHB launch phase stepping through resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_dhb_phase;

  // ==========================================================================
  // Clocks, resets, design
  // ==========================================================================
  localparam real OSC_PERIOD  = 20.0;
  localparam real DHB_PERIOD  = 10.0;
  localparam real CORE_PERIOD = 100.0 / 9.0;
  localparam int  OS          = 1;

  logic       osc = 1'b0;
  logic       dhb_pin = 1'b0;
  logic       dhb_running = 1'b1;
  logic       board_reset_n = 1'b0;
  logic       core_reset_req = 1'b0;
  logic [5:0] dhb_phase = 6'd0;

  always #(OSC_PERIOD / 2.0) osc = !osc;
  always #(DHB_PERIOD / 2.0) if (dhb_running) dhb_pin = !dhb_pin;

  logic core_clk, core_rst, sdram_clk, sdram_clk_shift, sdram_rst, dhb_clk, dhb_rst;
  logic core_pll_locked, sdram_pll_locked, dhb_pll_locked, dhb_clock_ok;

  clock_reset u_clocks (
    .osc_ulc          (osc),
    .osc_urc          (osc),
    .dhb_clk_pin      (dhb_pin),
    .board_reset_n    (board_reset_n),
    .core_reset_req   (core_reset_req),
    .sdram_reset_req  (1'b0),
    .dhb_reset_req    (1'b0),
    .dhb_phase        (dhb_phase),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .sdram_clk        (sdram_clk),
    .sdram_clk_shift  (sdram_clk_shift),
    .sdram_rst        (sdram_rst),
    .dhb_clk          (dhb_clk),
    .dhb_rst          (dhb_rst),
    .core_pll_locked  (core_pll_locked),
    .sdram_pll_locked (sdram_pll_locked),
    .dhb_pll_locked   (dhb_pll_locked),
    .dhb_clock_ok     (dhb_clock_ok)
  );

  // DHB_PHASE is a core register and reads 0 after a core reset
  always @(posedge core_clk) if (core_rst) dhb_phase <= 6'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic check(input string what, input int got, input int want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %0d, want %0d", what, got, want);
    end
  endtask

  function automatic int pll_phase();
    return u_clocks.u_dhb_pll.dynamic_phase[OS];
  endfunction

  // ==========================================================================
  // Pulse rules
  // ==========================================================================
  // Every PHASESTEP and PHASELOADREG pulse is 4 core cycles high and at
  // least 4 low, core resets included. PHASEDIR changes only with a rising
  // edge of PHASESTEP. The dhb domain is held in reset from each lock until
  // 3 core cycles after the PHASELOADREG falling edge. The limits are taken
  // 1 ns short of whole core cycles, and a PLL held in reset or unlocked is
  // exempt.
  realtime step_rise  = -1.0e9;
  realtime step_fall  = -1.0e9;
  realtime dir_change = -1.0e9;
  realtime load_rise  = -1.0e9;
  realtime load_fall  = -1.0e9;
  int      rule_errors     = 0;
  int      steps_seen      = 0;
  int      resets_in_steps = 0;
  int      loads_seen      = 0;

  task automatic rule(input bit ok, input string what);
    if (!ok) begin
      rule_errors++;
      if (rule_errors <= 10) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  logic pll_down;

  assign pll_down = !dhb_clock_ok || !dhb_pll_locked;

  always @(posedge u_clocks.u_dhb_pll.PHASESTEP) begin
    rule($realtime - step_fall >= 4.0 * CORE_PERIOD - 1.0, "PHASESTEP low for fewer than 4 core cycles");
    step_rise = $realtime;
  end

  always @(negedge u_clocks.u_dhb_pll.PHASESTEP) begin
    steps_seen++;
    if (!pll_down)
      rule($realtime - step_rise >= 4.0 * CORE_PERIOD - 1.0, "PHASESTEP high for fewer than 4 core cycles");
    rule(dir_change <= step_rise, "PHASEDIR changed while PHASESTEP was high");
    step_fall = $realtime;
  end

  always @(posedge core_rst)
    if (u_clocks.u_dhb_pll.PHASESTEP === 1'b1) resets_in_steps++;

  always @(u_clocks.u_dhb_pll.PHASEDIR) begin
    if (!pll_down) begin
      rule($realtime - step_fall >= 4.0 * CORE_PERIOD - 1.0, "PHASEDIR changed within 4 core cycles of a step");
      rule(u_clocks.u_dhb_pll.PHASESTEP === 1'b1, "PHASEDIR changed with PHASESTEP low");
    end
    dir_change = $realtime;
  end

  always @(posedge u_clocks.u_dhb_pll.PHASELOADREG) begin
    rule(u_clocks.u_dhb_pll.PHASESTEP === 1'b0 && $realtime - step_fall >= 4.0 * CORE_PERIOD - 1.0,
         "PHASELOADREG within 4 core cycles of a step");
    load_rise = $realtime;
  end

  always @(negedge u_clocks.u_dhb_pll.PHASELOADREG) begin
    loads_seen++;
    rule($realtime - load_rise >= 4.0 * CORE_PERIOD - 1.0, "PHASELOADREG high for fewer than 4 core cycles");
    rule(dhb_rst === 1'b1, "dhb domain out of reset before PHASELOADREG ends");
    load_fall = $realtime;
  end

  always @(negedge dhb_rst) begin
    rule($realtime - load_fall >= 3.0 * CORE_PERIOD - 1.0,
         "dhb domain released within 3 core cycles of the PHASELOADREG falling edge");
    rule(pll_phase() == int'(dhb_phase), "dhb domain released before CLKOS reached DHB_PHASE");
  end

  // Every CLKOS period while the dhb domain runs is 10 ns, moved by at most
  // one step (208 ps) either way, so a step never drops or adds an edge.
  localparam real STEP_NS = DHB_PERIOD / 48.0;

  realtime dhb_rise = -1.0;
  int      period_errors = 0;
  int      periods_seen = 0;

  always @(posedge dhb_clk) begin
    if (dhb_rise >= 0.0 && dhb_rst === 1'b0 && !pll_down) begin
      periods_seen++;
      if ($realtime - dhb_rise > DHB_PERIOD + STEP_NS + 0.01 || $realtime - dhb_rise < DHB_PERIOD - STEP_NS - 0.01) begin
        period_errors++;
        if (period_errors <= 10)
          $display("FAIL CLKOS period %0.3f ns at %0t", $realtime - dhb_rise, $time);
      end
    end
    dhb_rise = $realtime;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_phase(input int value);
    @(posedge core_clk);
    dhb_phase <= 6'(value);
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    core_reset_req <= 1'b1;
    @(posedge core_clk);
    core_reset_req <= 1'b0;
    @(negedge core_rst);
  endtask

  // 47 steps at 8 cycles each, with margin
  localparam int FULL_RANGE = 400;

  initial begin
    #(1000.0);
    board_reset_n = 1'b1;
    wait (core_rst === 1'b0 && dhb_rst === 1'b0);
    core_cycles(20);
    check("PHASELOADREG pulse after the first lock", loads_seen, 1);
    check("PLL at phase 0 after the first lock", pll_phase(), 0);

    // Stepping up and down
    write_phase(20);
    core_cycles(FULL_RANGE);
    check("PLL stepped to 20", pll_phase(), 20);
    check("count at 20", int'(u_clocks.phase_now), 20);
    write_phase(7);
    core_cycles(FULL_RANGE);
    check("PLL stepped back to 7", pll_phase(), 7);

    // Core reset with the phase at 7
    reset_core();
    check("DHB_PHASE cleared by the core reset", int'(dhb_phase), 0);
    core_cycles(FULL_RANGE);
    check("PLL walked back to 0 after the core reset", pll_phase(), 0);
    check("count at 0 after the core reset", int'(u_clocks.phase_now), 0);

    // A core reset at every cycle of a step, up and down
    for (int offset = 0; offset < 8; offset++) begin
      for (int down = 0; down < 2; down++) begin
        if (down) begin
          write_phase(12);
          core_cycles(FULL_RANGE);
        end
        write_phase(down ? 0 : 12);
        @(posedge u_clocks.u_dhb_pll.PHASESTEP);
        core_cycles(offset);
        reset_core();
        core_cycles(FULL_RANGE);
        check($sformatf("PLL at 0 after a core reset %0d cycles into a step %s", offset, down ? "down" : "up"),
              pll_phase(), 0);
        check($sformatf("count at 0 after a core reset %0d cycles into a step %s", offset, down ? "down" : "up"),
              int'(u_clocks.phase_now), 0);
      end
    end

    // DHB clock lost with the phase at 30: PLL reset, relock, reload, step
    write_phase(30);
    core_cycles(FULL_RANGE);
    check("PLL stepped to 30", pll_phase(), 30);
    dhb_running = 1'b0;
    #(3000.0);
    check("PLL held in reset while the DHB clock is lost", int'(dhb_clock_ok), 0);
    dhb_running = 1'b1;
    wait (dhb_rst === 1'b0);
    core_cycles(FULL_RANGE);
    check("PHASELOADREG pulse after the relock", loads_seen, 2);
    check("PLL back at 30 after the relock", pll_phase(), 30);
    check("count at 30 after the relock", int'(u_clocks.phase_now), 30);

    check("steps seen", int'(steps_seen > 100), 1);
    check("core resets during a step pulse", int'(resets_in_steps > 0), 1);
    check("pulse rules of the launch phase stepping", rule_errors, 0);
    check("PLL LRC model phase rule breaks", u_clocks.u_dhb_pll.phase_errors, 0);
    check("CLKOS periods within one step of 10 ns", period_errors, 0);
    $display("steps %0d, core resets during a step %0d, loads %0d, CLKOS periods %0d", steps_seen, resets_in_steps,
             loads_seen, periods_seen);
    $display("RESULT tb_dhb_phase %0d checks %0d errors", checks, errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("RESULT tb_dhb_phase timeout");
    $finish;
  end

endmodule
