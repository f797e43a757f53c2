// =============================================================================
// out_ser.sv : four-lane output serializer and forwarded clock
// =============================================================================

module out_ser
  import nufenen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_take,

  output logic [3:0]  lane_data,
  output logic        lane_clk
);

  // ---------------------------------------------------------------------------
  // Enable phase
  // ---------------------------------------------------------------------------
  logic phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Word shift register
  // ---------------------------------------------------------------------------
  logic [63:0] word_q;
  logic [3:0]  nibble_q;
  logic        last_nibble;

  assign last_nibble = (nibble_q == 4'hF);
  assign word_take   = phase_q && last_nibble && word_valid;

  // The shift register resets to the idle word. Every reset therefore starts
  // with an idle word on a word boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q   <= IDLE_WORD;
      nibble_q <= 4'h0;
    end else if (phase_q) begin
      nibble_q <= nibble_q + 4'h1;
      if (!last_nibble) begin
        word_q <= {word_q[59:0], 4'h0};
      end else if (word_valid) begin
        word_q <= word_data;
      end else begin
        word_q <= IDLE_WORD;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes and forwarded clock
  // ---------------------------------------------------------------------------
  logic [3:0] lane_q;
  logic       lanes_loaded_q;
  logic       lane_clk_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q         <= 4'h0;
      lanes_loaded_q <= 1'b0;
    end else if (phase_q) begin
      lane_q         <= word_q[63:60];
      lanes_loaded_q <= 1'b1;
    end
  end

  // out_clk is a falling-edge copy of the phase. It rises half a cycle before
  // each lane change and 1.5 cycles after the previous one. The first rise
  // after reset waits until the lanes carry the first nibble.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clk_q <= 1'b0;
    end else begin
      lane_clk_q <= phase_q && lanes_loaded_q;
    end
  end

  assign lane_data = lane_q;
  assign lane_clk  = lane_clk_q;

endmodule
