package ecmp_stimulus_pkg;
  import ecmp_model_pkg::*;

  // splitmix64, so that every simulator draws the same stimulus for a seed
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h5DEECE66D1234567;
    endfunction

    function longint unsigned next();
      longint unsigned value;
      state += 64'h9E3779B97F4A7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      return value ^ (value >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int unsigned span(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      return next() >> 32;
    endfunction

    function logic [63:0] word64();
      return next();
    endfunction

    function header_t bits592();
      header_t value;
      for (int i = 0; i < 592; i += 64) begin
        logic [63:0] chunk = next();
        for (int b = 0; b < 64 && i + b < 592; b++) value[i + b] = chunk[b];
      end
      return value;
    endfunction
  endclass

  // header field setters
  function automatic header_t set_group(header_t header, int unsigned group);
    header[8:0] = group[8:0];
    return header;
  endfunction

  function automatic header_t set_count(header_t header, int unsigned count);
    header[12:9] = count[3:0];
    return header;
  endfunction

  function automatic header_t set_entry(header_t header, int unsigned index, logic [31:0] entry);
    header[13 + 32 * index +: 32] = entry;
    return header;
  endfunction

  function automatic header_t set_label(header_t header, int unsigned index, logic [19:0] label);
    header[13 + 32 * index +: 20] = label;
    return header;
  endfunction

  function automatic header_t set_inner(header_t header, logic [1:0] kind, bit ports);
    header[270:269] = kind;
    header[271] = ports;
    return header;
  endfunction

  // a label that is not the indicator
  function automatic logic [19:0] plain_label(random_stream rng);
    logic [19:0] label = rng.word32();
    if (label == INDICATOR) label = 20'h12345;
    return label;
  endfunction

  // random flow of a group: any stack depth, any inner type, sometimes an entropy label
  function automatic header_t random_header(random_stream rng, int unsigned group, int unsigned entropy_percent);
    header_t header = rng.bits592();
    int unsigned count;
    header = set_group(header, group);
    count = rng.chance(10) ? rng.span(9, 15) : rng.span(0, 8);
    header = set_count(header, count);
    for (int unsigned i = 0; i < 8; i++) header = set_label(header, i, plain_label(rng));
    if (label_count(header) >= 2 && rng.chance(entropy_percent))
      header = set_label(header, rng.below(label_count(header) - 1), INDICATOR);
    case (rng.below(8))
      0: header = set_inner(header, 2'd0, rng.below(2));
      1: header = set_inner(header, 2'd3, rng.below(2));
      2, 3, 4: header = set_inner(header, 2'd1, rng.below(4) != 0);
      default: header = set_inner(header, 2'd2, rng.below(4) != 0);
    endcase
    return header;
  endfunction

  // fills every bit that the lookup may not depend on with noise
  function automatic header_t scramble(random_stream rng, header_t header, logic [11:0] mask);
    header_t noise = rng.bits592();
    header_t keep = '0;
    logic [19:0] label;
    int unsigned count = label_count(header);
    logic [1:0] kind = inner_type(header);
    bit ipv4 = kind == 2'd1;
    bit ipv6 = kind == 2'd2;
    bit ip = ipv4 || ipv6;

    keep[8:0] = '1;
    if (entropy_label(header, label)) begin
      // labels down to the entropy label itself
      for (int unsigned i = 0; i < count; i++) begin
        keep[13 + 32 * i +: 20] = '1;
        if (i > 0 && label_entry(header, i - 1)[19:0] == INDICATOR) break;
      end
    end else begin
      for (int unsigned i = 0; i < count; i++) begin
        keep[13 + 32 * i +: 20] = '1;
        if (mask[1]) keep[13 + 32 * i + 20 +: 3] = '1;
        if (mask[2]) keep[13 + 32 * i + 23] = 1'b1;
        if (mask[3]) keep[13 + 32 * i + 24 +: 8] = '1;
      end
      keep[270:269] = '1;
      if (ip) keep[271] = 1'b1;
      if (mask[5] && ipv4) keep[303:272] = '1;
      if (mask[5] && ipv6) keep[399:272] = '1;
      if (mask[6] && ipv4) keep[431:400] = '1;
      if (mask[6] && ipv6) keep[527:400] = '1;
      if (mask[7] && ip) keep[535:528] = '1;
      if (mask[8] && ip && header[271]) keep[551:536] = '1;
      if (mask[9] && ip && header[271]) keep[567:552] = '1;
      if (mask[10] && ipv6) keep[587:568] = '1;
      if (mask[11]) keep[591:588] = '1;
    end
    header = (header & keep) | (noise & ~keep);

    // counts 9 to 15 are taken as 8, and type 3 as none
    if (count == 8) header = set_count(header, rng.span(8, 15));
    else header = set_count(header, count);
    if (keep[270] && (kind == 2'd0 || kind == 2'd3)) header[270:269] = rng.chance(50) ? 2'd0 : 2'd3;
    return header;
  endfunction

  typedef struct {
    int unsigned table_code;
    int unsigned address;
    logic [63:0] data;
  } table_entry_t;

  // builds the entries that a set of groups can reach, written in the order next hops, members, descriptors
  class table_plan;
    random_stream rng;
    table_entry_t next_hops [$];
    table_entry_t descriptors [$];
    logic [31:0] member [MEMBERS];
    bit member_used [MEMBERS];
    int unsigned groups [$];
    int unsigned hop_serial;

    function new(random_stream stream);
      rng = stream;
      foreach (member_used[i]) member_used[i] = 0;
      hop_serial = 0;
    endfunction

    function hop_t fresh_hop();
      hop_t hop = {rng.word32(), rng.word32()};
      hop_serial++;
      hop[11:0] = hop_serial[11:0];
      return hop;
    endfunction

    function void add_next_hops(int unsigned base, int unsigned count, int unsigned invalid_percent);
      for (int unsigned k = 0; k < count; k++) begin
        table_entry_t entry;
        entry.table_code = TABLE_NEXT_HOP;
        entry.address = (base + k) % NEXT_HOPS;
        entry.data = next_hop_word(!rng.chance(invalid_percent), fresh_hop());
        entry.data[63:49] = rng.word32();
        next_hops.push_back(entry);
      end
    endfunction

    function logic [31:0] random_member(int unsigned pool_base, int unsigned pool_size,
                                        int unsigned invalid_percent);
      int unsigned offset = rng.below(pool_size);
      int unsigned size = rng.span(1, pool_size - offset);
      logic [31:0] entry;
      if (rng.chance(invalid_percent / 2 + 1)) size = 0;
      entry = member_entry(!rng.chance(invalid_percent), (pool_base + offset) % NEXT_HOPS, size);
      entry[31:20] = rng.word32();
      return entry;
    endfunction

    function void set_member(int unsigned index, logic [31:0] entry);
      index = index % MEMBERS;
      member[index] = entry;
      member_used[index] = 1;
    endfunction

    // members base1 .. base1 + size1 - 1 draw their ranges from the pool of next hops
    function void add_group(int unsigned group, bit valid, int unsigned base1, int unsigned size1,
                            int unsigned select1, int unsigned select2,
                            int unsigned pool_base, int unsigned pool_size, int unsigned invalid_percent);
      table_entry_t entry;
      for (int unsigned m = 0; m < size1; m++)
        if (!member_used[(base1 + m) % MEMBERS])
          set_member(base1 + m, random_member(pool_base, pool_size, invalid_percent));
      entry.table_code = TABLE_DESCRIPTOR;
      entry.address = group;
      entry.data = descriptor_word(valid, base1, size1, select1, select2);
      entry.data[31:26] = rng.word32();
      entry.data[63:32] = rng.word32();
      descriptors.push_back(entry);
      groups.push_back(group);
    endfunction

    // member words in use, the unused half of each filled with an invalid member
    function void member_words(ref table_entry_t words [$]);
      words.delete();
      for (int unsigned a = 0; a < MEMBERS / 2; a++) begin
        table_entry_t entry;
        if (!member_used[2 * a] && !member_used[2 * a + 1]) continue;
        if (!member_used[2 * a]) set_member(2 * a, {rng.word32()} & 32'hFFFF_FFFE);
        if (!member_used[2 * a + 1]) set_member(2 * a + 1, {rng.word32()} & 32'hFFFF_FFFE);
        entry.table_code = TABLE_MEMBER;
        entry.address = a;
        entry.data = {member[2 * a + 1], member[2 * a]};
        words.push_back(entry);
      end
    endfunction
  endclass

endpackage
