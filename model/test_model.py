#!/usr/bin/env python3
"""Self-test of the reference model and its case generator."""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cse_model as cse
from cse_model import TemplateEntry as Entry

COMMAND = 0x01
DEVICE_CONTROL = 0x12
MSIX_CONTROL = 0x1C
AER_STATUS = 0x41
SRIOV_CONTROL = 0x52
NUM_VFS = 0x54
FIRST_VF_OFFSET = 0x55
SCRATCH = 0x62
IDENTITY = 0x00


# Small template set loaded over APB

def pf_entries(pf):
    return {
        IDENTITY: Entry(0x5000_0000 | pf),
        COMMAND: Entry(0x0010_0000, 0x0000_0546, 0xF900_0000, cse.KIND_SLOT, 0, cse.CODE_BME),
        DEVICE_CONTROL: Entry(0x0000_2810, 0x0000_7FFF, 0x000F_0000, cse.KIND_SLOT, 1, cse.CODE_FLR),
        MSIX_CONTROL: Entry(0x003F_0011, 0xC000_0000, 0, cse.KIND_SLOT, 3, cse.CODE_MSIX),
        AER_STATUS: Entry(0, 0, 0x007F_F030, cse.KIND_SLOT, 4),
        SRIOV_CONTROL: Entry(0, 0x0001_0019, 0x0001_0000, cse.KIND_REGISTER, 0, cse.CODE_VF_ENABLE),
        NUM_VFS: Entry(0, 0x0000_FFFF, 0, cse.KIND_REGISTER, 1),
        FIRST_VF_OFFSET: Entry(0x0001_0000 | (4 + 1023 * pf), 0, 0, cse.KIND_REGISTER, 2),
        SCRATCH: Entry(0x7100_0000 | pf, 0xFFFF_FFFF, 0, cse.KIND_REGISTER, 12),
    }


def vf_entries(pf):
    return {
        IDENTITY: Entry(0xFFFF_FFFF),
        COMMAND: Entry(0x0010_0000, 0x0000_0004, 0xF900_0000, cse.KIND_SLOT, 0, cse.CODE_BME),
        DEVICE_CONTROL: Entry(0x0000_0810, 0x0000_081F, 0x000F_0000, cse.KIND_SLOT, 1, cse.CODE_FLR),
        MSIX_CONTROL: Entry(0x0007_0011, 0xC000_0000, 0, cse.KIND_SLOT, 3, cse.CODE_MSIX),
        AER_STATUS: Entry(0, 0, 0x007F_F030, cse.KIND_SLOT, 4),
        0x0B: Entry(0x0200_0000 | pf, 0xFFFF_FFFF, 0, cse.KIND_REGISTER, 12),
        SCRATCH: Entry(0xA500_0000 | pf, 0xFFFF_FFFF, 0, cse.KIND_SLOT, 7),
    }


def load(model, pf, image, dword, entry):
    for word, data in enumerate(entry.words()):
        model.apb_write(cse.template_address(pf, image, dword, word), data)


def ready_model():
    model = cse.CseModel()
    model.apb_write(cse.APB_CONTROL, cse.CONTROL_CLEAR)
    for pf in range(cse.PF_COUNT):
        for dword, entry in pf_entries(pf).items():
            load(model, pf, 0, dword, entry)
        for dword, entry in vf_entries(pf).items():
            load(model, pf, 1, dword, entry)
    model.apb_write(cse.APB_CONTROL, cse.CONTROL_INIT)
    return model


def read(model, rid, reg):
    return model.config(rid, reg, 0xF, 0, 0, False)


def write(model, rid, reg, data, be=0xF):
    return model.config(rid, reg, be, data, 0, True)


def enable_vfs(model, pf, count):
    rid = (model.bus << 8) | pf
    write(model, rid, NUM_VFS, count, be=0x3)
    write(model, rid, SRIOV_CONTROL, 0x19, be=0x1)


# Merge

def test_merge_matches_bitwise_reference():
    generator = random.Random(1)
    for _ in range(2000):
        old, data, writable, rw1c = (generator.getrandbits(32) for _ in range(4))
        be = generator.randrange(16)
        new = cse.merge(old, data, be, writable, rw1c)
        for bit in range(32):
            enabled = (be >> (bit // 8)) & 1
            if not enabled:
                expected = (old >> bit) & 1
            elif (rw1c >> bit) & 1:
                expected = (old >> bit) & 1 and not (data >> bit) & 1
            elif (writable >> bit) & 1:
                expected = (data >> bit) & 1
            else:
                expected = (old >> bit) & 1
            assert (new >> bit) & 1 == int(bool(expected)), (hex(old), hex(data), be, bit)


def test_merge_rw1c_takes_precedence_over_writable():
    assert cse.merge(0x0001_0000, 0x0001_0000, 0x4, 0x0001_0000, 0x0001_0000) == 0
    assert cse.merge(0x0000_0000, 0x0001_0000, 0x4, 0x0001_0000, 0x0001_0000) == 0


def test_merge_through_ports():
    model = ready_model()
    write(model, 0x0000, COMMAND, 0xFFFF_FFFF, be=0x3)
    assert read(model, 0x0000, COMMAND) == (cse.STATUS_SC, 0x0010_0546)
    model.status_set(cse.function_number(0, 0), COMMAND, 0xFFFF_FFFF)
    assert read(model, 0x0000, COMMAND)[1] == 0xF910_0546
    write(model, 0x0000, COMMAND, 0x0900_0000, be=0x8)
    assert read(model, 0x0000, COMMAND)[1] == 0xF010_0546
    write(model, 0x0000, SCRATCH, 0x1234_5678, be=0x5)
    assert read(model, 0x0000, SCRATCH)[1] == 0x7134_0078


# Decode

def brute_force_decode(model, rid):
    table = {}
    for pf in reversed(range(cse.PF_COUNT)):
        if not model.pf_registers[pf][0] & 1:
            continue
        count = min(model.pf_registers[pf][1] & 0xFFFF, 1023)
        offset = model.pf_registers[pf][2] & 0xFFFF
        for vf in range(1, count + 1):
            table[((model.bus << 8) + pf + offset + vf - 1) % 65536] = cse.function_number(pf, vf)
    if rid in table:
        return table[rid]
    if rid & 0xFF <= 3:
        return cse.function_number(rid & 0xFF, 0)
    return None


def test_decode_formula_against_enumeration():
    generator = random.Random(2)
    model = ready_model()
    for _ in range(40):
        model.bus = generator.randrange(256)
        for pf in range(cse.PF_COUNT):
            model.pf_registers[pf][0] = generator.randrange(2)
            model.pf_registers[pf][1] = generator.choice([0, 1, 7, 255, 1023, 1024, 0xFFFF])
            model.pf_registers[pf][2] = generator.randrange(65536)
        rids = [generator.randrange(65536) for _ in range(200)] + [0, 1, 2, 3, 4, 0xFFFF]
        for rid in rids:
            assert model.decode(rid) == brute_force_decode(model, rid), hex(rid)


def test_decode_range_edges_and_overlap():
    model = ready_model()
    enable_vfs(model, 0, 5)
    assert model.decode(0x0004) == cse.function_number(0, 1)
    assert model.decode(0x0008) == cse.function_number(0, 5)
    assert read(model, 0x0009, IDENTITY)[0] == cse.STATUS_UR
    model.apb_write(cse.pf_register_address(1, 2), 0x0001_0005)
    enable_vfs(model, 1, 5)
    assert model.decode(0x0006) == cse.function_number(0, 3)
    assert model.decode(0x0009) == cse.function_number(1, 4)


def test_decode_wraps_and_clamps():
    model = ready_model()
    write(model, 0xFF00, NUM_VFS, 0x0800, be=0x3)
    write(model, 0xFF00, SRIOV_CONTROL, 0x1, be=0x1)
    assert model.bus == 0xFF
    assert model.num_vfs(0) == 1023
    assert model.decode(0x0000) == cse.function_number(0, 253)
    assert model.decode(0x0003) == cse.function_number(0, 256)
    assert read(model, 0x0003, IDENTITY) == (cse.STATUS_SC, 0xFFFF_FFFF)


def test_bus_capture_rules():
    model = ready_model()
    read(model, 0x4201, IDENTITY)
    assert model.bus == 0
    enable_vfs(model, 0, 4)
    write(model, 0x0004, SCRATCH, 1)
    assert model.bus == 0
    status, _ = write(model, 0x3702, IDENTITY, 0)
    assert status == cse.STATUS_SC and model.bus == 0x37
    assert model.decode(0x3704) == cse.function_number(0, 1)
    assert read(model, 0x0004, IDENTITY)[0] == cse.STATUS_UR


# Reads, writes and status-sets

def test_reads_by_kind():
    model = ready_model()
    assert read(model, 0x0001, IDENTITY) == (cse.STATUS_SC, 0x5000_0001)
    assert read(model, 0x0001, SCRATCH) == (cse.STATUS_SC, 0x7100_0001)
    assert read(model, 0x0001, COMMAND) == (cse.STATUS_SC, 0x0010_0000)
    assert model.config(0x0001, COMMAND, 0x0, 0, 0, False) == (cse.STATUS_SC, 0x0010_0000)
    assert read(model, 0x0001, 0x80) == (cse.STATUS_SC, 0)
    assert read(model, 0x0001, 0x3FF) == (cse.STATUS_SC, 0)


def test_writes_without_state_are_dropped():
    model = ready_model()
    enable_vfs(model, 2, 3)
    vf = model.vf_rid(2, 1)
    for rid, reg in [(0x0002, IDENTITY), (0x0002, 0x200), (vf, 0x0B), (vf, 0x300)]:
        before = read(model, rid, reg)
        assert write(model, rid, reg, 0x5A5A_5A5A) == (cse.STATUS_SC, 0)
        assert read(model, rid, reg) == before
    assert read(model, 0x0002, SCRATCH)[1] == 0x7100_0002


def test_status_set_rules():
    model = ready_model()
    pf0 = cse.function_number(0, 0)
    assert model.status_set(pf0, AER_STATUS, 0xFFFF_FFFF)
    assert read(model, 0x0000, AER_STATUS)[1] == 0x007F_F030
    assert not model.status_set(pf0, IDENTITY, 0xFFFF_FFFF)
    assert not model.status_set(cse.function_number(0, 1), AER_STATUS, 1 << 4)
    assert model.status_set(pf0, SRIOV_CONTROL, 0xFFFF_FFFF)
    assert model.pf_registers[0][0] == 0x0001_0000
    enable_vfs(model, 1, 2)
    assert not model.status_set(cse.function_number(1, 1), 0x0B, 0xFFFF_FFFF)
    assert not model.status_set(cse.function_number(1, 3), AER_STATUS, 1 << 4)


def test_initialisation_gate():
    model = cse.CseModel()
    assert read(model, 0x0000, IDENTITY) == (cse.STATUS_CRS, 0)
    assert write(model, 0x5500, IDENTITY, 0) == (cse.STATUS_CRS, 0)
    assert model.bus == 0
    assert not model.status_set(0, AER_STATUS, 0xFFFF_FFFF)
    assert model.apb_read(cse.APB_STATUS) == 0
    model = ready_model()
    assert model.apb_read(cse.APB_STATUS) == cse.STATUS_READY
    assert read(model, 0x0000, IDENTITY) == (cse.STATUS_SC, 0x5000_0000)


# Events

def test_event_conditions():
    model = ready_model()
    write(model, 0x0000, COMMAND, 0x4, be=0x0)
    write(model, 0x0000, MSIX_CONTROL, 0x8000_0000, be=0x0)
    assert model.events == []
    write(model, 0x0000, COMMAND, 0x4, be=0x1)
    write(model, 0x0001, MSIX_CONTROL, 0x8000_0000, be=0x8)
    write(model, 0x0002, SRIOV_CONTROL, 0x18, be=0x1)
    assert model.events == [
        (0x000, cse.CODE_BME, 0x0010_0004),
        (0x400, cse.CODE_MSIX, 0x803F_0011),
        (0x800, cse.CODE_VF_ENABLE, 0x0000_0018),
    ]


def test_flr_needs_be1_and_bit15():
    model = ready_model()
    write(model, 0x0000, DEVICE_CONTROL, 0x8000, be=0x1)
    write(model, 0x0000, DEVICE_CONTROL, 0x7000, be=0x2)
    assert model.events == []
    write(model, 0x0000, DEVICE_CONTROL, 0xF000, be=0x2)
    assert model.events == [(0x000, cse.CODE_FLR, 0x0000_7000)]
    assert read(model, 0x0000, DEVICE_CONTROL)[1] == 0x0000_2810


def test_no_event_for_abort_or_missing_function():
    model = ready_model()
    enable_vfs(model, 0, 2)
    model.events.clear()
    assert write(model, model.vf_rid(0, 2) + 1, COMMAND, 0x4, be=0x1)[0] == cse.STATUS_UR
    model.apb_write(cse.APB_INJECT_LOW, 0x3)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM)
    write(model, model.vf_rid(0, 1), COMMAND, 0x4, be=0x1)
    model.events.clear()
    assert write(model, model.vf_rid(0, 1), COMMAND, 0x0, be=0x1)[0] == cse.STATUS_CA
    assert model.events == []


# Function level reset and VF Enable

def test_vf_flr_resets_only_that_vf():
    model = ready_model()
    enable_vfs(model, 0, 3)
    for vf in range(1, 4):
        write(model, model.vf_rid(0, vf), SCRATCH, vf)
    write(model, model.vf_rid(0, 2), COMMAND, 0x4, be=0x1)
    write(model, 0x0000, SCRATCH, 0x55)
    model.events.clear()
    write(model, model.vf_rid(0, 2), DEVICE_CONTROL, 0x8000, be=0x2)
    assert model.events == [(0x002, cse.CODE_FLR, 0x0000_0010)]
    assert read(model, model.vf_rid(0, 2), SCRATCH)[1] == 0xA500_0000
    assert read(model, model.vf_rid(0, 2), COMMAND)[1] == 0x0010_0000
    assert read(model, model.vf_rid(0, 1), SCRATCH)[1] == 1
    assert read(model, model.vf_rid(0, 3), SCRATCH)[1] == 3
    assert read(model, 0x0000, SCRATCH)[1] == 0x55
    model.apb_write(cse.APB_DEBUG_SELECT, 2 << 12 | 0x002)
    assert model.apb_read(cse.APB_DEBUG_DATA) == 0


def test_pf_flr_with_vfs_enabled():
    model = ready_model()
    enable_vfs(model, 1, 10)
    vf_rid = model.vf_rid(1, 4)
    write(model, vf_rid, SCRATCH, 0x44)
    write(model, 0x0001, SCRATCH, 0x11)
    model.apb_write(cse.pf_register_address(1, 13), 0x1313)
    model.events.clear()
    write(model, 0x0001, DEVICE_CONTROL, 0x8000, be=0x2)
    assert model.events == [(0x400, cse.CODE_FLR, 0x0000_0010), (0x400, cse.CODE_VF_ENABLE, 0)]
    assert not model.vf_enabled(1)
    assert model.pf_registers[1][1] == 0
    assert model.pf_registers[1][13] == 0
    assert read(model, 0x0001, SCRATCH)[1] == 0x7100_0001
    assert read(model, vf_rid, SCRATCH)[0] == cse.STATUS_UR
    assert not model.status_set(cse.function_number(1, 4), AER_STATUS, 1 << 4)
    enable_vfs(model, 1, 10)
    assert read(model, vf_rid, SCRATCH)[1] == 0xA500_0001
    assert read(model, vf_rid, AER_STATUS)[1] == 0

    model.events.clear()
    write(model, 0x0003, DEVICE_CONTROL, 0x8000, be=0x2)
    assert model.events == [(0xC00, cse.CODE_FLR, 0x0000_0010)]


def test_vf_enable_loads_clear_from_a_set_template():
    model = ready_model()
    entry = Entry(0x0000_0011, 0x0001_0019, 0x0001_0000, cse.KIND_REGISTER, 0, cse.CODE_VF_ENABLE)
    load(model, 3, 0, SRIOV_CONTROL, entry)
    load(model, 3, 0, NUM_VFS, Entry(0x0000_0008, 0xFFFF, 0, cse.KIND_REGISTER, 1))
    model.apb_write(cse.APB_CONTROL, cse.CONTROL_INIT)
    assert read(model, 0x0003, SRIOV_CONTROL)[1] == 0x0000_0010
    assert read(model, 0x0003, NUM_VFS)[1] == 8
    enable_vfs(model, 3, 8)
    assert model.decode(0x0C04) == cse.function_number(3, 1)
    model.events.clear()
    write(model, 0x0003, DEVICE_CONTROL, 0x8000, be=0x2)
    assert model.events[-1] == (0xC00, cse.CODE_VF_ENABLE, 0x0000_0010)
    assert read(model, 0x0C04, IDENTITY)[0] == cse.STATUS_UR


def test_vf_enable_clear_sweeps_vfs_only():
    model = ready_model()
    enable_vfs(model, 2, 4)
    write(model, model.vf_rid(2, 4), SCRATCH, 0x44)
    write(model, 0x0002, SCRATCH, 0x22)
    write(model, 0x0002, SRIOV_CONTROL, 0x19, be=0x1)
    assert read(model, model.vf_rid(2, 4), SCRATCH)[1] == 0x44
    write(model, 0x0002, SRIOV_CONTROL, 0x18, be=0x1)
    assert read(model, 0x0002, SCRATCH)[1] == 0x22
    enable_vfs(model, 2, 4)
    assert read(model, model.vf_rid(2, 4), SCRATCH)[1] == 0xA500_0002


# ECC

def test_ecc_single_and_double_errors():
    model = ready_model()
    model.apb_write(cse.APB_INJECT_LOW, 1 << 7)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM)
    write(model, 0x0000, COMMAND, 0x2, be=0x1)
    assert model.apb_read(cse.APB_INJECT_HIGH) == 0
    assert read(model, 0x0000, COMMAND) == (cse.STATUS_SC, 0x0010_0002)
    assert read(model, 0x0000, COMMAND) == (cse.STATUS_SC, 0x0010_0002)
    assert model.apb_read(cse.APB_ECC_COUNT) == 2

    model.apb_write(cse.APB_ECC_COUNT, 0)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM | 0x41)
    model.apb_write(cse.APB_INJECT_LOW, 0)
    write(model, 0x0000, SCRATCH, 0x1)
    assert model.apb_read(cse.APB_INJECT_HIGH) == cse.INJECT_ARM | 0x41
    model.status_set(cse.function_number(0, 0), AER_STATUS, 1 << 4)
    assert read(model, 0x0000, AER_STATUS) == (cse.STATUS_CA, 0)
    assert write(model, 0x0000, AER_STATUS, 0xFFFF_FFFF) == (cse.STATUS_CA, 0)
    assert not model.status_set(cse.function_number(0, 0), AER_STATUS, 1 << 4)
    assert model.apb_read(cse.APB_ECC_COUNT) == 3 << 16
    model.apb_write(cse.APB_DEBUG_SELECT, 4 << 12)
    model.apb_read(cse.APB_DEBUG_DATA)
    assert model.apb_read(cse.APB_DEBUG_CHECK) & cse.DEBUG_UNCORRECTABLE

    write(model, 0x0000, DEVICE_CONTROL, 0x8000, be=0x2)
    assert read(model, 0x0000, AER_STATUS) == (cse.STATUS_SC, 0)


def test_flr_of_uncorrectable_device_control():
    model = ready_model()
    enable_vfs(model, 0, 3)
    vf_rid = model.vf_rid(0, 2)
    write(model, vf_rid, SCRATCH, 0x22)
    model.apb_write(cse.APB_INJECT_LOW, 0x0001_0001)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM)
    write(model, vf_rid, DEVICE_CONTROL, 0x3, be=0x1)
    model.apb_write(cse.APB_ECC_COUNT, 0)
    model.events.clear()

    assert write(model, vf_rid, DEVICE_CONTROL, 0x8000, be=0x1) == (cse.STATUS_CA, 0)
    assert read(model, vf_rid, DEVICE_CONTROL) == (cse.STATUS_CA, 0)
    assert model.events == []

    # Stored 0x0000_0803 with data bits 0 and 16 flipped
    assert write(model, vf_rid, DEVICE_CONTROL, 0x8000, be=0x2) == (cse.STATUS_CA, 0)
    assert model.events == [(0x002, cse.CODE_FLR, 0x0001_0002)]
    assert read(model, vf_rid, DEVICE_CONTROL) == (cse.STATUS_SC, 0x0000_0810)
    assert read(model, vf_rid, SCRATCH) == (cse.STATUS_SC, 0xA500_0000)
    assert read(model, model.vf_rid(0, 1), DEVICE_CONTROL) == (cse.STATUS_SC, 0x0000_0810)
    assert model.apb_read(cse.APB_ECC_COUNT) == 3 << 16
    model.apb_write(cse.APB_DEBUG_SELECT, 1 << 12 | 0x002)
    assert model.apb_read(cse.APB_DEBUG_DATA) == 0x0000_0810
    assert not model.apb_read(cse.APB_DEBUG_CHECK) & cse.DEBUG_UNCORRECTABLE

    enable_vfs(model, 1, 10)
    vf_rid = model.vf_rid(1, 4)
    write(model, vf_rid, SCRATCH, 0x44)
    write(model, 0x0001, SCRATCH, 0x11)
    model.apb_write(cse.APB_INJECT_LOW, 1 << 4)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM | 0x1)
    write(model, 0x0001, DEVICE_CONTROL, 0x55, be=0x1)
    model.apb_write(cse.APB_ECC_COUNT, 0)
    model.events.clear()

    # Stored 0x0000_2855 with data bit 4 and check bit 0 flipped
    assert write(model, 0x0001, DEVICE_CONTROL, 0x8000, be=0x2) == (cse.STATUS_CA, 0)
    assert model.events == [(0x400, cse.CODE_FLR, 0x0000_0045), (0x400, cse.CODE_VF_ENABLE, 0)]
    assert not model.vf_enabled(1)
    assert read(model, 0x0001, DEVICE_CONTROL) == (cse.STATUS_SC, 0x0000_2810)
    assert read(model, 0x0001, SCRATCH) == (cse.STATUS_SC, 0x7100_0001)
    assert read(model, vf_rid, SCRATCH)[0] == cse.STATUS_UR
    enable_vfs(model, 1, 10)
    assert read(model, vf_rid, SCRATCH) == (cse.STATUS_SC, 0xA500_0001)
    assert model.apb_read(cse.APB_ECC_COUNT) == 1 << 16


def test_ecc_counters_saturate():
    model = ready_model()
    model.apb_write(cse.APB_INJECT_LOW, 1)
    model.apb_write(cse.APB_INJECT_HIGH, cse.INJECT_ARM)
    write(model, 0x0000, COMMAND, 0x2, be=0x1)
    for _ in range(0x10005):
        read(model, 0x0000, COMMAND)
    assert model.apb_read(cse.APB_ECC_COUNT) == 0xFFFF


# Core reset and APB

def test_core_reset_keeps_state():
    model = ready_model()
    write(model, 0x2200, SCRATCH, 0x77)
    enable_vfs(model, 0, 2)
    write(model, model.vf_rid(0, 1), SCRATCH, 0x99)
    model.set_core_reset(True)
    assert model.apb_read(cse.APB_ID) == 0 and model.apb_error
    model.set_core_reset(False)
    assert model.bus == 0 and not model.initialised
    assert read(model, 0x0000, SCRATCH) == (cse.STATUS_CRS, 0)
    assert model.apb_read(cse.APB_ID) == cse.ID_VALUE and not model.apb_error
    assert model.pf_registers[0][12] == 0x77
    assert model.slots[cse.function_number(0, 1) * 8 + 7] == (0x99, 0)
    model.apb_write(cse.APB_CONTROL, cse.CONTROL_INIT)
    assert read(model, 0x0000, SCRATCH) == (cse.STATUS_SC, 0x7100_0000)


def test_apb_map():
    model = ready_model()
    assert model.apb_read(cse.APB_ID) == 0x4353_0001
    assert model.apb_read(0x0028) == 0
    assert model.apb_read(cse.pf_register_address(3, 20)) == 0
    model.apb_write(cse.pf_register_address(3, 31), 0xFFFF_FFFF)
    assert model.apb_read(cse.pf_register_address(3, 31)) == 0
    model.apb_write(cse.pf_register_address(3, 19), 0x1234)
    assert model.apb_read(cse.pf_register_address(3, 19)) == 0x1234

    address = cse.template_address(2, 1, 0x7F, 0)
    model.apb_write(address, 0xAAAA_AAAA)
    assert model.apb_read(address) == 0
    model.apb_write(cse.template_address(2, 1, 0x7F, 3), 0)
    assert model.apb_read(address) == 0xAAAA_AAAA

    model.apb_write(cse.APB_CONTROL, cse.CONTROL_CLEAR)
    assert model.apb_read(address) == 0
    model.apb_write(cse.APB_CONTROL, cse.CONTROL_INIT)
    assert read(model, 0x0000, COMMAND) == (cse.STATUS_SC, 0)


# Generator

def test_generator_files():
    import gen_cases

    files = gen_cases.build().files()
    stimulus, completions, events = files["model_stim.hex"], files["model_cpl.hex"], files["model_evt.hex"]
    for lines, width in [(stimulus, 28), (completions, 12), (events, 12)]:
        assert lines[0] == gen_cases.HEADER
        for line in lines[1:]:
            if line.startswith("//"):
                continue
            assert len(line.split("//")[0].strip()) == width, line
    records = [line for line in stimulus[1:] if not line.startswith("//")]
    assert 1500 <= len(records) <= 3200
    assert records[-1].startswith("00") and records[-2].startswith("06")
    assert completions[-1] == "f" * 12 and events[-1] == "f" * 12
    configs = sum(1 for line in records if line.startswith("03"))
    assert configs == len(completions) - 2


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
