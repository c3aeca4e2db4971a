"""Writes the testbench case files in tests/cases.

Each case is a command list for the bench, a pool of FFT symbols and the
expected LLR beats of every symbol that leaves the device. The FFT symbols
come from a transmitter written here on its own: random bits mapped to QPSK,
16-QAM or 64-QAM per subchannel, placed by the DL PUSC permutation of IEEE
Std 802.16-2009, section 8.4.6.1.2.1, boosted pilots from the PRBS of section
8.4.9.4.3, and two antennas behind random frequency-selective channels with
noise. The expected beats come from demod_model.py, and the hard decisions of
every modulated LLR are compared with the transmitted bits as a check of the
whole chain.

Usage: python3 model/gen_cases.py [--out tests/cases] [--only NAME ...]
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as dm  # noqa: E402

# BENCH COMMANDS
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_BAD_SIZE = 3
OP_AHB_SYNC = 4
OP_POLL = 5
OP_SEGMENT = 6
OP_EXPECT = 7
OP_WAIT_SEGMENTS = 8
OP_WAIT_CLK = 9
OP_WAIT_OUT = 10
OP_CORE_RESET = 11
OP_AHB_RESET = 12
OP_READY = 13
OP_FFT_GAPS = 14
OP_FIGURE = 15
OP_EXPECT_STALL = 16
OP_WAIT_BEAT = 17
OP_CHECK_FFT_READY = 18
OP_WAIT_HCLK = 19
OP_CHECK_RATE = 20
OP_STOPPED_RESET = 21

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW_SPAN = 2
READY_PULSES = 3

POLL_LIMIT = 400

QPSK, QAM16, QAM64, NONE = 0, 1, 2, 3
BITS_PER_SYMBOL = {QPSK: 2, QAM16: 4, QAM64: 6}

# TRANSMITTER TABLES
# DL PUSC, 1024-point FFT, typed in from the standard's parameter table
RENUMBERING = (
    6, 48, 37, 21, 31, 40, 42, 56, 32, 47, 30, 33, 54, 18, 10,
    15, 50, 51, 58, 46, 23, 45, 16, 57, 39, 35, 7, 55, 25, 59,
    53, 11, 22, 38, 28, 19, 17, 3, 27, 12, 29, 26, 5, 41, 49,
    44, 9, 8, 1, 13, 36, 14, 43, 2, 20, 24, 52, 4, 34, 0,
)
BASE6 = (3, 2, 0, 4, 5, 1)
BASE4 = (3, 0, 2, 1)
MAJOR_GROUPS = ((0, 6), (12, 4), (20, 6), (32, 4), (40, 6), (52, 4))   # first logical cluster, subchannels
PILOTS = ((4, 8), (0, 12))
PILOT_BOOST = 4.0 / 3.0


def subchannel_group(subchannel):
    first_subchannel = 0
    for first_cluster, count in MAJOR_GROUPS:
        if subchannel < first_subchannel + count:
            return first_cluster, count, subchannel - first_subchannel
        first_subchannel += count
    raise ValueError(subchannel)


def tx_location(subchannel, k, perm_base, renumber):
    """Physical subcarrier (0 to 1023) that carries index k of a subchannel."""
    first_cluster, count, s = subchannel_group(subchannel)
    base = BASE6 if count == 6 else BASE4
    n_k = (k + 13 * s) % 24
    rotated = base[(n_k % count + s) % count]
    d = count * n_k + (rotated + perm_base) % count
    logical = first_cluster + d // 12
    j = d % 12
    for physical in range(60):
        index = (physical + 13 * perm_base) % 60 if renumber else physical
        if RENUMBERING[index] == logical:
            break
    return physical, j


def tx_subcarrier(cluster, position):
    used = 14 * cluster + position
    return 92 + used if used < 420 else 93 + used


def tx_data_position(j, pattern):
    return [p for p in range(14) if p not in PILOTS[pattern]][j]


def tx_prbs(idcell, segment, count=841):
    """Pilot PRBS 1 + X^9 + X^11 from its downlink initial state.

    Cells b1 to b11 start as IDcell bits 0 to 4, segment + 1 and four ones.
    Each step outputs b9 xor b11 and shifts it in at b1.
    """
    cells = [(idcell >> i) & 1 for i in range(5)]
    cells += [((segment + 1) >> i) & 1 for i in range(2)]
    cells += [1, 1, 1, 1]
    out = []
    for _ in range(count):
        bit = cells[8] ^ cells[10]
        out.append(bit)
        cells = [bit] + cells[:10]
    return out


def constellation(bits, mod):
    """Project bit order: b0 (and b1, b2) from I, then Q; bit 0 is the positive side."""
    def level(sign, rest):
        if mod == QPSK:
            magnitude = 1
        elif mod == QAM16:
            magnitude = 3 if rest[0] else 1
        else:
            magnitude = {(0, 0): 3, (0, 1): 1, (1, 0): 5, (1, 1): 7}[tuple(rest)]
        return -magnitude if sign else magnitude
    half = len(bits) // 2
    scale = {QPSK: math.sqrt(2), QAM16: math.sqrt(10), QAM64: math.sqrt(42)}[mod]
    return complex(level(bits[0], bits[1:half]), level(bits[half], bits[half + 1:])) / scale


class Channel:
    """Two antennas, a few taps each, unit mean power."""

    def __init__(self, rng, taps=4, spread=24, flat=False, gain=1.0):
        self.response = []
        for _ in range(2):
            if flat:
                phase = rng.uniform(0, 2 * math.pi)
                self.response.append([gain * cmath.exp(1j * phase)] * 1024)
                continue
            delays = [0] + [rng.uniform(0, spread) for _ in range(taps - 1)]
            powers = [math.exp(-delay / 8.0) for delay in delays]
            norm = math.sqrt(sum(powers))
            gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) * math.sqrt(p) / norm
                     for p in powers]
            response = []
            for f in range(1024):
                value = sum(g * cmath.exp(-2j * math.pi * (f - 512) * delay / 1024)
                            for g, delay in zip(gains, delays))
                response.append(gain * value)
            self.response.append(response)


def quantize(value):
    return max(-32768, min(32767, int(round(value))))


def pack_word(value):
    return (quantize(value.real) & 0xFFFF) | ((quantize(value.imag) & 0xFFFF) << 16)


def transmit(rng, params, pattern, channel, snr_db=25.0, amplitude=4096.0, zero_antennas=()):
    """FFT beats of one symbol and the bits sent on each (subchannel, k)."""
    spectrum = [0j] * 1024
    bits = {}
    for subchannel in range(30):
        mod = params.mods[subchannel]
        sent = QPSK if mod == NONE else mod
        for k in range(24):
            cluster, j = tx_location(subchannel, k, params.perm_base, params.renumber)
            subcarrier = tx_subcarrier(cluster, tx_data_position(j, pattern))
            word = [rng.getrandbits(1) for _ in range(BITS_PER_SYMBOL[sent])]
            spectrum[subcarrier] = constellation(word, sent)
            if mod != NONE:
                bits[(subchannel, k)] = word
    prbs = tx_prbs(params.idcell, params.segment)
    for cluster in range(60):
        for position in PILOTS[pattern]:
            subcarrier = tx_subcarrier(cluster, position)
            spectrum[subcarrier] = PILOT_BOOST * (1 - 2 * prbs[subcarrier - 92])
    noise = 10 ** (-snr_db / 20.0) / math.sqrt(2) if snr_db is not None else 0.0
    antennas = []
    for a in range(2):
        words = []
        for f in range(1024):
            value = channel.response[a][f] * spectrum[f]
            if noise:
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            if a in zero_antennas:
                value = 0j
            words.append(pack_word(amplitude * value))
        antennas.append(words)
    beats = [[antennas[w // 4][4 * b + w % 4] for w in range(8)] for b in range(256)]
    return beats, bits


def llr_order():
    """(subchannel, k) of each slot of the 180 LLR beats, from the interface's rule."""
    order = []
    first = 0
    for first_cluster, count in MAJOR_GROUPS:
        if count == 6:
            pairs = [(first + s, first + s + 3) for s in range(3)]
        else:
            pairs = [(first, first + 1), (first + 2, first + 3)]
        for s, partner in pairs:
            for k in (0, 1, 2, 6, 7, 8, 12, 13, 14, 18, 19, 20):
                order.append(((s, k), (s, k + 3), (partner, k), (partner, k + 3)))
        first += count
    return order


LLR_ORDER = llr_order()


def llr_value(field):
    return field - 64 if field & 0x20 else field


def hard_decision_errors(llrs, bits):
    """Modulated LLRs whose sign disagrees with the sent bit, and the count compared."""
    wrong = 0
    compared = 0
    for beat, slots in zip(llrs, LLR_ORDER):
        for slot, key in enumerate(slots):
            if key not in bits:
                continue
            word = (beat >> (36 * slot)) & ((1 << 36) - 1)
            for m, bit in enumerate(bits[key]):
                value = llr_value((word >> (6 * m)) & 0x3F)
                if value == 0:
                    continue
                compared += 1
                if (value < 0) != bool(bit):
                    wrong += 1
    return wrong, compared


# CASES
def random_mods(rng, choices=(QPSK, QAM16, QAM64, NONE)):
    return [rng.choice(choices) for _ in range(30)]


def random_zone(rng):
    return dict(perm_base=rng.randrange(32), renumber=rng.randrange(2),
                idcell=rng.randrange(32), segment=rng.randrange(3))


class Case:
    """Command list, FFT pool and model of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = [("epoch", 0)]
        self.pool = []
        self.pool_bits = []
        self.model = dm.Demodulator()
        self.segments = 0
        self.check_bits = True

    # raw commands
    def op(self, code, a=0, b=0, c=0, d=0):
        self.commands.append((code, a, b, c, d))

    def write(self, address, value):
        self.op(OP_WRITE, address, value)
        if address == dm.REG_STATUS_CLEAR:
            self.model.clear_status(value & 0xE)

    def read(self, address, mask, value, alternative=None):
        self.op(OP_READ, address, mask, value & mask,
                (value if alternative is None else alternative) & mask)

    def poll(self, address, mask, value):
        self.op(OP_POLL, address, mask, value & mask, POLL_LIMIT)

    def wait_clk(self, cycles):
        self.op(OP_WAIT_CLK, cycles)

    def wait_hclk(self, cycles):
        self.op(OP_WAIT_HCLK, cycles)

    def sync(self):
        """Waits until every queued segment is taken."""
        self.op(OP_WAIT_SEGMENTS, self.segments)

    def drain(self):
        """Waits until every symbol expected so far has left."""
        self.op(OP_WAIT_OUT, len(self.model.out))

    def ready(self, mode, parameter=0):
        self.op(OP_READY, mode, parameter)

    # software
    def stage(self, params):
        for address, value in params.registers():
            self.write(address, value)

    def commit(self, params, free=True):
        """Stages a set and commits it once PENDING is low.

        The staged writes and the commit go out back to back, so every
        commit also checks that it copies the write just before it.
        """
        if free:
            assert not self.model.pending(), "commit would be lost"
            self.poll(dm.REG_STATUS, dm.STATUS_PENDING, 0)
        self.stage(params)
        self.op(OP_WRITE, dm.REG_COMMIT, 1)
        return self.model.commit(params)

    def read_status(self, set_wait=False, subframe=True):
        """Reads STATUS once the snapshots have settled.

        SET_WAIT is compared only where a test makes a symbol wait on
        purpose, because a set taken a few cycles late can also raise it.
        """
        mask = 0x0000030F if set_wait else 0x00000307
        if subframe:
            mask |= 0x00FF0000
        self.wait_hclk(24)
        self.read(dm.REG_STATUS, mask, self.model.status_word())

    def clear_status(self, bits):
        self.write(dm.REG_STATUS_CLEAR, bits)

    # symbols
    def symbol(self, params, number, channel=None, **options):
        """Adds a transmitted symbol to the pool, pilots as the set gives them."""
        if channel is None:
            channel = Channel(self.rng)
        beats, bits = transmit(self.rng, params, params.pattern(number), channel, **options)
        self.pool.append(beats)
        self.pool_bits.append(bits)
        return len(self.pool) - 1

    def raw_symbol(self, beats):
        self.pool.append(beats)
        self.pool_bits.append({})
        return len(self.pool) - 1

    def send(self, index, sos=True, sof=False, start=0, count=256, glitch=None, reset_at=None):
        """Queues a segment of a pool symbol on the FFT link.

        glitch is ("sos" or "sof", beat) for a flag raised inside the
        segment. reset_at applies a core reset while the source holds that
        beat of the segment.
        """
        flags = start | ((count - 1) << 9) | (int(sos) << 18) | (int(sof) << 19)
        if glitch is not None:
            kind, beat = glitch
            flags |= (1 << 20 if kind == "sof" else 1 << 21) | (beat << 22)
        self.op(OP_SEGMENT, index, flags)
        segment = self.segments
        self.segments += 1
        for offset in range(count):
            if reset_at is not None and offset == reset_at:
                self.op(OP_WAIT_BEAT, segment, reset_at)
                self.core_reset()
            beat_sos = sos and offset == 0
            beat_sof = sof and offset == 0
            if glitch is not None and offset == glitch[1]:
                if glitch[0] == "sos":
                    beat_sos = True
                else:
                    beat_sof = True
            self.model.accept(beat_sos, beat_sof, self.pool[index][start + offset])
        return segment

    def core_reset(self, cycles=6):
        self.op(OP_CORE_RESET, cycles)
        self.model.core_reset()
        self.commands.append(("epoch", self.model.epoch))

    def stopped_clock_reset(self, test_mode):
        """Pulses rst_n while clk stands still, which only test mode lets through."""
        self.op(OP_STOPPED_RESET, int(test_mode))
        if test_mode:
            self.model.core_reset()
            self.commands.append(("epoch", self.model.epoch))

    def ahb_reset(self, cycles=3):
        self.op(OP_AHB_RESET, cycles)
        self.model.status = 0

    # output
    def resolve(self):
        out = []
        for command in self.commands:
            if command[0] == "epoch":
                for number, symbol in enumerate(self.model.out):
                    if symbol.epoch == command[1]:
                        out.append((OP_EXPECT, number, 0, 0, 0))
            else:
                out.append(command)
        return out

    def finish(self, directory):
        self.op(OP_END)
        commands = self.resolve()
        head = ("// Generated by model/gen_cases.py (case %s, LANE_BITS %d); do not edit.\n"
                % (self.name, dm.lane_model.LANE_BITS))
        with open(os.path.join(directory, self.name + "_cmd.hex"), "w") as handle:
            handle.write(head)
            for code, a, b, c, d in commands:
                handle.write("%08x%08x%08x%08x%08x\n" % (code, a, b, c, d))
        with open(os.path.join(directory, self.name + "_fft.hex"), "w") as handle:
            handle.write(head)
            for beats in self.pool:
                for words in beats:
                    handle.write("".join("%08x" % words[w] for w in reversed(range(8))) + "\n")
        with open(os.path.join(directory, self.name + "_llr.hex"), "w") as handle:
            handle.write(head)
            for symbol in self.model.out:
                for beat in symbol.llrs:
                    handle.write("%036x\n" % beat)
        # a symbol keeps the beat lists it was given, so its first beat finds its pool entry
        source = {id(beats[0]): index for index, beats in enumerate(self.pool)}
        wrong = compared = 0
        for symbol in self.model.out:
            bits = self.pool_bits[source[id(symbol.beats[0])]]
            if bits:
                w, c = hard_decision_errors(symbol.llrs, bits)
                wrong += w
                compared += c
        rate = wrong / compared if compared else 0.0
        print("%-13s %3d symbols in, %3d out, %4d commands, hard-decision errors %d of %d (%.4f)"
              % (self.name, len(self.pool), len(self.model.out), len(commands), wrong, compared, rate))
        return rate


# RUNS
def case_workload(case):
    rng = case.rng
    zone = random_zone(rng)
    sets = [dm.ParamSet(subframe=sf, first=0, last=7, parity=sf & 1, mods=random_mods(rng), **zone)
            for sf in range(2)]
    for params in sets:
        case.commit(params)
    channel = Channel(rng)
    first = None
    for sf, params in enumerate(sets):
        for number in range(8):
            index = case.symbol(params, number, channel)
            segment = case.send(index, sof=number == 0)
            first = segment if first is None else first
    case.op(OP_FIGURE, first + 2, case.segments - 1)
    case.op(OP_CHECK_RATE, first, case.segments - 1)
    case.drain()
    case.read_status()


def case_modulation(case):
    rng = case.rng
    zone = random_zone(rng)
    tables = [[QPSK] * 30, [QAM16] * 30, [QAM64] * 30, [NONE] * 30,
              random_mods(rng), random_mods(rng, (QPSK, QAM64))]
    sets = [dm.ParamSet(subframe=0, first=n, last=n, parity=n & 1, mods=table, **zone)
            for n, table in enumerate(tables)]
    case.commit(sets[0])
    case.commit(sets[1])
    case.commit(sets[2])
    channel = Channel(rng)
    for number, params in enumerate(sets):
        index = case.symbol(params, number, channel, snr_db=30.0)
        case.send(index, sof=number == 0)
    for params in sets[3:]:
        case.commit(params)
    case.drain()
    case.read_status()


def case_change(case):
    rng = case.rng
    zone_a = random_zone(rng)
    zone_b = random_zone(rng)
    while zone_b == zone_a:
        zone_b = random_zone(rng)
    zone_c = dict(zone_a, renumber=1 - zone_a["renumber"])
    # patterns alternate on every symbol but 7, so the zone decides the previous pilots
    plan = [(zone_a, 0, 1, 0), (zone_b, 2, 2, 0), (zone_b, 3, 4, 1), (zone_a, 5, 5, 1),
            (zone_c, 6, 6, 0), (zone_a, 7, 8, 0)]
    sets = [dm.ParamSet(subframe=0, first=first, last=last, parity=parity,
                        mods=random_mods(rng), **zone)
            for zone, first, last, parity in plan]
    case.commit(sets[0])
    case.commit(sets[1])
    case.commit(sets[2])
    channel = Channel(rng)
    start = case.segments
    for params in sets:
        for number in range(params.first, params.last + 1):
            index = case.symbol(params, number, channel)
            case.send(index, sof=number == 0)
    for params in sets[3:]:
        case.commit(params)
    case.op(OP_CHECK_RATE, start, case.segments - 1)
    case.drain()
    case.read_status()


def case_first(case):
    rng = case.rng
    zone = random_zone(rng)
    sets = [dm.ParamSet(subframe=0, first=0, last=2, parity=0, mods=random_mods(rng), **zone),
            dm.ParamSet(subframe=1, first=0, last=1, parity=1, mods=random_mods(rng), **zone)]
    for params in sets:
        case.commit(params)
    channel = Channel(rng)
    # symbol 0 right after reset, then a subframe start whose pattern differs from the symbol before
    for params in sets:
        for number in range(params.first, params.last + 1):
            case.send(case.symbol(params, number, channel), sof=number == 0)
    case.drain()
    case.core_reset()
    case.read_status()
    after = dm.ParamSet(subframe=0, first=0, last=1, parity=1, mods=random_mods(rng), **zone)
    case.commit(after)
    for number in range(2):
        case.send(case.symbol(after, number, channel), sof=number == 0)
    case.drain()
    case.read_status()


def case_backpressure(case):
    rng = case.rng
    zone = random_zone(rng)
    params = dm.ParamSet(subframe=0, first=0, last=20, parity=0, mods=random_mods(rng), **zone)
    case.commit(params)
    channel = Channel(rng)
    case.ready(READY_PULSES, 7)
    for number in range(3):
        case.send(case.symbol(params, number, channel), sof=number == 0)
    case.drain()
    case.ready(READY_RANDOM, 35)
    for number in range(3, 6):
        case.send(case.symbol(params, number, channel))
    case.drain()
    # a whole symbol and more without llr_ready fills both halves and stops the input
    case.ready(READY_LOW_SPAN, 700)
    for number in range(6, 10):
        case.send(case.symbol(params, number, channel))
    case.drain()
    case.ready(READY_HIGH)
    case.op(OP_FFT_GAPS, 30)
    case.ready(READY_RANDOM, 10)
    for number in range(10, 13):
        case.send(case.symbol(params, number, channel))
    case.drain()
    case.read_status()


def case_reset_core(case):
    rng = case.rng
    zone = random_zone(rng)
    params = dm.ParamSet(subframe=0, first=0, last=15, parity=0, mods=random_mods(rng), **zone)
    case.commit(params)
    channel = Channel(rng)
    pool = [case.symbol(params, number, channel) for number in range(5)]
    for number in range(3):
        case.send(pool[number], sof=number == 0)
    # the source holds beat 100 of symbol 3 with fft_valid high across the reset
    case.send(pool[3], reset_at=100)
    case.read(dm.REG_ID, 0xFFFFFFFF, dm.ID_VALUE)
    case.wait_clk(8)
    case.op(OP_CHECK_FFT_READY, 1)
    case.read_status()
    case.send(pool[4])
    case.sync()
    case.read_status()
    case.op(OP_CHECK_FFT_READY, 1)
    # the next subframe start waits for software, then the link recovers
    recover = dm.ParamSet(subframe=0, first=0, last=3, parity=1, mods=random_mods(rng), **zone)
    case.send(case.symbol(recover, 0, channel), sof=True)
    case.wait_clk(300)
    case.op(OP_EXPECT_STALL, 40, 2)
    case.commit(recover)
    for number in range(1, 3):
        case.send(case.symbol(recover, number, channel))
    case.drain()
    case.read_status()

    # core reset with a full queue and a set pending: the held copy is taken after it
    case.commit(dm.ParamSet(subframe=7, first=0, last=1, mods=random_mods(rng), **zone))
    held = dm.ParamSet(subframe=0, first=0, last=1, parity=0, mods=random_mods(rng), **zone)
    case.commit(held)
    case.read_status()
    case.core_reset(4)
    case.poll(dm.REG_STATUS, dm.STATUS_PENDING, 0)
    case.read_status()
    for number in range(2):
        case.send(case.symbol(held, number, channel), sof=number == 0)
    case.drain()
    case.read_status()

    # rst_n pulse with clk stopped in the middle of a symbol: functional mode never sees it
    stopped = dm.ParamSet(subframe=1, first=0, last=2, parity=1, mods=random_mods(rng), **zone)
    case.commit(stopped)
    for number in range(3):
        segment = case.send(case.symbol(stopped, number, channel), sof=number == 0)
        if number == 1:
            case.op(OP_WAIT_BEAT, segment, 100)
            case.stopped_clock_reset(False)
            case.read_status()
    case.drain()
    case.read_status()

    # the same pulse in test mode resets the core at once
    case.stopped_clock_reset(True)
    case.read_status()
    after = dm.ParamSet(subframe=0, first=0, last=1, parity=0, mods=random_mods(rng), **zone)
    case.commit(after)
    for number in range(2):
        case.send(case.symbol(after, number, channel), sof=number == 0)
    case.drain()
    case.read_status()


def case_reset_ahb(case):
    rng = case.rng
    zone = random_zone(rng)
    params = dm.ParamSet(subframe=0, first=0, last=9, parity=1, mods=random_mods(rng), **zone)
    case.commit(params)
    channel = Channel(rng)
    for number in range(4):
        case.send(case.symbol(params, number, channel), sof=number == 0)
    # AHB reset alone while symbols stream, then an access in its first cycle
    case.op(OP_WAIT_BEAT, 1, 60)
    case.ahb_reset()
    case.write(dm.REG_SET_ZONE, 0x0301001F)
    case.read(dm.REG_SET_ZONE, 0x031F011F, 0x0301001F)
    case.read(dm.REG_SET_RANGE, 0x01FFFFFF, 0)
    case.read(dm.REG_SET_MOD0, 0xFFFFFFFF, 0)
    case.read(dm.REG_SET_MOD1, 0x0FFFFFFF, 0)
    case.read(dm.REG_ID, 0xFFFFFFFF, dm.ID_VALUE)
    case.read_status()
    for number in range(4, 7):
        case.send(case.symbol(params, number, channel))
    case.drain()

    # AHB reset while a set is pending: it may be taken once or not at all
    case.sync()
    extra = dm.ParamSet(subframe=1, first=0, last=2, parity=0, mods=random_mods(rng), **zone)
    case.poll(dm.REG_STATUS, dm.STATUS_PENDING, 0)
    case.stage(extra)
    case.op(OP_WRITE, dm.REG_COMMIT, 1)
    case.ahb_reset(2)
    case.read(dm.REG_STATUS, dm.STATUS_PENDING | dm.STATUS_COMMIT_LOST, 0)
    case.wait_hclk(40)
    queued = case.model.queued()
    case.read(dm.REG_STATUS, 0x30F, queued << 8, (queued + 1) << 8)
    case.commit(extra)
    case.wait_hclk(40)
    case.read(dm.REG_STATUS, 0x300, case.model.queued() << 8)
    for number in range(3):
        case.send(case.symbol(extra, number, channel), sof=number == 0)
    case.drain()
    case.read(dm.REG_STATUS, 0xFF0006, 1 << 16)


def case_errors(case):
    rng = case.rng
    zone = random_zone(rng)
    sets = [dm.ParamSet(subframe=sf, first=0, last=3, parity=sf & 1, mods=random_mods(rng), **zone)
            for sf in range(6)]
    case.commit(sets[0])
    case.commit(sets[1])
    channel = Channel(rng)

    def symbols(params, count):
        return [case.symbol(params, number, channel) for number in range(count)]

    def check_error():
        case.sync()
        case.read_status()
        case.clear_status(dm.STATUS_FFT_ERROR)
        case.read_status()

    # fft_sos on beat 100 of a symbol: symbol 1 cut short
    pool = symbols(sets[0], 3)
    case.send(pool[0], sof=True)
    case.send(pool[1], count=100)
    case.send(pool[2])
    check_error()
    # recovery at the next subframe start
    pool = symbols(sets[1], 3)
    case.send(pool[0], sof=True)
    case.send(pool[1])
    # fft_sos low on the beat after beat 255
    case.send(pool[2], sos=False, count=40)
    check_error()
    # a symbol start without fft_sof while resynchronizing is dropped without an error
    case.send(pool[2])
    check_error()
    # fft_sof without fft_sos while resynchronizing is an error
    case.send(pool[2], sos=False, count=60, glitch=("sof", 30))
    check_error()
    case.commit(sets[2])
    pool = symbols(sets[2], 2)
    case.send(pool[0], sof=True)
    # fft_sof with fft_sos low inside a symbol
    case.send(pool[1], glitch=("sof", 50))
    check_error()
    case.commit(sets[3])
    pool = symbols(sets[3], 2)
    case.send(pool[0], sof=True)
    # fft_sos raised again on beat 77
    case.send(pool[1], glitch=("sos", 77))
    check_error()
    case.commit(sets[4])
    pool = symbols(sets[4], 3)
    for number in range(3):
        case.send(pool[number], sof=number == 0)
    case.drain()
    case.read_status()

    # a subframe start cuts a symbol short just after its last pilots and is taken at once
    for number, count in enumerate((235, 236, 237, 238) * 2):
        params = dm.ParamSet(subframe=5 + number, first=0, last=1, parity=number // 4,
                             mods=random_mods(rng), **zone)
        case.commit(params)
        case.send(case.symbol(params, 0, channel), sof=True)
        case.send(case.symbol(params, 1, channel), count=count)
    params = dm.ParamSet(subframe=13, first=0, last=1, parity=0, mods=random_mods(rng), **zone)
    case.commit(params)
    for number in range(2):
        case.send(case.symbol(params, number, channel), sof=number == 0)
    case.drain()
    case.read_status()


def case_extremes(case):
    rng = case.rng
    zone = random_zone(rng)
    params = dm.ParamSet(subframe=0, first=0, last=9, parity=0,
                         mods=[(QPSK, QAM16, QAM64, NONE)[s % 4] for s in range(30)], **zone)
    case.commit(params)
    channel = Channel(rng)
    flat = Channel(rng, flat=True)
    pool = [
        case.raw_symbol([[0] * 8 for _ in range(256)]),
        case.symbol(params, 1, flat, snr_db=None),
        case.symbol(params, 2, channel, snr_db=None, amplitude=40000.0),
        case.symbol(params, 3, channel, zero_antennas=(1,)),
        case.raw_symbol([[0x80008000] * 8 for _ in range(256)]),
        case.raw_symbol([[0x7FFF7FFF] * 8 for _ in range(256)]),
        case.raw_symbol([[rng.getrandbits(32) for _ in range(8)] for _ in range(256)]),
        case.symbol(params, 7, flat, snr_db=None, amplitude=1.0),
        case.symbol(params, 8, Channel(rng, gain=0.02), snr_db=0.0),
        case.symbol(params, 9, channel, snr_db=40.0, amplitude=7000.0),
    ]
    for number, index in enumerate(pool):
        case.send(index, sof=number == 0)
    case.drain()
    case.read_status()
    case.check_bits = False


def case_sets(case):
    rng = case.rng
    zone = random_zone(rng)
    other = random_zone(rng)
    channel = Channel(rng)

    def make(subframe, first, last, parity=0, zone_fields=zone):
        return dm.ParamSet(subframe=subframe, first=first, last=last, parity=parity,
                           mods=random_mods(rng), **zone_fields)

    # late set: beat 0 waits with one more beat taken, SET_WAIT rises
    late = make(0, 0, 1)
    pool = [case.symbol(late, number, channel) for number in range(2)]
    case.send(pool[0], sof=True)
    case.wait_clk(60)
    case.op(OP_EXPECT_STALL, 80, 2)
    case.read_status(set_wait=True, subframe=False)
    case.commit(late)
    case.send(pool[1])
    case.drain()
    case.read_status(set_wait=True)
    case.clear_status(dm.STATUS_SET_WAIT)
    case.read_status(set_wait=True)

    # next subframe queued early, taken at full rate across the subframe start
    early = [make(1, 0, 1, 1), make(2, 0, 1, 0, other)]
    for params in early:
        case.commit(params)
    start = case.segments
    for params in early:
        for number in range(2):
            case.send(case.symbol(params, number, channel), sof=number == 0)
    case.op(OP_CHECK_RATE, start, case.segments - 1)
    case.drain()
    case.read_status(set_wait=True)

    # sets behind the symbol: a subframe left behind, one far ahead, a range that ended
    ahead = make(200, 0, 3)
    case.commit(ahead)
    first = make(3, 0, 0, 1)
    case.commit(first)
    follow = make(3, 1, 2, 0)
    pool = [case.symbol(first, 0, channel), case.symbol(follow, 1, channel),
            case.symbol(follow, 2, channel)]
    case.send(pool[0], sof=True)
    case.sync()
    case.read_status()
    case.commit(follow)
    case.send(pool[1])
    case.send(pool[2])
    case.drain()
    case.read_status()

    # two sets covering one symbol: the older one is bound
    older = make(4, 0, 1)
    newer = make(4, 0, 1)
    case.commit(older)
    case.commit(newer)
    for number in range(2):
        case.send(case.symbol(older, number, channel), sof=number == 0)
    case.drain()
    case.read_status()

    # COMMIT_LOST: with both sets still queued a third one waits, a fourth commit is ignored
    case.commit(make(9, 0, 0))
    case.stage(make(9, 1, 1))
    case.op(OP_WRITE, dm.REG_COMMIT, 1)
    assert not case.model.commit(None)
    case.read_status()
    case.clear_status(dm.STATUS_COMMIT_LOST)
    case.read_status()

    # the held set lies ahead of the next symbol: beat 0 waits behind it until a core reset
    case.send(case.symbol(make(5, 0, 0), 0, channel), sof=True)
    case.wait_clk(100)
    case.op(OP_EXPECT_STALL, 80, 2)
    case.read_status(set_wait=True, subframe=False)
    case.core_reset()
    case.sync()
    case.read_status()

    # sets taken around the start that removes the set before them, at three phases of hclk
    params = make(0, 0, 0)
    case.commit(params)
    case.send(case.symbol(params, 0, channel), sof=True)
    case.drain()
    for trial in range(15):
        params = make(trial + 1, 0, 0)
        case.wait_clk(trial // 5)
        case.commit(params)
        case.op(OP_AHB_SYNC)
        case.wait_clk(trial % 5)
        case.send(case.symbol(params, 0, channel), sof=True)
        case.read_status()
        case.drain()


def case_registers(case):
    mask = {dm.REG_SET_ZONE: 0x031F011F, dm.REG_SET_RANGE: 0x01FFFFFF,
            dm.REG_SET_MOD0: 0xFFFFFFFF, dm.REG_SET_MOD1: 0x0FFFFFFF}
    case.read(dm.REG_ID, 0xFFFFFFFF, dm.ID_VALUE)
    case.read(dm.REG_STATUS, 0x00FF030F, 0x00FF0000)
    for address in mask:
        case.read(address, mask[address], 0)
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        for address in mask:
            case.write(address, pattern)
        for address in mask:
            case.read(address, mask[address], pattern)
    values = {dm.REG_SET_ZONE: 0x0212010A, dm.REG_SET_RANGE: 0x01030201,
              dm.REG_SET_MOD0: 0x1B2D3C4E, dm.REG_SET_MOD1: 0x0123ABCD}
    for address in mask:
        case.write(address, values[address])
    # word accesses only: other sizes get ERROR and write nothing
    for size in (0, 1, 3):
        case.op(OP_BAD_SIZE, dm.REG_SET_ZONE, 0x00000000, size, 1)
        case.op(OP_BAD_SIZE, dm.REG_ID, 0, size, 0)
    case.op(OP_BAD_SIZE, dm.REG_COMMIT, 1, 0, 1)
    for address in mask:
        case.read(address, mask[address], values[address])
    case.read(dm.REG_STATUS, 0x301, 0)
    # unlisted addresses read as zero and ignore writes; RO registers ignore writes
    for address in (0x00C, 0x024, 0x100, 0x7FC, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0xFFFFFFFF, 0)
    case.write(dm.REG_ID, 0)
    case.read(dm.REG_ID, 0xFFFFFFFF, dm.ID_VALUE)
    case.write(dm.REG_STATUS, 0xFFFFFFFF)
    case.write(dm.REG_STATUS_CLEAR, 0xFFFFFFFF)
    case.read(dm.REG_STATUS, 0x00FF030F, 0x00FF0000)
    case.read(dm.REG_STATUS_CLEAR, 0xFFFFFFFF, 0)
    case.read(dm.REG_COMMIT, 0xFFFFFFFF, 0)
    for address in mask:
        case.read(address, mask[address], values[address])
    case.op(OP_AHB_SYNC)
    case.ahb_reset(2)
    case.read(dm.REG_SET_ZONE, 0x031F011F, 0)
    for address in mask:
        case.read(address, mask[address], 0)
    case.read(dm.REG_ID, 0xFFFFFFFF, dm.ID_VALUE)
    case.check_bits = False


GATE_SWEEP = 40          # idle cycles swept, past the idle gate's 16 quiet cycles and the drain
LAST_LLR_DELAY = 200     # last FFT beat of a lone symbol to its last LLR, from a trace
STALL_OFFSETS = 14       # llr_ready falls from 12 beats before the last one to just after it


def case_gating(case):
    rng = case.rng
    zone = random_zone(rng)
    channel = Channel(rng)
    params = dm.ParamSet(subframe=0, first=0, last=255, parity=0, mods=random_mods(rng), **zone)
    case.commit(params)
    case.send(case.symbol(params, 0, channel), sof=True)
    case.drain()

    # One symbol a burst. Burst n starts n idle cycles after the last LLR of
    # the one before, takes beat 0, waits a gap and takes the rest. llr_ready
    # then falls for 30 to 60 cycles near the end of its LLRs, when every
    # read has issued. The gap and the stall step through their values in
    # other orders than the idle cycles.
    for idle in range(GATE_SWEEP + 1):
        gap = idle * 11 % (GATE_SWEEP + 1)
        stall_from = LAST_LLR_DELAY - 12 + idle * 3 % STALL_OFFSETS
        stall = 30 + idle * 13 % 31
        index = case.symbol(params, idle + 1, channel)
        case.wait_clk(idle)
        case.send(index, count=1)
        case.sync()
        case.wait_clk(gap)
        case.send(index, sos=False, start=1, count=255)
        case.sync()
        case.wait_clk(stall_from)
        case.ready(READY_LOW_SPAN, stall)
        case.drain()
    case.ready(READY_HIGH)

    # sets taken while the gate is closed, a subframe start after each
    for subframe, delay in ((1, 100), (2, 0)):
        later = dm.ParamSet(subframe=subframe, first=0, last=0, parity=subframe & 1,
                            mods=random_mods(rng), **zone)
        case.wait_clk(GATE_SWEEP)
        case.op(OP_CHECK_FFT_READY, 1)
        case.commit(later)
        case.op(OP_AHB_SYNC)
        case.wait_clk(delay)
        case.send(case.symbol(later, 0, channel), sof=True)
        case.drain()
    case.read_status()

    # core reset with the gate closed, then fft_ready high once it has closed again
    case.wait_clk(GATE_SWEEP)
    case.core_reset()
    case.wait_clk(2 * GATE_SWEEP)
    case.op(OP_CHECK_FFT_READY, 1)
    after = dm.ParamSet(subframe=0, first=0, last=1, parity=1, mods=random_mods(rng), **zone)
    case.commit(after)
    for number in range(2):
        case.send(case.symbol(after, number, channel), sof=number == 0)
    case.drain()
    case.read_status()


def case_gating_sets(case):
    rng = case.rng
    zone = random_zone(rng)
    channel = Channel(rng)
    sets = [dm.ParamSet(subframe=subframe, first=0, last=1, parity=subframe & 1,
                        mods=random_mods(rng), **zone)
            for subframe in range(3)]

    def burst(params):
        for number in range(2):
            case.send(case.symbol(params, number, channel), sof=number == 0)

    case.commit(sets[0])
    burst(sets[0])
    case.drain()

    # the set of the burst before and the next one fill the queue, the third waits
    case.commit(sets[1])
    case.commit(sets[2])
    case.read_status()
    case.op(OP_AHB_SYNC)
    case.wait_clk(1500)
    case.read_status()
    case.op(OP_AHB_SYNC)
    case.wait_clk(1500)

    # the first start removes the old set and makes room for the third
    burst(sets[1])
    case.sync()
    case.read_status()
    burst(sets[2])
    case.drain()
    case.read_status()


def case_binding_order(case):
    rng = case.rng
    zone = random_zone(rng)
    channel = Channel(rng)

    def make(subframe, first, last, parity=0):
        return dm.ParamSet(subframe=subframe, first=first, last=last, parity=parity,
                           mods=random_mods(rng), **zone)

    def queue_after_reset(older, newer):
        case.core_reset()
        case.commit(older)
        case.commit(newer)
        case.read_status(set_wait=True)

    # the older set is removed and the newer one lies ahead, so symbol 2 waits for a third set
    older = make(0, 0, 1)
    newer = make(0, 3, 4, 1)
    late = make(0, 2, 2)
    case.commit(older)
    case.commit(newer)
    case.read_status(set_wait=True)
    for number in range(2):
        case.send(case.symbol(older, number, channel), sof=number == 0)
    waiting = case.send(case.symbol(late, 2, channel))
    case.op(OP_WAIT_SEGMENTS, waiting)
    case.wait_clk(60)
    case.op(OP_EXPECT_STALL, 80, 2)
    case.read_status(set_wait=True)
    case.commit(late)
    case.read_status(set_wait=True)
    for number in range(3, 5):
        case.send(case.symbol(newer, number, channel))
    case.drain()
    case.read_status(set_wait=True)
    case.clear_status(dm.STATUS_SET_WAIT)
    case.read_status(set_wait=True)

    # an older set ahead of symbol 0 lets the newer covering set be bound at once
    ahead = make(0, 2, 3)
    covering = make(0, 0, 3)
    queue_after_reset(ahead, covering)
    start = case.segments
    for number in range(4):
        params = covering if number < 2 else ahead
        case.send(case.symbol(params, number, channel), sof=number == 0)
    case.op(OP_CHECK_RATE, start, case.segments - 1)
    case.drain()
    case.read_status(set_wait=True)

    # 129 subframes behind the next subframe reads as ahead, so the set stays queued
    far = make(-129 % 256, 0, 3)
    covering = make(0, 0, 1)
    queue_after_reset(far, covering)
    start = case.segments
    for number in range(2):
        case.send(case.symbol(covering, number, channel), sof=number == 0)
    case.op(OP_CHECK_RATE, start, case.segments - 1)
    case.drain()
    case.read_status(set_wait=True)

    # a newer set behind the symbol is removed while the older one covers it, which makes room
    later = make(0, 2, 5)
    earlier = make(0, 0, 1)
    queue_after_reset(later, earlier)
    for number in range(3):
        params = earlier if number < 2 else later
        case.send(case.symbol(params, number, channel), sof=number == 0)
    case.sync()
    case.read_status(set_wait=True)
    following = make(1, 0, 0, 1)
    case.commit(following)
    case.read_status(set_wait=True)
    start = case.segments
    for number in range(3, 6):
        case.send(case.symbol(later, number, channel))
    case.send(case.symbol(following, 0, channel), sof=True)
    case.op(OP_CHECK_RATE, start, case.segments - 1)
    case.drain()
    case.read_status(set_wait=True)


CASES = {
    "workload": case_workload,
    "modulation": case_modulation,
    "change": case_change,
    "first": case_first,
    "backpressure": case_backpressure,
    "reset_core": case_reset_core,
    "reset_ahb": case_reset_ahb,
    "errors": case_errors,
    "extremes": case_extremes,
    "sets": case_sets,
    "registers": case_registers,
    "gating": case_gating,
    "gating_sets": case_gating_sets,
    "binding_order": case_binding_order,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--max-error-rate", type=float, default=0.02)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = []
    for number, (name, build) in enumerate(CASES.items()):
        if args.only and name not in args.only:
            continue
        case = Case(name, args.seed * 100 + number)
        build(case)
        rate = case.finish(args.out)
        if case.check_bits and rate > args.max_error_rate:
            failed.append(name)
    if failed:
        print("hard decisions disagree with the sent bits in: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
