// Configuration registers in the clk domain. An access arrives from the
// AXI4-Lite slave as a held request level, is carried out in one cycle, and is
// answered with a held acknowledge level and response, which falls again once
// the request has fallen. Program words and the cycle limit leave on the
// broadcast bus, the cycle limit also once after every reset.
module cpfc_rule_loader #(
  parameter int NUM_CORES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        request_strobe_full,
  output logic        response_valid,
  output logic [1:0]  response_code,
  output logic [31:0] response_data,

  input  logic        scheduler_idle,
  input  logic [2:0]  slots_in_use,
  input  logic        header_counted,
  input  logic        desc_sent,
  input  logic        beat_dropped,

  output logic        enable,
  output logic [6:0]  rule_count,
  output logic [1:0]  default_action,
  input  logic [5:0]  dispatch_rule,
  input  logic        dispatch_wrap,
  output logic [7:0]  pc_a,
  output logic [7:0]  pc_b,

  output logic        config_valid,
  output logic        config_prog,
  output logic [7:0]  config_address,
  output logic [63:0] config_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam logic [9:0] ADDRESS_CONTROL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_RULE_COUNT = 10'h002;
  localparam logic [9:0] ADDRESS_DEFAULT_ACTION = 10'h003;
  localparam logic [9:0] ADDRESS_CYCLE_LIMIT = 10'h004;
  localparam logic [9:0] ADDRESS_PROG_ADDR = 10'h005;
  localparam logic [9:0] ADDRESS_PROG_DATA_LO = 10'h006;
  localparam logic [9:0] ADDRESS_PROG_DATA_HI = 10'h007;
  localparam logic [9:0] ADDRESS_HEADER_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_DESC_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_BEATS_DROPPED = 10'h00A;
  localparam logic [9:0] ADDRESS_INFO = 10'h00B;

  localparam logic [31:0] INFO_VALUE = 32'h0004_0100 + 32'(NUM_CORES);

  logic [15:0]      cycle_limit;
  logic [7:0]       prog_address;
  logic [31:0]      prog_data_low;
  logic [31:0]      header_count;
  logic [31:0]      desc_count;
  logic [31:0]      dropped_count;
  logic             desc_event;
  logic             dropped_event;
  logic [63:0][7:0] rule_pc;
  logic             rule_clk;
  logic [31:0][7:0] even_pc;
  logic [31:0][7:0] odd_pc;
  logic [4:0]       even_index;
  logic [4:0]       odd_index;

  logic             limit_pending;
  logic             settled;

  logic             access;
  logic             quiesced;
  logic             rule_entry;
  logic [5:0]       rule_index;
  logic             decoded;
  logic             read_only;
  logic             quiesced_only;
  logic             out_of_range;
  logic             write_done;
  logic [31:0]      read_value;
  logic             rule_write;
  logic             limit_write;
  logic             prog_write;
  logic             limit_send;

  assign access = request_valid && !response_valid;
  assign quiesced = !enable && scheduler_idle;

  // Decode
  assign rule_entry = request_address[9:6] == 4'h1;
  assign rule_index = request_address[5:0];

  always_comb begin
    decoded = rule_entry || request_address <= ADDRESS_INFO;
    read_only = 1'b0;
    quiesced_only = rule_entry;
    out_of_range = 1'b0;
    read_value = 32'd0;
    if (rule_entry) begin
      read_value = {24'd0, rule_pc[rule_index]};
    end else begin
      case (request_address)
        ADDRESS_CONTROL: begin
          read_value = {31'd0, enable};
        end
        ADDRESS_STATUS: begin
          read_only = 1'b1;
          read_value = {25'd0, slots_in_use, 2'd0, enable, quiesced};
        end
        ADDRESS_RULE_COUNT: begin
          quiesced_only = 1'b1;
          out_of_range = request_data[6:0] == 7'd0 || request_data[6:0] > 7'd64;
          read_value = {25'd0, rule_count};
        end
        ADDRESS_DEFAULT_ACTION: begin
          quiesced_only = 1'b1;
          out_of_range = request_data[1:0] == 2'd0;
          read_value = {30'd0, default_action};
        end
        ADDRESS_CYCLE_LIMIT: begin
          quiesced_only = 1'b1;
          out_of_range = request_data[15:0] == 16'd0;
          read_value = {16'd0, cycle_limit};
        end
        ADDRESS_PROG_ADDR: begin
          read_value = {24'd0, prog_address};
        end
        ADDRESS_PROG_DATA_LO: begin
          read_value = prog_data_low;
        end
        ADDRESS_PROG_DATA_HI: begin
          quiesced_only = 1'b1;
        end
        ADDRESS_HEADER_COUNT: begin
          read_only = 1'b1;
          read_value = header_count;
        end
        ADDRESS_DESC_COUNT: begin
          read_only = 1'b1;
          read_value = desc_count;
        end
        ADDRESS_BEATS_DROPPED: begin
          read_only = 1'b1;
          read_value = dropped_count;
        end
        ADDRESS_INFO: begin
          read_only = 1'b1;
          read_value = INFO_VALUE;
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  assign write_done = access && request_write && decoded && !read_only && request_strobe_full
      && !out_of_range && (quiesced || !quiesced_only);

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (access) begin
      response_valid <= 1'b1;
    end else if (!request_valid) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      if (!decoded) begin
        response_code <= RESPONSE_DECERR;
      end else if (request_write && !write_done) begin
        response_code <= RESPONSE_SLVERR;
      end else begin
        response_code <= RESPONSE_OKAY;
      end
      response_data <= request_write ? 32'd0 : read_value;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      rule_count <= 7'd1;
      default_action <= 2'd1;
      cycle_limit <= 16'd1024;
      prog_address <= 8'd0;
      prog_data_low <= 32'd0;
    end else if (write_done && !rule_entry) begin
      case (request_address)
        ADDRESS_CONTROL: enable <= request_data[0];
        ADDRESS_RULE_COUNT: rule_count <= request_data[6:0];
        ADDRESS_DEFAULT_ACTION: default_action <= request_data[1:0];
        ADDRESS_CYCLE_LIMIT: cycle_limit <= request_data[15:0];
        ADDRESS_PROG_ADDR: prog_address <= request_data[7:0];
        ADDRESS_PROG_DATA_LO: prog_data_low <= request_data;
        ADDRESS_PROG_DATA_HI: prog_address <= prog_address + 8'd1;
        default: begin
        end
      endcase
    end
  end

  // Counters. Descriptor and dropped-beat events come from port handshakes
  // late in the cycle, so they are registered before they are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_event <= 1'b0;
      dropped_event <= 1'b0;
      header_count <= 32'd0;
      desc_count <= 32'd0;
      dropped_count <= 32'd0;
    end else begin
      desc_event <= desc_sent;
      dropped_event <= beat_dropped;
      header_count <= header_count + 32'(header_counted);
      desc_count <= desc_count + 32'(desc_event);
      dropped_count <= dropped_count + 32'(dropped_event);
    end
  end

  // Rule table
  assign rule_write = write_done && rule_entry;

  cpfc_clock_gate rule_gate (
    .clk(clk),
    .enable(rule_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    if (!rst_n) begin
      rule_pc <= '0;
    end else if (rule_write) begin
      rule_pc[rule_index] <= request_data[7:0];
    end
  end

  // Lane a reads rule r and lane b rule r + 1, so one of them is even and the
  // other odd. Each half of the table then needs one read port for dispatch.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      even_pc[i] = rule_pc[2 * i];
      odd_pc[i] = rule_pc[2 * i + 1];
    end
  end

  assign even_index = dispatch_rule[5:1] + 5'(dispatch_rule[0]);
  assign odd_index = dispatch_rule[5:1];
  assign pc_a = dispatch_rule[0] ? odd_pc[odd_index] : even_pc[even_index];
  // Lane b wraps round to rule 0 after the last rule.
  assign pc_b = dispatch_wrap ? rule_pc[0] : dispatch_rule[0] ? even_pc[even_index] : odd_pc[odd_index];

  // Words for the broadcast bus
  assign limit_write = write_done && request_address == ADDRESS_CYCLE_LIMIT;
  assign prog_write = write_done && request_address == ADDRESS_PROG_DATA_HI;
  assign limit_send = limit_write || (limit_pending && settled && !access);

  // The partitions leave reset one cycle after this logic, because their reset
  // is registered once more, so the setting after reset waits one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
      limit_pending <= 1'b1;
      config_valid <= 1'b0;
    end else begin
      settled <= 1'b1;
      if (limit_send) begin
        limit_pending <= 1'b0;
      end
      config_valid <= limit_send || prog_write;
    end
  end

  always_ff @(posedge clk) begin
    if (prog_write) begin
      config_prog <= 1'b1;
      config_address <= prog_address;
      config_data <= {request_data, prog_data_low};
    end else if (limit_send) begin
      config_prog <= 1'b0;
      config_address <= cpfc_pkg::SETTING_CYCLE_LIMIT;
      config_data <= {48'd0, limit_write ? request_data[15:0] : cycle_limit};
    end
  end

endmodule
