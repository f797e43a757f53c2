// =============================================================================
// derand.sv : derandomizer pointers, macro port and word prefetch
// =============================================================================

module derand
  import nufenen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [9:0]  free,

  output logic        dr_men,
  output logic        dr_wen,
  output logic        dr_ren,
  output logic [8:0]  dr_addr,
  output logic [63:0] dr_din,
  input  logic [63:0] dr_dout,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_take
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  logic [9:0] write_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] read_pointer;
  logic [9:0] free_words;

  logic       read_q;
  logic       read_returned;
  logic       word_held;
  logic       fetch;

  // A fetch needs a free port, a committed word and an empty prefetch slot.
  // At most one word is in flight, which keeps the slot from being overrun.
  // The pointers carry a wrap bit to tell a full buffer from an empty one.
  assign fetch = !wr_en
               && (read_pointer != commit_pointer)
               && !read_q
               && !read_returned
               && !word_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      free_words     <= 10'(DR_DEPTH);
    end else begin
      if (wr_en) begin
        write_pointer <= write_pointer + 10'd1;
      end

      if (wr_en && wr_last) begin
        commit_pointer <= write_pointer + 10'd1;
      end

      if (fetch) begin
        read_pointer <= read_pointer + 10'd1;
      end

      if (wr_en) begin
        free_words <= free_words - 10'd1;
      end else if (fetch) begin
        free_words <= free_words + 10'd1;
      end
    end
  end

  assign free = free_words;

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  logic        enable_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic        din_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= '0;
    end else begin
      enable_q  <= wr_en || fetch;
      write_q   <= wr_en;
      read_q    <= fetch;
      address_q <= wr_en ? write_pointer[8:0] : read_pointer[8:0];
    end
  end

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= wr_data;
    end
  end

  assign dr_men  = enable_q;
  assign dr_wen  = write_q;
  assign dr_ren  = read_q;
  assign dr_addr = address_q;
  assign dr_din  = write_data_q;

  // ---------------------------------------------------------------------------
  // Read capture and prefetch slot
  // ---------------------------------------------------------------------------
  logic [63:0] capture_q;
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      word_held     <= 1'b0;
    end else begin
      read_returned <= read_q;
      if (read_returned) begin
        word_held <= 1'b1;
      end else if (word_take) begin
        word_held <= 1'b0;
      end
    end
  end

  // A_DOUT is valid in the cycle after the read edge and goes straight into
  // the capture register, which doubles as the prefetch slot.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= dr_dout;
    end
  end

  assign word_valid = word_held;
  assign word_data  = capture_q;

endmodule
