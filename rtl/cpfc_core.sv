// eBPF core with stages F (program address), D (decode, register read, jump
// target), E (ALU, compare and next-PC select, memory address and window
// check) and M (load data, write back, result). A taken jump in E squashes the
// instruction in D. A job ends by an exit leaving D, a trap in E, the cycle
// limit or an abort; in that cycle the next job's PC goes to the program
// memory, so jobs follow each other without a bubble.
module cpfc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_aborted,
  input  logic [7:0]  head_pc,
  input  logic [1:0]  head_slot,
  input  logic [15:0] head_length,
  input  logic [7:0]  head_header_length,
  output logic        head_take,

  input  logic        abort_valid,
  input  logic [1:0]  abort_slot,
  input  logic [15:0] cycle_limit,

  output logic        fetch_enable,
  output logic [7:0]  fetch_address,
  input  logic [63:0] fetch_data,

  output logic        header_read_enable,
  output logic [5:0]  header_read_address,
  input  logic [63:0] header_read_data,

  output logic        stack_write_enable,
  output logic [5:0]  stack_write_address,
  output logic [63:0] stack_write_data,
  output logic [7:0]  stack_write_byte_enable,
  output logic        stack_read_enable,
  output logic [5:0]  stack_read_address,
  input  logic [63:0] stack_read_data,

  output logic        result_valid,
  output logic        result_aborted,
  output logic [1:0]  result_action,
  output logic [5:0]  result_cause,
  output logic [15:0] result_mark
);

  import cpfc_pkg::*;

  // Running job
  logic        job_active;
  logic [1:0]  job_slot;
  logic [15:0] job_length;
  logic [7:0]  job_header_length;
  logic [15:0] cycles_left;
  logic        cycles_expired;

  // Decode stage state
  logic        decode_valid;
  logic        decode_abort;
  logic [8:0]  decode_pc;
  logic        wide_pending;
  logic [31:0] wide_low;
  logic [3:0]  wide_dst;

  // Execute stage control
  logic        execute_valid;
  logic        execute_exit;
  logic        execute_abort;
  logic [5:0]  execute_cause;
  logic        execute_muldiv;
  logic        execute_jump;
  logic        execute_load;
  logic        execute_packet;
  logic        execute_store;
  logic [3:0]  execute_operation;
  logic        execute_word32;
  logic        execute_signed_division;
  logic [1:0]  execute_move_extend;
  logic        execute_end_swap;
  logic [1:0]  execute_end_width;
  logic [1:0]  execute_size;
  logic        execute_sign_extend;
  logic        execute_writes;
  logic [3:0]  execute_dst;
  logic        execute_forward_a;
  logic        execute_forward_b;
  logic        execute_second_word;

  // Execute stage data
  logic [63:0] execute_a;
  logic [63:0] execute_b;
  logic [31:0] execute_displacement;
  logic [8:0]  execute_target;

  // Memory stage control
  logic        memory_writes;
  logic        memory_load;
  logic        memory_store;
  logic        memory_exit;
  logic        memory_trap;
  logic        memory_abort;
  logic [5:0]  memory_cause;

  // Memory stage data
  logic [3:0]  memory_dst;
  logic [63:0] memory_result;
  logic        memory_load_stack;
  logic        memory_word_written;
  logic        memory_cross;
  logic [2:0]  memory_offset;
  logic [1:0]  memory_size;
  logic        memory_sign_extend;
  logic        memory_big_endian;
  logic [63:0] memory_store_data;
  logic [7:0]  memory_store_byte_enable;
  logic [9:0]  memory_store_word;
  logic [63:0] header_low_word;
  logic [63:0] stack_word_written;

  // Decode stage

  logic [5:0]  decoded_cause;
  logic        decoded_muldiv;
  logic        decoded_jump;
  logic        decoded_load;
  logic        decoded_packet;
  logic        decoded_store;
  logic        decoded_wide;
  logic        decoded_reads_a;
  logic [3:0]  decoded_a_index;
  logic        decoded_a_zero;
  logic        decoded_reads_b;
  logic [3:0]  decoded_b_index;
  logic        decoded_b_immediate;
  logic        decoded_writes;
  logic [3:0]  decoded_write_index;
  logic        decoded_reads_dst_field;
  logic        decoded_reads_src_field;
  logic [3:0]  decoded_operation;
  logic        decoded_word32;
  logic        decoded_signed_division;
  logic [1:0]  decoded_move_extend;
  logic        decoded_end_swap;
  logic [1:0]  decoded_end_width;
  logic [1:0]  decoded_size;
  logic        decoded_sign_extend;
  logic        decoded_displacement_immediate;
  logic [31:0] decoded_jump_offset;

  cpfc_core_decode decoder (
    .instruction(fetch_data),
    .cause(decoded_cause),
    .is_muldiv(decoded_muldiv),
    .is_jump(decoded_jump),
    .is_load(decoded_load),
    .is_packet_load(decoded_packet),
    .is_store(decoded_store),
    .is_wide_immediate(decoded_wide),
    .reads_a(decoded_reads_a),
    .a_index(decoded_a_index),
    .a_zero(decoded_a_zero),
    .reads_b(decoded_reads_b),
    .b_index(decoded_b_index),
    .b_immediate(decoded_b_immediate),
    .writes(decoded_writes),
    .write_index(decoded_write_index),
    .reads_dst_field(decoded_reads_dst_field),
    .reads_src_field(decoded_reads_src_field),
    .operation(decoded_operation),
    .word32(decoded_word32),
    .signed_division(decoded_signed_division),
    .move_extend(decoded_move_extend),
    .end_swap(decoded_end_swap),
    .end_width(decoded_end_width),
    .access_size(decoded_size),
    .load_sign_extend(decoded_sign_extend),
    .displacement_immediate(decoded_displacement_immediate),
    .jump_offset(decoded_jump_offset)
  );

  // The second word of LD_IMM64 and a slot past the program override decode
  logic        pc_outside;
  logic        wide_second;
  logic [5:0]  decode_cause;
  logic        decode_trap;
  logic        decode_exit;
  logic        decode_wide_first;
  logic        decode_reads_a;
  logic        decode_reads_b;
  logic        decode_writes;
  logic [3:0]  decode_write_index;

  assign pc_outside = decode_pc[8];
  assign wide_second = wide_pending && !pc_outside;

  always_comb begin
    if (pc_outside) begin
      decode_cause = CAUSE_PC_RANGE;
    end else if (wide_pending) begin
      decode_cause = CAUSE_NONE;
    end else begin
      decode_cause = decoded_cause;
    end
  end

  assign decode_trap = decode_cause != CAUSE_NONE;

  // Exit is matched on its opcode alone, which keeps decode off the next-PC path
  assign decode_exit = fetch_data[7:0] == 8'h95 && !pc_outside && !wide_pending;

  assign decode_wide_first = decoded_wide && !decode_trap && !wide_second;
  assign decode_reads_a = decoded_reads_a && !wide_second && !pc_outside;
  assign decode_reads_b = decoded_reads_b && !wide_second && !pc_outside;
  assign decode_writes = wide_second || (decoded_writes && !decode_trap);
  assign decode_write_index = wide_second ? wide_dst : decoded_write_index;

  // Register read with bypass from the memory stage
  logic [63:0] regfile_a;
  logic [63:0] regfile_b;
  logic [63:0] memory_write_value;
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic [63:0] decode_operand_a;
  logic [63:0] decode_operand_b;

  cpfc_core_regfile regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(head_take),
    .packet_length(job_length),
    .header_length(job_header_length),
    .write_enable(memory_writes),
    .write_index(memory_dst),
    .write_data(memory_write_value),
    .read_a_index(decoded_a_index),
    .read_a_data(regfile_a),
    .read_b_index(decoded_b_index),
    .read_b_data(regfile_b)
  );

  assign read_a = memory_writes && memory_dst == decoded_a_index ? memory_write_value : regfile_a;
  assign read_b = memory_writes && memory_dst == decoded_b_index ? memory_write_value : regfile_b;

  always_comb begin
    if (decoded_a_zero) begin
      decode_operand_a = 64'd0;
    end else begin
      decode_operand_a = read_a;
    end

    if (wide_second) begin
      decode_operand_b = {fetch_data[63:32], wide_low};
    end else if (decoded_b_immediate) begin
      decode_operand_b = {{32{fetch_data[63]}}, fetch_data[63:32]};
    end else begin
      decode_operand_b = read_b;
    end
  end

  // Forwarding from E and the load-use stall
  logic execute_produces;
  logic execute_loads;
  logic decode_forward_a;
  logic decode_forward_b;
  logic stall_decode;

  assign execute_produces = execute_valid && execute_writes && !execute_load && !execute_packet;
  assign execute_loads = execute_valid && execute_writes && (execute_load || execute_packet);
  assign decode_forward_a = decode_reads_a && execute_produces && execute_dst == decoded_a_index;
  assign decode_forward_b = decode_reads_b && execute_produces && execute_dst == decoded_b_index;

  // The stall compares the raw register fields, which keeps the read-port
  // index muxes off the path from the program memory to its enable.
  assign stall_decode = decode_valid && execute_loads
                        && ((decoded_reads_dst_field && fetch_data[11:8] == execute_dst)
                            || (decoded_reads_src_field && fetch_data[15:12] == execute_dst)
                            || (fetch_data[7:0] == 8'h95 && execute_dst == 4'd0));

  // Jump target with the out-of-program flag in bit 8
  logic [32:0] target_sum;
  logic [8:0]  decode_target;

  assign target_sum = {25'd0, decode_pc[7:0]} + 33'd1 + {decoded_jump_offset[31], decoded_jump_offset};
  assign decode_target = target_sum[32:8] == 25'd0 ? {1'b0, target_sum[7:0]} : 9'h100;

  // Execute stage

  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] alu_result;
  logic        jump_condition;
  logic        muldiv_done;
  logic [63:0] muldiv_result;

  assign operand_a = execute_forward_a ? memory_result : execute_a;
  assign operand_b = execute_forward_b ? memory_result : execute_b;

  cpfc_core_alu alu (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operation(execute_operation),
    .word32(execute_word32),
    .move_extend(execute_move_extend),
    .end_swap(execute_end_swap),
    .end_width(execute_end_width),
    .result(alu_result)
  );

  cpfc_core_compare compare (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operation(execute_operation),
    .word32(execute_word32),
    .taken(jump_condition)
  );

  // Job ends
  logic abort_running;
  logic limit_trap;
  logic kill;
  logic trap_execute;
  logic jump_execute;
  logic exit_go;
  logic job_end;
  logic advance;
  logic stall_execute;
  logic [5:0] trap_cause;

  // An abort turns the running job into an aborted report that travels from D
  // like an exit. The limit trap waits a cycle while E still holds the previous
  // job's report, since both reports would need the memory stage.
  assign abort_running = job_active && !decode_abort && abort_valid && abort_slot == job_slot;
  assign limit_trap = job_active && !decode_abort && cycles_expired && !execute_exit && !execute_abort;
  assign kill = abort_running || limit_trap;

  cpfc_core_muldiv muldiv (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(execute_valid && execute_muldiv),
    .cancel(kill),
    .divide(execute_operation == 4'h3 || execute_operation == 4'h9),
    .remainder(execute_operation == 4'h9),
    .signed_division(execute_signed_division),
    .word32(execute_word32),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .done(muldiv_done),
    .result(muldiv_result)
  );

  // Memory address and windows
  logic [63:0] address;
  logic [3:0]  access_bytes;
  logic        reads_memory;
  logic        header_base_ok;
  logic [7:0]  header_end;
  logic        header_ok;
  logic        aligned;
  logic        stack_ok;
  logic        crosses;
  logic        stack_hazard;
  logic [5:0]  memory_fault;

  assign address = operand_a + {{32{execute_displacement[31]}}, execute_displacement};
  assign access_bytes = 4'd1 << execute_size;
  assign reads_memory = execute_load || execute_packet;

  assign header_base_ok = execute_packet ? address[63:7] == 57'd0 : address[63:7] == HEADER_BASE[63:7];
  assign header_end = {1'b0, address[6:0]} + {4'd0, access_bytes};
  assign header_ok = header_base_ok && header_end <= job_header_length;

  always_comb begin
    case (execute_size)
      2'd0: aligned = 1'b1;
      2'd1: aligned = address[0] == 1'b0;
      2'd2: aligned = address[1:0] == 2'd0;
      default: aligned = address[2:0] == 3'd0;
    endcase
  end

  assign stack_ok = !execute_packet && address[63:9] == STACK_BASE[63:9] && aligned;
  assign crosses = reads_memory && ({1'b0, address[2:0]} + access_bytes) > 4'd8;
  assign stack_hazard = execute_load && memory_store && address[12:3] == memory_store_word;

  always_comb begin
    if (reads_memory && !(header_ok || stack_ok)) begin
      memory_fault = CAUSE_LOAD_WINDOW;
    end else if (execute_store && !stack_ok) begin
      memory_fault = CAUSE_STORE_WINDOW;
    end else begin
      memory_fault = CAUSE_NONE;
    end
  end

  assign trap_cause = execute_cause != CAUSE_NONE ? execute_cause : memory_fault;

  assign stall_execute = execute_valid
                         && ((execute_muldiv && !muldiv_done)
                             || (crosses && !execute_second_word)
                             || stack_hazard);

  assign trap_execute = execute_valid && trap_cause != CAUSE_NONE && !stall_execute && !kill;
  assign jump_execute = execute_valid && execute_jump && jump_condition && !kill;
  assign exit_go = (decode_abort || (decode_valid && decode_exit))
                   && !stall_decode && !stall_execute && !jump_execute && !trap_execute && !kill;
  assign job_end = kill || trap_execute || exit_go;
  assign advance = decode_valid && !job_end && !jump_execute && !stall_decode && !stall_execute;

  assign head_take = head_valid && (job_end || !job_active);

  // Next PC by priority
  logic [8:0] sequential_pc;

  assign sequential_pc = pc_outside ? decode_pc : decode_pc + 9'd1;

  always_comb begin
    if (jump_execute) begin
      fetch_address = execute_target[7:0];
      fetch_enable = 1'b1;
    end else if (head_take) begin
      fetch_address = head_pc;
      fetch_enable = !head_aborted;
    end else begin
      fetch_address = sequential_pc[7:0];
      fetch_enable = advance;
    end
  end

  // Memory ports of the execute stage
  logic [3:0] header_word;

  assign header_word = execute_second_word ? address[6:3] + 4'd1 : address[6:3];
  assign header_read_enable = execute_valid && reads_memory;
  assign header_read_address = {job_slot, header_word};
  assign stack_read_enable = execute_valid && execute_load;
  assign stack_read_address = address[8:3];

  // Store data placed in its word
  logic [63:0] store_data;
  logic [7:0]  store_byte_enable;

  assign store_data = operand_b << {address[2:0], 3'b000};

  always_comb begin
    case (execute_size)
      2'd0: store_byte_enable = 8'b0000_0001 << address[2:0];
      2'd1: store_byte_enable = 8'b0000_0011 << address[2:0];
      2'd2: store_byte_enable = 8'b0000_1111 << address[2:0];
      default: store_byte_enable = 8'b1111_1111;
    endcase
  end

  // Job and fetch state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      decode_valid <= 1'b0;
      decode_abort <= 1'b0;
      decode_pc <= 9'd0;
      wide_pending <= 1'b0;
    end else if (jump_execute) begin
      decode_valid <= 1'b1;
      decode_pc <= execute_target;
      wide_pending <= 1'b0;
    end else if (head_take) begin
      job_active <= 1'b1;
      decode_valid <= !head_aborted;
      decode_abort <= head_aborted;
      decode_pc <= {1'b0, head_pc};
      wide_pending <= 1'b0;
    end else if (job_end) begin
      job_active <= 1'b0;
      decode_valid <= 1'b0;
      decode_abort <= 1'b0;
      wide_pending <= 1'b0;
    end else if (advance) begin
      decode_pc <= sequential_pc;
      wide_pending <= decode_wide_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && decode_wide_first) begin
      wide_low <= fetch_data[63:32];
      wide_dst <= decoded_write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      job_slot <= head_slot;
      job_length <= head_length;
      job_header_length <= head_header_length;
    end
  end

  // Cycle limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_left <= 16'd0;
      cycles_expired <= 1'b0;
    end else if (head_take) begin
      cycles_left <= cycle_limit;
      cycles_expired <= cycle_limit == 16'd0;
    end else if (job_active) begin
      if (cycles_left != 16'd0) begin
        cycles_left <= cycles_left - 16'd1;
      end
      cycles_expired <= cycles_left <= 16'd1;
    end
  end

  // Execute stage load

  logic execute_hold;
  logic execute_take_decode;
  logic execute_recapture;
  logic execute_data_enable;
  logic execute_clk;

  assign execute_hold = stall_execute && !kill;
  assign execute_take_decode = advance || exit_go;
  assign execute_recapture = execute_hold && (execute_forward_a || execute_forward_b);
  assign execute_data_enable = execute_take_decode || execute_recapture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_exit <= 1'b0;
      execute_abort <= 1'b0;
      execute_cause <= CAUSE_NONE;
      execute_muldiv <= 1'b0;
      execute_jump <= 1'b0;
      execute_load <= 1'b0;
      execute_packet <= 1'b0;
      execute_store <= 1'b0;
      execute_writes <= 1'b0;
      execute_forward_a <= 1'b0;
      execute_forward_b <= 1'b0;
      execute_second_word <= 1'b0;
    end else if (execute_hold) begin
      execute_forward_a <= 1'b0;
      execute_forward_b <= 1'b0;
      execute_second_word <= execute_second_word || crosses;
    end else begin
      execute_valid <= advance && !decode_wide_first;
      execute_exit <= exit_go && !decode_abort;
      execute_abort <= abort_running || (exit_go && decode_abort);
      execute_cause <= decode_cause;
      execute_muldiv <= decoded_muldiv && !decode_trap && !wide_second;
      execute_jump <= decoded_jump && !decode_trap && !wide_second;
      execute_load <= decoded_load && !decode_trap && !wide_second;
      execute_packet <= decoded_packet && !decode_trap && !wide_second;
      execute_store <= decoded_store && !decode_trap && !wide_second;
      execute_writes <= decode_writes;
      execute_forward_a <= decode_forward_a;
      execute_forward_b <= decode_forward_b;
      execute_second_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!execute_hold) begin
      execute_operation <= wide_second ? 4'hB : decoded_operation;
      execute_word32 <= decoded_word32 && !wide_second;
      execute_signed_division <= decoded_signed_division;
      execute_move_extend <= wide_second ? 2'd0 : decoded_move_extend;
      execute_end_swap <= decoded_end_swap;
      execute_end_width <= decoded_end_width;
      execute_size <= decoded_size;
      execute_sign_extend <= decoded_sign_extend;
      execute_dst <= decode_write_index;
    end
  end

  cpfc_clock_gate execute_gate (
    .clk(clk),
    .enable(execute_data_enable),
    .test_enable(scan_en),
    .gated_clk(execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    if (execute_recapture) begin
      execute_a <= operand_a;
      execute_b <= operand_b;
    end else begin
      execute_a <= decode_operand_a;
      execute_b <= decode_operand_b;
      execute_displacement <= decoded_displacement_immediate ? fetch_data[63:32]
                                                             : {{16{fetch_data[31]}}, fetch_data[31:16]};
      execute_target <= decode_target;
    end
  end

  // Written flag of the stack word addressed in E. A store to the same word in
  // M counts as written, so that a second store to a word does not clear the
  // bytes of the first; a load never sees that case, since it stalls in E.
  logic stack_word_stored;

  assign stack_word_stored = memory_store && memory_store_word[5:0] == address[8:3];

  // Memory stage load

  logic memory_take_instruction;
  logic memory_data_enable;
  logic memory_clk;

  assign memory_take_instruction = execute_valid && !stall_execute && !kill && !trap_execute;
  assign memory_data_enable = memory_take_instruction || execute_exit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_writes <= 1'b0;
      memory_load <= 1'b0;
      memory_store <= 1'b0;
      memory_exit <= 1'b0;
      memory_trap <= 1'b0;
      memory_abort <= 1'b0;
      memory_cause <= CAUSE_NONE;
    end else begin
      memory_writes <= memory_take_instruction && execute_writes && !exit_go;
      memory_load <= memory_take_instruction && reads_memory && !exit_go;
      memory_store <= memory_take_instruction && execute_store && !exit_go;
      memory_exit <= execute_exit;
      memory_abort <= execute_abort;
      if (limit_trap && !abort_running) begin
        memory_trap <= 1'b1;
        memory_cause <= CAUSE_CYCLE_LIMIT;
      end else begin
        memory_trap <= trap_execute;
        memory_cause <= trap_cause;
      end
    end
  end

  cpfc_clock_gate memory_gate (
    .clk(clk),
    .enable(memory_data_enable),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_dst <= execute_dst;
    memory_result <= execute_muldiv ? muldiv_result : alu_result;
    memory_load_stack <= stack_ok;
    memory_word_written <= stack_word_written[address[8:3]] || stack_word_stored;
    memory_cross <= execute_second_word;
    memory_offset <= address[2:0];
    memory_size <= execute_size;
    memory_sign_extend <= execute_sign_extend;
    memory_big_endian <= execute_packet;
    memory_store_data <= store_data;
    memory_store_byte_enable <= store_byte_enable;
    memory_store_word <= address[12:3];
  end

  // Low word of a header load that crosses a word
  logic low_word_enable;
  logic low_word_clk;

  assign low_word_enable = execute_valid && execute_second_word;

  cpfc_clock_gate low_word_gate (
    .clk(clk),
    .enable(low_word_enable),
    .test_enable(scan_en),
    .gated_clk(low_word_clk)
  );

  always_ff @(posedge low_word_clk) begin
    header_low_word <= header_read_data;
  end

  // Load data and write back

  logic [63:0] load_low;
  logic [63:0] load_value;

  always_comb begin
    if (memory_cross) begin
      load_low = header_low_word;
    end else if (memory_load_stack && memory_word_written) begin
      load_low = stack_read_data;
    end else if (memory_load_stack) begin
      load_low = 64'd0;
    end else begin
      load_low = header_read_data;
    end
  end

  cpfc_core_load_align load_align (
    .low_word(load_low),
    .high_word(header_read_data),
    .offset(memory_offset),
    .size(memory_size),
    .sign_extend(memory_sign_extend),
    .big_endian(memory_big_endian),
    .value(load_value)
  );

  assign memory_write_value = memory_load ? load_value : memory_result;

  // Stack written flags

  // The flags clear on the edge that takes the next job. A store of the old
  // job that is in M on that edge still writes the SRAM, but the clear wins,
  // so the new job reads that word as zero.
  always_ff @(posedge clk) begin
    if (!rst_n || head_take) begin
      stack_word_written <= 64'd0;
    end else if (memory_store) begin
      stack_word_written[memory_store_word[5:0]] <= 1'b1;
    end
  end

  // The first store of a job to a word writes all eight bytes, with zeros in
  // the bytes it does not select
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stack_write_data[8 * i +: 8] = memory_store_byte_enable[i] ? memory_store_data[8 * i +: 8] : 8'h00;
    end
  end

  assign stack_write_enable = memory_store;
  assign stack_write_address = memory_store_word[5:0];
  assign stack_write_byte_enable = memory_word_written ? memory_store_byte_enable : 8'hFF;

  // Job result
  logic [15:0] exit_code;
  logic        exit_code_high;

  assign exit_code = memory_result[15:0];
  assign exit_code_high = exit_code > 16'd3;
  assign result_valid = memory_exit || memory_trap || memory_abort;
  assign result_aborted = memory_abort;

  always_comb begin
    if (memory_exit) begin
      result_action = exit_code_high ? ACTION_TO_HOST : exit_code[1:0];
      result_cause = exit_code_high ? CAUSE_RETURN_VALUE : CAUSE_NONE;
      result_mark = memory_result[31:16];
    end else if (memory_trap) begin
      result_action = ACTION_TO_HOST;
      result_cause = memory_cause;
      result_mark = 16'd0;
    end else begin
      result_action = ACTION_NO_MATCH;
      result_cause = CAUSE_NONE;
      result_mark = 16'd0;
    end
  end

endmodule
