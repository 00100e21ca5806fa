#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Sfax-GNN testbench inputs and expected results
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gnn_model as gm  # noqa: E402

OUT_DIR   = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tests/gen_cases.py"
ACC_ROWS  = gm.ACC_ROWS

# ----------------------------------------------------------------------------
# Program operations (tb/gnn_top_tb.sv)
# ----------------------------------------------------------------------------
# A program line is 96 bits: operation [95:88], a [87:64], b [63:32], c [31:0].
# Beat lines are 260 bits with dma_in_last or res_out_last at bit 256.

OP_END           = 0x00
OP_WRITE         = 0x01
OP_READ          = 0x02
OP_IDLE          = 0x03
OP_POLL          = 0x04
OP_PUSH_FILL     = 0x05
OP_PUSH_JOB      = 0x06
OP_POP_GROUP     = 0x07
OP_WAIT_RESULTS  = 0x08
OP_WAIT_INGRESS  = 0x09
OP_INGRESS_LIMIT = 0x0A
OP_INGRESS_GAPS  = 0x0B
OP_EGRESS_MODE   = 0x0C
OP_EGRESS_HOLD   = 0x0D
OP_CORE_RESET    = 0x0E
OP_FABRIC_RESET  = 0x0F
OP_RESULT_ABORT  = 0x10
OP_RESULT_RESYNC = 0x11
OP_FIGURE        = 0x12
OP_WAIT_IRQ      = 0x13
OP_QUIET         = 0x14
OP_INGRESS_JUMP  = 0x15
OP_INGRESS_STOP  = 0x16
OP_EXPECT_CPL    = 0x17
OP_WAIT_CORE     = 0x18
OP_CHECK_IRQ     = 0x19
OP_ACCESS        = 0x1A
OP_PIPELINE      = 0x1B
OP_FIGURE_RANGE  = 0x1C
OP_BLOCK_GAP     = 0x1D
OP_PUSH_RESET    = 0x1E
OP_HEADER        = 0xF0
OP_COUNTS        = 0xF1

# Registers
ID        = 0x000
CONFIG    = 0x004
CTRL      = 0x008
STATUS    = 0x00C
ERROR     = 0x010
FILL_PUSH = 0x020
JOB_PUSH  = 0x024
CPL_POP   = 0x028
LEVELS    = 0x02C

ID_VALUE     = 0x474E4E01
CONFIG_VALUE = ACC_ROWS | 16 << 8 | 4 << 16 | 4 << 20 | 8 << 24
LEVELS_MASK  = 0x000F0F0F
ALL          = 0xFFFFFFFF

FA, FB, WA, WB, EDGES = 0, 1, 2, 3, 4

# Egress ready modes
READY_ALWAYS  = 0
READY_RANDOM  = 1
READY_STRETCH = 2
READY_NEVER   = 3
READY_PERIOD  = 4

# Figures
FIGURE_AGG    = 1
FIGURE_STREAM = 2
FIGURE_XFORM  = 3
FIGURE_EGRESS = 4

# Egress rate in thousandths of a beat a cycle with res_out_ready high in
# every second cycle. Ready allows 0.5, and the repeated row reads of a full
# output FIFO hold the egress to 0.307.
EGRESS_BACKPRESSURE_LOW  = 300
EGRESS_BACKPRESSURE_HIGH = 500

BEATS_PER_ROW   = 4
BEATS_PER_BLOCK = ACC_ROWS * BEATS_PER_ROW
EDGES_PER_ROW   = 4
EDGES_PER_BLOCK = ACC_ROWS * EDGES_PER_ROW


# ----------------------------------------------------------------------------
# Test case builder
# ----------------------------------------------------------------------------

class Segment:
    """Traffic between two resets, checked against one model engine."""

    def __init__(self, first_result):
        self.engine       = gm.Engine(ACC_ROWS)
        self.first_result = first_result
        self.closed       = False
        self.jobs         = []
        self.fill_words   = []
        self.job_words    = []


class Case:

    def __init__(self, name, seed, watchdog, phase_permille=0):
        self.name     = name
        self.rng      = random.Random(seed)
        self.watchdog = watchdog
        self.phase    = phase_permille
        self.prog     = []
        self.ingress  = []
        self.expected = []
        self.pops     = []
        self.popped   = {"fill": 0, "job": 0}
        self.segments = []
        self.memory   = [[None] * 256 for _ in range(4)]
        self.new_segment()
        self.preamble()

    # ------------------------------------------------------------------------
    # Program lines
    # ------------------------------------------------------------------------

    def op(self, code, a=0, b=0, c=0):
        self.prog.append([code, a, b, c])
        return len(self.prog) - 1

    def write(self, addr, data, error=0):
        self.op(OP_WRITE, addr, data, error)

    def read(self, addr, value, mask=ALL):
        self.op(OP_READ, addr, value, mask)

    def poll(self, addr, value, mask=ALL):
        self.op(OP_POLL, addr, value, mask)

    def access(self, addr, data, size=2, write=0, error=0, htrans=None, deselect=0, foreign_wait=0,
               check=0):
        flags = size | write << 4 | error << 8 | deselect << 9 | foreign_wait << 10 | check << 11
        if htrans is not None:
            flags |= 1 << 7 | htrans << 5
        self.op(OP_ACCESS, addr, data, flags)

    def pipelined(self, write_addr, data, read_addr, expected, mask=ALL):
        self.op(OP_PIPELINE, write_addr, data, read_addr)
        self.op(OP_EXPECT_CPL, 0, expected, mask)

    def preamble(self):
        self.poll(STATUS, 0, 0x3)
        self.read(ID, ID_VALUE)
        self.read(CONFIG, CONFIG_VALUE)

    # ------------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------------

    @property
    def segment(self):
        return self.segments[-1]

    def new_segment(self):
        if self.segments:
            self.close_segment()
        self.segments.append(Segment(len(self.expected)))
        self.memory = [[None] * 256 for _ in range(4)]

    def fill(self, target, complete, first_row=0, rows=(), edges=(), period=0, last_at=None, direct=False):
        feature_beats = [beat for row in rows for beat in gm.row_to_beats(row)]
        edge_beats    = gm.edges_to_beats(list(edges))

        if target >= EDGES:
            assert not feature_beats
            beats = edge_beats
        else:
            total = len(feature_beats) + len(edge_beats)
            slots = total // (period + 1) if period else 0
            assert slots == len(edge_beats), (self.name, "edge beats do not fit the period", slots, len(edge_beats))
            beats    = []
            features = iter(feature_beats)
            edge_it  = iter(edge_beats)
            for n in range(total):
                if period and (n + 1) % (period + 1) == 0:
                    beats.append(next(edge_it))
                else:
                    beats.append(next(features))
            for i, row in enumerate(rows):
                self.memory[target][(first_row + i) % 256] = list(row)

        count = len(beats)
        if last_at is None:
            last_at = {count - 1}
        image = [(data, int(n in last_at)) for n, data in enumerate(beats)]

        desc = gm.fill_descriptor(target, complete, first_row, count, period)
        self.op(OP_PUSH_FILL, int(direct), desc, len(self.ingress) + count)
        self.ingress.extend(image)
        self.segment.engine.push_fill(desc)
        self.segment.engine.feed(image)
        self.segment.fill_words.append(gm.completion_word(gm.KIND_FILL, target, first_row))

    def job(self, xform, half, count, shift, relu=0, keep=0, tag=0, weight_half=0, matrix=0, edges=None,
            features=None, direct=False):
        desc = gm.job_descriptor(xform, half, weight_half, matrix, relu, keep, shift, count, tag)
        self.op(OP_PUSH_JOB, int(direct), desc)
        self.segment.engine.push_job(desc)
        self.segment.job_words.append(gm.completion_word(gm.KIND_JOB, 0, tag))

        # Own expectation, to check that the ingress layout gives the job what it was meant to read
        if features is None:
            features = self.memory[half]
        if xform:
            rows = gm.transform(features, self.memory[WA + weight_half], matrix, count, shift, relu, ACC_ROWS)
        else:
            assert edges is not None and len(edges) == count
            rows = gm.aggregate(features, edges, shift, relu, ACC_ROWS)
        self.segment.jobs.append(gm.rows_to_result_beats(rows))

    def pop(self):
        """Pop every completion queued so far that has not been popped."""
        segment = self.segment
        fills = segment.fill_words[self.popped["fill"]:]
        jobs  = list(range(self.popped["job"], len(segment.job_words)))
        self.popped["fill"] = len(segment.fill_words)
        self.popped["job"]  = len(segment.job_words)
        self.op(OP_POP_GROUP, len(fills) + len(jobs))
        for word in fills:
            self.op(OP_EXPECT_CPL, 0, word, 0)
        for number in jobs:
            line = self.op(OP_EXPECT_CPL, 0, segment.job_words[number], 0)
            self.pops.append((len(self.segments) - 1, number, line))

    def forget_completions(self):
        """Completions lost in a reset or flush are not popped."""
        self.popped = {"fill": 0, "job": 0}

    def close_segment(self, allow_waiting=False):
        segment = self.segment
        if segment.closed:
            return
        beats, completions, _ = segment.engine.run(allow_waiting=allow_waiting)
        fills, jobs = gm.split_completions(completions)
        assert fills == segment.fill_words[:len(fills)], (self.name, "fill completions differ")
        assert jobs == segment.job_words[:len(jobs)], (self.name, "job completions differ")

        # Every job's own expectation must be what the engine model gives
        position = 0
        for number, job_beats in enumerate(segment.jobs):
            if number >= len(jobs):
                break
            got = beats[position:position + len(job_beats)]
            assert got == job_beats, (self.name, "job", number, "differs from the engine model")
            position += len(job_beats)
        assert position == len(beats), (self.name, "engine gave more result beats than the jobs")

        segment.closed = True
        self.expected.extend(beats)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def finish(self, errors=0):
        self.close_segment()
        self.op(OP_WAIT_RESULTS, len(self.expected))
        self.op(OP_QUIET, 200)
        self.read(LEVELS, 0, LEVELS_MASK)
        self.read(ERROR, errors, 0x1F)
        self.read(STATUS, 0, 0x7)
        self.op(OP_END)

    def write_files(self):
        # Result beats a job needs accepted before its completion may be seen
        for segment_number, number, line in self.pops:
            segment = self.segments[segment_number]
            needed  = segment.first_result + sum(len(job) for job in segment.jobs[:number + 1])
            if not segment.jobs[number]:
                needed = 0
            self.prog[line][3] = needed

        header = [[OP_HEADER, ACC_ROWS, self.watchdog, self.phase],
                  [OP_COUNTS, 0, len(self.ingress), len(self.expected)]]
        lines = ["%02X%06X%08X%08X" % (code, a & 0xFFFFFF, b & ALL, c & ALL)
                 for code, a, b, c in header + self.prog]
        write_hex(self.name + "_prog.hex", lines)
        write_hex(self.name + "_in.hex", ["%065X" % (last << 256 | data) for data, last in self.ingress])
        write_hex(self.name + "_out.hex", ["%065X" % (last << 256 | data) for data, last in self.expected])


def write_hex(name, lines):
    with open(os.path.join(OUT_DIR, name), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for line in lines:
            handle.write(line + "\n")


# ----------------------------------------------------------------------------
# Data
# ----------------------------------------------------------------------------

def random_rows(rng, count, low=-128, high=127):
    return [[rng.randint(low, high) for _ in range(128)] for _ in range(count)]


def edge(src, weight, row, last=0):
    return gm.edge_word(src, weight, row, last)


def close_blocks(words, sizes):
    """Set the last-of-block flag after each block size in turn."""
    out   = []
    index = 0
    for size in sizes:
        for i in range(size):
            src, weight, row, _ = gm.unpack_edge(words[index])
            out.append(edge(src, weight, row, int(i == size - 1)))
            index += 1
    return out


def workload_block_rows(rng, previous):
    """Destination rows of one block: four edges a row, a quarter of them right after an edge into the same row."""
    while True:
        units = [(row, size) for row in range(ACC_ROWS) for size in (2, 1, 1)]
        order = []
        last  = previous
        while units:
            choices = [u for u in units if u[0] != last]
            if not choices:
                break
            unit = rng.choice(choices)
            units.remove(unit)
            order += [unit[0]] * unit[1]
            last = unit[0]
        if not units:
            return order


def workload_edges(rng, nodes=256, edges_per_node=4):
    sources = [node for node in range(nodes) for _ in range(edges_per_node)]
    rng.shuffle(sources)
    words    = []
    previous = None
    for block in range(len(sources) // EDGES_PER_BLOCK):
        rows = workload_block_rows(rng, previous)
        previous = rows[-1]
        for i, row in enumerate(rows):
            src = sources[block * EDGES_PER_BLOCK + i]
            words.append(edge(src, rng.randint(-128, 127), row, int(i == len(rows) - 1)))
    return words


def random_edges(rng, count, sources, rows=ACC_ROWS, block_sizes=None, low=-128, high=127):
    words = [edge(rng.randrange(sources), rng.randint(low, high), rng.randrange(rows)) for _ in range(count)]
    if block_sizes is None:
        block_sizes = []
        left = count
        while left > 0:
            size = min(left, rng.randint(8, 80))
            block_sizes.append(size)
            left -= size
    return close_blocks(words, block_sizes)


def wrap_sources(words, first_row):
    """Move source nodes up to a fill that starts at first_row."""
    out = []
    for word in words:
        src, weight, row, last = gm.unpack_edge(word)
        out.append(edge((src + first_row) % 256, weight, row, last))
    return out


def pad_edges(rng, words):
    """Fill the rest of the last beat with words the job must ignore."""
    pad = (-len(words)) % 8
    return list(words) + [edge(rng.randrange(256), rng.randint(-128, 127), rng.randrange(16), 1) for _ in range(pad)]


def edge_fill(case, words):
    """Edge-only fill of a job's edges; the complete bit closes a partly used half."""
    padded = pad_edges(case.rng, words)
    case.fill(EDGES, int(len(words) % 256 != 0), edges=padded)


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def case_workload():
    c = Case("workload", seed=101, watchdog=40000)
    rng = c.rng

    first_features  = random_rows(rng, 256)
    second_features = random_rows(rng, 256)
    first_edges     = workload_edges(rng)
    second_edges    = workload_edges(rng)
    weights         = random_rows(rng, 128)
    activations     = random_rows(rng, 2 * ACC_ROWS)

    # Job 1 starts with FA and both edge halves full
    hold = c.op(OP_INGRESS_LIMIT, 0)
    c.fill(FA, 0, 0, rows=first_features[:112], edges=first_edges[:512], period=7)
    c.fill(FA, 1, 112, rows=first_features[112:])
    c.pop()
    c.op(OP_WAIT_CORE, 100)
    c.prog[hold][1] = len(c.ingress)

    # FB fills while job 1 runs; an edge beat in every eight keeps each refill on time
    c.fill(FB, 0, 0, rows=second_features[:32])
    c.fill(FB, 0, 32, rows=second_features[32:144], edges=first_edges[512:], period=7)
    c.fill(FB, 1, 144, rows=second_features[144:], edges=second_edges[:512], period=7)
    c.job(0, FA, 1024, shift=8, relu=0, tag=0x11, edges=first_edges)
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.job(0, FB, 1024, shift=8, relu=1, tag=0x12, edges=second_edges)

    # WA and the transform's activations fill while job 2 runs
    c.fill(WA, 0, 0, rows=weights[:112], edges=second_edges[512:], period=7)
    c.fill(WA, 1, 112, rows=weights[112:])
    c.fill(FA, 1, 0, rows=activations)
    c.job(1, FA, 2 * ACC_ROWS, shift=10, relu=0, tag=0x13, weight_half=0, matrix=0)

    # FB and WB fill at about half rate while the transform runs
    c.op(OP_WAIT_INGRESS, len(c.ingress))
    c.op(OP_INGRESS_GAPS, 50)
    c.fill(FB, 1, 0, rows=random_rows(rng, 256))
    c.fill(WB, 1, 0, rows=random_rows(rng, 256))
    assert [len(job) for job in c.segment.jobs] == [1024, 1024, 2 * BEATS_PER_BLOCK]
    c.pop()
    c.op(OP_WAIT_RESULTS, 2 * 1024 + 2 * BEATS_PER_BLOCK)

    blocks = 1024 // EDGES_PER_BLOCK
    c.op(OP_FIGURE, (blocks - 1) * EDGES_PER_BLOCK, FIGURE_AGG << 24 | 0, (blocks - 1) * BEATS_PER_BLOCK)
    c.op(OP_FIGURE, (2 * blocks - 1) * EDGES_PER_BLOCK, FIGURE_STREAM << 24 | 0,
         (2 * blocks - 1) * BEATS_PER_BLOCK)
    first_xform = 2 * blocks * BEATS_PER_BLOCK
    c.op(OP_FIGURE, ACC_ROWS * 128 * 128, FIGURE_XFORM << 24 | first_xform,
         first_xform + BEATS_PER_BLOCK)
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Back-pressure and ingress gaps
# ----------------------------------------------------------------------------

def case_backpressure():
    c = Case("backpressure", seed=202, watchdog=30000)
    rng = c.rng

    features     = random_rows(rng, 48)
    first_edges  = workload_edges(rng, nodes=48)
    second_edges = random_edges(rng, 64, 48)

    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.op(OP_INGRESS_GAPS, 30)
    c.op(OP_EGRESS_MODE, READY_STRETCH, 120, 250)

    c.fill(FA, 1, 0, rows=features)
    edge_fill(c, first_edges)
    c.job(0, FA, 192, shift=8, keep=1, tag=0x21, edges=first_edges)

    # The last beat of job 1 is held back; its completion must wait for it
    c.op(OP_EGRESS_HOLD, 3 * BEATS_PER_BLOCK - 1, 300)
    edge_fill(c, second_edges)
    c.job(0, FA, 64, shift=7, relu=1, tag=0x22, edges=second_edges)
    c.pop()

    # Egress rate with res_out_ready high in every second cycle. The job
    # closes a block every 64 cycles and the egress needs at least 128 for
    # one, so the egress is the bottleneck from the job's first beat to its
    # last.
    third_features = random_rows(rng, 64)
    third_edges    = workload_edges(rng, nodes=64)
    first_beat     = c.segment.first_result + sum(len(job) for job in c.segment.jobs)
    c.fill(FB, 1, 0, rows=third_features)
    edge_fill(c, third_edges)
    c.op(OP_WAIT_RESULTS, first_beat)
    c.op(OP_EGRESS_MODE, READY_PERIOD, 1, 1)
    c.job(0, FB, 256, shift=8, tag=0x23, edges=third_edges)
    c.pop()
    last_beat = first_beat + 4 * BEATS_PER_BLOCK - 1
    c.op(OP_WAIT_RESULTS, last_beat + 1)
    c.op(OP_FIGURE_RANGE, FIGURE_EGRESS, EGRESS_BACKPRESSURE_LOW, EGRESS_BACKPRESSURE_HIGH)
    c.op(OP_FIGURE, last_beat - first_beat, FIGURE_EGRESS << 24 | first_beat, last_beat)
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Drain limits
# ----------------------------------------------------------------------------

def case_drain_limits():
    c = Case("drain_limits", seed=303, watchdog=40000)
    rng = c.rng

    rows = random_rows(rng, 16)
    rows[0] = [-128] * 128
    rows[1] = [127] * 128
    rows[2] = [127 if col % 2 == 0 else -128 for col in range(128)]
    rows[3] = [(col % 17) - 8 for col in range(128)]
    rows[4] = [1 if col % 2 else -1 for col in range(128)]
    rows[5] = [col - 64 for col in range(128)]
    rows[8] = [col - 128 for col in range(128)]
    rows[9] = [col for col in range(128)]
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=rows)

    # Shift 0: INT8 saturation at both ends, untouched rows, partial last block
    first = [edge(1, 1, 0), edge(1, 1, 0), edge(0, 1, 1), edge(0, 1, 1), edge(5, 2, 2),
             edge(5, -3, 3), edge(3, 1, 4), edge(4, -1, 5), edge(6, 5, 6, 1),
             edge(5, 1, 9), edge(7, -2, 3), edge(3, 3, 9)]
    edge_fill(c, first)
    c.job(0, FA, len(first), shift=0, relu=0, keep=1, tag=0x31, edges=first)

    # Shift 1 with ReLU: ties round up, negatives clear
    second = [edge(3, 1, 0), edge(3, -1, 1), edge(4, 1, 2), edge(4, 3, 3), edge(5, 3, 4),
              edge(5, -5, 5), edge(0, 1, 6), edge(1, 1, 7, 1), edge(3, 5, 15), edge(4, -7, 14)]
    edge_fill(c, second)
    c.job(0, FA, len(second), shift=1, relu=1, keep=1, tag=0x32, edges=second)

    # Shift 23: the accumulator saturates at both ends and stays clamped
    third  = [edge(2, -128, 0)] * 520 + [edge(2, 127, 0)] * 3
    third += [edge(0, 127, 1)] * 6 + [edge(1, -128, 2, 1)]
    edge_fill(c, third)
    c.job(0, FA, len(third), shift=23, relu=0, keep=1, tag=0x33, edges=third)

    # Every weight against every feature byte: each product is cancelled by
    # the next edge into the same row, so every result is exactly zero
    pairs = []
    for weight in range(-128, 128):
        row = (weight + 128) % ACC_ROWS
        for src in (8, 9):
            if weight == -128:
                pairs += [edge(src, -128, row), edge(src, 127, row), edge(src, 1, row)]
            else:
                pairs += [edge(src, weight, row), edge(src, -weight, row)]
    edge_fill(c, pairs)
    c.job(0, FA, len(pairs), shift=0, relu=0, keep=1, tag=0x35, edges=pairs)

    # A shift field above 23 acts as 23
    fourth  = [edge(0, -128, 4)] * 256
    fourth += [edge(1, -128, 5)] * 4 + [edge(2, 127, 6)] * 4
    edge_fill(c, fourth)
    c.job(0, FA, len(fourth), shift=27, relu=1, keep=0, tag=0x34, edges=fourth)
    c.pop()
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Edges into the same row
# ----------------------------------------------------------------------------

def case_same_row():
    c = Case("same_row", seed=404, watchdog=40000, phase_permille=0)
    rng = c.rng

    features = random_rows(rng, 64, -60, 60)
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=features)

    def e(row, last=0):
        return edge(rng.randrange(64), rng.randint(-100, 100), row, last)

    words = []
    # distances 1, 2 and 3 inside a block
    words += [e(5), e(5), e(3), e(5), e(1), e(2), e(5), e(5), e(5), e(5), e(0), e(5), e(9), e(5, 1)]
    # across block boundaries at distances 1, 2 and 3
    words += [e(4), e(7), e(6, 1)] + [e(6), e(2), e(6), e(6, 1)]
    words += [e(8), e(11, 1)] + [e(8), e(11), e(11, 1)]
    words += [e(13), e(12), e(14, 1)] + [e(13), e(12), e(1, 1)]
    # the new block touches rows late in the sweep, right after the close
    words += [e(row) for row in range(16)] + [e(15, 1)] + [e(15), e(14), e(13), e(15), e(0), e(14, 1)]
    # dense collisions with blocks of random length
    dense = [edge(rng.randrange(64), rng.randint(-128, 127), rng.randrange(3)) for _ in range(60)]
    sizes = []
    left  = len(dense)
    while left:
        size = min(left, rng.choice([1, 9, 17, 30]))
        sizes.append(size)
        left -= size
    words += close_blocks(dense, sizes)
    edge_fill(c, words)
    c.job(0, FA, len(words), shift=6, relu=0, keep=1, tag=0x41, edges=words)

    # A second job starts in the row that the first one ended in
    more = [e(0), e(0), e(0, 1), e(0), e(1), e(0)]
    edge_fill(c, more)
    c.job(0, FA, len(more), shift=5, relu=0, keep=0, tag=0x42, edges=more)
    c.pop()
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Short blocks after a full block
# ----------------------------------------------------------------------------

def case_short_block():
    c = Case("short_block", seed=505, watchdog=40000, phase_permille=0)
    rng = c.rng

    features = random_rows(rng, 64, -80, 80)
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=features)

    def full_block():
        rows = workload_block_rows(rng, None)
        return [edge(rng.randrange(64), rng.randint(-128, 127), row, int(i == len(rows) - 1))
                for i, row in enumerate(rows)]

    def single(row):
        return edge(rng.randrange(64), rng.randint(-128, 127), row, 1)

    words  = full_block()
    words += [single(15)]
    words += [edge(rng.randrange(64), 55, 14), edge(rng.randrange(64), -7, 3, 1)]
    words += [single(0), single(15), single(7), single(7)]
    words += full_block()
    words += [single(14), single(15), single(14)]
    words += [edge(rng.randrange(64), 9, 15)]
    edge_fill(c, words)
    c.job(0, FA, len(words), shift=7, relu=0, keep=1, tag=0x51, edges=words)

    tail = [single(15), single(0)] + full_block()[:24]
    edge_fill(c, tail)
    c.job(0, FA, len(tail), shift=7, relu=1, keep=0, tag=0x52, edges=tail)
    c.pop()
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Edge-only fills and kept halves
# ----------------------------------------------------------------------------

def case_edge_fill():
    c = Case("edge_fill", seed=606, watchdog=40000, phase_permille=0)
    rng = c.rng

    first_features  = random_rows(rng, 32)
    second_features = random_rows(rng, 16)
    new_features    = random_rows(rng, 32)
    weight_row      = random_rows(rng, 1)

    # FB rows wrap from 255 to 0
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=first_features)
    c.fill(FB, 1, 252, rows=second_features)
    c.fill(WA, 1, 0, rows=weight_row)
    c.fill(WB, 1, 7, rows=weight_row)

    # 300 edges: 256 in EA and 44 in EB, which the complete bit closes
    first = random_edges(rng, 300, 32, block_sizes=[100, 100, 100])
    edge_fill(c, first)
    c.job(0, FA, 300, shift=8, keep=1, tag=0x61, edges=first)

    second = wrap_sources(random_edges(rng, 100, 16, block_sizes=[100]), 252)
    edge_fill(c, second)
    c.job(0, FB, 100, shift=8, keep=1, tag=0x62, edges=second)

    # Every feature and weight half is full; edge-only fills still flow.
    # 256 edges fill EA exactly, so their complete bit finds EB at position 0.
    third = random_edges(rng, 256, 32, block_sizes=[128, 128])
    c.fill(EDGES, 1, edges=third)
    c.job(0, FA, 256, shift=9, keep=0, tag=0x63, edges=third)

    # A new fill of FA waits for job 3 to release it
    c.fill(FA, 1, 0, rows=new_features)
    # A reserved target acts as edges only; first row and period are ignored
    fourth = random_edges(rng, 50, 32, block_sizes=[50])
    c.fill(6, 1, 0x3C, edges=pad_edges(rng, fourth), period=3)
    c.job(0, FA, 50, shift=8, keep=0, tag=0x64, edges=fourth)

    fifth = wrap_sources(random_edges(rng, 20, 16, block_sizes=[20]), 252)
    edge_fill(c, fifth)
    c.job(0, FB, 20, shift=7, keep=0, tag=0x65, edges=fifth)
    c.pop()

    # Each job below gets one new edge beat and a complete bit, and then reads
    # on into the words that job 4 (EA) or job 5 (EB) read before. An edge
    # SRAM is not written while it is read, so those words come back as written.
    c.fill(FA, 1, 0, rows=random_rows(rng, 32))
    c.fill(FB, 1, 252, rows=random_rows(rng, 16))
    sixth = random_edges(rng, 8, 32, block_sizes=[8])
    c.fill(EDGES, 1, edges=sixth)
    c.job(0, FA, 50, shift=8, keep=0, tag=0x66, edges=sixth + fourth[8:])
    seventh = wrap_sources(random_edges(rng, 8, 16, block_sizes=[8]), 252)
    c.fill(EDGES, 1, edges=seventh)
    c.job(0, FB, 20, shift=7, keep=0, tag=0x67, edges=seventh + fifth[8:])
    c.pop()
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Aggregation, transform and aggregation back to back
# ----------------------------------------------------------------------------

def case_pass_switch():
    c = Case("pass_switch", seed=707, watchdog=40000, phase_permille=0)
    rng = c.rng

    features    = random_rows(rng, 64)
    activations = random_rows(rng, 3)
    weights     = random_rows(rng, 128)
    weights_one = random_rows(rng, 128)
    first       = random_edges(rng, 200, 64)
    second      = random_edges(rng, 100, 64)
    third       = random_edges(rng, 60, 64)

    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=features)
    c.fill(FB, 1, 0, rows=activations)
    c.fill(WA, 1, 0, rows=weights)
    c.fill(WB, 1, 128, rows=weights_one)
    edge_fill(c, first)
    edge_fill(c, second)
    edge_fill(c, third)

    c.job(0, FA, 200, shift=8, keep=1, tag=0x71, edges=first)
    c.job(1, FB, 3, shift=11, keep=1, tag=0x72, weight_half=0, matrix=0)
    c.job(0, FA, 100, shift=8, relu=1, keep=1, tag=0x73, edges=second)
    c.job(1, FB, 2, shift=9, relu=1, keep=0, tag=0x74, weight_half=1, matrix=1)
    c.job(0, FA, 60, shift=7, keep=0, tag=0x75, edges=third)
    c.pop()
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Register map, bus errors, queue limits and interrupts
# ----------------------------------------------------------------------------

def case_ahb_errors():
    c = Case("ahb_errors", seed=808, watchdog=40000, phase_permille=550)
    rng = c.rng

    # A push right after STATUS shows the engine out of reset gets OKAY
    del c.prog[1:]
    c.fill(FB, 0, 0x5A, direct=True)
    c.read(ID, ID_VALUE)
    c.read(CONFIG, CONFIG_VALUE)
    c.pop()

    # Reset values and read-only registers
    c.read(CTRL, 0)
    c.read(STATUS, 0)
    c.read(ERROR, 0)
    c.read(LEVELS, 0)
    c.read(CPL_POP, 0)
    c.read(FILL_PUSH, 0)
    c.read(JOB_PUSH, 0)
    for addr in (0x014, 0x018, 0x01C, 0x030, 0x100, 0x7F0, 0xFFC):
        c.read(addr, 0)
        c.write(addr, 0x12345678)
        c.read(addr, 0)
    c.write(ID, ALL)
    c.write(CONFIG, 0)
    c.write(STATUS, ALL)
    c.write(LEVELS, ALL)
    c.write(CPL_POP, ALL)
    c.read(ID, ID_VALUE)
    c.read(CONFIG, CONFIG_VALUE)
    c.read(STATUS, 0)
    c.read(LEVELS, 0)

    # CTRL bits; the soft-reset bit is left alone here
    c.write(CTRL, 0x3)
    c.read(CTRL, 0x3)
    c.write(CTRL, ALL & ~0x100)
    c.read(CTRL, 0x3)
    c.op(OP_WAIT_CORE, 10)
    c.read(STATUS, 0)
    c.write(CTRL, 0)
    c.read(CTRL, 0)

    # Bus: sizes other than word get ERROR and do nothing; IDLE and BUSY do nothing
    c.access(CTRL, 0x3, 0, 1, 1)
    c.access(CTRL, 0x3, 1, 1, 1)
    c.access(CTRL, 0x3, 3, 1, 1)
    c.access(ID, 0, 0, 0, 1)
    c.access(ID, 0, 1, 0, 1)
    c.access(ID, 0, 4, 0, 1)
    c.read(CTRL, 0)
    c.access(FILL_PUSH, gm.fill_descriptor(FA, 1, 0, 4, 0), 0, 1, 1)
    c.access(JOB_PUSH, gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 8, 1), 1, 1, 1)
    c.access(CTRL, 0x3, 2, 1, 0, htrans=0)
    c.access(CTRL, 0x3, 2, 1, 0, htrans=1)
    c.read(CTRL, 0)
    c.read(LEVELS, 0)
    c.access(CTRL, 0x1, 2, 1, 0, htrans=3)
    c.read(CTRL, 0x1)
    c.access(CTRL, 0x2, 2, 1, 0, deselect=1)
    c.read(CTRL, 0x1)
    c.pipelined(CTRL, 0x2, CTRL, 0x2)
    c.pipelined(CTRL, 0x3, ID, ID_VALUE)
    c.read(CTRL, 0x3)
    c.access(CTRL, 0x1, 2, 1, 0, foreign_wait=1)
    c.read(CTRL, 0x1)
    c.write(CTRL, 0)

    # Fill queue: one fill waits for beats, four wait behind it, the fifth is refused
    c.op(OP_INGRESS_LIMIT, 0)
    features = random_rows(rng, 1)
    c.fill(FA, 1, 0, rows=features)
    c.poll(LEVELS, 0, 0xF)
    c.read(STATUS, 0x4, 0x7)
    for row in range(1, 5):
        c.fill(FB, 0, row)
    c.read(LEVELS, 4, LEVELS_MASK)
    c.read(ERROR, 0)
    c.op(OP_CHECK_IRQ, 0)
    c.write(FILL_PUSH, gm.fill_descriptor(FB, 0, 9, 0, 0))
    c.read(ERROR, 0x4)
    c.read(LEVELS, 4, LEVELS_MASK)
    c.op(OP_WAIT_CORE, 20)
    c.op(OP_CHECK_IRQ, 0)
    c.write(CTRL, 0x2)
    c.op(OP_WAIT_IRQ, 1, 8)
    c.read(STATUS, 0xC, 0xF)
    c.write(ERROR, 0x3)
    c.read(ERROR, 0x4)
    c.write(ERROR, 0x4)
    c.read(ERROR, 0)
    c.op(OP_WAIT_IRQ, 0, 8)
    c.write(CTRL, 0)

    # Job queue: four jobs wait for FA, the fifth is refused and the flag stays
    edges = [random_edges(rng, 8, 1, block_sizes=[8]) for _ in range(3)]
    c.job(0, FA, 8, shift=2, keep=1, tag=0xA1, edges=edges[0])
    c.job(0, FA, 0, shift=2, keep=1, tag=0xA2, edges=[])
    c.job(0, FA, 8, shift=3, keep=1, tag=0xA3, edges=edges[1])
    c.job(0, FA, 8, shift=4, keep=0, tag=0xA4, edges=edges[2])
    c.read(LEVELS, 0x404, LEVELS_MASK)
    c.write(JOB_PUSH, gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 8, 0xA5))
    c.read(ERROR, 0x8)
    c.read(LEVELS, 0x404, LEVELS_MASK)

    # Release the beats, then let the completion queue fill up before popping
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    for words in edges:
        c.fill(EDGES, 1, edges=words)
    c.poll(LEVELS, 0x80000, 0xF0000)
    c.op(OP_WAIT_CORE, 300)
    c.read(LEVELS, 0x80000, 0xF0000)

    # A fill that completes into the full queue holds its completion, and
    # the fill behind it does not start
    c.fill(FB, 0, 5)
    c.fill(FB, 0, 6, rows=random_rows(rng, 1))
    c.op(OP_WAIT_CORE, 100)
    c.read(LEVELS, 0x80001, 0xF000F)
    c.read(STATUS, 0x4, 0x7)
    c.op(OP_CHECK_IRQ, 0)
    c.write(CTRL, 0x1)
    c.op(OP_WAIT_IRQ, 1, 8)
    c.pop()
    c.op(OP_WAIT_RESULTS, 3 * BEATS_PER_BLOCK)
    c.op(OP_WAIT_IRQ, 0, 8)
    c.read(LEVELS, 0, LEVELS_MASK)

    # FILL_LAST: last set early and missing at the end; the fill still ends
    rows = random_rows(rng, 2)
    c.fill(FB, 1, 0, rows=rows, last_at={2})
    c.poll(LEVELS, 0x10000, 0xF0000)
    c.op(OP_WAIT_CORE, 20)
    c.read(ERROR, 0x9)
    c.op(OP_CHECK_IRQ, 1)
    c.write(ERROR, 0x1)
    c.read(ERROR, 0x9)
    c.write(CTRL, 0x2)
    c.read(STATUS, 0x8, 0xF)

    # A byte read of CPL_POP gets ERROR and pops nothing; a read held by
    # foreign wait states pops exactly once
    c.access(CPL_POP, 0, 0, 0, 1)
    c.read(LEVELS, 0x10000, LEVELS_MASK)
    c.access(CPL_POP, c.segment.fill_words[-1], foreign_wait=1, check=1)
    c.popped["fill"] += 1
    c.read(LEVELS, 0, LEVELS_MASK)
    c.read(CPL_POP, 0)

    # Soft reset: pushes get ERROR until it has finished, FILL_LAST clears,
    # CTRL enables and the fabric-side JOB_QUEUE_FULL stay
    c.write(CTRL, 0x102)
    c.write(FILL_PUSH, gm.fill_descriptor(FA, 1, 0, 4, 0), error=1)
    c.write(JOB_PUSH, gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 8, 0xA6), error=1)
    c.poll(CTRL, 0x2, 0x102)
    c.read(STATUS, 0x8, 0xF)
    c.read(ERROR, 0x8)
    c.write(ERROR, 0x8)
    c.read(ERROR, 0)
    c.op(OP_WAIT_IRQ, 0, 8)
    c.read(LEVELS, 0, LEVELS_MASK)
    c.write(CTRL, 0)
    c.close_segment(allow_waiting=False)
    c.forget_completions()

    c.op(OP_WAIT_RESULTS, len(c.expected))
    c.op(OP_QUIET, 200)
    c.read(LEVELS, 0, LEVELS_MASK)
    c.read(ERROR, 0)
    c.read(STATUS, 0, 0xF)
    c.op(OP_END)
    return c


# ----------------------------------------------------------------------------
# Resets in mid-traffic
# ----------------------------------------------------------------------------

def aborted_traffic(c, egress_mode, egress_param):
    """A long aggregation job with a feature fill behind it."""
    rng = c.rng
    features   = random_rows(rng, 32)
    next_half  = random_rows(rng, 100)
    edges      = workload_edges(rng, nodes=32)

    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.op(OP_EGRESS_MODE, egress_mode, egress_param)
    c.fill(FA, 1, 0, rows=features)
    edge_fill(c, edges)
    c.job(0, FA, 128, shift=8, tag=0x81, edges=edges)
    c.fill(FB, 1, 0, rows=next_half)


def case_core_reset():
    c = Case("core_reset", seed=909, watchdog=40000, phase_permille=300)

    aborted_traffic(c, READY_RANDOM, 70)
    c.write(CTRL, 0x2)
    c.op(OP_WAIT_RESULTS, 40)
    c.close_segment(allow_waiting=False)
    aborted = len(c.expected)
    c.op(OP_RESULT_ABORT, aborted)

    c.new_segment()
    c.forget_completions()
    # width in fabric cycles, first ingress beat afterwards, flags:
    # [0] wait for a beat offered, [1] bus checks in reset, [15:8] CTRL written
    # in the first cycle after it, [23:16] CTRL kept through it
    reset_line = c.op(OP_CORE_RESET, 14, 0, 0x1 | 0x2 | 0x01 << 8 | 0x02 << 16)
    c.op(OP_EXPECT_CPL, 0, gm.fill_descriptor(WA, 1, 0, 4, 0), 0)
    c.prog[reset_line][2] = len(c.ingress)
    c.poll(STATUS, 0, 0x1)

    # A job pushed as soon as ENGINE_RESET clears can meet the queue flush.
    # It waits for FA, which the same half with new data then fills.
    rng      = c.rng
    features = random_rows(rng, 32)
    edges    = random_edges(rng, 100, 32, block_sizes=[60, 40])
    c.job(0, FA, 100, shift=8, tag=0x82, edges=edges, features=features, direct=True)
    c.read(CTRL, 0x1)
    c.read(LEVELS, 0x100, LEVELS_MASK)
    c.read(CPL_POP, 0)
    c.read(ERROR, 0)
    c.op(OP_RESULT_RESYNC, aborted)
    c.write(CTRL, 0)
    c.op(OP_EGRESS_MODE, READY_RANDOM, 80)
    c.fill(FA, 1, 0, rows=features)
    edge_fill(c, edges)
    c.pop()
    c.finish()
    return c


def case_fabric_reset():
    c = Case("fabric_reset", seed=1010, watchdog=40000, phase_permille=620)

    aborted_traffic(c, READY_RANDOM, 70)
    c.op(OP_WAIT_RESULTS, 40)
    c.write(CTRL, 0x3)
    c.op(OP_WAIT_IRQ, 1, 8)
    c.op(OP_INGRESS_STOP)
    c.close_segment(allow_waiting=False)
    aborted = len(c.expected)
    c.op(OP_RESULT_ABORT, aborted)

    # The fill of the new data is pushed in the first cycle after the reset
    c.new_segment()
    c.forget_completions()
    reset_line = c.op(OP_FABRIC_RESET, 8, 0, FILL_PUSH)
    first_new  = len(c.ingress)
    rng = c.rng
    features = random_rows(rng, 32)
    edges    = random_edges(rng, 100, 32, block_sizes=[60, 40])
    c.fill(FA, 1, 0, rows=features)
    fill_line = len(c.prog) - 1
    c.prog[reset_line][2] = c.prog[fill_line][2]
    c.prog[reset_line][3] = FILL_PUSH | first_new << 12
    del c.prog[fill_line]

    c.op(OP_CHECK_IRQ, 0)
    c.read(CTRL, 0)
    c.read(ERROR, 0)
    c.op(OP_RESULT_RESYNC, aborted)
    c.op(OP_EGRESS_MODE, READY_RANDOM, 80)

    # The host waits for both fills before it queues the job
    edge_fill(c, edges)
    c.pop()
    c.job(0, FA, 100, shift=8, tag=0x92, edges=edges)
    c.pop()
    c.finish()
    return c


def case_soft_reset():
    c = Case("soft_reset", seed=1111, watchdog=40000, phase_permille=180)
    rng = c.rng

    # Job in mid-flight and a fill cut off in its middle
    features  = random_rows(rng, 32)
    next_half = random_rows(rng, 100)
    edges     = workload_edges(rng, nodes=32)
    hold = c.op(OP_INGRESS_LIMIT, 0)
    c.op(OP_EGRESS_MODE, READY_RANDOM, 70)
    c.fill(FA, 1, 0, rows=features)
    edge_fill(c, edges)
    c.job(0, FA, 128, shift=8, tag=0xB1, edges=edges)
    fill_start = len(c.ingress)
    c.fill(FB, 1, 0, rows=next_half)
    c.job(0, FB, 0, shift=0, keep=1, tag=0xB2, edges=[])
    c.prog[hold][1] = fill_start + 150

    c.op(OP_WAIT_RESULTS, 40)
    c.op(OP_WAIT_INGRESS, fill_start + 150)
    c.op(OP_EGRESS_MODE, READY_NEVER)
    c.op(OP_WAIT_CORE, 200)
    c.read(STATUS, 0x4, 0x7)
    c.op(OP_INGRESS_STOP)
    c.close_segment(allow_waiting=True)
    aborted = c.segments[0].first_result + len(c.segments[0].jobs[0])
    c.op(OP_RESULT_ABORT, aborted)

    c.write(CTRL, 0x100)
    c.write(FILL_PUSH, gm.fill_descriptor(FA, 1, 0, 4, 0), error=1)
    c.write(JOB_PUSH, gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 8, 0xB3), error=1)
    c.poll(CTRL, 0, 0x100)
    c.read(STATUS, 0, 0x7)
    c.read(LEVELS, 0, LEVELS_MASK)
    c.read(CPL_POP, 0)
    c.read(ERROR, 0)

    # Halves are empty: a job on FA pushed ahead of its data must wait for it
    c.new_segment()
    c.forget_completions()
    c.op(OP_RESULT_RESYNC, aborted)
    c.op(OP_EGRESS_MODE, READY_ALWAYS)
    new_edges = random_edges(rng, 100, 32, block_sizes=[60, 40])
    new_rows  = random_rows(rng, 32)
    c.job(0, FA, 100, shift=8, relu=1, tag=0xB4, edges=new_edges, features=new_rows)
    c.op(OP_QUIET, 300)
    c.read(LEVELS, 0x100, LEVELS_MASK)
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.op(OP_INGRESS_JUMP, len(c.ingress))
    c.fill(FA, 1, 0, rows=new_rows)
    edge_fill(c, new_edges)
    c.pop()

    # A transform count of 257 acts as 256, so block 0 does not end the job
    # and its last beat has res_out_last clear. A soft reset then cuts the
    # job short, and the fill completions still queued are lost with it.
    c.fill(FA, 1, 0, rows=random_rows(rng, 256))
    c.fill(WA, 1, 128, rows=random_rows(rng, 128))
    c.job(1, FA, 257, shift=9, tag=0xB5, weight_half=0, matrix=1)
    kept = c.segment.first_result + len(c.segment.jobs[0]) + BEATS_PER_BLOCK
    c.op(OP_WAIT_RESULTS, kept)
    c.op(OP_RESULT_ABORT, kept)
    c.close_segment(allow_waiting=True)
    del c.expected[kept:]
    c.write(CTRL, 0x100)
    c.poll(CTRL, 0, 0x100)
    c.new_segment()
    c.forget_completions()
    c.op(OP_RESULT_RESYNC, kept)
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Pushes around a core reset
# ----------------------------------------------------------------------------

# core_rst_n falls this far after fabric edge K, in thousandths of a core
# cycle. With the fabric phase at 0 the core edges lie at K + 0.5 and K + 1.5
# core cycles, so the falls come a quarter and three quarters of a core cycle
# before a core edge, in either half of the fabric cycle.
RESET_FALLS = (250, 750, 1250, 1750)


def case_push_reset():
    c = Case("push_reset", seed=1212, watchdog=20000, phase_permille=0)

    pushes = [
        (1, gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 0, 0xE0), gm.completion_word(gm.KIND_JOB, 0, 0xE0),
         gm.job_descriptor(0, 0, 0, 0, 0, 0, 0, 0, 0xE1), gm.completion_word(gm.KIND_JOB, 0, 0xE1), RESET_FALLS),
        (0, gm.fill_descriptor(FB, 0, 0xE0, 0, 0), gm.completion_word(gm.KIND_FILL, FB, 0xE0),
         gm.fill_descriptor(FB, 0, 0xE1, 0, 0), gm.completion_word(gm.KIND_FILL, FB, 0xE1), RESET_FALLS[1::2]),
    ]

    # Address phase from edge K-2 to K+3, so the write edge runs from two
    # edges before the fall to four after it
    for job, desc, word, fence, fence_word, falls in pushes:
        for offset in range(-2, 4):
            for fall in falls:
                c.op(OP_PUSH_RESET, offset, desc, fall | job << 16)
                c.op(OP_EXPECT_CPL, 0, word, fence)
                c.op(OP_EXPECT_CPL, 0, fence_word, 0)

    c.read(CPL_POP, 0)
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Jobs back to back
# ----------------------------------------------------------------------------

# Cycles between the closes of consecutive blocks with no idle cycle. A
# transform close takes effect at lane 7, and the first aggregation edge after
# a transform comes 8 cycles after its last input.
XFORM_BLOCK_CYCLES = ACC_ROWS * 128
XFORM_CLOSE_LANE   = 7
XFORM_TO_EDGE      = 8

# From aggregation to transform the gap is 2,048 inputs plus the 8 cycles by
# which a transform block's drain latency exceeds an aggregation block's. One
# idle cycle at the tile inputs between the jobs would read 2,057.
XFORM_EXTRA_DRAIN  = 8


def case_job_gaps():
    c = Case("job_gaps", seed=1313, watchdog=20000, phase_permille=0)
    rng = c.rng

    first_features  = random_rows(rng, 256)
    second_features = random_rows(rng, 256)
    weights         = random_rows(rng, 256)
    block           = 64
    first_edges     = random_edges(rng, 256, 256, block_sizes=[block] * 4)
    second_edges    = random_edges(rng, 256, 256, block_sizes=[block] * 4)
    last_edges      = random_edges(rng, block, 256, block_sizes=[block])

    # EA and EB are filled by edge beats in every 17th beat of FA
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=first_features, edges=first_edges + second_edges, period=16)
    c.fill(FB, 1, 0, rows=second_features)
    c.fill(WA, 1, 0, rows=weights)
    c.pop()

    c.job(0, FA, 256, shift=9, keep=1, tag=0xC1, edges=first_edges)
    c.job(0, FB, 256, shift=9, relu=1, keep=1, tag=0xC2, edges=second_edges)
    c.job(1, FA, ACC_ROWS, shift=10, keep=1, tag=0xC3, weight_half=0, matrix=0)
    c.job(1, FB, ACC_ROWS, shift=10, relu=1, keep=1, tag=0xC4, weight_half=0, matrix=1)
    c.fill(EDGES, 1, edges=last_edges)
    c.job(0, FA, block, shift=9, tag=0xC5, edges=last_edges)
    c.pop()
    c.close_segment()
    c.op(OP_WAIT_RESULTS, len(c.expected))

    # Eight aggregation blocks, two transform blocks and one aggregation block
    agg_xform = XFORM_BLOCK_CYCLES + XFORM_EXTRA_DRAIN
    xform_agg = XFORM_TO_EDGE + block - 1 - XFORM_CLOSE_LANE
    gaps      = [block] * 7 + [agg_xform, XFORM_BLOCK_CYCLES, xform_agg]
    assert len(c.expected) == (len(gaps) + 1) * BEATS_PER_BLOCK
    for number, gap in enumerate(gaps):
        c.op(OP_BLOCK_GAP, number * BEATS_PER_BLOCK, (number + 1) * BEATS_PER_BLOCK, gap)
    c.finish()
    return c


# ----------------------------------------------------------------------------
# Transform behind an aggregation
# ----------------------------------------------------------------------------

# The boundary is timed there and back, from the first result beat of the
# aggregation's last block to the first result beat of a single block of
# aggregation behind the transform. The span is the transform's inputs, the
# G3 spacing and the later block's edges after its first, whatever the drain
# latencies of the two passes are. Every idle cycle at the tile inputs
# between the jobs adds to it.
XFORM_NODE_CYCLES  = 128
RETURN_BLOCK_EDGES = 128

# A last block shorter than the close spacing of guarantee G1 closes that
# spacing after the block before. Its result beats then wait in the egress
# behind that block's, so the span starts at the block before and counts the
# spacing as well.
CLOSE_SPACING = ACC_ROWS + 10


def transform_behind_aggregation(name, seed, first_half, nodes, tag, block_sizes=(64,) * 4):
    c = Case(name, seed=seed, watchdog=20000, phase_permille=0)
    rng = c.rng

    first_features  = random_rows(rng, 256)
    second_features = random_rows(rng, 256)
    weights         = random_rows(rng, 256)
    first_edges     = random_edges(rng, 256, 256, block_sizes=list(block_sizes))
    return_edges    = random_edges(rng, RETURN_BLOCK_EDGES, 256, block_sizes=[RETURN_BLOCK_EDGES])

    # EA is filled by edge beats in every 33rd beat of FA
    c.op(OP_INGRESS_LIMIT, 1 << 20)
    c.fill(FA, 1, 0, rows=first_features, edges=first_edges, period=32)
    c.fill(FB, 1, 0, rows=second_features)
    c.fill(WA, 1, 0, rows=weights)
    c.pop()

    c.job(0, first_half, 256, shift=9, keep=1, tag=tag, edges=first_edges)
    c.job(1, FA, nodes, shift=10, tag=tag + 1, weight_half=0, matrix=0)
    c.fill(EDGES, 1, edges=return_edges)
    c.job(0, FB, RETURN_BLOCK_EDGES, shift=9, tag=tag + 2, edges=return_edges)
    c.pop()
    c.close_segment()
    c.op(OP_WAIT_RESULTS, len(c.expected))

    # Aggregation blocks, the transform's blocks and the return block
    xform_blocks = -(-nodes // ACC_ROWS)
    assert len(c.expected) == (len(block_sizes) + xform_blocks + 1) * BEATS_PER_BLOCK
    timed_block = len(block_sizes) - 1
    span        = nodes * XFORM_NODE_CYCLES + XFORM_TO_EDGE + RETURN_BLOCK_EDGES - 1
    if block_sizes[-1] < CLOSE_SPACING:
        timed_block -= 1
        span        += CLOSE_SPACING
    first_beat  = timed_block * BEATS_PER_BLOCK
    return_beat = len(c.expected) - BEATS_PER_BLOCK
    c.op(OP_BLOCK_GAP, first_beat, return_beat, span)
    c.finish()
    return c


# The transform reads the half that the aggregation has just read
def case_transform_same_half():
    return transform_behind_aggregation("transform_same_half", seed=1414, first_half=FA, nodes=ACC_ROWS,
                                        tag=0xD1)


# The transform's only node closes its block
def case_transform_closing_node():
    return transform_behind_aggregation("transform_closing_node", seed=1515, first_half=FB, nodes=1,
                                        tag=0xD5)


# The aggregation's final edge waits for G1. The block before is long, so
# that its drain bank is free by then and G2 holds nothing.
def case_transform_held_edge():
    return transform_behind_aggregation("transform_held_edge", seed=1616, first_half=FB, nodes=2,
                                        tag=0xD9, block_sizes=(64, 64, 124, 4))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASES = [case_workload, case_backpressure, case_drain_limits, case_same_row, case_short_block,
         case_edge_fill, case_pass_switch, case_ahb_errors, case_core_reset, case_fabric_reset,
         case_soft_reset, case_push_reset, case_job_gaps, case_transform_same_half,
         case_transform_closing_node, case_transform_held_edge]


def main():
    global OUT_DIR
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=OUT_DIR, help="output folder")
    OUT_DIR = parser.parse_args().out
    os.makedirs(OUT_DIR, exist_ok=True)
    for name in os.listdir(OUT_DIR):
        if name.endswith(".hex"):
            os.remove(os.path.join(OUT_DIR, name))
    for build in CASES:
        case = build()
        case.write_files()
        print(f"{case.name}: {len(case.ingress)} ingress beats, {len(case.expected)} result beats, "
              f"{len(case.prog)} program lines")


if __name__ == "__main__":
    main()
