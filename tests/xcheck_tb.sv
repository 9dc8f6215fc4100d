module xcheck_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import cse_pkg::*;

  localparam int SETTLE_CYCLES = 1600;
  localparam int AHB_LIMIT = 100;
  localparam logic [31:0] ID_VALUE = 32'h43534501;
  localparam int CONTROLS = 9;

  // clocks at their nominal periods with an unrelated phase; the resets are unknown until they are asserted
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  initial begin
    #0.2173;
    forever #0.4705 clk = ~clk;
  end

  always #1.25 hclk = ~hclk;

  // inputs, held at known values
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
  logic ahb_hready;

  // outputs
  logic [15:0] scan_out;
  logic l2_sw_ready;
  logic l2_rq_ready;
  logic l2_rr_valid;
  logic [ID_W-1:0] l2_rr_id;
  logic [1:0] l2_rr_beat;
  logic [127:0] l2_rr_data;
  logic l2_rr_err;
  logic fb_wr_valid;
  logic [1:0] fb_wr_space;
  logic [ADDR_W-1:0] fb_wr_addr;
  logic [1:0] fb_wr_beat;
  logic [1:0] fb_wr_mask;
  logic [127:0] fb_wr_data;
  logic fb_rq_valid;
  logic [1:0] fb_rq_space;
  logic [ADDR_W-1:0] fb_rq_addr;
  logic [FB_TAG_W-1:0] fb_rq_tag;
  logic fb_rd_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  nilgai_cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2_sw_valid(l2_sw_valid),
    .l2_sw_ready(l2_sw_ready),
    .l2_sw_ctx(l2_sw_ctx),
    .l2_sw_addr(l2_sw_addr),
    .l2_sw_beat(l2_sw_beat),
    .l2_sw_data(l2_sw_data),
    .l2_rq_valid(l2_rq_valid),
    .l2_rq_ready(l2_rq_ready),
    .l2_rq_ctx(l2_rq_ctx),
    .l2_rq_addr(l2_rq_addr),
    .l2_rq_id(l2_rq_id),
    .l2_rr_valid(l2_rr_valid),
    .l2_rr_ready(l2_rr_ready),
    .l2_rr_id(l2_rr_id),
    .l2_rr_beat(l2_rr_beat),
    .l2_rr_data(l2_rr_data),
    .l2_rr_err(l2_rr_err),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_ready(fb_wr_ready),
    .fb_wr_space(fb_wr_space),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_beat(fb_wr_beat),
    .fb_wr_mask(fb_wr_mask),
    .fb_wr_data(fb_wr_data),
    .fb_rq_valid(fb_rq_valid),
    .fb_rq_ready(fb_rq_ready),
    .fb_rq_space(fb_rq_space),
    .fb_rq_addr(fb_rq_addr),
    .fb_rq_tag(fb_rq_tag),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_ready(fb_rd_ready),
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
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  // the first time each control output is unknown after the first release
  string names [CONTROLS] = '{"l2_sw_ready", "l2_rq_ready", "l2_rr_valid", "fb_wr_valid", "fb_rq_valid", "fb_rd_ready",
                              "ahb_hreadyout", "ahb_hresp", "ahb_irq"};
  realtime first_unknown [CONTROLS];
  bit checking = 1'b0;
  int errors = 0;

  function automatic logic [CONTROLS-1:0] controls();
    return {ahb_irq, ahb_hresp, ahb_hreadyout, fb_rd_ready, fb_rq_valid, fb_wr_valid, l2_rr_valid, l2_rq_ready,
            l2_sw_ready};
  endfunction

  task automatic sample();
    logic [CONTROLS-1:0] value;
    value = controls();
    for (int i = 0; i < CONTROLS; i++)
      if ((value[i] === 1'bx || value[i] === 1'bz) && first_unknown[i] < 0.0)
        first_unknown[i] = $realtime;
  endtask

  always @(negedge clk)
    if (checking)
      sample();

  always @(negedge hclk)
    if (checking)
      sample();

  // ID read, driven and sampled at the falling edge of hclk; a read that a fabric reset cuts is not judged
  task automatic read_id(input bit judge);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < AHB_LIMIT);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_LIMIT);
    if (judge && (waits >= AHB_LIMIT || $isunknown(ahb_hrdata) || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)) begin
      $display("XCHECK FAIL ID read at %0.3f ns: hreadyout %b hresp %b hrdata %h", $realtime, ahb_hreadyout, ahb_hresp,
               ahb_hrdata);
      errors++;
    end
  endtask

  // restores of a context that is not enabled, each answered with the error
  task automatic restores(input int count);
    l2_rq_ctx = 3'd5;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      l2_rq_valid = 1'b1;
      l2_rq_addr = ADDR_W'(i);
      l2_rq_id = ID_W'(i);
    end
    @(negedge clk);
    l2_rq_valid = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      first_unknown[i] = -1.0;

    // both resets together for the minimum length, from the unknown state
    #7.31;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #10.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge hclk);
    read_id(1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // the core reset alone for the minimum length, with restores and a register read under way
    $display("core reset alone from %0.3f ns", $realtime);
    fork
      restores(40);
      read_id(1'b0);
      begin
        repeat (17) @(posedge clk);
        #0.31;
        rst_n = 1'b0;
        #10.0;
        rst_n = 1'b1;
      end
    join
    repeat (400) @(posedge clk);
    read_id(1'b1);

    // the fabric reset alone for the minimum length, with restores and a register read under way
    $display("fabric reset alone from %0.3f ns", $realtime);
    fork
      restores(40);
      read_id(1'b0);
      begin
        repeat (5) @(posedge hclk);
        #0.77;
        hresetn = 1'b0;
        #10.0;
        hresetn = 1'b1;
      end
    join
    repeat (400) @(posedge clk);
    read_id(1'b1);
    repeat (100) @(posedge clk);

    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0.0) begin
        $display("XCHECK FAIL %s unknown from %0.3f ns", names[i], first_unknown[i]);
        errors++;
      end
    end
    if (errors > 0)
      $fatal(1, "%0d control outputs or reads unknown or wrong after reset", errors);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
