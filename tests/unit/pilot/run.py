#!/usr/bin/env python3
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import pilot  # noqa: E402

BUILD = ROOT / "build" / "unit" / "pilot"
TYPE_DATA = 1
SOURCES = [
    "rtl/lesath_pkg.sv",
    "tests/unit/pilot/icg_model.sv",
    "rtl/clock_gate.sv",
    "tb/fakeram_256x128.sv",
    "rtl/sram_256x128.sv",
    "rtl/pilot_product.sv",
    "rtl/pilot_engine.sv",
    "tests/unit/pilot/pilot_tb.sv",
]


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.enable = 0
        self.mode = 0
        self.reset_low = True

    def idle(self, count):
        for _ in range(count):
            self.rows.append(dict(rst=not self.reset_low, en=self.enable, mode=self.mode, cell=None))

    def reset(self, count):
        self.reset_low = True
        self.enable = 0
        self.mode = 0
        self.idle(count)
        self.reset_low = False

    def settings(self, enable, mode):
        self.enable = enable
        self.mode = mode
        self.idle(3)

    def value(self):
        if self.rng.random() < 0.05:
            return int(self.rng.choice([-32768, 32767, -32767]))
        return int(self.rng.integers(-32768, 32768))

    def symbol(self, pilots, data_count, limit=None):
        size = 8192 if self.mode else 4096
        used = set(pilots)
        data = [i for i in self.rng.choice(size, data_count + len(used), replace=False) if i not in used]
        cells = sorted([(i, pilot.TYPE_CONT_PILOT) for i in pilots] + [(int(i), TYPE_DATA) for i in data[:data_count]])
        if limit is not None:
            cells = cells[:limit]
        for number, (index, kind) in enumerate(cells):
            self.rows.append(dict(rst=True, en=self.enable, mode=self.mode,
                                  cell=(number == 0, index, kind, self.value(), self.value())))
            self.idle(int(self.rng.choice([4, 4, 4, 5, 7])))
        self.idle(int(self.rng.integers(0, 12)))


def pilot_set(rng, count, size, lowest=None):
    chosen = sorted(int(i) for i in rng.choice(size, count, replace=False))
    if lowest is not None:
        chosen = sorted(set(chosen[1:]) | {lowest})
    return chosen


def build(rng):
    stimulus = Stimulus(rng)
    stimulus.reset(6)
    stimulus.idle(4)
    stimulus.settings(1, 0)

    # power-up stream on an unwritten store
    set_a = pilot_set(rng, 45, 4096, lowest=0)
    for _ in range(20):
        stimulus.symbol(set_a, 30)

    # reset in mid-symbol, then restart
    stimulus.symbol(set_a, 30, limit=25)
    stimulus.reset(4)
    stimulus.idle(20)
    stimulus.settings(1, 0)
    for number in range(20):
        stimulus.symbol(set_a, 20, limit=40 if number == 8 else None)

    # 8K mode with more than 128 pilots
    stimulus.settings(1, 1)
    set_b = pilot_set(rng, 130, 8192)
    for _ in range(20):
        stimulus.symbol(set_b, 10)

    # 8 pilots, then the channel disabled, a map with 48, enabled again
    set_small = pilot_set(rng, 8, 8192)
    for _ in range(20):
        stimulus.symbol(set_small, 10)
    stimulus.settings(0, 1)
    stimulus.idle(200)
    stimulus.settings(1, 1)
    set_c = pilot_set(rng, 48, 8192)
    for _ in range(20):
        stimulus.symbol(set_c, 25)
    stimulus.idle(40)
    return stimulus.rows


def expected(rows):
    engine = pilot.PilotEngine()
    sums = []
    previous = None
    for cycle, row in enumerate(rows):
        if not row["rst"]:
            engine.reset(cycle + 1)
            previous = (0, 0)
            continue
        upcoming = rows[cycle + 1] if cycle + 1 < len(rows) else row
        if (upcoming["en"], upcoming["mode"]) != previous:
            previous = (upcoming["en"], upcoming["mode"])
            engine.settings(cycle + 1, *previous)
        if row["cell"] is not None:
            start, index, kind, value_i, value_q = row["cell"]
            closed = engine.beat(cycle, start, index, kind, value_i, value_q)
            if closed is not None:
                sums.append(closed)
    return sums, engine.excess


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def write(rows, sums, excess):
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "stimulus.mem", "w") as out:
        for row in rows:
            start, index, kind, value_i, value_q = row["cell"] or (0, 0, 0, 0, 0)
            word = pack([(int(row["rst"]), 1), (row["en"], 1), (row["mode"], 1), (row["cell"] is not None, 1),
                         (int(start), 1), (kind, 4), (index, 13), (value_i, 16), (value_q, 16)])
            out.write(f"{word:016x}\n")
    with open(BUILD / "expected.mem", "w") as out:
        for item in sums:
            fields = [(item.cycle, 32), (0, 9)]
            fields += [(item.span_valid[s], 1) for s in (2, 1, 0)]
            for name in ("common_i", "common_q", "slope_i", "slope_q", "weight"):
                fields += [(getattr(item, name)[s], 32) for s in (2, 1, 0)]
            fields += [(item.weight_sum[s], 20) for s in (2, 1, 0)]
            fields += [(item.count[s], 8) for s in (2, 1, 0)]
            fields += [(item.symbols, 16), (0, 16)]
            out.write(f"{pack(fields):0160x}\n")
    with open(BUILD / "count.mem", "w") as out:
        out.write(f"{len(rows):08x}\n{len(sums):08x}\n{excess:08x}\n")


def plant(rows):
    """Copy of rows with bit 14 of I flipped in the first pilot of the fifth symbol."""
    rows = [dict(row) for row in rows]
    starts = 0
    for row in rows:
        cell = row["cell"]
        if cell is None:
            continue
        starts += cell[0]
        if starts == 5 and cell[2] == pilot.TYPE_CONT_PILOT:
            row["cell"] = cell[:3] + (((cell[3] ^ 0x4000) + 0x8000) % 0x10000 - 0x8000, cell[4])
            return rows
    raise SystemExit("plant: no pilot in the fifth symbol")


def main():
    arguments = [a for a in sys.argv[1:] if a != "--plant"]
    seed = int(arguments[0]) if arguments else 1
    rng = np.random.default_rng(seed)
    rows = build(rng)
    sums, excess = expected(rows)
    write(plant(rows) if "--plant" in sys.argv else rows, sums, excess)
    print(f"{len(rows)} cycles, {len(sums)} closed symbols, {excess} pilots over 128")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--x-initial", "unique", "--timescale", "1ns/1ps", "--top-module", "pilot_tb", "-Mdir", str(BUILD / "obj")]
                   + [str(ROOT / name) for name in SOURCES], check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(BUILD / "obj" / "Vpilot_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                            cwd=BUILD, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines))
    return 0 if lines and lines[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
