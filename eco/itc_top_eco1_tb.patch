--- a/model/itc_model.sv
+++ b/model/itc_model.sv
@@ -98,7 +98,9 @@
     config_t active;
     config_t staged;
     staged_t pending[$];
-    bit [31:0] ctx_addr;
+    bit [31:0] ctx_addr;                       // no reset, unknown until written
+    bit ctx_addr_known;
+    int blind_accesses;                        // CTX_DATA accesses before CTX_ADDR was written
 
     // CONTEXT STORE
     bit [31:0] context_store[GROUPS][256];
@@ -149,10 +151,13 @@
         acc_low[g][b][w] = 0;
         acc_high[g][b][w] = 0;
       end
+      ctx_addr = 0;
+      ctx_addr_known = 0;
+      blind_accesses = 0;
       reset();
     endfunction
 
-    // Core reset: everything but the context store and the accumulator macros
+    // Core reset: everything but the context store, CTX_ADDR and the accumulator macros
     function void reset();
       config_t zero;
       zero.direction = 0;
@@ -167,7 +172,6 @@
       active = zero;
       staged = zero;
       pending.delete();
-      ctx_addr = 0;
       in_count = 0;
       out_count = 0;
       foreach (fill_start[p])
@@ -233,6 +237,7 @@
         ADDR_CTX_ADDR: begin
           staged_field = 0;
           ctx_addr = data & 32'h3ff;
+          ctx_addr_known = 1;
         end
         default: begin
           staged_field = 0;
@@ -257,6 +262,8 @@
 
     // A context write; late means that it landed after the lane's access of that word in this block
     function void ctx_write(bit [31:0] data, bit late);
+      if (!ctx_addr_known)
+        blind_accesses++;
       if (late && !lanes_done) begin
         context_late.push_back(ctx_addr);
         context_late_data.push_back({8'h0, data[23:0]});
@@ -266,9 +273,16 @@
     endfunction
 
     function bit [31:0] ctx_read();
+      if (!ctx_addr_known)
+        blind_accesses++;
       return context_store[ctx_addr[9:8]][ctx_addr[7:0]];
     endfunction
 
+    // CTX_ADDR and CTX_DATA have no expected value before the first write of CTX_ADDR
+    function bit reg_known(int addr);
+      return ctx_addr_known || (addr != ADDR_CTX_ADDR && addr != ADDR_CTX_DATA);
+    endfunction
+
     function bit [31:0] reg_read(int addr);
       bit [31:0] value;
       value = 0;
--- a/tb/itc_tb.sv
+++ b/tb/itc_tb.sv
@@ -6,6 +6,7 @@
 
   localparam int MAX_SYMBOLS = 8 * BLOCK_SYMBOLS;
   localparam int DRIVE_CYCLES = 200000;
+  localparam int RESET_RUN_CYCLES = 400000;     // the resets run takes some 310,000
 
   // PORTS
   logic         clk = 1'b0;
@@ -260,6 +261,18 @@
   end
 
   // REGISTER PORT
+  int      ack_rises;                          // rising edges of reg_ack so far
+  realtime ack_rise_time;
+  realtime core_release_time;                  // last rising edge of rst_n
+
+  always @(posedge reg_ack) begin
+    ack_rises++;
+    ack_rise_time = $realtime;
+  end
+
+  always @(posedge rst_n)
+    core_release_time = $realtime;
+
   task automatic reg_access(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
     int wait_cycles;
     wait_cycles = 0;
@@ -297,6 +310,13 @@
   task automatic reg_read_check(int addr, string name);
     bit [31:0] value;
     reg_access(0, addr, 0, value);
+    if (!model.reg_known(addr)) begin
+      if (addr == ADDR_CTX_DATA)
+        fail($sformatf("read of %s before CTX_ADDR was written", name));
+      else
+        $display("NOTE read of %s (0x%03x) before its first write: 0x%08x, not compared", name, addr, value);
+      return;
+    end
     if (value !== model.reg_read(addr))
       fail($sformatf("read of %s (0x%03x): 0x%08x, model 0x%08x", name, addr, value, model.reg_read(addr)));
   endtask
@@ -495,6 +515,8 @@
     repeat (200) @(posedge core_clk);
     if (expected.size() > 0 && traffic == 0)
       fail($sformatf("%0d symbols never left", expected.size()));
+    if (model.blind_accesses > 0)
+      fail($sformatf("%0d context accesses made before CTX_ADDR was written", model.blind_accesses));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -504,13 +526,12 @@
   endtask
 
   // WATCHDOG
+  int watchdog_cycles;
+
   initial begin
-    int limit;
-    if (!$value$plusargs("watchdog=%d", limit))
-      limit = DRIVE_CYCLES;
     forever begin
       @(posedge core_clk);
-      if (cycle > limit) begin
+      if (cycle > watchdog_cycles) begin
         $display("BENCH FAIL watchdog after %0d cycles", cycle);
         $finish;
       end
@@ -852,6 +873,7 @@
     if (value !== model.reg_read(ADDR_TARGET))
       fail($sformatf("first read after the register-port reset: 0x%08x, TARGET 0x%08x", value,
                      model.reg_read(ADDR_TARGET)));
+    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR after the register-port reset");
 
     // The abandoned write was performed whole or not at all
     if (kind == 1) begin
@@ -869,14 +891,14 @@
     end
   endtask
 
-  // CORE RESET IN THE MIDDLE OF A CONTEXT WRITE
-  // The context store keeps its contents across a core reset (interface notes, resets), and the
-  // flops that drive the context memories' pins have no reset, so a write that the reset meets
-  // at most repeats itself with the same address and data (specification, top level). rst_n
-  // falls at a series of core clock cycles around a context write, each at a phase away from the
-  // edges: 0.1 ns after an edge, mid-cycle, or 0.1 ns before the next edge. The first and the
-  // last lie inside the setup and hold window that the context memory model judges, where a pin
-  // moved by the reset would leave unknown data.
+  // CORE RESET IN THE MIDDLE OF A CONTEXT ACCESS
+  // The context store and CTX_ADDR keep their contents across a core reset, and the flops that
+  // drive the context memories' pins have no reset, so an access that the reset meets at most
+  // repeats itself on the same word. rst_n falls at every core clock cycle from the request to
+  // two cycles past its acknowledge, each at a phase away from the edges: 0.1 ns after an edge,
+  // mid-cycle, or 0.1 ns before the next edge. The first and the last lie inside the setup and
+  // hold window that the context memory model judges, where a pin moved by the reset would leave
+  // unknown data.
 
   // Core reset from this moment, wherever it falls in the cycle; the bench and model follow it
   task automatic core_reset_now();
@@ -907,13 +929,23 @@
     endcase
   endfunction
 
-  // Raises a CTX_DATA write once the port is idle, and returns at the first core clock edge after
+  typedef enum int {DATA_WRITE, DATA_READ, ADDRESS_READ} context_access_t;
+
+  function automatic string access_name(context_access_t kind);
+    case (kind)
+      DATA_WRITE: return "CTX_DATA write";
+      DATA_READ: return "CTX_DATA read";
+      default: return "CTX_ADDR read";
+    endcase
+  endfunction
+
+  // Raises a context access once the port is idle, and returns at the first core clock edge after
   // the port passes it on, which the core performs a fixed number of core cycles later
-  task automatic context_request(bit [31:0] data);
+  task automatic context_request(context_access_t kind, bit [31:0] data);
     repeat (4) @(posedge port_clk);
     #1;
-    reg_addr = ADDR_CTX_DATA;
-    reg_write = 1'b1;
+    reg_addr = kind == ADDRESS_READ ? ADDR_CTX_ADDR : ADDR_CTX_DATA;
+    reg_write = kind == DATA_WRITE;
     reg_wdata = data;
     @(posedge port_clk);
     #1;
@@ -922,93 +954,276 @@
     @(posedge core_clk);
   endtask
 
-  // Register write of CTX_DATA with rst_n falling CYCLES core edges after the port passes the
-  // request on, then PHASE ns. A request that the reset catches before its acknowledge is
-  // performed after the reset, where CTX_ADDR has its reset value: into word 0 of lane 0
-  // (interface notes, resets). One of three outcomes is allowed: written before the reset and
-  // acknowledged once, written after it into word 0 of lane 0, or both. The target's neighbors,
-  // the same word of the next lane and word 0 of its lane keep their values.
-  int port_outcomes[3];                        // before, after, both
+  // Takes the acknowledge and read data of a raised request, then ends the handshake
+  task automatic request_finish(string place, output bit [31:0] rdata);
+    int waited;
+    waited = 0;
+    while (reg_ack !== 1'b1) begin
+      @(posedge port_clk);
+      waited++;
+      if (waited > 4000) begin
+        $display("BENCH FAIL %s: never acknowledged", place);
+        $finish;
+      end
+    end
+    rdata = reg_rdata;
+    #1;
+    reg_req = 1'b0;
+    reg_addr = $urandom();
+    reg_wdata = $urandom();
+    waited = 0;
+    while (reg_ack !== 1'b0) begin
+      @(posedge port_clk);
+      waited++;
+      if (waited > 4000) begin
+        $display("BENCH FAIL %s: reg_ack stuck high", place);
+        $finish;
+      end
+    end
+    repeat (2) @(posedge port_clk);
+  endtask
+
+  // Data for a context write that differs from the target word and from context 0/00, and from
+  // their complements
+  function automatic bit [31:0] fresh_data(int lane, int address);
+    bit [23:0] target;
+    bit [23:0] first;
+    bit [31:0] data;
+    target = model.context_store[lane][address][23:0];
+    first = model.context_store[0][0][23:0];
+    do
+      data = {8'ha5, 24'($urandom())};
+    while (data[23:0] == target || data[23:0] == first || data[23:0] == ~target || data[23:0] == ~first);
+    return data;
+  endfunction
+
+  // A context read must tell its word from context 0/00, where a read that lost CTX_ADDR lands
+  task automatic distinct_target(int lane, int address);
+    if (model.context_store[lane][address][23:0] == model.context_store[0][0][23:0])
+      context_write(lane, address, ~model.context_store[0][0][23:0], 0);
+  endtask
+
+  // Context words that must keep their values, read back against the model
+  task automatic words_check(string place, int check_lane[$], int check_address[$], output bit changed);
+    bit [31:0] value;
+    changed = 0;
+    foreach (check_lane[i]) begin
+      context_read(check_lane[i], check_address[i], value);
+      if (value !== model.context_store[check_lane[i]][check_address[i]]) begin
+        fail($sformatf("%s: context %0d/%02x 0x%08x, model 0x%08x", place, check_lane[i], check_address[i],
+                       value, model.context_store[check_lane[i]][check_address[i]]));
+        model.context_store[check_lane[i]][check_address[i]] = value;
+        changed = 1;
+      end
+    end
+  endtask
+
+  // Read data of a context access against the model, which holds CTX_ADDR as written before it
+  task automatic access_check(context_access_t kind, string place, bit [31:0] rdata, output bit wrong);
+    int addr;
+    wrong = 0;
+    if (kind == DATA_WRITE)
+      return;
+    addr = kind == DATA_READ ? ADDR_CTX_DATA : ADDR_CTX_ADDR;
+    if (rdata !== model.reg_read(addr)) begin
+      fail($sformatf("%s: read 0x%08x, expected 0x%08x", place, rdata, model.reg_read(addr)));
+      wrong = 1;
+    end
+  endtask
 
-  task automatic reset_port_write_case(int lane, int cycles, real phase, output bit early);
+  localparam real PORT_PERIOD_NS = 20.0;
+
+  int    access_trials[3];
+  int    access_caught[3];                     // reset before reg_ack rose
+  int    access_in_reset[3];                   // reg_ack rose while rst_n was low
+  int    access_wrong[3];
+  string wrong_trials[3];                      // cycles/phase of each wrong trial
+  int    first_word_writes;                    // writes that landed in context 0/00
+  int    first_cycle_trials;                   // accesses raised as a core reset ends
+  int    first_cycle_wrong;
+
+  // Context access of KIND with rst_n falling CYCLES core edges after the port passes the request
+  // on, then PHASE ns. The access acts on the word that CTX_ADDR named when it was issued, and
+  // reg_ack rises exactly once. Context 0/00, the target's neighbors, the same word of the next
+  // lane and word 0 of its lane keep their values.
+  task automatic reset_access_case(context_access_t kind, int cycles, real phase);
+    int        lane;
     bit [7:0]  address;
     bit [31:0] data;
-    bit [31:0] written;
-    bit [31:0] old_target;
-    bit [31:0] old_first;
-    bit [31:0] target;
-    bit [31:0] first;
+    bit [31:0] rdata;
     bit [31:0] value;
     int        check_lane[$];
     int        check_address[$];
+    int        rises;
     bit        acked;
-    int        waited;
+    bit        wrong;
+    bit        changed;
+    realtime   reset_time;
     string     place;
+    lane = access_trials[kind] % GROUPS;
     address = {1'b1, 3'(2 + lane), 4'd2};
-    old_target = model.context_store[lane][address];
-    old_first = model.context_store[0][0];
-    do
-      data = {8'ha5, 24'($urandom())};
-    while (data[23:0] == old_target[23:0] || data[23:0] == old_first[23:0]
-           || data[23:0] == ~old_target[23:0] || data[23:0] == ~old_first[23:0]);
-    written = {8'h0, data[23:0]};
-    check_lane = '{lane, lane, (lane + 1) % 4};
+    place = $sformatf("core reset %0d cycles and %0.2f ns into a %s of context %0d/%02x",
+                      cycles, phase, access_name(kind), lane, address);
+    if (kind == DATA_READ)
+      distinct_target(lane, address);
+    data = fresh_data(lane, address);
+    check_lane = '{lane, lane, (lane + 1) % GROUPS};
     check_address = '{address - 1, address + 1, address};
     if (lane != 0) begin
       check_lane.push_back(lane);
       check_address.push_back(0);
     end
 
+    // Request, then the reset
     plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), address});
-    context_request(data);
+    rises = ack_rises;
+    context_request(kind, data);
     repeat (cycles) @(posedge core_clk);
     #(phase);
     acked = reg_ack === 1'b1;
+    reset_time = $realtime;
     core_reset_now();
     core_reset_release();
-    waited = 0;
-    while (reg_ack !== 1'b1) begin
-      @(posedge port_clk);
-      waited++;
-      if (waited > 4000) begin
-        $display("BENCH FAIL CTX_DATA write caught by a core reset never acknowledged");
-        $finish;
-      end
+    request_finish(place, rdata);
+    access_trials[kind]++;
+    if (!acked)
+      access_caught[kind]++;
+
+    // A reg_ack that rises while rst_n is low answers an access that the core finished before the
+    // reset, because the done flag takes two port clock edges to cross and the reset is shorter.
+    // Such an access was acknowledged by the core and does not wait for the reset to end.
+    if (ack_rises - rises != 1) begin
+      fail($sformatf("%s: reg_ack rose %0d times", place, ack_rises - rises));
+    end else if (!acked && ack_rise_time < core_release_time) begin
+      access_in_reset[kind]++;
+      if (core_release_time - reset_time >= 2 * PORT_PERIOD_NS)
+        fail($sformatf("%s: acknowledged at %0.2f ns inside a reset of %0.2f ns", place, ack_rise_time,
+                       core_release_time - reset_time));
+    end
+    access_check(kind, place, rdata, wrong);
+    if (kind == DATA_WRITE)
+      model.ctx_write(data, 0);
+
+    // Target and context 0/00
+    context_read(lane, address, value);
+    if (value !== model.context_store[lane][address]) begin
+      fail($sformatf("%s: context %0d/%02x 0x%08x, expected 0x%08x", place, lane, address, value,
+                     model.context_store[lane][address]));
+      model.context_store[lane][address] = value;
+      wrong = 1;
+    end
+    context_read(0, 0, value);
+    if (value !== model.context_store[0][0]) begin
+      fail($sformatf("%s: context 0/00 changed to 0x%08x from 0x%08x", place, value, model.context_store[0][0]));
+      if (kind == DATA_WRITE && value === {8'h0, data[23:0]})
+        first_word_writes++;
+      model.context_store[0][0] = value;
+      wrong = 1;
+    end
+    words_check(place, check_lane, check_address, changed);
+    if (wrong || changed) begin
+      access_wrong[kind]++;
+      wrong_trials[kind] = {wrong_trials[kind], $sformatf(" %0d/%0.2f", cycles, phase)};
     end
-    #1;
-    reg_req = 1'b0;
-    reg_addr = $urandom();
-    reg_wdata = $urandom();
+  endtask
 
-    place = $sformatf("core reset %0d cycles and %0.2f ns into a CTX_DATA write of context %0d/%02x",
-                      cycles, phase, lane, address);
-    context_read(lane, address, target);
-    context_read(0, 0, first);
-    if (acked) begin
-      if (target !== written || first !== old_first)
-        fail($sformatf("%s after its acknowledge: context %0d/%02x 0x%08x, 0/00 0x%08x, expected 0x%08x, 0x%08x",
-                       place, lane, address, target, first, written, old_first));
-    end else if (!((target === written && first === old_first)
-                   || (first === written && (target === old_target || target === written)))) begin
-      fail($sformatf("%s: context %0d/%02x 0x%08x (was 0x%08x), context 0/00 0x%08x (was 0x%08x), written 0x%08x",
-                     place, lane, address, target, old_target, first, old_first, written));
-    end
-    if (target === written && first === old_first)
-      port_outcomes[0]++;
-    else if (target === old_target && first === written)
-      port_outcomes[1]++;
-    else if (target === written && first === written)
-      port_outcomes[2]++;
-    early = target === written;
-    model.context_store[lane][address] = target;
-    model.context_store[0][0] = first;
-    foreach (check_lane[i]) begin
-      context_read(check_lane[i], check_address[i], value);
-      if (value !== model.context_store[check_lane[i]][check_address[i]])
-        fail($sformatf("%s: context %0d/%02x changed to 0x%08x from 0x%08x", place, check_lane[i],
-                       check_address[i], value, model.context_store[check_lane[i]][check_address[i]]));
-      model.context_store[check_lane[i]][check_address[i]] = value;
-    end
+  task automatic reset_access_trials(context_access_t kind);
+    int latency;
+    int start;
+    bit [31:0] rdata;
+    bit wrong;
+
+    // Core clock cycles from the request to its acknowledge, without a reset
+    plain_write(ADDR_CTX_ADDR, {22'h0, 2'd1, 8'h31});
+    context_request(kind, 32'h0012_3456);
+    start = cycle;
+    while (reg_ack !== 1'b1 && cycle - start < 1000)
+      @(posedge core_clk);
+    latency = cycle - start;
+    request_finish($sformatf("%s without a reset", access_name(kind)), rdata);
+    access_check(kind, $sformatf("%s without a reset", access_name(kind)), rdata, wrong);
+    if (kind == DATA_WRITE)
+      model.ctx_write(32'h0012_3456, 0);
+
+    for (int cycles = 0; cycles <= latency + 2; cycles++)
+      for (int p = 0; p < 3; p++)
+        reset_access_case(kind, cycles, reset_phase(p));
+    $display("NOTE core reset in a %s: %0d trials, acknowledge %0d cycles after the request", access_name(kind),
+             access_trials[kind], latency);
+    $display("NOTE   reset before reg_ack %0d, reg_ack inside the reset %0d, wrong %0d", access_caught[kind],
+             access_in_reset[kind], access_wrong[kind]);
+    if (access_wrong[kind] > 0)
+      $display("NOTE   wrong at cycles/ns:%s", wrong_trials[kind]);
+    if (kind == DATA_WRITE)
+      $display("NOTE   writes that landed in context 0/00 %0d", first_word_writes);
+    if (access_caught[kind] == 0 || access_caught[kind] == access_trials[kind])
+      fail($sformatf("the core resets did not straddle the acknowledge of a %s", access_name(kind)));
+  endtask
+
+  // Context access raised in the first core cycle after a core reset ends, either just after
+  // rst_n rises or just after the next core edge; the delay shifts the port clock against it
+  task automatic first_access_case(context_access_t kind, int index);
+    int        lane;
+    bit [7:0]  address;
+    bit [31:0] data;
+    bit [31:0] rdata;
+    bit [31:0] value;
+    int        rises;
+    bit        wrong;
+    bit        changed;
+    string     place;
+    lane = (index + 1) % GROUPS;
+    address = {1'b1, 3'(index % 8), 4'd1};
+    place = $sformatf("%s of context %0d/%02x raised %s the core reset ends", access_name(kind), lane,
+                      address, index % 2 ? "one core edge after" : "as");
+    if (kind == DATA_READ)
+      distinct_target(lane, address);
+    data = fresh_data(lane, address);
+    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), address});
+    while (reg_ack !== 1'b0)
+      @(posedge port_clk);
+    #(3.1 * index);
+
+    core_reset_begin();
+    reg_addr = kind == ADDRESS_READ ? ADDR_CTX_ADDR : ADDR_CTX_DATA;
+    reg_write = kind == DATA_WRITE;
+    reg_wdata = data;
+    repeat (2) @(posedge core_clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    if (index % 2)
+      @(posedge core_clk);
+    #0.1;
+    rises = ack_rises;
+    reg_req = 1'b1;
+    request_finish(place, rdata);
+    if (ack_rises - rises != 1)
+      fail($sformatf("%s: reg_ack rose %0d times", place, ack_rises - rises));
+    access_check(kind, place, rdata, wrong);
+    if (kind == DATA_WRITE)
+      model.ctx_write(data, 0);
+    words_check(place, '{lane, 0}, '{address, 0}, changed);
+    first_cycle_trials++;
+    if (wrong || changed)
+      first_cycle_wrong++;
+  endtask
+
+  // Every word of every lane through the register port
+  task automatic context_store_check(string label);
+    int differ;
+    differ = 0;
+    for (int lane = 0; lane < GROUPS; lane++)
+      for (int address = 0; address < 256; address++) begin
+        bit [31:0] value;
+        context_read(lane, address, value);
+        if (value !== model.context_store[lane][address]) begin
+          fail($sformatf("context %0d/%02x %s: 0x%08x, model 0x%08x", lane, address, label, value,
+                         model.context_store[lane][address]));
+          model.context_store[lane][address] = value;
+          differ++;
+        end
+      end
+    $display("NOTE context store %s: %0d of %0d words differ from the model", label, differ, GROUPS * 256);
   endtask
 
   // Core reset in the step block's readout, while the lanes read and write back their context
@@ -1108,13 +1323,7 @@
         end
   endtask
 
-  task automatic reset_write_sweep(int skews[$]);
-    int latency;
-    int start;
-    int trials;
-    int first_written;
-    bit early;
-
+  task automatic reset_access_sweep(int skews[$]);
     // Known words at and around each lane's target, and at word 0 of every lane
     for (int lane = 0; lane < GROUPS; lane++) begin
       bit [7:0] address;
@@ -1124,50 +1333,14 @@
         context_write(lane, address + offset, {12'($urandom_range(900) - 450), 12'($urandom_range(900) - 450)}, 0);
     end
 
-    // Core clock cycles from a CTX_DATA request to its acknowledge, without a reset
-    plain_write(ADDR_CTX_ADDR, {22'h0, 2'd1, 8'h31});
-    context_request(32'h0012_3456);
-    start = cycle;
-    while (reg_ack !== 1'b1)
-      @(posedge core_clk);
-    latency = cycle - start;
-    #1;
-    reg_req = 1'b0;
-    model.ctx_write(32'h0012_3456, 0);
-
-    // Register writes. Mid-cycle resets from the request on find the first cycle in which the
-    // write is made before the reset; the two cycles either side of it are then swept 0.1 ns
-    // after and 0.1 ns before each edge, and two resets follow the acknowledge.
-    port_outcomes = '{0, 0, 0};
-    trials = 0;
-    first_written = -1;
-    for (int cycles = 0; cycles <= latency + 1 && first_written < 0; cycles++) begin
-      reset_port_write_case(trials % GROUPS, cycles, reset_phase(1), early);
-      trials++;
-      if (early)
-        first_written = cycles;
-    end
-    if (first_written < 0) begin
-      fail("no core reset came after the context write");
-      first_written = latency;
-    end
-    for (int cycles = first_written - 2; cycles <= first_written + 1; cycles++)
-      for (int p = 0; p < 3; p += 2)
-        if (cycles >= 0) begin
-          reset_port_write_case(trials % GROUPS, cycles, reset_phase(p), early);
-          trials++;
-        end
-    for (int cycles = latency; cycles <= latency + 1; cycles++) begin
-      reset_port_write_case(trials % GROUPS, cycles, reset_phase(1), early);
-      trials++;
-    end
-    $display("NOTE core reset in a CTX_DATA write: %0d trials, acknowledge %0d cycles after the request,",
-             trials, latency);
-    $display("NOTE   first written before the reset in cycle %0d", first_written);
-    $display("NOTE   written before the reset %0d, after it into context 0/00 %0d, both %0d",
-             port_outcomes[0], port_outcomes[1], port_outcomes[2]);
-    if (port_outcomes[1] == 0 || port_outcomes[2] == 0)
-      fail("the core resets did not straddle the context write");
+    // Register-port accesses
+    for (int kind = DATA_WRITE; kind <= ADDRESS_READ; kind++)
+      reset_access_trials(context_access_t'(kind));
+    for (int index = 0; index < 4; index++)
+      for (int kind = DATA_WRITE; kind <= ADDRESS_READ; kind++)
+        first_access_case(context_access_t'(kind), index);
+    $display("NOTE context accesses raised as a core reset ends: %0d, wrong %0d", first_cycle_trials, first_cycle_wrong);
+    context_store_check("after the core resets in register accesses");
 
     // Lane write-backs: four words of the readout, on four successive edges of its rhythm of a
     // word every 2P cycles, which is 4 at TAPS 4
@@ -1191,6 +1364,7 @@
     traffic = 0;
     repeat (200) @(posedge core_clk);
     final_status_check();
+    context_store_check("at the end of the run");
   endtask
 
   task automatic reset_write_run();
@@ -1199,12 +1373,16 @@
     clear_contexts();
     seed_contexts(0);
     seed_contexts(1);
-    reset_write_sweep(skews);
+    reset_access_sweep(skews);
   endtask
 
   task automatic reset_run();
     int skews[$] = '{16, 0, -16, 40};
     bit [31:0] value;
+
+    // CTX_ADDR from power-up
+    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR");
+
     realistic_crosstalk(skews);
     clear_contexts();
     seed_contexts(0);
@@ -1274,7 +1452,7 @@
     repeat (200) @(posedge core_clk);
     reg_read_check(ADDR_ID, "ID");
     reg_read_check(ADDR_TARGET, "TARGET");
-    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR");
+    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR across the core resets");
     reg_read_check(ADDR_MBIST_CTRL, "MBIST_CTRL");
     reg_read_check(12'h00c, "an unmapped address");
     plain_write(12'h00c, 32'hffffffff);
@@ -1282,8 +1460,8 @@
     context_check(1, {1'b0, 3'd2, 4'd0});
     final_status_check();
 
-    // Core resets in the middle of context writes, by the register port and by the lanes
-    reset_write_sweep(skews);
+    // Core resets in the middle of context accesses, by the register port and by the lanes
+    reset_access_sweep(skews);
   endtask
 
   // TARGET and ERROR_SOURCE changed in mid-traffic while the lanes step
@@ -1569,6 +1747,8 @@
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
+      watchdog_cycles = test == "resets" ? RESET_RUN_CYCLES : DRIVE_CYCLES;
     model = new();
     stimulus = new(3 * MAX_SYMBOLS, seed);
     foreach (residual[t])
