// =============================================================================
// row_unit.sv : cluster extraction from a set of image rows
// =============================================================================

module row_unit
  import nufenen_pkg::*;
#(
  parameter int ROWS      = 4,
  parameter int FIRST_ROW = 0,
  parameter int STRIDE    = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic [ROWS*PIXEL_COLUMNS-1:0] rows,
  input  logic [ROWS-1:0]               occupied,

  input  logic                          take,
  output logic                          head_valid,
  output logic [3:0]                    head_row,
  output logic [6:0]                    head_start,
  output logic [2:0]                    head_width,
  output logic                          more
);

  localparam int WIDTH = PIXEL_COLUMNS;

  logic             fresh;
  logic [ROWS-1:0]  pending;
  logic             next_valid;
  logic [WIDTH-1:0] next_bits;
  logic [3:0]       next_row;
  logic             current_live;
  logic [WIDTH-1:0] current_bits;

  // ---------------------------------------------------------------------------
  // Row prefetch
  // ---------------------------------------------------------------------------
  logic [ROWS-1:0]  candidates;
  logic [ROWS-1:0]  pick;
  logic [WIDTH-1:0] fetch_bits;
  logic [3:0]       fetch_row;
  logic             advance;
  logic             refill;
  logic             fetch;

  always_comb begin
    candidates = fresh ? occupied : pending;

    for (int row = 0; row < ROWS; row++) begin
      pick[row] = candidates[row];
      for (int lower = 0; lower < ROWS; lower++)
        if (lower < row)
          pick[row] &= !candidates[lower];
    end

    fetch_bits = '0;
    fetch_row  = '0;
    for (int row = 0; row < ROWS; row++) begin
      fetch_bits |= {WIDTH{pick[row]}} & rows[row*WIDTH +: WIDTH];
      fetch_row  |= {4{pick[row]}} & 4'(FIRST_ROW + STRIDE*row);
    end
  end

  assign advance = take || !head_valid;
  assign refill  = advance && (current_live || next_valid);
  assign fetch   = fresh || (refill && !current_live);

  if (ROWS == 1) begin : g_single
    // a single row stays in the image for the whole event
    assign next_bits = rows;
    assign next_row  = 4'(FIRST_ROW);
  end else begin : g_prefetch
    logic fetch_clk;

    clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_bits <= '0;
        next_row  <= '0;
      end else begin
        next_bits <= fetch_bits;
        next_row  <= fetch_row;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First piece of the source row
  // ---------------------------------------------------------------------------
  // The source is the rest of the current row, or the prefetched row once the
  // current one is used up. A piece starts at the lowest set bit and covers at
  // most eight contiguous bits, so it lies in the lowest occupied byte and the
  // byte above. Those two bytes are worked on as one 16-bit window.
  localparam int GROUPS = WIDTH / 8;

  logic [WIDTH-1:0]   source;
  logic [WIDTH+7:0]   padded;
  logic [GROUPS-1:0]  group_any;
  logic [GROUPS-1:0]  group_below;
  logic [GROUPS-1:0]  lead;
  logic [15:0]        window;
  logic [7:0]         local_first;
  logic [15:0]        window_fall;
  logic [15:0]        fall_below;
  logic [15:0]        piece;
  logic [7:1]         reach;
  logic [3:0]         lead_index;
  logic [2:0]         start_low;
  logic [6:0]         piece_start;
  logic [2:0]         piece_width;
  logic [WIDTH-1:0]   leftover;
  logic               far_live;
  logic               leftover_live;

  assign source = current_live ? current_bits : next_bits;
  assign padded = {8'd0, source};

  // lowest occupied byte
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_any[group] = |source[8*group +: 8];

    if (group == 0) begin : g_low
      assign group_below[group] = 1'b0;
    end else begin : g_high
      assign group_below[group] = |group_any[group-1:0];
    end

    assign lead[group] = group_any[group] && !group_below[group];
  end

  always_comb begin
    window     = '0;
    lead_index = '0;
    far_live   = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      window     |= {16{lead[group]}} & padded[8*group +: 16];
      lead_index |= {4{lead[group]}} & 4'(group);
      if (group >= 2)
        far_live |= group_any[group] && group_below[group-1];
    end
  end

  // piece inside the window
  always_comb begin
    for (int index = 0; index < 8; index++)
      local_first[index] = window[index] && !(|(window[7:0] & ((8'd1 << index) - 8'd1)));

    for (int index = 0; index < 16; index++)
      window_fall[index] = window[index] && (index == 15 || !window[(index + 1) % 16]);

    // a fall below ends the run, a one eight or more below ends the piece
    for (int index = 0; index < 16; index++) begin
      fall_below[index] = |(window_fall & ((16'd1 << index) - 16'd1));
      piece[index]      = window[index] && !fall_below[index];
      if (index >= 8)
        piece[index] &= !(|(window & ((16'd1 << (index - 7)) - 16'd1)));
    end

    start_low = '0;
    for (int index = 0; index < 8; index++)
      start_low |= {3{local_first[index]}} & 3'(index);

    // piece reaches offset length from its start
    for (int length = 1; length < 8; length++) begin
      reach[length] = 1'b0;
      for (int index = 0; index < 8; index++)
        reach[length] |= local_first[index] && piece[index + length];
    end
  end

  assign piece_start = {lead_index, start_low};
  assign piece_width = {reach[4],
                        (reach[2] && !reach[4]) || reach[6],
                        (reach[1] && !reach[2]) || (reach[3] && !reach[4])
                        || (reach[5] && !reach[6]) || reach[7]};

  // clear the piece from its two bytes
  for (genvar group = 0; group < GROUPS; group++) begin : g_clear
    for (genvar index = 0; index < 8; index++) begin : g_bit
      if (group == 0) begin : g_first
        assign leftover[8*group + index] = source[8*group + index]
                                           && !(lead[group] && piece[index]);
      end else begin : g_next
        assign leftover[8*group + index] = source[8*group + index]
                                           && !(lead[group] && piece[index])
                                           && !(lead[group-1] && piece[8 + index]);
      end
    end
  end

  assign leftover_live = far_live || (|(window & ~piece));

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh        <= 1'b0;
      pending      <= '0;
      next_valid   <= 1'b0;
      current_live <= 1'b0;
      head_valid   <= 1'b0;
    end else if (start) begin
      fresh        <= 1'b1;
      next_valid   <= 1'b0;
      current_live <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      fresh <= 1'b0;

      if (fetch) begin
        next_valid <= |candidates;
        pending    <= candidates & ~pick;
      end

      if (refill) begin
        head_valid   <= 1'b1;
        current_live <= leftover_live;
      end else if (advance) begin
        head_valid   <= 1'b0;
      end
    end
  end

  assign more = current_live || next_valid || (|pending);

  // ---------------------------------------------------------------------------
  // Head and current row
  // ---------------------------------------------------------------------------
  logic refill_clk;

  clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bits <= '0;
      head_row     <= '0;
      head_start   <= '0;
      head_width   <= '0;
    end else begin
      current_bits <= leftover;
      head_row     <= current_live ? head_row : next_row;
      head_start   <= piece_start;
      head_width   <= piece_width;
    end
  end

endmodule
