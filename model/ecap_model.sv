`timescale 1ns/1ps
// Record-level reference model of nemesia_ecap, driven by pin cycle
package ecap_model_pkg;

  localparam int CHANNELS = 8;
  localparam int DELAY_LATENCY = 4;
  localparam int DELAY_SAMPLES = 1024;
  localparam int BLOCK_WORDS = 8;
  localparam int BLOCK_PAYLOAD = 31;
  localparam int HEADER_HALFWORDS = 8;
  localparam int RECORD_OVERHEAD = 12;
  localparam int BUFFER_BLOCKS = 64;
  localparam int DEPTH_MAX = 1000;
  localparam logic [15:0] LOST_SAMPLE = 16'hC000;
  localparam logic [31:0] ID_VALUE = 32'h45434150;
  localparam logic [31:0] CRC_CHECK_VALUE = 32'hCBF43926;

  // A sample's place is overwritten 1024 cycles after its pin cycle, give or take the
  // pairing and write latency, and the word that carries it reaches the link later still.
  localparam int LOSS_AGE_MIN = DELAY_SAMPLES - 8;

  // register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_PARAMS        = 12'h004;
  localparam logic [11:0] ADDR_CTRL          = 12'h008;
  localparam logic [11:0] ADDR_BUSY_CFG      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_CNT_TRIGGERS  = 12'h020;
  localparam logic [11:0] ADDR_CNT_SYNCS     = 12'h024;
  localparam logic [11:0] ADDR_CNT_UNSYNCED  = 12'h028;
  localparam logic [11:0] ADDR_CNT_LATE      = 12'h02C;
  localparam logic [11:0] ADDR_CNT_NO_WINDOW = 12'h030;
  localparam logic [11:0] ADDR_CNT_RETIRED   = 12'h034;
  localparam logic [11:0] ADDR_CNT_RECORDS   = 12'h038;
  localparam logic [11:0] ADDR_CNT_TRUNCATED = 12'h03C;
  localparam logic [11:0] ADDR_CH_BASE       = 12'h100;

  localparam logic [31:0] CTRL_RESET     = 32'h0000_00FF;
  localparam logic [31:0] BUSY_CFG_RESET = 32'h03FF_0010;

  typedef struct packed {
    logic [7:0]        enable;
    logic [6:0]        busy_blocks;
    logic [9:0]        busy_lag;
    logic [7:0][9:0]   depth;
    logic [7:0][11:0]  length;
  } config_t;

  typedef struct packed {
    logic [47:0] open_time;
    logic [15:0] tag;
    logic [31:0] seq;
    longint      message_cycle;
    longint      open_cycle;
  } window_t;

  typedef struct packed {
    logic [2:0]        channel;
    logic [47:0]       open_time;
    logic [15:0]       tag;
    logic [31:0]       seq;
    longint            message_cycle;
    longint            open_cycle;
    logic [1:0]        candidates;
    logic [2:0][9:0]   depth;
    logic [2:0][11:0]  length;
    logic [2:0]        envelope;
    logic              started;
  } record_t;

  // Configuration helpers

  function automatic config_t config_reset();
    config_t value;
    value = '0;
    value.enable = CTRL_RESET[7:0];
    value.busy_blocks = BUSY_CFG_RESET[6:0];
    value.busy_lag = BUSY_CFG_RESET[25:16];
    return value;
  endfunction

  function automatic int blocks_for(int length);
    return (length + RECORD_OVERHEAD + BLOCK_PAYLOAD - 1) / BLOCK_PAYLOAD;
  endfunction

  function automatic bit envelope_flag(int depth, int length);
    return (depth + length + length / 16 + 40) > 1024;
  endfunction

  // Samples as a function of channel and pin cycle

  function automatic logic [13:0] sample_data(int channel, longint cycle);
    logic [63:0] value;
    value = cycle * 64'h2F1B + channel * 64'h1357 + 64'h0A5;
    return value[13:0];
  endfunction

  function automatic logic sample_ovr(int channel, longint cycle);
    logic [63:0] value;
    value = cycle * 64'h9E37 + channel * 64'h79B9;
    return value[7] ^ value[12];
  endfunction

  // CRC-32 IEEE 802.3, reflected

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_halfwords(logic [15:0] stream [$], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < count; k++) begin
      crc = crc32_byte(crc, stream[k][7:0]);
      crc = crc32_byte(crc, stream[k][15:8]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < text.len(); k++)
      crc = crc32_byte(crc, text[k]);
    return ~crc;
  endfunction

  class ecap_model;

    int windows;
    longint config_latency;

    // time base and sequence count
    bit synced;
    longint base_cycle;
    logic [47:0] base_time;
    logic [31:0] sequence_count;
    bit sync_marker [longint];
    longint first_valid_pin;

    // configuration in the clk domain, as values with their earliest and latest arrival
    config_t history_value [$];
    longint history_earliest [$];
    longint history_latest [$];

    // windows and the records they owe
    window_t armed [CHANNELS][$];
    record_t expected [CHANNELS][$];

    // custom phase: arms are optional and their records are handed back to the bench
    bit custom;
    window_t optional_armed [CHANNELS][$];
    record_t optional_records [CHANNELS][$];
    record_t custom_received [$];

    // counters as the block should report them
    int unsigned count_triggers;
    int unsigned count_syncs;
    int unsigned count_unsynced;
    int unsigned count_late;
    int unsigned count_no_window;
    int unsigned count_retired;
    int unsigned count_records;
    int unsigned count_truncated;

    // statistics
    bit forbid_loss;
    int records_checked;
    int records_truncated;
    longint samples_windowed;
    longint samples_lost;
    longint samples_damaged;
    int loss_age_min;
    int loss_age_max;
    longint open_cycles [CHANNELS][$];
    int open_lengths [CHANNELS][$];

    string errors [$];
    string notes [$];

    function new(int windows_per_channel, real period_ns);
      windows = windows_per_channel;
      config_latency = longint'($ceil(1000.0 / period_ns)) + 4;
      forbid_loss = 0;
      records_checked = 0;
      records_truncated = 0;
      samples_windowed = 0;
      samples_lost = 0;
      samples_damaged = 0;
      loss_age_min = 1 << 30;
      loss_age_max = 0;
      custom = 0;
      reset(0, config_reset());
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // rst_n: everything in the clk domain restarts, configuration comes again from the registers
    function void reset(longint cycle, config_t registers);
      synced = 0;
      base_cycle = 0;
      base_time = '0;
      sequence_count = '0;
      first_valid_pin = 64'h7FFF_FFFF_FFFF_FFFF;
      history_value.delete();
      history_earliest.delete();
      history_latest.delete();
      history_value.push_back(registers);
      history_earliest.push_back(-1);
      history_latest.push_back(-1);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        armed[ch].delete();
        expected[ch].delete();
        optional_armed[ch].delete();
        optional_records[ch].delete();
      end
      custom_received.delete();
      count_triggers = 0;
      count_syncs = 0;
      count_unsynced = 0;
      count_late = 0;
      count_no_window = 0;
      count_retired = 0;
      count_records = 0;
      count_truncated = 0;
    endfunction

    function void set_first_valid(longint cycle);
      first_valid_pin = cycle;
    endfunction

    function void config_value(config_t value, longint earliest, longint latest);
      history_value.push_back(value);
      history_earliest.push_back(earliest);
      history_latest.push_back(latest);
    endfunction

    function void prune_history(longint cycle);
      while (history_value.size() >= 2 && history_latest[1] < cycle) begin
        history_value.delete(0);
        history_earliest.delete(0);
        history_latest.delete(0);
      end
    endfunction

    // indices of the values that may be in force in a cycle
    function void config_candidates(longint cycle, ref int list [$]);
      list.delete();
      for (int k = 0; k < history_value.size(); k++) begin
        if (history_earliest[k] <= cycle && (k == history_value.size() - 1 || history_latest[k + 1] > cycle))
          list.push_back(k);
      end
      if (list.size() == 0)
        list.push_back(history_value.size() - 1);
    endfunction

    function config_t config_now(longint cycle);
      int list [$];
      config_candidates(cycle, list);
      return history_value[list[list.size() - 1]];
    endfunction

    function bit config_settled(longint cycle);
      int list [$];
      config_candidates(cycle, list);
      return list.size() == 1 && (history_value.size() == 1 || history_latest[history_value.size() - 1] <= cycle);
    endfunction

    // 0 disabled, 1 enabled, 2 crossing
    function int enable_state(longint cycle, int ch);
      int list [$];
      int ones;
      config_candidates(cycle, list);
      ones = 0;
      foreach (list[k])
        if (history_value[list[k]].enable[ch])
          ones++;
      if (ones == 0)
        return 0;
      if (ones == list.size())
        return 1;
      return 2;
    endfunction

    function logic [47:0] time_at(longint cycle);
      return base_time + 48'(cycle - base_cycle);
    endfunction

    function logic [15:0] sample_value(int ch, longint cycle);
      return {sync_marker.exists(cycle) ? 1'b1 : 1'b0, sample_ovr(ch, cycle), sample_data(ch, cycle)};
    endfunction

    function int unstarted(int ch);
      int count;
      count = 0;
      foreach (expected[ch][k])
        if (!expected[ch][k].started)
          count++;
      return count;
    endfunction

    // 0 accepted, 1 refused, 2 cannot be told from the ports
    function int arm_outcome(int ch, longint cycle, int extra = 0);
      int definite;
      int possible;
      definite = 0;
      foreach (armed[ch][k])
        if (armed[ch][k].open_cycle > cycle + 4)
          definite++;
      possible = armed[ch].size() + unstarted(ch) + extra;
      if (definite >= windows)
        return 1;
      if (possible < windows)
        return 0;
      return 2;
    endfunction

    function int pending_blocks();
      int count;
      count = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        foreach (expected[ch][k])
          count += blocks_for(int'(expected[ch][k].length[0]));
      return count;
    endfunction

    function int pending_records();
      int count;
      count = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        count += expected[ch].size();
      return count;
    endfunction

    // windows that open within the horizon
    function int armed_within(longint cycle, longint horizon);
      int count;
      count = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        foreach (armed[ch][k])
          if (armed[ch][k].open_cycle <= cycle + horizon)
            count++;
        foreach (optional_armed[ch][k])
          if (optional_armed[ch][k].open_cycle <= cycle + horizon)
            count++;
      end
      return count;
    endfunction

    function int armed_count(int ch);
      return armed[ch].size();
    endfunction

    // One pin cycle: the message taken in it, then the windows that open in it
    function void step(longint cycle, bit taken, bit valid, bit is_sync, logic [71:0] data);
      prune_history(cycle);
      if (valid && taken) begin
        if (is_sync)
          apply_sync(cycle, data[71:24]);
        else
          apply_trigger(cycle, data[71:24], data[23:8], data[7:0]);
      end
      open_windows(cycle);
    endfunction

    function void apply_sync(longint cycle, logic [47:0] value);
      count_syncs++;
      sync_marker[cycle] = 1'b1;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int k = armed[ch].size() - 1; k >= 0; k--) begin
          if (armed[ch][k].message_cycle < cycle && armed[ch][k].open_cycle > cycle + 3) begin
            armed[ch].delete(k);
            count_retired++;
          end
        end
        for (int k = optional_armed[ch].size() - 1; k >= 0; k--)
          if (optional_armed[ch][k].message_cycle < cycle && optional_armed[ch][k].open_cycle > cycle + 3)
            optional_armed[ch].delete(k);
      end
      synced = 1;
      base_cycle = cycle;
      base_time = value;
      sequence_count = '0;
    endfunction

    function void apply_trigger(longint cycle, logic [47:0] open_time, logic [15:0] tag, logic [7:0] mask);
      logic [47:0] difference;
      window_t window;
      int state;
      int outcome;
      if (!synced) begin
        count_unsynced++;
        return;
      end
      window.seq = sequence_count;
      sequence_count = sequence_count + 1;
      count_triggers++;
      difference = open_time - time_at(cycle);
      if (difference[47] || difference < 48'd4) begin
        count_late++;
        return;
      end
      window.open_time = open_time;
      window.tag = tag;
      window.message_cycle = cycle;
      window.open_cycle = cycle + longint'(difference);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (!mask[ch])
          continue;
        if (custom) begin
          optional_armed[ch].push_back(window);
          continue;
        end
        state = enable_state(cycle, ch);
        if (state == 2) begin
          error($sformatf("model: trigger seq %0d in cycle %0d while channel %0d enable is crossing", window.seq, cycle, ch));
          continue;
        end
        if (state == 0)
          continue;
        outcome = arm_outcome(ch, cycle);
        if (outcome == 2)
          error($sformatf("model: arm of seq %0d on channel %0d in cycle %0d depends on packer timing", window.seq, ch, cycle));
        if (outcome == 1)
          count_no_window++;
        else
          armed[ch].push_back(window);
      end
    endfunction

    function record_t make_record(int ch, window_t window, longint cycle);
      record_t record;
      int list [$];
      config_t value;
      int count;
      bit seen;
      record = '0;
      record.channel = 3'(ch);
      record.open_time = window.open_time;
      record.tag = window.tag;
      record.seq = window.seq;
      record.message_cycle = window.message_cycle;
      record.open_cycle = cycle;
      config_candidates(cycle, list);
      count = 0;
      for (int k = list.size() - 1; k >= 0 && count < 3; k--) begin
        value = history_value[list[k]];
        seen = 0;
        for (int j = 0; j < count; j++)
          if (record.depth[j] == value.depth[ch] && record.length[j] == value.length[ch])
            seen = 1;
        if (seen)
          continue;
        record.depth[count] = value.depth[ch];
        record.length[count] = value.length[ch];
        record.envelope[count] = envelope_flag(int'(value.depth[ch]), int'(value.length[ch]));
        count++;
      end
      record.candidates = 2'(count);
      return record;
    endfunction

    function void open_windows(longint cycle);
      record_t record;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int k = 0; k < armed[ch].size(); k++) begin
          if (armed[ch][k].open_cycle == cycle) begin
            record = make_record(ch, armed[ch][k], cycle);
            expected[ch].push_back(record);
            open_cycles[ch].push_back(cycle);
            open_lengths[ch].push_back(int'(record.length[0]));
            armed[ch].delete(k);
            k--;
          end
        end
        for (int k = 0; k < optional_armed[ch].size(); k++) begin
          if (optional_armed[ch][k].open_cycle == cycle) begin
            optional_records[ch].push_back(make_record(ch, optional_armed[ch][k], cycle));
            optional_armed[ch].delete(k);
            k--;
          end
        end
      end
    endfunction

    // A record's first block reached the link: its window is free from then on
    function void block0_seen(int ch, logic [31:0] seq);
      foreach (expected[ch][k]) begin
        if (!expected[ch][k].started && expected[ch][k].seq == seq) begin
          expected[ch][k].started = 1'b1;
          return;
        end
      end
    endfunction

    function string describe(record_t record);
      return $sformatf("ch %0d seq %0d tag %04h T %012h opened %0d", record.channel, record.seq, record.tag,
                       record.open_time, record.open_cycle);
    endfunction

    // A complete record from the link, h0 to t3, with the link cycle of each halfword
    function void check_record(int ch, logic [15:0] stream [$], longint cycles [$]);
      logic [31:0] seq;
      int length;
      int head;
      int found;
      record_t record;
      length = int'(stream[7]);
      seq = {stream[6], stream[5]};
      count_records++;
      if (stream[9 + length][0])
        count_truncated++;
      for (int k = 0; k < optional_records[ch].size(); k++) begin
        if (optional_records[ch][k].seq == seq && optional_records[ch][k].tag == stream[0]) begin
          record = optional_records[ch][k];
          optional_records[ch].delete(k);
          void'(compare_record(record, ch, stream, cycles));
          custom_received.push_back(record);
          return;
        end
      end
      if (expected[ch].size() == 0) begin
        error($sformatf("unexpected record on channel %0d: seq %0d tag %04h T %04h%04h%04h length %0d",
                        ch, seq, stream[0], stream[4], stream[3], stream[2], length));
        return;
      end
      head = 0;
      found = -1;
      while (head < expected[ch].size() && expected[ch][head].open_cycle == expected[ch][0].open_cycle) begin
        if (expected[ch][head].seq == seq && expected[ch][head].tag == stream[0] && found < 0)
          found = head;
        head++;
      end
      if (found < 0) begin
        error($sformatf("record on channel %0d out of order or unexpected: got seq %0d tag %04h T %04h%04h%04h, expected %s",
                        ch, seq, stream[0], stream[4], stream[3], stream[2], describe(expected[ch][0])));
        for (int k = 0; k < expected[ch].size(); k++) begin
          if (expected[ch][k].seq == seq && expected[ch][k].tag == stream[0]) begin
            void'(compare_record(expected[ch][k], ch, stream, cycles));
            expected[ch].delete(k);
            return;
          end
        end
        return;
      end
      record = expected[ch][found];
      expected[ch].delete(found);
      void'(compare_record(record, ch, stream, cycles));
    endfunction

    // Header, samples, trailer and CRC against one opened window; returns the mismatch count
    function int compare_record(record_t record, int ch, logic [15:0] stream [$], longint cycles [$]);
      int length;
      int first_lost;
      int candidate;
      int best;
      int best_errors;
      int errors_here;
      string first_error;
      string best_error;
      length = int'(stream[7]);
      first_lost = int'(stream[8 + length]);
      best = -1;
      best_errors = 1 << 30;
      best_error = "";
      for (candidate = 0; candidate < int'(record.candidates); candidate++) begin
        errors_here = compare_candidate(record, candidate, ch, stream, cycles, first_error);
        if (errors_here < best_errors) begin
          best = candidate;
          best_errors = errors_here;
          best_error = first_error;
        end
      end
      records_checked++;
      samples_windowed += length;
      if (first_lost < length) begin
        records_truncated++;
        samples_lost += length - first_lost;
      end
      if (best_errors > 0) begin
        samples_damaged += length;
        error($sformatf("record %s: %0d mismatches, first: %s", describe(record), best_errors, best_error));
        return best_errors;
      end
      if (first_lost < length) begin
        longint pin;
        int age;
        pin = record.open_cycle - longint'(record.depth[best]) - DELAY_LATENCY + first_lost;
        age = int'(cycles[HEADER_HALFWORDS + first_lost] - pin);
        if (age < loss_age_min)
          loss_age_min = age;
        if (age > loss_age_max)
          loss_age_max = age;
        notes.push_back($sformatf("truncated record %s length %0d depth %0d: first lost sample %0d, %0d cycles from its pin cycle to the link",
                                  describe(record), length, record.depth[best], first_lost, age));
        if (age < LOSS_AGE_MIN && pin >= first_valid_pin)
          error($sformatf("record %s: sample %0d reported lost but reached the link %0d cycles after its pin cycle (its place is overwritten after about 1024)",
                          describe(record), first_lost, age));
        if (forbid_loss)
          error($sformatf("record %s lost samples from %0d inside the lossless envelope", describe(record), first_lost));
      end
      return 0;
    endfunction

    function int compare_candidate(record_t record, int candidate, int ch, logic [15:0] stream [$], longint cycles [$],
                                   output string first_error);
      int length;
      int depth;
      int first_lost;
      int mismatches;
      logic [15:0] want [$];
      logic [15:0] value;
      logic [31:0] crc;
      longint pin;
      mismatches = 0;
      first_error = "";
      length = int'(stream[7]);
      depth = int'(record.depth[candidate]);
      first_lost = int'(stream[8 + length]);
      if (length != int'(record.length[candidate])) begin
        first_error = $sformatf("length %0d, expected %0d", length, record.length[candidate]);
        return 1 << 20;
      end
      want.push_back(record.tag);
      want.push_back({7'd0, record.envelope[candidate], 5'd0, record.channel});
      want.push_back(record.open_time[15:0]);
      want.push_back(record.open_time[31:16]);
      want.push_back(record.open_time[47:32]);
      want.push_back(record.seq[15:0]);
      want.push_back(record.seq[31:16]);
      want.push_back(16'(length));
      for (int i = 0; i < length; i++) begin
        pin = record.open_cycle - depth - DELAY_LATENCY + i;
        if (i >= first_lost)
          want.push_back(LOST_SAMPLE);
        else if (pin < first_valid_pin)
          want.push_back(stream[HEADER_HALFWORDS + i]);
        else
          want.push_back(sample_value(ch, pin));
      end
      if (first_lost > length) begin
        mismatches++;
        first_error = $sformatf("t0 %0d above length %0d", first_lost, length);
      end
      want.push_back(16'(first_lost > length ? length : first_lost));
      want.push_back({15'd0, first_lost < length});
      crc = crc32_halfwords(want, length + 10);
      want.push_back(crc[15:0]);
      want.push_back(crc[31:16]);
      for (int k = 0; k < length + RECORD_OVERHEAD; k++) begin
        if (stream[k] !== want[k]) begin
          if (mismatches == 0) begin
            if (k >= HEADER_HALFWORDS && k < HEADER_HALFWORDS + length)
              first_error = $sformatf("sample %0d (pin cycle %0d) is %04h, expected %04h", k - HEADER_HALFWORDS,
                                      record.open_cycle - depth - DELAY_LATENCY + k - HEADER_HALFWORDS, stream[k], want[k]);
            else
              first_error = $sformatf("halfword %0d is %04h, expected %04h", k, stream[k], want[k]);
          end
          mismatches++;
        end
      end
      return mismatches;
    endfunction

    // Records owed but not received
    function int missing_records(ref string text);
      int count;
      count = 0;
      text = "";
      for (int ch = 0; ch < CHANNELS; ch++) begin
        foreach (expected[ch][k]) begin
          if (count < 4)
            text = {text, " [", describe(expected[ch][k]), "]"};
          count++;
        end
      end
      return count;
    endfunction

    function void drop_optional();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        optional_armed[ch].delete();
        optional_records[ch].delete();
      end
      custom_received.delete();
    endfunction

  endclass

endpackage
