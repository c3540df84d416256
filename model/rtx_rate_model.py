#!/usr/bin/env python3
# ============================================================================
# rtx_rate_model.py  Cycle model of the bank scheduler's sustained rate
# ============================================================================

# Abstract timing: partitions send a pair of one line's bytes per clk_port cycle
# against credits, bytes reach the scheduler 10 clk_il cycles later, read results
# reach staging 3 cycles after their grant, and a freed staging entry is back as a
# credit 12 cycles after its lane pop. Lanes request every clk_sym cycle.

import argparse
import collections

PROFILES = {
    "reset": (16, 67, 2048),
    "i35": (35, 12, 2048),
    "i255": (255, 8, 2048),
}


def bank_of(address, line):
    folded = (address & 7) + ((address >> 3) & 7) + ((address >> 6) & 7) + ((address >> 9) & 3)
    return (folded + line) & 7


class Line:
    def __init__(self, number, profile, start):
        self.number = number
        self.branches, depth, self.length = profile
        self.depth_minus_one = depth - 1
        self.inverse = pow(depth, -1, self.branches) if self.branches > 1 else 0
        self.start = start
        self.time = 0
        self.branch = 0
        self.credits = 0
        self.staged = set()
        self.head = 0

    def next_byte(self):
        delay = self.depth_minus_one * self.branch
        write = self.time % self.length
        read = (write - delay) % self.length
        sequence = self.time
        self.time += 1
        self.branch = (self.branch + self.inverse) % self.branches
        return sequence, delay, write, read


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(lookahead, staging_depth, profile_names, staggered, cycles=40000, warm=10000):
    lines = []
    for number in range(16):
        profile = PROFILES[profile_names[number % len(profile_names)]]
        start = 35 * (3 * number % 8) if staggered else 0
        line = Line(number, profile, start)
        line.credits = staging_depth
        lines.append(line)

    fifos = [collections.deque() for _ in range(4)]
    in_flight = collections.deque()
    credit_returns = collections.deque()
    results = []
    window = []
    pointer = [0] * 4
    delivered = 0
    underflows = 0

    for cycle in range(cycles):

        # partitions, one pair per clk_port cycle
        if cycle % 2 == 0:
            for partition in range(4):
                for step in range(4):
                    line = lines[4 * partition + (pointer[partition] + step) % 4]
                    if cycle // 2 < line.start or line.credits < 2:
                        continue
                    line.credits -= 2
                    in_flight.append((cycle + 10, partition, line.number))
                    in_flight.append((cycle + 10, partition, line.number))
                    pointer[partition] = (pointer[partition] + step + 1) % 4
                    break

        while in_flight and in_flight[0][0] <= cycle:
            _, partition, number = in_flight.popleft()
            fifos[partition].append(number)
        while credit_returns and credit_returns[0][0] <= cycle:
            _, number = credit_returns.popleft()
            lines[number].credits += 1
        while results and results[0][0] <= cycle:
            _, number, sequence = results.pop(0)
            lines[number].staged.add(sequence)

        # grant: oldest request of each bank, bypasses as a ninth bank
        candidates = {}
        for row in window:
            for request in row:
                if request["done"]:
                    continue
                bank = 8 if request["kind"] == "bypass" else request["bank"]
                candidates.setdefault(bank, request)
        staged_lines = set()
        for request in sorted(candidates.values(), key=lambda item: item["age"]):
            if request["kind"] != "write":
                if request["line"] in staged_lines:
                    continue
                staged_lines.add(request["line"])
                results.append((cycle + 3, request["line"], request["sequence"]))
            request["done"] = True
        results.sort()

        # retire and intake
        if window and all(request["done"] for request in window[0]):
            window.pop(0)
        if len(window) < lookahead:
            row = []
            for partition in range(4):
                if not fifos[partition]:
                    continue
                number = fifos[partition].popleft()
                sequence, delay, write, read = lines[number].next_byte()
                age = (cycle, partition)
                if delay == 0:
                    row.append(dict(kind="bypass", line=number, sequence=sequence, done=False, age=age + (1,)))
                    continue
                row.append(dict(kind="write", line=number, bank=bank_of(write, number), done=False, age=age + (0,)))
                row.append(dict(kind="read", line=number, bank=bank_of(read, number), sequence=sequence, done=False, age=age + (1,)))
            if row:
                window.append(row)

        # lanes, every fourth clk_il cycle
        if cycle % 4 == 3:
            for line in lines:
                if line.head in line.staged:
                    line.staged.discard(line.head)
                    line.head += 1
                    credit_returns.append((cycle + 12, line.number))
                    delivered += cycle >= warm
                elif cycle >= warm:
                    underflows += 1

    return delivered * 1000 / (cycles - warm), underflows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lookahead", type=int, nargs="+", default=[6, 8, 12])
    parser.add_argument("--staging", type=int, default=16)
    arguments = parser.parse_args()

    cases = [
        ("in phase, reset profile", ["reset"], False),
        ("staggered, reset profile", ["reset"], True),
        ("staggered, I=35 D=12", ["i35"], True),
        ("staggered, mixed profiles", ["reset", "i35", "i255"], True),
    ]
    print(f"{'case':32s} {'LOOKAHEAD':>9s} {'bytes/kcycle':>12s} {'underflows':>10s}")
    for name, profiles, staggered in cases:
        for lookahead in arguments.lookahead:
            rate, underflows = run(lookahead, arguments.staging, profiles, staggered)
            print(f"{name:32s} {lookahead:9d} {rate:12.0f} {underflows:10d}")


if __name__ == "__main__":
    main()
