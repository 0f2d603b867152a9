// ----------------------------------------------------------------------------
// tag_packer.sv : eight beam FIFOs into one tag packet stream
// ----------------------------------------------------------------------------

module tag_packer (
    input  logic              core_clk,
    input  logic              core_rst,

    input  logic [7:0]        desc_valid,
    input  logic [7:0][39:0]  desc_data,
    output logic [7:0]        desc_pop,

    input  logic [7:0]        tag_valid,
    input  logic [7:0][31:0]  tag_data,
    output logic [7:0]        tag_pop,

    output logic              tg_valid,
    input  logic              tg_ready,
    output logic [31:0]       tg_data,
    output logic              tg_last,
    output logic [11:0]       tg_length,
    output logic [2:0]        tg_beam
);

    typedef enum logic [1:0] {PICK, TAKE, HEAD, BODY} state_t;

    state_t      state;
    logic [2:0]  beam;
    logic [7:0]  beam_select;
    logic [7:0]  take_select;
    logic [7:0]  body_select;
    logic [2:0]  last_beam;
    logic [23:0] first_shot;
    logic        link_fault;
    logic [6:0]  dropped;
    logic [7:0]  left;
    logic        load;
    logic        load_tag;
    logic [39:0] descriptor;
    logic [31:0] tag_word;

    // ------------------------------------------------------------------------
    // Beam choice
    // ------------------------------------------------------------------------

    // Round robin from the beam after the one served last.
    logic [2:0] next_beam;
    logic       any_waiting;

    always_comb begin
        next_beam   = last_beam;
        any_waiting = 1'b0;
        for (int step = 8; step >= 1; step--) begin
            if (desc_valid[3'(last_beam + 3'(step))]) begin
                next_beam   = last_beam + 3'(step);
                any_waiting = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word sources
    // ------------------------------------------------------------------------

    assign descriptor = desc_data[beam];
    assign tag_word   = tag_data[beam];
    assign load       = !tg_valid || tg_ready;
    assign load_tag   = load && |(tag_valid & body_select);

    // Each beam's pop sees only its own FIFO's valid. take_select and
    // body_select are beam_select held in TAKE and BODY, so a pop never waits
    // on another beam's FIFO across the die.
    assign desc_pop = take_select;
    assign tag_pop  = load ? (tag_valid & body_select) : 8'd0;

    // ------------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            state       <= PICK;
            beam        <= '0;
            beam_select <= '0;
            take_select <= '0;
            body_select <= '0;
            last_beam   <= 3'd7;
            first_shot  <= '0;
            link_fault  <= 1'b0;
            dropped     <= '0;
            left        <= '0;
        end else begin
            case (state)
                PICK: begin
                    if (any_waiting) begin
                        beam        <= next_beam;
                        beam_select <= 8'd1 << next_beam;
                        take_select <= 8'd1 << next_beam;
                        last_beam   <= next_beam;
                        state       <= TAKE;
                    end
                end
                TAKE: begin
                    first_shot  <= descriptor[39:16];
                    link_fault  <= descriptor[15];
                    dropped     <= descriptor[14:8];
                    left        <= descriptor[7:0];
                    take_select <= '0;
                    state       <= HEAD;
                end
                HEAD: begin
                    if (load) begin
                        body_select <= beam_select;
                        state       <= BODY;
                    end
                end
                default: begin
                    if (load_tag) begin
                        left <= left - 8'd1;
                        if (left == 8'd1) begin
                            body_select <= '0;
                            state       <= PICK;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The length and beam change with the first word of the next packet, so
    // they hold while the last word of a packet waits.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tg_valid  <= 1'b0;
            tg_data   <= '0;
            tg_last   <= 1'b0;
            tg_length <= '0;
            tg_beam   <= '0;
        end else if (state == HEAD && load) begin
            tg_valid  <= 1'b1;
            tg_data   <= {link_fault, dropped, first_shot};
            tg_last   <= 1'b0;
            tg_length <= {4'd0, left} + 12'd1;
            tg_beam   <= beam;
        end else if (load_tag) begin
            tg_valid <= 1'b1;
            tg_data  <= tag_word;
            tg_last  <= left == 8'd1;
        end else if (tg_ready) begin
            tg_valid <= 1'b0;
        end
    end

endmodule
