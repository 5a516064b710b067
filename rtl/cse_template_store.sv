// Template store: one 256x128 macro per PF and the template stage of the request pipe.
// Each cycle every macro gives one read, taken by the template clear, then an APB
// access, then a sweep read, then the configuration half and the status half of the
// pair in the decode register (configuration first when both want one macro). Every
// read is captured the cycle after it, into the template register in front of issue or,
// while issue holds, into one of two holding entries behind it. Decode launches a read
// only when these three places are sure to have room, so the issue stall never reaches
// the macro pins.
module cse_template_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Decode register, configuration half
  input  logic              config_valid,
  input  logic              config_read,
  input  logic              config_ur,
  input  logic              config_crs,
  input  logic [1:0]        config_pf,
  input  logic [9:0]        config_vf,
  input  logic [6:0]        config_dword,
  input  logic [3:0]        config_be,
  input  logic [31:0]       config_data,
  input  logic [7:0]        config_tag,
  input  logic              config_write,
  input  logic              config_barrier,

  // Decode register, status half
  input  logic              status_valid,
  input  logic              status_read,
  input  logic [1:0]        status_pf,
  input  logic [9:0]        status_vf,
  input  logic [6:0]        status_dword,
  input  logic [31:0]       status_mask,

  output logic              config_launch,
  output logic              status_launch,

  // Template register toward issue, configuration half
  output logic              head_config_valid,
  output logic              head_config_ur,
  output logic              head_config_crs,
  output logic              head_config_slot,
  output logic              head_config_reg,
  output logic [4:0]        head_config_index,
  output logic              head_config_is_vf,
  output logic [1:0]        head_config_pf,
  output logic [9:0]        head_config_vf,
  output logic [3:0]        head_config_bank,
  output logic [10:0]       head_config_addr,
  output logic              head_config_write,
  output logic [31:0]       head_config_data,
  output logic [31:0]       head_config_we,
  output logic [31:0]       head_config_clr,
  output logic [7:0]        head_config_tag,
  output logic [2:0]        head_config_code,
  output logic [1:0]        head_config_event_need,
  output logic              head_config_trigger,
  output logic              head_config_barrier,

  // Template register toward issue, status half
  output logic              head_status_valid,
  output logic              head_status_slot,
  output logic              head_status_reg,
  output logic [4:0]        head_status_index,
  output logic              head_status_is_vf,
  output logic [1:0]        head_status_pf,
  output logic [9:0]        head_status_vf,
  output logic [3:0]        head_status_bank,
  output logic [10:0]       head_status_addr,
  output logic [31:0]       head_status_we,

  // Template register of the next cycle, for issue to look ahead
  output logic              head_load,
  output logic              next_config_is_vf,
  output logic [1:0]        next_config_pf,
  output logic [9:0]        next_config_vf,
  output logic [3:0]        next_config_bank,
  output logic [10:0]       next_config_addr,
  output logic              next_status_is_vf,
  output logic [1:0]        next_status_pf,
  output logic [9:0]        next_status_vf,
  output logic [3:0]        next_status_bank,
  output logic [10:0]       next_status_addr,

  input  logic              config_go,
  input  logic              status_go,

  // Sweep reads, value the cycle after the request
  input  logic              sweep_read_valid,
  input  logic [1:0]        sweep_read_pf,
  input  logic [7:0]        sweep_read_entry,
  output logic [31:0]       sweep_read_value,

  // Template clear, one entry of all four macros per cycle
  input  logic              clear_write,
  input  logic [7:0]        clear_entry,

  // APB template access, fields held from start to done
  input  logic              apb_start,
  input  logic              apb_write,
  input  logic [1:0]        apb_pf,
  input  logic [7:0]        apb_entry,
  input  logic [1:0]        apb_word,
  input  logic [31:0]       apb_wdata,
  output logic              apb_done,
  output logic [31:0]       apb_rdata,

  // Committed entries toward the slot and register tables
  output logic              commit_valid,
  output logic [1:0]        commit_pf,
  output logic [7:0]        commit_entry,
  output logic [1:0]        commit_kind,
  output logic [4:0]        commit_index
);

  // Template entry fields
  localparam int unsigned VALUE_LSB = 0;
  localparam int unsigned WRITABLE_LSB = 32;
  localparam int unsigned RW1C_LSB = 64;
  localparam int unsigned KIND_LSB = 96;
  localparam int unsigned INDEX_LSB = 98;
  localparam int unsigned CODE_LSB = 103;

  // APB request state
  logic apb_pending;
  logic apb_grant;
  logic apb_execute;
  logic apb_staging_write;
  logic apb_read_done;
  logic apb_commit;

  assign apb_staging_write = apb_start & apb_write & (apb_word != 2'd3);

  // Macro busy flags, all from flops
  logic [3:0] macro_busy;

  for (genvar p = 0; p < 4; p++) begin : g_busy
    assign macro_busy[p] = clear_write | (sweep_read_valid & (sweep_read_pf == p)) | (apb_grant & (apb_pf == p));
  end

  // A sweep read on the same macro pushes the granted APB access back a cycle
  assign apb_execute = apb_grant & !clear_write & !(sweep_read_valid & (sweep_read_pf == apb_pf));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
      apb_grant <= 1'b0;
    end else begin
      if (apb_start && !apb_staging_write) begin
        apb_pending <= 1'b1;
      end else if (apb_execute) begin
        apb_pending <= 1'b0;
      end
      if (apb_execute) begin
        apb_grant <= 1'b0;
      end else if (apb_pending && !clear_write) begin
        apb_grant <= 1'b1;
      end
    end
  end

  // Staging register for entry words 0 to 2
  logic [95:0] staging;
  logic        staging_clk;

  cse_clock_gate staging_gate (
    .clk       (clk),
    .enable    (apb_staging_write),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    case (apb_word)
      2'd0: staging[31:0] <= apb_wdata;
      2'd1: staging[63:32] <= apb_wdata;
      default: staging[95:64] <= apb_wdata;
    endcase
  end

  assign apb_commit = apb_execute & apb_write;

  // Launch from the decode register. A read may start when the filled places plus the
  // read in flight leave one free, whatever issue does meanwhile.
  logic [1:0] queue_count;
  logic       read_valid;
  logic       queue_room;
  logic       same_macro;

  assign queue_room = ({1'b0, queue_count} + {2'b00, read_valid}) <= 3'd2;
  assign same_macro = config_valid & config_read & (config_pf == status_pf);

  assign config_launch = config_valid & queue_room & (!config_read | !macro_busy[config_pf]);
  assign status_launch = status_valid & queue_room & (!config_valid | config_launch) & (!status_read | (!macro_busy[status_pf] & !same_macro));

  // Macro ports
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][7:0]   macro_address;
  logic [127:0]      macro_write_data;
  logic [3:0][127:0] macro_read_data;
  logic [7:0]        config_address;
  logic [7:0]        status_address;

  assign config_address = {config_vf != 10'd0, config_dword};
  assign status_address = {status_vf != 10'd0, status_dword};
  assign macro_write_data = clear_write ? 128'd0 : {apb_wdata, staging};

  for (genvar p = 0; p < 4; p++) begin : g_macro
    logic apb_here;
    logic sweep_here;
    logic config_here;
    logic status_here;

    assign apb_here = apb_execute & (apb_pf == p);
    assign sweep_here = sweep_read_valid & (sweep_read_pf == p);
    assign config_here = config_launch & config_read & (config_pf == p);
    assign status_here = status_launch & status_read & (status_pf == p);

    assign macro_enable[p] = clear_write | apb_here | sweep_here | config_here | status_here;
    assign macro_write[p] = clear_write | (apb_here & apb_write);

    always_comb begin
      if (clear_write) begin
        macro_address[p] = clear_entry;
      end else if (apb_here) begin
        macro_address[p] = apb_entry;
      end else if (sweep_here) begin
        macro_address[p] = sweep_read_entry;
      end else if (config_here) begin
        macro_address[p] = config_address;
      end else begin
        macro_address[p] = status_address;
      end
    end

    cse_template_sram macro (
      .clk        (clk),
      .enable     (macro_enable[p]),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[p])
    );
  end

  // APB read data and done, the cycle after the macro access
  logic [1:0] apb_read_pf;
  logic [1:0] apb_read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_read_done <= 1'b0;
      apb_done <= 1'b0;
    end else begin
      apb_read_done <= apb_execute & !apb_write;
      apb_done <= apb_staging_write | apb_commit | (apb_execute & !apb_write);
    end
  end

  always_ff @(posedge clk) begin
    if (apb_execute) begin
      apb_read_pf <= apb_pf;
      apb_read_word <= apb_word;
    end
  end

  logic [127:0] apb_read_entry;
  logic [31:0]  apb_read_word_data;

  assign apb_read_entry = macro_read_data[apb_read_pf];

  always_comb begin
    case (apb_read_word)
      2'd0: apb_read_word_data = apb_read_entry[31:0];
      2'd1: apb_read_word_data = apb_read_entry[63:32];
      2'd2: apb_read_word_data = apb_read_entry[95:64];
      default: apb_read_word_data = apb_read_entry[127:96];
    endcase
  end

  assign apb_rdata = apb_read_done ? apb_read_word_data : 32'd0;

  // Commit toward the tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= apb_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_commit) begin
      commit_pf <= apb_pf;
      commit_entry <= apb_entry;
      commit_kind <= apb_wdata[KIND_LSB-96 +: 2];
      commit_index <= apb_wdata[INDEX_LSB-96 +: 5];
    end
  end

  // Sweep read data
  logic [1:0]   sweep_pf_delayed;
  logic [127:0] sweep_read_entry_data;

  always_ff @(posedge clk) begin
    sweep_pf_delayed <= sweep_read_pf;
  end

  assign sweep_read_entry_data = macro_read_data[sweep_pf_delayed];
  assign sweep_read_value = sweep_read_entry_data[31:0];

  // Read stage, edge 2
  logic        read_config;
  logic        read_status;
  logic        read_config_read;
  logic        read_config_ur;
  logic        read_config_crs;
  logic [1:0]  read_config_pf;
  logic [9:0]  read_config_vf;
  logic [3:0]  read_config_be;
  logic [31:0] read_config_data;
  logic [7:0]  read_config_tag;
  logic        read_config_write;
  logic        read_config_barrier;
  logic        read_status_read;
  logic [1:0]  read_status_pf;
  logic [9:0]  read_status_vf;
  logic [31:0] read_status_mask;

  assign read_valid = read_config | read_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_config <= 1'b0;
      read_status <= 1'b0;
    end else begin
      read_config <= config_launch;
      read_status <= status_launch;
    end
  end

  logic read_config_clk;
  logic read_status_clk;

  cse_clock_gate read_config_gate (
    .clk       (clk),
    .enable    (config_launch),
    .scan_en   (scan_en),
    .gated_clk (read_config_clk)
  );

  cse_clock_gate read_status_gate (
    .clk       (clk),
    .enable    (status_launch),
    .scan_en   (scan_en),
    .gated_clk (read_status_clk)
  );

  always_ff @(posedge read_config_clk) begin
    read_config_read <= config_read;
    read_config_ur <= config_ur;
    read_config_crs <= config_crs;
    read_config_pf <= config_pf;
    read_config_vf <= config_vf;
    read_config_be <= config_be;
    read_config_data <= config_data;
    read_config_tag <= config_tag;
    read_config_write <= config_write;
    read_config_barrier <= config_barrier;
  end

  always_ff @(posedge read_status_clk) begin
    read_status_read <= status_read;
    read_status_pf <= status_pf;
    read_status_vf <= status_vf;
    read_status_mask <= status_mask;
  end

  // Configuration entry as the issue stage wants it
  logic [127:0] config_macro_data;
  logic [106:0] config_entry;
  logic [1:0]   config_kind;
  logic [4:0]   config_index;
  logic [3:0]   config_code;
  logic         config_is_vf;
  logic         config_slot;
  logic         config_reg;
  logic [31:0]  config_bytes;
  logic [31:0]  config_writable;
  logic [31:0]  config_rw1c;
  logic         config_flr;
  logic         config_any_byte;
  logic         config_enable_clear;
  logic [2:0]   config_event_code;
  logic [1:0]   config_event_need;
  logic         config_trigger;

  assign config_macro_data = macro_read_data[read_config_pf];
  assign config_entry = read_config_read ? config_macro_data[106:0] : 107'd0;
  assign config_kind = config_entry[KIND_LSB +: 2];
  assign config_index = config_entry[INDEX_LSB +: 5];
  assign config_code = config_entry[CODE_LSB +: 4];
  assign config_is_vf = read_config_vf != 10'd0;

  // A VF entry of kind 2, a register above 19 and kind 3 all count as no state
  assign config_slot = config_kind == 2'd1;
  assign config_reg = config_kind == 2'd2 & !config_is_vf & (config_index < 5'd20);

  assign config_bytes = {{8{read_config_be[3]}}, {8{read_config_be[2]}}, {8{read_config_be[1]}}, {8{read_config_be[0]}}};
  assign config_writable = config_entry[WRITABLE_LSB +: 32];
  assign config_rw1c = config_entry[RW1C_LSB +: 32];
  assign config_flr = read_config_be[1] & read_config_data[15];
  assign config_any_byte = read_config_be != 4'd0;

  // Only a PF write to SR-IOV Control that can clear VF Enable may start a sweep
  assign config_enable_clear = config_reg & (config_index == 5'd0) & read_config_be[0]
                             & (config_writable[0] & !config_rw1c[0] & !read_config_data[0]
                                | config_rw1c[0] & read_config_data[0]);

  // Events. FLR sends one only when Initiate FLR is written, and a PF FLR keeps a
  // second place for the VF Enable event that may follow it.
  always_comb begin
    config_event_code = 3'd0;
    config_event_need = 2'd0;
    config_trigger = 1'b0;
    if (read_config_write) begin
      case (config_code)
        4'd1: begin
          if (config_flr) begin
            config_event_code = 3'd1;
            config_event_need = config_is_vf ? 2'd1 : 2'd2;
            config_trigger = 1'b1;
          end
        end
        4'd2, 4'd3: begin
          if (config_any_byte) begin
            config_event_code = config_code[2:0];
            config_event_need = 2'd1;
          end
        end
        4'd4: begin
          if (config_any_byte) begin
            config_event_code = 3'd4;
            config_event_need = 2'd1;
            config_trigger = config_enable_clear;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Status entry
  logic [127:0] status_macro_data;
  logic [38:0] status_entry;
  logic [31:0] status_rw1c;
  logic [1:0]  status_kind;
  logic [4:0]  status_index;
  logic        status_is_vf;

  assign status_macro_data = macro_read_data[read_status_pf];
  assign status_entry = read_status_read ? status_macro_data[CODE_LSB-1:RW1C_LSB] : 39'd0;
  assign status_rw1c = status_entry[31:0];
  assign status_kind = status_entry[KIND_LSB-RW1C_LSB +: 2];
  assign status_index = status_entry[INDEX_LSB-RW1C_LSB +: 5];
  assign status_is_vf = read_status_vf != 10'd0;

  // Entries as issue wants them, formed from the macro word at edge 3
  typedef struct packed {
    logic        valid;
    logic        ur;
    logic        crs;
    logic        slot;
    logic        pf_register;
    logic [4:0]  index;
    logic        is_vf;
    logic [1:0]  pf;
    logic [9:0]  vf;
    logic [3:0]  bank;
    logic [10:0] addr;
    logic        write;
    logic [31:0] data;
    logic [31:0] we;
    logic [31:0] clr;
    logic [7:0]  tag;
    logic [2:0]  code;
    logic [1:0]  event_need;
    logic        trigger;
    logic        barrier;
  } config_entry_t;

  typedef struct packed {
    logic        valid;
    logic        slot;
    logic        pf_register;
    logic [4:0]  index;
    logic        is_vf;
    logic [1:0]  pf;
    logic [9:0]  vf;
    logic [3:0]  bank;
    logic [10:0] addr;
    logic [31:0] we;
  } status_entry_t;

  config_entry_t config_push;
  status_entry_t status_push;

  // Writes to a dword without state keep the template value for the event
  always_comb begin
    config_push.valid = read_config;
    config_push.ur = read_config_ur;
    config_push.crs = read_config_crs;
    config_push.slot = config_slot;
    config_push.pf_register = config_reg;
    config_push.index = config_index;
    config_push.is_vf = config_is_vf;
    config_push.pf = read_config_pf;
    config_push.vf = read_config_vf;
    config_push.bank = read_config_vf[3:0] ^ {read_config_pf, 2'b00};
    config_push.addr = {read_config_pf, read_config_vf[9:4], config_index[2:0]};
    config_push.write = read_config_write;
    config_push.data = read_config_write & (config_slot | config_reg) ? read_config_data : config_entry[VALUE_LSB +: 32];
    config_push.we = config_writable & ~config_rw1c & config_bytes;
    config_push.clr = config_rw1c & config_bytes & read_config_data;
    config_push.tag = read_config_tag;
    config_push.code = config_event_code;
    config_push.event_need = config_event_need;
    config_push.trigger = config_trigger;
    config_push.barrier = read_config_barrier;
  end

  always_comb begin
    status_push.valid = read_status;
    status_push.slot = status_kind == 2'd1;
    status_push.pf_register = status_kind == 2'd2 & !status_is_vf & (status_index < 5'd20);
    status_push.index = status_index;
    status_push.is_vf = status_is_vf;
    status_push.pf = read_status_pf;
    status_push.vf = read_status_vf;
    status_push.bank = read_status_vf[3:0] ^ {read_status_pf, 2'b00};
    status_push.addr = {read_status_pf, read_status_vf[9:4], status_index[2:0]};
    status_push.we = read_status_mask & status_rw1c;
  end

  // Holding entries behind the template register
  config_entry_t       config_hold [2];
  status_entry_t       status_hold [2];
  logic [1:0]          hold_count;
  logic                hold_write;
  logic                hold_read;
  logic                head_full;
  logic                head_take;
  logic                from_hold;
  logic                push_to_head;
  logic                push_to_hold;
  logic                config_done;
  logic                queue_pop;

  assign head_take = !head_full | queue_pop;
  assign from_hold = head_take & (hold_count != 2'd0);
  assign push_to_head = read_valid & head_take & (hold_count == 2'd0);
  assign push_to_hold = read_valid & !push_to_head;
  assign queue_count = {1'b0, head_full} + hold_count;

  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic          entry_clk;
    config_entry_t config_stored;
    status_entry_t status_stored;
    logic entry_enable;

    assign entry_enable = push_to_hold & (hold_write == i);

    cse_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      config_stored <= config_push;
      status_stored <= status_push;
    end

    assign config_hold[i] = config_stored;
    assign status_hold[i] = status_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_write <= 1'b0;
      hold_read <= 1'b0;
      head_full <= 1'b0;
      config_done <= 1'b0;
    end else begin
      hold_count <= hold_count + {1'b0, push_to_hold} - {1'b0, from_hold};
      if (push_to_hold) begin
        hold_write <= !hold_write;
      end
      if (from_hold) begin
        hold_read <= !hold_read;
      end
      if (head_take) begin
        head_full <= (hold_count != 2'd0) | read_valid;
      end
      config_done <= !queue_pop & (config_done | config_go);
    end
  end

  // Template register, edge 3. Only its clock enable depends on the issue decision.
  // The register loads only when it is taken, and then it takes the oldest holding
  // entry if there is one, so the data select needs the fill alone.
  config_entry_t config_head;
  status_entry_t status_head;
  config_entry_t config_incoming;
  status_entry_t status_incoming;
  logic          head_clk;

  assign config_incoming = hold_count != 2'd0 ? config_hold[hold_read] : config_push;
  assign status_incoming = hold_count != 2'd0 ? status_hold[hold_read] : status_push;
  assign head_load = from_hold | push_to_head;

  cse_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    config_head <= config_incoming;
    status_head <= status_incoming;
  end

  assign next_config_is_vf = config_incoming.is_vf;
  assign next_config_pf = config_incoming.pf;
  assign next_config_vf = config_incoming.vf;
  assign next_config_bank = config_incoming.bank;
  assign next_config_addr = config_incoming.addr;
  assign next_status_is_vf = status_incoming.is_vf;
  assign next_status_pf = status_incoming.pf;
  assign next_status_vf = status_incoming.vf;
  assign next_status_bank = status_incoming.bank;
  assign next_status_addr = status_incoming.addr;

  assign head_config_valid = head_full & config_head.valid & !config_done;
  assign head_status_valid = head_full & status_head.valid;
  assign queue_pop = head_full & (!head_config_valid | config_go) & (!head_status_valid | status_go);

  assign head_config_ur = config_head.ur;
  assign head_config_crs = config_head.crs;
  assign head_config_slot = config_head.slot;
  assign head_config_reg = config_head.pf_register;
  assign head_config_index = config_head.index;
  assign head_config_is_vf = config_head.is_vf;
  assign head_config_pf = config_head.pf;
  assign head_config_vf = config_head.vf;
  assign head_config_bank = config_head.bank;
  assign head_config_addr = config_head.addr;
  assign head_config_write = config_head.write;
  assign head_config_data = config_head.data;
  assign head_config_we = config_head.we;
  assign head_config_clr = config_head.clr;
  assign head_config_tag = config_head.tag;
  assign head_config_code = config_head.code;
  assign head_config_event_need = config_head.event_need;
  assign head_config_trigger = config_head.trigger;
  assign head_config_barrier = config_head.barrier;

  assign head_status_slot = status_head.slot;
  assign head_status_reg = status_head.pf_register;
  assign head_status_index = status_head.index;
  assign head_status_is_vf = status_head.is_vf;
  assign head_status_pf = status_head.pf;
  assign head_status_vf = status_head.vf;
  assign head_status_bank = status_head.bank;
  assign head_status_addr = status_head.addr;
  assign head_status_we = status_head.we;

endmodule
