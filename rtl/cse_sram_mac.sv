module cse_sram_mac (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // enables held off during shift so that scan data never writes the array
  fakeram_256x64 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we && !scan_en),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce && !scan_en)
  );

endmodule
