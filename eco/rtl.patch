diff -ru a/rtl/fal_regs.sv b/rtl/fal_regs.sv
--- a/rtl/fal_regs.sv
+++ b/rtl/fal_regs.sv
@@ -93,10 +93,13 @@
   logic        write_eq1;
   logic        write_slicer;
   logic        write_gains;
+  logic        write_config;
+  logic        refused;
   logic [31:0] reg_rdata;
 
   logic [3:0]  status_q;
-  logic [3:0]  irq_enable_q;
+  logic        refused_q;
+  logic [4:0]  irq_enable_q;
   logic [23:0] eq0_q;
   logic [23:0] eq1_q;
   logic [9:0]  slicer_q;
@@ -235,8 +238,8 @@
     reg_rdata = '0;
     if (in_registers) begin
       case (cmd_addr[2:0])
-        REG_STATUS:     reg_rdata = {23'd0, busy, 4'd0, status_q};
-        REG_IRQ_ENABLE: reg_rdata = {28'd0, irq_enable_q};
+        REG_STATUS:     reg_rdata = {23'd0, busy, 3'd0, refused_q, status_q};
+        REG_IRQ_ENABLE: reg_rdata = {27'd0, irq_enable_q};
         REG_EQ0:        reg_rdata = {8'd0, eq0_q};
         REG_EQ1:        reg_rdata = {8'd0, eq1_q};
         REG_SLICER:     reg_rdata = {22'd0, slicer_q};
@@ -286,15 +289,25 @@
   // part of that enable, so that synthesis gates its clock by it. A reset
   // that overrides the enable kept these registers on the free-running clock
   // in idle (runs/17).
+  //
+  // A configuration write in a busy cycle is refused and sets STATUS bit 4.
+  assign write_config     = reg_write && (cmd_addr[2:0] >= REG_EQ0) && (cmd_addr[2:0] <= REG_GAINS);
+  assign refused          = write_config && busy;
   assign write_irq_enable = reg_write && (cmd_addr[2:0] == REG_IRQ_ENABLE);
-  assign write_eq0        = reg_write && (cmd_addr[2:0] == REG_EQ0);
-  assign write_eq1        = reg_write && (cmd_addr[2:0] == REG_EQ1);
-  assign write_slicer     = reg_write && (cmd_addr[2:0] == REG_SLICER);
-  assign write_gains      = reg_write && (cmd_addr[2:0] == REG_GAINS);
+  assign write_eq0        = reg_write && (cmd_addr[2:0] == REG_EQ0)    && !busy;
+  assign write_eq1        = reg_write && (cmd_addr[2:0] == REG_EQ1)    && !busy;
+  assign write_slicer     = reg_write && (cmd_addr[2:0] == REG_SLICER) && !busy;
+  assign write_gains      = reg_write && (cmd_addr[2:0] == REG_GAINS)  && !busy;
+
+  // Refused flag, ungated like the other status bits
+  always_ff @(posedge clk) begin
+    refused_q <= !reset_q && (refused ||
+                 (refused_q && !(reg_write && (cmd_addr[2:0] == REG_STATUS) && cmd_wdata[4])));
+  end
 
   always_ff @(posedge clk) begin
     if (reset_q || write_irq_enable) begin
-      irq_enable_q <= reset_q ? 4'd0 : cmd_wdata[3:0];
+      irq_enable_q <= reset_q ? 5'd0 : cmd_wdata[4:0];
     end
   end
 
@@ -329,7 +342,7 @@
     if (reset_q) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |(status_q & irq_enable_q);
+      irq_q <= |({refused_q, status_q} & irq_enable_q);
     end
   end
 
