// ----------------------------------------------------------------------------
// threshold_table.sv : threshold table, working and backup copy
// ----------------------------------------------------------------------------

module threshold_table (
    input  logic             core_clk,
    input  logic             core_rst,

    input  logic [1:0]       tl_valid,
    input  logic [1:0][12:0] tl_address,
    output logic [1:0]       tl_done,
    output logic [1:0][15:0] tl_data,
    output logic [1:0]       tl_error,

    input  logic             pl_valid,
    output logic             pl_ready,
    input  logic [7:0]       pl_data,
    input  logic             pl_first,
    input  logic             pl_last,

    input  logic [1:0][31:0] kernel,
    input  logic [1:0][2:0]  centre,

    output logic [31:0]      table_status,
    output logic             table_stored
);

    localparam int          BLOCKS      = threshold_init::BLOCKS;
    localparam int          INIT_BITS   = 64 * 320;
    localparam logic [16:0] MODE_WORDS  = 17'd3328;
    localparam logic [9:0]  BLOCK6_ROWS = 10'd512;
    localparam logic [16:0] KERNEL_WORD = 17'd208;
    localparam int          SCRUB_SPACE = 8;

    function automatic logic [17:0] with_parity(input logic [15:0] value);
        return {^value[15:8], ^value[7:0], value};
    endfunction

    function automatic logic parity_bad(input logic [17:0] word);
        return (word[16] != ^word[7:0]) || (word[17] != ^word[15:8]);
    endfunction

    // ========================================================================
    // RAM blocks
    // ========================================================================

    // Each copy is used through port A alone, so no two ports ever meet on
    // one address and the collision behaviour of the block never matters.
    logic [BLOCKS-1:0]        work_enable, work_write;
    logic [9:0]               work_address;
    logic [BLOCKS-1:0][17:0]  work_data, work_read;

    logic [BLOCKS-1:0]        backup_enable, backup_write;
    logic [9:0]               backup_address;
    logic [BLOCKS-1:0][17:0]  backup_data;
    logic [BLOCKS-1:0][17:0]  backup_read;

    // Enables are forced low in reset, so the blocks never see an unknown
    // enable before the first reset edge has cleared the port registers.
    logic [BLOCKS-1:0] work_enable_pin, work_write_pin, backup_enable_pin, backup_write_pin;

    assign work_enable_pin   = core_rst ? '0 : work_enable;
    assign work_write_pin    = core_rst ? '0 : work_write;
    assign backup_enable_pin = core_rst ? '0 : backup_enable;
    assign backup_write_pin  = core_rst ? '0 : backup_write;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        threshold_ram #(
            .INIT (threshold_init::INITVAL[b*INIT_BITS +: INIT_BITS])
        ) u_work (
            .clk          (core_clk),
            .enable       (work_enable_pin[b]),
            .write_enable (work_write_pin[b]),
            .address      (work_address),
            .write_data   (work_data[b]),
            .read_data    (work_read[b])
        );

        threshold_ram #(
            .INIT (threshold_init::INITVAL[b*INIT_BITS +: INIT_BITS])
        ) u_backup (
            .clk          (core_clk),
            .enable       (backup_enable_pin[b]),
            .write_enable (backup_write_pin[b]),
            .address      (backup_address),
            .write_data   (backup_data[b]),
            .read_data    (backup_read[b])
        );
    end

    // ========================================================================
    // Table writes
    // ========================================================================

    typedef enum logic [2:0] {IDLE, ADDRESS_HIGH, ADDRESS_LOW, WORD_HIGH, WORD_LOW} position_t;

    position_t   position;
    logic        table_mode;
    logic [16:0] write_index;
    logic [7:0]  word_high;
    logic        write_pending;
    logic [12:0] write_target;
    logic [15:0] write_word;
    logic        write_mode;
    logic [1:0]  write_slot;
    logic        issue_write;
    logic        reloading;
    logic        take_byte;

    assign pl_ready  = !core_rst && !write_pending && !reloading;
    assign take_byte = pl_valid && pl_ready;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            position      <= IDLE;
            write_pending <= 1'b0;
        end else begin
            if (issue_write)
                write_pending <= 1'b0;

            if (take_byte) begin
                if (pl_first) begin
                    table_mode <= pl_data[0];
                    position   <= ADDRESS_HIGH;
                end else begin
                    case (position)
                        ADDRESS_HIGH: begin
                            write_index <= {1'b0, pl_data, 8'd0};
                            position    <= ADDRESS_LOW;
                        end
                        ADDRESS_LOW: begin
                            write_index[7:0] <= pl_data;
                            position         <= WORD_HIGH;
                        end
                        WORD_HIGH: begin
                            word_high <= pl_data;
                            position  <= WORD_LOW;
                        end
                        WORD_LOW: begin
                            write_pending <= (write_index < MODE_WORDS);
                            write_target  <= 13'(write_index + (table_mode ? MODE_WORDS : 17'd0));
                            write_word    <= {word_high, pl_data};
                            write_mode    <= table_mode;
                            write_slot    <= (write_index >= KERNEL_WORD && write_index < KERNEL_WORD + 17'd3)
                                           ? 2'(write_index - KERNEL_WORD) + 2'd1 : 2'd0;
                            write_index   <= write_index + 17'd1;
                            position      <= WORD_HIGH;
                        end
                        default: ;
                    endcase
                end
                if (pl_last)
                    position <= IDLE;
            end
        end
    end

    // Frame stored, the cycle after its last word is written to both
    // copies. A last word past the mode's table is dropped, so such a frame
    // is stored once its last byte is taken.
    logic       last_write;
    logic       last_kept;
    logic [1:0] stored_stage;

    assign last_kept = position == WORD_LOW && write_index < MODE_WORDS;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            last_write   <= 1'b0;
            stored_stage <= '0;
        end else begin
            if (take_byte && pl_last)
                last_write <= last_kept && !pl_first;
            else if (issue_write)
                last_write <= 1'b0;
            stored_stage <= {stored_stage[0], (issue_write && last_write) ||
                                              (take_byte && pl_last && !(last_kept && !pl_first))};
        end
    end

    assign table_stored = stored_stage[1];

    // ========================================================================
    // Kernel words
    // ========================================================================

    // Copy of words 208 to 210 of each mode. They follow the RAM, which a
    // core reset does not clear, so they take the generated values at
    // configuration and have no reset. Their write is held off in reset
    // like the RAM enables, because the first core edge can meet a write
    // request that no reset has cleared yet.
    // verilator lint_off PROCASSINIT
    logic [95:0] signature = threshold_init::KERNEL_WORDS;
    // verilator lint_on PROCASSINIT
    logic [1:0]  kernel_mismatch;

    always_ff @(posedge core_clk) begin
        if (!core_rst && issue_write && write_slot != 2'd0)
            signature[16 * (3 * int'(write_mode) + int'(write_slot) - 1) +: 16] <= write_word;

        for (int m = 0; m < 2; m++)
            kernel_mismatch[m] <= signature[48 * m +: 32] != kernel[m]
                               || signature[48 * m + 32 +: 16] != {13'd0, centre[m]};
    end

    // ========================================================================
    // Port arbitration
    // ========================================================================

    // A repair write from the sweep goes first, then lookups, then a table
    // write, and the sweep reads a row when nothing else wants the port.
    // Lookups and writes wait during a reload and in the cycle a lookup
    // finds a parity error, because the reload owns the port from the next
    // cycle.
    logic [1:0]       pending;
    logic [1:0][12:0] pending_address;
    logic             prefer;
    logic [1:0]       serve;
    logic             blocked;
    logic             lookup_error;
    logic             repair_due;
    logic             sweep_issue;
    logic             scrub_idle;
    logic [2:0]       scrub_wait;
    logic [10:0]      reload_left;

    assign blocked = reloading || lookup_error || repair_due;

    always_comb begin
        serve       = '0;
        issue_write = 1'b0;
        if (!blocked) begin
            if (pending[0] && (!pending[1] || !prefer))
                serve[0] = 1'b1;
            else if (pending[1])
                serve[1] = 1'b1;
            else if (write_pending)
                issue_write = 1'b1;
        end
    end

    assign scrub_idle  = !reloading && !lookup_error && !repair_due && pending == '0 && !write_pending;
    assign sweep_issue = reloading ? (!repair_due && reload_left != '0) : (scrub_idle && scrub_wait == '0);

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            pending    <= '0;
            prefer     <= 1'b0;
            scrub_wait <= 3'(SCRUB_SPACE - 1);
        end else begin
            for (int side = 0; side < 2; side++) begin
                if (tl_valid[side]) begin
                    pending[side]         <= 1'b1;
                    pending_address[side] <= tl_address[side];
                end else if (serve[side]) begin
                    pending[side] <= 1'b0;
                end
            end
            if (serve[0])
                prefer <= 1'b1;
            else if (serve[1])
                prefer <= 1'b0;

            if (sweep_issue && !reloading)
                scrub_wait <= 3'(SCRUB_SPACE - 1);
            else if (scrub_idle)
                scrub_wait <= scrub_wait - 3'd1;
        end
    end

    // ========================================================================
    // Port registers
    // ========================================================================

    logic [12:0]             serve_address;
    logic [12:0]             port_address;
    logic [BLOCKS-1:0]       port_block;
    logic [9:0]              sweep_row;
    logic [9:0]              repair_row;
    logic [BLOCKS-1:0]       repair_work, repair_backup;
    logic [BLOCKS-1:0][17:0] repair_word;

    assign serve_address = serve[1] ? pending_address[1] : pending_address[0];
    assign port_address  = issue_write ? write_target : serve_address;

    always_comb begin
        port_block = '0;
        port_block[port_address[12:10]] = 1'b1;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            work_enable   <= '0;
            work_write    <= '0;
            backup_enable <= '0;
            backup_write  <= '0;
        end else begin
            work_enable   <= '0;
            work_write    <= '0;
            backup_enable <= '0;
            backup_write  <= '0;

            if (repair_due) begin
                work_enable   <= repair_work;
                work_write    <= repair_work;
                backup_enable <= repair_backup;
                backup_write  <= repair_backup;
            end else if (|serve) begin
                work_enable   <= port_block;
                backup_enable <= port_block;
            end else if (issue_write) begin
                work_enable   <= port_block;
                work_write    <= port_block;
                backup_enable <= port_block;
                backup_write  <= port_block;
            end else if (sweep_issue) begin
                work_enable   <= '1;
                backup_enable <= '1;
            end
        end

        if (repair_due) begin
            work_address   <= repair_row;
            backup_address <= repair_row;
        end else if (|serve || issue_write) begin
            work_address   <= port_address[9:0];
            backup_address <= port_address[9:0];
        end else begin
            work_address   <= sweep_row;
            backup_address <= sweep_row;
        end
        for (int b = 0; b < BLOCKS; b++) begin
            work_data[b]   <= repair_due ? repair_word[b] : with_parity(write_word);
            backup_data[b] <= repair_due ? repair_word[b] : with_parity(write_word);
        end
    end

    // ========================================================================
    // Lookup pipeline
    // ========================================================================

    // RAM address in the cycle after serve, output register two cycles later
    logic [3:1]       look_valid;
    logic [3:1]       look_side;
    logic [3:1]       look_mode;
    logic [3:1][2:0]  look_block;
    logic [15:0]      look_word;
    logic [17:0]      look_read, look_backup_read;
    logic             look_word_bad, look_backup_bad;
    logic             look_word_valid;
    logic             look_word_side;
    logic             look_word_mode;
    logic             lookup_mismatch;
    logic [3:0]       scrub_work;
    logic [15:0]      work_hits;

    assign look_read        = work_read[look_block[3]];
    assign look_backup_read = backup_read[look_block[3]];

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            look_valid      <= '0;
            look_word_valid <= 1'b0;
        end else begin
            look_valid      <= {look_valid[2:1], |serve};
            look_word_valid <= look_valid[3];
        end
        look_side       <= {look_side[2:1], serve[1]};
        look_mode       <= {look_mode[2:1], serve_address >= 13'(MODE_WORDS)};
        look_block      <= {look_block[2:1], serve_address[12:10]};
        look_word       <= look_read[15:0];
        look_word_bad   <= parity_bad(look_read);
        look_backup_bad <= parity_bad(look_backup_read);
        look_word_side  <= look_side[3];
        look_word_mode  <= look_mode[3];
    end

    // The parity of a looked-up word is taken before its register, because
    // a lookup error holds the next serve choice in the same cycle.
    assign lookup_error    = look_word_valid && look_word_bad;
    assign lookup_mismatch = kernel_mismatch[look_word_mode];

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tl_done   <= '0;
            tl_error  <= '0;
            tl_data   <= '0;
            work_hits <= '0;
        end else begin
            tl_done  <= '0;
            tl_error <= '0;
            if (look_word_valid) begin
                tl_done[look_word_side]  <= 1'b1;
                tl_error[look_word_side] <= lookup_error || lookup_mismatch;
                tl_data[look_word_side]  <= look_word;
            end
            if (17'(work_hits) + 17'(lookup_error) + 17'(scrub_work) > 17'hFFFF)
                work_hits <= 16'hFFFF;
            else
                work_hits <= work_hits + 16'(lookup_error) + 16'(scrub_work);
        end
    end

    // ========================================================================
    // Sweep: reload and scrub
    // ========================================================================

    // Both copies of one row of all seven blocks are read together. Where
    // the backup word passes its parity it is copied to the working copy if
    // the two differ, where only the working word passes it is copied to
    // the backup, and a row bad in both copies is left alone. A table write
    // to a row in flight cancels that row, because the repair would hold
    // the old word.
    logic [4:1]              stage_valid, stage_cancel, stage_reload;
    logic [4:1][9:0]         stage_row;
    logic [BLOCKS-1:0][17:0] sweep_work, sweep_backup;
    logic [BLOCKS-1:0]       work_bad, backup_bad, words_differ;
    logic [BLOCKS-1:0]       used_row;
    logic [BLOCKS-1:0]       found_both, found_backup, found_work;
    logic                    found_valid, found_reload, found_first;
    logic                    reload_start;
    logic                    cancel_now;
    logic [7:0]              backup_hits;
    logic [3:0]              pass_both, last_both, both_bad;
    logic [3:0]              count_both, count_backup, count_work;

    assign reload_start = lookup_error && !reloading && !look_backup_bad;
    assign cancel_now   = stage_cancel[4] || (issue_write && write_target[9:0] == stage_row[4]);

    always_comb begin
        for (int b = 0; b < BLOCKS; b++) begin
            used_row[b]     = b != BLOCKS - 1 || stage_row[4] < BLOCK6_ROWS;
            work_bad[b]     = parity_bad(sweep_work[b]);
            backup_bad[b]   = parity_bad(sweep_backup[b]);
            words_differ[b] = sweep_work[b] != sweep_backup[b];
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            reloading   <= 1'b0;
            reload_left <= '0;
            sweep_row   <= '0;
            stage_valid <= '0;
            repair_due  <= 1'b0;
            found_valid <= 1'b0;
        end else begin
            if (reload_start) begin
                reloading   <= 1'b1;
                reload_left <= 11'd1024;
            end else if (reloading && sweep_issue) begin
                reload_left <= reload_left - 11'd1;
            end else if (reloading && reload_left == '0 && stage_valid == '0 && !repair_due) begin
                reloading <= 1'b0;
            end

            if (sweep_issue)
                sweep_row <= sweep_row + 10'd1;

            stage_valid <= {stage_valid[3:1], sweep_issue};
            repair_due  <= stage_valid[4] && !cancel_now && |((~backup_bad & words_differ) | (backup_bad & ~work_bad));
            found_valid <= stage_valid[4];
        end

        // cancel rows that a table write reaches before their repair
        stage_row    <= {stage_row[3:1], sweep_row};
        stage_reload <= {stage_reload[3:1], reloading};
        stage_cancel <= {stage_cancel[3:1], 1'b0};
        for (int s = 1; s <= 3; s++)
            if (issue_write && write_target[9:0] == stage_row[s])
                stage_cancel[s + 1] <= 1'b1;

        sweep_work   <= work_read;
        sweep_backup <= backup_read;

        // decision, one cycle before the repair write
        for (int b = 0; b < BLOCKS; b++) begin
            repair_work[b]   <= !backup_bad[b] && words_differ[b];
            repair_backup[b] <= backup_bad[b] && !work_bad[b];
            repair_word[b]   <= backup_bad[b] ? sweep_work[b] : sweep_backup[b];
            found_both[b]    <= !cancel_now && used_row[b] && backup_bad[b] && work_bad[b];
            found_backup[b]  <= !cancel_now && used_row[b] && backup_bad[b] && !work_bad[b];
            found_work[b]    <= !cancel_now && used_row[b] && work_bad[b] && !backup_bad[b];
        end
        repair_row   <= stage_row[4];
        found_reload <= stage_reload[4];
        found_first  <= stage_row[4] == '0;
    end

    // ========================================================================
    // Counts
    // ========================================================================

    // Words bad in both copies are a level: the count of the pass under way
    // or of the last whole pass, whichever is larger, so a word left bad is
    // never counted twice.
    always_comb begin
        count_both   = '0;
        count_backup = '0;
        count_work   = '0;
        for (int b = 0; b < BLOCKS; b++) begin
            count_both   = count_both + 4'(found_both[b]);
            count_backup = count_backup + 4'(found_backup[b]);
            count_work   = count_work + 4'(found_work[b]);
        end
    end

    assign scrub_work = (found_valid && !found_reload) ? count_work : 4'd0;
    assign both_bad          = (pass_both > last_both) ? pass_both : last_both;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            backup_hits <= '0;
            pass_both   <= '0;
            last_both   <= '0;
        end else if (found_valid) begin
            backup_hits <= (9'(backup_hits) + 9'(count_backup) > 9'd255) ? 8'd255 : backup_hits + 8'(count_backup);
            if (found_first) begin
                last_both <= pass_both;
                pass_both <= count_both;
            end else begin
                pass_both <= (5'(pass_both) + 5'(count_both) > 5'd15) ? 4'd15 : pass_both + count_both;
            end
        end
    end

    assign table_status = {both_bad, 1'b0, kernel_mismatch, reloading, backup_hits, work_hits};

endmodule
