// Self-checking top-level testbench of the multicast replication and policing engine.
module mre_tb;

  import mre_pkg::*;
  import mre_tb_pkg::*;

  // BENCH LIMITS
  localparam int MAX_DESCRIPTORS = 1 << 16;
  localparam int APB_BOUND = 12;                     // APB cycles from setup to pready, both domains running
  localparam int APB_TIMEOUT = 400;
  localparam int RESET_READY_BOUND = 4;              // clk edges from rst_n low to desc_ready low
  localparam int RESET_OUTPUT_BOUND = 6;             // clk edges from rst_n low to every enqK_valid low
  localparam int AGE_SLACK = 12;                     // cycles between the copy time and the age read
  localparam longint WATCHDOG_CYCLES = 300000;

  localparam int STATUS_OKAY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_DROPPED = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_RANDOM = 3;

  localparam int GREEN_FLOWS[6] = '{0, 133, 266, 399, 511, 42};
  localparam int GREEN_SUBS[3] = '{0, 127, 77};

  // RUN OPTIONS
  string test_name;
  int seed;
  bit trace_on;
  real period_ns;

  // CLOCKS, RESETS AND PORTS
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic desc_valid;
  wire [15:0] desc_ready;
  logic [63:0] desc_data;
  wire [3:0] enq_valid;
  logic [3:0] enq_ready;
  wire [63:0] enq_data [4];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  mre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .enq0_valid(enq_valid[0]),
    .enq0_ready(enq_ready[0]),
    .enq0_data(enq_data[0]),
    .enq1_valid(enq_valid[1]),
    .enq1_ready(enq_ready[1]),
    .enq1_data(enq_data[1]),
    .enq2_valid(enq_valid[2]),
    .enq2_ready(enq_ready[2]),
    .enq2_data(enq_data[2]),
    .enq3_valid(enq_valid[3]),
    .enq3_ready(enq_ready[3]),
    .enq3_data(enq_data[3]),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // BENCH STATE
  longint now_t;                                     // T of the clk cycle in progress, negative in reset
  int high_edges;
  longint edge_count;
  bit monitor_on;
  longint unsigned random_state;

  // reset and enable rules
  int off_edges;                                     // clk edges since the engine was last turned off
  bit engine_off;                                    // desc_ready and enqK_valid must stay low
  bit engine_on;                                     // bits of bad class codes must be high
  bit reset_window;                                  // accepts and copies may be lost
  bit apb_bound_on;
  int apb_count;                                     // accesses since the crossing last left reset
  int apb_worst;

  // parser
  logic [63:0] offer_queue [16][$];
  bit feed_on [16];
  int feed_groups [16][$];
  int feed_length_min;
  int feed_length_max;
  int feed_depth;
  int next_pointer;
  int round_robin;
  bit junk_valid_on;

  // queue manager
  int ready_mode [4];
  int ready_percent [4];

  // scoreboard
  typedef struct {
    logic [63:0] word;
    int id;
    longint t;
    bit exact;
    bit optional;
  } expect_t;

  expect_t expect_queue [4][16][$];
  logic [63:0] desc_store [MAX_DESCRIPTORS];
  longint accept_cycle [MAX_DESCRIPTORS];
  int desc_word_count [MAX_DESCRIPTORS];
  int remaining [MAX_DESCRIPTORS][4];
  logic [3:0] desc_lanes [MAX_DESCRIPTORS];
  longint copy_cycle_of [MAX_DESCRIPTORS];
  bit desc_optional [MAX_DESCRIPTORS];
  int accepted_count;
  int accepted_by_class [16];
  int port_sequence [4][$];
  int last_id [4];
  longint delivered_total;
  longint delivered_port [4];
  longint pending_copies;
  bit exact_mode;
  bit loose_mode;                                    // copies may be red at any place, so each may be missing
  longint next_free_t;
  bit held_check [4];
  logic [63:0] held_data [4];
  bit latency_armed;
  longint latency_accept;
  longint latency_value;

  // trace lines of the cycle being closed
  string trace_lines [$];
  bit trace_window;

  // MODEL OF THE TABLES AND POLICING STATE
  logic [31:0] group_shadow [NUM_GROUPS];
  bit group_programmed [NUM_GROUPS];
  logic [63:0] list_shadow [NUM_LIST_WORDS];
  bit list_programmed [NUM_LIST_WORDS];
  logic [31:0] staged_low;
  bit ctrl_shadow;
  logic [31:0] shaper_shadow [16];
  longint drop_class_model;
  longint drop_group_model;

  profile_t profiles [4][NUM_PROFILES];
  bit profile_programmed [4][NUM_PROFILES];

  int flow_profile [4][NUM_FLOWS];
  int flow_tokens [4][NUM_FLOWS][2];                 // 0 committed, 1 peak
  int flow_stamp_early [4][NUM_FLOWS][2];
  int flow_stamp_late [4][NUM_FLOWS][2];
  longint flow_written_early [4][NUM_FLOWS];
  longint flow_written_late [4][NUM_FLOWS];
  bit flow_full [4][NUM_FLOWS];
  bit flow_known [4][NUM_FLOWS];
  bit flow_programmed [4][NUM_FLOWS];

  bucket_t sub_config [4][NUM_SUBS];
  int sub_tokens [4][NUM_SUBS];
  int sub_stamp_early [4][NUM_SUBS];
  int sub_stamp_late [4][NUM_SUBS];
  longint sub_written_early [4][NUM_SUBS];
  longint sub_written_late [4][NUM_SUBS];
  bit sub_full [4][NUM_SUBS];
  bit sub_known [4][NUM_SUBS];
  bit sub_programmed [4][NUM_SUBS];

  longint count_packets [4][16][3];
  longint count_bytes [4][16][3];
  int color_seen [3];

  // FAILURE
  bit failed;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL T=%0d: %s", now_t, message);
    failed = 1'b1;
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges drift across the clk cycle.
  initial begin
    apb_pclk = 1'b0;
    #(3.7);
    forever #(5.0) apb_pclk = ~apb_pclk;
  end

  // TIME BASE AND MONITORS
  always @(posedge clk) begin
    longint ending;
    ending = now_t;
    edge_count++;
    if (engine_off) off_edges++;
    if (edge_count > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");

    if (monitor_on) begin
      if (trace_on && trace_window) begin
        trace_lines.push_back($sformatf("TRACE C %0d %0d %016h %01h", ending, desc_valid, desc_data, enq_ready));
      end
      monitor_rules();
      monitor_descriptor(ending);
      for (int port = 0; port < 4; port++) monitor_port(port, ending);
      if (trace_on && trace_window) begin
        foreach (trace_lines[i]) $display("%s", trace_lines[i]);
      end
      trace_lines.delete();
    end

    if (!rst_n) begin
      high_edges = 0;
      now_t = -2;
    end
    else begin
      high_edges++;
      now_t = (high_edges == 1) ? -1 : now_t + 1;
    end
  end

  function automatic void monitor_rules();
    if (engine_off && off_edges >= RESET_READY_BOUND && desc_ready != 16'd0) begin
      fail($sformatf("desc_ready is %h while the engine is in reset or disabled", desc_ready));
    end
    if (engine_off && off_edges >= RESET_OUTPUT_BOUND && enq_valid != 4'd0) begin
      fail($sformatf("enqueue valid %b while the engine is in reset or disabled", enq_valid));
    end
    if (engine_on && (desc_ready | ((16'd1 << NUM_CLASSES) - 16'd1)) != 16'hFFFF) begin
      fail($sformatf("desc_ready %h: a class code of NUM_CLASSES or more is not ready while enabled", desc_ready));
    end
  endfunction

  function automatic void monitor_descriptor(longint cycle);
    int class_code;
    if (!desc_valid) return;
    class_code = desc_class(desc_data);
    if (!desc_ready[class_code]) return;
    if (offer_queue[class_code].size() == 0 || offer_queue[class_code][0] != desc_data) begin
      fail($sformatf("bench: accepted descriptor %h is not the one offered", desc_data));
      return;
    end
    void'(offer_queue[class_code].pop_front());
    if (trace_on && trace_window) trace_lines.push_back($sformatf("TRACE A %0d %016h", cycle, desc_data));
    accept_descriptor(desc_data, cycle);
  endfunction

  function automatic void monitor_port(int port, longint cycle);
    if (held_check[port] && !reset_window) begin
      if (!enq_valid[port] || enq_data[port] != held_data[port]) begin
        fail($sformatf("port %0d dropped or changed word %h while ready was low", port, held_data[port]));
      end
    end
    held_check[port] = enq_valid[port] && !enq_ready[port];
    held_data[port] = enq_data[port];
    if (enq_valid[port] && latency_armed && latency_accept >= 0) begin
      latency_value = cycle - latency_accept - 1;
      latency_armed = 1'b0;
    end
    if (enq_valid[port] && enq_ready[port]) begin
      if (trace_on && trace_window) trace_lines.push_back($sformatf("TRACE E %0d %0d %016h", cycle, port, enq_data[port]));
      check_copy(port, enq_data[port], cycle);
    end
  endfunction

  // PARSER AND QUEUE MANAGER
  always @(negedge clk) begin
    int chosen;
    int class_code;

    // keep each fed class topped up
    for (int c = 0; c < 16; c++) begin
      while (feed_on[c] && offer_queue[c].size() < feed_depth) offer_queue[c].push_back(new_descriptor(c));
    end

    // offer a descriptor of a ready class, round robin
    chosen = -1;
    for (int step = 0; step < 16; step++) begin
      class_code = (round_robin + step) % 16;
      if (chosen < 0 && offer_queue[class_code].size() > 0 && desc_ready[class_code] && rst_n) chosen = class_code;
    end
    if (chosen >= 0) begin
      desc_valid = 1'b1;
      desc_data = offer_queue[chosen][0];
      round_robin = (chosen + 1) % 16;
    end
    else if (junk_valid_on && random_range(0, 3) == 0) begin

      // A waiting descriptor of a class that is not ready must not transfer.
      desc_valid = 1'b0;
      desc_data = {random32(), random32()};
      for (int c = 0; c < 16; c++) begin
        if (offer_queue[c].size() > 0 && !desc_ready[c]) begin
          desc_valid = 1'b1;
          desc_data = offer_queue[c][0];
        end
      end
    end
    else begin
      desc_valid = 1'b0;
      desc_data = {random32(), random32()};
    end

    for (int port = 0; port < 4; port++) begin
      case (ready_mode[port])
        READY_HIGH: enq_ready[port] = 1'b1;
        READY_LOW: enq_ready[port] = 1'b0;
        READY_ALTERNATE: enq_ready[port] = edge_count[0];
        default: enq_ready[port] = random_range(0, 99) < ready_percent[port];
      endcase
    end
  end

  function automatic logic [63:0] new_descriptor(int class_code);
    int group;
    int length;
    group = feed_groups[class_code][random_range(0, feed_groups[class_code].size() - 1)];
    length = random_range(feed_length_min, feed_length_max);
    return descriptor(class_code, length, unique_pointer(), group);
  endfunction

  task automatic offer(logic [63:0] data);
    offer_queue[desc_class(data)].push_back(data);
  endtask

  // At an idle engine the first copy time falls on the given offset within a unit of the given size.
  task automatic offer_aligned(logic [63:0] data, int unit, int offset);
    @(negedge clk);
    while ((now_t + 1 + COPY_TIME_DELAY) % unit != offset) @(negedge clk);
    @(posedge clk);
    offer(data);
  endtask

  // Distinct for every descriptor of a run and busy in every bit, since an odd multiplier is a bijection.
  function automatic logic [31:0] unique_pointer();
    next_pointer++;
    return 32'(next_pointer + 7919 * seed) * 32'h9E37_79B1;
  endfunction

  // A class code of NUM_CLASSES or more, which ingress drops.
  function automatic int bad_class(int index);
    return NUM_CLASSES + index % (16 - NUM_CLASSES);
  endfunction

  function automatic logic [63:0] make_descriptor(int class_code, int length, int group);
    return descriptor(class_code, length, unique_pointer(), group);
  endfunction

  // SCOREBOARD OF ACCEPTED DESCRIPTORS
  function automatic void accept_descriptor(logic [63:0] data, longint cycle);
    int id;
    int class_code;
    int group;
    int length;
    int words;
    int base;
    int flow;
    int sub;
    int color;
    logic [31:0] entry;
    logic [63:0] word;
    longint start;
    expect_t item;

    id = accepted_count;
    if (id >= MAX_DESCRIPTORS) fail("bench: too many descriptors in one run");
    accepted_count++;
    accepted_by_class[desc_class(data)]++;
    desc_store[id] = data;
    accept_cycle[id] = cycle;
    desc_optional[id] = reset_window || loose_mode;
    desc_lanes[id] = 4'd0;
    desc_word_count[id] = 0;
    for (int lane = 0; lane < 4; lane++) remaining[id][lane] = 0;
    if (latency_armed && latency_accept < 0) latency_accept = cycle;

    class_code = desc_class(data);
    group = desc_group(data);
    length = desc_length(data);
    if (class_code >= NUM_CLASSES) begin
      drop_class_model++;
      return;
    end
    if (!group_programmed[group]) fail($sformatf("bench: group %0d is used before it is programmed", group));
    entry = group_shadow[group];
    words = entry[31] ? group_words(entry) : 0;
    desc_word_count[id] = words;
    start = (cycle + COPY_TIME_DELAY > next_free_t) ? cycle + COPY_TIME_DELAY : next_free_t;
    if (words == 0) begin
      drop_group_model++;
      next_free_t = start + 1;
      return;
    end
    next_free_t = start + words;
    base = int'(entry[10:0]);

    for (int index = 0; index < words; index++) begin
      if (!list_programmed[(base + index) % NUM_LIST_WORDS]) begin
        fail($sformatf("bench: list word %0d is used before it is programmed", (base + index) % NUM_LIST_WORDS));
      end
      word = list_shadow[(base + index) % NUM_LIST_WORDS];
      for (int lane = 0; lane < 4; lane++) begin
        if (index < group_count(entry, lane)) begin
          flow = int'(word[16 * lane +: 9]);
          sub = int'(word[16 * lane + 9 +: 7]);
          if (exact_mode) color = police_copy(lane, flow, sub, length, start + index);
          else if (loose_mode) color = loose_copy(lane, flow, sub);
          else color = green_copy(lane, flow, sub);
          count_packets[lane][class_code][color]++;
          count_bytes[lane][class_code][color] += length;
          color_seen[color]++;
          if (color != RED) begin
            item.word = enqueue_word(flow, color, data);
            item.id = id;
            item.t = exact_mode ? start + index : -1;
            item.exact = exact_mode;
            item.optional = reset_window || loose_mode;
            expect_queue[lane][class_code].push_back(item);
            remaining[id][lane]++;
            desc_lanes[id][lane] = 1'b1;
            pending_copies++;
          end
        end
      end
    end
  endfunction

  // SCOREBOARD OF ENQUEUE TRANSFERS
  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (flow %0d color %0d class %0d length %0d pointer %h)", word, word[60:52], word[51:50],
                     word[49:46], word[45:32], word[31:0]);
  endfunction

  function automatic void check_copy(int port, logic [63:0] word, longint cycle);
    int class_code;
    expect_t head;
    class_code = int'(word[49:46]);
    forever begin
      if (expect_queue[port][class_code].size() == 0) begin
        fail($sformatf("port %0d sent a copy that no descriptor explains: %s", port, describe(word)));
        return;
      end
      head = expect_queue[port][class_code][0];
      if (head.word == word) break;
      if (!head.optional) begin
        fail($sformatf("port %0d copy mismatch: expected %s, got %s", port, describe(head.word), describe(word)));
        return;
      end
      void'(expect_queue[port][class_code].pop_front());
      pending_copies--;
    end
    void'(expect_queue[port][class_code].pop_front());
    pending_copies--;
    if (head.exact && cycle != head.t + COPY_TO_ENQUEUE) begin
      fail($sformatf("port %0d copy %s of copy time %0d sent in cycle %0d, expected %0d", port, describe(word), head.t,
                     cycle, head.t + COPY_TO_ENQUEUE));
    end
    if (!head.optional && cycle < accept_cycle[head.id] + ENQUEUE_LATENCY + 1) begin
      fail($sformatf("port %0d copy %s sent in cycle %0d after its accept in cycle %0d", port, describe(word), cycle,
                     accept_cycle[head.id]));
    end
    if (last_id[port] != head.id) begin
      if (last_id[port] >= 0 && remaining[last_id[port]][port] > 0 && !desc_optional[last_id[port]]) begin
        fail($sformatf("port %0d interleaves descriptor %h with %h", port, desc_store[last_id[port]], desc_store[head.id]));
      end
      port_sequence[port].push_back(head.id);
      last_id[port] = head.id;
      if (port == 0) copy_cycle_of[head.id] = cycle;
    end
    remaining[head.id][port]--;
    delivered_total++;
    delivered_port[port]++;
  endfunction

  // Descriptors reach every port in one grant order.
  function automatic void check_port_order();
    int first [$];
    int second [$];
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        first.delete();
        second.delete();
        foreach (port_sequence[a][i]) begin
          if (desc_lanes[port_sequence[a][i]][b] && !desc_optional[port_sequence[a][i]]) first.push_back(port_sequence[a][i]);
        end
        foreach (port_sequence[b][i]) begin
          if (desc_lanes[port_sequence[b][i]][a] && !desc_optional[port_sequence[b][i]]) second.push_back(port_sequence[b][i]);
        end
        if (first.size() != second.size()) begin
          fail($sformatf("ports %0d and %0d carry %0d and %0d shared descriptors", a, b, first.size(), second.size()));
        end
        foreach (first[i]) begin
          if (first[i] != second[i]) begin
            fail($sformatf("ports %0d and %0d disagree on the grant order at descriptor %h", a, b, desc_store[first[i]]));
          end
        end
      end
    end
  endfunction

  // POLICING MODEL
  function automatic int bucket_level(int tokens, int stamp_early, int stamp_late, longint written_early,
                                      longint written_late, bit reset_full, longint t, bucket_t config_value,
                                      string what);
    bit full_early;
    bit full_late;
    int level [4];
    longint oldest;
    oldest = (written_early - AGE_SLACK < 0) ? 0 : written_early - AGE_SLACK;
    full_early = reset_full || age_at(written_late + AGE_SLACK, t - AGE_SLACK) >= config_value.code + 2;
    full_late = reset_full || age_at(oldest, t + AGE_SLACK) >= config_value.code + 2;
    level[0] = refill(tokens, stamp_early, t, config_value, full_early);
    level[1] = refill(tokens, stamp_late, t, config_value, full_early);
    level[2] = refill(tokens, stamp_early, t, config_value, full_late);
    level[3] = refill(tokens, stamp_late, t, config_value, full_late);
    if (level[1] != level[0] || level[2] != level[0] || level[3] != level[0]) begin
      fail($sformatf("bench: the %s bucket at copy time %0d depends on timing the test does not fix (%0d %0d %0d %0d)",
                     what, t, level[0], level[1], level[2], level[3]));
    end
    return level[0];
  endfunction

  function automatic int police_copy(int slice, int flow, int sub, int length, longint t);
    profile_t profile;
    bucket_t sub_bucket;
    int committed;
    int peak;
    int aggregate;
    int color;
    string name;

    name = $sformatf("slice %0d flow %0d", slice, flow);
    if (!flow_programmed[slice][flow] || !sub_programmed[slice][sub]) fail($sformatf("bench: %s or its subscriber is unprogrammed", name));
    if (!profile_programmed[slice][flow_profile[slice][flow]]) fail($sformatf("bench: the profile of %s is unprogrammed", name));
    if (!(flow_known[slice][flow] || flow_full[slice][flow]) || !(sub_known[slice][sub] || sub_full[slice][sub])) begin
      fail($sformatf("bench: exact traffic on %s or subscriber %0d, whose state is unknown", name, sub));
    end
    profile = profiles[slice][flow_profile[slice][flow]];
    sub_bucket = sub_config[slice][sub];

    // refill and saturate
    committed = bucket_level(flow_tokens[slice][flow][0], flow_stamp_early[slice][flow][0], flow_stamp_late[slice][flow][0],
                             flow_written_early[slice][flow], flow_written_late[slice][flow], flow_full[slice][flow], t,
                             profile.committed, {name, " committed"});
    peak = bucket_level(flow_tokens[slice][flow][1], flow_stamp_early[slice][flow][1], flow_stamp_late[slice][flow][1],
                        flow_written_early[slice][flow], flow_written_late[slice][flow], flow_full[slice][flow], t,
                        profile.peak, {name, " peak"});
    aggregate = bucket_level(sub_tokens[slice][sub], sub_stamp_early[slice][sub], sub_stamp_late[slice][sub],
                             sub_written_early[slice][sub], sub_written_late[slice][sub], sub_full[slice][sub], t,
                             sub_bucket, $sformatf("slice %0d subscriber %0d", slice, sub));

    // color and debit
    if (peak < length || aggregate < length) color = RED;
    else if (committed < length) color = YELLOW;
    else color = GREEN;
    if (color == GREEN) committed -= length;
    if (color != RED) begin
      peak -= length;
      aggregate -= length;
    end

    // write-back
    flow_tokens[slice][flow][0] = committed;
    flow_tokens[slice][flow][1] = peak;
    flow_stamp_early[slice][flow][0] = stamp_of(t, profile.committed.code);
    flow_stamp_late[slice][flow][0] = stamp_of(t, profile.committed.code);
    flow_stamp_early[slice][flow][1] = stamp_of(t, profile.peak.code);
    flow_stamp_late[slice][flow][1] = stamp_of(t, profile.peak.code);
    flow_written_early[slice][flow] = t;
    flow_written_late[slice][flow] = t;
    flow_full[slice][flow] = 1'b0;
    flow_known[slice][flow] = 1'b1;
    sub_tokens[slice][sub] = aggregate;
    sub_stamp_early[slice][sub] = stamp_of(t, sub_bucket.code);
    sub_stamp_late[slice][sub] = stamp_of(t, sub_bucket.code);
    sub_written_early[slice][sub] = t;
    sub_written_late[slice][sub] = t;
    sub_full[slice][sub] = 1'b0;
    sub_known[slice][sub] = 1'b1;
    return color;
  endfunction

  function automatic bit is_green_bucket(bucket_t value);
    bucket_t green;
    green = green_bucket();
    return value.code == green.code && value.rate == green.rate && burst_bytes(value) == burst_bytes(green);
  endfunction

  function automatic int green_copy(int slice, int flow, int sub);
    profile_t profile;
    if (!flow_programmed[slice][flow] || !sub_programmed[slice][sub]) fail($sformatf("bench: slice %0d flow %0d or subscriber %0d is unprogrammed", slice, flow, sub));
    profile = profiles[slice][flow_profile[slice][flow]];
    if (!profile_programmed[slice][flow_profile[slice][flow]] || !is_green_bucket(profile.committed)
        || !is_green_bucket(profile.peak) || !is_green_bucket(sub_config[slice][sub])) begin
      fail($sformatf("bench: traffic of unpredicted timing on slice %0d flow %0d, which is not configured green", slice, flow));
    end
    flow_known[slice][flow] = 1'b0;
    flow_full[slice][flow] = 1'b0;
    sub_known[slice][sub] = 1'b0;
    sub_full[slice][sub] = 1'b0;
    return GREEN;
  endfunction

  function automatic int loose_copy(int slice, int flow, int sub);
    flow_known[slice][flow] = 1'b0;
    sub_known[slice][sub] = 1'b0;
    return GREEN;
  endfunction

  // Copies still expected but allowed to be missing are dropped from the scoreboard.
  function automatic void flush_optional();
    expect_t kept [$];
    for (int port = 0; port < 4; port++) begin
      for (int c = 0; c < 16; c++) begin
        kept.delete();
        foreach (expect_queue[port][c][i]) begin
          if (expect_queue[port][c][i].optional) pending_copies--;
          else kept.push_back(expect_queue[port][c][i]);
        end
        expect_queue[port][c] = kept;
      end
    end
  endfunction

  // SOFTWARE WRITES TO THE MODEL
  function automatic void model_state_write(int slice, int space, int index, logic [63:0] word, longint early,
                                            longint late);
    profile_t profile;
    bucket_t sub_bucket;
    if (space == 0) begin
      flow_profile[slice][index] = int'(word[62:56]);
      profile = profiles[slice][int'(word[62:56])];
      flow_tokens[slice][index][0] = int'(word[19:0]);
      flow_tokens[slice][index][1] = int'(word[39:20]);
      flow_stamp_early[slice][index][0] = stamp_of(early, profile.committed.code);
      flow_stamp_late[slice][index][0] = stamp_of(late, profile.committed.code);
      flow_stamp_early[slice][index][1] = stamp_of(early, profile.peak.code);
      flow_stamp_late[slice][index][1] = stamp_of(late, profile.peak.code);
      flow_written_early[slice][index] = early;
      flow_written_late[slice][index] = late;
      flow_full[slice][index] = 1'b0;
      flow_known[slice][index] = 1'b1;
      flow_programmed[slice][index] = 1'b1;
    end
    else begin
      sub_bucket = sub_bucket_of(word);
      sub_config[slice][index] = sub_bucket;
      sub_tokens[slice][index] = int'(word[19:0]);
      sub_stamp_early[slice][index] = stamp_of(early, sub_bucket.code);
      sub_stamp_late[slice][index] = stamp_of(late, sub_bucket.code);
      sub_written_early[slice][index] = early;
      sub_written_late[slice][index] = late;
      sub_full[slice][index] = 1'b0;
      sub_known[slice][index] = 1'b1;
      sub_programmed[slice][index] = 1'b1;
    end
  endfunction

  function automatic bit address_mapped(logic [15:0] address);
    int offset;
    if (address < 16'h0014) return 1'b1;
    if (address >= 16'h0040 && address < 16'h0080) return 1'b1;
    if (address >= 16'h0800 && address < 16'h1000) return 1'b1;
    if (address >= 16'h4000 && address < 16'h8000) return 1'b1;
    if (address >= 16'h8000) begin
      offset = int'(address) % SLICE_STEP;
      return offset < 'h1C00;
    end
    return 1'b0;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data, longint early, longint late);
    logic [63:0] word;
    int offset;
    int slice;
    int index;
    address[1:0] = 2'b00;
    if (address == ADDR_CTRL) ctrl_shadow = data[0];
    else if (address == ADDR_DROP_CLASS) drop_class_model = data;
    else if (address == ADDR_DROP_GROUP) drop_group_model = data;
    else if (address >= ADDR_SHAPER && address < ADDR_SHAPER + 64) begin
      index = int'(address - ADDR_SHAPER) / 4;
      shaper_shadow[index] = (index < NUM_CLASSES) ? (data & 32'hFFFF_01FF) : 32'd0;
    end
    else if (address >= ADDR_GROUP && address < 16'h1000) begin
      index = int'(address - ADDR_GROUP) / 4;
      group_shadow[index] = data;
      group_programmed[index] = 1'b1;
    end
    else if (address >= ADDR_LIST) begin
      if (!address[2]) begin
        staged_low = data;
        return;
      end
      word = {data, staged_low};
      if (address < 16'h8000) begin
        index = int'(address - ADDR_LIST) / 8;
        list_shadow[index] = word;
        list_programmed[index] = 1'b1;
        return;
      end
      slice = (int'(address) - SLICE_BASE) / SLICE_STEP;
      offset = (int'(address) - SLICE_BASE) % SLICE_STEP;
      if (offset < SUB_OFFSET) model_state_write(slice, 0, offset / 8, word, early, late);
      else if (offset < PROFILE_OFFSET) model_state_write(slice, 1, (offset - SUB_OFFSET) / 8, word, early, late);
      else if (offset < COUNTER_OFFSET) begin
        index = (offset - PROFILE_OFFSET) / 8;
        profiles[slice][index] = profile_of(word);
        profile_programmed[slice][index] = 1'b1;
      end
      else begin
        index = (offset - COUNTER_OFFSET) / 8;
        if (index[2:1] != 2'd3 && index[6:3] < NUM_CLASSES) begin
          if (index[0]) count_bytes[slice][index[6:3]][index[2:1]] = word[47:0];
          else count_packets[slice][index[6:3]][index[2:1]] = word[31:0];
        end
      end
    end
  endfunction

  // APB MASTER
  // One process makes every access, so that the many call sites stay small.
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit request_check;
  int request_serial;
  int setup_serial;
  longint setup_cycle;                               // clk cycle of the latest setup phase
  int finished_serial;
  logic [31:0] finished_data;
  int finished_status;

  initial begin
    int waited;
    int status;
    longint start;
    logic [31:0] rdata;
    request_serial = 0;
    setup_serial = 0;
    finished_serial = 0;
    forever begin
      wait (request_serial != finished_serial);
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : random32();
      start = now_t;
      setup_cycle = now_t;
      setup_serial = request_serial;
      status = STATUS_DROPPED;
      rdata = 32'd0;
      waited = 1;
      @(negedge apb_pclk);
      if (apb_presetn) begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_pclk);
          waited++;
          if (!apb_presetn) break;
          if (apb_pready) begin
            rdata = apb_prdata;
            status = apb_pslverr ? STATUS_ERROR : STATUS_OKAY;
            break;
          end
          if (waited > APB_TIMEOUT) fail($sformatf("APB access to %h did not end in %0d cycles", request_address, APB_TIMEOUT));
        end
      end

      // release the bus away from any edge
      #(1.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      if (status != STATUS_DROPPED) apb_count++;
      if (request_check && status != (address_mapped(request_address) ? STATUS_OKAY : STATUS_ERROR)) begin
        fail($sformatf("APB %s of %h ended with status %0d", request_write ? "write" : "read", request_address, status));
      end
      if (apb_bound_on && status != STATUS_DROPPED && waited > APB_BOUND) begin
        fail($sformatf("APB access to %h took %0d cycles, bound %0d", request_address, waited, APB_BOUND));
      end
      if (apb_bound_on && waited > apb_worst) apb_worst = waited;
      if (request_write && status == STATUS_OKAY) begin
        if (trace_on) $display("TRACE W %04h %08h", request_address, request_data);
        apply_write(request_address, request_data, start, now_t);
      end
      finished_data = rdata;
      finished_status = status;
      finished_serial = request_serial;
    end
  end

  // Starts an access and returns at once.
  task automatic apb_submit(input bit write, input logic [15:0] address, input logic [31:0] wdata, input bit check);
    wait (request_serial == finished_serial);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_check = check;
    request_serial++;
  endtask

  task automatic apb_wait(output logic [31:0] rdata, output int status);
    wait (request_serial == finished_serial);
    rdata = finished_data;
    status = finished_status;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, input bit check,
                            output logic [31:0] rdata, output int status);
    apb_submit(write, address, wdata, check);
    apb_wait(rdata, status);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    apb_access(1'b1, address, data, 1'b1, unused, status);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    apb_access(1'b0, address, 32'd0, 1'b1, data, status);
  endtask

  task automatic write64(input logic [15:0] address, input logic [63:0] data);
    apb_write(address, data[31:0]);
    apb_write(address + 16'd4, data[63:32]);
  endtask

  task automatic read64(input logic [15:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(address, low);
    apb_read(address + 16'd4, high);
    data = {high, low};
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s at %h reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // TABLE PROGRAMMING
  task automatic write_group(int group, logic [31:0] entry);
    apb_write(ADDR_GROUP + 16'(4 * group), entry);
  endtask

  task automatic write_list(int index, logic [63:0] word);
    write64(ADDR_LIST + 16'(8 * index), word);
  endtask

  task automatic write_profile(int slice, int index, profile_t profile);
    if (!bucket_valid(profile.committed) || !bucket_valid(profile.peak)) fail($sformatf("bench: profile %0d breaks the unit rules", index));
    write64(profile_address(slice, index), profile_word(profile));
  endtask

  task automatic write_flow(int slice, int flow, int profile, int peak_tokens, int committed_tokens);
    write64(flow_address(slice, flow), flow_word(profile, peak_tokens, committed_tokens));
  endtask

  task automatic write_sub(int slice, int sub, bucket_t value, int tokens);
    if (!bucket_valid(value)) fail($sformatf("bench: subscriber %0d breaks the unit rules", sub));
    write64(sub_address(slice, sub), sub_word(value, tokens));
  endtask

  task automatic write_shaper(int class_code, int share, int limit);
    apb_write(ADDR_SHAPER + 16'(4 * class_code), {16'(limit), 7'd0, 9'(share)});
  endtask

  task automatic set_enable(bit enable);
    if (enable) engine_off = 1'b0;
    else engine_on = 1'b0;
    apb_write(ADDR_CTRL, {31'd0, enable});
    repeat (4) @(posedge clk);
    if (enable) engine_on = 1'b1;
    else begin
      off_edges = 0;
      engine_off = 1'b1;
    end
  endtask

  function automatic profile_t green_profile();
    profile_t profile;
    profile.committed = green_bucket();
    profile.peak = green_bucket();
    return profile;
  endfunction

  function automatic logic [63:0] green_list_word(int index);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = list_entry(GREEN_FLOWS[(index + 2 * lane) % 6], GREEN_SUBS[(index + lane) % 3]);
    end
    return word;
  endfunction

  // Profile 0, the green flows and the green subscribers of every slice.
  task automatic program_green_state();
    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 0, green_profile());
      foreach (GREEN_FLOWS[i]) write_flow(slice, GREEN_FLOWS[i], 0, BURST_CAP, BURST_CAP);
      foreach (GREEN_SUBS[i]) write_sub(slice, GREEN_SUBS[i], green_bucket(), BURST_CAP);
    end
  endtask

  task automatic program_green_list(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (!list_programmed[index % NUM_LIST_WORDS]) write_list(index % NUM_LIST_WORDS, green_list_word(index % NUM_LIST_WORDS));
    end
  endtask

  // Groups over the green list words 0 to 36, 2046 and 2047.
  localparam int GROUP_TWO = 8;                      // 8 to 11, two words on four lanes
  localparam int GROUP_MIXED = 12;                   // 12 to 17, uneven lanes, 17 wraps the list
  localparam int GROUP_DISABLED = 18;
  localparam int GROUP_EMPTY = 19;

  task automatic program_one_word_groups();
    program_green_list(0, 7);
    for (int group = 0; group < 8; group++) write_group(group, group_entry(1'b1, 1, 1, 1, 1, group));
  endtask

  task automatic program_two_word_groups();
    program_green_list(8, 15);
    for (int group = 0; group < 4; group++) write_group(GROUP_TWO + group, group_entry(1'b1, 2, 2, 2, 2, 8 + 2 * group));
  endtask

  task automatic program_mixed_groups();
    program_green_list(16, 36);
    program_green_list(2046, 2048);
    write_group(GROUP_MIXED + 0, group_entry(1'b1, 3, 1, 0, 2, 16));
    write_group(GROUP_MIXED + 1, group_entry(1'b1, 1, 4, 2, 0, 20));
    write_group(GROUP_MIXED + 2, group_entry(1'b1, 0, 0, 0, 5, 24));
    write_group(GROUP_MIXED + 3, group_entry(1'b1, 5, 5, 5, 5, 29));
    write_group(GROUP_MIXED + 4, group_entry(1'b1, 2, 0, 3, 1, 34));
    write_group(GROUP_MIXED + 5, group_entry(1'b1, 3, 2, 1, 3, 2046));
    write_group(GROUP_DISABLED, group_entry(1'b0, 1, 1, 1, 1, 16));
    write_group(GROUP_EMPTY, group_entry(1'b1, 0, 0, 0, 0, 16));
  endtask

  // Four-word groups across each list bank boundary, so every bank sees every address bit at both values,
  // on group entries that do the same for both group tables.
  localparam int GROUP_SPREAD[8] = '{'h0FF, 'h055, 'h0AA, 'h0F0, 'h100, 'h1FF, 'h155, 'h1AA};
  localparam int SPREAD_COUNTS[8][4] = '{'{4, 4, 4, 4}, '{4, 1, 0, 3}, '{1, 4, 3, 0}, '{0, 2, 4, 1},
                                         '{3, 0, 1, 4}, '{4, 3, 2, 1}, '{1, 1, 1, 4}, '{2, 4, 0, 0}};
  localparam int GROUP_LONG = 'h1E0;                 // 31 words on lane 0

  task automatic program_spread_groups();
    int base;
    for (int bank = 1; bank <= 8; bank++) begin
      base = (256 * bank - 2) % NUM_LIST_WORDS;
      program_green_list(base, base + 3);
      write_group(GROUP_SPREAD[bank - 1], group_entry(1'b1, SPREAD_COUNTS[bank - 1][0], SPREAD_COUNTS[bank - 1][1],
                                                     SPREAD_COUNTS[bank - 1][2], SPREAD_COUNTS[bank - 1][3], base));
    end
    program_green_list(0, 30);
    write_group(GROUP_LONG, group_entry(1'b1, 31, 0, 1, 30, 0));
  endtask

  // A word and its neighbours across each address bit hold different contents, so a stuck or swapped
  // address bit of a macro shows as aliasing.
  localparam int ALIAS_ROW = 'h5A;

  task automatic check_list_aliasing(int bank);
    logic [63:0] word;
    int index;
    for (int bit_index = -1; bit_index < 8; bit_index++) begin
      index = 256 * bank + ((bit_index < 0) ? ALIAS_ROW : (ALIAS_ROW ^ (1 << bit_index)));
      write_list(index, green_list_word(index));
    end
    for (int bit_index = -1; bit_index < 8; bit_index++) begin
      index = 256 * bank + ((bit_index < 0) ? ALIAS_ROW : (ALIAS_ROW ^ (1 << bit_index)));
      read64(ADDR_LIST + 16'(8 * index), word);
      if (word != list_shadow[index]) fail($sformatf("list word %0d reads %h, written %h", index, word, list_shadow[index]));
    end
  endtask

  task automatic check_group_aliasing();
    int index;
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        index = 256 * table_index + ((bit_index < 0) ? ALIAS_ROW : (ALIAS_ROW ^ (1 << bit_index)));
        write_group(index, group_entry(1'b0, bit_index + 1, table_index, 3, 4, index));
      end
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        index = 256 * table_index + ((bit_index < 0) ? ALIAS_ROW : (ALIAS_ROW ^ (1 << bit_index)));
        expect_read(ADDR_GROUP + 16'(4 * index), group_shadow[index], '1, "group entry near an aliasing row");
      end
    end
  endtask

  // WAITS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offers_taken(int limit);
    int waited;
    bit empty;
    waited = 0;
    forever begin
      empty = 1'b1;
      for (int c = 0; c < 16; c++) begin
        if (offer_queue[c].size() > 0 && !feed_on[c]) empty = 1'b0;
      end
      if (empty) break;
      @(posedge clk);
      waited++;
      if (waited > limit) fail("descriptors offered were not accepted in time");
    end
  endtask

  // Every offered descriptor accepted and every expected copy sent, then a quiet spell.
  task automatic drain(int limit);
    int waited;
    for (int c = 0; c < 16; c++) feed_on[c] = 1'b0;
    wait_offers_taken(limit);
    waited = 0;
    while (pending_copies > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected copies were not sent in %0d cycles, first %s", pending_copies, limit, first_pending()));
        return;
      end
    end
    cycles(40);
    if (pending_copies != 0) fail("bench: copies pending after the drain");
  endtask

  function automatic string first_pending();
    for (int port = 0; port < 4; port++) begin
      for (int c = 0; c < 16; c++) begin
        if (expect_queue[port][c].size() > 0) return $sformatf("on port %0d: %s", port, describe(expect_queue[port][c][0].word));
      end
    end
    return "none";
  endfunction

  function automatic void set_ready(int mode, int percent);
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = mode;
      ready_percent[port] = percent;
    end
  endfunction

  function automatic void feed(int class_code, int groups [$]);
    feed_groups[class_code] = groups;
    feed_on[class_code] = 1'b1;
  endfunction

  // RESETS
  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    engine_off = 1'b1;
    cycles(RESET_OUTPUT_BOUND + 2);
    monitor_on = 1'b1;
    cycles(12);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (now_t < 0) @(posedge clk);
    apb_bound_on = 1'b1;
  endtask

  function automatic void main_reset_asserted();
    int id;
    reset_window = 1'b1;
    engine_on = 1'b0;
    engine_off = 1'b1;
    off_edges = 0;
    apb_count = 0;
    apb_bound_on = 1'b0;
    for (int port = 0; port < 4; port++) begin
      for (int c = 0; c < 16; c++) begin
        foreach (expect_queue[port][c][i]) expect_queue[port][c][i].optional = 1'b1;
      end
      held_check[port] = 1'b0;
    end
    for (id = 0; id < accepted_count; id++) begin
      if (remaining[id][0] + remaining[id][1] + remaining[id][2] + remaining[id][3] > 0) desc_optional[id] = 1'b1;
    end

    // Copies still in flight may or may not have written their entries back.
    for (id = accepted_count - 1; id >= 0 && now_t >= 0 && accept_cycle[id] >= now_t - 64; id--) forget_entries(id);
  endfunction

  function automatic void forget_entries(int id);
    logic [31:0] entry;
    logic [63:0] word;
    int base;
    if (desc_class(desc_store[id]) >= NUM_CLASSES) return;
    entry = group_shadow[desc_group(desc_store[id])];
    base = int'(entry[10:0]);
    for (int index = 0; index < desc_word_count[id]; index++) begin
      word = list_shadow[(base + index) % NUM_LIST_WORDS];
      for (int lane = 0; lane < 4; lane++) begin
        if (index < group_count(entry, lane)) begin
          flow_known[lane][int'(word[16 * lane +: 9])] = 1'b0;
          sub_known[lane][int'(word[16 * lane + 9 +: 7])] = 1'b0;
        end
      end
    end
  endfunction

  // After a main reset every copy still expected is lost, and the clk domain registers are back at reset.
  function automatic void main_reset_settled();
    for (int port = 0; port < 4; port++) begin
      for (int c = 0; c < 16; c++) begin
        foreach (expect_queue[port][c][i]) begin
          if (!expect_queue[port][c][i].optional) fail("bench: a copy accepted after the reset is marked lost");
        end
      end
      last_id[port] = -1;
    end
    flush_optional();
    for (int slice = 0; slice < 4; slice++) begin
      for (int c = 0; c < 16; c++) begin
        for (int color = 0; color < 3; color++) begin
          count_packets[slice][c][color] = 0;
          count_bytes[slice][c][color] = 0;
        end
      end
      for (int flow = 0; flow < NUM_FLOWS; flow++) flow_full[slice][flow] = 1'b1;
      for (int sub = 0; sub < NUM_SUBS; sub++) sub_full[slice][sub] = 1'b1;
    end
    for (int c = 0; c < 16; c++) shaper_shadow[c] = 32'd0;
    ctrl_shadow = 1'b0;
    drop_class_model = 0;
    drop_group_model = 0;
    exact_mode = 1'b0;
    next_free_t = 0;
    reset_window = 1'b0;
  endfunction

  // FINAL CHECKS
  task automatic check_counters(int classes [$]);
    logic [31:0] low;
    logic [31:0] high;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (classes[i]) begin
        for (int color = 0; color < 3; color++) begin
          apb_read(counter_address(slice, classes[i], color, 0), low);
          if (low != count_packets[slice][classes[i]][color][31:0]) begin
            fail($sformatf("slice %0d class %0d color %0d counts %0d packets, expected %0d", slice, classes[i], color, low,
                           count_packets[slice][classes[i]][color][31:0]));
          end
          if (count_bytes[slice][classes[i]][color] != 0 || color == GREEN) begin
            apb_read(counter_address(slice, classes[i], color, 1), low);
            apb_read(counter_address(slice, classes[i], color, 1) + 16'd4, high);
            if ({high, low} != {16'd0, count_bytes[slice][classes[i]][color][47:0]}) begin
              fail($sformatf("slice %0d class %0d color %0d counts %0d bytes, expected %0d", slice, classes[i], color,
                             {high, low}, count_bytes[slice][classes[i]][color][47:0]));
            end
          end
        end
      end
    end
  endtask

  // Every counter of one slice, zeros included.
  task automatic check_slice_counters(int slice);
    logic [63:0] word;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int color = 0; color < 3; color++) begin
        expect_read(counter_address(slice, c, color, 0), count_packets[slice][c][color][31:0], '1, "packet counter");
        read64(counter_address(slice, c, color, 1), word);
        if (word != {16'd0, count_bytes[slice][c][color][47:0]}) begin
          fail($sformatf("slice %0d class %0d color %0d counts %0d bytes, expected %0d", slice, c, color, word,
                         count_bytes[slice][c][color][47:0]));
        end
      end
    end
  endtask

  task automatic check_drops();
    expect_read(ADDR_DROP_CLASS, 32'(drop_class_model), '1, "DROP_CLASS");
    expect_read(ADDR_DROP_GROUP, 32'(drop_group_model), '1, "DROP_GROUP");
  endtask

  task automatic check_flow_state(int slice, int flow);
    logic [63:0] word;
    read64(flow_address(slice, flow), word);
    if (word[63] || int'(word[62:56]) != flow_profile[slice][flow]) fail($sformatf("slice %0d flow %0d reads %h", slice, flow, word));
    if (!flow_known[slice][flow]) return;
    if (int'(word[19:0]) != flow_tokens[slice][flow][0] || int'(word[39:20]) != flow_tokens[slice][flow][1]) begin
      fail($sformatf("slice %0d flow %0d holds %0d committed and %0d peak tokens, expected %0d and %0d", slice, flow,
                     word[19:0], word[39:20], flow_tokens[slice][flow][0], flow_tokens[slice][flow][1]));
    end
    if (flow_stamp_early[slice][flow][0] == flow_stamp_late[slice][flow][0] && int'(word[47:40]) != flow_stamp_early[slice][flow][0]) begin
      fail($sformatf("slice %0d flow %0d committed stamp %0d, expected %0d", slice, flow, word[47:40], flow_stamp_early[slice][flow][0]));
    end
    if (flow_stamp_early[slice][flow][1] == flow_stamp_late[slice][flow][1] && int'(word[55:48]) != flow_stamp_early[slice][flow][1]) begin
      fail($sformatf("slice %0d flow %0d peak stamp %0d, expected %0d", slice, flow, word[55:48], flow_stamp_early[slice][flow][1]));
    end
  endtask

  task automatic check_sub_state(int slice, int sub);
    logic [63:0] word;
    read64(sub_address(slice, sub), word);
    if (word[63:28] != sub_word(sub_config[slice][sub], 0) >> 28) fail($sformatf("slice %0d subscriber %0d reads %h", slice, sub, word));
    if (!sub_known[slice][sub]) return;
    if (int'(word[19:0]) != sub_tokens[slice][sub]) begin
      fail($sformatf("slice %0d subscriber %0d holds %0d tokens, expected %0d", slice, sub, word[19:0], sub_tokens[slice][sub]));
    end
    if (sub_stamp_early[slice][sub] == sub_stamp_late[slice][sub] && int'(word[27:20]) != sub_stamp_early[slice][sub]) begin
      fail($sformatf("slice %0d subscriber %0d stamp %0d, expected %0d", slice, sub, word[27:20], sub_stamp_early[slice][sub]));
    end
  endtask

  task automatic finish_run();
    drain(4000);
    check_port_order();
    if (!reset_window && now_t >= 0) begin
      expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS walk busy at the end");
      check_drops();
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int offered_classes(bit offered [16]);
    int count;
    count = 0;
    for (int c = 0; c < 16; c++) count += int'(offered[c]);
    return count;
  endfunction

  // WORD SHARES OF A PHASE
  // Counts the list words of each class among descriptors first..first+count-1 in grant order.
  task automatic measure_shares(int first, int count, output real fraction [16], output real words_per_cycle);
    int words [16];
    int total;
    int id;
    int class_code;
    longint start_cycle;
    longint end_cycle;
    for (int c = 0; c < 16; c++) words[c] = 0;
    total = 0;
    for (int index = first; index < first + count; index++) begin
      id = port_sequence[0][index];
      class_code = desc_class(desc_store[id]);
      words[class_code] += desc_word_count[id];
      total += desc_word_count[id];
    end
    for (int c = 0; c < 16; c++) fraction[c] = real'(words[c]) / real'(total);
    start_cycle = copy_cycle_of[port_sequence[0][first]];
    end_cycle = copy_cycle_of[port_sequence[0][first + count]];
    words_per_cycle = real'(total) / real'(end_cycle - start_cycle);
  endtask

  // With supply set, the classes are not all backlogged and each takes what the parser offers.
  task automatic compare_shares(string phase, int shares [16], int limits [16], int group_words [16], bit offered [16],
                                int first, int count, real min_words_per_cycle, input bit supply = 1'b0);
    real measured [16];
    real predicted [16];
    real words_per_cycle;
    while (port_sequence[0].size() < first + count + 1) @(posedge clk);
    measure_shares(first, count, measured, words_per_cycle);
    shaper_predict(shares, limits, group_words, offered, 200, 4000, predicted);
    if (supply) begin
      for (int c = 0; c < 16; c++) predicted[c] = offered[c] ? 1.0 / real'(offered_classes(offered)) : 0.0;
    end
    for (int c = 0; c < 16; c++) begin
      if (offered[c]) begin
        $display("%s: class %0d takes %0.3f of the words, the credit rule gives %0.3f", phase, c, measured[c], predicted[c]);
        if (measured[c] > predicted[c] + 0.03 || measured[c] < predicted[c] - 0.03) begin
          fail($sformatf("%s: class %0d takes %0.3f of the words, the credit rule gives %0.3f", phase, c, measured[c], predicted[c]));
        end
      end
    end
    $display("%s: %0.3f words per cycle", phase, words_per_cycle);
    if (words_per_cycle < min_words_per_cycle) fail($sformatf("%s: %0.3f words per cycle, below %0.3f", phase, words_per_cycle, min_words_per_cycle));
  endtask

  function automatic int sequence_place(int port, int id);
    foreach (port_sequence[port][i]) begin
      if (port_sequence[port][i] == id) return i;
    end
    fail($sformatf("bench: descriptor %h never reached port %0d", desc_store[id], port));
    return -1;
  endfunction

  // TESTS

  // Sustained workload and latency at an idle engine.
  task automatic test_workload();
    localparam int WINDOW = 2000;
    longint accepted_start;
    longint copies_start;
    real copies_per_cycle;
    real descriptors_per_cycle;

    program_green_state();
    program_one_word_groups();
    for (int c = 0; c < 4; c++) write_shaper(c, 64, 2048);
    set_enable(1'b1);

    // LATENCY
    cycles(20);
    begin_exact();
    latency_armed = 1'b1;
    latency_accept = -1;
    offer(make_descriptor(0, 256, 3));
    drain(200);
    exact_mode = 1'b0;
    if (latency_armed) fail("the latency probe sent no copy");
    $display("FIGURE latency_cycles %0d", latency_value);
    if (latency_value > 13) fail($sformatf("latency %0d cycles, the specification allows 13", latency_value));
    if (latency_value != ENQUEUE_LATENCY) fail($sformatf("latency %0d cycles, the interface states %0d", latency_value, ENQUEUE_LATENCY));

    // SUSTAINED STREAM
    for (int c = 0; c < 4; c++) feed(c, '{0, 1, 2, 3, 4, 5, 6, 7});
    cycles(300);
    accepted_start = accepted_count;
    copies_start = delivered_total;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(WINDOW);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    copies_per_cycle = real'(delivered_total - copies_start) / real'(WINDOW);
    descriptors_per_cycle = real'(accepted_count - accepted_start) / real'(WINDOW);
    $display("FIGURE copies_per_cycle %0.3f", copies_per_cycle);
    $display("FIGURE descriptors_per_cycle %0.3f", descriptors_per_cycle);
    if (copies_per_cycle < 4.0) fail($sformatf("%0.3f copies per cycle in the sustained workload, 4 specified", copies_per_cycle));
    if (descriptors_per_cycle < 1.0) fail($sformatf("%0.3f descriptors per cycle in the sustained workload, 1 specified", descriptors_per_cycle));

    drain(2000);
    check_counters('{0, 1, 2, 3});
  endtask

  // APB accesses of every kind inside the sustained stream complete within the bound (R4).
  task automatic test_apb_traffic();
    localparam int ROUNDS = 3;
    longint start_cycle;
    longint copies_start;
    longint counted_before;
    int pauses;
    real expected_copies;
    logic [31:0] value;
    logic [63:0] word;
    longint sent_before [4];
    longint drops_start;
    longint gap;
    longint transfer;
    int slot_offset;
    int shift;
    int status;
    profile_t hold;

    program_green_state();
    program_one_word_groups();
    for (int c = 0; c < 4; c++) write_shaper(c, 64, 2048);
    write_group(GROUP_DISABLED, group_entry(1'b0, 1, 1, 1, 1, 0));
    write_group(GROUP_EMPTY, group_entry(1'b1, 0, 0, 0, 0, 0));
    write_profile(2, 9, green_profile());
    write_sub(3, 50, green_bucket(), 12345);
    write_profile(1, 9, green_profile());
    write_flow(1, 300, 9, 4321, 8765);
    set_enable(1'b1);
    for (int c = 0; c < 4; c++) feed(c, '{0, 1, 2, 3, 4, 5, 6, 7, GROUP_DISABLED, GROUP_EMPTY});
    cycles(200);

    // Each access to a table or state memory, each SHAPER write and each dropped group costs the walker a cycle.
    apb_worst = 0;
    pauses = 0;
    start_cycle = now_t;
    copies_start = delivered_total;
    drops_start = drop_group_model;
    for (int round = 0; round < ROUNDS; round++) begin
      write_list(2040 + round, green_list_word(2040 + round));
      write_group(500 + round, group_entry(1'b1, 1, 1, 1, 1, 2040 + round));
      write_profile(round, 20 + round, green_profile());
      write_flow(round, 460 + round, 0, BURST_CAP, 1000 * round);
      write_sub(round, 100 + round, green_bucket(), 2000 * round);
      write_shaper(round, 64, 2048 + round);
      pauses += 6;
      counted_before = count_packets[round][round][GREEN];
      apb_read(counter_address(round, round, GREEN, 0), value);
      if (longint'(value) > count_packets[round][round][GREEN] || longint'(value) + 64 < counted_before) begin
        fail($sformatf("counter read in the stream gives %0d, model between %0d and %0d", value, counted_before,
                       count_packets[round][round][GREEN]));
      end
      read64(flow_address(1, 300), word);
      if (word[62:56] != 7'd9 || word[39:0] != {20'd4321, 20'd8765}) fail($sformatf("flow 300 of slice 1 reads %h in the stream", word));
      read64(sub_address(3, 50), word);
      if (word[19:0] != 20'd12345) fail($sformatf("subscriber 50 of slice 3 reads %h in the stream", word));
      read64(profile_address(2, 9), word);
      if (word != profile_word(green_profile())) fail($sformatf("profile 9 of slice 2 reads %h in the stream", word));
      expect_read(ADDR_GROUP + 16'(4 * (500 + round)), group_shadow[500 + round], '1, "group entry in the stream");
      expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS in the stream");
      expect_read(ADDR_PARAMS, 32'(NUM_CLASSES), 32'h1F, "PARAMS in the stream");
      pauses += 4;
    end
    pauses += int'(drop_group_model - drops_start);
    expected_copies = 4.0 * real'(now_t - start_cycle - pauses) - 16.0;
    $display("APB accesses inside the stream took at most %0d APB cycles, bound %0d; %0d copies in %0d cycles with %0d pauses",
             apb_worst, APB_BOUND, delivered_total - copies_start, now_t - start_cycle, pauses);
    if (real'(delivered_total - copies_start) < expected_copies) begin
      fail($sformatf("%0d copies in %0d cycles with %0d pauses of the walker", delivered_total - copies_start,
                     now_t - start_cycle, pauses));
    end
    drain(2000);
    check_counters('{0, 1, 2, 3});

    // DROPPED GROUPS WHILE THE WALKER PAUSES
    feed(0, '{GROUP_DISABLED, GROUP_EMPTY});
    feed(1, '{GROUP_EMPTY, GROUP_DISABLED});
    for (int index = 0; index < 12; index++) write_list(2030 + index % 4, {random32(), random32()});
    drain(500);
    check_drops();

    // GROUP-TABLE WRITE IN THE SLOT OF A DROPPED DESCRIPTOR
    // A dropped descriptor alone in flight ends its walk in its drop cycle, so STATUS bit 0 must read 0
    // after the write wherever its slot fell. The gap that the write leaves in a stream of one-word groups
    // gives the paused cycle's offset from the setup phase. The offset moves by a cycle as the clocks
    // drift, so the drop cycles are put on it and one cycle either side, three times over.
    for (int c = 0; c < 4; c++) feed(c, '{0, 1, 2, 3, 4, 5, 6, 7});
    cycles(100);
    apb_submit(1'b1, ADDR_GROUP + 16'(4 * 507), group_entry(1'b0, 1, 1, 1, 1, 0), 1'b1);
    wait (setup_serial == request_serial);
    gap = -1;
    while (gap < 0 && now_t < setup_cycle + 200) begin
      @(negedge clk);
      if (!enq_valid[0]) gap = now_t;
    end
    if (gap < 0) fail("a group-table write left no gap in a stream of one-word groups");
    slot_offset = int'(gap - COPY_TO_ENQUEUE - setup_cycle);
    apb_wait(value, status);
    drain(500);
    for (int index = 0; index < 9; index++) begin
      shift = index % 3 - 1;
      apb_submit(1'b1, ADDR_GROUP + 16'(4 * 507), group_entry(1'b0, 2, 2, 2, 2, index), 1'b1);
      wait (setup_serial == request_serial);
      transfer = setup_cycle + slot_offset + shift - COPY_TIME_DELAY;
      if (now_t >= transfer - 1) fail("bench: the setup phase was seen too late to place a dropped descriptor");
      @(negedge clk);
      while (now_t < transfer - 1) @(negedge clk);
      @(posedge clk);
      offer(make_descriptor(0, 64, GROUP_DISABLED));
      apb_wait(value, status);
      cycles(10);
      expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS after a group-table write beside a dropped descriptor");
    end
    check_drops();

    // STATE WRITES INTO A STREAM OF COPIES OF THE SAME ENTRY
    // Every copy is red until a write refills its flow or subscriber. Wherever the slot falls, exactly the
    // written tokens pass, because the units are too long to refill. A write to a subscriber or flow of the
    // same index as the limiting entry must not reach the stream.
    hold.committed = bucket(20, 8, 121, 1000);
    hold.peak = bucket(20, 8, 121, 1000);
    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 30, hold);
      write_flow(slice, 110, 30, 0, 0);
      write_flow(slice, 111, 0, BURST_CAP, BURST_CAP);
      write_sub(slice, 111, hold.committed, 0);
    end
    write_list(2044, {4{list_entry(110, GREEN_SUBS[0])}});
    write_list(2045, {4{list_entry(111, 111)}});
    write_group(509, group_entry(1'b1, 1, 1, 1, 1, 2044));
    write_group(510, group_entry(1'b1, 1, 1, 1, 1, 2045));
    loose_mode = 1'b1;
    feed_length_min = 100;
    feed_length_max = 100;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++) sent_before[port] = delivered_port[port];
      feed(0, '{509 + round});
      cycles(60);
      for (int slice = 0; slice < 4; slice++) begin
        if (round == 0) begin
          write_sub(slice, 110, hold.committed, 700);
          read64(flow_address(slice, 110), word);
          if (word[39:0] != 40'd0) fail($sformatf("flow 110 of slice %0d reads %h while its copies are red", slice, word));
        end
        else write_flow(slice, 111, 0, BURST_CAP, BURST_CAP);
      end
      cycles(60);
      for (int port = 0; port < 4; port++) begin
        if (delivered_port[port] != sent_before[port]) fail($sformatf("port %0d sent a copy of an empty entry", port));
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (round == 0) write_flow(slice, 110, 30, 1000, 1000);
        else write_sub(slice, 111, hold.committed, 500);
      end
      cycles(60);
      feed_on[0] = 1'b0;
      wait_offers_taken(100);
      cycles(40);
      flush_optional();
      $display("state writes into a stream let %0d, %0d, %0d and %0d copies pass", delivered_port[0] - sent_before[0],
               delivered_port[1] - sent_before[1], delivered_port[2] - sent_before[2], delivered_port[3] - sent_before[3]);
      for (int port = 0; port < 4; port++) begin
        if (delivered_port[port] - sent_before[port] != ((round == 0) ? 10 : 5)) begin
          fail($sformatf("state writes into a stream let %0d copies pass on port %0d, expected %0d",
                         delivered_port[port] - sent_before[port], port, (round == 0) ? 10 : 5));
        end
      end
    end
    loose_mode = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      read64(flow_address(slice, 110), word);
      if (word[39:0] != 40'd0) fail($sformatf("flow 110 of slice %0d reads %h after its written tokens were spent", slice, word));
      read64(sub_address(slice, 111), word);
      if (word[19:0] != 20'd0) fail($sformatf("subscriber 111 of slice %0d reads %h after its written tokens were spent", slice, word));
    end
  endtask

  // Exact colors of back-to-back copies of one flow and one subscriber, over multi-word groups.
  localparam int POLICE_FLOWS[4][8] = '{'{10, 11, 140, 269, 398, 511, 12, 13}, '{20, 21, 150, 279, 408, 501, 22, 23},
                                        '{30, 31, 160, 289, 418, 505, 77, 33}, '{40, 41, 170, 299, 428, 490, 42, 43}};
  localparam int PATTERN_A[4][8] = '{'{0, 0, 0, 0, 0, 0, -1, -1}, '{0, 1, 0, 1, 0, 1, -1, -1},
                                     '{0, 1, 2, 0, 1, 2, -1, -1}, '{0, 1, 2, 3, 4, 0, -1, -1}};
  localparam int PATTERN_B[4][8] = '{'{1, -1, -1, -1, -1, -1, -1, -1}, '{0, 2, -1, -1, -1, -1, -1, -1},
                                     '{3, 4, 3, -1, -1, -1, -1, -1}, '{0, 5, 0, 5, -1, -1, -1, -1}};
  localparam int PATTERN_C[4][8] = '{'{0, 1, 2, 3, 4, 5, 0, -1}, '{-1, -1, -1, -1, -1, -1, -1, -1},
                                     '{0, 1, 2, 3, 4, 5, 6, 0}, '{-1, -1, -1, -1, -1, -1, -1, -1}};

  function automatic int police_sub(int lane, int index);
    case (lane)
      0: return (index == 1 || index == 3) ? 5 : 1;
      1: return 2;
      2: return (index == 2 || index == 3) ? 4 : 1;
      default: return 3;
    endcase
  endfunction

  task automatic program_pattern(int group, int base, int pattern [4][8]);
    logic [63:0] word;
    int counts [4];
    for (int lane = 0; lane < 4; lane++) begin
      counts[lane] = 0;
      for (int index = 0; index < 8; index++) begin
        if (pattern[lane][index] >= 0) counts[lane] = index + 1;
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (index < counts[0] || index < counts[1] || index < counts[2] || index < counts[3]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pattern[lane][index] >= 0) begin
            word[16 * lane +: 16] = list_entry(POLICE_FLOWS[lane][pattern[lane][index]], police_sub(lane, pattern[lane][index]));
          end
          else word[16 * lane +: 16] = list_entry(POLICE_FLOWS[lane][0], police_sub(lane, 0));
        end
        write_list(base + index, word);
      end
    end
    write_group(group, group_entry(1'b1, counts[0], counts[1], counts[2], counts[3], base));
  endtask

  task automatic test_police();
    localparam int CLASS_CODE = 1;
    localparam int GROUP_A = 30;
    localparam int GROUP_B = 31;
    localparam int GROUP_C = 32;
    localparam int GROUP_D = 33;
    localparam int GROUP_E = 34;
    localparam int GROUP_F = 35;
    localparam int GROUP_LARGE = 36;
    localparam int GROUP_NEAR = 37;
    localparam int GROUP_CARRY = 38;
    profile_t deep;
    bucket_t deep_sub;
    profile_t exact;
    profile_t tight;
    profile_t loose;
    int used [4];

    deep.committed = bucket(0, 13, 73, 20000);
    deep.peak = bucket(0, 13, 120, 40000);
    deep_sub = bucket(0, 13, 100, 30000);
    exact.committed = bucket(0, 0, 50, 2);
    exact.peak = bucket(0, 0, 100, 4);
    tight.committed = bucket(0, 0, 124, 4);
    tight.peak = bucket(0, 1, 124, 8);
    loose.committed = bucket(0, 1, 124, 8);
    loose.peak = bucket(0, 2, 93, 12);
    used = '{6, 3, 7, 6};

    // STATE
    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 1, tight);
      write_profile(slice, 2, loose);
      for (int index = 0; index < used[slice]; index++) begin
        write_flow(slice, POLICE_FLOWS[slice][index], (index % 2 == 0) ? 1 : 2, 1000, 1000);
      end
    end
    write_sub(0, 1, green_bucket(), BURST_CAP);
    write_sub(0, 5, bucket(0, 2, 70, 20), 280);
    write_sub(1, 2, bucket(0, 2, 77, 10), 308);
    write_sub(2, 1, green_bucket(), BURST_CAP);
    write_sub(2, 4, bucket(0, 2, 70, 20), 280);
    write_sub(3, 3, bucket(0, 3, 50, 15), 400);

    // GROUPS
    program_pattern(GROUP_A, 60, PATTERN_A);
    program_pattern(GROUP_B, 70, PATTERN_B);
    program_pattern(GROUP_C, 80, PATTERN_C);
    write_group(GROUP_D, group_entry(1'b0, 6, 6, 6, 6, 60));

    // exact thresholds
    for (int slice = 0; slice < 4; slice += 2) begin
      write_profile(slice, 3, exact);
      write_flow(slice, 50 + slice, 3, burst_bytes(exact.peak), burst_bytes(exact.committed));
      write_profile(slice + 1, 0, green_profile());
      write_flow(slice + 1, 51 + slice, 0, BURST_CAP, BURST_CAP);
      write_sub(slice + 1, 10 + slice, bucket(0, 0, 125, 5), 125);
    end
    for (int index = 0; index < 6; index++) begin
      write_list(90 + index, {list_entry(53, 12), list_entry(52, 1), list_entry(51, 10), list_entry(50, 1)});
    end
    write_group(GROUP_F, group_entry(1'b1, 6, 6, 6, 6, 90));

    // deep buckets, drained across the middle of the token range
    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 4, deep);
      write_flow(slice, 300 + slice, 4, 0, 0);
      write_sub(slice, 20 + slice, deep_sub, 0);
    end
    for (int index = 0; index < 8; index++) begin
      write_list(100 + index, {list_entry(303, 23), list_entry(302, 22), list_entry(301, 21), list_entry(300, 20)});
    end
    write_group(GROUP_LARGE, group_entry(1'b1, 8, 8, 8, 8, 100));

    // a subscriber bucket left just under a burst that is not a power of two
    write_profile(0, 5, green_profile());
    write_flow(0, 400, 5, BURST_CAP, BURST_CAP);
    write_sub(0, 40, bucket(0, 6, 69, 143), 4416);
    write_list(120, {48'd0, list_entry(400, 40)});
    write_group(GROUP_NEAR, group_entry(1'b1, 1, 0, 0, 0, 120));

    // a subscriber refilled by one unit of a rate with bit 11 set, below its burst
    write_sub(0, 41, bucket(0, 10, 64, 3000), 0);
    write_list(121, {48'd0, list_entry(400, 41)});
    write_list(122, {48'd0, list_entry(400, 41)});
    write_group(GROUP_CARRY, group_entry(1'b1, 2, 0, 0, 0, 121));
    write_group(GROUP_E, group_entry(1'b1, 0, 0, 0, 0, 60));
    set_enable(1'b1);

    // Every bucket is full at its first copy, whatever the written tokens, once the age has saturated.
    cycles(4200);

    // TRAFFIC
    trace_window = 1'b1;
    begin_exact();
    repeat (3) offer(make_descriptor(CLASS_CODE, 31, GROUP_A));
    wait_offers_taken(200);
    cycles(14);
    offer(make_descriptor(CLASS_CODE, 20, GROUP_A));
    if (NUM_CLASSES < 16) offer(make_descriptor(bad_class(1), 20, GROUP_A));
    offer(make_descriptor(CLASS_CODE, 20, GROUP_D));
    offer(make_descriptor(CLASS_CODE, 0, GROUP_B));
    offer(make_descriptor(CLASS_CODE, 16383, GROUP_B));
    offer(make_descriptor(CLASS_CODE, 7, GROUP_E));
    wait_offers_taken(200);
    cycles(40);
    offer(make_descriptor(CLASS_CODE, 25, GROUP_C));
    wait_offers_taken(200);
    cycles(3);
    offer(make_descriptor(CLASS_CODE, 25, GROUP_C));
    wait_offers_taken(200);
    cycles(100);
    offer(make_descriptor(CLASS_CODE, 40, GROUP_A));
    offer(make_descriptor(CLASS_CODE, 40, GROUP_A));
    wait_offers_taken(200);
    cycles(300);
    offer(make_descriptor(CLASS_CODE, 10, GROUP_B));
    offer(make_descriptor(CLASS_CODE, 10, GROUP_C));
    drain(500);

    // Six copies inside one unit meet each bucket at exactly their length.
    offer_aligned(make_descriptor(CLASS_CODE, 25, GROUP_F), 16, 1);
    drain(500);
    repeat (5) offer(make_descriptor(CLASS_CODE, 16383, GROUP_LARGE));
    drain(500);

    // The second copy finds 4,200 tokens, 216 short of the 4,416-byte burst, in the same
    // unit, so it must not saturate and is red for its 4,300 bytes. Bit 8 is clear in the
    // tokens and set in the burst, so a slip of that bit in the saturation sum shows.
    offer_aligned(make_descriptor(CLASS_CODE, 216, GROUP_NEAR), 16, 1);
    offer(make_descriptor(CLASS_CODE, 4300, GROUP_NEAR));
    drain(500);

    // The second copy meets the first one's 61,440 tokens in the next unit and gains 3,000.
    // Bit 11 is clear in the tokens and the 4,096-byte length and set in the refill, so a
    // lost carry out of that bit in the sum less the length shows in the debit.
    offer_aligned(make_descriptor(CLASS_CODE, 4096, GROUP_CARRY), 16, 15);
    drain(500);
    trace_window = 1'b0;
    if (color_seen[YELLOW] == 0 || color_seen[RED] == 0) fail("bench: the policing sequence gave no yellow or no red copy");
    $display("policing sequence: %0d green, %0d yellow, %0d red copies", color_seen[GREEN], color_seen[YELLOW], color_seen[RED]);

    // STATE AND COUNTERS
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < used[slice]; index++) check_flow_state(slice, POLICE_FLOWS[slice][index]);
    end
    check_sub_state(1, 2);
    check_sub_state(2, 4);
    check_sub_state(3, 3);
    check_sub_state(0, 1);
    for (int slice = 0; slice < 4; slice++) begin
      check_flow_state(slice, 50 + slice);
      check_flow_state(slice, 300 + slice);
      check_sub_state(slice, 20 + slice);
    end
    check_sub_state(0, 5);
    check_sub_state(0, 40);
    check_sub_state(0, 41);
    check_sub_state(1, 10);
    check_sub_state(3, 12);
    check_counters('{CLASS_CODE});
  endtask

  // Committed and peak units apart (second review, case 2), and idle ages of fast and slow flows (R2, case 1).
  task automatic test_idle();
    localparam int CLASS_CODE = 2;
    localparam int GROUP_UNITS = 20;
    localparam int GROUP_AGE = 21;
    localparam int GROUP_REFILL = 22;
    localparam int GROUP_STREAM = 23;
    localparam int GROUP_RING = 24;                  // 24 and 25, sixteen words each on lane 2
    profile_t two_units;
    profile_t fast;
    profile_t slow;
    profile_t small_rate;
    bucket_t ring;
    logic [63:0] word;
    longint accepted;

    // Scaled 2^9 down in time from 1 Mb/s committed (64 KB burst) and 1 Gb/s peak (3 KB burst).
    two_units.committed = bucket(14, 10, 64, 18641);
    two_units.peak = bucket(0, 5, 94, 1138);

    // The same bytes per unit, in units of 16 and 2^21 cycles.
    fast.committed = bucket(0, 5, 96, 100);
    fast.peak = bucket(0, 6, 96, 200);
    slow.committed = bucket(17, 5, 96, 100);
    slow.peak = bucket(17, 6, 96, 200);

    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 3, two_units);
      write_profile(slice, 4, fast);
      write_profile(slice, 5, slow);
      write_sub(slice, 0, green_bucket(), BURST_CAP);
      write_sub(slice, 81, slow.committed, burst_bytes(slow.committed));
      write_sub(slice, 82, fast.committed, burst_bytes(fast.committed));
      write_profile(slice, 0, green_profile());
      write_flow(slice, 100, 3, burst_bytes(two_units.peak), burst_bytes(two_units.committed));
      write_flow(slice, 200, 4, burst_bytes(fast.peak), burst_bytes(fast.committed));
      write_flow(slice, 300, 5, burst_bytes(slow.peak), burst_bytes(slow.committed));
    end
    write_list(40, {list_entry(100, 0), list_entry(100, 0), list_entry(100, 0), list_entry(100, 0)});
    write_group(GROUP_UNITS, group_entry(1'b1, 1, 1, 1, 1, 40));
    for (int slice = 0; slice < 4; slice++) begin
      write_flow(slice, 400, 0, BURST_CAP, BURST_CAP);
      write_flow(slice, 401, 0, BURST_CAP, BURST_CAP);
    end
    for (int index = 0; index < 12; index++) begin
      case (index % 4)
        0: write_list(48 + index, {4{list_entry(200, 0)}});
        1: write_list(48 + index, {4{list_entry(300, 0)}});
        2: write_list(48 + index, {4{list_entry(400, 81)}});
        default: write_list(48 + index, {4{list_entry(401, 82)}});
      endcase
    end
    write_group(GROUP_AGE, group_entry(1'b1, 12, 12, 12, 12, 48));

    // A committed rate with bit 5 set, refilled over 40 units of 16 cycles.
    small_rate.committed = bucket(0, 4, 76, 40);
    small_rate.peak = green_bucket();
    write_profile(0, 6, small_rate);
    write_flow(0, 210, 6, BURST_CAP, burst_bytes(small_rate.committed));
    write_list(60, {48'd0, list_entry(210, 0)});
    write_group(GROUP_REFILL, group_entry(1'b1, 1, 0, 0, 0, 60));

    // A subscriber of 1 byte a unit and a 31-byte burst, met every 9 cycles.
    write_flow(0, 211, 0, BURST_CAP, BURST_CAP);
    write_sub(0, 83, bucket(0, 0, 31, 1), 31);
    write_list(61, {48'd0, list_entry(211, 83)});
    write_group(GROUP_STREAM, group_entry(1'b1, 1, 0, 0, 0, 61));
    set_enable(1'b1);
    cycles(20);
    begin_exact();

    // PEAK RATE PASSES AS YELLOW
    for (int index = 0; index < 150; index++) begin
      offer(make_descriptor(CLASS_CODE, 1000, GROUP_UNITS));
      cycles(15);
    end
    drain(300);
    for (int slice = 0; slice < 4; slice++) begin
      if (count_packets[slice][CLASS_CODE][GREEN] != 65 || count_packets[slice][CLASS_CODE][RED] != 0) begin
        fail("bench: the two-unit profile does not give 65 green copies and no red");
      end
    end

    // IDLE AGES
    offer(make_descriptor(CLASS_CODE, 1000, GROUP_AGE));
    wait_offers_taken(100);
    accepted = accept_cycle[accepted_count - 1];
    while (now_t < accepted + 200) @(posedge clk);
    offer(make_descriptor(CLASS_CODE, 1000, GROUP_AGE));
    wait_offers_taken(100);
    accepted = accept_cycle[accepted_count - 1];

    // Longer than the fast stamp wrap of 4,096 cycles, yet only five units past it.
    while (now_t < accepted + 4096 + 80) @(posedge clk);
    offer(make_descriptor(CLASS_CODE, 1000, GROUP_AGE));
    wait_offers_taken(100);
    accepted = accept_cycle[accepted_count - 1];

    // About 1.2 ms with the units scaled 2^5 down.
    while (now_t < accepted + 34000) @(posedge clk);
    offer(make_descriptor(CLASS_CODE, 1000, GROUP_AGE));
    drain(300);

    // REFILL OVER 32 UNITS OR MORE
    // Both copies fall between the same two multiples of 1,024 cycles, so the age is at most 1 at
    // the second and the 40 units of refill come from the stamps. The first copy leaves 16 bytes
    // in the committed bucket, and the refill fills it again for the second.
    offer_aligned(make_descriptor(CLASS_CODE, 1200, GROUP_REFILL), 1024, 20);
    drain(300);
    offer_aligned(make_descriptor(CLASS_CODE, 1200, GROUP_REFILL), 1024, 660);
    drain(300);

    // SHORT IDLES ON ONE SUBSCRIBER
    // Copies 9 cycles apart, 128 of them, so the age is read at every place of its ring and is
    // never above 1. The bucket stays below its burst nearly throughout.
    for (int index = 0; index < 128; index++) begin
      offer(make_descriptor(CLASS_CODE, 20, GROUP_STREAM));
      cycles(9);
    end
    drain(300);

    // AGE 1 AT EVERY RING PLACE OF SLICE 2
    // Thirty-two subscribers with a 16-cycle unit are met before a multiple of 1,024 cycles and again about
    // 250 cycles after it, at age 1. Their stamps then give back 8 bytes a unit and the second copy is red,
    // where a full bucket would pass it. Each round moves the copy times one cycle on, so the second copies
    // meet (subscriber + T) mod 128 at all 128 values.
    ring = bucket(0, 1, 124, 8);
    for (int index = 0; index < 32; index++) begin
      write_sub(2, 2 + 3 * index, ring, burst_bytes(ring));
      write_list(64 + index, {16'd0, list_entry(400, 2 + 3 * index), 32'd0});
    end
    write_group(GROUP_RING, group_entry(1'b1, 0, 0, 16, 0, 64));
    write_group(GROUP_RING + 1, group_entry(1'b1, 0, 0, 16, 0, 80));
    for (int round = 0; round < 4; round++) begin
      offer_aligned(make_descriptor(CLASS_CODE, 240, GROUP_RING), 1024, 924 + round);
      offer(make_descriptor(CLASS_CODE, 240, GROUP_RING + 1));
      offer_aligned(make_descriptor(CLASS_CODE, 240, GROUP_RING), 1024, 148 + round);
      offer(make_descriptor(CLASS_CODE, 240, GROUP_RING + 1));
      drain(300);
    end

    for (int slice = 0; slice < 4; slice++) begin
      check_flow_state(slice, 100);
      check_flow_state(slice, 200);
      check_flow_state(slice, 300);
      check_flow_state(slice, 400);
      check_flow_state(slice, 401);
      check_sub_state(slice, 81);
      check_sub_state(slice, 82);
    end
    check_flow_state(0, 210);
    check_flow_state(0, 211);
    check_sub_state(0, 83);
    check_counters('{CLASS_CODE});
  endtask

  task automatic write_shapers(int shares [16], int limits [16]);
    for (int c = 0; c < NUM_CLASSES; c++) write_shaper(c, shares[c], limits[c]);
  endtask

  function automatic void clear_shares(output int shares [16], output int limits [16], output int words [16],
                                       output bit offered [16]);
    for (int c = 0; c < 16; c++) begin
      shares[c] = 0;
      limits[c] = 512;
      words[c] = 1;
      offered[c] = 1'b0;
    end
  endfunction

  // Measured shares against the credit rule under overload, with per-class ready and back-pressure (R1, S3, S4).
  task automatic test_classes();
    localparam int GROUP_SIXTEEN = 24;
    int shares [16];
    int limits [16];
    int words [16];
    bit offered [16];
    int first;
    int zero_id;
    int three_id;

    program_green_state();
    program_one_word_groups();
    program_two_word_groups();
    write_group(GROUP_SIXTEEN, group_entry(1'b1, 16, 16, 16, 16, 0));
    set_enable(1'b1);

    // LIMIT LOWERED WHILE A CLASS IS IDLE
    // While class 1 walks 16 words, classes 0 and 3 wait and gain 128 a word, so class 0 stops at its limit
    // of 512 and class 3 passes 1,000. The limit of class 3 then falls to 256 while it is idle, and the
    // class-2 words that follow clamp its credit there. Port 0 holds the 17th class-2 word, so classes 0
    // and 3 both wait at the boundary where it issues, and class 0 must go first.
    clear_shares(shares, limits, words, offered);
    shares[0] = 128;
    shares[3] = 128;
    limits[0] = 512;
    limits[1] = 8192;
    limits[2] = 8192;
    limits[3] = 8192;
    write_shapers(shares, limits);
    offer(make_descriptor(1, 64, GROUP_SIXTEEN));
    wait_offers_taken(100);
    offer(make_descriptor(0, 64, 4));
    offer(make_descriptor(3, 64, 5));
    drain(500);
    write_shaper(3, 128, 256);
    ready_mode[0] = READY_LOW;
    repeat (17) offer(make_descriptor(2, 64, 1));
    wait_offers_taken(200);
    cycles(30);
    offer(make_descriptor(3, 64, 6));
    offer(make_descriptor(0, 64, 7));
    wait_offers_taken(100);
    zero_id = (desc_class(desc_store[accepted_count - 1]) == 0) ? accepted_count - 1 : accepted_count - 2;
    three_id = 2 * accepted_count - 3 - zero_id;
    cycles(10);
    ready_mode[0] = READY_HIGH;
    drain(1000);
    if (sequence_place(0, three_id) < sequence_place(0, zero_id)) begin
      fail("class 3, whose limit fell to 256 while it was idle, went ahead of class 0 at 512");
    end

    // SHARES 0.75 AND 0.25, TWO-WORD GROUPS
    clear_shares(shares, limits, words, offered);
    shares[0] = 192;
    shares[1] = 64;
    words[0] = 2;
    words[1] = 2;
    offered[0] = 1'b1;
    offered[1] = 1'b1;
    write_shapers(shares, limits);
    first = port_sequence[0].size();
    feed(0, '{8, 9, 10, 11});
    feed(1, '{8, 9, 10, 11});
    compare_shares("shares 0.75 and 0.25", shares, limits, words, offered, first + 20, 400, 0.97);
    drain(2000);

    // A ZERO SHARE AND A CLASS THAT IS NOT SERVED
    clear_shares(shares, limits, words, offered);
    shares[0] = 128;
    shares[1] = 64;
    words[0] = 2;
    words[1] = 2;
    offered[0] = 1'b1;
    offered[1] = 1'b1;
    offered[2] = 1'b1;
    write_shapers(shares, limits);
    first = port_sequence[0].size();
    feed(0, '{8, 9, 10, 11});
    feed(1, '{8, 9, 10, 11});
    feed(2, '{0, 1, 2, 3});
    compare_shares("zero share", shares, limits, words, offered, first + 20, 400, 0.97);

    // The zero-share class is served once it is alone.
    feed_on[0] = 1'b0;
    feed_on[1] = 1'b0;
    drain(1000);

    // SHARE 1.0 AND 0.5 ON ALTERNATING ONE-WORD GROUPS
    // The parser alternates the two classes, so each takes half the words and no copy waits on credit.
    clear_shares(shares, limits, words, offered);
    shares[0] = 256;
    shares[3] = 128;
    offered[0] = 1'b1;
    offered[3] = 1'b1;
    write_shapers(shares, limits);
    first = port_sequence[0].size();
    feed(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    feed(3, '{0, 1, 2, 3, 4, 5, 6, 7});
    compare_shares("shares 1.0 and 0.5", shares, limits, words, offered, first + 20, 400, 0.97, 1'b1);
    drain(2000);

    // SHARES 0.8 AND 0.2, READY EVERY OTHER CYCLE
    clear_shares(shares, limits, words, offered);
    shares[0] = 205;
    shares[1] = 51;
    offered[0] = 1'b1;
    offered[1] = 1'b1;
    write_shapers(shares, limits);
    set_ready(READY_ALTERNATE, 50);
    first = port_sequence[0].size();
    feed(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    feed(1, '{0, 1, 2, 3, 4, 5, 6, 7});
    compare_shares("ready every other cycle", shares, limits, words, offered, first + 20, 300, 0.45);
    drain(3000);
    set_ready(READY_HIGH, 100);
    check_counters('{0, 1, 2, 3});
  endtask

  // A port held not ready with a zero-share class (R1), then random back-pressure on every port.
  task automatic test_backpressure();
    longint sent_before [4];
    int start;

    program_green_state();
    program_one_word_groups();
    program_two_word_groups();
    program_mixed_groups();
    write_shaper(0, 128, 1024);
    write_shaper(1, 0, 1024);
    write_shaper(3, 64, 1024);
    set_enable(1'b1);

    // PORT 2 HELD NOT READY
    ready_mode[2] = READY_LOW;
    feed(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    feed(1, '{12, 13, 16, 17});
    feed(3, '{14, 12});
    cycles(100);
    for (int port = 0; port < 4; port++) sent_before[port] = delivered_port[port];
    cycles(300);
    if (delivered_port[2] != sent_before[2]) fail("port 2 sent copies while its ready was low");
    ready_mode[2] = READY_HIGH;
    drain(3000);

    // RANDOM READY WITH UNEVEN GROUPS
    for (int c = 0; c < 4; c++) write_shaper(c, random_range(0, 128), random_range(256, 4096));
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = 30 + 20 * port;
    end
    feed_length_min = 0;
    feed_length_max = 16383;
    start = accepted_count;
    feed(0, '{0, 1, 12, 13, 14, 15, 16, 17});
    feed(1, '{8, 9, 12, 16, GROUP_DISABLED, GROUP_EMPTY});
    feed(2, '{13, 14, 2, 3});
    feed(3, '{17, 10, 15});
    while (accepted_count < start + 500) @(posedge clk);
    drain(6000);
    set_ready(READY_HIGH, 100);
    check_counters('{0, 1, 2, 3});
  endtask

  // List reuse after the walk busy bit clears, with back-pressure (R6).
  task automatic test_list_reuse();
    localparam int GROUP_OLD = 5;
    localparam int GROUP_NEW = 9;
    logic [31:0] status;
    int id;
    int polls;

    program_green_state();
    program_one_word_groups();
    write_shaper(0, 128, 1024);
    set_enable(1'b1);

    // LIST REUSE AFTER THE WALK BUSY BIT CLEARS
    program_green_list(100, 119);
    write_group(GROUP_OLD, group_entry(1'b1, 20, 20, 20, 20, 100));
    ready_mode[0] = READY_LOW;
    offer(make_descriptor(0, 500, GROUP_OLD));
    wait_offers_taken(100);
    id = accepted_count - 1;
    cycles(100);

    // Port 0 holds 16 copies, so the walk has issued exactly 16 of its 20 words.
    if (delivered_port[1] == 0 || remaining[id][1] != 4) begin
      fail($sformatf("a walk held by port 0 sent %0d of 20 copies on port 1, 16 expected", 20 - remaining[id][1]));
    end

    // move the group and check the walk busy bit
    for (int index = 0; index < 20; index++) write_list(200 + index, list_shadow[100 + index]);
    write_group(GROUP_OLD, group_entry(1'b1, 20, 20, 20, 20, 200));
    expect_read(ADDR_STATUS, 32'd1, 32'd1, "STATUS walk busy after a group write during a stalled walk");
    cycles(50);
    expect_read(ADDR_STATUS, 32'd1, 32'd1, "STATUS walk busy while the walk is still stalled");
    ready_mode[0] = READY_HIGH;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20) fail("STATUS walk busy did not clear after the walk could go on");
    end while (status[0]);
    cycles(24);
    for (int port = 0; port < 4; port++) begin
      if (remaining[id][port] != 0) fail("STATUS walk busy cleared before the walk had issued its last word");
    end

    // reuse the old words for another group
    for (int index = 0; index < 20; index++) write_list(100 + index, green_list_word(101 + index));
    write_group(GROUP_NEW, group_entry(1'b1, 20, 20, 20, 20, 100));
    offer(make_descriptor(0, 300, GROUP_NEW));
    offer(make_descriptor(0, 400, GROUP_OLD));
    offer(make_descriptor(0, 200, GROUP_NEW));
    drain(1000);
    expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS walk busy at idle");
    check_counters('{0});
  endtask

  // With every port held, the walker issues 16 one-word groups and holds the 17th, and each class queue then
  // takes exactly two descriptors.
  task automatic fill_queues();
    int taken_before [3];
    for (int c = 0; c < 3; c++) taken_before[c] = accepted_by_class[c];
    repeat (17) offer(make_descriptor(0, 64, 1));
    wait_offers_taken(200);
    cycles(30);
    for (int c = 0; c < 3; c++) repeat (3) offer(make_descriptor(c, 64, 2 + c));
    cycles(60);
    if (accepted_by_class[0] - taken_before[0] != 19 || accepted_by_class[1] - taken_before[1] != 2 || accepted_by_class[2] - taken_before[2] != 2) begin
      fail($sformatf("held ports took %0d, %0d and %0d descriptors of classes 0, 1 and 2, expected 19, 2 and 2",
                     accepted_by_class[0] - taken_before[0], accepted_by_class[1] - taken_before[1], accepted_by_class[2] - taken_before[2]));
    end
  endtask

  // Main reset alone in mid-traffic at several phases (R5, R7), single-edge pulses in mid-traffic and with full
  // queues, and a short pulse (second review, case 5).
  task automatic test_reset_main();
    real assert_phase [4];
    real release_phase [4];
    real fall_phase [3];
    real rise_phase [3];
    longint delivered_before;
    int hold [4];
    int in_flight [4];
    logic [31:0] old_entry;
    logic [31:0] target;
    logic [31:0] value;
    logic [31:0] first_read;
    profile_t long_units;
    profile_t empty_units;
    int status;
    int first_status;

    assert_phase = '{0.05, 0.35, 0.6, 0.92};
    release_phase = '{0.2, 0.5, 0.75, 0.1};
    hold = '{10, 25, 3, 40};
    in_flight = '{1, 2, 1, 0};
    program_green_state();
    program_one_word_groups();
    program_mixed_groups();
    for (int index = 0; index < 4; index++) write_group(200 + index, group_entry(1'b0, 1, 1, 1, 1, 0));
    write_shaper(0, 128, 1024);
    write_shaper(1, 64, 1024);
    set_enable(1'b1);
    junk_valid_on = 1'b1;

    for (int index = 0; index < 4; index++) begin
      feed(0, '{0, 1, 2, 3, 4, 5, 6, 7});
      feed(1, '{12, 13, 15, 17, GROUP_DISABLED, GROUP_EMPTY});
      feed(2, '{0, 4, 14});
      cycles(120 + 31 * index);

      // an access in flight when the reset falls
      old_entry = group_shadow[200 + index];
      target = group_entry(1'b1, index + 1, 2, 3, 4, 100 + index);
      if (in_flight[index] != 0) begin
        apb_submit(in_flight[index] == 1, ADDR_GROUP + 16'(4 * (200 + index)), target, 1'b0);
        #(16.0 + 9.0 * index);
      end
      @(posedge clk);
      #(assert_phase[index] * period_ns);
      rst_n = 1'b0;
      main_reset_asserted();
      cycles(hold[index]);
      #(release_phase[index] * period_ns);
      rst_n = 1'b1;

      // the first access after the reset ends, once the bus is free
      if (in_flight[index] != 0) apb_wait(value, first_status);
      apb_access(1'b0, ADDR_PARAMS, 32'd0, 1'b0, value, status);
      if (status != STATUS_OKAY || value[4:0] != 5'(NUM_CLASSES)) fail("the first access after a main reset did not complete normally");
      while (now_t < 4) @(posedge clk);
      main_reset_settled();
      apb_bound_on = 1'b1;
      cycles(20);
      expect_read(ADDR_CTRL, 32'd0, 32'd1, "CTRL after a main reset");
      expect_read(counter_address(index, 0, GREEN, 0), 32'd0, '1, "counter after a main reset");
      check_drops();

      // outcome of a write in flight
      if (in_flight[index] == 1) begin
        apb_read(ADDR_GROUP + 16'(4 * (200 + index)), first_read);
        if (first_status == STATUS_OKAY && first_read != target) fail("a write ended OKAY across a main reset but was not made");
        if (first_read != target && first_read != old_entry) fail($sformatf("group entry reads %h after a write across a main reset", first_read));
        group_shadow[200 + index] = first_read;
      end
      write_shaper(0, 128, 1024);
      write_shaper(1, 64, 1024);
      set_enable(1'b1);
      cycles(200);
      if (in_flight[index] == 1) begin
        expect_read(ADDR_GROUP + 16'(4 * (200 + index)), first_read, '1, "a write across a main reset was made after its response");
        write_group(200 + index, old_entry);
        expect_read(ADDR_GROUP + 16'(4 * (200 + index)), old_entry, '1, "group entry after a rewrite");
      end
    end
    drain(3000);
    check_counters('{0, 1, 2});

    // SINGLE-EDGE RESETS IN MID-TRAFFIC
    // Every lane carries a copy each cycle, so a slice whose reset lasts one cycle has a copy at
    // write-back in that cycle. The counters must still read 0 once the reset is over.
    fall_phase = '{0.6, 0.15, 0.92};
    rise_phase = '{0.1, 0.5, 0.85};
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 3; c++) feed(c, '{0, 1, 2, 3, 4, 5, 6, 7});
      offer(make_descriptor(bad_class(round), 64, 0));
      offer(make_descriptor(1, 64, GROUP_DISABLED));
      delivered_before = delivered_total;
      cycles(90 + 37 * round);
      if (delivered_total == delivered_before) fail("no copy was sent after re-enabling the engine");
      if (drop_class_model == 0 || drop_group_model == 0) fail("bench: no drop count for a single-edge reset to clear");

      @(posedge clk);
      #(fall_phase[round] * period_ns);
      rst_n = 1'b0;
      main_reset_asserted();
      #((1.0 - fall_phase[round] + rise_phase[round]) * period_ns);
      rst_n = 1'b1;

      // first access at the release
      apb_submit(1'b0, ADDR_CTRL, 32'd0, 1'b0);
      while (now_t < 4) @(posedge clk);
      main_reset_settled();
      apb_wait(value, status);
      if (status != STATUS_OKAY || value[0]) begin
        fail($sformatf("the first access after a single-edge main reset in traffic read CTRL %h with status %0d", value, status));
      end
      apb_bound_on = 1'b1;

      // registers and counters at reset values
      expect_read(ADDR_SHAPER, 32'd0, '1, "SHAPER[0] after a single-edge main reset");
      expect_read(ADDR_SHAPER + 16'd4, 32'd0, '1, "SHAPER[1] after a single-edge main reset");
      check_drops();
      check_counters('{0, 1, 2});

      write_shaper(0, 128, 1024);
      write_shaper(1, 64, 1024);
      set_enable(1'b1);
    end
    delivered_before = delivered_total;
    cycles(200);
    if (delivered_total == delivered_before) fail("no copy was sent after re-enabling the engine");
    drain(3000);
    check_counters('{0, 1, 2});

    // QUEUE OCCUPANCY AFTER A RESET WITH FULL QUEUES
    // The second reset is low at two clk edges and the third at one only, so the class queues are
    // still full when each ends.
    for (int round = 0; round < 4; round++) begin
      set_ready(READY_LOW, 0);
      fill_queues();

      // a drop count for the reset to clear
      if (round == 2) begin
        offer(make_descriptor(bad_class(round), 64, 1));
        cycles(10);
        if (drop_class_model == 0) fail("a descriptor of a dropped class code was not taken beside full queues");
      end
      if (round < 3) begin
        @(posedge clk);
        #(0.45 * period_ns);
        rst_n = 1'b0;
        main_reset_asserted();
        if (round == 0) begin
          cycles(10);
          #(0.3 * period_ns);
        end
        else if (round == 1) #(1.9 * period_ns);
        else #(0.9 * period_ns);
        rst_n = 1'b1;

        // first access at the release
        if (round == 2) apb_submit(1'b0, ADDR_CTRL, 32'd0, 1'b0);
        while (now_t < 4) @(posedge clk);
        main_reset_settled();
        for (int c = 0; c < 16; c++) offer_queue[c].delete();

        // The first access may wait for the crossing to leave reset.
        if (round == 2) begin
          apb_wait(value, status);
          if (status != STATUS_OKAY || value[0]) begin
            fail($sformatf("the first access after a single-edge main reset read CTRL %h with status %0d", value, status));
          end
          expect_read(ADDR_SHAPER, 32'd0, '1, "SHAPER[0] after a main reset");
          expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS after a main reset");
          check_drops();
        end
        else expect_read(ADDR_PARAMS, 32'(NUM_CLASSES), 32'h1F, "PARAMS after a main reset");
        apb_bound_on = 1'b1;
        write_shaper(0, 128, 1024);
        write_shaper(1, 64, 1024);
        set_enable(1'b1);
      end
    end
    set_ready(READY_HIGH, 100);
    drain(2000);

    // SHORT PULSE AFTER AN ODD NUMBER OF ACCESSES
    long_units.committed = bucket(20, 8, 121, 1000);
    long_units.peak = bucket(20, 8, 121, 1000);
    write_profile(1, 7, long_units);
    write_sub(1, 60, green_bucket(), BURST_CAP);
    write_list(90, {list_entry(0, 0), list_entry(0, 0), list_entry(250, 60), list_entry(0, 0)});
    write_group(40, group_entry(1'b1, 0, 1, 0, 0, 90));

    // Empty buckets of a 75 ms unit, which only the ages of 31 that the reset leaves can fill.
    // Sixteen subscribers 7 apart, met on consecutive cycles, reach their ring at 16 places 8 apart.
    empty_units.committed = bucket(24, 8, 121, 1000);
    empty_units.peak = bucket(24, 8, 121, 1000);
    write_profile(1, 8, empty_units);
    write_flow(1, 251, 8, 0, 0);
    for (int index = 0; index < 16; index++) begin
      write_sub(1, (66 + 7 * index) % NUM_SUBS, empty_units.committed, 0);
      write_list(130 + index, {list_entry(0, 0), list_entry(0, 0), list_entry(251, (66 + 7 * index) % NUM_SUBS),
                               list_entry(0, 0)});
    end
    write_group(41, group_entry(1'b1, 0, 16, 0, 0, 130));
    begin_exact();
    if (apb_count % 2 == 0) apb_read(ADDR_PARAMS, value);
    write_flow(1, 250, 7, 30976, 30976);
    if (apb_count % 2 != 1) fail("bench: the access count is not odd");
    for (int index = 0; index < 3; index++) begin
      offer(make_descriptor(0, 700, 40));
      cycles(10);
    end
    drain(300);
    cycles(100);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    main_reset_asserted();
    #(3.2 * period_ns);
    rst_n = 1'b1;
    while (now_t < 4) @(posedge clk);
    main_reset_settled();
    cycles(300);
    apb_bound_on = 1'b1;
    check_flow_state(1, 250);
    if (flow_tokens[1][250][0] != 30976 - 2100) fail("bench: the short-pulse flow was not debited");

    // FULL BUCKETS AFTER THE RESET
    // Every age has passed the whole ring since the reset before these copies.
    set_enable(1'b1);
    while (now_t < 1200) @(posedge clk);
    begin_exact();
    offer(make_descriptor(0, 700, 41));
    drain(300);
    check_flow_state(1, 251);
  endtask

  // APB reset alone in mid-traffic at several phases (R5), and after an odd number of accesses (case 5).
  task automatic test_reset_apb();
    real delay [4];
    int hold [4];
    logic [31:0] old_entry;
    logic [31:0] target;
    logic [31:0] value;
    logic [31:0] first_read;
    int status;
    int first_status;
    int accepted_before;

    delay = '{2.0, 14.0, 27.0, 43.0};
    hold = '{2, 3, 5, 1};
    program_green_state();
    program_one_word_groups();
    program_mixed_groups();
    for (int index = 0; index < 4; index++) write_group(300 + index, group_entry(1'b0, 2, 2, 2, 2, 0));
    write_shaper(0, 128, 1024);
    write_shaper(1, 64, 1024);
    set_enable(1'b1);
    feed(0, '{0, 1, 2, 3, 4, 5, 6, 7});
    feed(1, '{12, 13, 15, 17, GROUP_DISABLED, GROUP_EMPTY});
    feed(2, '{0, 4, 14});
    cycles(100);

    for (int index = 0; index < 4; index++) begin
      old_entry = group_shadow[300 + index];
      target = group_entry(1'b1, 4, 3, 2, index + 1, 200 + index);
      apb_submit(1'b1, ADDR_GROUP + 16'(4 * (300 + index)), target, 1'b0);
      #(delay[index]);
      apb_presetn = 1'b0;
      apb_count = 0;
      apb_bound_on = 1'b0;
      accepted_before = accepted_count;
      apb_wait(value, first_status);
      repeat (hold[index]) @(posedge apb_pclk);
      @(posedge apb_pclk);
      #(1.0 + 0.5 * index);
      apb_presetn = 1'b1;

      // the first access after the reset ends
      apb_access(1'b0, ADDR_GROUP + 16'(4 * (300 + index)), 32'd0, 1'b0, first_read, status);
      if (status != STATUS_OKAY) fail("the first access after an APB reset did not complete normally");
      if (accepted_count == accepted_before) fail("no descriptor was accepted while the APB side was in reset");
      if (first_status == STATUS_OKAY && first_read != target) fail("a write ended OKAY before an APB reset but was not made");
      if (first_read != target && first_read != old_entry) fail($sformatf("group entry reads %h after an APB reset", first_read));
      group_shadow[300 + index] = first_read;
      apb_bound_on = 1'b1;
      cycles(300);
      expect_read(ADDR_GROUP + 16'(4 * (300 + index)), first_read, '1, "an access dropped by an APB reset was made later");
      write_group(300 + index, old_entry);
      expect_read(ADDR_GROUP + 16'(4 * (300 + index)), old_entry, '1, "group entry after a rewrite");
    end

    // APB RESET AFTER AN ODD NUMBER OF ACCESSES
    if (apb_count % 2 == 1) apb_read(ADDR_PARAMS, value);
    apb_write(ADDR_DROP_CLASS, 32'd0);
    if (apb_count % 2 != 1) fail("bench: the access count is not odd");
    for (int index = 0; index < 5; index++) begin
      if (NUM_CLASSES < 16) offer(make_descriptor(bad_class(index), 64, 0));
    end
    wait_offers_taken(100);
    cycles(30);
    @(posedge apb_pclk);
    #(3.0);
    apb_presetn = 1'b0;
    apb_count = 0;
    repeat (3) @(posedge apb_pclk);
    #(2.0);
    apb_presetn = 1'b1;
    cycles(300);
    expect_read(ADDR_DROP_CLASS, 32'(drop_class_model), '1, "DROP_CLASS after an APB reset, which a replayed write would clear");
    drain(3000);
    check_counters('{0, 1, 2});
  endtask

  // Error cases, register behaviour and counter arithmetic.
  task automatic test_errors();
    localparam logic [15:0] UNMAPPED[10] = '{16'h0014, 16'h003C, 16'h0080, 16'h07FC, 16'h1000, 16'h2800, 16'h3FFC,
                                             16'h9C00, 16'hBFF8, 16'hFFFC};
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] first_word;
    logic [31:0] entry;
    profile_t hold;
    int used [$];

    // DISABLED AFTER RESET
    junk_valid_on = 1'b1;
    offer(make_descriptor(0, 100, 0));
    if (NUM_CLASSES < 16) offer(make_descriptor(bad_class(1), 100, 0));
    cycles(60);
    if (accepted_count != 0) fail("a descriptor was accepted while the engine was disabled");
    offer_queue[0].delete();
    if (NUM_CLASSES < 16) offer_queue[bad_class(1)].delete();
    junk_valid_on = 1'b0;
    expect_read(ADDR_CTRL, 32'd0, 32'd1, "CTRL after reset");
    expect_read(ADDR_PARAMS, 32'(NUM_CLASSES), 32'h1F, "PARAMS");
    expect_read(ADDR_STATUS, 32'd0, 32'd1, "STATUS at idle");
    expect_read(ADDR_DROP_CLASS, 32'd0, '1, "DROP_CLASS after reset");
    expect_read(ADDR_DROP_GROUP, 32'd0, '1, "DROP_GROUP after reset");
    expect_read(ADDR_SHAPER, 32'd0, 32'hFFFF_01FF, "SHAPER after reset");

    // SHAPER REGISTERS
    for (int c = 0; c < 16; c++) apb_write(ADDR_SHAPER + 16'(4 * c), {16'(1000 * c + 7), 7'h7F, 9'(13 * c + 5)});
    for (int c = 0; c < 16; c++) begin
      expect_read(ADDR_SHAPER + 16'(4 * c), shaper_shadow[c], (c < NUM_CLASSES) ? 32'hFFFF_01FF : '1, "SHAPER");
    end

    // UNMAPPED ADDRESSES
    entry = group_entry(1'b1, 1, 2, 3, 4, 1234);
    write_group(0, entry);
    first_word = {random32(), random32()};
    write_list(0, first_word);
    foreach (UNMAPPED[i]) begin
      apb_write(UNMAPPED[i], 32'hDEAD_BEEF);
      apb_read(UNMAPPED[i], value);
    end
    expect_read(ADDR_GROUP, entry, '1, "group entry after unmapped writes");
    read64(ADDR_LIST, word);
    if (word != first_word) fail("list word 0 changed by unmapped writes");
    expect_read(ADDR_CTRL, 32'd0, 32'd1, "CTRL after unmapped writes");
    expect_read(ADDR_DROP_CLASS, 32'd0, '1, "DROP_CLASS after unmapped writes");
    write_list(0, green_list_word(0));

    // 64-BIT WORDS
    write_list(41, 64'h0123_4567_89AB_CDEF);
    apb_write(ADDR_LIST + 16'(8 * 41), 32'h5555_AAAA);
    write_list(42, 64'hFEDC_BA98_7654_3210);
    read64(ADDR_LIST + 16'(8 * 41), word);
    if (word != 64'h0123_4567_89AB_CDEF) fail($sformatf("a low-half write alone changed list word 41 to %h", word));
    read64(ADDR_LIST + 16'(8 * 42), word);
    if (word != 64'hFEDC_BA98_7654_3210) fail($sformatf("list word 42 reads %h", word));

    // DROPPED DESCRIPTORS
    program_green_state();
    program_one_word_groups();
    program_mixed_groups();
    write_group(0, group_entry(1'b1, 1, 1, 1, 1, 0));
    for (int c = 0; c < NUM_CLASSES; c++) write_shaper(c, 32, 1024);
    set_enable(1'b1);
    for (int c = NUM_CLASSES; c < 16; c++) offer(make_descriptor(c, 64, 0));
    repeat (3) offer(make_descriptor(0, 64, GROUP_DISABLED));
    repeat (2) offer(make_descriptor(1, 64, GROUP_EMPTY));
    offer(make_descriptor(2, 64, 1));
    drain(500);
    check_drops();
    apb_write(ADDR_DROP_CLASS, 32'd1000);
    apb_write(ADDR_DROP_GROUP, 32'd77);
    if (NUM_CLASSES < 16) begin
      offer(make_descriptor(bad_class(1), 64, 0));
      offer(make_descriptor(15, 64, 0));
    end
    offer(make_descriptor(0, 64, GROUP_EMPTY));
    drain(500);
    check_drops();

    // COUNTER WRITES, CARRY AND WRAP
    write64(counter_address(2, 3, GREEN, 0), 64'h0000_0000_FFFF_FFFE);
    write64(counter_address(2, 3, GREEN, 1), 64'h0000_00FF_FFFF_FF00);
    write64(counter_address(1, 3, GREEN, 1), 64'h0000_FFFF_FFFF_FF80);
    write64(counter_address(0, 3, YELLOW, 0), 64'h0000_0000_1234_5678);
    read64(counter_address(2, 3, GREEN, 1), word);
    if (word != 64'h0000_00FF_FFFF_FF00) fail($sformatf("byte counter reads %h after a write", word));
    check_slice_counters(2);
    write64(counter_address(0, 2, 3, 0), 64'h55);
    if (NUM_CLASSES < 16) write64(counter_address(0, NUM_CLASSES, GREEN, 0), 64'h66);
    read64(counter_address(0, 2, 3, 0), word);
    if (word != 64'd0) fail("a counter of color 3 reads other than 0");
    if (NUM_CLASSES < 16) begin
      read64(counter_address(0, NUM_CLASSES, GREEN, 0), word);
      if (word != 64'd0) fail("a counter of a class of NUM_CLASSES or more reads other than 0");
    end
    repeat (3) offer(make_descriptor(3, 256, 2));
    drain(500);
    check_counters('{3});

    // EVERY LIST BANK AND GROUP TABLE ADDRESS BIT
    check_group_aliasing();
    program_spread_groups();
    foreach (GROUP_SPREAD[i]) offer(make_descriptor(i % NUM_CLASSES, 64 + 1000 * i, GROUP_SPREAD[i]));
    offer(make_descriptor(0, 16383, GROUP_LONG));
    drain(500);

    // COUNTER BITS
    // Every counter is loaded with ones and then wraps on exactly one copy, which runs its carry through
    // every bit. Flows with long units give one green, one yellow and one red copy in each slice.
    hold.committed = bucket(20, 8, 121, 1000);
    hold.peak = bucket(20, 8, 121, 1000);
    for (int slice = 0; slice < 4; slice++) begin
      write_profile(slice, 30, hold);
      write_flow(slice, 120, 30, 30976, 30976);
      write_flow(slice, 121, 30, 30976, 0);
      write_flow(slice, 122, 30, 0, 0);
      write_sub(slice, GREEN_SUBS[0], green_bucket(), BURST_CAP);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int color = 0; color < 3; color++) begin
          write64(counter_address(slice, c, color, 0), 64'h0000_0000_FFFF_FFFF);
          write64(counter_address(slice, c, color, 1), 64'h0000_FFFF_FFFF_FFFF);
        end
      end
    end
    for (int color = 0; color < 3; color++) begin
      write_list(1900 + color, {4{list_entry(120 + color, GREEN_SUBS[0])}});
      write_group(60 + color, group_entry(1'b1, 1, 1, 1, 1, 1900 + color));
    end
    begin_exact();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int color = 0; color < 3; color++) offer(make_descriptor(c, 100, 60 + color));
      wait_offers_taken(100);
    end
    drain(500);
    exact_mode = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) used.push_back(c);
    check_counters(used);
    apb_write(ADDR_DROP_CLASS, 32'hFFFF_FFFF);
    apb_write(ADDR_DROP_GROUP, 32'hFFFF_FFFF);
    if (NUM_CLASSES < 16) offer(make_descriptor(bad_class(0), 64, 0));
    offer(make_descriptor(0, 64, GROUP_DISABLED));
    drain(500);
    check_drops();

    // DISABLE STOPS ACCEPTANCE
    set_enable(1'b0);
    offer(make_descriptor(0, 64, 4));
    cycles(50);
    if (offer_queue[0].size() == 0) fail("a descriptor was accepted after the engine was disabled");
    set_enable(1'b1);
    drain(500);

    // TABLE READ-BACK
    read64(profile_address(3, 0), word);
    if (word != profile_word(green_profile())) fail($sformatf("profile 0 of slice 3 reads %h", word));
    expect_read(ADDR_GROUP + 16'(4 * (GROUP_MIXED + 5)), group_shadow[GROUP_MIXED + 5], '1, "group entry");
    read64(ADDR_LIST + 16'(8 * 2046), word);
    if (word != list_shadow[2046]) fail($sformatf("list word 2046 reads %h", word));
    check_flow_state(2, 511);
    check_sub_state(3, 127);
    check_counters('{0});
  endtask

  // Random classes, groups, lengths, ready and APB accesses, all copies green.
  task automatic test_random();
    int all_groups [$];
    int groups [$];
    int used [$];
    int phase_end;
    logic [31:0] value;
    bit any;

    all_groups = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, GROUP_DISABLED, GROUP_EMPTY,
                   GROUP_SPREAD[0], GROUP_SPREAD[1], GROUP_SPREAD[2], GROUP_SPREAD[3], GROUP_SPREAD[4],
                   GROUP_SPREAD[5], GROUP_SPREAD[6], GROUP_SPREAD[7], GROUP_LONG};
    program_green_state();
    program_one_word_groups();
    program_two_word_groups();
    program_mixed_groups();
    program_spread_groups();
    for (int bank = 4 * (seed % 2); bank < 4 * (seed % 2) + 4; bank++) check_list_aliasing(bank);
    for (int c = 0; c < NUM_CLASSES; c++) write_shaper(c, random_range(0, 160), random_range(256, 6000));
    set_enable(1'b1);
    junk_valid_on = 1'b1;
    feed_length_min = 0;
    feed_length_max = 16383;

    for (int phase = 0; phase < 6; phase++) begin
      for (int port = 0; port < 4; port++) begin
        ready_mode[port] = random_range(0, 3);
        if (ready_mode[port] == READY_LOW) ready_mode[port] = READY_RANDOM;
        ready_percent[port] = random_range(20, 100);
      end
      any = 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        feed_on[c] = 1'b0;
        if (random_range(0, 1) == 1 || (c == NUM_CLASSES - 1 && !any)) begin
          groups.delete();
          repeat (random_range(1, 5)) groups.push_back(all_groups[random_range(0, all_groups.size() - 1)]);
          feed(c, groups);
          any = 1'b1;
        end
      end
      phase_end = int'(now_t) + random_range(200, 500);
      while (now_t < phase_end) begin
        case (random_range(0, 6))
          0: apb_read(counter_address(random_range(0, 3), random_range(0, NUM_CLASSES - 1), GREEN, random_range(0, 1)), value);
          1: apb_read(ADDR_STATUS, value);
          2: write_list(random_range(2040, 2045), {random32(), random32()});
          3: write_flow(random_range(0, 3), random_range(440, 450), 0, BURST_CAP, BURST_CAP);
          4: write_shaper(random_range(0, NUM_CLASSES - 1), random_range(0, 256), random_range(0, 8000));
          5: if (NUM_CLASSES < 16) offer(make_descriptor(bad_class(random_range(0, 15)), random_range(0, 16383), random_range(0, 7)));
          default: cycles(random_range(1, 40));
        endcase
      end
    end
    drain(8000);
    set_ready(READY_HIGH, 100);
    for (int c = 0; c < NUM_CLASSES; c++) used.push_back(c);
    check_counters(used);
  endtask

  task automatic begin_exact();
    if (pending_copies != 0) fail("bench: exact timing asked for while copies are in flight");
    exact_mode = 1'b1;
    next_free_t = 0;
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    desc_valid = 1'b0;
    desc_data = 64'd0;
    enq_ready = 4'hF;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    initialize();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    power_on();

    case (test_name)
      "workload": test_workload();
      "apb_traffic": test_apb_traffic();
      "police": test_police();
      "idle": test_idle();
      "classes": test_classes();
      "backpressure": test_backpressure();
      "list_reuse": test_list_reuse();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void initialize();
    failed = 1'b0;
    now_t = -2;
    high_edges = 0;
    edge_count = 0;
    monitor_on = 1'b0;
    off_edges = 0;
    engine_off = 1'b1;
    engine_on = 1'b0;
    reset_window = 1'b0;
    apb_bound_on = 1'b0;
    apb_count = 0;
    apb_worst = 0;
    feed_length_min = 64;
    feed_length_max = 1500;
    feed_depth = 3;
    next_pointer = 0;
    round_robin = 0;
    junk_valid_on = 1'b0;
    accepted_count = 0;
    delivered_total = 0;
    pending_copies = 0;
    exact_mode = 1'b0;
    loose_mode = 1'b0;
    next_free_t = 0;
    latency_armed = 1'b0;
    latency_accept = -1;
    latency_value = -1;
    trace_window = 1'b0;
    staged_low = 32'd0;
    ctrl_shadow = 1'b0;
    drop_class_model = 0;
    drop_group_model = 0;
    for (int c = 0; c < 16; c++) begin
      feed_on[c] = 1'b0;
      shaper_shadow[c] = 32'd0;
      accepted_by_class[c] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = READY_HIGH;
      ready_percent[port] = 100;
      last_id[port] = -1;
      delivered_port[port] = 0;
      held_check[port] = 1'b0;
      held_data[port] = 64'd0;
    end
    for (int color = 0; color < 3; color++) color_seen[color] = 0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_programmed[group] = 1'b0;
      group_shadow[group] = 32'd0;
    end
    for (int index = 0; index < NUM_LIST_WORDS; index++) begin
      list_programmed[index] = 1'b0;
      list_shadow[index] = 64'd0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < NUM_PROFILES; index++) profile_programmed[slice][index] = 1'b0;
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        flow_programmed[slice][flow] = 1'b0;
        flow_known[slice][flow] = 1'b0;
        flow_full[slice][flow] = 1'b1;
        flow_profile[slice][flow] = 0;
      end
      for (int sub = 0; sub < NUM_SUBS; sub++) begin
        sub_programmed[slice][sub] = 1'b0;
        sub_known[slice][sub] = 1'b0;
        sub_full[slice][sub] = 1'b1;
      end
      for (int c = 0; c < 16; c++) begin
        for (int color = 0; color < 3; color++) begin
          count_packets[slice][c][color] = 0;
          count_bytes[slice][c][color] = 0;
        end
      end
    end
  endfunction

endmodule
