// Rule sets of the directed tests.
package cpfc_directed_rules;
  import cpfc_asm::*;
  import cpfc_model::*;
  import cpfc_stimulus::*;

  // Traps: header byte 0 picks the cause and byte 1 the variant
  localparam int TRAP_VARIANTS[10] = '{0, 22, 2, 6, 2, 9, 5, 3, 1, 3};
  localparam int TRAP_CYCLE_LIMIT = 200;
  localparam logic [7:0] SOURCE_BIT_JUMPS[6] = '{CLASS_JMP | SOURCE_REG | JMP_EXIT, CLASS_JMP | SOURCE_REG | JMP_JA,
                                                 CLASS_JMP | SOURCE_REG | JMP_CALL, CLASS_JMP32 | SOURCE_REG | JMP_JA,
                                                 CLASS_JMP32 | SOURCE_REG | JMP_CALL,
                                                 CLASS_JMP32 | SOURCE_REG | JMP_EXIT};

  function automatic rule_set trap_rules();
    rule_set rules;
    program_builder code;
    rules = new("traps");
    code = new();

    code.emit(load(1, 4, 1, 0));
    code.emit(load(1, 5, 1, 1));
    code.emit(mov64_imm(0, 0));
    for (int cause = 1; cause <= 9; cause++) begin
      code.jump(jmp_imm(JMP_JEQ, 4, cause, 0), $sformatf("cause_%0d", cause));
    end
    code.emit(exit_insn());

    for (int cause = 1; cause <= 9; cause++) begin
      code.label($sformatf("cause_%0d", cause));
      for (int variant = 0; variant < TRAP_VARIANTS[cause]; variant++) begin
        code.jump(jmp_imm(JMP_JEQ, 5, variant, 0), $sformatf("cause_%0d_%0d", cause, variant));
      end
      code.emit(exit_insn());
    end

    // Cause 1, undefined instructions
    code.label("cause_1_0");
    code.emit(encode(CLASS_ALU64 | 8'he0, 4, 0, 0, 0));
    code.label("cause_1_1");
    code.emit(mov64_imm(10, 5));
    code.label("cause_1_2");
    code.emit(alu64_reg(ALU_ADD, 4, 11));
    code.label("cause_1_3");
    code.emit(alu64_imm(ALU_ADD, 12, 1));
    code.label("cause_1_4");
    code.emit(alu64_imm(ALU_DIV, 4, 3, 2));
    code.label("cause_1_5");
    code.emit(alu64_reg(ALU_MOV, 4, 5, 4));
    code.label("cause_1_6");
    code.emit(alu32_reg(ALU_MOV, 4, 5, 32));
    code.label("cause_1_7");
    code.emit(to_big_endian(4, 24));
    code.label("cause_1_8");
    code.emit(encode(CLASS_JMP32 | JMP_CALL, 0, 0, 0, 1));
    code.label("cause_1_9");
    code.emit(encode(CLASS_JMP32 | JMP_EXIT, 0, 0, 0, 0));
    code.label("cause_1_10");
    code.emit(encode(CLASS_LD | MODE_ABS | SIZE_DW, 0, 0, 0, 4));
    code.label("cause_1_11");
    code.emit(encode(CLASS_JMP | 8'hf0, 4, 0, 1, 0));
    code.label("cause_1_12");
    code.emit(load(4, 10, 1, 0));
    code.label("cause_1_13");
    code.emit(encode(CLASS_LDX | MODE_MEMSX | SIZE_DW, 4, 1, 0, 0));
    code.label("cause_1_14");
    code.emit(jmp_reg(JMP_JEQ, 4, 13, 1));
    code.label("cause_1_15");
    code.emit(alu64_imm(ALU_MOD, 4, 3, 5));

    // JA, CALL and EXIT with the register source bit, right behind a load of R0
    foreach (SOURCE_BIT_JUMPS[i]) begin
      code.label($sformatf("cause_1_%0d", 16 + i));
      code.emit(load(8, 0, 1, 8));
      code.emit(encode(SOURCE_BIT_JUMPS[i], 0, 0, 1, 0));
    end

    // Cause 2, helper and local calls
    code.label("cause_2_0");
    code.emit(call_helper(1));
    code.label("cause_2_1");
    code.emit(encode(CLASS_JMP | JMP_CALL, 0, 1, 0, 3));

    // Cause 3, map loads
    for (int variant = 0; variant < 6; variant++) begin
      code.label($sformatf("cause_3_%0d", variant));
      code.load_imm64(4, 64'h1234_5678_9ABC_DEF0, variant + 1);
    end

    // Cause 4, atomics
    code.label("cause_4_0");
    code.emit(store_imm(8, 10, -8, 0));
    code.emit(atomic_add(8, 10, 4, -8));
    code.label("cause_4_1");
    code.emit(store_imm(4, 10, -8, 0));
    code.emit(atomic_add(4, 10, 4, -8));

    // Cause 5, loads outside the windows
    code.label("cause_5_0");
    code.emit(load(4, 4, 1, 62));
    code.label("cause_5_1");
    code.emit(load(1, 4, 1, -1));
    code.label("cause_5_2");
    code.emit(store_imm(8, 10, -8, 7));
    code.emit(load(4, 4, 10, -6));
    code.label("cause_5_3");
    code.emit(load_abs(4, 62));
    code.label("cause_5_4");
    code.emit(load_ind(1, 3, 0));
    code.label("cause_5_5");
    code.emit(mov64_imm(6, -1));
    code.emit(load_ind(2, 6, 0));
    code.label("cause_5_6");
    code.emit(load(8, 4, 10, 0));
    code.label("cause_5_7");
    code.emit(mov64_imm(6, 0));
    code.emit(load(4, 4, 6, 0));
    code.label("cause_5_8");
    code.emit(load(8, 4, 10, -520));

    // Cause 6, stores outside the stack or misaligned
    code.label("cause_6_0");
    code.emit(store_reg(4, 1, 4, 0));
    code.label("cause_6_1");
    code.emit(store_imm(4, 10, -6, 1));
    code.label("cause_6_2");
    code.emit(store_reg(8, 10, 4, 0));
    code.label("cause_6_3");
    code.emit(store_reg(8, 10, 4, -520));
    code.label("cause_6_4");
    code.emit(mov64_imm(6, 0));
    code.emit(store_imm(1, 6, 0, 1));

    // Cause 7, jumps out of the program
    code.label("cause_7_0");
    code.emit(jump_always(-1000));
    code.label("cause_7_1");
    code.emit(jmp_reg(JMP_JEQ, 4, 4, 300));
    code.label("cause_7_2");
    code.emit(encode(CLASS_JMP32 | JMP_JA, 0, 0, 0, -5000));

    // Cause 8, a loop that never ends
    code.label("cause_8_0");
    code.emit(jump_always(-1));

    // Cause 9, exit codes above 3 keep their mark
    code.label("cause_9_0");
    code.emit(mov64_imm(0, 32'h00AB_0004));
    code.emit(exit_insn());
    code.label("cause_9_1");
    code.emit(mov64_imm(0, 32'h1234_FFFF));
    code.emit(exit_insn());
    code.label("cause_9_2");
    code.load_imm64(0, 64'h0000_0001_5A5A_0100);
    code.emit(exit_insn());

    rules.add_rule(code);
    rules.cycle_limit = TRAP_CYCLE_LIMIT;
    rules.default_action = 2'd2;
    return rules;
  endfunction

  // Latency: straight-line rules and rules with taken and not-taken jumps
  class latency_case;
    string name;
    int origin;
    int instructions;
    int taken_jumps;
  endclass

  function automatic rule_set latency_rules(ref latency_case cases[$]);
    rule_set rules;
    rules = new("latency");
    for (int variant = 0; variant < 12; variant++) begin
      program_builder code;
      latency_case entry;
      code = new();
      entry = new();
      case (variant)
        0: begin
          entry.name = "exit only";
          code.emit(exit_insn());
          entry.instructions = 1;
        end
        1, 2, 3: begin
          int count;
          count = variant == 1 ? 2 : variant == 2 ? 5 : 12;
          entry.name = $sformatf("%0d straight", count);
          code.emit(mov64_imm(0, 1));
          for (int i = 0; i < count - 2; i++) begin
            code.emit(alu64_imm(ALU_ADD, 4 + i % 5, i));
          end
          code.emit(exit_insn());
          entry.instructions = count;
        end
        4: begin
          entry.name = "JA taken";
          code.emit(mov64_imm(0, 1));
          code.jump_to("skip");
          code.emit(mov64_imm(0, 2));
          code.label("skip");
          code.emit(exit_insn());
          entry.instructions = 3;
          entry.taken_jumps = 1;
        end
        5: begin
          entry.name = "JEQ taken";
          code.emit(mov64_imm(0, 1));
          code.jump(jmp_imm(JMP_JEQ, 0, 1, 0), "skip");
          code.emit(mov64_imm(0, 2));
          code.label("skip");
          code.emit(exit_insn());
          entry.instructions = 3;
          entry.taken_jumps = 1;
        end
        6: begin
          entry.name = "JEQ not taken";
          code.emit(mov64_imm(0, 1));
          code.jump(jmp_imm(JMP_JEQ, 0, 2, 0), "skip");
          code.emit(mov64_imm(0, 2));
          code.label("skip");
          code.emit(exit_insn());
          entry.instructions = 4;
        end
        7: begin
          entry.name = "two taken, one not";
          code.emit(mov64_imm(0, 3));
          code.jump(jmp32_imm(JMP_JNE, 0, 0, 0), "first");
          code.emit(mov64_imm(0, 2));
          code.label("first");
          code.jump(jmp_imm(JMP_JGT, 0, 5, 0), "second");
          code.jump(jmp_imm(JMP_JSGE, 0, 3, 0), "second");
          code.emit(mov64_imm(0, 2));
          code.label("second");
          code.emit(exit_insn());
          entry.instructions = 5;
          entry.taken_jumps = 2;
        end

        // Loads whose result the next instruction does not read cost nothing
        8: begin
          entry.name = "load, load again";
          code.emit(load(8, 4, 1, 0));
          code.emit(load(8, 4, 1, 8));
          code.emit(mov64_imm(0, 1));
          code.emit(exit_insn());
          entry.instructions = 4;
        end
        9: begin
          entry.name = "LD_ABS, ALU immediate";
          code.emit(load_abs(1, 0));
          code.emit(alu64_imm(ALU_ADD, 4, 1));
          code.emit(mov64_imm(0, 1));
          code.emit(exit_insn());
          entry.instructions = 4;
        end
        10: begin
          entry.name = "LD_ABS, JEQ immediate";
          code.emit(load_abs(1, 0));
          code.jump(jmp_imm(JMP_JEQ, 4, 99, 0), "skip");
          code.emit(mov64_imm(0, 1));
          code.label("skip");
          code.emit(exit_insn());
          entry.instructions = 4;
        end
        default: begin
          entry.name = "LD_ABS, store";
          code.emit(load_abs(1, 0));
          code.emit(store_imm(8, 10, -8, 5));
          code.emit(mov64_imm(0, 1));
          code.emit(exit_insn());
          entry.instructions = 4;
        end
      endcase
      entry.origin = rules.next_free;
      rules.add_rule(code);
      cases.push_back(entry);
    end
    return rules;
  endfunction

  // Malformed headers: the mark shows hlen and the last byte, and rule 1 loads
  // the first byte past the window
  function automatic rule_set window_check_rules();
    rule_set rules;
    program_builder first;
    program_builder second;
    rules = new("malformed_headers");
    first = new();
    first.jump(jmp_imm(JMP_JEQ, 3, 0, 0), "empty");
    first.emit(mov64_reg(6, 1));
    first.emit(alu64_reg(ALU_ADD, 6, 3));
    first.emit(load(1, 4, 6, -1));
    first.emit(load(1, 5, 1, 0));
    first.emit(mov64_reg(0, 4));
    first.emit(alu64_imm(ALU_LSH, 0, 8));
    first.emit(alu64_reg(ALU_OR, 0, 3));
    first.emit(alu64_imm(ALU_LSH, 0, 16));
    first.emit(alu64_imm(ALU_AND, 5, 1));
    first.emit(alu64_reg(ALU_OR, 0, 5));
    first.emit(exit_insn());
    first.label("empty");
    first.emit(mov64_reg(0, 2));
    first.emit(alu64_imm(ALU_AND, 0, 16'hFF));
    first.emit(alu64_imm(ALU_LSH, 0, 16));
    first.emit(alu64_imm(ALU_OR, 0, 3));
    first.emit(exit_insn());
    rules.add_rule(first);

    second = new();
    second.emit(mov64_reg(6, 1));
    second.emit(alu64_reg(ALU_ADD, 6, 3));
    second.emit(load(1, 0, 6, 0));
    second.emit(exit_insn());
    rules.add_rule(second);
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // Slot reuse: rule 0 decides odd headers at once, rules 1 to 7 run long loops
  // and then read the last header word.
  function automatic rule_set slot_reuse_rules();
    rule_set rules;
    program_builder early;
    rules = new("slot_reuse");
    early = new();
    early.emit(load(1, 4, 1, 0));
    early.emit(mov64_imm(0, 32'h0000_0000));
    early.jump(jmp_imm(JMP_JSET, 4, 1, 0), "decide");
    early.emit(exit_insn());
    early.label("decide");
    early.emit(mov64_imm(0, 32'h00EA_0002));
    early.emit(exit_insn());
    rules.add_rule(early);
    for (int rule = 1; rule < 8; rule++) begin
      program_builder late;
      late = new();
      late.emit(mov64_imm(8, 20 + 6 * rule));
      late.label("loop");
      late.emit(alu64_imm(ALU_ADD, 7, 3));
      late.emit(alu64_imm(ALU_SUB, 8, 1));
      late.jump(jmp_imm(JMP_JNE, 8, 0, 0), "loop");
      late.emit(mov64_reg(6, 1));
      late.emit(alu64_reg(ALU_ADD, 6, 3));
      late.emit(load(8, 4, 6, -8));
      late.emit(load(1, 5, 1, 1));
      late.emit(alu64_imm(ALU_AND, 5, 7));
      late.emit(mov64_reg(0, 4));
      late.emit(alu64_imm(ALU_AND, 0, 32'h7FFF_0000));
      late.jump(jmp_imm(JMP_JEQ, 5, rule, 0), "decide");
      late.emit(mov64_imm(0, 0));
      late.emit(exit_insn());
      late.label("decide");
      late.emit(alu64_imm(ALU_OR, 0, 2));
      late.emit(exit_insn());
      rules.add_rule(late);
    end
    rules.default_action = 2'd3;
    return rules;
  endfunction

  // Header gaps: rules that start by reading the last words of the header
  function automatic rule_set header_gap_rules();
    rule_set rules;
    program_builder last_words;
    program_builder last_bytes;
    rules = new("header_gaps");
    last_words = new();
    last_words.emit(load(8, 4, 1, 120));
    last_words.emit(load(8, 5, 1, 112));
    last_words.emit(load(1, 6, 1, 0));
    last_words.emit(alu64_reg(ALU_XOR, 4, 5));
    last_words.emit(mov64_reg(0, 4));
    last_words.emit(alu64_imm(ALU_RSH, 4, 32));
    last_words.emit(alu64_reg(ALU_XOR, 0, 4));
    last_words.emit(alu64_imm(ALU_LSH, 0, 16));
    last_words.jump(jmp_imm(JMP_JSET, 6, 1, 0), "no_match");
    last_words.emit(alu64_imm(ALU_OR, 0, 1));
    last_words.emit(exit_insn());
    last_words.label("no_match");
    last_words.emit(mov64_imm(0, 0));
    last_words.emit(exit_insn());
    rules.add_rule(last_words);

    last_bytes = new();
    last_bytes.emit(load_ind(4, 3, -4));
    last_bytes.emit(alu64_imm(ALU_LSH, 0, 16));
    last_bytes.emit(alu64_imm(ALU_OR, 0, 2));
    last_bytes.emit(exit_insn());
    rules.add_rule(last_bytes);
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // Short header window: a load at offset 34, by LDX and by LD_ABS
  function automatic rule_set offset_34_rules();
    rule_set rules;
    program_builder by_register;
    program_builder by_absolute;
    rules = new("short_header_window");
    by_register = new();
    by_register.emit(load(2, 4, 1, 34));
    by_register.emit(mov64_reg(0, 4));
    by_register.emit(alu64_imm(ALU_LSH, 0, 16));
    by_register.emit(alu64_imm(ALU_OR, 0, 1));
    by_register.emit(exit_insn());
    rules.add_rule(by_register);
    by_absolute = new();
    by_absolute.emit(load_abs(2, 34));
    by_absolute.emit(alu64_imm(ALU_LSH, 0, 16));
    by_absolute.emit(alu64_imm(ALU_OR, 0, 2));
    by_absolute.emit(exit_insn());
    rules.add_rule(by_absolute);
    return rules;
  endfunction

  // Stack partial stores: narrow stores followed by wider loads of the same word
  function automatic rule_set stack_rules();
    rule_set rules;
    program_builder adjacent;
    program_builder spaced;
    rules = new("stack_partial_store");

    adjacent = new();
    adjacent.emit(load(8, 6, 1, 0));
    adjacent.emit(load(8, 7, 1, 8));
    adjacent.emit(store_reg(8, 10, 6, -8));
    adjacent.emit(store_reg(4, 10, 7, -4));
    adjacent.emit(load(4, 4, 10, -8));
    adjacent.emit(load(4, 5, 10, -4));
    adjacent.emit(store_reg(8, 10, 7, -16));
    adjacent.emit(store_reg(1, 10, 6, -13));
    adjacent.emit(load(8, 8, 10, -16));
    adjacent.emit(store_imm(8, 10, -24, 32'h1357_9BDF));
    adjacent.emit(store_imm(2, 10, -22, 32'h0000_A5C3));
    adjacent.emit(load_signed(4, 9, 10, -24));
    adjacent.emit(mov64_reg(0, 4));
    adjacent.emit(alu64_imm(ALU_LSH, 0, 7));
    adjacent.emit(alu64_reg(ALU_XOR, 0, 5));
    adjacent.emit(alu64_imm(ALU_LSH, 0, 5));
    adjacent.emit(alu64_reg(ALU_XOR, 0, 8));
    adjacent.emit(alu64_reg(ALU_XOR, 0, 9));
    adjacent.emit(mov64_reg(4, 0));
    adjacent.emit(alu64_imm(ALU_RSH, 4, 32));
    adjacent.emit(alu64_reg(ALU_XOR, 0, 4));
    adjacent.emit(mov64_reg(4, 0));
    adjacent.emit(alu64_imm(ALU_RSH, 4, 16));
    adjacent.emit(alu64_reg(ALU_XOR, 0, 4));
    adjacent.emit(alu64_imm(ALU_LSH, 0, 16));
    adjacent.emit(load(1, 5, 1, 2));
    adjacent.jump(jmp_imm(JMP_JSET, 5, 1, 0), "no_match");
    adjacent.emit(alu32_imm(ALU_OR, 0, 1));
    adjacent.emit(exit_insn());
    adjacent.label("no_match");
    adjacent.emit(mov64_imm(0, 0));
    adjacent.emit(exit_insn());
    rules.add_rule(adjacent);

    spaced = new();
    spaced.emit(load(8, 6, 1, 16));
    spaced.emit(store_reg(8, 10, 6, -32));
    spaced.emit(store_reg(4, 10, 2, -28));
    spaced.emit(mov64_imm(5, 3));
    spaced.emit(load(8, 4, 10, -32));
    spaced.emit(store_reg(1, 10, 3, -31));
    spaced.emit(alu64_imm(ALU_ADD, 5, 1));
    spaced.emit(alu64_imm(ALU_ADD, 5, 1));
    spaced.emit(load_signed(2, 7, 10, -32));
    spaced.emit(alu64_reg(ALU_XOR, 4, 7));
    spaced.emit(mov64_reg(0, 4));
    spaced.emit(alu64_imm(ALU_RSH, 4, 32));
    spaced.emit(alu64_reg(ALU_XOR, 0, 4));
    spaced.emit(alu32_imm(ALU_AND, 0, 32'hFFFF_0000));
    spaced.emit(alu64_imm(ALU_OR, 0, 2));
    spaced.emit(exit_insn());
    rules.add_rule(spaced);
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // A rule of ten chained 64-bit divides, and a short one
  function automatic rule_set divide_rules();
    rule_set rules;
    program_builder long_divide;
    program_builder quick;
    rules = new("divide");
    long_divide = new();
    long_divide.load_imm64(4, 64'hFEDC_BA98_7654_3210);
    long_divide.emit(mov64_reg(5, 2));
    long_divide.emit(alu64_imm(ALU_ADD, 5, 3));
    for (int i = 0; i < 10; i++) begin
      long_divide.emit(alu64_reg(i % 3 == 2 ? ALU_MOD : ALU_DIV, 4, 5, i % 2));
      long_divide.emit(alu64_imm(ALU_MUL, 4, 977));
    end
    long_divide.emit(mov64_reg(0, 4));
    long_divide.emit(alu64_imm(ALU_LSH, 0, 16));
    long_divide.emit(alu64_imm(ALU_OR, 0, 2));
    long_divide.emit(exit_insn());
    rules.add_rule(long_divide);
    quick = new();
    quick.emit(load(2, 0, 1, 4));
    quick.emit(alu64_imm(ALU_LSH, 0, 16));
    quick.emit(alu64_imm(ALU_OR, 0, 1));
    quick.emit(exit_insn());
    rules.add_rule(quick);
    return rules;
  endfunction

  // Program counter range: a fall-through past word 255 and jumps out of the program
  function automatic rule_set pc_range_rules();
    rule_set rules;
    program_builder at_end;
    program_builder jumps;
    rules = new("pc_range");

    jumps = new();
    jumps.emit(mov64_imm(0, 0));
    jumps.emit(load(1, 4, 1, 0));
    jumps.jump(jmp_imm(JMP_JEQ, 4, 2, 0), "below");
    jumps.jump(jmp_imm(JMP_JEQ, 4, 3, 0), "above");
    jumps.emit(exit_insn());
    jumps.label("below");
    jumps.emit(jump_always(-100));
    jumps.label("above");
    jumps.emit(jmp_imm(JMP_JNE, 4, 0, 300));
    void'(rules.place(jumps, 0));

    at_end = new();
    at_end.emit(mov64_imm(0, 0));
    at_end.emit(load(1, 4, 1, 0));
    at_end.jump(jmp_imm(JMP_JEQ, 4, 1, 0), "run_out");
    at_end.emit(exit_insn());
    at_end.label("run_out");
    for (int i = 0; i < 11; i++) begin
      at_end.emit(alu64_imm(ALU_ADD, 5, i));
    end
    at_end.emit(jmp_imm(JMP_JEQ, 4, 99, -10));
    void'(rules.place(at_end, 256 - at_end.words.size()));

    rules.rule_pc.push_back(256 - at_end.words.size());
    rules.rule_pc.push_back(0);
    return rules;
  endfunction

  function automatic rule_set wide_load_at_end_rules();
    rule_set rules;
    program_builder code;
    rules = new("pc_range_ld_imm64");
    code = new();
    code.emit(mov64_imm(0, 0));
    code.emit(load(1, 4, 1, 0));
    code.jump(jmp_imm(JMP_JEQ, 4, 4, 0), "run_out");
    code.emit(exit_insn());
    code.label("run_out");
    code.emit(mov64_imm(5, 1));
    code.emit(encode(CLASS_LD | MODE_IMM | SIZE_DW, 6, 0, 0, 32'h0BAD_0BAD));
    void'(rules.place(code, 256 - code.words.size()));
    rules.rule_pc.push_back(256 - code.words.size());
    return rules;
  endfunction

  // A rule written through AXI4-Lite with uneven handshakes
  function automatic program_builder phase_check_rule();
    program_builder code;
    code = new();
    code.emit(load(4, 4, 1, 8));
    code.load_imm64(5, 64'h0F1E_2D3C_4B5A_6978);
    code.emit(alu64_reg(ALU_XOR, 4, 5));
    code.emit(alu64_reg(ALU_ADD, 4, 2));
    code.emit(byte_swap(4, 32));
    code.emit(mov64_reg(0, 4));
    code.emit(alu64_imm(ALU_LSH, 0, 16));
    code.emit(alu64_imm(ALU_OR, 0, 3));
    code.emit(exit_insn());
    return code;
  endfunction

  // Compare boundaries and operand hazards. Every condition is taken with an
  // operand forwarded from the instruction just before it, and its complement
  // is then tested on a copy that no hazard touches, so a wrong compare or a
  // missed forward or stall ends in a to-host result with the check's mark.
  localparam int COMPARE_RULE_COPIES = 24;

  function automatic rule_set compare_rules();
    logic [7:0] primary[5] = '{JMP_JEQ, JMP_JGT, JMP_JGE, JMP_JSGT, JMP_JSGE};
    logic [7:0] complement[5] = '{JMP_JNE, JMP_JLE, JMP_JLT, JMP_JSLE, JMP_JSLT};
    rule_set rules;
    program_builder code;
    int check;
    rules = new("compare_boundaries");
    code = new();

    // Operands a and b = a + d - 1, with loads used at once
    code.emit(load(8, 4, 1, 0));
    code.emit(mov64_reg(5, 4));
    code.emit(load(1, 6, 1, 16));
    code.emit(alu64_reg(ALU_ADD, 5, 6));
    code.emit(alu64_imm(ALU_ADD, 5, -1));

    // The same b with no hazard
    code.emit(load(8, 7, 1, 0));
    code.emit(load(1, 8, 1, 16));
    code.emit(mov64_imm(9, -1));
    code.emit(alu64_imm(ALU_ADD, 8, -1));
    code.emit(alu64_reg(ALU_ADD, 8, 7));
    code.jump(jmp_reg(JMP_JNE, 5, 8, 0), "bad_operand");

    // Condition pairs, 64 and 32 bits
    check = 0;
    for (int narrow = 0; narrow < 2; narrow++) begin
      for (int i = 0; i < 5; i++) begin
        string taken;
        string passed;
        taken = $sformatf("taken_%0d", check);
        passed = $sformatf("passed_%0d", check);
        code.emit(alu64_reg(ALU_XOR, 5, 9));
        code.emit(alu64_reg(ALU_XOR, 5, 9));
        code.jump(narrow ? jmp32_reg(primary[i], 4, 5, 0) : jmp_reg(primary[i], 4, 5, 0), taken);
        code.jump(narrow ? jmp32_reg(complement[i], 4, 8, 0) : jmp_reg(complement[i], 4, 8, 0), passed);
        code.jump_to($sformatf("bad_%0d", check));
        code.label(taken);
        code.jump(narrow ? jmp32_reg(complement[i], 4, 8, 0) : jmp_reg(complement[i], 4, 8, 0),
                  $sformatf("bad_%0d", check));
        code.label(passed);
        check++;
      end
    end

    // No match, with R0 loaded right before the exit
    code.emit(mov64_imm(0, 32'h0000_0103));
    code.emit(load(1, 0, 1, 17));
    code.emit(exit_insn());

    code.label("bad_operand");
    code.emit(mov64_imm(0, 32'h00E0_0003));
    code.emit(exit_insn());
    for (int i = 0; i < check; i++) begin
      code.label($sformatf("bad_%0d", i));
      code.emit(mov64_imm(0, ((32'hE1 + i) << 16) | 3));
      code.emit(exit_insn());
    end

    void'(rules.place(code, 0));
    for (int rule = 0; rule < COMPARE_RULE_COPIES; rule++) begin
      rules.rule_pc.push_back(0);
    end
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // Deep queues: rules long enough that every core holds a running job and two
  // queued ones. Each rule checks R2 and R3 against the copies that the header
  // carries in bytes 8 to 10, writes R2 and reads it back, and decides the
  // header when byte 6 names it. The rules share one body, entered with the
  // rule index in R9.
  localparam int QUEUE_RULES = 24;

  function automatic rule_set queue_rules();
    rule_set rules;
    program_builder code;
    rules = new("deep_queues");
    code = new();
    for (int rule = 0; rule < QUEUE_RULES; rule++) begin
      code.label($sformatf("rule_%0d", rule));
      code.emit(mov64_imm(9, rule));
      code.jump_to("body");
    end

    code.label("body");
    code.emit(load(2, 4, 1, 8));
    code.jump(jmp_reg(JMP_JNE, 4, 2, 0), "bad_length");
    code.emit(load(1, 5, 1, 10));
    code.jump(jmp_reg(JMP_JNE, 5, 3, 0), "bad_header_length");

    // R2 written, then read after a loop of 3 to 6 turns
    code.emit(mov64_reg(2, 4));
    code.emit(alu64_imm(ALU_ADD, 2, 7));
    code.emit(mov64_reg(6, 9));
    code.emit(alu64_imm(ALU_AND, 6, 3));
    code.emit(alu64_imm(ALU_ADD, 6, 3));
    code.label("loop");
    code.emit(alu64_reg(ALU_ADD, 7, 9));
    code.emit(alu64_imm(ALU_SUB, 6, 1));
    code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
    code.emit(alu64_imm(ALU_SUB, 2, 7));
    code.jump(jmp_reg(JMP_JNE, 2, 4, 0), "bad_register");

    // Decision by header byte 6
    code.emit(load(1, 5, 1, 6));
    code.emit(alu64_imm(ALU_AND, 5, 31));
    code.jump(jmp_reg(JMP_JNE, 5, 9, 0), "no_match");
    code.emit(mov64_reg(0, 9));
    code.emit(alu64_imm(ALU_LSH, 0, 16));
    code.emit(alu64_imm(ALU_OR, 0, 2));
    code.emit(exit_insn());
    code.label("no_match");
    code.emit(mov64_imm(0, 0));
    code.emit(exit_insn());

    code.label("bad_length");
    code.emit(mov64_imm(0, 32'h00D1_0003));
    code.emit(exit_insn());
    code.label("bad_header_length");
    code.emit(mov64_imm(0, 32'h00D2_0003));
    code.emit(exit_insn());
    code.label("bad_register");
    code.emit(mov64_imm(0, 32'h00D3_0003));
    code.emit(exit_insn());

    void'(rules.place(code, 0));
    for (int rule = 0; rule < QUEUE_RULES; rule++) begin
      rules.rule_pc.push_back(code.labels[$sformatf("rule_%0d", rule)]);
    end
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // Abort release: rule 0 passes at once and rule 1 never ends, so only the
  // slot abort frees the core and the slot.
  function automatic rule_set abort_release_rules();
    rule_set rules;
    program_builder decide;
    program_builder endless;
    rules = new("abort_release");
    decide = new();
    decide.emit(mov64_imm(0, 32'h00A5_0001));
    decide.emit(exit_insn());
    rules.add_rule(decide);
    endless = new();
    endless.emit(alu64_imm(ALU_ADD, 4, 1));
    endless.emit(jump_always(-2));
    rules.add_rule(endless);
    rules.cycle_limit = 65535;
    return rules;
  endfunction

  // Twenty 64-bit divides: 65 instructions take at most 3 x 65 + 20 x 64 =
  // 1,475 cycles and at least 1,280, so a limit of 1,500 never cuts the rule
  // and the reset value 1,024 always would.
  localparam int DIVIDE_LOOP_LIMIT = 1500;

  function automatic rule_set divide_loop_rules(int cycle_limit);
    rule_set rules;
    program_builder code;
    rules = new($sformatf("divide_loop_%0d", cycle_limit));
    code = new();
    code.emit(mov64_imm(6, 20));
    code.emit(mov64_reg(7, 2));
    code.emit(alu64_imm(ALU_ADD, 7, 3));
    code.label("loop");
    code.emit(alu64_reg(ALU_DIV, 7, 6));
    code.emit(alu64_imm(ALU_SUB, 6, 1));
    code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
    code.emit(mov64_imm(0, 32'h0042_0002));
    code.emit(exit_insn());
    rules.add_rule(code);
    rules.cycle_limit = cycle_limit;
    return rules;
  endfunction

  // Abort meeting a taken jump: rule 0 drops with header byte 3 as its mark
  // after a delay of 0 to 3 cycles set by byte 0, so that the abort reaches
  // the loops of rules 1 to 9 in both phases of their JA -1.
  localparam int ABORT_LOOP_RULES = 9;

  function automatic rule_set abort_jump_rules();
    rule_set rules;
    program_builder decide;
    rules = new("abort_meets_jump");
    decide = new();
    decide.emit(load(1, 4, 1, 0));
    decide.emit(load(1, 5, 1, 3));
    decide.jump(jmp_imm(JMP_JSET, 4, 1, 0), "skip_two");
    decide.emit(alu64_imm(ALU_ADD, 6, 1));
    decide.emit(alu64_imm(ALU_ADD, 6, 1));
    decide.label("skip_two");
    decide.jump(jmp_imm(JMP_JSET, 4, 2, 0), "skip_three");
    decide.emit(alu64_imm(ALU_ADD, 6, 1));
    decide.emit(alu64_imm(ALU_ADD, 6, 1));
    decide.emit(alu64_imm(ALU_ADD, 6, 1));
    decide.label("skip_three");
    decide.emit(mov64_reg(0, 5));
    decide.emit(alu64_imm(ALU_LSH, 0, 16));
    decide.emit(alu64_imm(ALU_OR, 0, 2));
    decide.emit(exit_insn());
    rules.add_rule(decide);
    for (int rule = 1; rule <= ABORT_LOOP_RULES; rule++) begin
      program_builder endless;
      endless = new();
      endless.emit(jump_always(-1));
      rules.add_rule(endless);
    end
    rules.cycle_limit = 4000;
    return rules;
  endfunction

  // Cycle limit in a jump loop: rule k exits with no match when bit 0 of
  // header byte k is set, else it enters a JA -1 loop, one cycle earlier when
  // bit 1 is set. Rule 4 passes with header byte 5 as its mark.
  localparam int LIMIT_LOOP_RULES = 4;

  function automatic rule_set limit_loop_rules(int cycle_limit);
    rule_set rules;
    program_builder last;
    rules = new($sformatf("limit_in_jump_loop_%0d", cycle_limit));
    for (int rule = 0; rule < LIMIT_LOOP_RULES; rule++) begin
      program_builder code;
      code = new();
      code.emit(load(1, 4, 1, rule));
      code.jump(jmp_imm(JMP_JSET, 4, 1, 0), "no_match");
      code.jump(jmp_imm(JMP_JSET, 4, 2, 0), "loop");
      code.emit(alu64_imm(ALU_ADD, 6, 1));
      code.emit(alu64_imm(ALU_ADD, 6, 1));
      code.label("loop");
      code.emit(jump_always(-1));
      code.label("no_match");
      code.emit(exit_insn());
      rules.add_rule(code);
    end
    last = new();
    last.emit(load(1, 0, 1, 5));
    last.emit(alu64_imm(ALU_LSH, 0, 16));
    last.emit(alu64_imm(ALU_OR, 0, 1));
    last.emit(exit_insn());
    rules.add_rule(last);
    rules.cycle_limit = cycle_limit;
    rules.default_action = 2'd2;
    return rules;
  endfunction

  // Live configuration: rule 0 loops 0 to 31 times by header byte 1 and
  // matches nothing, rule 1 passes when bit 0 of byte 2 is set and rule 2
  // drops when bit 1 is set. Each refused write would change some verdicts:
  // a rule count of 1, another default action, or a limit that cuts rule 0.
  function automatic rule_set live_config_rules();
    rule_set rules;
    program_builder counted;
    program_builder pass_rule;
    program_builder drop_rule;
    rules = new("live_config_write");
    counted = new();
    counted.emit(load(1, 6, 1, 1));
    counted.emit(alu64_imm(ALU_AND, 6, 31));
    counted.jump(jmp_imm(JMP_JEQ, 6, 0, 0), "done");
    counted.label("loop");
    counted.emit(alu64_imm(ALU_ADD, 7, 3));
    counted.emit(alu64_imm(ALU_SUB, 6, 1));
    counted.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
    counted.label("done");
    counted.emit(exit_insn());
    rules.add_rule(counted);

    pass_rule = new();
    pass_rule.emit(load(1, 4, 1, 2));
    pass_rule.jump(jmp_imm(JMP_JSET, 4, 1, 0), "match");
    pass_rule.emit(exit_insn());
    pass_rule.label("match");
    pass_rule.emit(load(1, 0, 1, 3));
    pass_rule.emit(alu64_imm(ALU_LSH, 0, 16));
    pass_rule.emit(alu64_imm(ALU_OR, 0, 1));
    pass_rule.emit(exit_insn());
    rules.add_rule(pass_rule);

    drop_rule = new();
    drop_rule.emit(load(1, 4, 1, 2));
    drop_rule.jump(jmp_imm(JMP_JSET, 4, 2, 0), "match");
    drop_rule.emit(exit_insn());
    drop_rule.label("match");
    drop_rule.emit(load(1, 0, 1, 4));
    drop_rule.emit(alu64_imm(ALU_LSH, 0, 16));
    drop_rule.emit(alu64_imm(ALU_OR, 0, 2));
    drop_rule.emit(exit_insn());
    rules.add_rule(drop_rule);
    rules.cycle_limit = 1000;
    rules.default_action = 2'd3;
    return rules;
  endfunction

  // Stack reuse. Every rule matches nothing when the stack reads as the
  // specification says, and the default action drops. A dirty job leaves
  // words 0, 31 and 61 to 63 nonzero and ends on a store. A reader loads
  // words 63 and 31, never stored in its job, into R0, so a stale 1 passes.
  // A partial job stores part of words 0, 31, 61 and 62 and loads each word
  // whole, so any stale byte leaves R0 nonzero. Words 0 and 31 differ from
  // the others in bit 5 of the word index.
  localparam int STACK_ROLE_DIRTY = 0;
  localparam int STACK_ROLE_READER = 1;
  localparam int STACK_ROLE_PARTIAL = 2;

  function automatic void emit_stack_role(program_builder code, int role);
    case (role)
      STACK_ROLE_DIRTY: begin
        code.emit(store_imm(8, 10, -16, -1));
        code.emit(store_imm(8, 10, -24, -1));
        code.emit(store_imm(8, 10, -264, -1));
        code.emit(store_imm(8, 10, -512, -1));
        code.emit(store_imm(8, 10, -8, 1));
        code.emit(exit_insn());
      end
      STACK_ROLE_READER: begin
        code.emit(load(8, 0, 10, -8));
        code.emit(load(8, 4, 10, -264));
        code.emit(alu64_reg(ALU_OR, 0, 4));
        code.emit(exit_insn());
      end
      default: begin
        code.emit(store_imm(1, 10, -13, 32'h5A));
        code.emit(store_imm(2, 10, -22, 32'h1234));
        code.emit(store_imm(1, 10, -263, 32'h3C));
        code.emit(store_imm(4, 10, -508, 32'h77));
        code.emit(load(8, 4, 10, -16));
        code.emit(load(4, 6, 10, -24));
        code.emit(load(4, 7, 10, -20));
        code.emit(load(8, 8, 10, -264));
        code.emit(load(8, 9, 10, -512));
        code.emit(alu64_imm(ALU_XOR, 4, 32'h5A00_0000));
        code.emit(alu64_imm(ALU_XOR, 6, 32'h1234_0000));
        code.emit(alu64_imm(ALU_XOR, 8, 32'h3C00));
        code.emit(alu64_imm(ALU_RSH, 9, 32));
        code.emit(alu64_imm(ALU_XOR, 9, 32'h77));
        code.emit(mov64_reg(0, 4));
        code.emit(alu64_reg(ALU_OR, 0, 6));
        code.emit(alu64_reg(ALU_OR, 0, 7));
        code.emit(alu64_reg(ALU_OR, 0, 8));
        code.emit(alu64_reg(ALU_OR, 0, 9));
        code.emit(exit_insn());
      end
    endcase
  endfunction

  // Rules 0, 1 and 4 take their role from header bytes 0, 1 and 4, so that
  // every core runs every role in a changing order whichever cores the
  // scheduler picks. Rules 2, 3 and 5 are a dirty job, a reader and a
  // partial job in that order.
  function automatic rule_set stack_reuse_rules();
    int fixed_roles[3] = '{STACK_ROLE_DIRTY, STACK_ROLE_READER, STACK_ROLE_PARTIAL};
    int selector_bytes[3] = '{0, 1, 4};
    rule_set rules;
    program_builder code[6];
    rules = new("stack_reuse_zero");
    for (int rule = 0; rule < 6; rule++) begin
      code[rule] = new();
    end
    foreach (selector_bytes[i]) begin
      program_builder selector;
      selector = code[i < 2 ? i : 4];
      selector.emit(load(1, 4, 1, selector_bytes[i]));
      selector.emit(alu64_imm(ALU_AND, 4, 3));
      selector.jump(jmp_imm(JMP_JEQ, 4, STACK_ROLE_DIRTY, 0), "dirty");
      selector.jump(jmp_imm(JMP_JEQ, 4, STACK_ROLE_READER, 0), "reader");
      emit_stack_role(selector, STACK_ROLE_PARTIAL);
      selector.label("dirty");
      emit_stack_role(selector, STACK_ROLE_DIRTY);
      selector.label("reader");
      emit_stack_role(selector, STACK_ROLE_READER);
    end
    emit_stack_role(code[2], fixed_roles[0]);
    emit_stack_role(code[3], fixed_roles[1]);
    emit_stack_role(code[5], fixed_roles[2]);
    foreach (code[rule]) begin
      rules.add_rule(code[rule]);
    end
    rules.default_action = 2'd2;
    return rules;
  endfunction

  // Misaligned stack accesses: header byte 0 picks the variant. Variants 0
  // to 3 trap. Variants 4 and 5 store header bytes 8 to 11 at r10-12 and
  // read word 62 back by 4- and 8-byte loads, and variant 5 stores the whole
  // word from header bytes 16 to 23 first, so its result holds whether or not
  // unstored bytes read zero. A wrong value ends to host with mark 00BD.
  localparam int MISALIGNED_VARIANTS = 6;
  localparam int MISALIGNED_CAUSES[MISALIGNED_VARIANTS] = '{CAUSE_STORE_WINDOW, CAUSE_LOAD_WINDOW,
                                                            CAUSE_STORE_WINDOW, CAUSE_LOAD_WINDOW, 0, 0};

  function automatic rule_set stack_misaligned_rules();
    rule_set rules;
    program_builder code;
    rules = new("stack_misaligned");
    code = new();
    code.emit(load(1, 5, 1, 0));
    code.emit(load(4, 4, 1, 8));
    code.emit(load(4, 6, 1, 16));
    code.emit(load(4, 7, 1, 20));
    for (int variant = 0; variant < MISALIGNED_VARIANTS; variant++) begin
      code.jump(jmp_imm(JMP_JEQ, 5, variant, 0), $sformatf("variant_%0d", variant));
    end
    code.emit(exit_insn());

    code.label("variant_0");
    code.emit(store_reg(8, 10, 4, -12));
    code.label("variant_1");
    code.emit(load(8, 4, 10, -12));
    code.label("variant_2");
    code.emit(store_imm(2, 10, -9, 1));
    code.label("variant_3");
    code.emit(load(4, 4, 10, -10));

    // Word 62 below its stored half reads zero
    code.label("variant_4");
    code.emit(mov64_imm(6, 0));
    code.emit(mov64_imm(7, 0));
    code.jump_to("readback");

    // Word 62 whole, then its upper half again
    code.label("variant_5");
    code.emit(mov64_reg(8, 7));
    code.emit(alu64_imm(ALU_LSH, 8, 32));
    code.emit(alu64_reg(ALU_OR, 8, 6));
    code.emit(store_reg(8, 10, 8, -16));

    code.label("readback");
    code.emit(store_reg(4, 10, 4, -12));
    code.emit(load(4, 5, 10, -12));
    code.emit(load(4, 8, 10, -16));
    code.emit(load(8, 9, 10, -16));
    code.emit(alu64_reg(ALU_XOR, 5, 4));
    code.emit(alu64_reg(ALU_XOR, 8, 6));
    code.emit(mov64_reg(0, 4));
    code.emit(alu64_imm(ALU_LSH, 0, 32));
    code.emit(alu64_reg(ALU_OR, 0, 6));
    code.emit(alu64_reg(ALU_XOR, 9, 0));
    code.emit(alu64_reg(ALU_OR, 5, 8));
    code.emit(alu64_reg(ALU_OR, 5, 9));
    code.jump(jmp_imm(JMP_JNE, 5, 0, 0), "wrong");
    code.emit(mov64_reg(0, 4));
    code.emit(alu64_imm(ALU_LSH, 0, 16));
    code.emit(alu64_imm(ALU_OR, 0, 1));
    code.emit(exit_insn());
    code.label("wrong");
    code.emit(mov64_imm(0, 32'h00BD_0003));
    code.emit(exit_insn());
    rules.add_rule(code);
    rules.default_action = 2'd1;
    return rules;
  endfunction

  // Register paths. Each rule enters through a stub that reads R9 at its first
  // instruction, right behind the previous job, and then gives R9 the rule
  // index. The shared body checks every start value, writes R9 by loads and
  // ALU operations and reads it at distances 1 to 3 through each operand path,
  // and ends with a load into R9 that is still in the memory stage when the
  // exit leaves decode. A wrong value ends to host with the check's mark, and
  // the rule named by header byte 6 passes with the sum of the values read.
  localparam int REGISTER_RULES = 12;

  function automatic rule_set register_path_rules();
    rule_set rules;
    program_builder code;
    int check;
    rules = new("register_paths");
    code = new();
    for (int rule = 0; rule < REGISTER_RULES; rule++) begin
      code.label($sformatf("rule_%0d", rule));
      code.jump(jmp_imm(JMP_JNE, 9, 0, 0), "bad_start");
      code.emit(mov64_imm(9, rule));
      code.jump_to("body");
    end

    // Start values
    code.label("body");
    code.emit(store_reg(8, 10, 9, -8));
    for (int register_index = 4; register_index <= 8; register_index++) begin
      code.jump(jmp_imm(JMP_JNE, register_index, 0, 0), "bad_start");
    end
    code.jump(jmp_imm(JMP_JNE, 0, 0, 0), "bad_start");
    code.jump(jmp_imm(JMP_JNE, 1, 32'h1000, 0), "bad_start");
    code.jump(jmp_imm(JMP_JNE, 10, 32'h2000, 0), "bad_start");
    code.emit(load(2, 4, 1, 8));
    code.jump(jmp_reg(JMP_JNE, 2, 4, 0), "bad_start");
    code.emit(load(1, 5, 1, 10));
    code.jump(jmp_reg(JMP_JNE, 3, 5, 0), "bad_start");
    check = 0;

    // Load, then R9 as the ALU destination operand at distance 1
    code.emit(load(8, 9, 1, 16));
    code.emit(alu64_imm(ALU_ADD, 9, 5));
    code.emit(load(8, 5, 1, 16));
    code.emit(alu64_imm(ALU_ADD, 5, 5));
    code.jump(jmp_reg(JMP_JNE, 9, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 9));

    // Load, then R9 as the source operand at distances 1, 2 and 3
    for (int distance = 1; distance <= 3; distance++) begin
      code.emit(load(8, 9, 1, 16 + 8 * distance));
      for (int i = 1; i < distance; i++) begin
        code.emit(mov64_imm(6, i));
      end
      code.emit(mov64_reg(4, 9));
      code.emit(load(8, 5, 1, 16 + 8 * distance));
      code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
      code.emit(alu64_reg(ALU_ADD, 7, 4));
    end

    // ALU result read at distances 1, 2 and 3
    code.emit(mov64_reg(9, 2));
    code.emit(alu64_imm(ALU_XOR, 9, 32'h5A5A));
    code.emit(mov64_reg(4, 9));
    code.emit(alu64_reg(ALU_ADD, 4, 9));
    code.emit(alu64_reg(ALU_ADD, 4, 9));
    code.emit(mov64_reg(5, 2));
    code.emit(alu64_imm(ALU_XOR, 5, 32'h5A5A));
    code.emit(mov64_reg(6, 5));
    code.emit(alu64_reg(ALU_ADD, 5, 6));
    code.emit(alu64_reg(ALU_ADD, 5, 6));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));

    // Store data and store base at distance 1
    code.emit(load(8, 9, 1, 48));
    code.emit(store_reg(8, 10, 9, -16));
    code.emit(load(8, 4, 10, -16));
    code.emit(load(8, 5, 1, 48));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));
    code.emit(mov64_reg(9, 10));
    code.emit(store_reg(8, 9, 3, -24));
    code.emit(load(8, 4, 10, -24));
    code.jump(jmp_reg(JMP_JNE, 4, 3, 0), $sformatf("bad_%0d", check++));

    // Jump operands at distance 1 after a load, 64 and 32 bits
    code.emit(load(8, 5, 1, 56));
    code.emit(load(8, 9, 1, 56));
    code.jump(jmp_reg(JMP_JNE, 9, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 9));
    code.emit(load(8, 5, 1, 64));
    code.emit(load(8, 9, 1, 64));
    code.jump(jmp_reg(JMP_JNE, 5, 9, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 9));
    code.emit(load(8, 5, 1, 72));
    code.emit(load(8, 9, 1, 72));
    code.jump(jmp32_reg(JMP_JEQ, 9, 5, 0), $sformatf("equal_%0d", check));
    code.jump_to($sformatf("bad_%0d", check));
    code.label($sformatf("equal_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 9));

    // LD_IND index from an ALU result on a load
    code.emit(load(1, 9, 1, 80));
    code.emit(alu64_imm(ALU_AND, 9, 63));
    code.emit(load_ind(1, 9, 0));
    code.emit(load(1, 5, 1, 80));
    code.emit(alu64_imm(ALU_AND, 5, 63));
    code.emit(mov64_reg(6, 1));
    code.emit(alu64_reg(ALU_ADD, 6, 5));
    code.emit(load(1, 4, 6, 0));
    code.jump(jmp_reg(JMP_JNE, 0, 4, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 0));
    code.emit(mov64_imm(0, 0));

    // Load base from a stack load that waits for its store
    code.emit(store_reg(8, 10, 1, -32));
    code.emit(load(8, 9, 10, -32));
    code.emit(load(8, 4, 9, 8));
    code.emit(load(8, 5, 1, 8));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));

    // Header load across two words, then stack load behind its store
    code.emit(load(8, 9, 1, 4));
    code.emit(mov64_reg(4, 9));
    code.emit(load(8, 5, 1, 4));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));
    code.emit(store_reg(8, 10, 2, -40));
    code.emit(load(8, 9, 10, -40));
    code.emit(mov64_reg(4, 9));
    code.jump(jmp_reg(JMP_JNE, 4, 2, 0), $sformatf("bad_%0d", check++));

    // Multiply held in E with both operands forwarded
    code.emit(mov64_reg(9, 2));
    code.emit(alu64_imm(ALU_ADD, 9, 1));
    code.emit(alu64_reg(ALU_MUL, 9, 9));
    code.emit(mov64_reg(4, 9));
    code.emit(mov64_reg(5, 2));
    code.emit(alu64_imm(ALU_ADD, 5, 1));
    code.emit(mov64_reg(6, 5));
    code.emit(alu64_reg(ALU_MUL, 5, 6));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));

    // ALU32, NEG and byte swap on a loaded R9
    code.emit(load(8, 9, 1, 88));
    code.emit(alu32_imm(ALU_ADD, 9, 1));
    code.emit(mov64_reg(4, 9));
    code.emit(load(8, 5, 1, 88));
    code.emit(alu32_imm(ALU_ADD, 5, 1));
    code.jump(jmp_reg(JMP_JNE, 4, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 4));
    code.emit(load(8, 9, 1, 96));
    code.emit(alu64_imm(ALU_NEG, 9, 0));
    code.emit(byte_swap(9, 64));
    code.emit(load(8, 5, 1, 96));
    code.emit(alu64_imm(ALU_NEG, 5, 0));
    code.emit(byte_swap(5, 64));
    code.jump(jmp_reg(JMP_JNE, 9, 5, 0), $sformatf("bad_%0d", check++));
    code.emit(alu64_reg(ALU_ADD, 7, 9));

    // Decision by header byte 6, with a load into R9 in M at the exit
    code.emit(load(8, 8, 10, -8));
    code.emit(load(1, 5, 1, 6));
    code.emit(alu64_imm(ALU_AND, 5, 31));
    code.jump(jmp_reg(JMP_JNE, 5, 8, 0), "no_match");
    code.emit(mov64_reg(4, 7));
    code.emit(alu64_imm(ALU_RSH, 4, 32));
    code.emit(alu64_reg(ALU_XOR, 7, 4));
    code.emit(alu64_imm(ALU_LSH, 7, 16));
    code.emit(alu64_imm(ALU_OR, 7, 1));
    code.emit(load(8, 9, 1, 0));
    code.emit(alu32_reg(ALU_MOV, 0, 7));
    code.emit(exit_insn());
    code.label("no_match");
    code.emit(load(8, 9, 1, 0));
    code.emit(mov64_imm(0, 0));
    code.emit(exit_insn());

    code.label("bad_start");
    code.emit(mov64_imm(0, 32'h00C0_0003));
    code.emit(exit_insn());
    for (int i = 0; i < check; i++) begin
      code.label($sformatf("bad_%0d", i));
      code.emit(mov64_imm(0, ((32'hC1 + i) << 16) | 3));
      code.emit(exit_insn());
    end

    void'(rules.place(code, 0));
    for (int rule = 0; rule < REGISTER_RULES; rule++) begin
      rules.rule_pc.push_back(code.labels[$sformatf("rule_%0d", rule)]);
    end
    rules.default_action = 2'd2;
    return rules;
  endfunction

  // Cycle limit setting and header words. Every rule first loads the last
  // header word and word 0. The rule named by header byte 6 then counts down
  // header bytes 12 and 13 (10 bits) and passes with both words folded into
  // its mark, unless the cycle limit ends it first, and every other rule
  // matches nothing. A turn of the loop takes 3 cycles, and the rest of the
  // deciding rule at most 40.
  localparam int SETTING_RULES = 16;
  localparam int SETTING_LOOP_CYCLES = 3;
  localparam int SETTING_FIXED_CYCLES = 40;

  function automatic rule_set setting_rules(int cycle_limit);
    rule_set rules;
    program_builder code;
    rules = new($sformatf("setting_%0d", cycle_limit));
    code = new();
    for (int rule = 0; rule < SETTING_RULES; rule++) begin
      code.label($sformatf("rule_%0d", rule));
      code.emit(load(8, 4, 1, 120));
      code.emit(load(8, 5, 1, 0));
      code.emit(mov64_imm(8, rule));
      code.jump_to("body");
    end

    code.label("body");
    code.emit(load(1, 6, 1, 6));
    code.emit(alu64_imm(ALU_AND, 6, 15));
    code.jump(jmp_reg(JMP_JNE, 6, 8, 0), "no_match");
    code.emit(load(2, 6, 1, 12));
    code.emit(alu64_imm(ALU_AND, 6, 1023));
    code.jump(jmp_imm(JMP_JEQ, 6, 0, 0), "counted");
    code.label("loop");
    code.emit(alu64_imm(ALU_SUB, 6, 1));
    code.jump(jmp_imm(JMP_JNE, 6, 0, 0), "loop");
    code.label("counted");
    code.emit(alu64_reg(ALU_XOR, 4, 5));
    code.emit(mov64_reg(0, 4));
    code.emit(alu64_imm(ALU_RSH, 4, 32));
    code.emit(alu64_reg(ALU_XOR, 0, 4));
    code.emit(mov64_reg(4, 0));
    code.emit(alu64_imm(ALU_RSH, 4, 16));
    code.emit(alu64_reg(ALU_XOR, 0, 4));
    code.emit(alu64_imm(ALU_LSH, 0, 16));
    code.emit(alu32_imm(ALU_OR, 0, 1));
    code.emit(exit_insn());
    code.label("no_match");
    code.emit(mov64_imm(0, 0));
    code.emit(exit_insn());

    void'(rules.place(code, 0));
    for (int rule = 0; rule < SETTING_RULES; rule++) begin
      rules.rule_pc.push_back(code.labels[$sformatf("rule_%0d", rule)]);
    end
    rules.cycle_limit = cycle_limit;
    rules.default_action = 2'd3;
    return rules;
  endfunction

endpackage
