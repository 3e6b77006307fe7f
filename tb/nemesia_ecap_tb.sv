`timescale 1ns/1ps
// Self-checking top-level testbench of nemesia_ecap
module nemesia_ecap_tb;

  import ecap_model_pkg::*;

  // Depth at the lossless envelope's edge is 1024 - 4 - L - 2 * blocks - ENVELOPE_C
  localparam int ENVELOPE_C = 8;
  localparam int PAST_DEPTH = 600;
  localparam int PROBE_LEAD = 220;
  localparam int WORKLOAD_PERIOD = 1130;
  localparam int WORKLOAD_WINDOWS = 25;

  // run settings
  real period_ns = 12.5;
  real hclk_period_ns = 20.0;
  real hclk_offset_ns = 3.3;
  string test_name = "random";
  int unsigned seed = 1;
  longint watchdog_cycles = 40000;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [111:0]  adc_data = '0;
  logic [7:0]    adc_ovr = '0;
  logic          trig_valid = 1'b0;
  logic          trig_sync = 1'b0;
  logic [71:0]   trig_data = '0;
  wire           trig_busy;
  wire  [63:0]   rec_data;
  wire           rec_valid;
  logic          rec_ready = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b1;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = '0;
  logic          hready = 1'b1;
  logic [31:0]   hwdata = '0;
  wire           hreadyout;
  wire           hresp;
  wire  [31:0]   hrdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  nemesia_ecap dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_ovr   (adc_ovr),
    .trig_valid(trig_valid),
    .trig_sync (trig_sync),
    .trig_data (trig_data),
    .trig_busy (trig_busy),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  ecap_model model;
  int windows = 4;
  int error_count = 0;
  longint cyc = 0;
  longint sampled_cycle = 0;
  event cycle_done;

  // Reporting

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 12)
      $display("BENCH FAIL %s (cycle %0d, %0t)", text, cyc, $realtime);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
  endfunction

  function automatic void drain_model_messages();
    while (model.errors.size() > 0) begin
      fail(model.errors[0]);
      model.errors.delete(0);
    end
  endfunction

  // Pseudo-random numbers, independent of the simulator's own generator

  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [47:0] random48();
    return {random32(), random32()};
  endfunction

  // Message schedule, by pin cycle

  logic [1:0]  schedule_kind [longint];
  logic [71:0] schedule_data [longint];
  longint last_driven = 0;
  longint sync_cycles [$];
  logic [47:0] sync_values [$];

  function automatic longint next_slot();
    return last_driven + 1;
  endfunction

  function automatic logic [47:0] time_of(longint cycle);
    for (int k = sync_cycles.size() - 1; k >= 0; k--)
      if (sync_cycles[k] <= cycle)
        return sync_values[k] + 48'(cycle - sync_cycles[k]);
    return '0;
  endfunction

  function automatic void sched_trigger(longint cycle, logic [47:0] open_time, logic [15:0] tag, logic [7:0] mask);
    if (cycle <= last_driven || schedule_kind.exists(cycle)) begin
      fail($sformatf("bench: cannot schedule a trigger in cycle %0d", cycle));
      return;
    end
    schedule_kind[cycle] = 2'd1;
    schedule_data[cycle] = {open_time, tag, mask};
  endfunction

  function automatic void sched_sync(longint cycle, logic [47:0] value);
    int place;
    if (cycle <= last_driven || schedule_kind.exists(cycle)) begin
      fail($sformatf("bench: cannot schedule a sync in cycle %0d", cycle));
      return;
    end
    schedule_kind[cycle] = 2'd2;
    schedule_data[cycle] = {value, 24'(random32())};
    place = sync_cycles.size();
    while (place > 0 && sync_cycles[place - 1] > cycle)
      place--;
    sync_cycles.insert(place, cycle);
    sync_values.insert(place, value);
  endfunction

  // Clock-domain driver and sampler

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit driven_valid = 0;
  bit driven_sync = 0;
  logic [71:0] driven_data = '0;
  bit reset_seen = 0;
  bit in_reset = 0;
  bit accepting = 0;
  int reset_cycles = 0;
  longint reset_release_cycle = 0;
  longint busy_fall_cycle = 0;
  int ready_high_run = 0;
  int idle_run = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data = '0;
  bit busy_seen_high = 0;
  longint messages_not_taken = 0;
  longint words_total = 0;
  int unsigned trigger_count_history [$];

  // Mask-0 late triggers in every free cycle, generated at the pins to keep long streams cheap
  longint stream_left = 0;
  longint stream_sent = 0;

  // A sync driven in the first cycle after rst_n in which trig_busy is low
  bit sync_on_busy_fall = 0;
  logic [47:0] sync_on_busy_fall_value = '0;
  longint sync_on_busy_fall_cycle = 0;

  task automatic cycle_loop();
    forever begin
      @(posedge clk);
      cyc = cyc + 1;
      #1;
      drive_cycle();
      #(period_ns - 1.5);
      sample_cycle();
      sampled_cycle = cyc;
      ->cycle_done;
    end
  endtask

  function automatic logic [47:0] stream_lead(longint index);
    case (index % 5)
      0: return 48'd3;
      1: return 48'd0;
      2: return '1;
      3: return -48'd5000;
      default: return 48'h8000_0000_0000;
    endcase
  endfunction

  function automatic void drive_cycle();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      adc_data[14 * ch +: 14] = sample_data(ch, cyc);
      adc_ovr[ch] = sample_ovr(ch, cyc);
    end

    // trig_busy of this pin cycle is already at the port, so the source can answer its fall at once
    if (sync_on_busy_fall && rst_n && !accepting && trig_busy === 1'b0) begin
      sync_on_busy_fall = 0;
      sync_on_busy_fall_cycle = cyc;
      schedule_kind.delete(cyc);
      schedule_data.delete(cyc);
      sched_sync(cyc, sync_on_busy_fall_value);
    end
    if (!schedule_kind.exists(cyc) && stream_left > 0) begin
      schedule_kind[cyc] = 2'd1;
      schedule_data[cyc] = {time_of(cyc) + stream_lead(stream_sent), 16'(stream_sent), 8'h00};
      stream_left--;
      stream_sent++;
    end
    if (schedule_kind.exists(cyc)) begin
      trig_valid = 1'b1;
      trig_sync = (schedule_kind[cyc] == 2'd2);
      trig_data = schedule_data[cyc];
      schedule_kind.delete(cyc);
      schedule_data.delete(cyc);
    end else begin
      trig_valid = 1'b0;
      trig_sync = 1'(random32());
      trig_data = {8'(random32()), random32(), random32()};
    end
    case (ready_mode)
      READY_HIGH:   rec_ready = 1'b1;
      READY_RANDOM: rec_ready = (random32() % 100) < 32'(ready_percent);
      default:      rec_ready = 1'b0;
    endcase
    if (!rst_n)
      rec_ready = 1'(random32());
    driven_valid = trig_valid;
    driven_sync = trig_sync;
    driven_data = trig_data;
    last_driven = cyc;
  endfunction

  function automatic void sample_cycle();
    bit taken;

    // reset of the clk domain
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_seen = 1;
        reset_cycles = 0;
        accepting = 0;
        model.reset(cyc, mirror_config());
        monitor_reset();
        sync_cycles.delete();
        sync_values.delete();
      end
      reset_cycles++;
      if (reset_cycles >= 1) begin
        if (trig_busy !== 1'b1)
          fail("trig_busy is low during rst_n");
        if (rec_valid !== 1'b0)
          fail("rec_valid is high during rst_n");
      end
    end else if (in_reset) begin
      in_reset = 0;
      reset_release_cycle = cyc;
      model.set_first_valid(cyc + 4);
    end

    // messages are taken from the first cycle with trig_busy low after rst_n
    if (rst_n && reset_seen && !accepting && trig_busy === 1'b0) begin
      accepting = 1;
      busy_fall_cycle = cyc;
    end
    taken = rst_n && accepting;
    if (driven_valid && !taken)
      messages_not_taken++;
    model.step(cyc, taken, driven_valid, driven_sync, driven_data);
    trigger_count_history.push_back(model.count_triggers);
    if (trigger_count_history.size() > 256)
      trigger_count_history.delete(0);

    // record link
    if (rst_n) begin
      if (previous_valid && !previous_ready && !(rec_valid === 1'b1 && rec_data === previous_data))
        fail($sformatf("rec_valid or rec_data changed before the word was taken (was %016h, now valid %b data %016h)",
                       previous_data, rec_valid, rec_data));
      ready_high_run = rec_ready ? ready_high_run + 1 : 0;
      if (word_index != 0 && ready_high_run >= 5 && rec_valid !== 1'b1)
        fail($sformatf("link idle inside a block (word %0d) with rec_ready held high", word_index));
      if (rec_valid === 1'b1 && rec_ready)
        monitor_word(rec_data, cyc);
      previous_valid = (rec_valid === 1'b1);
      previous_ready = rec_ready;
      previous_data = rec_data;
    end else begin
      previous_valid = 0;
      ready_high_run = 0;
    end
    if (trig_busy === 1'b1)
      busy_seen_high = 1;
    if (busy_trace && trig_busy === 1'b1)
      busy_cycles.push_back(cyc);

    // with every owed record on the link and nothing in flight, nothing holds trig_busy high
    if (rst_n && accepting && model.pending_records() == 0 && word_index == 0 && rec_valid !== 1'b1 &&
        model.armed_within(cyc, 4) == 0)
      idle_run++;
    else
      idle_run = 0;
    if (idle_run > 40 && trig_busy !== 1'b0 && model.config_settled(cyc))
      fail("trig_busy is high with the record buffer empty and every packer idle");
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h with test_mode low", scan_out));
    drain_model_messages();
  endfunction

  // rst_n acts asynchronously: the link and trig_busy follow it within 1 ns
  always @(negedge rst_n) begin
    if (cyc > 4 && !test_mode) begin
      #1;
      if (!rst_n && rec_valid !== 1'b0)
        fail("rec_valid is still high 1 ns after rst_n fell");
      if (!rst_n && trig_busy !== 1'b1)
        fail("trig_busy is still low 1 ns after rst_n fell");
    end
  end

  // While traced, each cycle with trig_busy high gets the largest number of samples by which some
  // packer may trail its output position. A packer is never behind the samples already on the link,
  // so the bound for a record is its output position less the last sample index on the link. While
  // a packer sends a lost tail its backlog reads full scale; the tail is taken to start up to
  // TAIL_LEAD cycles before its first lost sample reaches the link.
  localparam int LAG_FULL_SCALE = 2047;
  localparam int TAIL_LEAD = 64;
  bit busy_trace = 0;
  longint busy_cycles [$];
  longint busy_bound [longint];

  function automatic void trail_bounds(int ch, int length);
    logic [47:0] open_time;
    longint open_cycle;
    longint last_cycle;
    longint bound;
    int index;
    int first_lost;
    first_lost = int'(record_stream[ch][length + 8]);
    open_time = {record_stream[ch][4], record_stream[ch][3], record_stream[ch][2]};
    open_cycle = sync_cycles[sync_cycles.size() - 1] + longint'(open_time - sync_values[sync_values.size() - 1]);
    last_cycle = length > 0 ? record_cycles[ch][HEADER_HALFWORDS + length - 1] : open_cycle;
    index = -1;
    foreach (busy_cycles[k]) begin
      if (busy_cycles[k] < open_cycle || busy_cycles[k] > last_cycle)
        continue;
      while (index + 1 < length && record_cycles[ch][HEADER_HALFWORDS + index + 1] <= busy_cycles[k])
        index++;
      bound = busy_cycles[k] - open_cycle - (index < 0 ? 0 : index);
      if (first_lost < length && busy_cycles[k] >= record_cycles[ch][HEADER_HALFWORDS + first_lost] - TAIL_LEAD)
        bound = LAG_FULL_SCALE;
      if (!busy_bound.exists(busy_cycles[k]) || busy_bound[busy_cycles[k]] < bound)
        busy_bound[busy_cycles[k]] = bound;
    end
  endfunction

  // Link monitor: blocks by label, records by channel

  int word_index = 0;
  logic [15:0] block_halfwords [32];
  longint block_cycles [8];
  bit assembling [CHANNELS];
  int next_block [CHANNELS];
  int record_blocks [CHANNELS];
  logic [15:0] record_stream [CHANNELS][$];
  longint record_cycles [CHANNELS][$];
  int blocks_received = 0;
  int records_cut = 0;
  int first_lost_by_tag [logic [18:0]];

  function automatic void monitor_reset();
    if (word_index != 0)
      note($sformatf("rst_n cut a block after %0d words", word_index));
    word_index = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (assembling[ch])
        records_cut++;
      assembling[ch] = 0;
      record_stream[ch].delete();
      record_cycles[ch].delete();
    end
  endfunction

  function automatic void monitor_word(logic [63:0] word, longint cycle);
    for (int j = 0; j < 4; j++)
      block_halfwords[4 * word_index + j] = word[16 * j +: 16];
    block_cycles[word_index] = cycle;
    words_total++;
    word_index++;
    if (word_index == BLOCK_WORDS) begin
      word_index = 0;
      monitor_block();
    end
  endfunction

  function automatic void monitor_block();
    logic [15:0] label;
    int ch;
    int number;
    bit last;
    int length;
    logic [31:0] crc;
    label = block_halfwords[0];
    ch = int'(label[10:8]);
    number = int'(label[7:0]);
    last = label[15];
    blocks_received++;
    if (label[14:11] != 4'd0)
      fail($sformatf("label %04h has bits 14:11 set", label));
    if (number == 0) begin
      if (assembling[ch])
        fail($sformatf("channel %0d: block 0 of a new record before block %0d of the previous one", ch, next_block[ch]));
      assembling[ch] = 1;
      next_block[ch] = 0;
      record_stream[ch].delete();
      record_cycles[ch].delete();
    end else if (!assembling[ch] || number != next_block[ch]) begin
      fail($sformatf("channel %0d: block %0d arrived, expected %0d", ch, number, assembling[ch] ? next_block[ch] : 0));
      assembling[ch] = 0;
      return;
    end
    for (int k = 1; k < 32; k++) begin
      record_stream[ch].push_back(block_halfwords[k]);
      record_cycles[ch].push_back(block_cycles[k / 4]);
    end
    next_block[ch]++;
    if (number == 0) begin
      length = int'(record_stream[ch][7]);
      record_blocks[ch] = blocks_for(length);
      model.block0_seen(ch, {record_stream[ch][6], record_stream[ch][5]});
    end
    if (last != (number == record_blocks[ch] - 1))
      fail($sformatf("channel %0d: block %0d of %0d has last-block flag %b", ch, number, record_blocks[ch], last));
    if (number < record_blocks[ch] - 1 && !last)
      return;
    assembling[ch] = 0;
    length = int'(record_stream[ch][7]);
    if (number != record_blocks[ch] - 1) begin
      fail($sformatf("channel %0d: record of length %0d ended after %0d blocks", ch, length, number + 1));
      return;
    end
    for (int k = length + RECORD_OVERHEAD; k < record_stream[ch].size(); k++) begin
      if (record_stream[ch][k] != 16'h0000) begin
        fail($sformatf("channel %0d: padding halfword %0d of record seq %0d is %04h", ch, k,
                       {record_stream[ch][6], record_stream[ch][5]}, record_stream[ch][k]));
        break;
      end
    end
    if (int'(record_stream[ch][1][2:0]) != ch)
      fail($sformatf("record on label channel %0d carries channel %0d", ch, record_stream[ch][1][2:0]));
    crc = crc32_halfwords(record_stream[ch], length + 10);
    if ({record_stream[ch][length + 11], record_stream[ch][length + 10]} != crc)
      fail($sformatf("channel %0d: record seq %0d CRC %04h%04h, computed %08h", ch, {record_stream[ch][6], record_stream[ch][5]},
                     record_stream[ch][length + 11], record_stream[ch][length + 10], crc));
    if (record_stream[ch][length + 9][15:1] != 15'd0)
      fail($sformatf("channel %0d: t1 is %04h", ch, record_stream[ch][length + 9]));
    for (int i = int'(record_stream[ch][length + 8]); i < length; i++) begin
      if (record_stream[ch][HEADER_HALFWORDS + i] != LOST_SAMPLE) begin
        fail($sformatf("channel %0d: loss is not a tail, sample %0d after first lost %0d is %04h", ch, i,
                       record_stream[ch][length + 8], record_stream[ch][HEADER_HALFWORDS + i]));
        break;
      end
    end
    first_lost_by_tag[{3'(ch), record_stream[ch][0]}] = int'(record_stream[ch][length + 8]);
    if (busy_trace)
      trail_bounds(ch, length);
    model.check_record(ch, record_stream[ch], record_cycles[ch]);
    drain_model_messages();
  endfunction

  // AHB-Lite master and register mirror

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    logic        ready;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_read_data [$];
  longint ahb_data_cycle [$];
  bit ahb_active = 0;
  bit hclk_checks = 0;

  logic [7:0]  reg_enable;
  logic [6:0]  reg_busy_blocks;
  logic [9:0]  reg_busy_lag;
  logic [9:0]  reg_depth [CHANNELS];
  logic [11:0] reg_length [CHANNELS];

  function automatic void mirror_reset();
    reg_enable = CTRL_RESET[7:0];
    reg_busy_blocks = BUSY_CFG_RESET[6:0];
    reg_busy_lag = BUSY_CFG_RESET[25:16];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_depth[ch] = '0;
      reg_length[ch] = '0;
    end
  endfunction

  function automatic config_t mirror_config();
    config_t value;
    value.enable = reg_enable;
    value.busy_blocks = reg_busy_blocks;
    value.busy_lag = reg_busy_lag;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      value.depth[ch] = reg_depth[ch];
      value.length[ch] = reg_length[ch];
    end
    return value;
  endfunction

  function automatic bit address_mapped(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word <= ADDR_STATUS)
      return 1;
    if (word >= ADDR_CNT_TRIGGERS && word <= ADDR_CNT_TRUNCATED)
      return 1;
    if (word >= ADDR_CH_BASE && word < ADDR_CH_BASE + 12'h040)
      return 1;
    return 0;
  endfunction

  // expected read value of a register held in the hclk domain
  function automatic logic [31:0] mirror_word(logic [11:0] addr);
    logic [11:0] word;
    int ch;
    word = {addr[11:2], 2'b00};
    ch = int'((word - ADDR_CH_BASE) >> 3);
    if (word == ADDR_ID)
      return ID_VALUE;
    if (word == ADDR_PARAMS)
      return {16'h0100, 8'(windows), 8'h08};
    if (word == ADDR_CTRL)
      return {24'd0, reg_enable};
    if (word == ADDR_BUSY_CFG)
      return {6'd0, reg_busy_lag, 9'd0, reg_busy_blocks};
    if (word >= ADDR_CH_BASE && word < ADDR_CH_BASE + 12'h040)
      return word[2] ? {20'd0, reg_length[ch]} : {22'd0, reg_depth[ch]};
    return 32'd0;
  endfunction

  function automatic logic [31:0] lane_mask(logic [11:0] addr, logic [2:0] size);
    if (size == 3'd0)
      return 32'h0000_00FF << (8 * addr[1:0]);
    if (size == 3'd1)
      return addr[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void mirror_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    logic [11:0] word;
    logic [31:0] merged;
    logic [31:0] mask;
    int ch;
    word = {addr[11:2], 2'b00};
    mask = lane_mask(addr, size);
    merged = (mirror_word(word) & ~mask) | (data & mask);
    ch = int'((word - ADDR_CH_BASE) >> 3);
    if (word == ADDR_CTRL)
      reg_enable = merged[7:0];
    else if (word == ADDR_BUSY_CFG) begin
      reg_busy_blocks = merged[6:0];
      reg_busy_lag = merged[25:16];
    end else if (word >= ADDR_CH_BASE && word < ADDR_CH_BASE + 12'h040) begin
      if (word[2])
        reg_length[ch] = merged[11:0];
      else
        reg_depth[ch] = (merged[9:0] > 10'd1000) ? 10'd1000 : merged[9:0];
    end else
      return;
    model.config_value(mirror_config(), cyc, cyc + model.config_latency);
  endfunction

  function automatic ahb_op_t op_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.sel = 1'b1;
    op.trans = 2'b10;
    op.write = 1'b1;
    op.addr = addr;
    op.size = size;
    op.data = data;
    op.ready = 1'b1;
    return op;
  endfunction

  function automatic ahb_op_t op_read(logic [11:0] addr, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op = op_write(addr, random32(), size);
    op.write = 1'b0;
    return op;
  endfunction

  function automatic ahb_op_t op_idle(logic [11:0] addr = 12'h008);
    ahb_op_t op;
    op = op_write(addr, random32());
    op.trans = 2'b00;
    op.write = 1'(random32());
    return op;
  endfunction

  // Runs the queued transfers back to back; with aligned set the caller stands 1 ns after an hclk edge.
  // One server process drives the bus, so that callers stay small.
  bit ahb_request = 0;
  bit ahb_aligned = 0;
  bit ahb_writing = 0;

  // The bus is taken before transfers are queued, so that threads never mix their queues
  task automatic ahb_acquire();
    while (ahb_active)
      @(posedge hclk);
    ahb_active = 1;
  endtask

  task automatic ahb_run(bit aligned = 0, bit held = 0);
    if (!held)
      ahb_acquire();
    ahb_aligned = aligned;
    ahb_writing = 0;
    foreach (ahb_ops[k])
      if (ahb_ops[k].write)
        ahb_writing = 1;
    ahb_request = 1;
    wait (!ahb_request);
    ahb_writing = 0;
    ahb_active = 0;
  endtask

  initial begin : ahb_server
    forever begin
      wait (ahb_request);
      ahb_serve();
      ahb_request = 0;
    end
  end

  task automatic ahb_serve();
    int count;
    bit taken [$];
    count = ahb_ops.size();
    ahb_read_data.delete();
    ahb_data_cycle.delete();
    if (!ahb_aligned) begin
      @(posedge hclk);
      #1;
    end
    for (int j = 0; j <= count; j++) begin
      if (j < count) begin
        hsel = ahb_ops[j].sel;
        htrans = ahb_ops[j].trans;
        hwrite = ahb_ops[j].write;
        haddr = ahb_ops[j].addr;
        hsize = ahb_ops[j].size;
        hready = ahb_ops[j].ready;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'(random32());
        haddr = 12'(random32());
        hsize = 3'd2;
        hready = 1'b1;
      end
      if (j > 0 && ahb_ops[j - 1].write)
        hwdata = (ahb_ops[j - 1].data & lane_mask(ahb_ops[j - 1].addr, ahb_ops[j - 1].size)) |
                 (random32() & ~lane_mask(ahb_ops[j - 1].addr, ahb_ops[j - 1].size));
      else
        hwdata = random32();
      #(hclk_period_ns - 1.5);
      if (j < count)
        taken.push_back(ahb_ops[j].sel && ahb_ops[j].trans[1] && ahb_ops[j].ready && hresetn);
      if (j > 0) begin
        ahb_read_data.push_back(hrdata);
        ahb_data_cycle.push_back(cyc);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB data phase of %03h: hreadyout %b hresp %b", ahb_ops[j - 1].addr, hreadyout, hresp));
        if (taken[j - 1] && ahb_ops[j - 1].write && hresetn)
          mirror_write(ahb_ops[j - 1].addr, ahb_ops[j - 1].size, ahb_ops[j - 1].data);
      end
      @(posedge hclk);
      #1;
    end
    ahb_ops.delete();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_acquire();
    ahb_ops.push_back(op_write(addr, data, size));
    ahb_run(0, 1);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    ahb_ops.push_back(op_read(addr));
    ahb_run(0, 1);
    data = ahb_read_data[0];
  endtask

  function automatic void expect_value(string what, logic [31:0] got, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s read %08h, expected %08h (mask %08h)", what, got, want, mask));
  endfunction

  task automatic expect_register_body(logic [11:0] addr, string what);
    logic [31:0] value;
    ahb_read(addr, value);
    expect_value($sformatf("%s at %03h", what, addr), value, mirror_word(addr));
  endtask

  always @(negedge hclk) begin
    if (hclk_checks && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
  end

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_sampled(longint cycle);
    while (sampled_cycle < cycle)
      @(cycle_done);
  endtask

  task automatic wait_accepting_body();
    longint limit;
    limit = cyc + model.config_latency + 40;
    while (!accepting && cyc < limit)
      @(cycle_done);
    if (!accepting)
      fail("trig_busy did not fall after rst_n");
    else
      note($sformatf("trig_busy fell %0d cycles after rst_n rose", busy_fall_cycle - reset_release_cycle));
    if (accepting && busy_fall_cycle - reset_release_cycle > model.config_latency + 8)
      fail($sformatf("trig_busy fell %0d cycles after rst_n, later than the 1 us configuration bound",
                     busy_fall_cycle - reset_release_cycle));
  endtask

  // Configuration in force: 1 us after the last write, and STATUS bit 2 low
  task automatic settle_body();
    logic [31:0] status;
    wait_sampled(model.history_latest[model.history_latest.size() - 1] + 8);
    ahb_read(ADDR_STATUS, status);
    if (status[2])
      fail("STATUS shows a configuration transfer pending 1 us after the last write");
  endtask

  task automatic set_channel(int ch, int depth, int length);
    ahb_write(ADDR_CH_BASE + 12'(8 * ch), 32'(depth));
    ahb_write(ADDR_CH_BASE + 12'(8 * ch + 4), 32'(length));
  endtask

  task automatic set_all(int depth, int length);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, depth, length);
  endtask

  task automatic set_enable(logic [7:0] value);
    ahb_write(ADDR_CTRL, {24'd0, value});
  endtask

  // One message in the next free cycle, after which the caller stands at the end of that cycle
  task automatic trigger_in(longint lead, logic [15:0] tag, logic [7:0] mask);
    longint m;
    m = next_slot();
    sched_trigger(m, time_of(m) + 48'(lead), tag, mask);
    wait_sampled(m);
  endtask

  task automatic sync_now(logic [47:0] value);
    longint m;
    m = next_slot();
    sched_sync(m, value);
    wait_sampled(m);
  endtask

  // Every owed record is in, the link is idle and no window opens soon
  task automatic drain_body(longint timeout);
    longint limit;
    int quiet;
    string text;
    limit = cyc + timeout;
    quiet = 0;
    while (cyc < limit && quiet < 24) begin
      @(cycle_done);
      if (model.pending_records() == 0 && model.armed_within(cyc, 3000) == 0 && word_index == 0 && rec_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 24) begin
      fail($sformatf("%0d records not received in %0d cycles:%s", model.missing_records(text), timeout, text));
      void'(model.missing_records(text));
    end
  endtask

  // Counters read at least 1 us after the activity settles
  task automatic check_counters_body();
    logic [31:0] value;
    wait_cycles(int'(model.config_latency) + 12);
    ahb_read(ADDR_CNT_TRIGGERS, value);
    expect_value("CNT_TRIGGERS", value, model.count_triggers, 32'hFFFF);
    ahb_read(ADDR_CNT_SYNCS, value);
    expect_value("CNT_SYNCS", value, model.count_syncs, 32'hFFFF);
    ahb_read(ADDR_CNT_UNSYNCED, value);
    expect_value("CNT_UNSYNCED", value, model.count_unsynced, 32'hFFFF);
    ahb_read(ADDR_CNT_LATE, value);
    expect_value("CNT_LATE", value, model.count_late, 32'hFFFF);
    ahb_read(ADDR_CNT_NO_WINDOW, value);
    expect_value("CNT_NO_WINDOW", value, model.count_no_window, 32'hFFFF);
    ahb_read(ADDR_CNT_RETIRED, value);
    expect_value("CNT_RETIRED", value, model.count_retired, 32'hFFFF);
    ahb_read(ADDR_CNT_RECORDS, value);
    expect_value("CNT_RECORDS", value, model.count_records, 32'hFFFF);
    ahb_read(ADDR_CNT_TRUNCATED, value);
    expect_value("CNT_TRUNCATED", value, model.count_truncated, 32'hFFFF);
  endtask

  function automatic logic [7:0] mirror_envelope();
    logic [7:0] flags;
    for (int ch = 0; ch < CHANNELS; ch++)
      flags[ch] = envelope_flag(int'(reg_depth[ch]), int'(reg_length[ch]));
    return flags;
  endfunction

  // STATUS with the block idle
  task automatic check_status_idle_body();
    logic [31:0] value;
    logic [31:0] want;
    ahb_read(ADDR_STATUS, value);
    want = {7'd0, 1'b0, 1'b0, 7'(BUFFER_BLOCKS), mirror_envelope(), 5'd0, 1'b0, model.synced, 1'b1};
    expect_value("STATUS, idle", value, want);
    if (trig_busy !== 1'b0)
      fail("trig_busy is high with the block idle");
  endtask

  // Helpers behind one service process, so that each call site stays small
  localparam int SERVICE_DRAIN = 1;
  localparam int SERVICE_REGISTER = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_SETTLE = 4;
  localparam int SERVICE_ACCEPTING = 5;
  localparam int SERVICE_STATUS_IDLE = 6;

  int service_command = 0;
  longint service_argument = 0;
  logic [11:0] service_address = '0;
  string service_text = "";

  task automatic service(int command, longint argument = 0, logic [11:0] address = '0, string text = "");
    wait (service_command == 0);
    service_argument = argument;
    service_address = address;
    service_text = text;
    service_command = command;
    wait (service_command == 0);
  endtask

  initial begin : service_server
    forever begin
      wait (service_command != 0);
      case (service_command)
        SERVICE_DRAIN:       drain_body(service_argument);
        SERVICE_REGISTER:    expect_register_body(service_address, service_text);
        SERVICE_COUNTERS:    check_counters_body();
        SERVICE_SETTLE:      settle_body();
        SERVICE_ACCEPTING:   wait_accepting_body();
        SERVICE_STATUS_IDLE: check_status_idle_body();
        default:             fail("bench: unknown service");
      endcase
      service_command = 0;
    end
  end

  task automatic drain(longint timeout = 6000);
    service(SERVICE_DRAIN, timeout);
  endtask

  task automatic expect_register(logic [11:0] addr, string what);
    service(SERVICE_REGISTER, 0, addr, what);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS);
  endtask

  task automatic settle();
    service(SERVICE_SETTLE);
  endtask

  task automatic wait_accepting();
    service(SERVICE_ACCEPTING);
  endtask

  task automatic check_status_idle();
    service(SERVICE_STATUS_IDLE);
  endtask

  // Bring-up from both resets

  task automatic bring_up();
    logic [31:0] value;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    mirror_reset();
    wait_cycles(12);
    hclk_checks = 1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk);
    #(3.1);
    rst_n = 1'b1;
    wait_accepting();
    ahb_read(ADDR_PARAMS, value);
    windows = int'(value[15:8]);
    if (windows < 2 || windows > 6) begin
      fail($sformatf("PARAMS %08h gives %0d windows", value, windows));
      windows = 4;
    end
    model.windows = windows;
    expect_value("PARAMS", value, {16'h0100, 8'(windows), 8'h08});
    if (windows != 4)
      note($sformatf("PARAMS gives %0d windows per channel", windows));
  endtask

  // Asynchronous rst_n at a random phase, exactly the minimum low time
  task automatic clk_reset_pulse(real low_ns = 0.0);
    real low;
    low = (8.0 * period_ns > 100.0) ? 8.0 * period_ns : 100.0;
    if (low_ns > low)
      low = low_ns;
    @(cycle_done);
    #(1.0 + real'(random_range(0, 9000)) / 1000.0);
    rst_n = 1'b0;
    #(low);
    rst_n = 1'b1;
  endtask

  // hresetn from 1 ns after an hclk edge, low for exactly the given number of hclk cycles
  task automatic hreset_assert();
    hresetn = 1'b0;
    mirror_reset();
    model.config_value(mirror_config(), cyc, cyc + longint'($ceil(6.0 * hclk_period_ns / period_ns)) + model.config_latency + 2);
  endtask

  task automatic hreset_pulse(int low_cycles = 4);
    @(posedge hclk);
    #1;
    hreset_assert();
    repeat (low_cycles)
      @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Reads from the second hclk edge of rst_n: the status copy is stale, whatever transfer the
  // reset met, so the counters read 0 and STATUS shows no synced state or free blocks
  task automatic expect_stale_in_clk_reset(string what);
    ahb_acquire();
    @(negedge rst_n);
    @(posedge hclk);
    #1;
    ahb_ops.push_back(op_read(ADDR_CNT_TRIGGERS));
    ahb_ops.push_back(op_read(ADDR_STATUS));
    ahb_run(1, 1);
    if (rst_n !== 1'b0)
      fail($sformatf("%s: rst_n rose before the reads in it ended", what));
    if (ahb_read_data[0] !== 32'd0)
      fail($sformatf("%s: CNT_TRIGGERS read %08h in rst_n from its second hclk edge, expected 0", what, ahb_read_data[0]));
    expect_value($sformatf("%s: STATUS in rst_n from its second hclk edge", what), ahb_read_data[1],
                 32'h0100_0000, 32'h017F_0002);
  endtask

  // Random traffic

  int traffic_trigger_per_mille = 25;
  int traffic_sync_per_mille = 1;
  int traffic_late_percent = 8;
  int traffic_far_percent = 4;
  int traffic_long_percent = 25;
  int traffic_max_blocks = 90;
  int traffic_burst_percent = 20;
  bit traffic_stop = 0;

  // Channels whose arm outcome is known from the ports; extra counts earlier arms of a burst
  function automatic logic [7:0] determinate_mask(logic [7:0] mask, longint m, int extra [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (!mask[ch])
        continue;
      if (model.enable_state(m, ch) == 2 || model.arm_outcome(ch, m, extra[ch]) == 2)
        mask[ch] = 1'b0;
    end
    return mask;
  endfunction

  function automatic longint random_lead();
    int pick;
    pick = random_range(0, 99);
    if (pick < traffic_late_percent) begin
      case (random_range(0, 3))
        0: return random_range(0, 3);
        1: return -random_range(1, 50);
        2: return -random_range(1000, 100000);
        default: return 3;
      endcase
    end
    pick -= traffic_late_percent;
    if (pick < traffic_far_percent)
      return 1000000 + random_range(0, 1000000);
    pick -= traffic_far_percent;
    if (pick < traffic_long_percent)
      return random_range(60, 700);
    return random_range(4, 60);
  endfunction

  function automatic logic [47:0] random_sync_value(longint m);
    case (random_range(0, 4))
      0: return time_of(m) + 48'(random_range(1, 200000));
      1: return time_of(m) - 48'(random_range(1, 200000));
      2: return 48'hFFFF_FFFF_FFFF - 48'(random_range(0, 600));
      3: return random48();
      default: return time_of(m) + 48'(random_range(-8, 8));
    endcase
  endfunction

  longint traffic_request = 0;

  task automatic random_traffic(longint cycles);
    traffic_request = cycles;
    wait (traffic_request == 0);
  endtask

  initial begin : traffic_server
    forever begin
      wait (traffic_request != 0);
      random_traffic_serve(traffic_request);
      traffic_request = 0;
    end
  end

  task automatic random_traffic_serve(longint cycles);
    longint stop;
    longint m;
    longint scheduled_until;
    int pick;
    int extra [CHANNELS];
    logic [7:0] mask;
    stop = cyc + cycles;
    scheduled_until = 0;
    while (cyc < stop && !traffic_stop) begin
      @(cycle_done);
      if (!accepting || ahb_writing)
        continue;
      m = next_slot();
      if (m <= scheduled_until)
        continue;
      pick = random_range(0, 999);
      if (pick < traffic_sync_per_mille) begin
        sched_sync(m, random_sync_value(m));
        continue;
      end
      if (pick >= traffic_sync_per_mille + traffic_trigger_per_mille)
        continue;
      if (model.pending_blocks() > traffic_max_blocks)
        continue;
      for (int ch = 0; ch < CHANNELS; ch++)
        extra[ch] = 0;
      do begin
        mask = 8'(random32());
        if (random_range(0, 3) == 0)
          mask = 8'hFF;
        mask = determinate_mask(mask, m, extra);
        sched_trigger(m, time_of(m) + 48'(random_lead()), 16'(random32()), mask);
        for (int ch = 0; ch < CHANNELS; ch++)
          extra[ch] += int'(mask[ch]);
        scheduled_until = m;
        m++;
      end while (random_range(0, 99) < traffic_burst_percent && m < next_slot() + 4);
    end
  endtask

  // Probe of the enable in force: triggers in every cycle with far open times, so that each
  // channel arms the first WINDOWS triggers after its enable bit comes into force
  longint probe_cycles [$];
  logic [31:0] probe_first_seq;
  int probe_first [CHANNELS];
  int probe_count [CHANNELS];

  task automatic probe_run(int count);
    longint m;
    probe_cycles.delete();
    probe_first_seq = model.sequence_count;
    model.custom = 1;
    for (int k = 0; k < count; k++) begin
      @(cycle_done);
      m = next_slot();
      sched_trigger(m, time_of(m) + 48'(PROBE_LEAD), 16'hB000 + 16'(k), 8'hFF);
      probe_cycles.push_back(m);
    end
    wait_sampled(m);
    model.custom = 0;
  endtask

  // Each channel's records are the WINDOWS consecutive probe triggers from its first enabled one
  task automatic probe_collect(string what);
    int index;
    int total;
    drain(3000);
    wait_cycles(100);
    total = probe_cycles.size();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      probe_first[ch] = -1;
      probe_count[ch] = 0;
    end
    foreach (model.custom_received[k]) begin
      index = int'(model.custom_received[k].seq - probe_first_seq);
      if (probe_first[model.custom_received[k].channel] < 0 || index < probe_first[model.custom_received[k].channel])
        probe_first[model.custom_received[k].channel] = index;
      probe_count[model.custom_received[k].channel]++;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (probe_first[ch] < 0)
        continue;
      if (probe_count[ch] != ((total - probe_first[ch] < windows) ? total - probe_first[ch] : windows))
        fail($sformatf("%s: channel %0d armed %0d windows from probe trigger %0d of %0d", what, ch, probe_count[ch],
                       probe_first[ch], total));
      foreach (model.custom_received[k])
        if (int'(model.custom_received[k].channel) == ch &&
            int'(model.custom_received[k].seq - probe_first_seq) >= probe_first[ch] + windows)
          fail($sformatf("%s: channel %0d armed probe trigger %0d, past its first %0d", what, ch,
                         model.custom_received[k].seq - probe_first_seq, windows));
      model.count_no_window += total - probe_first[ch] - probe_count[ch];
    end
    model.drop_optional();
  endtask

  // Tests, one line per run
  // resets: each reset alone, first accesses after them, rst_n mid-word, a sync as trig_busy falls
  // triggers: masks, enables and consecutive messages, sequence carry past 0xFFFF, counter wrap
  // random: random traffic, configuration and rec_ready, counters read during traffic
  // depth: record shift by depth per channel, the clamp at 1000, depth raised under open and waiting windows
  // sync: syncs forward, backward and near the wrap, triggers just before and after them
  // late: the late boundary and sign, every window in use, borrows across each 6-bit group
  // overlap: windows on one sample and overlapping windows
  // backpressure: random rec_ready, busy thresholds, long stalls, one with a backward sync
  // envelope: its edge and past it, windows over 1,024 samples, uneven windows and a source that honours trig_busy
  // ahb: every register, byte lanes, back-to-back and IDLE transfers, two writes crossing
  // reset_cdc: resets in mid-traffic and in each cycle of a configuration transfer
  // workload: sustained throughput at depth 256 with 512-sample windows

  task automatic test_resets();
    logic [31:0] value;
    logic [7:0] lengths [CHANNELS];
    longint m;
    longint words_before;
    int busy_low_count;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    mirror_reset();
    wait_cycles(14);
    hclk_checks = 1;

    // no transfer is taken during hresetn
    ahb_write(ADDR_CH_BASE + 12'h01C, 32'd99);
    ahb_write(ADDR_CTRL, 32'h0000_0003);

    // hresetn rises alone: a write and reads in its first hclk cycle
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h01C));
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_00A5));
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_ops.push_back(op_read(ADDR_ID));
    ahb_ops.push_back(op_read(ADDR_BUSY_CFG));
    ahb_run(1);
    expect_value("CH_LENGTH 3 after a write during hresetn", ahb_read_data[0], 32'd0);
    expect_value("CTRL after a write during hresetn", ahb_read_data[1], CTRL_RESET);
    expect_value("CTRL after a write in the first hclk cycle after hresetn", ahb_read_data[3], 32'h0000_00A5);
    expect_value("ID in the first hclk cycles", ahb_read_data[4], ID_VALUE);
    expect_value("BUSY_CFG reset value", ahb_read_data[5], BUSY_CFG_RESET);

    // registers written while the clk domain is in reset are sent once it leaves
    for (int ch = 0; ch < CHANNELS; ch++) begin
      lengths[ch] = 8'(ch + 1);
      ahb_write(ADDR_CH_BASE + 12'(8 * ch + 4), 32'(lengths[ch]));
    end
    ahb_write(ADDR_CH_BASE + 12'h010, 32'd3);
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS bit 0 during rst_n", value, 32'd0, 32'h1);

    // triggers in every cycle from the release of rst_n; they count as unsynced from trig_busy low
    fork
      begin
        @(cycle_done);
        #(2.7);
        rst_n = 1'b1;
      end
      begin
        busy_low_count = 0;
        repeat (model.config_latency + 40) begin
          @(cycle_done);
          if (accepting)
            busy_low_count++;
          if (busy_low_count >= 6)
            break;
          m = next_slot();
          sched_trigger(m, random48(), 16'h0100, 8'hFF);
        end
      end
    join
    if (!accepting)
      fail("trig_busy did not fall after rst_n");
    else
      note($sformatf("trig_busy fell %0d cycles after rst_n rose; %0d messages in busy cycles were not taken",
                     busy_fall_cycle - reset_release_cycle, messages_not_taken));
    if (accepting && busy_fall_cycle - reset_release_cycle > model.config_latency + 8)
      fail($sformatf("trig_busy fell %0d cycles after rst_n", busy_fall_cycle - reset_release_cycle));
    ahb_read(ADDR_PARAMS, value);
    windows = int'(value[15:8]);
    if (windows < 2 || windows > 6)
      windows = 4;
    model.windows = windows;
    expect_value("PARAMS", value, {16'h0100, 8'(windows), 8'h08});
    wait_cycles(10);
    sync_now(48'h0000_0001_0000);
    wait_cycles(20);
    trigger_in(12, 16'h0200, 8'hFF);
    drain();
    check_counters();
    expect_register(ADDR_CTRL, "CTRL");

    // rst_n alone: STATUS bit 0 low, registers kept, an access in the first hclk cycle after it
    fork
      begin
        @(cycle_done);
        #(4.4);
        rst_n = 1'b0;
      end
    join
    #(250.0);
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS bit 0 during rst_n alone", value, 32'd0, 32'h1);
    ahb_write(ADDR_CH_BASE + 12'h000, 32'd7);
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    ahb_ops.push_back(op_write(ADDR_BUSY_CFG, 32'h0100_0020));
    ahb_ops.push_back(op_read(ADDR_BUSY_CFG));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h000));
    ahb_run(1);
    expect_value("BUSY_CFG written in the first hclk cycle after rst_n", ahb_read_data[1], 32'h0100_0020);
    expect_value("CH_DEPTH 0 after rst_n", ahb_read_data[2], 32'd7);
    wait_accepting();
    wait_cycles(int'(model.config_latency) + 8);
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS bits 1:0 after rst_n, before a sync", value, 32'h1, 32'h3);
    for (int k = 0; k < 3; k++)
      trigger_in(10, 16'h0300 + 16'(k), 8'hFF);
    wait_cycles(5);
    sync_now(48'h0000_7FFF_FF00);
    wait_cycles(20);
    trigger_in(6, 16'h0400, 8'hFF);
    trigger_in(9, 16'h0401, 8'h21);
    drain();
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS bits 1:0 after rst_n and a sync", value, 32'h3, 32'h3);
    check_counters();

    // hresetn alone: reset values in the first cycle after it, counters kept
    hreset_pulse(4);
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_ops.push_back(op_read(ADDR_BUSY_CFG));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h004));
    ahb_run(1);
    expect_value("CTRL in the first hclk cycle after hresetn", ahb_read_data[0], CTRL_RESET);
    expect_value("BUSY_CFG in the first hclk cycle after hresetn", ahb_read_data[1], BUSY_CFG_RESET);
    expect_value("CH_LENGTH 0 in the first hclk cycle after hresetn", ahb_read_data[2], 32'd0);
    wait_sampled(model.history_latest[model.history_latest.size() - 1] + 4);
    trigger_in(8, 16'h0500, 8'hFF);
    drain();
    check_counters();
    check_status_idle();

    // rst_n falls mid-cycle while a word is offered and rec_ready is high
    set_all(5, 300);
    settle();
    trigger_in(8, 16'h0600, 8'hFF);
    wait_cycles(150);
    while (!(rec_valid === 1'b1 && word_index >= 2 && word_index <= 5))
      @(cycle_done);
    @(posedge clk);
    #5;
    words_before = words_total;
    if (rec_valid !== 1'b1 || rec_ready !== 1'b1)
      fail("bench: no word offered when rst_n falls");
    rst_n = 1'b0;
    #1;
    if (rec_valid !== 1'b0 || trig_busy !== 1'b1)
      fail($sformatf("1 ns after rst_n fell mid-word: rec_valid %b trig_busy %b", rec_valid, trig_busy));
    wait_cycles(1);
    if (words_total != words_before)
      fail("a word was counted as transferred at the edge after rst_n fell");

    // a sync in the first cycle with trig_busy low is taken; triggers in every cycle before it are not
    sync_on_busy_fall = 1;
    sync_on_busy_fall_value = 48'h0000_0ABC_DE00;
    fork
      begin
        #(8.0 * period_ns);
        @(posedge clk);
        #(3.1);
        rst_n = 1'b1;
      end
      begin
        while (!accepting || !rst_n) begin
          m = next_slot();
          sched_trigger(m, random48(), 16'h0700, 8'hFF);
          @(cycle_done);
        end
      end
    join
    if (sync_on_busy_fall)
      fail("trig_busy did not fall after rst_n");
    else if (sync_on_busy_fall_cycle != busy_fall_cycle)
      fail($sformatf("sync driven in cycle %0d, first cycle with trig_busy low %0d", sync_on_busy_fall_cycle, busy_fall_cycle));
    else
      note($sformatf("sync in the first cycle with trig_busy low, %0d cycles after rst_n rose", busy_fall_cycle - reset_release_cycle));
    @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 48'd12, 16'h0701, 8'hFF);
    sched_trigger(m + 1, time_of(m + 1) + 48'd30, 16'h0702, 8'h0F);
    wait_sampled(m + 1);
    drain();
    if (model.count_unsynced != 0 || model.count_syncs != 1)
      fail("bench: a message before the first cycle with trig_busy low was counted");
    check_counters();
    check_status_idle();
  endtask

  task automatic test_triggers();
    longint m;
    bring_up();
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 2 + 7 * ch, 3 + 5 * ch);
    settle();
    sync_now(48'h1234_5678_9ABC);
    wait_cycles(80);

    // single triggers
    trigger_in(20, 16'h1001, 8'h01);
    drain();
    trigger_in(4, 16'h1002, 8'h80);
    drain();

    // messages in consecutive cycles with different masks, one of them empty
    @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 30, 16'h2001, 8'h0F);
    sched_trigger(m + 1, time_of(m + 1) + 30, 16'h2002, 8'hF0);
    sched_trigger(m + 2, time_of(m + 2) + 40, 16'h2003, 8'h81);
    sched_trigger(m + 3, time_of(m + 3) + 25, 16'h2004, 8'h00);
    sched_trigger(m + 4, time_of(m + 4) + 26, 16'h2005, 8'h3C);
    wait_sampled(m + 4);
    drain();

    // three windows of one channel from consecutive messages
    @(cycle_done);
    m = next_slot();
    for (int k = 0; k < 3; k++)
      sched_trigger(m + k, time_of(m) + 12, 16'h2100 + 16'(k), 8'h04);
    wait_sampled(m + 2);
    drain();

    // channel enable
    set_enable(8'h5A);
    settle();
    trigger_in(15, 16'h3001, 8'hFF);
    trigger_in(15, 16'h3002, 8'hA5);
    trigger_in(15, 16'h3003, 8'h18);
    drain();
    set_enable(8'hFF);
    settle();

    // one channel per message, in consecutive cycles
    @(cycle_done);
    m = next_slot();
    for (int k = 0; k < CHANNELS; k++)
      sched_trigger(m + k, time_of(m + k) + 50 + k, 16'h4000 + 16'(k), 8'(1 << k));
    wait_sampled(m + 7);
    drain();

    // every channel from two consecutive messages
    @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 20, 16'h5001, 8'hFF);
    sched_trigger(m + 1, time_of(m + 1) + 20, 16'h5002, 8'hFF);
    wait_sampled(m + 1);
    drain();
    check_counters();

    // sequence numbers across 0xFFFF: 65,533 late mask-0 triggers back to back from a sync,
    // then triggers with a mask around the carry, with and without idle cycles between them
    sync_now(48'h0000_00AB_0000);
    wait_cycles(4);
    stream_sent = 0;
    stream_left = 65533;
    while (stream_left > 0)
      @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 20, 16'h6001, 8'h01);
    sched_trigger(m + 3, time_of(m + 3) + 20, 16'h6002, 8'h02);
    sched_trigger(m + 4, time_of(m + 4) + 20, 16'h6003, 8'h04);
    sched_trigger(m + 9, time_of(m + 9) + 20, 16'h6004, 8'h08);
    sched_trigger(m + 10, time_of(m + 10) + 20, 16'h6005, 8'h10);
    sched_trigger(m + 11, time_of(m + 11) - 1, 16'h6006, 8'h40);
    sched_trigger(m + 15, time_of(m + 15) + 20, 16'h6007, 8'h20);
    wait_sampled(m + 15);
    stream_left = 12;
    while (stream_left > 0)
      @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 20, 16'h6008, 8'h40);
    sched_trigger(m + 1, time_of(m + 1) + 20, 16'h6009, 8'h80);
    wait_sampled(m + 1);
    drain();
    if (model.sequence_count != 32'h0001_0012)
      fail($sformatf("bench: sequence count %08h after the carry test", model.sequence_count));
    note($sformatf("sequence carry: counts since rst_n triggers %0d late %0d, CNT_* read modulo 2^16", model.count_triggers,
                   model.count_late));
    check_counters();

    // a sync clears the count again
    sync_now(48'h0000_00CD_0000);
    trigger_in(20, 16'h600A, 8'h01);
    drain();
    check_counters();
    check_status_idle();
  endtask

  // CNT_TRIGGERS read during traffic holds a value from at most 1 us before the read
  bit counter_reader_stop = 0;

  task automatic counter_reader();
    logic [31:0] value;
    longint age;
    int reads;
    reads = 0;
    while (!counter_reader_stop) begin
      repeat (random_range(60, 200))
        @(posedge hclk);
      ahb_read(ADDR_CNT_TRIGGERS, value);
      age = model.config_latency + 8;
      if (value[15:0] > 16'(trigger_count_history[trigger_count_history.size() - 1]) ||
          value[15:0] < 16'(trigger_count_history[trigger_count_history.size() - 1 - age]))
        fail($sformatf("CNT_TRIGGERS read %0d during traffic, expected %0d to %0d", value[15:0],
                       trigger_count_history[trigger_count_history.size() - 1 - age],
                       trigger_count_history[trigger_count_history.size() - 1]));
      reads++;
    end
    note($sformatf("%0d counter reads during traffic", reads));
  endtask

  task automatic test_random();
    logic [7:0] enable;
    bring_up();
    traffic_trigger_per_mille = 30;
    traffic_sync_per_mille = 2;
    fork
      counter_reader();
    join_none
    for (int phase = 0; phase < 12; phase++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (phase == 0 || random_range(0, 2) == 0)
          set_channel(ch, random_range(0, 1) ? random_range(0, 60) : random_range(60, 480),
                      random_range(0, 3) == 0 ? random_range(0, 8) : random_range(8, 260));
      end
      enable = 8'(random32()) | 8'(1 << random_range(0, 7));
      if (phase == 0 || random_range(0, 1) == 0)
        set_enable(phase == 0 ? 8'hFF : enable);
      if (phase == 0) begin
        settle();
        sync_now(random48());
        wait_sampled(reset_release_cycle + DELAY_SAMPLES + 8);
      end
      case (phase % 3)
        0: begin
          ready_mode = READY_HIGH;
        end
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 85;
        end
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 60;
        end
      endcase
      random_traffic(1200);
    end
    counter_reader_stop = 1;
    ready_mode = READY_HIGH;
    drain();
    check_counters();
    check_status_idle();
  endtask

  task automatic test_depth();
    int depths [CHANNELS];
    longint m;
    depths = '{0, 1, 5, 37, 100, 256, 511, 900};
    bring_up();
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, depths[ch], 16);
    settle();
    sync_now(48'h0000_0000_1000);
    wait_sampled(reset_release_cycle + 1000);
    trigger_in(10, 16'hD001, 8'hFF);
    drain();
    for (int ch = 0; ch < CHANNELS; ch++)
      note($sformatf("channel %0d depth %0d: first sample from pin cycle open - %0d", ch, depths[ch], depths[ch] + DELAY_LATENCY));

    // rotated depths, and two channels at one depth
    for (int ch = 0; ch < CHANNELS; ch++)
      ahb_write(ADDR_CH_BASE + 12'(8 * ch), 32'(depths[(ch + 3) % CHANNELS]));
    ahb_write(ADDR_CH_BASE + 12'(8 * 2), 32'(depths[0]));
    settle();
    trigger_in(7, 16'hD002, 8'hFF);
    drain();

    // the clamp at 1000 on a channel by itself
    ahb_write(ADDR_CH_BASE + 12'(8 * 7), 32'd1010);
    ahb_write(ADDR_CH_BASE + 12'(8 * 7 + 4), 32'd2);
    ahb_write(ADDR_CH_BASE + 12'(8 * 6), 32'd980);
    ahb_write(ADDR_CH_BASE + 12'(8 * 6 + 4), 32'd3);
    settle();
    expect_register(ADDR_CH_BASE + 12'(8 * 7), "CH_DEPTH 7 after writing 1010");
    trigger_in(9, 16'hD003, 8'h80);
    drain();
    trigger_in(9, 16'hD004, 8'h40);
    drain();
    depth_raised_while_open();
    check_counters();
    check_status_idle();
  endtask

  // CH_DEPTH written while windows of that channel are open or waiting applies to later windows
  // only, so records of windows that opened at depth 0 stay intact
  task automatic depth_raised_while_open();
    longint opened;
    set_all(0, 512);
    settle();
    wait_sampled(sync_cycles[sync_cycles.size() - 1] + DELAY_SAMPLES + 20);
    model.forbid_loss = 1;

    // all channels open, channel 1 raised to 1000 139 cycles after the opening
    trigger_in(10, 16'hD101, 8'hFF);
    opened = cyc + 10;
    wait_sampled(opened + 135);
    ahb_write(ADDR_CH_BASE + 12'h008, 32'd1000);
    drain(6000);
    note($sformatf("CH_DEPTH 1 written with 1000 %0d cycles after its window opened at depth 0",
                   model.history_earliest[model.history_earliest.size() - 1] - opened));
    ahb_write(ADDR_CH_BASE + 12'h008, 32'd0);
    settle();

    // channel 3 alone: its second window waits behind the first while the depth is raised
    trigger_in(10, 16'hD102, 8'h08);
    opened = cyc + 10;
    wait_sampled(opened + 100);
    trigger_in(10, 16'hD103, 8'h08);
    wait_sampled(opened + 200);
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd1000);
    drain(6000);
    model.forbid_loss = 0;
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd0);
    settle();
  endtask

  task automatic test_sync();
    longint m;
    longint s;
    logic [47:0] value;
    bring_up();
    set_all(20, 40);
    settle();
    sync_now(48'd1000);
    wait_cycles(60);

    // forward sync with one window open and one armed; a trigger after it on the old base is late
    trigger_in(10, 16'h5A01, 8'h01);
    trigger_in(300, 16'h5A02, 8'h01);
    wait_cycles(20);
    @(cycle_done);
    m = next_slot();
    value = time_of(m) + 48'd5000;
    sched_sync(m, value);
    sched_trigger(m + 1, time_of(m - 1) + 48'd20, 16'h5A03, 8'h01);
    sched_trigger(m + 2, value + 48'd2 + 48'd8, 16'h5A04, 8'h01);
    wait_sampled(m + 2);
    drain();

    // backward sync with an armed window; triggers just after it use the new base
    trigger_in(200, 16'h5B01, 8'h02);
    wait_cycles(20);
    @(cycle_done);
    m = next_slot();
    sched_sync(m, 48'd10);
    sched_trigger(m + 1, 48'd10 + 48'd1 + 48'd6, 16'h5B02, 8'h02);
    sched_trigger(m + 2, 48'd10 + 48'd2 + 48'd4, 16'h5B03, 8'h04);
    sched_trigger(m + 3, 48'd10 + 48'd3 + 48'd3, 16'h5B04, 8'h04);
    sched_trigger(m + 4, 48'd10 + 48'd4 + 48'd5, 16'h5B05, 8'h08);
    wait_sampled(m + 4);
    drain();

    // triggers in the two cycles before a sync: open by s + 3 and run, or are retired
    @(cycle_done);
    s = next_slot() + 2;
    sched_trigger(s - 2, time_of(s - 2) + 4, 16'h5C01, 8'h08);
    sched_trigger(s - 1, time_of(s - 1) + 4, 16'h5C02, 8'h10);
    sched_sync(s, time_of(s) + 48'd77);
    wait_sampled(s);
    drain();
    @(cycle_done);
    s = next_slot() + 2;
    sched_trigger(s - 2, time_of(s - 2) + 100, 16'h5C03, 8'h20);
    sched_trigger(s - 1, time_of(s - 1) + 5, 16'h5C04, 8'h20);
    sched_sync(s, time_of(s) - 48'd300);
    sched_trigger(s + 1, time_of(s + 1) + 4, 16'h5C05, 8'h01);
    sched_trigger(s + 2, time_of(s + 2) + 4, 16'h5C06, 8'h02);
    sched_trigger(s + 3, time_of(s + 3) + 5, 16'h5C07, 8'h20);
    wait_sampled(s + 3);
    drain();
    @(cycle_done);
    s = next_slot() + 1;
    value = time_of(s) + 48'd1000;
    sched_trigger(s - 1, value + 48'd6, 16'h5C08, 8'h40);
    sched_sync(s, value);
    wait_sampled(s);
    drain();

    // near the 48-bit wrap
    @(cycle_done);
    s = next_slot();
    value = 48'hFFFF_FFFF_FFFF - 48'd39;
    sched_sync(s, value);
    sched_trigger(s + 1, value + 48'd1 + 48'd60, 16'h5D01, 8'h01);
    sched_trigger(s + 2, 48'hFFFF_FFFF_FFFF, 16'h5D02, 8'h02);
    sched_trigger(s + 3, 48'h0000_0000_0000, 16'h5D03, 8'h04);
    sched_trigger(s + 37, 48'h0000_0000_0001, 16'h5D04, 8'h08);
    sched_trigger(s + 38, 48'h0000_0000_0002, 16'h5D05, 8'h10);
    sched_trigger(s + 39, 48'h0000_0000_0002, 16'h5D06, 8'h20);
    wait_sampled(s + 39);
    drain();

    // syncs in consecutive cycles, with windows over both marked samples
    @(cycle_done);
    s = next_slot();
    sched_sync(s, 48'h0000_1234_0000);
    sched_sync(s + 1, 48'h0000_4321_0000);
    sched_trigger(s + 2, 48'h0000_4321_0000 + 48'd1 + 48'd18, 16'h5E01, 8'hFF);
    wait_sampled(s + 2);
    drain();
    check_counters();
    check_status_idle();
  endtask

  task automatic test_late();
    longint m;
    int bits [9];
    logic [47:0] leads [8];
    logic [47:0] boundary;
    int gap;
    bring_up();
    set_all(10, 8);
    settle();
    sync_now(48'h0000_7000_0000);
    wait_cycles(40);

    // the late boundary and the sign of the 48-bit difference
    @(cycle_done);
    m = next_slot();
    sched_trigger(m, time_of(m) + 48'd3, 16'h6001, 8'h01);
    sched_trigger(m + 1, time_of(m + 1) + 48'd4, 16'h6002, 8'h01);
    sched_trigger(m + 2, time_of(m + 2), 16'h6003, 8'h01);
    sched_trigger(m + 3, time_of(m + 3) - 48'd1, 16'h6004, 8'h01);
    sched_trigger(m + 4, time_of(m + 4) - 48'd100000, 16'h6005, 8'h01);
    sched_trigger(m + 5, time_of(m + 5) + 48'h7FFF_FFFF_FFFF, 16'h6006, 8'h02);
    sched_trigger(m + 6, time_of(m + 6) + 48'h8000_0000_0000, 16'h6007, 8'h02);
    sched_trigger(m + 7, time_of(m + 7) + 48'hFFFF_FFFF_FFFF, 16'h6008, 8'h02);
    sched_trigger(m + 8, time_of(m + 8) + 48'd4, 16'h6009, 8'h80);
    wait_sampled(m + 8);
    drain();

    // every window of channel 2 in use
    @(cycle_done);
    m = next_slot();
    for (int k = 0; k <= windows; k++)
      sched_trigger(m + k, time_of(m + k) + 48'd100000 + 48'(k), 16'h6100 + 16'(k), 8'h04);
    wait_sampled(m + windows);
    trigger_in(20, 16'h6200, 8'h0C);
    trigger_in(30, 16'h6201, 8'h04);

    // channel 5 full of windows that open soon
    @(cycle_done);
    m = next_slot();
    for (int k = 0; k <= windows; k++)
      sched_trigger(m + k, time_of(m) + 48'd40, 16'h6300 + 16'(k), 8'h20);
    wait_sampled(m + windows);
    drain();

    // a sync retires them all; the channel takes a trigger right after it
    @(cycle_done);
    m = next_slot();
    sched_sync(m, 48'h0000_0000_2000);
    sched_trigger(m + 1, 48'h0000_0000_2000 + 48'd1 + 48'd10, 16'h6400, 8'h06);
    wait_sampled(m + 1);
    drain();
    check_counters();

    // late boundary at times 2^k - 1 and 2^k, so that the 48-bit difference borrows across
    // each 6-bit group; a sync sets the time one or nine cycles ahead of the first of the two
    bits = '{6, 12, 18, 24, 30, 36, 42, 47, 48};
    leads = '{48'd3, 48'd4, 48'd0, '1, 48'h7FFF_FFFF_FFFF, 48'h8000_0000_0000, -48'd100000, 48'd1000000};
    foreach (bits[b]) begin
      foreach (leads[l]) begin
        gap = ((b + l) % 2 == 0) ? 1 : 9;
        boundary = (bits[b] == 48) ? 48'd0 : 48'd1 << bits[b];
        @(cycle_done);
        m = next_slot();
        sched_sync(m, boundary - 48'd1 - 48'(gap));
        sched_trigger(m + gap, boundary - 48'd1 + leads[l], 16'h6500 + 16'(16 * b + l), 8'h01);
        sched_trigger(m + gap + 1, boundary + leads[l], 16'h6600 + 16'(16 * b + l), 8'h02);
        wait_sampled(m + gap + 1);
        wait_cycles(6);
      end
    end
    drain();
    check_counters();
    check_status_idle();
  endtask

  task automatic test_overlap();
    longint m;
    logic [47:0] value;
    bring_up();
    set_channel(0, 30, 60);
    set_channel(1, 10, 300);
    set_channel(3, 50, 20);
    for (int ch = 4; ch < CHANNELS; ch++)
      set_channel(ch, 5 * ch, 25 + 11 * ch);
    settle();
    sync_now(48'h0000_0ABC_0000);
    wait_cycles(80);

    // two windows on one sample, then two ten samples apart
    @(cycle_done);
    m = next_slot();
    value = time_of(m) + 48'd20;
    sched_trigger(m, value, 16'h7001, 8'h01);
    sched_trigger(m + 1, value, 16'h7002, 8'h01);
    wait_sampled(m + 1);
    drain();
    @(cycle_done);
    m = next_slot();
    value = time_of(m) + 48'd20;
    sched_trigger(m, value, 16'h7003, 8'h01);
    sched_trigger(m + 1, value + 48'd10, 16'h7004, 8'h01);
    wait_sampled(m + 1);
    drain();

    // long windows overlapping by most of their length
    trigger_in(10, 16'h7101, 8'h02);
    trigger_in(60, 16'h7102, 8'h02);
    drain();

    // every window of a channel on one sample
    @(cycle_done);
    m = next_slot();
    value = time_of(m) + 48'd30;
    for (int k = 0; k < windows; k++)
      sched_trigger(m + k, value, 16'h7200 + 16'(k), 8'h08);
    wait_sampled(m + windows - 1);
    drain();

    // all channels, overlapping pairs
    @(cycle_done);
    m = next_slot();
    value = time_of(m) + 48'd15;
    sched_trigger(m, value, 16'h7301, 8'hFF);
    sched_trigger(m + 1, value + 48'd5, 16'h7302, 8'hFF);
    sched_trigger(m + 2, value + 48'd5, 16'h7303, 8'hF0);
    wait_sampled(m + 2);
    drain();
    check_counters();
    check_status_idle();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int truncated_before;
    longint stall_start;
    bring_up();
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 100, 30 + 17 * ch);
    settle();
    sync_now(48'h0000_0000_5000);
    wait_cycles(120);

    // random rec_ready
    traffic_trigger_per_mille = 30;
    traffic_sync_per_mille = 0;
    traffic_late_percent = 0;
    traffic_far_percent = 0;
    traffic_long_percent = 10;
    traffic_max_blocks = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    random_traffic(1500);
    ready_percent = 92;
    random_traffic(1200);
    ready_percent = 20;
    random_traffic(1500);
    ready_mode = READY_HIGH;
    drain();

    // a stall long enough to fill the record buffer and age the samples behind it
    set_all(100, 200);
    settle();
    truncated_before = model.records_truncated;
    busy_seen_high = 0;
    ready_mode = READY_LOW;
    stall_start = cyc;
    trigger_in(10, 16'h8001, 8'hFF);
    wait_cycles(300);
    trigger_in(10, 16'h8002, 8'hFF);
    wait_sampled(stall_start + 1500);
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS free blocks and trig_busy with the buffer full", value, {7'd0, 1'b1, 1'b0, 7'd0, 16'd0}, 32'h01FF_0000);
    if (trig_busy !== 1'b1)
      fail("trig_busy is low with the record buffer full");
    wait_sampled(stall_start + 2600);
    ready_mode = READY_HIGH;
    drain(8000);
    if (model.records_truncated == truncated_before)
      fail("no record lost samples after a stall of 2600 cycles with the record buffer full");
    note($sformatf("stall: %0d truncated records, link age of first lost samples %0d to %0d cycles",
                   model.records_truncated - truncated_before, model.loss_age_min, model.loss_age_max));

    // trig_busy from the free-block threshold: one block held back is enough at 64, never at 0
    set_all(100, 4);
    ahb_write(ADDR_BUSY_CFG, 32'h03FF_0040);
    settle();
    ready_mode = READY_LOW;
    trigger_in(10, 16'h8101, 8'h01);
    wait_cycles(150);
    if (trig_busy !== 1'b1)
      fail("trig_busy is low with one block held and BUSY_CFG.blocks 64");
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS free blocks with one block held", value, {7'd0, 1'b1, 1'b0, 7'd63, 16'd0}, 32'h01FF_0000);
    ready_mode = READY_HIGH;
    drain();
    if (trig_busy !== 1'b0)
      fail("trig_busy is high with the record buffer empty and BUSY_CFG.blocks 64");
    ahb_write(ADDR_BUSY_CFG, 32'h03FF_0000);
    settle();
    ready_mode = READY_LOW;
    trigger_in(10, 16'h8102, 8'h01);
    busy_seen_high = 0;
    wait_cycles(150);
    if (busy_seen_high)
      fail("trig_busy rose with one block held and BUSY_CFG.blocks 0");
    ready_mode = READY_HIGH;
    drain();

    // trig_busy from the lag threshold, with the block threshold at 0
    set_all(100, 200);
    ahb_write(ADDR_BUSY_CFG, 32'h0014_0000);
    settle();
    ready_mode = READY_LOW;
    stall_start = cyc;
    trigger_in(10, 16'h8201, 8'hFF);
    wait_cycles(300);
    trigger_in(10, 16'h8202, 8'hFF);
    wait_sampled(stall_start + 1200);
    if (trig_busy !== 1'b1)
      fail("trig_busy is low with packers held 1000 cycles and BUSY_CFG.lag 20");
    ready_mode = READY_HIGH;
    drain(8000);
    if (trig_busy !== 1'b0)
      fail("trig_busy is high with the packers idle and BUSY_CFG.lag 20");
    ahb_write(ADDR_BUSY_CFG, BUSY_CFG_RESET);

    // a stall of 5,000 cycles with a sync during it that sets the time back by 4,500, so that by
    // timestamp the waiting windows look younger than the delay line; their overwritten samples
    // must come out lost, never as good data. Channels 0 to 3 fill the buffer part way through
    // their records, and channels 4 to 7 open one window before the sync and one after it.
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 100, ch < 4 ? 600 : 200);
    settle();
    ready_mode = READY_LOW;
    stall_start = cyc;
    trigger_in(10, 16'h8401, 8'h0F);
    wait_cycles(200);
    trigger_in(10, 16'h8402, 8'hF0);
    wait_sampled(stall_start + 1500);
    sync_now(time_of(next_slot()) - 48'd4500);
    wait_cycles(100);
    trigger_in(10, 16'h8403, 8'hF0);
    wait_sampled(stall_start + 5000);
    ready_mode = READY_HIGH;
    drain(12000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int k = 0; k < 2; k++) begin
        logic [15:0] tag;
        int length;
        tag = (ch < 4) ? 16'h8401 : 16'h8402 + 16'(k);
        length = (ch < 4) ? 600 : 200;
        if (ch < 4 && k == 1)
          continue;
        if (!first_lost_by_tag.exists({3'(ch), tag}))
          fail($sformatf("stall with a backward sync: no record of tag %04h on channel %0d", tag, ch));
        else if (first_lost_by_tag[{3'(ch), tag}] >= length)
          fail($sformatf("stall with a backward sync: record of tag %04h on channel %0d lost no sample after waiting through the stall",
                         tag, ch));
        else if (ch < 4 && first_lost_by_tag[{3'(ch), tag}] == 0)
          fail($sformatf("stall with a backward sync: record of tag %04h on channel %0d lost even the samples committed before the stall",
                         tag, ch));
        else
          note($sformatf("stall with a backward sync: channel %0d tag %04h first lost sample %0d of %0d", ch, tag,
                         first_lost_by_tag[{3'(ch), tag}], length));
      end
    end

    // framing and samples intact after it
    set_all(100, 40);
    settle();
    trigger_in(10, 16'h8003, 8'hFF);
    drain();
    check_counters();
    check_status_idle();
  endtask

  task automatic test_envelope();
    int length;
    int edge_depth;
    int truncated_before;
    logic [31:0] value;
    length = 512;
    edge_depth = DELAY_SAMPLES - DELAY_LATENCY - length - 2 * blocks_for(length) - ENVELOPE_C;
    bring_up();
    set_all(edge_depth, length);
    settle();
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS envelope flags at the edge", value, {16'd0, mirror_envelope(), 8'd0}, 32'h0000_FF00);
    sync_now(48'h0000_0100_0000);
    wait_sampled(reset_release_cycle + DELAY_SAMPLES + 20);

    // at the edge: nothing lost
    model.forbid_loss = 1;
    trigger_in(8, 16'hE001, 8'hFF);
    drain(4000);
    model.forbid_loss = 0;
    note($sformatf("envelope edge: depth %0d, length %0d, C %0d, %0d truncated records", edge_depth, length,
                   ENVELOPE_C, model.records_truncated));

    // one past the edge
    truncated_before = model.records_truncated;
    set_all(edge_depth + 1, length);
    settle();
    trigger_in(8, 16'hE002, 8'hFF);
    drain(4000);
    note($sformatf("one past the edge: depth %0d, %0d truncated records", edge_depth + 1,
                   model.records_truncated - truncated_before));

    // well past the edge: truncated records
    truncated_before = model.records_truncated;
    set_all(PAST_DEPTH, length);
    settle();
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS envelope flags past the edge", value, 32'h0000_FF00, 32'h0000_FF00);
    trigger_in(8, 16'hE003, 8'hFF);
    drain(4000);
    if (model.records_truncated == truncated_before)
      fail($sformatf("depth %0d with %0d-sample windows on all channels lost no sample", PAST_DEPTH, length));
    note($sformatf("past the edge: depth %0d, %0d truncated records, link age of first lost samples %0d to %0d",
                   PAST_DEPTH, model.records_truncated - truncated_before, model.loss_age_min, model.loss_age_max));

    // framing intact after truncated records, and the edge for short windows
    edge_depth = DELAY_SAMPLES - DELAY_LATENCY - 16 - 2 * blocks_for(16) - ENVELOPE_C;
    set_all(edge_depth, 16);
    settle();
    model.forbid_loss = 1;
    trigger_in(8, 16'hE004, 8'hFF);
    drain();
    note($sformatf("envelope edge: depth %0d, length 16, C %0d", edge_depth, ENVELOPE_C));

    // one window longer than the delay line and larger than the record buffer
    set_channel(2, 0, 4095);
    settle();
    trigger_in(8, 16'hE005, 8'h04);
    drain(6000);

    // windows of 1,024 samples and more on two channels, each packer alone at about a sample a cycle
    set_channel(0, 3, 1100);
    set_channel(1, 9, 2100);
    settle();
    trigger_in(8, 16'hE006, 8'h03);
    drain(6000);
    set_channel(0, 2, 2100);
    set_channel(1, 6, 1100);
    settle();
    trigger_in(8, 16'hE007, 8'h03);
    drain(6000);
    model.forbid_loss = 0;
    check_counters();

    // uneven windows at the workload's settings, 0 and 600 cycles into each period of 2,275
    set_all(256, 512);
    uneven_windows(1, 3);
    uneven_windows(0, 2);
    busy_source(42, 4);
    ahb_write(ADDR_BUSY_CFG, BUSY_CFG_RESET);
    settle();
    check_counters();
    check_status_idle();
  endtask

  // With hold set, BUSY_CFG.lag is half the envelope's margin and the source holds each trigger
  // while trig_busy is high; without it, the lag threshold is 1023 and the triggers go out on time.
  task automatic uneven_windows(bit hold, int periods);
    int lag;
    longint start;
    longint planned;
    longint sent;
    longint rise;
    longint opened;
    longint lost_before;
    longint damaged_before;
    longint bound;
    int unjustified;
    int held_total;
    lag = (DELAY_SAMPLES - 256 - DELAY_LATENCY - 512 - 2 * blocks_for(512) - ENVELOPE_C) / 2;
    ahb_write(ADDR_BUSY_CFG, {6'd0, hold ? 10'(lag) : 10'h3FF, 9'd0, 7'd0});
    settle();
    drain();
    lost_before = model.samples_lost;
    damaged_before = model.samples_damaged;
    model.forbid_loss = hold;
    busy_trace = !hold;
    busy_cycles.delete();
    busy_bound.delete();
    held_total = 0;
    start = cyc + 16;
    for (int k = 0; k < 2 * periods; k++) begin
      planned = start + longint'(k / 2) * 2275 + ((k % 2) ? 600 : 0) - 8;
      rise = 0;
      while (sampled_cycle < planned - 1) begin
        @(cycle_done);
        if (trig_busy === 1'b1 && rise == 0)
          rise = cyc;
      end
      if (hold && k % 2 == 1) begin
        if (trig_busy !== 1'b1)
          fail($sformatf("uneven windows, lag %0d: trig_busy is low when the trigger of the window at 600 is due", lag));
        else
          note($sformatf("uneven windows, lag %0d: trig_busy rose %0d cycles after the window at 0 opened", lag, rise - opened));
      end
      while (hold && trig_busy === 1'b1)
        @(cycle_done);
      sent = next_slot();
      held_total += int'(sent - planned);
      trigger_in(8, 16'hE100 + 16'(k), 8'hFF);
      opened = sent + 8;
    end
    drain(4000);
    if (hold) begin
      if (model.samples_lost != lost_before || model.samples_damaged != damaged_before)
        fail($sformatf("uneven windows with the source holding back: %0d samples lost", model.samples_lost - lost_before));
      note($sformatf("uneven windows, lag %0d, source holding back: no sample lost, triggers held %0d cycles in all", lag, held_total));
    end else begin
      if (model.samples_lost == lost_before)
        fail("uneven windows without holding back lost no sample");
      note($sformatf("uneven windows, lag 1023, triggers on time: %0d samples lost in %0d records, trig_busy high in %0d cycles",
                     model.samples_lost - lost_before, 2 * periods * CHANNELS, busy_cycles.size()));

      // a few cycles of slack cover the lag register and the busy pipeline
      unjustified = 0;
      foreach (busy_cycles[k]) begin
        bound = busy_bound.exists(busy_cycles[k]) ? busy_bound[busy_cycles[k]] : 0;
        if (bound < 1000) begin
          if (unjustified == 0)
            fail($sformatf("uneven windows: trig_busy high in cycle %0d with BUSY_CFG.lag 1023, while no packer trails its output position by more than %0d samples",
                           busy_cycles[k], bound));
          unjustified++;
        end
      end
      if (busy_cycles.size() > 0)
        note($sformatf("uneven windows, lag 1023: trig_busy high from cycle %0d, %0d cycles of it with every packer at most 999 samples behind",
                       busy_cycles[0], unjustified));
    end
    busy_trace = 0;
    model.forbid_loss = 0;
  endtask

  // A source that triggers all channels only while trig_busy is low and at least 64 cycles after
  // its previous trigger, with BUSY_CFG.lag at half the envelope's margin. Every record must be
  // intact, and trig_busy must be high when the second trigger would be due.
  task automatic busy_source(int depth, int triggers);
    int lag;
    longint previous;
    longint sent;
    lag = (DELAY_SAMPLES - depth - DELAY_LATENCY - 512 - 2 * blocks_for(512) - ENVELOPE_C) / 2;
    set_all(depth, 512);
    ahb_write(ADDR_BUSY_CFG, {6'd0, 10'(lag), 9'd0, 7'd16});
    settle();
    drain();
    model.forbid_loss = 1;
    previous = 0;
    for (int k = 0; k < triggers; k++) begin
      while (k > 0 && next_slot() < previous + 64)
        @(cycle_done);
      if (k == 1 && trig_busy !== 1'b1)
        fail($sformatf("source on trig_busy, depth %0d, lag %0d: trig_busy is low 64 cycles after the first trigger", depth, lag));
      while (trig_busy === 1'b1)
        @(cycle_done);
      sent = next_slot();
      trigger_in(4, 16'hE200 + 16'(k), 8'hFF);
      if (k > 0)
        note($sformatf("source on trig_busy, depth %0d, lag %0d: trigger %0d sent %0d cycles after the one before",
                       depth, lag, k + 1, sent - previous));
      previous = sent;
    end
    drain(8000);
    model.forbid_loss = 0;
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] unmapped [10];
    longint write_a;
    longint write_b;
    longint clear_cycle;
    int first_a;
    int first_b;
    bring_up();

    // reset values
    expect_register(ADDR_ID, "ID");
    expect_register(ADDR_CTRL, "CTRL");
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(ADDR_CH_BASE + 12'(8 * ch), "CH_DEPTH");
      expect_register(ADDR_CH_BASE + 12'(8 * ch + 4), "CH_LENGTH");
    end
    check_counters();
    check_status_idle();

    // every register, all bits
    ahb_write(ADDR_CTRL, 32'hFFFF_FF3C);
    ahb_write(ADDR_BUSY_CFG, 32'hFFFF_FFC0);
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG written all ones");
    ahb_write(ADDR_BUSY_CFG, 32'h0155_0021);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ahb_write(ADDR_CH_BASE + 12'(8 * ch), 32'h0000_0100 + 32'(37 * ch));
      ahb_write(ADDR_CH_BASE + 12'(8 * ch + 4), 32'hFFFF_F000 | 32'(ch * 411));
    end
    expect_register(ADDR_CTRL, "CTRL");
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(ADDR_CH_BASE + 12'(8 * ch), "CH_DEPTH");
      expect_register(ADDR_CH_BASE + 12'(8 * ch + 4), "CH_LENGTH");
    end

    // byte and halfword writes
    ahb_write(ADDR_CTRL + 12'd0, 32'h0000_00C3, 3'd0);
    ahb_write(ADDR_CTRL + 12'd1, 32'h0000_5500, 3'd0);
    expect_register(ADDR_CTRL, "CTRL after byte writes");
    ahb_write(ADDR_BUSY_CFG + 12'd2, 32'h0155_0000, 3'd1);
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG after a high halfword write");
    ahb_write(ADDR_BUSY_CFG + 12'd0, 32'h0000_0030, 3'd1);
    ahb_write(ADDR_BUSY_CFG + 12'd3, 32'h0200_0000, 3'd0);
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG after halfword and byte writes");
    ahb_write(ADDR_CH_BASE + 12'h00C, 32'h0000_0A00, 3'd0);
    ahb_write(ADDR_CH_BASE + 12'h00D, 32'h0000_0B00, 3'd0);
    expect_register(ADDR_CH_BASE + 12'h00C, "CH_LENGTH 1 after byte writes");
    ahb_write(ADDR_CH_BASE + 12'h00E, 32'h1234_0000, 3'd1);
    expect_register(ADDR_CH_BASE + 12'h00C, "CH_LENGTH 1 after an upper halfword write");
    ahb_write(ADDR_CH_BASE + 12'h010, 32'h0000_0055, 3'd0);
    ahb_write(ADDR_CH_BASE + 12'h011, 32'h0000_0200, 3'd0);
    expect_register(ADDR_CH_BASE + 12'h010, "CH_DEPTH 2 after byte writes");
    ahb_read(ADDR_CTRL, value);
    ahb_ops.push_back(op_read(ADDR_ID + 12'd3, 3'd0));
    ahb_ops.push_back(op_read(ADDR_ID + 12'd2, 3'd1));
    ahb_run();
    expect_value("ID byte 3", ahb_read_data[0], ID_VALUE, 32'hFF00_0000);
    expect_value("ID upper halfword", ahb_read_data[1], ID_VALUE, 32'hFFFF_0000);

    // depth clamp at 1000
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd1000);
    expect_register(ADDR_CH_BASE + 12'h018, "CH_DEPTH 3 written 1000");
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd1001);
    expect_register(ADDR_CH_BASE + 12'h018, "CH_DEPTH 3 written 1001");
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd999);
    expect_register(ADDR_CH_BASE + 12'h018, "CH_DEPTH 3 written 999");
    ahb_write(ADDR_CH_BASE + 12'h018, 32'd1023);
    expect_register(ADDR_CH_BASE + 12'h018, "CH_DEPTH 3 written 1023");
    ahb_write(ADDR_CH_BASE + 12'h018, 32'h0000_00FF);
    ahb_write(ADDR_CH_BASE + 12'h019, 32'h0000_0300, 3'd0);
    expect_register(ADDR_CH_BASE + 12'h018, "CH_DEPTH 3 after a byte write to 0x3FF");

    // back to back, no IDLE between, a read right behind a write to the same register
    ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h024, 32'd123));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h024));
    ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h020, 32'd77));
    ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h024, 32'd321));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h020));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h024));
    ahb_ops.push_back(op_read(ADDR_ID));
    ahb_ops.push_back(op_read(ADDR_PARAMS));
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_00F0));
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_run();
    expect_value("CH_LENGTH 4 read right after its write", ahb_read_data[1], 32'd123);
    expect_value("CH_DEPTH 4 back to back", ahb_read_data[4], 32'd77);
    expect_value("CH_LENGTH 4 back to back", ahb_read_data[5], 32'd321);
    expect_value("ID back to back", ahb_read_data[6], ID_VALUE);
    expect_value("PARAMS back to back", ahb_read_data[7], mirror_word(ADDR_PARAMS));
    expect_value("CTRL read right after its write", ahb_read_data[9], 32'h0000_00F0);

    // IDLE transfers, deselected transfers and hready low are not taken
    ahb_ops.push_back(op_idle(ADDR_CTRL));
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_ops.push_back(op_idle(ADDR_CTRL));
    ahb_ops.push_back(op_idle(ADDR_BUSY_CFG));
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_0011));
    ahb_ops.push_back(op_idle(ADDR_CTRL));
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_run();
    expect_value("CTRL around IDLE transfers", ahb_read_data[1], 32'h0000_00F0);
    expect_value("CTRL written between IDLE transfers", ahb_read_data[6], 32'h0000_0011);
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_0022));
    ahb_ops[0].sel = 1'b0;
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_0033));
    ahb_ops[1].ready = 1'b0;
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_run();
    expect_value("CTRL after a deselected write and one with hready low", ahb_read_data[2], 32'h0000_0011);
    ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_0044));
    ahb_ops[0].trans = 2'b01;
    ahb_ops.push_back(op_read(ADDR_CTRL));
    ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h030, 32'd11));
    ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h034, 32'd22));
    ahb_ops[3].trans = 2'b11;
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h030));
    ahb_ops.push_back(op_read(ADDR_CH_BASE + 12'h034));
    ahb_ops[5].trans = 2'b11;
    ahb_run();
    expect_value("CTRL after a BUSY transfer", ahb_read_data[1], 32'h0000_0011);
    expect_value("CH_DEPTH 6 from a NONSEQ write", ahb_read_data[4], 32'd11);
    expect_value("CH_LENGTH 6 from a SEQ write", ahb_read_data[5], 32'd22);

    // unmapped and read-only addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_read(unmapped[k], value);
      expect_value($sformatf("unmapped %03h", unmapped[k]), value, 32'd0);
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_PARAMS, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++)
      ahb_write(ADDR_CNT_TRIGGERS + 12'(4 * k), 32'h0000_1234);
    expect_register(ADDR_ID, "ID after a write");
    expect_register(ADDR_PARAMS, "PARAMS after a write");
    expect_register(ADDR_CTRL, "CTRL");
    expect_register(ADDR_BUSY_CFG, "BUSY_CFG");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_register(ADDR_CH_BASE + 12'(8 * ch), "CH_DEPTH");
      expect_register(ADDR_CH_BASE + 12'(8 * ch + 4), "CH_LENGTH");
    end

    // envelope flags at their boundaries, and the header flag
    set_channel(0, 440, 512);
    set_channel(1, 441, 512);
    set_channel(2, 0, 1000);
    set_channel(3, 1000, 0);
    set_channel(4, 984, 0);
    set_channel(5, 968, 16);
    set_channel(6, 969, 15);
    set_channel(7, 20, 10);
    set_enable(8'hFF);
    ahb_write(ADDR_BUSY_CFG, BUSY_CFG_RESET);
    settle();
    ahb_read(ADDR_STATUS, value);
    expect_value("STATUS envelope flags", value, {16'd0, 8'b0010_1110, 8'd0}, 32'h0000_FF00);
    sync_now(48'h0000_0000_9000);
    wait_sampled(reset_release_cycle + DELAY_SAMPLES + 20);
    trigger_in(10, 16'hA001, 8'hF8);
    drain();

    // STATUS bit 2 from a write until its value is in force, and two writes crossing in order
    set_all(0, 2);
    set_enable(8'h00);
    settle();
    write_a = 0;
    write_b = 0;
    clear_cycle = 0;
    fork
      probe_run(150);
      begin
        wait_cycles(12);
        ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_000F));
        ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_00FF));
        ahb_ops.push_back(op_read(ADDR_STATUS));
        ahb_run();
        write_a = ahb_data_cycle[0];
        write_b = ahb_data_cycle[1];
        expect_value("STATUS bit 2 right after a write", ahb_read_data[2], 32'h4, 32'h4);
        for (int k = 0; k < 80 && clear_cycle == 0; k++) begin
          ahb_read(ADDR_STATUS, value);
          if (!value[2])
            clear_cycle = ahb_data_cycle[0];
        end
        if (clear_cycle == 0)
          fail("STATUS bit 2 still high 1.6 us after a write");
      end
    join
    probe_collect("two writes crossing");
    first_a = probe_first[0];
    first_b = probe_first[4];
    for (int ch = 0; ch < 4; ch++)
      if (probe_first[ch] != first_a)
        fail($sformatf("two writes crossing: channels 0 and %0d took the first value from probe triggers %0d and %0d", ch, first_a, probe_first[ch]));
    for (int ch = 4; ch < CHANNELS; ch++)
      if (probe_first[ch] != first_b)
        fail($sformatf("two writes crossing: channels 4 and %0d took the second value from probe triggers %0d and %0d", ch, first_b, probe_first[ch]));
    if (first_a < 0 || first_b < 0)
      fail("two writes crossing: a value never came into force");
    else begin
      note($sformatf("first value in force at cycle %0d (written %0d), second at %0d (written %0d), STATUS bit 2 clear at %0d",
                     probe_cycles[first_a], write_a, probe_cycles[first_b], write_b, clear_cycle));
      if (first_a >= first_b)
        fail("two writes crossing: the earlier value was never in force before the later one");
      if (probe_cycles[first_a] < write_a - 1)
        fail("two writes crossing: the first value was in force before its write");
      if (probe_cycles[first_b] > write_b + model.config_latency)
        fail("two writes crossing: the second value came into force more than 1 us after its write");
      if (clear_cycle != 0 && probe_cycles[first_b] > clear_cycle)
        fail("STATUS bit 2 fell before the written value was in force");
    end
    check_counters();
    check_status_idle();
  endtask

  task automatic test_reset_cdc();
    logic [31:0] value;
    logic [31:0] counter_before;
    longint write_cycle;
    longint release_cycle;
    int first_low;
    int first_high;
    int transfer_cycles;
    int sweep_last;
    bring_up();
    set_all(20, 30);
    settle();
    sync_now(random48());
    wait_cycles(40);
    traffic_trigger_per_mille = 30;
    traffic_sync_per_mille = 1;
    traffic_max_blocks = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // rst_n alone in mid-traffic
    fork
      random_traffic(600);
      begin
        wait_cycles(random_range(400, 560));
        traffic_stop = 1;
        fork
          clk_reset_pulse();
          expect_stale_in_clk_reset("rst_n alone in mid-traffic");
        join
      end
    join
    traffic_stop = 0;
    wait_accepting();
    for (int k = 0; k < 2; k++)
      trigger_in(10, 16'hC100 + 16'(k), 8'hFF);
    sync_now(random48());
    wait_cycles(30);
    random_traffic(500);
    drain();

    // hresetn alone in mid-traffic, with counters kept; triggers stop 1 us before it so that
    // the counters read in its first cycle are settled, while long records keep the link busy
    set_all(20, 300);
    settle();
    fork
      random_traffic(400);
      begin
        wait_cycles(random_range(250, 300));
        traffic_stop = 1;
        wait_cycles(random_range(90, 120));
        repeat (random_range(0, 3))
          @(posedge hclk);
        hreset_pulse(4);
        ahb_ops.push_back(op_read(ADDR_CNT_TRIGGERS));
        ahb_ops.push_back(op_read(ADDR_CTRL));
        ahb_ops.push_back(op_write(ADDR_CH_BASE + 12'h004, 32'd30));
        ahb_run(1);
        if (ahb_read_data[0][15:0] != 16'(model.count_triggers) && ahb_read_data[0] != 32'd0)
          fail($sformatf("CNT_TRIGGERS read %08h in the first hclk cycle after hresetn, expected %04h or 0",
                         ahb_read_data[0], 16'(model.count_triggers)));
        expect_value("CTRL after hresetn alone", ahb_read_data[1], CTRL_RESET);
        traffic_stop = 0;
      end
    join
    drain();
    check_counters();

    // both resets together
    set_all(20, 30);
    settle();
    fork
      random_traffic(500);
      begin
        wait_cycles(random_range(300, 450));
        traffic_stop = 1;
        fork
          clk_reset_pulse();
          hreset_pulse(4);
        join
      end
    join
    traffic_stop = 0;
    wait_accepting();
    set_all(15, 25);
    settle();
    sync_now(random48());
    wait_cycles(40);
    random_traffic(400);
    drain();
    check_counters();

    // hresetn over each cycle of a configuration transfer: only old, new or reset value in force.
    // The transfer is timed first by STATUS bit 2 in back-to-back reads. Step j asserts hresetn
    // from the (j + 2)th hclk cycle after the write's data phase, and the steps run from the
    // first cycle to three cycles past the last read that still showed bit 2.
    ready_mode = READY_HIGH;
    set_all(0, 0);
    sync_now(48'h0000_0033_0000);
    drain();
    transfer_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      set_enable(8'h00);
      settle();
      repeat (k)
        @(posedge hclk);
      ahb_acquire();
      ahb_ops.push_back(op_write(ADDR_CTRL, 32'h0000_000F));
      for (int r = 0; r < 24; r++)
        ahb_ops.push_back(op_read(ADDR_STATUS));
      ahb_run(0, 1);
      for (int r = 1; r <= 24 && ahb_read_data[r][2]; r++)
        if (r > transfer_cycles)
          transfer_cycles = r;
    end
    sweep_last = (transfer_cycles + 1 > 10) ? transfer_cycles + 1 : 10;
    note($sformatf("configuration transfer: STATUS bit 2 seen in up to %0d back-to-back reads after the write; hresetn sweep over hclk cycles 1 to %0d after its data phase",
                   transfer_cycles, sweep_last + 2));
    for (int j = -1; j <= sweep_last; j++) begin
      set_enable(8'h00);
      settle();
      write_cycle = 0;
      release_cycle = 0;
      fork
        probe_run(PROBE_LEAD - 40);
        begin
          wait_cycles(8);
          ahb_write(ADDR_CTRL, 32'h0000_000F);
          write_cycle = ahb_data_cycle[0];
          repeat (j + 1)
            @(posedge hclk);
          #1;
          hreset_assert();
          repeat (4)
            @(posedge hclk);
          #1;
          hresetn = 1'b1;
          release_cycle = cyc;
        end
      join
      probe_collect($sformatf("hresetn from hclk cycle %0d after a CTRL write", j + 2));
      first_low = probe_first[0];
      first_high = probe_first[4];
      for (int ch = 1; ch < 4; ch++)
        if (probe_first[ch] != first_low)
          fail($sformatf("hresetn from hclk cycle %0d after a write: channels 0 and %0d enabled from probe triggers %0d and %0d (mixed value)",
                         j + 2, ch, first_low, probe_first[ch]));
      for (int ch = 5; ch < CHANNELS; ch++)
        if (probe_first[ch] != first_high)
          fail($sformatf("hresetn from hclk cycle %0d after a write: channels 4 and %0d enabled from probe triggers %0d and %0d (mixed value)",
                         j + 2, ch, first_high, probe_first[ch]));
      if (first_high < 0)
        fail($sformatf("hresetn from hclk cycle %0d after a write: the reset value of CTRL never came into force", j + 2));
      else begin
        if (first_low > first_high)
          fail($sformatf("hresetn from hclk cycle %0d after a write: channels 4 to 7 enabled before channels 0 to 3", j + 2));
        if (first_low >= 0 && probe_cycles[first_low] < write_cycle - 1)
          fail($sformatf("hresetn from hclk cycle %0d after a write: the new value was in force before its write", j + 2));
        if (probe_cycles[first_high] > release_cycle + model.config_latency)
          fail($sformatf("hresetn from hclk cycle %0d after a write: reset value in force %0d cycles after hresetn rose", j + 2,
                         probe_cycles[first_high] - release_cycle));
        if (real'(j + 1) * hclk_period_ns + 1.0 < hclk_period_ns + 2.0 * period_ns && first_low != first_high)
          fail($sformatf("hresetn from hclk cycle %0d after a write: the written value came into force, though hresetn was asserted %.2f ns after its data phase, within one hclk and two clk cycles",
                         j + 2, real'(j + 1) * hclk_period_ns + 1.0));
        note($sformatf("hresetn from hclk cycle %0d after the write: new value %s, reset value in force %0d cycles after release",
                       j + 2, first_low == first_high ? "skipped" : "taken", probe_cycles[first_high] - release_cycle));
      end
    end
    check_counters();

    // rst_n over each cycle of a configuration transfer: the clk domain comes back with the new value
    set_all(5, 12);
    settle();
    sync_now(48'h0000_0055_0000);
    for (int j = 0; j <= 14; j++) begin
      trigger_in(8, 16'hC300 + 16'(j), 8'h01);
      wait_cycles(10);
      counter_before = model.count_triggers;
      ahb_write(ADDR_CH_BASE + 12'h004, (j % 2) ? 32'd21 : 32'd10);
      write_cycle = ahb_data_cycle[0];
      wait_sampled(write_cycle + j);
      fork
        clk_reset_pulse();
        expect_stale_in_clk_reset($sformatf("rst_n %0d cycles after a write", j));
      join
      ahb_read(ADDR_CNT_TRIGGERS, value);
      if (value[15:0] != counter_before[15:0] && value[15:0] != 16'd0)
        fail($sformatf("CNT_TRIGGERS read %04h during and after rst_n, expected %04h or 0", value[15:0], counter_before[15:0]));
      wait_accepting();
      sync_now(48'h0000_0055_0000 + 48'(j));
      wait_cycles(12);
      trigger_in(8, 16'hC400 + 16'(j), 8'h01);
      drain();
    end
    check_counters();
    check_status_idle();
  endtask

  task automatic test_workload();
    longint first_open;
    longint interval_end;
    longint open_total;
    longint least;
    int least_channel;
    longint lost;
    string text;
    bring_up();
    set_all(256, 512);
    settle();
    ready_mode = READY_HIGH;
    sync_now(48'h0000_0000_0000);
    wait_sampled(reset_release_cycle + DELAY_SAMPLES + 20);
    first_open = 0;
    for (int k = 0; k < WORKLOAD_WINDOWS; k++) begin
      trigger_in(8, 16'hF000 + 16'(k), 8'hFF);
      if (k == 0)
        first_open = cyc + 8;
      wait_sampled(first_open + longint'(k + 1) * WORKLOAD_PERIOD - 9);
    end
    interval_end = first_open + longint'(WORKLOAD_WINDOWS) * WORKLOAD_PERIOD;
    drain(4000);

    // share of cycles each channel was gated open over the measured interval
    least = interval_end - first_open;
    least_channel = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      longint covered_until;
      open_total = 0;
      covered_until = first_open;
      foreach (model.open_cycles[ch][k]) begin
        longint start;
        longint stop;
        start = model.open_cycles[ch][k];
        stop = start + model.open_lengths[ch][k];
        if (start < covered_until)
          start = covered_until;
        if (stop > interval_end)
          stop = interval_end;
        if (stop > start) begin
          open_total += stop - start;
          covered_until = stop;
        end
      end
      if (open_total < least) begin
        least = open_total;
        least_channel = ch;
      end
    end
    lost = model.samples_lost + model.samples_damaged + 512 * longint'(model.missing_records(text));
    $display("FIGURE open_pct %0d.%0d", (least * 100) / (interval_end - first_open),
             ((least * 1000) / (interval_end - first_open)) % 10);
    $display("FIGURE lost_samples %0d", lost);
    $display("FIGURE cycles %0d", interval_end - first_open);
    $display("FIGURE workload_from_ns %0d", longint'(real'(first_open) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(real'(interval_end) * period_ns));
    note($sformatf("workload: %0d records, %0d words over the link, channel %0d open %0d of %0d cycles",
                   model.records_checked, words_total, least_channel, least, interval_end - first_open));
    if (lost != 0)
      fail($sformatf("workload lost %0d samples", lost));
    if (least * 100 < 45 * (interval_end - first_open))
      fail("workload kept a channel open less than 45% of the cycles");
    check_counters();
    check_status_idle();
  endtask

  // Run control: each test is its own process

  bit run_started = 0;
  bit test_done = 0;

  initial begin : run_resets
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin : run_triggers
    wait (run_started);
    if (test_name == "triggers") begin
      test_triggers();
      test_done = 1;
    end
  end

  initial begin : run_random
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin : run_depth
    wait (run_started);
    if (test_name == "depth") begin
      test_depth();
      test_done = 1;
    end
  end

  initial begin : run_sync
    wait (run_started);
    if (test_name == "sync") begin
      test_sync();
      test_done = 1;
    end
  end

  initial begin : run_late
    wait (run_started);
    if (test_name == "late") begin
      test_late();
      test_done = 1;
    end
  end

  initial begin : run_overlap
    wait (run_started);
    if (test_name == "overlap") begin
      test_overlap();
      test_done = 1;
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin : run_envelope
    wait (run_started);
    if (test_name == "envelope") begin
      test_envelope();
      test_done = 1;
    end
  end

  initial begin : run_ahb
    wait (run_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin : run_reset_cdc
    wait (run_started);
    if (test_name == "reset_cdc") begin
      test_reset_cdc();
      test_done = 1;
    end
  end

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_unknown
    wait (run_started);
    if (!(test_name inside {"resets", "triggers", "random", "depth", "sync", "late", "overlap", "backpressure",
                            "envelope", "ahb", "reset_cdc", "workload"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end


  initial begin
    logic [31:0] crc;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h0100_0193};
    for (int k = 0; k < 8; k++)
      void'(random32());
    case (test_name)
      "random":       begin hclk_period_ns = 19.87; hclk_offset_ns = 5.9; watchdog_cycles = 30000; end
      "ahb":          begin hclk_period_ns = 20.13; hclk_offset_ns = 1.7; watchdog_cycles = 30000; end
      "reset_cdc":    begin hclk_period_ns = 20.13; hclk_offset_ns = 8.2; watchdog_cycles = 40000; end
      "backpressure": begin hclk_period_ns = 19.91; hclk_offset_ns = 4.4; watchdog_cycles = 40000; end
      "triggers":     begin hclk_period_ns = 20.0;  hclk_offset_ns = 3.3 + real'(seed % 7); watchdog_cycles = 90000; end
      "envelope":     begin hclk_period_ns = 20.0;  hclk_offset_ns = 3.3 + real'(seed % 7); watchdog_cycles = 60000; end
      "workload":     begin hclk_period_ns = 20.0;  hclk_offset_ns = 3.3; watchdog_cycles = 45000; end
      default:        begin hclk_period_ns = 20.0;  hclk_offset_ns = 3.3 + real'(seed % 7); watchdog_cycles = 30000; end
    endcase
    mirror_reset();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      assembling[ch] = 0;
      next_block[ch] = 0;
      record_blocks[ch] = 1;
    end
    for (int k = 0; k < 32; k++)
      block_halfwords[k] = '0;
    for (int k = 0; k < BLOCK_WORDS; k++)
      block_cycles[k] = 0;
    model = new(4, period_ns);
    crc = crc32_string("123456789");
    if (crc != CRC_CHECK_VALUE)
      fail($sformatf("model CRC of 123456789 is %08h", crc));
    $display("NOTE test %s seed %0d clk %0.3f ns hclk %0.3f ns offset %0.1f ns", test_name, seed, period_ns,
             hclk_period_ns, hclk_offset_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = ~hclk;
        end
      end
      cycle_loop();
      begin
        #(period_ns * real'(watchdog_cycles));
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    run_started = 1;
    wait (test_done);
    while (model.notes.size() > 0) begin
      note(model.notes[0]);
      model.notes.delete(0);
    end
    $display("NOTE counts since the last rst_n: triggers %0d syncs %0d unsynced %0d late %0d no window %0d retired %0d records %0d truncated %0d",
             model.count_triggers, model.count_syncs, model.count_unsynced, model.count_late, model.count_no_window,
             model.count_retired, model.count_records, model.count_truncated);
    $display("NOTE %0d cycles, %0d records checked (%0d truncated), %0d blocks, %0d records cut by rst_n",
             cyc, model.records_checked, model.records_truncated, blocks_received, records_cut);
    if (model.records_truncated > 0)
      $display("NOTE link age of first lost samples %0d to %0d cycles (lower bound %0d)", model.loss_age_min,
               model.loss_age_max, LOSS_AGE_MIN);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
