#!/usr/bin/env python3
"""Burex-MVU bench cases"""
import argparse
import copy
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mvu_model import (  # noqa: E402
    Engine, Layer, ModelError, header, packet, pack_bytes, unpack_bytes, vector_words, words_for, table_word,
    KIND_VECTOR, KIND_WEIGHTS, KIND_SCALES, MODE_DENSE, MODE_COLUMN_SPLIT,
    FUNCTION_SIGMOID, FUNCTION_TANH, FUNCTION_IDENTITY, TILE_ROWS, PASS_ROWS, TILES,
    REG_ID, REG_CTRL, REG_STATUS, REG_LAYER_MODE, REG_LAYER_X, REG_LAYER_ROWS,
    REG_WEIGHT_BASE, REG_SCALE_BASE, REG_STEP_COUNT, REG_STEP_CYCLES, REG_LOOP_CYCLES,
    REG_SIGMOID, REG_TANH, STATUS_BUSY, STATUS_LOADED, STATUS_LOADING,
    STATUS_FRAME_ERROR, STATUS_BAD_PACKET, STATUS_CONFIG_ERROR,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Script operations, as decoded by the testbench
OP_END = 0x00
OP_SEND = 0x01
OP_WAIT_SENT = 0x02
OP_WAIT_OUT = 0x03
OP_REG_WRITE = 0x04
OP_REG_READ = 0x05
OP_REG_POLL = 0x06
OP_IDLE = 0x07
OP_OUT_MODE = 0x08
OP_IN_GAPS = 0x09
OP_CORE_RESET = 0x0A
OP_CORE_RELEASE = 0x0B
OP_REG_RESET = 0x0C
OP_REG_RELEASE = 0x0D
OP_REG_READ_NB = 0x0E
OP_REG_WAIT = 0x0F
OP_QUIET_OUT = 0x10
OP_IN_BLOCKED = 0x11
OP_WAIT_OUT_VALID = 0x12
OP_FIGURE_STEP = 0x13
OP_FIGURE_LOOP = 0x14
OP_STEP_CYCLES = 0x15
OP_REG_RANGE = 0x16
OP_WATCHDOG = 0x17
OP_PRINT = 0x18
OP_HEADER = 0x19
OP_REG_WRITE_NB = 0x1A
OP_REG_SAVED = 0x1B
OP_SEND_AFTER_LAUNCH = 0x1C
OP_LOADING_CHECK = 0x1D

# Output ready modes
OUT_READY = 0
OUT_HELD_LOW = 1
OUT_RANDOM = 2
OUT_BURSTS = 3

# Core reset triggers
TRIGGER_NONE = 0
TRIGGER_MID_TRAFFIC = 1
TRIGGER_ACCESS = 2
TRIGGER_ACKNOWLEDGE = 3

# Register reset options
REG_RESET_AT_ACK = 1
REG_RESET_IGNORED_WRITE = 2

LISTED = set(range(REG_ID, REG_LOOP_CYCLES + 1)) | set(range(REG_SIGMOID, REG_TANH + 16))
ALL_BITS = 0xFFFFFFFF
STATE_BITS = STATUS_BUSY | STATUS_LOADED | STATUS_LOADING


class LayerSpec:
    """A layer with its random weights and scales, in the layout of its mode."""

    def __init__(self, case, dense, x_elements, rows, function=FUNCTION_SIGMOID, split=False,
                 weight_base=0, scale_base=0, gain=3.0, padding=True):
        mode = (MODE_DENSE | (function << 1)) if dense else 0
        if split:
            mode |= MODE_COLUMN_SPLIT
        self.case = case
        self.x_elements = x_elements
        self.layer = Layer(mode, words_for(x_elements), rows, weight_base, scale_base)
        if not self.layer.valid():
            raise ModelError("layer is not valid")
        if not self.layer.fits():
            raise ModelError("layer needs %d words a row, more than the weight memory holds"
                             % self.layer.words_per_row)
        layer = self.layer
        self.words_per_row = layer.words_per_row
        self.scale_words = (layer.matrix_rows + 1) // 2

        # Rows past M in the last pass are loaded only with padding set, to show that nothing reads them
        self.loaded_rows = layer.passes * layer.pass_rows if padding else layer.matrix_rows
        rng = case.rng
        self.matrix = rng.integers(-128, 128, size=(self.loaded_rows, layer.chunks * 8))

        # Choose scales that spread z over the PWL range, with a few saturating rows
        sigma = 70.0 * 70.0 * np.sqrt(layer.chunks * 8)
        self.scale = []
        self.bias = []
        for _ in range(layer.matrix_rows):
            pick = rng.random()
            if pick < 0.04:
                scale = int(rng.choice([-32768, 32767]))
                bias = int(rng.choice([-32768, 32767]))
            else:
                scale = gain * 4096 * 65536 / sigma * rng.uniform(0.4, 1.6)
                scale = int(np.clip(round(scale), 1, 32767)) * int(rng.choice([-1, 1]))
                bias = int(rng.integers(-8192, 8192))
            self.scale.append(scale)
            self.bias.append(bias)

    @property
    def mode(self):
        return self.layer.mode

    def weight_packets(self, most_words=64):
        """Weight packets that fill the layer's words, in runs of consecutive addresses, in a shuffled order."""
        layer = self.layer
        rng = self.case.rng
        packets = []
        for tile in range(TILES):
            for tile_row in range(TILE_ROWS):
                words = {}
                for row in range(self.loaded_rows):
                    for chunk in range(layer.chunks):
                        place = layer.weight_place(row, chunk)
                        if place[:2] == (tile, tile_row):
                            words[place[2]] = pack_bytes(self.matrix[row, 8 * chunk:8 * chunk + 8])
                index = 0
                while index < self.words_per_row:
                    if (layer.weight_base + index) % 512 not in words:
                        index += 1
                        continue
                    size = int(rng.integers(max(1, most_words // 2), most_words + 1))
                    run = []
                    while len(run) < size and index + len(run) < self.words_per_row:
                        address = (layer.weight_base + index + len(run)) % 512
                        if address not in words:
                            break
                        run.append(words[address])
                    packets.append(packet(KIND_WEIGHTS, run, tile=tile, row=tile_row,
                                          address=(layer.weight_base + index) % 512))
                    index += len(run)
        order = rng.permutation(len(packets))
        return [packets[index] for index in order]

    def scale_packets(self, most_words=64):
        rows = self.layer.matrix_rows
        words = []
        for pair in range(0, rows, 2):
            word = 0
            for half in range(2):
                row = pair + half
                if row < rows:
                    word |= ((self.scale[row] & 0xFFFF) | ((self.bias[row] & 0xFFFF) << 16)) << (32 * half)
            words.append(word)
        packets = []
        for index in range(0, len(words), most_words):
            packets.append(packet(KIND_SCALES, words[index:index + most_words],
                                  address=(self.layer.scale_base + index) % 256))
        return packets

    def vector(self, start=False, x_values=None, h_values=None):
        """Beats of one vector packet, x and h padded separately."""
        rng = self.case.rng
        if x_values is None:
            x_values = list(rng.integers(-128, 128, size=self.x_elements))
        if self.layer.dense:
            return packet(KIND_VECTOR, vector_words(x_values))
        if start:
            if h_values is None:
                h_values = list(rng.integers(-128, 128, size=self.layer.rows))
            return packet(KIND_VECTOR, vector_words(x_values, h_values), start=1)
        return packet(KIND_VECTOR, vector_words(x_values))


class Case:
    """Builds one case: the script, the input beats and the expected words."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.engine = Engine()
        self.script = []
        self.beats = []
        self.expected = []
        self.steps_seen = 0
        self.estimate = 2000

    # Script

    def op(self, code, a=0, b=0, c=0, label=""):
        if len(label) > 16:
            raise ValueError("label longer than 16 characters: " + label)
        self.script.append((code, a & ALL_BITS, b & ALL_BITS, c & ALL_BITS, label))

    def note(self, label):
        self.op(OP_PRINT, label=label)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.estimate += cycles

    def out_mode(self, mode, percent=50, stretch=200):
        self.op(OP_OUT_MODE, mode, percent, stretch)

    def collect(self):
        for layer, count in self.engine.step_log[self.steps_seen:]:
            words = self.engine.outputs[len(self.expected):len(self.expected) + count]
            for index, word in enumerate(words):
                self.expected.append((word, index == count - 1))
            self.estimate += 4 * (layer.passes * layer.pass_cycles + 60)
        self.steps_seen = len(self.engine.step_log)

    # Input stream

    def send(self, beats, label=""):
        """Queue beats on the input stream without telling the model."""
        self.beats.extend(beats)
        self.op(OP_SEND, len(beats), label=label)
        self.estimate += 2 * len(beats)

    def submit(self, beats, label=""):
        self.send(beats, label)
        self.engine.accept_packet(beats)
        self.collect()

    def submit_all(self, packets, label=""):
        beats = [beat for item in packets for beat in item]
        self.send(beats, label)
        for item in packets:
            self.engine.accept_packet(item)
        self.collect()

    def wait_sent(self):
        self.op(OP_WAIT_SENT)

    def wait_outputs(self, label=""):
        self.op(OP_WAIT_OUT, len(self.expected), label=label)

    # Register port

    def write(self, address, value, label=""):
        self.op(OP_REG_WRITE, address, value, label=label)
        self.engine.write_register(address, value)
        self.collect()
        self.estimate += 100

    def read(self, address, expect=None, mask=ALL_BITS, label=""):
        if expect is None:
            # Read the model's value only once every queued beat has been taken
            self.wait_sent()
            expect = self.engine.read_register(address)
        self.op(OP_REG_READ, address, expect & mask, mask, label=label)
        self.estimate += 100

    def poll(self, address, expect, mask=ALL_BITS, label=""):
        self.op(OP_REG_POLL, address, expect & mask, mask, label=label)
        self.estimate += 2000

    def status(self, mask=ALL_BITS, label=""):
        """STATUS at a quiet point, as the model has it."""
        self.wait_sent()
        self.read(REG_STATUS, self.engine.status(), mask, label)

    def program(self, spec, label="program layer"):
        layer = spec.layer
        self.write(REG_LAYER_MODE, layer.mode, label)
        self.write(REG_LAYER_X, layer.x_words)
        self.write(REG_LAYER_ROWS, layer.rows)
        self.write(REG_WEIGHT_BASE, layer.weight_base)
        self.write(REG_SCALE_BASE, layer.scale_base)

    def load(self, spec, most_words=64, label="load layer"):
        self.submit_all(spec.weight_packets(most_words) + spec.scale_packets(most_words), label)

    # Output

    def write_files(self, folder):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        banner = "// Generated by model/gen_cases.py, case %s. Do not edit.\n" % self.name
        self.op(OP_END, label="end")
        records = [(OP_WATCHDOG, 3 * self.estimate + 20000, 0, 0, "")] + self.script
        records.insert(0, (OP_HEADER, len(records) + 1, len(self.beats), len(self.expected), self.name))
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write(banner)
            for code, a, b, c, label in records:
                text = 0
                for character in label.encode("ascii"):
                    text = (text << 8) | character
                handle.write("%08x%08x%08x%08x%032x\n" % (code, a, b, c, text))
        with open(os.path.join(folder, "input.hex"), "w") as handle:
            handle.write(banner)
            for data, last in self.beats:
                handle.write("%033x\n" % ((int(last) << 128) | data))
        with open(os.path.join(folder, "output.hex"), "w") as handle:
            handle.write(banner)
            for word, last in self.expected:
                handle.write("%017x\n" % ((int(last) << 64) | word))
        return len(records), len(self.beats), len(self.expected)


# Cases

def case_workload(case):
    spec = LayerSpec(case, dense=False, x_elements=64, rows=64, weight_base=0x180, scale_base=0xC0)
    case.read(REG_ID, label="identify")
    case.program(spec)
    case.load(spec, most_words=128)
    case.write(REG_CTRL, 1, "run")
    vectors = [spec.vector(start=True)] + [spec.vector() for _ in range(11)]
    case.submit_all(vectors, "stream 12 steps")
    case.wait_outputs("steps done")
    case.op(OP_FIGURE_STEP, 300)

    # Check the loop against the step less the pass cycles and the tile pipeline
    layer = spec.layer
    pass_span = layer.passes * layer.pass_cycles - 1
    case.op(OP_FIGURE_LOOP, 30, pass_span + 7, 3)
    case.op(OP_STEP_CYCLES, 0, pass_span + 8, pass_span + 8 + 40)
    case.read(REG_STEP_COUNT)
    case.status()


def case_dense(case):
    # Vectors of 1 to 13 words, so that passes of fewer than 2R cycles are padded
    layouts = [
        # dense, x elements, rows, function, rows past M loaded
        (True, 8, 45, FUNCTION_SIGMOID, False),
        (True, 16, 61, FUNCTION_TANH, True),
        (True, 64, 64, FUNCTION_IDENTITY, True),
        (True, 72, 23, FUNCTION_TANH, True),
        (True, 80, 41, FUNCTION_SIGMOID, False),
        (True, 20, 37, 3, True),
        (True, 100, 16, FUNCTION_SIGMOID, True),
        (False, 8, 8, 0, False),
        (False, 3, 5, 0, True),
    ]
    weight_base = 460
    scale_base = 200
    specs = []
    for dense, x_elements, rows, function, padding in layouts:
        spec = LayerSpec(case, dense, x_elements, rows, function, weight_base=weight_base % 512,
                         scale_base=scale_base % 256, padding=padding)
        weight_base += spec.words_per_row
        scale_base += spec.scale_words
        specs.append(spec)
    for spec in specs:
        case.load(spec, most_words=16)
    case.write(REG_CTRL, 1, "run")
    for number, spec in enumerate(specs):
        case.program(spec, "layer %d" % number)
        if number == 3:
            case.out_mode(OUT_RANDOM, 60)
        if spec.layer.dense:
            vectors = [spec.vector() for _ in range(3)]
        else:
            vectors = [spec.vector(start=True)] + [spec.vector() for _ in range(3)]
        case.submit_all(vectors)
        case.wait_outputs()
        case.out_mode(OUT_READY)
        case.status(label="layer done")
    case.read(REG_STEP_COUNT)


def case_column_split(case):
    # LSTM units of four rows straddle two column-split passes of R rows
    layouts = [
        # dense, x elements, rows, function, column split, steps, rows past M loaded
        (True, 32, 4, FUNCTION_SIGMOID, True, 2, True),
        (True, 128, 8, FUNCTION_TANH, True, 3, False),
        (True, 16, 20, FUNCTION_SIGMOID, False, 2, True),
        (True, 256, 7, FUNCTION_IDENTITY, True, 2, True),
        (False, 24, 3, 0, True, 4, False),
        (False, 56, 8, 0, True, 3, True),
        # C = 4, the fewest words that column split allows: one word for each tile
        (True, 32, 1, FUNCTION_TANH, True, 2, True),
        (True, 32, 5, FUNCTION_IDENTITY, True, 2, False),
        (True, 32, 13, FUNCTION_SIGMOID, True, 2, True),
        (False, 24, 1, 0, True, 3, True),
        (False, 16, 9, 0, True, 3, False),
        (False, 8, 17, 0, True, 3, True),
    ]
    # Row-split layers of fewer than four words, which column split must refuse
    refused = [
        # dense, x elements, rows
        (False, 8, 3),
        (False, 8, 16),
        (True, 8, 4),
    ]
    weight_base = 20
    scale_base = 5
    specs = []
    for dense, x_elements, rows, function, split, steps, padding in layouts:
        spec = LayerSpec(case, dense, x_elements, rows, function, split, weight_base, scale_base,
                         padding=padding)
        weight_base += spec.words_per_row + 3
        scale_base += spec.scale_words + 1
        specs.append((spec, steps))
    short_specs = []
    for dense, x_elements, rows in refused:
        spec = LayerSpec(case, dense, x_elements, rows, FUNCTION_SIGMOID, False, weight_base, scale_base)
        weight_base += spec.words_per_row + 3
        scale_base += spec.scale_words + 1
        short_specs.append(spec)
    for spec in [spec for spec, _ in specs] + short_specs:
        case.load(spec, most_words=8)
    case.write(REG_CTRL, 1, "run")
    for number, (spec, steps) in enumerate(specs):
        case.program(spec, "layer %d" % number)
        if spec.layer.dense:
            vectors = [spec.vector() for _ in range(steps)]
        else:
            vectors = [spec.vector(start=True)] + [spec.vector() for _ in range(steps - 1)]
        if number == 4:
            case.out_mode(OUT_RANDOM, 40)
        case.submit_all(vectors)
        case.wait_outputs()
        case.out_mode(OUT_READY)
        case.status(label="layer done")
    case.read(REG_STEP_COUNT)

    # With C under 4 some tiles would have no words in a pass, so no step starts and config_error is set
    for number, spec in enumerate(short_specs):
        case.program(spec, "refused %d" % number)
        case.write(REG_LAYER_MODE, spec.layer.mode | MODE_COLUMN_SPLIT)
        case.submit(spec.vector(start=not spec.layer.dense))
        case.idle(50)
        case.read(REG_STATUS, STATUS_CONFIG_ERROR | STATUS_LOADED, STATUS_CONFIG_ERROR | STATE_BITS)
        case.op(OP_QUIET_OUT, 50)
        case.write(REG_LAYER_MODE, spec.layer.mode)
        case.wait_outputs()
        case.write(REG_STATUS, STATUS_CONFIG_ERROR)
        case.status()
    case.read(REG_STEP_COUNT)


def case_largest(case):
    # Fill every word of the weight memory with C = 128 and as many rows as fit
    most_rows = 512 // 128 * PASS_ROWS
    wide = LayerSpec(case, True, 1024, most_rows, FUNCTION_SIGMOID, weight_base=300, scale_base=250, gain=2.0)
    case.program(wide, "C=128 M=%d" % most_rows)
    case.load(wide, most_words=256)
    case.write(REG_CTRL, 1, "run")
    case.submit_all([wide.vector() for _ in range(2)])
    case.wait_outputs()

    # Run an LSTM layer of the same size on the same words
    units = most_rows // 4
    lstm = LayerSpec(case, False, 8 * (128 - words_for(units)), units, weight_base=300, scale_base=250)
    case.program(lstm, "LSTM H=%d C=128" % units)
    case.submit_all([lstm.vector(start=True), lstm.vector(), lstm.vector()])
    case.wait_outputs()
    case.status()

    # Read M = 512 rows with the longest vector that fits from the same words
    passes = (512 + PASS_ROWS - 1) // PASS_ROWS
    tall = LayerSpec(case, True, 8 * (512 // passes), 512, FUNCTION_TANH, weight_base=0, scale_base=100)
    case.program(tall, "M=512 C=%d" % tall.layer.chunks)
    case.submit_all(tall.scale_packets(128))
    case.submit_all([tall.vector() for _ in range(2)])
    case.wait_outputs()

    # Column split with C = 128 and as many rows as fit
    split = LayerSpec(case, True, 1024, 512 // 32 * TILE_ROWS, FUNCTION_IDENTITY, split=True, weight_base=0,
                      scale_base=0)
    case.program(split, "C=128 split M=%d" % split.layer.rows)
    case.submit_all(split.scale_packets(128))
    case.submit_all([split.vector() for _ in range(2)])
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()


def case_backpressure(case):
    lstm = LayerSpec(case, False, 64, 64, weight_base=0, scale_base=0)
    wide_out = LayerSpec(case, True, 32, 512, FUNCTION_SIGMOID, weight_base=256, scale_base=0)
    short = LayerSpec(case, True, 8, 100, FUNCTION_IDENTITY, weight_base=400, scale_base=0)
    case.op(OP_IN_GAPS, 40)
    case.load(lstm)
    case.write(REG_CTRL, 1, "run")

    case.program(lstm, "LSTM bursts")
    case.out_mode(OUT_BURSTS, 50, 400)
    case.submit_all([lstm.vector(start=True)] + [lstm.vector() for _ in range(7)])
    case.wait_outputs()

    case.out_mode(OUT_READY)
    case.load(wide_out)
    case.program(wide_out, "64 words a step")
    case.out_mode(OUT_RANDOM, 30)
    case.submit_all([wide_out.vector() for _ in range(3)])
    case.wait_outputs()

    case.out_mode(OUT_READY)
    case.load(short)
    case.program(short, "C=1 bursts")
    case.out_mode(OUT_BURSTS, 50, 100)
    case.submit_all([short.vector() for _ in range(3)])
    case.wait_outputs()

    # Hold out_ready low with a step stopped between passes
    case.out_mode(OUT_READY)
    case.load(wide_out)
    case.program(wide_out, "held low")
    case.out_mode(OUT_HELD_LOW)
    case.submit_all([wide_out.vector() for _ in range(2)])
    case.op(OP_WAIT_OUT_VALID)
    case.idle(1500)
    case.read(REG_STATUS, STATUS_BUSY | STATUS_LOADED, STATE_BITS, "engine stopped")
    case.out_mode(OUT_RANDOM, 20)
    case.wait_outputs()
    case.out_mode(OUT_READY)
    case.read(REG_STEP_COUNT)
    case.status()


def case_core_reset(case):
    spec = LayerSpec(case, False, 200, 32, weight_base=50, scale_base=10)
    case.program(spec)
    case.load(spec)
    case.write(REG_CTRL, 1, "run")
    case.submit_all([spec.vector(start=True), spec.vector()], "warm-up steps")
    case.wait_outputs()
    case.write(REG_TANH + 3, table_word(100, -16000))
    case.write(REG_SIGMOID + 12, table_word(200, 15000))

    # Reset in mid-packet, with a step running and output words pending
    case.out_mode(OUT_HELD_LOW)
    case.submit_all([spec.vector(), spec.vector()], "two more steps")
    case.op(OP_WAIT_OUT_VALID)
    cut = spec.vector()
    case.send(cut, "packet cut")
    case.op(OP_CORE_RESET, TRIGGER_MID_TRAFFIC, len(case.beats) - len(cut) + 1, label="core reset")
    case.engine.lose_step()
    case.engine.core_reset()
    case.out_mode(OUT_READY)
    case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected), "release")
    case.submit(spec.vector(start=True), "first beat")
    case.read(REG_LAYER_ROWS, label="access")
    case.poll(REG_STATUS, STATUS_LOADED, ALL_BITS)
    for address in (REG_CTRL, REG_LAYER_MODE, REG_LAYER_X, REG_WEIGHT_BASE, REG_SCALE_BASE, REG_STEP_COUNT,
                    REG_STEP_CYCLES, REG_LOOP_CYCLES, REG_TANH + 3, REG_SIGMOID + 12):
        case.read(address)
    case.program(spec)
    case.write(REG_CTRL, 1, "run")
    case.wait_outputs("step after reset")
    case.read(REG_LOOP_CYCLES)
    case.submit_all([spec.vector() for _ in range(3)])
    case.wait_outputs()
    case.op(OP_REG_RANGE, REG_LOOP_CYCLES, 1, 30)
    case.read(REG_STEP_COUNT)

    # Long reset with a register access waiting across it
    case.op(OP_CORE_RESET, TRIGGER_NONE, label="long reset")
    case.engine.core_reset()
    case.op(OP_REG_READ_NB, REG_LAYER_X, 1, ALL_BITS)
    case.idle(120)
    case.op(OP_CORE_RELEASE, 120, len(case.beats), len(case.expected), "release")
    case.op(OP_REG_WAIT, label="access served")
    case.status()

    # Resets with a write on its way, before and after it crosses; it lands on the reset values
    for trigger, delay, value in ((TRIGGER_NONE, 0, 0x21), (TRIGGER_ACCESS, 2, 0x35), (TRIGGER_ACCESS, 4, 0x47)):
        case.op(OP_REG_WRITE_NB, REG_LAYER_X, value)
        case.op(OP_CORE_RESET, trigger, delay, label="write in flight")
        case.engine.core_reset()
        case.engine.write_register(REG_LAYER_X, value)
        case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))
        case.op(OP_REG_WAIT)
        case.read(REG_LAYER_X)
        case.read(REG_LAYER_ROWS)

    # Resets in the cycle in which an access is acknowledged: reg_ack stays low and the access is served again
    case.op(OP_REG_WRITE_NB, REG_LAYER_X, 0x59)
    case.op(OP_CORE_RESET, TRIGGER_ACKNOWLEDGE, label="write acked")
    case.engine.core_reset()
    case.engine.write_register(REG_LAYER_X, 0x59)
    case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))
    case.op(OP_REG_WAIT)
    case.read(REG_LAYER_X)
    case.write(REG_LAYER_ROWS, 0x6A)
    case.op(OP_REG_READ_NB, REG_LAYER_ROWS, 1, ALL_BITS)
    case.op(OP_CORE_RESET, TRIGGER_ACKNOWLEDGE, label="read acked")
    case.engine.core_reset()
    case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))
    case.op(OP_REG_WAIT)
    case.read(REG_LAYER_X)

    case.program(spec)
    case.write(REG_CTRL, 1)
    case.submit_all([spec.vector(start=True), spec.vector()])
    case.wait_outputs()
    case.read(REG_STEP_COUNT)

    # Short reset while idle, then a beat in the first cycle after it
    case.op(OP_CORE_RESET, TRIGGER_NONE, label="short reset")
    case.engine.core_reset()
    case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))
    case.submit(spec.vector(start=True), "first beat")
    case.program(spec)
    case.write(REG_CTRL, 1)
    case.wait_outputs()
    case.status()

    # A CTRL.run write cut by a core reset is made again only after the port leaves reset, two reg_clk
    # edges after core_rst_n rises. Until then run is 0 and a loaded vector holds no packet back, so the
    # weights sent behind it reach its step. They follow the vector by 7 and 9 cycles, which puts their
    # header at the pins after a stale request could have been served and before those two edges.
    tiny = LayerSpec(case, False, 8, 1, weight_base=0, scale_base=0)
    case.load(tiny, label="reset layer")
    case.wait_sent()
    for gap in (7, 9):
        case.idle(50)
        case.op(OP_REG_WRITE_NB, REG_CTRL, 1)
        case.op(OP_CORE_RESET, TRIGGER_ACCESS, 2, label="run in flight")
        case.engine.core_reset()
        case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))
        case.submit(tiny.vector(start=True))
        case.idle(gap)
        case.submit(weights_behind(case, row=3), "weights behind")
        case.engine.write_register(REG_CTRL, 1)
        case.collect()
        case.op(OP_REG_WAIT)
        case.wait_outputs()
    case.read(REG_CTRL)
    case.read(REG_STEP_COUNT)
    case.status()


def weights_behind(case, row):
    """A weight packet for one row of tile 0 at address 0 that changes the loaded vector's step."""
    for _ in range(100):
        words = [int(case.rng.integers(0, 1 << 63)) for _ in range(2)]
        beats = packet(KIND_WEIGHTS, words, tile=0, row=row, address=0)
        before = copy.deepcopy(case.engine)
        before.write_register(REG_CTRL, 1)
        after = copy.deepcopy(case.engine)
        after.accept_packet(beats)
        after.write_register(REG_CTRL, 1)
        if before.outputs[-1] != after.outputs[-1]:
            return beats
    raise ModelError("no weight words found that change the step's output")


def program_engine(engine, layer):
    for register, value in ((REG_LAYER_MODE, layer.mode), (REG_LAYER_X, layer.x_words),
                            (REG_LAYER_ROWS, layer.rows), (REG_WEIGHT_BASE, layer.weight_base),
                            (REG_SCALE_BASE, layer.scale_base)):
        engine.write_register(register, value)
    engine.write_register(REG_CTRL, 1)


def losses_show(case, layer, build, new_words, old_words, vector):
    """True if the step after a core reset changes with every non-empty set of the packet's words left old."""
    def results(words):
        engine = copy.deepcopy(case.engine)
        engine.accept_packet(build(words))
        engine.core_reset()
        program_engine(engine, layer)
        engine.accept_packet(vector)
        return engine.outputs[-layer.output_words:]

    reference = results(new_words)
    for lost in range(1, 1 << len(new_words)):
        words = [old if lost >> index & 1 else new for index, (new, old) in enumerate(zip(new_words, old_words))]
        if results(words) == reference:
            return False
    return True


def distant_byte(rng, old):
    """A signed byte 64 to 127 away from old, on the side that has room."""
    distance = int(rng.integers(64, 128))
    return old + distance if old < 0 else old - distance


def fresh_scale_word(rng, old):
    """Two scales of 8192 or more with their biases, differing from the old word in every byte."""
    while True:
        word = 0
        for half in range(2):
            scale = int(rng.integers(8192, 32768))
            bias = int(rng.integers(-8192, 8192)) & 0xFFFF
            word |= (scale | (bias << 16)) << (32 * half)
        if all((word ^ old) >> (8 * index) & 0xFF for index in range(8)):
            return word


def reset_and_step(case, spec, delay, vector):
    # The wait ends at the edge that takes the last beat, and the reset then falls 3/8 of a cycle after the
    # (delay + 1)th edge that follows it
    case.wait_sent()
    case.idle(delay)
    case.op(OP_CORE_RESET, TRIGGER_NONE, label="reset")
    case.engine.core_reset()
    case.op(OP_CORE_RELEASE, 4, len(case.beats), len(case.expected))

    # Program the layer again and run one step
    case.program(spec, "step")
    case.write(REG_CTRL, 1)
    case.submit(vector)
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()


def case_reset_after_load(case):
    rng = case.rng
    engine = case.engine

    # One dense pass of 20 rows and C = 8, so that each tile row holds one matrix row in words 252 to 259,
    # across the bank boundary, and the rows read scale words 60 to 69
    spec = LayerSpec(case, True, 64, PASS_ROWS, FUNCTION_IDENTITY, weight_base=252, scale_base=60)
    layer = spec.layer

    # Keep every scale at 8192 or more, so that each lost weight word moves its row's result by an LSB or more
    spec.scale = [int(rng.integers(8192, 16385)) for _ in range(layer.matrix_rows)]
    spec.bias = [int(rng.integers(-4096, 4096)) for _ in range(layer.matrix_rows)]

    # Warm up on the old words
    case.program(spec, "warm-up")
    case.load(spec, most_words=8)
    case.write(REG_CTRL, 1, "run")
    case.submit(spec.vector())
    case.wait_outputs()
    case.read(REG_STEP_COUNT)

    for delay, matrix_row in enumerate((1, 8, 10, 17, 4)):
        # Send new words for one tile row, each byte 64 or more away from the old one
        tile, tile_row, address = layer.weight_place(matrix_row, 0)
        old_bytes = [[int(value) for value in engine.weights[tile, tile_row, (address + chunk) % 512]]
                     for chunk in range(layer.chunks)]
        new_bytes = [[distant_byte(rng, value) for value in values] for values in old_bytes]
        old_words = [pack_bytes(values) for values in old_bytes]
        new_words = [pack_bytes(values) for values in new_bytes]

        # Weigh each element by 4 with the sign of its change, so that a lost word lowers the sum by 2048 or more
        x_values = [4 if new > old else -4
                    for new_values, old_values in zip(new_bytes, old_bytes)
                    for new, old in zip(new_values, old_values)]
        vector = packet(KIND_VECTOR, vector_words(x_values), start=1)

        def build(words, tile=tile, tile_row=tile_row, address=address):
            return packet(KIND_WEIGHTS, words, tile=tile, row=tile_row, address=address)

        if not losses_show(case, layer, build, new_words, old_words, vector):
            raise ModelError("a lost weight word of row %d leaves the results unchanged" % matrix_row)
        case.submit(build(new_words), "weights d=%d" % delay)
        reset_and_step(case, spec, delay, vector)

        # Send eight new scale words, drawn again until every lost word shows in its rows' results
        address = (layer.scale_base + delay % 3) % 256
        old_words = [engine.scales[(address + index) % 256] for index in range(8)]
        x_values = [int(value) for value in rng.integers(-4, 5, size=8 * layer.chunks)]
        vector = packet(KIND_VECTOR, vector_words(x_values), start=1)

        def build(words, address=address):
            return packet(KIND_SCALES, words, address=address)

        for _ in range(100):
            new_words = [fresh_scale_word(rng, old) for old in old_words]
            if losses_show(case, layer, build, new_words, old_words, vector):
                break
        else:
            raise ModelError("no scale words found whose loss shows in the results")
        case.submit(build(new_words), "scales d=%d" % delay)
        reset_and_step(case, spec, delay, vector)


def case_reg_reset(case):
    spec = LayerSpec(case, False, 64, 64, weight_base=100, scale_base=30)
    case.program(spec)
    case.load(spec)
    case.write(REG_CTRL, 1, "run")
    case.out_mode(OUT_RANDOM, 70)
    case.submit_all([spec.vector(start=True)] + [spec.vector() for _ in range(9)], "stream 10 steps")
    case.op(OP_WAIT_OUT, 8)

    # Reset on an acknowledge, with a write held during reset
    case.op(OP_REG_READ_NB, REG_LAYER_ROWS, 0, 0)
    case.op(OP_REG_RESET, REG_RESET_AT_ACK | REG_RESET_IGNORED_WRITE, REG_WEIGHT_BASE, 0x1AB, "reset at ack")
    case.op(OP_REG_RELEASE, 4)
    case.read(REG_LAYER_ROWS, label="access")
    case.read(REG_WEIGHT_BASE)
    case.op(OP_WAIT_OUT, 24)

    # Reset with a write in flight; the value written is the one held
    case.op(OP_REG_WRITE_NB, REG_CTRL, 1)
    case.op(OP_REG_RESET, 0, label="reset in write")
    case.op(OP_REG_RELEASE, 6)
    case.read(REG_CTRL, label="access")
    case.read(REG_LAYER_X)
    case.op(OP_WAIT_OUT, 48)

    # Reset while the port is idle
    case.op(OP_REG_RESET, REG_RESET_IGNORED_WRITE, REG_LAYER_ROWS, 3, "idle reset")
    case.op(OP_REG_RELEASE, 10)
    case.read(REG_ID, label="access")
    case.read(REG_LAYER_ROWS)
    case.wait_outputs()
    case.out_mode(OUT_READY)
    case.read(REG_STEP_COUNT)
    case.status()


def _aliases():
    addresses = set()
    for address in list(range(REG_ID, REG_LOOP_CYCLES + 1)) + [REG_SIGMOID, REG_SIGMOID + 9, REG_TANH + 15]:
        for bit in range(10):
            alias = address ^ (1 << bit)
            if alias not in LISTED:
                addresses.add(alias)
    addresses.update({0x00B, 0x00F, 0x03F, 0x060, 0x07F, 0x3FF, 0x2AA, 0x155})
    return sorted(addresses)


def case_registers(case):
    engine = case.engine

    # Reset values
    case.note("reset values")
    for address in sorted(LISTED):
        case.read(address)

    # Read/write bits, and read-only registers kept
    case.note("read/write bits")
    for address in (REG_CTRL, REG_LAYER_MODE, REG_LAYER_X, REG_LAYER_ROWS, REG_WEIGHT_BASE, REG_SCALE_BASE):
        for value in (ALL_BITS, 0x5A5A5A5A, 0xA5A5A5A5):
            case.write(address, value)
            case.read(address)
        case.write(REG_CTRL, 0)
    for address in (REG_ID, REG_STATUS, REG_STEP_COUNT, REG_STEP_CYCLES, REG_LOOP_CYCLES):
        case.write(address, ALL_BITS)
        case.read(address)
    case.write(REG_CTRL, 0)
    for segment in range(16):
        case.write(REG_SIGMOID + segment, 0x01010101 * (2 * segment + 1) ^ 0x80000000)
        case.write(REG_TANH + segment, 0x02020202 * (segment + 3) ^ 0x00008000)
    for segment in range(16):
        case.read(REG_SIGMOID + segment)
        case.read(REG_TANH + segment)

    # Unlisted addresses, with every register holding a value
    case.note("unlisted")
    for address, value in ((REG_LAYER_MODE, 0xB), (REG_LAYER_X, 0x7C), (REG_LAYER_ROWS, 0x1D3),
                           (REG_WEIGHT_BASE, 0x1C7), (REG_SCALE_BASE, 0xE1), (REG_CTRL, 1)):
        case.write(address, value)
    aliases = _aliases()
    for address in aliases[::3]:
        case.write(address, ALL_BITS)
    for address in aliases:
        case.read(address)
    for address in sorted(LISTED):
        case.read(address)
    case.write(REG_CTRL, 0)

    # Error bits and write-one-to-clear
    case.note("W1C")
    dense = LayerSpec(case, True, 48, 40, FUNCTION_SIGMOID, weight_base=10, scale_base=3)
    lstm = LayerSpec(case, False, 40, 24, weight_base=100, scale_base=60)
    case.load(dense)
    case.load(lstm)
    case.program(dense)
    case.submit(packet(KIND_WEIGHTS, [1, 2, 3, 4, 5, 6], tile=1, row=2, address=300, payload_beats=2),
                "early in_last")
    case.status()
    case.submit(packet(9, [7, 8, 9]), "unknown kind")
    case.status()
    case.write(REG_LAYER_ROWS, 0)
    case.write(REG_CTRL, 1)
    case.submit(dense.vector(), "invalid layer")
    case.status()
    case.write(REG_STATUS, 0)
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)
    case.status()
    case.write(REG_STATUS, STATUS_BAD_PACKET | STATUS_CONFIG_ERROR)
    case.status(label="config kept")
    case.write(REG_LAYER_ROWS, dense.layer.rows, "fix layer")
    case.wait_outputs()
    case.write(REG_STATUS, STATUS_CONFIG_ERROR)
    case.status()
    case.read(REG_STEP_COUNT)

    # Rewritten PWL entries used by the next step
    case.note("new tables")
    for segment in range(16):
        slope = int(case.rng.integers(-32768, 32768))
        intercept = int(case.rng.integers(-32768, 32768))
        case.write(REG_SIGMOID + segment, table_word(slope, intercept))
    case.submit_all([dense.vector() for _ in range(2)])
    case.wait_outputs()
    case.write(REG_LAYER_MODE, MODE_DENSE | (FUNCTION_TANH << 1))
    for segment in range(16):
        slope = int(case.rng.integers(-40000, 40000))
        intercept = int(case.rng.integers(-20000, 20000))
        case.write(REG_TANH + segment, table_word(max(-32768, min(32767, slope)), intercept))
    case.submit(dense.vector())
    case.wait_outputs()
    case.write(REG_TANH + 8, table_word(12000, 300), "one entry")
    case.submit(dense.vector())
    case.wait_outputs()
    case.program(lstm, "LSTM tables")
    case.submit(lstm.vector(start=True))
    case.wait_outputs()
    case.read(REG_LOOP_CYCLES, label="loop counter")

    # LOOP_CYCLES changes only when an LSTM step follows an LSTM step
    case.program(dense, "LSTM dense LSTM")
    case.submit(dense.vector())
    case.wait_outputs()
    case.program(lstm)
    case.submit(lstm.vector(start=True))
    case.wait_outputs()
    case.read(REG_LOOP_CYCLES)
    case.submit(lstm.vector())
    case.wait_outputs()
    case.op(OP_REG_RANGE, REG_LOOP_CYCLES, 1, 100000, label="LSTM LSTM")
    case.program(dense)
    case.submit(dense.vector())
    case.wait_outputs()
    case.op(OP_REG_SAVED, REG_LOOP_CYCLES, label="LSTM dense")
    case.read(REG_STEP_COUNT)
    case.status()


def case_sequences(case):
    short_x = LayerSpec(case, False, 39, 64, weight_base=0, scale_base=0)
    long_x = LayerSpec(case, False, 60, 64, weight_base=short_x.words_per_row, scale_base=128)
    case.load(short_x)
    case.load(long_x)
    case.program(short_x, "X=39")
    case.write(REG_CTRL, 1, "run")

    # Each input sent only once the step before it has been read
    case.submit(short_x.vector(start=True), "sequence A")
    case.wait_outputs()
    case.read(REG_LOOP_CYCLES)
    case.status()
    for _ in range(3):
        case.submit(short_x.vector())
        case.wait_outputs()
        case.status()

    # A new sequence behind a running step, then one that continues it
    case.submit_all([short_x.vector(), short_x.vector(start=True), short_x.vector()], "sequence B")
    case.wait_outputs()
    case.submit_all([short_x.vector() for _ in range(2)], "sequence C")
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()

    # The other padding, streamed, with random back-pressure and gaps
    case.op(OP_IN_GAPS, 25)
    case.program(long_x, "X=60")
    case.out_mode(OUT_RANDOM, 50)
    case.submit_all([long_x.vector(start=True)] + [long_x.vector() for _ in range(3)]
                    + [long_x.vector(start=True), long_x.vector()], "sequence D, E")
    case.wait_outputs()
    case.out_mode(OUT_READY)

    # Continue sequence E after a pause
    case.idle(300)
    case.submit(long_x.vector(), "continue E")
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()

    # Offer the first vector of a new sequence from about 45 cycles before the end of the last step of the
    # sequence before to 15 after, one cycle apart near the end. That step writes its h into the same words
    # 8 to 15 as the new vector's h(-1).
    square = LayerSpec(case, False, 64, 64, weight_base=0, scale_base=0)
    case.op(OP_IN_GAPS, 0)
    case.load(square, label="X=H=64")
    case.program(square)
    case.submit(square.vector(start=True), "start sweep")
    for delay in list(range(0, 24, 4)) + list(range(24, 62)):
        case.submit(square.vector())
        case.op(OP_WAIT_OUT, len(case.expected) - 2)
        case.idle(delay)
        case.submit(square.vector(start=True))
    case.wait_outputs()
    case.status()

    # Hold the last step between passes while the new sequence's header waits
    case.out_mode(OUT_HELD_LOW)
    case.submit_all([square.vector() for _ in range(3)], "start held")
    case.wait_sent()
    case.idle(300)
    case.read(REG_STATUS, STATUS_BUSY, STATE_BITS)
    case.submit(square.vector(start=True))
    case.op(OP_IN_BLOCKED, 300)
    case.out_mode(OUT_READY)
    case.submit(square.vector())
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()


def case_loads_errors(case):
    wide = LayerSpec(case, True, 32, 200, FUNCTION_SIGMOID, weight_base=0, scale_base=0)
    small = LayerSpec(case, True, 16, 24, FUNCTION_IDENTITY, weight_base=64, scale_base=104)
    lstm = LayerSpec(case, False, 16, 16, weight_base=100, scale_base=120)
    long_lstm = LayerSpec(case, False, 16, 48, weight_base=200, scale_base=152)
    for spec in (wide, small, lstm, long_lstm):
        case.load(spec)
    case.program(wide)
    case.write(REG_CTRL, 1, "run")

    # Weight and scale packets wait for a running step
    case.out_mode(OUT_HELD_LOW)
    case.submit(wide.vector(), "step stalled")
    case.op(OP_WAIT_OUT_VALID)
    case.idle(200)
    case.read(REG_STATUS, STATUS_BUSY, STATE_BITS)
    rng = case.rng
    case.submit(packet(6, [int(rng.integers(0, 1 << 63)) for _ in range(3)]), "unknown kind")
    case.wait_sent()
    case.read(REG_STATUS, STATUS_BUSY | STATUS_BAD_PACKET, STATE_BITS | STATUS_BAD_PACKET, "not held")
    case.write(REG_STATUS, STATUS_BAD_PACKET)
    last_pass = (wide.layer.passes - 1) * wide.layer.chunks
    new_weights = [int(rng.integers(0, 1 << 63)) for _ in range(4)]
    new_scales = [int(rng.integers(0, 1 << 63)) & 0x1FFF_7FFF_1FFF_7FFF for _ in range(8)]
    case.submit_all([packet(KIND_WEIGHTS, new_weights, tile=0, row=1, address=last_pass),
                     packet(KIND_SCALES, new_scales, address=(wide.layer.passes - 1) * PASS_ROWS // 2)],
                    "loads wait")
    case.op(OP_IN_BLOCKED, 300)
    case.out_mode(OUT_READY)
    case.submit(wide.vector())
    case.wait_outputs()

    # A weight packet in progress holds a step back
    case.write(REG_CTRL, 0)
    case.submit(wide.vector(), "loaded, stopped")
    case.poll(REG_STATUS, STATUS_LOADED, STATE_BITS)
    held = packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(20)], tile=0, row=0,
                  address=last_pass - 8)
    case.send(held[:4], "packet open")
    case.engine.accept_packet(held)
    case.idle(20)
    case.read(REG_STATUS, STATUS_LOADED | STATUS_LOADING, STATE_BITS)
    case.write(REG_CTRL, 1)
    case.op(OP_QUIET_OUT, 200)
    case.read(REG_STATUS, STATUS_LOADED | STATUS_LOADING, STATE_BITS)
    case.send(held[4:], "packet closed")
    case.wait_outputs()

    # Layer registers written during a step apply to the next
    case.out_mode(OUT_HELD_LOW)
    case.submit(wide.vector(), "layer change")
    case.op(OP_WAIT_OUT_VALID)
    case.idle(100)
    case.read(REG_STATUS, STATUS_BUSY, STATUS_BUSY)
    case.program(small)
    case.submit(small.vector())
    case.out_mode(OUT_READY)
    case.wait_outputs()

    # CTRL.run cleared during a step
    case.program(wide, "run cleared")
    case.out_mode(OUT_HELD_LOW)
    case.submit(wide.vector())
    case.op(OP_WAIT_OUT_VALID)
    case.idle(100)
    case.read(REG_STATUS, STATUS_BUSY, STATUS_BUSY)
    case.write(REG_CTRL, 0)
    case.submit(wide.vector())
    case.out_mode(OUT_READY)
    case.wait_outputs()
    case.op(OP_QUIET_OUT, 300)
    case.read(REG_STATUS, STATUS_LOADED, STATE_BITS)
    case.read(REG_STEP_COUNT)
    case.write(REG_CTRL, 1)
    case.wait_outputs()

    # A start vector waits for the running step
    case.program(long_lstm, "start waits")
    case.out_mode(OUT_HELD_LOW)
    case.submit_all([long_lstm.vector(start=True), long_lstm.vector(), long_lstm.vector()])
    case.idle(800)
    case.read(REG_STATUS, STATUS_BUSY, STATE_BITS)
    case.submit(long_lstm.vector(start=True))
    case.op(OP_IN_BLOCKED, 200)
    case.out_mode(OUT_READY)
    case.wait_outputs()
    case.status()

    # A vector longer than CX waits for a running LSTM step, which writes its h into words CX onwards
    fill = LayerSpec(case, True, 8, 128, FUNCTION_IDENTITY, weight_base=330, scale_base=0)
    case.submit_all(fill.weight_packets(), "long vector")
    case.out_mode(OUT_HELD_LOW)
    case.program(fill)
    case.submit(fill.vector())
    case.op(OP_WAIT_OUT_VALID)
    case.program(long_lstm)
    case.submit(long_lstm.vector(start=True))
    case.wait_sent()
    case.idle(50)
    case.read(REG_STATUS, STATUS_BUSY, STATE_BITS, "LSTM stalled")
    case.program(wide)
    case.submit(wide.vector())
    case.op(OP_IN_BLOCKED, 200)
    case.out_mode(OUT_READY)
    case.wait_outputs()
    case.status()

    # Framing errors, then packets that must parse normally
    case.op(OP_IN_GAPS, 30)
    case.program(small, "framing")
    early = packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(10)], tile=1, row=1,
                   address=small.layer.weight_base, payload_beats=2)
    case.submit(early, "early in_last")
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)
    case.status()
    late = packet(KIND_SCALES, [int(rng.integers(0, 1 << 63)) for _ in range(3)], address=129, payload_beats=4)
    late[3] = (int(packet(KIND_VECTOR, [0] * 4, start=1)[0][0]), False)
    case.submit(late, "late in_last")
    case.status()
    case.submit(packet(KIND_WEIGHTS, [5, 6], tile=3, row=0, address=small.layer.weight_base, payload_beats=0),
                "header only")
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)
    case.status()

    # Unknown kinds set only bad_packet, whatever their length
    for kind in (0, 4, 7, 15):
        case.submit(packet(kind, [int(rng.integers(0, 1 << 63)) for _ in range(5)]), "kind %d" % kind)
    case.submit(packet(5, [int(rng.integers(0, 1 << 63)) for _ in range(3)], count=9), "kind 5 short")
    case.submit(packet(6, [int(rng.integers(0, 1 << 63)) for _ in range(6)], count=1), "kind 6 long")
    case.submit(packet(12, [], count=0), "kind 12 header")
    case.submit(packet(KIND_WEIGHTS, [], count=0), "no words")
    case.submit(packet(KIND_SCALES, [int(rng.integers(0, 1 << 63)) for _ in range(2)], count=0), "no words, long")
    case.submit(packet(KIND_VECTOR, [int(rng.integers(0, 1 << 63)) for _ in range(4)], count=129), "vector W=129")
    case.submit(packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(3)], tile=1, row=TILE_ROWS,
                       address=small.layer.weight_base), "row R")
    case.submit(packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(2)], tile=2, row=7,
                       address=small.layer.weight_base, count=5), "row 7")
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR | STATUS_BAD_PACKET)
    case.status()
    case.submit_all([small.vector() for _ in range(2)], "after errors")
    case.wait_outputs()

    # Vector packets that end early or late are still loaded and start a step
    x_words = [int(rng.integers(0, 1 << 63)) for _ in range(small.layer.chunks)]
    case.submit(packet(KIND_VECTOR, x_words, count=small.layer.chunks + 3), "vector early")
    case.wait_outputs()
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)
    case.submit(packet(KIND_VECTOR, x_words[::-1], payload_beats=3), "vector late")
    case.wait_outputs()
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)

    # Invalid layer registers, each corrected by one write
    invalid = [
        (small, REG_LAYER_ROWS, 0, small.layer.rows),
        (small, REG_LAYER_ROWS, 513, small.layer.rows),
        (small, REG_LAYER_X, 0, small.layer.x_words),
        (small, REG_LAYER_X, 129, small.layer.x_words),
        (small, REG_LAYER_MODE, small.layer.mode | MODE_COLUMN_SPLIT, small.layer.mode),
        (lstm, REG_LAYER_ROWS, 129, lstm.layer.rows),
        (lstm, REG_LAYER_X, 127, lstm.layer.x_words),
        (lstm, REG_LAYER_X, 0, lstm.layer.x_words),
    ]
    for number, (spec, address, bad, good) in enumerate(invalid):
        case.program(spec, "invalid %d" % number)
        case.write(address, bad)
        case.submit(spec.vector(start=not spec.layer.dense))
        case.idle(50)
        case.read(REG_STATUS, STATUS_CONFIG_ERROR | STATUS_LOADED, STATUS_CONFIG_ERROR | STATE_BITS)
        case.op(OP_QUIET_OUT, 50)
        case.write(address, good)
        case.wait_outputs()
        case.write(REG_STATUS, STATUS_CONFIG_ERROR)
        case.status()
    case.read(REG_STEP_COUNT)

    # config_error waits for every other start condition: run, a loaded buffer, no step and no load
    case.program(small, "error conditions")
    case.write(REG_LAYER_ROWS, 0)
    case.idle(50)
    case.status(label="not loaded")
    case.write(REG_CTRL, 0)
    case.submit(small.vector())
    case.poll(REG_STATUS, STATUS_LOADED, STATE_BITS)
    case.idle(50)
    case.status(label="not running")
    open_packet = packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(12)], tile=2, row=TILE_ROWS - 1,
                         address=400)
    case.send(open_packet[:3], "packet open")
    case.engine.accept_packet(open_packet)
    case.idle(20)
    case.write(REG_CTRL, 1)
    case.idle(50)
    case.read(REG_STATUS, STATUS_LOADED | STATUS_LOADING, STATUS_CONFIG_ERROR | STATE_BITS, "loading")
    case.send(open_packet[3:], "packet closed")
    case.wait_sent()
    case.idle(50)
    case.status(label="error set")
    case.write(REG_LAYER_ROWS, small.layer.rows)
    case.wait_outputs()
    case.write(REG_STATUS, STATUS_CONFIG_ERROR)
    case.status()

    # Invalid registers written during a step act only once it ends
    case.program(wide, "error after step")
    case.out_mode(OUT_HELD_LOW)
    case.submit(wide.vector())
    case.op(OP_WAIT_OUT_VALID)
    following = wide.vector()
    case.send(following)
    case.wait_sent()
    case.write(REG_LAYER_ROWS, 0)
    case.engine.accept_packet(following)
    case.idle(100)
    case.read(REG_STATUS, STATUS_BUSY | STATUS_LOADED, STATUS_CONFIG_ERROR | STATE_BITS, "step running")
    case.out_mode(OUT_READY)
    case.wait_outputs()
    case.idle(50)
    case.status(label="error set")
    case.write(REG_LAYER_ROWS, wide.layer.rows)
    case.wait_outputs()
    case.write(REG_STATUS, STATUS_CONFIG_ERROR)
    case.status()
    case.read(REG_STEP_COUNT)

    # Offer a weight header at every cycle around the one in which CTRL.run lets a step start. The write
    # lands a cycle earlier or later with the phase of the two clocks, so the sweep is made four times. Each
    # racing packet claims W = 512 and ends after four words, so that a count with its top bit set races too.
    race = LayerSpec(case, True, 8, 160, FUNCTION_TANH, weight_base=300, scale_base=0)
    case.op(OP_IN_GAPS, 0)
    case.load(race, label="start race")
    case.program(race)
    for delay in [delay for _ in range(4) for delay in range(12, 27)]:
        case.write(REG_CTRL, 0)
        case.submit(race.vector())
        case.wait_sent()
        case.idle(20)
        case.out_mode(OUT_HELD_LOW)
        case.op(OP_REG_WRITE_NB, REG_CTRL, 1)
        case.engine.write_register(REG_CTRL, 1)
        case.collect()
        racing = packet(KIND_WEIGHTS, [int(rng.integers(0, 1 << 63)) for _ in range(4)], tile=delay % 4,
                        row=delay % TILE_ROWS, address=440 + delay, count=512)
        case.beats.extend(racing)
        case.op(OP_SEND_AFTER_LAUNCH, 1, delay)
        case.op(OP_REG_WAIT)
        case.idle(60)
        case.op(OP_LOADING_CHECK)
        case.out_mode(OUT_READY)
        case.op(OP_SEND, len(racing) - 1)
        case.engine.accept_packet(racing)
        case.wait_outputs()
    case.wait_sent()
    case.read(REG_STEP_COUNT)
    case.status()
    case.write(REG_STATUS, STATUS_FRAME_ERROR)
    case.status()

    # Send the weights and scales of the next model on the same words right behind the last vectors of a
    # model. Every step of the first model, whether its vector is still arriving, loaded or running, uses the
    # first model's words in every pass.
    model_a = LayerSpec(case, False, 16, 48, weight_base=0, scale_base=0)
    model_b = LayerSpec(case, False, 16, 48, weight_base=0, scale_base=0)
    next_loads = model_b.weight_packets() + model_b.scale_packets()
    case.load(model_a, label="next model")
    case.program(model_a)
    case.write(REG_CTRL, 1)
    case.submit_all([model_a.vector(start=True)] + next_loads, "behind a vector")
    case.submit_all([model_b.vector(start=True), model_b.vector()])
    case.wait_outputs()
    case.load(model_a)
    case.out_mode(OUT_RANDOM, 30)
    case.submit_all([model_a.vector(start=True)] + [model_a.vector() for _ in range(3)] + next_loads
                    + [model_b.vector(start=True), model_b.vector()], "behind steps")
    case.wait_outputs()
    case.out_mode(OUT_READY)
    case.read(REG_STEP_COUNT)
    case.status()

    # Stream a dropped packet whose every beat looks like a weight or scale header, and read STATUS.loading
    # as 0 throughout. A beat stays in the skid buffer for about a cycle, so the reads are spaced unevenly
    # to sample beats in both of its entries.
    decoys = []
    for index in range(2000):
        if index % 2:
            decoys.append(int(rng.integers(0, 1 << 63)))
        elif index % 4:
            decoys.append(header(KIND_SCALES, int(rng.integers(1, 1024)), address=int(rng.integers(0, 256))))
        else:
            decoys.append(header(KIND_WEIGHTS, int(rng.integers(1, 1024)), tile=int(rng.integers(0, TILES)),
                                 row=int(rng.integers(0, TILE_ROWS)), address=int(rng.integers(0, 512))))
    case.op(OP_IN_GAPS, 20)
    case.submit(packet(11, decoys), "fake headers")
    case.idle(20)
    for spacing in (0, 9, 4, 13, 0, 6, 11, 2, 7, 0, 3, 12, 5, 0, 10, 1):
        case.read(REG_STATUS, 0, STATUS_LOADING)
        case.idle(spacing)
    case.wait_sent()
    case.status()
    case.write(REG_STATUS, STATUS_BAD_PACKET)
    case.status()


def case_streams(case):
    spec = LayerSpec(case, False, 192, 32, weight_base=0, scale_base=0)
    dense = LayerSpec(case, True, 200, 30, FUNCTION_TANH, weight_base=300, scale_base=100)
    case.program(spec)
    case.load(spec)
    case.load(dense)
    case.write(REG_CTRL, 1, "run")

    # Vectors trickle in while h words are written
    case.op(OP_IN_GAPS, 90)
    case.out_mode(OUT_RANDOM, 50)
    case.submit_all([spec.vector(start=True)] + [spec.vector() for _ in range(6)], "slow input")
    case.wait_outputs()
    case.op(OP_IN_GAPS, 97)
    case.out_mode(OUT_BURSTS, 70, 150)
    case.submit_all([spec.vector() for _ in range(6)], "slower input")
    case.wait_outputs()
    case.read(REG_STEP_COUNT)
    case.status()

    case.op(OP_IN_GAPS, 60)
    case.program(dense, "dense")
    case.submit_all([dense.vector() for _ in range(4)])
    case.wait_outputs()
    case.program(spec, "LSTM again")
    case.submit_all([spec.vector(start=True)] + [spec.vector() for _ in range(2)])
    case.wait_outputs()
    case.out_mode(OUT_READY)
    case.read(REG_STEP_COUNT)
    case.status()


def split_sum(rng, total, count=8):
    """count INT8 values that add up to total."""
    values = []
    for index in range(count):
        rest = count - index - 1
        low = max(-128, total - 127 * rest)
        high = min(127, total + 128 * rest)
        value = int(rng.integers(low, high + 1))
        values.append(value)
        total -= value
    return values


def case_loop_edges(case):
    # Column-split passes of C = 12, where the next pass's first partial sum follows the last one
    # of the pass before by only 3 cycles. Each layer has passes that complete two units.
    layouts = [
        # dense, x elements, rows, function, steps
        (True, 96, 20, FUNCTION_SIGMOID, 2),
        (True, 96, 15, FUNCTION_TANH, 2),
        (True, 96, 13, FUNCTION_IDENTITY, 2),
        (False, 72, 17, 0, 3),
        (False, 80, 10, 0, 3),
    ]
    weight_base = 7
    scale_base = 250
    case.write(REG_CTRL, 1, "run")

    # Measure the longest loop, whose last pass holds five units (H = 65), against the limit and the
    # step time. The layer draws from a generator of its own, so that the layers after it keep theirs.
    shared_rng = case.rng
    case.rng = np.random.default_rng(1065)
    spec = LayerSpec(case, False, 64, 65, weight_base=270, scale_base=120)
    case.load(spec, most_words=128)
    case.program(spec, "five-unit pass")
    vectors = [spec.vector(start=True)] + [spec.vector() for _ in range(5)]
    case.submit_all(vectors, "stream 6 steps")
    case.wait_outputs("steps done")
    case.op(OP_FIGURE_STEP, 300)
    layer = spec.layer
    pass_span = layer.passes * layer.pass_cycles - 1
    case.op(OP_FIGURE_LOOP, 30, pass_span + 7, 3)
    case.op(OP_STEP_CYCLES, 0, pass_span + 8, pass_span + 8 + 40)
    case.status(label="layer done")
    case.rng = shared_rng

    for number, (dense, x_elements, rows, function, steps) in enumerate(layouts):
        spec = LayerSpec(case, dense, x_elements, rows, function, True, weight_base, scale_base)
        weight_base += spec.words_per_row + 5
        scale_base = (scale_base + spec.scale_words + 3) % 256
        case.load(spec, most_words=16)
        case.program(spec, "layer %d" % number)
        if dense:
            vectors = [spec.vector() for _ in range(steps)]
        else:
            vectors = [spec.vector(start=True)] + [spec.vector() for _ in range(steps - 1)]
        case.submit_all(vectors)
        case.wait_outputs()
        case.status(label="layer done")

    # Dequantizer sums within 4 of a rounding boundary: a s + 2^15 ends in 0 to 3 or in 65,532 to
    # 65,535, and the bias puts z where one more or one less changes the identity output. The scales
    # are odd and spread over many Booth digits, so that the carry-save pair splits the low bits in
    # many ways. With x = eight times -128 and then eight times 1, a row's sum is -128 S1 + S2 for the
    # sums S1 and S2 of its two weight words.
    rng = case.rng
    spec = LayerSpec(case, True, 16, 40, FUNCTION_IDENTITY, False, weight_base, scale_base)
    endings = [65532, 65533, 65534, 65535, 0, 1, 2, 3]
    for row in range(spec.layer.matrix_rows):
        ending = endings[row % len(endings)]
        scale = 2 * int(rng.integers(-8192, 8192)) + 1
        residue = ((ending - 32768) * pow(scale, -1, 65536)) % 65536
        accumulator = residue - 65536 * int(rng.integers(0, 2))
        first = int(np.clip(-round(accumulator / 128), -1024, 1016))
        second = accumulator + 128 * first
        spec.matrix[row] = split_sum(rng, first) + split_sum(rng, second)
        quotient = (accumulator * scale + 32768) >> 16
        target = 256 * int(rng.integers(-1, 2)) + (127 if ending > 3 else 128)
        spec.scale[row] = scale
        spec.bias[row] = target - quotient
    case.load(spec, most_words=16)
    case.program(spec, "boundaries")
    x_values = [-128] * 8 + [1] * 8
    case.submit_all([spec.vector(x_values=x_values) for _ in range(2)])
    case.wait_outputs()
    case.status(label="boundaries done")
    case.read(REG_STEP_COUNT)


CASES = {
    "workload": (case_workload, 101),
    "dense": (case_dense, 102),
    "column_split": (case_column_split, 103),
    "largest": (case_largest, 104),
    "backpressure": (case_backpressure, 105),
    "core_reset": (case_core_reset, 106),
    "reg_reset": (case_reg_reset, 107),
    "registers": (case_registers, 108),
    "sequences": (case_sequences, 109),
    "loads_errors": (case_loads_errors, 110),
    "streams": (case_streams, 111),
    "loop_edges": (case_loop_edges, 112),
    "reset_after_load": (case_reset_after_load, 113),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the cases")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    total = 0
    for name in names:
        build, seed = CASES[name]
        case = Case(name, seed)
        build(case)
        records, beats, words = case.write_files(os.path.join(arguments.out, name))
        size = sum(os.path.getsize(os.path.join(arguments.out, name, item))
                   for item in ("script.hex", "input.hex", "output.hex"))
        total += size
        print("%-14s %5d commands %6d beats %5d words %4d steps %8d bytes"
              % (name, records, beats, words, len(case.engine.step_log), size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
