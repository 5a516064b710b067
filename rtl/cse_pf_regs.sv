// PF register file (20 registers of 32 bits for each PF) with the slot and register
// tables. Issue hands us one write for port A (configuration write or APB) and one
// for port B (status-set) per cycle, and the sweep one template value to load. We
// register these commands and merge each into its target register one cycle later, so
// the issue decision and the template read reach only a few command flops. The tables
// record, as template entries are committed, which entry feeds each slot and register.
module cse_pf_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Port A: configuration access or APB, at issue
  input  logic [1:0]       a_pf,
  input  logic [4:0]       a_index,
  input  logic             a_write,
  input  logic             a_intent,
  input  logic [31:0]      a_data,
  input  logic [31:0]      a_we,
  input  logic [31:0]      a_clr,

  // Port B: status-set, at issue
  input  logic [1:0]       b_pf,
  input  logic [4:0]       b_index,
  input  logic             b_write,
  input  logic             b_intent,
  input  logic [31:0]      b_set,

  // Port A read, the cycle after issue
  output logic [31:0]      read_old,
  output logic [31:0]      read_new,

  // Load from the template
  input  logic             load_write,
  input  logic [1:0]       load_pf,
  input  logic [4:0]       load_index,
  input  logic [31:0]      load_data,

  // Fields that decode and issue read
  output logic [3:0]       vf_enable,
  output logic [3:0][15:0] num_vfs,
  output logic [3:0][15:0] first_vf_offset,
  output logic [3:0]       vf_enable_next,
  output logic [3:0][15:0] num_vfs_next,
  output logic [3:0]       existence_pending,

  // Table updates
  input  logic             table_clear,
  input  logic             commit_valid,
  input  logic [1:0]       commit_pf,
  input  logic [7:0]       commit_entry,
  input  logic [1:0]       commit_kind,
  input  logic [4:0]       commit_index,

  // Register table entries of SR-IOV Control and NumVFs
  output logic [3:0]       control_mapped,
  output logic [3:0][6:0]  control_dword,
  output logic [3:0]       num_vfs_mapped,
  output logic [3:0][6:0]  num_vfs_dword,

  // Table lookups for the sweep
  input  logic [1:0]       slot_pf,
  input  logic             slot_image,
  input  logic [2:0]       slot_index,
  output logic             slot_mapped,
  output logic [6:0]       slot_dword,
  input  logic [1:0]       reg_pf,
  input  logic [4:0]       reg_index,
  output logic             reg_mapped,
  output logic [6:0]       reg_dword
);

  localparam int unsigned REGS = 20;

  logic [3:0][REGS-1:0][31:0] registers;

  // Write commands. A merge keeps the bits in keep and ORs in set, so a
  // configuration write keeps ~we & ~clr and sets data & we, an APB write
  // replaces the word and a status-set keeps everything and sets its bits.
  logic        a_valid_q;
  logic [1:0]  a_pf_q;
  logic [4:0]  a_index_q;
  logic [31:0] a_keep_q;
  logic [31:0] a_set_q;
  logic        b_valid_q;
  logic [1:0]  b_pf_q;
  logic [4:0]  b_index_q;
  logic [31:0] b_set_q;
  logic        load_valid_q;
  logic [1:0]  load_pf_q;
  logic [4:0]  load_index_q;
  logic [31:0] load_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      a_valid_q <= a_write;
      b_valid_q <= b_write;
      load_valid_q <= load_write;
    end
  end

  // The port A address is kept every cycle, since it also addresses the read
  always_ff @(posedge clk) begin
    a_pf_q <= a_pf;
    a_index_q <= a_index;
  end

  logic a_command_clk;
  logic b_command_clk;

  cse_clock_gate a_command_gate (
    .clk       (clk),
    .enable    (a_intent),
    .scan_en   (scan_en),
    .gated_clk (a_command_clk)
  );

  always_ff @(posedge a_command_clk) begin
    a_keep_q <= ~a_we & ~a_clr;
    a_set_q <= a_data & a_we;
  end

  cse_clock_gate b_command_gate (
    .clk       (clk),
    .enable    (b_intent),
    .scan_en   (scan_en),
    .gated_clk (b_command_clk)
  );

  always_ff @(posedge b_command_clk) begin
    b_pf_q <= b_pf;
    b_index_q <= b_index;
    b_set_q <= b_set;
  end

  // A load always leaves VF Enable clear
  logic load_command_clk;

  cse_clock_gate load_command_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (load_command_clk)
  );

  always_ff @(posedge load_command_clk) begin
    load_pf_q <= load_pf;
    load_index_q <= load_index;
    load_value_q <= load_index == 5'd0 ? load_data & 32'hffff_fffe : load_data;
  end

  // Read of port A's register, one cycle after issue. A write issued then is the
  // pending port A command, so merging it here gives the value it writes.
  logic [REGS-1:0][31:0] read_file;

  assign read_file = registers[a_pf_q];
  assign read_old = read_file[a_index_q];
  assign read_new = (read_old & a_keep_q) | a_set_q;

  // The sweep loads only while issue holds every state access, and the two issue
  // ports never write one PF in the same cycle, so each PF takes at most one
  // command per cycle and every register its own clock gate.
  for (genvar p = 0; p < 4; p++) begin : g_pf
    logic        load_here;
    logic        a_here;
    logic        b_here;
    logic [31:0] keep_mask;
    logic [31:0] set_mask;
    logic [REGS-1:0]       register_enable;
    logic [REGS-1:0][31:0] register_next;

    assign load_here = load_valid_q & (load_pf_q == p);
    assign a_here = a_valid_q & (a_pf_q == p);
    assign b_here = b_valid_q & (b_pf_q == p);

    always_comb begin
      if (load_here) begin
        keep_mask = 32'd0;
        set_mask = load_value_q;
      end else if (a_here) begin
        keep_mask = a_keep_q;
        set_mask = a_set_q;
      end else begin
        keep_mask = 32'hffff_ffff;
        set_mask = b_set_q;
      end
    end

    for (genvar r = 0; r < REGS; r++) begin : g_register
      logic        register_clk;
      logic [31:0] register_value;

      assign register_enable[r] = (load_here & (load_index_q == r)) | (a_here & (a_index_q == r)) | (b_here & (b_index_q == r));
      assign register_next[r] = (register_value & keep_mask) | set_mask;

      cse_clock_gate register_gate (
        .clk       (clk),
        .enable    (register_enable[r]),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
      );

      always_ff @(posedge register_clk) begin
        register_value <= register_next[r];
      end

      assign registers[p][r] = register_value;
    end

    assign vf_enable[p] = registers[p][0][0];
    assign num_vfs[p] = registers[p][1][15:0];
    assign first_vf_offset[p] = registers[p][2][15:0];

    // Values after the coming edge. Decode loads its register at that edge, so it
    // sees a write that issue has just taken, as it did when writes merged at issue.
    assign vf_enable_next[p] = register_enable[0] ? register_next[0][0] : vf_enable[p];
    assign num_vfs_next[p] = register_enable[1] ? register_next[1][15:0] : num_vfs[p];

    // Issue holds a VF access of this PF for the cycle in which its existence
    // is still changing.
    assign existence_pending[p] = (vf_enable_next[p] != vf_enable[p]) | (num_vfs_next[p] != num_vfs[p]);
  end

  // Slot and register tables, one clock gate per entry. A commit maps its dword to the
  // slot or register it names, and the later commit wins.
  logic [3:0][1:0][7:0]      slot_valid;
  logic [3:0][1:0][7:0][6:0] slot_table;
  logic [3:0][REGS-1:0]      reg_valid;
  logic [3:0][REGS-1:0][6:0] reg_table;

  logic       commit_image;
  logic [6:0] commit_dword;
  logic       commit_slot;
  logic       commit_register;

  assign commit_image = commit_entry[7];
  assign commit_dword = commit_entry[6:0];
  assign commit_slot = commit_valid & (commit_kind == 2'd1);
  assign commit_register = commit_valid & (commit_kind == 2'd2) & !commit_image;

  for (genvar p = 0; p < 4; p++) begin : g_table
    for (genvar i = 0; i < 2; i++) begin : g_image
      for (genvar s = 0; s < 8; s++) begin : g_slot
        logic       entry_clk;
        logic       entry_valid;
        logic [6:0] entry_dword;
        logic entry_enable;

        assign entry_enable = table_clear | (commit_slot & (commit_pf == p) & (commit_image == i) & (commit_index[2:0] == s));

        cse_clock_gate entry_gate (
          .clk       (clk),
          .enable    (entry_enable),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_valid <= !table_clear;
          entry_dword <= commit_dword;
        end

        assign slot_valid[p][i][s] = entry_valid;
        assign slot_table[p][i][s] = entry_dword;
      end
    end

    for (genvar r = 0; r < REGS; r++) begin : g_reg
      logic       entry_clk;
      logic       entry_valid;
      logic [6:0] entry_dword;
      logic entry_enable;

      assign entry_enable = table_clear | (commit_register & (commit_pf == p) & (commit_index == r));

      cse_clock_gate entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_valid <= !table_clear;
        entry_dword <= commit_dword;
      end

      assign reg_valid[p][r] = entry_valid;
      assign reg_table[p][r] = entry_dword;
    end

    assign control_mapped[p] = reg_valid[p][0];
    assign control_dword[p] = reg_table[p][0];
    assign num_vfs_mapped[p] = reg_valid[p][1];
    assign num_vfs_dword[p] = reg_table[p][1];
  end

  // Lookups
  logic [1:0][7:0]      slot_valid_pf;
  logic [1:0][7:0][6:0] slot_table_pf;
  logic [7:0]           slot_valid_image;
  logic [7:0][6:0]      slot_table_image;
  logic [REGS-1:0]      reg_valid_pf;
  logic [REGS-1:0][6:0] reg_table_pf;

  assign slot_valid_pf = slot_valid[slot_pf];
  assign slot_table_pf = slot_table[slot_pf];
  assign slot_valid_image = slot_valid_pf[slot_image];
  assign slot_table_image = slot_table_pf[slot_image];
  assign slot_mapped = slot_valid_image[slot_index];
  assign slot_dword = slot_table_image[slot_index];

  assign reg_valid_pf = reg_valid[reg_pf];
  assign reg_table_pf = reg_table[reg_pf];
  assign reg_mapped = reg_index < 5'(REGS) ? reg_valid_pf[reg_index] : 1'b0;
  assign reg_dword = reg_table_pf[reg_index];

endmodule
