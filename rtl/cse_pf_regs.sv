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
  input  logic             a_access,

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

  // Fields that decode, issue and the sweep read, now and after the coming edge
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

  // Write commands. A merge keeps the bits of a keep mask and ORs in a set mask,
  // so a configuration write keeps ~we & ~clr and sets data & we, an APB write
  // replaces the word and a status-set keeps everything and sets its bits.
  logic                 a_valid_q;
  logic [1:0]           a_pf_q;
  logic [3:0][REGS-1:0] a_select_q;
  logic [31:0]          a_keep_q;
  logic [31:0]          a_set_q;
  logic                 b_valid_q;
  logic [1:0]           b_pf_q;
  logic [4:0]           b_index_q;
  logic [31:0]          b_set_q;
  logic                 load_valid_q;
  logic [1:0]           load_pf_q;
  logic [4:0]           load_index_q;
  logic [31:0]          load_value_q;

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

  // Port A keeps its register as a one-hot select whenever it accesses one, since
  // the select also steers the read
  logic                 a_select_clk;
  logic [3:0][REGS-1:0] a_select;

  for (genvar p = 0; p < 4; p++) begin : g_select
    for (genvar r = 0; r < REGS; r++) begin : g_register
      assign a_select[p][r] = (a_pf == p) & (a_index == r);
    end
  end

  cse_clock_gate a_select_gate (
    .clk       (clk),
    .enable    (a_access),
    .scan_en   (scan_en),
    .gated_clk (a_select_clk)
  );

  always_ff @(posedge a_select_clk) begin
    a_pf_q <= a_pf;
    a_select_q <= a_select;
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
  logic [31:0][4*REGS-1:0] read_column;

  for (genvar p = 0; p < 4; p++) begin : g_read
    for (genvar r = 0; r < REGS; r++) begin : g_register
      for (genvar b = 0; b < 32; b++) begin : g_bit
        assign read_column[b][p*REGS+r] = registers[p][r][b] & a_select_q[p][r];
      end
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    assign read_old[b] = |read_column[b];
  end

  assign read_new = (read_old & a_keep_q) | a_set_q;

  // The sweep loads only while issue holds every state access, and the two issue
  // ports never write one PF in the same cycle, so each PF takes at most one
  // command per cycle and every register its own clock gate.
  for (genvar p = 0; p < 4; p++) begin : g_pf
    logic                  load_here;
    logic                  a_here;
    logic                  b_here;
    logic [31:0]           keep_mask;
    logic [31:0]           set_mask;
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

      assign register_enable[r] = (load_here & (load_index_q == r)) | (a_valid_q & a_select_q[p][r]) | (b_here & (b_index_q == r));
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
  end

  // VF Enable and NumVFs after the coming edge, merged here from the command flops
  // rather than through the shared write value, for issue to judge existence a
  // cycle ahead.
  for (genvar p = 0; p < 4; p++) begin : g_next
    logic a_control;
    logic a_count;
    logic b_control;
    logic b_count;
    logic load_control;
    logic load_count;

    assign a_control = a_valid_q & a_select_q[p][0];
    assign a_count = a_valid_q & a_select_q[p][1];
    assign b_control = b_valid_q & (b_pf_q == p) & (b_index_q == 5'd0);
    assign b_count = b_valid_q & (b_pf_q == p) & (b_index_q == 5'd1);
    assign load_control = load_valid_q & (load_pf_q == p) & (load_index_q == 5'd0);
    assign load_count = load_valid_q & (load_pf_q == p) & (load_index_q == 5'd1);

    always_comb begin
      if (load_control) begin
        vf_enable_next[p] = load_value_q[0];
      end else if (a_control) begin
        vf_enable_next[p] = (vf_enable[p] & a_keep_q[0]) | a_set_q[0];
      end else if (b_control) begin
        vf_enable_next[p] = vf_enable[p] | b_set_q[0];
      end else begin
        vf_enable_next[p] = vf_enable[p];
      end
    end

    always_comb begin
      if (load_count) begin
        num_vfs_next[p] = load_value_q[15:0];
      end else if (a_count) begin
        num_vfs_next[p] = (num_vfs[p] & a_keep_q[15:0]) | a_set_q[15:0];
      end else if (b_count) begin
        num_vfs_next[p] = num_vfs[p] | b_set_q[15:0];
      end else begin
        num_vfs_next[p] = num_vfs[p];
      end
    end
  end

  // Existence changes. For each PF a flop tells issue that a write registered at
  // this edge changes VF Enable or NumVFs, judged against the values it will merge
  // into, so that issue holds a VF access of that PF for the cycle before the write
  // lands. A load of either register counts as a change, since loads come only
  // during a sweep.
  logic        a_control_old;
  logic        a_control_new;
  logic [15:0] a_count_old;
  logic [15:0] a_count_new;
  logic        a_changes;
  logic        b_control_old;
  logic [15:0] b_count_old;
  logic        b_changes;

  assign a_control_old = vf_enable_next[a_pf];
  assign a_control_new = (a_control_old & !a_we[0] & !a_clr[0]) | (a_data[0] & a_we[0]);
  assign a_count_old = num_vfs_next[a_pf];
  assign a_count_new = (a_count_old & ~a_we[15:0] & ~a_clr[15:0]) | (a_data[15:0] & a_we[15:0]);
  assign a_changes = ((a_index == 5'd0) & (a_control_new != a_control_old)) | ((a_index == 5'd1) & (a_count_new != a_count_old));

  assign b_control_old = vf_enable_next[b_pf];
  assign b_count_old = num_vfs_next[b_pf];
  assign b_changes = ((b_index == 5'd0) & b_set[0] & !b_control_old) | ((b_index == 5'd1) & ((b_set[15:0] & ~b_count_old) != 16'd0));

  for (genvar p = 0; p < 4; p++) begin : g_existence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        existence_pending[p] <= 1'b0;
      end else begin
        existence_pending[p] <= (a_write & a_changes & (a_pf == p))
                              | (b_write & b_changes & (b_pf == p))
                              | (load_write & (load_pf == p) & (load_index < 5'd2));
      end
    end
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
