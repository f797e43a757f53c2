// =============================================================================
// clu_engine.sv : cluster engine from window records to derandomizer
// =============================================================================

module clu_engine
  import nufenen_pkg::*;
#(
  parameter int ROW_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // window records
  output logic                     win_ready,
  input  logic                     rec_valid,
  input  logic [1:0]               rec_index,
  input  logic [FRAME_BITS-1:0]    rec_frame,
  input  logic [CROSSING_BITS-1:0] rec_crossing,
  input  logic                     rec_stale,
  input  logic                     rec_uncorrectable,
  input  logic [5:0]               evt_trigger_count,
  input  logic [CROSSING_BITS-1:0] evt_crossing_fallback,
  input  logic [7:0]               evt_stamp,

  // configuration
  input  logic [PIXEL_COLUMNS-1:0] pixel_mask,
  input  logic [STRIPS-1:0]        strip_mask,
  input  logic [3:0]               pixel_cap,
  input  logic [3:0]               strip_cap,
  input  logic [7:0]               stamp,

  // derandomizer
  output logic                     dr_wr_en,
  output logic [63:0]              dr_wr_data,
  output logic                     dr_wr_last,
  input  logic [9:0]               dr_free,

  // counters
  output logic                     cnt_event,
  output logic                     cnt_truncated,
  output logic                     cnt_discarded,
  output logic [7:0]               perf_latency,
  output logic                     perf_latency_valid,
  output logic [4:0]               perf_engine,
  output logic                     perf_engine_valid
);

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  logic                     load;
  logic                     set_full;
  logic [3*FRAME_BITS-1:0]  set_frame;
  logic [2:0]               set_stale;
  logic [2:0]               set_uncorrectable;
  logic [CROSSING_BITS-1:0] set_crossing;
  logic [5:0]               set_trigger_count;
  logic [CROSSING_BITS-1:0] set_crossing_fallback;
  logic [7:0]               set_stamp;

  clu_window u_window (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .rec_valid             (rec_valid),
    .rec_index             (rec_index),
    .rec_frame             (rec_frame),
    .rec_crossing          (rec_crossing),
    .rec_stale             (rec_stale),
    .rec_uncorrectable     (rec_uncorrectable),
    .evt_trigger_count     (evt_trigger_count),
    .evt_crossing_fallback (evt_crossing_fallback),
    .evt_stamp             (evt_stamp),
    .win_ready             (win_ready),
    .load                  (load),
    .set_full              (set_full),
    .set_frame             (set_frame),
    .set_stale             (set_stale),
    .set_uncorrectable     (set_uncorrectable),
    .set_crossing          (set_crossing),
    .set_trigger_count     (set_trigger_count),
    .set_crossing_fallback (set_crossing_fallback),
    .set_stamp             (set_stamp)
  );

  // ---------------------------------------------------------------------------
  // Image
  // ---------------------------------------------------------------------------
  logic [PIXEL_ROWS*PIXEL_COLUMNS-1:0] pixel_image;
  logic [PIXEL_ROWS-1:0]               pixel_occupied;
  logic [STRIPS-1:0]                   strip_image;
  logic [5:0]                          image_trigger_count;
  logic [CROSSING_BITS-1:0]            image_crossing;
  logic                                image_overflow;
  logic                                image_ecc;
  logic                                image_stale;
  logic [7:0]                          image_stamp;

  clu_image u_image (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .load                  (load),
    .set_frame             (set_frame),
    .set_stale             (set_stale),
    .set_uncorrectable     (set_uncorrectable),
    .set_crossing          (set_crossing),
    .set_trigger_count     (set_trigger_count),
    .set_crossing_fallback (set_crossing_fallback),
    .set_stamp             (set_stamp),
    .pixel_mask            (pixel_mask),
    .strip_mask            (strip_mask),
    .pixel_image           (pixel_image),
    .pixel_occupied        (pixel_occupied),
    .strip_image           (strip_image),
    .image_trigger_count   (image_trigger_count),
    .image_crossing        (image_crossing),
    .image_overflow        (image_overflow),
    .image_ecc             (image_ecc),
    .image_stale           (image_stale),
    .image_stamp           (image_stamp)
  );

  // ---------------------------------------------------------------------------
  // Row units
  // ---------------------------------------------------------------------------
  // Unit u owns rows u, u+ROW_UNITS, u+2*ROW_UNITS and so on.
  logic [ROW_UNITS-1:0]   pixel_valid;
  logic [ROW_UNITS*4-1:0] pixel_row;
  logic [ROW_UNITS*7-1:0] pixel_start;
  logic [ROW_UNITS*3-1:0] pixel_width;
  logic [ROW_UNITS-1:0]   pixel_more;
  logic [ROW_UNITS-1:0]   pixel_take;

  for (genvar unit = 0; unit < ROW_UNITS; unit++) begin : g_unit
    localparam int ROWS = (PIXEL_ROWS - unit + ROW_UNITS - 1) / ROW_UNITS;

    logic [ROWS*PIXEL_COLUMNS-1:0] rows;
    logic [ROWS-1:0]               occupied;

    for (genvar row = 0; row < ROWS; row++) begin : g_rows
      assign rows[row*PIXEL_COLUMNS +: PIXEL_COLUMNS] =
        pixel_image[(unit + row*ROW_UNITS)*PIXEL_COLUMNS +: PIXEL_COLUMNS];
      assign occupied[row] = pixel_occupied[unit + row*ROW_UNITS];
    end

    row_unit #(
      .ROWS      (ROWS),
      .FIRST_ROW (unit),
      .STRIDE    (ROW_UNITS)
    ) u_unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .start      (load),
      .rows       (rows),
      .occupied   (occupied),
      .take       (pixel_take[unit]),
      .head_valid (pixel_valid[unit]),
      .head_row   (pixel_row[unit*4 +: 4]),
      .head_start (pixel_start[unit*7 +: 7]),
      .head_width (pixel_width[unit*3 +: 3]),
      .more       (pixel_more[unit])
    );
  end

  logic       strip_valid;
  logic [6:0] strip_start;
  logic [2:0] strip_width;
  logic       strip_more;
  logic       strip_take;

  row_unit #(
    .ROWS      (1),
    .FIRST_ROW (0),
    .STRIDE    (1)
  ) u_strip_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (load),
    .rows       (strip_image),
    .occupied   (|strip_image),
    .take       (strip_take),
    .head_valid (strip_valid),
    .head_row   (),
    .head_start (strip_start),
    .head_width (strip_width),
    .more       (strip_more)
  );

  // ---------------------------------------------------------------------------
  // Event builder and packer
  // ---------------------------------------------------------------------------
  logic                       pack_ready;
  logic                       header_go;
  logic [31:0]                header;
  logic [3:0]                 pixel_count;
  logic [3:0]                 strip_count;
  logic [MAX_CLUSTERS*14-1:0] pixel_clusters;
  logic [MAX_CLUSTERS*10-1:0] strip_clusters;
  logic [7:0]                 event_stamp;

  evt_build #(
    .ROW_UNITS (ROW_UNITS)
  ) u_build (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .set_full            (set_full),
    .load                (load),
    .image_trigger_count (image_trigger_count),
    .image_crossing      (image_crossing),
    .image_overflow      (image_overflow),
    .image_ecc           (image_ecc),
    .image_stale         (image_stale),
    .image_stamp         (image_stamp),
    .pixel_cap           (pixel_cap),
    .strip_cap           (strip_cap),
    .pixel_valid         (pixel_valid),
    .pixel_row           (pixel_row),
    .pixel_start         (pixel_start),
    .pixel_width         (pixel_width),
    .pixel_more          (pixel_more),
    .pixel_take          (pixel_take),
    .strip_valid         (strip_valid),
    .strip_start         (strip_start),
    .strip_width         (strip_width),
    .strip_more          (strip_more),
    .strip_take          (strip_take),
    .pack_ready          (pack_ready),
    .header_go           (header_go),
    .header              (header),
    .pixel_count         (pixel_count),
    .strip_count         (strip_count),
    .pixel_clusters      (pixel_clusters),
    .strip_clusters      (strip_clusters),
    .event_stamp         (event_stamp),
    .perf_engine         (perf_engine),
    .perf_engine_valid   (perf_engine_valid)
  );

  evt_pack u_pack (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .header_go          (header_go),
    .header             (header),
    .pixel_count        (pixel_count),
    .strip_count        (strip_count),
    .pixel_clusters     (pixel_clusters),
    .strip_clusters     (strip_clusters),
    .event_stamp        (event_stamp),
    .stamp              (stamp),
    .pack_ready         (pack_ready),
    .dr_wr_en           (dr_wr_en),
    .dr_wr_data         (dr_wr_data),
    .dr_wr_last         (dr_wr_last),
    .dr_free            (dr_free),
    .cnt_event          (cnt_event),
    .cnt_truncated      (cnt_truncated),
    .cnt_discarded      (cnt_discarded),
    .perf_latency       (perf_latency),
    .perf_latency_valid (perf_latency_valid)
  );

endmodule
