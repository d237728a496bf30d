package ecmp_pkg;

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

endpackage
