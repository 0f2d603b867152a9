`timescale 1ns / 1ps
// ----------------------------------------------------------------------------
// delayf_tb.sv : DELAYF taps, move glitch and end flags
// ----------------------------------------------------------------------------

module delayf_tb;

    logic data      = 1'b0;
    logic load_n    = 1'b1;
    logic move      = 1'b0;
    logic direction = 1'b0;
    logic delayed, at_end;

    int checks   = 0;
    int failures = 0;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) dut (
        .A(data), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(at_end));

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    realtime change_time;

    task automatic expect_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL %s", what);
        end
    endtask

    // toggle A and return the delay seen at Z
    task automatic measure(output real delay_ns);
        logic target;
        target = ~data;
        #5 data = target;
        change_time = $realtime;
        wait (delayed === target);
        delay_ns = $realtime - change_time;
        #5;
    endtask

    task automatic pulse_move(input logic towards);
        direction = towards;
        #2 move = 1'b1;
        #2 move = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    real delay_ns;
    int  changes;

    initial begin
        #10;
        measure(delay_ns);
        expect_true($sformatf("DEL_VALUE 10 gives 0.250 ns, got %0.3f", delay_ns),
                    delay_ns > 0.249 && delay_ns < 0.251);

        // one step up, with the glitch while the code moves
        direction = 1'b0;
        #2 move = 1'b1;
        #2 move = 1'b0;
        #0.001;
`ifdef VERILATOR
        expect_true("move glitch counted", dut.tap_changes == 1);
`else
        expect_true("Z unknown right after a move", $isunknown(delayed));
`endif
        #5 measure(delay_ns);
        expect_true($sformatf("11 taps give 0.275 ns, got %0.3f", delay_ns),
                    delay_ns > 0.274 && delay_ns < 0.276);

        // down two
        pulse_move(1'b1);
        pulse_move(1'b1);
        #5 measure(delay_ns);
        expect_true($sformatf("9 taps give 0.225 ns, got %0.3f", delay_ns),
                    delay_ns > 0.224 && delay_ns < 0.226);

        // top end and the flag
        for (int i = 0; i < 130; i++)
            pulse_move(1'b0);
        #5 measure(delay_ns);
        expect_true($sformatf("127 taps give 3.175 ns, got %0.3f", delay_ns),
                    delay_ns > 3.174 && delay_ns < 3.176);
        expect_true("CFLAG at the top", at_end === 1'b1);
        direction = 1'b1;
        #1 expect_true("CFLAG clear going down from the top", at_end === 1'b0);

        // MOVE is ignored while LOADN is low, LOADN restores DEL_VALUE
        load_n = 1'b0;
        #1 changes = dut.tap_changes;
        pulse_move(1'b1);
        #2 expect_true("MOVE ignored under LOADN", dut.tap_changes == changes);
        load_n = 1'b1;
        #5 measure(delay_ns);
        expect_true($sformatf("LOADN restores 0.250 ns, got %0.3f", delay_ns),
                    delay_ns > 0.249 && delay_ns < 0.251);

        // bottom end
        for (int i = 0; i < 12; i++)
            pulse_move(1'b1);
        direction = 1'b1;
        #1 expect_true("CFLAG at the bottom", at_end === 1'b1);
        #5 measure(delay_ns);
        expect_true($sformatf("0 taps give 0 ns, got %0.3f", delay_ns), delay_ns < 0.001);

        $display("delayf_tb: %0d checks, %0d failures", checks, failures);
        $display("RESULT %s delayf_tb", failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
