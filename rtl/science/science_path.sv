// ----------------------------------------------------------------------------
// science_path.sv : eight band selectors and the tag packer
// ----------------------------------------------------------------------------

module science_path (
    input  logic              core_clk,
    input  logic              core_rst,
    input  logic [1:0]        side_rst,

    input  logic [7:0]        sci_tag,
    input  logic [7:0]        sci_marker,
    input  logic [7:0]        sci_open,
    input  logic [7:0]        sci_close,
    input  logic [7:0]        sci_fault,
    input  logic [191:0]      sci_payload,
    input  logic [191:0]      sci_sum_start,
    input  logic [191:0]      sci_win_start,
    input  logic [7:0]        sci_win_mode,

    input  logic [19:0]       band_half_width,
    input  logic [7:0]        band_enable,

    output logic              tg_valid,
    input  logic              tg_ready,
    output logic [31:0]       tg_data,
    output logic              tg_last,
    output logic [11:0]       tg_length,
    output logic [2:0]        tg_beam,

    output logic [7:0][31:0]  tag_drops
);

    logic [7:0]        desc_valid;
    logic [7:0][39:0]  desc_data;
    logic [7:0]        desc_pop;
    logic [7:0]        tag_valid;
    logic [7:0][31:0]  tag_data;
    logic [7:0]        tag_pop;

    for (genvar b = 0; b < 8; b++) begin : g_beam
        band_select select (
            .core_clk        (core_clk),
            .core_rst        (side_rst[b / 4]),
            .sci_tag         (sci_tag[b]),
            .sci_marker      (sci_marker[b]),
            .sci_open        (sci_open[b]),
            .sci_close       (sci_close[b]),
            .sci_fault       (sci_fault[b]),
            .sci_payload     (sci_payload[24*b +: 24]),
            .sci_sum_start   (sci_sum_start[24*b +: 24]),
            .sci_win_start   (sci_win_start[24*b +: 24]),
            .sci_win_mode    (sci_win_mode[b]),
            .band_half_width (band_half_width),
            .band_enable     (band_enable[b]),
            .desc_valid      (desc_valid[b]),
            .desc_data       (desc_data[b]),
            .desc_pop        (desc_pop[b]),
            .tag_valid       (tag_valid[b]),
            .tag_data        (tag_data[b]),
            .tag_pop         (tag_pop[b]),
            .tag_drops       (tag_drops[b])
        );
    end

    tag_packer packer (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .desc_pop   (desc_pop),
        .tag_valid  (tag_valid),
        .tag_data   (tag_data),
        .tag_pop    (tag_pop),
        .tg_valid   (tg_valid),
        .tg_ready   (tg_ready),
        .tg_data    (tg_data),
        .tg_last    (tg_last),
        .tg_length  (tg_length),
        .tg_beam    (tg_beam)
    );

endmodule
