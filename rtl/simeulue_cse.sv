// Simeulue-CSE, the SR-IOV configuration space engine of one x16 host controller
module simeulue_cse #(
  parameter int unsigned MERGE_UNITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // West: configuration requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [15:0] req_rid,
  input  logic [9:0]  req_reg,
  input  logic [3:0]  req_be,
  input  logic [31:0] req_data,
  input  logic [7:0]  req_tag,
  input  logic        req_write,

  // West: status-sets
  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [11:0] sts_func,
  input  logic [6:0]  sts_dword,
  input  logic [31:0] sts_mask,

  // East: completions
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [7:0]  cpl_tag,
  output logic [2:0]  cpl_status,
  output logic [31:0] cpl_data,

  // East: side-effect events
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [11:0] evt_func,
  output logic [3:0]  evt_code,
  output logic [31:0] evt_value,

  // North: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // South: test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Core reset. rst_n arrives late in the cycle and would reach every reset flop in
  // the block, so we register it once here and reset all core logic from the copy,
  // one cycle later. The pin itself only gates the four handshake outputs, so no
  // port accepts or offers a transfer in any cycle with rst_n low.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // West port
  logic        credit_return;
  logic        head_valid;
  logic        head_config_valid;
  logic [15:0] head_rid;
  logic [9:0]  head_reg;
  logic [3:0]  head_be;
  logic [31:0] head_data;
  logic [7:0]  head_tag;
  logic        head_write;
  logic        head_status_valid;
  logic [11:0] head_func;
  logic [6:0]  head_dword;
  logic [31:0] head_mask;
  logic        head_ready;
  logic        head_pop;
  logic        ready;
  logic        config_accepted;
  logic        status_accepted;

  cse_west_port west_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_rid           (req_rid),
    .req_reg           (req_reg),
    .req_be            (req_be),
    .req_data          (req_data),
    .req_tag           (req_tag),
    .req_write         (req_write),
    .sts_valid         (sts_valid),
    .sts_ready         (sts_ready),
    .sts_func          (sts_func),
    .sts_dword         (sts_dword),
    .sts_mask          (sts_mask),
    .credit_return     (credit_return),
    .ready             (ready),
    .config_accepted   (config_accepted),
    .status_accepted   (status_accepted),
    .head_valid        (head_valid),
    .head_config_valid (head_config_valid),
    .head_rid          (head_rid),
    .head_reg          (head_reg),
    .head_be           (head_be),
    .head_data         (head_data),
    .head_tag          (head_tag),
    .head_write        (head_write),
    .head_status_valid (head_status_valid),
    .head_func         (head_func),
    .head_dword        (head_dword),
    .head_mask         (head_mask),
    .head_ready        (head_ready),
    .head_pop          (head_pop)
  );

  // PF register file outputs
  logic [3:0]       vf_enable;
  logic [3:0][15:0] num_vfs;
  logic [3:0][15:0] first_vf_offset;
  logic [3:0]       vf_enable_next;
  logic [3:0][15:0] num_vfs_next;
  logic [3:0]       existence_pending;
  logic [3:0]       control_mapped;
  logic [3:0][6:0]  control_dword;
  logic [3:0]       num_vfs_mapped;
  logic [3:0][6:0]  num_vfs_dword;

  // Side-effect status
  logic state_hold;
  logic event_room_one;
  logic event_room_two;
  logic clear_busy;
  logic init_busy;
  logic sweep_busy;

  // Decoder
  logic        bus_write;
  logic [7:0]  bus_write_data;
  logic [7:0]  bus;
  logic        barrier_release;
  logic        config_launch;
  logic        status_launch;
  logic        config_valid;
  logic        config_read;
  logic        config_ur;
  logic        config_crs;
  logic [1:0]  config_pf;
  logic [9:0]  config_vf;
  logic [6:0]  config_dword;
  logic [3:0]  config_be;
  logic [31:0] config_data;
  logic [7:0]  config_tag;
  logic        config_write;
  logic        config_barrier;
  logic        status_valid;
  logic        status_read;
  logic [1:0]  status_pf;
  logic [9:0]  status_vf;
  logic [6:0]  status_dword;
  logic [31:0] status_mask;

  // Template store outputs, also read at decode
  logic              head_config_ready;
  logic              head_config_ur;
  logic              head_config_crs;
  logic              head_config_slot;
  logic              head_config_reg;
  logic [4:0]        head_config_index;
  logic              head_config_is_vf;
  logic [1:0]        head_config_pf;
  logic [9:0]        head_config_vf;
  logic [3:0]        head_config_bank;
  logic [10:0]       head_config_addr;
  logic              head_config_write;
  logic [31:0]       head_config_data;
  logic [31:0]       head_config_we;
  logic [31:0]       head_config_clr;
  logic [7:0]        head_config_tag;
  logic [2:0]        head_config_code;
  logic [1:0]        head_config_event_need;
  logic              head_config_trigger;
  logic              head_config_barrier;
  logic              head_status_ready;
  logic              head_status_slot;
  logic              head_status_reg;
  logic [4:0]        head_status_index;
  logic              head_status_is_vf;
  logic [1:0]        head_status_pf;
  logic [9:0]        head_status_vf;
  logic [3:0]        head_status_bank;
  logic [10:0]       head_status_addr;
  logic [31:0]       head_status_we;
  logic              head_load;
  logic              next_config_is_vf;
  logic [1:0]        next_config_pf;
  logic [9:0]        next_config_vf;
  logic [3:0]        next_config_bank;
  logic [10:0]       next_config_addr;
  logic              next_status_is_vf;
  logic [1:0]        next_status_pf;
  logic [9:0]        next_status_vf;
  logic [3:0]        next_status_bank;
  logic [10:0]       next_status_addr;
  logic              config_go;
  logic              status_go;
  logic              sweep_read_valid;
  logic [1:0]        sweep_read_pf;
  logic [7:0]        sweep_read_entry;
  logic [31:0]       sweep_read_value;
  logic              clear_write;
  logic [7:0]        clear_entry;
  logic              template_start;
  logic              template_write;
  logic [1:0]        template_pf;
  logic [7:0]        template_entry;
  logic [1:0]        template_word;
  logic [31:0]       template_wdata;
  logic              template_done;
  logic [31:0]       template_rdata;
  logic              commit_valid;
  logic [1:0]        commit_pf;
  logic [7:0]        commit_entry;
  logic [1:0]        commit_kind;
  logic [4:0]        commit_index;

  cse_rid_decoder decoder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_config_valid (head_config_valid),
    .head_rid          (head_rid),
    .head_reg          (head_reg),
    .head_be           (head_be),
    .head_data         (head_data),
    .head_tag          (head_tag),
    .head_write        (head_write),
    .head_status_valid (head_status_valid),
    .head_func         (head_func),
    .head_dword        (head_dword),
    .head_mask         (head_mask),
    .head_pop          (head_pop),
    .ready             (head_ready),
    .vf_enable         (vf_enable),
    .num_vfs           (num_vfs),
    .first_vf_offset   (first_vf_offset),
    .control_mapped    (control_mapped),
    .control_dword     (control_dword),
    .num_vfs_mapped    (num_vfs_mapped),
    .num_vfs_dword     (num_vfs_dword),
    .barrier_waiting   (head_config_ready & head_config_barrier),
    .barrier_register  (head_config_reg),
    .barrier_index     (head_config_index),
    .barrier_pf        (head_config_pf),
    .barrier_data      (head_config_data[15:0]),
    .barrier_we        (head_config_we[15:0]),
    .barrier_clr       (head_config_clr[15:0]),
    .bus_write         (bus_write),
    .bus_write_data    (bus_write_data),
    .bus               (bus),
    .barrier_release   (barrier_release),
    .config_launch     (config_launch),
    .status_launch     (status_launch),
    .config_valid      (config_valid),
    .config_read       (config_read),
    .config_ur         (config_ur),
    .config_crs        (config_crs),
    .config_pf         (config_pf),
    .config_vf         (config_vf),
    .config_dword      (config_dword),
    .config_be         (config_be),
    .config_data       (config_data),
    .config_tag        (config_tag),
    .config_write      (config_write),
    .config_barrier    (config_barrier),
    .status_valid      (status_valid),
    .status_read       (status_read),
    .status_pf         (status_pf),
    .status_vf         (status_vf),
    .status_dword      (status_dword),
    .status_mask       (status_mask)
  );

  cse_template_store template_store (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .config_valid           (config_valid),
    .config_read            (config_read),
    .config_ur              (config_ur),
    .config_crs             (config_crs),
    .config_pf              (config_pf),
    .config_vf              (config_vf),
    .config_dword           (config_dword),
    .config_be              (config_be),
    .config_data            (config_data),
    .config_tag             (config_tag),
    .config_write           (config_write),
    .config_barrier         (config_barrier),
    .status_valid           (status_valid),
    .status_read            (status_read),
    .status_pf              (status_pf),
    .status_vf              (status_vf),
    .status_dword           (status_dword),
    .status_mask            (status_mask),
    .config_launch          (config_launch),
    .status_launch          (status_launch),
    .head_config_valid      (head_config_ready),
    .head_config_ur         (head_config_ur),
    .head_config_crs        (head_config_crs),
    .head_config_slot       (head_config_slot),
    .head_config_reg        (head_config_reg),
    .head_config_index      (head_config_index),
    .head_config_is_vf      (head_config_is_vf),
    .head_config_pf         (head_config_pf),
    .head_config_vf         (head_config_vf),
    .head_config_bank       (head_config_bank),
    .head_config_addr       (head_config_addr),
    .head_config_write      (head_config_write),
    .head_config_data       (head_config_data),
    .head_config_we         (head_config_we),
    .head_config_clr        (head_config_clr),
    .head_config_tag        (head_config_tag),
    .head_config_code       (head_config_code),
    .head_config_event_need (head_config_event_need),
    .head_config_trigger    (head_config_trigger),
    .head_config_barrier    (head_config_barrier),
    .head_status_valid      (head_status_ready),
    .head_status_slot       (head_status_slot),
    .head_status_reg        (head_status_reg),
    .head_status_index      (head_status_index),
    .head_status_is_vf      (head_status_is_vf),
    .head_status_pf         (head_status_pf),
    .head_status_vf         (head_status_vf),
    .head_status_bank       (head_status_bank),
    .head_status_addr       (head_status_addr),
    .head_status_we         (head_status_we),
    .head_load              (head_load),
    .next_config_is_vf      (next_config_is_vf),
    .next_config_pf         (next_config_pf),
    .next_config_vf         (next_config_vf),
    .next_config_bank       (next_config_bank),
    .next_config_addr       (next_config_addr),
    .next_status_is_vf      (next_status_is_vf),
    .next_status_pf         (next_status_pf),
    .next_status_vf         (next_status_vf),
    .next_status_bank       (next_status_bank),
    .next_status_addr       (next_status_addr),
    .config_go              (config_go),
    .status_go              (status_go),
    .sweep_read_valid       (sweep_read_valid),
    .sweep_read_pf          (sweep_read_pf),
    .sweep_read_entry       (sweep_read_entry),
    .sweep_read_value       (sweep_read_value),
    .clear_write            (clear_write),
    .clear_entry            (clear_entry),
    .apb_start              (template_start),
    .apb_write              (template_write),
    .apb_pf                 (template_pf),
    .apb_entry              (template_entry),
    .apb_word               (template_word),
    .apb_wdata              (template_wdata),
    .apb_done               (template_done),
    .apb_rdata              (template_rdata),
    .commit_valid           (commit_valid),
    .commit_pf              (commit_pf),
    .commit_entry           (commit_entry),
    .commit_kind            (commit_kind),
    .commit_index           (commit_index)
  );

  // PF register file
  logic [1:0]  a_pf;
  logic [4:0]  a_index;
  logic        a_write;
  logic        a_intent;
  logic [31:0] a_data;
  logic [31:0] a_we;
  logic [31:0] a_clr;
  logic        a_access;
  logic [31:0] register_old;
  logic [31:0] register_new;
  logic [1:0]  b_pf;
  logic [4:0]  b_index;
  logic        b_write;
  logic        b_intent;
  logic [31:0] b_set;
  logic        load_write;
  logic [1:0]  load_pf;
  logic [4:0]  load_index;
  logic [31:0] load_data;
  logic        table_clear;
  logic [1:0]  slot_pf;
  logic        slot_image;
  logic [2:0]  slot_index;
  logic        slot_mapped;
  logic [6:0]  slot_dword;
  logic [1:0]  reg_pf;
  logic [4:0]  reg_index;
  logic        reg_mapped;
  logic [6:0]  reg_dword;

  cse_pf_regs pf_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .a_pf                 (a_pf),
    .a_index              (a_index),
    .a_write              (a_write),
    .a_intent             (a_intent),
    .a_data               (a_data),
    .a_we                 (a_we),
    .a_clr                (a_clr),
    .a_access             (a_access),
    .b_pf                 (b_pf),
    .b_index              (b_index),
    .b_write              (b_write),
    .b_intent             (b_intent),
    .b_set                (b_set),
    .read_old             (register_old),
    .read_new             (register_new),
    .load_write           (load_write),
    .load_pf              (load_pf),
    .load_index           (load_index),
    .load_data            (load_data),
    .vf_enable            (vf_enable),
    .num_vfs              (num_vfs),
    .first_vf_offset      (first_vf_offset),
    .vf_enable_next       (vf_enable_next),
    .num_vfs_next         (num_vfs_next),
    .existence_pending    (existence_pending),
    .table_clear          (table_clear),
    .commit_valid         (commit_valid),
    .commit_pf            (commit_pf),
    .commit_entry         (commit_entry),
    .commit_kind          (commit_kind),
    .commit_index         (commit_index),
    .control_mapped       (control_mapped),
    .control_dword        (control_dword),
    .num_vfs_mapped       (num_vfs_mapped),
    .num_vfs_dword        (num_vfs_dword),
    .slot_pf              (slot_pf),
    .slot_image           (slot_image),
    .slot_index           (slot_index),
    .slot_mapped          (slot_mapped),
    .slot_dword           (slot_dword),
    .reg_pf               (reg_pf),
    .reg_index            (reg_index),
    .reg_mapped           (reg_mapped),
    .reg_dword            (reg_dword)
  );

  // Issue
  logic              trigger_issue;
  logic [1:0]        event_reserve;
  logic              quiet;
  logic              slot_valid;
  logic [1:0]        slot_kind;
  logic [1:0]        slot_reg_pf;
  logic [4:0]        slot_reg_index;
  logic [31:0]       slot_wdata;
  logic [3:0]        slot_bank;
  logic [10:0]       slot_addr;
  logic              slot_taken;
  logic              inject_ready;
  logic              inject_taken;
  logic [3:0]        inject_bank;
  logic              op_a_valid;
  logic [3:0]        op_a_bank;
  logic [10:0]       op_a_addr;
  logic              op_a_rmw;
  logic [31:0]       op_a_data;
  logic [31:0]       op_a_we;
  logic [31:0]       op_a_clr;
  logic              op_a_inject;
  logic              op_b_valid;
  logic [3:0]        op_b_bank;
  logic [10:0]       op_b_addr;
  logic [31:0]       op_b_data;
  logic [31:0]       op_b_we;
  logic [31:0]       op_b_clr;
  logic              op_b_inject;
  logic              record_valid;
  logic              record_debug;
  logic [7:0]        record_tag;
  logic [2:0]        record_status;
  logic              record_use_return;
  logic              record_write;
  logic [31:0]       record_data;
  logic [1:0]        record_event_need;
  logic [2:0]        record_code;
  logic [11:0]       record_func;
  logic              record_trigger;
  logic              record_from_register;
  logic              record_control_write;

  cse_issue issue (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .head_config_valid      (head_config_ready),
    .head_config_ur         (head_config_ur),
    .head_config_crs        (head_config_crs),
    .head_config_slot       (head_config_slot),
    .head_config_reg        (head_config_reg),
    .head_config_index      (head_config_index),
    .head_config_is_vf      (head_config_is_vf),
    .head_config_pf         (head_config_pf),
    .head_config_vf         (head_config_vf),
    .head_config_bank       (head_config_bank),
    .head_config_addr       (head_config_addr),
    .head_config_write      (head_config_write),
    .head_config_data       (head_config_data),
    .head_config_we         (head_config_we),
    .head_config_clr        (head_config_clr),
    .head_config_tag        (head_config_tag),
    .head_config_code       (head_config_code),
    .head_config_event_need (head_config_event_need),
    .head_config_trigger    (head_config_trigger),
    .head_config_barrier    (head_config_barrier),
    .head_status_valid      (head_status_ready),
    .head_status_slot       (head_status_slot),
    .head_status_reg        (head_status_reg),
    .head_status_index      (head_status_index),
    .head_status_is_vf      (head_status_is_vf),
    .head_status_pf         (head_status_pf),
    .head_status_vf         (head_status_vf),
    .head_status_bank       (head_status_bank),
    .head_status_addr       (head_status_addr),
    .head_status_we         (head_status_we),
    .head_load              (head_load),
    .next_config_is_vf      (next_config_is_vf),
    .next_config_pf         (next_config_pf),
    .next_config_vf         (next_config_vf),
    .next_config_bank       (next_config_bank),
    .next_config_addr       (next_config_addr),
    .next_status_is_vf      (next_status_is_vf),
    .next_status_pf         (next_status_pf),
    .next_status_vf         (next_status_vf),
    .next_status_bank       (next_status_bank),
    .next_status_addr       (next_status_addr),
    .config_go              (config_go),
    .status_go              (status_go),
    .barrier_release        (barrier_release),
    .vf_enable_next         (vf_enable_next),
    .num_vfs_next           (num_vfs_next),
    .existence_pending      (existence_pending),
    .a_pf                   (a_pf),
    .a_index                (a_index),
    .a_write                (a_write),
    .a_intent               (a_intent),
    .a_data                 (a_data),
    .a_we                   (a_we),
    .a_clr                  (a_clr),
    .a_access               (a_access),
    .b_pf                   (b_pf),
    .b_index                (b_index),
    .b_write                (b_write),
    .b_intent               (b_intent),
    .b_set                  (b_set),
    .state_hold             (state_hold),
    .event_room_one         (event_room_one),
    .event_room_two         (event_room_two),
    .trigger_issue          (trigger_issue),
    .event_reserve          (event_reserve),
    .quiet                  (quiet),
    .apb_slot_valid         (slot_valid),
    .apb_slot_kind          (slot_kind),
    .apb_slot_pf            (slot_reg_pf),
    .apb_slot_index         (slot_reg_index),
    .apb_slot_wdata         (slot_wdata),
    .apb_slot_bank          (slot_bank),
    .apb_slot_addr          (slot_addr),
    .apb_slot_taken         (slot_taken),
    .inject_ready           (inject_ready),
    .inject_taken           (inject_taken),
    .inject_bank            (inject_bank),
    .op_a_valid             (op_a_valid),
    .op_a_bank              (op_a_bank),
    .op_a_addr              (op_a_addr),
    .op_a_rmw               (op_a_rmw),
    .op_a_data              (op_a_data),
    .op_a_we                (op_a_we),
    .op_a_clr               (op_a_clr),
    .op_a_inject            (op_a_inject),
    .op_b_valid             (op_b_valid),
    .op_b_bank              (op_b_bank),
    .op_b_addr              (op_b_addr),
    .op_b_data              (op_b_data),
    .op_b_we                (op_b_we),
    .op_b_clr               (op_b_clr),
    .op_b_inject            (op_b_inject),
    .record_valid           (record_valid),
    .record_debug           (record_debug),
    .record_tag             (record_tag),
    .record_status          (record_status),
    .record_use_return      (record_use_return),
    .record_write           (record_write),
    .record_data            (record_data),
    .record_event_need      (record_event_need),
    .record_code            (record_code),
    .record_func            (record_func),
    .record_trigger         (record_trigger),
    .record_from_register   (record_from_register),
    .record_control_write   (record_control_write)
  );

  // Side-effect unit
  logic        settled_valid;
  logic        settled_ok;
  logic [31:0] settled_value;
  logic [1:0]  settled_event_need;
  logic [2:0]  settled_code;
  logic [11:0] settled_func;
  logic        settled_trigger;
  logic        settled_vf_enable_clear;
  logic        control_clear;
  logic        control_init;
  logic        sweep_valid;
  logic [1:0]  sweep_scope;
  logic [11:0] sweep_func;
  logic [2:0]  sweep_slot;
  logic [38:0] sweep_pf_word;
  logic [38:0] sweep_vf_word;

  cse_side_effect side_effect (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .port_rst_n              (rst_n),
    .scan_en                 (scan_en),
    .trigger_issue           (trigger_issue),
    .event_reserve           (event_reserve),
    .quiet                   (quiet),
    .state_hold              (state_hold),
    .event_room_one          (event_room_one),
    .event_room_two          (event_room_two),
    .config_accepted         (config_accepted),
    .status_accepted         (status_accepted),
    .config_issued           (config_go),
    .status_issued           (status_go),
    .settled_valid           (settled_valid),
    .settled_ok              (settled_ok),
    .settled_value           (settled_value),
    .settled_event_need      (settled_event_need),
    .settled_code            (settled_code),
    .settled_func            (settled_func),
    .settled_trigger         (settled_trigger),
    .settled_vf_enable_clear (settled_vf_enable_clear),
    .evt_valid               (evt_valid),
    .evt_ready               (evt_ready),
    .evt_func                (evt_func),
    .evt_code                (evt_code),
    .evt_value               (evt_value),
    .control_clear           (control_clear),
    .control_init            (control_init),
    .clear_busy              (clear_busy),
    .init_busy               (init_busy),
    .ready                   (ready),
    .sweep_busy              (sweep_busy),
    .sweep_read_valid        (sweep_read_valid),
    .sweep_read_pf           (sweep_read_pf),
    .sweep_read_entry        (sweep_read_entry),
    .sweep_read_value        (sweep_read_value),
    .clear_write             (clear_write),
    .clear_entry             (clear_entry),
    .table_clear             (table_clear),
    .vf_enable               (vf_enable),
    .load_write              (load_write),
    .load_pf                 (load_pf),
    .load_index              (load_index),
    .load_data               (load_data),
    .slot_pf                 (slot_pf),
    .slot_image              (slot_image),
    .slot_index              (slot_index),
    .slot_mapped             (slot_mapped),
    .slot_dword              (slot_dword),
    .reg_pf                  (reg_pf),
    .reg_index               (reg_index),
    .reg_mapped              (reg_mapped),
    .reg_dword               (reg_dword),
    .sweep_valid             (sweep_valid),
    .sweep_scope             (sweep_scope),
    .sweep_func              (sweep_func),
    .sweep_slot              (sweep_slot),
    .sweep_pf_word           (sweep_pf_word),
    .sweep_vf_word           (sweep_vf_word)
  );

  // Spine and banks
  logic [38:0]      inject_mask;
  logic [3:0]       station_ret_valid;
  logic [3:0][31:0] station_ret_data;
  logic [3:0]       station_ret_uncorrectable;
  logic [3:0][3:0]  station_ecc_corrected;
  logic [3:0][3:0]  station_ecc_uncorrectable;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [3:0]       bank_op_a_valid;
    logic [10:0]      bank_op_a_addr;
    logic             bank_op_a_rmw;
    logic             bank_op_a_inject;
    logic [31:0]      bank_op_a_keep;
    logic [31:0]      bank_op_a_set;
    logic [3:0]       bank_op_b_valid;
    logic [10:0]      bank_op_b_addr;
    logic             bank_op_b_inject;
    logic [31:0]      bank_op_b_keep;
    logic [31:0]      bank_op_b_set;
    logic [38:0]      bank_inject_mask;
    logic [3:0]       bank_sweep_valid;
    logic [1:0]       bank_sweep_scope;
    logic [11:0]      bank_sweep_func;
    logic [2:0]       bank_sweep_slot;
    logic [38:0]      bank_sweep_pf_word;
    logic [38:0]      bank_sweep_vf_word;
    logic [3:0]       bank_ret_valid;
    logic [3:0][31:0] bank_ret_data;
    logic [3:0]       bank_ret_uncorrectable;
    logic [3:0]       bank_ecc_corrected;
    logic [3:0]       bank_ecc_uncorrectable;

    cse_spine_station #(
      .CHANNEL (c)
    ) station (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .scan_en                (scan_en),
      .op_a_valid             (op_a_valid),
      .op_a_bank              (op_a_bank),
      .op_a_addr              (op_a_addr),
      .op_a_rmw               (op_a_rmw),
      .op_a_data              (op_a_data),
      .op_a_we                (op_a_we),
      .op_a_clr               (op_a_clr),
      .op_a_inject            (op_a_inject),
      .op_b_valid             (op_b_valid),
      .op_b_bank              (op_b_bank),
      .op_b_addr              (op_b_addr),
      .op_b_data              (op_b_data),
      .op_b_we                (op_b_we),
      .op_b_clr               (op_b_clr),
      .op_b_inject            (op_b_inject),
      .inject_mask            (inject_mask),
      .sweep_valid            (sweep_valid),
      .sweep_scope            (sweep_scope),
      .sweep_func             (sweep_func),
      .sweep_slot             (sweep_slot),
      .sweep_pf_word          (sweep_pf_word),
      .sweep_vf_word          (sweep_vf_word),
      .bank_op_a_valid        (bank_op_a_valid),
      .bank_op_a_addr         (bank_op_a_addr),
      .bank_op_a_rmw          (bank_op_a_rmw),
      .bank_op_a_inject       (bank_op_a_inject),
      .bank_op_a_keep         (bank_op_a_keep),
      .bank_op_a_set          (bank_op_a_set),
      .bank_op_b_valid        (bank_op_b_valid),
      .bank_op_b_addr         (bank_op_b_addr),
      .bank_op_b_inject       (bank_op_b_inject),
      .bank_op_b_keep         (bank_op_b_keep),
      .bank_op_b_set          (bank_op_b_set),
      .bank_inject_mask       (bank_inject_mask),
      .bank_sweep_valid       (bank_sweep_valid),
      .bank_sweep_scope       (bank_sweep_scope),
      .bank_sweep_func        (bank_sweep_func),
      .bank_sweep_slot        (bank_sweep_slot),
      .bank_sweep_pf_word     (bank_sweep_pf_word),
      .bank_sweep_vf_word     (bank_sweep_vf_word),
      .bank_ret_valid         (bank_ret_valid),
      .bank_ret_data          (bank_ret_data),
      .bank_ret_uncorrectable (bank_ret_uncorrectable),
      .bank_ecc_corrected     (bank_ecc_corrected),
      .bank_ecc_uncorrectable (bank_ecc_uncorrectable),
      .ret_valid              (station_ret_valid[c]),
      .ret_data               (station_ret_data[c]),
      .ret_uncorrectable      (station_ret_uncorrectable[c]),
      .ret_ecc_corrected      (station_ecc_corrected[c]),
      .ret_ecc_uncorrectable  (station_ecc_uncorrectable[c])
    );

    // Bus A always returns the word it reads and bus B is always a status-set, a
    // read-modify-write with no return, so those bank inputs are tied here rather
    // than carried through station registers of constant value.
    for (genvar i = 0; i < 4; i++) begin : g_bank
      cse_bank #(
        .BANK (4 * c + i)
      ) bank (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .op_a_valid        (bank_op_a_valid[i]),
        .op_a_addr         (bank_op_a_addr),
        .op_a_rmw          (bank_op_a_rmw),
        .op_a_ret          (1'b1),
        .op_a_inject       (bank_op_a_inject),
        .op_a_keep         (bank_op_a_keep),
        .op_a_set          (bank_op_a_set),
        .op_b_valid        (bank_op_b_valid[i]),
        .op_b_addr         (bank_op_b_addr),
        .op_b_rmw          (1'b1),
        .op_b_ret          (1'b0),
        .op_b_inject       (bank_op_b_inject),
        .op_b_keep         (bank_op_b_keep),
        .op_b_set          (bank_op_b_set),
        .inject_mask       (bank_inject_mask),
        .sweep_valid       (bank_sweep_valid[i]),
        .sweep_scope       (bank_sweep_scope),
        .sweep_func        (bank_sweep_func),
        .sweep_slot        (bank_sweep_slot),
        .sweep_pf_word     (bank_sweep_pf_word),
        .sweep_vf_word     (bank_sweep_vf_word),
        .ret_valid         (bank_ret_valid[i]),
        .ret_data          (bank_ret_data[i]),
        .ret_uncorrectable (bank_ret_uncorrectable[i]),
        .ecc_corrected     (bank_ecc_corrected[i]),
        .ecc_uncorrectable (bank_ecc_uncorrectable[i])
      );
    end
  end

  // Completion queue
  logic        debug_done;
  logic [31:0] debug_data;
  logic        debug_uncorrectable;

  cse_completion completion (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .port_rst_n              (rst_n),
    .scan_en                 (scan_en),
    .record_valid            (record_valid),
    .record_debug            (record_debug),
    .record_tag              (record_tag),
    .record_status           (record_status),
    .record_use_return       (record_use_return),
    .record_write            (record_write),
    .record_data             (record_data),
    .record_event_need       (record_event_need),
    .record_code             (record_code),
    .record_func             (record_func),
    .record_trigger          (record_trigger),
    .record_from_register    (record_from_register),
    .record_control_write    (record_control_write),
    .register_old            (register_old),
    .register_new            (register_new),
    .ret_valid               (station_ret_valid),
    .ret_data                (station_ret_data),
    .ret_uncorrectable       (station_ret_uncorrectable),
    .cpl_valid               (cpl_valid),
    .cpl_ready               (cpl_ready),
    .cpl_tag                 (cpl_tag),
    .cpl_status              (cpl_status),
    .cpl_data                (cpl_data),
    .credit_return           (credit_return),
    .settled_valid           (settled_valid),
    .settled_ok              (settled_ok),
    .settled_value           (settled_value),
    .settled_event_need      (settled_event_need),
    .settled_code            (settled_code),
    .settled_func            (settled_func),
    .settled_trigger         (settled_trigger),
    .settled_vf_enable_clear (settled_vf_enable_clear),
    .debug_done              (debug_done),
    .debug_data              (debug_data),
    .debug_uncorrectable     (debug_uncorrectable)
  );

  // APB, on clk in test mode
  logic        apb_clk;
  logic        apb_request;
  logic        apb_held_write;
  logic [13:0] apb_held_word;
  logic [31:0] apb_held_wdata;
  logic        apb_acknowledge;
  logic [31:0] apb_reply_rdata;

  cse_clock_mux apb_clock_mux (
    .functional_clk (pclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .selected_clk   (apb_clk)
  );

  cse_apb apb (
    .apb_clk     (apb_clk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_rst_n  (core_rst_n),
    .request     (apb_request),
    .held_write  (apb_held_write),
    .held_word   (apb_held_word),
    .held_wdata  (apb_held_wdata),
    .acknowledge (apb_acknowledge),
    .reply_rdata (apb_reply_rdata)
  );

  logic        command_idle;
  logic        command_start;
  logic        command_write;
  logic [13:0] command_word;
  logic [31:0] command_wdata;
  logic        command_abort;
  logic        command_done;
  logic [31:0] command_rdata;

  cse_cdc_handshake crossing (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .presetn       (presetn),
    .request       (apb_request),
    .held_write    (apb_held_write),
    .held_word     (apb_held_word),
    .held_wdata    (apb_held_wdata),
    .acknowledge   (apb_acknowledge),
    .reply_rdata   (apb_reply_rdata),
    .command_idle  (command_idle),
    .command_start (command_start),
    .command_write (command_write),
    .command_word  (command_word),
    .command_wdata (command_wdata),
    .command_abort (command_abort),
    .command_done  (command_done),
    .command_rdata (command_rdata)
  );

  cse_apb_regs apb_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .command_start       (command_start),
    .command_write       (command_write),
    .command_word        (command_word),
    .command_wdata       (command_wdata),
    .command_abort       (command_abort),
    .command_idle        (command_idle),
    .command_done        (command_done),
    .command_rdata       (command_rdata),
    .control_clear       (control_clear),
    .control_init        (control_init),
    .clear_busy          (clear_busy),
    .init_busy           (init_busy),
    .ready               (ready),
    .sweep_busy          (sweep_busy),
    .bus                 (bus),
    .bus_write           (bus_write),
    .bus_write_data      (bus_write_data),
    .template_start      (template_start),
    .template_write      (template_write),
    .template_pf         (template_pf),
    .template_entry      (template_entry),
    .template_word       (template_word),
    .template_wdata      (template_wdata),
    .template_done       (template_done),
    .template_rdata      (template_rdata),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_pf             (slot_reg_pf),
    .slot_index          (slot_reg_index),
    .slot_wdata          (slot_wdata),
    .slot_bank           (slot_bank),
    .slot_addr           (slot_addr),
    .slot_taken          (slot_taken),
    .slot_rdata          (register_old),
    .debug_done          (debug_done),
    .debug_data          (debug_data),
    .debug_uncorrectable (debug_uncorrectable),
    .inject_mask         (inject_mask),
    .inject_ready        (inject_ready),
    .inject_taken        (inject_taken),
    .inject_bank         (inject_bank),
    .ecc_corrected       (station_ecc_corrected),
    .ecc_uncorrectable   (station_ecc_uncorrectable)
  );

endmodule
