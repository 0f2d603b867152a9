// ----------------------------------------------------------------------------
// tb_rate_monitor.sv : science lane rate over a measurement interval
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_rate_monitor #(
  parameter real SAMPLE_NS = 2.5,
  parameter real BIN_NS    = 10000.0,
  parameter int  LINE_BINS = 100
) (
  input  logic        enable,
  input  logic        dhb_clk,
  input  logic [1:0]  lanes,
  input  logic        sdram_clk,
  input  logic [24:0] ring_fill,
  input  logic [31:0] ring_dropped,
  input  logic [255:0] tag_drops
);

  localparam bit [31:0] SYNC_WORD = 32'h1ACFFC1D;

  real from_ns = 0.0;
  real to_ns   = 0.0;
  real from_us = 1000.0;
  real to_us   = 11000.0;

  initial begin
    void'($value$plusargs("rate_from_us=%f", from_us));
    void'($value$plusargs("rate_to_us=%f", to_us));
  end

  // ==========================================================================
  // Lane words
  // ==========================================================================
  // The lanes are sampled as the DHB receiver samples them. Words are found
  // from the first sync word on, and after that on its word boundaries.
  logic       rise_lane0;
  logic       rise_lane1;
  bit [31:0]  shifter = '0;
  int         bits_in = 0;
  bit         aligned = 1'b0;
  real        word_ns = 0.0;

  always @(posedge dhb_clk) begin
    #(SAMPLE_NS);
    rise_lane0 = lanes[0];
    rise_lane1 = lanes[1];
  end

  always @(negedge dhb_clk) begin
    #(SAMPLE_NS);
    if (enable) begin
      if (bits_in == 0)
        word_ns = $realtime;
      shifter = {shifter[27:0], rise_lane0 === 1'b1, lanes[0] === 1'b1, rise_lane1 === 1'b1,
                 lanes[1] === 1'b1};
      bits_in += 4;
      if (!aligned) begin
        if (shifter == SYNC_WORD) begin
          aligned = 1'b1;
          take_word(SYNC_WORD, $realtime - 70.0);
          bits_in = 0;
        end
      end else if (bits_in == 32) begin
        take_word(shifter, word_ns);
        bits_in = 0;
      end
    end
  end

  // ==========================================================================
  // Packets and counts
  // ==========================================================================
  // Every word from a sync word to the CRC counts, the sync word included.
  // A word counts in the interval when its first bit does.
  localparam int TYPES = 5;

  typedef enum {HUNT, HEADER, BODY} state_t;

  state_t  state = HUNT;
  int      words_left = 0;
  int      packet_type = 0;
  longint  interval_bits [TYPES];
  int      interval_packets [TYPES];
  int      unframed = 0;
  real     first_word_ns = -1.0;
  real     last_word_ns = 0.0;
  real     sync_ns = 0.0;

  longint  bin_bits [];

  function automatic void count(real t_ns);
    int bin;
    if (t_ns >= from_ns && t_ns < to_ns) begin
      interval_bits[packet_type] += 32;
      bin = $rtoi((t_ns - from_ns) / BIN_NS);
      if (bin < $size(bin_bits))
        bin_bits[bin] += 32;
      if (first_word_ns < 0.0)
        first_word_ns = t_ns;
      last_word_ns = t_ns;
    end
  endfunction

  function automatic void take_word(bit [31:0] value, real t_ns);
    case (state)
      HUNT:
        if (value == SYNC_WORD) begin
          sync_ns = t_ns;
          state = HEADER;
        end else if (value != 32'h0) begin
          unframed++;
        end
      HEADER:
        if (value[31:24] == 8'hA5 && value[23:20] >= 1 && value[23:20] < TYPES && value[15:0] >= 2) begin
          packet_type = int'(value[23:20]);
          words_left = int'(value[15:0]);
          if (t_ns >= from_ns && t_ns < to_ns)
            interval_packets[packet_type]++;
          count(sync_ns);
          count(t_ns);
          state = BODY;
        end else begin
          unframed++;
          state = HUNT;
        end
      BODY: begin
        count(t_ns);
        words_left--;
        if (words_left == 0)
          state = HUNT;
      end
    endcase
  endfunction

  // ==========================================================================
  // Ring fill and drops
  // ==========================================================================
  int unsigned peak_fill = 0;
  real         peak_fill_ns = 0.0;

  always @(posedge sdram_clk)
    if (enable && int'(ring_fill) > int'(peak_fill)) begin
      peak_fill    = ring_fill;
      peak_fill_ns = $realtime;
    end

  // ==========================================================================
  // Figures
  // ==========================================================================
  // Each line of bins and the totals are printed 2 us after the end of their
  // time, because a word is counted only once its last bit has arrived. The
  // lines come out during the run, since a failing case ends on $fatal,
  // which runs no final block.
  initial begin
    real    seconds;
    longint bits;
    longint drops;
    int     bin_count;
    wait (enable === 1'b1);
    wait (tb_top.u_front_left.link_start_ns > 0.0);
    from_ns = tb_top.u_front_left.link_start_ns + from_us * 1000.0;
    to_ns   = tb_top.u_front_left.link_start_ns + to_us * 1000.0;
    bin_count = int'($ceil((to_ns - from_ns) / BIN_NS - 1.0e-6));
    bin_bits = new[bin_count];
    $display("RATE bins %0d of %0.3f us from %0.3f us after the link start", bin_count,
             BIN_NS / 1000.0, from_us);

    for (int first = 0; first < bin_count; first += LINE_BINS) begin
      string text;
      int    last;
      last = (first + LINE_BINS < bin_count) ? first + LINE_BINS : bin_count;
      #(from_ns + real'(last) * BIN_NS + 2000.0 - $realtime);
      text = "";
      for (int b = first; b < last; b++)
        text = {text, $sformatf(" %0d", bin_bits[b])};
      $display("RATE bin %0d%s", first, text);
    end

    bits = 0;
    for (int t = 0; t < TYPES; t++)
      bits += interval_bits[t];
    drops = 0;
    for (int b = 0; b < 8; b++)
      drops += longint'(tag_drops[32 * b +: 32]);
    seconds = (to_ns - from_ns) * 1.0e-9;
    $display("RATE interval %0.1f to %0.1f us after the link start, packet words seen %0.3f to %0.3f us",
             from_us, to_us, (first_word_ns - from_ns) / 1000.0 + from_us,
             (last_word_ns - from_ns) / 1000.0 + from_us);
    $display("RATE total %0.3f Mb/s, %0d bits", real'(bits) / seconds * 1.0e-6, bits);
    $display("RATE tags %0.3f Mb/s in %0d packets", real'(interval_bits[2]) / seconds * 1.0e-6,
             interval_packets[2]);
    $display("RATE records %0.3f Mb/s in %0d packets, %0d bits", real'(interval_bits[1]) / seconds * 1.0e-6,
             interval_packets[1], interval_bits[1]);
    $display("RATE dumps %0.3f Mb/s in %0d packets", real'(interval_bits[3]) / seconds * 1.0e-6,
             interval_packets[3]);
    $display("RATE housekeeping %0.3f Mb/s in %0d packets", real'(interval_bits[4]) / seconds * 1.0e-6,
             interval_packets[4]);
    $display("RATE unframed words %0d", unframed);
    $display("RATE peak ring fill %0d words at %0.1f us after the link start",
             peak_fill, (peak_fill_ns - tb_top.u_front_left.link_start_ns) / 1000.0);
    $display("RATE RING_DROPPED %0d, tag drops %0d", ring_dropped, drops);
  end

endmodule

bind tb_top tb_rate_monitor u_rate (
  .enable        (monitors_on),
  .dhb_clk       (dhb_clk_p),
  .lanes         (sci_data_p),
  .sdram_clk     (dut.u_ring.sdram_clk),
  .ring_fill     (dut.u_ring.fill),
  .ring_dropped  (dut.ring_dropped),
  .tag_drops     (dut.tag_drops)
);
