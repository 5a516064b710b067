// Limits from the specification. A sweep is measured as the extra wait of the access right
// behind the write that starts it, so its limit is the specification's figure plus 25%, plus
// one access latency for that write's own way to its merged value.
localparam int LATENCY_LIMIT = 12;
localparam int VF_FLR_LIMIT = 20 * 5 / 4 + 12;
localparam int PF_FLR_LIMIT = 530 * 5 / 4 + 12;
localparam int INIT_LIMIT = 2100 * 5 / 4 + 12;

// Starts the initialisation sweep and keeps a read in the config stream every cycle until
// the first one is served. Its acceptance cycle, less the cycle at which the CONTROL write
// began, is the length of the sweep.
task automatic initialise_measured(output longint length);
  longint started;
  int pushed;
  started = cycle;
  fork
    apb_write(APB_CONTROL, 32'h2);
    begin
      for (int i = 0; i < 200; i++) push_read(12'(i % 4 * 1024), DW_COMMAND);
      wait_drained();
    end
  join
  model.initialise();
  retry_phase_over = 1'b0;
  first_normal_accept = -1;
  pushed = 0;
  while (!retry_phase_over && pushed < 6000) begin
    while (stimulus.requests.size() < 32) begin
      push_request_raw(rid_of(12'(pushed % 4 * 1024)), pushed % 2 == 0 ? DW_COMMAND : DW_ID, 4'hF, $urandom(),
                       1'b0, 0, 1'b1);
      pushed++;
    end
    @(posedge clk);
  end
  for (int i = 0; i < 16; i++) push_read(12'(i % 4 * 1024), DW_LINK_CONTROL);
  wait_quiet();
  if (!retry_phase_over) report_error("initialisation never ended");
  length = first_normal_accept - started;
  note($sformatf("initialisation sweep took %0d cycles (limit %0d); last CRS accepted at %0d, first normal at %0d",
                 length, INIT_LIMIT, last_retry_accept, first_normal_accept));
  if (length > INIT_LIMIT) report_error($sformatf("initialisation took %0d cycles", length));
  apb_write(APB_ECC_COUNT, 32'h0);
endtask

// Latency of a read that needs state, pushed right behind a sweep-starting write, less
// the latency of the same read without a sweep.
task automatic measure_sweep_hold(input logic [11:0] func, input int dword, input logic [31:0] data,
                                  input logic [3:0] be, input logic [11:0] probe_func, output longint hold);
  longint plain;
  longint start;
  probe_tag = upcoming_tag();
  probe_valid = -1;
  push_read(probe_func, DW_LINK_CONTROL);
  wait_quiet();
  plain = probe_valid - probe_accept;

  start = cycle + 4;
  for (int i = 0; i < 8; i++) push_random_request(1'b0, start + i);
  push_write(func, dword, data, be, start + 8);
  probe_tag = upcoming_tag();
  probe_valid = -1;
  push_read(probe_func, DW_LINK_CONTROL, start + 9);
  for (int i = 0; i < 24; i++) push_random_request(1'b0, start + 10 + i);
  wait_quiet();
  hold = probe_valid - probe_accept - plain;
  probe_tag = -1;
endtask

// 1: core reset alone
task automatic run_reset_core();
  logic [31:0] data;
  bit slave_error;
  bring_up();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 48);
  wait_quiet();

  for (int round = 0; round < 2; round++) begin
    request_idle_percent = round == 0 ? 10 : 0;
    status_idle_percent = 20;
    for (int i = 0; i < 300; i++) begin
      push_random_request(1'b1);
      push_random_status();
    end
    wait_cycles(150 + $urandom_range(40));
    while (!(req_valid && sts_valid)) @(posedge clk);
    note($sformatf("core reset with %0d requests outstanding, both valids high", outstanding));

    fork
      pulse_core_reset(150.0);
      begin
        // an APB access that reaches the core in reset completes at once with an error
        #(25.0);
        @(posedge pclk);
        apb_access(1'b0, APB_BUS, 32'h0, data, slave_error);
        if (!slave_error || data != 32'h0)
          report_error($sformatf("APB read during core reset: pslverr %0b data %08h", slave_error, data));
        if (apb_last_waits > 1)
          report_error($sformatf("APB read during core reset waited %0d cycles", apb_last_waits));
        else
          note($sformatf("APB read during core reset ended with pslverr after %0d wait cycles", apb_last_waits));
        @(posedge pclk);
        apb_access(1'b1, APB_BUS, 32'h0000_0055, data, slave_error);
        if (!slave_error) report_error("APB write during core reset completed without pslverr");
      end
    join
    wait_cycles(20);
    if (first_accept_after_reset < 0 || first_accept_after_reset - core_reset_released > 16)
      report_error($sformatf("first request after core reset accepted at %0d, reset released at %0d",
                             first_accept_after_reset, core_reset_released));
    else
      note($sformatf("first request after core reset accepted %0d cycles after rst_n rose",
                     first_accept_after_reset - core_reset_released));

    // traffic completes with CRS until the engine is initialised again
    request_idle_percent = 0;
    status_idle_percent = 0;
    wait_quiet();
    apb_expect(APB_STATUS, 32'h0, 32'h4);
    apb_check(APB_BUS);
    initialise_engine();
    for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 48);
    for (int i = 0; i < 200; i++) begin
      push_random_request(1'b1);
      push_random_status();
    end
    wait_quiet();
  end
endtask

// 2: APB reset alone
task automatic run_reset_apb();
  logic [31:0] data;
  bit slave_error;
  int polls;
  bring_up(1'b0);

  // a template read pending in the core during initialisation
  fork
    apb_write(APB_CONTROL, 32'h2);
    begin
      for (int i = 0; i < 200; i++) push_read(12'(i % 4 * 1024), DW_ID);
      wait_drained();
    end
  join
  model.initialise();
  retry_phase_over = 1'b0;
  for (int i = 0; i < 3000; i++)
    push_request_raw(rid_of(12'(i % 4 * 1024)), DW_INTERRUPT, 4'hF, 32'h0, 1'b0, 0, 1'b1);
  apb_reset_during_read(template_address(1, 0, DW_COMMAND, 0), template_address(2, 1, DW_LINK_CONTROL, 0));
  apb_poll(APB_STATUS, 32'h4, 32'h4, polls);
  wait_quiet();

  // in mid-traffic after initialisation
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 100);
  wait_quiet();
  request_idle_percent = 10;
  status_idle_percent = 10;
  completion_ready_percent = 80;
  for (int i = 0; i < 1500; i++) begin
    push_random_request(1'b1);
    push_random_status();
  end
  wait_cycles(100);
  apb_reset_during_read(template_address(3, 1, DW_MSIX, 0), template_address(0, 0, DW_TOTAL_VFS, 0));
  apb_write(APB_INJECT_LOW, 32'h1234_5678);
  apb_check(APB_INJECT_LOW);
  apb_write(APB_DEBUG_SELECT, 32'h0000_7FFF);
  apb_check(APB_DEBUG_SELECT);
  apb_write(APB_INJECT_LOW, 32'h0);
  wait_quiet();
  request_idle_percent = 0;
  status_idle_percent = 0;
  completion_ready_percent = 100;
  for (int i = 0; i < 50; i++) push_random_request(1'b0);
  wait_quiet();

  // in a debug read that waits for a VF Enable sweep
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd2, 12'h805});
  push_write(12'h805, DW_LINK_CONTROL, 32'h0000_0805);
  push_write(12'h800, DW_SRIOV_CONTROL, 32'h0, 4'h1);
  wait_quiet();
  apb_reset_during_read(APB_DEBUG_DATA, APB_DEBUG_SELECT);
  apb_expect(APB_STATUS, 32'h0, 32'h8);
  enable_vfs(2, 100);
  push_read(12'h805, DW_LINK_CONTROL);
  wait_quiet();

  // a core reset during an APB write, then an APB access right after it
  fork
    begin
      @(posedge pclk);
      apb_access(1'b1, APB_INJECT_LOW, 32'hCAFE_0001, data, slave_error);
      note($sformatf("APB write across a core reset ended with pslverr %0b", slave_error));
    end
    begin
      @(posedge pclk);
      @(posedge pclk);
      pulse_core_reset(40.0);
    end
  join
  @(posedge pclk);
  for (int attempt = 0; attempt < 8; attempt++) begin
    apb_access(1'b0, APB_ID, 32'h0, data, slave_error);
    if (!slave_error) break;
    @(posedge pclk);
  end
  if (slave_error || data != ID_VALUE)
    report_error($sformatf("APB read of ID after core reset gave %08h, pslverr %0b", data, slave_error));
  apb_expect(APB_STATUS, 32'h0, 32'h6);
  apb_write(APB_INJECT_LOW, 32'h0BAD_F00D);
  apb_check(APB_INJECT_LOW);
  push_read(12'h000, DW_ID);
  wait_quiet();
  initialise_engine();
  push_read(12'h000, DW_ID);
  wait_quiet();
endtask

// Pulses presetn while a read is in its access phase, and starts another read in the first
// pclk cycle after presetn rises. That read must get its own data.
task automatic apb_reset_during_read(input logic [15:0] address, input logic [15:0] next_address);
  logic [31:0] data;
  logic [31:0] expected;
  logic [31:0] mask;
  bit slave_error;
  model.apb_read(next_address, expected, mask);

  apb_post(1'b0, address, 32'h0);
  while (apb_phase != APB_ACCESS) @(posedge pclk);
  @(posedge pclk);
  if (apb_done) note($sformatf("read of %04h finished before the APB reset", address));
  drive_presetn = 1'b0;
  apb_await(data, slave_error);
  #(40.0);
  @(posedge pclk);
  apb_post(1'b0, next_address, 32'h0);
  drive_presetn = 1'b1;
  apb_await(data, slave_error);

  if (slave_error || ((data ^ expected) & mask) != 32'h0)
    report_error($sformatf("first APB read after presetn gave %08h (pslverr %0b), expected %08h",
                           data, slave_error, expected));
  else
    note($sformatf("first APB read after presetn answered after %0d wait cycles", apb_last_waits));
  apb_check(address);
  apb_check(APB_ID);
endtask

// Reads every PF register dword of every PF through config.
task automatic read_pf_registers();
  for (int pf = 0; pf < 4; pf++)
    for (int dword = 0; dword < 128; dword++)
      if (planned_entry(pf, 0, dword)[97:96] == 2'd2) push_read(12'(pf * 1024), dword);
  wait_quiet();
endtask

// 3: latency to every bank
task automatic run_latency();
  logic [11:0] func;
  longint bank_worst;
  bring_up();
  read_pf_registers();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 16);
  wait_quiet();

  latency_worst = 0;
  for (int bank = 0; bank < 16; bank++) begin
    bank_worst = 0;
    for (int pf = 0; pf < 4; pf++) begin
      func = 12'(pf * 1024 + (bank ^ (pf << 2)));
      push_read(func, DW_INTERRUPT);
      wait_quiet();
      if (latency_last > bank_worst) bank_worst = latency_last;
      push_write(func, DW_INTERRUPT, $urandom(), 4'h1);
      wait_quiet();
      if (latency_last > bank_worst) bank_worst = latency_last;
      push_read(func, DW_AER_UNCORRECTABLE);
      wait_quiet();
      if (latency_last > bank_worst) bank_worst = latency_last;
      push_write(func, DW_LINK_CONTROL, $urandom(), 4'hF);
      wait_quiet();
      if (latency_last > bank_worst) bank_worst = latency_last;
    end
    note($sformatf("bank %0d worst latency %0d cycles", bank, bank_worst));
  end

  for (int pf = 0; pf < 4; pf++) begin
    push_read(12'(pf * 1024), DW_ID);
    wait_quiet();
    push_read(12'(pf * 1024), DW_PAGE_SIZE);
    wait_quiet();
    push_write(12'(pf * 1024), DW_VF_BAR0 + 2, $urandom());
    wait_quiet();
    push_read(12'(pf * 1024), 512);
    wait_quiet();
  end
  push_request_raw(random_unused_rid(), DW_ID, 4'hF, 32'h0, 1'b0);
  wait_quiet();

  // every bank still holds what was written, after a long idle stretch
  wait_cycles(2500);
  for (int bank = 0; bank < 16; bank++)
    for (int pf = 0; pf < 4; pf++) begin
      push_read(12'(pf * 1024 + (bank ^ (pf << 2))), DW_INTERRUPT);
      push_read(12'(pf * 1024 + (bank ^ (pf << 2))), DW_LINK_CONTROL);
    end
  wait_quiet();

  $display("FIGURE latency_cycles %0d", latency_worst);
  if (latency_worst > LATENCY_LIMIT)
    report_error($sformatf("worst latency %0d cycles, above %0d", latency_worst, LATENCY_LIMIT));

  coded_write_latency();
endtask

// Latency of a read of VF 9 of PF 3 accepted in the cycle after a write
task automatic latency_behind_write(input logic [11:0] func, input int dword, input logic [31:0] data,
                                    input logic [3:0] be, output longint latency);
  longint start;
  start = cycle + 4;
  push_write(func, dword, data, be, start);
  probe_tag = upcoming_tag();
  probe_valid = -1;
  push_read(12'hC09, DW_LINK_CONTROL, start + 1);
  wait_quiet();
  latency = probe_valid - probe_accept - 1;
  probe_tag = -1;
endtask

// Cycles over which 64 writes to one dword of VF 1 to VF 16 of PF 1 are accepted
task automatic write_stream_span(input int dword, output longint span);
  longint first;
  longint last;
  for (int i = 0; i < 64; i++) push_write(12'(1024 + i % 16 + 1), dword, 32'(i), 4'hF);
  watch_request_accepts(64, first, last);
  wait_quiet();
  span = last - first + 1;
endtask

// Code 4 on a dword without state, or on a VF dword, sends the event only. Neither can start
// a sweep, so neither may hold the requests behind it. A write to SR-IOV Control that leaves
// VF Enable set holds decode for three cycles, like a write to NumVFs, and no longer.
task automatic coded_write_latency();
  localparam int DECODE_HOLD_LIMIT = 14;
  longint latency;
  longint span;
  longint plain_span;
  load_template_entry(1, 0, DW_HEADER_SPARE, cse_template_plan::make_entry(32'h0E0E_0001, '0, '0, 0, 0, EVENT_VF_ENABLE));
  load_template_entry(1, 1, DW_SPARE, cse_template_plan::make_entry(32'h0, 32'hFFFF_FFFF, '0, 1, 6, EVENT_VF_ENABLE));

  latency_behind_write(12'h401, DW_LINK_CONTROL, 32'h0000_1111, 4'hF, latency);
  note($sformatf("read behind a plain VF write: %0d cycles", latency));
  if (latency > LATENCY_LIMIT) report_error($sformatf("read behind a plain VF write took %0d cycles", latency));

  latency_behind_write(12'h400, DW_HEADER_SPARE, 32'h0000_0001, 4'hF, latency);
  note($sformatf("read behind a write to a code 4 PF dword without state: %0d cycles", latency));
  if (latency > LATENCY_LIMIT)
    report_error($sformatf("read behind a write to a code 4 PF dword without state took %0d cycles", latency));

  latency_behind_write(12'h405, DW_SPARE, 32'h0000_0000, 4'hF, latency);
  note($sformatf("read behind a write to a code 4 VF dword: %0d cycles", latency));
  if (latency > LATENCY_LIMIT) report_error($sformatf("read behind a write to a code 4 VF dword took %0d cycles", latency));

  latency_behind_write(12'h400, DW_NUM_VFS, 32'd16, 4'b0011, latency);
  note($sformatf("read behind a NumVFs write: %0d cycles", latency));
  if (latency > DECODE_HOLD_LIMIT) report_error($sformatf("read behind a NumVFs write took %0d cycles", latency));

  latency_behind_write(12'h400, DW_SRIOV_CONTROL, 32'h0000_0011, 4'b0001, latency);
  note($sformatf("read behind an SR-IOV Control write that keeps VF Enable: %0d cycles", latency));
  if (latency > DECODE_HOLD_LIMIT)
    report_error($sformatf("read behind an SR-IOV Control write that keeps VF Enable took %0d cycles", latency));

  write_stream_span(DW_LINK_CONTROL, plain_span);
  write_stream_span(DW_SPARE, span);
  note($sformatf("64 writes to VFs across all banks accepted over %0d cycles, %0d to a code 4 dword",
                 plain_span, span));
  if (span > 64 + 4) report_error($sformatf("64 writes to a code 4 VF dword took %0d cycles", span));
endtask

// 4: sustained workload
task automatic run_workload();
  localparam int WINDOW = 4000;
  longint first_count;
  longint last_count;
  longint base;
  real rate;
  bring_up();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 1023);
  wait_quiet();

  base = request_accepts;
  stimulus.push_workload(WINDOW + 200, 1'b0);
  while (request_accepts < base + 40) @(posedge clk);
  first_count = request_accepts + status_accepts;
  wait_cycles(WINDOW);
  last_count = request_accepts + status_accepts;
  rate = real'(last_count - first_count) / real'(WINDOW);
  wait_quiet(60000);

  $display("FIGURE accesses_per_cycle %.4f", rate);
  note($sformatf("%0d accesses in a window of %0d cycles, %0d events", last_count - first_count, WINDOW, events_seen));
  if (last_count - first_count < 2 * WINDOW)
    report_error($sformatf("throughput %.4f accesses a cycle, below 2.0", rate));
endtask

// 5: hazards between the streams and on one slot or bank
task automatic run_hazard();
  logic [11:0] func;
  longint start;
  longint first;
  longint last;
  longint base;
  longint count;
  bring_up();
  enable_vfs(0, 64);
  enable_vfs(1, 64);
  wait_quiet();

  // both streams on one slot in one cycle: the configuration request goes first
  func = 12'h005;
  start = cycle + 4;
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010, start);
  wait_quiet();
  start = cycle + 4;
  push_write(func, DW_AER_UNCORRECTABLE, 32'h0000_0010, 4'hF, start);
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010, start);
  push_read(func, DW_AER_UNCORRECTABLE, start + 8);
  start = start + 12;
  push_read(func, DW_AER_UNCORRECTABLE, start);
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0020, start);
  push_read(func, DW_AER_UNCORRECTABLE, start + 1);
  wait_quiet();

  // one bank, and one template macro, in the same cycle
  for (int i = 0; i < 4; i++) begin
    start = cycle + 4;
    push_write(12'h015, DW_LINK_CONTROL, 32'h0000_2100 | 32'(i), 4'hF, start);
    push_status(12'h005, DW_AER_CORRECTABLE, 32'h0000_0100 << i, start);
    push_read(12'h025, DW_LINK_CONTROL, start + 1);
    push_status(12'h015, DW_AER_UNCORRECTABLE, 32'h0000_0010 << i, start + 1);
    push_write(12'h006, DW_INTERRUPT, 32'h0000_0060 | 32'(i), 4'h1, start + 2);
    push_status(12'h007, DW_AER_CORRECTABLE, 32'h0000_0001, start + 2);
    push_read(12'h015, DW_AER_UNCORRECTABLE, start + 3);
    push_read(12'h005, DW_AER_CORRECTABLE, start + 4);
    push_read(12'h007, DW_AER_CORRECTABLE, start + 5);
    wait_quiet();
  end

  // back to back, both orders
  for (int gap = 1; gap <= 4; gap++) begin
    start = cycle + 4;
    push_status(func, DW_AER_CORRECTABLE, 32'h0000_0001 << gap, start);
    push_read(func, DW_AER_CORRECTABLE, start + gap);
    push_write(func, DW_AER_CORRECTABLE, 32'h0000_FFFF, 4'hF, start + gap + 1);
    push_status(func, DW_AER_CORRECTABLE, 32'h0000_0040, start + gap + 1 + gap);
    push_read(func, DW_AER_CORRECTABLE, start + 2 * gap + 2);
    wait_quiet();
  end

  // read after write at every spacing
  for (int gap = 1; gap <= 8; gap++) begin
    func = 12'(1024 + 8 + gap);
    start = cycle + 4;
    push_write(func, DW_LINK_CONTROL, 32'h0000_A000 | 32'(gap), 4'hF, start);
    push_read(func, DW_LINK_CONTROL, start + gap);
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_1000, start);
    push_write(func, DW_AER_UNCORRECTABLE, 32'h0000_1000, 4'hF, start + gap + 1);
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0020, start + 2 * gap + 1);
    push_read(func, DW_AER_UNCORRECTABLE, start + 2 * gap + 1 + gap);
    wait_quiet();

    start = cycle + 4;
    push_write(func, DW_LINK_CONTROL, 32'h0000_5000 | 32'(gap), 4'b0001, start);
    push_write(func, DW_LINK_CONTROL, 32'h0000_0C00, 4'b0010, start + gap);
    push_read(func, DW_LINK_CONTROL, start + gap + 1);
    push_write(12'h000, DW_AER_MASK, 32'(gap) << 4, 4'hF, start + gap + 2);
    push_read(12'h000, DW_AER_MASK, start + 2 * gap + 2);
    wait_quiet();
  end

  // two status-sets to one slot, one to three cycles apart
  func = 12'h00C;
  for (int gap = 1; gap <= 3; gap++) begin
    push_write(func, DW_AER_UNCORRECTABLE, 32'hFFFF_FFFF);
    wait_quiet();
    start = cycle + 4;
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010, start);
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_1000 << gap, start + gap);
    push_read(func, DW_AER_UNCORRECTABLE, start + gap + 1);
    wait_quiet();
  end

  // Slot 0 at k, slot 1 of the same function at k + 3 and slot 0 again at k + 4, each a
  // configuration access or a status-set. The access at k + 4 finds the first write-back
  // in the buffer, since the read of the access at k + 3 took the port.
  for (int variant = 0; variant < 8; variant++) begin
    bit first_status;
    bit second_status;
    bit third_status;
    first_status = variant % 2 == 1;
    second_status = variant / 2 % 2 == 1;
    third_status = variant / 4 == 1;
    func = 12'(16 * (variant % 4) + 13);
    push_write(func, DW_COMMAND, 32'hFFFF_0000);
    push_write(func, DW_DEVICE_CONTROL, 32'hFFFF_0000);
    wait_quiet();
    start = cycle + 4;
    if (first_status) push_status(func, DW_COMMAND, 32'h0100_0000, start);
    else push_write(func, DW_COMMAND, 32'h0000_0004, 4'hF, start);
    if (second_status) push_status(func, DW_DEVICE_CONTROL, 32'h0005_0000, start + 3);
    else push_write(func, DW_DEVICE_CONTROL, 32'h0000_000A, 4'hF, start + 3);
    if (third_status) push_status(func, DW_COMMAND, 32'h0800_0000, start + 4);
    else push_read(func, DW_COMMAND, start + 4);
    push_read(func, DW_COMMAND, start + 8);
    push_read(func, DW_DEVICE_CONTROL, start + 9);
    wait_quiet();
  end

  // Read-modify-writes to one bank three cycles apart, with two reads of the bank between
  // each pair. The write-backs outrun the free port cycles, so issue must hold one before
  // the buffer overflows.
  for (int variant = 0; variant < 2; variant++) begin
    start = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      func = 12'(16 * i + 6);
      if (variant == 0) push_write(func, DW_LINK_CONTROL, 32'h0000_6000 | 32'(i), 4'hF, start + 3 * i);
      else push_status(func, DW_AER_CORRECTABLE, 32'h0000_0001 << i, start + 3 * i);
      if (i < 3) begin
        push_read(12'(16 * ((i + 1) % 4) + 6), DW_INTERRUPT, start + 3 * i + 1);
        push_read(12'(16 * ((i + 2) % 4) + 6), DW_LINK_CONTROL, start + 3 * i + 2);
      end
    end
    for (int i = 0; i < 4; i++) begin
      push_read(12'(16 * i + 6), DW_LINK_CONTROL);
      push_read(12'(16 * i + 6), DW_AER_CORRECTABLE);
    end
    wait_quiet();
  end

  // a status-set two cycles ahead of a function level reset of its function, VF and PF
  for (int pf_reset = 0; pf_reset < 2; pf_reset++) begin
    func = pf_reset == 1 ? 12'hC00 : 12'h011;
    start = cycle + 4;
    push_status(func, DW_AER_CORRECTABLE, 32'h0000_0041, start);
    if (pf_reset == 1) push_status(func, DW_SRIOV_CONTROL, 32'h0001_0000, start + 1);
    push_write(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010, start + 2);
    push_read(func, DW_AER_CORRECTABLE, start + 3);
    push_read(func, DW_SRIOV_CONTROL, start + 4);
    wait_quiet();
  end

  // one bank: reads at full rate, writes at one every two cycles after a short burst
  base = request_accepts;
  for (int i = 0; i < 48; i++) push_read(12'(5 + 16 * (i % 4)), i % 2 == 0 ? DW_LINK_CONTROL : DW_INTERRUPT);
  watch_request_accepts(48, first, last);
  wait_quiet();
  note($sformatf("48 reads to bank 5 accepted over %0d cycles", last - first + 1));
  if (last - first + 1 > 48 + 2) report_error("reads to one bank did not run at one a cycle");

  for (int i = 0; i < 48; i++)
    push_write(12'(5 + 16 * (i % 4)), i % 8 < 4 ? DW_LINK_CONTROL : DW_INTERRUPT, $urandom(), 4'hF);
  watch_request_accepts(48, first, last);
  wait_quiet();
  note($sformatf("48 writes to bank 5 accepted over %0d cycles", last - first + 1));
  if (last - first + 1 > 2 * 48 + 4) report_error("writes to one bank ran slower than one every two cycles");

  // status-sets to PF0 to PF3 in turn beside full-rate configuration traffic
  for (int pf = 2; pf < 4; pf++) enable_vfs(pf, 1023);
  enable_vfs(0, 1023);
  enable_vfs(1, 1023);
  wait_quiet();
  bank_stress();
  base = request_accepts;
  stimulus.push_workload(400, 1'b1);
  while (request_accepts < base + 20) @(posedge clk);
  count = request_accepts + status_accepts;
  wait_cycles(320);
  count = request_accepts + status_accepts - count;
  wait_quiet();
  note($sformatf("status-sets to PF0..PF3 beside configuration traffic: %0d accesses in 320 cycles", count));
  if (count < 640) report_error("status-sets to the PFs in turn did not run at full rate");
endtask

// Dense reads, writes and status-sets on a few slots of each bank. A bank serves more
// port cycles than it has, so write-backs wait in its buffer, reads are served from it,
// and the issue stage must hold operations before the buffer overflows.
task automatic bank_stress();
  logic [11:0] targets [3];
  logic [11:0] func;
  int pf;
  int dword;
  for (int bank = 0; bank < 16; bank++) begin
    for (int t = 0; t < 3; t++) begin
      pf = $urandom_range(3);
      targets[t] = 12'(pf * 1024 + (($urandom_range(63) << 4) | (bank ^ (pf << 2))));
    end
    for (int i = 0; i < 3; i++) push_write(targets[i], DW_LINK_CONTROL, $urandom());
    for (int i = 0; i < 8; i++) push_read(targets[i % 3], i % 2 == 0 ? DW_INTERRUPT : DW_LINK_CONTROL);
    for (int i = 0; i < 48; i++) begin
      func = targets[$urandom_range(2)];
      dword = $urandom_range(1) == 0 ? DW_LINK_CONTROL : DW_INTERRUPT;
      if ($urandom_range(99) < 55) push_write(func, dword, $urandom(), 4'($urandom_range(15, 1)));
      else push_read(func, dword);
      if (i % 3 == 0) push_status(targets[$urandom_range(2)], DW_AER_CORRECTABLE, $urandom());
    end
    for (int t = 0; t < 3; t++) begin
      push_read(targets[t], DW_LINK_CONTROL);
      push_read(targets[t], DW_INTERRUPT);
      push_read(targets[t], DW_AER_CORRECTABLE);
    end
    wait_quiet();

    // Writes with the port free go straight to the bank. An idle bank must not write back
    // anything that its buffer held earlier.
    for (int t = 0; t < 3; t++) begin
      push_write(targets[t], DW_LINK_CONTROL, $urandom());
      wait_quiet();
    end
    wait_cycles(20);
    for (int t = 0; t < 3; t++) push_read(targets[t], DW_LINK_CONTROL);
    wait_quiet();
  end
endtask

// 6: SEC-DED errors through the injection registers
task automatic run_ecc();
  logic [11:0] func;
  longint start;
  bring_up();
  enable_vfs(0, 32);
  enable_vfs(1, 32);
  enable_vfs(2, 32);
  wait_quiet();
  apb_write(APB_ECC_COUNT, 32'h0);
  apb_check(APB_ECC_COUNT);

  // single error in a data bit
  func = 12'h003;
  apb_write(APB_INJECT_LOW, 32'h0000_0020);
  apb_write(APB_INJECT_HIGH, 32'h8000_0000);
  apb_check(APB_INJECT_HIGH);
  push_write(func, DW_INTERRUPT, 32'h0000_005A, 4'h1);
  wait_quiet();
  apb_check(APB_INJECT_HIGH);
  push_read(func, DW_INTERRUPT);
  push_read(func, DW_INTERRUPT);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  // single error in a check bit, written by a status-set
  apb_write(APB_INJECT_LOW, 32'h0);
  apb_write(APB_INJECT_HIGH, 32'h8000_0004);
  push_status(func, DW_AER_CORRECTABLE, 32'h0000_0041);
  wait_quiet();
  push_read(func, DW_AER_CORRECTABLE);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  // a write over a single error stores a clean word
  push_write(func, DW_INTERRUPT, 32'h0000_00A5, 4'h1);
  push_read(func, DW_INTERRUPT);
  push_read(func, DW_INTERRUPT);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  // The specification leaves open whether a debug read counts, so we clear the counters after it.
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd5, func});
  apb_check(APB_DEBUG_DATA);
  apb_check(APB_DEBUG_CHECK);
  apb_write(APB_ECC_COUNT, 32'h0);

  // double error: reads and writes complete with CA, a status-set is dropped
  func = 12'h009;
  apb_write(APB_INJECT_LOW, 32'h0002_0008);
  apb_write(APB_INJECT_HIGH, 32'h8000_0000);
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_0005, 4'h1);
  wait_quiet();
  push_read(func, DW_DEVICE_CONTROL);
  push_status(func, DW_DEVICE_CONTROL, 32'h000F_0000);
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_000A, 4'h1);
  push_read(func, DW_DEVICE_CONTROL);
  push_read(func, DW_INTERRUPT);
  wait_quiet();
  apb_check(APB_ECC_COUNT);
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd1, func});
  apb_check(APB_DEBUG_DATA);
  apb_check(APB_DEBUG_CHECK);

  // double error written by a status-set
  func = 12'h00B;
  apb_write(APB_ECC_COUNT, 32'h0);
  apb_write(APB_INJECT_LOW, 32'h0000_0000);
  apb_write(APB_INJECT_HIGH, 32'h8000_0041);
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010);
  wait_quiet();
  push_read(func, DW_AER_UNCORRECTABLE);
  push_write(func, DW_COMMAND, 32'h0000_0004);
  push_read(func, DW_COMMAND);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  // function level reset through a Device Control word with a double error
  func = 12'h807;
  push_write(func, DW_LINK_CONTROL, 32'h0000_7777);
  wait_quiet();
  apb_write(APB_INJECT_LOW, 32'h0000_0101);
  apb_write(APB_INJECT_HIGH, 32'h8000_0000);
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_0005, 4'h1);
  wait_quiet();
  start = cycle + 4;
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010, start);
  for (int i = 1; i <= 12; i++) push_random_request(1'b0, start + i);
  push_read(func, DW_LINK_CONTROL, start + 13);
  push_read(func, DW_DEVICE_CONTROL, start + 14);
  wait_quiet();
  apb_check(APB_ECC_COUNT);
  for (int pf_reset = 0; pf_reset < 2; pf_reset++) flr_over_double_error(pf_reset == 1 ? 12'h400 : 12'h405);

  // sweeps write clean words over the errors
  push_write(12'h000, DW_SRIOV_CONTROL, 32'h0, 4'h1);
  push_write(12'h800, DW_SRIOV_CONTROL, 32'h0, 4'h1);
  enable_vfs(0, 32);
  enable_vfs(2, 32);
  push_read(12'h009, DW_DEVICE_CONTROL);
  push_read(12'h00B, DW_AER_UNCORRECTABLE);
  push_read(12'h807, DW_DEVICE_CONTROL);
  push_read(12'h807, DW_LINK_CONTROL);
  wait_quiet();
  apb_write(APB_ECC_COUNT, 32'h0);
  push_read(12'h009, DW_DEVICE_CONTROL);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  // single errors in PF0, double errors in PF2
  apb_write(APB_INJECT_LOW, 32'h0000_0100);
  for (int i = 0; i < 2; i++) begin
    apb_write(APB_INJECT_HIGH, 32'h8000_0000);
    push_write(12'(3 + 2 * i), DW_INTERRUPT, 32'h0000_0030 + 32'(i), 4'h1);
    wait_quiet();
  end
  apb_write(APB_INJECT_LOW, 32'h0000_0402);
  for (int i = 0; i < 4; i++) begin
    apb_write(APB_INJECT_HIGH, 32'h8000_0000);
    push_write(12'(12'h801 + i), DW_AER_CORRECTABLE, 32'h0, 4'hF);
    wait_quiet();
  end

  // Both counters run into saturation. Only configuration and debug reads count corrected
  // errors, so it takes 65,536 reads, with as many dropped status-sets beside them.
  apb_write(APB_ECC_COUNT, 32'h0);
  start = cycle;
  for (int i = 0; i < 65600; i++) begin
    push_read(i % 2 == 0 ? 12'h003 : 12'h005, DW_INTERRUPT);
    push_status(12'(12'h801 + i % 4), DW_AER_CORRECTABLE, 32'h0000_0001);
  end
  wait_quiet(40000);
  note($sformatf("65600 reads and 65600 status-sets over %0d cycles", cycle - start));
  apb_check(APB_ECC_COUNT);
  push_read(12'h003, DW_INTERRUPT);
  push_status(12'h801, DW_AER_CORRECTABLE, 32'h0000_0001);
  wait_quiet();
  apb_check(APB_ECC_COUNT);
  apb_write(APB_ECC_COUNT, 32'h0);
  apb_check(APB_ECC_COUNT);
endtask

// The FLR write completes with CA, since the word it merges into is damaged, but it still sends
// its event and resets the function. The sweep rewrites every slot, the damaged one included.
task automatic flr_over_double_error(input logic [11:0] func);
  int image;
  image = func[9:0] == 0 ? 0 : 1;
  push_write(func, DW_COMMAND, 32'h0000_0004);
  push_write(func, DW_INTERRUPT, 32'h0000_00A5, 4'h1);
  push_write(func, DW_LINK_CONTROL, 32'h0000_0A41);
  push_write(func, DW_MSIX, 32'hC000_0000);
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010);
  push_status(func, DW_AER_CORRECTABLE, 32'h0000_0041);
  if (image == 0) begin
    push_write(func, DW_DEVICE_CONTROL2, 32'h0000_041F);
    push_write(func, DW_PAGE_SIZE, 32'h0000_0010);
    push_write(func, DW_AER_MASK, 32'h0000_F030);
  end
  wait_quiet();

  apb_write(APB_INJECT_LOW, 32'h0000_0030);
  apb_write(APB_INJECT_HIGH, 32'h8000_0000);
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_0000);
  wait_quiet();
  apb_write(APB_ECC_COUNT, 32'h0);
  push_write(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010);
  wait_quiet();
  apb_check(APB_ECC_COUNT);

  for (int dword = 0; dword < 128; dword++)
    if (planned_entry(int'(func[11:10]), image, dword) != '0) push_read(func, dword);
  wait_quiet();
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd1, func});
  apb_check(APB_DEBUG_DATA);
  apb_check(APB_DEBUG_CHECK);
  apb_write(APB_ECC_COUNT, 32'h0);
  if (image == 0) begin
    enable_vfs(int'(func[11:10]), 32);
    wait_quiet();
  end
endtask

// 7: function level reset and VF Enable sweeps
task automatic run_flr();
  longint length;
  longint hold;
  longint start;
  logic [11:0] func;
  apply_resets();
  clear_templates();
  load_templates();
  initialise_measured(length);

  enable_vfs(0, 64);
  enable_vfs(1, 64);
  enable_vfs(2, 1023);
  enable_vfs(3, 64);
  wait_quiet();

  // VF FLR amid traffic to other functions
  func = 12'h007;
  push_write(func, DW_LINK_CONTROL, 32'h0000_BEEF);
  push_write(func, DW_INTERRUPT, 32'h0000_0042, 4'h1);
  push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0030);
  push_write(func, DW_COMMAND, 32'h0000_0004);
  for (int i = 0; i < 40; i++) push_random_request(1'b0);
  wait_quiet();
  measure_sweep_hold(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010, 12'h403, hold);
  for (int dword = 0; dword < 128; dword++)
    if (planned_entry(0, 1, dword) != '0) push_read(func, dword);
  wait_quiet();
  note($sformatf("VF FLR held the next access %0d cycles (limit %0d)", hold, VF_FLR_LIMIT));
  if (hold > VF_FLR_LIMIT) report_error($sformatf("VF FLR took %0d cycles", hold));

  // PF FLR with VFs enabled
  apb_write(pf_reg_address(0, 12), 32'h1212_1212);
  push_write(12'h000, DW_LINK_CONTROL, 32'h0000_0003);
  push_write(12'h000, DW_PAGE_SIZE, 32'h0000_0010);
  push_write(12'h000, DW_VF_BAR0 + 1, 32'h0000_0012);
  push_write(12'h003, DW_LINK_CONTROL, 32'h0000_0303);
  push_write(12'h040, DW_INTERRUPT, 32'h0000_0033, 4'h1);
  wait_quiet();
  measure_sweep_hold(12'h000, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010, 12'hC02, hold);
  note($sformatf("PF FLR held the next access %0d cycles (limit %0d)", hold, PF_FLR_LIMIT));
  if (hold > PF_FLR_LIMIT) report_error($sformatf("PF FLR took %0d cycles", hold));
  push_request_raw(vf_base(0) + 16'd2, DW_ID, 4'hF, 32'h0, 1'b0);
  push_status(12'h003, DW_AER_CORRECTABLE, 32'h0000_0001);
  push_read(12'h000, DW_SRIOV_CONTROL);
  push_read(12'h000, DW_NUM_VFS);
  push_read(12'h000, DW_PAGE_SIZE);
  push_read(12'h000, DW_VF_BAR0 + 1);
  push_read(12'h000, DW_LINK_CONTROL);
  wait_quiet();
  apb_check(pf_reg_address(0, 12));
  read_pf_registers();

  // PF FLR of each other PF reloads that PF's registers, and only those
  for (int pf = 1; pf < 4; pf++) begin
    for (int other = 0; other < 4; other++) begin
      push_write(12'(other * 1024), DW_PAGE_SIZE, 32'h0000_0100 << other);
      push_write(12'(other * 1024), DW_AER_MASK, 32'h0000_1010);
      push_write(12'(other * 1024), DW_VF_BAR0 + 3, 32'h0000_00C0 + 32'(other));
      apb_write(pf_reg_address(other, 17), 32'h1717_0000 + 32'(other));
    end
    wait_quiet();
    push_write(12'(pf * 1024), DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010);
    wait_quiet();
    read_pf_registers();
    for (int other = 0; other < 4; other++) apb_check(pf_reg_address(other, 17));
  end
  enable_vfs(0, 64);
  enable_vfs(1, 64);
  enable_vfs(2, 1023);
  enable_vfs(3, 64);
  push_read(12'h003, DW_AER_CORRECTABLE);
  push_read(12'h003, DW_LINK_CONTROL);
  push_read(12'h040, DW_INTERRUPT);
  wait_quiet();

  // VF Enable clear, then a BME write and a status-set to one of the VFs, back to back
  func = 12'h405;
  push_write(func, DW_COMMAND, 32'h0000_0004);
  push_write(func, DW_LINK_CONTROL, 32'h0000_0505);
  wait_quiet();
  start = cycle + 4;
  push_write(12'h400, DW_SRIOV_CONTROL, 32'h0, 4'h1, start);
  push_write(func, DW_COMMAND, 32'h0000_0004, 4'hF, start + 1);
  push_status(func, DW_AER_CORRECTABLE, 32'h0000_0001, start + 1);
  push_status(12'h406, DW_AER_CORRECTABLE, 32'h0000_0040, start);
  wait_quiet();
  enable_vfs(1, 64);
  push_read(func, DW_COMMAND);
  push_read(func, DW_AER_CORRECTABLE);
  push_read(func, DW_LINK_CONTROL);
  push_read(12'h406, DW_AER_CORRECTABLE);
  wait_quiet();

  // a status-set one to five cycles before a VF FLR of its function, and at or after it
  for (int advance = 5; advance >= -2; advance--) begin
    func = 12'(3 * 1024 + 20 + advance);
    start = cycle + 8;
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010, start - advance);
    push_write(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010, start);
    wait_quiet();
    push_read(func, DW_AER_UNCORRECTABLE);
    wait_quiet();
  end

  // a second VF Enable clear, on another PF, during a sweep; a debug read waits for the sweep
  push_write(12'h864, DW_LINK_CONTROL, 32'h0000_6464);
  push_write(12'hC14, DW_LINK_CONTROL, 32'h0000_1414);
  push_status(12'hC14, DW_AER_CORRECTABLE, 32'h0000_0080);
  wait_quiet();
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd2, 12'h864});
  apb_check(APB_DEBUG_DATA);
  start = cycle + 4;
  push_write(12'h800, DW_SRIOV_CONTROL, 32'h0, 4'h1, start);
  push_write(12'hC00, DW_SRIOV_CONTROL, 32'h0, 4'h1, start + 30);
  push_read(12'h000, DW_ID, start + 31);
  push_read(12'h001, DW_LINK_CONTROL, start + 32);
  wait_cycles(60);
  apb_expect(APB_STATUS, 32'h8, 32'h8);
  apb_check(APB_DEBUG_DATA);
  wait_quiet();
  apb_expect(APB_STATUS, 32'h0, 32'h8);
  enable_vfs(2, 1023);
  enable_vfs(3, 64);
  push_read(12'h864, DW_LINK_CONTROL);
  push_read(12'hC14, DW_LINK_CONTROL);
  push_read(12'hC14, DW_AER_CORRECTABLE);
  push_read(12'hBFF, DW_INTERRUPT);
  wait_quiet();
endtask

// A kind 0 entry whose four words differ from PF to PF
function automatic logic [127:0] spare_entry(input int pf);
  logic [127:0] entry;
  for (int word = 0; word < 3; word++) entry[word * 32 +: 32] = {8'(pf + 1), 8'(word + 1), 16'h7E7E};
  entry[127:96] = 32'((pf + 1) << 2);
  return entry;
endfunction

// 8: APB registers, templates and the PF register file
task automatic run_apb();
  logic [31:0] pattern;
  logic [11:0] func;
  longint start;
  int polls;
  bit reading;
  bring_up();

  // fixed and unlisted addresses
  apb_check(APB_ID);
  apb_expect(16'h0028, 32'h0);
  apb_expect(16'h0100, 32'h0);
  apb_expect(16'h0400, 32'h0);
  apb_expect(16'h3FFC, 32'h0);
  apb_expect(16'h8000, 32'h0);
  apb_expect(16'hFFFC, 32'h0);
  apb_expect(APB_STATUS, 32'h4, 32'hF);

  // template read back, changing PF at every access
  for (int image = 0; image < 2; image++)
    for (int dword = 0; dword < 128; dword++)
      if (planned_entry(0, image, dword) != '0 || dword % 37 == 5)
        for (int pf = 0; pf < 4; pf++) apb_check(template_address(pf, image, dword, (dword + pf) % 4));

  // words 0 to 2 stay staged across other APB accesses and across a commit
  apb_write(template_address(2, 1, 'h70, 0), 32'h7070_0001);
  apb_write(template_address(2, 1, 'h70, 1), 32'h7070_0002);
  apb_write(APB_INJECT_LOW, 32'h0000_0700);
  apb_write(template_address(2, 1, 'h70, 2), 32'h7070_0003);
  apb_check(template_address(1, 0, DW_ID, 0));
  apb_write(APB_INJECT_LOW, 32'h0);
  apb_write(template_address(2, 1, 'h70, 3), 32'h0000_0000);
  apb_write(template_address(2, 1, 'h71, 3), 32'h0000_0000);
  for (int word = 0; word < 4; word++) begin
    apb_check(template_address(2, 1, 'h70, word));
    apb_check(template_address(2, 1, 'h71, word));
  end

  // registers with plain read back
  apb_write(APB_INJECT_LOW, 32'h8421_1248);
  apb_check(APB_INJECT_LOW);
  apb_write(APB_INJECT_HIGH, 32'h0000_0055);
  apb_check(APB_INJECT_HIGH);
  apb_write(APB_INJECT_HIGH, 32'h0);
  apb_write(APB_INJECT_LOW, 32'h0);
  apb_check(APB_ECC_COUNT);
  apb_write(APB_DEBUG_SELECT, 32'h0000_2C05);
  apb_check(APB_DEBUG_SELECT);

  // PF register file over APB with two complementary patterns, then read through config
  for (int round = 0; round < 2; round++) begin
    for (int pf = 0; pf < 4; pf++)
      for (int register = 0; register < 22; register++) begin
        pattern = {8'(pf), 8'(register), 16'h5A5A};
        if (round == 1) pattern = ~pattern;
        if (register == 0) pattern[0] = 1'b0;
        apb_write(pf_reg_address(pf, register), pattern);
      end
    for (int pf = 0; pf < 4; pf++)
      for (int register = 0; register < 22; register++) apb_check(pf_reg_address(pf, register));
  end
  for (int pf = 0; pf < 4; pf++) begin
    for (int dword = 0; dword < 128; dword++)
      if (planned_entry(pf, 0, dword)[97:96] == 2'd2) push_read(12'(pf * 1024), dword);
    apb_write(pf_reg_address(pf, 0), planned_entry(pf, 0, DW_SRIOV_CONTROL)[31:0]);
    apb_write(pf_reg_address(pf, 1), planned_entry(pf, 0, DW_NUM_VFS)[31:0]);
    apb_write(pf_reg_address(pf, 2), planned_entry(pf, 0, DW_FIRST_VF_OFFSET)[31:0]);
  end
  wait_quiet();

  // a new First VF Offset over APB, then VFs at the new place
  apb_write(pf_reg_address(1, 2), 32'h0001_0200);
  apb_check(pf_reg_address(1, 2));
  enable_vfs(1, 8);
  enable_vfs(0, 8);
  push_read(12'h401, DW_LINK_CONTROL);
  push_read(12'h408, DW_LINK_CONTROL);
  push_request_raw(vf_base(1) + 16'd8, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  wait_quiet();

  // BUS over APB, then the PFs and VFs at the new bus
  apb_write(APB_BUS, 32'h0000_0021);
  apb_check(APB_BUS);
  push_read(12'h001, DW_LINK_CONTROL);
  push_read(12'h000, DW_ID);
  push_read(12'h400, DW_ID);
  push_request_raw(16'h0005, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  wait_quiet();

  // every VF BAR and System Page Size of each PF, and a 64-bit PF BAR pair, through config
  for (int pf = 0; pf < 4; pf++) begin
    func = 12'(pf * 1024);
    push_write(func, DW_PAGE_SIZE, 32'hFFFF_FFFF);
    push_read(func, DW_PAGE_SIZE);
    push_write(func, DW_PAGE_SIZE, 32'h0000_0010 << pf);
    push_read(func, DW_PAGE_SIZE);
    for (int bar = 0; bar < 6; bar++) begin
      push_write(func, DW_VF_BAR0 + bar, 32'hFFFF_FFFF);
      push_read(func, DW_VF_BAR0 + bar);
      push_write(func, DW_VF_BAR0 + bar, bar % 2 == 0 ? 32'hE000_0000 | 32'(pf << 16) : 32'h0000_0010 + 32'(pf));
      push_read(func, DW_VF_BAR0 + bar);
    end
    push_write(func, DW_BAR0, 32'hFFFF_FFFF);
    push_write(func, DW_BAR1, 32'hFFFF_FFFF);
    push_read(func, DW_BAR0);
    push_read(func, DW_BAR1);
    push_write(func, DW_BAR0, 32'h3456_C000);
    push_write(func, DW_BAR1, 32'h0000_0012 + 32'(pf));
    push_read(func, DW_BAR0);
    push_read(func, DW_BAR1);
  end
  wait_quiet();
  for (int pf = 0; pf < 4; pf++) begin
    apb_check(pf_reg_address(pf, 3));
    apb_check(pf_reg_address(pf, 4));
    apb_check(pf_reg_address(pf, 5));
    apb_check(pf_reg_address(pf, 7));
  end

  // a template entry held at issue behind a slot interlock
  for (int gap = 0; gap < 3; gap++) begin
    func = 12'(2 + gap);
    start = cycle + 4;
    push_write(func, DW_LINK_CONTROL, 32'h0000_1000 | 32'(gap), 4'hF, start);
    probe_tag = upcoming_tag();
    probe_valid = -1;
    push_read(func, DW_LINK_CONTROL, start + 1);
    push_read(func, DW_ID, start + 2);
    push_read(func, DW_AER_CORRECTABLE_MASK, start + 3);
    push_read(12'h000, DW_CLASS, start + 4);
    push_read(12'h000, DW_TOTAL_VFS, start + 5);
    push_read(12'h000, DW_RESERVED_KIND, start + 6);
    wait_quiet();
    note($sformatf("read right behind a write to its slot took %0d cycles", probe_valid - probe_accept - 1));
    probe_tag = -1;
  end

  // template entries held at issue behind a full event queue
  event_stall_until = cycle + 200;
  for (int i = 0; i < 40; i++) begin
    push_write(12'(1 + i % 8), i % 2 == 0 ? DW_COMMAND : DW_MSIX, 32'hC000_0004);
    push_read(12'h000, i % 3 == 0 ? DW_CLASS : DW_TOTAL_VFS);
    push_read(12'(1 + i % 8), DW_ID);
  end
  wait_quiet();

  // template reads of all four PFs beside traffic that reads the same macros
  for (int pf = 0; pf < 4; pf++) load_template_entry(pf, 0, DW_SPARE, spare_entry(pf));
  reading = 1'b1;
  fork
    begin
      for (int round = 0; round < 4; round++)
        for (int i = 0; i < 16; i++) apb_check(template_address((i + round) % 4, 0, DW_SPARE, (i / 4 + round) % 4));
      reading = 1'b0;
    end
    for (int i = 0; reading; i++) begin
      while (stimulus.requests.size() > 4 || stimulus.statuses.size() > 4) @(posedge clk);
      push_read(12'(i % 4 * 1024), i % 2 == 0 ? DW_SPARE : DW_CLASS);
      push_status(12'((i + 1) % 4 * 1024), DW_AER_CORRECTABLE, $urandom());
    end
  join
  wait_quiet();

  // Template reads at a range of delays behind a PF FLR, whose register reloads take the
  // macro. An APB access that meets them waits, and must still read its own entry.
  for (int delay = 0; delay < 32; delay += 2) begin
    func = 12'((2 + delay / 2 % 2) * 1024);
    push_write(func, DW_DEVICE_CONTROL, 32'h0000_8000, 4'b0010);
    wait_cycles(delay);
    apb_check(template_address(2 + delay / 2 % 2, 0, DW_SPARE, delay / 4 % 4));
    apb_poll(APB_STATUS, 32'h8, 32'h0, polls);
    wait_quiet();
  end

  // DEBUG_SELECT and DEBUG_DATA
  push_write(12'h003, DW_LINK_CONTROL, 32'h0000_3C3C);
  push_status(12'h003, DW_AER_UNCORRECTABLE, 32'h0000_0030);
  push_write(12'h000, DW_INTERRUPT, 32'h0000_0077, 4'h1);
  wait_quiet();
  for (int i = 0; i < 12; i++) begin
    func = i < 4 ? 12'(i * 1024) : 12'(i % 4 * 1024 + 1 + i);
    apb_write(APB_DEBUG_SELECT, {17'h0, 3'(i % 8), func});
    apb_check(APB_DEBUG_DATA);
    apb_check(APB_DEBUG_CHECK);
  end
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd2, 12'h003});
  apb_check(APB_DEBUG_DATA);
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd4, 12'h003});
  apb_check(APB_DEBUG_DATA);
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd7, 12'h000});
  apb_check(APB_DEBUG_DATA);
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd6, 12'h002});
  apb_check(APB_DEBUG_DATA);

  // clear: CONTROL.INIT is ignored while the clear runs, the templates read zero
  apb_write(APB_CONTROL, 32'h1);
  apb_write(APB_CONTROL, 32'h2);
  apb_poll(APB_STATUS, 32'h1, 32'h0, polls);
  apb_expect(APB_STATUS, 32'h0, 32'h2);
  for (int pf = 0; pf < 4; pf++) begin
    apb_check(template_address(pf, 0, DW_ID, 0));
    apb_check(template_address(pf, 0, DW_SRIOV_CONTROL, 3));
    apb_check(template_address(pf, 1, DW_LINK_CONTROL, 0));
  end

  // Only PF3 is loaded again, so the initialisation sweep must write zero into every slot
  // and register of the other PFs, whose tables the clear emptied.
  for (int image = 0; image < 2; image++)
    for (int dword = 0; dword < 128; dword++)
      if (planned_entry(3, image, dword) != '0) load_template_entry(3, image, dword, planned_entry(3, image, dword));
  apb_write(APB_BUS, 32'h0);
  initialise_engine();
  for (int pf = 0; pf < 4; pf++) begin
    push_read(12'(pf * 1024), DW_ID);
    push_read(12'(pf * 1024), DW_PAGE_SIZE);
    push_read(12'(pf * 1024), DW_LINK_CONTROL);
    push_write(12'(pf * 1024), DW_INTERRUPT, 32'h0000_00EE, 4'h1);
    push_read(12'(pf * 1024), DW_INTERRUPT);
  end
  enable_vfs(3, 4);
  push_read(12'hC02, DW_LINK_CONTROL);
  wait_quiet();
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd2, 12'h000});
  apb_check(APB_DEBUG_DATA);
  apb_write(APB_DEBUG_SELECT, {17'h0, 3'd2, 12'h802});
  apb_check(APB_DEBUG_DATA);
  apb_check(pf_reg_address(1, 5));
  apb_check(pf_reg_address(3, 5));

  // an APB read in test mode, then on pclk again
  apb_expect_in_test_mode(APB_ID, ID_VALUE);
  apb_check(APB_BUS);
  apb_check(pf_reg_address(3, 5));
endtask

// 9: back-pressure on both east ports
task automatic run_backpressure();
  longint status_before;
  longint stalls_before;
  bring_up();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 200);
  wait_quiet();

  // random readies on both east ports
  completion_ready_percent = 50;
  event_ready_percent = 40;
  request_idle_percent = 15;
  status_idle_percent = 30;
  for (int i = 0; i < 800; i++) begin
    push_random_request(1'b1);
    if (i % 2 == 0) push_random_status();
  end
  wait_quiet(40000);

  // a long completion stall: the queue fills, req_ready falls, status-sets go on
  completion_ready_percent = 100;
  event_ready_percent = 100;
  request_idle_percent = 0;
  status_idle_percent = 0;
  outstanding_peak = 0;
  completion_stall_until = cycle + 400;
  stalls_before = request_stalls;
  status_before = status_accepts;
  for (int i = 0; i < 100; i++) push_read(random_function(), stimulus.pick_read());
  for (int i = 0; i < 300; i++) push_random_status();
  wait_cycles(300);
  note($sformatf("completion stall: %0d requests outstanding at most, %0d status-sets accepted, req_ready low for %0d cycles",
                 outstanding_peak, status_accepts - status_before, request_stalls - stalls_before));
  if (request_stalls - stalls_before < 100) report_error("req_ready did not fall while the completion queue was full");
  if (status_accepts - status_before < 150) report_error("status-sets stopped while cpl_ready was low");
  wait_quiet(40000);

  // a long event stall: writes with events wait at issue and hold the request port
  stalls_before = request_stalls;
  event_stall_until = cycle + 500;
  for (int i = 0; i < 60; i++) begin
    push_write(random_function(), i % 2 == 0 ? DW_COMMAND : DW_MSIX, $urandom());
    push_read(random_function(), DW_ID);
  end
  wait_cycles(400);
  note($sformatf("event stall: req_ready low for %0d cycles", request_stalls - stalls_before));
  if (request_stalls - stalls_before < 100) report_error("req_ready did not fall while the event queue was full");
  wait_quiet(40000);

  // long random stretches of both readies
  for (int stretch = 0; stretch < 40; stretch++) begin
    completion_stall_until = cycle + $urandom_range(60);
    event_stall_until = cycle + $urandom_range(80);
    for (int i = 0; i < 20; i++) begin
      push_random_request(1'b1);
      push_random_status();
    end
    wait_cycles(40);
  end
  wait_quiet(40000);
endtask

// 10: accesses before and during initialisation
task automatic run_init();
  longint length;
  logic [31:0] data;
  bit slave_error;
  int polls;
  apply_resets();

  // before the templates exist
  for (int i = 0; i < 24; i++) begin
    push_random_request(1'b0);
    push_random_status();
  end
  push_write(12'h000, DW_COMMAND, 32'h0000_0004);
  push_write(12'h000, DW_MSIX, 32'hC000_0000);
  wait_quiet();

  // while the templates are cleared and loaded
  fork
    begin
      clear_templates();
      load_templates();
    end
    begin
      for (int i = 0; i < 40; i++) begin
        push_random_request(1'b0, cycle + 200 * i);
        push_random_status(cycle + 200 * i);
      end
      wait_drained();
    end
  join
  wait_quiet();

  // during the initialisation sweep, then across its end
  fork
    apb_write(APB_CONTROL, 32'h2);
    begin
      for (int i = 0; i < 300; i++) begin
        push_random_request(1'b0);
        push_status(12'(i % 4 * 1024), i % 2 == 0 ? DW_AER_CORRECTABLE : DW_AER_UNCORRECTABLE, 32'hFFFF_FFFF);
      end
      push_write(12'h400, DW_COMMAND, 32'h0000_0004);
      wait_drained();
    end
  join
  apb_expect(APB_STATUS, 32'h2, 32'h6);
  apb_access(1'b1, APB_CONTROL, 32'h1, data, slave_error);
  apb_expect(APB_STATUS, 32'h2, 32'h3);
  apb_check(template_address(2, 0, DW_SRIOV_CONTROL, 3));
  apb_check(template_address(3, 1, DW_LINK_CONTROL, 0));
  wait_quiet();
  begin
    longint started;
    started = cycle;
    model.initialise();
    retry_phase_over = 1'b0;
    first_normal_accept = -1;
    while (!retry_phase_over && cycle - started < 8000) begin
      while (stimulus.requests.size() < 32)
        push_request_raw(rid_of(12'($urandom_range(3) * 1024)), stimulus.pick_read(), 4'hF, 32'h0, 1'b0, 0, 1'b1);
      @(posedge clk);
    end
    wait_quiet();
    if (!retry_phase_over) report_error("initialisation never ended");
    note($sformatf("last CRS request accepted at %0d, first served request at %0d",
                   last_retry_accept, first_normal_accept));
  end
  apb_expect(APB_STATUS, 32'h4, 32'h7);

  // status-sets during initialisation were dropped
  for (int pf = 0; pf < 4; pf++) begin
    push_read(12'(pf * 1024), DW_AER_CORRECTABLE);
    push_read(12'(pf * 1024), DW_AER_UNCORRECTABLE);
    push_read(12'(pf * 1024), DW_COMMAND);
  end
  wait_quiet();

  // a second, measured initialisation after a core reset
  pulse_core_reset(60.0);
  wait_cycles(10);
  initialise_measured(length);
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 20);
  for (int i = 0; i < 100; i++) begin
    push_random_request(1'b1);
    push_random_status();
  end
  wait_quiet();

  // INIT again with status-sets in flight, which must land before the sweep or be dropped
  fork
    apb_write(APB_CONTROL, 32'h2);
    for (int i = 0; i < 200; i++)
      push_status(12'(i % 4 * 1024 + i / 4 % 16 + 1), i / 64 % 2 == 0 ? DW_AER_CORRECTABLE : DW_AER_UNCORRECTABLE,
                  32'hFFFF_FFFF);
  join
  apb_expect(APB_STATUS, 32'h2, 32'h6);
  apb_poll(APB_STATUS, 32'h4, 32'h4, polls);
  model.initialise();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 20);
  for (int i = 0; i < 64; i++) begin
    push_read(12'(i % 4 * 1024 + i / 4 + 1), DW_AER_CORRECTABLE);
    push_read(12'(i % 4 * 1024 + i / 4 + 1), DW_AER_UNCORRECTABLE);
  end
  wait_quiet();

  init_under_traffic();
endtask

// INIT under traffic. A request accepted before the INIT write reaches the core is served from
// the state before the sweep, and one accepted after it completes with CRS, all at the normal
// latency. The sweep then brings every slot and register back to its template value, those
// that the status-sets beside the reads set included.
task automatic init_under_traffic();
  int read_dwords[$];
  int unnamed_registers[$];
  logic [11:0] func;
  longint start;
  int polls;
  read_dwords = '{DW_COMMAND, DW_BAR0, DW_BAR1, DW_INTERRUPT, DW_DEVICE_CONTROL, DW_LINK_CONTROL, DW_MSIX,
                  DW_DEVICE_CONTROL2, DW_AER_MASK, DW_AER_CORRECTABLE_MASK, DW_AER_CONTROL, DW_SRIOV_CONTROL,
                  DW_NUM_VFS, DW_PAGE_SIZE, DW_VF_BAR0, DW_VF_BAR0 + 1, DW_VF_BAR0 + 2, DW_VF_BAR0 + 3};
  unnamed_registers = '{12, 14, 17, 18, 19};

  // every slot and register away from its template value
  for (int pf = 0; pf < 4; pf++) begin
    func = 12'(pf * 1024);
    push_write(func, DW_COMMAND, 32'h0000_0546);
    push_write(func, DW_BAR0, 32'hABCD_4000);
    push_write(func, DW_BAR1, 32'h1234_5678);
    push_write(func, DW_INTERRUPT, 32'h0000_00A5, 4'h1);
    push_write(func, DW_DEVICE_CONTROL, 32'h0000_4C0F);
    push_write(func, DW_LINK_CONTROL, 32'h0000_0A41);
    push_write(func, DW_MSIX, 32'hC000_0000);
    push_write(func, DW_DEVICE_CONTROL2, 32'h0000_041F);
    push_write(func, DW_AER_MASK, 32'h0000_F030);
    push_write(func, DW_AER_CORRECTABLE_MASK, 32'h0000_0001);
    push_write(func, DW_AER_CONTROL, 32'h0000_0140);
    push_write(func, DW_PAGE_SIZE, 32'h0000_0010);
    for (int i = 0; i < 6; i++) push_write(func, DW_VF_BAR0 + i, 32'hFFFF_FFFF);
    push_status(func, DW_AER_UNCORRECTABLE, 32'h0000_0010);
    push_status(func, DW_AER_CORRECTABLE, 32'h0000_0001);
    for (int vf = 1; vf <= 4; vf++) push_write(func + 12'(vf), DW_LINK_CONTROL, 32'h0000_5A5A);
  end
  wait_quiet();
  for (int pf = 0; pf < 4; pf++)
    foreach (unnamed_registers[i]) apb_write(pf_reg_address(pf, unnamed_registers[i]), 32'h5A5A_0000 | 32'(i));

  // reads of PF0 to PF3 in turn and status-sets to the other PFs, one of each a cycle
  latency_worst = 0;
  init_retry_seen = 1'b0;
  start = cycle + 4;
  for (int i = 0; i < 400; i++) begin
    push_read(12'(i % 4 * 1024), read_dwords[i / 4 % read_dwords.size()], start + i);
    push_status(12'((i + 2) % 4 * 1024), i % 8 < 4 ? DW_AER_UNCORRECTABLE : DW_AER_CORRECTABLE, 32'hFFFF_FFFF,
                start + i);
  end
  wait_cycles(100);
  @(posedge pclk);
  model.init_written = 1'b1;
  apb_write(APB_CONTROL, 32'h2);
  model.init_written = 1'b0;
  model.ready = 1'b0;
  wait_quiet();
  note($sformatf("worst latency across the INIT write %0d cycles, CRS %0s", latency_worst,
                 init_retry_seen ? "seen" : "not seen"));
  if (latency_worst > LATENCY_LIMIT)
    report_error($sformatf("worst latency across the INIT write %0d cycles, above %0d", latency_worst, LATENCY_LIMIT));

  apb_poll(APB_STATUS, 32'h4, 32'h4, polls);
  model.initialise();
  for (int pf = 0; pf < 4; pf++) begin
    for (int dword = 0; dword < 128; dword++)
      if (planned_entry(pf, 0, dword) != '0) push_read(12'(pf * 1024), dword);
    foreach (unnamed_registers[i]) apb_check(pf_reg_address(pf, unnamed_registers[i]));
  end
  wait_quiet();
  for (int pf = 0; pf < 4; pf++) enable_vfs(pf, 20);
  for (int pf = 0; pf < 4; pf++)
    for (int vf = 1; vf <= 4; vf++)
      for (int dword = 0; dword < 128; dword++)
        if (planned_entry(pf, 1, dword) != '0) push_read(12'(pf * 1024 + vf), dword);
  wait_quiet();
endtask

// 11: routing-ID decode
task automatic run_decode();
  longint start;
  logic [15:0] base;
  bring_up();

  // any bus reaches a PF; reads leave BUS alone, a PF write captures it
  push_request_raw(16'h3702, DW_ID, 4'hF, 32'h0, 1'b0);
  push_request_raw(16'hFF03, DW_CLASS, 4'h0, 32'h0, 1'b0);
  push_request_raw(16'h1204, DW_ID, 4'hF, 32'h0, 1'b0);
  wait_quiet();
  apb_check(APB_BUS);
  start = cycle + 4;
  push_request_raw(16'h5C01, DW_INTERRUPT, 4'h1, 32'h0000_0033, 1'b1, start);
  push_request_raw(16'h5C00 + 16'd4, DW_ID, 4'hF, 32'h0, 1'b0, start + 1);
  wait_quiet();
  apb_check(APB_BUS);

  // the capture takes effect for the very next request
  enable_vfs(0, 10);
  wait_quiet();
  start = cycle + 4;
  push_request_raw(16'h6100, DW_INTERRUPT, 4'h1, 32'h0000_0011, 1'b1, start);
  push_request_raw(16'h6100 + 16'd4, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 1);
  push_request_raw(16'h5C00 + 16'd4, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 2);
  push_request_raw(16'h6100 + 16'd13, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 3);
  push_request_raw(16'h6100 + 16'd14, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 4);
  wait_quiet();
  apb_check(APB_BUS);

  // VF range edges
  enable_vfs(1, 5);
  wait_quiet();
  base = vf_base(1);
  for (int offset = -2; offset <= 6; offset++)
    push_request_raw(base + 16'(offset), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  push_write(12'h405, DW_LINK_CONTROL, 32'h0000_0405);
  push_request_raw(base + 16'd4, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  wait_quiet();

  // NumVFs above 1023 counts as 1023
  enable_vfs(3, 16'hFFFF);
  wait_quiet();
  base = vf_base(3);
  push_request_raw(base + 16'd1022, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  push_request_raw(base + 16'd1023, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  push_read(12'hFFF, DW_INTERRUPT);
  wait_quiet();

  // overlapping ranges: the lowest PF wins
  apb_write(pf_reg_address(1, 2), 32'h0001_0008);
  push_write(12'h006, DW_LINK_CONTROL, 32'h0000_0006);
  wait_quiet();
  base = vf_base(1);
  for (int offset = 0; offset < 5; offset++)
    push_request_raw(base + 16'(offset), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  wait_quiet();

  // a VF range that wraps through the PF routing IDs takes them over
  apb_write(APB_BUS, 32'h0);
  apb_write(pf_reg_address(2, 2), 32'h0001_FFFC);
  enable_vfs(2, 6);
  wait_quiet();
  for (int rid = 0; rid < 5; rid++) push_request_raw(16'(rid), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  push_request_raw(16'hFFFE, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
  push_request_raw(16'hFFFF, DW_INTERRUPT, 4'hF, 32'h0, 1'b0);
  wait_quiet();
  push_request_raw(16'h0102, DW_SRIOV_CONTROL, 4'h1, 32'h0, 1'b1);
  wait_quiet();
  apb_check(APB_BUS);
  apb_write(APB_BUS, 32'h0);
  apb_write(pf_reg_address(2, 2), {16'h0001, 16'(first_vf_offset(2))});
  apb_write(pf_reg_address(1, 2), {16'h0001, 16'(first_vf_offset(1))});
  wait_quiet();

  // VF Enable, then at once a read of VF 1 and a status-set, which may be judged either way
  push_write(12'hC00, DW_SRIOV_CONTROL, 32'h0, 4'h1);
  push_write(12'hC00, DW_NUM_VFS, 32'd8, 4'h3);
  wait_quiet();
  start = cycle + 4;
  push_status(12'hC01, DW_AER_UNCORRECTABLE, 32'h0000_0010, start - 1, 1'b1);
  push_write(12'hC00, DW_SRIOV_CONTROL, 32'h1, 4'h1, start);
  push_request_raw(vf_base(3), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 1);
  push_status(12'hC01, DW_AER_CORRECTABLE, 32'h0000_0001, start + 1);
  push_request_raw(vf_base(3) + 16'd7, DW_INTERRUPT, 4'hF, 32'h0, 1'b0, start + 2);
  wait_quiet();
  push_read(12'hC01, DW_AER_UNCORRECTABLE);
  push_read(12'hC01, DW_AER_CORRECTABLE);
  wait_quiet();
  push_write(12'hC01, DW_AER_UNCORRECTABLE, 32'hFFFF_FFFF);
  push_write(12'hC01, DW_AER_CORRECTABLE, 32'hFFFF_FFFF);
  push_read(12'hC01, DW_AER_UNCORRECTABLE);
  push_read(12'hC01, DW_AER_CORRECTABLE);
  wait_quiet();

  // NumVFs, VF Enable and a VF access back to back
  push_write(12'h000, DW_SRIOV_CONTROL, 32'h0, 4'h1);
  wait_quiet();
  base = vf_base(0);
  start = cycle + 4;
  push_write(12'h000, DW_NUM_VFS, 32'd12, 4'h3, start);
  push_write(12'h000, DW_SRIOV_CONTROL, 32'h1, 4'h1, start + 1);
  push_request_raw(base + 16'd11, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 2);
  push_request_raw(base + 16'd11, DW_LINK_CONTROL, 4'hF, 32'h0000_ABCD, 1'b1, start + 3);
  push_request_raw(base + 16'd12, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 4);
  push_request_raw(base + 16'd11, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 5);
  wait_quiet();

  // NumVFs lowered while VF Enable is set
  start = cycle + 4;
  push_write(12'h000, DW_NUM_VFS, 32'd3, 4'h3, start);
  push_request_raw(base + 16'd3, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 1);
  push_request_raw(base + 16'd2, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0, start + 2);
  wait_quiet();

  // NumVFs and VF Enable written over APB, then the last VF of each PF and the one past it
  for (int pf = 0; pf < 4; pf++) begin
    apb_write(pf_reg_address(pf, 1), 32'h00A0_0000 | (pf % 2 == 0 ? 32'h2AB : 32'h155) + 32'(pf));
    apb_write(pf_reg_address(pf, 0), 32'h0000_0011);
  end
  for (int pf = 0; pf < 4; pf++) begin
    base = vf_base(pf);
    push_request_raw(base, DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
    push_request_raw(base + 16'(model.vf_limit(pf) - 1), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
    push_request_raw(base + 16'(model.vf_limit(pf)), DW_LINK_CONTROL, 4'hF, 32'h0, 1'b0);
    push_read(12'(pf * 1024), DW_NUM_VFS);
  end
  wait_quiet();

  // status-sets to the RW1C bit of SR-IOV Control and Status, a PF register
  for (int pf = 0; pf < 4; pf++) begin
    push_status(12'(pf * 1024), DW_SRIOV_CONTROL, 32'hFFFF_FFFF);
    push_status(12'(pf * 1024 + 1), DW_SRIOV_CONTROL, 32'hFFFF_FFFF);
  end
  wait_quiet();
  for (int pf = 0; pf < 4; pf++) push_read(12'(pf * 1024), DW_SRIOV_CONTROL);
  wait_quiet();
  for (int pf = 0; pf < 4; pf++) begin
    apb_check(pf_reg_address(pf, 0));
    push_write(12'(pf * 1024), DW_SRIOV_CONTROL, 32'h0001_0000, 4'b0100);
    push_read(12'(pf * 1024), DW_SRIOV_CONTROL);
  end
  wait_quiet();

  // a configuration write to one PF's register and a status-set to another's, in one cycle
  for (int config_pf = 0; config_pf < 4; config_pf++)
    for (int status_pf = 0; status_pf < 4; status_pf++) begin
      start = cycle + 4;
      push_write(12'(config_pf * 1024), DW_PAGE_SIZE, 32'h0000_0011 << status_pf, 4'hF, start);
      push_status(12'(status_pf * 1024), DW_SRIOV_CONTROL, 32'h0001_0000, start);
      push_read(12'(config_pf * 1024), DW_PAGE_SIZE, start + 1);
      push_read(12'(status_pf * 1024), DW_SRIOV_CONTROL, start + 2);
      push_write(12'(status_pf * 1024), DW_SRIOV_CONTROL, 32'h0001_0000, 4'b0100, start + 3);
      wait_quiet();
    end

  // Every register of every PF through the status-set port. Entries at free dwords map the
  // twenty registers once more, with RW1C upper halves. The later entry wins in the
  // register table, so this comes last in the run.
  apb_write(template_address(0, 0, DW_REGISTER_ALIAS, 0), 32'h0);
  apb_write(template_address(0, 0, DW_REGISTER_ALIAS, 1), 32'h0);
  apb_write(template_address(0, 0, DW_REGISTER_ALIAS, 2), 32'hFFFF_0000);
  for (int pf = 0; pf < 4; pf++)
    for (int register = 0; register < 20; register++)
      apb_write(template_address(pf, 0, DW_REGISTER_ALIAS + register, 3), 32'(2 | register << 2));
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < 80; i++) push_write(12'(i % 4 * 1024), DW_REGISTER_ALIAS + i / 4, 32'hFFFF_0000);
    wait_quiet();
    start = cycle + 4;
    for (int i = 0; i < 80; i++) begin
      push_status(12'(i % 4 * 1024), DW_REGISTER_ALIAS + i / 4, {16'($urandom_range(65535, 1)), 16'hFFFF}, start + i);
      push_write(12'((i + 1 + round) % 4 * 1024), DW_PAGE_SIZE, $urandom(), 4'hF, start + i);
    end
    for (int i = 0; i < 80; i++) push_read(12'(i % 4 * 1024), DW_REGISTER_ALIAS + i / 4);
    wait_quiet();
  end
endtask
