// Bank with a withdrawn macro
module bank_withdrawn (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;
  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
  fakeram7_128x64 u_spare (
    .clk(clk),
    .ce_in(1'b0),
    .we_in(1'b0),
    .addr_in(addr[6:0]),
    .wd_in(wdata[63:0]),
    .rd_out()
  );
endmodule
