#!/usr/bin/env python3
# Bench runs of saf_top

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from saf_model import (
    EVENT_ADDRESS, EVENT_COUNT_ADDRESS, FRAME_ERROR, OVERRUN, REFUSED_ADDRESS,
    START_ADDRESS, STATUS_ADDRESS, UNALIGNED, random_event, sweep_event)
from saf_program import DURING_RESET, Program, event_writes, memory_address, read, write, write_case

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, "tests", "cases")


def package_selects():
    with open(os.path.join(ROOT, "rtl", "saf_pkg.sv")) as package:
        found = re.search(r"localparam\s+int\s+SELECTS\s*=\s*(\d+)\s*;", package.read())
    if found is None:
        sys.exit("SELECTS not found in rtl/saf_pkg.sv")
    return int(found.group(1))


SELECTS = package_selects()


def new_event(program):
    return random_event(program.rng, SELECTS)


def status_read(**options):
    return read(STATUS_ADDRESS, **options)


def workload():
    program = Program("workload", 1)

    # Take half of the lanes through every select in events 1 and 2
    events = [new_event(program), sweep_event(program.rng, 0, SELECTS), sweep_event(program.rng, 1, SELECTS)]
    program.stall(8)

    # Fill three events and start from event 0
    accesses = [write(EVENT_COUNT_ADDRESS, 3)] + event_writes(0, events[0])
    accesses += [write(START_ADDRESS, 0)] + event_writes(1, events[1]) + event_writes(2, events[2])
    program.apb(accesses)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Run six transmits back to back with no stall
    triggers = [(18, 5), (41, 14), (64, 9), (87, 15), (110, 12), (133, 7)]
    program.mark(1)
    program.frames(160, triggers, extreme_frames=(60, 61, 100))
    program.mark(0)
    program.stall(4)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def reset_idle():
    program = Program("reset_idle", 2)
    event = new_event(program)

    # Read the reset values on an idle link
    program.stall(200)
    program.apb([status_read(), read(EVENT_COUNT_ADDRESS), read(START_ADDRESS), read(EVENT_ADDRESS)])

    # Trigger before any load, in a stalled cycle
    program.stall(1, trig=1)
    program.stall(20)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Fill event 5, start it and run the first transmit
    program.apb(event_writes(5, event) + [write(START_ADDRESS, 5)])
    program.frames(20, [(19, 2)])
    program.apb([status_read(), read(EVENT_ADDRESS)])
    program.frames(8)
    program.apb([write(STATUS_ADDRESS, OVERRUN), status_read()])

    # Reset again on an idle link; the memory is kept
    program.stall(10)
    program.link_reset(64, traffic=False)
    program.stall(100)
    program.apb([status_read(delay=10), read(EVENT_ADDRESS)])
    program.frames(4)
    program.apb([write(START_ADDRESS, 5)])
    program.frames(20, [(18, 0)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def stalls():
    program = Program("stalls", 3)
    events = {0: new_event(program), 1: new_event(program)}
    program.stall(8)
    program.apb([write(EVENT_COUNT_ADDRESS, 2)] + event_writes(0, events[0]) + event_writes(1, events[1]))

    # Start event 0 while stalled traffic runs, so the load meets stalls
    program.frames(2, stall_chance=0.3)
    group = program.go([write(START_ADDRESS, 0)])
    program.frames(4, stall_chance=0.5)
    program.wait(group)
    program.frames(20, stall_chance=0.2)

    # Trigger inside a long stall
    program.stall(7)
    program.stall(1, trig=1)
    program.stall(5)
    program.frames(24, stall_chance=0.15)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Trigger in a valid cycle amid random stalls, then stalls after each sum
    # while a second swap passes the tile stages
    program.frames(30, [(3, 11), (29, 5)], stall_chance=0.25)
    for _ in range(6):
        for slot in range(16):
            program.cycle(1, int(slot == 0), 0)
            program.stall(1)
    program.frames(6, stall_chance=0.1)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Trigger in slot 15 with one stall before the next slot 0, which it swaps
    program.frames(10)
    for slot in range(16):
        program.cycle(1, int(slot == 0), int(slot == 15))
    program.stall(1)
    program.frames(1)
    program.frames(4, stall_chance=0.1)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Stall for 40 cycles after valid cycle 32 of a swapped frame, a few cycles
    # before its egress flip, so that a load started early would meet a bank in use
    program.frames(20)
    program.apb([status_read()])
    program.frames(1, [(0, 4)])
    program.frames(2)
    program.cycle(1, 1)
    program.stall(40)
    for slot in range(1, 16):
        program.cycle(1, 0)
    program.frames(4)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def apb_access():
    program = Program("registers", 4)
    rng = program.rng
    event = new_event(program)
    program.stall(8)

    # Single words, then single bytes, each read back with its neighbours
    accesses = []
    for row, word in [(53, 12), (53, 13), (200, 0), (255, 29), (17, 7)]:
        accesses.append(write(memory_address(row, word), rng.getrandbits(32)))
    for row, word in [(53, 12), (53, 13), (200, 0), (200, 1), (255, 29), (255, 28), (17, 7), (17, 6)]:
        accesses.append(read(memory_address(row, word)))
    for strobe in (0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x0):
        accesses.append(write(memory_address(53, 12), rng.getrandbits(32), strobe))
        accesses.append(read(memory_address(53, 12)))
    accesses.append(read(memory_address(53, 13), strobe=0x0))
    program.apb(accesses)

    # Errors and register rules
    accesses = [
        read(memory_address(3, 30)), write(memory_address(3, 30), 0x12345678),
        read(memory_address(3, 31)), write(memory_address(3, 31), 0x12345678),
        read(0x8010), write(0x8010, 1), read(0x8014), read(0x9000), write(0xFFFC, 5), read(0xFFFF),
        write(EVENT_COUNT_ADDRESS, 0), write(EVENT_COUNT_ADDRESS, 17), write(EVENT_COUNT_ADDRESS, 31),
        read(EVENT_COUNT_ADDRESS),
        write(EVENT_COUNT_ADDRESS, 4), read(EVENT_COUNT_ADDRESS + 2),
        write(START_ADDRESS, 4), write(START_ADDRESS, 15), read(START_ADDRESS),
        write(EVENT_COUNT_ADDRESS, 0, strobe=0xE), write(START_ADDRESS, 9, strobe=0x2),
        read(EVENT_COUNT_ADDRESS), read(START_ADDRESS), status_read(),
        write(EVENT_ADDRESS, 0xFF), read(EVENT_ADDRESS), read(EVENT_ADDRESS + 1),
        write(STATUS_ADDRESS, 0xFFFFFFFF), status_read(),
        write(EVENT_COUNT_ADDRESS, 1), write(START_ADDRESS, 1), read(START_ADDRESS),
        write(EVENT_COUNT_ADDRESS, 0x21), read(EVENT_COUNT_ADDRESS),
    ]
    program.apb(accesses)

    # Fill event 0 and start it; write its rows while the load runs
    program.apb([write(EVENT_COUNT_ADDRESS, 1)] + event_writes(0, event))
    changed = [(3, 0), (3, 1), (9, 17), (15, 29)]
    accesses = [write(START_ADDRESS, 0)]
    for slot, word in changed:
        accesses.append(write(memory_address(slot, word), rng.getrandbits(32)))
    accesses.append(status_read(loose=True))
    for slot, word in changed:
        accesses.append(read(memory_address(slot, word)))
    program.apb(accesses)

    # The first transmit uses the old rows and the next load the new ones
    program.frames(22, [(19, 7)])
    program.frames(24, [(22, 4)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Read back again with clk slower than pclk, so that the answers cross the
    # other way round, each unlike the answer before it
    program.stall(300)
    program.clock(40.0)
    accesses = []
    for row, word in [(53, 12), (200, 0), (255, 29), (17, 7), (3, 0), (9, 17)]:
        accesses.append(read(memory_address(row, word)))
        accesses.append(read(EVENT_COUNT_ADDRESS))
    accesses.append(write(memory_address(200, 0), rng.getrandbits(32), strobe=0x6))
    accesses += [read(memory_address(200, 0)), status_read(), read(memory_address(255, 29)), read(0x8010)]
    program.apb(accesses)
    program.stall(8)
    program.clock(0.0)
    program.frames(2)
    return program


def resets():
    program = Program("resets", 5)
    event = new_event(program)
    program.stall(8)
    program.apb([write(EVENT_COUNT_ADDRESS, 6)] + event_writes(4, event) + [write(START_ADDRESS, 4)])
    program.frames(20, [(19, 1)])

    # presetn alone in mid traffic, and an access in the first cycle after it
    group = program.go([read(START_ADDRESS, reset="p"), read(EVENT_COUNT_ADDRESS)])
    program.frames(6)
    program.wait(group)

    # presetn while an access waits behind a load
    group = program.go([write(START_ADDRESS, 4), read(memory_address(70, 3), reset="p", reset_at=2),
                        read(memory_address(71, 5)), read(memory_address(72, 29)), read(START_ADDRESS)])
    program.frames(6)
    program.wait(group)
    program.frames(20)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # rst_n alone in mid traffic
    program.frames(5)
    for slot in range(9):
        program.cycle(1, int(slot == 0))
    program.link_reset(70, traffic=True)
    program.stall(4)
    program.frames(3)
    program.apb([status_read(delay=12), read(EVENT_COUNT_ADDRESS), read(START_ADDRESS)])

    # rst_n in mid transfer, then an access in the first cycle after it
    program.apb([write(EVENT_COUNT_ADDRESS, 2, delay=12), read(EVENT_COUNT_ADDRESS, reset="r", reset_at=1),
                 read(EVENT_COUNT_ADDRESS), read(START_ADDRESS, delay=12)])

    # rst_n alone between transfers, access in the first cycle after
    program.apb([read(START_ADDRESS, reset="r"), read(EVENT_COUNT_ADDRESS, delay=12)])

    # Traffic again from a fresh start
    program.stall(6)
    program.apb([write(EVENT_COUNT_ADDRESS, 6, delay=12), write(START_ADDRESS, 4)])
    program.frames(20, [(19, 14)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def swaps():
    program = Program("swaps", 6)

    # Take the other half of the lanes through every select
    events = [sweep_event(program.rng, 2, SELECTS), sweep_event(program.rng, 3, SELECTS)]
    program.stall(8)
    program.apb([write(EVENT_COUNT_ADDRESS, 2)] + event_writes(0, events[0]) + event_writes(1, events[1])
                + [write(START_ADDRESS, 0)])

    # First swap, then a second trigger next cycle and another before the load ends
    program.frames(20, [(18, 3), (18, 4), (19, 6)])
    program.apb([status_read(loose=True)])
    program.frames(4)
    program.apb([status_read(), read(EVENT_ADDRESS), write(STATUS_ADDRESS, OVERRUN), status_read()])

    # Back-to-back swap from event 0 to event 1
    program.frames(20, [(18, 15)])

    program.frames(24)

    # START while a swap is armed: the stall holds the swap, not the sequencer
    for slot in range(3):
        program.cycle(1, int(slot == 0), int(slot == 2))
    program.stall(100)
    program.apb([write(START_ADDRESS, 0), status_read(loose=True), read(START_ADDRESS)])
    for slot in range(3, 16):
        program.cycle(1, 0)
    program.frames(24)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # The pending event runs next, then the sequence goes on from it
    program.frames(22, [(2, 9)])
    program.frames(24, [(2, 0)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])

    # Frame start at the wrong slot, then a missing one
    for slot in range(16):
        program.cycle(1, int(slot in (0, 7)))
    program.frames(2)
    program.apb([status_read(), write(STATUS_ADDRESS, FRAME_ERROR), status_read()])
    for slot in range(16):
        program.cycle(1, 0)
    program.frames(5)
    program.apb([status_read(), write(STATUS_ADDRESS, FRAME_ERROR | OVERRUN), status_read()])

    # rst_n while a swap passes each tile stage, the ingress, middle and both
    # egress steps. The link then waits for the first load to end, and two
    # swaps load the two events into both banks.
    program.apb([write(EVENT_COUNT_ADDRESS, 2), write(START_ADDRESS, 0)])
    for offset in (4, 11, 13, 20):
        program.frames(20, [(19, 2)])
        program.frames(24, [(23, 2)])
        for slot in range(offset + 1):
            program.cycle(1, int(slot == 0))
        program.link_reset(64, traffic=True)
        program.stall(4)
        program.apb([write(EVENT_COUNT_ADDRESS, 2, delay=12), write(START_ADDRESS, 0)])
        program.stall(300)
    program.frames(20, [(19, 2)])
    program.frames(24, [(23, 2)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def reset_lengths():
    program = Program("reset_lengths", 7)
    rng = program.rng
    event = new_event(program)
    program.stall(8)
    program.apb(event_writes(9, event))

    # Each reset alone and both together, starting in each cycle of a transfer
    offsets = {"r": range(0, 800, 20), "p": range(0, 800, 97), "b": range(0, 800, 97)}
    for kind in ("r", "p", "b"):
        for number, offset in enumerate(offsets[kind]):
            cycle, phase = divmod(offset + 3, 100)
            scratch = memory_address(250 + number % 4, rng.randrange(30))
            accesses = [write(EVENT_COUNT_ADDRESS, 5, delay=12), write(scratch, rng.getrandbits(32))]
            if number % 2:
                accesses.append(read(EVENT_COUNT_ADDRESS, reset=kind, reset_at=cycle, reset_phase=phase))
            else:
                accesses.append(write(scratch, rng.getrandbits(32), reset=kind, reset_at=cycle, reset_phase=phase))
            accesses.append(read(EVENT_COUNT_ADDRESS))
            accesses.append(read(scratch, delay=12))
            program.apb(accesses)
            program.stall(3)

    # Each reset alone between transfers
    for kind in ("r", "p", "b"):
        program.apb([write(EVENT_COUNT_ADDRESS, 3, delay=12), read(EVENT_COUNT_ADDRESS, reset=kind),
                     read(START_ADDRESS, delay=12)])

    # rst_n during a load and traffic, then the kept event again
    program.apb([write(EVENT_COUNT_ADDRESS, 10, delay=12), write(START_ADDRESS, 9)])
    program.frames(3)
    program.link_reset(64, traffic=True)
    program.stall(5)
    program.apb([write(EVENT_COUNT_ADDRESS, 10, delay=12), write(START_ADDRESS, 9)])
    program.frames(20, [(18, 8)])
    program.frames(6)
    program.apb([status_read(), read(EVENT_ADDRESS)])
    return program


def refused_read(**options):
    return read(REFUSED_ADDRESS, **options)


def triggers(program, count, valid=0):
    """Triggers in a row, then stalls until the last one is decided."""
    for _ in range(count):
        program.cycle(valid, 0, 1)
    program.stall(4)


def refused():
    program = Program("refused", 8)
    program.stall(8)

    # Count stalled and valid triggers before any load, alone and in a row
    program.label("counting")
    program.apb([refused_read(), status_read()])
    triggers(program, 1)
    triggers(program, 1, valid=1)
    triggers(program, 5)
    triggers(program, 3, valid=1)
    program.apb([refused_read(), status_read(), refused_read()])

    # Take frame alignment from one frame start, without which every trigger
    # is refused, and keep the link short of the next slot 0
    program.cycle(1, 1)

    # Load an event: the accepted trigger adds nothing, the one next cycle and
    # those while the swap waits for a frame each add one
    program.apb([write(START_ADDRESS, 0)])
    program.stall(300)
    program.apb([status_read(), refused_read()])
    triggers(program, 2)
    program.apb([status_read(), refused_read()])
    triggers(program, 3, valid=1)
    program.apb([refused_read()])

    # Take the count from 14 to 254 and on to saturation, then clear it and
    # count again from there
    program.label("saturation")
    triggers(program, 240)
    program.apb([refused_read()])
    triggers(program, 1)
    program.apb([refused_read()])
    triggers(program, 2)
    program.apb([refused_read()])
    triggers(program, 300)
    program.apb([refused_read(), refused_read(), write(REFUSED_ADDRESS, 0x12345678), refused_read()])
    triggers(program, 1)
    program.apb([refused_read()])

    # Clear by any data with pstrb[0] high
    program.label("clearing")
    triggers(program, 6)
    program.apb([refused_read(), write(REFUSED_ADDRESS, 0), refused_read()])
    triggers(program, 2)
    program.apb([refused_read(), write(REFUSED_ADDRESS, 0xFFFFFFFF), refused_read()])
    triggers(program, 9)
    program.apb([write(REFUSED_ADDRESS, 0xFFFFFF00, strobe=0x1), refused_read()])
    triggers(program, 4, valid=1)
    program.apb([refused_read(), status_read()])

    # Writes with pstrb[0] low, and writes elsewhere, change nothing
    program.label("strobes")
    accesses = [write(REFUSED_ADDRESS, 0xFFFFFFFF, strobe=strobe) for strobe in (0xE, 0x0, 0x2, 0x4, 0x8)]
    accesses += [refused_read(), write(STATUS_ADDRESS, 0xFFFFFFFF), write(EVENT_ADDRESS, 0),
                 write(EVENT_COUNT_ADDRESS, 16), write(memory_address(0, 4), 0), refused_read(), status_read()]
    program.apb(accesses)

    # Address bits 1 and 0 are ignored; every address one bit away answers with an error
    program.label("addresses")
    accesses = [refused_read()] + [read(REFUSED_ADDRESS + offset) for offset in (1, 2, 3)]
    neighbours = [REFUSED_ADDRESS ^ (1 << bit) for bit in range(2, 15)]
    for address in [address for address in neighbours if address != EVENT_COUNT_ADDRESS] + [0x801C, 0x8020, 0xFFF0]:
        accesses += [read(address), write(address, 0)]
    accesses += [write(REFUSED_ADDRESS + 3, 0, strobe=0x2), refused_read(), write(REFUSED_ADDRESS + 2, 0, strobe=0x1),
                 refused_read()]
    program.apb(accesses)

    # Meet a clearing write with a refused trigger in each clk cycle of its
    # transfer. The cycle in which a write takes effect is not specified, so
    # each is paired with a STATUS write that clears OVERRUN, with the trigger
    # at the same offset. A trigger refused in the cycle of the write leaves
    # OVERRUN set and REFUSED at one, so the two reads must agree at every
    # offset, given that both register writes take effect alike.
    program.label("meeting")
    for offset in range(1, 65):
        triggers(program, 1)
        status_clear = write(STATUS_ADDRESS, OVERRUN, trigger=offset)
        status_check = status_read(loose=True)
        refused_clear = write(REFUSED_ADDRESS, 0, trigger=offset)
        refused_check = refused_read(loose=True)
        program.apb([status_clear, status_check, refused_clear, refused_check])
        program.agree(status_check, 1, refused_check, 0)

    # rst_n alone amid triggers, some of them while it is asserted
    program.label("clk_reset")
    program.apb([write(REFUSED_ADDRESS, 0)])
    triggers(program, 7)
    program.apb([refused_read()])
    triggers(program, 3)
    program.link_reset(100, traffic=True)
    program.stall(16)
    program.apb([refused_read(), status_read()])
    triggers(program, 5)
    program.apb([refused_read()])

    # rst_n alone between transfers, and a read in the first cycle after it
    program.apb([refused_read(reset="r"), refused_read(delay=12)])
    triggers(program, 4)
    program.apb([refused_read(delay=12), refused_read(reset="r", reset_at=1), refused_read(delay=12)])

    # presetn alone amid triggers, and while a read waits
    program.label("apb_reset")
    triggers(program, 6)
    group = program.go([read(EVENT_COUNT_ADDRESS, reset="p")])
    for _ in range(40):
        program.stall(1, trig=1)
        program.stall(1)
    program.stall(4)
    program.wait(group)
    program.apb([refused_read(), refused_read(reset="p", reset_at=2), refused_read()])

    # presetn alone between transfers, and an access in the first cycle after it
    program.apb([refused_read(reset="p"), write(REFUSED_ADDRESS, 0, reset="p"), refused_read()])
    triggers(program, 3)
    program.apb([refused_read(reset="p"), refused_read()])

    # Both resets together, then a read in the first cycle after
    program.apb([refused_read(reset="b"), refused_read(delay=12), status_read()])
    triggers(program, 2)
    program.apb([refused_read(), status_read()])
    return program


def restart(program, event):
    """rst_n alone on an idle link, then a load of the event, waited for."""
    program.link_reset(64, traffic=False)
    program.stall(100)
    program.apb([write(EVENT_COUNT_ADDRESS, 2, delay=12), write(START_ADDRESS, event)])
    program.stall(300)
    program.apb([status_read()])


def unaligned():
    program = Program("unaligned", 9)
    events = [new_event(program), new_event(program)]
    program.stall(8)

    # Refuse triggers before alignment with READY clear, stalled and valid
    program.label("not_ready")
    program.apb([status_read(), refused_read()])
    triggers(program, 1)
    program.apb([status_read(), refused_read(), read(EVENT_ADDRESS)])
    program.apb([write(STATUS_ADDRESS, OVERRUN), status_read()])
    triggers(program, 1, valid=1)
    program.apb([status_read(), refused_read()])

    # Clear by a write of 1 with pstrb[0] high, alone or beside other bits
    program.label("clearing")
    program.apb([write(STATUS_ADDRESS, UNALIGNED, strobe=0x1), status_read()])
    triggers(program, 1)
    program.apb([write(STATUS_ADDRESS, 0xFFFFFFFF & ~UNALIGNED), status_read(),
                 write(REFUSED_ADDRESS, 0), status_read(), refused_read(),
                 write(STATUS_ADDRESS, 0xFFFFFFFF), status_read()])

    # Writes with pstrb[0] low, and writes elsewhere, leave it set
    program.label("strobes")
    triggers(program, 1)
    accesses = [write(STATUS_ADDRESS, 0xFFFFFFFF, strobe=strobe) for strobe in (0xE, 0x0, 0x2, 0x4, 0x8)]
    accesses += [status_read(), write(STATUS_ADDRESS + 1, UNALIGNED << 8, strobe=0x2), write(EVENT_ADDRESS, 0xFF),
                 write(EVENT_COUNT_ADDRESS, 16), write(memory_address(0, 7), UNALIGNED), status_read()]
    program.apb(accesses)

    # Meet a write of 1 with a trigger refused before alignment, in each clk
    # cycle of the write. The write clears OVERRUN too, which a refused
    # trigger sets in the same cycle, so the two bits must agree at every offset.
    program.label("meeting")
    for offset in range(1, 65):
        triggers(program, 1)
        clearing = write(STATUS_ADDRESS, OVERRUN | UNALIGNED, trigger=offset)
        check = status_read(loose=True)
        program.apb([clearing, check])
        program.agree(check, 1, check, 7)

    # rst_n alone with the bit set, from the APB side and on a busy link,
    # each followed by a read in the first cycle after it ends
    program.label("clk_reset")
    triggers(program, 1)
    program.apb([status_read(), status_read(reset="r"), status_read(delay=12)])
    triggers(program, 1)
    program.apb([status_read(delay=12), status_read(reset="r", reset_at=1), status_read(delay=12)])
    triggers(program, 1)
    program.link_reset(100, traffic=True)
    program.stall(16)
    program.apb([status_read(delay=12), refused_read()])

    # presetn alone with the bit set, an access in the first cycle after it,
    # and triggers while a read waits behind it
    program.label("apb_reset")
    triggers(program, 1)
    program.apb([status_read(reset="p"), status_read()])
    program.apb([write(STATUS_ADDRESS, UNALIGNED, reset="p"), status_read()])
    group = program.go([read(EVENT_COUNT_ADDRESS, reset="p")])
    for _ in range(20):
        program.stall(1, trig=1)
        program.stall(1)
    program.stall(4)
    program.wait(group)
    program.apb([status_read(), status_read(reset="p", reset_at=2), status_read()])

    # Both resets together, then a read in the first cycle after
    program.apb([status_read(reset="b"), status_read(delay=12)])
    triggers(program, 1)
    program.apb([status_read(delay=12)])

    # READY set: the refused trigger leaves READY, the banks and the sequence
    program.label("ready")
    program.apb([write(EVENT_COUNT_ADDRESS, 2)] + event_writes(0, events[0]) + event_writes(1, events[1])
                + [write(STATUS_ADDRESS, OVERRUN | UNALIGNED), write(START_ADDRESS, 1)])
    program.stall(300)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])
    triggers(program, 1)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])
    triggers(program, 2, valid=1)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])

    # Align with no swap, then accept a trigger, which swaps in event 1, and
    # refuse the next while the swap is armed, without UNALIGNED
    program.frames(3)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read(), write(STATUS_ADDRESS, OVERRUN | UNALIGNED)])
    program.frames(6, [(1, 6), (1, 9)])
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])

    # Refuse a trigger decided at the edge that takes alignment, from a
    # stalled cycle and from a valid one, so no frame is swapped
    program.label("edge")
    restart(program, 1)
    program.cycle(0, 0, 1)
    program.frames(5)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])
    restart(program, 0)
    program.cycle(1, 0, 1)
    program.frames(5)
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])

    # Accept a trigger decided at the next edge, in the frame start's own cycle
    program.label("next_edge")
    restart(program, 1)
    program.frames(5, [(0, 0)])
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])

    # Triggers decided at both edges: the first refused, the second accepted
    program.label("both_edges")
    restart(program, 0)
    program.cycle(0, 0, 1)
    program.frames(5, [(0, 0)])
    program.apb([status_read(), read(EVENT_ADDRESS), refused_read()])
    return program


def cut_writes(program, offsets, settle=12, kind="r"):
    """A reset from the APB side at each offset into a memory write. The read
    of a word in the next row comes first, settle pclk cycles after the
    reset, then a read of the cut word. After rst_n its value must agree
    with the write's answer, and presetn leaves the write no answer."""
    rng = program.rng
    for number, offset in enumerate(offsets):
        cycle, phase = divmod(offset, 100)
        row = 240 + 2 * (number % 4)
        word = rng.randrange(30)
        target = memory_address(row, word)
        neighbour = memory_address(row + 1, word)
        cut = write(target, rng.getrandbits(32), reset=kind, reset_at=cycle, reset_phase=phase)
        check = read(target)
        program.apb([write(target, rng.getrandbits(32), delay=settle), write(neighbour, rng.getrandbits(32)), cut,
                     read(neighbour, delay=settle), check])
        if kind == "r":
            program.effect(cut, check)


def reset_transfers():
    program = Program("reset_transfers", 10)
    rng = program.rng
    program.stall(8)

    # Transfers that start while rst_n is held end with pslverr and have no
    # effect, which the reads after the reset show
    program.label("during")
    kept = memory_address(230, 5)
    program.apb([write(kept, rng.getrandbits(32)), write(EVENT_COUNT_ADDRESS, 3), write(REFUSED_ADDRESS, 0)])
    inside = [write(kept, rng.getrandbits(32)), read(kept), write(memory_address(231, 29), 0, strobe=0x3),
              write(EVENT_COUNT_ADDRESS, 5), read(EVENT_COUNT_ADDRESS), write(START_ADDRESS, 1), status_read(),
              read(EVENT_ADDRESS), refused_read(), write(STATUS_ADDRESS, 0xFFFFFFFF), read(0x9000)]
    for access in inside:
        access.reset = "r"
        access.reset_at = DURING_RESET
        program.apb([access, read(kept, delay=12), read(EVENT_COUNT_ADDRESS), status_read()])

    # Cut a memory write by rst_n in each clk cycle of the transfer
    program.label("cut_writes")
    cut_writes(program, range(0, 600, 10))

    # The same with clk slower than pclk, in steps of half a clk cycle
    program.label("slow_cut_writes")
    program.stall(8)
    program.clock(40.0)
    cut_writes(program, range(0, 4600, 200))

    # Cut a memory write by presetn in each half clk cycle, so that it meets
    # the access waiting on the clk side and the one that has reached the
    # memory, whose answer is dropped
    program.label("slow_cut_presetn")
    cut_writes(program, range(0, 4600, 200), settle=0, kind="p")
    program.stall(8)
    program.clock(0.0)
    program.frames(3)
    return program


RUNS = [workload, reset_idle, stalls, apb_access, resets, swaps, reset_lengths, refused, unaligned, reset_transfers]


def main():
    os.makedirs(FOLDER, exist_ok=True)
    wanted = sys.argv[1:]
    print("settings with %d selects" % SELECTS)
    for build in RUNS:
        program = build()
        if wanted and program.name not in wanted:
            continue
        print("case %-14s" % program.name, end=" ", flush=True)
        records, sums, accesses, early_cycles, late_cycles, masked = write_case(program, FOLDER)
        print("%5d valid cycles, %5d with sums, %4d accesses (%d read during a load), %5d to %5d cycles"
              % (records, sums, accesses, masked, early_cycles, late_cycles), flush=True)


if __name__ == "__main__":
    main()
