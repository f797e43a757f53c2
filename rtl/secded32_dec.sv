// =============================================================================
// secded32_dec.sv : (32,26) extended Hamming decoder
// =============================================================================

module secded32_dec (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [4:0]  syndrome;
  logic        parity;
  logic [31:0] fixed;

  // ---------------------------------------------------------------------------
  // Syndrome and overall parity
  // ---------------------------------------------------------------------------
  always_comb begin
    syndrome = '0;
    for (int level = 0; level < 5; level++) begin
      for (int position = 1; position < 32; position++) begin
        if (position[level]) begin
          syndrome[level] = syndrome[level] ^ code[position];
        end
      end
    end
  end

  assign parity = ^code;

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  // An odd overall parity marks a single error at the syndrome position
  // (position 0 when the parity bit itself flipped). An even parity with a
  // nonzero syndrome is a double error and is left as read.
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      fixed[position] = code[position] ^ (parity & (syndrome == 5'(position)));
    end
  end

  assign corrected     = parity;
  assign uncorrectable = ~parity & (syndrome != '0);

  // ---------------------------------------------------------------------------
  // Data extraction
  // ---------------------------------------------------------------------------
  function automatic logic [25:0] pick_data(input logic [31:0] word);
    logic [25:0] value;
    int          index;
    value = '0;
    index = 0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        value[index] = word[position];
        index++;
      end
    end
    return value;
  endfunction

  assign data = pick_data(fixed);

endmodule
