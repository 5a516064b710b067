// requests and status-sets waiting for the west port, and their generators
class cse_stimulus;
  cse_model      model;
  request_item_t requests[$];
  status_item_t  statuses[$];
  int            next_tag;
  int            errors;

  // dword choices
  int read_dwords[$];
  int write_dwords[$];
  int status_dwords[$];

  function new(cse_model model);
    this.model = model;
    next_tag = 0;
    errors = 0;
    read_dwords = '{DW_ID, DW_COMMAND, DW_CLASS, DW_BAR0, DW_BAR1, DW_INTERRUPT, DW_DEVICE_CONTROL,
                    DW_LINK_CONTROL, DW_MSIX, DW_DEVICE_CONTROL2, DW_RESERVED_KIND,
                    DW_AER_UNCORRECTABLE, DW_AER_MASK, DW_AER_CORRECTABLE, DW_AER_CORRECTABLE_MASK,
                    DW_AER_CONTROL, DW_SRIOV_CONTROL, DW_TOTAL_VFS, DW_NUM_VFS, DW_FIRST_VF_OFFSET, DW_PAGE_SIZE,
                    DW_VF_BAR0, DW_VF_BAR0 + 3};
    write_dwords = '{DW_COMMAND, DW_BAR0, DW_BAR1, DW_INTERRUPT, DW_DEVICE_CONTROL, DW_LINK_CONTROL,
                     DW_MSIX, DW_DEVICE_CONTROL2, DW_RESERVED_KIND, DW_AER_UNCORRECTABLE, DW_AER_MASK,
                     DW_AER_CORRECTABLE, DW_AER_CORRECTABLE_MASK, DW_PAGE_SIZE, DW_VF_BAR0 + 1,
                     DW_VF_BAR0 + 5};
    status_dwords = '{DW_COMMAND, DW_DEVICE_CONTROL, DW_LINK_CONTROL, DW_AER_UNCORRECTABLE,
                      DW_AER_CORRECTABLE};
  endfunction

  function void fail(input string message);
    errors++;
    $display("BENCH ERROR stimulus: %s", message);
  endfunction

  function int pick_read();
    return read_dwords[$urandom_range(read_dwords.size() - 1)];
  endfunction

  function int pick_write();
    return write_dwords[$urandom_range(write_dwords.size() - 1)];
  endfunction

  function int pick_status();
    return status_dwords[$urandom_range(status_dwords.size() - 1)];
  endfunction

  // pushing
  function void push_request_raw(input logic [15:0] rid, input int dword, input logic [3:0] be,
                                 input logic [31:0] data, input bit write,
                                 input longint start = 0, input bit retry_allowed = 1'b0);
    request_item_t item;
    item = '0;
    item.request.rid = rid;
    item.request.dword = 10'(dword);
    item.request.be = be;
    item.request.data = data;
    item.request.tag = 8'(next_tag);
    item.request.write = write;
    item.start = start;
    item.retry_allowed = retry_allowed;
    next_tag = (next_tag + 1) % 256;
    requests.push_back(item);
  endfunction

  function void push_read(input logic [11:0] func, input int dword, input longint start = 0);
    push_request_raw(model.rid_of(func), dword, 4'($urandom()), $urandom(), 1'b0, start);
  endfunction

  function void push_write(input logic [11:0] func, input int dword, input logic [31:0] data,
                           input logic [3:0] be = 4'hF, input longint start = 0);
    push_request_raw(model.rid_of(func), dword, be, data, 1'b1, start);
  endfunction

  function void push_status(input logic [11:0] func, input int dword, input logic [31:0] mask,
                            input longint start = 0, input bit free = 1'b0,
                            input int after_request = 0);
    status_item_t item;
    item = '0;
    item.status.func = func;
    item.status.dword = 7'(dword);
    item.status.mask = mask;
    item.start = start;
    item.free = free;
    item.after_request = 32'(after_request);
    statuses.push_back(item);
  endfunction

  function void enable_vfs(input int pf, input int count);
    push_write(12'(pf * 1024), DW_NUM_VFS, 32'(count), 4'b0011);
    push_write(12'(pf * 1024), DW_SRIOV_CONTROL, 32'h1, 4'b0001);
  endfunction

  // An existing function, PF or enabled VF.
  function logic [11:0] random_function();
    int pf;
    int limit;
    pf = $urandom_range(3);
    limit = model.pf_reg[pf * 20][0] ? model.vf_limit(pf) : 0;
    if (limit == 0 || $urandom_range(9) == 0) return 12'(pf * 1024);
    return 12'(pf * 1024 + $urandom_range(limit, 1));
  endfunction

  function logic [15:0] random_unused_rid();
    logic [15:0] rid;
    bit pf_rule;
    for (int tries = 0; tries < 50; tries++) begin
      rid = 16'($urandom());
      if (model.decode_rid(rid, pf_rule) < 0) return rid;
    end
    return 16'hFFF7;
  endfunction

  // A random request whose outcome does not depend on timing: it never writes SR-IOV
  // Control or NumVFs, and starts a function level reset only of a VF, when asked to.
  function void push_random_request(input bit allow_flr, input longint start = 0);
    logic [11:0] func;
    logic [15:0] rid;
    logic [31:0] data;
    logic [3:0]  be;
    int          dword;
    bit          write;
    int          draw;

    func = random_function();
    rid = model.rid_of(func);
    if ($urandom_range(24) == 0) rid = random_unused_rid();

    write = $urandom_range(99) < 45;
    draw = $urandom_range(99);
    if (draw < 5) dword = $urandom_range(1023, 128);
    else if (draw < 12) dword = $urandom_range(127);
    else dword = write ? pick_write() : pick_read();
    if (dword == DW_SRIOV_CONTROL || dword == DW_NUM_VFS) write = 1'b0;

    data = $urandom();
    be = $urandom_range(99) < 80 ? 4'hF : 4'($urandom());
    if (write && dword == DW_DEVICE_CONTROL) begin
      data[15] = 1'b0;
      if (allow_flr && func[9:0] != 0 && $urandom_range(19) == 0) begin
        data[15] = 1'b1;
        be[1] = 1'b1;
      end
    end
    push_request_raw(rid, dword, be, data, write, start);
  endfunction

  function void push_random_status(input longint start = 0);
    logic [11:0] func;
    int          dword;
    int          draw;
    func = random_function();
    if ($urandom_range(19) == 0) func[9:0] = 10'h3FF;
    draw = $urandom_range(19);
    dword = draw < 2 ? $urandom_range(127) : draw == 2 ? DW_SRIOV_CONTROL : pick_status();
    push_status(func, dword, $urandom(), start);
  endfunction

  // Sustained workload under the throughput condition of the specification: in each cycle
  // the two streams use different PFs and banks, a bank takes at most one operation every
  // two cycles, and no slot is touched within three cycles of a write or status-set to it.
  // With rotate set, the status-sets go to PF0 to PF3 in turn, in banks 0, 4, 8 and 12.
  function void push_workload(input int length, input bit rotate);
    longint bank_last [16];
    longint slot_last [int];
    logic [11:0] status_func;
    logic [11:0] config_func;
    int status_dword;
    int config_dword;
    int status_bank;
    int config_bank;
    int status_pf;
    int config_pf;
    int vf;
    int key;
    bit write;
    bit found;
    logic [31:0] data;

    for (int b = 0; b < 16; b++) bank_last[b] = -10;

    for (longint k = 0; k < length; k++) begin
      // status-set
      found = 1'b0;
      for (int tries = 0; tries < 100 && !found; tries++) begin
        status_pf = rotate ? int'(k % 4) : $urandom_range(3);
        vf = rotate ? 0 : $urandom_range(1023);
        status_func = 12'(status_pf * 1024 + vf);
        status_dword = pick_status();
        status_bank = model.bank_of(status_func);
        key = int'(status_func) * 128 + status_dword;
        found = bank_last[status_bank] < k - 1 && !(slot_last.exists(key) && slot_last[key] >= k - 3);
      end
      if (!found) fail("workload generator found no status-set");
      bank_last[status_bank] = k;
      slot_last[key] = k;
      push_status(status_func, status_dword, $urandom());

      // configuration request
      found = 1'b0;
      for (int tries = 0; tries < 100 && !found; tries++) begin
        config_pf = $urandom_range(3);
        config_bank = $urandom_range(15);
        vf = ($urandom_range(63) << 4) | (config_bank ^ (config_pf << 2));
        config_func = 12'(config_pf * 1024 + vf);
        write = $urandom_range(99) < 40;
        config_dword = write ? pick_write() : pick_read();
        key = int'(config_func) * 128 + config_dword;
        found = config_pf != status_pf && config_bank != status_bank && bank_last[config_bank] < k - 1
                && !(rotate && config_bank == int'((k + 1) % 4) * 4)
                && !(slot_last.exists(key) && slot_last[key] >= k - 3);
      end
      if (!found) fail("workload generator found no request");
      bank_last[config_bank] = k;
      if (write) slot_last[key] = k;
      data = $urandom();
      if (config_dword == DW_DEVICE_CONTROL) data[15] = 1'b0;
      if (write) push_write(config_func, config_dword, data);
      else push_read(config_func, config_dword);
    end
  endfunction

endclass
