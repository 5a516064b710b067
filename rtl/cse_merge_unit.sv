// Correct a raw state word and merge one operation into it
module cse_merge_unit (
  input  logic [38:0] raw_word,
  input  logic [31:0] keep_mask,
  input  logic [31:0] set_mask,
  output logic [31:0] old_data,
  output logic [31:0] new_data,
  output logic        corrected,
  output logic        uncorrectable
);

  cse_secded_dec decoder (
    .codeword      (raw_word),
    .data          (old_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // keep_mask is ~we & ~clr and set_mask is data & we, formed at the channel station
  // so that only this AND-OR sits behind the decoder.
  assign new_data = (old_data & keep_mask) | set_mask;

endmodule
