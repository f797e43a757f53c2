// =============================================================================
// secded32_enc.sv : (32,26) extended Hamming encoder
// =============================================================================

module secded32_enc (
  input  logic [25:0] data,
  output logic [31:0] code
);

  logic [31:0] spread;
  logic [4:0]  check;
  logic [31:1] body;

  // ---------------------------------------------------------------------------
  // Data placement
  // ---------------------------------------------------------------------------
  // Bit 0 holds the overall parity, bits 1, 2, 4, 8 and 16 the Hamming
  // checks, and the 26 data bits fill the remaining positions in order.
  function automatic logic [31:0] place_data(input logic [25:0] value);
    logic [31:0] word;
    int          index;
    word  = '0;
    index = 0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = value[index];
        index++;
      end
    end
    return word;
  endfunction

  assign spread = place_data(data);

  // ---------------------------------------------------------------------------
  // Hamming checks
  // ---------------------------------------------------------------------------
  always_comb begin
    check = '0;
    for (int level = 0; level < 5; level++) begin
      for (int position = 3; position < 32; position++) begin
        if (position[level]) begin
          check[level] = check[level] ^ spread[position];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code word
  // ---------------------------------------------------------------------------
  function automatic logic [31:1] place_checks(input logic [31:1] word, input logic [4:0] bits);
    logic [31:1] value;
    value = word;
    for (int level = 0; level < 5; level++) begin
      value[1 << level] = bits[level];
    end
    return value;
  endfunction

  assign body = place_checks(spread[31:1], check);
  assign code = {body, ^body};

endmodule
