`timescale 1ns / 1fs

module cse_regs_path_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTX_STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] KEY_SHADOW = 12'h020;
  localparam logic [11:0] CTX_SHADOW = 12'h048;
  localparam logic [11:0] ROOT_SHADOW_LO = 12'h050;
  localparam logic [11:0] ROOT_SHADOW_HI = 12'h054;
  localparam logic [11:0] ROOT_LO = 12'h060;
  localparam logic [11:0] CTX_TABLE = 12'h0A0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic core_rst;
  logic fabric_rst;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic ahb_irq;

  logic request_valid;
  logic request_ready;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic response_valid;
  logic response_error;
  logic [31:0] response_rdata;
  logic irq_level;

  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic core_irq;

  logic [255:0] key0;
  logic [255:0] key1;
  logic [63:0] h0;
  logic [63:0] h1;
  logic [7:0] ctx_enable;
  logic [7:0] ctx_key_slot;
  logic [103:0] ctx_region;
  logic [7:0] save_ok;
  logic root_wr_valid;
  logic [2:0] root_wr_ctx;
  logic [55:0] root_wr_value;
  logic fail_clear_valid;
  logic [2:0] fail_clear_ctx;
  logic flush_valid;
  logic [2:0] flush_ctx;
  logic flush_ready = 1'b0;
  logic flush_done = 1'b0;
  logic [7:0] busy = '0;
  logic [7:0] flushed = 8'hFF;
  logic [7:0] failed = '0;
  logic [447:0] roots = '0;
  logic fail_event = 1'b0;
  logic [2:0] fail_ctx = '0;
  logic drop_event = 1'b0;

  int errors = 0;
  int crossed = 0;
  int dropped = 0;
  int refused = 0;
  int longest_wait = 0;
  int accesses = 0;
  logic last_write;
  logic [11:0] last_addr;
  logic [31:0] last_wdata;
  int root_commits = 0;
  logic [2:0] last_root_ctx;
  logic [55:0] last_root_value;

  // clocks with an unrelated phase
  initial begin
    #0.3131;
    forever #0.4705 clk = !clk;
  end

  initial begin
    forever #1.25 hclk = !hclk;
  end

  cse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  cse_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .rst(fabric_rst)
  );

  cse_ahb u_ahb (
    .hclk(hclk),
    .rst(fabric_rst),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .ahb_hrdata(hrdata),
    .ahb_irq(ahb_irq),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .irq_level(irq_level)
  );

  cse_sync u_sync (
    .hclk(hclk),
    .hrst(fabric_rst),
    .fabric_valid(request_valid),
    .fabric_ready(request_ready),
    .fabric_write(request_write),
    .fabric_addr(request_addr),
    .fabric_wdata(request_wdata),
    .fabric_done(response_valid),
    .fabric_error(response_error),
    .fabric_rdata(response_rdata),
    .fabric_irq(irq_level),
    .clk(clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_irq(core_irq)
  );

  cse_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .key0(key0),
    .key1(key1),
    .h0(h0),
    .h1(h1),
    .ctx_enable(ctx_enable),
    .ctx_key_slot(ctx_key_slot),
    .ctx_region(ctx_region),
    .save_ok(save_ok),
    .root_wr_valid(root_wr_valid),
    .root_wr_ctx(root_wr_ctx),
    .root_wr_value(root_wr_value),
    .fail_clear_valid(fail_clear_valid),
    .fail_clear_ctx(fail_clear_ctx),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .flush_ready(flush_ready),
    .flush_done(flush_done),
    .l2_rr_valid(1'b0),
    .l2_rr_ready(1'b0),
    .l2_rr_beat(2'd0),
    .l2_rr_err(1'b0),
    .busy(busy),
    .flushed(flushed),
    .failed(failed),
    .roots(roots),
    .fail_event(fail_event),
    .fail_ctx(fail_ctx),
    .drop_event(drop_event),
    .irq(core_irq)
  );

  // core-side access log
  always @(posedge clk) begin
    if (access_valid) begin
      accesses <= accesses + 1;
      last_write <= access_write;
      last_addr <= access_addr;
      last_wdata <= access_wdata;
    end
    if (root_wr_valid) begin
      root_commits <= root_commits + 1;
      last_root_ctx <= root_wr_ctx;
      last_root_value <= root_wr_value;
      if (!fail_clear_valid || fail_clear_ctx != root_wr_ctx) begin
        $display("FAIL: fail_clear does not follow the root commit");
        errors++;
      end
    end
  end

  // fabric outputs while the slave sees its reset
  logic fabric_rst_q;
  logic fabric_rst_qq;

  always @(posedge hclk) begin
    fabric_rst_q <= fabric_rst;
    fabric_rst_qq <= fabric_rst_q;
  end

  always @(negedge hclk) begin
    if (!hresetn && fabric_rst_qq && fabric_rst && (!hreadyout || ahb_irq)) begin
      $display("FAIL: hreadyout low or irq high during fabric reset");
      errors++;
    end
  end

  // slave outputs, with edges counted from the hresetn pin
  int reset_edges = 0;
  logic reset_window_check = 1'b0;
  logic outputs_known = 1'b0;
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(posedge hclk) begin
    reset_edges <= hresetn ? 0 : reset_edges + 1;
  end

  always @(negedge hclk) begin
    if (!hresetn && reset_edges >= 4) begin
      outputs_known = 1'b1;
      if (reset_window_check && (!hreadyout || ahb_irq)) begin
        $display("FAIL: hreadyout low or irq high from the fourth hclk edge of the fabric reset at %0t", $time);
        errors++;
      end
    end
    if (outputs_known && hreadyout && hresp && !(!previous_ready && previous_resp)) begin
      $display("FAIL: hresp high with hreadyout high outside an ERROR response at %0t", $time);
      errors++;
    end
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // the outputs after the fourth edge, when hresetn rises before the next falling edge
  always @(posedge hresetn) begin
    if (reset_edges >= 4) begin
      outputs_known = 1'b1;
    end
    if (reset_window_check && reset_edges >= 4 && (!hreadyout || ahb_irq)) begin
      $display("FAIL: hreadyout low or irq high after the fourth hclk edge of the fabric reset at %0t", $time);
      errors++;
    end
  end

  // hclk edge after the hresetn fall at which the slave takes its reset
  logic arrival_armed = 1'b0;
  int arrival_edge = 0;

  always @(negedge hclk) begin
    if (arrival_armed && u_ahb.rst) begin
      arrival_edge = reset_edges + 1;
      arrival_armed = 1'b0;
    end
  end

  task automatic fail(input string text);
    $display("FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // one transfer, sampled at the falling edge of hclk
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output int waits);
    logic previous_resp;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    bus_idle();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    waits = 0;
    previous_resp = 1'b0;
    while (!hreadyout) begin
      if (previous_resp) begin
        fail("ERROR response longer than two cycles");
      end
      previous_resp = hresp;
      waits++;
      @(negedge hclk);
    end
    error = hresp;
    rdata = hrdata;
    if (error && !previous_resp) begin
      fail("ERROR response without its first cycle");
    end
    if (!error && previous_resp) begin
      fail("hresp high in a wait cycle of an OKAY response");
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    transfer(1'b1, addr, data, 3'd2, rdata, error, waits);
    if (error != expect_error) begin
      fail($sformatf("write %03h: response %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, error, waits);
    if (error != expect_error) begin
      fail($sformatf("read %03h: response %0d, expected %0d", addr, error, expect_error));
    end else if (!error && rdata != expected) begin
      fail($sformatf("read %03h: %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  task automatic command(input logic [2:0] operation, input logic [2:0] index, input logic expect_error);
    write_register(COMMAND, {25'd0, operation, 1'b0, index}, expect_error);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic setup_after_reset();
    bus_idle();
    busy = '0;
    flushed = 8'hFF;
  endtask

  // a register write that either reset can cut, followed by an access in the first free cycle
  task automatic reset_during_write(input logic fabric, input int offset_ps);
    logic [31:0] rdata;
    logic error;
    int waits;
    int start_count;
    logic [31:0] value;
    value = (fabric ? 32'hF000_0000 : 32'hC000_0000) + 32'(offset_ps);
    write_register(ROOT_SHADOW_LO, 32'h0000_00A0, 1'b0);
    start_count = accesses;
    fork
      begin : cut
        repeat (offset_ps) #0.001;
        if (fabric) begin
          hresetn = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
        #10.0;
        hresetn = 1'b1;
        rst_n = 1'b1;
        wait (!fabric_rst);
        @(posedge hclk);
      end
      begin : bus
        transfer(1'b1, ROOT_SHADOW_LO, value, 3'd2, rdata, error, waits);
      end
    join
    bus_idle();
    if (accesses - start_count > 1) begin
      fail($sformatf("%0d core accesses for one write", accesses - start_count));
    end
    if (!fabric && error == 1'b0 && accesses == start_count) begin
      fail("OKAY response for a write that never reached the core");
    end
    if (accesses != start_count) begin
      crossed++;
    end else begin
      dropped++;
    end
    if (!fabric && error) begin
      refused++;
    end

    // first access after the reset
    start_count = accesses;
    transfer(1'b0, ROOT_SHADOW_LO, 32'd0, 3'd2, rdata, error, waits);
    if (fabric && error) begin
      fail("ERROR for the first read after a fabric reset");
    end
    if (fabric && waits > longest_wait) begin
      longest_wait = waits;
    end
    if (fabric && !error && rdata != 32'h0000_00A0 && rdata != value) begin
      fail($sformatf("read %08h after a fabric reset", rdata));
    end
    if (!fabric && !error && rdata != 32'd0 && rdata != value) begin
      fail($sformatf("read %08h after a core reset", rdata));
    end
    if (accesses - start_count != (error ? 0 : 1)) begin
      fail($sformatf("%0d core accesses for the first read after reset", accesses - start_count));
    end
    while (error) begin
      transfer(1'b0, ROOT_SHADOW_LO, 32'd0, 3'd2, rdata, error, waits);
    end

    // nothing replays
    start_count = accesses;
    write_register(ROOT_SHADOW_LO, value ^ 32'h0F0F_0F0F, 1'b0);
    read_register(ROOT_SHADOW_LO, value ^ 32'h0F0F_0F0F, 1'b0);
    if (accesses - start_count != 2) begin
      fail($sformatf("%0d core accesses for two transfers after reset", accesses - start_count));
    end
    setup_after_reset();
  endtask

  // a fabric reset released 50 to 250 ps after a rising edge of hclk, and a transfer with its address phase at the
  // given edge after the release, which must be carried out once or end with ERROR and not reach the core
  task automatic first_transfer(input int edge_number, input logic write);
    logic [31:0] rdata;
    logic error;
    int waits;
    int start_count;
    logic [31:0] value;
    value = write ? 32'h0000_0040 + 32'(edge_number) : 32'h4353_4501;
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    @(posedge hclk);
    #(0.05 + ($urandom % 201) * 0.001);
    hresetn = 1'b0;
    #10.0;
    hresetn = 1'b1;
    repeat (edge_number - 1) @(negedge hclk);
    start_count = accesses;
    transfer(write, write ? IRQ_ENABLE : ID, value, 3'd2, rdata, error, waits);
    bus_idle();
    $display("first transfer at edge %0d after the fabric reset: %s, %s after %0d wait states", edge_number,
             string'(write ? "write" : "read"), string'(error ? "ERROR" : "OKAY"), waits);
    wait (!fabric_rst);
    repeat (20) @(posedge hclk);
    if (error && accesses != start_count) begin
      fail($sformatf("the transfer at edge %0d after the fabric reset ended with ERROR but reached the core", edge_number));
    end
    if (!error && accesses - start_count != 1) begin
      fail($sformatf("the transfer at edge %0d after the fabric reset ended OKAY after %0d core accesses", edge_number,
                     accesses - start_count));
    end
    if (!write && !error && rdata != value) begin
      fail($sformatf("the read at edge %0d after the fabric reset ended OKAY with %08h", edge_number, rdata));
    end
    if (write) begin
      read_register(IRQ_ENABLE, error ? 32'd0 : value, 1'b0);
    end
  endtask

  // late arrivals after a released power-up
  int late_arrivals = 0;
  int late_first_phases = 0;
  int released_powerups = 0;

  // both resets from a power-up state of the slave, then a write at the given edge after the release and a read
  // back. A reset synchronizer that powers up asserted resets the slave at the first edge, so HOLD and ERROR meet
  // the reset only from that start. Released, HOLD runs on to ISSUE and WAIT until the reset reaches the slave at
  // the third edge, or the fourth when the synchronizer resolves late, still ahead of the first address phase.
  task automatic powerup_reset(input logic error_state, input logic ready_value, input int length_ns,
                               input int edge_number, input logic released = 1'b0);
    logic [31:0] rdata;
    logic error;
    int waits;
    int start_count;
    int start_errors;
    start_errors = errors;
    bus_idle();
    @(posedge hclk);
    #(0.05 + ($urandom % 201) * 0.001);
    start_count = accesses;
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.state = error_state ? u_ahb.ERROR : u_ahb.HOLD;
    u_ahb.ahb_hreadyout = ready_value;
    u_ahb.ahb_hresp = 1'b1;
    u_fabric_reset.u_sync.meta = released;
    u_fabric_reset.u_sync.q = released;
    arrival_armed = released;
    outputs_known = 1'b0;
    reset_window_check = 1'b1;
    #(length_ns * 1.0);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // write at the given edge, then a read back
    repeat (edge_number - 1) @(negedge hclk);
    transfer(1'b1, IRQ_ENABLE, 32'h0000_0117, 3'd2, rdata, error, waits);
    bus_idle();
    if (error) begin
      fail("the first write after the resets ended with ERROR");
    end
    if (accesses - start_count != 1 || !last_write || last_addr != IRQ_ENABLE || last_wdata != 32'h0000_0117) begin
      fail($sformatf("%0d core accesses for the first write, the last %s %03h %08h", accesses - start_count,
                     string'(last_write ? "write" : "read"), last_addr, last_wdata));
    end
    read_register(IRQ_ENABLE, 32'h0000_0117 & 32'h0000_03FF, 1'b0);
    repeat (20) @(posedge hclk);
    if (accesses - start_count != 2 || last_write || last_addr != IRQ_ENABLE) begin
      fail($sformatf("%0d core accesses for a write and a read, the last %s %03h", accesses - start_count,
                     string'(last_write ? "write" : "read"), last_addr));
    end
    if (released) begin
      released_powerups++;
      if (arrival_armed) begin
        fail("the fabric reset never reached the slave");
      end else if (arrival_edge > 3) begin
        late_arrivals++;
        if (edge_number == 1 && !error_state && ready_value) begin
          late_first_phases++;
        end
      end
    end
    arrival_armed = 1'b0;
    $display("power-up in %s, hreadyout %0d, hresp 1, %s, resets of %0d ns, write at edge %0d: %0d wait states, %s",
             string'(error_state ? "ERROR" : "HOLD"), ready_value,
             string'(released ? $sformatf("reset released, reaching the slave at edge %0d", arrival_edge)
                              : "reset asserted"),
             length_ns, edge_number, waits, string'(errors == start_errors ? "pass" : "FAIL"));
    reset_window_check = 1'b0;
    setup_after_reset();
  endtask

  logic [31:0] rdata;
  logic error;
  int waits;
  int start_count;
  int commits;

  initial begin
    $display("cse_regs_path_tb: start");

    // both resets at power-up, for the minimum length
    #10.0;
    if (hreadyout !== 1'b1 || ahb_irq !== 1'b0) begin
      fail("hreadyout or irq wrong during reset");
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (!fabric_rst);
        @(posedge hclk);

    // plain registers
    transfer(1'b0, ID, 32'd0, 3'd2, rdata, error, waits);
    if (error || rdata != 32'h4353_4501) begin
      fail($sformatf("ID %08h", rdata));
    end
    transfer(1'b0, ID, 32'd0, 3'd2, rdata, error, waits);
    $display("FIGURE read_wait_cycles %0d", waits);
    read_register(IRQ_ENABLE, 32'd0, 1'b0);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    read_register(IRQ_ENABLE, 32'h0000_03FF, 1'b0);
    write_register(IRQ_ENABLE, 32'd0, 1'b0);
    write_register(CTX_SHADOW, 32'hFFFF_FFFF, 1'b0);
    read_register(CTX_SHADOW, 32'h1FFF_0003, 1'b0);
    write_register(ROOT_SHADOW_HI, 32'hFFFF_FFFF, 1'b0);
    read_register(ROOT_SHADOW_HI, 32'h00FF_FFFF, 1'b0);
    read_register(KEY_SHADOW, 32'd0, 1'b0);
    read_register(CTX_STATUS, 32'h0000_FF00, 1'b0);

    // error responses
    start_count = accesses;
    transfer(1'b0, ID, 32'd0, 3'd0, rdata, error, waits);
    if (!error || accesses != start_count) begin
      fail("byte read not refused at the fabric side");
    end
    transfer(1'b1, IRQ_ENABLE, 32'h3, 3'd1, rdata, error, waits);
    if (!error) begin
      fail("halfword write accepted");
    end
    read_register(IRQ_ENABLE, 32'd0, 1'b0);
    read_register(12'h014, 32'd0, 1'b1);
    read_register(12'h0C0, 32'd0, 1'b0);
    read_register(12'h022, 32'd0, 1'b1);
    write_register(ID, 32'd0, 1'b1);
    write_register(CTX_STATUS, 32'd0, 1'b1);
    write_register(CTX_TABLE + 12'd4, 32'd0, 1'b1);
    command(3'd0, 3'd0, 1'b1);
    command(3'd5, 3'd0, 1'b0);
    command(3'd1, 3'd2, 1'b1);

    // roots are readable only while flushed
    roots[56 * 3 +: 56] = 56'h12_3456_789A_BCDE;
    flushed = 8'hF7;
    read_register(ROOT_LO + 12'd24, 32'd0, 1'b1);
    flushed = 8'hFF;
    read_register(ROOT_LO + 12'd24, 32'h789A_BCDE, 1'b0);
    read_register(ROOT_LO + 12'd28, 32'h0012_3456, 1'b0);
    write_register(ROOT_LO + 12'd24, 32'd0, 1'b1);

    // key slot commit
    for (int k = 0; k < 8; k++) begin
      write_register(KEY_SHADOW + 12'(4 * k), {8'(4 * k), 8'(4 * k + 1), 8'(4 * k + 2), 8'(4 * k + 3)}, 1'b0);
    end
    write_register(KEY_SHADOW + 12'd32, 32'h1122_3344, 1'b0);
    write_register(KEY_SHADOW + 12'd36, 32'h5566_7788, 1'b0);
    command(3'd1, 3'd0, 1'b0);
    wait_core(2);
    if (key0 != 256'h0001_0203_0405_0607_0809_0A0B_0C0D_0E0F_1011_1213_1415_1617_1819_1A1B_1C1D_1E1F) begin
      fail("key0 bit order");
    end
    if (h0 != 64'h1122_3344_5566_7788 || key1 != '0 || h1 != '0) begin
      fail("h0 or slot 1 after a slot 0 commit");
    end

    // context commit refused while busy or not flushed
    write_register(CTX_SHADOW, 32'h0123_0001, 1'b0);
    busy = 8'h04;
    command(3'd2, 3'd2, 1'b1);
    read_register(CTX_TABLE + 12'd8, 32'd0, 1'b0);
    busy = 8'h00;
    flushed = 8'hFB;
    command(3'd2, 3'd2, 1'b1);
    flushed = 8'hFF;
    command(3'd2, 3'd2, 1'b0);
    read_register(CTX_TABLE + 12'd8, 32'h0123_0001, 1'b0);
    wait_core(2);
    if (ctx_enable != 8'h04 || ctx_key_slot != 8'h00 || ctx_region[26 +: 13] != 13'h0123) begin
      fail("context table outputs");
    end

    // slot commit refused while a context on the slot is busy
    busy = 8'h04;
    command(3'd1, 3'd0, 1'b1);
    command(3'd1, 3'd1, 1'b0);
    busy = 8'h00;
    command(3'd1, 3'd0, 1'b0);

    // root commit and save permission
    write_register(ROOT_SHADOW_LO, 32'd0, 1'b0);
    write_register(ROOT_SHADOW_HI, 32'd0, 1'b0);
    flushed = 8'hFB;
    commits = root_commits;
    command(3'd3, 3'd2, 1'b1);
    flushed = 8'hFF;
    command(3'd3, 3'd2, 1'b0);
    wait_core(2);
    if (root_commits != commits + 1 || last_root_ctx != 3'd2 || last_root_value != 56'd0) begin
      fail("root commit request");
    end
    read_register(CTX_STATUS, 32'h0400_FF00, 1'b0);
    command(3'd3, 3'd2, 1'b0);
    read_register(CTX_STATUS, 32'h0000_FF00, 1'b0);
    command(3'd1, 3'd0, 1'b0);
    write_register(ROOT_SHADOW_HI, 32'h0000_0001, 1'b0);
    command(3'd3, 3'd2, 1'b0);
    read_register(CTX_STATUS, 32'h0000_FF00, 1'b0);
    write_register(ROOT_SHADOW_HI, 32'd0, 1'b0);
    command(3'd3, 3'd2, 1'b0);
    read_register(CTX_STATUS, 32'h0400_FF00, 1'b0);
    command(3'd2, 3'd2, 1'b0);
    read_register(CTX_STATUS, 32'h0000_FF00, 1'b0);

    // flush, interrupt status and enable
    command(3'd4, 3'd3, 1'b0);
    wait_core(1);
    if (!flush_valid || flush_ctx != 3'd3) begin
      fail("flush request");
    end
    command(3'd4, 3'd4, 1'b1);
    @(negedge clk);
    flush_ready = 1'b1;
    @(negedge clk);
    flush_ready = 1'b0;
    if (flush_valid) begin
      fail("flush request held after ready");
    end
    flush_done = 1'b1;
    @(negedge clk);
    flush_done = 1'b0;
    fail_ctx = 3'd5;
    fail_event = 1'b1;
    @(negedge clk);
    fail_event = 1'b0;
    drop_event = 1'b1;
    @(negedge clk);
    drop_event = 1'b0;
    read_register(IRQ_STATUS, 32'h0000_0320, 1'b0);
    if (ahb_irq) begin
      fail("irq without enable");
    end
    write_register(IRQ_ENABLE, 32'h0000_0100, 1'b0);
    repeat (4) @(posedge hclk);
    if (!ahb_irq) begin
      fail("irq not raised");
    end
    write_register(IRQ_STATUS, 32'h0000_0120, 1'b0);
    read_register(IRQ_STATUS, 32'h0000_0200, 1'b0);
    repeat (4) @(posedge hclk);
    if (ahb_irq) begin
      fail("irq not cleared");
    end
    command(3'd4, 3'd4, 1'b0);

    // fabric reset in every cycle of a transfer
    for (int step = 0; step < 24; step++) begin
      reset_during_write(1'b1, 830 * step);
    end

    // core reset in every cycle of a transfer
    for (int step = 0; step < 30; step++) begin
      reset_during_write(1'b0, 710 * step);
    end
    read_register(IRQ_ENABLE, 32'd0, 1'b0);
    read_register(CTX_STATUS, 32'h0000_FF00, 1'b0);

    // a transfer at each of the first three hclk edges after a fabric reset
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      first_transfer(edge_number, 1'b1);
      first_transfer(edge_number, 1'b0);
    end

    // power-up of the slave in HOLD or ERROR
    for (int error_state = 0; error_state <= 1; error_state++) begin
      for (int ready = 0; ready <= 1; ready++) begin
        for (int length_ns = 10; length_ns <= 100; length_ns += 90) begin
          for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            powerup_reset(1'(error_state), 1'(ready), length_ns, edge_number);
          end
        end
      end
    end

    // power-up with the reset synchronizer released, repeated so that a late synchronizer is hit
    for (int trial = 0; trial < 12; trial++) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        powerup_reset(1'b0, 1'b1, 10, edge_number, 1'b1);
      end
    end
    for (int error_state = 0; error_state <= 1; error_state++) begin
      for (int ready = 0; ready <= 1; ready++) begin
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
          powerup_reset(1'(error_state), 1'(ready), 10, edge_number, 1'b1);
        end
      end
    end
    $display("resets from a released power-up: %0d of %0d reached the slave a cycle late, %0d %s", late_arrivals,
             released_powerups, late_first_phases, "of them from HOLD with hreadyout high at the first address phase");
    if ($test$plusargs("late_sync") && late_first_phases == 0) begin
      fail("no released power-up met a late synchronizer at the first address phase");
    end

    // both resets together
    fork
      begin
        #3.0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #10.0;
        rst_n = 1'b1;
        hresetn = 1'b1;
        wait (!fabric_rst);
        @(posedge hclk);
      end
      begin
        transfer(1'b1, IRQ_ENABLE, 32'h1, 3'd2, rdata, error, waits);
      end
    join
    bus_idle();
    transfer(1'b0, IRQ_ENABLE, 32'd0, 3'd2, rdata, error, waits);
    while (error) begin
      transfer(1'b0, IRQ_ENABLE, 32'd0, 3'd2, rdata, error, waits);
    end
    if (rdata != 32'd0) begin
      fail("IRQ_ENABLE survived both resets");
    end

    $display("resets: %0d writes crossed, %0d dropped, %0d answered with ERROR by a core reset", crossed, dropped, refused);
    $display("FIGURE first_read_after_fabric_reset_wait_cycles %0d", longest_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
