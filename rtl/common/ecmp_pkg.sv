package ecmp_pkg;

  // the slice and the top each read only part of these
  // verilator lint_off UNUSEDPARAM

  // header bus
  localparam int HeaderWidth = 592;
  localparam int GroupLsb = 0;
  localparam int GroupWidth = 9;
  localparam int CountLsb = 9;
  localparam int CountWidth = 4;
  localparam int EntryLsb = 13;
  localparam int EntryWidth = 32;
  localparam int Entries = 8;
  localparam int TypeLsb = 269;
  localparam int PortsValidBit = 271;
  localparam int SourceLsb = 272;
  localparam int DestinationLsb = 400;
  localparam int AddressWidth = 128;
  localparam int ProtocolLsb = 528;
  localparam int SourcePortLsb = 536;
  localparam int DestinationPortLsb = 552;
  localparam int FlowLabelLsb = 568;
  localparam int IngressLsb = 588;

  localparam logic [19:0] EntropyIndicator = 20'd7;

  localparam logic [1:0] InnerNone = 2'd0;
  localparam logic [1:0] InnerIpv4 = 2'd1;
  localparam logic [1:0] InnerIpv6 = 2'd2;

  // key and hashes
  localparam int KeyWidth = 320;
  localparam int MaxHashes = 3;
  localparam int HashWidth = 32;
  localparam logic [31:0] Polynomial [MaxHashes] = '{32'h04C11DB7, 32'h1EDC6F41, 32'h741B8CD7};
  localparam logic [31:0] SeedReset = 32'hFFFF_FFFF;
  localparam int MaskWidth = 12;
  localparam logic [MaskWidth-1:0] MaskReset = 12'h7F1;

  // result
  localparam int HopWidth = 48;

  // table writes
  localparam int TableCodeWidth = 2;
  localparam int WriteAddressWidth = 9;
  localparam int WriteDataWidth = 64;
  localparam logic [1:0] TableDescriptor = 2'd0;
  localparam logic [1:0] TableMember = 2'd1;
  localparam logic [1:0] TableNextHop = 2'd2;
  localparam logic [1:0] TableConfig = 2'd3;

  // latency from the top's ports, and inside one slice
  localparam int SubsystemLatency = 12;
  localparam int SliceLatency = 10;

  localparam int Pipelines = 8;
  localparam int SliceScanChains = 4;
  localparam int ScanChains = 42;

  // label stack entry
  localparam int LabelWidth = 20;
  localparam int TcLsb = 20;
  localparam int TcWidth = 3;
  localparam int StackBit = 23;
  localparam int TtlLsb = 24;
  localparam int TtlWidth = 8;
  localparam int TypeWidth = 2;
  localparam int ProtocolWidth = 8;
  localparam int PortWidth = 16;
  localparam int FlowLabelWidth = 20;
  localparam int IngressWidth = 4;
  localparam int Ipv4Width = 32;

  // field mask bits
  localparam int MaskLabel = 0;
  localparam int MaskTc = 1;
  localparam int MaskStack = 2;
  localparam int MaskTtl = 3;
  localparam int MaskType = 4;
  localparam int MaskSource = 5;
  localparam int MaskDestination = 6;
  localparam int MaskProtocol = 7;
  localparam int MaskSourcePort = 8;
  localparam int MaskDestinationPort = 9;
  localparam int MaskFlowLabel = 10;
  localparam int MaskIngress = 11;

  // table words
  localparam int RowWidth = 8;
  localparam int MemberIndexWidth = 10;
  localparam int NextHopIndexWidth = 9;
  localparam int ScaleWidth = 16;
  localparam int DescriptorWordWidth = 32;
  localparam int MemberWordWidth = 64;
  localparam int NextHopWordWidth = 64;

  typedef struct packed {
    logic [5:0] reserved;
    logic [1:0] select2;
    logic [1:0] select1;
    logic [10:0] size1;
    logic [9:0] base1;
    logic valid;
  } descriptor_t;

  typedef struct packed {
    logic [11:0] reserved;
    logic [9:0] size2;
    logic [8:0] base2;
    logic valid;
  } member_t;

  typedef struct packed {
    logic [14:0] reserved;
    logic valid;
    logic [HopWidth-1:0] hop;
  } next_hop_t;

  // configuration registers
  localparam int ConfigSeed = 0;
  localparam int ConfigMask = 3;
  localparam int ConfigMissHop = 4;
  localparam logic [HopWidth-1:0] MissHopReset = '0;

  // pipeline stages, numbered from the top's header station
  localparam int SliceFirstStage = 2;
  localparam int DescriptorStage = 2;
  localparam int MemberStage = 5;
  localparam int NextHopStage = 8;

  // verilator lint_on UNUSEDPARAM

endpackage
