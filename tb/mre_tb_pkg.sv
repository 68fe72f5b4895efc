// Field packing, policing arithmetic and shaper prediction for the top-level testbench.
package mre_tb_pkg;

  import mre_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DROP_CLASS = 16'h0008;
  localparam logic [15:0] ADDR_DROP_GROUP = 16'h000C;
  localparam logic [15:0] ADDR_PARAMS = 16'h0010;
  localparam logic [15:0] ADDR_SHAPER = 16'h0040;
  localparam logic [15:0] ADDR_GROUP = 16'h0800;
  localparam logic [15:0] ADDR_LIST = 16'h4000;
  localparam int SLICE_BASE = 'h8000;
  localparam int SLICE_STEP = 'h2000;
  localparam int SUB_OFFSET = 'h1000;
  localparam int PROFILE_OFFSET = 'h1400;
  localparam int COUNTER_OFFSET = 'h1800;

  // SIZES
  localparam int NUM_GROUPS = 512;
  localparam int NUM_LIST_WORDS = 2048;
  localparam int NUM_FLOWS = 512;
  localparam int NUM_SUBS = 128;
  localparam int NUM_PROFILES = 128;
  localparam int BURST_CAP = 1048575;

  // TIMING FROM THE SPECIFICATION
  localparam int ENQUEUE_LATENCY = 12;               // transfer edge to the edge raising enqK_valid, idle engine
  localparam int COPY_TIME_DELAY = 2;                // transfer cycle to the cycle of the first list address
  localparam int COPY_TO_ENQUEUE = ENQUEUE_LATENCY + 1 - COPY_TIME_DELAY;  // copy time to the cycle its word is valid

  localparam int GREEN = 0;
  localparam int YELLOW = 1;
  localparam int RED = 2;

  // BUCKET CONFIGURATION
  typedef struct {
    int code;
    int exponent;
    int mantissa;
    int rate;
  } bucket_t;

  typedef struct {
    bucket_t peak;
    bucket_t committed;
  } profile_t;

  function automatic int burst_bytes(bucket_t value);
    longint bytes;
    bytes = longint'(value.mantissa) << value.exponent;
    return (bytes > BURST_CAP) ? BURST_CAP : int'(bytes);
  endfunction

  function automatic logic [10:0] burst_field(bucket_t value);
    return {4'(value.exponent), 7'(value.mantissa)};
  endfunction

  function automatic bucket_t bucket(int code, int exponent, int mantissa, int rate);
    bucket_t result;
    result.code = code;
    result.exponent = exponent;
    result.mantissa = mantissa;
    result.rate = rate;
    return result;
  endfunction

  // Copies stay green. The bucket gains 65,535 bytes every 16 cycles, which covers a copy of up to 4,095 bytes
  // every cycle, and its 1 MB burst absorbs longer copies, since several green flows and subscribers share
  // the copies of each slice.
  function automatic bucket_t green_bucket();
    return bucket(0, 14, 64, 65535);
  endfunction

  // The unit rules allow a burst of at most 31 rates and a rate of at most half the burst.
  function automatic bit bucket_valid(bucket_t value);
    int burst;
    burst = burst_bytes(value);
    return value.code <= 29 && value.rate <= 65535 && longint'(burst) <= 31 * longint'(value.rate)
           && 2 * value.rate <= burst;
  endfunction

  // DESCRIPTOR AND ENQUEUE WORD
  function automatic logic [63:0] descriptor(int class_code, int length, logic [31:0] pointer, int group);
    return {5'd0, 4'(class_code), 14'(length), pointer, 9'(group)};
  endfunction

  function automatic int desc_class(logic [63:0] data);
    return int'(data[58:55]);
  endfunction

  function automatic int desc_length(logic [63:0] data);
    return int'(data[54:41]);
  endfunction

  function automatic int desc_group(logic [63:0] data);
    return int'(data[8:0]);
  endfunction

  function automatic logic [63:0] enqueue_word(int flow, int color, logic [63:0] desc);
    return {3'd0, 9'(flow), 2'(color), desc[58:55], desc[54:41], desc[40:9]};
  endfunction

  // TABLE WORDS
  function automatic logic [31:0] group_entry(bit enable, int n0, int n1, int n2, int n3, int base);
    return {enable, 5'(n3), 5'(n2), 5'(n1), 5'(n0), 11'(base)};
  endfunction

  function automatic int group_count(logic [31:0] entry, int lane);
    return int'(entry[11 + 5 * lane +: 5]);
  endfunction

  function automatic int group_words(logic [31:0] entry);
    int words;
    words = 0;
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      if (group_count(entry, lane) > words) words = group_count(entry, lane);
    end
    return words;
  endfunction

  function automatic logic [15:0] list_entry(int flow, int sub);
    return {7'(sub), 9'(flow)};
  endfunction

  function automatic logic [63:0] flow_word(int profile, int peak_tokens, int committed_tokens);
    return {1'b0, 7'(profile), 8'd0, 8'd0, 20'(peak_tokens), 20'(committed_tokens)};
  endfunction

  function automatic logic [63:0] sub_word(bucket_t sub, int tokens);
    return {4'd0, 5'(sub.code), burst_field(sub), 16'(sub.rate), 8'd0, 20'(tokens)};
  endfunction

  function automatic logic [63:0] profile_word(profile_t profile);
    return {5'(profile.peak.code), burst_field(profile.peak), 16'(profile.peak.rate),
            5'(profile.committed.code), burst_field(profile.committed), 16'(profile.committed.rate)};
  endfunction

  function automatic profile_t profile_of(logic [63:0] word);
    profile_t profile;
    profile.peak = bucket(int'(word[63:59]), int'(word[58:55]), int'(word[54:48]), int'(word[47:32]));
    profile.committed = bucket(int'(word[31:27]), int'(word[26:23]), int'(word[22:16]), int'(word[15:0]));
    return profile;
  endfunction

  function automatic bucket_t sub_bucket_of(logic [63:0] word);
    return bucket(int'(word[59:55]), int'(word[54:51]), int'(word[50:44]), int'(word[43:28]));
  endfunction

  // ADDRESSES
  function automatic logic [15:0] slice_base(int slice);
    return 16'(SLICE_BASE + SLICE_STEP * slice);
  endfunction

  function automatic logic [15:0] flow_address(int slice, int flow);
    return slice_base(slice) + 16'(8 * flow);
  endfunction

  function automatic logic [15:0] sub_address(int slice, int sub);
    return slice_base(slice) + 16'(SUB_OFFSET + 8 * sub);
  endfunction

  function automatic logic [15:0] profile_address(int slice, int profile);
    return slice_base(slice) + 16'(PROFILE_OFFSET + 8 * profile);
  endfunction

  function automatic logic [15:0] counter_address(int slice, int class_code, int color, int kind);
    return slice_base(slice) + 16'(COUNTER_OFFSET + 8 * ((class_code << 3) | (color << 1) | kind));
  endfunction

  // POLICING ARITHMETIC
  function automatic int stamp_of(longint time_value, int code);
    return int'((time_value >> (code + 4)) & 255);
  endfunction

  // Age of an entry written in cycle written, as seen in cycle now.
  function automatic int age_at(longint written, longint now);
    int age;
    longint current;
    longint step;
    longint next;
    age = 0;
    current = written;
    while (age < 31) begin
      step = longint'(1) << (age + 9);
      next = (current / step + 1) * step;
      if (next > now) break;
      age++;
      current = next;
    end
    return age;
  endfunction

  // Tokens of a bucket just before its conform test.
  function automatic int refill(int tokens, int stamp, longint now, bucket_t config_value, bit full);
    longint elapsed;
    longint sum;
    int burst;
    burst = burst_bytes(config_value);
    if (full) return burst;
    elapsed = ((now >> (config_value.code + 4)) - longint'(stamp)) & 255;
    sum = longint'(tokens) + elapsed * longint'(config_value.rate);
    return (sum > burst) ? burst : int'(sum);
  endfunction

  // SHAPER PREDICTION
  // Long-run word shares of classes that always have a descriptor queued, from the credit rule.
  function automatic void shaper_predict(input int shares[16], input int limits[16], input int words[16],
                                         input bit offered[16], input int warmup, input int total,
                                         output real fraction[16]);
    int credit[16];
    int previous[16];
    int issued[16];
    int walked;
    int remaining;
    int residual;
    int best;
    for (int c = 0; c < 16; c++) begin
      credit[c] = 0;
      previous[c] = 0;
      issued[c] = 0;
    end
    walked = -1;
    remaining = 0;
    for (int cycle = 0; cycle < warmup + total; cycle++) begin

      // grant at a descriptor boundary
      if (remaining == 0) begin
        best = -1;
        for (int c = 0; c < 16; c++) begin
          if (offered[c] && (best < 0 || previous[c] > previous[best])) best = c;
        end
        walked = best;
        remaining = words[best];
      end

      // credit update for one issued word
      previous = credit;
      residual = 256;
      for (int c = 0; c < 16; c++) begin
        if (offered[c]) residual -= shares[c];
      end
      if (residual < 0) residual = 0;
      for (int c = 0; c < 16; c++) begin
        if (offered[c]) credit[c] += shares[c];
      end
      for (int c = 0; c < 16; c++) begin
        if (offered[c]) begin
          credit[c] += residual;
          break;
        end
      end
      credit[walked] -= 256;
      for (int c = 0; c < 16; c++) begin
        if (credit[c] > limits[c]) credit[c] = limits[c];
        if (credit[c] < -limits[c]) credit[c] = -limits[c];
      end
      if (cycle >= warmup) issued[walked]++;
      remaining--;
    end
    for (int c = 0; c < 16; c++) fraction[c] = real'(issued[c]) / real'(total);
  endfunction

endpackage
