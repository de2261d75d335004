#!/usr/bin/env python3
import pathlib
import shutil
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import channel, classifier, corrector, loop, pilot  # noqa: E402
from model import regs  # noqa: E402
from model.lesath_sync import Access, LesathSync, Stimulus  # noqa: E402
from model.lesath_sync import ncp as ncp_model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CELL_GAP = 5
FFT_SIZE = (4096, 8192)
CENTER = (2048, 4096)

TYPE_UNUSED = 0
TYPE_DATA = 1
TYPE_CONT_PILOT = 2
TYPE_SCAT_PILOT = 3
TYPE_PLC = 4
TYPE_NCP = 5

QPSK = 0
QAM16 = 1
QAM64 = 2
BITS_PER_CELL = (2, 4, 6)
NCP_BLOCK_BITS = 48

# settings used by every run unless it says otherwise
FREQ_GAIN = loop.DEFAULT_FREQ_GAIN
TIME_GAIN = loop.DEFAULT_TIME_GAIN
PLC_THRESHOLD = 120

# commits and type-map accesses stay this far from the symbol starts around them
MARGIN = 400

# Noisy 16-QAM NCP cells fail parity in about half the blocks. The decoded words then depend on
# the magnitude of every LLR and not only on its sign.
NOISY_NCP = 0.55

# At this mu, mu * 43691 + 2**15 lies one above a multiple of 2**16. The rounding of mu / 6 then
# sits at its step, so an error in the low bits of that product reaches the output.
PARKED_MU = 32771

# pilot tilt that leaves mu at PARKED_MU in the fullscale run, in turns per subcarrier
FULLSCALE_TILT = 0.0009854954434615206


class Band:
    """Cell plan of one channel: which centered subcarriers carry which cell type."""

    def __init__(self, fft_mode, low, high, pilots, plc_cells, ncp_cells, scattered=0,
                 excluded=()):
        self.fft_mode = fft_mode
        centered = list(range(low, high + 1))
        self.types = {c: TYPE_DATA for c in centered}
        for c in excluded:
            self.types[c] = TYPE_UNUSED
        spread = np.round(np.linspace(low + 2, high - 2, pilots)).astype(int)
        self.pilots = sorted(set(spread.tolist()))
        for c in self.pilots:
            self.types[c] = TYPE_CONT_PILOT
        free = [c for c in centered if self.types[c] == TYPE_DATA]
        middle = len(free) // 2
        self.plc = free[middle - plc_cells // 2:middle + plc_cells - plc_cells // 2]
        for c in self.plc:
            self.types[c] = TYPE_PLC
        free = [c for c in free if self.types[c] == TYPE_DATA]
        self.ncp = free[:ncp_cells]
        for c in self.ncp:
            self.types[c] = TYPE_NCP
        if scattered:
            for c in free[ncp_cells::scattered]:
                self.types[c] = TYPE_SCAT_PILOT
        self.centered = centered

    def index(self, c):
        return CENTER[self.fft_mode] + c

    def map_words(self, full=False):
        words = {}
        if full:
            words = {address: 0 for address in range(512)}
        for c, kind in self.types.items():
            n = self.index(c)
            words[n >> 4] = words.get(n >> 4, 0) | (kind << (4 * (n & 15)))
        return words


class Builder:
    """Collects one run's stimulus in both clock domains."""

    def __init__(self, name, seed, instance_id=0, timestamp_base=0x1000):
        self.name = name
        self.random = np.random.default_rng(seed)
        self.stimulus = Stimulus(instance_id=instance_id, timestamp_base=timestamp_base)
        self.flags = 0
        self.pclk = 0
        self.worst = 0
        self.symbol_starts = []
        self.notes = []

    # resets

    def reset(self, pin, cycle, level):
        self.stimulus.resets.append((pin, cycle, level))

    # apb

    def access(self, write, address, data=0, strobe=0xF, earliest=None, select=None,
               after_reset=False, check=True):
        if earliest is None:
            earliest = self.pclk
        self.stimulus.accesses.append(Access(earliest, write, address, data, strobe, select,
                                             after_reset, check))
        self.pclk = max(self.pclk, earliest) + ACCESS_PCLK
        self.worst = max(self.worst, earliest) + ACCESS_MAX_PCLK

    def write(self, address, data, **options):
        self.access(True, address, data, **options)

    def read(self, address, **options):
        self.access(False, address, **options)

    def load_map(self, words):
        # the address register counts up after every word, so runs of addresses need one write
        expected = None
        for address in sorted(words):
            if address != expected:
                self.write(regs.REG_TMAP_ADDR, address)
            self.write(regs.REG_TMAP_DATA_LOW, words[address] & 0xFFFFFFFF)
            self.write(regs.REG_TMAP_DATA_HIGH, words[address] >> 32)
            self.write(regs.REG_TMAP_CONTROL, 1)
            expected = address + 1

    def read_map(self, words):
        expected = None
        for address in sorted(words):
            if address != expected:
                self.write(regs.REG_TMAP_ADDR, address)
            self.write(regs.REG_TMAP_CONTROL, 2)
            self.read(regs.REG_TMAP_DATA_LOW)
            self.read(regs.REG_TMAP_DATA_HIGH)
            expected = address + 1

    def configure(self, enable=1, loop_enable=1, fft_mode=0, ncp_mod=QAM64, pattern=0,
                  threshold=PLC_THRESHOLD, freq_gain=None, time_gain=None, commit=True,
                  before=None):
        # with before, the commit lands 500 cycles ahead of the symbol start at that cycle
        if before is not None:
            when = int((before - 500) / 10.24)
            self.pclk = max(self.pclk, when - 9 * ACCESS_MAX_PCLK)
            if self.worst > when:
                raise SystemExit(f"{self.name}: settings for cycle {before} cannot be written "
                                 "in time")
        freq_gain = FREQ_GAIN if freq_gain is None else freq_gain
        time_gain = TIME_GAIN if time_gain is None else time_gain
        self.write(regs.REG_MODE, (ncp_mod << 4) | fft_mode)
        self.write(regs.REG_PLC_THRESHOLD, threshold)
        self.write(regs.REG_LOOP_GAIN, (time_gain << 16) | freq_gain)
        for lane in range(4):
            self.write(regs.REG_PLC_PATTERN[lane], (pattern >> (32 * lane)) & 0xFFFFFFFF)
        self.write(regs.REG_CONTROL, (loop_enable << 1) | enable)
        if commit:
            self.commit(when=None if before is None else int((before - 500) / 10.24))

    def commit(self, when=None):
        # issued after every earlier access has certainly finished, so its own timing is known
        self.write(regs.REG_COMMIT, 1, earliest=max(self.pclk, self.worst, when or 0))

    def commit_cycle(self):
        """clk cycle by which the latest access has certainly taken effect."""
        return int(self.worst * 10.24 * 1.001) + 200

    def idle_until(self, cycle):
        self.pclk = max(self.pclk, int(cycle / 10.24) + 1)

    # streams

    def ddc(self, first, count, frequency, spacing, tones=None, level=0.3, gap=CELL_GAP):
        tones = tones or [(0.013, level * 0.6), (-0.071, level * 0.5 * np.exp(1j)),
                          (0.197, level * 0.3 * np.exp(2j))]
        signal = channel.tone_samples(count, tones, frequency, spacing)
        for n, (i, q) in enumerate(channel.quantize(signal, 2048, 12)):
            self.stimulus.ddc.append((first + n * gap, i, q))

    def cells(self, cycle, values, start=True):
        """values: (index, i, q, coef_i, coef_q) of one symbol in index order."""
        self.symbol_starts.append(cycle)
        for n, (index, i, q, coef_i, coef_q) in enumerate(values):
            self.stimulus.cells.append((cycle + n * CELL_GAP, index, int(start and n == 0),
                                        i, q, coef_i, coef_q))
        return cycle + len(values) * CELL_GAP


ACCESS_PCLK = 6
ACCESS_MAX_PCLK = 7


class Channel:
    """Cell values of a band, with pilot phase drift, an echo channel and optional noise."""

    def __init__(self, band, random, common=0.011, slope=2e-6, echo=(3.0, 0.15), sigma=0.0,
                 level=0.5):
        self.band = band
        self.random = random
        self.common = common
        self.slope = slope
        self.sigma = sigma
        self.level = level
        self.size = FFT_SIZE[band.fft_mode]
        self.response = channel.echo_channel(band.centered, self.size, *echo)
        self.coefficients = dict(zip(band.centered,
                                     channel.inverse_coefficients(self.response, 1 / level)))
        self.gain = dict(zip(band.centered, self.response))
        self.signs = dict(zip(band.pilots, channel.prbs_signs(len(band.pilots))))
        self.tilt = 0.0
        self.symbol = 0

    def symbol_values(self, plc_bits=None, ncp_points=(), data_mod=QAM64):
        band = self.band
        ncp_points = list(ncp_points)
        cells = []
        for c in band.centered:
            kind = band.types[c]
            if kind == TYPE_CONT_PILOT:
                turn = self.common * self.symbol + self.slope * c * self.symbol + self.tilt * c
                value = self.signs[c] * np.exp(2j * np.pi * turn)
            elif kind == TYPE_PLC:
                if plc_bits is not None:
                    value = 1 - 2 * plc_bits[band.plc.index(c)]
                else:
                    value = qam_point(self.random, QAM16)
            elif kind == TYPE_NCP and ncp_points:
                value = ncp_points.pop(0)
            elif kind == TYPE_SCAT_PILOT:
                value = 4 / 3 * (1 - 2 * self.random.integers(2))
            else:
                value = qam_point(self.random, data_mod)
            cells.append(value)
        values = np.array(cells) * self.response * self.level
        if self.sigma:
            values += channel.noise(self.random, len(values), self.sigma)
        quantized = channel.quantize(values, 32768, 16)
        self.symbol += 1
        return [(band.index(c), i, q) + tuple(self.coefficients[c])
                for c, (i, q) in zip(band.centered, quantized)]


def qam_point(random, modulation):
    side = 1 << (BITS_PER_CELL[modulation] // 2)
    levels = np.arange(-side + 1, side, 2)
    scale = np.sqrt(2 * (side * side - 1) / 3)
    return (random.choice(levels) + 1j * random.choice(levels)) / scale


def write_list(path, words, width):
    digits = width // 4
    lines = [f"{word & ((1 << width) - 1):0{digits}x}" for word in words] or ["0" * digits]
    path.write_text("\n".join(lines) + "\n")


def write_run(builder, result, end_cycle):
    folder = CASES / builder.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    stimulus = builder.stimulus

    ddc = [(c << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF) for c, i, q in stimulus.ddc]
    cells = [(c << 96) | (index << 80) | (start << 72) | ((i & 0xFFFF) << 48)
             | ((q & 0xFFFF) << 32) | ((ci & 0xFFFF) << 16) | (cq & 0xFFFF)
             for c, index, start, i, q, ci, cq in stimulus.cells]
    resets = [(c << 32) | (pin << 28) | level
              for pin, c, level in sorted(stimulus.resets, key=lambda e: (e[0], e[1]))]
    apb = []
    for access, (data, error, check) in zip(stimulus.accesses, result.apb):
        select = access.select if access.select is not None else stimulus.instance_id
        flags = int(access.write) | (error << 1)
        if check:
            flags |= 4 | (0 if access.write else 8)
        if access.after_reset:
            flags |= 16
        apb.append((access.earliest << 96) | ((access.data & 0xFFFFFFFF) << 64)
                   | (data << 32) | (access.address << 20) | (access.strobe << 16)
                   | (select << 13) | flags)
    fft = [(tap << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF) for tap, i, q, _ in result.fft]
    plc = [(out["number"] << 96) | (out["timestamp"] << 64) | (out["lock"] << 33)
           | (out["frame_start"] << 32) | ((out["i"] & 0xFFFF) << 16) | (out["q"] & 0xFFFF)
           for out in result.plc]
    ncp = [(out["start"] << 96) | (out["number"] << 64) | (out["block"] << 28)
           | (out["parity_ok"] << 24) | out["data"] for out in result.ncp]

    lists = [("ddc", ddc, 64), ("cell", cells, 128), ("reset", resets, 64), ("apb", apb, 128),
             ("fft", fft, 64), ("plc", plc, 128), ("ncp", ncp, 128)]
    for name, words, width in lists:
        write_list(folder / f"{name}.mem", words, width)
    write_list(folder / "count.mem", [len(words) for _, words, _ in lists], 32)
    write_list(folder / "run.mem", [stimulus.instance_id, stimulus.timestamp_base,
                                    builder.flags, end_cycle], 32)
    readme = [f"Written by tests/cases/generate.py for the testbench run +test={builder.name}.",
              "Do not edit. Run python3 tests/cases/generate.py to regenerate.", ""]
    readme += builder.notes
    for unit in result.skipped:
        readme.append(f"The {unit} outputs are not modelled yet, so {unit}.mem is empty.")
    (folder / "README").write_text("\n".join(readme).rstrip() + "\n")


def finish(builder, model=None, write=True):
    model = model or LesathSync()

    # a loop update must not fall within a cycle of a sample, so the sample grid may shift
    original = builder.stimulus.ddc
    for shift in range(CELL_GAP):
        builder.stimulus.ddc = [(cycle + shift, i, q) for cycle, i, q in original]
        result = model.run(builder.stimulus)
        if not result.hazards:
            break
    if result.hazards:
        raise SystemExit(f"{builder.name}: " + "\n".join(result.hazards[:10]))
    last = [c for c, *_ in builder.stimulus.ddc] + [c for c, *_ in builder.stimulus.cells]
    last += [beat[3] for beat in result.fft] + [out["cycle"] for out in result.plc + result.ncp]
    last.append(int(builder.worst * 10.24 * 1.001))
    end_cycle = max(last) + 1000
    if write:
        write_run(builder, result, end_cycle)
    return result, end_cycle


def symbol_stream(builder, source, first_cycle, symbols, gap=0):
    cycle = first_cycle
    for number in range(symbols):
        cycle = builder.cells(cycle, source(number)) + gap
    return cycle


def preamble_bits(pattern, band, symbol):
    count = len(band.plc)
    return [(pattern >> (symbol * count + k)) & 1 for k in range(count)]


def narrow_band(fft_mode=0, pilots=32, ncp_cells=96, half=250):
    return Band(fft_mode, -half, half - 1, pilots=pilots, plc_cells=8 * (1 + fft_mode),
                ncp_cells=ncp_cells, scattered=16, excluded=(-200, -199, 120))


def start_up(builder, band, ddc_gap=CELL_GAP, frequency=1.2e-4, spacing=1 + 30e-6,
             release=40, **settings):
    """Resets released, map loaded and settings committed; returns the first enabled symbol."""
    builder.reset(0, release, 1)
    builder.reset(1, 4, 1)
    builder.pclk = max(builder.pclk, int(release / 10.24) + 30)
    builder.load_map(band.map_words())
    builder.configure(fft_mode=band.fft_mode, **settings)
    builder.ddc_plan = (ddc_gap, frequency, spacing)
    return builder.commit_cycle() + MARGIN


def distance(a, b):
    return min((a - b) % CELL_GAP, (b - a) % CELL_GAP)


# a loop update comes this many cycles (modulo the cell gap) after the first cell of a symbol
UPDATE_PHASE = (classifier.LATENCY + pilot.PILOT_LATENCY + loop.LOOP_LATENCY) % CELL_GAP

# samples sit two cycles from every update, and reset edges two cycles from samples and cells
DDC_PHASE = next(p for p in range(CELL_GAP) if distance(p, UPDATE_PHASE) >= 2
                 and any(distance(e, 0) >= 2 and distance(e, p) >= 2 for e in range(CELL_GAP)))
EDGE_PHASE = next(e for e in range(CELL_GAP) if distance(e, 0) >= 2
                  and distance(e, DDC_PHASE) >= 2)


def ddc_until(builder, first, last, gap=None, **options):
    gap = gap or builder.ddc_plan[0]
    frequency, spacing = builder.ddc_plan[1:]
    first += DDC_PHASE
    builder.ddc(first, (last - first) // gap + 1, frequency, spacing, gap=gap, **options)


def status_reads(builder, cycle):
    builder.idle_until(cycle)
    builder.worst = max(builder.worst, builder.pclk)
    for address in (regs.REG_STATUS, regs.REG_NCP_COUNT, regs.REG_SYMBOLS, regs.REG_NCO_FREQ,
                    regs.REG_RS_STEP):
        builder.read(address)


def workload():
    builder = Builder("workload", seed=1)
    builder.flags = 1
    band = narrow_band()
    pattern = int(builder.random.integers(0, 1 << 62)) << 2 | 1
    cells = Channel(band, builder.random)
    first = start_up(builder, band, pattern=pattern, threshold=60,
                     time_gain=loop.Gain.encode(31, 5, 2))
    lead = 3
    symbols = 20
    preamble = range(8, 16)

    def source(number):
        enabled = number - lead
        bits = preamble_bits(pattern, band, enabled - 8) if enabled in preamble else None
        return cells.symbol_values(plc_bits=bits, ncp_points=ncp_field(builder, QAM64, 12))

    length = len(band.centered) * CELL_GAP
    cycle = symbol_stream(builder, source, first - lead * length, symbols + lead)
    ddc_until(builder, first - lead * length, cycle + 100)
    status_reads(builder, cycle + 600)
    return finish(builder)


def ncp_field(builder, modulation, blocks, sigma=0.0):
    if ncp_model is None:
        return []
    return ncp_points(builder.random, modulation, blocks, sigma)


def ncp_points(random, modulation, blocks, sigma=0.0):
    points = []
    for _ in range(blocks):
        codeword = ncp_model.encode(int(random.integers(0, 1 << 24)))
        points += [complex(i, q) / 8192 for i, q in ncp_model.map_block(codeword, modulation)]
    if sigma:
        points = list(np.array(points) + channel.noise(random, len(points), sigma))
    return points


def symbol_length(band):
    return len(band.centered) * CELL_GAP


def odd_access_count(builder):
    if len(builder.stimulus.accesses) % 2 == 0:
        builder.read(regs.REG_ID)


def enabled_traffic(builder, band, cells, first, symbols, lead=1, modulation=QAM64,
                    blocks=12, sigma=0.0):
    def source(number):
        return cells.symbol_values(ncp_points=ncp_field(builder, modulation, blocks, sigma))

    return symbol_stream(builder, source, first - lead * symbol_length(band), symbols + lead)


def clear_of(cycle, grid):
    """The first pin cycle at or after cycle whose reset edge keeps clear of cells and samples."""
    while (cycle + 2 - grid) % CELL_GAP != EDGE_PHASE:
        cycle += 1
    return cycle


def core_reset():
    builder = Builder("core_reset", seed=2)
    band = narrow_band(pilots=16)
    cells = Channel(band, builder.random)
    first = start_up(builder, band)
    length = symbol_length(band)
    cycle = enabled_traffic(builder, band, cells, first, 4)

    # reset in the data cells of the symbol after the sixth, with a write in flight
    assert_cycle = clear_of(cycle + 700, first - length)
    release = clear_of(assert_cycle + 300, first - length)
    builder.idle_until(assert_cycle - 40)
    odd_access_count(builder)
    builder.pclk = max(builder.pclk, int(assert_cycle / 10.24) - 1)
    builder.write(regs.REG_LOOP_GAIN, 0x12345678, check=False)
    builder.reset(0, assert_cycle, 0)
    builder.reset(0, release, 1)
    builder.read(regs.REG_STATUS, after_reset=True, earliest=int(release / 10.24) + 1)
    builder.idle_until(release + 400)
    builder.read(regs.REG_LOOP_GAIN)
    builder.read(regs.REG_STATUS)
    builder.read(regs.REG_NCO_FREQ)
    builder.read(regs.REG_RS_STEP)
    builder.write(regs.REG_STATUS, 0x100, strobe=2)
    builder.configure()
    restart = builder.commit_cycle() + MARGIN
    resume = cycle + ((restart - cycle) // length + 1) * length

    # cells and samples keep coming through the reset and until traffic resumes
    def idle(number):
        return cells.symbol_values()

    cycle = symbol_stream(builder, idle, cycle, (resume - cycle) // length)
    cycle = enabled_traffic(builder, band, cells, cycle, 4, lead=0)
    ddc_until(builder, first - length, cycle + 100)
    status_reads(builder, cycle + 600)
    builder.notes.append("rst_n alone falls in mid-traffic with a write in flight, and a read "
                         "starts in the first pclk cycle after release.")
    return finish(builder)


def apb_reset():
    builder = Builder("apb_reset", seed=3)
    band = narrow_band(pilots=16)
    cells = Channel(band, builder.random)
    first = start_up(builder, band, ncp_mod=QAM16)
    cycle = enabled_traffic(builder, band, cells, first, 5, modulation=QAM16, blocks=8,
                            sigma=NOISY_NCP)
    ddc_until(builder, first - symbol_length(band), cycle + 100)

    # presetn falls in the access phase, after an odd and then after an even access count
    for parity in (1, 0):
        builder.idle_until(first + (1500 if parity else 5500))
        if len(builder.stimulus.accesses) % 2 != parity:
            builder.read(regs.REG_ID)
        builder.read(regs.REG_LOOP_GAIN, check=False)
        low = builder.pclk - ACCESS_PCLK + 1
        builder.reset(1, low, 0)
        builder.reset(1, low + 20, 1)
        builder.read(regs.REG_ID, after_reset=True, earliest=low + 20)
        builder.pclk = low + 40
        builder.read(regs.REG_LOOP_GAIN)
        builder.read(regs.REG_CONTROL)
    status_reads(builder, cycle + 600)
    builder.notes.append("presetn alone falls during an access twice, at odd and even access "
                         "counts, and a read starts in the first pclk cycle after release.")
    return finish(builder)


def powerup():
    builder = Builder("powerup", seed=4)
    band = narrow_band(pilots=16)
    cells = Channel(band, builder.random)
    first = start_up(builder, band, release=600)
    length = symbol_length(band)
    lead = (first - 100) // length
    cycle = enabled_traffic(builder, band, cells, first, 5, lead=lead)

    # ddc_valid stays low through reset and starts well after release
    ddc_until(builder, 900, cycle + 100)
    status_reads(builder, cycle + 600)
    builder.notes.append("Both SRAM pairs are never written before use, cells arrive during "
                         "reset, and ddc_valid is low until cycle 900.")
    return finish(builder)


def commit():
    builder = Builder("commit", seed=5)
    band = narrow_band(pilots=16)
    pattern = [int(builder.random.integers(0, 1 << 63)) for _ in range(2)]
    cells = Channel(band, builder.random)
    first = start_up(builder, band, pattern=pattern[0], threshold=60)
    length = symbol_length(band)

    # each change applies from the symbol listed here
    changes = {2: dict(ncp_mod=QAM16), 4: dict(ncp_mod=QPSK, pattern=pattern[1], threshold=62),
               6: dict(ncp_mod=QPSK, freq_gain=loop.Gain.encode(13, 17, 2),
                       time_gain=loop.Gain.encode(5, 9, 2)),
               8: dict(ncp_mod=QAM64, loop_enable=0)}
    modulation = {}
    current = dict(ncp_mod=QAM64, pattern=pattern[0], threshold=60)
    for number in range(13):
        if number in changes:
            current.update(changes[number])
            builder.configure(before=first + number * length, **current)
        modulation[number] = current["ncp_mod"]
    blocks = {QPSK: 4, QAM16: 8, QAM64: 12}
    preamble = {number: number - 4 for number in range(4, 12)}

    def source(number):
        enabled = number - 1
        bits = None
        if enabled in preamble:
            bits = preamble_bits(pattern[1], band, preamble[enabled])
        mod = modulation.get(enabled, QAM64)
        sigma = NOISY_NCP if mod == QAM16 else 0.0
        return cells.symbol_values(plc_bits=bits,
                                   ncp_points=ncp_field(builder, mod, blocks[mod], sigma))

    cycle = symbol_stream(builder, source, first - length, 14)
    ddc_until(builder, first - length, cycle + 100)
    status_reads(builder, cycle + 600)
    builder.notes.append("Settings change at symbols 2, 4, 6 and 8 of the enabled stream "
                         "(NCP modulation, PLC pattern and threshold, loop gains and spans, loop "
                         "enable).")
    result = finish(builder)
    applied = [entry[0] for entry in result[0].settings]
    wanted = [first + number * length + 2 for number in [0] + sorted(changes)]
    if applied != wanted:
        raise SystemExit(f"commit: settings applied at {applied}, wanted {wanted}")
    return result


def map8k():
    builder = Builder("map8k", seed=6)
    random = builder.random
    types = {}
    pilots = np.round(np.linspace(-4000, 4000, 128)).astype(int).tolist()
    for c in range(-4096, 4096):
        types[c] = int(random.choice([TYPE_UNUSED, TYPE_DATA, TYPE_DATA, TYPE_SCAT_PILOT, 7, 15]))
    for c in pilots:
        types[c] = TYPE_CONT_PILOT
    plc_cells = list(range(-8, 8))
    ncp_cells = list(range(8, 104))
    for c in plc_cells:
        types[c] = TYPE_PLC
    for c in ncp_cells:
        types[c] = TYPE_NCP
    words = {}
    for c, kind in types.items():
        n = c + 4096
        words[n >> 4] = words.get(n >> 4, 0) | (kind << (4 * (n & 15)))

    builder.reset(0, 40, 1)
    builder.reset(1, 4, 1)
    builder.pclk = 30
    builder.load_map(words)
    walk = sorted({0, 511} | {1 << bit for bit in range(9)} | {511 ^ (1 << bit) for bit in range(9)}
                  | {int(a) for a in random.choice(512, 12, replace=False)})
    builder.read_map({address: words[address] for address in walk})
    builder.configure(fft_mode=1)
    first = builder.commit_cycle() + MARGIN

    band = Band(1, -4096, 4095, pilots=0, plc_cells=0, ncp_cells=0)
    band.types = types
    band.pilots = pilots
    band.plc = plc_cells
    band.ncp = ncp_cells
    cells = Channel(band, random)
    others = [c for c in range(-4096, 4096) if types[c] not in (TYPE_CONT_PILOT, TYPE_PLC,
                                                                    TYPE_NCP)]

    def source(number):
        chosen = set(pilots) | set(plc_cells) | set(ncp_cells)
        chosen |= {int(c) for c in random.choice(others, 260, replace=False)}
        values = dict(zip(band.centered, cells.symbol_values(
            ncp_points=ncp_field(builder, QAM64, 12))))
        return [values[c] for c in sorted(chosen)]

    length = 500 * CELL_GAP
    cycle = symbol_stream(builder, source, first - length, 6)
    ddc_until_plan = (CELL_GAP, -2.0e-4, 1 - 20e-6)
    builder.ddc_plan = ddc_until_plan
    ddc_until(builder, first - length, cycle + 100)
    status_reads(builder, cycle + 600)
    builder.notes.append("8K mode. All 512 type-map words are written, and words that walk "
                         "every address bit are read back.")
    return finish(builder)


def fullscale_stimulus(tilt):
    builder = Builder("fullscale", seed=7)
    band = narrow_band(pilots=128)
    cells = Channel(band, builder.random, common=0.03, slope=-6e-5, echo=(7.0, 0.9), level=0.9)
    first = start_up(builder, band, frequency=-3e-3, spacing=1 - 300e-6,
                     freq_gain=loop.Gain.encode(8, 12, 2), time_gain=loop.Gain.encode(2, 31, 2))
    length = symbol_length(band)
    extremes = [32767, -32768, 32767, -32768, 0]

    # From symbol 5 on the frequency loop holds and the timing loop is proportional only. The
    # pilots turn once more at symbol 5 and then stand still, so the step returns to exactly 1.0
    # and mu stays where the tilt left it.
    builder.configure(before=first + 5 * length, freq_gain=loop.Gain.encode(31, 31, 0),
                      time_gain=loop.Gain.encode(2, 31, 0))

    def source(number):
        if number == 6:
            cells.common, cells.slope, cells.tilt = 0.0, 0.0, tilt
        values = cells.symbol_values(ncp_points=ncp_field(builder, QAM64, 12))
        out = []
        for index, i, q, ci, cq in values:
            kind = band.types[index - CENTER[0]]
            if kind in (TYPE_PLC, TYPE_NCP, TYPE_DATA) and builder.random.random() < 0.5:
                i, q = (int(builder.random.choice(extremes)) for _ in range(2))
                ci, cq = (int(builder.random.choice(extremes)) for _ in range(2))
            out.append((index, i, q, ci, cq))
        return out

    cycle = symbol_stream(builder, source, first - length, 10)
    tones = [(0.49, 1.0), (0.23, 0.9 * np.exp(0.5j)), (-0.41, 0.8)]
    ddc_until(builder, first - length, cycle + length, tones=tones)
    status_reads(builder, cycle + length + 600)
    builder.notes.append("Full-scale samples, cells and coefficients for saturation and "
                         "rounding in the corrector and the equalizer, with 128 pilots. The "
                         f"resampler then rests at mu = {PARKED_MU}, where mu / 6 rounds at "
                         "its step.")
    return builder


def fullscale():
    # the tilt is searched again only when the pilot, loop or corrector models have moved mu
    tilt, previous = FULLSCALE_TILT, None
    for _ in range(10):
        builder = fullscale_stimulus(tilt)
        model = LesathSync()
        result, end_cycle = finish(builder, model, write=False)
        parked = corrector.position(model.corrector.accumulator)
        error = (PARKED_MU - parked + 32768) % 65536 - 32768
        if error == 0 and result.loop_updates[-1][2] == corrector.STEP_ONE:
            write_run(builder, result, end_cycle)
            return result, end_cycle
        rate = -4.9e7 if previous is None else (parked - previous[1]) / (tilt - previous[0])
        previous = (tilt, parked)
        tilt += error / rate
    raise SystemExit(f"fullscale: no pilot tilt found that leaves mu at {PARKED_MU}")


def chain():
    builder = Builder("chain", seed=8, instance_id=3, timestamp_base=0xFFFFC000)
    band = narrow_band(half=30, pilots=4, ncp_cells=24)
    pattern = int(builder.random.integers(0, 1 << 63))
    cells = Channel(band, builder.random)
    first = start_up(builder, band, pattern=pattern, threshold=64, loop_enable=0)
    length = symbol_length(band)

    # every other instance, read and written, between this instance's own accesses
    for select in range(8):
        builder.read(regs.REG_ID, select=select)
        builder.write(regs.REG_LOOP_GAIN, 0xA5A50000 | select, select=select)
    builder.read(regs.REG_LOOP_GAIN)

    def source(number):
        enabled = number - 1
        bits = preamble_bits(pattern, band, enabled - 2) if 2 <= enabled < 10 else None
        return cells.symbol_values(plc_bits=bits, ncp_points=ncp_field(builder, QPSK, 2))

    cycle = symbol_stream(builder, source, first - length, 16)
    ddc_until(builder, first - length, cycle + 100)
    status_reads(builder, cycle + 500)
    builder.notes.append("Instance 3 of the stack, local time wrapping through zero, and "
                         "accesses to every other instance on the response chain.")
    return finish(builder)


def plc_loss():
    builder = Builder("plc_loss", seed=9)
    band = Band(0, -6, 5, pilots=0, plc_cells=8, ncp_cells=0)
    pattern = int(builder.random.integers(0, 1 << 63))
    cells = Channel(band, builder.random)
    first = start_up(builder, band, pattern=pattern, threshold=58, loop_enable=0)
    length = symbol_length(band)

    # locks on one preamble, then misses the next two frame starts
    def source(number):
        enabled = number - 1
        bits = preamble_bits(pattern, band, enabled) if 0 <= enabled < 8 else None
        return cells.symbol_values(plc_bits=bits)

    cycle = symbol_stream(builder, source, first - length, 8 + 2 * 128 + 4)
    ddc_until(builder, first - length, cycle + 100, gap=7)
    status_reads(builder, cycle + 500)
    builder.notes.append("Short symbols of 12 cells, so the tracker locks, misses one frame "
                         "and loses lock at the next within the run.")
    return finish(builder)


def reload():
    builder = Builder("reload", seed=10)
    band = narrow_band(pilots=8)
    cells = Channel(band, builder.random)
    first = start_up(builder, band)
    length = symbol_length(band)
    cycle = enabled_traffic(builder, band, cells, first, 4)

    # refused while the channel is enabled
    builder.idle_until(first + 1500)
    builder.write(regs.REG_TMAP_CONTROL, 1)

    # disable, reload the map with more pilots, enable again without a reset
    stop = cycle
    builder.pclk = max(builder.pclk, int((stop - 900) / 10.24))
    builder.write(regs.REG_CONTROL, 2)
    builder.commit(when=int((stop - 500) / 10.24))
    wide = narrow_band(pilots=48)
    builder.idle_until(stop + 600)
    builder.load_map(wide.map_words())
    builder.configure()
    restart = builder.commit_cycle() + MARGIN
    resume = stop + ((restart - stop) // length + 1) * length
    cycle = symbol_stream(builder, lambda n: cells.symbol_values(), stop, (resume - stop) // length)
    cells = Channel(wide, builder.random)
    cycle = enabled_traffic(builder, wide, cells, cycle, 4, lead=0)
    ddc_until(builder, first - length, cycle + 100)
    status_reads(builder, cycle + 600)
    builder.notes.append("The type map is reloaded with 48 pilots in place of 8 while the "
                         "channel is disabled, and the channel is enabled again without a reset.")
    return finish(builder)


# Closes of the symbols that follow the start of a loop update, in cycles, one list an update.
# Each read of the pilot sums has a close in its cycle and one in the cycle after, where the
# closing symbol differs from the one before in the field read. A one-cell symbol has no pilot,
# so it clears the span-valid bits. Each group runs with the span limit that lets its own span
# decide both errors, and SHORT_LEAD refills the pilot history that span 16 needs.
SHORT_LEAD = list(range(120, 2040, 120))
SHORT_GROUPS = [
    (0, [SHORT_LEAD, [97], [98], [99], [100], [2003, 2008], [2004, 2009], [2018, 2023],
         [2019, 2024], list(range(5, 160, 5))]),
    (1, [[668, 764], [669, 765], [766], [767], [2010, 2015], [2011, 2016]]),
    (2, [SHORT_LEAD, [1335, 1421, 1431], [1336, 1422, 1432], [1423, 1433], [1424, 1434],
         [2017, 2022], [2018, 2023]]),
]


def short_symbol():
    builder = Builder("short_symbol", seed=11)

    # sixteen word-aligned clusters across the band, a data cell and three pilots in each
    clusters = [int(c) for c in np.round(np.linspace(-1440, 1552, 16) / 16) * 16]
    chosen = sorted(c + k for c in clusters for k in (0, 3, 7, 11))
    band = Band(0, -2, 1, pilots=0, plc_cells=0, ncp_cells=0)
    band.centered = chosen
    band.pilots = [c for c in chosen if c not in clusters]
    band.types = {c: TYPE_DATA if c in clusters else TYPE_CONT_PILOT for c in chosen}
    band.plc = []
    band.ncp = []
    cells = Channel(band, builder.random)
    whole = len(chosen) * CELL_GAP

    # small shifts, so that a change in the low bits of an error stays in the integrators
    def gains(limit):
        return dict(freq_gain=loop.Gain.encode(6, 2, limit),
                    time_gain=loop.Gain.encode(6, 2, limit))

    first = start_up(builder, band, **gains(0))
    starts = [first, first + SHORT_LEAD[0]]
    updates = [starts[-1]]

    # An update starts at the first close that finds the controller idle, and the symbols that
    # start updates keep the five-cycle grid of the first cell, so that no update meets a sample.
    # A symbol with pilots, whole where there is room, goes before the whole symbol that starts
    # each update, so that span 1 of its sums is valid. New gains are committed during a symbol
    # of at least 800 cycles.
    commits = [first]
    for limit, lists in SHORT_GROUPS:
        for number, closes in enumerate(lists + ([[]] if limit == 2 else [])):
            idle = updates[-1] + loop.LOOP_LATENCY
            starts += [updates[-1] + offset for offset in closes]
            if starts[-1] + 2 * whole <= idle:
                starts.append(starts[-1] + whole)
            elif starts[-1] + 2 * CELL_GAP <= idle - CELL_GAP:
                starts.append(min(starts[-1] + whole, idle - CELL_GAP))
            cycle = max(starts[-1] + (800 if number == len(lists) - 1 else whole), idle)
            updates.append(cycle + (first - cycle) % CELL_GAP)
            starts.append(updates[-1])
        if limit < 2:
            builder.configure(before=updates[-1], **gains(limit + 1))
            commits.append(updates[-1])
    for start, end in zip(starts, starts[1:]):
        builder.cells(start, cells.symbol_values()[:(end - start) // CELL_GAP])
    cycle = builder.cells(starts[-1], cells.symbol_values())

    ddc_until(builder, first, cycle + 100)
    status_reads(builder, cycle + 2600)
    builder.notes.append("Symbols from one cell to 64 cells long, with the loop enabled. Symbols "
                         "close during a loop update in the cycle of each read of the pilot sums "
                         "and in the cycle after it.")
    result = finish(builder)
    started = [update[0] - loop.LOOP_LATENCY for update in result[0].loop_updates]
    wanted = [start + classifier.LATENCY + pilot.PILOT_LATENCY for start in updates]
    if started != wanted:
        raise SystemExit(f"short_symbol: updates started at {started}, wanted {wanted}")
    applied = [entry[0] for entry in result[0].settings]
    if applied != [start + 2 for start in commits]:
        raise SystemExit(f"short_symbol: settings applied at {applied}, wanted "
                         f"{[start + 2 for start in commits]}")
    return result


def rounding_step(random):
    """A cell and coefficient whose products sit one below or at a rounding step of both parts.

    With a odd and b even, a * a + b * b is odd and so invertible modulo 2**14, and the coefficient
    follows from the wanted low bits of ac - bd and ad + bc. An error of one in the low bits of
    either sum then moves the equalized part by one.
    """
    step = 1 << classifier.EQ_SHIFT
    a = 2 * int(random.integers(-2048, 2048)) + 1
    b = 2 * int(random.integers(-2048, 2048))
    wanted = [int(random.choice([step // 2, step // 2 - 1])) for _ in range(2)]
    inverse = pow(a * a + b * b, -1, step)
    c = (a * wanted[0] + b * wanted[1]) * inverse % step
    d = (a * wanted[1] - b * wanted[0]) * inverse % step
    c += step * int(random.integers(-2, 2))
    d += step * int(random.integers(-2, 2))
    return a, b, c, d


def fold_worst():
    builder = Builder("fold_worst", seed=12)
    random = builder.random

    # Corrector and equalizer part. PLC and NCP cells alternate at the start of the band, and the
    # 12-block 64-QAM field runs on to the data cells, which leave the decoder time to finish the
    # field within the symbol. The four pilots sit where the data cells begin.
    band = Band(0, -112, 95, pilots=0, plc_cells=0, ncp_cells=0)
    band.plc = band.centered[1:16:2]
    band.ncp = band.centered[0:16:2] + band.centered[16:104]
    band.pilots = [-4, -2, 1, 3]
    band.types = {c: TYPE_DATA for c in band.centered}
    band.types.update({c: TYPE_PLC for c in band.plc})
    band.types.update({c: TYPE_NCP for c in band.ncp})
    band.types.update({c: TYPE_CONT_PILOT for c in band.pilots})
    cells = Channel(band, random, common=0.03, slope=0.025, sigma=0.02)
    first = start_up(builder, band, frequency=-3e-3, time_gain=loop.Gain.encode(0, 0, 0))
    length = symbol_length(band)
    extremes = [32767, -32768, -32767, -1, 0, 1]

    # PLC cells take any value, so both passes of the equalizer show on plc_i and plc_q, and a
    # quarter of the NCP cells go to full scale
    def source(number):
        values = cells.symbol_values(ncp_points=ncp_field(builder, QAM64, 12))
        out = []
        for index, i, q, ci, cq in values:
            kind = band.types[index - CENTER[0]]
            if kind == TYPE_PLC:
                draw = random.random()
                if draw < 0.25:
                    i, q, ci, cq = (int(random.choice(extremes)) for _ in range(4))
                elif draw < 0.5:
                    i, q, ci, cq = rounding_step(random)
                else:
                    i, q, ci, cq = (int(random.integers(-32768, 32768)) for _ in range(4))
            elif kind == TYPE_NCP and random.random() < 0.25:
                i, q, ci, cq = (int(random.choice(extremes)) for _ in range(4))
            out.append((index, i, q, ci, cq))
        return out

    cycle = symbol_stream(builder, source, first - length, 21)

    # The pilot slope walks the step down to its limit of 0.5, with an update every second
    # symbol. The cells alone decide the updates, so a first model run finds them. Samples come 5
    # cycles apart until the third update at 0.5 and 7 apart after it, and the 7-cycle grid is
    # placed so that no sample falls next to an update.
    updates = LesathSync().run(builder.stimulus).loop_updates
    halved = [start for start, _, step in updates if step == corrector.STEP_MIN]
    if len(halved) < 5:
        raise SystemExit("fold_worst: the step reaches 0.5 too late")
    middle = halved[2]
    ddc_until(builder, first - length, middle)
    gap_five = list(builder.stimulus.ddc)
    for offset in range(7):
        builder.stimulus.ddc = list(gap_five)
        ddc_until(builder, middle + CELL_GAP + offset, cycle + 100, gap=7)
        if all(abs(sample - update[0]) > 1 for sample, *_ in builder.stimulus.ddc
               for update in updates):
            break
    else:
        raise SystemExit("fold_worst: every 7-cycle grid meets a loop update")

    status_reads(builder, cycle + 600)

    # Pilot engine part, after a core reset that returns the loop to a step of 1.0. Every cell is
    # a continuous pilot, so that each symbol starts and ends with one and every pilot follows
    # another by one cell gap. The reset edges fall between samples and cells.
    grid = first - length
    assert_cycle = clear_of(builder.commit_cycle() + 400, grid)
    release = clear_of(assert_cycle + 300, grid)
    builder.reset(0, assert_cycle, 0)
    builder.reset(0, release, 1)
    builder.pclk = max(builder.pclk, int(release / 10.24) + 30)
    pilots = [int(c) for c in np.round(np.linspace(-1180, 1180, 40))]
    dense = Band(0, -2, 1, pilots=0, plc_cells=0, ncp_cells=0)
    dense.centered = pilots
    dense.pilots = pilots
    dense.types = {c: TYPE_CONT_PILOT for c in pilots}
    dense.plc = []
    dense.ncp = []
    dense_cells = Channel(dense, random)
    builder.load_map(dense.map_words())

    # span 16 decides both errors, with small shifts so that an error in any span's sums stays in
    # the integrators
    builder.configure(freq_gain=loop.Gain.encode(6, 2, 2), time_gain=loop.Gain.encode(6, 2, 2))
    restart = builder.commit_cycle() + MARGIN
    restart += (grid - restart) % CELL_GAP
    dense_length = symbol_length(dense)
    cycle = symbol_stream(builder, lambda number: dense_cells.symbol_values(),
                          restart - dense_length, 60)
    builder.ddc_plan = (CELL_GAP, 1.2e-4, builder.ddc_plan[2])
    ddc_until(builder, restart - dense_length, cycle + 100)
    status_reads(builder, cycle + 2600)

    # Request part. The last type-map operation is still the write that ended the dense map, and
    # the address and data registers now hold a pilot's word retyped as PLC. A core reset of one
    # cycle loads the classifier's request registers with that write and clears the pending
    # request, where a longer one would load the register file's reset values. The map must keep
    # its word, so no PLC beat may follow.
    retyped = CENTER[0] + pilots[len(pilots) // 2]
    word = dense.map_words()[retyped >> 4]
    shift = 4 * (retyped & 15)
    word = word & ~(15 << shift) | (TYPE_PLC << shift)
    builder.write(regs.REG_TMAP_ADDR, retyped >> 4)
    builder.write(regs.REG_TMAP_DATA_LOW, word & 0xFFFFFFFF)
    builder.write(regs.REG_TMAP_DATA_HIGH, word >> 32)
    pulse = clear_of(builder.commit_cycle() + 400, grid)
    builder.reset(0, pulse, 0)
    builder.reset(0, pulse + 1, 1)
    builder.pclk = max(builder.pclk, int((pulse + 1) / 10.24) + 30)
    builder.configure(loop_enable=0)
    restart = builder.commit_cycle() + MARGIN
    restart += (grid - restart) % CELL_GAP
    symbol_stream(builder, lambda number: dense_cells.symbol_values(), restart - dense_length, 4)

    builder.notes.append("PLC and NCP cells alternate back to back at the start of each symbol, "
                         "ahead of a full 12-block 64-QAM field. Every PLC cell and a quarter of "
                         "the NCP cells carry random or full-scale values and coefficients. At the "
                         "same time the timing loop takes the resampler step down to 0.5, where "
                         "every slot holds two outputs, first with samples 5 cycles apart and then "
                         "7.")
    builder.notes.append("")
    builder.notes.append("After a core reset, symbols of 40 continuous pilots and no other cells "
                         "follow, so pilots arrive every 5 cycles, and the first product of a "
                         "symbol reaches the sums in the cycle after the close of the symbol "
                         "before.")
    builder.notes.append("")
    builder.notes.append("Last, the type-map address and data registers are set to a pilot's word "
                         "retyped as PLC, and a core reset of one cycle follows. The channel then "
                         "runs four more symbols of the same pilots with the loop disabled, and "
                         "no PLC beat may appear.")
    return finish(builder)


RUNS = {"workload": workload, "core_reset": core_reset, "apb_reset": apb_reset,
        "powerup": powerup, "commit": commit, "map8k": map8k, "fullscale": fullscale,
        "chain": chain, "plc_loss": plc_loss, "reload": reload,
        "short_symbol": short_symbol, "fold_worst": fold_worst}


def main(names):
    for name in names or RUNS:
        result, end = RUNS[name]()
        print(f"{name}: {end} cycles, fft {len(result.fft)}, plc {len(result.plc)}, "
              f"ncp {len(result.ncp)}, apb {len(result.apb)}, updates {len(result.loop_updates)}"
              + (f", skipped {' '.join(result.skipped)}" if result.skipped else ""))


if __name__ == "__main__":
    main(sys.argv[1:])
