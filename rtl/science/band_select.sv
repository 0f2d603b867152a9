// ----------------------------------------------------------------------------
// band_select.sv : band selector and tag packet assembly of one beam
// ----------------------------------------------------------------------------

module band_select (
    input  logic         core_clk,
    input  logic         core_rst,

    input  logic         sci_tag,
    input  logic         sci_marker,
    input  logic         sci_open,
    input  logic         sci_close,
    input  logic         sci_fault,
    input  logic [23:0]  sci_payload,
    input  logic [23:0]  sci_sum_start,
    input  logic [23:0]  sci_win_start,
    input  logic         sci_win_mode,

    input  logic [19:0]  band_half_width,
    input  logic         band_enable,

    output logic         desc_valid,
    output logic [39:0]  desc_data,
    input  logic         desc_pop,

    output logic         tag_valid,
    output logic [31:0]  tag_data,
    input  logic         tag_pop,

    output logic [31:0]  tag_drops
);

    localparam logic [24:0] CENTRE_LOCKED  = 25'd16384;
    localparam logic [24:0] CENTRE_ACQUIRE = 25'd327680;
    localparam logic [7:0]  PACKET_TAGS    = 8'd255;
    localparam logic [6:0]  DROPS_MAX      = 7'd127;

    // ------------------------------------------------------------------------
    // A, input registers
    // ------------------------------------------------------------------------

    logic        a_tag, a_marker, a_open, a_close;
    logic        a_fault;
    logic [23:0] a_payload, a_sum_start, a_win_start;
    logic        a_win_mode;
    logic [19:0] a_half_width;
    logic        a_enable;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            a_tag    <= 1'b0;
            a_marker <= 1'b0;
            a_open   <= 1'b0;
            a_close  <= 1'b0;
        end else begin
            a_tag    <= sci_tag;
            a_marker <= sci_marker;
            a_open   <= sci_open;
            a_close  <= sci_close;
        end
        a_fault      <= sci_fault;
        a_payload    <= sci_payload;
        a_sum_start  <= sci_sum_start;
        a_win_start  <= sci_win_start;
        a_win_mode   <= sci_win_mode;
        a_half_width <= band_half_width;
        a_enable     <= band_enable;
    end

    // ------------------------------------------------------------------------
    // Band of the sum
    // ------------------------------------------------------------------------

    // The settings are copied at the opening, and the limits follow a cycle
    // later. A tag is at B no earlier than two cycles after its opening is at
    // A, so it always meets the limits of its own sum.
    logic [24:0] centre;
    logic [19:0] half_width;
    logic        enable;
    logic [23:0] sum_start;
    logic [25:0] band_low;
    logic [20:0] band_span;
    logic        band_on;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            centre     <= '0;
            half_width <= '0;
            enable     <= 1'b0;
            sum_start  <= '0;
            band_low   <= '0;
            band_span  <= '0;
            band_on    <= 1'b0;
        end else begin
            if (a_open) begin
                centre     <= {1'b0, a_win_start} + (a_win_mode ? CENTRE_LOCKED : CENTRE_ACQUIRE);
                half_width <= a_half_width;
                enable     <= a_enable;
                sum_start  <= a_sum_start;
            end
            band_low  <= {1'b0, centre} - {6'd0, half_width};
            band_span <= {half_width, 1'b0};
            band_on   <= enable;
        end
    end

    // ------------------------------------------------------------------------
    // Link fault of the sum
    // ------------------------------------------------------------------------

    // A fault that arrives with an opening MARKER, and a close without an
    // opening (loss of lock or clock), belong to the sum that closes there,
    // so the state is cleared after that event has carried it on to B.
    logic sum_fault;
    logic a_failed;

    assign a_failed = (a_fault && (a_tag || a_marker)) || (a_close && !a_open);

    always_ff @(posedge core_clk) begin
        if (core_rst)
            sum_fault <= 1'b0;
        else
            sum_fault <= !a_open && (sum_fault || a_failed);
    end

    // ------------------------------------------------------------------------
    // B, distance from the band edge and shot step
    // ------------------------------------------------------------------------

    logic        b_tag, b_marker, b_close, b_fault;
    logic [23:0] b_payload;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            b_tag    <= 1'b0;
            b_marker <= 1'b0;
            b_close  <= 1'b0;
            b_fault  <= 1'b0;
        end else begin
            b_tag    <= a_tag;
            b_marker <= a_marker;
            b_close  <= a_close;
            b_fault  <= sum_fault || a_failed;
        end
        b_payload <= a_payload;
    end

    logic        c_tag, c_marker, c_close, c_fault;
    logic [23:0] c_time;
    logic [25:0] c_distance;
    logic [20:0] c_span;
    logic [11:0] c_step;
    logic [23:0] c_base;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            c_tag    <= 1'b0;
            c_marker <= 1'b0;
            c_close  <= 1'b0;
            c_fault  <= 1'b0;
        end else begin
            c_tag    <= b_tag && band_on;
            c_marker <= b_marker;
            c_close  <= b_close;
            c_fault  <= b_fault;
        end
        c_time     <= b_payload;
        c_distance <= {2'b00, b_payload} - band_low;
        c_span     <= band_span;
        c_step     <= b_payload[23:12] - sum_start[11:0];
        c_base     <= sum_start;
    end

    // ------------------------------------------------------------------------
    // C, band test and shot number
    // ------------------------------------------------------------------------

    logic        d_select, d_marker, d_close, d_fault;
    logic [23:0] d_time;
    logic [23:0] d_shot;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            d_select <= 1'b0;
            d_marker <= 1'b0;
            d_close  <= 1'b0;
            d_fault  <= 1'b0;
        end else begin
            d_select <= c_tag && !c_distance[25] && c_distance[24:0] < {4'd0, c_span};
            d_marker <= c_marker;
            d_close  <= c_close;
            d_fault  <= c_fault;
        end
        d_time <= c_time;
        d_shot <= c_base + {12'd0, c_step};
    end

    // ------------------------------------------------------------------------
    // D, shot distance from the packet's first shot
    // ------------------------------------------------------------------------

    logic        packet_open;
    logic [23:0] first_shot;
    logic [23:0] shot;
    logic [23:0] first_next;

    // A tag at E that opens a packet sets its first shot in this cycle, so
    // the distance of the event behind it is taken against that value.
    logic        e_select;
    assign first_next = (e_select && !packet_open) ? shot : first_shot;

    logic        e_marker, e_close, e_fault;
    logic [23:0] e_time;
    logic [23:0] e_shot;
    logic [23:0] e_distance;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            e_select <= 1'b0;
            e_marker <= 1'b0;
            e_close  <= 1'b0;
            e_fault  <= 1'b0;
        end else begin
            e_select <= d_select;
            e_marker <= d_marker;
            e_close  <= d_close;
            e_fault  <= d_fault;
        end
        e_time     <= d_time;
        e_shot     <= d_shot;
        e_distance <= d_shot - first_next;
    end

    // ------------------------------------------------------------------------
    // E, packet boundaries
    // ------------------------------------------------------------------------

    logic [7:0]  shot_offset;
    logic [7:0]  selected;
    logic [7:0]  kept;
    logic [6:0]  dropped;

    logic        fifo_full;
    logic        desc_full;
    logic        overflow;
    logic        first_kept;
    logic        room;
    logic        write_tag;
    logic        drop_tag;
    logic        last_tag;
    logic        any_kept;
    logic [7:0]  kept_now;
    logic [6:0]  dropped_now;
    logic [23:0] first_now;
    logic        close_packet;
    logic        write_desc;

    assign overflow   = e_marker && packet_open && e_distance[23:8] != 16'd0;
    assign first_kept = !packet_open || kept == 8'd0;
    assign room       = !fifo_full && !(first_kept && desc_full);
    assign write_tag  = e_select && room;
    assign drop_tag   = e_select && !room;
    assign last_tag   = e_select && packet_open && selected == PACKET_TAGS - 8'd1;

    assign any_kept     = (packet_open && kept != 8'd0) || write_tag;
    assign kept_now     = (packet_open ? kept : 8'd0) + {7'd0, write_tag};
    assign dropped_now  = (drop_tag && dropped != DROPS_MAX) ? dropped + 7'd1 : dropped;
    assign first_now    = packet_open ? first_shot : shot;

    assign close_packet = (packet_open && (e_close || overflow)) || last_tag;
    assign write_desc   = close_packet && any_kept;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            packet_open <= 1'b0;
            first_shot  <= '0;
            shot        <= '0;
            shot_offset <= '0;
            selected    <= '0;
            kept        <= '0;
            dropped     <= '0;
        end else begin
            if (e_marker) begin
                shot        <= e_shot;
                shot_offset <= e_distance[7:0];
            end

            if (close_packet) begin
                packet_open <= 1'b0;
            end else if (e_select) begin
                packet_open <= 1'b1;
                selected    <= packet_open ? selected + 8'd1 : 8'd1;
                kept        <= kept_now;
                if (!packet_open) begin
                    first_shot  <= shot;
                    shot_offset <= 8'd0;
                end
            end

            dropped <= write_desc ? 7'd0 : dropped_now;
        end
    end

    // ------------------------------------------------------------------------
    // Drop count
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (core_rst)
            tag_drops <= '0;
        else if (drop_tag && tag_drops != 32'hFFFF_FFFF)
            tag_drops <= tag_drops + 32'd1;
    end

    // ------------------------------------------------------------------------
    // Tag words
    // ------------------------------------------------------------------------

    sync_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) tags (
        .clk       (core_clk),
        .rst       (core_rst),
        .push      (write_tag),
        .push_data ({packet_open ? shot_offset : 8'd0, e_time}),
        .full      (fifo_full),
        .commit    (1'b1),
        .rollback  (1'b0),
        .out_valid (tag_valid),
        .out_data  (tag_data),
        .pop       (tag_pop)
    );

    // ------------------------------------------------------------------------
    // Packet descriptors
    // ------------------------------------------------------------------------

    // A descriptor is written after the last tag word of its packet, so the
    // packer finds every word of a described packet in the FIFO. Space for it
    // is checked with the first tag kept, so the write never meets a full
    // queue. The link fault mark is that of the event closing the packet.
    logic [39:0] desc_memory [16];
    logic [3:0]  desc_head;
    logic [3:0]  desc_tail;
    logic [4:0]  desc_count;
    logic        desc_take;

    assign desc_take  = desc_pop && desc_valid;
    assign desc_data  = desc_memory[desc_head];

    always_ff @(posedge core_clk) begin
        if (write_desc) desc_memory[desc_tail] <= {first_now, e_fault, dropped_now, kept_now};
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            desc_head  <= '0;
            desc_tail  <= '0;
            desc_count <= '0;
            desc_valid <= 1'b0;
            desc_full  <= 1'b0;
        end else begin
            if (write_desc) desc_tail <= desc_tail + 4'd1;
            if (desc_take)  desc_head <= desc_head + 4'd1;
            case ({write_desc, desc_take})
                2'b10:   desc_count <= desc_count + 5'd1;
                2'b01:   desc_count <= desc_count - 5'd1;
                default: ;
            endcase

            // count != 0 and count == 16 one cycle ahead, one gate after
            // write_desc, because the packer's round robin reads desc_valid
            // from the top of the die and the intake decode reads desc_full
            desc_valid <= write_desc || (desc_valid && !(desc_take && desc_count == 5'd1));
            desc_full  <= (desc_full && write_desc == desc_take)
                       || (write_desc && !desc_take && desc_count == 5'd15);
        end
    end

endmodule
