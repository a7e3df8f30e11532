#!/usr/bin/env python3
# Distributor queue model

import argparse
import collections
import sys

import workload

# Fixed sizes
PIPES = 4
INPUT_QUEUE = 8
COLLECTOR_QUEUE = 16
ORDER_QUEUE = 32
WB_ENTRIES = 2
REQUIRED_RATE = 3.2

# Cycles from a decision to its effect at the far end
QUAD_TO_LOOKUP = 3
CREDIT_RETURN = 3
SCHEDULE_TO_COLLECTOR = 5
WRITE_DELAY = 2

# Register traffic and the testbench's L2 model
REG_WRITE_CYCLES = 40
L2_LATENCY = 20
LINK_TO_ENGINE = 3
FILL_WORD_DELAY = 2
FILL_TO_READY = 4
BEATS_PER_TILE = 8


def pipe_of(quad):
    return (quad["tile_y"] & 1) << 1 | (quad["tile_x"] & 1)


def slot_of(quad):
    return ((quad["tile_y"] >> 1) & 7) << 3 | ((quad["tile_x"] >> 1) & 7)


def bank_of(quad):
    return ((quad["quad"] >> 2) & 1) << 1 | (quad["quad"] & 1)


class Link:
    """One request beat and one response beat a cycle, shared by every pipe."""

    def __init__(self):
        self.request_free = 0
        self.response_free = 0
        self.read_beats = 0
        self.write_beats = 0

    def fill(self, start, dirty):
        issue = max(start + LINK_TO_ENGINE + 1, self.request_free)
        responses = []
        for _ in range(BEATS_PER_TILE):
            answer = max(issue + L2_LATENCY, self.response_free)
            responses.append(answer)
            self.response_free = answer + 1
            issue += 1
        self.read_beats += BEATS_PER_TILE

        # Send the victim's beats after the reads, because its words leave the banks later
        if dirty:
            issue += BEATS_PER_TILE
            self.write_beats += BEATS_PER_TILE
        self.request_free = issue
        return responses


class Pipe:
    def __init__(self, index, wb_entries, cold):
        self.index = index
        self.wb_entries = wb_entries
        self.cold = cold
        self.queue = collections.deque()
        self.collector_credits = COLLECTOR_QUEUE
        self.credit_returns = collections.Counter()
        self.resident = {}
        self.miss_free = 0
        self.buffer = [0] * 4
        self.arrivals = collections.Counter()
        self.stalls = collections.Counter()

    def lookup(self, item, cycle, link):
        if item["kind"] != "quad":
            item["ready"] = cycle
            return
        quad = item["quad"]
        slot = slot_of(quad)
        tile = (quad["tile_x"], quad["tile_y"])
        held = self.resident.get(slot)
        if held is None and not self.cold:
            held = {"tile": tile, "ready": 0, "dirty": False}
            self.resident[slot] = held
        if held is not None and held["tile"] == tile:
            item["ready"] = held["ready"]
            held["dirty"] = True
            return

        # Fill the tile once this pipe's previous miss is done
        start = max(cycle, self.miss_free)
        dirty = held is not None and held["dirty"]
        word = 0
        for answer in link.fill(start, dirty):
            word = max(word, answer + FILL_WORD_DELAY) + 2
        ready = word + FILL_TO_READY
        self.miss_free = ready
        self.resident[slot] = {"tile": tile, "ready": ready, "dirty": True}
        item["ready"] = ready

    def bank_allows(self, bank, cycle):
        # Issue only if the write will find an entry, counting the drains that later holds can force
        held = self.buffer[bank]
        for step in range(WRITE_DELAY + 1):
            held += self.arrivals[(bank, cycle + step)]
            if step == WRITE_DELAY:
                held += 1
            if step > 0 and held > 0:
                held -= 1
            if held > self.wb_entries:
                return False
        return True

    def schedule(self, cycle):
        self.collector_credits += self.credit_returns.pop(cycle, 0)
        if not self.queue:
            return None
        item = self.queue[0]
        if item["lookup"] >= cycle:
            self.stalls["empty"] += 1
            return None
        if item["ready"] > cycle:
            self.stalls["miss"] += 1
            return None
        if item["kind"] == "quad":
            if self.collector_credits == 0:
                self.stalls["collector"] += 1
                return None
            bank = bank_of(item["quad"])
            if not self.bank_allows(bank, cycle):
                self.stalls["bank"] += 1
                return None
            self.collector_credits -= 1
            self.arrivals[(bank, cycle + WRITE_DELAY)] += 1
            item["bank"] = bank
        self.queue.popleft()
        return item

    def drain(self, cycle, read_bank):
        for bank in range(4):
            self.buffer[bank] += self.arrivals.pop((bank, cycle), 0)
            if bank != read_bank and self.buffer[bank] > 0:
                self.buffer[bank] -= 1
            if self.buffer[bank] > self.wb_entries:
                raise RuntimeError("write buffer overflow in pipe %d bank %d" % (self.index, bank))


def busy(west, queues, pipes, order, in_flight):
    return west is not None or order or in_flight or any(queues) or any(pipe.queue for pipe in pipes)


def run(events, depth, wb_entries=WB_ENTRIES, full_reserve=False, cold=True, limit=200000):
    pipes = [Pipe(index, wb_entries, cold) for index in range(PIPES)]
    link = Link()
    queues = [collections.deque() for _ in range(PIPES)]
    send_credits = [INPUT_QUEUE] * PIPES
    credit_back = collections.defaultdict(lambda: [0] * PIPES)
    collector = [collections.deque() for _ in range(PIPES)]
    order = collections.deque()
    in_flight = collections.deque()

    west = None
    stall = True
    position = 0
    gap_until = 0
    token_pending = False
    part = "warm-up"
    rows = []
    stall_cycles = collections.Counter()
    max_order = 0
    cycle = 0

    while True:
        if cycle >= limit:
            raise RuntimeError("no progress after %d cycles" % limit)

        # Driver: marks, register writes and waits
        while position < len(events) and events[position]["kind"] != "row":
            event = events[position]
            if event["kind"] == "mark":
                part = "measured" if event["name"] == "start" else "after"
            elif event["kind"] == "reg_write":
                if cycle < gap_until or token_pending:
                    break
                gap_until = cycle + REG_WRITE_CYCLES
                token_pending = event["addr"] in (workload.COMMIT, workload.FLUSH)
            elif event["kind"] == "wait_idle":
                if cycle < gap_until or token_pending or busy(west, queues, pipes, order, in_flight):
                    break
            else:
                raise ValueError("unknown event kind %r" % event["kind"])
            position += 1
        if position >= len(events) and not token_pending and not busy(west, queues, pipes, order, in_flight):
            break

        # West port: a token takes the row slot that its stall cycle leaves empty
        incoming = None
        if token_pending and not stall:
            incoming = {"token": True}
            token_pending = False
            stall_cycles[part] += 1
        elif stall:
            stall_cycles[part] += 1
        elif cycle >= gap_until and position < len(events):
            lanes = events[position]["lanes"]
            incoming = {"token": False, "lanes": lanes, "accepted": cycle, "part": part,
                        "quads": sum(1 for lane in lanes if lane is not None)}
            rows.append(incoming)
            position += 1

        # Distributor: the west register's row enters the queues in lane order
        if west is not None:
            if west["token"]:
                for pipe in range(PIPES):
                    queues[pipe].append({"kind": "token", "since": cycle + 1})
            else:
                need = []
                for lane in west["lanes"]:
                    if lane is not None:
                        pipe = pipe_of(lane)
                        queues[pipe].append({"kind": "quad", "quad": lane, "since": cycle + 1})
                        need.append(pipe)
                order.append({"row": west, "need": collections.Counter(need)})
                max_order = max(max_order, len(order))
        west = incoming

        # Credits back from the pipes
        for pipe, count in enumerate(credit_back.pop(cycle, [0] * PIPES)):
            send_credits[pipe] += count

        # Send one entry a pipe while credits last
        for pipe in range(PIPES):
            if queues[pipe] and queues[pipe][0]["since"] <= cycle and send_credits[pipe] > 0:
                item = queues[pipe].popleft()
                send_credits[pipe] -= 1
                item["lookup"] = cycle + QUAD_TO_LOOKUP
                pipes[pipe].queue.append(item)
                pipes[pipe].lookup(item, item["lookup"], link)
                if len(pipes[pipe].queue) > INPUT_QUEUE:
                    raise RuntimeError("input queue overflow in pipe %d" % pipe)

        # Pipes: schedule, read and drain
        for pipe in pipes:
            item = pipe.schedule(cycle)
            read_bank = None
            if item is not None:
                credit_back[cycle + CREDIT_RETURN][pipe.index] += 1
                if item["kind"] == "quad":
                    read_bank = item["bank"]
                    in_flight.append((cycle + SCHEDULE_TO_COLLECTOR, pipe.index))
            pipe.drain(cycle, read_bank)

        # Collector: rebuild the head row in lane order
        while in_flight and in_flight[0][0] <= cycle:
            _, pipe = in_flight.popleft()
            collector[pipe].append(cycle)
        if order and all(len(collector[pipe]) >= count for pipe, count in order[0]["need"].items()):
            head = order.popleft()
            for pipe, count in head["need"].items():
                for _ in range(count):
                    collector[pipe].popleft()
                pipes[pipe].credit_returns[cycle + CREDIT_RETURN] += count
            head["row"]["returned"] = cycle + 1

        # Register qi_stall: room for the row just taken and a full row on one pipe after it
        stall = len(order) + 2 > ORDER_QUEUE
        for pipe in range(PIPES):
            ahead = 0
            if west is not None:
                if west["token"] or full_reserve:
                    ahead = 1 if west["token"] else 4
                else:
                    ahead = sum(1 for lane in west["lanes"] if lane is not None and pipe_of(lane) == pipe)
            occupancy = len(queues[pipe])
            guaranteed = min(2, occupancy, send_credits[pipe])
            if occupancy - guaranteed + ahead + 4 > depth:
                stall = True

        cycle += 1

    measured = [row for row in rows if row["part"] == "measured"]
    if not measured:
        raise ValueError("the workload has no measured rows")
    first = measured[0]["accepted"]
    last = max(row["returned"] for row in measured)
    window = last - first + 1
    quads = sum(row["quads"] for row in measured)
    latencies = [row["returned"] - row["accepted"] - 1 for row in measured]
    return {
        "depth": depth,
        "wb_entries": wb_entries,
        "quads": quads,
        "window": window,
        "rate": quads / window,
        "stall_share": stall_cycles["measured"] / window,
        "max_order": max_order,
        "min_latency": min(latencies),
        "max_latency": max(latencies),
        "total_cycles": cycle,
        "read_beats": link.read_beats,
        "write_beats": link.write_beats,
        "stalls": sum((pipe.stalls for pipe in pipes), collections.Counter()),
    }


def bank_stream(banks, rows):
    """Rows of four lanes, one a pipe, each pipe taking quads of the given bank sequence."""
    quad_of_bank = {0: 0, 1: 1, 2: 4, 3: 5}
    events = [{"kind": "mark", "name": "start"}]
    for index in range(rows):
        lanes = []
        for pipe in range(PIPES):
            bank = banks[index % len(banks)]
            lanes.append({"tile_x": pipe & 1, "tile_y": pipe >> 1, "quad": quad_of_bank[bank],
                          "cov": 0xFFFF, "zpass": 0xFFFF, "back": 0, "slot": 0, "ref_sel": 0,
                          "ref": [0] * 16})
        events.append({"kind": "row", "lanes": lanes})
    events.append({"kind": "mark", "name": "end"})
    return events


def main():
    global CREDIT_RETURN
    parser = argparse.ArgumentParser(description="Sustained rate of the distributor queues")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depths", type=int, nargs="+", default=[8, 12, 16])
    parser.add_argument("--wb", type=int, default=WB_ENTRIES)
    parser.add_argument("--choose", type=int, default=8, help="depth that must reach the required rate")
    parser.add_argument("--full-reserve", action="store_true",
                        help="count the row just taken as four quads on one pipe")
    parser.add_argument("--credit-return", type=int, default=CREDIT_RETURN,
                        help="cycles from a pipe's schedule to the top's use of the q_ credit")
    args = parser.parse_args()
    CREDIT_RETURN = args.credit_return

    # Bank rate of one pipe with rotating and with repeated banks
    print("bank rate per pipe, 2000 rows of hits:", flush=True)
    for wb_entries in (1, 2, 3):
        rotating = run(bank_stream([0, 1, 2, 3], 2000), 16, wb_entries, cold=False)
        single = run(bank_stream([0], 2000), 16, wb_entries, cold=False)
        print("  WB_ENTRIES %d: rotating banks %.3f, one bank %.3f quads/cycle"
              % (wb_entries, rotating["rate"] / PIPES, single["rate"] / PIPES), flush=True)

    # Sustained workload
    print("building the sustained workload, seed %d" % args.seed, flush=True)
    events = workload.sustained(args.seed)
    figures = workload.describe(args.seed)
    measured = figures["measured"]
    print("measured part: %d rows, %d quads, %d register writes, hit rate %.3f, meeting rows %.1f%%"
          % (measured["rows"], measured["quads"], measured["reg_writes"], measured["hit_rate"],
             100 * measured["meeting_share"]), flush=True)

    results = {}
    for depth in args.depths:
        result = run(events, depth, args.wb, args.full_reserve)
        results[depth] = result
        print("DIST_DEPTH %2d: %.3f quads/cycle over %d cycles, qi_stall high %.1f%%, latency %d to %d, "
              "order queue %d rows, run %d cycles"
              % (depth, result["rate"], result["window"], 100 * result["stall_share"],
                 result["min_latency"], result["max_latency"], result["max_order"], result["total_cycles"]),
              flush=True)
        print("  pipe stall cycles (whole run): %s" % dict(sorted(result["stalls"].items())), flush=True)

    chosen = results.get(args.choose) or run(events, args.choose, args.wb, args.full_reserve)
    if chosen["rate"] < REQUIRED_RATE:
        print("FAIL: DIST_DEPTH %d gives %.3f quads/cycle, below %.1f" % (args.choose, chosen["rate"], REQUIRED_RATE))
        return 1
    print("PASS: DIST_DEPTH %d gives %.3f quads/cycle, %.0f%% above %.1f"
          % (args.choose, chosen["rate"], 100 * (chosen["rate"] / REQUIRED_RATE - 1), REQUIRED_RATE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
