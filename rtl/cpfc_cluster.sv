// Cancale-PFC cluster top: header slicer, broadcast bus, scheduler, merge,
// descriptor output and configuration around NUM_CORES partitions.
module cpfc_cluster #(
  parameter int NUM_CORES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_axil,
  input  logic                   rst_axil_n,

  input  logic                   hdr_tvalid,
  output logic                   hdr_tready,
  input  logic [255:0]           hdr_tdata,
  input  logic [31:0]            hdr_tkeep,
  input  logic                   hdr_tlast,
  input  logic [47:0]            hdr_tuser,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [63:0]            desc_data,

  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [2*NUM_CORES+1:0] scan_in,
  output logic [2*NUM_CORES+1:0] scan_out
);

  logic                        early_reset_n;
  logic [1:0]                  reset_delay;
  logic                        reset_n;
  logic                        axil_reset_n;
  logic [NUM_CORES-1:0]        partition_reset_n;

  logic                        enable;
  logic [6:0]                  rule_count;
  logic [1:0]                  default_action;

  logic                        header_start;
  logic [31:0]                 header_tag;
  logic [15:0]                 header_length;
  logic                        header_end;
  logic [1:0]                  end_slot;
  logic [7:0]                  end_hlen;
  logic                        beat_dropped;
  logic                        slot_available;
  logic [1:0]                  next_slot;
  logic [3:0][31:0]            slot_tag;

  logic                        word_valid;
  logic [5:0]                  word_address;
  logic [63:0]                 word_data;
  logic                        word_final;
  logic                        word_taken;
  logic                        config_valid;
  logic                        config_prog;
  logic [7:0]                  config_address;
  logic [63:0]                 config_data;
  logic                        written_valid;
  logic [1:0]                  written_slot;

  logic                        bus_valid;
  logic                        bus_prog;
  logic [7:0]                  bus_addr;
  logic [63:0]                 bus_data;
  logic [7:0]                  job_a_pc;
  logic [1:0]                  job_a_slot;
  logic [15:0]                 job_a_len;
  logic [7:0]                  job_a_hlen;
  logic [7:0]                  job_b_pc;
  logic [1:0]                  job_b_slot;
  logic [15:0]                 job_b_len;
  logic [7:0]                  job_b_hlen;
  logic [NUM_CORES-1:0]        job_take_a;
  logic [NUM_CORES-1:0]        job_take_b;
  logic                        abort_valid;
  logic [1:0]                  abort_slot;

  logic [5:0]                  dispatch_rule;
  logic                        dispatch_wrap;
  logic [7:0]                  pc_a;
  logic [7:0]                  pc_b;

  logic [NUM_CORES-1:0]        res_valid;
  logic [NUM_CORES-1:0]        res_aborted;
  logic [NUM_CORES-1:0][1:0]   res_action;
  logic [NUM_CORES-1:0][5:0]   res_cause;
  logic [NUM_CORES-1:0][15:0]  res_mark;
  logic [NUM_CORES-1:0][1:0]   head_slot;
  logic [NUM_CORES-1:0][5:0]   head_rule;
  logic [NUM_CORES-1:0][2:0]   held_valid;
  logic [NUM_CORES-1:0][2:0][1:0] held_slot;
  logic [NUM_CORES-1:0][2:0][5:0] held_rule;
  logic [3:0][6:0]             dispatched;
  logic [NUM_CORES-1:0]        result_valid;
  logic [NUM_CORES-1:0][1:0]   result_slot;

  logic [3:0]                  decided;
  logic [3:0]                  deciding;
  logic                        push_valid;
  logic [63:0]                 push_data;
  logic                        desc_sent;
  logic                        scheduler_idle;
  logic [2:0]                  slots_in_use;

  logic                        request_valid;
  logic                        request_write;
  logic [9:0]                  request_address;
  logic [31:0]                 request_data;
  logic                        request_strobe_full;
  logic                        response_valid;
  logic [1:0]                  response_code;
  logic [31:0]                 response_data;

  // Resets
  cpfc_reset_sync core_reset (
    .clk(clk),
    .reset_n_raw(rst_n),
    .scan_mode(scan_mode),
    .reset_n(early_reset_n)
  );

  // The clk domain takes its reset one clk_axil cycle after the AXI4-Lite
  // slave sees it. A ready that the slave raised just before it saw the reset
  // is then taken before any clk register is reset, never during the reset.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], early_reset_n};
  end

  assign reset_n = reset_delay[1] | scan_mode;

  cpfc_reset_sync axil_reset (
    .clk(clk_axil),
    .reset_n_raw(rst_axil_n),
    .scan_mode(scan_mode),
    .reset_n(axil_reset_n)
  );

  // One reset register per partition, so that each partition's reset crosses
  // the die as a register-to-register path like the bus. The registers are
  // identical, and synthesis must be kept from merging them.
  always_ff @(posedge clk) begin
    partition_reset_n <= {NUM_CORES{reset_n}};
  end

  // Header path
  cpfc_hdr_slicer slicer (
    .clk(clk),
    .rst_n(reset_n),
    .enable(enable),
    .hdr_tvalid(hdr_tvalid),
    .hdr_tready(hdr_tready),
    .hdr_tdata(hdr_tdata),
    .hdr_tkeep(hdr_tkeep),
    .hdr_tlast(hdr_tlast),
    .hdr_tuser(hdr_tuser),
    .slot_available(slot_available),
    .next_slot(next_slot),
    .header_start(header_start),
    .header_tag(header_tag),
    .header_length(header_length),
    .header_end(header_end),
    .end_slot(end_slot),
    .end_hlen(end_hlen),
    .beat_dropped(beat_dropped),
    .word_valid(word_valid),
    .word_address(word_address),
    .word_data(word_data),
    .word_final(word_final),
    .word_taken(word_taken)
  );

  cpfc_bcast bcast (
    .clk(clk),
    .rst_n(reset_n),
    .word_valid(word_valid),
    .word_address(word_address),
    .word_data(word_data),
    .word_final(word_final),
    .word_taken(word_taken),
    .config_valid(config_valid),
    .config_prog(config_prog),
    .config_address(config_address),
    .config_data(config_data),
    .bus_valid(bus_valid),
    .bus_prog(bus_prog),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .written_valid(written_valid),
    .written_slot(written_slot)
  );

  // Dispatch
  cpfc_scheduler #(
    .NUM_CORES(NUM_CORES)
  ) scheduler (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .header_start(header_start),
    .header_tag(header_tag),
    .header_length(header_length),
    .header_end(header_end),
    .end_slot(end_slot),
    .end_hlen(end_hlen),
    .written_valid(written_valid),
    .written_slot(written_slot),
    .slot_available(slot_available),
    .next_slot(next_slot),
    .slot_tag(slot_tag),
    .rule_count(rule_count),
    .dispatch_rule(dispatch_rule),
    .dispatch_wrap(dispatch_wrap),
    .pc_a(pc_a),
    .pc_b(pc_b),
    .job_a_pc(job_a_pc),
    .job_a_slot(job_a_slot),
    .job_a_len(job_a_len),
    .job_a_hlen(job_a_hlen),
    .job_b_pc(job_b_pc),
    .job_b_slot(job_b_slot),
    .job_b_len(job_b_len),
    .job_b_hlen(job_b_hlen),
    .job_take_a(job_take_a),
    .job_take_b(job_take_b),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .res_valid(res_valid),
    .res_aborted(res_aborted),
    .head_slot(head_slot),
    .head_rule(head_rule),
    .held_valid(held_valid),
    .held_slot(held_slot),
    .held_rule(held_rule),
    .dispatched(dispatched),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .decided(decided),
    .deciding(deciding),
    .desc_sent(desc_sent),
    .idle(scheduler_idle),
    .slots_in_use(slots_in_use)
  );

  // Partitions
  for (genvar k = 0; k < NUM_CORES; k++) begin : core
    cpfc_partition partition (
      .clk(clk),
      .rst_n(partition_reset_n[k]),
      .bus_valid(bus_valid),
      .bus_prog(bus_prog),
      .bus_addr(bus_addr),
      .bus_data(bus_data),
      .job_a_pc(job_a_pc),
      .job_a_slot(job_a_slot),
      .job_a_len(job_a_len),
      .job_a_hlen(job_a_hlen),
      .job_b_pc(job_b_pc),
      .job_b_slot(job_b_slot),
      .job_b_len(job_b_len),
      .job_b_hlen(job_b_hlen),
      .job_take_a(job_take_a[k]),
      .job_take_b(job_take_b[k]),
      .abort_valid(abort_valid),
      .abort_slot(abort_slot),
      .res_valid(res_valid[k]),
      .res_aborted(res_aborted[k]),
      .res_action(res_action[k]),
      .res_cause(res_cause[k]),
      .res_mark(res_mark[k]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[2*k +: 2]),
      .scan_out(scan_out[2*k +: 2])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[2*NUM_CORES +: 2] = 2'b00;

  // Verdicts
  cpfc_merge #(
    .NUM_CORES(NUM_CORES)
  ) merge (
    .clk(clk),
    .rst_n(reset_n),
    .res_valid(res_valid),
    .res_aborted(res_aborted),
    .res_action(res_action),
    .res_cause(res_cause),
    .res_mark(res_mark),
    .head_slot(head_slot),
    .head_rule(head_rule),
    .held_valid(held_valid),
    .held_slot(held_slot),
    .held_rule(held_rule),
    .dispatched(dispatched),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .header_start(header_start),
    .next_slot(next_slot),
    .slot_tag(slot_tag),
    .rule_count(rule_count),
    .default_action(default_action),
    .decided(decided),
    .deciding(deciding),
    .push_valid(push_valid),
    .push_data(push_data)
  );

  cpfc_desc_out desc_out (
    .clk(clk),
    .rst_n(reset_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sent(desc_sent)
  );

  // Configuration
  cpfc_axil_regs axil_regs (
    .clk(clk_axil),
    .rst_n(axil_reset_n),
    .core_reset_n(early_reset_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe_full(request_strobe_full),
    .response_valid(response_valid),
    .response_code(response_code),
    .response_data(response_data)
  );

  cpfc_rule_loader #(
    .NUM_CORES(NUM_CORES)
  ) rule_loader (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe_full(request_strobe_full),
    .response_valid(response_valid),
    .response_code(response_code),
    .response_data(response_data),
    .scheduler_idle(scheduler_idle),
    .slots_in_use(slots_in_use),
    .header_counted(header_end),
    .desc_sent(desc_sent),
    .beat_dropped(beat_dropped),
    .enable(enable),
    .rule_count(rule_count),
    .default_action(default_action),
    .dispatch_rule(dispatch_rule),
    .dispatch_wrap(dispatch_wrap),
    .pc_a(pc_a),
    .pc_b(pc_b),
    .config_valid(config_valid),
    .config_prog(config_prog),
    .config_address(config_address),
    .config_data(config_data)
  );

endmodule
