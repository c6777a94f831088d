// Partition testbench: directed tests of every instruction class, traps, job
// switch, aborts, stalls and cycle counts, then random programs checked
// against the instruction-level model.
module cpfc_partition_tb;

  import cpfc_partition_asm::*;
  import cpfc_partition_model::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        bus_valid;
  logic        bus_prog;
  logic [7:0]  bus_addr;
  logic [63:0] bus_data;
  logic [7:0]  job_a_pc;
  logic [1:0]  job_a_slot;
  logic [15:0] job_a_len;
  logic [7:0]  job_a_hlen;
  logic [7:0]  job_b_pc;
  logic [1:0]  job_b_slot;
  logic [15:0] job_b_len;
  logic [7:0]  job_b_hlen;
  logic        job_take_a;
  logic        job_take_b;
  logic        abort_valid;
  logic [1:0]  abort_slot;
  logic        res_valid;
  logic        res_aborted;
  logic [1:0]  res_action;
  logic [5:0]  res_cause;
  logic [15:0] res_mark;
  logic [1:0]  scan_out;

  cpfc_partition dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .job_take_a(job_take_a),
    .job_take_b(job_take_b),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .res_valid(res_valid),
    .res_aborted(res_aborted),
    .res_action(res_action),
    .res_cause(res_cause),
    .res_mark(res_mark),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Clock and watchdog settings
  real    period_ns = 1.2412;
  longint watchdog_cycles = 1000000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Edge count: the driver sees the number of the last edge, the monitor the
  // number of the edge first_index the one it samples at.
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  partition_model model = new();

  // Scoreboard

  typedef struct {
    string       name;
    bit          either;
    bit          limit_possible;
    bit          aborted;
    logic [1:0]  action;
    logic [5:0]  cause;
    logic [15:0] mark;
  } expectation_t;

  expectation_t expected[$];

  // The model counts no cycles, so a test that expects the cycle limit gives
  // the result of its next job here.
  bit           override_pending = 1'b0;
  logic [1:0]   override_action;
  logic [5:0]   override_cause;

  task automatic expected_override(logic [1:0] action, logic [5:0] cause);
    override_pending = 1'b1;
    override_action = action;
    override_cause = cause;
  endtask
  int           result_edges[$];
  int           errors = 0;
  int           checks = 0;
  int           outstanding = 0;
  int           cause_count [10];
  int           aborted_count = 0;
  int           limit_accepted = 0;
  int           timed_jobs = 0;
  int           cycle_limit = 1024;
  bit           random_phase = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles, %0d results checked", edge_count, checks);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      expectation_t e;
      outstanding--;
      result_edges.push_back(edge_count);
      if (expected.size() == 0) begin
        fail("result with no job outstanding");
      end else begin
        e = expected.pop_front();
        checks++;
        if (res_aborted) begin
          aborted_count++;
        end else if (res_cause < 6'd10) begin
          cause_count[res_cause]++;
        end
        if (res_aborted) begin
          if (!e.aborted && !e.either) begin
            fail($sformatf("%s: aborted, expected action %0d cause %0d mark %h", e.name, e.action, e.cause, e.mark));
          end else if (res_action != 2'd0 || res_cause != 6'd0 || res_mark != 16'd0) begin
            fail($sformatf("%s: aborted result with nonzero fields", e.name));
          end
        end else if (e.aborted && !e.either) begin
          fail($sformatf("%s: expected aborted, got action %0d cause %0d", e.name, res_action, res_cause));
        end else if (e.limit_possible && res_action == 2'd3 && res_cause == 6'd8 && res_mark == 16'd0) begin
          limit_accepted++;
        end else if (res_action != e.action || res_cause != e.cause || res_mark != e.mark) begin
          fail($sformatf("%s: got action %0d cause %0d mark %h, expected action %0d cause %0d mark %h",
                         e.name, res_action, res_cause, res_mark, e.action, e.cause, e.mark));
        end
      end
    end
  end

  // Drivers

  task automatic idle_inputs();
    bus_valid = 1'b0;
    bus_prog = 1'b0;
    bus_addr = 8'd0;
    bus_data = 64'd0;
    job_take_a = 1'b0;
    job_take_b = 1'b0;
    abort_valid = 1'b0;
    abort_slot = 2'd0;
    job_a_pc = 8'd0;
    job_a_slot = 2'd0;
    job_a_len = 16'd0;
    job_a_hlen = 8'd0;
    job_b_pc = 8'd0;
    job_b_slot = 2'd0;
    job_b_len = 16'd0;
    job_b_hlen = 8'd0;
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  task automatic reset_partition();
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();
  endtask

  task automatic bus_write(bit program_word, int address, logic [63:0] data);
    bus_valid = 1'b1;
    bus_prog = program_word;
    bus_addr = 8'(address);
    bus_data = data;
    step();
    bus_valid = 1'b0;
  endtask

  task automatic load_program(int base, logic [63:0] words[$]);
    foreach (words[i]) begin
      bus_write(1'b1, base + i, words[i]);
      model.program_words[base + i] = words[i];
    end
    step();
  endtask

  task automatic set_cycle_limit(int limit);
    cycle_limit = limit;
    bus_write(1'b0, 64, 64'(limit));
    step();
  endtask

  task automatic load_header(int slot, logic [63:0] words[16]);
    for (int w = 0; w < 16; w++) begin
      bus_write(1'b0, slot * 16 + w, words[w]);
      model.header_words[slot * 16 + w] = words[w];
    end
    step();
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (outstanding != 0 && guard < 5000) begin
      step();
      guard++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d jobs never reported", outstanding));
      outstanding = 0;
      expected.delete();
    end
    repeat (3) step();
  endtask

  // Take a job in the current cycle; returns the edge that registers it.
  task automatic take_job(string name, int pc, int slot, int length, int header_length, bit lane_b,
                          output int take_edge);
    job_result_t r;
    expectation_t e;
    r = model.run(pc, slot, 16'(length), 8'(header_length), cycle_limit);
    e.name = name;
    e.either = 1'b0;

    // The model counts instructions, and a job needs at least one cycle for
    // each, so a job of more than a third of the limit may hit it with stalls.
    e.limit_possible = random_phase && r.cause != 6'd8 && r.instructions > cycle_limit / 3;
    e.aborted = 1'b0;
    e.action = r.action;
    e.cause = r.cause;
    e.mark = r.mark;
    if (override_pending) begin
      e.action = override_action;
      e.cause = override_cause;
      e.mark = 16'd0;
      override_pending = 1'b0;
    end
    expected.push_back(e);
    if (lane_b) begin
      job_b_pc = 8'(pc);
      job_b_slot = 2'(slot);
      job_b_len = 16'(length);
      job_b_hlen = 8'(header_length);
      job_take_b = 1'b1;
    end else begin
      job_a_pc = 8'(pc);
      job_a_slot = 2'(slot);
      job_a_len = 16'(length);
      job_a_hlen = 8'(header_length);
      job_take_a = 1'b1;
    end
    take_edge = edge_count + 1;
    outstanding++;
    step();
    job_take_a = 1'b0;
    job_take_b = 1'b0;
  endtask

  // One job alone; returns the edge first_index the cycle in which res_valid is high.
  task automatic run_alone(string name, int pc, int slot, int length, int header_length, output int take_edge,
                           output int result_edge);
    int first_index;
    first_index = result_edges.size();
    take_job(name, pc, slot, length, header_length, 1'b0, take_edge);
    wait_idle();
    result_edge = result_edges.size() > first_index ? result_edges[first_index] : -1;
  endtask

  // A program whose result is checked against the model and a hand value
  task automatic check_program(string name, logic [63:0] words[$], logic [1:0] action, logic [5:0] cause,
                               logic [15:0] mark);
    int take_edge;
    int result_edge;
    load_program(0, words);
    if (expected.size() != 0) begin
      fail("scoreboard not empty");
    end
    run_alone(name, 0, 0, 1500, 128, take_edge, result_edge);
    begin
      job_result_t r;
      r = model.run(0, 0, 16'd1500, 8'd128, 100000);
      if (r.action != action || r.cause != cause || r.mark != mark) begin
        fail($sformatf("%s: model gives action %0d cause %0d mark %h, hand value action %0d cause %0d mark %h",
                       name, r.action, r.cause, r.mark, action, cause, mark));
      end
    end
  endtask

  // A program that sets r6 and compares it with a 64-bit constant: pass when
  // equal, drop otherwise.
  function automatic void append_compare(ref logic [63:0] words[$], logic [63:0] value);
    words.push_back(encode(LD | DW, 7, 0, 0, int'(value[31:0])));
    words.push_back(encode(8'h00, 0, 0, 0, int'(value[63:32])));
    words.push_back(jump_x(JNE, 6, 7, 2));
    words.push_back(mov_k(0, 1));
    words.push_back(exit_insn());
    words.push_back(mov_k(0, 2));
    words.push_back(exit_insn());
  endfunction

  task automatic check_value(string name, logic [63:0] body[$], logic [63:0] value);
    logic [63:0] words[$];
    words = body;
    append_compare(words, value);
    check_program(name, words, 2'd1, 6'd0, 16'd0);
  endtask

  // Timing of a job alone: res_valid must be high after edge take + 3 + cycles
  task automatic check_timing(string name, logic [63:0] words[$], int cycles);
    int take_edge;
    int result_edge;
    load_program(0, words);
    run_alone(name, 0, 0, 64, 128, take_edge, result_edge);
    if (result_edge - take_edge != 3 + cycles) begin
      fail($sformatf("%s: result %0d edges after the take, expected %0d", name, result_edge - take_edge, 3 + cycles));
    end
  endtask

  // Tests

  logic [63:0] header_pattern [16];

  task automatic directed_alu();
    logic [63:0] p[$];

    p = '{mov_k(6, 7), alu64_k(ADD, 6, -9)};
    check_value("add64 imm", p, 64'hFFFF_FFFF_FFFF_FFFE);
    p = '{mov_k(6, -1), alu32_k(ADD, 6, 2)};
    check_value("add32 wraps and zero-extends", p, 64'h1);
    p = '{mov_k(6, 5), mov_k(4, 9), alu64_x(SUB, 6, 4)};
    check_value("sub64", p, 64'hFFFF_FFFF_FFFF_FFFC);
    p = '{mov_k(6, 3), alu64_k(MUL, 6, -7)};
    check_value("mul64", p, 64'hFFFF_FFFF_FFFF_FFEB);
    p = '{mov_k(6, -3), alu32_k(MUL, 6, 7)};
    check_value("mul32", p, 64'hFFFF_FFEB);
    p = '{mov_k(6, 100), alu64_k(DIV, 6, 7)};
    check_value("div64", p, 64'd14);
    p = '{mov_k(6, 100), alu64_k(MOD, 6, 7)};
    check_value("mod64", p, 64'd2);
    p = '{mov_k(6, 100), mov_k(4, 0), alu64_x(DIV, 6, 4)};
    check_value("div by zero gives zero", p, 64'd0);
    p = '{mov_k(6, -100), mov_k(4, 0), alu64_x(MOD, 6, 4)};
    check_value("mod64 by zero keeps dst", p, 64'hFFFF_FFFF_FFFF_FF9C);
    p = '{mov_k(6, -100), mov_k(4, 0), alu32_x(MOD, 6, 4)};
    check_value("mod32 by zero truncates dst", p, 64'hFFFF_FF9C);
    p = '{mov_k(6, -100), encode(ALU64 | K | DIV, 6, 0, 1, 7)};
    check_value("sdiv64 truncates toward zero", p, 64'hFFFF_FFFF_FFFF_FFF2);
    p = '{mov_k(6, -100), encode(ALU64 | K | MOD, 6, 0, 1, 7)};
    check_value("smod64 follows dividend", p, 64'hFFFF_FFFF_FFFF_FFFE);
    p = '{mov_k(6, 1), alu64_k(LSH, 6, 63), encode(ALU64 | K | DIV, 6, 0, 1, -1)};
    check_value("sdiv64 minimum by -1", p, 64'h8000_0000_0000_0000);
    p = '{mov_k(6, 1), alu64_k(LSH, 6, 63), encode(ALU64 | K | MOD, 6, 0, 1, -1)};
    check_value("smod64 minimum by -1", p, 64'h0);
    p = '{mov_k(6, 32'h8000_0000), encode(ALU | K | DIV, 6, 0, 1, -1)};
    check_value("sdiv32 minimum by -1", p, 64'h8000_0000);
    p = '{mov_k(6, -7), encode(ALU | K | DIV, 6, 0, 1, 2)};
    check_value("sdiv32", p, 64'hFFFF_FFFD);
    p = '{mov_k(6, -7), encode(ALU | K | MOD, 6, 0, 1, 2)};
    check_value("smod32", p, 64'hFFFF_FFFF);
    p = '{mov_k(6, -7), alu32_k(DIV, 6, 2)};
    check_value("div32 unsigned", p, 64'h7FFF_FFFC);
    p = '{mov_k(6, 32'h0F0), alu64_k(OR, 6, 32'h00F), alu64_k(AND, 6, 32'h0FC), alu64_k(XOR, 6, 32'h101)};
    check_value("or and xor", p, 64'h1FD);
    p = '{mov_k(6, 1), alu64_k(LSH, 6, 70)};
    check_value("lsh64 masks the amount", p, 64'h40);
    p = '{mov_k(6, -16), alu64_k(RSH, 6, 60)};
    check_value("rsh64", p, 64'hF);
    p = '{mov_k(6, -16), alu64_k(ARSH, 6, 2)};
    check_value("arsh64", p, 64'hFFFF_FFFF_FFFF_FFFC);
    p = '{mov_k(6, 32'h8000_0000), alu32_k(ARSH, 6, 4)};
    check_value("arsh32", p, 64'hF800_0000);
    p = '{mov_k(6, -16), alu32_k(RSH, 6, 36)};
    check_value("rsh32 masks the amount", p, 64'h0FFF_FFFF);
    p = '{mov_k(6, 5), alu64_k(NEG, 6, 0)};
    check_value("neg64", p, 64'hFFFF_FFFF_FFFF_FFFB);
    p = '{mov_k(6, 5), alu32_k(NEG, 6, 0)};
    check_value("neg32", p, 64'hFFFF_FFFB);
    p = '{mov_k(4, 32'h0000_80F0), encode(ALU64 | X | MOV, 6, 4, 8, 0)};
    check_value("movsx64 byte", p, 64'hFFFF_FFFF_FFFF_FFF0);
    p = '{mov_k(4, 32'h0000_80F0), encode(ALU64 | X | MOV, 6, 4, 16, 0)};
    check_value("movsx64 half", p, 64'hFFFF_FFFF_FFFF_80F0);
    p = '{mov_k(4, 32'h8000_0001), encode(ALU64 | X | MOV, 6, 4, 32, 0)};
    check_value("movsx64 word", p, 64'hFFFF_FFFF_8000_0001);
    p = '{mov_k(4, 32'h0000_80F0), encode(ALU | X | MOV, 6, 4, 16, 0)};
    check_value("movsx32 half", p, 64'hFFFF_80F0);
    p = '{mov_k(6, 32'h1122_3344), encode(ALU | K | END, 6, 0, 0, 16)};
    check_value("to-le 16", p, 64'h3344);
    p = '{mov_k(6, 32'h1122_3344), encode(ALU | X | END, 6, 0, 0, 16)};
    check_value("to-be 16", p, 64'h4433);
    p = '{mov_k(6, 32'h1122_3344), encode(ALU | X | END, 6, 0, 0, 32)};
    check_value("to-be 32", p, 64'h4433_2211);
    p = '{encode(LD | DW, 6, 0, 0, 32'h5566_7788), encode(8'h00, 0, 0, 0, 32'h1122_3344),
          encode(ALU64 | K | END, 6, 0, 0, 64)};
    check_value("bswap 64", p, 64'h8877_6655_4433_2211);
    p = '{encode(LD | DW, 6, 0, 0, 32'h5566_7788), encode(8'h00, 0, 0, 0, 32'h1122_3344),
          encode(ALU | K | END, 6, 0, 0, 64)};
    check_value("to-le 64 keeps the value", p, 64'h1122_3344_5566_7788);
    p = '{mov_k(6, 32'h1122_3344), encode(ALU64 | K | END, 6, 0, 0, 32)};
    check_value("bswap 32", p, 64'h4433_2211);
    p = '{mov_k(6, 1), alu64_k(ADD, 6, 2), alu64_k(ADD, 6, 3), alu64_x(ADD, 6, 6)};
    check_value("back-to-back forwarding", p, 64'd12);
    p = '{mov_k(4, 9), alu64_k(MUL, 4, 3), alu64_x(MOV, 6, 4)};
    check_value("forward from multiply", p, 64'd27);
    p = '{alu64_x(MOV, 6, 1), alu64_x(ADD, 6, 2), alu64_x(ADD, 6, 3), alu64_x(ADD, 6, 10)};
    check_value("start registers", p, 64'h1000 + 64'd1500 + 64'd128 + 64'h2000);
  endtask

  task automatic directed_jumps();
    logic [63:0] p[$];

    // Each program ends pass (1) when the jump behaves, drop (2) otherwise
    p = '{mov_k(4, -1), mov_k(5, 1), jump_x(JGT, 4, 5, 2), mov_k(0, 2), exit_insn(), mov_k(0, 1), exit_insn()};
    check_program("jgt unsigned", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, -1), mov_k(5, 1), jump_x(JSGT, 4, 5, 2), mov_k(0, 1), exit_insn(), mov_k(0, 2), exit_insn()};
    check_program("jsgt signed", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, -1), jump_k(JSLT, 4, 0, 2), mov_k(0, 2), exit_insn(), mov_k(0, 1), exit_insn()};
    check_program("jslt imm", p, 2'd1, 6'd0, 16'd0);
    p = '{encode(LD | DW, 4, 0, 0, 5), encode(8'h00, 0, 0, 0, 1), encode(JMP32 | K | JEQ, 4, 0, 2, 5),
          mov_k(0, 2), exit_insn(), mov_k(0, 1), exit_insn()};
    check_program("jeq32 low word", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, 32'h8000_0000), encode(JMP32 | K | JSLT, 4, 0, 2, 0),
          mov_k(0, 2), exit_insn(), mov_k(0, 1), exit_insn()};
    check_program("jslt32", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, 6), jump_k(JSET, 4, 8, 2), mov_k(0, 1), exit_insn(), mov_k(0, 2), exit_insn()};
    check_program("jset not taken", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, 3), jump_k(JGE, 4, 3, 1), exit_insn(), jump_k(JLE, 4, 3, 1), exit_insn(),
          jump_k(JLT, 4, 4, 1), exit_insn(), jump_k(JNE, 4, 3, 2), mov_k(0, 1), exit_insn(), exit_insn()};
    check_program("jge jle jlt jne", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, -2), jump_k(JSGE, 4, -2, 1), exit_insn(), jump_k(JSLE, 4, -3, 2), mov_k(0, 1), exit_insn(),
          exit_insn()};
    check_program("jsge jsle", p, 2'd1, 6'd0, 16'd0);
    p = '{encode(JMP32 | JA, 0, 0, 0, 2), mov_k(0, 2), exit_insn(), mov_k(0, 1), exit_insn()};
    check_program("ja32 uses imm", p, 2'd1, 6'd0, 16'd0);
    p = '{mov_k(4, 0), alu64_k(ADD, 4, 1), jump_k(JLT, 4, 10, -2), alu64_x(MOV, 0, 4), alu64_k(LSH, 0, 16),
          alu64_k(OR, 0, 1), exit_insn()};
    check_program("loop of ten", p, 2'd1, 6'd0, 16'd10);
    p = '{mov_k(0, 32'h0007_0002), exit_insn()};
    check_program("exit drop with mark", p, 2'd2, 6'd0, 16'd7);
    p = '{mov_k(0, 32'h0007_0009), exit_insn()};
    check_program("exit code above 3", p, 2'd3, 6'd9, 16'd7);
    p = '{mov_k(0, 0), exit_insn()};
    check_program("exit no match", p, 2'd0, 6'd0, 16'd0);
  endtask

  task automatic directed_memory();
    logic [63:0] p[$];

    // Header bytes are 0x10 + index
    p = '{load(W, 6, 1, 2)};
    check_value("ldxw header", p, 64'h1514_1312);
    p = '{load(DW, 6, 1, 5)};
    check_value("ldxdw crossing a word", p, 64'h1C1B_1A19_1817_1615);
    p = '{load(H, 6, 1, 7)};
    check_value("ldxh crossing a word", p, 64'h1817);
    p = '{encode(LDX | MEMSX | B, 6, 1, 120, 0)};
    check_value("ldxsb header", p, 64'hFFFF_FFFF_FFFF_FF88);
    p = '{encode(LDX | MEMSX | H, 6, 1, 126, 0)};
    check_value("ldxsh last bytes", p, 64'hFFFF_FFFF_FFFF_8F8E);
    p = '{encode(LD | ABS | W, 0, 0, 0, 12), alu64_x(MOV, 6, 0)};
    check_value("ld_abs word big-endian", p, 64'h1C1D_1E1F);
    p = '{mov_k(4, 3), encode(LD | IND | H, 0, 4, 0, 4), alu64_x(MOV, 6, 0)};
    check_value("ld_ind half", p, 64'h1718);
    p = '{alu64_x(MOV, 6, 1), alu64_k(ADD, 6, 5), load(DW, 6, 6, 0)};
    check_value("crossing load with a forwarded base", p, 64'h1C1B_1A19_1817_1615);
    p = '{mov_k(4, 5), encode(LD | IND | W, 0, 4, 0, 1), alu64_x(MOV, 6, 0)};
    check_value("crossing ld_ind with a forwarded index", p, 64'h1617_1819);
    p = '{encode(LD | ABS | W, 0, 0, 0, 6), exit_insn()};
    check_program("exit waits for a crossing load", p, 2'd3, 6'd9, 16'h1617);
    p = '{mov_k(1, 77), encode(LD | ABS | B, 0, 0, 0, 0), alu64_x(MOV, 6, 1)};
    check_value("ld_abs keeps r1", p, 64'd77);
    p = '{store_k(DW, 10, -8, 32'h1234_5678), load(DW, 6, 10, -8)};
    check_value("store then load dw", p, 64'h1234_5678);
    p = '{store_k(DW, 10, -8, -1), store_k(W, 10, -4, 7), load(W, 6, 10, -8)};
    check_value("word store, load of the other half", p, 64'hFFFF_FFFF);
    p = '{store_k(DW, 10, -8, 0), store_k(B, 10, -6, 32'hAB), load(DW, 6, 10, -8)};
    check_value("byte store then dw load", p, 64'hAB_0000);
    p = '{mov_k(4, 32'h8765_4321), store_x(W, 10, 4, -16), encode(LDX | MEMSX | W, 6, 10, -16, 0)};
    check_value("ldxsw stack", p, 64'hFFFF_FFFF_8765_4321);
    p = '{store_k(H, 10, -512, 32'hBEEF), load(H, 6, 10, -512)};
    check_value("stack base", p, 64'hBEEF);
  endtask

  task automatic directed_traps();
    logic [63:0] p[$];

    p = '{mov_k(0, 1), encode(8'h0E, 0, 0, 0, 0), exit_insn()};
    check_program("undefined opcode", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), mov_k(10, 1), exit_insn()};
    check_program("write of r10", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), alu64_x(ADD, 0, 11), exit_insn()};
    check_program("register above 10", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), encode(ALU64 | K | DIV, 0, 0, 2, 3), exit_insn()};
    check_program("div offset 2", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), encode(ALU | X | MOV, 0, 1, 32, 0), exit_insn()};
    check_program("mov32 offset 32", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), encode(ALU64 | K | END, 0, 0, 0, 24), exit_insn()};
    check_program("bswap width 24", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), encode(JMP32 | EXIT, 0, 0, 0, 0)};
    check_program("exit in jmp32", p, 2'd3, 6'd1, 16'd0);
    p = '{mov_k(0, 1), encode(JMP | CALL, 0, 0, 0, 5), exit_insn()};
    check_program("call", p, 2'd3, 6'd2, 16'd0);
    p = '{mov_k(0, 1), encode(LD | DW, 4, 1, 0, 5), encode(8'h00, 0, 0, 0, 0), exit_insn()};
    check_program("map load", p, 2'd3, 6'd3, 16'd0);
    p = '{mov_k(0, 1), encode(STX | ATOMIC | DW, 10, 4, -8, 0), exit_insn()};
    check_program("atomic", p, 2'd3, 6'd4, 16'd0);
    p = '{mov_k(0, 1), load(B, 4, 1, 128), exit_insn()};
    check_program("header load past 128", p, 2'd3, 6'd5, 16'd0);
    p = '{mov_k(0, 1), load(W, 4, 10, -6), exit_insn()};
    check_program("misaligned stack load", p, 2'd3, 6'd5, 16'd0);
    p = '{mov_k(0, 1), load(B, 4, 10, 0), exit_insn()};
    check_program("load at stack top", p, 2'd3, 6'd5, 16'd0);
    p = '{mov_k(0, 1), encode(LD | ABS | W, 0, 0, 0, 126), exit_insn()};
    check_program("ld_abs past the header", p, 2'd3, 6'd5, 16'd0);
    p = '{mov_k(0, 1), mov_k(4, -1), encode(LD | IND | B, 0, 4, 0, 0), exit_insn()};
    check_program("ld_ind negative", p, 2'd3, 6'd5, 16'd0);
    p = '{mov_k(0, 1), store_k(W, 1, 0, 5), exit_insn()};
    check_program("store to the header", p, 2'd3, 6'd6, 16'd0);
    p = '{mov_k(0, 1), store_k(DW, 10, -4, 5), exit_insn()};
    check_program("misaligned store", p, 2'd3, 6'd6, 16'd0);
    p = '{mov_k(0, 1), jump_k(JA, 0, 0, -3), exit_insn()};
    check_program("jump below word 0", p, 2'd3, 6'd7, 16'd0);
    p = '{mov_k(0, 1), jump_k(JA, 0, 0, 300), exit_insn()};
    check_program("jump past word 255", p, 2'd3, 6'd7, 16'd0);

    // Trap leaves registers untouched up to the trapping instruction
    p = '{mov_k(0, 32'h0005_0001), encode(8'hFF, 0, 0, 0, 0)};
    check_program("trap clears the mark", p, 2'd3, 6'd1, 16'd0);
  endtask

  // Program placed at the end of the program memory
  task automatic directed_program_end();
    logic [63:0] p[$];
    int take_edge;
    int result_edge;

    p = '{mov_k(0, 1), mov_k(4, 2)};
    load_program(254, p);
    run_alone("fall-through past word 255", 254, 0, 64, 128, take_edge, result_edge);
    p = '{mov_k(0, 1), jump_k(JEQ, 0, 5, 3)};
    load_program(254, p);
    run_alone("jump not taken at word 255", 254, 0, 64, 128, take_edge, result_edge);
    p = '{mov_k(0, 1), encode(LD | DW, 4, 0, 0, 5)};
    load_program(254, p);
    run_alone("wide immediate at word 255", 254, 0, 64, 128, take_edge, result_edge);
    if (model.run(254, 0, 16'd64, 8'd128, 100).cause != 6'd7) begin
      fail("model: word 255 cases must trap with cause 7");
    end
  endtask

  task automatic directed_header_length();
    logic [63:0] p[$];
    int take_edge;
    int result_edge;

    p = '{mov_k(0, 1), load(B, 4, 1, 33), exit_insn()};
    load_program(0, p);
    run_alone("load at hlen traps", 0, 0, 1500, 33, take_edge, result_edge);
    run_alone("load below hlen passes", 0, 0, 1500, 34, take_edge, result_edge);
    p = '{mov_k(0, 1), load(W, 4, 1, 30), exit_insn()};
    load_program(0, p);
    run_alone("word crossing hlen traps", 0, 0, 1500, 33, take_edge, result_edge);
    run_alone("hlen 0", 0, 0, 1500, 0, take_edge, result_edge);
    p = '{alu64_x(MOV, 0, 3), alu64_k(LSH, 0, 16), alu64_k(OR, 0, 1), exit_insn()};
    load_program(0, p);
    run_alone("r3 carries hlen", 0, 2, 1500, 97, take_edge, result_edge);
    p = '{alu64_x(MOV, 0, 2), alu64_k(LSH, 0, 16), alu64_k(OR, 0, 2), exit_insn()};
    load_program(0, p);
    run_alone("r2 carries the packet length", 0, 3, 16'hABCD, 5, take_edge, result_edge);
  endtask

  task automatic directed_timing();
    logic [63:0] p[$];

    p = '{mov_k(0, 1), mov_k(4, 2), alu64_k(ADD, 4, 1), alu64_x(XOR, 5, 5), exit_insn()};
    check_timing("straight line of 5", p, 5);
    p = '{exit_insn()};
    check_timing("exit alone", p, 1);
    p = '{mov_k(0, 1), jump_k(JA, 0, 0, 1), mov_k(0, 2), exit_insn()};
    check_timing("taken jump adds one", p, 3 + 1);
    p = '{mov_k(0, 1), jump_k(JEQ, 0, 5, 1), mov_k(0, 2), exit_insn()};
    check_timing("jump not taken adds none", p, 4);
    p = '{load(B, 0, 1, 0), exit_insn()};
    check_timing("load then use", p, 2 + 1);
    p = '{load(B, 4, 1, 0), mov_k(0, 1), exit_insn()};
    check_timing("load without use", p, 3);
    p = '{load(W, 4, 1, 6), mov_k(0, 1), exit_insn()};
    check_timing("header load crossing a word", p, 3 + 1);
    p = '{store_k(DW, 10, -8, 5), load(DW, 4, 10, -8), mov_k(0, 1), exit_insn()};
    check_timing("load of a word being stored", p, 4 + 1);
    p = '{store_k(DW, 10, -8, 5), load(DW, 4, 10, -16), mov_k(0, 1), exit_insn()};
    check_timing("load of another stack word", p, 4);
    p = '{store_k(DW, 10, -8, 5), mov_k(0, 1), load(DW, 4, 10, -8), exit_insn()};
    check_timing("load two after the store", p, 4);
    p = '{encode(LD | DW, 0, 0, 0, 1), encode(8'h00, 0, 0, 0, 0), exit_insn()};
    check_timing("wide immediate takes two", p, 3);
    p = '{mov_k(0, 1), alu64_k(MUL, 4, 3), exit_insn()};
    check_timing("mul64", p, 3 + 8);
    p = '{mov_k(0, 1), alu32_k(MUL, 4, 3), exit_insn()};
    check_timing("mul32", p, 3 + 4);
    p = '{mov_k(0, 1), alu64_k(DIV, 4, 3), exit_insn()};
    check_timing("div64", p, 3 + 65);
    p = '{mov_k(0, 1), alu32_k(MOD, 4, 3), exit_insn()};
    check_timing("mod32", p, 3 + 33);
  endtask

  // Jobs follow each other without a bubble
  task automatic directed_job_switch();
    logic [63:0] first[$];
    logic [63:0] second[$];
    int take_edge;
    int other_edge;
    int first_index;

    first = '{mov_k(0, 1), mov_k(4, 2), alu64_k(ADD, 4, 1), exit_insn()};
    second = '{alu64_x(MOV, 0, 4), alu64_k(ADD, 0, 2), alu64_x(ADD, 0, 1), exit_insn(), exit_insn(), exit_insn()};
    load_program(0, first);
    load_program(16, second);
    first_index = result_edges.size();
    take_job("switch first", 0, 0, 64, 128, 1'b0, take_edge);
    take_job("switch second", 16, 1, 64, 128, 1'b1, other_edge);
    take_job("switch third", 16, 2, 64, 128, 1'b0, other_edge);
    wait_idle();
    if (result_edges.size() == first_index + 3) begin
      if (result_edges[first_index] - take_edge != 3 + 4) begin
        fail("switch: first job late");
      end
      if (result_edges[first_index + 1] - result_edges[first_index] != 4) begin
        fail($sformatf("switch: second job %0d cycles after the first, expected 4",
                       result_edges[first_index + 1] - result_edges[first_index]));
      end
      if (result_edges[first_index + 2] - result_edges[first_index + 1] != 4) begin
        fail("switch: third job not 4 cycles after the second");
      end
    end else begin
      fail("switch: missing results");
    end

    // A trap in E ends the job and the next one starts at once, so its result
    // follows one cycle later than after an exit in D
    first = '{mov_k(4, 2), encode(8'h0E, 0, 0, 0, 0), mov_k(0, 1), exit_insn()};
    load_program(0, first);
    first_index = result_edges.size();
    take_job("trap then switch", 0, 0, 64, 128, 1'b0, take_edge);
    take_job("after trap", 16, 1, 64, 128, 1'b0, other_edge);
    wait_idle();
    if (result_edges.size() == first_index + 2 && result_edges[first_index + 1] - result_edges[first_index] != 5) begin
      fail($sformatf("trap switch: next job %0d cycles after the trap",
                     result_edges[first_index + 1] - result_edges[first_index]));
    end
  endtask

  task automatic directed_cycle_limit();
    logic [63:0] p[$];
    int take_edge;
    int result_edge;

    p = '{mov_k(0, 1), mov_k(4, 2), alu64_k(ADD, 4, 1), alu64_x(XOR, 5, 5), exit_insn()};
    load_program(0, p);
    set_cycle_limit(5);
    run_alone("limit equal to the job passes", 0, 0, 64, 128, take_edge, result_edge);
    set_cycle_limit(4);
    expected_override(2'd3, 6'd8);
    run_alone("limit one short traps", 0, 0, 64, 128, take_edge, result_edge);
    if (result_edge - take_edge != 3 + 4) begin
      fail($sformatf("limit trap at %0d edges, expected 7", result_edge - take_edge));
    end

    p = '{mov_k(0, 1), jump_k(JA, 0, 0, -1)};
    load_program(0, p);
    set_cycle_limit(100);
    run_alone("endless loop", 0, 0, 64, 128, take_edge, result_edge);
    if (result_edge - take_edge != 3 + 100) begin
      fail($sformatf("endless loop trapped %0d edges after the take, expected 103", result_edge - take_edge));
    end

    // A divide cut off by the limit, then a normal job
    p = '{mov_k(0, 1), alu64_k(DIV, 4, 3), exit_insn()};
    load_program(0, p);
    set_cycle_limit(20);
    expected_override(2'd3, 6'd8);
    run_alone("divide cut by the limit", 0, 0, 64, 128, take_edge, result_edge);
    set_cycle_limit(1024);
    p = '{mov_k(4, 100), alu64_k(DIV, 4, 7), alu64_x(MOV, 0, 4), alu64_k(LSH, 0, 16), alu64_k(OR, 0, 1),
          exit_insn()};
    load_program(0, p);
    run_alone("divide after a cut divide", 0, 0, 64, 128, take_edge, result_edge);
  endtask

  // Aborts of running and queued jobs
  task automatic directed_abort();
    logic [63:0] loop[$];
    logic [63:0] quick[$];
    int edge_a;
    int edge_b;
    int first_index;

    loop = '{mov_k(0, 1), jump_k(JA, 0, 0, -1)};
    quick = '{mov_k(0, 32'h0003_0002), exit_insn()};
    load_program(0, loop);
    load_program(8, quick);
    set_cycle_limit(400);

    // Running and one queued job of slot 1 aborted, slot 2 job runs
    take_job("abort running", 0, 1, 64, 128, 1'b0, edge_a);
    take_job("abort queued", 8, 1, 64, 128, 1'b1, edge_b);
    take_job("survives abort", 8, 2, 64, 128, 1'b0, edge_b);
    expected[expected.size() - 3].aborted = 1'b1;
    expected[expected.size() - 2].aborted = 1'b1;
    repeat (20) step();
    abort_valid = 1'b1;
    abort_slot = 2'd1;
    step();
    abort_valid = 1'b0;
    wait_idle();

    // Abort of a queued job only, the running job goes on to its limit
    first_index = result_edges.size();
    take_job("running other slot", 0, 0, 64, 128, 1'b0, edge_a);
    take_job("queued aborted", 8, 3, 64, 128, 1'b0, edge_b);
    take_job("queued kept", 8, 1, 64, 128, 1'b0, edge_b);
    expected[expected.size() - 3].action = 2'd3;
    expected[expected.size() - 3].cause = 6'd8;
    expected[expected.size() - 3].mark = 16'd0;
    expected[expected.size() - 2].aborted = 1'b1;
    step();
    abort_valid = 1'b1;
    abort_slot = 2'd3;
    step();
    abort_valid = 1'b0;
    wait_idle();
    if (result_edges.size() == first_index + 3) begin
      if (result_edges[first_index + 1] - result_edges[first_index] != 2) begin
        fail("aborted queued job not reported right after the running one");
      end
      if (result_edges[first_index + 2] - result_edges[first_index + 1] != 2) begin
        fail("job after an aborted one not bubble-free");
      end
    end

    // Abort in the cycle of the take
    abort_valid = 1'b1;
    abort_slot = 2'd2;
    take_job("aborted with the take", 8, 2, 64, 128, 1'b1, edge_a);
    abort_valid = 1'b0;
    expected[expected.size() - 1].aborted = 1'b1;
    wait_idle();

    // Abort with the take while another job runs, so the job is queued aborted
    loop = '{mov_k(0, 1), jump_k(JA, 0, 0, -1)};
    load_program(0, loop);
    take_job("busy for the queued abort", 0, 0, 64, 128, 1'b0, edge_a);
    repeat (5) step();
    abort_valid = 1'b1;
    abort_slot = 2'd2;
    take_job("queued aborted with the take", 8, 2, 64, 128, 1'b0, edge_b);
    abort_valid = 1'b0;
    expected[expected.size() - 1].aborted = 1'b1;
    wait_idle();

    // Abort of a slot with nothing held
    abort_valid = 1'b1;
    abort_slot = 2'd0;
    step();
    abort_valid = 1'b0;
    take_job("after empty abort", 8, 0, 64, 128, 1'b0, edge_a);
    wait_idle();

    // Abort during a divide, then the next job
    loop = '{mov_k(0, 1), alu64_k(DIV, 4, 3), alu64_k(DIV, 4, 3), exit_insn()};
    load_program(0, loop);
    take_job("abort in divide", 0, 1, 64, 128, 1'b0, edge_a);
    take_job("after divide abort", 8, 2, 64, 128, 1'b0, edge_b);
    expected[expected.size() - 2].aborted = 1'b1;
    repeat (30) step();
    abort_valid = 1'b1;
    abort_slot = 2'd1;
    step();
    abort_valid = 1'b0;
    wait_idle();
    set_cycle_limit(1024);
  endtask

  // Reset in mid-job and in a divide, then a job right after
  task automatic directed_reset();
    logic [63:0] p[$];
    int take_edge;
    int result_edge;

    p = '{mov_k(0, 1), alu64_k(DIV, 4, 3), alu64_k(DIV, 4, 3), exit_insn()};
    load_program(0, p);
    take_job("cut by reset", 0, 1, 64, 128, 1'b0, take_edge);
    take_job("queued at reset", 0, 1, 64, 128, 1'b0, take_edge);
    repeat (20) step();
    rst_n = 1'b0;
    expected.delete();
    outstanding = 0;
    repeat (3) step();
    rst_n = 1'b1;
    p = '{mov_k(0, 32'h0009_0001), exit_insn()};
    load_program(0, p);
    run_alone("first job after reset", 0, 0, 64, 128, take_edge, result_edge);
    if (model.program_words[0] != p[0]) begin
      fail("model program mismatch");
    end
  endtask

`ifdef STACK_WRITE_PROBE
  // Stack writes at the SRAM port
  // Sign-off's benches may not look inside the dut, so this count is built only
  // by tb/partition/run.sh. It also catches a stray write that no later job reads.
  int stack_writes = 0;

  always @(posedge clk) begin
    if (dut.stack_write_enable) begin
      stack_writes++;
    end
  end
`endif

  // Two jobs on one core, the second checked against the model and a hand
  // value. Back to back, the second is queued and starts right behind the
  // first one's end; otherwise the core idles between them.
  task automatic check_after(string name, logic [63:0] first[$], logic [63:0] second[$], bit back_to_back,
                             logic [1:0] action, logic [5:0] cause, logic [15:0] mark);
    int take_edge;
    job_result_t r;
    load_program(0, first);
    load_program(32, second);
    take_job({name, " (first job)"}, 0, 0, 64, 128, 1'b0, take_edge);
    if (!back_to_back) begin
      wait_idle();
    end
    take_job(name, 32, 1, 64, 128, 1'b1, take_edge);
    wait_idle();
    r = model.run(32, 1, 16'd64, 8'd128, 100000);
    if (r.action != action || r.cause != cause || r.mark != mark) begin
      fail($sformatf("%s: model gives action %0d cause %0d mark %h, hand value action %0d cause %0d mark %h",
                     name, r.action, r.cause, r.mark, action, cause, mark));
    end
  endtask

  task automatic check_value_after(string name, logic [63:0] first[$], logic [63:0] body[$], logic [63:0] value);
    logic [63:0] words[$];
    words = body;
    append_compare(words, value);
    check_after(name, first, words, 1'b1, 2'd1, 6'd0, 16'd0);
  endtask

  // Every stack byte that a job has not stored reads as zero
  task automatic directed_stack_flags();
    logic [63:0] first[$];
    logic [63:0] second[$];
    logic [63:0] fill[$];

    first = '{store_k(DW, 10, -8, 1), mov_k(0, 0), exit_insn()};
    second = '{load(DW, 0, 10, -8), exit_insn()};
    check_after("stack data left by one job", first, second, 1'b1, 2'd0, 6'd0, 16'd0);
    check_after("stack data left by one job, core idle between", first, second, 1'b0, 2'd0, 6'd0, 16'd0);

    // The old job's last store in M, in E, or in M under a trap when the new job starts
    second = '{load(DW, 6, 10, -8)};
    first = '{store_k(DW, 10, -8, -1), mov_k(0, 0), exit_insn()};
    check_value_after("old store in M at the switch", first, second, 64'd0);
    first = '{mov_k(0, 0), store_k(DW, 10, -8, -1), exit_insn()};
    check_value_after("old store in E at the switch", first, second, 64'd0);
    first = '{mov_k(0, 0), store_k(DW, 10, -8, -1), encode(8'h0E, 0, 0, 0, 0)};
    check_value_after("old store in M at a trap", first, second, 64'd0);

    // The new job stores into the word that the old job's last store reaches
    first = '{store_k(DW, 10, -8, -1), mov_k(0, 0), exit_insn()};
    second = '{store_k(B, 10, -8, 32'h42), load(DW, 6, 10, -8)};
    check_value_after("new store behind an old store in M", first, second, 64'h42);
    second = '{store_k(DW, 10, -8, 3), load(DW, 6, 10, -8)};
    check_value_after("new dw store then load behind an old store", first, second, 64'd3);

    // First stores of a job after a job that filled words 62 and 63
    fill = '{store_k(DW, 10, -16, -1), store_k(DW, 10, -8, -1), mov_k(0, 0), exit_insn()};
    second = '{store_k(B, 10, -6, 32'hAB), load(DW, 6, 10, -8)};
    check_value_after("byte store then dw load", fill, second, 64'hAB_0000);
    second = '{store_k(W, 10, -4, 32'h1122_3344), mov_k(4, 0), load(DW, 6, 10, -8)};
    check_value_after("word store then dw load", fill, second, 64'h1122_3344_0000_0000);
    second = '{store_k(W, 10, -8, 32'h5566_7788), store_k(W, 10, -4, 32'h1122_3344), load(DW, 6, 10, -8)};
    check_value_after("two word stores to one word", fill, second, 64'h1122_3344_5566_7788);
    second = '{store_k(B, 10, -8, 32'h77), store_k(H, 10, -6, 32'h8899), mov_k(4, 0), load(DW, 6, 10, -8)};
    check_value_after("byte then half store to one word", fill, second, 64'h8899_0077);
    second = '{mov_k(4, -1), store_x(B, 10, 4, -8), load(DW, 6, 10, -8)};
    check_value_after("byte store of an all-ones register then dw load", fill, second, 64'hFF);
    second = '{store_k(W, 10, -8, -1), load(DW, 6, 10, -8)};
    check_value_after("word store of a negative immediate then dw load", fill, second, 64'hFFFF_FFFF);
    second = '{store_k(DW, 10, -8, 5), load(DW, 6, 10, -16)};
    check_value_after("unstored word beside a stored one", fill, second, 64'd0);
    second = '{store_k(W, 10, -8, 7), load(W, 6, 10, -4)};
    check_value_after("unstored half of a stored word", fill, second, 64'd0);
    second = '{mov_k(4, -1), store_x(H, 10, 4, -14), encode(LDX | MEMSX | W, 6, 10, -16, 0)};
    check_value_after("half store then signed word load", fill, second, 64'hFFFF_FFFF_FFFF_0000);

    // A store marks its own word only, and not the word that differs from it in one address bit
    for (int b = 0; b < 6; b++) begin
      int stored;
      int other;
      stored = 8 * 21 - 512;
      other = 8 * (21 ^ (1 << b)) - 512;
      fill = '{store_k(DW, 10, stored, -1), store_k(DW, 10, other, -1), mov_k(0, 0), exit_insn()};
      second = '{store_k(B, 10, stored, 32'h5A), load(DW, 6, 10, other), load(DW, 4, 10, stored), alu64_x(OR, 6, 4)};
      check_value_after($sformatf("flag of word 21 apart from word %0d", 21 ^ (1 << b)), fill, second, 64'h5A);
    end

    // Store-to-load stall on a first store
    second = '{store_k(B, 10, -8, 5), load(DW, 4, 10, -8), mov_k(0, 1), exit_insn()};
    check_timing("load of a word being stored first", second, 4 + 1);
  endtask

  // An abort or the cycle limit outranks a taken jump in E
  task automatic directed_jump_override();
    logic [63:0] loop[$];
    logic [63:0] quick[$];
    logic [63:0] reader[$];
    int edge_a;
    int edge_b;
    int first_index;

    quick = '{mov_k(0, 32'h0003_0002), exit_insn()};
    load_program(8, quick);
    set_cycle_limit(400);

    // A taken jump is in E every other cycle of the loop, so four abort
    // times cover both phases twice
    loop = '{mov_k(0, 1), jump_k(JA, 0, 0, -1)};
    load_program(0, loop);
    for (int delay = 0; delay < 4; delay++) begin
      first_index = result_edges.size();
      take_job($sformatf("aborted in a jump loop, delay %0d", delay), 0, 1, 64, 128, 1'b0, edge_a);
      take_job($sformatf("queued behind an aborted loop, delay %0d", delay), 8, 2, 64, 128, 1'b1, edge_b);
      expected[expected.size() - 2].aborted = 1'b1;
      repeat (12 + delay) step();
      abort_valid = 1'b1;
      abort_slot = 2'd1;
      step();
      abort_valid = 1'b0;
      wait_idle();
      if (result_edges.size() != first_index + 2) begin
        fail($sformatf("abort in a jump loop, delay %0d: %0d results", delay, result_edges.size() - first_index));
      end else if (result_edges[first_index + 1] - result_edges[first_index] != 2) begin
        fail($sformatf("abort in a jump loop, delay %0d: next job %0d cycles after the abort, expected 2", delay,
                       result_edges[first_index + 1] - result_edges[first_index]));
      end
    end

    // A loop of one jump that runs into a small cycle limit frees the core
    loop = '{jump_k(JA, 0, 0, -1)};
    load_program(0, loop);
    for (int limit = 2; limit < 6; limit++) begin
      set_cycle_limit(limit);
      first_index = result_edges.size();
      take_job($sformatf("jump loop cut by limit %0d", limit), 0, 1, 64, 128, 1'b0, edge_a);
      take_job($sformatf("queued behind the limit %0d", limit), 8, 2, 64, 128, 1'b1, edge_b);
      if (expected[expected.size() - 2].cause != 6'd8) begin
        fail($sformatf("model: the jump loop with limit %0d must trap with cause 8", limit));
      end
      wait_idle();
      if (result_edges.size() != first_index + 2) begin
        fail($sformatf("jump loop, limit %0d: %0d results", limit, result_edges.size() - first_index));
      end else begin
        if (result_edges[first_index] - edge_a != 3 + limit) begin
          fail($sformatf("jump loop, limit %0d: trap %0d edges after the take, expected %0d", limit,
                         result_edges[first_index] - edge_a, 3 + limit));
        end
        if (result_edges[first_index + 1] - result_edges[first_index] != 3) begin
          fail($sformatf("jump loop, limit %0d: next job %0d cycles after the trap, expected 3", limit,
                         result_edges[first_index + 1] - result_edges[first_index]));
        end
      end
    end

    // Stores of a killed loop are not seen by the next job
    loop = '{store_k(DW, 10, -8, -1), jump_k(JA, 0, 0, -2)};
    reader = '{load(DW, 0, 10, -8), exit_insn()};
    load_program(0, loop);
    load_program(16, reader);
    set_cycle_limit(400);
    for (int delay = 0; delay < 3; delay++) begin
      take_job($sformatf("storing loop aborted, delay %0d", delay), 0, 1, 64, 128, 1'b0, edge_a);
      take_job($sformatf("reader behind an aborted storing loop, delay %0d", delay), 16, 2, 64, 128, 1'b1, edge_b);
      expected[expected.size() - 2].aborted = 1'b1;
      repeat (12 + delay) step();
      abort_valid = 1'b1;
      abort_slot = 2'd1;
      step();
      abort_valid = 1'b0;
      wait_idle();
    end
    for (int limit = 4; limit < 7; limit++) begin
      set_cycle_limit(limit);
      take_job($sformatf("storing loop cut by limit %0d", limit), 0, 1, 64, 128, 1'b0, edge_a);
      take_job($sformatf("reader behind the limit %0d", limit), 16, 2, 64, 128, 1'b1, edge_b);
      wait_idle();
    end
    if (model.run(16, 2, 16'd64, 8'd128, 100).action != 2'd0) begin
      fail("model: the reader of an unstored word must return no match");
    end
    set_cycle_limit(1024);
  endtask

  // Stack accesses are naturally aligned, so none spans two words
  task automatic directed_stack_alignment();
    logic [63:0] fill[$];
    logic [63:0] p[$];
    logic [63:0] reader[$];
    int writes_before;

    fill = '{store_k(DW, 10, -16, -1), store_k(DW, 10, -8, -1), mov_k(0, 0), exit_insn()};

    p = '{mov_k(0, 1), store_k(DW, 10, -12, -1), exit_insn()};
`ifdef STACK_WRITE_PROBE
    writes_before = stack_writes;
`endif
    check_program("dw store at r10-12", p, 2'd3, 6'd6, 16'd0);
`ifdef STACK_WRITE_PROBE
    if (stack_writes != writes_before) begin
      fail($sformatf("dw store at r10-12: %0d stack writes", stack_writes - writes_before));
    end
`endif

    // A trapping store writes nothing. A job reads every stack byte that it
    // has not stored as zero, so only a job that starts in the trap's cycle
    // could see such a write. The reader is queued to start there, and ORs
    // all 64 stack words because a wrong write may go to any word.
    reader = '{};
    for (int k = 1; k <= 64; k += 2) begin
      reader.push_back(load(DW, 4, 10, -8 * k));
      reader.push_back(load(DW, 5, 10, -8 * (k + 1)));
      reader.push_back(alu64_x(OR, 6, 4));
      reader.push_back(alu64_x(OR, 6, 5));
    end
    check_value_after("stack behind a trapping dw store at r10-12", p, reader, 64'd0);
    p = '{mov_k(0, 1), store_k(W, 10, 0, -1), exit_insn()};
    check_value_after("stack behind a trapping store at the stack top", p, reader, 64'd0);

    p = '{mov_k(0, 1), load(DW, 4, 10, -12), exit_insn()};
    check_program("dw load at r10-12", p, 2'd3, 6'd5, 16'd0);

    p = '{store_k(W, 10, -12, 32'hAABB_CCDD), load(W, 6, 10, -12)};
    check_value_after("word store and load at r10-12", fill, p, 64'hAABB_CCDD);
    p = '{store_k(W, 10, -12, 32'hAABB_CCDD), load(DW, 6, 10, -16)};
    check_value_after("word store at r10-12, dw load at r10-16", fill, p, 64'hAABB_CCDD_0000_0000);
  endtask

  // Random programs

  int random_seed = 1;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Registers r0 and r4 to r9 are scratch; r1, r2, r3 keep their start values
  function automatic int scratch();
    int choice;
    choice = pick(0, 6);
    return choice == 0 ? 0 : choice + 3;
  endfunction

  function automatic int any_source();
    return pick(0, 10);
  endfunction

  function automatic void random_body(ref logic [63:0] words[$], input int length, input bit allow_traps);
    logic [7:0] sizes [4];
    int body_start;
    int stored_words;
    sizes = '{B, H, W, DW};

    // Some of the four stack words that the body may load are stored first,
    // and the others read as zero until the body stores them
    stored_words = pick(0, 4);
    for (int k = 1; k <= stored_words; k++) begin
      words.push_back(store_k(DW, 10, -8 * k, int'($urandom())));
    end
    body_start = words.size();

    while (words.size() < body_start + length) begin
      int kind;
      kind = pick(0, 20);
      case (kind)
        0, 1, 2: begin
          logic [7:0] ops [12];
          ops = '{ADD, SUB, OR, AND, LSH, RSH, XOR, MOV, ARSH, ADD, SUB, XOR};
          words.push_back(encode((pick(0, 1) ? ALU64 : ALU) | K | ops[pick(0, 11)], scratch(), 0, 0,
                                 pick(0, 3) == 0 ? int'($urandom()) : pick(-40, 70)));
        end
        3, 4, 5: begin
          logic [7:0] ops [10];
          ops = '{ADD, SUB, OR, AND, LSH, RSH, XOR, MOV, ARSH, SUB};
          words.push_back(encode((pick(0, 1) ? ALU64 : ALU) | X | ops[pick(0, 9)], scratch(), any_source(), 0, 0));
        end
        6: begin
          logic [7:0] ops [3];
          ops = '{MUL, DIV, MOD};
          words.push_back(encode((pick(0, 1) ? ALU64 : ALU) | (pick(0, 1) ? X : K) | ops[pick(0, 2)], scratch(),
                                 any_source(), pick(0, 1), pick(0, 4) == 0 ? 0 : int'($urandom())));
        end
        7: begin
          int widths [3];
          widths = '{16, 32, 64};
          words.push_back(encode(pick(0, 2) == 0 ? ALU64 | END : ALU | (pick(0, 1) ? X : K) | END, scratch(), 0, 0,
                                 widths[pick(0, 2)]));
        end
        8: begin
          int offsets [3];
          offsets = '{8, 16, 32};
          words.push_back(encode(ALU64 | X | MOV, scratch(), any_source(), offsets[pick(0, 2)], 0));
        end
        9: begin
          words.push_back(encode(LD | DW, scratch(), 0, 0, int'($urandom())));
          words.push_back(encode(8'h00, 0, 0, 0, int'($urandom())));
        end
        10, 11: begin
          logic [7:0] size;
          size = sizes[pick(0, 3)];
          words.push_back(encode(LDX | (pick(0, 3) == 0 && size != DW ? MEMSX : MEM) | size, scratch(), 1,
                                 pick(0, 7) == 0 ? pick(0, 130) : pick(0, 90), 0));
        end
        12: begin
          int shift;
          shift = pick(0, 3);
          words.push_back(encode(LDX | MEM | sizes[3 - shift], scratch(), 10,
                                 -8 * pick(1, 4) + (pick(0, 7) & ~((1 << shift) - 1)), 0));
        end
        13: begin
          int shift;
          shift = pick(0, 3);
          if (pick(0, 1)) begin
            words.push_back(store_x(sizes[3 - shift], 10, any_source(),
                                    -8 * pick(1, 4) + (pick(0, 7) & ~((1 << shift) - 1))));
          end else begin
            words.push_back(store_k(sizes[3 - shift], 10, -8 * pick(1, 4) + (pick(0, 7) & ~((1 << shift) - 1)),
                                    int'($urandom())));
          end
        end
        14: begin
          logic [7:0] packet_sizes [3];
          packet_sizes = '{B, H, W};
          if (pick(0, 1)) begin
            words.push_back(encode(LD | ABS | packet_sizes[pick(0, 2)], 0, 0, 0,
                                   pick(0, 7) == 0 ? pick(0, 130) : pick(0, 90)));
          end else begin
            words.push_back(encode(ALU64 | K | AND, 6, 0, 0, 63));
            words.push_back(encode(LD | IND | packet_sizes[pick(0, 2)], 0, 6, 0, pick(0, 70)));
          end
        end
        15, 16, 17: begin
          logic [7:0] ops [12];
          int remaining;
          ops = '{JEQ, JGT, JGE, JSET, JNE, JSGT, JSGE, JLT, JLE, JSLT, JSLE, JA};
          remaining = body_start + length - words.size() - 1;
          words.push_back(encode((pick(0, 2) == 0 ? JMP32 : JMP) | (pick(0, 1) ? X : K) | ops[pick(0, 10)],
                                 scratch(), any_source(), pick(0, remaining < 0 ? 0 : (remaining > 4 ? 4 : remaining)),
                                 pick(-3, 3)));
        end
        18: begin
          if (allow_traps && pick(0, 3) == 0) begin
            logic [63:0] faults [5];
            faults = '{encode(8'h0E, 0, 0, 0, 0), encode(JMP | CALL, 0, 0, 0, 1), store_k(W, 1, 0, 1),
                       encode(STX | ATOMIC | W, 10, 1, -8, 0), mov_k(10, 0)};
            words.push_back(faults[pick(0, 4)]);
          end else begin
            words.push_back(alu64_x(MOV, scratch(), pick(1, 3)));
          end
        end
        19: begin
          // Short counted loop on r9, whose body leaves r9 alone
          int inner;
          logic [7:0] ops [5];
          ops = '{ADD, SUB, XOR, LSH, OR};
          inner = pick(1, 3);
          words.push_back(mov_k(9, pick(1, 4)));
          for (int i = 0; i < inner; i++) begin
            int target;
            target = pick(0, 5);
            words.push_back(encode(ALU64 | (pick(0, 1) ? X : K) | ops[pick(0, 4)], target == 0 ? 0 : target + 3,
                                   pick(0, 8), 0, pick(-9, 9)));
          end
          words.push_back(alu64_k(SUB, 9, 1));
          words.push_back(jump_k(JNE, 9, 0, -(inner + 2)));
        end
        default: begin
          words.push_back(alu64_k(NEG, scratch(), 0));
        end
      endcase
    end
  endfunction

  // Fold every register into the mark, and pick the action from it
  function automatic void random_epilogue(ref logic [63:0] words[$]);
    for (int r = 1; r <= 9; r++) begin
      words.push_back(alu64_x(XOR, 0, r));
      words.push_back(alu64_k(MUL, 0, 32'h9E37_79B9));
    end
    words.push_back(alu64_x(MOV, 5, 0));
    words.push_back(alu64_k(RSH, 5, 32));
    words.push_back(alu64_x(XOR, 0, 5));
    words.push_back(alu64_x(MOV, 5, 0));
    words.push_back(alu64_k(RSH, 5, 16));
    words.push_back(alu64_x(XOR, 0, 5));
    words.push_back(alu64_k(LSH, 0, 16));
    words.push_back(alu64_x(MOV, 5, 0));
    words.push_back(alu64_k(RSH, 5, 16));
    words.push_back(alu64_k(AND, 5, 7));
    words.push_back(alu64_x(OR, 0, 5));
    words.push_back(exit_insn());
  endfunction

  task automatic load_random_programs(ref int starts[$]);
    logic [63:0] words[$];
    logic [63:0] header [16];

    while (words.size() < 200) begin
      starts.push_back(words.size());
      random_body(words, pick(4, 14), pick(0, 2) == 0);
      random_epilogue(words);
    end
    load_program(0, words);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 16; w++) begin
        header[w] = random_word();
      end
      load_header(s, header);
    end
  endtask

  // Jobs alone, each exit checked for its cycle count
  task automatic random_timing(int jobs);
    int starts[$];
    int timed;

    load_random_programs(starts);
    timed = 0;
    for (int j = 0; j < jobs; j++) begin
      job_result_t r;
      int pc;
      int slot;
      int length;
      int header_length;
      int take_edge;
      int result_edge;
      pc = starts[pick(0, starts.size() - 1)];
      slot = pick(0, 3);
      length = pick(0, 65535);
      header_length = pick(96, 128);
      r = model.run(pc, slot, 16'(length), 8'(header_length), cycle_limit);
      run_alone("timed", pc, slot, length, header_length, take_edge, result_edge);
      if (r.cause == 6'd0 || r.cause == 6'd9) begin
        timed++;
        if (result_edge - take_edge != 3 + r.cycles) begin
          fail($sformatf("job at word %0d: result %0d edges after the take, model cycles give %0d", pc,
                         result_edge - take_edge, 3 + r.cycles));
        end
      end
    end
    timed_jobs += timed;
  endtask

  task automatic random_batch(int batch, int jobs, bit with_aborts);
    int starts[$];
    int taken;
    int take_edge;

    load_random_programs(starts);

    // Jobs with random gaps, lanes and aborts
    taken = 0;
    while (taken < jobs) begin
      if (outstanding < 3 && pick(0, 2) != 0) begin
        int slot;
        bit abort_now;
        slot = pick(0, 3);
        abort_now = with_aborts && pick(0, 15) == 0;
        if (abort_now) begin
          abort_valid = 1'b1;
          abort_slot = 2'(pick(0, 3));
          foreach (expected[i]) begin
            if (expected[i].name == $sformatf("slot %0d", abort_slot)) begin
              expected[i].either = 1'b1;
            end
          end
        end
        take_job($sformatf("slot %0d", slot), starts[pick(0, starts.size() - 1)], slot, pick(0, 65535),
                 pick(0, 3) == 0 ? pick(0, 128) : pick(96, 128), pick(0, 1), take_edge);
        if (abort_now && abort_slot == 2'(slot)) begin
          expected[expected.size() - 1].either = 1'b1;
        end
        abort_valid = 1'b0;
        taken++;
      end else begin
        step();
      end
    end
    wait_idle();
    $display("batch %0d: %0d programs, %0d checks so far", batch, starts.size(), checks);
  endtask

  // Run

  initial begin
    int seed_argument;
    if ($value$plusargs("seed=%d", seed_argument)) begin
      random_seed = seed_argument;
    end
    void'($urandom(random_seed));
    rst_n = 1'b0;
    idle_inputs();
    reset_partition();

    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 8; b++) begin
        header_pattern[w][8 * b +: 8] = 8'(8'h10 + 8 * w + b);
      end
    end
    load_header(0, header_pattern);

    directed_alu();
    $display("after ALU tests: %0d checks, %0d errors", checks, errors);
    directed_jumps();
    directed_memory();
    directed_traps();
    $display("after jump, memory and trap tests: %0d checks, %0d errors", checks, errors);
    directed_program_end();
    directed_header_length();
    directed_timing();
    directed_job_switch();
    directed_cycle_limit();
    $display("after timing, switch and limit tests: %0d checks, %0d errors", checks, errors);
    directed_abort();
    directed_reset();
    $display("after abort and reset tests: %0d checks, %0d errors", checks, errors);
    directed_stack_flags();
    directed_jump_override();
    directed_stack_alignment();
    $display("after stack flag, jump override and alignment tests: %0d checks, %0d errors", checks, errors);

    random_phase = 1'b1;
    for (int batch = 0; batch < 40; batch++) begin
      random_batch(batch, 40, batch >= 20);
    end
    $display("after random programs: %0d checks, %0d errors", checks, errors);
    for (int batch = 0; batch < 10; batch++) begin
      random_timing(20);
    end
    $display("after timed random jobs: %0d exits timed, %0d errors", timed_jobs, errors);
    $display("results: %0d aborted, by cause 0..9: %p, %0d long jobs cut by the limit", aborted_count, cause_count,
             limit_accepted);

    if (errors == 0 && checks > 0) begin
      $display("%0d results checked in %0d cycles", checks, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d results", errors, checks);
    end
    $finish;
  end

endmodule
