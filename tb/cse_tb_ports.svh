// presented items
request_item_t current_request;
status_item_t  current_status;

// Values for the inputs, decided at the rising edge and applied at the falling edge, so
// that no input ever changes at an edge that the design samples.
logic        drive_rst_n = 1'b0;
logic        drive_req_valid = 1'b0;
logic        drive_sts_valid = 1'b0;
logic        drive_cpl_ready = 1'b0;
logic        drive_evt_ready = 1'b0;

// Counters that runs read are written with nonblocking assignments, so that a run
// resumed at the same edge as the engine always sees the value from before that edge.
longint request_accepts = 0;
longint status_accepts = 0;
longint completions_seen = 0;
longint events_seen = 0;
longint requests_presented = 0;
int     outstanding = 0;
int     outstanding_peak = 0;
bit     check_against_model = 1'b1;

// stream shaping
int     request_idle_percent = 0;
int     status_idle_percent = 0;
int     completion_ready_percent = 100;
int     event_ready_percent = 100;
longint completion_stall_until = 0;
longint event_stall_until = 0;

// measurements
longint latency_worst = 0;
longint latency_last = 0;
bit     head_timed = 1'b0;
bit     retry_phase_over = 1'b0;
bit     init_retry_seen = 1'b0;
longint first_normal_accept = -1;
longint last_retry_accept = -1;
longint core_reset_released = -1;
longint first_accept_after_reset = -1;
longint request_stalls = 0;
int     probe_tag = -1;
longint probe_accept = -1;
longint probe_valid = -1;

// previous cycle, for the protocol checks
bit          in_core_reset = 1'b1;
logic        previous_rst_n = 1'b0;
logic        previous_cpl_valid = 1'b0;
logic        previous_cpl_ready = 1'b0;
logic [42:0] previous_cpl_payload = '0;
logic        previous_evt_valid = 1'b0;
logic        previous_evt_ready = 1'b0;
logic [47:0] previous_evt_payload = '0;
logic        previous_req_valid = 1'b0;
logic        previous_req_ready = 1'b0;
logic [70:0] previous_req_payload = '0;
logic        previous_sts_valid = 1'b0;
logic        previous_sts_ready = 1'b0;
logic [50:0] previous_sts_payload = '0;

function automatic bit draw_percent(input int percent);
  if (percent >= 100) return 1'b1;
  if (percent <= 0) return 1'b0;
  return $urandom_range(99) < percent;
endfunction

// Protocol rules, on the values just before the edge. The first edge is skipped, since a
// run may start from random flop contents that the reset has not yet cleared.
bit protocol_armed = 1'b0;

function automatic void check_port_protocol();
  if (!protocol_armed) begin
    protocol_armed = 1'b1;
  end else if (!rst_n) begin
    assert (!req_ready && !sts_ready)
      else report_error("req_ready or sts_ready high while rst_n is low");
    assert (!cpl_valid && !evt_valid)
      else report_error("cpl_valid or evt_valid high while rst_n is low");
  end

  if (rst_n && previous_rst_n) begin
    if (previous_cpl_valid && !previous_cpl_ready)
      assert (cpl_valid && {cpl_tag, cpl_status, cpl_data} == previous_cpl_payload)
        else report_error("completion dropped or changed before cpl_ready");
    if (previous_evt_valid && !previous_evt_ready)
      assert (evt_valid && {evt_func, evt_code, evt_value} == previous_evt_payload)
        else report_error("event dropped or changed before evt_ready");
  end

  if (previous_req_valid && !previous_req_ready)
    assert (req_valid && {req_rid, req_reg, req_be, req_data, req_tag, req_write} == previous_req_payload)
      else report_error("bench dropped or changed a request before req_ready");
  if (previous_sts_valid && !previous_sts_ready)
    assert (sts_valid && {sts_func, sts_dword, sts_mask} == previous_sts_payload)
      else report_error("bench dropped or changed a status-set before sts_ready");

  assert (outstanding <= 16)
    else report_error($sformatf("%0d requests outstanding, beyond the 16-entry completion queue", outstanding));

  previous_rst_n = rst_n;
  previous_cpl_valid = cpl_valid;
  previous_cpl_ready = cpl_ready;
  previous_cpl_payload = {cpl_tag, cpl_status, cpl_data};
  previous_evt_valid = evt_valid;
  previous_evt_ready = evt_ready;
  previous_evt_payload = {evt_func, evt_code, evt_value};
  previous_req_valid = req_valid;
  previous_req_ready = req_ready;
  previous_req_payload = {req_rid, req_reg, req_be, req_data, req_tag, req_write};
  previous_sts_valid = sts_valid;
  previous_sts_ready = sts_ready;
  previous_sts_payload = {sts_func, sts_dword, sts_mask};
endfunction

// scoreboard compare
function automatic void check_completion();
  completion_t expected;
  if (model.completions.size() == 0) begin
    report_error($sformatf("unexpected completion tag %02h status %03b data %08h", cpl_tag, cpl_status, cpl_data));
    return;
  end
  expected = model.completions.pop_front();

  if (expected.retry_allowed && !retry_phase_over && cpl_status == CRS && cpl_tag == expected.tag) begin
    last_retry_accept = expected.accepted;
    if (cpl_data != 32'h0) report_error($sformatf("CRS completion tag %02h carries data %08h", cpl_tag, cpl_data));
    return;
  end
  if (expected.retry_allowed && !retry_phase_over) begin
    retry_phase_over = 1'b1;
    first_normal_accept = expected.accepted;
  end

  // around an INIT write, old state then CRS, in acceptance order
  if (expected.retry_possible && cpl_status == CRS && cpl_tag == expected.tag) begin
    init_retry_seen = 1'b1;
    if (cpl_data != 32'h0) report_error($sformatf("CRS completion tag %02h carries data %08h", cpl_tag, cpl_data));
    return;
  end
  if (expected.retry_possible && init_retry_seen)
    report_error($sformatf("completion tag %02h served from the state before INIT after an earlier CRS", cpl_tag));

  if (cpl_tag != expected.tag || cpl_status != expected.status
      || (cpl_data != expected.data && !(expected.ambiguous && cpl_data == expected.alternative)))
    report_error($sformatf("completion tag %02h status %03b data %08h, expected tag %02h status %03b data %08h%s (accepted at cycle %0d)",
                           cpl_tag, cpl_status, cpl_data, expected.tag, expected.status, expected.data,
                           expected.ambiguous ? $sformatf(" or %08h", expected.alternative) : "",
                           expected.accepted));
endfunction

function automatic void check_event();
  event_t expected;
  if (model.events.size() == 0) begin
    report_error($sformatf("unexpected event function %03h code %0d value %08h", evt_func, evt_code, evt_value));
    return;
  end
  expected = model.events.pop_front();
  if (evt_func != expected.func || evt_code != expected.code
      || (((evt_value ^ expected.value) & ~expected.unknown) != 32'h0
          && !(expected.ambiguous && ((evt_value ^ expected.alternative) & ~expected.unknown) == 32'h0)))
    report_error($sformatf("event function %03h code %0d value %08h, expected function %03h code %0d value %08h",
                           evt_func, evt_code, evt_value, expected.func, expected.code, expected.value));
endfunction

// A core reset discards everything in flight, with no completion and no event.
function automatic void core_reset_flush();
  if (check_against_model) begin
    model.completions.delete();
    model.events.delete();
    model.core_reset();
  end
  outstanding = 0;
  head_timed = 1'b0;
  first_accept_after_reset = -1;
endfunction

// port engine
always @(posedge clk) begin : port_engine
  bit request_fire;
  bit status_fire;
  bit completion_fire;
  bit event_fire;

  request_fire = req_valid && req_ready;
  status_fire = sts_valid && sts_ready;
  completion_fire = cpl_valid && cpl_ready;
  event_fire = evt_valid && evt_ready;

  check_port_protocol();

  // latency of the completion at the head, from the first edge that sees it valid
  if (rst_n && cpl_valid && !head_timed && check_against_model && model.completions.size() != 0) begin
    head_timed = 1'b1;
    latency_last = cycle - (model.completions[0].accepted + 1);
    if (latency_last > latency_worst) latency_worst = latency_last;
    if (probe_tag == int'(model.completions[0].tag) && probe_valid < 0) probe_valid = cycle;
  end

  if (!rst_n) begin
    if (!in_core_reset) core_reset_flush();
    in_core_reset = 1'b1;
  end else if (in_core_reset) begin
    in_core_reset = 1'b0;
    core_reset_released = cycle;
  end

  // accepted transfers, configuration first
  if (request_fire) begin
    if (check_against_model) model.apply_request(current_request, cycle);
    outstanding++;
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    request_accepts <= request_accepts + 1;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
    if (probe_tag == int'(current_request.request.tag)) probe_accept = cycle;
  end
  if (req_valid && !req_ready && rst_n) request_stalls++;
  if (status_fire) begin
    if (check_against_model) model.apply_status(current_status, cycle);
    status_accepts <= status_accepts + 1;
  end

  // east side
  if (completion_fire) begin
    check_completion();
    if (outstanding > 0) outstanding--;
    completions_seen <= completions_seen + 1;
    head_timed = 1'b0;
  end
  if (event_fire) begin
    check_event();
    events_seen <= events_seen + 1;
  end

  // next request; a raised valid stays up until its transfer, reset included
  if (request_fire || !req_valid) begin
    drive_req_valid = 1'b0;
    if (stimulus.requests.size() != 0 && stimulus.requests[0].start <= cycle && !draw_percent(request_idle_percent)) begin
      current_request = stimulus.requests.pop_front();
      drive_req_valid = 1'b1;
      requests_presented++;
    end
  end

  // next status-set, never ahead of a configuration request that precedes it
  if (status_fire || !sts_valid) begin
    drive_sts_valid = 1'b0;
    if (stimulus.statuses.size() != 0 && stimulus.statuses[0].start <= cycle
        && longint'(stimulus.statuses[0].after_request) <= requests_presented
        && !draw_percent(status_idle_percent)) begin
      current_status = stimulus.statuses.pop_front();
      drive_sts_valid = 1'b1;
    end
  end

  // east readies
  drive_cpl_ready = cycle >= completion_stall_until && draw_percent(completion_ready_percent);
  drive_evt_ready = cycle >= event_stall_until && draw_percent(event_ready_percent);

  cycle <= cycle + 1;
end

always @(negedge clk) begin : core_drivers
  rst_n = drive_rst_n;
  req_valid = drive_req_valid;
  req_rid = current_request.request.rid;
  req_reg = current_request.request.dword;
  req_be = current_request.request.be;
  req_data = current_request.request.data;
  req_tag = current_request.request.tag;
  req_write = current_request.request.write;
  sts_valid = drive_sts_valid;
  sts_func = current_status.status.func;
  sts_dword = current_status.status.dword;
  sts_mask = current_status.status.mask;
  cpl_ready = drive_cpl_ready;
  evt_ready = drive_evt_ready;
end

// wrappers for the runs
function automatic void push_request_raw(input logic [15:0] rid, input int dword, input logic [3:0] be,
                                         input logic [31:0] data, input bit write,
                                         input longint start = 0, input bit retry_allowed = 1'b0);
  stimulus.push_request_raw(rid, dword, be, data, write, start, retry_allowed);
endfunction

function automatic void push_read(input logic [11:0] func, input int dword, input longint start = 0);
  stimulus.push_read(func, dword, start);
endfunction

function automatic void push_write(input logic [11:0] func, input int dword, input logic [31:0] data,
                                   input logic [3:0] be = 4'hF, input longint start = 0);
  stimulus.push_write(func, dword, data, be, start);
endfunction

function automatic void push_status(input logic [11:0] func, input int dword, input logic [31:0] mask,
                                    input longint start = 0, input bit free = 1'b0);
  stimulus.push_status(func, dword, mask, start, free);
endfunction

function automatic void push_random_request(input bit allow_flr, input longint start = 0);
  stimulus.push_random_request(allow_flr, start);
endfunction

function automatic void push_random_status(input longint start = 0);
  stimulus.push_random_status(start);
endfunction

function automatic void enable_vfs(input int pf, input int count);
  stimulus.enable_vfs(pf, count);
endfunction

function automatic int upcoming_tag();
  return stimulus.next_tag;
endfunction

function automatic logic [15:0] rid_of(input logic [11:0] func);
  return model.rid_of(func);
endfunction

function automatic logic [15:0] vf_base(input int pf);
  return model.vf_base(pf);
endfunction

function automatic logic [11:0] random_function();
  return stimulus.random_function();
endfunction

function automatic logic [15:0] random_unused_rid();
  return stimulus.random_unused_rid();
endfunction

function automatic logic [127:0] planned_entry(input int pf, input int image, input int dword);
  return cse_template_plan::planned_entry(pf, image, dword);
endfunction

function automatic int first_vf_offset(input int pf);
  return cse_template_plan::first_vf_offset(pf);
endfunction

// waiting
task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic wait_drained(input int limit = 100000);
  int waited;
  waited = 0;
  while (stimulus.requests.size() != 0 || stimulus.statuses.size() != 0 || req_valid || sts_valid) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      report_error($sformatf("stimulus not accepted within %0d cycles (%0d requests, %0d status-sets queued)",
                             limit, stimulus.requests.size(), stimulus.statuses.size()));
      stimulus.requests.delete();
      stimulus.statuses.delete();
      return;
    end
  end
endtask

task automatic wait_quiet(input int limit = 20000);
  int waited;
  wait_drained(limit * 4);
  waited = 0;
  while (model.completions.size() != 0 || model.events.size() != 0) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      report_error($sformatf("%0d completions and %0d events still missing after %0d cycles (next tag %02h)",
                             model.completions.size(), model.events.size(), limit,
                             model.completions.size() != 0 ? model.completions[0].tag : 8'h00));
      model.completions.delete();
      model.events.delete();
      return;
    end
  end
  repeat (3) @(posedge clk);
endtask

// Counts accepted requests at each edge and returns the cycles of the first and last.
task automatic watch_request_accepts(input int count, output longint first, output longint last,
                                     input int limit = 20000);
  int seen;
  int waited;
  seen = 0;
  waited = 0;
  first = -1;
  last = -1;
  while (seen < count && waited < limit) begin
    @(posedge clk);
    waited++;
    if (req_valid && req_ready) begin
      if (first < 0) first = cycle;
      last = cycle;
      seen++;
    end
  end
  if (seen < count) report_error($sformatf("only %0d of %0d requests accepted", seen, count));
endtask
