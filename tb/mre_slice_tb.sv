// Self-checking testbench of one policing slice, driven at its own ports.
module mre_slice_tb;

  import mre_pkg::*;
  import mre_tb_pkg::*;

  // BENCH LIMITS
  localparam int STATE_LATENCY = 8;                  // cfg_valid to cfg_rvalid, spaces 0 to 2
  localparam int COUNTER_LATENCY = 2;
  localparam int ACCESS_SPACING = 7;
  localparam int FORWARD_DISTANCE = 6;
  localparam int AGE_SLACK = 2;                      // cycles around the age read and clear
  localparam longint WATCHDOG_CYCLES = 400000;

  // RUN OPTIONS
  real period_ns;
  int seed;
  bit trace_on;

  // CLOCK AND PORTS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic req_valid;
  logic [8:0] req_flow;
  logic [6:0] req_sub;
  logic [13:0] req_length;
  logic [3:0] req_class;
  wire res_valid;
  wire [1:0] res_color;
  logic cfg_valid;
  logic cfg_write;
  logic [1:0] cfg_space;
  logic [8:0] cfg_addr;
  logic [63:0] cfg_wdata;
  wire cfg_rvalid;
  wire [63:0] cfg_rdata;

  mre_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_flow(req_flow),
    .req_sub(req_sub),
    .req_length(req_length),
    .req_class(req_class),
    .res_valid(res_valid),
    .res_color(res_color),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // BENCH STATE
  longint now_t;                                     // T of the cycle in progress, negative in reset
  longint edge_count;
  longint last_access;
  longint last_copy;
  longint last_state_write;
  bit failed;

  // expected outputs by cycle
  int expect_color [longint];
  logic [63:0] expect_rdata [longint];
  bit expect_read [longint];
  bit expect_rvalid [longint];

  // MODEL OF THE SLICE STATE
  profile_t profiles [NUM_PROFILES];
  int flow_profile [NUM_FLOWS];
  int flow_tokens [NUM_FLOWS][2];                    // 0 committed, 1 peak
  int flow_stamp [NUM_FLOWS][2];
  longint flow_written [NUM_FLOWS];                  // time of the last writing slot
  bit flow_reset_full [NUM_FLOWS];

  bucket_t sub_config [NUM_SUBS];
  int sub_tokens [NUM_SUBS];
  int sub_stamp [NUM_SUBS];
  longint sub_written [NUM_SUBS];
  bit sub_reset_full [NUM_SUBS];

  longint count_packets [16][3];
  longint count_bytes [16][3];
  int color_seen [3];

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL T=%0d: %s", now_t, message);
    failed = 1'b1;
    $finish;
  endfunction

  // CLOCK AND TIME BASE
  // T is 2 in the first cycle after an edge that samples rst_n high.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");
    if (!rst_n) now_t = -1;
    else if (now_t < 0) now_t = 2;
    else now_t++;
  end

  // OUTPUT CHECKS
  // Outputs come from registers, so they are judged just before the next edge.
  always @(negedge clk) begin
    if (now_t >= 0) begin
      if (expect_color.exists(now_t)) begin
        if (!res_valid) fail($sformatf("no result in cycle %0d", now_t));
        else if (int'(res_color) != expect_color[now_t]) begin
          fail($sformatf("result in cycle %0d is color %0d, expected %0d", now_t, res_color, expect_color[now_t]));
        end
        expect_color.delete(now_t);
      end
      else if (res_valid) fail($sformatf("unexpected result in cycle %0d", now_t));

      if (expect_rvalid.exists(now_t)) begin
        if (!cfg_rvalid) fail($sformatf("no access response in cycle %0d", now_t));
        else if (expect_read[now_t] && cfg_rdata != expect_rdata[now_t]) begin
          fail($sformatf("read in cycle %0d returns %h, expected %h", now_t, cfg_rdata, expect_rdata[now_t]));
        end
        expect_rvalid.delete(now_t);
        expect_read.delete(now_t);
        expect_rdata.delete(now_t);
      end
      else if (cfg_rvalid) fail($sformatf("unexpected access response in cycle %0d", now_t));
    end
  end

  // POLICING MODEL
  // The age is read in cycle t + 3 and cleared at the end of cycle t + 9. An entry met within the
  // forwarding distance of its last writer is never taken as full.
  function automatic bit full_at(longint written, bit reset_full, longint t, int code);
    bit early;
    bit late;
    if (reset_full) return 1'b1;
    if (t - written <= FORWARD_DISTANCE) return 1'b0;
    early = age_at(written + 10 + AGE_SLACK, t + 3 - AGE_SLACK) >= code + 2;
    late = age_at(written + 10 - AGE_SLACK, t + 3 + AGE_SLACK) >= code + 2;
    if (early != late) fail($sformatf("bench: the age at copy time %0d is too close to a step", t));
    return early;
  endfunction

  function automatic int police(int flow, int sub, int length, longint t);
    profile_t profile;
    bucket_t sub_bucket;
    int committed;
    int peak;
    int aggregate;
    int color;

    profile = profiles[flow_profile[flow]];
    sub_bucket = sub_config[sub];
    committed = refill(flow_tokens[flow][0], flow_stamp[flow][0], t, profile.committed,
                       full_at(flow_written[flow], flow_reset_full[flow], t, profile.committed.code));
    peak = refill(flow_tokens[flow][1], flow_stamp[flow][1], t, profile.peak,
                  full_at(flow_written[flow], flow_reset_full[flow], t, profile.peak.code));
    aggregate = refill(sub_tokens[sub], sub_stamp[sub], t, sub_bucket,
                       full_at(sub_written[sub], sub_reset_full[sub], t, sub_bucket.code));

    if (peak < length || aggregate < length) color = RED;
    else if (committed < length) color = YELLOW;
    else color = GREEN;
    if (color == GREEN) committed -= length;
    if (color != RED) begin
      peak -= length;
      aggregate -= length;
    end

    flow_tokens[flow][0] = committed;
    flow_tokens[flow][1] = peak;
    flow_stamp[flow][0] = stamp_of(t, profile.committed.code);
    flow_stamp[flow][1] = stamp_of(t, profile.peak.code);
    flow_written[flow] = t;
    flow_reset_full[flow] = 1'b0;
    sub_tokens[sub] = aggregate;
    sub_stamp[sub] = stamp_of(t, sub_bucket.code);
    sub_written[sub] = t;
    sub_reset_full[sub] = 1'b0;
    return color;
  endfunction

  // PORT DRIVERS
  // Each task drives its inputs for the cycle in progress and returns at the next falling edge.
  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint cycle);
    while (now_t < cycle) @(negedge clk);
    if (now_t != cycle) fail($sformatf("bench: cycle %0d has passed", cycle));
  endtask

  // A copy presented in cycle c has the time t = c - 2 and leaves in cycle c + 8.
  // A copy within six cycles after a state write of its entry would read the old profile or
  // subscriber parameters, which the model does not follow, so copies keep away from writes.
  task automatic copy(int flow, int sub, int length, int class_code);
    longint t;
    int color;
    while (now_t <= last_state_write + FORWARD_DISTANCE) @(negedge clk);
    t = now_t - 2;
    color = police(flow, sub, length, t);
    color_seen[color]++;
    if (trace_on) $display("TRACE copy cycle %0d flow %0d sub %0d length %0d color %0d", now_t, flow, sub, length, color);
    count_packets[class_code][color]++;
    count_bytes[class_code][color] += length;
    expect_color[now_t + SLICE_LATENCY] = color;
    last_copy = now_t;
    req_valid = 1'b1;
    req_flow = 9'(flow);
    req_sub = 7'(sub);
    req_length = 14'(length);
    req_class = 4'(class_code);
    @(negedge clk);
    req_valid = 1'b0;
    req_flow = 9'($urandom);
    req_sub = 7'($urandom);
    req_length = 14'($urandom);
    req_class = 4'($urandom);
  endtask

  task automatic access(bit write, int space, int address, logic [63:0] data, bit check, logic [63:0] expected);
    while (now_t < last_access + ACCESS_SPACING || (space != SPACE_COUNTER && now_t == last_copy)) @(negedge clk);
    last_access = now_t;
    expect_rvalid[now_t + ((space == SPACE_COUNTER) ? COUNTER_LATENCY : STATE_LATENCY)] = 1'b1;
    expect_read[now_t + ((space == SPACE_COUNTER) ? COUNTER_LATENCY : STATE_LATENCY)] = check;
    expect_rdata[now_t + ((space == SPACE_COUNTER) ? COUNTER_LATENCY : STATE_LATENCY)] = expected;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_space = 2'(space);
    cfg_addr = 9'(address);
    cfg_wdata = write ? data : {$urandom, $urandom};
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_space = 2'($urandom);
    cfg_wdata = {$urandom, $urandom};
  endtask

  // State writes take their stamps from the slot time, in the units of the new configuration.
  task automatic write_profile(int index, profile_t profile);
    if (!bucket_valid(profile.committed) || !bucket_valid(profile.peak)) fail($sformatf("bench: profile %0d breaks the unit rules", index));
    profiles[index] = profile;
    access(1'b1, SPACE_PROFILE, index, profile_word(profile), 1'b0, 64'd0);
  endtask

  task automatic write_flow(int flow, int profile, int peak_tokens, int committed_tokens);
    longint t;
    while (now_t < last_access + ACCESS_SPACING || now_t == last_copy) @(negedge clk);
    t = now_t - 2;
    flow_profile[flow] = profile;
    flow_tokens[flow][0] = committed_tokens;
    flow_tokens[flow][1] = peak_tokens;
    flow_stamp[flow][0] = stamp_of(t, profiles[profile].committed.code);
    flow_stamp[flow][1] = stamp_of(t, profiles[profile].peak.code);
    flow_written[flow] = t;
    flow_reset_full[flow] = 1'b0;
    last_state_write = now_t;
    access(1'b1, SPACE_FLOW, flow, flow_word(profile, peak_tokens, committed_tokens), 1'b0, 64'd0);
  endtask

  task automatic write_sub(int sub, bucket_t value, int tokens);
    longint t;
    if (!bucket_valid(value)) fail($sformatf("bench: subscriber %0d breaks the unit rules", sub));
    while (now_t < last_access + ACCESS_SPACING || now_t == last_copy) @(negedge clk);
    t = now_t - 2;
    sub_config[sub] = value;
    sub_tokens[sub] = tokens;
    sub_stamp[sub] = stamp_of(t, value.code);
    sub_written[sub] = t;
    sub_reset_full[sub] = 1'b0;
    last_state_write = now_t;
    access(1'b1, SPACE_SUB, sub, sub_word(value, tokens), 1'b0, 64'd0);
  endtask

  // A state read returns the entry as its last writer left it, without refill.
  task automatic check_flow(int flow);
    logic [63:0] word;
    word = {1'b0, 7'(flow_profile[flow]), 8'(flow_stamp[flow][1]), 8'(flow_stamp[flow][0]),
            20'(flow_tokens[flow][1]), 20'(flow_tokens[flow][0])};
    access(1'b0, SPACE_FLOW, flow, 64'd0, 1'b1, word);
  endtask

  task automatic check_sub(int sub);
    logic [63:0] word;
    word = sub_word(sub_config[sub], sub_tokens[sub]);
    word[27:20] = 8'(sub_stamp[sub]);
    access(1'b0, SPACE_SUB, sub, 64'd0, 1'b1, word);
  endtask

  function automatic int counter_index(int class_code, int color, int kind);
    return (class_code << 3) | (color << 1) | kind;
  endfunction

  task automatic write_counter(int class_code, int color, int kind, logic [47:0] value);
    if (kind == 0) count_packets[class_code][color] = value[31:0];
    else count_bytes[class_code][color] = value;
    access(1'b1, SPACE_COUNTER, counter_index(class_code, color, kind), {16'hFFFF, value}, 1'b0, 64'd0);
  endtask

  task automatic check_counters();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int color = 0; color < 3; color++) begin
        access(1'b0, SPACE_COUNTER, counter_index(c, color, 0), 64'd0, 1'b1, 64'(count_packets[c][color][31:0]));
        access(1'b0, SPACE_COUNTER, counter_index(c, color, 1), 64'd0, 1'b1, 64'(count_bytes[c][color][47:0]));
      end
    end
  endtask

  task automatic settle();
    while (now_t < last_access + STATE_LATENCY + 2 || now_t < last_copy + SLICE_LATENCY + 2) @(negedge clk);
  endtask

  // The slice's outputs fall two cycles after rst_n, and every age goes to 31.
  task automatic main_reset(int hold);
    settle();
    rst_n = 1'b0;
    idle_cycles(hold);
    rst_n = 1'b1;
    while (now_t < 2) @(negedge clk);
    for (int flow = 0; flow < NUM_FLOWS; flow++) flow_reset_full[flow] = 1'b1;
    for (int sub = 0; sub < NUM_SUBS; sub++) sub_reset_full[sub] = 1'b1;
    for (int c = 0; c < 16; c++) begin
      for (int color = 0; color < 3; color++) begin
        count_packets[c][color] = 0;
        count_bytes[c][color] = 0;
      end
    end
    last_access = -100;
    last_copy = -100;
    last_state_write = -100;
  endtask

  // TESTS

  // Each counter written with its own value, then every counter read.
  task automatic test_counter_writes();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int color = 0; color < 3; color++) begin
        write_counter(c, color, 0, 48'(32'h1000_0001 * (counter_index(c, color, 0) + 1)));
        write_counter(c, color, 1, 48'h1234_0000_0000 + 48'(counter_index(c, color, 1)) * 48'h0101_0101);
      end
    end
    check_counters();
    access(1'b1, SPACE_COUNTER, counter_index(0, 3, 1), 64'hFFFF_FFFF_FFFF, 1'b0, 64'd0);
    access(1'b0, SPACE_COUNTER, counter_index(0, 3, 1), 64'd0, 1'b1, 64'd0);
    access(1'b0, SPACE_COUNTER, 128 + counter_index(0, GREEN, 1), 64'd0, 1'b1, 64'd0);
    check_counters();
  endtask

  // After a reset every bucket is full at its first copy, whatever its tokens and stamps. The
  // buckets are empty and use a 75 ms unit, so only the age can fill them. Entry j is met in cycle
  // c + 2j, so the ages are read at every place of both rings.
  task automatic test_reset_ages();
    bucket_t empty_unit;
    profile_t empty_units;
    empty_unit = bucket(24, 8, 121, 1000);
    empty_units.committed = empty_unit;
    empty_units.peak = empty_unit;
    write_profile(1, empty_units);
    for (int flow = 0; flow < NUM_FLOWS; flow++) write_flow(flow, 1, 0, 0);
    for (int sub = 0; sub < NUM_SUBS; sub++) write_sub(sub, empty_unit, 0);
    main_reset(5);
    idle_cycles(20);
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      copy(flow, flow % NUM_SUBS, 500 + flow, flow % NUM_CLASSES);
      @(negedge clk);
    end
    settle();
    if (color_seen[RED] != 0 || color_seen[YELLOW] != 0) fail("bench: the copies after the reset are not all green");
    for (int flow = 0; flow < NUM_FLOWS; flow += 73) check_flow(flow);
    for (int sub = 0; sub < NUM_SUBS; sub += 19) check_sub(sub);
  endtask

  // A reset that rst_n holds for a single edge while copies stream through every stage. Those
  // copies are lost, and the clears of their write-backs must not reach the ages after the reset,
  // so every flow and subscriber is full at its next copy. The buckets are empty and use a 75 ms
  // unit, so only the age can fill them, and each round writes them empty again.
  task automatic short_reset();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_color.delete();
    while (now_t < 2) @(negedge clk);
    for (int flow = 0; flow < NUM_FLOWS; flow++) flow_reset_full[flow] = 1'b1;
    for (int sub = 0; sub < NUM_SUBS; sub++) sub_reset_full[sub] = 1'b1;
    for (int c = 0; c < 16; c++) begin
      for (int color = 0; color < 3; color++) begin
        count_packets[c][color] = 0;
        count_bytes[c][color] = 0;
      end
    end
    last_access = -100;
    last_copy = -100;
    last_state_write = -100;
  endtask

  task automatic test_short_reset();
    localparam int ROUNDS = 2;
    bucket_t empty_unit;
    profile_t empty_units;
    empty_unit = bucket(24, 8, 121, 1000);
    empty_units.committed = empty_unit;
    empty_units.peak = empty_unit;
    write_profile(8, empty_units);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int flow = 0; flow < NUM_FLOWS; flow++) write_flow(flow, 8, 0, 0);
      for (int sub = 0; sub < NUM_SUBS; sub++) write_sub(sub, empty_unit, 0);
      settle();
      for (int index = 0; index < 20 + 37 * round; index++) copy((7 * index + round) % NUM_FLOWS, (3 * index) % NUM_SUBS, 64, 1);
      short_reset();
      for (int color = 0; color < 3; color++) color_seen[color] = 0;
      for (int flow = 0; flow < NUM_FLOWS; flow++) begin
        copy(flow, flow % NUM_SUBS, 500 + flow, flow % NUM_CLASSES);
        @(negedge clk);
      end
      settle();
      if (color_seen[RED] != 0 || color_seen[YELLOW] != 0) fail("bench: the copies after the one-edge reset are not all green");
    end
  endtask

  // Entries cleared just before an even step event owe it one step, which each takes when it
  // passes the step stage of its ring. They are met again soon after that, and the reads after
  // event g start 32g cycles later than those after the first, so that they meet every group of
  // the ring while the entries ahead still owe the step. With a 16-cycle unit an age of 1 is not
  // full, and the bucket stays short of its burst for about 30 units.
  task automatic test_step_events();
    localparam int FIRST_FLOW = 510;
    localparam int READS = 13;
    bucket_t narrow;
    profile_t narrow_profile;
    longint event_time;

    narrow = bucket(0, 2, 77, 10);
    narrow_profile.committed = narrow;
    narrow_profile.peak = narrow;
    write_profile(2, narrow_profile);
    for (int index = 0; index < READS; index++) write_flow(FIRST_FLOW - index, 2, 0, 0);
    write_sub(100, green_bucket(), BURST_CAP);

    for (int group = 0; group < 16; group++) begin
      event_time = ((now_t + 200) / 1024 + 1) * 1024;
      wait_until(event_time - 64);
      for (int index = 0; index < READS; index++) begin
        copy(FIRST_FLOW - index, 100, 300, 0);
        @(negedge clk);
      end
      for (int index = 0; index < READS; index++) begin
        wait_until(event_time + 32 * group + 3 + 2 * index);
        copy(FIRST_FLOW - index, 100, 300, 0);
      end
    end
    settle();
    for (int index = 0; index < READS; index++) check_flow(FIRST_FLOW - index);
  endtask

  // Short idles on one subscriber and one flow of small rates, met at every place of their rings.
  task automatic test_short_idles();
    bucket_t tiny;
    profile_t tiny_profile;
    tiny = bucket(0, 0, 31, 1);
    tiny_profile.committed = bucket(0, 0, 62, 2);
    tiny_profile.peak = bucket(0, 0, 124, 4);
    write_profile(3, tiny_profile);
    write_flow(300, 3, 124, 62);
    write_sub(90, tiny, 31);
    for (int index = 0; index < 4 * NUM_FLOWS / 3; index++) begin
      copy(300, 90, 20, 1);
      idle_cycles(8 + (index % 3));
    end
    settle();
    check_flow(300);
    check_sub(90);
  endtask

  // Refills that stay below the burst: 40 units of a committed rate with bit 5 set, and one unit of
  // a subscriber rate with bit 11 set, added to forwarded tokens with that bit clear.
  task automatic test_refills();
    profile_t small_rate;
    bucket_t wide;
    longint start;
    small_rate.committed = bucket(0, 4, 76, 40);
    small_rate.peak = green_bucket();
    wide = bucket(0, 10, 64, 3000);
    write_profile(5, small_rate);
    write_flow(200, 5, BURST_CAP, burst_bytes(small_rate.committed));
    write_flow(201, 0, BURST_CAP, BURST_CAP);
    write_flow(202, 0, BURST_CAP, BURST_CAP);
    write_sub(110, green_bucket(), BURST_CAP);
    write_sub(111, wide, 0);

    // The age stays below 2 between two multiples of 1,024, so the refill comes from the stamps.
    start = ((now_t + 2100) / 1024 + 1) * 1024;
    wait_until(start + 20 + 2);
    copy(200, 110, 1200, 3);
    wait_until(start + 660 + 2);
    copy(200, 110, 1200, 3);

    // The first copy finds the subscriber full and leaves 61,440 tokens, the second one meets them
    // in the next unit.
    start = ((now_t + 100) / 16 + 1) * 16;
    wait_until(start + 15 + 2);
    copy(201, 111, 4096, 3);
    copy(202, 111, 4096, 3);
    settle();
    check_flow(200);
    check_sub(111);
  endtask

  // Idle longer than the stamp wrap. The ages reach 8 at T = 2^17 and the stamps of a 16-cycle
  // unit have wrapped many times, so only the age fills the buckets.
  task automatic test_long_idle();
    bucket_t fast;
    profile_t fast_profile;
    fast = bucket(0, 8, 96, 800);
    fast_profile.committed = fast;
    fast_profile.peak = fast;
    write_profile(4, fast_profile);
    for (int flow = 0; flow < NUM_FLOWS; flow += 4) write_flow(flow, 4, 0, 0);
    for (int sub = 0; sub < NUM_SUBS; sub += 2) write_sub(sub, fast, 0);
    write_sub(1, green_bucket(), BURST_CAP);
    while (now_t < (1 << 17) + 1000) idle_cycles(1000);
    for (int index = 0; index < NUM_FLOWS / 4; index++) begin
      copy(4 * index, (index < NUM_SUBS / 2) ? 2 * index : 1, 16000, 2);
      @(negedge clk);
    end
    settle();
    if (color_seen[RED] != 0 || color_seen[YELLOW] != 0) fail("bench: the copies after the long idle are not all green");
  endtask

  // Ages at the full bound of flows whose profile changed its unit after they were written. Their
  // stamps then give an elapsed time of two units at most, so only the age fills the buckets, and a
  // copy of 8,000 bytes is green when full and red otherwise. T restarts at 2, so the step events
  // below are fixed.
  task automatic test_age_bounds();
    localparam int LENGTH = 8000;
    localparam int HELD_FLOW = 400;
    localparam int HELD_FLOWS = 4;
    localparam int RING_READS = 255;
    profile_t long_unit;
    profile_t short_unit;
    profile_t middle_unit;
    longint event_time;

    long_unit.committed = bucket(29, 8, 96, 800);
    long_unit.peak = long_unit.committed;
    short_unit.committed = bucket(0, 8, 96, 800);
    short_unit.peak = short_unit.committed;
    middle_unit.committed = bucket(4, 8, 96, 800);
    middle_unit.peak = middle_unit.committed;
    main_reset(5);
    write_profile(7, short_unit);
    for (int sub = 120; sub < 124; sub++) write_sub(sub, green_bucket(), BURST_CAP);

    // age 5 kept at an odd multiple of 8,192
    // Written with stamps 94 to 96 of the 16-cycle unit, the entries reach age 5 at 16,384 and keep
    // it through the event at 24,576. Under the 256-cycle unit they are then not full, and their
    // stamps show at most two units.
    wait_until(5602);
    for (int index = 0; index < HELD_FLOWS; index++) write_flow(HELD_FLOW + index, 7, 0, 0);
    if (flow_written[HELD_FLOW + HELD_FLOWS - 1] >= 5648) fail("bench: the age 5 writes ran late");
    write_profile(7, middle_unit);
    for (int index = 0; index < HELD_FLOWS; index++) begin
      wait_until(24576 + 16 + 2 + 2 * index);
      copy(HELD_FLOW + index, 120, LENGTH, 2);
    end

    // age 6 at every place of the flow ring
    // Written under the long unit, whose stamps are 0, about 2^15 cycles ahead of a multiple of
    // 2^16, the entries reach age 5 at least 2^13 cycles ahead of it and step to 6, full under the
    // 256-cycle unit, at that multiple, where T[15:8] is 0 again. Flow plus time then takes every odd value from 3 to 511 in the first round and every
    // even one from 4 to 512 in the second, so the reads meet all but two places of the ring while
    // each entry still owes that step.
    for (int round = 0; round < 2; round++) begin
      event_time = 65536 * (round + 1);
      write_profile(6, long_unit);
      wait_until(event_time - 32768 + 200);
      for (int index = 0; index < RING_READS; index++) write_flow(index + round, 6, 0, 0);
      if (flow_written[RING_READS - 1 + round] > event_time - 20000) fail("bench: the ring writes ran late");
      write_profile(6, middle_unit);
      for (int index = 0; index < RING_READS; index++) begin
        wait_until(event_time + 1 + index);
        copy(index + round, 120 + index % 4, LENGTH, 3);
      end
    end
    settle();
    if (color_seen[GREEN] != 2 * RING_READS || color_seen[RED] != HELD_FLOWS) fail("bench: the age bound copies do not split as planned");
    check_flow(HELD_FLOW);
    check_flow(RING_READS);
  endtask

  // MAIN
  initial begin
    profile_t green;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    req_valid = 1'b0;
    req_flow = 9'd0;
    req_sub = 7'd0;
    req_length = 14'd0;
    req_class = 4'd0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_space = 2'd0;
    cfg_addr = 9'd0;
    cfg_wdata = 64'd0;
    failed = 1'b0;
    now_t = -1;
    edge_count = 0;
    last_access = -100;
    last_copy = -100;
    last_state_write = -100;
    for (int color = 0; color < 3; color++) color_seen[color] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));

    idle_cycles(8);
    rst_n = 1'b1;
    while (now_t < 2) @(negedge clk);
    for (int c = 0; c < 16; c++) begin
      for (int color = 0; color < 3; color++) begin
        count_packets[c][color] = 0;
        count_bytes[c][color] = 0;
      end
    end

    green.committed = green_bucket();
    green.peak = green_bucket();
    write_profile(0, green);
    test_counter_writes();
    test_reset_ages();
    test_short_reset();
    for (int color = 0; color < 3; color++) color_seen[color] = 0;
    test_step_events();
    test_short_idles();
    test_refills();
    for (int color = 0; color < 3; color++) color_seen[color] = 0;
    test_long_idle();
    for (int color = 0; color < 3; color++) color_seen[color] = 0;
    test_age_bounds();
    check_counters();
    settle();
    if (expect_color.num() != 0 || expect_rvalid.num() != 0) fail("bench: expected outputs are left");
    $display("BENCH PASS");
    $finish;
  end

endmodule
