// ----------------------------------------------------------------------------
// tb_readout_monitor.sv : histogram readout against the model's sums
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_readout_monitor #(
  parameter int SIDE = 0
) (
  input  logic        enable,
  input  int          reset_epoch,
  input  logic        core_clk,
  input  logic        ro_valid,
  input  logic        ro_ready,
  input  logic        ro_status,
  input  logic [11:0] ro_index,
  input  logic [2:0]  ro_beam,
  input  logic [31:0] ro_data,
  input  logic        ro_last
);

  import tb_pkg::*;

  localparam int EXACT  = 0;
  localparam int BAD    = 1;
  localparam int EITHER = 2;
  localparam int WHOLE   = 0;
  localparam int CUT     = 1;
  localparam int DROPPED = 2;
  localparam int MESSAGE_LIMIT = 25;

  int passes   = 0;
  int failures = 0;
  int messages = 0;
  int unlisted_bad = 0;
  int either_absent = 0;
  int sums_cut = 0;
  int dropped_absent = 0;

  function automatic void fail(string text);
    failures++;
    if (messages < MESSAGE_LIMIT)
      $display("FAIL readout %s: %s", SIDE ? "right" : "left", text);
    else if (messages == MESSAGE_LIMIT)
      $display("FAIL readout %s: further messages suppressed", SIDE ? "right" : "left");
    messages++;
  endfunction

  // ==========================================================================
  // Expected sums of this side
  // ==========================================================================
  int          sum_count = 0;
  int          sums_in_file = 0;
  int          sum_beam   [MAX_SUMS];
  int          sum_expect [MAX_SUMS];
  int          sum_readout [MAX_SUMS];
  bit [31:0]   sum_status [MAX_SUMS][STATUS_WORDS];
  bit [15:0]   sum_counts [MAX_SUMS][BINS];
  bit          sum_seen   [MAX_SUMS];
  bit          loaded = 1'b0;

  task automatic load(input string case_dir);
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;
    int    current;
    bit    open;
    path = {case_dir, "/sums.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    current     = -1;
    open        = 1'b0;
    while ($fgets(line, fd) > 0) begin
      int n;
      line_number++;
      n = split(chomp(line), fields);
      // a ninth field names a readout that the model cuts short or drops
      if ((n == 8 || n == 9) && fields[0] == "SUM" && !open) begin
        int beam;
        bit [31:0] value;
        bit ok;
        ok = parse_decimal(fields[1], beam) && beam < 8;
        for (int w = 0; w < STATUS_WORDS; w++)
          ok = ok && parse_hex(fields[3 + w], 8, value);
        ok = ok && (n == 8 || fields[8] == "cut" || fields[8] == "dropped");
        if (!ok || !(fields[2] == "exact" || fields[2] == "bad" || fields[2] == "either")) begin
          fail($sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
          break;
        end
        open = 1'b1;
        sums_in_file++;
        current = -1;
        if (beam / 4 == SIDE) begin
          if (sum_count == MAX_SUMS) begin
            fail("more sums than the testbench holds");
            break;
          end
          current = sum_count++;
          sum_beam[current]   = beam;
          sum_expect[current] = (fields[2] == "exact") ? EXACT : (fields[2] == "bad") ? BAD : EITHER;
          sum_readout[current] = (n == 8) ? WHOLE : (fields[8] == "cut") ? CUT : DROPPED;
          sum_seen[current]   = 1'b0;
          for (int w = 0; w < STATUS_WORDS; w++) begin
            void'(parse_hex(fields[3 + w], 8, value));
            sum_status[current][w] = value;
          end
          for (int b = 0; b < BINS; b++)
            sum_counts[current][b] = '0;
        end
      end else if (n == 2 && open) begin
        int bin;
        int count;
        if (!parse_decimal(fields[0], bin) || !parse_decimal(fields[1], count)
            || bin >= BINS || count == 0 || count > 65535) begin
          fail($sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
          break;
        end
        if (current >= 0)
          sum_counts[current][bin] = 16'(count);
      end else if (n == 1 && fields[0] == "END" && open) begin
        open = 1'b0;
      end else begin
        fail($sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
        break;
      end
    end
    $fclose(fd);

    if (open)
      fail($sformatf("%s ends inside a sum", path));
    if (sums_in_file == 0)
      fail($sformatf("%s lists no sums", path));
    loaded = (failures == 0);
  endtask

  // ==========================================================================
  // Stream capture
  // ==========================================================================
  bit [31:0] status [STATUS_WORDS];
  bit [15:0] counts [BINS];
  int        next_status = 0;
  int        next_bin    = -1;
  int        beam_now    = -1;
  int        epoch_now   = 0;
  int        sums_read   = 0;
  int        x_seen      = 0;

  function automatic void restart();
    next_status = 0;
    next_bin    = -1;
    beam_now    = -1;
  endfunction

  always @(posedge core_clk) begin
    if (enable) begin
      if ($isunknown({ro_valid, ro_ready}) || (ro_valid && $isunknown({ro_status, ro_index, ro_beam, ro_data, ro_last}))) begin
        if (x_seen == 0)
          fail($sformatf("X on the readout stream at %0t", $time));
        x_seen++;
      end else if (ro_valid && ro_ready) begin
        take(ro_status, int'(ro_index), int'(ro_beam), ro_data, ro_last);
      end
    end
  end

  function automatic void take(bit is_status, int index, int beam, bit [31:0] data, bit last);
    // A core reset cuts a readout short, and the rest is never sent. A sum
    // opening on the bank cuts it short too, which the model lists.
    if (is_status && index == 0 && (next_status != 0 || next_bin >= 0)) begin
      if (epoch_now == reset_epoch)
        judge_cut();
      restart();
    end
    if (is_status && index == 0)
      epoch_now = reset_epoch;

    if (beam / 4 != SIDE) begin
      fail($sformatf("beam %0d on this side's readout", beam));
      restart();
      return;
    end
    if (beam_now >= 0 && beam != beam_now) begin
      fail($sformatf("beam changes from %0d to %0d inside a sum", beam_now, beam));
      restart();
      return;
    end

    if (is_status) begin
      if (index != next_status || next_bin >= 0) begin
        fail($sformatf("status word %0d out of order", index));
        restart();
        return;
      end
      status[index] = data;
      beam_now      = beam;
      next_status++;
      if (next_status == STATUS_WORDS)
        next_bin = 0;
    end else begin
      if (next_bin != index) begin
        fail($sformatf("bin %0d of beam %0d out of order, expected %0d", index, beam, next_bin));
        restart();
        return;
      end
      counts[index] = data[15:0];
      if (last != (index == BINS - 1)) begin
        fail($sformatf("ro_last %0d at bin %0d", last, index));
        restart();
        return;
      end
      next_bin++;
      if (last) begin
        judge();
        restart();
      end
    end
  endfunction

  // ==========================================================================
  // Judgement of one sum
  // ==========================================================================
  function automatic string describe(int beam, bit [31:0] words[STATUS_WORDS]);
    return $sformatf("beam %0d first shot %0d shots %0d flags %03h",
                     beam, words[0][31:8], words[0][7:0], words[2][15:0]);
  endfunction

  // An exact sum can have Good clear (the first sum after a core reset), so
  // every sum is first paired by all five status words.
  function automatic void judge();
    bit good;
    int match;
    good = status[2][0];
    sums_read++;

    if (!loaded) begin
      fail($sformatf("sum read out with no expectations: %s", describe(beam_now, status)));
      return;
    end

    match = -1;
    for (int s = 0; s < sum_count && match < 0; s++)
      if (!sum_seen[s] && sum_beam[s] == beam_now && sum_status[s] == status)
        match = s;

    if (match >= 0 && sum_readout[match] != WHOLE) begin
      sum_seen[match] = 1'b1;
      fail($sformatf("%s read out whole, the model %s it", describe(beam_now, status),
                     sum_readout[match] == CUT ? "cuts" : "drops"));
      return;
    end

    if (match >= 0) begin
      sum_seen[match] = 1'b1;
      if (sum_expect[match] == BAD) begin
        if (good)
          fail($sformatf("bad sum reported good: %s", describe(beam_now, status)));
        else
          passes++;
      end else if (sum_expect[match] == EITHER && !good) begin
        passes++;
      end else begin
        compare_counts(match);
      end
      return;
    end

    // otherwise paired by beam and first shot
    for (int s = 0; s < sum_count && match < 0; s++)
      if (!sum_seen[s] && sum_beam[s] == beam_now && sum_status[s][0][31:8] == status[0][31:8])
        match = s;

    if (match < 0) begin
      if (good) begin
        fail($sformatf("good sum not listed by the model: %s", describe(beam_now, status)));
      end else begin
        unlisted_bad++;
        $display("NOTE readout: bad sum not listed by the model: %s", describe(beam_now, status));
      end
      return;
    end

    sum_seen[match] = 1'b1;
    if (sum_readout[match] != WHOLE) begin
      fail($sformatf("%s read out whole, the model %s it", describe(beam_now, status),
                     sum_readout[match] == CUT ? "cuts" : "drops"));
      return;
    end
    if (sum_expect[match] == EXACT || good) begin
      for (int w = 0; w < STATUS_WORDS; w++)
        if (sum_status[match][w] != status[w]) begin
          fail($sformatf("%s sum %s: status word %0d is %08h, model %08h",
                         sum_expect[match] == EXACT ? "exact" : good ? "good" : "bad",
                         describe(beam_now, status), w, status[w], sum_status[match][w]));
          return;
        end
    end
    passes++;
  endfunction

  // A histogram that ends without ro_last, the next word being a status
  // word 0, is paired with a listed cut sum by beam and status word 0, and
  // every word it presented is compared.
  function automatic void judge_cut();
    int match;
    sums_cut++;
    match = -1;
    for (int s = 0; s < sum_count && match < 0; s++)
      if (!sum_seen[s] && sum_readout[s] == CUT && sum_beam[s] == beam_now && sum_status[s][0] == status[0])
        match = s;
    if (match < 0) begin
      fail($sformatf("readout of beam %0d cut after status word %0d, bin %0d, first shot %0d: no listed cut sum",
                     beam_now, next_status, next_bin, status[0][31:8]));
      return;
    end
    sum_seen[match] = 1'b1;
    if (sum_expect[match] == BAD && next_status > 2 && status[2][0]) begin
      fail($sformatf("bad cut sum reported good: %s", describe(beam_now, status)));
      return;
    end
    if (sum_expect[match] == EXACT) begin
      for (int w = 1; w < next_status; w++)
        if (sum_status[match][w] != status[w]) begin
          fail($sformatf("exact cut sum of beam %0d first shot %0d: status word %0d is %08h, model %08h",
                         beam_now, status[0][31:8], w, status[w], sum_status[match][w]));
          return;
        end
      for (int b = 0; b < next_bin; b++)
        if (counts[b] != sum_counts[match][b]) begin
          fail($sformatf("exact cut sum of beam %0d first shot %0d: bin %0d count %0d, model %0d",
                         beam_now, status[0][31:8], b, counts[b], sum_counts[match][b]));
          return;
        end
    end
    passes++;
    $display("INFO readout %s: beam %0d first shot %0d cut after status word %0d, bin %0d, as listed",
             SIDE ? "right" : "left", beam_now, status[0][31:8], next_status, next_bin);
  endfunction

  function automatic void compare_counts(int match);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int b = 0; b < BINS; b++)
      if (counts[b] != sum_counts[match][b]) begin
        if (first < 0)
          first = b;
        wrong++;
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d bins differ, first bin %0d count %0d, model %0d",
                     describe(beam_now, status), wrong, first, counts[first],
                     sum_counts[match][first]));
    else
      passes++;
  endfunction

  // ==========================================================================
  // End of case
  // ==========================================================================
  function automatic void finish();
    for (int s = 0; s < sum_count; s++)
      if (!sum_seen[s]) begin
        if (sum_readout[s] == DROPPED) begin
          dropped_absent++;
          passes++;
        end else if (sum_expect[s] == EITHER)
          either_absent++;
        else
          fail($sformatf("%s sum never %s: %s", sum_expect[s] == EXACT ? "exact" : "bad",
                         sum_readout[s] == CUT ? "presented before its cut" : "read out",
                         describe(sum_beam[s], sum_status[s])));
      end
    if (x_seen == 0)
      passes++;
    $display("INFO readout %s: %0d sums read, %0d listed, %0d unlisted bad, %0d either absent, %0d cut, %0d dropped",
             SIDE ? "right" : "left", sums_read, sum_count, unlisted_bad, either_absent, sums_cut, dropped_absent);
  endfunction

endmodule
