// Descriptor queue and output register. A descriptor goes straight into the
// output register when it is free and otherwise waits in a three-entry queue.
// A slot is released only after its descriptor has left, so with four slots
// the queue and the output register never hold more than four descriptors.
module cpfc_desc_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        sent
);

  logic [2:0][63:0] queue;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       queued;
  logic             load;
  logic             from_queue;
  logic             pop;
  logic             enqueue;

  assign sent = desc_valid && desc_ready;
  assign load = !desc_valid || desc_ready;
  assign from_queue = queued != 2'd0;
  assign pop = load && from_queue;
  assign enqueue = push_valid && !(load && !from_queue);

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (load) begin
      desc_valid <= from_queue || push_valid;
    end
  end

  // Neither desc_ready nor push_valid, which the merge decides late in the
  // cycle, reaches the data registers' enables. The output register loads
  // whenever it is free, and holds a stale value only while desc_valid is low.
  logic [63:0] next_data;

  assign next_data = from_queue ? queue[head] : push_data;

  always_ff @(posedge clk) begin
    if (load) begin
      desc_data <= next_data;
    end
  end

  // Queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      queued <= 2'd0;
    end else begin
      if (pop) begin
        head <= head == 2'd2 ? 2'd0 : head + 2'd1;
      end
      if (enqueue) begin
        tail <= tail == 2'd2 ? 2'd0 : tail + 2'd1;
      end
      queued <= queued + 2'(enqueue) - 2'(pop);
    end
  end

  // The tail entry is free unless the queue is full, and no descriptor can
  // arrive then. It takes the merge's data every cycle and keeps it only
  // when the tail moves on.
  always_ff @(posedge clk) begin
    if (queued != 2'd3) begin
      queue[tail] <= push_data;
    end
  end

endmodule
