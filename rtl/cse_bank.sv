// One state bank: a 2048x39 macro with its read, correct, merge and write-back pipeline.
// An operation reads the macro the cycle after it enters the input register, is
// corrected and merged two cycles later, and is written back re-encoded one cycle
// after that if no read wants the port, else through a two-entry write buffer that
// drains oldest first. Reads of a buffered address take the newest buffered word, and
// a sweep command writes this bank's share of one slot from a local address counter.
module cse_bank #(
  parameter int unsigned BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Operation buses from the channel station
  input  logic        op_a_valid,
  input  logic [10:0] op_a_addr,
  input  logic        op_a_rmw,
  input  logic        op_a_ret,
  input  logic        op_a_inject,
  input  logic [31:0] op_a_keep,
  input  logic [31:0] op_a_set,
  input  logic        op_b_valid,
  input  logic [10:0] op_b_addr,
  input  logic        op_b_rmw,
  input  logic        op_b_ret,
  input  logic        op_b_inject,
  input  logic [31:0] op_b_keep,
  input  logic [31:0] op_b_set,
  input  logic [38:0] inject_mask,

  // Sweep command, fields held by the station
  input  logic        sweep_valid,
  input  logic [1:0]  sweep_scope,
  input  logic [11:0] sweep_func,
  input  logic [2:0]  sweep_slot,
  input  logic [38:0] sweep_pf_word,
  input  logic [38:0] sweep_vf_word,

  // Return word and error pulses
  output logic        ret_valid,
  output logic [31:0] ret_data,
  output logic        ret_uncorrectable,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  localparam logic [3:0] BANK_ID = BANK[3:0];

  // A PF's own slots (vf 0) live in bank {pf, 2'b00}
  localparam bit PF_BANK = BANK_ID[1:0] == 2'b00;

  // Input register, edge 6
  logic        input_valid;
  logic [10:0] input_addr;
  logic        input_rmw;
  logic        input_ret;
  logic        input_inject;
  logic [31:0] input_keep;
  logic [31:0] input_set;
  logic        input_clk;

  cse_clock_gate input_gate (
    .clk       (clk),
    .enable    (op_a_valid | op_b_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= op_a_valid | op_b_valid;
    end
  end

  // Issue never sends both buses to one bank in a cycle, so A simply wins
  always_ff @(posedge input_clk) begin
    if (op_a_valid) begin
      input_addr <= op_a_addr;
      input_rmw <= op_a_rmw;
      input_ret <= op_a_ret;
      input_inject <= op_a_inject;
      input_keep <= op_a_keep;
      input_set <= op_a_set;
    end else begin
      input_addr <= op_b_addr;
      input_rmw <= op_b_rmw;
      input_ret <= op_b_ret;
      input_inject <= op_b_inject;
      input_keep <= op_b_keep;
      input_set <= op_b_set;
    end
  end

  // Access register, edge 7, while the macro reads
  logic        access_valid;
  logic [10:0] access_addr;
  logic        access_rmw;
  logic        access_ret;
  logic        access_inject;
  logic [31:0] access_keep;
  logic [31:0] access_set;
  logic        access_clk;

  cse_clock_gate access_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= input_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    access_addr <= input_addr;
    access_rmw <= input_rmw;
    access_ret <= input_ret;
    access_inject <= input_inject;
    access_keep <= input_keep;
    access_set <= input_set;
  end

  // Write buffer state
  logic [1:0]       buffer_valid;
  logic             buffer_head;
  logic [1:0][10:0] buffer_addr;
  logic [1:0][38:0] buffer_word;
  logic             buffer_empty;
  logic             buffer_single;

  assign buffer_empty = buffer_valid == 2'b00;
  assign buffer_single = buffer_valid[buffer_head] & !buffer_valid[!buffer_head];

  // Forwarding from the write buffer
  logic [1:0]  forward_match;
  logic [1:0]  forward_pick;
  logic [38:0] read_data;
  logic [38:0] raw_next;

  // We look up the buffer in the cycle after the read, not during it. Every earlier
  // read-modify-write to this address has by then either reached the macro before the
  // read or sits in the buffer, since no entry drains in a cycle that reads, and a word
  // whose write-back met the read is caught there too.
  for (genvar i = 0; i < 2; i++) begin : g_match
    assign forward_match[i] = buffer_valid[i] & (buffer_addr[i] == access_addr);
  end

  // With both entries matching, the one away from the head is newer
  assign forward_pick[0] = forward_match[0] & !(forward_match[1] & !buffer_head);
  assign forward_pick[1] = forward_match[1] & !(forward_match[0] & buffer_head);

  assign raw_next = forward_pick[0] ? buffer_word[0] : forward_pick[1] ? buffer_word[1] : read_data;

  // Raw read register, edge 8
  logic        raw_valid;
  logic [38:0] raw_word;
  logic [10:0] raw_addr;
  logic        raw_rmw;
  logic        raw_ret;
  logic        raw_inject;
  logic [31:0] raw_keep;
  logic [31:0] raw_set;
  logic        raw_clk;

  cse_clock_gate raw_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= access_valid;
    end
  end

  always_ff @(posedge raw_clk) begin
    raw_word <= raw_next;
    raw_addr <= access_addr;
    raw_rmw <= access_rmw;
    raw_ret <= access_ret;
    raw_inject <= access_inject;
    raw_keep <= access_keep;
    raw_set <= access_set;
  end

  // Correct and merge
  logic [31:0] merge_data;
  logic        merge_corrected;
  logic        merge_uncorrectable;

  cse_merge_unit merge (
    .raw_word      (raw_word),
    .keep_mask     (raw_keep),
    .set_mask      (raw_set),
    .old_data      (),
    .new_data      (merge_data),
    .corrected     (merge_corrected),
    .uncorrectable (merge_uncorrectable)
  );

  // Merged register, edge 9
  logic        writeback_valid;
  logic [31:0] merged_data;
  logic [10:0] merged_addr;
  logic        merged_inject;
  logic        merged_clk;

  cse_clock_gate merged_gate (
    .clk       (clk),
    .enable    (raw_valid),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      ret_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      writeback_valid <= raw_valid & raw_rmw & !merge_uncorrectable;
      ret_valid <= raw_valid & raw_ret;
      ecc_corrected <= raw_valid & merge_corrected;
      ecc_uncorrectable <= raw_valid & merge_uncorrectable;
    end
  end

  always_ff @(posedge merged_clk) begin
    merged_data <= merge_data;
    merged_addr <= raw_addr;
    merged_inject <= raw_inject;
    ret_uncorrectable <= merge_uncorrectable;
  end

  assign ret_data = merged_data;

  // Re-encode with error injection
  logic [38:0] encoded_word;
  logic [38:0] writeback_word;

  cse_secded_enc encoder (
    .data     (merged_data),
    .codeword (encoded_word)
  );

  assign writeback_word = encoded_word ^ (inject_mask & {39{merged_inject}});

  // Port arbitration: read, then the oldest pending write, then the sweep
  logic buffer_pop;
  logic buffer_push;
  logic push_index;
  logic sweep_active;
  logic sweep_write;

  assign buffer_pop = !input_valid & !buffer_empty;
  assign buffer_push = writeback_valid & (input_valid | !buffer_empty);
  assign push_index = buffer_head ^ buffer_single;
  assign sweep_write = sweep_active & !input_valid & buffer_empty & !writeback_valid;

  // Write buffer control. A lone entry always sits at the head.
  logic [1:0] buffer_valid_next;

  always_comb begin
    buffer_valid_next = buffer_valid;
    if (buffer_pop) begin
      buffer_valid_next[buffer_head] = 1'b0;
    end
    if (buffer_push) begin
      buffer_valid_next[push_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
      buffer_head <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
    end
  end

  // Write buffer entries
  logic        entry0_clk;
  logic        entry1_clk;
  logic [10:0] entry0_addr;
  logic [10:0] entry1_addr;
  logic [38:0] entry0_word;
  logic [38:0] entry1_word;

  cse_clock_gate entry0_gate (
    .clk       (clk),
    .enable    (buffer_push & !push_index),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  cse_clock_gate entry1_gate (
    .clk       (clk),
    .enable    (buffer_push & push_index),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_addr <= merged_addr;
    entry0_word <= writeback_word;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_addr <= merged_addr;
    entry1_word <= writeback_word;
  end

  assign buffer_addr = {entry1_addr, entry0_addr};
  assign buffer_word = {entry1_word, entry0_word};

  // Sweep engine
  logic [5:0]  sweep_count;
  logic        sweep_single;
  logic        sweep_own_pf;
  logic [5:0]  sweep_start;
  logic [10:0] sweep_addr;
  logic [38:0] sweep_word;

  assign sweep_own_pf = PF_BANK && sweep_func[11:10] == BANK_ID[3:2];

  // Scope 0 writes one function, scope 1 skips the PF's own word, other scopes write all 64
  assign sweep_start = sweep_scope == 2'd0 ? sweep_func[9:4] : {5'd0, sweep_scope == 2'd1 && sweep_own_pf};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (sweep_valid) begin
      sweep_active <= 1'b1;
    end else if (sweep_write && (sweep_single || sweep_count == 6'd63)) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      sweep_count <= sweep_start;
      sweep_single <= sweep_scope == 2'd0;
    end else if (sweep_write) begin
      sweep_count <= sweep_count + 6'd1;
    end
  end

  assign sweep_addr = {sweep_func[11:10], sweep_count, sweep_slot};
  assign sweep_word = sweep_own_pf && sweep_count == 6'd0 ? sweep_pf_word : sweep_vf_word;

  // State macro
  logic        memory_enable;
  logic        memory_write;
  logic [10:0] memory_addr;
  logic [38:0] memory_data;

  assign memory_enable = input_valid | !buffer_empty | writeback_valid | sweep_active;
  assign memory_write = !input_valid;

  always_comb begin
    if (input_valid) begin
      memory_addr = input_addr;
    end else if (!buffer_empty) begin
      memory_addr = buffer_addr[buffer_head];
    end else if (writeback_valid) begin
      memory_addr = merged_addr;
    end else begin
      memory_addr = sweep_addr;
    end
  end

  always_comb begin
    if (!buffer_empty) begin
      memory_data = buffer_word[buffer_head];
    end else if (writeback_valid) begin
      memory_data = writeback_word;
    end else begin
      memory_data = sweep_word;
    end
  end

  cse_state_sram memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_addr),
    .write_data (memory_data),
    .read_data  (read_data)
  );

endmodule
