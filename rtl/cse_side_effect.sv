// Side-effect unit: event queue, FLR and VF Enable sweeps, initialisation and template
// clear. A coded write reserves its event places at issue and is settled here at edge
// 11, where we queue its event and, for an FLR or a VF Enable clear, start a sweep once
// the banks are quiet. A sweep walks the slot table one slot at a time, reads the
// template values and broadcasts one command per slot, and for a PF FLR or the
// initialisation it also reloads the PF registers from their template entries.
module cse_side_effect #(
  parameter int unsigned EVENTS = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Issue
  input  logic             trigger_issue,
  input  logic [1:0]       event_reserve,
  input  logic             quiet,
  output logic             state_hold,
  output logic             event_room_one,
  output logic             event_room_two,

  // Halves accepted at the west port and taken by issue
  input  logic             config_accepted,
  input  logic             status_accepted,
  input  logic             config_issued,
  input  logic             status_issued,

  // Settled coded writes
  input  logic             settled_valid,
  input  logic             settled_ok,
  input  logic [31:0]      settled_value,
  input  logic [1:0]       settled_event_need,
  input  logic [2:0]       settled_code,
  input  logic [11:0]      settled_func,
  input  logic             settled_trigger,
  input  logic             settled_vf_enable_clear,

  // East event port
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [11:0]      evt_func,
  output logic [3:0]       evt_code,
  output logic [31:0]      evt_value,

  // Control and status
  input  logic             control_clear,
  input  logic             control_init,
  output logic             clear_busy,
  output logic             init_busy,
  output logic             ready,
  output logic             sweep_busy,

  // Template store
  output logic             sweep_read_valid,
  output logic [1:0]       sweep_read_pf,
  output logic [7:0]       sweep_read_entry,
  input  logic [31:0]      sweep_read_value,
  output logic             clear_write,
  output logic [7:0]       clear_entry,
  output logic             table_clear,

  // PF register file
  input  logic [3:0]       vf_enable,
  output logic             load_write,
  output logic [1:0]       load_pf,
  output logic [4:0]       load_index,
  output logic [31:0]      load_data,
  output logic [1:0]       slot_pf,
  output logic             slot_image,
  output logic [2:0]       slot_index,
  input  logic             slot_mapped,
  input  logic [6:0]       slot_dword,
  output logic [1:0]       reg_pf,
  output logic [4:0]       reg_index,
  input  logic             reg_mapped,
  input  logic [6:0]       reg_dword,

  // Sweep bus, registered
  output logic             sweep_valid,
  output logic [1:0]       sweep_scope,
  output logic [11:0]      sweep_func,
  output logic [2:0]       sweep_slot,
  output logic [38:0]      sweep_pf_word,
  output logic [38:0]      sweep_vf_word
);

  localparam int unsigned COUNT_BITS = $clog2(EVENTS + 1);
  localparam int unsigned SPARE = EVENTS - 1;

  localparam logic [3:0] CODE_FLR = 4'd1;
  localparam logic [3:0] CODE_VF_ENABLE = 4'd4;

  // A scope 1 or 2 command keeps each bank busy for up to 64 cycles, and the
  // command and write pipeline adds two more.
  localparam logic [6:0] WIDE_PERIOD = 7'd66;
  localparam logic [6:0] SINGLE_PERIOD = 7'd2;
  localparam logic [3:0] WIDE_DRAIN = 4'd8;
  localparam logic [3:0] SINGLE_DRAIN = 4'd2;

  localparam logic [6:0] REG_FIRST = 7'd2;
  localparam logic [6:0] REG_LAST = 7'd21;
  localparam logic [6:0] VF_ENABLE_EVENT = 7'd24;

  // Job kinds
  typedef enum logic [1:0] {
    JOB_VF_FLR,
    JOB_VF_ENABLE,
    JOB_PF_FLR,
    JOB_INIT
  } job_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_QUIET,
    PHASE_SLOTS,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase;
  job_t        job;
  logic [11:0] job_func;
  logic        job_vf_enable_event;
  logic [2:0]  slot;
  logic [6:0]  gap;
  logic [3:0]  drain;
  logic        coded_hold;
  logic        init_pending;
  logic        init_write;
  logic [4:0]  init_drain;

  // Settlement
  logic       settle_event;
  logic       settle_flr;
  logic       settle_pf_flr;
  logic       settle_vf_enable_clear;
  logic       settle_job;
  logic       settle_vf_enable_was;
  logic [1:0] settle_release;

  // An FLR resets the function even when the word it merged into was uncorrectable
  assign settle_flr = settled_valid & settled_trigger & (settled_code == CODE_FLR[2:0]);
  assign settle_pf_flr = settle_flr & (settled_func[9:0] == 10'd0);
  assign settle_vf_enable_clear = settled_valid & settled_ok & settled_trigger & (settled_code == CODE_VF_ENABLE[2:0]) & settled_vf_enable_clear;
  assign settle_job = settle_flr | settle_vf_enable_clear;
  assign settle_event = settled_valid & (settled_ok | settle_flr) & (settled_event_need != 2'd0);
  assign settle_vf_enable_was = vf_enable[settled_func[11:10]];

  // A failed write other than an FLR gives back all its places, and a PF FLR without
  // VF Enable set gives back the one it kept for the VF Enable event.
  always_comb begin
    settle_release = 2'd0;
    if (settled_valid && !settled_ok && !settle_flr) begin
      settle_release = settled_event_need;
    end else if (settle_pf_flr && !settle_vf_enable_was) begin
      settle_release = 2'd1;
    end
  end

  // Sequencer
  logic       wide;
  logic       two_reads;
  logic       reload;
  logic [6:0] period;
  logic       slot_end;
  logic       last_slot;
  logic       more_pfs;
  logic       start_init;
  logic       vf_enable_push;
  logic       drained;

  assign wide = job != JOB_VF_FLR;
  assign two_reads = job == JOB_PF_FLR || job == JOB_INIT;
  assign reload = two_reads & (slot == 3'd0);
  assign period = wide ? WIDE_PERIOD : SINGLE_PERIOD;
  assign drained = drain == (wide ? WIDE_DRAIN : SINGLE_DRAIN);
  assign slot_end = gap == period - 7'd1;
  assign last_slot = slot == 3'd7;
  assign more_pfs = job == JOB_INIT && job_func[11:10] != 2'd3;
  assign start_init = phase == PHASE_IDLE & init_pending & !coded_hold & !settled_valid & (init_drain == 5'd0);
  assign vf_enable_push = phase == PHASE_SLOTS & job == JOB_PF_FLR & job_vf_enable_event & slot == 3'd0 & gap == VF_ENABLE_EVENT;

  // INIT waits for every half accepted up to the INIT write to leave issue. Those
  // were accepted while the engine was ready, so they are served from the old
  // state, and every later one completes with CRS and needs no state.
  logic [4:0] in_flight;
  logic [4:0] in_flight_next;
  logic [1:0] issued;

  assign init_write = control_init & !control_clear & !init_busy & !clear_busy;
  assign issued = {1'b0, config_issued} + {1'b0, status_issued};
  assign in_flight_next = in_flight + {4'd0, config_accepted} + {4'd0, status_accepted} - {3'd0, issued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
      init_drain <= 5'd0;
    end else begin
      in_flight <= in_flight_next;
      if (init_write) begin
        init_drain <= in_flight_next;
      end else if (init_drain > {3'd0, issued}) begin
        init_drain <= init_drain - {3'd0, issued};
      end else begin
        init_drain <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      coded_hold <= 1'b0;
      init_pending <= 1'b0;
      init_busy <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (trigger_issue) begin
        coded_hold <= 1'b1;
      end else if (settled_valid && settled_trigger && !settle_job) begin
        coded_hold <= 1'b0;
      end else if (phase == PHASE_DRAIN && drained) begin
        coded_hold <= 1'b0;
      end

      if (init_write) begin
        init_pending <= 1'b1;
        init_busy <= 1'b1;
        ready <= 1'b0;
      end else if (start_init) begin
        init_pending <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (settle_job || start_init) begin
            phase <= PHASE_QUIET;
          end
        end
        PHASE_QUIET: begin
          if (quiet) begin
            phase <= PHASE_SLOTS;
          end
        end
        PHASE_SLOTS: begin
          if (slot_end && last_slot && !more_pfs) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            phase <= PHASE_IDLE;
            if (job == JOB_INIT) begin
              init_busy <= 1'b0;
              ready <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      if (settle_job) begin
        if (settle_vf_enable_clear) begin
          job <= JOB_VF_ENABLE;
        end else if (settle_pf_flr) begin
          job <= JOB_PF_FLR;
        end else begin
          job <= JOB_VF_FLR;
        end
        job_func <= settle_vf_enable_clear ? {settled_func[11:10], 10'd0} : settled_func;
        job_vf_enable_event <= settle_pf_flr & settle_vf_enable_was;
      end else if (start_init) begin
        job <= JOB_INIT;
        job_func <= 12'd0;
        job_vf_enable_event <= 1'b0;
      end
    end else if (phase == PHASE_SLOTS && slot_end && last_slot && more_pfs) begin
      job_func[11:10] <= job_func[11:10] + 2'd1;
    end
  end

  // The sweep counters are reset as well as cleared in idle: synthesis builds
  // the idle clear from logic that a four-state netlist simulation cannot
  // resolve without a known start (runs/own-checks.rst, reset_x on the netlist).
  always_ff @(posedge clk) begin
    if (!rst_n || phase == PHASE_IDLE) begin
      slot <= 3'd0;
      gap <= 7'd0;
      drain <= 4'd0;
    end else if (phase == PHASE_SLOTS) begin
      if (slot_end) begin
        gap <= 7'd0;
        slot <= slot + 3'd1;
      end else begin
        gap <= gap + 7'd1;
      end
    end else if (phase == PHASE_DRAIN) begin
      drain <= drain + 4'd1;
    end
  end

  // Issue reads the hold in its one-cycle loop, so it gets a flop of its own, set
  // from the next values of the state it sums up, which issue can keep close.
  logic drain_done;
  logic coded_hold_next;
  logic phase_busy_next;

  assign drain_done = phase == PHASE_DRAIN & drained;
  assign coded_hold_next = trigger_issue | (coded_hold & !(settled_valid & settled_trigger & !settle_job) & !drain_done);
  assign phase_busy_next = phase == PHASE_IDLE ? settle_job | start_init : !drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_hold <= 1'b0;
    end else begin
      state_hold <= coded_hold_next | phase_busy_next;
    end
  end

  assign sweep_busy = phase != PHASE_IDLE & job != JOB_INIT;

  // Template reads of the sweep. The first read of a slot fetches the PF image value
  // when the job writes both images, the last one the VF image value, and on slot 0
  // the gap carries the twenty register reloads.
  typedef enum logic [1:0] {
    READ_PF_WORD,
    READ_VF_WORD,
    READ_REGISTER
  } read_t;

  logic       read_start;
  read_t      read_kind;
  logic       read_image;
  logic [4:0] read_register;

  assign read_register = 5'(gap - REG_FIRST);

  always_comb begin
    read_start = 1'b0;
    read_kind = READ_VF_WORD;
    read_image = 1'b1;
    if (phase == PHASE_SLOTS) begin
      if (gap == 7'd0) begin
        read_start = 1'b1;
        read_image = !two_reads;
        if (two_reads) begin
          read_kind = READ_PF_WORD;
        end
      end else if (gap == 7'd1 && two_reads) begin
        read_start = 1'b1;
      end else if (reload && gap >= REG_FIRST && gap <= REG_LAST) begin
        read_start = 1'b1;
        read_kind = READ_REGISTER;
        read_image = 1'b0;
      end
    end
  end

  assign slot_pf = job_func[11:10];
  assign slot_image = read_image;
  assign slot_index = slot;
  assign reg_pf = job_func[11:10];
  assign reg_index = read_register;

  // Request register (the macro reads in this cycle), then the value stage
  logic       request_valid;
  read_t      request_kind;
  logic       request_mapped;
  logic [4:0] request_register;
  logic [2:0] request_slot;
  logic [1:0] request_pf;
  logic       value_valid;
  read_t      value_kind;
  logic       value_mapped;
  logic [4:0] value_register;
  logic [2:0] value_slot;
  logic [1:0] value_pf;
  logic       request_mapped_now;

  assign request_mapped_now = read_kind == READ_REGISTER ? reg_mapped : slot_mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      request_valid <= read_start;
      value_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      request_kind <= read_kind;
      request_mapped <= request_mapped_now;
      request_register <= read_register;
      request_slot <= slot;
      request_pf <= job_func[11:10];
      sweep_read_entry <= {read_image, read_kind == READ_REGISTER ? reg_dword : slot_dword};
    end
    if (request_valid) begin
      value_kind <= request_kind;
      value_mapped <= request_mapped;
      value_register <= request_register;
      value_slot <= request_slot;
      value_pf <= request_pf;
    end
  end

  assign sweep_read_valid = request_valid & request_mapped;
  assign sweep_read_pf = request_pf;

  // Values; an entry that no table names gives zero
  logic [31:0] template_value;
  logic [38:0] template_word;
  logic [38:0] pf_word;
  logic [31:0] control_reload;

  assign template_value = value_mapped ? sweep_read_value : 32'd0;

  cse_secded_enc sweep_encoder (
    .data     (template_value),
    .codeword (template_word)
  );

  always_ff @(posedge clk) begin
    if (value_valid && value_kind == READ_PF_WORD) begin
      pf_word <= template_word;
    end
    if (value_valid && value_kind == READ_REGISTER && value_register == 5'd0) begin
      control_reload <= template_value & 32'hffff_fffe;
    end
  end

  assign load_write = value_valid & (value_kind == READ_REGISTER);
  assign load_pf = value_pf;
  assign load_index = value_register;
  assign load_data = template_value;

  // Sweep command
  logic command;

  assign command = value_valid & (value_kind == READ_VF_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      sweep_scope <= job == JOB_VF_FLR ? 2'd0 : job == JOB_VF_ENABLE ? 2'd1 : 2'd2;
      sweep_func <= job == JOB_VF_FLR ? job_func : {value_pf, 10'd0};
      sweep_slot <= value_slot;
      sweep_pf_word <= two_reads ? pf_word : 39'd0;
      sweep_vf_word <= template_word;
    end
  end

  // Template clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_entry <= 8'd0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= control_clear & !clear_busy & !init_busy;
      if (control_clear && !clear_busy && !init_busy) begin
        clear_busy <= 1'b1;
        clear_entry <= 8'd0;
      end else if (clear_write) begin
        clear_entry <= clear_entry + 8'd1;
        if (clear_entry == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  assign clear_write = clear_busy & !sweep_read_valid;

  // Event places: reserved at issue, given back at settlement or a cycle after an
  // event leaves. The reservation comes late in the cycle from the issue decision, so
  // we settle the rest of the count first and only select the room flags with it.
  logic [COUNT_BITS-1:0] event_count;
  logic [COUNT_BITS-1:0] event_count_kept;
  logic                  event_pop;
  logic                  event_pop_q;
  logic [2:0]            room_one_for;
  logic [2:0]            room_two_for;

  assign event_count_kept = event_count - COUNT_BITS'(event_pop_q) - COUNT_BITS'(settle_release);

  for (genvar r = 0; r < 3; r++) begin : g_room
    assign room_one_for[r] = event_count_kept + COUNT_BITS'(r) <= COUNT_BITS'(EVENTS - 1);
    assign room_two_for[r] = event_count_kept + COUNT_BITS'(r) <= COUNT_BITS'(EVENTS - 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      event_room_one <= 1'b1;
      event_room_two <= 1'b1;
    end else begin
      event_count <= event_count_kept + COUNT_BITS'(event_reserve);
      event_room_one <= room_one_for[event_reserve];
      event_room_two <= room_two_for[event_reserve];
    end
  end

  // Event queue: the head drives the port, the rest wait behind it. The spare
  // entries' pointers and count follow a cycle behind, from the flags of what the head
  // did, so evt_ready reaches only the head, its valid and those flags.
  logic        event_push;
  logic [11:0] push_func;
  logic [3:0]  push_code;
  logic [31:0] push_value;
  logic        head_valid;
  logic        head_take;
  logic        head_load;
  logic [COUNT_BITS-1:0] spare_count;
  logic [COUNT_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] read_pointer;
  logic                  spare_read_q;
  logic                  spare_write_q;
  logic [COUNT_BITS-1:0] spare_count_now;
  logic [COUNT_BITS-1:0] write_pointer_now;
  logic [COUNT_BITS-1:0] read_pointer_now;
  logic                  spare_empty;

  logic [SPARE-1:0][11:0] spare_func;
  logic [SPARE-1:0][3:0]  spare_code;
  logic [SPARE-1:0][31:0] spare_value;

  assign event_push = settle_event | vf_enable_push;
  assign push_func = vf_enable_push ? job_func : settled_func;
  assign push_code = vf_enable_push ? CODE_VF_ENABLE : {1'b0, settled_code};
  assign push_value = vf_enable_push ? control_reload : settled_value;

  assign spare_count_now = spare_count + COUNT_BITS'(spare_write_q) - COUNT_BITS'(spare_read_q);
  assign write_pointer_now = !spare_write_q ? write_pointer : write_pointer == COUNT_BITS'(SPARE - 1) ? '0 : write_pointer + 1'b1;
  assign read_pointer_now = !spare_read_q ? read_pointer : read_pointer == COUNT_BITS'(SPARE - 1) ? '0 : read_pointer + 1'b1;
  assign spare_empty = spare_count_now == '0;

  // The port valid is a copy of the head valid that drives only the output gate,
  // so that the flop and the gate sit at the east pins where rst_n's long wire
  // ends. Its next state is written without an enable, which keeps synthesis from
  // merging the two. Inside we pop on the head valid alone, which is safe because
  // the logic is reset a cycle after rst_n falls and a reset lasts several cycles.
  logic port_valid;

  assign evt_valid = port_valid & port_rst_n;
  assign event_pop = head_valid & evt_ready;
  assign head_take = !head_valid | event_pop;
  assign head_load = head_take & (!spare_empty | event_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      port_valid <= 1'b0;
      event_pop_q <= 1'b0;
      spare_read_q <= 1'b0;
      spare_write_q <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= !spare_empty | event_push;
      end
      port_valid <= !spare_empty | event_push | (port_valid & !evt_ready);
      event_pop_q <= event_pop;
      spare_read_q <= head_take & !spare_empty;
      spare_write_q <= event_push & !(head_take & spare_empty);
    end
  end

  // The head's clock carries the pop, its data select does not
  logic head_clk;

  cse_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!spare_empty) begin
      evt_func <= spare_func[read_pointer_now];
      evt_code <= spare_code[read_pointer_now];
      evt_value <= spare_value[read_pointer_now];
    end else begin
      evt_func <= push_func;
      evt_code <= push_code;
      evt_value <= push_value;
    end
  end

  // A pushed event is written at the write pointer whether or not the head takes
  // it. The reservations keep the queue from holding more than its places, so that
  // entry is always free, and the pointer moves only when the entry is kept.
  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    logic        entry_clk;
    logic [11:0] entry_func;
    logic [3:0]  entry_code;
    logic [31:0] entry_value;
    logic entry_enable;

    assign entry_enable = event_push & (write_pointer_now == i);

    cse_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_func <= push_func;
      entry_code <= push_code;
      entry_value <= push_value;
    end

    assign spare_func[i] = entry_func;
    assign spare_code[i] = entry_code;
    assign spare_value[i] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      spare_count <= spare_count_now;
      write_pointer <= write_pointer_now;
      read_pointer <= read_pointer_now;
    end
  end

endmodule
