// Policing slice that checks each copy against the buckets of its flow and subscriber.
module mre_slice
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out,
  input  logic                         req_valid,
  input  logic [FLOW_WIDTH-1:0]        req_flow,
  input  logic [SUB_WIDTH-1:0]         req_sub,
  input  logic [DESC_LENGTH_WIDTH-1:0] req_length,
  input  logic [CLASS_WIDTH-1:0]       req_class,
  output logic                         res_valid,
  output logic [1:0]                   res_color,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [1:0]                   cfg_space,
  input  logic [8:0]                   cfg_addr,
  input  logic [63:0]                  cfg_wdata,
  output logic                         cfg_rvalid,
  output logic [63:0]                  cfg_rdata
);

  // BUCKETS
  localparam int COMMITTED = 0;
  localparam int PEAK = 1;
  localparam int SUBSCRIBER = 2;

  // SLOT KINDS
  localparam int KIND_COPY = 0;
  localparam int KIND_FLOW_READ = 1;
  localparam int KIND_FLOW_WRITE = 2;
  localparam int KIND_SUB_READ = 3;
  localparam int KIND_SUB_WRITE = 4;
  localparam int KIND_PROFILE_READ = 5;
  localparam int KIND_PROFILE_WRITE = 6;

  function automatic logic flow_access(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_FLOW_READ] || slot_kind[KIND_FLOW_WRITE];
  endfunction

  function automatic logic sub_access(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_SUB_READ] || slot_kind[KIND_SUB_WRITE];
  endfunction

  function automatic logic flow_reader(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_FLOW_READ];
  endfunction

  function automatic logic flow_writer(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_FLOW_WRITE];
  endfunction

  function automatic logic sub_reader(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_SUB_READ];
  endfunction

  function automatic logic sub_writer(input logic [6:0] slot_kind);
    return slot_kind[KIND_COPY] || slot_kind[KIND_SUB_WRITE];
  endfunction

  // SIGNALS BY STAGE
  logic                         rst_n_q;
  logic                         req_valid_q;
  logic [FLOW_WIDTH-1:0]        req_flow_q;
  logic [SUB_WIDTH-1:0]         req_sub_q;
  logic [DESC_LENGTH_WIDTH-1:0] req_length_q;
  logic [CLASS_WIDTH-1:0]       req_class_q;
  logic                         cfg_valid_q;
  logic                         cfg_write_q;
  logic [1:0]                   cfg_space_q;
  logic [8:0]                   cfg_addr_q;
  logic [63:0]                  cfg_wdata_q;
  logic                         reset, reset_seen = 1'b0;

  logic [8:0]                   rotation;
  logic [40:0]                  slot_time;
  logic                         epoch;
  logic                         epoch_next;
  logic [4:0]                   step_limit;

  logic                         cfg_slot_valid;
  logic                         counter_access;
  logic [6:0]                   new_kind;           // one-hot, or zero for an empty slot
  logic [FLOW_WIDTH-1:0]        new_flow;
  logic [SUB_WIDTH-1:0]         new_sub;
  logic [6:0]                   kind [5:13];        // stage e is loaded at edge e
  logic [FLOW_WIDTH-1:0]        flow [5:13];
  logic [SUB_WIDTH-1:0]         sub [5:13];
  logic [DESC_LENGTH_WIDTH-1:0] length [5:10];
  logic [CLASS_WIDTH-1:0]       traffic_class [5:10];
  logic [6:0]                   cfg_held_addr;
  logic [63:0]                  cfg_held_wdata;

  logic                         flow_collision;
  logic                         sub_collision;
  logic [3:0]                   flow_read_enable;
  logic                         sub_read_enable;
  logic                         recent_window;
  logic [6:0]                   flow_substitute;
  logic [31:0]                  sub_substitute;
  logic [3:0][63:0]             flow_bank_data;
  logic [63:0]                  sub_bank_data;
  logic [4:0]                   flow_age;           // at edge 7
  logic [4:0]                   sub_age;

  logic [4:0]                   flow_word_select;   // banks 0 to 3, 4 rebuilt word
  logic                         sub_word_rebuilt;
  logic [6:0]                   flow_substitute_q;
  logic [31:0]                  sub_substitute_q;
  logic [63:0]                  flow_word;
  logic [59:0]                  sub_word;
  logic                         profile_enable;
  logic [6:0]                   profile_address;
  logic [63:0]                  profile_data;

  logic [62:0]                  flow_state;
  logic [59:0]                  sub_state;
  logic [4:0]                   committed_code;
  logic [4:0]                   peak_code;
  logic [4:0]                   sub_code;
  logic [2:0][7:0]              stamp_now_next;
  logic [6:1]                   flow_writer_ahead;
  logic [6:1][FLOW_WIDTH-1:0]   flow_index_ahead;
  logic [6:1]                   sub_writer_ahead;
  logic [6:1][SUB_WIDTH-1:0]    sub_index_ahead;
  logic [6:0]                   flow_select_next;
  logic [6:0]                   sub_select_next;

  logic [26:0]                  committed_profile;  // burst and rate
  logic [26:0]                  peak_profile;
  logic [2:0][7:0]              stamp_now;
  logic [2:0][7:0]              stamp_memory;
  logic [2:0][4:0]              code;               // unit codes, at edge 7
  logic [2:0]                   full_memory;
  logic [2:0][19:0]             memory_tokens [7:8];
  logic [6:0]                   read_profile [7:10]; // profile index as read from the memory
  logic [31:0]                  read_sub_config [7:10]; // subscriber unit, burst and rate as read
  logic [6:0]                   flow_select [7:8];
  logic [6:0]                   sub_select [7:8];
  logic [6:1][7:0]              stamp_ahead [3];
  logic [2:0][7:0]              stamp_source;

  logic [2:0][7:0]              stamp_written [8:13]; // stamps a slot writes, or returns for a read
  logic [2:0][19:0]             start_tokens;
  logic [2:0][19:0]             refill;             // at edge 9
  logic [2:0]                   full;
  logic [2:0][19:0]             burst_bytes;
  logic [2:0][19:0]             burst_less_length;
  logic [2:0]                   burst_covers_length;

  logic [1:0]                   update_color;       // at edge 10
  logic [2:0][19:0]             update_tokens;
  logic [3:0]                   flow_write_enable;
  logic [63:0]                  flow_write_data;
  logic [63:0]                  flow_write_mask;
  logic                         sub_write_enable;
  logic [63:0]                  sub_write_data;
  logic [63:0]                  sub_write_mask;
  logic                         recent_flow;
  logic [8:0]                   recent_index;
  logic [31:0]                  recent_config;
  logic [2:0]                   recent_age;         // cycles since the write, 7 when stale
  logic [63:0]                  counter_read_data;

  // INPUT REGISTER (edge 4)
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    req_valid_q <= req_valid;
    req_flow_q <= req_flow;
    req_sub_q <= req_sub;
    req_length_q <= req_length;
    req_class_q <= req_class;
    cfg_valid_q <= cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_space_q <= cfg_space;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  assign reset = !rst_n_q;

  // TIME
  mre_slice_time u_time (
    .clk(clk),
    .reset(reset),
    .rotation(rotation),
    .slot_time(slot_time),
    .epoch(epoch),
    .epoch_next(epoch_next),
    .step_limit(step_limit)
  );

  // SLOT DECODE
  assign cfg_slot_valid = cfg_valid_q && (cfg_space_q != SPACE_COUNTER);
  assign counter_access = cfg_valid_q && (cfg_space_q == SPACE_COUNTER);

  always_comb begin
    new_kind = 7'd0;
    new_kind[KIND_COPY] = req_valid_q;
    new_kind[KIND_FLOW_READ] = cfg_slot_valid && (cfg_space_q == SPACE_FLOW) && !cfg_write_q;
    new_kind[KIND_FLOW_WRITE] = cfg_slot_valid && (cfg_space_q == SPACE_FLOW) && cfg_write_q;
    new_kind[KIND_SUB_READ] = cfg_slot_valid && (cfg_space_q == SPACE_SUB) && !cfg_write_q;
    new_kind[KIND_SUB_WRITE] = cfg_slot_valid && (cfg_space_q == SPACE_SUB) && cfg_write_q;
    new_kind[KIND_PROFILE_READ] = cfg_slot_valid && (cfg_space_q == SPACE_PROFILE) && !cfg_write_q;
    new_kind[KIND_PROFILE_WRITE] = cfg_slot_valid && (cfg_space_q == SPACE_PROFILE) && cfg_write_q;
  end

  assign new_flow = req_valid_q ? req_flow_q : cfg_addr_q;
  assign new_sub = req_valid_q ? req_sub_q : cfg_addr_q[SUB_WIDTH-1:0];

  // SLOT PIPELINE
  // Stage e is loaded at edge e after the descriptor's accept. Reset empties
  // every stage, so nothing in flight writes back or leaves.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 5; stage <= 13; stage++) begin
        kind[stage] <= 7'd0;
      end
    end
    else begin
      kind[5] <= new_kind;
      for (int stage = 6; stage <= 13; stage++) begin
        kind[stage] <= kind[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flow[5] <= new_flow;
    sub[5] <= new_sub;
    length[5] <= req_length_q;
    traffic_class[5] <= req_class_q;
    for (int stage = 6; stage <= 13; stage++) begin
      flow[stage] <= flow[stage-1];
      sub[stage] <= sub[stage-1];
    end
    for (int stage = 6; stage <= 10; stage++) begin
      length[stage] <= length[stage-1];
      traffic_class[stage] <= traffic_class[stage-1];
    end
  end

  // HELD CONFIGURATION ACCESS
  // Accesses come at least seven cycles apart, so one copy of the address and
  // data serves a slot from edge 5 until its write-back at edge 11.
  always_ff @(posedge clk) begin
    if (cfg_slot_valid) begin
      cfg_held_addr <= cfg_addr_q[6:0];
      cfg_held_wdata <= cfg_wdata_q;
    end
  end

  // STATE READ (edge 5)
  // The memory is never read at the edge at which it writes the same entry.
  // That read belongs to the slot six behind the writer, which takes tokens
  // and stamps from the writer by forwarding anyway. Its other fields are
  // rebuilt from what the writer read, or from a configuration write of the
  // entry that reached the memory in the six cycles before.
  assign flow_collision = flow_access(new_kind) && flow_writer(kind[10]) && (new_flow == flow[10]);
  assign sub_collision = sub_access(new_kind) && sub_writer(kind[10]) && (new_sub == sub[10]);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_flow_read_enable
    assign flow_read_enable[bank] = flow_access(new_kind) && !flow_collision && (new_flow[8:7] == 2'(bank));
  end

  assign sub_read_enable = sub_access(new_kind) && !sub_collision;

  assign recent_window = (recent_age != 3'd7);
  assign flow_substitute = (recent_window && recent_flow && (recent_index == new_flow)) ? recent_config[6:0] : read_profile[10];
  assign sub_substitute = (recent_window && !recent_flow && (recent_index[6:0] == new_sub)) ? recent_config : read_sub_config[10];

  // MEMORIES
  mre_rf_128x64 u_flow_bank0 (
    .clk(clk),
    .ren(flow_read_enable[0]),
    .raddr(new_flow[6:0]),
    .rdata(flow_bank_data[0]),
    .wen(flow_write_enable[0]),
    .waddr(flow[10][6:0]),
    .wdata(flow_write_data),
    .wmask(flow_write_mask)
  );

  mre_rf_128x64 u_flow_bank1 (
    .clk(clk),
    .ren(flow_read_enable[1]),
    .raddr(new_flow[6:0]),
    .rdata(flow_bank_data[1]),
    .wen(flow_write_enable[1]),
    .waddr(flow[10][6:0]),
    .wdata(flow_write_data),
    .wmask(flow_write_mask)
  );

  mre_rf_128x64 u_flow_bank2 (
    .clk(clk),
    .ren(flow_read_enable[2]),
    .raddr(new_flow[6:0]),
    .rdata(flow_bank_data[2]),
    .wen(flow_write_enable[2]),
    .waddr(flow[10][6:0]),
    .wdata(flow_write_data),
    .wmask(flow_write_mask)
  );

  mre_rf_128x64 u_flow_bank3 (
    .clk(clk),
    .ren(flow_read_enable[3]),
    .raddr(new_flow[6:0]),
    .rdata(flow_bank_data[3]),
    .wen(flow_write_enable[3]),
    .waddr(flow[10][6:0]),
    .wdata(flow_write_data),
    .wmask(flow_write_mask)
  );

  mre_rf_128x64 u_sub_bank (
    .clk(clk),
    .ren(sub_read_enable),
    .raddr(new_sub),
    .rdata(sub_bank_data),
    .wen(sub_write_enable),
    .waddr(sub[10]),
    .wdata(sub_write_data),
    .wmask(sub_write_mask)
  );

  // AGES
  // Read as they stand before edge 5, with the result at edge 7. Cleared at
  // the write-back, edge 11.
  mre_slice_age_ring #(
    .ENTRIES(512),
    .INDEX_WIDTH(9)
  ) u_flow_age (
    .clk(clk),
    .reset(reset),
    .rotation(rotation),
    .epoch(epoch),
    .epoch_next(epoch_next),
    .step_limit(step_limit),
    .read_index(new_flow),
    .read_age(flow_age),
    .clear(flow_writer(kind[9])),
    .clear_index(flow[9])
  );

  mre_slice_age_ring #(
    .ENTRIES(128),
    .INDEX_WIDTH(7)
  ) u_sub_age (
    .clk(clk),
    .reset(reset),
    .rotation(rotation[6:0]),
    .epoch(epoch),
    .epoch_next(epoch_next),
    .step_limit(step_limit),
    .read_index(new_sub),
    .read_age(sub_age),
    .clear(sub_writer(kind[9])),
    .clear_index(sub[9])
  );

  // READ SELECT (edge 5)
  always_ff @(posedge clk) begin
    flow_word_select <= {flow_collision, flow_read_enable};
    sub_word_rebuilt <= sub_collision;
    flow_substitute_q <= flow_substitute;
    sub_substitute_q <= sub_substitute;
  end

  // STATE WORD AND PROFILE ADDRESS (edge 6)
  // The profile memory captures its index straight from the selected word.
  always_comb begin
    flow_word = {64{flow_word_select[4]}} & {1'b0, flow_substitute_q, 56'd0};
    for (int bank = 0; bank < 4; bank++) begin
      flow_word = flow_word | ({64{flow_word_select[bank]}} & flow_bank_data[bank]);
    end
  end

  assign sub_word = sub_word_rebuilt ? {sub_substitute_q, 28'd0} : sub_bank_data[59:0];

  always_comb begin
    profile_address = cfg_held_wdata[62:56];
    if (kind[5][KIND_COPY]) begin
      profile_address = flow_word[62:56];
    end
    else if (kind[5][KIND_PROFILE_READ] || kind[5][KIND_PROFILE_WRITE]) begin
      profile_address = cfg_held_addr;
    end
  end

  assign profile_enable = kind[5][KIND_COPY] || kind[5][KIND_FLOW_WRITE] || kind[5][KIND_PROFILE_READ] || kind[5][KIND_PROFILE_WRITE];

  mre_ram_128x64 u_profile (
    .clk(clk),
    .ce(profile_enable),
    .we(kind[5][KIND_PROFILE_WRITE]),
    .addr(profile_address),
    .wdata(cfg_held_wdata),
    .rdata(profile_data)
  );

  always_ff @(posedge clk) begin
    flow_state <= flow_word[62:0];
    sub_state <= sub_word;
  end

  // STAMPS (edge 7)
  // A configuration write stamps with the units of its new profile or code.
  assign committed_code = profile_data[31:27];
  assign peak_code = profile_data[63:59];
  assign sub_code = kind[6][KIND_SUB_WRITE] ? cfg_held_wdata[59:55] : sub_state[59:55];

  mre_slice_stamp u_committed_stamp (
    .time_units(slot_time[40:4]),
    .code(committed_code),
    .stamp(stamp_now_next[COMMITTED])
  );

  mre_slice_stamp u_peak_stamp (
    .time_units(slot_time[40:4]),
    .code(peak_code),
    .stamp(stamp_now_next[PEAK])
  );

  mre_slice_stamp u_sub_stamp (
    .time_units(slot_time[40:4]),
    .code(sub_code),
    .stamp(stamp_now_next[SUBSCRIBER])
  );

  always_ff @(posedge clk) begin
    committed_profile <= profile_data[26:0];
    peak_profile <= profile_data[58:32];
    stamp_now <= stamp_now_next;
    code <= {sub_code, peak_code, committed_code};
    stamp_memory <= {sub_state[27:20], flow_state[55:48], flow_state[47:40]};
    memory_tokens[7] <= {sub_state[19:0], flow_state[39:20], flow_state[19:0]};
    read_profile[7] <= flow_state[62:56];
    read_sub_config[7] <= sub_state[59:28];
  end

  // FORWARDING SELECT (edge 7)
  // The slots 1 to 6 ahead are those that sit in the update register and the
  // write-back pipeline when this slot reaches the update stage.
  always_comb begin
    for (int distance = 1; distance <= 6; distance++) begin
      flow_writer_ahead[distance] = flow_writer(kind[6 + distance]);
      flow_index_ahead[distance] = flow[6 + distance];
      sub_writer_ahead[distance] = sub_writer(kind[6 + distance]);
      sub_index_ahead[distance] = sub[6 + distance];
    end
  end

  mre_slice_forward #(
    .INDEX_WIDTH(FLOW_WIDTH)
  ) u_flow_forward (
    .reader(flow_reader(kind[6])),
    .index(flow[6]),
    .writer(flow_writer_ahead),
    .writer_index(flow_index_ahead),
    .select(flow_select_next)
  );

  mre_slice_forward #(
    .INDEX_WIDTH(SUB_WIDTH)
  ) u_sub_forward (
    .reader(sub_reader(kind[6])),
    .index(sub[6]),
    .writer(sub_writer_ahead),
    .writer_index(sub_index_ahead),
    .select(sub_select_next)
  );

  always_ff @(posedge clk) begin
    flow_select[7] <= flow_select_next;
    sub_select[7] <= sub_select_next;
  end

  // FULL TEST
  // Full when the age is at least code + 2. Reserved codes 30 and 31 never are.
  assign full_memory[COMMITTED] = ({1'b0, flow_age} >= ({1'b0, code[COMMITTED]} + 6'd2));
  assign full_memory[PEAK] = ({1'b0, flow_age} >= ({1'b0, code[PEAK]} + 6'd2));
  assign full_memory[SUBSCRIBER] = ({1'b0, sub_age} >= ({1'b0, code[SUBSCRIBER]} + 6'd2));

  // REFILL (edges 8 and 9)
  always_comb begin
    for (int distance = 1; distance <= 6; distance++) begin
      for (int bucket = 0; bucket < 3; bucket++) begin
        stamp_ahead[bucket][distance] = stamp_written[7 + distance][bucket];
      end
    end
  end

  mre_slice_refill u_committed_refill (
    .clk(clk),
    .copy(kind[7][KIND_COPY]),
    .select(flow_select[7]),
    .stamp_now(stamp_now[COMMITTED]),
    .stamp_memory(stamp_memory[COMMITTED]),
    .stamp_ahead(stamp_ahead[COMMITTED]),
    .full_memory(full_memory[COMMITTED]),
    .rate(committed_profile[15:0]),
    .burst(committed_profile[26:16]),
    .length(length[7]),
    .stamp_source(stamp_source[COMMITTED]),
    .refill(refill[COMMITTED]),
    .full(full[COMMITTED]),
    .burst_bytes(burst_bytes[COMMITTED]),
    .burst_less_length(burst_less_length[COMMITTED]),
    .burst_covers_length(burst_covers_length[COMMITTED])
  );

  mre_slice_refill u_peak_refill (
    .clk(clk),
    .copy(kind[7][KIND_COPY]),
    .select(flow_select[7]),
    .stamp_now(stamp_now[PEAK]),
    .stamp_memory(stamp_memory[PEAK]),
    .stamp_ahead(stamp_ahead[PEAK]),
    .full_memory(full_memory[PEAK]),
    .rate(peak_profile[15:0]),
    .burst(peak_profile[26:16]),
    .length(length[7]),
    .stamp_source(stamp_source[PEAK]),
    .refill(refill[PEAK]),
    .full(full[PEAK]),
    .burst_bytes(burst_bytes[PEAK]),
    .burst_less_length(burst_less_length[PEAK]),
    .burst_covers_length(burst_covers_length[PEAK])
  );

  mre_slice_refill u_sub_refill (
    .clk(clk),
    .copy(kind[7][KIND_COPY]),
    .select(sub_select[7]),
    .stamp_now(stamp_now[SUBSCRIBER]),
    .stamp_memory(stamp_memory[SUBSCRIBER]),
    .stamp_ahead(stamp_ahead[SUBSCRIBER]),
    .full_memory(full_memory[SUBSCRIBER]),
    .rate(read_sub_config[7][15:0]),
    .burst(read_sub_config[7][26:16]),
    .length(length[7]),
    .stamp_source(stamp_source[SUBSCRIBER]),
    .refill(refill[SUBSCRIBER]),
    .full(full[SUBSCRIBER]),
    .burst_bytes(burst_bytes[SUBSCRIBER]),
    .burst_less_length(burst_less_length[SUBSCRIBER]),
    .burst_covers_length(burst_covers_length[SUBSCRIBER])
  );

  // A state read returns the stamps it starts from, a writer those it writes.
  always_ff @(posedge clk) begin
    for (int bucket = 0; bucket < 3; bucket++) begin
      if (kind[7][KIND_FLOW_READ] || kind[7][KIND_SUB_READ]) begin
        stamp_written[8][bucket] <= stamp_source[bucket];
      end
      else begin
        stamp_written[8][bucket] <= stamp_now[bucket];
      end
    end
    for (int stage = 9; stage <= 13; stage++) begin
      stamp_written[stage] <= stamp_written[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    flow_select[8] <= flow_select[7];
    sub_select[8] <= sub_select[7];
    memory_tokens[8] <= memory_tokens[7];
    for (int stage = 8; stage <= 10; stage++) begin
      read_profile[stage] <= read_profile[stage-1];
      read_sub_config[stage] <= read_sub_config[stage-1];
    end
  end

  // A configuration write starts from its written tokens.
  always_comb begin
    start_tokens = memory_tokens[8];
    if (kind[8][KIND_FLOW_WRITE]) begin
      start_tokens[COMMITTED] = cfg_held_wdata[19:0];
      start_tokens[PEAK] = cfg_held_wdata[39:20];
    end
    if (kind[8][KIND_SUB_WRITE]) begin
      start_tokens[SUBSCRIBER] = cfg_held_wdata[19:0];
    end
  end

  // BUCKET UPDATE (edge 10)
  mre_slice_update u_update (
    .clk(clk),
    .flow_select(flow_select[8]),
    .sub_select(sub_select[8]),
    .memory_tokens(start_tokens),
    .copy(kind[9][KIND_COPY]),
    .length(length[9]),
    .refill(refill),
    .full(full),
    .burst_bytes(burst_bytes),
    .burst_less_length(burst_less_length),
    .burst_covers_length(burst_covers_length),
    .color(update_color),
    .tokens(update_tokens)
  );

  // WRITE-BACK (edge 11)
  for (genvar bank = 0; bank < 4; bank++) begin : gen_flow_write_enable
    assign flow_write_enable[bank] = flow_writer(kind[10]) && (flow[10][8:7] == 2'(bank));
  end

  // Copies write tokens and stamps only. Configuration writes replace the word,
  // with stamps of their own slot time.
  assign flow_write_data = {1'b0, cfg_held_wdata[62:56], stamp_written[10][PEAK], stamp_written[10][COMMITTED], update_tokens[PEAK], update_tokens[COMMITTED]};
  assign flow_write_mask = kind[10][KIND_FLOW_WRITE] ? {64{1'b1}} : {8'd0, {56{1'b1}}};
  assign sub_write_enable = sub_writer(kind[10]);
  assign sub_write_data = {4'd0, cfg_held_wdata[59:28], stamp_written[10][SUBSCRIBER], update_tokens[SUBSCRIBER]};
  assign sub_write_mask = kind[10][KIND_SUB_WRITE] ? {64{1'b1}} : {36'd0, {28{1'b1}}};

  // RECENT CONFIGURATION WRITE
  // Kept for six cycles after it reaches the memory, for a read that has to
  // skip the memory (see the state read).
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_age <= 3'd7;
    end
    else if (kind[10][KIND_FLOW_WRITE] || kind[10][KIND_SUB_WRITE]) begin
      recent_age <= 3'd1;
    end
    else if (recent_age != 3'd7) begin
      recent_age <= recent_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (kind[10][KIND_FLOW_WRITE]) begin
      recent_flow <= 1'b1;
      recent_index <= flow[10];
      recent_config <= 32'(cfg_held_wdata[62:56]);
    end
    else if (kind[10][KIND_SUB_WRITE]) begin
      recent_flow <= 1'b0;
      recent_index <= 9'(sub[10]);
      recent_config <= cfg_held_wdata[59:28];
    end
  end

  // COUNTERS
  mre_slice_counters u_counters (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .increment(kind[10][KIND_COPY]),
    .increment_class(traffic_class[10]),
    .increment_color(update_color),
    .increment_length(length[10]),
    .access(counter_access),
    .access_write(cfg_write_q),
    .access_index(cfg_addr_q),
    .access_data(cfg_wdata_q[47:0]),
    .read_data(counter_read_data)
  );

  // OUTPUT REGISTER (edge 11)
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_color <= COLOR_GREEN;
      cfg_rvalid <= 1'b0;
    end
    else begin
      res_valid <= kind[10][KIND_COPY];
      res_color <= update_color;
      cfg_rvalid <= (kind[10][6:1] != 6'd0) || counter_access;
    end
  end

  // Read data is valid only with cfg_rvalid, and accesses are at least seven
  // cycles apart, so cfg_rdata itself holds a state or profile read from edge 7.
  // A state read then takes its tokens and stamps at edge 11.
  always_ff @(posedge clk) begin
    if (counter_access) begin
      cfg_rdata <= counter_read_data;
    end
    else if (kind[6][KIND_FLOW_READ]) begin
      cfg_rdata <= {1'b0, flow_state};
    end
    else if (kind[6][KIND_SUB_READ]) begin
      cfg_rdata <= {4'd0, sub_state};
    end
    else if (kind[6][KIND_PROFILE_READ]) begin
      cfg_rdata <= profile_data;
    end
    else if (kind[10][KIND_FLOW_READ]) begin
      cfg_rdata[55:0] <= {stamp_written[10][PEAK], stamp_written[10][COMMITTED], update_tokens[PEAK], update_tokens[COMMITTED]};
    end
    else if (kind[10][KIND_SUB_READ]) begin
      cfg_rdata[27:0] <= {stamp_written[10][SUBSCRIBER], update_tokens[SUBSCRIBER]};
    end
  end

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // CHECKS
  logic [2:0] cfg_spacing;                           // cycles since the last access, 7 when idle
  logic       flow_rebuilt [6:7];
  logic       sub_rebuilt [6:7];

  always_ff @(posedge clk) begin
    flow_rebuilt[6] <= flow_word_select[4];
    flow_rebuilt[7] <= flow_rebuilt[6];
    sub_rebuilt[6] <= sub_word_rebuilt;
    sub_rebuilt[7] <= sub_rebuilt[6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_spacing <= 3'd7;
    end
    else if (cfg_valid_q) begin
      cfg_spacing <= 3'd1;
    end
    else if (cfg_spacing != 3'd7) begin
      cfg_spacing <= cfg_spacing + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      slot_beside_copy : assert (!(req_valid_q && cfg_slot_valid));
      access_spacing : assert (!cfg_valid_q || (cfg_spacing == 3'd7));
      flow_read_while_written : assert ((flow_read_enable & flow_write_enable) == 4'd0 || (new_flow[6:0] != flow[10][6:0]));
      sub_read_while_written : assert (!(sub_read_enable && sub_write_enable) || (new_sub != sub[10]));
      flow_rebuilt_forwarded : assert (!(flow_reader(kind[7]) && flow_rebuilt[7] && flow_select[7][0]));
      sub_rebuilt_forwarded : assert (!(sub_reader(kind[7]) && sub_rebuilt[7] && sub_select[7][0]));
    end
  end

  // Every register starts unknown in simulation, the reset pipeline too,
  // which at the top can show up to four cycles of reset ahead of the real
  // one. The checks above start only after four cycles of reset in a row.
  // The flag and its count drive nothing else and are removed in synthesis.
  logic [1:0] reset_count = 2'd0;

  always @(posedge clk) begin
    if (!reset) begin
      reset_count <= 2'd0;
    end
    else if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
    else begin
      reset_seen <= 1'b1;
    end
  end

endmodule
