diff -ruN a/rtl/qtm_slice.sv b/rtl/qtm_slice.sv
--- a/rtl/qtm_slice.sv
+++ b/rtl/qtm_slice.sv
@@ -70,6 +70,9 @@
   logic [8:0]            log_level;
   logic [8:0]            log_head;
   logic                  irq_clear;
+  logic                  drop_enable;
+  logic                  drop_clear;
+  logic                  drop_pending;
   logic [8:0]            log_write;
   logic [8:0]            log_unread;
   logic                  irq_pending;
@@ -179,12 +182,15 @@
     .log_level        (log_level),
     .log_head         (log_head),
     .irq_clear        (irq_clear),
+    .drop_enable      (drop_enable),
+    .drop_clear       (drop_clear),
     .epoch_number     (epoch_number),
     .epoch_time       (epoch_time),
     .early_count      (early_count),
     .log_write        (log_write),
     .log_unread       (log_unread),
     .irq_pending      (irq_pending),
+    .drop_pending     (drop_pending),
     .log_drop         (log_drop),
     .hist_stamp       (hist_stamp),
     .hist_checksum    (hist_checksum),
@@ -248,6 +254,8 @@
     .log_level   (log_level),
     .irq_enable  (irq_enable),
     .irq_clear   (irq_clear),
+    .drop_enable (drop_enable),
+    .drop_clear  (drop_clear),
     .read_request(log_read_request),
     .read_index  (log_read_index),
     .read_done   (log_read_done),
@@ -255,6 +263,7 @@
     .log_write   (log_write),
     .log_unread  (log_unread),
     .irq_pending (irq_pending),
+    .drop_pending(drop_pending),
     .irq_burst   (irq_burst),
     .log_drop    (log_drop)
   );
diff -ruN a/rtl/qtm_slice_burst_log.sv b/rtl/qtm_slice_burst_log.sv
--- a/rtl/qtm_slice_burst_log.sv
+++ b/rtl/qtm_slice_burst_log.sv
@@ -16,6 +16,8 @@
   input  logic [8:0]       log_level,
   input  logic             irq_enable,
   input  logic             irq_clear,
+  input  logic             drop_enable,
+  input  logic             drop_clear,
   input  logic             read_request,
   input  logic [7:0]       read_index,
   output logic             read_done,
@@ -24,6 +26,7 @@
   output logic [8:0]       log_unread,
   output logic             irq_pending,
   output logic             irq_burst,
+  output logic             drop_pending,
   output logic [3:0][31:0] log_drop
 );
 
@@ -46,6 +49,7 @@
   logic [1:0]       bank_write;
   logic [1:0]       bank_read;
   logic [1:0][63:0] bank_data;
+  logic [3:0]       drop_seen;
 
   // Burst port registers
   // The partitions' burst outputs cross up to 160 um of the die with no room
@@ -86,6 +90,8 @@
     );
 
     // Drops are registered and counted one cycle later, off the push path.
+    // The counter stops at all ones, so that a reader can tell a full count
+    // from none.
     logic dropped;
 
     always_ff @(posedge core_clk) begin
@@ -94,12 +100,14 @@
         log_drop[pipe] <= 32'd0;
       end else begin
         dropped <= event_valid[pipe] && fifo_full[pipe];
-        if (dropped) begin
+        if (dropped && !(&log_drop[pipe])) begin
           log_drop[pipe] <= log_drop[pipe] + 32'd1;
         end
       end
     end
 
+    assign drop_seen[pipe] = dropped;
+
     assign fifo_pop[pipe] = grant & (grant_pipe == pipe);
   end
 
@@ -181,10 +189,12 @@
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       irq_pending <= 1'b0;
+      drop_pending <= 1'b0;
       irq_burst <= 1'b0;
     end else begin
       irq_pending <= !irq_clear & (irq_pending | level_reached);
-      irq_burst <= irq_pending & irq_enable;
+      drop_pending <= (drop_enable & (|drop_seen)) | (!drop_clear & drop_pending);
+      irq_burst <= (irq_pending & irq_enable) | (drop_pending & drop_enable);
     end
   end
 
diff -ruN a/rtl/qtm_slice_regs.sv b/rtl/qtm_slice_regs.sv
--- a/rtl/qtm_slice_regs.sv
+++ b/rtl/qtm_slice_regs.sv
@@ -23,12 +23,15 @@
   output logic [8:0]           log_level,
   output logic [8:0]           log_head,
   output logic                 irq_clear,
+  output logic                 drop_enable,
+  output logic                 drop_clear,
   input  logic [31:0]          epoch_number,
   input  logic [31:0]          epoch_time,
   input  logic [31:0]          early_count,
   input  logic [8:0]           log_write,
   input  logic [8:0]           log_unread,
   input  logic                 irq_pending,
+  input  logic                 drop_pending,
   input  logic [3:0][31:0]     log_drop,
   input  logic [7:0][31:0]     hist_stamp,
   input  logic [7:0][31:0]     hist_checksum,
@@ -49,7 +52,7 @@
   input  logic [3:0][63:0]     hist_read_data
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h51540001;
+  localparam logic [31:0] BLOCK_ID = 32'h51540002;
 
   logic        hresetn_seen;
   logic        crossing_reset_n;
@@ -110,24 +113,31 @@
     if (!core_reset_n) begin
       timer_mode <= 1'b0;
       irq_enable <= 1'b1;
+      drop_enable <= 1'b0;
       epoch_length <= 24'd4096;
       hist_shift <= 4'd0;
       log_level <= 9'd0;
       log_head <= 9'd0;
       irq_clear <= 1'b0;
+      drop_clear <= 1'b0;
     end else begin
       irq_clear <= 1'b0;
+      drop_clear <= 1'b0;
       if (start && slice_access && held_write) begin
         case (register_index)
           6'd1: begin
             timer_mode <= held_write_data[0];
             irq_enable <= held_write_data[1];
+            drop_enable <= held_write_data[2];
           end
           6'd2: epoch_length <= length_written;
           6'd6: hist_shift <= held_write_data[3:0];
           6'd7: log_level <= held_write_data[8:0];
           6'd8: log_head <= held_write_data[8:0];
-          6'd11: irq_clear <= held_write_data[0];
+          6'd11: begin
+            irq_clear <= held_write_data[0];
+            drop_clear <= held_write_data[1];
+          end
           default: ;
         endcase
       end
@@ -138,7 +148,7 @@
     register_value = 32'd0;
     case (register_index)
       6'd0: register_value = BLOCK_ID;
-      6'd1: register_value = {30'd0, irq_enable, timer_mode};
+      6'd1: register_value = {29'd0, drop_enable, irq_enable, timer_mode};
       6'd2: register_value = {8'd0, epoch_length};
       6'd3: register_value = epoch_number;
       6'd4: register_value = epoch_time;
@@ -148,7 +158,7 @@
       6'd8: register_value = {23'd0, log_head};
       6'd9: register_value = {23'd0, log_write};
       6'd10: register_value = {23'd0, log_unread};
-      6'd11: register_value = {31'd0, irq_pending};
+      6'd11: register_value = {30'd0, drop_pending, irq_pending};
       6'd12, 6'd13, 6'd14, 6'd15: register_value = log_drop[register_index[1:0]];
       6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: begin
         register_value = hist_stamp[register_index[2:0]];
diff -ruN a/tb/qtm_four_state_tb.sv b/tb/qtm_four_state_tb.sv
--- a/tb/qtm_four_state_tb.sv
+++ b/tb/qtm_four_state_tb.sv
@@ -219,7 +219,7 @@
   task automatic read_registers();
     logic [31:0] data;
     ahb_read(16'h0000, data);
-    if (data !== 32'h51540001) begin
+    if (data !== 32'h51540002) begin
       $display("NOTE ID read %h", data);
     end
     ahb_read(16'h0004, data);
diff -ruN a/tb/qtm_model.sv b/tb/qtm_model.sv
--- a/tb/qtm_model.sv
+++ b/tb/qtm_model.sv
@@ -10,6 +10,8 @@
   localparam int RISE_RESET = 262143;
   localparam int FLIP_GAP_MIN = 2048;
   localparam int EPOCH_LEN_RESET = 4096;
+  localparam bit [31:0] BLOCK_ID = 32'h5154_0002;
+  localparam bit [31:0] COUNT_MAX = 32'hFFFF_FFFF;
 
   // pipe register indices
   localparam int STATUS = 0;
@@ -25,6 +27,9 @@
   localparam int FALL = 24;
   localparam int WALK_EDGES = 134;
   localparam int WRITE_EDGES = 5;
+  // An event sampled at edge n whose burst finds its FIFO full is counted in
+  // LOG_DROP at edge n + DROP_EDGES, and irq_burst follows one edge later.
+  localparam int DROP_EDGES = 8;
 
   typedef struct {
     int unsigned depth;
@@ -158,6 +163,11 @@
     longint      pending_timer_flip;
     longint      flip_edges [$];
     bit          timer_mode;
+    bit          irq_enable;
+    bit          drop_enable;
+    bit          drop_pending;
+    longint      drop_set_edge;
+    bit [31:0]   log_drop [PIPES];
     bit          timer_level;
     int unsigned epoch_len;
     int unsigned epoch_num;
@@ -197,6 +207,7 @@
         end
         bursts[k].delete();
         burst_total[k] = 0;
+        log_drop[k] = 0;
         last_burst_edge[k] = -100;
       end
       checksum_of_epoch.delete();
@@ -208,6 +219,10 @@
       pending_timer_flip = -1;
       flip_edges.delete();
       timer_mode = 0;
+      irq_enable = 1;
+      drop_enable = 0;
+      drop_pending = 0;
+      drop_set_edge = -1;
       timer_level = 0;
       epoch_len = EPOCH_LEN_RESET;
       epoch_num = 0;
@@ -233,6 +248,44 @@
       end
     endfunction
 
+    // CTRL and IRQ
+    function void write_ctrl(bit [31:0] value);
+      irq_enable = value[1];
+      drop_enable = value[2];
+      if (value[0] != timer_mode) set_timer_mode(value[0]);
+    endfunction
+
+    function bit [31:0] ctrl_value();
+      return {29'd0, drop_enable, irq_enable, timer_mode};
+    endfunction
+
+    // The level bit is the bench's to give, since the model does not follow the ring.
+    function bit [31:0] irq_value(bit level_pending);
+      return {30'd0, drop_pending, level_pending};
+    endfunction
+
+    function bit irq_burst_value(bit level_pending);
+      return (level_pending && irq_enable) || (drop_pending && drop_enable);
+    endfunction
+
+    function void write_irq(bit [31:0] value);
+      if (value[1]) drop_pending = 0;
+    endfunction
+
+    // drops counted at edge n, or at an edge the bench can't place (n < 0)
+    function void count_drops(int k, longint count, longint n = -1);
+      if (count <= 0) return;
+      if (longint'(log_drop[k]) + count >= longint'(COUNT_MAX)) begin
+        log_drop[k] = COUNT_MAX;
+      end else begin
+        log_drop[k] += 32'(count);
+      end
+      if (drop_enable) begin
+        if (!drop_pending) drop_set_edge = n;
+        drop_pending = 1;
+      end
+    endfunction
+
     function int unsigned set_epoch_len(bit [31:0] value);
       epoch_len = (value[23:0] < FLIP_GAP_MIN) ? FLIP_GAP_MIN : value[23:0];
       next_counter_flip = last_flip + epoch_len;
diff -ruN a/tb/qtm_scoreboard.sv b/tb/qtm_scoreboard.sv
--- a/tb/qtm_scoreboard.sv
+++ b/tb/qtm_scoreboard.sv
@@ -24,7 +24,7 @@
   localparam bit [15:0] ADDR_PIPE = 16'h1000;
   localparam bit [15:0] ADDR_LOG = 16'h2000;
   localparam bit [15:0] ADDR_HIST = 16'h8000;
-  localparam bit [31:0] ID_VALUE = 32'h5154_0001;
+  localparam bit [31:0] ID_VALUE = BLOCK_ID;
 
   localparam int PROBE_QUEUE = 511;
   localparam int PROBE_SPAN = 6;
@@ -55,7 +55,6 @@
     int           drained_pipes [$];
     int           log_entries_read;
     longint       log_skipped [PIPES];
-    longint       drops_expected [PIPES];
 
     // every record that a watched queue held, for debug reads that meet its writes
     bit           watching [PIPES];
@@ -94,7 +93,6 @@
         watch_history[k].delete();
         probe_events[k].delete();
         log_skipped[k] = 0;
-        drops_expected[k] = 0;
       end
       log_head = 0;
       log_entries_read = 0;
@@ -149,11 +147,27 @@
       model.fall[k][profile] = fall_value;
     endtask
 
+    // CTRL.drop_enable is kept as it is
     task set_timer_mode(input bit timer, input bit irq_enable = 1);
-      agent.write(ADDR_CTRL, {30'b0, irq_enable, timer});
+      agent.write(ADDR_CTRL, {29'b0, model.drop_enable, irq_enable, timer});
+      model.irq_enable = irq_enable;
       model.set_timer_mode(timer);
     endtask
 
+    task set_ctrl(input bit [31:0] value);
+      agent.write(ADDR_CTRL, value);
+      model.write_ctrl(value);
+    endtask
+
+    task clear_irq(input bit [31:0] value);
+      agent.write(ADDR_IRQ, value);
+      model.write_irq(value);
+    endtask
+
+    task check_irq(input bit level_pending, input string what);
+      agent.expect_value(ADDR_IRQ, model.irq_value(level_pending), what);
+    endtask
+
     task set_epoch_len(input bit [31:0] value);
       int unsigned stored;
       agent.write(ADDR_EPOCH_LEN, value);
@@ -392,14 +406,24 @@
       agent.write(ADDR_LOG_HEAD, log_head);
     endtask
 
+    // the last bursts of a pipe whose FIFO was full, so that they are known to drop
+    function void drop_bursts(int k, int count);
+      burst_t dropped [$];
+      for (int i = 0; i < count; i++) dropped.push_front(model.bursts[k].pop_back());
+      foreach (dropped[i]) model.count_drops(k, 1, dropped[i].sample_edge + DROP_EDGES);
+    endfunction
+
     // once the log is quiet and drained, what was never written was dropped
     task check_log_drops();
+      bit [31:0] irq;
       for (int k = 0; k < PIPES; k++) begin
-        drops_expected[k] += log_skipped[k] + model.bursts[k].size();
+        model.count_drops(k, log_skipped[k] + model.bursts[k].size());
         log_skipped[k] = 0;
         model.bursts[k].delete();
-        agent.expect_value(ADDR_LOG_DROP + 16'(4 * k), drops_expected[k], $sformatf("LOG_DROP pipe %0d", k));
+        agent.expect_value(ADDR_LOG_DROP + 16'(4 * k), model.log_drop[k], $sformatf("LOG_DROP pipe %0d", k));
       end
+      agent.read(ADDR_IRQ, irq);
+      agent.check_value("IRQ bit 1 (drop pending) after the drops are counted", model.drop_pending, irq[1]);
     endtask
 
     function void print_figures(bit with_events);
diff -ruN a/tb/qtm_slice_tb.sv b/tb/qtm_slice_tb.sv
--- a/tb/qtm_slice_tb.sv
+++ b/tb/qtm_slice_tb.sv
@@ -114,6 +114,37 @@
     end
   end
 
+  // irq_burst as loaded at each edge while a trace runs
+  bit     irq_tracing;
+  longint irq_trace_first;
+  bit     irq_trace [$];
+
+  always @(negedge core_clk) begin
+    if (irq_tracing) begin
+      if (irq_trace.size() == 0) irq_trace_first = edge_count;
+      irq_trace.push_back(irq_burst);
+    end
+  end
+
+  function automatic void start_irq_trace();
+    irq_trace.delete();
+    irq_tracing = 1;
+  endfunction
+
+  function automatic void check_irq_trace(longint first, longint last, bit level, string what);
+    for (longint e = first; e <= last; e++) begin
+      longint i = e - irq_trace_first;
+      if (i < 0 || i >= irq_trace.size()) begin
+        fail($sformatf("bench: edge %0d is outside the irq_burst trace: %s", e, what));
+        return;
+      end
+      if (irq_trace[i] != level) begin
+        fail($sformatf("irq_burst %0b at edge %0d, expected %0b from edge %0d to %0d: %s", irq_trace[i], e, level, first, last, what));
+        return;
+      end
+    end
+  endfunction
+
   // stimulus state
   typedef enum int {
     TRAFFIC_OFF,
@@ -514,6 +545,18 @@
     sb.set_epoch_len(value);
   endtask
 
+  task automatic set_ctrl(input bit [31:0] value);
+    sb.set_ctrl(value);
+  endtask
+
+  task automatic clear_irq(input bit [31:0] value);
+    sb.clear_irq(value);
+  endtask
+
+  task automatic check_irq(input bit level_pending, input string what);
+    sb.check_irq(level_pending, what);
+  endtask
+
   task automatic set_hist_shift(input int shift);
     sb.set_hist_shift(shift);
   endtask
@@ -952,9 +995,9 @@
     write_reg(ADDR_LOG_LEVEL, 0);
     write_reg(ADDR_LOG_HEAD, 32'hFFFF_FE00);
     expect_reg(ADDR_LOG_HEAD, 0, "LOG_HEAD bits 8:0");
-    write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
-    expect_reg(ADDR_CTRL, 0, "CTRL bits 1:0");
-    write_reg(ADDR_CTRL, 2);
+    set_ctrl(32'hFFFF_FFFC);
+    expect_reg(ADDR_CTRL, 4, "CTRL bits 2:0");
+    set_ctrl(2);
     write_reg(ADDR_EPOCH_LEN, 32'hFFFF_FFFF);
     expect_reg(ADDR_EPOCH_LEN, 32'hFF_FFFF, "EPOCH_LEN bits 23:0");
     set_epoch_len(8192);
@@ -965,7 +1008,7 @@
     set_profile(2, 5, RISE_RESET, 0);
     write_pipe(1, DEBUG_QUEUE, 32'hFFFF_FE05);
     expect_reg(pipe_address(1, DEBUG_QUEUE), 5, "DEBUG_QUEUE bits 8:0");
-    write_reg(ADDR_IRQ, 32'hFFFF_FFFF);
+    clear_irq(32'hFFFF_FFFF);
     expect_reg(ADDR_IRQ, 0, "IRQ with nothing pending");
 
     // refused transfers
@@ -989,8 +1032,10 @@
     expect_reg(ADDR_CTRL, 2, "CTRL after refused writes");
 
     // read-only registers ignore writes
+    // 0x0044 and 0x0084 differ from CTRL's address in one bit of the register index.
     read_only = '{ADDR_ID, ADDR_EPOCH_NUM, ADDR_EPOCH_TIME, ADDR_EARLY_COUNT, ADDR_LOG_WRITE, ADDR_LOG_UNREAD,
-                  ADDR_LOG_DROP + 16'd4, ADDR_HIST_STAMP + 16'd12, ADDR_HIST_CHECKSUM + 16'd20, ADDR_SWEEP_CYCLES + 16'd8,
+                  ADDR_LOG_DROP + 16'd4, ADDR_HIST_STAMP + 16'd4, ADDR_HIST_STAMP + 16'd12, ADDR_HIST_CHECKSUM + 16'd20,
+                  ADDR_SWEEP_CYCLES + 16'd4, ADDR_SWEEP_CYCLES + 16'd8,
                   pipe_address(1, STATUS), pipe_address(1, DROP_COUNT), pipe_address(1, SAT_COUNT),
                   pipe_address(1, PARITY_COUNT), pipe_address(1, FLIP_COUNT), pipe_address(1, DEBUG_LOW),
                   pipe_address(1, DEBUG_HIGH), pipe_address(2, 9), pipe_address(2, 12), pipe_address(2, 15),
@@ -1000,6 +1045,7 @@
       write_reg(read_only[i], ~previous);
       expect_reg(read_only[i], previous, "read-only register after a write");
     end
+    expect_reg(ADDR_CTRL, 2, "CTRL after writes to read-only registers");
 
     // IDLE and BUSY
     begin
@@ -1130,7 +1176,7 @@
     realtime release_time;
     realtime offset = 0.1 + 0.08 * step;
 
-    others = '{ADDR_CTRL, ADDR_EPOCH_LEN, ADDR_HIST_SHIFT, ADDR_LOG_LEVEL};
+    others = '{ADDR_CTRL, ADDR_EPOCH_LEN, ADDR_HIST_SHIFT, ADDR_LOG_LEVEL, ADDR_IRQ};
     for (int k = 0; k < PIPES; k++) begin
       others.push_back(pipe_address(k, RISE + 7));
       others.push_back(pipe_address(k, FALL + 7));
@@ -1273,6 +1319,7 @@
     // test_mode is high from inside the reset until edge R + 1 has loaded the
     // synchroniser, so the partitions never run with their clock gates forced on.
     set_timer_mode(1);
+    expect_reg(ADDR_CTRL, model.ctrl_value(), "CTRL in timer mode before a core reset");
     assert_core_reset();
     schedule_pulse(edge_count + 4, 2);
     schedule_pulse(edge_count + 12, 12);
@@ -1290,6 +1337,7 @@
     wait_edge(release_edge + WALK_EDGES + 8);
     check_epoch_registers();
     expect_reg(ADDR_CTRL, 2, "CTRL after a core reset in timer mode");
+    check_irq(0, "IRQ after a core reset with a drop pending");
 
     for (int k = 0; k < PIPES; k++) begin
       for (int bank = 0; bank < 4; bank++) check_record(k, stale_queue(k, bank));
@@ -1315,8 +1363,25 @@
     check_epoch_registers();
   endtask
 
+  // Four pipes bursting together overflow their FIFOs within a few cycles.
+  task automatic raise_drop_pending();
+    longint n0;
+    set_ctrl(6);
+    for (int k = 0; k < PIPES; k++) set_profile(k, 0, 20, 10);
+    n0 = edge_count + 4;
+    for (int c = 0; c < 10; c++) begin
+      for (int k = 0; k < PIPES; k++) schedule(n0 + c, k, c, 25);
+    end
+    wait_edge(n0 + 60);
+    drain_log(1);
+    check_log_drops();
+    if (!model.drop_pending) fail("bench: a storm of 40 bursts dropped none");
+    expect_model_irq(0, "drop pending after a burst storm");
+  endtask
+
   task automatic test_reset(input bit use_core, input bit use_ahb);
     start_slice();
+    raise_drop_pending();
     if (use_core) check_walk_after_reset(use_ahb);
     random_traffic(85, 200, 447, -20, 24);
     set_epoch_len(2048);
@@ -1362,6 +1427,13 @@
     if (irq_burst !== level) fail($sformatf("irq_burst %0b, expected %0b: %s", irq_burst, level, what));
   endtask
 
+  task automatic expect_model_irq(input bit level_pending, input string what);
+    wait_cycles(12);
+    if (irq_burst !== model.irq_burst_value(level_pending)) begin
+      fail($sformatf("irq_burst %0b with CTRL %0h and IRQ %0h: %s", irq_burst, model.ctrl_value(), model.irq_value(level_pending), what));
+    end
+  endtask
+
   // While all four FIFOs hold bursts the ring takes one a cycle from each in
   // turn, and after the last burst it takes the 3 or 4 left in each full FIFO.
   // The range allows one more either way for a FIFO that refills as it is served.
@@ -1386,6 +1458,98 @@
     end
   endtask
 
+  // Drop interrupt, run while the ring is full and every FIFO holds four
+  // entries, so that each new burst drops at a known edge.
+  task automatic test_drop_interrupt();
+    longint n0;
+    longint clear_edge;
+    bit [31:0] ctrl_values [4] = '{0, 2, 4, 6};
+    for (int k = 1; k < PIPES; k++) begin
+      set_profile(k, 1, 20, 10);
+      set_profile(k, 2, 20, 10);
+    end
+    set_ctrl(6);
+    expect_reg(ADDR_CTRL, 6, "CTRL with drop_enable set");
+    check_irq(0, "IRQ after drop_enable is set, with no drop since");
+    expect_model_irq(0, "drop_enable set with no drop since");
+
+    // one drop
+    start_irq_trace();
+    n0 = edge_count + 6;
+    schedule(n0, 1, 64, 25);
+    wait_edge(n0 + 40);
+    sb.drop_bursts(1, 1);
+    check_value("edge of the first drop", n0 + DROP_EDGES, model.drop_set_edge);
+    check_irq_trace(n0, model.drop_set_edge, 0, "before the drop is counted");
+    check_irq_trace(model.drop_set_edge + 1, n0 + 39, 1, "after the drop is counted");
+    expect_reg(ADDR_LOG_DROP + 16'd4, model.log_drop[1], "LOG_DROP after one drop");
+    check_irq(0, "IRQ after one drop with drop_enable set");
+
+    // bit 0 alone is cleared, and the enable masks without clearing
+    clear_irq(1);
+    check_irq(0, "IRQ after a write of 1 to bit 0 alone");
+    expect_model_irq(0, "drop pending after a write of 1 to bit 0 alone");
+    set_ctrl(2);
+    expect_model_irq(0, "drop pending with drop_enable clear");
+    check_irq(0, "IRQ bit 1 kept while drop_enable is clear");
+    set_ctrl(6);
+    expect_model_irq(0, "drop_enable set again");
+    clear_irq(2);
+    check_irq(0, "IRQ after a write of 1 to bit 1");
+    expect_model_irq(0, "drop pending cleared");
+
+    // A drop in every cycle across the clearing write keeps bit 1 set, so irq_burst never falls.
+    start_irq_trace();
+    n0 = edge_count + 6;
+    for (int i = 0; i < 120; i++) schedule(n0 + i, 2, 64 + i, 25);
+    wait_edge(n0 + DROP_EDGES + 24);
+    clear_irq(2);
+    clear_edge = edge_count;
+    if (clear_edge > n0 + 100) fail($sformatf("bench: the clearing write ended at edge %0d, after the drops", clear_edge));
+    wait_edge(n0 + 150);
+    sb.drop_bursts(2, 120);
+    check_irq_trace(n0, n0 + DROP_EDGES, 0, "before a stream of drops");
+    check_irq_trace(n0 + DROP_EDGES + 1, n0 + 149, 1, "drops in every cycle across a write of 1 to IRQ bit 1");
+    expect_reg(ADDR_LOG_DROP + 16'd8, model.log_drop[2], "LOG_DROP after a stream of drops");
+    check_irq(0, "IRQ after drops across its clearing write");
+    clear_irq(2);
+    check_irq(0, "IRQ cleared after the stream");
+    expect_model_irq(0, "cleared after the stream");
+    irq_tracing = 0;
+
+    // both pending bits against every pair of enables
+    schedule(edge_count + 4, 3, 64, 25);
+    wait_cycles(40);
+    sb.drop_bursts(3, 1);
+    write_reg(ADDR_LOG_LEVEL, 8);
+    foreach (ctrl_values[i]) begin
+      set_ctrl(ctrl_values[i]);
+      expect_model_irq(1, "both bits pending");
+    end
+    check_irq(1, "IRQ with the level reached and a drop");
+    clear_irq(2);
+    check_irq(1, "IRQ after clearing bit 1 with the level reached");
+    foreach (ctrl_values[i]) begin
+      set_ctrl(ctrl_values[i]);
+      expect_model_irq(1, "bit 0 pending alone");
+    end
+    schedule(edge_count + 4, 3, 65, 25);
+    wait_cycles(40);
+    sb.drop_bursts(3, 1);
+    write_reg(ADDR_LOG_LEVEL, 0);
+    clear_irq(1);
+    check_irq(0, "IRQ with bit 1 pending alone");
+    foreach (ctrl_values[i]) begin
+      set_ctrl(ctrl_values[i]);
+      expect_model_irq(0, "bit 1 pending alone");
+    end
+    clear_irq(3);
+    check_irq(0, "IRQ after clearing both bits");
+    set_ctrl(2);
+    expect_model_irq(0, "both bits clear");
+    expect_reg(ADDR_LOG_DROP + 16'd12, model.log_drop[3], "LOG_DROP after two drops");
+  endtask
+
   // burst log
   task automatic test_log();
     bit [31:0] written;
@@ -1447,12 +1611,23 @@
     expect_reg(ADDR_LOG_UNREAD, 256, "LOG_UNREAD with a full ring");
     read_reg(ADDR_LOG_WRITE, written);
     check_value("LOG_WRITE with a full ring", (sb.log_head + 256) % 512, written);
-    for (int k = 0; k < PIPES; k++) expect_reg(ADDR_LOG_DROP + 16'(4 * k), sb.drops_expected[k], "LOG_DROP with a full ring");
+    for (int k = 0; k < PIPES; k++) expect_reg(ADDR_LOG_DROP + 16'(4 * k), model.log_drop[k], "LOG_DROP with a full ring");
+
+    // Four of six bursts fill each FIFO and the last two drop. With
+    // CTRL.drop_enable clear, IRQ and irq_burst stay as release 1.1 had them.
+    start_irq_trace();
+    n0 = edge_count;
     start_bursts(6, 6, 6, 6, 10);
     wait_bursts_done();
     expect_reg(ADDR_LOG_UNREAD, 256, "LOG_UNREAD with a full ring and bursts waiting");
     expect_reg(ADDR_LOG_WRITE, written, "LOG_WRITE with a full ring and bursts waiting");
-    for (int k = 0; k < PIPES; k++) expect_reg(ADDR_LOG_DROP + 16'(4 * k), sb.drops_expected[k] + 2, "LOG_DROP: six bursts into a four-entry FIFO");
+    for (int k = 0; k < PIPES; k++) begin
+      sb.drop_bursts(k, 2);
+      expect_reg(ADDR_LOG_DROP + 16'(4 * k), model.log_drop[k], "LOG_DROP: six bursts into a four-entry FIFO");
+    end
+    check_irq(0, "IRQ after drops with drop_enable clear");
+    check_irq_trace(n0 + 1, edge_count - 1, 0, "drops with drop_enable clear");
+    test_drop_interrupt();
     drain_log(1, 100);
     wait_cycles(40);
     drain_log(1);
@@ -1756,6 +1931,8 @@
     error_first = 0;
     hreset_request = 0;
     burst_spacing = 6;
+    irq_tracing = 0;
+    irq_trace_first = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
