// Issue stage and hazard interlock. Each cycle we decide whether the pair in the
// template register may go: the configuration half first, then the status half. A half
// that needs a bank waits while its slot has a read-modify-write issued in the last
// three cycles or its bank's write buffer could overflow, a half that needs state waits
// during a sweep or behind a write that can start one, and a coded write waits for
// event queue room. The decision also stalls the pipe behind it in the same cycle,
// so we prepare its inputs a cycle ahead: the slot hazard, the full buffer and the
// existence of the function are judged for the template register of the next cycle
// and kept in flops, and an APB access takes the slot only in a cycle it reserved.
module cse_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Template register, configuration half
  input  logic             head_config_valid,
  input  logic             head_config_ur,
  input  logic             head_config_crs,
  input  logic             head_config_slot,
  input  logic             head_config_reg,
  input  logic [4:0]       head_config_index,
  input  logic             head_config_is_vf,
  input  logic [1:0]       head_config_pf,
  input  logic [9:0]       head_config_vf,
  input  logic [3:0]       head_config_bank,
  input  logic [10:0]      head_config_addr,
  input  logic             head_config_write,
  input  logic [31:0]      head_config_data,
  input  logic [31:0]      head_config_we,
  input  logic [31:0]      head_config_clr,
  input  logic [7:0]       head_config_tag,
  input  logic [2:0]       head_config_code,
  input  logic [1:0]       head_config_event_need,
  input  logic             head_config_trigger,
  input  logic             head_config_barrier,

  // Template register, status half
  input  logic             head_status_valid,
  input  logic             head_status_slot,
  input  logic             head_status_reg,
  input  logic [4:0]       head_status_index,
  input  logic             head_status_is_vf,
  input  logic [1:0]       head_status_pf,
  input  logic [9:0]       head_status_vf,
  input  logic [3:0]       head_status_bank,
  input  logic [10:0]      head_status_addr,
  input  logic [31:0]      head_status_we,

  // Template register of the next cycle, when it loads
  input  logic             head_load,
  input  logic             next_config_is_vf,
  input  logic [1:0]       next_config_pf,
  input  logic [9:0]       next_config_vf,
  input  logic [3:0]       next_config_bank,
  input  logic [10:0]      next_config_addr,
  input  logic             next_status_is_vf,
  input  logic [1:0]       next_status_pf,
  input  logic [9:0]       next_status_vf,
  input  logic [3:0]       next_status_bank,
  input  logic [10:0]      next_status_addr,

  output logic             config_go,
  output logic             status_go,
  output logic             barrier_release,

  // VF Enable and NumVFs after this edge, and the PFs where a write landing at the
  // edge after changes them
  input  logic [3:0]       vf_enable_next,
  input  logic [3:0][15:0] num_vfs_next,
  input  logic [3:0]       existence_pending,

  // PF register file ports, merged there a cycle later
  output logic [1:0]       a_pf,
  output logic [4:0]       a_index,
  output logic             a_write,
  output logic             a_intent,
  output logic [31:0]      a_data,
  output logic [31:0]      a_we,
  output logic [31:0]      a_clr,
  output logic             a_access,
  output logic [1:0]       b_pf,
  output logic [4:0]       b_index,
  output logic             b_write,
  output logic             b_intent,
  output logic [31:0]      b_set,

  // Side-effect unit
  input  logic             state_hold,
  input  logic             event_room_one,
  input  logic             event_room_two,
  output logic             trigger_issue,
  output logic [1:0]       event_reserve,
  output logic             quiet,

  // APB access through the issue slot, request held until taken
  input  logic             apb_slot_valid,
  input  logic [1:0]       apb_slot_kind,
  input  logic [1:0]       apb_slot_pf,
  input  logic [4:0]       apb_slot_index,
  input  logic [31:0]      apb_slot_wdata,
  input  logic [3:0]       apb_slot_bank,
  input  logic [10:0]      apb_slot_addr,
  output logic             apb_slot_taken,

  // Error injection
  input  logic             inject_ready,
  output logic             inject_taken,
  output logic [3:0]       inject_bank,

  // Issue register: operation bus A (configuration and APB debug reads)
  output logic             op_a_valid,
  output logic [3:0]       op_a_bank,
  output logic [10:0]      op_a_addr,
  output logic             op_a_rmw,
  output logic [31:0]      op_a_data,
  output logic [31:0]      op_a_we,
  output logic [31:0]      op_a_clr,
  output logic             op_a_inject,

  // Issue register: operation bus B (status-sets)
  output logic             op_b_valid,
  output logic [3:0]       op_b_bank,
  output logic [10:0]      op_b_addr,
  output logic [31:0]      op_b_data,
  output logic [31:0]      op_b_we,
  output logic [31:0]      op_b_clr,
  output logic             op_b_inject,

  // Issue register: completion record
  output logic             record_valid,
  output logic             record_debug,
  output logic [7:0]       record_tag,
  output logic [2:0]       record_status,
  output logic             record_use_return,
  output logic             record_write,
  output logic [31:0]      record_data,
  output logic [1:0]       record_event_need,
  output logic [2:0]       record_code,
  output logic [11:0]      record_func,
  output logic             record_trigger,
  output logic             record_from_register,
  output logic             record_control_write
);

  localparam logic [1:0] APB_REG_READ = 2'd0;
  localparam logic [1:0] APB_REG_WRITE = 2'd1;
  localparam logic [1:0] APB_DEBUG_READ = 2'd2;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CRS = 3'b010;

  // Read-modify-writes of the last three cycles, both buses, newest first
  logic [2:0]       history_a_rmw;
  logic [2:0][3:0]  history_a_bank;
  logic [2:0][10:0] history_a_addr;
  logic [2:0]       history_b_rmw;
  logic [2:0][3:0]  history_b_bank;
  logic [2:0][10:0] history_b_addr;

  // Bank write-buffer model: fill after the reads already issued have taken the port,
  // and whether the bank is full, both kept for the cycle ahead
  logic [15:0][1:0] buffer_fill;
  logic [15:0]      writeback_due;
  logic [15:0]      bank_full;

  // Write-backs due three cycles after this issue come from the oldest history entry
  for (genvar b = 0; b < 16; b++) begin : g_due
    assign writeback_due[b] = (history_a_rmw[2] & (history_a_bank[2] == b)) | (history_b_rmw[2] & (history_b_bank[2] == b));
  end

  // Judged a cycle ahead (below): slot hazard and existence of each half. A PF
  // register write merges a cycle after its issue, so a VF access of that PF also
  // waits one cycle when such a write changes VF Enable or NumVFs.
  logic config_slot_busy;
  logic status_slot_busy;
  logic config_exists;
  logic status_exists;
  logic config_existence_wait;
  logic status_existence_wait;

  assign config_existence_wait = !head_config_crs & head_config_is_vf & existence_pending[head_config_pf];
  assign status_existence_wait = head_status_slot & head_status_is_vf & existence_pending[head_status_pf];

  // APB slot. A pending access reserves the next cycle when that cycle's state will
  // let it go, and then takes the slot from the reservation flop, so the debug
  // hazard compare never reaches the streams' decision.
  logic apb_take_q;
  logic apb_go;
  logic apb_debug;
  logic apb_reg_write;

  assign apb_debug = apb_slot_kind == APB_DEBUG_READ;
  assign apb_reg_write = apb_slot_kind == APB_REG_WRITE;
  assign apb_go = apb_take_q & apb_slot_valid;
  assign apb_slot_taken = apb_go;

  // Configuration half
  logic [1:0] config_event_need;
  logic       config_bank_op;
  logic       config_trigger;
  logic       config_needs_hold;
  logic       config_event_block;
  logic       config_block;

  assign config_event_need = config_exists ? head_config_event_need : 2'd0;
  assign config_bank_op = head_config_slot & config_exists;
  assign config_trigger = head_config_trigger & config_exists;
  assign config_needs_hold = config_bank_op | head_config_reg | (config_event_need != 2'd0);
  assign config_event_block = (config_event_need == 2'd1 & !event_room_one) | (config_event_need == 2'd2 & !event_room_two);

  assign config_block = apb_go
                      | (config_needs_hold & state_hold)
                      | (config_bank_op & (config_slot_busy | bank_full[head_config_bank]))
                      | config_existence_wait
                      | config_event_block;

  assign config_go = head_config_valid & !config_block;

  // Status half. It never passes a configuration half of its own pair, and waits a
  // cycle when that half takes its bank.
  logic status_bank_op;
  logic status_needs_state;
  logic status_block;

  assign status_bank_op = head_status_slot & status_exists;
  assign status_needs_state = status_bank_op | head_status_reg;

  assign status_block = apb_go
                      | (head_config_valid & !config_go)
                      | (status_needs_state & state_hold)
                      | status_existence_wait
                      | (status_needs_state & head_config_valid & config_trigger)
                      | (status_bank_op & (status_slot_busy | bank_full[head_status_bank]))
                      | (status_bank_op & head_config_valid & config_bank_op & (head_config_bank == head_status_bank));

  assign status_go = head_status_valid & !status_block;

  assign barrier_release = config_go & head_config_barrier;
  assign trigger_issue = config_go & config_trigger;
  assign event_reserve = config_go ? config_event_need : 2'd0;

  // PF register ports. The APB owns port A only in the cycle it takes, and the
  // register file reads port A's register in the cycle after.
  assign a_pf = apb_go ? apb_slot_pf : head_config_pf;
  assign a_index = apb_go ? apb_slot_index : head_config_index;
  assign a_intent = apb_go ? apb_reg_write : head_config_valid & head_config_reg & head_config_write;
  assign a_write = (apb_go & apb_reg_write) | (config_go & head_config_reg & head_config_write);
  assign a_data = apb_go ? apb_slot_wdata : head_config_data;
  assign a_we = apb_go ? 32'hffff_ffff : head_config_we;
  assign a_clr = apb_go ? 32'd0 : head_config_clr;
  assign a_access = apb_go ? !apb_debug : head_config_valid & head_config_reg;

  assign b_pf = head_status_pf;
  assign b_index = head_status_index;
  assign b_intent = head_status_valid & head_status_reg;
  assign b_write = status_go & head_status_reg;
  assign b_set = head_status_we;

  // Error injection goes with the first slot write, configuration first
  logic config_slot_write;
  logic status_slot_write;
  logic inject_a;
  logic inject_b;

  assign config_slot_write = config_go & config_bank_op & head_config_write;
  assign status_slot_write = status_go & status_bank_op;
  assign inject_a = inject_ready & config_slot_write;
  assign inject_b = inject_ready & status_slot_write & !config_slot_write;
  assign inject_taken = inject_a | inject_b;
  assign inject_bank = inject_a ? head_config_bank : head_status_bank;

  // Bus A and B valids
  logic       a_issue;
  logic       b_issue;
  logic [3:0] op_a_bank_next;

  assign a_issue = (apb_go & apb_debug) | (config_go & config_bank_op);
  assign b_issue = status_go & status_bank_op;
  assign op_a_bank_next = apb_go ? apb_slot_bank : head_config_bank;

  // Issue register, bus A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_a_valid <= 1'b0;
      op_b_valid <= 1'b0;
    end else begin
      op_a_valid <= a_issue;
      op_b_valid <= b_issue;
    end
  end

  logic op_a_clk;

  cse_clock_gate op_a_gate (
    .clk       (clk),
    .enable    (a_issue),
    .scan_en   (scan_en),
    .gated_clk (op_a_clk)
  );

  always_ff @(posedge op_a_clk) begin
    op_a_bank <= op_a_bank_next;
    op_a_addr <= apb_go ? apb_slot_addr : head_config_addr;
    op_a_rmw <= !apb_go & head_config_write;
    op_a_data <= head_config_data;
    op_a_we <= head_config_we;
    op_a_clr <= head_config_clr;
    op_a_inject <= inject_a;
  end

  // Issue register, bus B. A status-set sets its bits with data all ones.
  logic op_b_clk;

  cse_clock_gate op_b_gate (
    .clk       (clk),
    .enable    (b_issue),
    .scan_en   (scan_en),
    .gated_clk (op_b_clk)
  );

  always_ff @(posedge op_b_clk) begin
    op_b_bank <= head_status_bank;
    op_b_addr <= head_status_addr;
    op_b_we <= head_status_we;
    op_b_inject <= inject_b;
  end

  assign op_b_data = 32'hffff_ffff;
  assign op_b_clr = 32'd0;

  // Lookahead. The template register of the next cycle holds the entry that stays or
  // the one that the template store loads, so we judge both against next cycle's
  // history and PF registers and let the load pick at the end. The next history holds
  // this cycle's slot writes and the two newest entries. Candidates are, in order,
  // the configuration half that stays or loads, then the status half.
  logic [3:0]       candidate_is_vf;
  logic [3:0][1:0]  candidate_pf;
  logic [3:0][9:0]  candidate_vf;
  logic [3:0][3:0]  candidate_bank;
  logic [3:0][10:0] candidate_addr;
  logic [3:0]       candidate_busy;
  logic [3:0]       candidate_exists;
  logic [3:0][9:0]  vf_limit_next;

  assign candidate_is_vf = {next_status_is_vf, head_status_is_vf, next_config_is_vf, head_config_is_vf};
  assign candidate_pf = {next_status_pf, head_status_pf, next_config_pf, head_config_pf};
  assign candidate_vf = {next_status_vf, head_status_vf, next_config_vf, head_config_vf};
  assign candidate_bank = {next_status_bank, head_status_bank, next_config_bank, head_config_bank};
  assign candidate_addr = {next_status_addr, head_status_addr, next_config_addr, head_config_addr};

  for (genvar p = 0; p < 4; p++) begin : g_limit
    assign vf_limit_next[p] = num_vfs_next[p][15:10] != 6'd0 ? 10'd1023 : num_vfs_next[p][9:0];
  end

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    logic config_match;
    logic status_match;
    logic history_match;

    assign config_match = (candidate_bank[c] == head_config_bank) & (candidate_addr[c] == head_config_addr);
    assign status_match = (candidate_bank[c] == head_status_bank) & (candidate_addr[c] == head_status_addr);

    always_comb begin
      history_match = 1'b0;
      for (int j = 0; j < 2; j++) begin
        history_match = history_match | (history_a_rmw[j] & (history_a_bank[j] == candidate_bank[c]) & (history_a_addr[j] == candidate_addr[c]));
        history_match = history_match | (history_b_rmw[j] & (history_b_bank[j] == candidate_bank[c]) & (history_b_addr[j] == candidate_addr[c]));
      end
    end

    assign candidate_busy[c] = history_match | (config_slot_write & config_match) | (status_slot_write & status_match);
    assign candidate_exists[c] = !candidate_is_vf[c] | (vf_enable_next[candidate_pf[c]] & (candidate_vf[c] <= vf_limit_next[candidate_pf[c]]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_slot_busy <= 1'b0;
      status_slot_busy <= 1'b0;
    end else begin
      config_slot_busy <= head_load ? candidate_busy[1] : candidate_busy[0];
      status_slot_busy <= head_load ? candidate_busy[3] : candidate_busy[2];
    end
  end

  always_ff @(posedge clk) begin
    config_exists <= head_load ? candidate_exists[1] : candidate_exists[0];
    status_exists <= head_load ? candidate_exists[3] : candidate_exists[2];
  end

  // APB reservation for the next cycle, judged like the lookahead. A sweep can start
  // only from a trigger write issued now, so state_hold | trigger_issue covers the
  // next cycle's hold.
  logic apb_hold_next;
  logic debug_busy_next;
  logic debug_due_next;
  logic debug_full_next;
  logic apb_ready_next;

  assign apb_hold_next = state_hold | trigger_issue;

  always_comb begin
    debug_busy_next = (config_slot_write & (head_config_bank == apb_slot_bank) & (head_config_addr == apb_slot_addr))
                    | (status_slot_write & (head_status_bank == apb_slot_bank) & (head_status_addr == apb_slot_addr));
    for (int j = 0; j < 2; j++) begin
      debug_busy_next = debug_busy_next | (history_a_rmw[j] & (history_a_bank[j] == apb_slot_bank) & (history_a_addr[j] == apb_slot_addr));
      debug_busy_next = debug_busy_next | (history_b_rmw[j] & (history_b_bank[j] == apb_slot_bank) & (history_b_addr[j] == apb_slot_addr));
    end
  end

  // The fill after this cycle is the fill with its due write-back, less one if no
  // read takes the port, so the issue decision only picks between two flop compares.
  logic [1:0] debug_fill_with_due;
  logic       debug_read_now;

  assign debug_fill_with_due = buffer_fill[apb_slot_bank] + {1'b0, writeback_due[apb_slot_bank]};
  assign debug_read_now = (config_go & config_bank_op & (head_config_bank == apb_slot_bank)) | (status_go & status_bank_op & (head_status_bank == apb_slot_bank));
  assign debug_due_next = (history_a_rmw[1] & (history_a_bank[1] == apb_slot_bank)) | (history_b_rmw[1] & (history_b_bank[1] == apb_slot_bank));
  assign debug_full_next = debug_due_next & (debug_read_now ? debug_fill_with_due == 2'd2 : debug_fill_with_due == 2'd3);

  always_comb begin
    case (apb_slot_kind)
      APB_REG_READ: apb_ready_next = 1'b1;
      APB_REG_WRITE: apb_ready_next = !apb_hold_next;
      default: apb_ready_next = !apb_hold_next & !debug_busy_next & !debug_full_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_take_q <= 1'b0;
    end else begin
      apb_take_q <= apb_slot_valid & !apb_take_q & apb_ready_next;
    end
  end

  // Issue history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_a_rmw <= 3'd0;
      history_b_rmw <= 3'd0;
    end else begin
      history_a_rmw <= {history_a_rmw[1:0], config_slot_write};
      history_b_rmw <= {history_b_rmw[1:0], status_slot_write};
    end
  end

  always_ff @(posedge clk) begin
    history_a_bank <= {history_a_bank[1:0], head_config_bank};
    history_a_addr <= {history_a_addr[1:0], head_config_addr};
    history_b_bank <= {history_b_bank[1:0], head_status_bank};
    history_b_addr <= {history_b_addr[1:0], head_status_addr};
  end

  // Buffer model. The read issued now takes the port three cycles on, so the
  // write-back due then waits in the buffer, and otherwise one word leaves. The
  // bank compares come from flops and the issue decisions join them last.
  logic [15:0] bank_read;

  for (genvar b = 0; b < 16; b++) begin : g_model
    logic [1:0] fill_with_due;
    logic [1:0] fill_next;
    logic       due_next;

    assign bank_read[b] = (apb_go & apb_debug & (apb_slot_bank == b))
                        | (config_go & config_bank_op & (head_config_bank == b))
                        | (status_go & status_bank_op & (head_status_bank == b));
    assign fill_with_due = buffer_fill[b] + {1'b0, writeback_due[b]};
    assign fill_next = bank_read[b] || fill_with_due == 2'd0 ? fill_with_due : fill_with_due - 2'd1;
    assign due_next = (history_a_rmw[1] & (history_a_bank[1] == b)) | (history_b_rmw[1] & (history_b_bank[1] == b));

    // A bank is full when its buffer holds two words and a write-back falls due
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_fill[b] <= 2'd0;
        bank_full[b] <= 1'b0;
      end else begin
        buffer_fill[b] <= fill_next;
        bank_full[b] <= (fill_next == 2'd2) & due_next;
      end
    end
  end

  // Quiet once nothing issued in the last six cycles is left to write back
  logic [5:0] bank_op_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_op_history <= 6'd0;
    end else begin
      bank_op_history <= {bank_op_history[4:0], a_issue | b_issue};
    end
  end

  always_comb begin
    quiet = bank_op_history == 6'd0;
    for (int b = 0; b < 16; b++) begin
      quiet = quiet & (buffer_fill[b] == 2'd0);
    end
  end

  // Completion record for the configuration stream and APB debug reads
  logic       config_ok;
  logic [2:0] config_status;
  logic       config_reg_write;

  assign config_ok = !head_config_crs & !head_config_ur & config_exists;
  assign config_reg_write = head_config_reg & head_config_write;

  always_comb begin
    if (head_config_crs) begin
      config_status = STATUS_CRS;
    end else if (!config_ok) begin
      config_status = STATUS_UR;
    end else begin
      config_status = STATUS_SC;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_debug <= 1'b0;
    end else begin
      record_valid <= config_go | (apb_go & apb_debug);
      record_debug <= apb_go & apb_debug;
    end
  end

  logic record_clk;

  cse_clock_gate record_gate (
    .clk       (clk),
    .enable    (config_go),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_tag <= head_config_tag;
    record_status <= config_status;
    record_use_return <= config_bank_op;
    record_write <= head_config_write;
    record_event_need <= config_event_need;
    record_code <= head_config_code;
    record_func <= {head_config_pf, head_config_vf};
    record_trigger <= config_trigger;
    record_from_register <= head_config_reg;
    record_control_write <= config_reg_write & (head_config_index == 5'd0);
    record_data <= head_config_slot ? 32'd0 : head_config_data;
  end

endmodule
