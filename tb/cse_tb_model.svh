// reference model of what the ports and registers show
class cse_model;
  logic [127:0] templates [0:1023];
  logic [95:0]  staging;
  int           slot_source [0:63];
  int           register_source [0:79];

  // After a status-set whose outcome the specification leaves free, a slot has two possible
  // values. Reads then accept either, and a later write or sweep that makes them equal settles it.
  logic [31:0]  slot_value [0:32767];
  logic [31:0]  slot_other [0:32767];
  bit           slot_ambiguous [0:32767];
  logic [1:0]   slot_error [0:32767];

  logic [31:0]  pf_reg [0:79];
  logic [7:0]   bus;
  bit           ready;
  logic [31:0]  inject_low;
  logic [31:0]  inject_high;
  int           corrected;
  int           uncorrectable;
  logic [14:0]  debug_select;
  bit           debug_uncorrectable;

  // Set while an INIT write crosses from the APB clock: a request accepted then is served
  // from the state before the sweep or completes with CRS.
  bit           init_written;

  // A write to SR-IOV Control or NumVFs changes which VFs exist. A status-set accepted
  // shortly after it may be judged against either register state, so we keep the state
  // from before the write for a few cycles.
  longint       decode_change [4];
  logic [31:0]  decode_old_control [4];
  logic [31:0]  decode_old_count [4];
  bit           decode_swept [4];

  // expectation queues
  completion_t  completions[$];
  event_t       events[$];

  // addressing and decode
  function int template_index(input int pf, input int image, input int dword);
    return pf * 256 + image * 128 + dword;
  endfunction

  function int slot_address(input int func, input int slot);
    return func * 8 + slot;
  endfunction

  function int bank_of(input logic [11:0] func);
    return int'(func[3:0] ^ {func[11:10], 2'b00});
  endfunction

  function logic [31:0] byte_bits(input logic [3:0] be);
    return {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
  endfunction

  function logic [31:0] merge_write(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] be, input logic [31:0] writable,
                                              input logic [31:0] rw1c);
    logic [31:0] bytes;
    logic [31:0] write_enable;
    logic [31:0] clear;
    bytes = byte_bits(be);
    write_enable = writable & ~rw1c & bytes;
    clear = rw1c & bytes & data;
    return (old & ~write_enable & ~clear) | (data & write_enable);
  endfunction

  function int count_ones(input logic [38:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 39; i++) n += int'(bits[i]);
    return n;
  endfunction

  function void entry_fields(input int pf, input int image, input int dword,
                                       output int kind, output int index, output int code,
                                       output logic [31:0] value, output logic [31:0] writable,
                                       output logic [31:0] rw1c);
    logic [127:0] entry;
    entry = templates[template_index(pf, image, dword)];
    value = entry[31:0];
    writable = entry[63:32];
    rw1c = entry[95:64];
    kind = int'(entry[97:96]);
    index = int'(entry[102:98]);
    code = int'(entry[106:103]);
    if (kind == 3 || (image == 1 && kind == 2)) kind = 0;
  endfunction

  function int vf_limit(input int pf);
    int count;
    count = int'(pf_reg[pf * 20 + 1][15:0]);
    return count > 1023 ? 1023 : count;
  endfunction

  function bit function_exists(input logic [11:0] func);
    int pf;
    int vf;
    pf = int'(func[11:10]);
    vf = int'(func[9:0]);
    if (vf == 0) return 1'b1;
    return pf_reg[pf * 20][0] && vf <= vf_limit(pf);
  endfunction

  function logic [15:0] vf_base(input int pf);
    return {bus, 8'h00} + 16'(pf) + pf_reg[pf * 20 + 2][15:0];
  endfunction

  function logic [15:0] rid_of(input logic [11:0] func);
    int pf;
    int vf;
    pf = int'(func[11:10]);
    vf = int'(func[9:0]);
    if (vf == 0) return {bus, 8'(pf)};
    return vf_base(pf) + 16'(vf - 1);
  endfunction

  function int decode_rid(input logic [15:0] rid, output bit pf_rule);
    logic [15:0] offset;
    pf_rule = 1'b0;
    for (int pf = 0; pf < 4; pf++) begin
      if (pf_reg[pf * 20][0]) begin
        offset = rid - vf_base(pf);
        if (int'(offset) < vf_limit(pf)) return pf * 1024 + int'(offset) + 1;
      end
    end
    if (rid[7:0] < 8'd4) begin
      pf_rule = 1'b1;
      return int'(rid[1:0]) * 1024;
    end
    return -1;
  endfunction

  function logic [31:0] slot_template_value(input int pf, input int image, input int slot);
    int dword;
    dword = slot_source[pf * 16 + image * 8 + slot];
    if (dword < 0) return 32'h0;
    return templates[template_index(pf, image, dword)][31:0];
  endfunction

  function void count_corrected();
    if (corrected < 16'hFFFF) corrected++;
  endfunction

  function void count_uncorrectable();
    if (uncorrectable < 16'hFFFF) uncorrectable++;
  endfunction

  function logic [1:0] consume_injection();
    int flips;
    if (!inject_high[31]) return 2'd0;
    flips = count_ones({inject_high[6:0], inject_low});
    inject_high[31] = 1'b0;
    if (flips == 0) return 2'd0;
    return flips == 1 ? 2'd1 : 2'd2;
  endfunction

  function void expect_event(input int func, input int code, input logic [31:0] value,
                                       input bit ambiguous, input logic [31:0] alternative,
                                       input logic [31:0] unknown = '0);
    event_t e;
    e = '0;
    e.func = 12'(func);
    e.code = 4'(code);
    e.value = value;
    e.ambiguous = ambiguous && alternative != value;
    e.alternative = alternative;
    e.unknown = unknown;
    events.push_back(e);
  endfunction

  // power-on and template state
  function void power_on();
    for (int i = 0; i < 1024; i++) templates[i] = '0;
    for (int i = 0; i < 64; i++) slot_source[i] = -1;
    for (int i = 0; i < 80; i++) begin
      register_source[i] = -1;
      pf_reg[i] = '0;
    end
    for (int i = 0; i < 32768; i++) begin
      slot_value[i] = '0;
      slot_other[i] = '0;
      slot_ambiguous[i] = 1'b0;
      slot_error[i] = 2'd0;
    end
    for (int pf = 0; pf < 4; pf++) begin
      decode_change[pf] = -1000;
      decode_swept[pf] = 1'b0;
    end
    staging = '0;
    bus = 8'h00;
    ready = 1'b0;
    inject_low = '0;
    inject_high = '0;
    corrected = 0;
    uncorrectable = 0;
    debug_select = '0;
    debug_uncorrectable = 1'b0;
    init_written = 1'b0;
  endfunction

  function void core_reset();
    ready = 1'b0;
    bus = 8'h00;
  endfunction

  function void template_clear();
    for (int i = 0; i < 1024; i++) templates[i] = '0;
    for (int i = 0; i < 64; i++) slot_source[i] = -1;
    for (int i = 0; i < 80; i++) register_source[i] = -1;
  endfunction

  function void template_commit(input int pf, input int entry_number,
                                                input logic [31:0] word3);
    logic [127:0] entry;
    int image;
    int dword;
    entry = {word3, staging};
    templates[pf * 256 + entry_number] = entry;
    image = entry_number / 128;
    dword = entry_number % 128;
    if (entry[97:96] == 2'd1 && entry[102:98] < 5'd8)
      slot_source[pf * 16 + image * 8 + int'(entry[102:98])] = dword;
    if (entry[97:96] == 2'd2 && image == 0 && entry[102:98] < 5'd20)
      register_source[pf * 20 + int'(entry[102:98])] = dword;
  endfunction

  // sweeps
  function void sweep_function(input int func);
    int pf;
    int image;
    int address;
    pf = func / 1024;
    image = (func % 1024) == 0 ? 0 : 1;
    for (int slot = 0; slot < 8; slot++) begin
      address = slot_address(func, slot);
      slot_value[address] = slot_template_value(pf, image, slot);
      slot_ambiguous[address] = 1'b0;
      slot_error[address] = 2'd0;
    end
  endfunction

  function void sweep_vfs(input int pf);
    for (int vf = 1; vf < 1024; vf++) sweep_function(pf * 1024 + vf);
  endfunction

  function void load_pf_registers(input int pf);
    int dword;
    for (int r = 0; r < 20; r++) begin
      dword = register_source[pf * 20 + r];
      pf_reg[pf * 20 + r] = dword < 0 ? 32'h0 : templates[template_index(pf, 0, dword)][31:0];
    end
    pf_reg[pf * 20][0] = 1'b0;
  endfunction

  function void initialise();
    for (int pf = 0; pf < 4; pf++) begin
      sweep_function(pf * 1024);
      load_pf_registers(pf);
      sweep_vfs(pf);
      decode_change[pf] = -1000;
    end
    ready = 1'b1;
  endfunction

  function void note_decode_change(input int pf, input longint accepted);
    decode_change[pf] = accepted;
    decode_old_control[pf] = pf_reg[pf * 20];
    decode_old_count[pf] = pf_reg[pf * 20 + 1];
    decode_swept[pf] = 1'b0;
  endfunction

  function void function_level_reset(input int func, input longint accepted, input logic [31:0] value,
                                     input bit ambiguous, input logic [31:0] other,
                                     input logic [31:0] unknown);
    int pf;
    bit enabled_before;
    pf = func / 1024;
    expect_event(func, EVENT_FLR, value, ambiguous, other, unknown);
    if (func % 1024 != 0) begin
      sweep_function(func);
      return;
    end
    enabled_before = pf_reg[pf * 20][0];
    note_decode_change(pf, accepted);
    sweep_function(func);
    load_pf_registers(pf);
    sweep_vfs(pf);
    decode_swept[pf] = 1'b1;
    if (enabled_before) expect_event(func, EVENT_VF_ENABLE, pf_reg[pf * 20], 1'b0, '0);
  endfunction

  // configuration request, applied in acceptance order
  function void apply_request(input request_item_t item, input longint accepted);
    completion_t completion;
    request_t    request;
    bit          pf_rule;
    int          func;
    int          pf;
    int          vf;
    int          image;
    int          kind;
    int          index;
    int          code;
    int          address;
    logic [31:0] value;
    logic [31:0] writable;
    logic [31:0] rw1c;
    logic [31:0] old;
    logic [31:0] updated;
    logic [31:0] other;
    logic [31:0] exact;
    bit          ambiguous;

    request = item.request;
    completion = '0;
    completion.tag = request.tag;
    completion.accepted = accepted;
    completion.status = SC;

    if (!ready) begin
      completion.status = CRS;
      completions.push_back(completion);
      return;
    end
    completion.retry_allowed = item.retry_allowed;
    completion.retry_possible = init_written;

    func = decode_rid(request.rid, pf_rule);
    if (func < 0) begin
      completion.status = UR;
      completions.push_back(completion);
      return;
    end
    if (request.write && pf_rule) bus = request.rid[15:8];
    if (request.dword >= 10'd128) begin
      completions.push_back(completion);
      return;
    end

    pf = func / 1024;
    vf = func % 1024;
    image = vf == 0 ? 0 : 1;
    entry_fields(pf, image, int'(request.dword), kind, index, code, value, writable, rw1c);
    ambiguous = 1'b0;
    other = '0;

    case (kind)
      1: begin
        address = slot_address(func, index % 8);
        if (slot_error[address] == 2'd2) begin
          count_uncorrectable();
          completion.status = CA;
          completions.push_back(completion);

          // The FLR goes ahead. Its event carries the damaged word merged with the write, of
          // which only the bits that the write sets, and bit 15, are known.
          if (request.write && code == EVENT_FLR && request.be[1] && request.data[15]) begin
            exact = byte_bits(request.be) & (writable & ~rw1c | rw1c & request.data) | 32'h0000_8000;
            function_level_reset(func, accepted, merge_write(slot_value[address], request.data, request.be, writable, rw1c),
                                 1'b0, '0, ~exact);
          end
          return;
        end
        if (slot_error[address] == 2'd1) count_corrected();
        old = slot_value[address];
        ambiguous = slot_ambiguous[address];
        other = slot_other[address];
        if (!request.write) begin
          completion.data = old;
          completion.alternative = other;
          completion.ambiguous = ambiguous && other != old;
        end else begin
          updated = merge_write(old, request.data, request.be, writable, rw1c);
          other = merge_write(other, request.data, request.be, writable, rw1c);
          slot_value[address] = updated;
          slot_other[address] = other;
          slot_ambiguous[address] = ambiguous && other != updated;
          ambiguous = slot_ambiguous[address];
          slot_error[address] = consume_injection();
        end
      end
      2: begin
        address = pf * 20 + index;
        old = pf_reg[address];
        if (!request.write) begin
          completion.data = old;
        end else begin
          updated = merge_write(old, request.data, request.be, writable, rw1c);
          if (index <= 1) note_decode_change(pf, accepted);
          pf_reg[address] = updated;
        end
      end
      default: begin
        if (!request.write) completion.data = value;
      end
    endcase
    completions.push_back(completion);

    if (!request.write) return;

    // A dword without state sends its event with the template value and resets nothing
    if (kind == 0) begin
      if (code == EVENT_FLR ? request.be[1] && request.data[15]
                            : code >= EVENT_BME && code <= EVENT_VF_ENABLE && request.be != 4'h0)
        expect_event(func, code, value, 1'b0, '0);
      return;
    end

    // side effects of the write
    case (code)
      EVENT_FLR: begin
        if (request.be[1] && request.data[15]) function_level_reset(func, accepted, updated, ambiguous, other, '0);
      end
      EVENT_BME, EVENT_MSIX: begin
        if (request.be != 4'h0) expect_event(func, code, updated, ambiguous, other);
      end
      EVENT_VF_ENABLE: begin
        if (request.be != 4'h0) begin
          expect_event(func, code, updated, ambiguous, other);
          if (kind == 2 && index == 0 && old[0] && !updated[0]) begin
            sweep_vfs(pf);
            decode_swept[pf] = 1'b1;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // status-set, applied in acceptance order after a configuration request of the same cycle
  function void apply_status(input status_item_t item, input longint accepted);
    int          func;
    int          pf;
    int          vf;
    int          kind;
    int          index;
    int          code;
    int          address;
    int          old_limit;
    logic [31:0] value;
    logic [31:0] writable;
    logic [31:0] rw1c;
    logic [31:0] applied;
    bit          exists;
    bit          existed;
    bit          free;

    if (!ready) return;

    func = int'(item.status.func);
    pf = func / 1024;
    vf = func % 1024;
    exists = function_exists(item.status.func);
    free = item.free;

    if (vf != 0 && accepted - decode_change[pf] <= DECODE_WINDOW && !decode_swept[pf]) begin
      old_limit = int'(decode_old_count[pf][15:0]);
      if (old_limit > 1023) old_limit = 1023;
      existed = decode_old_control[pf][0] && vf <= old_limit;
      if (existed != exists) free = 1'b1;
    end
    if (!exists && !free) return;

    entry_fields(pf, vf == 0 ? 0 : 1, int'(item.status.dword), kind, index, code, value, writable, rw1c);
    if (kind == 2) begin
      address = pf * 20 + index;
      pf_reg[address] = pf_reg[address] | (item.status.mask & rw1c);
      return;
    end
    if (kind != 1) return;

    address = slot_address(func, index % 8);
    if (slot_error[address] == 2'd2) begin
      count_uncorrectable();
      return;
    end
    if (slot_error[address] == 2'd1) count_corrected();
    applied = slot_value[address] | (item.status.mask & rw1c);

    if (free) begin
      if (exists) begin
        slot_other[address] = slot_ambiguous[address] ? slot_other[address] : slot_value[address];
        slot_value[address] = applied;
      end else begin
        slot_other[address] = applied;
      end
      slot_ambiguous[address] = slot_other[address] != slot_value[address];
      return;
    end

    slot_value[address] = applied;
    if (slot_ambiguous[address]) begin
      slot_other[address] = slot_other[address] | (item.status.mask & rw1c);
      slot_ambiguous[address] = slot_other[address] != slot_value[address];
    end
    slot_error[address] = consume_injection();
  endfunction

  // APB side of the model
  function void apb_write(input logic [15:0] address, input logic [31:0] data);
    int pf;
    int entry_number;
    int word;
    if (address[15:14] == 2'b01) begin
      pf = int'(address[13:12]);
      entry_number = int'(address[11:4]);
      word = int'(address[3:2]);
      case (word)
        0: staging[31:0] = data;
        1: staging[63:32] = data;
        2: staging[95:64] = data;
        default: template_commit(pf, entry_number, data);
      endcase
      return;
    end
    if (address[15:10] == 6'b000000 && address[9] == 1'b1) begin
      if (address[6:2] < 5'd20) pf_reg[int'(address[8:7]) * 20 + int'(address[6:2])] = data;
      return;
    end
    case ({address[15:2], 2'b00})
      APB_CONTROL: if (data[0]) template_clear();
      APB_BUS: bus = data[7:0];
      APB_INJECT_LOW: inject_low = data;
      APB_INJECT_HIGH: inject_high = data & 32'h8000_007F;
      APB_ECC_COUNT: begin
        corrected = 0;
        uncorrectable = 0;
      end
      APB_DEBUG_SELECT: debug_select = data[14:0];
      default: ;
    endcase
  endfunction

  // expected read data and the bits that are predictable
  function void apb_read(input logic [15:0] address, output logic [31:0] expected,
                                         output logic [31:0] mask);
    int func;
    int address_slot;
    expected = '0;
    mask = 32'hFFFF_FFFF;
    if (address[15:14] == 2'b01) begin
      expected = templates[int'(address[13:12]) * 256 + int'(address[11:4])][int'(address[3:2]) * 32 +: 32];
      return;
    end
    if (address[15:10] == 6'b000000 && address[9] == 1'b1) begin
      if (address[6:2] < 5'd20) expected = pf_reg[int'(address[8:7]) * 20 + int'(address[6:2])];
      return;
    end
    case ({address[15:2], 2'b00})
      APB_ID: expected = ID_VALUE;
      APB_CONTROL, APB_STATUS: mask = '0;
      APB_BUS: expected = {24'h0, bus};
      APB_INJECT_LOW: expected = inject_low;
      APB_INJECT_HIGH: expected = inject_high;
      APB_ECC_COUNT: expected = {16'(uncorrectable), 16'(corrected)};
      APB_DEBUG_SELECT: begin
        expected = {17'h0, debug_select};
        mask = 32'h0000_7FFF;
      end
      APB_DEBUG_DATA: begin
        func = int'(debug_select[11:0]);
        address_slot = slot_address(func, int'(debug_select[14:12]));
        expected = slot_value[address_slot];
        if (slot_error[address_slot] == 2'd2 || slot_ambiguous[address_slot]) mask = '0;
      end
      APB_DEBUG_CHECK: begin
        expected = {23'h0, debug_uncorrectable, 8'h00};
        mask = 32'h0000_0100;
      end
      default: ;
    endcase
  endfunction

  function new();
    power_on();
  endfunction

endclass
