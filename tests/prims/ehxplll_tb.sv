`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// ehxplll_tb.sv : EHXPLLL lock, ratio, phase, loss and feedback
// ----------------------------------------------------------------------------

module ehxplll_tb;

    // ------------------------------------------------------------------------
    // Reference, 50 MHz with adjustable period
    // ------------------------------------------------------------------------
    real  reference_half = 10.0;
    logic reference      = 1'b0;
    logic reference_on   = 1'b1;
    logic reset          = 1'b0;
    logic step           = 1'b0;
    logic direction      = 1'b0;
    logic load           = 1'b0;

    always #(reference_half) reference = reference_on ? ~reference : 1'b0;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    // core: 50 MHz / 5 * 9 = 90 MHz, VCO 630 MHz, CLKOS 2.5 VCO periods later
    logic core_op, core_os, core_os2, core_os3, core_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(9), .CLKOP_DIV(7), .CLKOS_DIV(7),
        .CLKOP_CPHASE(6), .CLKOS_CPHASE(8), .CLKOS_FPHASE(4), .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"), .PLLRST_ENA("ENABLED"),
        .LOCK_TIME_US(20.0)
    ) core (
        .CLKI(reference), .CLKFB(core_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(direction),
        .PHASESTEP(step), .PHASELOADREG(load), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(core_op), .CLKOS(core_os), .CLKOS2(core_os2), .CLKOS3(core_os3), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // internal feedback, 100 MHz with CLKFB left open
    logic internal_op, internal_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(6), .CLKOP_CPHASE(5),
        .FEEDBK_PATH("INT_OP"), .LOCK_TIME_US(20.0)
    ) internal (
        .CLKI(reference), .CLKFB(1'bz), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(internal_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(internal_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // external feedback path with nothing on CLKFB
    logic open_op, open_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(6), .CLKOP_CPHASE(5),
        .FEEDBK_PATH("CLKOP"), .LOCK_TIME_US(20.0)
    ) open_loop (
        .CLKI(reference), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(open_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(open_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // VCO at 200 MHz, below range
    logic slow_op, slow_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .FEEDBK_PATH("INT_OP"), .LOCK_TIME_US(20.0)
    ) slow (
        .CLKI(reference), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
        .CLKOP(slow_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(slow_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    // ------------------------------------------------------------------------
    // Edge logs
    // ------------------------------------------------------------------------
    realtime reference_rise, op_rise, os_rise;
    int      op_edges = 0;
    int      internal_edges = 0;

    always @(posedge reference) reference_rise = $realtime;
    always @(posedge core_op) begin
        op_rise = $realtime;
        op_edges++;
    end
    always @(posedge core_os) os_rise = $realtime;

    // longest CLKOS period since the last clear
    realtime os_last    = -1.0;
    real     os_longest = 0.0;

    always @(posedge core_os) begin
        if (os_last >= 0.0 && $realtime - os_last > os_longest)
            os_longest = $realtime - os_last;
        os_last = $realtime;
    end
    always @(posedge internal_op) internal_edges++;

    int checks   = 0;
    int failures = 0;

    task automatic expect_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic expect_near(input string what, input real got, input real want, input real margin);
        expect_true($sformatf("%s: got %0.4f, expected %0.4f", what, got, want),
                    got > want - margin && got < want + margin);
    endtask

    // Phase of CLKOP to CLKI. Nine CLKOP periods span five CLKI periods, so an
    // aligned pair of edges is a whole number of fifths of a CLKOP period apart.
    function automatic real alignment();
        real residual, step;
        step     = 1000.0 / 90.0 * reference_half / 10.0 / 5.0;
        residual = reference_rise - op_rise;
        while (residual > step / 2)
            residual -= step;
        return residual;
    endfunction

    // mean CLKOP period over a number of cycles
    task automatic measure_period(input int cycles, output real period);
        realtime start;
        @(posedge core_op) start = $realtime;
        repeat (cycles) @(posedge core_op);
        period = ($realtime - start) / cycles;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        #200000;
        $display("FAIL time limit reached");
        $display("RESULT FAIL ehxplll_tb");
        $finish;
    end

    real     period, vco_ns, shift_before;
    realtime lock_seen;
    int      edges_before;
    int      errors_before;

    // one legal step, 10 ns high, direction set long before
    task automatic pulse_step();
        @(posedge core_op);
        #1 step = 1'b1;
        #10 step = 1'b0;
    endtask

    initial begin
        vco_ns = 1000.0 / 630.0;

        // no output before lock
        #19900 expect_true("no CLKOP edge during acquisition", op_edges == 0);
        wait (core_lock === 1'b1);
        lock_seen = $realtime;
        expect_near("lock time, us", lock_seen / 1000.0, 20.0, 0.2);

        // ratio and alignment
        measure_period(90, period);
        expect_near("CLKOP period, ns", period, 1000.0 / 90.0, 0.002);
        @(posedge reference);
        #0.001 expect_near("CLKOP aligned to CLKI, ns", alignment(), 0.0, 0.002);
        @(posedge core_os);
        #0.001 expect_near("CLKOS static phase, ns", os_rise - op_rise, 2.5 * vco_ns, 0.002);

        // one dynamic step of CLKOS
        shift_before = os_rise - op_rise;
        #3 step = 1'b1;
        #20 step = 1'b0;
        repeat (20) @(posedge core_op);
        @(posedge core_os);
        #0.001 expect_near("one PHASESTEP, ns", os_rise - op_rise - shift_before, vco_ns / 8.0, 0.002);

        // PHASELOADREG acts at its falling edge
        @(posedge core_op);
        #1 load = 1'b1;
        repeat (3) @(posedge core_os);
        #0.001 expect_near("CLKOS still stepped while PHASELOADREG is high, ns", os_rise - op_rise,
                           2.5 * vco_ns + vco_ns / 8.0, 0.002);
        load = 1'b0;
        repeat (3) @(posedge core_os);
        #0.001 expect_near("CLKOS back to static phase after PHASELOADREG, ns", os_rise - op_rise,
                           2.5 * vco_ns, 0.002);

        // Steps to an earlier phase. After 19 steps CLKOS rises one eighth
        // after CLKOP, and the next step falls just after a CLKOP edge, so the
        // CLKOS edge it moves is already due.
        direction = 1'b1;
        repeat (19) pulse_step();
        repeat (3) @(posedge core_os);
        #0.001 expect_near("19 steps earlier, ns", os_rise - op_rise, vco_ns / 8.0, 0.002);
        os_longest = 0.0;
        @(posedge core_op);
        #1 step = 1'b1;
        @(posedge core_op);
        #0.05 step = 1'b0;
        repeat (20) @(posedge core_op);
        expect_true($sformatf("no CLKOS cycle lost to a step, longest period %0.3f ns", os_longest),
                    os_longest < 1000.0 / 90.0 + 0.01);

        // Rule breaks: a short PHASESTEP, PHASEDIR changed 2 ns before the
        // falling edge and a short PHASELOADREG are each counted
        errors_before = core.phase_errors;
        @(posedge core_op);
        #1 step = 1'b1;
        #3 step = 1'b0;
        @(posedge core_op);
        #1 step = 1'b1;
        #8 direction = 1'b0;
        #2 step = 1'b0;
        @(posedge core_op);
        #1 load = 1'b1;
        #5 load = 1'b0;
        #20 expect_true($sformatf("three phase rule breaks counted, %0d", core.phase_errors - errors_before),
                        core.phase_errors - errors_before == 3);

        // a legal PHASELOADREG restores the static phase
        @(posedge core_op);
        #1 load = 1'b1;
        #12 load = 1'b0;
        repeat (3) @(posedge core_os);
        #0.001 expect_near("static phase after a legal PHASELOADREG, ns", os_rise - op_rise, 2.5 * vco_ns, 0.002);
        expect_true("no rule break counted for legal pulses", core.phase_errors - errors_before == 3);

        // slow drift of the reference is tracked
        reference_half = 10.0 * (1.0 + 200.0e-6);
        repeat (2000) @(posedge reference);
        #0.001 expect_near("alignment after drift, ns", alignment(), 0.0, 0.005);
        expect_true("drift keeps LOCK", core_lock === 1'b1);

        // reference stops: LOCK drops, the outputs carry on
        reference_half = 10.0;
        repeat (10) @(posedge reference);
        reference_on = 1'b0;
        #200 expect_true("LOCK low 200 ns after the reference stopped", core_lock === 1'b0);
        edges_before = op_edges;
        #1000;
        expect_true($sformatf("CLKOP still runs without reference, %0d edges in 1 us", op_edges - edges_before),
                    op_edges - edges_before >= 80);
        expect_true("free-running CLKOP is off frequency", op_edges - edges_before < 90);

        // reference back: lock again after the lock time
        reference_on = 1'b1;
        #10000 expect_true("no LOCK halfway through reacquisition", core_lock === 1'b0);
        wait (core_lock === 1'b1);
        measure_period(90, period);
        expect_near("CLKOP period after relock, ns", period, 1000.0 / 90.0, 0.002);

        // reset stops everything at once
        reset = 1'b1;
        #1 expect_true("RST drops LOCK", core_lock === 1'b0);
        edges_before = op_edges;
        #100 expect_true("RST stops CLKOP", op_edges == edges_before && core_op === 1'b0);
        reset = 1'b0;

        // side units
        expect_true("internal feedback locks", internal_lock === 1'b1 && internal_edges > 1000);
        expect_true("open CLKFB flagged", open_loop.feedback_errors > 0);
        expect_true("VCO out of range never locks", slow_lock === 1'b0 && slow.range_errors > 0);

        $display("ehxplll_tb: %0d checks, %0d failures", checks, failures);
        $display("RESULT %s ehxplll_tb", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
