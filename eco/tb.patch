--- a/tb/fal_tb.sv
+++ b/tb/fal_tb.sv
@@ -31,6 +31,7 @@
   localparam int NO_DESC = 1;
   localparam int PAIRING = 2;
   localparam int FRAMING = 3;
+  localparam int REFUSED = 4;
   localparam int BUSY    = 8;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
@@ -427,6 +428,8 @@
   int          received     [FRAG_LIMIT];
   longint      first_seen   [FRAG_LIMIT];
   longint      last_seen    [FRAG_LIMIT];
+  realtime     start_time   [FRAG_LIMIT];
+  realtime     last_time    [FRAG_LIMIT];
   bit          last_given   [FRAG_LIMIT];
   logic [41:0] received_mem [EXPECT_WORDS];
   int          monitor_current = -1;
@@ -434,8 +437,8 @@
 
   int          aligned_since_reset = 0;
   int          dropped_since_reset = 0;
-  logic [3:0]  status_must = '0;
-  logic [3:0]  status_may = '0;
+  logic [4:0]  status_must = '0;
+  logic [4:0]  status_may = '0;
   longint      steady_steps = 0;
   longint      steady_cycles = 0;
 
@@ -575,6 +578,7 @@
       compare_step(f, pos, 1'b1, 1'b1);
     if (aln_last) begin
       last_given[f] = 1'b1;
+      last_time[f] = $realtime;
       close_fragment(f, 1'b1, 1'b0);
     end
   endfunction
@@ -983,6 +987,7 @@
       if (p == 0) begin
         started[f] = 1'b1;
         start_cycle[f] = core_cycle;
+        start_time[f] = $realtime;
         if (frag_flags[f][3])
           status_may[OVERRUN] = 1'b1;
         queue_descriptor(f + 1, core_cycle + 1);
@@ -1067,6 +1072,7 @@
   logic        result_error   [RESULT_SLOTS];
   bit          result_aborted [RESULT_SLOTS];
   realtime     result_taken   [RESULT_SLOTS];
+  realtime     result_ended   [RESULT_SLOTS];
 
   always @(negedge fabric_clk) begin
     fabric_cycle++;
@@ -1079,6 +1085,7 @@
     result_rdata[slot] = rdata;
     result_error[slot] = error;
     result_aborted[slot] = aborted;
+    result_ended[slot] = $realtime + 1.0;
     result_done[slot] = 1'b1;
     bus_state = BUS_IDLE;
     ahb_transfers++;
@@ -1312,7 +1319,7 @@
 
   function automatic logic [31:0] register_mask(input logic [11:0] addr);
     case (addr)
-      REG_IRQ_ENABLE: return 32'h0000_000F;
+      REG_IRQ_ENABLE: return 32'h0000_001F;
       REG_EQ0:        return 32'h00FF_FFFF;
       REG_EQ1:        return 32'h00FF_FFFF;
       REG_SLICER:     return 32'h0000_03FF;
@@ -1393,15 +1400,15 @@
 
   task automatic check_status_bits(input string when, input bit exact);
     logic [31:0] status;
-    logic [3:0]  allowed = status_must | status_may;
+    logic [4:0]  allowed = status_must | status_may;
     ahb_read(REG_STATUS, status);
-    if ((status[3:0] & status_must) != status_must)
-      miss($sformatf("%s: STATUS %03x lacks bits %01x", when, status, status_must & ~status[3:0]));
-    if (exact && (status[3:0] & ~allowed) != 4'd0)
-      miss($sformatf("%s: STATUS %03x has unexpected bits %01x", when, status, status[3:0] & ~allowed));
+    if ((status[4:0] & status_must) != status_must)
+      miss($sformatf("%s: STATUS %03x lacks bits %02x", when, status, status_must & ~status[4:0]));
+    if (exact && (status[4:0] & ~allowed) != 5'd0)
+      miss($sformatf("%s: STATUS %03x has unexpected bits %02x", when, status, status[4:0] & ~allowed));
     if (exact && status[BUSY])
       miss($sformatf("%s: STATUS.busy set with no fragment queued", when));
-    if (status[31:9] != '0 || status[7:4] != '0)
+    if (status[31:9] != '0 || status[7:5] != '0)
       miss($sformatf("%s: unused STATUS bits set (%08x)", when, status));
   endtask
 
@@ -1411,8 +1418,8 @@
     ahb_read(REG_STATUS, status);
     ahb_read(REG_IRQ_ENABLE, enable);
     wait_fabric(8);
-    if (ahb_irq != |(status[3:0] & enable[3:0]))
-      miss($sformatf("%s: ahb_irq %0d with STATUS %03x and IRQ_ENABLE %01x", when, ahb_irq, status, enable));
+    if (ahb_irq != |(status[4:0] & enable[4:0]))
+      miss($sformatf("%s: ahb_irq %0d with STATUS %03x and IRQ_ENABLE %02x", when, ahb_irq, status, enable));
   endtask
 
   task automatic end_checks();
@@ -1973,6 +1980,287 @@
     end_checks();
   endtask
 
+  // ==========================================================================
+  // Configuration writes during traffic
+  // ==========================================================================
+
+  // STATUS.busy rises in the second core cycle after the start flags of an
+  // accepted fragment and is low again from the seventh cycle after its last
+  // step, or from the eighth when the fragment saves
+  localparam int      BUSY_RISE     = 2;
+  localparam int      BUSY_FALL     = 7;
+  localparam realtime FABRIC_PERIOD = 2.0;
+  localparam int      BUSY_MARGIN   = 100;
+
+  logic [11:0] busy_targets [4] = '{REG_EQ0, REG_EQ1, REG_SLICER, REG_GAINS};
+  int          busy_inside = 0;
+  int          busy_clear = 0;
+  int          busy_edge = 0;
+
+  // core edges that begin the first busy cycle and the first cycle after it
+  function automatic realtime busy_rise(input int f);
+    return start_time[f] - core_high + real'(BUSY_RISE) * core_period;
+  endfunction
+
+  function automatic int busy_tail(input int f);
+    return frag_desc[f][10] ? BUSY_FALL + 1 : BUSY_FALL;
+  endfunction
+
+  function automatic realtime busy_fall(input int f);
+    return last_time[f] - core_high + real'(busy_tail(f)) * core_period;
+  endfunction
+
+  // The core executes a transfer between the edge that takes it and the edge
+  // that ends it. A transfer within the busy cycles of one fragment gives 1,
+  // one clear of every fragment's gives 0, and any other gives -1.
+  function automatic int busy_relation(input realtime taken, input realtime ended);
+    bit clear = 1'b1;
+    for (int f = 0; f < frag_count; f++) begin
+      if (!started[f] || expect_steps[f] == 0)
+        continue;
+      if (busy_rise(f) <= taken && (last_given[f] ? busy_fall(f) >= ended : !evaluated[f]))
+        return 1;
+      if (busy_rise(f) < ended && !(last_given[f] && busy_fall(f) <= taken))
+        clear = 1'b0;
+    end
+    return clear ? 0 : -1;
+  endfunction
+
+  task automatic ahb_timed(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
+                           output logic [31:0] rdata, output int relation);
+    int id;
+    logic error;
+    bit aborted;
+    bus_lock();
+    ahb_post(addr, write, 3'd2, HTRANS_NONSEQ, 1'b1, wdata, id);
+    ahb_wait(id, rdata, error, aborted);
+    bus_unlock();
+    if (error || aborted)
+      miss($sformatf("AHB %s %03x ended with %s", choose(write, "write to", "read of"), addr, choose(aborted, "abort", "ERROR")));
+    relation = busy_relation(result_taken[id % RESULT_SLOTS], result_ended[id % RESULT_SLOTS]);
+  endtask
+
+  // busy bit where the read is decided
+  task automatic read_status(output logic [31:0] status);
+    int relation;
+    ahb_timed(REG_STATUS, 1'b0, '0, status, relation);
+    if (relation == 1 && !status[BUSY])
+      miss($sformatf("STATUS %03x read wholly inside busy without busy", status));
+    if (relation == 0 && status[BUSY])
+      miss($sformatf("STATUS %03x read clear of busy with busy", status));
+  endtask
+
+  // The refused flag is cleared first, so that the write's own effect shows
+  task automatic busy_write(input logic [11:0] addr, input logic [31:0] value, output int relation);
+    logic [31:0] old_value = config_register[addr[4:2]];
+    logic [31:0] new_value = value & register_mask(addr);
+    logic [31:0] data;
+    logic [31:0] status;
+
+    ahb_write(REG_STATUS, 32'h0000_0010);
+    ahb_timed(addr, 1'b1, value, data, relation);
+    ahb_read(addr, data);
+    read_status(status);
+    case (relation)
+      1: begin
+        busy_inside++;
+        if (data != old_value)
+          miss($sformatf("write of %08x to %03x inside busy was applied: reads %08x, want %08x", value, addr, data, old_value));
+        if (!status[REFUSED])
+          miss($sformatf("STATUS %03x without refused after a write to %03x inside busy", status, addr));
+      end
+      0: begin
+        busy_clear++;
+        if (data != new_value)
+          miss($sformatf("write of %08x to %03x clear of busy was refused: reads %08x", value, addr, data));
+        if (status[REFUSED])
+          miss($sformatf("STATUS %03x with refused after a write to %03x clear of busy", status, addr));
+        shadow_write(addr, value);
+      end
+      default: begin
+        busy_edge++;
+        if (data == new_value && !status[REFUSED])
+          shadow_write(addr, value);
+        else if (data != old_value || !status[REFUSED])
+          miss($sformatf("write of %08x to %03x at a busy edge: reads %08x with STATUS %03x", value, addr, data, status));
+      end
+    endcase
+  endtask
+
+  task automatic wait_inside(input int f);
+    while (!started[f] || core_cycle < start_cycle[f] + 48)
+      @(fabric_tick);
+  endtask
+
+  // write that must be refused
+  task automatic refused_write(input int f, input logic [11:0] addr);
+    logic [31:0] value = $urandom & register_mask(addr);
+    int relation;
+    if (value == config_register[addr[4:2]])
+      value ^= 32'h1;
+    busy_write(addr, value, relation);
+    if (relation != 1)
+      miss($sformatf("write to %03x in fragment %0d not wholly inside busy", addr, f));
+  endtask
+
+  // writes to the four registers in turn while fragment f is aligned
+  task automatic busy_train(input int f, input int first);
+    int target = first;
+    wait_inside(f);
+    while (core_cycle + BUSY_MARGIN < start_cycle[f] + frag_pairs[f]) begin
+      refused_write(f, busy_targets[target % 4]);
+      target++;
+    end
+  endtask
+
+  // a write taken at the first fabric edge after busy falls behind fragment f
+  task automatic write_after_fall(input int f, input logic [11:0] addr, input logic [31:0] value);
+    int id;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic error;
+    bit aborted;
+    realtime fall;
+    realtime taken;
+
+    bus_lock();
+    while (!last_given[f])
+      @(fabric_tick);
+    fall = busy_fall(f);
+
+    // posted at a falling edge, driven at the next one, taken at the rising edge after it
+    while ($realtime + 1.5 * FABRIC_PERIOD <= fall)
+      @(fabric_tick);
+    ahb_post(addr, 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, value, id);
+    ahb_wait(id, data, error, aborted);
+    bus_unlock();
+    taken = result_taken[id % RESULT_SLOTS];
+    if (error || aborted)
+      miss($sformatf("write to %03x after busy fell ended with %s", addr, choose(aborted, "abort", "ERROR")));
+    if (taken <= fall || taken > fall + FABRIC_PERIOD)
+      miss($sformatf("write to %03x taken %0.3f ns after busy fell behind fragment %0d, want the first fabric edge",
+                     addr, taken - fall, f));
+
+    ahb_read(addr, data);
+    read_status(status);
+    if (data != (value & register_mask(addr)))
+      miss($sformatf("write of %08x to %03x at the first fabric edge after busy fell was refused: reads %08x", value, addr, data));
+    if (status[REFUSED])
+      miss($sformatf("STATUS %03x with refused after the write at the first fabric edge after busy fell", status));
+    shadow_write(addr, value);
+    busy_clear++;
+    $display("busy_writes: write to %03x taken %0.3f ns after busy fell, %0d cycles after the last step of fragment %0d",
+             addr, taken - fall, busy_tail(f), f);
+  endtask
+
+  // back to the case's value once busy is low
+  task automatic restore_register(input logic [11:0] addr, input logic [31:0] value);
+    int relation;
+    busy_write(addr, value, relation);
+    if (relation != 0)
+      miss($sformatf("restore of %03x not clear of busy", addr));
+  endtask
+
+  task automatic busy_writer();
+    logic [31:0] status;
+    logic [31:0] configured [4];
+    for (int i = 0; i < 4; i++)
+      configured[i] = config_register[busy_targets[i][4:2]];
+
+    // interrupt disabled, write-1-to-clear
+    wait_inside(0);
+    refused_write(0, REG_EQ0);
+    wait_fabric(8);
+    if (ahb_irq || irq_seen)
+      miss("ahb_irq rose on STATUS.refused with IRQ_ENABLE[4] low");
+    ahb_write(REG_STATUS, 32'h0000_000F);
+    read_status(status);
+    if (!status[REFUSED])
+      miss($sformatf("STATUS.refused cleared by a write of 1 to bits 3:0 (STATUS %03x)", status));
+    ahb_write(REG_STATUS, 32'h0000_0000);
+    read_status(status);
+    if (!status[REFUSED])
+      miss($sformatf("STATUS.refused cleared by a write of 0 (STATUS %03x)", status));
+    check_irq("refused with its interrupt disabled");
+    ahb_write(REG_STATUS, 32'h0000_0010);
+    read_status(status);
+    if (status[REFUSED])
+      miss($sformatf("STATUS.refused not cleared by a write of 1 (STATUS %03x)", status));
+    busy_train(0, 1);
+    if (irq_seen)
+      miss("ahb_irq rose while IRQ_ENABLE was 0");
+    ahb_write(REG_STATUS, 32'h0000_0010);
+
+    // The next fragment waits while EQ0 is written and restored
+    config_ready = 1'b0;
+    write_after_fall(0, REG_EQ0, configured[0] ^ 32'h0000_1010);
+    restore_register(REG_EQ0, configured[0]);
+    config_ready = 1'b1;
+
+    // interrupt enabled
+    irq_enable_value = 32'h10;
+    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
+    check_read(REG_IRQ_ENABLE, irq_enable_value, "IRQ_ENABLE with the refused enable");
+    wait_inside(1);
+    refused_write(1, REG_EQ1);
+    check_irq("refused with its interrupt enabled");
+    if (!ahb_irq)
+      miss("ahb_irq low with STATUS.refused and IRQ_ENABLE[4] set");
+    ahb_write(REG_STATUS, 32'h0000_0010);
+    check_irq("refused cleared");
+    if (ahb_irq)
+      miss("ahb_irq high after STATUS.refused was cleared");
+    busy_train(1, 2);
+
+    // flag kept, enable cleared
+    wait_inside(2);
+    refused_write(2, REG_SLICER);
+    check_irq("refused with its interrupt enabled");
+    if (!ahb_irq)
+      miss("ahb_irq low with STATUS.refused and IRQ_ENABLE[4] set");
+    irq_enable_value = 32'h0;
+    ahb_write(REG_IRQ_ENABLE, irq_enable_value);
+    check_irq("refused with its interrupt disabled again");
+    if (ahb_irq)
+      miss("ahb_irq high with IRQ_ENABLE[4] cleared");
+    busy_train(2, 3);
+
+    busy_train(3, 0);
+    ahb_write(REG_STATUS, 32'h0000_0010);
+    write_after_fall(3, REG_GAINS, configured[3] ^ 32'h0000_0011);
+    restore_register(REG_GAINS, configured[3]);
+  endtask
+
+  task automatic run_busy_writes();
+    int f;
+    logic [31:0] slicer_value;
+    setup_case("split");
+    slicer_value = config_register[REG_SLICER[4:2]];
+    irq_seen = 1'b0;
+    fork
+      stream_fragments(0, frag_count);
+      busy_writer();
+    join
+
+    // own fragment without save
+    f = add_own_fragment(8'h00, 20, 96, make_desc(8'hB7, 2'd0, 1'b0, 0, 0, 0, 0));
+    fork
+      stream_fragments(f, frag_count);
+      begin
+        write_after_fall(f, REG_SLICER, slicer_value ^ 32'h0000_0204);
+        restore_register(REG_SLICER, slicer_value);
+      end
+    join
+    wait_traffic_done();
+    for (int i = 0; i < 4; i++)
+      check_read(busy_targets[i], config_register[busy_targets[i][4:2]], "register after the writes during traffic");
+    $display("busy_writes: %0d writes wholly inside busy, %0d clear of it, %0d across its edges",
+             busy_inside, busy_clear, busy_edge);
+    if (busy_inside < 32)
+      miss($sformatf("only %0d writes wholly inside busy, want at least 32", busy_inside));
+    end_checks();
+  endtask
+
   initial begin : main
     clear_tables();
     if (!$value$plusargs("test=%s", run_name)) begin
@@ -1999,6 +2287,7 @@
       "reset_core":   run_reset_core();
       "reset_fabric": run_reset_fabric();
       "first_cycle":  run_first_cycle();
+      "busy_writes":  run_busy_writes();
       default:        miss($sformatf("unknown run %s", run_name));
     endcase
     finish_bench();
