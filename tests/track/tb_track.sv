// ----------------------------------------------------------------------------
// tb_track.sv : terrain and tracker_bank driven from a case file
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_track;

    logic core_clk = 1'b0;
    logic core_rst = 1'b1;

    always #5 core_clk = !core_clk;

    // ------------------------------------------------------------------------
    // Stimulus signals
    // ------------------------------------------------------------------------

    logic             shot_tick    = 1'b0;
    logic [23:0]      shot_count   = '0;
    logic             aligned      = 1'b0;
    logic             sum_valid    = 1'b0;
    logic [23:0]      sum_start    = '0;
    logic [23:0]      next_start   = '0;

    logic [1:0]       rec_valid    = '0;
    logic [1:0]       rec_ready    = '0;
    logic [1:0][31:0] rec_data     = '0;
    logic [1:0][2:0]  rec_beam     = '0;
    logic [1:0]       rec_last     = '0;

    logic             pl_valid     = 1'b0;
    logic [7:0]       pl_opcode    = '0;
    logic [7:0]       pl_data      = '0;
    logic             pl_first     = 1'b0;
    logic             pl_last      = 1'b0;

    logic [7:0]       track_enable  = '0;
    logic [31:0]      track_gains   = 32'h0042_2080;
    logic [31:0]      track_gates   = 32'h0100_0140;
    logic [15:0]      acq_margin    = 16'd3202;
    logic [23:0]      range_offset  = '0;
    logic [7:0][17:0] beam_scale    = {8{18'd109302}};
    logic [7:0][23:0] win_start_reg = '0;
    logic [7:0]       win_mode_reg  = '0;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic             pl_ready;
    logic             prior_request, prior_valid, prior_bad;
    logic [2:0]       prior_beam;
    logic [23:0]      prior_first, prior_last;
    logic [31:0]      terrain_status;
    logic [31:0]      terrain_fault;

    logic [7:0][23:0] win_start;
    logic [7:0]       win_mode;
    logic [7:0][11:0] win_low, win_high;
    logic [7:0]       win_seed_bad;
    logic [7:0][31:0] track_status, track_estimate, track_rate, track_window;
    logic [15:0]      track_late;
    logic             bus_valid;
    logic [2:0]       bus_beam;
    logic [23:0]      bus_shot;
    logic [23:0]      bus_first;
    logic [23:0]      bus_last;
    logic             bus_usable;

    terrain u_terrain (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .pl_valid       (pl_valid),
        .pl_ready       (pl_ready),
        .pl_opcode      (pl_opcode),
        .pl_data        (pl_data),
        .pl_first       (pl_first),
        .pl_last        (pl_last),
        .acq_margin     (acq_margin),
        .range_offset   (range_offset),
        .beam_scale     (beam_scale),
        .prior_request  (prior_request),
        .prior_beam     (prior_beam),
        .prior_valid    (prior_valid),
        .prior_first    (prior_first),
        .prior_last     (prior_last),
        .prior_bad      (prior_bad),
        .terrain_status (terrain_status),
        .terrain_fault  (terrain_fault)
    );

    tracker_bank u_track (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .shot_tick      (shot_tick),
        .shot_count     (shot_count),
        .aligned        (aligned),
        .sum_valid      (sum_valid),
        .sum_start      (sum_start),
        .next_start     (next_start),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_beam       (rec_beam),
        .rec_last       (rec_last),
        .track_enable   (track_enable),
        .track_gains    (track_gains),
        .track_gates    (track_gates),
        .win_start_reg  (win_start_reg),
        .win_mode_reg   (win_mode_reg),
        .prior_request  (prior_request),
        .prior_beam     (prior_beam),
        .prior_valid    (prior_valid),
        .prior_first    (prior_first),
        .prior_last     (prior_last),
        .prior_bad      (prior_bad),
        .win_start      (win_start),
        .win_mode       (win_mode),
        .win_low        (win_low),
        .win_high       (win_high),
        .win_seed_bad   (win_seed_bad),
        .record_prior_valid  (bus_valid),
        .record_prior_beam   (bus_beam),
        .record_prior_shot   (bus_shot),
        .record_prior_first  (bus_first),
        .record_prior_last   (bus_last),
        .record_prior_usable (bus_usable),
        .track_status   (track_status),
        .track_estimate (track_estimate),
        .track_rate     (track_rate),
        .track_window   (track_window),
        .track_late     (track_late)
    );

    // ------------------------------------------------------------------------
    // Tile fault hook
    // ------------------------------------------------------------------------

    // Tile posts sit at {tile, row, col}, block in bits 12:10, so one stored
    // bit is flipped in the RAM model behind the unit's parity check.
    event        flip_event;
    logic [12:0] flip_address;
    logic [4:0]  flip_bit;

    for (genvar k = 0; k < 8; k++) begin : g_flip
        always @(flip_event)
            if (flip_address[12:10] == k)
                u_terrain.g_block[k].u_ram.bram.ram.memory[flip_address[9:0]] =
                    u_terrain.g_block[k].u_ram.bram.ram.memory[flip_address[9:0]] ^ (18'd1 << flip_bit);
    end

    // ------------------------------------------------------------------------
    // Log
    // ------------------------------------------------------------------------

    integer log_file;
    integer cycle = 0;
    integer errors = 0;
    bit     mutate = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (^{pl_ready, prior_request, prior_valid} === 1'bx) begin
                $fdisplay(log_file, "E unknown handshake output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (^{win_start, win_mode, win_low, win_high, win_seed_bad, track_late, terrain_status,
                  terrain_fault, track_status, track_estimate, track_rate, track_window} === 1'bx) begin
                $fdisplay(log_file, "E unknown window or register output at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (prior_request === 1'b1)
                $fdisplay(log_file, "Q %0d %0d", cycle, prior_beam);
            if (prior_valid === 1'b1)
                $fdisplay(log_file, "V %0d %0d %0d %0d", cycle, prior_first, prior_last, prior_bad);
            if (bus_valid !== 1'b0)
                $fdisplay(log_file, "B %0d %0d %0d %0d %0d %0d", cycle, bus_beam, bus_shot, bus_first,
                          bus_last, bus_usable);
        end
    end

    // An unknown forced onto one register output, so that the four-state
    // check is seen to fail
    initial
        if ($test$plusargs("unknown")) begin
            #20000;
            force terrain_fault = 'x;
        end

    task automatic sample(input integer tag);
        $fwrite(log_file, "S %0d %0d", tag, cycle);
        for (int b = 0; b < 8; b++)
            $fwrite(log_file, " %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                    win_start[b], win_mode[b], win_low[b], win_high[b], win_seed_bad[b],
                    track_status[b], track_estimate[b], track_rate[b], track_window[b]);
        $fwrite(log_file, " %0d %0d %0d\n", track_late, terrain_status, terrain_fault);
    endtask

    // A beam without its tracker shows its registers at once, with no
    // register between them and the window outputs.
    always @(negedge core_clk) begin
        #2;
        if (!core_rst)
            for (int b = 0; b < 8; b++)
                if (!track_enable[b]
                    && (win_start[b] !== (mutate ? win_start_reg[b] ^ 24'd1 : win_start_reg[b])
                        || win_mode[b] !== win_mode_reg[b] || win_low[b] !== 12'd0
                        || win_high[b] !== 12'd4095 || win_seed_bad[b] !== 1'b0)) begin
                    $fdisplay(log_file, "E beam %0d window is not its registers with the tracker off at cycle %0d",
                              b, cycle);
                    errors = errors + 1;
                end
    end

    // ------------------------------------------------------------------------
    // Payload stream
    // ------------------------------------------------------------------------

    logic [17:0] payload_queue [$];
    integer      frame_queue   [$];
    logic [17:0] payload_head;
    logic        payload_taken = 1'b0;
    integer      gap_percent   = 30;
    integer      random_state  = 1;

    always @(posedge core_clk) begin
        payload_taken <= pl_valid && pl_ready;
        if (pl_valid && pl_ready && pl_last)
            $fdisplay(log_file, "P %0d %0d", frame_queue[0], cycle);
    end

    always @(negedge core_clk) begin
        if (payload_taken) begin
            if (pl_last)
                void'(frame_queue.pop_front());
            void'(payload_queue.pop_front());
            pl_valid = 1'b0;
        end
        if (!pl_valid && payload_queue.size() != 0 && $dist_uniform(random_state, 0, 99) >= gap_percent) begin
            payload_head = payload_queue[0];
            {pl_first, pl_last, pl_opcode, pl_data} = payload_head;
            pl_valid  = 1'b1;
        end else if (!pl_valid) begin
            pl_data   = $random(random_state);
            pl_first  = $random(random_state);
            pl_last   = $random(random_state);
        end
    end

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    reg [1023:0] case_path, log_path;
    integer      case_file, count, event_cycle, code, seed;
    integer      field [0:5];
    integer      frame_index, opcode, length, value;

    task automatic setting(input integer which, input integer index, input integer data);
        case (which)
            0: track_enable         = data[7:0];
            1: track_gains          = data;
            2: track_gates          = data;
            3: acq_margin           = data[15:0];
            4: range_offset         = data[23:0];
            5: beam_scale[index]    = data[17:0];
            6: win_start_reg[index] = data[23:0];
            7: win_mode_reg[index]  = data[0];
            default: $fatal(1, "unknown setting %0d", which);
        endcase
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("log=%s", log_path))
            $fatal(1, "usage: +case=<file> +log=<file>");
        mutate = $test$plusargs("mutate");
        if ($value$plusargs("seed=%d", seed))
            random_state = seed;
        case_file = $fopen(case_path, "r");
        log_file  = $fopen(log_path, "w");
        if (case_file == 0 || log_file == 0)
            $fatal(1, "cannot open case or log file");

        count = $fscanf(case_file, "%d %d", event_cycle, code);
        forever begin
            @(negedge core_clk);
            shot_tick = 1'b0;
            while (count == 2 && event_cycle == cycle && code != 0) begin
                case (code)
                    1: begin
                        count = $fscanf(case_file, "%d", field[0]);
                        core_rst = field[0][0];
                    end
                    2: begin
                        count = $fscanf(case_file, "%d", field[0]);
                        shot_count = field[0][23:0];
                        shot_tick  = 1'b1;
                    end
                    3: begin
                        count = $fscanf(case_file, "%d %d", field[0], field[1]);
                        shot_count = field[0][23:0];
                        next_start = field[1][23:0];
                        aligned    = 1'b1;
                    end
                    4: begin
                        count = $fscanf(case_file, "%d %d", field[0], field[1]);
                        shot_count = field[0][23:0];
                        shot_tick  = 1'b1;
                        sum_valid  = 1'b1;
                        sum_start  = field[0][23:0];
                        next_start = field[1][23:0];
                    end
                    5: begin
                        count = $fscanf(case_file, "%d %d %d %d %d %d", field[0], field[1], field[2],
                                        field[3], field[4], field[5]);
                        rec_valid[field[0]] = field[1][0];
                        rec_ready[field[0]] = field[2][0];
                        rec_data[field[0]]  = field[3];
                        rec_beam[field[0]]  = field[4][2:0];
                        rec_last[field[0]]  = field[5][0];
                    end
                    6: begin
                        count = $fscanf(case_file, "%d %d %d", field[0], field[1], field[2]);
                        setting(field[0], field[1], field[2]);
                    end
                    7: begin
                        count = $fscanf(case_file, "%d %d %d", frame_index, opcode, length);
                        frame_queue.push_back(frame_index);
                        for (int i = 0; i < length; i++) begin
                            count = $fscanf(case_file, "%d", value);
                            payload_queue.push_back({i == 0, i == length - 1, 8'(opcode), 8'(value)});
                        end
                    end
                    8: begin
                        count = $fscanf(case_file, "%d", field[0]);
                        #1 sample(field[0]);
                    end
                    9: begin
                        count = $fscanf(case_file, "%d %d %d", field[0], field[1], field[2]);
                        flip_address = {field[0][0], field[1][11:0]};
                        flip_bit     = field[2][4:0];
                        -> flip_event;
                    end
                    default: $fatal(1, "unknown event %0d at cycle %0d", code, cycle);
                endcase
                count = $fscanf(case_file, "%d %d", event_cycle, code);
            end
            if (count != 2) begin
                $fdisplay(log_file, "E case file ends without an end event");
                break;
            end
            if (code == 0 && event_cycle == cycle)
                break;
            cycle = cycle + 1;
        end

        $fdisplay(log_file, "D %0d", errors);
        $fclose(log_file);
        $finish;
    end

endmodule
