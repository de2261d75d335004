#!/usr/bin/env python3
"""Classifier against its model: full 8K type map, enable changes and full-scale cells."""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.classifier import Classifier, LATENCY, equalize  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CELL_GAP = 5
ACCESS_GAP = 6
ACK_LATENCY = 3
FULL_SCALE = [-32768, -32767, -1, 0, 1, 32767]


class Stimulus:
    def __init__(self):
        self.rows = []
        self.enable = 0
        self.pending = 0

    def idle(self, count=1, reset=1):
        for _ in range(count):
            self.rows.append([reset, 0, 0, 0, 0, 0, 0, 0, self.enable, 0, 0, 0, 0, self.pending])

    def row(self, **fields):
        names = ["rst_n", "valid", "start", "index", "i", "q", "coef_i", "coef_q", "enable", "req", "we",
                 "addr", "wdata", "pending"]
        values = [1, 0, 0, 0, 0, 0, 0, 0, self.enable, 0, 0, 0, 0, self.pending]
        for name, value in fields.items():
            values[names.index(name)] = value
        self.rows.append(values)
        return len(self.rows) - 1

    def write(self, path):
        with open(path, "w") as handle:
            for values in self.rows:
                masks = [1, 1, 1, 0x1fff, 0xffff, 0xffff, 0xffff, 0xffff, 1, 1, 1, 0x1ff, (1 << 64) - 1, 1]
                handle.write(" ".join(f"{value & mask:x}" for value, mask in zip(values, masks)) + "\n")


def random_cell(rng, full_scale):
    if full_scale:
        return [rng.choice(FULL_SCALE) for _ in range(4)]
    return [rng.randint(-32768, 32767) for _ in range(4)]


def build(seed, plant):
    rng = random.Random(seed)
    model = Classifier()
    stimulus = Stimulus()
    stimulus.idle(8, reset=0)
    stimulus.idle(4)
    accesses = []

    # full 8,192-entry map, then read every word back
    words = [rng.getrandbits(64) for _ in range(512)]
    for addr in rng.sample(range(512), 512):
        cycle = stimulus.row(req=1, we=1, addr=addr, wdata=words[addr])
        model.tmap_write(addr, words[addr])
        accesses.append((cycle, None))
        stimulus.idle(ACCESS_GAP - 1)
    for addr in range(512):
        cycle = stimulus.row(req=1, we=0, addr=addr)
        accesses.append((cycle, model.tmap_read(addr)))
        stimulus.idle(ACCESS_GAP - 1)

    # symbols with the enable each one runs under; full 8K symbols first, then short sparse ones
    plan = [(8192, 0), (8192, 1), (8192, 1)]
    plan += [(rng.randint(20, 60), rng.randint(0, 1)) for _ in range(40)]
    plan += [(8192, 0), (300, 1)]
    planted = False
    for symbol, (count, enable) in enumerate(plan):
        if count == 8192:
            indices = list(range(8192))
        else:
            first = rng.randrange(8192 - count)
            indices = list(range(first, first + count))
        # a new enable is committed during the previous symbol's last cell, so
        # that a cell without the symbol start is seen not to apply it
        changes = enable != stimulus.enable
        if changes:
            stimulus.enable = enable
            stimulus.pending = 1
            for row in stimulus.rows[-8:]:
                row[8] = enable
                row[13] = 1
        for position, index in enumerate(indices):
            full_scale = rng.random() < 0.2
            cell_i, cell_q, coef_i, coef_q = random_cell(rng, full_scale)
            start = int(position == 0)
            cycle = stimulus.row(valid=1, start=start, index=index, i=cell_i, q=cell_q, coef_i=coef_i,
                                 coef_q=coef_q)
            if plant and not planted and enable and symbol > 2:
                if equalize(cell_i, cell_q, coef_i ^ 0x4000, coef_q) != equalize(cell_i, cell_q, coef_i, coef_q):
                    coef_i ^= 0x4000
                    planted = True
            model.cell(cycle, start, index, cell_i, cell_q, coef_i, coef_q)
            if start and changes:
                stimulus.idle(1)
                stimulus.pending = 0
                model.settings(cycle + 2, enable)
                gap = CELL_GAP - 2
            else:
                gap = CELL_GAP - 1
            if count < 8192:
                gap += rng.choice([0, 0, 0, 1, 3, 17])
            # a read that meets a lookup in the same cycle is served one cycle later
            if count < 8192 and rng.random() < 0.1 and gap >= 4:
                addr = rng.randrange(512)
                offset = rng.choice([0, 1])
                stimulus.idle(offset)
                read_cycle = stimulus.row(req=1, we=0, addr=addr)
                accesses.append((read_cycle, model.tmap_read(addr)))
                gap -= offset + 1
            stimulus.idle(gap)
    stimulus.idle(20)
    return model, stimulus, accesses


def compare(model, accesses, trace_path):
    starts = []
    beats = []
    acks = []
    with open(trace_path) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "S":
                starts.append(int(parts[1]))
            elif parts[0] == "B":
                values = [int(part) for part in parts[1:]]
                beats.append(dict(zip(["cycle", "symbol_start", "index", "type", "i", "q", "eq_i", "eq_q"],
                                      values)))
            elif parts[0] == "A":
                acks.append((int(parts[1]), int(parts[2], 16)))
    errors = []
    if starts != model.cell_starts():
        errors.append(f"cell_start: {len(starts)} pulses, model {len(model.cell_starts())}")
    expected = model.beats()
    if len(beats) != len(expected):
        errors.append(f"beats: {len(beats)}, model {len(expected)}")
    for got, want in zip(beats, expected):
        if got != want:
            errors.append(f"beat at cycle {got['cycle']}: {got} expected {want}")
            break
    if len(acks) != len(accesses):
        errors.append(f"acks: {len(acks)}, requests {len(accesses)}")
    late = 0
    for (ack_cycle, rdata), (request_cycle, word) in zip(acks, accesses):
        if ack_cycle - request_cycle == ACK_LATENCY + 1:
            late += 1
        elif ack_cycle - request_cycle != ACK_LATENCY:
            errors.append(f"ack for request at {request_cycle} came at {ack_cycle}")
            break
        if word is not None and rdata != word:
            errors.append(f"read at {request_cycle}: {rdata:016x} expected {word:016x}")
            break
    accepted = len(expected)
    saturated = sum(1 for beat in expected if abs(beat["eq_i"]) >= 32767 or abs(beat["eq_q"]) >= 32767)
    print(f"beats {accepted}, saturated {saturated}, accesses {len(accesses)}, delayed by a lookup {late}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true", help="change one coefficient that only the model sees")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "classifier"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    model, stimulus, accesses = build(args.seed, args.plant)
    stimulus_path = os.path.join(args.build, "stimulus.hex")
    trace_path = os.path.join(args.build, "trace.txt")
    stimulus.write(stimulus_path)
    binary = os.path.join(args.build, "obj", "Vclassifier_tb")
    subprocess.run([binary, f"+stimulus={stimulus_path}", f"+trace={trace_path}"], check=True)
    errors = compare(model, accesses, trace_path)
    for error in errors:
        print("error:", error)
    print("classifier unit test", "FAIL" if errors else "PASS", f"(latency {LATENCY} cycles)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
