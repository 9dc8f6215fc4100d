module xcheck_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import cse_pkg::*;

  localparam int CHECK_CYCLES = 200;
  localparam int AHB_LIMIT = 100;
  localparam logic [31:0] ID_VALUE = 32'h43534501;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4705 clk = ~clk;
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

  task automatic fail(input string signal);
    $display("XCHECK FAIL %s %0.3f", signal, $realtime);
    $fatal(1, "control output %s is not 0 or 1", signal);
  endtask

  task automatic check_controls();
    if ($isunknown(l2_sw_ready))
      fail("l2_sw_ready");
    if ($isunknown(l2_rq_ready))
      fail("l2_rq_ready");
    if ($isunknown(l2_rr_valid))
      fail("l2_rr_valid");
    if ($isunknown(fb_wr_valid))
      fail("fb_wr_valid");
    if ($isunknown(fb_rq_valid))
      fail("fb_rq_valid");
    if ($isunknown(fb_rd_ready))
      fail("fb_rd_ready");
    if ($isunknown(ahb_hreadyout))
      fail("ahb_hreadyout");
    if ($isunknown(ahb_hresp))
      fail("ahb_hresp");
    if ($isunknown(ahb_irq))
      fail("ahb_irq");
  endtask

  // ID read, driven and sampled at the falling edge of hclk
  task automatic read_id();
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
      if (waits > AHB_LIMIT)
        fail("ahb_hreadyout");
    end while (ahb_hready !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
      if (waits > AHB_LIMIT)
        fail("ahb_hreadyout");
    end while (ahb_hreadyout !== 1'b1);
    if ($isunknown(ahb_hrdata) || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)
      fail("ahb_hrdata");
  endtask

  initial begin
    #20;
    rst_n = 1'b1;
    hresetn = 1'b1;

    fork
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        check_controls();
      end
      begin
        repeat (4) @(posedge hclk);
        read_id();
      end
    join

    $display("XCHECK PASS");
    $finish;
  end

endmodule
