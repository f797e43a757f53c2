// =============================================================================
// nufenen_tb.sv : self-checking chip testbench
// =============================================================================

`timescale 1ns/1ps

module nufenen_tb;

  import nufenen_model::*;
  import nufenen_tb_pkg::*;

  // ===========================================================================
  // Registers and settings
  // ===========================================================================

  localparam logic [6:0] CHIP_ID_ADDRESS     = 7'h00;
  localparam logic [6:0] CONTROL             = 7'h01;
  localparam logic [6:0] COMMAND             = 7'h02;
  localparam logic [6:0] STATUS              = 7'h03;
  localparam logic [6:0] LATENCY             = 7'h04;
  localparam logic [6:0] CAPS                = 7'h05;
  localparam logic [6:0] ERR_INJ             = 7'h06;
  localparam logic [6:0] BIST_RESULT         = 7'h07;
  localparam logic [6:0] PIXEL_MASK0         = 7'h08;
  localparam logic [6:0] PIXEL_MASK1         = 7'h09;
  localparam logic [6:0] PIXEL_MASK2         = 7'h0A;
  localparam logic [6:0] PIXEL_MASK3         = 7'h0B;
  localparam logic [6:0] STRIP_MASK0         = 7'h0C;
  localparam logic [6:0] STRIP_MASK3         = 7'h0F;
  localparam logic [6:0] CNT_CROSSINGS       = 7'h10;
  localparam logic [6:0] CNT_TRIGGERS        = 7'h11;
  localparam logic [6:0] CNT_EVENTS          = 7'h12;
  localparam logic [6:0] CNT_TRUNCATED       = 7'h13;
  localparam logic [6:0] CNT_DISCARDED       = 7'h14;
  localparam logic [6:0] CNT_TRIG_LOST       = 7'h15;
  localparam logic [6:0] CNT_ECC_CORRECTED   = 7'h16;
  localparam logic [6:0] CNT_ECC_UNCORRECTED = 7'h17;
  localparam logic [6:0] PERF_LATENCY_MAX    = 7'h18;
  localparam logic [6:0] PERF_ENGINE_MAX     = 7'h19;

  localparam real FE_PERIOD    = 12.5;
  localparam real SPI_PERIOD   = 100.0;

  localparam int FRAME_QUIET   = 0;
  localparam int FRAME_FULL    = 1;
  localparam int FRAME_RANDOM  = 2;
  localparam int FRAME_PATTERN = 3;
  localparam int FRAME_SCRIPT  = 4;

  localparam int DERAND_WORDS  = 512;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        fe_clk    = 1'b0;
  logic [39:0] fe_data   = '0;
  logic        fe_trig   = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  wire         out_clk;
  wire  [3:0]  out_data;
  wire         spi_miso;

  nufenen dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_data   (fe_data),
    .fe_trig   (fe_trig),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string         test_name        = "workload";
  bit            failed           = 1'b0;
  real           core_period      = 8.51;
  longint        half_ps          = 4255;
  bit            ready            = 1'b0;

  nufenen_model  model;
  scoreboard     board;
  lane_receiver  main_receiver;
  lane_receiver  late_receiver;

  // traffic
  int            frame_mode       = FRAME_QUIET;
  logic [79:0]   pattern[$];
  logic [79:0]   script[$];
  bit            trigger_enable   = 1'b0;
  int            gap_min          = 4;
  int            gap_max          = 4;
  int            next_gap         = 4;
  int            since_trigger    = 1000;
  int            hold_crossings   = 0;
  bit            burst_allowed    = 1'b0;
  bit            force_trigger    = 1'b0;
  bit            restart_trigger  = 1'b0;
  longint        trigger_at[$];
  bit            bcr_request      = 1'b0;
  bit            restart_slot     = 1'b0;
  bit            slot             = 1'b0;
  logic [79:0]   current_frame    = '0;
  bit            current_l1a      = 1'b0;
  bit            current_bcr      = 1'b0;
  int            crossings_sent   = 0;
  int            trigger_serial   = 0;
  real           trigger_times[$];

  // datapath state as seen at the output
  bit            datapath_running = 1'b0;
  int            epoch            = 0;
  longint        guard_low        = 0;
  longint        guard_high       = -1;
  bit            expect_held      = 1'b0;
  int            stops            = 0;
  int            restarts         = 0;
  real           restart_time     = 0.0;

  // output monitor
  bit            monitor_on       = 1'b0;
  bit            out_running      = 1'b0;
  bit            out_starting     = 1'b0;
  real           last_rise        = 0.0;
  real           last_change      = 0.0;
  int            changes_since_rise = 0;
  bit            late_enable      = 1'b0;
  int            late_words       = 0;
  logic [63:0]   word_at_time[longint];

  // SPI and counter bookkeeping
  bit            spi_busy         = 1'b0;
  bit            spi_request_write = 1'b0;
  bit            spi_request_note = 1'b0;
  logic [6:0]    spi_request_address = '0;
  logic [31:0]   spi_request_data = '0;
  int            spi_request_bits = 40;
  logic [31:0]   spi_result       = '0;
  real           spi_write_time   = 0.0;
  real           spi_period       = SPI_PERIOD;
  real           release_time     = 0.0;
  longint        snap_crossings[2];
  longint        slack_low        = 0;
  longint        slack_high       = 0;
  longint        base_crossings   = 0;
  longint        base_triggers    = 0;
  longint        base_corrected   = 0;
  longint        base_uncorrected = 0;
  int            base_received    = 0;
  int            base_dropped     = 0;
  int            base_killed      = 0;

  // pixel clusters by row parity and start column modulo 8, a bit per width
  logic [7:0]    run_widths[2][8];
  logic [7:0]    piece_widths[2][8];

  // scripted event image and its regions
  logic [119:0]  sketch[16];
  logic [6:0]    sketch_regions[$];

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // Only the first failure is reported; $finish ends the run after this time step
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (at %0.3f ns, test %s)", message, $realtime, test_name);
    $finish;
  endfunction

  function automatic void step(string message);
    $display("%10.3f ns  %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Core clock rises at odd multiples of half its period
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    half_ps       = longint'(core_period * 500.0);
    model         = new();
    board         = new();
    main_receiver = new("main receiver");
    late_receiver = new("late receiver");
    snap_crossings = '{0, 0};
    board.verbose  = $test$plusargs("verbose");
    ready = 1'b1;
    forever begin
      #(half_ps * 0.001);
      clk = ~clk;
    end
  end

  initial begin
    real offset;
    offset = 0.001 * $urandom_range(1, 12400);
    #(offset);
    forever begin
      #(FE_PERIOD / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  // ===========================================================================
  // Front-end driver
  // ===========================================================================

  function automatic logic [79:0] random_frame(int mode);
    logic [15:0] map0;
    logic [15:0] map1;
    logic [7:0]  strip0;
    logic [7:0]  strip1;
    logic [6:0]  address0;
    logic [6:0]  address1;
    logic [3:0]  group0;
    logic [3:0]  group1;
    logic [9:0]  overflow;

    address0 = {2'($urandom_range(0, 3)), 5'($urandom_range(0, 29))};
    address1 = {2'($urandom_range(0, 3)), 5'($urandom_range(0, 29))};
    group0   = 4'($urandom_range(0, 14));
    group1   = 4'($urandom_range(0, 14));
    map0     = 16'($urandom());
    map1     = 16'($urandom());
    strip0   = 8'($urandom());
    strip1   = 8'($urandom());
    overflow = ($urandom_range(0, 15) == 0) ? 10'(1 << $urandom_range(0, 9)) : 10'd0;

    if (mode == FRAME_FULL) begin
      if (map0 == '0)
        map0 = 16'h8001;
      if (map1 == '0)
        map1 = 16'h0180;
      if (strip0 == '0)
        strip0 = 8'h81;
      if (strip1 == '0)
        strip1 = 8'h18;
      return make_frame(map0, address0, map1, address1, strip0, group0, strip1, group1, overflow);
    end

    // sparse records, some empty, some with invalid addresses
    map0   = map0 & 16'($urandom());
    map1   = map1 & 16'($urandom()) & 16'($urandom());
    strip0 = strip0 & 8'($urandom());
    strip1 = strip1 & 8'($urandom());
    if ($urandom_range(0, 4) == 0)
      map0 = '0;
    if ($urandom_range(0, 9) == 0)
      address0[4:0] = 5'($urandom_range(30, 31));
    if ($urandom_range(0, 9) == 0)
      address1[4:0] = 5'($urandom_range(30, 31));
    if ($urandom_range(0, 9) == 0)
      group0 = 4'd15;
    if ($urandom_range(0, 4) == 0)
      strip1 = '0;
    return make_frame(map0, address0, map1, address1, strip0, group0, strip1, group1, overflow);
  endfunction

  function automatic void next_crossing();
    bit            l1a;
    bit            bcr;
    bit            optional;
    bit            written;
    logic [79:0]   frame;
    nufenen_event  item;
    expected_event entry;
    longint        index;
    longint        window_low;
    longint        window_high;

    bcr         = bcr_request;
    bcr_request = 1'b0;
    l1a         = 1'b0;
    optional    = 1'b0;
    index       = model.written_total;
    written     = datapath_running;

    // no L1A before the link is aligned: its first 1 must be the BCR
    if (model.aligned) begin
      since_trigger++;
      if (hold_crossings > 0)
        hold_crossings--;
      if (force_trigger) begin
        l1a           = 1'b1;
        optional      = 1'b1;
        force_trigger = 1'b0;
      end else if (trigger_at.size() > 0 && written && trigger_at[0] == index) begin
        l1a = 1'b1;
        void'(trigger_at.pop_front());
      end else if (trigger_enable && hold_crossings == 0 && since_trigger >= next_gap) begin
        l1a = 1'b1;
      end
      if (l1a) begin
        if (since_trigger < 4 && !burst_allowed)
          fail($sformatf("bench broke the trigger spacing rule (%0d crossings)", since_trigger));
        since_trigger = 0;
        next_gap      = $urandom_range(gap_min, gap_max);
        trigger_serial++;
        trigger_times.push_back($realtime + FE_PERIOD / 2.0);
      end
    end

    case (frame_mode)
      FRAME_QUIET:   frame = '0;
      FRAME_PATTERN: frame = pattern[crossings_sent % pattern.size()];
      FRAME_SCRIPT:  frame = (script.size() > 0) ? script.pop_front() : '0;
      default:       frame = random_frame(frame_mode);
    endcase
    crossings_sent++;
    current_frame = frame;
    current_l1a   = l1a;
    current_bcr   = bcr;

    item = model.crossing(frame, l1a, bcr, written);
    if (item == null)
      return;
    note_clusters(item);
    window_low  = index - model.cfg.latency - 1;
    window_high = index - model.cfg.latency + 1;
    if (!optional && window_low <= guard_high && window_high >= guard_low)
      fail("bench placed a trigger whose window meets an uncertain buffer start");
    entry                = new();
    entry.event_item     = item;
    entry.optional       = optional;
    entry.shift_on_skip  = optional;
    entry.epoch          = epoch;
    entry.trigger_time   = $realtime + FE_PERIOD / 2.0;
    entry.trigger_serial = trigger_serial;
    board.add(entry);
  endfunction

  // ===========================================================================
  // Scripted cluster events
  // ===========================================================================

  function automatic void clear_cluster_coverage();
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 8; offset++) begin
        run_widths[parity][offset]   = '0;
        piece_widths[parity][offset] = '0;
      end
  endfunction

  // A piece that starts eight columns after a full piece in the same row
  // continues a run longer than eight.
  function automatic void note_clusters(nufenen_event item);
    int row;
    int start;
    int width;
    int previous_row;
    int previous_start;
    int previous_width;

    previous_row = -1;
    foreach (item.pixel[i]) begin
      row   = item.pixel[i][13:10];
      start = item.pixel[i][9:3];
      width = item.pixel[i][2:0] + 1;
      if (row == previous_row && previous_width == 8 && start == previous_start + 8)
        piece_widths[row % 2][start % 8][width - 1] = 1'b1;
      else
        run_widths[row % 2][start % 8][width - 1] = 1'b1;
      previous_row   = row;
      previous_start = start;
      previous_width = width;
    end
  endfunction

  function automatic void check_cluster_coverage();
    logic [7:0] lengths;

    for (int parity = 0; parity < 2; parity++) begin
      lengths = '0;
      for (int offset = 0; offset < 8; offset++) begin
        check(run_widths[parity][offset] == 8'hFF,
              $sformatf("%s rows: runs from column offset %0d covered only widths %b",
                        parity ? "odd" : "even", offset, run_widths[parity][offset]));
        check(piece_widths[parity][offset] != '0,
              $sformatf("%s rows: no run longer than eight from column offset %0d",
                        parity ? "odd" : "even", offset));
        lengths |= piece_widths[parity][offset];
      end
      check(lengths == 8'hFF,
            $sformatf("%s rows: runs of 9 to 16 covered only %b", parity ? "odd" : "even", lengths));
    end
  endfunction

  function automatic void sketch_clear();
    foreach (sketch[row])
      sketch[row] = '0;
    sketch_regions.delete();
  endfunction

  function automatic void sketch_run(int row, int column, int length);
    for (int c = column; c < column + length; c++)
      sketch[row][c] = 1'b1;
  endfunction

  function automatic void sketch_span(int row_group, int first_column, int count);
    for (int k = 0; k < count; k++)
      sketch_regions.push_back({2'(row_group), 5'(first_column + k)});
  endfunction

  // Region k goes into crossing k / 2, pixel record k % 2, followed by a
  // quiet crossing so that triggers four crossings apart read one sketch each.
  function automatic void script_sketch();
    logic [15:0]  maps[6];
    logic [6:0]   addresses[6];
    logic [119:0] covered[16];
    logic [6:0]   address;

    if (sketch_regions.size() > 6)
      fail("scripted event needs more than six regions");
    foreach (covered[row])
      covered[row] = '0;
    foreach (maps[k]) begin
      maps[k]      = '0;
      addresses[k] = '0;
    end
    foreach (sketch_regions[k]) begin
      address      = sketch_regions[k];
      addresses[k] = address;
      for (int b = 0; b < 16; b++) begin
        maps[k][b] = sketch[4 * address[6:5] + b / 4][4 * address[4:0] + b % 4];
        covered[4 * address[6:5] + b / 4][4 * address[4:0] + b % 4] = 1'b1;
      end
    end
    foreach (sketch[row])
      if ((sketch[row] & ~covered[row]) != '0)
        fail("scripted event has hits outside its regions");

    for (int x = 0; x < 3; x++)
      script.push_back(make_frame(maps[2 * x], addresses[2 * x], maps[2 * x + 1], addresses[2 * x + 1],
                                  8'h00, 4'd15, 8'h00, 4'd15, 10'd0));
    script.push_back('0);
  endfunction

  // Sketch number 0..19, eight clusters in one run per row, four rows of
  // each parity. Sketches 0..15 hold single runs, 16..19 runs of 9..16.
  function automatic void script_offsets(int number);
    int index;
    int offset;
    int width;
    int length;
    int row_group;
    int byte_index;
    int half;

    sketch_clear();
    if (number < 16) begin
      // two row groups of three regions, offsets 0..3 in one and 4..7 in the other
      for (half = 0; half < 2; half++) begin
        row_group  = (number + 2 * half) % 4;
        byte_index = (3 * number + 7 * half) % 14;
        sketch_span(row_group, 2 * byte_index + half, 3);
        for (int r = 0; r < 4; r++) begin
          index  = 2 * number + r / 2;
          offset = 4 * half + index % 4;
          width  = 1 + (index / 4 + 4 * (r % 2)) % 8;
          sketch_run(4 * row_group + r, 8 * byte_index + offset, width);
        end
      end
    end else begin
      // one row group of five regions
      half       = (number - 16) / 2;
      row_group  = (number - 15) % 4;
      byte_index = (5 * number + 3) % 13;
      sketch_span(row_group, 2 * byte_index + half, 5);
      for (int r = 0; r < 4; r++) begin
        offset = 4 * half + 2 * (number % 2) + r / 2;
        length = (r % 2 == 0) ? 9 + offset : 16 - offset;
        sketch_run(4 * row_group + r, 8 * byte_index + offset, length);
      end
    end
    script_sketch();
  endfunction

  // Event e fills two pairs of adjacent regions, thirty pairs apart, so that
  // its eight clusters are the sixteen rows of width 8. Over 180 events every
  // region reaches every window record slot once.
  function automatic void script_region_pairs(int number);
    logic [15:0] maps[6];
    logic [6:0]  addresses[6];
    int          pair;
    int          slot;

    foreach (maps[k]) begin
      maps[k]      = '0;
      addresses[k] = '0;
    end
    for (int half = 0; half < 2; half++) begin
      pair = (number + 30 * half) % 60;
      slot = (2 * (number / 60) + 3 * half) % 6;
      for (int side = 0; side < 2; side++) begin
        maps[(slot + side) % 6]      = 16'hFFFF;
        addresses[(slot + side) % 6] = {2'(pair / 15), 5'(2 * (pair % 15) + side)};
      end
    end
    for (int x = 0; x < 3; x++)
      script.push_back(make_frame(maps[2 * x], addresses[2 * x], maps[2 * x + 1], addresses[2 * x + 1],
                                  8'h00, 4'd15, 8'h00, 4'd15, 10'd0));
    repeat (3)
      script.push_back('0);
  endfunction

  // Event kinds of the truncation run, in window records 0 and 1 with quiet
  // crossings up to the next trigger. Pixel and strip clusters found: kind 0
  // 3 and 2, kind 1 0 and 5, kind 2 6 and 0, kind 3 10 and 10, kind 4 1 and 1.
  function automatic void script_truncation_event(int kind, int gap);
    logic [79:0] first;
    logic [79:0] second;

    first  = '0;
    second = '0;
    case (kind)
      0: first = make_frame(16'h0005, {2'd0, 5'd2}, 16'h0001, {2'd1, 5'd10}, 8'h05, 4'd3, 8'h00, 4'd15, 10'd0);
      1: first = make_frame(16'h0000, {2'd0, 5'd0}, 16'h0000, {2'd0, 5'd0}, 8'h55, 4'd5, 8'h01, 4'd9, 10'd0);
      2: first = make_frame(16'h0055, {2'd2, 5'd4}, 16'h0005, {2'd3, 5'd20}, 8'h00, 4'd15, 8'h00, 4'd15, 10'd0);
      3: begin
        first  = make_frame(16'h5555, {2'd0, 5'd6}, 16'h0005, {2'd2, 5'd12}, 8'h55, 4'd2, 8'h55, 4'd7, 10'd0);
        second = make_frame(16'h0000, {2'd0, 5'd0}, 16'h0000, {2'd0, 5'd0}, 8'h05, 4'd11, 8'h00, 4'd15, 10'h200);
      end
      default:
        first = make_frame(16'h0001, {2'd1, 5'd1}, 16'h0000, {2'd0, 5'd0}, 8'h01, 4'd0, 8'h00, 4'd15, 10'd0);
    endcase
    script.push_back(first);
    script.push_back(second);
    repeat (gap - 2)
      script.push_back('0);
  endfunction

  // Lanes are driven on the falling edge and sampled on the rising one
  always @(negedge fe_clk) begin
    if (ready) begin
      if (restart_slot) begin
        restart_slot = 1'b0;
        slot         = 1'b0;
      end
      if (!slot) begin
        next_crossing();
        for (int i = 0; i < 40; i++)
          fe_data[i] <= current_frame[2 * i];
        fe_trig <= current_l1a;
        slot = 1'b1;
      end else begin
        for (int i = 0; i < 40; i++)
          fe_data[i] <= current_frame[2 * i + 1];
        fe_trig <= current_bcr;
        slot = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  function automatic longint to_ps(real value);
    return longint'(value * 1000.0);
  endfunction

  function automatic bit on_core_rise(real value);
    return (to_ps(value) % (2 * half_ps)) == half_ps;
  endfunction

  function automatic bit on_core_fall(real value);
    return (to_ps(value) % (2 * half_ps)) == 0;
  endfunction

  // Lanes change on core rising edges only. Entering reset they may drop to
  // zero at any time (rst_n is asynchronous).
  always @(out_data) begin
    if (monitor_on) begin
      changes_since_rise++;
      last_change = $realtime;
      if (out_data !== 4'd0 && !on_core_rise($realtime))
        fail($sformatf("out_data changed to %h off a core rising edge", out_data));
      if (!out_running && out_data !== 4'd0)
        out_starting = 1'b1;
    end
  end

  always @(posedge out_clk) begin
    string problem;
    real   now;

    if (monitor_on) begin
      now = $realtime;
      if (!on_core_fall(now))
        fail("out_clk rose off a core falling edge");
      if (out_running && to_ps(now) - to_ps(last_rise) != 4 * half_ps)
        fail($sformatf("out_clk period %0.3f ns", now - last_rise));
      if (changes_since_rise > 1)
        fail("out_data changed twice in one out_clk period");
      if (changes_since_rise == 1 && to_ps(now) - to_ps(last_change) != 3 * half_ps)
        fail($sformatf("out_clk rose %0.3f ns after a lane change, not 1.5 core cycles", now - last_change));
      changes_since_rise = 0;
      if (!out_running) begin
        if (expect_held)
          fail("output left reset while the datapath must be held");
        out_running  = 1'b1;
        out_starting = 1'b0;
        restarts++;
        restart_time = now;
        datapath_restarted();
      end
      last_rise = now;
      if ($isunknown(out_data))
        fail("out_data unknown at an out_clk rising edge");

      problem = main_receiver.push(out_data, now);
      if (problem != "")
        fail(problem);
      while (main_receiver.words.size() > 0) begin
        word_at_time[to_ps(main_receiver.word_times[0])] = main_receiver.words[0];
        problem = board.take_word(main_receiver.words.pop_front(), main_receiver.word_times.pop_front());
        if (problem != "")
          fail(problem);
      end

      if (late_enable) begin
        problem = late_receiver.push(out_data, now);
        if (problem != "")
          fail(problem);
        while (late_receiver.words.size() > 0) begin
          if (!word_at_time.exists(to_ps(late_receiver.word_times[0])))
            fail("late receiver found a word boundary that the main receiver does not have");
          if (word_at_time[to_ps(late_receiver.word_times[0])] != late_receiver.words[0])
            fail("late receiver word differs from the main receiver");
          late_words++;
          void'(late_receiver.words.pop_front());
          void'(late_receiver.word_times.pop_front());
        end
      end
    end
  end

  // Output reset: out_clk stops low with the lanes at zero
  always @(posedge clk) begin
    if (monitor_on) begin
      if (out_running && to_ps($realtime) - to_ps(last_rise) > 5 * half_ps) begin
        out_running        = 1'b0;
        changes_since_rise = 0;
        stops++;
        main_receiver.hunt(1'b1);
        late_receiver.hunt(1'b1);
        board.restart();
        datapath_running = 1'b0;
      end
      if (!out_running && !out_starting && (out_clk !== 1'b0 || out_data !== 4'd0))
        fail("out_clk or out_data not held at zero while the datapath is in reset");
      if (out_starting && to_ps($realtime) - to_ps(last_change) > 3 * half_ps)
        fail("lanes left zero without out_clk");
    end
  end

  // The datapath has just left reset: trigger count 0, buffer empty
  function automatic void datapath_restarted();
    datapath_running = 1'b1;
    model.reset_datapath();
    epoch++;
    guard_low      = model.written_total - 4;
    guard_high     = model.written_total + 8;
    hold_crossings = model.cfg.latency + 12;
    slack_low  += 4;
    slack_high += 3;
    if (restart_trigger) begin
      restart_trigger = 1'b0;
      force_trigger   = 1'b1;
    end
  endfunction

  // ===========================================================================
  // SPI master, mode 0
  // ===========================================================================

  // The transfer runs in its own process so that the many callers stay small
  always begin
    logic [39:0] frame;
    wait (spi_busy);
    frame      = {spi_request_write, spi_request_address, spi_request_data};
    spi_result = '0;
    spi_mosi   = frame[39];
    spi_cs_n   = 1'b0;
    #(50.0);
    for (int k = 0; k < spi_request_bits; k++) begin
      spi_sclk = 1'b1;
      if (k == 0)
        snap_crossings[0] = model.count_crossings;
      if (k == 2)
        snap_crossings[1] = model.count_crossings;
      if (!spi_request_write && k >= 8 && k < 40)
        spi_result[39 - k] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside read data (edge %0d of a %s of %h)",
                       spi_miso, k + 1, spi_request_write ? "write" : "read", spi_request_address));
      if (k == 39 && spi_request_write) begin
        spi_write_time = $realtime;
        if (spi_request_note)
          model.register_write(spi_request_address, spi_request_data);
      end
      #(spi_period / 2.0);
      spi_sclk = 1'b0;
      spi_mosi = (k < 39) ? frame[38 - k] : 1'($urandom());
      #(spi_period / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200.0);
    spi_busy = 1'b0;
  end

  task automatic spi_transfer(input bit write, input logic [6:0] address, input logic [31:0] data,
                              input int bits, output logic [31:0] read_data);
    spi_request_note    = 1'b0;
    spi_request_write   = write;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_bits    = bits;
    spi_busy            = 1'b1;
    wait (!spi_busy);
    read_data = spi_result;
  endtask

  // The model takes the write at the 40th rising edge, as the chip does
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    spi_request_note    = 1'b1;
    spi_request_write   = 1'b1;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_bits    = 40;
    spi_busy            = 1'b1;
    wait (!spi_busy);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b0, address, '0, 40, data);
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Triggers keep 1 us clear of a configuration write on both sides
  task automatic config_write(input logic [6:0] address, input logic [31:0] data);
    bit enable;
    enable         = trigger_enable;
    trigger_enable = 1'b0;
    spi_write(address, data);
    #(1000.0);
    trigger_enable = enable;
  endtask

  // Commands and soft resets reach the core within 1 us
  task automatic command_write(input logic [6:0] address, input logic [31:0] data);
    spi_write(address, data);
    #(1000.0);
  endtask

  // ===========================================================================
  // Waits
  // ===========================================================================

  task automatic wait_crossings(int count);
    repeat (2 * count)
      @(posedge fe_clk);
  endtask

  task automatic wait_buffer_filled();
    while (model.written_total - model.epoch_start < model.cfg.latency + 3 || hold_crossings > 0 ||
           !datapath_running)
      @(posedge fe_clk);
  endtask

  task automatic wait_triggers(int serial);
    while (trigger_serial < serial)
      @(posedge fe_clk);
  endtask

  task automatic wait_stop(int previous, real limit);
    real start;
    start = $realtime;
    while (stops == previous) begin
      @(posedge clk);
      if ($realtime - start > limit)
        fail("output did not enter reset in time");
    end
  endtask

  task automatic wait_restart(int previous, real limit);
    real start;
    start = $realtime;
    while (restarts == previous) begin
      @(posedge clk);
      if ($realtime - start > limit)
        fail("output did not leave reset in time");
    end
  endtask

  // Every expected event out, then the derandomizer empty
  task automatic drain(real limit);
    real start;
    int  idle_mark;
    trigger_enable = 1'b0;
    start = $realtime;
    #(1500.0);
    if (!board.allow_overflow)
      while (board.mandatory_left() > 0 || board.pending.size() > 0) begin
        @(posedge out_clk);
        if ($realtime - start > limit)
          fail($sformatf("%0d expected events not received (%0d received, %0d idle words, output %s); next %s; last words%s",
                         board.mandatory_left(), board.received, board.idle_words,
                         out_running ? "running" : "in reset", board.expected[0].event_item.text(),
                         board.recent_text()));
      end
    idle_mark = board.idle_words;
    while (board.idle_words < idle_mark + 2) begin
      @(posedge out_clk);
      if ($realtime - start > limit)
        fail("output did not return to idle words");
    end
    while (board.expected.size() > 0) begin
      if (!board.expected[0].optional && !board.allow_overflow)
        fail($sformatf("event missing: %s", board.expected[0].event_item.text()));
      board.skip_head();
    end
  endtask

  // ===========================================================================
  // Resets and link
  // ===========================================================================

  function automatic void mark_counters();
    base_crossings   = model.count_crossings;
    base_triggers    = model.count_triggers;
    base_corrected   = model.count_corrected;
    base_uncorrected = model.count_uncorrected;
    base_received    = board.received;
    base_dropped     = board.skipped_dropped;
    base_killed      = board.skipped_killed;
    slack_low        = 0;
    slack_high       = 0;
  endfunction

  task automatic assert_chip_reset();
    rst_n = 1'b0;
    model.reset_chip();
    board.expected.delete();
    board.restart();
    main_receiver.hunt(1'b1);
    trigger_enable  = 1'b0;
    force_trigger   = 1'b0;
    restart_trigger = 1'b0;
    trigger_at.delete();
    mark_counters();
    slack_high      = 3;
  endtask

  // rst_n rises 3 ns after an fe_clk rising edge, so the synchronized fe
  // reset ends at the second rising edge after it. The BCR crossing starts
  // on the next edge (phase 0) or the one after (phase 1).
  task automatic release_chip_reset(int phase);
    @(posedge fe_clk);
    #(3.0);
    rst_n        = 1'b1;
    release_time = $realtime;
    fork
      begin
        @(posedge fe_clk);
        @(posedge fe_clk);
        repeat (phase)
          @(posedge fe_clk);
        bcr_request  = 1'b1;
        restart_slot = 1'b1;
      end
    join_none
  endtask

  task automatic power_up(int latency, int phase);
    assert_chip_reset();
    #(120.0);
    monitor_on = 1'b1;
    #(200.0);
    release_chip_reset(phase);

    // first SPI frame at the minimum time after rst_n
    #(200.0 - ($realtime - release_time));
    spi_write(LATENCY, latency);
    spi_expect(LATENCY, clamp_latency(latency[8:0]), 32'h1FF);
    check(datapath_running, "datapath not running after rst_n");
  endtask

  // fe_reset, with the crossing grid moved by one bit while it is held
  task automatic front_end_reset_begin();
    trigger_enable = 1'b0;
    spi_write(CONTROL, 32'h1);
    slack_low  += 8;
    slack_high += 45;
    do
      @(posedge fe_clk);
    while (!slot);
    restart_slot = 1'b1;
  endtask

  task automatic front_end_reset_end();
    spi_write(CONTROL, 32'h0);
    #(1200.0);
    @(posedge fe_clk);
    bcr_request = 1'b1;
    wait_crossings(3);
  endtask

  task automatic front_end_reset(real hold, bit resume);
    front_end_reset_begin();
    #(hold);
    spi_expect(STATUS, 32'h0, 32'h1);
    front_end_reset_end();
    trigger_enable = resume;
  endtask

  // core_reset with every queued event allowed to be lost
  task automatic core_reset_begin();
    int previous;
    trigger_enable = 1'b0;
    previous = stops;
    spi_write(CONTROL, 32'h2);
    foreach (board.expected[i])
      board.expected[i].optional = 1'b1;
    wait_stop(previous, 1500.0);
    slack_low  += 8;
  endtask

  task automatic core_reset_end(bit trigger_at_release);
    int previous;
    previous = restarts;
    restart_trigger = trigger_at_release;
    spi_write(CONTROL, 32'h0);
    wait_restart(previous, 1500.0);
  endtask

  task automatic wait_quiet(real limit);
    real start;
    start = $realtime;
    trigger_enable = 1'b0;
    while (board.expected.size() > 0 || board.pending.size() > 0) begin
      @(posedge out_clk);
      if ($realtime - start > limit)
        fail("events still queued");
    end
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================

  // In test mode the SPI shifter runs on clk, which never stops, so the frame
  // starts at the first clk edge after spi_cs_n falls.
  task automatic test_mode_transfer(input bit write, input logic [6:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    logic [39:0] frame;
    frame     = {write, address, data};
    read_data = '0;
    @(negedge clk);
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      if (!write && k >= 8)
        read_data[39 - k] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside read data in test mode (edge %0d)", spi_miso, k + 1));
      @(negedge clk);
      spi_mosi = (k < 39) ? frame[38 - k] : 1'b0;
    end
    spi_cs_n = 1'b1;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic test_mode_expect(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    test_mode_transfer(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h in test mode, expected %h", address, data, expected));
  endtask

  task automatic count_out_clk_rises(input int cycles, output int rises);
    logic previous;
    rises    = 0;
    previous = out_clk;
    repeat (cycles) begin
      @(posedge clk);
      if (out_clk === 1'b1 && previous === 1'b0)
        rises++;
      previous = out_clk;
      @(negedge clk);
      #(0.5);
      if (out_clk === 1'b1 && previous === 1'b0)
        rises++;
      previous = out_clk;
    end
  endtask

  // Capture mode (scan_en = 0). out_data carries the scan outputs and is not
  // judged here, because the chains replace its source in the netlist.
  task automatic test_mode_capture();
    logic [31:0] ignored;
    int          rises;

    step("test mode: resets from rst_n, SPI on clk");
    monitor_on = 1'b0;
    test_mode  = 1'b1;
    rst_n      = 1'b0;
    #(200.0);
    count_out_clk_rises(10, rises);
    check(rises == 0 && out_clk === 1'b0, "out_clk runs in test mode while rst_n is low");
    @(negedge clk);
    rst_n = 1'b1;
    count_out_clk_rises(20, rises);
    check(rises >= 8, $sformatf("out_clk rose %0d times in 20 cycles after rst_n in test mode", rises));

    step("test mode: a BCR on fe_trig aligns the receiver on clk");
    ready = 1'b0;
    fe_trig = 1'b0;
    repeat (4)
      @(negedge clk);
    fe_trig = 1'b1;
    @(negedge clk);
    fe_trig = 1'b0;
    repeat (8)
      @(negedge clk);
    test_mode_expect(STATUS, 32'h0000_0001);

    test_mode_expect(CHIP_ID_ADDRESS, CHIP_ID);
    test_mode_expect(LATENCY, 32'd500);
    test_mode_transfer(1'b1, LATENCY, 32'h0000_0123, ignored);
    test_mode_expect(LATENCY, 32'h0000_0123);
    test_mode_transfer(1'b1, CAPS, 32'h0000_0A03, ignored);
    test_mode_expect(CAPS, 32'h0000_0803);

    step("test mode: core_reset leaves the datapath reset to rst_n");
    test_mode_transfer(1'b1, CONTROL, 32'h0000_0002, ignored);
    test_mode_expect(CONTROL, 32'h0000_0002);
    count_out_clk_rises(40, rises);
    check(rises >= 18, $sformatf("out_clk rose %0d times in 40 cycles under core_reset in test mode", rises));

    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    ready     = 1'b1;
    #(100.0);
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================

  task automatic expect_counter(input logic [6:0] address, input longint low, input longint high, input string name);
    logic [31:0] value;
    spi_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    longint      low;
    longint      high;
    int          received;
    int          killed;

    spi_read(CNT_CROSSINGS, value);
    low  = snap_crossings[0] - base_crossings - 12 - slack_low;
    high = snap_crossings[1] - base_crossings + slack_high;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("CNT_CROSSINGS reads %0d, expected %0d to %0d", value, low, high));
    expect_counter(CNT_TRIGGERS, model.count_triggers - base_triggers - (board.skipped_dropped - base_dropped),
                   model.count_triggers - base_triggers - (board.skipped_dropped - base_dropped), "CNT_TRIGGERS");
    received = board.received - base_received;
    killed   = board.skipped_killed - base_killed;
    expect_counter(CNT_EVENTS, received, received + killed, "CNT_EVENTS");
    expect_counter(CNT_TRUNCATED, 0, 0, "CNT_TRUNCATED");
    expect_counter(CNT_DISCARDED, 0, 0, "CNT_DISCARDED");
    expect_counter(CNT_TRIG_LOST, 0, 0, "CNT_TRIG_LOST");
    expect_counter(CNT_ECC_CORRECTED, model.count_corrected - base_corrected,
                   model.count_corrected - base_corrected, "CNT_ECC_CORRECTED");
    expect_counter(CNT_ECC_UNCORRECTED, model.count_uncorrected - base_uncorrected,
                   model.count_uncorrected - base_uncorrected, "CNT_ECC_UNCORRECTED");
  endtask

  task automatic read_perf(output int engine, output int latency);
    logic [31:0] value;
    spi_read(PERF_ENGINE_MAX, value);
    engine = value;
    spi_read(PERF_LATENCY_MAX, value);
    latency = value;
  endtask

  task automatic check_perf();
    int engine;
    int latency;
    read_perf(engine, latency);
    check(engine >= 2 && engine <= 11, $sformatf("PERF_ENGINE_MAX %0d", engine));
    check(latency >= 5 && latency <= 24, $sformatf("PERF_LATENCY_MAX %0d", latency));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained workload: minimum spacing, full frames, all macros busy
  task automatic test_workload();
    int     engine;
    int     latency;
    int     words;
    longint span_ps;

    power_up(LATENCY_RESET, $urandom_range(0, 1));
    frame_mode = FRAME_FULL;
    wait_buffer_filled();

    step("isolated triggers first, each finding the output idle");
    gap_min = 60;
    gap_max = 90;
    trigger_enable = 1'b1;
    wait_triggers(8);
    trigger_enable = 1'b0;
    wait_crossings(100);
    check(board.received == 8, "isolated events missing");
    check(board.latency_idle_max < 4 * FE_PERIOD + 104.0 * core_period,
          $sformatf("trigger to first lane nibble %0.1f ns with the output idle", board.latency_idle_max));

    step("minimum spacing");
    gap_min       = 4;
    gap_max       = 4;
    next_gap      = 4;
    since_trigger = 4;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    trigger_enable = 1'b1;
    wait_triggers(108);
    trigger_enable = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    drain(150000.0);
    check(board.received == 108, $sformatf("%0d of 108 events received", board.received));

    step("the lanes carried the backlog without a gap, one word per 32 core cycles");
    words = 0;
    for (int i = 8; i < 107; i++)
      words += board.accepted_words[i];
    span_ps = to_ps(board.accepted_times[107]) - to_ps(board.accepted_times[8]);
    check(span_ps == longint'(words) * 64 * half_ps,
          $sformatf("backlog of %0d words took %0d ps on the lanes", words, span_ps));

    check_counters();
    read_perf(engine, latency);
    $display("FIGURE event_cycles %0d", engine);
    $display("FIGURE trigger_latency_cycles %0d", latency);
    $display("FIGURE port_trigger_to_lane_ns %0d", longint'(board.latency_idle_max));

    step("full events need the load and eight extraction cycles");
    check(engine >= 9 && engine <= 11, $sformatf("PERF_ENGINE_MAX %0d outside 9 to 11", engine));
    check(latency >= engine + 2 && latency <= 24, $sformatf("PERF_LATENCY_MAX %0d", latency));
    check(latency * core_period <= board.latency_max,
          $sformatf("PERF_LATENCY_MAX %0d cycles exceeds the longest trigger-to-lane time %0.1f ns",
                    latency, board.latency_max));
    check(board.latency_idle_max <= 4 * FE_PERIOD + (latency + 80) * core_period,
          $sformatf("trigger-to-lane %0.1f ns too long for PERF_LATENCY_MAX %0d", board.latency_idle_max, latency));
  endtask

  // Full events at a 750 kHz average trigger rate, past a crossing-number wrap
  task automatic test_rate750();
    power_up(LATENCY_RESET, $urandom_range(0, 1));
    frame_mode = FRAME_FULL;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 102;
    trigger_enable = 1'b1;
    while (model.crossing_number < 4000 && trigger_serial < 200)
      @(posedge fe_clk);
    wait_crossings(120);
    check(model.crossing_number < 200, "crossing number did not wrap");

    step("a later BCR restarts the crossing number");
    bcr_request = 1'b1;
    wait_crossings(150);
    drain(150000.0);
    check(board.received == trigger_serial, $sformatf("%0d of %0d events received", board.received, trigger_serial));
    check(board.received > 50, "too few events");
    check_counters();
    check_perf();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] ignored;
    int          stale_before;

    step("rst_n at power up, SPI write in the first frame");
    power_up(30, 0);
    frame_mode = FRAME_RANDOM;
    config_write(CAPS, 32'h0000_0605);
    config_write(PIXEL_MASK1, 32'h00F0_0F00);
    config_write(STRIP_MASK0, 32'h0000_FF00);
    spi_expect(STATUS, 32'h1, 32'h7F);
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(200);

    step("spi_cs_n raised mid-frame, then a frame 200 ns later");
    trigger_enable = 1'b0;
    spi_transfer(1'b1, CAPS, 32'h0000_0101, 23, ignored);
    spi_expect(CAPS, 32'h0000_0605, 32'h0F0F);
    spi_transfer(1'b1, CAPS, 32'h0000_0304, 45, ignored);
    model.register_write(CAPS, 32'h0000_0304);
    spi_expect(CAPS, 32'h0000_0304, 32'h0F0F);
    trigger_enable = 1'b1;
    wait_crossings(100);

    step("fe_reset in mid-traffic: stale events until the buffer refills");
    stale_before = board.received_stale;
    front_end_reset(2000.0, 1'b1);
    spi_expect(STATUS, 32'h1, 32'h1);
    wait_crossings(160);
    drain(150000.0);
    check(board.received_stale > stale_before, "no stale events after fe_reset");

    step("a refused BIST start and a counter clear, both not to be replayed");
    command_write(COMMAND, 32'h1);
    spi_expect(STATUS, 32'h20, 32'h3E);
    wait_quiet(20000.0);
    command_write(COMMAND, 32'h2);
    mark_counters();
    slack_high = 60;
    spi_read(CNT_CROSSINGS, previous);
    check(previous < 120, $sformatf("CNT_CROSSINGS %0d after counter_clear", previous));

    step("core_reset in mid-traffic, a trigger as it ends");
    gap_min = 4;
    gap_max = 4;
    trigger_enable = 1'b1;
    wait_crossings(80);
    core_reset_begin();
    spi_expect(STATUS, 32'h22, 32'h3E);
    #(3000.0);
    core_reset_end(1'b1);
    spi_expect(STATUS, 32'h21, 32'h3F);
    spi_expect(CAPS, 32'h0000_0304, 32'h0F0F);
    spi_expect(LATENCY, 30, 32'h1FF);
    spi_expect(PIXEL_MASK1, 32'h00F0_0F00, 32'hFFFF_FFFF);
    spi_read(CNT_CROSSINGS, value);
    check(value > previous + 200, $sformatf("CNT_CROSSINGS went from %0d to %0d over core_reset", previous, value));
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(300);
    drain(150000.0);
    check_counters();

    step("rst_n in mid-traffic, first frame 200 ns after release");
    frame_mode = FRAME_FULL;
    gap_min = 4;
    gap_max = 6;
    trigger_enable = 1'b1;
    wait_crossings(60);
    while (board.received == base_received || !out_running)
      @(posedge out_clk);
    repeat ($urandom_range(1, 40))
      @(negedge clk);
    #(0.001 * $urandom_range(100, 8000));
    power_up(20, 1);
    spi_expect(CAPS, 32'h0000_0808, 32'h0F0F);
    spi_expect(PIXEL_MASK1, 32'h0, 32'hFFFF_FFFF);
    spi_expect(STATUS, 32'h1, 32'h7F);
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(250);
    drain(150000.0);
    check_counters();
  endtask

  // BIST refused in traffic, run under core_reset, core_reset cleared mid-BIST
  task automatic test_bist();
    logic [31:0] value;
    real         bist_start_time;
    real         held_cycles;
    int          polls;
    int          received;
    int          target;
    int          uncorrected;
    int          ecc_before;

    power_up(20, $urandom_range(0, 1));
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(60);

    step("refused in mid-traffic, traffic goes on");
    received = board.received;
    command_write(COMMAND, 32'h1);
    spi_expect(STATUS, 32'h21, 32'h3F);
    wait_crossings(60);
    check(board.received > received + 2, "no events around the refused BIST start");

    step("accepted under core_reset");
    core_reset_begin();
    spi_write(COMMAND, 32'h1);
    bist_start_time = spi_write_time;
    expect_held = 1'b1;
    #(1000.0);
    spi_expect(STATUS, 32'h06, 32'h3E);

    step("triggers during BIST are dropped; core_reset cleared mid-BIST");
    frame_mode = FRAME_FULL;
    trigger_enable = 1'b1;
    #(20000.0);
    command_write(CONTROL, 32'h0);
    spi_expect(STATUS, 32'h06, 32'h3E);
    trigger_enable = 1'b0;

    // the target crossing comes about 45 us after BIST ends
    step("error injection armed while BIST runs");
    target = (model.crossing_number +
              int'((bist_start_time + 10244.0 * core_period + 45000.0 - $realtime) / (2.0 * FE_PERIOD))) % 4096;
    uncorrected = model.count_uncorrected;
    ecc_before  = board.received_ecc;
    spi_write(ERR_INJ, {1'b1, 3'b000, 12'(target), 1'b1, 7'(32 * 2 + 6), 1'b1, 7'(32 * 2 + 25)});
    #(1000.0);
    spi_expect(STATUS, 32'h46, 32'h7E);

    step("BIST ends, then the datapath leaves reset by itself");
    expect_held     = 1'b0;
    restart_trigger = 1'b1;
    polls = 0;
    do begin
      #(20000.0);
      spi_read(STATUS, value);
      polls++;
      if (polls > 20)
        fail("BIST did not finish");
    end while (value[2]);
    check(restarts >= 2, "output did not restart after BIST");
    held_cycles = (restart_time - bist_start_time) / core_period;
    check(held_cycles > 10240.0 && held_cycles < 26000.0,
          $sformatf("datapath held %0.0f core cycles for BIST", held_cycles));
    check(value[6:1] == 6'b101100, $sformatf("STATUS %h after BIST", value));
    spi_expect(BIST_RESULT, 32'h0, 32'hFFFF_FFFF);

    step("the injection armed during BIST is used after it");
    wait_buffer_filled();
    trigger_at.push_back(model.written_total - 1 + (target - model.crossing_number + 4096) % 4096 +
                         model.cfg.latency - 1);
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_crossings(30);
    spi_expect(STATUS, 32'h01, 32'h41);
    check(model.count_uncorrected == uncorrected + 1, "model injection armed during BIST");
    wait_quiet(20000.0);
    check(board.received_ecc == ecc_before + 1,
          $sformatf("%0d events with the ecc flag after an injection armed during BIST, 1 expected",
                    board.received_ecc - ecc_before));

    step("traffic after BIST: trigger count from zero, stale until the buffer refills");
    frame_mode = FRAME_RANDOM;
    gap_min = 4;
    gap_max = 60;
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(150);

    step("another core_reset does not start BIST again");
    core_reset_begin();
    spi_expect(STATUS, 32'h1A, 32'h3E);
    core_reset_end(1'b0);
    spi_expect(STATUS, 32'h19, 32'h3F);
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(120);
    drain(150000.0);
    check(board.received > 20, "too few events in the BIST run");
    check_counters();
  endtask

  // Start BIST under core_reset and poll STATUS until bist_busy falls
  task automatic run_bist(output logic [31:0] status);
    int polls;
    spi_write(COMMAND, 32'h1);
    #(1000.0);
    spi_expect(STATUS, 32'h07, 32'h3F);
    polls = 0;
    do begin
      #(10000.0);
      spi_read(STATUS, status);
      polls++;
      if (polls > 12)
        fail("BIST did not finish");
    end while (status[2]);
  endtask

  // Read fault on the macro that +sram_fault names, then a clean BIST and
  // traffic. The macro model holds the fault for the first BIST run only.
  task automatic test_bist_fault();
    string       names[6] = '{"lb_sram0", "lb_sram1", "lb_sram2", "lb_sram3", "dr_sram0", "dr_sram1"};
    string       target;
    int          faulty;
    int          received;
    logic [31:0] value;
    logic [31:0] expected;

    faulty = -1;
    if (!$value$plusargs("sram_fault=%s", target))
      fail("bist_fault needs +sram_fault=NAME");
    foreach (names[i])
      if (names[i] == target)
        faulty = i;
    if (faulty < 0)
      fail($sformatf("+sram_fault=%s names no macro", target));

    power_up(20, $urandom_range(0, 1));
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(60);
    core_reset_begin();

    // March C- meets a stuck data bit first at address 0, in the r0 of the
    // second element when stuck at 1 or the r1 of the third when stuck at 0.
    step($sformatf("BIST with %s faulty", target));
    run_bist(value);
    check(value[6:0] == 7'h0B, $sformatf("STATUS %h after the failing BIST", value));
    expected = {1'b1, 13'd0, 9'd0, 3'(faulty), 6'(1 << faulty)};
    spi_expect(BIST_RESULT, expected, 32'hFFFF_FFFF);

    step("BIST again, now clean");
    run_bist(value);
    check(value[6:0] == 7'h1B, $sformatf("STATUS %h after the clean BIST", value));
    spi_expect(BIST_RESULT, 32'h0, 32'hFFFF_FFFF);

    step("traffic after BIST");
    core_reset_end(1'b0);
    spi_expect(STATUS, 32'h19, 32'h3F);
    received = board.received;
    gap_max  = 20;
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(200);
    drain(150000.0);
    check(board.received >= received + 8, $sformatf("%0d events after BIST", board.received - received));
    check_counters();
  endtask

  // Requests that meet: soft reset with counter clear, starts and resets during BIST
  task automatic test_conflicts();
    logic [31:0] value;
    real         bist_start_time;
    real         held_cycles;
    int          polls;
    int          previous;

    power_up(30, $urandom_range(0, 1));
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 40;
    trigger_enable = 1'b1;
    wait_crossings(150);

    step("core_reset and counter clear together");
    core_reset_begin();
    command_write(COMMAND, 32'h2);
    mark_counters();
    for (int a = 16; a < 26; a++)
      spi_expect(7'(a), 32'h0, 32'hFFFF_FFFF);
    spi_expect(STATUS, 32'h03, 32'h7F);
    spi_expect(LATENCY, 30, 32'h1FF);

    step("BIST accepted, a second start while busy is ignored");
    spi_write(COMMAND, 32'h1);
    bist_start_time = spi_write_time;
    expect_held = 1'b1;
    #(1000.0);
    spi_expect(STATUS, 32'h07, 32'h3F);
    command_write(COMMAND, 32'h1);
    spi_expect(STATUS, 32'h07, 32'h3F);

    step("fe_reset with core_reset cleared during BIST, a start while busy is refused");
    frame_mode = FRAME_FULL;
    front_end_reset_begin();
    #(2000.0);
    spi_expect(STATUS, 32'h06, 32'h3F);
    command_write(COMMAND, 32'h1);
    spi_expect(STATUS, 32'h26, 32'h3F);
    front_end_reset_end();
    trigger_enable = 1'b1;
    #(2000.0);
    spi_expect(STATUS, 32'h27, 32'h3F);
    trigger_enable = 1'b0;

    step("BIST ends once, timed from the first start");
    expect_held = 1'b0;
    previous    = restarts;
    polls       = 0;
    do begin
      #(10000.0);
      spi_read(STATUS, value);
      polls++;
      if (polls > 20)
        fail("BIST did not finish");
    end while (value[2]);
    wait_restart(previous, 2000.0);
    held_cycles = (restart_time - bist_start_time) / core_period;
    check(held_cycles > 10244.0 && held_cycles < 10800.0,
          $sformatf("datapath held %0.0f core cycles for one BIST run", held_cycles));
    check(value[6:0] == 7'h39, $sformatf("STATUS %h after BIST", value));
    spi_expect(BIST_RESULT, 32'h0, 32'hFFFF_FFFF);

    step("traffic after BIST");
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(150);
    drain(150000.0);
    check_counters();

    step("rst_n during BIST stops it and clears its status");
    core_reset_begin();
    spi_write(COMMAND, 32'h1);
    expect_held = 1'b1;
    #(1000.0);
    spi_expect(STATUS, 32'h07, 32'h3F);
    #(15000.0);
    expect_held = 1'b0;
    power_up(20, 1);
    spi_expect(STATUS, 32'h01, 32'h7F);
    spi_expect(BIST_RESULT, 32'h0, 32'hFFFF_FFFF);
    spi_expect(CNT_TRIGGERS, 32'h0, 32'hFFFF_FFFF);
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(150);
    drain(150000.0);
    check_counters();
  endtask

  // SEC-DED by error injection
  task automatic test_ecc();
    logic [31:0] value;
    logic [27:0] fields;
    int          target;
    longint      trigger_index;
    int          bit_a;
    int          bit_b;
    int          corrected;
    int          uncorrected;
    int          first_target;
    int          ecc_before;

    power_up(40, $urandom_range(0, 1));
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 5;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(100);

    step("single, double in one macro, two macros, adjacent double");
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: begin bit_a = 32 * 1 + 5;  bit_b = -1;         end
        1: begin bit_a = 32 * 2 + 3;  bit_b = 32 * 2 + 29; end
        2: begin bit_a = 32 * 0 + 31; bit_b = 32 * 3 + 0;  end
        default: begin bit_a = 32 * 3 + 17; bit_b = 32 * 3 + 18; end
      endcase
      trigger_enable = 1'b0;
      wait_crossings(8);

      // the target crossing is read once, as window record kind % 3
      target        = (model.crossing_number + 520) % 4096;
      trigger_index = model.written_total + 520 + model.cfg.latency - (kind % 3);
      trigger_at.push_back(trigger_index);
      corrected     = model.count_corrected;
      uncorrected   = model.count_uncorrected;
      fields        = {12'(target), bit_b >= 0, 7'(bit_b >= 0 ? bit_b : 0), 1'b1, 7'(bit_a)};
      spi_write(ERR_INJ, {1'b1, 3'b000, fields});
      #(1000.0);
      spi_expect(STATUS, 32'h41, 32'h41);
      spi_read(ERR_INJ, value);
      check(value[31] && value[27:0] == fields, $sformatf("ERR_INJ reads %h while armed", value));
      while (trigger_at.size() > 0)
        @(posedge fe_clk);
      wait_crossings(30);
      spi_expect(STATUS, 32'h01, 32'h41);
      spi_read(ERR_INJ, value);
      check(!value[31] && value[27:0] == fields, $sformatf("ERR_INJ reads %h after its crossing", value));
      case (kind)
        0: check(model.count_corrected == corrected + 1 && model.count_uncorrected == uncorrected, "model single error");
        1: check(model.count_uncorrected == uncorrected + 1, "model double error");
        2: check(model.count_corrected == corrected + 2, "model two single errors");
        default: check(model.count_uncorrected == uncorrected + 1, "model adjacent double error");
      endcase
      trigger_enable = 1'b1;
      wait_crossings(40);
    end

    step("one bit named twice is inverted once");
    trigger_enable = 1'b0;
    wait_crossings(8);
    target        = (model.crossing_number + 520) % 4096;
    trigger_index = model.written_total + 519 + model.cfg.latency;
    trigger_at.push_back(trigger_index);
    corrected     = model.count_corrected;
    uncorrected   = model.count_uncorrected;
    fields        = {12'(target), 1'b1, 7'(32 * 2 + 7), 1'b1, 7'(32 * 2 + 7)};
    spi_write(ERR_INJ, {1'b1, 3'b000, fields});
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_crossings(30);
    spi_expect(STATUS, 32'h01, 32'h41);
    check(model.count_corrected == corrected + 1 && model.count_uncorrected == uncorrected,
          "model bit named twice");
    trigger_enable = 1'b1;
    wait_crossings(40);

    step("arm again while pending: one injection, with the fields of the second write");
    trigger_enable = 1'b0;
    wait_crossings(8);
    first_target  = (model.crossing_number + 800) % 4096;
    target        = (model.crossing_number + 840) % 4096;
    trigger_at.push_back(model.written_total + 799 + model.cfg.latency + 1);
    trigger_at.push_back(model.written_total + 839 + model.cfg.latency - 1);
    corrected     = model.count_corrected;
    uncorrected   = model.count_uncorrected;
    spi_write(ERR_INJ, {1'b1, 3'b000, 12'(first_target), 1'b1, 7'(32 * 1 + 2), 1'b1, 7'(32 * 1 + 20)});
    #(1000.0);
    spi_expect(STATUS, 32'h41, 32'h41);
    fields        = {12'(target), 1'b0, 7'(32 * 1 + 2), 1'b1, 7'(32 * 0 + 12)};
    spi_write(ERR_INJ, {1'b1, 3'b000, fields});
    #(1000.0);
    spi_read(ERR_INJ, value);
    check(value[31] && value[27:0] == fields, $sformatf("ERR_INJ reads %h after a second arm", value));
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_crossings(30);
    spi_expect(STATUS, 32'h01, 32'h41);
    check(model.count_corrected == corrected + 1 && model.count_uncorrected == uncorrected,
          "model second arm");
    trigger_enable = 1'b1;
    wait_crossings(40);

    step("injection into a trigger's own crossing shows in a later window only");
    trigger_enable = 1'b0;
    wait_crossings(8);
    target        = (model.crossing_number + 520) % 4096;
    trigger_index = model.written_total + 519;
    trigger_at.push_back(trigger_index);
    trigger_at.push_back(trigger_index + model.cfg.latency);
    uncorrected   = model.count_uncorrected;
    ecc_before    = board.received_ecc;
    fields        = {12'(target), 1'b1, 7'(32 * 3 + 9), 1'b1, 7'(32 * 3 + 1)};
    spi_write(ERR_INJ, {1'b1, 3'b000, fields});
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_crossings(30);
    check(model.count_uncorrected == uncorrected + 1, "model injection into a trigger crossing");
    wait_quiet(20000.0);
    check(board.received_ecc == ecc_before + 1,
          $sformatf("%0d events with the ecc flag after injecting into a trigger crossing, 1 expected",
                    board.received_ecc - ecc_before));
    trigger_enable = 1'b1;
    wait_crossings(40);

    step("armed under core_reset, and pending across a core_reset: both used after the release");
    for (int kind = 0; kind < 2; kind++) begin
      trigger_enable = 1'b0;
      wait_quiet(20000.0);
      uncorrected = model.count_uncorrected;
      ecc_before  = board.received_ecc;
      if (kind == 0)
        core_reset_begin();
      target = (model.crossing_number + 1500) % 4096;
      fields = {12'(target), 1'b1, 7'(32 * kind + 4), 1'b1, 7'(32 * kind + 11)};
      spi_write(ERR_INJ, {1'b1, 3'b000, fields});
      #(1000.0);
      spi_expect(STATUS, 32'h40, 32'h40);
      if (kind == 1)
        core_reset_begin();
      #(2000.0);
      core_reset_end(1'b0);
      spi_expect(STATUS, 32'h41, 32'h43);
      spi_read(ERR_INJ, value);
      check(value[31] && value[27:0] == fields, $sformatf("ERR_INJ reads %h after core_reset", value));
      wait_buffer_filled();
      trigger_at.push_back(model.written_total - 1 + (target - model.crossing_number + 4096) % 4096 +
                           model.cfg.latency - 1);
      while (trigger_at.size() > 0)
        @(posedge fe_clk);
      wait_crossings(30);
      spi_expect(STATUS, 32'h01, 32'h41);
      check(model.count_uncorrected == uncorrected + 1, "model injection across core_reset");
      wait_quiet(20000.0);
      check(board.received_ecc == ecc_before + 1,
            $sformatf("%0d events with the ecc flag after an injection across core_reset, 1 expected",
                      board.received_ecc - ecc_before));
    end
    trigger_enable = 1'b1;
    wait_crossings(40);

    step("an injected crossing that no trigger reads");
    trigger_enable = 1'b0;
    wait_crossings(8);
    target = (model.crossing_number + 240) % 4096;
    spi_write(ERR_INJ, {1'b1, 3'b000, 12'(target), 8'h00, 1'b1, 7'd70});
    wait_crossings(300);
    spi_expect(STATUS, 32'h01, 32'h41);
    trigger_enable = 1'b1;
    wait_crossings(60);
    drain(150000.0);
    check(board.received_ecc == 5, $sformatf("%0d events with the ecc flag, 5 expected", board.received_ecc));
    check_counters();
  endtask

  // Caps, masks and cluster order
  task automatic test_caps();
    longint start;
    int     received;
    int     capped;

    power_up(10, $urandom_range(0, 1));
    frame_mode = FRAME_PATTERN;

    step("rows 0..3 with hits at columns 0, 2, 4, 6");
    pattern.delete();
    pattern.push_back(make_frame(16'h5555, {2'd0, 5'd0}, 16'h5555, {2'd0, 5'd1}, 8'h00, 4'd15, 8'h00, 4'd15, 10'd0));
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 9;
    trigger_enable = 1'b1;
    wait_crossings(40);

    step("two clusters in each of rows 0, 4, 8, 12 and eight strips, minimum spacing");
    trigger_enable = 1'b0;
    pattern.delete();
    pattern.push_back(make_frame(16'h0005, {2'd0, 5'd5}, 16'h0005, {2'd1, 5'd5}, 8'h55, 4'd1, 8'h55, 4'd2, 10'd0));
    pattern.push_back(make_frame(16'h0005, {2'd2, 5'd5}, 16'h0005, {2'd3, 5'd5}, 8'h55, 4'd1, 8'h55, 4'd2, 10'd0));
    wait_crossings(14);
    gap_min = 4;
    gap_max = 4;
    trigger_enable = 1'b1;
    wait_crossings(120);

    step("runs longer than eight, edge columns, invalid addresses");
    trigger_enable = 1'b0;
    pattern.delete();
    pattern.push_back(make_frame(16'h00F0, {2'd1, 5'd0}, 16'h00F0, {2'd1, 5'd1}, 8'hFF, 4'd3, 8'hFF, 4'd15, 10'd0));
    pattern.push_back(make_frame(16'h00F0, {2'd1, 5'd2}, 16'h00F0, {2'd1, 5'd3}, 8'hFF, 4'd4, 8'h80, 4'd14, 10'd0));
    pattern.push_back(make_frame(16'h0F00, {2'd1, 5'd25}, 16'h8001, {2'd3, 5'd29}, 8'h01, 4'd0, 8'hFF, 4'd15, 10'd1));
    pattern.push_back(make_frame(16'h0F00, {2'd1, 5'd26}, 16'hFFFF, {2'd2, 5'd30}, 8'hFF, 4'd15, 8'h00, 4'd7, 10'd0));
    pattern.push_back(make_frame(16'h0700, {2'd1, 5'd27}, 16'h1111, {2'd0, 5'd31}, 8'h00, 4'd0, 8'h3C, 4'd9, 10'd0));
    wait_crossings(14);
    gap_min = 4;
    gap_max = 7;
    trigger_enable = 1'b1;
    wait_crossings(60);

    step("every start column modulo 8 with every width, runs of 9 to 16, even and odd rows");
    trigger_enable = 1'b0;
    wait_crossings(4);
    clear_cluster_coverage();
    script.delete();
    start = model.written_total;
    for (int e = 0; e < 20; e++)
      trigger_at.push_back(start + 4 * e + model.cfg.latency + 1);

    // Loop over the queue, not a constant count, because a constant loop is
    // unrolled with the sketches inlined and the C++ takes minutes to build.
    foreach (trigger_at[e])
      script_offsets(e);
    frame_mode = FRAME_SCRIPT;
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    check_cluster_coverage();

    // The hit at the bottom of the byte must keep the one six columns up from
    // also being taken as the start of the first piece.
    step("hits at columns 40 and 46 alone, in an even and an odd row");
    start = model.written_total;
    trigger_at.push_back(start + model.cfg.latency + 1);
    sketch_clear();
    sketch_span(2, 10, 2);
    sketch_run(10, 40, 1);
    sketch_run(10, 46, 1);
    sketch_run(11, 40, 1);
    sketch_run(11, 46, 1);
    script_sketch();
    while (trigger_at.size() > 0)
      @(posedge fe_clk);

    step("every pixel through every window record, in kept clusters of width 8");
    wait_quiet(100000.0);
    received = board.received;
    capped   = board.received_capped;
    script.delete();
    start = model.written_total;
    for (int e = 0; e < 180; e++)
      trigger_at.push_back(start + 6 * e + model.cfg.latency + 1);
    foreach (trigger_at[e])
      script_region_pairs(e);
    frame_mode = FRAME_SCRIPT;
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_quiet(200000.0);
    check(board.received == received + 180 && board.received_capped == capped,
          $sformatf("region sweep gave %0d events, %0d capped", board.received - received,
                    board.received_capped - capped));

    step("caps across their range, then masks");
    frame_mode = FRAME_FULL;
    gap_min = 10;
    gap_max = 70;
    trigger_enable = 1'b1;
    config_write(CAPS, 32'h0000_0000);
    wait_crossings(60);
    config_write(CAPS, 32'h0000_0305);
    spi_expect(CAPS, 32'h0000_0305, 32'h0F0F);
    wait_crossings(60);
    config_write(CAPS, 32'h0000_0C0F);
    spi_expect(CAPS, 32'h0000_0808, 32'h0F0F);
    config_write(PIXEL_MASK0, 32'hF0F0_1234);
    config_write(PIXEL_MASK1, 32'h0000_FFFF);
    config_write(PIXEL_MASK2, 32'h8421_0000);
    config_write(PIXEL_MASK3, 32'hFFFF_FFFF);
    spi_expect(PIXEL_MASK3, 32'h00FF_FFFF, 32'hFFFF_FFFF);
    config_write(STRIP_MASK0, 32'h5555_0F0F);
    config_write(STRIP_MASK3, 32'hFFF0_0001);
    spi_expect(STRIP_MASK3, 32'h00F0_0001, 32'hFFFF_FFFF);
    wait_crossings(80);
    config_write(CAPS, 32'h0000_0008);
    wait_crossings(60);
    config_write(CAPS, 32'h0000_0801);
    wait_crossings(60);
    drain(150000.0);
    check(board.received_capped > 20, "too few capped events");
    check_counters();
    check_perf();
  endtask

  // Trigger latency at both ends of its range
  task automatic test_latency();
    longint start;

    power_up(0, $urandom_range(0, 1));
    spi_expect(LATENCY, 2, 32'h1FF);
    frame_mode = FRAME_RANDOM;

    step("L = 2, stale records while the buffer fills after an fe_reset");
    front_end_reset_begin();
    start = model.epoch_start;
    trigger_at.push_back(start + 2);
    trigger_at.push_back(start + 6);
    trigger_at.push_back(start + 10);
    front_end_reset_end();
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    gap_min = 4;
    gap_max = 40;
    trigger_enable = 1'b1;
    wait_crossings(120);

    step("L = 505: stale until 506 crossings are written, then the oldest locations");
    front_end_reset_begin();
    spi_write(LATENCY, 32'h0000_01FF);
    spi_expect(LATENCY, 505, 32'h1FF);
    start = model.epoch_start;
    trigger_at.push_back(start + 480);
    trigger_at.push_back(start + 504);
    trigger_at.push_back(start + 509);
    trigger_at.push_back(start + 513);
    front_end_reset_end();
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    gap_min = 4;
    gap_max = 40;
    trigger_enable = 1'b1;
    wait_crossings(200);
    config_write(LATENCY, 32'h0000_0001);
    spi_expect(LATENCY, 2, 32'h1FF);
    wait_crossings(60);
    drain(150000.0);
    check_counters();
  endtask

  // Derandomizer overflow: truncated and discarded events, lost triggers
  task automatic test_overflow();
    logic [31:0] value;
    int          discarded;
    int          truncated;
    int          lost;
    int          events;
    int          triggers;
    int          serial;
    int          burst_first;
    int          burst_last;

    power_up(10, $urandom_range(0, 1));
    frame_mode = FRAME_FULL;
    wait_buffer_filled();
    board.allow_overflow = 1'b1;
    gap_min = 4;
    gap_max = 4;
    trigger_enable = 1'b1;
    wait_triggers(190);

    step("triggers one crossing apart overrun the trigger queue");
    trigger_enable = 1'b0;
    wait_crossings(4);
    burst_allowed = 1'b1;
    burst_first   = trigger_serial + 1;
    gap_min       = 1;
    gap_max       = 1;
    next_gap      = 1;
    trigger_enable = 1'b1;
    wait_triggers(burst_first + 11);
    trigger_enable = 1'b0;
    burst_last = trigger_serial;
    wait_crossings(4);
    burst_allowed = 1'b0;
    gap_min  = 4;
    gap_max  = 4;
    next_gap = 4;
    trigger_enable = 1'b1;
    wait_triggers(burst_last + 40);
    drain(200000.0);

    step("every trigger is an event, a truncated event, a discard or a loss");
    spi_read(CNT_TRIGGERS, value);
    triggers = value;
    spi_read(CNT_EVENTS, value);
    events = value;
    spi_read(CNT_TRUNCATED, value);
    truncated = value;
    spi_read(CNT_DISCARDED, value);
    discarded = value;
    spi_read(CNT_TRIG_LOST, value);
    lost = value;
    $display("overflow: triggers %0d, events %0d, truncated %0d, discarded %0d, lost %0d",
             triggers, events, truncated, discarded, lost);
    check(triggers == trigger_serial, $sformatf("CNT_TRIGGERS %0d, %0d sent", triggers, trigger_serial));
    check(events == board.received, $sformatf("CNT_EVENTS %0d, %0d received", events, board.received));
    check(truncated == board.received_truncated,
          $sformatf("CNT_TRUNCATED %0d, %0d received", truncated, board.received_truncated));
    check(discarded + lost == board.skipped_mandatory,
          $sformatf("CNT_DISCARDED %0d and CNT_TRIG_LOST %0d against %0d triggers without an event",
                    discarded, lost, board.skipped_mandatory));
    check(truncated > 0 && discarded > 0 && lost > 0 && lost <= 12,
          $sformatf("overflow run reached truncated %0d, discarded %0d, lost %0d", truncated, discarded, lost));

    step("each decision against the words held, estimated from the lane times");
    foreach (board.skipped_serials[i]) begin
      serial = board.skipped_serials[i];
      if (serial >= burst_first && serial <= burst_last)
        continue;
      check(held_high(serial) >= DERAND_WORDS,
            $sformatf("trigger %0d discarded with at most %0d words held", serial, held_high(serial)));
    end
    foreach (board.truncated_serials[i]) begin
      serial = board.truncated_serials[i];
      check(held_high(serial) >= DERAND_WORDS - 3 && held_low(serial) <= DERAND_WORDS - 1,
            $sformatf("trigger %0d truncated with %0d to %0d words held", serial, held_low(serial), held_high(serial)));
    end
    foreach (board.full_serials[i]) begin
      serial = board.full_serials[i];
      check(held_low(serial) <= DERAND_WORDS - 1,
            $sformatf("trigger %0d written whole with at least %0d words held", serial, held_low(serial)));
    end
  endtask

  // Words held at the decision for trigger serial, which falls between its
  // trigger and 1 us later: written by earlier events, not yet sent.
  function automatic longint held_at(int serial, real at);
    longint held;
    held = 0;
    foreach (board.accepted_serials[i]) begin
      if (board.accepted_serials[i] >= serial)
        break;
      for (int w = 0; w < board.accepted_words[i]; w++)
        if (board.accepted_times[i] + w * 32.0 * core_period > at)
          held++;
    end
    return held;
  endfunction

  function automatic longint held_high(int serial);
    return held_at(serial, trigger_times[serial - 1]);
  endfunction

  function automatic longint held_low(int serial);
    return held_at(serial, trigger_times[serial - 1] + 1000.0);
  endfunction

  // Scripted events of one caps setting: a run of kind 3 at the minimum
  // spacing to fill the derandomizer, then the kinds in turn at mixed gaps
  task automatic truncation_phase(int fill, int events);
    int     gaps[7] = '{4, 4, 5, 4, 9, 4, 22};
    longint start;
    int     offset;
    int     kind;
    int     gap;

    script.delete();
    start  = model.written_total;
    offset = 0;
    for (int e = 0; e < fill + events; e++) begin
      kind = (e < fill) ? 3 : e % 5;
      gap  = (e < fill) ? 4 : gaps[e % 7];
      trigger_at.push_back(start + offset + model.cfg.latency + 1);
      script_truncation_event(kind, gap);
      offset += gap;
    end
    frame_mode = FRAME_SCRIPT;
    while (trigger_at.size() > 0)
      @(posedge fe_clk);
    wait_crossings(40);
  endtask

  // Truncated events keep the pixel and strip counts of the event they
  // stand for, at three caps settings, in traffic that keeps the
  // derandomizer full. Each later setting starts after the pause of its
  // configuration write, so the derandomizer refills in traffic.
  task automatic test_truncation();
    logic [31:0] caps[3]   = '{32'h0000_0504, 32'h0000_0800, 32'h0000_0008};
    string       names[9]  = '{"pixel and strip counts non-zero", "pixel count 0, no pixel cluster",
                               "strip count 0, no strip cluster", "pixel count non-zero, none capped",
                               "strip count non-zero, none capped", "pixel count non-zero and capped",
                               "strip count non-zero and capped", "pixel count 0 by a cap of 0",
                               "strip count 0 by a cap of 0"};
    int          cases[9];
    int          phase_first[4];
    int          refilled[3];
    int          phase_truncated[3];
    int          needed[int];
    logic [31:0] head;
    int          pixels;
    int          strips;
    int          serial;
    int          phase;
    int          base_serial;
    int          base_truncated;
    int          base_accepted;
    int          base_skipped;
    int          base_mandatory;
    int          base_received_truncated;
    int          base_whole;

    power_up(10, $urandom_range(0, 1));
    frame_mode = FRAME_QUIET;
    wait_buffer_filled();
    board.allow_overflow    = 1'b1;
    base_serial             = trigger_serial;
    base_truncated          = board.truncated_headers.size();
    base_accepted           = board.accepted_serials.size();
    base_skipped            = board.skipped_serials.size();
    base_mandatory          = board.skipped_mandatory;
    base_received_truncated = board.received_truncated;
    base_whole              = board.whole_after_short;

    for (int p = 0; p < 3; p++) begin
      step($sformatf("CAPS %h, events that keep the derandomizer full", caps[p]));
      config_write(CAPS, caps[p]);
      phase_first[p] = trigger_serial + 1;
      truncation_phase(p == 0 ? 220 : 0, 120);
    end
    phase_first[3] = trigger_serial + 1;
    drain(200000.0);

    step("truncated headers against the cases they must cover");
    foreach (cases[k])
      cases[k] = 0;
    for (int i = base_truncated; i < board.truncated_headers.size(); i++) begin
      head   = board.truncated_headers[i];
      pixels = head[13:10];
      strips = head[9:6];
      needed[board.truncated_serials[i]] = board.truncated_needed[i];
      cases[0] += (pixels > 0 && strips > 0);
      cases[1] += (pixels == 0 && !head[4]);
      cases[2] += (strips == 0 && !head[3]);
      cases[3] += (pixels > 0 && !head[4]);
      cases[4] += (strips > 0 && !head[3]);
      cases[5] += (pixels > 0 && head[4]);
      cases[6] += (strips > 0 && head[3]);
      cases[7] += (pixels == 0 && head[4]);
      cases[8] += (strips == 0 && head[3]);
    end
    foreach (cases[k]) begin
      $display("truncated, %s: %0d", names[k], cases[k]);
      check(cases[k] > 0, $sformatf("no truncated event with %s", names[k]));
    end
    $display("whole events of two words or more right after a truncated one: %0d",
             board.whole_after_short - base_whole);
    check(board.whole_after_short > base_whole, "no whole event of two words or more right after a truncated one");

    step("each setting: whole events while the derandomizer refills, then truncated ones");
    foreach (refilled[p]) begin
      refilled[p]        = 0;
      phase_truncated[p] = 0;
    end
    for (int i = base_accepted; i < board.accepted_serials.size(); i++) begin
      serial = board.accepted_serials[i];
      phase  = 0;
      while (phase < 2 && serial >= phase_first[phase + 1])
        phase++;
      if (needed.exists(serial))
        phase_truncated[phase]++;
      else if (phase_truncated[phase] == 0 && board.accepted_words[i] > 1)
        refilled[phase]++;
    end
    foreach (refilled[p]) begin
      $display("CAPS %h: %0d whole events before the first truncated one, %0d truncated",
               caps[p], refilled[p], phase_truncated[p]);
      check(refilled[p] > 0 && phase_truncated[p] > 0,
            $sformatf("CAPS %h gave %0d whole events before the first truncated one and %0d truncated",
                      caps[p], refilled[p], phase_truncated[p]));
    end

    step("each decision against the words held and the words the event needs");
    for (int i = base_accepted; i < board.accepted_serials.size(); i++) begin
      serial = board.accepted_serials[i];
      if (needed.exists(serial))
        check(held_high(serial) >= DERAND_WORDS - needed[serial] + 1 && held_low(serial) <= DERAND_WORDS - 1,
              $sformatf("trigger %0d needing %0d words truncated with %0d to %0d words held",
                        serial, needed[serial], held_low(serial), held_high(serial)));
      else
        check(held_low(serial) <= DERAND_WORDS - board.accepted_words[i],
              $sformatf("trigger %0d of %0d words written whole with at least %0d words held",
                        serial, board.accepted_words[i], held_low(serial)));
    end
    for (int i = base_skipped; i < board.skipped_serials.size(); i++) begin
      serial = board.skipped_serials[i];
      check(held_high(serial) >= DERAND_WORDS,
            $sformatf("trigger %0d discarded with at most %0d words held", serial, held_high(serial)));
    end

    step("counters");
    $display("truncation: triggers %0d, events %0d, truncated %0d, discarded %0d",
             trigger_serial - base_serial, board.accepted_serials.size() - base_accepted,
             board.received_truncated - base_received_truncated, board.skipped_mandatory - base_mandatory);
    expect_counter(CNT_TRIGGERS, trigger_serial - base_serial, trigger_serial - base_serial, "CNT_TRIGGERS");
    expect_counter(CNT_EVENTS, board.accepted_serials.size() - base_accepted,
                   board.accepted_serials.size() - base_accepted, "CNT_EVENTS");
    expect_counter(CNT_TRUNCATED, board.received_truncated - base_received_truncated,
                   board.received_truncated - base_received_truncated, "CNT_TRUNCATED");
    expect_counter(CNT_DISCARDED, board.skipped_mandatory - base_mandatory,
                   board.skipped_mandatory - base_mandatory, "CNT_DISCARDED");
    expect_counter(CNT_TRIG_LOST, 0, 0, "CNT_TRIG_LOST");
  endtask

  // Link phases and a late output receiver
  task automatic test_phase();
    power_up(20, 0);
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 20;
    gap_max = 120;
    trigger_enable = 1'b1;
    wait_crossings(120);

    step("late receiver aligns on an idle word");
    late_enable = 1'b1;
    wait_crossings(300);
    check(late_words > 10, "late receiver never aligned");

    front_end_reset(800.0, 1'b1);
    wait_crossings(200);
    front_end_reset(1300.0, 1'b1);
    wait_crossings(200);
    drain(150000.0);
    check_counters();

    step("the other phase after rst_n");
    power_up(20, 1);
    wait_buffer_filled();
    trigger_enable = 1'b1;
    wait_crossings(200);
    drain(150000.0);
    check_counters();
  endtask

  // Register map, clamps, frames of odd length, counter carry
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] ignored;
    longint      low;
    longint      high;

    test_mode_capture();

    assert_chip_reset();
    #(120.0);
    monitor_on = 1'b1;
    #(200.0);
    release_chip_reset(0);
    #(200.0 - ($realtime - release_time));

    step("reset values");
    spi_expect(CHIP_ID_ADDRESS, CHIP_ID, 32'hFFFF_FFFF);
    spi_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
    spi_expect(COMMAND, 32'h0, 32'hFFFF_FFFF);
    spi_expect(LATENCY, 500, 32'hFFFF_FFFF);
    spi_expect(CAPS, 32'h0000_0808, 32'hFFFF_FFFF);
    spi_expect(ERR_INJ, 32'h0, 32'hFFFF_FFFF);
    spi_expect(BIST_RESULT, 32'h0, 32'hFFFF_FFFF);
    spi_expect(STATUS, 32'h1, 32'h7F);
    for (int a = 8; a < 16; a++)
      spi_expect(7'(a), 32'h0, 32'hFFFF_FFFF);
    spi_expect(PERF_LATENCY_MAX, 32'h0, 32'hFFFF_FFFF);
    spi_expect(7'h1A, 32'h0, 32'hFFFF_FFFF);
    spi_expect(7'h7F, 32'h0, 32'hFFFF_FFFF);

    step("read-write registers and clamps");
    spi_write(LATENCY, 32'hFFFF_FFFF);
    spi_expect(LATENCY, 505, 32'h1FF);
    spi_write(LATENCY, 32'h0000_0001);
    spi_expect(LATENCY, 2, 32'h1FF);
    spi_write(LATENCY, 32'h0000_0123);
    spi_expect(LATENCY, 32'h123, 32'h1FF);
    spi_write(CAPS, 32'h0000_0907);
    spi_expect(CAPS, 32'h0000_0807, 32'h0F0F);
    spi_write(CAPS, 32'h0000_0009);
    spi_expect(CAPS, 32'h0000_0008, 32'h0F0F);
    for (int a = 8; a < 16; a++) begin
      value = $urandom();
      spi_write(7'(a), value);
      spi_expect(7'(a), (a % 4 == 3) ? {8'h00, value[23:0]} : value, 32'hFFFF_FFFF);
    end
    spi_write(7'h20, 32'hFFFF_FFFF);
    spi_expect(7'h20, 32'h0, 32'hFFFF_FFFF);
    spi_write(CHIP_ID_ADDRESS, 32'h0);
    spi_expect(CHIP_ID_ADDRESS, CHIP_ID, 32'hFFFF_FFFF);
    spi_write(ERR_INJ, 32'h0ABC_D5E7);
    spi_expect(ERR_INJ, 32'h0ABC_D5E7, 32'h8FFF_FFFF);
    spi_write(ERR_INJ, 32'h0);

    step("short and long frames");
    spi_transfer(1'b1, LATENCY, 32'h0000_0040, 39, ignored);
    spi_expect(LATENCY, 32'h123, 32'h1FF);
    spi_transfer(1'b1, LATENCY, 32'h0000_0041, 48, ignored);
    model.register_write(LATENCY, 32'h0000_0041);
    spi_expect(LATENCY, 32'h41, 32'h1FF);
    spi_transfer(1'b0, CAPS, 32'h0, 44, value);
    check(value[11:0] == 12'h008, $sformatf("long read frame returned %h", value));
    spi_transfer(1'b1, CAPS, 32'h0000_0203, 1, ignored);
    spi_expect(CAPS, 32'h0000_0008, 32'h0F0F);
    spi_write(LATENCY, 32'd20);
    spi_expect(LATENCY, 32'd20, 32'h1FF);

    step("counters from the link");
    frame_mode = FRAME_RANDOM;
    wait_buffer_filled();
    gap_min = 4;
    gap_max = 60;
    trigger_enable = 1'b1;
    wait_crossings(120);
    spi_expect(STATUS, 32'h1, 32'h7F);

    step("frames at 500 MHz: snapshot registers read 0 before the acknowledge");
    spi_period = 2.0;
    spi_expect(STATUS, 32'h0, 32'hFFFF_FFFF);
    spi_expect(CNT_CROSSINGS, 32'h0, 32'hFFFF_FFFF);
    spi_expect(CNT_TRIGGERS, 32'h0, 32'hFFFF_FFFF);
    spi_expect(LATENCY, 32'd20, 32'hFFFF_FFFF);
    spi_period = SPI_PERIOD;
    spi_expect(STATUS, 32'h1, 32'h7F);
    spi_read(CNT_CROSSINGS, value);
    check(value > 100, $sformatf("CNT_CROSSINGS %0d at 10 MHz after fast frames", value));

    step("counter reads with a carry out of bit 7 in the middle of the data bits");
    for (int n = 0; n < 3; n++) begin
      while ((model.count_crossings + 100) % 256 != 0)
        @(posedge fe_clk);
      spi_read(CNT_CROSSINGS, value);
      low  = snap_crossings[0] - 12;
      high = snap_crossings[1];
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("CNT_CROSSINGS read across a carry gives %h, expected %h to %h", value, low, high));
    end

    step("counter clear");
    wait_quiet(20000.0);
    command_write(COMMAND, 32'h2);
    mark_counters();
    slack_high = 60;
    spi_read(CNT_CROSSINGS, value);
    check(value < 120, $sformatf("CNT_CROSSINGS %0d after counter_clear", value));
    spi_expect(CNT_TRIGGERS, 0, 32'hFFFF_FFFF);
    spi_expect(PERF_ENGINE_MAX, 0, 32'hFFFF_FFFF);
    trigger_enable = 1'b1;
    wait_crossings(100);
    drain(150000.0);
    check_counters();
  endtask

  // ===========================================================================
  // Main sequence and watchdog
  // ===========================================================================

  initial begin
    real limit;
    #(0.01);
    case (test_name)
      "bist":       limit = 400000.0;
      "bist_fault": limit = 400000.0;
      "caps":       limit = 450000.0;
      "conflicts":  limit = 400000.0;
      "ecc":        limit = 450000.0;
      "spi":        limit = 600000.0;
      "resets":     limit = 500000.0;
      "overflow":   limit = 900000.0;
      "truncation": limit = 550000.0;
      default:      limit = 250000.0;
    endcase
    #(limit);
    fail("watchdog: the run did not finish");
  end

  initial begin
    #(0.01);
    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload":   test_workload();
      "rate750":    test_rate750();
      "resets":     test_resets();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "conflicts":  test_conflicts();
      "ecc":        test_ecc();
      "caps":       test_caps();
      "latency":    test_latency();
      "overflow": begin
        test_overflow();
        test_truncation();
      end
      "truncation": test_truncation();
      "phase":      test_phase();
      "spi":        test_spi();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("events %0d (truncated %0d, stale %0d, ecc %0d, capped %0d), skipped %0d killed %0d dropped, %0d idle words, %0.0f ns",
             board.received, board.received_truncated, board.received_stale, board.received_ecc, board.received_capped,
             board.skipped_killed, board.skipped_dropped, board.idle_words, $realtime);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
