// =============================================================================
// clu_window.sv : double-buffered window record sets
// =============================================================================

module clu_window
  import nufenen_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        rec_valid,
  input  logic [1:0]                  rec_index,
  input  logic [FRAME_BITS-1:0]       rec_frame,
  input  logic [CROSSING_BITS-1:0]    rec_crossing,
  input  logic                        rec_stale,
  input  logic                        rec_uncorrectable,
  input  logic [5:0]                  evt_trigger_count,
  input  logic [CROSSING_BITS-1:0]    evt_crossing_fallback,
  input  logic [7:0]                  evt_stamp,
  output logic                        win_ready,

  input  logic                        load,
  output logic                        set_full,
  output logic [3*FRAME_BITS-1:0]     set_frame,
  output logic [2:0]                  set_stale,
  output logic [2:0]                  set_uncorrectable,
  output logic [CROSSING_BITS-1:0]    set_crossing,
  output logic [5:0]                  set_trigger_count,
  output logic [CROSSING_BITS-1:0]    set_crossing_fallback,
  output logic [7:0]                  set_stamp
);

  // ---------------------------------------------------------------------------
  // Set pointers
  // ---------------------------------------------------------------------------
  logic [1:0] full;
  logic       fill_set;
  logic       drain_set;
  logic [2:0] drain_slot;
  logic       filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full       <= 2'b00;
      fill_set   <= 1'b0;
      drain_set  <= 1'b0;
      drain_slot <= '0;
      filling    <= 1'b0;
    end else begin
      if (load) begin
        full[drain_set] <= 1'b0;
        drain_set       <= ~drain_set;
        drain_slot      <= ~drain_slot;
      end

      if (rec_valid) begin
        filling <= (rec_index != 2'd2);
        if (rec_index == 2'd2) begin
          full[fill_set] <= 1'b1;
          fill_set       <= ~fill_set;
        end
      end
    end
  end

  // Records arrive four cycles after lb_ctrl starts their reads, so a second
  // start can be made before the first record of the event ahead of it. That
  // event takes one set and the second the other, so an event is offered
  // only while both sets are free.
  assign win_ready = !full[0] && !full[1] && !filling;
  assign set_full  = full[drain_set];

  // ---------------------------------------------------------------------------
  // Record storage
  // ---------------------------------------------------------------------------
  logic [FRAME_BITS-1:0]    frame_q     [2][3];
  logic                     stale_q     [2][3];
  logic                     uncorr_q    [2][3];
  logic [CROSSING_BITS-1:0] crossing_q  [2];
  logic [5:0]               trigger_q   [2];
  logic [CROSSING_BITS-1:0] fallback_q  [2];
  logic [7:0]               stamp_q     [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      logic                  write;
      logic                  gated_clk;
      logic [FRAME_BITS-1:0] frame;
      logic                  stale;
      logic                  uncorrectable;

      assign write = rec_valid && (rec_index == 2'(slot)) && (fill_set == 1'(set));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          frame         <= '0;
          stale         <= 1'b0;
          uncorrectable <= 1'b0;
        end else begin
          frame         <= rec_frame;
          stale         <= rec_stale;
          uncorrectable <= rec_uncorrectable;
        end
      end

      assign frame_q[set][slot]  = frame;
      assign stale_q[set][slot]  = stale;
      assign uncorr_q[set][slot] = uncorrectable;

      // crossing number of record 1, event fields with record 2
      if (slot == 1) begin : g_crossing
        logic [CROSSING_BITS-1:0] crossing;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) crossing <= '0;
          else        crossing <= rec_crossing;
        end

        assign crossing_q[set] = crossing;
      end

      if (slot == 2) begin : g_event
        logic [5:0]               trigger_count;
        logic [CROSSING_BITS-1:0] fallback;
        logic [7:0]               stamp;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            trigger_count <= '0;
            fallback      <= '0;
            stamp         <= '0;
          end else begin
            trigger_count <= evt_trigger_count;
            fallback      <= evt_crossing_fallback;
            stamp         <= evt_stamp;
          end
        end

        assign trigger_q[set]  = trigger_count;
        assign fallback_q[set] = fallback;
        assign stamp_q[set]    = stamp;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest set to the image
  // ---------------------------------------------------------------------------
  // Each slot's 80-bit select has a copy of drain_set of its own, which
  // toggles with it. The buffer tree behind the single register took about
  // 1 ns of run 32's worst path, drain_set into the image.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      set_frame[slot*FRAME_BITS +: FRAME_BITS] = frame_q[drain_slot[slot]][slot];
      set_stale[slot]                          = stale_q[drain_set][slot];
      set_uncorrectable[slot]                  = uncorr_q[drain_set][slot];
    end
    set_crossing          = crossing_q[drain_set];
    set_trigger_count     = trigger_q[drain_set];
    set_crossing_fallback = fallback_q[drain_set];
    set_stamp             = stamp_q[drain_set];
  end

endmodule
