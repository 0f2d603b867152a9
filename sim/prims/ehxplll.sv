`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// ehxplll.sv : ECP5 EHXPLLL phase-locked loop model
// ----------------------------------------------------------------------------

module EHXPLLL #(
    parameter      CLKI_DIV         = 1,
    parameter      CLKFB_DIV        = 1,
    parameter      CLKOP_DIV        = 8,
    parameter      CLKOS_DIV        = 8,
    parameter      CLKOS2_DIV       = 8,
    parameter      CLKOS3_DIV       = 8,
    parameter      CLKOP_ENABLE     = "ENABLED",
    parameter      CLKOS_ENABLE     = "DISABLED",
    parameter      CLKOS2_ENABLE    = "DISABLED",
    parameter      CLKOS3_ENABLE    = "DISABLED",
    parameter      CLKOP_CPHASE     = 0,
    parameter      CLKOS_CPHASE     = 0,
    parameter      CLKOS2_CPHASE    = 0,
    parameter      CLKOS3_CPHASE    = 0,
    parameter      CLKOP_FPHASE     = 0,
    parameter      CLKOS_FPHASE     = 0,
    parameter      CLKOS2_FPHASE    = 0,
    parameter      CLKOS3_FPHASE    = 0,
    parameter      FEEDBK_PATH      = "CLKOP",
    parameter      CLKOP_TRIM_POL   = "RISING",
    parameter      CLKOP_TRIM_DELAY = 0,
    parameter      CLKOS_TRIM_POL   = "RISING",
    parameter      CLKOS_TRIM_DELAY = 0,
    parameter      OUTDIVIDER_MUXA  = "DIVA",
    parameter      OUTDIVIDER_MUXB  = "DIVB",
    parameter      OUTDIVIDER_MUXC  = "DIVC",
    parameter      OUTDIVIDER_MUXD  = "DIVD",
    parameter      PLL_LOCK_MODE    = 0,
    parameter      PLL_LOCK_DELAY   = 200,
    parameter      STDBY_ENABLE     = "DISABLED",
    parameter      REFIN_RESET      = "DISABLED",
    parameter      SYNC_ENABLE      = "DISABLED",
    parameter      INT_LOCK_STICKY  = "ENABLED",
    parameter      DPHASE_SOURCE    = "DISABLED",
    parameter      PLLRST_ENA       = "DISABLED",
    parameter      INTFB_WAKE       = "DISABLED",

    // model only, not Lattice parameters
    parameter real LOCK_TIME_US     = 15000.0,
    parameter int  LOSS_PERIODS     = 4,
    parameter real FREE_RUN_PPM     = -20000.0,
    parameter real TOLERANCE_PPM    = 10000.0
) (
    input  logic CLKI,
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    function automatic bit text_is(input logic [159:0] value, input logic [159:0] text);
        return value == text;
    endfunction

    localparam int OP  = 0;
    localparam int OS  = 1;
    localparam int OS2 = 2;
    localparam int OS3 = 3;

    localparam int FEEDBACK =
        (text_is(160'(FEEDBK_PATH), "CLKOP")  || text_is(160'(FEEDBK_PATH), "INT_OP"))  ? OP  :
        (text_is(160'(FEEDBK_PATH), "CLKOS")  || text_is(160'(FEEDBK_PATH), "INT_OS"))  ? OS  :
        (text_is(160'(FEEDBK_PATH), "CLKOS2") || text_is(160'(FEEDBK_PATH), "INT_OS2")) ? OS2 :
        (text_is(160'(FEEDBK_PATH), "CLKOS3") || text_is(160'(FEEDBK_PATH), "INT_OS3")) ? OS3 : -1;
    localparam bit EXTERNAL_FEEDBACK = !text_is(160'(FEEDBK_PATH), "INT_OP")
                                    && !text_is(160'(FEEDBK_PATH), "INT_OS")
                                    && !text_is(160'(FEEDBK_PATH), "INT_OS2")
                                    && !text_is(160'(FEEDBK_PATH), "INT_OS3");

    function automatic int divider(input int output_index);
        case (output_index)
            OP:      return CLKOP_DIV;
            OS:      return CLKOS_DIV;
            OS2:     return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    function automatic bit enabled(input int output_index);
        case (output_index)
            OP:      return text_is(160'(CLKOP_ENABLE), "ENABLED");
            OS:      return text_is(160'(CLKOS_ENABLE), "ENABLED");
            OS2:     return text_is(160'(CLKOS2_ENABLE), "ENABLED");
            default: return text_is(160'(CLKOS3_ENABLE), "ENABLED");
        endcase
    endfunction

    // Static phase in eighths of a VCO period. CPHASE = DIV - 1 is zero phase.
    function automatic int static_phase(input int output_index);
        case (output_index)
            OP:      return 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
            OS:      return 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
            OS2:     return 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
            default: return 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
        endcase
    endfunction

    localparam int FEEDBACK_DIV   = (FEEDBACK >= 0) ? divider(FEEDBACK) : 1;
    localparam int EIGHTHS_PER_PFD = 8 * CLKFB_DIV * FEEDBACK_DIV;

    localparam bit RESET_USED   = text_is(160'(PLLRST_ENA), "ENABLED");
    localparam bit STANDBY_USED = text_is(160'(STDBY_ENABLE), "ENABLED");
    localparam bit DYNAMIC_USED = text_is(160'(DPHASE_SOURCE), "ENABLED");

    realtime lock_time_ns;
    int      lock_time_us;

    initial begin
        if (FEEDBACK < 0)
            $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s not modelled", FEEDBK_PATH);
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
            $fatal(1, "EHXPLLL %m: CLKI_DIV or CLKFB_DIV out of range");
        for (int o = 0; o < 4; o++)
            if (divider(o) < 1 || divider(o) > 128)
                $fatal(1, "EHXPLLL %m: output divider %0d out of range", o);

        lock_time_ns = LOCK_TIME_US * 1000.0;
        if ($value$plusargs("ehxplll_lock_us=%d", lock_time_us))
            lock_time_ns = lock_time_us * 1000.0;
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    logic    locked       = 1'b0;
    logic    lock_pin     = 1'b0;
    logic    running      = 1'b0;
    logic    free_running = 1'b0;
    logic    halted;
    int      epoch        = 0;
    int      lock_count   = 0;
    int      range_errors = 0;
    int      feedback_errors = 0;

    realtime reference_last   = -1.0;
    realtime reference_period = 0.0;
    realtime stable_since     = 0.0;
    longint  reference_edges  = 0;
    longint  pfd_edges        = 0;
    realtime anchor_time      = 0.0;
    longint  anchor_index     = 0;
    realtime eighth_ns        = 1.0;
    longint  current_index    = 0;
    realtime feedback_last    = 0.0;
    realtime locked_at        = 0.0;

    int      dynamic_phase [4];
    logic    level         [4];

    assign halted = (RESET_USED && RST === 1'b1) || (STANDBY_USED && STDBY === 1'b1);

    assign CLKOP    = level[OP];
    assign CLKOS    = level[OS];
    assign CLKOS2   = level[OS2];
    assign CLKOS3   = level[OS3];
    assign LOCK     = lock_pin;
    assign INTLOCK  = lock_pin;
    assign REFCLK   = CLKI;
    assign CLKINTFB = level[FEEDBACK];

    initial
        for (int o = 0; o < 4; o++) begin
            dynamic_phase[o] = 0;
            level[o]         = 1'b0;
        end

    function automatic int offset(input int output_index);
        return static_phase(output_index) + dynamic_phase[output_index]
             - static_phase(FEEDBACK) - dynamic_phase[FEEDBACK];
    endfunction

    function automatic longint modulo(input longint value, input longint base);
        longint result;
        result = value % base;
        return (result < 0) ? result + base : result;
    endfunction

    function automatic bit enable_pin(input int output_index);
        case (output_index)
            OP:      return ENCLKOP !== 1'b0;
            OS:      return ENCLKOS !== 1'b0;
            OS2:     return ENCLKOS2 !== 1'b0;
            default: return ENCLKOS3 !== 1'b0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Lock and loss
    // ------------------------------------------------------------------------
    task automatic stop_outputs();
        running      = 1'b0;
        locked       = 1'b0;
        lock_pin     = 1'b0;
        free_running = 1'b0;
        epoch++;
        for (int o = 0; o < 4; o++)
            level[o] = 1'b0;
    endtask

    // A real VCO keeps running when its reference goes, so the outputs carry
    // on at a lower frequency with LOCK low.
    task automatic free_run(input string reason);
        if (!locked)
            return;
        $display("EHXPLLL %m: lock lost at %0t, %s", $time, reason);
        locked        = 1'b0;
        lock_pin      = 1'b0;
        free_running  = 1'b1;
        anchor_time   = $realtime;
        anchor_index  = current_index;
        eighth_ns     = eighth_ns / (1.0 + FREE_RUN_PPM * 1.0e-6);
        epoch++;
    endtask

    function automatic bit in_range(input realtime period_ns);
        real pfd_mhz, vco_mhz;
        pfd_mhz = 1000.0 / (period_ns * CLKI_DIV);
        vco_mhz = pfd_mhz * CLKFB_DIV * FEEDBACK_DIV;
        if (1000.0 / period_ns < 8.0 || 1000.0 / period_ns > 400.0 || pfd_mhz < 3.125 || pfd_mhz > 400.0
            || vco_mhz < 400.0 || vco_mhz > 800.0)
            return 1'b0;
        for (int o = 0; o < 4; o++)
            if (enabled(o) && vco_mhz / divider(o) > 400.0)
                return 1'b0;
        return 1'b1;
    endfunction

    always @(posedge CLKI) begin
        realtime now, period;
        now = $realtime;
        period = (reference_last >= 0.0) ? now - reference_last : 0.0;
        reference_last = now;
        reference_edges++;

        if (!halted) begin
            // a reference that changes period by more than the tolerance starts a new acquisition
            if (reference_period == 0.0 || period == 0.0
                || period > reference_period * (1.0 + TOLERANCE_PPM * 1.0e-6)
                || period < reference_period * (1.0 - TOLERANCE_PPM * 1.0e-6)) begin
                stable_since = now;
                free_run("reference period changed");
            end
            if (period > 0.0)
                reference_period = period;

            // LOCK follows the new output phase by one PFD period
            if (locked && reference_edges % CLKI_DIV == 0) begin
                lock_pin = 1'b1;
                pfd_edges++;
                anchor_time  = now;
                anchor_index = pfd_edges * EIGHTHS_PER_PFD;
                eighth_ns    = reference_period * CLKI_DIV / EIGHTHS_PER_PFD;
            end

            if (!locked && reference_period > 0.0 && now - stable_since >= lock_time_ns
                && reference_edges % CLKI_DIV == 0) begin
                if (!in_range(reference_period)) begin
                    if (range_errors == 0)
                        $error("EHXPLLL %m: reference %0.3f ns puts the PFD, VCO or an output out of range",
                               reference_period);
                    range_errors++;
                end else begin
                    // new phase at every lock, a running output may show one odd pulse
                    locked        = 1'b1;
                    free_running  = 1'b0;
                    running       = 1'b1;
                    lock_count++;
                    locked_at     = now;
                    feedback_last = now;
                    pfd_edges     = 0;
                    anchor_time   = now;
                    anchor_index  = 0;
                    current_index = -1;
                    eighth_ns     = reference_period * CLKI_DIV / EIGHTHS_PER_PFD;
                    epoch++;
                end
            end
        end
    end

    always @(halted) begin
        if (halted)
            stop_outputs();
        stable_since = $realtime;
    end

    always @(posedge CLKFB)
        feedback_last = $realtime;

    /* verilator lint_off ZERODLY */

    // reference and feedback watchdog
    initial
        forever begin
            #((reference_period > 0.0) ? reference_period : 10.0);
            if (locked && $realtime - reference_last > LOSS_PERIODS * reference_period) begin
                free_run("reference stopped");
                stable_since = $realtime;
            end
            if (locked && EXTERNAL_FEEDBACK
                && $realtime - feedback_last > LOSS_PERIODS * 8.0 * eighth_ns * FEEDBACK_DIV) begin
                feedback_errors++;
                $error("EHXPLLL %m: CLKFB does not follow %s", FEEDBK_PATH);
                free_run("no feedback");
                stable_since = $realtime;
            end
        end

    // ------------------------------------------------------------------------
    // Dynamic phase
    // ------------------------------------------------------------------------
    // Each PHASESTEP falling edge moves the selected output one eighth of a
    // VCO period, later for PHASEDIR 0. Stepping the feedback output moves
    // every other output the other way once the loop settles. The falling
    // edge of PHASELOADREG returns every output to its static phase. RST and
    // a loss of lock leave the dynamic phase as it was.
    //
    // An output moved earlier can find its next edge at or before the last
    // grid point already generated. That edge is made at once, which
    // shortens one half period, and the pending edge is scheduled again
    // from the new phase, so a step never loses a cycle.
    localparam real STEP_HIGH_NS = 5.0;
    localparam real LOAD_HIGH_NS = 10.0;
    localparam real SETUP_NS     = 5.0;

    int      phase_errors   = 0;
    int      offset_before [4];
    realtime step_rise      = -1.0;
    realtime load_rise      = -1.0;
    realtime control_change = -1.0e9;

    task automatic phase_moved();
        if (running)
            for (int o = 0; o < 4; o++)
                if (enabled(o) && offset(o) < offset_before[o])
                    level[o] = enable_pin(o)
                            && modulo(current_index - longint'(offset(o)), 8 * divider(o)) < 4 * divider(o);
        epoch++;
    endtask

    // A pulse that breaks a rule is reported, and its effect is then drawn
    // at random, because the silicon gives no defined result.
    function automatic bit phase_rule(input bit ok, input string rule);
        if (!ok) begin
            phase_errors++;
            $error("EHXPLLL %m: %s at %0t", rule, $time);
        end
        return ok;
    endfunction

    // Listed as edges, because Verilator 5.046 missed PHASEDIR changes with
    // a plain level list here.
    always @(posedge PHASEDIR or negedge PHASEDIR or posedge PHASESEL1 or negedge PHASESEL1
             or posedge PHASESEL0 or negedge PHASESEL0)
        control_change = $realtime;

    always @(posedge PHASESTEP)
        step_rise = $realtime;

    always @(posedge PHASELOADREG)
        load_rise = $realtime;

    always @(negedge PHASESTEP) begin
        int  selected;
        int  direction;
        bit  legal;
        if (DYNAMIC_USED) begin
            case ({PHASESEL1, PHASESEL0})
                2'b00:   selected = OS;
                2'b01:   selected = OS2;
                2'b10:   selected = OS3;
                default: selected = OP;
            endcase
            direction = (PHASEDIR === 1'b1) ? -1 : 1;

            legal = 1'b1;
            if (step_rise >= 0.0) begin
                legal &= phase_rule($realtime - step_rise >= STEP_HIGH_NS, "PHASESTEP high for less than 5 ns");
                legal &= phase_rule($realtime - control_change >= SETUP_NS,
                                    "PHASEDIR or PHASESEL changed within 5 ns of the PHASESTEP falling edge");
            end
            legal &= phase_rule((^{PHASEDIR, PHASESEL1, PHASESEL0}) !== 1'bx,
                                "PHASEDIR or PHASESEL unknown at the PHASESTEP falling edge");
            if (!legal) begin
                selected  = int'($urandom_range(3));
                direction = int'($urandom_range(2)) - 1;
            end

            for (int o = 0; o < 4; o++)
                offset_before[o] = offset(o);
            dynamic_phase[selected] += direction;
            phase_moved();
        end
    end

    always @(negedge PHASELOADREG) begin
        bit legal;
        if (DYNAMIC_USED) begin
            legal = 1'b1;
            if (load_rise >= 0.0)
                legal = phase_rule($realtime - load_rise >= LOAD_HIGH_NS, "PHASELOADREG high for less than 10 ns");
            if (legal || $urandom_range(1) == 0) begin
                for (int o = 0; o < 4; o++)
                    offset_before[o] = offset(o);
                for (int o = 0; o < 4; o++)
                    dynamic_phase[o] = 0;
                phase_moved();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output generation on a grid of eighth VCO periods
    // ------------------------------------------------------------------------
    initial
        forever begin
            longint  next_index, step, boundary;
            realtime target;
            int      started_epoch;

            wait (running);
            started_epoch = epoch;

            // next half-period boundary of any output
            next_index = -1;
            for (int o = 0; o < 4; o++) begin
                step     = 4 * divider(o);
                boundary = current_index + 1 + modulo(longint'(offset(o)) - current_index - 1, step);
                if (enabled(o) && (next_index < 0 || boundary < next_index))
                    next_index = boundary;
            end
            if (next_index < 0)
                next_index = current_index + 8;

            target = anchor_time + (next_index - anchor_index) * eighth_ns;
            if (target > $realtime)
                #(target - $realtime);

            if (epoch == started_epoch && running) begin
                current_index = next_index;
                for (int o = 0; o < 4; o++)
                    if (enabled(o) && modulo(current_index - longint'(offset(o)), 4 * divider(o)) == 0)
                        level[o] = enable_pin(o) && modulo(current_index - longint'(offset(o)), 8 * divider(o)) < 4 * divider(o);
            end
        end

    /* verilator lint_on ZERODLY */

endmodule
