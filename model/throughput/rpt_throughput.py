#!/usr/bin/env python3
# Scatter throughput cycle model

import argparse
import random
import sys

SLOTS = 8
PORTS = 4
CREDIT_POOL = 12
LANE_STAGES = 8
HOLD_LOOKAHEAD = 3
SEED = 20260
CYCLES = 4000
WARMUP = 400
REQUIRED_RATE = 5.0
MARGIN = 1.1


class Overflow(Exception):
    pass


def occupancy_after_lookahead(count, credits, hold, full_soon_q, on_way):
    """Worst-case FIFO entries after the third edge from now, when that edge is not held."""
    blocked = [hold, full_soon_q, False]
    stage = 0
    for edge in range(HOLD_LOOKAHEAD):
        pop = count > 0 and credits > 0
        push = False
        if not blocked[edge]:
            push = stage < len(on_way) and on_way[stage]
            stage += 1
        if pop:
            credits -= 1
        count += int(push) - int(pop)
    return count


def full_soon_rule(rule, depth, count, credits, hold, full_soon_q, on_way):
    if rule == "lookahead":
        return occupancy_after_lookahead(count, credits, hold, full_soon_q, on_way) > depth
    if rule == "occupancy":
        return count >= depth
    raise ValueError(rule)


class Model:
    def __init__(self, fifo_depth, window_depth, fabric_delay, grant_credits, seed,
                 rule="lookahead", offer_rate=1.0, extra_hold_rate=0.0):
        self.fifo_depth = fifo_depth
        self.window_depth = window_depth
        self.fabric_delay = fabric_delay
        self.grant_credits = grant_credits
        self.rule = rule
        self.offer_rate = offer_rate
        self.extra_hold_rate = extra_hold_rate
        self.random = random.Random(seed)

        # lane side
        self.pipeline = [False] * LANE_STAGES
        self.fifo = [[] for _ in range(SLOTS)]
        self.output = [None] * SLOTS
        self.lane_credits = [window_depth] * SLOTS
        self.full_soon = [False] * SLOTS
        self.hold = False

        # scatter side
        self.window = [[] for _ in range(SLOTS)]
        self.owed = [0] * SLOTS
        self.in_credit = [False] * SLOTS
        self.pointer = [0] * PORTS
        self.port_credits = [CREDIT_POOL] * PORTS
        self.credit_q = [False] * PORTS
        self.returns = [[] for _ in range(PORTS)]
        self.next_id = 0

        # figures
        self.cycle = 0
        self.sent = 0
        self.beats = 0
        self.fifo_peak = 0
        self.window_peak = 0

    def step(self):
        cycle = self.cycle
        rng = self.random

        # fabric returns one credit per port and cycle, in beat order
        wr_credit = [False] * PORTS
        for port in range(PORTS):
            if self.returns[port] and self.returns[port][0] <= cycle:
                self.returns[port].pop(0)
                wr_credit[port] = True

        # arbitrate over the oldest two entries of every slot
        requests = [[] for _ in range(PORTS)]
        for slot in range(SLOTS):
            for age, entry in enumerate(self.window[slot][:2]):
                requests[entry[1]].append(slot * 2 + age)
        granted = set()
        grants_per_port = [0] * PORTS
        for port in range(PORTS):
            available = self.port_credits[port] + int(self.credit_q[port])
            if available < self.grant_credits or not requests[port]:
                continue
            pointer = self.pointer[port]
            winners = sorted(requests[port], key=lambda position: (position - pointer) % 16)[:2]
            granted.update(winners)
            grants_per_port[port] = len(winners)
            self.pointer[port] = (winners[-1] + 1) % 16

        # send port beats and schedule their credits
        next_port_credits = list(self.port_credits)
        for port in range(PORTS):
            spend = grants_per_port[port] > 0
            arrive = self.credit_q[port]
            if arrive and self.port_credits[port] == CREDIT_POOL:
                raise Overflow(f"credit beyond the pool on port {port} at cycle {cycle}")
            next_port_credits[port] += int(arrive) - int(spend)
            if next_port_credits[port] < 0:
                raise Overflow(f"credit counter of port {port} below zero at cycle {cycle}")
            if spend:
                # beat is at the pins in cycle+1, its credit returns fabric_delay later
                due = cycle + 1 + self.fabric_delay
                if self.returns[port]:
                    due = max(due, self.returns[port][-1] + 1)
                self.returns[port].append(due)
                if cycle >= WARMUP:
                    self.sent += grants_per_port[port]
                    self.beats += 1

        # remove granted entries and queue their credits
        next_in_credit = [False] * SLOTS
        for slot in range(SLOTS):
            keep = []
            for age, entry in enumerate(self.window[slot]):
                if age < 2 and (slot * 2 + age) in granted:
                    self.owed[slot] += 1
                else:
                    keep.append(entry)
            self.window[slot] = keep
            if self.owed[slot] > 0:
                next_in_credit[slot] = True
                self.owed[slot] -= 1

        # take the lane output registers into the windows
        for slot in range(SLOTS):
            if self.output[slot] is not None:
                self.window[slot].append(self.output[slot])
                if len(self.window[slot]) > self.window_depth:
                    raise Overflow(f"window overflow in slot {slot} at cycle {cycle}")
            self.window_peak = max(self.window_peak, len(self.window[slot]))

        # load the lane output registers by credits
        next_output = [None] * SLOTS
        next_lane_credits = list(self.lane_credits)
        pops = [False] * SLOTS
        for slot in range(SLOTS):
            credits = self.lane_credits[slot] + int(self.in_credit[slot])
            next_lane_credits[slot] = credits
            if self.fifo[slot] and credits > 0:
                next_output[slot] = self.fifo[slot].pop(0)
                next_lane_credits[slot] -= 1
                pops[slot] = True

        # compute the registered hold requests from this cycle's state
        on_way = [self.pipeline[LANE_STAGES - 1 - i] for i in range(4)]
        next_full_soon = []
        for slot in range(SLOTS):
            count = len(self.fifo[slot]) + int(pops[slot])
            credits = self.lane_credits[slot] + int(self.in_credit[slot])
            next_full_soon.append(full_soon_rule(self.rule, self.fifo_depth, count, credits,
                                                 self.hold, self.full_soon[slot], on_way))

        # push the counter stage into the lane FIFOs
        advance = not self.hold
        if advance and self.pipeline[-1]:
            for slot in range(SLOTS):
                port = rng.randrange(PORTS)
                self.fifo[slot].append((self.next_id, port))
                self.next_id += 1
                if len(self.fifo[slot]) > self.fifo_depth:
                    raise Overflow(f"lane FIFO overflow in slot {slot} at cycle {cycle}: "
                                   f"{len(self.fifo[slot])} entries, depth {self.fifo_depth}")
                self.fifo_peak = max(self.fifo_peak, len(self.fifo[slot]))

        # advance the lane pipeline
        if advance:
            offered = rng.random() < self.offer_rate
            self.pipeline = [offered] + self.pipeline[:-1]

        # register the hold and commit the state
        extra_hold = rng.random() < self.extra_hold_rate
        self.hold = any(self.full_soon) or extra_hold
        self.full_soon = next_full_soon
        self.output = next_output
        self.lane_credits = next_lane_credits
        self.in_credit = next_in_credit
        self.port_credits = next_port_credits
        self.credit_q = wr_credit
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self.sent / (cycles - WARMUP)


def measure(fifo_depth, window_depth, fabric_delay, grant_credits, seed, cycles, **options):
    model = Model(fifo_depth, window_depth, fabric_delay, grant_credits, seed, **options)
    rate = model.run(cycles)
    return rate, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--rule", default="lookahead", choices=["lookahead", "occupancy"])
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--table", help="write the reStructuredText table here")
    arguments = parser.parse_args()

    windows = [arguments.window - 1, arguments.window, arguments.window + 1]
    depths = [2, 3, 4, 5, 6]
    fabrics = [("fast", 1), ("slow", 10)]
    revisions = [("A", 1), ("B", 2)]
    results = {}

    # sweep the sizes
    try:
        for fabric_name, fabric_delay in fabrics:
            for revision, grant_credits in revisions:
                for window in windows:
                    for depth in depths:
                        rate, model = measure(depth, window, fabric_delay, grant_credits,
                                              arguments.seed, arguments.cycles, rule=arguments.rule)
                        results[(fabric_name, revision, window, depth)] = rate
                        print(f"fabric {fabric_name} rev {revision} window {window} fifo {depth}: "
                              f"{rate:.3f} pairs/cycle, fifo peak {model.fifo_peak}", flush=True)

        # stress the hold rule with gaps and outside holds
        for depth in depths:
            for stress_seed in range(4):
                measure(depth, arguments.window, 10, 2, arguments.seed + stress_seed, 2000,
                        rule=arguments.rule, offer_rate=0.8, extra_hold_rate=0.1)
            print(f"stress fifo {depth}: no overflow over 4 seeds", flush=True)
    except Overflow as fault:
        print(f"FAIL: {fault}", flush=True)
        return 1

    # rate of the window alone, which the scatter unit bench checks against
    unbounded, _ = measure(64, arguments.window, 1, 1, arguments.seed, arguments.cycles, rule=arguments.rule)
    print(f"window {arguments.window} with an unbounded lane FIFO: {unbounded:.2f} pairs/cycle")

    # check the margin at the chosen window
    floor = min(results[(f, r, arguments.window, d)] for f, _ in fabrics for r, _ in revisions for d in depths)
    print(f"lowest rate at window {arguments.window}: {floor:.3f} pairs/cycle, "
          f"required {REQUIRED_RATE * MARGIN:.2f}")
    status = 0 if floor >= REQUIRED_RATE * MARGIN else 1

    # write the table
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write(f".. Generated by model/throughput/rpt_throughput.py --seed {arguments.seed} "
                      f"--cycles {arguments.cycles} --window {arguments.window}. Do not edit.\n\n")
            out.write(".. list-table:: Scatter pairs per cycle\n   :header-rows: 1\n\n")
            out.write("   * - Fabric\n     - Revision\n     - Window depth\n")
            for depth in depths:
                out.write(f"     - FIFO {depth}\n")
            for fabric_name, _ in fabrics:
                for revision, _ in revisions:
                    for window in windows:
                        out.write(f"   * - {fabric_name}\n     - {revision}\n     - {window}\n")
                        for depth in depths:
                            out.write(f"     - {results[(fabric_name, revision, window, depth)]:.2f}\n")
            out.write(f"\nWith an unbounded lane FIFO and window depth {arguments.window}: "
                      f"{unbounded:.2f} pairs per cycle.\n")
        print(f"wrote {arguments.table}")

    print("PASS" if status == 0 else "FAIL: below the required rate with margin")
    return status


if __name__ == "__main__":
    sys.exit(main())
