// APB3 slave in the APB clock domain. An access is held in flops and handed to the core
// by a four-phase request and acknowledge, and the reply comes back with the
// acknowledge. While the core is seen in reset an access ends at once with PSLVERR, and
// after any transfer or its own reset the slave waits to see the acknowledge low
// before it starts another one.
module cse_apb (
  input  logic        apb_clk,
  input  logic        presetn,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core reset, not synchronised
  input  logic        core_rst_n,

  // Handshake with the core side
  output logic        request,
  output logic        held_write,
  output logic [13:0] held_word,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] reply_rdata
);

  // Both synchronisers come out of reset in their cautious state: core up (so an access
  // goes to the core and is failed only once its reset is seen) and acknowledge high
  // (so we wait to see it low).
  logic core_up;
  logic acknowledge_seen;

  cse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) core_reset_sync (
    .clk      (apb_clk),
    .rst_n    (presetn),
    .data_in  (core_rst_n),
    .data_out (core_up)
  );

  cse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (presetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  typedef enum logic [1:0] {
    STATE_SETTLE,
    STATE_IDLE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t state;
  logic   pready_q;
  logic   access;

  assign access = apb_psel & apb_penable;
  assign apb_pready = pready_q & presetn;

  always_ff @(posedge apb_clk) begin
    if (!presetn) begin
      state <= STATE_SETTLE;
      request <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (state)
        STATE_SETTLE: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (apb_psel && !core_up && access) begin
            state <= STATE_DONE;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (apb_psel && core_up) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (!core_up) begin
            state <= STATE_DONE;
            request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (acknowledge_seen) begin
            state <= STATE_DONE;
            request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= reply_rdata;
          end
        end
        default: begin
          state <= STATE_SETTLE;
          pready_q <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= 32'd0;
        end
      endcase
    end
  end

  // Access held stable while the request is up
  always_ff @(posedge apb_clk) begin
    if (state == STATE_IDLE && apb_psel) begin
      held_write <= apb_pwrite;
      held_word <= apb_paddr[15:2];
      held_wdata <= apb_pwdata;
    end
  end

endmodule
