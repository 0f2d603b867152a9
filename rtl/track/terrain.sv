// ----------------------------------------------------------------------------
// terrain.sv : terrain tiles, navigation and range priors
// ----------------------------------------------------------------------------

module terrain (
    input  logic             core_clk,
    input  logic             core_rst,

    input  logic             pl_valid,
    output logic             pl_ready,
    input  logic [7:0]       pl_opcode,
    input  logic [7:0]       pl_data,
    input  logic             pl_first,
    input  logic             pl_last,

    input  logic [15:0]      acq_margin,
    input  logic [23:0]      range_offset,
    input  logic [7:0][17:0] beam_scale,

    input  logic             prior_request,
    input  logic [2:0]       prior_beam,
    output logic             prior_valid,
    output logic [23:0]      prior_first,
    output logic [23:0]      prior_last,
    output logic             prior_bad,
    output logic [31:0]      terrain_status,
    output logic [31:0]      terrain_fault,
    output logic             tile_stored,
    output logic             navigation_taken
);

    localparam logic [7:0]  OP_TILE       = 8'h03;
    localparam logic [7:0]  OP_NAVIGATION = 8'h04;
    localparam logic [24:0] TIME_MAX      = 25'hFF_FFFF;

    // ========================================================================
    // Payload bytes
    // ========================================================================

    logic       busy;
    logic       take;
    logic [7:0] byte_index;

    // Tile writes wait while a prior is made, so a read and a write never
    // meet in one cycle.
    assign pl_ready = !core_rst && !busy;
    assign take     = pl_valid && pl_ready;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            byte_index <= '0;
        else if (take)
            byte_index <= pl_last ? 8'd0 : (pl_first ? 8'd1 : byte_index + 8'd1);
    end

    logic [7:0] index;

    assign index = pl_first ? 8'd0 : byte_index;

    // ------------------------------------------------------------------------
    // Tile write
    // ------------------------------------------------------------------------

    logic        write_tile;
    logic [11:0] write_post;
    logic [7:0]  height_high;
    // Power-up value as GSR gives it, so the tile RAM never sees an unknown
    // write enable before the first reset edge
    // verilator lint_off PROCASSINIT
    logic        post_write = 1'b0;
    // verilator lint_on PROCASSINIT
    logic [12:0] post_address;
    logic [15:0] post_height;

    always_ff @(posedge core_clk) begin
        post_write <= 1'b0;
        if (core_rst) begin
            write_tile <= 1'b0;
            write_post <= '0;
        end else if (take && pl_opcode == OP_TILE) begin
            if (index == 8'd0)
                write_tile <= pl_data[0];
            else if (index == 8'd1)
                write_post[11:8] <= pl_data[3:0];
            else if (index == 8'd2)
                write_post[7:0] <= pl_data;
            else if (index[0])
                height_high <= pl_data;
            else begin
                post_write   <= 1'b1;
                post_address <= {write_tile, write_post};
                post_height  <= {height_high, pl_data};
                write_post   <= write_post + 12'd1;
            end
        end
    end

    // Frame stored, the cycle after its last post is written
    logic last_post;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            last_post   <= 1'b0;
            tile_stored <= 1'b0;
        end else begin
            last_post   <= take && pl_opcode == OP_TILE && pl_last;
            tile_stored <= last_post;
        end
    end

    // The written bits follow the tile RAM, which a core reset leaves as it
    // is, so they take their power-up value from GSR and have no reset.
    // verilator lint_off PROCASSINIT
    logic [1:0] tile_written = 2'b00;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge core_clk) begin
        if (post_write) tile_written[post_address[12]] <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Navigation: assembled, held, then current from a beam 0 request
    // ------------------------------------------------------------------------

    logic [18:0][7:0] nav_bytes;
    logic [18:0][7:0] nav_held;
    logic [18:0][7:0] nav_current;
    logic             held_valid;
    logic             current_valid;
    logic             nav_received;
    logic             nav_done;
    logic             nav_fresh;
    logic [7:0]       nav_age;
    logic             start;

    assign nav_done = take && pl_opcode == OP_NAVIGATION && pl_last;

    always_ff @(posedge core_clk) begin
        if (core_rst) navigation_taken <= 1'b0;
        else          navigation_taken <= nav_done;
    end

    always_ff @(posedge core_clk) begin
        if (take && pl_opcode == OP_NAVIGATION && index < 8'd19)
            nav_bytes[index[4:0]] <= pl_data;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            held_valid    <= 1'b0;
            current_valid <= 1'b0;
            nav_received  <= 1'b0;
        end else begin
            if (nav_done) begin
                nav_held     <= nav_bytes;
                nav_held[18] <= pl_data;
                held_valid   <= 1'b1;
                nav_received <= 1'b1;
            end
            if (start && prior_beam == 3'd0 && held_valid) begin
                nav_current   <= nav_held;
                current_valid <= 1'b1;
            end
        end
    end

    // Message age in steps, saturating at 128 (stale)
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            nav_fresh <= 1'b0;
            nav_age   <= '0;
        end else if (start && prior_beam == 3'd0) begin
            nav_fresh <= nav_done;
            if (nav_fresh)
                nav_age <= '0;
            else if (held_valid && !nav_age[7])
                nav_age <= nav_age + 8'd1;
        end else if (nav_done) begin
            nav_fresh <= 1'b1;
        end
    end

    // ========================================================================
    // Tile RAM, eight blocks, tile in address bit 12
    // ========================================================================

    logic [12:0]      read_address;
    logic [11:0]      read_post [3];
    logic             read_enable;
    logic [7:0][17:0] block_data;
    logic [2:0]       block_pick [2];
    logic [17:0]      post_word;
    logic [17:0]      write_word;

    assign write_word = {^post_height[15:8], ^post_height[7:0], post_height};

    for (genvar k = 0; k < 8; k++) begin : g_block
        hist_ram u_ram (
            .clk           (core_clk),
            .read_enable   (read_enable && read_address[12:10] == 3'(k)),
            .read_address  (read_address[9:0]),
            .read_data     (block_data[k]),
            .write_enable  (post_write && post_address[12:10] == 3'(k)),
            .write_address (post_address[9:0]),
            .write_data    (write_word)
        );
    end

    always_ff @(posedge core_clk) begin
        block_pick[0] <= read_address[12:10];
        block_pick[1] <= block_pick[0];
        post_word     <= block_data[block_pick[1]];
        read_post[0]  <= read_address[11:0];
        read_post[1]  <= read_post[0];
        read_post[2]  <= read_post[1];
    end

    // ========================================================================
    // Prior
    // ========================================================================

    typedef enum logic [2:0] {IDLE, SETUP, READ, SCALE, OFFSET, MARGIN, ANSWER} prior_state_t;

    prior_state_t state;
    logic [2:0]   beam;
    logic [2:0]   issued;
    logic [2:0]   received;
    logic [2:0]   read_valid;
    logic [15:0]  highest;
    logic [15:0]  lowest;
    logic         parity_hit;
    logic [4:0]   step_count;
    logic [15:0]  margin;
    logic [23:0]  offset;
    logic [17:0]  scale;

    assign start = state == IDLE && prior_request && !core_rst;

    // Cell posts from the current message
    logic [15:0] altitude;
    logic        tile;
    logic [5:0]  row, col, row_next, col_next;
    logic [5:0]  read_row, read_col;
    logic [5:0]  cell_row, cell_col;
    logic        cell_tile;

    assign altitude = {nav_current[0], nav_current[1]};
    assign tile     = nav_current[2][0];
    assign row      = 6'(nav_current[3 + 2 * beam]);
    assign col      = 6'(nav_current[4 + 2 * beam]);
    assign row_next = (cell_row == 6'd63) ? cell_row : cell_row + 6'd1;
    assign col_next = (cell_col == 6'd63) ? cell_col : cell_col + 6'd1;
    assign read_row = issued[1] ? row_next : cell_row;
    assign read_col = issued[0] ? col_next : cell_col;

    assign read_enable  = state == READ && !issued[2];
    assign read_address = {cell_tile, read_row, read_col};

    // Cell registered in SETUP, to keep the message select off the RAM
    // address and enable paths
    always_ff @(posedge core_clk) begin
        if (state == SETUP) begin
            cell_row  <= row;
            cell_col  <= col;
            cell_tile <= tile;
        end
    end

    // Post check, three cycles after the read
    logic        word_parity_bad;
    logic [15:0] word_height;

    assign word_height     = post_word[15:0];
    assign word_parity_bad = (post_word[16] != ^post_word[7:0]) || (post_word[17] != ^post_word[15:8]);

    // Serial multiply of the height above ground by the beam scale
    logic [15:0] above_near, above_far;
    logic [33:0] product_near, product_far;
    logic [33:0] scale_shift;
    logic [24:0] time_near, time_far;
    logic [24:0] first_sum;
    logic [24:0] last_sum;

    // Settings of a step, taken with its first prior like the navigation
    // message, so that a write during a step cannot split its beams
    logic             first_prior;
    logic [15:0]      step_margin;
    logic [23:0]      step_offset;
    logic [7:0][17:0] step_scale;

    assign first_prior = prior_beam == 3'd0;

    always_ff @(posedge core_clk) begin
        if (start && first_prior) begin
            step_margin <= acq_margin;
            step_offset <= range_offset;
            step_scale  <= beam_scale;
        end
    end

    always_ff @(posedge core_clk) begin
        prior_valid <= 1'b0;

        if (core_rst) begin
            state      <= IDLE;
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[1:0], read_enable};

            case (state)
                IDLE: begin
                    if (start) begin
                        beam   <= prior_beam;
                        margin <= first_prior ? acq_margin : step_margin;
                        offset <= first_prior ? range_offset : step_offset;
                        scale  <= first_prior ? beam_scale[prior_beam] : step_scale[prior_beam];
                        state  <= SETUP;
                    end
                end

                SETUP: begin
                    issued     <= '0;
                    received   <= '0;
                    highest    <= '0;
                    lowest     <= '1;
                    parity_hit <= 1'b0;
                    if (current_valid) begin
                        state <= READ;
                    end else begin
                        prior_first <= '0;
                        prior_last  <= '0;
                        prior_bad   <= 1'b1;
                        prior_valid <= 1'b1;
                        state       <= IDLE;
                    end
                end

                READ: begin
                    if (!issued[2]) issued <= issued + 3'd1;
                    if (read_valid[2]) begin
                        received <= received + 3'd1;
                        if (word_height > highest) highest <= word_height;
                        if (word_height < lowest)  lowest  <= word_height;
                        if (word_parity_bad)       parity_hit <= 1'b1;
                    end
                    if (received == 3'd4) begin
                        above_near   <= (altitude > highest) ? altitude - highest : '0;
                        above_far    <= (altitude > lowest) ? altitude - lowest : '0;
                        product_near <= '0;
                        product_far  <= '0;
                        scale_shift  <= {16'd0, scale};
                        step_count   <= '0;
                        state        <= SCALE;
                    end
                end

                SCALE: begin
                    if (above_near[0]) product_near <= product_near + scale_shift;
                    if (above_far[0])  product_far  <= product_far + scale_shift;
                    above_near  <= above_near >> 1;
                    above_far   <= above_far >> 1;
                    scale_shift <= scale_shift << 1;
                    step_count  <= step_count + 5'd1;
                    if (step_count == 5'd15) state <= OFFSET;
                end

                OFFSET: begin
                    time_near <= {1'b0, offset} + {3'd0, product_near[33:12]};
                    time_far  <= {1'b0, offset} + {3'd0, product_far[33:12]};
                    state     <= MARGIN;
                end

                MARGIN: begin
                    first_sum <= ((time_near > TIME_MAX) ? TIME_MAX : time_near) - {9'd0, margin};
                    last_sum  <= ((time_far > TIME_MAX) ? TIME_MAX : time_far) + {9'd0, margin};
                    state     <= ANSWER;
                end

                default: begin
                    prior_first <= first_sum[24] ? '0 : first_sum[23:0];
                    prior_last  <= (last_sum > TIME_MAX) ? TIME_MAX[23:0] : last_sum[23:0];
                    prior_bad   <= parity_hit || !tile_written[cell_tile] || nav_age[7];
                    prior_valid <= 1'b1;
                    state       <= IDLE;
                end
            endcase
        end
    end

    assign busy = state != IDLE;

    // ========================================================================
    // Status
    // ========================================================================

    logic [15:0]      parity_count;
    logic [1:0]       send_again;
    logic [1:0][11:0] fault_post;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            parity_count <= '0;
            send_again   <= '0;
            fault_post   <= '0;
        end else begin
            if (post_write && post_address[11:0] == fault_post[post_address[12]])
                send_again[post_address[12]] <= 1'b0;
            if (state == READ && read_valid[2] && word_parity_bad)
                fault_post[cell_tile] <= read_post[2];
            if (state == ANSWER && parity_hit) begin
                send_again[cell_tile] <= 1'b1;
                if (parity_count != 16'hFFFF) parity_count <= parity_count + 16'd1;
            end
        end
    end

    assign terrain_status = {10'd0, nav_age[7], tile_written, send_again, nav_received, parity_count};
    assign terrain_fault  = {4'd0, fault_post[1], 4'd0, fault_post[0]};

endmodule
