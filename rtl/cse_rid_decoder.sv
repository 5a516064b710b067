// Routing-ID decode and the decode register. We compare the routing ID against the four
// PFs' VF windows in parallel (lowest PF wins), then fall back to PF rid[7:0], and mark
// the request UR when neither matches or CRS while the engine is uninitialised. A write
// that decodes to a PF captures the bus number, and a write to a PF's SR-IOV Control or
// NumVFs dword stops further decode until issue has taken it.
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

  // PF registers, VF Enable and NumVFs as they are after this edge, and the
  // register table
  input  logic             ready,
  input  logic [3:0]       vf_enable,
  input  logic [3:0][15:0] num_vfs,
  input  logic [3:0][15:0] first_vf_offset,
  input  logic [3:0]       control_mapped,
  input  logic [3:0][6:0]  control_dword,
  input  logic [3:0]       num_vfs_mapped,
  input  logic [3:0][6:0]  num_vfs_dword,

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

  // VF windows. With rel = rid - {BUS, 8'h00}, VF n of PF p sits at
  // rel = p + FirstVFOffset[p] + n - 1, so n = rel - FirstVFOffset[p] - p + 1.
  logic [15:0]      relative_rid;
  logic [3:0][15:0] vf_number;
  logic [3:0][9:0]  vf_limit;
  logic [3:0]       window_hit;

  assign relative_rid = {head_rid[15:8] - bus, head_rid[7:0]};

  for (genvar p = 0; p < 4; p++) begin : g_window
    localparam logic [15:0] BIAS = 16'(1 - p);

    assign vf_number[p] = relative_rid - first_vf_offset[p] + BIAS;
    assign vf_limit[p] = num_vfs[p][15:10] != 6'd0 ? 10'd1023 : num_vfs[p][9:0];
    assign window_hit[p] = vf_enable[p] & (vf_number[p][15:10] == 6'd0) & (vf_number[p][9:0] != 10'd0) & (vf_number[p][9:0] <= vf_limit[p]);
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

  // Decode register control
  logic barrier_q;
  logic decode_free;
  logic decode_load;

  assign decode_free = (!config_valid | config_launch) & (!status_valid | status_launch);
  assign decode_load = head_valid & decode_free & !barrier_q;
  assign head_pop = decode_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_q <= 1'b0;
    end else if (decode_load && barrier_write) begin
      barrier_q <= 1'b1;
    end else if (barrier_release) begin
      barrier_q <= 1'b0;
    end
  end

  // Captured bus number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus <= 8'd0;
    end else if (decode_load && decoded_pf && head_config_valid && head_write) begin
      bus <= head_rid[15:8];
    end else if (bus_write) begin
      bus <= bus_write_data;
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
