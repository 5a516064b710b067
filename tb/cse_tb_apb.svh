// APB master
typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

apb_phase_t  apb_phase = APB_IDLE;
bit          apb_request = 1'b0;
logic        apb_request_write;
logic [15:0] apb_request_address;
logic [31:0] apb_request_data;
bit          apb_done = 1'b0;
logic [31:0] apb_result_data;
bit          apb_result_error;
bit          apb_last_aborted = 1'b0;
int          apb_last_waits = 0;
int          apb_waits = 0;
bit          apb_armed = 1'b0;

logic        drive_presetn = 1'b0;
logic        drive_psel = 1'b0;
logic        drive_penable = 1'b0;

// The master runs at the rising edge of pclk on the values before it, like the port
// engine, and its outputs change at the falling edge. A request posted while presetn is
// being released starts its setup phase in the first cycle out of reset.
always @(posedge pclk) begin : apb_engine
  if (!presetn) begin
    if (apb_armed) assert (!apb_pready) else report_error("apb_pready high while presetn is low");
    apb_armed = 1'b1;
    if (apb_phase != APB_IDLE) begin
      apb_last_aborted = 1'b1;
      apb_done = 1'b1;
    end
    apb_phase = APB_IDLE;
    drive_psel = 1'b0;
    drive_penable = 1'b0;
    if (drive_presetn && apb_request) begin
      apb_request = 1'b0;
      apb_waits = 0;
      drive_psel = 1'b1;
      apb_phase = APB_SETUP;
    end
  end else begin
    case (apb_phase)
      APB_IDLE: begin
        if (apb_request) begin
          apb_request = 1'b0;
          apb_waits = 0;
          drive_psel = 1'b1;
          drive_penable = 1'b0;
          apb_phase = APB_SETUP;
        end
      end
      APB_SETUP: begin
        drive_penable = 1'b1;
        apb_phase = APB_ACCESS;
      end
      default: begin
        if (apb_pready) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_last_waits = apb_waits;
          apb_done = 1'b1;
          drive_psel = 1'b0;
          drive_penable = 1'b0;
          apb_phase = APB_IDLE;
        end else begin
          apb_waits++;
          if (apb_waits > 4000) begin
            report_error($sformatf("APB access to %04h never completed", apb_request_address));
            apb_result_data = '0;
            apb_result_error = 1'b1;
            apb_done = 1'b1;
            drive_psel = 1'b0;
            drive_penable = 1'b0;
            apb_phase = APB_IDLE;
          end
        end
      end
    endcase
  end
end

always @(negedge pclk) begin : apb_drivers
  presetn = drive_presetn;
  apb_psel = drive_psel;
  apb_penable = drive_penable;
  apb_pwrite = apb_request_write;
  apb_paddr = apb_request_address;
  apb_pwdata = apb_request_data;
end

// One access, posted and then awaited; a reset of the APB side aborts it.
function automatic void apb_post(input bit write, input logic [15:0] address, input logic [31:0] wdata);
  apb_request_write = write;
  apb_request_address = address;
  apb_request_data = write ? wdata : $urandom();
  apb_last_aborted = 1'b0;
  apb_done = 1'b0;
  apb_request = 1'b1;
endfunction

task automatic apb_await(output logic [31:0] rdata, output bit slave_error);
  while (!apb_done) @(posedge pclk);
  rdata = apb_last_aborted ? '0 : apb_result_data;
  slave_error = apb_last_aborted ? 1'b0 : apb_result_error;
endtask

task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slave_error);
  apb_post(write, address, wdata);
  apb_await(rdata, slave_error);
endtask

task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit slave_error;
  apb_access(1'b1, address, data, unused, slave_error);
  if (apb_last_aborted) return;
  if (slave_error) report_error($sformatf("APB write to %04h answered with pslverr", address));
  else if (check_against_model) model.apb_write(address, data);
endtask

task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
  bit slave_error;
  apb_access(1'b0, address, 32'h0, data, slave_error);
  if (apb_last_aborted) return;
  if (slave_error) report_error($sformatf("APB read of %04h answered with pslverr", address));
  if (address == APB_DEBUG_DATA)
    model.debug_uncorrectable = model.slot_error[model.slot_address(int'(model.debug_select[11:0]), int'(model.debug_select[14:12]))] == 2'd2;
endtask

task automatic apb_check(input logic [15:0] address);
  logic [31:0] data;
  logic [31:0] expected;
  logic [31:0] mask;
  model.apb_read(address, expected, mask);
  apb_read(address, data);
  if (!apb_last_aborted && ((data ^ expected) & mask) != 32'h0)
    report_error($sformatf("APB read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
endtask

task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected,
                          input logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  apb_read(address, data);
  if (!apb_last_aborted && ((data ^ expected) & mask) != 32'h0)
    report_error($sformatf("APB read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
endtask

// Reads until (data & mask) == value and returns the number of reads.
task automatic apb_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                        output int polls, input int limit = 2000);
  logic [31:0] data;
  polls = 0;
  do begin
    apb_read(address, data);
    polls++;
    if (polls > limit) begin
      report_error($sformatf("APB register %04h never reached %08h under mask %08h (last %08h)",
                             address, value, mask, data));
      return;
    end
  end while ((data & mask) != value);
endtask

function automatic logic [15:0] pf_reg_address(input int pf, input int register);
  return 16'h0200 | 16'(pf << 7) | 16'(register << 2);
endfunction

function automatic logic [15:0] template_address(input int pf, input int image, input int dword,
                                                 input int word);
  return 16'h4000 | 16'(pf << 12) | 16'(image << 11) | 16'(dword << 4) | 16'(word << 2);
endfunction

// An APB read in test mode, where the APB flops run on clk. We hold pclk high rather than
// low, since a clock select that still let pclk through would then give no edge at all.
task automatic apb_expect_in_test_mode(input logic [15:0] address, input logic [31:0] expected);
  logic [31:0] data;
  int waited;

  // slave idle, pclk held, then clk selected while it is low
  repeat (4) @(posedge pclk);
  pclk_held = 1'b1;
  @(negedge clk);
  test_mode = 1'b1;

  // setup and access phases on clk
  @(negedge clk);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_paddr = address;
  @(negedge clk);
  apb_penable = 1'b1;
  waited = 0;
  do begin
    @(negedge clk);
    waited++;
  end while (!apb_pready && waited < 200);
  data = apb_prdata;
  apb_psel = 1'b0;
  apb_penable = 1'b0;

  if (!apb_pready) report_error($sformatf("APB read of %04h in test mode never completed", address));
  else if (apb_pslverr || data != expected)
    report_error($sformatf("APB read of %04h in test mode gave %08h (pslverr %0b), expected %08h",
                           address, data, apb_pslverr, expected));
  else note($sformatf("APB read in test mode took %0d clk cycles", waited));

  // back to pclk, switched while both clocks are low
  repeat (20) @(posedge clk);
  pclk_held = 1'b0;
  @(negedge pclk);
  @(negedge clk);
  test_mode = 1'b0;
endtask
