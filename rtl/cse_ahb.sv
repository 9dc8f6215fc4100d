module cse_ahb (
  input  logic hclk,
  input  logic rst,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic ahb_irq,

  // crossing
  output logic request_valid,
  input  logic request_ready,
  output logic request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic response_valid,
  input  logic response_error,
  input  logic [31:0] response_rdata,
  input  logic irq_level
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic accept;
  logic size_ok;
  logic [1:0] taken_q;
  logic error_q;
  logic keep;

  // address phase
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'd2;

  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      request_write <= ahb_hwrite;
      request_addr <= ahb_haddr;
    end
  end

  // data phase
  assign request_valid = state == ISSUE;
  assign request_wdata = ahb_hwdata;

  // The slave takes its reset from the synchronizer with no register of its own, so that a 10 ns reset reaches it
  // by the fourth edge even when the synchronizer resolves a cycle late. An address phase is taken while the reset
  // still passes the synchronizer, because a master may start a transfer at the first edge after hresetn rises; it
  // waits in HOLD. A master drives no transfer while hresetn is low (AMBA AHB-Lite specification, section "Reset"),
  // and rst is high from the second edge of a reset, so taken_q and error_q are low at the first edge at which rst
  // resets the slave. HOLD is kept only in the two edges after its address phase (one, and one more for a
  // synchronizer that resolves a cycle late) and ERROR only in the edge after it was entered, so a state at
  // power-up is always reset.
  always_ff @(posedge hclk) begin
    taken_q <= {taken_q[0], state == IDLE && accept};
    error_q <= (state == IDLE && accept && !size_ok) || (state == WAIT && response_valid && response_error && !rst);
  end

  assign keep = (state == IDLE && accept) || (state == HOLD && |taken_q) || (state == ERROR && error_q);

  always_ff @(posedge hclk) begin
    if (rst && !keep) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept && !size_ok) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept && rst) begin
            state <= HOLD;
            ahb_hreadyout <= 1'b0;
          end else if (accept) begin
            state <= ISSUE;
            ahb_hreadyout <= 1'b0;
          end
        end
        HOLD: begin
          if (!rst) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (request_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid && response_error) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (response_valid) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && response_valid) begin
      ahb_hrdata <= response_error ? 32'd0 : response_rdata;
    end
  end

  // interrupt
  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_level;
    end
  end

endmodule
