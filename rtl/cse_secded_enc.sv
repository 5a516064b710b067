// SEC-DED encoder for one 32-bit state word
module cse_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Check bit j covers the data bits whose six-bit column has bit j set. The columns
  // are the 15 two-bit values and 17 of the three-bit values, so that no check bit
  // covers more than 14 data bits and each parity tree stays four levels deep.
  localparam logic [191:0] COVER = {
    32'hda69_6910,
    32'hb554_d488,
    32'h6cb2_3244,
    32'he38e_0e22,
    32'h1f81_81e1,
    32'h007f_801f
  };

  // A data bit with a three-bit column is counted four times across data and check
  // bits, so only the two-bit columns (data 14:0) reach the overall parity.
  localparam logic [31:0] PARITY_COVER = 32'h0000_7fff;

  logic [5:0] check;
  logic       parity;

  for (genvar j = 0; j < 6; j++) begin : g_check
    assign check[j] = ^(data & COVER[32 * j +: 32]);
  end

  assign parity = ^(data & PARITY_COVER);

  assign codeword = {parity, check, data};

endmodule
