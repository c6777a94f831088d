// Slot table and job dispatch. Slots are allocated in order at a header's
// first beat and become ready once the header is complete and its last word is
// stored in every partition. Each cycle the next two rules of the oldest ready
// slot go out on job lanes a and b to the cores with the least estimated work
// left that hold fewer than three jobs. A rule's estimate is the number of
// cycles from start to result of its last run, and a core's is the sum of its
// held jobs' estimates less the cycles its running job has run. Ties go to the
// core holding fewer jobs, then to the one whose running job started longest
// ago. A record per core keeps the slot, rule and estimate of every job it
// holds, popped in order by its results, and a slot is released only when its
// descriptor has left and none of its jobs is outstanding.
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
  input  logic [NUM_CORES-1:0]        res_aborted,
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
  localparam int ESTIMATE_WIDTH = 7;
  localparam int RUNNING_WIDTH = ESTIMATE_WIDTH + 1;
  localparam int WORK_WIDTH = ESTIMATE_WIDTH + 2;
  localparam logic [ESTIMATE_WIDTH-1:0] ESTIMATE_MAX = '1;
  // Cycles from a job's dispatch to its first instruction at the earliest,
  // through the job lane and the partition's job queue. A held job starts in
  // the cycle of the result before it unless it was dispatched too recently.
  localparam logic [2:0] START_DELAY = 3'd5;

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
  logic [NUM_CORES-1:0][WORK_WIDTH-1:0] work;
  logic [NUM_CORES-1:0][WORK_WIDTH-1:0] rank_work;
  logic [NUM_CORES-1:0]        started;
  wire  [NUM_CORES*NUM_CORES-1:0] older;
  logic [NUM_CORES*NUM_CORES-1:0] ahead;
  logic [NUM_CORES*NUM_CORES-1:0] less_work;
  logic [NUM_CORES*NUM_CORES-1:0] same_work;
  logic [NUM_CORES*NUM_CORES-1:0] first_of_pair;
  logic [NUM_CORES-1:0]        eligible;
  logic [NUM_CORES-1:0]        core_a;
  logic [NUM_CORES-1:0]        core_b;
  logic                        dispatch_a;
  logic                        dispatch_b;
  logic [NUM_CORES-1:0]        take_a;
  logic [NUM_CORES-1:0]        take_b;

  logic [63:0][ESTIMATE_WIDTH-1:0] estimate;
  logic [ESTIMATE_WIDTH-1:0]   estimate_a;
  logic [ESTIMATE_WIDTH-1:0]   estimate_b;
  logic [NUM_CORES-1:0][5:0]   finished_rule;
  logic [NUM_CORES-1:0][ESTIMATE_WIDTH-1:0] measured;
  logic [NUM_CORES-1:0]        measured_valid;
  logic                        learn;
  logic [5:0]                  learn_rule;
  logic [ESTIMATE_WIDTH-1:0]   learn_cycles;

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

  // Rule estimates
  // One estimate is learned a cycle, from the lowest-numbered core with a
  // result. A rule that has not run since reset has the estimate 0, which
  // leaves the choice to the job count and the age order.
  always_comb begin
    learn = 1'b0;
    learn_rule = '0;
    learn_cycles = '0;
    for (int k = NUM_CORES - 1; k >= 0; k--) begin
      if (measured_valid[k]) begin
        learn = 1'b1;
        learn_rule = finished_rule[k];
        learn_cycles = measured[k];
      end
    end
  end

  for (genvar r = 0; r < 64; r++) begin : rule_estimate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        estimate[r] <= '0;
      end else if (learn && learn_rule == 6'(r)) begin
        estimate[r] <= learn_cycles;
      end
    end
  end

  assign estimate_a = estimate[rule_a];
  assign estimate_b = estimate[rule_b];

  // Core choice, least work left first, then fewest jobs, then oldest
  // A job given now cannot start before its start delay, so cores with less
  // work left than that are equally soon and rank by jobs held and age. Each
  // pair is compared once.
  always_comb begin
    less_work = '0;
    same_work = '0;
    first_of_pair = '0;
    for (int k = 0; k < NUM_CORES; k++) begin
      rank_work[k] = work[k] < WORK_WIDTH'(START_DELAY) ? WORK_WIDTH'(START_DELAY) : work[k];
      eligible[k] = held[k] != 2'd3;
      ahead[k * NUM_CORES + k] = 1'b0;
    end
    for (int i = 0; i < NUM_CORES; i++) begin
      for (int j = i + 1; j < NUM_CORES; j++) begin
        less_work[i * NUM_CORES + j] = rank_work[i] < rank_work[j];
        same_work[i * NUM_CORES + j] = rank_work[i] == rank_work[j];
        first_of_pair[i * NUM_CORES + j] = held[i] < held[j] || (held[i] == held[j] && older[i * NUM_CORES + j]);
        ahead[i * NUM_CORES + j] = less_work[i * NUM_CORES + j]
            || (same_work[i * NUM_CORES + j] && first_of_pair[i * NUM_CORES + j]);
        ahead[j * NUM_CORES + i] = !ahead[i * NUM_CORES + j];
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
    logic [2:0][ESTIMATE_WIDTH-1:0] entry_estimate;
    logic [1:0] write_index;
    logic [1:0] read_index;
    logic [1:0] following_index;
    logic [1:0] count;
    logic push;
    logic [ESTIMATE_WIDTH-1:0] pushed_estimate;
    logic [RUNNING_WIDTH-1:0] running_left;
    logic [RUNNING_WIDTH-1:0] running_next;
    logic [RUNNING_WIDTH-1:0] pushed_running;
    logic [ESTIMATE_WIDTH-1:0] running_cycles;
    logic [2:0] since_push;
    logic [2:0] start_delay;
    logic [2:0] next_delay;
    logic pushed_runs;
    logic [WORK_WIDTH-1:0] core_work;
    logic [WORK_WIDTH-1:0] work_kept;
    logic [WORK_WIDTH-1:0] work_with_a;
    logic [WORK_WIDTH-1:0] work_with_b;

    assign push = take_a[k] || take_b[k];
    assign pushed_estimate = take_a[k] ? estimate_a : estimate_b;
    assign following_index = read_index == 2'd2 ? 2'd0 : read_index + 2'd1;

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
          read_index <= following_index;
        end
        count <= count + 2'(push) - 2'(res_valid[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_slot[write_index] <= select_slot;
        entry_rule[write_index] <= take_a[k] ? rule_a : rule_b;
        entry_estimate[write_index] <= pushed_estimate;
      end
    end

    // Work left
    // The running job's share counts down to zero and stays there if the job
    // outlasts its estimate. A result removes what is left of it, and the next
    // held job starts with its estimate, already counted, and its start delay.
    // The sums with either lane's estimate are formed before the lane is known.
    assign pushed_runs = count == 2'd0 || (res_valid[k] && count == 2'd1);

    always_comb begin
      if (pushed_runs) begin
        next_delay = START_DELAY;
      end else if (count == 2'd2 && since_push < START_DELAY - 3'd1) begin
        next_delay = START_DELAY - 3'd1 - since_push;
      end else begin
        next_delay = '0;
      end
    end

    always_comb begin
      if (res_valid[k] && count != 2'd1) begin
        running_next = RUNNING_WIDTH'(entry_estimate[following_index]) + RUNNING_WIDTH'(next_delay);
        work_kept = core_work - WORK_WIDTH'(running_left) + WORK_WIDTH'(next_delay);
      end else if (pushed_runs) begin
        running_next = '0;
        work_kept = '0;
      end else begin
        running_next = running_left == '0 ? '0 : running_left - 1'b1;
        work_kept = core_work - WORK_WIDTH'(running_left != '0);
      end
    end

    assign pushed_running = RUNNING_WIDTH'(pushed_estimate) + RUNNING_WIDTH'(START_DELAY);
    assign work_with_a = work_kept + WORK_WIDTH'(estimate_a);
    assign work_with_b = work_kept + WORK_WIDTH'(estimate_b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running_left <= '0;
        running_cycles <= '0;
        core_work <= '0;
        since_push <= START_DELAY;
        start_delay <= '0;
      end else begin
        if (push && pushed_runs) begin
          running_left <= pushed_running;
          core_work <= WORK_WIDTH'(pushed_running);
        end else if (push) begin
          running_left <= running_next;
          core_work <= take_a[k] ? work_with_a : work_with_b;
        end else begin
          running_left <= running_next;
          core_work <= work_kept;
        end
        if (started[k]) begin
          running_cycles <= '0;
          start_delay <= next_delay;
        end else if (running_cycles != ESTIMATE_MAX) begin
          running_cycles <= running_cycles + 1'b1;
        end
        if (push) begin
          since_push <= '0;
        end else if (since_push != START_DELAY) begin
          since_push <= since_push + 3'd1;
        end
      end
    end

    // Measured length of a finished rule
    assign measured_valid[k] = res_valid[k] && !res_aborted[k];
    assign finished_rule[k] = entry_rule[read_index];
    // The cycles counted from the start include its delay, which is taken off.
    always_comb begin
      if (running_cycles == ESTIMATE_MAX) begin
        measured[k] = ESTIMATE_MAX;
      end else if (running_cycles >= ESTIMATE_WIDTH'(start_delay)) begin
        measured[k] = running_cycles + 1'b1 - ESTIMATE_WIDTH'(start_delay);
      end else begin
        measured[k] = 7'd1;
      end
    end

    assign work[k] = core_work;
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
