#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ibc_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
BLOCK_BASE = 16
BLOCK_WORDS = 24
ALL_AREAS = 0xFFFF

OP_BLOCK = 1
OP_WAIT_IDLE = 2
OP_STAGE = 3
OP_COMMIT = 4
OP_WINDOW = 5
OP_CORE_RESET = 6
OP_RING_RESET = 7
OP_BOTH_RESETS = 8
OP_MD_LOW = 9
OP_KNOBS = 10
OP_CHECK_COUNTERS = 11
OP_AREA_WORDS = 12
OP_RING_FRAMES = 13
OP_END = 14
OP_GROUP = 15
OP_INJECT = 16
OP_GROUP_END = 17
OP_SWEEP = 18
OP_COMMIT_PASSING = 19

INJECT_POINTER = 1
INJECT_WRITES = 2
INJECT_MD_LOW = 3
INJECT_TABLE_FULL = 4

GROUP_NO_STALL = 1
GROUP_STALL = 2
GROUP_BOUND = 4
NO_REFERENCE = 0xFFFF

SWEEP_RAMP = 1
SWEEP_BURST = 2

STATUS_CODES = {"illegal": 1, "unmarked": 2, "ended": 3}

ASYNC = 1
ALIGN_RING = 2
RECOMMIT = 2
FRAME_IN_RESET = 4
WRITE_AFTER = 8

EXPECT_STALLS = 2
PRINT_OCCUPANCY = 1


def op_word(code, *fields):
    word = code & 0xFF
    for index, value in enumerate(fields):
        limit = 8 if index == 7 else 16
        if value < 0 or value >= 1 << limit:
            raise ValueError(f"op field {index} out of range: {value}")
        word |= value << (8 + 16 * index)
    return word


def mask_of(areas):
    return sum(1 << area for area in areas)


# window content

def make_window(seed):
    rng = np.random.default_rng(seed)
    rows = np.arange(model.WINDOW_ROWS)[:, None]
    columns = np.arange(model.WINDOW_COLUMNS)[None, :]
    smooth = (128
              + 45 * np.sin(2 * math.pi * columns / 29.0 + 0.7)
              + 40 * np.sin(2 * math.pi * rows / 23.0 + 1.9)
              + 25 * np.sin(2 * math.pi * (columns + 2 * rows) / 41.0))
    smooth = smooth + rng.integers(-2, 3, size=smooth.shape)
    noise = rng.integers(0, 256, size=smooth.shape)
    diagonal_profile = rng.integers(0, 256, size=model.WINDOW_COLUMNS + model.WINDOW_ROWS)
    diagonal = diagonal_profile[(columns - rows) + model.WINDOW_ROWS]
    pixels = np.empty(smooth.shape)

    # area texture by superblock column: smooth, noise, diagonal
    kinds = ["smooth", "smooth", "noise", "diagonal", "smooth", "smooth", "noise", "smooth"]
    for column, kind in enumerate(kinds):
        span = slice(64 * column, 64 * column + 64)
        source = {"smooth": smooth, "noise": noise, "diagonal": diagonal}[kind]
        pixels[:, span] = source[:, span]
    return np.clip(np.rint(pixels), 0, 255).astype(np.uint8)


def write_window(pixels, path):
    window = model.Window(pixels)
    lines = ["// made by tests/gen_cases.py: window content, one 16-pixel word per line in word address order"]
    for address in range(model.WINDOW_ROWS * model.WORDS_PER_ROW):
        lines.append(f"{window.word(address):032x}")
    path.write_text("\n".join(lines) + "\n")


# one run's case

class Case:
    def __init__(self, name, pixels, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.noise = np.random.default_rng(seed)
        self.window = model.Window(pixels)
        self.staged = model.Config()
        self.committed = None
        self.blocks = []
        self.ops = []
        self.limit_cycles = 0
        self.pointer = None
        self.stats = {"seeds": 0, "illegal": 0, "unmarked": 0, "steps": 0, "no_vector": 0, "size16": 0,
                      "all_masked": 0}

    # ops
    def knobs(self, md_ready_pct=100, seed_gap_pct=0, source_gap_pct=0, background_period=0,
              pointer_gap=0, collision_gap=0, ring_gap=0):
        self.ops.append(op_word(OP_KNOBS, md_ready_pct, seed_gap_pct, source_gap_pct, background_period,
                                pointer_gap, collision_gap, ring_gap))

    def load_window(self, areas=ALL_AREAS, start_only=False):
        for area in range(model.AREA_COUNT):
            if areas >> area & 1:
                addresses = model.area_addresses(area)
                for address in addresses[:1] if start_only else addresses:
                    self.window.write(address, self.window.word(address))
        self.ops.append(op_word(OP_WINDOW, areas, int(start_only)))
        self.limit_cycles += 300 * bin(areas).count("1")

    def area_words(self, area, first, count):
        addresses = model.area_addresses(area)[first:first + count]
        for address in addresses:
            self.window.write(address, self.window.word(address))
        self.ops.append(op_word(OP_AREA_WORDS, area, first, count))
        self.limit_cycles += count + 50

    def stage(self, lambda_=None, step_limit=None, tile_size=None):
        mask = 0
        values = [0, 0, 0]
        if lambda_ is not None:
            mask |= 1
            values[0] = lambda_
        if step_limit is not None:
            mask |= 2
            values[1] = step_limit
        if tile_size is not None:
            mask |= 4
            values[2] = tile_size
        self.staged = model.Config(
            lambda_ if lambda_ is not None else self.staged.lambda_,
            step_limit if step_limit is not None else self.staged.step_limit,
            tile_size if tile_size is not None else self.staged.tile_size)
        self.ops.append(op_word(OP_STAGE, values[0], values[1], values[2] & 0xFFFF, mask, values[2] >> 16))
        self.limit_cycles += 200

    def commit(self, clear=False, wait_ring_cycles=16):
        self.committed = self.staged
        self.ops.append(op_word(OP_COMMIT, int(clear), wait_ring_cycles))
        self.limit_cycles += 20 * wait_ring_cycles + 100

    def commit_passing(self):
        self.committed = self.staged
        self.ops.append(op_word(OP_COMMIT_PASSING))
        self.limit_cycles += 100

    def configure(self, lambda_, step_limit, tile_size=0x02000040, clear=False):
        self.stage(lambda_, step_limit, tile_size)
        self.commit(clear)

    def wait_idle(self, extra=0):
        self.pointer = None
        self.ops.append(op_word(OP_WAIT_IDLE, extra))
        self.limit_cycles += extra + 50

    def core_reset(self, length=64, delay=0, flags=0, during=0, after=ALL_AREAS, offset=0):
        if flags & ASYNC:
            if during or after != mask_of(area for area in range(16) if self.window.marks[area]):
                raise ValueError("a reset in traffic must restore the marks it clears")
        self.window.core_reset()
        for area in range(model.AREA_COUNT):
            if after >> area & 1:
                self.window.marks[area] = True
        self.ops.append(op_word(OP_CORE_RESET, length, delay, flags, during, after, offset))
        self.limit_cycles += length + delay + offset + 400

    def ring_reset(self, length=4, delay=0, flags=0, offset=0, lambda_after=0):
        self.staged = model.Config()
        if flags & RECOMMIT:
            self.staged = self.committed
        if flags & WRITE_AFTER:
            self.staged = model.Config(lambda_after, self.staged.step_limit, self.staged.tile_size)
        self.ops.append(op_word(OP_RING_RESET, length, delay, flags, offset, lambda_after))
        self.limit_cycles += 15 * (length + 40) + delay + offset

    def both_resets(self, core_length=64, ring_length=4, delay=0, flags=0, after=ALL_AREAS, ring_offset=0):
        if flags & ASYNC and not flags & RECOMMIT:
            raise ValueError("both resets in traffic need the set recommitted")
        self.window.core_reset()
        for area in range(model.AREA_COUNT):
            if after >> area & 1:
                self.window.marks[area] = True
        self.staged = model.Config()
        if flags & RECOMMIT:
            self.staged = self.committed
        else:
            self.committed = None
        self.ops.append(op_word(OP_BOTH_RESETS, core_length, delay, flags, ring_length, after, ring_offset))
        self.limit_cycles += 15 * (ring_length + 60) + delay + ring_offset

    def md_low(self, cycles):
        self.ops.append(op_word(OP_MD_LOW, cycles))
        self.limit_cycles += cycles

    def check_counters(self, flags=0):
        self.ops.append(op_word(OP_CHECK_COUNTERS, flags))
        self.limit_cycles += 1200

    def ring_frames(self, count):
        self.ops.append(op_word(OP_RING_FRAMES, count))
        self.limit_cycles += 60 * count

    def group(self, index, x=0):
        self.ops.append(op_word(OP_GROUP, index, x))
        self.limit_cycles += 800

    def inject(self, kind, offset, length, value=0):
        self.ops.append(op_word(OP_INJECT, kind, offset, length, value))
        self.limit_cycles += offset + length

    def group_end(self, index, reference=NO_REFERENCE, flags=0, bound=0):
        self.ops.append(op_word(OP_GROUP_END, index, reference, flags, bound))
        self.limit_cycles += 800

    def sweep(self, first, count, kind, parameter=0):
        self.ops.append(op_word(OP_SWEEP, first, count, kind, parameter))

    def end(self, flags=0):
        self.ops.append(op_word(OP_END, flags))
        self.limit_cycles += 2000

    # blocks
    def add_block(self, block, source, pointer, config=None, later=None):
        if self.committed is None:
            raise ValueError("block sent without a committed set")
        config = config or self.committed
        header = model.encode_header(block.bx, block.by, block.size16, block.seed_count, block.tag,
                                     block.pdx, block.pdy)
        if hasattr(block, "raw_header"):
            header = block.raw_header
        seeds = [model.encode_seed_pair(block.seeds[0], block.seeds[1]),
                 model.encode_seed_pair(block.seeds[2], block.seeds[3])]
        decoded = model.Block.decode(header, seeds[0], seeds[1])
        decoded_source = model.source_pixels(model.source_transfers(source), decoded.size16)
        result = model.block_result(decoded, decoded_source, self.window, config)
        flags = int(result.went_on) | int(result.has_vector) << 1 | int(block.size16) << 2 | int(later is not None) << 3
        quadrants = 4 if decoded.size16 else 1
        ended = [seed for seed in result.seeds if seed.status == "ended"]
        units_one_pass = sum(quadrants * (1 + seed.issued_steps) for seed in ended)
        units_two_passes = sum(quadrants * (1 + 2 * seed.issued_steps) for seed in ended)
        record = {
            "header": header,
            "seeds": seeds,
            "expect": result.md_data | pointer << 64 | flags << 72 | units_one_pass << 80 | units_two_passes << 96,
            "source": model.source_transfers(source),
            "detail": [],
        }
        if later is not None:
            record["later"] = self.later_word(decoded, decoded_source, pointer, config, later, result)
        for seed in result.seeds:
            code = STATUS_CODES[seed.status]
            record["detail"].append((seed.dx & 0xFFFF) | (seed.dy & 0xFFFF) << 16
                                    | (seed.cost & 0xFFFFFF) << 32 | code << 56 | min(seed.steps, 15) << 60)
            self.stats["seeds"] += 1
            if seed.status == "illegal":
                self.stats["illegal"] += 1
            if seed.status == "unmarked":
                self.stats["unmarked"] += 1
            self.stats["steps"] += seed.steps
        for seed in result.seeds:
            if seed.status == "ended" and seed.steps < self.committed.step_limit and all(
                    not model.candidate_usable(decoded, self.window, self.committed, seed.dx + step_x,
                                               seed.dy + step_y) for step_x, step_y in model.NEIGHBORS):
                self.stats["all_masked"] += 1
        if not result.has_vector:
            self.stats["no_vector"] += 1
        self.stats["size16"] += int(block.size16)
        index = len(self.blocks)
        self.blocks.append(record)
        self.ops.append(op_word(OP_BLOCK, index))
        units = sum(1 + 2 * seed.issued_steps for seed in result.seeds if seed.status == "ended")
        self.limit_cycles += 200 + 24 * units * (4 if block.size16 else 1)
        return result

    def later_word(self, block, source, pointer, config, later, result):
        # the results under either set, and under a mix of the two, must all differ for the test to tell them apart
        if block.seed_count > 3:
            raise ValueError("a block sent while a commit passes keeps its fourth seed word for the later result")
        mixes = [model.Config(config.lambda_, config.step_limit, later.tile_size & 0x03FF0000 | config.tile_size & 0x7F),
                 model.Config(later.lambda_, later.step_limit, config.tile_size & 0x03FF0000 | later.tile_size & 0x7F)]
        other = model.block_result(block, source, self.window, later)
        words = {result.md_data, other.md_data} | {model.block_result(block, source, self.window, mix).md_data
                                                    for mix in mixes}
        if len(words) != 4:
            raise ValueError(f"block at {block.bx},{block.by} does not tell the sets apart")
        quadrants = 4 if block.size16 else 1
        ended = [seed for seed in other.seeds if seed.status == "ended"]
        one_pass = sum(quadrants * (1 + seed.issued_steps) for seed in ended)
        two_passes = sum(quadrants * (1 + 2 * seed.issued_steps) for seed in ended)
        flags = int(other.went_on) | int(other.has_vector) << 1 | int(block.size16) << 2 | 1 << 3
        return other.md_data | pointer << 64 | flags << 72 | one_pass << 80 | two_passes << 96

    def write(self):
        words = [0] * BLOCK_BASE
        words[0] = len(self.blocks) | len(self.ops) << 32 | (self.limit_cycles * 3 + 20000) << 64
        for record in self.blocks:
            block_words = [record["header"], record["seeds"][0], record["seeds"][1], record["expect"]]
            source = record["source"] + [0] * (16 - len(record["source"]))
            detail = record["detail"] + [0] * (4 - len(record["detail"]))
            if "later" in record:
                detail[3] = record["later"]
            words.extend(block_words + source + detail)
        words.extend(self.ops)
        lines = [f"// made by tests/gen_cases.py: {self.description}"]
        lines.extend(f"{word:032x}" for word in words)
        (CASES / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


# block builders

def superblock_pointer(case, bx, by):
    width = case.committed.width
    pointer = ((by >> 6) * width + (bx >> 6)) % 256
    if case.pointer is not None and (case.pointer - pointer) % 256 < 128:
        pointer = case.pointer
    case.pointer = pointer
    return pointer


def usable(case, bx, by, n, dx, dy):
    config = case.committed
    if not model.legal(bx, by, n, dx, dy, config.width8, config.height8):
        return False
    return case.window.marked(bx + dx, by + dy, n)


def find_vector(case, bx, by, n, tries=4000):
    rng = case.rng
    active_row = by >> 6
    for _ in range(tries):
        x0 = rng.randrange(0, model.WINDOW_COLUMNS - n + 1)
        y0 = rng.randrange(max(0, 64 * (active_row - 1)), 64 * active_row + 64 - n + 1)
        dx = x0 - bx
        dy = y0 - by
        if usable(case, bx, by, n, dx, dy) and all(
                model.legal(bx, by, n, dx + sx, dy + sy, case.committed.width8, case.committed.height8)
                for sx, sy in ((-6, -6), (6, 6), (-6, 6), (6, -6))):
            return dx, dy
    return None


def illegal_vector(case, bx, by, n):
    config = case.committed
    choices = [
        (0, 0),
        (-bx - 3, -8),
        (8, -by - 5),
        (64, -64),
        (model.WINDOW_COLUMNS, -70),
        (-bx + 64 * config.width, -64),
        (-70, 0),
        (0, 16),
    ]
    rng = case.rng
    for _ in range(40):
        dx, dy = rng.choice(choices)
        dx += rng.randrange(-3, 4)
        dy += rng.randrange(-3, 4)
        if not model.legal(bx, by, n, dx, dy, config.width8, config.height8):
            return dx, dy
    return (-bx - 100, 0)


def block_position(case, size16, row_range, column_range):
    rng = case.rng
    n = 16 if size16 else 8
    while True:
        row = rng.randrange(*row_range)
        column = rng.randrange(*column_range)
        bx = 64 * column + n * rng.randrange(64 // n)
        by = 64 * row + n * rng.randrange(64 // n)
        if bx < 64 * case.committed.width and find_vector(case, bx, by, n, tries=300):
            return bx, by


def make_block(case, bx, by, size16, seed_kinds, tag, noise=3, spread=5, predicted="true", vector=None):
    rng = case.rng
    n = 16 if size16 else 8
    if vector is None:
        vector = find_vector(case, bx, by, n)
    if vector is None:
        raise ValueError(f"no usable vector for block at {bx},{by}")
    true_dx, true_dy = vector
    reference = case.window.reference(bx + true_dx, by + true_dy, n)
    source = np.clip(reference + case.noise.integers(-noise, noise + 1, size=reference.shape), 0, 255)
    seeds = []
    for kind in seed_kinds:
        if kind == "near":
            for _ in range(50):
                dx = true_dx + rng.randrange(-spread, spread + 1)
                dy = true_dy + rng.randrange(-spread, spread + 1)
                if usable(case, bx, by, n, dx, dy):
                    break
            seeds.append((dx, dy))
        elif kind == "true":
            seeds.append((true_dx, true_dy))
        elif kind == "far":
            seeds.append(find_vector(case, bx, by, n) or (true_dx, true_dy))
        elif kind == "illegal":
            seeds.append(illegal_vector(case, bx, by, n))
        elif isinstance(kind, tuple):
            seeds.append(kind)
        else:
            raise ValueError(kind)
    count = len(seeds)
    while len(seeds) < 4:
        seeds.append((rng.randrange(-512, 512), rng.randrange(-512, 512)))
    if predicted == "true":
        pdx, pdy = true_dx + rng.randrange(-2, 3), true_dy + rng.randrange(-2, 3)
    elif predicted == "zero":
        pdx, pdy = 0, 0
    else:
        pdx, pdy = predicted
    block = model.Block(bx, by, size16, count, tag & 0x3F, pdx, pdy, seeds)
    return block, source


def send(case, block, source):
    return case.add_block(block, source, superblock_pointer(case, block.bx, block.by))


def random_block(case, size16, superblock, tag, kinds=None, **options):
    row, column = superblock
    n = 16 if size16 else 8
    rng = case.rng
    for _ in range(200):
        bx = 64 * column + n * rng.randrange(64 // n)
        by = 64 * row + n * rng.randrange(64 // n)
        if find_vector(case, bx, by, n, tries=300):
            break
    if kinds is None:
        kinds = [rng.choice(["near", "near", "near", "far", "illegal"]) for _ in range(4)]
    block, source = make_block(case, bx, by, size16, kinds, tag, **options)
    return send(case, block, source)


def traffic(case, count, start, size_mix=0.5, kinds=None, advance=0.25, **options):
    row, column = start
    width = case.committed.width
    rng = case.rng
    for index in range(count):
        size16 = rng.random() < size_mix
        random_block(case, size16, (row, column), len(case.blocks), kinds=kinds, **options)
        if rng.random() < advance:
            column += 1
            if column >= width:
                column = 3
                row += 1
        column = min(column, width - 1)
    return row, column


# runs

def preamble(case, lambda_=64, step_limit=8, tile_size=0x02000040, **knobs):
    case.knobs(**knobs)
    case.load_window()
    case.configure(lambda_, step_limit, tile_size)


def run_workload(pixels):
    case = Case("workload", pixels, 101, "sustained workload, 8x8 and 16x16 mixed, ring commits in traffic")
    preamble(case, lambda_=64, step_limit=8, md_ready_pct=90, seed_gap_pct=5, source_gap_pct=5,
             background_period=32, ring_gap=40)
    position = (1, 4)
    for lambda_ in (64, 24, 160, 96, 255, 40):
        if lambda_ != 64:
            case.stage(lambda_=lambda_)
            position = traffic(case, 6, position)
            case.commit()
        position = traffic(case, 36, position)
    case.check_counters()
    case.end(PRINT_OCCUPANCY)
    return case


def run_turnaround(pixels):
    case = Case("turnaround", pixels, 202, "turnaround with four 8x8 and two or four 16x16 seeds, step limit 0, "
                "all-dropped blocks, equal seeds")
    preamble(case)
    rng = case.rng

    # four 8x8 seeds, alone and two blocks in flight
    for count in (1, 2, 2):
        for _ in range(count):
            random_block(case, False, (1, 5), len(case.blocks), kinds=["near"] * 4, spread=6)
        case.wait_idle()

    # two and four 16x16 seeds
    for kinds in (["near", "near"], ["near"] * 4, ["near"] * 4):
        random_block(case, True, (3, 6), len(case.blocks), kinds=kinds, spread=6)
        case.wait_idle()
    random_block(case, True, (3, 6), len(case.blocks), kinds=["near"] * 4, spread=6)
    random_block(case, False, (3, 6), len(case.blocks), kinds=["near"] * 4, spread=6)
    random_block(case, True, (3, 7), len(case.blocks), kinds=["near"] * 2, spread=6)
    case.wait_idle()
    case.check_counters(0)

    # step limit 0 gives the best seed
    case.configure(64, 0)
    for size16 in (False, True, False, True):
        random_block(case, size16, (5, 5), len(case.blocks), kinds=["near", "far", "near", "near"])
    case.wait_idle()

    # all-dropped blocks followed by valid ones
    case.configure(64, 8)
    for size16 in (False, True, True, False):
        random_block(case, size16, (7, 6), len(case.blocks), kinds=["illegal"] * 4)
        random_block(case, size16, (7, 6), len(case.blocks), kinds=["illegal"] * 2)
        random_block(case, not size16, (7, 6), len(case.blocks), kinds=["near", "illegal", "near"])
    bx, by = block_position(case, False, (9, 10), (5, 6))
    block, source = make_block(case, bx, by, False, [], 61)
    send(case, block, source)
    block, source = make_block(case, bx + 8, by, False, ["near"] * 4, 62)
    block.raw_header = model.encode_header(bx | 5, by | 3, False, 7, 62, block.pdx, block.pdy, reserved=1)
    send(case, block, source)

    # two seeds with the same vector
    for size16 in (False, True):
        block, source = make_block(case, *block_position(case, size16, (11, 12), (6, 8)), size16,
                                   ["near", "near"], 63)
        block.seeds[1] = block.seeds[0]
        block.seeds[2] = block.seeds[0]
        block.seed_count = 3
        send(case, block, source)
    case.wait_idle()

    # long refinements with a distant predicted vector
    for size16 in (False, True, False, True):
        random_block(case, size16, (13, 6), len(case.blocks), kinds=["near"] * 4, spread=7, noise=0,
                     predicted="zero")
    case.wait_idle()

    # vectors near the 16-bit limits, illegal only in exact arithmetic
    for size16 in (False, True):
        n = 16 if size16 else 8
        bx, by = block_position(case, size16, (15, 16), (6, 8))
        block, source = make_block(case, bx, by, size16, ["near"], 60)
        block.seeds[1] = (0x7FFF - bx - n // 2, 0)
        block.seeds[2] = (0, 0x7FFF - by - n // 2)
        block.seeds[3] = (-0x8000, 0x7FFF)
        block.seed_count = 4
        send(case, block, source)
        block.seeds = [block.seeds[1], block.seeds[2], block.seeds[3], block.seeds[0]]
        block.tag = 59
        send(case, block, source)
    case.wait_idle()
    del rng
    case.check_counters(0)
    case.end()
    return case


def run_texture(pixels):
    case = Case("texture", pixels, 303, "textured references and cost ties")
    preamble(case)
    rng = case.rng

    # noise and smooth areas: seed and its (-1,-1) neighbor differ
    for index in range(24):
        size16 = index % 3 == 2
        row = 1 + 2 * rng.randrange(8)
        random_block(case, size16, (row, rng.choice((3, 6, 7))), len(case.blocks),
                     kinds=["true", "near", "near", "far"], spread=2, noise=rng.choice((0, 6, 20)))
    case.wait_idle()

    # diagonal area: neighbors 1 and 4 tie, center ties with neighbors 0 and 7 under lambda 0
    for lambda_ in (0, 64):
        case.configure(lambda_, 8)
        for index in range(8):
            size16 = index % 2 == 1
            n = 16 if size16 else 8
            while True:
                bx, by = block_position(case, size16, (3, 12), (4, 8))
                vector = find_vector(case, bx, by, n)
                x0 = bx + vector[0]
                if 64 * 3 <= x0 and x0 + n + 2 <= 64 * 4:
                    break
            dx, dy = vector
            shift = rng.choice(((0, 0), (1, 0), (0, 1)))
            block, source = make_block(case, bx, by, size16, [(dx - shift[0], dy + shift[1])], len(case.blocks),
                                       noise=0, vector=vector, predicted=(dx - shift[0], dy + shift[1]))
            block.seeds[1] = (dx - 1, dy)
            block.seeds[2] = (dx, dy + 1)
            block.seed_count = 3
            send(case, block, source)
        case.wait_idle()

    # equal final costs across seeds
    case.configure(64, 8)
    for size16 in (False, True, False):
        block, source = make_block(case, *block_position(case, size16, (5, 6), (5, 8)), size16,
                                   ["true", "near", "true", "near"], len(case.blocks), noise=0)
        send(case, block, source)
    case.wait_idle()

    # equal final costs at two vectors of the diagonal area, reached in a later step by the higher seed index,
    # with a costlier seed of the noise area ending between them
    case.configure(0, 8)
    for index in range(4):
        size16 = index % 2 == 1
        n = 16 if size16 else 8
        bx, by = block_position(case, size16, (3, 12), (4, 8))
        row = (by >> 6) - 1
        shift = 1 + rng.randrange(3)
        x0 = 192 + rng.randrange(0, 64 - n - shift)
        y0 = 64 * row + rng.randrange(0, 64 - n - shift)
        dx = x0 - bx
        dy = y0 - by
        while True:
            noisy = (128 + rng.randrange(0, 65 - n) - bx, 64 * row + rng.randrange(0, 65 - n) - by)
            block, source = make_block(case, bx, by, size16, [(dx, dy), (dx + shift + 1, dy + shift), noisy],
                                       len(case.blocks), noise=0, vector=(dx, dy), predicted=(dx, dy))
            if model.refine_seed(block, 2, source, case.window, case.committed).issued_steps == 1:
                break
        send(case, block, source)
    case.wait_idle()
    case.check_counters(0)
    case.end()
    return case


def run_stalls(pixels):
    case = Case("stalls", pixels, 404, "stalls from rec_ptr, write collisions and md_ready")
    preamble(case, seed_gap_pct=10, source_gap_pct=10)
    rng = case.rng

    # each cause alone, then all together
    for knobs in ({"pointer_gap": 12}, {"collision_gap": 10}, {"md_ready_pct": 60},
                  {"pointer_gap": 20, "collision_gap": 15, "md_ready_pct": 80}):
        case.knobs(seed_gap_pct=10, source_gap_pct=10, **knobs)
        traffic(case, 14, (1 + 2 * rng.randrange(4), 5), size_mix=0.5)
        case.wait_idle()

    # step limit 1 and 2 blocks finish often and fill the result queue
    case.knobs(md_ready_pct=70, collision_gap=8, pointer_gap=16)
    case.configure(64, 1)
    traffic(case, 16, (9, 4), size_mix=0.3)
    case.wait_idle()

    # md_ready low for 200 cycles while an all-dropped block follows finishing ones
    case.knobs(md_ready_pct=100)
    for size16 in (False, True):
        case.configure(64, 2)
        case.md_low(200)
        for _ in range(3):
            random_block(case, False, (11, 6), len(case.blocks), kinds=["true"])
        random_block(case, size16, (11, 6), len(case.blocks), kinds=["illegal"] * 3)
        random_block(case, False, (11, 6), len(case.blocks), kinds=["illegal"])
        random_block(case, size16, (11, 6), len(case.blocks), kinds=["near", "near"])
        case.wait_idle()
    case.configure(64, 8)
    case.md_low(200)
    for _ in range(6):
        random_block(case, False, (13, 6), len(case.blocks), kinds=[])
    random_block(case, False, (13, 6), len(case.blocks), kinds=["true"])
    case.wait_idle()

    # superblock indices that wrap past 255 while rec_ptr falls behind
    case.knobs(md_ready_pct=90, seed_gap_pct=10, source_gap_pct=10, pointer_gap=12)
    traffic(case, 16, (31, 6), size_mix=0.5, advance=0.4)
    case.wait_idle()
    case.check_counters(EXPECT_STALLS)
    case.end()
    return case


def run_core_resets(pixels):
    case = Case("core_resets", pixels, 505, "core resets of minimum length over a whole crossing cycle")
    preamble(case, seed_gap_pct=20, source_gap_pct=20, md_ready_pct=90)
    rng = case.rng

    # reset while a block is in flight, start swept over eight ring cycles
    for offset in range(0, 8 * 15, 3):
        case.core_reset(length=64, delay=rng.randrange(0, 60), flags=ASYNC | ALIGN_RING, offset=offset)
        random_block(case, rng.random() < 0.3, (1 + 2 * rng.randrange(6), 6), len(case.blocks),
                     kinds=["near", "near", "illegal"])
        case.wait_idle()
        if offset % 24 == 0:
            case.check_counters()

    # quiet resets, with a block sent in the first cycle after each one
    for offset in range(0, 15, 2):
        case.core_reset(length=64 + offset % 3, flags=ALIGN_RING, offset=offset)
        random_block(case, False, (3, 5), len(case.blocks), kinds=["near", "near"])
        case.wait_idle()
    case.check_counters()

    # counters restart from zero
    case.core_reset(length=64, flags=ALIGN_RING)
    case.check_counters()
    case.end()
    return case


def run_ring_resets(pixels):
    case = Case("ring_resets", pixels, 606, "ring resets of minimum length, writes after them, recommits")
    preamble(case, seed_gap_pct=20, source_gap_pct=20, md_ready_pct=90)
    rng = case.rng
    sets = [(64, 8), (180, 3)]

    # reset in traffic, old set kept, then a write just after reset and a new set
    for index, offset in enumerate(range(0, 14 * 8, 5)):
        case.ring_reset(length=4, delay=rng.randrange(0, 40), flags=ASYNC | FRAME_IN_RESET, offset=offset)
        for _ in range(2):
            random_block(case, rng.random() < 0.3, (1 + 2 * rng.randrange(6), 6), len(case.blocks),
                         kinds=["near", "far"])
        case.wait_idle()
        lambda_, step_limit = sets[index % 2]
        case.ring_reset(length=4, flags=WRITE_AFTER, offset=offset % 14, lambda_after=lambda_)
        case.stage(step_limit=step_limit)
        case.commit(clear=index % 3 == 0)
        random_block(case, False, (5, 6), len(case.blocks), kinds=["near", "near"])
        case.wait_idle()
        if index % 4 == 0:
            case.check_counters()
    case.check_counters()
    case.end()
    return case


def run_traffic_resets(pixels):
    case = Case("traffic_resets", pixels, 707, "core, ring and both resets in traffic, ring reads in traffic")
    preamble(case, seed_gap_pct=10, source_gap_pct=10, md_ready_pct=85, background_period=40, ring_gap=6)
    rng = case.rng
    position = (1, 4)

    for round_index in range(3):
        # core reset alone in traffic
        case.core_reset(length=64 + round_index * 5, delay=150 + 250 * round_index, flags=ASYNC)
        position = traffic(case, 10, position)
        case.wait_idle()

        # ring reset alone in traffic, set recommitted afterwards
        case.ring_reset(length=4 + round_index, delay=100 + 200 * round_index, flags=ASYNC | RECOMMIT)
        position = traffic(case, 10, position)
        case.wait_idle()

        # both resets together in traffic
        case.both_resets(core_length=64 + round_index * 3, ring_length=4, delay=200 + 150 * round_index,
                         flags=ASYNC | RECOMMIT, ring_offset=rng.randrange(0, 20))
        position = traffic(case, 10, position)
        case.wait_idle()
        case.check_counters()

    # both resets when idle: no set until software commits
    case.both_resets(core_length=66, ring_length=5, ring_offset=3)
    case.configure(96, 5)
    position = traffic(case, 8, position)
    case.wait_idle()
    case.check_counters()
    case.end()
    return case


def run_window_map(pixels):
    case = Case("window_map", pixels, 808, "written-area map across a core reset in mid-superblock")
    preamble(case, md_ready_pct=95, background_period=0)

    def probes(areas_hit):
        for area in areas_hit:
            row = 2 * case.rng.randrange(6) + (area >> 3) + 1
            for size16 in (False, True):
                bx = 64 * 7 + 16 * case.rng.randrange(4)
                by = 64 * row + 16 * case.rng.randrange(4)
                x0 = 64 * (area & 7) + 24
                y0 = 64 * (row - 1) + 24
                block, source = make_block(case, bx, by, size16, [(x0 - bx, y0 - by), "near"], len(case.blocks),
                                           vector=(x0 - bx, y0 - by))
                send(case, block, source)

    # areas used below: 1, 2 in window rows 0 to 63; 9, 10 in 64 to 127
    case.wait_idle()
    case.area_words(2, 0, 100)
    case.core_reset(length=64, during=mask_of([1, 9]), after=mask_of([10, 0, 3, 4, 5, 6, 7, 8, 11, 12, 13, 14,
                                                                      15]))
    case.area_words(2, 100, 156)
    probes([1, 2, 9, 10])
    case.wait_idle()

    # rewritten from their start, the areas mark again
    case.load_window(mask_of([1, 2]))
    case.load_window(mask_of([9]), start_only=True)
    probes([1, 2, 9, 10])
    case.wait_idle()
    case.check_counters()
    case.end()
    return case


def commit_sets(case, rounds=16):
    # Blocks in superblock row 7 have one seed that only the taller tile holds and one legal under both, with a
    # distant predicted vector, so that the two sets and either mix of them give four different results.
    sets = [model.Config(40, 0, 61 << 16 | 64), model.Config(200, 0, 63 << 16 | 64)]
    rng = case.rng
    case.stage(sets[0].lambda_, 0, sets[0].tile_size)
    case.commit()

    def stream_block(tag, later=None):
        while True:
            bx = 64 * (5 + rng.randrange(3)) + 8 * rng.randrange(8)
            by = 448 + 8 * rng.randrange(5)
            taller = (8 * rng.randrange(6), 488 - 7 + rng.randrange(16))
            shorter = (8 * rng.randrange(6) + rng.randrange(8), 440 + rng.randrange(40))
            seeds = [(taller[0] - bx, taller[1] - by), (shorter[0] - bx, shorter[1] - by)]
            block, source = make_block(case, bx, by, False, seeds, tag, vector=seeds[rng.randrange(2)], noise=8,
                                       predicted=(-bx, -by))
            try:
                case.add_block(block, source, superblock_index(case, 7, 7), config=before, later=later)
                return
            except ValueError:
                continue

    for index in range(rounds):
        before = sets[index % 2]
        after = sets[(index + 1) % 2]
        case.stage(after.lambda_, 0, after.tile_size)
        for tag in range(4):
            stream_block(tag)
        case.commit_passing()
        for tag in range(20):
            stream_block(4 + tag, later=after)
        before = after
        for tag in range(4):
            stream_block(24 + tag)
    case.wait_idle()


def run_ring(pixels):
    case = Case("ring", pixels, 909, "ring frames, register map, staged writes in traffic, clear with commit")
    preamble(case, seed_gap_pct=10, source_gap_pct=10)
    position = (1, 4)
    case.ring_frames(40)

    # staged writes in traffic apply only after a commit
    case.stage(lambda_=200, step_limit=2)
    position = traffic(case, 10, position)
    case.wait_idle()
    case.check_counters()
    case.commit(clear=True)
    position = traffic(case, 10, position)
    case.ring_frames(20)
    case.wait_idle()
    case.check_counters()
    case.stage(lambda_=30, step_limit=15, tile_size=0x01000038)
    case.commit()
    case.knobs(seed_gap_pct=10, source_gap_pct=10, ring_gap=3)
    position = traffic(case, 10, position)
    case.wait_idle()

    # commits of a new tile height and LAMBDA while headers stream, so that some header meets the set in passing
    case.knobs()
    commit_sets(case)
    case.wait_idle()
    case.stage(tile_size=0x02000040, step_limit=8)
    case.commit(clear=True)
    case.ring_frames(20)
    case.check_counters()
    case.end()
    return case


def run_tile_edges(pixels):
    case = Case("tile_edges", pixels, 1010, "tiles of 488 x 2016 and 264 x 992 pixels, candidates at their edges")
    preamble(case, tile_size=0x00FC003D)
    rng = case.rng

    # right edge of a 488-pixel tile, from the superblock row above
    rows = sorted(rng.randrange(16, 31) for _ in range(8))
    for index, row in enumerate(rows):
        size16 = index % 2 == 1
        n = 16 if size16 else 8
        bx = 448 + n * rng.randrange(40 // n)
        by = 64 * row + n * rng.randrange(64 // n)
        x0 = 488 - n
        y0 = 64 * (row - 1) + rng.randrange(0, 65 - n)
        dx = x0 - bx
        dy = y0 - by
        block, source = make_block(case, bx, by, size16, [(dx - 2, dy + 1), (dx + 1 + rng.randrange(8), dy),
                                                          (dx - 1, dy - 2), "near"],
                                   len(case.blocks), noise=2, spread=3, vector=(dx, dy))
        send(case, block, source)
    case.wait_idle()

    # bottom edge of a 2016-pixel tile, from the same superblock row
    columns = sorted(5 + rng.randrange(3) for _ in range(8))
    for index, column in enumerate(columns):
        size16 = index % 2 == 1
        n = 16 if size16 else 8
        bx = 64 * column + n * rng.randrange((488 - 64 * column) // n if column == 7 else 64 // n)
        by = 1984 + n * rng.randrange(32 // n)
        x0 = rng.randrange(0, 64 * (column - 4) - n + 1)
        y0 = 2016 - n
        dx = x0 - bx
        dy = y0 - by
        block, source = make_block(case, bx, by, size16, [(dx + 1, dy - 2), (dx, dy + 1 + rng.randrange(16)),
                                                          (dx - 1, dy - 1), "near"],
                                   len(case.blocks), noise=2, spread=3, vector=(dx, dy))
        send(case, block, source)
    case.wait_idle()

    # best match just below the tile, which only an illegal seed reaches
    for index in range(4):
        size16 = index % 2 == 1
        n = 16 if size16 else 8
        bx = 448
        by = 2016 - n
        x0 = rng.randrange(0, 193 - n)
        y0 = 2016 - n + 1 + rng.randrange(16)
        dx = x0 - bx
        dy = y0 - by
        block, source = make_block(case, bx, by, size16, [(dx, 2016 - n - by - 3), (dx, dy)], len(case.blocks),
                                   noise=0, vector=(dx, dy), predicted=(dx, dy))
        send(case, block, source)
    case.wait_idle()

    # a tile of five superblocks, where the superblock right above the block is coded
    case.configure(64, 8, 0x007C0021)
    rows = sorted(1 + rng.randrange(15) for _ in range(10))
    for index, row in enumerate(rows):
        size16 = index % 3 == 2
        n = 16 if size16 else 8
        column = 4 if not size16 and index % 2 == 0 else 3
        bx = 256 if column == 4 else 192 + n * rng.randrange(64 // n)
        by = 64 * row + n * rng.randrange(min(64, 992 - 64 * row) // n)
        x0 = 64 * column + rng.randrange(0, 65 - n - (56 if column == 4 else 0))
        y0 = 64 * (row - 1) + rng.randrange(0, 65 - n)
        dx = x0 - bx
        dy = y0 - by
        block, source = make_block(case, bx, by, size16, [(dx + 1, dy + 1), (dx - 1, dy), "near",
                                                          (dx + 8, dy)],
                                   len(case.blocks), noise=2, spread=2, vector=(dx, dy))
        send(case, block, source)
    case.wait_idle()
    case.check_counters()
    case.end()
    return case


def seed_inside(case, bx, by, n, row, column, margin=2):
    # a vector whose reference block lies inside superblock (row, column) with room for one step each way
    config = case.committed
    rng = case.rng
    right = min(64 * column + 63, 8 * config.width8 - 1)
    side = margin if right - 64 * column + 1 >= n + 2 * margin else 0
    for _ in range(400):
        x0 = rng.randrange(64 * column + side, right - n - side + 2)
        y0 = rng.randrange(64 * row + margin, 64 * row + 64 - n - margin + 1)
        if usable(case, bx, by, n, x0 - bx, y0 - by):
            return x0 - bx, y0 - by
    raise ValueError(f"no vector inside superblock {row},{column} for block at {bx},{by}")


def superblock_block(case, row, column, size16, seeds, tag, seed_row=None, seed_column=None, **options):
    # a block in superblock (row, column) with seeds near a match in (seed_row, seed_column), one row up by default
    n = 16 if size16 else 8
    rng = case.rng
    config = case.committed
    right = min(64, 8 * config.width8 - 64 * column)
    bx = 64 * column + n * rng.randrange(max(1, right // n))
    by = 64 * row + n * rng.randrange(64 // n)
    vector = seed_inside(case, bx, by, n, row - 1 if seed_row is None else seed_row,
                         column if seed_column is None else seed_column)
    kinds = []
    for offset in seeds:
        kinds.append((vector[0] + offset[0], vector[1] + offset[1]) if isinstance(offset, tuple) else offset)
    return make_block(case, bx, by, size16, kinds, tag, vector=vector, **options)


def superblock_index(case, row, column):
    return (row * case.committed.width + column) % 256


def run_pointer(pixels):
    case = Case("pointer", pixels, 1111, "readiness at the rec_ptr boundary, the seed link contract, a full block "
                "table and seeds that only the tile check drops")
    # five superblocks across, so that the superblock right above a block is the latest one that it may use
    preamble(case, tile_size=440 << 16 | 33)
    groups = iter(range(256))

    # superblock (52, 0) is number 260, so its seeds above end in 255 and rec_ptr wraps from 255 to 0
    block, source = superblock_block(case, 52, 0, False, [(1, -1)], 1)
    contract = (superblock_index(case, 52, 0) - 4) % 256
    late = superblock_index(case, 51, 0)
    case.add_block(block, source, contract)
    case.wait_idle()

    # rec_ptr held one superblock short for x cycles from the group start
    holds = list(range(0, 40)) + [90, 400]
    first = None
    for hold in holds:
        index = next(groups)
        first = index if first is None else first
        case.group(index, hold)
        if hold:
            case.inject(INJECT_POINTER, 0, hold, late)
        case.add_block(block, source, contract)
        case.group_end(index, NO_REFERENCE if index == first else first)
    case.sweep(first, len(holds), SWEEP_RAMP)

    # the seed link contract: rec_ptr stays where the newest block allows, blocks of six superblocks in flight
    pointer = 100
    index = next(groups)
    case.group(index)
    for offset, size16 in zip(range(-1, 5), (True, False, False, True, False, False)):
        row, column = divmod(pointer + offset, case.committed.width)
        if column == 4:
            size16 = False
        block_c, source_c = superblock_block(case, row, column, size16, [(1, 0), (0, -1), "near"], offset + 8)
        case.add_block(block_c, source_c, pointer)
    case.group_end(index, flags=GROUP_NO_STALL)

    # a full table: the first block waits on rec_ptr, so no block leaves and the fifth header waits
    index = next(groups)
    case.group(index)
    case.inject(INJECT_POINTER, 0, 400, late)
    case.inject(INJECT_TABLE_FULL, 0, 4, 400)
    for tag in range(6):
        block_t, source_t = superblock_block(case, 52, 0, False, [(1, -1), (-1, 1)], 20 + tag)
        case.add_block(block_t, source_t, contract)
    case.group_end(index, flags=GROUP_STALL)

    # a seed just below the tile bottom is dropped at intake and never waits for rec_ptr, unlike a legal one
    case.configure(64, 8, 84 << 16 | 64)
    for size16 in (False, True, False):
        n = 16 if size16 else 8
        bx = 320 + n * case.rng.randrange(64 // n)
        by = 640 + n * case.rng.randrange((672 - 640) // n)
        pointer = (superblock_index(case, 10, 5) - 4) % 256
        x0 = case.rng.randrange(2, 64 - n - 2)
        blocks = []
        for bottom in (671 - case.rng.randrange(8), 672 + case.rng.randrange(16)):
            dx = x0 - bx
            dy = bottom - n + 1 - by
            blocks.append(make_block(case, bx, by, size16, [(dx, dy)], 40 + len(blocks), vector=(dx, dy), noise=2))

        # the legal seed's result puts the next group on the slot grid
        case.add_block(*blocks[0], pointer)
        case.wait_idle()
        for legal_seed, (block_b, source_b) in zip((True, False), blocks):
            index = next(groups)
            case.group(index)
            case.inject(INJECT_POINTER, 0, 300, superblock_index(case, 10, 0))
            case.add_block(block_b, source_b, pointer)
            if legal_seed:
                case.group_end(index, flags=GROUP_STALL)
            else:
                case.group_end(index, flags=GROUP_NO_STALL | GROUP_BOUND, bound=150)
    case.check_counters(EXPECT_STALLS)
    case.end()
    return case


def word_inside(case, x0, y0, n):
    # a window word of a reference block that is not the top-left word of its area, so that writing it marks nothing
    rng = case.rng
    while True:
        address = model.word_address(x0 + rng.randrange(n), y0 + rng.randrange(n))
        if not model.is_area_start(address):
            return address


def run_stall_lengths(pixels):
    case = Case("stall_lengths", pixels, 1212, "stalls of each cause at lengths 1, 2 and many, alone and two "
                "together")
    preamble(case)
    groups = iter(range(256))
    row, column = 9, 5
    pointer = superblock_index(case, row, column)
    late = superblock_index(case, row - 1, column)

    # one seed, two all-dropped blocks and a long 16x16 block: the first three results fill the queue while the
    # last block is refined
    first_block = superblock_block(case, row, column, False, [(1, -1)], 1)
    dropped = [make_block(case, first_block[0].bx, first_block[0].by, False, ["illegal", "illegal"], 2 + index)
               for index in range(2)]
    long_block = superblock_block(case, row, column, True, [(2, -2), (-2, 1)], 4, noise=4)
    queue_layout = [first_block] + dropped + [long_block]
    long_word = word_inside(case, long_block[0].bx + long_block[0].seeds[0][0] + 4,
                            long_block[0].by + long_block[0].seeds[0][1] + 4, 8)

    # three seeds of one block keep the window reading in most cycles
    busy_block = superblock_block(case, row, column, False, [(1, -1), (-1, 1), (2, 0)], 5)
    busy_word = word_inside(case, busy_block[0].bx + busy_block[0].seeds[0][0],
                            busy_block[0].by + busy_block[0].seeds[0][1], 8)

    def send_group(layout, injections=(), x=0, reference=NO_REFERENCE, flags=0):
        index = next(groups)
        case.group(index, x)
        for injection in injections:
            case.inject(*injection)
        for block, source in layout:
            case.add_block(block, source, pointer)
        case.group_end(index, reference, flags)
        return index

    case.add_block(*first_block, pointer)
    case.wait_idle()

    # md_ready low for x cycles from the group start
    queue_reference = send_group(queue_layout, flags=GROUP_NO_STALL)
    lows = list(range(130, 170)) + [250, 400]
    first = queue_reference
    for low in lows:
        send_group(queue_layout, [(INJECT_MD_LOW, 0, low)], low, queue_reference)
    case.sweep(first, len(lows) + 1, SWEEP_RAMP)

    # bursts of writes to one word that the window reads, over sixteen start cycles
    busy_reference = send_group([busy_block], flags=GROUP_NO_STALL)
    for length in (1, 2, 16):
        first = None
        for offset in range(40, 56):
            index = send_group([busy_block], [(INJECT_WRITES, offset, length, busy_word)], length, busy_reference)
            first = index if first is None else first
        case.sweep(first, 16, SWEEP_BURST, length)

    # two causes together
    send_group([busy_block], [(INJECT_POINTER, 60, 40, late), (INJECT_WRITES, 70, 12, busy_word)],
               reference=busy_reference, flags=GROUP_STALL)
    send_group(queue_layout, [(INJECT_MD_LOW, 0, 160), (INJECT_POINTER, 150, 60, late)],
               reference=queue_reference, flags=GROUP_STALL)
    send_group(queue_layout, [(INJECT_MD_LOW, 0, 160), (INJECT_WRITES, 150, 12, long_word)],
               reference=queue_reference, flags=GROUP_STALL)
    case.check_counters(EXPECT_STALLS)
    case.end()
    return case


RUNS = {
    "workload": run_workload,
    "turnaround": run_turnaround,
    "texture": run_texture,
    "stalls": run_stalls,
    "core_resets": run_core_resets,
    "ring_resets": run_ring_resets,
    "traffic_resets": run_traffic_resets,
    "window_map": run_window_map,
    "ring": run_ring,
    "tile_edges": run_tile_edges,
    "pointer": run_pointer,
    "stall_lengths": run_stall_lengths,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--stats", action="store_true")
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    pixels = make_window(17)
    write_window(pixels, CASES / "window.hex")
    for name in arguments.runs:
        case = RUNS[name](pixels)
        case.write()
        if arguments.stats:
            print(name, len(case.blocks), "blocks", len(case.ops), "ops", case.stats, "limit", case.limit_cycles)


if __name__ == "__main__":
    main()
