diff --git a/doc/interface.rst b/doc/interface.rst
index ff81b4d..ac152ec 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -353,9 +353,9 @@ a write to a read-only register or a refused write below.
 ========== ============== ==== ===================================================
 Address    Name           Type Fields
 ========== ============== ==== ===================================================
-0x000      ID             RO   [31:0] 0x0CC5_0100
+0x000      ID             RO   [31:0] 0x0CC5_0101
 0x004      CTRL           RW   [0] ENABLE, write 1 to set; writing 0 has no effect
-0x008      STATUS         RO   see below
+0x008      STATUS         W1C  see below
 0x00C      GRANTS         RO   [31:0] grants since the core reset, wraps
 0x010 + 4c CLASS_RANGE[c] RW   [7:0] BASE, [16:8] SIZE; c = 0 to 3
 0x040 + 4k CREDIT[k]      RW   [7:0] initial credit, [15:8] current count (RO);
@@ -387,6 +387,10 @@ Bits   Name        Meaning
 [12]   RX_ERROR    a receive port saw a beat out of order (sticky)
 ====== =========== ===============================================
 
+Writing ``STATUS`` with bit 12 set clears ``RX_ERROR``. The other bits of
+the written word are ignored, so a write with bit 12 clear changes nothing.
+Neither write is refused.
+
 Errors
 ------
 
@@ -478,4 +482,5 @@ reset during a handshake              no transfer on any edge while the reset is
 two answers for one receive port      one at a time; the port takes beat 0 of one chunk
                                       and streams it before the next
 two completions ready together        both are offered, in either order
+receive error and ``RX_ERROR`` clear  the error wins and ``RX_ERROR`` stays set
 ===================================== ===================================================
diff --git a/rtl/ccs_config.v b/rtl/ccs_config.v
index e4ed502..b5a5d27 100644
--- a/rtl/ccs_config.v
+++ b/rtl/ccs_config.v
@@ -47,7 +47,7 @@ module ccs_config (
   input  wire [26:0] settings_rdata
 );
 
-  localparam [31:0] BLOCK_ID = 32'h0CC5_0100;
+  localparam [31:0] BLOCK_ID = 32'h0CC5_0101;
 
   localparam [1:0] IDLE          = 2'd0;
   localparam [1:0] SETTINGS      = 2'd1;
@@ -109,6 +109,7 @@ module ccs_config (
   reg        credit_write_q;
 
   wire start = (state == IDLE) & request & ~ack;
+  wire status_clear = start & up & is_status & apb_write & apb_wdata[12];
 
   reg [31:0] read_value;
   reg        refused;
@@ -123,7 +124,6 @@ module ccs_config (
       read_value = {31'd0, enabled};
     end else if (is_status) begin
       read_value = {19'd0, rx_error_seen, fatal_addr, fatal_table, fatal_seen, enabled};
-      refused = apb_write;
     end else if (is_grants) begin
       read_value = grants;
       refused = apb_write;
@@ -240,6 +240,8 @@ module ccs_config (
       end
       if (rx_error)
         rx_error_seen <= 1'b1;
+      else if (status_clear)
+        rx_error_seen <= 1'b0;
       if (granted)
         grants <= grants + 32'd1;
     end
diff --git a/tb/README.rst b/tb/README.rst
index 0500531..adea7e0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,11 +17,11 @@ File                Contents
 =================== =========================================================
 ``ccs_model_pkg``   reference model: step instances, predicted requests,
                     headers, data and status, dependency order, slot and
-                    credit accounting
+                    credit accounting, ``ID`` and ``STATUS.RX_ERROR``
 ``ccs_bench_pkg``   answer sources, send-port receivers, credit returns, the
                     host that issues planned steps, and the plan generators
 ``ccs_tb``          clocks, resets, the block, the port agents, the APB
-                    master and the thirteen runs
+                    master and the fourteen runs
 ``ccs_grant_order`` the grant-order check inside the block (see `Grant order
                     check`_), compiled only by ``tests/run_bench.sh``
 =================== =========================================================
@@ -90,103 +90,111 @@ The scoreboard fails a run on any of these:
 Runs
 ----
 
-``tests/bench_runs.txt`` lists the thirteen runs, one set of plusargs a line.
+``tests/bench_runs.txt`` lists the fourteen runs, one set of plusargs a line.
 Sign-off takes at most twelve runs from the design's bench list, so its
-configuration names ``stage_hold`` as a second bench of the same top.
-
-=============== ==============================================================
-Run             What it adds to the checks above
-=============== ==============================================================
-``workload``    Sustained traffic on 14 communicators: each round pulls a
-                block from a peer and forwards it to another, over all four
-                levels, with prompt answers and credits. It prints
-                ``FIGURE grants_per_kcycle N``, the requests issued in an
-                8,000-cycle window that starts 500 cycles after the first
-                request, divided by 8. This run also gives the activity for
-                power.
-``stalls``      Random stalls on every handshake: gaps in ``intake_valid``,
-                ``cpl_ready``, ``dma_rd_ready`` and ``link_req_ready`` low,
-                gaps between answered chunks and slow credits (R2). Its
-                steps include communicator 63, whose buffer wraps past
-                address 2^27, and offsets that carry past 16 bits.
-``answers``     Answers returned out of order and up to 60 cycles late,
-                request ports held low for 6 to 40 cycles while descriptors
-                arrive in bursts, and two steps of 255 chunks (R3, R4).
-``small``       One-chunk steps with two predecessors each, then two-chunk
-                steps, in a butterfly of dependencies. It reports both rates
-                against the stated bound (R6).
-``latency``     Single chunks on an idle block. For every chunk whose source
-                presents beat 0 on the cycle after the request and whose send
-                port is idle, beat 0 must be registered at the send port at
-                most 7 edges after the request edge. Each flow must reach all
-                four receive-port phase waits (R1). Then each class gets a
-                single slot, and in each flow the request for every chunk
-                after the first must transfer at most two cycles after the
-                cycle in which the chunk before it put beat 3 on the send
-                port.
-``core_reset``  Starts from random register and macro contents (see
-                `Random start`_), with the core reset alone, the APB reset
-                alone and then both, each at the minimum length. Then a
-                core reset in mid-traffic with answers and credits in
-                flight. Late beats must be taken and dropped, late credits
-                returned after ``CREDIT`` is written must not change the
-                counts, and a full workload must then pass (R8, R9, R14).
-``apb_reset``   An APB reset at each of seven points of a ``COMM_BASE``
-                write while the core runs, an access in the first cycle
-                after it, then both resets together (R11).
-``reset_sweep`` A core reset at every core cycle of an APB access that
-                crosses to the core, an APB reset at every APB cycle of one,
-                and both together, each at the minimum length, from random
-                traffic, with an APB access and a descriptor waiting in the
-                first cycle after release (R11).
-``barrier``     Barrier chains, a barrier fanning out to eight steps (with
-                ``nsucc`` written as 15) that join in a barrier with 15
-                predecessors, barriers in an empty class and to a
-                destination without credits, unused successor fields
-                filled with other step numbers, and step numbers reused in
-                the cycle after their completion (R10, R13).
-``fault``       A decoder fault in the state, successor, chunk and settings
-                tables in turn: ``FATAL``, ``FATAL_TABLE`` and ``FATAL_ADDR``
-                must be set, ``GRANTS`` must stop and intake must close, and
-                a core reset must recover (R7, R12).
-``reject``      Steps in an empty class or to a destination without credits
-                complete with status 1 only after their predecessors, the
-                register rules (refusals during the clear, while enabled,
-                for a range past slot 255, unlisted and read-only addresses)
-                and ``RX_ERROR`` after a misnumbered beat (R15).
-``reserve``     A class-0 step must pass a window full of class-1 steps
-                without credits, and each send queue full of class-1 chunks
-                whose data is held back; class 1 may hold at most 13 of the
-                16 queue places while three classes hold none. Then, twice,
-                56 steps of mixed direction, class and length fill all 48
-                window entries while every credit is held. No chunk may be
-                granted until the credits return, and then the grants must
-                follow the age order. Then, once for each send queue, 64
-                one-chunk steps of all four classes meet a queue whose
-                requests are held, and exactly 16 chunks must be granted
-                into it while 48 steps wait in the window. The window is then
-                drained part way, refilled and drained, so that every entry
-                meets younger entries of every class as each freed place
-                makes them all eligible. Then two steps of different class
-                and direction become eligible in one cycle, through credits
-                returned together on the two credit ports, while every
-                other step waits for a credit. The older, which sits in a
-                higher window entry than the younger, must be requested
-                first. Last, each class range sits at an edge of the slot
-                pool (slots 0 to 4, 61 to 63, 128 to 131 and 250 to 255).
-                After sparse traffic that returns slots while others are
-                free, the class's answers are held and it must take every
-                one of its slots.
-``stage_hold``  Class 0 takes slots 0 to 31 and classes 1 to 3 start at 32,
-                64 and 128. In each round one flow's request port is held low
-                for 120 cycles while the other flow keeps granting, and then
-                the held flow's answers are held for 80 cycles and returned
-                up to 30 cycles late and out of order. The rounds pair class
-                0 with every class, in both flows. The run counts the chunks
-                taken at a receive port while a chunk whose slot differs in
-                one bit is between its receive and send ports, and fails if
-                any of the eight bits has none.
-=============== ==============================================================
+configuration names ``stage_hold`` and ``rx_error_clear`` as a second bench
+of the same top.
+
+================== ===========================================================
+Run                What it adds to the checks above
+================== ===========================================================
+``workload``       Sustained traffic on 14 communicators: each round pulls a
+                   block from a peer and forwards it to another, over all four
+                   levels, with prompt answers and credits. It prints
+                   ``FIGURE grants_per_kcycle N``, the requests issued in an
+                   8,000-cycle window that starts 500 cycles after the first
+                   request, divided by 8. This run also gives the activity for
+                   power.
+``stalls``         Random stalls on every handshake: gaps in ``intake_valid``,
+                   ``cpl_ready``, ``dma_rd_ready`` and ``link_req_ready`` low,
+                   gaps between answered chunks and slow credits (R2). Its
+                   steps include communicator 63, whose buffer wraps past
+                   address 2^27, and offsets that carry past 16 bits.
+``answers``        Answers returned out of order and up to 60 cycles late,
+                   request ports held low for 6 to 40 cycles while descriptors
+                   arrive in bursts, and two steps of 255 chunks (R3, R4).
+``small``          One-chunk steps with two predecessors each, then two-chunk
+                   steps, in a butterfly of dependencies. It reports both rates
+                   against the stated bound (R6).
+``latency``        Single chunks on an idle block. For every chunk whose source
+                   presents beat 0 on the cycle after the request and whose send
+                   port is idle, beat 0 must be registered at the send port at
+                   most 7 edges after the request edge. Each flow must reach all
+                   four receive-port phase waits (R1). Then each class gets a
+                   single slot, and in each flow the request for every chunk
+                   after the first must transfer at most two cycles after the
+                   cycle in which the chunk before it put beat 3 on the send
+                   port.
+``core_reset``     Starts from random register and macro contents (see
+                   `Random start`_), with the core reset alone, the APB reset
+                   alone and then both, each at the minimum length. Then a
+                   core reset in mid-traffic with answers and credits in
+                   flight. Late beats must be taken and dropped, late credits
+                   returned after ``CREDIT`` is written must not change the
+                   counts, and a full workload must then pass (R8, R9, R14).
+``apb_reset``      An APB reset at each of seven points of a ``COMM_BASE``
+                   write while the core runs, an access in the first cycle
+                   after it, then both resets together (R11).
+``reset_sweep``    A core reset at every core cycle of an APB access that
+                   crosses to the core, an APB reset at every APB cycle of one,
+                   and both together, each at the minimum length, from random
+                   traffic, with an APB access and a descriptor waiting in the
+                   first cycle after release (R11).
+``barrier``        Barrier chains, a barrier fanning out to eight steps (with
+                   ``nsucc`` written as 15) that join in a barrier with 15
+                   predecessors, barriers in an empty class and to a
+                   destination without credits, unused successor fields
+                   filled with other step numbers, and step numbers reused in
+                   the cycle after their completion (R10, R13).
+``fault``          A decoder fault in the state, successor, chunk and settings
+                   tables in turn: ``FATAL``, ``FATAL_TABLE`` and ``FATAL_ADDR``
+                   must be set, ``GRANTS`` must stop and intake must close, and
+                   a core reset must recover (R7, R12).
+``reject``         Steps in an empty class or to a destination without credits
+                   complete with status 1 only after their predecessors, the
+                   register rules (refusals during the clear, while enabled,
+                   for a range past slot 255, unlisted and read-only addresses)
+                   and ``RX_ERROR`` after a misnumbered beat (R15).
+``reserve``        A class-0 step must pass a window full of class-1 steps
+                   without credits, and each send queue full of class-1 chunks
+                   whose data is held back; class 1 may hold at most 13 of the
+                   16 queue places while three classes hold none. Then, twice,
+                   56 steps of mixed direction, class and length fill all 48
+                   window entries while every credit is held. No chunk may be
+                   granted until the credits return, and then the grants must
+                   follow the age order. Then, once for each send queue, 64
+                   one-chunk steps of all four classes meet a queue whose
+                   requests are held, and exactly 16 chunks must be granted
+                   into it while 48 steps wait in the window. The window is then
+                   drained part way, refilled and drained, so that every entry
+                   meets younger entries of every class as each freed place
+                   makes them all eligible. Then two steps of different class
+                   and direction become eligible in one cycle, through credits
+                   returned together on the two credit ports, while every
+                   other step waits for a credit. The older, which sits in a
+                   higher window entry than the younger, must be requested
+                   first. Last, each class range sits at an edge of the slot
+                   pool (slots 0 to 4, 61 to 63, 128 to 131 and 250 to 255).
+                   After sparse traffic that returns slots while others are
+                   free, the class's answers are held and it must take every
+                   one of its slots.
+``stage_hold``     Class 0 takes slots 0 to 31 and classes 1 to 3 start at 32,
+                   64 and 128. In each round one flow's request port is held low
+                   for 120 cycles while the other flow keeps granting, and then
+                   the held flow's answers are held for 80 cycles and returned
+                   up to 30 cycles late and out of order. The rounds pair class
+                   0 with every class, in both flows. The run counts the chunks
+                   taken at a receive port while a chunk whose slot differs in
+                   one bit is between its receive and send ports, and fails if
+                   any of the eight bits has none.
+``rx_error_clear`` A misnumbered beat sets ``RX_ERROR``. A ``STATUS`` write of
+                   every other bit must leave the flag and the rest of
+                   ``STATUS`` as they are, and a write with bit 12 set must
+                   clear it, both without ``apb_slverr``. This happens twice,
+                   clearing with bit 12 alone and then with all bits. After
+                   clean traffic the flag must still be clear and ``ID`` must
+                   read 0x0CC5_0101.
+================== ===========================================================
 
 Running
 -------
@@ -198,7 +206,7 @@ To build once and run every entry, use::
 It prints one line for each run, with its time and any ``FIGURE`` line,
 and closes with ``N passed, N failed``. It exits non-zero when a run fails.
 Logs go to ``build/bench/logs``. The build takes a few minutes, and all
-thirteen runs together take about 14 seconds.
+fourteen runs together take about 10 seconds.
 
 To repeat one run, start the built bench with that run's plusargs::
 
diff --git a/tb/ccs_bench_pkg.sv b/tb/ccs_bench_pkg.sv
index 3c131b7..9167cb9 100644
--- a/tb/ccs_bench_pkg.sv
+++ b/tb/ccs_bench_pkg.sv
@@ -75,6 +75,8 @@ package ccs_bench_pkg;
     function void step(bit ready, longint cycle, bit strict);
       if (valid && ready) begin
         beats_taken++;
+        if (misnumber && beat == 2)
+          model.on_rx_error();
         if (beat == 0)
           slot_take[current.slot] = cycle;
         if (beat == 3) begin
diff --git a/tb/ccs_model_pkg.sv b/tb/ccs_model_pkg.sv
index 87ea0b0..98e883d 100644
--- a/tb/ccs_model_pkg.sv
+++ b/tb/ccs_model_pkg.sv
@@ -16,6 +16,10 @@ package ccs_model_pkg;
   localparam int MAX_SUCCESSORS = 8;
   localparam int MAX_PREDECESSORS = 15;
 
+  // Register values
+  localparam bit [31:0] BLOCK_ID = 32'h0CC5_0101;
+  localparam int STATUS_RX_ERROR = 12;
+
   // Hashing and random numbers
 
   function automatic bit [63:0] mix(bit [63:0] value);
@@ -190,6 +194,7 @@ package ccs_model_pkg;
     int completions = 0;
     int rejected_completions = 0;
     int barrier_completions = 0;
+    bit rx_error_seen = 0;
 
     function new();
       cfg = new();
@@ -596,6 +601,16 @@ package ccs_model_pkg;
       return id;
     endfunction
 
+    // STATUS.RX_ERROR is sticky, and a STATUS write with its bit set clears it
+    function void on_rx_error();
+      rx_error_seen = 1;
+    endfunction
+
+    function void on_status_write(bit [31:0] data);
+      if (data[STATUS_RX_ERROR])
+        rx_error_seen = 0;
+    endfunction
+
     function void on_credit(int dest, int buffer_class);
       outstanding[dest][buffer_class]--;
       if (outstanding[dest][buffer_class] < 0)
@@ -622,6 +637,7 @@ package ccs_model_pkg;
       foreach (outstanding[d, c])
         outstanding[d][c] = 0;
       requests_since_reset = 0;
+      rx_error_seen = 0;
       cfg.clear();
     endfunction
 
diff --git a/tb/ccs_tb.sv b/tb/ccs_tb.sv
index 7ae1e2f..27f1fdf 100644
--- a/tb/ccs_tb.sv
+++ b/tb/ccs_tb.sv
@@ -171,7 +171,7 @@ module ccs_tb;
   localparam int REG_CTRL = 12'h004;
   localparam int REG_STATUS = 12'h008;
   localparam int REG_GRANTS = 12'h00C;
-  localparam bit [31:0] ID_VALUE = 32'h0CC5_0100;
+  localparam bit [31:0] ID_VALUE = BLOCK_ID;
 
   function automatic int class_range_reg(int buffer_class);
     return 12'h010 + 4 * buffer_class;
@@ -667,6 +667,8 @@ module ccs_tb;
       fail($sformatf("APB write of %h to %h did not finish", data, addr));
     else if (slverr != expect_error)
       fail($sformatf("APB write of %h to %h answered slverr %0d, expected %0d", data, addr, slverr, expect_error));
+    if (done && !slverr && (addr & 12'hFFC) == REG_STATUS)
+      model.on_status_write(data);
   endtask
 
   task automatic reg_read(int addr, output bit [31:0] data, input bit expect_error = 0);
@@ -704,7 +706,6 @@ module ccs_tb;
     intake_id = -1;
     intake_pause_left = 0;
     core_resets++;
-    rx_error_expected = 0;
     foreach (staged_from[slot])
       staged_from[slot] = -1;
   endfunction
@@ -864,11 +865,13 @@ module ccs_tb;
   endtask
 
   // Compare the counters once the block is idle
-  bit rx_error_expected = 0;
+  function automatic bit [31:0] status_expected();
+    return {19'h0, model.rx_error_seen, 8'h0, 2'h0, 1'b0, 1'b1};
+  endfunction
 
   task automatic check_accounting(bit credits_too = 0);
     bit [31:0] data;
-    reg_expect(REG_STATUS, {19'h0, rx_error_expected, 8'h0, 2'h0, 1'b0, 1'b1}, 32'h1003);
+    reg_expect(REG_STATUS, status_expected(), 32'h1003);
     reg_read(REG_GRANTS, data);
     if (data != 32'(model.requests_since_reset))
       fail($sformatf("GRANTS reads %0d, but %0d requests were issued since the core reset", data, model.requests_since_reset));
@@ -1565,7 +1568,7 @@ module ccs_tb;
       reg_write(unlisted[i], 32'h5, 1);
     end
     reg_write(REG_ID, 32'h0, 1);
-    reg_write(REG_STATUS, 32'h0, 1);
+    reg_write(REG_STATUS, 32'h0);
     reg_write(REG_GRANTS, 32'h0, 1);
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_ID | 3, ID_VALUE);
@@ -1644,11 +1647,56 @@ module ccs_tb;
       $display("[%0d] reject: STATUS %h after a beat numbered 1 in place of 2", cycle, status);
       if (!status[12])
         fail("STATUS.RX_ERROR not set by a misnumbered beat");
-      rx_error_expected = 1;
       check_accounting();
     end
   endtask
 
+  // Clear STATUS.RX_ERROR by writing it with 1
+  task automatic test_rx_error_clear();
+    bit [31:0] data;
+    plan_cfg = traffic_config();
+    bring_up(plan_cfg);
+    prompt_profile();
+
+    for (int round = 0; round < 2; round++) begin
+      ccs_step s = model.add_step(4 + round, 0, 1, 2, 1);
+      bit [31:0] clear_value = round ? 32'hFFFF_FFFF : 32'h0000_1000;
+
+      // Set the flag with a misnumbered beat
+      model.tolerant = 1;
+      link_source.misnumber_next = 1;
+      host.add(s.id);
+      quiesce("receive error");
+      model.tolerant = 0;
+      reg_read(REG_STATUS, data);
+      $display("[%0d] rx_error_clear: STATUS %h after a beat numbered 1 in place of 2", cycle, data);
+      if (!data[STATUS_RX_ERROR])
+        fail("STATUS.RX_ERROR not set by a misnumbered beat");
+
+      // Write every other bit, which must change nothing
+      reg_write(REG_STATUS, 32'hFFFF_EFFF);
+      reg_read(REG_STATUS, data);
+      $display("[%0d] rx_error_clear: STATUS %h after a write of ffffefff", cycle, data);
+      if (data != status_expected())
+        fail($sformatf("STATUS reads %h after a write without RX_ERROR, expected %h", data, status_expected()));
+
+      // Clear the flag
+      reg_write(REG_STATUS, clear_value);
+      reg_read(REG_STATUS, data);
+      $display("[%0d] rx_error_clear: STATUS %h after a write of %h", cycle, data, clear_value);
+      if (data != status_expected())
+        fail($sformatf("STATUS reads %h after a write of %h, expected %h", data, clear_value, status_expected()));
+    end
+
+    // Check that clean traffic leaves the flag clear
+    planner.pipelines(host, comm_range(8, 4), 3, 1, 4);
+    finish_traffic("rx_error_clear", 1);
+    reg_read(REG_ID, data);
+    $display("[%0d] rx_error_clear: ID %h", cycle, data);
+    if (data != ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+  endtask
+
   // Fill the window and each send queue with one class
   task automatic test_reserve();
     ccs_step blocked;
@@ -2131,6 +2179,7 @@ module ccs_tb;
       "reject": test_reject();
       "reserve": test_reserve();
       "stage_hold": test_stage_hold();
+      "rx_error_clear": test_rx_error_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/bench_runs.txt b/tests/bench_runs.txt
index 4e0e3df..7cee67a 100644
--- a/tests/bench_runs.txt
+++ b/tests/bench_runs.txt
@@ -11,3 +11,4 @@
 +test=reject +seed=11
 +test=reserve +seed=12
 +test=stage_hold +seed=13
++test=rx_error_clear +seed=14
