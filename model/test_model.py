#!/usr/bin/env python3
# Reference model self-test

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ela_model as ela
from ela_model import (DONE, ADDRESS_ERROR, BUFFER_BUSY, SEQ_CTRL, SEQ_STATUS,
                       comparator_address, matrix_address, limit_address,
                       count_address, rule_address, capture_address,
                       buffer_address, rule_word)


def run(model, cycles, samples=None, inbound=None):
    """Clock a block; return {channel: [rise edges]} relative to its start."""
    samples = samples or {}
    inbound = inbound or {}
    rises = {}
    for cycle in range(cycles):
        for channel in model.clock(samples.get(cycle, {}), inbound.get(cycle, ())):
            rises.setdefault(channel, []).append(cycle + 1)
    return rises


def match_all(model, port, comparator):
    assert model.write(comparator_address(port, comparator, 9), 1) == DONE


# Latency

def test_trigger_latency():
    model = ela.ElaModel()
    match_all(model, 3, 5)
    model.write(matrix_address(7, 1), 1 << (29 - 16))
    rises = run(model, 20, {0: {3: (0x00, 0x1234)}})
    assert rises == {7: [5]}, rises
    print("  sample at cycle 0 raises chan_out_req[7] at edge %d" % rises[7][0])


def test_pending_event():
    model = ela.ElaModel()
    match_all(model, 0, 0)
    model.write(matrix_address(0, 0), 1)

    # Request at 5, falls at 28 after the acknowledge, again at 51 once it is low
    rises = run(model, 120, {0: {0: (0, 1)}, 10: {0: (0, 2)}, 11: {0: (0, 3)}})
    assert rises == {0: [5, 51]}, rises
    print("  busy channel keeps one pending event, next request at edge %d"
          % rises[0][1])


def test_no_acknowledge():
    model = ela.ElaModel()
    model.set_ack_mode(0, "none")
    match_all(model, 0, 0)
    model.write(matrix_address(0, 0), 1)
    rises = run(model, 200, {0: {0: (0, 1)}, 100: {0: (0, 2)}})
    assert rises == {0: [5]}, rises
    assert model.outbound[0].req == 1 and model.outbound[0].pending == 1


def test_inbound_latency():
    model = ela.ElaModel()
    model.write(matrix_address(2, 4), 1 << 9)
    rises = run(model, 40, inbound={3: [9]})
    assert rises == {2: [8]}, rises
    print("  inbound request at cycle 3 raises chan_out_req[2] at edge %d"
          % rises[2][0])


# Comparators

def test_comparator_modes():
    comparator = ela.Comparator()
    comparator.value = 0x00AB
    comparator.mask = 0x00FF
    comparator.tag_value = 0x30
    comparator.tag_mask = 0xF0
    comparator.enable = 1
    assert comparator.evaluate(1, 0x3F, 0xFF00AB) == 1
    assert comparator.evaluate(1, 0x4F, 0xFF00AB) == 0
    assert comparator.evaluate(1, 0x3F, 0xFF00AC) == 0
    assert comparator.evaluate(0, 0x3F, 0xFF00AB) == 0

    # Invert fires on a valid sample that misses
    comparator.invert = 1
    assert comparator.evaluate(1, 0x3F, 0xFF00AC) == 1
    assert comparator.evaluate(0, 0x3F, 0xFF00AC) == 0
    assert comparator.evaluate(1, 0x3F, 0xFF00AB) == 0

    # Rising edge over valid samples only
    comparator.invert = 0
    comparator.rise = 1
    comparator.level_prev = 0
    results = [comparator.evaluate(*s) for s in [
        (1, 0x30, 0xAB), (1, 0x30, 0xAB), (0, 0, 0), (1, 0x30, 0xAB),
        (1, 0x30, 0x00), (0, 0, 0), (1, 0x30, 0xAB)]]
    assert results == [1, 0, 0, 0, 0, 0, 1], results

    # Disabled comparators never hit
    comparator.enable = 0
    assert comparator.evaluate(1, 0x30, 0x00) == 0


def test_entry_hits():
    model = ela.ElaModel()
    match_all(model, 4, 0)
    model.write(comparator_address(4, 2, 8), 0xFF5A)
    model.write(comparator_address(4, 2, 9), 1)
    model.write(comparator_address(4, 7, 0), 0x0001)
    model.write(comparator_address(4, 7, 4), 0x0001)
    model.write(comparator_address(4, 7, 9), 1)
    model.write(rule_address(0, 0, 5), rule_word(arm=True, all_mode=True))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    run(model, 20, {0: {4: (0x5A, 0x11)}, 1: {4: (0x5A, 0x10)}})
    model.write(SEQ_CTRL, 2)
    first, status = model.read_entry(4, 0)
    second, _ = model.read_entry(4, 1)
    assert status == DONE
    assert (first >> 48) & 0xFF == 0x85, hex(first)
    assert (second >> 48) & 0xFF == 0x05, hex(second)
    assert second >> 64 == 0x10 and (second >> 56) & 0xFF == 0x5A
    assert (second & 0xFFFFFFFFFFFF) - (first & 0xFFFFFFFFFFFF) == 1


# Sequencer

def test_counter_flag_lag():
    """A count that reaches its limit gates the sample two cycles later."""
    model = ela.ElaModel()
    match_all(model, 0, 0)
    match_all(model, 1, 0)
    model.write(limit_address(0, 0), 1)
    model.write(rule_address(0, 0, 0), 0x0001)
    model.write(rule_address(0, 0, 5), rule_word(increment=0))
    model.write(rule_address(0, 1, 0), 0x0100)
    model.write(rule_address(0, 1, 5), rule_word(trigger=True, condition=0))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    run(model, 20, {0: {0: (0, 0)}, 1: {1: (0, 1)}, 2: {1: (0, 2)},
                    3: {1: (0, 3)}})
    model.write(SEQ_CTRL, 2)
    assert model.read(capture_address(1, 0)) == (2, DONE)
    value, _ = model.read_entry(1, 0)
    assert value >> 64 == 2
    print("  counter at its limit after cycle 0 first gates the sample of cycle 2")


def test_goto_priority_and_actions():
    model = ela.ElaModel()
    match_all(model, 0, 0)
    model.write(rule_address(0, 0, 0), 1)
    model.write(rule_address(0, 0, 5), rule_word(next_state=1, goto=True,
                                                 increment=1))
    model.write(rule_address(0, 1, 0), 1)
    model.write(rule_address(0, 1, 5), rule_word(next_state=2, goto=True,
                                                 increment=2, clear=2))
    model.write(rule_address(1, 1, 5), rule_word(next_state=3, goto=True,
                                                 all_mode=True))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    assert model.read(SEQ_STATUS) == (0x01, DONE)
    run(model, 10, {0: {0: (0, 0)}})

    # Rule 0 wins the goto, then the all-mode rule with no mask fires at once
    assert model.read(SEQ_STATUS) == (0x0D, DONE)
    assert model.read(count_address(1, 0)) == (1, DONE)
    assert model.read(count_address(2, 0)) == (0, DONE)


def test_arm_trigger_stop_writes():
    model = ela.ElaModel()
    match_all(model, 0, 0)
    model.write(comparator_address(1, 0, 0), 0x00AA)
    model.write(comparator_address(1, 0, 4), 0x00FF)
    model.write(comparator_address(1, 0, 9), 1)
    model.write(rule_address(0, 0, 0), 0x0100)
    model.write(rule_address(0, 0, 5), rule_word(trigger=True, next_state=1,
                                                 goto=True))
    model.write(rule_address(1, 0, 0), 0x0100)
    model.write(rule_address(1, 0, 5), rule_word(stop=True))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    samples = {cycle: {0: (0, cycle)} for cycle in range(12)}
    samples[3][1] = (0, 0xAA)
    samples[7][1] = (0, 0xAA)
    run(model, 20, samples)

    # Port 0 writes cycles 3 to 7: trigger sample and stop sample included
    assert model.read(SEQ_STATUS) == (0x36, DONE)
    assert model.read(capture_address(0, 0)) == (5, DONE)
    assert model.read(capture_address(0, 1)) == (0, DONE)
    assert model.read(capture_address(1, 0)) == (2, DONE)
    value, _ = model.read_entry(0, 4)
    assert value >> 64 == 7


# Capture

def capture_run(post):
    model = ela.ElaModel()
    model.write(comparator_address(0, 0, 3), 0x7A7A)
    model.write(comparator_address(0, 0, 7), 0xFFFF)
    model.write(comparator_address(0, 0, 9), 1)
    model.write(rule_address(0, 0, 5), rule_word(arm=True, all_mode=True))
    model.write(rule_address(0, 1, 0), 1)
    model.write(rule_address(0, 1, 5), rule_word(trigger=True))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    samples = {cycle: {0: (0, cycle + 1)} for cycle in range(10 + 1 + post)}
    samples[10] = {0: (0, 0x7A7A << 48)}
    run(model, 20 + 11 + post, samples)
    model.write(SEQ_CTRL, 2)
    return model


def test_trigger_overwrite():
    for post, overwritten in ((511, 0), (512, 1), (1000, 1)):
        model = capture_run(post)
        flags = model.read(capture_address(0, 2))[0]
        assert model.read(capture_address(0, 1))[0] == 10
        assert flags == 0x8 | (overwritten << 2) | 0x3, (post, flags)
        assert model.read(capture_address(0, 0))[0] == (11 + post) % 512
        trigger_entry, _ = model.read_entry(0, 10)
        if overwritten:
            assert trigger_entry >> 64 == 10 + 512 + 1
        else:
            assert trigger_entry >> 64 == 0x7A7A << 48
    print("  trigger_overwritten after 511/512/1000 entries: 0/1/1")


def trigger_gap_run(before, after):
    """Port 0 triggers in a cycle in which port 1 has no sample."""
    model = ela.ElaModel()
    model.write(comparator_address(0, 0, 3), 0x7A7A)
    model.write(comparator_address(0, 0, 7), 0xFFFF)
    model.write(comparator_address(0, 0, 9), 1)
    model.write(rule_address(0, 0, 5), rule_word(arm=True, all_mode=True))
    model.write(rule_address(0, 1, 0), 1)
    model.write(rule_address(0, 1, 5), rule_word(trigger=True))
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    samples = {cycle: {1: (0, 0x100 + cycle)} for cycle in range(before)}
    samples[before] = {0: (0, 0x7A7A << 48)}
    for cycle in range(before + 1, before + 1 + after):
        samples[cycle] = {1: (0, 0x100 + cycle)}
    run(model, before + after + 20, samples)
    model.write(SEQ_CTRL, 2)
    return model


def test_trigger_written():
    before = 20
    for after in (0, 1, 511, 512, 513):
        model = trigger_gap_run(before, after)
        pointer = model.read(capture_address(1, 0))[0]
        index = model.read(capture_address(1, 1))[0]
        flags = model.read(capture_address(1, 2))[0]
        written = int(after >= 1)
        overwritten = int(after >= 513)
        wrapped = int(before + after >= 512)
        assert index == before and pointer == (before + after) % 512, (after, pointer, index)
        assert flags == (written << 3) | (overwritten << 2) | 0x2 | wrapped, (after, flags)

        # The trigger entry holds the first sample after the trigger only while written is 1
        value, _ = model.read_entry(1, index)
        if after == 0:
            assert value is None
        elif after <= 512:
            assert value >> 64 == 0x100 + before + 1, (after, hex(value))
        else:
            assert value >> 64 == 0x100 + before + 513, (after, hex(value))
    print("  trigger_written after 0/1/511/512/513 entries with no trigger sample: 0/1/1/1/1")


def test_buffer_busy_and_enable():
    model = ela.ElaModel()
    model.write(rule_address(0, 0, 5), rule_word(arm=True, all_mode=True))
    assert model.write(capture_address(2, 3), 0) == DONE
    model.write(SEQ_CTRL, 1)
    run(model, 10)
    run(model, 10, {0: {2: (0, 1), 3: (0, 1)}})
    assert model.read(buffer_address(3, 0, 0)) == (0, DONE | BUFFER_BUSY)
    model.write(SEQ_CTRL, 2)
    assert model.read(buffer_address(3, 0, 4)) == (1, DONE)
    assert model.read(capture_address(2, 0)) == (0, DONE)
    assert model.read(capture_address(3, 0)) == (1, DONE)


# Commands

def command_run(commands, cycles):
    """Port 0 presents its cycle number as data in every cycle.

    commands maps a cycle to the SEQ_CTRL word written just before it.
    Returns the model, the write pointer of port 0 after every edge, and
    port 0's entries by data just before each command.
    """
    model = ela.ElaModel()
    model.write(rule_address(0, 0, 5), rule_word(arm=True, all_mode=True,
                                                 increment=0))
    pointers = []
    before = {}
    for cycle in range(cycles):
        if cycle in commands:
            before[cycle] = entries_by_data(model, 0)
            assert model.write(SEQ_CTRL, commands[cycle]) == DONE
        model.clock({0: (0, cycle)})
        pointers.append(model.captures[0].wr_ptr)
    run(model, 10)
    return model, pointers, before


def entries_by_data(model, port):
    found = {}
    for entry in range(ela.ENTRIES):
        value = model.captures[port].memory[entry]
        if value is not None:
            found.setdefault(value >> 64, []).append(entry)
    return found


def test_command_cycle():
    # A sample reaches the sequencer four edges after the port captures it
    decided = 4
    start, restart, stop = 10, 30, 40
    model, pointers, before = command_run({start: 1, restart: 3, stop: 2}, 60)
    found = entries_by_data(model, 0)

    # START from idle: the first sample decided after the command cycle goes to entry 0
    assert pointers[start] == 0 and pointers[start + 1] == 1, pointers[start:start + 2]
    first_run = before[restart]
    assert first_run[start - decided + 1] == [0]
    assert first_run[start - decided + 2] == [1]
    assert all(start - decided + k not in first_run for k in (-2, -1, 0))

    # START while running: the sample before the command cycle stays in the old run
    old_last = restart - decided - 1
    old_pointer = old_last - (start - decided + 1) + 1
    assert pointers[restart - 1] == old_pointer, pointers[restart - 1]
    assert pointers[restart] == 0 and pointers[restart + 1] == 1
    assert found[old_last - 1] == [old_pointer - 2]
    assert found[old_last] == [old_pointer - 1]
    assert restart - decided not in found
    assert found[restart - decided + 1] == [0]
    assert found[restart - decided + 2] == [1]

    # STOP: the sample of the command cycle and every later one are dropped
    last = stop - decided - 1
    assert found[last - 1] == [last - 1 - (restart - decided + 1)]
    assert found[last] == [last - (restart - decided + 1)]
    assert all(stop - decided + k not in found for k in range(0, 20))
    assert pointers[stop - 1] == pointers[-1] == last - (restart - decided + 1) + 1
    assert model.read(capture_address(0, 0)) == (pointers[-1], DONE)
    assert model.read(SEQ_STATUS) == (0x12, DONE)

    # The counter skips the command cycles of both the restart and the STOP
    assert model.read(count_address(0, 0)) == (stop - restart - 1, DONE)

    # Timestamps follow the port edge of each sample
    first, _ = model.read_entry(0, 0)
    second, _ = model.read_entry(0, 1)
    assert (second & 0xFFFFFFFFFFFF) - (first & 0xFFFFFFFFFFFF) == 1
    print("  START at %d and STOP at %d drop the samples of cycles %d and %d"
          % (restart, stop, restart - decided, stop - decided))


def test_command_words():
    model = ela.ElaModel()
    model.write(SEQ_CTRL, 2)
    assert model.read(SEQ_STATUS) == (0x02, DONE)
    model.write(SEQ_CTRL, 3)
    assert model.read(SEQ_STATUS) == (0x01, DONE)
    model.write(SEQ_CTRL, 0xFFFC)
    assert model.read(SEQ_STATUS) == (0x01, DONE)

    # The command waits for an edge, and an access before it gives it one
    model.write(SEQ_CTRL, 2)
    assert model.sequencer.run == ela.RUNNING
    edge = model.edge
    assert model.read(SEQ_STATUS) == (0x02, DONE)
    assert model.edge == edge + 1


# Register map

def test_register_map():
    model = ela.ElaModel()
    errors = [0x000A, 0x000F, 0x0405, 0x0407, 0x0482, 0x0487, 0x0498,
              0x04A6, 0x04A7, 0x04E0, 0x0504, 0x0540, 0x7FFF]
    for address in errors:
        assert model.read(address) == (0, DONE | ADDRESS_ERROR), hex(address)
        assert model.write(address, 1) == DONE | ADDRESS_ERROR, hex(address)
    for address in (SEQ_STATUS, count_address(0, 0), capture_address(0, 0),
                    capture_address(7, 2), buffer_address(0, 0, 0)):
        assert model.write(address, 1) == DONE | ADDRESS_ERROR, hex(address)

    # Read-back with unused bits dropped
    assert model.write(comparator_address(7, 7, 9), 0xFFFF) == DONE
    assert model.read(comparator_address(7, 7, 9)) == (0x0007, DONE)
    assert model.write(rule_address(3, 1, 5), 0xFFFF) == DONE
    assert model.read(rule_address(3, 1, 5)) == (0xBFFF, DONE)
    assert model.write(limit_address(3, 1), 0x8001) == DONE
    assert model.sequencer.limits[3] == 0x80010000
    assert model.read(capture_address(5, 3)) == (1, DONE)
    assert model.read(SEQ_CTRL) == (0, DONE)

    # Planned size leaves no comparator index unreachable, smaller sizes do
    small = ela.ElaModel(cmp_per_port=2)
    assert small.read(comparator_address(0, 2, 0)) == (0, DONE | ADDRESS_ERROR)
    assert small.read(comparator_address(0, 1, 9)) == (0, DONE)


# Reset

def test_reset():
    model = capture_run(20)
    model.write(matrix_address(3, 2), 0x1234)
    model.write(capture_address(1, 3), 0)
    model.reset()
    assert model.read(matrix_address(3, 2)) == (0, DONE)
    assert model.read(comparator_address(0, 0, 3)) == (0, DONE)
    assert model.read(capture_address(1, 3)) == (1, DONE)
    assert model.read(capture_address(0, 0)) == (0, DONE)
    assert model.read(SEQ_STATUS) == (0, DONE)
    value, _ = model.read_entry(0, 10)
    assert value >> 64 == 0x7A7A << 48


TESTS = [
    test_trigger_latency,
    test_pending_event,
    test_no_acknowledge,
    test_inbound_latency,
    test_comparator_modes,
    test_entry_hits,
    test_counter_flag_lag,
    test_goto_priority_and_actions,
    test_arm_trigger_stop_writes,
    test_trigger_overwrite,
    test_trigger_written,
    test_buffer_busy_and_enable,
    test_command_cycle,
    test_command_words,
    test_register_map,
    test_reset,
]


def main():
    passed = failed = 0
    for test in TESTS:
        print("%s" % test.__name__)
        try:
            test()
            passed += 1
        except Exception:
            traceback.print_exc(file=sys.stdout)
            print("  FAILED")
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
