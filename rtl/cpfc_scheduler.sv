// Slot table and job dispatch. Slots are allocated in order at a header's
// first beat and become ready once the header is complete and its last word is
// stored in every partition. Each cycle the next two rules of the oldest ready
// slot go out on job lanes a and b to the least loaded cores that hold fewer
// than three jobs, and among equally loaded cores to the one whose running job
// started longest ago. A record per core keeps the slot and rule of every job
// it holds, popped in order by its results, and a slot is released only when
// its descriptor has left and none of its jobs is outstanding.
module cpfc_scheduler #(
  parameter int NUM_CORES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        header_start,
  input  logic [31:0]                 header_tag,
  input  logic [15:0]                 header_length,
  input  logic                        header_end,
  input  logic [1:0]                  end_slot,
  input  logic [7:0]                  end_hlen,
  input  logic                        written_valid,
  input  logic [1:0]                  written_slot,
  output logic                        slot_available,
  output logic [1:0]                  next_slot,
  output logic [3:0][31:0]            slot_tag,

  input  logic [6:0]                  rule_count,
  output logic [5:0]                  dispatch_rule,
  input  logic [7:0]                  pc_a,
  input  logic [7:0]                  pc_b,

  output logic [7:0]                  job_a_pc,
  output logic [1:0]                  job_a_slot,
  output logic [15:0]                 job_a_len,
  output logic [7:0]                  job_a_hlen,
  output logic [7:0]                  job_b_pc,
  output logic [1:0]                  job_b_slot,
  output logic [15:0]                 job_b_len,
  output logic [7:0]                  job_b_hlen,
  output logic [NUM_CORES-1:0]        job_take_a,
  output logic [NUM_CORES-1:0]        job_take_b,
  output logic                        abort_valid,
  output logic [1:0]                  abort_slot,

  input  logic [NUM_CORES-1:0]        res_valid,
  output logic [NUM_CORES-1:0][1:0]   head_slot,
  output logic [NUM_CORES-1:0][5:0]   head_rule,
  output logic [NUM_CORES-1:0][2:0]   held_valid,
  output logic [NUM_CORES-1:0][2:0][1:0] held_slot,
  output logic [NUM_CORES-1:0][2:0][5:0] held_rule,
  output logic [3:0][6:0]             dispatched,
  input  logic [NUM_CORES-1:0]        result_valid,
  input  logic [NUM_CORES-1:0][1:0]   result_slot,

  input  logic [3:0]                  decided,
  input  logic                        desc_sent,

  output logic                        idle,
  output logic [2:0]                  slots_in_use
);

  localparam int COUNT_WIDTH = $clog2(3 * NUM_CORES + 1);

  logic [3:0]                  in_use;
  logic [3:0]                  complete;
  logic [3:0]                  written;
  logic [3:0][15:0]            slot_length;
  logic [3:0][7:0]             slot_hlen;
  logic [3:0]                  allocate;
  logic [3:0]                  finish;
  logic [3:0]                  store;
  logic [3:0]                  release_slot;

  logic [3:0][6:0]             next_rule;
  logic [3:0][COUNT_WIDTH-1:0] outstanding;
  logic [3:0]                  sent;
  logic [3:0]                  abort_sent;
  logic [1:0]                  sent_slot;

  logic [3:0]                  candidate;
  logic                        select_valid;
  logic [1:0]                  select_slot;
  logic [6:0]                  select_rule;
  logic                        second_rule;
  logic [5:0]                  rule_a;
  logic [5:0]                  rule_b;

  logic [NUM_CORES-1:0][1:0]   held;
  logic [NUM_CORES-1:0]        started;
  wire  [NUM_CORES*NUM_CORES-1:0] older;
  logic [NUM_CORES*NUM_CORES-1:0] ahead;
  logic [NUM_CORES-1:0]        eligible;
  logic [NUM_CORES-1:0]        core_a;
  logic [NUM_CORES-1:0]        core_b;
  logic                        dispatch_a;
  logic                        dispatch_b;
  logic [NUM_CORES-1:0]        take_a;
  logic [NUM_CORES-1:0]        take_b;

  logic [3:0][1:0]             added;
  logic [3:0][COUNT_WIDTH-1:0] reported;

  logic [3:0]                  abort_wanted;
  logic [1:0]                  abort_pick;
  logic                        abort_issue;

  // Slot events
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      allocate[s] = header_start && next_slot == 2'(s);
      finish[s] = header_end && end_slot == 2'(s);
      store[s] = written_valid && written_slot == 2'(s);
      release_slot[s] = in_use[s] && sent[s] && outstanding[s] == '0;
    end
  end

  // Slot records, each behind its own clock gate
  for (genvar s = 0; s < 4; s++) begin : slot
    logic gated_clk;
    logic in_use_bit;
    logic complete_bit;
    logic written_bit;
    logic [31:0] tag;
    logic [15:0] length;
    logic [7:0] hlen;

    cpfc_clock_gate gate (
      .clk(clk),
      .enable(allocate[s] || finish[s] || store[s] || release_slot[s] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        in_use_bit <= 1'b0;
        complete_bit <= 1'b0;
        written_bit <= 1'b0;
      end else begin
        if (allocate[s]) begin
          in_use_bit <= 1'b1;
        end else if (release_slot[s]) begin
          in_use_bit <= 1'b0;
        end
        if (finish[s]) begin
          complete_bit <= 1'b1;
        end else if (release_slot[s]) begin
          complete_bit <= 1'b0;
        end
        if (store[s]) begin
          written_bit <= 1'b1;
        end else if (release_slot[s]) begin
          written_bit <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (allocate[s]) begin
        tag <= header_tag;
        length <= header_length;
      end
      if (finish[s]) begin
        hlen <= end_hlen;
      end
    end

    assign in_use[s] = in_use_bit;
    assign complete[s] = complete_bit;
    assign written[s] = written_bit;
    assign slot_tag[s] = tag;
    assign slot_length[s] = length;
    assign slot_hlen[s] = hlen;
  end

  // Allocation and release order
  assign slot_available = !in_use[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 2'd0;
      sent_slot <= 2'd0;
    end else begin
      if (header_start) begin
        next_slot <= next_slot + 2'd1;
      end
      if (desc_sent) begin
        sent_slot <= sent_slot + 2'd1;
      end
    end
  end

  // Oldest ready slot with undispatched rules
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = in_use[s] && complete[s] && written[s] && !decided[s] && next_rule[s] != rule_count;
    end
  end

  always_comb begin
    select_valid = 1'b0;
    select_slot = next_slot;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[next_slot + 2'(i)]) begin
        select_valid = 1'b1;
        select_slot = next_slot + 2'(i);
      end
    end
  end

  assign select_rule = next_rule[select_slot];
  assign second_rule = select_rule + 7'd1 != rule_count;
  assign rule_a = select_rule[5:0];
  assign rule_b = select_rule[5:0] + 6'd1;
  assign dispatch_rule = rule_a;

  // Core age order
  // A core becomes the youngest when it is given a job while idle and when a
  // result leaves it, since it then starts its next held job. Cores that do so
  // in the same cycle keep index order. Only the pairs below the diagonal are
  // stored, and reset leaves the order a total one, lower index older.
  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      started[k] = res_valid[k] || ((take_a[k] || take_b[k]) && held[k] == 2'd0);
    end
  end

  for (genvar i = 0; i < NUM_CORES; i++) begin : age
    for (genvar j = 0; j < NUM_CORES; j++) begin : pair
      if (i < j) begin : stored
        logic first_older;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first_older <= 1'b1;
          end else if (started[i] && started[j]) begin
            first_older <= 1'b1;
          end else if (started[i]) begin
            first_older <= 1'b0;
          end else if (started[j]) begin
            first_older <= 1'b1;
          end
        end

        assign older[i * NUM_CORES + j] = first_older;
        assign older[j * NUM_CORES + i] = !first_older;
      end else if (i == j) begin : self
        assign older[i * NUM_CORES + j] = 1'b0;
      end
    end
  end

  // Core choice, least loaded first, then oldest
  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      eligible[k] = held[k] != 2'd3;
      for (int j = 0; j < NUM_CORES; j++) begin
        ahead[k * NUM_CORES + j] = held[k] < held[j] || (held[k] == held[j] && older[k * NUM_CORES + j]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      core_a[k] = eligible[k];
      core_b[k] = eligible[k];
      for (int j = 0; j < NUM_CORES; j++) begin
        if (j != k) begin
          core_a[k] = core_a[k] && (!eligible[j] || ahead[k * NUM_CORES + j]);
        end
      end
    end
    for (int k = 0; k < NUM_CORES; k++) begin
      core_b[k] = core_b[k] && !core_a[k];
      for (int j = 0; j < NUM_CORES; j++) begin
        if (j != k) begin
          core_b[k] = core_b[k] && (!eligible[j] || core_a[j] || ahead[k * NUM_CORES + j]);
        end
      end
    end
  end

  assign dispatch_a = select_valid && core_a != '0;
  assign dispatch_b = select_valid && second_rule && core_b != '0;
  assign take_a = dispatch_a ? core_a : '0;
  assign take_b = dispatch_b ? core_b : '0;

  // Job lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_take_a <= '0;
      job_take_b <= '0;
    end else begin
      job_take_a <= take_a;
      job_take_b <= take_b;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_a) begin
      job_a_pc <= pc_a;
      job_a_slot <= select_slot;
      job_a_len <= slot_length[select_slot];
      job_a_hlen <= slot_hlen[select_slot];
    end
    if (dispatch_b) begin
      job_b_pc <= pc_b;
      job_b_slot <= select_slot;
      job_b_len <= slot_length[select_slot];
      job_b_hlen <= slot_hlen[select_slot];
    end
  end

  // Abort of decided slots
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      abort_wanted[s] = in_use[s] && decided[s] && !abort_sent[s] && outstanding[s] != '0;
    end
  end

  always_comb begin
    abort_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (abort_wanted[s]) begin
        abort_pick = 2'(s);
      end
    end
  end

  assign abort_issue = abort_wanted != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else begin
      abort_valid <= abort_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_issue) begin
      abort_slot <= abort_pick;
    end
  end

  // Per-slot progress
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      added[s] = select_slot == 2'(s) ? 2'(dispatch_a) + 2'(dispatch_b) : 2'd0;
      reported[s] = '0;
      for (int k = 0; k < NUM_CORES; k++) begin
        reported[s] = reported[s] + COUNT_WIDTH'(result_valid[k] && result_slot[k] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        next_rule[s] <= 7'd0;
        outstanding[s] <= '0;
        sent[s] <= 1'b0;
        abort_sent[s] <= 1'b0;
      end else begin
        if (allocate[s]) begin
          next_rule[s] <= 7'd0;
        end else begin
          next_rule[s] <= next_rule[s] + 7'(added[s]);
        end
        outstanding[s] <= outstanding[s] + COUNT_WIDTH'(added[s]) - reported[s];
        if (desc_sent && sent_slot == 2'(s)) begin
          sent[s] <= 1'b1;
        end else if (release_slot[s]) begin
          sent[s] <= 1'b0;
        end
        if (abort_issue && abort_pick == 2'(s)) begin
          abort_sent[s] <= 1'b1;
        end else if (release_slot[s]) begin
          abort_sent[s] <= 1'b0;
        end
      end
    end
  end

  // Job records
  for (genvar k = 0; k < NUM_CORES; k++) begin : record
    logic [2:0] entry_valid;
    logic [2:0][1:0] entry_slot;
    logic [2:0][5:0] entry_rule;
    logic [1:0] write_index;
    logic [1:0] read_index;
    logic [1:0] count;
    logic push;

    assign push = take_a[k] || take_b[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
        write_index <= 2'd0;
        read_index <= 2'd0;
        count <= 2'd0;
      end else begin
        for (int e = 0; e < 3; e++) begin
          if (push && write_index == 2'(e)) begin
            entry_valid[e] <= 1'b1;
          end else if (res_valid[k] && read_index == 2'(e)) begin
            entry_valid[e] <= 1'b0;
          end
        end
        if (push) begin
          write_index <= write_index == 2'd2 ? 2'd0 : write_index + 2'd1;
        end
        if (res_valid[k]) begin
          read_index <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
        end
        count <= count + 2'(push) - 2'(res_valid[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_slot[write_index] <= select_slot;
        entry_rule[write_index] <= take_a[k] ? rule_a : rule_b;
      end
    end

    assign held[k] = count;
    assign head_slot[k] = entry_slot[read_index];
    assign head_rule[k] = entry_rule[read_index];
    assign held_valid[k] = entry_valid;
    assign held_slot[k] = entry_slot;
    assign held_rule[k] = entry_rule;
  end

  // Status
  always_comb begin
    slots_in_use = 3'd0;
    for (int s = 0; s < 4; s++) begin
      slots_in_use = slots_in_use + 3'(in_use[s]);
    end
  end

  assign idle = in_use == '0 && held == '0;
  assign dispatched = next_rule;

endmodule
