"""End-to-end model of the demodulator, from FFT beats and parameter sets to LLR beats.

The symbol arithmetic comes from the unit models (pusc, pilot_model,
lane_model). This file adds what is seen at the ports: the parameter queue,
binding, the previous-pilot rule, protocol errors, resynchronization and
resets, as doc/interface.rst gives them.
"""

import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_model  # noqa: E402
import pilot_model  # noqa: E402
import pusc  # noqa: E402

BEATS = pusc.BEATS_PER_SYMBOL
LLR_BEATS = 180
QUEUE_PLACES = 2

MOD_NONE = lane_model.MOD_NONE

# REGISTER OFFSETS
REG_ID = 0x000
REG_STATUS = 0x004
REG_STATUS_CLEAR = 0x008
REG_SET_ZONE = 0x010
REG_SET_RANGE = 0x014
REG_SET_MOD0 = 0x018
REG_SET_MOD1 = 0x01C
REG_COMMIT = 0x020

ID_VALUE = 0x4E440100

STATUS_PENDING = 1 << 0
STATUS_COMMIT_LOST = 1 << 1
STATUS_FFT_ERROR = 1 << 2
STATUS_SET_WAIT = 1 << 3
STATUS_QUEUED_SHIFT = 8
STATUS_SUBFRAME_SHIFT = 16


class ParamSet:
    """One parameter set as software stages it."""

    def __init__(self, perm_base=0, renumber=0, idcell=0, segment=0, subframe=0,
                 first=0, last=255, parity=0, mods=None):
        self.perm_base = perm_base
        self.renumber = renumber
        self.idcell = idcell
        self.segment = segment
        self.subframe = subframe
        self.first = first
        self.last = last
        self.parity = parity
        self.mods = list(mods) if mods is not None else [0] * pusc.SUBCHANNELS

    def zone(self):
        return (self.perm_base, self.renumber, self.idcell, self.segment)

    def seed(self):
        return pilot_model.seed_of(self.idcell, self.segment)

    def pattern(self, symbol):
        """Pilot pattern of a symbol in the set's range."""
        return self.parity ^ ((symbol - self.first) & 1)

    def registers(self):
        """(offset, value) of the four staged registers."""
        zone = self.perm_base | (self.renumber << 8) | (self.idcell << 16) | (self.segment << 24)
        window = self.subframe | (self.first << 8) | (self.last << 16) | (self.parity << 24)
        mod0 = 0
        for s in range(16):
            mod0 |= self.mods[s] << (2 * s)
        mod1 = 0
        for s in range(16, pusc.SUBCHANNELS):
            mod1 |= self.mods[s] << (2 * s - 32)
        return [(REG_SET_ZONE, zone), (REG_SET_RANGE, window),
                (REG_SET_MOD0, mod0), (REG_SET_MOD1, mod1)]


# SYMBOL ARITHMETIC
@functools.lru_cache(maxsize=None)
def _read_beats(perm_base, renumber):
    return pusc.read_beats(perm_base, renumber)


def _word(beats, antenna, subcarrier):
    beat, slot = divmod(subcarrier, pusc.COLUMNS)
    return beats[beat][4 * antenna + slot]


def _stored_pilots(beats, seed, pattern):
    """Descrambled pilot words: [cluster][antenna] = (lower, upper)."""
    prbs = pilot_model.prbs_sequence(seed)
    stored = []
    for cluster in range(pusc.CLUSTERS):
        per_antenna = []
        for antenna in range(2):
            pair = []
            for position in pusc.PILOT_POSITIONS[pattern]:
                subcarrier = pusc.subcarrier_of(cluster, position)
                word = _word(beats, antenna, subcarrier)
                pair.append(pilot_model.descramble(word, prbs[subcarrier - pusc.FIRST_USED]))
            per_antenna.append(tuple(pair))
        stored.append(per_antenna)
    return stored


def symbol_llrs(beats, params, pattern, previous=None, lane_bits=None):
    """The 180 LLR beats of a symbol as 144-bit integers.

    beats[b][w] is word w of FFT beat b. previous is (beats, seed, pattern)
    of the symbol before it when its pilots are used, else None.
    """
    if lane_bits is None:
        lane_bits = lane_model.LANE_BITS
    current = _stored_pilots(beats, params.seed(), pattern)
    if previous is not None:
        before = _stored_pilots(previous[0], previous[1], previous[2])
    total = 0
    for cluster in range(pusc.CLUSTERS):
        for antenna in range(2):
            total += pilot_model.noise_term(*current[cluster][antenna])
    sigma2 = pilot_model.sigma2(total, lane_bits)

    estimates = {}
    for cluster in range(pusc.CLUSTERS):
        for antenna in range(2):
            if previous is None:
                words = pilot_model.cluster_estimates(pattern, False, *current[cluster][antenna])
            else:
                words = pilot_model.cluster_estimates(pattern, True, *current[cluster][antenna],
                                                      *before[cluster][antenna])
            estimates[(cluster, antenna)] = words

    positions = pusc.data_positions(pattern)
    result = []
    for read in _read_beats(params.perm_base, params.renumber):
        value = 0
        for slot in range(4):
            cluster = read["cluster"][slot]
            j = read["j"][slot]
            subcarrier = pusc.subcarrier_of(cluster, positions[j])
            y = [pilot_model.unpack(_word(beats, a, subcarrier)) for a in range(2)]
            h = [pilot_model.unpack(estimates[(cluster, a)][j]) for a in range(2)]
            mod = params.mods[read["subch"][slot]]
            llrs = lane_model.lane_llrs(y[0], y[1], h[0], h[1], sigma2, mod, lane_bits)
            value |= lane_model.pack_llrs(llrs) << (36 * slot)
        result.append(value)
    return result


# PORT BEHAVIOUR
class Symbol:
    """A symbol that left the demodulator."""

    def __init__(self, subframe, number, params, pattern, prev_ok, beats, epoch):
        self.subframe = subframe
        self.number = number
        self.params = params
        self.pattern = pattern
        self.prev_ok = prev_ok
        self.beats = beats
        self.epoch = epoch
        self.zone_key = params.zone()
        self.seed = params.seed()
        self.llrs = None


class Demodulator:
    """Port-level behaviour, fed with events in the order the device sees them.

    A symbol start that finds no covering set waits, and later commits are
    looked at before the beats after it, as the device holds beat 0 meanwhile.
    """

    def __init__(self):
        self.sets = []               # core queue, then the held copy
        self.epoch = 0               # core resets so far
        self.status = 0
        self.subframe = None
        self.symbol_number = 0
        self.resync = True
        self.beat = 0
        self.current = None          # (subframe, number, params, pattern, beats) being written
        self.waiting = None          # (sof, words) of a beat 0 without a covering set
        self.held = []               # beats behind a waiting beat 0
        self.previous = None         # last complete symbol of this epoch, or None
        self.out = []

    # software side
    def pending(self):
        return len(self.sets) > QUEUE_PLACES

    def commit(self, params):
        """Returns False when the commit is lost."""
        if self.pending():
            self.status |= STATUS_COMMIT_LOST
            return False
        self.sets.append(params)
        if self.waiting is not None:
            self._retry()
        return True

    def queued(self):
        return min(len(self.sets), QUEUE_PLACES)

    def clear_status(self, mask):
        self.status &= ~mask

    # core side
    def core_reset(self):
        del self.sets[:QUEUE_PLACES]
        self.epoch += 1
        self.subframe = None
        self.resync = True
        self.beat = 0
        self.current = None
        self.waiting = None
        self.held = []
        self.previous = None

    def _behind(self, params, subframe, number):
        distance = (subframe - params.subframe) % 256
        if 1 <= distance <= 128:
            return True
        return distance == 0 and params.last < number

    def _covers(self, params, subframe, number):
        return params.subframe == subframe and params.first <= number <= params.last

    def _bind(self, subframe, number):
        """Removes the queued sets behind the symbol and returns the set bound to it, or None."""
        place = 0
        while place < min(len(self.sets), QUEUE_PLACES):
            if self._behind(self.sets[place], subframe, number):
                # the held copy moves up into the freed place
                self.sets.pop(place)
            else:
                place += 1
        for params in self.sets[:QUEUE_PLACES]:
            if self._covers(params, subframe, number):
                return params
        return None

    def _error(self):
        self.status |= STATUS_FFT_ERROR
        self.current = None
        self.previous = None
        self.resync = True
        self.beat = 0

    def _start(self, sof, words):
        if sof:
            self.subframe = 0 if self.subframe is None else (self.subframe + 1) % 256
            number = 0
        else:
            number = (self.symbol_number + 1) % 256
        # SET_WAIT also when the covering set is the held copy, which is taken after the removal
        if not any(self._covers(params, self.subframe, number) for params in self.sets[:QUEUE_PLACES]):
            self.status |= STATUS_SET_WAIT
        params = self._bind(self.subframe, number)
        if params is None:
            self.waiting = (sof, number, words)
            return
        self._begin(sof, number, params, words)

    def _begin(self, sof, number, params, words):
        self.symbol_number = number
        pattern = params.pattern(number)
        prev_ok = (not sof and self.previous is not None
                   and self.previous.zone_key == params.zone()
                   and self.previous.pattern != pattern
                   and self.previous.number == (number - 1) % 256)
        self.current = dict(number=number, params=params, pattern=pattern,
                            prev_ok=prev_ok, beats=[words])
        self.beat = 1

    def _retry(self):
        sof, number, words = self.waiting
        params = self._bind(self.subframe, number)
        if params is None:
            return
        self.waiting = None
        self._begin(sof, number, params, words)
        held = self.held
        self.held = []
        for beat in held:
            self.accept(*beat)

    def accept(self, sos, sof, words):
        """One beat taken at fft_data."""
        if self.waiting is not None:
            self.held.append((sos, sof, words))
            return
        if self.resync:
            if sof and not sos:
                self._error()
            elif sos and sof:
                self.resync = False
                self._start(True, words)
            return
        if self.current is None:
            if not sos:
                self._error()
                return
            self._start(sof, words)
            return
        if sos or sof:
            self._error()
            # a subframe start that cuts a symbol short still starts its subframe
            if sos and sof:
                self.resync = False
                self._start(True, words)
            return
        self.current["beats"].append(words)
        self.beat += 1
        if self.beat == BEATS:
            self._complete()

    def _complete(self):
        c = self.current
        symbol = Symbol(self.subframe, c["number"], c["params"], c["pattern"], c["prev_ok"],
                        c["beats"], self.epoch)
        previous = None
        if c["prev_ok"]:
            previous = (self.previous.beats, self.previous.seed, self.previous.pattern)
        symbol.llrs = symbol_llrs(symbol.beats, symbol.params, symbol.pattern, previous)
        self.out.append(symbol)
        self.previous = symbol
        self.current = None
        self.beat = 0

    def status_word(self):
        subframe = 255 if self.subframe is None else self.subframe
        return (self.status | (STATUS_PENDING if self.pending() else 0)
                | (self.queued() << STATUS_QUEUED_SHIFT) | (subframe << STATUS_SUBFRAME_SHIFT))
