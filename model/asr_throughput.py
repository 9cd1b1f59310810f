#!/usr/bin/env python3
# ----------------------------------------------------------------------
# asr_throughput.py : cycle model of the resolver pipeline
# ----------------------------------------------------------------------

import argparse
import heapq
import random
from collections import defaultdict, deque
from dataclasses import dataclass, fields, replace

LANES = 4
BANKS = 4

# ----------------------------------------------------------------------
# Fixed timing, in core_clk cycles
# ----------------------------------------------------------------------

CTX_INIT_CYCLES = 256
CREDIT_START    = 16
LOOKUP_CYCLES   = 4
INSTALL_MARKER  = 4
FETCH_SEND      = 2
FILL_TO_INSTALL = 2
FILL_TO_READY   = 1
SATURATION      = 4


@dataclass
class Settings:
    window_depth:     int   = 4
    output_slots:     int   = 8
    mq_depth:         int   = 8
    tracker_entries:  int   = 24
    fill_buffers:     int   = 4
    fetch_credits:    int   = 16
    fill_latency:     int   = 40
    replay_latency:   int   = 3
    hit_rate:         float = 0.95
    output_ready:     float = 1.0
    ready_sees_issue: int   = 0
    stalled_lane:     int   = -1
    warmup:           int   = 2000
    cycles:           int   = 60000
    seed:             int   = 1


# ----------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------

class UniformTraffic:
    def __init__(self, hit_rate, seed):
        self.hit_rate = hit_rate
        self.random = random.Random(seed)

    def next(self, lane):
        return self.random.randrange(BANKS), self.random.random() < self.hit_rate


class ConflictFreeTraffic:
    def __init__(self):
        self.count = [0] * LANES

    def next(self, lane):
        bank = (lane + self.count[lane]) % BANKS
        self.count[lane] += 1
        return bank, True


# ----------------------------------------------------------------------
# Pipeline records
# ----------------------------------------------------------------------

class Request:
    __slots__ = ("lane", "bank", "hit", "accepted")

    def __init__(self, lane, bank, hit, accepted):
        self.lane = lane
        self.bank = bank
        self.hit = hit
        self.accepted = accepted


class Entry:
    __slots__ = ("index", "request", "buffer", "refetch")

    def __init__(self, index, request):
        self.index = index
        self.request = request
        self.buffer = None
        self.refetch = False


class FillBuffer:
    __slots__ = ("matching", "waiters")

    def __init__(self):
        self.matching = True
        self.waiters = 0


class Lane:
    def __init__(self):
        self.ingress = None
        self.context = None
        self.check = None
        self.window = []
        self.slots_used = 0
        self.shown_free = 0
        self.in_flight = 0
        self.filled = deque()
        self.ready = deque()
        self.yielded = deque()
        self.accept_pointer = 0
        self.stolen = False
        self.issued = 0


class Bank:
    def __init__(self):
        self.grant_pointer = 0
        self.installs = deque()
        self.blocked_until = -1
        self.install_free_at = 0
        self.pipeline = deque()
        self.queue = deque()


@dataclass
class Result:
    resolutions_per_cycle: float
    hit_latency_mean:      float
    hit_latency_max:       int
    miss_latency_mean:     float
    tracker_peak:          int
    fill_buffers_peak:     int
    lane_peak:             int
    yields:                int


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

class Model:
    def __init__(self, settings, traffic, offer_interval=1):
        self.settings = settings
        self.traffic = traffic
        self.offer_interval = offer_interval
        self.lanes = [Lane() for _ in range(LANES)]
        self.banks = [Bank() for _ in range(BANKS)]
        self.events = defaultdict(list)
        self.sink = random.Random(settings.seed + 1)
        self.cycle = 0

        self.used = 0
        self.free_indices = list(range(settings.tracker_entries))
        self.queued = {}
        self.fetch_pointer = 0
        self.fetch_credits = 0
        self.merge_pointer = 0
        self.admit_pointer = 0
        self.fabric = deque()
        self.fabric_fill_credits = 0
        self.buffers_in_use = 0

        self.measure_from = settings.warmup
        self.measure_to = settings.warmup + settings.cycles
        self.taken = 0
        self.hit_latency = []
        self.miss_latency = []
        self.tracker_peak = 0
        self.fill_buffers_peak = 0
        self.lane_peak = 0
        self.yields = 0

        # Both links start empty and are filled by one pulse per cycle.
        for k in range(settings.fetch_credits):
            self.at(CREDIT_START + k + 1, self.fetch_credit_arrive)
        for k in range(settings.fill_buffers):
            self.at(CREDIT_START + k + 1, self.fill_credit_arrive)

    def at(self, cycle, action, *args):
        self.events[cycle].append((action, args))

    def run(self):
        for cycle in range(self.measure_to):
            self.step(cycle)
        hits = self.hit_latency or [0]
        misses = self.miss_latency or [0]
        return Result(resolutions_per_cycle=self.taken / self.settings.cycles,
                      hit_latency_mean=sum(hits) / len(hits),
                      hit_latency_max=max(hits),
                      miss_latency_mean=sum(misses) / len(misses),
                      tracker_peak=self.tracker_peak,
                      fill_buffers_peak=self.fill_buffers_peak,
                      lane_peak=self.lane_peak,
                      yields=self.yields)

    # Events due at cycle t are the register updates of edge t. The
    # calls after them are the logic of cycle t, which sees those
    # registers and schedules what it changes for later edges.
    def step(self, t):
        self.cycle = t
        for action, args in self.events.pop(t, ()):
            action(*args)

        # The lane shows its free slots from registers, so the replay
        # and the grant of one cycle both see the count at its start.
        for lane in self.lanes:
            lane.shown_free = self.settings.output_slots - lane.slots_used

        self.take_outputs(t)
        self.select_replays(t)
        self.queue_refetches()
        self.issue_fetch(t)
        self.start_installs(t)
        self.allocate(t)
        self.merge(t)
        self.send_fill(t)
        self.advance_front(t)

        self.tracker_peak = max(self.tracker_peak, self.used)
        self.fill_buffers_peak = max(self.fill_buffers_peak, self.buffers_in_use)
        self.lane_peak = max(self.lane_peak, max(lane.in_flight for lane in self.lanes))

    # ------------------------------------------------------------------
    # Output queues
    # ------------------------------------------------------------------

    def take_outputs(self, t):
        measuring = self.measure_from <= t < self.measure_to
        for l, lane in enumerate(self.lanes):
            if not lane.filled or self.sink.random() >= self.settings.output_ready:
                continue
            if l == self.settings.stalled_lane:
                continue
            request = lane.filled.popleft()
            self.at(t + 1, self.free_slot, lane)
            if measuring:
                self.taken += 1
                latency = t + 1 - request.accepted
                (self.hit_latency if request.hit else self.miss_latency).append(latency)

    def free_slot(self, lane):
        lane.slots_used -= 1

    # ------------------------------------------------------------------
    # Replay paths
    # ------------------------------------------------------------------

    def select_replays(self, t):
        for lane in self.lanes:
            if not lane.ready:
                continue
            if lane.shown_free > 0:
                entry = lane.ready.popleft()
                lane.slots_used += 1
                self.at(t + self.settings.replay_latency, self.finish_replay, lane, entry)

            # An entry that cannot replay while every fill buffer is in use
            # lets its buffer go, so a stalled output never holds all four.
            elif self.buffers_in_use == self.settings.fill_buffers:
                entry = lane.ready.popleft()
                self.drop_buffer(entry, t)
                lane.yielded.append(entry)
                self.yields += 1

    def finish_replay(self, lane, entry):
        lane.filled.append(entry.request)
        lane.in_flight -= 1
        self.drop_buffer(entry, self.cycle)
        heapq.heappush(self.free_indices, entry.index)
        self.used -= 1

    def drop_buffer(self, entry, edge):
        entry.buffer.waiters -= 1
        self.release_buffer(entry.buffer, edge)
        entry.buffer = None

    # A yielded entry fetches its descriptor again under its own ID once
    # its lane shows a free slot.
    def queue_refetches(self):
        for lane in self.lanes:
            if lane.yielded and lane.shown_free > 0:
                entry = lane.yielded.popleft()
                entry.refetch = True
                self.at(self.cycle + 1, self.queued.__setitem__, entry.index, entry)

    # ------------------------------------------------------------------
    # Fetch link
    # ------------------------------------------------------------------

    def issue_fetch(self, t):
        if self.fetch_credits == 0 or not self.queued:
            return
        later = [index for index in self.queued if index >= self.fetch_pointer]
        index = min(later) if later else min(self.queued)
        entry = self.queued.pop(index)
        self.fetch_pointer = index + 1
        self.fetch_credits -= 1

        # The base is read again from the lane's context copy, which
        # holds that lane's front end for the cycle.
        self.lanes[entry.request.lane].stolen = True
        self.at(t + FETCH_SEND, self.fabric_receive, t + FETCH_SEND, entry)

    def fabric_receive(self, edge, entry):
        self.fabric.append((edge + self.settings.fill_latency, entry))

    def fetch_credit_arrive(self):
        self.fetch_credits += 1

    # ------------------------------------------------------------------
    # Fill link
    # ------------------------------------------------------------------

    def send_fill(self, t):
        if self.fabric_fill_credits == 0 or not self.fabric or self.fabric[0][0] > t + 1:
            return
        _, entry = self.fabric.popleft()
        self.fabric_fill_credits -= 1
        self.at(t + 1, self.fill_arrive, t + 1, entry)
        self.at(t + 2, self.fetch_credit_arrive)

    def fill_arrive(self, cycle, entry):
        buffer = FillBuffer()
        buffer.waiters = 1
        entry.buffer = buffer
        self.buffers_in_use += 1
        assert self.buffers_in_use <= self.settings.fill_buffers
        self.at(cycle + FILL_TO_READY, self.wake, entry)

        # A refetch is not installed and serves its own entry alone.
        if entry.refetch:
            buffer.matching = False
            entry.refetch = False
        else:
            self.banks[entry.request.bank].installs.append((cycle + FILL_TO_INSTALL, buffer))

    def wake(self, entry):
        self.lanes[entry.request.lane].ready.append(entry)

    def release_buffer(self, buffer, edge):
        if buffer.matching or buffer.waiters:
            return
        self.buffers_in_use -= 1
        self.at(edge + 1, self.fill_credit_arrive)

    def fill_credit_arrive(self):
        self.fabric_fill_credits += 1

    # ------------------------------------------------------------------
    # Banks
    # ------------------------------------------------------------------

    def queue_credit(self, bank, t):
        while bank.pipeline and bank.pipeline[0] < t - 3:
            bank.pipeline.popleft()
        in_flight = sum(1 for cycle in bank.pipeline if cycle < t)
        return len(bank.queue) + in_flight + 1 <= self.settings.mq_depth

    def start_installs(self, t):
        for bank in self.banks:
            if not bank.installs or bank.installs[0][0] > t or bank.install_free_at > t:
                continue
            if not self.queue_credit(bank, t):
                continue
            _, buffer = bank.installs.popleft()

            # IS reads the set and TC writes it, so the bank grants
            # nothing in either cycle.
            bank.blocked_until = t + 1
            bank.install_free_at = t + 2
            bank.pipeline.append(t)
            self.at(t + INSTALL_MARKER, bank.queue.append, buffer)

    # A miss gives its slot back one cycle after XR.
    def finish_lookup(self, lane, bank, request):
        if request.hit:
            lane.filled.append(request)
            lane.in_flight -= 1
            self.used -= 1
        else:
            self.at(self.cycle + 1, self.free_slot, lane)
            bank.queue.append(request)

    # ------------------------------------------------------------------
    # Allocator
    # ------------------------------------------------------------------

    def allocate(self, t):
        settings = self.settings
        free_new = min(SATURATION, settings.tracker_entries - self.used)

        # Request: one slot is kept for a replay of the same cycle, and a
        # lane holds at most half of the tracker.
        candidates = []
        for lane in self.lanes:
            oldest = {}
            if lane.shown_free >= 2 and 2 * lane.in_flight < settings.tracker_entries:
                for request in lane.window:
                    oldest.setdefault(request.bank, request)
            candidates.append(oldest)

        # Grant
        grants = [[] for _ in range(LANES)]
        for b, bank in enumerate(self.banks):
            if bank.blocked_until >= t or not self.queue_credit(bank, t):
                continue
            for k in range(LANES):
                l = (bank.grant_pointer + k) % LANES
                if b in candidates[l]:
                    grants[l].append(b)
                    break

        # Accept
        accepted = []
        for k in range(LANES):
            l = (self.admit_pointer + k) % LANES
            lane = self.lanes[l]
            for j in range(BANKS):
                b = (lane.accept_pointer + j) % BANKS
                if b in grants[l]:
                    accepted.append((l, b))
                    break

        # The tracker reserves an entry for every new request, so
        # acceptances beyond its free count are dropped for the cycle.
        if len(accepted) > free_new:
            accepted = accepted[:max(free_new, 0)]
            self.admit_pointer = (self.admit_pointer + 1) % LANES

        for l, b in accepted:
            lane = self.lanes[l]
            bank = self.banks[b]
            request = candidates[l][b]
            lane.window.remove(request)
            lane.issued = 1
            lane.slots_used += 1
            lane.in_flight += 1
            self.used += 1
            bank.grant_pointer = (l + 1) % LANES
            lane.accept_pointer = (b + 1) % BANKS
            bank.pipeline.append(t)
            self.at(t + LOOKUP_CYCLES, self.finish_lookup, lane, bank, request)

    # ------------------------------------------------------------------
    # Merge port
    # ------------------------------------------------------------------

    def merge(self, t):
        for k in range(BANKS):
            b = (self.merge_pointer + k) % BANKS
            queue = self.banks[b].queue
            if not queue:
                continue
            record = queue.popleft()
            self.merge_pointer = (b + 1) % BANKS

            if isinstance(record, FillBuffer):
                record.matching = False
                self.release_buffer(record, t + 1)
                return

            # Every miss of the workload has its own key, so each one
            # becomes a primary with its own fetch.
            entry = Entry(heapq.heappop(self.free_indices), record)
            self.at(t + 1, self.queued.__setitem__, entry.index, entry)
            return

    # ------------------------------------------------------------------
    # Lane front end
    # ------------------------------------------------------------------

    def advance_front(self, t):
        edge = t + 1
        offering = edge >= CTX_INIT_CYCLES and edge % self.offer_interval == 0
        for l, lane in enumerate(self.lanes):
            if lane.stolen:
                lane.stolen = False
            else:
                if lane.check is not None:
                    lane.window.append(lane.check)
                lane.check = lane.context
                lane.context = None
                # reqN_ready comes from registers, so the entry that a
                # bank took in this cycle is still counted.
                claimed = (lane.check is not None) + len(lane.window)
                if not self.settings.ready_sees_issue:
                    claimed += lane.issued
                if lane.ingress is not None and claimed < self.settings.window_depth:
                    lane.context = lane.ingress
                    lane.ingress = None

            lane.issued = 0
            if lane.ingress is None and offering:
                bank, hit = self.traffic.next(l)
                lane.ingress = Request(l, bank, hit, edge)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def sustained(settings):
    return Model(settings, UniformTraffic(settings.hit_rate, settings.seed)).run()


def peak(settings):
    settings = replace(settings, output_ready=1.0)
    return Model(settings, ConflictFreeTraffic()).run()


# One request per lane every 16 cycles, each lane to its own bank
def latency(settings):
    settings = replace(settings, output_ready=1.0, cycles=4000)
    return Model(settings, ConflictFreeTraffic(), offer_interval=16).run()


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the seim-asr pipeline")
    for item in fields(Settings):
        parser.add_argument("--" + item.name.replace("_", "-"), type=item.type, default=item.default)
    settings = Settings(**vars(parser.parse_args()))

    load = sustained(settings)
    best = peak(settings)
    quiet = latency(settings)

    for item in fields(Settings):
        print(f"{item.name:<22} {getattr(settings, item.name)}")
    print(f"{'hit_latency_mean':<22} {load.hit_latency_mean:.2f}")
    print(f"{'miss_latency_mean':<22} {load.miss_latency_mean:.2f}")
    print(f"{'tracker_peak':<22} {load.tracker_peak}")
    print(f"{'fill_buffers_peak':<22} {load.fill_buffers_peak}")
    print(f"{'lane_peak':<22} {load.lane_peak}")
    print(f"{'yields':<22} {load.yields}")
    print(f"resolutions_per_cycle {load.resolutions_per_cycle:.3f}")
    print(f"peak_resolutions_per_cycle {best.resolutions_per_cycle:.3f}")
    print(f"hit_latency_cycles {quiet.hit_latency_max}")


if __name__ == "__main__":
    main()
