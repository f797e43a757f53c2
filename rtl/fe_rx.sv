// =============================================================================
// fe_rx.sv : front-end lane capture and crossing framing
// =============================================================================

module fe_rx
  import nufenen_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     lane_data,
  input  logic                 lane_trig,
  output logic                 aligned,
  output logic                 frame_valid,
  output logic [FIFO_BITS-1:0] frame_data
);

  logic [LANES-1:0]         late_data;
  logic                     late_trig;
  logic [LANES-1:0]         early_data;
  logic                     early_trig;
  logic                     second_bit;
  logic [CROSSING_BITS-1:0] crossing;
  logic [CROSSING_BITS-1:0] crossing_next;
  logic [FRAME_BITS-1:0]    frame;

  // ---------------------------------------------------------------------------
  // Lane sampling
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_data  <= '0;
      late_trig  <= 1'b0;
      early_data <= '0;
      early_trig <= 1'b0;
    end else begin
      late_data  <= lane_data;
      late_trig  <= lane_trig;
      early_data <= late_data;
      early_trig <= late_trig;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing phase
  // ---------------------------------------------------------------------------
  // Until aligned, the first 1 on the trigger lane is taken as bit 1 of the
  // crossing carrying the BCR, so that crossing is delivered at once.
  assign frame_valid = aligned ? second_bit : late_trig;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      second_bit <= 1'b0;
    end else begin
      aligned    <= aligned | late_trig;
      second_bit <= aligned & ~second_bit;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing number
  // ---------------------------------------------------------------------------
  assign crossing_next = late_trig ? '0 : crossing + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
    end else if (frame_valid) begin
      crossing <= crossing_next;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO word
  // ---------------------------------------------------------------------------
  // The word is decoded from the sample registers without a register of its
  // own, and the FIFO entry registers take it at the next edge.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      frame[2*lane]     = early_data[lane];
      frame[2*lane + 1] = late_data[lane];
    end
  end

  assign frame_data = {crossing_next, late_trig, early_trig, frame};

endmodule
