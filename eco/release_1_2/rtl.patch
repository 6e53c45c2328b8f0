--- a/rtl/kru_axil_regs.v
+++ b/rtl/kru_axil_regs.v
@@ -40,7 +40,7 @@
 
   localparam [23:0] UNIT_CODE = 24'h4B5255;
   localparam [3:0]  BASE_REVISION = 4'd2;
-  localparam [3:0]  METAL_REVISION = 4'd0;
+  localparam [3:0]  METAL_REVISION = 4'd1;
   localparam [9:0]  WORD_ID = 10'd0;
   localparam [9:0]  WORD_CONTROL = 10'd1;
   localparam [9:0]  WORD_STATUS = 10'd2;
@@ -63,6 +63,8 @@
   reg        write_strobe;
   reg [9:0]  read_word;
   reg [31:0] read_data;
+  reg        write_error;
+  reg        read_error;
 
   // Gate the block's clock while it is idle
   // The enable reads the valid inputs directly, so a request that arrives
@@ -83,8 +85,8 @@
   assign s_axil_bvalid = bvalid & port_open;
   assign s_axil_arready = arready & port_open;
   assign s_axil_rvalid = rvalid & port_open;
-  assign s_axil_bresp = 2'b00;
-  assign s_axil_rresp = 2'b00;
+  assign s_axil_bresp = {write_error & port_open, 1'b0};
+  assign s_axil_rresp = {read_error & port_open, 1'b0};
   assign s_axil_rdata = read_data;
 
   wire       address_taken = s_axil_awvalid & s_axil_awready;
@@ -126,6 +128,19 @@
     end
   end
 
+  // Answer a write to an unlisted offset with SLVERR
+  // The flag loads with the response's valid, so it reads OKAY while no response waits. The word stays put until
+  // the response is taken, because no address is accepted before that.
+  wire       write_unlisted = write_word > WORD_ERROR_COUNT;
+
+  always @(posedge axil_clk) begin
+    if (!rst_n) begin
+      write_error <= 1'b0;
+    end else begin
+      write_error <= bvalid_next & write_unlisted;
+    end
+  end
+
   always @(posedge axil_clk) begin
     if (!rst_n) begin
       pause <= 1'b0;
@@ -199,4 +214,15 @@
     end
   end
 
+  // Answer a read of an unlisted offset with SLVERR
+  wire       read_unlisted = read_word > WORD_ERROR_COUNT;
+
+  always @(posedge axil_clk) begin
+    if (!rst_n) begin
+      read_error <= 1'b0;
+    end else begin
+      read_error <= rvalid_next & read_unlisted;
+    end
+  end
+
 endmodule
