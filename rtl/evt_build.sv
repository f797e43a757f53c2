// =============================================================================
// evt_build.sv : row-major cluster merge, caps and event sequencing
// =============================================================================

module evt_build
  import nufenen_pkg::*;
#(
  parameter int ROW_UNITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          set_full,
  output logic                          load,

  input  logic [5:0]                    image_trigger_count,
  input  logic [CROSSING_BITS-1:0]      image_crossing,
  input  logic                          image_overflow,
  input  logic                          image_ecc,
  input  logic                          image_stale,
  input  logic [7:0]                    image_stamp,
  input  logic [3:0]                    pixel_cap,
  input  logic [3:0]                    strip_cap,

  input  logic [ROW_UNITS-1:0]          pixel_valid,
  input  logic [ROW_UNITS*4-1:0]        pixel_row,
  input  logic [ROW_UNITS*7-1:0]        pixel_start,
  input  logic [ROW_UNITS*3-1:0]        pixel_width,
  input  logic [ROW_UNITS-1:0]          pixel_more,
  output logic [ROW_UNITS-1:0]          pixel_take,

  input  logic                          strip_valid,
  input  logic [6:0]                    strip_start,
  input  logic [2:0]                    strip_width,
  input  logic                          strip_more,
  output logic                          strip_take,

  input  logic                          pack_ready,
  output logic                          header_go,
  output logic [31:0]                   header,
  output logic [3:0]                    pixel_count,
  output logic [3:0]                    strip_count,
  output logic [MAX_CLUSTERS*14-1:0]    pixel_clusters,
  output logic [MAX_CLUSTERS*10-1:0]    strip_clusters,
  output logic [7:0]                    event_stamp,

  output logic [4:0]                    perf_engine,
  output logic                          perf_engine_valid
);

  // ---------------------------------------------------------------------------
  // Event phase
  // ---------------------------------------------------------------------------
  // The units fetch their first row one cycle after the load and have a head
  // ready one cycle later, so takes begin on the third cycle.
  logic busy;
  logic begin_event;
  logic arm;
  logic active;
  logic release_image;

  assign load = set_full && (!busy || release_image);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      begin_event <= 1'b0;
      arm         <= 1'b0;
      active      <= 1'b0;
      header_go   <= 1'b0;
    end else begin
      busy        <= load || (busy && !release_image);
      begin_event <= load;
      arm         <= begin_event;
      active      <= arm || (active && !release_image);
      header_go   <= release_image;
    end
  end

  // ---------------------------------------------------------------------------
  // Row-major choice
  // ---------------------------------------------------------------------------
  logic [PIXEL_ROWS-1:0] occupied;
  logic [PIXEL_ROWS-1:0] lowest;
  logic [ROW_UNITS-1:0]  chosen;
  logic [13:0]           pixel_bus;
  logic                  pixel_any;
  logic                  remaining;

  always_comb begin
    for (int row = 0; row < PIXEL_ROWS; row++)
      occupied[row] = pixel_valid[row % ROW_UNITS]
                      && (pixel_row[(row % ROW_UNITS)*4 +: 4] == 4'(row));

    for (int row = 0; row < PIXEL_ROWS; row++) begin
      lowest[row] = occupied[row];
      for (int lower = 0; lower < PIXEL_ROWS; lower++)
        if (lower < row)
          lowest[row] &= !occupied[lower];
    end

    chosen = '0;
    for (int row = 0; row < PIXEL_ROWS; row++)
      chosen[row % ROW_UNITS] |= lowest[row];

    pixel_bus = '0;
    for (int row = 0; row < PIXEL_ROWS; row++)
      pixel_bus[13:10] |= {4{lowest[row]}} & 4'(row);
    for (int unit = 0; unit < ROW_UNITS; unit++) begin
      pixel_bus[9:3] |= {7{chosen[unit]}} & pixel_start[unit*7 +: 7];
      pixel_bus[2:0] |= {3{chosen[unit]}} & pixel_width[unit*3 +: 3];
    end

    pixel_any = |pixel_valid;

    remaining = 1'b0;
    for (int unit = 0; unit < ROW_UNITS; unit++)
      remaining |= chosen[unit] ? pixel_more[unit] : pixel_valid[unit];
  end

  // ---------------------------------------------------------------------------
  // Caps and completion
  // ---------------------------------------------------------------------------
  logic [3:0] pixel_limit;
  logic [3:0] strip_limit;
  logic       pixel_over;
  logic       strip_over;
  logic       pixel_open;
  logic       pixel_last;
  logic       pixel_go;
  logic       pixel_done;
  logic       strip_open;
  logic       strip_last;
  logic       strip_go;
  logic       strip_done;

  assign pixel_open = pixel_count < pixel_limit;
  assign pixel_last = (pixel_count + 4'd1) == pixel_limit;
  assign pixel_go   = active && pixel_open && pixel_any;
  assign pixel_take = {ROW_UNITS{pixel_go}} & chosen;

  assign strip_open = strip_count < strip_limit;
  assign strip_last = (strip_count + 4'd1) == strip_limit;
  assign strip_go   = active && strip_open && strip_valid;
  assign strip_take = strip_go;

  // Units refill without a gap, so no valid head means nothing is left. The
  // take that reaches the cap also ends the event in the same cycle.
  assign pixel_done = !pixel_open || !pixel_any || pixel_last;
  assign strip_done = !strip_open || !strip_valid || strip_last;

  assign release_image = active && pixel_done && strip_done && pack_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_limit <= '0;
      strip_limit <= '0;
      pixel_count <= '0;
      strip_count <= '0;
      pixel_over  <= 1'b0;
      strip_over  <= 1'b0;
    end else if (begin_event) begin
      pixel_limit <= (pixel_cap > 4'd8) ? 4'd8 : pixel_cap;
      strip_limit <= (strip_cap > 4'd8) ? 4'd8 : strip_cap;
      pixel_count <= '0;
      strip_count <= '0;
      pixel_over  <= 1'b0;
      strip_over  <= 1'b0;
    end else begin
      if (pixel_go)
        pixel_count <= pixel_count + 4'd1;
      if (strip_go)
        strip_count <= strip_count + 4'd1;
      // cap flags: clusters left after the capping take, or any under cap 0
      if ((pixel_go && pixel_last && remaining) || (active && pixel_limit == 4'd0 && pixel_any))
        pixel_over <= 1'b1;
      if ((strip_go && strip_last && strip_more) || (active && strip_limit == 4'd0 && strip_valid))
        strip_over <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster slots
  // ---------------------------------------------------------------------------
  // Slots are cleared when an event begins, so unused slots pack as zeros. An
  // event begins no earlier than the header write of the one before, which
  // reads the slots in that same cycle.
  logic [13:0] pixel_data;
  logic [9:0]  strip_data;

  assign pixel_data = begin_event ? 14'd0 : pixel_bus;
  assign strip_data = begin_event ? 10'd0 : {strip_start, strip_width};

  for (genvar slot = 0; slot < MAX_CLUSTERS; slot++) begin : g_slot
    logic        pixel_clk;
    logic        strip_clk;
    logic [13:0] pixel_cluster;
    logic [9:0]  strip_cluster;

    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (begin_event || (pixel_go && pixel_count == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    clock_gate u_strip_gate (
      .clk         (clk),
      .enable      (begin_event || (strip_go && strip_count == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (strip_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
      if (!rst_n) pixel_cluster <= '0;
      else        pixel_cluster <= pixel_data;
    end

    always_ff @(posedge strip_clk or negedge rst_n) begin
      if (!rst_n) strip_cluster <= '0;
      else        strip_cluster <= strip_data;
    end

    // slot 0 is sent first
    assign pixel_clusters[(MAX_CLUSTERS-1-slot)*14 +: 14] = pixel_cluster;
    assign strip_clusters[(MAX_CLUSTERS-1-slot)*10 +: 10] = strip_cluster;
  end

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------
  // The image stage may take the next event while this header is still to be
  // written, so the fields are copied when the event begins.
  logic [5:0]               trigger_count;
  logic [CROSSING_BITS-1:0] crossing;
  logic                     overflow;
  logic                     ecc;
  logic                     stale;
  logic                     field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (begin_event),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= '0;
      crossing      <= '0;
      overflow      <= 1'b0;
      ecc           <= 1'b0;
      stale         <= 1'b0;
      event_stamp   <= '0;
    end else begin
      trigger_count <= image_trigger_count;
      crossing      <= image_crossing;
      overflow      <= image_overflow;
      ecc           <= image_ecc;
      stale         <= image_stale;
      event_stamp   <= image_stamp;
    end
  end

  assign header = {trigger_count, crossing, pixel_count, strip_count,
                   overflow, pixel_over, strip_over, ecc, stale, 1'b0};

  // ---------------------------------------------------------------------------
  // Engine cycles
  // ---------------------------------------------------------------------------
  logic [4:0] engine_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_cycles     <= '0;
      perf_engine       <= '0;
      perf_engine_valid <= 1'b0;
    end else begin
      if (load)
        engine_cycles <= 5'd1;
      else if (busy && engine_cycles != 5'd31)
        engine_cycles <= engine_cycles + 5'd1;

      perf_engine_valid <= release_image;
      if (release_image)
        perf_engine <= engine_cycles;
    end
  end

endmodule
