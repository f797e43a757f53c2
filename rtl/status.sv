// =============================================================================
// status.sv : event counters, performance maxima and SPI snapshot
// =============================================================================

module status
  import nufenen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         counter_clear,
  input  logic         cnt_crossing,
  input  logic         cnt_trigger,
  input  logic         cnt_trig_lost,
  input  logic [2:0]   cnt_ecc_corrected,
  input  logic         cnt_ecc_uncorrected,
  input  logic         cnt_event,
  input  logic         cnt_truncated,
  input  logic         cnt_discarded,
  input  logic [7:0]   perf_latency,
  input  logic         perf_latency_valid,
  input  logic [4:0]   perf_engine,
  input  logic         perf_engine_valid,

  input  logic         fe_aligned,
  input  logic         core_in_reset,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic         bist_refused,
  input  logic         err_inj_pending,
  input  logic [5:0]   bist_fail,
  input  logic [2:0]   bist_fail_macro,
  input  logic [8:0]   bist_fail_addr,

  output logic [7:0]   stamp,

  input  logic         snap_req_toggle,
  output logic         snap_ack_toggle,
  output logic [383:0] snap_data
);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  localparam int COUNTERS = 8;

  logic [2:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  assign increment[0] = {2'd0, cnt_crossing};
  assign increment[1] = {2'd0, cnt_trigger};
  assign increment[2] = {2'd0, cnt_event};
  assign increment[3] = {2'd0, cnt_truncated};
  assign increment[4] = {2'd0, cnt_discarded};
  assign increment[5] = {2'd0, cnt_trig_lost};
  assign increment[6] = cnt_ecc_corrected;
  assign increment[7] = {2'd0, cnt_ecc_uncorrected};

  // The increment is added to the low three bits, and its carry moves up
  // through byte segments whose carries come from AND trees, not from the
  // segment below, so no carry chain is longer than a byte. A plain 32-bit
  // add mapped to one ripple chain and missed setup at 8.0 ns.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [3:0]  low_sum;
    logic [3:0]  carry;
    logic [31:0] next;

    assign low_sum  = {1'b0, count[index][2:0]} + {1'b0, increment[index]};
    assign carry[0] = low_sum[3];
    assign carry[1] = low_sum[3] && (&count[index][7:3]);
    assign carry[2] = low_sum[3] && (&count[index][15:3]);
    assign carry[3] = low_sum[3] && (&count[index][23:3]);

    assign next[2:0]   = low_sum[2:0];
    assign next[7:3]   = count[index][7:3] + 5'(carry[0]);
    assign next[15:8]  = count[index][15:8] + 8'(carry[1]);
    assign next[23:16] = count[index][23:16] + 8'(carry[2]);
    assign next[31:24] = count[index][31:24] + 8'(carry[3]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (counter_clear) begin
        count[index] <= '0;
      end else if (increment[index] != 3'd0) begin
        count[index] <= next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Performance maxima
  // ---------------------------------------------------------------------------
  logic [7:0] latency_max;
  logic [4:0] engine_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
      engine_max  <= '0;
    end else if (counter_clear) begin
      latency_max <= '0;
      engine_max  <= '0;
    end else begin
      if (perf_latency_valid && perf_latency > latency_max) begin
        latency_max <= perf_latency;
      end
      if (perf_engine_valid && perf_engine > engine_max) begin
        engine_max <= perf_engine;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stamp
  // ---------------------------------------------------------------------------
  logic [7:0] stamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 8'd1;
    end
  end

  assign stamp = stamp_q;

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  logic        aligned_sync;
  logic        request_sync;
  logic        request_seen;
  logic        snap_clk;
  logic [31:0] status_word;
  logic [31:0] bist_word;
  logic [31:0] snap_words [12];

  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snap_req_toggle, fe_aligned}),
    .q     ({request_sync, aligned_sync})
  );

  // request seen, doubles as acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (request_sync ^ request_seen),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  // STATUS and BIST_RESULT layouts
  assign status_word = {25'd0,
                        err_inj_pending,
                        bist_refused,
                        bist_pass,
                        bist_done,
                        bist_busy,
                        core_in_reset,
                        aligned_sync};

  assign bist_word = {|bist_fail,
                      13'd0,
                      bist_fail_addr,
                      bist_fail_macro,
                      bist_fail};

  // The acknowledge toggles on the same edge that loads the snapshot, and the
  // words stay unchanged until the next request.
  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 12; index++) begin
        snap_words[index] <= '0;
      end
    end else begin
      snap_words[0] <= status_word;
      snap_words[1] <= bist_word;
      for (int index = 0; index < COUNTERS; index++) begin
        snap_words[index + 2] <= count[index];
      end
      snap_words[10] <= {24'd0, latency_max};
      snap_words[11] <= {27'd0, engine_max};
    end
  end

  for (genvar index = 0; index < 12; index++) begin : g_snap_data
    assign snap_data[32 * index +: 32] = snap_words[index];
  end

  assign snap_ack_toggle = request_seen;

endmodule
