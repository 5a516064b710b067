// Spine stations of one channel. Outbound, at edge 5, we register both operation buses
// for the channel's four banks, decoded into one valid per bank and with the write and
// clear masks folded into the merge unit's keep and set masks, and we capture each sweep
// command. Inbound, at edge 10, we register the OR of the four banks' return words and
// their error pulses.
module cse_spine_station #(
  parameter int unsigned CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Operation buses from the issue register
  input  logic             op_a_valid,
  input  logic [3:0]       op_a_bank,
  input  logic [10:0]      op_a_addr,
  input  logic             op_a_rmw,
  input  logic [31:0]      op_a_data,
  input  logic [31:0]      op_a_we,
  input  logic [31:0]      op_a_clr,
  input  logic             op_a_inject,
  input  logic             op_b_valid,
  input  logic [3:0]       op_b_bank,
  input  logic [10:0]      op_b_addr,
  input  logic [31:0]      op_b_data,
  input  logic [31:0]      op_b_we,
  input  logic [31:0]      op_b_clr,
  input  logic             op_b_inject,
  input  logic [38:0]      inject_mask,

  // Sweep command from the issue register
  input  logic             sweep_valid,
  input  logic [1:0]       sweep_scope,
  input  logic [11:0]      sweep_func,
  input  logic [2:0]       sweep_slot,
  input  logic [38:0]      sweep_pf_word,
  input  logic [38:0]      sweep_vf_word,

  // Toward the banks, index bank[1:0]
  output logic [3:0]       bank_op_a_valid,
  output logic [10:0]      bank_op_a_addr,
  output logic             bank_op_a_rmw,
  output logic             bank_op_a_inject,
  output logic [31:0]      bank_op_a_keep,
  output logic [31:0]      bank_op_a_set,
  output logic [3:0]       bank_op_b_valid,
  output logic [10:0]      bank_op_b_addr,
  output logic             bank_op_b_inject,
  output logic [31:0]      bank_op_b_keep,
  output logic [31:0]      bank_op_b_set,
  output logic [38:0]      bank_inject_mask,
  output logic [3:0]       bank_sweep_valid,
  output logic [1:0]       bank_sweep_scope,
  output logic [11:0]      bank_sweep_func,
  output logic [2:0]       bank_sweep_slot,
  output logic [38:0]      bank_sweep_pf_word,
  output logic [38:0]      bank_sweep_vf_word,

  // From the banks, index bank[1:0]
  input  logic [3:0]       bank_ret_valid,
  input  logic [3:0][31:0] bank_ret_data,
  input  logic [3:0]       bank_ret_uncorrectable,
  input  logic [3:0]       bank_ecc_corrected,
  input  logic [3:0]       bank_ecc_uncorrectable,

  // Toward the completion queue
  output logic             ret_valid,
  output logic [31:0]      ret_data,
  output logic             ret_uncorrectable,
  output logic [3:0]       ret_ecc_corrected,
  output logic [3:0]       ret_ecc_uncorrectable
);

  localparam logic [1:0] CHANNEL_ID = CHANNEL[1:0];

  // Channel match
  logic op_a_here;
  logic op_b_here;

  assign op_a_here = op_a_valid && op_a_bank[3:2] == CHANNEL_ID;
  assign op_b_here = op_b_valid && op_b_bank[3:2] == CHANNEL_ID;

  // Bank valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_op_a_valid <= 4'b0000;
      bank_op_b_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bank_op_a_valid[i] <= op_a_here && op_a_bank[1:0] == i[1:0];
        bank_op_b_valid[i] <= op_b_here && op_b_bank[1:0] == i[1:0];
      end
    end
  end

  // Bus A fields. A read keeps every bit and sets none.
  logic op_a_clk;

  cse_clock_gate op_a_gate (
    .clk       (clk),
    .enable    (op_a_here),
    .scan_en   (scan_en),
    .gated_clk (op_a_clk)
  );

  always_ff @(posedge op_a_clk) begin
    bank_op_a_addr <= op_a_addr;
    bank_op_a_rmw <= op_a_rmw;
    bank_op_a_inject <= op_a_inject;
    bank_op_a_keep <= ~(op_a_we | op_a_clr) | {32{!op_a_rmw}};
    bank_op_a_set <= op_a_data & op_a_we & {32{op_a_rmw}};
  end

  // Bus B fields
  logic op_b_clk;

  cse_clock_gate op_b_gate (
    .clk       (clk),
    .enable    (op_b_here),
    .scan_en   (scan_en),
    .gated_clk (op_b_clk)
  );

  always_ff @(posedge op_b_clk) begin
    bank_op_b_addr <= op_b_addr;
    bank_op_b_inject <= op_b_inject;
    bank_op_b_keep <= ~(op_b_we | op_b_clr);
    bank_op_b_set <= op_b_data & op_b_we;
  end

  // The mask is static, so we simply retime it every cycle toward the banks
  always_ff @(posedge clk) begin
    bank_inject_mask <= inject_mask;
  end

  // Sweep command. Scopes 1 and 2 reach every bank, scope 0 only the function's own.
  logic [3:0] sweep_target;

  assign sweep_target = sweep_func[3:0] ^ {sweep_func[11:10], 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_sweep_valid <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bank_sweep_valid[i] <= sweep_valid && (sweep_scope != 2'd0 || sweep_target == {CHANNEL_ID, i[1:0]});
      end
    end
  end

  // We hold the sweep fields until the next command, because the banks read them for
  // up to 64 cycles after the one-cycle pulse.
  logic sweep_clk;

  cse_clock_gate sweep_gate (
    .clk       (clk),
    .enable    (sweep_valid),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    bank_sweep_scope <= sweep_scope;
    bank_sweep_func <= sweep_func;
    bank_sweep_slot <= sweep_slot;
    bank_sweep_pf_word <= sweep_pf_word;
    bank_sweep_vf_word <= sweep_vf_word;
  end

  // Return station. Each bank's word counts only with its valid, so the register
  // reads zero when idle and the hub can OR the four stations.
  logic [31:0] return_data;
  logic        return_uncorrectable;

  always_comb begin
    return_data = 32'd0;
    return_uncorrectable = 1'b0;
    for (int i = 0; i < 4; i++) begin
      return_data = return_data | (bank_ret_data[i] & {32{bank_ret_valid[i]}});
      return_uncorrectable = return_uncorrectable | (bank_ret_uncorrectable[i] & bank_ret_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_uncorrectable <= 1'b0;
      ret_ecc_corrected <= 4'b0000;
      ret_ecc_uncorrectable <= 4'b0000;
    end else begin
      ret_valid <= |bank_ret_valid;
      ret_uncorrectable <= return_uncorrectable;
      ret_ecc_corrected <= bank_ecc_corrected;
      ret_ecc_uncorrectable <= bank_ecc_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= return_data;
  end

endmodule
