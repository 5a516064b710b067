// Core side of the APB crossing. We take the held access when the synchronised request
// rises, hand it to the register unit, hold its reply and raise the acknowledge, and
// drop the acknowledge once the request has fallen. An APB reset seen here drops any
// access not yet answered, and after a core reset we wait for the request to be low
// so that an access the APB side has already failed is never served.
module cse_cdc_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,

  // From the APB side
  input  logic        request,
  input  logic        held_write,
  input  logic [13:0] held_word,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] reply_rdata,

  // Toward the core register unit
  input  logic        command_idle,
  output logic        command_start,
  output logic        command_write,
  output logic [13:0] command_word,
  output logic [31:0] command_wdata,
  output logic        command_abort,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  // The request synchroniser starts high and the APB reset one starts in reset, so
  // after a core reset we always see the request low before serving it.
  logic request_seen;
  logic apb_up;

  cse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  cse_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (presetn),
    .data_out (apb_up)
  );

  typedef enum logic [1:0] {
    STATE_SETTLE,
    STATE_IDLE,
    STATE_BUSY,
    STATE_ACK
  } state_t;

  state_t state;
  logic   take;

  assign take = state == STATE_IDLE & request_seen & apb_up & command_idle;
  assign command_abort = !apb_up & (state == STATE_BUSY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start <= 1'b0;
    end else begin
      command_start <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_SETTLE;
      acknowledge <= 1'b0;
    end else if (!apb_up) begin
      state <= STATE_SETTLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_SETTLE: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_BUSY;
          end
        end
        STATE_BUSY: begin
          if (command_done) begin
            state <= STATE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access fields are stable while the request is up, so one capture suffices,
  // and the start pulse follows it by a cycle
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= held_write;
      command_word <= held_word;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_BUSY && command_done) begin
      reply_rdata <= command_rdata;
    end
  end

endmodule
