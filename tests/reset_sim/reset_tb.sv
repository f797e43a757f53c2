// =============================================================================
// reset_tb.sv : four-state reset bench for the chip netlist
// =============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real FE_PERIOD   = 12.5;

  localparam logic [63:0] IDLE_WORD = 64'hB2E1_BC3F_0F1E_2D4B;

  // Outputs are judged from this many core cycles after rst_n rises. The
  // lanes and out_clk come from asynchronously reset registers, so nothing
  // may be unknown at any time after the reset was applied.
  localparam int SETTLE_CYCLES  = 0;
  localparam int RESET_CYCLES   = 10;
  localparam int RUN_CYCLES     = 400;
  localparam int FIRST_RISE_MAX = 12;
  localparam int MIN_WORDS      = 10;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        fe_clk    = 1'b0;
  logic [39:0] fe_data   = '0;
  logic        fe_trig   = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  wire         out_clk;
  wire  [3:0]  out_data;
  wire         spi_miso;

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever #(FE_PERIOD / 2) fe_clk = !fe_clk;
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int failures = 0;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      $display("PASS  %-18s %s", name, detail);
    end else begin
      failures++;
      $display("FAIL  %-18s %s", name, detail);
    end
  endtask

  // ===========================================================================
  // Output samples
  // ===========================================================================

  // Outputs are sampled 1 ns after every clk edge. Register outputs in the
  // run-time cell models switch 0.1 ns after their clock edge.
  typedef enum {IDLE, IN_RESET, RUNNING} phase_t;

  phase_t phase = IDLE;
  realtime release_time;
  int reset_samples   = 0;
  int reset_errors    = 0;
  int run_samples     = 0;
  int unknown_samples = 0;
  int miso_errors     = 0;
  string first_unknown  = "";
  string first_reset    = "";
  string first_miso     = "";

  always @(clk) begin
    #1;
    case (phase)
      IN_RESET: begin
        reset_samples++;
        if ({out_clk, out_data, spi_miso} !== 6'b0) begin
          reset_errors++;
          if (first_reset == "") begin
            $sformat(first_reset, "at %0.2f ns out_clk=%b out_data=%b spi_miso=%b",
                     $realtime, out_clk, out_data, spi_miso);
          end
        end
      end
      RUNNING: begin
        if ($realtime >= release_time + SETTLE_CYCLES * CORE_PERIOD) begin
          run_samples++;
          if ((^{out_clk, out_data, spi_miso}) === 1'bx) begin
            unknown_samples++;
            if (first_unknown == "") begin
              $sformat(first_unknown, "at %0.2f ns out_clk=%b out_data=%b spi_miso=%b",
                       $realtime, out_clk, out_data, spi_miso);
            end
          end
          if (spi_miso !== 1'b0) begin
            miso_errors++;
            if (first_miso == "") begin
              $sformat(first_miso, "at %0.2f ns spi_miso=%b", $realtime, spi_miso);
            end
          end
        end
      end
      default: ;
    endcase
  end

  // ===========================================================================
  // Receiver
  // ===========================================================================

  // The receiver takes a nibble on every rising out_clk edge. From reset the
  // stream must start on a word boundary and repeat the idle word.
  int      rises          = 0;
  int      nibble_errors  = 0;
  int      period_errors  = 0;
  int      early_rises    = 0;
  int      unknown_edges  = 0;
  realtime first_rise     = 0.0;
  realtime last_rise      = 0.0;
  string   first_mismatch = "";

  always @(posedge out_clk) begin
    logic [3:0] expected;

    if (phase != RUNNING) begin
      early_rises++;
    end else if (out_clk !== 1'b1) begin
      unknown_edges++;
    end else begin
      expected = IDLE_WORD[63 - 4 * (rises % 16) -: 4];
      if (out_data !== expected) begin
        nibble_errors++;
        if (first_mismatch == "") begin
          $sformat(first_mismatch, "nibble %0d at %0.2f ns is %b, expected %h",
                   rises, $realtime, out_data, expected);
        end
      end
      if (rises == 0) begin
        first_rise = $realtime;
      end else if ($realtime - last_rise < 2 * CORE_PERIOD - 0.01 ||
                   $realtime - last_rise > 2 * CORE_PERIOD + 0.01) begin
        period_errors++;
      end
      last_rise = $realtime;
      rises++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    string detail;
    bit    start_unknown;

    // No register is initialised, so the outputs start unknown.
    #1;
    start_unknown = (^{out_clk, out_data}) === 1'bx;
    report("start_state", start_unknown,
           $sformatf("before reset out_clk=%b out_data=%b", out_clk, out_data));

    rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;
    phase = IN_RESET;
    repeat (RESET_CYCLES) @(posedge clk);

    // release between core edges, clear of the fe_clk edges
    #2.0;
    rst_n = 1'b1;
    release_time = $realtime;
    phase = RUNNING;
    $display("INFO  rst_n released at %0.2f ns after %0d core cycles", release_time, RESET_CYCLES);

    repeat (RUN_CYCLES) @(posedge clk);
    #2.0;

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    if (reset_errors == 0) begin
      detail = $sformatf("out_clk, out_data and spi_miso at 0 in %0d samples during reset", reset_samples);
    end else begin
      detail = $sformatf("%0d of %0d samples not 0, first %s", reset_errors, reset_samples, first_reset);
    end
    report("reset_outputs", reset_samples > 0 && reset_errors == 0, detail);

    if (unknown_samples == 0) begin
      detail = $sformatf("no X or Z in %0d samples from %0d cycles after release", run_samples, SETTLE_CYCLES);
    end else begin
      detail = $sformatf("%0d of %0d samples X or Z, first %s", unknown_samples, run_samples, first_unknown);
    end
    report("known_outputs", run_samples > 0 && unknown_samples == 0, detail);

    if (miso_errors == 0) begin
      detail = "spi_miso 0 with spi_cs_n high";
    end else begin
      detail = $sformatf("%0d samples not 0, first %s", miso_errors, first_miso);
    end
    report("spi_miso_idle", run_samples > 0 && miso_errors == 0, detail);

    report("out_clk_reset", early_rises == 0,
           $sformatf("%0d rising out_clk edges before release", early_rises));

    if (rises == 0) begin
      detail = "out_clk never rose";
    end else begin
      detail = $sformatf("first rise %0.2f ns (%0.1f core cycles) after release",
                         first_rise - release_time, (first_rise - release_time) / CORE_PERIOD);
    end
    report("out_clk_start", rises > 0 && first_rise - release_time <= FIRST_RISE_MAX * CORE_PERIOD, detail);

    report("out_clk_period", rises > 1 && period_errors == 0 && unknown_edges == 0,
           $sformatf("%0d of %0d periods differ from %0.2f ns, %0d edges to X or Z",
                     period_errors, rises > 1 ? rises - 1 : 0, 2 * CORE_PERIOD, unknown_edges));

    if (nibble_errors == 0) begin
      detail = $sformatf("%0d nibbles, %0d whole idle words from a word boundary", rises, rises / 16);
    end else begin
      detail = $sformatf("%0d of %0d nibbles wrong, first %s", nibble_errors, rises, first_mismatch);
    end
    report("idle_words", rises / 16 >= MIN_WORDS && nibble_errors == 0, detail);

    $display("RESULT %0d failed", failures);
    if (failures != 0) begin
      $fatal(1, "reset simulation failed");
    end
    $finish;
  end

endmodule
