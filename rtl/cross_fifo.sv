// =============================================================================
// cross_fifo.sv : crossing FIFO from front-end to core clock
// =============================================================================

module cross_fifo
  import nufenen_pkg::*;
(
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [FIFO_BITS-1:0] wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_en,
  output logic                 rd_valid,
  output logic [FIFO_BITS-1:0] rd_data,
  output logic                 rd_fe_in_reset,
  input  logic                 scan_en
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = 3;

  // Each side holds its alive level low for 16 of its own cycles after its
  // reset ends. The other side then sees even a very short reset pulse, and
  // its pointer is cleared and resynchronized before traffic resumes. This
  // holds for a write clock period between 0.31 and 3 read clock periods.
  localparam logic [3:0] SETTLE_LAST = 4'd15;

  logic [3:0]              write_settle;
  logic                    write_alive;
  logic                    read_alive_at_write;
  logic                    write_live;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    write_full;
  logic                    write_take;

  logic [3:0]              read_settle;
  logic                    read_alive;
  logic                    write_alive_at_read;
  logic                    read_live;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_at_read;

  logic [FIFO_BITS-1:0]    stored [DEPTH];

  // ===========================================================================
  // Write side (front-end clock)
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Alive level
  // ---------------------------------------------------------------------------
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_settle <= '0;
      write_alive  <= 1'b0;
    end else begin
      if (!write_alive) begin
        write_settle <= write_settle + 1'b1;
      end
      write_alive <= write_alive | (write_settle == SETTLE_LAST);
    end
  end

  sync_2ff #(.WIDTH(1)) u_read_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_alive),
    .q     (read_alive_at_write)
  );

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  assign write_live = write_alive & read_alive_at_write;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  // Words are dropped while the core side is in reset or the FIFO is full.
  assign write_full = write_gray == {~read_gray_at_write[2:1], read_gray_at_write[0]};
  assign write_take = wr_en & write_live & ~write_full;

  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (!write_live) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_take) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // A front-end reset clears the entries at once. A word whose pointer
  // reached the read side just before the alive level dropped is then read as
  // all zero, and an L1A in it is lost. That word is written before the fill
  // count is cleared and is stale in every later window.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [FIFO_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write_take & (write_binary[1:0] == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry <= '0;
      end else begin
        entry <= wr_data;
      end
    end

    assign stored[index] = entry;
  end

  // ===========================================================================
  // Read side (core clock)
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Alive level
  // ---------------------------------------------------------------------------
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_settle <= '0;
      read_alive  <= 1'b0;
    end else begin
      if (!read_alive) begin
        read_settle <= read_settle + 1'b1;
      end
      read_alive <= read_alive | (read_settle == SETTLE_LAST);
    end
  end

  sync_2ff #(.WIDTH(1)) u_write_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_alive),
    .q     (write_alive_at_read)
  );

  sync_2ff #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // The write pointer gets one stage more than the write alive level. A
  // front-end reset clears both at once, and the read side stops before the
  // cleared pointer can make it read stale entries, even when one of the
  // first stages resolves late.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_at_read <= '0;
    end else begin
      write_gray_at_read <= write_gray_synced;
    end
  end

  assign read_live      = read_alive & write_alive_at_read;
  assign rd_fe_in_reset = ~write_alive_at_read;

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  assign rd_valid         = read_live & (read_gray != write_gray_at_read);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!read_live) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (rd_en && rd_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign rd_data = stored[read_binary[1:0]];

endmodule
