--- a/tb/ecmp_model.sv
+++ b/tb/ecmp_model.sv
@@ -16,6 +16,7 @@
   localparam logic [31:0] RESET_SEED = 32'hFFFFFFFF;
   localparam logic [11:0] RESET_MASK = 12'h7F1;
   localparam logic [19:0] INDICATOR = 20'd7;
+  localparam int RESERVED_LABELS = 16;
 
   typedef logic [591:0] header_t;
   typedef logic [319:0] key_t;
@@ -39,22 +40,39 @@
     return header[270:269];
   endfunction
 
-  // entropy label search, returns 1 and the label when one is found
+  // entropy label search, returns 1 and the label when one is found. a reserved label below
+  // the first indicator means no entropy label, and the search ends there
   function automatic bit entropy_label(header_t header, output logic [19:0] label);
     int unsigned count = label_count(header);
     label = '0;
     for (int unsigned i = 0; i + 1 < count; i++) begin
       if (label_entry(header, i)[19:0] == INDICATOR) begin
         label = label_entry(header, i + 1)[19:0];
+        if (label < RESERVED_LABELS) begin
+          label = '0;
+          return 0;
+        end
         return 1;
       end
     end
     return 0;
   endfunction
 
-  function automatic key_t make_key(header_t header, logic [11:0] mask);
+  function automatic key_t label_key(logic [19:0] label);
     key_t key = '0;
+    key[19:0] = label;
+    return key;
+  endfunction
+
+  function automatic key_t make_key(header_t header, logic [11:0] mask);
     logic [19:0] label;
+    if (entropy_label(header, label)) return label_key(label);
+    return field_key(header, mask);
+  endfunction
+
+  // the key of a packet without an entropy label
+  function automatic key_t field_key(header_t header, logic [11:0] mask);
+    key_t key = '0;
     logic [1:0] kind = inner_type(header);
     bit ipv4 = kind == 2'd1;
     bit ipv6 = kind == 2'd2;
@@ -70,11 +88,6 @@
     logic [3:0] ingress = '0;
     logic [1:0] type_field = '0;
 
-    if (entropy_label(header, label)) begin
-      key[19:0] = label;
-      return key;
-    end
-
     if (mask[5] && ipv4) source[31:0] = header[303:272];
     if (mask[5] && ipv6) source = header[399:272];
     if (mask[6] && ipv4) destination[31:0] = header[431:400];
@@ -202,13 +215,19 @@
     endfunction
 
     function void hashes(header_t header, output logic [31:0] hash [3]);
-      key_t key = make_key(header, mask);
+      key_hashes(make_key(header, mask), hash);
+    endfunction
+
+    function void key_hashes(key_t key, output logic [31:0] hash [3]);
       foreach (hash[e]) hash[e] = e < HASHES ? crc32(seed[e], POLYNOMIAL[e], key) : '0;
     endfunction
 
     // returns 0 when the lookup reaches an entry that was never written
     function bit lookup(header_t header, output hop_t hop);
-      int unsigned group = header_group(header);
+      return resolve(header_group(header), make_key(header, mask), hop);
+    endfunction
+
+    function bit resolve(int unsigned group, key_t key, output hop_t hop);
       logic [31:0] entry;
       logic [31:0] hash [3];
       logic [31:0] first;
@@ -223,7 +242,7 @@
       last_next_hop = 0;
       if (!descriptor_known[group]) return 0;
       entry = descriptor[group];
-      hashes(header, hash);
+      key_hashes(key, hash);
       first = hash[engine_of(entry[23:22])];
       second = hash[engine_of(entry[25:24])];
 
--- a/tb/ecmp_stimulus_pkg.sv
+++ b/tb/ecmp_stimulus_pkg.sv
@@ -238,4 +238,109 @@
     endfunction
   endclass
 
+  // ECO 1 cases: what lies below the first indicator, and the run that holds each
+  typedef enum int {ECO_BELOW, ECO_LAST, ECO_TWICE, ECO_RESET, ECO_MID} eco_kind_t;
+
+  typedef struct {
+    string name;
+    string run;
+    eco_kind_t kind;
+    int unsigned position;
+    logic [19:0] value;
+    bit base_fails;
+  } eco_case_t;
+
+  localparam logic [19:0] RESERVED_TRIED [3] = '{20'd0, 20'd7, 20'd15};
+  localparam logic [19:0] FIRST_UNRESERVED = 20'd16;
+
+  function automatic void eco_cases(ref eco_case_t cases [$]);
+    cases.delete();
+    foreach (RESERVED_TRIED[v])
+      for (int unsigned i = 0; i < 7; i++)
+        cases.push_back('{$sformatf("reserved_%0d_entry_%0d", RESERVED_TRIED[v], i), "entropy", ECO_BELOW, i,
+                          RESERVED_TRIED[v], 1});
+    for (int unsigned i = 0; i < 7; i++)
+      cases.push_back('{$sformatf("unreserved_%0d_entry_%0d", FIRST_UNRESERVED, i), "entropy", ECO_BELOW, i,
+                        FIRST_UNRESERVED, 0});
+    foreach (RESERVED_TRIED[v])
+      cases.push_back('{$sformatf("last_entry_%0d", RESERVED_TRIED[v]), "entropy", ECO_LAST, 0, RESERVED_TRIED[v], 0});
+    cases.push_back('{$sformatf("last_entry_%0d", FIRST_UNRESERVED), "entropy", ECO_LAST, 0, FIRST_UNRESERVED, 0});
+    cases.push_back('{"reserved_then_indicator", "entropy", ECO_TWICE, 0, 0, 1});
+    cases.push_back('{"after_core_reset", "entropy", ECO_RESET, 0, 0, 1});
+    cases.push_back('{"after_ring_reset", "entropy", ECO_RESET, 0, 0, 1});
+    cases.push_back('{"after_both_resets", "entropy", ECO_RESET, 0, 0, 1});
+    cases.push_back('{"mid_traffic", "workload", ECO_MID, 0, 0, 1});
+  endfunction
+
+  function automatic logic [19:0] unreserved_label(random_stream rng);
+    logic [19:0] label = rng.word32();
+    if (label < RESERVED_LABELS) label = label + RESERVED_LABELS;
+    return label;
+  endfunction
+
+  // the label stack of a case on a header; variant spreads positions and label counts. value
+  // is the label below the first indicator, later the one below a second indicator
+  function automatic header_t eco_header(random_stream rng, header_t header, eco_case_t eco, int unsigned variant,
+                                         output logic [19:0] value, output logic [19:0] later);
+    int unsigned position = eco.position;
+    int unsigned deepest;
+    int unsigned second;
+    int unsigned count;
+    value = eco.value;
+    later = '0;
+    for (int unsigned i = 0; i < 8; i++) header = set_label(header, i, plain_label(rng));
+
+    // indicator in the last counted entry, the value in the first entry past the count
+    if (eco.kind == ECO_LAST) begin
+      count = 1 + variant % 7;
+      header = set_count(header, count);
+      header = set_label(header, count - 1, INDICATOR);
+      header = set_label(header, count, value);
+      return header;
+    end
+
+    if (eco.kind == ECO_TWICE) begin
+      position = variant % 5;
+      value = RESERVED_TRIED[(variant / 5) % 3];
+    end else if (eco.kind != ECO_BELOW) begin
+      position = rng.below(7);
+      value = RESERVED_TRIED[rng.below(3)];
+    end
+    deepest = position + 1;
+    if (eco.kind == ECO_TWICE) begin
+      second = rng.span(position + 2, 6);
+      later = unreserved_label(rng);
+      deepest = second + 1;
+    end
+
+    // the deepest label in the last counted entry, further up, or a count of 9 to 15
+    case (variant % 3)
+      0: count = deepest + 1;
+      1: count = rng.span(deepest + 1, 8);
+      default: count = rng.span(9, 15);
+    endcase
+    header = set_count(header, count);
+    header = set_label(header, position, INDICATOR);
+    header = set_label(header, position + 1, value);
+    if (eco.kind == ECO_TWICE) begin
+      header = set_label(header, second, INDICATOR);
+      header = set_label(header, second + 1, later);
+    end
+    return header;
+  endfunction
+
+  // a case header counts only where the rules that it guards against give another next hop
+  function automatic bit eco_telling(slice_model model, header_t header, eco_case_t eco, logic [19:0] value,
+                                     logic [19:0] later);
+    int unsigned group = header_group(header);
+    hop_t hop;
+    hop_t other;
+    if (!model.lookup(header, hop)) return 0;
+    if (eco.kind != ECO_LAST && value >= RESERVED_LABELS)
+      return model.resolve(group, field_key(header, model.mask), other) && other !== hop;
+    if (!model.resolve(group, label_key(value), other) || other === hop) return 0;
+    if (eco.kind == ECO_TWICE && (!model.resolve(group, label_key(later), other) || other === hop)) return 0;
+    return 1;
+  endfunction
+
 endpackage
--- a/tb/mopti_ecmp_tb.sv
+++ b/tb/mopti_ecmp_tb.sv
@@ -129,6 +129,17 @@
   int unsigned flow_cursor [PIPELINES];
   int unsigned traffic_groups [$];
 
+  // ECO 1 cases, all of them or the one that +eco_case names
+  eco_case_t eco_list [$];
+  int eco_only;
+  int eco_checked [];
+  int flow_case [int];
+  int eco_core_case;
+  int eco_ring_case;
+  int eco_mid_percent;
+  bit ring_ready_core;
+  random_stream eco_rng;
+
   typedef struct {
     int cycle;
     header_t header;
@@ -136,6 +147,7 @@
     bit optional;
     bit preset;
     logic [3:0][47:0] options;
+    int eco;
   } lookup_t;
 
   lookup_t pending [PIPELINES][$];
@@ -187,9 +199,10 @@
   function automatic void check_result(int pipeline, lookup_t entry, hop_t seen);
     hop_t old_hop;
     hop_t new_hop;
-    string where = $sformatf("pipeline %0d, header of cycle %0d (group %0d)", pipeline, entry.cycle,
-                             header_group(entry.header));
+    string where = $sformatf("pipeline %0d, header of cycle %0d (group %0d%s)", pipeline, entry.cycle,
+                             header_group(entry.header), entry.eco >= 0 ? {", case ", eco_list[entry.eco].name} : "");
     results_checked[pipeline]++;
+    if (entry.eco >= 0) eco_checked[entry.eco]++;
     if (window_open) window_results++;
 
     if (entry.preset) begin
@@ -354,9 +367,35 @@
     write_open = 0;
   endfunction
 
-  function automatic header_t next_header(int pipeline, output int flow);
+  function automatic bit eco_selected(int index);
+    return eco_only < 0 || eco_only == index;
+  endfunction
+
+  function automatic int eco_index(string name);
+    foreach (eco_list[c]) if (eco_list[c].name == name) return eco_selected(c) ? c : -1;
+    return -1;
+  endfunction
+
+  // a case header on the label stack of a header, if one resolves through written entries and tells
+  function automatic header_t eco_replace(int pipeline, header_t header, int index, inout int flow, inout int eco);
+    for (int tries = 0; tries < 50; tries++) begin
+      logic [19:0] value;
+      logic [19:0] later;
+      hop_t hop;
+      header_t candidate = eco_header(eco_rng, header, eco_list[index], tries, value, later);
+      if (write_open && !updated[pipeline].lookup(candidate, hop)) continue;
+      if (!eco_telling(current[pipeline], candidate, eco_list[index], value, later)) continue;
+      flow = -1;
+      eco = index;
+      return candidate;
+    end
+    return header;
+  endfunction
+
+  function automatic header_t next_header(int pipeline, output int flow, output int eco);
     header_t header;
     flow = -1;
+    eco = -1;
     if (flows[pipeline].size() > 0) begin
       int unsigned pick;
       if (flows_in_order) begin
@@ -367,9 +406,12 @@
       end
       header = flows[pipeline][pick];
       flow = pipeline * 4096 + pick;
+      if (flow_case.exists(flow)) eco = flow_case[flow];
       if (traffic_scramble) header = scramble(traffic_rng, header, scramble_mask);
     end else if (traffic_groups.size() > 0) begin
       header = random_header(traffic_rng, traffic_groups[traffic_rng.below(traffic_groups.size())], entropy_percent);
+      if (eco_mid_percent > 0 && eco_rng.chance(eco_mid_percent))
+        header = eco_replace(pipeline, header, eco_index("mid_traffic"), flow, eco);
     end else begin
       header = traffic_rng.bits592();
     end
@@ -378,6 +420,11 @@
 
   function automatic void core_drive();
     bit ready = core_ready === 1'b1;
+    // case headers go in the first cycle after a reset
+    int reset_case = -1;
+    if (ready && core_ready_last !== 1'b1) reset_case = eco_core_case;
+    else if (ring_ready === 1'b1 && ring_ready_core !== 1'b1) reset_case = eco_ring_case;
+    ring_ready_core = ring_ready === 1'b1;
     for (int p = 0; p < PIPELINES; p++) begin
       bit present;
       bit grant;
@@ -392,7 +439,9 @@
       slot_grant[p] = grant;
       if (present) begin
         int flow;
-        hdr_data[p] = next_header(p, flow);
+        int eco;
+        hdr_data[p] = next_header(p, flow, eco);
+        if (reset_case >= 0 && ready && core_judging) hdr_data[p] = eco_replace(p, hdr_data[p], reset_case, flow, eco);
         if (ready && core_judging) begin
           lookup_t entry;
           entry.cycle = cycle;
@@ -401,6 +450,7 @@
           entry.optional = 0;
           entry.preset = 0;
           entry.options = '0;
+          entry.eco = eco;
           pending[p].push_back(entry);
           headers_accepted[p]++;
           if (p == 0 && latency_start == -2) latency_start = cycle;
@@ -959,6 +1009,7 @@
         flow_cursor[p] = 0;
       end
       flow_result.delete();
+      flow_case.delete();
       traffic_scramble = 0;
       flows_in_order = 0;
     endfunction
@@ -1019,6 +1070,7 @@
     // resets
 
     task core_reset_fall();
+      eco_core_case = eco_index("after_core_reset");
       @(negedge clk);
       #(period_ns * 0.25);
       ready_at_fall = core_ready === 1'b1;
@@ -1035,6 +1087,7 @@
     endtask
 
     task ring_reset_fall();
+      eco_ring_case = eco_index("after_ring_reset");
       @(negedge ring_clk);
       #(ring_period_ns * 0.3);
       ring_ready_at_fall = ring_ready === 1'b1;
@@ -1050,6 +1103,8 @@
     task both_resets_fall();
       real half = ring_period_ns / 2.0;
       real offset;
+      eco_core_case = eco_index("after_both_resets");
+      eco_ring_case = -1;
       do begin
         @(negedge clk);
         offset = $realtime + period_ns * 0.25 - ring_phase_ns;
@@ -1189,6 +1244,7 @@
       populate(plan);
 
       traffic(100, 0);
+      if (eco_index("mid_traffic") >= 0) eco_mid_percent = 3;
       latency_start = -2;
       run_cycles(100);
       window_results = 0;
@@ -1200,6 +1256,7 @@
       if (latency_seen < 0) fail("no result seen for the latency");
       $display("FIGURE latency_cycles %0d", latency_seen);
       drain();
+      eco_mid_percent = 0;
     endtask
 
     task run_writes();
@@ -1610,6 +1667,11 @@
       plan.add_group(77, 1, 300, 8, 0, 1, 200, 24, 0);
       plan.add_group(78, 1, 300, 8, 1, 1, 200, 24, 0);
       populate(plan);
+      if (eco_only < 0) base_entropy(masks);
+      eco_entropy();
+    endtask
+
+    task base_entropy(logic [11:0] masks [3]);
       foreach (masks[m]) begin
         if (masks[m] != RESET_MASK) config_write(3, masks[m]);
         settle();
@@ -1633,6 +1695,77 @@
       clear_flows();
     endtask
 
+    function void add_eco_flow(int pipeline, int index, int unsigned variant, int unsigned group);
+      for (int tries = 0; tries < 50; tries++) begin
+        logic [19:0] value;
+        logic [19:0] later;
+        header_t header = eco_header(test_rng, random_header(test_rng, group, 0), eco_list[index], variant, value, later);
+        if (eco_telling(current[pipeline], header, eco_list[index], value, later)) begin
+          flow_case[pipeline * 4096 + flows[pipeline].size()] = index;
+          flows[pipeline].push_back(header);
+          return;
+        end
+      end
+      fail($sformatf("case %s: no header tells the rule from its near misses", eco_list[index].name));
+    endfunction
+
+    // ECO 1 cases under masks whose field key differs from the label key, each case header sent
+    // in turn by every pipeline
+    task eco_entropy();
+      logic [11:0] masks [3] = '{RESET_MASK, 12'h00F, 12'hFF0};
+      foreach (masks[m]) begin
+        config_write(3, masks[m]);
+        settle();
+        clear_flows();
+        foreach (eco_list[c]) begin
+          if (!eco_selected(c) || eco_list[c].run != "entropy" || eco_list[c].kind == ECO_RESET) continue;
+          for (int p = 0; p < PIPELINES; p++)
+            for (int unsigned k = 0; k < 3; k++) add_eco_flow(p, c, 3 * p + k, 77 + (p + k) % 2);
+        end
+        if (flows[0].size() == 0) break;
+        flows_in_order = 1;
+        traffic(100, 0);
+        run_cycles(flows[0].size() + 10);
+        drain();
+      end
+      clear_flows();
+
+      // a core reset, a ring reset and both in full traffic
+      traffic_groups = {77, 78};
+      if (eco_index("after_core_reset") >= 0) begin
+        traffic(100, 0);
+        run_cycles(20);
+        core_reset_fall();
+        run_cycles(10);
+        core_reset_rise();
+        wait_core_ready();
+        run_cycles(20);
+      end
+      if (eco_index("after_ring_reset") >= 0) begin
+        traffic(100, 0);
+        run_cycles(20);
+        ring_reset_fall();
+        repeat (3) @(posedge ring_clk);
+        ring_reset_rise();
+        wait_ring_ready();
+        for (int i = 0; i < 5; i++) staged[i] = '0;
+        run_cycles(20);
+      end
+      if (eco_index("after_both_resets") >= 0) begin
+        traffic(100, 0);
+        run_cycles(20);
+        both_resets_fall();
+        run_cycles(20);
+        core_reset_rise();
+        ring_reset_rise();
+        wait_core_ready();
+        wait_ring_ready();
+        for (int i = 0; i < 5; i++) staged[i] = '0;
+        run_cycles(20);
+      end
+      drain();
+    endtask
+
     task run_configuration();
       table_plan plan;
       logic [63:0] miss;
@@ -2246,6 +2379,26 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
+    eco_cases(eco_list);
+    eco_checked = new[eco_list.size()];
+    foreach (eco_checked[c]) eco_checked[c] = 0;
+    eco_only = -1;
+    begin
+      string name;
+      if ($value$plusargs("eco_case=%s", name)) begin
+        foreach (eco_list[c]) if (eco_list[c].name == name) eco_only = c;
+        if (eco_only < 0) begin
+          $display("BENCH FAIL unknown case %s", name);
+          $finish;
+        end
+      end
+    end
+    if ($test$plusargs("eco_cases")) begin
+      foreach (eco_list[c])
+        $display("ECO CASE %s run %s base %s", eco_list[c].name, eco_list[c].run,
+                 eco_list[c].base_fails ? "fails" : "passes");
+      $finish;
+    end
     ring_period_ns = 10.007;
     name_hash = seed;
     for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + test_name[i];
@@ -2280,6 +2433,10 @@
     traffic_scramble = 0;
     flows_in_order = 0;
     scramble_mask = RESET_MASK;
+    eco_core_case = -1;
+    eco_ring_case = -1;
+    eco_mid_percent = 0;
+    ring_ready_core = 0;
     write_open = 0;
     write_is_config = 0;
     write_start = 0;
@@ -2312,6 +2469,7 @@
     for (int i = 0; i < 5; i++) staged[i] = '0;
     traffic_rng = new(64'(seed) * 1000 + 17);
     test_rng = new(64'(seed) * 1000 + 29 + name_hash);
+    eco_rng = new(64'(seed) * 1000 + 43 + name_hash);
     runs = new();
 
     fork
@@ -2346,6 +2504,11 @@
     endcase
 
     repeat (LATENCY + RETIRE_DELAY + 2) @(posedge clk);
+    foreach (eco_list[c]) begin
+      if (!eco_selected(c) || eco_list[c].run != test_name) continue;
+      if (eco_checked[c] == 0) fail($sformatf("case %s: no lookup of the case was checked", eco_list[c].name));
+      else note($sformatf("case %s: %0d lookups checked", eco_list[c].name, eco_checked[c]));
+    end
     if (write_open) fail("a write was still open at the end");
     if (tx_queue.size() > 0 || ring_expect.num() > 0) fail("ring words still outstanding at the end");
     begin
