// ----------------------------------------------------------------------------
// rx_gearbox.sv : 4-to-10 gearbox with bit slip and symbol skew
// ----------------------------------------------------------------------------

module rx_gearbox #(
    parameter int POSITION = 0
) (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0]      bits,
    input  logic            emit,
    input  logic            emit_late,
    input  logic            follow,
    input  logic [3:0]      slip,
    input  logic [1:0]      skew,
    output logic [9:0]      symbol,
    output logic [2:0][9:0] line,
    output logic [2:0]      idle,
    output logic [2:0]      idle_type,
    output logic [2:0][3:0] partial,
    output logic [3:0]      own_share
);

    // Check syndrome of a word, zero for a word with a good CRC before the
    // final XOR. It is linear, so each lane adds its own share.
    function automatic logic [3:0] syndrome(input logic [29:0] word);
        logic [3:0] crc;
        logic       feedback;
        crc = 4'h0;
        for (int i = 29; i >= 4; i--) begin
            feedback = crc[3] ^ word[i];
            crc      = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
        end
        return crc ^ word[3:0];
    endfunction

    logic [3:0]  bits_q;
    logic [8:0]  older;
    logic [3:0]  slipped;
    logic [11:0] history;
    logic [9:0]  symbol_0;
    logic [9:0]  symbol_1;
    logic [9:0]  symbol_2;

    // Slip delay
    // The slip delays the lane's bit stream before the history, so the cut
    // itself needs only the 0 or 2 bit offset of the gearbox. A new slip is
    // complete in the history three cycles after it is applied.
    logic [12:0] recent;

    assign recent  = {older, bits_q};
    assign slipped = recent[slip +: 4];

    // Bit history, newest in bit 0
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bits_q  <= '0;
            older   <= '0;
            history <= '0;
        end else begin
            bits_q  <= bits;
            older   <= {older[4:0], bits_q};
            history <= {history[7:0], slipped};
        end
    end

    // Symbol cut and skew line
    // The syndrome share of a symbol is found beside its cut, for both
    // offsets and chosen last, because the offset strobe serves every lane.
    // It enters the shares in the next cycle.
    logic [9:0] cut;
    logic [3:0] share_cut;

    assign cut = emit_late ? history[11:2] : history[9:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            symbol_0  <= '0;
            symbol_1  <= '0;
            symbol_2  <= '0;
            share_cut <= '0;
        end else if (emit) begin
            symbol_0  <= cut;
            symbol_1  <= symbol_0;
            symbol_2  <= symbol_1;
            share_cut <= emit_late ? syndrome(30'(history[11:2]) << (10 * (2 - POSITION)))
                                   : syndrome(30'(history[9:0]) << (10 * (2 - POSITION)));
        end
    end

    // The skew choice is registered, so the word check sees the skew of one
    // cycle before and records that one with the word.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            symbol <= '0;
        else
            case (skew)
                2'd0:    symbol <= symbol_0;
                2'd1:    symbol <= symbol_1;
                default: symbol <= symbol_2;
            endcase

    // The word check also reads the word at other skews from the skew line
    // itself. Words are judged two cycles after a cut and cuts are at least
    // two cycles apart, so the line still holds the symbols of the word.
    assign line = {symbol_2, symbol_1, symbol_0};

    // Syndrome shares and IDLE flags, one cycle behind the symbols
    localparam logic [29:0] IDLE_WORD   = 30'h139F715;
    localparam logic [9:0]  IDLE_SYMBOL = IDLE_WORD[10 * (2 - POSITION) +: 10];

    logic [2:0][3:0] partial_next;

    assign partial_next = follow ? {partial[1:0], share_cut} : partial;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            partial   <= '0;
            idle      <= '0;
            idle_type <= '0;
        end else if (follow) begin
            partial   <= partial_next;
            idle      <= {idle[1:0], symbol_0 == IDLE_SYMBOL};
            idle_type <= {idle_type[1:0], symbol_0[9:8] == 2'b00};
        end
    end

    // The share at the skew in use is registered beside the symbol, so the
    // word check judges the word with its own skews from three registers.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            own_share <= '0;
        else
            case (skew)
                2'd0:    own_share <= partial_next[0];
                2'd1:    own_share <= partial_next[1];
                default: own_share <= partial_next[2];
            endcase

endmodule
