// ----------------------------------------------------------------------------
// tb_filter_side.sv : filter unit and threshold table from a case file
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_filter_side;

    parameter int SURFACES = 3;

    localparam real CORE_PERIOD = 100.0 / 9.0;
    localparam int  STALL_LIMIT = 200_000;

    logic core_clk = 1'b0;
    logic core_rst = 1'b1;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

    // ========================================================================
    // Stimulus
    // ========================================================================

    logic             ro_valid = 1'b0;
    logic             ro_ready;
    logic             ro_status = 1'b0;
    logic [11:0]      ro_index = '0;
    logic [2:0]       ro_beam = '0;
    logic [31:0]      ro_data = '0;
    logic             ro_last = 1'b0;
    logic [23:0]      ro_search = '0;

    logic             fo_valid;
    logic             fo_ready = 1'b0;
    logic             fo_status;
    logic [11:0]      fo_index;
    logic [2:0]       fo_beam;
    logic [31:0]      fo_data;
    logic             fo_last;

    logic             rec_valid;
    logic             rec_ready = 1'b0;
    logic [31:0]      rec_data;
    logic [2:0]       rec_beam;
    logic             rec_last;

    // reset values of the ACQ_* and LOCK_* registers
    logic [1:0][31:0] kernel         = {32'h0001_2321, 32'h0000_0001};
    logic [1:0][2:0]  centre         = {3'd2, 3'd0};
    logic [1:0][15:0] min_count      = {16'd12, 16'd6};
    logic [1:0][7:0]  min_separation = {8'd8, 8'd2};
    logic [1:0][23:0] bg_scale       = {24'd2684, 24'd53687};

    logic             filter_tl_valid;
    logic [12:0]      filter_tl_address;
    logic             other_tl_valid = 1'b0;
    logic [12:0]      other_tl_address = '0;
    logic [1:0]       tl_valid;
    logic [1:0][12:0] tl_address;
    logic [1:0]       tl_done;
    logic [1:0][15:0] tl_data;
    logic [1:0]       tl_error;

    logic             pl_valid = 1'b0;
    logic             pl_ready;
    logic [7:0]       pl_data = '0;
    logic             pl_first = 1'b0;
    logic             pl_last = 1'b0;
    logic [31:0]      table_status;

    assign tl_valid   = {other_tl_valid, filter_tl_valid};
    assign tl_address = {other_tl_address, filter_tl_address};

    // ========================================================================
    // Units under test
    // ========================================================================

    filter_side #(.SURFACES(SURFACES)) u_filter (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .ro_status      (ro_status),
        .ro_index       (ro_index),
        .ro_beam        (ro_beam),
        .ro_data        (ro_data),
        .ro_last        (ro_last),
        .ro_search      (ro_search),
        .fo_valid       (fo_valid),
        .fo_ready       (fo_ready),
        .fo_status      (fo_status),
        .fo_index       (fo_index),
        .fo_beam        (fo_beam),
        .fo_data        (fo_data),
        .fo_last        (fo_last),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_beam       (rec_beam),
        .rec_last       (rec_last),
        .kernel         (kernel),
        .centre         (centre),
        .min_count      (min_count),
        .min_separation (min_separation),
        .bg_scale       (bg_scale),
        .tl_valid       (filter_tl_valid),
        .tl_address     (filter_tl_address),
        .tl_done        (tl_done[0]),
        .tl_data        (tl_data[0]),
        .tl_error       (tl_error[0]),
        .record_prior_valid  (1'b0),
        .record_prior_beam   (3'd0),
        .record_prior_shot   (24'd0),
        .record_prior_first  (24'd0),
        .record_prior_last   (24'd0),
        .record_prior_usable (1'b0)
    );

    threshold_table u_table (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .tl_valid     (tl_valid),
        .tl_address   (tl_address),
        .tl_done      (tl_done),
        .tl_data      (tl_data),
        .tl_error     (tl_error),
        .pl_valid     (pl_valid),
        .pl_ready     (pl_ready),
        .pl_data      (pl_data),
        .pl_first     (pl_first),
        .pl_last      (pl_last),
        .kernel       (kernel),
        .centre       (centre),
        .table_status (table_status)
    );

    // ========================================================================
    // Log and stream rules
    // ========================================================================

    integer      log_file;
    integer      cycle = 0;
    integer      last_progress = 0;
    integer      records = 0;
    logic        ro_fire = 1'b0;
    logic        pl_fire = 1'b0;
    logic        other_answered = 1'b0;
    logic        fo_held = 1'b0;
    logic        rec_held = 1'b0;
    logic [48:0] fo_word;
    logic [35:0] rec_word;
    logic [31:0] status_seen = '0;

    // +glitch=N spoils the held fo word once after cycle N, to see the hold check fire
    integer      glitch = 0;
    logic        glitched = 1'b0;
    wire         glitch_now = glitch != 0 && cycle >= glitch && !glitched && fo_valid && !fo_ready;

    initial void'($value$plusargs("glitch=%d", glitch));

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        ro_fire <= ro_valid && ro_ready;
        pl_fire <= pl_valid && pl_ready;

        if (!core_rst) begin
            if (ro_valid && ro_ready) begin
                last_progress = cycle;
                if (ro_status && ro_index == 12'd0)
                    $fdisplay(log_file, "I %0d", cycle);
            end
            if (fo_valid && fo_ready) begin
                last_progress = cycle;
                $fdisplay(log_file, "f %h %h %h %h %h", fo_status, fo_index, fo_beam, fo_data, fo_last);
                if (fo_last)
                    $fdisplay(log_file, "l %0d", cycle);
            end
            if (rec_valid && rec_ready) begin
                last_progress = cycle;
                $fdisplay(log_file, "r %h %h %h %0d", rec_data, rec_beam, rec_last, cycle);
                if (rec_last)
                    records = records + 1;
            end

            // valid holds its word until the transfer
            if (fo_held && (fo_valid !== 1'b1 || {fo_status, fo_index, fo_beam, fo_data, fo_last} !== fo_word))
                $fdisplay(log_file, "E fo word changed or withdrawn before its transfer at cycle %0d", cycle);
            if (rec_held && (rec_valid !== 1'b1 || {rec_data, rec_beam, rec_last} !== rec_word))
                $fdisplay(log_file, "E record word changed or withdrawn before its transfer at cycle %0d", cycle);
            fo_held  <= fo_valid && !fo_ready;
            fo_word  <= {fo_status, fo_index, fo_beam, fo_data, fo_last} ^ 49'(glitch_now);
            if (glitch_now)
                glitched <= 1'b1;
            rec_held <= rec_valid && !rec_ready;
            rec_word <= {rec_data, rec_beam, rec_last};

            if (^{ro_ready, fo_valid, rec_valid, tl_valid, tl_done, pl_ready, table_status} === 1'bx
                || (fo_valid && ^{fo_status, fo_index, fo_beam, fo_data, fo_last} === 1'bx)
                || (rec_valid && ^{rec_data, rec_beam, rec_last} === 1'bx)
                || (tl_done[0] && ^{tl_data[0], tl_error[0]} === 1'bx)
                || (tl_done[1] && ^{tl_data[1], tl_error[1]} === 1'bx)
                || (tl_valid[0] && ^tl_address[0] === 1'bx))
                $fdisplay(log_file, "E unknown output at cycle %0d: ro_ready %b fo_valid %b rec_valid %b tl_valid %b tl_done %b pl_ready %b fo %h rec %h table_status %h",
                          cycle, ro_ready, fo_valid, rec_valid, tl_valid, tl_done, pl_ready,
                          {fo_status, fo_index, fo_beam, fo_data, fo_last}, {rec_data, rec_beam, rec_last}, table_status);

            for (int side = 0; side < 2; side++) begin
                if (tl_valid[side])
                    $fdisplay(log_file, "L %0d %0d %0d", cycle, side, tl_address[side]);
                if (tl_done[side])
                    $fdisplay(log_file, "D %0d %0d %0d %0d", cycle, side, tl_data[side], tl_error[side]);
            end
            if (tl_done[1])
                other_answered <= 1'b1;

            if (table_status !== status_seen) begin
                $fdisplay(log_file, "T %0d %h", cycle, table_status);
                status_seen <= table_status;
            end
        end
    end

    // ========================================================================
    // Backpressure
    // ========================================================================

    integer ro_stall = 0;
    integer fo_busy = 0;
    integer rec_busy = 0;

    always @(negedge core_clk)
        if (!core_rst) begin
            fo_ready  = ($urandom_range(99) >= fo_busy);
            rec_ready = ($urandom_range(99) >= rec_busy);
        end

    // ========================================================================
    // Table fault hook
    // ========================================================================

    // Word address splits into block (bits 12:10) and row, both copies alike.
    `define FLIP_BLOCK(b) \
        b: if (copy == 0) \
               u_table.g_block[b].u_work.bram.ram.memory[row][bit_index] = !u_table.g_block[b].u_work.bram.ram.memory[row][bit_index]; \
           else \
               u_table.g_block[b].u_backup.bram.ram.memory[row][bit_index] = !u_table.g_block[b].u_backup.bram.ram.memory[row][bit_index];

    task automatic flip_table_bit(input logic [31:0] copy, input logic [31:0] address, input logic [31:0] bit_index);
        logic [9:0] row;
        row = address[9:0];
        case (address[12:10])
            `FLIP_BLOCK(0)
            `FLIP_BLOCK(1)
            `FLIP_BLOCK(2)
            `FLIP_BLOCK(3)
            `FLIP_BLOCK(4)
            `FLIP_BLOCK(5)
            `FLIP_BLOCK(6)
            default: $fdisplay(log_file, "E fault address %0d outside the table", address);
        endcase
    endtask

    // ========================================================================
    // Payload stream, opcode 0x06 bytes
    // ========================================================================

    logic [9:0] payload [$];
    logic       payload_busy = 1'b0;

    initial begin
        logic [9:0] item;
        forever begin
            @(negedge core_clk);
            if (payload.size() != 0) begin
                payload_busy = 1'b1;
                item = payload.pop_front();
                while ($urandom_range(99) < 30) begin
                    pl_valid = 1'b0;
                    @(negedge core_clk);
                end
                pl_valid = 1'b1;
                pl_data  = item[7:0];
                pl_first = item[8];
                pl_last  = item[9];
                do @(negedge core_clk); while (!pl_fire);
                pl_valid = 1'b0;
                pl_first = 1'b0;
                pl_last  = 1'b0;
                if (item[9])
                    $fdisplay(log_file, "P %0d", cycle);
                payload_busy = (payload.size() != 0);
            end
        end
    end

    // ========================================================================
    // Side 1 lookups
    // ========================================================================

    logic [12:0] quiet_address [$];
    logic        running = 1'b0;

    initial begin
        wait (running);
        while (running && quiet_address.size() != 0) begin
            repeat ($urandom_range(60)) @(negedge core_clk);
            if (!running)
                break;
            other_tl_valid   = 1'b1;
            other_tl_address = quiet_address[$urandom_range(quiet_address.size() - 1)];
            other_answered   = 1'b0;
            @(negedge core_clk);
            other_tl_valid = 1'b0;
            while (!other_answered && running)
                @(negedge core_clk);
        end
    end

    // ========================================================================
    // Case file
    // ========================================================================

    reg [1023:0] case_path, log_path;
    integer      case_file;
    reg [63:0]   key;
    integer      histograms = 0;
    logic [31:0] status [0:4];
    logic [31:0] counts [0:4095];
    logic [31:0] value;

    integer      event_count;
    logic [12:0] event_at [0:63];
    reg [63:0]   event_kind [0:63];
    logic [31:0] event_arg [0:63][0:259];

    task automatic read_hex(output logic [31:0] word);
        if ($fscanf(case_file, "%h", word) != 1) begin
            $fdisplay(log_file, "E case file ends early");
            $fclose(log_file);
            $finish;
        end
    endtask

    task automatic read_key(output reg [63:0] word);
        word = 0;
        if ($fscanf(case_file, " %s", word) != 1)
            word = "Z";
    endtask

    task automatic fire(input int number);
        case (event_kind[number])
            "S": begin
                kernel         = {event_arg[number][1], event_arg[number][0]};
                centre         = {3'(event_arg[number][3]), 3'(event_arg[number][2])};
                min_count      = {16'(event_arg[number][5]), 16'(event_arg[number][4])};
                min_separation = {8'(event_arg[number][7]), 8'(event_arg[number][6])};
                bg_scale       = {24'(event_arg[number][9]), 24'(event_arg[number][8])};
            end
            "P": begin
                for (int i = 0; i < event_arg[number][0]; i++)
                    payload.push_back({1'(i == event_arg[number][0] - 1), 1'(i == 0), 8'(event_arg[number][i + 1])});
            end
            "J": begin
                for (int wait_cycles = 0; table_status[24] && wait_cycles < 20_000; wait_cycles++)
                    @(negedge core_clk);
                flip_table_bit(event_arg[number][0], event_arg[number][1], event_arg[number][2]);
                $fdisplay(log_file, "J %0d %0d %0d %0d %h", cycle, event_arg[number][0], event_arg[number][1],
                          event_arg[number][2], table_status);
            end
            default: $fdisplay(log_file, "E unknown event %s", event_kind[number]);
        endcase
    endtask

    task automatic fire_at(input logic [12:0] at);
        for (int number = 0; number < event_count; number++)
            if (event_at[number] == at)
                fire(number);
    endtask

    task automatic send(input logic status_word, input logic [11:0] index, input logic [31:0] data,
                        input logic last);
        while ($urandom_range(99) < ro_stall) begin
            ro_valid = 1'b0;
            @(negedge core_clk);
        end
        ro_valid  = 1'b1;
        ro_status = status_word;
        ro_index  = index;
        ro_data   = data;
        ro_last   = last;
        do @(negedge core_clk); while (!ro_fire);
    endtask

    initial begin
        logic [31:0] beam, low, high, arguments, fo_profile, rec_profile, length;
        logic [31:0] quiet_count;

        if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("log=%s", log_path))
            $fatal(1, "usage: +case=<file> +log=<file>");
        case_file = $fopen(case_path, "r");
        log_file  = $fopen(log_path, "w");
        if (case_file == 0 || log_file == 0)
            $fatal(1, "cannot open case or log file");

        repeat (8) @(negedge core_clk);
        core_rst = 1'b0;
        repeat (8) @(negedge core_clk);

        forever begin
            read_key(key);
            if (key == "Z")
                break;

            if (key == "Q") begin
                read_hex(quiet_count);
                for (int i = 0; i < quiet_count; i++) begin
                    read_hex(value);
                    quiet_address.push_back(13'(value));
                end
                running = 1'b1;
                continue;
            end

            if (key == "S") begin
                event_kind[0] = "S";
                for (int i = 0; i < 10; i++)
                    read_hex(event_arg[0][i]);
                fire(0);
                continue;
            end

            if (key != "H") begin
                $fdisplay(log_file, "E case file key %s", key);
                break;
            end

            // header, events, status words and bins of one histogram
            read_hex(beam);
            read_hex(low);
            read_hex(high);
            read_hex(value);
            ro_stall = value;
            read_hex(fo_profile);
            read_hex(rec_profile);
            read_hex(length);
            read_hex(event_count);
            for (int number = 0; number < event_count; number++) begin
                read_key(key);
                read_hex(value);
                event_at[number] = 13'(value);
                read_key(event_kind[number]);
                arguments = (event_kind[number] == "S") ? 10 : (event_kind[number] == "J") ? 3 : 0;
                if (event_kind[number] == "P") begin
                    read_hex(event_arg[number][0]);
                    arguments = event_arg[number][0];
                    for (int i = 0; i < arguments; i++)
                        read_hex(event_arg[number][i + 1]);
                end else begin
                    for (int i = 0; i < arguments; i++)
                        read_hex(event_arg[number][i]);
                end
            end
            read_key(key);
            for (int i = 0; i < 5; i++)
                read_hex(status[i]);
            for (int row = 0; row < 64; row++) begin
                read_key(key);
                for (int i = 0; i < 64; i++)
                    read_hex(counts[row * 64 + i]);
            end

            // table writes finish before the lookup of this histogram
            while (payload_busy || payload.size() != 0)
                @(negedge core_clk);
            fire_at(13'h1FFF);
            while (payload_busy || payload.size() != 0)
                @(negedge core_clk);

            fo_busy   = fo_profile;
            rec_busy  = rec_profile;
            ro_beam   = 3'(beam);
            ro_search = {12'(high), 12'(low)};
            for (int i = 0; i < 5; i++)
                send(1'b1, 12'(i), status[i], 1'b0);
            for (int i = 0; i < length; i++) begin
                send(1'b0, 12'(i), counts[i], i == 4095);
                if (event_count != 0)
                    fire_at(13'(i));
            end

            // The next word may wait for table writes and faults, so the taken
            // word must not stay offered.
            ro_valid = 1'b0;
            if (length == 4096)
                histograms = histograms + 1;
        end

        ro_valid = 1'b0;
        fo_busy  = 0;
        rec_busy = 0;
        while (records < histograms && cycle - last_progress < STALL_LIMIT)
            @(negedge core_clk);
        running = 1'b0;

        // idle time for the scrub to finish a pass before the last TABLE_STATUS
        repeat (20_000) @(negedge core_clk);
        if (records < histograms)
            $fdisplay(log_file, "E %0d records for %0d histograms, no progress for %0d cycles",
                      records, histograms, STALL_LIMIT);
        $fdisplay(log_file, "END %0d", cycle);
        $fclose(log_file);
        $finish;
    end

    // no progress at all ends the run
    always @(negedge core_clk)
        if (!core_rst && cycle - last_progress > STALL_LIMIT + 1000) begin
            $fdisplay(log_file, "E no transfer for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
            $fdisplay(log_file, "END %0d", cycle);
            $fclose(log_file);
            $finish;
        end

endmodule
