#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import corrector  # noqa: E402

ONE = 1 << 30


def word(value, bits):
    return value & ((1 << bits) - 1)


class Stimulus:
    def __init__(self):
        self.cycles = []
        self.next_sample = 0

    def idle(self, count, reset=False):
        for _ in range(count):
            self.cycles.append({"reset": reset})

    def at(self, offset):
        while len(self.cycles) <= offset:
            self.cycles.append({"reset": False})
        return self.cycles[offset]

    def sample(self, i, q, gap=5):
        cycle = len(self.cycles)
        self.at(cycle)["sample"] = (i, q)
        self.idle(gap - 1)
        return cycle

    def update(self, cycle, nco_freq, rs_step):
        self.at(cycle)["update"] = (word(nco_freq, 32), word(rs_step, 32))


def tone(count, frequency, amplitude, start=0):
    values = []
    for n in range(start, start + count):
        angle = 2 * math.pi * frequency * n
        values.append((round(amplitude * 2047 * math.cos(angle)), round(amplitude * 2047 * math.sin(angle))))
    return values


def build(generator):
    stimulus = Stimulus()
    stimulus.idle(4, reset=True)
    stimulus.idle(3)

    # zero frequency, step 1.0: every output is the input times 4
    for _ in range(60):
        stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047))

    # a tone 0.013 cycles per sample above zero, removed by the nco
    stimulus.update(len(stimulus.cycles), round(-0.013 * 2**32), ONE)
    for i, q in tone(300, 0.013, 0.8):
        stimulus.sample(i, q)

    # faster and slower resampling, including two outputs per slot and clamped steps
    for step in (0.75, 0.5, 0.5001, 1.3, 1.9999, 2.0, 0.3, 3.9, 0.999987, 1.000021):
        stimulus.update(len(stimulus.cycles) + generator.choice((0, 1, 3)), round(-0.02 * 2**32), round(step * ONE))
        for i, q in tone(120, 0.071, 0.9, start=generator.randint(0, 1000)):
            stimulus.sample(i, q)

    # full scale corners and a high tone, rotated past 45 degrees for saturation
    stimulus.update(len(stimulus.cycles), 0x1234_5678, round(0.61 * ONE))
    for _ in range(200):
        stimulus.sample(generator.choice((-2048, 2047)), generator.choice((-2048, 2047)))
    stimulus.update(len(stimulus.cycles), 0x2000_0000, round(0.73 * ONE))
    for n in range(200):
        stimulus.sample(2047, -2048) if n % 2 else stimulus.sample(-2048, 2047)

    # loop updates mid-stream, some in the cycle of a sample or next to it
    for n in range(600):
        cycle = len(stimulus.cycles)
        if generator.random() < 0.2:
            offset = generator.choice((-1, 0, 1, 2, 4))
            step = generator.randint(ONE // 2, 2 * ONE)
            stimulus.update(max(cycle + offset, 0), generator.getrandbits(32), step)
        stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047))

    # gaps in ddc_valid
    stimulus.update(len(stimulus.cycles), round(0.004 * 2**32), round(0.8 * ONE))
    for i, q in tone(400, 0.11, 0.7):
        stimulus.sample(i, q, gap=generator.choice((5, 5, 5, 6, 7, 9, 17, 40)))

    # resets in mid-stream: outputs in flight, an update inside the reset and a sample
    # in the first cycle after it
    for length in (1, 3, 8):
        stimulus.update(len(stimulus.cycles), round(0.031 * 2**32), round(0.55 * ONE))
        for _ in range(40 + generator.randint(0, 4)):
            stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        start = len(stimulus.cycles) - generator.randint(0, 4)
        del stimulus.cycles[start:]
        stimulus.idle(length, reset=True)
        stimulus.update(len(stimulus.cycles) - 1, 0x4444_4444, ONE)
        stimulus.update(len(stimulus.cycles), round(-0.05 * 2**32), round(0.9 * ONE))
        for _ in range(60):
            stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047))

    # regular stream at step 0.5 for the latency of both outputs of a slot
    stimulus.update(len(stimulus.cycles), 0, ONE // 2)
    for _ in range(100):
        stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047))

    # two outputs per slot at spacings of 6 and 7, where a sample meets the previous one's last steps
    stimulus.update(len(stimulus.cycles), round(0.017 * 2**32), ONE // 2 + 12345)
    for gap in (6, 7, 6, 5, 7):
        for _ in range(40):
            stimulus.sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047), gap=gap)
    stimulus.idle(40)
    return stimulus


def expect(stimulus):
    model = corrector.Corrector()
    strobes = []
    regular = []
    owners = {}
    for cycle, entry in enumerate(stimulus.cycles):
        if entry["reset"]:
            model.reset(cycle)
            strobes.clear()
            continue
        if "update" in entry:
            model.loop_update(cycle, *entry["update"])
        if "sample" in entry:
            strobes.append((entry["index"], cycle))
            produced = model.sample(cycle, *entry["sample"])
            if produced:
                earlier_index, earlier_cycle = strobes[-3]
                spaced = [later - earlier for (_, earlier), (_, later) in zip(strobes[-3:], strobes[-2:])]
                for slot, (out_cycle, _, _) in enumerate(produced):
                    owners[out_cycle] = (earlier_index, slot, spaced == [5, 5])
    expected = {}
    for out_cycle, i, q in model.outputs:
        expected[out_cycle] = (i, q) + owners[out_cycle]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true", help="corrupt one ddc sample behind the model")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    stimulus = build(generator)
    index = 0
    for entry in stimulus.cycles:
        if "sample" in entry:
            entry["index"] = index
            index += 1
    expected = expect(stimulus)
    if args.plant:
        victim = [entry for entry in stimulus.cycles if "sample" in entry and not entry["reset"]][777]
        i, q = victim["sample"]
        victim["sample"] = (i ^ 1, q)

    args.out.mkdir(parents=True, exist_ok=True)
    total = len(stimulus.cycles)
    with open(args.out / "stimulus.mem", "w") as stream:
        for entry in stimulus.cycles:
            value = 0 if entry["reset"] else 1 << 95
            if "sample" in entry:
                i, q = entry["sample"]
                value |= 1 << 94 | word(i, 12) << 80 | word(q, 12) << 64
            if "update" in entry:
                nco_freq, rs_step = entry["update"]
                value |= 1 << 93 | nco_freq << 32 | rs_step
            stream.write(f"{value:024x}\n")
    with open(args.out / "expected.mem", "w") as stream:
        for cycle in range(total):
            value = 0
            if cycle in expected:
                i, q, owner, slot, spaced = expected[cycle]
                value = owner << 32 | 1 << 31 | slot << 30 | int(spaced) << 29 | word(i, 14) << 14 | word(q, 14)
            stream.write(f"{value:016x}\n")
    with open(args.out / "count.mem", "w") as stream:
        stream.write(f"{total:08x}\n{index:08x}\n")
    print(f"{total} cycles, {index} samples, {len(expected)} outputs")


if __name__ == "__main__":
    main()
