// Routing-ID decode and the decode register. We compare the routing ID against the four
// PFs' VF windows in parallel (lowest PF wins), then fall back to PF rid[7:0], and mark
// the request UR when neither matches or CRS while the engine is uninitialised. A write
// that decodes to a PF captures the bus number, and a write to a PF's SR-IOV Control or
// NumVFs dword stops further decode until issue has taken it. That write merges into
// the register file a cycle after issue, so for that cycle we merge it here.
module cse_rid_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Head pair from the west port
  input  logic             head_valid,
  input  logic             head_config_valid,
  input  logic [15:0]      head_rid,
  input  logic [9:0]       head_reg,
  input  logic [3:0]       head_be,
  input  logic [31:0]      head_data,
  input  logic [7:0]       head_tag,
  input  logic             head_write,
  input  logic             head_status_valid,
  input  logic [11:0]      head_func,
  input  logic [6:0]       head_dword,
  input  logic [31:0]      head_mask,
  output logic             head_pop,

  // Whether the engine was ready when the head pair was accepted
  input  logic             ready,

  // PF registers and the register table
  input  logic [3:0]       vf_enable,
  input  logic [3:0][15:0] num_vfs,
  input  logic [3:0][15:0] first_vf_offset,
  input  logic [3:0]       control_mapped,
  input  logic [3:0][6:0]  control_dword,
  input  logic [3:0]       num_vfs_mapped,
  input  logic [3:0][6:0]  num_vfs_dword,

  // Barrier write waiting in the template register
  input  logic             barrier_waiting,
  input  logic             barrier_register,
  input  logic [4:0]       barrier_index,
  input  logic [1:0]       barrier_pf,
  input  logic [15:0]      barrier_data,
  input  logic [15:0]      barrier_we,
  input  logic [15:0]      barrier_clr,

  // Bus number, also reached over APB
  input  logic             bus_write,
  input  logic [7:0]       bus_write_data,
  output logic [7:0]       bus,

  // Barrier release when issue takes the barrier write
  input  logic             barrier_release,

  // Halves leaving the decode register toward the template read
  input  logic             config_launch,
  input  logic             status_launch,

  // Decode register, configuration half
  output logic             config_valid,
  output logic             config_read,
  output logic             config_ur,
  output logic             config_crs,
  output logic [1:0]       config_pf,
  output logic [9:0]       config_vf,
  output logic [6:0]       config_dword,
  output logic [3:0]       config_be,
  output logic [31:0]      config_data,
  output logic [7:0]       config_tag,
  output logic             config_write,
  output logic             config_barrier,

  // Decode register, status half
  output logic             status_valid,
  output logic             status_read,
  output logic [1:0]       status_pf,
  output logic [9:0]       status_vf,
  output logic [6:0]       status_dword,
  output logic [31:0]      status_mask
);

  // Barrier write, kept from the template register. In the cycle after issue takes
  // it, VF Enable and NumVFs of its PF are merged with it here, so the request behind
  // it is decoded against the new values.
  logic        barrier_clk;
  logic        barrier_control;
  logic        barrier_count;
  logic [1:0]  barrier_target_pf;
  logic [15:0] barrier_keep;
  logic [15:0] barrier_set;
  logic        barrier_landing;

  cse_clock_gate barrier_gate (
    .clk       (clk),
    .enable    (barrier_waiting),
    .scan_en   (scan_en),
    .gated_clk (barrier_clk)
  );

  always_ff @(posedge barrier_clk) begin
    barrier_control <= barrier_register & (barrier_index == 5'd0);
    barrier_count <= barrier_register & (barrier_index == 5'd1);
    barrier_target_pf <= barrier_pf;
    barrier_keep <= ~barrier_we & ~barrier_clr;
    barrier_set <= barrier_data & barrier_we;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_landing <= 1'b0;
    end else begin
      barrier_landing <= barrier_release;
    end
  end

  logic [3:0]       decode_vf_enable;
  logic [3:0][15:0] decode_num_vfs;

  for (genvar p = 0; p < 4; p++) begin : g_landing
    logic here;

    assign here = barrier_landing & (barrier_target_pf == p);
    assign decode_vf_enable[p] = here & barrier_control ? (vf_enable[p] & barrier_keep[0]) | barrier_set[0] : vf_enable[p];
    assign decode_num_vfs[p] = here & barrier_count ? (num_vfs[p] & barrier_keep) | barrier_set : num_vfs[p];
  end

  // VF windows. VF n of PF p sits at rid = base[p] + n with
  // base[p] = {BUS, 8'h00} + FirstVFOffset[p] + p - 1. We keep base[p] in flops,
  // formed for the bus number of the next cycle, so the window compare starts
  // from a two-input subtraction.
  logic [3:0][15:0] window_base;
  logic [3:0][15:0] vf_number;
  logic [3:0][9:0]  vf_limit;
  logic [3:0]       window_hit;

  for (genvar p = 0; p < 4; p++) begin : g_window
    assign vf_number[p] = head_rid - window_base[p];
    assign vf_limit[p] = decode_num_vfs[p][15:10] != 6'd0 ? 10'd1023 : decode_num_vfs[p][9:0];
    assign window_hit[p] = decode_vf_enable[p] & (vf_number[p][15:10] == 6'd0) & (vf_number[p][9:0] != 10'd0) & (vf_number[p][9:0] <= vf_limit[p]);
  end

  // Lowest PF wins
  logic       any_window;
  logic [1:0] window_pf;
  logic [9:0] window_vf;

  always_comb begin
    any_window = 1'b1;
    if (window_hit[0]) begin
      window_pf = 2'd0;
      window_vf = vf_number[0][9:0];
    end else if (window_hit[1]) begin
      window_pf = 2'd1;
      window_vf = vf_number[1][9:0];
    end else if (window_hit[2]) begin
      window_pf = 2'd2;
      window_vf = vf_number[2][9:0];
    end else begin
      any_window = window_hit[3];
      window_pf = 2'd3;
      window_vf = vf_number[3][9:0];
    end
  end

  // PF by function number on any bus
  logic pf_hit;
  logic unsupported;
  logic decoded_pf;
  logic low_dword;

  assign pf_hit = !any_window & (head_rid[7:2] == 6'd0);
  assign unsupported = !any_window & !pf_hit;
  assign decoded_pf = ready & pf_hit;
  assign low_dword = head_reg[9:7] == 3'd0;

  // Barrier on SR-IOV Control or NumVFs of the target PF
  logic [1:0] head_pf;
  logic       control_match;
  logic       num_vfs_match;
  logic       barrier_write;

  assign head_pf = head_rid[1:0];
  assign control_match = control_mapped[head_pf] & (control_dword[head_pf] == head_reg[6:0]);
  assign num_vfs_match = num_vfs_mapped[head_pf] & (num_vfs_dword[head_pf] == head_reg[6:0]);
  assign barrier_write = decoded_pf & head_config_valid & head_write & low_dword & (control_match | num_vfs_match);

  // Decode register control. A barrier write stops decode while it sits in the
  // decode register, and from its launch until issue takes it. Setting the barrier
  // flop at the launch keeps the decode result out of its input.
  logic barrier_q;
  logic decode_free;
  logic decode_load;

  assign decode_free = (!config_valid | config_launch) & (!status_valid | status_launch);
  assign decode_load = head_valid & decode_free & !barrier_q & !(config_valid & config_barrier);
  assign head_pop = decode_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_q <= 1'b0;
    end else if (config_valid && config_barrier && config_launch) begin
      barrier_q <= 1'b1;
    end else if (barrier_release) begin
      barrier_q <= 1'b0;
    end
  end

  // Captured bus number
  logic bus_capture;

  assign bus_capture = decode_load & decoded_pf & head_config_valid & head_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus <= 8'd0;
    end else if (bus_capture) begin
      bus <= head_rid[15:8];
    end else if (bus_write) begin
      bus <= bus_write_data;
    end
  end

  // Window bases of the next cycle. Both bus numbers it can have get their sums
  // ahead of the capture decision, which only picks between them.
  logic [7:0] bus_kept;

  assign bus_kept = !rst_n ? 8'd0 : bus_write ? bus_write_data : bus;

  for (genvar p = 0; p < 4; p++) begin : g_base
    logic [15:0] base_kept;
    logic [15:0] base_captured;

    assign base_kept = first_vf_offset[p] + {bus_kept, 8'h00} + 16'(p) - 16'd1;
    assign base_captured = first_vf_offset[p] + {head_rid[15:8], 8'h00} + 16'(p) - 16'd1;

    always_ff @(posedge clk) begin
      window_base[p] <= rst_n && bus_capture ? base_captured : base_kept;
    end
  end

  // Half valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      status_valid <= 1'b0;
    end else if (decode_load) begin
      config_valid <= head_config_valid;
      status_valid <= head_status_valid;
    end else begin
      config_valid <= config_valid & !config_launch;
      status_valid <= status_valid & !status_launch;
    end
  end

  // Configuration half. Before initialisation every request is CRS, whatever the
  // PF registers hold.
  logic config_clk;

  cse_clock_gate config_gate (
    .clk       (clk),
    .enable    (decode_load & head_config_valid),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_ur <= ready & unsupported;
    config_crs <= !ready;
    config_read <= ready & !unsupported & low_dword;
    config_pf <= any_window ? window_pf : head_pf;
    config_vf <= any_window ? window_vf : 10'd0;
    config_dword <= head_reg[6:0];
    config_be <= head_be;
    config_data <= head_data;
    config_tag <= head_tag;
    config_write <= head_write;
    config_barrier <= barrier_write;
  end

  // Status half. Existence is judged at issue, so decode only drops status-sets that
  // arrive before initialisation.
  logic status_clk;

  cse_clock_gate status_gate (
    .clk       (clk),
    .enable    (decode_load & head_status_valid),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_read <= ready;
    status_pf <= head_func[11:10];
    status_vf <= head_func[9:0];
    status_dword <= head_dword;
    status_mask <= head_mask;
  end

endmodule
