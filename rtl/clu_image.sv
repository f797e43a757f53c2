// =============================================================================
// clu_image.sv : pixel and strip images loaded from a window
// =============================================================================

module clu_image
  import nufenen_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                load,
  input  logic [3*FRAME_BITS-1:0]             set_frame,
  input  logic [2:0]                          set_stale,
  input  logic [2:0]                          set_uncorrectable,
  input  logic [CROSSING_BITS-1:0]            set_crossing,
  input  logic [5:0]                          set_trigger_count,
  input  logic [CROSSING_BITS-1:0]            set_crossing_fallback,
  input  logic [7:0]                          set_stamp,
  input  logic [PIXEL_COLUMNS-1:0]            pixel_mask,
  input  logic [STRIPS-1:0]                   strip_mask,

  output logic [PIXEL_ROWS*PIXEL_COLUMNS-1:0] pixel_image,
  output logic [PIXEL_ROWS-1:0]               pixel_occupied,
  output logic [STRIPS-1:0]                   strip_image,
  output logic [5:0]                          image_trigger_count,
  output logic [CROSSING_BITS-1:0]            image_crossing,
  output logic                                image_overflow,
  output logic                                image_ecc,
  output logic                                image_stale,
  output logic [7:0]                          image_stamp
);

  localparam int RECORDS = 6;

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  logic [2:0]  crossing_valid;
  logic [2:0]  overflow;
  logic [15:0] pixel_map     [RECORDS];
  logic [1:0]  region_row    [RECORDS];
  logic [4:0]  region_column [RECORDS];
  logic [7:0]  strip_map     [RECORDS];
  logic [3:0]  strip_group   [RECORDS];
  logic        record_valid  [RECORDS];

  always_comb begin
    for (int crossing = 0; crossing < 3; crossing++) begin
      logic [FRAME_BITS-1:0] frame;

      frame = set_frame[crossing*FRAME_BITS +: FRAME_BITS];
      crossing_valid[crossing] = !set_stale[crossing] && !set_uncorrectable[crossing];

      pixel_map[2*crossing]       = frame[15:0];
      region_row[2*crossing]      = frame[22:21];
      region_column[2*crossing]   = frame[20:16];
      pixel_map[2*crossing+1]     = frame[38:23];
      region_row[2*crossing+1]    = frame[45:44];
      region_column[2*crossing+1] = frame[43:39];
      strip_map[2*crossing]       = frame[53:46];
      strip_group[2*crossing]     = frame[57:54];
      strip_map[2*crossing+1]     = frame[65:58];
      strip_group[2*crossing+1]   = frame[69:66];
      record_valid[2*crossing]    = crossing_valid[crossing];
      record_valid[2*crossing+1]  = crossing_valid[crossing];
      overflow[crossing]          = crossing_valid[crossing] && (|frame[79:70]);
    end
  end

  // ---------------------------------------------------------------------------
  // Region decode
  // ---------------------------------------------------------------------------
  // Columns 30 and 31 decode to no region, which drops those records. The
  // pixel mask is applied to each record map through its column region, which
  // costs far less than masking every image bit.
  logic [4*REGION_COLUMNS-1:0] region_hit [RECORDS];
  logic [15:0]                 masked_map [RECORDS];
  logic [14:0]                 group_hit  [RECORDS];

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      logic [3:0] column_mask;

      column_mask = '0;
      for (int column = 0; column < REGION_COLUMNS; column++) begin
        for (int row = 0; row < 4; row++)
          region_hit[record][row*REGION_COLUMNS + column] = record_valid[record]
            && (region_row[record] == 2'(row)) && (region_column[record] == 5'(column));
        if (region_column[record] == 5'(column))
          column_mask = pixel_mask[4*column +: 4];
      end

      for (int bit_index = 0; bit_index < 16; bit_index++)
        masked_map[record][bit_index] = pixel_map[record][bit_index] && !column_mask[bit_index % 4];

      for (int group = 0; group < 15; group++)
        group_hit[record][group] = record_valid[record] && (strip_group[record] == 4'(group));
    end
  end

  // ---------------------------------------------------------------------------
  // Image bits
  // ---------------------------------------------------------------------------
  logic [PIXEL_ROWS*PIXEL_COLUMNS-1:0] pixel_next;
  logic [STRIPS-1:0]                   strip_next;

  for (genvar row = 0; row < PIXEL_ROWS; row++) begin : g_pixel_row
    for (genvar column = 0; column < PIXEL_COLUMNS; column++) begin : g_pixel
      logic [RECORDS-1:0] hit;

      for (genvar record = 0; record < RECORDS; record++) begin : g_record
        assign hit[record] = region_hit[record][(row/4)*REGION_COLUMNS + column/4]
                             && masked_map[record][4*(row%4) + column%4];
      end

      assign pixel_next[row*PIXEL_COLUMNS + column] = |hit;
    end
  end

  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic [RECORDS-1:0] hit;

    for (genvar record = 0; record < RECORDS; record++) begin : g_record
      assign hit[record] = group_hit[record][strip/8] && strip_map[record][strip%8];
    end

    assign strip_next[strip] = (|hit) && !strip_mask[strip];
  end

  // ---------------------------------------------------------------------------
  // Row occupied flags
  // ---------------------------------------------------------------------------
  // A row is occupied when a record of a decoded column region sets a bit of
  // its map in that row. The flag is loaded with the row, so the row units
  // pick rows without reducing 120 image bits in their own cycle.
  logic [PIXEL_ROWS-1:0] occupied_next;

  always_comb begin
    for (int row = 0; row < PIXEL_ROWS; row++) begin
      occupied_next[row] = 1'b0;
      for (int record = 0; record < RECORDS; record++)
        occupied_next[row] |= record_valid[record]
                              && (region_row[record] == 2'(row / 4))
                              && (region_column[record] < 5'(REGION_COLUMNS))
                              && (|masked_map[record][4*(row%4) +: 4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Image registers
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < PIXEL_ROWS; row++) begin : g_row
    logic                     gated_clk;
    logic [PIXEL_COLUMNS-1:0] bits;
    logic                     occupied;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits     <= '0;
        occupied <= 1'b0;
      end else begin
        bits     <= pixel_next[row*PIXEL_COLUMNS +: PIXEL_COLUMNS];
        occupied <= occupied_next[row];
      end
    end

    assign pixel_image[row*PIXEL_COLUMNS +: PIXEL_COLUMNS] = bits;
    assign pixel_occupied[row]                            = occupied;
  end

  logic strip_clk;

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk or negedge rst_n) begin
    if (!rst_n) strip_image <= '0;
    else        strip_image <= strip_next;
  end

  // ---------------------------------------------------------------------------
  // Event fields
  // ---------------------------------------------------------------------------
  always_ff @(posedge strip_clk or negedge rst_n) begin
    if (!rst_n) begin
      image_trigger_count <= '0;
      image_crossing      <= '0;
      image_overflow      <= 1'b0;
      image_ecc           <= 1'b0;
      image_stale         <= 1'b0;
      image_stamp         <= '0;
    end else begin
      image_trigger_count <= set_trigger_count;
      image_crossing      <= crossing_valid[1] ? set_crossing : set_crossing_fallback;
      image_overflow      <= |overflow;
      image_ecc           <= |set_uncorrectable;
      image_stale         <= |set_stale;
      image_stamp         <= set_stamp;
    end
  end

endmodule
