// Verdict merge. Results of every core are registered together with the slot
// and rule of the job they belong to, and each open slot keeps the lowest rule
// that returned a final action. A slot is decided when every rule below that
// one (or below the rule count, if there is none) has been dispatched and has
// reported, that is, no such job is still held by a core or waiting in the
// result register. The oldest decided slot retires its descriptor.
module cpfc_merge #(
  parameter int NUM_CORES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_CORES-1:0]      res_valid,
  input  logic [NUM_CORES-1:0]      res_aborted,
  input  logic [NUM_CORES-1:0][1:0] res_action,
  input  logic [NUM_CORES-1:0][5:0] res_cause,
  input  logic [NUM_CORES-1:0][15:0] res_mark,
  input  logic [NUM_CORES-1:0][1:0] head_slot,
  input  logic [NUM_CORES-1:0][5:0] head_rule,
  input  logic [NUM_CORES-1:0][2:0] held_valid,
  input  logic [NUM_CORES-1:0][2:0][1:0] held_slot,
  input  logic [NUM_CORES-1:0][2:0][5:0] held_rule,
  input  logic [3:0][6:0]           dispatched,

  output logic [NUM_CORES-1:0]      result_valid,
  output logic [NUM_CORES-1:0][1:0] result_slot,

  input  logic                      header_start,
  input  logic [1:0]                next_slot,
  input  logic [3:0][31:0]          slot_tag,
  input  logic [6:0]                rule_count,
  input  logic [1:0]                default_action,

  output logic [3:0]                decided,
  output logic [3:0]                deciding,
  output logic                      push_valid,
  output logic [63:0]               push_data
);

  logic [NUM_CORES-1:0]             result_aborted;
  logic [NUM_CORES-1:0][1:0]        result_action;
  logic [NUM_CORES-1:0][5:0]        result_cause;
  logic [NUM_CORES-1:0][15:0]       result_mark;
  logic [NUM_CORES-1:0][5:0]        result_rule;

  logic [3:0]                       open;
  logic [3:0]                       best_valid;
  logic [3:0][5:0]                  best_rule;
  logic [3:0][1:0]                  best_action;
  logic [3:0][5:0]                  best_cause;
  logic [3:0][15:0]                 best_mark;

  logic [NUM_CORES-1:0][NUM_CORES-1:0] precedes;
  logic [3:0][NUM_CORES-1:0]        reported;
  logic [3:0][NUM_CORES-1:0]        final_action;
  logic [3:0][NUM_CORES-1:0]        wins;
  logic [NUM_CORES-1:0]             below_best;

  logic [3:0][6:0]                  limit;
  logic [NUM_CORES-1:0][3:0]        waiting;
  logic [NUM_CORES-1:0][3:0][1:0]   waiting_slot;
  logic [3:0]                       decided_now;
  logic [1:0]                       retire_slot;
  logic [31:0]                      push_tag;
  logic [31:0]                      push_verdict;

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_aborted <= res_aborted;
    result_action <= res_action;
    result_cause <= res_cause;
    result_mark <= res_mark;
    result_slot <= head_slot;
    result_rule <= head_rule;
  end

  // Rule order among this cycle's results
  for (genvar i = 0; i < NUM_CORES; i++) begin : order_row
    for (genvar j = 0; j < NUM_CORES; j++) begin : order_column
      if (i < j) begin : below
        assign precedes[i][j] = result_rule[i] < result_rule[j];
      end else if (i > j) begin : above
        assign precedes[i][j] = !precedes[j][i];
      end else begin : same
        assign precedes[i][j] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < NUM_CORES; k++) begin : core_best
    assign below_best[k] = !best_valid[result_slot[k]] || result_rule[k] < best_rule[result_slot[k]];
  end

  // Results of one slot always carry distinct rules, so pairwise order is
  // enough to find the lowest final action among them.
  for (genvar s = 0; s < 4; s++) begin : slot_merge
    for (genvar k = 0; k < NUM_CORES; k++) begin : core_merge
      logic [NUM_CORES-1:0] not_beaten;

      assign reported[s][k] = result_valid[k] && !result_aborted[k] && result_slot[k] == 2'(s);
      assign final_action[s][k] = reported[s][k] && result_action[k] != 2'd0;

      for (genvar j = 0; j < NUM_CORES; j++) begin : rival
        assign not_beaten[j] = !final_action[s][j] || precedes[k][j];
      end

      assign wins[s][k] = final_action[s][k] && below_best[k] && &not_beaten;
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      decided <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (header_start && next_slot == 2'(s)) begin
          open[s] <= 1'b1;
        end else if (push_valid && retire_slot == 2'(s)) begin
          open[s] <= 1'b0;
        end
        if (header_start && next_slot == 2'(s)) begin
          decided[s] <= 1'b0;
        end else if (decided_now[s]) begin
          decided[s] <= 1'b1;
        end
      end
    end
  end

  // A closed slot clears its best result at every edge, which also covers
  // reset, since open is cleared first.
  for (genvar s = 0; s < 4; s++) begin : slot_best
    always_ff @(posedge clk) begin
      if (!open[s]) begin
        best_valid[s] <= 1'b0;
      end else if (wins[s] != '0) begin
        best_valid[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < NUM_CORES; k++) begin
        if (wins[s][k]) begin
          best_rule[s] <= result_rule[k];
          best_action[s] <= result_action[k];
          best_cause[s] <= result_cause[k];
          best_mark[s] <= result_mark[k];
        end
      end
    end
  end

  // Decision. An aborted job never lies below the deciding rule, because a
  // slot is aborted only once it is decided, so a job that leaves the records
  // as aborted cannot hide an unreported rule.
  for (genvar s = 0; s < 4; s++) begin : slot_limit
    assign limit[s] = best_valid[s] ? {1'b0, best_rule[s]} : rule_count;
  end

  for (genvar k = 0; k < NUM_CORES; k++) begin : core_waiting
    assign waiting[k][3] = result_valid[k] && {1'b0, result_rule[k]} < limit[result_slot[k]];
    assign waiting_slot[k][3] = result_slot[k];

    for (genvar e = 0; e < 3; e++) begin : entry
      assign waiting[k][e] = held_valid[k][e] && {1'b0, held_rule[k][e]} < limit[held_slot[k][e]];
      assign waiting_slot[k][e] = held_slot[k][e];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : slot_decision
    logic [NUM_CORES-1:0][3:0] blocking;

    for (genvar k = 0; k < NUM_CORES; k++) begin : core_blocking
      for (genvar e = 0; e < 4; e++) begin : entry
        assign blocking[k][e] = waiting[k][e] && waiting_slot[k][e] == 2'(s);
      end
    end

    assign decided_now[s] = open[s] && dispatched[s] >= limit[s] && blocking == '0;
  end

  assign deciding = decided_now;

  // Retirement in slot order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= 2'd0;
    end else if (push_valid) begin
      retire_slot <= retire_slot + 2'd1;
    end
  end

  assign push_valid = decided_now[retire_slot];
  assign push_tag = slot_tag[retire_slot];
  assign push_verdict = best_valid[retire_slot]
      ? {best_mark[retire_slot], 2'b00, best_rule[retire_slot], best_cause[retire_slot], best_action[retire_slot]}
      : {16'd0, 8'hFF, 6'd0, default_action};
  assign push_data = {push_tag, push_verdict};

endmodule
