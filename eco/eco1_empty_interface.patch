diff --git a/design.json b/design.json
index 6dee632..55886e3 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=latency +seed=2",
+      "+test=latency,reset_axi +seed=2,12",
       "+test=fanout1 +seed=3",
       "+test=fanout256 +seed=4",
       "+test=same_interface +seed=5",
@@ -45,8 +45,8 @@
       "+test=exhaust +seed=8",
       "+test=config +seed=10",
       "+test=reset_core +seed=11",
-      "+test=reset_axi +seed=12",
-      "+test=workload +seed=8"
+      "+test=workload +seed=8",
+      "+test=old_heads +seed=4"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/mk/model.mk b/mk/model.mk
index c9ed77e..6175e3c 100644
--- a/mk/model.mk
+++ b/mk/model.mk
@@ -40,6 +40,10 @@ descriptor_forward.model := mre_interface_pipe.m
 descriptor_forward.edit := s/^  DESC_FORWARD: true;/  DESC_FORWARD: false;/
 descriptor_forward.expect := read of undefined value in word.next
 
+flag_early.model := mre_interface_pipe.m
+flag_early.edit := s/^  FLAG_AT_READ: true;/  FLAG_AT_READ: false;/
+flag_early.expect := descriptor word of a linked successor left unread
+
 last_without_successor.model := mre_messages.m
 last_without_successor.edit := s/^  LAST_CHECKS_SUCCESSOR: true;/  LAST_CHECKS_SUCCESSOR: false;/
 last_without_successor.expect := the scheduler tracks exactly the interfaces that hold a packet" failed
@@ -65,7 +69,7 @@ commit_visit.edit := s/^  BUSY_ON_VISIT: true;/  BUSY_ON_VISIT: false;/
 commit_visit.expect := packet fan-out differs from the row it is copied to
 
 MODEL_MUTANTS := act_early act_late flag_bypass tail_forward head_forward count_forward \
-  descriptor_forward last_without_successor head_same_cycle head_late session_tail_forward \
+  descriptor_forward flag_early last_without_successor head_same_cycle head_late session_tail_forward \
   commit_arrivals commit_visit
 
 .PHONY: model model-checks model-mutants model-cases model-clean FORCE
diff --git a/mk/sim.mk b/mk/sim.mk
index eb3447e..925279d 100644
--- a/mk/sim.mk
+++ b/mk/sim.mk
@@ -20,7 +20,7 @@ SOURCES := $(addprefix $(DESIGN_ROOT)/,$(DESIGN_FILES)) $(MODEL_FILES) $(addpref
 PROBE_FILE := $(ROOT)/tb/hessle_mre_probes.sv
 
 # runs holding directed cases, and the cases whose preconditions the probes confirm
-PROBE_CASES := workload: fanout256:old_heads,empty_polls,dead_links same_interface:act_order bank:link_busy_bank,reuse_dropped_link,spill_dropped_link,two_bank,bank_hog,arrival_tails drops,backpressure: exhaust: config: reset_core:reset_outstanding,reset_queues
+PROBE_CASES := workload: fanout256:empty_polls,dead_links,same_cycle_link same_interface:act_order bank:link_busy_bank,reuse_dropped_link,spill_dropped_link,two_bank,bank_hog,arrival_tails drops,backpressure: exhaust: config: reset_core:reset_outstanding,reset_queues old_heads:old_heads
 
 VERILATE = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module hessle_mre_tb \
   --x-initial unique --x-assign unique --output-split-cfuncs 1000
diff --git a/model/mre_interface_pipe.m b/model/mre_interface_pipe.m
index 0235cc7..6129b3e 100644
--- a/model/mre_interface_pipe.m
+++ b/model/mre_interface_pipe.m
@@ -13,6 +13,8 @@ const
   COUNT_FORWARD: true;
   TRANSMIT_FIRST: true;
   DESC_FORWARD: true;
+  -- the non-empty flag for the bank read is taken in the cycle of the read
+  FLAG_AT_READ: true;
 
 type
   iface_t: 0..INTERFACES - 1;
@@ -65,12 +67,18 @@ type
   request_stage_t: record
     valid: boolean;
     iface: iface_t;
+    flag: boolean;
   end;
 
+  -- bank_read: the request stage read the descriptor bank; otherwise linked
+  -- and link name the descriptor that a copy linked behind in that cycle
   iface_stage_t: record
     valid: boolean;
     iface: iface_t;
     head: iface_head_t;
+    bank_read: boolean;
+    linked: boolean;
+    link: desc_t;
   end;
 
   finish_stage_t: record
@@ -407,6 +415,10 @@ begin
     end;
 
     if head.exhausted & successor[head.cur] then
+      if !iface_stage.bank_read then
+        assert iface_stage.linked "descriptor word of a linked successor left unread";
+        assert iface_stage.link = head.cur "descriptor word of a linked successor left unread";
+      end;
       assert !desc_free[head.cur] "descriptor read after free";
       word := desc_word[head.cur];
       freed_desc := head.cur;
@@ -439,11 +451,22 @@ begin
     next_finish_stage.head := head;
   end;
 
-  -- request stage: head read
+  -- request stage: head read and the bank read decision
+  -- The bank is read only while the interface's flag is set. A word that a copy
+  -- links in this cycle is not in the bank yet and comes through the queue's
+  -- forward, which the interface stage takes in place of the bank.
   if request_stage.valid then
     next_iface_stage.valid := true;
     next_iface_stage.iface := request_stage.iface;
     next_iface_stage.head := head_at_start[request_stage.iface];
+    if FLAG_AT_READ then
+      next_iface_stage.bank_read := flag_at_start[request_stage.iface];
+    else
+      next_iface_stage.bank_read := request_stage.flag;
+    end;
+    if !next_iface_stage.bank_read then
+      next_iface_stage.linked := false;
+    end;
   end;
 
   -- descriptor write queue drains one cycle after the link
@@ -501,6 +524,12 @@ begin
     end;
     successor[tail] := true;
     successor[copy2.fresh] := false;
+    if next_iface_stage.valid then
+      if !next_iface_stage.bank_read then
+        next_iface_stage.linked := true;
+        next_iface_stage.link := tail;
+      end;
+    end;
     iface_tail[i] := copy2.fresh;
     -- transmit first: the flag already carries this cycle's eg_rsp_last clear
     if TRANSMIT_FIRST then
@@ -601,6 +630,9 @@ begin
   if req != INTERFACES then
     request_stage.valid := true;
     request_stage.iface := req;
+    if !FLAG_AT_READ then
+      request_stage.flag := flag_at_start[req];
+    end;
   else
     undefine request_stage;
     request_stage.valid := false;
diff --git a/rtl/mre_descriptor_store.sv b/rtl/mre_descriptor_store.sv
index 9509bd2..07bb904 100644
--- a/rtl/mre_descriptor_store.sv
+++ b/rtl/mre_descriptor_store.sv
@@ -4,9 +4,12 @@
 // descriptor and the first and last handle of the batch behind d. The transmit
 // read owns its bank in the cycle it is issued, so link writes from the copy wait
 // in a small queue per bank and are forwarded to transmit reads until they reach
-// the macro, or are dropped when the transmit frees their descriptor. Each bank keeps its free descriptors in its own pool (recycle FIFO,
-// never-used counter, free list threaded through the next fields), so a bank
-// that the transmit keeps busy holds up only its own list traffic.
+// the macro, or are dropped when the transmit frees their descriptor. A read that
+// the transmit marks as not needing the macro leaves the bank to the queue and
+// the pool and takes only the forward. Each bank keeps its free descriptors in
+// its own pool (recycle FIFO, never-used counter, free list threaded through the
+// next fields), so a bank that the transmit keeps busy holds up only its own
+// list traffic.
 module mre_descriptor_store
   import hessle_mre_pkg::*;
 (
@@ -15,6 +18,7 @@ module mre_descriptor_store
   input  logic                   scan_en,
 
   input  logic                   read_valid,
+  input  logic                   read_memory,
   input  logic [DESC_BITS-1:0]   read_descriptor,
   output logic [DESC_BITS-1:0]   read_next,
   output logic [HANDLE_BITS-1:0] read_first,
@@ -162,6 +166,7 @@ module mre_descriptor_store
     logic [ADDRESS_BITS-1:0] queue_head_address;
     logic [WORD_BITS-1:0]    queue_head_word;
 
+    logic                    read_here;
     logic                    transmit_here;
     logic                    queue_request;
     logic                    queue_issue;
@@ -209,7 +214,8 @@ module mre_descriptor_store
     // mux level in front of the macro pins. The grants it decides are only
     // registered (queue_pop here, spill and refill in the pool), and the queue
     // and pool state moves one cycle later.
-    assign transmit_here = read_valid && read_bank == BANK_BITS'(b);
+    assign read_here = read_valid && read_bank == BANK_BITS'(b);
+    assign transmit_here = read_here && read_memory;
     assign queue_waiting = queue_count != LINK_COUNT_BITS'(queue_pop);
     assign queue_head_live = queue_pop ? queue_live[1] : queue_live[0];
     assign queue_request = queue_waiting && queue_head_live;
@@ -307,14 +313,16 @@ module mre_descriptor_store
     // Each bank keeps its own copy of the read address, which cuts the fan-out
     // of the compare below.
     always_ff @(posedge clk) begin
-      if (transmit_here) begin
+      if (read_here) begin
         read_address_q <= read_descriptor[DESC_BITS-1:BANK_BITS];
       end
     end
 
     // live queued link to the address read in the cycle before
-    // The read owned the bank, so nothing left the queue since, and the link
-    // enqueued in the read cycle is in it now. The compare then runs from
+    // A read that owned the bank let nothing leave the queue since, and the link
+    // enqueued in the read cycle is in it now. A read without the macro leaves
+    // the bank to the queue, but an entry written in that cycle leaves the queue
+    // one cycle later, so it is still compared here. The compare then runs from
     // registers alongside the macro access instead of behind the read address.
     always_comb begin
       forward_word[b] = '0;
diff --git a/rtl/mre_interface_state.sv b/rtl/mre_interface_state.sv
index e2cc557..4ac68c7 100644
--- a/rtl/mre_interface_state.sv
+++ b/rtl/mre_interface_state.sv
@@ -46,6 +46,8 @@ module mre_interface_state
 
   input  logic [INTERFACE_BITS-1:0] nonempty_query_interface,
   output logic                      nonempty_query,
+  input  logic [INTERFACE_BITS-1:0] nonempty_head_interface,
+  output logic                      nonempty_head,
   input  logic                      nonempty_set_valid,
   input  logic [INTERFACE_BITS-1:0] nonempty_set_interface,
   input  logic                      nonempty_clear_valid,
@@ -272,6 +274,7 @@ module mre_interface_state
   end
 
   assign nonempty_query = nonempty[nonempty_query_interface];
+  assign nonempty_head = nonempty[nonempty_head_interface];
 
   always @(posedge clk) begin
     if (reset_n) begin
diff --git a/rtl/mre_queues.sv b/rtl/mre_queues.sv
index 3377290..da5769f 100644
--- a/rtl/mre_queues.sv
+++ b/rtl/mre_queues.sv
@@ -89,6 +89,8 @@ module mre_queues
   logic [DESC_BITS-1:0]      successor_clear_descriptor;
   logic [INTERFACE_BITS-1:0] nonempty_query_interface;
   logic                      nonempty_query;
+  logic [INTERFACE_BITS-1:0] nonempty_head_interface;
+  logic                      nonempty_head;
   logic                      nonempty_set_valid;
   logic [INTERFACE_BITS-1:0] nonempty_set_interface;
   logic                      clear_valid;
@@ -96,6 +98,7 @@ module mre_queues
 
   // descriptors
   logic                      descriptor_read_valid;
+  logic                      descriptor_read_memory;
   logic [DESC_BITS-1:0]      descriptor_read_descriptor;
   logic [DESC_BITS-1:0]      descriptor_next;
   logic [HANDLE_BITS-1:0]    descriptor_first;
@@ -179,6 +182,8 @@ module mre_queues
     .successor_clear_descriptor (successor_clear_descriptor),
     .nonempty_query_interface   (nonempty_query_interface),
     .nonempty_query             (nonempty_query),
+    .nonempty_head_interface    (nonempty_head_interface),
+    .nonempty_head              (nonempty_head),
     .nonempty_set_valid         (nonempty_set_valid),
     .nonempty_set_interface     (nonempty_set_interface),
     .nonempty_clear_valid       (clear_valid),
@@ -190,6 +195,7 @@ module mre_queues
     .reset_n             (reset_n),
     .scan_en             (scan_en),
     .read_valid          (descriptor_read_valid),
+    .read_memory         (descriptor_read_memory),
     .read_descriptor     (descriptor_read_descriptor),
     .read_next           (descriptor_next),
     .read_first          (descriptor_first),
@@ -289,7 +295,10 @@ module mre_queues
     .successor_finish           (successor_finish),
     .clear_valid                (clear_valid),
     .clear_interface            (clear_interface),
+    .nonempty_head_interface    (nonempty_head_interface),
+    .nonempty_head              (nonempty_head),
     .descriptor_read_valid      (descriptor_read_valid),
+    .descriptor_read_memory     (descriptor_read_memory),
     .descriptor_read_descriptor (descriptor_read_descriptor),
     .descriptor_next            (descriptor_next),
     .descriptor_first           (descriptor_first),
diff --git a/rtl/mre_transmit.sv b/rtl/mre_transmit.sv
index e419726..7f17515 100644
--- a/rtl/mre_transmit.sv
+++ b/rtl/mre_transmit.sv
@@ -3,8 +3,9 @@
 // Every request takes the same five cycles: request register, head read, head
 // stage, interface stage, finish stage, then the response register. The head stage
 // merges the head word with the transmits still ahead on the same interface and
-// reads the descriptor word whenever the head is exhausted, so the word is there
-// for the interface stage even at a batch boundary. The interface stage samples
+// asks for the descriptor word whenever the head is exhausted, so the word is there
+// for the interface stage even at a batch boundary. The bank itself is read only
+// while the interface's non-empty flag is set. The interface stage samples
 // the successor bit to move to the next batch or answer empty, picks the handle
 // (head, record of the transmit just ahead, or descriptor word) and reads the
 // record and count; the finish stage decides eg_rsp_last, writes the new head and
@@ -51,7 +52,11 @@ module mre_transmit
   output logic                      clear_valid,
   output logic [INTERFACE_BITS-1:0] clear_interface,
 
+  output logic [INTERFACE_BITS-1:0] nonempty_head_interface,
+  input  logic                      nonempty_head,
+
   output logic                      descriptor_read_valid,
+  output logic                      descriptor_read_memory,
   output logic [DESC_BITS-1:0]      descriptor_read_descriptor,
   input  logic [DESC_BITS-1:0]      descriptor_next,
   input  logic [HANDLE_BITS-1:0]    descriptor_first,
@@ -203,9 +208,16 @@ module mre_transmit
   assign entry_last = head_ahead1 ? send_last : base_last;
   assign entry_exhausted = head_ahead1 ? post_exhausted : base_exhausted;
 
-  // An exhausted head reads its descriptor word now whether or not the successor
+  // An exhausted head asks for its descriptor word now whether or not the successor
   // bit is set yet; the word is used only if the bit is set in the interface stage.
+  // The bank is read only while the flag of the interface is set. A clear flag
+  // means that no copy has linked behind the head before this cycle, and a link
+  // made in this cycle is still queued when the interface stage takes the word,
+  // so it comes through the queue's forward. The flag is selected by the head
+  // stage's interface register, so the lookup runs beside the head read.
+  assign nonempty_head_interface = head_interface;
   assign descriptor_read_valid = head_valid && entry_exhausted;
+  assign descriptor_read_memory = nonempty_head;
   assign descriptor_read_descriptor = entry_descriptor;
 
   always_ff @(posedge clk) begin
diff --git a/tb/hessle_mre_probes.sv b/tb/hessle_mre_probes.sv
index a7abf70..ae83bf1 100644
--- a/tb/hessle_mre_probes.sv
+++ b/tb/hessle_mre_probes.sv
@@ -119,6 +119,10 @@ module hessle_mre_probes
   int heads_empty_reads;
   int heads_linked_reads;
   bit heads_read_q;
+  int heads_empty_asks;
+  int heads_empty_asks_read;
+  bit heads_ask_q;
+  bit heads_ask_read_q;
 
   function automatic int serial_of(logic [PTR_BITS-1:0] pointer);
     logic [PTR_BITS-1:0] offset;
@@ -229,6 +233,11 @@ module hessle_mre_probes
                      heads_full_cycles, heads_empty_reads, heads_linked_reads);
   endfunction
 
+  function automatic string polls_facts();
+    return $sformatf("requests for empty interfaces asked descriptor bank 0 for a word %0d times while links to the bank were queued, and the bank was read for %0d of them; its link queue at most %0d of %0d",
+                     heads_empty_asks, heads_empty_asks_read, heads_fill_peak, DESCRIPTOR_LINK_DEPTH);
+  endfunction
+
   function automatic bit is_heads(string name);
     return name == "old_heads" || name == "empty_polls";
   endfunction
@@ -271,6 +280,10 @@ module hessle_mre_probes
       heads_empty_reads = 0;
       heads_linked_reads = 0;
       heads_read_q = 1'b0;
+      heads_empty_asks = 0;
+      heads_empty_asks_read = 0;
+      heads_ask_q = 1'b0;
+      heads_ask_read_q = 1'b0;
     end
   endfunction
 
@@ -390,7 +403,8 @@ module hessle_mre_probes
         report(name, heads_fill_peak == DESCRIPTOR_LINK_DEPTH && heads_linked_reads > heads_empty_reads, heads_facts());
       end
       "empty_polls": begin
-        report(name, heads_fill_peak == DESCRIPTOR_LINK_DEPTH && heads_empty_reads > heads_linked_reads, heads_facts());
+        // at least half of the window's 96 requests for empty interfaces
+        report(name, heads_empty_asks >= 48, polls_facts());
       end
       "dead_links": begin
         report(name, descriptor_dead_relinked > 0,
@@ -578,12 +592,15 @@ module hessle_mre_probes
   assign take_busy = hessle_mre_tb.dut.u_sessions.u_arrival.record_busy;
 
   // descriptor bank 0 in the old_heads and empty_polls windows
-  // A bank read is sorted one cycle later, when the interface stage finds a
+  // A bank read, or a request for a word of the bank that leaves the macro
+  // alone, is sorted one cycle later, when the interface stage finds a
   // successor for the descriptor or finds the interface empty.
   logic heads_read;
+  logic heads_ask;
   logic heads_empty;
 
   assign heads_read = `MRE_DESCRIPTORS.g_bank[0].transmit_here;
+  assign heads_ask = `MRE_DESCRIPTORS.g_bank[0].read_here;
   assign heads_empty = `MRE_QUEUES.u_transmit.decide_valid && `MRE_QUEUES.u_transmit.empty;
 
   always @(posedge clk) begin : heads_window
@@ -599,8 +616,38 @@ module hessle_mre_probes
       heads_full_cycles += int'(descriptor_fill[0] == DESCRIPTOR_LINK_DEPTH);
       heads_limit_cycles += int'(descriptor_fill[0] >= DESCRIPTOR_LINK_DEPTH - 1);
       heads_read_q = descriptor_fill[0] >= DESCRIPTOR_LINK_DEPTH - 1 && heads_read === 1'b1;
+      if (heads_ask_q && heads_empty === 1'b1) begin
+        heads_empty_asks++;
+        heads_empty_asks_read += int'(heads_ask_read_q);
+      end
+      heads_ask_q = descriptor_fill[0] > 0 && heads_ask === 1'b1;
+      heads_ask_read_q = heads_read === 1'b1;
     end else begin
       heads_read_q = 1'b0;
+      heads_ask_q = 1'b0;
+    end
+  end
+
+  // reads that leave the bank to its queue
+  // A read without the macro whose interface stage finds a successor was linked
+  // in the read's own cycle, so its word must come from a queued link.
+  bit skip_q;
+  int skip_reads;
+  int skip_forwards;
+
+  always @(posedge clk) begin : skipped_reads
+    if (`MRE_QUEUES.reset_n === 1'b1) begin
+      if (skip_q && `MRE_QUEUES.u_transmit.decide_valid === 1'b1 && `MRE_QUEUES.u_transmit.advance === 1'b1) begin
+        skip_forwards++;
+        if (`MRE_DESCRIPTORS.forward_hit[`MRE_DESCRIPTORS.read_bank_q] !== 1'b1) begin
+          shadow_error($sformatf("descriptor %0d followed without a read of its bank or a queued link",
+                                 `MRE_QUEUES.u_transmit.decide_descriptor));
+        end
+      end
+      skip_q = `MRE_DESCRIPTORS.read_valid === 1'b1 && `MRE_DESCRIPTORS.read_memory !== 1'b1;
+      skip_reads += int'(skip_q);
+    end else begin
+      skip_q = 1'b0;
     end
   end
 
@@ -949,6 +996,9 @@ module hessle_mre_probes
     hog_busy_alone = 0;
     watch(-1, -1, -1);
     shadow_errors = 0;
+    skip_q = 1'b0;
+    skip_reads = 0;
+    skip_forwards = 0;
     record_link_drops = 0;
     record_drops_read_done = 0;
     record_drop_spills = 0;
@@ -983,6 +1033,10 @@ module hessle_mre_probes
     if (failures > 0) begin
       $error("%0d preconditions not reached", failures);
     end
+    if (skip_forwards > 0) begin
+      $display("PRECONDITION same_cycle_link: confirmed, %0d of %0d descriptor reads without the macro found a successor linked in their cycle and took its word from the queue",
+               skip_forwards, skip_reads);
+    end
     if (reset_record_entries + reset_link_entries + reset_descriptor_links > 0) begin
       $display("PRECONDITION reset_queues: confirmed, %0d core resets met %0d record entries, %0d link entries (%0d read) and %0d descriptor links",
                reset_count, reset_record_entries, reset_link_entries, reset_link_reads, reset_descriptor_links);
diff --git a/tb/hessle_mre_tb.sv b/tb/hessle_mre_tb.sv
index a475afe..990f935 100644
--- a/tb/hessle_mre_tb.sv
+++ b/tb/hessle_mre_tb.sv
@@ -174,8 +174,8 @@ module hessle_mre_tb;
 
   // run control
   string test_name;
-  string run_names[12] = '{"workload", "latency", "fanout1", "fanout256", "same_interface", "bank", "drops", "exhaust",
-                            "backpressure", "config", "reset_core", "reset_axi"};
+  string run_names[13] = '{"workload", "latency", "fanout1", "fanout256", "same_interface", "bank", "drops", "exhaust",
+                            "backpressure", "config", "reset_core", "reset_axi", "old_heads"};
   int run_index;
   bit run_started;
   bit run_finished;
@@ -2541,12 +2541,19 @@ module hessle_mre_tb;
 
     copy_window(0, 1, 40);
     drain(20000);
-    old_heads_phase(1'b0);
     old_heads_phase(1'b1);
     dead_links_phase();
     finish_run(-1);
   endtask
 
+  // The old_heads window alone, so that its known miss (review R8-9) fails a run
+  // of its own and leaves fanout256 to pass or fail on the rest.
+  task automatic run_old_heads();
+    set_engine(1'b1);
+    old_heads_phase(1'b0);
+    finish_run(-1);
+  endtask
+
   // record bank of the sentinel that interface i starts on after a core reset
   function automatic int sentinel_bank(int iface);
     return (iface & 3) ^ ((iface >> 2) & 3) ^ ((iface >> 4) & 3) ^ ((iface >> 6) & 3);
@@ -2562,9 +2569,9 @@ module hessle_mre_tb;
   // unit backlogged, and requests over the 192 interfaces in turn free their
   // descriptors.
   // With empty set the 32 interfaces take no batch and are asked for three times
-  // each instead (empty_polls, review R8-10). Each request then reads the
-  // sentinel word of an empty interface in bank 0, which keeps the bank from
-  // the queued links as the old words do.
+  // each instead (empty_polls, review R8-10). Each request then asks for the
+  // sentinel word of an empty interface in bank 0. A transmit that read those
+  // words kept the bank from the queued links as the old words do.
   task automatic old_heads_phase(bit empty);
     string window;
     int start;
@@ -2660,78 +2667,101 @@ module hessle_mre_tb;
   endtask
 
   // Review R8-4: a descriptor freed while its link is queued, then allocated and
-  // linked again while that dead entry is still queued. After a core reset,
-  // requests for empty interfaces whose sentinels lie in descriptor bank 0 read
-  // that bank in every cycle, so its queue does not drain. A link into one such
-  // sentinel waits at the head, links into four more queue behind it, and the
-  // four interfaces are asked for, which frees their sentinels with the links
-  // dead in the queue. Copies to one interface elsewhere, by turns from two
-  // groups, then allocate from bank 0 among others and link behind what they
-  // allocated.
+  // linked again while that dead entry is still queued. After a core reset the
+  // interfaces whose sentinels lie in descriptor bank 0 give the case its
+  // descriptors. All but five take a batch first, written while the bank is idle,
+  // and requests for them then read an old word of bank 0 in every cycle. One
+  // visit links into the sentinel of the first of the five, whose link waits at
+  // the head of the bank's queue, and into the other four, whose links queue
+  // behind it. Each of the four is asked for in the cycle after its link, which
+  // frees its sentinel with the link dead in the queue, and copies to one
+  // interface elsewhere, by turns from two groups, take those sentinels again from
+  // bank 0 and link behind them. The frees of the old words go to the bank's pool
+  // as well, so only one of them may come before the four.
   task automatic dead_links_phase();
-    int head_group;
     int run_group;
+    int hold_group;
     int turn_groups[2];
     int turn_interface;
     int head_interface;
     int run_interfaces[$];
-    int poll_interfaces[$];
+    int hold_interfaces[$];
     bit [255:0] run_row;
+    bit [255:0] hold_row;
 
-    restart_core();
-    case_name = "dead_links";
     run_row = '0;
+    hold_row = '0;
     head_interface = -1;
     turn_interface = -1;
     for (int i = 0; i < INTERFACES; i++) begin
       if (sentinel_bank(i) == 0) begin
         if (head_interface < 0) begin
           head_interface = i;
+          run_row[i] = 1'b1;
         end else if (run_interfaces.size() < 4) begin
           run_interfaces.push_back(i);
           run_row[i] = 1'b1;
         end else begin
-          poll_interfaces.push_back(i);
+          hold_interfaces.push_back(i);
+          hold_row[i] = 1'b1;
         end
       end else if (turn_interface < 0) begin
         turn_interface = i;
       end
     end
-    head_group = pick_unused_group();
-    configure_group(head_group, one_interface(head_interface), 1, 1'b1);
     run_group = pick_unused_group();
     configure_group(run_group, run_row, 1, 1'b1);
+    hold_group = pick_unused_group();
+    configure_group(hold_group, hold_row, 1, 1'b1);
     foreach (turn_groups[k]) begin
       turn_groups[k] = pick_unused_group();
       configure_group(turn_groups[k], one_interface(turn_interface), 1, 1'b1);
     end
-    set_engine(1'b1);
-    release_mode = RELEASE_READY;
-    schedule_mode = SCHEDULE_DIRECTED;
-    notify_percent = 0;
 
-    // bank 0 read in every cycle, the head link, then the four behind it
-    for (int k = 0; k < 400; k++) begin
-      directed_requests.push_back(poll_interfaces[k % poll_interfaces.size()]);
-    end
-    wait_cycles(8);
-    case_step = "dead links";
-    send_directed(head_group);
-    send_directed(run_group);
-    foreach (run_interfaces[k]) begin
-      wait_held(run_interfaces[k], 200, "dead_links");
-    end
-    for (int k = run_interfaces.size() - 1; k >= 0; k--) begin
-      directed_requests.push_front(run_interfaces[k]);
-    end
-    wait_cycles(8);
-    for (int k = 0; k < 24; k++) begin
-      send_directed(turn_groups[k % 2]);
-    end
-    while (directed_requests.size() > 0) begin
-      @(posedge clk);
+    // The requests are timed to the copies of the visit, which take a fixed
+    // number of cycles from the notification. Three trials at neighbouring
+    // offsets keep the case in reach if that number moves by a cycle.
+    for (int lead = 5; lead <= 7; lead++) begin
+      restart_core();
+      case_name = "dead_links";
+      set_group(run_group, 1'b1, 1);
+      set_group(hold_group, 1'b1, 1);
+      foreach (turn_groups[k]) begin
+        set_group(turn_groups[k], 1'b1, 1);
+      end
+      set_engine(1'b1);
+      release_mode = RELEASE_READY;
+      schedule_mode = SCHEDULE_DIRECTED;
+      notify_percent = 0;
+
+      // old words in bank 0
+      send_directed(hold_group);
+      wait_held(hold_interfaces[hold_interfaces.size() - 1], 200, "dead_links");
+      wait_cycles(100);
+
+      // the head link, the four behind it and the copies by turns
+      case_step = $sformatf("dead links %0d", lead);
+      send_directed(run_group);
+      for (int k = 0; k < lead; k++) begin
+        directed_requests.push_back(-1);
+      end
+      directed_requests.push_back(hold_interfaces[0]);
+      foreach (run_interfaces[k]) begin
+        directed_requests.push_back(run_interfaces[k]);
+      end
+      for (int k = 1; k < hold_interfaces.size(); k++) begin
+        directed_requests.push_back(hold_interfaces[k]);
+      end
+      for (int k = 0; k < 24; k++) begin
+        directed_groups.push_back(turn_groups[k % 2]);
+      end
+      wait_directed();
+      while (directed_requests.size() > 0) begin
+        @(posedge clk);
+      end
+      case_step = "";
+      drain(20000);
     end
-    case_step = "";
     case_name = "";
   endtask
 
@@ -4881,6 +4911,12 @@ module hessle_mre_tb;
     run_finished = 1'b1;
   end
 
+  initial begin : old_heads_run
+    wait (run_started && run_index == 12);
+    run_old_heads();
+    run_finished = 1'b1;
+  end
+
   // ------------------------------------------------------------------
   // main
 
