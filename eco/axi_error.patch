diff --git a/constraints/mcfi_axi_error.sdc b/constraints/mcfi_axi_error.sdc
new file mode 100644
index 0000000..20fcc30
--- /dev/null
+++ b/constraints/mcfi_axi_error.sdc
@@ -0,0 +1,7 @@
+# AXI read error flag in the functional modes
+
+# Budget it as the other AXI outputs, against fab_clk. In scan shift the
+# mode's all_outputs already times it against scan_clk.
+set outside [at_mean_arrival fab_clk]
+set_output_delay {*}$outside -max 5.0 [get_ports axi_error]
+set_output_delay {*}$outside -min 0.0 [get_ports axi_error]
diff --git a/constraints/mcfi_functional.sdc b/constraints/mcfi_functional.sdc
index 85f0909..bb4f480 100644
--- a/constraints/mcfi_functional.sdc
+++ b/constraints/mcfi_functional.sdc
@@ -10,6 +10,7 @@ set_input_delay {*}$outside -max 5.0 $fabric_inputs
 set_input_delay {*}$outside -min 0.0 $fabric_inputs
 set_output_delay {*}$outside -max 5.0 $fabric_outputs
 set_output_delay {*}$outside -min 0.0 $fabric_outputs
+source constraints/mcfi_axi_error.sdc
 
 # Pixel bus, 35% of the pixel period
 set outside [at_mean_arrival $pix_clock]
diff --git a/doc/interface.rst b/doc/interface.rst
index e860595..f2fac57 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -66,6 +66,12 @@ register next to its pin, and every output leaves from a register.
      - AXI4
      - fab_clk
      - read data channel, 128-bit data
+   * - ``axi_error``
+     - out
+     - 1
+     - fab_clk
+     - a read beat was answered with SLVERR or DECERR; held until
+       ``fab_rst_n``
    * - ``pix_data``, ``pix_de``, ``pix_hs``, ``pix_vs``
      - out
      - 32, 1, 1, 1
@@ -89,9 +95,16 @@ Every read is two beats of 16 bytes (``arlen`` 1, ``arsize`` 4,
 ``arburst`` INCR) from a 32-byte aligned address, so no burst crosses a
 4 KB boundary. ``arcache`` is 0011 and ``arprot`` is 000. ``arid`` takes
 values 0 to 15, and no two outstanding reads have the same ID. Beats of
-different IDs may arrive interleaved and in any order. ``rresp`` is not
-checked. ``arvalid`` stays high with a stable payload until ``arready``,
-and each cycle with both high transfers exactly one read.
+different IDs may arrive interleaved and in any order. ``arvalid`` stays
+high with a stable payload until ``arready``, and each cycle with both
+high transfers exactly one read.
+
+``axi_error`` rises after the first rising edge of ``fab_clk`` at which
+``rvalid`` and ``rready`` are high and ``rresp`` is SLVERR (10) or DECERR
+(11), and stays high until ``fab_rst_n`` is asserted, which clears it at
+once. OKAY (00) and EXOKAY (01) beats leave it as it is. A beat counts
+whether or not its data is kept, so a stale beat after a proc reset sets
+the flag too. The data of an error beat is used like any other.
 
 Packets
 -------
@@ -306,7 +319,8 @@ every domain that must see it.
        the frame parity is reset
    * - fab_rst_n
      - clears the stream input, AXI master and the fab side of their FIFOs;
-       ``s_ready``, ``m_axi_arvalid`` and ``m_axi_rready`` are 0
+       ``s_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``axi_error``
+       are 0
      - proc: the parser drops to the next start-of-frame, the fetch engine
        and cache tags are cleared and the frame is abandoned
    * - pix_rst_n
@@ -314,7 +328,8 @@ every domain that must see it.
        and the pix side of the pixel FIFO
      - proc: the frame is abandoned and the reader's parity is reset
 
-The registers are cleared only by proc_rst_n. The interconnect and the
+The registers are cleared only by proc_rst_n, and ``axi_error`` only by
+fab_rst_n. The interconnect and the
 stream source share fab_rst_n, so no beat of a read issued before a fab
 reset returns after it.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 62697d4..2ca923f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -328,6 +328,19 @@ lost. Runs of ``+test=scattered`` with the budget set to other values
 1,120, the latter also over a whole frame of 96 strips on the production
 raster.
 
+Read errors
+-----------
+
+Every read beat that the block takes at its pins (``m_axi_rvalid`` and
+``m_axi_rready`` high at a rising edge of ``fab_clk``) with ``m_axi_rresp``
+SLVERR (10) or DECERR (11) sets the flag ``axi_error`` from the next edge
+on. OKAY (00) and EXOKAY (01) leave it alone, so only ``m_axi_rresp[1]`` is
+read. Stale beats, which arrive after a proc reset for reads issued before
+it, count like any other. The flag is cleared only by ``fab_rst_n`` and is
+kept through a proc or pix reset. The data of an error beat is written
+into the window cache as usual, so the frames that read it show whatever
+the slave returned.
+
 Strip buffer
 ------------
 
diff --git a/doc/units/mcfi_axi_master.rst b/doc/units/mcfi_axi_master.rst
index 3d7f135..29b048a 100644
--- a/doc/units/mcfi_axi_master.rst
+++ b/doc/units/mcfi_axi_master.rst
@@ -94,7 +94,12 @@ takes no request from the FIFO, so it never loads from a FIFO word or
 valid bit that is being cleared. A request that waits for ``arready`` is
 kept. On the proc side, ``r_valid`` and the R FIFO read are held while
 ``proc_fab_in_reset`` is 1. While ``fab_rst_n`` is asserted,
-``m_axi_arvalid`` and ``m_axi_rready`` are 0. ``m_axi_rresp`` is not used.
+``m_axi_arvalid``, ``m_axi_rready`` and ``axi_error`` are 0.
+
+``axi_error`` is set by a beat taken at the pins with ``m_axi_rresp[1]``
+high (SLVERR or DECERR) and is cleared only by ``fab_rst_n``. It reads the
+pins, not the pin register, so it needs no ID and no stale count, and a
+proc reset leaves it as it is. ``m_axi_rresp[0]`` is not used.
 
 Clock gates
 -----------
diff --git a/flow/pin_regions.tcl b/flow/pin_regions.tcl
index 573c236..0b308f5 100644
--- a/flow/pin_regions.tcl
+++ b/flow/pin_regions.tcl
@@ -35,7 +35,7 @@ lassign [open_span bottom] south_low south_high
 set keepout $pin_corner_keepout
 
 # Stream and AXI on the west edge, between the cache stacks
-set west_pins [get_ports {s_* m_axi_*}]
+set west_pins [get_ports {s_* m_axi_* axi_error}]
 set_io_pin_constraint -region left:[expr {$west_low + $keepout}]-[expr {$west_high - $keepout}] -pin_names $west_pins
 
 # Pixel bus on the east edge, between the strip buffer stacks
diff --git a/model/mcfi_model.py b/model/mcfi_model.py
index 70578d5..7a77295 100644
--- a/model/mcfi_model.py
+++ b/model/mcfi_model.py
@@ -32,6 +32,12 @@ REGISTER_INDEX = {name: index for index, (name, _, _) in REGISTERS.items()}
 RASTER_NAMES = ("H_ACTIVE", "H_TOTAL", "H_SYNC_START", "H_SYNC_END",
                 "V_ACTIVE", "V_TOTAL", "V_SYNC_START", "V_SYNC_END")
 
+# AXI read responses; both error codes have bit 1 set
+RESPONSE_OKAY = 0
+RESPONSE_EXOKAY = 1
+RESPONSE_SLVERR = 2
+RESPONSE_DECERR = 3
+
 PHASES = {5: (0, 51, 102, 154, 205), 4: (0, 64, 128, 192)}
 
 LUMA_TAPS = ((0, 64, 0, 0),
@@ -230,6 +236,7 @@ class Mcfi:
         self.frames = []
         self.current = None
         self.threshold = self.registers["CADENCE_THRESHOLD"]
+        self.axi_error = 0
 
     def _abandon(self):
         self.current = None
@@ -246,6 +253,14 @@ class Mcfi:
     def fab_reset(self):
         self.parser.reset()
         self.current = None
+        self.axi_error = 0
+
+    def read_beat(self, response):
+        """A read beat taken at the pins, stale or not; its data is used as it is."""
+        check(response in (RESPONSE_OKAY, RESPONSE_EXOKAY, RESPONSE_SLVERR, RESPONSE_DECERR),
+              f"read response {response} is not a two-bit code")
+        if response in (RESPONSE_SLVERR, RESPONSE_DECERR):
+            self.axi_error = 1
 
     def pix_reset(self):
         self._abandon()
diff --git a/rtl/mcfi.sv b/rtl/mcfi.sv
index ba28e5c..0e8e651 100644
--- a/rtl/mcfi.sv
+++ b/rtl/mcfi.sv
@@ -32,6 +32,7 @@ module mcfi #(
   input  logic [1:0]   m_axi_rresp,
   input  logic         m_axi_rlast,
   input  logic [3:0]   m_axi_rid,
+  output logic         axi_error,
   output logic [31:0]  pix_data,
   output logic         pix_de,
   output logic         pix_hs,
@@ -375,7 +376,8 @@ module mcfi #(
     .m_axi_rdata       (m_axi_rdata),
     .m_axi_rresp       (m_axi_rresp),
     .m_axi_rlast       (m_axi_rlast),
-    .m_axi_rid         (m_axi_rid)
+    .m_axi_rid         (m_axi_rid),
+    .axi_error         (axi_error)
   );
 
   mcfi_window_cache u_wcache (
diff --git a/rtl/mcfi_axi_master.sv b/rtl/mcfi_axi_master.sv
index 4ce8871..5dd7987 100644
--- a/rtl/mcfi_axi_master.sv
+++ b/rtl/mcfi_axi_master.sv
@@ -32,7 +32,8 @@ module mcfi_axi_master (
   input  logic [127:0] m_axi_rdata,
   input  logic [1:0]   m_axi_rresp,
   input  logic         m_axi_rlast,
-  input  logic [3:0]   m_axi_rid
+  input  logic [3:0]   m_axi_rid,
+  output logic         axi_error
 );
 
   logic         request_valid;
@@ -163,6 +164,15 @@ module mcfi_axi_master (
     end
   end
 
+  // Flag error responses at the pins, stale beats included, until a fab reset
+  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+    if (!fab_rst_n) begin
+      axi_error <= 1'b0;
+    end else if (m_axi_rvalid && m_axi_rready && m_axi_rresp[1]) begin
+      axi_error <= 1'b1;
+    end
+  end
+
   mcfi_clock_gate u_hold_gate (
     .clk         (fab_clk),
     .enable      (hold_load),
diff --git a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
index 6d8ce59..ab80efa 100644
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -176,7 +176,7 @@ foreach bterm [$block getBTerms] {
   if {[$bterm getSigType] in {POWER GROUND}} continue
   set side [side_of $bterm]
   switch -glob $name {
-    s_* - m_axi_* { set wanted west }
+    s_* - m_axi_* - axi_error { set wanted west }
     pix_data* - pix_de - pix_hs - pix_vs { set wanted east }
     default { set wanted south }
   }
diff --git a/tests/four_state/README.rst b/tests/four_state/README.rst
index e98f947..8d40d88 100644
--- a/tests/four_state/README.rst
+++ b/tests/four_state/README.rst
@@ -17,7 +17,7 @@ Each seed starts every clock at a random phase, sets ``region_sel`` to the
 seed's parity, asserts the three resets for their minimum of 150 ns from
 time 0 and releases them together. From the release to the end of the run
 at 25 us, the testbench samples ``s_ready``, ``m_axi_arvalid``,
-``m_axi_rready``, ``pix_de``, ``pix_hs``, ``pix_vs`` and ``scan_out`` every
+``m_axi_rready``, ``axi_error``, ``pix_de``, ``pix_hs``, ``pix_vs`` and ``scan_out`` every
 100 ps and fails on any X or Z. Stream and read-data payloads are X
 whenever their valid is 0, and ``scan_in`` is X.
 
diff --git a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
index d5963e1..9156e1d 100644
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -47,6 +47,7 @@ module four_state_tb;
   wire [3:0]    m_axi_arcache;
   wire [2:0]    m_axi_arprot;
   wire          m_axi_rready;
+  wire          axi_error;
   wire [31:0]   pix_data;
   wire          pix_de;
   wire          pix_hs;
@@ -91,6 +92,7 @@ module four_state_tb;
     .m_axi_rresp   (m_axi_rresp),
     .m_axi_rlast   (m_axi_rlast),
     .m_axi_rid     (m_axi_rid),
+    .axi_error     (axi_error),
     .pix_data      (pix_data),
     .pix_de        (pix_de),
     .pix_hs        (pix_hs),
@@ -129,11 +131,11 @@ module four_state_tb;
   always #100 begin
     if (checking) begin
       samples++;
-      if (^{s_ready, m_axi_arvalid, m_axi_rready, pix_de, pix_hs, pix_vs, scan_out} === 1'bx) begin
+      if (^{s_ready, m_axi_arvalid, m_axi_rready, axi_error, pix_de, pix_hs, pix_vs, scan_out} === 1'bx) begin
         errors++;
         if (errors <= 10) begin
-          $display("%0t ps: ERROR unknown control output: s_ready %b m_axi_arvalid %b m_axi_rready %b pix_de %b pix_hs %b pix_vs %b scan_out %b",
-            $time, s_ready, m_axi_arvalid, m_axi_rready, pix_de, pix_hs, pix_vs, scan_out);
+          $display("%0t ps: ERROR unknown control output: s_ready %b m_axi_arvalid %b m_axi_rready %b axi_error %b pix_de %b pix_hs %b pix_vs %b scan_out %b",
+            $time, s_ready, m_axi_arvalid, m_axi_rready, axi_error, pix_de, pix_hs, pix_vs, scan_out);
         end
       end
     end
