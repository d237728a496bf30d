package ecmp_model_pkg;

  localparam int HASHES = 3;
  localparam int PIPELINES = 8;
  localparam int DESCRIPTORS = 512;
  localparam int MEMBERS = 1024;
  localparam int NEXT_HOPS = 512;
  localparam int LATENCY = 12;

  localparam int TABLE_DESCRIPTOR = 0;
  localparam int TABLE_MEMBER = 1;
  localparam int TABLE_NEXT_HOP = 2;
  localparam int TABLE_CONFIG = 3;

  localparam logic [31:0] POLYNOMIAL [3] = '{32'h04C11DB7, 32'h1EDC6F41, 32'h741B8CD7};
  localparam logic [31:0] RESET_SEED = 32'hFFFFFFFF;
  localparam logic [11:0] RESET_MASK = 12'h7F1;
  localparam logic [19:0] INDICATOR = 20'd7;

  typedef logic [591:0] header_t;
  typedef logic [319:0] key_t;
  typedef logic [47:0] hop_t;

  // header fields
  function automatic int unsigned header_group(header_t header);
    return int'(header[8:0]);
  endfunction

  function automatic int unsigned label_count(header_t header);
    int unsigned count = int'(header[12:9]);
    return count > 8 ? 8 : count;
  endfunction

  function automatic logic [31:0] label_entry(header_t header, int unsigned index);
    return header[13 + 32 * index +: 32];
  endfunction

  function automatic logic [1:0] inner_type(header_t header);
    return header[270:269];
  endfunction

  // entropy label search, returns 1 and the label when one is found
  function automatic bit entropy_label(header_t header, output logic [19:0] label);
    int unsigned count = label_count(header);
    label = '0;
    for (int unsigned i = 0; i + 1 < count; i++) begin
      if (label_entry(header, i)[19:0] == INDICATOR) begin
        label = label_entry(header, i + 1)[19:0];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic key_t make_key(header_t header, logic [11:0] mask);
    key_t key = '0;
    logic [19:0] label;
    logic [1:0] kind = inner_type(header);
    bit ipv4 = kind == 2'd1;
    bit ipv6 = kind == 2'd2;
    bit ip = ipv4 || ipv6;
    bit ports = ip && header[271];
    int unsigned count = label_count(header);
    logic [127:0] source = '0;
    logic [127:0] destination = '0;
    logic [7:0] protocol = '0;
    logic [15:0] source_port = '0;
    logic [15:0] destination_port = '0;
    logic [19:0] flow_label = '0;
    logic [3:0] ingress = '0;
    logic [1:0] type_field = '0;

    if (entropy_label(header, label)) begin
      key[19:0] = label;
      return key;
    end

    if (mask[5] && ipv4) source[31:0] = header[303:272];
    if (mask[5] && ipv6) source = header[399:272];
    if (mask[6] && ipv4) destination[31:0] = header[431:400];
    if (mask[6] && ipv6) destination = header[527:400];
    if (mask[7] && ip) protocol = header[535:528];
    if (mask[8] && ports) source_port = header[551:536];
    if (mask[9] && ports) destination_port = header[567:552];
    if (mask[10] && ipv6) flow_label = header[587:568];
    if (mask[11]) ingress = header[591:588];
    // type 3 is taken as none
    if (mask[4] && kind != 2'd3) type_field = kind;

    for (int unsigned i = 0; i < 8; i++) begin
      logic [31:0] entry = '0;
      logic [31:0] stack_entry = label_entry(header, i);
      if (i < count) begin
        if (mask[0]) entry[19:0] = stack_entry[19:0];
        if (mask[1]) entry[22:20] = stack_entry[22:20];
        if (mask[2]) entry[23] = stack_entry[23];
        if (mask[3]) entry[31:24] = stack_entry[31:24];
      end
      if (i < 4) key[32 * i +: 32] = entry ^ source[32 * i +: 32];
      else key[32 * i +: 32] = entry ^ destination[32 * (i - 4) +: 32];
    end
    key[271:256] = source_port;
    key[287:272] = destination_port;
    key[295:288] = protocol ^ {6'b0, type_field};
    key[315:296] = flow_label;
    key[319:316] = ingress;
    return key;
  endfunction

  // msb first over the low bits bits of key, no reflection, no final inversion
  function automatic logic [31:0] crc32(logic [31:0] seed, logic [31:0] polynomial, key_t key,
                                        int bits = 320);
    logic [31:0] crc = seed;
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback = crc[31] ^ key[i];
      crc = crc << 1;
      if (feedback) crc = crc ^ polynomial;
    end
    return crc;
  endfunction

  // known answer of crc-32/mpeg-2 over "123456789"
  function automatic bit crc_self_test();
    key_t message = '0;
    message[71:0] = "123456789";
    return crc32(32'hFFFFFFFF, POLYNOMIAL[0], message, 72) == 32'h0376E6E7;
  endfunction

  function automatic int unsigned engine_of(logic [1:0] select);
    return select >= HASHES ? 0 : int'(select);
  endfunction

  class slice_model;
    logic [31:0] descriptor [DESCRIPTORS];
    bit descriptor_known [DESCRIPTORS];
    logic [31:0] member [MEMBERS];
    bit member_known [MEMBERS];
    logic [63:0] next_hop [NEXT_HOPS];
    bit next_hop_known [NEXT_HOPS];
    logic [31:0] seed [3];
    logic [11:0] mask;
    hop_t miss;

    // filled by lookup for the caller
    int unsigned last_member;
    int unsigned last_next_hop;
    bit last_hit;

    function new();
      foreach (descriptor_known[i]) descriptor_known[i] = 0;
      foreach (member_known[i]) member_known[i] = 0;
      foreach (next_hop_known[i]) next_hop_known[i] = 0;
      foreach (descriptor[i]) descriptor[i] = '0;
      foreach (member[i]) member[i] = '0;
      foreach (next_hop[i]) next_hop[i] = '0;
      reset_config();
    endfunction

    function void reset_config();
      foreach (seed[i]) seed[i] = RESET_SEED;
      mask = RESET_MASK;
      miss = '0;
    endfunction

    function slice_model copy();
      slice_model twin = new();
      twin.descriptor = descriptor;
      twin.descriptor_known = descriptor_known;
      twin.member = member;
      twin.member_known = member_known;
      twin.next_hop = next_hop;
      twin.next_hop_known = next_hop_known;
      twin.seed = seed;
      twin.mask = mask;
      twin.miss = miss;
      return twin;
    endfunction

    function void write(int unsigned table_code, int unsigned address, logic [63:0] data);
      address = address % 512;
      case (table_code)
        TABLE_DESCRIPTOR: begin
          descriptor[address] = data[31:0];
          descriptor_known[address] = 1;
        end
        TABLE_MEMBER: begin
          member[2 * address] = data[31:0];
          member[2 * address + 1] = data[63:32];
          member_known[2 * address] = 1;
          member_known[2 * address + 1] = 1;
        end
        TABLE_NEXT_HOP: begin
          next_hop[address] = data;
          next_hop_known[address] = 1;
        end
        default: begin
          if (address < HASHES) seed[address] = data[31:0];
          else if (address == 3) mask = data[11:0];
          else if (address == 4) miss = data[47:0];
        end
      endcase
    endfunction

    function void hashes(header_t header, output logic [31:0] hash [3]);
      key_t key = make_key(header, mask);
      foreach (hash[e]) hash[e] = e < HASHES ? crc32(seed[e], POLYNOMIAL[e], key) : '0;
    endfunction

    // returns 0 when the lookup reaches an entry that was never written
    function bit lookup(header_t header, output hop_t hop);
      int unsigned group = header_group(header);
      logic [31:0] entry;
      logic [31:0] hash [3];
      logic [31:0] first;
      logic [31:0] second;
      longint unsigned size1, size2, base1, base2, scaled;
      int unsigned index;
      logic [63:0] word;

      hop = miss;
      last_hit = 0;
      last_member = 0;
      last_next_hop = 0;
      if (!descriptor_known[group]) return 0;
      entry = descriptor[group];
      hashes(header, hash);
      first = hash[engine_of(entry[23:22])];
      second = hash[engine_of(entry[25:24])];

      base1 = entry[10:1];
      size1 = entry[21:11];
      scaled = (longint'(first[31:16]) * size1) >> 16;
      index = int'((base1 + scaled) % MEMBERS);
      last_member = index;
      if (!entry[0] || size1 == 0) return 1;

      if (!member_known[index]) return 0;
      entry = member[index];
      base2 = entry[9:1];
      size2 = entry[19:10];
      scaled = (longint'(second[15:0]) * size2) >> 16;
      index = int'((base2 + scaled) % NEXT_HOPS);
      last_next_hop = index;
      if (!entry[0] || size2 == 0) return 1;

      if (!next_hop_known[index]) return 0;
      word = next_hop[index];
      if (!word[48]) return 1;
      hop = word[47:0];
      last_hit = 1;
      return 1;
    endfunction
  endclass

  // table entry encoders
  function automatic logic [31:0] descriptor_word(bit valid, int unsigned base1, int unsigned size1,
                                                  int unsigned select1, int unsigned select2);
    logic [31:0] word = '0;
    word[0] = valid;
    word[10:1] = base1[9:0];
    word[21:11] = size1[10:0];
    word[23:22] = select1[1:0];
    word[25:24] = select2[1:0];
    return word;
  endfunction

  function automatic logic [31:0] member_entry(bit valid, int unsigned base2, int unsigned size2);
    logic [31:0] word = '0;
    word[0] = valid;
    word[9:1] = base2[8:0];
    word[19:10] = size2[9:0];
    return word;
  endfunction

  function automatic logic [63:0] next_hop_word(bit valid, hop_t hop);
    logic [63:0] word = '0;
    word[47:0] = hop;
    word[48] = valid;
    return word;
  endfunction

endpackage
