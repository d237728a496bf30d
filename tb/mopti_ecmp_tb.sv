`timescale 1ns/1ps

module mopti_ecmp_tb;
  import ecmp_model_pkg::*;
  import ecmp_stimulus_pkg::*;

  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam int REGISTER_DATA0 = 0;
  localparam int REGISTER_TARGET = 4;
  localparam int REGISTER_CONTROL = 5;
  localparam int REGISTER_STATUS = 6;
  localparam int REGISTER_APPLIED = 7;
  localparam logic [15:0] CONTROL_START = 16'h0001;
  localparam logic [15:0] CONTROL_ABORT = 16'h0002;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int STATUS_READ_ONLY = 4;
  localparam int STATUS_NO_WRITE = 5;
  localparam int STATUS_START_ABORT = 6;
  localparam int STATUS_ANY = -1;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int RETIRE_DELAY = 60;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_ns;

  // ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic core_ready;
  logic ring_ready;
  logic hdr_valid [PIPELINES];
  header_t hdr_data [PIPELINES];
  logic slot_grant [PIPELINES];
  logic res_valid [PIPELINES];
  hop_t res_data [PIPELINES];
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  mopti_ecmp dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .core_ready(core_ready), .ring_ready(ring_ready),
    .hdr0_valid(hdr_valid[0]), .hdr0_data(hdr_data[0]), .slot0_grant(slot_grant[0]),
    .hdr1_valid(hdr_valid[1]), .hdr1_data(hdr_data[1]), .slot1_grant(slot_grant[1]),
    .hdr2_valid(hdr_valid[2]), .hdr2_data(hdr_data[2]), .slot2_grant(slot_grant[2]),
    .hdr3_valid(hdr_valid[3]), .hdr3_data(hdr_data[3]), .slot3_grant(slot_grant[3]),
    .hdr4_valid(hdr_valid[4]), .hdr4_data(hdr_data[4]), .slot4_grant(slot_grant[4]),
    .hdr5_valid(hdr_valid[5]), .hdr5_data(hdr_data[5]), .slot5_grant(slot_grant[5]),
    .hdr6_valid(hdr_valid[6]), .hdr6_data(hdr_data[6]), .slot6_grant(slot_grant[6]),
    .hdr7_valid(hdr_valid[7]), .hdr7_data(hdr_data[7]), .slot7_grant(slot_grant[7]),
    .res0_valid(res_valid[0]), .res0_data(res_data[0]),
    .res1_valid(res_valid[1]), .res1_data(res_data[1]),
    .res2_valid(res_valid[2]), .res2_data(res_data[2]),
    .res3_valid(res_valid[3]), .res3_data(res_data[3]),
    .res4_valid(res_valid[4]), .res4_data(res_data[4]),
    .res5_valid(res_valid[5]), .res5_data(res_data[5]),
    .res6_valid(res_valid[6]), .res6_data(res_data[6]),
    .res7_valid(res_valid[7]), .res7_data(res_data[7]),
    .ring_in_valid(ring_in_valid), .ring_in_first(ring_in_first), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_first(ring_out_first), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int cycle;
  int ring_cycle;

  // failure reporting
  int failures;

  function automatic string now_text();
    return $sformatf("%0.3f ns, cycle %0d, ring cycle %0d", $realtime, cycle, ring_cycle);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %s: %s", now_text(), message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  int unsigned name_hash;

  // random streams
  random_stream traffic_rng;
  random_stream test_rng;

  // core side

  int rst_edges;
  bit core_judging;
  bit ready_at_fall;
  bit core_reset_lasted;
  bit core_ready_last;

  // traffic settings per pipeline
  int valid_percent [PIPELINES];
  int grant_percent [PIPELINES];
  int grant_with_header_percent [PIPELINES];
  int single_grant [PIPELINES];
  int entropy_percent;
  bit traffic_scramble;
  logic [11:0] scramble_mask;
  header_t flows [PIPELINES][$];
  bit flows_in_order;
  int unsigned flow_cursor [PIPELINES];
  int unsigned traffic_groups [$];

  typedef struct {
    int cycle;
    header_t header;
    int flow;
    bit optional;
    bit preset;
    logic [3:0][47:0] options;
  } lookup_t;

  lookup_t pending [PIPELINES][$];
  int grants [PIPELINES][$];
  int headers_accepted [PIPELINES];
  int results_checked [PIPELINES];

  // models and the write in progress
  slice_model current [PIPELINES];
  slice_model updated [PIPELINES];
  bit write_open;
  bit write_is_config;
  int write_start;
  int write_finish;
  int write_retire;
  bit [7:0] write_applied;
  int unsigned write_table;
  int unsigned write_address;
  logic [63:0] write_data;
  bit switched [PIPELINES];
  int last_old [PIPELINES];
  int first_new [PIPELINES];
  int distinct_old [PIPELINES];
  int distinct_new [PIPELINES];
  int distinct_after [PIPELINES];

  // same flow, same next hop
  hop_t flow_result [int];

  // workload figures
  bit window_open;
  int window_results;
  int latency_start;
  int latency_seen;

  always @(posedge clk) rst_edges++;

  function automatic bit grant_between(int pipeline, int low, int high);
    for (int i = 0; i < grants[pipeline].size(); i++)
      if (grants[pipeline][i] > low && grants[pipeline][i] < high && grants[pipeline][i] >= write_start - LATENCY)
        return 1;
    return 0;
  endfunction

  function automatic string hop_text(hop_t hop);
    return $sformatf("%012h", hop);
  endfunction

  function automatic void check_result(int pipeline, lookup_t entry, hop_t seen);
    hop_t old_hop;
    hop_t new_hop;
    string where = $sformatf("pipeline %0d, header of cycle %0d (group %0d)", pipeline, entry.cycle,
                             header_group(entry.header));
    results_checked[pipeline]++;
    if (window_open) window_results++;

    if (entry.preset) begin
      for (int i = 0; i < 4; i++) if (entry.options[i] === seen) return;
      fail($sformatf("%s: result %s is none of %s %s %s %s", where, hop_text(seen), hop_text(entry.options[0]),
                     hop_text(entry.options[1]), hop_text(entry.options[2]), hop_text(entry.options[3])));
      return;
    end

    if (!current[pipeline].lookup(entry.header, old_hop)) begin
      fail($sformatf("%s: the bench sent a flow that reaches an entry it never wrote", where));
      return;
    end

    if (entry.flow >= 0) begin
      if (flow_result.exists(entry.flow) && flow_result[entry.flow] !== seen)
        fail($sformatf("%s: flow %0d resolved to %s earlier and to %s now", where, entry.flow,
                       hop_text(flow_result[entry.flow]), hop_text(seen)));
      flow_result[entry.flow] = seen;
    end

    if (!write_open) begin
      if (seen !== old_hop)
        fail($sformatf("%s: expected %s, seen %s", where, hop_text(old_hop), hop_text(seen)));
      return;
    end

    void'(updated[pipeline].lookup(entry.header, new_hop));
    if (entry.cycle > write_finish) begin
      hop_t expected = write_applied[pipeline] ? new_hop : old_hop;
      if (old_hop !== new_hop) distinct_after[pipeline]++;
      if (seen !== expected)
        fail($sformatf("%s: after the write finished expected %s (old %s, new %s), seen %s", where,
                       hop_text(expected), hop_text(old_hop), hop_text(new_hop), hop_text(seen)));
      return;
    end

    if (write_is_config) begin
      if (old_hop !== new_hop) begin
        if (seen === old_hop) distinct_old[pipeline]++;
        if (seen === new_hop) distinct_new[pipeline]++;
      end
      if (seen !== old_hop && seen !== new_hop)
        fail($sformatf("%s: during a configuration write expected old %s or new %s, seen %s", where,
                       hop_text(old_hop), hop_text(new_hop), hop_text(seen)));
      return;
    end

    if (switched[pipeline]) begin
      if (seen !== new_hop)
        fail($sformatf("%s: new entry seen from header of cycle %0d on, expected new %s, seen %s", where,
                       first_new[pipeline], hop_text(new_hop), hop_text(seen)));
      else if (old_hop !== new_hop) distinct_new[pipeline]++;
      return;
    end
    if (seen === old_hop) begin
      if (old_hop !== new_hop) begin
        last_old[pipeline] = entry.cycle;
        distinct_old[pipeline]++;
      end
      return;
    end
    if (seen === new_hop) begin
      switched[pipeline] = 1;
      first_new[pipeline] = entry.cycle;
      distinct_new[pipeline]++;
      if (!grant_between(pipeline, last_old[pipeline], entry.cycle))
        fail($sformatf("%s: switched to the new entry with no granted slot after the last old lookup (cycle %0d)",
                       where, last_old[pipeline]));
      return;
    end
    fail($sformatf("%s: expected old %s or new %s, seen %s", where, hop_text(old_hop), hop_text(new_hop),
                   hop_text(seen)));
  endfunction

  // first cycle of a core reset: the due result may still leave, every other lookup is gone
  function automatic void core_reset_seen();
    for (int p = 0; p < PIPELINES; p++) begin
      lookup_t kept [$];
      for (int i = 0; i < pending[p].size(); i++) begin
        if (pending[p][i].cycle == cycle - LATENCY) begin
          lookup_t entry = pending[p][i];
          hop_t hop;
          entry.optional = 1;
          entry.preset = 1;
          void'(current[p].lookup(entry.header, hop));
          entry.options = {4{hop}};
          if (write_open) void'(updated[p].lookup(entry.header, hop));
          entry.options[1] = hop;
          entry.options[3] = hop;
          kept.push_back(entry);
        end
      end
      pending[p] = kept;
      current[p].reset_config();
      if (write_open) begin
        updated[p].reset_config();
        if (write_is_config) updated[p].write(write_table, write_address, write_data);
      end
      for (int i = 0; i < pending[p].size(); i++) begin
        hop_t hop;
        void'(current[p].lookup(pending[p][i].header, hop));
        pending[p][i].options[2] = hop;
        if (write_open) void'(updated[p].lookup(pending[p][i].header, hop));
        pending[p][i].options[3] = hop;
      end
    end
  endfunction

  function automatic void core_check_ready();
    // the first reset is judged one edge late, as it starts from an unknown state
    if (!rst_n) begin
      if (rst_edges >= (core_judging ? 3 : 4)) begin
        if (core_ready !== 1'b0) fail("core_ready still high three clk edges after rst_n fell");
        core_reset_lasted = 1;
        if (rst_edges >= 4) core_judging = 1;
      end else if (core_judging && ready_at_fall && core_ready !== 1'b1) begin
        fail($sformatf("core_ready low %0d clk edges after rst_n fell", rst_edges));
      end
    end else if (core_judging && core_reset_lasted) begin
      if (rst_edges <= 4 && core_ready !== 1'b0)
        fail($sformatf("core_ready high %0d clk edges after rst_n rose", rst_edges));
      if (rst_edges >= 6 && core_ready !== 1'b1)
        fail($sformatf("core_ready low %0d clk edges after rst_n rose", rst_edges));
    end
  endfunction

  function automatic void core_check_results();
    if (!core_judging) return;
    if (core_ready_last === 1'b1 && core_ready === 1'b0) core_reset_seen();
    for (int p = 0; p < PIPELINES; p++) begin
      bit due = pending[p].size() > 0 && pending[p][0].cycle == cycle - LATENCY;
      if (pending[p].size() > 0 && pending[p][0].cycle < cycle - LATENCY) begin
        fail($sformatf("pipeline %0d: internal scoreboard order", p));
        void'(pending[p].pop_front());
      end
      if (res_valid[p] === 1'b1) begin
        if (latency_start >= 0 && latency_seen < 0 && p == 0) latency_seen = cycle - latency_start;
        if (!due) fail($sformatf("pipeline %0d: result %s without a header %0d cycles before", p,
                                 hop_text(res_data[p]), LATENCY));
        else check_result(p, pending[p].pop_front(), res_data[p]);
      end else begin
        if (res_valid[p] !== 1'b0) fail($sformatf("pipeline %0d: res_valid is %b", p, res_valid[p]));
        if (due) begin
          lookup_t entry = pending[p].pop_front();
          if (!entry.optional)
            fail($sformatf("pipeline %0d: no result for the header of cycle %0d (group %0d)", p, entry.cycle,
                           header_group(entry.header)));
        end
      end
    end
  endfunction

  function automatic void core_retire();
    if (!write_open || cycle < write_retire) return;
    for (int p = 0; p < PIPELINES; p++) begin
      if (switched[p] && !write_applied[p])
        fail($sformatf("pipeline %0d showed the new entry but APPLIED bit %0d is clear", p, p));
      if (write_applied[p]) current[p] = updated[p];
      updated[p] = null;
    end
    write_open = 0;
  endfunction

  function automatic header_t next_header(int pipeline, output int flow);
    header_t header;
    flow = -1;
    if (flows[pipeline].size() > 0) begin
      int unsigned pick;
      if (flows_in_order) begin
        pick = flow_cursor[pipeline] % flows[pipeline].size();
        flow_cursor[pipeline]++;
      end else begin
        pick = traffic_rng.below(flows[pipeline].size());
      end
      header = flows[pipeline][pick];
      flow = pipeline * 4096 + pick;
      if (traffic_scramble) header = scramble(traffic_rng, header, scramble_mask);
    end else if (traffic_groups.size() > 0) begin
      header = random_header(traffic_rng, traffic_groups[traffic_rng.below(traffic_groups.size())], entropy_percent);
    end else begin
      header = traffic_rng.bits592();
    end
    return header;
  endfunction

  function automatic void core_drive();
    bit ready = core_ready === 1'b1;
    for (int p = 0; p < PIPELINES; p++) begin
      bit present;
      bit grant;
      if (single_grant[p] == cycle) begin
        present = 0;
        grant = 1;
      end else begin
        present = traffic_rng.chance(valid_percent[p]);
        grant = present ? traffic_rng.chance(grant_with_header_percent[p]) : traffic_rng.chance(grant_percent[p]);
      end
      hdr_valid[p] = present;
      slot_grant[p] = grant;
      if (present) begin
        int flow;
        hdr_data[p] = next_header(p, flow);
        if (ready && core_judging) begin
          lookup_t entry;
          entry.cycle = cycle;
          entry.header = hdr_data[p];
          entry.flow = flow;
          entry.optional = 0;
          entry.preset = 0;
          entry.options = '0;
          pending[p].push_back(entry);
          headers_accepted[p]++;
          if (p == 0 && latency_start == -2) latency_start = cycle;
        end
      end else if (grant && ready) begin
        grants[p].push_back(cycle);
      end
      // keep the grant history short
      while (grants[p].size() > 0 && grants[p][0] < (write_open ? write_start - 2 * LATENCY : cycle - 2 * LATENCY))
        void'(grants[p].pop_front());
    end
  endfunction

  task automatic core_loop();
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      core_check_ready();
      core_check_results();
      core_retire();
      core_drive();
      core_ready_last = core_ready;
    end
  endtask

  // ring side

  int ring_edges;
  bit ring_judging;
  bit ring_ready_at_fall;
  bit ring_reset_lasted;
  bit ring_reset_window;

  typedef struct {
    bit valid;
    bit first;
    logic [15:0] data;
    int frame;
    int index;
    bit forced;
  } ring_word_t;

  typedef struct {
    logic [2:0][15:0] word;
    int words;
    int driven;
    int outstanding;
    bit executed;
    bit lost;
    bit done;
    int status;
    logic [15:0] read_data;
    int taken_cycle;
    real decided;
  } frame_record_t;

  typedef struct {
    bit first;
    logic [15:0] data;
    int frame;
    int index;
    bit response;
    bit capture;
    bit optional;
    logic [15:0] address;
    logic [15:0] data_word;
  } ring_expect_t;

  ring_word_t tx_queue [$];
  frame_record_t frames [int];
  ring_expect_t ring_expect [int];
  int next_frame;
  int start_frame;

  // frame assembly as the node sees it
  int frame_length;
  ring_word_t frame_words [3];
  int frame_cycles [3];

  // staged registers as written by the bench
  logic [15:0] staged [5];

  always @(posedge ring_clk) ring_edges++;

  function automatic void frame_settle(int id);
    if (frames[id].driven == frames[id].words && frames[id].outstanding == 0) frames[id].done = 1;
  endfunction

  function automatic void ring_check_ready();
    if (!ring_rst_n) begin
      if (ring_edges >= (ring_judging ? 1 : 2)) begin
        if (ring_ready !== 1'b0) fail("ring_ready still high one ring_clk edge after ring_rst_n fell");
        ring_reset_lasted = 1;
        if (ring_edges >= 2) ring_judging = 1;
      end
    end else if (ring_judging && ring_reset_lasted) begin
      if (ring_edges <= 2 && ring_ready !== 1'b0)
        fail($sformatf("ring_ready high %0d ring_clk edges after ring_rst_n rose", ring_edges));
      if (ring_edges >= 4 && ring_ready !== 1'b1)
        fail($sformatf("ring_ready low %0d ring_clk edges after ring_rst_n rose", ring_edges));
    end
    if (ring_reset_window && ring_rst_n && ring_ready === 1'b1) ring_reset_window = 0;
  endfunction

  function automatic void ring_check_output();
    if (!ring_judging) return;
    if (ring_expect.exists(ring_cycle)) begin
      ring_expect_t expect_word = ring_expect[ring_cycle];
      int id = expect_word.frame;
      ring_expect.delete(ring_cycle);
      frames[id].outstanding--;
      if (ring_out_valid === 1'b1) begin
        logic [15:0] sent = expect_word.data;
        if (ring_out_first !== expect_word.first)
          fail($sformatf("ring word %0d of frame %0d left with first %b, sent with %b", expect_word.index, id,
                         ring_out_first, expect_word.first));
        if (expect_word.response) begin
          if (ring_out_data[15] !== 1'b1 || ring_out_data[14:12] !== sent[14:12] || ring_out_data[8:0] !== sent[8:0])
            fail($sformatf("frame %0d: command %04h answered as %04h", id, sent, ring_out_data));
          frames[id].status = ring_out_data[11:9];
          // TARGET keeps only its address and table bits
          if (ring_out_data[11:9] == STATUS_DONE && sent[8] && expect_word.address <= REGISTER_TARGET)
            staged[expect_word.address] = expect_word.address == REGISTER_TARGET ? expect_word.data_word & 16'h31FF
                                                                                  : expect_word.data_word;
        end else if (expect_word.capture) begin
          frames[id].read_data = ring_out_data;
          if (frames[id].status != STATUS_DONE && ring_out_data !== sent)
            fail($sformatf("refused read of frame %0d: data word sent %04h, left as %04h", id, sent, ring_out_data));
        end else if (ring_out_data !== sent) begin
          fail($sformatf("ring word %0d of frame %0d: sent %04h, left as %04h", expect_word.index, id, sent,
                         ring_out_data));
        end
      end else begin
        if (!expect_word.optional)
          fail($sformatf("ring word %0d of frame %0d (%04h) did not leave three ring cycles later",
                         expect_word.index, id, expect_word.data));
        frames[id].lost = 1;
      end
      frame_settle(id);
    end else if (ring_out_valid === 1'b1) begin
      fail($sformatf("ring word %04h left with no word sent three ring cycles before", ring_out_data));
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  endfunction

  function automatic void ring_frame_word(ring_word_t word, bit taken);
    if (!taken || ring_reset_window) begin
      frame_length = 0;
      return;
    end
    if (word.first) begin
      frame_length = 0;
    end else if (frame_length == 0 || frame_cycles[frame_length - 1] != ring_cycle - 1) begin
      frame_length = 0;
      return;
    end
    frame_words[frame_length] = word;
    frame_cycles[frame_length] = ring_cycle;
    frame_length++;
    if (frame_length == 3) begin
      logic [15:0] command = frame_words[0].data;
      int id = frame_words[0].frame;
      frame_length = 0;
      if (command[7:0] == NODE_ADDRESS && !command[15]) begin
        frames[id].executed = 1;
        ring_expect[frame_cycles[0] + 3].response = 1;
        ring_expect[frame_cycles[0] + 3].address = frame_words[1].data;
        ring_expect[frame_cycles[0] + 3].data_word = frame_words[2].data;
        if (!command[8]) ring_expect[frame_cycles[2] + 3].capture = 1;
      end
    end
  endfunction

  function automatic void ring_drive();
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = '0;
    if (tx_queue.size() > 0 && ring_judging && (ring_ready === 1'b1 || tx_queue[0].forced)) begin
      ring_word_t word = tx_queue.pop_front();
      bit taken = ring_ready === 1'b1 && word.valid;
      ring_in_valid = word.valid;
      ring_in_first = word.first;
      ring_in_data = word.data;
      if (word.valid) begin
        frames[word.frame].driven++;
        if (taken) begin
          ring_expect_t expect_word;
          expect_word.first = word.first;
          expect_word.data = word.data;
          expect_word.frame = word.frame;
          expect_word.index = word.index;
          expect_word.response = 0;
          expect_word.capture = 0;
          expect_word.optional = ring_reset_window;
          expect_word.address = '0;
          expect_word.data_word = '0;
          ring_expect[ring_cycle + 3] = expect_word;
          frames[word.frame].outstanding++;
          frames[word.frame].taken_cycle = cycle;
          // the node takes the word on the next rising edge
          if (word.index == 2) frames[word.frame].decided = $realtime + ring_period_ns / 2.0;
          if (word.frame == start_frame && word.index == 2) write_start = cycle;
        end
        frame_settle(word.frame);
      end
      ring_frame_word(word, taken);
    end else begin
      ring_frame_word('{default: 0}, 0);
    end
  endfunction

  task automatic ring_loop();
    forever begin
      @(negedge ring_clk);
      ring_cycle = ring_cycle + 1;
      ring_check_ready();
      ring_check_output();
      ring_drive();
    end
  endtask

  // run steps

  class bench_runs;

    function int post_words(logic [15:0] words [$], bit firsts [$], bit forced = 0);
      int gaps [$];
      foreach (words[i]) gaps.push_back(0);
      return post_gapped(words, firsts, gaps, 0, forced);
    endfunction

    // gaps[i] idle cycles go ahead of word i
    function int post_gapped(logic [15:0] words [$], bit firsts [$], int gaps [$], bit idle_first, bit forced = 0);
      int id = next_frame++;
      frame_record_t record;
      record.word = '0;
      foreach (words[i]) if (i < 3) record.word[i] = words[i];
      record.words = words.size();
      record.driven = 0;
      record.outstanding = 0;
      record.executed = 0;
      record.lost = 0;
      record.done = 0;
      record.status = -1;
      record.read_data = 'x;
      record.taken_cycle = -1;
      record.decided = -1.0;
      frames[id] = record;
      foreach (words[i]) begin
        ring_word_t word;
        // a command for this node on the idle inputs, which the node must ignore
        repeat (gaps[i]) begin
          ring_word_t idle;
          idle.valid = 0;
          idle.first = idle_first;
          idle.data = {1'b0, 7'(test_rng.word32()), NODE_ADDRESS};
          idle.frame = id;
          idle.index = -1;
          idle.forced = forced;
          tx_queue.push_back(idle);
        end
        word.valid = 1;
        word.first = firsts[i];
        word.data = words[i];
        word.frame = id;
        word.index = i;
        word.forced = forced;
        tx_queue.push_back(word);
      end
      return id;
    endfunction

    function int post_frame(logic [15:0] command, logic [15:0] address, logic [15:0] data);
      return post_words({command, address, data}, {1'b1, 1'b0, 1'b0});
    endfunction

    function logic [15:0] command_word(bit write, logic [2:0] reserved = 3'b000);
      return {1'b0, reserved, 3'b000, write, NODE_ADDRESS};
    endfunction

    task ring_wait(int id);
      int limit = 2000;
      while (!frames[id].done && limit > 0) begin
        @(posedge ring_clk);
        limit--;
      end
      if (!frames[id].done) fail($sformatf("ring frame %0d never came back", id));
    endtask

    function void expect_status(int id, int expected, string what);
      if (!frames[id].executed) begin
        fail($sformatf("%s: frame %0d was not executed", what, id));
        return;
      end
      if (expected != STATUS_ANY && frames[id].status != expected)
        fail($sformatf("%s: status %0d, expected %0d", what, frames[id].status, expected));
    endfunction

    task write_register(int address, logic [15:0] data, int expected = STATUS_DONE,
                                  output int status);
      int id = post_frame(command_word(1, test_rng.below(8)), address[15:0], data);
      ring_wait(id);
      expect_status(id, expected, $sformatf("write of %04h to register %0d", data, address));
      status = frames[id].status;
    endtask

    task read_register(int address, output logic [15:0] data, input int expected = STATUS_DONE);
      int id = post_frame(command_word(0, test_rng.below(8)), address[15:0], test_rng.word32());
      ring_wait(id);
      expect_status(id, expected, $sformatf("read of register %0d", address));
      data = frames[id].read_data;
    endtask

    task check_register(int address, logic [15:0] expected, string what);
      logic [15:0] value;
      read_register(address, value);
      if (value !== expected) fail($sformatf("%s: register %0d reads %04h, expected %04h", what, address, value, expected));
    endtask

    function void check_status_word(logic [15:0] value, string what);
      if (value[7:3] !== '0) fail($sformatf("%s: STATUS %04h has reserved bits set", what, value));
      if (!value[0] && value[15:8] !== '0) fail($sformatf("%s: STATUS %04h shows pending slices while idle", what, value));
      if (!value[0] && value[2]) fail($sformatf("%s: STATUS %04h shows an abort while idle", what, value));
    endfunction

    task read_status(output logic [15:0] value);
      read_register(REGISTER_STATUS, value);
      check_status_word(value, "STATUS");
    endtask

    // table writes

    function logic [15:0] target_word(int unsigned table_code, int unsigned address);
      logic [15:0] value = '0;
      value[8:0] = address[8:0];
      value[13:12] = table_code[1:0];
      return value;
    endfunction

    function void stage(int unsigned table_code, int unsigned address, logic [63:0] data,
                                  ref int ids [$]);
      logic [15:0] target = target_word(table_code, address);
      for (int i = 0; i < 4; i++)
        if (staged[i] !== data[16 * i +: 16])
          ids.push_back(post_frame(command_word(1, test_rng.below(8)), i, data[16 * i +: 16]));
      if (staged[REGISTER_TARGET] !== target)
        ids.push_back(post_frame(command_word(1), REGISTER_TARGET, target));
    endfunction

    task staged_wait(int ids [$]);
      foreach (ids[k]) begin
        int id = ids[k];
        ring_wait(id);
        expect_status(id, STATUS_DONE, "staging write");
      end
    endtask

    // opens the write in the checker, as every slice may take it from now on
    task open_write(int unsigned table_code, int unsigned address, logic [63:0] data);
      while (write_open) @(posedge clk);
      write_table = table_code;
      write_address = address;
      write_data = data;
      write_is_config = table_code == TABLE_CONFIG;
      write_start = cycle;
      write_finish = NEVER;
      write_retire = NEVER;
      write_applied = 8'hFF;
      for (int p = 0; p < PIPELINES; p++) begin
        updated[p] = current[p].copy();
        updated[p].write(table_code, address, data);
        switched[p] = 0;
        last_old[p] = -NEVER;
        first_new[p] = NEVER;
        distinct_old[p] = 0;
        distinct_new[p] = 0;
        distinct_after[p] = 0;
      end
      write_open = 1;
    endtask

    task finish_write(bit [7:0] applied, int delay = RETIRE_DELAY);
      @(posedge clk);
      write_applied = applied;
      write_finish = cycle;
      write_retire = cycle + LATENCY + 1 + delay;
    endtask

    task settle();
      while (write_open) @(posedge clk);
    endtask

    // a START that was refused takes nothing back
    task cancel_write();
      @(posedge clk);
      write_applied = 8'h00;
      write_finish = cycle;
      write_retire = cycle + LATENCY + 1;
      settle();
    endtask

    function int post_start(bit opens);
      int id = post_frame(command_word(1), REGISTER_CONTROL, CONTROL_START);
      if (opens) start_frame = id;
      return id;
    endfunction

    task start_wait(int id, int expected, output int status);
      ring_wait(id);
      expect_status(id, expected, "START");
      status = frames[id].status;
      if (id == start_frame) start_frame = -1;
    endtask

    task send_start(int expected, output int status);
      start_wait(post_start(expected == STATUS_DONE), expected, status);
    endtask

    // staging, START and the checker's view opened before the START can reach the core
    task start_write(int unsigned table_code, int unsigned address, logic [63:0] data);
      int status;
      int ids [$];
      int id;
      stage(table_code, address, data, ids);
      open_write(table_code, address, data);
      id = post_start(1);
      staged_wait(ids);
      start_wait(id, STATUS_DONE, status);
      if (status != STATUS_DONE) cancel_write();
    endtask

    // polls STATUS until busy has fallen and returns the last value
    task poll_idle(output logic [15:0] value, input int limit = 400);
      int older = post_frame(command_word(0), REGISTER_STATUS, '0);
      int newer = post_frame(command_word(0), REGISTER_STATUS, '0);
      value = 16'h0001;
      repeat (limit) begin
        ring_wait(older);
        expect_status(older, STATUS_DONE, "STATUS read");
        value = frames[older].read_data;
        check_status_word(value, "STATUS while polling");
        if (!value[0]) begin
          ring_wait(newer);
          return;
        end
        older = newer;
        newer = post_frame(command_word(0), REGISTER_STATUS, '0);
      end
      fail($sformatf("the write did not finish within %0d STATUS reads", limit));
    endtask

    task wait_pending(logic [7:0] expected, input int limit = 200);
      logic [15:0] value;
      repeat (limit) begin
        read_status(value);
        if (value[0] && value[15:8] == expected) return;
      end
      fail($sformatf("STATUS never showed pending slices %02h (last %04h)", expected, value));
    endtask

    task complete_write(logic [7:0] expected_applied = 8'hFF, bit read_applied = 1,
                                  int delay = RETIRE_DELAY);
      logic [15:0] value;
      poll_idle(value);
      if (read_applied) begin
        read_register(REGISTER_APPLIED, value);
        if (value !== {8'h00, expected_applied})
          fail($sformatf("APPLIED reads %04h after the write, expected %02h", value, expected_applied));
      end
      finish_write(expected_applied, delay);
    endtask

    task table_write(int unsigned table_code, int unsigned address, logic [63:0] data, bit read_applied = 0,
                               int delay = 0);
      start_write(table_code, address, data);
      complete_write(8'hFF, read_applied, delay);
    endtask

    // a write of a table fill, with the STATUS reads queued right behind the START. The last
    // read stays in flight and the next write's staging follows it.
    task fill_write(int unsigned table_code, int unsigned address, logic [63:0] data);
      int ids [$];
      int reads [$];
      int status;
      int id;
      int limit = 400;
      logic [15:0] value;
      stage(table_code, address, data, ids);
      open_write(table_code, address, data);
      id = post_start(1);
      for (int i = 0; i < 2; i++) reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      staged_wait(ids);
      start_wait(id, STATUS_DONE, status);
      if (status != STATUS_DONE) begin
        cancel_write();
        return;
      end
      forever begin
        ring_wait(reads[0]);
        expect_status(reads[0], STATUS_DONE, "STATUS read");
        value = frames[reads[0]].read_data;
        check_status_word(value, "STATUS in a table fill");
        if (!value[0]) break;
        limit--;
        if (limit == 0) begin
          fail($sformatf("the write to table %0d, address %0d did not finish within 400 STATUS reads", table_code,
                         address));
          break;
        end
        void'(reads.pop_front());
        reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      end
      finish_write(8'hFF, 0);
    endtask

    task config_write(int unsigned register, logic [63:0] data, bit read_applied = 0);
      table_write(TABLE_CONFIG, register, data, read_applied, RETIRE_DELAY);
    endtask

    // traffic control

    task traffic(int valid, int grant, int grant_with_header = 0);
      for (int p = 0; p < PIPELINES; p++) begin
        valid_percent[p] = valid;
        grant_percent[p] = grant;
        grant_with_header_percent[p] = grant_with_header;
        single_grant[p] = -1;
      end
    endtask

    task pipeline_traffic(int pipeline, int valid, int grant, int grant_with_header = 0);
      valid_percent[pipeline] = valid;
      grant_percent[pipeline] = grant;
      grant_with_header_percent[pipeline] = grant_with_header;
      single_grant[pipeline] = -1;
    endtask

    task drain();
      int limit = 200;
      traffic(0, 100);
      repeat (LATENCY + 2) @(posedge clk);
      while (limit > 0) begin
        bit empty = 1;
        for (int p = 0; p < PIPELINES; p++) if (pending[p].size() > 0) empty = 0;
        if (empty) break;
        @(posedge clk);
        limit--;
      end
      if (limit == 0) fail("lookups still pending after the drain");
    endtask

    task run_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    function void clear_flows();
      for (int p = 0; p < PIPELINES; p++) begin
        flows[p].delete();
        flow_cursor[p] = 0;
      end
      flow_result.delete();
      traffic_scramble = 0;
      flows_in_order = 0;
    endfunction

    // random flows of a group that reach only written entries
    function void reachable_flows(int unsigned group, int count);
      for (int p = 0; p < PIPELINES; p++) begin
        int found = 0;
        while (found < count) begin
          header_t header = random_header(test_rng, group, 0);
          hop_t hop;
          if (current[p].lookup(header, hop)) begin
            flows[p].push_back(header);
            found++;
          end
        end
      end
    endfunction

    // flows of a group that a write changes, drawn against pipeline 0's model
    function void telling_flows(int unsigned group, int unsigned table_code, int unsigned address, logic [63:0] data,
                                int count, ref header_t chosen [$]);
      slice_model written = current[0].copy();
      int tries = 0;
      written.write(table_code, address, data);
      chosen.delete();
      while (chosen.size() < count && tries < 10000) begin
        header_t header = random_header(test_rng, group, 0);
        hop_t old_hop;
        hop_t new_hop;
        tries++;
        if (current[0].lookup(header, old_hop) && written.lookup(header, new_hop) && old_hop !== new_hop)
          chosen.push_back(header);
      end
      if (chosen.size() < count)
        fail($sformatf("found %0d of %0d flows of group %0d that the write changes", chosen.size(), count, group));
    endfunction

    task send_flows(header_t chosen [$], int count);
      clear_flows();
      for (int p = 0; p < PIPELINES; p++) flows[p] = chosen;
      traffic(100, 0);
      run_cycles(count);
      drain();
      clear_flows();
    endtask

    function void require_distinct(string what, bit [7:0] pipelines, bit later = 1, bit during = 0);
      for (int p = 0; p < PIPELINES; p++) begin
        if (!pipelines[p]) continue;
        if (later && distinct_after[p] == 0)
          fail($sformatf("%s: pipeline %0d had no lookup after the write that tells old from new", what, p));
        if (during && distinct_old[p] == 0)
          fail($sformatf("%s: pipeline %0d showed the old entry in no lookup during the write", what, p));
      end
    endfunction

    // resets

    task core_reset_fall();
      @(negedge clk);
      #(period_ns * 0.25);
      ready_at_fall = core_ready === 1'b1;
      core_reset_lasted = 0;
      rst_n = 0;
      rst_edges = 0;
    endtask

    task core_reset_rise();
      @(negedge clk);
      #(period_ns * 0.25);
      rst_n = 1;
      rst_edges = 0;
    endtask

    task ring_reset_fall();
      @(negedge ring_clk);
      #(ring_period_ns * 0.3);
      ring_ready_at_fall = ring_ready === 1'b1;
      ring_reset_lasted = 0;
      ring_reset_window = 1;
      ring_rst_n = 0;
      ring_edges = 0;
      // words already inside the node may be lost
      foreach (ring_expect[c]) ring_expect[c].optional = 1;
    endtask

    // both fall at one instant, placed at least 1 ns away from a ring_clk edge
    task both_resets_fall();
      real half = ring_period_ns / 2.0;
      real offset;
      do begin
        @(negedge clk);
        offset = $realtime + period_ns * 0.25 - ring_phase_ns;
        offset = offset - $floor(offset / half) * half;
      end while (offset < 1.0 || offset > half - 1.0);
      #(period_ns * 0.25);
      ready_at_fall = core_ready === 1'b1;
      core_reset_lasted = 0;
      ring_ready_at_fall = ring_ready === 1'b1;
      ring_reset_lasted = 0;
      ring_reset_window = 1;
      rst_n = 0;
      ring_rst_n = 0;
      rst_edges = 0;
      ring_edges = 0;
      foreach (ring_expect[c]) ring_expect[c].optional = 1;
    endtask

    task ring_reset_rise();
      @(negedge ring_clk);
      #(ring_period_ns * 0.3);
      ring_rst_n = 1;
      ring_edges = 0;
    endtask

    task wait_core_ready();
      int limit = 100;
      while (core_ready !== 1'b1 && limit > 0) begin
        @(posedge clk);
        limit--;
      end
      if (core_ready !== 1'b1) fail("core_ready never rose");
    endtask

    task wait_ring_ready();
      int limit = 100;
      while (ring_ready !== 1'b1 && limit > 0) begin
        @(posedge ring_clk);
        limit--;
      end
      if (ring_ready !== 1'b1) fail("ring_ready never rose");
    endtask

    task power_up(int header_percent = 0);
      // headers offered in reset are never accepted
      traffic(header_percent, 0);
      repeat (6) @(posedge ring_clk);
      ring_reset_rise();
      repeat (3) @(posedge clk);
      traffic(0, 0);
      core_reset_rise();
      wait_core_ready();
      wait_ring_ready();
      for (int i = 0; i < 5; i++) staged[i] = '0;
      repeat (4) @(posedge ring_clk);
    endtask

    // table contents

    task populate(table_plan plan);
      table_entry_t words [$];
      traffic(0, 100);
      foreach (plan.next_hops[i])
        table_write(plan.next_hops[i].table_code, plan.next_hops[i].address, plan.next_hops[i].data);
      plan.member_words(words);
      foreach (words[i]) table_write(words[i].table_code, words[i].address, words[i].data);
      foreach (plan.descriptors[i])
        table_write(plan.descriptors[i].table_code, plan.descriptors[i].address, plan.descriptors[i].data);
      traffic_groups = plan.groups;
      settle();
    endtask

    // a spread of groups over one pool of next hops, with misses and a range past member 1023
    function table_plan mixed_plan(int unsigned groups, int unsigned pool_base, int unsigned pool_size);
      table_plan plan = new(test_rng);
      int unsigned member_base = 2 * test_rng.span(4, 200);
      plan.add_next_hops(pool_base, pool_size, 6);
      for (int unsigned g = 0; g < groups; g++) begin
        int unsigned group = 16 * g + test_rng.below(16);
        int unsigned size1 = test_rng.span(1, 7);
        if (g == 2) size1 = 0;
        if (g == 3) begin
          plan.add_group(group, 1, 1022, 4, test_rng.below(4), test_rng.below(4), pool_base, pool_size, 8);
          continue;
        end
        plan.add_group(group, g != 1, member_base, size1, test_rng.below(4), test_rng.below(4), pool_base, pool_size, 8);
        member_base = member_base + size1 + test_rng.below(3);
      end
      return plan;
    endfunction

    // group 5 runs through member 40 alone and next hop 100 alone
    int unsigned hot_group;
    int unsigned hot_member;
    int unsigned hot_next_hop;

    function table_plan hot_plan();
      table_plan plan = new(test_rng);
      hot_group = 5;
      hot_member = 40;
      hot_next_hop = 100;
      plan.add_next_hops(100, 8, 0);
      plan.set_member(hot_member, member_entry(1, hot_next_hop, 1));
      plan.add_group(hot_group, 1, hot_member, 1, 0, 1, 100, 8, 0);
      plan.add_group(9, 1, 50, 4, 1, 0, 100, 8, 0);
      plan.add_group(21, 1, 60, 3, 0, 0, 100, 8, 0);
      plan.add_group(300, 1, 70, 5, 1, 1, 100, 8, 0);
      return plan;
    endfunction

    function void hot_traffic();
      traffic_groups = {hot_group, hot_group, hot_group, 9, 21, 300};
    endfunction

    // every pipeline grants in idle cycles but 7, which withholds and raises grants with headers
    task withhold(bit [7:0] pipelines, int valid = 92);
      traffic(valid, 100);
      for (int p = 0; p < PIPELINES; p++) if (pipelines[p]) pipeline_traffic(p, 100, 0, 30);
    endtask

    task withhold_seven(int valid = 92);
      withhold(8'h80, valid);
    endtask

    // runs

    task run_workload();
      table_plan plan;
      int window = 2000;
      int first;
      power_up();
      config_write(0, test_rng.word32());
      config_write(1, test_rng.word32());
      config_write(4, {test_rng.word32(), test_rng.word32()}, 1);
      // the pool wraps past next hop 511
      plan = mixed_plan(12, 500, 24);
      populate(plan);

      traffic(100, 0);
      latency_start = -2;
      run_cycles(100);
      window_results = 0;
      window_open = 1;
      first = cycle;
      run_cycles(window);
      window_open = 0;
      $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(cycle - first));
      if (latency_seen < 0) fail("no result seen for the latency");
      $display("FIGURE latency_cycles %0d", latency_seen);
      drain();
    endtask

    task run_writes();
      table_plan plan;
      power_up();
      plan = hot_plan();
      populate(plan);
      hot_traffic();

      // with grants: random idle grants, a single grant on 4, 6 and 7
      for (int round = 0; round < 3; round++) begin
        logic [63:0] data;
        int unsigned table_code;
        int unsigned address;
        traffic(90, 100);
        pipeline_traffic(3, 97, 60, 30);
        pipeline_traffic(4, 100, 0);
        pipeline_traffic(5, 95, 30);
        pipeline_traffic(6, 100, 0);
        pipeline_traffic(7, 100, 0);
        run_cycles(40);
        case (round)
          0: begin
            table_code = TABLE_NEXT_HOP;
            address = hot_next_hop;
            data = next_hop_word(1, plan.fresh_hop());
          end
          1: begin
            table_code = TABLE_MEMBER;
            address = hot_member / 2;
            data = {current[0].member[hot_member + 1], member_entry(1, hot_next_hop + 3, 1)};
          end
          default: begin
            table_code = TABLE_DESCRIPTOR;
            address = hot_group;
            data = descriptor_word(1, 70, 5, 1, 0);
          end
        endcase
        start_write(table_code, address, data);
        single_grant[4] = cycle + 20 + test_rng.below(40);
        single_grant[6] = cycle + 2 + test_rng.below(10);
        single_grant[7] = cycle + 60 + test_rng.below(100);
        complete_write();
        settle();
        require_distinct($sformatf("write %0d with grants", round), 8'hFF);
      end
      hot_next_hop = hot_next_hop + 3;

      // without grants: pipeline 7 withholds, and its grants with a header are ignored
      withhold_seven();
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, hot_member, 1, 0, 1));
      wait_pending(8'h80);
      run_cycles(600);
      wait_pending(8'h80, 1);
      pipeline_traffic(7, 90, 100);
      complete_write();
      settle();
      require_distinct("write without grants", 8'hFF, 1, 1);

      // the hot next hop again and again under full traffic with rare grants
      traffic(98, 100);
      for (int round = 0; round < 4; round++) begin
        table_write(TABLE_NEXT_HOP, hot_next_hop, next_hop_word(1, plan.fresh_hop()), 1, RETIRE_DELAY);
        settle();
        require_distinct($sformatf("repeated write %0d", round), 8'hFF);
      end
      drain();
    endtask

    task run_core_reset();
      table_plan plan;
      logic [15:0] value;
      int status;
      int id;
      power_up(100);
      plan = hot_plan();
      populate(plan);
      config_write(0, test_rng.word32());
      config_write(3, 12'hFFF);
      config_write(4, {test_rng.word32(), test_rng.word32()});
      hot_traffic();

      // reset in mid-traffic with no write; headers and a grant in the first ready cycle
      traffic(100, 0);
      pipeline_traffic(7, 0, 100);
      run_cycles(200);
      settle();
      core_reset_fall();
      run_cycles(80);
      read_status(value);
      if (value[1] !== 1'b1) fail($sformatf("STATUS %04h does not show the core in reset", value));
      if (value[0] !== 1'b0) fail($sformatf("STATUS %04h shows busy with no write", value));
      send_start(STATUS_CORE_RESET, status);
      check_register(REGISTER_APPLIED, 16'h00FF, "APPLIED after a refused START");
      core_reset_rise();
      wait_core_ready();
      run_cycles(400);
      read_status(value);
      if (value[1] !== 1'b0) fail($sformatf("STATUS %04h still shows the core in reset", value));

      // reset while slice 7 holds a write, which is replayed in full afterwards
      config_write(1, test_rng.word32());
      withhold_seven();
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, 70, 5, 1, 0));
      wait_pending(8'h80);
      run_cycles(100);
      core_reset_fall();
      traffic(92, 100);
      pipeline_traffic(7, 0, 100);
      run_cycles(60);
      read_status(value);
      if (value[1] !== 1'b1 || value[0] !== 1'b1)
        fail($sformatf("STATUS %04h during the core reset with a write in progress", value));
      core_reset_rise();
      wait_core_ready();
      pipeline_traffic(7, 90, 100);
      complete_write();
      settle();
      require_distinct("write replayed after a core reset", 8'hFF);

      // reset a few cycles after the START, with grants everywhere
      for (int round = 0; round < 4; round++) begin
        int ids [$];
        logic [63:0] data = round % 2 == 0 ? descriptor_word(1, hot_member, 1, 0, 1) : descriptor_word(1, 70, 5, 1, 0);
        traffic(80, 100);
        run_cycles(40);
        stage(TABLE_DESCRIPTOR, hot_group, data, ids);
        staged_wait(ids);
        open_write(TABLE_DESCRIPTOR, hot_group, data);
        id = post_start(1);
        while (frames[id].driven < 3) @(posedge clk);
        run_cycles(3 * round);
        core_reset_fall();
        start_wait(id, STATUS_DONE, status);
        run_cycles(test_rng.below(20));
        core_reset_rise();
        wait_core_ready();
        complete_write();
        settle();
        require_distinct($sformatf("write across a core reset %0d", round), 8'hFF);
      end

      both_resets(hot_member, 1, 0, 1, 1);
      both_resets(70, 5, 1, 0, 0);

      // resets across the end of a write: group 8 always misses, group 7 always reaches the hot next hop
      traffic(20, 100);
      table_write(TABLE_DESCRIPTOR, 8, descriptor_word(0, 0, 0, 0, 0));
      table_write(TABLE_DESCRIPTOR, 7, descriptor_word(1, hot_member, 1, 0, 1));
      settle();
      reset_sweeps();
      abort_resets();
      drain();
    endtask

    // core resets across the end of a write

    typedef struct {
      int cycle;
      int pipeline;
      hop_t hop;
    } result_t;

    result_t trial_results [$];
    bit trial_logging;
    bit trial_stuck;
    real reset_falls [$];
    real reset_rises [$];

    // results by the cycle of their header
    task log_results();
      while (trial_logging) begin
        @(negedge clk);
        #(period_ns * 0.1);
        for (int p = 0; p < PIPELINES; p++)
          if (res_valid[p] === 1'b1) trial_results.push_back('{cycle - LATENCY, p, res_data[p]});
      end
    endtask

    // headers of later cycles were all presented after the moment
    function int cycle_at(real moment);
      return cycle - int'($floor(($realtime - moment) / period_ns));
    endfunction

    // rst_n falls within one clk period before the moment and stays low for length cycles
    task reset_near(real moment, int length);
      if (moment - $realtime > 1.25 * period_ns) #(moment - $realtime - 1.25 * period_ns);
      core_reset_fall();
      reset_falls.push_back($realtime);
      run_cycles(length);
      core_reset_rise();
      wait_core_ready();
      reset_rises.push_back($realtime);
    endtask

    function logic [63:0] fresh_word(int unsigned table_code, int unsigned address);
      hop_t hop;
      hop_t old_hop = table_code == TABLE_CONFIG ? current[0].miss : current[0].next_hop[address][47:0];
      do hop = {test_rng.word32(), test_rng.word32()}; while (hop === old_hop || hop === '0);
      return table_code == TABLE_CONFIG ? 64'(hop) : next_hop_word(1, hop);
    endfunction

    // a write with a core reset offset ns after the START's edge and, unless second_offset is
    // negative, another one second_offset ns after core_ready has risen from the first. STATUS is
    // read back to back from the START until busy is clear. A reset followed by a read that still
    // shows busy must be followed by the whole write, so busy falls only after core_ready has risen
    // and every later lookup gets the new value. A reset whose next read is clear may have found
    // the write finished, which leaves the configuration at its reset values. The new value is
    // then accepted only if busy fell after core_ready rose, as the engine may have done the write
    // again. APPLIED must read 0xFF in every case.
    task reset_trial(int unsigned table_code, int unsigned address, logic [63:0] data, real offset, int length,
                     real second_offset, int second_length, string name, output bit met_last);
      bit is_config = table_code == TABLE_CONFIG;
      real span = offset + length * period_ns + 60.0;
      real start_edge;
      real cleared;
      int ids [$];
      int reads [$];
      int id;
      int status;
      int next = 0;
      int first;
      int last;
      bit met [$];
      real met_read [$];
      hop_t fresh = data[47:0];
      hop_t expected;
      bit [7:0] applied = '0;
      int counted [PIPELINES];
      int differing [PIPELINES];
      hop_t seen [PIPELINES];
      logic [15:0] value;
      string what;
      string outcome;
      string problems = "";
      string pipelines = "";
      string values = "";
      hop_t common = '0;
      bit mixed = 0;
      met_last = 0;
      if (trial_stuck) return;

      if (second_offset >= 0) span = span + second_offset + second_length * period_ns + 60.0;
      // headers during a configuration write, an empty granted slot in every cycle during a table write
      if (is_config) traffic(20, 0);
      else traffic(0, 100);
      stage(table_code, address, data, ids);
      open_write(table_code, address, data);
      trial_results.delete();
      reset_falls.delete();
      reset_rises.delete();
      trial_logging = 1;
      fork
        log_results();
      join_none

      // the reads queued with the START last until the resets are over
      id = post_start(1);
      repeat (int'(span / (3.0 * ring_period_ns)) + 3)
        reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      while (frames[id].decided < 0.0) @(negedge clk);
      start_edge = frames[id].decided;
      if (offset >= 0) reset_near(start_edge + offset, length);
      if (second_offset >= 0) reset_near(reset_rises[0] + second_offset, second_length);
      staged_wait(ids);
      start_wait(id, STATUS_DONE, status);
      if (status != STATUS_DONE) begin
        trial_logging = 0;
        trial_stuck = 1;
        cancel_write();
        return;
      end

      forever begin
        ring_wait(reads[next]);
        expect_status(reads[next], STATUS_DONE, $sformatf("%s: STATUS read", name));
        value = frames[reads[next]].read_data;
        check_status_word(value, name);
        if (!value[0]) break;
        next++;
        if (next == 100) begin
          fail($sformatf("%s: busy still set after 100 STATUS reads", name));
          trial_logging = 0;
          trial_stuck = 1;
          return;
        end
        while (reads.size() - next < 3) reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      end
      cleared = frames[reads[next]].decided;

      // the ring's view of each reset, times from the START's edge
      what = $sformatf("%s, START at %0.1f ns", name, start_edge);
      foreach (reset_falls[k]) begin
        met.push_back(0);
        met_read.push_back(0.0);
        for (int i = next - 1; i >= 0; i--) begin
          if (frames[reads[i]].decided <= reset_falls[k]) break;
          met[k] = 1;
          met_read[k] = frames[reads[i]].decided;
        end
        what = {what, $sformatf(", %0d-cycle reset at +%0.1f ns (%s)", k == 0 ? length : second_length,
                                reset_falls[k] - start_edge,
                                met[k] ? $sformatf("busy in the read at +%0.1f ns", met_read[k] - start_edge)
                                       : "next read clear")};
        if (met[k] && cleared <= reset_rises[k])
          problems = {problems, $sformatf("; busy clear in the read at +%0.1f ns, before core_ready rose at +%0.1f ns",
                                          cleared - start_edge, reset_rises[k] - start_edge)};
      end
      last = reset_falls.size() - 1;
      if (last >= 0) met_last = met[last];

      // lookups presented after busy fell and after the last reset, while APPLIED is read
      id = post_frame(command_word(0), REGISTER_APPLIED, '0);
      traffic(100, 0);
      run_cycles(16);
      traffic(0, 0);
      ring_wait(id);
      expect_status(id, STATUS_DONE, $sformatf("%s: APPLIED read", name));
      value = frames[id].read_data;
      if (value !== 16'h00FF) problems = {problems, $sformatf("; APPLIED %04h, expected 00FF", value)};
      run_cycles(LATENCY + 1);
      trial_logging = 0;
      first = cycle_at(cleared);
      if (last >= 0 && cycle_at(reset_rises[last]) > first) first = cycle_at(reset_rises[last]);
      expected = fresh;
      if (is_config && last >= 0 && !met_last) begin
        bit replayed = 0;
        bit found = 0;
        foreach (trial_results[i]) begin
          if (found || trial_results[i].cycle <= first) continue;
          found = 1;
          replayed = trial_results[i].hop === fresh && cleared > reset_rises[last];
        end
        if (!replayed) expected = '0;
      end
      foreach (counted[p]) begin
        counted[p] = 0;
        differing[p] = 0;
        seen[p] = '0;
        applied[p] = 1;
      end
      foreach (trial_results[i]) begin
        result_t result = trial_results[i];
        if (result.cycle <= first) continue;
        counted[result.pipeline]++;
        if (result.hop !== fresh) applied[result.pipeline] = 0;
        if (result.hop !== expected) begin
          differing[result.pipeline]++;
          seen[result.pipeline] = result.hop;
        end
      end
      for (int p = 0; p < PIPELINES; p++) begin
        if (counted[p] == 0) begin
          problems = {problems, $sformatf("; no lookup on pipeline %0d after busy fell", p)};
          applied[p] = 0;
        end
        if (differing[p] > 0) begin
          if (pipelines != "" && seen[p] !== common) mixed = 1;
          if (pipelines == "") common = seen[p];
          pipelines = {pipelines, $sformatf(" %0d", p)};
          values = {values, $sformatf(" %0d:%s", p, hop_text(seen[p]))};
        end
      end
      if (pipelines != "") begin
        outcome = hop_text(expected);
        if (expected !== fresh) outcome = {outcome, " (reset value)"};
        if (mixed) problems = {problems, $sformatf("; lookups after busy fell expected %s, seen%s", outcome, values)};
        else problems = {problems, $sformatf("; lookups after busy fell on pipelines%s expected %s, seen %s", pipelines,
                                             outcome, hop_text(common))};
      end

      if (problems != "") fail({what, problems});
      // the checker follows what the slices returned, so that a lost write fails once
      finish_write(applied, 0);
      settle();
    endtask

    // short resets from just after the START's edge to past the fall of busy, a second reset
    // across the end of the write that the engine took again after a first one, then long resets
    task reset_sweeps();
      string names [2] = '{"miss next hop", "next hop"};
      string phases [3] = '{"short reset", "second reset", "long reset"};
      int unsigned codes [2] = '{TABLE_CONFIG, TABLE_NEXT_HOP};
      int unsigned addresses [2] = '{4, hot_next_hop};
      int unsigned groups [2] = '{8, 7};
      bit met_last;
      trial_stuck = 0;
      foreach (phases[phase]) begin
        foreach (codes[k]) begin
          int trials = 0;
          int met = 0;
          int failed = failures;
          traffic_groups = {groups[k]};
          if (phase == 0)
            reset_trial(codes[k], addresses[k], fresh_word(codes[k], addresses[k]), -1, 0, -1, 0, names[k], met_last);
          if (phase == 1) begin
            for (int offset = 0; offset <= 84; offset += 3) begin
              reset_trial(codes[k], addresses[k], fresh_word(codes[k], addresses[k]), 6, 3, offset, 3, names[k],
                          met_last);
              trials++;
              met += met_last;
            end
          end else begin
            for (int offset = 4; offset <= 64; offset += offset < 32 ? 2 : 4) begin
              reset_trial(codes[k], addresses[k], fresh_word(codes[k], addresses[k]), offset, phase == 0 ? 3 : 120,
                          -1, 0, names[k], met_last);
              trials++;
              met += met_last;
            end
          end
          note($sformatf("%s, %s: %0d trials, last reset met by busy in %0d, %0d failed", names[k], phases[phase],
                         trials, met, failures - failed));
        end
      end
    endtask

    // ABORT across a core reset

    typedef enum int {ABORT_NO_RESET, ABORT_ENDED, ABORT_UP, ABORT_EITHER, ABORT_FALLEN} abort_state_t;

    real status_offsets [$];
    logic [15:0] status_words [$];
    bit abort_stuck;

    function string pipeline_list(bit [7:0] pipelines);
      string text = "";
      if (pipelines == 8'hFF) return " 0 to 7";
      for (int p = 0; p < PIPELINES; p++) if (pipelines[p]) text = {text, $sformatf(" %0d", p)};
      return text == "" ? " none" : text;
    endfunction

    function string any_of(string options [$]);
      string text = options.size() > 0 ? options[0] : "";
      for (int i = 1; i < options.size(); i++) text = {text, " or ", options[i]};
      return text;
    endfunction

    // Slice 7 holds a descriptor write when ABORT is taken, and STATUS is read back to back from gap
    // idle cycles after it. Unless offset is negative, rst_n falls within one clk period before
    // offset ns after the ABORT's edge, stays low for length cycles, and every pipeline grants from
    // its rise on. A read on the first ring_clk edge after the fall shows STATUS as it stood at the
    // fall, otherwise the last read before it stands in. Busy clear there, or in every read from one
    // ring cycle after the fall, means that the abort ended the write (APPLIED 7F). An abort level
    // down there calls for the write in full (APPLIED FF), and a level still up in the last read
    // before rst_n rose for the write ended at once (APPLIED 0). A level that fell during the reset
    // allows either of these two.
    task abort_trial(int gap, real offset, int length, string name, output abort_state_t state);
      string names [5] = '{"no reset", "write ended", "abort level up", "abort level fell in the reset",
                           "abort level down"};
      logic [31:0] base_word = current[0].descriptor[hot_group];
      logic [31:0] word = descriptor_word(1, hot_member, 1, 0, 1);
      real span = offset >= 0.0 ? offset + length * period_ns : 0.0;
      real abort_edge;
      real fall = -1.0;
      real released = -1.0;
      real ready = -1.0;
      real cleared;
      real time_at = 0.0;
      // busy and the abort level from the ABORT on
      logic [15:0] word_at = 16'h8005;
      bit read_at = 0;
      bit exact = 0;
      bit busy_met = 0;
      bit raised = 0;
      bit up_at_release = 0;
      bit allow_ended = 0;
      bit allow_dropped = 0;
      bit allow_full = 0;
      bit applied_allowed;
      bit lookups_allowed;
      bit outcome_allowed;
      int reads [$];
      int id;
      int next = 0;
      int old_before [PIPELINES];
      int new_before [PIPELINES];
      bit [7:0] newer = '0;
      logic [15:0] value;
      logic [15:0] applied;
      string what;
      string applied_options [$];
      string lookup_options [$];
      state = ABORT_NO_RESET;
      if (base_word === word) word = descriptor_word(1, 70, 5, 1, 0);
      status_offsets.delete();
      status_words.delete();
      if (abort_stuck) return;

      traffic(10, 100);
      pipeline_traffic(7, 10, 0, 30);
      run_cycles(20);
      start_write(TABLE_DESCRIPTOR, hot_group, word);
      wait_pending(8'h80);

      id = post_frame(command_word(1), REGISTER_CONTROL, CONTROL_ABORT);
      reads.push_back(post_gapped({command_word(0), 16'(REGISTER_STATUS), 16'h0000}, {1'b1, 1'b0, 1'b0}, {gap, 0, 0},
                                  0));
      repeat (int'(span / (3.0 * ring_period_ns)) + 3)
        reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      while (frames[id].decided < 0.0) @(negedge clk);
      abort_edge = frames[id].decided;
      if (offset >= 0.0) begin
        real moment = abort_edge + offset;
        if (moment - $realtime > 1.25 * period_ns) #(moment - $realtime - 1.25 * period_ns);
        core_reset_fall();
        fall = $realtime;
        run_cycles(length);
        traffic(10, 100);
        core_reset_rise();
        released = $realtime;
        wait_core_ready();
        ready = $realtime;
      end
      ring_wait(id);
      expect_status(id, STATUS_DONE, $sformatf("%s: ABORT", name));

      forever begin
        ring_wait(reads[next]);
        expect_status(reads[next], STATUS_DONE, $sformatf("%s: STATUS read", name));
        value = frames[reads[next]].read_data;
        check_status_word(value, name);
        status_offsets.push_back(frames[reads[next]].decided - abort_edge);
        status_words.push_back(value);
        if (!value[0]) break;
        next++;
        if (next == 100) begin
          fail($sformatf("%s: busy still set after 100 STATUS reads", name));
          abort_stuck = 1;
          finish_write(8'h7F, 0);
          settle();
          return;
        end
        while (reads.size() - next < 3) reads.push_back(post_frame(command_word(0), REGISTER_STATUS, '0));
      end
      cleared = frames[reads[next]].decided;

      // what the reads around the reset allow
      if (fall >= 0.0) begin
        foreach (status_offsets[i]) begin
          real moment = abort_edge + status_offsets[i];
          if (moment < fall || (!exact && moment < fall + ring_period_ns)) begin
            read_at = 1;
            exact = moment > fall;
            time_at = status_offsets[i];
            word_at = status_words[i];
            if (moment < fall) continue;
          end
          if (moment >= fall + ring_period_ns && status_words[i][0]) busy_met = 1;
          if (status_words[i][2]) raised = 1;
          if (moment < released) up_at_release = status_words[i][2];
        end
      end
      if (fall < 0.0) begin
        allow_ended = 1;
      end else if (!word_at[0] || !busy_met) begin
        state = ABORT_ENDED;
        allow_ended = 1;
      end else if (!word_at[2]) begin
        state = ABORT_FALLEN;
        allow_full = 1;
      end else begin
        state = up_at_release ? ABORT_UP : ABORT_EITHER;
        allow_dropped = 1;
        allow_full = !up_at_release;
      end

      what = $sformatf("%s: ABORT at %0.3f ns", name, abort_edge);
      if (fall >= 0.0)
        what = {what, $sformatf(", rst_n fell at +%0.1f ns (%s), rose at +%0.1f ns, core_ready at +%0.1f ns",
                                fall - abort_edge,
                                read_at ? $sformatf("STATUS %04h at +%0.1f ns", word_at, time_at)
                                        : "no read since the ABORT",
                                released - abort_edge, ready - abort_edge)};
      what = {what, $sformatf(", busy clear at +%0.1f ns", cleared - abort_edge)};

      if (state == ABORT_FALLEN && raised) fail({what, ": abort level down at the reset and up again after it"});
      if (busy_met && cleared < ready)
        fail({what, ": busy still set a ring cycle after the reset fell, but clear before core_ready rose"});

      // lookups presented after busy fell, while APPLIED is read
      id = post_frame(command_word(0), REGISTER_APPLIED, '0);
      traffic(0, 0);
      run_cycles(LATENCY + 2);
      for (int p = 0; p < PIPELINES; p++) begin
        old_before[p] = distinct_old[p];
        new_before[p] = distinct_new[p];
      end
      traffic(100, 0);
      run_cycles(24);
      traffic(0, 0);
      run_cycles(LATENCY + 2);
      ring_wait(id);
      expect_status(id, STATUS_DONE, $sformatf("%s: APPLIED read", name));
      applied = frames[id].read_data;

      for (int p = 0; p < PIPELINES; p++) begin
        int olds = distinct_old[p] - old_before[p];
        int news = distinct_new[p] - new_before[p];
        newer[p] = olds + news > 0 ? switched[p] : p != 7 || (allow_full && !allow_dropped);
        if (olds + news == 0)
          fail({what, $sformatf(": no lookup on pipeline %0d after busy fell told old from new", p)});
        else if (olds > 0 && news > 0)
          fail({what, $sformatf(": pipeline %0d changed to the new word after busy fell", p)});
      end
      if (allow_ended) applied_options.push_back("007F");
      if (allow_dropped) applied_options.push_back("0000");
      if (allow_full) applied_options.push_back("00FF");
      if (allow_ended || allow_dropped) lookup_options.push_back(pipeline_list(8'h7F));
      if (allow_full) lookup_options.push_back(pipeline_list(8'hFF));
      applied_allowed = (allow_ended && applied === 16'h007F) || (allow_dropped && applied === 16'h0000) ||
                        (allow_full && applied === 16'h00FF);
      lookups_allowed = ((allow_ended || allow_dropped) && newer == 8'h7F) || (allow_full && newer == 8'hFF);
      outcome_allowed = (allow_ended && applied === 16'h007F && newer == 8'h7F) ||
                        (allow_dropped && applied === 16'h0000 && newer == 8'h7F) ||
                        (allow_full && applied === 16'h00FF && newer == 8'hFF);
      if (!applied_allowed) fail({what, $sformatf(": APPLIED %04h, expected %s", applied, any_of(applied_options))});
      if (!lookups_allowed)
        fail({what, $sformatf(": lookups after busy fell show the new word on pipelines%s, expected on%s",
                              pipeline_list(newer), any_of(lookup_options))});
      if (applied_allowed && lookups_allowed && !outcome_allowed)
        fail({what, $sformatf(": APPLIED %04h with the new word on pipelines%s", applied, pipeline_list(newer))});
      note($sformatf("%s, %s, APPLIED %04h, new word on pipelines%s", what, names[state], applied,
                     pipeline_list(newer)));

      // the checker follows the slices, and unless all eight took the word the old one goes back
      finish_write(newer, 0);
      settle();
      if (newer == 8'hFF) return;
      traffic(10, 100);
      start_write(TABLE_DESCRIPTOR, hot_group, base_word);
      complete_write(8'hFF, 1, 0);
      settle();
    endtask

    // core resets just after an ABORT taken while slice 7 holds a write, then in the ring cycles
    // between the fall of the abort level and that of busy. Three aborts without a reset, with the
    // STATUS reads on each ring phase, find those cycles.
    task abort_resets();
      real fractions [6] = '{0.05, 0.95, 0.65, 0.35, 0.2, 0.8};
      real early [2] = '{period_ns + 0.5, ring_period_ns + period_ns + 1.0};
      int window [$];
      int first_down = NEVER;
      string cycles_text = "";
      int counts [5] = '{0, 0, 0, 0, 0};
      abort_state_t state;
      abort_stuck = 0;
      traffic_groups = {hot_group};

      foreach (early[k]) begin
        abort_trial(0, early[k], 60, "ABORT just before a core reset", state);
        counts[state]++;
      end

      for (int gap = 0; gap < 3; gap++) begin
        abort_trial(gap, -1.0, 0, "ABORT without a reset", state);
        foreach (status_offsets[i]) begin
          int cycles = int'($floor(status_offsets[i] / ring_period_ns + 0.5));
          bit known = 0;
          foreach (window[j]) if (window[j] == cycles) known = 1;
          if (status_words[i][0] && !status_words[i][2] && !known) window.push_back(cycles);
          if (!status_words[i][2] && cycles < first_down) first_down = cycles;
        end
      end
      window.sort();
      foreach (window[j]) cycles_text = {cycles_text, $sformatf(" %0d", window[j])};
      if (window.size() == 0) begin
        note("no STATUS read showed the abort level down with busy set");
        window.push_back(first_down == NEVER ? 3 : first_down);
      end else begin
        note($sformatf("abort level down with busy set in the reads%s ring cycles after the ABORT", cycles_text));
      end

      // four resets in the ring cycles that end on the first and the last read in the window, two
      // in the cycle after it
      foreach (fractions[k]) begin
        int cycles = k < 4 ? window[k % 2 == 0 ? 0 : window.size() - 1] : window[window.size() - 1] + 1;
        real offset = (cycles - 1) * ring_period_ns + period_ns + fractions[k] * (ring_period_ns - period_ns - 0.5);
        abort_trial((cycles - 3) % 3, offset, 60, $sformatf("core reset %0d to %0d ring cycles after ABORT", cycles - 1,
                                                           cycles), state);
        counts[state]++;
      end

      note({$sformatf("ABORT across a core reset: abort level up in %0d, falling in the reset in %0d,",
                      counts[ABORT_UP], counts[ABORT_EITHER]),
            $sformatf(" down in %0d, write ended in %0d", counts[ABORT_FALLEN], counts[ABORT_ENDED])});
      if (counts[ABORT_UP] == 0) fail("ABORT across a core reset: no reset found the abort level up");
      if (counts[ABORT_FALLEN] == 0)
        fail("ABORT across a core reset: no reset fell between the fall of the abort level and that of busy");
    endtask

    // both resets fall together while slice 7 holds a write, then rise core first or ring first.
    // The write ends there. Slices 0 to 6 keep the new word and slice 7 the old one, however much
    // pipeline 7 grants, and nothing is left to replay or abort.
    task both_resets(int unsigned base1, int unsigned size1, int unsigned select1, int unsigned select2,
                     bit core_first);
      logic [31:0] word = descriptor_word(1, base1, size1, select1, select2);
      string what = core_first ? "both resets, core released first" : "both resets, ring released first";
      logic [15:0] value;
      int status;
      int id;
      traffic(20, 100);
      config_write(0, test_rng.word32());
      config_write(3, 12'hFFF);
      config_write(4, {test_rng.word32(), test_rng.word32()});
      withhold_seven(30);
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, word);
      wait_pending(8'h80);
      run_cycles(50);

      // a read inside the node when both fall
      id = post_frame(command_word(0), REGISTER_STATUS, '0);
      while (frames[id].driven < 3) @(posedge clk);
      both_resets_fall();
      run_cycles(20);
      // the checker keeps the write open until the lookups after the resets are in
      finish_write(8'h7F, NEVER / 2);
      for (int i = 0; i < 5; i++) staged[i] = '0;
      // around the release pipeline 7 grants in every cycle and the others present a header
      traffic(100, 0);
      pipeline_traffic(7, 0, 100);
      repeat (4) @(posedge ring_clk);

      if (core_first) begin
        core_reset_rise();
        wait_core_ready();
        run_cycles(20);
        traffic(20, 0);
        pipeline_traffic(7, 0, 100);
        run_cycles(40);
        id = post_frame(command_word(0, test_rng.below(8)), REGISTER_STATUS, 16'hFFFF);
        ring_reset_rise();
        ring_wait(id);
        expect_status(id, STATUS_DONE, $sformatf("%s: STATUS read in the first ready ring cycle", what));
        if (frames[id].read_data !== 16'h0000)
          fail($sformatf("%s: STATUS %04h in the first ready ring cycle", what, frames[id].read_data));
      end else begin
        id = post_start(0);
        ring_reset_rise();
        start_wait(id, STATUS_CORE_RESET, status);
        read_status(value);
        if (value !== 16'h0002) fail($sformatf("%s: STATUS %04h with the core still in reset", what, value));
        write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_NO_WRITE, status);
        core_reset_rise();
        wait_core_ready();
        run_cycles(20);
        traffic(20, 0);
        pipeline_traffic(7, 0, 100);
        run_cycles(40);
      end

      // no write left on either side
      read_status(value);
      if (value !== 16'h0000) fail($sformatf("%s: STATUS %04h after both resets", what, value));
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_NO_WRITE, status);
      for (int i = 0; i < 5; i++) check_register(i, 16'h0000, $sformatf("%s: staging register", what));
      read_register(REGISTER_APPLIED, value);
      note($sformatf("%s: APPLIED %04h", what, value));
      if (value !== 16'h0000 && value !== 16'h007F)
        fail($sformatf("%s: APPLIED %04h, expected 0000 or 007F", what, value));
      pipeline_traffic(7, 90, 100);
      run_cycles(300);
      write_retire = cycle + LATENCY + 1;
      settle();
      require_distinct(what, 8'h80);

      // the word again brings slice 7 into step
      traffic(20, 100);
      pipeline_traffic(7, 90, 100);
      table_write(TABLE_DESCRIPTOR, hot_group, word, 1, RETIRE_DELAY);
      settle();
      require_distinct($sformatf("%s: word written again", what), 8'h80);
    endtask

    task run_ring_reset();
      table_plan plan;
      logic [15:0] value;
      int status;
      int id;
      power_up();
      plan = hot_plan();
      plan.add_group(0, 1, 80, 2, 0, 1, 100, 8, 0);
      populate(plan);
      config_write(4, {test_rng.word32(), test_rng.word32()});
      traffic_groups = {hot_group, hot_group, 0, 0, 9, 21, 300};

      // reset in mid-traffic with a passing frame inside the node
      traffic(100, 0);
      run_cycles(100);
      for (int i = 0; i < 4; i++) write_register(REGISTER_DATA0 + i, test_rng.word32(), STATUS_DONE, status);
      id = post_frame(16'h0133, 16'h0002, 16'hBEEF);
      repeat (2) @(posedge ring_clk);
      ring_reset_fall();
      repeat (3) @(posedge ring_clk);
      for (int i = 0; i < 5; i++) staged[i] = '0;
      // this frame goes in the first ready cycle
      id = post_frame(command_word(0), REGISTER_DATA0 + 1, '0);
      ring_reset_rise();
      ring_wait(id);
      if (frames[id].status != STATUS_DONE || frames[id].read_data !== 16'h0000)
        fail($sformatf("first frame after the ring reset: status %0d, DATA1 %04h", frames[id].status,
                       frames[id].read_data));
      for (int i = 0; i < 5; i++) check_register(i, 16'h0000, "staging register after the ring reset");
      check_register(REGISTER_APPLIED, 16'h0000, "APPLIED after the ring reset");

      // a frame whose first word comes before ring_ready rises is not executed
      ring_reset_fall();
      repeat (2) @(posedge ring_clk);
      ring_reset_rise();
      repeat (2) @(posedge ring_clk);
      id = post_words({command_word(1), 16'(REGISTER_DATA0), 16'h1234}, {1'b1, 1'b0, 1'b0}, 1);
      ring_wait(id);
      if (frames[id].executed) fail("a frame that began before ring_ready rose was executed");
      wait_ring_ready();
      check_register(REGISTER_DATA0, 16'h0000, "DATA0 after a frame that began in reset");

      // write A held by slice 7 across a ring reset, START refused until A drains
      withhold_seven();
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, 70, 5, 1, 0));
      wait_pending(8'h80);
      ring_reset_fall();
      repeat (2) @(posedge ring_clk);
      for (int i = 0; i < 5; i++) staged[i] = '0;
      id = post_start(0);
      ring_reset_rise();
      start_wait(id, STATUS_BUSY, status);
      write_register(REGISTER_DATA0, 16'h5A5A, STATUS_BUSY, status);
      check_register(REGISTER_DATA0, 16'h0000, "DATA0 after a refused write");
      read_status(value);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %04h does not show busy after the ring reset", value));
      run_cycles(300);
      send_start(STATUS_BUSY, status);
      pipeline_traffic(7, 90, 100);
      poll_idle(value);
      read_register(REGISTER_APPLIED, value);
      note($sformatf("APPLIED after write A drained across the ring reset: %04h", value));
      finish_write(8'hFF);
      settle();
      require_distinct("write A across a ring reset", 8'hFF);

      // B is what the reset left staged: descriptor 0 cleared, held by slice 7 for a while
      withhold_seven();
      open_write(TABLE_DESCRIPTOR, 0, 64'h0);
      send_start(STATUS_DONE, status);
      if (status != STATUS_DONE) cancel_write();
      wait_pending(8'h80);
      run_cycles(300);
      wait_pending(8'h80, 1);
      pipeline_traffic(7, 90, 100);
      complete_write();
      settle();
      require_distinct("write B after a ring reset", 8'hFF);

      // ABORT is taken while the engine still holds a write from before the reset
      withhold_seven();
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, hot_member, 1, 0, 1));
      wait_pending(8'h80);
      ring_reset_fall();
      repeat (2) @(posedge ring_clk);
      ring_reset_rise();
      wait_ring_ready();
      for (int i = 0; i < 5; i++) staged[i] = '0;
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_DONE, status);
      poll_idle(value);
      read_register(REGISTER_APPLIED, value);
      note($sformatf("APPLIED after an abort across the ring reset: %04h", value));
      finish_write(8'h7F);
      settle();
      require_distinct("aborted write across a ring reset", 8'hFF);
      drain();
    endtask

    // entropy label cases, each built on a random flow
    function header_t entropy_case(int unsigned kind, int unsigned group);
      header_t header = random_header(test_rng, group, 0);
      for (int unsigned i = 0; i < 8; i++) header = set_label(header, i, plain_label(test_rng));
      case (kind)
        // bottom of a full stack
        0: begin
          header = set_count(header, 8);
          header = set_label(header, 7, INDICATOR);
        end
        // entry 0
        1: begin
          header = set_count(header, test_rng.span(2, 8));
          header = set_label(header, 0, INDICATOR);
        end
        // two indicators
        2: begin
          header = set_count(header, 6);
          header = set_label(header, 1, INDICATOR);
          header = set_label(header, 4, INDICATOR);
        end
        // label count 0
        3: begin
          header = set_count(header, 0);
          header = set_label(header, 0, INDICATOR);
        end
        // label count 8
        4: begin
          header = set_count(header, 8);
          header = set_label(header, 6, INDICATOR);
        end
        // label count 9 to 15
        5: begin
          header = set_count(header, test_rng.span(9, 15));
          header = set_label(header, 6, INDICATOR);
        end
        6: begin
          header = set_count(header, test_rng.span(9, 15));
          header = set_label(header, 7, INDICATOR);
        end
        // beyond the count
        7: begin
          header = set_count(header, 3);
          header = set_label(header, 3 + test_rng.below(5), INDICATOR);
        end
        8: begin
          header = set_count(header, 1);
          header = set_label(header, 0, INDICATOR);
        end
        // indicator with TC, S and TTL set
        9: begin
          header = set_count(header, 4);
          header = set_entry(header, 2, 32'hFFF0_0007);
        end
        // 7 only in the low bits of a wider value
        10: begin
          header = set_count(header, 5);
          header = set_label(header, 1, 20'h80007);
        end
        // indicator as the entropy label
        11: begin
          header = set_count(header, 5);
          header = set_label(header, 2, INDICATOR);
          header = set_label(header, 3, INDICATOR);
        end
        default: header = set_count(header, test_rng.span(0, 15));
      endcase
      return header;
    endfunction

    task run_entropy();
      table_plan plan = new(test_rng);
      logic [11:0] masks [3] = '{RESET_MASK, 12'hFFF, 12'h000};
      power_up();
      plan.add_next_hops(200, 24, 0);
      plan.add_group(77, 1, 300, 8, 0, 1, 200, 24, 0);
      plan.add_group(78, 1, 300, 8, 1, 1, 200, 24, 0);
      populate(plan);
      foreach (masks[m]) begin
        if (masks[m] != RESET_MASK) config_write(3, masks[m]);
        settle();
        clear_flows();
        for (int p = 0; p < PIPELINES; p++)
          for (int unsigned kind = 0; kind < 13; kind++)
            repeat (3) flows[p].push_back(entropy_case(kind, 77 + (p % 2)));
        traffic(100, 0);
        run_cycles(300);
        drain();
      end

      // one entropy label, everything else noise
      clear_flows();
      for (int p = 0; p < PIPELINES; p++) flows[p].push_back(entropy_case(1, 77 + (p % 2)));
      traffic_scramble = 1;
      scramble_mask = 12'h000;
      traffic(100, 0);
      run_cycles(200);
      drain();
      clear_flows();
    endtask

    task run_configuration();
      table_plan plan;
      logic [63:0] miss;
      power_up();
      plan = mixed_plan(10, 400, 20);
      // groups on engines 1 and 2, whatever the plan drew, so that each seed shows in the results
      plan.add_group(500, 1, 900, 6, 2, 2, 400, 20, 8);
      plan.add_group(501, 1, 910, 6, 1, 1, 400, 20, 8);
      populate(plan);

      // under full traffic, so no write gets a grant
      traffic(100, 0);
      run_cycles(50);
      config_write(0, test_rng.word32(), 1);
      settle();
      require_distinct("seed of engine 0", 8'hFF);
      config_write(1, test_rng.word32(), 1);
      settle();
      require_distinct("seed of engine 1", 8'hFF);
      config_write(2, test_rng.word32(), 1);
      settle();
      require_distinct("seed of engine 2", 8'hFF);
      config_write(3, 12'hFFF, 1);
      config_write(3, 12'h000, 1);
      config_write(3, 12'h0F1 | test_rng.word32(), 1);
      config_write(3, RESET_MASK ^ 12'h001, 1);
      miss = {test_rng.word32(), test_rng.word32()};
      config_write(4, miss, 1);
      settle();
      require_distinct("miss next hop", 8'hFF);
      // registers the slice does not have change nothing
      config_write(5, test_rng.word32(), 1);
      config_write(300, test_rng.word32(), 1);
      config_write(511, test_rng.word32(), 1);
      config_write(0, RESET_SEED, 1);
      run_cycles(100);
      drain();
    endtask

    task run_engines();
      table_plan plan = new(test_rng);
      int unsigned selects [4] = '{0, 1, 2, 3};
      int keys = 4000;
      power_up();
      plan.add_next_hops(32, 16, 0);
      for (int unsigned m = 0; m < 4; m++) plan.set_member(600 + m, member_entry(1, 32 + 4 * m, 4));
      plan.add_group(33, 1, 600, 4, 0, 0, 32, 16, 0);
      populate(plan);
      config_write(1, test_rng.word32());
      traffic_groups = {33};
      entropy_percent = 0;
      foreach (selects[s]) begin
        int counts [16];
        int total = 0;
        int unsigned engine = engine_of(selects[s]);
        table_write(TABLE_DESCRIPTOR, 33, descriptor_word(1, 600, 4, selects[s], selects[s]));
        settle();
        foreach (counts[i]) counts[i] = 0;
        traffic(100, 0);
        // results are told apart by next hop, four to a member
        while (total < keys) begin
          @(negedge clk);
          #(period_ns * 0.1);
          for (int p = 0; p < PIPELINES; p++) begin
            if (res_valid[p] === 1'b1 && total < keys) begin
              int slot = -1;
              for (int n = 0; n < 16; n++)
                if (current[p].next_hop[32 + n][47:0] === res_data[p]) slot = n;
              if (slot < 0)
                fail($sformatf("engine %0d: result %s is none of the group's next hops", engine, hop_text(res_data[p])));
              else counts[slot]++;
              total++;
            end
          end
        end
        drain();
        // each member and next hop pair within 50% of its share of 1/16
        for (int n = 0; n < 16; n++) begin
          real share = real'(keys) / 16.0;
          if (real'(counts[n]) < 0.5 * share || real'(counts[n]) > 1.5 * share)
            fail($sformatf("select %0d (engine %0d): member %0d, next hop %0d reached %0d times in %0d keys, expected %0.0f within 50%%",
                           selects[s], engine, n / 4, n % 4, counts[n], keys, share));
        end
        note($sformatf("select %0d: pair counts %p", selects[s], counts));
      end
      boundary_flows();
    endtask

    // flows whose level-1 product lies within four members of a member boundary, one group of
    // 1,023 members for each engine. Only there do the lowest bits of the hash's upper half
    // decide the member. Only the members that the flows reach are written, each to a next hop
    // of its own among 32 to 47, so that neighbours differ.
    task boundary_flows();
      int unsigned size1 = 1023;
      bit reached [MEMBERS / 2];
      header_t chosen [$];
      foreach (reached[a]) reached[a] = 0;
      for (int unsigned engine = 0; engine < 3; engine++) begin
        int found = 0;
        while (found < 12) begin
          header_t header = random_header(test_rng, 34 + engine, 0);
          logic [31:0] hash [3];
          longint unsigned product;
          int unsigned fraction;
          int unsigned index;
          current[0].hashes(header, hash);
          product = longint'(hash[engine][31:16]) * size1;
          fraction = int'(product % 65536);
          index = int'(product / 65536);
          if (fraction >= 4 * size1 && fraction < 65536 - 4 * size1) continue;
          // members 600 to 603 belong to group 33
          if (index / 2 == 300 || index / 2 == 301) continue;
          reached[index / 2] = 1;
          chosen.push_back(header);
          found++;
        end
      end
      foreach (reached[a])
        if (reached[a])
          table_write(TABLE_MEMBER, a, {member_entry(1, 32 + (2 * a + 1) % 16, 1), member_entry(1, 32 + (2 * a) % 16, 1)});
      for (int unsigned engine = 0; engine < 3; engine++)
        table_write(TABLE_DESCRIPTOR, 34 + engine, descriptor_word(1, 0, size1, engine, 0));
      settle();
      clear_flows();
      for (int p = 0; p < PIPELINES; p++) flows[p] = chosen;
      traffic(100, 0);
      run_cycles(400);
      drain();
      clear_flows();
    endtask

    task run_undefined();
      table_plan plan = new(test_rng);
      logic [11:0] masks [3] = '{RESET_MASK, 12'hFFF, 12'h00E};
      power_up();
      plan.add_next_hops(150, 24, 0);
      plan.add_group(200, 1, 500, 8, 0, 1, 150, 24, 0);
      plan.add_group(201, 1, 500, 8, 1, 0, 150, 24, 0);
      populate(plan);
      foreach (masks[m]) begin
        if (masks[m] != RESET_MASK) config_write(3, masks[m]);
        settle();
        clear_flows();
        // every inner type, with and without ports, stacks of any depth, one flow with an entropy label
        for (int p = 0; p < PIPELINES; p++) begin
          for (int f = 0; f < 8; f++) begin
            header_t header = random_header(test_rng, 200 + (f % 2), 0);
            header = set_inner(header, f % 4, f >= 4);
            if (f == 5) header = set_count(header, 0);
            if (f == 6) header = set_count(header, 8);
            if (f == 7) begin
              header = set_count(header, 4);
              header = set_label(header, 1, INDICATOR);
            end
            flows[p].push_back(header);
          end
        end
        traffic_scramble = 1;
        scramble_mask = masks[m];
        traffic(100, 0);
        run_cycles(300);
        drain();
        if (flow_result.num() < 8 * PIPELINES / 2) fail($sformatf("only %0d flows were resolved", flow_result.num()));
      end
      clear_flows();
    endtask

    task run_rewrite();
      table_plan plan = new(test_rng);
      hop_t pattern = 48'hAAAA_AAAA_AAAA;
      power_up();
      config_write(4, {test_rng.word32(), test_rng.word32()});
      // ranges of 0x0A with every reserved bit set
      for (int unsigned n = 5; n < 20; n++)
        plan.next_hops.push_back('{TABLE_NEXT_HOP, n, {15'h7FFF, 1'b1, pattern ^ hop_t'(n)}});
      for (int unsigned m = 4; m < 20; m++) plan.set_member(m, member_entry(1, 10'h0A, 10'h0A) | 32'hFFF0_0000);
      plan.add_group(10, 1, 10'h0A, 11'h0A, 2, 2, 10, 10, 0);
      plan.descriptors[0].data = {32'hFFFF_FFFF, descriptor_word(1, 10'h0A, 11'h0A, 2, 2) | 32'hFC00_0000};
      plan.add_group(11, 1, 4, 2, 0, 1, 10, 10, 0);
      populate(plan);
      traffic(85, 100);
      traffic_groups = {10, 10, 11};
      run_cycles(60);

      // next hops 10 to 19 take the complement, reserved bits cleared
      for (int unsigned n = 10; n < 20; n++)
        table_write(TABLE_NEXT_HOP, n, {15'h0000, 1'b1, ~(pattern ^ hop_t'(n))}, n == 10);
      settle();
      // members 10 to 19: base2 and size2 from 0x0A to 0x05
      for (int unsigned a = 5; a < 10; a++)
        table_write(TABLE_MEMBER, a, {member_entry(1, 10'h05, 10'h05), member_entry(1, 10'h05, 10'h05)}, a == 5,
                    a == 9 ? RETIRE_DELAY : 0);
      settle();
      require_distinct("member rewrite", 8'hFF);
      // members 10 and 11 valid to invalid
      table_write(TABLE_MEMBER, 5, {member_entry(0, 10'h05, 10'h05), member_entry(0, 10'h05, 10'h05)}, 1,
                  RETIRE_DELAY);
      settle();
      require_distinct("member made invalid", 8'hFF);
      // next hops 5 to 9 valid to invalid
      for (int unsigned n = 5; n < 10; n++)
        table_write(TABLE_NEXT_HOP, n, {15'h0, 1'b0, ~(pattern ^ hop_t'(n))}, 0, n == 9 ? 2 * RETIRE_DELAY : 0);
      settle();
      require_distinct("next hop made invalid", 8'hFF);
      // descriptor: base1, size1 and both selects with their set bits cleared
      table_write(TABLE_DESCRIPTOR, 10, {32'h0, descriptor_word(1, 10'h05, 11'h05, 1, 1)}, 1, RETIRE_DELAY);
      settle();
      require_distinct("descriptor rewrite", 8'hFF);
      table_write(TABLE_MEMBER, 3, {member_entry(0, 10'h0A, 10'h0A), member_entry(1, 10'h0A, 10'h0A)}, 1,
                  RETIRE_DELAY);
      settle();
      table_write(TABLE_DESCRIPTOR, 10, {32'h0, descriptor_word(0, 10'h05, 11'h05, 1, 1)}, 1, RETIRE_DELAY);
      settle();
      require_distinct("descriptor made invalid", 8'hFF);

      // sizes of 512 next hops and 1,024 members, the top bit alone, reach every entry of their
      // table. Only 16 next hops and 32 members are written, so the flows are drawn to land on them.
      for (int unsigned n = 64; n < 80; n++)
        table_write(TABLE_NEXT_HOP, n, next_hop_word(1, {32'h5EED_0000, 16'(n)}));
      for (int unsigned a = 50; a < 66; a++)
        table_write(TABLE_MEMBER, a, {member_entry(1, 64, 16), member_entry(1, 64, 16)});
      table_write(TABLE_MEMBER, 20, {member_entry(1, 64, 16), member_entry(1, 64, 512)});
      table_write(TABLE_DESCRIPTOR, 12, descriptor_word(1, 40, 1, 0, 1));
      table_write(TABLE_DESCRIPTOR, 13, descriptor_word(1, 100, 1024, 1, 2));
      settle();
      reachable_flows(12, 4);
      reachable_flows(13, 4);
      run_cycles(300);
      drain();
      clear_flows();
    endtask

    task run_ring_status();
      table_plan plan;
      logic [15:0] value;
      logic [15:0] target;
      logic [15:0] bad_addresses [4] = '{16'h0008, 16'h0100, 16'h8005, 16'hFFFF};
      int status;
      int id;
      power_up();

      // reset values
      for (int i = 0; i < 5; i++) check_register(i, 16'h0000, "after reset");
      check_register(REGISTER_CONTROL, 16'h0000, "CONTROL");
      check_register(REGISTER_STATUS, 16'h0000, "STATUS when idle");
      check_register(REGISTER_APPLIED, 16'h0000, "APPLIED after reset");

      // staging registers hold what was written
      for (int i = 0; i < 4; i++) write_register(i, test_rng.word32(), STATUS_DONE, status);
      target = target_word(test_rng.below(4), test_rng.below(512));
      write_register(REGISTER_TARGET, 16'hFFFF, STATUS_DONE, status);
      check_register(REGISTER_TARGET, 16'h31FF, "TARGET written with every bit");
      write_register(REGISTER_TARGET, target, STATUS_DONE, status);
      write_register(REGISTER_CONTROL, 16'hFFFC, STATUS_DONE, status);
      check_register(REGISTER_STATUS, 16'h0000, "STATUS after a CONTROL write with neither bit");
      for (int i = 0; i < 5; i++) check_register(i, staged[i], "staged value");

      // refusals
      foreach (bad_addresses[k]) begin
        id = post_frame(command_word(1), bad_addresses[k], 16'h0001);
        ring_wait(id);
        expect_status(id, STATUS_NO_REGISTER, $sformatf("write to address %04h", bad_addresses[k]));
        id = post_frame(command_word(0), bad_addresses[k], 16'h0);
        ring_wait(id);
        expect_status(id, STATUS_NO_REGISTER, $sformatf("read of address %04h", bad_addresses[k]));
      end
      write_register(REGISTER_STATUS, 16'hFFFF, STATUS_READ_ONLY, status);
      write_register(REGISTER_APPLIED, 16'h00FF, STATUS_READ_ONLY, status);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_NO_WRITE, status);
      write_register(REGISTER_CONTROL, CONTROL_START | CONTROL_ABORT, STATUS_START_ABORT, status);
      check_register(REGISTER_STATUS, 16'h0000, "STATUS after refused commands");
      check_register(REGISTER_APPLIED, 16'h0000, "APPLIED after refused commands");
      for (int i = 0; i < 5; i++) check_register(i, staged[i], "staged value after refusals");

      // frames for other nodes, answered frames and broken frames pass unchanged
      void'(post_frame(16'h0111, 16'h0000, 16'hDEAD));
      void'(post_frame(16'h0100, 16'h0001, 16'h0BAD));
      void'(post_frame(16'h70FF, 16'h0002, 16'hCAFE));
      void'(post_frame(16'h8110, 16'h0003, 16'hF00D));
      void'(post_frame(16'h8A10, 16'h0004, 16'h1234));
      void'(post_words({16'h0000, 16'h1111}, {1'b0, 1'b0}));
      void'(post_words({command_word(1)}, {1'b1}));
      void'(post_words({command_word(1), 16'h0000}, {1'b1, 1'b0}));
      void'(post_words({command_word(1), 16'h0001, 16'h7777}, {1'b1, 1'b1, 1'b0}));
      id = post_words({command_word(1), 16'h0001, 16'h6666, 16'h4444}, {1'b1, 1'b0, 1'b0, 1'b0});
      ring_wait(id);
      expect_status(id, STATUS_DONE, "frame followed by a stray word");
      if (staged[1] !== 16'h6666) fail("the frame followed by a stray word did not stage DATA1");
      for (int i = 0; i < 5; i++) check_register(i, staged[i], "staged value after foreign frames");

      // idle cycles between frames are allowed, a gap inside a frame breaks it
      // on the idle cycles, ring_in_first is high or low and ring_in_data holds a command for this node
      begin
        int apart [$];
        int broken [$];
        for (int i = 0; i < 4; i++)
          apart.push_back(post_gapped({command_word(1), 16'(i), 16'(test_rng.word32())}, {1'b1, 1'b0, 1'b0},
                                      {1 + 2 * i, 0, 0}, i % 2));
        apart.push_back(post_gapped({command_word(0), 16'(REGISTER_TARGET), 16'hFFFF}, {1'b1, 1'b0, 1'b0}, {1, 0, 0}, 1));
        foreach (apart[k]) begin
          ring_wait(apart[k]);
          expect_status(apart[k], STATUS_DONE, "frame after idle cycles");
        end
        if (frames[apart[4]].read_data !== staged[REGISTER_TARGET])
          fail($sformatf("TARGET read after idle cycles gave %04h, expected %04h", frames[apart[4]].read_data,
                         staged[REGISTER_TARGET]));
        for (int idle_first = 0; idle_first < 2; idle_first++) begin
          broken.push_back(post_gapped({command_word(1), 16'h0001, 16'h1111}, {1'b1, 1'b0, 1'b0}, {0, 1, 0},
                                       idle_first));
          broken.push_back(post_gapped({command_word(1), 16'h0002, 16'h2222}, {1'b1, 1'b0, 1'b0}, {0, 0, 1},
                                       idle_first));
          broken.push_back(post_gapped({command_word(1), 16'(REGISTER_TARGET), 16'h1ABC}, {1'b1, 1'b0, 1'b0},
                                       {0, 3, 2}, idle_first));
          broken.push_back(post_gapped({command_word(0), 16'h0003, 16'h3333}, {1'b1, 1'b0, 1'b0}, {0, 0, 1},
                                       idle_first));
          broken.push_back(post_gapped({command_word(1), 16'(REGISTER_CONTROL), CONTROL_START}, {1'b1, 1'b0, 1'b0},
                                       {0, 1, 0}, idle_first));
        end
        id = post_frame(command_word(1), 16'h0000, 16'h0F0F);
        foreach (broken[k]) ring_wait(broken[k]);
        ring_wait(id);
        expect_status(id, STATUS_DONE, "frame right after a broken one");
        for (int i = 0; i < 5; i++) check_register(i, staged[i], "staged value after frames with gaps");
        check_register(REGISTER_STATUS, 16'h0000, "STATUS after a START with a gap");
      end

      // reads of every register back to back
      begin
        int ids [$];
        for (int i = 0; i < 8; i++) ids.push_back(post_frame(command_word(0, 3'(i)), 16'(i), 16'hFFFF));
        foreach (ids[k]) begin
          ring_wait(ids[k]);
          expect_status(ids[k], STATUS_DONE, "read back to back");
        end
        if (frames[ids[5]].read_data !== 16'h0000) fail("CONTROL does not read as 0");
      end

      // START while busy and staging while busy
      plan = hot_plan();
      populate(plan);
      hot_traffic();
      withhold_seven();
      run_cycles(40);
      start_write(TABLE_NEXT_HOP, hot_next_hop, next_hop_word(1, 48'h0123_4567_89AB));
      wait_pending(8'h80);
      send_start(STATUS_BUSY, status);
      for (int i = 0; i < 4; i++) write_register(i, 16'hA5A5, STATUS_BUSY, status);
      write_register(REGISTER_TARGET, target_word(0, 7), STATUS_BUSY, status);
      for (int i = 0; i < 5; i++) check_register(i, staged[i], "staged value while busy");
      check_register(REGISTER_APPLIED, 16'h00FF, "APPLIED while busy");
      write_register(REGISTER_CONTROL, CONTROL_START | CONTROL_ABORT, STATUS_START_ABORT, status);
      write_register(REGISTER_CONTROL, 16'h0000, STATUS_DONE, status);
      read_status(value);
      if (value !== 16'h8001) fail($sformatf("STATUS %04h while slice 7 holds the write", value));
      pipeline_traffic(7, 90, 100);
      complete_write();
      settle();
      require_distinct("write that refused the staging", 8'hFF);

      // START while the core is in reset
      core_reset_fall();
      repeat (6) @(posedge ring_clk);
      read_status(value);
      if (value !== 16'h0002) fail($sformatf("STATUS %04h while the core is in reset", value));
      send_start(STATUS_CORE_RESET, status);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_NO_WRITE, status);
      core_reset_rise();
      wait_core_ready();
      repeat (6) @(posedge ring_clk);
      check_register(REGISTER_STATUS, 16'h0000, "STATUS after the core reset");
      check_register(REGISTER_APPLIED, 16'h00FF, "APPLIED after a refused START");
      drain();
    endtask

    task run_abort();
      table_plan plan;
      logic [15:0] value;
      int status;
      power_up();
      plan = hot_plan();
      populate(plan);
      hot_traffic();

      // slice 7 never granted, so the abort clears the write there alone
      withhold_seven();
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, 70, 5, 1, 0));
      wait_pending(8'h80);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_DONE, status);
      poll_idle(value);
      read_register(REGISTER_APPLIED, value);
      if (value !== 16'h007F) fail($sformatf("APPLIED %04h after aborting the write held by slice 7", value));
      finish_write(8'h7F, 400);
      settle();
      require_distinct("aborted write", 8'hFF);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_NO_WRITE, status);

      // the same write again with grants
      traffic(92, 100);
      open_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, 70, 5, 1, 0));
      send_start(STATUS_DONE, status);
      complete_write();
      settle();
      require_distinct("retried write", 8'h80);

      // ABORT against a single grant on pipeline 7, at several offsets
      for (int round = 0; round < 6; round++) begin
        int id;
        int unsigned base1 = round % 2 == 0 ? hot_member : 70;
        int unsigned size1 = round % 2 == 0 ? 1 : 5;
        traffic(92, 100);
        pipeline_traffic(7, 100, 0);
        run_cycles(40);
        start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, base1, size1, round % 2, 0));
        wait_pending(8'h80);
        id = post_frame(command_word(1), REGISTER_CONTROL, CONTROL_ABORT);
        while (frames[id].driven < 3) @(posedge clk);
        single_grant[7] = frames[id].taken_cycle + 3 + 2 * round;
        ring_wait(id);
        expect_status(id, STATUS_DONE, "ABORT racing a grant");
        poll_idle(value);
        read_register(REGISTER_APPLIED, value);
        note($sformatf("abort race %0d: grant in cycle %0d, APPLIED %04h", round, single_grant[7], value));
        if (value[6:0] !== 7'h7F || value[15:8] !== 8'h00)
          fail($sformatf("APPLIED %04h after an abort racing slice 7's grant", value));
        finish_write(value[7:0]);
        settle();
        require_distinct($sformatf("abort race %0d", round), 8'hFF);
        // bring slice 7 back in line
        if (!value[7]) begin
          traffic(92, 100);
          open_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, base1, size1, round % 2, 0));
          send_start(STATUS_DONE, status);
          complete_write(8'hFF, 1, 0);
          settle();
        end
      end

      // pipelines 0 and 3 grant nothing, so the abort clears slices 0 and 3
      withhold(8'h09);
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, hot_member, 1, 0, 1));
      wait_pending(8'h09);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_DONE, status);
      poll_idle(value);
      read_register(REGISTER_APPLIED, value);
      if (value !== 16'h00F6) fail($sformatf("APPLIED %04h after aborting the write held by slices 0 and 3", value));
      finish_write(8'hF6, 400);
      settle();
      require_distinct("write aborted on slices 0 and 3", 8'hFF);

      // an ABORT taken while the core is in reset ends the write that the engine takes again,
      // with no pipeline granting
      withhold(8'hFF);
      run_cycles(40);
      start_write(TABLE_DESCRIPTOR, hot_group, descriptor_word(1, 70, 5, 0, 1));
      wait_pending(8'hFF);
      core_reset_fall();
      run_cycles(20);
      write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_DONE, status);
      core_reset_rise();
      wait_core_ready();
      poll_idle(value);
      read_register(REGISTER_APPLIED, value);
      if (value !== 16'h0000) fail($sformatf("APPLIED %04h after an abort taken in a core reset, with no grant", value));
      finish_write(8'h00);
      settle();
      require_distinct("write aborted in a core reset", 8'hFF);

      // some slices applied the write before the core reset, and the abort taken in the reset
      // leaves them with the new word while APPLIED reads 0. The old word written again must
      // bring all eight back into step.
      begin
        logic [7:0] applied_sets [2] = '{8'h5A, 8'hA5};
        logic [31:0] old_word = descriptor_word(1, hot_member, 1, 0, 1);
        logic [31:0] new_words [2] = '{descriptor_word(1, 70, 5, 1, 0), descriptor_word(1, 60, 3, 0, 1)};
        traffic(92, 100);
        table_write(TABLE_DESCRIPTOR, hot_group, old_word, 1, RETIRE_DELAY);
        settle();
        foreach (applied_sets[k]) begin
          logic [7:0] applied = applied_sets[k];
          header_t telling [$];
          string what = $sformatf("abort in a core reset after slices %02h applied", applied);
          telling_flows(hot_group, TABLE_DESCRIPTOR, hot_group, new_words[k], 8, telling);
          withhold(~applied);
          run_cycles(40);
          start_write(TABLE_DESCRIPTOR, hot_group, new_words[k]);
          wait_pending(~applied);
          core_reset_fall();
          run_cycles(20);
          write_register(REGISTER_CONTROL, CONTROL_ABORT, STATUS_DONE, status);
          // every pipeline grants from here on, so a write that is sent again shows in the results
          traffic(92, 100);
          core_reset_rise();
          wait_core_ready();
          poll_idle(value);
          read_register(REGISTER_APPLIED, value);
          if (value !== 16'h0000) fail($sformatf("%s: APPLIED reads %04h, expected 0000", what, value));
          finish_write(applied, 400);
          settle();
          require_distinct(what, 8'hFF);
          send_flows(telling, 100);

          // the old word again on every slice
          traffic(92, 100);
          start_write(TABLE_DESCRIPTOR, hot_group, old_word);
          complete_write(8'hFF, 1, 400);
          settle();
          require_distinct($sformatf("old word written again after slices %02h kept the new one", applied), applied);
          send_flows(telling, 100);
        end
      end
      drain();
    endtask

    task run_sizes();
      table_plan plan = new(test_rng);
      int unsigned sizes [8] = '{512, 513, 700, 1023, 300, 1, 512, 256};
      int unsigned bases [8];
      power_up();
      // the whole next-hop table, each entry told apart by its low 16 bits
      traffic(0, 100);
      for (int unsigned n = 0; n < NEXT_HOPS; n++)
        fill_write(TABLE_NEXT_HOP, n, next_hop_word(n % 61 != 7, {32'h5EED_0000 | (n / 128), 16'(n)}));
      // ranges at and above the depth, and ranges that wrap past 511
      bases = '{test_rng.below(512), test_rng.below(512), test_rng.below(512), 511, 400, 511, 0, 256};
      for (int unsigned m = 0; m < 8; m++) begin
        plan.set_member(m, member_entry(1, bases[m], sizes[m]));
        plan.set_member(1020 + (m % 4), member_entry(1, bases[7 - m], sizes[7 - m]));
      end
      plan.add_group(40, 1, 0, 8, 0, 1, 0, 512, 0);
      plan.add_group(41, 1, 1020, 8, 1, 0, 0, 512, 0);
      plan.add_group(42, 1, 1022, 4, 0, 0, 0, 512, 0);
      plan.next_hops.delete();
      populate(plan);
      config_write(0, test_rng.word32());
      traffic(100, 0);
      run_cycles(1000);
      drain();
      wide_groups();
    endtask

    // every member word written, then groups 43 to 45 with size1 of 1,025, 1,536 and 2,047, so
    // each range covers the member table once and wraps into it again. DATA1 and DATA3 change
    // only every 64 words to keep the ring traffic down.
    task wide_groups();
      int unsigned sizes [3] = '{1025, 1536, 2047};
      logic [31:0] upper;
      header_t chosen [$];
      traffic(0, 100);
      for (int unsigned a = 0; a < MEMBERS / 2; a++) begin
        logic [63:0] data;
        if (a % 64 == 0) upper = test_rng.word32();
        if (current[0].member_known[2 * a]) continue;
        data = {upper[31:16], 16'(test_rng.word32()), upper[15:0], 16'(test_rng.word32())};
        data[0] = !test_rng.chance(6);
        data[32] = !test_rng.chance(6);
        fill_write(TABLE_MEMBER, a, data);
      end
      foreach (sizes[g])
        table_write(TABLE_DESCRIPTOR, 43 + g,
                    descriptor_word(1, test_rng.below(MEMBERS), sizes[g], g, 2 - g) | (test_rng.word32() & 32'hFC00_0000));
      settle();

      // one flow for each member of each group, dealt round the pipelines and sent in order
      foreach (sizes[g]) begin
        bit reached [MEMBERS];
        int found = 0;
        int tries = 0;
        foreach (reached[m]) reached[m] = 0;
        while (found < MEMBERS && tries < 40000) begin
          header_t header = random_header(test_rng, 43 + g, 15);
          hop_t hop;
          tries++;
          if (!current[0].lookup(header, hop)) fail("a wide group reaches an entry that was never written");
          if (reached[current[0].last_member]) continue;
          reached[current[0].last_member] = 1;
          chosen.push_back(header);
          found++;
        end
        note($sformatf("group %0d (size1 %0d): %0d flows from %0d drawn reach every member", 43 + g, sizes[g], found,
                       tries));
        if (found < MEMBERS)
          fail($sformatf("group %0d (size1 %0d): flows reach %0d of %0d members", 43 + g, sizes[g], found, MEMBERS));
      end
      clear_flows();
      foreach (chosen[k]) flows[k % PIPELINES].push_back(chosen[k]);
      flows_in_order = 1;
      traffic(100, 0);
      run_cycles((chosen.size() + PIPELINES - 1) / PIPELINES + 10);
      drain();
      clear_flows();
    endtask
  endclass

  // main

  bench_runs runs;

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  // every variable that a process reads is set here before the processes start, because a
  // gate-level run fills the bench's variables with random values before time 0.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    ring_period_ns = 10.007;
    name_hash = seed;
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + test_name[i];
    ring_phase_ns = 0.113 + 0.731 * (name_hash % 13);

    // inputs
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = '0;
    for (int p = 0; p < PIPELINES; p++) begin
      hdr_valid[p] = 0;
      hdr_data[p] = '0;
      slot_grant[p] = 0;
    end

    // checker state
    cycle = 0;
    ring_cycle = 0;
    failures = 0;
    rst_edges = 0;
    core_judging = 0;
    ready_at_fall = 0;
    core_reset_lasted = 1;
    core_ready_last = 0;
    entropy_percent = 15;
    traffic_scramble = 0;
    flows_in_order = 0;
    scramble_mask = RESET_MASK;
    write_open = 0;
    write_is_config = 0;
    write_start = 0;
    write_finish = NEVER;
    write_retire = NEVER;
    write_applied = 8'hFF;
    window_open = 0;
    window_results = 0;
    latency_start = -1;
    latency_seen = -1;
    ring_edges = 0;
    ring_judging = 0;
    ring_ready_at_fall = 0;
    ring_reset_lasted = 1;
    ring_reset_window = 0;
    next_frame = 0;
    start_frame = -1;
    frame_length = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      current[p] = new();
      updated[p] = null;
      headers_accepted[p] = 0;
      results_checked[p] = 0;
      valid_percent[p] = 0;
      grant_percent[p] = 0;
      grant_with_header_percent[p] = 0;
      single_grant[p] = -1;
      flow_cursor[p] = 0;
    end
    for (int i = 0; i < 5; i++) staged[i] = '0;
    traffic_rng = new(64'(seed) * 1000 + 17);
    test_rng = new(64'(seed) * 1000 + 29 + name_hash);
    runs = new();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      core_loop();
      ring_loop();
      watchdog();
    join_none

    if (!crc_self_test()) fail("model: CRC-32/MPEG-2 check value of 123456789 is not 0376E6E7");
    note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, period_ns,
                   ring_period_ns, ring_phase_ns));

    case (test_name)
      "workload": runs.run_workload();
      "writes": runs.run_writes();
      "core_reset": runs.run_core_reset();
      "ring_reset": runs.run_ring_reset();
      "entropy": runs.run_entropy();
      "configuration": runs.run_configuration();
      "engines": runs.run_engines();
      "undefined": runs.run_undefined();
      "rewrite": runs.run_rewrite();
      "ring_status": runs.run_ring_status();
      "abort": runs.run_abort();
      "sizes": runs.run_sizes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (LATENCY + RETIRE_DELAY + 2) @(posedge clk);
    if (write_open) fail("a write was still open at the end");
    if (tx_queue.size() > 0 || ring_expect.num() > 0) fail("ring words still outstanding at the end");
    begin
      int lookups;
      lookups = 0;
      for (int p = 0; p < PIPELINES; p++) begin
        lookups += results_checked[p];
        if (pending[p].size() > 0) fail($sformatf("pipeline %0d: %0d lookups never returned", p, pending[p].size()));
      end
      note($sformatf("%0d lookups checked in %0d core cycles", lookups, cycle));
      $display("FIGURE cycles %0d", cycle);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
