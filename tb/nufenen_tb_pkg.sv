// =============================================================================
// nufenen_tb_pkg.sv : output lane receiver and event scoreboard
// =============================================================================

`timescale 1ns/1ps

package nufenen_tb_pkg;

  import nufenen_model::*;

  // ===========================================================================
  // Lane receiver
  // ===========================================================================

  // Finds the word boundary from the idle word and cuts the nibble stream
  // into 64-bit words. After an output reset the first word must be idle.
  class lane_receiver;
    string       name;
    bit          aligned;
    bit          strict;
    int          nibbles;
    logic [63:0] shifter;
    real         sample_times[$];
    logic [63:0] words[$];
    real         word_times[$];

    function new(string receiver_name);
      name     = receiver_name;
      hunt(1'b0);
    endfunction

    function void hunt(bit expect_idle_first);
      aligned = 1'b0;
      strict  = expect_idle_first;
      nibbles = 0;
      shifter = '0;
      sample_times.delete();
    endfunction

    // Returns an error text, or "" when fine
    function string push(logic [3:0] nibble, real sample_time);
      string problem;

      problem = "";
      shifter = {shifter[59:0], nibble};
      sample_times.push_back(sample_time);
      if (sample_times.size() > 16)
        void'(sample_times.pop_front());
      nibbles++;
      if (aligned) begin
        if (nibbles == 16) begin
          words.push_back(shifter);
          word_times.push_back(sample_times[0]);
          nibbles = 0;
        end
        return "";
      end

      // hunting
      if (strict) begin
        if (nibbles == 16) begin
          if (shifter != IDLE_WORD)
            problem = $sformatf("%s: first word after reset is %016h, not the idle word", name, shifter);
          words.push_back(shifter);
          word_times.push_back(sample_times[0]);
          aligned = 1'b1;
          nibbles = 0;
        end
        return problem;
      end
      if (nibbles >= 16 && shifter == IDLE_WORD) begin
        words.push_back(shifter);
        word_times.push_back(sample_times[0]);
        aligned = 1'b1;
        nibbles = 0;
      end
      return "";
    endfunction
  endclass

  // ===========================================================================
  // Expected event
  // ===========================================================================

  class expected_event;
    nufenen_event event_item;
    word_queue_t  full_words;
    word_queue_t  short_words;
    bit           optional;
    bit           shift_on_skip;
    int           epoch;
    real          trigger_time;
    int           trigger_serial;

    function void refresh();
      nufenen_event short_item;
      full_words  = event_item.words();
      short_item  = event_item.truncated_form();
      short_words = short_item.words();
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  class scoreboard;
    expected_event expected[$];
    bit            allow_overflow;
    bit            verbose;
    int            epoch_shift[int];

    // event assembly
    logic [63:0]   pending[$];
    int            pending_needed;
    real           pending_time;

    // results
    int            received;
    int            received_truncated;
    int            received_stale;
    int            received_ecc;
    int            received_capped;
    int            skipped_mandatory;
    int            skipped_killed;
    int            skipped_dropped;
    int            idle_words;
    real           latency_max;
    real           latency_idle_max;
    bit            previous_was_idle;
    bit            previous_truncated;
    int            whole_after_short;
    int            accepted_words[$];
    real           accepted_times[$];
    int            accepted_serials[$];
    logic [63:0]   recent[$];
    int            skipped_serials[$];
    int            truncated_serials[$];
    logic [31:0]   truncated_headers[$];
    int            truncated_needed[$];
    int            full_serials[$];

    function new();
      allow_overflow       = 1'b0;
      verbose              = 1'b0;
      pending_needed       = 0;
      received             = 0;
      received_truncated   = 0;
      received_stale       = 0;
      received_ecc         = 0;
      received_capped      = 0;
      skipped_mandatory    = 0;
      skipped_killed       = 0;
      skipped_dropped      = 0;
      idle_words           = 0;
      latency_max          = 0.0;
      latency_idle_max     = 0.0;
      previous_was_idle    = 1'b1;
      previous_truncated   = 1'b0;
      whole_after_short    = 0;
    endfunction

    function void add(expected_event item);
      if (epoch_shift.exists(item.epoch))
        item.event_item.trigger_count = (item.event_item.trigger_count + 64 - epoch_shift[item.epoch]) % 64;
      item.refresh();
      expected.push_back(item);
    endfunction

    // An output reset cuts any event in flight
    function void restart();
      pending.delete();
      pending_needed     = 0;
      previous_was_idle  = 1'b1;
      previous_truncated = 1'b0;
    endfunction

    // Later events of the same epoch lose one trigger count when an optional
    // trigger turns out to have been dropped before capture.
    function void shift_counts(int epoch);
      if (!epoch_shift.exists(epoch))
        epoch_shift[epoch] = 0;
      epoch_shift[epoch]++;
      foreach (expected[i]) begin
        if (expected[i].epoch != epoch)
          continue;
        expected[i].event_item.trigger_count = (expected[i].event_item.trigger_count + 63) % 64;
        expected[i].refresh();
      end
    endfunction

    function string take_word(logic [63:0] word, real word_time);
      logic [31:0] head;

      recent.push_back(word);
      if (recent.size() > 6)
        void'(recent.pop_front());

      if (pending.size() == 0) begin
        head = word[63:32];
        if (head[13:10] == 4'd15) begin
          if (word != IDLE_WORD)
            return $sformatf("word %016h has pixel count 15 but is not the idle word", word);
          idle_words++;
          previous_was_idle  = 1'b1;
          previous_truncated = 1'b0;
          return "";
        end
        if (head[13:10] > 4'd8 || head[9:6] > 4'd8)
          return $sformatf("event header %08h has a cluster count above 8", head);
        pending_needed = words_from_header(head);
        pending_time   = word_time;
      end
      pending.push_back(word);
      if (pending.size() < pending_needed)
        return "";
      return finish_event();
    endfunction

    function string finish_event();
      word_queue_t   got;
      nufenen_event  parsed;
      string         problem;
      expected_event head;
      bit            matched;
      bit            short_match;
      real           latency;

      got = pending;
      pending.delete();
      parsed = parse_event(got, problem);
      if (problem != "")
        return $sformatf("event %s: %s", parsed.text(), problem);

      // In overflow only discards and losses may be skipped, so the event
      // must match a later expected one, whole or truncated.
      if (allow_overflow) begin
        int found;
        found = -1;
        foreach (expected[i])
          if (found < 0 && (got == expected[i].full_words || got == expected[i].short_words))
            found = i;
        if (found < 0) begin
          foreach (expected[i])
            if (found < 0 && expected[i].event_item.trigger_count == parsed.trigger_count &&
                expected[i].event_item.crossing == parsed.crossing)
              found = i;
          if (found < 0)
            return $sformatf("unexpected event %s", parsed.text());
          return $sformatf("event mismatch\n  expected %s\n  or its truncated form\n  received %s",
                           expected[found].event_item.text(), parsed.text());
        end
      end

      forever begin
        if (expected.size() == 0)
          return $sformatf("unexpected event %s", parsed.text());
        head        = expected[0];
        matched     = (got == head.full_words);
        short_match = allow_overflow && (got == head.short_words) && !matched;
        if (matched || short_match)
          break;
        if (head.optional || allow_overflow) begin
          skip_head();
          continue;
        end
        return $sformatf("event mismatch\n  expected %s\n  received %s", head.event_item.text(), parsed.text());
      end

      void'(expected.pop_front());
      if (verbose)
        $display("received #%0d at %0.1f ns %s", head.trigger_serial, pending_time, parsed.text());
      received++;
      if (parsed.stale)
        received_stale++;
      if (parsed.ecc)
        received_ecc++;
      if (parsed.pixel_cap || parsed.strip_cap)
        received_capped++;
      if (short_match) begin
        received_truncated++;
        truncated_serials.push_back(head.trigger_serial);
        truncated_headers.push_back(got[0][63:32]);
        truncated_needed.push_back(head.full_words.size());
      end else begin
        full_serials.push_back(head.trigger_serial);
      end

      // A receiver that takes the word count from a truncated header's
      // cluster counts would swallow the event that follows it on the lanes.
      if (!short_match && previous_truncated && got.size() > 1)
        whole_after_short++;
      previous_truncated = short_match;
      accepted_words.push_back(got.size());
      accepted_times.push_back(pending_time);
      accepted_serials.push_back(head.trigger_serial);
      latency = pending_time - head.trigger_time;
      if (latency > latency_max)
        latency_max = latency;
      if (previous_was_idle && latency > latency_idle_max)
        latency_idle_max = latency;
      previous_was_idle = 1'b0;
      return "";
    endfunction

    // The oldest expected event never came: killed by a reset, dropped
    // before capture, or discarded in overflow
    function void skip_head();
      expected_event head;
      head = expected.pop_front();
      if (verbose)
        $display("skipped  #%0d%s %s", head.trigger_serial, head.optional ? " optional" : "", head.event_item.text());
      skipped_serials.push_back(head.trigger_serial);
      if (head.shift_on_skip) begin
        skipped_dropped++;
        shift_counts(head.epoch);
      end else if (head.optional) begin
        skipped_killed++;
      end else begin
        skipped_mandatory++;
      end
    endfunction

    function string recent_text();
      string text;
      text = "";
      foreach (recent[i])
        text = {text, $sformatf(" %016h", recent[i])};
      return text;
    endfunction

    function int mandatory_left();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          count++;
      return count;
    endfunction
  endclass

endpackage
