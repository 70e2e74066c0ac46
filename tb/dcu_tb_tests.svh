// Test sequences

  // Start every variable from a known value
  // Gate-level runs fill the bench's own variables at random, so nothing may
  // rely on a declaration default.
  function automatic void bench_init();
    cycle       = 0;
    cycle_limit = 200000;
    failed      = 1'b0;
    read_count  = 0;
    quick_reuse = 0;
    gap_closures = 0;
    dropped_beats = 0;
    lines_completed = 0;
    late_beats_accepted = 0;
    checks_on   = 1'b0;
    core_up     = 1'b0;
    core_up_edge = -1;
    core_reset_pending = 1'b1;
    quiet_cycles = 0;
    core_rst_n  = 1'b0;
    ring_rst_n  = 1'b0;
    rsp_valid   = '0;
    rsp_raw     = '0;
    alloc_valid = '0;
    eg_credit   = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int p = 0; p < 2; p++) begin
      rsp_data[p] = '0;
      rsp_tag[p] = '0;
      alloc_data[p] = '0;
      alloc_busy[p] = 1'b0;
      rsp_busy[p] = 1'b0;
      ready_low_cycles[p] = 0;
      ready_idle_cycles[p] = 0;
      port_beats[p] = 0;
      last_accept_edge[p] = -1;
      frame_pending[p] = 1'b0;
      frame_hold[p] = 1'b0;
    end
    for (int e = 0; e < 4; e++) begin
      credit_auto[e] = 1'b0;
      credit_hold[e] = 1'b0;
      credit_pause[e] = 1'b0;
      credit_owed[e] = 0;
      credit_delay[e] = 0;
    end
    foreach (tag_held[t]) begin
      tag_held[t] = 0;
      tag_last_accept[t] = -100;
    end
    host_flush = 1'b0;
    host_auto = 1'b0;
    fabric_auto = 1'b0;
    fabric_keep_late = 1'b0;
    ring_cycle = 0;
    ring_checks_on = 1'b0;
    ring_up = 1'b0;
    ring_up_edge = -1;
    ring_resetting = 1'b0;
    ring_reset_count = 0;
    ring_expected = 0;
    ring_tx_busy = 1'b0;
    ring_flush = 1'b0;
    ring_gap_percent = 30;
    ring_flits_accepted = 0;
    ring_sent_cycle = -1;
    ring_first_flit_cycle = -1;
    model_clear();
    host_clear();
  endfunction

  // Reset both domains and wait for the block
  task automatic start_run();
    int waited;

    host_settings_default();
    repeat (40) @(posedge core_clk);
    repeat (8) @(posedge ring_clk);
    if (alloc_ready != 2'b00 || rsp_ready != 2'b00 || eg_valid != 4'b0000 || ring_in_ready || ring_out_valid) begin
      fail("a ready or valid output is high during reset");
    end
    model_clear();
    host_clear();
    checks_on = 1'b1;
    ring_checks_on = 1'b1;

    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    waited = 0;
    while (!core_up || !ring_up) begin
      @(tick);
      if (++waited > 200) begin
        fail("the block did not leave reset");
      end
    end
    say("both domains out of reset");
  endtask

  task automatic finish_run();
    wait_idle(5000, "end of run");
    wait_cycles(20);
    if (ring_expected != 0 || ring_rx_queue.size() != 0) begin
      fail("ring answer left over at the end of the run");
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run host traffic until it drains, reporting progress
  task automatic run_traffic(int lines, int limit, string what);
    int reported;
    int waited;

    host_lines_left = lines;
    host_auto = 1'b1;
    fabric_auto = 1'b1;
    reported = lines_completed;
    waited = 0;
    while (!core_idle()) begin
      @(tick);
      if (++waited > limit) begin
        fail($sformatf("%s: traffic not done after %0d cycles (%s)", what, limit, idle_report()));
      end
      if (lines_completed - reported >= 1000) begin
        reported = lines_completed;
        say($sformatf("%s: %0d lines completed", what, lines_completed));
      end
    end
    say($sformatf("%s: done, %0d lines completed in all", what, lines_completed));
  endtask

  // Lines from one pool, the host and fabric otherwise at their defaults
  task automatic traffic_from(ref int pool [$], input int lines, input string what);
    host_pool = pool;
    run_traffic(lines, 40 * lines + 2000, what);
  endtask

  // Workload
  task automatic test_workload();
    int     lines;
    int     first;
    int     last;
    longint span;
    int     per_kcycle;

    lines = 6000;
    cycle_limit = 60000;
    say($sformatf("workload: %0d one-beat lines, host ports in groups of four, 16 credits per egress", lines));
    grant_all(16);
    host_groups = 1'b1;
    fabric_in_order = 1'b1;
    completion_edges.delete();
    traffic_from(pool_onebeat, lines, "workload");

    // Measure between the first and last tenth of the completions
    first = lines / 10;
    last = lines - lines / 10;
    span = completion_edges[last] - completion_edges[first];
    per_kcycle = int'((longint'(last - first) * 1000) / span);
    say($sformatf("workload: %0d lines in %0d cycles of steady state, rsp_ready low %0d and %0d cycles",
                  last - first, span, ready_low_cycles[0], ready_low_cycles[1]));
    $display("FIGURE lines_per_kcycle %0d", per_kcycle);
    $display("FIGURE decode_width %0d", decode_width);
    if (per_kcycle * 1000 < 995 * 250 * decode_width) begin
      fail($sformatf("throughput %0d lines per 1000 cycles, below 99.5%% of %0d", per_kcycle, 250 * decode_width));
    end
  endtask

  // Latency of each engine
  task automatic test_latency();
    int worst [4];
    int latency;
    int r;
    int p;

    grant_all(16);
    for (int e = 0; e < 4; e++) begin
      worst[e] = 0;
    end
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < 4; e++) begin
        p = (e + round) % 2;
        wait_idle(500, "latency");
        wait_cycles(16);
        r = directed_read(e, pick(pool_onebeat));
        push_alloc(r);
        wait_alloc(r);
        wait_cycles(4);
        push_response(r, p);
        wait_egress(r, 200);
        latency = int'(reads[r].egress_edge - reads[r].accept_edge);
        say($sformatf("latency: engine %0d slot %0d from response port %0d, %0d cycles", e, reads[r].slot, p, latency));
        if (latency > worst[e]) begin
          worst[e] = latency;
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      $display("FIGURE latency_engine%0d %0d", e, worst[e]);
    end
    for (int e = 0; e < 4; e++) begin
      if (worst[e] > 22) begin
        fail($sformatf("latency of engine %0d is %0d cycles, above 22", e, worst[e]));
      end
    end
  endtask

  // One-beat lines that a response port takes while its engine is backed up
  // Port q sends engine e one-beat lines, which the engine decodes at half the
  // bus rate, and then raw lines at the full bus rate, so the engine's input
  // bus is taken every cycle. The distributor serves the two ports in turn, so
  // the block keeps taking beats from port p, only more slowly. Port p must
  // take at least the seven beats that it buffers before rsp_ready stays low,
  // also across a pause of three idle cycles after six, because a port that
  // counts its idle pin as busy stops there at six. The host's 64 order slots
  // of engine e cover the fill, the raw lines and port p's lines.
  localparam int HOLD_FILL_LINES = 32;
  localparam int HOLD_RAW_LINES  = 48;
  localparam int HOLD_LINES      = 14;
  localparam int HOLD_BUFFERED   = 7;
  localparam int HOLD_STREAMING  = 8;

  task automatic port_hold(int p);
    int     q;
    int     e;
    int     fill [$];
    int     lines [$];
    int     before_low;
    int     waited;
    int     low_run;
    int     longest_low;
    int     streak;
    longint beats_before;
    longint last_low;
    longint last_idle;
    longint last_beats;
    string  pattern;

    q = 1 - p;
    e = random_below(4);
    wait_idle(500, "port hold");
    for (int k = 0; k < HOLD_FILL_LINES; k++) begin
      fill.push_back(directed_read(e, pick(pool_onebeat)));
      push_alloc(fill[k]);
    end
    for (int k = 0; k < HOLD_LINES; k++) begin
      lines.push_back(directed_read(e, pick(pool_onebeat)));
      push_alloc(lines[k]);
    end
    foreach (fill[k]) begin
      wait_alloc(fill[k]);
    end
    foreach (lines[k]) begin
      wait_alloc(lines[k]);
    end
    wait_cycles(2);

    // Fill the FIFO of engine e from port q
    foreach (fill[k]) begin
      push_response(fill[k], q);
    end
    host_pool = pool_raw;
    host_port_mask = 1 << e;
    fabric_port = q;
    fabric_gap_percent = 0;
    fabric_inner_gap = 0;
    host_lines_left = HOLD_RAW_LINES;
    host_auto = 1'b1;
    fabric_auto = 1'b1;

    // Wait until port q streams raw lines into engine e
    waited = 0;
    streak = 0;
    last_beats = port_beats[q];
    while (reads[fill[HOLD_FILL_LINES-1]].beats_accepted == 0 || streak < HOLD_STREAMING) begin
      @(tick);
      if (reads[fill[HOLD_FILL_LINES-1]].beats_accepted != 0 && port_beats[q] != last_beats) begin
        streak++;
      end else begin
        streak = 0;
      end
      last_beats = port_beats[q];
      if (++waited > 400) begin
        fail($sformatf("port hold: response port %0d did not stream raw lines into engine %0d", q, e));
      end
    end

    // Send port p its lines and follow the port
    say($sformatf("mix: port %0d streams raw lines into engine %0d, %0d one-beat lines on port %0d", q, e, HOLD_LINES, p));
    beats_before = port_beats[p];
    foreach (lines[k]) begin
      if (k == HOLD_BUFFERED - 1) begin
        push_idle(p, 3);
      end
      push_response(lines[k], p);
    end
    pattern = "";
    before_low = -1;
    low_run = 0;
    longest_low = 0;
    last_low = ready_low_cycles[p];
    last_idle = ready_idle_cycles[p];
    waited = 0;
    while (port_beats[p] < beats_before + HOLD_LINES) begin
      @(tick);
      if (ready_low_cycles[p] != last_low) begin
        pattern = {pattern, "L"};
        low_run++;
        if (low_run == 2 && before_low < 0) begin
          before_low = int'(port_beats[p] - beats_before);
        end
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
      end else begin
        pattern = {pattern, ready_idle_cycles[p] != last_idle ? "H" : "B"};
        low_run = 0;
      end
      last_low = ready_low_cycles[p];
      last_idle = ready_idle_cycles[p];
      if (++waited > 200) begin
        fail($sformatf("port hold: response port %0d took only %0d of %0d lines", p, port_beats[p] - beats_before, HOLD_LINES));
      end
    end
    if (before_low < 0) begin
      before_low = HOLD_LINES;
    end
    say($sformatf("mix: port %0d took %0d one-beat lines before rsp_ready stayed low, longest low run %0d: %s",
                  p, before_low, longest_low, pattern));
    if (before_low < HOLD_BUFFERED) begin
      fail($sformatf("response port %0d took %0d one-beat lines before rsp_ready stayed low, expected at least %0d",
                     p, before_low, HOLD_BUFFERED));
    end
    wait_idle(1000, "port hold");
    host_settings_default();
  endtask

  // Raw, one-beat and two-beat lines
  task automatic test_mix();
    int     batch_lines;
    int     waited;
    longint ready_low;

    grant_all(16);
    batch_lines = 48;
    for (int batch = 0; batch < 3; batch++) begin
      say($sformatf("mix: %0d lines to engine %0d, answered in shuffled order", batch_lines, batch + 1));
      host_pool = pool_mixed;
      host_port_mask = 1 << (batch + 1);
      host_lines_left = batch_lines;
      host_auto = 1'b1;
      fabric_auto = 1'b0;
      waited = 0;
      while (fabric_pending.size() < batch_lines) begin
        @(tick);
        if (++waited > 1000) begin
          fail("mix: the batch was not allocated");
        end
      end
      fabric_gap_percent = 10;
      fabric_inner_gap = 2;
      run_traffic(0, 3000, "mix batch");
    end

    // Overload each engine in turn so that both response ports back up
    fabric_gap_percent = 0;
    fabric_inner_gap = 0;
    for (int e = 0; e < 4; e++) begin
      say($sformatf("mix: raw and two-beat lines to engine %0d from both response ports at full rate", e));
      host_port_mask = 1 << e;
      ready_low = ready_low_cycles[0] + ready_low_cycles[1];
      host_pool = pool_raw;
      run_traffic(150, 3000, "mix overload");
      host_pool = pool_twobeat;
      run_traffic(100, 3000, "mix overload");
      say($sformatf("mix: rsp_ready low in %0d port cycles", ready_low_cycles[0] + ready_low_cycles[1] - ready_low));
    end

    say("mix: one-beat lines into a response port while its engine is backed up");
    for (int p = 0; p < 2; p++) begin
      port_hold(p);
    end

    say("mix: lines of every kind to every engine");
    host_port_mask = 4'hf;
    fabric_gap_percent = 15;
    fabric_inner_gap = 3;
    fabric_delay = 12;
    traffic_from(pool_mixed, 800, "mix");
    check_counters("mix");
  endtask

  // Two-beat lines streamed at one beat a cycle to idle engines
  // Each case allocates every line first, then sends the beats back to back.
  // Port 0 alone and port 1 alone send to all four engines in turn, so each
  // engine gets an eighth of its rate. Both ports together send to two engines
  // each, half of their rate. No engine backs up, so rsp_ready must stay high
  // from the first beat of the stream to the last.
  localparam int STREAM_LINES = 100;

  task automatic stream_case(int port_mask);
    int     lines [2][$];
    int     r;
    int     e;
    int     waited;
    longint low_before [2];
    longint beats_before [2];
    longint start_edge;
    string  pattern [2];

    wait_idle(1000, "stream");
    for (int p = 0; p < 2; p++) begin
      if (!port_mask[p]) begin
        continue;
      end
      for (int k = 0; k < STREAM_LINES; k++) begin
        e = port_mask == 3 ? 2 * p + k % 2 : k % 4;
        r = directed_read(e, chance(50) ? pick(pool_raw) : pick(pool_twobeat));
        lines[p].push_back(r);
        push_alloc(r);
      end
    end
    for (int p = 0; p < 2; p++) begin
      foreach (lines[p][k]) begin
        wait_alloc(lines[p][k]);
      end
    end
    wait_cycles(2);

    // Send every line and follow rsp_ready at each edge
    for (int p = 0; p < 2; p++) begin
      foreach (lines[p][k]) begin
        push_response(lines[p][k], p);
      end
    end
    for (int p = 0; p < 2; p++) begin
      pattern[p] = "";
    end
    waited = 0;
    start_edge = -1;
    while (1) begin
      bit streaming;

      for (int p = 0; p < 2; p++) begin
        low_before[p] = ready_low_cycles[p];
        beats_before[p] = port_beats[p];
      end
      @(tick);
      streaming = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (port_mask[p] && lines[p].size() != 0 && reads[lines[p][0]].beats_accepted != 0
            && reads[lines[p][$]].beats_accepted < 2) begin
          if (start_edge < 0) begin
            start_edge = cycle;
          end
          streaming = 1'b1;
          if (ready_low_cycles[p] != low_before[p] || port_beats[p] == beats_before[p]) begin
            pattern[p] = {pattern[p], "0"};
          end else begin
            pattern[p] = {pattern[p], "1"};
          end
        end
      end
      if (start_edge >= 0 && !streaming) begin
        break;
      end
      if (++waited > 8 * STREAM_LINES) begin
        fail($sformatf("stream: the lines were not taken after %0d cycles", waited));
      end
    end

    // Check the port's rsp_ready at each edge of its stream
    for (int p = 0; p < 2; p++) begin
      int low;

      if (!port_mask[p]) begin
        continue;
      end
      low = 0;
      foreach (pattern[p][i]) begin
        if (pattern[p][i] == "0") begin
          low++;
        end
      end
      say($sformatf("stream: port %0d took %0d beats of two-beat lines in %0d edges, %0d edges without a beat",
                    p, 2 * STREAM_LINES - 1 - low, pattern[p].len(), low));
      if (low != 0) begin
        fail($sformatf("stream: rsp_ready of port %0d low or no beat taken in %0d of %0d edges: %s",
                       p, low, pattern[p].len(), pattern[p].substr(0, pattern[p].len() > 60 ? 59 : pattern[p].len() - 1)));
      end
    end
    wait_idle(2000, "stream");
  endtask

  task automatic test_stream();
    grant_all(32);
    for (int mask = 1; mask <= 3; mask++) begin
      say($sformatf("stream: two-beat lines from response port mask %0d at one beat a cycle", mask));
      stream_case(mask);
    end
    check_counters("stream");
  endtask

  // Errors and framing
  task automatic framing_pair(int p, int record, bit force_two, int follow_gap);
    int h;
    int line_x;
    int line_y;
    int line_z;
    int closures;

    h = random_below(4);
    closures = count_framing;
    line_x = directed_read(h, record, force_two);
    line_y = directed_read(h, pick(pool_onebeat));
    line_z = directed_read(h, pick(pool_mixed));
    push_alloc(line_x);
    push_alloc(line_y);
    wait_alloc(line_x);
    wait_alloc(line_y);
    push_alloc(line_z);
    wait_alloc(line_z);
    wait_cycles(2);
    push_first_beat(line_x, p);
    if (follow_gap == 0) begin
      push_response(line_y, p);
      push_response(line_z, 1 - p);
    end else begin
      wait_cycles(2);
      push_response(line_y, 1 - p);
      wait_cycles(follow_gap);
      push_response(line_z, p);
    end
    wait_idle(500, "framing");
    if (count_framing != closures + 1) begin
      fail("testbench model did not close the framing test line");
    end
  endtask

  task automatic test_errors();
    int mixed [$];
    int gap_before;
    int unexpected;
    int line;

    grant_all(16);
    mixed = {pool_crc, pool_format, pool_framing, pool_framing_raw, pool_mixed};
    say("errors: CRC, format and framing error lines among good lines");
    fabric_gap_percent = 10;
    fabric_inner_gap = 2;
    fabric_delay = 8;
    traffic_from(mixed, 800, "errors");
    check_counters("errors");

    say("errors: two-beat lines cut short by a beat with another tag");
    for (int p = 0; p < 2; p++) begin
      framing_pair(p, pick(pool_framing), 1'b0, 0);
      framing_pair(p, pick(pool_framing_raw), 1'b0, 0);
      framing_pair(p, pick(pool_onebeat), 1'b1, 0);
    end

    say("errors: two-beat lines cut short by the frame gap limit");
    gap_before = gap_closures;
    for (int p = 0; p < 2; p++) begin
      framing_pair(p, pick(pool_framing), 1'b0, 40);
      framing_pair(p, pick(pool_framing_raw), 1'b0, 40);
      framing_pair(p, pick(pool_onebeat), 1'b1, 40);
    end
    if (gap_closures - gap_before != 6) begin
      fail("testbench model did not close the gap test lines by the gap limit");
    end

    say("errors: second beats after 15 and after 16 idle cycles");
    for (int p = 0; p < 2; p++) begin
      for (int idle = 15; idle <= 16; idle++) begin
        line = directed_read(random_below(4), p == 0 ? pick(pool_raw) : pick(pool_twobeat));
        push_alloc(line);
        wait_alloc(line);
        wait_cycles(2);
        gap_before = gap_closures;
        unexpected = count_unexpected;
        push_first_beat(line, p);
        push_idle(p, idle);
        rsp_queue[p].push_back(read_beat(line, 1));
        wait_idle(500, "gap limit");
        if (idle == 15 && (gap_closures != gap_before || count_unexpected != unexpected)) begin
          fail("testbench model closed a line whose second beat came after 15 idle cycles");
        end
        if (idle == 16 && (gap_closures != gap_before + 1 || count_unexpected != unexpected + 1)) begin
          fail("testbench model kept a line open for 16 idle cycles");
        end
      end
    end
    check_counters("framing");
  endtask

  // Frame window beside traffic for the same engine
  // Port q sends raw lines to engine e with idle cycles between their beats,
  // and port p sends one-beat lines for engine e ahead of the line under test.
  // A two-beat line goes to its engine only once its end is in, so neither
  // port holds engine e while it waits on the fabric, and port p must not be
  // held low for as long as a frame window while its line is open.
  localparam int WINDOW_HOLD_LINES = 3;
  localparam int WINDOW_HOLD_GAP   = 12;
  localparam int WINDOW_LOW_LIMIT  = 16;

  typedef enum int {
    WINDOW_RAW,
    WINDOW_TWOBEAT,
    WINDOW_STRAY_RAW,
    WINDOW_STRAY_FLAG
  } window_kind_t;

  // One case of the frame window run
  // The second beat is sent once the port has shown rsp_ready high with no
  // beat in exactly idle cycles.
  typedef struct {
    int           port;
    window_kind_t kind;
    int           ahead;
    int           idle;
    bit           reallocate;
  } window_t;

  // Run one open line through a held port
  task automatic window_case(window_t test);
    int           p;
    int           q;
    window_kind_t kind;
    int           ahead;
    int           idle;
    int           e;
    int           h;
    int           holds [$];
    int           waiting [$];
    int           line;
    int           late;
    int           tag;
    int           record;
    int           framing;
    int           unexpected;
    int           dropped;
    int           closures;
    longint       beats_before;
    longint       low_base;
    longint       idle_base;
    longint       low_seen;
    longint       idle_seen;
    longint       last_low;
    longint       last_idle;
    int           low_run;
    int           longest_low;
    int           waited;
    bit           stray;
    bit           raw;
    bit           sent;
    string        name;
    string        pattern;
    logic [255:0] first_data;
    logic [255:0] second_data;

    p = test.port;
    kind = test.kind;
    ahead = test.ahead;
    idle = test.idle;
    q = 1 - p;
    e = random_below(4);
    h = (e + 1 + random_below(3)) % 4;
    stray = kind == WINDOW_STRAY_RAW || kind == WINDOW_STRAY_FLAG;
    raw = kind == WINDOW_RAW || kind == WINDOW_STRAY_RAW;
    name = raw ? "raw" : "two-beat";
    if (stray) begin
      name = {"stray ", name};
    end
    say($sformatf("frame window: %s line on port %0d behind %0d lines for engine %0d, second beat after %0d idle cycles",
                  name, p, ahead, e, idle));
    wait_idle(1000, "frame window");

    // Allocate the holding lines, the lines ahead and the line under test
    for (int k = 0; k < WINDOW_HOLD_LINES; k++) begin
      holds.push_back(directed_read(e, pick(pool_raw)));
      push_alloc(holds[k]);
    end
    for (int k = 0; k < ahead; k++) begin
      waiting.push_back(directed_read(e, pick(pool_onebeat)));
      push_alloc(waiting[k]);
    end
    line = -1;
    if (!stray) begin
      line = directed_read(h, raw ? pick(pool_raw) : pick(pool_twobeat));
      push_alloc(line);
      wait_alloc(line);
    end
    foreach (holds[k]) begin
      wait_alloc(holds[k]);
    end
    foreach (waiting[k]) begin
      wait_alloc(waiting[k]);
    end
    wait_cycles(2);

    // Choose the beats of the line under test
    tag = -1;
    if (stray) begin
      tag = unused_tag(random_below(2));
      if (raw) begin
        record = pick(pool_raw);
        first_data = records[record].beat0;
        second_data = records[record].beat1;
      end else begin
        first_data = records[pick(pool_onebeat)].beat0;
        first_data[67] = 1'b1;
        second_data = records[pick(pool_onebeat)].beat0;
      end
    end

    framing = count_framing;
    unexpected = count_unexpected;
    dropped = dropped_beats;
    closures = gap_closures;
    beats_before = port_beats[p];

    // Send port q's lines to engine e
    foreach (holds[k]) begin
      push_first_beat(holds[k], q);
      push_idle(q, WINDOW_HOLD_GAP);
      rsp_queue[q].push_back(read_beat(holds[k], 1));
    end

    // Send port p's lines ahead, then open the line
    push_idle(p, 2);
    foreach (waiting[k]) begin
      push_response(waiting[k], p);
    end
    if (stray) begin
      push_foreign(p, tag, raw, first_data);
    end else begin
      push_first_beat(line, p);
    end

    // Wait for the first beat
    waited = 0;
    while (port_beats[p] < beats_before + ahead + 1) begin
      @(tick);
      if (++waited > 200) begin
        fail("frame window: first beat of the open line not taken");
      end
    end
    low_base = ready_low_cycles[p];
    idle_base = ready_idle_cycles[p];

    // Allocate the stray's tag while its frame is open
    late = -1;
    if (stray && test.reallocate) begin
      late = new_read(h, take_slot(h), pick(pool_mixed), tag);
      push_alloc(late);
    end

    // Follow the port until it takes the second beat
    pattern = "";
    low_run = 0;
    longest_low = 0;
    last_low = low_base;
    last_idle = idle_base;
    sent = 1'b0;
    waited = 0;
    while (port_beats[p] < beats_before + ahead + 2) begin
      if (!sent && ready_idle_cycles[p] - idle_base == idle) begin
        if (stray) begin
          push_foreign(p, tag, raw, second_data);
        end else begin
          rsp_queue[p].push_back(read_beat(line, 1));
        end
        sent = 1'b1;
      end
      @(tick);
      if (ready_low_cycles[p] != last_low) begin
        pattern = {pattern, "L"};
        low_run++;
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
      end else begin
        pattern = {pattern, ready_idle_cycles[p] != last_idle ? "H" : "B"};
        low_run = 0;
      end
      last_low = ready_low_cycles[p];
      last_idle = ready_idle_cycles[p];
      if (++waited > 400) begin
        fail("frame window: second beat of the open line not taken");
      end
    end
    low_seen = ready_low_cycles[p] - low_base;
    idle_seen = ready_idle_cycles[p] - idle_base;
    say($sformatf("frame window: %0d cycles low (longest run %0d) and %0d idle before the second beat: %s",
                  low_seen, longest_low, idle_seen, pattern));

    // Check that the bench made the window it meant to
    if (late >= 0 && reads[late].alloc_edge < 0) begin
      fail("frame window: the stray's tag was not allocated again inside its frame");
    end
    if (idle_seen != idle) begin
      fail($sformatf("frame window: testbench gave %0d idle cycles, expected %0d", idle_seen, idle));
    end
    if (longest_low >= WINDOW_LOW_LIMIT) begin
      fail($sformatf("frame window: response port %0d held low for %0d cycles in a row while its line was open",
                     p, longest_low));
    end

    // Answer the reallocated tag after the frame
    if (late >= 0) begin
      waited = 0;
      while (frame_pending[p]) begin
        @(tick);
        if (++waited > 100) begin
          fail("frame window: testbench model kept the stray's frame open");
        end
      end
      claim_tag(tag);
      push_response(late, random_below(2));
      wait_egress(late, 300);
    end
    wait_idle(1000, "frame window");

    // Check what the block made of the line
    if (stray && idle < 16 && (count_unexpected != unexpected + 1 || dropped_beats != dropped + 1)) begin
      fail($sformatf("frame window: stray two-beat line counted %0d unexpected and %0d dropped beats, expected 1 and 1",
                     count_unexpected - unexpected, dropped_beats - dropped));
    end
    if (stray && idle >= 16 && dropped_beats != dropped) begin
      fail("frame window: testbench model dropped a beat after 16 idle cycles");
    end
    if (!stray && idle < 16) begin
      if (count_framing != framing || reads[line].egress_edge < 0 || reads[line].egress_poison) begin
        fail($sformatf("frame window: line of engine %0d slot %0d not returned whole and unpoisoned", h, reads[line].slot));
      end
    end
    if (stray && count_framing != framing) begin
      fail("frame window: testbench model counted a framing error for a stray line");
    end
    if (!stray && idle >= 16 && (count_framing != framing + 1 || gap_closures != closures + 1)) begin
      fail("frame window: testbench model did not close the line after 16 idle cycles");
    end
  endtask

  // One-beat line with the two-beat flag set by mistake (DR-18)
  // The host allocates the line's tag again once its first beat is in, and the
  // fabric answers the new allocation on the same port more than 16 cycles
  // later. The line must close by the gap limit before that, however long the
  // lines of port q keep engine e between their beats, and the new response
  // must then be looked up as a first beat.
  localparam int WRONG_FLAG_AHEAD = 5;
  localparam int WRONG_FLAG_HOLDS = 4;
  localparam int WRONG_FLAG_DELAY = 32;

  task automatic wrong_flag_case(int p);
    int     q;
    int     e;
    int     h;
    int     holds [$];
    int     waiting [$];
    int     line;
    int     late;
    int     tag;
    int     framing;
    int     closures;
    int     waited;
    int     low_run;
    int     longest_low;
    longint accept_edge;
    longint last_low;
    string  pattern;

    q = 1 - p;
    e = random_below(4);
    h = (e + 1 + random_below(3)) % 4;
    say($sformatf("frame window: one-beat line with the two-beat flag on port %0d, engine %0d, its tag answered again after %0d cycles",
                  p, e, WRONG_FLAG_DELAY));
    wait_idle(1000, "frame window");

    // Allocate port q's lines, the lines ahead and the flagged line
    for (int k = 0; k < WRONG_FLAG_HOLDS; k++) begin
      holds.push_back(directed_read(e, pick(pool_raw)));
      push_alloc(holds[k]);
    end
    for (int k = 0; k < WRONG_FLAG_AHEAD; k++) begin
      waiting.push_back(directed_read(e, pick(pool_onebeat)));
      push_alloc(waiting[k]);
    end
    line = directed_read(e, pick(pool_onebeat), 1'b1);
    push_alloc(line);
    foreach (holds[k]) begin
      wait_alloc(holds[k]);
    end
    foreach (waiting[k]) begin
      wait_alloc(waiting[k]);
    end
    wait_alloc(line);
    wait_cycles(2);
    tag = reads[line].tag;
    framing = count_framing;
    closures = gap_closures;

    // Send port q's lines with idle cycles inside their frames
    foreach (holds[k]) begin
      push_first_beat(holds[k], q);
      push_idle(q, WINDOW_HOLD_GAP);
      rsp_queue[q].push_back(read_beat(holds[k], 1));
    end

    // Send the lines ahead and the flagged line on port p
    push_idle(p, 2);
    foreach (waiting[k]) begin
      push_response(waiting[k], p);
    end
    push_response(line, p);
    waited = 0;
    while (reads[line].beats_accepted == 0) begin
      @(tick);
      if (++waited > 300) begin
        fail("frame window: flagged line not taken");
      end
    end
    accept_edge = cycle;

    // Allocate the tag again for engine h
    late = new_read(h, take_slot(h), pick(pool_onebeat), tag);
    push_alloc(late);

    // Follow port p while the line is open
    pattern = "";
    low_run = 0;
    longest_low = 0;
    last_low = ready_low_cycles[p];
    while (cycle < accept_edge + WRONG_FLAG_DELAY) begin
      @(tick);
      if (ready_low_cycles[p] != last_low) begin
        low_run++;
        if (low_run > longest_low) begin
          longest_low = low_run;
        end
      end else begin
        low_run = 0;
      end
      if (frame_pending[p]) begin
        pattern = {pattern, ready_low_cycles[p] != last_low ? "L" : "H"};
      end
      last_low = ready_low_cycles[p];
    end
    say($sformatf("frame window: port %0d open for %0d cycles, longest low run %0d: %s",
                  p, pattern.len(), longest_low, pattern));
    if (reads[late].alloc_edge < 0) begin
      fail("frame window: the flagged line's tag was not allocated again");
    end

    // Answer the new allocation on the same port
    claim_tag(tag);
    push_response(late, p);
    wait_accept(late);
    wait_cycles(40);

    if (count_framing != framing + 1 || gap_closures != closures + 1) begin
      fail($sformatf("frame window: flagged line gave %0d framing errors and %0d gap closures, expected 1 and 1",
                     count_framing - framing, gap_closures - closures));
    end
    if (longest_low >= WINDOW_LOW_LIMIT) begin
      fail($sformatf("frame window: response port %0d held low for %0d cycles in a row while its line was open",
                     p, longest_low));
    end
    wait_egress(late, 300);
    wait_idle(1000, "frame window");
    if (reads[line].egress_edge < 0 || !reads[line].egress_poison) begin
      fail($sformatf("frame window: flagged line of engine %0d slot %0d not returned poisoned", e, reads[line].slot));
    end
  endtask

  task automatic test_frame_window();
    window_t cases [$];

    // Send second beats after 15 and 16 idle cycles
    for (int idle = 15; idle <= 16; idle++) begin
      for (int p = 0; p < 2; p++) begin
        cases.push_back('{p, WINDOW_RAW, 4, idle, 1'b0});
        cases.push_back('{p, WINDOW_TWOBEAT, 4, idle, 1'b0});
        cases.push_back('{p, WINDOW_STRAY_RAW, 4, idle, idle == 15});
        cases.push_back('{p, WINDOW_STRAY_FLAG, 4, idle, idle == 15});
      end
    end

    grant_all(16);
    foreach (cases[i]) begin
      window_case(cases[i]);
    end
    for (int p = 0; p < 2; p++) begin
      wrong_flag_case(p);
    end
    check_counters("frame window");
  endtask

  // Unexpected two-beat lines
  task automatic unexpected_lines();
    int           line_a;
    int           line_b;
    int           record;
    int           tag;
    int           host;
    int           unexpected;
    int           framing;
    int           dropped;
    logic [255:0] data;

    say("tags: a copy of a raw line's first beat on the other port a cycle later, its tag allocated again at once");
    for (int p = 0; p < 2; p++) begin
      wait_idle(500, "copied first beat");
      record = pick(pool_raw);
      line_a = directed_read(random_below(4), record);
      push_alloc(line_a);
      wait_alloc(line_a);
      wait_cycles(3);
      tag = reads[line_a].tag;
      host = random_below(4);
      line_b = new_read(host, take_slot(host), pick(pool_mixed), tag);
      unexpected = count_unexpected;
      framing = count_framing;
      dropped = dropped_beats;

      // Send the line, its copy one cycle behind, and the new allocation
      push_response(line_a, p);
      push_idle(1 - p, 1);
      push_foreign(1 - p, tag, 1'b1, records[record].beat0);
      push_foreign(1 - p, tag, 1'b1, records[record].beat1);
      push_alloc(line_b);
      wait_alloc(line_b);
      claim_tag(tag);
      if (reads[line_b].alloc_edge != reads[line_a].accept_edge) begin
        fail("testbench did not allocate the tag again at the edge of its first beat");
      end
      wait_cycles(30);
      if (last_accept_edge[1 - p] != reads[line_a].accept_edge + 2 || count_unexpected != unexpected + 1
          || dropped_beats != dropped + 1) begin
        fail("testbench did not send the copy one cycle behind the line");
      end

      // Answer the new read after the frame window
      push_response(line_b, 1 - p);
      wait_egress(line_b, 300);
      wait_idle(500, "copied first beat");
      if (count_framing != framing) begin
        fail("testbench model closed a line for the copied beats");
      end
    end
    check_counters("copied first beat");

    say("tags: a stray beat with the two-beat flag, then a line of another tag on its port");
    for (int p = 0; p < 2; p++) begin
      line_a = directed_read(random_below(4), pick(pool_mixed));
      push_alloc(line_a);
      wait_alloc(line_a);
      wait_cycles(2);
      data = records[pick(pool_onebeat)].beat0;
      data[67] = 1'b1;
      unexpected = count_unexpected;
      framing = count_framing;
      push_foreign(p, unused_tag(p), p == 1, data);
      push_response(line_a, p);
      wait_egress(line_a, 200);
      wait_idle(500, "stray beat");
      if (count_unexpected != unexpected + 1 || count_framing != framing) begin
        fail("testbench model did not count the stray beat alone");
      end
    end

    say("tags: a beat with the tag of a stray two-beat line after 15 and after 16 idle cycles");
    for (int idle = 15; idle <= 16; idle++) begin
      tag = unused_tag(idle % 2);
      data = records[pick(pool_onebeat)].beat0;
      data[67] = 1'b1;
      unexpected = count_unexpected;
      dropped = dropped_beats;
      push_foreign(idle % 2, tag, 1'b0, data);
      push_idle(idle % 2, idle);
      push_foreign(idle % 2, tag, 1'b0, records[pick(pool_onebeat)].beat0);
      wait_idle(500, "stray frame gap");
      if (idle == 15 && (count_unexpected != unexpected + 1 || dropped_beats != dropped + 1)) begin
        fail("testbench model did not drop a beat after 15 idle cycles");
      end
      if (idle == 16 && (count_unexpected != unexpected + 2 || dropped_beats != dropped)) begin
        fail("testbench model dropped a beat after 16 idle cycles");
      end
    end
    check_counters("unexpected lines");
  endtask

  // Tag scoreboard cases
  task automatic test_tags();
    int line_a;
    int line_b;
    int line_c;
    int line_d;
    int tag;
    int unexpected;
    int record;
    beat_t early;

    grant_all(16);

    say("tags: beats with tags that were never allocated");
    unexpected = count_unexpected;
    for (int k = 0; k < 4; k++) begin
      push_foreign(k % 2, unused_tag(k % 2), 1'b0, records[pick(pool_onebeat)].beat0);
    end
    record = pick(pool_raw);
    tag = unused_tag(0);
    push_foreign(0, tag, 1'b1, records[record].beat0);
    push_foreign(0, tag, 1'b1, records[record].beat1);
    record = pick(pool_twobeat);
    tag = unused_tag(1);
    push_foreign(1, tag, 1'b0, records[record].beat0);
    push_foreign(1, tag, 1'b0, records[record].beat1);
    wait_cycles(60);
    if (count_unexpected - unexpected != 6 || dropped_beats != 2) begin
      fail("testbench model did not see six unexpected lines and drop two second beats");
    end

    say("tags: double allocation, the second entry wins");
    line_a = directed_read(1, pick(pool_onebeat));
    line_b = new_read(2, take_slot(2), pick(pool_mixed), reads[line_a].tag);
    push_alloc(line_a);
    wait_alloc(line_a);
    push_alloc(line_b);
    wait_alloc(line_b);
    wait_cycles(3);
    push_response(line_b, 0);
    wait_egress(line_b, 200);
    line_c = new_read(1, reads[line_a].slot, pick(pool_onebeat), need_tag(1));
    push_alloc(line_c);
    wait_alloc(line_c);
    wait_cycles(2);
    push_response(line_c, 1);
    wait_idle(500, "double allocation");

    say("tags: allocations of the wrong parity are dropped");
    line_a = new_read(3, take_slot(3), pick(pool_onebeat), need_tag(1));
    line_b = new_read(0, take_slot(0), pick(pool_onebeat), need_tag(0));
    push_alloc_on(0, line_a);
    push_alloc_on(1, line_b);
    wait_alloc(line_a);
    wait_alloc(line_b);
    wait_cycles(4);
    push_response(line_a, 0);
    push_response(line_b, 1);
    wait_cycles(40);
    line_c = new_read(3, reads[line_a].slot, pick(pool_onebeat), need_tag(0));
    line_d = new_read(0, reads[line_b].slot, pick(pool_onebeat), need_tag(1));
    push_alloc(line_c);
    push_alloc(line_d);
    wait_alloc(line_c);
    wait_alloc(line_d);
    wait_cycles(2);
    push_response(line_c, 1);
    push_response(line_d, 0);
    wait_idle(500, "parity");

    say("tags: one tag on both response ports in one cycle, slot at the head");
    for (int variant = 0; variant < 2; variant++) begin
      wait_idle(500, "same tag");
      record = variant == 0 ? pick(pool_onebeat) : pick(pool_raw);
      line_a = directed_read(2, record);
      push_alloc(line_a);
      wait_alloc(line_a);
      wait_cycles(3);
      unexpected = count_unexpected;
      push_response(line_a, 0);
      push_foreign(1, reads[line_a].tag, 1'b0, records[pick(pool_onebeat)].beat0);
      wait_egress(line_a, 200);
      if (count_unexpected != unexpected + 1 || last_accept_edge[1] != reads[line_a].accept_edge) begin
        fail("testbench did not present one tag on both ports in one cycle");
      end
    end

    say("tags: one tag on both response ports one cycle apart");
    for (int first = 0; first < 2; first++) begin
      wait_idle(500, "same tag");
      line_a = directed_read(0, pick(pool_onebeat));
      push_alloc(line_a);
      wait_alloc(line_a);
      wait_cycles(3);
      push_response(line_a, first);
      wait_cycles(1);
      push_foreign(1 - first, reads[line_a].tag, 1'b0, records[pick(pool_onebeat)].beat0);
      wait_egress(line_a, 200);
      if (last_accept_edge[1 - first] != reads[line_a].accept_edge + 1) begin
        fail("testbench did not present one tag on both ports one cycle apart");
      end
    end

    say("tags: an allocation two cycles before its response matches");
    wait_idle(500, "allocation timing");
    line_a = directed_read(3, pick(pool_onebeat));
    push_alloc(line_a);
    wait_cycles(2);
    push_response(line_a, 0);
    wait_egress(line_a, 200);
    if (reads[line_a].accept_edge - reads[line_a].alloc_edge != 2) begin
      fail("testbench did not answer two cycles after the allocation");
    end

    say("tags: an allocation one cycle before its response does not match");
    line_b = directed_read(3, pick(pool_onebeat));
    early = read_beat(line_b, 0);
    unexpected = count_unexpected;
    push_alloc(line_b);
    wait_cycles(1);
    push_foreign(1, reads[line_b].tag, 1'b0, early.data);
    wait_cycles(30);
    if (last_accept_edge[1] - reads[line_b].alloc_edge != 1 || count_unexpected != unexpected + 1) begin
      fail("testbench did not answer one cycle after the allocation");
    end
    say("tags: the tag stays allocated and a later response completes");
    push_response(line_b, 0);
    wait_idle(500, "allocation timing");

    say("tags: a tag allocated again the cycle after its first beat, engine 1 stalled");
    stall_egress(1);
    line_a = directed_read(1, pick(pool_onebeat));
    push_alloc(line_a);
    wait_alloc(line_a);
    wait_cycles(3);
    push_response(line_a, 0);
    wait_cycles(1);
    claim_tag(reads[line_a].tag);
    line_b = new_read(2, take_slot(2), pick(pool_mixed), reads[line_a].tag);
    push_alloc(line_b);
    wait_alloc(line_b);
    if (reads[line_b].alloc_edge != reads[line_a].accept_edge + 1) begin
      fail("testbench did not allocate the tag in the cycle after its first beat");
    end
    wait_cycles(2);
    push_response(line_b, 1);

    say("tags: a tag allocated again at the edge of its first beat, to the stalled engine");
    line_c = directed_read(1, pick(pool_raw));
    push_alloc(line_c);
    wait_alloc(line_c);
    wait_cycles(3);
    line_d = new_read(1, take_slot(1), pick(pool_twobeat), reads[line_c].tag);
    push_response(line_c, 1);
    push_alloc(line_d);
    wait_alloc(line_d);
    claim_tag(reads[line_d].tag);
    if (reads[line_d].alloc_edge != reads[line_c].accept_edge) begin
      fail("testbench did not allocate the tag at the edge of its first beat");
    end
    wait_cycles(3);
    push_response(line_d, 0);
    wait_egress(line_b, 300);
    wait_cycles(60);
    if (reads[line_a].egress_edge >= 0 || reads[line_c].egress_edge >= 0) begin
      fail("engine 1 released a line without credits");
    end
    grant(1, 16);
    wait_idle(500, "reuse");

    unexpected_lines();

    say("tags: quick tag reuse under load, engine 3 stalled and raw lines backing up");
    stall_egress(3);
    host_tag_lifo = 1'b1;
    host_pool = pool_raw;
    host_port_mask = 4'b1001;
    quick_reuse = 0;
    host_lines_left = 400;
    host_auto = 1'b1;
    fabric_auto = 1'b1;
    wait_cycles(500);
    grant(3, 16);
    run_traffic(0, 6000, "reuse under load");
    say($sformatf("tags: %0d allocations reused a tag within a cycle of its first beat, rsp_ready low %0d and %0d cycles",
                  quick_reuse, ready_low_cycles[0], ready_low_cycles[1]));
    host_tag_lifo = 1'b0;
    host_port_mask = 4'hf;
    check_counters("tags");
  endtask

  // Egress credits
  task automatic test_credits();
    int    lines [4][$];
    int    r;
    int    granted;
    int    expected;
    int    trial_grant;
    int    beats;
    int    found;
    int    waited;

    say("credits: lines wait while egress has no credits");
    for (int e = 0; e < 4; e++) begin
      credit_auto[e] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        r = directed_read(e, pick(pool_mixed));
        push_alloc(r);
        lines[e].push_back(r);
      end
    end
    for (int e = 0; e < 4; e++) begin
      foreach (lines[e][k]) begin
        wait_alloc(lines[e][k]);
      end
    end
    wait_cycles(2);
    for (int e = 0; e < 4; e++) begin
      foreach (lines[e][k]) begin
        push_response(lines[e][k], (e + k) % 2);
      end
    end
    wait_cycles(150);
    for (int e = 0; e < 4; e++) begin
      if (egress_beats[e] != 0) begin
        fail($sformatf("egress %0d sent beats before any credit", e));
      end
    end

    say("credits: credits granted one at a time");
    for (granted = 1; granted <= 13; granted++) begin
      for (int e = 0; e < 4; e++) begin
        credit_owed[e]++;
      end
      wait_cycles(40);
      expected = 2 * (granted / 2 < 6 ? granted / 2 : 6);
      for (int e = 0; e < 4; e++) begin
        if (egress_beats[e] != expected) begin
          fail($sformatf("egress %0d sent %0d beats with %0d credits granted, expected %0d",
                         e, egress_beats[e], granted, expected));
        end
      end
    end
    wait_idle(500, "credits");

    say("credits: smallest grant that keeps egress 0 busy every cycle");
    host_port_mask = 4'b0001;
    fabric_in_order = 1'b1;
    host_lines_left = 1000000;
    host_auto = 1'b1;
    fabric_auto = 1'b1;
    found = 0;
    for (trial_grant = 2; trial_grant <= 40 && found == 0; trial_grant++) begin
      // Starve egress 0 so that its reorder buffer fills
      credit_auto[0] = 1'b0;
      credit_owed[0] = 0;
      waited = 0;
      while (credits_held(0) >= 2 || delivered_waiting[0] < 60) begin
        @(tick);
        if (++waited > 3000) begin
          fail($sformatf("credits: engine 0 did not fill its reorder buffer (%s)", idle_report()));
        end
      end

      // Give a four-word decoder time to finish the backlog
      wait_cycles(64 * 4 + 32);

      // Measure once the credit pulses are out and the loop has settled
      credit_auto[0] = 1'b1;
      credit_owed[0] = trial_grant - int'(credits_held(0));
      wait_cycles(trial_grant + 16);
      beats = int'(egress_beats[0]);
      wait_cycles(128);
      beats = int'(egress_beats[0]) - beats;
      say($sformatf("credits: grant of %0d gives %0d beats in 128 cycles", trial_grant, beats));
      if (beats * 100 >= 99 * 128) begin
        found = trial_grant;
      end
    end
    if (found == 0) begin
      fail("no grant up to 40 credits keeps egress 0 busy every cycle");
    end
    $display("FIGURE min_credit_grant %0d", found);
    host_lines_left = 0;
    wait_idle(3000, "credits");
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int traffic [$];
    int line_a;
    int line_b;
    int tag_a;
    int tag_b;
    int late;

    traffic = {pool_mixed, pool_crc, pool_format};
    host_pool = traffic;
    fabric_gap_percent = 10;
    fabric_inner_gap = 2;
    fabric_delay = 20;

    for (int round = 0; round < 3; round++) begin
      say($sformatf("core reset: reset %0d in the middle of traffic", round));
      grant_all(16);
      host_lines_left = 100000;
      host_auto = 1'b1;
      fabric_auto = 1'b1;
      wait_cycles(random_range(150, 500));
      core_reset_assert(1'b0);
      core_reset_release();
      grant_all(16);
      run_traffic(300, 8000, "after core reset");
    end

    say("core reset: allocations, a response and credits waiting for alloc_*_ready");
    core_reset_assert(1'b0);
    line_a = directed_read(1, pick(pool_onebeat));
    line_b = new_read(2, take_slot(2), pick(pool_onebeat), need_tag(1 - reads[line_a].tag[0]));
    push_alloc(line_a);
    push_alloc(line_b);
    tag_a = unused_tag(0);
    tag_b = unused_tag(1);
    push_foreign(0, tag_a, 1'b0, records[pick(pool_onebeat)].beat0);
    push_foreign(1, tag_b, 1'b0, records[pick(pool_onebeat)].beat0);
    for (int e = 0; e < 4; e++) begin
      credit_hold[e] = 1'b1;
    end
    wait_cycles(6);
    core_reset_release();
    if (reads[line_a].alloc_edge != core_up_edge || reads[line_b].alloc_edge != core_up_edge
        || last_accept_edge[0] != core_up_edge || last_accept_edge[1] != core_up_edge) begin
      fail("allocations or responses waiting for reset not taken in the first ready cycle");
    end
    if (count_unexpected != 2) begin
      fail("testbench model did not count the two first-cycle responses");
    end
    wait_cycles(1);
    push_response(line_a, 0);
    push_response(line_b, 1);
    wait_cycles(80);
    for (int e = 0; e < 4; e++) begin
      if (credit_delivered[e] != 1) begin
        fail("testbench did not deliver exactly one credit in the first ready cycle");
      end
    end
    say("core reset: one credit taken, so the lines wait for a second one");
    grant(1, 1);
    grant(2, 1);
    wait_idle(500, "first cycle");
    grant_all(15);
    check_counters("first cycle");

    say("core reset: reset between the two beats of a raw line, then its tag again");
    line_a = directed_read(3, pick(pool_raw));
    push_alloc(line_a);
    wait_alloc(line_a);
    wait_cycles(3);
    push_first_beat(line_a, 0);
    wait_accept(line_a);
    wait_cycles(2);
    tag_a = reads[line_a].tag;
    core_reset_assert(1'b0);
    core_reset_release();
    grant_all(16);
    if (!tag_free[tag_a]) begin
      fail("testbench did not free the tags at the core reset");
    end
    claim_tag(tag_a);
    line_b = new_read(3, take_slot(3), pick(pool_onebeat), tag_a);
    push_alloc(line_b);
    wait_alloc(line_b);
    wait_cycles(2);
    push_response(line_b, 0);
    line_a = directed_read(3, pick(pool_raw));
    push_alloc(line_a);
    wait_alloc(line_a);
    wait_cycles(2);
    push_response(line_a, 0);
    wait_idle(500, "raw line cut by reset");
    check_counters("raw line cut by reset");

    say("core reset: the ring works while the core domain is held in reset");
    core_reset_assert(1'b0);
    ring_check(1, 1'b0, 8'h00, '0, 2'd0, ENGINE_IDENTITY);
    ring_check(1, 1'b0, 8'h02, '0, 2'd1, '0);
    ring_check(0, 1'b0, 8'h02, '0, 2'd1, '0);
    ring_check(3, 1'b1, 8'h01, 32'h1, 2'd1, '0);
    ring_check(0, 1'b0, 8'h00, '0, 2'd0, TOP_IDENTITY);
    core_reset_release();
    grant_all(16);
    ring_check(1, 1'b0, 8'h00, '0, 2'd0, ENGINE_IDENTITY);
    ring_check(1, 1'b0, 8'h02, '0, 2'd0, '0);

    say("core reset: the host keeps old tags until the fabric returns them late");
    for (int round = 0; round < 2; round++) begin
      host_lines_left = 100000;
      host_auto = 1'b1;
      fabric_auto = 1'b1;
      wait_cycles(random_range(200, 400));
      core_reset_assert(1'b1);
      late = 0;
      foreach (fabric_late[i]) begin
        late += reads[fabric_late[i]].send_beats - reads[fabric_late[i]].beats_accepted;
      end
      core_reset_release();
      grant_all(16);
      late_beats_accepted = 0;
      dropped_beats = 0;
      say($sformatf("core reset: %0d late beats held by the fabric", late));
      run_traffic(300, 8000, "late responses");
      say($sformatf("core reset: %0d late beats unexpected, %0d dropped as second beats", count_unexpected, dropped_beats));
      if (late_beats_accepted != late || count_unexpected + dropped_beats != late) begin
        fail($sformatf("testbench model counted %0d unexpected and %0d dropped beats for %0d late beats",
                       count_unexpected, dropped_beats, late));
      end
      check_counters("late responses");
    end
  endtask

  // Ring reset alone
  task automatic test_ring_reset();
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;
    logic [7:0]  flits [$];
    logic [7:0]  cut [$];
    int          waited;

    say("ring reset: a ring reset during traffic and a ring access");
    grant_all(16);
    host_pool = pool_mixed;
    fabric_gap_percent = 10;
    host_lines_left = 1200;
    host_auto = 1'b1;
    fabric_auto = 1'b1;
    wait_cycles(200);
    fork
      ring_access(3, 1'b0, 8'h02, '0, status, rdata, lost);
      begin
        wait_ring_cycles(4);
        ring_reset_assert();
        ring_reset_release();
      end
    join
    if (!lost) begin
      fail("testbench did not lose the ring access cut by the ring reset");
    end
    for (int hop = 0; hop < 5; hop++) begin
      ring_check(hop, 1'b0, 8'h00, '0, 2'd0, identity_of(hop));
    end
    run_traffic(0, 12000, "ring reset");
    check_counters("after ring reset");

    say("ring reset: a first flit held on ring_in while ring_in_ready is low");
    ring_reset_assert();
    fork
      ring_check(4, 1'b0, 8'h00, '0, 2'd0, ENGINE_IDENTITY);
      begin
        wait_ring_cycles(6);
        if (!ring_in_valid || ring_accept_edges.size() != 0) begin
          fail("testbench did not hold the first flit during the ring reset");
        end
        ring_reset_release();
      end
    join
    if (ring_accept_edges.size() == 0 || ring_accept_edges[0] != ring_up_edge) begin
      fail("the first flit was not taken in the first cycle of ring_in_ready");
    end

    say("ring reset: a write cut off by ring_in_ready falling, then sent again");
    ring_gap_percent = 0;
    ring_request(2, 1'b1, 8'h01, 32'h1, flits);
    cut = flits[0:2];
    ring_send(cut);
    waited = 0;
    while (ring_accept_edges.size() < 3) begin
      @(ring_tick);
      if (++waited > 100) begin
        fail("ring_in did not take the first three flits");
      end
    end
    ring_reset_pin();
    cut = flits[3:3];
    ring_send(cut);
    wait_ring_cycles(4);
    if (!ring_in_valid || ring_accept_edges.size() != 0) begin
      fail("testbench did not hold the fourth flit while ring_in_ready was low");
    end
    ring_abandon();
    ring_reset_release();
    check_counters("after the cut write");
    ring_check(2, 1'b1, 8'h01, 32'h1, 2'd0, '0);
    clear_node_counts(2);
    check_counters("after the resent write");
    ring_reset_in_flight();
    ring_gap_percent = 30;
  endtask

  // Ring resets while a packet passes the engines
  // A write with a hop count of seven passes every node, so its six flits run
  // through every link of the ring with no idle flit between them. The ring
  // reset pin falls a different number of ring cycles after the write is
  // queued, from 0 to 23, so that the reset reaches the nodes while the flits
  // are at each point between ring_in and ring_out. The reset loses the write
  // (or lets it leave first), and no flit of it may show afterwards: the ring
  // must come back empty, with every node framing packets from their headers.
  // Every node's identity read after each reset and no flit left over show
  // that.
  task automatic ring_reset_in_flight();
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;
    int          cut;

    say("ring reset: ring resets while a write with hop count 7 passes every node");
    ring_gap_percent = 0;
    cut = 0;
    for (int delay = 0; delay < 24; delay++) begin
      fork
        ring_access(7, 1'b1, 8'h41, 32'h8046_C1A5, status, rdata, lost);
        begin
          wait_ring_cycles(delay);
          ring_reset_assert();
          ring_reset_release();
        end
      join
      if (lost) begin
        cut++;
      end
      for (int hop = 0; hop < 5; hop++) begin
        ring_check(hop, 1'b0, 8'h00, '0, 2'd0, identity_of(hop));
      end
      wait_ring_cycles(20);
      if (ring_rx_flits.size() != 0) begin
        fail($sformatf("ring_out sent %0d flits of no packet after a ring reset %0d ring cycles after a write was queued",
                       ring_rx_flits.size(), delay));
      end
    end
    say($sformatf("ring reset: %0d of 24 writes were cut by the reset", cut));
    if (cut == 0 || cut == 24) begin
      fail("testbench did not place the ring resets both during and after the write");
    end
  endtask

  // Unexpected responses that set the top counter to a known value
  task automatic make_unexpected(int count);
    logic [255:0] data;

    for (int k = 0; k < count; k++) begin
      data = random_beat();
      data[67] = 1'b0;
      push_foreign(k % 2, unused_tag(k % 2), 1'b0, data);
    end
    wait_idle(count + 100, "unexpected responses");
    wait_cycles(4);
  endtask

  // Lines released by one engine, a known count after a core reset
  task automatic make_released(int e, int count);
    int r;

    for (int k = 0; k < count; k++) begin
      r = directed_read(e, pick(pool_onebeat));
      push_alloc(r);
      wait_alloc(r);
      wait_cycles(2);
      push_response(r, k % 2);
    end
    wait_idle(500, "released lines");
  endtask

  task automatic test_ring();
    int          line_a;
    int          line_b;
    int          record;
    int          tag;
    int          count;
    int          window;
    int          answers [3];
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;
    int          low;
    int          high;

    say("ring: slot conflicts, engine e gets e + 1 of them");
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k <= e; k++) begin
        line_a = directed_read(e, pick(pool_onebeat));
        line_b = new_read(e, reads[line_a].slot, pick(pool_mixed), need_tag(random_below(2)));
        push_alloc(line_a);
        push_alloc(line_b);
        wait_alloc(line_a);
        wait_alloc(line_b);
        wait_cycles(2);
        push_response(line_a, random_below(2));
        wait_cycles(30);
        push_response(line_b, random_below(2));
        wait_cycles(30);
      end
      if (count_conflict[e] != e + 1) begin
        fail("testbench model did not count the slot conflicts");
      end
    end
    grant_all(16);
    wait_idle(1000, "slot conflicts");

    say("ring: error lines in different numbers for each engine");
    fabric_gap_percent = 10;
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 10 + 3 * e; k++) begin
        case (k % 4)
          0: record = pick(pool_crc);
          1: record = pick(pool_format);
          2: record = pick(pool_framing);
          default: record = pick(pool_mixed);
        endcase
        if (k >= 6 + 2 * e) begin
          record = pick(pool_crc);
        end
        line_a = new_read(e, take_slot(e), record, need_tag(random_below(2)), 1'b0, 1'b1);
        push_alloc(line_a);
      end
      fabric_auto = 1'b1;
      wait_idle(2000, "error lines");
    end

    say("ring: top counters from unexpected tags, double allocations and wrong parity");
    make_unexpected(5);
    for (int k = 0; k < 2; k++) begin
      line_a = directed_read(k, pick(pool_onebeat));
      line_b = new_read(k + 2, take_slot(k + 2), pick(pool_onebeat), reads[line_a].tag);
      push_alloc(line_a);
      wait_alloc(line_a);
      push_alloc(line_b);
      wait_alloc(line_b);
      wait_cycles(3);
      push_response(line_b, k);
      wait_egress(line_b, 200);
      line_b = new_read(k, reads[line_a].slot, pick(pool_onebeat), need_tag(k));
      push_alloc(line_b);
      wait_alloc(line_b);
      wait_cycles(2);
      push_response(line_b, k);
    end
    for (int k = 0; k < 3; k++) begin
      line_a = new_read(k, take_slot(k), pick(pool_onebeat), need_tag(1));
      push_alloc_on(0, line_a);
      wait_alloc(line_a);
      free_tag(reads[line_a].tag);
      line_b = new_read(k, reads[line_a].slot, pick(pool_onebeat), need_tag(0));
      push_alloc(line_b);
      wait_alloc(line_b);
      wait_cycles(2);
      push_response(line_b, 1);
    end
    wait_idle(1000, "top counters");
    check_counters("ring");

    say("ring: identity, control and read-only registers of every node");
    for (int hop = 0; hop < 5; hop++) begin
      ring_check(hop, 1'b0, 8'h00, '0, 2'd0, identity_of(hop));
      ring_check(hop, 1'b1, 8'h00, 32'hFFFF_FFFF, 2'd0, '0);
      ring_check(hop, 1'b0, 8'h00, '0, 2'd0, identity_of(hop));
      ring_check(hop, 1'b0, 8'h01, '0, 2'd0, '0);
      ring_check(hop, 1'b1, 8'h02, 32'h0000_1234, 2'd0, '0);
      ring_check(hop, 1'b1, 8'h01, 32'hFFFF_FFFE, 2'd0, '0);
    end
    check_counters("read-only writes");

    say("ring: unmapped addresses answer status 2");
    for (int hop = 0; hop < 5; hop++) begin
      ring_check(hop, 1'b0, hop == 0 ? 8'h06 : 8'h07, '0, 2'd2, '0);
      ring_check(hop, 1'b0, 8'h40, '0, 2'd2, '0);
      ring_check(hop, 1'b0, 8'hFF, '0, 2'd2, '0);
      ring_check(hop, 1'b1, 8'h80, 32'h0000_0001, 2'd2, '0);
    end

    say("ring: requests with hop 5 to 7 pass every node");
    for (int hop = 5; hop < 8; hop++) begin
      ring_access(hop, 1'b0, 8'h00, '0, status, rdata, lost);
      ring_access(hop, 1'b1, 8'h01, 32'hA5C3_0F96, status, rdata, lost);
    end

    say("ring: back-to-back requests with no idle flits");
    ring_gap_percent = 0;
    for (int k = 0; k < 10; k++) begin
      ring_check(k % 5, 1'b0, 8'h00, '0, 2'd0, identity_of(k % 5));
    end
    check_counters("back to back");
    ring_gap_percent = 30;

    // Follow the read with an identity read on even hops and a counter clear on odd hops
    say("ring: a request that reaches a node still answering is dropped");
    for (int hop = 0; hop < 5; hop++) begin
      void'(counter_expect(hop, 2, low, high));
      if (hop % 2 == 0) begin
        ring_check_busy(hop, 8'h02, low, 1'b0, 8'h00, '0);
      end else begin
        ring_check_busy(hop, 8'h02, low, 1'b1, 8'h01, 32'h1);
      end
    end
    check_counters("dropped requests");

    say("ring: counter clear, one node at a time");
    for (int k = 0; k < 5; k++) begin
      ring_check((k + 2) % 5, 1'b1, 8'h01, 32'h0, 2'd0, '0);
      check_node_counters((k + 2) % 5, "control write of zero");
      ring_check((k + 2) % 5, 1'b1, 8'h01, 32'h1, 2'd0, '0);
      clear_node_counts((k + 2) % 5);
      check_node_counters((k + 2) % 5, "counter clear");
      check_node_counters((k + 3) % 5, "counter clear of another node");
      if (k == 0) begin
        make_unexpected(3);
      end
    end
    check_counters("counter clear");

    // Sweep a core reset across the register handshake of the top node
    // The counter holds 257, so a value torn between its two bytes reads
    // as 1 or 256.
    say("ring: core reset swept across a read of the top node, one core cycle at a time");
    cycle_limit = 400000;
    make_unexpected(257);
    ring_access(0, 1'b0, 8'h02, '0, status, rdata, lost);
    if (status != 2'd0 || rdata != 32'd257) begin
      fail($sformatf("top unexpected responses reads status %0d value %0d, expected 257", status, rdata));
    end
    window = int'(ring_first_flit_cycle - ring_sent_cycle) + 8;
    say($sformatf("ring: an access takes %0d core cycles from its last flit to the answer", window - 8));
    answers = '{0, 0, 0};
    for (int offset = 0; offset <= window; offset++) begin
      if (count_unexpected != 257) begin
        make_unexpected(257 - count_unexpected);
      end
      ring_sent_cycle = -1;
      fork
        ring_access(0, 1'b0, 8'h02, '0, status, rdata, lost);
        begin
          while (ring_sent_cycle < 0) begin
            @(tick);
          end
          wait_cycles(offset);
          @(negedge core_clk);
          core_reset_pending = 1'b1;
          core_rst_n = 1'b0;
          wait_cycles(5);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      if (status == 2'd0 && rdata == 32'd257) begin
        answers[0]++;
      end else if (status == 2'd0 && rdata == 32'd0) begin
        answers[1]++;
      end else if (status == 2'd1) begin
        answers[2]++;
      end else begin
        fail($sformatf("core reset %0d cycles after the request: status %0d value %0d, expected 257, 0 or status 1",
                       offset, status, rdata));
      end
      count = 0;
      while (!core_up) begin
        @(tick);
        if (++count > 100) begin
          fail("core domain did not leave reset");
        end
      end
    end
    say($sformatf("ring: sweep answers: %0d with the old value, %0d with zero, %0d with status 1",
                  answers[0], answers[1], answers[2]));
    if (answers[0] == 0 || answers[2] == 0) begin
      fail("the reset sweep did not cover both sides of the register access");
    end
    void'(counter_expect(0, 2, low, high));
    ring_check(0, 1'b0, 8'h02, '0, 2'd0, low);

    // Sweep short and long core resets across reads of each engine
    for (int e = 0; e < 4; e++) begin
      say($sformatf("ring: core reset swept across a read of engine %0d", e));
      grant(e, 16);
      make_released(e, 2);
      ring_access(e + 1, 1'b0, 8'h02, '0, status, rdata, lost);
      window = int'(ring_first_flit_cycle - ring_sent_cycle) + 8;
      answers = '{0, 0, 0};
      for (int offset = 0; offset <= window; offset++) begin
        if (count_released[e] == 0) begin
          grant(e, 16);
          make_released(e, 2);
        end
        ring_sent_cycle = -1;
        fork
          ring_access(e + 1, 1'b0, 8'h02, '0, status, rdata, lost);
          begin
            while (ring_sent_cycle < 0) begin
              @(tick);
            end
            wait_cycles(offset);
            @(negedge core_clk);
            core_reset_pending = 1'b1;
            core_rst_n = 1'b0;
            wait_cycles(offset % 2 == 0 ? 5 : 24);
            @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        join
        if (status == 2'd0 && rdata == 32'd2) begin
          answers[0]++;
        end else if (status == 2'd0 && rdata == 32'd0) begin
          answers[1]++;
        end else if (status == 2'd1) begin
          answers[2]++;
        end else begin
          fail($sformatf("core reset %0d cycles after a read of engine %0d: status %0d value %0d, expected 2, 0 or status 1",
                         offset, e, status, rdata));
        end
        count = 0;
        while (!core_up) begin
          @(tick);
          if (++count > 100) begin
            fail("core domain did not leave reset");
          end
        end
      end
      say($sformatf("ring: engine %0d sweep answers: %0d with the old value, %0d with zero, %0d with status 1",
                    e, answers[0], answers[1], answers[2]));
      if (answers[0] == 0 || answers[2] == 0) begin
        fail("the reset sweep did not cover both sides of the register access");
      end
    end
    grant_all(16);
  endtask

  // Seeded random legal traffic
  task automatic test_random();
    int phases;
    int pool [$];
    int hop;

    phases = 4;
    for (int e = 0; e < 4; e++) begin
      grant(e, random_range(2, 64));
      credit_delay[e] = random_below(6);
    end
    for (int phase = 0; phase < phases; phase++) begin
      pool.delete();
      if (chance(80)) pool = {pool, pool_onebeat};
      if (chance(80)) pool = {pool, pool_mixed};
      if (chance(50)) pool = {pool, pool_crc};
      if (chance(50)) pool = {pool, pool_format};
      if (pool.size() == 0) pool = pool_mixed;
      host_pool = pool;
      host_port_mask = random_range(1, 15);
      host_cap = random_range(4, 64);
      host_alloc_percent = random_range(20, 100);
      host_tag_lifo = chance(50);
      fabric_in_order = chance(20);
      fabric_gap_percent = random_below(40);
      fabric_inner_gap = random_below(4);
      fabric_delay = random_below(30);
      for (int e = 0; e < 4; e++) begin
        credit_delay[e] = random_below(8);
      end
      say($sformatf("random: phase %0d, ports %b, cap %0d, alloc %0d%%, gaps %0d%%, delay %0d",
                    phase, host_port_mask[3:0], host_cap, host_alloc_percent, fabric_gap_percent, fabric_delay));
      fork
        run_traffic(500, 20000, "random");
        begin
          repeat (3) begin
            wait_cycles(random_range(100, 400));
            credit_pause[random_below(4)] = 1'b1;
            wait_cycles(random_range(50, 250));
            for (int e = 0; e < 4; e++) begin
              credit_pause[e] = 1'b0;
            end
          end
        end
        begin
          wait_cycles(random_range(50, 300));
          hop = random_below(5);
          ring_check(hop, 1'b0, 8'h00, '0, 2'd0, identity_of(hop));
        end
      join
    end
    check_counters("random");
  endtask
