#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, replace


SLICES = 6
BANKS = 4
ROWS = 128
KEYS = 3

# Beats accepted at the top reach the slice input register three edges later,
# and rec_tready is the registered AND of the registered bc_ready signals.
TOP_STAGES = 3
RING = 1024


@dataclass
class Config:
    name: str
    queue_depth: int = 8
    round_trip: int = 7
    skid_extra: int = 4
    flow_extra: int = 4
    single_flow: bool = False
    block_writes: bool = False
    bypass: bool = False


class SliceState:
    def __init__(self, config, index):
        self.config = config
        self.index = index
        self.skid_size = config.round_trip + config.skid_extra
        self.flow_size = config.round_trip + config.flow_extra
        self.input_reg = -1
        self.hash_reg = -1
        self.skid = deque()
        self.queues = [[] for _ in range(BANKS)]
        self.flow_fifo = 0
        self.read_valid = False
        self.update_valid = False
        self.ready = True
        self.skid_peak = 0
        self.flow_peak = 0
        self.overflows = 0

    # A queue admits a record when it has room for every position aimed at it,
    # counting the entry written out at this edge. Positions on a queued row
    # other than the head merge and take no new entry.
    def dispatch(self, positions, writing):
        targets = [0] * BANKS
        needed = [[] for _ in range(BANKS)]
        for bank, row in positions:
            targets[bank] += 1
            queue = self.queues[bank]
            pending = queue[1:] if writing[bank] else queue
            if row not in pending and row not in needed[bank]:
                needed[bank].append(row)
        for b in range(BANKS):
            if len(self.queues[b]) - writing[b] + targets[b] > self.config.queue_depth:
                return False
        for b in range(BANKS):
            if writing[b]:
                self.queues[b].pop(0)
                writing[b] = False
            self.queues[b].extend(needed[b])
        return True

    def edge(self, incoming, records):
        config = self.config

        # masked writes
        writing = [bool(queue) and not config.block_writes for queue in self.queues]

        # skid head dispatch, or the new record straight through an empty skid
        head = self.skid[0] if self.skid else -1
        if head < 0 and config.bypass:
            head = self.hash_reg
        if head >= 0 and self.dispatch(records[head][0][self.index], writing):
            if self.skid and head == self.skid[0]:
                self.skid.popleft()
            else:
                self.hash_reg = -1
        for b in range(BANKS):
            if writing[b]:
                self.queues[b].pop(0)

        # flow table reads wait while an update is written back
        selected = self.input_reg >= 0 and records[self.input_reg][1] == self.index
        read = (self.flow_fifo > 0 or selected) and not self.update_valid
        if read and self.flow_fifo:
            self.flow_fifo -= 1
        elif read:
            selected = False
        self.update_valid = self.read_valid
        self.read_valid = read

        # pipeline into the fifos
        if self.hash_reg >= 0:
            self.skid.append(self.hash_reg)
        if selected:
            self.flow_fifo += 1
        self.hash_reg = self.input_reg
        self.input_reg = incoming

        if len(self.skid) > self.skid_size or self.flow_fifo > self.flow_size:
            self.overflows += 1
        self.skid_peak = max(self.skid_peak, len(self.skid))
        self.flow_peak = max(self.flow_peak, self.flow_fifo)
        self.ready = (self.skid_size - len(self.skid) >= config.round_trip
                      and self.flow_size - self.flow_fifo >= config.round_trip)


def simulate(config, cycles, warmup=2000, seed=1):
    rng = random.Random(seed)

    def random_positions():
        return tuple(tuple((rng.randrange(BANKS), rng.randrange(ROWS)) for _ in range(KEYS))
                     for _ in range(SLICES))

    one_flow = (random_positions(), rng.randrange(SLICES))

    # records in flight are kept in a ring, far larger than any slice holds
    records = [None] * RING
    slices = [SliceState(config, s) for s in range(SLICES)]
    top = deque([-1] * TOP_STAGES)
    rec_tready = True
    accepted = 0
    counted = 0

    for cycle in range(cycles + warmup):
        if rec_tready:
            slot = accepted % RING
            if config.single_flow:
                records[slot] = one_flow
            else:
                records[slot] = (random_positions(), rng.randrange(SLICES))
            top.append(slot)
            accepted += 1
            if cycle >= warmup:
                counted += 1
        else:
            top.append(-1)
        broadcast = top.popleft()

        rec_tready = all(s.ready for s in slices)
        for state in slices:
            state.edge(broadcast, records)

    return {
        "rate": counted / cycles,
        "skid_peak": max(s.skid_peak for s in slices),
        "flow_peak": max(s.flow_peak for s in slices),
        "overflows": sum(s.overflows for s in slices),
    }


def smallest_round_trip(config):
    for round_trip in range(1, 32):
        blocked = replace(config, round_trip=round_trip, block_writes=True)
        if simulate(blocked, 200, warmup=0)["overflows"] == 0:
            return round_trip
    return None


CONFIGS = [
    Config("QUEUE_DEPTH 6", queue_depth=6),
    Config("QUEUE_DEPTH 8", queue_depth=8),
    Config("QUEUE_DEPTH 16", queue_depth=16),
    Config("QUEUE_DEPTH 6, skid of R", queue_depth=6, skid_extra=0),
    Config("QUEUE_DEPTH 6, flow FIFO of R", queue_depth=6, flow_extra=0),
    Config("QUEUE_DEPTH 8, one flow", queue_depth=8, single_flow=True),
    Config("QUEUE_DEPTH 8, one flow, flow FIFO of R + 2", queue_depth=8, flow_extra=2, single_flow=True),
    Config("QUEUE_DEPTH 8, one flow, flow FIFO of R", queue_depth=8, flow_extra=0, single_flow=True),
]


def run_one(job):
    config, cycles, seed = job
    return simulate(config, cycles, seed=seed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--round-trip", type=int, default=7)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    jobs = []
    for config in CONFIGS:
        for bypass in (False, True):
            variant = replace(config, round_trip=args.round_trip, bypass=bypass)
            jobs.append((variant, args.cycles, args.seed))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_one, jobs)

    base = Config("base", round_trip=args.round_trip)
    print(f"R = {args.round_trip}, {args.cycles} cycles, seed {args.seed}, "
          f"smallest R that never overflows a blocked skid: {smallest_round_trip(base)}")
    print(f"{'configuration':44} {'skid':>4} {'flow':>4} {'rate':>6} {'bypass':>6} "
          f"{'skid peak':>9} {'flow peak':>9} {'overflows':>9}")
    overflows = 0
    for index, config in enumerate(CONFIGS):
        plain = results[2 * index]
        bypassed = results[2 * index + 1]
        skid = args.round_trip + config.skid_extra
        flow = args.round_trip + config.flow_extra
        peak_skid = max(plain["skid_peak"], bypassed["skid_peak"])
        peak_flow = max(plain["flow_peak"], bypassed["flow_peak"])
        overflow = plain["overflows"] + bypassed["overflows"]
        overflows += overflow
        print(f"{config.name:44} {skid:4} {flow:4} {plain['rate']:6.3f} {bypassed['rate']:6.3f} "
              f"{peak_skid:9} {peak_flow:9} {overflow:9}")
    print(f"{time.time() - start:.0f} s")
    return 1 if overflows else 0


if __name__ == "__main__":
    sys.exit(main())
