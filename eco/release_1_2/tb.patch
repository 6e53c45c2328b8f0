--- a/tb/kru_tb_pkg.sv
+++ b/tb/kru_tb_pkg.sv
@@ -17,12 +17,16 @@
   localparam logic [11:0] REG_DOT_COUNT = 12'h014;
   localparam logic [11:0] REG_ERROR_COUNT = 12'h018;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B52_5520;
+  localparam logic [31:0] ID_VALUE = 32'h4B52_5521;
   localparam logic [23:0] ID_UNIT = 24'h4B_5255;
   localparam logic [3:0] ID_BASE_REVISION = 4'd2;
-  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
+  localparam logic [3:0] ID_METAL_REVISION = 4'd1;
   localparam logic [63:0] FP64_QNAN = 64'h7FF8_0000_0000_0000;
 
+  // AXI4-Lite responses
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
   // Command fields
   function automatic logic [63:0] make_command(input logic [3:0] opcode, input int dst, input int src,
                                                input bit keep, input bit raw, input int length,
@@ -55,6 +59,11 @@
     return 1'b1;
   endfunction
 
+  // Offsets above ERROR_COUNT are not listed
+  function automatic logic [1:0] expected_response(input logic [11:0] address);
+    return (address[11:2] <= REG_ERROR_COUNT[11:2]) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
   function automatic int beats_of(input int length);
     return (length + 15) / 16;
   endfunction
--- a/tb/kru_top_tb.sv
+++ b/tb/kru_top_tb.sv
@@ -294,6 +294,20 @@
   logic [31:0] r_prev = '0;
   bit b_hold_check = 1'b0;
 
+  // Response tracking
+  logic [1:0] read_expected = RESP_OKAY;
+  logic [1:0] write_expected = RESP_OKAY;
+  bit read_address_seen = 1'b0;
+  bit write_address_seen = 1'b0;
+  bit responses_quiet = 1'b1;
+  int read_okay_count = 0;
+  int read_error_count = 0;
+  int write_okay_count = 0;
+  int write_error_count = 0;
+  bit control_closed = 1'b1;
+  int closed_checks = 0;
+  int closed_misses = 0;
+
   // Pause watch
   bit pause_watch = 1'b0;
   int pause_watch_from = NEVER;
@@ -624,6 +638,83 @@
     enable_prev = ctl_clk_en;
   endtask
 
+  // Expected responses follow the address of the access in flight
+  // In test mode ctl_clk follows clk, so the port moves on every clk edge there.
+  task automatic check_responses();
+    bit port_edge;
+    port_edge = (ctl_clk_en === 1'b1) || (test_mode === 1'b1);
+
+    // Both responses read OKAY while the control reset holds the port closed
+    // The port stays closed after the release until its readies come back.
+    if (ctl_rst_n !== 1'b1)
+      control_closed = 1'b1;
+    else if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1)
+      control_closed = 1'b0;
+    if (control_closed && cycle >= checks_from) begin
+      closed_checks++;
+      if (s_axil_rresp !== RESP_OKAY || s_axil_bresp !== RESP_OKAY) begin
+        closed_misses++;
+        fail($sformatf("s_axil_rresp %b and s_axil_bresp %b while the control reset holds the port closed (ctl_rst_n %b)",
+                       s_axil_rresp, s_axil_bresp, ctl_rst_n));
+      end
+    end
+
+    if (ctl_rst_n !== 1'b1) begin
+      read_address_seen = 1'b0;
+      write_address_seen = 1'b0;
+      responses_quiet = 1'b1;
+      return;
+    end
+
+    // Check both responses in every cycle
+    if (cycle >= checks_from) begin
+      if (s_axil_rvalid === 1'b1) begin
+        if (!read_address_seen)
+          fail("R beat with no read address taken since the control reset");
+        else if (s_axil_rresp !== read_expected)
+          fail($sformatf("s_axil_rresp is %b, expected %b", s_axil_rresp, read_expected));
+        if (read_expected === RESP_SLVERR && s_axil_rdata !== 32'h0)
+          fail($sformatf("s_axil_rdata is %08h in the R beat of an unlisted offset", s_axil_rdata));
+      end else if (responses_quiet && s_axil_rresp !== RESP_OKAY) begin
+        fail($sformatf("s_axil_rresp is %b before the first response after a control reset", s_axil_rresp));
+      end
+      if (s_axil_bvalid === 1'b1) begin
+        if (!write_address_seen)
+          fail("B beat with no write address taken since the control reset");
+        else if (s_axil_bresp !== write_expected)
+          fail($sformatf("s_axil_bresp is %b, expected %b", s_axil_bresp, write_expected));
+      end else if (responses_quiet && s_axil_bresp !== RESP_OKAY) begin
+        fail($sformatf("s_axil_bresp is %b before the first response after a control reset", s_axil_bresp));
+      end
+    end
+    if (s_axil_rvalid === 1'b1 || s_axil_bvalid === 1'b1)
+      responses_quiet = 1'b0;
+
+    // Record the handshakes of the coming edge
+    if (port_edge) begin
+      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
+        if (read_expected === RESP_OKAY)
+          read_okay_count++;
+        else
+          read_error_count++;
+      end
+      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
+        if (write_expected === RESP_OKAY)
+          write_okay_count++;
+        else
+          write_error_count++;
+      end
+      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        read_expected = expected_response(s_axil_araddr);
+        read_address_seen = 1'b1;
+      end
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        write_expected = expected_response(s_axil_awaddr);
+        write_address_seen = 1'b1;
+      end
+    end
+  endtask
+
   task automatic sample_streams();
     bit core_closed;
     bit ctl_closed;
@@ -665,10 +756,6 @@
           fail("s_axil_rvalid or s_axil_rdata changed before the R beat was taken");
         if (b_hold_check && !ctl_closed && s_axil_bvalid !== 1'b1)
           fail("s_axil_bvalid fell before the B beat was taken");
-        if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00)
-          fail($sformatf("s_axil_rresp is %b, not OKAY", s_axil_rresp));
-        if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00)
-          fail($sformatf("s_axil_bresp is %b, not OKAY", s_axil_bresp));
         r_hold_check = s_axil_rvalid === 1'b1 && !s_axil_rready && !ctl_closed;
         r_prev = s_axil_rdata;
         b_hold_check = s_axil_bvalid === 1'b1 && !s_axil_bready && !ctl_closed;
@@ -685,6 +772,8 @@
       core_wait_open = 1'b0;
     end
 
+    check_responses();
+
     if (store_probe && store_probe_accepted >= 0 && store_probe_valid < 0 && st_valid === 1'b1)
       store_probe_valid = cycle;
 
@@ -854,6 +943,8 @@
   // AXI4-Lite master, moved only by ctl_clk edges
   int axi_r_delay = 0;
   int axi_b_delay = 0;
+  logic [1:0] last_rresp = 2'bxx;
+  logic [1:0] last_bresp = 2'bxx;
 
   task automatic ctl_edge_sample();
     do
@@ -866,6 +957,7 @@
     int waited;
     ok = 1'b0;
     data = '0;
+    last_rresp = 2'bxx;
     ctl_edge_sample();
     @(negedge clk);
     s_axil_araddr = address;
@@ -906,6 +998,7 @@
       end
       if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
         data = s_axil_rdata;
+        last_rresp = s_axil_rresp;
         break;
       end
       if (s_axil_rvalid === 1'b1) begin
@@ -939,6 +1032,7 @@
     ok = 1'b0;
     address_done = 1'b0;
     data_done = 1'b0;
+    last_bresp = 2'bxx;
     ctl_edge_sample();
     @(negedge clk);
     if (order != 2) begin
@@ -966,6 +1060,7 @@
       if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
         if (!address_done || !data_done)
           fail($sformatf("B response to the write of 0x%03h before its address and data were both taken", address));
+        last_bresp = s_axil_bresp;
         break;
       end
       if (s_axil_awvalid && s_axil_awready === 1'b1)
@@ -1049,6 +1144,110 @@
     expect_register_body(REG_ERROR_COUNT, cnt_err, '1, {what, ": ERROR_COUNT against illegal commands accepted"});
   endtask
 
+  // One access whose response must follow its address
+  task automatic check_access_body(input logic [11:0] address, input bit write, input logic [31:0] data,
+                                   input logic [3:0] strobe, input int order, input string what);
+    logic [31:0] value;
+    logic [1:0] expected;
+    bit ok;
+    expected = expected_response(address);
+    if (write) begin
+      axi_write_body(address, data, strobe, order, ok);
+      if (!ok)
+        fail($sformatf("%s: write of 0x%03h did not complete", what, address));
+      else if (last_bresp !== expected)
+        fail($sformatf("%s: write of 0x%03h with strobe %h answered %b, expected %b", what, address, strobe,
+                       last_bresp, expected));
+    end else begin
+      axi_read_body(address, value, ok);
+      if (!ok)
+        fail($sformatf("%s: read of 0x%03h did not complete", what, address));
+      else if (last_rresp !== expected)
+        fail($sformatf("%s: read of 0x%03h answered %b, expected %b", what, address, last_rresp, expected));
+      else if (expected === RESP_SLVERR && value !== 32'h0)
+        fail($sformatf("%s: read of unlisted 0x%03h returned %08h", what, address, value));
+    end
+  endtask
+
+  // A read and a write issued in the same cycle
+  task automatic access_pair_body(input logic [11:0] read_address, input logic [31:0] read_value,
+                                  input logic [11:0] write_address, input logic [31:0] write_data, input string what);
+    bit read_taken;
+    bit address_done;
+    bit data_done;
+    bit read_done;
+    bit write_done;
+    logic [1:0] rresp;
+    logic [1:0] bresp;
+    logic [31:0] rdata;
+    int guard;
+    read_taken = 1'b0;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    read_done = 1'b0;
+    write_done = 1'b0;
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_araddr = read_address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b1;
+    s_axil_awaddr = write_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = write_data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    guard = 0;
+    while (!read_done || !write_done) begin
+      ctl_edge_sample();
+      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
+        read_done = 1'b1;
+        rresp = s_axil_rresp;
+        rdata = s_axil_rdata;
+      end
+      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
+        write_done = 1'b1;
+        bresp = s_axil_bresp;
+      end
+      if (s_axil_arvalid && s_axil_arready === 1'b1)
+        read_taken = 1'b1;
+      if (s_axil_awvalid && s_axil_awready === 1'b1)
+        address_done = 1'b1;
+      if (s_axil_wvalid && s_axil_wready === 1'b1)
+        data_done = 1'b1;
+      @(negedge clk);
+      if (read_taken)
+        s_axil_arvalid = 1'b0;
+      if (address_done)
+        s_axil_awvalid = 1'b0;
+      if (data_done)
+        s_axil_wvalid = 1'b0;
+      if (read_done)
+        s_axil_rready = 1'b0;
+      if (write_done)
+        s_axil_bready = 1'b0;
+      guard++;
+      if (guard > 40) begin
+        fail($sformatf("%s: read of 0x%03h and write of 0x%03h not finished (read %b, write %b)", what, read_address,
+                       write_address, read_done, write_done));
+        s_axil_arvalid = 1'b0;
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        s_axil_rready = 1'b0;
+        s_axil_bready = 1'b0;
+        return;
+      end
+    end
+    if (rresp !== expected_response(read_address))
+      fail($sformatf("%s: read of 0x%03h answered %b", what, read_address, rresp));
+    if (bresp !== expected_response(write_address))
+      fail($sformatf("%s: write of 0x%03h answered %b", what, write_address, bresp));
+    if (expected_response(read_address) === RESP_SLVERR)
+      read_value = 32'h0;
+    if (rdata !== read_value)
+      fail($sformatf("%s: read of 0x%03h returned %08h, expected %08h", what, read_address, rdata, read_value));
+  endtask
+
   // Script building
   task automatic push_command(input logic [63:0] command);
     if (cmd_count >= CMD_MAX) begin
@@ -1583,6 +1782,8 @@
   localparam int SERVICE_DOT = 8;
   localparam int SERVICE_UPDATE = 9;
   localparam int SERVICE_FILL = 10;
+  localparam int SERVICE_ACCESS = 11;
+  localparam int SERVICE_PAIR = 12;
 
   int service_requested = 0;
   int service_done = 0;
@@ -1597,6 +1798,8 @@
   logic [31:0] service_word = '0;
   logic [31:0] service_mask = '0;
   logic [3:0] service_strobe = '0;
+  logic [11:0] service_other = '0;
+  logic [31:0] service_data = '0;
   string service_text = "";
   logic [31:0] service_result = '0;
   bit service_ok = 1'b0;
@@ -1622,6 +1825,9 @@
         SERVICE_DOT: script_dot_body(service_a, service_b, service_c, service_e, service_f);
         SERVICE_UPDATE: script_update_body(service_a, service_b, service_c, service_d, service_e);
         SERVICE_FILL: script_fill_body(service_a, service_b, service_c);
+        SERVICE_ACCESS: check_access_body(service_address, service_e, service_word, service_strobe, service_a,
+                                          service_text);
+        SERVICE_PAIR: access_pair_body(service_address, service_word, service_other, service_data, service_text);
         default: fail($sformatf("unknown service %0d", service_kind));
       endcase
       service_done++;
@@ -1671,6 +1877,27 @@
     call_service(SERVICE_NOT_BUSY);
   endtask
 
+  task automatic check_access(input logic [11:0] address, input bit write, input logic [31:0] data,
+                              input logic [3:0] strobe, input int order, input string what);
+    service_address = address;
+    service_e = write;
+    service_word = data;
+    service_strobe = strobe;
+    service_a = order;
+    service_text = what;
+    call_service(SERVICE_ACCESS);
+  endtask
+
+  task automatic access_pair(input logic [11:0] read_address, input logic [31:0] read_value,
+                             input logic [11:0] write_address, input logic [31:0] write_data, input string what);
+    service_address = read_address;
+    service_word = read_value;
+    service_other = write_address;
+    service_data = write_data;
+    service_text = what;
+    call_service(SERVICE_PAIR);
+  endtask
+
   task automatic script_load(input int v, input int length, input int salt);
     service_a = v;
     service_b = length;
@@ -2089,16 +2316,18 @@
   endtask
 
   // Finish a read and a write whose valids were held across the control reset
-  task automatic axi_finish_held(input logic [31:0] read_expected, input logic [31:0] read_mask, input string what);
+  task automatic axi_finish_held(input logic [31:0] read_value, input logic [31:0] read_mask, input string what);
     bit read_done;
     bit write_done;
     bit address_done;
     bit data_done;
+    bit read_taken;
     int guard;
     read_done = 1'b0;
     write_done = 1'b0;
     address_done = 1'b0;
     data_done = 1'b0;
+    read_taken = 1'b0;
     ctl_first_handshake = -1;
     guard = 0;
     while (!read_done || !write_done) begin
@@ -2108,21 +2337,23 @@
         if (ctl_first_handshake < 0)
           ctl_first_handshake = cycle;
       if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
-        if ((s_axil_rdata & read_mask) !== (read_expected & read_mask))
-          fail($sformatf("%s: held read returned %08h, expected %08h", what, s_axil_rdata, read_expected));
+        if ((s_axil_rdata & read_mask) !== (read_value & read_mask))
+          fail($sformatf("%s: held read returned %08h, expected %08h", what, s_axil_rdata, read_value));
         read_done = 1'b1;
       end
       if (s_axil_bvalid === 1'b1 && s_axil_bready)
         write_done = 1'b1;
-      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
-        @(negedge clk);
-        s_axil_arvalid = 1'b0;
-      end
+
+      // A later edge would see the ready outputs low and leave a taken valid high, which repeats the write
+      if (s_axil_arvalid && s_axil_arready === 1'b1)
+        read_taken = 1'b1;
       if (s_axil_awvalid && s_axil_awready === 1'b1)
         address_done = 1'b1;
       if (s_axil_wvalid && s_axil_wready === 1'b1)
         data_done = 1'b1;
       @(negedge clk);
+      if (read_taken)
+        s_axil_arvalid = 1'b0;
       if (address_done)
         s_axil_awvalid = 1'b0;
       if (data_done)
@@ -2565,6 +2796,609 @@
     if (results[23] !== 1)
       fail("an illegal command accepted after the clear left FLAGS.ERROR clear");
     check_counters("at the end");
+
+    test_axil_responses();
+    test_axil_reset_responses();
+    test_axil_one_at_a_time();
+    write_register(REG_FLAGS, 32'hFF);
+    expect_register(REG_FLAGS, 32'h0, 32'hFF, "FLAGS cleared after the unlisted accesses");
+    check_counters("after the unlisted accesses");
+    $display("[%s] unlisted accesses: %0d R beats and %0d B beats answered SLVERR", now_text(), read_error_count,
+             write_error_count);
+    if (read_error_count == 0 || write_error_count == 0)
+      fail("no SLVERR response was seen on one of the channels");
+  endtask
+
+  // Responses of listed and unlisted offsets
+  task automatic test_axil_responses();
+    logic [11:0] address;
+    logic [9:0] word;
+    logic [3:0] strobe;
+
+    // Both ends of the unlisted range, with byte addresses inside the words
+    $display("[%s] responses at the ends of the unlisted range", now_text());
+    for (int i = 0; i < 16 + keep_rolled; i++) begin
+      case (i)
+        0: address = 12'h018;
+        1: address = 12'h019;
+        2: address = 12'h01B;
+        3: address = 12'h01C;
+        4: address = 12'h01D;
+        5: address = 12'h01E;
+        6: address = 12'h01F;
+        7: address = 12'h020;
+        8: address = 12'hFFC;
+        9: address = 12'hFFD;
+        10: address = 12'hFFF;
+        11: address = 12'h000;
+        12: address = 12'h003;
+        13: address = 12'h014;
+        14: address = 12'h7FC;
+        default: address = 12'h800;
+      endcase
+      check_access(address, 1'b0, 32'h0, 4'h0, 0, "ends of the range");
+      check_access(address, 1'b1, 32'hFFFF_FFFE, 4'hF, i % 3, "ends of the range");
+    end
+    expect_register(REG_ID, ID_VALUE, '1, "ID after writes at the ends of the range");
+    check_counters("after writes at the ends of the range");
+
+    // Every listed register behind each word address bit, with FLAGS.ERROR and PAUSE set for the reads
+    $display("[%s] unlisted aliases of the listed registers", now_text());
+    write_register(REG_FLAGS, 32'hFF);
+    push_command(64'hF000_0000_0000_0000);
+    issue_and_wait("illegal command before the aliases");
+    wait_not_busy("illegal command before the aliases");
+    expect_register(REG_FLAGS, 32'h1, 32'hFF, "FLAGS before the aliases");
+    write_register(REG_CONTROL, 32'h1);
+    for (int bit_index = 3; bit_index < 10 + keep_rolled; bit_index++)
+      for (int listed = 0; listed < 7 + keep_rolled; listed++) begin
+        word = 10'(1 << bit_index) | 10'(listed);
+        check_access({word, 2'(bit_index + listed)}, 1'b0, 32'h0, 4'h0, 0, "read of an alias");
+      end
+    expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS while paused for the aliases");
+    write_register(REG_CONTROL, 32'h0);
+    for (int bit_index = 3; bit_index < 10 + keep_rolled; bit_index++)
+      for (int listed = 0; listed < 7 + keep_rolled; listed++) begin
+        word = 10'(1 << bit_index) | 10'(listed);
+        check_access({word, 2'(listed)}, 1'b1, 32'hFFFF_FFFF, 4'hF, (bit_index + listed) % 3, "write of an alias");
+      end
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after writes of its aliases");
+    expect_register(REG_FLAGS, 32'h1, 32'hFF, "FLAGS after writes of its aliases");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after writes of its aliases");
+    check_counters("after writes of the aliases");
+
+    // Random unlisted offsets, strobes and orders
+    $display("[%s] random unlisted offsets", now_text());
+    for (int i = 0; i < 12 + keep_rolled; i++) begin
+      word = 10'(7 + random_below(1017));
+      address = {word, 2'(random_below(4))};
+      strobe = 4'(random_below(16));
+      check_access(address, 1'b0, 32'h0, 4'h0, 0, "read of a random unlisted offset");
+      check_access(address, 1'b1, xorshift(rng), strobe, random_below(3), "write of a random unlisted offset");
+    end
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after random unlisted writes");
+    expect_register(REG_FLAGS, 32'h1, 32'hFF, "FLAGS after random unlisted writes");
+
+    // The response does not depend on the strobes
+    $display("[%s] strobes on listed and unlisted offsets", now_text());
+    for (int i = 0; i < 8 + keep_rolled; i++) begin
+      case (i)
+        0: strobe = 4'h0;
+        1: strobe = 4'h1;
+        2: strobe = 4'h2;
+        3: strobe = 4'h4;
+        4: strobe = 4'h8;
+        5: strobe = 4'h6;
+        6: strobe = 4'hE;
+        default: strobe = 4'hF;
+      endcase
+      check_access(i[0] ? 12'hFFC : 12'h01C, 1'b1, 32'hFFFF_FFFF, strobe, i % 3, "unlisted write with strobes");
+      check_access(REG_CONTROL, 1'b1, 32'h0, strobe, (i + 1) % 3, "write of CONTROL with strobes");
+      check_access(REG_ID, 1'b1, 32'h0, strobe, (i + 2) % 3, "write of ID with strobes");
+      check_access(REG_FLAGS, 1'b1, 32'h0, strobe, i % 3, "write of FLAGS with strobes");
+    end
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after writes with strobes");
+    expect_register(REG_FLAGS, 32'h1, 32'hFF, "FLAGS after writes with strobes");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after writes with strobes");
+
+    // Responses held back by the master
+    axi_b_delay = 3;
+    axi_r_delay = 2;
+    check_access(12'h01C, 1'b0, 32'h0, 4'h0, 0, "unlisted read with R held back");
+    check_access(12'h01C, 1'b1, 32'hFFFF_FFFF, 4'hF, 1, "unlisted write with B held back");
+    check_access(REG_FLAGS, 1'b0, 32'h0, 4'h0, 0, "read of FLAGS with R held back");
+    check_access(REG_CONTROL, 1'b1, 32'h0, 4'hF, 2, "write of CONTROL with B held back");
+    axi_b_delay = 0;
+    axi_r_delay = 0;
+
+    // Listed and unlisted offsets back to back
+    $display("[%s] listed and unlisted offsets back to back", now_text());
+    for (int i = 0; i < 12 + keep_rolled; i++)
+      check_access(i[0] ? 12'(4 * (i % 7)) : {10'(7 + 37 * i), 2'(i)}, 1'b0, 32'h0, 4'h0, 0, "alternating reads");
+    for (int i = 0; i < 12 + keep_rolled; i++)
+      check_access(i[0] ? 12'(4 * (i % 7)) : {10'(7 + 37 * i), 2'(i)}, 1'b1, 32'hFFFF_FFFE, 4'hF, i % 3,
+                   "alternating writes");
+    access_pair(REG_ID, ID_VALUE, 12'h01C, 32'hFFFF_FFFF, "read of ID with an unlisted write");
+    access_pair(12'h01C, 32'h0, REG_CONTROL, 32'h1, "unlisted read with a write of CONTROL");
+    access_pair(12'hFFC, 32'h0, 12'hFFC, 32'hFFFF_FFFE, "unlisted read and write");
+    access_pair(REG_CONTROL, 32'h1, 12'h020, 32'h0, "read of CONTROL with an unlisted write");
+    access_pair(12'h7FC, 32'h0, REG_ID, 32'h0, "unlisted read with a write of ID");
+    access_pair(REG_ERROR_COUNT, cnt_err, REG_CONTROL, 32'h0, "read of ERROR_COUNT with a write of CONTROL");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after the pairs");
+    expect_register(REG_FLAGS, 32'h1, 32'hFF, "FLAGS after the pairs");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after the pairs");
+  endtask
+
+  // Count the cycles in which the responses were checked with the port closed
+  task automatic expect_closed_checks(input int from, input int misses_from, input int minimum, input string what);
+    if (control_closed)
+      fail($sformatf("%s: AXI port still closed", what));
+    if (closed_checks - from < minimum)
+      fail($sformatf("%s: responses checked in %0d cycles with the port closed, expected at least %0d", what,
+                     closed_checks - from, minimum));
+    $display("[%s] %s: responses checked in %0d cycles with the port closed, %0d of them not OKAY", now_text(), what,
+             closed_checks - from, closed_misses - misses_from);
+  endtask
+
+  // Control resets with an unlisted access in flight
+  task automatic test_axil_reset_responses();
+    int guard;
+    int closed_from;
+    int misses_from;
+    bit read_taken;
+    bit address_taken;
+    bit data_taken;
+
+    // An R beat of an unlisted read waits when the reset comes, and a write comes first after it
+    $display("[%s] control reset with an unlisted R beat waiting", now_text());
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_araddr = 12'h01C;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        @(negedge clk);
+        s_axil_arvalid = 1'b0;
+      end
+      guard++;
+    end while (s_axil_rvalid !== 1'b1 && guard < 40);
+    if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== RESP_SLVERR)
+      fail("no SLVERR R beat for the read of 0x01C");
+    tick(4);
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_resets(1'b0, 1'b1, 1'b0);
+    @(negedge clk);
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b1;
+    tick(10);
+    release_resets(1'b0, 1'b1);
+    tick(12);
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+    expect_closed_checks(closed_from, misses_from, 11, "reset that cut an unlisted read");
+    check_access(REG_CONTROL, 1'b1, 32'h0, 4'hF, 0, "write of CONTROL after a reset that cut an unlisted read");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after a reset that cut an unlisted read");
+    check_access(12'h01C, 1'b0, 32'h0, 4'h0, 0, "unlisted read after a control reset");
+
+    // A B beat of an unlisted write waits when the reset comes, and a read comes first after it
+    $display("[%s] control reset with an unlisted B beat waiting", now_text());
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_awaddr = 12'hFFC;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = 32'hFFFF_FFFF;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1) begin
+        @(negedge clk);
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+      end
+      guard++;
+    end while (s_axil_bvalid !== 1'b1 && guard < 40);
+    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== RESP_SLVERR)
+      fail("no SLVERR B beat for the write of 0xFFC");
+    tick(3);
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_control_reset(1'b1);
+    @(negedge clk);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b1;
+    tick(10);
+    release_resets(1'b0, 1'b1);
+    tick(12);
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+    expect_closed_checks(closed_from, misses_from, 11, "reset that cut an unlisted write");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after a reset that cut an unlisted write");
+    check_access(REG_CONTROL, 1'b1, 32'h1, 4'h1, 2, "write of CONTROL after a reset that cut an unlisted write");
+    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after a reset that cut an unlisted write");
+    check_access(12'hFFC, 1'b1, 32'h0, 4'hF, 0, "unlisted write after a control reset");
+    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after an unlisted write");
+
+    // Both unlisted beats wait when the reset comes, inside a cycle without a ctl_clk edge
+    $display("[%s] control reset with unlisted R and B beats waiting", now_text());
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_araddr = 12'hFFC;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    s_axil_awaddr = 12'h01C;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = 32'hFFFF_FFFF;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
+      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+      @(negedge clk);
+      if (read_taken)
+        s_axil_arvalid = 1'b0;
+      if (address_taken)
+        s_axil_awvalid = 1'b0;
+      if (data_taken)
+        s_axil_wvalid = 1'b0;
+      guard++;
+    end while ((s_axil_rvalid !== 1'b1 || s_axil_bvalid !== 1'b1) && guard < 40);
+    s_axil_arvalid = 1'b0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    tick(2);
+    if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== RESP_SLVERR || s_axil_bvalid !== 1'b1
+        || s_axil_bresp !== RESP_SLVERR)
+      fail("no SLVERR R and B beats for the read of 0xFFC and the write of 0x01C");
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_control_reset(1'b0);
+    @(negedge clk);
+    s_axil_rready = 1'b1;
+    s_axil_bready = 1'b1;
+    tick(9);
+    release_resets(1'b0, 1'b1);
+    tick(12);
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+    s_axil_bready = 1'b0;
+    expect_closed_checks(closed_from, misses_from, 10, "reset that cut unlisted R and B beats");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a reset that cut unlisted R and B beats");
+    check_access(12'hFFC, 1'b0, 32'h0, 4'h0, 0, "unlisted read after a reset that cut unlisted R and B beats");
+    check_access(12'h01C, 1'b1, 32'h0, 4'hF, 1, "unlisted write after a reset that cut unlisted R and B beats");
+
+    // Only the address of an unlisted write is taken when the reset comes
+    $display("[%s] control reset with the address of an unlisted write taken", now_text());
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_awaddr = 12'h01C;
+    s_axil_awvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      guard++;
+    end while (s_axil_awready !== 1'b1 && guard < 6);
+    @(negedge clk);
+    s_axil_awvalid = 1'b0;
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_control_reset(1'b0);
+    tick(7);
+    release_resets(1'b0, 1'b1);
+    tick(1);
+    s_axil_bready = 1'b0;
+    check_access(REG_CONTROL, 1'b1, 32'h1, 4'hF, 2, "write of CONTROL, data first, after a reset that cut an unlisted address");
+    expect_closed_checks(closed_from, misses_from, 8, "reset that cut an unlisted address");
+    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after a reset that cut an unlisted address");
+
+    // Only the data of a write is taken when the reset comes, and an unlisted write follows
+    $display("[%s] control reset with the data of a write taken", now_text());
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_wdata = 32'h0;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      guard++;
+    end while (s_axil_wready !== 1'b1 && guard < 6);
+    @(negedge clk);
+    s_axil_wvalid = 1'b0;
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_control_reset(1'b1);
+    tick(7);
+    release_resets(1'b0, 1'b1);
+    tick(1);
+    s_axil_bready = 1'b0;
+    check_access(12'h01C, 1'b1, 32'h0, 4'hF, 1, "unlisted write, address first, after a reset that cut a write");
+    expect_closed_checks(closed_from, misses_from, 8, "reset that cut the data of a write");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a control reset");
+
+    // An unlisted read and write held across the reset
+    $display("[%s] control reset with an unlisted read and write held", now_text());
+    write_register(REG_CONTROL, 32'h1);
+    axi_hold_all(12'h01C, 12'hFFC, 32'h0);
+    closed_from = closed_checks;
+    misses_from = closed_misses;
+    assert_control_reset(1'b1);
+    tick(12);
+    release_resets(1'b0, 1'b1);
+    axi_finish_held(32'h0, '1, "unlisted read and write held across a control reset");
+    expect_closed_checks(closed_from, misses_from, 13, "reset with an unlisted read and write held");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a reset with unlisted accesses held");
+    expect_register(REG_ID, ID_VALUE, '1, "ID after a reset with unlisted accesses held");
+    check_access(12'hFFC, 1'b0, 32'h0, 4'h0, 0, "unlisted read after the held accesses");
+  endtask
+
+  // A write offered while the B response of the previous write waits
+  // The port may take the next data beat into its one data slot, but neither the next address nor a second beat.
+  task automatic write_behind_response(input logic [11:0] first_address, input logic [31:0] first_data,
+                                       input logic [11:0] second_address, input logic [31:0] second_data,
+                                       input bit data_first, input string what);
+    logic [1:0] first_expected;
+    logic [1:0] second_expected;
+    bit address_taken;
+    bit data_taken;
+    bit data_slot_full;
+    int edges;
+    int guard;
+    first_expected = expected_response(first_address);
+    second_expected = expected_response(second_address);
+    $display("[%s] %s", now_text(), what);
+
+    // Issue the first write and leave its B waiting
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_awaddr = first_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = first_data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b0;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+      @(negedge clk);
+      if (address_taken)
+        s_axil_awvalid = 1'b0;
+      if (data_taken)
+        s_axil_wvalid = 1'b0;
+      guard++;
+    end while (s_axil_bvalid !== 1'b1 && guard < 40);
+    if (s_axil_bvalid !== 1'b1 || s_axil_awvalid || s_axil_wvalid) begin
+      fail($sformatf("%s: no B response for the write of 0x%03h", what, first_address));
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid = 1'b0;
+      return;
+    end
+
+    // Offer the second write, data first if asked, while the B waits
+    s_axil_awaddr = second_address;
+    s_axil_awvalid = !data_first;
+    s_axil_wdata = second_data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    data_slot_full = 1'b0;
+    edges = 0;
+    while (edges < 8) begin
+      @(sampled);
+      if (s_axil_bvalid !== 1'b1)
+        fail($sformatf("%s: s_axil_bvalid fell before the B of 0x%03h was taken", what, first_address));
+      if (s_axil_bresp !== first_expected)
+        fail($sformatf("%s: s_axil_bresp is %b while the B of 0x%03h waits, expected %b", what, s_axil_bresp,
+                       first_address, first_expected));
+      if (s_axil_awready !== 1'b0)
+        fail($sformatf("%s: s_axil_awready is %b while the B of 0x%03h waits", what, s_axil_awready,
+                       first_address));
+      if (data_slot_full && s_axil_wready !== 1'b0)
+        fail($sformatf("%s: s_axil_wready is %b with the data slot full while the B waits", what, s_axil_wready));
+      data_taken = 1'b0;
+      if (ctl_clk_en === 1'b1) begin
+        edges++;
+        data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+      end
+      @(negedge clk);
+      if (data_taken) begin
+        data_slot_full = 1'b1;
+        s_axil_wvalid = 1'b0;
+      end
+      if (edges == 4)
+        s_axil_awvalid = 1'b1;
+    end
+
+    // Take the B, in an edge that still takes no address
+    s_axil_bready = 1'b1;
+    ctl_edge_sample();
+    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== first_expected)
+      fail($sformatf("%s: B of 0x%03h taken with valid %b and response %b, expected %b", what, first_address,
+                     s_axil_bvalid, s_axil_bresp, first_expected));
+    if (s_axil_awready !== 1'b0)
+      fail($sformatf("%s: s_axil_awready is %b in the edge that takes the B of 0x%03h", what, s_axil_awready,
+                     first_address));
+    data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+    if (data_taken) begin
+      data_slot_full = 1'b1;
+      s_axil_wvalid = 1'b0;
+    end
+
+    // Complete the second write
+    guard = 0;
+    forever begin
+      ctl_edge_sample();
+      if (s_axil_bvalid === 1'b1) begin
+        if (s_axil_awvalid || s_axil_wvalid)
+          fail($sformatf("%s: B response before the address and data of 0x%03h were both taken", what,
+                         second_address));
+        break;
+      end
+      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+      @(negedge clk);
+      if (address_taken)
+        s_axil_awvalid = 1'b0;
+      if (data_taken)
+        s_axil_wvalid = 1'b0;
+      guard++;
+      if (guard > 40) begin
+        fail($sformatf("%s: no B response for the offered write of 0x%03h", what, second_address));
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        return;
+      end
+    end
+    if (s_axil_bresp !== second_expected)
+      fail($sformatf("%s: offered write of 0x%03h answered %b, expected %b", what, second_address, s_axil_bresp,
+                     second_expected));
+    @(negedge clk);
+    s_axil_bready = 1'b1;
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+    s_axil_awaddr = 12'hFFF;
+    s_axil_wdata = 32'hFFFF_FFFF;
+  endtask
+
+  // A read offered while the R beat of the previous read waits
+  task automatic read_behind_response(input logic [11:0] first_address, input logic [31:0] first_value,
+                                      input logic [11:0] second_address, input logic [31:0] second_value,
+                                      input string what);
+    logic [1:0] first_expected;
+    logic [1:0] second_expected;
+    bit read_taken;
+    int edges;
+    int guard;
+    first_expected = expected_response(first_address);
+    second_expected = expected_response(second_address);
+    if (first_expected === RESP_SLVERR)
+      first_value = 32'h0;
+    if (second_expected === RESP_SLVERR)
+      second_value = 32'h0;
+    $display("[%s] %s", now_text(), what);
+
+    // Issue the first read and leave its R waiting
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_araddr = first_address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    guard = 0;
+    do begin
+      ctl_edge_sample();
+      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
+      @(negedge clk);
+      if (read_taken)
+        s_axil_arvalid = 1'b0;
+      guard++;
+    end while (s_axil_rvalid !== 1'b1 && guard < 40);
+    if (s_axil_rvalid !== 1'b1 || s_axil_arvalid) begin
+      fail($sformatf("%s: no R beat for the read of 0x%03h", what, first_address));
+      s_axil_arvalid = 1'b0;
+      return;
+    end
+
+    // Offer the second address while the R waits
+    s_axil_araddr = second_address;
+    s_axil_arvalid = 1'b1;
+    edges = 0;
+    while (edges < 8) begin
+      @(sampled);
+      if (s_axil_rvalid !== 1'b1)
+        fail($sformatf("%s: s_axil_rvalid fell before the R of 0x%03h was taken", what, first_address));
+      if (s_axil_rresp !== first_expected || s_axil_rdata !== first_value)
+        fail($sformatf("%s: R of 0x%03h waits with response %b and data %08h, expected %b and %08h", what,
+                       first_address, s_axil_rresp, s_axil_rdata, first_expected, first_value));
+      if (s_axil_arready !== 1'b0)
+        fail($sformatf("%s: s_axil_arready is %b while the R of 0x%03h waits", what, s_axil_arready,
+                       first_address));
+      if (ctl_clk_en === 1'b1)
+        edges++;
+      @(negedge clk);
+    end
+
+    // Take the R, in an edge that still takes no address
+    s_axil_rready = 1'b1;
+    ctl_edge_sample();
+    if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== first_expected || s_axil_rdata !== first_value)
+      fail($sformatf("%s: R of 0x%03h taken with valid %b, response %b and data %08h, expected %b and %08h", what,
+                     first_address, s_axil_rvalid, s_axil_rresp, s_axil_rdata, first_expected, first_value));
+    if (s_axil_arready !== 1'b0)
+      fail($sformatf("%s: s_axil_arready is %b in the edge that takes the R of 0x%03h", what, s_axil_arready,
+                     first_address));
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+
+    // Complete the second read
+    guard = 0;
+    forever begin
+      ctl_edge_sample();
+      if (s_axil_rvalid === 1'b1) begin
+        if (s_axil_arvalid)
+          fail($sformatf("%s: R beat before the address 0x%03h was taken", what, second_address));
+        break;
+      end
+      read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
+      @(negedge clk);
+      if (read_taken)
+        s_axil_arvalid = 1'b0;
+      guard++;
+      if (guard > 40) begin
+        fail($sformatf("%s: no R beat for the offered read of 0x%03h", what, second_address));
+        s_axil_arvalid = 1'b0;
+        return;
+      end
+    end
+    if (s_axil_rresp !== second_expected || s_axil_rdata !== second_value)
+      fail($sformatf("%s: offered read of 0x%03h answered %b with %08h, expected %b and %08h", what, second_address,
+                     s_axil_rresp, s_axil_rdata, second_expected, second_value));
+    @(negedge clk);
+    s_axil_rready = 1'b1;
+    ctl_edge_sample();
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+    s_axil_araddr = 12'hFFF;
+  endtask
+
+  // Addresses offered while a response of the same channel waits
+  task automatic test_axil_one_at_a_time();
+    write_behind_response(12'h01C, 32'hFFFF_FFFF, REG_CONTROL, 32'h1, 1'b0,
+                          "write of CONTROL offered while an unlisted B waits");
+    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after a write offered behind an unlisted B");
+    write_behind_response(12'hFFC, 32'hFFFF_FFFF, REG_CONTROL, 32'h0, 1'b1,
+                          "write of CONTROL, data first, offered while an unlisted B waits");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a write, data first, offered behind an unlisted B");
+    write_behind_response(REG_CONTROL, 32'h1, 12'h404, 32'h0, 1'b0,
+                          "unlisted write offered while the B of CONTROL waits");
+    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after an unlisted write offered behind its B");
+    write_behind_response(REG_CONTROL, 32'h0, 12'h020, 32'h1, 1'b1,
+                          "unlisted write, data first, offered while the B of CONTROL waits");
+    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after an unlisted write, data first, offered behind its B");
+
+    read_behind_response(12'h01C, 32'h0, REG_ID, ID_VALUE, "read of ID offered while an unlisted R waits");
+    read_behind_response(REG_ID, ID_VALUE, 12'hFFC, 32'h0, "unlisted read offered while the R of ID waits");
+    write_register(REG_CONTROL, 32'h1);
+    read_behind_response(12'h404, 32'h0, REG_CONTROL, 32'h1, "read of CONTROL offered while an unlisted R waits");
+    read_behind_response(REG_CONTROL, 32'h1, 12'h7FC, 32'h0, "unlisted read offered while the R of CONTROL waits");
+    write_register(REG_CONTROL, 32'h0);
+    expect_register(REG_ID, ID_VALUE, '1, "ID after the offered accesses");
   endtask
 
   // Run selection
@@ -2707,6 +3541,8 @@
     started = 1'b1;
     wait (test_done);
     $display("[%s] test %s finished", now_text(), test_name);
+    $display("AXI4-Lite responses: R beats %0d OKAY and %0d SLVERR, B beats %0d OKAY and %0d SLVERR", read_okay_count,
+             read_error_count, write_okay_count, write_error_count);
     finish_bench();
   end
 
