Release 1.3 repairs at the MAC and TAP ports: the west port registers are released on a clk_mac edge once the
MAC domain reset is applied, the dispatcher waits behind a read request until its answer is queued, and the TAP
latches the instruction and the MBIST start on the falling edge of test_tck in Update-IR and Update-DR. Applied
by make to a copy of the sources.

--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -6,7 +6,8 @@
   input  logic clk,
   input  logic rst_pin_n,
   input  logic test_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic pin_seen
 );
 
   logic capture1_q;
@@ -34,4 +35,7 @@
   // Scan controls the reset pin directly
   assign rst_n = test_mode ? rst_pin_n : apply2_q;
 
+  // Pin seen released on two edges, 0 while the pin is asserted
+  assign pin_seen = capture2_q;
+
 endmodule
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -101,6 +101,8 @@
   logic        core_flush_from_mac;
 
   logic        mac_hold;
+  logic        mac_pin_seen;
+  logic        mac_port_release_q;
   logic        mac_port_rst_n;
   logic        mac_hold_early;
   logic        mac_clear;
@@ -121,6 +123,7 @@
   logic [31:0] tw_data;
   logic        rr_valid;
   logic        rr_ready;
+  logic        rr_busy;
   logic [11:0] rr_addr;
   logic [7:0]  rr_count;
   logic [7:0]  rr_tag;
@@ -154,14 +157,16 @@
     .clk       (clk_mac),
     .rst_pin_n (rst_mac_n),
     .test_mode (test_mode),
-    .rst_n     (rst_mac_n_sync)
+    .rst_n     (rst_mac_n_sync),
+    .pin_seen  (mac_pin_seen)
   );
 
   reset_sync u_reset_core (
     .clk       (clk_core),
     .rst_pin_n (rst_core_n),
     .test_mode (test_mode),
-    .rst_n     (rst_core_n_sync)
+    .rst_n     (rst_core_n_sync),
+    .pin_seen  ()
   );
 
   // MBIST holds the core like its reset pin; scan sees the pin alone
@@ -171,7 +176,8 @@
     .clk       (clk_core),
     .rst_pin_n (core_func_pin_n),
     .test_mode (test_mode),
-    .rst_n     (rst_core_func_n)
+    .rst_n     (rst_core_func_n),
+    .pin_seen  ()
   );
 
   // ----------------------------------------------------------------
@@ -206,8 +212,21 @@
   assign core_hold  = core_pending | core_flush_from_mac;
   assign core_clear = core_source_clear | core_flush_from_mac;
 
-  // West port registers see the pin reset at once; the MAC is in reset too
-  assign mac_port_rst_n = rst_mac_n & rst_mac_n_sync;
+  // West port reset
+  // The pin clears the port registers at once, since the MAC is in reset with
+  // them. They are released on the clk_mac edge after the domain reset has
+  // been applied, which holds their D inputs at 0 until the flush ends. The
+  // release register's own D input is still 0 when the pin is released,
+  // because pin_seen rises only two edges later.
+  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
+    if (!rst_mac_n) begin
+      mac_port_release_q <= 1'b0;
+    end else if (!rst_mac_n_sync && mac_pin_seen) begin
+      mac_port_release_q <= 1'b1;
+    end
+  end
+
+  assign mac_port_rst_n = test_mode ? rst_mac_n : mac_port_release_q;
 
   // ----------------------------------------------------------------
   // Ingress path
@@ -282,6 +301,7 @@
     .tw_data         (tw_data),
     .rr_valid        (rr_valid),
     .rr_ready        (rr_ready),
+    .rr_busy         (rr_busy),
     .rr_addr         (rr_addr),
     .rr_count        (rr_count),
     .rr_tag          (rr_tag),
@@ -307,6 +327,7 @@
     .tw_data           (tw_data),
     .rr_valid          (rr_valid),
     .rr_ready          (rr_ready),
+    .rr_busy           (rr_busy),
     .rr_addr           (rr_addr),
     .rr_count          (rr_count),
     .rr_tag            (rr_tag),
--- a/rtl/mac_rx.sv
+++ b/rtl/mac_rx.sv
@@ -118,8 +118,8 @@
   // Words still allowed in after tready falls: the input register and the
   // transfer on the next edge, so two entries are kept free. The early hold
   // drops tready before any flush takes effect.
-  // The pin reset clears tready at once. A pulse that ends before the domain
-  // reset is applied releases it while D can be 1, a fault of this release
+  // The port reset clears tready at once and is released on a clk_mac edge
+  // while the domain reset holds the flush request, so D is 0 then
   always_ff @(posedge clk_mac or negedge port_rst_n) begin
     if (!port_rst_n) begin
       tready_q <= 1'b0;
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -43,6 +43,7 @@
   // Read requests
   output logic        rr_valid,
   input  logic        rr_ready,
+  input  logic        rr_busy,
   output logic [11:0] rr_addr,
   output logic [7:0]  rr_count,
   output logic [7:0]  rr_tag,
@@ -63,7 +64,8 @@
     ST_TW_ADDR = 4'd6,
     ST_TW_DATA = 4'd7,
     ST_RR      = 4'd8,
-    ST_TW_WAIT = 4'd9
+    ST_TW_WAIT = 4'd9,
+    ST_RR_WAIT = 4'd10
   } state_t;
 
   localparam logic [3:0] TYPE_GRANT = 4'd1;
@@ -239,6 +241,14 @@
         rr_valid   = read_valid;
         read_ready = rr_ready;
         if (read_valid && rr_ready) begin
+          state_next = ST_RR_WAIT;
+        end
+      end
+
+      // Later packets wait until the whole answer is queued, so that none of
+      // them changes a word the answer has still to read.
+      ST_RR_WAIT: begin
+        if (!rr_busy) begin
           state_next = ST_HEADER;
         end
       end
--- a/rtl/table_port.sv
+++ b/rtl/table_port.sv
@@ -17,6 +17,7 @@
   // Read requests
   input  logic         rr_valid,
   output logic         rr_ready,
+  output logic         rr_busy,
   input  logic [11:0]  rr_addr,
   input  logic [7:0]   rr_count,
   input  logic [7:0]   rr_tag,
@@ -241,6 +242,7 @@
 
   assign answer_idle = (answer_state_q == AN_IDLE);
   assign rr_ready    = answer_idle & ~write_valid_q & ~core_hold;
+  assign rr_busy     = ~answer_idle;
   assign read_is_map = (read_addr_q[12:10] == 3'd0);
 
   // Words issued but not yet in the FIFO hold a credit each
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -114,8 +114,8 @@
     end
   end
 
-  // Instruction takes effect on the edge that leaves Update-IR
-  always_ff @(posedge test_tck or negedge test_trst_n) begin
+  // Instruction latched on the falling edge in Update-IR or Test-Logic-Reset
+  always_ff @(negedge test_tck or negedge test_trst_n) begin
     if (!test_trst_n) begin
       instruction_q <= IR_IDCODE;
     end else if (state_q == TEST_LOGIC_RESET) begin
@@ -157,7 +157,9 @@
   // MBIST start request
   assign start_update = (state_q == UPDATE_DR) && (instruction_q == IR_MBIST_CTRL) && dr_shift_q[0];
 
-  always_ff @(posedge test_tck or negedge test_trst_n) begin
+  // Update-DR takes effect on its falling edge, so that a stopped test_tck
+  // after the update still starts the test
+  always_ff @(negedge test_tck or negedge test_trst_n) begin
     if (!test_trst_n) begin
       start_req_q <= 1'b0;
     end else if (start_ack_tck) begin
