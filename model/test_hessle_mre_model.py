"""Scenarios for the Hessle-MRE reference model and trace checker."""

import pytest

from hessle_mre_model import Engine, Response, TraceChecker, check_trace, compare_outputs


def small_engine():
    engine = Engine(groups=8, interfaces=16, handles=16)
    engine.write_control(1)
    return engine


def test_batch_fanout_and_release():
    engine = small_engine()
    engine.set_row(5, [3, 9])
    engine.write_group_config(5, enable=1, weight=1)

    assert engine.notify(0xA0, 64, 5) == "queued"
    assert engine.notify(0xB0, 64, 5) == "queued"
    engine.visit()
    assert engine.acts == [3, 9]

    assert engine.transmit(3) == Response(3, 0xA0, 64, last=False)
    assert engine.transmit(9) == Response(9, 0xA0, 64, last=False)
    assert engine.releases == [0xA0]
    assert engine.transmit(3) == Response(3, 0xB0, 64, last=True)
    assert engine.transmit(3) == Response(3, empty=True)
    assert engine.transmit(9) == Response(9, 0xB0, 64, last=True)
    assert engine.releases == [0xA0, 0xB0]


def test_drop_rules():
    engine = small_engine()
    engine.set_row(1, [0])
    engine.write_group_config(1, enable=0, weight=1)
    engine.write_group_config(2, enable=1, weight=1)

    assert engine.notify(0x10, 64, 1) == "dropped"
    assert engine.notify(0x20, 64, 2) == "dropped"
    assert engine.notify(0x30, 64, 8) == "dropped"
    assert engine.releases == [0x10, 0x20, 0x30]
    assert engine.counters["drop"] == 3
    assert not engine.live


def test_arrival_after_take_joins_next_batch():
    engine = small_engine()
    engine.set_row(0, [2])
    engine.write_group_config(0, enable=1, weight=1)

    engine.notify(0x1, 64, 0)
    engine.visit()
    engine.notify(0x2, 64, 0)
    assert engine.transmit(2) == Response(2, 0x1, 64, last=True)
    engine.visit()
    assert engine.acts == [2, 2]
    assert engine.transmit(2) == Response(2, 0x2, 64, last=True)


def test_weighted_round_robin():
    engine = small_engine()
    for group, weight in ((1, 2), (4, 1)):
        engine.set_row(group, [group])
        engine.write_group_config(group, enable=1, weight=weight)

    picks = []
    for ptr in range(3):
        engine.notify(0x100 + ptr, 64, 1)
        engine.notify(0x200 + ptr, 64, 4)
        picks.append(engine.visit())
    assert picks == [1, 1, 4]


def test_row_commit_refused_while_queued():
    engine = small_engine()
    engine.set_row(3, [1])
    engine.write_group_config(3, enable=1, weight=1)
    engine.notify(0x40, 64, 3)

    assert engine.set_row(3, [1, 2]) == "SLVERR"
    engine.write_group_config(3, enable=0, weight=1)
    engine.drain_visits()
    assert engine.set_row(3, [1, 2]) == "OKAY"
    assert engine.transmit(1) == Response(1, 0x40, 64, last=True)
    assert engine.releases == [0x40]


def test_core_reset_keeps_rows_and_clears_enables():
    engine = small_engine()
    engine.set_row(6, [5])
    engine.write_group_config(6, enable=1, weight=3)
    engine.notify(0x60, 64, 6)
    engine.drain_visits()

    engine.core_reset()
    assert engine.groups[6].row == frozenset({5})
    assert engine.groups[6].weight == 3
    assert not engine.groups[6].enable
    engine.finish_init()
    assert engine.transmit(5) == Response(5, empty=True)
    assert engine.releases == []


def test_eg_reset_held_until_initialization_ends():
    engine = small_engine()
    engine.set_row(6, [5])
    engine.write_group_config(6, enable=1, weight=1)
    engine.notify(0x60, 64, 6)
    engine.drain_visits()
    assert not engine.eg_reset

    engine.core_reset()
    assert engine.eg_reset
    with pytest.raises(RuntimeError):
        engine.transmit(5)
    with pytest.raises(RuntimeError):
        engine.notify(0x61, 64, 6)
    engine.finish_init()
    assert not engine.eg_reset

    trace = [("control", 1), ("row", 1, [0]), ("group", 1, 1, 1), ("reset",),
             ("ready",), ("req", 0)]
    out = Engine(groups=4, interfaces=4, handles=8).replay(trace)
    assert [e for e in out if e[0] == "eg_reset"] == [("eg_reset", True), ("eg_reset", False)]
    assert out[-1] == ("rsp", Response(0, empty=True))


def test_replay_and_compare_with_release_order_free():
    trace = [("control", 1), ("row", 2, [0, 1]), ("group", 2, 1, 1),
             ("ntf", 0x5, 64, 2), ("ntf", 0x6, 64, 2), ("drain",),
             ("req", 0), ("req", 1), ("req", 0), ("req", 1)]
    expected = Engine(groups=4, interfaces=4, handles=8).replay(trace)
    observed = list(expected)
    first, second = [i for i, entry in enumerate(observed) if entry[0] == "rel"]
    observed[first], observed[second] = observed[second], observed[first]
    assert compare_outputs(expected, observed) == []

    observed[-1] = ("rel", 0x7)
    assert compare_outputs(expected, observed) == ["released pointers differ"]


def good_port_trace():
    # group 2 goes to interfaces 0 and 1; packets A and B in one batch
    return [
        ("control", 0, 1),
        ("row", 1, 2, [0, 1], "OKAY"),
        ("group", 2, 2, 1, 1, "OKAY"),
        ("ntf", 10, 0xA, 64, 2),
        ("ntf", 11, 0xB, 64, 2),
        ("act", 20, 0),
        ("act", 21, 1),
        ("req", 22, 0),
        ("req", 23, 1),
        ("req", 24, 0),
        ("req", 25, 1),
        ("rsp", 26, 0, 0xA, 64, False, False),
        ("rsp", 27, 1, 0xA, 64, False, False),
        ("rel", 28, 0xA),
        ("rsp", 28, 0, 0xB, 64, True, False),
        ("rsp", 29, 1, 0xB, 64, True, False),
        ("rel", 30, 0xB),
    ]


def test_checker_accepts_good_trace():
    assert check_trace(good_port_trace(), groups=4, interfaces=4) == []


def test_checker_fails_on_bad_traces():
    swapped = good_port_trace()
    swapped[11] = ("rsp", 26, 0, 0xB, 64, False, False)
    swapped[14] = ("rsp", 28, 0, 0xA, 64, True, False)
    errors = check_trace(swapped, groups=4, interfaces=4)
    assert any("ahead of pointer 0xa" in e for e in errors)

    early_release = good_port_trace()
    early_release[13] = ("rel", 26, 0xA)
    errors = check_trace(early_release, groups=4, interfaces=4)
    assert any("released before its last copy" in e for e in errors)

    act_before_last = good_port_trace()
    act_before_last.append(("act", 27, 0))
    errors = check_trace(act_before_last, groups=4, interfaces=4)
    assert any("already tracked" in e for e in errors)

    lost_copy = good_port_trace()[:-2]
    errors = check_trace(lost_copy, groups=4, interfaces=4)
    assert any("never sent to [1]" in e for e in errors)


def test_checker_same_cycle_clear_before_set():
    trace = good_port_trace()
    trace += [("ntf", 31, 0xC, 64, 2), ("req", 40, 0), ("act", 44, 0),
              ("rsp", 44, 0, 0, 0, False, True), ("act", 45, 1),
              ("req", 46, 0), ("req", 47, 1),
              ("rsp", 50, 0, 0xC, 64, True, False), ("rsp", 51, 1, 0xC, 64, True, False),
              ("rel", 52, 0xC)]
    checker = TraceChecker(groups=4, interfaces=4)
    assert checker.check(trace) == []
    assert checker.finish(60) == []


def reset_port_trace():
    # interface 0 is tracked and a request for it is outstanding when eg_reset rises
    trace = good_port_trace()
    trace += [("ntf", 31, 0xC, 64, 2), ("act", 42, 0), ("act", 43, 1),
              ("req", 44, 0), ("reset", 45), ("eg_reset", 47, True),
              ("eg_reset", 178, False),
              ("control", 190, 1), ("group", 200, 2, 1, 1, "OKAY"),
              ("ntf", 210, 0xD, 64, 2), ("act", 221, 0), ("act", 222, 1),
              ("req", 223, 0), ("req", 224, 1),
              ("rsp", 228, 0, 0xD, 64, True, False), ("rsp", 229, 1, 0xD, 64, True, False),
              ("rel", 230, 0xD)]
    return trace


def test_checker_eg_reset_drops_outstanding_requests():
    assert check_trace(reset_port_trace(), groups=4, interfaces=4) == []


def test_checker_fails_on_traffic_under_eg_reset():
    late_response = reset_port_trace()
    late_response.append(("rsp", 48, 0, 0xC, 64, True, False))
    errors = check_trace(late_response, groups=4, interfaces=4)
    assert any("while eg_reset is high" in e for e in errors)

    early_request = reset_port_trace()
    early_request.append(("req", 100, 2))
    errors = check_trace(early_request, groups=4, interfaces=4)
    assert any("accepted while eg_reset is high" in e for e in errors)

    early_act = reset_port_trace()
    early_act.append(("act", 177, 3))
    errors = check_trace(early_act, groups=4, interfaces=4)
    assert any("eg_act on interface 3 while eg_reset is high" in e for e in errors)

    answered_after = reset_port_trace()
    answered_after.append(("rsp", 179, 0, 0, 0, False, True))
    errors = check_trace(answered_after, groups=4, interfaces=4)
    assert any("without a request" in e for e in errors)


def test_drain_one_interface_after_another_with_broadcast_backlog():
    # Sixteen packets of fan-out 256 queued, then single-copy arrivals while the
    # scheduler drains the interfaces one after another. Every interface gets
    # its packets in group order and every pointer comes back once.
    engine = Engine(groups=32, interfaces=256, handles=1024)
    engine.write_control(1)
    engine.set_row(0, range(256))
    engine.write_group_config(0, enable=1, weight=1)
    for group in range(1, 9):
        engine.set_row(group, [group * 31])
        engine.write_group_config(group, enable=1, weight=1)
    broadcast = [0x1000 + k for k in range(16)]
    for ptr in broadcast:
        engine.notify(ptr, 64, 0)
    engine.drain_visits()

    sent = {interface: [] for interface in range(256)}
    singles = []
    for interface in range(256):
        while True:
            response = engine.transmit(interface)
            if response.empty:
                break
            sent[interface].append(response.ptr)
            if response.last:
                break
        ptr = 0x2000 + interface
        engine.notify(ptr, 64, 1 + interface % 8)
        singles.append((ptr, (1 + interface % 8) * 31))
        engine.drain_visits()

    for interface in range(256):
        while not (response := engine.transmit(interface)).empty:
            sent[interface].append(response.ptr)
    for interface in range(256):
        assert [p for p in sent[interface] if p in broadcast] == broadcast
    for ptr, interface in singles:
        assert ptr in sent[interface]
    assert sorted(engine.releases) == sorted(broadcast + [p for p, _ in singles])
    assert not engine.live


def test_checker_accepts_waits():
    # The same traffic with the engine waiting: the notifications are accepted
    # later and further apart, and eg_act comes later. Nothing is wrong.
    slow = []
    for entry in good_port_trace():
        kind, cycle = entry[0], entry[1]
        if kind == "ntf":
            cycle += 3 * (entry[2] - 0xA)
        elif kind != "control" and kind != "row" and kind != "group":
            cycle += 40
        slow.append((kind, cycle) + entry[2:])
    assert check_trace(slow, groups=4, interfaces=4) == []

    # A wait that lets B overtake A on interface 1 is an error.
    overtaken = list(slow)
    overtaken[12] = ("rsp", 67, 1, 0xB, 64, False, False)
    overtaken[15] = ("rsp", 69, 1, 0xA, 64, True, False)
    errors = check_trace(overtaken, groups=4, interfaces=4)
    assert any("ahead of pointer 0xa" in e for e in errors)
