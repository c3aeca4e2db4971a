#!/usr/bin/env python3
"""Exhaustive checks of the bank layout and read order over every zone setting.

Exit status is 1 when any property fails, with the first failing cases printed.
"""

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pusc  # noqa: E402

PROPERTIES = {
    1: "no bank written twice in one FFT beat",
    2: "no column read twice in one read beat",
    3: "previous pilots of every cluster pair in four different columns",
    4: "every data subcarrier read exactly once, in the order of subcarrier(k, s)",
    5: "pilots of a cluster in distinct columns, no bank word shared",
}


# LAYOUTS THAT MUST FAIL
def wrong_data_column():
    pusc.data_column = lambda j: j % 3


def wrong_pilot_column():
    pusc.pilot_column = lambda taken: 0


def wrong_pilot_row():
    pusc.PILOT_ROW = 2


def wrong_read_offset():
    pusc.READ_OFFSET = 2


def wrong_partner():
    def pairs():
        for first_cluster, clusters, first_subchannel, count in pusc.GROUPS:
            for s in range(0, count, 2):
                yield first_subchannel + s, first_subchannel + s + 1
    pusc.subchannel_pairs = pairs


WRONG_LAYOUTS = {
    "data-column-mod3": wrong_data_column,
    "pilot-column0": wrong_pilot_column,
    "pilot-row2": wrong_pilot_row,
    "read-offset2": wrong_read_offset,
    "partner-next": wrong_partner,
}


# FORWARD PERMUTATION
def forward_map(perm_base, renumber):
    """(subchannel, k) -> (physical cluster, j), built from the transmit side.

    Runs the standard's direction: physical cluster to logical cluster by the
    renumbering sequence, then the group's data subcarrier d to (k, s) by
    searching subcarrier(k, s). Returns the map and a list of faults.
    """
    faults = []
    allocation = {}
    for first_cluster, clusters, first_subchannel, count in pusc.GROUPS:
        for s in range(count):
            for k in range(pusc.SUBCARRIERS_PER_SUBCHANNEL):
                d = pusc.group_subcarrier(k, s, count, perm_base)
                key = (first_cluster, d)
                if key in allocation:
                    faults.append("d %d of group at cluster %d allocated twice" % key[::-1])
                allocation[key] = (first_subchannel + s, k)
    mapping = {}
    for physical in range(pusc.CLUSTERS):
        logical = pusc.logical_cluster(physical, perm_base, renumber)
        first_cluster = max(g[0] for g in pusc.GROUPS if g[0] <= logical)
        for j in range(pusc.DATA_PER_CLUSTER):
            d = pusc.DATA_PER_CLUSTER * (logical - first_cluster) + j
            target = allocation.get((first_cluster, d))
            if target is None:
                faults.append("cluster %d j %d in no subchannel" % (physical, j))
                continue
            mapping[target] = (physical, j)
    if len(mapping) != pusc.SUBCHANNELS * pusc.SUBCARRIERS_PER_SUBCHANNEL:
        faults.append("forward map holds %d subcarriers" % len(mapping))
    return mapping, faults


def interface_order():
    """(subchannel, k) of every slot of the 180 beats, as doc/interface.rst lists them."""
    order = []
    for first_cluster, clusters, s0, count in pusc.GROUPS:
        if count == 6:
            pairs = ((s0, s0 + 3), (s0 + 1, s0 + 4), (s0 + 2, s0 + 5))
        else:
            pairs = ((s0, s0 + 1), (s0 + 2, s0 + 3))
        for s, s_partner in pairs:
            for k in (0, 1, 2, 6, 7, 8, 12, 13, 14, 18, 19, 20):
                order.append(((s, k), (s, k + 3), (s_partner, k), (s_partner, k + 3)))
    return order


# ONE ZONE SETTING
def check_case(perm_base, renumber, parity, faults):
    def fail(prop, text):
        faults[prop].append("perm_base %d renumber %d parity %d: %s"
                            % (perm_base, renumber, parity, text))

    # write side
    words = {}
    for beat in range(pusc.BEATS_PER_SYMBOL):
        slots = pusc.classify_beat(beat, parity)
        used = [slot["col"] for slot in slots if slot["kind"] != pusc.KIND_UNUSED]
        if len(used) != len(set(used)):
            fail(1, "beat %d writes columns %s" % (beat, used))
        for t, slot in enumerate(slots):
            if slot["kind"] == pusc.KIND_UNUSED:
                continue
            word = (slot["cluster"], slot["row"], slot["col"])
            if word in words:
                fail(5, "beat %d slot %d writes word %s of %s" % (beat, t, word, words[word]))
            words[word] = (slot["kind"], slot["cluster"], slot["pos"])

    columns = pusc.pilot_columns(parity)
    for cluster in range(pusc.CLUSTERS):
        if columns[(cluster, 0)] == columns[(cluster, 1)]:
            fail(5, "cluster %d has both pilots in column %d" % (cluster, columns[(cluster, 0)]))
    for pair in range(pusc.CLUSTERS // 2):
        pilots = [columns[(2 * pair + second, upper)]
                  for second in range(2) for upper in range(2)]
        if len(set(pilots)) != 4:
            fail(3, "pair %d pilots in columns %s" % (pair, pilots))
        for column, entry in enumerate(pusc.previous_pilot_map(pair, parity, columns)):
            if entry is None:
                continue
            cluster, which = entry
            stored = words.get((cluster, pusc.PILOT_ROW, column))
            position = pusc.PILOT_POSITIONS[parity][which & 1]
            if stored != (pusc.KIND_PILOT, cluster, position):
                fail(3, "pair %d column %d holds %s" % (pair, column, stored))

    # read side
    mapping, forward_faults = forward_map(perm_base, renumber)
    for text in forward_faults:
        fail(4, text)
    beats = pusc.read_beats(perm_base, renumber)
    order = interface_order()
    if len(beats) != len(order):
        fail(4, "%d read beats" % len(beats))
    read = {}
    for number, (beat, expected) in enumerate(zip(beats, order)):
        if len(set(beat["sel"])) != 4:
            fail(2, "beat %d reads columns %s" % (number, beat["sel"]))
        for i in range(4):
            slot = (beat["subch"][i], beat["k"][i])
            if slot != expected[i]:
                fail(4, "beat %d slot %d is %s, order wants %s" % (number, i, slot, expected[i]))
            column = beat["sel"][i]
            cluster, row = beat["addr"][column]
            stored = words.get((cluster, row, column))
            want = mapping.get(expected[i])
            if want is None:
                continue
            want_word = (pusc.KIND_DATA, want[0], pusc.data_positions(parity)[want[1]])
            if stored != want_word:
                fail(4, "beat %d slot %d reads %s, subcarrier(k, s) is %s" % (number, i, stored, want_word))
            read[want] = read.get(want, 0) + 1
    for cluster, j in itertools.product(range(pusc.CLUSTERS), range(pusc.DATA_PER_CLUSTER)):
        if read.get((cluster, j), 0) != 1:
            fail(4, "cluster %d j %d read %d times" % (cluster, j, read.get((cluster, j), 0)))

    return words


def word_counts(words):
    """Data and pilot words of one half, per column."""
    counts = []
    for column in range(pusc.COLUMNS):
        data = sum(1 for (cluster, row, col), entry in words.items()
                   if col == column and entry[0] == pusc.KIND_DATA)
        pilots = sum(1 for (cluster, row, col), entry in words.items()
                     if col == column and entry[0] == pusc.KIND_PILOT)
        counts.append((data, pilots))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong-layout", choices=sorted(WRONG_LAYOUTS),
                        help="check a broken layout, which must fail")
    parser.add_argument("--show", type=int, default=3, help="failing cases printed per property")
    args = parser.parse_args()
    if args.wrong_layout:
        WRONG_LAYOUTS[args.wrong_layout]()

    faults = {prop: [] for prop in PROPERTIES}
    cases = 0
    counts = {}
    for perm_base, renumber, parity in itertools.product(range(32), range(2), range(2)):
        words = check_case(perm_base, renumber, parity, faults)
        counts[parity] = word_counts(words)
        cases += 1

    for parity in range(2):
        print("pattern %d words per column (data, pilot): %s" % (parity, counts[parity]))
    for prop, text in PROPERTIES.items():
        status = "FAIL" if faults[prop] else "pass"
        print("(%d) %s: %s, %d cases, %d faults" % (prop, text, status, cases, len(faults[prop])))
        for line in faults[prop][:args.show]:
            print("    " + line)
    if any(faults.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
