// =============================================================================
// lb_ctrl.sv : latency buffer writes, trigger queue and window reads
// =============================================================================

module lb_ctrl
  import nufenen_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_rst_n,
  input  logic                     scan_en,

  // crossing FIFO
  input  logic                     fifo_valid,
  input  logic [FIFO_BITS-1:0]     fifo_data,
  output logic                     fifo_pop,
  input  logic                     fe_in_reset,

  // configuration
  input  logic [LB_ADDR_BITS-1:0]  latency,
  input  logic [6:0]               inject_bit_a,
  input  logic                     inject_en_a,
  input  logic [6:0]               inject_bit_b,
  input  logic                     inject_en_b,
  input  logic [CROSSING_BITS-1:0] inject_crossing,
  input  logic                     inject_arm,
  output logic                     inject_pending,
  input  logic [7:0]               stamp,

  // latency buffer macros
  output logic                     lb_men,
  output logic                     lb_wen,
  output logic                     lb_ren,
  output logic [LB_ADDR_BITS-1:0]  lb_addr,
  output logic [127:0]             lb_din,
  input  logic [127:0]             lb_dout,

  // window records
  input  logic                     win_ready,
  output logic                     rec_valid,
  output logic [1:0]               rec_index,
  output logic [FRAME_BITS-1:0]    rec_frame,
  output logic [CROSSING_BITS-1:0] rec_crossing,
  output logic                     rec_stale,
  output logic                     rec_uncorrectable,
  output logic [5:0]               evt_trigger_count,
  output logic [CROSSING_BITS-1:0] evt_crossing_fallback,
  output logic [7:0]               evt_stamp,

  // counter pulses
  output logic                     cnt_crossing,
  output logic                     cnt_trigger,
  output logic                     cnt_trig_lost,
  output logic [2:0]               cnt_ecc_corrected,
  output logic                     cnt_ecc_uncorrected
);

  localparam int MACROS        = 4;
  localparam int SLICE_BITS    = 23;
  localparam int PAYLOAD_BITS  = FRAME_BITS + CROSSING_BITS;
  localparam int QUEUE_DEPTH   = 4;
  localparam int FILL_BITS     = LB_ADDR_BITS + 1;

  typedef struct packed {
    logic [LB_ADDR_BITS-1:0]  base;
    logic [2:0]               stale;
    logic [5:0]               trigger_count;
    logic [CROSSING_BITS-1:0] fallback;
    logic [7:0]               stamp;
  } trigger_entry_t;

  // ===========================================================================
  // Crossing write
  // ===========================================================================

  logic                     word_clk;
  logic                     word_valid;
  logic [FIFO_BITS-1:0]     word;
  logic [CROSSING_BITS-1:0] word_crossing;
  logic                     word_l1a;
  logic [PAYLOAD_BITS-1:0]  word_payload;
  logic [127:0]             code;
  logic                     inject_hit;
  logic [127:0]             inject_mask;
  logic [127:0]             write_data;
  logic                     din_clk;
  logic [LB_ADDR_BITS-1:0]  write_pointer;
  logic [FILL_BITS-1:0]     fill;

  // ---------------------------------------------------------------------------
  // FIFO word capture
  // ---------------------------------------------------------------------------
  assign fifo_pop = fifo_valid;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fifo_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= fifo_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_valid;
    end
  end

  assign word_crossing = word[FIFO_BITS-1 -: CROSSING_BITS];
  assign word_l1a      = word[FRAME_BITS];
  assign word_payload  = {word_crossing, word[FRAME_BITS-1:0]};

  // ---------------------------------------------------------------------------
  // Encoders
  // ---------------------------------------------------------------------------
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_encoder
    secded32_enc u_encoder (
      .data ({3'b000, word_payload[SLICE_BITS*macro +: SLICE_BITS]}),
      .code (code[32*macro +: 32])
    );
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------
  assign inject_hit = inject_pending & (word_crossing == inject_crossing);

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      inject_mask[position] = (inject_en_a & (inject_bit_a == 7'(position)))
                            | (inject_en_b & (inject_bit_b == 7'(position)));
    end
  end

  assign write_data = code ^ ({128{inject_hit}} & inject_mask);

  // An accepted arm is a command: it stays pending through core_reset and
  // BIST, so it is reset by the chip reset alone (cfg_rst_n), not rst_n.
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      inject_pending <= 1'b0;
    end else if (inject_arm) begin
      inject_pending <= 1'b1;
    end else if (word_valid && inject_hit) begin
      inject_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer and fill count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (fe_in_reset) begin
      fill <= '0;
    end else if (word_valid && !fill[FILL_BITS-1]) begin
      fill <= fill + 1'b1;
    end
  end

  // ===========================================================================
  // Trigger queue
  // ===========================================================================

  logic                     trigger;
  logic                     queue_full;
  logic                     push;
  logic                     pop;
  logic [2:0]               queue_count;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [5:0]               trigger_count;
  logic [LB_ADDR_BITS-1:0]  latency_less_one;
  trigger_entry_t           incoming;
  trigger_entry_t           queue_entry [QUEUE_DEPTH];
  trigger_entry_t           head;

  assign trigger    = word_valid & word_l1a;
  assign queue_full = queue_count[2];
  assign push       = trigger & ~queue_full;

  // ---------------------------------------------------------------------------
  // Entry of the trigger crossing
  // ---------------------------------------------------------------------------
  // With F the fill count before this write, the window crossing at distance
  // d was written since the last clear only if d <= F. The base address
  // wp - L - 1 is wp + ~L in nine bits.
  assign latency_less_one = latency - 1'b1;

  always_comb begin
    incoming.base          = write_pointer + ~latency;
    incoming.stale[0]      = {1'b0, latency} >= fill;
    incoming.stale[1]      = {1'b0, latency} > fill;
    incoming.stale[2]      = {1'b0, latency_less_one} > fill;
    incoming.trigger_count = trigger_count;
    incoming.fallback      = word_crossing - CROSSING_BITS'(latency);
    incoming.stamp         = stamp;
  end

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic           entry_clk;
    trigger_entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_tail == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= incoming;
      end
    end

    assign queue_entry[index] = entry;
  end

  assign head = queue_entry[queue_head];

  // ---------------------------------------------------------------------------
  // Queue pointers and trigger count
  // ---------------------------------------------------------------------------
  // A push comes only with a crossing write and a pop only with a read
  // grant, so the two never fall in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count   <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      trigger_count <= '0;
    end else begin
      if (push) begin
        queue_count <= queue_count + 1'b1;
        queue_tail  <= queue_tail + 1'b1;
      end else if (pop) begin
        queue_count <= queue_count - 1'b1;
        queue_head  <= queue_head + 1'b1;
      end
      if (trigger) begin
        trigger_count <= trigger_count + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Port grant
  // ===========================================================================

  logic                     read_busy;
  logic [1:0]               read_step;
  logic                     read_start;
  logic                     read_more;
  logic                     read_grant;
  logic [1:0]               read_index;
  logic                     read_stale;
  logic [LB_ADDR_BITS-1:0]  read_cursor;
  logic [LB_ADDR_BITS-1:0]  read_address;
  logic [2:1]               flight_stale;
  logic [5:0]               flight_trigger_count;
  logic [CROSSING_BITS-1:0] flight_fallback;
  logic [7:0]               flight_stamp;

  // The crossing write always takes the port. An event starts only with a
  // free cycle, a queued trigger and win_ready, and its remaining two reads
  // follow in the next free cycles.
  assign read_start = ~word_valid & ~read_busy & (queue_count != '0) & win_ready;
  assign read_more  = ~word_valid & read_busy;
  assign read_grant = read_start | read_more;
  assign pop        = read_more & read_step[1];

  assign read_index   = read_busy ? read_step : 2'd0;
  assign read_address = read_busy ? read_cursor : head.base;
  assign read_stale   = read_busy ? (read_step[1] ? flight_stale[2] : flight_stale[1]) : head.stale[0];

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy            <= 1'b0;
      read_step            <= '0;
      read_cursor          <= '0;
      flight_stale         <= '0;
      flight_trigger_count <= '0;
      flight_fallback      <= '0;
      flight_stamp         <= '0;
    end else begin
      if (read_start) begin
        read_busy            <= 1'b1;
        read_step            <= 2'd1;
        flight_stale         <= head.stale[2:1];
        flight_trigger_count <= head.trigger_count;
        flight_fallback      <= head.fallback;
        flight_stamp         <= head.stamp;
      end else if (read_more) begin
        read_busy <= ~read_step[1];
        read_step <= read_step + 1'b1;
      end
      if (read_grant) begin
        read_cursor <= read_address + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_men  <= 1'b0;
      lb_wen  <= 1'b0;
      lb_ren  <= 1'b0;
      lb_addr <= '0;
    end else begin
      lb_men <= word_valid | read_grant;
      lb_wen <= word_valid;
      lb_ren <= read_grant;
      if (word_valid) begin
        lb_addr <= write_pointer;
      end else if (read_grant) begin
        lb_addr <= read_address;
      end
    end
  end

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_din <= '0;
    end else begin
      lb_din <= write_data;
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic                    access_valid;
  logic [1:0]              access_index;
  logic                    access_stale;
  logic                    return_valid;
  logic [1:0]              return_index;
  logic                    return_stale;
  logic                    decode_valid;
  logic [1:0]              decode_index;
  logic                    decode_stale;
  logic                    capture_clk;
  logic [127:0]            capture;
  logic [PAYLOAD_BITS-1:0] read_payload;
  logic [MACROS-1:0]       single_error;
  logic [MACROS-1:0]       double_error;
  logic [2:0]              single_count;
  logic                    record_clk;
  logic                    record_checked;

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------
  // Pins are set in the grant cycle, the macro samples them one cycle later
  // and A_DOUT settles in the cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_index <= '0;
      access_stale <= 1'b0;
      return_valid <= 1'b0;
      return_index <= '0;
      return_stale <= 1'b0;
      decode_valid <= 1'b0;
      decode_index <= '0;
      decode_stale <= 1'b0;
    end else begin
      access_valid <= read_grant;
      access_index <= read_index;
      access_stale <= read_stale;
      return_valid <= access_valid;
      return_index <= access_index;
      return_stale <= access_stale;
      decode_valid <= return_valid;
      decode_index <= return_index;
      decode_stale <= return_stale;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  // A_DOUT arrives 6.4 ns into the cycle, so it goes straight into the capture
  // register and is decoded one cycle later.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= lb_dout;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoders
  // ---------------------------------------------------------------------------
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_decoder
    logic [25:0] data;

    secded32_dec u_decoder (
      .code          (capture[32*macro +: 32]),
      .data          (data),
      .corrected     (single_error[macro]),
      .uncorrectable (double_error[macro])
    );

    assign read_payload[SLICE_BITS*macro +: SLICE_BITS] = data[SLICE_BITS-1:0];
  end

  assign single_count = 3'(single_error[0]) + 3'(single_error[1])
                      + 3'(single_error[2]) + 3'(single_error[3]);

  // Stale locations may hold anything, so their check results are not used.
  assign record_checked = decode_valid & ~decode_stale;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_frame         <= '0;
      rec_crossing      <= '0;
      rec_index         <= '0;
      rec_stale         <= 1'b0;
      rec_uncorrectable <= 1'b0;
    end else begin
      rec_frame         <= read_payload[FRAME_BITS-1:0];
      rec_crossing      <= read_payload[PAYLOAD_BITS-1 -: CROSSING_BITS];
      rec_index         <= decode_index;
      rec_stale         <= decode_stale;
      rec_uncorrectable <= ~decode_stale & (double_error != '0);
    end
  end

  // The flight registers are reloaded no earlier than the cycle in which
  // record 0 of their event is decoded, so the event fields are taken there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid             <= 1'b0;
      evt_trigger_count     <= '0;
      evt_crossing_fallback <= '0;
      evt_stamp             <= '0;
    end else begin
      rec_valid <= decode_valid;
      if (decode_valid && decode_index == 2'd0) begin
        evt_trigger_count     <= flight_trigger_count;
        evt_crossing_fallback <= flight_fallback;
        evt_stamp             <= flight_stamp;
      end
    end
  end

  // ===========================================================================
  // Counter pulses
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_crossing        <= 1'b0;
      cnt_trigger         <= 1'b0;
      cnt_trig_lost       <= 1'b0;
      cnt_ecc_corrected   <= '0;
      cnt_ecc_uncorrected <= 1'b0;
    end else begin
      cnt_crossing        <= word_valid;
      cnt_trigger         <= trigger;
      cnt_trig_lost       <= trigger & queue_full;
      cnt_ecc_corrected   <= record_checked ? single_count : 3'd0;
      cnt_ecc_uncorrected <= record_checked & (double_error != '0);
    end
  end

endmodule
