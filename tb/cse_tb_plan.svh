// template contents of the bench
class cse_template_plan;
  static function int first_vf_offset(input int pf);
    case (pf)
      0: return 4;
      1: return 1026;
      2: return 2048;
      default: return 3070;
    endcase
  endfunction

  static function logic [127:0] make_entry(input logic [31:0] value, input logic [31:0] writable,
                                              input logic [31:0] rw1c, input int kind, input int index,
                                              input int code);
    logic [127:0] entry;
    entry = '0;
    entry[31:0] = value;
    entry[63:32] = writable;
    entry[95:64] = rw1c;
    entry[97:96] = 2'(kind);
    entry[102:98] = 5'(index);
    entry[106:103] = 4'(code);
    return entry;
  endfunction

  // The PF image keeps its SR-IOV registers, BARs and AER controls in the PF register file,
  // and its header, PCIe, MSI-X and AER status dwords in the eight bank slots. The VF image
  // names seven slots, so that slot 6 of every VF sweeps to zero. Every PF register has its
  // own reset value, so that a register loaded from the wrong entry shows.
  static function logic [127:0] planned_entry(input int pf, input int image, input int dword);
    logic [31:0] p;
    p = 32'(pf);
    if (image == 0) begin
      case (dword)
        DW_ID:                   return make_entry(32'h5A00_1D0F | (p << 16), '0, '0, 0, 0, 0);
        DW_COMMAND:              return make_entry(32'h0010_0000, 32'h0000_0546, 32'hF900_0000, 1, 0, EVENT_BME);
        DW_CLASS:                return make_entry(32'h0200_0001 | (p << 8), '0, '0, 0, 0, 0);
        DW_BAR0:                 return make_entry(32'h0000_000C, 32'hFFFF_C000, '0, 2, 3, 0);
        DW_BAR1:                 return make_entry(32'h0000_0100, 32'hFFFF_FFFF, '0, 2, 4, 0);
        DW_INTERRUPT:            return make_entry(32'h0000_0100 | p, 32'h0000_00FF, '0, 1, 7, 0);
        DW_DEVICE_CONTROL:       return make_entry(32'h0000_2810, 32'h0000_7CFF, 32'h000F_0000, 1, 1, EVENT_FLR);
        DW_LINK_CONTROL:         return make_entry(32'h1104_0000, 32'h0000_0FEB, 32'hC000_0000, 1, 2, 0);
        DW_MSIX:                 return make_entry(32'h003F_0011, 32'hC000_0000, '0, 1, 3, EVENT_MSIX);
        DW_DEVICE_CONTROL2:      return make_entry(32'h0000_0000, 32'h0000_041F, '0, 1, 6, 0);
        DW_RESERVED_KIND:        return make_entry(32'hA5A5_0000 | p, 32'hFFFF_FFFF, '0, 3, 5, 0);
        DW_AER_UNCORRECTABLE:    return make_entry(32'h0000_0000, '0, 32'h03FF_F030, 1, 4, 0);
        DW_AER_MASK:             return make_entry(32'h0040_0000, 32'h03FF_F030, '0, 2, 13, 0);
        DW_AER_CORRECTABLE:      return make_entry(32'h0000_0000, '0, 32'h0000_F1C1, 1, 5, 0);
        DW_AER_CORRECTABLE_MASK: return make_entry(32'h0000_2000, 32'h0000_F1C1, '0, 2, 15, 0);
        DW_AER_CONTROL:          return make_entry(32'h0000_00A0, 32'h0000_0140, '0, 2, 16, 0);
        DW_SRIOV_CONTROL:        return make_entry(32'h0000_0010, 32'h0000_001F, 32'h0001_0000, 2, 0, EVENT_VF_ENABLE);
        DW_TOTAL_VFS:            return make_entry(32'h03FF_03FF, '0, '0, 0, 0, 0);
        DW_NUM_VFS:              return make_entry((p + 1) << 16, 32'h0000_FFFF, '0, 2, 1, 0);
        DW_FIRST_VF_OFFSET:      return make_entry({16'h0001, 16'(first_vf_offset(pf))}, '0, '0, 2, 2, 0);
        DW_PAGE_SIZE:            return make_entry(32'h0000_0001, 32'h0000_FFFF, '0, 2, 5, 0);
        DW_VF_BAR0:              return make_entry(32'h0000_0008, 32'hFFFF_C000, '0, 2, 6, 0);
        DW_VF_BAR0 + 1:          return make_entry(32'h0000_0200, 32'hFFFF_FFFF, '0, 2, 7, 0);
        DW_VF_BAR0 + 2:          return make_entry(32'h0000_0004, 32'hFFFF_0000, '0, 2, 8, 0);
        DW_VF_BAR0 + 3:          return make_entry(32'h0000_0300, 32'hFFFF_FFFF, '0, 2, 9, 0);
        DW_VF_BAR0 + 4:          return make_entry(32'h0000_0020, 32'hFFFF_F000, '0, 2, 10, 0);
        DW_VF_BAR0 + 5:          return make_entry(32'h0000_0040, 32'hFFFF_F000, '0, 2, 11, 0);
        default:                 return '0;
      endcase
    end
    case (dword)
      DW_ID:                   return make_entry(32'hFFFF_FFFF, '0, '0, 0, 0, 0);
      DW_COMMAND:              return make_entry(32'h0010_0000, 32'h0000_0004, 32'hF900_0000, 1, 0, EVENT_BME);
      DW_INTERRUPT:            return make_entry(p, 32'h0000_00FF, '0, 1, 7, 0);
      DW_DEVICE_CONTROL:       return make_entry(32'h0000_2810, 32'h0000_000F, 32'h000F_0000, 1, 1, EVENT_FLR);
      DW_LINK_CONTROL:         return make_entry(p << 12, 32'h0000_FFFF, '0, 1, 2, 0);
      DW_MSIX:                 return make_entry(32'h0007_0011, 32'hC000_0000, '0, 1, 3, EVENT_MSIX);
      DW_AER_UNCORRECTABLE:    return make_entry(32'h0000_0000, '0, 32'h03FF_F030, 1, 4, 0);
      DW_AER_CORRECTABLE:      return make_entry(32'h0000_0000, '0, 32'h0000_F1C1, 1, 5, 0);
      DW_AER_CORRECTABLE_MASK: return make_entry(32'h0000_2000 | p, 32'h0000_F1C1, '0, 2, 15, 0);
      default:                 return '0;
    endcase
  endfunction

endclass
