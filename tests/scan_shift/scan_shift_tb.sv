// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS    = 4;
  localparam int      MACROS    = 6;
  localparam int      SPI_FLOPS = `SPI_FLOPS;
  localparam realtime PERIOD    = 50.0;
  localparam realtime DRIVE     = 10.0;
  localparam realtime SELECT    = 30.0;
  localparam realtime STROBE    = 45.0;
  localparam int      LIMIT     = 16384;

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
  bit              chip_select [LIMIT];
  bit [30:0]       lfsr;

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h5A5A_0001 ^ (31'h1234_567 * (chain + 1));
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[bit_index][chain] = lfsr[0];
      end
    end
    lfsr = 31'h2C3B_9D07;
    for (int bit_index = 0; bit_index < total; bit_index++) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      chip_select[bit_index] = lfsr[0];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock and pins
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // spi_cs_n is free during shift. It starts idle and then changes in the
  // middle of the cycle from its own sequence, so any clear it still reaches
  // in test mode hits the SPI frame flops between clock edges.
  initial begin
    rst_n     = 1'b1;
    fe_clk    = 1'b0;
    fe_data   = '0;
    fe_trig   = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // SPI frame flops
  // ---------------------------------------------------------------------------

  // Connections to the scan flops on the frame clear, written by run.sh from
  // the netlist
  wire   [SPI_FLOPS-1:0] spi_reset_n;
  wire   [SPI_FLOPS-1:0] spi_q;
  string spi_name    [SPI_FLOPS];
  bit    spi_cleared [SPI_FLOPS];
  bit    spi_low     [SPI_FLOPS];
  bit    spi_high    [SPI_FLOPS];
  string first_clear;

  `include "spi_flops.svh"

  bit   shifting;
  int   select_toggles;
  int   select_high_edges;
  logic select_before;

  initial begin
    shifting          = 0;
    select_toggles    = 0;
    select_high_edges = 0;
    first_clear       = "";
  end

  always @(spi_cs_n) begin
    if (shifting && spi_cs_n !== select_before) begin
      select_toggles++;
    end
    select_before = spi_cs_n;
  end

  always @(posedge clk) begin
    if (shifting && spi_cs_n === 1'b1) begin
      select_high_edges++;
    end
  end

  always @(posedge clk or spi_reset_n or spi_q) begin
    if (shifting) begin
      for (int flop = 0; flop < SPI_FLOPS; flop++) begin
        if (spi_reset_n[flop] !== 1'b1 && !spi_cleared[flop]) begin
          spi_cleared[flop] = 1;
          if (first_clear == "") begin
            first_clear = $sformatf("%s at %0.1f ns", spi_name[flop], $realtime);
          end
        end
        if (spi_q[flop] === 1'b0) spi_low[flop] = 1;
        if (spi_q[flop] === 1'b1) spi_high[flop] = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM enables
  // ---------------------------------------------------------------------------

  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_men;
  wire [MACROS-1:0] macro_bist_clk;
  wire [MACROS-1:0] macro_bist_men;

  assign macro_clk[0]      = dut.\u_core.u_lb_sram0.u_macro .A_CLK;
  assign macro_clk[1]      = dut.\u_core.u_lb_sram1.u_macro .A_CLK;
  assign macro_clk[2]      = dut.\u_core.u_lb_sram2.u_macro .A_CLK;
  assign macro_clk[3]      = dut.\u_core.u_lb_sram3.u_macro .A_CLK;
  assign macro_clk[4]      = dut.\u_core.u_dr_sram0.u_macro .A_CLK;
  assign macro_clk[5]      = dut.\u_core.u_dr_sram1.u_macro .A_CLK;
  assign macro_men[0]      = dut.\u_core.u_lb_sram0.u_macro .A_MEN;
  assign macro_men[1]      = dut.\u_core.u_lb_sram1.u_macro .A_MEN;
  assign macro_men[2]      = dut.\u_core.u_lb_sram2.u_macro .A_MEN;
  assign macro_men[3]      = dut.\u_core.u_lb_sram3.u_macro .A_MEN;
  assign macro_men[4]      = dut.\u_core.u_dr_sram0.u_macro .A_MEN;
  assign macro_men[5]      = dut.\u_core.u_dr_sram1.u_macro .A_MEN;
  assign macro_bist_clk[0] = dut.\u_core.u_lb_sram0.u_macro .A_BIST_CLK;
  assign macro_bist_clk[1] = dut.\u_core.u_lb_sram1.u_macro .A_BIST_CLK;
  assign macro_bist_clk[2] = dut.\u_core.u_lb_sram2.u_macro .A_BIST_CLK;
  assign macro_bist_clk[3] = dut.\u_core.u_lb_sram3.u_macro .A_BIST_CLK;
  assign macro_bist_clk[4] = dut.\u_core.u_dr_sram0.u_macro .A_BIST_CLK;
  assign macro_bist_clk[5] = dut.\u_core.u_dr_sram1.u_macro .A_BIST_CLK;
  assign macro_bist_men[0] = dut.\u_core.u_lb_sram0.u_macro .A_BIST_MEN;
  assign macro_bist_men[1] = dut.\u_core.u_lb_sram1.u_macro .A_BIST_MEN;
  assign macro_bist_men[2] = dut.\u_core.u_lb_sram2.u_macro .A_BIST_MEN;
  assign macro_bist_men[3] = dut.\u_core.u_lb_sram3.u_macro .A_BIST_MEN;
  assign macro_bist_men[4] = dut.\u_core.u_dr_sram0.u_macro .A_BIST_MEN;
  assign macro_bist_men[5] = dut.\u_core.u_dr_sram1.u_macro .A_BIST_MEN;

  string macro_name [MACROS];
  int    men_edges  [MACROS];
  int    men_high   [MACROS];
  int    men_x      [MACROS];
  int    bist_edges [MACROS];
  int    bist_high  [MACROS];
  int    bist_x     [MACROS];

  initial begin
    macro_name[0] = "u_core.u_lb_sram0.u_macro";
    macro_name[1] = "u_core.u_lb_sram1.u_macro";
    macro_name[2] = "u_core.u_lb_sram2.u_macro";
    macro_name[3] = "u_core.u_lb_sram3.u_macro";
    macro_name[4] = "u_core.u_dr_sram0.u_macro";
    macro_name[5] = "u_core.u_dr_sram1.u_macro";
  end

  // An unknown enable counts against the macro, as it could be high.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_clk[macro]) begin
      if (scan_en === 1'b1) begin
        men_edges[macro]++;
        if (macro_men[macro] === 1'b1) men_high[macro]++;
        else if (macro_men[macro] !== 1'b0) men_x[macro]++;
      end
    end

    always @(posedge macro_bist_clk[macro]) begin
      if (scan_en === 1'b1) begin
        bist_edges[macro]++;
        if (macro_bist_men[macro] === 1'b1) bist_high[macro]++;
        else if (macro_bist_men[macro] !== 1'b0) bist_x[macro]++;
      end
    end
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
  int   cleared;
  int   idle;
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
    select_before = spi_cs_n;
    shifting      = 1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        fe_data[scan_in[chain]] = pattern[cycle][chain];
      end
      #(SELECT - DRIVE);
      spi_cs_n = chip_select[cycle];
      #(STROBE - SELECT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[cycle][chain] = out_data[scan_out[chain]];
      end
    end
    shifting = 0;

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

    // SPI frame flops
    cleared = 0;
    idle    = 0;
    for (int flop = 0; flop < SPI_FLOPS; flop++) begin
      if (spi_cleared[flop]) cleared++;
      if (!spi_low[flop] || !spi_high[flop]) idle++;
    end
    if (first_clear != "") begin
      first_clear = {", first ", first_clear};
    end
    if (SPI_FLOPS > 0 && cleared == 0 && idle == 0 && select_high_edges > 0 &&
        select_high_edges < total) begin
      passed++;
      $display("PASS  spi_cs_n  %0d toggles, high at %0d of %0d edges  %0d frame flops never cleared",
               select_toggles, select_high_edges, total, SPI_FLOPS);
    end else begin
      failed++;
      $display("FAIL  spi_cs_n  %0d toggles, high at %0d of %0d edges  %0d of %0d frame flops cleared, %0d without both values%s",
               select_toggles, select_high_edges, total, cleared, SPI_FLOPS, idle, first_clear);
    end

    // SRAM enables
    for (int macro = 0; macro < MACROS; macro++) begin
      if (men_edges[macro] > 0 && bist_edges[macro] > 0 && men_high[macro] == 0 &&
          men_x[macro] == 0 && bist_high[macro] == 0 && bist_x[macro] == 0) begin
        passed++;
        $display("PASS  sram %s  A_MEN low at %0d edges, A_BIST_MEN low at %0d edges with scan_en high",
                 macro_name[macro], men_edges[macro], bist_edges[macro]);
      end else begin
        failed++;
        $display("FAIL  sram %s  A_MEN high at %0d, unknown at %0d of %0d edges, A_BIST_MEN high at %0d, unknown at %0d of %0d edges with scan_en high",
                 macro_name[macro], men_high[macro], men_x[macro], men_edges[macro],
                 bist_high[macro], bist_x[macro], bist_edges[macro]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
