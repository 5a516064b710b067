// West input registers for the configuration and status streams. Whatever both ports
// accept in one cycle travels on as one pair, so the two streams stay in acceptance
// order all the way to issue. Each pair enters a two-entry buffer (head and skid) whose
// readies come from flops, and the configuration ready also waits for a completion
// credit, so a completion always finds room in the 16-entry queue. A pair also keeps
// whether the engine was ready when it was accepted, which decides CRS at decode.
module cse_west_port #(
  parameter int unsigned CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Configuration request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [15:0] req_rid,
  input  logic [9:0]  req_reg,
  input  logic [3:0]  req_be,
  input  logic [31:0] req_data,
  input  logic [7:0]  req_tag,
  input  logic        req_write,

  // Status-set port
  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [11:0] sts_func,
  input  logic [6:0]  sts_dword,
  input  logic [31:0] sts_mask,

  // Completion credit back from the east edge
  input  logic        credit_return,

  // Engine state at acceptance, and the halves accepted
  input  logic        ready,
  output logic        config_accepted,
  output logic        status_accepted,

  // Head pair toward decode
  output logic        head_valid,
  output logic        head_config_valid,
  output logic [15:0] head_rid,
  output logic [9:0]  head_reg,
  output logic [3:0]  head_be,
  output logic [31:0] head_data,
  output logic [7:0]  head_tag,
  output logic        head_write,
  output logic        head_status_valid,
  output logic [11:0] head_func,
  output logic [6:0]  head_dword,
  output logic [31:0] head_mask,
  output logic        head_ready,
  input  logic        head_pop
);

  localparam int unsigned CREDIT_BITS = $clog2(CREDITS + 1);

  // Accepted transfers
  logic req_ready_q;
  logic sts_ready_q;
  logic config_accept;
  logic status_accept;
  logic pair_push;

  // The port readies are gated by the reset pin itself. Inside we accept on the
  // flops alone, which is safe because the logic is reset a cycle after rst_n falls
  // and a reset lasts several cycles.
  assign req_ready = req_ready_q & port_rst_n;
  assign sts_ready = sts_ready_q & port_rst_n;
  assign config_accept = req_valid & req_ready_q;
  assign status_accept = sts_valid & sts_ready_q;
  assign pair_push = config_accept | status_accept;
  assign config_accepted = config_accept;
  assign status_accepted = status_accept;

  // Buffer occupancy
  logic head_config_q;
  logic head_status_q;
  logic skid_config_q;
  logic skid_status_q;
  logic skid_valid;
  logic head_take;
  logic head_load_skid;
  logic head_load_port;
  logic skid_load;

  assign head_valid = head_config_q | head_status_q;
  assign skid_valid = skid_config_q | skid_status_q;
  assign head_take = !head_valid | head_pop;
  assign head_load_skid = head_take & skid_valid;
  assign head_load_port = head_take & !skid_valid & pair_push;
  assign skid_load = pair_push & !head_load_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_config_q <= 1'b0;
      head_status_q <= 1'b0;
      skid_config_q <= 1'b0;
      skid_status_q <= 1'b0;
    end else begin
      if (head_load_skid) begin
        head_config_q <= skid_config_q;
        head_status_q <= skid_status_q;
      end else if (head_take) begin
        head_config_q <= config_accept;
        head_status_q <= status_accept;
      end
      if (skid_load) begin
        skid_config_q <= config_accept;
        skid_status_q <= status_accept;
      end else if (head_load_skid) begin
        skid_config_q <= 1'b0;
        skid_status_q <= 1'b0;
      end
    end
  end

  // Skid payload
  logic [15:0] skid_rid;
  logic [9:0]  skid_reg;
  logic [3:0]  skid_be;
  logic [31:0] skid_data;
  logic [7:0]  skid_tag;
  logic        skid_write;
  logic [11:0] skid_func;
  logic [6:0]  skid_dword;
  logic [31:0] skid_mask;
  logic        skid_ready;
  logic        skid_clk;

  cse_clock_gate skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_rid <= req_rid;
    skid_reg <= req_reg;
    skid_be <= req_be;
    skid_data <= req_data;
    skid_tag <= req_tag;
    skid_write <= req_write;
    skid_func <= sts_func;
    skid_dword <= sts_dword;
    skid_mask <= sts_mask;
    skid_ready <= ready;
  end

  // Head payload, the west input register
  logic head_clk;

  cse_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load_skid | head_load_port),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load_skid) begin
      head_rid <= skid_rid;
      head_reg <= skid_reg;
      head_be <= skid_be;
      head_data <= skid_data;
      head_tag <= skid_tag;
      head_write <= skid_write;
      head_func <= skid_func;
      head_dword <= skid_dword;
      head_mask <= skid_mask;
      head_ready <= skid_ready;
    end else begin
      head_rid <= req_rid;
      head_reg <= req_reg;
      head_be <= req_be;
      head_data <= req_data;
      head_tag <= req_tag;
      head_write <= req_write;
      head_func <= sts_func;
      head_dword <= sts_dword;
      head_mask <= sts_mask;
      head_ready <= ready;
    end
  end

  assign head_config_valid = head_config_q;
  assign head_status_valid = head_status_q;

  // Completion credits
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_next;

  always_comb begin
    credit_next = credit_count;
    if (config_accept && !credit_return) begin
      credit_next = credit_count - 1'b1;
    end else if (!config_accept && credit_return) begin
      credit_next = credit_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_next;
    end
  end

  // Ready flops. The skid is full next cycle when it loads now or keeps an entry
  // that the head does not take.
  logic skid_full_next;

  assign skid_full_next = skid_load | (skid_valid & !head_load_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
      sts_ready_q <= 1'b0;
    end else begin
      req_ready_q <= !skid_full_next & (credit_next != '0);
      sts_ready_q <= !skid_full_next;
    end
  end

endmodule
