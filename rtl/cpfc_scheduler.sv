// Slot table and job dispatch. Slots are allocated in order at a header's
// first beat and become ready once the header is complete and stored in every
// partition. Each cycle the next two rules of the oldest ready slot go to the
// cores with the least estimated work left, then fewest jobs, then oldest
// running job, among those that hold fewer than three jobs and are within
// three units of the least work left of any core, the rule with the larger
// estimate to the first core. A slot's rules go out in rule order from the
// first rule of 45 cycles or more and wrap round to rule 0. A rule's estimate
// is the length of its last run in units of four cycles, and a core's work
// counts down one unit every four cycles and is set again from its held jobs'
// estimates at each result.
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
  output logic                        dispatch_wrap,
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
  input  logic [3:0]                  deciding,
  input  logic                        desc_sent,

  output logic                        idle,
  output logic [2:0]                  slots_in_use
);

  localparam int COUNT_WIDTH = $clog2(3 * NUM_CORES + 1);
  // Estimates and work are kept in units of four cycles, rounded up, and an
  // estimate saturates at 15 units (60 cycles).
  localparam int ESTIMATE_WIDTH = 4;
  localparam int CYCLES_WIDTH = ESTIMATE_WIDTH + 2;
  localparam int HELD_WIDTH = ESTIMATE_WIDTH + 1;
  localparam int WORK_WIDTH = ESTIMATE_WIDTH + 2;
  localparam logic [ESTIMATE_WIDTH-1:0] ESTIMATE_MAX = '1;
  localparam logic [CYCLES_WIDTH-1:0] RUN_MAX = '1;
  // Cycles from a job's dispatch to its first instruction at the earliest,
  // through the job lane and the partition's job queue. A held job starts in
  // the cycle of the result before it unless it was dispatched too recently.
  localparam logic [2:0] START_DELAY = 3'd5;
  localparam logic [1:0] START_UNITS = 2'd2;
  localparam logic [WORK_WIDTH-1:0] NEAR_UNITS = WORK_WIDTH'(3);
  localparam int TABLE_ENTRIES = 32;
  // A rule is long from 12 units (45 cycles). Behind the 20 or so cycles of
  // work that the cores hold when a header's last rules go out, a rule of up
  // to 44 cycles still ends within the 84 cycles that four slots give a
  // header.
  localparam logic [ESTIMATE_WIDTH-1:0] LONG_UNITS = ESTIMATE_WIDTH'(12);

  logic [3:0]                  in_use;
  logic [3:0]                  complete;
  logic [3:0]                  written;
  logic [3:0][15:0]            slot_length;
  logic [3:0][7:0]             slot_hlen;
  logic [3:0]                  allocate;
  logic [3:0]                  finish;
  logic [3:0]                  store;
  logic [3:0]                  release_slot;

  logic [3:0][5:0]             next_rule;
  logic [3:0]                  last_rule;
  logic [3:0]                  passed_zero;
  logic [3:0][6:0]             rules_left;
  logic [3:0][COUNT_WIDTH-1:0] outstanding;
  logic [3:0]                  sent;
  logic [3:0]                  abort_sent;
  logic [1:0]                  sent_slot;

  logic [3:0]                  left_after;
  logic [3:0]                  ready_next;
  logic [3:0]                  ready;
  logic [3:0]                  selected;
  wire  [15:0]                 allocated_before;
  logic                        select_valid;
  logic [1:0]                  select_slot;
  logic [5:0]                  select_rule;
  logic                        second_rule;
  logic [5:0]                  rule_a;
  logic [5:0]                  rule_b;
  logic                        select_last;
  logic                        rule_b_last;
  logic [5:0]                  after_a;
  logic [5:0]                  after_b;
  logic                        after_b_last;
  logic [5:0]                  first_rule;
  logic                        first_last;
  logic [5:0]                  long_rule;
  logic                        long_known;

  logic [NUM_CORES-1:0][1:0]   held;
  logic [NUM_CORES-1:0][WORK_WIDTH-1:0] work;
  logic [NUM_CORES-1:0][WORK_WIDTH-1:0] rank_work;
  logic [NUM_CORES-1:0]        started;
  wire  [NUM_CORES*NUM_CORES-1:0] older;
  logic [NUM_CORES*NUM_CORES-1:0] ahead;
  logic [NUM_CORES*NUM_CORES-1:0] first_of_pair;
  logic [NUM_CORES-1:0]        least;
  logic [WORK_WIDTH-1:0]       least_work;
  logic [NUM_CORES-1:0]        near;
  logic [WORK_WIDTH-1:0]       least_kept;
  logic [NUM_CORES-1:0]        eligible;
  logic [NUM_CORES-1:0]        core_a;
  logic [NUM_CORES-1:0]        core_b;
  logic                        dispatch_a;
  logic                        dispatch_b;
  logic                        swap_lanes;
  logic                        one_eligible;
  logic                        two_eligible;
  logic [NUM_CORES-1:0]        take_a;
  logic [NUM_CORES-1:0]        take_b;

  logic [TABLE_ENTRIES-1:0][ESTIMATE_WIDTH-1:0] estimate;
  logic [ESTIMATE_WIDTH-1:0]   estimate_a;
  logic [ESTIMATE_WIDTH-1:0]   estimate_b;
  logic [1:0]                  phase;
  logic                        unit_end;
  logic [NUM_CORES-1:0][5:0]   finished_rule;
  logic [NUM_CORES-1:0][ESTIMATE_WIDTH-1:0] measured;
  logic [NUM_CORES-1:0]        measured_valid;
  logic                        learn;
  logic [5:0]                  learn_rule;
  logic [ESTIMATE_WIDTH-1:0]   learn_units;
  logic [ESTIMATE_WIDTH-1:0]   learn_estimate;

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
  // A slot's readiness is registered a cycle ahead from the state it will
  // have, after this cycle's dispatch, completion, store and decision, and the
  // oldest ready slot is found from the allocation order. The slot choice is
  // then a few gates from registers at the head of the dispatch path. Rotating
  // from next_slot over the slots' state there cost about 100 ps.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (select_slot != 2'(s) || !dispatch_a) begin
        left_after[s] = rules_left[s] != '0;
      end else if (dispatch_b) begin
        left_after[s] = rules_left[s] > 7'd2;
      end else begin
        left_after[s] = rules_left[s] > 7'd1;
      end
      ready_next[s] = in_use[s] && (complete[s] || finish[s]) && (written[s] || store[s])
          && !decided[s] && !deciding[s] && left_after[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  // Allocation order
  // Bit 4 * i + j is set while slot i was allocated before slot j. One bit of
  // each pair is stored, as in the age order.
  for (genvar i = 0; i < 4; i++) begin : allocation
    for (genvar j = 0; j < 4; j++) begin : pair
      if (i < j) begin : stored
        logic first_allocated;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first_allocated <= 1'b1;
          end else if (allocate[j]) begin
            first_allocated <= 1'b1;
          end else if (allocate[i]) begin
            first_allocated <= 1'b0;
          end
        end

        assign allocated_before[i * 4 + j] = first_allocated;
        assign allocated_before[j * 4 + i] = !first_allocated;
      end else if (i == j) begin : self
        assign allocated_before[i * 4 + j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      selected[s] = ready[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s) begin
          selected[s] = selected[s] && (!ready[j] || allocated_before[s * 4 + j]);
        end
      end
    end
  end

  assign select_valid = ready != '0;
  assign select_slot = {selected[3] || selected[2], selected[3] || selected[1]};

  assign select_rule = next_rule[select_slot];
  assign select_last = last_rule[select_slot];
  assign second_rule = rules_left[select_slot] != 7'd1;
  assign rule_a = select_rule;
  assign rule_b = (select_rule + 6'd1) & {6{!select_last}};
  assign dispatch_rule = rule_a;
  assign dispatch_wrap = select_last;

  // Dispatch order
  // A slot's rules go out in rule order from its first rule and wrap round to
  // rule 0. The first rule is the lowest-numbered long rule, so that the short
  // rules ahead of it go last and the long rules go out while cores are still
  // free rather than queue behind them. It is fixed when the slot is
  // allocated. The long rule is kept from the estimates as they are learned,
  // and is given up when its own estimate falls below long. Each slot keeps a
  // flag for lane b wrapping round, so that the rules after either lane come
  // from registers ahead of the lane enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_rule <= '0;
      long_known <= 1'b0;
    end else if (learn && learn_estimate >= LONG_UNITS && (!long_known || learn_rule < long_rule)) begin
      long_rule <= learn_rule;
      long_known <= 1'b1;
    end else if (learn && learn_estimate < LONG_UNITS && learn_rule == long_rule) begin
      long_known <= 1'b0;
    end
  end

  assign first_rule = long_known && {1'b0, long_rule} < rule_count ? long_rule : 6'd0;
  assign first_last = {1'b0, first_rule} + 7'd1 == rule_count;
  assign after_a = rule_b;
  assign rule_b_last = {1'b0, after_a} + 7'd1 == rule_count;
  assign after_b = rule_b_last ? 6'd0 : after_a + 6'd1;
  assign after_b_last = {1'b0, after_b} + 7'd1 == rule_count;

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

  // Units of four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign unit_end = phase == 2'd3;

  // Rule estimates
  // One estimate is learned a cycle, from the lowest-numbered core with a
  // result. A rule that has not run since reset has the estimate 0, which
  // leaves the choice to the job count and the age order. Rules r and r + 32
  // share an entry, which halves the table. Rule sets of more than 32 rules
  // then see the last run of either.
  always_comb begin
    learn = 1'b0;
    learn_rule = '0;
    learn_units = '0;
    for (int k = NUM_CORES - 1; k >= 0; k--) begin
      if (measured_valid[k]) begin
        learn = 1'b1;
        learn_rule = finished_rule[k];
        learn_units = measured[k];
      end
    end
  end

  for (genvar r = 0; r < TABLE_ENTRIES; r++) begin : rule_estimate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        estimate[r] <= '0;
      end else if (learn && learn_rule[4:0] == 5'(r)) begin
        estimate[r] <= learn_estimate;
      end
    end
  end

  // A run of n cycles after its start delay counted n - 1 and takes
  // (n - 1) / 4 + 1 units, n / 4 rounded up.
  assign learn_estimate = learn_units == ESTIMATE_MAX ? ESTIMATE_MAX : learn_units + 1'b1;
  assign estimate_a = estimate[rule_a[4:0]];
  assign estimate_b = select_last ? estimate[0] : estimate[5'(rule_a[4:0] + 5'd1)];

  // Core choice, least work left first, then fewest jobs, then oldest
  // A job given now cannot start before its start delay, so cores with less
  // work left than that are equally soon and rank by jobs held and age. Each
  // pair is compared once.
  always_comb begin
    first_of_pair = '0;
    for (int k = 0; k < NUM_CORES; k++) begin
      rank_work[k] = work[k] < WORK_WIDTH'(START_UNITS) ? WORK_WIDTH'(START_UNITS) : work[k];
      ahead[k * NUM_CORES + k] = 1'b0;
    end
    for (int i = 0; i < NUM_CORES; i++) begin
      for (int j = i + 1; j < NUM_CORES; j++) begin
        first_of_pair[i * NUM_CORES + j] = held[i] < held[j] || (held[i] == held[j] && older[i * NUM_CORES + j]);
        ahead[i * NUM_CORES + j] = {rank_work[i], !first_of_pair[i * NUM_CORES + j]}
            < {rank_work[j], first_of_pair[i * NUM_CORES + j]};
        ahead[j * NUM_CORES + i] = !ahead[i * NUM_CORES + j];
      end
    end
  end

  // Cores near the least work left
  // The ranking is a total order, so exactly one core is ahead of all others,
  // full or not, and it has the least work left. A core more than NEAR_UNITS
  // above that takes no job, and the job waits for a near core to free an
  // entry rather than queue behind far more work. The least work is taken
  // from the previous cycle to keep it off the dispatch path. A value one
  // cycle old can hold a job back for a cycle or let one more core take a
  // job, and it follows the least work every cycle.
  always_comb begin
    least_work = '0;
    for (int k = 0; k < NUM_CORES; k++) begin
      least[k] = 1'b1;
      for (int j = 0; j < NUM_CORES; j++) begin
        if (j != k) begin
          least[k] = least[k] && ahead[k * NUM_CORES + j];
        end
      end
      least_work = least_work | (least[k] ? rank_work[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_kept <= '0;
    end else begin
      least_kept <= least_work;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      near[k] = {1'b0, rank_work[k]} <= {1'b0, least_kept} + {1'b0, NEAR_UNITS};
      eligible[k] = held[k] != 2'd3 && near[k];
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

  // Lanes that dispatch
  // The ranking is a total order, so lane a finds a core whenever one core is
  // eligible and lane b whenever two are. Counting the eligible cores keeps
  // the lane enables and the lane swap off the path through the ranking.
  always_comb begin
    one_eligible = 1'b0;
    two_eligible = 1'b0;
    for (int k = 0; k < NUM_CORES; k++) begin
      two_eligible = two_eligible || (one_eligible && eligible[k]);
      one_eligible = one_eligible || eligible[k];
    end
  end

  assign dispatch_a = select_valid && one_eligible;
  assign dispatch_b = select_valid && second_rule && two_eligible;

  // Longer job to the first core
  // When two cores may take a job and the second rule has the larger
  // estimate, the rules change cores, so that a header's long rule is not
  // queued behind more work than its short ones. The slot choice arrives
  // late, so the swap is decided before it is known whether the second rule
  // exists. The last rule of an odd count can then go to the second core if
  // the table entry after it holds a larger estimate.
  assign swap_lanes = two_eligible && estimate_b > estimate_a;
  assign take_a = dispatch_a ? (swap_lanes ? core_b : core_a) : '0;
  assign take_b = dispatch_b ? (swap_lanes ? core_a : core_b) : '0;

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
        next_rule[s] <= 6'd0;
        last_rule[s] <= 1'b0;
        passed_zero[s] <= 1'b0;
        rules_left[s] <= 7'd0;
        outstanding[s] <= '0;
        sent[s] <= 1'b0;
        abort_sent[s] <= 1'b0;
      end else begin
        if (allocate[s]) begin
          next_rule[s] <= first_rule;
          last_rule[s] <= first_last && first_rule != 6'd0;
          passed_zero[s] <= first_rule == 6'd0;
          rules_left[s] <= rule_count;
        end else begin
          if (added[s] == 2'd1) begin
            next_rule[s] <= after_a;
            last_rule[s] <= rule_b_last && !passed_zero[s];
          end else if (added[s] == 2'd2) begin
            next_rule[s] <= after_b;
            last_rule[s] <= after_b_last && !passed_zero[s];
          end
          if (added[s] != 2'd0 && (select_last || (added[s] == 2'd2 && rule_b_last))) begin
            passed_zero[s] <= 1'b1;
          end
          rules_left[s] <= rules_left[s] - 7'(added[s]);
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
    logic [CYCLES_WIDTH-1:0] run_cycles;
    logic [2:0] since_push;
    logic [2:0] delay_left;
    logic [2:0] next_delay;
    logic pushed_runs;
    logic [HELD_WIDTH-1:0] held_left;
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
    // The work counts down to zero. A result sets it again from the
    // estimates of the jobs still held and the next one's start delay, so a
    // job that ran longer or shorter than its estimate leaves no error. The
    // sums with either lane's estimate are formed before the lane is known.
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
      held_left = '0;
      for (int e = 0; e < 3; e++) begin
        if (entry_valid[e] && 2'(e) != read_index) begin
          held_left = held_left + HELD_WIDTH'(entry_estimate[e]);
        end
      end
    end

    always_comb begin
      if (res_valid[k] && count != 2'd1) begin
        work_kept = WORK_WIDTH'(held_left) + WORK_WIDTH'(next_delay != '0) + WORK_WIDTH'(next_delay > 3'd4);
      end else if (pushed_runs) begin
        work_kept = '0;
      end else begin
        work_kept = core_work - WORK_WIDTH'(unit_end && core_work != '0);
      end
    end

    assign work_with_a = work_kept + WORK_WIDTH'(estimate_a);
    assign work_with_b = work_kept + WORK_WIDTH'(estimate_b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_cycles <= '0;
        core_work <= '0;
        since_push <= START_DELAY;
        delay_left <= '0;
      end else begin
        if (push && pushed_runs) begin
          core_work <= WORK_WIDTH'(pushed_estimate) + WORK_WIDTH'(START_UNITS);
        end else if (push) begin
          core_work <= take_a[k] ? work_with_a : work_with_b;
        end else begin
          core_work <= work_kept;
        end
        // The run is counted once its start delay has passed.
        if (started[k]) begin
          run_cycles <= '0;
          delay_left <= next_delay;
        end else if (delay_left != '0) begin
          delay_left <= delay_left - 3'd1;
        end else if (run_cycles != RUN_MAX) begin
          run_cycles <= run_cycles + 1'b1;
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
    assign measured[k] = run_cycles[CYCLES_WIDTH-1:2];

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
  // Rules dispatched from rule 0 on, as the merge counts them. A slot that
  // starts from a later rule shows none until it has wrapped round.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (rules_left[s] == '0) begin
        dispatched[s] = 7'd64;
      end else if (passed_zero[s]) begin
        dispatched[s] = {1'b0, next_rule[s]};
      end else begin
        dispatched[s] = 7'd0;
      end
    end
  end

endmodule
