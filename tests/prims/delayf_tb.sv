`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// delayf_tb.sv : DELAYF taps, both DIRECTION readings, ends, LOADN
// ----------------------------------------------------------------------------

module delayf_tb;

    logic data      = 1'b0;
    logic load_n    = 1'b1;
    logic move      = 1'b0;
    logic direction = 1'b0;
    logic delayed, at_end;
    logic delayed_same, at_end_same;

    int checks   = 0;
    int failures = 0;

    // dut takes the sense of a step from the MOVE fall before, dut_same from
    // the same fall
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) dut (
        .A(data), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(at_end));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10), .DIRECTION_TAKEN("SAME_MOVE")) dut_same (
        .A(data), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed_same), .CFLAG(at_end_same));

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic expect_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL %s", what);
        end
    endtask

    // toggle A and return the delay seen at each Z
    task automatic measure(output real previous_ns, output real same_ns);
        logic    target;
        realtime change_time;
        target = ~data;
        #5 data = target;
        change_time = $realtime;
        fork
            begin
                wait (delayed === target);
                previous_ns = $realtime - change_time;
            end
            begin
                wait (delayed_same === target);
                same_ns = $realtime - change_time;
            end
        join
        #5;
    endtask

    task automatic expect_taps(input string label, input int previous_taps, input int same_taps);
        real previous_ns;
        real same_ns;
        #5 measure(previous_ns, same_ns);
        expect_true($sformatf("%s: previous-move reading %0d taps, %0.3f ns", label, previous_taps, previous_ns),
                    previous_ns > previous_taps * 0.025 - 0.001 && previous_ns < previous_taps * 0.025 + 0.001);
        expect_true($sformatf("%s: same-move reading %0d taps, %0.3f ns", label, same_taps, same_ns),
                    same_ns > same_taps * 0.025 - 0.001 && same_ns < same_taps * 0.025 + 0.001);
    endtask

    task automatic pulse_move(input logic towards);
        direction = towards;
        #2 move = 1'b1;
        #2 move = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int changes;
    int changes_same;

    initial begin
        #10;
        expect_taps("DEL_VALUE 10", 10, 10);

        // One step up, with the glitch while the code moves
        direction = 1'b0;
        #2 move = 1'b1;
        #2 move = 1'b0;
        #0.001;
`ifdef VERILATOR
        expect_true("move glitch counted", dut.tap_changes == 1 && dut_same.tap_changes == 1);
`else
        expect_true("Z unknown right after a move", $isunknown(delayed) && $isunknown(delayed_same));
`endif
        expect_taps("one step up", 11, 11);

        // Reversal: the first step down goes up in the previous-move reading
        pulse_move(1'b1);
        expect_taps("first step down", 12, 10);
        pulse_move(1'b1);
        expect_taps("second step down", 11, 9);

        // and back up
        pulse_move(1'b0);
        expect_taps("first step up", 10, 10);
        pulse_move(1'b0);
        expect_taps("second step up", 11, 11);

        // MOVE is ignored while LOADN is low, LOADN restores DEL_VALUE and
        // sets the held sense to up
        pulse_move(1'b1);
        pulse_move(1'b1);
        expect_taps("two steps down", 11, 9);
        load_n = 1'b0;
        #1 changes = dut.tap_changes;
        changes_same = dut_same.tap_changes;
        pulse_move(1'b1);
        #2 expect_true("MOVE ignored under LOADN",
                       dut.tap_changes == changes && dut_same.tap_changes == changes_same);
        load_n = 1'b1;
        expect_taps("LOADN restores DEL_VALUE", 10, 10);
        pulse_move(1'b1);
        expect_taps("first step after LOADN", 11, 9);

        // Bottom end. The previous-move reading ignores a MOVE at its end.
        for (int i = 0; i < 12; i++)
            pulse_move(1'b1);
        #1 expect_true("CFLAG at the bottom", at_end === 1'b1 && at_end_same === 1'b1);
        expect_taps("bottom end", 0, 0);
        direction = 1'b0;
        #1 expect_true("CFLAG going up from the bottom", at_end === 1'b1 && at_end_same === 1'b0);
        changes = dut.tap_changes;
        pulse_move(1'b0);
        #1 expect_true("MOVE at the held end ignored", dut.tap_changes == changes && at_end === 1'b1);
        expect_taps("one step up from the bottom", 0, 1);

        // Top end, reached after a reload
        load_n = 1'b0;
        #2 load_n = 1'b1;
        for (int i = 0; i < 130; i++)
            pulse_move(1'b0);
        #1 expect_true("CFLAG at the top", at_end === 1'b1 && at_end_same === 1'b1);
        expect_taps("top end", 127, 127);
        direction = 1'b1;
        #1 expect_true("CFLAG going down from the top", at_end === 1'b1 && at_end_same === 1'b0);
        pulse_move(1'b1);
        expect_taps("one step down from the top", 127, 126);

        $display("delayf_tb: %0d checks, %0d failures", checks, failures);
        $display("RESULT %s delayf_tb", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
