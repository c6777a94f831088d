// Hand-computed programs against the reference model alone.
module cpfc_model_tb;
  import cpfc_asm::*;
  import cpfc_model::*;

  cluster_model model;
  header_view header;
  int failures;

  function automatic void check(string name, longint seen, longint expected);
    if (seen != expected) begin
      $display("MODEL FAIL %s: %0h, expected %0h", name, seen, expected);
      failures++;
    end
  endfunction

  // Place a fragment at word 0 and run it as rule 0
  function automatic job_result_t run(program_builder code, int origin = 0);
    code.resolve();
    foreach (code.words[i]) begin
      model.program_words[origin + i] = code.words[i];
    end
    return model.run_job(origin, header);
  endfunction

  // Return the low 16 bits of r4 as the mark with action pass
  function automatic void mark_r4(program_builder code);
    code.emit(mov64_reg(0, 4));
    code.emit(alu64_imm(ALU_LSH, 0, 16));
    code.emit(alu64_imm(ALU_OR, 0, 1));
    code.emit(exit_insn());
  endfunction

  function automatic void expect_mark(string name, program_builder code, logic [15:0] mark);
    job_result_t result;
    result = run(code);
    check({name, " action"}, result.action, 1);
    check({name, " cause"}, result.cause, 0);
    check({name, " mark"}, result.mark, mark);
  endfunction

  function automatic void expect_trap(string name, program_builder code, int cause, int origin = 0);
    job_result_t result;
    result = run(code, origin);
    check({name, " action"}, result.action, 3);
    check({name, " cause"}, result.cause, cause);
    check({name, " mark"}, result.mark, 0);
  endfunction

  initial begin
    program_builder code;
    job_result_t result;
    verdict_t verdict;
    failures = 0;
    model = new();
    model.cycle_limit = 1000;
    header = new();
    foreach (header.bytes[i]) begin
      header.bytes[i] = i;
    end
    header.bytes[12] = 8'h12;
    header.bytes[13] = 8'h34;
    header.hlen = 16;
    header.packet_length = 16'd1500;
    header.tag = 32'hABCD_0001;

    // Exit with mark and action
    code = new();
    code.emit(mov64_imm(0, 32'h0005_0002));
    code.emit(exit_insn());
    result = run(code);
    check("exit action", result.action, 2);
    check("exit mark", result.mark, 5);
    check("exit cycles", result.cycles, 2);

    // 32-bit add wraps and clears the upper half
    code = new();
    code.emit(alu32_imm(ALU_MOV, 4, -1));
    code.emit(alu32_imm(ALU_ADD, 4, 2));
    code.emit(mov64_reg(5, 4));
    code.emit(alu64_imm(ALU_RSH, 5, 32));
    code.emit(alu64_reg(ALU_ADD, 4, 5));
    mark_r4(code);
    expect_mark("add32", code, 16'h0001);

    // Signed division rounds toward zero, remainder follows the dividend
    code = new();
    code.emit(mov64_imm(4, -7));
    code.emit(alu64_imm(ALU_DIV, 4, 2, 1));
    mark_r4(code);
    expect_mark("sdiv", code, 16'hFFFD);
    code = new();
    code.emit(mov64_imm(4, -7));
    code.emit(alu64_imm(ALU_MOD, 4, 2, 1));
    mark_r4(code);
    expect_mark("smod", code, 16'hFFFF);
    code = new();
    code.emit(mov64_imm(4, 7));
    code.emit(alu64_imm(ALU_MOD, 4, -2, 1));
    mark_r4(code);
    expect_mark("smod negative divisor", code, 16'h0001);

    // Division by zero
    code = new();
    code.emit(mov64_imm(4, 99));
    code.emit(alu64_imm(ALU_DIV, 4, 0));
    code.emit(alu64_imm(ALU_ADD, 4, 3));
    mark_r4(code);
    expect_mark("div by zero", code, 16'h0003);
    code = new();
    code.load_imm64(4, 64'h0000_0001_0000_0005);
    code.emit(alu32_imm(ALU_MOD, 4, 0));
    code.emit(mov64_reg(5, 4));
    code.emit(alu64_imm(ALU_RSH, 5, 32));
    code.emit(alu64_imm(ALU_LSH, 5, 8));
    code.emit(alu64_reg(ALU_OR, 4, 5));
    mark_r4(code);
    expect_mark("mod32 by zero", code, 16'h0005);

    // Most negative value by -1
    code = new();
    code.load_imm64(4, 64'h8000_0000_0000_0000);
    code.emit(alu64_imm(ALU_DIV, 4, -1, 1));
    code.emit(alu64_imm(ALU_RSH, 4, 48));
    mark_r4(code);
    expect_mark("sdiv min by -1", code, 16'h8000);
    code = new();
    code.load_imm64(4, 64'h8000_0000_0000_0000);
    code.emit(alu64_imm(ALU_MOD, 4, -1, 1));
    mark_r4(code);
    expect_mark("smod min by -1", code, 16'h0000);
    code = new();
    code.emit(alu32_imm(ALU_MOV, 4, 32'h8000_0000));
    code.emit(alu32_imm(ALU_DIV, 4, -1, 1));
    code.emit(alu64_imm(ALU_RSH, 4, 16));
    mark_r4(code);
    expect_mark("sdiv32 min by -1", code, 16'h8000);

    // Unsigned divide by a sign-extended immediate
    code = new();
    code.emit(mov64_imm(4, -1));
    code.emit(alu64_imm(ALU_DIV, 4, -2));
    mark_r4(code);
    expect_mark("udiv by sign-extended imm", code, 16'h0001);

    // Byte swaps
    code = new();
    code.emit(mov64_imm(4, 32'h0000_1234));
    code.emit(byte_swap(4, 16));
    mark_r4(code);
    expect_mark("bswap16", code, 16'h3412);
    code = new();
    code.emit(mov64_imm(4, 32'h1122_3344));
    code.emit(to_big_endian(4, 32));
    mark_r4(code);
    expect_mark("be32", code, 16'h2211);
    code = new();
    code.emit(mov64_imm(4, 32'h1234_5678));
    code.emit(to_little_endian(4, 16));
    code.emit(alu64_imm(ALU_RSH, 4, 4));
    mark_r4(code);
    expect_mark("le16", code, 16'h0567);
    code = new();
    code.load_imm64(4, 64'h0102_0304_0506_0708);
    code.emit(byte_swap(4, 64));
    code.emit(alu64_imm(ALU_RSH, 4, 48));
    mark_r4(code);
    expect_mark("bswap64", code, 16'h0807);

    // Sign-extending moves and shifts
    code = new();
    code.emit(mov64_imm(5, 32'h0000_0180));
    code.emit(movsx64(4, 5, 8));
    code.emit(alu64_imm(ALU_RSH, 4, 52));
    mark_r4(code);
    expect_mark("movsx64 b", code, 16'h0FFF);
    code = new();
    code.emit(mov64_imm(5, 32'h0000_8001));
    code.emit(movsx32(4, 5, 16));
    code.emit(alu64_imm(ALU_RSH, 4, 24));
    mark_r4(code);
    expect_mark("movsx32 h", code, 16'h00FF);
    code = new();
    code.emit(alu32_imm(ALU_MOV, 4, 32'h8000_0000));
    code.emit(alu32_imm(ALU_ARSH, 4, 4));
    code.emit(alu64_imm(ALU_RSH, 4, 16));
    mark_r4(code);
    expect_mark("arsh32", code, 16'hF800);
    code = new();
    code.emit(mov64_imm(4, 1));
    code.emit(mov64_imm(5, 65));
    code.emit(alu64_reg(ALU_LSH, 4, 5));
    mark_r4(code);
    expect_mark("lsh masked", code, 16'h0002);
    code = new();
    code.emit(mov64_imm(4, 5));
    code.emit(alu32_imm(ALU_NEG, 4, 0));
    code.emit(alu64_imm(ALU_RSH, 4, 16));
    mark_r4(code);
    expect_mark("neg32", code, 16'hFFFF);

    // Packet loads are big-endian, LDX little-endian
    code = new();
    code.emit(load_abs(2, 12));
    code.emit(mov64_reg(4, 0));
    mark_r4(code);
    expect_mark("ld_abs h", code, 16'h1234);
    code = new();
    code.emit(load(2, 4, 1, 12));
    mark_r4(code);
    expect_mark("ldx h", code, 16'h3412);
    code = new();
    code.emit(mov64_imm(6, 10));
    code.emit(load_ind(4, 6, 2));
    code.emit(mov64_reg(4, 0));
    code.emit(alu64_imm(ALU_RSH, 4, 16));
    mark_r4(code);
    expect_mark("ld_ind w", code, 16'h1234);
    code = new();
    code.emit(load(1, 4, 1, 15));
    mark_r4(code);
    expect_mark("last header byte", code, 16'h000F);
    code = new();
    code.emit(load(1, 4, 1, 16));
    mark_r4(code);
    expect_trap("byte past hlen", code, CAUSE_LOAD_WINDOW);
    code = new();
    code.emit(load_ind(2, 3, -1));
    expect_trap("ld_ind past hlen", code, CAUSE_LOAD_WINDOW);

    // Stack: narrow store, wider signed load
    code = new();
    code.emit(store_imm(8, 10, -8, 0));
    code.emit(store_imm(1, 10, -7, 32'h80));
    code.emit(load_signed(2, 4, 10, -8));
    code.emit(alu64_imm(ALU_RSH, 4, 8));
    mark_r4(code);
    expect_mark("stack memsx", code, 16'hFF80);
    code = new();
    code.emit(store_imm(4, 10, -6, 1));
    expect_trap("misaligned store", code, CAUSE_STORE_WINDOW);
    code = new();
    code.emit(store_reg(1, 1, 4, 0));
    expect_trap("header store", code, CAUSE_STORE_WINDOW);

    // JMP32 compares the low half only
    code = new();
    code.load_imm64(4, 64'h0000_0001_0000_0000);
    code.emit(mov64_imm(5, 0));
    code.jump(jmp32_imm(JMP_JEQ, 4, 0, 0), "narrow_equal");
    code.emit(alu64_imm(ALU_ADD, 5, 1));
    code.label("narrow_equal");
    code.jump(jmp_imm(JMP_JEQ, 4, 0, 0), "wide_equal");
    code.emit(alu64_imm(ALU_ADD, 5, 16));
    code.label("wide_equal");
    code.emit(mov64_reg(4, 5));
    mark_r4(code);
    expect_mark("jmp32 and jmp", code, 16'h0010);
    code = new();
    code.emit(mov64_imm(4, -1));
    code.emit(mov64_imm(5, 0));
    code.jump(jmp_imm(JMP_JSGT, 4, 0, 0), "signed_taken");
    code.emit(alu64_imm(ALU_ADD, 5, 1));
    code.label("signed_taken");
    code.jump(jmp_imm(JMP_JGT, 4, 0, 0), "unsigned_taken");
    code.emit(alu64_imm(ALU_ADD, 5, 16));
    code.label("unsigned_taken");
    code.emit(mov64_reg(4, 5));
    mark_r4(code);
    expect_mark("signed and unsigned", code, 16'h0001);

    // Start registers
    code = new();
    code.emit(mov64_reg(4, 2));
    code.emit(alu64_imm(ALU_LSH, 4, 8));
    code.emit(alu64_reg(ALU_OR, 4, 3));
    code.emit(mov64_reg(5, 10));
    code.emit(alu64_reg(ALU_SUB, 5, 1));
    code.emit(alu64_imm(ALU_RSH, 5, 12));
    code.emit(alu64_reg(ALU_ADD, 4, 5));
    mark_r4(code);
    expect_mark("start registers", code, 16'hDC11);

    // Traps
    code = new();
    code.emit(call_helper(1));
    expect_trap("call", code, CAUSE_CALL);
    code = new();
    code.load_imm64(4, 64'd5, 1);
    expect_trap("map load", code, CAUSE_MAP_LOAD);
    code = new();
    code.emit(atomic_add(8, 10, 4, -8));
    expect_trap("atomic", code, CAUSE_ATOMIC);
    code = new();
    code.emit(mov64_imm(10, 0));
    expect_trap("write r10", code, CAUSE_UNDEFINED);
    code = new();
    code.emit(encode(CLASS_JMP32 | JMP_EXIT, 0, 0, 0, 0));
    expect_trap("jmp32 exit", code, CAUSE_UNDEFINED);
    code = new();
    code.emit(encode(CLASS_JMP | SOURCE_REG | JMP_EXIT, 0, 0, 0, 0));
    expect_trap("exit with the source bit", code, CAUSE_UNDEFINED);
    code = new();
    code.emit(encode(CLASS_JMP | SOURCE_REG | JMP_JA, 0, 0, 1, 0));
    code.emit(mov64_imm(0, 1));
    code.emit(exit_insn());
    expect_trap("ja with the source bit", code, CAUSE_UNDEFINED);
    code = new();
    code.emit(encode(CLASS_JMP | SOURCE_REG | JMP_CALL, 0, 0, 0, 1));
    expect_trap("call with the source bit", code, CAUSE_UNDEFINED);
    code = new();
    code.emit(jump_always(-2));
    expect_trap("jump below 0", code, CAUSE_PC_RANGE);
    code = new();
    code.emit(mov64_imm(0, 1));
    code.emit(mov64_imm(4, 1));
    expect_trap("fall through", code, CAUSE_PC_RANGE, 254);
    code = new();
    code.load_imm64(4, 64'd1);
    expect_trap("ld_imm64 at 255", code, CAUSE_PC_RANGE, 255);
    code = new();
    code.emit(jump_always(-1));
    model.cycle_limit = 50;
    expect_trap("cycle limit", code, CAUSE_CYCLE_LIMIT);
    model.cycle_limit = 1000;
    code = new();
    code.emit(mov64_imm(0, 32'h0007_0004));
    code.emit(exit_insn());
    result = run(code);
    check("return value cause", result.cause, CAUSE_RETURN_VALUE);
    check("return value mark", result.mark, 7);

    // Cycle count
    code = new();
    code.emit(mov64_imm(0, 1));
    code.jump_to("skip");
    code.emit(mov64_imm(0, 2));
    code.label("skip");
    code.emit(exit_insn());
    result = run(code);
    check("taken jump cycles", result.cycles, 4);
    code = new();
    code.emit(load(1, 4, 1, 0));
    code.emit(alu64_imm(ALU_ADD, 4, 1));
    code.emit(load(4, 5, 1, 6));
    code.emit(alu64_imm(ALU_MUL, 4, 3));
    code.emit(alu64_imm(ALU_DIV, 4, 3));
    code.emit(mov64_imm(0, 0));
    code.emit(exit_insn());
    result = run(code);
    check("stall cycles", result.cycles, 1 + 2 + 2 + 8 + 64 + 1 + 1);

    // Merge by rule order
    code = new();
    code.emit(mov64_imm(0, 0));
    code.emit(exit_insn());
    code.emit(mov64_imm(0, 32'h0009_0002));
    code.emit(exit_insn());
    code.resolve();
    foreach (code.words[i]) begin
      model.program_words[i] = code.words[i];
    end
    model.rule_pc[0] = 0;
    model.rule_pc[1] = 2;
    model.rule_pc[2] = 0;
    model.rule_count = 3;
    verdict = model.predict(header);
    check("merge", verdict.descriptor, {32'hABCD_0001, 16'd9, 8'd1, 6'd0, 2'd2});
    model.rule_pc[1] = 0;
    model.default_action = 2'd3;
    verdict = model.predict(header);
    check("default", verdict.descriptor, {32'hABCD_0001, 16'd0, 8'hFF, 6'd0, 2'd3});

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d checks", failures);
      $fatal(1, "model checks failed");
    end
    $finish;
  end

endmodule
