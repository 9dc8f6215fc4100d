module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cse_pkg::*;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = CHAINS - 1;
  localparam int WINDOW = 256;

  // The fabric clock runs at another rate than the core clock, so that a chain that mixes the two domains loses
  // or repeats bits. Function alone is simulated, so the rates need not be the shift mode's 10 ns.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #7 hclk = ~hclk;

  // functional inputs held idle, resets released
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic l2_sw_valid = 1'b0;
  logic [CTX_W-1:0] l2_sw_ctx = '0;
  logic [ADDR_W-1:0] l2_sw_addr = '0;
  logic [1:0] l2_sw_beat = '0;
  logic [127:0] l2_sw_data = '0;
  logic l2_rq_valid = 1'b0;
  logic [CTX_W-1:0] l2_rq_ctx = '0;
  logic [ADDR_W-1:0] l2_rq_addr = '0;
  logic [ID_W-1:0] l2_rq_id = '0;
  logic l2_rr_ready = 1'b1;
  logic fb_wr_ready = 1'b1;
  logic fb_rq_ready = 1'b1;
  logic fb_rd_valid = 1'b0;
  logic [FB_TAG_W-1:0] fb_rd_tag = '0;
  logic [1:0] fb_rd_beat = '0;
  logic [127:0] fb_rd_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  nilgai_cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2_sw_valid(l2_sw_valid),
    .l2_sw_ready(),
    .l2_sw_ctx(l2_sw_ctx),
    .l2_sw_addr(l2_sw_addr),
    .l2_sw_beat(l2_sw_beat),
    .l2_sw_data(l2_sw_data),
    .l2_rq_valid(l2_rq_valid),
    .l2_rq_ready(),
    .l2_rq_ctx(l2_rq_ctx),
    .l2_rq_addr(l2_rq_addr),
    .l2_rq_id(l2_rq_id),
    .l2_rr_valid(),
    .l2_rr_ready(l2_rr_ready),
    .l2_rr_id(),
    .l2_rr_beat(),
    .l2_rr_data(),
    .l2_rr_err(),
    .fb_wr_valid(),
    .fb_wr_ready(fb_wr_ready),
    .fb_wr_space(),
    .fb_wr_addr(),
    .fb_wr_beat(),
    .fb_wr_mask(),
    .fb_wr_data(),
    .fb_rq_valid(),
    .fb_rq_ready(fb_rq_ready),
    .fb_rq_space(),
    .fb_rq_addr(),
    .fb_rq_tag(),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_ready(),
    .fb_rd_tag(fb_rd_tag),
    .fb_rd_beat(fb_rd_beat),
    .fb_rd_data(fb_rd_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .ahb_irq()
  );

  // expected lengths, and the longest delay that the search covers
  int expected [CHAINS];
  int longest;
  int cycles;
  bit arguments_ok = 1'b1;

  // a different pseudo-random sequence into each chain, so that a chain that shows another's is seen
  bit pattern [CHAINS][];
  bit observed [CHAINS][];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
        $display("SCAN FAIL no expected length for chain %0d", c);
        arguments_ok = 1'b0;
      end
    end
    if (!$value$plusargs("longest=%d", longest)) begin
      $display("SCAN FAIL no longest chain given");
      arguments_ok = 1'b0;
    end
    if (!arguments_ok) begin
      $finish;
    end
    cycles = longest + WINDOW;

    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 * (c + 1);
      pattern[c] = new[cycles];
      observed[c] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][k] = state[0];
      end
    end
  end

  // drive on the falling edge of the chain's own clock, read once the new input has settled
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    #1;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CORE_CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      #1;
      for (int c = 0; c < CORE_CHAINS; c++) begin
        observed[c][k] = scan_out[c];
      end
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    for (int k = 0; k < cycles; k++) begin
      @(negedge hclk);
      scan_in[CHAINS-1] = pattern[CHAINS-1][k];
      #1;
      observed[CHAINS-1][k] = scan_out[CHAINS-1];
    end
    fabric_done = 1'b1;
  end

  // The delay and polarity at which an output repeats an input over every cycle from there on. Each flop
  // inverts, so the polarity must agree with the delay's parity.
  function automatic bit find_delay(input int output_chain, input int input_chain, output int delay,
                                    output bit inverted);
    for (int d = 0; d <= longest; d++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int k = d; k < cycles && match; k++) begin
          match = observed[output_chain][k] == (pattern[input_chain][k-d] ^ polarity[0]);
        end
        if (match) begin
          delay = d;
          inverted = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int failures;
    failures = 0;
    wait (core_done && fabric_done);

    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      bit inverted;
      string polarity;
      if (find_delay(c, c, delay, inverted)) begin
        polarity = "inverting";
        if (!inverted) begin
          polarity = "not inverting";
        end
        $display("SCAN chain %0d length %0d %s, expected %0d", c, delay, polarity, expected[c]);
        if (delay != expected[c]) begin
          $display("SCAN FAIL chain %0d is %0d flops long, not %0d", c, delay, expected[c]);
          failures++;
        end
        if (inverted != delay[0]) begin
          $display("SCAN FAIL chain %0d is %s after %0d flops", c, polarity, delay);
          failures++;
        end
      end else begin
        int source;
        source = -1;
        for (int other = 0; other < CHAINS && source < 0; other++) begin
          if (other != c && find_delay(c, other, delay, inverted)) begin
            source = other;
          end
        end
        $display("SCAN chain %0d length none, expected %0d", c, expected[c]);
        if (source >= 0) begin
          $display("SCAN FAIL scan_out[%0d] shows scan_in[%0d] after %0d cycles", c, source, delay);
        end else begin
          $display("SCAN FAIL scan_out[%0d] repeats no scan input within %0d cycles", c, longest);
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d faults", failures);
    end
    $finish;
  end

endmodule
