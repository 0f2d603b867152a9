// ----------------------------------------------------------------------------
// sync_fifo.sv : single-clock show-ahead FIFO in block RAM
// ----------------------------------------------------------------------------
module sync_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 11,
  parameter bit STAGED     = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             commit,
  input  logic             rollback,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int DEPTH     = 1 << ADDR_WIDTH;
  localparam bit PRIMITIVE = WIDTH <= 36 && ADDR_WIDTH <= 9;

  logic [WIDTH-1:0]      ram_data;
  logic                  ram_valid;
  logic [ADDR_WIDTH-1:0] write_address;
  logic [ADDR_WIDTH-1:0] read_address;
  logic [ADDR_WIDTH:0]   stored;
  logic [ADDR_WIDTH:0]   staged;
  logic                  write;
  logic                  fetch;
  logic                  load;

  // ==========================================================================
  // RAM stage
  // ==========================================================================
  // The RAM output feeds only the output register, so no logic follows the
  // block RAM clock-to-output delay. A fetch never reads the address written
  // in the same cycle, because stored counts only words written earlier.
  // The PDPW16KD enables are held off in reset, because its model treats a
  // write with unknown controls as lost contents.
  assign write = push && !full && !rst;
  assign load  = ram_valid && (!out_valid || pop);
  assign fetch = stored != 0 && (!ram_valid || load) && !rst;

  // Up to 512 x 36 the RAM is one PDPW16KD, larger sizes are inferred
  if (PRIMITIVE) begin : g_primitive
    logic [8:0]  ram_write_address;
    logic [13:0] ram_read_address;
    logic [35:0] ram_write_data;
    logic [35:0] ram_do;

    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] ram_read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign ram_write_address = 9'(write_address);
    assign ram_read_address  = {9'(read_address), 5'b00000};
    assign ram_write_data    = 36'(push_data);

    // The 36-bit read returns the upper half on DO[17:0], so the halves are
    // swapped back.
    assign ram_read_data = {ram_do[17:0], ram_do[35:18]};
    assign ram_data      = ram_read_data[WIDTH-1:0];

    PDPW16KD #(
      .DATA_WIDTH_W        (36),
      .DATA_WIDTH_R        (36),
      .REGMODE             ("NOREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_W          ("0b000"),
      .CSDECODE_R          ("0b000"),
      .GSR                 ("DISABLED")
    ) ram (
      .DI0  (ram_write_data[0]),  .DI1  (ram_write_data[1]),  .DI2  (ram_write_data[2]),
      .DI3  (ram_write_data[3]),  .DI4  (ram_write_data[4]),  .DI5  (ram_write_data[5]),
      .DI6  (ram_write_data[6]),  .DI7  (ram_write_data[7]),  .DI8  (ram_write_data[8]),
      .DI9  (ram_write_data[9]),  .DI10 (ram_write_data[10]), .DI11 (ram_write_data[11]),
      .DI12 (ram_write_data[12]), .DI13 (ram_write_data[13]), .DI14 (ram_write_data[14]),
      .DI15 (ram_write_data[15]), .DI16 (ram_write_data[16]), .DI17 (ram_write_data[17]),
      .DI18 (ram_write_data[18]), .DI19 (ram_write_data[19]), .DI20 (ram_write_data[20]),
      .DI21 (ram_write_data[21]), .DI22 (ram_write_data[22]), .DI23 (ram_write_data[23]),
      .DI24 (ram_write_data[24]), .DI25 (ram_write_data[25]), .DI26 (ram_write_data[26]),
      .DI27 (ram_write_data[27]), .DI28 (ram_write_data[28]), .DI29 (ram_write_data[29]),
      .DI30 (ram_write_data[30]), .DI31 (ram_write_data[31]), .DI32 (ram_write_data[32]),
      .DI33 (ram_write_data[33]), .DI34 (ram_write_data[34]), .DI35 (ram_write_data[35]),

      .ADW0 (ram_write_address[0]), .ADW1 (ram_write_address[1]), .ADW2 (ram_write_address[2]),
      .ADW3 (ram_write_address[3]), .ADW4 (ram_write_address[4]), .ADW5 (ram_write_address[5]),
      .ADW6 (ram_write_address[6]), .ADW7 (ram_write_address[7]), .ADW8 (ram_write_address[8]),
      .BE0  (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
      .CEW  (write),
      .CLKW (clk),
      .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),

      .ADR0  (ram_read_address[0]),  .ADR1  (ram_read_address[1]),
      .ADR2  (ram_read_address[2]),  .ADR3  (ram_read_address[3]),
      .ADR4  (ram_read_address[4]),  .ADR5  (ram_read_address[5]),
      .ADR6  (ram_read_address[6]),  .ADR7  (ram_read_address[7]),
      .ADR8  (ram_read_address[8]),  .ADR9  (ram_read_address[9]),
      .ADR10 (ram_read_address[10]), .ADR11 (ram_read_address[11]),
      .ADR12 (ram_read_address[12]), .ADR13 (ram_read_address[13]),
      .CER  (fetch),
      .OCER (1'b1),
      .CLKR (clk),
      .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
      .RST  (1'b0),

      .DO0  (ram_do[0]),  .DO1  (ram_do[1]),  .DO2  (ram_do[2]),  .DO3  (ram_do[3]),
      .DO4  (ram_do[4]),  .DO5  (ram_do[5]),  .DO6  (ram_do[6]),  .DO7  (ram_do[7]),
      .DO8  (ram_do[8]),  .DO9  (ram_do[9]),  .DO10 (ram_do[10]), .DO11 (ram_do[11]),
      .DO12 (ram_do[12]), .DO13 (ram_do[13]), .DO14 (ram_do[14]), .DO15 (ram_do[15]),
      .DO16 (ram_do[16]), .DO17 (ram_do[17]), .DO18 (ram_do[18]), .DO19 (ram_do[19]),
      .DO20 (ram_do[20]), .DO21 (ram_do[21]), .DO22 (ram_do[22]), .DO23 (ram_do[23]),
      .DO24 (ram_do[24]), .DO25 (ram_do[25]), .DO26 (ram_do[26]), .DO27 (ram_do[27]),
      .DO28 (ram_do[28]), .DO29 (ram_do[29]), .DO30 (ram_do[30]), .DO31 (ram_do[31]),
      .DO32 (ram_do[32]), .DO33 (ram_do[33]), .DO34 (ram_do[34]), .DO35 (ram_do[35])
    );
  end else begin : g_inferred
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (push && !full) memory[write_address] <= push_data;
      if (fetch)         ram_data <= memory[read_address];
`ifndef SYNTHESIS
      if (write && fetch && write_address == read_address) ram_data <= 'x;
`endif
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (load) out_data <= ram_data;
  end

  // ==========================================================================
  // Staged words
  // ==========================================================================
  // With STAGED set, pushed words stay hidden from the read side until a
  // commit, which shows every word pushed before its cycle. A rollback drops
  // the words pushed since the last commit, and a word pushed in its own
  // cycle. The write address meets the read address only when the FIFO is
  // empty or full, so full needs no adder.
  if (STAGED) begin : g_staged
    always_ff @(posedge clk) begin
      if (rst || rollback) staged <= '0;
      else                 staged <= (commit ? '0 : staged) + {{ADDR_WIDTH{1'b0}}, write};
    end

    assign full = write_address == read_address && (stored != 0 || staged != 0);
  end else begin : g_direct
    logic unused_staging;

    assign staged         = '0;
    assign unused_staging = commit ^ rollback;
    assign full           = stored == DEPTH[ADDR_WIDTH:0];
  end

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================
  logic [ADDR_WIDTH:0] shown;

  assign shown = commit && !rollback ? staged : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      ram_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (STAGED && rollback) write_address <= write_address - staged[ADDR_WIDTH-1:0];
      else if (write)         write_address <= write_address + 1'b1;
      if (fetch) read_address <= read_address + 1'b1;

      if (STAGED) begin
        stored <= stored + shown - {{ADDR_WIDTH{1'b0}}, fetch};
      end else begin
        case ({write, fetch})
          2'b10:   stored <= stored + 1'b1;
          2'b01:   stored <= stored - 1'b1;
          default: ;
        endcase
      end

      if (fetch)     ram_valid <= 1'b1;
      else if (load) ram_valid <= 1'b0;

      if (load)     out_valid <= 1'b1;
      else if (pop) out_valid <= 1'b0;
    end
  end

endmodule
