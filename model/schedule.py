#!/usr/bin/env python3
"""Cycle count of the factor latency, from the last sample handshake to the last factor beat."""

import argparse
import sys
from collections import deque

# Latencies in clk cycles

# Prescan walk of the last vector. The next vector is taken in walk cycle 71,
# so walk cycle 0 is the cycle after the handshake.
WALK_START = 1
WALK_CYCLES = 72
PRESCAN_TO_FACTOR = 2     # the last entry is written in walk cycle 75

# Factor
EXPONENT_PASS = 6
MAC_PIPELINE = 7          # saturated sum in the queue this many cycles after the last read
PIVOT_PIPELINE = 6        # pivot sum, which needs no clamp, one cycle earlier
RSQRT_LATENCY = 8
SCALE_TO_WRITE = 3        # scale issued in cycle t is written in cycle t + 3
QUEUE_ENTRIES = 4
COLUMN_TURNAROUND = 1     # next column reads from the cycle after the last write

# EMIT, in lock step with the pixel datapath
EMIT_TURNAROUND = 1       # first EMIT read in the cycle after column 15 ends
EMIT_RESULT = 5           # the conversion result leaves from the combine stage
EMIT_EXPONENT = 1         # X_k from the row maximum over all lanes
EMIT_ROUND = 3            # shift, rnd and sat16 of the row, over three stages
GATHER = 1                # registered transport from the lanes to the staging register
OUTPUT_REGISTER = 1

COILS = 16
ROW_SETS = [(0, 7, 11, 12), (1, 6, 9, 14), (2, 5, 10, 13), (3, 4, 8, 15)]


class Task:
    def __init__(self, label, bank, reads, port_reads, queued, pivot=False):
        self.label = label
        self.bank = bank
        self.reads = reads
        self.port_reads = port_reads   # leading reads that need the bank port
        self.queued = queued
        self.pivot = pivot


def lane_banks(lanes):
    per_lane = len(ROW_SETS) // lanes
    return [list(range(l * per_lane, (l + 1) * per_lane)) for l in range(lanes)]


def column_tasks(k, banks):
    """Tasks of one lane in column k, in the order of the column schedule."""
    l_rows = {i: b for b in banks for i in ROW_SETS[b]}
    m_rows = {COILS - 1 - i: b for b in banks for i in ROW_SETS[b]}
    tasks = []

    if k in l_rows:
        tasks.append(Task(f"pivot {k}", l_rows[k], k + 1, 1, False, pivot=True))
    if k + 1 in l_rows:
        tasks.append(Task(f"L {k + 1},{k}", l_rows[k + 1], k + 1, k + 1, True))
    for i in sorted(l_rows):
        if i > k + 1:
            tasks.append(Task(f"L {i},{k}", l_rows[i], k + 1, k + 1, True))
    for m in sorted(m_rows):
        if m < k:
            tasks.append(Task(f"M {m},{k}", m_rows[m], k - m, k - m, True))
    if k in m_rows:
        tasks.append(Task(f"M {k},{k}", m_rows[k], 0, 0, True))
    return tasks


class Lane:
    def __init__(self, tasks):
        self.tasks = deque(tasks)
        self.reads_done = 0
        self.queue = deque()        # (ready cycle, bank) in task order
        self.reserved = 0           # queue entries held by tasks in flight or waiting
        self.busy = 0
        self.reads = 0
        self.scales = 0
        self.last_write = None

    def idle(self):
        return not self.tasks and not self.queue


def run_column(k, start, lanes, write_cycles):
    """Simulate column k from cycle start. Returns the column's figures."""
    banks = lane_banks(lanes)
    state = [Lane(column_tasks(k, b)) for b in banks]
    y_ready = None
    pivot_done = None
    t = start
    while not all(lane.idle() for lane in state) or t <= max(
            (lane.last_write for lane in state if lane.last_write is not None), default=start):
        for lane in state:
            multiplier_used = False

            # Scale issue has the multipliers ahead of a MAC read.
            if y_ready is not None and t >= y_ready and lane.queue and lane.queue[0][0] <= t:
                _, bank = lane.queue.popleft()
                lane.reserved -= 1
                write = t + SCALE_TO_WRITE
                write_cycles[bank].add(write)
                lane.last_write = write if lane.last_write is None else max(lane.last_write, write)
                lane.scales += 1
                lane.busy += 1
                multiplier_used = True

            # Tasks without reads take a queue entry at once.
            while lane.tasks and lane.tasks[0].reads == 0 and lane.reserved < QUEUE_ENTRIES:
                task = lane.tasks.popleft()
                lane.reserved += 1
                lane.queue.append((t, task.bank))

            if multiplier_used or not lane.tasks:
                continue
            task = lane.tasks[0]
            if task.reads == 0:
                continue
            if lane.reads_done == 0 and task.queued and lane.reserved >= QUEUE_ENTRIES:
                continue
            if lane.reads_done < task.port_reads and t in write_cycles[task.bank]:
                continue

            if lane.reads_done == 0 and task.queued:
                lane.reserved += 1
            lane.reads_done += 1
            lane.reads += 1
            lane.busy += 1
            if lane.reads_done == task.reads:
                lane.tasks.popleft()
                lane.reads_done = 0
                if task.pivot:
                    pivot_done = t + PIVOT_PIPELINE
                    y_ready = pivot_done + RSQRT_LATENCY
                else:
                    lane.queue.append((t + MAC_PIPELINE, task.bank))
        t += 1

    end = max(lane.last_write for lane in state)
    return {
        "start": start, "end": end, "cycles": end - start + 1,
        "pivot_done": pivot_done, "y_ready": y_ready,
        "busy": [lane.busy for lane in state],
        "reads": [lane.reads for lane in state],
        "scales": [lane.scales for lane in state],
        "last_write": [lane.last_write for lane in state],
    }


def emit_read_cycles(lanes):
    """Cycles of each EMIT row: the most M-row terms any lane has for it."""
    per_row = []
    for k in range(COILS):
        counts = []
        for banks in lane_banks(lanes):
            m_rows = [COILS - 1 - i for b in banks for i in ROW_SETS[b]]
            counts.append(sum(1 for m in m_rows if m <= k))
        per_row.append(max(counts))
    return per_row


def count(lanes):
    handshake = 0
    factor_start = handshake + WALK_START + WALK_CYCLES + PRESCAN_TO_FACTOR
    column_start = factor_start + EXPONENT_PASS
    write_cycles = {b: set() for b in range(len(ROW_SETS))}
    columns = []
    for k in range(COILS):
        column = run_column(k, column_start, lanes, write_cycles)
        columns.append(column)
        column_start = column["end"] + COLUMN_TURNAROUND

    emit_rows = emit_read_cycles(lanes)
    emit_start = columns[-1]["end"] + EMIT_TURNAROUND
    last_read = emit_start + sum(emit_rows) - 1
    beat = last_read + EMIT_RESULT + EMIT_EXPONENT + EMIT_ROUND + GATHER + OUTPUT_REGISTER
    return {
        "lanes": lanes, "factor_start": factor_start, "columns": columns,
        "emit_rows": emit_rows, "emit_start": emit_start, "last_read": last_read,
        "total": beat - handshake,
    }


def report(result, budget):
    lanes = result["lanes"]
    columns = result["columns"]
    print(f"LANES = {lanes}")
    print(f"  last sample handshake         cycle 0")
    print(f"  prescan walk and drain        {result['factor_start']} cycles")
    print(f"  exponent pass                 {EXPONENT_PASS} cycles")
    print(f"  {'column':>6} {'start':>6} {'y_k':>6} {'end':>6} {'cycles':>6}  "
          f"{'busy per lane (reads+scales)':<30} busiest")
    for k, c in enumerate(columns):
        busy = " ".join(f"{r}+{s}" for r, s in zip(c["reads"], c["scales"]))
        busiest = max(range(lanes), key=lambda l: c["busy"][l])
        print(f"  {k:>6} {c['start']:>6} {c['y_ready']:>6} {c['end']:>6} {c['cycles']:>6}  "
              f"{busy:<30} lane {busiest} ({c['busy'][busiest]})")
    factor_cycles = columns[-1]["end"] - columns[0]["start"] + 1
    print(f"  16 columns                    {factor_cycles} cycles")
    lane_reads = [sum(c["reads"][l] for c in columns) for l in range(lanes)]
    lane_scales = [sum(c["scales"][l] for c in columns) for l in range(lanes)]
    print(f"  reads per lane                {lane_reads}")
    print(f"  scales per lane               {lane_scales}")
    emit_pipeline = EMIT_RESULT + EMIT_EXPONENT + EMIT_ROUND + GATHER + OUTPUT_REGISTER
    print(f"  EMIT reads                    {sum(result['emit_rows'])} cycles {result['emit_rows']}")
    print(f"  EMIT turnaround and pipeline  {EMIT_TURNAROUND} + {emit_pipeline} cycles")
    verdict = "within" if result["total"] <= budget else "OVER"
    print(f"  total                         {result['total']} cycles, {verdict} the budget of {budget}")
    return result["total"] <= budget


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budget", type=int, default=930)
    args = parser.parse_args()
    four = report(count(4), args.budget)
    print()
    report(count(2), args.budget)
    print()
    print(f"FIGURE factor_latency_cycles_4_lanes {count(4)['total']}")
    print(f"FIGURE factor_latency_cycles_2_lanes {count(2)['total']}")
    return 0 if four else 1


if __name__ == "__main__":
    sys.exit(main())
