// Reference model of the cluster: register file, eBPF interpreter, rule-order
// merge and the specification's cycle count of each job.
package cpfc_model;

  localparam logic [63:0] HEADER_BASE = 64'h1000;
  localparam logic [63:0] STACK_BASE = 64'h1E00;
  localparam logic [63:0] STACK_TOP = 64'h2000;

  localparam int CAUSE_UNDEFINED = 1;
  localparam int CAUSE_CALL = 2;
  localparam int CAUSE_MAP_LOAD = 3;
  localparam int CAUSE_ATOMIC = 4;
  localparam int CAUSE_LOAD_WINDOW = 5;
  localparam int CAUSE_STORE_WINDOW = 6;
  localparam int CAUSE_PC_RANGE = 7;
  localparam int CAUSE_CYCLE_LIMIT = 8;
  localparam int CAUSE_RETURN_VALUE = 9;

  // Register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RULE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_DEFAULT_ACTION = 12'h00C;
  localparam logic [11:0] ADDR_CYCLE_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_PROG_ADDR = 12'h014;
  localparam logic [11:0] ADDR_PROG_DATA_LO = 12'h018;
  localparam logic [11:0] ADDR_PROG_DATA_HI = 12'h01C;
  localparam logic [11:0] ADDR_HEADER_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DESC_COUNT = 12'h024;
  localparam logic [11:0] ADDR_BEATS_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_INFO = 12'h02C;
  localparam logic [11:0] ADDR_RULE_PC = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Extra cycles of the cycle count
  localparam int MULTIPLY_CYCLES = 8;
  localparam int DIVIDE_CYCLES = 64;

  typedef struct {
    logic [1:0] action;
    logic [5:0] cause;
    logic [15:0] mark;
    int cycles;
    int instructions;
    int taken_jumps;
  } job_result_t;

  typedef struct {
    logic [63:0] descriptor;
    int core_cycles;
    int deciding_rule;
  } verdict_t;

  // One header as the cores see it
  class header_view;
    logic [7:0] bytes[128];
    int hlen;
    logic [15:0] packet_length;
    logic [31:0] tag;
  endclass

  function automatic logic [63:0] sign_extend(logic [63:0] value, int bits);
    logic [63:0] mask;
    if (bits >= 64) begin
      return value;
    end
    mask = (64'd1 << bits) - 64'd1;
    if (value[bits-1]) begin
      return value | ~mask;
    end
    return value & mask;
  endfunction

  function automatic logic [63:0] zero_extend(logic [63:0] value, int bits);
    if (bits >= 64) begin
      return value;
    end
    return value & ((64'd1 << bits) - 64'd1);
  endfunction

  function automatic logic [63:0] swap_bytes(logic [63:0] value, int bits);
    logic [63:0] result;
    result = 64'd0;
    for (int i = 0; i < bits / 8; i++) begin
      result[8*i +: 8] = value[bits - 8 - 8*i +: 8];
    end
    return result;
  endfunction

  // Signed division on magnitudes, so that the rounding and the corner cases
  // do not depend on the simulator's arithmetic.
  function automatic logic [63:0] signed_divide(logic [63:0] dividend, logic [63:0] divisor, int bits, bit remainder);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] magnitude_a;
    logic [63:0] magnitude_b;
    logic [63:0] result;
    bit negative_a;
    bit negative_b;
    a = sign_extend(dividend, bits);
    b = sign_extend(divisor, bits);
    negative_a = a[63];
    negative_b = b[63];
    magnitude_a = negative_a ? -a : a;
    magnitude_b = negative_b ? -b : b;
    if (remainder) begin
      result = magnitude_a % magnitude_b;
      if (negative_a) begin
        result = -result;
      end
    end else begin
      result = magnitude_a / magnitude_b;
      if (negative_a != negative_b) begin
        result = -result;
      end
    end
    return zero_extend(result, bits);
  endfunction

  class cluster_model;
    logic [63:0] program_words[256];
    logic [7:0] rule_pc[64];
    int rule_count;
    logic [1:0] default_action;
    int cycle_limit;
    bit enable;
    bit trace;
    logic [7:0] program_address;
    logic [31:0] program_data_low;

    function new();
      foreach (program_words[i]) begin
        program_words[i] = 64'd0;
      end
      reset_configuration();
    endfunction

    // A reset of clk keeps the program memory only
    function void reset_configuration();
      foreach (rule_pc[i]) begin
        rule_pc[i] = 8'd0;
      end
      rule_count = 1;
      default_action = 2'd1;
      cycle_limit = 1024;
      enable = 1'b0;
      program_address = 8'd0;
      program_data_low = 32'd0;
      trace = 1'b0;
    endfunction

    function bit is_quiesced_only(logic [11:0] address);
      return address == ADDR_RULE_COUNT || address == ADDR_DEFAULT_ACTION || address == ADDR_CYCLE_LIMIT
          || address == ADDR_PROG_DATA_HI || (address >= ADDR_RULE_PC && address < ADDR_RULE_PC + 12'h100);
    endfunction

    function bit is_decoded(logic [11:0] address);
      return address <= ADDR_INFO || (address >= ADDR_RULE_PC && address < ADDR_RULE_PC + 12'h100);
    endfunction

    function bit is_read_only(logic [11:0] address);
      return address == ADDR_STATUS || address == ADDR_HEADER_COUNT || address == ADDR_DESC_COUNT
          || address == ADDR_BEATS_DROPPED || address == ADDR_INFO;
    endfunction

    // Response to a write, given whether the cluster is quiesced
    function logic [1:0] write_response(logic [11:0] byte_address, logic [31:0] data, logic [3:0] strobe, bit quiesced);
      logic [11:0] address;
      address = {byte_address[11:2], 2'b00};
      if (!is_decoded(address)) begin
        return RESP_DECERR;
      end
      if (is_read_only(address) || strobe != 4'b1111) begin
        return RESP_SLVERR;
      end
      if (is_quiesced_only(address) && !quiesced) begin
        return RESP_SLVERR;
      end
      case (address)
        ADDR_RULE_COUNT: if (data == 0 || data > 64) return RESP_SLVERR;
        ADDR_DEFAULT_ACTION: if (data[1:0] == 2'd0) return RESP_SLVERR;
        ADDR_CYCLE_LIMIT: if (data[15:0] == 16'd0) return RESP_SLVERR;
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Effect of a write answered OKAY
    function void apply_write(logic [11:0] byte_address, logic [31:0] data);
      logic [11:0] address;
      address = {byte_address[11:2], 2'b00};
      if (address >= ADDR_RULE_PC && address < ADDR_RULE_PC + 12'h100) begin
        rule_pc[(address - ADDR_RULE_PC) >> 2] = data[7:0];
        return;
      end
      case (address)
        ADDR_CONTROL: enable = data[0];
        ADDR_RULE_COUNT: rule_count = data[6:0];
        ADDR_DEFAULT_ACTION: default_action = data[1:0];
        ADDR_CYCLE_LIMIT: cycle_limit = data[15:0];
        ADDR_PROG_ADDR: program_address = data[7:0];
        ADDR_PROG_DATA_LO: program_data_low = data;
        ADDR_PROG_DATA_HI: begin
          program_words[program_address] = {data, program_data_low};
          program_address = program_address + 8'd1;
        end
        default: ;
      endcase
    endfunction

    // Read value of a configuration register; counters and STATUS are the bench's
    function logic [31:0] read_value(logic [11:0] byte_address);
      logic [11:0] address;
      address = {byte_address[11:2], 2'b00};
      if (address >= ADDR_RULE_PC && address < ADDR_RULE_PC + 12'h100) begin
        return {24'd0, rule_pc[(address - ADDR_RULE_PC) >> 2]};
      end
      case (address)
        ADDR_CONTROL: return {31'd0, enable};
        ADDR_RULE_COUNT: return rule_count;
        ADDR_DEFAULT_ACTION: return {30'd0, default_action};
        ADDR_CYCLE_LIMIT: return cycle_limit;
        ADDR_PROG_ADDR: return {24'd0, program_address};
        ADDR_PROG_DATA_LO: return program_data_low;
        default: return 32'd0;
      endcase
    endfunction

    function job_result_t trap(job_result_t result, int cause);
      result.action = 2'd3;
      result.cause = cause[5:0];
      result.mark = 16'd0;
      return result;
    endfunction

    // Run one rule on one header
    function job_result_t run_job(int start_pc, header_view header);
      logic [63:0] registers[11];
      logic [7:0] stack_bytes[512];
      job_result_t result;
      int pc;
      int load_destination;
      int last_store_word;
      int older_store_word;

      result.action = 2'd0;
      result.cause = 6'd0;
      result.mark = 16'd0;
      result.cycles = 0;
      result.instructions = 0;
      result.taken_jumps = 0;
      foreach (registers[i]) begin
        registers[i] = 64'd0;
      end

      // Every job starts with a stack of zeros
      foreach (stack_bytes[i]) begin
        stack_bytes[i] = 8'd0;
      end
      registers[1] = HEADER_BASE;
      registers[2] = {48'd0, header.packet_length};
      registers[3] = header.hlen;
      registers[10] = STACK_TOP;
      pc = start_pc;
      load_destination = -1;
      last_store_word = -1;
      older_store_word = -1;

      forever begin
        logic [63:0] word;
        logic [7:0] opcode;
        logic [7:0] class_code;
        logic [7:0] operation;
        int dst;
        int src;
        logic [63:0] offset;
        logic [63:0] imm;
        int cost;
        int next_pc;
        bit source_is_reg;
        bit reads_dst;
        bit reads_src;
        int written_by_load;
        int store_word;

        if (pc > 255) begin
          return trap(result, CAUSE_PC_RANGE);
        end

        // Cycle limit
        if (result.cycles >= cycle_limit) begin
          result.cycles = cycle_limit;
          return trap(result, CAUSE_CYCLE_LIMIT);
        end

        word = program_words[pc];
        opcode = word[7:0];
        class_code = {5'd0, opcode[2:0]};
        operation = {opcode[7:4], 4'd0};
        source_is_reg = opcode[3];
        dst = word[11:8];
        src = word[15:12];
        offset = sign_extend({48'd0, word[31:16]}, 16);
        imm = sign_extend({32'd0, word[63:32]}, 32);
        cost = 1;
        next_pc = pc + 1;
        reads_dst = 1'b0;
        reads_src = 1'b0;
        written_by_load = -1;
        store_word = -1;

        case (class_code)

          // ALU and ALU64
          8'h04, 8'h07: begin
            bit wide;
            int bits;
            logic [63:0] a;
            logic [63:0] b;
            logic [63:0] value;
            wide = class_code == 8'h07;
            bits = wide ? 64 : 32;
            if (operation == 8'he0 || operation == 8'hf0) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (operation == 8'hd0 && wide && source_is_reg) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (dst >= 10 || (source_is_reg && operation != 8'hd0 && operation != 8'h80 && src > 10)) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if ((operation == 8'h30 || operation == 8'h90) && offset != 0 && offset != 1) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (operation == 8'hb0 && !(offset == 0 || offset == 8 || offset == 16 || (offset == 32 && wide))) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (operation == 8'hd0 && !(imm == 16 || imm == 32 || imm == 64)) begin
              return trap(result, CAUSE_UNDEFINED);
            end

            a = registers[dst];
            if (source_is_reg && operation != 8'hd0 && operation != 8'h80) begin
              b = registers[src];
              reads_src = 1'b1;
            end else begin
              b = imm;
            end
            reads_dst = operation != 8'hb0;
            if (!wide) begin
              a = zero_extend(a, 32);
              b = zero_extend(b, 32);
            end

            case (operation)
              8'h00: value = a + b;
              8'h10: value = a - b;
              8'h20: begin
                value = a * b;
                cost = MULTIPLY_CYCLES;
              end
              8'h30: begin
                cost = DIVIDE_CYCLES;
                if (b == 0) begin
                  value = 64'd0;
                end else if (offset == 1) begin
                  value = signed_divide(a, b, bits, 1'b0);
                end else begin
                  value = a / b;
                end
              end
              8'h40: value = a | b;
              8'h50: value = a & b;
              8'h60: value = a << (b & (bits - 1));
              8'h70: value = a >> (b & (bits - 1));
              8'h80: value = -a;
              8'h90: begin
                cost = DIVIDE_CYCLES;
                if (b == 0) begin
                  value = a;
                end else if (offset == 1) begin
                  value = signed_divide(a, b, bits, 1'b1);
                end else begin
                  value = a % b;
                end
              end
              8'ha0: value = a ^ b;
              8'hb0: value = offset == 0 ? b : sign_extend(b, offset);
              8'hc0: value = $signed(sign_extend(a, bits)) >>> (b & (bits - 1));
              default: begin
                if (wide || source_is_reg) begin
                  value = swap_bytes(registers[dst], imm);
                end else begin
                  value = zero_extend(registers[dst], imm);
                end
              end
            endcase
            registers[dst] = wide || operation == 8'hd0 ? value : zero_extend(value, 32);
          end

          // JMP and JMP32
          8'h05, 8'h06: begin
            bit narrow;
            bit taken;
            logic [63:0] a;
            logic [63:0] b;
            int target;
            narrow = class_code == 8'h06;
            if (operation == 8'he0 || operation == 8'hf0) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (narrow && (operation == 8'h80 || operation == 8'h90)) begin
              return trap(result, CAUSE_UNDEFINED);
            end

            // RFC 9669 defines JA, CALL and EXIT with the immediate source only
            if (source_is_reg && (operation == 8'h00 || operation == 8'h80 || operation == 8'h90)) begin
              return trap(result, CAUSE_UNDEFINED);
            end

            if (operation == 8'h80) begin
              return trap(result, CAUSE_CALL);
            end

            // Exit ends the job
            if (operation == 8'h90) begin
              logic [15:0] code;
              result.instructions++;
              result.cycles += load_destination == 0 ? 2 : 1;
              code = registers[0][15:0];
              result.mark = registers[0][31:16];
              if (code > 3) begin
                result.action = 2'd3;
                result.cause = CAUSE_RETURN_VALUE;
              end else begin
                result.action = code[1:0];
              end
              return result;
            end

            if (operation == 8'h00) begin
              taken = 1'b1;
              target = narrow ? pc + 1 + int'(imm) : pc + 1 + int'(offset);
            end else begin
              if (dst > 10 || (source_is_reg && src > 10)) begin
                return trap(result, CAUSE_UNDEFINED);
              end
              reads_dst = 1'b1;
              reads_src = source_is_reg;
              a = registers[dst];
              b = source_is_reg ? registers[src] : imm;
              if (narrow) begin
                a = sign_extend(a, 32);
                b = sign_extend(b, 32);
              end
              case (operation)
                8'h10: taken = a == b;
                8'h20: taken = narrow ? a[31:0] > b[31:0] : a > b;
                8'h30: taken = narrow ? a[31:0] >= b[31:0] : a >= b;
                8'h40: taken = (a & b) != 0;
                8'h50: taken = a != b;
                8'h60: taken = $signed(a) > $signed(b);
                8'h70: taken = $signed(a) >= $signed(b);
                8'ha0: taken = narrow ? a[31:0] < b[31:0] : a < b;
                8'hb0: taken = narrow ? a[31:0] <= b[31:0] : a <= b;
                8'hc0: taken = $signed(a) < $signed(b);
                default: taken = $signed(a) <= $signed(b);
              endcase
              target = pc + 1 + int'(offset);
            end
            if (taken) begin
              if (target < 0 || target > 255) begin
                return trap(result, CAUSE_PC_RANGE);
              end
              next_pc = target;
              cost = 2;
              result.taken_jumps++;
            end
          end

          // LD: LD_IMM64, LD_ABS and LD_IND
          8'h00: begin
            if (opcode == 8'h18) begin
              if (src >= 1 && src <= 6) begin
                return trap(result, CAUSE_MAP_LOAD);
              end
              if (src != 0 || dst >= 10) begin
                return trap(result, CAUSE_UNDEFINED);
              end
              if (pc == 255) begin
                return trap(result, CAUSE_PC_RANGE);
              end
              registers[dst] = {program_words[pc + 1][63:32], word[63:32]};
              next_pc = pc + 2;
              cost = 2;
            end else if (opcode == 8'h20 || opcode == 8'h28 || opcode == 8'h30
                      || opcode == 8'h40 || opcode == 8'h48 || opcode == 8'h50) begin
              int bytes;
              logic [63:0] position;
              logic [63:0] value;
              bytes = opcode[4:3] == 2'b00 ? 4 : opcode[4:3] == 2'b01 ? 2 : 1;
              position = imm;
              if (opcode[6]) begin
                if (src > 10) begin
                  return trap(result, CAUSE_UNDEFINED);
                end
                reads_src = 1'b1;
                position = registers[src] + imm;
              end
              if (position >= 128 || position + bytes > header.hlen) begin
                return trap(result, CAUSE_LOAD_WINDOW);
              end
              value = 64'd0;
              for (int i = 0; i < bytes; i++) begin
                value = (value << 8) | header.bytes[position + i];
              end
              registers[0] = value;
              if (position[2:0] + bytes > 8) begin
                cost = 2;
              end
              written_by_load = 0;
            end else begin
              return trap(result, CAUSE_UNDEFINED);
            end
          end

          // LDX: MEM and MEMSX
          8'h01: begin
            int bytes;
            logic [63:0] address;
            logic [63:0] value;
            bit extend_sign;
            if (!(opcode[7:5] == 3'b011 || (opcode[7:5] == 3'b100 && opcode[4:3] != 2'b11))) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (dst >= 10 || src > 10) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            extend_sign = opcode[7:5] == 3'b100;
            bytes = opcode[4:3] == 2'b00 ? 4 : opcode[4:3] == 2'b01 ? 2 : opcode[4:3] == 2'b10 ? 1 : 8;
            address = registers[src] + offset;
            reads_src = 1'b1;
            value = 64'd0;
            if (address >= HEADER_BASE && address < HEADER_BASE + 128
                && address - HEADER_BASE + bytes <= header.hlen) begin
              for (int i = bytes - 1; i >= 0; i--) begin
                value = (value << 8) | header.bytes[address - HEADER_BASE + i];
              end
              if (address[2:0] + bytes > 8) begin
                cost = 2;
              end
            end else if (address >= STACK_BASE && address <= STACK_TOP - bytes && address % bytes == 0) begin
              int position;
              position = address - STACK_BASE;
              for (int i = bytes - 1; i >= 0; i--) begin
                value = (value << 8) | stack_bytes[position + i];
              end

              // Wait for a pending store of the same word
              if (position / 8 == last_store_word) begin
                cost = 3;
              end else if (position / 8 == older_store_word) begin
                cost = 2;
              end
            end else begin
              return trap(result, CAUSE_LOAD_WINDOW);
            end
            registers[dst] = extend_sign ? sign_extend(value, 8 * bytes) : value;
            written_by_load = dst;
          end

          // ST and STX
          default: begin
            int bytes;
            logic [63:0] address;
            logic [63:0] value;
            if (opcode[7:5] == 3'b110) begin
              return trap(result, CAUSE_ATOMIC);
            end
            if (opcode[7:5] != 3'b011) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            if (dst > 10 || (class_code == 8'h03 && src > 10)) begin
              return trap(result, CAUSE_UNDEFINED);
            end
            bytes = opcode[4:3] == 2'b00 ? 4 : opcode[4:3] == 2'b01 ? 2 : opcode[4:3] == 2'b10 ? 1 : 8;
            address = registers[dst] + offset;
            reads_dst = 1'b1;
            reads_src = class_code == 8'h03;
            value = class_code == 8'h03 ? registers[src] : imm;
            if (!(address >= STACK_BASE && address <= STACK_TOP - bytes && address % bytes == 0)) begin
              return trap(result, CAUSE_STORE_WINDOW);
            end
            for (int i = 0; i < bytes; i++) begin
              stack_bytes[address - STACK_BASE + i] = value[8*i +: 8];
            end
            store_word = (address - STACK_BASE) / 8;
          end
        endcase

        // Load-use stall
        if (load_destination >= 0 && ((reads_dst && dst == load_destination) || (reads_src && src == load_destination))) begin
          cost++;
        end

        load_destination = written_by_load;
        older_store_word = last_store_word;
        last_store_word = store_word;
        if (trace) begin
          $display("  pc %3d %016h cycles %4d  r0 %016h r4 %016h r5 %016h r6 %016h", pc, word, result.cycles + cost,
                   registers[0], registers[4], registers[5], registers[6]);
          $display("                                         r7 %016h r8 %016h r9 %016h", registers[7], registers[8],
                   registers[9]);
        end
        result.instructions++;
        result.cycles += cost;
        pc = next_pc;
      end
    endfunction

    // Verdict of one header by rule order
    function verdict_t predict(header_view header);
      verdict_t verdict;
      verdict.core_cycles = 0;
      for (int rule = 0; rule < rule_count; rule++) begin
        job_result_t result;
        result = run_job(rule_pc[rule], header);
        verdict.core_cycles += result.cycles;
        if (result.action != 2'd0) begin
          verdict.descriptor = {header.tag, result.mark, rule[7:0], result.cause, result.action};
          verdict.deciding_rule = rule;
          return verdict;
        end
      end
      verdict.descriptor = {header.tag, 16'd0, 8'hFF, 6'd0, default_action};
      verdict.deciding_rule = 255;
      return verdict;
    endfunction
  endclass

endpackage
