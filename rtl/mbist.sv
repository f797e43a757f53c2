// =============================================================================
// mbist.sv : March C- memory test of the six macros
// =============================================================================

module mbist
  import nufenen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic [31:0]  bist_din,
  input  logic [127:0] lb_dout,
  input  logic [63:0]  dr_dout,

  output logic         bist_active,
  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic [5:0]   fail,
  output logic [2:0]   fail_macro,
  output logic [8:0]   fail_addr
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENABLE,
    PHASE_RUN,
    PHASE_HOLD,
    PHASE_DISABLE,
    PHASE_FINISH
  } phase_t;

  localparam logic [8:0] LAST_ADDRESS = 9'(DR_DEPTH - 1);

  phase_t     phase_q;
  logic       busy_q;
  logic       done_q;
  logic       checker_q;
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;
  logic       sequencer_clk;

  // March C- elements, each over all addresses:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic       single_op;
  logic       descending;
  logic       op_read;
  logic       op_polarity;
  logic       element_end;
  logic       address_step;
  logic [2:0] next_element;
  logic       next_descending;

  assign single_op       = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_read         = (element_q != 3'd0) && !second_q;
  assign op_polarity     = ((element_q == 3'd2) || (element_q == 3'd4)) ? op_read : second_q;

  assign address_step    = single_op || second_q;
  assign element_end     = address_step && (address_q == (descending ? 9'd0 : LAST_ADDRESS));
  assign next_element    = element_q + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (busy_q || start),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      checker_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            phase_q   <= PHASE_ENABLE;
            busy_q    <= 1'b1;
            done_q    <= 1'b0;
            checker_q <= 1'b0;
            element_q <= '0;
            address_q <= '0;
            second_q  <= 1'b0;
          end
        end

        PHASE_ENABLE: begin
          phase_q <= PHASE_RUN;
        end

        PHASE_RUN: begin
          second_q <= !address_step;
          if (address_step) begin
            if (!element_end) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q != 3'd5) begin
              element_q <= next_element;
              address_q <= next_descending ? LAST_ADDRESS : 9'd0;
            end else if (!checker_q) begin
              checker_q <= 1'b1;
              element_q <= '0;
              address_q <= '0;
            end else begin
              phase_q <= PHASE_HOLD;
            end
          end
        end

        PHASE_HOLD: begin
          phase_q <= PHASE_DISABLE;
        end

        PHASE_DISABLE: begin
          phase_q <= PHASE_FINISH;
        end

        default: begin
          phase_q <= PHASE_IDLE;
          busy_q  <= 1'b0;
          done_q  <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  // ENABLE and HOLD leave one cycle with A_BIST_EN set and no access on each
  // side of the run. The datapath reset keeps A_MEN low while A_BIST_EN is
  // clear around them.
  logic       en_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [8:0] addr_q;
  logic       din_even_q;
  logic       din_odd_q;
  logic       running;

  assign running = (phase_q == PHASE_RUN);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q       <= 1'b0;
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      addr_q     <= '0;
      din_even_q <= 1'b0;
      din_odd_q  <= 1'b0;
    end else begin
      en_q       <= (phase_q == PHASE_ENABLE) || running || (phase_q == PHASE_HOLD);
      men_q      <= running;
      wen_q      <= running && !op_read;
      ren_q      <= running && op_read;
      addr_q     <= address_q;
      // checkerboard flips with the address LSB
      din_even_q <= op_polarity ^ (checker_q && address_q[0]);
      din_odd_q  <= op_polarity ^ (checker_q && !address_q[0]);
    end
  end

  assign bist_en   = en_q;
  assign bist_men  = men_q;
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = addr_q;
  assign bist_din  = {16{din_odd_q, din_even_q}};

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  logic         returned_q;
  logic         compare_q;
  logic [8:0]   returned_addr_q;
  logic [8:0]   compare_addr_q;
  logic         returned_even_q;
  logic         returned_odd_q;
  logic         compare_even_q;
  logic         compare_odd_q;
  logic [191:0] capture_q;
  logic         capture_clk;

  // expected data and address follow the read
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_q      <= 1'b0;
      compare_q       <= 1'b0;
      returned_addr_q <= '0;
      compare_addr_q  <= '0;
      returned_even_q <= 1'b0;
      returned_odd_q  <= 1'b0;
      compare_even_q  <= 1'b0;
      compare_odd_q   <= 1'b0;
    end else begin
      returned_q      <= ren_q;
      compare_q       <= returned_q;
      returned_addr_q <= addr_q;
      compare_addr_q  <= returned_addr_q;
      returned_even_q <= din_even_q;
      returned_odd_q  <= din_odd_q;
      compare_even_q  <= returned_even_q;
      compare_odd_q   <= returned_odd_q;
    end
  end

  // A_DOUT arrives late in the cycle. It goes straight into the capture
  // register and is compared one cycle later.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (returned_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= {dr_dout[31:0], dr_dout[63:32], lb_dout};
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and results
  // ---------------------------------------------------------------------------
  logic [31:0] expected;
  logic [5:0]  mismatch;
  logic [5:0]  fail_q;
  logic [2:0]  fail_macro_q;
  logic [8:0]  fail_addr_q;
  logic [2:0]  first_macro;

  assign expected = {16{compare_odd_q, compare_even_q}};

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      mismatch[macro] = compare_q && (capture_q[32 * macro +: 32] != expected);
    end
  end

  // lowest failing macro
  always_comb begin
    first_macro = 3'd0;
    for (int macro = 5; macro >= 0; macro--) begin
      if (mismatch[macro]) begin
        first_macro = 3'(macro);
      end
    end
  end

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q       <= '0;
      fail_macro_q <= '0;
      fail_addr_q  <= '0;
    end else if (phase_q == PHASE_IDLE) begin
      if (start) begin
        fail_q       <= '0;
        fail_macro_q <= '0;
        fail_addr_q  <= '0;
      end
    end else begin
      fail_q <= fail_q | mismatch;
      if (fail_q == 6'd0 && mismatch != 6'd0) begin
        fail_macro_q <= first_macro;
        fail_addr_q  <= compare_addr_q;
      end
    end
  end

  assign bist_active = busy_q;
  assign busy        = busy_q;
  assign done        = done_q;
  assign pass        = done_q && (fail_q == 6'd0);
  assign fail        = fail_q;
  assign fail_macro  = fail_macro_q;
  assign fail_addr   = fail_addr_q;

endmodule
