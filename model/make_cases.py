#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the testbench case folders
# ============================================================================

import argparse
import os
import random
import sys

import cycle_model
import lstm_model as model

GENERATOR = "model/make_cases.py"
DEFAULT_H_SHIFT = 23


# ----------------------------------------------------------------------------
# Random layers and vectors
# ----------------------------------------------------------------------------

def nonzero_int8(rng):
    value = 0
    while value == 0:
        value = rng.randint(-128, 127)
    return value


def random_codebooks(rng):
    return [[0] + [nonzero_int8(rng) for _ in range(15)] for _ in range(model.ELEMENTS)]


def layer_columns(cells, inputs):
    return list(range(inputs)) + [model.HIDDEN_COLUMN + i for i in range(cells)]


def random_indices(rng, cells, inputs, density):
    indices = {}
    columns = layer_columns(cells, inputs)
    for row in range(4 * cells):
        for column in columns:
            if rng.random() < density:
                indices[(row, column)] = rng.randint(1, 15)
    return indices


def random_vector(rng, length, nonzero_fraction):
    values = [0] * length
    for position in rng.sample(range(length), round(length * nonzero_fraction)):
        values[position] = nonzero_int8(rng)
    return values


def random_cell_state(rng):
    return [[rng.randint(-16384, 16383) for _ in range(model.LOCAL_ROWS)] for _ in range(model.PARTITIONS)]


def zero_cell_state():
    return [[0] * model.LOCAL_ROWS for _ in range(model.PARTITIONS)]


# ----------------------------------------------------------------------------
# Preactivation spread
# ----------------------------------------------------------------------------

def used_accumulators(cells, accs):
    values = []
    for partition in range(model.PARTITIONS):
        for gate in range(4):
            values += accs[model.element_index(partition, gate)][:cells // 8]
    return values


def spread_shift(engine, cells, inputs, x_values, target=8192):
    """Smallest ACC_SHIFT that brings the median |z| down to 2.0 or below."""
    broadcast = engine.broadcast_list(cells, inputs, model.x_beats_of(x_values))
    accs, _ = engine.accumulate(broadcast)
    magnitudes = sorted(abs(value) for value in used_accumulators(cells, accs))
    median = magnitudes[len(magnitudes) // 2]
    shift = 0
    while (median >> shift) > target and shift < 31:
        shift += 1
    return shift


def segment_counts(accs, acc_shift):
    """Preactivations per segment of the sigmoid curve: <1, <2.375, <5, saturated."""
    bounds = [4096, 9728, 20480]
    counts = [0, 0, 0, 0]
    for acc in accs:
        u = abs(model.preactivation(acc, acc_shift))
        counts[sum(1 for bound in bounds if u >= bound)] += 1
    return counts


# ----------------------------------------------------------------------------
# Case folder
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed, engine=None):
        self.name = name
        self.seed = seed
        self.engine = engine if engine is not None else model.Engine()
        self.load_beats = []
        self.reload_beats = []
        self.steps = []
        self.x_lines = []
        self.h_lines = []
        self.predicted = []
        self.phases = None
        self.segments = [0, 0, 0, 0]

    def load(self, beats):
        self.load_beats += beats
        self.engine.load(beats)

    def run(self, cells, inputs, acc_shift, h_shift, x_values, predict=False):
        layer_value = model.layer_register(cells, inputs)
        scale_value = model.scale_register(acc_shift, h_shift)
        x_beats = model.x_beats_of(x_values)
        if predict:
            broadcast = self.engine.broadcast_list(cells, inputs, x_beats)
            self.phases = cycle_model.timestep_phases(self.engine, broadcast, cells, inputs)
            self.predicted.append(self.phases["last_h"])

        h_beats, raised = self.engine.timestep(layer_value, scale_value, x_beats)
        accs = used_accumulators(cells, self.engine.last_accumulators)
        for segment, count in enumerate(segment_counts(accs, acc_shift)):
            self.segments[segment] += count
        for beat, word in enumerate(x_beats):
            self.x_lines.append("%d%016x" % (beat == len(x_beats) - 1, word))
        for beat, word in enumerate(h_beats):
            self.h_lines.append("%d%016x" % (beat == len(h_beats) - 1, word))
        self.steps.append("%08x%08x%04x%04x%08x" % (layer_value, scale_value, len(x_beats), len(h_beats), raised))
        return h_beats

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        meta = [
            len(self.load_beats),
            len(self.steps),
            len(self.x_lines),
            len(self.h_lines),
            self.engine.error,
            self.seed,
            len(self.reload_beats),
            0,
        ]
        files = {
            "meta.hex":  ["%08x" % value for value in meta],
            "load.hex":  ["%d%032x" % beat for beat in self.load_beats],
            "steps.hex": self.steps,
            "x.hex":     self.x_lines,
            "h.hex":     self.h_lines,
        }
        if self.reload_beats:
            files["reload.hex"] = ["%d%032x" % beat for beat in self.reload_beats]
        if self.predicted:
            files["predicted.hex"] = ["%08x" % value for value in self.predicted]

        for file_name, lines in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("// %s : case %s\n" % (GENERATOR, self.name))
                for line in lines:
                    handle.write(line + "\n")
        return sum(os.path.getsize(os.path.join(folder, file_name)) for file_name in files)


def state_packets(hidden_values, cell_state, cells):
    return model.cell_state_packets(cell_state, cells // 8) + model.hidden_packet(model.hidden_beats_of(hidden_values))


def random_case(name, seed, cells, inputs, density, timesteps):
    """Random layer, half of every vector nonzero, h carried between timesteps."""
    rng = random.Random(seed)
    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), random_indices(rng, cells, inputs, density))
    case = Case(name, seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, cells, 0.5), random_cell_state(rng), cells))

    x_vectors = [random_vector(rng, inputs, 0.5) for _ in range(timesteps)]
    acc_shift = spread_shift(case.engine, cells, inputs, x_vectors[0])
    for x_values in x_vectors:
        case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values)
    return case


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_case():
    seed = 1001
    cells = inputs = 512
    rng = random.Random(seed)
    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), random_indices(rng, cells, inputs, 0.1))
    case = Case("workload", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, cells, 0.5), random_cell_state(rng), cells))

    x_values = random_vector(rng, inputs, 0.5)
    acc_shift = spread_shift(case.engine, cells, inputs, x_values)
    case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values, predict=True)

    entries = [layer.entry_count(element) for element in range(model.ELEMENTS)]
    print("workload  ACC_SHIFT %d" % acc_shift)
    print("workload  entries per element %d to %d" % (min(entries), max(entries)))
    print("workload  predicted phases %s" % case.phases)
    print("workload  predicted timestep cycles %d" % case.predicted[0])
    return case


def peak_case(workload_load):
    """Dense activations on the workload's weights, which the bench loads first."""
    seed = 1002
    cells = inputs = 512
    rng = random.Random(seed)
    engine = model.Engine()
    engine.load(workload_load)
    case = Case("peak", seed, engine)
    case.load(state_packets(random_vector(rng, cells, 1.0), random_cell_state(rng), cells))

    x_values = random_vector(rng, inputs, 1.0)
    acc_shift = spread_shift(case.engine, cells, inputs, x_values)
    case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values, predict=True)
    print("peak      ACC_SHIFT %d, predicted timestep cycles %d" % (acc_shift, case.predicted[0]))
    return case


def forward_case():
    """Same-row entries on both sides of the end marker of timestep 0.

    In every element the last entry of column 543 (h_31, the last one sent in
    timestep 0) and the first entry of column 0 (x_0, the first one sent in
    timestep 1) sit on the same local row. Columns 1 to 6 then hit that row
    alone, one a cycle, and columns 7 to 12 alternate between it and the next
    row, so writes meet reads at a distance of one and two cycles.

    Columns 532 to 542 are full in every element and their h(0) values are
    nonzero. The elements then run some 50 cycles behind the broadcaster at
    the end marker, so x(1) is already queued behind it.
    """
    seed = 1003
    cells = inputs = 32
    rows = cells // 8
    rng = random.Random(seed)
    indices = random_indices(rng, cells, inputs, 0.25)
    last_column = model.HIDDEN_COLUMN + cells - 1

    for element in range(model.ELEMENTS):
        target = (3 * element + 1) % rows
        neighbour = (target + 1) % rows
        pattern = {
            0: [target] + [row for row in range(target + 1, rows) if rng.random() < 0.5],
            last_column: [row for row in range(target) if rng.random() < 0.5] + [target],
        }
        for column in range(model.HIDDEN_COLUMN + 20, last_column):
            pattern[column] = list(range(rows))
        for column in range(1, 7):
            pattern[column] = [target]
        for column in range(7, 13):
            pattern[column] = [target, neighbour]
        for column, wanted in pattern.items():
            for row in range(rows):
                key = (model.ELEMENTS * row + element, column)
                if row in wanted:
                    indices[key] = rng.randint(1, 15)
                else:
                    indices.pop(key, None)

    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), indices)
    case = Case("forward", seed)
    case.load(model.layer_packets(layer))
    hidden = random_vector(rng, cells, 0.5)
    for cell in range(20, cells):
        hidden[cell] = nonzero_int8(rng)
    case.load(state_packets(hidden, random_cell_state(rng), cells))

    x_vectors = []
    for _ in range(2):
        x_values = random_vector(rng, inputs, 0.5)
        for column in range(13):
            x_values[column] = nonzero_int8(rng)
        x_vectors.append(x_values)
    acc_shift = spread_shift(case.engine, cells, inputs, x_vectors[0])
    boundary = []
    for step, x_values in enumerate(x_vectors):
        case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values, predict=step == 0)
        boundary.append(case.engine.last_broadcast)
    case.predicted = []
    backlog = case.phases["last_issue"] - case.phases["marker_sent"]
    if backlog < 30:
        raise AssertionError("forward case backlog of %d cycles at the marker" % backlog)
    print("forward   backlog at the end marker %d cycles" % backlog)

    # check the hazard is really built
    if boundary[0][-1][0] != last_column or boundary[1][0][0] != 0:
        raise AssertionError("forward case columns moved")
    for element in range(model.ELEMENTS):
        last_row = model.column_rows(case.engine.column_entries(element, last_column))[-1][0]
        first_row = model.column_rows(case.engine.column_entries(element, 0))[0][0]
        if last_row != first_row:
            raise AssertionError("forward case rows differ in element %d" % element)
    return case


def config_case():
    """Cell count 64, 32, 64 with both shifts changed, h carried.

    The third timestep reads hidden beats 4 to 7 as left by the first one,
    because the second wrote beats 0 to 3 only.
    """
    seed = 1004
    rng = random.Random(seed)
    layer = model.CompressedLayer(64, 64, random_codebooks(rng), random_indices(rng, 64, 64, 0.2))
    case = Case("config", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, 64, 0.5), random_cell_state(rng), 64))

    shapes = [(64, 64), (32, 40), (64, 64)]
    x_vectors = [random_vector(rng, inputs, 0.5) for _, inputs in shapes]
    acc_shift = spread_shift(case.engine, 64, 64, x_vectors[0])
    shifts = [(acc_shift, 23), (acc_shift + 1, 22), (max(acc_shift - 1, 0), 24)]
    for (cells, inputs), (acc, h), x_values in zip(shapes, shifts, x_vectors):
        case.run(cells, inputs, acc, h, x_values)
    return case


def zero_case():
    """Zero x, h(0) and c(0), so every h is zero and only markers are sent."""
    seed = 1005
    cells = inputs = 32
    rng = random.Random(seed)
    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), random_indices(rng, cells, inputs, 0.2))
    case = Case("zero", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets([0] * cells, zero_cell_state(), cells))
    for _ in range(2):
        case.run(cells, inputs, 1, DEFAULT_H_SHIFT, [0] * inputs)
        if case.engine.last_broadcast:
            raise AssertionError("zero case broadcast a value")
    return case


OWN_CHAIN_COLUMN = 32


def overflow_case():
    """Padding chains past row 63, first on three x columns in timestep 0.

    One chain ends above row 127, so a row counter that wraps at 128 would
    add its last entry to a real row. Then each element k gets a chain of
    its own on column 32 + k, and 32 timesteps of 8 cells send one of these
    columns each, so every element raises ERROR.ROW alone once.
    """
    seed = 1006
    cells = inputs = 64
    rng = random.Random(seed)
    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), random_indices(rng, cells, inputs, 0.2))
    chains = [
        (5, 3, entry_chain(5, 9, 2)),
        (17, 10, entry_chain(8, 12, 5)),
        (30, 21, entry_chain(5, 7, 0) + [model.entry_byte(3, 1)]),
    ]
    chains += [(element, OWN_CHAIN_COLUMN + element, entry_chain(5, 1 + element % 15, element % 16))
               for element in range(model.ELEMENTS)]
    for element, column, entries in chains:
        layer.append_raw(element, column, entries)
        rows = [row for row, index in model.column_rows(layer.column_entries(element, column)) if index == 0]
        if max(rows) < model.LOCAL_ROWS:
            raise AssertionError("overflow chain of element %d stays below row 64" % element)

    case = Case("overflow", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, cells, 0.5), random_cell_state(rng), cells))

    x_vectors = [random_vector(rng, inputs, 0.5) for _ in range(2)]
    for _, column, _ in chains[:3]:
        x_vectors[0][column] = nonzero_int8(rng)
    for column in [column for _, column, _ in chains]:
        x_vectors[1][column] = 0
    acc_shift = spread_shift(case.engine, cells, inputs, x_vectors[0])
    for x_values in x_vectors:
        case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values)
    if overflowing_elements(case.engine, case.engine.last_broadcast):
        raise AssertionError("overflow case timestep 1 reaches a chain")

    # one element at a time
    for element in range(model.ELEMENTS):
        x_values = [0] * inputs
        x_values[OWN_CHAIN_COLUMN + element] = nonzero_int8(rng)
        case.run(8, inputs, acc_shift, DEFAULT_H_SHIFT, x_values)
        if overflowing_elements(case.engine, case.engine.last_broadcast) != [element]:
            raise AssertionError("overflow case timestep for element %d reaches others" % element)
    return case


def overflowing_elements(engine, broadcast):
    """Elements that meet a row above 63 in one broadcast."""
    found = []
    for element in range(model.ELEMENTS):
        for column, _ in broadcast:
            rows = model.column_rows(engine.column_entries(element, column))
            if rows and rows[-1][0] >= model.LOCAL_ROWS:
                found.append(element)
                break
    return found


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------

SATURATE_CODEBOOK = [0, 127, -128, 1, -1, 2, 3, 10, -10, 50, 100, -5, 20, 7, -3, 5]

# Sum of a gate as the codebook values on x columns 0, 1, 2 and so on, each
# times an x of 127. P reaches 48,387 and PP 129,032, N -48,768 and NN
# -130,048, and the M levels stay inside the curve.
SATURATE_LEVELS = {
    "P":  [127] * 3,
    "PP": [127] * 8,
    "N":  [-128] * 3,
    "NN": [-128] * 8,
    "M1": [10, 3],
    "M2": [-10],
    "M3": [50],
    "M4": [100, 3],
}

# Gates (i, f, g, o) and c(0) of local rows 0 to 7 in every partition. Each
# row that saturates one gate negatively follows a row where that gate
# saturates positively, so a preactivation that kept its old value shows.
SATURATE_ROWS = [
    (("PP", "P", "P", "PP"), 32767),
    (("P", "P", "P", "N"), 8000),
    (("N", "P", "P", "P"), 8000),
    (("P", "N", "P", "P"), 8000),
    (("P", "P", "N", "P"), 8000),
    (("NN", "NN", "NN", "NN"), 5000),
    (("P", "PP", "NN", "P"), -32768),
    (("M1", "M2", "M3", "M4"), 1234),
]

SATURATE_STEPS = [(0, 23), (0, 16), (2, 23)]


def saturate_case():
    """z, c' and h driven past their ranges both ways in every partition.

    ACC_SHIFT is 0 and every x is 127, so z is the plain sum. Rows 0 and 6
    take c' past +32767 and -32768, and with H_SHIFT 16 their h passes 127
    and -128. The h columns hold no entries, so every timestep has the same
    sums and the cell state alone carries over.
    """
    seed = 1008
    cells = 64
    inputs = 8
    rng = random.Random(seed)
    indices = {}
    for partition in range(model.PARTITIONS):
        for row, (levels, _) in enumerate(SATURATE_ROWS):
            cell = 8 * row + partition
            for gate, level in enumerate(levels):
                for column, value in enumerate(SATURATE_LEVELS[level]):
                    indices[(model.global_row(cell, gate), column)] = SATURATE_CODEBOOK.index(value)
    layer = model.CompressedLayer(cells, inputs, [SATURATE_CODEBOOK] * model.ELEMENTS, indices)
    cell_state = [[0] * model.LOCAL_ROWS for _ in range(model.PARTITIONS)]
    for partition in range(model.PARTITIONS):
        for row, (_, c_value) in enumerate(SATURATE_ROWS):
            cell_state[partition][row] = c_value

    case = Case("saturate", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, cells, 0.5), cell_state, cells))
    x_values = [127] * inputs
    outputs = []
    for acc_shift, h_shift in SATURATE_STEPS:
        outputs.append(case.run(cells, inputs, acc_shift, h_shift, x_values))

    check_saturation(case, outputs)
    return case


def check_saturation(case, outputs):
    """Each limit is reached, and a wrong limit in any gate changes h."""
    reached = set()
    original = model.cell_update

    def note(name, value, low, high):
        if value > high:
            reached.add(name + " high")
        if value < low:
            reached.add(name + " low")

    def observed(accs, c, acc_shift, h_shift):
        c_next, h = original(accs, c, acc_shift, h_shift)
        z = [model.preactivation(acc, acc_shift) for acc in accs]
        for acc in accs:
            note("z", acc >> acc_shift, -32768, 32767)
        i, f, gv, o = model.sigmoid(z[0]), model.sigmoid(z[1]), model.tanh(z[2]), model.sigmoid(z[3])
        note("c", (f * c + ((i * gv) >> 3)) >> 15, -32768, 32767)
        note("h", (o * model.tanh(c_next)) >> h_shift, -128, 127)
        return c_next, h

    model.cell_update = observed
    try:
        replay_outputs(case)
    finally:
        model.cell_update = original
    missing = {"z high", "z low", "c high", "c low", "h high", "h low"} - reached
    if missing:
        raise AssertionError("saturate case misses %s" % ", ".join(sorted(missing)))

    # Every partition must show a wrong z limit of any gate in its own h bytes
    for gate in range(4):
        for fault in ("held low", "held high", "wrapped", "swapped"):
            changed = replay_outputs(case, gate, fault)
            for partition in range(model.PARTITIONS):
                if all(model.byte_of(a, partition) == model.byte_of(b, partition)
                       for step_a, step_b in zip(outputs, changed) for a, b in zip(step_a, step_b)):
                    raise AssertionError("saturate case blind to %s z of gate %d in partition %d"
                                         % (fault, gate, partition))


def replay_outputs(case, gate=None, fault=None):
    """h beats of the case from a fresh model, with one gate's z limit wrong."""
    original = model.cell_update
    previous = [0]

    def faulty(accs, c, acc_shift, h_shift):
        accs = list(accs)
        shifted = accs[gate] >> acc_shift
        z = model.preactivation(accs[gate], acc_shift)
        if fault == "held low" and shifted < -32768:
            z = previous[0]
        elif fault == "held high" and shifted > 32767:
            z = previous[0]
        elif fault == "wrapped" and z != shifted:
            z = model.signed(shifted, 16)
        elif fault == "swapped" and z != shifted:
            z = -32768 if z > 0 else 32767
        previous[0] = z
        accs[gate] = z << acc_shift
        return original(accs, c, acc_shift, h_shift)

    return replay_steps(case, faulty if gate is not None else None)


def replay_steps(case, update=None):
    """h beats of the case from a fresh model, with another cell update if given."""
    original = model.cell_update
    engine = model.Engine()
    engine.load(case.load_beats)
    if update is not None:
        model.cell_update = update
    try:
        outputs = []
        x_next = 0
        for line in case.steps:
            layer_value = int(line[0:8], 16)
            scale_value = int(line[8:16], 16)
            x_count = int(line[16:20], 16)
            x_beats = [int(text[1:], 16) for text in case.x_lines[x_next:x_next + x_count]]
            x_next += x_count
            outputs.append(engine.timestep(layer_value, scale_value, x_beats)[0])
    finally:
        model.cell_update = original
    return outputs


# ----------------------------------------------------------------------------
# Cell state resolution
# ----------------------------------------------------------------------------

# x columns 0 to 7 keep these values in every timestep, and the output gate
# of every row sums 127 (-128 - 32 - 1) + 16 (-2) + 1 = -20478 on them. Its
# sigmoid is 1, so with H_SHIFT 3 the hidden value is 8 c' >>> 3 = c'
# wherever |c'| < 128.
RESOLUTION_FIXED_X = [127, 127, 127, 127, 64, 16, 4, 1]
RESOLUTION_OUTPUT_WEIGHTS = {0: -128, 1: -32, 2: -1, 5: -2, 7: 1}
RESOLUTION_OUTPUT_CODEBOOK = [0, -128, -32, -2, -1, 1, 2, 4, 8, 16, 32, 64, -64, -16, -8, -4]
RESOLUTION_CANDIDATE_CODEBOOK = [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8]
RESOLUTION_H_SHIFT = 3
RESOLUTION_STEPS = 4
RESOLUTION_CELLS = 128
RESOLUTION_BOUNDARY_ROWS = 8

# Spread rows feed the input and forget gates from x columns 8 to 15, which
# take new full-range values each timestep, and the cell candidate from
# columns 16 to 23, which take values of 7 or less, so that i gv stays small
# beside f c. Boundary rows feed the input and forget gates from the fixed
# columns of x 64 to 1, which keep them off the ends of the curve, and hold
# the cell candidate's z at 1 or -1 on the column of x 1, so that
# i gv >>> 3 is i or -i.
RESOLUTION_WIDE = range(8, 16)
RESOLUTION_NARROW = range(16, 24)
RESOLUTION_FIXED = range(4, 8)
RESOLUTION_UNIT_COLUMN = 7


def resolution_case():
    """c' seen whole in h, so that every bit of the cell update shows.

    Every row's output gate is 1 LSB and H_SHIFT is 3, so h is c' itself,
    and every c' stays within -128 to 127. In spread rows the input and
    forget gates take new values each timestep over the whole curve. In
    boundary rows the sum f c + (i gv >>> 3) of timestep 0 is a multiple of
    2^15 or one below, so that a carry from any of its low bits moves c'.
    The cell state carries over four timesteps, and the h columns hold no
    entries.
    """
    seed = 1009
    cells = RESOLUTION_CELLS
    inputs = 24
    rng = random.Random(seed)
    if model.sigmoid(sum(value * RESOLUTION_FIXED_X[column]
                         for column, value in RESOLUTION_OUTPUT_WEIGHTS.items())) != 1:
        raise AssertionError("resolution case output gate is not 1 LSB")

    x_vectors = []
    for _ in range(RESOLUTION_STEPS):
        x_values = list(RESOLUTION_FIXED_X)
        x_values += [nonzero_int8(rng) for _ in RESOLUTION_WIDE]
        x_values += [rng.choice([-1, 1]) * rng.randint(1, 7) for _ in RESOLUTION_NARROW]
        x_vectors.append(x_values)

    codebooks = random_codebooks(rng)
    for partition in range(model.PARTITIONS):
        codebooks[model.element_index(partition, 2)] = list(RESOLUTION_CANDIDATE_CODEBOOK)
        codebooks[model.element_index(partition, 3)] = list(RESOLUTION_OUTPUT_CODEBOOK)

    indices = {}
    cell_state = zero_cell_state()
    for partition in range(model.PARTITIONS):
        rows = cells // 8
        spread = [spread_row(rng, codebooks, partition, x_vectors)
                  for _ in range(rows - RESOLUTION_BOUNDARY_ROWS)]
        for row, (gates, c_value) in enumerate(spread + boundary_rows(rng, codebooks, partition, x_vectors)):
            cell = 8 * row + partition
            for gate, weights in enumerate(gates):
                for column, index in weights.items():
                    indices[(model.global_row(cell, gate), column)] = index
            cell_state[partition][row] = c_value

    layer = model.CompressedLayer(cells, inputs, codebooks, indices)
    case = Case("resolution", seed)
    case.load(model.layer_packets(layer))
    case.load(state_packets(random_vector(rng, cells, 0.5), cell_state, cells))
    outputs = []
    for x_values in x_vectors:
        outputs.append(case.run(cells, inputs, 0, RESOLUTION_H_SHIFT, x_values))

    check_resolution(case, outputs)
    return case


def row_sums(codebooks, partition, gates, x_values):
    return [sum(codebooks[model.element_index(partition, gate)][index] * x_values[column]
                for column, index in weights.items())
            for gate, weights in enumerate(gates)]


def output_weights(codebooks, partition):
    book = codebooks[model.element_index(partition, 3)]
    return {column: book.index(value) for column, value in RESOLUTION_OUTPUT_WEIGHTS.items()}


def stays_in_range(codebooks, partition, gates, c_value, x_vectors):
    c = c_value
    for x_values in x_vectors:
        c, h = model.cell_update(row_sums(codebooks, partition, gates, x_values), c, 0, RESOLUTION_H_SHIFT)
        if h != c:
            return False
    return True


def spread_row(rng, codebooks, partition, x_vectors):
    """Weights of the four gates and c(0) of a row whose c' stays in range."""
    while True:
        gates = []
        for gate in range(2):
            gates.append({column: rng.randint(1, 15) for column in RESOLUTION_WIDE if rng.random() < 0.5})
        count = rng.randint(1, 3)
        gates.append({column: rng.randint(1, 15) for column in rng.sample(RESOLUTION_NARROW, count)})
        gates.append(output_weights(codebooks, partition))
        c_value = rng.randint(-127, 127)
        if stays_in_range(codebooks, partition, gates, c_value, x_vectors):
            return gates, c_value


def boundary_row(rng, codebooks, partition, x_vectors, remainder):
    """Weights and c(0) of a row whose sum at timestep 0 is remainder
    modulo 2^15, or None if no c(0) from -127 to 127 gives it. Half the
    rows take an odd weight on the column of x 1 in the input and forget
    gates, which makes f and i odd off the middle segment."""
    gates = []
    for gate in range(2):
        book = codebooks[model.element_index(partition, gate)]
        weights = {column: rng.randint(1, 15) for column in RESOLUTION_FIXED if rng.random() < 0.5}
        if rng.random() < 0.5:
            weights[RESOLUTION_UNIT_COLUMN] = rng.choice([index for index in range(1, 16) if book[index] % 2])
        gates.append(weights)
    candidate_book = codebooks[model.element_index(partition, 2)]
    gates.append({RESOLUTION_UNIT_COLUMN: candidate_book.index(rng.choice([1, -1]))})
    gates.append(output_weights(codebooks, partition))
    c_value = boundary_cell_state(row_sums(codebooks, partition, gates, x_vectors[0]), remainder)
    if c_value is None or not stays_in_range(codebooks, partition, gates, c_value, x_vectors):
        return None
    return gates, c_value


def cell_products(accs, c):
    """f c and i gv >>> 3 of a row."""
    z = [model.preactivation(acc, 0) for acc in accs]
    return model.sigmoid(z[1]) * c, (model.sigmoid(z[0]) * model.tanh(z[2])) >> 3


def boundary_cell_state(accs, remainder):
    """c(0) from -127 to 127 with f c + (i gv >>> 3) = remainder modulo
    2^15, or None."""
    forget_gate, input_term = cell_products(accs, 1)
    target = (remainder - input_term) % 32768
    modulus = 32768
    while forget_gate % 2 == 0 and modulus > 1:
        if target % 2:
            return None
        forget_gate //= 2
        target //= 2
        modulus //= 2
    if modulus == 1:
        return 0
    c_value = (target * pow(forget_gate, -1, modulus) + 127) % modulus - 127
    return c_value if c_value <= 127 else None


def boundary_rows(rng, codebooks, partition, x_vectors):
    """Rows whose low product bits at timestep 0 cover, between them, each
    bit set beside a sum of a multiple of 2^15 and clear beside one below."""
    # candidates in rounds until a greedy choice covers every bit
    candidates = []
    for _ in range(400):
        for _ in range(500):
            remainder = rng.choice([0, 32767])
            row = boundary_row(rng, codebooks, partition, x_vectors, remainder)
            if row is None:
                continue
            gates, c_value = row
            terms = cell_products(row_sums(codebooks, partition, gates, x_vectors[0]), c_value)
            value = 0 if remainder == 0 else 1
            covered = {(product, bit, value)
                       for product, term in zip(("forget", "input"), terms)
                       for bit in range(15) if (term >> bit & 1) != value}
            candidates.append((row, covered))

        wanted = {(product, bit, value)
                  for product in ("forget", "input") for bit in range(15) for value in (0, 1)}
        chosen = []
        while wanted and len(chosen) < RESOLUTION_BOUNDARY_ROWS:
            row, covered = max(candidates, key=lambda candidate: len(candidate[1] & wanted))
            chosen.append(row)
            wanted -= covered
        if not wanted:
            while len(chosen) < RESOLUTION_BOUNDARY_ROWS:
                chosen.append(rng.choice(candidates)[0])
            return chosen
    raise AssertionError("resolution case boundary rows of partition %d miss %s"
                         % (partition, sorted(wanted)))


def check_resolution(case, outputs):
    """A bit of the forget or input product held at 0 or 1 changes h in every
    partition. The three bits under the input product's shift are left out."""
    for product in ("forget", "input"):
        for bit in range(3 if product == "input" else 0, 32):
            for value in (0, 1):
                changed = replay_steps(case, product_fault(product, bit, value))
                for partition in range(model.PARTITIONS):
                    if all(model.byte_of(a, partition) == model.byte_of(b, partition)
                           for step_a, step_b in zip(outputs, changed) for a, b in zip(step_a, step_b)):
                        raise AssertionError("resolution case blind to bit %d of the %s product at %d "
                                             "in partition %d" % (bit, product, value, partition))


def product_fault(product, bit, value):
    """Cell update with one bit of a 32-bit product held, summed in 32 bits."""

    def hold(number):
        number &= 0xFFFFFFFF
        number = (number | (1 << bit)) if value else (number & ~(1 << bit))
        return model.signed(number, 32)

    def update(accs, c, acc_shift, h_shift):
        z = [model.preactivation(acc, acc_shift) for acc in accs]
        i, f, gv, o = model.sigmoid(z[0]), model.sigmoid(z[1]), model.tanh(z[2]), model.sigmoid(z[3])
        forget_product = f * c
        input_product = i * gv
        if product == "forget":
            forget_product = hold(forget_product)
        else:
            input_product = hold(input_product)
        c_next = model.sat16(model.signed(forget_product + (input_product >> 3), 32) >> 15)
        h = model.sat8((o * model.tanh(c_next)) >> h_shift)
        return c_next, h

    return update


def entry_chain(pads, index, relative):
    return [model.entry_byte(0, 15)] * pads + [model.entry_byte(index, relative)]


def reset_core_case():
    """h(0) of cell 63 nonzero, and a reload file of h(0) and c(0) alone."""
    seed = 1007
    cells = inputs = 64
    rng = random.Random(seed)
    layer = model.CompressedLayer(cells, inputs, random_codebooks(rng), random_indices(rng, cells, inputs, 0.2))
    case = Case("reset_core", seed)
    case.load(model.layer_packets(layer))
    hidden = random_vector(rng, cells, 0.5)
    hidden[cells - 1] = nonzero_int8(rng)
    state = state_packets(hidden, random_cell_state(rng), cells)
    case.load(state)
    case.reload_beats = list(state)

    x_vectors = [random_vector(rng, inputs, 0.5) for _ in range(2)]
    acc_shift = spread_shift(case.engine, cells, inputs, x_vectors[0])
    for x_values in x_vectors:
        case.run(cells, inputs, acc_shift, DEFAULT_H_SHIFT, x_values)
    return case


# ----------------------------------------------------------------------------
# Replay of written folders
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_beats(path):
    return [(int(line[0]), int(line[1:], 16)) for line in read_hex(path)]


def replay(root, name):
    """Run a written folder through a fresh model. Returns a list of mismatches."""
    folder = os.path.join(root, name)
    meta = [int(line, 16) for line in read_hex(os.path.join(folder, "meta.hex"))]
    load = read_beats(os.path.join(folder, "load.hex"))
    steps = read_hex(os.path.join(folder, "steps.hex"))
    x_beats = read_beats(os.path.join(folder, "x.hex"))
    h_beats = read_beats(os.path.join(folder, "h.hex"))
    problems = []

    engine = model.Engine()
    if name == "peak":
        engine.load(read_beats(os.path.join(root, "workload", "load.hex")))
    engine.load(load)

    counts = [len(load), len(steps), len(x_beats), len(h_beats)]
    if meta[:4] != counts:
        problems.append("meta counts %s, files hold %s" % (meta[:4], counts))
    if meta[6] and meta[6] != len(read_hex(os.path.join(folder, "reload.hex"))):
        problems.append("reload beat count differs")

    x_next = 0
    h_next = 0
    for step, line in enumerate(steps):
        layer_value = int(line[0:8], 16)
        scale_value = int(line[8:16], 16)
        x_count = int(line[16:20], 16)
        h_count = int(line[20:24], 16)
        raised_expected = int(line[24:32], 16)
        beats = x_beats[x_next:x_next + x_count]
        x_next += x_count
        h_words, raised = engine.timestep(layer_value, scale_value, [data for _, data in beats], [last for last, _ in beats])
        expected = [(int(beat == len(h_words) - 1), word) for beat, word in enumerate(h_words)]
        if expected != h_beats[h_next:h_next + h_count]:
            problems.append("timestep %d h differs" % step)
        h_next += h_count
        if raised != raised_expected:
            problems.append("timestep %d ERROR %x, file %x" % (step, raised, raised_expected))
    if engine.error != meta[4]:
        problems.append("ERROR %x, meta %x" % (engine.error, meta[4]))
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="case names to write, all if left out")
    parser.add_argument("--check", action="store_true", help="replay the folders in --out instead")
    arguments = parser.parse_args()

    if arguments.check:
        failed = 0
        for name in sorted(os.listdir(arguments.out)):
            problems = replay(arguments.out, name)
            print("%-10s %s" % (name, "; ".join(problems) if problems else "matches"))
            failed += bool(problems)
        sys.exit(1 if failed else 0)

    builders = {
        "small":      lambda: random_case("small", 1010, 64, 48, 0.2, 3),
        "forward":    forward_case,
        "config":     config_case,
        "zero":       zero_case,
        "overflow":   overflow_case,
        "stalls":     lambda: random_case("stalls", 1011, 128, 128, 0.15, 4),
        "reset_core": reset_core_case,
        "reset_reg":  lambda: random_case("reset_reg", 1012, 64, 64, 0.2, 3),
        "bist":       lambda: random_case("bist", 1013, 32, 32, 0.2, 1),
        "saturate":   saturate_case,
        "resolution": resolution_case,
    }
    wanted = arguments.only if arguments.only else ["workload", "peak"] + list(builders)
    for name in wanted:
        if name not in builders and name not in ("workload", "peak"):
            sys.exit("unknown case %s" % name)

    total = 0
    if "workload" in wanted or "peak" in wanted:
        workload = workload_case()
        if "workload" in wanted:
            total += report(workload, arguments.out)
        if "peak" in wanted:
            total += report(peak_case(workload.load_beats), arguments.out)
    for name in wanted:
        if name in builders:
            total += report(builders[name](), arguments.out)
    print("total %d bytes" % total)


def report(case, root):
    size = case.write(root)
    print("%-10s %8d bytes, preactivations per segment %s" % (case.name, size, case.segments))
    return size


if __name__ == "__main__":
    main()
