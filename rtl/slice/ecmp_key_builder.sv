module ecmp_key_builder
  import ecmp_pkg::*;
(
  input  logic [HeaderWidth-1:0] header,
  input  logic [MaskWidth-1:0] field_mask,
  input  logic entropy_found,
  input  logic [LabelWidth-1:0] entropy_label,
  output logic [KeyWidth-1:0] key
);

  logic [CountWidth-1:0] count;
  logic [TypeWidth-1:0] inner_type;
  logic ipv4;
  logic ipv6;
  logic inner_ip;
  logic ports_valid;

  assign count = header[CountLsb +: CountWidth];
  assign inner_type = header[TypeLsb +: TypeWidth];
  assign ipv4 = inner_type == InnerIpv4;
  assign ipv6 = inner_type == InnerIpv6;
  assign inner_ip = ipv4 | ipv6;
  assign ports_valid = header[PortsValidBit];

  // qualified label entries
  logic [EntryWidth-1:0] entry_mask;
  logic [Entries-1:0][EntryWidth-1:0] entry;

  always_comb begin
    entry_mask = '0;
    entry_mask[0 +: LabelWidth] = {LabelWidth{field_mask[MaskLabel]}};
    entry_mask[TcLsb +: TcWidth] = {TcWidth{field_mask[MaskTc]}};
    entry_mask[StackBit] = field_mask[MaskStack];
    entry_mask[TtlLsb +: TtlWidth] = {TtlWidth{field_mask[MaskTtl]}};
  end

  always_comb begin
    for (int i = 0; i < Entries; i++) begin
      if (count > CountWidth'(i)) begin
        entry[i] = header[EntryLsb + EntryWidth * i +: EntryWidth] & entry_mask;
      end else begin
        entry[i] = '0;
      end
    end
  end

  // qualified packet fields
  logic [AddressWidth-1:0] address_mask;
  logic [AddressWidth-1:0] source;
  logic [AddressWidth-1:0] destination;
  logic [ProtocolWidth-1:0] protocol;
  logic [PortWidth-1:0] source_port;
  logic [PortWidth-1:0] destination_port;
  logic [FlowLabelWidth-1:0] flow_label;
  logic [IngressWidth-1:0] ingress;
  logic [TypeWidth-1:0] type_field;

  assign address_mask = {{(AddressWidth - Ipv4Width){ipv6}}, {Ipv4Width{inner_ip}}};
  assign source = header[SourceLsb +: AddressWidth] & address_mask & {AddressWidth{field_mask[MaskSource]}};
  assign destination = header[DestinationLsb +: AddressWidth] & address_mask & {AddressWidth{field_mask[MaskDestination]}};
  assign protocol = header[ProtocolLsb +: ProtocolWidth] & {ProtocolWidth{inner_ip & field_mask[MaskProtocol]}};
  assign source_port = header[SourcePortLsb +: PortWidth] & {PortWidth{inner_ip & ports_valid & field_mask[MaskSourcePort]}};
  assign destination_port = header[DestinationPortLsb +: PortWidth] & {PortWidth{inner_ip & ports_valid & field_mask[MaskDestinationPort]}};
  assign flow_label = header[FlowLabelLsb +: FlowLabelWidth] & {FlowLabelWidth{ipv6 & field_mask[MaskFlowLabel]}};
  assign ingress = header[IngressLsb +: IngressWidth] & {IngressWidth{field_mask[MaskIngress]}};

  // type 3 is taken as none, so it folds in as 0
  assign type_field = inner_type & {TypeWidth{inner_ip & field_mask[MaskType]}};

  // fold
  localparam int Half = Entries / 2;

  logic [KeyWidth-1:0] folded;

  always_comb begin
    for (int i = 0; i < Half; i++) begin
      folded[EntryWidth * i +: EntryWidth] = entry[i] ^ source[EntryWidth * i +: EntryWidth];
      folded[EntryWidth * (i + Half) +: EntryWidth] = entry[i+Half] ^ destination[EntryWidth * i +: EntryWidth];
    end
    folded[271:256] = source_port;
    folded[287:272] = destination_port;
    folded[295:288] = protocol ^ {6'b0, type_field};
    folded[315:296] = flow_label;
    folded[319:316] = ingress;
  end

  // an entropy label replaces the whole key
  assign key = entropy_found ? {{(KeyWidth - LabelWidth){1'b0}}, entropy_label} : folded;

endmodule
