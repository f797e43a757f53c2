// =============================================================================
// nufenen_core.sv : core units, clock roots, resets and macros
// =============================================================================

module nufenen_core
  import nufenen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic [39:0] fe_data,
  input  logic        fe_trig,
  output logic        out_clk,
  output logic [3:0]  out_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------
  logic fe_clk_root;
  logic spi_clk_root;

  // Scan shifts every domain from the core clock pad.
  clock_mux u_fe_clk_mux (
    .clk0    (fe_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fe_clk_root)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk_root)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic fe_rst_n;
  logic dp_rst_n;
  logic fe_dp_rst_n;
  logic fe_reset;
  logic fe_reset_sync;
  logic fe_dp_rst_n_q;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fe_rst_sync (
    .clk       (fe_clk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  sync_2ff u_fe_reset_sync (
    .clk   (fe_clk_root),
    .rst_n (fe_rst_n),
    .d     (fe_reset),
    .q     (fe_reset_sync)
  );

  always_ff @(posedge fe_clk_root or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_dp_rst_n_q <= 1'b0;
    end else begin
      fe_dp_rst_n_q <= !fe_reset_sync;
    end
  end

  assign fe_dp_rst_n = test_mode ? rst_n : fe_dp_rst_n_q;

  // ---------------------------------------------------------------------------
  // Front end and crossing FIFO
  // ---------------------------------------------------------------------------
  logic                 fe_aligned;
  logic                 frame_valid;
  logic [FIFO_BITS-1:0] frame_data;
  logic                 fifo_valid;
  logic [FIFO_BITS-1:0] fifo_data;
  logic                 fifo_pop;
  logic                 fe_in_reset;

  fe_rx u_fe_rx (
    .clk         (fe_clk_root),
    .rst_n       (fe_dp_rst_n),
    .lane_data   (fe_data),
    .lane_trig   (fe_trig),
    .aligned     (fe_aligned),
    .frame_valid (frame_valid),
    .frame_data  (frame_data)
  );

  cross_fifo u_cross_fifo (
    .wr_clk         (fe_clk_root),
    .wr_rst_n       (fe_dp_rst_n),
    .wr_en          (frame_valid),
    .wr_data        (frame_data),
    .rd_clk         (clk),
    .rd_rst_n       (dp_rst_n),
    .rd_en          (fifo_pop),
    .rd_valid       (fifo_valid),
    .rd_data        (fifo_data),
    .rd_fe_in_reset (fe_in_reset),
    .scan_en        (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Latency buffer
  // ---------------------------------------------------------------------------
  logic [8:0]   latency;
  logic [6:0]   inject_bit_a;
  logic         inject_en_a;
  logic [6:0]   inject_bit_b;
  logic         inject_en_b;
  logic [11:0]  inject_crossing;
  logic         inject_arm;
  logic         inject_pending;
  logic [7:0]   stamp;

  logic         lb_men;
  logic         lb_wen;
  logic         lb_ren;
  logic [8:0]   lb_addr;
  logic [127:0] lb_din;
  logic [127:0] lb_dout;

  logic         win_ready;
  logic         rec_valid;
  logic [1:0]   rec_index;
  logic [79:0]  rec_frame;
  logic [11:0]  rec_crossing;
  logic         rec_stale;
  logic         rec_uncorrectable;
  logic [5:0]   evt_trigger_count;
  logic [11:0]  evt_crossing_fallback;
  logic [7:0]   evt_stamp;

  logic         cnt_crossing;
  logic         cnt_trigger;
  logic         cnt_trig_lost;
  logic [2:0]   cnt_ecc_corrected;
  logic         cnt_ecc_uncorrected;

  lb_ctrl u_lb_ctrl (
    .clk                   (clk),
    .rst_n                 (dp_rst_n),
    .cfg_rst_n             (core_rst_n),
    .scan_en               (scan_en),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_pop              (fifo_pop),
    .fe_in_reset           (fe_in_reset),
    .latency               (latency),
    .inject_bit_a          (inject_bit_a),
    .inject_en_a           (inject_en_a),
    .inject_bit_b          (inject_bit_b),
    .inject_en_b           (inject_en_b),
    .inject_crossing       (inject_crossing),
    .inject_arm            (inject_arm),
    .inject_pending        (inject_pending),
    .stamp                 (stamp),
    .lb_men                (lb_men),
    .lb_wen                (lb_wen),
    .lb_ren                (lb_ren),
    .lb_addr               (lb_addr),
    .lb_din                (lb_din),
    .lb_dout               (lb_dout),
    .win_ready             (win_ready),
    .rec_valid             (rec_valid),
    .rec_index             (rec_index),
    .rec_frame             (rec_frame),
    .rec_crossing          (rec_crossing),
    .rec_stale             (rec_stale),
    .rec_uncorrectable     (rec_uncorrectable),
    .evt_trigger_count     (evt_trigger_count),
    .evt_crossing_fallback (evt_crossing_fallback),
    .evt_stamp             (evt_stamp),
    .cnt_crossing          (cnt_crossing),
    .cnt_trigger           (cnt_trigger),
    .cnt_trig_lost         (cnt_trig_lost),
    .cnt_ecc_corrected     (cnt_ecc_corrected),
    .cnt_ecc_uncorrected   (cnt_ecc_uncorrected)
  );

  // ---------------------------------------------------------------------------
  // BIST bus, shared by all six macros
  // ---------------------------------------------------------------------------
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;

  // ---------------------------------------------------------------------------
  // Latency-buffer macros
  // ---------------------------------------------------------------------------
  sram_512x32 u_lb_sram0 (
    .clk       (clk),
    .men       (lb_men),
    .wen       (lb_wen),
    .ren       (lb_ren),
    .addr      (lb_addr),
    .din       (lb_din[31:0]),
    .dout      (lb_dout[31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  sram_512x32 u_lb_sram1 (
    .clk       (clk),
    .men       (lb_men),
    .wen       (lb_wen),
    .ren       (lb_ren),
    .addr      (lb_addr),
    .din       (lb_din[63:32]),
    .dout      (lb_dout[63:32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  sram_512x32 u_lb_sram2 (
    .clk       (clk),
    .men       (lb_men),
    .wen       (lb_wen),
    .ren       (lb_ren),
    .addr      (lb_addr),
    .din       (lb_din[95:64]),
    .dout      (lb_dout[95:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  sram_512x32 u_lb_sram3 (
    .clk       (clk),
    .men       (lb_men),
    .wen       (lb_wen),
    .ren       (lb_ren),
    .addr      (lb_addr),
    .din       (lb_din[127:96]),
    .dout      (lb_dout[127:96]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Cluster engine and event builder
  // ---------------------------------------------------------------------------
  logic [119:0] pixel_mask;
  logic [119:0] strip_mask;
  logic [3:0]   pixel_cap;
  logic [3:0]   strip_cap;

  logic         dr_wr_en;
  logic [63:0]  dr_wr_data;
  logic         dr_wr_last;
  logic [9:0]   dr_free;

  logic         cnt_event;
  logic         cnt_truncated;
  logic         cnt_discarded;
  logic [7:0]   perf_latency;
  logic         perf_latency_valid;
  logic [4:0]   perf_engine;
  logic         perf_engine_valid;

  clu_engine u_engine (
    .clk                   (clk),
    .rst_n                 (dp_rst_n),
    .scan_en               (scan_en),
    .win_ready             (win_ready),
    .rec_valid             (rec_valid),
    .rec_index             (rec_index),
    .rec_frame             (rec_frame),
    .rec_crossing          (rec_crossing),
    .rec_stale             (rec_stale),
    .rec_uncorrectable     (rec_uncorrectable),
    .evt_trigger_count     (evt_trigger_count),
    .evt_crossing_fallback (evt_crossing_fallback),
    .evt_stamp             (evt_stamp),
    .pixel_mask            (pixel_mask),
    .strip_mask            (strip_mask),
    .pixel_cap             (pixel_cap),
    .strip_cap             (strip_cap),
    .stamp                 (stamp),
    .dr_wr_en              (dr_wr_en),
    .dr_wr_data            (dr_wr_data),
    .dr_wr_last            (dr_wr_last),
    .dr_free               (dr_free),
    .cnt_event             (cnt_event),
    .cnt_truncated         (cnt_truncated),
    .cnt_discarded         (cnt_discarded),
    .perf_latency          (perf_latency),
    .perf_latency_valid    (perf_latency_valid),
    .perf_engine           (perf_engine),
    .perf_engine_valid     (perf_engine_valid)
  );

  // ---------------------------------------------------------------------------
  // Derandomizer
  // ---------------------------------------------------------------------------
  logic        dr_men;
  logic        dr_wen;
  logic        dr_ren;
  logic [8:0]  dr_addr;
  logic [63:0] dr_din;
  logic [63:0] dr_dout;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_take;

  derand u_derand (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .scan_en    (scan_en),
    .wr_en      (dr_wr_en),
    .wr_data    (dr_wr_data),
    .wr_last    (dr_wr_last),
    .free       (dr_free),
    .dr_men     (dr_men),
    .dr_wen     (dr_wen),
    .dr_ren     (dr_ren),
    .dr_addr    (dr_addr),
    .dr_din     (dr_din),
    .dr_dout    (dr_dout),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_take  (word_take)
  );

  sram_512x32 u_dr_sram0 (
    .clk       (clk),
    .men       (dr_men),
    .wen       (dr_wen),
    .ren       (dr_ren),
    .addr      (dr_addr),
    .din       (dr_din[63:32]),
    .dout      (dr_dout[63:32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  sram_512x32 u_dr_sram1 (
    .clk       (clk),
    .men       (dr_men),
    .wen       (dr_wen),
    .ren       (dr_ren),
    .addr      (dr_addr),
    .din       (dr_din[31:0]),
    .dout      (dr_dout[31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .scan_en   (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Output serializer and scan outputs
  // ---------------------------------------------------------------------------
  logic [3:0] lane_data;
  logic       lane_clk;
  logic [3:0] scan_in;

  out_ser u_out_ser (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_take  (word_take),
    .lane_data  (lane_data),
    .lane_clk   (lane_clk)
  );

  // Scan chains run from these lanes to out_data; the chains are stitched
  // after placement, so until then each chain is an empty path.
  assign scan_in[0] = fe_data[0];
  assign scan_in[1] = fe_data[13];
  assign scan_in[2] = fe_data[26];
  assign scan_in[3] = fe_data[39];

  assign out_data = test_mode ? scan_in : lane_data;
  assign out_clk  = lane_clk;

  // ---------------------------------------------------------------------------
  // SPI, configuration and status
  // ---------------------------------------------------------------------------
  logic [1:0]   spi_control;
  logic [8:0]   spi_latency;
  logic [3:0]   spi_pixel_cap;
  logic [3:0]   spi_strip_cap;
  logic [27:0]  spi_err_inj;
  logic [119:0] spi_pixel_mask;
  logic [119:0] spi_strip_mask;
  logic         spi_cfg_toggle;
  logic         spi_bist_toggle;
  logic         spi_clear_toggle;
  logic         spi_arm_toggle;
  logic         snap_req_toggle;
  logic         snap_ack_toggle;
  logic [383:0] snap_data;

  logic         core_in_reset;
  logic         bist_start;
  logic         bist_refused;
  logic         counter_clear;
  logic         bist_active;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [5:0]   bist_fail;
  logic [2:0]   bist_fail_macro;
  logic [8:0]   bist_fail_addr;

  spi_regs u_spi_regs (
    .clk             (spi_clk_root),
    .rst_n           (rst_n),
    .cs_n            (spi_cs_n),
    .test_mode       (test_mode),
    .mosi            (spi_mosi),
    .miso            (spi_miso),
    .control         (spi_control),
    .latency         (spi_latency),
    .pixel_cap       (spi_pixel_cap),
    .strip_cap       (spi_strip_cap),
    .err_inj         (spi_err_inj),
    .pixel_mask      (spi_pixel_mask),
    .strip_mask      (spi_strip_mask),
    .cfg_toggle      (spi_cfg_toggle),
    .bist_toggle     (spi_bist_toggle),
    .clear_toggle    (spi_clear_toggle),
    .arm_toggle      (spi_arm_toggle),
    .snap_req_toggle (snap_req_toggle),
    .snap_ack_toggle (snap_ack_toggle),
    .snap_data       (snap_data)
  );

  core_cfg u_core_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .spi_control      (spi_control),
    .spi_latency      (spi_latency),
    .spi_pixel_cap    (spi_pixel_cap),
    .spi_strip_cap    (spi_strip_cap),
    .spi_err_inj      (spi_err_inj),
    .spi_pixel_mask   (spi_pixel_mask),
    .spi_strip_mask   (spi_strip_mask),
    .spi_cfg_toggle   (spi_cfg_toggle),
    .spi_bist_toggle  (spi_bist_toggle),
    .spi_clear_toggle (spi_clear_toggle),
    .spi_arm_toggle   (spi_arm_toggle),
    .bist_active      (bist_active),
    .latency          (latency),
    .pixel_cap        (pixel_cap),
    .strip_cap        (strip_cap),
    .pixel_mask       (pixel_mask),
    .strip_mask       (strip_mask),
    .inject_bit_a     (inject_bit_a),
    .inject_en_a      (inject_en_a),
    .inject_bit_b     (inject_bit_b),
    .inject_en_b      (inject_en_b),
    .inject_crossing  (inject_crossing),
    .inject_arm       (inject_arm),
    .dp_rst_n         (dp_rst_n),
    .core_in_reset    (core_in_reset),
    .fe_reset         (fe_reset),
    .bist_start       (bist_start),
    .bist_refused     (bist_refused),
    .counter_clear    (counter_clear)
  );

  status u_status (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .counter_clear       (counter_clear),
    .cnt_crossing        (cnt_crossing),
    .cnt_trigger         (cnt_trigger),
    .cnt_trig_lost       (cnt_trig_lost),
    .cnt_ecc_corrected   (cnt_ecc_corrected),
    .cnt_ecc_uncorrected (cnt_ecc_uncorrected),
    .cnt_event           (cnt_event),
    .cnt_truncated       (cnt_truncated),
    .cnt_discarded       (cnt_discarded),
    .perf_latency        (perf_latency),
    .perf_latency_valid  (perf_latency_valid),
    .perf_engine         (perf_engine),
    .perf_engine_valid   (perf_engine_valid),
    .fe_aligned          (fe_aligned),
    .core_in_reset       (core_in_reset),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_refused        (bist_refused),
    .err_inj_pending     (inject_pending),
    .bist_fail           (bist_fail),
    .bist_fail_macro     (bist_fail_macro),
    .bist_fail_addr      (bist_fail_addr),
    .stamp               (stamp),
    .snap_req_toggle     (snap_req_toggle),
    .snap_ack_toggle     (snap_ack_toggle),
    .snap_data           (snap_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .lb_dout     (lb_dout),
    .dr_dout     (dr_dout),
    .bist_active (bist_active),
    .busy        (bist_busy),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_fail),
    .fail_macro  (bist_fail_macro),
    .fail_addr   (bist_fail_addr)
  );

endmodule
