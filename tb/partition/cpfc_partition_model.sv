// Instruction-level model of one job, written from the interface document.
package cpfc_partition_model;

  typedef struct {
    logic [1:0]  action;
    logic [5:0]  cause;
    logic [15:0] mark;
    int          instructions;
    int          taken_jumps;
    int          cycles;
  } job_result_t;

  class partition_model;
    logic [63:0] program_words [256];
    logic [63:0] header_words [64];
    logic [7:0]  stack_bytes [512];
    bit          stack_written [512];

    function automatic logic [63:0] sext32(logic [31:0] value);
      return {{32{value[31]}}, value};
    endfunction

    function automatic logic [63:0] sext16(logic [15:0] value);
      return {{48{value[15]}}, value};
    endfunction

    function automatic logic [7:0] header_byte(int slot, int index);
      logic [63:0] word;
      word = header_words[slot * 16 + index / 8];
      return word[8 * (index % 8) +: 8];
    endfunction

    function automatic job_result_t trap(job_result_t result, int cause);
      result.action = 2'd3;
      result.cause = 6'(cause);
      result.mark = 16'd0;
      return result;
    endfunction

    // Division and remainder with the interface's choices
    function automatic logic [63:0] divide(logic [63:0] a, logic [63:0] b, bit word32, bit signed_op, bit remainder);
      logic [63:0] x;
      logic [63:0] y;
      logic [63:0] q;
      logic [63:0] r;
      logic [63:0] minimum;
      if (word32) begin
        x = signed_op ? sext32(a[31:0]) : {32'd0, a[31:0]};
        y = signed_op ? sext32(b[31:0]) : {32'd0, b[31:0]};
        minimum = 64'hFFFF_FFFF_8000_0000;
      end else begin
        x = a;
        y = b;
        minimum = 64'h8000_0000_0000_0000;
      end
      if (y == 64'd0) begin
        q = 64'd0;
        r = x;
      end else if (signed_op && x == minimum && y == 64'hFFFF_FFFF_FFFF_FFFF) begin
        q = minimum;
        r = 64'd0;
      end else if (signed_op) begin
        q = $signed(x) / $signed(y);
        r = $signed(x) % $signed(y);
      end else begin
        q = x / y;
        r = x % y;
      end
      return remainder ? r : q;
    endfunction

    function automatic logic [63:0] byte_swap(logic [63:0] value, int bits);
      logic [63:0] swapped;
      swapped = 64'd0;
      for (int i = 0; i < bits / 8; i++) begin
        swapped[8 * (bits / 8 - 1 - i) +: 8] = value[8 * i +: 8];
      end
      return swapped;
    endfunction

    function automatic job_result_t run(int start_pc, int slot, logic [15:0] packet_length, logic [7:0] header_length,
                                        int step_limit);
      logic [63:0] r [11];
      job_result_t result;
      int pc;
      int load_destination;
      int store_word;

      result.action = 2'd0;
      result.cause = 6'd0;
      result.mark = 16'd0;
      result.instructions = 0;
      result.taken_jumps = 0;
      result.cycles = 0;
      load_destination = -1;
      store_word = -1;
      foreach (r[i]) begin
        r[i] = 64'd0;
      end
      foreach (stack_written[i]) begin
        stack_written[i] = 1'b0;
      end
      r[1] = 64'h1000;
      r[2] = {48'd0, packet_length};
      r[3] = {56'd0, header_length};
      r[10] = 64'h2000;
      pc = start_pc;

      while (result.instructions < step_limit) begin
        logic [63:0] word;
        logic [7:0]  opcode;
        logic [2:0]  class_code;
        logic [3:0]  op;
        bit          by_register;
        int          dst;
        int          src;
        int          previous_store_word;
        logic [15:0] offset;
        logic [31:0] immediate;

        if (pc < 0 || pc > 255) begin
          return trap(result, 7);
        end
        word = program_words[pc];
        opcode = word[7:0];
        class_code = opcode[2:0];
        op = opcode[7:4];
        by_register = opcode[3];
        dst = int'(word[11:8]);
        src = int'(word[15:12]);
        offset = word[31:16];
        immediate = word[63:32];
        result.instructions++;

        // Cycles: one an instruction, one more when it reads the register
        // that the load just before it writes
        begin
          bit reads_dst;
          bit reads_src;
          bit reads_r0;
          reads_dst = 1'b0;
          reads_src = 1'b0;
          reads_r0 = 1'b0;
          case (class_code)
            3'd4, 3'd7: begin
              reads_dst = op != 4'hB;
              reads_src = by_register && op != 4'h8 && op != 4'hD;
            end
            3'd5, 3'd6: begin
              reads_r0 = class_code == 3'd5 && op == 4'h9;
              reads_dst = op != 4'h0 && op != 4'h8 && op != 4'h9;
              reads_src = reads_dst && by_register;
            end
            3'd0: reads_src = opcode[7:5] == 3'd2;
            3'd1: reads_src = 1'b1;
            3'd2: reads_dst = 1'b1;
            default: begin
              reads_dst = 1'b1;
              reads_src = 1'b1;
            end
          endcase
          result.cycles++;
          if (load_destination >= 0 && ((reads_dst && dst == load_destination) || (reads_src && src == load_destination)
                                        || (reads_r0 && load_destination == 0))) begin
            result.cycles++;
          end
        end
        load_destination = -1;
        previous_store_word = store_word;
        store_word = -1;

        case (class_code)
          3'd4, 3'd7: begin
            bit word32;
            logic [63:0] a;
            logic [63:0] b;
            logic [63:0] value;
            word32 = class_code == 3'd4;
            if (dst > 9 || (by_register && src > 10 && op != 4'hD)) begin
              return trap(result, 1);
            end
            a = r[dst];
            b = by_register ? r[src] : sext32(immediate);
            case (op)
              4'h0: value = a + b;
              4'h1: value = a - b;
              4'h2: begin
                value = a * b;
                result.cycles += word32 ? 4 : 8;
              end
              4'h3, 4'h9: begin
                if (offset > 16'd1) begin
                  return trap(result, 1);
                end
                value = divide(a, b, word32, offset[0], op == 4'h9);
                result.cycles += word32 ? 33 : 65;
              end
              4'h4: value = a | b;
              4'h5: value = a & b;
              4'h6: value = word32 ? 64'(a[31:0] << b[4:0]) : a << b[5:0];
              4'h7: value = word32 ? 64'(a[31:0] >> b[4:0]) : a >> b[5:0];
              4'h8: begin
                if (by_register) begin
                  return trap(result, 1);
                end
                value = 64'd0 - a;
              end
              4'hA: value = a ^ b;
              4'hB: begin
                case (offset)
                  16'd0: value = b;
                  16'd8: value = {{56{b[7]}}, b[7:0]};
                  16'd16: value = {{48{b[15]}}, b[15:0]};
                  16'd32: begin
                    if (word32) begin
                      return trap(result, 1);
                    end
                    value = sext32(b[31:0]);
                  end
                  default: return trap(result, 1);
                endcase
              end
              4'hC: value = word32 ? 64'($signed(a[31:0]) >>> b[4:0]) : 64'($signed(a) >>> b[5:0]);
              4'hD: begin
                if (immediate != 32'd16 && immediate != 32'd32 && immediate != 32'd64) begin
                  return trap(result, 1);
                end
                if (!word32 && by_register) begin
                  return trap(result, 1);
                end
                if (!word32 || by_register) begin
                  value = byte_swap(a, int'(immediate));
                end else begin
                  value = immediate == 32'd64 ? a : a & ((64'd1 << immediate) - 64'd1);
                end
                word32 = 1'b0;
              end
              default: return trap(result, 1);
            endcase
            r[dst] = word32 ? {32'd0, value[31:0]} : value;
            pc++;
          end

          3'd5, 3'd6: begin
            bit word32;
            logic [63:0] a;
            logic [63:0] b;
            bit taken;
            int target;
            word32 = class_code == 3'd6;
            if (op == 4'h8) begin
              if (word32 || by_register) begin
                return trap(result, 1);
              end
              return trap(result, 2);
            end
            if (op == 4'h9) begin
              if (word32 || by_register) begin
                return trap(result, 1);
              end
              result.mark = r[0][31:16];
              if (r[0][15:0] > 16'd3) begin
                result.action = 2'd3;
                result.cause = 6'd9;
              end else begin
                result.action = r[0][1:0];
              end
              return result;
            end
            if (op == 4'h0) begin
              if (by_register) begin
                return trap(result, 1);
              end
              target = word32 ? pc + 1 + $signed(immediate) : pc + 1 + int'($signed(offset));
              result.taken_jumps++;
              result.cycles++;
              pc = target;
            end else begin
              if (op > 4'hD || op == 4'h8 || dst > 10 || (by_register && src > 10)) begin
                return trap(result, 1);
              end
              a = r[dst];
              b = by_register ? r[src] : sext32(immediate);
              if (word32) begin
                case (op)
                  4'h6, 4'h7, 4'hC, 4'hD: begin
                    a = sext32(a[31:0]);
                    b = sext32(b[31:0]);
                  end
                  default: begin
                    a = {32'd0, a[31:0]};
                    b = {32'd0, b[31:0]};
                  end
                endcase
              end
              case (op)
                4'h1: taken = a == b;
                4'h2: taken = a > b;
                4'h3: taken = a >= b;
                4'h4: taken = (a & b) != 64'd0;
                4'h5: taken = a != b;
                4'h6: taken = $signed(a) > $signed(b);
                4'h7: taken = $signed(a) >= $signed(b);
                4'hA: taken = a < b;
                4'hB: taken = a <= b;
                4'hC: taken = $signed(a) < $signed(b);
                default: taken = $signed(a) <= $signed(b);
              endcase
              if (taken) begin
                result.taken_jumps++;
                result.cycles++;
                pc = pc + 1 + int'($signed(offset));
              end else begin
                pc++;
              end
            end
          end

          3'd0: begin
            if (opcode == 8'h18) begin
              if (dst > 9 || src > 6) begin
                return trap(result, 1);
              end
              if (src != 0) begin
                return trap(result, 3);
              end
              if (pc == 255) begin
                return trap(result, 7);
              end
              r[dst] = {program_words[pc + 1][63:32], immediate};
              result.cycles++;
              pc += 2;
            end else if ((opcode[7:5] == 3'd1 || opcode[7:5] == 3'd2) && opcode[4:3] != 2'b11) begin
              logic [63:0] header_offset;
              int size;
              logic [63:0] value;
              if (opcode[7:5] == 3'd2 && src > 10) begin
                return trap(result, 1);
              end
              size = opcode[4:3] == 2'b00 ? 4 : opcode[4:3] == 2'b01 ? 2 : 1;
              header_offset = sext32(immediate);
              if (opcode[7:5] == 3'd2) begin
                header_offset = header_offset + r[src];
              end
              if (header_offset >= 64'd128 || header_offset + 64'(size) > {56'd0, header_length}) begin
                return trap(result, 5);
              end
              value = 64'd0;
              for (int i = 0; i < size; i++) begin
                value = {value[55:0], header_byte(slot, int'(header_offset) + i)};
              end
              if (int'(header_offset[2:0]) + size > 8) begin
                result.cycles++;
              end
              r[0] = value;
              load_destination = 0;
              pc++;
            end else begin
              return trap(result, 1);
            end
          end

          3'd1: begin
            logic [63:0] address;
            int size;
            logic [63:0] value;
            bit sign_extend;
            if (dst > 9 || src > 10 || !(opcode[7:5] == 3'd3 || (opcode[7:5] == 3'd4 && opcode[4:3] != 2'b11))) begin
              return trap(result, 1);
            end
            sign_extend = opcode[7:5] == 3'd4;
            case (opcode[4:3])
              2'b00: size = 4;
              2'b01: size = 2;
              2'b10: size = 1;
              default: size = 8;
            endcase
            address = r[src] + sext16(offset);
            value = 64'd0;
            if (address >= 64'h1000 && address < 64'h1080 && address - 64'h1000 + 64'(size) <= {56'd0, header_length}) begin
              for (int i = size - 1; i >= 0; i--) begin
                value = {value[55:0], header_byte(slot, int'(address - 64'h1000) + i)};
              end
              if (int'(address[2:0]) + size > 8) begin
                result.cycles++;
              end
            end else if (address >= 64'h1E00 && address <= 64'h1FFF && address % 64'(size) == 64'd0) begin
              if (int'(address[63:3]) == previous_store_word) begin
                result.cycles++;
              end
              // Bytes that this job has not stored read as zero
              for (int i = size - 1; i >= 0; i--) begin
                int index;
                index = int'(address - 64'h1E00) + i;
                value = {value[55:0], stack_written[index] ? stack_bytes[index] : 8'h00};
              end
            end else begin
              return trap(result, 5);
            end
            if (sign_extend) begin
              case (size)
                1: value = {{56{value[7]}}, value[7:0]};
                2: value = {{48{value[15]}}, value[15:0]};
                default: value = sext32(value[31:0]);
              endcase
            end
            r[dst] = value;
            load_destination = dst;
            pc++;
          end

          3'd2, 3'd3: begin
            logic [63:0] address;
            logic [63:0] data;
            int size;
            if (dst > 10 || (class_code == 3'd3 && src > 10)) begin
              return trap(result, 1);
            end
            if (class_code == 3'd3 && opcode[7:5] == 3'd6 && (opcode[4:3] == 2'b00 || opcode[4:3] == 2'b11)) begin
              return trap(result, 4);
            end
            if (opcode[7:5] != 3'd3) begin
              return trap(result, 1);
            end
            case (opcode[4:3])
              2'b00: size = 4;
              2'b01: size = 2;
              2'b10: size = 1;
              default: size = 8;
            endcase
            address = r[dst] + sext16(offset);
            data = class_code == 3'd3 ? r[src] : sext32(immediate);
            if (!(address >= 64'h1E00 && address <= 64'h1FFF && address % 64'(size) == 64'd0)) begin
              return trap(result, 6);
            end
            for (int i = 0; i < size; i++) begin
              stack_bytes[int'(address - 64'h1E00) + i] = data[8 * i +: 8];
              stack_written[int'(address - 64'h1E00) + i] = 1'b1;
            end
            store_word = int'(address[63:3]);
            pc++;
          end

          default: return trap(result, 1);
        endcase
      end
      return trap(result, 8);
    endfunction
  endclass

endpackage
