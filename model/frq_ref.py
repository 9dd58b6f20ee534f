import json
import sys
from collections import deque
from dataclasses import dataclass, field

PORTS = 8
STREAMS = 8
CHANNELS = 2
TAGS_PER_CHANNEL = 256
ROB_LINES = 128
WDB_LINES = 64
STREAM_QDEPTH = 8
LINE_BYTES = 64
COUNTER_MAX = 0xFFFF_FFFF

STATUS_OK = 0
STATUS_FABRIC_ERROR = 1
STATUS_TIMED_OUT = 2

CSR_RESET = {
    "CTRL": 0x0000_0007,
    "TIMEOUT": 0x0000_0100,
    "RSP_BOUND": 0x0000_0080,
    "RETRY_LIMIT": 0x0000_0003,
    "POOL_CAP": 0x0100_0100,
}

COUNTERS = ("REQ_COUNT", "CPL_COUNT", "REISSUE_COUNT", "TIMEOUT_COUNT", "STRAY_COUNT", "ERR_LOG")


class ContractError(Exception):
    pass


# fabric behaviour of one issue

@dataclass(frozen=True)
class Answer:
    delay: int = 8
    status: int = STATUS_OK
    data: bytes | None = None


@dataclass(frozen=True)
class Lost:
    performed: bool = False
    delay: int = 8


LOST = Lost()


# stimulus

@dataclass
class Request:
    time: int
    port: int
    stream: int
    host_tag: int
    write: bool = False
    address: int = 0
    data: bytes | None = None
    fabric: tuple = ()
    late: tuple = ()


@dataclass
class LinkReset:
    time: int
    port: int


@dataclass
class CoreReset:
    time: int


@dataclass
class Stray:
    time: int
    channel: int
    tag: int
    write: bool = False


@dataclass
class CsrWrite:
    time: int
    name: str
    value: int


# results

@dataclass
class Completion:
    port: int
    stream: int
    host_tag: int
    write: bool
    status: int
    data: bytes | None
    time: int


@dataclass
class FabricRequest:
    time: int
    channel: int
    tag: int
    write: bool
    reissue: bool
    address: int
    port: int
    stream: int
    host_tag: int


@dataclass
class Result:
    completions: dict
    counters: dict
    fabric_requests: list
    dropped: list
    pending: list
    end_time: int

    def stream_order(self, port, stream):
        return [c.host_tag for c in self.completions[port] if c.stream == stream]


def line_pattern(address):
    line = (address >> 6) & 0xFFFF_FFFF
    return bytes(((line * 7) + index) & 0xFF for index in range(LINE_BYTES))


@dataclass
class _Flight:
    request: Request
    slot: int
    stale: bool = False
    channel: int | None = None
    tag: int | None = None
    retries: int = 0
    last_issue: int = 0
    issue_times: list = field(default_factory=list)
    answered: bool = False
    status: int | None = None
    data: bytes | None = None
    written: bool = False


class FrqModel:

    def __init__(self, stream_qdepth=STREAM_QDEPTH, default_delay=8):
        if stream_qdepth % 2 or not 4 <= stream_qdepth <= 12:
            raise ValueError("STREAM_QDEPTH must be even, 4 to 12")
        self.stream_slots = stream_qdepth // 2
        self.default_delay = default_delay
        self.memory = {}
        self.completions = {port: [] for port in range(PORTS)}
        self.fabric_requests = []
        self.dropped = []
        self.rx_fifo = {port: deque() for port in range(PORTS)}
        self.credit_hold = [False] * PORTS
        self._core_reset()

    # core domain

    def _core_reset(self):
        self.csr = dict(CSR_RESET)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.slots = {(port, stream): [None] * self.stream_slots
                      for port in range(PORTS) for stream in range(STREAMS)}
        self.admit_ptr = {key: 0 for key in self.slots}
        self.due_ptr = {key: 0 for key in self.slots}
        self.ungranted = {port: deque() for port in range(PORTS)}
        self.tags = [[None] * TAGS_PER_CHANNEL for _ in range(CHANNELS)]
        self.quarantine = {}
        self.freeing = []
        self.rob_free = [ROB_LINES] * CHANNELS
        self.wdb_free = [WDB_LINES] * CHANNELS
        self.arrivals = []
        self.round_robin = 0
        self.credit_hold = [False] * PORTS

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _pool_cap(self, channel):
        cap = (self.csr["POOL_CAP"] >> (16 * channel)) & 0x1FF
        return max(1, min(TAGS_PER_CHANNEL, cap))

    def _tags_held(self, channel):
        return sum(1 for owner in self.tags[channel] if owner is not None)

    def _bound(self):
        return (self.csr["RSP_BOUND"] & 0xFFFF) * 16

    def _timeout(self):
        return max(self.csr["TIMEOUT"] & 0xFFFF, self.csr["RSP_BOUND"] & 0xFFFF) * 16

    def _retry_limit(self):
        return self.csr["RETRY_LIMIT"] & 0xF

    def tags_used(self):
        return self._tags_held(0) | (self._tags_held(1) << 16)

    # events

    def _apply(self, event, now):
        if isinstance(event, Request):
            if self.credit_hold[event.port]:
                raise ContractError(f"port {event.port} sent a request before its receive credits returned")
            self.rx_fifo[event.port].append(event)
        elif isinstance(event, LinkReset):
            self._link_reset(event.port, now)
        elif isinstance(event, CoreReset):
            for flights in self.slots.values():
                for flight in flights:
                    if flight is not None:
                        self.dropped.append(("core reset", flight.request))
            self._core_reset()
        elif isinstance(event, Stray):
            self._stray(event)
        elif isinstance(event, CsrWrite):
            if event.name in COUNTERS:
                self.counters[event.name] = 0
            elif event.name in CSR_RESET:
                self.csr[event.name] = event.value & 0xFFFF_FFFF
            else:
                raise KeyError(event.name)
        else:
            raise TypeError(event)

    def _link_reset(self, port, now):
        while self.rx_fifo[port]:
            self.dropped.append(("link reset, not admitted", self.rx_fifo[port].popleft()))
        stale = False
        for stream in range(STREAMS):
            for flight in self.slots[(port, stream)]:
                if flight is not None:
                    flight.stale = True
                    stale = True
        self.credit_hold[port] = stale

    def _stray(self, event):
        owner = self.tags[event.channel][event.tag]
        if owner is not None and not owner.answered:
            raise ContractError(f"stray answer for outstanding tag {event.channel}:{event.tag}")
        self._count("STRAY_COUNT", 1 if event.write else 2)

    # admission and grant

    def _admit(self):
        for port in range(PORTS):
            if not self.rx_fifo[port]:
                continue
            request = self.rx_fifo[port][0]
            key = (port, request.stream)
            busy = sum(1 for flight in self.slots[key] if flight is not None)
            if busy == self.stream_slots:
                continue
            slot = self.admit_ptr[key]
            assert self.slots[key][slot] is None
            self.rx_fifo[port].popleft()
            flight = _Flight(request, slot)
            self.slots[key][slot] = flight
            self.admit_ptr[key] = (slot + 1) % self.stream_slots
            self.ungranted[port].append(flight)

    def _channel_takes(self, channel, flight):
        if not (self.csr["CTRL"] >> channel) & 1:
            return False
        if self._tags_held(channel) >= self._pool_cap(channel):
            return False
        if None not in self.tags[channel]:
            return False
        if flight.request.write:
            return self.wdb_free[channel] > 0
        return self.rob_free[channel] > 0

    def _grant(self, now):
        free_channels = list(range(CHANNELS))
        last = None
        for step in range(PORTS):
            port = (self.round_robin + step) % PORTS
            if not free_channels or not self.ungranted[port]:
                continue
            flight = self.ungranted[port][0]
            for channel in free_channels:
                if self._channel_takes(channel, flight):
                    break
            else:
                continue
            free_channels.remove(channel)
            self.ungranted[port].popleft()
            tag = self.tags[channel].index(None)
            self.tags[channel][tag] = flight
            flight.channel = channel
            flight.tag = tag
            if flight.request.write:
                self.wdb_free[channel] -= 1
            else:
                self.rob_free[channel] -= 1
            self._count("REQ_COUNT")
            self._issue(flight, now)
            last = port
        if last is not None:
            self.round_robin = (last + 1) % PORTS

    # fabric

    def _behaviour(self, flight, issue):
        if issue < len(flight.request.fabric):
            return flight.request.fabric[issue]
        return Answer(self.default_delay)

    def _issue(self, flight, now):
        issue = len(flight.issue_times)
        flight.issue_times.append(now)
        flight.last_issue = now
        request = flight.request
        self.fabric_requests.append(FabricRequest(
            now, flight.channel, (flight.channel << 8) | flight.tag, request.write, issue > 0,
            (request.address >> 6) << 6, request.port, request.stream, request.host_tag))
        behaviour = self._behaviour(flight, issue)
        if behaviour.delay > self._bound():
            raise ContractError("answer later than the response bound")
        if isinstance(behaviour, Answer):
            self.arrivals.append((now + behaviour.delay, flight, issue, behaviour))
        elif behaviour.performed:
            self.arrivals.append((now + behaviour.delay, flight, issue, None))
        for late_issue, delay in flight.request.late:
            if late_issue == issue:
                self.arrivals.append((now + delay, flight, issue, "late"))

    def _perform(self, flight, now):
        request = flight.request
        address = request.address & ~(LINE_BYTES - 1)
        if request.write:
            if not flight.written:
                self.memory[address] = bytes(request.data or bytes(LINE_BYTES))
                flight.written = True
            return None
        return self.memory.get(address, line_pattern(address))

    def _arrive(self, now):
        due = [arrival for arrival in self.arrivals if arrival[0] <= now]
        self.arrivals = [arrival for arrival in self.arrivals if arrival[0] > now]
        for _, flight, issue, behaviour in due:
            beats = 1 if flight.request.write else 2
            owner = self.tags[flight.channel][flight.tag]
            if behaviour is None:
                if owner is flight:
                    self._perform(flight, now)
                continue
            if behaviour == "late" or owner is not flight or flight.answered:
                if owner is not None and owner is not flight and not owner.answered:
                    raise ContractError("late answer reached the next owner of its tag")
                self._count("STRAY_COUNT", beats)
                continue
            data = self._perform(flight, now)
            flight.answered = True
            flight.status = STATUS_OK if behaviour.status == 0 else STATUS_FABRIC_ERROR
            if flight.request.write:
                flight.data = None
            elif flight.status != STATUS_OK:
                flight.data = bytes(LINE_BYTES)
            else:
                flight.data = behaviour.data if behaviour.data is not None else data
            self._release_tag(flight, now)

    def _release_tag(self, flight, now):
        if flight.retries:
            self.quarantine[(flight.channel, flight.tag)] = flight.last_issue + self._bound()
        else:
            self.freeing.append((flight.channel, flight.tag))

    # timeout scanner

    def _scan(self, now):
        if not (self.csr["CTRL"] >> 2) & 1:
            return
        for channel in range(CHANNELS):
            for flight in self.tags[channel]:
                if flight is None or flight.answered:
                    continue
                if now < flight.last_issue + self._timeout():
                    continue
                if flight.retries < self._retry_limit():
                    flight.retries += 1
                    self._count("REISSUE_COUNT")
                    self._issue(flight, now)
                    continue
                flight.answered = True
                flight.status = STATUS_TIMED_OUT
                flight.data = None if flight.request.write else bytes(LINE_BYTES)
                self._count("TIMEOUT_COUNT")
                request = flight.request
                self.counters["ERR_LOG"] = ((1 << 31) | (request.port << 24) | (request.stream << 16)
                                            | (flight.channel << 8) | flight.tag)
                self.quarantine[(flight.channel, flight.tag)] = flight.last_issue + self._bound()

    def _free_tags(self, now):
        for channel, tag in self.freeing:
            self.tags[channel][tag] = None
        self.freeing = []
        for key, release in list(self.quarantine.items()):
            if now >= release:
                channel, tag = key
                self.tags[channel][tag] = None
                del self.quarantine[key]

    # completions in stream order

    def _complete(self, now):
        for key, flights in self.slots.items():
            while True:
                slot = self.due_ptr[key]
                flight = flights[slot]
                if flight is None or flight.status is None:
                    break
                flights[slot] = None
                self.due_ptr[key] = (slot + 1) % self.stream_slots
                if flight.request.write:
                    self.wdb_free[flight.channel] += 1
                else:
                    self.rob_free[flight.channel] += 1
                self._count("CPL_COUNT")
                request = flight.request
                if flight.stale:
                    self.dropped.append(("stale", request))
                    continue
                self.completions[request.port].append(Completion(
                    request.port, request.stream, request.host_tag, request.write,
                    flight.status, flight.data, now))
        for port in range(PORTS):
            if self.credit_hold[port]:
                self.credit_hold[port] = any(
                    flight is not None and flight.stale
                    for stream in range(STREAMS) for flight in self.slots[(port, stream)])

    def _busy(self):
        return (self.arrivals or self.quarantine or self.freeing
                or any(self.rx_fifo.values())
                or any(flight is not None for flights in self.slots.values() for flight in flights))

    def _stuck(self):
        # with the timeout disabled a lost answer holds its stream for ever
        if self.arrivals or self.quarantine or self.freeing:
            return False
        if (self.csr["CTRL"] >> 2) & 1 and any(
                flight is not None and not flight.answered for owners in self.tags for flight in owners):
            return False
        return True

    def _snapshot(self):
        return (self.counters["REQ_COUNT"], self.counters["CPL_COUNT"], self.counters["REISSUE_COUNT"],
                self.counters["TIMEOUT_COUNT"], sum(len(fifo) for fifo in self.rx_fifo.values()),
                sum(len(waiting) for waiting in self.ungranted.values()), self.tags_used())

    def run(self, events, limit=1_000_000):
        timetable = sorted(enumerate(events), key=lambda item: (item[1].time, item[0]))
        queue = deque(event for _, event in timetable)
        now = 0
        idle = 0
        while now < limit:
            before = self._snapshot()
            self._free_tags(now)
            while queue and queue[0].time <= now:
                self._apply(queue.popleft(), now)
            self._arrive(now)
            self._scan(now)
            self._complete(now)
            self._admit()
            self._grant(now)
            if not queue and not self._busy():
                break
            idle = idle + 1 if self._snapshot() == before else 0
            if not queue and idle > 1 and self._stuck():
                break
            now += 1
        pending = [flight.request for flights in self.slots.values() for flight in flights if flight is not None]
        counters = dict(self.counters)
        counters["TAGS_USED"] = self.tags_used()
        return Result(self.completions, counters, self.fabric_requests, self.dropped, pending, now)


def run(events, **options):
    return FrqModel(**options).run(events)


# scenario files: a JSON list of events, each with a "type" of request,
# link_reset, core_reset, stray or csr_write and the fields of its class

def _fabric(entries):
    behaviour = []
    for entry in entries:
        if entry.get("lost"):
            behaviour.append(Lost(entry.get("performed", False), entry.get("delay", 8)))
        else:
            data = bytes.fromhex(entry["data"]) if "data" in entry else None
            behaviour.append(Answer(entry.get("delay", 8), entry.get("status", 0), data))
    return tuple(behaviour)


def load_events(items):
    events = []
    for item in items:
        fields = dict(item)
        kind = fields.pop("type")
        if kind == "request":
            if "data" in fields:
                fields["data"] = bytes.fromhex(fields["data"])
            fields["fabric"] = _fabric(fields.get("fabric", ()))
            fields["late"] = tuple(tuple(late) for late in fields.get("late", ()))
            events.append(Request(**fields))
        elif kind == "link_reset":
            events.append(LinkReset(**fields))
        elif kind == "core_reset":
            events.append(CoreReset(**fields))
        elif kind == "stray":
            events.append(Stray(**fields))
        elif kind == "csr_write":
            events.append(CsrWrite(**fields))
        else:
            raise ValueError(kind)
    return events


def result_json(result):
    return {
        "completions": {
            str(port): [{"stream": c.stream, "host_tag": c.host_tag, "write": c.write, "status": c.status,
                         "data": c.data.hex() if c.data is not None else None}
                        for c in completions]
            for port, completions in result.completions.items()},
        "counters": result.counters,
        "fabric_requests": [{"channel": r.channel, "tag": r.tag, "write": r.write, "reissue": r.reissue,
                             "port": r.port, "stream": r.stream, "host_tag": r.host_tag}
                            for r in result.fabric_requests],
        "dropped": [[reason, request.port, request.stream, request.host_tag] for reason, request in result.dropped],
        "pending": [[request.port, request.stream, request.host_tag] for request in result.pending],
    }


def main(argv):
    if len(argv) != 2:
        print("usage: frq_ref.py SCENARIO.json", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        scenario = json.load(handle)
    result = FrqModel(scenario.get("stream_qdepth", STREAM_QDEPTH)).run(load_events(scenario["events"]))
    json.dump(result_json(result), sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
