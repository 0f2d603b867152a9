// ----------------------------------------------------------------------------
// clock_reset.sv : PLLs, domain resets and DHB clock watch
// ----------------------------------------------------------------------------
module clock_reset #(
  parameter int CORE_RESETS = 10
) (
  input  logic       osc_ulc,
  input  logic       osc_urc,
  input  logic       dhb_clk_pin,
  input  logic       board_reset_n,

  // register pulses, core domain
  input  logic       core_reset_req,
  input  logic       sdram_reset_req,
  input  logic       dhb_reset_req,
  input  logic [5:0] dhb_phase,

  output logic       core_clk,
  output logic       core_rst,
  output logic [CORE_RESETS-1:0] core_rst_unit,
  output logic       sdram_clk,
  output logic       sdram_clk_shift,
  output logic       sdram_rst,
  output logic       dhb_clk,
  output logic       dhb_rst,

  output logic       core_pll_locked,
  output logic       sdram_pll_locked,
  output logic       dhb_pll_locked,
  output logic       dhb_clock_ok
);

  // ==========================================================================
  // Core PLL, ULC: 50 MHz / 5 * 9 = 90 MHz, VCO 630 MHz
  // ==========================================================================
  logic core_lock_raw;

  (* keep *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (9),
    .CLKOP_DIV    (7),
    .CLKOP_CPHASE (6),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) u_core_pll (
    .CLKI         (osc_ulc),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_lock_raw),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ==========================================================================
  // SDRAM PLL, URC: 50 MHz * 2 = 100 MHz, VCO 600 MHz
  // ==========================================================================
  // CLKOS lags CLKOP by 202.5 degrees (3 of 6 VCO cycles plus 3 eighths of
  // one) and is the source of the SDRAM pin clock. That phase sits in the
  // middle of the window the SDRAM timing budget finds for commands and for
  // the rising-edge read capture.
  logic sdram_lock_raw;

  (* keep *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (2),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (8),
    .CLKOS_FPHASE (3),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) u_sdram_pll (
    .CLKI         (osc_urc),
    .CLKFB        (sdram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sdram_clk),
    .CLKOS        (sdram_clk_shift),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sdram_lock_raw),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ==========================================================================
  // DHB PLL, LRC: 100 MHz in, 100 MHz out, VCO 600 MHz
  // ==========================================================================
  // The dhb domain runs on CLKOS, whose phase is stepped from DHB_PHASE.
  // CLKOP closes the loop through the clock tree.
  logic dhb_feedback;
  logic dhb_lock_raw;
  logic dhb_pll_reset;
  // PLL controls start low, as configuration leaves them, so that no step
  // or reload is seen before the first core clock edge
  logic phase_step  = 1'b0;
  logic phase_dir   = 1'b0;
  logic phase_load    = 1'b0;
  logic phase_ready   = 1'b0;
  logic phase_settled = 1'b0;

  (* keep *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOP_CPHASE  (5),
    .CLKOP_FPHASE  (0),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .DPHASE_SOURCE ("ENABLED"),
    .PLLRST_ENA    ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) u_dhb_pll (
    .CLKI          (dhb_clk_pin),
    .CLKFB         (dhb_feedback),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (phase_dir),
    .PHASESTEP     (phase_step),
    .PHASELOADREG  (phase_load),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (dhb_pll_reset),
    .ENCLKOP       (1'b1),
    .ENCLKOS       (1'b1),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (dhb_feedback),
    .CLKOS         (dhb_clk),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (dhb_lock_raw),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  // ==========================================================================
  // Lock status in core
  // ==========================================================================
  sync2 u_sync_core_lock  (.clk(core_clk), .rst(1'b0), .d(core_lock_raw),  .q(core_pll_locked));
  sync2 u_sync_sdram_lock (.clk(core_clk), .rst(1'b0), .d(sdram_lock_raw), .q(sdram_pll_locked));
  sync2 u_sync_dhb_lock   (.clk(core_clk), .rst(1'b0), .d(dhb_lock_raw),   .q(dhb_pll_locked));

  // ==========================================================================
  // Board reset in core
  // ==========================================================================
  logic board_rst_core;

  reset_sync u_board_rst (.clk(core_clk), .rst_in(!board_reset_n), .rst_out(board_rst_core));

  // ==========================================================================
  // DHB clock watch, ahead of the PLL
  // ==========================================================================
  // The counter runs on the raw pin clock because a PLL with no reference
  // keeps running and would hide a dead DHB clock.
  logic [2:0] dhb_watch_gray = 3'b000;
  logic [2:0] dhb_watch_core;
  logic [2:0] dhb_watch_last;
  logic [6:0] dhb_quiet;

  always_ff @(posedge dhb_clk_pin) begin
    dhb_watch_gray <= next_gray(dhb_watch_gray);
  end

  sync2 #(.WIDTH(3)) u_sync_dhb_watch (.clk(core_clk), .rst(1'b0), .d(dhb_watch_gray), .q(dhb_watch_core));

  // 100 core cycles (1.1 us) without a change marks the clock lost
  always_ff @(posedge core_clk or posedge board_rst_core) begin
    if (board_rst_core) begin
      dhb_watch_last <= 3'b000;
      dhb_quiet      <= 7'd0;
      dhb_clock_ok   <= 1'b0;
    end else begin
      dhb_watch_last <= dhb_watch_core;
      if (dhb_watch_core != dhb_watch_last) begin
        dhb_quiet    <= 7'd0;
        dhb_clock_ok <= 1'b1;
      end else if (dhb_quiet == 7'd100) begin
        dhb_clock_ok <= 1'b0;
      end else begin
        dhb_quiet <= dhb_quiet + 7'd1;
      end
    end
  end

  assign dhb_pll_reset = !dhb_clock_ok;

  // ==========================================================================
  // Register reset pulses
  // ==========================================================================
  // Stretched in core by counters that only the board reset clears, so a
  // core reset requested from a core register outlives itself.
  logic [3:0] core_soft;
  logic [3:0] sdram_soft;
  logic [3:0] dhb_soft;

  always_ff @(posedge core_clk or posedge board_rst_core) begin
    if (board_rst_core) begin
      core_soft  <= 4'd0;
      sdram_soft <= 4'd0;
      dhb_soft   <= 4'd0;
    end else begin
      core_soft  <= core_reset_req  ? 4'd15 : (core_soft  != 0 ? core_soft  - 4'd1 : 4'd0);
      sdram_soft <= sdram_reset_req ? 4'd15 : (sdram_soft != 0 ? sdram_soft - 4'd1 : 4'd0);
      dhb_soft   <= dhb_reset_req   ? 4'd15 : (dhb_soft   != 0 ? dhb_soft   - 4'd1 : 4'd0);
    end
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  logic plls_down;
  logic core_rst_in;
  logic sdram_rst_in;
  logic dhb_rst_in;

  assign plls_down    = !board_reset_n || !core_lock_raw || !sdram_lock_raw;
  assign core_rst_in  = plls_down || core_soft != 0;
  assign sdram_rst_in = plls_down || sdram_soft != 0;
  assign dhb_rst_in   = plls_down || !dhb_lock_raw || !dhb_clock_ok || !phase_settled || dhb_soft != 0;

  // The core reset leaves one release flop per unit group, so that no single
  // flop drives the whole die. Copy 0 is core_rst itself.
  reset_tree #(.COPIES(CORE_RESETS)) u_core_rst (
    .clk     (core_clk),
    .rst_in  (core_rst_in),
    .rst_out (core_rst_unit)
  );

  assign core_rst = core_rst_unit[0];

  reset_sync u_sdram_rst (.clk(sdram_clk), .rst_in(sdram_rst_in), .rst_out(sdram_rst));
  reset_sync u_dhb_rst   (.clk(dhb_clk),   .rst_in(dhb_rst_in),   .rst_out(dhb_rst));

  // ==========================================================================
  // DHB launch phase
  // ==========================================================================
  // One PHASESTEP pulse moves CLKOS by one eighth of a VCO cycle, 1/48 of the
  // output period. phase_now counts the steps that the PLL holds and is
  // cleared only with the PLL. A core reset leaves CLKOS where it was, so the
  // stepping then walks it back to the cleared DHB_PHASE.
  //
  // After every lock a PHASELOADREG pulse returns CLKOS to its static phase
  // before the first step, because the PLL may keep a stepped phase through
  // RST or a loss of lock. The PLL applies the pulse at its falling edge.
  // The dhb domain then stays in reset until CLKOS has been stepped to
  // DHB_PHASE, so that no word leaves at a phase the DHB was not trained to.
  logic [5:0] phase_now;
  logic [2:0] step_timer;

  always_ff @(posedge core_clk) begin
    if (dhb_pll_reset || !dhb_pll_locked) begin
      phase_now     <= 6'd0;
      step_timer    <= 3'd0;
      phase_step    <= 1'b0;
      phase_dir     <= 1'b0;
      phase_load    <= 1'b0;
      phase_ready   <= 1'b0;
      phase_settled <= 1'b0;
    end else if (step_timer != 3'd0) begin
      step_timer <= step_timer - 3'd1;
      if (step_timer == 3'd4) begin
        phase_step <= 1'b0;
        phase_load <= 1'b0;
      end
      if (step_timer == 3'd1) begin
        phase_ready <= 1'b1;
      end
    end else if (!phase_ready) begin
      phase_load <= 1'b1;
      step_timer <= 3'd7;
    end else if (dhb_phase != phase_now && dhb_phase < 6'd48) begin
      phase_dir  <= dhb_phase < phase_now;
      phase_now  <= dhb_phase < phase_now ? phase_now - 6'd1 : phase_now + 6'd1;
      phase_step <= 1'b1;
      step_timer <= 3'd7;
    end else begin
      phase_settled <= 1'b1;
    end
  end

  function automatic logic [2:0] next_gray(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary    = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

endmodule
