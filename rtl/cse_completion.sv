// Completion path. The record of every configuration access leaves issue at edge 4 and
// walks a six-stage delay line beside the banks, so that at edge 11 it meets the return
// word of its own bank operation. The first stage takes the PF register value, which the
// register file gives a cycle after issue. At edge 11 we settle status and data, write
// the completion into the queue head (or behind it while cpl_ready is low), and pass
// coded writes to the side-effect unit and debug reads to the APB registers.
module cse_completion (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Record from the issue register
  input  logic             record_valid,
  input  logic             record_debug,
  input  logic [7:0]       record_tag,
  input  logic [2:0]       record_status,
  input  logic             record_use_return,
  input  logic             record_write,
  input  logic [31:0]      record_data,
  input  logic [1:0]       record_event_need,
  input  logic [2:0]       record_code,
  input  logic [11:0]      record_func,
  input  logic             record_trigger,
  input  logic             record_from_register,
  input  logic             record_control_write,

  // PF register of the record, before and after its write
  input  logic [31:0]      register_old,
  input  logic [31:0]      register_new,

  // Return stations, one per channel
  input  logic [3:0]       ret_valid,
  input  logic [3:0][31:0] ret_data,
  input  logic [3:0]       ret_uncorrectable,

  // East completion port
  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [7:0]       cpl_tag,
  output logic [2:0]       cpl_status,
  output logic [31:0]      cpl_data,

  // Credit back to the west port
  output logic             credit_return,

  // Settled coded write toward the side-effect unit
  output logic             settled_valid,
  output logic             settled_ok,
  output logic [31:0]      settled_value,
  output logic [1:0]       settled_event_need,
  output logic [2:0]       settled_code,
  output logic [11:0]      settled_func,
  output logic             settled_trigger,
  output logic             settled_vf_enable_clear,

  // Debug read toward the APB registers
  output logic             debug_done,
  output logic [31:0]      debug_data,
  output logic             debug_uncorrectable
);

  localparam int unsigned STAGES = 6;
  localparam int unsigned SPARE = 15;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // Delay line, edges 5 to 10
  typedef struct packed {
    logic        debug;
    logic [7:0]  tag;
    logic [2:0]  status;
    logic        use_return;
    logic        write;
    logic [31:0] data;
    logic [1:0]  event_need;
    logic [2:0]  code;
    logic [11:0] func;
    logic        trigger;
    logic        vf_enable_clear;
  } record_t;

  logic    [STAGES-1:0] line_valid;
  record_t [STAGES-1:0] line;
  record_t              entering;

  // A write that takes VF Enable from 1 to 0 clears the VFs
  always_comb begin
    entering.debug = record_debug;
    entering.tag = record_tag;
    entering.status = record_status;
    entering.use_return = record_use_return;
    entering.write = record_write;
    entering.data = record_data;
    if (record_from_register) begin
      entering.data = record_write ? register_new : register_old;
    end
    entering.event_need = record_event_need;
    entering.code = record_code;
    entering.func = record_func;
    entering.trigger = record_trigger;
    entering.vf_enable_clear = record_control_write & register_old[0] & !register_new[0];
  end

  logic    [STAGES-1:0] stage_load;
  record_t [STAGES-1:0] stage_input;

  assign stage_load = {line_valid[STAGES-2:0], record_valid};
  assign stage_input = {line[STAGES-2:0], entering};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= stage_load;
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_line
    logic    stage_clk;
    logic    stage_enable;
    record_t stage;

    assign stage_enable = stage_load[i];

    cse_clock_gate stage_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= stage_input[i];
    end

    assign line[i] = stage;
  end

  // Settle at edge 11
  record_t     last;
  logic        last_valid;
  logic [31:0] return_data;
  logic        return_uncorrectable;
  logic        failed;
  logic [2:0]  final_status;
  logic [31:0] final_value;
  logic [31:0] final_data;

  assign last = line[STAGES-1];
  assign last_valid = line_valid[STAGES-1];
  assign return_data = ret_data[0] | ret_data[1] | ret_data[2] | ret_data[3];
  assign return_uncorrectable = |(ret_uncorrectable & ret_valid);

  assign failed = last.use_return & return_uncorrectable;
  assign final_status = failed ? STATUS_CA : last.status;
  assign final_value = last.use_return ? return_data : last.data;
  assign final_data = (final_status == STATUS_SC) & !last.write ? final_value : 32'd0;

  // Completion queue: the head drives the port, up to 15 more wait behind it. The
  // spare entries' pointers and count follow a cycle behind, from the flags of what
  // the head did, so cpl_ready reaches only the head, its valid and those flags.
  logic       incoming;
  logic       head_valid;
  logic       pop;
  logic       head_take;
  logic       head_load;
  logic [3:0] spare_count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       spare_read_q;
  logic       spare_write_q;
  logic [3:0] spare_count_now;
  logic [3:0] write_pointer_now;
  logic [3:0] read_pointer_now;
  logic       spare_empty;

  logic [SPARE-1:0][7:0]  spare_tag;
  logic [SPARE-1:0][2:0]  spare_status;
  logic [SPARE-1:0][31:0] spare_data;

  assign spare_count_now = spare_count + {3'd0, spare_write_q} - {3'd0, spare_read_q};
  assign write_pointer_now = !spare_write_q ? write_pointer : write_pointer == 4'(SPARE - 1) ? 4'd0 : write_pointer + 4'd1;
  assign read_pointer_now = !spare_read_q ? read_pointer : read_pointer == 4'(SPARE - 1) ? 4'd0 : read_pointer + 4'd1;
  assign spare_empty = spare_count_now == 4'd0;

  // The port valid is a copy of the head valid that drives only the output gate,
  // so that the flop and the gate sit at the east pins where rst_n's long wire
  // ends. Its next state is written without an enable, which keeps synthesis from
  // merging the two. Inside we pop on the head valid alone, which is safe because
  // the logic is reset a cycle after rst_n falls and a reset lasts several cycles.
  logic port_valid;

  assign incoming = last_valid & !last.debug;
  assign cpl_valid = port_valid & port_rst_n;
  assign pop = head_valid & cpl_ready;
  assign head_take = !head_valid | pop;
  assign head_load = head_take & (!spare_empty | incoming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      port_valid <= 1'b0;
      spare_read_q <= 1'b0;
      spare_write_q <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= !spare_empty | incoming;
      end
      port_valid <= !spare_empty | incoming | (port_valid & !cpl_ready);
      spare_read_q <= head_take & !spare_empty;
      spare_write_q <= incoming & !(head_take & spare_empty);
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
      cpl_tag <= spare_tag[read_pointer_now];
      cpl_status <= spare_status[read_pointer_now];
      cpl_data <= spare_data[read_pointer_now];
    end else begin
      cpl_tag <= last.tag;
      cpl_status <= final_status;
      cpl_data <= final_data;
    end
  end

  // An incoming completion is written at the write pointer whether or not the head
  // takes it. The credits keep the queue from holding more than 16, so that entry
  // is always free, and the pointer moves only when the entry is kept.
  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    logic        entry_clk;
    logic [7:0]  entry_tag;
    logic [2:0]  entry_status;
    logic [31:0] entry_data;
    logic entry_enable;

    assign entry_enable = incoming & (write_pointer_now == i);

    cse_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= last.tag;
      entry_status <= final_status;
      entry_data <= final_data;
    end

    assign spare_tag[i] = entry_tag;
    assign spare_status[i] = entry_status;
    assign spare_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      spare_count <= spare_count_now;
      write_pointer <= write_pointer_now;
      read_pointer <= read_pointer_now;
    end
  end

  // Credit back one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // Coded writes and debug reads, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_valid <= 1'b0;
      debug_done <= 1'b0;
    end else begin
      settled_valid <= incoming & ((last.event_need != 2'd0) | last.trigger);
      debug_done <= last_valid & last.debug;
    end
  end

  logic settled_clk;

  cse_clock_gate settled_gate (
    .clk       (clk),
    .enable    (incoming),
    .scan_en   (scan_en),
    .gated_clk (settled_clk)
  );

  always_ff @(posedge settled_clk) begin
    settled_ok <= !failed;
    settled_value <= final_value;
    settled_event_need <= last.event_need;
    settled_code <= last.code;
    settled_func <= last.func;
    settled_trigger <= last.trigger;
    settled_vf_enable_clear <= last.vf_enable_clear;
  end

  always_ff @(posedge clk) begin
    if (last_valid && last.debug) begin
      debug_data <= return_data;
      debug_uncorrectable <= return_uncorrectable;
    end
  end

endmodule
