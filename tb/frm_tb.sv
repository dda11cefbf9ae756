// ============================================================================
// frm_tb.sv
// Self-checking top-level testbench of frm_top
// ============================================================================

`timescale 1ns/1ps

module frm_tb;

  import frm_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         DS3_INTERVAL       = 16625.0 / 699.0;
  localparam real         E3_INTERVAL        = 16625.0 / 537.0;
  localparam int          AXI_PATIENCE       = 4000;
  localparam longint      PATTERN_BOUND_BITS = 1_060_000;
  localparam logic [31:0] ID_VALUE           = 32'h4652_4D01;
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONTROL        = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_BIST_RESULT    = 16'h000C;
  localparam logic [13:0] BIST_ALL_PASS      = 14'h3FFF;

  // The partition march alone takes 2,560 cycles
  localparam int          BIST_MIN_CYCLES    = 2500;
  localparam int          BIST_MAX_CYCLES    = 3300;

  // A disabled channel stops at once, but its last words may still wait
  // in the interleaver for a while
  localparam int          DISABLE_LATENCY    = 600;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period;
  real  thru_period;
  logic core_clk;
  logic thru_clk;

  initial begin
    core_period = 7.5188;
    thru_period = 12.8601;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Asynchronous to the core, from a random phase
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    thru_clk = 1'b0;
    #(thru_period * real'((seed * 7919) % 1000) / 1000.0);
    forever begin
      #(thru_period / 2.0);
      thru_clk = ~thru_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n;
  logic        thru_rst_n;
  logic [3:0]  ing_valid;
  logic [15:0] ing_chan;
  logic [31:0] ing_data;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        add_valid;
  logic [5:0]  add_chan;
  logic [31:0] add_data;
  logic        add_sof;
  logic        add_ready;
  logic        add_credit;
  logic        add_accept;
  logic        add_frame;
  logic [71:0] thru_in_data;
  logic [71:0] thru_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [61:0] scan_in;
  logic [61:0] scan_out;

  frm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .thru_clk      (thru_clk),
    .thru_rst_n    (thru_rst_n),
    .ing_valid     (ing_valid),
    .ing_chan      (ing_chan),
    .ing_data      (ing_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .add_valid     (add_valid),
    .add_chan      (add_chan),
    .add_data      (add_data),
    .add_sof       (add_sof),
    .add_ready     (add_ready),
    .add_credit    (add_credit),
    .add_accept    (add_accept),
    .add_frame     (add_frame),
    .thru_in_data  (thru_in_data),
    .thru_out_data (thru_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test;
  int           seed;
  random_source random;
  channel_model channel [ALL_CHANNELS];
  add_mux       mux;
  int           errors;
  longint       cycle;

  // Configuration as written, and the cycle of the last write
  logic [11:0]  config_word [ALL_CHANNELS];
  longint       config_time [ALL_CHANNELS];

  // Ingress feed per channel, and idle cycles per lane
  bit           feeding [ALL_CHANNELS];
  int           lane_idle [PARTS];
  real          interval [ALL_CHANNELS];
  real          due [ALL_CHANNELS];
  longint       last_sent [ALL_CHANNELS];
  int           early [ALL_CHANNELS];
  bit           violating [ALL_CHANNELS];
  bit           fast_until_framed [ALL_CHANNELS];
  longint       framed_bits [ALL_CHANNELS];
  longint       feed_start [ALL_CHANNELS];

  // E3 framing against the reference framer, from a clean start
  bit           exact_frame [ALL_CHANNELS];
  longint       frame_due [ALL_CHANNELS];

  // SLIP reports, each sticky over the cycles since the previous CHAN_STS read
  longint       status_read [ALL_CHANNELS];
  longint       slip_from [ALL_CHANNELS][$];
  longint       slip_to [ALL_CHANNELS][$];

  // A credit given in cycle n carries a word in n + 3 at the earliest, and
  // add_valid can be high in the first cycle with add_accept low and the
  // cycle after
  localparam int CREDIT_LATENCY   = 3;
  localparam int ACCEPT_LOW_WORDS = 2;

  // Add bus and multiplexer
  bit           monitor_on;
  bit           lenient;
  bit           core_held;
  bit           core_barred;
  int           core_low_edges;
  bit           mux_reset;
  bit           drain_stop;
  int           drain_percent;
  bit           silent [ALL_CHANNELS];
  longint       silent_from [ALL_CHANNELS];
  longint       total_bytes;
  int           frame_phase;
  int           frame_length;
  int           frame_pulses;
  longint       bytes_at_pulse [64];
  int           accept_low_cycles;
  bit           accept_high;
  bit           accept_fell;

  // Every channel's next word after add_ready was low opens a frame
  bit           sof_due [ALL_CHANNELS];
  longint       frame_starts [ALL_CHANNELS];
  int           headless_frames;

  // Words of each channel since its add_sof, against its frame length
  int           frame_words_sent [ALL_CHANNELS];
  int           frame_word_limit [ALL_CHANNELS];
  bit           mode_pending [ALL_CHANNELS];
  longint       mode_changed [ALL_CHANNELS];
  int           long_frames;

  // Credits that the interleaver may still hold, by the cycle in which each
  // was given, and the last cycle with add_accept or add_ready low
  longint       bus_cycle;
  longint       credit_given [$];
  longint       link_down;
  longint       link_down_seen [CREDIT_LATENCY];

  // AXI monitor
  bit           axi_held;
  int           writes_open;
  int           reads_open;
  realtime      axi_rise;

  // Through bus. The synchronizer releases the stages on the second edge
  // after the pin, the third samples the first data, and this process sees
  // it leave stage 2 at the fifth.
  localparam int THRU_ZERO_EDGES = 4;
  logic [71:0]  thru_seen [2];
  int           thru_edges;
  bit           thru_checking;

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    mux    = new();
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      channel[g]           = new(g);
      channel[g].use_line(0, 64'(seed * 1000 + g), PAYLOAD_RANDOM);
      config_word[g]       = '0;
      config_time[g]       = 0;
      feeding[g]           = 0;
      interval[g]          = DS3_INTERVAL;
      due[g]               = 0;
      last_sent[g]         = -100;
      early[g]             = 0;
      violating[g]         = 0;
      fast_until_framed[g] = 0;
      framed_bits[g]       = 0;
      feed_start[g]        = 0;
      exact_frame[g]       = 0;
      frame_due[g]         = -1;
      status_read[g]       = 0;
      silent[g]            = 0;
      silent_from[g]       = 0;
      sof_due[g]           = 0;
      frame_starts[g]      = 0;
      frame_words_sent[g]  = 0;
      frame_word_limit[g]  = 0;
      mode_pending[g]      = 0;
      mode_changed[g]      = -FRAME_CYCLES;
    end
    headless_frames        = 0;
    long_frames            = 0;
    foreach (lane_idle[lane])
      lane_idle[lane] = 0;
    errors                 = 0;
    cycle                  = 0;
    monitor_on             = 0;
    lenient                = 0;
    core_held              = 0;
    core_barred            = 0;
    core_low_edges         = 0;
    mux_reset              = 0;
    drain_stop             = 0;
    drain_percent          = 90;
    total_bytes            = 0;
    frame_phase            = 0;
    frame_length           = FRAME_CYCLES;
    frame_pulses           = 0;
    accept_low_cycles      = 0;
    accept_high            = 0;
    accept_fell            = 0;
    bus_cycle              = 0;
    link_down              = 0;
    foreach (link_down_seen[i])
      link_down_seen[i] = 0;
    axi_held               = 0;
    writes_open            = 0;
    reads_open             = 0;
    axi_rise               = 0;
    thru_edges             = 0;
    thru_checking          = 0;
    thru_seen[0]           = '0;
    thru_seen[1]           = '0;
    foreach (bytes_at_pulse[i])
      bytes_at_pulse[i] = 0;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0t ns (core cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void collect_problems();
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      errors += channel[g].problem_count + channel[g].demap.problem_count + channel[g].payload.problem_count;
      channel[g].problem_count         = 0;
      channel[g].demap.problem_count   = 0;
      channel[g].payload.problem_count = 0;
    end
    if (mux.overruns > 0) begin
      fail($sformatf("the interleaver overran the 16-word multiplexer buffer %0d times", mux.overruns));
      mux.overruns = 0;
    end
  endfunction

  task automatic finish_bench(bit settled);
    if (settled && !abort && s_axi_aresetn)
      confirm_slips(all_mask());
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (channel[g].payload.drop_cycle.size() > 0 || channel[g].payload.failed_searches > 0)
        fail($sformatf("channel %0d payload lost continuity that was never checked against CHAN_STS", g));
    collect_problems();
    report_starts();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  always @(posedge core_clk)
    if (cycle % 4096 == 0)
      collect_problems();

  // ==========================================================================
  // Slip buffer start
  // ==========================================================================

  // The buffer is held at 84 bytes until its first read, so that read finds
  // the 84 bytes last written. The bench places the read only within the
  // byte times between the last all-ones information byte and the first
  // with line data, and neither document gives the delay from the ingress
  // pins to the buffer. Each first read therefore bounds that delay, and one
  // delay must fit every first read of the run.
  localparam int SLIP_KEPT     = 84;
  localparam int BYTE_CYCLES   = 21;
  localparam int LOG_BYTES     = 8192;
  localparam int MATCH_LENGTH  = 128;
  localparam int ONES_KEPT     = 8;
  localparam int PULSE_TO_SOF  = 40;

  // Two cycles for where a write falls against the read in its cycle
  localparam int WINDOW_MARGIN = 2;
  localparam longint NEVER     = 64'h3FFF_FFFF_FFFF_FFFF;

  // Line bytes as sent, with their cycles, the last LOG_BYTES of each channel
  logic [7:0]   line_log [ALL_CHANNELS][LOG_BYTES];
  longint       line_time [ALL_CHANNELS][LOG_BYTES];
  longint       line_count [ALL_CHANNELS];

  // Egress frames as they arrive, placed by the frame pulse that started them
  longint       pulse_cycle [2];
  bit           walk_open [ALL_CHANNELS];
  int           walk_byte [ALL_CHANNELS];
  longint       walk_pulse [ALL_CHANNELS];
  int           walk_ones [ALL_CHANNELS][2];
  int           walk_count [ALL_CHANNELS][2];

  // Search for the first read after each restart of a channel
  bit           start_open [ALL_CHANNELS];
  longint       start_from [ALL_CHANNELS];
  longint       start_floor [ALL_CHANNELS];
  longint       start_slot [ALL_CHANNELS];
  longint       ones_slot [ALL_CHANNELS][ONES_KEPT];
  int           ones_bits [ALL_CHANNELS][ONES_KEPT];
  int           ones_count [ALL_CHANNELS];
  bit           start_bits [ALL_CHANNELS][MATCH_LENGTH];
  int           start_count [ALL_CHANNELS];

  // Delay that every first read so far allows
  longint       delay_low;
  longint       delay_high;
  string        delay_low_from;
  string        delay_high_from;
  int           starts_checked;
  int           starts_unclear;
  bit           delay_failed;
  bit           start_trace;

  initial begin
    start_trace    = $test$plusargs("start_trace");
    pulse_cycle[0] = -FRAME_CYCLES;
    pulse_cycle[1] = -2 * FRAME_CYCLES;
    delay_low      = -NEVER;
    delay_high     = NEVER;
    starts_checked = 0;
    starts_unclear = 0;
    delay_failed   = 0;
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      line_count[g]   = 0;
      ones_count[g]   = 0;
      start_count[g]  = 0;
      walk_open[g]    = 0;
      walk_byte[g]    = 0;
      walk_pulse[g]   = 0;
      walk_stuffed(g);
      start_open[g]   = 0;
      start_from[g]   = 0;
      start_floor[g]  = -1;
      start_slot[g]   = 0;
    end
  end

  function automatic void log_line_byte(int g, logic [7:0] value);
    line_log[g][line_count[g] % LOG_BYTES]  = value;
    line_time[g][line_count[g] % LOG_BYTES] = cycle;
    line_count[g]++;
  endfunction

  function automatic longint line_kept(int g);
    return line_count[g] > LOG_BYTES ? line_count[g] - LOG_BYTES : 0;
  endfunction

  function automatic bit line_bit(int g, longint index);
    logic [7:0] value;
    value = line_log[g][(index >> 3) % LOG_BYTES];
    return value[7 - int'(index & 7)];
  endfunction

  // NEVER for a byte not sent yet
  function automatic longint line_sent(int g, longint index);
    if (index >= line_count[g])
      return NEVER;
    return line_time[g][index % LOG_BYTES];
  endfunction

  function automatic void open_start(int g);
    start_open[g]   = 1;
    start_from[g]   = line_count[g];
    start_floor[g]  = -1;
    walk_stuffed(g);
    ones_count[g]   = 0;
    start_count[g]  = 0;
  endfunction

  function automatic void reset_search(int g);
    ones_count[g]  = 0;
    start_count[g] = 0;
  endfunction

  // Egress byte k of channel g leaves 21k + g cycles after its frame pulse,
  // less a fixed offset that the delay absorbs
  function automatic longint slot_of(int g, int k);
    return walk_pulse[g] + longint'(BYTE_CYCLES * k + g % CHANNELS);
  endfunction

  // Until the walk has seen an opportunity's C bits, it takes it as stuff
  function automatic void walk_stuffed(int g);
    for (int i = 0; i < 2; i++) begin
      walk_ones[g][i]  = 0;
      walk_count[g][i] = 0;
    end
  endfunction

  // Information bits of egress byte k, first sent first, by the model's rows
  function automatic int byte_information(int g, int k, logic [7:0] value, output bit bits [8]);
    int row;
    int column;
    int kind;
    int opportunity;
    int count;
    count = 0;
    foreach (bits[i])
      bits[i] = 0;
    if (!envelope_place(channel[g].e3, channel[g].demap.pointer, k, row, column))
      return 0;
    if (column == 1) begin
      if (period_start(channel[g].e3, row))
        walk_stuffed(g);
      return 0;
    end
    for (int position = 0; position < 8; position++) begin
      kind = row_bit(channel[g].e3, row, column, position, opportunity);
      if (kind == KIND_C) begin
        walk_ones[g][opportunity]  += value[7 - position];
        walk_count[g][opportunity] += 1;
      end
      if (kind == KIND_I || (kind == KIND_S && 2 * walk_ones[g][opportunity] < walk_count[g][opportunity])) begin
        bits[count] = value[7 - position];
        count++;
      end
    end
    return count;
  endfunction

  function automatic void walk_word(int g, bit sof, logic [31:0] data);
    if (sof) begin
      if (walk_open[g] && walk_byte[g] < channel[g].frame_bytes())
        standard_tracking[g] = 0;
      walk_open[g]  = 1;
      walk_byte[g]  = 0;
      walk_pulse[g] = (bus_cycle - pulse_cycle[0] >= PULSE_TO_SOF) ? pulse_cycle[0] : pulse_cycle[1];
      if (start_open[g] && start_floor[g] < 0)
        start_floor[g] = slot_of(g, 0);
    end
    if (!walk_open[g])
      return;
    for (int b = 0; b < 4; b++) begin
      if (walk_byte[g] >= channel[g].frame_bytes()) begin
        walk_open[g] = 0;
        return;
      end
      if (standard_watch[g])
        standard_byte(g, walk_byte[g], data[31 - 8 * b -: 8]);
      walk_egress_byte(g, data[31 - 8 * b -: 8]);
      walk_byte[g]++;
    end
  endfunction

  function automatic void walk_egress_byte(int g, logic [7:0] value);
    int  count;
    bit  ones;
    bit  bits [8];
    count = byte_information(g, walk_byte[g], value, bits);
    if (!start_open[g] || start_floor[g] < 0 || count == 0)
      return;

    ones = 1;
    for (int i = 0; i < count; i++)
      if (!bits[i])
        ones = 0;
    if (start_count[g] == 0 && ones) begin
      if (ones_count[g] == ONES_KEPT) begin
        for (int i = 1; i < ONES_KEPT; i++) begin
          ones_slot[g][i - 1] = ones_slot[g][i];
          ones_bits[g][i - 1] = ones_bits[g][i];
        end
        ones_count[g]--;
      end
      ones_slot[g][ones_count[g]] = slot_of(g, walk_byte[g]);
      ones_bits[g][ones_count[g]] = count;
      ones_count[g]++;
      return;
    end
    if (start_count[g] == 0)
      start_slot[g] = slot_of(g, walk_byte[g]);
    for (int i = 0; i < count && start_count[g] < MATCH_LENGTH; i++) begin
      start_bits[g][start_count[g]] = bits[i];
      start_count[g]++;
    end
    if (start_count[g] == MATCH_LENGTH)
      judge_start(g);
  endfunction

  function automatic void judge_start(int g);
    longint first;
    longint last;
    longint found;
    longint begin_bit;
    longint back_bits;
    longint lower;
    longint upper;
    longint low;
    longint high;
    longint sent_last;
    longint sent_next;
    longint kept_from;
    int     places;
    int     fits;
    int     size;
    bit     same;
    bit     ones;
    string  where;

    // Where the bits after AIS lie in the line sent since the restart
    first   = 8 * (start_from[g] > line_kept(g) ? start_from[g] : line_kept(g));
    last    = 8 * line_count[g] - MATCH_LENGTH;
    places  = 0;
    found   = 0;
    for (longint p = first; p <= last && places < 2; p++) begin
      same = 1;
      for (int j = 0; j < MATCH_LENGTH && same; j++)
        if (start_bits[g][j] != line_bit(g, p + j))
          same = 0;
      if (same) begin
        places++;
        found = p;
      end
    end

    // Words framed before the restart match nothing after it, and the
    // payload checker judges a stream that matches nowhere
    if (places == 0) begin
      reset_search(g);
      return;
    end
    start_open[g] = 0;
    if (places > 1) begin
      starts_unclear++;
      return;
    end

    // Reading starts at a whole byte, in the first information byte after
    // the last all-ones one. Line bytes of all ones before the found bits
    // leave that byte open, and every choice gives its own window.
    size      = ones_count[g];
    back_bits = 0;
    fits      = 0;
    low       = NEVER;
    high      = -NEVER;
    kept_from = 0;
    for (int m = 0; m <= size; m++) begin
      if (m > 0) begin
        back_bits += ones_bits[g][size - m];
        ones = (found - back_bits) >= 8 * line_kept(g);
        for (longint b = found - back_bits; b < found - back_bits + ones_bits[g][size - m] && ones; b++)
          if (!line_bit(g, b))
            ones = 0;
        if (!ones)
          break;
      end
      begin_bit = found - back_bits;
      if (begin_bit % 8 != 0 || begin_bit / 8 < start_from[g])
        continue;
      upper     = (m == 0) ? start_slot[g] : ones_slot[g][size - m];
      lower     = (m < size) ? ones_slot[g][size - m - 1] : start_floor[g];
      kept_from = begin_bit / 8;
      sent_last = line_sent(g, kept_from + SLIP_KEPT - 1);
      sent_next = line_sent(g, kept_from + SLIP_KEPT);
      if (sent_last == NEVER) begin
        fail($sformatf("channel %0d first read from line byte %0d, before byte %0d was sent: the buffer held fewer than %0d bytes",
                       g, kept_from, kept_from + SLIP_KEPT - 1, SLIP_KEPT));
        return;
      end
      fits++;
      if (sent_next == NEVER) begin
        if (-NEVER < low)
          low = -NEVER;
      end else if (lower - sent_next < low) begin
        low = lower - sent_next;
      end
      if (upper - sent_last > high)
        high = upper - sent_last;
    end
    if (fits == 0) begin
      if (size == ONES_KEPT) begin
        starts_unclear++;
        return;
      end
      fail($sformatf("channel %0d information after AIS resumes at line bit %0d, not at the first bit of a line byte", g, found));
      return;
    end

    starts_checked++;
    where = $sformatf("channel %0d from line byte %0d, %0d to %0d", g, kept_from, low, high);
    if (start_trace)
      $display("first read: %s", where);
    if (low > delay_low) begin
      delay_low      = low;
      delay_low_from = where;
    end
    if (high < delay_high) begin
      delay_high      = high;
      delay_high_from = where;
    end
    if (!delay_failed && delay_low >= delay_high + WINDOW_MARGIN) begin
      delay_failed = 1;
      fail($sformatf("no one write delay fits %0d bytes kept at every first read of the slip buffer: over %0d cycles (%s), under %0d (%s)",
                     SLIP_KEPT, delay_low, delay_low_from, delay_high, delay_high_from));
    end
  endfunction

  function automatic void report_starts();
    if (starts_checked == 0)
      $display("slip buffer first reads: none checked, %0d with more than one place in the line", starts_unclear);
    else
      $display("slip buffer first reads: %0d checked, %0d with more than one place in the line, write delay %0d to %0d cycles",
               starts_checked, starts_unclear, delay_low, delay_high);
  endfunction

  // ==========================================================================
  // Ingress lanes
  // ==========================================================================

  // The lowest due time wins, and a pending violation goes first
  function automatic int pick_channel(int lane);
    int chosen;
    int g;
    chosen = -1;
    for (int member = 0; member < CHANNELS; member++) begin
      g = lane * CHANNELS + member;
      if (feeding[g] && violating[g] && cycle - last_sent[g] == early[g])
        return g;
      if (feeding[g] && !violating[g] && cycle - last_sent[g] >= 5 && due[g] <= real'(cycle))
        if (chosen < 0 || due[g] < due[chosen])
          chosen = g;
    end
    return chosen;
  endfunction

  function automatic logic [7:0] send_byte(int g);
    logic [7:0] value;
    value = channel[g].next_byte(cycle);
    log_line_byte(g, value);
    if (standard_watch[g])
      standard_payload[g].sent(value, cycle);
    if (exact_frame[g] && frame_due[g] < 0)
      if (channel[g].e3_source.framed_bit >= 0 && channel[g].e3_source.framed_bit < channel[g].e3_source.stream_bit)
        frame_due[g] = cycle;
    if (violating[g]) begin
      violating[g] = 0;
      early[g]     = 0;
    end else if (early[g] > 0) begin
      violating[g] = 1;
    end
    last_sent[g] = cycle;
    due[g]      += interval[g];
    if (due[g] < real'(cycle))
      due[g] = real'(cycle);
    return value;
  endfunction

  // Valid, local channel and byte of one lane
  function automatic logic [12:0] serve_lane(int lane);
    int chosen;
    chosen = pick_channel(lane);
    if (chosen < 0) begin
      lane_idle[lane]++;
      return '0;
    end
    return {1'b1, 4'(chosen - lane * CHANNELS), send_byte(chosen)};
  endfunction

  always @(posedge core_clk) begin
    logic [12:0] lane0;
    logic [12:0] lane1;
    logic [12:0] lane2;
    logic [12:0] lane3;

    cycle++;
    lane0 = serve_lane(0);
    lane1 = serve_lane(1);
    lane2 = serve_lane(2);
    lane3 = serve_lane(3);
    ing_valid <= {lane3[12], lane2[12], lane1[12], lane0[12]};
    ing_chan  <= {lane3[11:8], lane2[11:8], lane1[11:8], lane0[11:8]};
    ing_data  <= {lane3[7:0], lane2[7:0], lane1[7:0], lane0[7:0]};
  end

  // ==========================================================================
  // Add bus, multiplexer and frame pulse
  // ==========================================================================

  always @(posedge core_clk) begin
    bit credit;
    bit drain;
    bit ignored;
    int g;

    // Frame pulse every 125 us, or earlier when a test asks
    frame_phase++;
    if (frame_phase >= frame_length) begin
      frame_phase  = 0;
      frame_length = FRAME_CYCLES;
      frame_pulses++;
      if (frame_pulses < 64)
        bytes_at_pulse[frame_pulses] = total_bytes;
    end
    add_frame <= (frame_phase == 0);
    if (frame_phase == 0) begin
      pulse_cycle[1] = pulse_cycle[0];
      pulse_cycle[0] = bus_cycle + 1;
    end

    // Credit ledger. A low add_accept or add_ready clears the count, so a
    // word in cycle m spends a credit given by cycle m - 3 with no such
    // cycle from the credit to m - 3.
    bus_cycle++;
    if (!add_accept || !add_ready)
      link_down = bus_cycle;
    else if (add_credit)
      credit_given.push_back(bus_cycle);
    while (credit_given.size() > 0 && credit_given[0] <= link_down_seen[CREDIT_LATENCY - 1])
      void'(credit_given.pop_front());
    if (add_valid) begin
      if (credit_given.size() == 0 || credit_given[0] > bus_cycle - CREDIT_LATENCY) begin
        if (monitor_on)
          fail($sformatf("add_valid with no credit given by %0d cycles before and kept since", CREDIT_LATENCY));
      end else begin
        void'(credit_given.pop_front());
      end
    end
    for (int i = CREDIT_LATENCY - 1; i > 0; i--)
      link_down_seen[i] = link_down_seen[i - 1];
    link_down_seen[0] = link_down;

    if (monitor_on) begin
      if (core_held && (add_valid || add_ready))
        fail($sformatf("add_valid %0b add_ready %0b during core reset", add_valid, add_ready));
      if (!add_accept)
        accept_low_cycles++;
      else
        accept_low_cycles = 0;
      if (add_valid && accept_low_cycles > ACCEPT_LOW_WORDS)
        fail($sformatf("add_valid in cycle %0d of add_accept low, over %0d", accept_low_cycles, ACCEPT_LOW_WORDS));
      if (!add_ready)
        foreach (sof_due[i])
          sof_due[i] = 1;

      if (add_valid) begin
        g = int'(add_chan);
        if (!add_ready)
          fail("add_valid while add_ready is low");
        if (g >= ALL_CHANNELS) begin
          fail($sformatf("add_chan %0d out of range", g));
        end else begin
          if (silent[g] && cycle > silent_from[g])
            fail($sformatf("word for disabled channel %0d", g));
          if (!config_word[g][11] && cycle > config_time[g] + DISABLE_LATENCY)
            fail($sformatf("word for channel %0d, disabled since cycle %0d", g, config_time[g]));
          frame_start(g, add_sof);
          if (!lenient) begin
            walk_word(g, add_sof, add_data);
            total_bytes -= channel[g].bytes_seen;
            channel[g].word(add_sof, add_data);
            total_bytes += channel[g].bytes_seen;
          end
        end
      end
    end

    // The multiplexer leaves reset at the edge from which it drives
    // add_accept high, and counts its free places there, before any word
    // that it takes. Words of the first cycle with add_accept low and of
    // the cycle after are ignored, also when a one-cycle reset has already
    // ended in the second of them.
    ignored     = !add_accept || accept_fell;
    accept_fell = accept_high && !add_accept;
    accept_high = add_accept;
    drain       = !drain_stop && random.chance(drain_percent);
    credit      = mux.cycle(mux_reset, add_ready, add_valid && monitor_on && !ignored, drain);

    // Overrun reported in its own cycle
    if (mux.overruns > 0)
      collect_problems();

    add_credit <= credit;
    add_accept <= !mux_reset;
  end

  // The interleaver empties its packing state while add_ready is low, so a
  // word without add_sof after that belongs to a frame whose start was
  // discarded. A receiver finds a frame's last word by counting from
  // add_sof, so no channel may send more words than its frame holds before
  // its next add_sof, also after words that the FIFO dropped.
  function automatic void frame_start(int g, bit sof);
    if (sof) begin
      frame_starts[g]++;
      frame_words_sent[g] = 0;
      frame_word_limit[g] = frame_limit(g);
    end
    frame_words_sent[g]++;
    if (sof_due[g] && !sof) begin
      headless_frames++;
      fail($sformatf("channel %0d sends a frame without its add_sof word after add_ready was low (%0d such frames)",
                     g, headless_frames));
      frame_words_sent[g] = 1;
      frame_word_limit[g] = frame_limit(g);
    end else if (!sof && frame_words_sent[g] == frame_word_limit[g] + 1) begin
      long_frames++;
      fail($sformatf("channel %0d sends word %0d since its last add_sof, over the %0d words of its frame (%0d such frames)",
                     g, frame_words_sent[g], frame_word_limit[g], long_frames));
    end
    sof_due[g] = 0;
  endfunction

  // Around a DS3/E3 change a frame of either mode can open, so the longer
  // DS3 frame bounds it until a frame period after the write
  function automatic int frame_limit(int g);
    if (mode_pending[g] || cycle - mode_changed[g] < FRAME_CYCLES)
      return (DS3_BYTES + 3) / 4;
    return channel[g].frame_words();
  endfunction

  // ==========================================================================
  // Through bus
  // ==========================================================================

  always @(posedge thru_clk) begin
    logic [71:0] value;

    if (!thru_rst_n) begin
      thru_edges = 0;
      if (thru_checking && thru_out_data != '0)
        fail("thru_out_data is not zero during the through-bus reset");
    end else begin
      thru_edges++;
      if (thru_checking && thru_edges > THRU_ZERO_EDGES && thru_out_data != thru_seen[1])
        fail($sformatf("thru_out_data %h, expected %h from two edges before", thru_out_data, thru_seen[1]));
      if (thru_checking && thru_edges <= THRU_ZERO_EDGES && thru_out_data != '0)
        fail($sformatf("thru_out_data %h at edge %0d after the reset, before data sampled after the release has passed both stages",
                       thru_out_data, thru_edges));
    end
    thru_seen[1] = thru_seen[0];
    thru_seen[0] = thru_in_data;
    value = {random.next()[7:0], random.next(), random.next()};
    thru_in_data <= value;
  end

  // ==========================================================================
  // AXI4-Lite clock and protocol monitor
  // ==========================================================================

  always @(posedge s_axi_aclk)
    axi_rise = $realtime;

  // Every high phase is one core high phase, so no pulse is ever shortened
  always @(negedge s_axi_aclk) begin
    realtime high;
    high = $realtime - axi_rise;
    if (monitor_on && (high < core_period / 2.0 - 0.05 || high > core_period / 2.0 + 0.05))
      fail($sformatf("s_axi_aclk high for %0.3f ns", high));
  end

  always @(posedge s_axi_aclk) begin
    if (monitor_on && s_axi_aresetn && !axi_held) begin
      if (s_axi_bvalid && writes_open == 0)
        fail("BVALID without an accepted write");
      if (s_axi_rvalid && reads_open == 0)
        fail("RVALID without an accepted read");
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
    end
    if (axi_held && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI4-Lite READY or VALID high during AXI reset");
  end

  // The core reset takes effect on the second core edge with the pin low.
  // READY is a register, so it may still be high on the first axi_clk edge
  // after that and must be low from the next one until the release.
  always @(posedge core_clk)
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;

  always @(negedge s_axi_aclk) begin
    if (!core_held)
      core_barred = 0;
    else if (core_low_edges >= 3)
      core_barred = 1;
    if (monitor_on && s_axi_aresetn && !axi_held && core_barred && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI4-Lite READY high during core reset");
  end

  // Trace on request
  bit axi_trace;
  initial axi_trace = $test$plusargs("axi_trace");

  always @(posedge s_axi_aclk)
    if (axi_trace)
      $display("%0d axi aw %0b/%0b %h w %0b/%0b b %0b/%0b %0d ar %0b/%0b %h r %0b/%0b %h %0d add_ready %0b",
               cycle, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
               s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, add_ready);

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_idle();
      s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready  <= 1'b0;
  endtask

  // Two engines, so that a read and a write can run together
  bit          write_pending;
  logic [15:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic [1:0]  write_answer;
  bit          write_finished;
  bit          read_pending;
  logic [15:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_answer;
  bit          read_finished;
  bit          abort;

  initial begin
    write_pending = 0;
    read_pending  = 0;
    abort         = 0;
  end

  // write_finished is 0 when an AXI reset ended the transfer
  always begin : write_engine
    bit address_done;
    bit data_done;
    int waited;

    wait (write_pending);
    address_done   = 0;
    data_done      = 0;
    waited         = 0;
    write_finished = 0;
    write_answer   = 2'b11;
    s_axi_awaddr  <= write_address;
    s_axi_wdata   <= write_value;
    s_axi_wstrb   <= write_strobe;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;

    while (!(address_done && data_done) && s_axi_aresetn && waited <= AXI_PATIENCE) begin
      @(posedge s_axi_aclk or negedge s_axi_aresetn);
      if (s_axi_aresetn && s_axi_awvalid && s_axi_awready && !address_done) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_aresetn && s_axi_wvalid && s_axi_wready && !data_done) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
    end

    if (address_done && data_done && s_axi_aresetn) begin
      s_axi_bready <= 1'b1;
      do begin
        @(posedge s_axi_aclk or negedge s_axi_aresetn);
        waited++;
      end while (!s_axi_bvalid && s_axi_aresetn && waited <= AXI_PATIENCE);
      write_answer   = s_axi_bresp;
      write_finished = s_axi_aresetn && s_axi_bvalid;
      s_axi_bready  <= 1'b0;
    end

    // Abandoned by a reset or a hang
    if (!write_finished) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_bready  <= 1'b0;
    end
    if (waited > AXI_PATIENCE) begin
      fail($sformatf("write to %04h never answered", write_address));
      abort = 1;
    end
    write_pending = 0;
  end

  always begin : read_engine
    int waited;

    wait (read_pending);
    waited        = 0;
    read_finished = 0;
    read_value    = '0;
    read_answer   = 2'b11;
    s_axi_araddr  <= read_address;
    s_axi_arvalid <= 1'b1;

    do begin
      @(posedge s_axi_aclk or negedge s_axi_aresetn);
      waited++;
    end while (!(s_axi_arvalid && s_axi_arready) && s_axi_aresetn && waited <= AXI_PATIENCE);
    s_axi_arvalid <= 1'b0;

    if (s_axi_aresetn && waited <= AXI_PATIENCE) begin
      s_axi_rready <= 1'b1;
      do begin
        @(posedge s_axi_aclk or negedge s_axi_aresetn);
        waited++;
      end while (!s_axi_rvalid && s_axi_aresetn && waited <= AXI_PATIENCE);
      read_value    = s_axi_rdata;
      read_answer   = s_axi_rresp;
      read_finished = s_axi_aresetn && s_axi_rvalid;
    end
    s_axi_rready <= 1'b0;

    if (waited > AXI_PATIENCE) begin
      fail($sformatf("read of %04h never answered", read_address));
      abort = 1;
    end
    read_pending = 0;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    write_address = address;
    write_value   = data;
    write_strobe  = strobe;
    write_pending = 1;
    wait (!write_pending);
    response = write_answer;
    done     = write_finished;
    if (address >= 16'h0100 && address < 16'h0100 + 16'(4 * ALL_CHANNELS))
      config_time[int'(address - 16'h0100) / 4] = cycle;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    read_address = address;
    read_pending = 1;
    wait (!read_pending);
    data     = read_value;
    response = read_answer;
    done     = read_finished;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] response;
    bit         done;
    axi_write(address, data, 4'hF, response, done);
    if (done && response != 2'b00)
      fail($sformatf("write to %04h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
    bit         done;
    axi_read(address, data, response, done);
    if (done && response != 2'b00)
      fail($sformatf("read of %04h answered %0d", address, response));
    if (done && address >= 16'h0200 && address < 16'h0200 + 16'(4 * ALL_CHANNELS) && address[1:0] == 0)
      note_status(int'(address - 16'h0200) / 4, data);
  endtask

  function automatic void note_status(int g, logic [31:0] data);
    // Appended by assignment: Verilator 5.046 builds push_back() on an
    // element of an array of queues in a cleared temporary, so each call
    // kept only the newest record
    if (data[2]) begin
      slip_from[g] = {slip_from[g], status_read[g]};
      slip_to[g]   = {slip_to[g], cycle};
    end
    status_read[g] = cycle;
  endfunction

  function automatic logic [15:0] config_address(int g);
    return 16'h0100 + 16'(4 * g);
  endfunction

  function automatic logic [15:0] status_address(int g);
    return 16'h0200 + 16'(4 * g);
  endfunction

  function automatic logic [15:0] counter_address(int g, int k);
    return 16'h1000 + 16'(32 * g + 4 * k);
  endfunction

  task automatic read_counter(input int g, input int k, output int value);
      logic [31:0] data;
    read_register(counter_address(g, k), data);
    if (data[31:16] != 0)
      fail($sformatf("COUNT[%0d][%0d] reads %h, upper half not zero", g, k, data));
    value = int'(data[15:0]);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
  endtask

  function automatic real line_interval(int g);
    return channel[g].e3 ? E3_INTERVAL : DS3_INTERVAL;
  endfunction

  // Line, mode and pointer of one channel; the write follows with set_channel.
  // An enable or a DS3/E3 change initializes the channel, and then its next
  // frame is its first since the initialization.
  function automatic void prepare_channel(int g, bit mode_e3, int kind, int pointer);
    bit initializes;
    initializes = !config_word[g][11] || config_word[g][10] != mode_e3;
    if (config_word[g][11] && config_word[g][10] != mode_e3)
      mode_pending[g] = 1;
    channel[g].use_line(mode_e3, 64'(seed) * 64'd100003 + 64'(g) * 64'd7 + 64'(random.next()), kind);
    channel[g].configure(mode_e3, pointer);
    if (initializes)
      channel[g].demap.from_initialization();
    config_word[g] = {1'b1, mode_e3, 10'(pointer)};
    exact_frame[g] = 0;
    frame_due[g]   = -1;
    open_start(g);
  endfunction

  task automatic set_channel(int g);
      write_register(config_address(g), 32'(config_word[g]));
    if (mode_pending[g]) begin
      mode_pending[g] = 0;
      mode_changed[g] = cycle;
    end
  endtask

  function automatic void start_feed(int g, real spacing, bit until_framed);
    feeding[g]           = 1;
    fast_until_framed[g] = until_framed;
    interval[g]          = spacing;
    feed_start[g]        = cycle;
    due[g]               = real'(cycle + 5 + g % CHANNELS);
    channel[g].line.bits_sent = 0;
  endfunction

  task automatic power_on();
    core_rst_n    = 1'b1;
    s_axi_aresetn = 1'b1;
    thru_rst_n    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
    axi_idle();

    // All resets from a falling edge, so asynchronous clears act
    #1;
    core_rst_n    = 1'b0;
    s_axi_aresetn = 1'b0;
    thru_rst_n    = 1'b0;
    wait_cycles(6);
    #1.3;
    core_rst_n    = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (3) @(posedge thru_clk);
    #2.1;
    thru_rst_n    = 1'b1;
    monitor_on    = 1;
    thru_checking = 1;
  endtask

  task automatic wait_core_ready(int limit);
      logic [31:0] data;
    longint      start;
    start = cycle;
    do begin
      read_register(REG_STATUS, data);
      if (cycle - start > limit) begin
        fail("CORE_READY never rose");
        return;
      end
    end while (!data[2]);
  endtask

  // Writes the prepared channels, waits for them, then starts their lines
  task automatic bring_up(logic [47:0] mask, real spacing, bit until_framed);
      logic [31:0] data;
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        set_channel(g);
    wait_core_ready(20000);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g]) begin
        read_register(status_address(g), data);
        exact_frame[g] = data[1] && channel[g].e3;
        if (!data[1])
          wait_cycles(200);
      end
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        start_feed(g, spacing > 0 ? spacing : line_interval(g), until_framed);
  endtask

  // Status and counters of the lowest channel of a mask
  task automatic describe_channel(logic [47:0] mask);
    logic [31:0] data;
    int          value;
    int          g;
    g = 0;
    while (g < ALL_CHANNELS - 1 && !mask[g])
      g++;
    read_register(status_address(g), data);
    $display("channel %0d: CHAN_STS %03h, %0d bits sent, %0d rows, %0d stuffed, %0d locks, %0d compared",
             g, data[10:0], channel[g].line.bits_sent, channel[g].demap.rows, channel[g].demap.stuffed_rows,
             channel[g].payload.locks, channel[g].payload.compared);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(g, k, value);
      $display("channel %0d: COUNT[%0d] %0d", g, k, value);
    end
  endtask

  // Polls CHAN_STS until every channel of the mask is in frame
  task automatic wait_framed(logic [47:0] mask, longint limit, output bit all_framed);
      logic [47:0] pending;
    logic [31:0] data;
    longint      start;
    longint      asked;

    pending    = mask & all_mask();
    start      = cycle;
    all_framed = 0;
    while (pending != 0) begin
      for (int g = 0; g < ALL_CHANNELS; g++) begin
        if (!pending[g])
          continue;
        asked = cycle;
        read_register(status_address(g), data);
        check_frame_time(g, data[0], asked);
        if (data[0]) begin
          pending[g]     = 0;
          framed_bits[g] = channel[g].line.bits_sent;
          if (fast_until_framed[g]) begin
            fast_until_framed[g] = 0;
            interval[g]          = line_interval(g);
          end
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("channels %h not in frame after %0d cycles", pending, limit));
        describe_channel(pending);
        return;
      end
    end
    all_framed = 1;
    $display("cycle %0d: channels %h in frame", cycle, mask);
  endtask

  // IN_FRAME may follow the A bit of the third alignment signal by the
  // pipeline and the status refresh, never precede it
  localparam int FRAME_LATENCY = 200;

  function automatic void check_frame_time(int g, bit in_frame, longint asked);
    if (!exact_frame[g])
      return;
    if (in_frame && (frame_due[g] < 0 || frame_due[g] > cycle))
      fail($sformatf("channel %0d in frame before the A bit of its third alignment signal was sent", g));
    if (!in_frame && frame_due[g] >= 0 && asked > frame_due[g] + FRAME_LATENCY)
      fail($sformatf("channel %0d not in frame %0d cycles after the A bit of its third alignment signal",
                     g, asked - frame_due[g]));
    if (in_frame)
      exact_frame[g] = 0;
  endfunction

  // Waits until each channel's recovered payload matched for some bits
  task automatic wait_compared(logic [47:0] mask, longint bits, longint limit);
      logic [47:0] pending;
    longint      start;
    start = cycle;
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g]) begin
        channel[g].payload.checking = 1;
        channel[g].payload.compared = 0;
      end
    do begin
      wait_cycles(1000);
      confirm_slips(mask);
      pending = '0;
      for (int g = 0; g < ALL_CHANNELS; g++)
        if (mask[g] && !(channel[g].payload.locked && channel[g].payload.compared >= bits))
          pending[g] = 1;
      if (cycle - start > limit) begin
        fail($sformatf("payload of channels %h not recovered within %0d cycles", pending, limit));
        describe_channel(pending);
        return;
      end
    end while (pending != 0);
    $display("cycle %0d: payload of channels %h recovered", cycle, mask);
  endtask

  // A byte reaches the slip buffer within this many cycles of its send, and a
  // stream that resumed a few bits late may hide up to this many earlier ones.
  localparam int SLIP_LATENCY = 100;
  localparam int SLIP_HIDDEN  = 200;

  function automatic bit slip_reported(int g, longint from_cycle, longint to_cycle);
    for (int i = 0; i < slip_to[g].size(); i++)
      if (slip_to[g][i] >= from_cycle && slip_from[g][i] <= to_cycle)
        return 1;
    return 0;
  endfunction

  // Every resynchronization of the payload must follow a reported slip
  task automatic confirm_slips(logic [47:0] mask);
      logic [31:0] data;
    longint      drop;
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      if (!mask[g] || (channel[g].payload.drop_cycle.size() == 0 && channel[g].payload.failed_searches == 0))
        continue;
      read_register(status_address(g), data);
      while (channel[g].payload.drop_cycle.size() > 0) begin
        // Read, then pop: Verilator returns 0 from a pop_front() assigned to
        // a variable of a task that waits
        drop = channel[g].payload.drop_cycle[0];
        void'(channel[g].payload.drop_cycle.pop_front());
        if (!slip_reported(g, drop - SLIP_HIDDEN, drop + SLIP_LATENCY))
          fail($sformatf("channel %0d payload skips line byte %0d (sent in cycle %0d), and CHAN_STS reported no slip",
                         g, channel[g].payload.drop_byte[0], drop));
        void'(channel[g].payload.drop_byte.pop_front());
      end
      if (channel[g].payload.failed_searches > 0 && !slip_reported(g, feed_start[g], cycle))
        fail($sformatf("channel %0d recovered payload matches no part of the sent line, and CHAN_STS reported no slip", g));
      channel[g].payload.failed_searches = 0;
    end
  endtask

  function automatic void restart_all();
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      channel[g].restart();
      open_start(g);
    end
  endfunction

  function automatic logic [47:0] all_mask();
    return (48'd1 << ALL_CHANNELS) - 48'd1;
  endfunction

  function automatic logic [47:0] lanes_mask(int per_lane);
    logic [47:0] mask;
    mask = '0;
    for (int lane = 0; lane < PARTS; lane++)
      for (int member = 0; member < per_lane; member++)
        mask[lane * CHANNELS + member] = 1;
    return mask;
  endfunction

  task automatic expect_counters(int g, int wanted [COUNTERS], bit check [COUNTERS]);
      int value;
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(g, k, value);
      if (check[k] && value != wanted[k])
        fail($sformatf("COUNT[%0d][%0d] is %0d, expected %0d", g, k, value, wanted[k]));
    end
  endtask

  // Reads every counter of a channel to clear it, and the model's count
  task automatic clear_counters(int g);
      int value;
    for (int k = 0; k < COUNTERS; k++)
      read_counter(g, k, value);
    channel[g].line.clear_expected();
  endtask

  task automatic expect_model_counters(int g);
      int  wanted [COUNTERS];
    bit  check [COUNTERS];
    for (int k = 0; k < COUNTERS; k++) begin
      wanted[k] = channel[g].line.expected[k];
      check[k]  = 1;
    end
    expect_counters(g, wanted, check);
  endtask

  task automatic wait_line_frames(int g, int count);
      longint target;
    target = channel[g].line.frames + count;
    while (channel[g].line.frames < target)
      wait_cycles(50);
  endtask

  task automatic check_status(int g, logic [10:0] mask, logic [10:0] wanted, string what);
      logic [31:0] data;
    read_register(status_address(g), data);
    if ((data[10:0] & mask) != (wanted & mask))
      fail($sformatf("CHAN_STS[%0d] is %03h, %s", g, data[10:0], what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum length in core cycles; phase picks the core edge against axi_clk
  task automatic pulse_core_reset(int length, int phase);
      @(posedge s_axi_aclk);
    wait_cycles(phase);
    #1;
    core_rst_n = 1'b0;
    restart_all();
    wait_cycles(3);
    core_held = 1;
    wait_cycles(length - 3);
    #1;
    core_rst_n = 1'b1;
    wait_cycles(2);
    core_held = 0;
  endtask

  task automatic pulse_axi_reset(int axi_cycles, int phase);
      @(posedge s_axi_aclk);
    wait_cycles(phase);
    #1.7;
    s_axi_aresetn = 1'b0;
    axi_idle();
    writes_open = 0;
    reads_open  = 0;
    repeat (3) @(posedge s_axi_aclk);
    axi_held = 1;
    wait_cycles(2 * axi_cycles - 6);
    #1;
    s_axi_aresetn = 1'b1;
    @(posedge s_axi_aclk);
    axi_held = 0;
  endtask

  task automatic pulse_thru_reset(int thru_cycles);
      @(posedge thru_clk);
    #3.3;
    thru_rst_n = 1'b0;
    repeat (thru_cycles) @(posedge thru_clk);
    #3.3;
    thru_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Standard rows, end to end
  // ==========================================================================

  // Rows typed from the standards' figures, apart from the model's tables,
  // one pattern per byte, bit 7 first. C and S are the DS3 C and S bits or
  // C1 and S1 of E3, and D and T are C2 and S2.
  string          standard_ds3 [$];
  string          standard_e3 [3][VC3_COLUMNS - 1];
  string          e3_letters [3];

  // Channels of the e3 run read by the standard demapper
  localparam int  STANDARD_E3    = 4;
  localparam int  STANDARD_DS3   = 2 * CHANNELS + 4;
  localparam int  STANDARD_SHOWN = 4;

  bit             standard_watch [ALL_CHANNELS];
  bit             standard_tracking [ALL_CHANNELS];
  int             standard_ones [ALL_CHANNELS][2];
  int             standard_count [ALL_CHANNELS][2];
  longint         standard_bytes [ALL_CHANNELS];
  int             standard_faults [ALL_CHANNELS];
  payload_checker standard_payload [ALL_CHANNELS];

  initial begin
    // Telcordia GR-253-CORE, figure of the asynchronous DS3 mapping into the
    // STS-1 SPE (also ITU-T G.707 clause 10.1.2.1): SPE columns 2 to 87
    repeat (2)  standard_ds3.push_back("RRRRRRRR");
    standard_ds3.push_back("RRCIIIII");
    repeat (25) standard_ds3.push_back("IIIIIIII");
    repeat (2)  standard_ds3.push_back("RRRRRRRR");
    standard_ds3.push_back("CCRRRRRR");
    repeat (26) standard_ds3.push_back("IIIIIIII");
    repeat (2)  standard_ds3.push_back("RRRRRRRR");
    standard_ds3.push_back("CCRROORS");
    repeat (26) standard_ds3.push_back("IIIIIIII");

    // ITU-T G.707 clause 10.1.2.2, Figure 10-5, asynchronous mapping of
    // 34 368 kbit/s into the VC-3: C-3 columns 1 to 84 of the three rows of
    // a subframe, one letter a byte. R and I are whole bytes, K is RRRRRRC1C2,
    // A is RRRRRRRS1, and B is S2 and seven I.
    e3_letters[0] = {"RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRKIII", "RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRKIII"};
    e3_letters[1] = {"RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRKIII", "RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRKIII"};
    e3_letters[2] = {"RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRKIII", "RIIIRIIIRIIIRIIIRRIIIRIIIRIIIRIIIRIIIRRABI"};
    for (int row = 0; row < 3; row++)
      for (int b = 0; b < VC3_COLUMNS - 1; b++) begin
        string letter;
        letter = e3_letters[row].substr(b, b);
        if (letter == "K")
          standard_e3[row][b] = "RRRRRRCD";
        else if (letter == "A")
          standard_e3[row][b] = "RRRRRRRS";
        else if (letter == "B")
          standard_e3[row][b] = "TIIIIIII";
        else if (letter == "I")
          standard_e3[row][b] = "IIIIIIII";
        else
          standard_e3[row][b] = "RRRRRRRR";
      end

    for (int g = 0; g < ALL_CHANNELS; g++) begin
      standard_watch[g]    = 0;
      standard_tracking[g] = 0;
    end
    #1;
    count_standard();
  end

  // The bit counts that the standards' texts give
  function automatic void count_standard();
    int    counts [string];
    string kinds;
    string wanted;

    kinds = "ICODSTR";
    for (int i = 0; i < kinds.len(); i++)
      counts[kinds.substr(i, i)] = 0;
    foreach (standard_ds3[b])
      for (int i = 0; i < 8; i++)
        counts[standard_ds3[b].substr(i, i)]++;
    wanted = "I 621 C 5 O 2 D 0 S 1 T 0 R 59";
    if ($sformatf("I %0d C %0d O %0d D %0d S %0d T %0d R %0d", counts["I"], counts["C"], counts["O"], counts["D"],
                  counts["S"], counts["T"], counts["R"]) != wanted || standard_ds3.size() != SPE_COLUMNS - 1)
      fail("the typed DS3 row does not give 621 I, 5 C, 2 O, 1 S and 59 R bits in 86 bytes");

    for (int i = 0; i < kinds.len(); i++)
      counts[kinds.substr(i, i)] = 0;
    for (int row = 0; row < 3; row++) begin
      if (e3_letters[row].len() != VC3_COLUMNS - 1)
        fail($sformatf("the typed E3 subframe row %0d has %0d bytes", row + 1, e3_letters[row].len()));
      foreach (standard_e3[row][b])
        for (int i = 0; i < 8; i++)
          counts[standard_e3[row][b].substr(i, i)]++;
    end
    wanted = "I 1431 C 5 O 0 D 5 S 1 T 1 R 573";
    if ($sformatf("I %0d C %0d O %0d D %0d S %0d T %0d R %0d", counts["I"], counts["C"], counts["O"], counts["D"],
                  counts["S"], counts["T"], counts["R"]) != wanted)
      fail("the typed E3 subframe does not give 1,431 I, 5 C1, 5 C2, S1, S2 and 573 R bits");

    // The model's tables against the typed figures
    for (int mode = 0; mode < 2; mode++)
      for (int row = 0; row < ROWS; row++)
        for (int column = 2; column <= (mode ? VC3_COLUMNS : SPE_COLUMNS); column++)
          for (int i = 0; i < 8; i++) begin
            int    kind;
            int    opportunity;
            string typed;
            typed = mode ? standard_e3[row % 3][column - 2] : standard_ds3[column - 2];
            kind  = row_bit(mode == 1, row, column, i, opportunity);
            if (typed.substr(i, i) != kind_letter(kind, opportunity)) begin
              fail($sformatf("the model's %s row %0d column %0d bit %0d is %s, the standard's figure gives %s",
                             mode ? "E3" : "DS3", row + 1, column, 7 - i, kind_letter(kind, opportunity), typed.substr(i, i)));
              return;
            end
          end
  endfunction

  function automatic string kind_letter(int kind, int opportunity);
    case (kind)
      KIND_I:  return "I";
      KIND_O:  return "O";
      KIND_C:  return opportunity ? "D" : "C";
      KIND_S:  return opportunity ? "T" : "S";
      default: return "R";
    endcase
  endfunction

  function automatic void watch_standard(int g);
    standard_watch[g]    = 1;
    standard_tracking[g] = 0;
    standard_bytes[g]    = 0;
    standard_faults[g]   = 0;
    for (int i = 0; i < 2; i++) begin
      standard_ones[g][i]  = 0;
      standard_count[g][i] = 0;
    end
    standard_payload[g]          = new();
    standard_payload[g].name     = $sformatf("channel %0d standard demapper", g);
    standard_payload[g].checking = 1;
    standard_payload[g].strict   = 0;
  endfunction

  function automatic void standard_fault(int g, int row, int column, string text);
    standard_faults[g]++;
    if (standard_faults[g] <= STANDARD_SHOWN)
      fail($sformatf("channel %0d row %0d column %0d: %s", g, row + 1, column + 1, text));
  endfunction

  // Byte k of a frame: every R, O, C and S bit in its place, information
  // bits to the line comparison, C bits by majority
  function automatic void standard_byte(int g, int k, logic [7:0] value);
    int    pointer;
    int    index;
    int    row;
    int    column;
    int    set;
    bit    data;
    bit    value_bit;
    string pattern;

    pointer = channel[g].demap.pointer;
    if (channel[g].e3) begin
      if (k % TUG3_COLUMNS == 0)
        return;
      index  = ((k / TUG3_COLUMNS) * VC3_COLUMNS + k % TUG3_COLUMNS - 1 - pointer + VC3_BYTES) % VC3_BYTES;
      row    = index / VC3_COLUMNS;
      column = index % VC3_COLUMNS;
    end else begin
      index  = (k - pointer + DS3_BYTES) % DS3_BYTES;
      row    = index / SPE_COLUMNS;
      column = index % SPE_COLUMNS;
    end
    if (index == 0)
      standard_tracking[g] = 1;
    if (!standard_tracking[g])
      return;

    // Path overhead, and the start of a row or of an E3 subframe
    if (column == 0) begin
      if (!channel[g].e3 || row % 3 == 0)
        for (int i = 0; i < 2; i++) begin
          standard_ones[g][i]  = 0;
          standard_count[g][i] = 0;
        end
      return;
    end

    standard_bytes[g]++;
    pattern = channel[g].e3 ? standard_e3[row % 3][column - 1] : standard_ds3[column - 1];
    for (int i = 0; i < 8; i++) begin
      value_bit = value[7 - i];
      set       = (pattern[i] == "D" || pattern[i] == "T") ? 1 : 0;
      case (pattern[i])
        "I":
          standard_payload[g].demapped(value_bit);
        "C", "D": begin
          standard_ones[g][set]  += value_bit;
          standard_count[g][set] += 1;
        end
        "S", "T": begin
          data = 2 * standard_ones[g][set] < standard_count[g][set];
          if (standard_count[g][set] != 5 || (standard_ones[g][set] != 0 && standard_ones[g][set] != 5))
            standard_fault(g, row, column, $sformatf("%0d of %0d C bits before %s are 1", standard_ones[g][set],
                                                     standard_count[g][set], pattern.substr(i, i)));
          if (data)
            standard_payload[g].demapped(value_bit);
          else if (value_bit)
            standard_fault(g, row, column, $sformatf("bit %0d, a stuffed opportunity, is 1", 7 - i));
        end
        default:
          if (value_bit)
            standard_fault(g, row, column, $sformatf("bit %0d, an %s bit, is 1", 7 - i, pattern.substr(i, i)));
      endcase
    end
  endfunction

  // The line bits recovered from the mapped bytes match the line sent, from
  // one lock on, for at least `bits` bits
  task automatic standard_result(int g, longint bits);
    $display("channel %0d standard demapper: %0d bytes read, %0d faults, %0d locks, %0d line bits matched",
             g, standard_bytes[g], standard_faults[g], standard_payload[g].locks, standard_payload[g].compared);
    if (standard_bytes[g] == 0)
      fail($sformatf("channel %0d: the standard demapper read no row", g));
    if (!standard_payload[g].locked || standard_payload[g].compared < bits || standard_payload[g].locks != 1)
      fail($sformatf("channel %0d: the standard demapper recovered %0d line bits in %0d locks, expected %0d in one",
                     g, standard_payload[g].compared, standard_payload[g].locks, bits));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // All 48 channels DS3 at line rate, end to end
  task automatic test_workload();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    int          first;
    int          last;
    real         load;
    real         expected_load;
    int          value;

    mask          = all_mask();
    expected_load = 100.0 * CHANNELS * DS3_BYTES / FRAME_CYCLES;
    power_on();

    // Each frame starts at a row, for the early pulses at the end
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      prepare_channel(g, 0, PAYLOAD_RANDOM, SPE_COLUMNS * random.below(DS3_BYTES / SPE_COLUMNS));
      channel[g].payload.checking = 1;
    end
    bring_up(mask, 0, 0);
    wait_framed(mask, 200000, framed);
    wait_compared(mask, 6000, 60000);

    // Mapped bytes per cycle per partition over whole frame periods
    first = 2;
    last  = frame_pulses;
    if (last - first < 3) begin
      fail("fewer than three frame periods to measure the load");
    end else begin
      load = 100.0 * real'(bytes_at_pulse[last] - bytes_at_pulse[first]) / (real'((last - first) * FRAME_CYCLES) * PARTS);
      $display("FIGURE egress_load_pct %0.3f", load);
      $display("FIGURE channels_per_partition %0d", CHANNELS);
      if (load < expected_load - 0.3 || load > expected_load + 0.3)
        fail($sformatf("egress load %0.3f%%, expected %0.3f%%", load, expected_load));
    end

    // Clean lines leave every counter at zero
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      check_status(g, 11'h407, 11'h003, "expected in frame, initialized, no slip, no alarm");
      for (int k = 0; k < COUNTERS; k++) begin
        read_counter(g, k, value);
        if (value != 0)
          fail($sformatf("COUNT[%0d][%0d] is %0d on a clean line", g, k, value));
      end
    end
    read_register(REG_STATUS, data);
    if (data[3])
      fail("ILV_DROP set at line rate");

    cut_frames();
  endtask

  // A pulse 21m + 2 to 21m + 4 cycles after the previous one comes two to
  // four cycles after the slots of the lowest channels. With m = 90, the
  // channels below that offset send byte 90 last and the others byte 89,
  // so every frame keeps 22 whole words, up to the path overhead byte of its
  // second row. The pointers are multiples of 87, so the first row is whole
  // and the next frame starts at a row. The line bits between the two rows
  // are then those of the unfinished word alone.
  localparam int CUT_BYTE_TIMES = SPE_COLUMNS + 3;
  localparam int CUT_KEPT_BYTES = SPE_COLUMNS + 1;
  localparam int CUT_LOST_BITS  = 24;
  localparam int CUT_OFFSETS    = 3;

  task automatic cut_frames();
    int pulses;
    int lost;
    int worst;
    int cuts;

    for (int n = 0; n < CUT_OFFSETS; n++) begin
      pulses = frame_pulses;
      while (frame_pulses == pulses)
        wait_cycles(1);
      frame_length = BYTE_CYCLES * CUT_BYTE_TIMES + 2 + n;
      for (int g = 0; g < ALL_CHANNELS; g++)
        channel[g].cut_due = 1;
      while (frame_pulses == pulses + 1)
        wait_cycles(1);
    end

    // The frame after the last cut is demapped once whole
    pulses = frame_pulses;
    while (frame_pulses == pulses)
      wait_cycles(1);
    wait_cycles(200);

    worst = 0;
    cuts  = 0;
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      if (channel[g].cut_bytes.size() != CUT_OFFSETS || channel[g].cut_due)
        fail($sformatf("channel %0d had %0d frames cut by the %0d early pulses", g, channel[g].cut_bytes.size(), CUT_OFFSETS));
      foreach (channel[g].cut_bytes[i])
        if (channel[g].cut_bytes[i] != CUT_KEPT_BYTES)
          fail($sformatf("channel %0d kept %0d bytes of the frame cut %0d cycles after the previous pulse, expected %0d",
                         g, channel[g].cut_bytes[i], BYTE_CYCLES * CUT_BYTE_TIMES + 2 + i, CUT_KEPT_BYTES));
      if (channel[g].payload.cut_lost.size() != channel[g].cut_bytes.size())
        fail($sformatf("channel %0d payload not found again after %0d of its cuts",
                       g, channel[g].cut_bytes.size() - channel[g].payload.cut_lost.size()));
      foreach (channel[g].payload.cut_lost[i]) begin
        lost = int'(channel[g].payload.cut_lost[i]);
        cuts++;
        if (lost > worst)
          worst = lost;
        if (lost < 0 || lost > CUT_LOST_BITS)
          fail($sformatf("channel %0d resumes %0d line bits on at the cut by a pulse %0d cycles after the previous, expected 0 to %0d",
                         g, lost, BYTE_CYCLES * CUT_BYTE_TIMES + 2 + i, CUT_LOST_BITS));
      end
    end
    $display("early frame pulses: %0d cuts measured, at most %0d line bits lost at one", cuts, worst);
  endtask

  // Channels 3 and 4 of lane 1 swing their buffers between about 60 and
  // 110 bytes, so their S2 decisions change from one subframe to the next,
  // unlike those of the other E3 channels of the partition. In every subframe
  // of every channel the five C2 bits and S2 must still agree.
  localparam int SWING_FIRST  = CHANNELS + 3;
  localparam int SWING_LAST   = CHANNELS + 4;
  localparam int SWINGS       = 3;
  localparam int BURST_LENGTH = 300;
  localparam int PAUSE_LENGTH = 1550;
  localparam int SWING_HALF   = 5400;

  task automatic swing_second_decisions();
    for (int n = 0; n < SWINGS; n++) begin
      for (int g = SWING_FIRST; g <= SWING_LAST; g++)
        interval[g] = 5.0;
      wait_cycles(BURST_LENGTH);
      for (int g = SWING_FIRST; g <= SWING_LAST; g++)
        interval[g] = line_interval(g);
      wait_cycles(SWING_HALF - BURST_LENGTH);

      for (int g = SWING_FIRST; g <= SWING_LAST; g++)
        feeding[g] = 0;
      wait_cycles(PAUSE_LENGTH);
      for (int g = SWING_FIRST; g <= SWING_LAST; g++) begin
        feeding[g] = 1;
        due[g]     = real'(cycle);
      end
      wait_cycles(SWING_HALF - PAUSE_LENGTH);
    end
    wait_cycles(FRAME_CYCLES);
  endtask

  // With POINTER 746, C-3 column 18 of the first subframe's first row,
  // where S2 is decided, is the last byte of each TUG-3 frame of the
  // channel (byte 773), and C-3 column 19 is byte 1 of the next frame. The
  // channel loses frame in the idle byte times between, after its buffer
  // was lifted above 84 bytes. The decision taken at column 18 is data and
  // holds (specification, stuffing, buffer start and AIS), so the next
  // frame's first subframe carries C2 bits 00000 and S2 as a one of the AIS.
  localparam int GAP_CHANNEL     = 2 * CHANNELS + 1;
  localparam int GAP_POINTER     = VC3_BYTES - 1 - 18;
  localparam int GAP_LAST_BYTE   = TUG3_COLUMNS * 9 - 1;
  localparam int GAP_BURST       = 150;
  localparam int GAP_LOSS_AFTER  = 150;

  // Egress byte k of channel c leaves EGRESS_DELAY + 21k + c cycles after
  // the frame pulse (see losses_in_row), and byte 1 of the next frame about
  // 400 cycles after byte 773, so a loss of frame 150 cycles after byte 773
  // leaves is clear of both passes.
  task automatic loss_after_second_decision();
    int     g;
    longint ais_before;
    longint last_byte;

    g = GAP_CHANNEL;
    channel[g].payload.strict = 0;
    ais_before = channel[g].demap.ais_second;
    interval[g] = 5.0;
    wait_cycles(GAP_BURST);
    interval[g] = line_interval(g);

    last_byte = pulse_cycle[0] + longint'(EGRESS_DELAY + BYTE_CYCLES * GAP_LAST_BYTE + g % CHANNELS);
    while (last_byte < cycle + LOSS_DELAY + LOSS_LEAD)
      last_byte += FRAME_CYCLES;
    while (cycle < last_byte + GAP_LOSS_AFTER - LOSS_DELAY - LOSS_LEAD)
      wait_cycles(1);
    early[g] = 3;

    // The next frame reaches the model once it is complete on the add bus
    wait_cycles(2 * FRAME_CYCLES + 1000);
    $display("channel %0d: %0d subframes with S2 in AIS after a loss of frame between frames",
             g, channel[g].demap.ais_second - ais_before);
    if (channel[g].demap.ais_second == ais_before)
      fail($sformatf("channel %0d: no subframe after a loss of frame between frames carried S2 as data, decided at C-3 column 18 with the buffer above 84 bytes",
                     g));
  endtask

  // E3 channels mixed with DS3, end to end, with FAS and A-bit errors
  task automatic test_e3();
      logic [47:0] mask;
    logic [47:0] payload_mask;
    bit          framed;
    int          wanted [COUNTERS];
    bit          check [COUNTERS];

    power_on();
    mask         = all_mask();
    payload_mask = all_mask();
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      bit mode_e3;
      int pointer;
      mode_e3 = (g < 2 * CHANNELS) || (g % CHANNELS < CHANNELS / 2);
      pointer = random.below(mode_e3 ? VC3_BYTES : DS3_BYTES);
      if (g == GAP_CHANNEL)
        pointer = GAP_POINTER;
      prepare_channel(g, mode_e3, PAYLOAD_RANDOM, pointer);
    end
    for (int g = 0; g < 4; g++)
      payload_mask[g] = 0;
    watch_standard(STANDARD_E3);
    watch_standard(STANDARD_DS3);

    // Channel 3 finds a false alignment signal first, and its check fails
    // at bit 0 of a byte whose bit 0 ends a second false signal, which the
    // search must take at once. Its payload 0xFFFF0000 holds no other
    // alignment signal, so the search has no other path to the true one.
    prepare_channel(3, 1, PAYLOAD_PATTERN, random.below(VC3_BYTES));
    channel[3].e3_source.position = 100;
    channel[3].e3_source.plant_at.push_back(6);
    channel[3].e3_source.plant_at.push_back(6 + E3_FRAME_BITS + 1);

    bring_up(mask, real'(CHANNELS), 1);
    for (int g = 0; g < 4; g++)
      fast_until_framed[g] = 0;

    // Channel 3 of lanes 1 to 3 frames before its first egress frame, so
    // its slip buffer drops its oldest bytes for thousands of cycles
    for (int lane = 1; lane < PARTS; lane++)
      interval[lane * CHANNELS + 3] = 5.0;
    wait_framed(mask, 80000, framed);

    // Errors on four E3 channels fed fast
    for (int g = 0; g < 4; g++)
      clear_counters(g);
    for (int n = 0; n < 3; n++) begin
      channel[0].e3_source.fas_count = 1;
      wait_line_frames(0, 2);
    end
    channel[1].e3_source.alarm = 1;
    channel[2].e3_source.fas_count = 4;
    wait_line_frames(1, 4);
    check_status(1, 11'h400, 11'h400, "expected the remote alarm (A bit) set");
    channel[1].e3_source.alarm = 0;
    wait_line_frames(1, 2);
    wait_cycles(600);
    check_status(1, 11'h400, 11'h000, "expected the remote alarm cleared");

    for (int k = 0; k < COUNTERS; k++) begin
      wanted[k] = 0;
      check[k]  = 1;
    end
    expect_model_counters(0);
    expect_model_counters(1);
    expect_model_counters(3);
    wanted[COUNT_OOF] = 1;
    for (int k = 0; k < COUNTERS; k++)
      check[k] = (k == COUNT_OOF || k == COUNT_SPACING);
    expect_counters(2, wanted, check);
    for (int g = CHANNELS; g < ALL_CHANNELS; g++) begin
      check_status(g, 11'h401, 11'h001, "expected in frame with no remote alarm on a clean line");
      expect_model_counters(g);
    end

    // Channel GAP_CHANNEL loses frame and is left out of the last payload
    // comparison
    payload_mask[GAP_CHANNEL] = 0;
    fork
      swing_second_decisions();
      loss_after_second_decision();
    join
    wait_compared(payload_mask, 4000, 60000);
    standard_result(STANDARD_E3, 4000);
    standard_result(STANDARD_DS3, 4000);
  endtask

  // A full buffer of 164 bytes lasts about 3,900 cycles at the DS3 rate
  localparam int EMPTY_CYCLES = 5000;

  // Framing from random bit offsets and payloads
  task automatic test_acquire();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    real         mean;
    longint      worst;

    power_on();
    mask = all_mask();
    for (int g = 0; g < ALL_CHANNELS; g++)
      prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, real'(CHANNELS), 0);
    wait_framed(mask, 150000, framed);
    mean  = 0;
    worst = 0;
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      mean += real'(framed_bits[g]) / ALL_CHANNELS;
      if (framed_bits[g] > worst)
        worst = framed_bits[g];
    end
    $display("FIGURE acquisition_bits %0.0f", mean);
    $display("acquisition: worst channel %0d bits", worst);
    if (framed && mean > 10000.0 + 3.0 * MFRAME_BITS)
      fail($sformatf("mean acquisition %0.0f bits over 10,000 bits plus three M-frames", mean));

    // Once found, frames hold. The lines run faster than they are mapped,
    // so every slip buffer overflows and reports a slip, which its read
    // clears once the lines stop.
    wait_cycles(4000);
    for (int g = 0; g < ALL_CHANNELS; g++)
      check_status(g, 11'h007, 11'h007, "expected to stay in frame, with the slip of its overflowing buffer");
    for (int g = 0; g < ALL_CHANNELS; g++)
      feeding[g] = 0;
    wait_cycles(200);
    for (int g = 0; g < ALL_CHANNELS; g++)
      read_register(status_address(g), data);
    for (int g = 0; g < ALL_CHANNELS; g++)
      check_status(g, 11'h004, 11'h000, "expected SLIP cleared by its read");

    // The full buffers run empty, each with one slip
    wait_cycles(EMPTY_CYCLES);
    for (int g = 0; g < ALL_CHANNELS; g++)
      check_status(g, 11'h007, 11'h007, "expected the slip of its buffer running empty");
  endtask

  // Repeating 0xFFFF0000 payload must frame within 1,060,000 bits
  task automatic test_pattern();
      logic [47:0] mask;
    bit          framed;

    power_on();
    mask = '0;
    for (int lane = 0; lane < PARTS; lane++) begin
      int g;
      g = lane * CHANNELS;
      prepare_channel(g, 0, PAYLOAD_PATTERN, random.below(DS3_BYTES));
      channel[g].payload.match_bits = MFRAME_BITS + 400;

      // Each lane starts its line at another F phase against the payload
      channel[g].ds3.position = BLOCK_BITS - 2 * (lane + 1);
      mask[g] = 1;
    end

    // At one byte per five cycles the bound is 662,500 cycles of feed
    bring_up(mask, 5.0, 1);
    wait_framed(mask, PATTERN_BOUND_BITS / 8 * 5 + 2000, framed);
    for (int lane = 0; lane < PARTS; lane++) begin
      int g;
      g = lane * CHANNELS;
      $display("pattern channel %0d framed after %0d bits", g, framed_bits[g]);
      if (framed_bits[g] > PATTERN_BOUND_BITS)
        fail($sformatf("pattern channel %0d framed after %0d bits, over %0d", g, framed_bits[g], PATTERN_BOUND_BITS));
    end
    if (framed)
      wait_compared(mask, 2000, 80000);
  endtask

  // DS3 errors against the counters
  task automatic test_errors();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    int          wanted [COUNTERS];
    bit          check [COUNTERS];

    power_on();
    mask = lanes_mask(5) | 48'((1 << CHANNELS) - 1);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, 5.0, 0);
    wait_framed(mask, 120000, framed);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        clear_counters(g);
    check_status(CHANNELS + 1, 11'h008, 11'h000, "expected no FEAC code yet");

    // FEAC takes 16 M-frames, so it starts first
    channel[CHANNELS + 1].ds3.send_feac(6'h2B);
    channel[CHANNELS + 2].ds3.remote_alarm = 1;
    for (int n = 0; n < 3; n++) begin
      channel[0].ds3.f_once    = (n == 1) ? 2 : 1;
      channel[1].ds3.m_once    = 1;
      channel[2].ds3.p_once    = 1;
      channel[3].ds3.info_once = 1;
      channel[4].ds3.cp_once   = 1;
      channel[5].ds3.febe_once = (n != 1);
      channel[5].ds3.cp_once   = (n != 0);
      channel[6].ds3.info_once = (n == 2);
      channel[7].ds3.f_once    = n;
      channel[8].ds3.p_once    = 1;
      channel[8].ds3.febe_once = (n == 1);
      channel[CHANNELS + 0].ds3.febe_once = 1;
      for (int lane = 2; lane < PARTS; lane++) begin
        channel[lane * CHANNELS + 0].ds3.f_once    = 1;
        channel[lane * CHANNELS + 1].ds3.m_once    = 1;
        channel[lane * CHANNELS + 2].ds3.p_once    = 1;
        channel[lane * CHANNELS + 3].ds3.info_once = 1;
        channel[lane * CHANNELS + 4].ds3.febe_once = 1;
      end
      wait_line_frames(1, 2);
    end
    check_status(CHANNELS + 2, 11'h400, 11'h400, "expected the remote alarm (X bits) set");
    channel[CHANNELS + 2].ds3.remote_alarm = 0;
    channel[CHANNELS + 3].ds3.f_once = 3;
    channel[CHANNELS + 4].ds3.m_once = 1;
    wait_line_frames(CHANNELS + 4, 1);
    channel[CHANNELS + 4].ds3.m_once = 1;
    wait_line_frames(CHANNELS + 4, 2);
    check_status(CHANNELS + 2, 11'h400, 11'h000, "expected the remote alarm cleared");

    // Every counter of the clean and injected channels
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g] && g != CHANNELS + 1 && g != CHANNELS + 3 && g != CHANNELS + 4)
        expect_model_counters(g);
    for (int k = 0; k < COUNTERS; k++) begin
      wanted[k] = 0;
      check[k]  = (k == COUNT_OOF || k == COUNT_SPACING);
    end
    wanted[COUNT_OOF] = 1;
    expect_counters(CHANNELS + 3, wanted, check);
    expect_counters(CHANNELS + 4, wanted, check);

    wait_line_frames(CHANNELS + 1, 17);
    wait_cycles(800);
    expect_model_counters(CHANNELS + 1);
    if (channel[CHANNELS + 1].line.expected[COUNT_FEAC] != 1)
      fail("the FEAC code word was not sent once");
    read_register(status_address(CHANNELS + 1), data);
    if (!data[3] || data[9:4] != 6'h2B)
      fail($sformatf("CHAN_STS of lane 1 channel 1 is %03h, expected FEAC_VALID with code 2b", data[10:0]));

    // Channels 15 and 16 frame again after their loss of frame
    mask = '0;
    mask[CHANNELS + 3] = 1;
    mask[CHANNELS + 4] = 1;
    wait_framed(mask, 60000, framed);
  endtask

  // Each reset alone in mid-traffic, and accesses right after each
  task automatic test_reset();
      logic [47:0] mask;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          framed;
    int          value;

    power_on();
    mask = lanes_mask(4);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, 5.0, 1);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);

    // Core alone, with a counter read accepted just before
    for (int phase = 0; phase < 2; phase++) begin
      fork
        begin
          axi_read(counter_address(5, 0), data, response, done);
          if (!done || (response != 2'b00 && response != 2'b10))
            fail($sformatf("counter read across a core reset ended %0d", response));
          if (response == 2'b10 && data != 0)
            fail("SLVERR read returned data");
        end
        begin
          @(posedge s_axi_aclk iff (s_axi_arvalid && s_axi_arready));
          pulse_core_reset(4, phase);
        end
      join

      // First cycle after the release
      read_register(REG_STATUS, data);
      if (!data[2])
        fail("STATUS read after the core reset shows CORE_READY low");
      for (int g = 0; g < ALL_CHANNELS; g += 7) begin
        read_register(config_address(g), data);
        if (data[11:0] != config_word[g])
          fail($sformatf("CHAN_CFG[%0d] is %03h after a core reset, expected %03h", g, data[11:0], config_word[g]));
      end
      read_counter(5, 0, value);
      if (value != 0)
        fail("counter not cleared by the core reset");
    end

    // Core alone, with a write accepted just before
    fork
      begin
        axi_write(config_address(3), 32'(config_word[3]), 4'hF, response, done);
        if (!done || (response != 2'b00 && response != 2'b10))
          fail("configuration write across a core reset did not end");
      end
      begin
        @(posedge s_axi_aclk iff (s_axi_awvalid && s_axi_awready));
        pulse_core_reset(4, 1);
      end
    join
    write_register(config_address(4), 32'(config_word[4]));

    // AXI alone, during a configuration write to channel 22; counters stay
    early[1] = 2;
    wait_cycles(400);
    fork
      begin
        axi_write(config_address(22), 32'h0000_0C10, 4'hF, response, done);
      end
      begin
        @(posedge s_axi_aclk iff s_axi_awvalid);
        pulse_axi_reset(4, 0);
      end
    join
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      config_word[g] = '0;
      config_time[g] = cycle;
      silent[g]      = 1;
      silent_from[g] = cycle + 600;
    end
    fork
      begin
        logic [1:0] write_response;
        bit         write_done;
        axi_write(config_address(ALL_CHANNELS - 1), 32'h0000_0123, 4'hF, write_response, write_done);
        if (!write_done || write_response != 2'b00)
          fail("write in the first cycle after the AXI reset failed");
      end
      begin
        read_register(REG_ID, data);
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h after the AXI reset", data));
      end
    join
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      read_register(config_address(g), data);
      if (data[11:0] != (g == ALL_CHANNELS - 1 ? 12'h123 : 12'h000))
        fail($sformatf("CHAN_CFG[%0d] is %03h after the AXI reset", g, data[11:0]));
    end
    wait_cycles(800);
    read_counter(1, COUNT_SPACING, value);
    if (value != 1)
      fail($sformatf("spacing counter of channel 1 is %0d after the AXI reset, expected 1", value));
    write_register(config_address(ALL_CHANNELS - 1), 32'h0);

    // AXI alone at the other phase
    pulse_axi_reset(4, 1);
    read_register(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h after the second AXI reset", data));

    // Through bus alone, while the add bus is quiet
    pulse_thru_reset(2);
    repeat (8) @(posedge thru_clk);

    // Enable again, frame again, payload again
    for (int g = 0; g < ALL_CHANNELS; g++)
      silent[g] = 0;
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g]) begin
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
        set_channel(g);
        start_feed(g, 5.0, 1);
      end
    pulse_thru_reset(2);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
  endtask

  // All resets together at their minimum, from random points of traffic
  task automatic test_reset_all();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    int          value;

    power_on();
    mask = lanes_mask(4);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, 5.0, 1);

    for (int n = 0; n < 6; n++) begin
      bit    axi_busy;
      real   offset;
      int    length;

      wait_cycles(300 + random.below(3000));
      length = (n < 2) ? 4 : 4 + random.below(8);
      offset = real'(random.below(7000)) / 1000.0;

      // Assert at a random point, with an access possibly in flight
      fork
        begin
          if (random.chance(50))
            write_register(config_address(7), 32'(config_word[7]));
          else
            read_register(counter_address(9, 2), data);
        end
        begin
          wait_cycles(random.below(4));
          #(offset);
          core_rst_n    = 1'b0;
          s_axi_aresetn = 1'b0;
          if (n % 3 == 0)
            thru_rst_n = 1'b0;
          axi_idle();
          writes_open = 0;
          reads_open  = 0;
          restart_all();
        end
      join
      wait_cycles(1);
      core_held = 1;
      axi_held  = 1;

      // Release on either core edge against the restarting divider
      wait_cycles(length - 1 + (n % 2));
      #1;
      core_rst_n    = 1'b1;
      s_axi_aresetn = 1'b1;
      thru_rst_n    = 1'b1;
      wait_cycles(2);
      core_held = 0;
      @(posedge s_axi_aclk);
      axi_held = 0;

      // First cycle after the release
      read_register(REG_STATUS, data);
      if (!data[2])
        fail("STATUS shows CORE_READY low after the resets");
      read_register(config_address(7), data);
      if (data[11:0] != 0)
        fail("CHAN_CFG not cleared by the resets");
      read_counter(9, 2, value);
      if (value != 0)
        fail("counter not cleared by the resets");

      for (int g = 0; g < ALL_CHANNELS; g++)
        if (mask[g]) begin
          prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
          set_channel(g);
          start_feed(g, 5.0, 1);
        end
    end

    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
  endtask

  // Memory BIST in mid-traffic
  task automatic test_bist();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    longint      start;
    int          value;

    power_on();
    mask = lanes_mask(4);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, 5.0, 1);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
    early[1] = 2;
    wait_cycles(400);

    write_register(REG_CONTROL, 32'h1);
    restart_all();
    start = cycle;

    // A start while busy is ignored, so the run keeps its length
    wait_cycles(1000);
    write_register(REG_CONTROL, 32'h1);
    do begin
      read_register(REG_STATUS, data);
      if (cycle - start > 60000) begin
        fail("BIST_DONE never rose");
        break;
      end
    end while (!data[1]);
    $display("BIST done after %0d cycles", cycle - start);
    if (cycle - start < BIST_MIN_CYCLES || cycle - start > BIST_MAX_CYCLES)
      fail($sformatf("BIST_DONE read %0d cycles after the start, expected %0d to %0d",
                     cycle - start, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    read_register(REG_BIST_RESULT, data);
    if (data[13:0] != BIST_ALL_PASS)
      fail($sformatf("BIST_RESULT is %04h, expected %04h", data[13:0], BIST_ALL_PASS));
    read_register(REG_CONTROL, data);
    if (data[0])
      fail("CONTROL.BIST_START reads 1");

    // The end of BIST resets the datapath and clears the counters
    wait_core_ready(20000);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g]) begin
        check_status(g, 11'h001, 11'h000, "expected back in hunt after BIST");
        for (int k = 0; k < COUNTERS; k++) begin
          read_counter(g, k, value);
          if (value != 0)
            fail($sformatf("COUNT[%0d][%0d] is %0d after BIST", g, k, value));
        end
        fast_until_framed[g] = 1;
        interval[g]          = 5.0;
      end
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);

    pulse_while_not_ready(mask);
  endtask

  // Every channel sending, and a frame pulse 100 cycles after a core reset
  // and after the end of BIST, while add_ready is still low. The channels
  // initialized by then start frames whose first words are discarded.
  localparam int NOT_READY_PULSE = 100;

  task automatic pulse_while_not_ready(logic [47:0] mask);
    longint starts [ALL_CHANNELS];
    longint start;
    int     pulses;

    for (int g = 0; g < ALL_CHANNELS; g++)
      if (!mask[g]) begin
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
        set_channel(g);
        start_feed(g, line_interval(g), 0);
      end
    pulses = frame_pulses;
    while (frame_pulses == pulses)
      wait_cycles(1);
    wait_cycles(1000);

    for (int n = 0; n < 2; n++) begin
      if (n == 0) begin
        pulse_core_reset(4, 0);
        frame_length = frame_phase + NOT_READY_PULSE - 2;
      end else begin
        write_register(REG_CONTROL, 32'h1);
        restart_all();
        start = cycle;
        while (add_ready && cycle - start < BIST_MAX_CYCLES + 1000)
          wait_cycles(1);
        if (add_ready)
          fail("add_ready did not fall at the end of BIST");
        frame_length = frame_phase + NOT_READY_PULSE;
      end
      for (int g = 0; g < ALL_CHANNELS; g++)
        starts[g] = frame_starts[g];
      pulses = frame_pulses;
      while (frame_pulses == pulses)
        wait_cycles(1);
      if (add_ready)
        fail("add_ready already high at the frame pulse after the restart");

      // Every channel opens its next frame with add_sof
      while (frame_pulses == pulses + 1)
        wait_cycles(1);
      wait_cycles(300);
      for (int g = 0; g < ALL_CHANNELS; g++)
        if (frame_starts[g] == starts[g])
          fail($sformatf("channel %0d started no frame in the %0d cycles after the pulse that met add_ready low",
                         g, FRAME_CYCLES + 300));
    end
    $display("frame pulses while add_ready is low: %0d frames without add_sof", headless_frames);
  endtask

  // Resets of either side of the add bus
  task automatic test_addbus();
      logic [47:0] mask;
    logic [31:0] data;
    bit          framed;
    longint      start;
    longint      words;
    int          quiet;

    power_on();
    mask = lanes_mask(5);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, 5.0, 1);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);

    // Multiplexer alone, twice, with add_ready high throughout
    for (int n = 0; n < 2; n++) begin
      wait_cycles(500 + random.below(500));
      mux_reset = 1;
      wait_cycles(30 + 20 * n);
      mux_reset = 0;
    end

    // Multiplexer alone for one and two cycles while a word leaves in every
    // cycle. An idle add bus means an empty FIFO. The 20 channels complete
    // a word each every 84 cycles, and 252 cycles of stopped draining then
    // leave about 44 words in the FIFO besides the 16 in the multiplexer.
    // Draining stops again as the reset ends. Every word sent on the
    // restart credits must then find a free place, also the one read in
    // the cycle in which add_accept fell.
    for (int length = 1; length <= 2; length++) begin
      start = cycle;
      quiet = 0;
      words = mux.received;
      while (quiet < 20 && cycle - start < 2000) begin
        wait_cycles(1);
        quiet = (mux.received == words) ? quiet + 1 : 0;
        words = mux.received;
      end
      if (quiet < 20)
        fail("the add bus never stayed idle for 20 cycles");
      drain_stop = 1;
      wait_cycles(252);
      drain_stop    = 0;
      drain_percent = 100;
      wait_cycles(10);
      mux_reset = 1;
      wait_cycles(length);
      mux_reset  = 0;
      drain_stop = 1;
      words      = mux.received;
      wait_cycles(60);
      if (mux.received - words > MUX_DEPTH)
        fail($sformatf("the interleaver sent %0d words after a %0d-cycle multiplexer reset, over the %0d credits of the restart",
                       mux.received - words, length, MUX_DEPTH));
      if (mux.occupancy < MUX_DEPTH)
        fail($sformatf("multiplexer buffer holds %0d words after a %0d-cycle reset, below its %0d places",
                       mux.occupancy, length, MUX_DEPTH));
      drain_stop    = 0;
      drain_percent = 90;
    end
    wait_compared(mask, 1500, 40000);

    // Slow and stopped draining
    drain_percent = 30;
    wait_cycles(200);
    drain_stop = 1;
    wait_cycles(80);
    drain_stop    = 0;
    drain_percent = 90;
    wait_compared(mask, 3000, 40000);

    // Core alone with old words still in the multiplexer
    drain_stop = 1;
    start      = cycle;
    while (mux.occupancy < 6 && cycle - start < 2000)
      wait_cycles(1);
    if (mux.occupancy < 6)
      fail("multiplexer buffer did not fill before the core reset");
    pulse_core_reset(4, 0);
    while (!add_ready && cycle - start < 20000)
      wait_cycles(1);
    wait_cycles(20);
    drain_stop = 0;

    // Both sides at once
    wait_cycles(3000);
    fork
      pulse_core_reset(6, 1);
      begin
        wait_cycles(2);
        mux_reset = 1;
        wait_cycles(40);
        mux_reset = 0;
      end
    join

    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g]) begin
        fast_until_framed[g] = 1;
        interval[g]          = 5.0;
      end
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
    read_register(REG_STATUS, data);
    if (data[3])
      fail("ILV_DROP set although the buffer never stayed full");

    drops_at_frame_start(mask);
  endtask

  // The multiplexer grants nothing from DROP_LEAD cycles before a frame
  // pulse until 250 to 550 cycles after it. Every channel fills the FIFO at
  // 0.42 words per cycle in all, so it is full long before the pulse, and
  // the add_sof word of every frame that the pulse starts is dropped. Such
  // a frame must not be sent at all, and no frame may run past its length
  // since its add_sof (checked in frame_start).
  localparam int DROP_ROUNDS       = 3;
  localparam int DROP_LEAD         = 500;
  localparam int DROP_RETURN_FIRST = 250;
  localparam int DROP_RETURN_LAST  = 550;
  localparam int DROP_SETTLE       = 800;

  task automatic drops_at_frame_start(logic [47:0] mask);
    logic [47:0] added;
    logic [31:0] data;
    longint      starts [ALL_CHANNELS];
    longint      deadline;
    longint      stop_at;
    longint      resume;
    longint      words;
    bit          framed;
    int          pulses;
    int          opened;

    // Every channel in frame and sending
    added = all_mask() & ~mask;
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      starts[g] = frame_starts[g];
      if (added[g]) begin
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
        set_channel(g);
        start_feed(g, 5.0, 1);
      end
    end
    wait_framed(added, 120000, framed);

    // Each new channel has opened a frame on the add bus
    deadline = cycle + 2 * FRAME_CYCLES;
    while (added != 0 && cycle < deadline) begin
      wait_cycles(100);
      for (int g = 0; g < ALL_CHANNELS; g++)
        if (frame_starts[g] != starts[g])
          added[g] = 0;
    end
    if (added != 0)
      fail($sformatf("channels %h opened no frame on the add bus after their enable", added));

    // Credits withheld across a pulse, then normal draining. The rounds
    // fall on every second pulse, so the frames between them start whole
    // and lose their ends to the next round.
    lenient = 1;
    for (int n = 0; n < DROP_ROUNDS; n++) begin
      stop_at = pulse_cycle[0] + FRAME_CYCLES - DROP_LEAD;
      if (stop_at < cycle)
        stop_at += FRAME_CYCLES;
      while (cycle < stop_at)
        wait_cycles(1);
      pulses     = frame_pulses;
      drain_stop = 1;
      while (frame_pulses == pulses)
        wait_cycles(1);
      for (int g = 0; g < ALL_CHANNELS; g++)
        starts[g] = frame_starts[g];
      resume = DROP_RETURN_FIRST + random.below(DROP_RETURN_LAST - DROP_RETURN_FIRST + 1);
      wait_cycles(int'(resume));
      drain_stop = 0;
      wait_cycles(DROP_SETTLE);

      opened = 0;
      for (int g = 0; g < ALL_CHANNELS; g++)
        if (frame_starts[g] != starts[g])
          opened++;
      if (opened > 0)
        fail($sformatf("%0d channels sent an add_sof word of the frames started while the FIFO was full", opened));
      read_register(REG_STATUS, data);
      if (!data[3])
        fail($sformatf("ILV_DROP not set by the frames started while the FIFO was full (credits back %0d cycles after the pulse)",
                       resume));

      // The FIFO has drained, and those frames send nothing more
      words = mux.received;
      while (frame_pulses == pulses + 1)
        wait_cycles(1);
      if (mux.received != words)
        fail($sformatf("%0d words sent after the frames whose add_sof words were dropped, before the next frame pulse",
                       mux.received - words));
      $display("cycle %0d: credits back %0d cycles after the frame pulse, %0d frames too long so far",
               cycle, resume, long_frames);
    end

    // The channel models take frames again from each channel's next
    // add_sof, and its first J1 may lie late in that frame, so the payload
    // can take until the second whole frame
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      channel[g].restart();
      start_open[g] = 0;
    end
    lenient = 0;
    wait_compared(all_mask(), 1500, 3 * FRAME_CYCLES + 10000);
  endtask

  // AXI4-Lite collisions and register map
  task automatic test_axi();
      logic [47:0] mask;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_done;
    bit          write_done;
    int          injected [4];
    int          counted [4];
    int          watched [4];
    int          value;

    power_on();
    mask = lanes_mask(2);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    bring_up(mask, real'(CHANNELS), 0);

    // Map
    read_register(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));
    foreach (watched[i]) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0010 : (i == 1) ? 16'h0300 : (i == 2) ? 16'h2000 : 16'hFFFC;
      write_register(address, 32'hFFFF_FFFF);
      read_register(address, data);
      if (data != 0)
        fail($sformatf("unmapped %04h reads %h", address, data));
    end
    write_register(REG_ID, 32'h0);
    read_register(REG_ID, data);
    if (data != ID_VALUE)
      fail("ID changed by a write");

    // Byte strobes on a disabled channel
    axi_write(config_address(ALL_CHANNELS - 1), 32'hFFFF_F3FF, 4'b0001, write_response, write_done);
    read_register(config_address(ALL_CHANNELS - 1), data);
    if (data != 32'h0000_00FF)
      fail($sformatf("the last CHAN_CFG is %h after a strobe 0001 write, expected 000000ff", data));
    axi_write(config_address(ALL_CHANNELS - 1), 32'hFFFF_F5FF, 4'b0010, write_response, write_done);
    read_register(config_address(ALL_CHANNELS - 1), data);
    if (data != 32'h0000_05FF)
      fail($sformatf("the last CHAN_CFG is %h after a strobe 0010 write, expected 000005ff", data));
    write_register(config_address(ALL_CHANNELS - 1), 32'h0);

    // Channels beyond the last read 0
    write_register(config_address(ALL_CHANNELS), 32'h0000_0FFF);
    read_register(config_address(ALL_CHANNELS), data);
    if (data != 0)
      fail($sformatf("CHAN_CFG beyond the last channel reads %h", data));

    // Read and write of one register together
    for (int n = 0; n < 4; n++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (n % 2) ? 32'h0000_0123 : 32'h0000_0000;
      new_value = (n % 2) ? 32'h0000_0000 : 32'h0000_0123;
      @(posedge s_axi_aclk);
      wait_cycles(n / 2);
      fork
        axi_write(config_address(ALL_CHANNELS - 2), new_value, 4'hF, write_response, write_done);
        axi_read(config_address(ALL_CHANNELS - 2), read_data, read_response, read_done);
      join
      if (read_data != old_value && read_data != new_value)
        fail($sformatf("read beside a write returned %h", read_data));
      if (write_response != 0 || read_response != 0)
        fail("read beside a write not OKAY");
      read_register(config_address(ALL_CHANNELS - 2), data);
      if (data != new_value)
        fail($sformatf("CHAN_CFG is %h after the write, expected %h", data, new_value));
    end

    // Counter reads against their updates
    watched = '{0, 1, CHANNELS, 2 * CHANNELS + 1};
    foreach (watched[i]) begin
      read_counter(watched[i], COUNT_SPACING, value);
      injected[i] = 0;
      counted[i]  = 0;
    end
    for (int round = 0; round < 40; round++) begin
      foreach (watched[i]) begin
        if (round % 4 == i % 4 && round < 36) begin
          early[watched[i]] = 2 + random.below(3);
          injected[i]++;
        end
        read_counter(watched[i], COUNT_SPACING, value);
        counted[i] += value;
      end
      wait_cycles(random.below(60));
    end
    wait_cycles(800);
    foreach (watched[i]) begin
      read_counter(watched[i], COUNT_SPACING, value);
      counted[i] += value;
      if (counted[i] != injected[i])
        fail($sformatf("channel %0d: spacing counter reads sum to %0d, %0d violations sent", watched[i], counted[i], injected[i]));
      read_counter(watched[i], COUNT_SPACING, value);
      if (value != 0)
        fail("counter not cleared by its read");
    end

    clear_under_load();

    // Word FIFO overflow sets the sticky ILV_DROP, once frames flow
    while (frame_pulses < 1)
      wait_cycles(100);
    wait_cycles(300);
    lenient    = 1;
    drain_stop = 1;
    wait_cycles(4000);

    // Read once the FIFO has drained, so that no drop can follow the read
    drain_stop = 0;
    wait_cycles(500);
    read_register(REG_STATUS, data);
    if (!data[3])
      fail($sformatf("ILV_DROP not held after the multiplexer stopped (STATUS %h, %0d words held, %0d received)",
                     data, mux.occupancy, mux.received));

    // The drops broke frames, and a first read of a slip buffer may have
    // passed unseen, so no first read is judged after them
    for (int g = 0; g < ALL_CHANNELS; g++) begin
      channel[g].restart();
      start_open[g] = 0;
    end
    lenient = 0;
    read_register(REG_STATUS, data);
    if (data[3])
      fail("ILV_DROP not cleared by its read");
    wait_cycles(FRAME_CYCLES + 400);
  endtask

  // Lane 2 carries five DS3 channels, each a byte every five cycles, so
  // that every cycle of its hunt macro holds a write-back. A channel enabled
  // there, and one that changes to E3, must still initialize within the
  // bound of a write with no other initialization of its partition and
  // parity under way. Lane 3 carries E3 bytes, which write nothing back.
  localparam int LOADED_LANE       = 2;
  localparam int E3_LANE           = 3;
  localparam int FIRST_NEW         = CHANNELS - 2;
  localparam int INIT_ALONE_CYCLES = 242;

  task automatic clear_under_load();
    logic [31:0] data;
    logic [47:0] loaded;

    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++)
      for (int member = 2; member < FIRST_NEW; member++) begin
        int g;
        g = lane * CHANNELS + member;
        prepare_channel(g, lane == E3_LANE, PAYLOAD_RANDOM, 0);
        set_channel(g);
      end
    wait_cycles(300);
    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++)
      for (int member = 2; member < FIRST_NEW; member++) begin
        int g;
        g = lane * CHANNELS + member;
        read_register(status_address(g), data);
        if (!data[1])
          fail($sformatf("channel %0d not initialized 300 cycles after its enable", g));
        start_feed(g, 5.0, 0);
      end

    // The five alone on the loaded lane
    feeding[LOADED_LANE * CHANNELS]     = 0;
    feeding[LOADED_LANE * CHANNELS + 1] = 0;
    wait_cycles(100);
    lane_idle[LOADED_LANE] = 0;

    // A new channel on each lane, then the mode change of channel 0
    loaded = '0;
    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++) begin
      prepare_channel(lane * CHANNELS + FIRST_NEW, 0, PAYLOAD_RANDOM, 0);
      set_channel(lane * CHANNELS + FIRST_NEW);
      loaded[lane * CHANNELS + FIRST_NEW] = 1;
    end
    wait_initialized(loaded, INIT_ALONE_CYCLES);
    loaded = '0;
    loaded[LOADED_LANE * CHANNELS] = 1;
    prepare_channel(LOADED_LANE * CHANNELS, 1, PAYLOAD_RANDOM, 0);
    set_channel(LOADED_LANE * CHANNELS);
    wait_initialized(loaded, INIT_ALONE_CYCLES);
    if (lane_idle[LOADED_LANE] != 0)
      fail($sformatf("the loaded lane was idle in %0d cycles, so the initializations met no full load", lane_idle[LOADED_LANE]));

    // Load off, and every region is written
    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++)
      for (int member = 1; member < FIRST_NEW; member++)
        feeding[lane * CHANNELS + member] = 0;
    wait_cycles(300);
    check_status(LOADED_LANE * CHANNELS, 11'h002, 11'h002,
                 "expected channel 0 initialized once the load stopped");
    check_status(LOADED_LANE * CHANNELS + FIRST_NEW, 11'h002, 11'h002,
                 "expected the new channel initialized once the load stopped");
    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++)
      start_feed(lane * CHANNELS + 1, line_interval(lane * CHANNELS + 1), 0);
    start_feed(LOADED_LANE * CHANNELS, line_interval(LOADED_LANE * CHANNELS), 0);

    // The new channels go, and send nothing more
    for (int lane = LOADED_LANE; lane <= E3_LANE; lane++)
      for (int member = 2; member < CHANNELS; member++) begin
        config_word[lane * CHANNELS + member] = '0;
        write_register(config_address(lane * CHANNELS + member), 32'h0);
      end
  endtask

  // A write reaches the partition within 16 cycles, and CHAN_STS shows the
  // channel's new state some cycles later, so the first read waits
  localparam int STATUS_SETTLE = 64;

  // Polls CHAN_STS until every channel of the mask shows INIT_DONE. A read
  // asked for the limit or later after the channel's configuration write
  // must find it.
  task automatic wait_initialized(logic [47:0] mask, int limit);
    logic [47:0] pending;
    logic [31:0] data;
    longint      asked;

    pending = mask;
    wait_cycles(STATUS_SETTLE);
    while (pending != 0)
      for (int g = 0; g < ALL_CHANNELS; g++)
        if (pending[g]) begin
          asked = cycle;
          read_register(status_address(g), data);
          if (data[1]) begin
            pending[g] = 0;
            $display("channel %0d initialized, read %0d cycles after its configuration write", g, asked - config_time[g]);
          end else if (asked - config_time[g] >= limit) begin
            pending[g] = 0;
            fail($sformatf("channel %0d not initialized %0d cycles after its configuration write, beside a lane with a byte in every cycle",
                           g, asked - config_time[g]));
          end
        end
  endtask

  // Channel enable and DS3/E3 change in mid-traffic
  task automatic test_reconfig();
      logic [47:0] mask;
    logic [47:0] changed;
    logic [31:0] data;
    bit          framed;

    power_on();
    mask = lanes_mask(6);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, g == 2 * CHANNELS || g == 2 * CHANNELS + 1, PAYLOAD_RANDOM, random.below(DS3_BYTES - 20));
    prepare_channel(3 * CHANNELS, 0, PAYLOAD_RANDOM, 900);
    prepare_channel(3 * CHANNELS + 1, 0, PAYLOAD_RANDOM, 782);
    prepare_channel(2 * CHANNELS + 1, 1, PAYLOAD_RANDOM, 764);
    prepare_channel(2 * CHANNELS + 4, 1, PAYLOAD_RANDOM, 800);
    bring_up(mask, 5.0, 1);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
    read_register(config_address(3 * CHANNELS), data);
    if (data[11:0] != config_word[3 * CHANNELS])
      fail("CHAN_CFG of lane 3 channel 0 does not read back its pointer");

    // Disable one, change the mode of two
    config_word[1] = '0;
    write_register(config_address(1), 32'h0);
    silent[1]      = 1;
    silent_from[1] = cycle + 400;
    channel[1].payload.checking = 0;

    prepare_channel(2, 1, PAYLOAD_RANDOM, random.below(VC3_BYTES));
    set_channel(2);
    start_feed(2, 5.0, 1);
    prepare_channel(2 * CHANNELS, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    set_channel(2 * CHANNELS);
    start_feed(2 * CHANNELS, 5.0, 1);
    wait_cycles(3000);
    check_status(1, 11'h003, 11'h000, "expected a disabled channel idle");

    // Mode changes of channels 2 and 3 beside live channels. Their clears
    // must leave the regions of channels 0, 1, 4 and 5 in the same macros
    // untouched. The two changes lie 2,000 cycles (60 to 84 line bytes)
    // apart, so between them they meet every part of those buffers.
    for (int n = 0; n < 2; n++) begin
      for (int lane = 1; lane <= 2; lane++)
        for (int member = 2; member <= 3; member++) begin
          int g;
          g = lane * CHANNELS + member;
          prepare_channel(g, n == 0, PAYLOAD_RANDOM, random.below(VC3_BYTES));
          set_channel(g);
          start_feed(g, 5.0, 1);
        end
      wait_cycles(2000);
    end

    // Enable again
    silent[1] = 0;
    prepare_channel(1, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    set_channel(1);
    start_feed(1, 5.0, 1);
    changed = '0;
    changed[1]  = 1;
    changed[2]  = 1;
    changed[2 * CHANNELS] = 1;
    changed[CHANNELS + 2] = 1;
    changed[CHANNELS + 3] = 1;
    changed[2 * CHANNELS + 2] = 1;
    changed[2 * CHANNELS + 3] = 1;
    wait_framed(changed, 120000, framed);
    wait_compared(mask, 1500, 40000);

    mid_frame_changes(mask);
  endtask

  // DS3/E3 changes that land at a random point of a frame, and so at any
  // cycle against the channel's byte slots. A byte of the cut frame still
  // on its way through the mapper must not reach the new path parity, so
  // the first B3 after each change covers only the envelope bytes before
  // the first J1. The pointers keep that B3 in the first frame.
  localparam int     CHANGES         = 24;
  localparam int     CHANGE_GAP      = 4000;
  localparam int     CHANGE_EARLIEST = 600;
  localparam int     CHANGE_LATEST   = 15000;
  localparam longint JUDGE_LIMIT     = 2 * FRAME_CYCLES + 2000;

  // The last change of each channel, and the first B3 checks before it
  bit           change_open [ALL_CHANNELS];
  longint       change_cycle [ALL_CHANNELS];
  longint       change_checks [ALL_CHANNELS];
  int           changes_judged;

  task automatic mid_frame_changes(logic [47:0] mask);
    int          members [$];
    logic [47:0] pool;
    longint      phase;
    int          g;
    bit          mode_e3;
    bit          framed;

    pool = '0;
    for (int lane = 0; lane < PARTS; lane++)
      for (int member = 4; member <= 5; member++) begin
        members.push_back(lane * CHANNELS + member);
        pool[lane * CHANNELS + member] = 1;
      end
    foreach (change_open[i])
      change_open[i] = 0;
    changes_judged = 0;

    for (int n = 0; n < CHANGES; n++) begin
      g = members[n % members.size()];
      await_first_b3(g, pool);

      // In mid-frame, after the frame's add_sof word and before its last byte
      wait_cycles(1 + random.below(CHANGE_GAP));
      phase = cycle - pulse_cycle[0];
      if (phase < CHANGE_EARLIEST || phase > CHANGE_LATEST) begin
        while (cycle - pulse_cycle[0] > CHANGE_LATEST)
          wait_cycles(1);
        wait_cycles(CHANGE_EARLIEST + random.below(CHANGE_GAP));
      end

      mode_e3 = !config_word[g][10];
      prepare_channel(g, mode_e3, PAYLOAD_RANDOM,
                      mode_e3 ? random.below(VC3_BYTES - VC3_COLUMNS) : random.below(DS3_BYTES - SPE_COLUMNS));
      channel[g].payload.checking = 0;
      change_checks[g] = channel[g].demap.first_b3_checks;
      set_channel(g);
      change_cycle[g] = cycle;
      change_open[g]  = 1;
      start_feed(g, 5.0, 1);
    end
    foreach (members[i])
      await_first_b3(members[i], pool);

    $display("DS3/E3 changes in mid-frame: %0d of %0d first B3 judged", changes_judged, CHANGES);
    if (changes_judged != CHANGES)
      fail($sformatf("only %0d of %0d first B3 after a DS3/E3 change were judged", changes_judged, CHANGES));
    wait_framed(pool, 120000, framed);
    wait_compared(mask, 1500, 40000);
  endtask

  // Waits for the frame that carries the first B3 after the channel's last
  // change, and fails once it is overdue
  task automatic await_first_b3(int g, logic [47:0] pool);
    if (!change_open[g])
      return;
    while (channel[g].demap.first_b3_checks == change_checks[g] && cycle - change_cycle[g] < JUDGE_LIMIT) begin
      wait_cycles(200);
      slow_when_framed(pool);
    end
    change_open[g] = 0;
    if (channel[g].demap.first_b3_checks == change_checks[g])
      fail($sformatf("channel %0d: no first B3 judged within %0d cycles of its DS3/E3 change", g, JUDGE_LIMIT));
    else
      changes_judged++;
  endtask

  // A channel fed fast until framed drops to its line rate once CHAN_STS
  // shows it in frame
  task automatic slow_when_framed(logic [47:0] mask);
    logic [31:0] data;
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g] && fast_until_framed[g] && cycle - config_time[g] > STATUS_SETTLE) begin
        read_register(status_address(g), data);
        if (data[0]) begin
          fast_until_framed[g] = 0;
          interval[g]          = line_interval(g);
        end
      end
  endtask

  // At one byte per five cycles the buffer gains about 0.16 bytes per cycle,
  // from 84 to the 164 that overflow in about 500 cycles. Without input it
  // loses 80 bytes in about 1,900.
  localparam int OVERFLOW_CYCLES = 700;
  localparam int DRAIN_CYCLES    = 1900;

  // The odd channel beside each violated one sends every five cycles while
  // the violated channel's hunt context is cleared. It keeps every byte, and
  // its strict payload check sees any that is lost.
  task automatic neighbours_at_full_rate(bit on);
    int g;
    for (int lane = 0; lane < 2; lane++) begin
      g = lane * CHANNELS + 1;
      interval[g] = on ? 5.0 : line_interval(g);
      if (on)
        due[g] = real'(cycle);
    end
  endtask

  // The five-cycle spacing broken
  task automatic test_spacing();
      logic [47:0] mask;
    logic [47:0] broken;
    bit          framed;
    int          value;
    int          wanted [COUNTERS];
    bit          check [COUNTERS];

    power_on();
    mask = lanes_mask(2);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g])
        prepare_channel(g, 0, PAYLOAD_RANDOM, random.below(DS3_BYTES));
    prepare_channel(2, 0, PAYLOAD_RANDOM, 0);
    bring_up(mask, 5.0, 1);
    set_channel(2);
    start_feed(2, 7.0, 0);
    wait_framed(mask, 120000, framed);
    wait_compared(mask, 1500, 40000);
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g] || g == 2)
        clear_counters(g);

    // In frame at 3 and 4 cycles, hunting at 2
    neighbours_at_full_rate(1);
    early[0]  = 3;
    early[CHANNELS] = 4;
    early[2]  = 2;
    channel[0].payload.strict  = 0;
    channel[CHANNELS].payload.strict = 0;
    wait_cycles(40);
    neighbours_at_full_rate(0);
    check_status(0, 11'h001, 11'h000, "expected out of frame after a spacing violation");
    check_status(CHANNELS, 11'h001, 11'h000, "expected out of frame after a spacing violation");
    wait_cycles(400);

    for (int k = 0; k < COUNTERS; k++) begin
      wanted[k] = 0;
      check[k]  = 1;
    end
    wanted[COUNT_SPACING] = 1;
    check[COUNT_OOF]      = 0;
    check[COUNT_F]        = 0;
    expect_counters(0, wanted, check);
    expect_counters(CHANNELS, wanted, check);
    expect_counters(2, wanted, check);
    wanted[COUNT_SPACING] = 0;
    check[COUNT_OOF]      = 1;
    check[COUNT_F]        = 1;
    for (int g = 0; g < ALL_CHANNELS; g++)
      if (mask[g] && g != 0 && g != CHANNELS)
        expect_counters(g, wanted, check);

    // Both frame again, the others never lost their payload
    broken = '0;
    broken[0]  = 1;
    broken[CHANNELS] = 1;
    fast_until_framed[0]  = 1;
    fast_until_framed[CHANNELS] = 1;
    interval[0]  = 5.0;
    interval[CHANNELS] = 5.0;
    wait_framed(broken, 120000, framed);
    wait_compared(mask, 1500, 40000);

    // Channel 1 of every lane overflows its slip buffer. The payload check
    // stays on, so every byte lost must be covered by a SLIP report.
    for (int lane = 0; lane < PARTS; lane++)
      check_status(lane * CHANNELS + 1, 11'h007, 11'h003, "expected in frame with no slip before the overflow");
    for (int lane = 0; lane < PARTS; lane++)
      interval[lane * CHANNELS + 1] = 5.0;
    wait_cycles(OVERFLOW_CYCLES);
    for (int lane = 0; lane < PARTS; lane++) begin
      interval[lane * CHANNELS + 1] = line_interval(lane * CHANNELS + 1);
      feeding[lane * CHANNELS + 1]  = 0;
    end
    wait_cycles(DRAIN_CYCLES);
    for (int lane = 0; lane < PARTS; lane++) begin
      check_status(lane * CHANNELS + 1, 11'h007, 11'h007, "expected a slip after the slip buffer overflowed");
      check_status(lane * CHANNELS + 1, 11'h004, 11'h000, "expected SLIP cleared by its read");
      feeding[lane * CHANNELS + 1] = 1;
      due[lane * CHANNELS + 1]     = real'(cycle);
    end
    wait_compared(mask, 1500, 40000);

    losses_in_row();
  endtask

  // ==========================================================================
  // Loss of frame between a row's C bits and its S bit
  // ==========================================================================

  // Egress byte k of channel c leaves about 21k + c cycles after the frame
  // pulse, and an ingress byte reaches the mapper's state a few cycles after
  // it is sent. Both delays are small against the 21 cycles of a column.
  localparam int EGRESS_DELAY    = 14;
  localparam int LOSS_DELAY      = 12;
  localparam int LOSS_LEAD       = 15;

  // A short burst lifts the buffer above 84 bytes, so every row carries data
  localparam int BURST_CYCLES    = 100;
  localparam int SETTLE_CYCLES   = 2000;

  // Columns of the SPE that lie after the first C bit and at least six
  // information bytes before the S bit
  localparam int EARLY_COLUMN    = 20;
  localparam int LATE_COLUMN     = 45;

  // First cycle at or after a given one in which SPE column `column` of some
  // row of channel g leaves the partition
  function automatic longint column_cycle(int g, int column, longint after);
    longint best;
    longint when;
    int     k;
    best = NEVER;
    for (int frame = 0; frame < 3; frame++)
      for (int row = 0; row < 9; row++) begin
        k    = (row * SPE_COLUMNS + column - 1 + channel[g].demap.pointer) % DS3_BYTES;
        when = pulse_cycle[0] + longint'(frame * FRAME_CYCLES + EGRESS_DELAY + BYTE_CYCLES * k + g % CHANNELS);
        if (when >= after && when < best)
          best = when;
      end
    return best;
  endfunction

  // Spacing violations timed into two columns of a row, and F-bit losses at
  // no chosen place. The rows are checked by the model's demapper: with C
  // bits 00000, S is an information bit and is 1 in AIS.
  task automatic losses_in_row();
    int     timed [2];
    int     columns [2];
    int     loose [2];
    longint ais_before [ALL_CHANNELS];
    longint target;

    timed   = '{2 * CHANNELS, 3 * CHANNELS};
    columns = '{EARLY_COLUMN, LATE_COLUMN};
    loose   = '{2 * CHANNELS + 1, 3 * CHANNELS + 1};
    for (int g = 0; g < ALL_CHANNELS; g++)
      ais_before[g] = channel[g].demap.ais_rows;

    foreach (timed[i]) begin
      channel[timed[i]].payload.strict = 0;
      channel[loose[i]].payload.strict = 0;
      interval[timed[i]] = 5.0;
      interval[loose[i]] = 5.0;
    end
    wait_cycles(BURST_CYCLES);
    foreach (timed[i]) begin
      interval[timed[i]] = line_interval(timed[i]);
      interval[loose[i]] = line_interval(loose[i]);
    end
    wait_cycles(SETTLE_CYCLES);

    foreach (timed[i]) begin
      target = column_cycle(timed[i], columns[i], cycle + LOSS_DELAY + LOSS_LEAD + 50);
      while (cycle < target - LOSS_DELAY - LOSS_LEAD)
        wait_cycles(1);
      early[timed[i]] = 3;
      channel[loose[i]].ds3.f_once = 3;
    end

    // The rows reach the model once their frames are complete on the add bus
    wait_cycles(2 * FRAME_CYCLES + 1000);
    foreach (timed[i]) begin
      $display("channel %0d: %0d rows with S in AIS after a spacing violation at SPE column %0d",
               timed[i], channel[timed[i]].demap.ais_rows - ais_before[timed[i]], columns[i]);
      $display("channel %0d: %0d rows with S in AIS after F-bit errors",
               loose[i], channel[loose[i]].demap.ais_rows - ais_before[loose[i]]);
      if (channel[timed[i]].demap.ais_rows == ais_before[timed[i]])
        fail($sformatf("channel %0d: no row with C bits 00000 went out of frame before its S bit, so S in AIS went unchecked",
                       timed[i]));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #0;
    case (test)
      "workload":  test_workload();
      "e3":        test_e3();
      "acquire":   test_acquire();
      "pattern":   test_pattern();
      "errors":    test_errors();
      "reset":     test_reset();
      "reset_all": test_reset_all();
      "bist":      test_bist();
      "addbus":    test_addbus();
      "axi":       test_axi();
      "reconfig":  test_reconfig();
      "spacing":   test_spacing();
      default:     fail($sformatf("no test named %s", test));
    endcase
    $display("test %s ended after %0d core cycles", test, cycle);
    finish_bench(1);
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 2_000_000;
    if ($test$plusargs("test=pattern"))
      limit = PATTERN_BOUND_BITS / 8 * 5 + 120_000;
    void'($value$plusargs("cycles=%d", limit));
    wait (abort || cycle >= limit);
    if (!abort)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
    finish_bench(0);
  end

endmodule
