// AXI4-Lite slave in the clk_axil domain. It takes one write and one read at a
// time and passes each to the clk domain as a held request level, writes
// first. The access is answered when the acknowledge level comes back, and a
// new request goes out only after the acknowledge has fallen, so both sides
// are idle after a reset of either one. The clk domain takes its reset one
// clk_axil cycle after this slave sees it, so no ready is high at an edge at
// which the clk registers are in reset. An access still waiting when the reset
// is seen goes out after it, and one already passed on is answered SLVERR.
module cpfc_axil_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_full,
  input  logic        response_valid,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  logic       write_ready;
  logic       read_ready;
  logic       write_taken;
  logic       read_taken;
  logic       write_pending;
  logic       read_pending;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       write_waiting;
  logic       read_waiting;
  logic       issue;
  logic       answer;
  logic       cut;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign axil_arready = read_ready;

  assign write_taken = write_ready && axil_awvalid && axil_wvalid;
  assign read_taken = read_ready && axil_arvalid;
  assign write_waiting = write_pending || write_taken;
  assign read_waiting = read_pending || read_taken;

  assign cut = !core_reset_n;
  assign issue = !request_valid && !response_valid && !cut && (write_waiting || read_waiting);
  assign answer = request_valid && response_valid && !cut;

  // Address phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_pending && !axil_bvalid && core_reset_n && axil_awvalid && axil_wvalid;
      read_ready <= !read_ready && !read_pending && !axil_rvalid && core_reset_n && axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_taken) begin
      write_address <= axil_awaddr[11:2];
      request_data <= axil_wdata;
      request_strobe_full <= axil_wstrb == 4'hF;
    end
    if (read_taken) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // Request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (cut || answer) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
      request_write <= write_waiting;
    end
  end

  assign request_address = request_write ? write_address : read_address;

  // Write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= 2'd0;
    end else if (cut && request_valid && request_write) begin
      write_pending <= 1'b0;
      axil_bvalid <= 1'b1;
      axil_bresp <= RESPONSE_SLVERR;
    end else if (answer && request_write) begin
      write_pending <= 1'b0;
      axil_bvalid <= 1'b1;
      axil_bresp <= response_code;
    end else begin
      if (write_taken) begin
        write_pending <= 1'b1;
      end
      if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= 2'd0;
      axil_rdata <= 32'd0;
    end else if (cut && request_valid && !request_write) begin
      read_pending <= 1'b0;
      axil_rvalid <= 1'b1;
      axil_rresp <= RESPONSE_SLVERR;
      axil_rdata <= 32'd0;
    end else if (answer && !request_write) begin
      read_pending <= 1'b0;
      axil_rvalid <= 1'b1;
      axil_rresp <= response_code;
      axil_rdata <= response_data;
    end else begin
      if (read_taken) begin
        read_pending <= 1'b1;
      end
      if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
