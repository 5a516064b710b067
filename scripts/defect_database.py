#!/usr/bin/env python3
# Writes a scratch copy of a placed database with one design defect, for the check self-test

import os
import sys

import odb

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLOW_BANK_FLOP = "g_channel\\[1\\].g_bank\\[1\\].bank.input_valid_reg"
SLOW_CHAIN_BUFFER = "BUFx2_ASAP7_75t_R"
SLOW_CHAIN_LENGTH = 64
MOVED_PIN = "cpl_valid"
UNPLACED_PINS = ("scan_", "test_mode")


def fail(message):
    print(f"defect_database: FAIL, {message}")
    sys.exit(1)


def slvt(db, block):
    swapped = 0
    standard = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY) or not name.endswith(("_R", "_L")):
            continue
        standard += 1
        if standard % 3:
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is None or not inst.swapMaster(twin):
            fail(f"cannot swap {inst.getName()} ({name}) to its SLVT twin")
        swapped += 1
    print(f"defect_database: {swapped} of {standard} standard cells swapped to SLVT")


def pin(db, block):
    bterm = block.findBTerm(MOVED_PIN)
    if bterm is None:
        fail(f"no pin {MOVED_PIN}")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in list(bpin.getBoxes()):
            layer = box.getTechLayer()
            depth = box.xMax() - box.xMin()
            low, high = box.yMin(), box.yMax()
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, layer, die.xMin(), low, die.xMin() + depth, high)
    print(f"defect_database: pin {MOVED_PIN} moved from the east edge to the west edge")


def unplaced_pins(db, block):
    removed = 0
    for bterm in block.getBTerms():
        if bterm.getName().startswith(UNPLACED_PINS):
            for bpin in list(bterm.getBPins()):
                odb.dbBPin.destroy(bpin)
                removed += 1
    if removed == 0:
        fail(f"no pin starts with {' or '.join(UNPLACED_PINS)}")
    print(f"defect_database: shapes of {removed} test pins removed")


# A chain of buffers goes in front of the D pin of bank 5's access enable flop,
# all at the flop's own place, so that only wire-free cell delay is added.
# Sixty-four BUFx2 cells add more than 1.5 ns at SS, well over the bank's slack.
def bank_path(db, block):
    flop = block.findInst(SLOW_BANK_FLOP)
    if flop is None:
        fail(f"no instance {SLOW_BANK_FLOP}")
    master = db.findMaster(SLOW_CHAIN_BUFFER)
    data = flop.findITerm("D")
    source = data.getNet()
    if master is None or source is None:
        fail(f"no {SLOW_CHAIN_BUFFER} master or no net on {SLOW_BANK_FLOP}/D")
    x, y = flop.getLocation()
    data.disconnect()
    net = source
    for index in range(SLOW_CHAIN_LENGTH):
        buffer = odb.dbInst_create(block, master, f"selftest_slow_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"selftest_slow_{index}")
        buffer.findITerm("Y").connect(net)
    data.connect(net)
    print(f"defect_database: {SLOW_CHAIN_LENGTH} {SLOW_CHAIN_BUFFER} in front of {SLOW_BANK_FLOP}/D")


DEFECTS = {"slvt": slvt, "pin": pin, "unplaced-pins": unplaced_pins, "bank-path": bank_path}

if len(sys.argv) != 4 or sys.argv[1] not in DEFECTS:
    fail(f"usage: defect_database.py {'|'.join(DEFECTS)} SOURCE.odb TARGET.odb")
kind, source, target = sys.argv[1:]
db = odb.dbDatabase.create()
if not os.path.isfile(source):
    fail(f"no file at {source}")
odb.read_db(db, source)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{source} holds no design")
DEFECTS[kind](db, db.getChip().getBlock())
odb.write_db(db, target)
