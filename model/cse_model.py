"""Transaction-level reference model of the Simeulue-CSE configuration space engine."""

from dataclasses import dataclass

# Sizes
PF_COUNT = 4
VFS_PER_PF = 1023
FUNCTION_COUNT = 4096
SLOTS_PER_FUNCTION = 8
PF_REGISTERS = 20
TEMPLATE_DWORDS = 128
CONFIG_DWORDS = 1024
TEMPLATE_ENTRIES = 256

# Completion status
STATUS_SC = 0b000
STATUS_UR = 0b001
STATUS_CRS = 0b010
STATUS_CA = 0b100

# Template entry kinds
KIND_NONE = 0
KIND_SLOT = 1
KIND_REGISTER = 2
KIND_RESERVED = 3

# Side-effect and event codes
CODE_NONE = 0
CODE_FLR = 1
CODE_BME = 2
CODE_MSIX = 3
CODE_VF_ENABLE = 4

# PF registers read by the decoder
REGISTER_SRIOV_CONTROL = 0
REGISTER_NUM_VFS = 1
REGISTER_FIRST_VF_OFFSET = 2

# APB map
APB_ID = 0x0000
APB_CONTROL = 0x0004
APB_STATUS = 0x0008
APB_BUS = 0x000C
APB_INJECT_LOW = 0x0010
APB_INJECT_HIGH = 0x0014
APB_ECC_COUNT = 0x0018
APB_DEBUG_SELECT = 0x001C
APB_DEBUG_DATA = 0x0020
APB_DEBUG_CHECK = 0x0024
APB_PF_REG_BASE = 0x0200
APB_PF_REG_LAST = 0x03FC
APB_TEMPLATE_BASE = 0x4000
APB_TEMPLATE_LAST = 0x7FFC

ID_VALUE = 0x4353_0001

CONTROL_CLEAR = 1 << 0
CONTROL_INIT = 1 << 1

STATUS_CLEAR_BUSY = 1 << 0
STATUS_INIT_BUSY = 1 << 1
STATUS_READY = 1 << 2
STATUS_SWEEP_BUSY = 1 << 3

INJECT_ARM = 1 << 31
DEBUG_UNCORRECTABLE = 1 << 8

MASK32 = 0xFFFF_FFFF
COUNTER_MAX = 0xFFFF


class ModelError(Exception):
    """Raised for a stimulus whose outcome the specification leaves open."""


@dataclass(frozen=True)
class TemplateEntry:
    value: int = 0
    writable: int = 0
    rw1c: int = 0
    kind: int = KIND_NONE
    index: int = 0
    code: int = CODE_NONE

    def pack(self):
        return (
            (self.value & MASK32)
            | (self.writable & MASK32) << 32
            | (self.rw1c & MASK32) << 64
            | (self.kind & 0x3) << 96
            | (self.index & 0x1F) << 98
            | (self.code & 0xF) << 103
        )

    @classmethod
    def unpack(cls, bits):
        return cls(
            value=bits & MASK32,
            writable=(bits >> 32) & MASK32,
            rw1c=(bits >> 64) & MASK32,
            kind=(bits >> 96) & 0x3,
            index=(bits >> 98) & 0x1F,
            code=(bits >> 103) & 0xF,
        )

    def words(self):
        bits = self.pack()
        return [(bits >> (32 * word)) & MASK32 for word in range(4)]


# Shared with the generator and the self-test

def function_number(pf, vf):
    return (pf << 10) | vf


def split_function(func):
    return (func >> 10) & 0x3, func & 0x3FF


def byte_mask(be):
    mask = 0
    for byte in range(4):
        if (be >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge(old, data, be, writable, rw1c):
    bytes_enabled = byte_mask(be)
    write_enable = writable & ~rw1c & bytes_enabled
    clear = rw1c & bytes_enabled & data
    return ((old & ~write_enable & ~clear) | (data & write_enable)) & MASK32


def template_address(pf, image, dword, word):
    return APB_TEMPLATE_BASE | (pf << 12) | (image << 11) | (dword << 4) | (word << 2)


def pf_register_address(pf, register):
    return APB_PF_REG_BASE | (pf << 7) | (register << 2)


class CseModel:
    def __init__(self):
        self.templates = [[0] * TEMPLATE_ENTRIES for _ in range(PF_COUNT)]
        self.slot_table = [[[None] * SLOTS_PER_FUNCTION for _ in range(2)] for _ in range(PF_COUNT)]
        self.register_table = [[None] * PF_REGISTERS for _ in range(PF_COUNT)]
        self.staging = [0, 0, 0]

        # A state word is (data, flipped codeword bits), or None before the first sweep
        self.slots = [None] * (FUNCTION_COUNT * SLOTS_PER_FUNCTION)
        self.pf_registers = [[0] * PF_REGISTERS for _ in range(PF_COUNT)]

        self.events = []
        self.completions = []
        self.in_core_reset = False
        self.apb_error = False
        self._reset_core_registers()

    def _reset_core_registers(self):
        self.bus = 0
        self.initialised = False
        self.inject_low = 0
        self.inject_high = 0
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.debug_select = 0
        self.debug_check = 0

    # Core reset

    def set_core_reset(self, asserted):
        """Hold or release rst_n. Banks, templates, tables and PF registers keep their contents."""
        self.in_core_reset = asserted
        if asserted:
            self._reset_core_registers()

    def core_reset(self):
        self.set_core_reset(True)
        self.set_core_reset(False)

    # Template entries as the engine sees them

    def raw_entry(self, pf, image, dword):
        return TemplateEntry.unpack(self.templates[pf][(image << 7) | dword])

    def entry(self, pf, image, dword):
        entry = self.raw_entry(pf, image, dword)
        kind = entry.kind
        if kind == KIND_RESERVED or (kind == KIND_REGISTER and image == 1):
            kind = KIND_NONE
        code = entry.code if entry.code <= CODE_VF_ENABLE else CODE_NONE
        index = entry.index & 0x7 if kind == KIND_SLOT else entry.index
        return TemplateEntry(entry.value, entry.writable, entry.rw1c, kind, index, code)

    def _commit_entry(self, pf, number, bits):
        self.templates[pf][number] = bits
        image, dword = number >> 7, number & 0x7F
        entry = TemplateEntry.unpack(bits)
        if entry.kind == KIND_SLOT:
            self.slot_table[pf][image][entry.index & 0x7] = dword
        elif entry.kind == KIND_REGISTER and image == 0 and entry.index < PF_REGISTERS:
            self.register_table[pf][entry.index] = dword

    def _clear_templates(self):
        for pf in range(PF_COUNT):
            self.templates[pf] = [0] * TEMPLATE_ENTRIES
            self.slot_table[pf] = [[None] * SLOTS_PER_FUNCTION for _ in range(2)]
            self.register_table[pf] = [None] * PF_REGISTERS

    # Routing-ID decode

    def vf_enabled(self, pf):
        return bool(self.pf_registers[pf][REGISTER_SRIOV_CONTROL] & 1)

    def num_vfs(self, pf):
        return min(self.pf_registers[pf][REGISTER_NUM_VFS] & 0xFFFF, VFS_PER_PF)

    def first_vf_rid(self, pf):
        offset = self.pf_registers[pf][REGISTER_FIRST_VF_OFFSET] & 0xFFFF
        return ((self.bus << 8) + pf + offset) & 0xFFFF

    def vf_rid(self, pf, vf):
        return (self.first_vf_rid(pf) + vf - 1) & 0xFFFF

    def decode(self, rid):
        """Return the function number that a routing ID reaches, or None for UR."""
        for pf in range(PF_COUNT):
            if not self.vf_enabled(pf):
                continue
            distance = (rid - self.first_vf_rid(pf)) & 0xFFFF
            if distance < self.num_vfs(pf):
                return function_number(pf, distance + 1)
        if (rid & 0xFF) < PF_COUNT:
            return function_number(rid & 0xFF, 0)
        return None

    def function_exists(self, func):
        pf, vf = split_function(func)
        if vf == 0:
            return True
        return self.vf_enabled(pf) and vf <= self.num_vfs(pf)

    # State words with SEC-DED as seen at the ports

    def _slot_index(self, func, slot):
        return func * SLOTS_PER_FUNCTION + slot

    def _read_slot(self, func, slot):
        word = self.slots[self._slot_index(func, slot)]
        if word is None:
            raise ModelError(f"slot {slot} of function {func:#05x} read before initialisation")
        data, flips = word
        weight = bin(flips).count("1")
        if weight == 0:
            return data, False
        if weight == 1:
            self.corrected_count = min(self.corrected_count + 1, COUNTER_MAX)
            return data, False
        # An uncorrectable word gives its data bits as they sit in the bank
        if weight == 2:
            self.uncorrectable_count = min(self.uncorrectable_count + 1, COUNTER_MAX)
            return data ^ (flips & MASK32), True
        raise ModelError("three or more flipped bits depend on the codeword layout")

    def _write_slot(self, func, slot, data):
        flips = 0
        if self.inject_high & INJECT_ARM:
            flips = ((self.inject_high & 0x7F) << 32) | self.inject_low
            self.inject_high &= ~INJECT_ARM
        self.slots[self._slot_index(func, slot)] = (data & MASK32, flips)

    def _sweep_slot(self, func, slot, data):
        self.slots[self._slot_index(func, slot)] = (data & MASK32, 0)

    # Sweeps

    def _sweep_value(self, pf, image, slot):
        dword = self.slot_table[pf][image][slot]
        if dword is None:
            return 0
        return self.raw_entry(pf, image, dword).value

    def _sweep_function(self, func):
        pf, vf = split_function(func)
        image = 0 if vf == 0 else 1
        for slot in range(SLOTS_PER_FUNCTION):
            self._sweep_slot(func, slot, self._sweep_value(pf, image, slot))

    def _sweep_vfs(self, pf):
        values = [self._sweep_value(pf, 1, slot) for slot in range(SLOTS_PER_FUNCTION)]
        for vf in range(1, VFS_PER_PF + 1):
            func = function_number(pf, vf)
            for slot in range(SLOTS_PER_FUNCTION):
                self._sweep_slot(func, slot, values[slot])

    def _load_pf_registers(self, pf):
        for register in range(PF_REGISTERS):
            dword = self.register_table[pf][register]
            value = 0 if dword is None else self.raw_entry(pf, 0, dword).value
            self.pf_registers[pf][register] = value
        self.pf_registers[pf][REGISTER_SRIOV_CONTROL] &= ~1

    def _reset_pf(self, pf):
        was_enabled = self.vf_enabled(pf)
        self._sweep_function(function_number(pf, 0))
        self._load_pf_registers(pf)
        self._sweep_vfs(pf)
        if was_enabled:
            control = self.pf_registers[pf][REGISTER_SRIOV_CONTROL]
            self.events.append((function_number(pf, 0), CODE_VF_ENABLE, control))

    def _initialise(self):
        for pf in range(PF_COUNT):
            self._sweep_function(function_number(pf, 0))
            self._load_pf_registers(pf)
            self._sweep_vfs(pf)
        self.initialised = True

    # Configuration requests

    def config(self, rid, reg, be, data, tag, write):
        """Serve one configuration request and return (status, data) of its completion."""
        if self.in_core_reset:
            raise ModelError("req_ready is low while rst_n is low")
        status, read_data = self._serve_config(rid & 0xFFFF, reg & 0x3FF, be & 0xF, data & MASK32, bool(write))
        if status != STATUS_SC or write:
            read_data = 0
        self.completions.append((tag & 0xFF, status, read_data))
        return status, read_data

    def _serve_config(self, rid, reg, be, data, write):
        if not self.initialised:
            return STATUS_CRS, 0

        func = self.decode(rid)
        if func is None:
            return STATUS_UR, 0
        pf, vf = split_function(func)
        if write and vf == 0:
            self.bus = rid >> 8

        if reg >= TEMPLATE_DWORDS:
            return STATUS_SC, 0
        entry = self.entry(pf, 0 if vf == 0 else 1, reg)

        if not write:
            return self._read_dword(func, entry)
        return self._write_dword(func, entry, be, data)

    def _read_dword(self, func, entry):
        pf, _ = split_function(func)
        if entry.kind == KIND_SLOT:
            value, uncorrectable = self._read_slot(func, entry.index)
            if uncorrectable:
                return STATUS_CA, 0
            return STATUS_SC, value
        if entry.kind == KIND_REGISTER:
            if entry.index >= PF_REGISTERS:
                return STATUS_SC, 0
            return STATUS_SC, self.pf_registers[pf][entry.index]
        return STATUS_SC, entry.value

    def _write_dword(self, func, entry, be, data):
        pf, vf = split_function(func)
        was_enabled = self.vf_enabled(pf)

        if entry.kind == KIND_SLOT:
            old, uncorrectable = self._read_slot(func, entry.index)
            new = merge(old, data, be, entry.writable, entry.rw1c)

            # Whether an FLR happens depends on the write alone, so an FLR write still
            # resets the function, and its event carries the merge of the uncorrected word
            if uncorrectable:
                if entry.code == CODE_FLR:
                    self._side_effect(func, entry.code, be, data, new, was_enabled)
                return STATUS_CA, 0

            self._write_slot(func, entry.index, new)
        elif entry.kind == KIND_REGISTER and entry.index < PF_REGISTERS:
            old = self.pf_registers[pf][entry.index]
            new = merge(old, data, be, entry.writable, entry.rw1c)
            self.pf_registers[pf][entry.index] = new
        elif entry.kind == KIND_REGISTER:
            new = 0
        else:
            new = entry.value

        self._side_effect(func, entry.code, be, data, new, was_enabled)
        return STATUS_SC, 0

    def _side_effect(self, func, code, be, data, new, was_enabled):
        pf, vf = split_function(func)

        if code == CODE_FLR:
            if (be >> 1) & 1 and (data >> 15) & 1:
                self.events.append((func, CODE_FLR, new))
                if vf == 0:
                    self._reset_pf(pf)
                else:
                    self._sweep_function(func)
            return

        if code in (CODE_BME, CODE_MSIX, CODE_VF_ENABLE) and be:
            self.events.append((func, code, new))

        # Only a PF's own write can move its VF Enable from 1 to 0
        if code == CODE_VF_ENABLE and be and vf == 0 and was_enabled and not self.vf_enabled(pf):
            self._sweep_vfs(pf)

    # Status-sets

    def status_set(self, func, dword, mask):
        """Apply one status-set and return False when it is dropped."""
        if self.in_core_reset:
            raise ModelError("sts_ready is low while rst_n is low")
        func &= 0xFFF
        dword &= 0x7F
        mask &= MASK32
        if not self.initialised or not self.function_exists(func):
            return False
        pf, vf = split_function(func)
        entry = self.entry(pf, 0 if vf == 0 else 1, dword)

        if entry.kind == KIND_SLOT:
            old, uncorrectable = self._read_slot(func, entry.index)
            if uncorrectable:
                return False
            self._write_slot(func, entry.index, old | (mask & entry.rw1c))
            return True
        if entry.kind == KIND_REGISTER and entry.index < PF_REGISTERS:
            self.pf_registers[pf][entry.index] |= mask & entry.rw1c
            return True
        return False

    # APB

    def apb_write(self, address, data):
        self.apb_error = self.in_core_reset
        if self.in_core_reset:
            return
        address &= 0xFFFC
        data &= MASK32

        if address == APB_CONTROL:
            if data & CONTROL_CLEAR:
                self._clear_templates()
            elif data & CONTROL_INIT:
                self._initialise()
        elif address == APB_BUS:
            self.bus = data & 0xFF
        elif address == APB_INJECT_LOW:
            self.inject_low = data
        elif address == APB_INJECT_HIGH:
            self.inject_high = data & (INJECT_ARM | 0x7F)
        elif address == APB_ECC_COUNT:
            self.corrected_count = 0
            self.uncorrectable_count = 0
        elif address == APB_DEBUG_SELECT:
            self.debug_select = data & 0x7FFF
        elif APB_PF_REG_BASE <= address <= APB_PF_REG_LAST:
            pf, register = (address >> 7) & 0x3, (address >> 2) & 0x1F
            if register < PF_REGISTERS:
                self.pf_registers[pf][register] = data
        elif APB_TEMPLATE_BASE <= address <= APB_TEMPLATE_LAST:
            pf, number, word = (address >> 12) & 0x3, (address >> 4) & 0xFF, (address >> 2) & 0x3
            if word < 3:
                self.staging[word] = data
            else:
                bits = self.staging[0] | self.staging[1] << 32 | self.staging[2] << 64 | data << 96
                self._commit_entry(pf, number, bits)

    def apb_read(self, address):
        self.apb_error = self.in_core_reset
        if self.in_core_reset:
            return 0
        address &= 0xFFFC

        if address == APB_ID:
            return ID_VALUE
        if address == APB_STATUS:
            return STATUS_READY if self.initialised else 0
        if address == APB_BUS:
            return self.bus
        if address == APB_INJECT_LOW:
            return self.inject_low
        if address == APB_INJECT_HIGH:
            return self.inject_high
        if address == APB_ECC_COUNT:
            return (self.uncorrectable_count << 16) | self.corrected_count
        if address == APB_DEBUG_SELECT:
            return self.debug_select
        if address == APB_DEBUG_DATA:
            return self._debug_read()
        if address == APB_DEBUG_CHECK:
            return self.debug_check
        if APB_PF_REG_BASE <= address <= APB_PF_REG_LAST:
            pf, register = (address >> 7) & 0x3, (address >> 2) & 0x1F
            return self.pf_registers[pf][register] if register < PF_REGISTERS else 0
        if APB_TEMPLATE_BASE <= address <= APB_TEMPLATE_LAST:
            pf, number, word = (address >> 12) & 0x3, (address >> 4) & 0xFF, (address >> 2) & 0x3
            return (self.templates[pf][number] >> (32 * word)) & MASK32
        return 0

    def _debug_read(self):
        """Read the selected slot without counting; DEBUG_CHECK keeps only the flag bit here.

        The check bits depend on the codeword layout, so we leave DEBUG_CHECK[6:0] at zero
        and compare only bit 8 against the bench.
        """
        func, slot = self.debug_select & 0xFFF, (self.debug_select >> 12) & 0x7
        word = self.slots[self._slot_index(func, slot)]
        if word is None:
            raise ModelError("debug read of a slot before initialisation")
        data, flips = word
        weight = bin(flips).count("1")
        if weight > 2:
            raise ModelError("three or more flipped bits depend on the codeword layout")
        self.debug_check = DEBUG_UNCORRECTABLE if weight == 2 else 0
        return data
