module ecmp_crc
  import ecmp_pkg::*;
#(
  parameter logic [HashWidth-1:0] POLYNOMIAL = 32'h04C11DB7
) (
  input  logic [KeyWidth-1:0] key,
  input  logic [HashWidth-1:0] seed,
  output logic [HashWidth-1:0] hash
);

  localparam int Inputs = HashWidth + KeyWidth;

  // the crc runs here on masks of {seed, key} in place of values, so each
  // result bit names the inputs whose parity it is. the plain loop on values
  // was built as a 320-step chain that missed the clock by 3 ns, and the
  // parities map to balanced xor trees
  function automatic logic [HashWidth-1:0][Inputs-1:0] columns(input logic [HashWidth-1:0] polynomial);
    logic [HashWidth-1:0][Inputs-1:0] crc;
    logic [Inputs-1:0] feedback;
    for (int j = 0; j < HashWidth; j++) begin
      crc[j] = '0;
      crc[j][KeyWidth + j] = 1'b1;
    end
    // msb first, no reflection and no final inversion
    for (int i = KeyWidth - 1; i >= 0; i--) begin
      feedback = crc[HashWidth-1];
      feedback[i] = ~feedback[i];
      for (int j = HashWidth - 1; j > 0; j--) begin
        crc[j] = polynomial[j] ? crc[j-1] ^ feedback : crc[j-1];
      end
      crc[0] = polynomial[0] ? feedback : '0;
    end
    return crc;
  endfunction

  localparam logic [HashWidth-1:0][Inputs-1:0] Columns = columns(POLYNOMIAL);

  for (genvar j = 0; j < HashWidth; j++) begin : g_bit
    assign hash[j] = ^({seed, key} & Columns[j]);
  end

endmodule
