// =============================================================================
// nufenen_model.sv : reference model of the triggered event path
// =============================================================================

`timescale 1ns/1ps

package nufenen_model;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [63:0] IDLE_WORD      = 64'hB2E1_BC3F_0F1E_2D4B;
  localparam logic [31:0] CHIP_ID        = 32'h4E31_4443;
  localparam int          PIXEL_ROWS     = 16;
  localparam int          PIXEL_COLUMNS  = 120;
  localparam int          STRIPS         = 120;
  localparam int          REGION_COLUMNS = 30;
  localparam int          STRIP_GROUPS   = 15;
  localparam int          MAX_CLUSTERS   = 8;
  localparam int          LATENCY_RESET  = 500;
  localparam int          LATENCY_MIN    = 2;
  localparam int          LATENCY_MAX    = 505;
  localparam int          HISTORY_DEPTH  = 640;

  typedef logic [63:0] word_queue_t[$];

  // ===========================================================================
  // Register value rules
  // ===========================================================================

  function automatic int clamp_latency(logic [8:0] written);
    if (written < LATENCY_MIN)
      return LATENCY_MIN;
    if (written > LATENCY_MAX)
      return LATENCY_MAX;
    return int'(written);
  endfunction

  function automatic int clamp_cap(logic [3:0] written);
    return (written > MAX_CLUSTERS) ? MAX_CLUSTERS : int'(written);
  endfunction

  // ===========================================================================
  // Frame fields
  // ===========================================================================

  function automatic logic [79:0] make_frame(logic [15:0] pixel_map0, logic [6:0] pixel_address0,
                                             logic [15:0] pixel_map1, logic [6:0] pixel_address1,
                                             logic [7:0] strip_map0, logic [3:0] strip_group0,
                                             logic [7:0] strip_map1, logic [3:0] strip_group1,
                                             logic [9:0] overflow);
    logic [79:0] frame;
    frame[15:0]  = pixel_map0;
    frame[22:16] = pixel_address0;
    frame[38:23] = pixel_map1;
    frame[45:39] = pixel_address1;
    frame[53:46] = strip_map0;
    frame[57:54] = strip_group0;
    frame[65:58] = strip_map1;
    frame[69:66] = strip_group1;
    frame[79:70] = overflow;
    return frame;
  endfunction

  // ===========================================================================
  // Configuration
  // ===========================================================================

  class model_config;
    int           latency;
    int           pixel_cap;
    int           strip_cap;
    logic [119:0] pixel_mask;
    logic [119:0] strip_mask;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      latency    = LATENCY_RESET;
      pixel_cap  = MAX_CLUSTERS;
      strip_cap  = MAX_CLUSTERS;
      pixel_mask = '0;
      strip_mask = '0;
    endfunction
  endclass

  // ===========================================================================
  // Event
  // ===========================================================================

  class nufenen_event;
    int          trigger_count;
    int          crossing;
    bit          fe_overflow;
    bit          pixel_cap;
    bit          strip_cap;
    bit          ecc;
    bit          stale;
    bit          truncated;
    logic [13:0] pixel[$];
    logic [9:0]  strip[$];

    function logic [31:0] header();
      logic [31:0] value;
      value[31:26] = trigger_count[5:0];
      value[25:14] = crossing[11:0];
      value[13:10] = pixel.size();
      value[9:6]   = strip.size();
      value[5]     = fe_overflow;
      value[4]     = pixel_cap;
      value[3]     = strip_cap;
      value[2]     = ecc;
      value[1]     = stale;
      value[0]     = truncated;
      return value;
    endfunction

    function int word_count();
      int bits;
      if (truncated)
        return 1;
      bits = 32 + 14 * pixel.size() + 10 * strip.size();
      return (bits + 63) / 64;
    endfunction

    // Stream bit k goes to word k/64, bit 63 - k%64
    function word_queue_t words();
      word_queue_t result;
      logic [63:0] word;
      int          position;
      logic [31:0] head;

      word     = '0;
      position = 0;
      head     = header();
      for (int b = 31; b >= 0; b--) begin
        word[63 - position] = head[b];
        position++;
      end
      if (truncated) begin
        result.push_back(word);
        return result;
      end
      foreach (pixel[i]) begin
        for (int b = 13; b >= 0; b--) begin
          word[63 - position] = pixel[i][b];
          position++;
          if (position == 64) begin
            result.push_back(word);
            word     = '0;
            position = 0;
          end
        end
      end
      foreach (strip[i]) begin
        for (int b = 9; b >= 0; b--) begin
          word[63 - position] = strip[i][b];
          position++;
          if (position == 64) begin
            result.push_back(word);
            word     = '0;
            position = 0;
          end
        end
      end
      if (position != 0)
        result.push_back(word);
      return result;
    endfunction

    function nufenen_event copy();
      nufenen_event other;
      other               = new();
      other.trigger_count = trigger_count;
      other.crossing      = crossing;
      other.fe_overflow   = fe_overflow;
      other.pixel_cap     = pixel_cap;
      other.strip_cap     = strip_cap;
      other.ecc           = ecc;
      other.stale         = stale;
      other.truncated     = truncated;
      other.pixel         = pixel;
      other.strip         = strip;
      return other;
    endfunction

    // Header-only form written when the derandomizer lacks room. It keeps
    // its clusters, whose number goes into the header, but sends none.
    function nufenen_event truncated_form();
      nufenen_event other;
      other = copy();
      other.truncated = 1'b1;
      return other;
    endfunction

    function string text();
      string s;
      s = $sformatf("tc=%0d x=%0d P=%0d S=%0d ovf=%0b pcap=%0b scap=%0b ecc=%0b stale=%0b trunc=%0b",
                    trigger_count, crossing, pixel.size(), strip.size(), fe_overflow,
                    pixel_cap, strip_cap, ecc, stale, truncated);
      if (truncated)
        return s;
      foreach (pixel[i])
        s = {s, $sformatf(" p(%0d,%0d,%0d)", pixel[i][13:10], pixel[i][9:3], pixel[i][2:0] + 1)};
      foreach (strip[i])
        s = {s, $sformatf(" s(%0d,%0d)", strip[i][9:3], strip[i][2:0] + 1)};
      return s;
    endfunction
  endclass

  // Parse words already split at event boundaries
  function automatic nufenen_event parse_event(word_queue_t event_words, output string problem);
    nufenen_event item;
    logic [31:0]  head;
    int           pixels;
    int           strips;
    int           position;
    logic [13:0]  pixel_value;
    logic [9:0]   strip_value;

    item    = new();
    problem = "";
    head    = event_words[0][63:32];
    pixels  = head[13:10];
    strips  = head[9:6];
    item.trigger_count = head[31:26];
    item.crossing      = head[25:14];
    item.fe_overflow   = head[5];
    item.pixel_cap     = head[4];
    item.strip_cap     = head[3];
    item.ecc           = head[2];
    item.stale         = head[1];
    item.truncated     = head[0];
    position = 32;

    // A truncated header gives the counts alone. Zero clusters stand in for
    // them, so that the parsed header reads as received.
    if (item.truncated) begin
      repeat (pixels)
        item.pixel.push_back('0);
      repeat (strips)
        item.strip.push_back('0);
      pixels = 0;
      strips = 0;
    end
    for (int i = 0; i < pixels; i++) begin
      for (int b = 13; b >= 0; b--) begin
        pixel_value[b] = event_words[position / 64][63 - position % 64];
        position++;
      end
      item.pixel.push_back(pixel_value);
    end
    for (int i = 0; i < strips; i++) begin
      for (int b = 9; b >= 0; b--) begin
        strip_value[b] = event_words[position / 64][63 - position % 64];
        position++;
      end
      item.strip.push_back(strip_value);
    end
    while (position < 64 * event_words.size()) begin
      if (event_words[position / 64][63 - position % 64] !== 1'b0)
        problem = $sformatf("padding bit %0d is not 0", position);
      position++;
    end
    return item;
  endfunction

  function automatic int words_from_header(logic [31:0] head);
    int bits;
    if (head[0])
      return 1;
    bits = 32 + 14 * int'(head[13:10]) + 10 * int'(head[9:6]);
    return (bits + 63) / 64;
  endfunction

  // ===========================================================================
  // Latency buffer entry
  // ===========================================================================

  class buffer_entry;
    logic [79:0] frame;
    int          number;
    int          flips[4];
  endclass

  // ===========================================================================
  // Model
  // ===========================================================================

  class nufenen_model;
    model_config cfg;

    // front-end side
    bit          aligned;
    int          crossing_number;

    // latency buffer, oldest first
    buffer_entry history[$];
    longint      written_total;
    longint      epoch_start;

    // trigger and error injection
    int          trigger_count;
    bit          inject_armed;
    int          inject_number;
    int          inject_bits[$];

    // counters
    longint      count_crossings;
    longint      count_triggers;
    longint      count_corrected;
    longint      count_uncorrected;

    function new();
      cfg           = new();
      written_total = 0;
      inject_number = 0;
      reset_chip();
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    function void reset_chip();
      cfg.set_defaults();
      aligned         = 1'b0;
      crossing_number = 0;
      trigger_count   = 0;
      inject_armed    = 1'b0;
      inject_bits.delete();
      clear_counters();
      clear_buffer();
    endfunction

    function void clear_counters();
      count_crossings   = 0;
      count_triggers    = 0;
      count_corrected   = 0;
      count_uncorrected = 0;
    endfunction

    // Every location written before this point reads as stale
    function void clear_buffer();
      epoch_start = written_total;
    endfunction

    function void reset_datapath();
      clear_buffer();
      trigger_count = 0;
    endfunction

    function void reset_front_end();
      aligned = 1'b0;
      clear_buffer();
    endfunction

    function void arm_injection(int bit_a, bit enable_a, int bit_b, bit enable_b, int number);
      inject_bits.delete();
      if (enable_a)
        inject_bits.push_back(bit_a);
      // the same bit named twice is inverted once
      if (enable_b && !(enable_a && bit_a == bit_b))
        inject_bits.push_back(bit_b);
      inject_number = number;
      inject_armed  = 1'b1;
    endfunction

    // =========================================================================
    // Register writes that change the event path
    // =========================================================================

    function void register_write(logic [6:0] address, logic [31:0] data);
      int base;
      case (address)
        7'h01:
          if (data[0])
            reset_front_end();
        7'h04:
          cfg.latency = clamp_latency(data[8:0]);
        7'h05: begin
          cfg.pixel_cap = clamp_cap(data[3:0]);
          cfg.strip_cap = clamp_cap(data[11:8]);
        end
        7'h06:
          if (data[31])
            arm_injection(data[6:0], data[7], data[14:8], data[15], data[27:16]);
        7'h08, 7'h09, 7'h0A, 7'h0B: begin
          base = 32 * (int'(address) - 8);
          for (int b = 0; b < 32; b++)
            if (base + b < 120)
              cfg.pixel_mask[base + b] = data[b];
        end
        7'h0C, 7'h0D, 7'h0E, 7'h0F: begin
          base = 32 * (int'(address) - 12);
          for (int b = 0; b < 32; b++)
            if (base + b < 120)
              cfg.strip_mask[base + b] = data[b];
        end
        default: ;
      endcase
    endfunction

    // =========================================================================
    // Crossing input
    // =========================================================================

    // A crossing as sent on the lanes. written tells whether it reaches the
    // latency buffer. Returns the expected event of a trigger, else null.
    function nufenen_event crossing(logic [79:0] frame, bit l1a, bit bcr, bit written);
      buffer_entry entry;

      if (!aligned) begin
        if (!bcr)
          return null;
        aligned = 1'b1;
      end
      crossing_number = bcr ? 0 : (crossing_number + 1) % 4096;
      if (!written)
        return null;

      entry        = new();
      entry.frame  = frame;
      entry.number = crossing_number;
      for (int k = 0; k < 4; k++)
        entry.flips[k] = 0;
      if (inject_armed && inject_number == crossing_number) begin
        foreach (inject_bits[i])
          entry.flips[inject_bits[i] / 32]++;
        inject_armed = 1'b0;
      end
      history.push_back(entry);
      if (history.size() > HISTORY_DEPTH)
        void'(history.pop_front());
      written_total++;
      count_crossings++;

      if (!l1a)
        return null;
      count_triggers++;
      return build_event();
    endfunction

    // =========================================================================
    // Event of the newest crossing
    // =========================================================================

    function nufenen_event build_event();
      nufenen_event item;
      longint       trigger_index;
      longint       index;
      buffer_entry  entry;
      bit           valid[3];
      buffer_entry  record[3];
      logic [119:0] image[PIXEL_ROWS];
      logic [119:0] strips;
      int           latency;
      int           trigger_number;
      int           pixel_total;
      int           strip_total;
      logic [15:0]  map;
      logic [6:0]   address;
      logic [7:0]   strip_map;
      logic [3:0]   group;

      item           = new();
      latency        = cfg.latency;
      trigger_index  = written_total - 1;
      trigger_number = history[history.size() - 1].number;
      item.trigger_count = trigger_count;
      trigger_count  = (trigger_count + 1) % 64;

      // window records
      for (int r = 0; r < 3; r++) begin
        index     = trigger_index - latency - 1 + r;
        valid[r]  = 1'b0;
        record[r] = null;
        if (index < epoch_start) begin
          item.stale = 1'b1;
        end else begin
          entry     = history[index - (written_total - history.size())];
          record[r] = entry;
          valid[r]  = 1'b1;
          for (int k = 0; k < 4; k++) begin
            if (entry.flips[k] == 1)
              count_corrected++;
            if (entry.flips[k] >= 2)
              valid[r] = 1'b0;
          end
          if (!valid[r]) begin
            item.ecc = 1'b1;
            count_uncorrected++;
          end
        end
      end
      item.crossing = valid[1] ? record[1].number : (trigger_number - latency + 4096) % 4096;

      // images
      for (int row = 0; row < PIXEL_ROWS; row++)
        image[row] = '0;
      strips = '0;
      for (int r = 0; r < 3; r++) begin
        if (!valid[r])
          continue;
        if (record[r].frame[79:70] != '0)
          item.fe_overflow = 1'b1;
        for (int p = 0; p < 2; p++) begin
          map     = (p == 0) ? record[r].frame[15:0]  : record[r].frame[38:23];
          address = (p == 0) ? record[r].frame[22:16] : record[r].frame[45:39];
          if (address[4:0] >= REGION_COLUMNS)
            continue;
          for (int b = 0; b < 16; b++)
            if (map[b])
              image[4 * address[6:5] + b / 4][4 * address[4:0] + b % 4] = 1'b1;
        end
        for (int s = 0; s < 2; s++) begin
          strip_map = (s == 0) ? record[r].frame[53:46] : record[r].frame[65:58];
          group     = (s == 0) ? record[r].frame[57:54] : record[r].frame[69:66];
          if (group >= STRIP_GROUPS)
            continue;
          for (int j = 0; j < 8; j++)
            if (strip_map[j])
              strips[8 * group + j] = 1'b1;
        end
      end

      // masks
      for (int row = 0; row < PIXEL_ROWS; row++)
        image[row] = image[row] & ~cfg.pixel_mask;
      strips = strips & ~cfg.strip_mask;

      // clusters in row-major order
      pixel_total = 0;
      for (int row = 0; row < PIXEL_ROWS; row++)
        add_clusters(image[row], row, 1'b1, cfg.pixel_cap, pixel_total, item);
      strip_total = 0;
      add_clusters(strips, 0, 1'b0, cfg.strip_cap, strip_total, item);
      item.pixel_cap = pixel_total > cfg.pixel_cap;
      item.strip_cap = strip_total > cfg.strip_cap;
      return item;
    endfunction

    // Runs longer than eight are cut into pieces of eight from the left
    function void add_clusters(logic [119:0] line, int row, bit is_pixel, int cap,
                               inout int total, input nufenen_event item);
      int column;
      int start;
      int length;
      int width;

      column = 0;
      while (column < 120) begin
        if (!line[column]) begin
          column++;
          continue;
        end
        start = column;
        while (column < 120 && line[column])
          column++;
        length = column - start;
        while (length > 0) begin
          width = (length > 8) ? 8 : length;
          if (total < cap) begin
            if (is_pixel)
              item.pixel.push_back({row[3:0], start[6:0], 3'(width - 1)});
            else
              item.strip.push_back({start[6:0], 3'(width - 1)});
          end
          total++;
          start  += width;
          length -= width;
        end
      end
    endfunction
  endclass

endpackage
