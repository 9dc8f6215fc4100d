module cse_sync (
  // fabric side
  input  logic hclk,
  input  logic hrst,
  input  logic fabric_valid,
  output logic fabric_ready,
  input  logic fabric_write,
  input  logic [11:0] fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic fabric_done,
  output logic fabric_error,
  output logic [31:0] fabric_rdata,
  output logic fabric_irq,

  // core side
  input  logic clk,
  input  logic rst,
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic access_error,
  input  logic [31:0] access_rdata,
  input  logic core_irq
);

  logic hrst_q;
  logic hold;
  logic request;
  logic waiting;
  logic issue;
  logic answered;
  logic held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic ack_seen;
  logic echo_seen;

  logic rst_q;
  logic request_seen;
  logic request_q;
  logic hold_seen;
  logic pending;
  logic start;
  logic busy;
  logic ack;
  logic echo;
  logic answer_error;
  logic [31:0] answer_rdata;

  // fabric side

  always_ff @(posedge hclk) begin
    hrst_q <= hrst;
  end

  cse_sync_cell u_ack_sync (
    .clk(hclk),
    .d(ack),
    .q(ack_seen)
  );

  cse_sync_cell u_echo_sync (
    .clk(hclk),
    .d(echo),
    .q(echo_seen)
  );

  cse_sync_cell u_irq_sync (
    .clk(hclk),
    .d(core_irq),
    .q(fabric_irq)
  );

  // link handshake: hold stays up after a fabric reset until the core echoes it
  always_ff @(posedge hclk) begin
    if (hrst_q) begin
      hold <= 1'b1;
    end else if (echo_seen) begin
      hold <= 1'b0;
    end
  end

  assign fabric_ready = !hrst_q && !hold && !echo_seen && !waiting && (request == ack_seen);
  assign issue = fabric_valid && fabric_ready;
  assign answered = waiting && (request == ack_seen);

  // the toggle clears one cycle after hold rises, so the core sees hold first
  always_ff @(posedge hclk) begin
    if (hold) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= !request;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_q) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      held_write <= fabric_write;
      held_addr <= fabric_addr;
      held_wdata <= fabric_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_q) begin
      fabric_done <= 1'b0;
    end else begin
      fabric_done <= answered;
    end
  end

  always_ff @(posedge hclk) begin
    if (answered) begin
      fabric_error <= answer_error;
      fabric_rdata <= answer_rdata;
    end
  end

  // core side

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  cse_sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  cse_sync_cell u_hold_sync (
    .clk(clk),
    .d(hold),
    .q(hold_seen)
  );

  // one stage more than hold, so a toggle is never seen ahead of the hold that caused it
  always_ff @(posedge clk) begin
    request_q <= request_seen;
  end

  assign pending = request_q != ack;
  assign start = !hold_seen && !rst_q && !busy && pending;

  always_ff @(posedge clk) begin
    if (hold_seen || rst_q) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  // while the fabric is held the toggle is followed without an answer, and while
  // the core is in reset every request is answered with an error
  always_ff @(posedge clk) begin
    if (hold_seen || rst_q) begin
      ack <= request_q;
    end else if (busy && access_done) begin
      ack <= !ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_seen && rst_q && pending) begin
      answer_error <= 1'b1;
      answer_rdata <= '0;
    end else if (!hold_seen && !rst_q && busy && access_done) begin
      answer_error <= access_error;
      answer_rdata <= access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    echo <= hold_seen && !busy && !pending;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

endmodule
