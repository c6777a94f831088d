// Self-checking bench of cpfc_cluster against the reference model.
module cpfc_cluster_tb;
  import cpfc_asm::*;
  import cpfc_model::*;
  import cpfc_stimulus::*;
  import cpfc_directed_rules::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef CPFC_BENCH_CORES
  localparam int CORES = `CPFC_BENCH_CORES;
`else
  localparam int CORES = 8;
`endif
  localparam int AXIL_TIMEOUT = 4000;
  localparam int DRAIN_TIMEOUT = 200000;
  localparam real HEADER_CYCLES_LIMIT = 21.0;
  localparam int LATENCY_BASE = 14;
  localparam int EXPECT_OKAY_OR_SLVERR = -1;
  localparam logic [11:0] UNDECODED_ADDRESSES[8] = '{12'h030, 12'h07C, 12'h080, 12'h0A0, 12'h0FC, 12'h200, 12'h400,
                                                   12'h800};

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_axil = 1'b0;
  logic rst_axil_n = 1'b0;
  logic hdr_tvalid = 1'b0;
  logic hdr_tready;
  logic [255:0] hdr_tdata = '0;
  logic [31:0] hdr_tkeep = '0;
  logic hdr_tlast = 1'b0;
  logic [47:0] hdr_tuser = '0;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic [63:0] desc_data;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [2*CORES+1:0] scan_in = '0;
  logic [2*CORES+1:0] scan_out;

  // Input skew
  // Every input reaches the design 50 ps after a clock edge, as a copy taken
  // then. Verilator lets a non-blocking write made just after a clock edge reach
  // the flops that sample that same edge, so without the skew the design would
  // take stimulus one cycle early. A delayed continuous assignment is not used
  // because Verilator does not wake it for writes made inside class tasks.
  // The resets are held from time zero, so their copies start low too. Left
  // unset, a gate-level run whose flops start at one saw rst_n high at the
  // first clk edge, and the reset acted an edge later than the bench counts.
  logic rst_n_skewed = 1'b0;
  logic rst_axil_n_skewed = 1'b0;
  logic hdr_tvalid_skewed;
  logic [255:0] hdr_tdata_skewed;
  logic [31:0] hdr_tkeep_skewed;
  logic hdr_tlast_skewed;
  logic [47:0] hdr_tuser_skewed;
  logic desc_ready_skewed;
  logic axil_awvalid_skewed;
  logic [11:0] axil_awaddr_skewed;
  logic axil_wvalid_skewed;
  logic [31:0] axil_wdata_skewed;
  logic [3:0] axil_wstrb_skewed;
  logic axil_bready_skewed;
  logic axil_arvalid_skewed;
  logic [11:0] axil_araddr_skewed;
  logic axil_rready_skewed;
  logic scan_en_skewed;
  logic scan_mode_skewed;
  logic [2*CORES+1:0] scan_in_skewed;

  initial forever begin
    @(clk);
    #50ps;
    rst_n_skewed = rst_n;
    rst_axil_n_skewed = rst_axil_n;
    hdr_tvalid_skewed = hdr_tvalid;
    hdr_tdata_skewed = hdr_tdata;
    hdr_tkeep_skewed = hdr_tkeep;
    hdr_tlast_skewed = hdr_tlast;
    hdr_tuser_skewed = hdr_tuser;
    desc_ready_skewed = desc_ready;
    axil_awvalid_skewed = axil_awvalid;
    axil_awaddr_skewed = axil_awaddr;
    axil_wvalid_skewed = axil_wvalid;
    axil_wdata_skewed = axil_wdata;
    axil_wstrb_skewed = axil_wstrb;
    axil_bready_skewed = axil_bready;
    axil_arvalid_skewed = axil_arvalid;
    axil_araddr_skewed = axil_araddr;
    axil_rready_skewed = axil_rready;
    scan_en_skewed = scan_en;
    scan_mode_skewed = scan_mode;
    scan_in_skewed = scan_in;
  end

  cpfc_cluster dut (
    .clk(clk),
    .rst_n(rst_n_skewed),
    .clk_axil(clk_axil),
    .rst_axil_n(rst_axil_n_skewed),
    .hdr_tvalid(hdr_tvalid_skewed),
    .hdr_tready(hdr_tready),
    .hdr_tdata(hdr_tdata_skewed),
    .hdr_tkeep(hdr_tkeep_skewed),
    .hdr_tlast(hdr_tlast_skewed),
    .hdr_tuser(hdr_tuser_skewed),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_skewed),
    .desc_data(desc_data),
    .axil_awvalid(axil_awvalid_skewed),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr_skewed),
    .axil_wvalid(axil_wvalid_skewed),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata_skewed),
    .axil_wstrb(axil_wstrb_skewed),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready_skewed),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid_skewed),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr_skewed),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready_skewed),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en_skewed),
    .scan_mode(scan_mode_skewed),
    .scan_in(scan_in_skewed),
    .scan_out(scan_out)
  );

  // The project's own six-core run sets the core count here. Sign-off builds
  // the bench without the define, because its bench may not override a
  // parameter of the design.
`ifdef CPFC_BENCH_CORES
  defparam dut.NUM_CORES = CORES;
`endif

  // Run settings
  string test_name = "random";
  int seed = 1;
  int axil_phase = 0;
  real period_ns = 1.2412;
  longint watchdog_cycles = 3000000;
  int trace_header = -1;

  cluster_model model;
  random_source random;
  random_source handshake_random;

  // Shared bench state
  longint cycle = 0;
  longint axil_cycle = 0;
  bit outputs_checked = 1'b0;
  int clk_reset_edges = 0;
  int axil_reset_edges = 0;
  int clk_resets = 0;

  typedef struct {
    logic [63:0] descriptor;
    int index;
  } expected_t;

  expected_t expected_descriptors[$];
  header_item header_queue[$];
  bit header_driver_busy = 1'b0;
  bit first_beat = 1'b0;
  logic [31:0] sending_tag = '0;
  int beats_taken = 0;
  int headers_offered = 0;
  int headers_completed = 0;
  int headers_in_cluster = 0;
  int beats_dropped = 0;
  int descriptors_seen = 0;
  int descriptors_counted = 0;
  longint first_beat_cycles[$];
  longint last_first_beat_cycle = 0;
  longint desc_rise_cycle = 0;
  longint core_cycles_total = 0;
  real slowest_header_cycles = 0.0;
  int core_cycles_headers = 0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  int bready_delay_max = 0;
  int rready_delay_max = 0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "%s", reason);
  endfunction

  // Both clocks change in this one process, so that a shared rising edge is a
  // single time step and neither domain sees the other's new values early.
  initial begin
    int edge_index;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axil_phase=%d", axil_phase));
    edge_index = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axil = (edge_index % 2) == axil_phase;
      edge_index++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
    end
  end

  // Descriptor ready
  always @(posedge clk) begin
    if (ready_hold_low || !outputs_checked) begin
      desc_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      desc_ready <= 1'b1;
    end else begin
      desc_ready <= handshake_random.chance(ready_percent);
    end
  end

  function automatic string describe(logic [63:0] descriptor);
    return $sformatf("tag %08h mark %04h rule %0d cause %0d action %0d", descriptor[63:32], descriptor[31:16],
                     descriptor[15:8], descriptor[7:2], descriptor[1:0]);
  endfunction

  function automatic void check_descriptor(logic [63:0] seen);
    expected_t entry;
    if (expected_descriptors.size() == 0) begin
      fail($sformatf("extra descriptor %s", describe(seen)));
    end
    entry = expected_descriptors.pop_front();
    if (seen !== entry.descriptor) begin
      fail($sformatf("descriptor of header %0d: expected %s, seen %s", entry.index, describe(entry.descriptor),
                     describe(seen)));
    end
    descriptors_seen++;
  endfunction

  // Stream and descriptor monitor
  logic previous_desc_valid = 1'b0;
  logic previous_desc_ready = 1'b0;
  logic [63:0] previous_desc_data = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_reset_edges <= rst_n ? 0 : clk_reset_edges + 1;

    if (outputs_checked && rst_n) begin
      if ($isunknown(hdr_tready) || $isunknown(desc_valid) || (desc_valid && $isunknown(desc_data))) begin
        fail("unknown value on hdr_tready, desc_valid or desc_data");
      end
    end

    // Ports idle in reset
    if (clk_reset_edges >= 5) begin
      if (hdr_tready !== 1'b0) begin
        fail("hdr_tready high while clk is in reset");
      end
      if (desc_valid !== 1'b0) begin
        fail("desc_valid high while clk is in reset");
      end
    end

    // Valid held until ready
    if (rst_n && previous_desc_valid && !previous_desc_ready) begin
      if (desc_valid !== 1'b1) begin
        fail("desc_valid dropped before desc_ready");
      end
      if (desc_data !== previous_desc_data) begin
        fail($sformatf("desc_data changed while waiting: %s then %s", describe(previous_desc_data), describe(desc_data)));
      end
    end

    if (desc_valid === 1'b1 && !previous_desc_valid) begin
      desc_rise_cycle = cycle;
    end

    if (outputs_checked && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      check_descriptor(desc_data);
      descriptors_counted++;
      headers_in_cluster--;
    end

    if (hdr_tvalid && hdr_tready === 1'b1 && first_beat) begin
      headers_in_cluster++;
      if (headers_in_cluster > 4) begin
        fail("a fifth header taken while four wait for their descriptors, or a descriptor was lost");
      end
    end

    previous_desc_valid = desc_valid === 1'b1;
    previous_desc_ready = desc_ready;
    previous_desc_data = desc_data;
  end

  // AXI4-Lite monitor
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [33:0] previous_read = '0;

  always @(posedge clk_axil) begin
    axil_cycle <= axil_cycle + 1;
    axil_reset_edges <= rst_axil_n ? 0 : axil_reset_edges + 1;

    if (outputs_checked && rst_axil_n) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})
          || (axil_bvalid && $isunknown(axil_bresp)) || (axil_rvalid && $isunknown({axil_rdata, axil_rresp}))) begin
        fail("unknown value on an AXI4-Lite output");
      end
    end

    if (axil_reset_edges >= 5 && {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0) begin
      fail("AXI4-Lite ready or valid high while clk_axil is in reset");
    end
    if (clk_reset_edges >= 12 && {axil_awready, axil_wready, axil_arready} !== 3'b0) begin
      fail("AXI4-Lite ready high while clk is in reset");
    end

    if (outputs_checked && rst_axil_n && axil_awready !== axil_wready) begin
      fail("axil_awready and axil_wready differ");
    end

    if (outputs_checked && rst_axil_n) begin
      if (previous_bvalid && !previous_bready && (axil_bvalid !== 1'b1 || axil_bresp !== previous_bresp)) begin
        fail("write response dropped or changed before axil_bready");
      end
      if (previous_rvalid && !previous_rready && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== previous_read)) begin
        fail("read response dropped or changed before axil_rready");
      end
      if (axil_bvalid === 1'b1 && !write_outstanding) begin
        fail("write response without a write");
      end
      if (axil_rvalid === 1'b1 && !read_outstanding) begin
        fail("read response without a read");
      end
    end

    previous_bvalid = axil_bvalid === 1'b1;
    previous_bready = axil_bready;
    previous_bresp = axil_bresp;
    previous_rvalid = axil_rvalid === 1'b1;
    previous_rready = axil_rready;
    previous_read = {axil_rresp, axil_rdata};
  end

  // Test layer; a class keeps Verilator from inlining every task call
  class cluster_bench;

    // AXI4-Lite write; completed is 0 when a clk_axil reset cut it off
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit completed);
      int waited;
      int delay;
      completed = 1'b0;
      response = 2'b11;
      axil_awaddr <= address;
      axil_wdata <= data;
      axil_wstrb <= strobe;
      axil_awvalid <= 1'b1;
      axil_wvalid <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          axil_awvalid <= 1'b0;
          axil_wvalid <= 1'b0;
          return;
        end
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("write to %03h not accepted", address));
        end
      end while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      write_outstanding <= 1'b1;

      delay = bready_delay_max > 0 ? handshake_random.range(0, bready_delay_max) : 0;
      repeat (delay) begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          write_outstanding <= 1'b0;
          return;
        end
      end
      axil_bready <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          axil_bready <= 1'b0;
          write_outstanding <= 1'b0;
          return;
        end
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("no response to the write to %03h", address));
        end
      end while (axil_bvalid !== 1'b1);
      response = axil_bresp;
      axil_bready <= 1'b0;
      write_outstanding <= 1'b0;
      completed = 1'b1;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit completed);
      int waited;
      int delay;
      completed = 1'b0;
      response = 2'b11;
      data = '0;
      axil_araddr <= address;
      axil_arvalid <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          axil_arvalid <= 1'b0;
          return;
        end
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("read of %03h not accepted", address));
        end
      end while (axil_arready !== 1'b1);
      axil_arvalid <= 1'b0;
      read_outstanding <= 1'b1;

      delay = rready_delay_max > 0 ? handshake_random.range(0, rready_delay_max) : 0;
      repeat (delay) begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          read_outstanding <= 1'b0;
          return;
        end
      end
      axil_rready <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          axil_rready <= 1'b0;
          read_outstanding <= 1'b0;
          return;
        end
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("no response to the read of %03h", address));
        end
      end while (axil_rvalid !== 1'b1);
      data = axil_rdata;
      response = axil_rresp;
      axil_rready <= 1'b0;
      read_outstanding <= 1'b0;
      completed = 1'b1;
    endtask

    // Register access with the expected response; the model follows OKAY writes
    task automatic write_register(logic [11:0] address, logic [31:0] data, int expected = RESP_OKAY,
                                  logic [3:0] strobe = 4'b1111);
      logic [1:0] response;
      bit completed;
      axil_write(address, data, strobe, response, completed);
      if (!completed) begin
        fail($sformatf("write to %03h cut off", address));
      end
      if (expected == EXPECT_OKAY_OR_SLVERR) begin
        if (response != RESP_OKAY && response != RESP_SLVERR) begin
          fail($sformatf("write to %03h answered %0d, expected OKAY or SLVERR", address, response));
        end
      end else if (response != expected) begin
        fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response, expected));
      end
      if (response == RESP_OKAY) begin
        model.apply_write(address, data);
      end
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
      logic [1:0] response;
      bit completed;
      axil_read(address, data, response, completed);
      if (!completed) begin
        fail($sformatf("read of %03h cut off", address));
      end
      if (response != expected) begin
        fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected));
      end
      if (response != RESP_OKAY && data != 0) begin
        fail($sformatf("read of %03h with response %0d returned %08h", address, response, data));
      end
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) begin
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
      end
    endtask

    task automatic expect_configuration();
      expect_register(ADDR_CONTROL, model.read_value(ADDR_CONTROL));
      expect_register(ADDR_RULE_COUNT, model.read_value(ADDR_RULE_COUNT));
      expect_register(ADDR_DEFAULT_ACTION, model.read_value(ADDR_DEFAULT_ACTION));
      expect_register(ADDR_CYCLE_LIMIT, model.read_value(ADDR_CYCLE_LIMIT));
      expect_register(ADDR_PROG_ADDR, model.read_value(ADDR_PROG_ADDR));
      expect_register(ADDR_PROG_DATA_LO, model.read_value(ADDR_PROG_DATA_LO));
      for (int rule = 0; rule < model.rule_count; rule++) begin
        expect_register(ADDR_RULE_PC + 4 * rule, model.read_value(ADDR_RULE_PC + 4 * rule));
      end
    endtask

    task automatic expect_counters();
      expect_register(ADDR_HEADER_COUNT, headers_completed);
      expect_register(ADDR_DESC_COUNT, descriptors_counted);
      expect_register(ADDR_BEATS_DROPPED, beats_dropped);
    endtask

    task automatic wait_quiesced();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_register(ADDR_STATUS, status);
        if (++polls > 2000) begin
          fail($sformatf("cluster not quiesced, STATUS %08h", status));
        end
      end while (!status[0]);
      if (status !== 32'h1) begin
        fail($sformatf("STATUS %08h when quiesced, expected 00000001", status));
      end
    endtask

    // Configuration
    task automatic write_program(rule_set rules);
      int address;
      address = 0;
      while (address < 256) begin
        if (!rules.used[address]) begin
          address++;
        end else begin
          write_register(ADDR_PROG_ADDR, address);
          while (address < 256 && rules.used[address]) begin
            write_register(ADDR_PROG_DATA_LO, rules.words[address][31:0]);
            write_register(ADDR_PROG_DATA_HI, rules.words[address][63:32]);
            address++;
          end
        end
      end
    endtask

    task automatic write_rule_table(rule_set rules);
      foreach (rules.rule_pc[rule]) begin
        write_register(ADDR_RULE_PC + 4 * rule, rules.rule_pc[rule]);
      end
      write_register(ADDR_RULE_COUNT, rules.rule_count());
      write_register(ADDR_DEFAULT_ACTION, rules.default_action);
      write_register(ADDR_CYCLE_LIMIT, rules.cycle_limit);
    endtask

    task automatic disable_and_quiesce();
      write_register(ADDR_CONTROL, 0);
      wait_quiesced();
    endtask

    task automatic load_rule_set(rule_set rules);
      $display("rules %s: %0d rules, %0d program words", rules.name, rules.rule_count(), rules.next_free);
      disable_and_quiesce();
      write_program(rules);
      write_rule_table(rules);
      write_register(ADDR_CONTROL, 1);
    endtask

    // Header driver
    // The sender is reset with the clk domain, as an AXI4-Stream master is by
    // ARESETn: a header cut off by a reset is dropped at the next edge, even
    // in a gap, and the next header starts with its first beat.
    task automatic send_header(header_item item);
      int resets_at_start;
      resets_at_start = clk_resets;
      sending_tag = item.tag;
      beats_taken = 0;
      for (int beat = 0; beat < item.beats; beat++) begin
        if (item.gap_before[beat] > 0) begin
          hdr_tvalid <= 1'b0;
          repeat (item.gap_before[beat]) begin
            @(posedge clk);
            if (clk_resets != resets_at_start) begin
              return;
            end
          end
        end
        hdr_tvalid <= 1'b1;
        hdr_tdata <= item.beat_data(beat);
        hdr_tkeep <= beat == item.beats - 1 ? item.last_keep : item.other_keep;
        hdr_tlast <= beat == item.beats - 1;
        hdr_tuser <= beat == 0 ? {item.packet_length, item.tag} : 48'(random.next64());
        first_beat <= beat == 0;
        do begin
          @(posedge clk);
        end while (hdr_tready !== 1'b1 && clk_resets == resets_at_start);
        if (clk_resets != resets_at_start) begin
          hdr_tvalid <= 1'b0;
          return;
        end
        if (beat == 0) begin
          first_beat_cycles.push_back(cycle);
          last_first_beat_cycle = cycle;
        end
        if (beat >= 4) begin
          beats_dropped++;
        end
        beats_taken = beat + 1;
      end
      hdr_tvalid <= 1'b0;
      header_completed(item);
    endtask

    function automatic void header_completed(header_item item);
      verdict_t verdict;
      expected_t entry;
      model.trace = headers_completed == trace_header;
      verdict = model.predict(item.view());
      model.trace = 1'b0;
      if (item.expected_cause >= 0 && verdict.descriptor[7:2] != item.expected_cause) begin
        fail($sformatf("header %0d: the model gives cause %0d where the test intends %0d", headers_completed,
                       verdict.descriptor[7:2], item.expected_cause));
      end
      if (item.expected_rule >= 0 && verdict.descriptor[15:8] != item.expected_rule) begin
        fail($sformatf("header %0d: the model gives rule %0d where the test intends %0d", headers_completed,
                       verdict.descriptor[15:8], item.expected_rule));
      end
      entry.descriptor = verdict.descriptor;
      entry.index = headers_completed;
      expected_descriptors.push_back(entry);
      core_cycles_total += verdict.core_cycles;
      core_cycles_headers++;
      headers_completed++;
    endfunction

    task automatic offer(header_item item);
      header_queue.push_back(item);
      headers_offered++;
    endtask

    task automatic wait_headers_sent(int limit = DRAIN_TIMEOUT);
      longint start;
      start = cycle;
      while (header_queue.size() != 0 || header_driver_busy) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("headers not taken, %0d still queued", header_queue.size()));
        end
      end
    endtask

    task automatic drain(int limit = DRAIN_TIMEOUT);
      longint start;
      wait_headers_sent(limit);
      start = cycle;
      while (expected_descriptors.size() != 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("missing descriptor: %0d outstanding, first %s", expected_descriptors.size(),
                         describe(expected_descriptors[0].descriptor)));
        end
      end
      repeat (20) @(posedge clk);
    endtask

    // What a clk reset clears
    function automatic void forget_clk_domain();
      expected_descriptors.delete();
      headers_in_cluster = 0;
      headers_completed = 0;
      descriptors_counted = 0;
      beats_dropped = 0;
      model.reset_configuration();
    endfunction

    // Resets, asserted and released between clock edges
    task automatic reset_clk_domain(int hold_cycles);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      clk_resets++;
      repeat (hold_cycles) @(posedge clk);
      #(period_ns * 0.4);
      forget_clk_domain();
      rst_n = 1'b1;
    endtask

    task automatic reset_axil_domain(int hold_cycles);
      #(period_ns * 0.3);
      rst_axil_n = 1'b0;
      repeat (hold_cycles) @(posedge clk_axil);
      #(period_ns * 0.4);
      rst_axil_n = 1'b1;
    endtask

    task automatic start_test(string name);
      $display("TEST %s", name);
      ready_percent = 100;
      ready_hold_low = 1'b0;
      bready_delay_max = 0;
      rready_delay_max = 0;
    endtask

    function automatic real mean_header_cycles(int first, int last);
      return real'(first_beat_cycles[last] - first_beat_cycles[first]) / real'(last - first);
    endfunction

    // Throughput runs offer headers back to back and skip the first eight
    task automatic measure_throughput(rule_set rules, int count, bit firewall, output real header_cycles,
                                      output real core_cycles);
      int first;
      load_rule_set(rules);
      first_beat_cycles.delete();
      core_cycles_total = 0;
      core_cycles_headers = 0;
      for (int i = 0; i < count; i++) begin
        offer(firewall ? firewall_header(i, random) : short_rule_header(i, random));
      end
      drain();
      first = 8;
      header_cycles = mean_header_cycles(first, first_beat_cycles.size() - 1);
      core_cycles = real'(core_cycles_total) / real'(core_cycles_headers);
    endtask

    task automatic run_workload();
      real header_cycles;
      real core_cycles;
      start_test("workload");
      measure_throughput(firewall_rules(), 400, 1'b1, header_cycles, core_cycles);
      expect_counters();
      $display("FIGURE header_cycles %0.2f", header_cycles);
      $display("core_cycles below is the reference model's count of rule cycles by the specification's rules, not a measurement of the RTL");
      $display("FIGURE core_cycles %0.2f", core_cycles);
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("workload takes %0.2f cycles a header, the limit is %0.0f", header_cycles, HEADER_CYCLES_LIMIT));
      end
    endtask

    task automatic run_short_rules();
      real header_cycles;
      real core_cycles;
      start_test("short_rules");
      measure_throughput(short_rules(), 300, 1'b0, header_cycles, core_cycles);
      $display("model core cycles a header %0.2f", core_cycles);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("short rules take %0.2f cycles a header, the limit is %0.0f", header_cycles, HEADER_CYCLES_LIMIT));
      end
    endtask

    task automatic run_random();
      start_test("random");
      bready_delay_max = 3;
      rready_delay_max = 3;
      for (int round = 0; round < 2; round++) begin
        load_rule_set(random_rules(random, 3, 24));
        ready_percent = 60 + 20 * round;
        for (int i = 0; i < 120; i++) begin
          offer(random_header(i, random, 20));
        end
        drain();
        ready_percent = 100;
      end
      expect_counters();
    endtask

    task automatic run_traps();
      header_item items[$];
      start_test("traps");
      load_rule_set(trap_rules());
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        for (int cause = 0; cause <= 9; cause++) begin
          for (int variant = 0; variant < (cause == 0 ? 1 : TRAP_VARIANTS[cause]); variant++) begin
            header_item item;
            item = random_header(items.size(), random, 0);
            item.set_length(64);
            item.bytes[0] = cause;
            item.bytes[1] = variant;
            item.expected_cause = cause == 0 ? 0 : cause;
            items.push_back(item);
          end
        end
      end
      items.shuffle();
      ready_percent = 70;
      foreach (items[i]) begin
        items[i].tag = i;
        offer(items[i]);
      end
      drain();
    endtask

    task automatic run_latency();
      latency_case cases[$];
      rule_set rules;
      int mismatches;
      start_test("latency");
      mismatches = 0;
      rules = latency_rules(cases);
      load_rule_set(rules);
      foreach (cases[i]) begin
        header_item item;
        int latency;
        int expected;
        disable_and_quiesce();
        write_register(ADDR_RULE_PC, cases[i].origin);
        write_register(ADDR_RULE_COUNT, 1);
        write_register(ADDR_CONTROL, 1);
        repeat (40) @(posedge clk);
        item = random_header(i, random, 0);
        item.set_length(32);
        item.gap_before[0] = 0;
        offer(item);
        drain();
        latency = int'(desc_rise_cycle - 1 - last_first_beat_cycle);
        expected = LATENCY_BASE + cases[i].instructions + cases[i].taken_jumps;
        $display("latency %-20s N %0d taken %0d: L %0d, expected %0d", cases[i].name, cases[i].instructions,
                 cases[i].taken_jumps, latency, expected);
        if (latency != expected) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d of %0d latency cases differ from L = %0d + N + taken jumps", mismatches, cases.size(),
                       LATENCY_BASE));
      end
    endtask

    // Quiesce and rule update
    task automatic run_quiesce_update();
      rule_set first_rules;
      rule_set second_rules;
      header_item held;
      logic [31:0] data;
      start_test("quiesce_update");
      first_rules = firewall_rules();
      load_rule_set(first_rules);
      for (int i = 0; i < 60; i++) begin
        offer(firewall_header(i, random));
      end
      repeat (100) @(posedge clk);

      // Refused while enabled
      write_register(ADDR_PROG_DATA_HI, 32'h1111_2222, RESP_SLVERR);
      write_register(ADDR_RULE_PC + 4, 8'h33, RESP_SLVERR);
      write_register(ADDR_RULE_COUNT, 2, RESP_SLVERR);
      write_register(ADDR_DEFAULT_ACTION, 3, RESP_SLVERR);
      write_register(ADDR_CYCLE_LIMIT, 77, RESP_SLVERR);
      write_register(ADDR_PROG_ADDR, 8'h5A);
      write_register(ADDR_PROG_DATA_LO, 32'hCAFE_F00D);
      read_register(ADDR_STATUS, data);
      if (data[1:0] !== 2'b10) begin
        fail($sformatf("STATUS %08h while enabled", data));
      end

      // Responses of the register map
      write_register(ADDR_STATUS, 0, RESP_SLVERR);
      write_register(ADDR_INFO, 0, RESP_SLVERR);
      write_register(ADDR_HEADER_COUNT, 0, RESP_SLVERR);
      write_register(ADDR_CONTROL, 0, RESP_SLVERR, 4'b0011);
      write_register(12'h030, 1, RESP_DECERR);
      write_register(12'h0FC, 1, RESP_DECERR);
      write_register(12'h200, 1, RESP_DECERR);
      read_register(12'h030, data, RESP_DECERR);
      read_register(12'hFFC, data, RESP_DECERR);
      expect_register(ADDR_PROG_DATA_HI, 0);
      expect_register(ADDR_INFO, 32'h0004_0100 + CORES);
      expect_register(ADDR_PROG_DATA_LO + 2, 32'hCAFE_F00D);
      expect_configuration();
      drain();

      // ENABLE cleared in the middle of a header
      held = firewall_header(1000, random);
      held.set_length(128);
      held.gap_before[1] = 40;
      held.gap_before[2] = 40;
      held.gap_before[3] = 40;
      offer(held);
      wait (first_beat_cycles.size() == headers_offered);
      write_register(ADDR_CONTROL, 0);
      wait_headers_sent();
      drain();
      wait_quiesced();
      offer(firewall_header(1001, random));
      repeat (300) @(posedge clk);
      if (headers_completed != headers_offered - 1 || first_beat_cycles.size() != headers_offered - 1) begin
        fail("a header was taken while CONTROL.ENABLE was 0");
      end

      // Update while quiesced
      second_rules = random_rules(random, 3, 14);
      write_program(second_rules);
      write_rule_table(second_rules);
      write_register(ADDR_RULE_COUNT, 0, RESP_SLVERR);
      write_register(ADDR_RULE_COUNT, 65, RESP_SLVERR);
      write_register(ADDR_DEFAULT_ACTION, 0, RESP_SLVERR);
      write_register(ADDR_CYCLE_LIMIT, 0, RESP_SLVERR);
      write_register(ADDR_CYCLE_LIMIT, 32'h0001_0000, RESP_SLVERR);
      expect_configuration();

      // Whole rule table and the gaps of the map
      for (int rule = 0; rule < 64; rule++) begin
        write_register(ADDR_RULE_PC + 4 * rule, 8'(8'h3C ^ (rule * 5)));
      end
      for (int rule = 0; rule < 64; rule++) begin
        expect_register(ADDR_RULE_PC + 4 * rule, model.read_value(ADDR_RULE_PC + 4 * rule));
      end
      foreach (UNDECODED_ADDRESSES[i]) begin
        read_register(UNDECODED_ADDRESSES[i], data, RESP_DECERR);
      end
      write_rule_table(second_rules);
      expect_configuration();

      // Read and write of one register in one cycle
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        logic [31:0] seen;
        value = random.next64();
        fork
          write_register(ADDR_PROG_DATA_LO, value);
          read_register(ADDR_PROG_DATA_LO, seen);
        join
        if (seen !== value) begin
          fail($sformatf("read beside a write of PROG_DATA_LO returned %08h, expected the new %08h", seen, value));
        end
      end

      write_register(ADDR_CONTROL, 1);
      for (int i = 0; i < 60; i++) begin
        offer(random_header(2000 + i, random, 10));
      end
      drain();
      expect_counters();
    endtask

    task automatic run_malformed_headers();
      int lengths[$] = '{0, 1, 5, 31, 32, 33, 63, 64, 65, 96, 97, 127, 128};
      start_test("malformed_headers");
      load_rule_set(window_check_rules());
      for (int round = 0; round < 3; round++) begin
        foreach (lengths[i]) begin
          header_item item;
          item = random_header(round * 100 + i, random, round == 2 ? 60 : 0);
          item.set_length(lengths[i]);
          if (round == 1) begin
            item.other_keep = random.next64();
          end
          offer(item);
        end

        // Five and six beats
        for (int beats = 5; beats <= 6; beats++) begin
          header_item item;
          item = random_header(round * 100 + 50 + beats, random, round == 2 ? 60 : 0);
          item.beats = beats;
          item.last_keep = round == 0 ? 32'h0000_000F : 32'hFFFF_FFFF;
          item.other_keep = 32'h0000_00FF;
          offer(item);
        end

        // An empty beat closes a header of whole beats
        begin
          header_item item;
          item = random_header(round * 100 + 60, random, 0);
          item.beats = 3;
          item.last_keep = 32'd0;
          offer(item);
        end
      end
      drain();
      expect_counters();
    endtask

    task automatic run_backpressure();
      start_test("backpressure");
      load_rule_set(firewall_rules());

      // Long stall with every slot full
      ready_hold_low = 1'b1;
      for (int i = 0; i < 12; i++) begin
        offer(firewall_header(i, random));
      end
      repeat (3000) @(posedge clk);
      if (headers_in_cluster != 4) begin
        fail($sformatf("%0d headers in the cluster during a long stall, expected 4", headers_in_cluster));
      end
      if (desc_valid !== 1'b1) begin
        fail("no descriptor offered during a long stall");
      end
      ready_hold_low = 1'b0;
      drain();

      // Bursts of stalls
      for (int i = 0; i < 150; i++) begin
        offer(firewall_header(100 + i, random));
      end
      while (header_queue.size() != 0) begin
        ready_hold_low = random.chance(50);
        repeat (random.range(1, 400)) @(posedge clk);
      end
      ready_hold_low = 1'b0;
      ready_percent = 30;
      drain();
      expect_counters();
    endtask

    // Directed tests of the review findings
    task automatic run_slot_reuse();
      start_test("slot_reuse");
      load_rule_set(slot_reuse_rules());
      for (int i = 0; i < 64; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(random.range(64, 128));
        if (i % 4 == 3) begin
          item.bytes[0][0] = 1'b0;
        end else begin
          item.bytes[0][0] = 1'b1;
        end
        offer(item);
      end
      drain();
    endtask

    task automatic run_header_gaps();
      start_test("header_gaps");
      load_rule_set(header_gap_rules());
      ready_percent = 80;
      for (int i = 0; i < 48; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(i % 6 == 5 ? random.range(8, 127) : 128);
        for (int beat = 1; beat < item.beats; beat++) begin
          item.gap_before[beat] = random.range(0, 24);
        end
        offer(item);
      end
      drain();
    endtask

    task automatic run_short_header_window();
      start_test("short_header_window");
      load_rule_set(offset_34_rules());
      for (int pass = 0; pass < 2; pass++) begin
        header_item item;
        if (pass == 1) begin
          disable_and_quiesce();
          write_register(ADDR_RULE_PC, model.rule_pc[1]);
          write_register(ADDR_RULE_COUNT, 1);
          write_register(ADDR_CONTROL, 1);
        end else begin
          disable_and_quiesce();
          write_register(ADDR_RULE_COUNT, 1);
          write_register(ADDR_CONTROL, 1);
        end
        for (int i = 0; i < 4; i++) begin
          item = random_header(10 * pass + i, random, 0);
          item.packet_length = 1500;
          item.set_length(128);
          item.expected_cause = 0;
          offer(item);
        end
        drain();
        item = random_header(10 * pass + 4, random, 0);
        item.packet_length = 1500;
        item.set_length(32);
        item.expected_cause = CAUSE_LOAD_WINDOW;
        item.expected_rule = 0;
        offer(item);
        drain();
      end
    endtask

    task automatic run_stack_partial_store();
      start_test("stack_partial_store");
      load_rule_set(stack_rules());
      for (int i = 0; i < 40; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(64);
        offer(item);
      end
      drain();
    endtask

    task automatic write_during_clk_reset(int count);
      for (int i = 0; i < count; i++) begin
        write_register(i % 2 ? ADDR_RULE_COUNT : ADDR_PROG_DATA_LO, i % 2 ? 2 : 32'h600D_0000 + i, EXPECT_OKAY_OR_SLVERR);
      end
    endtask

    task automatic restore_rules(rule_set rules);
      write_rule_table(rules);
      expect_configuration();
      write_register(ADDR_CONTROL, 1);
    endtask

    task automatic run_reset_clk_mid_traffic();
      rule_set rules;
      logic [31:0] data;
      start_test("reset_clk_mid_traffic");
      rules = firewall_rules();
      load_rule_set(rules);
      for (int i = 0; i < 120; i++) begin
        offer(firewall_header(i, random));
      end
      repeat (400) @(posedge clk);
      fork
        write_during_clk_reset(12);
        begin
          repeat (30) @(posedge clk);
          reset_clk_domain(24);
        end
      join
      expect_configuration();
      restore_rules(rules);
      drain();

      // Accesses in the first cycle after the reset
      fork
        reset_clk_domain(12);
        begin
          wait (!rst_n);
          offer(firewall_header(500, random));
          wait (rst_n);
          write_register(ADDR_DEFAULT_ACTION, 3);
        end
      join
      read_register(ADDR_STATUS, data);
      if (data !== 32'h1) begin
        fail($sformatf("STATUS %08h after a clk reset, expected 00000001", data));
      end
      expect_configuration();
      restore_rules(rules);
      for (int i = 0; i < 40; i++) begin
        offer(firewall_header(600 + i, random));
      end
      drain();
      expect_counters();
    endtask

    task automatic run_reset_gated_slots();
      rule_set rules;
      logic [31:0] data;
      start_test("reset_gated_slots");
      rules = firewall_rules();
      load_rule_set(rules);
      ready_hold_low = 1'b1;
      for (int i = 0; i < 6; i++) begin
        offer(firewall_header(i, random));
      end
      repeat (400) @(posedge clk);
      read_register(ADDR_STATUS, data);
      if (data[6:4] != 3'd4) begin
        fail($sformatf("STATUS %08h with four headers held, expected four slots in use", data));
      end
      fork
        reset_clk_domain(8);
        begin
          wait (!rst_n);
          wait (rst_n);
          ready_hold_low = 1'b0;
        end
      join
      repeat (40) @(posedge clk);
      restore_rules(rules);
      for (int i = 0; i < 16; i++) begin
        offer(firewall_header(100 + i, random));
      end
      drain();
      expect_counters();
    endtask

    task automatic run_reset_during_divide();
      rule_set rules;
      start_test("reset_during_divide");
      rules = divide_rules();
      load_rule_set(rules);
      for (int i = 0; i < 3; i++) begin
        offer(random_header(i, random, 0));
      end
      repeat (200) @(posedge clk);
      reset_clk_domain(10);
      repeat (10) @(posedge clk);
      restore_rules(rules);
      for (int i = 0; i < 12; i++) begin
        offer(random_header(100 + i, random, 0));
      end
      drain();
      expect_counters();
    endtask

    task automatic run_axil_phase();
      program_builder code;
      rule_set rules;
      logic [31:0] data;
      int origin;
      start_test($sformatf("axil_phase (clk_axil rises on %s clk edges)", axil_phase ? "odd" : "even"));
      disable_and_quiesce();
      bready_delay_max = 4;
      rready_delay_max = 4;

      // Program words with uneven handshakes, then PROG_ADDR counts them once each
      code = phase_check_rule();
      code.resolve();
      origin = 200;
      write_register(ADDR_PROG_ADDR, origin);
      foreach (code.words[i]) begin
        write_register(ADDR_PROG_DATA_LO, code.words[i][31:0]);
        expect_register(ADDR_PROG_DATA_LO, code.words[i][31:0]);
        write_register(ADDR_PROG_DATA_HI, code.words[i][63:32]);
      end
      expect_register(ADDR_PROG_ADDR, origin + code.words.size());

      // Reads and writes side by side
      for (int i = 0; i < 16; i++) begin
        logic [31:0] value;
        logic [31:0] seen;
        value = random.next64();
        fork
          write_register(ADDR_PROG_DATA_LO, value);
          begin
            repeat (i % 3) @(posedge clk);
            read_register(ADDR_PROG_DATA_LO, seen);
          end
        join
        if (seen !== value) begin
          fail($sformatf("read beside a write returned %08h, expected %08h", seen, value));
        end
      end
      expect_register(ADDR_INFO, 32'h0004_0100 + CORES);

      write_register(ADDR_RULE_PC, origin);
      write_register(ADDR_RULE_COUNT, 1);
      write_register(ADDR_CONTROL, 1);
      for (int i = 0; i < 16; i++) begin
        offer(random_header(i, random, 10));
      end
      drain();
    endtask

    task automatic run_reset_axil_mid_transfer();
      rule_set rules;
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      int descriptors_before;
      start_test("reset_axil_mid_transfer");
      rules = firewall_rules();
      load_rule_set(rules);
      for (int i = 0; i < 200; i++) begin
        offer(firewall_header(i, random));
      end
      repeat (200) @(posedge clk);

      for (int variant = 0; variant < 3; variant++) begin
        logic [31:0] value;
        value = 32'hA0A0_0000 + variant;
        descriptors_before = descriptors_seen;
        fork
          begin
            logic [1:0] write_response;
            bit write_completed;
            axil_write(ADDR_PROG_DATA_LO, value, 4'b1111, write_response, write_completed);
            if (write_completed && variant < 2) begin
              fail("a write cut off by a clk_axil reset got a response");
            end
          end
          begin
            axil_read(ADDR_RULE_COUNT, data, response, completed);
            if (completed && variant == 0) begin
              fail("a read cut off by a clk_axil reset got a response");
            end
            if (completed && (response != RESP_OKAY || data != model.rule_count)) begin
              fail($sformatf("read of RULE_COUNT beside a clk_axil reset returned %08h, response %0d", data, response));
            end
          end
          begin
            if (variant == 1) begin
              wait (write_outstanding);
            end else if (variant == 2) begin
              @(posedge clk_axil);
              @(posedge clk_axil);
              @(posedge clk_axil);
            end
            reset_axil_domain(40);
          end
        join

        // First cycle after the reset
        read_register(ADDR_PROG_DATA_LO, data);
        if (data !== value && data !== model.program_data_low) begin
          fail($sformatf("PROG_DATA_LO %08h after a cut-off write of %08h", data, value));
        end
        model.program_data_low = data;
        if (descriptors_seen == descriptors_before) begin
          fail("descriptors stopped during a clk_axil reset");
        end
        expect_configuration();
      end
      drain();
      expect_counters();
    endtask

    task automatic run_pc_range();
      start_test("pc_range");
      load_rule_set(pc_range_rules());
      for (int i = 0; i < 12; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(64);
        item.bytes[0] = i % 4;
        item.expected_cause = i % 4 == 0 ? 0 : CAUSE_PC_RANGE;
        offer(item);
      end
      drain();
      load_rule_set(wide_load_at_end_rules());
      for (int i = 0; i < 4; i++) begin
        header_item item;
        item = random_header(20 + i, random, 0);
        item.set_length(64);
        item.bytes[0] = i % 2 ? 4 : 0;
        item.expected_cause = i % 2 ? CAUSE_PC_RANGE : 0;
        offer(item);
      end
      drain();
    endtask

    // Compare boundaries and operand hazards on every core
    task automatic run_compare_boundaries();
      logic [63:0] boundaries[12] = '{64'h0, 64'h1, 64'h7FFF_FFFF, 64'h8000_0000, 64'hFFFF_FFFF, 64'h1_0000_0000,
                                      64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF,
                                      64'hFFFF_FFFF_8000_0000, 64'hFFFF_FFFF_7FFF_FFFF, 64'h0000_0001_8000_0000};
      start_test("compare_boundaries");
      load_rule_set(compare_rules());
      for (int i = 0; i < 60; i++) begin
        header_item item;
        logic [63:0] operand;
        item = random_header(i, random, 0);
        item.set_length(64);
        operand = random.next64();
        if (i < 36) begin
          operand = boundaries[i / 3];
        end else if (i < 48) begin
          operand[31:0] = boundaries[i % 12][31:0];
        end
        for (int b = 0; b < 8; b++) begin
          item.bytes[b] = operand[8*b +: 8];
        end
        item.bytes[16] = i % 3;
        item.bytes[17] = 8'd0;
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();
    endtask

    // Every core holds two queued jobs while slots are decided and aborted
    task automatic run_deep_queues();
      start_test("deep_queues");
      load_rule_set(queue_rules());
      for (int i = 0; i < 96; i++) begin
        header_item item;
        int decider;
        int kind;
        item = random_header(i, random, 0);
        item.set_length(random.range(64, 128));
        kind = random.range(0, 9);
        if (kind < 3) begin
          decider = random.range(0, 3);
        end else if (kind < 8) begin
          decider = random.range(4, QUEUE_RULES - 1);
        end else begin
          decider = random.range(QUEUE_RULES, 31);
        end
        item.bytes[6][4:0] = decider;
        item.bytes[8] = item.packet_length[7:0];
        item.bytes[9] = item.packet_length[15:8];
        item.bytes[10] = item.hlen();
        item.expected_cause = 0;
        item.expected_rule = decider < QUEUE_RULES ? decider : 255;
        offer(item);
      end
      drain();
      expect_counters();
    endtask

    // Aborted jobs must free their cores and slots, or rule 1 holds each slot
    // for the whole cycle limit and the headers fall far behind the rate.
    task automatic run_abort_release();
      int count;
      start_test("abort_release");
      load_rule_set(abort_release_rules());
      count = 64;
      for (int i = 0; i < count; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(random.range(1, 32));
        item.expected_rule = 0;
        offer(item);
      end
      drain(count * int'(HEADER_CYCLES_LIMIT));
      $display("abort_release: %0.2f cycles a header", mean_header_cycles(first_beat_cycles.size() - count,
                                                                           first_beat_cycles.size() - 1));
    endtask

    // CYCLE_LIMIT above and below its reset value
    task automatic run_cycle_limit_setting();
      int limits[2] = '{DIVIDE_LOOP_LIMIT, 600};
      start_test("cycle_limit_setting");
      foreach (limits[i]) begin
        load_rule_set(divide_loop_rules(limits[i]));
        expect_register(ADDR_CYCLE_LIMIT, limits[i]);
        for (int j = 0; j < 4; j++) begin
          header_item item;
          item = random_header(10 * i + j, random, 0);
          item.expected_cause = limits[i] > 1024 ? 0 : CAUSE_CYCLE_LIMIT;
          offer(item);
        end
        drain();
      end
    endtask

    // R9 at every distance and operand path, on every core and right behind
    // the previous job's load into R9
    task automatic run_register_paths();
      start_test("register_paths");
      load_rule_set(register_path_rules());
      for (int i = 0; i < 48; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(128);
        item.bytes[6] = random.chance(25) ? random.range(0, REGISTER_RULES - 1) : random.range(REGISTER_RULES, 31);
        item.bytes[8] = item.packet_length[7:0];
        item.bytes[9] = item.packet_length[15:8];
        item.bytes[10] = item.hlen();
        item.expected_cause = 0;
        item.expected_rule = item.bytes[6] < REGISTER_RULES ? item.bytes[6] : 255;
        offer(item);
      end
      drain();
    endtask

    // Loop counts are kept clear of the limit, since the bound on the rest of
    // the deciding rule is not exact
    task automatic offer_setting_headers(int cycle_limit, int count);
      for (int i = 0; i < count; i++) begin
        header_item item;
        int turns;
        bit cut;
        item = random_header(i, random, 0);
        item.set_length(128);
        cut = random.chance(50);
        if (cut) begin
          turns = random.range((cycle_limit + SETTING_FIXED_CYCLES) / SETTING_LOOP_CYCLES + 1, 1023);
        end else begin
          turns = random.range(0, (cycle_limit - 2 * SETTING_FIXED_CYCLES) / SETTING_LOOP_CYCLES);
        end
        item.bytes[6] = {4'(random.next64()), 4'(random.range(0, SETTING_RULES - 1))};
        item.bytes[12] = turns[7:0];
        item.bytes[13] = {6'(random.next64()), turns[9:8]};
        item.expected_rule = item.bytes[6][3:0];
        item.expected_cause = cut ? CAUSE_CYCLE_LIMIT : 0;
        offer(item);
      end
    endtask

    // CYCLE_LIMIT written while quiesced, then CONTROL.ENABLE with the next
    // headers already waiting, the first of them for slot 0. The last round
    // takes the setting that follows a clk reset, at the reset value 1,024.
    task automatic run_setting_then_header();
      int limits[2] = '{300, 90};
      rule_set rules;
      start_test("setting_then_header");
      foreach (limits[round]) begin
        rules = setting_rules(limits[round]);
        load_rule_set(rules);
        offer_setting_headers(limits[round], (4 - headers_completed % 4) % 4);
        drain();
        disable_and_quiesce();
        write_register(ADDR_CYCLE_LIMIT, limits[round]);
        offer_setting_headers(limits[round], 16);
        write_register(ADDR_CONTROL, 1);
        drain();
      end

      disable_and_quiesce();
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      foreach (rules.rule_pc[rule]) begin
        write_register(ADDR_RULE_PC + 4 * rule, rules.rule_pc[rule]);
      end
      write_register(ADDR_RULE_COUNT, rules.rule_count());
      offer_setting_headers(1024, 12);
      write_register(ADDR_CONTROL, 1);
      drain();
    endtask

    // Few long rules: counted loops of 50 cycles, three rules at eight cores,
    // or of 56 cycles, two rules at six. Every rule starts at word 0 and ends
    // with no match, so every header takes the default action.
    function automatic rule_set long_rules();
      rule_set rules;
      program_builder code;
      int turns;
      int count;
      turns = CORES >= 8 ? 16 : 18;
      count = CORES >= 8 ? 3 : 2;
      rules = new("long_rules");
      code = new();
      code.emit(mov64_imm(6, turns));
      code.label("loop");
      code.emit(alu64_imm(ALU_ADD, 6, -1));
      code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
      code.emit(mov64_imm(0, 0));
      code.emit(exit_insn());
      void'(rules.place(code, 0));
      repeat (count) begin
        rules.rule_pc.push_back(8'd0);
      end
      return rules;
    endfunction

    // One-beat headers back to back. A job queued behind a core that has just
    // started a rule, while another core finishes sooner, holds its slot long
    // enough to bring the rate above the limit.
    task automatic run_long_rules();
      real header_cycles;
      int first;
      start_test("long_rules");
      load_rule_set(long_rules());
      first = first_beat_cycles.size();
      core_cycles_total = 0;
      core_cycles_headers = 0;
      for (int i = 0; i < 240; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();

      // Rate over headers 40 to 239, once the start-up pattern has passed
      header_cycles = mean_header_cycles(first + 40, first_beat_cycles.size() - 1);
      $display("model core cycles a header %0.2f on %0d cores", real'(core_cycles_total) / real'(core_cycles_headers),
               CORES);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      slowest_header_cycles = header_cycles > slowest_header_cycles ? header_cycles : slowest_header_cycles;
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("long rules take %0.2f cycles a header, the limit is %0.0f", header_cycles, HEADER_CYCLES_LIMIT));
      end
    endtask

    // Counted loops of 53, 26 and 8 cycles at words 0, 5 and 10, and EXIT in
    // every later word. One rule each runs the two long loops, and the short
    // loop fills the rule table up to one rule a core.
    function automatic rule_set mixed_rules();
      rule_set rules;
      program_builder tail;
      int turns[3] = '{17, 8, 2};
      rules = new("mixed_rules");
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        code.emit(mov64_imm(6, turns[i]));
        code.label("loop");
        code.emit(alu64_imm(ALU_ADD, 6, -1));
        code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      tail = new();
      for (int address = 15; address < 256; address++) begin
        tail.emit(exit_insn());
      end
      void'(rules.place(tail, 15));

      rules.rule_pc.push_back(8'd0);
      rules.rule_pc.push_back(8'd5);
      repeat (CORES - 2) begin
        rules.rule_pc.push_back(8'd10);
      end
      return rules;
    endfunction

    // Rules of different lengths on one-beat headers back to back, after a clk
    // reset. A job queued behind the core that runs the long rule waits there
    // while the cores that run the short rule finish and stand idle.
    task automatic run_mixed_rules();
      real header_cycles;
      int first;
      start_test("mixed_rules");
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(mixed_rules());
      first = first_beat_cycles.size();
      core_cycles_total = 0;
      core_cycles_headers = 0;
      for (int i = 0; i < 240; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();

      // Rate over headers 40 to 239
      header_cycles = mean_header_cycles(first + 40, first_beat_cycles.size() - 1);
      $display("model core cycles a header %0.2f on %0d cores", real'(core_cycles_total) / real'(core_cycles_headers),
               CORES);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      slowest_header_cycles = header_cycles > slowest_header_cycles ? header_cycles : slowest_header_cycles;
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("mixed rules take %0.2f cycles a header, the limit is %0.0f", header_cycles,
                       HEADER_CYCLES_LIMIT));
      end
    endtask

    // Counted loops of 8 cycles at word 0 and of 53 cycles (eight cores) or 47
    // (six cores) at word 5, both ending with no match, and EXIT in every later
    // word. Every rule but the last runs the short loop, and the last rule runs
    // the long one.
    function automatic rule_set long_after_short_rules();
      rule_set rules;
      program_builder tail;
      int turns[2];
      int short_count;
      turns = '{2, CORES >= 8 ? 17 : 15};
      short_count = CORES >= 8 ? 11 : 7;
      rules = new("long_after_short_rules");
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        code.emit(mov64_imm(6, turns[i]));
        code.label("loop");
        code.emit(alu64_imm(ALU_ADD, 6, -1));
        code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      tail = new();
      for (int address = 10; address < 256; address++) begin
        tail.emit(exit_insn());
      end
      void'(rules.place(tail, 10));

      repeat (short_count) begin
        rules.rule_pc.push_back(8'd0);
      end
      rules.rule_pc.push_back(8'd5);
      return rules;
    endfunction

    // One-beat headers back to back on a rule set whose long rule is last in
    // rule order, after a clk reset. The rules need 141 of the 168 core-cycles
    // at eight cores and 103 of 126 at six, and a header alone holds its slot
    // for less than 84 cycles. The rate then holds only if each header's long
    // job, which goes out when every core already holds work, is given to a
    // core that will soon be free. At eight cores two headers alone go first,
    // so that every rule has an estimate, and at six cores the run starts on
    // an empty estimate table.
    task automatic run_long_after_short();
      real header_cycles;
      int first;
      int lone_count;
      start_test("long_after_short");
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(long_after_short_rules());
      core_cycles_total = 0;
      core_cycles_headers = 0;

      // Headers alone
      lone_count = CORES >= 8 ? 2 : 0;
      for (int i = 0; i < lone_count; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        $display("long_after_short: header %0d alone, latency %0d", i,
                 int'(desc_rise_cycle - 1 - last_first_beat_cycle));
        repeat (100) @(posedge clk);
      end

      // Headers back to back
      first = first_beat_cycles.size();
      for (int i = 0; i < 240; i++) begin
        header_item item;
        item = random_header(lone_count + i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();

      // Rate over headers 40 to 239
      header_cycles = mean_header_cycles(first + 40, first_beat_cycles.size() - 1);
      $display("model core cycles a header %0.2f on %0d cores", real'(core_cycles_total) / real'(core_cycles_headers),
               CORES);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      slowest_header_cycles = header_cycles > slowest_header_cycles ? header_cycles : slowest_header_cycles;
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("long rule after short ones takes %0.2f cycles a header, the limit is %0.0f", header_cycles,
                       HEADER_CYCLES_LIMIT));
      end
    endtask

    // One rule per turn count, rule i at word 5i, and EXIT in every later word.
    // A count of t turns gives a counted loop of 2 + 3t cycles that ends with no
    // match, and -1 gives MOV R0, 0 and EXIT.
    function automatic rule_set rules_of_turns(string name, int turns[$]);
      rule_set rules;
      program_builder tail;
      rules = new(name);
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        if (turns[i] > 0) begin
          code.emit(mov64_imm(6, turns[i]));
          code.label("loop");
          code.emit(alu64_imm(ALU_ADD, 6, -1));
          code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        end
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
        rules.rule_pc.push_back(8'(5 * i));
      end
      tail = new();
      for (int address = 5 * turns.size(); address < 256; address++) begin
        tail.emit(exit_insn());
      end
      void'(rules.place(tail, 5 * turns.size()));
      return rules;
    endfunction

    // Eight rules of 14, 5, 14, 14, 32, 17, 11 and 53 cycles at eight cores,
    // 160 of the 168 core-cycles, or six rules of 44, 5, 14, 5, 5 and 47 cycles
    // at fewer cores, 120 of 126 at six. The longest rule is last in both.
    function automatic rule_set long_rule_late_rules();
      int turns[$];
      if (CORES >= 8) begin
        turns = '{4, 1, 4, 4, 10, 5, 3, 17};
      end else begin
        turns = '{14, 1, 4, 1, 1, 15};
      end
      return rules_of_turns("long_rule_late_rules", turns);
    endfunction

    // One-beat headers back to back after a clk reset and two headers alone, on
    // one rule a core with the longest rule last in rule order. The long job
    // goes out when every core already holds work, so the rate holds only if
    // it is given to the core that will be free first.
    task automatic run_long_rule_late();
      real header_cycles;
      int first;
      start_test("long_rule_late");
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(long_rule_late_rules());
      core_cycles_total = 0;
      core_cycles_headers = 0;

      // Headers alone
      for (int i = 0; i < 2; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        $display("long_rule_late: header %0d alone, latency %0d", i,
                 int'(desc_rise_cycle - 1 - last_first_beat_cycle));
        repeat (100) @(posedge clk);
      end

      // Headers back to back
      first = first_beat_cycles.size();
      for (int i = 0; i < 240; i++) begin
        header_item item;
        item = random_header(2 + i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();

      // Rate over headers 40 to 239
      header_cycles = mean_header_cycles(first + 40, first_beat_cycles.size() - 1);
      $display("model core cycles a header %0.2f on %0d cores", real'(core_cycles_total) / real'(core_cycles_headers),
               CORES);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      slowest_header_cycles = header_cycles > slowest_header_cycles ? header_cycles : slowest_header_cycles;
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("long rule late takes %0.2f cycles a header, the limit is %0.0f", header_cycles,
                       HEADER_CYCLES_LIMIT));
      end
    endtask

    // Counted loops at words 0, 5 and 10 with the given turns, a turn count of
    // -1 giving MOV R0, 0 and EXIT instead, and EXIT in every later word. Digit
    // d of the rule table starts its rule at word 5 x d.
    function automatic rule_set rate_case_rules(int turns[3], string table_digits);
      rule_set rules;
      program_builder tail;
      rules = new("rate_case_rules");
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        if (turns[i] > 0) begin
          code.emit(mov64_imm(6, turns[i]));
          code.label("loop");
          code.emit(alu64_imm(ALU_ADD, 6, -1));
          code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        end
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      tail = new();
      for (int address = 15; address < 256; address++) begin
        tail.emit(exit_insn());
      end
      void'(rules.place(tail, 15));

      for (int i = 0; i < table_digits.len(); i++) begin
        rules.rule_pc.push_back(8'(5 * (table_digits.getc(i) - "0")));
      end
      return rules;
    endfunction

    // Turn counts of +turns, one a rule and separated by commas. Every field
    // must be an integer, so that a typing error is refused rather than read
    // as a different count.
    function automatic void parse_turn_list(string text, ref int turns[$]);
      int start;
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text.getc(i) == ",") begin
          string field;
          field = text.substr(start, i - 1);
          if (field.len() == 0 || (field.len() == 1 && field.getc(0) == "-")) begin
            fail($sformatf("rate_case: turns %s, expected integers separated by commas", text));
          end
          for (int j = 0; j < field.len(); j++) begin
            if (!(field.getc(j) inside {["0":"9"]}) && !(j == 0 && field.getc(j) == "-")) begin
              fail($sformatf("rate_case: turns %s, expected integers separated by commas", text));
            end
          end
          turns.push_back(field.atoi());
          start = i + 1;
        end
      end
    endfunction

    // One rule set given by plusargs, for the random rule-set sweep. A turn
    // count of 0 would loop until the cycle limit traps, so the run refuses it
    // rather than measure a different rule set.
    task automatic run_rate_case();
      real header_cycles;
      int first;
      int alone_count;
      int latency;
      int turns[3];
      string table_digits;
      string turn_list;
      string excluded;
      int rule_turns[$];
      rule_set rules;
      start_test("rate_case");
      alone_count = 2;
      void'($value$plusargs("alone=%d", alone_count));

      // One turn count a rule
      // Rule i takes words 5i to 5i + 4 of the 256-word program memory, so at
      // most 51 rules fit although the rule table holds 64.
      if ($value$plusargs("turns=%s", turn_list)) begin
        if ($value$plusargs("turns0=%s", excluded) || $value$plusargs("turns1=%s", excluded)
            || $value$plusargs("turns2=%s", excluded) || $value$plusargs("rules=%s", excluded)) begin
          fail("rate_case: +turns excludes +turns0, +turns1, +turns2 and +rules");
        end
        parse_turn_list(turn_list, rule_turns);
        foreach (rule_turns[i]) begin
          if (rule_turns[i] < -1 || rule_turns[i] == 0 || rule_turns[i] > 255) begin
            fail($sformatf("rate_case: %0d turns for rule %0d, expected -1 or 1 to 255", rule_turns[i], i));
          end
        end
        if (rule_turns.size() > 51) begin
          fail($sformatf("rate_case: %0d rules, expected 1 to 51 with one rule every five words",
                         rule_turns.size()));
        end
        $display("rate_case: turns %s, rule i at word 5i, %0d cores", turn_list, CORES);
        rules = rules_of_turns("rate_case_rules", rule_turns);
      end else begin

        // Three loops and a rule table
        turns = '{17, 8, 2};
        table_digits = "01222222";
        void'($value$plusargs("turns0=%d", turns[0]));
        void'($value$plusargs("turns1=%d", turns[1]));
        void'($value$plusargs("turns2=%d", turns[2]));
        void'($value$plusargs("rules=%s", table_digits));
        foreach (turns[i]) begin
          if (turns[i] < -1 || turns[i] == 0 || turns[i] > 255) begin
            fail($sformatf("rate_case: %0d turns at word %0d, expected -1 or 1 to 255", turns[i], 5 * i));
          end
        end
        if (table_digits.len() < 1 || table_digits.len() > 64) begin
          fail($sformatf("rate_case: %0d rules, expected 1 to 64", table_digits.len()));
        end
        for (int i = 0; i < table_digits.len(); i++) begin
          if (table_digits.getc(i) < "0" || table_digits.getc(i) > "2") begin
            fail($sformatf("rate_case: rule table %s, expected digits 0 to 2", table_digits));
          end
        end
        $display("rate_case: turns %0d %0d %0d, rule table %s, %0d cores", turns[0], turns[1], turns[2],
                 table_digits, CORES);
        rules = rate_case_rules(turns, table_digits);
      end

      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(rules);

      // Headers alone
      for (int i = 0; i < alone_count; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        latency = int'(desc_rise_cycle - 1 - last_first_beat_cycle);
        $display("rate_case: header %0d alone, latency %0d", i, latency);
        repeat (100) @(posedge clk);
      end

      // Headers back to back
      first = first_beat_cycles.size();
      core_cycles_total = 0;
      core_cycles_headers = 0;
      for (int i = 0; i < 240; i++) begin
        header_item item;
        item = random_header(alone_count + i, random, 0);
        item.set_length(32);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();

      // Rate over headers 40 to 239
      header_cycles = mean_header_cycles(first + 40, first_beat_cycles.size() - 1);
      $display("model core cycles a header %0.2f on %0d cores", real'(core_cycles_total) / real'(core_cycles_headers),
               CORES);
      $display("FIGURE header_cycles %0.2f", header_cycles);
      if (header_cycles > HEADER_CYCLES_LIMIT) begin
        fail($sformatf("rate_case takes %0.2f cycles a header, the limit is %0.0f", header_cycles,
                       HEADER_CYCLES_LIMIT));
      end
    endtask

    // One rule of 32 cycles, seven of 35 and a ninth of 26, as counted loops at
    // words 0, 5 and 10 that end with no match.
    function automatic rule_set idle_dispatch_rules();
      rule_set rules;
      int turns[3] = '{10, 11, 8};
      rules = new("idle_dispatch_rules");
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        code.emit(mov64_imm(6, turns[i]));
        code.label("loop");
        code.emit(alu64_imm(ALU_ADD, 6, -1));
        code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      rules.rule_pc.push_back(8'd0);
      repeat (7) begin
        rules.rule_pc.push_back(8'd5);
      end
      rules.rule_pc.push_back(8'd10);
      return rules;
    endfunction

    // Headers one at a time on an idle cluster at eight cores. The ninth job
    // goes out when every core holds one, and belongs behind the 32-cycle rule,
    // which ends three cycles before the first 35-cycle rule. A header then has
    // the latency of the two rules in turn on one core, 14 + 32 + 26. Rules
    // dispatched together end together, and only one estimate is learned a
    // cycle, so the first eight headers are left out while every rule gets one.
    task automatic run_idle_dispatch();
      int latency;
      int mismatches;
      start_test("idle_dispatch");
      if (CORES != 8) begin
        $display("idle_dispatch: runs at eight cores only");
        return;
      end
      load_rule_set(idle_dispatch_rules());
      mismatches = 0;
      for (int i = 0; i < 32; i++) begin
        header_item item;
        repeat (20) @(posedge clk);
        item = random_header(i, random, 0);
        item.set_length(32);
        item.gap_before[0] = 0;
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        latency = int'(desc_rise_cycle - 1 - last_first_beat_cycle);
        if (i >= 8 && latency != LATENCY_BASE + 32 + 26) begin
          $display("idle_dispatch: header %0d latency %0d, expected %0d", i, latency, LATENCY_BASE + 32 + 26);
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d of 24 headers alone differ from the 32-cycle and 26-cycle rules in turn",
                       mismatches));
      end
    endtask

    // Counted loops of 44, 41, 38, 11 and 20 cycles at words 0, 5, 10, 15 and
    // 20, each ending with no match, and an EXIT alone at word 25. Rules 0 to 5
    // alternate between the 44-cycle and 41-cycle loops, rule 6 runs 38
    // cycles, rule 7 11, rules 8 and 9 the EXIT and rule 10 20 cycles.
    function automatic rule_set near_core_wait_rules();
      rule_set rules;
      program_builder last;
      int turns[5] = '{14, 13, 12, 3, 6};
      int origins[11] = '{0, 5, 0, 5, 0, 5, 10, 15, 25, 25, 20};
      rules = new("near_core_wait_rules");
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        code.emit(mov64_imm(6, turns[i]));
        code.label("loop");
        code.emit(alu64_imm(ALU_ADD, 6, -1));
        code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      last = new();
      last.emit(exit_insn());
      void'(rules.place(last, 25));

      foreach (origins[i]) begin
        rules.rule_pc.push_back(8'(origins[i]));
      end
      return rules;
    endfunction

    // Headers one at a time at eight cores, after a clk reset. The first eight
    // jobs go one to each core, and rules 8 and 9 queue behind the 11-cycle
    // rule 7. Its core is then full with 7 units of work, and every other core
    // holds 5 or more units above it, the least of them the core of the
    // 38-cycle rule 6, which started in the same cycle. Rule 10 must wait for
    // rule 7's result and go behind rules 8 and 9 rather than queue behind a
    // long rule, so a header has the latency of the 44-cycle rule 4, which
    // starts two cycles after the first rule, 14 + 2 + 44. The first four
    // headers are left out while the estimates are learned.
    task automatic run_near_core_wait();
      int latency;
      int mismatches;
      start_test("near_core_wait");
      if (CORES != 8) begin
        $display("near_core_wait: runs at eight cores only");
        return;
      end
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(near_core_wait_rules());
      mismatches = 0;
      for (int i = 0; i < 12; i++) begin
        header_item item;
        repeat (20) @(posedge clk);
        item = random_header(i, random, 0);
        item.set_length(32);
        item.gap_before[0] = 0;
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        latency = int'(desc_rise_cycle - 1 - last_first_beat_cycle);
        if (i >= 4 && latency != LATENCY_BASE + 2 + 44) begin
          $display("near_core_wait: header %0d latency %0d, expected %0d", i, latency, LATENCY_BASE + 2 + 44);
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d of 8 headers alone differ from the 44-cycle rule started two cycles late", mismatches));
      end
    endtask

    // Counted loops of 41, 44 and 14 cycles at words 0, 5 and 10, each ending
    // with no match. Rules 0 and 5 run the 41-cycle loop, rule 7 the 14-cycle
    // loop and every other rule up to the count the 44-cycle loop.
    function automatic rule_set queued_start_delay_rules(int count);
      rule_set rules;
      int turns[3] = '{13, 14, 4};
      rules = new($sformatf("queued_start_delay_rules_%0d", count));
      foreach (turns[i]) begin
        program_builder code;
        code = new();
        code.emit(mov64_imm(6, turns[i]));
        code.label("loop");
        code.emit(alu64_imm(ALU_ADD, 6, -1));
        code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
        code.emit(mov64_imm(0, 0));
        code.emit(exit_insn());
        void'(rules.place(code, 5 * i));
      end
      for (int rule = 0; rule < count; rule++) begin
        rules.rule_pc.push_back(rule == 0 || rule == 5 ? 8'd0 : rule == 7 ? 8'd10 : 8'd5);
      end
      return rules;
    endfunction

    // A job queued one cycle before the result ahead of it starts 4 cycles
    // after that result, and the length measured for its rule leaves those
    // cycles out. After a clk reset every estimate is 0 and the age order is
    // the index order, so of fifteen rules on header A, rules 0 to 7 go to
    // cores 0 to 7 and rules 8 to 14 queue on cores 0 to 6. Header B follows
    // 21 cycles after A, and its first jobs go out one cycle before core 7
    // reports the 14-cycle rule 7. Core 7 then holds one job and every other
    // core two, so it takes B's rule 0, which must keep the estimate of its 41
    // cycles, 11 units like the 44-cycle rules. With ten rules, each header
    // alone then starts rules 0 and 1 together on two idle cores, and rule 8
    // goes behind rule 7. Rule 9 goes to a core with the least work left and
    // the oldest job, which leaves the cores of rules 0 and 1, and of these
    // to the lower-numbered, which runs rule 0. The latency is then
    // 14 + 41 + 44. Rule 5 also runs 41 cycles, so that it reports apart from
    // rule 4 and gets an estimate.
    task automatic run_queued_start_delay();
      int first;
      int latency;
      int mismatches;
      start_test("queued_start_delay");
      if (CORES != 8) begin
        $display("queued_start_delay: runs at eight cores only");
        return;
      end
      reset_clk_domain(8);
      repeat (10) @(posedge clk);
      load_rule_set(queued_start_delay_rules(15));

      // Headers A and B
      first = first_beat_cycles.size();
      for (int i = 0; i < 2; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(32);
        item.gap_before[0] = 20 * i;
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();
      if (first_beat_cycles[first + 1] - first_beat_cycles[first] != 21) begin
        fail($sformatf("header B taken %0d cycles after header A, expected 21",
                       first_beat_cycles[first + 1] - first_beat_cycles[first]));
      end

      // Headers alone on ten rules
      load_rule_set(queued_start_delay_rules(10));
      mismatches = 0;
      for (int i = 0; i < 4; i++) begin
        header_item item;
        repeat (20) @(posedge clk);
        item = random_header(2 + i, random, 0);
        item.set_length(32);
        item.gap_before[0] = 0;
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
        drain();
        latency = int'(desc_rise_cycle - 1 - last_first_beat_cycle);
        if (latency != LATENCY_BASE + 41 + 44) begin
          $display("queued_start_delay: header %0d alone, latency %0d, expected %0d", i, latency,
                   LATENCY_BASE + 41 + 44);
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d of 4 headers alone differ from rule 9 behind the 41-cycle rule 0", mismatches));
      end
    endtask

    task automatic run_pipeline();
      run_compare_boundaries();
      run_deep_queues();
      run_abort_release();
      run_cycle_limit_setting();
      run_register_paths();
      run_setting_then_header();
      run_long_rules();
      run_mixed_rules();
      run_long_after_short();
      run_idle_dispatch();
      run_near_core_wait();
      run_queued_start_delay();
      run_long_rule_late();
      expect_counters();

      // Sign-off reads the last figure of a run, so the slower rate goes last.
      $display("FIGURE header_cycles %0.2f", slowest_header_cycles);
    endtask

    // An abort of each slot meets its JA -1 loops in either phase
    task automatic run_abort_meets_jump();
      start_test("abort_meets_jump");
      load_rule_set(abort_jump_rules());
      for (int i = 0; i < 64; i++) begin
        header_item item;
        item = random_header(i, random, i < 32 ? 0 : 40);
        item.set_length(random.range(8, 128));
        item.expected_cause = 0;
        item.expected_rule = 0;
        offer(item);
      end
      drain();
      expect_counters();
    endtask

    // Every fourth header reaches rule 4 and passes behind the trapped loops
    task automatic run_limit_in_jump_loop();
      int limits[2] = '{37, 40};
      start_test("limit_in_jump_loop");
      foreach (limits[i]) begin
        load_rule_set(limit_loop_rules(limits[i]));
        expect_register(ADDR_CYCLE_LIMIT, limits[i]);
        for (int j = 0; j < 32; j++) begin
          header_item item;
          int deciding_rule;
          item = random_header(100 * i + j, random, 0);
          item.set_length(32);
          deciding_rule = LIMIT_LOOP_RULES;
          for (int rule = LIMIT_LOOP_RULES - 1; rule >= 0; rule--) begin
            item.bytes[rule][0] = j % 4 == 3 || random.chance(60);
            if (!item.bytes[rule][0]) begin
              deciding_rule = rule;
            end
          end
          item.expected_cause = deciding_rule < LIMIT_LOOP_RULES ? CAUSE_CYCLE_LIMIT : 0;
          item.expected_rule = deciding_rule;
          offer(item);
        end
        drain();
      end
    endtask

    // Refused configuration writes with headers in flight
    task automatic run_live_config_write();
      rule_set rules;
      logic [31:0] status;
      int accepted_before;
      start_test("live_config_write");
      rules = live_config_rules();
      load_rule_set(rules);
      accepted_before = first_beat_cycles.size();
      for (int i = 0; i < 80; i++) begin
        header_item item;
        item = random_header(i, random, 0);
        item.set_length(random.range(8, 128));
        offer(item);
      end
      wait (first_beat_cycles.size() >= accepted_before + 4);

      read_register(ADDR_STATUS, status);
      if (status[1:0] !== 2'b10 || status[6:4] == 3'd0) begin
        fail($sformatf("STATUS %08h with headers in flight, expected ENABLE, not quiesced, slots in use", status));
      end
      write_register(ADDR_RULE_COUNT, 1, RESP_SLVERR);
      write_register(ADDR_DEFAULT_ACTION, 1, RESP_SLVERR);
      write_register(ADDR_CYCLE_LIMIT, 40, RESP_SLVERR);
      expect_register(ADDR_RULE_COUNT, rules.rule_count());
      expect_register(ADDR_DEFAULT_ACTION, rules.default_action);
      expect_register(ADDR_CYCLE_LIMIT, rules.cycle_limit);

      // ENABLE may change in flight
      write_register(ADDR_CONTROL, 1);
      write_register(ADDR_CONTROL, 0);
      read_register(ADDR_STATUS, status);
      if (status[1] !== 1'b0) begin
        fail($sformatf("STATUS %08h after CONTROL.ENABLE was cleared", status));
      end
      write_register(ADDR_CONTROL, 1);
      expect_register(ADDR_CONTROL, 1);
      if (header_queue.size() == 0) begin
        fail("the headers ran out before the configuration writes ended");
      end
      expect_configuration();
      drain();
      expect_counters();
    endtask

    // A four-beat header cut by a clk reset after its second beat, in a gap
    // before beat 2 and with beat 2 offered
    task automatic run_reset_clk_mid_header();
      rule_set rules;
      start_test("reset_clk_mid_header");
      rules = header_gap_rules();
      for (int variant = 0; variant < 2; variant++) begin
        header_item cut;
        int origin;
        origin = 1000 * (variant + 1);
        load_rule_set(rules);
        for (int i = 0; i < 10; i++) begin
          header_item item;
          item = random_header(origin + i, random, 0);
          item.set_length(128);
          if (i == 6) begin
            cut = item;
            cut.gap_before[2] = variant == 0 ? 40 : 0;
          end
          offer(item);
        end
        wait (sending_tag == cut.tag && beats_taken == 2);
        fork
          reset_clk_domain(8);
          begin
            wait (!rst_n);
            wait (rst_n);
            write_register(ADDR_RULE_PC, rules.rule_pc[0]);
          end
        join
        if (beats_taken != 0 || sending_tag != origin + 7 || hdr_tvalid !== 1'b1) begin
          fail($sformatf("sender at beat %0d of tag %0d after the reset, expected the first beat of tag %0d",
                         beats_taken, sending_tag, origin + 7));
        end
        restore_rules(rules);
        drain();
        expect_counters();
      end
    endtask

    task automatic run_stack_misaligned();
      header_item items[$];
      start_test("stack_misaligned");
      load_rule_set(stack_misaligned_rules());
      for (int round = 0; round < 4; round++) begin
        for (int variant = 0; variant < MISALIGNED_VARIANTS; variant++) begin
          header_item item;
          item = random_header(0, random, 0);
          item.set_length(32);
          item.bytes[0] = variant;
          item.expected_cause = MISALIGNED_CAUSES[variant];
          item.expected_rule = 0;
          items.push_back(item);
        end
      end
      items.shuffle();
      foreach (items[i]) begin
        items[i].tag = i;
        offer(items[i]);
      end
      drain();
    endtask

    // Every rule matches nothing, so every header takes the default drop
    task automatic run_stack_reuse_zero();
      start_test("stack_reuse_zero");
      load_rule_set(stack_reuse_rules());
      for (int i = 0; i < 96; i++) begin
        header_item item;
        item = random_header(i, random, i < 48 ? 0 : 30);
        item.set_length(64);
        item.expected_cause = 0;
        item.expected_rule = 255;
        offer(item);
      end
      drain();
      expect_counters();
    endtask

    // An AXI4-Lite access presented a given number of clk edges after a
    // clk_axil edge, with rst_n falling 721 ps after that edge at the
    // 1,241.2 ps period and held low for eight clk cycles. F and R are the last
    // clk edges at which the design's rst_n input is still high and still low,
    // one edge after the stimulus because of the input skew. The clk domain is
    // in reset from edge F + 5 to edge R + 4, so no ready may be high at a
    // clk_axil edge between them, and the access is answered OKAY once the
    // reset has ended.
    task automatic access_across_clk_reset(bit write, int delay_edges);
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      bit watching;
      bit fallen;
      bit risen;
      realtime fall_time;
      realtime rise_time;
      realtime axil_edge_times[$];
      logic [2:0] axil_edge_readies[$];
      int last_edge;
      int window_edges;

      // Values that the reset must replace
      disable_and_quiesce();
      if (write) begin
        write_register(ADDR_DEFAULT_ACTION, 2);
      end else begin
        write_register(ADDR_RULE_COUNT, 5);
      end

      @(posedge clk_axil);
      watching = 1'b1;
      fallen = 1'b0;
      risen = 1'b0;
      fork
        begin
          repeat (delay_edges) @(posedge clk);
          if (write) begin
            axil_bready <= 1'b1;
            axil_write(ADDR_DEFAULT_ACTION, 3, 4'b1111, response, completed);
          end else begin
            axil_rready <= 1'b1;
            axil_read(ADDR_RULE_COUNT, data, response, completed);
          end
        end
        begin
          #(period_ns * 721.0 / 1241.2);
          rst_n = 1'b0;
          clk_resets++;
          #(period_ns * 8.0);
          forget_clk_domain();
          rst_n = 1'b1;
        end

        // F and R at the design's input
        while (watching) begin
          @(posedge clk);
          if (!fallen && rst_n_skewed === 1'b0) begin
            fallen = 1'b1;
            fall_time = $realtime - period_ns;
          end else if (fallen && !risen && rst_n_skewed === 1'b1) begin
            risen = 1'b1;
            rise_time = $realtime - period_ns;
          end
          if (risen && $realtime > rise_time + 6.5 * period_ns) begin
            watching = 1'b0;
          end
        end

        // Readies at every clk_axil edge
        while (watching) begin
          @(posedge clk_axil);
          axil_edge_times.push_back($realtime);
          axil_edge_readies.push_back({axil_awready, axil_wready, axil_arready});
        end
      join

      // Readies in the reset
      last_edge = $rtoi((rise_time - fall_time) / period_ns + 0.5) + 4;
      window_edges = 0;
      foreach (axil_edge_times[i]) begin
        int edge_index;
        edge_index = $rtoi((axil_edge_times[i] - fall_time) / period_ns + 0.5);
        if (edge_index >= 5 && edge_index <= last_edge) begin
          window_edges++;
          if (axil_edge_readies[i] !== 3'b000) begin
            fail($sformatf("awready, wready, arready %b at the clk_axil edge F+%0d, in the clk reset from F+5 to F+%0d",
                           axil_edge_readies[i], edge_index, last_edge));
          end
        end
      end
      if (window_edges == 0) begin
        fail("no clk_axil edge seen in the clk reset");
      end

      // Response after the reset
      if (!completed) begin
        fail("access across a clk reset cut off");
      end
      if (write) begin
        if (response != RESP_OKAY) begin
          fail($sformatf("write of DEFAULT_ACTION across a clk reset answered %0d, expected OKAY", response));
        end
        model.apply_write(ADDR_DEFAULT_ACTION, 3);
        expect_register(ADDR_DEFAULT_ACTION, 3);
      end else begin
        if (response != RESP_OKAY || data !== model.read_value(ADDR_RULE_COUNT)) begin
          fail($sformatf("read of RULE_COUNT across a clk reset answered %0d with %08h, expected OKAY with %08h",
                         response, data, model.read_value(ADDR_RULE_COUNT)));
        end
      end
      expect_configuration();
      expect_counters();
    endtask

    // Presented ahead of the reset, then waiting through it
    task automatic run_reset_clk_axil_read();
      start_test("reset_clk_axil_read");
      access_across_clk_reset(1'b0, 0);
      access_across_clk_reset(1'b0, 5);
    endtask

    task automatic run_reset_clk_axil_write();
      start_test("reset_clk_axil_write");
      access_across_clk_reset(1'b1, 0);
      access_across_clk_reset(1'b1, 5);
    endtask

    task automatic run_directed();
      run_slot_reuse();
      run_header_gaps();
      run_short_header_window();
      run_stack_partial_store();
      run_reset_clk_mid_traffic();
      run_reset_gated_slots();
      run_reset_during_divide();
      run_axil_phase();
      run_reset_axil_mid_transfer();
      run_pc_range();
      run_abort_meets_jump();
      run_limit_in_jump_loop();
      run_live_config_write();
      run_reset_clk_mid_header();
      run_stack_misaligned();
      run_stack_reuse_zero();
      run_reset_clk_axil_read();
      run_reset_clk_axil_write();
    endtask

    // Start-up and register reset values
    task automatic start_cluster();
      repeat (12) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      rst_axil_n = 1'b1;
      repeat (8) @(posedge clk);
      outputs_checked = 1'b1;
      expect_register(ADDR_STATUS, 32'h1);
      expect_register(ADDR_INFO, 32'h0004_0100 + CORES);
      expect_configuration();
      expect_counters();
    endtask

  endclass

  cluster_bench bench;

  initial begin
    forever begin
      wait (header_queue.size() != 0);
      header_driver_busy = 1'b1;
      if (!rst_n) begin
        wait (rst_n);
      end
      bench.send_header(header_queue.pop_front());
      header_driver_busy = header_queue.size() != 0;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axil_phase=%d", axil_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("trace_header=%d", trace_header));
    model = new();
    bench = new();
    random = new(seed);
    handshake_random = new(seed + 7919);
    $display("cluster bench: test %s, seed %0d, clk period %0.4f ns, clk_axil phase %0d", test_name, seed, period_ns,
             axil_phase);
    bench.start_cluster();

    case (test_name)
      "workload": bench.run_workload();
      "short_rules": bench.run_short_rules();
      "random": bench.run_random();
      "traps": bench.run_traps();
      "latency": bench.run_latency();
      "quiesce_update": bench.run_quiesce_update();
      "malformed_headers": bench.run_malformed_headers();
      "backpressure": bench.run_backpressure();
      "directed": bench.run_directed();
      "slot_reuse": bench.run_slot_reuse();
      "header_gaps": bench.run_header_gaps();
      "short_header_window": bench.run_short_header_window();
      "stack_partial_store": bench.run_stack_partial_store();
      "reset_clk_mid_traffic": bench.run_reset_clk_mid_traffic();
      "reset_gated_slots": bench.run_reset_gated_slots();
      "reset_during_divide": bench.run_reset_during_divide();
      "axil_phase": bench.run_axil_phase();
      "reset_axil_mid_transfer": bench.run_reset_axil_mid_transfer();
      "pc_range": bench.run_pc_range();
      "pipeline": bench.run_pipeline();
      "compare_boundaries": bench.run_compare_boundaries();
      "deep_queues": bench.run_deep_queues();
      "abort_release": bench.run_abort_release();
      "cycle_limit_setting": bench.run_cycle_limit_setting();
      "register_paths": bench.run_register_paths();
      "setting_then_header": bench.run_setting_then_header();
      "long_rules": bench.run_long_rules();
      "mixed_rules": bench.run_mixed_rules();
      "long_after_short": bench.run_long_after_short();
      "long_rule_late": bench.run_long_rule_late();
      "rate_case": bench.run_rate_case();
      "idle_dispatch": bench.run_idle_dispatch();
      "near_core_wait": bench.run_near_core_wait();
      "queued_start_delay": bench.run_queued_start_delay();
      "abort_meets_jump": bench.run_abort_meets_jump();
      "limit_in_jump_loop": bench.run_limit_in_jump_loop();
      "live_config_write": bench.run_live_config_write();
      "reset_clk_mid_header": bench.run_reset_clk_mid_header();
      "stack_misaligned": bench.run_stack_misaligned();
      "stack_reuse_zero": bench.run_stack_reuse_zero();
      "reset_clk_axil_read": bench.run_reset_clk_axil_read();
      "reset_clk_axil_write": bench.run_reset_clk_axil_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench.drain();
    $display("%0d headers, %0d descriptors checked, %0d cycles", headers_offered, descriptors_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
