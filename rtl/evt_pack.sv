// =============================================================================
// evt_pack.sv : event word packing and derandomizer writes
// =============================================================================

module evt_pack
  import nufenen_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        header_go,
  input  logic [31:0]                 header,
  input  logic [3:0]                  pixel_count,
  input  logic [3:0]                  strip_count,
  input  logic [MAX_CLUSTERS*14-1:0]  pixel_clusters,
  input  logic [MAX_CLUSTERS*10-1:0]  strip_clusters,
  input  logic [7:0]                  event_stamp,
  input  logic [7:0]                  stamp,
  output logic                        pack_ready,

  output logic                        dr_wr_en,
  output logic [63:0]                 dr_wr_data,
  output logic                        dr_wr_last,
  input  logic [9:0]                  dr_free,

  output logic                        cnt_event,
  output logic                        cnt_truncated,
  output logic                        cnt_discarded,
  output logic [7:0]                  perf_latency,
  output logic                        perf_latency_valid
);

  localparam int BODY_BITS = MAX_CLUSTERS*14 + MAX_CLUSTERS*10;

  // ---------------------------------------------------------------------------
  // Event stream
  // ---------------------------------------------------------------------------
  // Strip clusters follow the kept pixel clusters directly, so they move by
  // 14 bits for every pixel cluster.
  logic [BODY_BITS-1:0] body;
  logic [255:0]         stream;
  logic [8:0]           stream_bits;
  logic [2:0]           words;

  always_comb begin
    body = {pixel_clusters, {MAX_CLUSTERS*10{1'b0}}};
    for (int count = 0; count <= MAX_CLUSTERS; count++)
      if (pixel_count == 4'(count))
        body |= {strip_clusters, {MAX_CLUSTERS*14{1'b0}}} >> (14*count);

    stream      = {header, body, 32'd0};
    stream_bits = 9'd32 + 9'd14 * 9'(pixel_count) + 9'd10 * 9'(strip_count);
    words       = 3'((stream_bits + 9'd63) >> 6);
  end

  // ---------------------------------------------------------------------------
  // Space decision
  // ---------------------------------------------------------------------------
  // The decision uses dr_free in the header cycle itself, which already counts
  // every earlier word of this packer. A truncated header keeps the cluster
  // counts of the event that it stands for.
  logic        whole;
  logic        truncated;
  logic [31:0] short_header;

  assign whole        = dr_free >= 10'(words);
  assign truncated    = !whole && (dr_free != 10'd0);
  assign short_header = {header[31:1], 1'b1};

  // ---------------------------------------------------------------------------
  // Word sequence
  // ---------------------------------------------------------------------------
  logic [191:0] pending;
  logic [1:0]   pending_words;

  assign pack_ready = !header_go && (pending_words <= 2'd1);

  always_comb begin
    if (header_go) begin
      dr_wr_en   = whole || truncated;
      dr_wr_data = whole ? stream[255:192] : {short_header, 32'd0};
      dr_wr_last = truncated || (words == 3'd1);
    end else begin
      dr_wr_en   = (pending_words != 2'd0);
      dr_wr_data = pending[191:128];
      dr_wr_last = (pending_words == 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_words <= '0;
    else if (header_go)
      pending_words <= whole ? 2'(words - 3'd1) : 2'd0;
    else if (pending_words != 2'd0)
      pending_words <= pending_words - 2'd1;
  end

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (header_go || (pending_words != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n)          pending <= '0;
    else if (header_go)  pending <= stream[191:0];
    else                 pending <= pending << 64;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_event          <= 1'b0;
      cnt_truncated      <= 1'b0;
      cnt_discarded      <= 1'b0;
      perf_latency       <= '0;
      perf_latency_valid <= 1'b0;
    end else begin
      cnt_event          <= header_go && (whole || truncated);
      cnt_truncated      <= header_go && truncated;
      cnt_discarded      <= header_go && !whole && !truncated;
      perf_latency_valid <= header_go && (whole || truncated);
      if (header_go)
        perf_latency <= stamp - event_stamp;
    end
  end

endmodule
