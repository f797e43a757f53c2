// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 4;
  localparam realtime PERIOD = 50.0;
  localparam realtime DRIVE  = 10.0;
  localparam realtime STROBE = 45.0;
  localparam int      LIMIT  = 16384;

  logic        clk;
  logic        rst_n;
  logic        fe_clk;
  logic [39:0] fe_data;
  logic        fe_trig;
  wire         out_clk;
  wire  [3:0]  out_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        scan_en;
  logic        test_mode;

  nufenen dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_data   (fe_data),
    .fe_trig   (fe_trig),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Chain description
  // ---------------------------------------------------------------------------

  int scan_in  [CHAINS];
  int scan_out [CHAINS];
  int cycles   [CHAINS];
  int longest;
  int total;
  bit missing;
  int lane_in;
  int lane_out;
  int length;

  initial begin
    missing = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("in%0d=%%d", chain), lane_in) ||
          !$value$plusargs($sformatf("out%0d=%%d", chain), lane_out) ||
          !$value$plusargs($sformatf("cycles%0d=%%d", chain), length)) begin
        $display("FAIL  chain %0d  no +in, +out or +cycles given", chain);
        missing = 1;
        continue;
      end
      scan_in[chain]  = lane_in;
      scan_out[chain] = lane_out;
      cycles[chain]   = length;
      if (scan_in[chain] < 0 || scan_in[chain] > 39 || scan_out[chain] < 0 ||
          scan_out[chain] > 3 || cycles[chain] < 1) begin
        $display("FAIL  chain %0d  lane or length out of range", chain);
        missing = 1;
      end else if (cycles[chain] > longest) begin
        longest = cycles[chain];
      end
    end
    total = 2 * longest + 64;
    if (total > LIMIT) begin
      $display("FAIL  chains longer than the bench holds (%0d cycles)", LIMIT);
      missing = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // One 31-bit LFSR per chain, each from its own seed
  bit [CHAINS-1:0] pattern [LIMIT];
  bit [30:0]       lfsr;

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h5A5A_0001 ^ (31'h1234_567 * (chain + 1));
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[bit_index][chain] = lfsr[0];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock and pins
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // spi_cs_n is held low because a high level clears the SPI frame shifter
  // asynchronously, and test_mode does not bypass that reset.
  initial begin
    rst_n     = 1'b1;
    fe_clk    = 1'b0;
    fe_data   = '0;
    fe_trig   = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b0;
    spi_mosi  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] observed [LIMIT];
  int   errors   [CHAINS];
  int   unknown  [CHAINS];
  int   compared [CHAINS];
  int   passed;
  int   failed;
  logic value;
  logic expected;

  initial begin
    #1;
    if (missing) begin
      $display("0 passed, %0d failed", CHAINS);
      $fatal(1, "chain description incomplete");
    end
    make_patterns();

    // The bit driven after edge k reaches the first rising-edge flop at
    // edge k + 1 and is strobed at the output before edge k + cycles + 1.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        fe_data[scan_in[chain]] = pattern[cycle][chain];
      end
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[cycle][chain] = out_data[scan_out[chain]];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]   = 0;
      unknown[chain]  = 0;
      compared[chain] = 0;
      for (int cycle = cycles[chain]; cycle < total; cycle++) begin
        // Icarus misjudges $isunknown on a bit of an array word, so the bit
        // is copied first.
        value    = observed[cycle][chain];
        expected = pattern[cycle - cycles[chain]][chain];
        compared[chain]++;
        if ($isunknown(value)) begin
          unknown[chain]++;
        end else if (value !== expected) begin
          if (errors[chain] < 5) begin
            $display("      chain %0d  bit %0d  expected %b, out_data[%0d] %b", chain,
                     cycle - cycles[chain], expected, scan_out[chain], value);
          end
          errors[chain]++;
        end
      end
      if (errors[chain] == 0 && unknown[chain] == 0 && compared[chain] > cycles[chain]) begin
        passed++;
        $display("PASS  chain %0d  fe_data[%0d] to out_data[%0d]  %0d cycles  %0d bits compared",
                 chain, scan_in[chain], scan_out[chain], cycles[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d  fe_data[%0d] to out_data[%0d]  %0d cycles  %0d of %0d bits wrong, %0d unknown",
                 chain, scan_in[chain], scan_out[chain], cycles[chain], errors[chain],
                 compared[chain], unknown[chain]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
