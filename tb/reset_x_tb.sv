// Four-state check that no control output is unknown after reset and after a template clear
`timescale 1ns/1ps

module reset_x_tb;

  localparam int unsigned RESET_CYCLES = 40;
  localparam int unsigned IDLE_CYCLES = 300;
  localparam int unsigned POLL_LIMIT = 400;
  localparam int unsigned COMPLETION_LIMIT = 200;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  // The APB clock starts at an odd offset so that its edges never meet the core clock's.
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // ports at idle
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        req_valid = 1'b0;
  wire         req_ready;
  logic [15:0] req_rid = '0;
  logic [9:0]  req_reg = '0;
  logic [3:0]  req_be = '0;
  logic [31:0] req_data = '0;
  logic [7:0]  req_tag = '0;
  logic        req_write = 1'b0;

  logic        sts_valid = 1'b0;
  wire         sts_ready;
  logic [11:0] sts_func = '0;
  logic [6:0]  sts_dword = '0;
  logic [31:0] sts_mask = '0;

  wire         cpl_valid;
  logic        cpl_ready = 1'b1;
  wire  [7:0]  cpl_tag;
  wire  [2:0]  cpl_status;
  wire  [31:0] cpl_data;

  wire         evt_valid;
  logic        evt_ready = 1'b1;
  wire  [11:0] evt_func;
  wire  [3:0]  evt_code;
  wire  [31:0] evt_value;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  simeulue_cse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_rid     (req_rid),
    .req_reg     (req_reg),
    .req_be      (req_be),
    .req_data    (req_data),
    .req_tag     (req_tag),
    .req_write   (req_write),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_func    (sts_func),
    .sts_dword   (sts_dword),
    .sts_mask    (sts_mask),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_tag     (cpl_tag),
    .cpl_status  (cpl_status),
    .cpl_data    (cpl_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_func    (evt_func),
    .evt_code    (evt_code),
    .evt_value   (evt_value),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // control output monitor
  string       phase = "reset";
  bit          checking = 1'b0;
  int unsigned checked_cycles = 0;
  int unsigned failures = 0;
  int unsigned completions = 0;
  string       first_finding = "";

  function automatic void fail(input string message);
    if (failures == 0) begin
      first_finding = $sformatf("%s: %s in cycle %0d after reset", phase, message, checked_cycles);
    end
    failures++;
  endfunction

  task automatic check_output(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown", name));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_output("req_ready", req_ready);
      check_output("sts_ready", sts_ready);
      check_output("cpl_valid", cpl_valid);
      check_output("evt_valid", evt_valid);
      check_output("apb_pready", apb_pready);
      check_output("apb_pslverr", apb_pslverr);
      check_output("scan_out", scan_out);
    end
  end

  always @(posedge clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions++;
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int unsigned waits;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;

    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < POLL_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %04h got no pready in %0d pclk cycles", address, POLL_LIMIT));
    end
    rdata = apb_prdata;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_status(input int unsigned bit_index, input logic value);
    logic [31:0] status;
    int unsigned polls;

    polls = 0;
    do begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, status);
      polls++;
    end while (status[bit_index] !== value && polls < POLL_LIMIT);
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d not %b after %0d reads (STATUS %h)", bit_index, value, polls, status));
    end
  endtask

  // core ports
  task automatic send_request(input logic [15:0] rid, input logic [9:0] register, input logic write,
                              input logic [31:0] data, input logic [7:0] tag);
    int unsigned waits;

    @(negedge clk);
    req_valid = 1'b1;
    req_rid = rid;
    req_reg = register;
    req_be = 4'hF;
    req_data = data;
    req_tag = tag;
    req_write = write;

    waits = 0;
    @(posedge clk);
    while (req_ready !== 1'b1 && waits < COMPLETION_LIMIT) begin
      waits++;
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("request %0d not accepted in %0d cycles", tag, COMPLETION_LIMIT));
    end

    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic send_status(input logic [11:0] func, input logic [6:0] dword, input logic [31:0] mask);
    int unsigned waits;

    @(negedge clk);
    sts_valid = 1'b1;
    sts_func = func;
    sts_dword = dword;
    sts_mask = mask;

    waits = 0;
    @(posedge clk);
    while (sts_ready !== 1'b1 && waits < COMPLETION_LIMIT) begin
      waits++;
      @(posedge clk);
    end
    if (sts_ready !== 1'b1) begin
      fail($sformatf("status-set not accepted in %0d cycles", COMPLETION_LIMIT));
    end

    @(negedge clk);
    sts_valid = 1'b0;
  endtask

  task automatic wait_completions(input int unsigned count);
    int unsigned waits;

    waits = 0;
    while (completions < count && waits < COMPLETION_LIMIT) begin
      waits++;
      @(posedge clk);
    end
    if (completions < count) begin
      fail($sformatf("%0d of %0d completions arrived", completions, count));
    end
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // sequence
  initial begin
    logic [31:0] unused;

    // Both resets last four pclk periods, so that each domain sees the other's.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    phase = "after reset";
    idle(IDLE_CYCLES);

    phase = "template clear";
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h0000_0001, unused);
    wait_status(0, 1'b0);

    // The cleared templates are read by the initialisation sweep and by the traffic after it.
    phase = "initialisation after clear";
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h0000_0002, unused);
    wait_status(2, 1'b1);

    phase = "traffic after clear";
    send_request(16'h0000, 10'd0, 1'b0, 32'd0, 8'd1);
    send_request(16'h0001, 10'd1, 1'b1, 32'hFFFF_FFFF, 8'd2);
    send_status(12'h000, 7'd1, 32'hFFFF_FFFF);
    send_request(16'h0005, 10'd4, 1'b0, 32'd0, 8'd3);
    wait_completions(3);
    idle(IDLE_CYCLES);

    checking = 1'b0;
    if (failures == 0 && checked_cycles > 0) begin
      $display("reset_x: pass, no control output unknown in %0d cycles, %0d completions", checked_cycles, completions);
    end else begin
      $display("reset_x: FAIL, %s, %0d findings in %0d cycles", first_finding, failures, checked_cycles);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    $display("reset_x: FAIL, still running in phase '%s' after 200 us", phase);
    $finish;
  end

endmodule
