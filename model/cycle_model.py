#!/usr/bin/env python3
# Binning pass cycle model

import argparse
import os
import random
import sys
from collections import deque

SLOTS = 512
LIST_BURST = 16
MAX_READ_BURSTS = 64
LIST_RUN_AHEAD = 3 * LIST_BURST
READBACK_CYCLES = 3
SETUP_TO_BIN = 6
CLIP_LATENCY = 4
MERGE_CYCLES = 1
DECISION_CYCLES = 15


def binomial_planes(lanes):
    probability = lanes / 7

    def draw(rng):
        return sum(rng.random() < probability for _ in range(7))
    return draw


def uniform_planes(low, high):
    def draw(rng):
        return rng.randint(low, high)
    return draw


class Result:
    def __init__(self, ref_axes, first_r, last_r, last_update, decision, setup_first,
                 setup_last, r_beats, stall_queue, stall_store, stall_data):
        self.ref_axes = ref_axes
        self.first_r = first_r
        self.last_r = last_r
        self.last_update = last_update
        self.decision = decision
        self.setup_first = setup_first
        self.setup_last = setup_last
        self.r_beats = r_beats
        self.stall_queue = stall_queue
        self.stall_store = stall_store
        self.stall_data = stall_data

    @property
    def node_rate(self):
        """Reference-axes per cycle from the first R beat to the decision beat."""
        return self.ref_axes / (self.decision - self.first_r)

    @property
    def setup_rate(self):
        """Reference-axes per cycle while setup is running."""
        return self.ref_axes / (self.setup_last - self.setup_first + 1)


def simulate(refs, lanes, queue_depth, store_depth, latency, draw, seed, bypass=True):
    rng = random.Random(seed)
    planes = [[draw(rng) for _ in range(3)] for _ in range(refs)]

    # fetch state
    gathers = deque()               # references whose list beat has arrived
    listed = 0
    gathered = 0
    outstanding = deque()           # last beat cycle of every read burst in flight
    r_free = 0
    beat_events = {}
    gather_beats = [0] * refs
    ready = [None] * refs
    r_beats = 0
    first_r = None
    last_r = None

    # setup, queue and store state
    queue = deque()
    store_used = 0
    pending_planes = [0] * refs
    used = 0
    next_ref = 0
    next_axis = 0
    setup_first = None
    setup_last = None
    last_update = 0
    stall_queue = stall_store = stall_data = 0

    cycle = 0
    while next_ref < refs or queue:
        # R beats of this cycle
        for kind, j in beat_events.pop(cycle, []):
            r_beats += 1
            if first_r is None:
                first_r = cycle
            last_r = cycle
            if kind == "list":
                gathers.append(j)
            else:
                gather_beats[j] += 1
                if gather_beats[j] == 2:
                    ready[j] = cycle + READBACK_CYCLES

        freed = 0

        def dispatch():
            nonlocal freed, last_update
            for _ in range(min(lanes, len(queue))):
                j = queue.popleft()
                pending_planes[j] -= 1
                last_update = max(last_update, cycle + CLIP_LATENCY + MERGE_CYCLES)
                if pending_planes[j] == 0 and j < next_ref:
                    freed += 1

        # without the bypass a record's planes reach the lanes in the next cycle at the earliest
        if not bypass:
            dispatch()

        # setup offers one reference-axis
        if next_ref < refs:
            j = next_ref
            n = planes[j][next_axis]
            waiting = len(queue) + n
            if bypass:
                waiting -= min(lanes, waiting)
            if ready[j] is None or ready[j] > cycle:
                stall_data += 1
            elif next_axis == 0 and store_used >= store_depth:
                stall_store += 1
            elif waiting > queue_depth:
                stall_queue += 1
            else:
                if next_axis == 0:
                    store_used += 1
                queue.extend([j] * n)
                pending_planes[j] += n
                if setup_first is None:
                    setup_first = cycle
                setup_last = cycle
                last_update = max(last_update, cycle + SETUP_TO_BIN)
                next_axis += 1
                if next_axis == 3:
                    next_axis = 0
                    next_ref += 1
                    used += 1
                    if pending_planes[j] == 0:
                        freed += 1

        # with the bypass the lanes take the record's planes in the cycle it is accepted
        if bypass:
            dispatch()
        store_used -= freed

        # one read request per cycle, gathers first
        while outstanding and outstanding[0] < cycle:
            outstanding.popleft()
        if len(outstanding) < MAX_READ_BURSTS:
            request = None
            if gathers:
                request = ("gather", gathers.popleft(), 2)
                gathered += 1
            elif listed < refs and listed < SLOTS + used and listed - gathered < LIST_RUN_AHEAD:
                request = ("list", listed, min(LIST_BURST, refs - listed, SLOTS + used - listed))
            if request is not None:
                kind, j, beats = request
                begin = max(cycle + latency, r_free)
                r_free = begin + beats
                for beat in range(beats):
                    item = (kind, j + beat if kind == "list" else j)
                    beat_events.setdefault(begin + beat, []).append(item)
                if kind == "list":
                    listed += beats
                outstanding.append(r_free - 1)
        cycle += 1

    decision = last_update + DECISION_CYCLES
    return Result(3 * refs, first_r, last_r, last_update, decision, setup_first, setup_last,
                  r_beats, stall_queue, stall_store, stall_data)


def main():
    parser = argparse.ArgumentParser(description="binning pass cycle model")
    parser.add_argument("--refs", type=int, default=4096)
    parser.add_argument("--latency", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "build", "model", "cycle_model.txt"))
    args = parser.parse_args()

    lines = []

    def emit(text):
        print(text, flush=True)
        lines.append(text)

    # check against the design review figure
    emit("check: LANES 4, planes uniform 1 to 7, store 64, %d references, latency %d"
         % (args.refs, args.latency))
    emit("  queue  setup rate  node rate  review  setup rate without bypass")
    review = {8: 0.945, 16: 0.971, 32: 0.985}
    for depth in (8, 16, 32):
        result = simulate(args.refs, 4, depth, 64, args.latency, uniform_planes(1, 7), args.seed)
        later = simulate(args.refs, 4, depth, 64, args.latency, uniform_planes(1, 7), args.seed,
                         bypass=False)
        emit("  %5d  %10.3f  %9.3f  %6.3f  %10.3f" % (depth, result.setup_rate, result.node_rate,
                                                      review[depth], later.setup_rate))

    emit("")
    emit("binning rate, reference-axes per cycle from the first R beat to the decision beat")
    emit("%d references, latency %d, planes per reference-axis binomial(7, LANES/7)"
         % (args.refs, args.latency))
    header = "LANES  store " + "".join("  queue %-3d" % q for q in (8, 16, 32, 64))
    emit(header)
    for lanes in range(1, 7):
        for store in (4, 8, 12):
            row = "%5d  %5d " % (lanes, store)
            for depth in (8, 16, 32, 64):
                result = simulate(args.refs, lanes, depth, store, args.latency,
                                  binomial_planes(lanes), args.seed)
                row += "  %9.3f" % result.node_rate
            emit(row)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % os.path.normpath(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
