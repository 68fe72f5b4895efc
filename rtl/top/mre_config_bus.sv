// Configuration engine: decodes a software access and runs it in the main clock domain.
module mre_config_bus
  import mre_pkg::*;
(
  input  logic                        clk,
  input  logic                        sync_reset,
  input  logic                        reset_pin_n,    // the rst_n pin, read by assertions only

  // CROSSING
  input  logic                        start,
  input  logic [15:2]                 request_addr,
  input  logic                        request_write,
  input  logic [31:0]                 request_wdata,
  output logic                        done,
  output logic                        done_error,
  output logic [31:0]                 done_data,

  // REGISTERS
  output logic                        register_write,
  output logic [5:0]                  register_index,
  output logic [31:0]                 register_wdata,
  input  logic [31:0]                 register_rdata,

  // SLOT
  output logic                        pause,
  output logic                        slot_group,
  output logic                        slot_list,
  output logic                        slot_write,
  output logic [10:0]                 slot_index,
  output logic [31:0]                 slot_group_wdata,
  output logic [63:0]                 slot_list_wdata,
  input  logic [1:0][31:0]            group_rdata,
  input  logic [63:0]                 list_word,

  // SLICES
  output logic [NUM_SLICES-1:0]       cfg_valid,
  output logic                        cfg_write,
  output logic [1:0]                  cfg_space,
  output logic [8:0]                  cfg_addr,
  output logic [63:0]                 cfg_wdata,
  input  logic [NUM_SLICES-1:0]       cfg_rvalid,
  input  logic [NUM_SLICES-1:0][63:0] cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLOT,
    CAPTURE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic [15:2] address;
  logic        write;
  logic [31:0] wdata;
  logic [31:0] staging;                               // low half of a 64-bit write
  logic [31:0] holding;                               // high half of a 64-bit read
  logic        target_group;
  logic [63:0] slice_rdata;
  logic        shaper_pause;                          // the slot only follows a shaper write
  logic [1:0]  target_slice;

  // DECODE
  logic        in_slice;
  logic        is_flow;
  logic        is_sub;
  logic        is_profile;
  logic        is_counter;
  logic        is_list;
  logic        is_group;
  logic        is_register;
  logic        wide;
  logic        mapped;
  logic        staged_write;
  logic        held_read;
  logic        memory_slot;
  logic        slice_slot;
  logic        shaper_write;
  logic [1:0]  space;
  logic [8:0]  entry_index;

  assign in_slice = address[15];
  assign is_flow = in_slice && !address[12];
  assign is_sub = in_slice && (address[12:10] == 3'b100);
  assign is_profile = in_slice && (address[12:10] == 3'b101);
  assign is_counter = in_slice && (address[12:10] == 3'b110);
  assign is_list = (address[15:14] == 2'b01);
  assign is_group = (address[15:11] == 5'b00001);
  assign is_register = (address[15:7] == 9'd0) && (address[6] || address[5:2] <= 4'd4);
  assign wide = is_list || is_flow || is_sub || is_profile || is_counter;
  assign mapped = is_register || is_group || wide;
  assign staged_write = wide && write && !address[2];
  assign held_read = wide && !write && address[2];
  assign memory_slot = is_group || (is_list && !staged_write && !held_read);
  assign shaper_write = is_register && write && address[6];
  assign slice_slot = (is_flow || is_sub || is_profile) && !staged_write && !held_read;

  always_comb begin
    if (is_flow) begin
      space = SPACE_FLOW;
      entry_index = address[11:3];
    end
    else begin
      space = is_sub ? SPACE_SUB : (is_profile ? SPACE_PROFILE : SPACE_COUNTER);
      entry_index = {2'd0, address[9:3]};
    end
  end

  assign slice_rdata = cfg_rdata[target_slice];
  assign register_index = address[7:2];
  assign register_wdata = wdata;
  assign register_write = (state == DECODE) && is_register && write;

  // STATE MACHINE
  // A state or profile access reaches the slice two cycles after its slot, when the lane
  // registers would have shown the word not issued in the slot. A shaper write also takes a
  // slot, because the shaper registers its share sum a cycle ahead.
  always_ff @(posedge clk) begin
    if (sync_reset) begin
      state <= IDLE;
      pause <= 1'b0;
      slot_group <= 1'b0;
      slot_list <= 1'b0;
      cfg_valid <= '0;
    end
    else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (memory_slot || slice_slot || shaper_write) begin
            state <= SLOT;
            pause <= 1'b1;
            slot_group <= is_group;
            slot_list <= is_list;
          end
          else if (mapped && is_counter && !staged_write && !held_read) begin
            state <= WAIT;
            cfg_valid[address[14:13]] <= 1'b1;
          end
          else begin
            state <= IDLE;
          end
        end
        SLOT: begin
          pause <= 1'b0;
          slot_group <= 1'b0;
          slot_list <= 1'b0;
          if (shaper_pause) begin
            state <= IDLE;
          end
          else if ((slot_group || slot_list) && write) begin
            state <= IDLE;
          end
          else if (slot_group || slot_list) begin
            state <= CAPTURE;
          end
          else begin
            state <= ISSUE;
          end
        end
        CAPTURE: begin
          state <= IDLE;
        end
        ISSUE: begin
          state <= WAIT;
          cfg_valid[target_slice] <= 1'b1;
        end
        WAIT: begin
          if (cfg_rvalid[target_slice]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      address <= request_addr;
      write <= request_write;
      wdata <= request_wdata;
    end
    if (state == DECODE) begin
      target_group <= is_group;
      shaper_pause <= shaper_write;
      target_slice <= address[14:13];
      cfg_write <= write;
      cfg_space <= space;
      cfg_addr <= entry_index;
      cfg_wdata <= {wdata, staging};
    end
    if (state == DECODE && staged_write) begin
      staging <= wdata;
    end
    if (state == CAPTURE && !target_group) begin
      holding <= list_word[63:32];
    end
    if (state == WAIT && cfg_rvalid[target_slice] && !write) begin
      holding <= slice_rdata[63:32];
    end
  end

  assign slot_write = write;
  assign slot_index = is_group ? {2'd0, address[10:2]} : address[13:3];
  assign slot_group_wdata = wdata;
  assign slot_list_wdata = {wdata, staging};

  // RESPONSE
  always_comb begin
    done = 1'b0;
    done_error = 1'b0;
    done_data = '0;
    case (state)
      DECODE: begin
        done = !(memory_slot || slice_slot || shaper_write) && !(is_counter && !staged_write && !held_read);
        done_error = !mapped;
        if (is_register) begin
          done_data = register_rdata;
        end
        else if (held_read) begin
          done_data = holding;
        end
      end
      SLOT: begin
        done = shaper_pause || ((slot_group || slot_list) && write);
      end
      CAPTURE: begin
        done = 1'b1;
        done_data = target_group ? group_rdata[address[10]] : list_word[31:0];
      end
      WAIT: begin
        done = cfg_rvalid[target_slice];
        done_data = slice_rdata[31:0];
      end
      default: begin
        done = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_pin_n && !sync_reset) begin
      assert (!(pause && state != SLOT));
      assert (!(start && state != IDLE));
      assert (!(state == WAIT && cfg_rvalid != '0 && !cfg_rvalid[target_slice]));
    end
  end

endmodule
