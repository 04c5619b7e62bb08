from dataclasses import dataclass, field

import numpy as np

WINDOW_ROWS = 128
WINDOW_COLUMNS = 512
WORDS_PER_ROW = 32
AREA_COUNT = 16
NO_VECTOR_COST = 0xFFFFFF

NEIGHBORS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

LAMBDA_RESET = 64
STEP_LIMIT_RESET = 8
TILE_SIZE_RESET = 0x02000040


def _hadamard(order):
    matrix = np.array([[1]], dtype=np.int64)
    while matrix.shape[0] < order:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


HADAMARD8 = _hadamard(8)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class Config:
    lambda_: int = LAMBDA_RESET
    step_limit: int = STEP_LIMIT_RESET
    tile_size: int = TILE_SIZE_RESET

    @property
    def width8(self):
        return self.tile_size & 0x7F

    @property
    def height8(self):
        return (self.tile_size >> 16) & 0x3FF

    @property
    def width(self):
        return (self.width8 + 7) >> 3

    def registers(self):
        return {0x01: self.lambda_ & 0xFFFF, 0x02: self.step_limit & 0xF, 0x03: self.tile_size & 0x03FF007F}


@dataclass
class Block:
    bx: int
    by: int
    size16: bool
    seed_count: int
    tag: int
    pdx: int
    pdy: int
    seeds: list

    @property
    def n(self):
        return 16 if self.size16 else 8

    @classmethod
    def decode(cls, header, seeds_low, seeds_high):
        size16 = bool((header >> 21) & 1)
        align = ~15 if size16 else ~7
        seeds = []
        for word in (seeds_low, seeds_high):
            for pair in range(2):
                seeds.append((signed16(word >> (32 * pair)), signed16(word >> (32 * pair + 16))))
        return cls(
            bx=(header & 0x1FF) & align,
            by=((header >> 9) & 0xFFF) & align,
            size16=size16,
            seed_count=min((header >> 22) & 7, 4),
            tag=(header >> 25) & 0x3F,
            pdx=signed16(header >> 32),
            pdy=signed16(header >> 48),
            seeds=seeds,
        )


def encode_header(bx, by, size16, seed_count, tag, pdx, pdy, reserved=0):
    word = bx & 0x1FF
    word |= (by & 0xFFF) << 9
    word |= int(size16) << 21
    word |= (seed_count & 7) << 22
    word |= (tag & 0x3F) << 25
    word |= (reserved & 1) << 31
    word |= (pdx & 0xFFFF) << 32
    word |= (pdy & 0xFFFF) << 48
    return word


def encode_seed_pair(first, second):
    word = 0
    for index, (dx, dy) in enumerate((first, second)):
        word |= (dx & 0xFFFF) << (32 * index)
        word |= (dy & 0xFFFF) << (32 * index + 16)
    return word


# legality and readiness

def legal(bx, by, n, dx, dy, width8, height8):
    x0 = bx + dx
    y0 = by + dy
    x1 = x0 + n - 1
    y1 = y0 + n - 1
    if x0 < 0 or y0 < 0 or x1 >= 8 * width8 or y1 >= 8 * height8:
        return False
    width = (width8 + 7) >> 3
    active_row = by >> 6
    active_column = bx >> 6
    if x1 > WINDOW_COLUMNS - 1 or (y0 >> 6) < active_row - 1:
        return False
    source_row = y1 >> 6
    source_column = x1 >> 6
    if not source_row * width + source_column < active_row * width + active_column - 4:
        return False
    if source_row > active_row:
        return False
    return source_column < active_column - 4 + 5 * (active_row - source_row)


def superblock_index(bx, by, n, dx, dy, width):
    source_row = (by + dy + n - 1) >> 6
    source_column = (bx + dx + n - 1) >> 6
    return (source_row * width + source_column) % 256


def ready(bx, by, n, dx, dy, width, rec_ptr):
    index = superblock_index(bx, by, n, dx, dy, width)
    return (rec_ptr - index - 1) % 256 < 128


# window and written-area map

def area_of(x, y):
    return (((y >> 6) & 1) << 3) | ((x >> 6) & 7)


def touched_areas(x0, y0, n):
    return {area_of(x, y) for x in (x0, x0 + n - 1) for y in (y0, y0 + n - 1)}


def word_address(x, y):
    return ((y & 0x7F) << 5) | ((x >> 4) & 0x1F)


def is_area_start(address):
    return (address >> 5) & 0x3F == 0 and address & 3 == 0


def area_of_address(address):
    return (((address >> 11) & 1) << 3) | ((address >> 2) & 7)


def area_start_address(area):
    return ((area >> 3) << 11) | ((area & 7) << 2)


def area_addresses(area):
    row_base = (area >> 3) << 6
    word_base = (area & 7) << 2
    start = area_start_address(area)
    rest = [((row_base + row) << 5) | (word_base + word) for row in range(64) for word in range(4)]
    rest.remove(start)
    return [start] + rest


class Window:
    def __init__(self, pixels=None):
        if pixels is None:
            pixels = np.zeros((WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.uint8)
        self.pixels = np.array(pixels, dtype=np.uint8)
        self.marks = [False] * AREA_COUNT
        self.in_reset = False

    def word(self, address):
        row = address >> 5
        column = (address & 0x1F) * 16
        value = 0
        for index, pixel in enumerate(self.pixels[row, column:column + 16]):
            value |= int(pixel) << (8 * index)
        return value

    def write(self, address, data):
        if self.in_reset:
            return
        row = (address >> 5) & 0x7F
        column = (address & 0x1F) * 16
        for index in range(16):
            self.pixels[row, column + index] = (data >> (8 * index)) & 0xFF
        if is_area_start(address):
            self.marks[area_of_address(address)] = True

    def core_reset(self):
        self.marks = [False] * AREA_COUNT

    def marked(self, x0, y0, n):
        return all(self.marks[area] for area in touched_areas(x0, y0, n))

    def reference(self, x0, y0, n):
        rows = [(y0 + row) & 0x7F for row in range(n)]
        return self.pixels[rows, x0:x0 + n].astype(np.int64)


# SATD, rate and cost

def satd8(source, reference):
    difference = np.asarray(source, dtype=np.int64) - np.asarray(reference, dtype=np.int64)
    transform = HADAMARD8 @ difference @ HADAMARD8
    return int(np.abs(transform).sum())


def satd(source, reference):
    source = np.asarray(source, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    n = source.shape[0]
    total = 0
    for top in range(0, n, 8):
        for left in range(0, n, 8):
            total += satd8(source[top:top + 8, left:left + 8], reference[top:top + 8, left:left + 8])
    return total


def rate_bits(difference):
    if difference == 0:
        return 1
    return 2 * (abs(difference).bit_length() - 1) + 3


def rate(dx, dy, pdx, pdy):
    return rate_bits(dx - pdx) + rate_bits(dy - pdy)


def cost(satd_value, lambda_, rate_value):
    return satd_value + ((lambda_ * rate_value) >> 8)


# refinement

@dataclass
class SeedResult:
    index: int
    status: str
    dx: int = 0
    dy: int = 0
    cost: int = NO_VECTOR_COST
    steps: int = 0
    issued_steps: int = 0
    path: list = field(default_factory=list)


def candidate_cost(block, source, window, config, dx, dy):
    n = block.n
    reference = window.reference(block.bx + dx, block.by + dy, n)
    return cost(satd(source, reference), config.lambda_, rate(dx, dy, block.pdx, block.pdy))


def candidate_usable(block, window, config, dx, dy):
    n = block.n
    if not legal(block.bx, block.by, n, dx, dy, config.width8, config.height8):
        return False
    return window.marked(block.bx + dx, block.by + dy, n)


def refine_seed(block, index, source, window, config):
    dx, dy = block.seeds[index]
    n = block.n
    if not legal(block.bx, block.by, n, dx, dy, config.width8, config.height8):
        return SeedResult(index, "illegal", dx, dy)
    if not window.marked(block.bx + dx, block.by + dy, n):
        return SeedResult(index, "unmarked", dx, dy)

    center_cost = candidate_cost(block, source, window, config, dx, dy)
    result = SeedResult(index, "ended", dx, dy, center_cost, path=[(dx, dy, center_cost)])
    while result.steps < config.step_limit:
        costs = []
        for step_x, step_y in NEIGHBORS:
            x = result.dx + step_x
            y = result.dy + step_y
            if candidate_usable(block, window, config, x, y):
                costs.append(candidate_cost(block, source, window, config, x, y))
            else:
                costs.append(None)
        if all(value is None for value in costs):
            break
        result.issued_steps += 1
        best = min((value, position) for position, value in enumerate(costs) if value is not None)
        if best[0] >= result.cost:
            break
        step_x, step_y = NEIGHBORS[best[1]]
        result.dx += step_x
        result.dy += step_y
        result.cost = best[0]
        result.steps += 1
        result.path.append((result.dx, result.dy, result.cost))
    return result


@dataclass
class BlockResult:
    md_data: int
    seeds: list
    has_vector: bool
    went_on: bool


def encode_result(dx, dy, cost_value, has_vector, size16, tag):
    word = dx & 0xFFFF
    word |= (dy & 0xFFFF) << 16
    word |= (cost_value & 0xFFFFFF) << 32
    word |= int(has_vector) << 56
    word |= int(size16) << 57
    word |= (tag & 0x3F) << 58
    return word


def source_pixels(transfers, size16):
    n = 16 if size16 else 8
    pixels = np.zeros((n, n), dtype=np.int64)
    for index, word in enumerate(transfers):
        halves = (word & ((1 << 64) - 1), word >> 64)
        if size16:
            for half, value in enumerate(halves):
                for pixel in range(8):
                    pixels[index, 8 * half + pixel] = (value >> (8 * pixel)) & 0xFF
        else:
            for half, value in enumerate(halves):
                for pixel in range(8):
                    pixels[2 * index + half, pixel] = (value >> (8 * pixel)) & 0xFF
    return pixels


def source_transfers(pixels):
    n = pixels.shape[0]
    transfers = []
    if n == 16:
        for row in range(16):
            word = 0
            for column in range(16):
                word |= int(pixels[row, column]) << (8 * column)
            transfers.append(word)
    else:
        for pair in range(4):
            word = 0
            for half in range(2):
                for column in range(8):
                    word |= int(pixels[2 * pair + half, column]) << (64 * half + 8 * column)
            transfers.append(word)
    return transfers


def block_result(block, source, window, config):
    seeds = [refine_seed(block, index, source, window, config) for index in range(block.seed_count)]
    ended = [seed for seed in seeds if seed.status == "ended"]
    went_on = any(seed.issued_steps > 0 for seed in ended)
    if not ended:
        md_data = encode_result(0, 0, NO_VECTOR_COST, False, block.size16, block.tag)
        return BlockResult(md_data, seeds, False, went_on)
    best = min(ended, key=lambda seed: (seed.cost, seed.index))
    if best.cost > NO_VECTOR_COST:
        raise ValueError("cost does not fit 24 bits")
    md_data = encode_result(best.dx, best.dy, best.cost, True, block.size16, block.tag)
    return BlockResult(md_data, seeds, True, went_on)


def decode_result(md_data):
    return {
        "dx": signed16(md_data),
        "dy": signed16(md_data >> 16),
        "cost": (md_data >> 32) & 0xFFFFFF,
        "has_vector": bool((md_data >> 56) & 1),
        "size16": bool((md_data >> 57) & 1),
        "tag": (md_data >> 58) & 0x3F,
    }
