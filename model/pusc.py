"""Downlink PUSC permutation and bank layout of the demodulator.

Tables and formulas are those of IEEE Std 802.16-2009, section 8.4.6.1.2.1
(DL PUSC subcarrier allocation), with the parameters for the 1024-point FFT.
"""

# FFT GEOMETRY
FFT_SIZE = 1024
FIRST_USED = 92                  # subcarriers 0 to 91 are the left guard
LAST_USED = 932                  # 933 to 1023 are the right guard
DC = 512
USED = 840                       # without DC
CLUSTER_SIZE = 14
CLUSTERS = 60
SUBCHANNELS = 30
DATA_PER_CLUSTER = 12
SUBCARRIERS_PER_SUBCHANNEL = 24
BEATS_PER_SYMBOL = 256
COLUMNS = 4
PILOT_ROW = 3

# PERMUTATION TABLES
RENUMBERING_SEQUENCE = (
    6, 48, 37, 21, 31, 40, 42, 56, 32, 47, 30, 33, 54, 18, 10,
    15, 50, 51, 58, 46, 23, 45, 16, 57, 39, 35, 7, 55, 25, 59,
    53, 11, 22, 38, 28, 19, 17, 3, 27, 12, 29, 26, 5, 41, 49,
    44, 9, 8, 1, 13, 36, 14, 43, 2, 20, 24, 52, 4, 34, 0,
)
PERMUTATION_BASE6 = (3, 2, 0, 4, 5, 1)
PERMUTATION_BASE4 = (3, 0, 2, 1)

# major group: first logical cluster, clusters, first subchannel, subchannels
GROUPS = (
    (0, 12, 0, 6),
    (12, 8, 6, 4),
    (20, 12, 10, 6),
    (32, 8, 16, 4),
    (40, 12, 20, 6),
    (52, 8, 26, 4),
)

# pilot positions in a cluster for pattern 0 (even symbols) and 1 (odd)
PILOT_POSITIONS = ((4, 8), (0, 12))

# k of the first slot of each read beat of a subchannel pair
READ_K = (0, 1, 2, 6, 7, 8, 12, 13, 14, 18, 19, 20)
READ_OFFSET = 3                  # k of the second slot of a subchannel

KIND_UNUSED = 0
KIND_DATA = 1
KIND_PILOT = 2

INVERSE_RENUMBERING = tuple(
    RENUMBERING_SEQUENCE.index(logical) for logical in range(CLUSTERS))


# CLUSTERS AND RENUMBERING
def used_index(subcarrier):
    """Index u (0 to 839) of a used subcarrier, or None for guard and DC."""
    if subcarrier < FIRST_USED or subcarrier > LAST_USED or subcarrier == DC:
        return None
    if subcarrier < DC:
        return subcarrier - FIRST_USED
    return subcarrier - FIRST_USED - 1


def subcarrier_of(cluster, position):
    u = CLUSTER_SIZE * cluster + position
    subcarrier = u + FIRST_USED
    if subcarrier >= DC:
        subcarrier += 1
    return subcarrier


def logical_cluster(physical, perm_base, renumber):
    if renumber:
        return RENUMBERING_SEQUENCE[(physical + 13 * perm_base) % CLUSTERS]
    return RENUMBERING_SEQUENCE[physical]


def physical_cluster(logical, perm_base, renumber):
    physical = INVERSE_RENUMBERING[logical]
    if renumber:
        physical = (physical - 13 * perm_base) % CLUSTERS
    return physical


def data_positions(parity):
    return tuple(p for p in range(CLUSTER_SIZE) if p not in PILOT_POSITIONS[parity])


def data_index(position, parity):
    """Data index j (0 to 11) of a position, or None for a pilot."""
    if position in PILOT_POSITIONS[parity]:
        return None
    return data_positions(parity).index(position)


# SUBCHANNELS
def group_of_subchannel(subchannel):
    for number, (first_cluster, clusters, first_subchannel, count) in enumerate(GROUPS):
        if first_subchannel <= subchannel < first_subchannel + count:
            return number
    raise ValueError(subchannel)


def group_subcarrier(k, s, count, perm_base):
    """subcarrier(k, s) of a major group of count subchannels."""
    base = PERMUTATION_BASE6 if count == 6 else PERMUTATION_BASE4
    rotated = base[s:] + base[:s]
    n_k = (k + 13 * s) % SUBCARRIERS_PER_SUBCHANNEL
    return count * n_k + (rotated[n_k % count] + perm_base) % count


def subchannel_subcarrier(subchannel, k, perm_base, renumber):
    """(physical cluster, data index) of index k of a subchannel."""
    group = group_of_subchannel(subchannel)
    first_cluster, clusters, first_subchannel, count = GROUPS[group]
    d = group_subcarrier(k, subchannel - first_subchannel, count, perm_base)
    logical = first_cluster + d // DATA_PER_CLUSTER
    return physical_cluster(logical, perm_base, renumber), d % DATA_PER_CLUSTER


# BANK LAYOUT
def data_column(j):
    return j % 4


def data_row(j):
    return j // 4


def pilot_column(taken):
    """Lowest column that the beat leaves free."""
    return min(c for c in range(COLUMNS) if c not in taken)


# WRITE SIDE
def classify_beat(beat, parity):
    """Four slots of an FFT beat: dicts with kind, cluster, pos, row, col.

    Data take column j mod 4 and row j div 4. Pilots of the beat, in
    ascending subcarrier order, take row 3 of the lowest columns that the
    beat's data leave free.
    """
    slots = []
    for t in range(COLUMNS):
        u = used_index(COLUMNS * beat + t)
        if u is None:
            slots.append(dict(kind=KIND_UNUSED, cluster=0, pos=0, row=0, col=0))
            continue
        cluster, position = divmod(u, CLUSTER_SIZE)
        j = data_index(position, parity)
        if j is None:
            slots.append(dict(kind=KIND_PILOT, cluster=cluster, pos=position,
                              row=PILOT_ROW, col=None))
        else:
            slots.append(dict(kind=KIND_DATA, cluster=cluster, pos=position,
                              row=data_row(j), col=data_column(j)))
    taken = {slot["col"] for slot in slots if slot["kind"] == KIND_DATA}
    for slot in slots:
        if slot["kind"] == KIND_PILOT:
            slot["col"] = pilot_column(taken)
            taken.add(slot["col"])
    return slots


def pilot_columns(parity):
    """Column of each pilot: {(cluster, 0 lower or 1 upper): column}."""
    columns = {}
    for beat in range(BEATS_PER_SYMBOL):
        for slot in classify_beat(beat, parity):
            if slot["kind"] == KIND_PILOT:
                upper = PILOT_POSITIONS[parity].index(slot["pos"])
                columns[(slot["cluster"], upper)] = slot["col"]
    return columns


def previous_pilot_map(pair, parity, columns=None):
    """Pilot reads of cluster pair (2 pair, 2 pair + 1).

    Returns one (cluster, which) per column, which bit 1 marking the second
    cluster and bit 0 the upper pilot. The four pilots of a pair lie in four
    different columns (see layout_proofs.py), so every column is filled.
    """
    if columns is None:
        columns = pilot_columns(parity)
    result = [None] * COLUMNS
    for second in range(2):
        cluster = 2 * pair + second
        for upper in range(2):
            result[columns[(cluster, upper)]] = (cluster, 2 * second + upper)
    return result


# READ SIDE
def subchannel_pairs():
    for first_cluster, clusters, first_subchannel, count in GROUPS:
        if count == 6:
            for s in range(3):
                yield first_subchannel + s, first_subchannel + s + 3
        else:
            for s in range(0, 4, 2):
                yield first_subchannel + s, first_subchannel + s + 1


def read_beats(perm_base, renumber):
    """The 180 read beats of a symbol.

    Each beat gives, per slot i, subch, k, cluster, j and sel (column c_i),
    and per column c the address addr[c] = (cluster, row) of the slot that
    reads it, with first and last flags.
    """
    beats = []
    for s, s_partner in subchannel_pairs():
        for k in READ_K:
            slots = ((s, k), (s, k + READ_OFFSET), (s_partner, k), (s_partner, k + READ_OFFSET))
            beat = dict(subch=[], k=[], cluster=[], j=[], sel=[],
                        addr=[None] * COLUMNS, first=False, last=False)
            for subchannel, index in slots:
                cluster, j = subchannel_subcarrier(subchannel, index, perm_base, renumber)
                beat["subch"].append(subchannel)
                beat["k"].append(index)
                beat["cluster"].append(cluster)
                beat["j"].append(j)
                beat["sel"].append(data_column(j))
                beat["addr"][data_column(j)] = (cluster, data_row(j))
            beats.append(beat)
    beats[0]["first"] = True
    beats[-1]["last"] = True
    return beats
