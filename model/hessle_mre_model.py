"""Transaction-level reference model and trace checker for Hessle-MRE."""

from collections import deque
from dataclasses import dataclass, field

GROUPS = 512
INTERFACES = 256
HANDLES = 1024
ROW_WORDS = 8
TRANSMIT_LATENCY = 9


@dataclass
class Group:
    enable: bool = False
    weight: int = 1
    row: frozenset = frozenset()

    @property
    def fanout(self):
        return len(self.row)


@dataclass
class Packet:
    ptr: int
    length: int
    group: int
    row: frozenset
    seq: int
    sent: set = field(default_factory=set)


@dataclass(frozen=True)
class Response:
    interface: int
    ptr: int = 0
    length: int = 0
    last: bool = False
    empty: bool = False


class Engine:
    """The engine at transaction level, with visits as explicit steps.

    Visits are not timed here: the caller decides when the replication server
    runs (visit or drain_visits), which fixes the batch boundaries.
    """

    def __init__(self, groups=GROUPS, interfaces=INTERFACES, handles=HANDLES):
        self.group_count = groups
        self.interface_count = interfaces
        self.handle_count = handles
        self.groups = [Group() for _ in range(groups)]
        self.stage = [0] * ROW_WORDS
        self.engine_enable = False
        self.core_reset()
        self.finish_init()

    # core reset keeps rows, weights and fan-out counts
    # eg_reset stays high until finish_init, and the scheduler forgets its
    # outstanding requests and tracked interfaces when it rises.
    def core_reset(self):
        self.eg_reset = True
        for group in self.groups:
            group.enable = False
        self.engine_enable = False
        self.sessions = [deque() for _ in range(self.group_count)]
        self.interfaces = [deque() for _ in range(self.interface_count)]
        self.live = {}
        self.seq = 0
        self.pick_pointer = self.group_count - 1
        self.credit = 0
        self.acts = []
        self.releases = []
        self.counters = dict.fromkeys(
            ("arrival", "drop", "copy", "transmit", "empty", "release"), 0)

    def finish_init(self):
        self.eg_reset = False

    # configuration
    def write_control(self, engine_enable):
        self.engine_enable = bool(engine_enable)

    def write_group_config(self, group, enable, weight):
        if not 0 <= group < self.group_count or not 1 <= weight <= 4:
            return "SLVERR"
        self.groups[group].enable = bool(enable)
        self.groups[group].weight = weight
        return "OKAY"

    def write_row_stage(self, word, value):
        self.stage[word] = value & 0xFFFFFFFF
        return "OKAY"

    def staged_row(self):
        return frozenset(32 * word + bit
                         for word in range(ROW_WORDS)
                         for bit in range(32)
                         if (self.stage[word] >> bit) & 1
                         and 32 * word + bit < self.interface_count)

    def idle(self, group):
        return not self.sessions[group]

    def commit_row(self, group):
        if not 0 <= group < self.group_count or not self.idle(group):
            return "SLVERR"
        self.groups[group].row = self.staged_row()
        return "OKAY"

    def set_row(self, group, interfaces):
        """Stage and commit in one call, for tests."""
        self.stage = [0] * ROW_WORDS
        for interface in interfaces:
            self.stage[interface // 32] |= 1 << (interface % 32)
        return self.commit_row(group)

    # arrival
    def accepts(self, group):
        return (0 <= group < self.group_count
                and self.groups[group].enable
                and self.groups[group].fanout > 0)

    def notify(self, ptr, length, group):
        if self.eg_reset:
            raise RuntimeError("notification accepted before initialization ended")
        if not self.accepts(group):
            self.counters["drop"] += 1
            self._release(ptr)
            return "dropped"
        if len(self.live) >= self.handle_count:
            raise RuntimeError("notification accepted with every handle in use")
        packet = Packet(ptr, length, group, self.groups[group].row, self.seq)
        self.seq += 1
        self.live[packet.seq] = packet
        self.sessions[group].append(packet)
        self.counters["arrival"] += 1
        return "queued"

    # replication server: weighted round robin over the active groups
    def _next_group(self):
        current = self.pick_pointer
        if self.credit > 0 and self.sessions[current]:
            self.credit -= 1
            return current
        for step in range(1, self.group_count + 1):
            group = (current + step) % self.group_count
            if self.sessions[group]:
                self.pick_pointer = group
                self.credit = self.groups[group].weight - 1
                return group
        return None

    def visit(self):
        """One visit: take the whole session queue and link it to every row interface."""
        group = self._next_group()
        if group is None:
            return None
        batch = list(self.sessions[group])
        self.sessions[group].clear()
        for interface in sorted(batch[0].row):
            queue = self.interfaces[interface]
            if not queue:
                self.acts.append(interface)
            queue.extend(batch)
            self.counters["copy"] += 1
        return group

    def drain_visits(self):
        while self.visit() is not None:
            pass

    # transmit
    def transmit(self, interface):
        if self.eg_reset:
            raise RuntimeError("request accepted while eg_reset is high")
        queue = self.interfaces[interface]
        if not queue:
            self.counters["empty"] += 1
            return Response(interface, empty=True)
        packet = queue.popleft()
        packet.sent.add(interface)
        self.counters["transmit"] += 1
        if packet.sent == packet.row:
            del self.live[packet.seq]
            self._release(packet.ptr)
        return Response(interface, packet.ptr, packet.length, last=not queue)

    def _release(self, ptr):
        self.releases.append(ptr)
        self.counters["release"] += 1

    # replay of a transaction trace with explicit visits
    def replay(self, events):
        """Run ('reset',), ('ready',), ('control', en), ('group', g, en, w),
        ('row', g, [ifaces]), ('ntf', ptr, len, g), ('visit',), ('drain',), ('req', i).
        A reset holds eg_reset high until the next ('ready',).
        Returns the output trace as ('act', i), ('rsp', Response), ('rel', ptr),
        ('cfg', response), ('ntf', outcome) and ('eg_reset', level) in the order
        they arise."""
        out = []
        for event in events:
            kind = event[0]
            acts_before = len(self.acts)
            releases_before = len(self.releases)
            if kind == "reset":
                self.core_reset()
                acts_before = releases_before = 0
                out.append(("eg_reset", True))
            elif kind == "ready":
                self.finish_init()
                out.append(("eg_reset", False))
            elif kind == "control":
                self.write_control(event[1])
            elif kind == "group":
                out.append(("cfg", self.write_group_config(*event[1:])))
            elif kind == "row":
                out.append(("cfg", self.set_row(*event[1:])))
            elif kind == "ntf":
                if not self.engine_enable:
                    raise ValueError("notification while the engine is disabled")
                out.append(("ntf", self.notify(*event[1:])))
            elif kind == "visit":
                self.visit()
            elif kind == "drain":
                self.drain_visits()
            elif kind == "req":
                out.append(("rsp", self.transmit(event[1])))
            else:
                raise ValueError(f"unknown event {event!r}")
            out.extend(("act", i) for i in self.acts[acts_before:])
            out.extend(("rel", p) for p in self.releases[releases_before:])
        return out


def compare_outputs(expected, observed):
    """Compare two output traces under the specification's freedoms.

    Responses and notification outcomes must match in order, eg_act must match
    in order for every interface, and releases are compared as a multiset
    because their order on pb_rel is free."""
    errors = []

    def pick(trace, kinds):
        return [entry for entry in trace if entry[0] in kinds]

    ordered = ("rsp", "ntf", "cfg", "eg_reset")
    if pick(expected, ordered) != pick(observed, ordered):
        errors.append("responses, notification outcomes, configuration responses or eg_reset differ")
    for interface in {e[1] for e in pick(expected + observed, ("act",))}:
        want = [e for e in expected if e == ("act", interface)]
        got = [e for e in observed if e == ("act", interface)]
        if want != got:
            errors.append(f"eg_act count differs on interface {interface}")
    if sorted(pick(expected, ("rel",))) != sorted(pick(observed, ("rel",))):
        errors.append("released pointers differ")
    return errors


class TraceChecker:
    """Checks a cycle-stamped port trace of the real engine.

    The engine decides when a visit takes a group, so the batch a packet joins
    and the order of packets of different groups on one interface are free.
    Everything else is checked: the drop rules, delivery of each packet exactly
    once to every interface of its row, per-group acceptance order on every
    interface, responses in request order within 9 cycles, eg_rsp_last and
    eg_rsp_empty against the queue, the eg_act
    set-and-clear rule, one release per pointer after its last copy, refused
    row commits, and eg_reset: nothing is accepted or answered while it is
    high, and requests still outstanding when it rises are never answered.
    Timing is free apart from the response latency, so an engine that waits
    (accepts later, links later, raises eg_act later) passes as long as it
    loses nothing and keeps the order.

    Events are tuples whose second field is the cycle:
    ('reset', c), ('control', c, en), ('group', c, g, en, w, resp),
    ('row', c, g, [ifaces], resp), ('ntf', c, ptr, len, g), ('req', c, i),
    ('rsp', c, i, ptr, len, last, empty), ('act', c, i), ('rel', c, ptr),
    ('eg_reset', c, level) for each change of eg_reset.
    Configuration events carry the cycle in which the write completed. A trace
    with eg_reset events discards the engine state where eg_reset rises, which
    is where the core reset takes effect; one without them does so at 'reset'.
    """

    def __init__(self, groups=GROUPS, interfaces=INTERFACES):
        self.group_count = groups
        self.interface_count = interfaces
        self.groups = [Group() for _ in range(groups)]
        self.errors = []
        self.eg_reset = False
        self.eg_reset_seen = False
        self._reset_state()

    def _reset_state(self):
        for group in self.groups:
            group.enable = False
        self.engine_enable = False
        self.seq = 0
        self.pending = {}          # seq -> Packet still owed to some interface
        self.dropped = []          # pointers dropped and not yet released
        self.releasable = []       # pointers whose last copy has been sent
        self.requests = deque()
        self.owed = [[] for _ in range(self.interface_count)]
        self.tracked = [False] * self.interface_count

    def fail(self, cycle, message):
        self.errors.append(f"cycle {cycle}: {message}")

    def check(self, events):
        order = {"reset": 0, "eg_reset": 0, "control": 1, "group": 1, "row": 1,
                 "rsp": 2, "act": 3, "rel": 4, "req": 5, "ntf": 6}
        events = sorted(events, key=lambda e: (e[1], order[e[0]]))
        self.eg_reset_seen = any(e[0] == "eg_reset" for e in events)
        for event in events:
            getattr(self, "_" + event[0])(*event[1:])
        return self.errors

    def finish(self, cycle):
        """Call once the engine has drained: nothing may still be owed."""
        for packet in self.pending.values():
            missing = sorted(packet.row - packet.sent)
            self.fail(cycle, f"pointer {packet.ptr:#x} never sent to {missing}")
        for ptr in self.dropped + self.releasable:
            self.fail(cycle, f"pointer {ptr:#x} never released")
        if self.requests:
            self.fail(cycle, f"{len(self.requests)} requests never answered")
        return self.errors

    # inputs
    def _reset(self, cycle):
        if not self.eg_reset_seen:
            self._reset_state()

    # The core reset drops the pointers it held without releasing them.
    def _eg_reset(self, cycle, level):
        if level and not self.eg_reset:
            self._reset_state()
        self.eg_reset = bool(level)

    def _control(self, cycle, enable):
        self.engine_enable = bool(enable)

    def _group(self, cycle, group, enable, weight, resp):
        legal = 0 <= group < self.group_count and 1 <= weight <= 4
        if resp != ("OKAY" if legal else "SLVERR"):
            self.fail(cycle, f"group {group} config answered {resp}")
        if legal:
            self.groups[group].enable = bool(enable)
            self.groups[group].weight = weight

    # A packet still owed somewhere may already be linked everywhere, so only
    # a refusal of a group with nothing owed is a certain error.
    def _row(self, cycle, group, interfaces, resp):
        if resp == "OKAY":
            self.groups[group].row = frozenset(interfaces)
        elif all(p.group != group for p in self.pending.values()):
            self.fail(cycle, f"row commit to idle group {group} refused")

    def _ntf(self, cycle, ptr, length, group):
        if self.eg_reset:
            self.fail(cycle, "notification accepted while eg_reset is high")
        if not self.engine_enable:
            self.fail(cycle, "notification accepted while the engine is disabled")
        in_range = 0 <= group < self.group_count
        if not in_range or not self.groups[group].enable or not self.groups[group].row:
            self.dropped.append(ptr)
            return
        packet = Packet(ptr, length, group, self.groups[group].row, self.seq)
        self.seq += 1
        self.pending[packet.seq] = packet
        for interface in packet.row:
            self.owed[interface].append(packet)

    def _req(self, cycle, interface):
        if self.eg_reset:
            self.fail(cycle, f"request for interface {interface} accepted while eg_reset is high")
            return
        self.requests.append((cycle, interface))

    # outputs
    def _act(self, cycle, interface):
        if self.eg_reset:
            self.fail(cycle, f"eg_act on interface {interface} while eg_reset is high")
        if self.tracked[interface]:
            self.fail(cycle, f"eg_act on interface {interface}, which is already tracked")
        self.tracked[interface] = True

    def _rsp(self, cycle, interface, ptr, length, last, empty):
        if self.eg_reset:
            self.fail(cycle, f"response on interface {interface} while eg_reset is high")
            return
        if not self.requests:
            self.fail(cycle, f"response on interface {interface} without a request")
            return
        asked_cycle, asked = self.requests.popleft()
        if asked != interface:
            self.fail(cycle, f"response for interface {interface}, request was for {asked}")
        if cycle - asked_cycle > TRANSMIT_LATENCY:
            self.fail(cycle, f"response {cycle - asked_cycle} cycles after its request")
        if empty:
            if ptr or length or last:
                self.fail(cycle, "eg_rsp_empty with a pointer, length or last")
            if self.tracked[interface]:
                self.fail(cycle, f"eg_rsp_empty on interface {interface}, which holds a packet")
            self.tracked[interface] = False
            return
        if not self.tracked[interface]:
            self.fail(cycle, f"packet on interface {interface} before its eg_act")
        packet = self._match(cycle, interface, ptr, length)
        if packet is not None:
            packet.sent.add(interface)
            if packet.sent == packet.row:
                del self.pending[packet.seq]
                self.releasable.append(packet.ptr)
        if last:
            self.tracked[interface] = False

    def _match(self, cycle, interface, ptr, length):
        owed = self.owed[interface]
        for index, packet in enumerate(owed):
            if packet.ptr == ptr and packet.length == length:
                earlier = [p for p in owed[:index] if p.group == packet.group]
                if earlier:
                    self.fail(cycle, f"pointer {ptr:#x} on interface {interface} "
                                     f"ahead of pointer {earlier[0].ptr:#x} of its group")
                del owed[index]
                return packet
        self.fail(cycle, f"pointer {ptr:#x} (length {length}) not owed to interface {interface}")
        return None

    def _rel(self, cycle, ptr):
        for waiting in (self.releasable, self.dropped):
            if ptr in waiting:
                waiting.remove(ptr)
                return
        self.fail(cycle, f"pointer {ptr:#x} released before its last copy or twice")


def check_trace(events, groups=GROUPS, interfaces=INTERFACES, drained=True):
    checker = TraceChecker(groups, interfaces)
    checker.check(events)
    if drained:
        last_cycle = max((e[1] for e in events), default=0)
        checker.finish(last_cycle)
    return checker.errors
