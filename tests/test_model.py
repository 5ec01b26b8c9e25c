import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from eudora_sch_model import (  # noqa: E402
    CLAMP_SPAN, ERASE, HEAP_KEYS, PROGRAM, READ, RESERVED, STORE_ENTRIES,
    Command, Scheduler, completion_word, dispatch_word, key_later, key_offset,
    latency_class, later, miss_word, scrub_time, serial_max,
)

MS = 10_000  # ticks per millisecond at the reset tick of 100 ns


def read(tag, die, deadline, size=0):
    return Command(deadline=deadline, tag=tag, die=die, operation=READ, size=size)


def die_of(channel, unit=0):
    return channel * 8 + unit


# SERIAL TIME AND KEYS

def test_serial_compare_wraps():
    assert later(1, 0)
    assert later(0, 0xFFFF_FFFF)
    assert not later(5, 5)
    assert later(0x8000_0000 - 1, 0)
    assert not later(0x8000_0000, 0)
    assert serial_max(0xFFFF_FFF0, 0x10) == 0x10


def test_key_clamps_overdue_and_far_future():
    now = 2_000_000
    assert key_offset(now - 157 * MS * 10, now) == now & 0x3F_FFFF
    assert key_offset(now + 5_000_000, now) == (now + CLAMP_SPAN - 1) & 0x3F_FFFF
    assert key_offset(now + 790_000, now) == (now + 790_000) & 0x3F_FFFF


def test_clamped_keys_stay_ordered_across_wrap():
    now = (1 << 22) - 10
    near = key_offset(now + 20, now)
    far = key_offset(now + 10_000_000, now)
    overdue = key_offset(now - 3_000_000, now)
    assert key_later(near, overdue)
    assert key_later(far, near)
    assert not key_later(overdue, far)


def test_latency_classes():
    assert latency_class(READ, 0) == 0
    assert latency_class(READ, 1) == 1
    assert latency_class(RESERVED, 0) == 2
    assert latency_class(PROGRAM, 1) == 5
    assert latency_class(ERASE, 0) == 6


def test_formats_round_trip():
    command = Command(deadline=0x89AB_CDEF, tag=0x1234, die=0x55, operation=ERASE, page=1,
                      size=0xA5, address=0x2BAD_CAFE)
    word = command.pack()
    assert Command.unpack(word) == command
    assert (dispatch_word(command, 0x1111_2222) >> 96) == 0x1111_2222
    assert dispatch_word(command, 0) & ((1 << 96) - 1) == word & ((1 << 96) - 1)
    assert completion_word(0x7F, 6, 50_000) == (50_000 | (6 << 22) | (0x7F << 25))
    assert miss_word(0xBEEF, 70_000) == (0xBEEF << 16) | 0xFFFF


# PREDICTIONS AND DIE STATE

def test_intake_and_dispatch_predictions():
    model = Scheduler()
    model.set_now(500)
    model.rate[2] = 3
    command = Command(deadline=10_000, tag=1, die=die_of(2), operation=PROGRAM, size=10)
    model.write_latency(command.die, 4, 1_000)
    assert model.accept(command)
    assert model.vt[command.die] == 500 + 1_000 + 30
    model.advance(200)
    (item,) = model.run()
    assert item.prediction == 700 + 1_030
    assert model.bu[command.die] == 1_730
    assert model.vt[command.die] == 1_730
    assert item.warning is None


def test_dispatch_uses_busy_until_when_later_than_now():
    model = Scheduler()
    die = die_of(1)
    model.bu[die] = 5_000
    model.accept(read(1, die, 100_000))
    (item,) = model.run()
    assert item.prediction == 5_100


def test_completion_moves_both_times_but_never_below_now():
    model = Scheduler()
    die = 9
    model.set_now(1_000)
    model.vt[die] = model.bu[die] = 1_200
    model.complete(die, 0, 40)
    assert (model.bu[die], model.vt[die]) == (1_140, 1_140)
    model.complete(die, 0, 0)
    assert (model.bu[die], model.vt[die]) == (1_040, 1_040)
    model.complete(die, 0, 0)
    assert (model.bu[die], model.vt[die]) == (1_000, 1_000)


def test_scrub_touches_only_stale_times():
    now = 3 << 30
    assert scrub_time(now - 100, now) == now - 100
    assert scrub_time(now - (1 << 30), now) == now
    assert scrub_time(now - (1 << 31) - 5, now) == now
    assert scrub_time(now + (1 << 30) + 1, now) == now
    assert scrub_time(now + 1_000, now) == now + 1_000


def test_sweep_and_reset_values():
    model = Scheduler()
    assert model.credit == [8] * 16
    assert model.lat[127][7] == 100
    assert model.vt[3] == model.bu[3] == 0


# MISS WARNINGS

def test_miss_threshold_and_saturation():
    model = Scheduler()
    model.registers["MISS_THRESHOLD"] = 50
    model.accept(read(1, 0, 50))
    model.accept(read(2, 8, 49))
    model.accept(read(3, 16, 0xFFFF_0000))
    model.accept(read(5, 32, 0x7000_0000))
    items = {item.command.tag: item for item in model.run()}
    assert items[1].warning is None
    assert items[2].warning == miss_word(2, 51)
    assert items[3].warning == miss_word(3, 0xFFFF)
    assert items[5].warning is None
    model.registers["MISS_THRESHOLD"] = 0
    model.set_now(200_000)
    model.accept(read(4, 24, 100))
    (item,) = model.run()
    assert item.warning == miss_word(4, 0xFFFF)


# CREDITS

def test_credits_saturate_and_are_taken():
    model = Scheduler()
    model.write_credit(4, 254)
    model.return_credit(4)
    model.return_credit(4)
    assert model.credit[4] == 255
    model.accept(read(1, die_of(4), 1000))
    model.run()
    assert model.credit[4] == 254


def test_channel_without_credit_parks_and_others_flow():
    model = Scheduler()
    model.write_credit(6, 0)
    model.accept(read(1, die_of(6), 10))
    model.accept(read(2, die_of(7), 20))
    out = model.run()
    assert [item.command.tag for item in out] == [2]
    assert model.parked_count == 1
    model.return_credit(6)
    assert [item.command.tag for item in model.run()] == [1]


# ADMISSION

def test_admission_counts_keys_on_their_way():
    model = Scheduler()
    for tag in range(HEAP_KEYS):
        assert model.accept(read(tag, tag % 128, 100_000 + tag))
    assert not model.can_accept()
    assert not model.accept(read(HEAP_KEYS, 0, 1))
    assert len(model.store) == HEAP_KEYS < STORE_ENTRIES


# SECOND REVIEW CASES

def test_case1_capacity_with_miss_queue_full():
    model = Scheduler()
    model.set_now(1_000)
    for tag in range(4):
        model.accept(read(tag, die_of(tag), 0))
    out = model.run()
    assert len(out) == 4 and len(model.miss_queue) == 4
    accepted = 0
    for tag in range(4, 4 + 1024):
        if model.accept(read(tag, tag % 128, 50_000 + tag)):
            accepted += 1
        model.run()
    assert accepted == HEAP_KEYS
    assert len(model.heap) == HEAP_KEYS and len(model.dispatched) == 4
    waiting = read(4 + HEAP_KEYS, 3, 60_000)
    assert not model.accept(waiting)
    model.take_warnings()
    model.pop()
    assert model.accept(waiting)
    while model.heap or model.in_transit or model.parked_count:
        for channel in range(16):
            model.return_credit(channel)
        model.run()
        model.take_warnings()
    tags = [item.command.tag for item in model.dispatched[4:]]
    assert sorted(tags) == list(range(4, 4 + 1024))


def test_case2_starved_channel_never_stops_the_others():
    model = Scheduler()
    model.write_credit(0, 0)
    for tag in range(40):
        model.accept(read(tag, die_of(0, tag % 8), 100 + tag))
    for tag in range(40, 100):
        channel = 1 + tag % 15
        model.accept(read(tag, die_of(channel), 10_000 + tag))
        model.return_credit(channel)
    out = model.run()
    assert sorted(item.command.tag for item in out) == list(range(40, 100))
    assert model.parked_count == 40
    released = []
    for _ in range(40):
        model.return_credit(0)
        released.extend(item.command.tag for item in model.run())
        model.take_warnings()
    assert released == list(range(40))


def test_case3_same_die_intake_and_completion_in_either_order():
    results = set()
    for intake_first in (True, False):
        model = Scheduler()
        die = 5
        model.set_now(900)
        model.vt[die] = model.bu[die] = 1_000
        model.write_credit(0, 0)
        command = read(1, die, 50_000)
        if intake_first:
            model.accept(command)
            model.complete(die, 0, 60)
        else:
            model.complete(die, 0, 60)
            model.accept(command)
        results.add((model.vt[die], model.bu[die]))
    assert results == {(1_060, 960)}


def test_case4_reset_clears_main_domain():
    model = Scheduler()
    model.registers["MISS_THRESHOLD"] = 77
    model.write_credit(3, 1)
    model.accept(read(1, 0, 10))
    model.reset()
    assert model.registers["MISS_THRESHOLD"] == 0
    assert model.credit[3] == 8
    assert not model.store and not model.heap


def test_case5_parked_command_is_not_overtaken():
    model = Scheduler()
    model.write_credit(3, 0)
    model.accept(read(1, die_of(3), 5_000))
    model.run()
    model.accept(read(2, die_of(3), 6_000))
    model.insert_all()
    model.return_credit(3)
    assert model.pop() is None
    model.release_all_parked()
    assert [item.command.tag for item in model.dispatched] == [1]
    model.return_credit(3)
    model.run()
    assert [item.command.tag for item in model.dispatched] == [1, 2]


def test_case5_earlier_deadline_after_parking_leaves_first():
    model = Scheduler()
    model.write_credit(3, 0)
    model.accept(read(1, die_of(3), 5_000))
    model.run()
    model.accept(read(2, die_of(3), 4_000))
    model.run()
    assert model.parked_count == 2
    model.return_credit(3)
    model.run()
    assert [item.command.tag for item in model.dispatched] == [2]
    model.return_credit(3)
    model.run()
    assert [item.command.tag for item in model.dispatched] == [2, 1]


# PARKED LISTS

def park(model, channel, commands):
    before = len(model.parked[channel])
    for command in commands:
        assert model.accept(command)
        model.run()
    assert len(model.parked[channel]) == before + len(commands)


def release_one(model, channel):
    model.return_credit(channel)
    (item,) = model.run()
    return item.command.tag


def index_of(model, tag):
    (index,) = [index for index, command in model.store.items() if command.tag == tag]
    return index


def test_first_release_takes_the_earliest_key_then_pop_order():
    model = Scheduler()
    model.write_credit(5, 0)
    park(model, 5, [read(1, die_of(5), 9_000), read(2, die_of(5, 1), 7_000),
                    read(3, die_of(5, 2), 8_000), read(4, die_of(5, 3), 7_500)])
    assert model.next_parked(5) == index_of(model, 2)
    assert [release_one(model, 5) for _ in range(4)] == [2, 1, 3, 4]


def test_record_tie_keeps_the_command_parked_first():
    model = Scheduler()
    model.write_credit(5, 0)
    park(model, 5, [read(1, die_of(5), 9_000), read(2, die_of(5, 1), 7_000),
                    read(3, die_of(5, 2), 7_000)])
    assert [release_one(model, 5) for _ in range(3)] == [2, 1, 3]


def test_record_compares_key_offsets_as_22_bit_serial_numbers():
    model = Scheduler()
    model.set_now(0xFFFF_F000)
    model.write_credit(2, 0)
    park(model, 2, [read(1, die_of(2), 0x0000_0100), read(2, die_of(2), 0xFFFF_FF00),
                    read(3, die_of(2), 0x7FFF_0000)])
    assert model.parked_offset[index_of(model, 1)] == 0x00_0100
    assert model.parked_offset[index_of(model, 2)] == 0x3F_FF00
    assert [release_one(model, 2) for _ in range(3)] == [2, 1, 3]


def test_record_follows_the_clamped_keys_not_the_deadlines():
    model = Scheduler()
    now = 2_000_000
    model.set_now(now)
    model.write_credit(4, 0)
    park(model, 4, [read(1, die_of(4), now + 5_000)])
    model.advance(1_000)
    park(model, 4, [read(2, die_of(4), 100), read(3, die_of(4), now + 1_100)])
    model.advance(1_000)
    park(model, 4, [read(4, die_of(4), 50)])
    assert [release_one(model, 4) for _ in range(4)] == [2, 1, 3, 4]


def test_after_the_first_release_the_list_keeps_pop_order_until_empty():
    model = Scheduler()
    model.write_credit(6, 0)
    park(model, 6, [read(1, die_of(6), 6_000), read(2, die_of(6), 5_000)])
    assert release_one(model, 6) == 2
    park(model, 6, [read(3, die_of(6), 4_000)])
    assert model.next_parked(6) == index_of(model, 1)
    assert [release_one(model, 6) for _ in range(2)] == [1, 3]
    assert model.record[6] is None
    park(model, 6, [read(4, die_of(6), 7_000), read(5, die_of(6), 3_000)])
    assert [release_one(model, 6) for _ in range(2)] == [5, 4]


def test_record_at_the_tail_and_at_the_head():
    model = Scheduler()
    model.write_credit(3, 0)
    park(model, 3, [read(1, die_of(3), 6_000), read(2, die_of(3), 5_000)])
    assert model.next_parked(3) == model.parked[3][-1]
    assert [release_one(model, 3) for _ in range(2)] == [2, 1]
    park(model, 3, [read(3, die_of(3), 5_000), read(4, die_of(3), 6_000)])
    assert model.next_parked(3) == model.parked[3][0]
    assert [release_one(model, 3) for _ in range(2)] == [3, 4]


def test_store_full_of_parked_commands():
    model = Scheduler()
    model.set_now(1_000)
    model.write_credit(7, 0)
    rank = list(range(STORE_ENTRIES))
    random.Random(11).shuffle(rank)
    for tag in range(STORE_ENTRIES):
        assert model.accept(read(tag, die_of(7, tag % 8), 100_000 + 16 * rank[tag]))
        model.run()
    assert not model.heap and model.parked_count == STORE_ENTRIES
    assert not model.can_accept()
    assert not model.accept(read(STORE_ENTRIES, die_of(7), 50_000))
    earliest = rank.index(0)
    assert release_one(model, 7) == earliest
    assert model.accept(read(STORE_ENTRIES, die_of(7), 50_000))
    model.run()
    assert model.parked[7][-1] == index_of(model, STORE_ENTRIES)
    heads = [tag for tag in range(STORE_ENTRIES) if tag != earliest][:8]
    assert [release_one(model, 7) for _ in range(8)] == heads


def test_case6_late_completion_is_counted_once():
    model = Scheduler()
    model.registers["SCRUB_INTERVAL"] = 8
    die = die_of(2, 1)
    model.write_latency(die, 6, 3 * MS)
    model.accept(Command(deadline=10 * MS, tag=1, die=die, operation=ERASE))
    (item,) = model.run()
    assert item.prediction == 3 * MS
    for tick in range(0, 5 * MS, 500):
        model.set_now(tick)
        model.scrub_all()
    model.set_now(5 * MS)
    model.complete(die, 6, 5 * MS)
    assert model.bu[die] == 5 * MS
    model.accept(read(2, die, 6 * MS))
    (item,) = model.run()
    assert item.prediction == 5 * MS + 100


# DESIGN REVIEW CASES

def test_dr01_scrub_prevents_false_warning():
    model = Scheduler()
    die = 17
    model.bu[die] = model.vt[die] = 1_000
    model.set_now(1_000 + (1 << 30) + 5_000)
    model.scrub_all()
    model.set_now(model.now + (1 << 30) + 5_000)
    model.accept(read(1, die, model.now + 500))
    (item,) = model.run()
    assert item.warning is None
    assert item.prediction == model.now + 100


def test_dr01_without_scrub_the_stale_time_wins():
    model = Scheduler()
    die = 17
    model.bu[die] = 1_000
    model.set_now(1_000 + (1 << 31) + 10_000)
    model.accept(read(1, die, model.now + 500))
    (item,) = model.run()
    assert item.warning is not None


def test_dr02_prediction_made_at_actual_dispatch():
    model = Scheduler()
    model.write_credit(1, 0)
    die = die_of(1)
    model.accept(read(1, die, 2_000))
    model.run()
    model.advance(3_000)
    model.return_credit(1)
    (item,) = model.run()
    assert item.prediction == 3_100
    assert item.warning == miss_word(1, 1_100)
    assert model.bu[die] == 3_100


@pytest.mark.parametrize("order", ["idc", "icd", "dic", "dci", "cid", "cdi"])
def test_dr04_same_die_operations_all_take_effect(order):
    model = Scheduler()
    die = 12
    model.set_now(1_000)
    model.vt[die] = model.bu[die] = 1_500
    model.write_credit(1, 0)
    model.accept(read(1, die, 100_000))
    model.run()
    start_vt = model.vt[die]
    for step in order:
        if step == "i":
            model.accept(read(2, die, 100_000))
        elif step == "d":
            model.return_credit(1)
            model.release_parked(1)
        else:
            model.complete(die, 0, 130)
    assert model.vt[die] >= start_vt + 100 + 30 - 1
    assert later(model.vt[die], model.bu[die]) or model.vt[die] == model.bu[die]


def test_dr08_mixed_deadlines_leave_in_clamped_key_order():
    model = Scheduler()
    now = 2_000_000
    model.set_now(now)
    deadlines = {1: now - 1_570_000, 2: now + 790_000, 3: now + 300, 4: now + 5_000_000,
                 5: now + 100, 6: now - 10}
    for tag, deadline in deadlines.items():
        model.accept(read(tag, die_of(tag), deadline))
    order = [item.command.tag for item in model.run()]
    assert set(order[:2]) == {1, 6}
    assert order[2:] == [5, 3, 2, 4]


def test_late_flag_after_long_wait():
    model = Scheduler()
    model.accept(read(1, 0, 100))
    model.insert_all()
    model.set_now(100 + CLAMP_SPAN + 10)
    model.check_late()
    assert model.late


def test_serial_max_takes_first_at_exact_tie():
    # Neither time is later at a distance of exactly 2^31, and the RTL keeps its first operand.
    assert serial_max(1000, 1000 + (1 << 31)) == 1000
    assert serial_max(1000 + (1 << 31), 1000) == 1000 + (1 << 31)
    assert serial_max(5, 6) == 6
