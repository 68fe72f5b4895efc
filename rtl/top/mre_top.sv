// Multicast replication and policing engine: ingress, shaper, walker, egress and APB.
module mre_top
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,                      // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic        desc_valid,
  output logic [15:0] desc_ready,
  input  logic [63:0] desc_data,

  output logic        enq0_valid,
  input  logic        enq0_ready,
  output logic [63:0] enq0_data,
  output logic        enq1_valid,
  input  logic        enq1_ready,
  output logic [63:0] enq1_data,
  output logic        enq2_valid,
  input  logic        enq2_ready,
  output logic [63:0] enq2_data,
  output logic        enq3_valid,
  input  logic        enq3_ready,
  output logic [63:0] enq3_data,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  assign scan_out = '0;

  // RESETS
  logic                  sync_reset;
  logic                  core_reset;
  logic                  egress_reset;
  logic [NUM_SLICES-1:0] slice_rst_n;

  mre_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .sync_reset(sync_reset),
    .core_reset(core_reset),
    .egress_reset(egress_reset),
    .slice_rst_n(slice_rst_n)
  );

  // REGISTERS
  logic                         enable;
  logic [NUM_CLASSES-1:0][8:0]  share;
  logic [NUM_CLASSES-1:0][15:0] limit;
  logic                         register_write;
  logic [5:0]                   register_index;
  logic [31:0]                  register_wdata;
  logic [31:0]                  register_rdata;
  logic                         drop_class;
  logic                         drop_group;
  logic                         walk_busy;

  mre_registers u_registers (
    .clk(clk),
    .core_reset(core_reset),
    .register_write(register_write),
    .register_index(register_index),
    .register_wdata(register_wdata),
    .register_rdata(register_rdata),
    .drop_class(drop_class),
    .drop_group(drop_group),
    .walk_busy(walk_busy),
    .enable(enable),
    .share(share),
    .limit(limit)
  );

  // INGRESS
  logic [NUM_CLASSES-1:0]        queued;
  logic [NUM_CLASSES-1:0]        landed;
  logic [NUM_CLASSES-1:0]        nonempty;
  logic [NUM_CLASSES-1:0]        grant;
  logic [CLASS_WIDTH-1:0]        grant_class;
  logic                          commit;
  logic                          issue;
  logic [DESC_GROUP_WIDTH-1:0]   head_group;
  logic [DESC_POINTER_WIDTH-1:0] head_pointer;
  logic [DESC_LENGTH_WIDTH-1:0]  head_length;

  mre_ingress u_ingress (
    .clk(clk),
    .reset_pin_n(rst_n),
    .sync_reset(sync_reset),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .enable(enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .grant(grant),
    .commit(commit),
    .queued(queued),
    .landed(landed),
    .nonempty(nonempty),
    .head_group(head_group),
    .head_pointer(head_pointer),
    .head_length(head_length),
    .drop_class(drop_class)
  );

  // SHAPER
  mre_shaper u_shaper (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(core_reset),
    .queued(queued),
    .landed(landed),
    .nonempty(nonempty),
    .share(share),
    .limit(limit),
    .commit(commit),
    .issue(issue),
    .grant(grant),
    .grant_class(grant_class)
  );

  // WALKER
  logic                          pause;
  logic                          slot_group;
  logic                          slot_list;
  logic                          slot_write;
  logic [10:0]                   slot_index;
  logic [31:0]                   slot_group_wdata;
  logic [63:0]                   slot_list_wdata;
  logic [1:0]                    group_ce;
  logic                          group_we;
  logic [7:0]                    group_addr;
  logic [31:0]                   group_wdata;
  logic [1:0][31:0]              group_rdata;
  logic [7:0]                    list_ce;
  logic                          list_we;
  logic [7:0]                    list_addr;
  logic [63:0]                   list_wdata;
  logic [7:0][63:0]              list_rdata;
  logic [NUM_SLICES-1:0]         credit_taken;
  logic [NUM_SLICES-1:0]         credit_red;
  logic [NUM_SLICES-1:0]         word_lane_valid;
  logic [7:0]                    word_bank;
  logic [DESC_POINTER_WIDTH-1:0] word_pointer;
  logic [DESC_LENGTH_WIDTH-1:0]  word_length;
  logic [CLASS_WIDTH-1:0]        word_class;

  mre_walker u_walker (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(core_reset),
    .grant_valid(nonempty != '0),
    .head_group(head_group),
    .head_pointer(head_pointer),
    .head_length(head_length),
    .grant_class(grant_class),
    .commit(commit),
    .issue(issue),
    .pause(pause),
    .slot_group(slot_group),
    .slot_list(slot_list),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_group_wdata(slot_group_wdata),
    .slot_list_wdata(slot_list_wdata),
    .group_ce(group_ce),
    .group_we(group_we),
    .group_addr(group_addr),
    .group_wdata(group_wdata),
    .group_rdata(group_rdata),
    .list_ce(list_ce),
    .list_we(list_we),
    .list_addr(list_addr),
    .list_wdata(list_wdata),
    .credit_taken(credit_taken),
    .credit_red(credit_red),
    .word_lane_valid(word_lane_valid),
    .word_bank(word_bank),
    .word_pointer(word_pointer),
    .word_length(word_length),
    .word_class(word_class),
    .walk_busy(walk_busy),
    .drop_group(drop_group)
  );

  // GROUP TABLE
  mre_ram_256x32 u_group_ram0 (
    .clk(clk),
    .ce(group_ce[0]),
    .we(group_we),
    .addr(group_addr),
    .wdata(group_wdata),
    .rdata(group_rdata[0])
  );

  mre_ram_256x32 u_group_ram1 (
    .clk(clk),
    .ce(group_ce[1]),
    .we(group_we),
    .addr(group_addr),
    .wdata(group_wdata),
    .rdata(group_rdata[1])
  );

  // FAN-OUT LIST
  mre_ram_256x64 u_list_bank0 (
    .clk(clk),
    .ce(list_ce[0]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[0])
  );

  mre_ram_256x64 u_list_bank1 (
    .clk(clk),
    .ce(list_ce[1]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[1])
  );

  mre_ram_256x64 u_list_bank2 (
    .clk(clk),
    .ce(list_ce[2]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[2])
  );

  mre_ram_256x64 u_list_bank3 (
    .clk(clk),
    .ce(list_ce[3]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[3])
  );

  mre_ram_256x64 u_list_bank4 (
    .clk(clk),
    .ce(list_ce[4]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[4])
  );

  mre_ram_256x64 u_list_bank5 (
    .clk(clk),
    .ce(list_ce[5]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[5])
  );

  mre_ram_256x64 u_list_bank6 (
    .clk(clk),
    .ce(list_ce[6]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[6])
  );

  mre_ram_256x64 u_list_bank7 (
    .clk(clk),
    .ce(list_ce[7]),
    .we(list_we),
    .addr(list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata[7])
  );

  logic [63:0] list_word;

  mre_list_select u_list_select (
    .bank(word_bank),
    .bank_rdata(list_rdata),
    .word(list_word)
  );

  // LANE REGISTERS
  logic [NUM_SLICES-1:0]                        req_valid;
  logic [NUM_SLICES-1:0][FLOW_WIDTH-1:0]        req_flow;
  logic [NUM_SLICES-1:0][SUB_WIDTH-1:0]         req_sub;
  logic [NUM_SLICES-1:0][DESC_LENGTH_WIDTH-1:0] req_length;
  logic [NUM_SLICES-1:0][CLASS_WIDTH-1:0]       req_class;

  mre_lane_register u_lane0 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .lane_valid(word_lane_valid[0]),
    .lane_entry(list_word[15:0]),
    .length(word_length),
    .traffic_class(word_class),
    .req_valid(req_valid[0]),
    .req_flow(req_flow[0]),
    .req_sub(req_sub[0]),
    .req_length(req_length[0]),
    .req_class(req_class[0])
  );

  mre_lane_register u_lane1 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .lane_valid(word_lane_valid[1]),
    .lane_entry(list_word[31:16]),
    .length(word_length),
    .traffic_class(word_class),
    .req_valid(req_valid[1]),
    .req_flow(req_flow[1]),
    .req_sub(req_sub[1]),
    .req_length(req_length[1]),
    .req_class(req_class[1])
  );

  mre_lane_register u_lane2 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .lane_valid(word_lane_valid[2]),
    .lane_entry(list_word[47:32]),
    .length(word_length),
    .traffic_class(word_class),
    .req_valid(req_valid[2]),
    .req_flow(req_flow[2]),
    .req_sub(req_sub[2]),
    .req_length(req_length[2]),
    .req_class(req_class[2])
  );

  mre_lane_register u_lane3 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .lane_valid(word_lane_valid[3]),
    .lane_entry(list_word[63:48]),
    .length(word_length),
    .traffic_class(word_class),
    .req_valid(req_valid[3]),
    .req_flow(req_flow[3]),
    .req_sub(req_sub[3]),
    .req_length(req_length[3]),
    .req_class(req_class[3])
  );

  // DELAY LINE
  logic                                  delayed_valid;
  logic [DESC_POINTER_WIDTH-1:0]         delayed_pointer;
  logic [DESC_LENGTH_WIDTH-1:0]          delayed_length;
  logic [CLASS_WIDTH-1:0]                delayed_class;
  logic [NUM_SLICES-1:0][FLOW_WIDTH-1:0] delayed_flow;

  mre_delay_line u_delay_line (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .word_valid(word_lane_valid != '0),
    .word_pointer(word_pointer),
    .word_length(word_length),
    .word_class(word_class),
    .lane_flow(req_flow),
    .out_valid(delayed_valid),
    .out_pointer(delayed_pointer),
    .out_length(delayed_length),
    .out_class(delayed_class),
    .out_flow(delayed_flow)
  );

  // CONFIGURATION
  logic                        request_toggle;
  logic                        apb_hold;
  logic [15:2]                 request_addr;
  logic                        request_write;
  logic [31:0]                 request_wdata;
  logic                        response_toggle;
  logic                        main_hold;
  logic                        main_reset;
  logic                        response_error;
  logic [31:0]                 response_data;
  logic                        config_start;
  logic                        config_done;
  logic                        config_error;
  logic [31:0]                 config_data;
  logic [NUM_SLICES-1:0]       cfg_valid;
  logic                        cfg_write;
  logic [1:0]                  cfg_space;
  logic [8:0]                  cfg_addr;
  logic [63:0]                 cfg_wdata;
  logic [NUM_SLICES-1:0]       cfg_rvalid;
  logic [NUM_SLICES-1:0][63:0] cfg_rdata;

  mre_apb_slave u_apb_slave (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .apb_hold(apb_hold),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .main_hold(main_hold),
    .main_reset(main_reset),
    .main_in_reset(sync_reset),
    .response_error(response_error),
    .response_data(response_data)
  );

  mre_apb_crossing u_apb_crossing (
    .clk(clk),
    .reset_pin_n(rst_n),
    .sync_reset(sync_reset),
    .request_toggle(request_toggle),
    .apb_hold(apb_hold),
    .response_toggle(response_toggle),
    .main_hold(main_hold),
    .main_reset(main_reset),
    .response_error(response_error),
    .response_data(response_data),
    .start(config_start),
    .done(config_done),
    .done_error(config_error),
    .done_data(config_data)
  );

  mre_config_bus u_config_bus (
    .clk(clk),
    .reset_pin_n(rst_n),
    .sync_reset(sync_reset),
    .start(config_start),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .done(config_done),
    .done_error(config_error),
    .done_data(config_data),
    .register_write(register_write),
    .register_index(register_index),
    .register_wdata(register_wdata),
    .register_rdata(register_rdata),
    .pause(pause),
    .slot_group(slot_group),
    .slot_list(slot_list),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_group_wdata(slot_group_wdata),
    .slot_list_wdata(slot_list_wdata),
    .group_rdata(group_rdata),
    .list_word(list_word),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // POLICING SLICES
  logic [NUM_SLICES-1:0]      res_valid;
  logic [NUM_SLICES-1:0][1:0] res_color;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLICES-1:0][7:0] slice_scan_out;         // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  mre_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(slice_scan_out[0]),
    .req_valid(req_valid[0]),
    .req_flow(req_flow[0]),
    .req_sub(req_sub[0]),
    .req_length(req_length[0]),
    .req_class(req_class[0]),
    .res_valid(res_valid[0]),
    .res_color(res_color[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0])
  );

  mre_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(slice_scan_out[1]),
    .req_valid(req_valid[1]),
    .req_flow(req_flow[1]),
    .req_sub(req_sub[1]),
    .req_length(req_length[1]),
    .req_class(req_class[1]),
    .res_valid(res_valid[1]),
    .res_color(res_color[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1])
  );

  mre_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(slice_scan_out[2]),
    .req_valid(req_valid[2]),
    .req_flow(req_flow[2]),
    .req_sub(req_sub[2]),
    .req_length(req_length[2]),
    .req_class(req_class[2]),
    .res_valid(res_valid[2]),
    .res_color(res_color[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2])
  );

  mre_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(slice_scan_out[3]),
    .req_valid(req_valid[3]),
    .req_flow(req_flow[3]),
    .req_sub(req_sub[3]),
    .req_length(req_length[3]),
    .req_class(req_class[3]),
    .res_valid(res_valid[3]),
    .res_color(res_color[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3])
  );

  // EGRESS
  mre_egress_port u_egress0 (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(egress_reset),
    .scan_en(scan_en),
    .res_valid(res_valid[0]),
    .res_color(res_color[0]),
    .flow(delayed_flow[0]),
    .traffic_class(delayed_class),
    .length(delayed_length),
    .pointer(delayed_pointer),
    .enq_valid(enq0_valid),
    .enq_ready(enq0_ready),
    .enq_data(enq0_data),
    .credit_taken(credit_taken[0]),
    .credit_red(credit_red[0])
  );

  mre_egress_port u_egress1 (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(egress_reset),
    .scan_en(scan_en),
    .res_valid(res_valid[1]),
    .res_color(res_color[1]),
    .flow(delayed_flow[1]),
    .traffic_class(delayed_class),
    .length(delayed_length),
    .pointer(delayed_pointer),
    .enq_valid(enq1_valid),
    .enq_ready(enq1_ready),
    .enq_data(enq1_data),
    .credit_taken(credit_taken[1]),
    .credit_red(credit_red[1])
  );

  mre_egress_port u_egress2 (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(egress_reset),
    .scan_en(scan_en),
    .res_valid(res_valid[2]),
    .res_color(res_color[2]),
    .flow(delayed_flow[2]),
    .traffic_class(delayed_class),
    .length(delayed_length),
    .pointer(delayed_pointer),
    .enq_valid(enq2_valid),
    .enq_ready(enq2_ready),
    .enq_data(enq2_data),
    .credit_taken(credit_taken[2]),
    .credit_red(credit_red[2])
  );

  mre_egress_port u_egress3 (
    .clk(clk),
    .reset_pin_n(rst_n),
    .core_reset(egress_reset),
    .scan_en(scan_en),
    .res_valid(res_valid[3]),
    .res_color(res_color[3]),
    .flow(delayed_flow[3]),
    .traffic_class(delayed_class),
    .length(delayed_length),
    .pointer(delayed_pointer),
    .enq_valid(enq3_valid),
    .enq_ready(enq3_ready),
    .enq_data(enq3_data),
    .credit_taken(credit_taken[3]),
    .credit_red(credit_red[3])
  );

  always_ff @(posedge clk) begin
    if (rst_n && !egress_reset) begin
      assert (!((res_valid != '0) && !delayed_valid));
    end
  end

endmodule
