// case files written by the Python reference model
localparam int CASE_RECORDS = 65536;
logic [111:0] case_stimulus [0:CASE_RECORDS-1];
logic [47:0]  case_completions [0:CASE_RECORDS-1];
logic [47:0]  case_events [0:CASE_RECORDS-1];

function automatic bit case_file_present(input string name);
  int handle;
  handle = $fopen(name, "r");
  if (handle == 0) return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

// The cases hold no per-point event count, so a wait for all events so far ends once every
// completion so far is in and evt_valid has stayed low for a while.
task automatic player_settle(input longint requests, input int limit = 50000);
  int waited;
  int quiet;
  wait_drained();
  waited = 0;
  while (completions_seen < requests && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  if (completions_seen < requests)
    report_error($sformatf("case player: %0d of %0d completions after %0d cycles", completions_seen, requests, limit));
  quiet = 0;
  while (quiet < 32 && waited < limit) begin
    @(posedge clk);
    waited++;
    quiet = evt_valid ? 0 : quiet + 1;
  end
endtask

task automatic run_model_cases();
  string prefix;
  logic [111:0] record;
  logic [31:0] data;
  logic [31:0] expected;
  bit slave_error;
  longint requests;
  int records;
  int polls;

  if (!$value$plusargs("cases=%s", prefix)) prefix = "tests/cases/model";
  if (!case_file_present({prefix, "_stim.hex"}) || !case_file_present({prefix, "_cpl.hex"})
      || !case_file_present({prefix, "_evt.hex"})) begin
    report_error($sformatf("case files %s_{stim,cpl,evt}.hex not found", prefix));
    return;
  end
  for (int i = 0; i < CASE_RECORDS; i++) begin
    case_stimulus[i] = '0;
    case_completions[i] = '1;
    case_events[i] = '1;
  end
  $readmemh({prefix, "_stim.hex"}, case_stimulus);
  $readmemh({prefix, "_cpl.hex"}, case_completions);
  $readmemh({prefix, "_evt.hex"}, case_events);

  // expectations come from the files, in order
  check_against_model = 1'b0;
  for (int i = 0; i < CASE_RECORDS && case_completions[i] != '1; i++) begin
    completion_t c;
    c = '0;
    c.tag = case_completions[i][47:40];
    c.status = case_completions[i][34:32];
    c.data = case_completions[i][31:0];
    model.completions.push_back(c);
  end
  for (int i = 0; i < CASE_RECORDS && case_events[i] != '1; i++) begin
    event_t e;
    e = '0;
    e.func = case_events[i][47:36];
    e.code = case_events[i][35:32];
    e.value = case_events[i][31:0];
    model.events.push_back(e);
  end
  note($sformatf("%0d completions and %0d events expected", model.completions.size(), model.events.size()));

  apply_resets();
  requests = 0;
  records = 0;
  for (int i = 0; i < CASE_RECORDS; i++) begin
    record = case_stimulus[i];
    if (record[111:104] == 8'h00) break;
    records++;
    case (record[111:104])
      8'h01: begin
        wait_drained();
        @(posedge pclk);
        apb_access(1'b1, record[95:80], record[31:0], data, slave_error);
        if (slave_error) report_error($sformatf("case %0d: APB write to %04h answered with pslverr", i, record[95:80]));
      end
      8'h02: begin
        wait_drained();
        @(posedge pclk);
        apb_access(1'b0, record[95:80], 32'h0, data, slave_error);
        if (slave_error || data != record[31:0])
          report_error($sformatf("case %0d: APB read of %04h gave %08h (pslverr %0b), expected %08h",
                                 i, record[95:80], data, slave_error, record[31:0]));
      end
      8'h03: begin
        stimulus.next_tag = int'(record[55:48]);
        push_request_raw(record[95:80], int'(record[73:64]), record[59:56], record[31:0], record[47]);
        requests++;
      end
      8'h04: stimulus.push_status(record[91:80], int'(record[70:64]), record[31:0], 0, 1'b0, int'(requests));
      8'h05: begin
        wait_drained();
        wait_cycles(int'(record[31:0]));
      end
      8'h06: player_settle(requests);
      8'h07: begin
        wait_drained();
        polls = 0;
        do begin
          @(posedge pclk);
          apb_access(1'b0, record[95:80], 32'h0, data, slave_error);
          polls++;
        end while ((data & record[63:32]) != record[31:0] && polls < 5000);
        if ((data & record[63:32]) != record[31:0])
          report_error($sformatf("case %0d: APB register %04h never reached %08h", i, record[95:80], record[31:0]));
      end
      default: report_error($sformatf("case %0d: unknown operation %02h", i, record[111:104]));
    endcase
  end

  player_settle(requests);
  wait_cycles(50);
  if (model.completions.size() != 0 || model.events.size() != 0)
    report_error($sformatf("case player: %0d completions and %0d events never arrived",
                           model.completions.size(), model.events.size()));
  note($sformatf("%0d case records replayed", records));
endtask
