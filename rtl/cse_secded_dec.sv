// SEC-DED decoder: corrects one flipped bit, flags two
module cse_secded_dec (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same columns as cse_secded_enc
  localparam logic [191:0] COVER = {
    32'hda69_6910,
    32'hb554_d488,
    32'h6cb2_3244,
    32'he38e_0e22,
    32'h1f81_81e1,
    32'h007f_801f
  };

  // Syndromes that name one bit: zero (the parity bit), a single one (a check bit)
  // or one of the 32 data columns. The other 25 values come from three or more flips.
  localparam logic [63:0] SINGLE_ERROR = 64'h0017_177f_177f_777f;

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [31:0] flip;
  logic        single;

  // Syndrome and overall parity
  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    assign syndrome[j] = codeword[32 + j] ^ ^(codeword[31:0] & COVER[32 * j +: 32]);
  end

  assign parity_error = ^codeword;

  // We flip a data bit whenever the syndrome names its column, without waiting for
  // the 39-bit parity tree. A double error that aliases onto a column is flagged
  // uncorrectable, so the wrong flip is never used.
  for (genvar i = 0; i < 32; i++) begin : g_flip
    assign flip[i] = syndrome == {COVER[160 + i], COVER[128 + i], COVER[96 + i], COVER[64 + i], COVER[32 + i], COVER[i]};
  end

  assign data = codeword[31:0] ^ flip;

  // Error flags
  assign single = SINGLE_ERROR[syndrome];
  assign corrected = parity_error & single;
  assign uncorrectable = parity_error ? !single : syndrome != 6'd0;

endmodule
