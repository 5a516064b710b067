// Core side of the APB register map. Control, status, bus number, error injection and
// counters answer in a cycle. Template words go to the template store, PF registers
// and debug slot reads go through the issue slot, a PF register read takes its value
// from the register file the cycle after into a register of its own and answers a
// cycle later, and a debug read waits for its return word at edge 11. The error-injection ARM bit stays set until a slot write that carries
// the flip has really been written back.
module cse_apb_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Command from the crossing
  input  logic             command_start,
  input  logic             command_write,
  input  logic [13:0]      command_word,
  input  logic [31:0]      command_wdata,
  input  logic             command_abort,
  output logic             command_idle,
  output logic             command_done,
  output logic [31:0]      command_rdata,

  // Control and status
  output logic             control_clear,
  output logic             control_init,
  input  logic             clear_busy,
  input  logic             init_busy,
  input  logic             ready,
  input  logic             sweep_busy,

  // Bus number
  input  logic [7:0]       bus,
  output logic             bus_write,
  output logic [7:0]       bus_write_data,

  // Template store
  output logic             template_start,
  output logic             template_write,
  output logic [1:0]       template_pf,
  output logic [7:0]       template_entry,
  output logic [1:0]       template_word,
  output logic [31:0]      template_wdata,
  input  logic             template_done,
  input  logic [31:0]      template_rdata,

  // Issue slot, with the register value the cycle after it is taken
  output logic             slot_valid,
  output logic [1:0]       slot_kind,
  output logic [1:0]       slot_pf,
  output logic [4:0]       slot_index,
  output logic [31:0]      slot_wdata,
  output logic [3:0]       slot_bank,
  output logic [10:0]      slot_addr,
  input  logic             slot_taken,
  input  logic [31:0]      slot_rdata,

  // Debug read return
  input  logic             debug_done,
  input  logic [31:0]      debug_data,
  input  logic             debug_uncorrectable,

  // Error injection and counting
  output logic [38:0]      inject_mask,
  output logic             inject_ready,
  input  logic             inject_taken,
  input  logic [3:0]       inject_bank,
  input  logic [3:0][3:0]  ecc_corrected,
  input  logic [3:0][3:0]  ecc_uncorrectable
);

  localparam logic [31:0] ID_VALUE = 32'h4353_0001;

  localparam logic [1:0] SLOT_REG_READ = 2'd0;
  localparam logic [1:0] SLOT_REG_WRITE = 2'd1;
  localparam logic [1:0] SLOT_DEBUG_READ = 2'd2;

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_BUS = 14'h0003;
  localparam logic [13:0] WORD_INJECT_LOW = 14'h0004;
  localparam logic [13:0] WORD_INJECT_HIGH = 14'h0005;
  localparam logic [13:0] WORD_ECC_COUNT = 14'h0006;
  localparam logic [13:0] WORD_DEBUG_SELECT = 14'h0007;
  localparam logic [13:0] WORD_DEBUG_DATA = 14'h0008;
  localparam logic [13:0] WORD_DEBUG_CHECK = 14'h0009;

  // Decode
  logic [13:0] word;
  logic        template_space;
  logic        pf_space;
  logic        pf_present;

  assign word = command_word;
  assign template_space = word[13:12] == 2'b01;
  assign pf_space = word[13:8] == 6'd0 & word[7];
  assign pf_present = word[4:0] < 5'd20;

  typedef enum logic [2:0] {
    WAIT_NONE,
    WAIT_TEMPLATE,
    WAIT_SLOT,
    WAIT_REGISTER,
    WAIT_DEBUG,
    WAIT_REGISTER_DATA
  } wait_t;

  wait_t waiting;

  assign command_idle = waiting == WAIT_NONE & !command_start;

  // Registers
  logic [31:0] inject_low;
  logic [6:0]  inject_high;
  logic        inject_arm;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [14:0] debug_select;
  logic [8:0]  debug_check;

  assign inject_mask = {inject_high, inject_low};

  // Read data of the registers that answer at once
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    case (word)
      WORD_ID: local_rdata = ID_VALUE;
      WORD_STATUS: local_rdata = {28'd0, sweep_busy, ready, init_busy, clear_busy};
      WORD_BUS: local_rdata = {24'd0, bus};
      WORD_INJECT_LOW: local_rdata = inject_low;
      WORD_INJECT_HIGH: local_rdata = {inject_arm, 24'd0, inject_high};
      WORD_ECC_COUNT: local_rdata = {uncorrectable_count, corrected_count};
      WORD_DEBUG_SELECT: local_rdata = {17'd0, debug_select};
      WORD_DEBUG_CHECK: local_rdata = {23'd0, debug_check};
      default: local_rdata = 32'd0;
    endcase
  end

  // Command dispatch
  logic local_access;
  logic start_template;
  logic start_slot;
  logic start_debug;
  logic local_write;

  assign start_template = command_start & template_space;
  assign start_slot = command_start & pf_space & pf_present;
  assign start_debug = command_start & !command_write & !template_space & !pf_space & (word == WORD_DEBUG_DATA);
  assign local_access = command_start & !start_template & !start_slot & !start_debug;
  assign local_write = local_access & command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= WAIT_NONE;
      slot_valid <= 1'b0;
      command_done <= 1'b0;
      template_start <= 1'b0;
    end else begin
      template_start <= start_template;
      command_done <= 1'b0;
      case (waiting)
        WAIT_NONE: begin
          if (start_template) begin
            waiting <= WAIT_TEMPLATE;
          end else if (start_slot || start_debug) begin
            waiting <= WAIT_SLOT;
            slot_valid <= 1'b1;
          end else if (local_access) begin
            command_done <= 1'b1;
          end
        end
        WAIT_TEMPLATE: begin
          if (template_done) begin
            waiting <= WAIT_NONE;
            command_done <= 1'b1;
          end
        end
        WAIT_SLOT: begin
          if (command_abort) begin
            waiting <= WAIT_NONE;
            slot_valid <= 1'b0;
          end else if (slot_taken) begin
            slot_valid <= 1'b0;
            if (slot_kind == SLOT_DEBUG_READ) begin
              waiting <= WAIT_DEBUG;
            end else if (slot_kind == SLOT_REG_READ) begin
              waiting <= WAIT_REGISTER;
            end else begin
              waiting <= WAIT_NONE;
              command_done <= 1'b1;
            end
          end
        end
        WAIT_REGISTER: begin
          waiting <= WAIT_REGISTER_DATA;
        end
        WAIT_REGISTER_DATA: begin
          waiting <= WAIT_NONE;
          command_done <= 1'b1;
        end
        default: begin
          if (debug_done) begin
            waiting <= WAIT_NONE;
            command_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Reply data. The PF register file's read word crosses the hub from the read
  // multiplexer, so it is registered on its own before it joins the reply register.
  logic [38:0] debug_word;
  logic [31:0] register_rdata;

  always_ff @(posedge clk) begin
    if (waiting == WAIT_REGISTER) begin
      register_rdata <= slot_rdata;
    end
  end

  cse_secded_enc debug_encoder (
    .data     (debug_data),
    .codeword (debug_word)
  );

  always_ff @(posedge clk) begin
    if (local_access) begin
      command_rdata <= command_write ? 32'd0 : local_rdata;
    end else if (waiting == WAIT_TEMPLATE && template_done) begin
      command_rdata <= template_rdata;
    end else if (waiting == WAIT_SLOT && slot_taken) begin
      command_rdata <= 32'd0;
    end else if (waiting == WAIT_REGISTER_DATA) begin
      command_rdata <= register_rdata;
    end else if (waiting == WAIT_DEBUG && debug_done) begin
      command_rdata <= debug_data;
    end
  end

  // Request fields, held until done
  logic [11:0] debug_func;
  logic [2:0]  debug_slot;

  assign debug_func = debug_select[11:0];
  assign debug_slot = debug_select[14:12];

  always_ff @(posedge clk) begin
    if (command_start) begin
      template_write <= command_write;
      template_pf <= word[11:10];
      template_entry <= word[9:2];
      template_word <= word[1:0];
      template_wdata <= command_wdata;
      slot_kind <= start_debug ? SLOT_DEBUG_READ : command_write ? SLOT_REG_WRITE : SLOT_REG_READ;
      slot_pf <= word[6:5];
      slot_index <= word[4:0];
      slot_wdata <= command_wdata;
      slot_bank <= debug_func[3:0] ^ {debug_func[11:10], 2'b00};
      slot_addr <= {debug_func[11:4], debug_slot};
    end
  end

  // Control pulses and bus number
  assign control_clear = local_write & (word == WORD_CONTROL) & command_wdata[0];
  assign control_init = local_write & (word == WORD_CONTROL) & command_wdata[1];
  assign bus_write = local_write & (word == WORD_BUS);
  assign bus_write_data = command_wdata[7:0];

  // Debug select and check bits. The return bus carries the corrected value only, so
  // the check bits are those of that value, recomputed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_select <= 15'd0;
      debug_check <= 9'd0;
    end else begin
      if (local_write && word == WORD_DEBUG_SELECT) begin
        debug_select <= command_wdata[14:0];
      end
      if (waiting == WAIT_DEBUG && debug_done) begin
        debug_check <= {debug_uncorrectable, 1'b0, debug_word[38:32]};
      end
    end
  end

  // Error injection. The flip rides on one slot write at a time, and its bank reports
  // an uncorrectable read six cycles after issue if nothing was written.
  logic [15:0] corrected_banks;
  logic [15:0] uncorrectable_banks;
  logic        inject_pending;
  logic [2:0]  inject_age;
  logic [3:0]  pending_bank;
  logic        inject_resolve;
  logic        inject_lost;

  assign corrected_banks = ecc_corrected;
  assign uncorrectable_banks = ecc_uncorrectable;
  assign inject_ready = inject_arm & !inject_pending;
  assign inject_resolve = inject_pending & (inject_age == 3'd6);
  assign inject_lost = uncorrectable_banks[pending_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_low <= 32'd0;
      inject_high <= 7'd0;
      inject_arm <= 1'b0;
      inject_pending <= 1'b0;
      inject_age <= 3'd0;
    end else begin
      if (local_write && word == WORD_INJECT_LOW) begin
        inject_low <= command_wdata;
      end
      if (local_write && word == WORD_INJECT_HIGH) begin
        inject_high <= command_wdata[6:0];
        inject_arm <= command_wdata[31];
      end else if (inject_resolve && !inject_lost) begin
        inject_arm <= 1'b0;
      end
      if (inject_taken) begin
        inject_pending <= 1'b1;
        inject_age <= 3'd0;
      end else if (inject_resolve) begin
        inject_pending <= 1'b0;
      end else if (inject_pending) begin
        inject_age <= inject_age + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_taken) begin
      pending_bank <= inject_bank;
    end
  end

  // Error counters, saturating, cleared by a write
  logic [4:0]  corrected_now;
  logic [4:0]  uncorrectable_now;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  always_comb begin
    corrected_now = 5'd0;
    uncorrectable_now = 5'd0;
    for (int b = 0; b < 16; b++) begin
      corrected_now = corrected_now + {4'd0, corrected_banks[b]};
      uncorrectable_now = uncorrectable_now + {4'd0, uncorrectable_banks[b]};
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + {12'd0, corrected_now};
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + {12'd0, uncorrectable_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else if (local_write && word == WORD_ECC_COUNT) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

endmodule
